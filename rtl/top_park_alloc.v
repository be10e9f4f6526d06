// Bank allocation for the heads of the eight park queues.
// Port N parks into banks N-2 to N+2, and we try the five offsets of that
// window in five rounds in which every port tries the same offset, so no two
// ports of a round meet on a bank. The order of the offsets rotates each cycle,
// which shares each bank among its contenders and spreads a chain over its
// window, so the two walkers seldom meet on one link SRAM. Each bank keeps up
// to two free indices ready, taken out of its bitmap a cycle ahead. We match
// from our own copy of every park queue's head and link-queue claims, and the
// park queues follow the registered grant a cycle later.
module top_park_alloc (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [7:0]   park_push,
  input  wire [7:0]   park_link,
  input  wire [7:0]   link_popped,
  input  wire [7:0]   walk_bank,

  input  wire [7:0]   free_valid,
  input  wire [63:0]  free_index,
  input  wire [1:0]   free_count,

  output reg  [7:0]   grant,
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

  wire [63:0] candidate_index;
  wire [7:0]  candidate_valid;
  reg  [4:0]  phase;
  wire [7:0]  match_port;
  wire [39:0] request_by_phase;

  // Head copies
  // The park queues sit at their ports, up to 300 um away, and one port's
  // match depends on heads up to six ports off, so we keep each queue's head
  // state here and update it from the match. The partition's push and link
  // flag are registered here and counted in straight from the register, so
  // a park can still be matched in the cycle after it leaves the partition.
  // Synthesis keeps every register of the source, so these copies are not
  // merged with the park queues' own.
  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_port
      reg  [4:0] push_held;
      reg  [4:0] link_held;
      reg  [1:0] write_pointer;
      reg  [1:0] read_pointer;
      reg  [2:0] count;
      reg  [3:0] link_flag;
      reg        head_older_linked;
      reg  [2:0] claimed;
      reg  [4:0] older;
      reg  [4:0] older_linked;
      reg  [4:0] claimed_four;
      reg  [4:0] claimed_five;
      reg        linked_next;

      wire       head_linked = count != 3'd0 ? head_older_linked : link_held[0];
      wire       take = match_port[n];
      wire       reserve = take & head_linked;
      wire [2:0] count_pushed = count + {2'b00, push_held[0]};
      wire [2:0] count_next = count_pushed - {2'b00, take};
      wire [1:0] read_after = read_pointer + 2'd1;
      wire [2:0] claimed_kept = claimed - {2'b00, link_popped[n]};
      wire [2:0] claimed_next = claimed_kept + {2'b00, reserve};

      always @* begin
        if (take) begin
          linked_next = count > 3'd1 ? link_flag[read_after] : link_held[0];
        end else begin
          linked_next = count == 3'd0 ? link_held[0] : head_older_linked;
        end
      end

      // Count and head link flag, without the flit in push_held
      always @(posedge clk) begin
        if (!rst_n) begin
          push_held <= 5'd0;
          link_held <= 5'd0;
          write_pointer <= 2'd0;
          read_pointer <= 2'd0;
          count <= 3'd0;
          head_older_linked <= 1'b0;
        end else begin
          push_held <= {5{park_push[n]}};
          link_held <= {5{park_link[n]}};
          if (push_held[0]) begin
            write_pointer <= write_pointer + 2'd1;
            link_flag[write_pointer] <= link_held[0];
          end
          if (take) begin
            read_pointer <= read_after;
          end
          count <= count_next;
          head_older_linked <= linked_next;
        end
      end

      // Link-queue claims
      // The link queue's pops reach us a cycle late, so claimed runs up to
      // one above its true count, and at 4 the queue has room only if a pop
      // is in flight (at 5 it has none).
      always @(posedge clk) begin
        if (!rst_n) begin
          claimed <= 3'd0;
        end else begin
          claimed <= claimed_next;
        end
      end

      // Request flags, once for each phase of the matching
      // The held push and link flag are kept per phase too, and bit 0 also
      // feeds the state. With few loads each, the flags are placed beside
      // the matching instead of following the partition pins.
      always @(posedge clk) begin
        if (!rst_n) begin
          older <= 5'd0;
          older_linked <= 5'd0;
          claimed_four <= 5'd0;
          claimed_five <= 5'd0;
        end else begin
          older <= {5{count_next != 3'd0}};
          older_linked <= {5{linked_next}};
          claimed_four <= {5{claimed_next == 3'd4}};
          claimed_five <= {5{claimed_next == 3'd5}};
        end
      end

      genvar p;
      for (p = 0; p < 5; p = p + 1) begin : g_phase
        wire head_ready = older[p] | push_held[p];
        wire linked = older[p] ? older_linked[p] : link_held[p];
        wire room = ~claimed_five[p] & (~claimed_four[p] | link_popped[n]);

        assign request_by_phase[p * 8 + n] = head_ready & (~linked | room);
      end
    end
  endgenerate

  // Open banks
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
            if (request_by_phase[phase_step * 8 + port] && !placed[port] && open[bank] && !taken[bank]) begin
              placed[port] = 1'b1;
              taken[bank] = 1'b1;
              choice_by_phase[phase_step * 64 + port * 8 + bank] = 1'b1;
            end
          end
        end
      end
    end
  end

  reg  [63:0] match;
  integer     phase_pick;

  always @* begin
    match = 64'd0;
    for (phase_pick = 0; phase_pick < 5; phase_pick = phase_pick + 1) begin
      match = match | ({64{phase[phase_pick]}} & choice_by_phase[phase_pick * 64 +: 64]);
    end
  end

  // Grants by port and by bank
  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_grant
      assign match_port[g] = |match[g * 8 +: 8];
      assign bank_write[g] = match[g] | match[8 + g] | match[16 + g] | match[24 + g]
                           | match[32 + g] | match[40 + g] | match[48 + g] | match[56 + g];
    end
  endgenerate

  assign bank_index = candidate_index;

  reg [87:0] match_loc;

  always @* begin
    match_loc = 88'd0;
    bank_select = 40'd0;
    for (grant_port = 0; grant_port < 8; grant_port = grant_port + 1) begin
      for (grant_bank = 0; grant_bank < 8; grant_bank = grant_bank + 1) begin
        if (match[grant_port * 8 + grant_bank]) begin
          match_loc[grant_port * 11 +: 11] = match_loc[grant_port * 11 +: 11]
                                           | {grant_bank[2:0], candidate_index[grant_bank * 8 +: 8]};
        end
        slot = grant_port - grant_bank + 2;
        if (slot >= 0 && slot < 5) begin
          bank_select[grant_bank * 5 + slot] = match[grant_port * 8 + grant_bank];
        end
      end
    end
  end

  // Grant out
  // It goes to the partitions as the park return and to the park queues,
  // which have the whole next cycle for the wire.
  always @(posedge clk) begin
    if (!rst_n) begin
      grant <= 8'd0;
      grant_loc <= 88'd0;
    end else begin
      grant <= match_port;
      grant_loc <= match_loc;
    end
  end

  // Phase
  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 5'b00001;
    end else begin
      phase <= {phase[3:0], phase[4]};
    end
  end

  // Free bitmaps
  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      reg  [255:0] free_map;
      reg  [7:0]   first;
      reg  [7:0]   second;
      reg  [1:0]   ready;
      reg  [15:0]  group_free;
      reg  [15:0]  group_first;
      reg  [255:0] first_in_group;
      reg  [63:0]  index_in_group;
      reg  [255:0] lowest_bit;
      reg  [7:0]   lowest;
      reg  [255:0] freed_bit;
      integer      group;
      integer      bit_index;

      // Lowest free bit, one-hot, found in every group of 16 at once and then
      // picked by the first group that has one
      always @* begin
        for (group = 0; group < 16; group = group + 1) begin
          group_free[group] = |free_map[group * 16 +: 16];
          index_in_group[group * 4 +: 4] = 4'd0;
          for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
            first_in_group[group * 16 + bit_index] = free_map[group * 16 + bit_index]
                                                   & ~|(free_map[group * 16 +: 16] & ((16'd1 << bit_index) - 16'd1));
            index_in_group[group * 4 +: 4] = index_in_group[group * 4 +: 4]
                                           | ({4{first_in_group[group * 16 + bit_index]}} & bit_index[3:0]);
          end
        end
        for (group = 0; group < 16; group = group + 1) begin
          group_first[group] = group_free[group] & ~|(group_free & ((16'd1 << group) - 16'd1));
        end
        lowest = 8'd0;
        for (group = 0; group < 16; group = group + 1) begin
          lowest = lowest | ({8{group_first[group]}} & {group[3:0], index_in_group[group * 4 +: 4]});
          for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
            lowest_bit[group * 16 + bit_index] = group_first[group] & first_in_group[group * 16 + bit_index];
          end
        end
      end

      always @* begin
        freed_bit = 256'd0;
        freed_bit[free_index[b * 8 +: 8]] = free_valid[b];
      end

      wire any_free = |group_free;
      wire refill = ready != 2'd2 && any_free;
      wire allocate = bank_write[b];
      wire [7:0] first_taken = ready == 2'd2 ? second : lowest;
      wire [7:0] first_kept = ready == 2'd0 ? lowest : first;
      wire [1:0] ready_kept = ready + {1'b0, refill};
      wire [1:0] ready_taken = ready_kept - 2'd1;

      // The bitmap leaves out the indices held ready, so the next one found
      // never repeats them.
      always @(posedge clk) begin
        if (!rst_n) begin
          free_map <= {{254{1'b1}}, 2'b00};
          first <= 8'd0;
          second <= 8'd1;
          ready <= 2'd2;
        end else begin
          free_map <= (free_map & ~({256{refill}} & lowest_bit)) | freed_bit;
          if (ready != 2'd2) begin
            second <= lowest;
          end
          if (allocate) begin
            first <= first_taken;
            ready <= ready_taken;
          end else begin
            first <= first_kept;
            ready <= ready_kept;
          end
        end
      end

      assign candidate_index[b * 8 +: 8] = first;
      assign candidate_valid[b] = ready != 2'd0;
    end
  endgenerate

  // Counts
  // The grants come late, so the banks written are counted from a copy of
  // the write registers kept here, and the frees from the drain's own count
  // of them, which keeps the wires from the banks off the adder.
  reg [7:0] park_banks;
  reg [3:0] parks;

  always @(posedge clk) begin
    if (!rst_n) begin
      park_banks <= 8'd0;
    end else begin
      park_banks <= bank_write;
    end
  end

  always @* begin
    parks = 4'd0;
    for (count_bank = 0; count_bank < 8; count_bank = count_bank + 1) begin
      parks = parks + {3'd0, park_banks[count_bank]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 12'd0;
      park_count <= 4'd0;
    end else begin
      occupancy <= occupancy + {8'd0, parks} - {10'd0, free_count};
      park_count <= parks;
    end
  end

endmodule
