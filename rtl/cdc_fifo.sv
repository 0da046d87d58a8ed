// Asynchronous crossing FIFO

module cdc_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             test_mode,

  input  logic             wr_clk,
  input  logic             wr_por_n,
  input  logic             wr_cancel_n,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_staged,
  output logic             wr_written,
  output logic [WIDTH-1:0] wr_written_data,

  input  logic             rd_clk,
  input  logic             rd_por_n,
  input  logic             rd_cancel_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop
);

  localparam int ADDR = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR:0] wr_bin;
  logic [ADDR:0] wr_gray;
  logic [ADDR:0] wr_gray_next;
  logic [ADDR:0] wr_bin_next;
  logic [ADDR:0] rd_gray_at_wr;
  logic [ADDR:0] rd_bin_at_wr;
  logic [ADDR+1:0] wr_count;

  logic [ADDR:0] rd_bin;
  logic [ADDR:0] rd_gray;
  logic [ADDR:0] rd_gray_next;
  logic [ADDR:0] rd_bin_next;
  logic [ADDR:0] wr_gray_at_rd;

  logic             push_stage1;
  logic             push_stage2;
  logic [WIDTH-1:0] data_stage1;
  logic [WIDTH-1:0] data_stage2;
  logic             write;
  logic             pop_stage;

  // Stage the push
  // These flops take the writer's reset only on a clock edge, so an asynchronous reset can cancel a beat but
  // never tear it. The data stages need no clear because their valid bits qualify them.
  always_ff @(posedge wr_clk) begin
    push_stage1 <= wr_push & wr_cancel_n;
    push_stage2 <= push_stage1 & wr_cancel_n;
    data_stage1 <= wr_data;
    data_stage2 <= data_stage1;
  end

  assign write = push_stage2 & wr_cancel_n;
  assign wr_staged = push_stage1 | push_stage2;
  assign wr_written = write;
  assign wr_written_data = data_stage2;

  // Write storage and pointer
  assign wr_bin_next = wr_bin + (ADDR+1)'(1);
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_por_n) begin
    if (!wr_por_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
    end
  end

  // Clock each entry only when it is written
  // Each gate also opens in reset, because simulation takes a clear that is low from time zero only on an edge.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             write_entry;
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    assign write_entry = write & (wr_bin[ADDR-1:0] == ADDR'(entry));

    clock_gate u_cg_entry (
      .clk        (wr_clk),
      .enable     (write_entry | !wr_por_n),
      .test_enable(test_mode),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge wr_por_n) begin
      if (!wr_por_n) begin
        word <= '0;
      end else if (write_entry) begin
        word <= data_stage2;
      end
    end

    assign storage[entry] = word;
  end

  // Synchronize the read pointer
  for (genvar bit_index = 0; bit_index <= ADDR; bit_index++) begin : g_rd_sync
    sync_bit #(
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk  (wr_clk),
      .rst_n(wr_por_n),
      .d    (rd_gray[bit_index]),
      .q    (rd_gray_at_wr[bit_index])
    );
  end

  // Count storage and staged beats
  always_comb begin
    rd_bin_at_wr[ADDR] = rd_gray_at_wr[ADDR];
    for (int bit_index = ADDR - 1; bit_index >= 0; bit_index--) begin
      rd_bin_at_wr[bit_index] = rd_bin_at_wr[bit_index+1] ^ rd_gray_at_wr[bit_index];
    end
  end

  assign wr_count = {1'b0, wr_bin - rd_bin_at_wr} + (ADDR+2)'(push_stage1) + (ADDR+2)'(push_stage2);
  assign wr_full = wr_count >= (ADDR+2)'(DEPTH);

  // Synchronize the write pointer
  for (genvar bit_index = 0; bit_index <= ADDR; bit_index++) begin : g_wr_sync
    sync_bit #(
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk  (rd_clk),
      .rst_n(rd_por_n),
      .d    (wr_gray[bit_index]),
      .q    (wr_gray_at_rd[bit_index])
    );
  end

  // Stage the pop
  always_ff @(posedge rd_clk) begin
    pop_stage <= rd_pop & rd_cancel_n;
  end

  // Advance the read pointer
  assign rd_bin_next = rd_bin + (ADDR+1)'(1);
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_por_n) begin
    if (!rd_por_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (pop_stage) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
    end
  end

  // Present the head
  assign rd_valid = (rd_gray != wr_gray_at_rd) & !pop_stage;
  assign rd_data = storage[rd_bin[ADDR-1:0]];

endmodule
