// Reference model of ccu_top at its ports: exact order and counts, levels and rates within a window
package ccu_model;

  localparam int PORTS = 8;
  localparam int DESTINATIONS = 64;
  localparam int CREDITS = 16;
  localparam int BUCKET_FULL = 512;
  localparam int FLIT_COST = 32;

  // Marker in data[63:48] of every flit that the bench sends, scrambled
  // with the sequence number so that no data bit is the same in every flit
  localparam bit [15:0] FLIT_MARK = 16'h5EED;
  localparam bit [15:0] JUNK_MARK = 16'hBAD0;

  function automatic bit [15:0] mark_of(bit [31:0] seq, bit [2:0] port);
    bit [31:0] mixed = {seq[28:0], port} * 32'h9E37_79B1;
    return FLIT_MARK ^ mixed[31:16];
  endfunction

  // reset classes that may drop outstanding flits
  localparam int LOSS_NONE = 0;
  localparam int LOSS_CORE = 1;
  localparam int LOSS_RX = 2;
  localparam int LOSS_ANY = 3;

  // Repeatable generator, the same in every simulator
  class ccu_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % limit);
    endfunction

    function bit chance(int per_thousand);
      return below(1000) < per_thousand;
    endfunction

    function bit [255:0] wide();
      bit [255:0] value;
      for (int word = 0; word < 8; word++) begin
        value[word*32 +: 32] = next();
      end
      return value;
    endfunction
  endclass

  class ccu_flit;
    bit [255:0] data;
    bit [15:0] side;
    int port;
    int dest;
    int unsigned seq;
    int loss_event;
    bit loss_checked;
  endclass

  // Expected flits per (port, destination), in arrival order
  class ccu_scoreboard;
    ccu_flit expected[PORTS][DESTINATIONS][$];
    longint last_cycle[PORTS][DESTINATIONS];
    int last_exit[PORTS][DESTINATIONS];
    int unsigned next_seq[PORTS];
    int outstanding;
    int sent_count[PORTS];
    int taken_count[PORTS];
    int lost_count[PORTS];
    int forward_count[PORTS][DESTINATIONS];
    int drain_count[PORTS][DESTINATIONS];

    // one entry per reset event and port: the sequence numbers seen on
    // each side of the cut, for the rule that the reset keeps
    int event_kind[$];
    int event_port[$];
    longint event_lost_min[$][PORTS];
    longint event_lost_max[$][PORTS];
    longint event_kept_min[$][PORTS];
    longint event_kept_max[$][PORTS];

    function new();
      outstanding = 0;
      for (int port = 0; port < PORTS; port++) begin
        next_seq[port] = 0;
        sent_count[port] = 0;
        taken_count[port] = 0;
        lost_count[port] = 0;
        for (int dest = 0; dest < DESTINATIONS; dest++) begin
          last_cycle[port][dest] = -1;
          last_exit[port][dest] = -1;
          forward_count[port][dest] = 0;
          drain_count[port][dest] = 0;
        end
      end
      void'(new_event(LOSS_NONE, -1));
    endfunction

    function ccu_flit make(int port, int dest, bit sop, bit eop, ccu_random random);
      ccu_flit flit = new();
      bit [15:0] user;
      flit.port = port;
      flit.dest = dest;
      flit.seq = next_seq[port];
      next_seq[port]++;
      flit.data = random.wide();
      flit.data[31:0] = flit.seq;
      flit.data[34:32] = port[2:0];
      flit.data[40:35] = dest[5:0];
      flit.data[63:48] = mark_of(flit.seq, port[2:0]);
      user = random.next();
      flit.side = {user[7:0], eop, sop, dest[5:0]};
      flit.loss_event = 0;
      flit.loss_checked = 0;
      return flit;
    endfunction

    function void add(ccu_flit flit);
      expected[flit.port][flit.dest].push_back(flit);
      outstanding++;
      sent_count[flit.port]++;
    endfunction

    function int new_event(int kind, int port);
      longint lost_min[PORTS];
      longint lost_max[PORTS];
      longint kept_min[PORTS];
      longint kept_max[PORTS];
      for (int index = 0; index < PORTS; index++) begin
        lost_min[index] = 64'sh7FFF_FFFF_FFFF;
        lost_max[index] = -1;
        kept_min[index] = 64'sh7FFF_FFFF_FFFF;
        kept_max[index] = -1;
      end
      event_kind.push_back(kind);
      event_port.push_back(port);
      event_lost_min.push_back(lost_min);
      event_lost_max.push_back(lost_max);
      event_kept_min.push_back(kept_min);
      event_kept_max.push_back(kept_max);
      return event_kind.size() - 1;
    endfunction

    // Mark every outstanding flit of one port (or all, port -1) as one that
    // the reset may drop. A flit caught by two different resets is free.
    function void reset_event(int kind, int port);
      int number = new_event(kind, port);
      for (int source = 0; source < PORTS; source++) begin
        if (port >= 0 && source != port) begin
          continue;
        end
        for (int dest = 0; dest < DESTINATIONS; dest++) begin
          for (int index = 0; index < expected[source][dest].size(); index++) begin
            ccu_flit flit = expected[source][dest][index];
            if (flit.loss_event == 0) begin
              flit.loss_event = number;
            end else if (event_kind[flit.loss_event] != kind) begin
              flit.loss_event = new_event(LOSS_ANY, source);
            end else begin
              flit.loss_event = number;
            end
          end
        end
      end
    endfunction

    function void note_loss(ccu_flit flit, bit kept);
      int number = flit.loss_event;
      longint seq = flit.seq;
      if (kept) begin
        if (seq < event_kept_min[number][flit.port]) event_kept_min[number][flit.port] = seq;
        if (seq > event_kept_max[number][flit.port]) event_kept_max[number][flit.port] = seq;
      end else begin
        if (seq < event_lost_min[number][flit.port]) event_lost_min[number][flit.port] = seq;
        if (seq > event_lost_max[number][flit.port]) event_lost_max[number][flit.port] = seq;
      end
    endfunction

    // A flit taken at an exit. exit_port is the port of xbarN, or -1 for a
    // drain stream. Returns an empty string or the fault.
    function string take(int exit_port, int exit_id, bit [255:0] data, bit [15:0] side, longint cycle);
      int port;
      int dest;
      int depth;
      string where;
      where = exit_port >= 0 ? $sformatf("xbar%0d", exit_port) : $sformatf("drain%0d", exit_id - PORTS);
      if (data[63:48] != mark_of(data[31:0], data[34:32]) && data[63:48] == JUNK_MARK) begin
        return $sformatf("%s carries a flit that was presented during a reset (port %0d seq %0d)",
                         where, data[34:32], data[31:0]);
      end
      if (data[63:48] != mark_of(data[31:0], data[34:32])) begin
        return $sformatf("%s carries an unknown flit (data[63:0] %h side %h)", where, data[63:0], side);
      end
      port = data[34:32];
      dest = side[5:0];
      if (exit_port >= 0 && port != exit_port) begin
        return $sformatf("%s carries a flit of port %0d (seq %0d)", where, port, data[31:0]);
      end
      depth = -1;
      for (int index = 0; index < expected[port][dest].size(); index++) begin
        ccu_flit flit = expected[port][dest][index];
        if (flit.data == data && flit.side == side) begin
          depth = index;
          break;
        end
        if (flit.loss_event == 0) begin
          break;
        end
      end
      if (depth < 0) begin
        if (expected[port][dest].size() == 0) begin
          return $sformatf("%s: port %0d destination %0d seq %0d side %h was not expected (lost twice or duplicated)",
                           where, port, dest, data[31:0], side);
        end
        return $sformatf("%s: port %0d destination %0d gave seq %0d side %h, expected seq %0d side %h",
                         where, port, dest, data[31:0], side,
                         expected[port][dest][0].seq, expected[port][dest][0].side);
      end
      if (last_cycle[port][dest] == cycle && last_exit[port][dest] != exit_id) begin
        return $sformatf("%s: port %0d destination %0d left on two exits in one cycle, so their order is lost",
                         where, port, dest);
      end
      for (int index = 0; index < depth; index++) begin
        ccu_flit lost = expected[port][dest].pop_front();
        note_loss(lost, 0);
        lost_count[port]++;
        outstanding--;
      end
      begin
        ccu_flit flit = expected[port][dest].pop_front();
        if (flit.loss_event != 0) begin
          note_loss(flit, 1);
        end
      end
      outstanding--;
      taken_count[port]++;
      last_cycle[port][dest] = cycle;
      last_exit[port][dest] = exit_id;
      if (exit_port >= 0) begin
        forward_count[port][dest]++;
      end else begin
        drain_count[port][dest]++;
      end
      return "";
    endfunction

    // Outstanding flits that a reset may have dropped and that no later flit
    // has passed: they count as lost once the exits have gone quiet.
    function void settle_losses();
      for (int port = 0; port < PORTS; port++) begin
        for (int dest = 0; dest < DESTINATIONS; dest++) begin
          while (expected[port][dest].size() > 0 && expected[port][dest][0].loss_event != 0) begin
            ccu_flit lost = expected[port][dest].pop_front();
            note_loss(lost, 0);
            lost_count[port]++;
            outstanding--;
          end
        end
      end
    endfunction

    function int pending();
      int count = 0;
      for (int port = 0; port < PORTS; port++) begin
        for (int dest = 0; dest < DESTINATIONS; dest++) begin
          for (int index = 0; index < expected[port][dest].size(); index++) begin
            if (expected[port][dest][index].loss_event == 0) begin
              count++;
            end
          end
        end
      end
      return count;
    endfunction

    // The kept and lost flits of one reset must fall on the two sides of one
    // sequence number: a core reset drops flits already read from the FIFO
    // (the oldest), an rx reset drops those still in it (the newest).
    function string check_losses();
      for (int number = 1; number < event_kind.size(); number++) begin
        for (int port = 0; port < PORTS; port++) begin
          if (event_lost_max[number][port] < 0 || event_kept_max[number][port] < 0) begin
            continue;
          end
          if (event_kind[number] == LOSS_CORE && event_lost_max[number][port] > event_kept_min[number][port]) begin
            return $sformatf("core reset %0d: port %0d lost seq %0d but kept the older seq %0d",
                             number, port, event_lost_max[number][port], event_kept_min[number][port]);
          end
          if (event_kind[number] == LOSS_RX && event_kept_max[number][port] > event_lost_min[number][port]) begin
            return $sformatf("rx reset %0d: port %0d kept seq %0d after the lost seq %0d",
                             number, port, event_kept_max[number][port], event_lost_min[number][port]);
          end
        end
      end
      return "";
    endfunction
  endclass

  // Link credits held by each PCS
  class ccu_credits;
    int held[PORTS];
    bit deficit_allowed[PORTS];
    int returned[PORTS];

    function new();
      for (int port = 0; port < PORTS; port++) begin
        held[port] = 0;
        deficit_allowed[port] = 0;
        returned[port] = 0;
      end
    endfunction

    function void restart(int port);
      held[port] = CREDITS;
      deficit_allowed[port] = 0;
    endfunction

    function bit spend(int port);
      if (held[port] == 0) begin
        return 0;
      end
      held[port]--;
      return 1;
    endfunction

    function string give(int port, int count);
      returned[port] += count;
      if (count < 1 || count > CREDITS) begin
        return $sformatf("pcs%0d_tx_credit_count is %0d with credit_valid high", port, count);
      end
      held[port] += count;
      if (held[port] > CREDITS) begin
        return $sformatf("port %0d returned credits for flits it never had: the PCS would hold %0d", port, held[port]);
      end
      return "";
    endfunction
  endclass

  // Rate loop and level broadcast, stepped once for each core edge with the
  // cong_vec value sampled at that edge
  class ccu_rate_loop;
    bit [3:0] level[DESTINATIONS];
    bit congested_before[DESTINATIONS];
    int cut_count[DESTINATIONS];
    int restore_count[DESTINATIONS];
    bit [3:0] cut_floor;
    bit [7:0] cut_period;
    bit [7:0] restore_period;
    bit [2:0] ccu_id;
    bit [1:0] lanes[PORTS];
    longint change_cycle[DESTINATIONS][$];
    bit [3:0] change_value[DESTINATIONS][$];
    bit [3:0] recent_max[DESTINATIONS];
    longint recent_until[DESTINATIONS];

    function new();
      for (int port = 0; port < PORTS; port++) begin
        lanes[port] = 2'b11;
      end
      reset(0);
    endfunction

    function void reset(longint cycle);
      cut_floor = 2;
      cut_period = 16;
      restore_period = 32;
      ccu_id = 0;
      for (int dest = 0; dest < DESTINATIONS; dest++) begin
        level[dest] = 15;
        congested_before[dest] = 0;
        cut_count[dest] = 0;
        restore_count[dest] = 0;
      end
      for (int dest = 0; dest < DESTINATIONS; dest++) begin
        record(dest, cycle);
      end
    endfunction

    function bit [3:0] cap(int dest);
      if (dest / 8 != ccu_id) begin
        return 15;
      end
      case (lanes[dest % 8])
        2'b11: return 15;
        2'b10: return 7;
        2'b01: return 3;
        default: return 0;
      endcase
    endfunction

    function bit [3:0] sent(int dest);
      bit [3:0] limit = cap(dest);
      return level[dest] < limit ? level[dest] : limit;
    endfunction

    function void record(int dest, longint cycle);
      bit [3:0] value = sent(dest);
      int size = change_value[dest].size();
      bit [3:0] earlier;
      if (size > 0 && change_value[dest][size-1] == value) begin
        return;
      end
      earlier = size > 0 ? change_value[dest][size-1] : value;
      if (cycle > recent_until[dest] || size == 0) begin
        recent_max[dest] = earlier > value ? earlier : value;
      end else begin
        if (earlier > recent_max[dest]) recent_max[dest] = earlier;
        if (value > recent_max[dest]) recent_max[dest] = value;
      end
      recent_until[dest] = cycle + hold_cycles();
      change_cycle[dest].push_back(cycle);
      change_value[dest].push_back(value);
      if (change_value[dest].size() > 256) begin
        void'(change_cycle[dest].pop_front());
        void'(change_value[dest].pop_front());
      end
    endfunction

    // Slack for the cycle in which a timer step lands, the pipeline to the
    // throttle and the lane synchroniser
    function int hold_cycles();
      int period = cut_period > restore_period ? cut_period : restore_period;
      return period + 16;
    endfunction

    function void refresh(longint cycle);
      for (int dest = 0; dest < DESTINATIONS; dest++) begin
        record(dest, cycle);
      end
    endfunction

    function void step(bit [63:0] congestion, longint cycle);
      int cut_every = cut_period == 0 ? 1 : cut_period;
      int restore_every = restore_period == 0 ? 1 : restore_period;
      for (int dest = 0; dest < DESTINATIONS; dest++) begin
        bit [3:0] halved = level[dest] >> 1;
        bit [3:0] cut = halved > cut_floor ? halved : cut_floor;
        if (congestion[dest] && !congested_before[dest]) begin
          level[dest] = cut;
          cut_count[dest] = 0;
        end else if (congestion[dest]) begin
          cut_count[dest]++;
          if (cut_count[dest] >= cut_every) begin
            level[dest] = cut;
            cut_count[dest] = 0;
          end
        end else begin
          if (congested_before[dest]) begin
            restore_count[dest] = 0;
          end
          restore_count[dest]++;
          if (restore_count[dest] >= restore_every) begin
            if (level[dest] < 15) begin
              level[dest] = level[dest] + 1;
            end
            restore_count[dest] = 0;
          end
        end
        congested_before[dest] = congestion[dest];
        record(dest, cycle);
      end
    endfunction

    // Whether the sent level of dest took this value at some cycle of the
    // window
    function bit seen(int dest, bit [3:0] value, longint from, longint to);
      int size = change_value[dest].size();
      for (int index = 0; index < size; index++) begin
        bit ends_before = index + 1 < size && change_cycle[dest][index+1] <= from;
        if (change_cycle[dest][index] > to) begin
          break;
        end
        if (!ends_before && change_value[dest][index] == value) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function string history(int dest, longint from, longint to);
      string text = "";
      int size = change_value[dest].size();
      for (int index = 0; index < size; index++) begin
        if (change_cycle[dest][index] > to) begin
          break;
        end
        if (index + 1 < size && change_cycle[dest][index+1] <= from) begin
          continue;
        end
        text = {text, $sformatf(" %0d@%0d", change_value[dest][index], change_cycle[dest][index])};
      end
      return text;
    endfunction

    // Highest level that the throttle of dest may use in this cycle. While
    // the level is restoring, a timer of another phase may be one step ahead.
    function int upper(int dest, longint cycle);
      int value = sent(dest);
      if (cycle <= recent_until[dest] && recent_max[dest] > value) begin
        value = recent_max[dest];
      end
      if (!congested_before[dest] && value < 15 && value < cap(dest)) begin
        value++;
      end
      return value;
    endfunction
  endclass

  // Upper bound of the tokens of every (port, destination) bucket. A queue
  // shared by several destinations has a level no higher than any of them,
  // so the bound holds for every value of QUEUES. Flits are charged when
  // they are taken at an exit, after the bucket paid for them, so the bound
  // may go below zero by the flits between decision and exit.
  class ccu_buckets;
    int tokens[PORTS][DESTINATIONS];
    int slack_flits;

    function new(int slack);
      slack_flits = slack;
      reset();
    endfunction

    function void reset();
      for (int port = 0; port < PORTS; port++) begin
        for (int dest = 0; dest < DESTINATIONS; dest++) begin
          tokens[port][dest] = BUCKET_FULL;
        end
      end
    endfunction

    function void step(ccu_rate_loop rates, longint cycle);
      for (int dest = 0; dest < DESTINATIONS; dest++) begin
        int gain = rates.upper(dest, cycle);
        for (int port = 0; port < PORTS; port++) begin
          if (gain >= 15) begin
            tokens[port][dest] = BUCKET_FULL;
          end else if (tokens[port][dest] + gain > BUCKET_FULL) begin
            tokens[port][dest] = BUCKET_FULL;
          end else begin
            tokens[port][dest] += gain;
          end
        end
      end
    endfunction

    function string charge(int port, int dest);
      tokens[port][dest] -= FLIT_COST;
      if (tokens[port][dest] < -FLIT_COST * slack_flits) begin
        tokens[port][dest] = 0;
        return $sformatf("port %0d destination %0d left faster than its rate level allows", port, dest);
      end
      return "";
    endfunction
  endclass

endpackage
