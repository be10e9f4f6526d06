// Clock multiplexers: scan_clk replaces every functional clock in shift mode
module top_clock_root (
  input  wire       scan_clk,
  input  wire       scan_mode,
  input  wire       core_clk,
  input  wire       ring_clk,
  input  wire [7:0] rx_clk,
  input  wire [7:0] tx_clk,
  output wire       core_clk_out,
  output wire       ring_clk_out,
  output wire [7:0] rx_clk_out,
  output wire [7:0] tx_clk_out
);

  // Core root, beside the core_clk port
  ccu_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk_out)
  );

  // Ring, at the west end
  ccu_clock_mux u_ring_clock_mux (
    .func_clk  (ring_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ring_clk_out)
  );

  // Receive clocks, in the south strip
  ccu_clock_mux u_rx_clock_mux_0 (
    .func_clk  (rx_clk[0]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clk_out[0])
  );

  ccu_clock_mux u_rx_clock_mux_1 (
    .func_clk  (rx_clk[1]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clk_out[1])
  );

  ccu_clock_mux u_rx_clock_mux_2 (
    .func_clk  (rx_clk[2]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clk_out[2])
  );

  ccu_clock_mux u_rx_clock_mux_3 (
    .func_clk  (rx_clk[3]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clk_out[3])
  );

  ccu_clock_mux u_rx_clock_mux_4 (
    .func_clk  (rx_clk[4]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clk_out[4])
  );

  ccu_clock_mux u_rx_clock_mux_5 (
    .func_clk  (rx_clk[5]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clk_out[5])
  );

  ccu_clock_mux u_rx_clock_mux_6 (
    .func_clk  (rx_clk[6]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clk_out[6])
  );

  ccu_clock_mux u_rx_clock_mux_7 (
    .func_clk  (rx_clk[7]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clk_out[7])
  );

  // Transmit clocks, in the south strip
  ccu_clock_mux u_tx_clock_mux_0 (
    .func_clk  (tx_clk[0]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tx_clk_out[0])
  );

  ccu_clock_mux u_tx_clock_mux_1 (
    .func_clk  (tx_clk[1]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tx_clk_out[1])
  );

  ccu_clock_mux u_tx_clock_mux_2 (
    .func_clk  (tx_clk[2]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tx_clk_out[2])
  );

  ccu_clock_mux u_tx_clock_mux_3 (
    .func_clk  (tx_clk[3]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tx_clk_out[3])
  );

  ccu_clock_mux u_tx_clock_mux_4 (
    .func_clk  (tx_clk[4]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tx_clk_out[4])
  );

  ccu_clock_mux u_tx_clock_mux_5 (
    .func_clk  (tx_clk[5]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tx_clk_out[5])
  );

  ccu_clock_mux u_tx_clock_mux_6 (
    .func_clk  (tx_clk[6]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tx_clk_out[6])
  );

  ccu_clock_mux u_tx_clock_mux_7 (
    .func_clk  (tx_clk[7]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tx_clk_out[7])
  );

endmodule
