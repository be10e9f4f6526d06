// Chain walkers and drain streams.
// Walker K takes the runs of stream K from the port mailboxes, round robin,
// and follows each chain one hop a cycle: the next location in the link word
// drives the next link SRAM address with no register between, and the bank
// reads the data SRAMs two edges after each link read. A walker that finds a
// link word not yet written stops reading that location until its written bit
// is set, so that the link write can get to the SRAM. Reads are issued only
// while the seven-entry output buffer has room for every read in flight.
module top_drain (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          test_enable,

  input  wire [7:0]    run_valid,
  input  wire [47:0]   run_queue,
  input  wire [87:0]   run_head,
  input  wire [39:0]   run_length,
  input  wire [7:0]    run_stream,
  input  wire [7:0]    run_tail,
  input  wire [127:0]  run_tail_side,
  output reg  [7:0]    run_credit,
  output reg  [7:0]    run_move,

  output wire [7:0]    run_end0_valid,
  output wire [47:0]   run_end0_queue,
  output wire [87:0]   run_end0_head,
  output wire [7:0]    run_end1_valid,
  output wire [47:0]   run_end1_queue,
  output wire [87:0]   run_end1_head,
  output wire [7:0]    run_accept0_valid,
  output wire [47:0]   run_accept0_queue,
  output wire [7:0]    run_accept1_valid,
  output wire [47:0]   run_accept1_queue,

  output wire          drain0_valid,
  output wire [255:0]  drain0_data,
  output wire [15:0]   drain0_side,
  input  wire          drain0_ready,
  output wire          drain1_valid,
  output wire [255:0]  drain1_data,
  output wire [15:0]   drain1_side,
  input  wire          drain1_ready,
  output reg  [1:0]    drain_count,

  input  wire [255:0]  link_word,
  input  wire [2047:0] read_data,
  input  wire [15:0]   read_walker,

  output reg  [15:0]   walk_hit,
  output wire          walk_first,
  output wire [15:0]   walk_index,
  output reg  [7:0]    free_valid,
  output reg  [63:0]   free_index,
  output reg  [1:0]    free_count,

  input  wire [7:0]    bank_written,
  input  wire [7:0]    issued_valid,
  input  wire [63:0]   issued_index
);

  // Run mailboxes
  reg  [7:0]   box_valid;
  wire [7:0]   box_take;
  wire [311:0] box_run;
  reg  [7:0]   box_stream;

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_box
      wire        box_clk;
      reg  [38:0] box;

      ccu_clock_gate u_gate (
        .clk         (clk),
        .enable      (run_valid[n]),
        .test_enable (test_enable),
        .gated_clk   (box_clk)
      );

      always @(posedge box_clk) begin
        box <= {run_tail[n], run_tail_side[n * 16 +: 16], run_queue[n * 6 +: 6], run_length[n * 5 +: 5], run_head[n * 11 +: 11]};
      end

      assign box_run[n * 39 +: 39] = box;
    end
  endgenerate

  // The partition sends a run only against its credit, so a loaded mailbox
  // is never taken in the same cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      box_valid <= 8'd0;
      run_credit <= 8'd0;
    end else begin
      box_valid <= (box_valid & ~box_take) | run_valid;
      run_credit <= box_take;
    end
  end

  always @(posedge clk) begin
    box_stream <= (box_stream & ~run_valid) | (run_stream & run_valid);
  end

  // Round robin pick, one-hot: the lowest offered port within the mask,
  // else the lowest offered port
  function [7:0] rotate_pick;
    input [7:0] offers;
    input [7:0] mask;
    reg   [7:0] upper;
    reg   [7:0] masked;
    integer     index;
    begin
      upper = offers & mask;
      masked = (upper != 8'd0) ? upper : offers;
      for (index = 0; index < 8; index = index + 1) begin
        rotate_pick[index] = masked[index] & ~|(masked & ((8'd1 << index) - 8'd1));
      end
    end
  endfunction

  function [7:0] ports_above;
    input [7:0] choice;
    integer     index;
    begin
      for (index = 0; index < 8; index = index + 1) begin
        ports_above[index] = |(choice & ((8'd1 << index) - 8'd1));
      end
    end
  endfunction

  function [2:0] port_of;
    input [7:0] choice;
    begin
      port_of = {|(choice & 8'hF0), |(choice & 8'hCC), |(choice & 8'hAA)};
    end
  endfunction

  // Walkers and their streams
  wire [1:0]   late_request;
  wire [15:0]  late_bank;
  wire [1:0]   early_request;
  wire [15:0]  early_bank;
  wire [15:0]  walker_index;
  wire [1:0]   hop_ok_out;
  wire [1:0]   grant;
  wire [1:0]   confirm;
  wire [21:0]  confirm_loc;
  wire [1:0]   drain_ready = {drain1_ready, drain0_ready};
  wire [1:0]   drain_valid;
  wire [511:0] drain_data;
  wire [31:0]  drain_side;
  wire [1:0]   drain_take;
  wire [15:0]  end_valid;
  wire [11:0]  end_queue;
  wire [21:0]  end_head;
  wire [15:0]  accept_valid;
  wire [11:0]  accept_queue;
  wire [15:0]  take_by_walker;
  wire [1:0]   walker_active;
  wire [1:0]   walker_found;

  genvar k;
  generate
    for (k = 0; k < 2; k = k + 1) begin : g_walker

      // Next run, picked round robin over the mailboxes of this stream one
      // cycle ahead, so that a run start does not wait for the pick. The pick
      // is made both for a cycle that takes the staged run and for one that
      // does not, and the late start selects.
      reg         found;
      reg  [2:0]  picked_port;
      reg  [7:0]  picked_choice;
      reg  [7:0]  after_mask;
      reg  [7:0]  turn_mask;
      reg  [38:0] picked;
      wire        start;

      wire [7:0] offered = box_valid & (k == 1 ? box_stream : ~box_stream);
      wire [7:0] offered_after = offered & ~picked_choice;
      wire [7:0] pick_choice = rotate_pick(offered, turn_mask);
      wire [7:0] after_choice = rotate_pick(offered_after, after_mask);
      wire       pick_found = |pick_choice;
      wire [2:0] pick_port = port_of(pick_choice);
      wire       after_found = |after_choice;
      wire [2:0] after_port = port_of(after_choice);

      // The picked port is kept also one-hot, and the ports after it as a
      // mask, so that the pick after a start needs no adder or decoder.
      always @(posedge clk) begin
        if (!rst_n) begin
          found <= 1'b0;
          picked_port <= 3'd0;
          picked_choice <= 8'd0;
          after_mask <= 8'd0;
          turn_mask <= 8'hFF;
        end else if (start) begin
          found <= after_found;
          picked_port <= after_port;
          picked_choice <= after_choice;
          after_mask <= ports_above(after_choice);
          turn_mask <= after_mask;
        end else begin
          found <= pick_found;
          picked_port <= pick_port;
          picked_choice <= pick_choice;
          after_mask <= ports_above(pick_choice);
        end
      end

      // Each pick selects its mailbox by its one-hot port
      reg  [38:0] pick_run;
      reg  [38:0] after_run;
      integer     box_index;

      always @* begin
        pick_run = 39'd0;
        after_run = 39'd0;
        for (box_index = 0; box_index < 8; box_index = box_index + 1) begin
          pick_run = pick_run | ({39{pick_choice[box_index]}} & box_run[box_index * 39 +: 39]);
          after_run = after_run | ({39{after_choice[box_index]}} & box_run[box_index * 39 +: 39]);
        end
      end

      // Both runs are registered, and the start of this cycle picks between
      // them after the registers, so that it never reaches the mailbox select.
      reg  [38:0] picked_after;
      reg  [38:0] picked_kept;
      reg         picked_from_after;

      always @(posedge clk) begin
        picked_after <= after_run;
        picked_kept <= pick_run;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          picked_from_after <= 1'b0;
        end else begin
          picked_from_after <= start;
        end
      end

      always @* begin
        picked = picked_from_after ? picked_after : picked_kept;
      end

      // Walk state
      reg         active;
      reg  [10:0] pointer;
      wire [7:0]  picked_bank = 8'd1 << picked[10:8];
      reg         read;
      reg  [4:0]  remain;
      reg  [2:0]  run_port;
      reg  [5:0]  run_queue_now;
      reg         run_tail_now;
      reg  [15:0] run_tail_side_now;
      reg         waiting;
      reg         heard;
      reg  [2:0]  used;

      // Hop just read
      // Each bank's next location is decoded to a one-hot bank before the
      // select by the walker's bank, which keeps a compare off the path from
      // one link SRAM to the next, and the walker's own bank is kept one-hot
      // beside its pointer. The valid bit and the spare bits of the
      // link word are not used: the written bit of the location tells whether
      // the word is current.
      reg  [7:0]  pointer_bank;
      reg  [7:0]  next_bank;
      reg  [7:0]  follow_bank;
      reg  [10:0] link_next;
      reg  [15:0] link_side;
      wire [7:0]  follow_source;
      integer     source;

      always @* begin
        next_bank = 8'd0;
        follow_bank = 8'd0;
        link_next = 11'd0;
        link_side = 16'd0;
        for (source = 0; source < 8; source = source + 1) begin
          next_bank = next_bank | ({8{pointer_bank[source]}} & (8'd1 << link_word[source * 32 + 24 +: 3]));
          follow_bank = follow_bank | ({8{follow_source[source]}} & (8'd1 << link_word[source * 32 + 24 +: 3]));
          link_next = link_next | ({11{pointer_bank[source]}} & link_word[source * 32 + 16 +: 11]);
          link_side = link_side | ({16{pointer_bank[source]}} & link_word[source * 32 +: 16]);
        end
      end

      wire        current = |(pointer_bank & bank_written);
      wire        last = remain == 5'd1;
      wire        tail_hop = last & run_tail_now;
      wire        hop_ok = active & read & (current | tail_hop);
      wire        stale = active & read & ~hop_ok;
      wire        advance = hop_ok & ~last;
      wire        finishing = hop_ok & last;
      assign start = (~active | finishing) & found;
      wire        room = used != 3'd7;

      // A walker that found a stale word asks again only once its bank has
      // issued the link write to its location.
      reg         write_seen;
      integer     issued_bank;

      always @* begin
        write_seen = 1'b0;
        for (issued_bank = 0; issued_bank < 8; issued_bank = issued_bank + 1) begin
          write_seen = write_seen | (pointer_bank[issued_bank] & issued_valid[issued_bank]
                                     & issued_index[issued_bank * 8 +: 8] == pointer[7:0]);
        end
      end

      // Requests
      // A walker whose read has come back asks for the next location (or the
      // next run's head after the last hop) only if the hop is good, and the
      // written bit behind that comes late. That request is kept apart from
      // the one of a walker with no read back, which comes from registers,
      // so that the hop only enables its banks at the end. Its index does not
      // depend on the hop, because without the hop there is no request.
      wire        start_idle = ~active & found;
      wire        retry_idle = active & ~read & (~waiting | heard);
      wire        next_run = read | ~active;

      // The request to the next location's bank is enabled in the source
      // select, from registers, ahead of the link word.
      assign follow_source = pointer_bank & {8{read & room & ~last}};
      assign late_request[k] = read & room & (~last | found);
      assign late_bank[k * 8 +: 8] = follow_bank | ({8{read & room & last & found}} & picked_bank);
      assign early_request[k] = room & (start_idle | retry_idle);
      assign early_bank[k * 8 +: 8] = {8{room}} & (start_idle ? picked_bank : {8{retry_idle}} & pointer_bank);
      assign walker_index[k * 8 +: 8] = (read & ~last) ? link_next[7:0] : next_run ? picked[7:0] : pointer[7:0];
      assign hop_ok_out[k] = hop_ok;
      assign take_by_walker[k * 8 +: 8] = start ? picked_choice : 8'd0;
      assign walker_active[k] = active;
      assign walker_found[k] = found;

      always @(posedge clk) begin
        if (!rst_n) begin
          active <= 1'b0;
          pointer <= 11'd0;
          pointer_bank <= 8'd1;
          read <= 1'b0;
          remain <= 5'd0;
          waiting <= 1'b0;
          heard <= 1'b0;
        end else begin
          read <= grant[k];
          heard <= ~stale & (heard | write_seen);
          if (start) begin
            active <= 1'b1;
            pointer <= picked[10:0];
            pointer_bank <= picked_bank;
            remain <= picked[15:11];
            waiting <= 1'b0;
          end else if (advance) begin
            pointer <= link_next;
            pointer_bank <= next_bank;
            remain <= remain - 5'd1;
            waiting <= 1'b0;
          end else if (finishing) begin
            active <= 1'b0;
            waiting <= 1'b0;
          end else if (stale) begin
            waiting <= 1'b1;
          end
        end
      end

      always @(posedge clk) begin
        if (start) begin
          run_port <= picked_port;
          run_queue_now <= picked[21:16];
          run_tail_side_now <= picked[37:22];
          run_tail_now <= picked[38];
        end
      end

      // Output buffer room: reads granted, less stale reads, less flits
      // taken. The grant comes late, so it selects at the end.
      wire [2:0] used_kept = used - {2'b00, stale} - {2'b00, drain_take[k]};

      always @(posedge clk) begin
        if (!rst_n) begin
          used <= 3'd0;
        end else if (grant[k]) begin
          used <= used_kept + 3'd1;
        end else begin
          used <= used_kept;
        end
      end

      // Run end report
      reg  [7:0]  end_port;
      reg  [5:0]  end_queue_now;
      reg  [10:0] end_head_now;

      always @(posedge clk) begin
        if (!rst_n) begin
          end_port <= 8'd0;
          end_queue_now <= 6'd0;
          end_head_now <= 11'd0;
        end else begin
          end_port <= finishing ? (8'd1 << run_port) : 8'd0;
          if (finishing) begin
            end_queue_now <= run_queue_now;
            end_head_now <= run_tail_now ? 11'd0 : link_next;
          end
        end
      end

      assign end_valid[k * 8 +: 8] = end_port;
      assign end_queue[k * 6 +: 6] = end_queue_now;
      assign end_head[k * 11 +: 11] = end_head_now;

      // Hop pipeline to the data capture
      reg         hop1_valid;
      reg  [10:0] hop1_loc;
      reg  [15:0] hop1_side;
      reg  [5:0]  hop1_queue;
      reg  [2:0]  hop1_port;
      reg         hop1_last;
      reg         hop_valid;
      reg  [15:0] hop_side;
      reg  [5:0]  hop_queue;
      reg  [2:0]  hop_port;
      reg         hop_last;
      reg         land_valid;
      reg  [15:0] land_side;
      reg  [5:0]  land_queue;
      reg  [2:0]  land_port;
      reg         land_last;

      always @(posedge clk) begin
        if (!rst_n) begin
          hop1_valid <= 1'b0;
          hop_valid <= 1'b0;
          land_valid <= 1'b0;
        end else begin
          hop1_valid <= hop_ok;
          hop_valid <= hop1_valid;
          land_valid <= hop_valid;
        end
      end

      always @(posedge clk) begin
        if (hop_ok) begin
          hop1_loc <= pointer;
          hop1_side <= tail_hop ? run_tail_side_now : link_side;
          hop1_queue <= run_queue_now;
          hop1_port <= run_port;
          hop1_last <= last;
        end
        if (hop1_valid) begin
          hop_side <= hop1_side;
          hop_queue <= hop1_queue;
          hop_port <= hop1_port;
          hop_last <= hop1_last;
        end
        if (hop_valid) begin
          land_side <= hop_side;
          land_queue <= hop_queue;
          land_port <= hop_port;
          land_last <= hop_last;
        end
      end

      assign confirm[k] = hop1_valid;
      assign confirm_loc[k * 11 +: 11] = hop1_loc;

      // Data of this walker's read
      // Each bank registers its read data and which walker it is for, so the
      // data is gated at every bank by a register of its own and the banks
      // are ORed, with no bank select fanned out over the word.
      reg  [255:0] walker_data;
      integer      data_bank;

      always @* begin
        walker_data = 256'd0;
        for (data_bank = 0; data_bank < 8; data_bank = data_bank + 1) begin
          walker_data = walker_data | ({256{read_walker[data_bank * 2 + k]}} & read_data[data_bank * 256 +: 256]);
        end
      end

      // Output buffer: output register and six entries behind it
      wire [281:0] arriving = {land_last, land_port, land_queue, land_side, walker_data};
      wire         ready = drain_ready[k];
      reg          out_valid;
      reg  [281:0] out_flit;
      reg  [2:0]   fifo_write;
      reg  [2:0]   fifo_read;
      reg  [2:0]   fifo_count;

      wire         fifo_empty = fifo_count == 3'd0;
      wire         out_free = ~out_valid | ready;
      wire         bypass = fifo_empty & land_valid & out_free;
      wire         push = land_valid & ~bypass;
      wire         pop = out_free & ~fifo_empty;
      wire         out_load = out_free & (~fifo_empty | land_valid);
      wire         take = out_valid & ready;

      // An arriving flit is written at the free slot even when it goes
      // straight to the output register, which keeps ready off the slot gates.
      wire [281:0] slot_flit [0:5];

      genvar e;
      for (e = 0; e < 6; e = e + 1) begin : g_slot
        wire         slot_clk;
        reg  [281:0] slot;

        ccu_clock_gate u_gate (
          .clk         (clk),
          .enable      (land_valid && fifo_write == e),
          .test_enable (test_enable),
          .gated_clk   (slot_clk)
        );

        always @(posedge slot_clk) begin
          slot <= arriving;
        end

        assign slot_flit[e] = slot;
      end

      wire out_clk;

      ccu_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (test_enable),
        .gated_clk   (out_clk)
      );

      reg [281:0] fifo_head;

      always @* begin
        case (fifo_read)
          3'd0:    fifo_head = slot_flit[0];
          3'd1:    fifo_head = slot_flit[1];
          3'd2:    fifo_head = slot_flit[2];
          3'd3:    fifo_head = slot_flit[3];
          3'd4:    fifo_head = slot_flit[4];
          default: fifo_head = slot_flit[5];
        endcase
      end

      always @(posedge out_clk) begin
        out_flit <= fifo_empty ? arriving : fifo_head;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
          fifo_write <= 3'd0;
          fifo_read <= 3'd0;
          fifo_count <= 3'd0;
        end else begin
          out_valid <= out_load | (out_valid & ~ready);
          if (push) begin
            fifo_write <= (fifo_write == 3'd5) ? 3'd0 : fifo_write + 3'd1;
          end
          if (pop) begin
            fifo_read <= (fifo_read == 3'd5) ? 3'd0 : fifo_read + 3'd1;
          end
          fifo_count <= fifo_count + {2'b00, push} - {2'b00, pop};
        end
      end

      assign drain_valid[k] = out_valid;
      assign drain_data[k * 256 +: 256] = out_flit[255:0];
      assign drain_side[k * 16 +: 16] = out_flit[271:256];
      assign drain_take[k] = take;

      // Run accept report
      reg [7:0] accept_port;
      reg [5:0] accept_queue_now;

      always @(posedge clk) begin
        if (!rst_n) begin
          accept_port <= 8'd0;
          accept_queue_now <= 6'd0;
        end else begin
          accept_port <= (take & out_flit[281]) ? (8'd1 << out_flit[280:278]) : 8'd0;
          if (take & out_flit[281]) begin
            accept_queue_now <= out_flit[277:272];
          end
        end
      end

      assign accept_valid[k * 8 +: 8] = accept_port;
      assign accept_queue[k * 6 +: 6] = accept_queue_now;
    end
  endgenerate

  assign box_take = take_by_walker[7:0] | take_by_walker[15:8];

  // Stream balance
  // A port cannot see the other ports' backlogs, so the top asks one port at
  // a time to move, with the credit of a run that waited for its walker:
  // when that walker has served two ports more than the other in the last
  // 128 cycles, or the other walker has stood idle for 32. The port's count
  // goes to the other walker at once, and no move follows until the counts
  // are registered again, or for 48 cycles on the idle rule.
  localparam SEEN_LIMIT = 7'd127;
  localparam IDLE_LIMIT = 5'd31;
  localparam IDLE_HOLD = 6'd48;

  reg  [15:0] take_q;
  reg  [6:0]  seen [0:15];
  reg  [3:0]  served [0:1];
  reg  [1:0]  crowded;
  reg  [4:0]  idle [0:1];
  reg  [5:0]  idle_hold;
  reg         moved;
  integer     slot;
  integer     walker;
  integer     counted;

  wire        settling = |run_move | moved;
  wire [1:0]  waited = walker_active & {|take_by_walker[15:8], |take_by_walker[7:0]};
  wire [1:0]  idle_other = {idle[0] == IDLE_LIMIT, idle[1] == IDLE_LIMIT} & {2{idle_hold == 6'd0}};
  wire [1:0]  move_from = waited & {2{~settling}} & (crowded | idle_other);

  always @(posedge clk) begin
    if (!rst_n) begin
      run_move <= 8'd0;
      take_q <= 16'd0;
      moved <= 1'b0;
    end else begin
      run_move <= (take_by_walker[7:0] & {8{move_from[0]}}) | (take_by_walker[15:8] & {8{move_from[1]}});
      take_q <= take_by_walker;
      moved <= |run_move;
    end
  end

  always @(posedge clk) begin
    for (slot = 0; slot < 16; slot = slot + 1) begin
      if (!rst_n || (take_q[slot] && run_move[slot % 8])) begin
        seen[slot] <= SEEN_LIMIT;
      end else if (take_q[slot] || (take_q[slot ^ 8] && run_move[slot % 8])) begin
        seen[slot] <= 7'd0;
      end else if (seen[slot] != SEEN_LIMIT) begin
        seen[slot] <= seen[slot] + 7'd1;
      end
    end
  end

  always @* begin
    for (walker = 0; walker < 2; walker = walker + 1) begin
      served[walker] = 4'd0;
      for (counted = 0; counted < 8; counted = counted + 1) begin
        served[walker] = served[walker] + {3'd0, seen[walker * 8 + counted] != SEEN_LIMIT};
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      crowded <= 2'b00;
    end else begin
      crowded <= {served[1] >= served[0] + 4'd2, served[0] >= served[1] + 4'd2};
    end
  end

  always @(posedge clk) begin
    for (walker = 0; walker < 2; walker = walker + 1) begin
      if (!rst_n || walker_active[walker] || walker_found[walker]) begin
        idle[walker] <= 5'd0;
      end else if (idle[walker] != IDLE_LIMIT) begin
        idle[walker] <= idle[walker] + 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      idle_hold <= 6'd0;
    end else if (|run_move) begin
      idle_hold <= IDLE_HOLD;
    end else if (idle_hold != 6'd0) begin
      idle_hold <= idle_hold - 6'd1;
    end
  end

  // Walker priority on one link SRAM
  // A walker that lost the previous meeting goes first, and a tie alternates,
  // both from registers. The hop of a walker with a read back comes late,
  // so the meeting of the two walkers is worked out for every pair of hop
  // outcomes and the hops select last. Each bank gets both hits and the
  // priority, and picks its address itself.
  reg         toggle;
  reg  [1:0]  lost;
  reg  [7:0]  hit0;
  reg  [7:0]  hit1;
  integer     bank;

  wire       tie = lost[0] == lost[1];
  wire       first0 = (lost[0] & ~lost[1]) | (tie & ~toggle);
  wire [7:0] late0 = late_bank[7:0];
  wire [7:0] late1 = late_bank[15:8];
  wire [7:0] early0 = early_bank[7:0];
  wire [7:0] early1 = early_bank[15:8];
  wire       meet_none = |(early0 & early1);
  wire       meet_first = |((late0 | early0) & early1);
  wire       meet_second = |(early0 & (late1 | early1));
  wire       meet_both = |((late0 | early0) & (late1 | early1));
  wire       collide = hop_ok_out[0] ? (hop_ok_out[1] ? meet_both : meet_first)
                                     : (hop_ok_out[1] ? meet_second : meet_none);
  wire       request0 = (hop_ok_out[0] & late_request[0]) | early_request[0];
  wire       request1 = (hop_ok_out[1] & late_request[1]) | early_request[1];

  always @* begin
    for (bank = 0; bank < 8; bank = bank + 1) begin
      hit0[bank] = (hop_ok_out[0] & late0[bank]) | early0[bank];
      hit1[bank] = (hop_ok_out[1] & late1[bank]) | early1[bank];
      walk_hit[bank * 2] = hit0[bank];
      walk_hit[bank * 2 + 1] = hit1[bank];
    end
  end

  assign walk_first = first0;
  assign walk_index = walker_index;
  assign grant[0] = request0 & ~(collide & ~first0);
  assign grant[1] = request1 & ~(collide & first0);

  always @(posedge clk) begin
    if (!rst_n) begin
      toggle <= 1'b0;
      lost <= 2'b00;
    end else begin
      lost <= {request1 & ~grant[1], request0 & ~grant[0]};
      if (collide & tie) begin
        toggle <= ~toggle;
      end
    end
  end

  // Drained locations go back to the free bitmaps as their data reads issue
  integer free_bank;

  always @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 8'd0;
      free_index <= 64'd0;
      free_count <= 2'd0;
    end else begin
      free_count <= {confirm[0] & confirm[1], confirm[0] ^ confirm[1]};
      for (free_bank = 0; free_bank < 8; free_bank = free_bank + 1) begin
        free_valid[free_bank] <= 1'b0;
        if (confirm[0] && confirm_loc[10:8] == free_bank[2:0]) begin
          free_valid[free_bank] <= 1'b1;
          free_index[free_bank * 8 +: 8] <= confirm_loc[7:0];
        end
        if (confirm[1] && confirm_loc[21:19] == free_bank[2:0]) begin
          free_valid[free_bank] <= 1'b1;
          free_index[free_bank * 8 +: 8] <= confirm_loc[18:11];
        end
      end
    end
  end


  // Reports and outputs
  assign run_end0_valid = end_valid[7:0];
  assign run_end0_queue = {8{end_queue[5:0]}};
  assign run_end0_head = {8{end_head[10:0]}};
  assign run_end1_valid = end_valid[15:8];
  assign run_end1_queue = {8{end_queue[11:6]}};
  assign run_end1_head = {8{end_head[21:11]}};
  assign run_accept0_valid = accept_valid[7:0];
  assign run_accept0_queue = {8{accept_queue[5:0]}};
  assign run_accept1_valid = accept_valid[15:8];
  assign run_accept1_queue = {8{accept_queue[11:6]}};

  assign drain0_valid = drain_valid[0];
  assign drain0_data = drain_data[255:0];
  assign drain0_side = drain_side[15:0];
  assign drain1_valid = drain_valid[1];
  assign drain1_data = drain_data[511:256];
  assign drain1_side = drain_side[31:16];

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= 2'd0;
    end else begin
      drain_count <= {drain_take[0] & drain_take[1], drain_take[0] ^ drain_take[1]};
    end
  end

endmodule
