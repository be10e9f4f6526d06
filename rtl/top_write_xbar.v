// Write select and write register of one bank, over the five ports of its window
module top_write_xbar (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          test_enable,

  input  wire          offer,
  input  wire          write,
  input  wire [4:0]    select,
  input  wire [7:0]    index,
  input  wire [1279:0] window_data,

  output reg           write_valid,
  output reg  [7:0]    write_index,
  output reg  [255:0]  write_data
);

  // Five to one select
  reg [255:0] chosen;
  integer     slot;

  always @* begin
    chosen = 256'd0;
    for (slot = 0; slot < 5; slot = slot + 1) begin
      chosen = chosen | ({256{select[slot]}} & window_data[slot * 256 +: 256]);
    end
  end

  // Write register
  // The clock gate opens for any cycle in which a port of the window could
  // park here, because the grant itself comes too late for the gate.
  wire write_clk;

  ccu_clock_gate u_gate (
    .clk         (clk),
    .enable      (offer),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    write_index <= index;
    write_data <= chosen;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write;
    end
  end

endmodule
