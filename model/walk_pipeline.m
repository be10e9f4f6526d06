-- Park, allocation, link-write and walker pipeline, one rule per core cycle

const
  QUEUES: 2;
  BANKS: 2;
  ENTRIES: 2;
  LOCATIONS: 4;
  FLITS_0: 3;
  FLITS_1: 2;
  PARK_DEPTH: 2;
  LINK_DEPTH: 2;
  STREAM_DEPTH: 2;
  MAX_RUN: 3;
  MAX_OPEN: 2;

  -- Park and grant of one queue in one cycle. With 1 the park is counted
  -- first, so the grant cannot take the tail. With 2 the grant is counted
  -- first, and a park after a grant with the tail has flit_link of 0.
  -- With 0 neither, which loses the chain.
  SAME_CYCLE_RULE: 2;

  -- The written bits are flops beside the link SRAM, set by the link write
  -- from the next cycle on. With this set, allocation clears them, because a
  -- freed location keeps its old link word.
  CLEAR_WRITTEN_ON_ALLOC: true;

  -- With this set, a waiting walker does not read the link SRAM, so the
  -- link write it waits on can take the SRAM.
  WAIT_WITHOUT_READ: true;

type
  queue_t: 0..QUEUES-1;
  stream_t: 0..1;
  bank_t: 0..BANKS-1;
  loc_t: 0..LOCATIONS-1;
  seq_t: 0..FLITS_0;
  count_t: 0..FLITS_0+FLITS_1;
  run_length_t: 0..MAX_RUN;

  flit_t: record
    queue: queue_t;
    seq: seq_t;
  end;

  park_t: record
    valid: boolean;
    flit: flit_t;
    link: boolean;
  end;

  park_return_t: record
    valid: boolean;
    flit: flit_t;
    loc: loc_t;
    link: boolean;
  end;

  link_write_t: record
    valid: boolean;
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

  hop_t: record
    valid: boolean;
    loc: loc_t;
    side: flit_t;
    last: boolean;
  end;

  write_t: record
    valid: boolean;
    loc: loc_t;
    flit: flit_t;
  end;

  drained_t: record
    data: flit_t;
    side: flit_t;
    last: boolean;
  end;

  run_end_t: record
    valid: boolean;
    queue: queue_t;
    head: loc_t;
  end;

  accept_t: record
    valid: boolean;
    queue: queue_t;
  end;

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
  end;

  link_word_t: record
    next: loc_t;
    side: flit_t;
  end;

var
  -- partition
  sent: array [queue_t] of seq_t;
  voq: array [queue_t] of voq_t;
  park_credits: 0..PARK_DEPTH;
  run_credit: boolean;

  -- pin registers between the levels
  bus: park_t;
  park_return: park_return_t;
  link_request: link_write_t;
  park_credit_return: boolean;
  run_credit_return: boolean;
  run_end: array [stream_t] of run_end_t;
  accept: array [stream_t] of accept_t;

  -- top tables
  park_queue: array [0..PARK_DEPTH-1] of park_t;
  park_count: 0..PARK_DEPTH;
  link_queue: array [0..LINK_DEPTH-1] of link_write_t;
  link_count: 0..LINK_DEPTH;
  link_reserved: 0..LINK_DEPTH;
  free: array [loc_t] of boolean;
  written: array [loc_t] of boolean;
  link_sram: array [loc_t] of link_word_t;
  data_sram: array [loc_t] of flit_t;
  mailbox: run_t;
  walker: array [stream_t] of walker_t;
  priority: stream_t;
  pointer: bank_t;
  hop1: array [stream_t] of hop_t;
  hop2: array [stream_t] of hop_t;
  write1: write_t;
  write2: write_t;
  output: array [stream_t] of array [0..STREAM_DEPTH-1] of drained_t;
  output_count: array [stream_t] of 0..STREAM_DEPTH;

  -- crossbar
  expected: array [queue_t] of seq_t;

function bank_of(l: loc_t): bank_t;
begin
  return l / ENTRIES;
end;

function flits_of(q: queue_t): seq_t;
begin
  if q = 0 then return FLITS_0; else return FLITS_1; endif;
end;

function in_flight(k: stream_t): 0..STREAM_DEPTH+2;
var n: 0..STREAM_DEPTH+2;
begin
  n := output_count[k];
  if hop1[k].valid then n := n + 1; endif;
  if hop2[k].valid then n := n + 1; endif;
  return n;
end;

-- run length that the chain allows, with or without a park of the queue
-- decided in the same cycle
function grant_allowed(q: queue_t; n: run_length_t; park_now: boolean): boolean;
var tail_free: boolean;
begin
  alias v: voq[q] do
    if !run_credit | v.run_open | !v.head_known | v.parked = 0 then
      return false;
    endif;
    tail_free := v.returned = v.parked & n = v.parked;
    if SAME_CYCLE_RULE = 1 & park_now then
      tail_free := false;
    endif;
    return n < v.returned | tail_free;
  endalias;
