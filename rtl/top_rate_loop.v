// Rate level of every destination and the broadcast register to the partitions.
// A destination's level is halved, down to CUT_FLOOR, on the first cycle of congestion and again every
// CUT_PERIOD cycles while it lasts. Once congestion clears, the level rises by one every
// RESTORE_PERIOD cycles up to 15. The level sent is the lower of this level and the lane cap.
module top_rate_loop (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [63:0]  congested,
  input  wire [255:0] level_cap,
  input  wire [3:0]   cut_floor,
  input  wire [7:0]   cut_period,
  input  wire [7:0]   restore_period,
  output reg  [255:0] rate_level
);

  function [3:0] lower;
    input [3:0] a;
    input [3:0] b;
    lower = (a < b) ? a : b;
  endfunction

  // A period of 0 acts as 1
  wire [7:0] cut_limit = (cut_period == 8'd0) ? 8'd1 : cut_period;
  wire [7:0] restore_limit = (restore_period == 8'd0) ? 8'd1 : restore_period;

  wire [63:0]  first_all;
  wire [255:0] cut_all;

  genvar d;
  generate
    for (d = 0; d < 64; d = d + 1) begin : gen_level
      reg  [3:0] level;
      reg        was_congested;
      reg  [7:0] elapsed;

      wire       now = congested[d];
      wire       first = now & ~was_congested;
      wire       cleared = ~now & was_congested;
      wire [7:0] limit = now ? cut_limit : restore_limit;
      wire       period_done = (elapsed >= limit);
      wire [3:0] halved = {1'b0, level[3:1]};
      wire [3:0] cut = (halved > cut_floor) ? halved : cut_floor;
      wire [3:0] raised = (level == 4'd15) ? level : level + 4'd1;
      wire [3:0] cap = level_cap[4 * d +: 4];
      wire [3:0] capped = lower(cap, level);

      // Cycle 2: level update
      // The timer counts cycles since the last cut, restore step or change of state.
      always @(posedge clk) begin
        if (!rst_n) begin
          level <= 4'd15;
          was_congested <= 1'b0;
          elapsed <= 8'd0;
        end else begin
          was_congested <= now;
          if (first | cleared | period_done) begin
            elapsed <= 8'd1;
          end else begin
            elapsed <= elapsed + 8'd1;
          end
          if (first | (now & period_done)) begin
            level <= cut;
          end else if (~now & ~cleared & period_done) begin
            level <= raised;
          end
        end
      end

      // Cycle 3: broadcast register
      always @(posedge clk) begin
        if (!rst_n) begin
          rate_level[4 * d +: 4] <= 4'd15;
        end else begin
          rate_level[4 * d +: 4] <= capped;
        end
      end

      assign first_all[d] = first;
      assign cut_all[4 * d +: 4] = cut;
    end
  endgenerate

  // Check of the congestion latency
  function cut_sent;
    input [63:0]  first;
    input [255:0] cut_value;
    input [255:0] cap;
    input [255:0] sent;
    integer i;
    begin
      cut_sent = 1'b1;
      for (i = 0; i < 64; i = i + 1) begin
        if (first[i] && (sent[4 * i +: 4] != lower(cap[4 * i +: 4], cut_value[4 * i +: 4]))) begin
          cut_sent = 1'b0;
        end
      end
    end
  endfunction

`ifndef SYNTHESIS
  // Simulation only. From a random power-up state the checks below judge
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

  // The first cycle of congestion cuts the level in cycle 2 and sends it in cycle 3. With the
  // partition's pin register, a change of cong_vec reaches every throttle within 6 cycles.
  // The check stands outside the generate loop because a simulator resolved $past of a
  // signal inside it to the wrong iteration.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked)
    ($past(rst_n, 2) && $past(rst_n)) |-> cut_sent($past(first_all, 2), $past(cut_all, 2), $past(level_cap), rate_level));
`endif

endmodule
