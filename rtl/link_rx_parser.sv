// Host link receive parser

module link_rx_parser
  import vostok_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rst_assert_n,
  input  logic        clk_en,

  // Host link receive port
  input  logic [31:0] lnk_rx_data,
  input  logic        lnk_rx_valid,
  output logic        lnk_rx_ready,

  // Whole packets toward the configuration
  output logic        commit_valid,
  output logic [3:0]  commit_opcode,
  output logic [26:0] commit_operand,
  output logic [62:0] commit_payload,
  output logic [1:0]  error_count
);

  logic        ready_q;
  logic        hunting_q;
  logic        open_q;
  logic        pattern_q;
  logic [1:0]  index_q;

  logic        accept;
  logic        header;
  logic [3:0]  opcode;
  logic        known;
  logic        has_payload;
  logic        take_header;
  logic        take_payload;
  logic        stray_payload;
  logic        last_payload;
  logic        complete;
  logic [1:0]  word_errors;

  logic [3:0]  opcode_q;
  logic [26:0] operand_q;
  logic [62:0] payload_q;
  logic        complete_q;
  logic [1:0]  errors_q;

  logic        commit_q;
  logic [3:0]  commit_opcode_q;
  logic [26:0] commit_operand_q;
  logic [1:0]  commit_errors_q;
  logic        commit_clk;

  // Decode the accepted word
  assign accept = lnk_rx_valid & ready_q;
  assign header = lnk_rx_data[31];
  assign opcode = lnk_rx_data[30:27];
  assign known = (opcode != 4'd0) & !opcode[3];
  assign has_payload = (opcode == OP_SET_PATTERN) | (opcode == OP_SET_CEILING);
  assign last_payload = !pattern_q | (index_q == 2'd2);

  assign take_header = accept & header;
  assign take_payload = accept & !header & open_q;
  assign stray_payload = accept & !header & !open_q & !hunting_q;
  assign complete = (take_header & known & !has_payload) | (take_payload & last_payload);

  // Count an unfinished packet and an unknown opcode separately
  always_comb begin
    word_errors = 2'd0;
    if (take_header) begin
      word_errors = {1'b0, open_q} + {1'b0, !known};
    end else if (stray_payload) begin
      word_errors = 2'd1;
    end
  end

  // Track the packet in reception
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      hunting_q <= 1'b1;
      open_q <= 1'b0;
      pattern_q <= 1'b0;
      index_q <= 2'd0;
    end else begin
      ready_q <= 1'b1;
      if (take_header) begin
        hunting_q <= 1'b0;
        open_q <= known & has_payload;
        pattern_q <= (opcode == OP_SET_PATTERN);
        index_q <= 2'd0;
      end else if (take_payload) begin
        open_q <= !last_payload;
        index_q <= index_q + 2'd1;
      end
    end
  end

  // Capture header and payload fields
  // These and the commit stage below have no asynchronous clear. A word torn by
  // the link reset assertion is held here and cancelled by rst_assert_n before
  // the configuration takes it, as in the crossing write stages.
  always_ff @(posedge clk) begin
    if (take_header) begin
      opcode_q <= opcode;
      operand_q <= lnk_rx_data[26:0];
    end
    if (take_payload & (index_q == 2'd0)) begin
      payload_q[30:0] <= lnk_rx_data[30:0];
    end
    if (take_payload & (index_q == 2'd1)) begin
      payload_q[61:31] <= lnk_rx_data[30:0];
    end
    if (take_payload & (index_q == 2'd2)) begin
      payload_q[62] <= lnk_rx_data[0];
    end
    complete_q <= complete & rst_assert_n;
    errors_q <= rst_assert_n ? word_errors : 2'd0;
  end

  // Hold the finished packet for one more edge
  // The payload needs no second copy, because no payload word of the next
  // packet can land before the edge that commits this one.
  always_ff @(posedge clk) begin
    commit_q <= complete_q & rst_assert_n;
    commit_errors_q <= rst_assert_n ? errors_q : 2'd0;
  end

  clock_gate u_cg_commit (
    .clk        (clk),
    .enable     (complete_q),
    .test_enable(test_mode),
    .gclk       (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (complete_q) begin
      commit_opcode_q <= opcode_q;
      commit_operand_q <= operand_q;
    end
  end

  // Release packets and errors only while no reset assertion is pending
  assign commit_valid = commit_q & rst_assert_n;
  assign commit_opcode = commit_opcode_q;
  assign commit_operand = commit_operand_q;
  assign commit_payload = payload_q;
  assign error_count = rst_assert_n ? commit_errors_q : 2'd0;

  // Mask the ready on held edges and in reset
  assign lnk_rx_ready = ready_q & clk_en & rst_n;

endmodule
