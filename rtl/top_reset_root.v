// Core and ring reset synchronisers, and the core reset pipeline to the top logic and the partitions.
// The synchroniser releases on its second edge, and four pipeline registers follow it on every branch.
// The fourth register of a partition's branch is the partition's own pin register, so the partition
// pins are driven from stage 3 and the top logic from stage 4, and all core logic leaves reset on the
// same edge.
module top_reset_root (
  input  wire core_clk,
  input  wire core_rst_n,
  input  wire ring_clk,
  input  wire ring_rst_n,
  input  wire scan_mode,
  output wire port_rst_n,
  output wire top_rst_n,
  output wire ring_sync_rst_n
);

  // Core synchroniser
  wire core_sync_rst_n;

  ccu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_sync_rst_n)
  );

  // Core pipeline
  // The layout may copy core_stage3 and top_stage4 to spread their loads, but it must not
  // add a stage to any branch.
  reg core_stage1;
  reg core_stage2;
  reg core_stage3;
  reg top_stage4;

  always @(posedge core_clk) begin
    core_stage1 <= core_sync_rst_n;
    core_stage2 <= core_stage1;
    core_stage3 <= core_stage2;
    top_stage4 <= core_stage3;
  end

  assign port_rst_n = core_stage3;
  assign top_rst_n = top_stage4;

  // Ring synchroniser
  ccu_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_sync_rst_n)
  );

endmodule
