// Port partition: receive FIFO, throttle, queue state, decision and drain runs
module ccu_port #(
  parameter QUEUES = 46
) (
  input  wire         rx_clk,
  input  wire         rx_rst_n,
  input  wire         rx_valid,
  input  wire [255:0] rx_data,
  input  wire [15:0]  rx_side,
  input  wire [1:0]   rx_lanes,

  input  wire         tx_clk,
  input  wire         tx_rst_n,
  output wire         tx_credit_valid,
  output wire [4:0]   tx_credit_count,

  input  wire         core_clk,
  input  wire         core_rst_n,

  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  output wire [1:0]   lanes,

  output wire         flit_valid,
  output wire         flit_park,
  output wire [255:0] flit_data,
  output wire [15:0]  flit_side,
  output wire [5:0]   flit_queue,
  output wire         flit_link,

  input  wire         park_ret_valid,
  input  wire [5:0]   park_ret_queue,
  input  wire [10:0]  park_ret_loc,
  input  wire [15:0]  park_ret_side,
  input  wire         park_ret_link,
  input  wire         park_credit,

  output wire         link_valid,
  output wire [10:0]  link_addr,
  output wire [10:0]  link_next,
  output wire [15:0]  link_side,

  output wire         run_valid,
  output wire [5:0]   run_queue,
  output wire [10:0]  run_head,
  output wire [4:0]   run_length,
  output wire         run_stream,
  output wire         run_tail,
  output wire [15:0]  run_tail_side,
  input  wire         run_credit,
  input  wire         run_move,

  input  wire         egress_done_valid,
  input  wire [5:0]   egress_done_queue,
  input  wire         run_end0_valid,
  input  wire [5:0]   run_end0_queue,
  input  wire [10:0]  run_end0_head,
  input  wire         run_end1_valid,
  input  wire [5:0]   run_end1_queue,
  input  wire [10:0]  run_end1_head,
  input  wire         run_accept0_valid,
  input  wire [5:0]   run_accept0_queue,
  input  wire         run_accept1_valid,
  input  wire [5:0]   run_accept1_queue,

  input  wire [255:0] rate_level,
  input  wire         buffer_high
);

  // Scan chains are stitched into the netlist, so the RTL leaves scan_in
  // unread and ties scan_out low.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0] scan_in_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 8'd0;

  // reset synchronisers
  wire rx_reset_n;
  wire core_rx_reset_n;
  wire tx_reset_n;
  wire tx_rx_reset_n;

  ccu_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_n     (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rx_reset_n)
  );

  ccu_reset_sync u_core_rx_reset_sync (
    .clk       (core_clk),
    .rst_n     (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rx_reset_n)
  );

  ccu_reset_sync u_tx_reset_sync (
    .clk       (tx_clk),
    .rst_n     (tx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tx_reset_n)
  );

  ccu_reset_sync u_tx_rx_reset_sync (
    .clk       (tx_clk),
    .rst_n     (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tx_rx_reset_n)
  );

  // core pin registers
  reg         core_reset_n;
  reg         park_ret_valid_q;
  reg [5:0]   park_ret_queue_q;
  reg [10:0]  park_ret_loc_q;
  reg [15:0]  park_ret_side_q;
  reg         park_ret_link_q;
  reg         park_credit_q;
  reg         run_credit_q;
  reg         run_move_q;
  reg         egress_done_valid_q;
  reg [5:0]   egress_done_queue_q;
  reg         run_end0_valid_q;
  reg [5:0]   run_end0_queue_q;
  reg [10:0]  run_end0_head_q;
  reg         run_end1_valid_q;
  reg [5:0]   run_end1_queue_q;
  reg [10:0]  run_end1_head_q;
  reg         run_accept0_valid_q;
  reg [5:0]   run_accept0_queue_q;
  reg         run_accept1_valid_q;
  reg [5:0]   run_accept1_queue_q;
  reg [255:0] rate_level_q;
  reg         buffer_high_q;

  always @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
    park_ret_valid_q <= park_ret_valid;
    park_ret_queue_q <= park_ret_queue;
    park_ret_loc_q <= park_ret_loc;
    park_ret_side_q <= park_ret_side;
    park_ret_link_q <= park_ret_link;
    park_credit_q <= park_credit;
    run_credit_q <= run_credit;
    run_move_q <= run_move;
    egress_done_valid_q <= egress_done_valid;
    egress_done_queue_q <= egress_done_queue;
    run_end0_valid_q <= run_end0_valid;
    run_end0_queue_q <= run_end0_queue;
    run_end0_head_q <= run_end0_head;
    run_end1_valid_q <= run_end1_valid;
    run_end1_queue_q <= run_end1_queue;
    run_end1_head_q <= run_end1_head;
    run_accept0_valid_q <= run_accept0_valid;
    run_accept0_queue_q <= run_accept0_queue;
    run_accept1_valid_q <= run_accept1_valid;
    run_accept1_queue_q <= run_accept1_queue;
    rate_level_q <= rate_level;
    buffer_high_q <= buffer_high;
  end

  // receive side
  wire         head_valid;
  wire [5:0]   head_queue;
  wire [255:0] head_data;
  wire [15:0]  head_side;
  wire         pop;

  port_rx_fifo #(
    .QUEUES (QUEUES)
  ) u_rx_fifo (
    .rx_clk          (rx_clk),
    .rx_reset_n      (rx_reset_n),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_side         (rx_side),
    .core_clk        (core_clk),
    .core_rx_reset_n (core_rx_reset_n),
    .scan_en         (scan_en),
    .pop             (pop),
    .head_valid      (head_valid),
    .head_queue      (head_queue),
    .head_data       (head_data),
    .head_side       (head_side)
  );

  port_lane_sync u_lane_sync (
    .rx_clk          (rx_clk),
    .rx_reset_n      (rx_reset_n),
    .rx_lanes        (rx_lanes),
    .core_clk        (core_clk),
    .core_rx_reset_n (core_rx_reset_n),
    .lanes           (lanes)
  );

  port_credit u_credit (
    .core_clk        (core_clk),
    .core_rx_reset_n (core_rx_reset_n),
    .pop             (pop),
    .tx_clk          (tx_clk),
    .tx_reset_n      (tx_reset_n),
    .tx_rx_reset_n   (tx_rx_reset_n),
    .tx_credit_valid (tx_credit_valid),
    .tx_credit_count (tx_credit_count)
  );

  // queue state and throttle
  wire [QUEUES-1:0]    head_select;
  wire                 forward;
  wire                 park;
  wire [QUEUES-1:0]    pass_vec;
  wire [QUEUES-1:0]    unlimited_vec;
  wire [5*QUEUES-1:0]  flits_vec;
  wire [QUEUES-1:0]    pending_vec;
  wire [QUEUES-1:0]    link_vec;
  wire [QUEUES-1:0]    ready_vec;
  wire [QUEUES-1:0]    all_located_vec;
  wire [QUEUES-1:0]    bound_vec;
  wire [QUEUES-1:0]    last_stream_vec;
  wire [11*QUEUES-1:0] located_vec;
  wire [11*QUEUES-1:0] head_loc_vec;
  wire [16*QUEUES-1:0] tail_side_vec;
  wire [QUEUES-1:0]    pick;
  wire                 tail_grant;

  port_throttle #(
    .QUEUES (QUEUES)
  ) u_throttle (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .rate_level_q  (rate_level_q),
    .head_select   (head_select),
    .forward       (forward),
    .run_valid_q   (run_valid),
    .run_queue_q   (run_queue),
    .run_length_q  (run_length),
    .pass_vec      (pass_vec),
    .unlimited_vec (unlimited_vec),
    .flits_vec     (flits_vec)
  );

  port_voq #(
    .QUEUES (QUEUES)
  ) u_voq (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .head_select         (head_select),
    .park                (park),
    .forward             (forward),
    .park_ret_valid_q    (park_ret_valid_q),
    .park_ret_queue_q    (park_ret_queue_q),
    .park_ret_loc_q      (park_ret_loc_q),
    .park_ret_side_q     (park_ret_side_q),
    .park_ret_link_q     (park_ret_link_q),
    .pick                (pick),
    .tail_grant          (tail_grant),
    .run_valid_q         (run_valid),
    .run_queue_q         (run_queue),
    .run_length_q        (run_length),
    .run_stream_q        (run_stream),
    .run_tail_q          (run_tail),
    .run_end0_valid_q    (run_end0_valid_q),
    .run_end0_queue_q    (run_end0_queue_q),
    .run_end0_head_q     (run_end0_head_q),
    .run_end1_valid_q    (run_end1_valid_q),
    .run_end1_queue_q    (run_end1_queue_q),
    .run_end1_head_q     (run_end1_head_q),
    .run_accept0_valid_q (run_accept0_valid_q),
    .run_accept0_queue_q (run_accept0_queue_q),
    .run_accept1_valid_q (run_accept1_valid_q),
    .run_accept1_queue_q (run_accept1_queue_q),
    .egress_done_valid_q (egress_done_valid_q),
    .egress_done_queue_q (egress_done_queue_q),
    .pending_vec         (pending_vec),
    .link_vec            (link_vec),
    .ready_vec           (ready_vec),
    .all_located_vec     (all_located_vec),
    .bound_vec           (bound_vec),
    .last_stream_vec     (last_stream_vec),
    .located_vec         (located_vec),
    .head_loc_vec        (head_loc_vec),
    .tail_side_vec       (tail_side_vec),
    .link_valid          (link_valid),
    .link_addr           (link_addr),
    .link_next           (link_next),
    .link_side           (link_side)
  );

  // decision
  port_decide #(
    .QUEUES (QUEUES)
  ) u_decide (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .head_valid          (head_valid),
    .head_queue          (head_queue),
    .head_data           (head_data),
    .head_side           (head_side),
    .pending_vec         (pending_vec),
    .pass_vec            (pass_vec),
    .unlimited_vec       (unlimited_vec),
    .link_vec            (link_vec),
    .buffer_high_q       (buffer_high_q),
    .park_credit_q       (park_credit_q),
    .egress_done_valid_q (egress_done_valid_q),
    .pop                 (pop),
    .forward             (forward),
    .park                (park),
    .head_select         (head_select),
    .flit_valid          (flit_valid),
    .flit_park           (flit_park),
    .flit_data           (flit_data),
    .flit_side           (flit_side),
    .flit_queue          (flit_queue),
    .flit_link           (flit_link)
  );

  // drain runs
  port_drain #(
    .QUEUES (QUEUES)
  ) u_drain (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .run_credit_q    (run_credit_q),
    .run_move_q      (run_move_q),
    .ready_vec       (ready_vec),
    .pass_vec        (pass_vec),
    .all_located_vec (all_located_vec),
    .bound_vec       (bound_vec),
    .last_stream_vec (last_stream_vec),
    .flits_vec       (flits_vec),
    .located_vec     (located_vec),
    .head_loc_vec    (head_loc_vec),
    .tail_side_vec   (tail_side_vec),
    .pick            (pick),
    .tail_grant      (tail_grant),
    .run_valid       (run_valid),
    .run_queue       (run_queue),
    .run_head        (run_head),
    .run_length      (run_length),
    .run_stream      (run_stream),
    .run_tail        (run_tail),
    .run_tail_side   (run_tail_side)
  );

endmodule
