-- Order, ownership and credits of one port's parks, runs and forwards

const
  FLITS_0: 4;
  FLITS_1: 1;
  LOCATIONS: 3;
  FIFO_DEPTH: 2;
  PARK_DEPTH: 2;
  EGRESS_DEPTH: 2;
  STREAM_DEPTH: 2;
  LINK_DEPTH: 2;
  BUS_DEPTH: 2;
  RETURN_DEPTH: 2;
  END_DEPTH: 2;
  MAX_RUN: 3;
  MAX_OPEN: 3;
  BUFFER_HIGH: 2;

  -- A freed location keeps its old link word in the SRAM. With this set,
  -- allocation clears the location's written bit, which a walker checks
  -- before it trusts the word.
  CLEAR_WRITTEN_ON_ALLOC: true;

type
  queue_t: 0..1;
  stream_t: 0..1;
  loc_t: 0..LOCATIONS-1;
  seq_t: 0..FLITS_0;
  count_t: 0..FLITS_0+FLITS_1;
  run_length_t: 0..MAX_RUN;

  flit_t: record
    queue: queue_t;
    seq: seq_t;
  end;

  bus_entry_t: record
    flit: flit_t;
    park: boolean;
    link: boolean;
  end;

  park_return_t: record
    flit: flit_t;
    loc: loc_t;
    link: boolean;
  end;

  link_write_t: record
    addr: loc_t;
    next: loc_t;
    side: flit_t;
  end;

  run_t: record
    valid: boolean;
    queue: queue_t;
    head: loc_t;
    length: run_length_t;
    stream: stream_t;
    tail: boolean;
    tail_side: flit_t;
  end;

  walker_t: record
    busy: boolean;
    queue: queue_t;
    loc: loc_t;
    remaining: run_length_t;
    tail: boolean;
    tail_side: flit_t;
  end;

  drained_t: record
    data: flit_t;
    side: flit_t;
    last: boolean;
  end;

  run_end_t: record
    queue: queue_t;
    head: loc_t;
  end;

  -- partition queue state
  voq_t: record
    parked: count_t;
    returned: count_t;
    head_known: boolean;
    head: loc_t;
    tail_known: boolean;
    tail: loc_t;
    tail_side: flit_t;
    run_open: boolean;
    run_tail: boolean;
    unaccepted: array [stream_t] of 0..MAX_OPEN;
    forwarded: 0..EGRESS_DEPTH;
    held: boolean;
  end;

  -- parking buffer location
  location_t: record
    owned: boolean;
    data: flit_t;
    written: boolean;
    next: loc_t;
    side: flit_t;
  end;

var
  -- PCS and receive FIFO
  sent: array [queue_t] of seq_t;
  pcs_credits: 0..FIFO_DEPTH;
  credits_in_flight: 0..FIFO_DEPTH;
  fifo: array [0..FIFO_DEPTH-1] of flit_t;
  fifo_count: 0..FIFO_DEPTH;

  -- partition
  voq: array [queue_t] of voq_t;
  park_credits: 0..PARK_DEPTH;
  egress_credits: 0..EGRESS_DEPTH;
  run_credit: boolean;

  -- partition to top
  bus: array [0..BUS_DEPTH-1] of bus_entry_t;
  bus_count: 0..BUS_DEPTH;
  link_channel: array [0..LINK_DEPTH-1] of link_write_t;
  link_count: 0..LINK_DEPTH;
  mailbox: run_t;

  -- top to partition
  returns: array [0..RETURN_DEPTH-1] of park_return_t;
  return_count: 0..RETURN_DEPTH;
  park_credit_returns: 0..PARK_DEPTH;
  run_credit_return: boolean;
  egress_done: array [queue_t] of 0..EGRESS_DEPTH;
  run_ends: array [stream_t] of array [0..END_DEPTH-1] of run_end_t;
  run_end_count: array [stream_t] of 0..END_DEPTH;
  accepts: array [stream_t] of array [queue_t] of 0..MAX_OPEN;

  -- top
  park_queue: array [0..PARK_DEPTH-1] of bus_entry_t;
  park_count: 0..PARK_DEPTH;
  link_reserved: 0..LINK_DEPTH;
  buffer: array [loc_t] of location_t;
  egress: array [0..EGRESS_DEPTH-1] of flit_t;
  egress_count: 0..EGRESS_DEPTH;
  walker: array [stream_t] of walker_t;
  stream: array [stream_t] of array [0..STREAM_DEPTH-1] of drained_t;
  stream_count: array [stream_t] of 0..STREAM_DEPTH;

  -- crossbar
  expected: array [queue_t] of seq_t;

