// Write select of one bank, over the five ports of its window
module top_write_xbar (
  input  wire          clk,
  input  wire          rst_n,

  input  wire          write,
  input  wire [4:0]    select,
  input  wire [7:0]    index,
  input  wire [1279:0] window_data,

  output reg           write_valid,
  output reg  [7:0]    write_index,
  output reg  [255:0]  write_data
);

  // Grant register
  // The grant comes late in its cycle, so only the grant is registered here,
  // and the data is selected after the register from the head registers of
  // the window straight into the SRAMs' data pins. The write keeps its edge.
  // The select is kept once for each quarter of the word to cut its fan-out.
  reg [4:0] select_copy [0:3];
  integer   quarter;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write;
    end
  end

  always @(posedge clk) begin
    write_index <= index;
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
      select_copy[quarter] <= select;
    end
  end

  // Five to one select
  integer slot;
  integer bit_index;

  always @* begin
    write_data = 256'd0;
    for (slot = 0; slot < 5; slot = slot + 1) begin
      for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1) begin
        write_data[bit_index] = write_data[bit_index]
                              | (select_copy[bit_index / 64][slot] & window_data[slot * 256 + bit_index]);
      end
    end
  end

endmodule
