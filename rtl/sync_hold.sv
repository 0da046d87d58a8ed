// Bit synchronizer held for a gated clock

module sync_hold #(
  parameter bit RESET_VALUE = 1'b0,
  parameter bit ASSERTED = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pass,
  input  logic d,
  output logic q
);

  logic synced;
  logic held_q;

  // Synchronize on the free-running clock
  sync_bit #(
    .RESET_VALUE(RESET_VALUE)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (d),
    .q    (synced)
  );

  // Hold an asserted level over the held edges
  // pass is the root gate's enable, which the gate's latch takes before the next edge, so a level that
  // comes and goes while the gated clock is held is still seen at its first passed edge. While the clock
  // runs nothing is held, and the level arrives as from a plain synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= !pass & ((synced == ASSERTED) | held_q);
    end
  end

  assign q = held_q ? ASSERTED : synced;

endmodule