function flits_of(q: queue_t): seq_t;
begin
  if q = 0 then return FLITS_0; else return FLITS_1; endif;
end;

function occupancy(): 0..LOCATIONS;
var n: 0..LOCATIONS;
begin
  n := 0;
  for l: loc_t do
    if buffer[l].owned then n := n + 1; endif;
  endfor;
  return n;
end;

function bus_parks(park: boolean): 0..BUS_DEPTH;
var n: 0..BUS_DEPTH;
begin
  n := 0;
  for i: 0..BUS_DEPTH-1 do
    if i < bus_count then
      if bus[i].park = park then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- crossbar takes a flit and keeps its order
procedure crossbar_take(data: flit_t; side: flit_t);
begin
  if data != side then
    error "flit leaves with another flit's sideband";
  endif;
  if data.seq != expected[data.queue] then
    error "destination order broken, lost or duplicated flit";
  endif;
  expected[data.queue] := expected[data.queue] + 1;
end;

procedure free_location(l: loc_t);
begin
  if !buffer[l].owned then
    error "walker drains a free location";
  endif;
  buffer[l].owned := false;
  undefine buffer[l].data;
  if CLEAR_WRITTEN_ON_ALLOC then
    buffer[l].written := false;
    undefine buffer[l].next;
    undefine buffer[l].side;
  endif;
end;

startstate
begin
  for q: queue_t do
    sent[q] := 0;
    expected[q] := 0;
    voq[q].parked := 0;
    voq[q].returned := 0;
    voq[q].head_known := false;
    undefine voq[q].head;
    voq[q].tail_known := false;
    undefine voq[q].tail;
    undefine voq[q].tail_side;
    voq[q].run_open := false;
    voq[q].run_tail := false;
    for k: stream_t do
      voq[q].unaccepted[k] := 0;
    endfor;
    voq[q].forwarded := 0;
    voq[q].held := false;
    egress_done[q] := 0;
  endfor;
  pcs_credits := FIFO_DEPTH;
  credits_in_flight := 0;
  undefine fifo;
  fifo_count := 0;
  park_credits := PARK_DEPTH;
  egress_credits := EGRESS_DEPTH;
  run_credit := true;
  undefine bus;
  bus_count := 0;
  undefine link_channel;
  link_count := 0;
  undefine mailbox;
  mailbox.valid := false;
  undefine returns;
  return_count := 0;
  park_credit_returns := 0;
  run_credit_return := false;
  undefine run_ends;
  for k: stream_t do
    run_end_count[k] := 0;
    for q: queue_t do
      accepts[k][q] := 0;
    endfor;
    undefine walker[k];
    walker[k].busy := false;
    undefine stream[k];
    stream_count[k] := 0;
  endfor;
  undefine park_queue;
  park_count := 0;
  link_reserved := 0;
  for l: loc_t do
    undefine buffer[l];
    buffer[l].owned := false;
    buffer[l].written := false;
  endfor;
  undefine egress;
  egress_count := 0;
end;

-- PCS sends against a link credit
ruleset q: queue_t do
  rule "pcs sends a flit"
    sent[q] < flits_of(q) & pcs_credits > 0
  ==>
  begin
    fifo[fifo_count].queue := q;
    fifo[fifo_count].seq := sent[q];
    fifo_count := fifo_count + 1;
    sent[q] := sent[q] + 1;
    pcs_credits := pcs_credits - 1;
  end;
endruleset;

rule "link credit reaches the pcs"
  credits_in_flight > 0
==>
begin
  credits_in_flight := credits_in_flight - 1;
  pcs_credits := pcs_credits + 1;
end;

