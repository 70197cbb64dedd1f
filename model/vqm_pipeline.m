-- Ring-state pipeline of one slice, cycle by cycle, for one ring

const
  BANKS : 2;
  SEG : 2;                  -- words per segment, one row in each bank
  AREA0 : 2;                -- SPLIT
  AREA1 : 2;                -- SIZE - SPLIT, not smaller than AREA0
  SIZE : 4;
  WB_DEPTH : 3;
  WB_READY : 2;             -- enq_ready falls at this many entries in a buffer
  AGE : 2;                  -- a write-buffer head this old is an aged write
  VIS_STAGES : 4;           -- delay line stages after the write buffer entry
  SLOTS : 2;                -- descriptor share of the ring (SLOTS_PER_RING, scaled down)
  HWM : 2;
  LWM : 2;
  MAXSEQ : 8;               -- SIZE + SLOTS * SEG
  LATE_AGE : 3;             -- age at which a dequeue can no longer be answered in 6 cycles

  -- Dequeues of other rings beside this ring's (pipeline_rings)
  OTHER_RINGS : false;

  -- Switches for the negative runs
  COUNT_COLLISION_IS_ERROR : false;

type
  area_t : 0..1;
  ptr_t : 0..2 * AREA1 - 1;     -- offset and lap bit
  count_t : 0..AREA1;
  addr_t : 0..SIZE - 1;
  bank_t : 0..BANKS - 1;
  seq_t : 0..MAXSEQ - 1;
  next_t : 0..MAXSEQ;
  word_t : 0..SEG - 1;
  nslot_t : 0..SLOTS;
  dram_t : 0..SLOTS - 1;
  wb_t : 0..WB_DEPTH - 1;
  nwb_t : 0..WB_DEPTH;
  stage_t : 0..VIS_STAGES - 1;
  age_t : 0..AGE;
  segment_t : array [word_t] of seq_t;

  wb_entry : record
    addr : addr_t;
    seq : seq_t;
    age : age_t;
  end;

  wb_rec : record
    count : nwb_t;
    entry : array [wb_t] of wb_entry;
  end;

  dline_entry : record
    valid : boolean;
    area : area_t;
  end;

  request_t : record
    other : boolean;                -- another ring's dequeue, reading bank 0
    age : 0..LATE_AGE;              -- cycles since the port transfer, saturating
  end;

  entry_t : record
    empty : boolean;
    addr : addr_t;
    early : boolean;                -- read ahead of the head, word held
    word : seq_t;
    request : request_t;
  end;

  grant_t : enum { GRANT_NONE, GRANT_DEQ, GRANT_NEXT, GRANT_WB, GRANT_SPILL, GRANT_FILL };

var
  -- RING STATE
  rd : array [area_t] of ptr_t;
  rsv : array [area_t] of ptr_t;
  vis : array [area_t] of ptr_t;
  wr : array [area_t] of ptr_t;
  head_sel : area_t;
  seg_dram : nslot_t;
  seg_total : nslot_t;

  -- SRAM, as sequence numbers counted from the oldest live word
  cell : array [addr_t] of seq_t;
  next : next_t;

  -- PORTS AND PIPELINE
  enq_ready : boolean;
  enq_in : boolean;
  deq_ready : boolean;
  deq_in : boolean;                 -- input register
  deq_count : 0..2;                 -- input register and skid buffer
  pending : array [0..1] of request_t;
  queue_count : 0..2;               -- lookup queue
  queue : array [0..1] of entry_t;
  head_late : boolean;
  excused : boolean;                -- a dequeue lost a cycle to an aged write or an owed slot
  wb : array [bank_t] of wb_rec;
  dline : array [stage_t] of dline_entry;
  slot : 0..3;
  fill_first : array [bank_t] of boolean;
  spill_owed : array [bank_t] of boolean;
  fill_owed : array [bank_t] of boolean;

  -- SPILL AND FILL SEQUENCERS
  spill_busy : boolean;
  spill_area : area_t;
  spill_start : ptr_t;
  spill_done : array [word_t] of boolean;
  spill_data : segment_t;
  fill_busy : boolean;
  fill_done : array [word_t] of boolean;
  fill_data : segment_t;
  fill_pending : nslot_t;           -- accepted, data not yet sent

  -- TOP
  spill_wanted : boolean;
  fill_wanted : boolean;
  dram : array [dram_t] of segment_t;
  dram_count : nslot_t;

