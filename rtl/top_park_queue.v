// Park queue of one port: four flits waiting for a bank, and their returns
module top_park_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,

  input  wire         flit_valid,
  input  wire         flit_park,
  input  wire [255:0] flit_data,
  input  wire [15:0]  flit_side,
  input  wire [5:0]   flit_queue,
  input  wire         flit_link,

  input  wire         grant,
  output wire [255:0] granted_data,

  output reg  [5:0]   park_ret_queue,
  output reg  [15:0]  park_ret_side,
  output reg          park_ret_link
);

  localparam ENTRY_BITS = 256 + 16 + 6 + 1;

  reg  [1:0] write_pointer;
  reg  [1:0] read_pointer;
  reg  [2:0] count;

  wire       push = flit_valid & flit_park;
  wire [1:0] read_after = read_pointer + 2'd1;

  // Pointers
  // The allocator keeps its own copy of the head and matches from it. Its
  // grant comes registered, a cycle after the match, so our read pointer
  // trails the copy's by that one grant. The partition parks only against a
  // credit, so a push never finds the queue full.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (grant) begin
        read_pointer <= read_after;
      end
      count <= count + {2'b00, push} - {2'b00, grant};
    end
  end

  // Entries
  wire [ENTRY_BITS-1:0] entry_in = {flit_link, flit_queue, flit_side, flit_data};
  wire [ENTRY_BITS-1:0] entry_out [0:3];

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      wire                  entry_clk;
      reg  [ENTRY_BITS-1:0] entry;

      ccu_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_pointer == i),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= entry_in;
      end

      assign entry_out[i] = entry;
    end
  endgenerate

  // Head of the allocator's copy
  // It is the entry after ours while the grant that moves our pointer is
  // still on its way. The grant selects last, because its wire takes most
  // of the cycle.
  wire [ENTRY_BITS-1:0] head_entry = grant ? entry_out[read_after] : entry_out[read_pointer];

  // Fields of the return
  // The allocator sends the valid bit and the location. The fields load in
  // every cycle, and the partition reads them only with park_ret_valid.
  always @(posedge clk) begin
    if (!rst_n) begin
      park_ret_queue <= 6'd0;
      park_ret_side <= 16'd0;
      park_ret_link <= 1'b0;
    end else begin
      park_ret_queue <= head_entry[277:272];
      park_ret_side <= head_entry[271:256];
      park_ret_link <= head_entry[278];
    end
  end

  // Head data register
  // The match comes too late to select the data in its own cycle, and the
  // banks of the window are far, so the head is registered here in every
  // cycle that may have one. The bank selects it in the next cycle by its
  // registered grant.
  wire hold_clk;

  ccu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (count != 3'd0),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  reg [255:0] head_hold;

  always @(posedge hold_clk) begin
    head_hold <= head_entry[255:0];
  end

  assign granted_data = head_hold;

endmodule