-- Decision at the FIFO head. The bucket, the queue's rate level and its age
-- are free choices, so every outcome the buckets and the age count can give
-- is explored.
ruleset bucket_allows: boolean; level_unlimited: boolean; queue_aged: boolean do
  rule "partition decides"
    fifo_count > 0 & bus_count < BUS_DEPTH
  ==>
  var
    f: flit_t;
    blocked: boolean;
    park: boolean;
  begin
    f := fifo[0];
    alias v: voq[f.queue] do
      blocked := v.parked > 0 | v.unaccepted[0] > 0 | v.unaccepted[1] > 0;
      park := blocked | !(bucket_allows | level_unlimited);

      -- recovery hold, kept until the queue is clear or its level drops
      if !blocked | !level_unlimited then
        v.held := false;
      elsif occupancy() >= BUFFER_HIGH | queue_aged then
        v.held := true;
      endif;
      if v.held then
        return;
      endif;

      if park then
        if park_credits = 0 then return; endif;
        park_credits := park_credits - 1;
        bus[bus_count].link := v.parked > 0;
        v.parked := v.parked + 1;
      else
        if egress_credits = 0 then return; endif;
        egress_credits := egress_credits - 1;
        v.forwarded := v.forwarded + 1;
        bus[bus_count].link := false;
      endif;
      bus[bus_count].flit := f;
      bus[bus_count].park := park;
      bus_count := bus_count + 1;
    endalias;

    for i: 0..FIFO_DEPTH-2 do
      fifo[i] := fifo[i+1];
    endfor;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
    credits_in_flight := credits_in_flight + 1;
  end;
endruleset;

-- flit bus into the park queue or the egress buffer
rule "top takes the flit bus"
  bus_count > 0
==>
var e: bus_entry_t;
begin
  e := bus[0];
  if e.park then
    if park_count = PARK_DEPTH then error "park without a park credit"; endif;
    park_queue[park_count] := e;
    park_count := park_count + 1;
  else
    if egress_count = EGRESS_DEPTH then error "forward without an egress credit"; endif;
    egress[egress_count] := e.flit;
    egress_count := egress_count + 1;
  endif;
  for i: 0..BUS_DEPTH-2 do
    bus[i] := bus[i+1];
  endfor;
  bus_count := bus_count - 1;
  undefine bus[bus_count];
end;

-- allocation, any free location
ruleset l: loc_t do
  rule "top allocates a park"
    park_count > 0 & !buffer[l].owned & return_count < RETURN_DEPTH
    & (!park_queue[0].link | link_reserved < LINK_DEPTH)
  ==>
  var e: bus_entry_t;
  begin
    e := park_queue[0];
    buffer[l].owned := true;
    buffer[l].data := e.flit;
    if e.link then
      link_reserved := link_reserved + 1;
    endif;
    returns[return_count].flit := e.flit;
    returns[return_count].loc := l;
    returns[return_count].link := e.link;
    return_count := return_count + 1;
    for i: 0..PARK_DEPTH-2 do
      park_queue[i] := park_queue[i+1];
    endfor;
    park_count := park_count - 1;
    undefine park_queue[park_count];
    park_credit_returns := park_credit_returns + 1;
  end;
endruleset;

rule "park credit reaches the partition"
  park_credit_returns > 0
==>
begin
  park_credit_returns := park_credit_returns - 1;
  park_credits := park_credits + 1;
end;

-- park return, in the order of the port's parks
rule "partition takes a park return"
  return_count > 0
==>
var r: park_return_t;
begin
  r := returns[0];
  alias v: voq[r.flit.queue] do
    if v.returned >= v.parked then
      error "park return for a queue with no park in allocation";
    endif;
    if r.link then
      if !v.tail_known then
        error "park return with flit_link but no tail in the chain";
      endif;
      if link_count = LINK_DEPTH then error "link write without room"; endif;
      link_channel[link_count].addr := v.tail;
      link_channel[link_count].next := r.loc;
      link_channel[link_count].side := v.tail_side;
      link_count := link_count + 1;
    else
      if v.returned != 0 | v.head_known then
        error "new chain while the old one still has flits";
      endif;
      v.head := r.loc;
      v.head_known := true;
    endif;
    v.returned := v.returned + 1;
    v.tail := r.loc;
    v.tail_side := r.flit;
    v.tail_known := true;
  endalias;
  for i: 0..RETURN_DEPTH-2 do
    returns[i] := returns[i+1];
  endfor;
  return_count := return_count - 1;
  undefine returns[return_count];
