// Residual writer

module residual_unit
  import vostok_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Copy of y at the first iteration of a pair
  input  logic        copy_start,
  input  logic [1:0]  copy_pair,

  // Re-modulation sweep held in the shadows
  input  logic        shadow_full,
  input  logic        shadow_correlation,
  input  logic [7:0]  shadow_base,
  input  logic [7:0]  shadow_count,
  input  logic [1:0]  shadow_pair,
  input  logic [31:0] shadow_a,
  input  logic [31:0] shadow_b,
  output logic        shadow_shift,
  output logic        shadow_release,

  // Frame store read port
  output logic        y_req,
  output logic [1:0]  y_pair,
  output logic [7:0]  y_bin,
  input  logic        y_gnt,
  input  logic        y_valid,
  input  logic [63:0] y_data,

  // Port B of the residual memories
  output logic        write,
  output logic [7:0]  write_address,
  output logic [31:0] write_a,
  output logic [31:0] write_b,
  output logic [8:0]  limit
);

  localparam logic [7:0] BIN_COUNT = 8'(BINS);

  logic        copying_q;
  logic        draining_q;
  logic [7:0]  request_left_q;
  logic [7:0]  write_bin_q;
  logic [7:0]  write_left_q;
  logic        y_valid_q;
  logic [63:0] y_data_q;

  logic        drain_start;
  logic        final_write;
  logic [31:0] model_a;
  logic [31:0] model_b;

  // Take a re-modulation sweep when idle
  assign drain_start = ~copying_q & ~draining_q & shadow_full & ~shadow_correlation;
  assign final_write = y_valid_q & (write_left_q == 8'd1);

  // Consume one shadow word per returned y word
  assign shadow_shift = y_valid_q & draining_q;
  assign shadow_release = shadow_shift & final_write;

  // Request y in bin order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_req <= 1'b0;
      y_pair <= 2'd0;
      y_bin <= 8'd0;
      request_left_q <= 8'd0;
    end else if (copy_start) begin
      y_req <= 1'b1;
      y_pair <= copy_pair;
      y_bin <= 8'd0;
      request_left_q <= BIN_COUNT;
    end else if (drain_start) begin
      y_req <= 1'b1;
      y_pair <= shadow_pair;
      y_bin <= shadow_base;
      request_left_q <= shadow_count;
    end else if (y_req & y_gnt) begin
      y_bin <= y_bin + 8'd1;
      request_left_q <= request_left_q - 8'd1;
      if (request_left_q == 8'd1) begin
        y_req <= 1'b0;
      end
    end
  end

  // Register the returned word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid_q <= 1'b0;
    end else begin
      y_valid_q <= y_valid;
    end
  end

  always_ff @(posedge clk) begin
    y_data_q <= y_data;
  end

  // Track the write position and the readable limit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copying_q <= 1'b0;
      draining_q <= 1'b0;
      write_bin_q <= 8'd0;
      write_left_q <= 8'd0;
      limit <= 9'd0;
    end else if (copy_start) begin
      copying_q <= 1'b1;
      write_bin_q <= 8'd0;
      write_left_q <= BIN_COUNT;
      limit <= 9'd0;
    end else if (drain_start) begin
      draining_q <= 1'b1;
      write_bin_q <= shadow_base;
      write_left_q <= shadow_count;
    end else if (y_valid_q) begin
      write_bin_q <= write_bin_q + 8'd1;
      write_left_q <= write_left_q - 8'd1;
      limit <= {1'b0, write_bin_q} + 9'd1;
      if (final_write) begin
        copying_q <= 1'b0;
        draining_q <= 1'b0;
      end
    end
  end

  // Subtract the model, or nothing while copying
  assign model_a = draining_q ? shadow_a : 32'd0;
  assign model_b = draining_q ? shadow_b : 32'd0;

  // Drive the residual write from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      write_address <= 8'd0;
    end else begin
      write <= y_valid_q;
      if (y_valid_q) begin
        write_address <= write_bin_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_a <= y_data_q[31:0] - model_a;
    write_b <= y_data_q[63:32] - model_b;
  end

endmodule
