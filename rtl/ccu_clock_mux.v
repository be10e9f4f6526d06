// Clock select between a functional clock and the scan clock
module ccu_clock_mux (
  input  wire func_clk,
  input  wire scan_clk,
  input  wire scan_mode,
  output wire clk_out
);

  assign clk_out = scan_mode ? scan_clk : func_clk;

endmodule