end;

rule "top writes a link word"
  link_count > 0
==>
var w: link_write_t;
begin
  w := link_channel[0];
  if !buffer[w.addr].owned then
    error "link write to a free location";
  endif;
  buffer[w.addr].written := true;
  buffer[w.addr].next := w.next;
  buffer[w.addr].side := w.side;
  link_reserved := link_reserved - 1;
  for i: 0..LINK_DEPTH-2 do
    link_channel[i] := link_channel[i+1];
  endfor;
  link_count := link_count - 1;
  undefine link_channel[link_count];
end;

-- Run grant. The length is a free choice up to what the chain allows, which
-- stands for every bucket state.
ruleset q: queue_t; k: stream_t; n: 1..MAX_RUN do
  rule "partition grants a run"
    run_credit & !voq[q].run_open & voq[q].head_known & voq[q].parked > 0
    & voq[q].forwarded = 0 & voq[q].unaccepted[1-k] = 0
    & voq[q].unaccepted[k] < MAX_OPEN
    & (n < voq[q].returned | (n = voq[q].parked & voq[q].returned = voq[q].parked))
  ==>
  begin
    alias v: voq[q] do
      mailbox.valid := true;
      mailbox.queue := q;
      mailbox.head := v.head;
      mailbox.length := n;
      mailbox.stream := k;
      mailbox.tail := n = v.parked;
      if n = v.parked then
        mailbox.tail_side := v.tail_side;
        v.tail_known := false;
        undefine v.tail;
        undefine v.tail_side;
      else
        undefine mailbox.tail_side;
      endif;
      run_credit := false;
      v.run_open := true;
      v.run_tail := n = v.parked;
      v.parked := v.parked - n;
      v.returned := v.returned - n;
      v.head_known := false;
      undefine v.head;
      v.unaccepted[k] := v.unaccepted[k] + 1;
    endalias;
  end;
endruleset;

ruleset k: stream_t do
  rule "walker takes a run"
    mailbox.valid & mailbox.stream = k & !walker[k].busy
  ==>
  begin
    walker[k].busy := true;
    walker[k].queue := mailbox.queue;
    walker[k].loc := mailbox.head;
    walker[k].remaining := mailbox.length;
    walker[k].tail := mailbox.tail;
    if mailbox.tail then
      walker[k].tail_side := mailbox.tail_side;
    endif;
    undefine mailbox;
    mailbox.valid := false;
    run_credit_return := true;
  end;
endruleset;

rule "run credit reaches the partition"
  run_credit_return
==>
begin
  run_credit_return := false;
  run_credit := true;
end;

-- One hop. The last flit of a run with run_tail needs no link word.
ruleset k: stream_t do
  rule "walker drains a flit"
    walker[k].busy & stream_count[k] < STREAM_DEPTH & run_end_count[k] < END_DEPTH
    & ((walker[k].remaining = 1 & walker[k].tail) | buffer[walker[k].loc].written)
  ==>
  var
    l: loc_t;
    d: drained_t;
    next: loc_t;
  begin
    l := walker[k].loc;
    if !buffer[l].owned then
      error "walker reads a free location";
    endif;
    d.data := buffer[l].data;
    d.last := walker[k].remaining = 1;
    if walker[k].remaining = 1 & walker[k].tail then
      d.side := walker[k].tail_side;
      undefine next;
    else
      d.side := buffer[l].side;
      next := buffer[l].next;
    endif;
    stream[k][stream_count[k]] := d;
    stream_count[k] := stream_count[k] + 1;
    free_location(l);

    walker[k].remaining := walker[k].remaining - 1;
    if walker[k].remaining = 0 then
      run_ends[k][run_end_count[k]].queue := walker[k].queue;
      if walker[k].tail then
        undefine run_ends[k][run_end_count[k]].head;
      else
        run_ends[k][run_end_count[k]].head := next;
      endif;
      run_end_count[k] := run_end_count[k] + 1;
      undefine walker[k];
      walker[k].busy := false;
    else
      walker[k].loc := next;
    endif;
  end;
