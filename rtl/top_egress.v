// Egress buffer of one port in front of xbarN: three entries and the output register.
// Every forwarded flit is written into the entry at the write pointer, whatever ready does, and the
// output register takes the oldest entry, or the arriving flit when no entry is full. Only the output
// register's load and the entry pop depend on xbar_ready, which arrives late in the cycle.
// Each flit taken on xbarN is reported with its queue, which gives the partition its egress credit back.
module top_egress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         flit_valid,
  input  wire         flit_park,
  input  wire [255:0] flit_data,
  input  wire [15:0]  flit_side,
  input  wire [5:0]   flit_queue,
  output reg          xbar_valid,
  output reg  [255:0] xbar_data,
  output reg  [15:0]  xbar_side,
  input  wire         xbar_ready,
  output reg          done_valid,
  output reg  [5:0]   done_queue
);

  localparam WIDTH = 278;

  wire             push = flit_valid & ~flit_park;
  wire [WIDTH-1:0] flit_word = {flit_queue, flit_side, flit_data};

  reg [1:0] write_pointer;
  reg [1:0] read_pointer;
  reg [1:0] count;

  // Entries
  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;
  reg [WIDTH-1:0] entry2;

  wire entry0_clk;
  wire entry1_clk;
  wire entry2_clk;

  ccu_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (push & (write_pointer == 2'd0)),
    .test_enable (test_enable),
    .gated_clk   (entry0_clk)
  );

  ccu_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (push & (write_pointer == 2'd1)),
    .test_enable (test_enable),
    .gated_clk   (entry1_clk)
  );

  ccu_clock_gate u_entry2_gate (
    .clk         (clk),
    .enable      (push & (write_pointer == 2'd2)),
    .test_enable (test_enable),
    .gated_clk   (entry2_clk)
  );

  always @(posedge entry0_clk) begin
    entry0 <= flit_word;
  end

  always @(posedge entry1_clk) begin
    entry1 <= flit_word;
  end

  always @(posedge entry2_clk) begin
    entry2 <= flit_word;
  end

  // Oldest flit, or the arriving one
  reg [WIDTH-1:0] oldest;

  always @(*) begin
    case (read_pointer)
      2'd1:    oldest = entry1;
      2'd2:    oldest = entry2;
      default: oldest = entry0;
    endcase
  end

  wire [WIDTH-1:0] next_word = (count != 2'd0) ? oldest : flit_word;
  wire             available = (count != 2'd0) | push;

  // Late ready stays on these two terms
  wire load = ~xbar_valid | xbar_ready;
  wire pop = load & available;

  // Pointers and count
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  // Output register
  reg [5:0] xbar_queue;

  always @(posedge clk) begin
    if (!rst_n) begin
      xbar_valid <= 1'b0;
    end else if (load) begin
      xbar_valid <= available;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      xbar_queue <= next_word[277:272];
      xbar_side <= next_word[271:256];
      xbar_data <= next_word[255:0];
    end
  end

  // Report of each flit taken
  always @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= xbar_valid & xbar_ready;
    end
  end

  always @(posedge clk) begin
    done_queue <= xbar_queue;
  end

`ifndef SYNTHESIS
  // Simulation only. From a random power-up state the check below judges
  // nothing until the reset has reached this logic once. For the first
  // eight edges the reset pipeline from the top can still hold junk, so a
  // low reset counts only after them.
  reg       checked = 1'b0;
  reg [3:0] settle = 4'd0;

  always @(posedge clk) begin
    if (settle != 4'd8) begin
      settle <= settle + 4'd1;
    end
    if (rst_n === 1'b0 && settle == 4'd8) begin
      checked <= 1'b1;
    end
  end

  // The partition holds four credits, so a flit never arrives with every entry full.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && checked) begin
      assert (!(push && count == 2'd3));
    end
  end
`endif

endmodule
