// Bank allocation for the heads of the eight park queues.
// Port N may park into banks N-2 to N+2. Each cycle we try the offsets of that
// window in five rounds, and in one round every port tries the bank at the
// same offset from itself, so no two ports of a round meet on a bank and each
// round is a single gate level or two. After the last round every waiting port
// has seen each bank of its window taken or closed. The order of the offsets
// rotates every cycle, which gives each contender of a bank the first turn
// once in five cycles. Each bank keeps one free index ready, refreshed from
// the lowest and the highest free bit of its bitmap.
module top_park_alloc (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [7:0]   head_valid,
  input  wire [7:0]   head_link,
  input  wire [7:0]   link_room,
  input  wire [7:0]   walk_bank,

  input  wire [7:0]   free_valid,
  input  wire [63:0]  free_index,

  output wire [7:0]   grant,
  output reg  [87:0]  grant_loc,

  output wire [7:0]   bank_write,
  output reg  [39:0]  bank_select,
  output wire [63:0]  bank_index,

  output reg  [11:0]  occupancy,
  output reg  [3:0]   park_count
);

  integer phase_step;
  integer round;
  integer port;
  integer bank;
  integer offset;
  integer grant_port;
  integer grant_bank;
  integer slot;
  integer count_bank;
  integer free_bank;

  // Offsets of a round
  function integer round_offset;
    input integer phase_value;
    input integer round_value;
    begin
      case ((phase_value + round_value) % 5)
        0:       round_offset = 0;
        1:       round_offset = 1;
        2:       round_offset = -1;
        3:       round_offset = 2;
        default: round_offset = -2;
      endcase
    end
  endfunction

  // Lowest set bit of 16
  function [3:0] lowest16;
    input [15:0] bits;
    integer i;
    begin
      lowest16 = 4'd0;
      for (i = 15; i >= 0; i = i - 1) begin
        if (bits[i]) begin
          lowest16 = i[3:0];
        end
      end
    end
  endfunction

  // Highest set bit of 16
  function [3:0] highest16;
    input [15:0] bits;
    integer i;
    begin
      highest16 = 4'd0;
      for (i = 0; i < 16; i = i + 1) begin
        if (bits[i]) begin
          highest16 = i[3:0];
        end
      end
    end
  endfunction

  // Free index candidates
  wire [63:0] candidate_index;
  wire [7:0]  candidate_valid;
  reg  [2:0]  phase;

  wire [7:0]  request = head_valid & (~head_link | link_room);
  wire [7:0]  open = candidate_valid & ~walk_bank;

  // Matching, one copy per phase
  reg  [319:0] choice_by_phase;
  reg  [7:0]   placed;
  reg  [7:0]   taken;

  always @* begin
    choice_by_phase = 320'd0;
    for (phase_step = 0; phase_step < 5; phase_step = phase_step + 1) begin
      placed = 8'd0;
      taken = 8'd0;
      for (round = 0; round < 5; round = round + 1) begin
        offset = round_offset(phase_step, round);
        for (port = 0; port < 8; port = port + 1) begin
          bank = port + offset;
          if (bank >= 0 && bank < 8) begin
            if (request[port] && !placed[port] && open[bank] && !taken[bank]) begin
              placed[port] = 1'b1;
              taken[bank] = 1'b1;
              choice_by_phase[phase_step * 64 + port * 8 + bank] = 1'b1;
            end
          end
        end
      end
    end
  end

  reg [63:0] match;

  always @* begin
    case (phase)
      3'd0:    match = choice_by_phase[63:0];
      3'd1:    match = choice_by_phase[127:64];
      3'd2:    match = choice_by_phase[191:128];
      3'd3:    match = choice_by_phase[255:192];
      default: match = choice_by_phase[319:256];
    endcase
  end

  // Grants by port and by bank
  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_grant
      assign grant[g] = |match[g * 8 +: 8];
      assign bank_write[g] = match[g] | match[8 + g] | match[16 + g] | match[24 + g]
                           | match[32 + g] | match[40 + g] | match[48 + g] | match[56 + g];
    end
  endgenerate

  assign bank_index = candidate_index;

  always @* begin
    grant_loc = 88'd0;
    bank_select = 40'd0;
    for (grant_port = 0; grant_port < 8; grant_port = grant_port + 1) begin
      for (grant_bank = 0; grant_bank < 8; grant_bank = grant_bank + 1) begin
        if (match[grant_port * 8 + grant_bank]) begin
          grant_loc[grant_port * 11 +: 11] = grant_loc[grant_port * 11 +: 11]
                                           | {grant_bank[2:0], candidate_index[grant_bank * 8 +: 8]};
        end
        slot = grant_port - grant_bank + 2;
        if (slot >= 0 && slot < 5) begin
          bank_select[grant_bank * 5 + slot] = match[grant_port * 8 + grant_bank];
        end
      end
    end
  end

  // Phase
  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else if (phase == 3'd4) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // Free bitmaps
  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      reg  [255:0] free_map;
      reg  [7:0]   candidate;
      reg          candidate_ready;
      wire [15:0]  group_free;
      genvar k;
      for (k = 0; k < 16; k = k + 1) begin : g_group
        assign group_free[k] = |free_map[k * 16 +: 16];
      end

      wire [3:0]  low_group = lowest16(group_free);
      wire [3:0]  high_group = highest16(group_free);
      wire [15:0] low_bits = free_map[low_group * 16 +: 16];
      wire [15:0] high_bits = free_map[high_group * 16 +: 16];
      wire [7:0]  lowest = {low_group, lowest16(low_bits)};
      wire [7:0]  highest = {high_group, highest16(high_bits)};
      wire        any_free = |group_free;

      // The bitmap still shows the index taken this cycle, so skip it
      wire        lowest_is_taken = lowest == candidate;
      wire        highest_is_taken = highest == candidate;
      wire        allocate = bank_write[b];

      always @(posedge clk) begin
        if (!rst_n) begin
          free_map <= {256{1'b1}};
          candidate <= 8'd0;
          candidate_ready <= 1'b1;
        end else begin
          if (free_valid[b]) begin
            free_map[free_index[b * 8 +: 8]] <= 1'b1;
          end
          if (allocate) begin
            free_map[candidate] <= 1'b0;
          end
          if (allocate && lowest_is_taken) begin
            candidate <= highest;
            candidate_ready <= any_free && !highest_is_taken;
          end else begin
            candidate <= lowest;
            candidate_ready <= any_free;
          end
        end
      end

      assign candidate_index[b * 8 +: 8] = candidate;
      assign candidate_valid[b] = candidate_ready;
    end
  endgenerate

  // Counts
  reg [3:0] parks;
  reg [1:0] frees;

  always @* begin
    parks = 4'd0;
    for (count_bank = 0; count_bank < 8; count_bank = count_bank + 1) begin
      parks = parks + {3'd0, bank_write[count_bank]};
    end
  end

  always @* begin
    frees = 2'd0;
    for (free_bank = 0; free_bank < 8; free_bank = free_bank + 1) begin
      frees = frees + {1'b0, free_valid[free_bank]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 12'd0;
      park_count <= 4'd0;
    end else begin
      occupancy <= occupancy + {8'd0, parks} - {10'd0, frees};
      park_count <= parks;
    end
  end

endmodule
