// Clock stop handshake

module clock_stop_ctrl #(
  parameter int HOLD_EDGES = 3
) (
  input  logic clk,
  input  logic rst_assert_n,
  input  logic stop_req,
  output logic clk_en,
  output logic port_en,
  output logic stop_ack,
  output logic was_stopped
);

  logic                  stop_sync;
  logic [HOLD_EDGES-1:0] reset_hold_q;
  logic                  enable_q;
  logic                  ack_q;
  logic                  port_q;

  // Synchronize the request
  // The synchronizer has no clear, so no reset changes the enable's inputs between clock edges.
  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_stop_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (stop_req),
    .q    (stop_sync)
  );

  // Hold the gate open after a reset
  // The gate stays open for HOLD_EDGES edges after the assertion synchronizer releases, so a domain runs
  // about as many edges out of reset before a request that is still high holds its clock.
  always_ff @(posedge clk) begin
    reset_hold_q[0] <= !rst_assert_n;
    for (int stage = 1; stage < HOLD_EDGES; stage++) begin
      reset_hold_q[stage] <= reset_hold_q[stage-1];
    end
  end

  // Drive the gate and acknowledge
  // A domain reset opens the gate through its assertion synchronizer, never through a clear, so the enable
  // changes only on clock edges and the gate's clock gating check covers it. The acknowledge lags the enable
  // by one edge, which is the edge the gate latch holds or passes first.
  always_ff @(posedge clk) begin
    enable_q <= !stop_sync | !rst_assert_n | (reset_hold_q != '0);
    ack_q <= !enable_q;
  end

  assign clk_en = enable_q;

  // Mask the ports with the request alone
  // Unlike the enable, the mask stays low while a reset holds the gate open.
  always_ff @(posedge clk) begin
    port_q <= !stop_sync;
  end

  assign port_en = port_q;
  assign stop_ack = ack_q;

  // Flag the restart to the gated logic
  // The acknowledge is still high at the first passed edge and low after it, exactly the window needed.
  assign was_stopped = ack_q;

endmodule
