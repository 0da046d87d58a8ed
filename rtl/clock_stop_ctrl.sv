// Clock stop handshake

module clock_stop_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic request_rst_n,
  input  logic stop_req,
  output logic clk_en,
  output logic port_en,
  output logic stop_ack,
  output logic was_stopped
);

  logic stop_sync;
  logic enable_q;
  logic ack_q;
  logic port_q;

  // Synchronize the request
  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_stop_sync (
    .clk  (clk),
    .rst_n(request_rst_n),
    .d    (stop_req),
    .q    (stop_sync)
  );

  // Drive the gate and acknowledge
  // The acknowledge lags the enable by one edge, which is the edge the gate latch holds or passes first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
      ack_q <= 1'b0;
    end else begin
      enable_q <= !stop_sync;
      ack_q <= !enable_q;
    end
  end

  assign clk_en = enable_q;

  // Mask the ports with a copy of the enable
  // The copy has no clear, so unlike the enable it changes only on clock edges, also when the domain reset sets
  // the enable. A request synchronizer that the domain reset leaves alone keeps its input clean.
  always_ff @(posedge clk) begin
    port_q <= !stop_sync;
  end

  assign port_en = port_q;
  assign stop_ack = ack_q;

  // Flag the restart to the gated logic
  // The acknowledge is still high at the first passed edge and low after it, exactly the window needed.
  assign was_stopped = ack_q;

endmodule
