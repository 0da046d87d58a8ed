// Domain reset synchronizer

module reset_sync #(
  parameter int REPLICAS = 1
) (
  input  logic                clk,
  input  logic                rst_domain_n,
  input  logic                test_mode,
  output logic [REPLICAS-1:0] rst_n,
  output logic                rst_assert_n
);

  logic release_n;
  logic assert_meta_n;
  logic assert_sync_n;

  // Synchronize the release
  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_release (
    .clk  (clk),
    .rst_n(rst_domain_n),
    .d    (1'b1),
    .q    (release_n)
  );

  // Replicate the release per placement region
  for (genvar region = 0; region < REPLICAS; region++) begin : g_replica
    logic replica_n;

    // Keep every copy, because synthesis would merge equal flops into one that drives the whole domain.
    (* keep *)
    always_ff @(posedge clk or negedge rst_domain_n) begin
      if (!rst_domain_n) begin
        replica_n <= 1'b0;
      end else begin
        replica_n <= release_n;
      end
    end

    assign rst_n[region] = replica_n | test_mode;
  end

  // Synchronize the assertion for edge resets
  // These two flops have no clear, so they follow the raw reset two edges late in both directions.
  always_ff @(posedge clk) begin
    assert_meta_n <= rst_domain_n;
    assert_sync_n <= assert_meta_n;
  end

  assign rst_assert_n = assert_sync_n | test_mode;

endmodule
