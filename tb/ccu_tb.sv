// Self-checking testbench of ccu_top, with model/ccu_model.sv as reference
module ccu_tb;
  import ccu_model::*;

  // register addresses
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CCU_ID = 8'h01;
  localparam bit [7:0] REG_CUT_FLOOR = 8'h02;
  localparam bit [7:0] REG_CUT_PERIOD = 8'h03;
  localparam bit [7:0] REG_RESTORE_PERIOD = 8'h04;
  localparam bit [7:0] REG_BUFFER_HIGH = 8'h05;
  localparam bit [7:0] REG_OCCUPANCY = 8'h06;
  localparam bit [7:0] REG_PARK_COUNT = 8'h07;
  localparam bit [7:0] REG_DRAIN_COUNT = 8'h08;
  localparam bit [7:0] REG_LEVEL = 8'h40;

  localparam bit [1:0] OP_PASS = 2'b00;
  localparam bit [1:0] OP_WRITE = 2'b01;
  localparam bit [1:0] OP_READ = 2'b10;
  localparam bit [1:0] OP_RESPONSE = 2'b11;

  localparam int EXITS = 10;
  localparam int BUFFER_ENTRIES = 2048;

  // minimum reset lengths, ns
  localparam real CORE_RESET_MIN = 20.0;
  localparam real RX_RESET_MIN = 20.0;
  localparam real TX_RESET_MIN = 20.0;
  localparam real RING_RESET_MIN = 100.0;

  // ports of the design

  logic core_clk;
  logic core_rst_n;
  logic rx_clk [PORTS];
  logic rx_rst_n [PORTS];
  logic rx_valid [PORTS];
  logic [255:0] rx_data [PORTS];
  logic [15:0] rx_side [PORTS];
  logic [1:0] rx_lanes [PORTS];
  logic tx_clk [PORTS];
  logic tx_rst_n [PORTS];
  wire credit_valid [PORTS];
  wire [4:0] credit_count [PORTS];
  wire exit_valid [EXITS];
  wire [255:0] exit_data [EXITS];
  wire [15:0] exit_side [EXITS];
  logic exit_ready [EXITS];
  logic [63:0] cong_vec;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [71:0] scan_in;
  wire [71:0] scan_out;

  ccu_top dut (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .pcs0_rx_clk           (rx_clk[0]),
    .pcs0_rx_rst_n         (rx_rst_n[0]),
    .pcs0_rx_valid         (rx_valid[0]),
    .pcs0_rx_data          (rx_data[0]),
    .pcs0_rx_side          (rx_side[0]),
    .pcs0_rx_lanes         (rx_lanes[0]),
    .pcs0_tx_clk           (tx_clk[0]),
    .pcs0_tx_rst_n         (tx_rst_n[0]),
    .pcs0_tx_credit_valid  (credit_valid[0]),
    .pcs0_tx_credit_count  (credit_count[0]),
    .pcs1_rx_clk           (rx_clk[1]),
    .pcs1_rx_rst_n         (rx_rst_n[1]),
    .pcs1_rx_valid         (rx_valid[1]),
    .pcs1_rx_data          (rx_data[1]),
    .pcs1_rx_side          (rx_side[1]),
    .pcs1_rx_lanes         (rx_lanes[1]),
    .pcs1_tx_clk           (tx_clk[1]),
    .pcs1_tx_rst_n         (tx_rst_n[1]),
    .pcs1_tx_credit_valid  (credit_valid[1]),
    .pcs1_tx_credit_count  (credit_count[1]),
    .pcs2_rx_clk           (rx_clk[2]),
    .pcs2_rx_rst_n         (rx_rst_n[2]),
    .pcs2_rx_valid         (rx_valid[2]),
    .pcs2_rx_data          (rx_data[2]),
    .pcs2_rx_side          (rx_side[2]),
    .pcs2_rx_lanes         (rx_lanes[2]),
    .pcs2_tx_clk           (tx_clk[2]),
    .pcs2_tx_rst_n         (tx_rst_n[2]),
    .pcs2_tx_credit_valid  (credit_valid[2]),
    .pcs2_tx_credit_count  (credit_count[2]),
    .pcs3_rx_clk           (rx_clk[3]),
    .pcs3_rx_rst_n         (rx_rst_n[3]),
    .pcs3_rx_valid         (rx_valid[3]),
    .pcs3_rx_data          (rx_data[3]),
    .pcs3_rx_side          (rx_side[3]),
    .pcs3_rx_lanes         (rx_lanes[3]),
    .pcs3_tx_clk           (tx_clk[3]),
    .pcs3_tx_rst_n         (tx_rst_n[3]),
    .pcs3_tx_credit_valid  (credit_valid[3]),
    .pcs3_tx_credit_count  (credit_count[3]),
    .pcs4_rx_clk           (rx_clk[4]),
    .pcs4_rx_rst_n         (rx_rst_n[4]),
    .pcs4_rx_valid         (rx_valid[4]),
    .pcs4_rx_data          (rx_data[4]),
    .pcs4_rx_side          (rx_side[4]),
    .pcs4_rx_lanes         (rx_lanes[4]),
    .pcs4_tx_clk           (tx_clk[4]),
    .pcs4_tx_rst_n         (tx_rst_n[4]),
    .pcs4_tx_credit_valid  (credit_valid[4]),
    .pcs4_tx_credit_count  (credit_count[4]),
    .pcs5_rx_clk           (rx_clk[5]),
    .pcs5_rx_rst_n         (rx_rst_n[5]),
    .pcs5_rx_valid         (rx_valid[5]),
    .pcs5_rx_data          (rx_data[5]),
    .pcs5_rx_side          (rx_side[5]),
    .pcs5_rx_lanes         (rx_lanes[5]),
    .pcs5_tx_clk           (tx_clk[5]),
    .pcs5_tx_rst_n         (tx_rst_n[5]),
    .pcs5_tx_credit_valid  (credit_valid[5]),
    .pcs5_tx_credit_count  (credit_count[5]),
    .pcs6_rx_clk           (rx_clk[6]),
    .pcs6_rx_rst_n         (rx_rst_n[6]),
    .pcs6_rx_valid         (rx_valid[6]),
    .pcs6_rx_data          (rx_data[6]),
    .pcs6_rx_side          (rx_side[6]),
    .pcs6_rx_lanes         (rx_lanes[6]),
    .pcs6_tx_clk           (tx_clk[6]),
    .pcs6_tx_rst_n         (tx_rst_n[6]),
    .pcs6_tx_credit_valid  (credit_valid[6]),
    .pcs6_tx_credit_count  (credit_count[6]),
    .pcs7_rx_clk           (rx_clk[7]),
    .pcs7_rx_rst_n         (rx_rst_n[7]),
    .pcs7_rx_valid         (rx_valid[7]),
    .pcs7_rx_data          (rx_data[7]),
    .pcs7_rx_side          (rx_side[7]),
    .pcs7_rx_lanes         (rx_lanes[7]),
    .pcs7_tx_clk           (tx_clk[7]),
    .pcs7_tx_rst_n         (tx_rst_n[7]),
    .pcs7_tx_credit_valid  (credit_valid[7]),
    .pcs7_tx_credit_count  (credit_count[7]),
    .xbar0_valid           (exit_valid[0]),
    .xbar0_data            (exit_data[0]),
    .xbar0_side            (exit_side[0]),
    .xbar0_ready           (exit_ready[0]),
    .xbar1_valid           (exit_valid[1]),
    .xbar1_data            (exit_data[1]),
    .xbar1_side            (exit_side[1]),
    .xbar1_ready           (exit_ready[1]),
    .xbar2_valid           (exit_valid[2]),
    .xbar2_data            (exit_data[2]),
    .xbar2_side            (exit_side[2]),
    .xbar2_ready           (exit_ready[2]),
    .xbar3_valid           (exit_valid[3]),
    .xbar3_data            (exit_data[3]),
    .xbar3_side            (exit_side[3]),
    .xbar3_ready           (exit_ready[3]),
    .xbar4_valid           (exit_valid[4]),
    .xbar4_data            (exit_data[4]),
    .xbar4_side            (exit_side[4]),
    .xbar4_ready           (exit_ready[4]),
    .xbar5_valid           (exit_valid[5]),
    .xbar5_data            (exit_data[5]),
    .xbar5_side            (exit_side[5]),
    .xbar5_ready           (exit_ready[5]),
    .xbar6_valid           (exit_valid[6]),
    .xbar6_data            (exit_data[6]),
    .xbar6_side            (exit_side[6]),
    .xbar6_ready           (exit_ready[6]),
    .xbar7_valid           (exit_valid[7]),
    .xbar7_data            (exit_data[7]),
    .xbar7_side            (exit_side[7]),
    .xbar7_ready           (exit_ready[7]),
    .drain0_valid          (exit_valid[8]),
    .drain0_data           (exit_data[8]),
    .drain0_side           (exit_side[8]),
    .drain0_ready          (exit_ready[8]),
    .drain1_valid          (exit_valid[9]),
    .drain1_data           (exit_data[9]),
    .drain1_side           (exit_side[9]),
    .drain1_ready          (exit_ready[9]),
    .cong_vec              (cong_vec),
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .scan_clk              (scan_clk),
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // run set-up

  string test_name;
  int unsigned seed;
  real core_period;
  real rx_period [PORTS];
  real tx_period [PORTS];
  real ring_period;
  real rx_phase [PORTS];
  real tx_phase [PORTS];
  int phase_index;
  int dest_offset;
  bit clocks_run;
  real watchdog_ns;

  ccu_random random;
  ccu_scoreboard board;
  ccu_credits credits;
  ccu_rate_loop rates;
  ccu_buckets buckets;

  int errors;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, test %s, seed %0d", errors, test_name, seed);
      $finish;
    end
  endfunction

  // clocks

  initial begin
    core_clk = 1'b0;
    wait (clocks_run);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_run);
    #(1.3);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  genvar port_index;
  generate
    for (port_index = 0; port_index < PORTS; port_index++) begin : g_pcs_clock
      initial begin
        rx_clk[port_index] = 1'b0;
        wait (clocks_run);
        #(rx_phase[port_index]);
        forever begin
          #(rx_period[port_index] / 2.0);
          rx_clk[port_index] = ~rx_clk[port_index];
        end
      end

      initial begin
        tx_clk[port_index] = 1'b0;
        wait (clocks_run);
        #(tx_phase[port_index]);
        forever begin
          #(tx_period[port_index] / 2.0);
          tx_clk[port_index] = ~tx_clk[port_index];
        end
      end
    end
  endgenerate

  // edge counts since each reset pin last changed

  bit rx_checks_started;
  bit restart_pending [PORTS];

  longint core_cycle;
  int core_low_edges;
  int core_high_edges;
  bit core_reset_deep;
  bit core_reset_flagged;
  bit core_checks_on;
  longint rx_cycle [PORTS];
  int rx_low_edges [PORTS];
  int rx_high_edges [PORTS];
  real rx_fall_time [PORTS];
  int tx_low_edges [PORTS];
  int tx_high_edges [PORTS];
  bit tx_was_reset [PORTS];
  bit tx_checks_on [PORTS];
  longint ring_cycle;
  int ring_low_edges;
  int ring_high_edges;
  bit ring_was_reset;
  bit ring_checks_on;

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      core_low_edges++;
    end else begin
      core_high_edges++;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low_edges++;
    end else begin
      ring_high_edges++;
    end
  end

  generate
    for (port_index = 0; port_index < PORTS; port_index++) begin : g_pcs_edges
      always @(posedge rx_clk[port_index]) begin
        rx_cycle[port_index]++;
        if (!rx_rst_n[port_index]) begin
          rx_low_edges[port_index]++;
        end else begin
          rx_high_edges[port_index]++;
        end
      end

      always @(posedge tx_clk[port_index]) begin
        if (!tx_rst_n[port_index]) begin
          tx_low_edges[port_index]++;
        end else begin
          tx_high_edges[port_index]++;
        end
      end

      always @(negedge rx_clk[port_index]) begin
        pcs_step(port_index);
      end

      always @(negedge tx_clk[port_index]) begin
        credit_step(port_index);
      end
    end
  endgenerate

  // Every write of a reset pin goes through these, so that the edge counts
  // and the bookkeeping change in the same step as the pin

  function automatic void drive_core_reset(bit value);
    if (!value) begin
      core_low_edges = 0;
      core_reset_flagged = 0;
    end else begin
      core_high_edges = 0;
    end
    core_rst_n = value;
  endfunction

  function automatic void drive_rx_reset(int port, bit value);
    if (!value) begin
      rx_low_edges[port] = 0;
      rx_fall_time[port] = $realtime;
      if (rx_checks_started) begin
        board.reset_event(LOSS_RX, port);
      end
      restart_pending[port] = 1;
      credits.held[port] = 0;
    end else begin
      rx_high_edges[port] = 0;
    end
    rx_rst_n[port] = value;
  endfunction

  function automatic void drive_tx_reset(int port, bit value);
    if (!value) begin
      tx_low_edges[port] = 0;
      tx_was_reset[port] = 1;
      credits.deficit_allowed[port] = 1;
    end else begin
      tx_high_edges[port] = 0;
    end
    tx_rst_n[port] = value;
  endfunction

  function automatic void drive_ring_reset(bit value);
    if (!value) begin
      ring_low_edges = 0;
      ring_was_reset = 1;
    end else begin
      ring_high_edges = 0;
    end
    ring_rst_n = value;
  endfunction

  // PCS transmitters

  bit traffic_on [PORTS];
  int rate_num [PORTS];
  int rate_den [PORTS];
  int rate_acc [PORTS];
  int traffic_left [PORTS];
  int dest_list [PORTS][$];
  bit junk_in_reset [PORTS];
  bit stall_counting [PORTS];
  int stall_count [PORTS];
  bit [1:0] lanes_want [PORTS];

  function automatic bit rx_in_force(int port);
    return !rx_rst_n[port] || rx_high_edges[port] < 2;
  endfunction

  function automatic bit tx_in_force(int port);
    return !tx_rst_n[port] || tx_high_edges[port] < 2;
  endfunction

  function automatic void pcs_step(int port);
    rx_valid[port] = 1'b0;
    rx_data[port] = random.wide();
    rx_side[port] = random.next();
    rx_lanes[port] = lanes_want[port];
    if (rx_in_force(port)) begin
      if (junk_in_reset[port] && random.chance(600)) begin
        rx_valid[port] = 1'b1;
        rx_data[port][63:48] = JUNK_MARK;
        rx_data[port][34:32] = port[2:0];
      end
      return;
    end
    if (restart_pending[port] && !tx_in_force(port)) begin
      credits.restart(port);
      restart_pending[port] = 0;
    end
    if (restart_pending[port] || !traffic_on[port] || traffic_left[port] == 0 || dest_list[port].size() == 0) begin
      return;
    end
    rate_acc[port] += rate_num[port];
    if (rate_acc[port] > 2 * rate_den[port]) begin
      rate_acc[port] = 2 * rate_den[port];
    end
    if (rate_acc[port] < rate_den[port]) begin
      return;
    end
    if (!credits.spend(port)) begin
      if (stall_counting[port]) begin
        stall_count[port]++;
      end
      return;
    end
    begin
      int dest = dest_list[port][random.below(dest_list[port].size())];
      ccu_flit flit = board.make(port, dest, random.chance(300), random.chance(300), random);
      board.add(flit);
      rx_valid[port] = 1'b1;
      rx_data[port] = flit.data;
      rx_side[port] = flit.side;
      rate_acc[port] -= rate_den[port];
      if (traffic_left[port] > 0) begin
        traffic_left[port]--;
      end
    end
  endfunction

  // credit returns

  bit window_open;
  int window_credits;

  function automatic void credit_step(int port);
    bit must_be_low;
    if (!tx_checks_on[port]) begin
      return;
    end
    if ($isunknown(credit_valid[port])) begin
      fail($sformatf("pcs%0d_tx_credit_valid is unknown", port));
      return;
    end
    must_be_low = !tx_rst_n[port] ? tx_low_edges[port] >= 1 : (tx_was_reset[port] && tx_high_edges[port] <= 2);
    if (tx_rst_n[port] && tx_high_edges[port] > 2) begin
      tx_was_reset[port] = 0;
    end
    if (rx_in_force(port) && $realtime - rx_fall_time[port] > 4.5 * tx_period[port]) begin
      must_be_low = 1;
    end
    if (credit_valid[port] !== 1'b1) begin
      return;
    end
    if (must_be_low) begin
      fail($sformatf("pcs%0d_tx_credit_valid is high while a reset of the port is in force", port));
      return;
    end
    if ($isunknown(credit_count[port])) begin
      fail($sformatf("pcs%0d_tx_credit_count is unknown with credit_valid high", port));
      return;
    end
    if (restart_pending[port]) begin
      return;
    end
    begin
      string message = credits.give(port, credit_count[port]);
      if (message != "") begin
        fail(message);
      end
    end
    if (window_open) begin
      window_credits += credit_count[port];
    end
  endfunction

  // crossbar and drain receivers, congestion source and rate model

  int ready_pct [EXITS];
  int ready_run [EXITS];
  bit ready_state [EXITS];
  bit hold_pending [EXITS];
  logic [255:0] hold_data [EXITS];
  logic [15:0] hold_side [EXITS];
  bit [63:0] cong_want;
  longint taken_total [EXITS];
  longint forwards_total;
  longint drains_total;
  longint drains_since_reset;
  longint last_take_cycle;
  bit counts_valid;

  function automatic void set_ready(int first, int last, int percent, int run);
    for (int exit_id = first; exit_id <= last; exit_id++) begin
      ready_pct[exit_id] = percent;
      ready_run[exit_id] = run;
    end
  endfunction

  function automatic void core_step();
    longint next_edge = core_cycle + 1;
    bit logic_reset;
    bit outputs_low;
    if (!core_rst_n && core_low_edges >= 4) begin
      core_reset_deep = 1;
    end
    logic_reset = core_reset_deep && (!core_rst_n || core_high_edges < 6);
    outputs_low = core_reset_deep && (!core_rst_n ? core_low_edges >= 5 : core_high_edges <= 6);
    if (core_reset_deep && core_rst_n && core_high_edges > 7) begin
      core_reset_deep = 0;
    end

    if (!core_rst_n && core_low_edges >= 5 && !core_reset_flagged) begin
      core_reset_flagged = 1;
      if (core_checks_on) begin
        board.reset_event(LOSS_CORE, -1);
      end
      drains_since_reset = 0;
    end

    for (int exit_id = 0; exit_id < EXITS; exit_id++) begin
      if (ready_run[exit_id] <= 1 || random.below(ready_run[exit_id]) == 0) begin
        ready_state[exit_id] = random.below(100) < ready_pct[exit_id];
      end
      exit_ready[exit_id] = ready_state[exit_id];
    end

    for (int exit_id = 0; exit_id < EXITS; exit_id++) begin
      string where = exit_id < PORTS ? $sformatf("xbar%0d", exit_id) : $sformatf("drain%0d", exit_id - PORTS);
      bit exempt = !core_rst_n || logic_reset || outputs_low || !core_checks_on;
      if (core_checks_on && $isunknown(exit_valid[exit_id])) begin
        fail($sformatf("%s_valid is unknown", where));
        continue;
      end
      if (outputs_low && exit_valid[exit_id] === 1'b1) begin
        fail($sformatf("%s_valid is high during the core reset (%0d core edges after core_rst_n %s)", where,
                       core_rst_n ? core_high_edges : core_low_edges, core_rst_n ? "rose" : "fell"));
      end
      if (hold_pending[exit_id] && !exempt) begin
        if (exit_valid[exit_id] !== 1'b1) begin
          fail($sformatf("%s_valid fell without a transfer", where));
        end else if (exit_data[exit_id] !== hold_data[exit_id] || exit_side[exit_id] !== hold_side[exit_id]) begin
          fail($sformatf("%s changed its flit without a transfer", where));
        end
      end
      hold_pending[exit_id] = exit_valid[exit_id] === 1'b1 && !exit_ready[exit_id] && !exempt;
      hold_data[exit_id] = exit_data[exit_id];
      hold_side[exit_id] = exit_side[exit_id];
      if (exit_valid[exit_id] === 1'b1 && exit_ready[exit_id] && !outputs_low && core_checks_on) begin
        take_flit(exit_id, next_edge);
      end
    end

    cong_vec = cong_want;
    if (logic_reset) begin
      rates.reset(next_edge);
      buckets.reset();
    end else begin
      rates.step(cong_want, next_edge);
      buckets.step(rates, next_edge);
    end
  endfunction

  function automatic void take_flit(int exit_id, longint cycle);
    string message;
    if ($isunknown(exit_data[exit_id]) || $isunknown(exit_side[exit_id])) begin
      fail($sformatf("exit %0d transfers an unknown flit", exit_id));
      return;
    end
    message = board.take(exit_id < PORTS ? exit_id : -1, exit_id, exit_data[exit_id], exit_side[exit_id], cycle);
    if (message != "") begin
      fail(message);
      return;
    end
    message = buckets.charge(exit_data[exit_id][34:32], exit_side[exit_id][5:0]);
    if (message != "") begin
      fail(message);
    end
    taken_total[exit_id]++;
    last_take_cycle = cycle;
    if (exit_id < PORTS) begin
      forwards_total++;
    end else begin
      drains_total++;
      drains_since_reset++;
    end
  endfunction

  always @(negedge core_clk) begin
    core_step();
  end

  // ring controller

  bit [8:0] ring_send [$];
  longint ring_last_in_edge;
  longint ring_last_in_core;
  bit [7:0] ring_partial [4];
  int ring_partial_count;
  longint ring_partial_edge;
  bit [31:0] ring_frames [$];
  longint ring_frame_edge [$];
  longint ring_frame_core [$];
  bit ring_busy;
  longint ring_last_in_drains;
  longint ring_frame_drains [$];
  longint ring_access_drains_low;
  longint ring_access_drains_high;

  function automatic void ring_step();
    bit must_be_low;
    must_be_low = !ring_rst_n ? ring_low_edges >= 1 : (ring_was_reset && ring_high_edges <= 2);
    if (ring_rst_n && ring_high_edges > 2) begin
      ring_was_reset = 0;
    end
    if (ring_checks_on) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end else if (must_be_low && ring_out_valid) begin
        fail("ring_out_valid is high during the ring reset");
      end else if (ring_out_valid && $isunknown(ring_out_data)) begin
        fail("ring_out_data is unknown with ring_out_valid high");
      end
    end
    if (!ring_rst_n || must_be_low) begin
      ring_partial_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (ring_partial_count == 0) begin
        ring_partial_edge = ring_cycle;
      end
      ring_partial[ring_partial_count] = ring_out_data;
      ring_partial_count++;
      if (ring_partial_count == 4) begin
        ring_frames.push_back({ring_partial[0], ring_partial[1], ring_partial[2], ring_partial[3]});
        ring_frame_edge.push_back(ring_partial_edge);
        ring_frame_core.push_back(core_cycle);
        ring_frame_drains.push_back(drains_since_reset);
        ring_partial_count = 0;
      end
    end else if (ring_partial_count != 0 && ring_checks_on) begin
      fail($sformatf("ring frame ends after %0d bytes", ring_partial_count));
      ring_partial_count = 0;
    end

    if (ring_send.size() > 0) begin
      bit [8:0] word = ring_send.pop_front();
      ring_in_valid = word[8];
      ring_in_data = word[7:0];
      if (word[8]) begin
        ring_last_in_edge = ring_cycle + 1;
        ring_last_in_core = core_cycle;
        ring_last_in_drains = drains_since_reset;
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = random.next();
    end
  endfunction

  always @(negedge ring_clk) begin
    ring_step();
  end

  // Sends one frame and returns the first frame that comes back. The answer
  // must leave within 32 ring cycles of the last byte unless a core reset
  // held the access.
  task automatic ring_frame(input bit [31:0] frame, output bit [31:0] reply, output longint core_low,
                            output longint core_high, output longint first_in_edge, output longint reply_edge,
                            output bit answered);
    longint sent_edge;
    int limit;
    bit core_held;
    while (ring_busy) begin
      @(posedge ring_clk);
    end
    ring_busy = 1;
    while (!(ring_rst_n && ring_high_edges >= 2 && ring_send.size() == 0)) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
    if (ring_frames.size() > 0) begin
      fail($sformatf("ring frame %h came out with no frame sent", ring_frames[0]));
    end
    clear_ring_frames();
    for (int index = 0; index < 4; index++) begin
      ring_send.push_back({1'b1, frame[31 - 8*index -: 8]});
    end
    first_in_edge = ring_cycle + 1;
    while (ring_send.size() != 0) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
    sent_edge = ring_last_in_edge;
    core_low = ring_last_in_core;
    ring_access_drains_low = ring_last_in_drains;
    ring_access_drains_high = drains_since_reset;
    limit = 40;
    core_held = 0;
    answered = 0;
    reply = 0;
    core_high = core_cycle;
    reply_edge = 0;
    for (int wait_cycles = 0; wait_cycles < limit; wait_cycles++) begin
      @(posedge ring_clk);
      if (!core_rst_n || core_reset_deep) begin
        core_held = 1;
        limit = 600;
      end
      if (ring_frames.size() > 0) begin
        reply = ring_frames.pop_front();
        reply_edge = ring_frame_edge.pop_front();
        core_high = ring_frame_core.pop_front();
        ring_access_drains_high = ring_frame_drains.pop_front();
        answered = 1;
        break;
      end
    end
    if (answered && !core_held && reply_edge - sent_edge > 32) begin
      fail($sformatf("ring answer left %0d ring cycles after the frame's last byte", reply_edge - sent_edge));
    end
    ring_busy = 0;
  endtask

  task automatic reg_access(input bit [1:0] op, input bit [7:0] address, input bit [15:0] value,
                            output bit [15:0] result, output longint core_low, output longint core_high);
    bit [31:0] reply;
    longint first_edge;
    longint reply_edge;
    bit answered;
    ring_frame({op, 6'd0, address, value}, reply, core_low, core_high, first_edge, reply_edge, answered);
    result = reply[15:0];
    if (!answered) begin
      fail($sformatf("no ring answer to %s of address %h", op == OP_READ ? "a read" : "a write", address));
    end else if (reply[31:30] != OP_RESPONSE || reply[23:16] != address) begin
      fail($sformatf("ring answer %h to %s of address %h", reply, op == OP_READ ? "a read" : "a write", address));
    end
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [15:0] value);
    longint core_low;
    longint core_high;
    reg_access(OP_READ, address, 16'h0000, value, core_low, core_high);
  endtask

  function automatic bit [15:0] reg_mask(bit [7:0] address);
    case (address)
      REG_CCU_ID: return 16'h0007;
      REG_CUT_FLOOR: return 16'h000F;
      REG_CUT_PERIOD: return 16'h00FF;
      REG_RESTORE_PERIOD: return 16'h00FF;
      REG_BUFFER_HIGH: return 16'h0FFF;
      default: return 16'h0000;
    endcase
  endfunction

  // Writes a register, checks the answer and updates the model's copy
  task automatic reg_write(input bit [7:0] address, input bit [15:0] value);
    bit [15:0] result;
    longint core_low;
    longint core_high;
    bit [15:0] expected = value & reg_mask(address);
    reg_access(OP_WRITE, address, value, result, core_low, core_high);
    if (reg_mask(address) != 0 && result !== expected) begin
      fail($sformatf("write of %h to register %h answered %h, expected %h", value, address, result, expected));
    end
    case (address)
      REG_CCU_ID: rates.ccu_id = expected[2:0];
      REG_CUT_FLOOR: rates.cut_floor = expected[3:0];
      REG_CUT_PERIOD: rates.cut_period = expected[7:0];
      REG_RESTORE_PERIOD: rates.restore_period = expected[7:0];
      default: ;
    endcase
    rates.refresh(core_cycle);
  endtask

  task automatic expect_reg(input bit [7:0] address, input bit [15:0] expected);
    bit [15:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // LEVEL must show a value that the model's level took within the window
  // of the access, widened by one timer period
  task automatic expect_level(input int dest, output bit [3:0] level);
    bit [15:0] value;
    longint core_low;
    longint core_high;
    longint slack = rates.hold_cycles();
    reg_access(OP_READ, REG_LEVEL + dest[7:0], 16'h0000, value, core_low, core_high);
    level = value[3:0];
    if (value[15:4] != 0 || !rates.seen(dest, value[3:0], core_low - slack, core_high + slack)) begin
      fail($sformatf("LEVEL of destination %0d reads %0d between core cycles %0d and %0d; the model gives%s",
                     dest, value, core_low, core_high, rates.history(dest, core_low - slack, core_high + slack)));
    end
  endtask

  // common steps

  function automatic void clear_ring_frames();
    ring_frames.delete();
    ring_frame_edge.delete();
    ring_frame_core.delete();
    ring_frame_drains.delete();
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  function automatic void start_traffic(int port, int numerator, int denominator, int count);
    rate_num[port] = numerator;
    rate_den[port] = denominator;
    rate_acc[port] = 0;
    traffic_left[port] = count;
    traffic_on[port] = 1;
  endfunction

  // The workload, drain_streams, few_ports and recovery_hold tests place
  // their destinations through this. Every lane is up in them, so a local
  // destination has a cap of 15 like any other, and no two destinations of
  // one port share a queue whatever the offset.
  function automatic int placed_dest(int dest);
    return ((dest + dest_offset) % DESTINATIONS + DESTINATIONS) % DESTINATIONS;
  endfunction

  function automatic void set_dests(int port, int first, int count, int step);
    dest_list[port].delete();
    for (int index = 0; index < count; index++) begin
      dest_list[port].push_back((first + index * step) % DESTINATIONS);
    end
  endfunction

  task automatic wait_traffic();
    while (!traffic_done()) begin
      wait_core(4);
    end
  endtask

  function automatic void stop_traffic();
    for (int port = 0; port < PORTS; port++) begin
      traffic_on[port] = 0;
    end
  endfunction

  function automatic bit traffic_done();
    for (int port = 0; port < PORTS; port++) begin
      if (traffic_on[port] && traffic_left[port] != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit credits_home();
    for (int port = 0; port < PORTS; port++) begin
      if (restart_pending[port]) begin
        return 0;
      end
      if (!credits.deficit_allowed[port] && credits.held[port] != CREDITS) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Waits until every flit sent with a credit has left and every credit is
  // back, with the exits ready
  task automatic drain_all(input int limit);
    longint start = core_cycle;
    stop_traffic();
    set_ready(0, EXITS - 1, 100, 1);
    while (core_cycle - start < limit) begin
      wait_core(32);
      if (board.pending() == 0 && credits_home() && core_cycle - last_take_cycle > 200) begin
        break;
      end
    end
    board.settle_losses();
    if (board.outstanding != 0 || !credits_home()) begin
      fail($sformatf("after %0d core cycles %0d flits have not left; credits held %0d %0d %0d %0d %0d %0d %0d %0d",
                     core_cycle - start, board.outstanding, credits.held[0], credits.held[1], credits.held[2],
                     credits.held[3], credits.held[4], credits.held[5], credits.held[6], credits.held[7]));
      for (int port = 0; port < PORTS; port++) begin
        for (int dest = 0; dest < DESTINATIONS; dest++) begin
          if (board.expected[port][dest].size() > 0) begin
            $display("  port %0d destination %0d: %0d flits left, first seq %0d", port, dest,
                     board.expected[port][dest].size(), board.expected[port][dest][0].seq);
          end
        end
      end
    end
  endtask

  // With the buffer empty, every flit parked since the core reset has been
  // drained, so the counters agree with the drain streams
  task automatic check_counters();
    bit [15:0] value;
    expect_reg(REG_OCCUPANCY, 16'h0000);
    reg_read(REG_PARK_COUNT, value);
    if (value !== drains_since_reset[15:0]) begin
      fail($sformatf("PARK_COUNT reads %0d, expected %0d parks", value, drains_since_reset[15:0]));
    end
    reg_read(REG_DRAIN_COUNT, value);
    if (value !== drains_since_reset[15:0]) begin
      fail($sformatf("DRAIN_COUNT reads %0d, expected %0d drained flits", value, drains_since_reset[15:0]));
    end
  endtask

  // resets

  // Pin changes keep clear of clock edges by a few picoseconds, so that the
  // edge counts never depend on the order of events in one time step

  localparam real OFF_EDGE = 0.0137;

  task automatic pulse_core_reset(input real length);
    #(OFF_EDGE);
    drive_core_reset(1'b0);
    #(length);
    drive_core_reset(1'b1);
  endtask

  task automatic pulse_rx_reset(input int port, input real length);
    #(OFF_EDGE);
    drive_rx_reset(port, 1'b0);
    #(length);
    drive_rx_reset(port, 1'b1);
  endtask

  task automatic pulse_tx_reset(input int port, input real length);
    #(OFF_EDGE);
    drive_tx_reset(port, 1'b0);
    #(length);
    drive_tx_reset(port, 1'b1);
  endtask

  task automatic pulse_ring_reset(input real length);
    #(OFF_EDGE);
    drive_ring_reset(1'b0);
    #(length);
    drive_ring_reset(1'b1);
  endtask

  // Waits until core logic has left reset; the next cycle is the first one
  // in which the core ports work
  task automatic wait_core_out_of_reset();
    wait (core_rst_n);
    while (core_high_edges < 6) begin
      @(posedge core_clk);
      #(0.001);
    end
    wait_core(8);
  endtask

  // All resets at once, for the given lengths
  task automatic reset_all(input real core_length, input real pcs_length, input real ring_length);
    #(OFF_EDGE);
    drive_core_reset(1'b0);
    drive_ring_reset(1'b0);
    for (int port = 0; port < PORTS; port++) begin
      drive_rx_reset(port, 1'b0);
      drive_tx_reset(port, 1'b0);
    end
    fork
      begin
        #(core_length);
        drive_core_reset(1'b1);
      end
      begin
        #(pcs_length);
        for (int port = 0; port < PORTS; port++) begin
          drive_rx_reset(port, 1'b1);
          drive_tx_reset(port, 1'b1);
        end
      end
      begin
        #(ring_length);
        drive_ring_reset(1'b1);
      end
    join
    wait_core_out_of_reset();
    while (ring_high_edges < 3) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic power_on(input bit minimum);
    if (minimum) begin
      reset_all(CORE_RESET_MIN, RX_RESET_MIN, RING_RESET_MIN);
    end else begin
      reset_all(30.0, 30.0, 110.0);
    end
    core_checks_on = 1;
    rx_checks_started = 1;
    for (int port = 0; port < PORTS; port++) begin
      tx_checks_on[port] = 1;
    end
    ring_checks_on = 1;
    counts_valid = 1;
  endtask

  // workload: all eight ports park at line rate while both drain streams run
  //
  // Every destination is first congested with CUT_FLOOR at 0, so each queue
  // forwards the 16 flits of its full bucket and then parks. Congestion is
  // then removed with RESTORE_PERIOD at 1, the levels climb back to 15 in
  // 15 cycles, and each queue keeps parking because it holds parked flits,
  // while both walkers drain without a token limit. BUFFER_HIGH is set above
  // the buffer's size so that no recovery hold starts. The buffer then fills
  // at about 4.63 - 2.0 = 2.63 flits a cycle from roughly 450 flits, so the
  // window is 432 core cycles (ten periods of the PCS's 25-in-32 pattern),
  // which ends near 1,600 of the 2,048 entries, before any port's window of
  // banks can run full. Every pop returns one credit and is a forward or a
  // park, so parks in the window are the credits returned in it less the
  // flits forwarded in it.

  real window_start_ns;
  real window_end_ns;

  function automatic int credits_returned();
    int total = 0;
    for (int port = 0; port < PORTS; port++) begin
      total += credits.returned[port];
    end
    return total;
  endfunction

  // Park and drain rates over short spans around the window, to show where
  // the steady state lies
  task automatic report_rates(input int spans, input int length);
    repeat (spans) begin
      longint start = core_cycle;
      int credits_before = credits_returned();
      longint forwards_before = forwards_total;
      longint drains_before = drains_total;
      int sent_before = board.sent_count.sum();
      wait_core(length);
      $display("rates from core cycle %0d: %0d sent, %0d parks and %0d drains per 1,000 cycles", start,
               (board.sent_count.sum() - sent_before) * 1000 / length,
               (credits_returned() - credits_before - (forwards_total - forwards_before)) * 1000 / length,
               (drains_total - drains_before) * 1000 / length);
    end
  endtask

  task automatic test_workload();
    longint start;
    longint drains_before;
    longint forwards_before;
    int window_cycles = 432;
    int parks;
    int drained;
    int forwarded;
    reg_write(REG_CUT_FLOOR, 16'd0);
    reg_write(REG_CUT_PERIOD, 16'd1);
    reg_write(REG_RESTORE_PERIOD, 16'd1);
    reg_write(REG_BUFFER_HIGH, 16'h0FFF);
    cong_want = '1;
    wait_core(16);
    for (int port = 0; port < PORTS; port++) begin
      set_dests(port, placed_dest(8 * port + 3), 2, 3);
      start_traffic(port, 25, 32, -1);
    end

    start = core_cycle;
    while (forwards_total < PORTS * 2 * 16 && core_cycle - start < 3000) begin
      wait_core(8);
    end
    if (forwards_total < PORTS * 2 * 16) begin
      fail($sformatf("only %0d flits were forwarded before the buckets ran dry, expected %0d",
                     forwards_total, PORTS * 2 * 16));
    end
    wait_core(60);
    cong_want = '0;
    fork
      report_rates(12, 108);
    join_none
    wait_core(48);

    drains_before = drains_total;
    forwards_before = forwards_total;
    window_credits = 0;
    window_open = 1;
    window_start_ns = $realtime;
    for (int port = 0; port < PORTS; port++) begin
      stall_count[port] = 0;
      stall_counting[port] = 1;
    end
    wait_core(window_cycles);
    window_open = 0;
    window_end_ns = $realtime;
    for (int port = 0; port < PORTS; port++) begin
      stall_counting[port] = 0;
    end
    $display("rx cycles in which a PCS waited for a credit: %0d %0d %0d %0d %0d %0d %0d %0d",
             stall_count[0], stall_count[1], stall_count[2], stall_count[3],
             stall_count[4], stall_count[5], stall_count[6], stall_count[7]);
    drained = drains_total - drains_before;
    forwarded = forwards_total - forwards_before;
    parks = window_credits - forwarded;
    $display("workload window: %0d core cycles, %0d credits returned, %0d forwarded, %0d parked, %0d drained",
             window_cycles, window_credits, forwarded, parks, drained);
    $display("FIGURE park_per_kcycle %0d", parks * 1000 / window_cycles);
    $display("FIGURE drain_per_kcycle %0d", drained * 1000 / window_cycles);
    $display("FIGURE window_start_ns %0d", longint'(window_start_ns));
    $display("FIGURE window_end_ns %0d", longint'(window_end_ns));

    drain_all(20000);
    reg_write(REG_BUFFER_HIGH, 16'd1792);
  endtask

  // forward: line rate with no congestion, no credit stall and no park

  task automatic test_forward();
    longint start;
    longint forwards_before;
    int window_cycles = 432;
    for (int port = 0; port < PORTS; port++) begin
      set_dests(port, 0, DESTINATIONS, 1);
      start_traffic(port, 25, 32, 700);
    end
    wait_core(100);
    for (int port = 0; port < PORTS; port++) begin
      stall_count[port] = 0;
      stall_counting[port] = 1;
    end
    forwards_before = forwards_total;
    wait_core(window_cycles);
    $display("FIGURE forward_per_kcycle %0d", (forwards_total - forwards_before) * 1000 / window_cycles);
    start = core_cycle;
    wait_traffic();
    for (int port = 0; port < PORTS; port++) begin
      stall_counting[port] = 0;
      if (stall_count[port] != 0) begin
        fail($sformatf("port %0d waited %0d rx cycles for a credit at line rate", port, stall_count[port]));
      end
    end
    drain_all(5000);
    if (drains_total != 0) begin
      fail($sformatf("%0d flits were drained with no congestion", drains_total));
    end

    // crossbar stalls hold flits in the FIFO; nothing may park
    set_ready(0, PORTS - 1, 50, 6);
    for (int port = 0; port < PORTS; port++) begin
      set_dests(port, random.below(DESTINATIONS), 3, 7);
      start_traffic(port, 1, 1, 300);
    end
    wait_traffic();
    drain_all(10000);
    if (drains_total != 0) begin
      fail($sformatf("%0d flits were drained with no congestion", drains_total));
    end
  endtask

  // congestion: cut and stepped restore, seen in LEVEL and in the rates

  function automatic int exits_of(int port, int dest);
    return board.forward_count[port][dest] + board.drain_count[port][dest];
  endfunction

  // Each port fills six of its queues in turn (destinations 8k + port) with
  // every level cut to 0. A full bucket allows 16 forwards, so the next 16
  // flits park, and each queue holds 16 located flits when the congestion
  // clears and its first run becomes possible.
  task automatic full_buckets();
    int forwards_before [PORTS][DESTINATIONS];
    reg_write(REG_CUT_FLOOR, 16'd0);
    reg_write(REG_CUT_PERIOD, 16'd1);
    reg_write(REG_RESTORE_PERIOD, 16'd4);
    for (int port = 0; port < PORTS; port++) begin
      for (int dest = 0; dest < DESTINATIONS; dest++) begin
        forwards_before[port][dest] = board.forward_count[port][dest];
      end
    end
    for (int dest = 0; dest < 6 * PORTS; dest++) begin
      cong_want[dest] = 1'b1;
    end
    wait_core(16);
    for (int round = 0; round < 6; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        set_dests(port, 8 * round + port, 1, 1);
        start_traffic(port, 25, 32, 32);
      end
      wait_traffic();
    end
    wait_core(40);
    cong_want = '0;
    drain_all(3000);
    for (int round = 0; round < 6; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        int dest = 8 * round + port;
        int count = board.forward_count[port][dest] - forwards_before[port][dest];
        if (count != 16) begin
          fail($sformatf("port %0d destination %0d forwarded %0d flits from a full bucket at level 0, expected 16",
                         port, dest, count));
        end
      end
    end
    reg_write(REG_CUT_FLOOR, 16'd2);
  endtask

  task automatic test_congestion();
    bit [3:0] level;
    int start_count [2];
    int window_cycles = 1600;
    int bound;
    full_buckets();
    reg_write(REG_CUT_PERIOD, 16'd40);
    reg_write(REG_RESTORE_PERIOD, 16'd200);
    set_dests(2, 17, 2, 13);
    set_dests(5, 17, 2, 27);
    start_traffic(2, 25, 32, -1);
    start_traffic(5, 25, 32, -1);
    set_dests(0, 0, DESTINATIONS, 1);
    start_traffic(0, 1, 4, -1);
    wait_core(100);

    cong_want[17] = 1'b1;
    repeat (3) begin
      expect_level(17, level);
    end
    while (rates.level[17] != 2) begin
      wait_core(1);
    end
    wait_core(600);

    // throttled rate at the floor: 2 units a cycle, one flit per 32 units
    start_count[0] = exits_of(2, 17);
    start_count[1] = exits_of(5, 17);
    wait_core(window_cycles);
    bound = window_cycles * 2 / 32;
    foreach (start_count[index]) begin
      int port = index == 0 ? 2 : 5;
      int count = exits_of(port, 17) - start_count[index];
      $display("port %0d destination 17 at level 2: %0d flits in %0d cycles (rate allows %0d)",
               port, count, window_cycles, bound);
      if (count > bound + 16 + 12) begin
        fail($sformatf("port %0d destination 17 left %0d flits at level 2, the rate allows %0d", port, count, bound));
      end
      if (count < bound / 2) begin
        fail($sformatf("port %0d destination 17 drained only %0d flits at level 2", port, count));
      end
      if (index == 0) begin
        $display("FIGURE throttled_per_kcycle %0d", count * 1000 / window_cycles);
      end
    end

    // a floor written during congestion applies from the next cut
    reg_write(REG_CUT_FLOOR, 16'd1);
    wait_core(100);
    expect_level(17, level);
    reg_write(REG_CUT_FLOOR, 16'd4);
    wait_core(100);
    expect_level(17, level);

    // stepped restore
    cong_want[17] = 1'b0;
    repeat (4) begin
      wait_core(120);
      expect_level(17, level);
    end
    reg_write(REG_RESTORE_PERIOD, 16'd8);
    while (rates.level[17] != 15) begin
      wait_core(1);
    end
    wait_core(40);
    expect_level(17, level);
    if (level != 15) begin
      fail($sformatf("LEVEL of destination 17 is %0d after the restore", level));
    end

    // fast changes on many destinations, for the latency of the broadcast
    reg_write(REG_CUT_PERIOD, 16'd3);
    reg_write(REG_RESTORE_PERIOD, 16'd2);
    reg_write(REG_CUT_FLOOR, 16'd1);
    for (int port = 0; port < PORTS; port++) begin
      set_dests(port, 5 * port, 6, 11);
      start_traffic(port, 1 + random.below(25), 32, -1);
    end
    repeat (150) begin
      cong_want = {random.next(), random.next()} & {random.next(), random.next()};
      wait_core(2 + random.below(18));
    end
    expect_level(random.below(DESTINATIONS), level);
    cong_want = '0;
    wait_core(100);
    stop_traffic();
    reg_write(REG_CUT_FLOOR, 16'd2);
    reg_write(REG_CUT_PERIOD, 16'd16);
    reg_write(REG_RESTORE_PERIOD, 16'd32);
  endtask

  // lanes: the lane cap of each port's local destination

  task automatic set_lanes(input int port, input bit [1:0] lanes);
    lanes_want[port] = lanes;
    rates.lanes[port] = lanes;
  endtask

  task automatic test_lanes();
    bit [3:0] level;
    reg_write(REG_CCU_ID, 16'd3);
    for (int port = 0; port < PORTS; port++) begin
      dest_list[port].delete();
      dest_list[port].push_back(26);
      dest_list[port].push_back(29);
      dest_list[port].push_back(5 + port);
      start_traffic(port, 25, 64, -1);
    end
    wait_core(200);
    expect_level(26, level);

    set_lanes(2, 2'b01);
    wait_core(200);
    expect_level(26, level);
    if (level != 3) fail($sformatf("LEVEL 26 is %0d with one lane, expected 3", level));
    set_lanes(2, 2'b10);
    wait_core(200);
    expect_level(26, level);
    if (level != 7) fail($sformatf("LEVEL 26 is %0d with two lanes, expected 7", level));
    set_lanes(2, 2'b11);
    wait_core(200);
    expect_level(26, level);
    if (level != 15) fail($sformatf("LEVEL 26 is %0d with four lanes, expected 15", level));

    set_lanes(5, 2'b00);
    wait_core(400);
    expect_level(29, level);
    if (level != 0) fail($sformatf("LEVEL 29 is %0d with the link down, expected 0", level));
    set_lanes(5, 2'b01);
    wait_core(400);
    expect_level(29, level);
    set_lanes(5, 2'b11);

    // local destinations follow CCU_ID
    set_lanes(2, 2'b01);
    reg_write(REG_CCU_ID, 16'd0);
    wait_core(100);
    expect_level(26, level);
    if (level != 15) fail($sformatf("LEVEL 26 is %0d after CCU_ID moved, expected 15", level));
    expect_level(2, level);
    if (level != 3) fail($sformatf("LEVEL 2 is %0d with one lane on port 2, expected 3", level));
    set_lanes(2, 2'b10);
    wait_core(300);
    set_lanes(2, 2'b11);
    wait_core(100);

    // the top CCU_ID values, with every port on one lane
    for (int port = 0; port < PORTS; port++) begin
      set_lanes(port, 2'b01);
    end
    for (int id = 5; id < 8; id++) begin
      reg_write(REG_CCU_ID, id);
      wait_core(100);
      expect_level(9 * id, level);
      if (level != 3) fail($sformatf("LEVEL %0d is %0d with CCU_ID %0d and one lane, expected 3", 9 * id, level, id));
      expect_level(9 * id - 40, level);
      if (level != 15) fail($sformatf("LEVEL %0d is %0d with CCU_ID %0d, expected 15", 9 * id - 40, level, id));
    end
    for (int port = 0; port < PORTS; port++) begin
      set_lanes(port, 2'b11);
    end
    reg_write(REG_CCU_ID, 16'd0);
    wait_core(100);
    stop_traffic();
  endtask

  // order: readies held and toggled across park, drain and forward

  // Every queue of every port forwards 14 flits, then two more that stay in
  // the egress buffer behind a stalled crossbar, and parks eight once its
  // bucket is empty. The first run that the slowly restored level allows
  // must wait for the two forwarded flits, which the drain streams would
  // otherwise pass, and later runs of one or two flits alternate streams.
  // Flits of destination 63 held at level 0 take the low indices of every
  // bank first, so that the sweep's chains sit above index 128. Afterwards
  // every queue must forward again.
  task automatic sweep_queues();
    longint drains_before;
    reg_write(REG_CUT_FLOOR, 16'd0);
    reg_write(REG_CUT_PERIOD, 16'd1);
    reg_write(REG_RESTORE_PERIOD, 16'd4);
    cong_want[63] = 1'b1;
    wait_core(12);
    for (int port = 0; port < PORTS; port++) begin
      set_dests(port, 63, 1, 1);
      start_traffic(port, 25, 32, 16 + 175);
    end
    wait_traffic();
    set_ready(PORTS, EXITS - 1, 50, 4);
    for (int first = 0; first < DESTINATIONS - 1; first += 16) begin
      int last = first + 16 < DESTINATIONS - 1 ? first + 16 : DESTINATIONS - 1;
      for (int dest = first; dest < last; dest++) begin
        cong_want[dest] = 1'b1;
      end
      wait_core(12);
      for (int dest = first; dest < last; dest++) begin
        set_ready(0, PORTS - 1, 100, 1);
        for (int port = 0; port < PORTS; port++) begin
          set_dests(port, dest, 1, 1);
          start_traffic(port, 25, 32, 14);
        end
        wait_traffic();
        wait_core(12);
        set_ready(0, PORTS - 1, 0, 1);
        for (int port = 0; port < PORTS; port++) begin
          start_traffic(port, 25, 32, 10);
        end
        wait_traffic();
        wait_core(8);
        cong_want[dest] = 1'b0;
        wait_core(40);
      end
      set_ready(0, PORTS - 1, 100, 1);
    end
    cong_want[63] = 1'b0;
    drain_all(3000);

    drains_before = drains_total;
    for (int dest = 0; dest < DESTINATIONS; dest++) begin
      for (int port = 0; port < PORTS; port++) begin
        set_dests(port, dest, 1, 1);
        start_traffic(port, 1, 1, 1);
      end
      wait_traffic();
    end
    drain_all(3000);
    if (drains_total != drains_before) begin
      fail($sformatf("%0d flits parked with no congestion once every queue had drained", drains_total - drains_before));
    end
  endtask

  // A run waits on the stream of its queue's untaken runs: each port parks
  // one destination at a low level while one drain stream and then the
  // other is held low. With a single queue a port, unbound runs alternate
  // streams, so a run soon lands on the held stream and the next one must
  // follow it there.
  task automatic bound_streams(input int first, input int step);
    reg_write(REG_CUT_FLOOR, 16'd4);
    reg_write(REG_CUT_PERIOD, 16'd1);
    for (int port = 0; port < PORTS; port++) begin
      cong_want[first + step * port] = 1'b1;
      set_dests(port, first + step * port, 1, 1);
      start_traffic(port, 25, 32, 60);
    end
    set_ready(PORTS, PORTS, 0, 1);
    set_ready(PORTS + 1, PORTS + 1, 100, 1);
    wait_core(200);
    set_ready(PORTS, PORTS, 100, 1);
    set_ready(PORTS + 1, PORTS + 1, 0, 1);
    wait_core(200);
    cong_want = '0;
    drain_all(5000);
  endtask

  // Every queue number gets a second run while its first is still untaken.
  // Both drain streams are held low, so a run of a few flits ends in its
  // walker's output buffer, and the queue's later runs must join it on that
  // stream. Each port takes destinations 8k + port in turn, from a bucket
  // emptied at level 0, so the two walkers only ever hold one queue's runs.
  // A run on the wrong stream would overtake once the readies return,
  // whether both return in one cycle or the other stream goes first.
  int queues_shown;

  function automatic bit oldest_at(int exit_id, int port, int dest);
    if (board.expected[port][dest].size() == 0 || exit_valid[exit_id] !== 1'b1) begin
      return 0;
    end
    return exit_data[exit_id][34:32] == port && exit_data[exit_id][31:0] == board.expected[port][dest][0].seq;
  endfunction

  task automatic held_runs(input int port, input int dest, input bit other_first);
    longint start;
    cong_want[dest] = 1'b0;
    wait_core(60);
    start_traffic(port, 1, 1, 2);
    wait_traffic();
    wait_core(60);
    @(negedge core_clk);
    if (oldest_at(PORTS, port, dest) || oldest_at(PORTS + 1, port, dest)) begin
      queues_shown++;
    end

    // release
    if (other_first) begin
      int first = oldest_at(PORTS, port, dest) ? PORTS + 1 : PORTS;
      set_ready(first, first, 100, 1);
      wait_core(10);
    end
    set_ready(PORTS, EXITS - 1, 100, 1);
    start = core_cycle;
    while (board.expected[port][dest].size() != 0 && core_cycle - start < 400) begin
      wait_core(4);
    end
    if (board.expected[port][dest].size() != 0) begin
      fail($sformatf("port %0d destination %0d still holds %0d flits 400 cycles after the drain streams returned",
                     port, dest, board.expected[port][dest].size()));
    end
    set_ready(PORTS, EXITS - 1, 0, 1);
  endtask

  task automatic second_runs();
    reg_write(REG_CUT_FLOOR, 16'd0);
    reg_write(REG_CUT_PERIOD, 16'd1);
    reg_write(REG_RESTORE_PERIOD, 16'd1);
    drain_all(5000);
    wait_core(40);
    queues_shown = 0;
    for (int round = 0; round < DESTINATIONS / PORTS; round++) begin
      set_ready(PORTS, EXITS - 1, 0, 1);
      for (int port = 0; port < PORTS; port++) begin
        cong_want[8 * round + port] = 1'b1;
      end
      wait_core(12);

      // 16 forwards empty the bucket, and three flits park
      for (int port = 0; port < PORTS; port++) begin
        set_dests(port, 8 * round + port, 1, 1);
        start_traffic(port, 1, 1, 19);
      end
      wait_traffic();
      wait_core(20);

      for (int port = 0; port < PORTS; port++) begin
        held_runs(port, 8 * round + port, (round + port) % 2);
      end
    end
    set_ready(0, EXITS - 1, 100, 1);
    $display("second runs: %0d of %0d queues showed their oldest flit on a held drain stream", queues_shown,
             DESTINATIONS);
  endtask

  task automatic test_order();
    int pool [6];
    sweep_queues();
    bound_streams(24, 1);
    bound_streams(18, 3);
    reg_write(REG_CUT_FLOOR, 16'd1);
    reg_write(REG_CUT_PERIOD, 16'd6);
    reg_write(REG_RESTORE_PERIOD, 16'd3);
    foreach (pool[index]) begin
      pool[index] = random.below(DESTINATIONS);
    end
    for (int port = 0; port < PORTS; port++) begin
      dest_list[port].delete();
      repeat (3) begin
        dest_list[port].push_back(pool[random.below(6)]);
      end
      start_traffic(port, 8 + random.below(25), 32, 450);
    end
    for (int phase = 0; phase < 14 && !traffic_done(); phase++) begin
      case (random.below(6))
        0: begin set_ready(0, EXITS - 1, 60, 8); set_ready(PORTS, PORTS, 0, 1); end
        1: begin set_ready(0, EXITS - 1, 60, 8); set_ready(PORTS + 1, PORTS + 1, 0, 1); end
        2: begin set_ready(0, PORTS - 1, 0, 1); set_ready(PORTS, EXITS - 1, 70, 4); end
        3: set_ready(0, EXITS - 1, 50, 1);
        4: set_ready(0, EXITS - 1, 40, 30);
        default: set_ready(0, EXITS - 1, 100, 1);
      endcase
      foreach (pool[index]) begin
        cong_want[pool[index]] = random.chance(450);
      end
      wait_core(150 + random.below(300));
    end
    cong_want = '0;
    second_runs();
  endtask

  // collide: requests meeting on one queue, one bank and the whole buffer

  task automatic wait_occupancy(input int expected, input int limit);
    bit [15:0] value;
    longint start = core_cycle;
    value = 0;
    while (core_cycle - start < limit) begin
      wait_core(150);
      reg_read(REG_OCCUPANCY, value);
      if (value > expected) begin
        fail($sformatf("OCCUPANCY reads %0d, above the %0d entries that the parking ports can reach", value, expected));
        return;
      end
      if (value == expected) begin
        break;
      end
    end
    wait_core(300);
    reg_read(REG_OCCUPANCY, value);
    $display("occupancy %0d, expected %0d", value, expected);
    if (value != expected) begin
      fail($sformatf("OCCUPANCY reads %0d once the parking ports stopped, expected %0d", value, expected));
    end
  endtask

  task automatic test_collide();
    longint start;
    int sent_before;
    int forwarded_before;
    int drained_before;

    // parks and runs of one queue meet; all ports park in the same cycles
    reg_write(REG_CUT_FLOOR, 16'd3);
    reg_write(REG_CUT_PERIOD, 16'd2);
    for (int dest = 8; dest < 16; dest++) begin
      cong_want[dest] = 1'b1;
    end
    for (int port = 0; port < PORTS; port++) begin
      dest_list[port].delete();
      dest_list[port].push_back(8 + port);
      dest_list[port].push_back(8 + (port + 3) % 8);
      dest_list[port].push_back(40 + port);
      start_traffic(port, 25, 32, 700);
    end
    wait_traffic();
    cong_want = '0;
    drain_all(20000);

    // one port's window of banks full, then the whole buffer
    reg_write(REG_CUT_FLOOR, 16'd0);
    reg_write(REG_CUT_PERIOD, 16'd1);
    reg_write(REG_RESTORE_PERIOD, 16'd1);
    reg_write(REG_BUFFER_HIGH, 16'h0FFF);
    cong_want = '1;
    wait_core(20);
    set_dests(0, 1, 2, 1);
    start_traffic(0, 1, 1, -1);
    wait_occupancy(768, 4000);
    set_dests(7, 60, 2, 1);
    start_traffic(7, 1, 1, -1);
    wait_occupancy(1536, 4000);
    for (int port = 1; port < PORTS - 1; port++) begin
      set_dests(port, 20 + port, 2, 9);
      start_traffic(port, 1, 1, -1);
    end
    wait_occupancy(BUFFER_ENTRIES, 4000);
    stop_traffic();
    cong_want = '0;
    drain_all(20000);

    // a parked queue empties once restored, and the port forwards again
    reg_write(REG_CUT_FLOOR, 16'd2);
    reg_write(REG_CUT_PERIOD, 16'd16);
    reg_write(REG_RESTORE_PERIOD, 16'd4);
    set_dests(4, 33, 1, 1);
    start_traffic(4, 25, 32, -1);
    cong_want[33] = 1'b1;
    wait_core(600);
    cong_want[33] = 1'b0;
    wait_core(100);
    stop_traffic();
    wait_core(1000);
    sent_before = board.sent_count[4];
    forwarded_before = board.forward_count[4][33];
    drained_before = board.drain_count[4][33];
    start_traffic(4, 25, 32, 400);
    wait_traffic();
    wait_core(100);
    if (board.drain_count[4][33] != drained_before) begin
      fail("port 4 destination 33 parked again after its queue had emptied at level 15");
    end
    if (board.forward_count[4][33] - forwarded_before != board.sent_count[4] - sent_before) begin
      fail($sformatf("port 4 forwarded %0d of %0d flits after its queue had emptied",
                     board.forward_count[4][33] - forwarded_before, board.sent_count[4] - sent_before));
    end

    // unending traffic: other ports' parked flits keep buffer_high set, and
    // the recovery hold empties the restored queue
    reg_write(REG_CUT_FLOOR, 16'd0);
    reg_write(REG_BUFFER_HIGH, 16'd200);
    cong_want[10] = 1'b1;
    cong_want[11] = 1'b1;
    set_dests(0, 10, 2, 1);
    start_traffic(0, 1, 1, 340);
    wait_traffic();
    cong_want[33] = 1'b1;
    start_traffic(4, 25, 32, -1);
    wait_core(600);
    cong_want[33] = 1'b0;
    wait_core(1500);
    sent_before = board.sent_count[4];
    forwarded_before = board.forward_count[4][33];
    drained_before = board.drain_count[4][33];
    wait_core(800);
    $display("after the recovery hold: %0d sent, %0d forwarded, %0d drained in 800 cycles",
             board.sent_count[4] - sent_before, board.forward_count[4][33] - forwarded_before,
             board.drain_count[4][33] - drained_before);
    if (board.drain_count[4][33] != drained_before) begin
      fail("port 4 destination 33 still parks 1,500 cycles after its rate came back with buffer_high set");
    end
    if (board.forward_count[4][33] - forwarded_before < (board.sent_count[4] - sent_before) - 20) begin
      fail("port 4 does not forward at line rate after the recovery hold");
    end
    stop_traffic();
    cong_want = '0;
    reg_write(REG_BUFFER_HIGH, 16'd1792);
    reg_write(REG_CUT_FLOOR, 16'd2);
  endtask

  // ring: every register, passed frames and accesses against core updates

  task automatic pass_frame(input bit [31:0] frame, input bit [31:0] expected);
    bit [31:0] reply;
    longint core_low;
    longint core_high;
    longint first_edge;
    longint reply_edge;
    bit answered;
    ring_frame(frame, reply, core_low, core_high, first_edge, reply_edge, answered);
    if (!answered) begin
      fail($sformatf("frame %h was not passed on", frame));
    end else if (reply !== expected) begin
      fail($sformatf("frame %h was passed on as %h, expected %h", frame, reply, expected));
    end else if (reply_edge != first_edge + 1) begin
      fail($sformatf("frame %h left %0d ring cycles after it arrived, expected 1", frame, reply_edge - first_edge));
    end
  endtask

  task automatic test_ring();
    bit [15:0] value;
    bit [15:0] previous;
    bit [3:0] level;
    bit [7:0] writable [5] = '{REG_CCU_ID, REG_CUT_FLOOR, REG_CUT_PERIOD, REG_RESTORE_PERIOD, REG_BUFFER_HIGH};
    bit [7:0] unused [4] = '{8'h09, 8'h3F, 8'h80, 8'hFF};

    expect_reg(REG_ID, 16'hCC01);
    expect_reg(REG_CCU_ID, 16'd0);
    expect_reg(REG_CUT_FLOOR, 16'd2);
    expect_reg(REG_CUT_PERIOD, 16'd16);
    expect_reg(REG_RESTORE_PERIOD, 16'd32);
    expect_reg(REG_BUFFER_HIGH, 16'd1792);
    expect_reg(REG_OCCUPANCY, 16'd0);
    expect_reg(REG_PARK_COUNT, 16'd0);
    expect_reg(REG_DRAIN_COUNT, 16'd0);
    begin
      int dests [6] = '{0, 1, 31, 32, 62, 63};
      foreach (dests[index]) begin
        expect_reg(REG_LEVEL + dests[index][7:0], 16'd15);
      end
    end
    foreach (unused[index]) begin
      expect_reg(unused[index], 16'd0);
    end

    // writes: bits above the width read 0, read-only registers keep values
    foreach (writable[index]) begin
      reg_write(writable[index], 16'hFFFF);
      expect_reg(writable[index], reg_mask(writable[index]));
      reg_write(writable[index], 16'h0000);
      expect_reg(writable[index], 16'h0000);
      value = random.next();
      reg_write(writable[index], value);
      expect_reg(writable[index], value & reg_mask(writable[index]));
    end
    reg_write(REG_CCU_ID, 16'd0);
    reg_write(REG_CUT_FLOOR, 16'd2);
    reg_write(REG_CUT_PERIOD, 16'd16);
    reg_write(REG_RESTORE_PERIOD, 16'd32);
    reg_write(REG_BUFFER_HIGH, 16'd1792);
    begin
      bit [7:0] read_only [6] = '{REG_ID, REG_OCCUPANCY, REG_PARK_COUNT, REG_DRAIN_COUNT, REG_LEVEL, REG_LEVEL + 8'd63};
      bit [15:0] kept [6] = '{16'hCC01, 16'd0, 16'd0, 16'd0, 16'd15, 16'd15};
      foreach (read_only[index]) begin
        reg_write(read_only[index], 16'h1234);
        expect_reg(read_only[index], kept[index]);
      end
      reg_write(8'h09, 16'h5A5A);
      expect_reg(8'h09, 16'h0000);
    end

    // frames for other nodes, answers and empty headers pass unchanged
    pass_frame({OP_READ, 6'd1, REG_CUT_FLOOR, 16'h0000}, {OP_READ, 6'd0, REG_CUT_FLOOR, 16'h0000});
    pass_frame({OP_WRITE, 6'd1, REG_CUT_FLOOR, 16'h0009}, {OP_WRITE, 6'd0, REG_CUT_FLOOR, 16'h0009});
    pass_frame({OP_WRITE, 6'd63, REG_CUT_PERIOD, 16'hBEEF}, {OP_WRITE, 6'd62, REG_CUT_PERIOD, 16'hBEEF});
    pass_frame({OP_RESPONSE, 6'd0, REG_ID, 16'h1111}, {OP_RESPONSE, 6'd0, REG_ID, 16'h1111});
    pass_frame({OP_RESPONSE, 6'd5, 8'h44, 16'h2222}, {OP_RESPONSE, 6'd5, 8'h44, 16'h2222});
    pass_frame({OP_PASS, 6'd0, REG_CUT_FLOOR, 16'h0007}, {OP_PASS, 6'd0, REG_CUT_FLOOR, 16'h0007});
    pass_frame({OP_PASS, 6'd9, 8'hAB, 16'hCDEF}, {OP_PASS, 6'd9, 8'hAB, 16'hCDEF});
    expect_reg(REG_CUT_FLOOR, 16'd2);
    expect_reg(REG_CUT_PERIOD, 16'd16);

    // counters read against their updates: a read is a snapshot of one cycle
    reg_write(REG_CUT_FLOOR, 16'd3);
    for (int dest = 0; dest < 16; dest++) begin
      cong_want[dest] = 1'b1;
    end
    for (int port = 0; port < PORTS; port++) begin
      set_dests(port, 2 * port, 4, 1);
      start_traffic(port, 20, 32, 500);
    end
    previous = 0;
    repeat (8) begin
      longint core_low;
      longint core_high;
      longint drains_low;
      reg_access(OP_READ, REG_DRAIN_COUNT, 16'h0000, value, core_low, core_high);
      drains_low = ring_access_drains_low;
      if (value < drains_low[15:0] || value > ring_access_drains_high[15:0]) begin
        fail($sformatf("DRAIN_COUNT reads %0d while %0d to %0d flits had been drained",
                       value, drains_low, ring_access_drains_high));
      end
      if (value < previous) begin
        fail($sformatf("DRAIN_COUNT went back from %0d to %0d", previous, value));
      end
      previous = value;
      reg_read(REG_PARK_COUNT, value);
      if (value < ring_access_drains_low[15:0]) begin
        fail($sformatf("PARK_COUNT reads %0d, below the %0d flits already drained", value, ring_access_drains_low));
      end
      reg_read(REG_OCCUPANCY, value);
      if (value > BUFFER_ENTRIES) begin
        fail($sformatf("OCCUPANCY reads %0d", value));
      end
    end
    wait_traffic();
    cong_want = '0;
    expect_level(3, level);
    reg_write(REG_CUT_FLOOR, 16'd2);
  endtask

  // resets: each alone in mid-traffic, with an access in the first cycle
  // after it ends

  task automatic mixed_traffic(input int numerator, input int count);
    for (int port = 0; port < PORTS; port++) begin
      dest_list[port].delete();
      dest_list[port].push_back(port);
      dest_list[port].push_back(12 + port);
      dest_list[port].push_back(30 + 2 * port);
      dest_list[port].push_back(50);
      start_traffic(port, numerator, 32, count);
    end
    cong_want[12] = 1'b1;
    cong_want[13] = 1'b1;
    cong_want[50] = 1'b1;
  endtask

  // The next flit of the port goes out in the first rx cycle that the port
  // honours after its reset
  task automatic send_first_after_rx_reset(input int port);
    int sent_before = board.sent_count[port];
    rate_acc[port] = rate_den[port];
    if (rx_rst_n[port]) begin
      @(negedge rx_rst_n[port]);
    end
    wait (rx_rst_n[port]);
    while (rx_high_edges[port] < 3) begin
      @(posedge rx_clk[port]);
      #(0.001);
    end
    if (board.sent_count[port] == sent_before) begin
      fail($sformatf("port %0d sent nothing in its first cycle after the reset", port));
    end
  endtask

  // A frame whose first byte is taken on the first ring edge after the reset
  task automatic frame_after_ring_reset(input bit [7:0] address, input bit [15:0] expected);
    bit [31:0] reply;
    longint limit;
    wait (ring_rst_n);
    while (ring_high_edges < 2) begin
      @(posedge ring_clk);
      #(0.001);
    end
    clear_ring_frames();
    ring_send.push_back({1'b1, OP_READ, 6'd0});
    ring_send.push_back({1'b1, address});
    ring_send.push_back({1'b1, 8'h00});
    ring_send.push_back({1'b1, 8'h00});
    @(negedge ring_clk);
    if (ring_high_edges != 2) begin
      fail("ring frame missed the first cycle after the ring reset");
    end
    limit = ring_cycle + 40;
    while (ring_frames.size() == 0 && ring_cycle < limit) begin
      @(posedge ring_clk);
    end
    if (ring_frames.size() == 0) begin
      fail("no answer to the frame sent in the first ring cycle after the ring reset");
    end else begin
      reply = ring_frames.pop_front();
      if (reply !== {OP_RESPONSE, reply[29:24], address, expected}) begin
        fail($sformatf("answer %h to the first frame after the ring reset, expected data %h", reply, expected));
      end
    end
    clear_ring_frames();
  endtask

  // A LEVEL read whose request reaches the core in one of the first cycles
  // after a core reset. The release is swept in half core periods around the
  // edge at which the request, raised one ring edge after the frame's last
  // byte, comes through its synchroniser, so that one step lands the read in
  // the first cycle of the top logic. No congestion is set, so every read
  // must give the reset level 15.
  localparam int LEVEL_SWEEP_STEPS = 12;

  task automatic level_after_core_reset(input int dest);
    for (int step = 0; step < LEVEL_SWEEP_STEPS; step++) begin
      bit [31:0] reply;
      longint limit;
      real release_at = 5.0 * ring_period - 8.0 * core_period + 0.5 * core_period * step;
      @(posedge ring_clk);
      #(OFF_EDGE);
      drive_core_reset(1'b0);
      clear_ring_frames();
      ring_send.push_back({1'b1, OP_READ, 6'd0});
      ring_send.push_back({1'b1, REG_LEVEL + dest[7:0]});
      ring_send.push_back({1'b1, 8'h00});
      ring_send.push_back({1'b1, 8'h00});
      #(release_at - OFF_EDGE);
      drive_core_reset(1'b1);
      limit = ring_cycle + 60;
      while (ring_frames.size() == 0 && ring_cycle < limit) begin
        @(posedge ring_clk);
      end
      if (ring_frames.size() == 0) begin
        fail($sformatf("no answer to a LEVEL read across the end of a core reset (step %0d)", step));
      end else begin
        reply = ring_frames.pop_front();
        if (reply[15:0] !== 16'd15) begin
          fail($sformatf("LEVEL of destination %0d read across the end of a core reset gives %0d, expected the reset level 15 (step %0d, release %0.3f ns after the frame's first edge)",
                         dest, reply[15:0], step, release_at));
        end
      end
      clear_ring_frames();
      wait_core_out_of_reset();
    end
  endtask

  task automatic test_resets();
    bit [15:0] value;
    bit [3:0] level;
    for (int port = 0; port < PORTS; port++) begin
      junk_in_reset[port] = 1;
    end
    set_ready(0, EXITS - 1, 80, 3);
    mixed_traffic(16, -1);
    reg_write(REG_CUT_FLOOR, 16'd5);
    wait_core(400);

    // core reset: a read waits for it, cong_vec and ready act in the first
    // cycle after it, the rx FIFOs keep their flits
    set_ready(0, EXITS - 1, 100, 1);
    fork
      pulse_core_reset(80.0);
      begin
        wait_ns(5.0);
        reg_read(REG_CUT_FLOOR, value);
        if (value !== 16'd2) begin
          fail($sformatf("a read held by the core reset gave CUT_FLOOR %0d, expected the reset value 2", value));
        end
      end
      begin
        cong_want[40] = 1'b0;
        wait (core_rst_n);
        while (core_high_edges < 6) begin
          @(posedge core_clk);
          #(0.001);
        end
        cong_want[40] = 1'b1;
      end
    join
    wait_core(40);
    expect_level(40, level);
    cong_want[40] = 1'b0;
    set_ready(0, EXITS - 1, 80, 3);
    wait_core(400);

    // rx reset of port 3 alone
    fork
      pulse_rx_reset(3, 30.0);
      send_first_after_rx_reset(3);
    join
    wait_core(400);

    // tx reset of port 5 alone: pops during it are never credited
    pulse_tx_reset(5, 30.0);
    wait_core(400);

    // ring reset alone, in the middle of a frame
    reg_write(REG_CUT_PERIOD, 16'd21);
    ring_send.push_back({1'b1, OP_WRITE, 6'd0});
    ring_send.push_back({1'b1, REG_CUT_PERIOD});
    while (ring_send.size() != 0) begin
      @(posedge ring_clk);
    end
    #(OFF_EDGE);
    drive_ring_reset(1'b0);
    repeat (6) begin
      ring_send.push_back({1'b1, random.next()});
    end
    wait_ns(RING_RESET_MIN + 20.0);
    ring_send.delete();
    drive_ring_reset(1'b1);
    frame_after_ring_reset(REG_CUT_PERIOD, 16'd21);

    // ring reset after an access went to the core: it is done once at most
    ring_send.push_back({1'b1, OP_WRITE, 6'd0});
    ring_send.push_back({1'b1, REG_CUT_PERIOD});
    ring_send.push_back({1'b1, 8'h00});
    ring_send.push_back({1'b1, 8'd33});
    while (ring_send.size() != 0) begin
      @(posedge ring_clk);
    end
    repeat (3) @(posedge ring_clk);
    pulse_ring_reset(RING_RESET_MIN);
    repeat (40) @(posedge ring_clk);
    clear_ring_frames();
    reg_read(REG_CUT_PERIOD, value);
    if (value != 16'd21 && value != 16'd33) begin
      fail($sformatf("CUT_PERIOD reads %0d after a write cut by the ring reset", value));
    end
    rates.cut_period = value[7:0];

    // tx reset of every other port alone, then a link restart of every port
    // gives each PCS its 16 credits back
    for (int port = 0; port < PORTS; port++) begin
      if (port != 5) begin
        pulse_tx_reset(port, 30.0);
        wait_core(60);
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      fork
        pulse_rx_reset(port, 30.0);
        pulse_tx_reset(port, 30.0);
      join
    end
    wait_core(400);
    cong_want = '0;
    stop_traffic();

    // core reset ending as a LEVEL read arrives
    wait_core(200);
    level_after_core_reset(40);
    wait_core(400);
    for (int port = 0; port < PORTS; port++) begin
      junk_in_reset[port] = 0;
    end
  endtask

  // reset_min: every reset at its minimum length, alone and together, swept
  // across the transfers between clocks

  task automatic one_flit(input int port, input int dest);
    dest_list[port].delete();
    dest_list[port].push_back(dest);
    start_traffic(port, 1, 1, 1);
    while (traffic_left[port] != 0) begin
      wait_core(1);
    end
  endtask

  task automatic test_reset_min();
    bit [15:0] value;
    bit [15:0] period;
    for (int port = 0; port < PORTS; port++) begin
      junk_in_reset[port] = 1;
    end
    mixed_traffic(12, 200);
    wait_core(300);
    wait_traffic();

    // rx reset swept across the write, the pointer crossing, the pop and the
    // credit crossing of one flit
    for (int step = 0; step < 16; step++) begin
      while (credits.held[1] != CREDITS) begin
        wait_core(1);
      end
      one_flit(1, 9);
      wait_ns(0.13 + step * 0.7407);
      fork
        pulse_rx_reset(1, RX_RESET_MIN);
        begin
          dest_list[1].push_back(9);
          start_traffic(1, 1, 1, 1);
          send_first_after_rx_reset(1);
        end
      join
      wait_core(40);
    end

    // tx reset swept across the credit return of one flit; each step may
    // cost the PCS a credit until the link restart below
    for (int step = 0; step < 12; step++) begin
      wait_core(20);
      one_flit(6, 22);
      wait_ns(1.9 + step * 0.61);
      pulse_tx_reset(6, TX_RESET_MIN);
      wait_core(30);
    end
    fork
      pulse_rx_reset(6, RX_RESET_MIN);
      pulse_tx_reset(6, TX_RESET_MIN);
    join
    wait_core(40);

    // core reset swept across a flit's decision, egress and drain
    set_lanes(4, 2'b00);
    for (int step = 0; step < 12; step++) begin
      one_flit(2, 18);
      dest_list[4].delete();
      dest_list[4].push_back(4);
      start_traffic(4, 1, 1, 3);
      wait_ns(1.1 + step * 0.7407);
      pulse_core_reset(CORE_RESET_MIN);
      wait_core_out_of_reset();
      wait_core(20);
    end
    set_lanes(4, 2'b11);
    wait_core(100);

    // ring reset swept across a frame, its core access and its answer
    period = 16;
    for (int step = 0; step < 6; step++) begin
      bit write = step % 2;
      ring_send.push_back({1'b1, write ? OP_WRITE : OP_READ, 6'd0});
      ring_send.push_back({1'b1, REG_CUT_PERIOD});
      ring_send.push_back({1'b1, 8'h00});
      ring_send.push_back({1'b1, 8'd40 + step[7:0]});
      repeat (step * 3) @(posedge ring_clk);
      wait_ns(3.3);
      pulse_ring_reset(RING_RESET_MIN);
      ring_send.delete();
      repeat (30) @(posedge ring_clk);
      clear_ring_frames();
      reg_read(REG_CUT_PERIOD, value);
      if (value != period && !(write && value == 16'd40 + step)) begin
        fail($sformatf("CUT_PERIOD reads %0d after a ring reset, expected %0d%s", value, period,
                       write ? $sformatf(" or %0d", 40 + step) : ""));
      end
      period = value;
      rates.cut_period = value[7:0];
    end

    // all at once, from the middle of traffic
    mixed_traffic(20, -1);
    set_ready(0, EXITS - 1, 70, 4);
    wait_core(500);
    reset_all(CORE_RESET_MIN, RX_RESET_MIN, RING_RESET_MIN);
    wait_core(300);
    cong_want = '0;
    stop_traffic();
    for (int port = 0; port < PORTS; port++) begin
      junk_in_reset[port] = 0;
    end
  endtask

  // ppm: receive clocks 100 ppm on either side of 1 GHz

  task automatic test_ppm();
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        rx_period[port] = (port + round) % 2 == 0 ? 0.9999 : 1.0001;
        set_dests(port, random.below(DESTINATIONS), 16, 3);
        start_traffic(port, 25, 32, 500);
      end
      wait_core(100);
      for (int port = 0; port < PORTS; port++) begin
        stall_count[port] = 0;
        stall_counting[port] = 1;
      end
      wait_traffic();
      for (int port = 0; port < PORTS; port++) begin
        stall_counting[port] = 0;
        if (stall_count[port] != 0) begin
          fail($sformatf("port %0d at %0.4f ns waited %0d cycles for a credit at line rate",
                         port, rx_period[port], stall_count[port]));
        end
      end

      // full FIFOs behind a stalled crossbar
      set_ready(0, PORTS - 1, 0, 1);
      for (int port = 0; port < PORTS; port++) begin
        start_traffic(port, 1, 1, 60);
      end
      wait_core(300);
      set_ready(0, PORTS - 1, 100, 1);
      wait_traffic();
      drain_all(5000);
    end
  endtask

  // link_reuse: short chains in locations freed a few cycles before, with
  // their link writes still queued behind the walkers

  // Fills the banks from the first port's window up with flits of
  // destinations held at level 0, one destination for each port from the
  // first to the last
  task automatic fill_banks(input int first_port, input int entries);
    for (int port = first_port; port < PORTS; port++) begin
      cong_want[56 + port - first_port] = 1'b1;
    end
    wait_core(20);
    for (int port = first_port; port < PORTS; port++) begin
      set_dests(port, 56 + port - first_port, 1, 1);
      start_traffic(port, 1, 1, -1);
    end
    wait_occupancy(entries, 4000);
    for (int port = first_port; port < PORTS; port++) begin
      traffic_on[port] = 0;
    end
  endtask

  // Waits until two ports have no flit outstanding, with the drain streams
  // held ready, and fails when that takes longer than the limit
  task automatic expect_ports_empty(input int first, input int second, input int limit);
    longint start = core_cycle;
    int left;
    stop_traffic();
    set_ready(PORTS, EXITS - 1, 100, 1);
    do begin
      wait_core(1);
      left = 0;
      for (int dest = 0; dest < DESTINATIONS; dest++) begin
        left += board.expected[first][dest].size() + board.expected[second][dest].size();
      end
    end while (left != 0 && core_cycle - start < limit);
    if (left != 0) begin
      fail($sformatf("%0d flits of ports %0d and %0d are still parked %0d core cycles after the inputs stopped",
                     left, first, second, limit));
    end
  endtask

  task automatic test_link_reuse();
    int reuse_dest = 37;
    int pair [2] = '{37, 45};
    int drained_before;
    longint start;

    // Ports 3 to 7 fill banks 1 to 7 with flits held at level 0, so that
    // ports 0 and 1 park into bank 0 alone and both walkers read its link
    // SRAM, which holds back the link writes
    reg_write(REG_CUT_FLOOR, 16'd0);
    reg_write(REG_CUT_PERIOD, 16'd1);
    reg_write(REG_RESTORE_PERIOD, 16'd1);
    reg_write(REG_BUFFER_HIGH, 16'h0FFF);
    fill_banks(3, 7 * 256);

    // Port 0 parks bursts of 2 to 4 flits and port 1 bursts of 2 or 3, and
    // runs take a few flits each as their successors' locations come back.
    // More parks than bank 0 holds, with the bank near empty, means that its
    // locations are reused many times over.
    set_ready(PORTS, EXITS - 1, 50, 8);
    drained_before = board.drain_count[0][reuse_dest];
    start = core_cycle;
    while (board.drain_count[0][reuse_dest] - drained_before < 300 && core_cycle - start < 20000) begin
      for (int port = 0; port < 2; port++) begin
        if (traffic_left[port] == 0 && random.chance(300)) begin
          set_dests(port, pair[port], 1, 1);
          start_traffic(port, 25, 32, port == 0 ? 2 + random.below(3) : 2 + random.below(2));
        end
      end
      foreach (pair[index]) begin
        if (random.chance(60)) begin
          cong_want[pair[index]] = !cong_want[pair[index]];
        end
      end
      wait_core(2);
    end
    $display("link_reuse: port 0 drained %0d flits of destination %0d in %0d core cycles",
             board.drain_count[0][reuse_dest] - drained_before, reuse_dest, core_cycle - start);
    if (board.drain_count[0][reuse_dest] - drained_before < 300) begin
      fail($sformatf("port 0 drained only %0d flits through bank 0", board.drain_count[0][reuse_dest] - drained_before));
    end
    cong_want = '0;
    drain_all(5000);
    check_counters();

    // Ports 5 to 7 fill banks 3 to 7, so that ports 0 and 2 share banks 0
    // to 2, while both streams carry runs of one and two flits. A walker that
    // waits for a link write must not hold off that write, so once the inputs
    // stop every parked flit leaves.
    fill_banks(5, 5 * 256);
    set_ready(PORTS, EXITS - 1, 50, 2);
    start = core_cycle;
    while (core_cycle - start < 2000) begin
      for (int index = 0; index < 2; index++) begin
        if (traffic_left[2 * index] == 0 && random.chance(300)) begin
          set_dests(2 * index, 20 + 9 * index + random.below(2), 1, 1);
          start_traffic(2 * index, 25, 32, 1 + random.below(3));
        end
      end
      if (random.chance(60)) begin
        int dest = 20 + 9 * random.below(2) + random.below(2);
        cong_want[dest] = !cong_want[dest];
      end
      if (random.chance(20)) begin
        set_ready(PORTS, EXITS - 1, 20 + random.below(60), 1 + random.below(4));
      end
      wait_core(2);
    end
    for (int dest = 20; dest < 32; dest++) begin
      cong_want[dest] = 1'b0;
    end
    expect_ports_empty(0, 2, 2000);
    cong_want = '0;
    drain_all(5000);
    check_counters();
    reg_write(REG_BUFFER_HIGH, 16'd1792);
  endtask

  // tail_park: a park decided in the cycle of a grant that takes its queue's
  // tail
  //
  // Destination 0 is port 0's local destination, so port 0's lanes set its
  // level: with the link down it is 0, with four lanes unlimited. Sixteen
  // forwards empty the full bucket, so the next flit parks and stays until
  // the lanes come back, when a run takes it with the tail. A second flit
  // arrives at an offset swept across that grant, in steps of 0.75 cycles. A
  // core reset separates the trials.

  localparam int TAIL_TRIALS = 7;
  localparam int TAIL_ATTEMPTS = 4;

  // lanes to grant, less flit arrival to decision, in core cycles
  localparam real TAIL_CENTRE = 5.0;

  task automatic tail_park_attempt(input real offset);
    longint start;
    longint sent_cycle;
    int sent_before;
    set_lanes(0, 2'b00);
    wait_core(30);
    set_dests(0, 0, 1, 1);
    start_traffic(0, 1, 1, 16);
    wait_traffic();
    start = core_cycle;
    while (board.pending() != 0 && core_cycle - start < 200) begin
      wait_core(1);
    end
    start_traffic(0, 1, 1, 1);
    wait_traffic();
    wait_core(30);
    if (board.pending() != 1) begin
      fail($sformatf("%0d flits of port 0 outstanding with destination 0 at level 0, expected 1 parked",
                     board.pending()));
    end

    sent_before = board.sent_count[0];
    fork
      begin
        if (offset > 0.0) begin
          wait_ns(offset * core_period);
        end
        start_traffic(0, 1, 1, 1);
      end
      begin
        if (offset < 0.0) begin
          wait_ns(-offset * core_period);
        end
        set_lanes(0, 2'b11);
      end
    join
    while (board.sent_count[0] == sent_before) begin
      @(negedge core_clk);
    end
    sent_cycle = core_cycle;
    while (board.pending() != 0 && core_cycle - sent_cycle < 200) begin
      wait_core(1);
    end
    if (board.pending() != 0) begin
      fail($sformatf("second flit sent %0.1f core cycles after the lanes came back is not out within 200 cycles",
                     offset));
    end
  endtask

  task automatic test_tail_park();
    int attempt = 0;
    set_ready(0, EXITS - 1, 100, 1);
    for (int trial = 0; trial < TAIL_TRIALS; trial++) begin
      for (int index = 0; index < TAIL_ATTEMPTS; index++) begin
        real offset = TAIL_CENTRE + 0.75 * (attempt - TAIL_TRIALS * TAIL_ATTEMPTS / 2);
        tail_park_attempt(offset);
        attempt++;
      end
      check_counters();
      pulse_core_reset(CORE_RESET_MIN);
      wait_core_out_of_reset();
    end
  endtask

  // drain_streams: both drain streams busy while every queue parks behind
  // its own backlog
  //
  // Each port empties the buckets of one to four queues of its own at level
  // 0, then keeps sending to them at line rate with every level back at 15
  // and no recovery hold. Every queue then always has a run not yet taken,
  // so it stays on one stream, and the buffer fills until the drain streams
  // set the pace. The floor is the workload run's drain rate, where walker
  // collisions on the link SRAMs keep the two streams below two flits a
  // cycle.

  localparam int DRAIN_FLOOR = 1782;
  localparam int DRAIN_WINDOW = 1000;
  localparam int BUFFER_FULL_MARK = BUFFER_ENTRIES - 48;

  // Polls OCCUPANCY until it reaches the mark, and gives the last reading
  task automatic wait_buffer_full(input int limit, output int occupancy);
    bit [15:0] value;
    longint start = core_cycle;
    value = 0;
    while (value < BUFFER_FULL_MARK && core_cycle - start < limit) begin
      wait_core(100);
      reg_read(REG_OCCUPANCY, value);
    end
    occupancy = value;
  endtask

  task automatic drain_case(input bit mixed);
    string label = mixed ? "two to four destinations a port" : "one destination a port";
    int dest_count [PORTS];
    int occupancy;
    int occupancy_after;
    longint clear_cycle;
    longint taken_before [2];
    int streams [2];
    int total;
    bit [15:0] value;

    reg_write(REG_CUT_FLOOR, 16'd0);
    reg_write(REG_CUT_PERIOD, 16'd1);
    reg_write(REG_RESTORE_PERIOD, 16'd1);
    reg_write(REG_BUFFER_HIGH, 16'h0FFF);
    cong_want = '1;
    wait_core(16);

    // 16 forwards empty each bucket, the rest start the chains
    for (int port = 0; port < PORTS; port++) begin
      dest_count[port] = mixed ? 2 + port % 3 : 1;
    end
    for (int slot = 0; slot < 4; slot++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (slot < dest_count[port]) begin
          set_dests(port, placed_dest(8 * port + 5 + slot), 1, 1);
          start_traffic(port, 25, 32, 20);
        end
      end
      wait_traffic();
    end

    for (int port = 0; port < PORTS; port++) begin
      set_dests(port, placed_dest(8 * port + 5), dest_count[port], 1);
      start_traffic(port, 25, 32, -1);
    end
    cong_want = '0;
    clear_cycle = core_cycle;
    wait_buffer_full(6000, occupancy);
    if (occupancy < BUFFER_FULL_MARK) begin
      fail($sformatf("drain_streams, %s: OCCUPANCY reads %0d %0d core cycles after the congestion cleared, below %0d",
                     label, occupancy, core_cycle - clear_cycle, BUFFER_FULL_MARK));
    end

    taken_before[0] = taken_total[PORTS];
    taken_before[1] = taken_total[PORTS + 1];
    wait_core(DRAIN_WINDOW);
    streams[0] = taken_total[PORTS] - taken_before[0];
    streams[1] = taken_total[PORTS + 1] - taken_before[1];
    total = streams[0] + streams[1];
    reg_read(REG_OCCUPANCY, value);
    occupancy_after = value;
    $display("drain_streams, %s: buffer full %0d core cycles after the congestion cleared (OCCUPANCY %0d, then %0d)",
             label, core_cycle - clear_cycle - DRAIN_WINDOW, occupancy, occupancy_after);
    $display("drain_streams, %s: drain0 %0d, drain1 %0d, together %0d flits per 1,000 cycles (floor %0d)",
             label, streams[0] * 1000 / DRAIN_WINDOW, streams[1] * 1000 / DRAIN_WINDOW, total * 1000 / DRAIN_WINDOW,
             DRAIN_FLOOR);
    for (int stream = 0; stream < 2; stream++) begin
      if (streams[stream] == 0) begin
        fail($sformatf("drain_streams, %s: drain%0d carried no flit in %0d cycles with the buffer full",
                       label, stream, DRAIN_WINDOW));
      end
    end
    if (total * 1000 / DRAIN_WINDOW < DRAIN_FLOOR) begin
      fail($sformatf("drain_streams, %s: %0d drained flits per 1,000 cycles with the buffer full, below %0d",
                     label, total * 1000 / DRAIN_WINDOW, DRAIN_FLOOR));
    end

    drain_all(20000);
    reg_write(REG_CUT_FLOOR, 16'd2);
    reg_write(REG_CUT_PERIOD, 16'd16);
    reg_write(REG_RESTORE_PERIOD, 16'd32);
    reg_write(REG_BUFFER_HIGH, 16'd1792);
  endtask

  task automatic test_drain_streams();
    drain_case(0);
    drain_case(1);
  endtask

  // few_ports: the backlogs of two to four ports spread over both streams
  //
  // Each loaded port parks behind one destination of its own at level 0 and
  // then stops, so that only these few queues have runs to grant. With every
  // level back at 15 a backlog drains about 0.65 flits a cycle and a walker
  // takes at most one flit a cycle. The two walkers meet on one link SRAM
  // about one cycle in eight, so each of these rates is taken at 7/8, which
  // gives 569 flits per 1,000 cycles for a backlog and 875 for a walker with
  // two. The backlogs must settle on both walkers: two ports give each
  // stream at least 569 (1,138 together), three ports give the smaller
  // stream 569 and the larger 875 (1,444), and four ports give each stream
  // 875 (1,750). A stream choice that moves the ports' queues between
  // streams together leaves one walker idle and falls well below these
  // floors. The last case loads neighbouring ports 0 to 3, whose windows of
  // banks overlap most. The park phase gives each port up to about 450
  // flits, more than a queue drains in the window. Ports 0 to 3 share banks
  // 0 to 5 and park fewer, port 0 about 300.

  localparam int FEW_PORTS_PARK = 800;
  localparam int FEW_PORTS_WINDOW = 500;
  localparam int FEW_PORTS_SLICE = 25;

  // stream floors, flits per 1,000 cycles
  localparam int BACKLOG_FLOOR = 569;
  localparam int WALKER_FLOOR = 875;

  task automatic few_ports_case(input int count, input int ports [4], input int dests [4], input int smaller_floor,
                                input int larger_floor);
    string label = "ports";
    string parked = "";
    longint clear_cycle;
    longint taken_before [2];
    int slices [2][FEW_PORTS_WINDOW / FEW_PORTS_SLICE];
    int streams [2];
    int total;
    int floor = smaller_floor + larger_floor;
    int smaller;

    for (int index = 0; index < count; index++) begin
      label = {label, $sformatf(" %0d", ports[index])};
      dests[index] = placed_dest(dests[index]);
    end

    // 16 forwards empty each bucket, the rest park
    cong_want = '1;
    wait_core(16);
    for (int index = 0; index < count; index++) begin
      set_dests(ports[index], dests[index], 1, 1);
      start_traffic(ports[index], 25, 32, -1);
    end
    wait_core(FEW_PORTS_PARK);
    stop_traffic();
    wait_core(20);
    for (int index = 0; index < count; index++) begin
      parked = {parked, $sformatf(" %0d", board.expected[ports[index]][dests[index]].size())};
    end

    // The window opens once the levels are back at 15 and have reached the
    // throttles, so that the ramp does not count against the streams
    cong_want = '0;
    set_ready(PORTS, EXITS - 1, 100, 1);
    clear_cycle = core_cycle;
    for (int index = 0; index < count; index++) begin
      while (rates.level[dests[index]] != 15) begin
        wait_core(1);
      end
    end
    wait_core(6);

    taken_before[0] = taken_total[PORTS];
    taken_before[1] = taken_total[PORTS + 1];
    for (int slice = 0; slice < FEW_PORTS_WINDOW / FEW_PORTS_SLICE; slice++) begin
      longint slice_before [2];
      slice_before[0] = taken_total[PORTS];
      slice_before[1] = taken_total[PORTS + 1];
      wait_core(FEW_PORTS_SLICE);
      for (int stream = 0; stream < 2; stream++) begin
        slices[stream][slice] = taken_total[PORTS + stream] - slice_before[stream];
      end
    end
    streams[0] = taken_total[PORTS] - taken_before[0];
    streams[1] = taken_total[PORTS + 1] - taken_before[1];
    total = streams[0] + streams[1];

    $display("few_ports, %s: flits parked%s, window from %0d core cycles after the congestion cleared",
             label, parked, core_cycle - clear_cycle - FEW_PORTS_WINDOW);
    for (int stream = 0; stream < 2; stream++) begin
      string text = "";
      foreach (slices[stream][slice]) begin
        text = {text, $sformatf(" %0d", slices[stream][slice])};
      end
      $display("few_ports, %s: drain%0d by %0d cycles:%s", label, stream, FEW_PORTS_SLICE, text);
    end
    $display("few_ports, %s: drain0 %0d, drain1 %0d, together %0d flits per 1,000 cycles (floors %0d and %0d a stream, %0d together)",
             label, streams[0] * 1000 / FEW_PORTS_WINDOW, streams[1] * 1000 / FEW_PORTS_WINDOW,
             total * 1000 / FEW_PORTS_WINDOW, smaller_floor, larger_floor, floor);

    for (int index = 0; index < count; index++) begin
      if (board.expected[ports[index]][dests[index]].size() == 0) begin
        fail($sformatf("few_ports, %s: port %0d ran out of parked flits within the window, so the window did not measure the drain streams",
                       label, ports[index]));
      end
    end
    if (total * 1000 / FEW_PORTS_WINDOW < floor) begin
      fail($sformatf("few_ports, %s: the drain streams carry %0d flits per 1,000 cycles with a backlog on every loaded port, below %0d",
                     label, total * 1000 / FEW_PORTS_WINDOW, floor));
    end

    // the smaller stream gets the smaller floor
    smaller = streams[1] < streams[0] ? 1 : 0;
    for (int stream = 0; stream < 2; stream++) begin
      int stream_floor = stream == smaller ? smaller_floor : larger_floor;
      string role = smaller_floor == larger_floor ? "either stream" : stream == smaller ? "the smaller stream" : "the larger stream";
      if (streams[stream] * 1000 / FEW_PORTS_WINDOW < stream_floor) begin
        fail($sformatf("few_ports, %s: drain%0d carries %0d flits per 1,000 cycles, below %0d for %s (drain%0d carries %0d)",
                       label, stream, streams[stream] * 1000 / FEW_PORTS_WINDOW, stream_floor, role, 1 - stream,
                       streams[1 - stream] * 1000 / FEW_PORTS_WINDOW));
      end
    end

    drain_all(20000);
  endtask

  task automatic test_few_ports();
    longint start = core_cycle;
    reg_write(REG_CUT_FLOOR, 16'd0);
    reg_write(REG_CUT_PERIOD, 16'd1);
    reg_write(REG_RESTORE_PERIOD, 16'd1);
    reg_write(REG_BUFFER_HIGH, 16'h0FFF);

    few_ports_case(2, '{0, 1, 0, 0}, '{13, 21, 0, 0}, BACKLOG_FLOOR, BACKLOG_FLOOR);
    few_ports_case(3, '{2, 3, 6, 0}, '{29, 37, 61, 0}, BACKLOG_FLOOR, WALKER_FLOOR);
    few_ports_case(4, '{0, 3, 4, 7}, '{13, 37, 45, 59}, WALKER_FLOOR, WALKER_FLOOR);
    few_ports_case(4, '{0, 1, 2, 3}, '{13, 21, 29, 37}, WALKER_FLOOR, WALKER_FLOOR);

    reg_write(REG_CUT_FLOOR, 16'd2);
    reg_write(REG_CUT_PERIOD, 16'd16);
    reg_write(REG_RESTORE_PERIOD, 16'd32);
    reg_write(REG_BUFFER_HIGH, 16'd1792);
    $display("few_ports: %0d core cycles", core_cycle - start);
  endtask

  // recovery_hold: unending traffic after congestion, with the buffer high
  //
  // A queue is held while it has a backlog at level 15 with the buffer high,
  // and stays held until it has emptied. An empty queue at level 15 never
  // parks again, so each of the 24 queues is held once at most, and a held
  // queue blocks its port only while it drains. A queue not yet held still
  // parks behind its backlog while the buffer is below BUFFER_HIGH, and
  // carries its flits through the drain streams. So from the second window
  // on the ports must forward most of what is offered and the block must
  // carry nearly all of it. The margins are for the ports that held queues
  // block while they drain.

  localparam int RECOVERY_WINDOW = 2000;
  localparam int RECOVERY_WINDOWS = 5;
  localparam int RECOVERY_LIMIT = 20000;

  // percentages of the offered flits, over windows 2 to 5, and for one
  // port alone once its queue has emptied
  localparam int FORWARDED_MIN_PCT = 50;
  localparam int CARRIED_MIN_PCT = 85;
  localparam int ALONE_MIN_PCT = 98;

  int occupancy_low;
  int occupancy_high;
  bit occupancy_watch;

  // offered flits a cycle at line rate, times 1,000
  function automatic int offered_per_kcycle(int ports);
    return int'(ports * 1000.0 * 25.0 / 32.0 * core_period / rx_period[0]);
  endfunction

  function automatic int forwards_of(int port);
    int count = 0;
    for (int dest = 0; dest < DESTINATIONS; dest++) begin
      count += board.forward_count[port][dest];
    end
    return count;
  endfunction

  task automatic watch_occupancy();
    bit [15:0] value;
    while (occupancy_watch) begin
      reg_read(REG_OCCUPANCY, value);
      if (value < occupancy_low) occupancy_low = value;
      if (value > occupancy_high) occupancy_high = value;
    end
  endtask

  task automatic recovery_all_ports();
    int offered = offered_per_kcycle(PORTS);
    int port_forwards [PORTS];
    longint forwards_before;
    longint drains_before;
    longint span_forwards;
    longint span_drains;
    int forwarded;
    int drained;
    int carried;

    reg_write(REG_RESTORE_PERIOD, 16'd1);
    for (int port = 0; port < PORTS; port++) begin
      set_dests(port, placed_dest(8 * port + 2), 3, 7);
      start_traffic(port, 25, 32, -1);
    end
    cong_want = '1;
    wait_core(1500);
    cong_want = '0;

    occupancy_watch = 1;
    fork
      watch_occupancy();
    join_none
    for (int window = 1; window <= RECOVERY_WINDOWS; window++) begin
      if (window == 2) begin
        span_forwards = forwards_total;
        span_drains = drains_total;
        for (int port = 0; port < PORTS; port++) begin
          port_forwards[port] = forwards_of(port);
        end
      end
      forwards_before = forwards_total;
      drains_before = drains_total;
      occupancy_low = BUFFER_ENTRIES;
      occupancy_high = 0;
      wait_core(RECOVERY_WINDOW);
      forwarded = (forwards_total - forwards_before) * 1000 / RECOVERY_WINDOW;
      drained = (drains_total - drains_before) * 1000 / RECOVERY_WINDOW;
      $display("recovery_hold, eight ports: cycles %0d to %0d after the congestion: forwarded %0d, drained %0d, carried %0d of %0d offered per 1,000 cycles, OCCUPANCY %0d to %0d",
               (window - 1) * RECOVERY_WINDOW, window * RECOVERY_WINDOW, forwarded, drained, forwarded + drained,
               offered, occupancy_low, occupancy_high);
    end
    occupancy_watch = 0;

    forwarded = (forwards_total - span_forwards) * 1000 / ((RECOVERY_WINDOWS - 1) * RECOVERY_WINDOW);
    drained = (drains_total - span_drains) * 1000 / ((RECOVERY_WINDOWS - 1) * RECOVERY_WINDOW);
    carried = forwarded + drained;
    $display("recovery_hold, eight ports: cycles %0d to %0d: forwarded %0d and carried %0d of %0d offered per 1,000 cycles (%0d%% and %0d%%)",
             RECOVERY_WINDOW, RECOVERY_WINDOWS * RECOVERY_WINDOW, forwarded, carried, offered,
             forwarded * 100 / offered, carried * 100 / offered);
    if (forwarded * 100 < offered * FORWARDED_MIN_PCT) begin
      fail($sformatf("recovery_hold, eight ports: %0d to %0d cycles after the congestion the ports forward %0d of %0d offered flits per 1,000 cycles, below %0d%%",
                     RECOVERY_WINDOW, RECOVERY_WINDOWS * RECOVERY_WINDOW, forwarded, offered, FORWARDED_MIN_PCT));
    end
    if (carried * 100 < offered * CARRIED_MIN_PCT) begin
      fail($sformatf("recovery_hold, eight ports: %0d to %0d cycles after the congestion the block carries %0d of %0d offered flits per 1,000 cycles, below %0d%%",
                     RECOVERY_WINDOW, RECOVERY_WINDOWS * RECOVERY_WINDOW, carried, offered, CARRIED_MIN_PCT));
    end
    for (int port = 0; port < PORTS; port++) begin
      if (forwards_of(port) == port_forwards[port]) begin
        fail($sformatf("recovery_hold, eight ports: port %0d forwarded nothing %0d to %0d cycles after the congestion",
                       port, RECOVERY_WINDOW, RECOVERY_WINDOWS * RECOVERY_WINDOW));
      end
    end
    drain_all(20000);
  endtask

  task automatic recovery_one_port();
    int port = 5;
    int dest = placed_dest(45);
    int offered = offered_per_kcycle(1);
    longint clear_cycle;
    int forwarded_before;
    int drained_before;
    int forwarded;
    int drained;
    bit [15:0] value;

    reg_write(REG_BUFFER_HIGH, 16'd1);
    reg_write(REG_RESTORE_PERIOD, 16'd1);
    set_dests(port, dest, 1, 1);
    cong_want[dest] = 1'b1;
    start_traffic(port, 25, 32, -1);
    wait_core(600);
    forwarded_before = board.forward_count[port][dest];
    drained_before = board.drain_count[port][dest];
    cong_want[dest] = 1'b0;
    clear_cycle = core_cycle;

    // a forward comes only once the queue is empty and its last run taken
    while (board.forward_count[port][dest] == forwarded_before && core_cycle - clear_cycle < RECOVERY_LIMIT) begin
      wait_core(10);
    end
    if (board.forward_count[port][dest] == forwarded_before) begin
      fail($sformatf("recovery_hold, port %0d alone: its queue has not emptied %0d cycles after the congestion; it carried %0d of %0d offered flits per 1,000 cycles",
                     port, RECOVERY_LIMIT,
                     (board.drain_count[port][dest] - drained_before) * 1000 / (core_cycle - clear_cycle), offered));
    end else begin
      $display("recovery_hold, port %0d alone: queue empty and forwarding %0d cycles after the congestion, %0d flits drained",
               port, core_cycle - clear_cycle, board.drain_count[port][dest] - drained_before);
      forwarded_before = board.forward_count[port][dest];
      drained_before = board.drain_count[port][dest];
      wait_core(RECOVERY_WINDOW);
      forwarded = (board.forward_count[port][dest] - forwarded_before) * 1000 / RECOVERY_WINDOW;
      drained = (board.drain_count[port][dest] - drained_before) * 1000 / RECOVERY_WINDOW;
      $display("recovery_hold, port %0d alone: then forwarded %0d and drained %0d of %0d offered flits per 1,000 cycles",
               port, forwarded, drained, offered);
      if (drained != 0 || forwarded * 100 < offered * ALONE_MIN_PCT) begin
        fail($sformatf("recovery_hold, port %0d alone: after its queue emptied it forwarded %0d and drained %0d of %0d offered flits per 1,000 cycles",
                       port, forwarded, drained, offered));
      end
      reg_read(REG_OCCUPANCY, value);
      if (value != 0) begin
        fail($sformatf("recovery_hold, port %0d alone: OCCUPANCY reads %0d once its queue forwards again", port, value));
      end
    end
    drain_all(20000);
    reg_write(REG_BUFFER_HIGH, 16'd1792);
    reg_write(REG_RESTORE_PERIOD, 16'd32);
  endtask

  task automatic test_recovery_hold();
    recovery_all_ports();
    recovery_one_port();
  endtask

  // recovery_late: every queue back to forwarding, straight after power-on
  //
  // The eight ports send at line rate to three destinations each from a
  // second set and run on to 20,000 cycles after the congestion. A queue
  // holds at most its port's window of 1,280 locations and gains about 0.07
  // flits a cycle on line-rate arrivals, so every queue that parked has
  // emptied by about 18,300 cycles. From 18,000 to 20,000 cycles the ports
  // must then forward at least 98% of the offered flits with no drained
  // flit, and OCCUPANCY must read 0 at 20,000 cycles.
  //
  // The test must be the first of its run, because it starts from power-on
  // with no core reset before it. A run that starts with it takes clock
  // phase index 7 unless +phase gives another, and the tests after it in
  // that run (ring and lanes in the bench's list) keep those phases. Whether
  // the queues lock up depends on the rx and tx phases alone, not on the
  // destinations. From power-on the present RTL locks up at index 7 and
  // recovers at 0 to 6, so at the bench's usual index 0 the check would
  // miss the fault.

  localparam int RECOVERY_LATE_PHASE = 7;

  // first destination of each port, before the offset
  localparam int RECOVERY_FIRST_DESTS [PORTS] = '{18, 61, 35, 37, 18, 52, 47, 10};
  localparam int RECOVERY_CLEAR_WINDOWS = 10;

  task automatic recovery_every_queue();
    string label = "recovery_late, eight ports";
    int offered = offered_per_kcycle(PORTS);
    longint forwards_before;
    longint drains_before;
    int forwarded;
    int drained;
    int last_drains;
    longint clear_cycle;
    longint read_cycle;
    bit [15:0] value;

    reg_write(REG_RESTORE_PERIOD, 16'd1);
    for (int port = 0; port < PORTS; port++) begin
      set_dests(port, placed_dest(RECOVERY_FIRST_DESTS[port]), 3, 7);
      start_traffic(port, 25, 32, -1);
    end
    cong_want = '1;
    wait_core(1500);
    cong_want = '0;
    clear_cycle = core_cycle;

    occupancy_watch = 1;
    fork
      watch_occupancy();
    join_none
    for (int window = 1; window <= RECOVERY_CLEAR_WINDOWS; window++) begin
      forwards_before = forwards_total;
      drains_before = drains_total;
      occupancy_low = BUFFER_ENTRIES;
      occupancy_high = 0;
      wait_core(RECOVERY_WINDOW);
      forwarded = (forwards_total - forwards_before) * 1000 / RECOVERY_WINDOW;
      drained = (drains_total - drains_before) * 1000 / RECOVERY_WINDOW;
      last_drains = drains_total - drains_before;
      $display("%s: cycles %0d to %0d after the congestion: forwarded %0d, drained %0d, carried %0d of %0d offered per 1,000 cycles, OCCUPANCY %0d to %0d",
               label, (window - 1) * RECOVERY_WINDOW, window * RECOVERY_WINDOW, forwarded, drained,
               forwarded + drained, offered, occupancy_low, occupancy_high);
    end
    occupancy_watch = 0;
    reg_read(REG_OCCUPANCY, value);
    read_cycle = core_cycle - clear_cycle;
    $display("%s: OCCUPANCY reads %0d at %0d cycles after the congestion", label, value, read_cycle);

    // the last window is 18,000 to 20,000 cycles after the congestion
    if (forwarded * 100 < offered * ALONE_MIN_PCT) begin
      fail($sformatf("%s: %0d to %0d cycles after the congestion the ports forward %0d of %0d offered flits per 1,000 cycles (%0d%%), below %0d%%",
                     label, (RECOVERY_CLEAR_WINDOWS - 1) * RECOVERY_WINDOW, RECOVERY_CLEAR_WINDOWS * RECOVERY_WINDOW,
                     forwarded, offered, forwarded * 100 / offered, ALONE_MIN_PCT));
    end
    if (last_drains != 0) begin
      fail($sformatf("%s: %0d to %0d cycles after the congestion %0d flits are still drained, expected none",
                     label, (RECOVERY_CLEAR_WINDOWS - 1) * RECOVERY_WINDOW, RECOVERY_CLEAR_WINDOWS * RECOVERY_WINDOW,
                     last_drains));
    end
    if (value != 0) begin
      fail($sformatf("%s: OCCUPANCY reads %0d at %0d cycles after the congestion, expected 0",
                     label, value, read_cycle));
    end

    drain_all(20000);
    reg_write(REG_RESTORE_PERIOD, 16'd32);
  endtask

  task automatic test_recovery_late();
    recovery_every_queue();
  endtask

  // xcheck: a short run for the four-state simulation from unknown state

  task automatic test_xcheck();
    expect_reg(REG_ID, 16'hCC01);
    mixed_traffic(25, 40);
    wait_traffic();
    cong_want = '0;
  endtask

  // run

  initial begin
    real period_argument;
    real turn;
    string phase_choice;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "forward";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    core_period = 0.7407;
    if ($value$plusargs("period_ns=%f", period_argument)) begin
      core_period = period_argument;
    end
    ring_period = 10.0;

    // other clock phases and destinations for the throughput tests
    phase_choice = "";
    if (!$value$plusargs("phase=%d", phase_index)) begin
      phase_index = 0;
      if (first_test(test_name) == "recovery_late") begin
        phase_index = RECOVERY_LATE_PHASE;
        phase_choice = " (recovery_late's own, as the run's first test)";
      end
    end
    if (!$value$plusargs("dest_offset=%d", dest_offset)) begin
      dest_offset = 0;
    end

    // Above index 0 a phase is k times an irrational fraction of the period
    // (k = 8 * index + port), so no two ports or indices share one. The
    // collide test keeps one rx phase for every port, because it needs their
    // parks in the same cycles. A run whose first test is recovery_late
    // takes index 7 for all its tests unless +phase is given.
    for (int port = 0; port < PORTS; port++) begin
      rx_period[port] = 0.9999;
      tx_period[port] = 1.0;
      rx_phase[port] = test_name == "collide" ? 0.21 : 0.07 + 0.113 * port;
      tx_phase[port] = 0.31 + 0.097 * port;
      if (phase_index > 0) begin
        turn = 0.6180339887 * (test_name == "collide" ? 8 * phase_index : 8 * phase_index + port);
        rx_phase[port] = rx_period[port] * (turn - $floor(turn));
        turn = 0.4142135624 * (8 * phase_index + port);
        tx_phase[port] = tx_period[port] * (turn - $floor(turn));
      end
    end
    if (phase_index != 0 || dest_offset != 0) begin
      $display("clock phase index %0d%s, destination offset %0d", phase_index, phase_choice, dest_offset);
    end
    watchdog_ns = 200000.0;

    random = new(64'(seed) * 64'h1000_0001 + 64'd7);
    board = new();
    credits = new();
    rates = new();
    buckets = new(48);

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cong_vec = '0;
    cong_want = '0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int port = 0; port < PORTS; port++) begin
      rx_rst_n[port] = 1'b0;
      tx_rst_n[port] = 1'b0;
      rx_valid[port] = 1'b0;
      rx_data[port] = '0;
      rx_side[port] = '0;
      lanes_want[port] = 2'b11;
      rx_lanes[port] = 2'b11;
      traffic_on[port] = 0;
      restart_pending[port] = 1;
    end
    for (int exit_id = 0; exit_id < EXITS; exit_id++) begin
      exit_ready[exit_id] = 1'b0;
    end
    set_ready(0, EXITS - 1, 100, 1);

    // A random start: the design runs out of reset on junk inputs first
    if (test_name == "reset_min") begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        rx_rst_n[port] = 1'b1;
        tx_rst_n[port] = 1'b1;
        junk_in_reset[port] = 1;
      end
      ring_send.push_back({1'b1, random.next()});
      ring_send.push_back({1'b1, random.next()});
      set_ready(0, EXITS - 1, 50, 1);
      cong_want = {random.next(), random.next()};
    end
    clocks_run = 1;
    if (test_name == "reset_min") begin
      wait_ns(25.0);
      ring_send.delete();
      cong_want = '0;
      set_ready(0, EXITS - 1, 100, 1);
    end

    power_on(test_name == "reset_min");
    run_tests(test_name);
    finish_run();
  end

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "forward": test_forward();
      "congestion": test_congestion();
      "lanes": test_lanes();
      "order": test_order();
      "collide": test_collide();
      "ring": test_ring();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "ppm": test_ppm();
      "link_reuse": test_link_reuse();
      "tail_park": test_tail_park();
      "drain_streams": test_drain_streams();
      "few_ports": test_few_ports();
      "recovery_hold": test_recovery_hold();
      "recovery_late": test_recovery_late();
      "xcheck": test_xcheck();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  function automatic string first_test(input string names);
    for (int index = 0; index < names.len(); index++) begin
      if (names[index] == ",") begin
        return names.substr(0, index - 1);
      end
    end
    return names;
  endfunction

  // A run may name several tests, separated by commas. Each test after the
  // first starts from a core reset, once the one before has drained.
  task automatic run_tests(input string names);
    int first = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index < names.len() && names[index] != ",") begin
        continue;
      end
      if (first > 0) begin
        drain_all(30000);
        check_counters();
        pulse_core_reset(CORE_RESET_MIN);
        wait_core_out_of_reset();
      end
      run_test(names.substr(first, index - 1));
      first = index + 1;
    end
  endtask

  task automatic finish_run();
    string message;
    drain_all(30000);
    message = board.check_losses();
    if (message != "") begin
      fail(message);
    end
    for (int port = 0; port < PORTS; port++) begin
      if (credits.held[port] > CREDITS) begin
        fail($sformatf("PCS %0d holds %0d credits", port, credits.held[port]));
      end
    end
    check_counters();
    $display("test %s seed %0d: %0d flits sent, %0d forwarded, %0d drained, %0d lost to resets",
             test_name, seed, board.sent_count.sum(), forwards_total, drains_total, board.lost_count.sum());
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, test %s, seed %0d", errors, test_name, seed);
    end
    $finish;
  endtask

  initial begin
    wait (clocks_run);
    #(watchdog_ns);
    $display("ERROR at %0.3f ns: watchdog, the test did not finish", $realtime);
    $display("BENCH FAIL: watchdog, test %s, seed %0d", test_name, seed);
    $finish;
  end

endmodule