-- HELPERS

function cap(a : area_t) : count_t;
begin
  if a = 0 then return AREA0; else return AREA1; endif;
end;

function dist(a : area_t; first : ptr_t; last : ptr_t) : 0..2 * AREA1;
begin
  return (last + 2 * cap(a) - first) % (2 * cap(a));
end;

function step(a : area_t; p : ptr_t; n : 0..2 * AREA1) : ptr_t;
begin
  return (p + n) % (2 * cap(a));
end;

function held(a : area_t) : 0..2 * AREA1;
begin
  return dist(a, rd[a], wr[a]);
end;

function address(a : area_t; p : ptr_t) : addr_t;
begin
  if a = 0 then return p % AREA0; else return AREA0 + p % AREA1; endif;
end;

function bank(p : addr_t) : bank_t;
begin
  return p % BANKS;
end;

function spill_condition() : boolean;
var t : area_t;
begin
  t := 1 - head_sel;
  return dist(t, rsv[t], vis[t]) >= HWM & dist(t, rsv[t], vis[t]) >= SEG
       & (held(head_sel) > 0 | seg_total > 0) & seg_total < SLOTS;
end;

function fill_condition() : boolean;
begin
  return held(head_sel) <= LWM & cap(head_sel) - held(head_sel) >= SEG & seg_dram > 0;
end;

procedure renumber();
begin
  for p : addr_t do
    if !isundefined(cell[p]) then cell[p] := cell[p] - 1; endif;
  endfor;
  for b : bank_t do
    for i : wb_t do
      if i < wb[b].count then wb[b].entry[i].seq := wb[b].entry[i].seq - 1; endif;
    endfor;
  endfor;
  for w : word_t do
    if spill_busy & !isundefined(spill_data[w]) then spill_data[w] := spill_data[w] - 1; endif;
    if fill_busy & !isundefined(fill_data[w]) then fill_data[w] := fill_data[w] - 1; endif;
    for s : dram_t do
      if s < dram_count then dram[s][w] := dram[s][w] - 1; endif;
    endfor;
  endfor;
  for i : 0..1 do
    if i < queue_count & queue[i].early & !queue[i].request.other then
      queue[i].word := queue[i].word - 1;
    endif;
  endfor;
  next := next - 1;
end;

function read_bank(e : entry_t) : bank_t;
begin
  if e.request.other then return 0; else return bank(e.addr); endif;
end;

function own_row(e : entry_t; p : addr_t) : boolean;
begin
  return !e.request.other & e.addr = p;
end;

-- Words between two pointers of an area, for the ordering invariant
function ordered(a : area_t) : boolean;
begin
  return dist(a, rd[a], rsv[a]) <= dist(a, rd[a], vis[a])
       & dist(a, rd[a], vis[a]) <= dist(a, rd[a], wr[a])
       & dist(a, rd[a], wr[a]) <= cap(a);
end;

startstate
begin
  undefine cell;
  undefine pending;
  undefine queue;
  undefine wb;
  undefine dline;
  undefine spill_area;
  undefine spill_start;
  undefine spill_done;
  undefine spill_data;
  undefine fill_done;
  undefine fill_data;
  undefine dram;
  for a : area_t do
    rd[a] := 0;
    rsv[a] := 0;
    vis[a] := 0;
    wr[a] := 0;
  endfor;
  head_sel := 0;
  seg_dram := 0;
  seg_total := 0;
  next := 0;
  enq_ready := true;
  enq_in := false;
  deq_ready := true;
  deq_in := false;
  deq_count := 0;
  queue_count := 0;
  head_late := false;
  excused := false;
  for b : bank_t do
    wb[b].count := 0;
    fill_first[b] := false;
    spill_owed[b] := false;
    fill_owed[b] := false;
  endfor;
  for i : stage_t do dline[i].valid := false; endfor;
  slot := 0;
  spill_busy := false;
  fill_busy := false;
  fill_pending := 0;
  spill_wanted := false;
  fill_wanted := false;
  dram_count := 0;
