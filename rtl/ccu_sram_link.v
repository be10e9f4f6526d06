// Link SRAM of a bank: 256 words of 32 bits, one access a cycle
module ccu_sram_link (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  addr,
  input  wire [31:0] wdata,
  output wire [31:0] rdata
);

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
