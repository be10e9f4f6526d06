// Partition stand-in for the top's scan flush, with chains of the measured lengths
`timescale 1ns/1ps

module ccu_port (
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

  localparam int CHAINS = 8;

  // Chain lengths, one line each: chain index and flop count
  int length [CHAINS];

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int found;
    if (!$value$plusargs("stand_in=%s", path)) begin
      $fatal(1, "%m: no partition chain lengths given (+stand_in=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "%m: cannot read partition chain lengths %s", path);
    end
    while ($fscanf(file, "%d %d\n", chain, flops) == 2) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || length[chain] != 0) begin
        $fatal(1, "%m: bad line in %s: %0d %0d", path, chain, flops);
      end
      length[chain] = flops;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "%m: %s gives %0d of the %0d chain lengths", path, found, CHAINS);
    end
  end

  // Shift clocks and controls at the pins. The partition's chains run on all
  // three clock pins, so the stand-in shifts on core_clk alone and fails the
  // run when rx_clk or tx_clk differs from it.
  always @(core_clk or rx_clk or tx_clk) begin
    #0.01;
    if (scan_mode === 1'b1 && (rx_clk !== core_clk || tx_clk !== core_clk)) begin
      $error("%m: clock pins differ in shift (core_clk %b, rx_clk %b, tx_clk %b)", core_clk, rx_clk, tx_clk);
    end
  end

  always @(posedge core_clk) begin
    if (scan_mode !== 1'b1 || scan_en !== 1'b1) begin
      $error("%m: shift edge with scan_mode %b and scan_en %b", scan_mode, scan_en);
    end
  end

  // Chains, each a ring of the bits that entered it. The slot that the next
  // edge overwrites holds the bit that entered n edges ago, which a chain of
  // n flops passes on inverted n times. Without scan_en the flops would take
  // their functional inputs, which the stand-in does not know.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    logic entered [];
    int oldest;
    logic lockup;

    always @(posedge core_clk) begin
      if (entered.size() != length[chain]) begin
        entered = new[length[chain]];
        oldest = 0;
      end
      if (scan_en === 1'b1) begin
        entered[oldest] = scan_in[chain];
        oldest = (oldest + 1) % length[chain];
      end else begin
        foreach (entered[index]) begin
          entered[index] = 1'bx;
        end
      end
    end

    always @(core_clk) begin
      if (!core_clk) begin
        lockup = entered.size() == length[chain] ? entered[oldest] ^ length[chain][0] : 1'bx;
      end
    end

    assign scan_out[chain] = lockup;
  end

  // Functional outputs held low. Left open, they would fill the top's logic
  // with unknowns, which the simulator takes about a hundred times longer
  // to shift through.
  assign tx_credit_valid = '0;
  assign tx_credit_count = '0;
  assign lanes = '0;
  assign flit_valid = '0;
  assign flit_park = '0;
  assign flit_data = '0;
  assign flit_side = '0;
  assign flit_queue = '0;
  assign flit_link = '0;
  assign link_valid = '0;
  assign link_addr = '0;
  assign link_next = '0;
  assign link_side = '0;
  assign run_valid = '0;
  assign run_queue = '0;
  assign run_head = '0;
  assign run_length = '0;
  assign run_stream = '0;
  assign run_tail = '0;
  assign run_tail_side = '0;

endmodule