endruleset;

ruleset k: stream_t do
  rule "partition takes a run end"
    run_end_count[k] > 0
  ==>
  var e: run_end_t;
  begin
    e := run_ends[k][0];
    alias v: voq[e.queue] do
      if !v.run_open then
        error "run end for a queue with no open run";
      endif;
      v.run_open := false;
      if !v.run_tail then
        v.head := e.head;
        v.head_known := true;
      endif;
      v.run_tail := false;
    endalias;
    for i: 0..END_DEPTH-2 do
      run_ends[k][i] := run_ends[k][i+1];
    endfor;
    run_end_count[k] := run_end_count[k] - 1;
    undefine run_ends[k][run_end_count[k]];
  end;
endruleset;

-- drainK_ready, at random
ruleset k: stream_t do
  rule "crossbar takes from a drain stream"
    stream_count[k] > 0
  ==>
  var d: drained_t;
  begin
    d := stream[k][0];
    crossbar_take(d.data, d.side);
    if d.last then
      accepts[k][d.data.queue] := accepts[k][d.data.queue] + 1;
    endif;
    for i: 0..STREAM_DEPTH-2 do
      stream[k][i] := stream[k][i+1];
    endfor;
    stream_count[k] := stream_count[k] - 1;
    undefine stream[k][stream_count[k]];
  end;
endruleset;

ruleset k: stream_t; q: queue_t do
  rule "partition takes a run acceptance"
    accepts[k][q] > 0
  ==>
  begin
    if voq[q].unaccepted[k] = 0 then
      error "run acceptance with no run on that stream";
    endif;
    voq[q].unaccepted[k] := voq[q].unaccepted[k] - 1;
    accepts[k][q] := accepts[k][q] - 1;
  end;
endruleset;

-- xbarN_ready, at random
rule "crossbar takes from egress"
  egress_count > 0
==>
var f: flit_t;
begin
  f := egress[0];
  crossbar_take(f, f);
  egress_done[f.queue] := egress_done[f.queue] + 1;
  for i: 0..EGRESS_DEPTH-2 do
    egress[i] := egress[i+1];
  endfor;
  egress_count := egress_count - 1;
  undefine egress[egress_count];
end;

ruleset q: queue_t do
  rule "partition takes egress_done"
    egress_done[q] > 0
  ==>
  begin
    if voq[q].forwarded = 0 then
      error "egress_done for a queue with no forward in flight";
    endif;
    voq[q].forwarded := voq[q].forwarded - 1;
    egress_credits := egress_credits + 1;
    egress_done[q] := egress_done[q] - 1;
  end;
endruleset;

-- credits conserved
invariant "link credits"
  pcs_credits + fifo_count + credits_in_flight = FIFO_DEPTH;

invariant "park credits"
  park_credits + park_count + park_credit_returns
  + bus_parks(true) = PARK_DEPTH;

invariant "egress credits"
  egress_credits + egress_count + egress_done[0] + egress_done[1]
  + bus_parks(false) = EGRESS_DEPTH;

invariant "run credit"
  (run_credit ? 1 : 0) + (mailbox.valid ? 1 : 0) + (run_credit_return ? 1 : 0) = 1;

-- a flit is held by exactly one location
invariant "ownership"
  forall a: loc_t do forall b: loc_t do
    (a != b & buffer[a].owned & buffer[b].owned) -> buffer[a].data != buffer[b].data
  endforall endforall;

invariant "link reservations"
  link_reserved >= link_count;

-- no deadlock: every flit can still reach the crossbar and every location be freed
liveness "every flit delivered"
  expected[0] = FLITS_0 & expected[1] = FLITS_1 & occupancy() = 0
  & pcs_credits = FIFO_DEPTH & park_credits = PARK_DEPTH
  & egress_credits = EGRESS_DEPTH & run_credit;
