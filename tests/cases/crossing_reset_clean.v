// Clean crossing reset twin

// The same write pointers as in the planted case, with the push passed through two stages without
// a clear and cancelled by an assertion synchronizer, as the crossing FIFO does. The ready flag
// takes the assertion synchronizer instead of the reset level. The crossing reset check must pass.
module crossing_reset_clean (
  input        clk_acq,
  input        rst_por_n,
  input        rst_acq_n,
  input        test_mode,
  input        push_request,
  output [1:0] wr_gray,
  output       ready
);

  wire one;
  wire rst_acq_raw_n;
  wire rst_acq_meta_n;
  wire rst_acq_release_n;
  wire rst_acq_replica_n;
  wire rst_acq_sync_n;
  wire por_acq_meta_n;
  wire por_acq_release_n;
  wire por_acq_replica_n;
  wire por_acq_n;
  wire push;
  wire assert_meta_n;
  wire assert_sync_n;
  wire cancel_n;
  wire stage1_d;
  wire push_stage1;
  wire stage2_d;
  wire push_stage2;
  wire write;
  wire [1:0] wr_bin;
  wire [1:0] bin_next;
  wire gray_next_0;
  wire [1:0] bin_d;
  wire [1:0] gray_d;
  wire ready_d;

  sg13g2_tiehi u_one (
    .L_HI(one)
  );

  // Combine the power-on reset into the domain reset
  sg13g2_and2_1 u_rst_acq_and (
    .A(rst_acq_n),
    .B(rst_por_n),
    .X(rst_acq_raw_n)
  );

  // Synchronize the domain reset release
  sg13g2_dfrbpq_1 u_rst_acq_meta (
    .CLK(clk_acq),
    .D(one),
    .RESET_B(rst_acq_raw_n),
    .Q(rst_acq_meta_n)
  );

  sg13g2_dfrbpq_1 u_rst_acq_release (
    .CLK(clk_acq),
    .D(rst_acq_meta_n),
    .RESET_B(rst_acq_raw_n),
    .Q(rst_acq_release_n)
  );

  sg13g2_dfrbpq_1 u_rst_acq_replica (
    .CLK(clk_acq),
    .D(rst_acq_release_n),
    .RESET_B(rst_acq_raw_n),
    .Q(rst_acq_replica_n)
  );

  sg13g2_or2_1 u_rst_acq_test (
    .A(rst_acq_replica_n),
    .B(test_mode),
    .X(rst_acq_sync_n)
  );

  // Synchronize the power-on reset release
  sg13g2_dfrbpq_1 u_por_acq_meta (
    .CLK(clk_acq),
    .D(one),
    .RESET_B(rst_por_n),
    .Q(por_acq_meta_n)
  );

  sg13g2_dfrbpq_1 u_por_acq_release (
    .CLK(clk_acq),
    .D(por_acq_meta_n),
    .RESET_B(rst_por_n),
    .Q(por_acq_release_n)
  );

  sg13g2_dfrbpq_1 u_por_acq_replica (
    .CLK(clk_acq),
    .D(por_acq_release_n),
    .RESET_B(rst_por_n),
    .Q(por_acq_replica_n)
  );

  sg13g2_or2_1 u_por_acq_test (
    .A(por_acq_replica_n),
    .B(test_mode),
    .X(por_acq_n)
  );

  // Register the push in the domain reset
  sg13g2_dfrbpq_1 u_push (
    .CLK(clk_acq),
    .D(push_request),
    .RESET_B(rst_acq_sync_n),
    .Q(push)
  );

  // Synchronize the reset assertion without a clear
  sg13g2_dfrbpq_1 u_assert_meta (
    .CLK(clk_acq),
    .D(rst_acq_raw_n),
    .RESET_B(one),
    .Q(assert_meta_n)
  );

  sg13g2_dfrbpq_1 u_assert_sync (
    .CLK(clk_acq),
    .D(assert_meta_n),
    .RESET_B(one),
    .Q(assert_sync_n)
  );

  sg13g2_or2_1 u_assert_test (
    .A(assert_sync_n),
    .B(test_mode),
    .X(cancel_n)
  );

  // Stage the push and cancel it on a reset assertion
  sg13g2_and2_1 u_stage1_cancel (
    .A(push),
    .B(cancel_n),
    .X(stage1_d)
  );

  sg13g2_dfrbpq_1 u_push_stage1 (
    .CLK(clk_acq),
    .D(stage1_d),
    .RESET_B(one),
    .Q(push_stage1)
  );

  sg13g2_and2_1 u_stage2_cancel (
    .A(push_stage1),
    .B(cancel_n),
    .X(stage2_d)
  );

  sg13g2_dfrbpq_1 u_push_stage2 (
    .CLK(clk_acq),
    .D(stage2_d),
    .RESET_B(one),
    .Q(push_stage2)
  );

  sg13g2_and2_1 u_write_cancel (
    .A(push_stage2),
    .B(cancel_n),
    .X(write)
  );

  // Count the binary and Gray pointers
  sg13g2_inv_1 u_bin_next_0 (
    .A(wr_bin[0]),
    .Y(bin_next[0])
  );

  sg13g2_xor2_1 u_bin_next_1 (
    .A(wr_bin[1]),
    .B(wr_bin[0]),
    .X(bin_next[1])
  );

  sg13g2_xor2_1 u_gray_next_0 (
    .A(bin_next[1]),
    .B(bin_next[0]),
    .X(gray_next_0)
  );

  // Enable the pointers from the last stage
  sg13g2_mux2_1 u_bin_hold_0 (
    .A0(wr_bin[0]),
    .A1(bin_next[0]),
    .S(write),
    .X(bin_d[0])
  );

  sg13g2_mux2_1 u_bin_hold_1 (
    .A0(wr_bin[1]),
    .A1(bin_next[1]),
    .S(write),
    .X(bin_d[1])
  );

  sg13g2_mux2_1 u_gray_hold_0 (
    .A0(wr_gray[0]),
    .A1(gray_next_0),
    .S(write),
    .X(gray_d[0])
  );

  sg13g2_mux2_1 u_gray_hold_1 (
    .A0(wr_gray[1]),
    .A1(bin_next[1]),
    .S(write),
    .X(gray_d[1])
  );

  // Hold the pointers through the domain reset
  sg13g2_dfrbpq_1 u_wr_bin_0 (
    .CLK(clk_acq),
    .D(bin_d[0]),
    .RESET_B(por_acq_n),
    .Q(wr_bin[0])
  );

  sg13g2_dfrbpq_1 u_wr_bin_1 (
    .CLK(clk_acq),
    .D(bin_d[1]),
    .RESET_B(por_acq_n),
    .Q(wr_bin[1])
  );

  sg13g2_dfrbpq_1 u_wr_gray_0 (
    .CLK(clk_acq),
    .D(gray_d[0]),
    .RESET_B(por_acq_n),
    .Q(wr_gray[0])
  );

  sg13g2_dfrbpq_1 u_wr_gray_1 (
    .CLK(clk_acq),
    .D(gray_d[1]),
    .RESET_B(por_acq_n),
    .Q(wr_gray[1])
  );

  // Mask the ready flag with the cancel
  sg13g2_and2_1 u_ready_mask (
    .A(cancel_n),
    .B(push_request),
    .X(ready_d)
  );

  sg13g2_dfrbpq_1 u_ready (
    .CLK(clk_acq),
    .D(ready_d),
    .RESET_B(por_acq_n),
    .Q(ready)
  );

endmodule