end;

function free_count(b: bank_t): 0..ENTRIES;
var c: 0..ENTRIES;
begin
  c := 0;
  for i: 0..ENTRIES-1 do
    if free[b * ENTRIES + i] then c := c + 1; endif;
  endfor;
  return c;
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
  endfor;
  park_credits := PARK_DEPTH;
  run_credit := true;

  undefine bus;
  bus.valid := false;
  undefine park_return;
  park_return.valid := false;
  undefine link_request;
  link_request.valid := false;
  park_credit_return := false;
  run_credit_return := false;

  undefine park_queue;
  park_count := 0;
  undefine link_queue;
  link_count := 0;
  link_reserved := 0;
  for l: loc_t do
    free[l] := true;
    written[l] := false;
    undefine link_sram[l];
    undefine data_sram[l];
  endfor;
  undefine mailbox;
  mailbox.valid := false;
  priority := 0;
  pointer := 0;
  undefine write1;
  write1.valid := false;
  undefine write2;
  write2.valid := false;
  for k: stream_t do
    undefine run_end[k];
    run_end[k].valid := false;
    undefine accept[k];
    accept[k].valid := false;
    undefine walker[k];
    walker[k].busy := false;
    undefine hop1[k];
    hop1[k].valid := false;
    undefine hop2[k];
    hop2[k].valid := false;
    undefine output[k];
    output_count[k] := 0;
  endfor;
end;

