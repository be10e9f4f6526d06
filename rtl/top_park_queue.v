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

  output wire         head_valid,
  output wire         head_link,
  output wire [255:0] granted_data,

  input  wire         grant,
  input  wire [10:0]  grant_loc,

  output reg          park_ret_valid,
  output reg  [5:0]   park_ret_queue,
  output reg  [10:0]  park_ret_loc,
  output reg  [15:0]  park_ret_side,
  output reg          park_ret_link,
  output wire         park_credit
);

  localparam ENTRY_BITS = 256 + 16 + 6;

  reg  [1:0] write_pointer;
  reg  [1:0] read_pointer;
  reg  [2:0] count;
  reg  [3:0] link_flag;
  reg        head_ready;
  reg        head_linked;

  wire       push = flit_valid & flit_park;
  wire [2:0] count_pushed = count + {2'b00, push};
  wire [1:0] read_after = read_pointer + 2'd1;

  // Pointers
  // The partition parks only against a credit, so a push never finds the
  // queue full. The grant comes late in the cycle, so the head's flags for
  // the next cycle are worked out both ways and the grant selects last.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      head_ready <= 1'b0;
      head_linked <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
        link_flag[write_pointer] <= flit_link;
      end
      if (grant) begin
        read_pointer <= read_after;
        count <= count_pushed - 3'd1;
        head_ready <= count_pushed > 3'd1;
        head_linked <= count > 3'd1 ? link_flag[read_after] : flit_link;
      end else begin
        count <= count_pushed;
        head_ready <= count_pushed != 3'd0;
        head_linked <= count == 3'd0 ? flit_link : head_linked;
      end
    end
  end

  // Entries
  wire [ENTRY_BITS-1:0] entry_in = {flit_queue, flit_side, flit_data};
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

  assign head_valid = head_ready;
  assign head_link = head_linked;

  // Return of the location, in park order
  // The fields load in every cycle, because the grant comes too late for an
  // enable. The partition reads them only with park_ret_valid.
  wire [21:0] head_tag = entry_out[read_pointer][277:256];

  always @(posedge clk) begin
    if (!rst_n) begin
      park_ret_valid <= 1'b0;
      park_ret_queue <= 6'd0;
      park_ret_loc <= 11'd0;
      park_ret_side <= 16'd0;
      park_ret_link <= 1'b0;
    end else begin
      park_ret_valid <= grant;
      park_ret_queue <= head_tag[21:16];
      park_ret_loc <= grant_loc;
      park_ret_side <= head_tag[15:0];
      park_ret_link <= head_linked;
    end
  end

  assign park_credit = park_ret_valid;

  // Head data register
  // The grant comes too late to select the data in its own cycle, and the
  // banks of the window are far, so the head is registered here in every
  // cycle that has one. The bank selects it in the next cycle by its
  // registered grant.
  wire hold_clk;

  ccu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (head_ready),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  reg [255:0] head_hold;

  always @(posedge hold_clk) begin
    head_hold <= entry_out[read_pointer][255:0];
  end

  assign granted_data = head_hold;

endmodule
