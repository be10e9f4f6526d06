// One parking bank: two data SRAMs, one link SRAM and their access select
module top_bank (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         walk_read,
  input  wire [7:0]   walk_index,
  output wire [31:0]  link_word,

  input  wire         stage_valid,
  input  wire [7:0]   stage_index,
  input  wire [31:0]  stage_word,
  output wire         stage_done,

  input  wire         write_valid,
  input  wire [7:0]   write_index,
  input  wire [255:0] write_data,

  output reg          follow_valid,
  output wire [255:0] read_data
);

  // Link SRAM
  // A walker read always wins, and the staged link write is issued only in
  // a cycle that no walker claims. walk_read comes late in the cycle, straight
  // from the previous hop's link word.
  wire       link_enable = walk_read | stage_valid;
  wire       link_write = stage_valid & ~walk_read;
  wire [7:0] link_address = walk_read ? walk_index : stage_index;

  assign stage_done = link_write;

  ccu_sram_link u_link (
    .clk    (clk),
    .enable (link_enable),
    .write  (link_write),
    .addr   (link_address),
    .wdata  (stage_word),
    .rdata  (link_word)
  );

  // Data read address
  // Every link read is followed two edges later by a data read of the same
  // index, whether or not the walker keeps the hop.
  reg  [7:0] follow_index;
  reg        read_valid;
  reg  [7:0] read_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      follow_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      follow_valid <= walk_read;
      read_valid <= follow_valid;
    end
  end

  always @(posedge clk) begin
    if (walk_read) begin
      follow_index <= walk_index;
    end
    if (follow_valid) begin
      read_index <= follow_index;
    end
  end

  // Data SRAMs
  // The allocator keeps parks off a bank whose data SRAMs are read at the same
  // edge, so the read and write registers are never both valid.
  wire       data_enable = read_valid | write_valid;
  wire [7:0] data_address = write_valid ? write_index : read_index;

  ccu_sram_data u_data_lo (
    .clk    (clk),
    .enable (data_enable),
    .write  (write_valid),
    .addr   (data_address),
    .wdata  (write_data[127:0]),
    .rdata  (read_data[127:0])
  );

  ccu_sram_data u_data_hi (
    .clk    (clk),
    .enable (data_enable),
    .write  (write_valid),
    .addr   (data_address),
    .wdata  (write_data[255:128]),
    .rdata  (read_data[255:128])
  );

endmodule