end;

-- ONE CLOCK CYCLE
-- Every decision is taken from the state at the start of the cycle; the
-- updates are applied afterwards.

-- A dequeue of another ring shares the lookup queue and reads a row of its
-- own region in bank 0. This ring's words take the banks in turn, and such a
-- read between them shifts their phase against the reserved slots, as the
-- reads of several rings do.
ruleset enq : boolean; deq : boolean; other : boolean; spill_req : boolean; fill_req : boolean;
        fill_word : boolean do
  rule "cycle"
    (!enq | enq_ready)
    & (!deq | deq_ready)
    & (!other | (deq & OTHER_RINGS))
    & (!spill_req | (spill_wanted & !spill_busy))
    & (!fill_req | (fill_wanted & dram_count > fill_pending))
    & (!fill_word | (fill_pending > 0 & !fill_busy & dram_count > 0))
  ==>
  var
    grant : array [bank_t] of grant_t;
    spill_word : array [bank_t] of word_t;
    fill_index : array [bank_t] of word_t;
    spill_asks : array [bank_t] of boolean;
    fill_asks : array [bank_t] of boolean;
    wb_asks : array [bank_t] of boolean;
    deq_asks : array [bank_t] of boolean;
    next_asks : array [bank_t] of boolean;
    head_reads : boolean;
    next_reads : boolean;
    reserved : boolean;
    late_head : boolean;
    wb_free : boolean;
    deq_hits_wb : boolean;
    next_hits_wb : boolean;
    fill_ok : boolean;
    spill_cand : boolean;
    fill_cand : boolean;
    pick_spill : boolean;
    pick_fill : boolean;
    reserved_turn : boolean;
    reads_wait : boolean;
    wb_turn : boolean;
    sequencer_turn : boolean;
    next_takes_wb : boolean;
    next_turn : boolean;
    delay_excused : boolean;
    p : addr_t;
    h : area_t;
    t : area_t;
    dh : area_t;
    a : area_t;
    d_rd : array [area_t] of 0..SEG;
    d_rsv : array [area_t] of 0..SEG;
    d_vis : array [area_t] of 0..SEG + 1;
    d_wr : array [area_t] of 0..SEG;
    n_rd : array [area_t] of 0..2;
    n_rsv : array [area_t] of 0..2;
    n_vis : array [area_t] of 0..2;
    n_wr : array [area_t] of 0..2;
    d_seg_dram : -1..1;
    d_seg_total : -1..1;
    n_seg_dram : 0..2;
    n_seg_total : 0..2;
    toggle : boolean;
    lookup_fire : boolean;
    lookup_late : boolean;
    new_entry : entry_t;
    leave : boolean;
    skid : 0..2;
    count : 0..2;
    enq_stores : boolean;
    enq_area : area_t;
    enq_addr : addr_t;
    new_spill_start : ptr_t;
    spill_accept : boolean;
    spill_finish : boolean;
    fill_accept : boolean;
    fill_finish : boolean;
    all_done : boolean;
    tmp : wb_entry;
  begin
    h := head_sel;
    t := 1 - head_sel;

    -- BANK REQUESTS
    head_reads := queue_count > 0 & !queue[0].empty & !queue[0].early;
    next_reads := queue_count = 2 & !queue[1].empty & !queue[1].early;
    for b : bank_t do
      spill_asks[b] := false;
      fill_asks[b] := false;
      undefine spill_word[b];
      undefine fill_index[b];
      for w : word_t do
        if spill_busy & !spill_done[w] & !spill_asks[b]
           & bank(address(spill_area, step(spill_area, spill_start, w))) = b then
          spill_asks[b] := true;
          spill_word[b] := w;
        endif;
        if fill_busy & !fill_done[w] & !fill_asks[b]
           & bank(address(h, step(h, vis[h], w))) = b then
          fill_asks[b] := true;
          fill_index[b] := w;
        endif;
      endfor;
      deq_asks[b] := head_reads & read_bank(queue[0]) = b;
      next_asks[b] := next_reads & read_bank(queue[1]) = b;
      wb_asks[b] := wb[b].count > 0;
    endfor;

    -- SPILL ROW CHECKS
    -- A spill reads stored words, so no write to its row can be waiting.
    for b : bank_t do
      if spill_asks[b] then
        p := address(spill_area, step(spill_area, spill_start, spill_word[b]));
        assert !(wb_asks[b] & wb[b].entry[0].addr = p) "spill read of a row with a waiting write";
        assert !(fill_asks[b] & address(h, step(h, vis[h], fill_index[b])) = p) "spill read of the fill row";
      endif;
    endfor;

    -- ARBITERS
    -- Both dequeues of the lookup queue hold a write of their row. The
    -- reserved slot goes to spill or fill unless the head is late and the
    -- sequencer is not owed a slot. Then come an aged write, the head, the
    -- second entry, a young write, and spill or fill.
    delay_excused := false;
    for b : bank_t do
      reserved := slot = b;
      late_head := deq_asks[b] & head_late;
      deq_hits_wb := wb_asks[b] & deq_asks[b] & own_row(queue[0], wb[b].entry[0].addr);
      next_hits_wb := wb_asks[b] & next_asks[b] & own_row(queue[1], wb[b].entry[0].addr);
      wb_free := wb_asks[b] & !deq_hits_wb & !next_hits_wb;
      fill_ok := fill_asks[b];
      if fill_asks[b] then
        p := address(h, step(h, vis[h], fill_index[b]));
        if (deq_asks[b] & own_row(queue[0], p)) | (next_asks[b] & own_row(queue[1], p)) then
          fill_ok := false;
        endif;
      endif;

      spill_cand := spill_asks[b] & (!late_head | spill_owed[b]);
      fill_cand := fill_ok & (!late_head | fill_owed[b]);
      pick_spill := spill_cand & (!fill_cand | !fill_first[b]);
      pick_fill := fill_cand & !pick_spill;

      reserved_turn := reserved & (spill_cand | fill_cand);
      reads_wait := deq_asks[b] | next_asks[b];
      wb_turn := !reserved_turn & wb_asks[b] & (wb[b].entry[0].age >= AGE | !reads_wait);
      sequencer_turn := reserved_turn | (!reads_wait & !wb_asks[b]);
      next_takes_wb := wb_turn & next_hits_wb & !deq_hits_wb;
      next_turn := !reserved_turn & !deq_asks[b] & next_asks[b] & !wb_turn;

      grant[b] := GRANT_NONE;
      if wb_turn & wb_free then
        grant[b] := GRANT_WB;
      elsif !reserved_turn & deq_asks[b] & !(wb_turn & next_takes_wb) then
        grant[b] := GRANT_DEQ;
      elsif next_takes_wb | next_turn then
        grant[b] := GRANT_NEXT;
      elsif sequencer_turn & pick_spill then
        grant[b] := GRANT_SPILL;
      elsif sequencer_turn & pick_fill then
        grant[b] := GRANT_FILL;
      endif;

      -- Cycles that the interface specification lets a dequeue lose
      if (wb_turn & reads_wait)
         | (late_head & ((grant[b] = GRANT_SPILL & spill_owed[b]) | (grant[b] = GRANT_FILL & fill_owed[b]))) then
        delay_excused := true;
      endif;

      if grant[b] = GRANT_SPILL | (reserved & fill_asks[b] & !fill_ok) then
        fill_first[b] := true;
      elsif grant[b] = GRANT_FILL then
        fill_first[b] := false;
      endif;
      spill_owed[b] := spill_asks[b] & grant[b] != GRANT_SPILL & (spill_owed[b] | (reserved & late_head));
      fill_owed[b] := fill_asks[b] & grant[b] != GRANT_FILL & (fill_owed[b] | (reserved & late_head & fill_ok));
    endfor;

    -- RING EVENTS, FROM THE STATE AT THE START OF THE CYCLE
    for x : area_t do
      d_rd[x] := 0; d_rsv[x] := 0; d_vis[x] := 0; d_wr[x] := 0;
      n_rd[x] := 0; n_rsv[x] := 0; n_vis[x] := 0; n_wr[x] := 0;
    endfor;
    d_seg_dram := 0; d_seg_total := 0; n_seg_dram := 0; n_seg_total := 0;
    toggle := false;

    -- Dequeue lookup, from the skid buffer or the input register, while the
    -- lookup queue has a free entry
    lookup_fire := deq_count > 0 & queue_count != 2;
    lookup_late := deq_count = 2 | !deq_in;
    undefine new_entry;
    if lookup_fire & pending[0].other then
      new_entry.empty := false;
      new_entry.early := false;
      new_entry.request := pending[0];
    elsif lookup_fire then
      new_entry.empty := true;
      new_entry.early := false;
      new_entry.request := pending[0];
      dh := h;
      if held(h) = 0 & seg_total = 0 & held(t) > 0 then
        toggle := true;
        dh := t;
      endif;
      if dist(dh, rd[dh], vis[dh]) > 0 then
        new_entry.empty := false;
        new_entry.addr := address(dh, rd[dh]);
        d_rd[dh] := d_rd[dh] + 1; n_rd[dh] := n_rd[dh] + 1;
        d_rsv[dh] := d_rsv[dh] + 1; n_rsv[dh] := n_rsv[dh] + 1;
      endif;
    endif;

    -- Enqueue lookup
    enq_stores := false;
    undefine enq_area;
    undefine enq_addr;
    undefine new_spill_start;
    if enq_in then
      if seg_total = 0 & held(t) = 0 & held(h) < cap(h) then
        enq_stores := true;
        enq_area := h;
      elsif held(t) < cap(t) then
        enq_stores := true;
        enq_area := t;
      endif;
      if enq_stores then
        enq_addr := address(enq_area, wr[enq_area]);
        d_wr[enq_area] := d_wr[enq_area] + 1; n_wr[enq_area] := n_wr[enq_area] + 1;
      endif;
    endif;

    -- Delay line output
    if dline[VIS_STAGES - 1].valid then
      a := dline[VIS_STAGES - 1].area;
      d_vis[a] := d_vis[a] + 1; n_vis[a] := n_vis[a] + 1;
    endif;

    -- Spill request
    spill_accept := spill_req & spill_condition();
    if spill_accept then
      new_spill_start := rsv[t];
      d_rsv[t] := d_rsv[t] + SEG; n_rsv[t] := n_rsv[t] + 1;
      d_seg_dram := d_seg_dram + 1; n_seg_dram := n_seg_dram + 1;
      d_seg_total := d_seg_total + 1; n_seg_total := n_seg_total + 1;
    endif;

    -- Spill reads done
    spill_finish := false;
    if spill_busy then
      all_done := true;
      for w : word_t do
        if !spill_done[w] then all_done := false; endif;
      endfor;
      if all_done then
        spill_finish := true;
        assert spill_area = t "spill area is no longer the tail area";
        d_rd[spill_area] := d_rd[spill_area] + SEG; n_rd[spill_area] := n_rd[spill_area] + 1;
      endif;
    endif;

    -- Fill request
    fill_accept := fill_req & fill_condition();
    if fill_accept then
      d_wr[h] := d_wr[h] + SEG; n_wr[h] := n_wr[h] + 1;
      d_seg_dram := d_seg_dram - 1; n_seg_dram := n_seg_dram + 1;
    endif;

    -- Fill writes done
    fill_finish := false;
    if fill_busy then
      all_done := true;
      for w : word_t do
        if !fill_done[w] then all_done := false; endif;
      endfor;
      if all_done then
        fill_finish := true;
        d_vis[h] := d_vis[h] + SEG; n_vis[h] := n_vis[h] + 1;
        d_seg_total := d_seg_total - 1; n_seg_total := n_seg_total + 1;
      endif;
    endif;

    for x : area_t do
      assert n_rd[x] <= 1 & n_rsv[x] <= 1 & n_vis[x] <= 1 & n_wr[x] <= 1
        "two events change one pointer in one cycle";
    endfor;
    if COUNT_COLLISION_IS_ERROR then
      assert n_seg_dram <= 1 & n_seg_total <= 1 "two events change one segment count in one cycle";
    endif;

    -- SRAM ACCESSES
    -- The head's word must be the oldest. A word read ahead for the second
    -- entry is checked when that entry leaves as the head.
    for b : bank_t do
      switch grant[b]
      case GRANT_DEQ:
        if !queue[0].request.other then
          p := queue[0].addr;
          assert !isundefined(cell[p]) "dequeue reads a word that is not in the SRAM";
          assert cell[p] = 0 "dequeue out of order";
          undefine cell[p];
          renumber();
        endif;
      case GRANT_NEXT:
        queue[1].early := true;
        if !queue[1].request.other then
          p := queue[1].addr;
          assert !isundefined(cell[p]) "dequeue reads a word that is not in the SRAM";
          queue[1].word := cell[p];
          undefine cell[p];
        endif;
      case GRANT_WB:
        p := wb[b].entry[0].addr;
        assert isundefined(cell[p]) "write overwrites a word before it is read";
        cell[p] := wb[b].entry[0].seq;
        for i : wb_t do
          if i + 1 < wb[b].count then
            wb[b].entry[i] := wb[b].entry[i + 1];
          endif;
        endfor;
        wb[b].count := wb[b].count - 1;
        undefine wb[b].entry[wb[b].count];
      case GRANT_SPILL:
        p := address(spill_area, step(spill_area, spill_start, spill_word[b]));
        assert !isundefined(cell[p]) "spill reads a word that is not in the SRAM";
        spill_data[spill_word[b]] := cell[p];
        undefine cell[p];
        spill_done[spill_word[b]] := true;
      case GRANT_FILL:
        p := address(h, step(h, vis[h], fill_index[b]));
        assert isundefined(cell[p]) "fill overwrites a word before it is read";
        cell[p] := fill_data[fill_index[b]];
        fill_done[fill_index[b]] := true;
      else
      endswitch;
    endfor;

    -- The head leaves with its read, at once if it was read ahead, or empty
    leave := queue_count > 0
             & (queue[0].empty | queue[0].early | (head_reads & grant[read_bank(queue[0])] = GRANT_DEQ));
    if leave & queue[0].early & !queue[0].request.other then
      assert queue[0].word = 0 "dequeue out of order";
      queue[0].early := false;
      undefine queue[0].word;
      renumber();
    endif;

    -- WRITE BUFFER AGES
    for b : bank_t do
      for i : wb_t do
        if i < wb[b].count & wb[b].entry[i].age < AGE then
          wb[b].entry[i].age := wb[b].entry[i].age + 1;
        endif;
      endfor;
    endfor;

    -- MERGE
    for x : area_t do
      rd[x] := step(x, rd[x], d_rd[x]);
      rsv[x] := step(x, rsv[x], d_rsv[x]);
      vis[x] := step(x, vis[x], d_vis[x]);
      wr[x] := step(x, wr[x], d_wr[x]);
    endfor;
    seg_dram := seg_dram + d_seg_dram;
    seg_total := seg_total + d_seg_total;
    if toggle then head_sel := 1 - head_sel; endif;

    -- Enqueued word into its write buffer and the delay line
    for i : stage_t do
      if i = 0 then
        dline[0].valid := enq_stores;
        if enq_stores then dline[0].area := enq_area; else undefine dline[0].area; endif;
      else
        dline[VIS_STAGES - i] := dline[VIS_STAGES - i - 1];
      endif;
    endfor;
    if enq_stores then
      p := enq_addr;
      assert wb[bank(p)].count < WB_DEPTH "write buffer overflow";
      tmp.addr := p;
      tmp.seq := next;
      tmp.age := 0;
      wb[bank(p)].entry[wb[bank(p)].count] := tmp;
      wb[bank(p)].count := wb[bank(p)].count + 1;
      next := next + 1;
    endif;

    -- Lookup queue. A head that stays, moves up or came from the skid
    -- buffer is late.
    count := queue_count;
    if leave then
      queue[0] := queue[1];
      undefine queue[1];
      count := count - 1;
    endif;
    if lookup_fire then
      queue[count] := new_entry;
      count := count + 1;
    endif;
    head_late := count > 0 & (!(lookup_fire & count = 1) | lookup_late);
    if head_late & (queue[0].empty | queue[0].early) then head_late := false; endif;
    queue_count := count;

    -- Input register and skid buffer, with the registered ready
    if lookup_fire then
      pending[0] := pending[1];
      undefine pending[1];
      deq_count := deq_count - 1;
    endif;
    skid := deq_count;

    if deq then
      pending[deq_count].other := other;
      pending[deq_count].age := 0;
      deq_count := deq_count + 1;
    endif;
    deq_ready := skid + (deq_ready ? 1 : 0) <= 1;
    deq_in := deq;

    -- Dequeue ages. A cycle lost to an aged write or an owed slot excuses
    -- every dequeue until the dequeue pipeline is next empty, and the ages
    -- are then kept at 0.
    if delay_excused then excused := true; endif;
    if deq_count = 0 & queue_count = 0 then excused := false; endif;
    for i : 0..1 do
      if i < queue_count then
        if excused then
          queue[i].request.age := 0;
        elsif queue[i].request.age < LATE_AGE then
          queue[i].request.age := queue[i].request.age + 1;
        endif;
      endif;
      if i < deq_count & !(deq & i = deq_count - 1) then
        if excused then
          pending[i].age := 0;
        elsif pending[i].age < LATE_AGE then
          pending[i].age := pending[i].age + 1;
        endif;
      endif;
    endfor;

    -- Spill sequencer
    if spill_finish then
      dram[dram_count] := spill_data;
      dram_count := dram_count + 1;
      spill_busy := false;
      undefine spill_area;
      undefine spill_start;
      undefine spill_done;
      undefine spill_data;
    endif;
    if spill_accept then
      spill_busy := true;
      spill_area := t;
      spill_start := new_spill_start;
      for w : word_t do spill_done[w] := false; endfor;
    endif;

    -- Fill sequencer and segment buffer
    if fill_finish then
      fill_busy := false;
      undefine fill_done;
      undefine fill_data;
    endif;
    if fill_accept then fill_pending := fill_pending + 1; endif;
    if fill_word then
      fill_busy := true;
      fill_data := dram[0];
      for w : word_t do fill_done[w] := false; endfor;
      for s : dram_t do
        if s + 1 < dram_count then dram[s] := dram[s + 1]; endif;
      endfor;
      dram_count := dram_count - 1;
      undefine dram[dram_count];
      fill_pending := fill_pending - 1;
    endif;

    -- Registered outputs
    enq_in := enq;
    enq_ready := true;
    for b : bank_t do
      if wb[b].count >= WB_READY then enq_ready := false; endif;
    endfor;
    spill_wanted := spill_condition();
    fill_wanted := fill_condition();
    slot := (slot + 1) % 4;
  end;
endruleset;

-- PROPERTIES

invariant "pointers ordered"
  ordered(0) & ordered(1);

invariant "head area has no spill"
  rsv[head_sel] = rd[head_sel];

invariant "segment counts"
  seg_dram <= seg_total & seg_total <= SLOTS;

-- Within 6 cycles of the transfer, unless an aged write or an owed sequencer
-- took a cycle from a dequeue read since the dequeue pipeline was last empty
invariant "dequeue answered within 6 cycles"
  forall i : 0..1 do
    (i < deq_count -> pending[i].age < LATE_AGE) & (i < queue_count -> queue[i].request.age < LATE_AGE)
  end;

liveness "all words can be dequeued"
  next = 0;
