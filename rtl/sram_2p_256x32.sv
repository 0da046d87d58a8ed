// Estimate and residual SRAM wrapper

module sram_2p_256x32 (
  input  logic        clk,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  logic [31:0] macro_a_rdata;
  logic [31:0] macro_b_rdata;

  // Tie off test and trim pins
  // Both ports run on the core clock. The BIST ports are unused, every bit is written, and the delay pins take
  // the kit's recommended level.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (a_men),
    .A_WEN      (a_wen),
    .A_REN      (a_ren),
    .A_ADDR     (a_addr),
    .A_DIN      (a_wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_a_rdata),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk),
    .B_MEN      (b_men),
    .B_WEN      (b_wen),
    .B_REN      (b_ren),
    .B_ADDR     (b_addr),
    .B_DIN      (b_wdata),
    .B_DLY      (1'b1),
    .B_DOUT     (macro_b_rdata),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

  // Register the read data next to the macro
  always_ff @(posedge clk) begin
    a_rdata <= macro_a_rdata;
    b_rdata <= macro_b_rdata;
  end

endmodule
