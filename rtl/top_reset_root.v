// Core and ring reset synchronisers, and the core reset pipeline to the top logic and the partitions.
// The synchroniser releases on its second edge, and four pipeline registers follow it on every branch.
// The fourth register of a partition's branch is the partition's own pin register, so here the
// partition branches end at stage 3 and the top branches at stage 4, and all core logic leaves reset
// on the same edge.
module top_reset_root (
  input  wire       core_clk,
  input  wire       core_rst_n,
  input  wire       ring_clk,
  input  wire       ring_rst_n,
  input  wire       scan_mode,
  output wire [7:0] port_rst_n,
  output wire [7:0] egress_rst_n,
  output wire       parking_rst_n,
  output wire       rate_rst_n,
  output wire       register_rst_n,
  output wire       ring_sync_rst_n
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
  // One register per branch from stage 3 on, placed near its loads. Synthesis must keep the
  // copies apart.
  reg       core_stage1;
  reg       core_stage2;
  reg [7:0] port_stage3;
  reg       top_stage3;
  reg [7:0] egress_stage4;
  reg       parking_stage4;
  reg       rate_stage4;
  reg       register_stage4;

  always @(posedge core_clk) begin
    core_stage1 <= core_sync_rst_n;
    core_stage2 <= core_stage1;
    port_stage3 <= {8{core_stage2}};
    top_stage3 <= core_stage2;
    egress_stage4 <= {8{top_stage3}};
    parking_stage4 <= top_stage3;
    rate_stage4 <= top_stage3;
    register_stage4 <= top_stage3;
  end

  assign port_rst_n = port_stage3;
  assign egress_rst_n = egress_stage4;
  assign parking_rst_n = parking_stage4;
  assign rate_rst_n = rate_stage4;
  assign register_rst_n = register_stage4;

  // Ring synchroniser
  ccu_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_sync_rst_n)
  );

endmodule
