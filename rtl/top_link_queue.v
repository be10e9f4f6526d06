// Link writes from the partitions on their way to the link SRAMs.
// Each port has a four-entry queue, whose room the allocator reserves when a
// park with a link gets its bank, and each bank a two-entry stage, filled
// round robin from the queue heads of its window, that writes the SRAM in a
// cycle no walker claims. A bit per location tells the walkers whether its
// link word has been written since the location was last parked into.
module top_link_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,

  input  wire [7:0]   link_valid,
  input  wire [87:0]  link_addr,
  input  wire [87:0]  link_next,
  input  wire [127:0] link_side,

  output reg  [7:0]   popped,

  output wire [7:0]   stage_valid,
  output wire [63:0]  stage_index,
  output wire [255:0] stage_word,
  input  wire [7:0]   stage_done,

  input  wire [7:0]   clear_valid,
  input  wire [63:0]  clear_index,

  input  wire [15:0]  walk_hit,
  input  wire         walk_first,
  input  wire [15:0]  walk_index,
  output reg  [7:0]   bank_written,
  output wire [7:0]   issued_valid,
  output wire [63:0]  issued_index
);

  // Port queues
  wire [7:0]   head_valid;
  wire [63:0]  head_banks;
  wire [63:0]  head_index;
  wire [215:0] head_word;
  wire [7:0]   pop;

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_port
      reg  [1:0] write_pointer;
      reg  [1:0] read_pointer;
      reg  [2:0] stored;
      reg        head_ready;
      reg  [7:0] head_bank;
      reg  [2:0] bank_of [0:3];

      wire       push = link_valid[n];
      wire       take = pop[n];
      wire [2:0] stored_pushed = stored + {2'b00, push};
      wire [1:0] read_after = read_pointer + 2'd1;
      wire [7:0] arriving_bank = 8'd1 << link_addr[n * 11 + 8 +: 3];

      // The head's bank is kept decoded, and the late pop selects it last.
      always @(posedge clk) begin
        if (!rst_n) begin
          write_pointer <= 2'd0;
          read_pointer <= 2'd0;
          stored <= 3'd0;
          head_ready <= 1'b0;
          head_bank <= 8'd0;
        end else begin
          if (push) begin
            write_pointer <= write_pointer + 2'd1;
            bank_of[write_pointer] <= link_addr[n * 11 + 8 +: 3];
          end
          if (take) begin
            read_pointer <= read_after;
            stored <= stored_pushed - 3'd1;
            head_ready <= stored_pushed > 3'd1;
            head_bank <= stored > 3'd1 ? 8'd1 << bank_of[read_after] : arriving_bank;
          end else begin
            stored <= stored_pushed;
            head_ready <= stored_pushed != 3'd0;
            head_bank <= stored == 3'd0 ? arriving_bank : head_bank;
          end
        end
      end

      wire [34:0] entry_in = {link_addr[n * 11 +: 8], link_next[n * 11 +: 11], link_side[n * 16 +: 16]};
      wire [34:0] entry_out [0:3];

      genvar e;
      for (e = 0; e < 4; e = e + 1) begin : g_entry
        wire        entry_clk;
        reg  [34:0] entry;

        ccu_clock_gate u_gate (
          .clk         (clk),
          .enable      (push && write_pointer == e),
          .test_enable (test_enable),
          .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry <= entry_in;
        end

        assign entry_out[e] = entry;
      end

      wire [34:0] head = entry_out[read_pointer];

      assign head_valid[n] = head_ready;
      assign head_banks[n * 8 +: 8] = head_bank;
      assign head_index[n * 8 +: 8] = head[34:27];
      assign head_word[n * 27 +: 27] = head[26:0];
    end
  endgenerate

  // Bank stages
  wire [39:0] accept_slot;
  wire [7:0]  set_valid;
  wire [63:0] set_index;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_stage
      reg  [2:0] turn;
      reg        write_pointer;
      reg        read_pointer;
      reg  [1:0] count;
      reg  [7:0] offer;
      reg  [7:0] pick;
      reg  [2:0] picked_slot;
      reg  [7:0] picked_index;
      reg  [26:0] picked_word;
      reg        found;
      integer    offer_slot;
      integer    offer_source;
      integer    step;
      reg  [2:0] turn_slot;
      integer    pick_slot;
      integer    pick_source;

      // Offers from the window, slot k is port b+k-2
      always @* begin
        offer = 8'd0;
        for (offer_slot = 0; offer_slot < 5; offer_slot = offer_slot + 1) begin
          offer_source = b + offer_slot - 2;
          if (offer_source >= 0 && offer_source < 8) begin
            offer[offer_slot] = head_valid[offer_source] & head_banks[offer_source * 8 + b];
          end
        end
      end

      // Round robin from turn
      always @* begin
        pick = 8'd0;
        found = 1'b0;
        picked_slot = 3'd0;
        turn_slot = turn;
        for (step = 0; step < 5; step = step + 1) begin
          if (!found && offer[turn_slot]) begin
            found = 1'b1;
            pick[turn_slot] = 1'b1;
            picked_slot = turn_slot;
          end
          turn_slot = (turn_slot == 3'd4) ? 3'd0 : turn_slot + 3'd1;
        end
      end

      always @* begin
        picked_index = 8'd0;
        picked_word = 27'd0;
        for (pick_slot = 0; pick_slot < 5; pick_slot = pick_slot + 1) begin
          pick_source = b + pick_slot - 2;
          if (pick_source >= 0 && pick_source < 8 && pick[pick_slot]) begin
            picked_index = head_index[pick_source * 8 +: 8];
            picked_word = head_word[pick_source * 27 +: 27];
          end
        end
      end

      wire accept = found && count != 2'd2;
      wire issue = stage_done[b];
      wire [1:0] count_accepted = count + {1'b0, accept};

      assign accept_slot[b * 5 +: 5] = accept ? pick[4:0] : 5'd0;

      always @(posedge clk) begin
        if (!rst_n) begin
          turn <= 3'd0;
          write_pointer <= 1'b0;
          read_pointer <= 1'b0;
          count <= 2'd0;
        end else begin
          if (accept) begin
            write_pointer <= ~write_pointer;
            turn <= (picked_slot == 3'd4) ? 3'd0 : picked_slot + 3'd1;
          end
          if (issue) begin
            read_pointer <= ~read_pointer;
            count <= count_accepted - 2'd1;
          end else begin
            count <= count_accepted;
          end
        end
      end

      wire [34:0] entry_in = {picked_index, picked_word};
      wire [34:0] entry_out [0:1];

      genvar e;
      for (e = 0; e < 2; e = e + 1) begin : g_entry
        wire        entry_clk;
        reg  [34:0] entry;

        ccu_clock_gate u_gate (
          .clk         (clk),
          .enable      (accept && write_pointer == e),
          .test_enable (test_enable),
          .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry <= entry_in;
        end

        assign entry_out[e] = entry;
      end

      wire [34:0] head = entry_out[read_pointer];

      assign stage_valid[b] = count != 2'd0;
      assign stage_index[b * 8 +: 8] = head[34:27];
      assign stage_word[b * 32 +: 32] = {1'b1, 4'b0000, head[26:0]};

      // Issued write, applied to the written bits at the next edge and shown to
      // a walker that waits for it
      reg       done;
      reg [7:0] done_index;

      always @(posedge clk) begin
        if (!rst_n) begin
          done <= 1'b0;
          done_index <= 8'd0;
        end else begin
          done <= issue;
          if (issue) begin
            done_index <= head[34:27];
          end
        end
      end

      assign set_valid[b] = done;
      assign set_index[b * 8 +: 8] = done_index;
    end
  endgenerate

  // Pop a port queue when its head's bank takes it
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_pop
      reg     taken;
      integer slot;
      integer bank;

      always @* begin
        taken = 1'b0;
        for (slot = 0; slot < 5; slot = slot + 1) begin
          bank = n - slot + 2;
          if (bank >= 0 && bank < 8) begin
            taken = taken | accept_slot[bank * 5 + slot];
          end
        end
      end

      assign pop[n] = taken;
    end
  endgenerate

  // Pops for the allocator's count of claims
  always @(posedge clk) begin
    if (!rst_n) begin
      popped <= 8'd0;
    end else begin
      popped <= pop;
    end
  end

  // Written bits
  // A location is cleared when its park writes the data SRAMs, which is
  // always several cycles ahead of the link write that names it.
  reg [2047:0] written;
  integer      location;

  always @(posedge clk) begin
    for (location = 0; location < 2048; location = location + 1) begin
      if (set_valid[location / 256] && set_index[(location / 256) * 8 +: 8] == location[7:0]) begin
        written[location] <= 1'b1;
      end else if (clear_valid[location / 256] && clear_index[(location / 256) * 8 +: 8] == location[7:0]) begin
        written[location] <= 1'b0;
      end
    end
  end

  // Written bit of each bank's last link read
  // The link SRAM address is kept decoded in two halves, so that the bit is
  // picked by a plain AND-OR and is ready with the link word. Each walker's
  // index is decoded once, and the bank's walker select picks the decoded
  // halves in every cycle, because the select comes too late for an enable.
  // They are used only with look_valid.
  wire [15:0]  walker_high [0:1];
  wire [15:0]  walker_low [0:1];
  reg  [7:0]   look_valid;
  reg  [127:0] look_high;
  reg  [511:0] look_low;
  reg  [127:0] look_row;
  integer      look_copy;
  integer      look_bank;
  integer      look_bit;

  assign walker_high[0] = 16'd1 << walk_index[7:4];
  assign walker_low[0] = 16'd1 << walk_index[3:0];
  assign walker_high[1] = 16'd1 << walk_index[15:12];
  assign walker_low[1] = 16'd1 << walk_index[11:8];

  always @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 8'd0;
    end else begin
      for (look_bank = 0; look_bank < 8; look_bank = look_bank + 1) begin
        look_valid[look_bank] <= |walk_hit[look_bank * 2 +: 2];
      end
    end
  end

  // The low half is kept four times, one copy for every four rows, to cut
  // its fan-out at the start of the lookup.
  always @(posedge clk) begin
    for (look_bank = 0; look_bank < 8; look_bank = look_bank + 1) begin
      if (walk_hit[look_bank * 2] & (walk_first | ~walk_hit[look_bank * 2 + 1])) begin
        look_high[look_bank * 16 +: 16] <= walker_high[0];
        for (look_copy = 0; look_copy < 4; look_copy = look_copy + 1) begin
          look_low[look_bank * 64 + look_copy * 16 +: 16] <= walker_low[0];
        end
      end else begin
        look_high[look_bank * 16 +: 16] <= walker_high[1];
        for (look_copy = 0; look_copy < 4; look_copy = look_copy + 1) begin
          look_low[look_bank * 64 + look_copy * 16 +: 16] <= walker_low[1];
        end
      end
    end
  end

  // Row by the low half, then bank bit by the high half
  always @* begin
    for (look_bank = 0; look_bank < 8; look_bank = look_bank + 1) begin
      for (look_bit = 0; look_bit < 16; look_bit = look_bit + 1) begin
        look_row[look_bank * 16 + look_bit] = |(look_low[look_bank * 64 + (look_bit / 4) * 16 +: 16]
                                                & written[look_bank * 256 + look_bit * 16 +: 16]);
      end
      bank_written[look_bank] = look_valid[look_bank] & |(look_high[look_bank * 16 +: 16] & look_row[look_bank * 16 +: 16]);
    end
  end

  assign issued_valid = set_valid;
  assign issued_index = set_index;

endmodule
