// One parking bank: two data SRAMs, one link SRAM and their access select
module top_bank (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,

  input  wire [1:0]   walk_hit,
  input  wire         walk_first,
  input  wire [15:0]  walk_index,
  output wire [31:0]  link_word,

  input  wire         stage_valid,
  input  wire [7:0]   stage_index,
  input  wire [31:0]  stage_word,
  output wire         stage_done,

  input  wire         write_valid,
  input  wire [7:0]   write_index,
  input  wire [255:0] write_data,

  output reg          follow_valid,
  output wire [255:0] read_data,
  output reg  [1:0]   read_walker
);

  // Link SRAM
  // A walker read always wins, and the staged link write is issued only in
  // a cycle that no walker claims. The walker's select comes late in the
  // cycle, straight from the previous hop's link word, so the address is
  // one AND-OR of the two walkers' indices and the stage's. On a meeting the
  // walker with priority (walk_first for walker 0) takes the SRAM.
  wire [1:0] walk_select = {walk_hit[1] & ~(walk_hit[0] & walk_first), walk_hit[0] & (walk_first | ~walk_hit[1])};
  wire       walk_read = walk_hit[0] | walk_hit[1];
  wire       link_enable = walk_read | stage_valid;
  wire       link_write = stage_valid & ~walk_read;
  wire [7:0] link_address = ({8{walk_select[0]}} & walk_index[7:0])
                          | ({8{walk_select[1]}} & walk_index[15:8])
                          | ({8{~walk_read}} & stage_index);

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
  // index, whether or not the walker keeps the hop. The index and walker
  // registers load in every cycle, because the select comes too late for an
  // enable, and are used only with their valid bits.
  reg  [7:0] follow_index;
  reg        follow_walker;
  reg        read_valid;
  reg  [7:0] read_index;
  reg        read_for;
  reg  [1:0] sram_walker;

  always @(posedge clk) begin
    if (!rst_n) begin
      follow_valid <= 1'b0;
      read_valid <= 1'b0;
      sram_walker <= 2'b00;
      read_walker <= 2'b00;
    end else begin
      follow_valid <= walk_read;
      read_valid <= follow_valid;
      sram_walker <= {read_valid & read_for, read_valid & ~read_for};
      read_walker <= sram_walker;
    end
  end

  always @(posedge clk) begin
    follow_index <= walk_select[0] ? walk_index[7:0] : walk_index[15:8];
    follow_walker <= walk_select[1];
    read_index <= follow_index;
    read_for <= follow_walker;
  end

  // Data SRAMs
  // The allocator keeps parks off a bank whose data SRAMs are read at the same
  // edge, so the read and write registers are never both valid.
  wire         data_enable = read_valid | write_valid;
  wire [7:0]   data_address = write_valid ? write_index : read_index;
  wire [255:0] sram_data;

  ccu_sram_data u_data_lo (
    .clk    (clk),
    .enable (data_enable),
    .write  (write_valid),
    .addr   (data_address),
    .wdata  (write_data[127:0]),
    .rdata  (sram_data[127:0])
  );

  ccu_sram_data u_data_hi (
    .clk    (clk),
    .enable (data_enable),
    .write  (write_valid),
    .addr   (data_address),
    .wdata  (write_data[255:128]),
    .rdata  (sram_data[255:128])
  );

  // Read data register
  // The outer banks stand over 200 um from the walkers, too far for the
  // SRAM's late read data in one cycle, so every bank registers its read
  // data beside its SRAMs and the walker takes it one cycle later.
  wire         hold_clk;
  reg  [255:0] data_hold;

  ccu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (|sram_walker),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    data_hold <= sram_data;
  end

  assign read_data = data_hold;

endmodule