-- Inputs of one cycle: a flit arriving for a queue (0 is none), a grant
-- (queue, stream and a length that stands for every bucket state) and the
-- two drain ready inputs. A ready input is low while its stream is empty, to
-- avoid duplicate states.
ruleset arrive: 0..QUEUES;
        grant: 0..1; grant_queue: queue_t; grant_stream: stream_t; grant_length: 1..MAX_RUN;
        ready0: boolean; ready1: boolean do
  rule "core cycle"
    (!ready0 | output_count[0] > 0) & (!ready1 | output_count[1] > 0)
    & (arrive = 0 | (sent[arrive-1] < flits_of(arrive-1) & park_credits > 0))
    & (grant = 1 | (grant_queue = 0 & grant_stream = 0 & grant_length = 1))
    & (grant = 0 | (grant_allowed(grant_queue, grant_length, arrive = grant_queue + 1)
                    & voq[grant_queue].unaccepted[1-grant_stream] = 0
                    & voq[grant_queue].unaccepted[grant_stream] < MAX_OPEN))
  ==>
  var
    ready: array [stream_t] of boolean;
    wants: array [stream_t] of boolean;
    reads: array [stream_t] of boolean;
    taken_now: array [stream_t] of boolean;
    read_bank: array [stream_t] of bank_t;
    bank_busy: array [bank_t] of boolean;
    data_access: array [bank_t] of 0..3;
    d: drained_t;
    w: link_write_t;
    r: park_return_t;
    p: park_t;
    l: loc_t;
    b: bank_t;
    chosen: boolean;
    f: flit_t;
    old: array [queue_t] of voq_t;
  begin
    old := voq;
    ready[0] := ready0;
    ready[1] := ready1;

    -- partition takes the top's reports
    if park_credit_return then
      park_credits := park_credits + 1;
      park_credit_return := false;
    endif;
    if run_credit_return then
      run_credit := true;
      run_credit_return := false;
    endif;
    for k: stream_t do
      if accept[k].valid then
        alias v: voq[accept[k].queue] do
          if v.unaccepted[k] = 0 then
            error "run acceptance with no run on that stream";
          endif;
          v.unaccepted[k] := v.unaccepted[k] - 1;
        endalias;
        undefine accept[k];
        accept[k].valid := false;
      endif;
      if run_end[k].valid then
        alias v: voq[run_end[k].queue] do
          if !v.run_open then
            error "run end for a queue with no open run";
          endif;
          v.run_open := false;
          if !v.run_tail then
            v.head := run_end[k].head;
            v.head_known := true;
          endif;
          v.run_tail := false;
        endalias;
        undefine run_end[k];
        run_end[k].valid := false;
      endif;
    endfor;

    -- drain outputs and the data read stage
    for b2: bank_t do
      data_access[b2] := 0;
    endfor;
    for k: stream_t do
      if ready[k] & output_count[k] > 0 then
        d := output[k][0];
        if d.data != d.side then
          error "flit leaves with another flit's sideband";
        endif;
        if d.data.seq != expected[d.data.queue] then
          error "destination order broken, lost or duplicated flit";
        endif;
        expected[d.data.queue] := expected[d.data.queue] + 1;
        if d.last then
          accept[k].valid := true;
          accept[k].queue := d.data.queue;
        endif;
        for i: 0..STREAM_DEPTH-2 do
          output[k][i] := output[k][i+1];
        endfor;
        output_count[k] := output_count[k] - 1;
        undefine output[k][output_count[k]];
      endif;
      if hop2[k].valid then
        l := hop2[k].loc;
        data_access[bank_of(l)] := data_access[bank_of(l)] + 1;
        if isundefined(data_sram[l].seq) then
          error "walker reads data that was never written";
        endif;
        output[k][output_count[k]].data := data_sram[l];
        undefine data_sram[l];
        output[k][output_count[k]].side := hop2[k].side;
        output[k][output_count[k]].last := hop2[k].last;
        output_count[k] := output_count[k] + 1;
      endif;
      hop2[k] := hop1[k];
      undefine hop1[k];
      hop1[k].valid := false;
    endfor;

    -- park data write stage
    if write2.valid then
      data_access[bank_of(write2.loc)] := data_access[bank_of(write2.loc)] + 1;
      data_sram[write2.loc] := write2.flit;
    endif;
    for b2: bank_t do
      if data_access[b2] > 1 then
        error "two accesses to one data SRAM in a cycle";
      endif;
    endfor;
    write2 := write1;
    undefine write1;
    write1.valid := false;

    -- walkers take runs
    for k: stream_t do
      taken_now[k] := false;
      if !walker[k].busy & mailbox.valid & mailbox.stream = k then
        walker[k].busy := true;
        walker[k].queue := mailbox.queue;
        walker[k].loc := mailbox.head;
        walker[k].remaining := mailbox.length;
        walker[k].tail := mailbox.tail;
        if mailbox.tail then
          walker[k].tail_side := mailbox.tail_side;
        else
          undefine walker[k].tail_side;
        endif;
        undefine mailbox;
        mailbox.valid := false;
        run_credit_return := true;
        taken_now[k] := true;
      endif;
    endfor;

    -- Hop requests and link SRAM arbitration. A tail hop needs no link word
    -- but still reads it, so it takes the SRAM like any other hop.
    for k: stream_t do
      wants[k] := walker[k].busy & !taken_now[k] & in_flight(k) < STREAM_DEPTH;
      if wants[k] & WAIT_WITHOUT_READ then
        wants[k] := written[walker[k].loc] | (walker[k].remaining = 1 & walker[k].tail);
      endif;
      if wants[k] then
        read_bank[k] := bank_of(walker[k].loc);
      else
        undefine read_bank[k];
      endif;
      reads[k] := wants[k];
    endfor;
    if wants[0] & wants[1] then
      if read_bank[0] = read_bank[1] then
        reads[1 - priority] := false;
        undefine read_bank[1 - priority];
        priority := 1 - priority;
      endif;
    endif;
    for b2: bank_t do
      bank_busy[b2] := false;
    endfor;
    for k: stream_t do
      if reads[k] then
        bank_busy[read_bank[k]] := true;
      endif;
    endfor;

    -- link write, only into a link SRAM that no walker reads
    if link_count > 0 then
      w := link_queue[0];
      if !bank_busy[bank_of(w.addr)] then
        if free[w.addr] then
          error "link write to a free location";
        endif;
        link_sram[w.addr].next := w.next;
        link_sram[w.addr].side := w.side;
        written[w.addr] := true;
        link_reserved := link_reserved - 1;
        for i: 0..LINK_DEPTH-2 do
          link_queue[i] := link_queue[i+1];
        endfor;
        link_count := link_count - 1;
        undefine link_queue[link_count];
      endif;
    endif;
    if link_request.valid then
      if link_count = LINK_DEPTH then
        error "link write without a reserved entry";
      endif;
      link_queue[link_count] := link_request;
      link_count := link_count + 1;
      undefine link_request;
      link_request.valid := false;
    endif;

    -- partition takes a park return and sends the link write
    if park_return.valid then
      r := park_return;
      alias v: voq[r.flit.queue] do
        if v.returned >= v.parked then
          error "park return for a queue with no park in allocation";
        endif;
        if r.link then
          if !v.tail_known then
            error "park return with flit_link but no tail in the chain";
          endif;
          link_request.valid := true;
          link_request.addr := v.tail;
          link_request.next := r.loc;
          link_request.side := v.tail_side;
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
      undefine park_return;
      park_return.valid := false;
    endif;

    -- Allocation. Banks that a walker reads this cycle are left out, because
    -- their data SRAMs are read two cycles later, when this park writes.
    if park_count > 0 then
      p := park_queue[0];
      if !p.link | link_reserved < LINK_DEPTH then
        chosen := false;
        for i: bank_t do
          b := (pointer + i) % BANKS;
          if !chosen & !bank_busy[b] & free_count(b) > 0 then
            chosen := true;
            l := b * ENTRIES;
            if !free[l] then l := l + 1; endif;
          endif;
        endfor;
        if chosen then
          pointer := (bank_of(l) + 1) % BANKS;
          free[l] := false;
          if CLEAR_WRITTEN_ON_ALLOC then
            written[l] := false;
          endif;
          write1.valid := true;
          write1.loc := l;
          write1.flit := p.flit;
          if p.link then
            link_reserved := link_reserved + 1;
          endif;
          park_return.valid := true;
          park_return.flit := p.flit;
          park_return.loc := l;
          park_return.link := p.link;
          park_credit_return := true;
          for i: 0..PARK_DEPTH-2 do
            park_queue[i] := park_queue[i+1];
          endfor;
          park_count := park_count - 1;
          undefine park_queue[park_count];
        endif;
      endif;
    endif;
    if bus.valid then
      if park_count = PARK_DEPTH then
        error "park without a park credit";
      endif;
      park_queue[park_count] := bus;
      park_count := park_count + 1;
      undefine bus;
      bus.valid := false;
    endif;

    -- Hops. The link word read this cycle gives the next location, which
    -- addresses the link SRAM in the next cycle.
    for k: stream_t do
      if reads[k] then
        alias wk: walker[k] do
          l := wk.loc;
          if free[l] then
            error "walker reads a free location";
          endif;
          if wk.remaining = 1 & wk.tail then
            hop1[k].valid := true;
            hop1[k].loc := l;
            hop1[k].side := wk.tail_side;
            hop1[k].last := true;
            free[l] := true;
            run_end[k].valid := true;
            run_end[k].queue := wk.queue;
            undefine run_end[k].head;
            undefine walker[k];
            walker[k].busy := false;
          elsif written[l] then
            hop1[k].valid := true;
            hop1[k].loc := l;
            hop1[k].side := link_sram[l].side;
            hop1[k].last := wk.remaining = 1;
            free[l] := true;
            if wk.remaining = 1 then
              run_end[k].valid := true;
              run_end[k].queue := wk.queue;
              run_end[k].head := link_sram[l].next;
              undefine walker[k];
              walker[k].busy := false;
            else
              wk.remaining := wk.remaining - 1;
              wk.loc := link_sram[l].next;
            endif;
          endif;
        endalias;
      endif;
    endfor;

    -- partition decision: every arriving flit parks
    if arrive > 0 then
      f.queue := arrive - 1;
      f.seq := sent[f.queue];
      sent[f.queue] := sent[f.queue] + 1;
      park_credits := park_credits - 1;
      bus.valid := true;
      bus.flit := f;
      if SAME_CYCLE_RULE = 2 & grant = 1 & grant_queue = f.queue then
        bus.link := old[f.queue].parked > grant_length;
      else
        bus.link := old[f.queue].parked > 0;
      endif;
      voq[f.queue].parked := voq[f.queue].parked + 1;
    endif;

    -- run grant
    if grant = 1 then
      alias v: voq[grant_queue] do
        mailbox.valid := true;
        mailbox.queue := grant_queue;
        mailbox.head := v.head;
        mailbox.length := grant_length;
        mailbox.stream := grant_stream;
        mailbox.tail := grant_length = old[grant_queue].parked;
        if mailbox.tail then
          mailbox.tail_side := v.tail_side;
          v.tail_known := false;
          undefine v.tail;
          undefine v.tail_side;
        else
          undefine mailbox.tail_side;
        endif;
        run_credit := false;
        v.run_open := true;
        v.run_tail := mailbox.tail;
        v.parked := v.parked - grant_length;
        v.returned := v.returned - grant_length;
        v.head_known := false;
        undefine v.head;
        v.unaccepted[grant_stream] := v.unaccepted[grant_stream] + 1;
      endalias;
    endif;
  end;
endruleset;

-- a location is free or holds exactly one flit
invariant "ownership"
  forall a: loc_t do forall c: loc_t do
    (a != c & !free[a] & !free[c] & !isundefined(data_sram[a].seq) & !isundefined(data_sram[c].seq))
      -> data_sram[a] != data_sram[c]
  endforall endforall;

-- no deadlock: from every state all flits can still leave and the buffer empty
liveness "every flit delivered"
  expected[0] = FLITS_0 & expected[1] = FLITS_1
  & (forall a: loc_t do free[a] endforall)
  & park_credits = PARK_DEPTH & run_credit;
