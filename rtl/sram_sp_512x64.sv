// Frame store SRAM wrapper

module sram_sp_512x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;

  // Tie off test and trim pins
  // The BIST port is unused, every bit is written, and the delay pin takes the kit's recommended level.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (men),
    .A_WEN      (wen),
    .A_REN      (ren),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_rdata),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

  // Register the read data next to the macro
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
