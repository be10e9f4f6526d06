// Receive FIFO of a port: 16 flits from rx_clk into core_clk.
// The rx side writes each flit into the entry that the write pointer names,
// through one clock gate per entry, and sends the pointer across in Gray code.
// The core side keeps its head flit in storage until the decision pops it, so
// head_data is read straight from the head entry and no flit is copied twice.
module port_rx_fifo #(
  parameter QUEUES = 64
) (
  input  wire         rx_clk,
  input  wire         rx_reset_n,
  input  wire         rx_valid,
  input  wire [255:0] rx_data,
  input  wire [15:0]  rx_side,
  input  wire         core_clk,
  input  wire         core_rx_reset_n,
  input  wire         scan_en,
  input  wire         pop,
  output reg          head_valid,
  output reg  [5:0]   head_queue,
  output wire [255:0] head_data,
  output wire [15:0]  head_side
);

  localparam WIDTH = 272;
  localparam [6:0] QUEUE_COUNT = QUEUES[6:0];

  // The remainder is below 64, so its top bit is never read.
  function [5:0] queue_of;
    input [5:0] destination;
    /* verilator lint_off UNUSEDSIGNAL */
    reg   [6:0] remainder;
    /* verilator lint_on UNUSEDSIGNAL */
    begin
      remainder = {1'b0, destination} % QUEUE_COUNT;
      queue_of = remainder[5:0];
    end
  endfunction

  // rx pin registers
  reg             rx_valid_q;
  reg [WIDTH-1:0] rx_word_q;

  always @(posedge rx_clk) begin
    rx_valid_q <= rx_valid & rx_reset_n;
    rx_word_q <= {rx_side, rx_data};
  end

  // write pointer
  reg [4:0] write_ptr;
  reg [4:0] write_gray;

  wire [4:0] write_ptr_next = write_ptr + 5'd1;

  always @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      write_ptr <= 5'd0;
      write_gray <= 5'd0;
    end else if (rx_valid_q) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // storage
  wire [16*WIDTH-1:0] entries;

  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] word;

      ccu_clock_gate u_gate (
        .clk         (rx_clk),
        .enable      (rx_valid_q && write_ptr[3:0] == entry),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= rx_word_q;
      end

      assign entries[entry*WIDTH +: WIDTH] = word;
    end
  endgenerate

  // write pointer into the core domain
  wire [4:0] write_gray_sync;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_write_sync
      ccu_sync u_sync (
        .clk (core_clk),
        .d   (write_gray[bit_index]),
        .q   (write_gray_sync[bit_index])
      );
    end
  endgenerate

  // The synchroniser flops have no reset, so their output is masked while the
  // rx reset is in force. The minimum reset length flushes them to zero.
  wire [4:0] write_gray_core = write_gray_sync & {5{core_rx_reset_n}};

  // read pointer and head
  reg [4:0] read_ptr;
  reg [3:0] head_index;

  wire [4:0] read_gray = read_ptr ^ (read_ptr >> 1);
  wire       empty = read_gray == write_gray_core;
  wire       load = (!head_valid || pop) && !empty;

  wire [5:0] next_destination = entries[read_ptr[3:0]*WIDTH+256 +: 6];

  always @(posedge core_clk) begin
    if (!core_rx_reset_n) begin
      read_ptr <= 5'd0;
      head_valid <= 1'b0;
    end else if (load) begin
      read_ptr <= read_ptr + 5'd1;
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (load) begin
      head_index <= read_ptr[3:0];
      head_queue <= queue_of(next_destination);
    end
  end

  wire [WIDTH-1:0] head_word = entries[head_index*WIDTH +: WIDTH];

  assign head_data = head_word[255:0];
  assign head_side = head_word[271:256];

endmodule
