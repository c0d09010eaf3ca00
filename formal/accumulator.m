const
  LABELS: 3;
  ENTRIES: 12;
  RING: 14;
  RESERVE: 6;
  STEP_TWO: 10;
  STEP_ONE: 11;
  WRITE_DEPTH: 4;
  STEP_ROOM: 0;
  FILL_ROOM: 2;
  READ_DEPTH: 16;
  READ_SEND: 7;
  TRANSFER_SEND: 8;
  CLOSE_DEPTH: 2;
  MAX_COUNT: 2;
  ALONE: LABELS + 2;
  DRAIN_CYCLES: 24;
  NO_SLOT: 3;

type
  label_t: 0..LABELS;
  choice_t: 0..LABELS + 1;
  bank_t: 0..1;
  count_t: 0..MAX_COUNT;
  sum_t: 0..6 * MAX_COUNT + 1;
  offset_t: 0..RING;
  slot_t: 0..2;
  target_t: 0..NO_SLOT;
  union_t: 0..1;
  sequence_t: 0..CLOSE_DEPTH + 1;

  status_t: enum { FREE, OPEN, LOST, CLOSE_WAIT, CLOSING };
  fill_state_t: enum { IDLE, QUEUED, READ, RETURNED };

  write_job_t: record
    label: label_t;
    rmw: boolean;
    data: count_t;
    entry: offset_t;
  end;

  read_job_t: record
    label: label_t;
    fill: boolean;
  end;

  fill_t: record
    state: fill_state_t;
    dest: label_t;
    data: count_t;
  end;

  close_t: record
    label: label_t;
    data: count_t;
    entry: offset_t;
    bank_wait: boolean;
    sequence: sequence_t;
  end;

  state_t: record
    -- labeler
    status: array [0..LABELS - 1] of status_t;
    member: array [0..LABELS - 1] of boolean;
    token: label_t;
    hand: label_t;
    hand_sequence: sequence_t;
    send_sequence: sequence_t;
    hold: array [0..2] of boolean;
    beat_sequence: sequence_t;

    -- transfer of this cycle
    phase: 0..2;
    in_label: array [slot_t] of choice_t;
    in_weight: 0..1;
    in_mark: 0..3;
    in_loser: array [union_t] of label_t;
    in_winner: array [union_t] of slot_t;

    -- ring of entries, offset 0 at the head
    tag: array [0..RING - 1] of label_t;
    data: array [0..RING - 1] of count_t;
    used: 0..RING;

    -- stage 2 selects
    shift: 0..2;
    slot_dest: array [slot_t] of offset_t;
    slot_source: array [slot_t] of offset_t;
    slot_weight: array [slot_t] of 0..1;
    loser_source: array [union_t] of offset_t;
    loser_slot: array [union_t] of slot_t;

    -- absorbed fills, combined on input 2 + port of their slot
    absorb_label: array [bank_t] of label_t;
    absorb_slot: array [bank_t] of slot_t;
    absorb_data: array [bank_t] of count_t;

    -- banks
    stored: array [0..LABELS - 1] of boolean;
    word: array [0..LABELS - 1] of count_t;
    writes: array [bank_t] of array [0..WRITE_DEPTH - 1] of write_job_t;
    write_count: array [bank_t] of 0..WRITE_DEPTH;
    rmw_phase: array [bank_t] of boolean;
    rmw_read: array [bank_t] of count_t;
    reads: array [bank_t] of array [0..READ_DEPTH - 1] of read_job_t;
    read_count: array [bank_t] of 0..READ_DEPTH;
    return_valid: array [bank_t] of boolean;
    return_job: array [bank_t] of read_job_t;
    return_data: array [bank_t] of count_t;

    -- transfer table, keyed by the bank word read
    fill: array [0..LABELS - 1] of fill_t;

    -- close queue
    closes: array [0..CLOSE_DEPTH - 1] of close_t;
    close_count: 0..CLOSE_DEPTH;
  end;

var
  s: state_t;

-- labels 0, 1 and 2 of the model stand for labels 0, 2 and 3, so that the
-- two labels that can lose lie in different banks
function label_number(l: label_t): 0..LABELS + 1;
begin
  return (l = 0 ? 0 : l + 1);
end;

-- bank by the parity of the label's bits
function bank_of(l: label_t): bank_t;
var rest: 0..LABELS + 1; parity: bank_t;
begin
  rest := label_number(l);
  parity := 0;
  while rest > 0 do
    parity := (parity + rest % 2) % 2;
    rest := rest / 2;
  end;
  return parity;
end;

function find(l: label_t): offset_t;
begin
  for i: 0..RING - 1 do
    if i < s.used then
      if s.tag[i] = l then
        return i;
      end;
    end;
  end;
  return RING;
end;

function fills_in_flight(): 0..LABELS;
var n: 0..LABELS;
begin
  n := 0;
  for l: 0..LABELS - 1 do
    if s.fill[l].state != IDLE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- returning fill writes can land in either bank, since the destination can
-- be renamed after the read, so they count against both queues
function fills_read(): 0..LABELS;
var n: 0..LABELS;
begin
  n := 0;
  for l: 0..LABELS - 1 do
    if s.fill[l].state = READ | s.fill[l].state = RETURNED then
      n := n + 1;
    end;
  end;
  return n;
end;

function write_occupancy(b: bank_t): 0..WRITE_DEPTH + LABELS;
begin
  return s.write_count[b] + fills_read();
end;

function fill_names(l: label_t): boolean;
begin
  return exists k: 0..LABELS - 1 do s.fill[k].state != IDLE & s.fill[k].dest = l end;
end;

function write_names(b: bank_t; l: label_t): boolean;
begin
  return exists i: 0..WRITE_DEPTH - 1 do i < s.write_count[b] & s.writes[b][i].label = l end;
end;

function read_names(b: bank_t; l: label_t): boolean;
begin
  return exists i: 0..READ_DEPTH - 1 do i < s.read_count[b] & s.reads[b][i].label = l end;
end;

function absorb_names(l: label_t): boolean;
begin
  return exists b: bank_t do s.absorb_label[b] = l end;
end;

function close_names(l: label_t): boolean;
begin
  return s.hand = l |
    exists i: 0..CLOSE_DEPTH - 1 do i < s.close_count & s.closes[i].label = l end;
end;

-- a label that no part, job, fill or close of the back end names
function unheld(l: label_t): boolean;
begin
  return find(l) = RING & !s.stored[l] & isundefined(s.word[l]) &
    s.fill[l].state = IDLE & !fill_names(l) & !close_names(l) & !absorb_names(l) &
    !write_names(bank_of(l), l) & !read_names(bank_of(l), l) &
    !(s.return_valid[bank_of(l)] & s.return_job[bank_of(l)].label = l);
end;

procedure push_write(b: bank_t; l: label_t; rmw: boolean; entry: offset_t; data: count_t);
begin
  if s.write_count[b] = WRITE_DEPTH then
    error "write queue overflow";
  end;
  s.writes[b][s.write_count[b]].label := l;
  s.writes[b][s.write_count[b]].rmw := rmw;
  s.writes[b][s.write_count[b]].entry := entry;
  if entry = RING then
    s.writes[b][s.write_count[b]].data := data;
  end;
  s.write_count[b] := s.write_count[b] + 1;
end;

procedure push_read(b: bank_t; l: label_t; fill: boolean);
begin
  if s.read_count[b] = READ_DEPTH then
    error "read queue overflow";
  end;
  s.reads[b][s.read_count[b]].label := l;
  s.reads[b][s.read_count[b]].fill := fill;
  s.read_count[b] := s.read_count[b] + 1;
end;

-- stage 2: read through the registered selects, combine, write, then the
-- ring drops the entries that the head stepped over
procedure stage_two();
var
  value: array [slot_t] of sum_t;
  slot: slot_t;
begin
  for p: slot_t do
    if s.slot_dest[p] != RING then
      value[p] := s.slot_weight[p];
      if s.slot_source[p] != RING then
        if isundefined(s.data[s.slot_source[p]]) then
          error "entry read with no part";
        end;
        value[p] := value[p] + s.data[s.slot_source[p]];
      end;
      for u: union_t do
        if s.loser_source[u] != RING & s.loser_slot[u] = p then
          if isundefined(s.data[s.loser_source[u]]) then
            error "loser entry read with no part";
          end;
          value[p] := value[p] + s.data[s.loser_source[u]];
        end;
      end;
    end;
  end;

  -- absorbed fills
  for b: bank_t do
    if s.absorb_label[b] != LABELS then
      slot := s.absorb_slot[b];
      if s.slot_dest[slot] = RING then
        error "absorbed part written nowhere";
      end;
      if s.tag[s.slot_dest[slot]] != s.absorb_label[b] then
        error "absorbed part written to another label";
      end;
      if s.loser_source[b] != RING & s.loser_slot[b] = slot then
        error "combine input taken by a loser and a fill";
      end;
      value[slot] := value[slot] + s.absorb_data[b];
    end;
  end;

  for b: bank_t do
    for i: 0..WRITE_DEPTH - 1 do
      if i < s.write_count[b] then
        if s.writes[b][i].entry != RING then
          if isundefined(s.data[s.writes[b][i].entry]) then
            error "evicted entry read with no part";
          end;
          s.writes[b][i].data := s.data[s.writes[b][i].entry];
          undefine s.data[s.writes[b][i].entry];
          s.writes[b][i].entry := RING;
        end;
      end;
    end;
  end;

  for i: 0..CLOSE_DEPTH - 1 do
    if i < s.close_count then
      if s.closes[i].entry != RING then
        if isundefined(s.data[s.closes[i].entry]) then
          error "closed entry read with no part";
        end;
        s.closes[i].data := s.data[s.closes[i].entry];
        undefine s.data[s.closes[i].entry];
        s.closes[i].entry := RING;
      end;
    end;
  end;

  -- consume every part read, then write
  for p: slot_t do
    if s.slot_dest[p] != RING & s.slot_source[p] != RING then
      undefine s.data[s.slot_source[p]];
    end;
  end;
  for u: union_t do
    if s.loser_source[u] != RING then
      undefine s.data[s.loser_source[u]];
    end;
  end;
  for p: slot_t do
    if s.slot_dest[p] != RING then
      if !isundefined(s.data[s.slot_dest[p]]) then
        error "entry written over a part";
      end;
      if value[p] > MAX_COUNT then
        error "record counted twice";
      end;
      s.data[s.slot_dest[p]] := value[p];
    end;
  end;

  for i: 0..RING - 1 do
    if i < s.shift then
      if !isundefined(s.data[i]) then
        error "stepped entry left with a part";
      end;
    end;
  end;
  for i: 0..RING - 1 do
    if i + s.shift < RING then
      if isundefined(s.tag[i + s.shift]) then
        undefine s.tag[i];
      else
        s.tag[i] := s.tag[i + s.shift];
      end;
      if isundefined(s.data[i + s.shift]) then
        undefine s.data[i];
      else
        s.data[i] := s.data[i + s.shift];
      end;
    else
      undefine s.tag[i];
      undefine s.data[i];
    end;
  end;
  s.used := s.used - s.shift;

  s.shift := 0;
  for p: slot_t do
    s.slot_dest[p] := RING;
    s.slot_source[p] := RING;
    undefine s.slot_weight[p];
  end;
  for u: union_t do
    s.loser_source[u] := RING;
    undefine s.loser_slot[u];
  end;
end;

-- data read in the cycle before
procedure bank_returns();
var l: label_t; found: boolean;
begin
  for b: bank_t do
    if s.return_valid[b] then
      l := s.return_job[b].label;
      if s.return_job[b].fill then
        if s.fill[l].state != READ then
          error "fill data with no fill waiting";
        end;
        s.fill[l].state := RETURNED;
        s.fill[l].data := s.return_data[b];
      else
        found := false;
        for i: 0..CLOSE_DEPTH - 1 do
          if i < s.close_count & !found then
            if s.closes[i].label = l & s.closes[i].bank_wait then
              found := true;
              if isundefined(s.closes[i].data) then
                error "close data before its cached part";
              end;
              if s.closes[i].data + s.return_data[b] > MAX_COUNT then
                error "record counted twice";
              end;
              cover "close combines cache and bank parts" s.closes[i].data > 0;
              s.closes[i].data := s.closes[i].data + s.return_data[b];
              s.closes[i].bank_wait := false;
            end;
          end;
        end;
        if !found then
          error "close data for a label that is not closing";
        end;
      end;
      s.return_valid[b] := false;
      undefine s.return_job[b];
      undefine s.return_data[b];
    end;
  end;
end;

-- one access a cycle: the write of a read, combine and write, then the
-- read queue's head unless a write to its word is queued, then a write
procedure bank_port(b: bank_t);
var l: label_t; job: write_job_t; ready: boolean;
begin
  if s.rmw_phase[b] then
    job := s.writes[b][0];
    if s.rmw_read[b] + job.data > MAX_COUNT then
      error "record counted twice";
    end;
    s.word[job.label] := s.rmw_read[b] + job.data;
    s.rmw_phase[b] := false;
    undefine s.rmw_read[b];
    for i: 0..WRITE_DEPTH - 2 do
      if i + 1 < s.write_count[b] then
        s.writes[b][i] := s.writes[b][i + 1];
      end;
    end;
    undefine s.writes[b][s.write_count[b] - 1];
    s.write_count[b] := s.write_count[b] - 1;
    return;
  end;

  ready := false;
  if s.read_count[b] > 0 then
    l := s.reads[b][0].label;
    ready := !write_names(b, l);
    cover "read waits for a write to its word" !ready;
    if ready & s.reads[b][0].fill then
      ready := write_occupancy(0) <= FILL_ROOM & write_occupancy(1) <= FILL_ROOM;
    end;
  end;

  if ready then
    if isundefined(s.word[l]) then
      error "bank word read with no part";
    end;
    s.return_valid[b] := true;
    s.return_job[b] := s.reads[b][0];
    s.return_data[b] := s.word[l];
    undefine s.word[l];
    if s.reads[b][0].fill then
      s.fill[l].state := READ;
    end;
    for i: 0..READ_DEPTH - 2 do
      if i + 1 < s.read_count[b] then
        s.reads[b][i] := s.reads[b][i + 1];
      end;
    end;
    undefine s.reads[b][s.read_count[b] - 1];
    s.read_count[b] := s.read_count[b] - 1;
  elsif s.write_count[b] > 0 then
    job := s.writes[b][0];
    if job.entry != RING then
      error "write job without its part";
    end;
    if job.rmw then
      if isundefined(s.word[job.label]) then
        error "read, combine and write of an empty word";
      end;
      s.rmw_read[b] := s.word[job.label];
      s.rmw_phase[b] := true;
    else
      if !isundefined(s.word[job.label]) then
        error "bank part overwritten";
      end;
      s.word[job.label] := job.data;
      for i: 0..WRITE_DEPTH - 2 do
        if i + 1 < s.write_count[b] then
          s.writes[b][i] := s.writes[b][i + 1];
        end;
      end;
      undefine s.writes[b][s.write_count[b] - 1];
      s.write_count[b] := s.write_count[b] - 1;
    end;
  end;
end;

-- stage 1: lookups, ring rules, jobs in stored map order, selects
procedure stage_one();
var
  label: array [slot_t] of label_t;
  hit: array [slot_t] of offset_t;
  loser: array [union_t] of label_t;
  winner: array [union_t] of label_t;
  loser_hit: array [union_t] of offset_t;
  close: label_t;
  close_hit: offset_t;
  free: 0..ENTRIES;
  want: 0..2;
  steps: 0..2;
  stop: boolean;
  tag: label_t;
  pending: array [bank_t] of 0..WRITE_DEPTH + LABELS + 2;
  moved: boolean;
  allocations: 0..3;
  renamed: boolean;
  evictions: 0..2;
  cond: boolean;
  staged: array [bank_t] of label_t;
  returned: array [bank_t] of label_t;
  destination: array [bank_t] of label_t;
  entry: array [bank_t] of offset_t;
  target: array [bank_t] of target_t;
  open: array [bank_t] of boolean;
  absorb: array [bank_t] of boolean;
  need_read: array [bank_t] of boolean;
  shared: boolean;
  word: label_t;
  loser_stored: array [union_t] of boolean;
begin
  -- absorbs just combined
  for b: bank_t do
    staged[b] := s.absorb_label[b];
    s.absorb_label[b] := LABELS;
    undefine s.absorb_slot[b];
    undefine s.absorb_data[b];
  end;

  for p: slot_t do
    if s.in_label[p] = LABELS then
      label[p] := LABELS;
      hit[p] := RING;
    else
      label[p] := s.in_label[p];
      hit[p] := find(label[p]);
    end;
  end;
  for u: union_t do
    loser[u] := s.in_loser[u];
    if loser[u] != LABELS then
      winner[u] := label[s.in_winner[u]];
      loser_hit[u] := find(loser[u]);
    else
      winner[u] := LABELS;
      loser_hit[u] := RING;
    end;
  end;

  -- the close in hand enters while the close queue has room and no fill
  -- names it as destination
  close := LABELS;
  close_hit := RING;
  if s.hand != LABELS then
    if s.close_count < CLOSE_DEPTH & !fill_names(s.hand) then
      close := s.hand;
      close_hit := find(close);
    else
      cover "close waits for a fill" fill_names(s.hand);
    end;
  end;

  -- head steps
  free := ENTRIES - s.used;
  if free <= STEP_TWO then
    want := 2;
  elsif free = STEP_ONE then
    want := 1;
  else
    want := 0;
  end;
  for b: bank_t do
    pending[b] := write_occupancy(b);
  end;
  steps := 0;
  stop := false;
  evictions := 0;
  for i: 0..1 do
    if !stop & i < want & i < s.used then
      tag := s.tag[i];
      if tag = LABELS then
        steps := steps + 1;
      elsif tag = loser[0] | tag = loser[1] | tag = close then
        cover "step stops at a loser or close" true;
        stop := true;
      elsif tag = label[0] | tag = label[1] | tag = label[2] then
        cover "hit under the head moves to the tail" true;
        steps := steps + 1;
      elsif pending[bank_of(tag)] <= STEP_ROOM then
        push_write(bank_of(tag), tag, s.stored[tag], i, 0);
        cover "eviction merges with its bank word" s.stored[tag];
        s.stored[tag] := true;
        pending[bank_of(tag)] := pending[bank_of(tag)] + 1;
        steps := steps + 1;
        evictions := evictions + 1;
      else
        cover "step waits for write room" true;
        stop := true;
      end;
    end;
  end;
  cover "two evictions in one cycle" evictions = 2;

  -- returned fills, destinations before the renames
  for b: bank_t do
    returned[b] := LABELS;
    destination[b] := LABELS;
    entry[b] := RING;
    target[b] := NO_SLOT;
  end;
  for l: 0..LABELS - 1 do
    if s.fill[l].state = RETURNED then
      if returned[bank_of(l)] != LABELS then
        error "two fills returned on one bank port";
      end;
      returned[bank_of(l)] := l;
      destination[bank_of(l)] := s.fill[l].dest;
      entry[bank_of(l)] := find(s.fill[l].dest);
    end;
  end;
  shared := returned[0] != LABELS & returned[1] != LABELS & destination[0] = destination[1];

  -- slot that hits the entry, else a spare slot outside the step window
  for b: bank_t do
    if entry[b] != RING & destination[b] != loser[0] & destination[b] != loser[1] then
      for p: slot_t do
        if hit[p] = entry[b] then
          target[b] := p;
        end;
      end;
      if target[b] = NO_SLOT & entry[b] >= want then
        for p: slot_t do
          if label[p] = LABELS & (b = 0 | target[b] = NO_SLOT) then
            target[b] := p;
          end;
        end;
      end;
    end;
  end;
  if shared then
    target[1] := target[0];
  end;

  -- free combine input
  for b: bank_t do
    open[b] := target[b] != NO_SLOT &
      !(loser[b] != LABELS & s.in_winner[b] = target[b] & loser_hit[b] != RING);
  end;

  -- one destination both or neither
  absorb[0] := open[0] & (!shared | open[1]);
  if shared then
    absorb[1] := open[1] & open[0];
  else
    absorb[1] := open[1] & (!absorb[0] | target[1] != target[0]);
  end;

  -- the need-read terms see every fill that ends, absorbed or not, which
  -- keeps the absorb off the read queue's path
  need_read[0] := returned[0] != LABELS & s.stored[destination[0]];
  need_read[1] := returned[1] != LABELS & (s.stored[destination[1]] | shared);
  for u: union_t do
    loser_stored[u] := loser[u] != LABELS &
      (s.stored[loser[u]] |
       exists b: bank_t do returned[b] != LABELS & destination[b] = loser[u] end);
  end;

  cover "two fills of one destination absorbed together" shared & absorb[0] & absorb[1];
  for b: bank_t do
    if returned[b] != LABELS then
      cover "fill absorbed through the slot that hits its entry"
        absorb[b] & label[target[b]] != LABELS;
      cover "fill absorbed through a spare slot" absorb[b] & label[target[b]] = LABELS;
      cover "fill absorbed into an entry that its slot moves to the tail"
        absorb[b] & entry[b] < steps;
      cover "fill falls back, its entry in the step window"
        !absorb[b] & entry[b] != RING & entry[b] < want &
        destination[b] != loser[0] & destination[b] != loser[1] &
        !(exists p: slot_t do hit[p] = entry[b] end) &
        (exists p: slot_t do label[p] = LABELS end);
      cover "fill falls back, its entry loses"
        entry[b] != RING & (destination[b] = loser[0] | destination[b] = loser[1]);
    end;
  end;

  -- absorb or fall back
  for b: bank_t do
    if returned[b] != LABELS then
      word := returned[b];
      tag := destination[b];
      if absorb[b] then
        if s.status[tag] = LOST then
          error "fill absorbed into a label that has lost a union";
        end;
        if label[target[b]] = LABELS then
          if s.slot_dest[target[b]] != RING & s.slot_dest[target[b]] != entry[b] then
            error "slot carries two entries";
          end;
          s.slot_dest[target[b]] := entry[b];
          s.slot_source[target[b]] := entry[b];
          s.slot_weight[target[b]] := 0;
        end;
        s.absorb_label[b] := tag;
        s.absorb_slot[b] := target[b];
        s.absorb_data[b] := s.fill[word].data;
      else
        cover "returned fill combines with its destination word" need_read[b];
        push_write(bank_of(tag), tag, need_read[b], RING, s.fill[word].data);
        s.stored[tag] := true;
      end;
      s.fill[word].state := IDLE;
      undefine s.fill[word].dest;
      undefine s.fill[word].data;
    end;
  end;

  -- unions: renames, fills, losers' entries become holes
  renamed := false;
  for u: union_t do
    if loser[u] != LABELS then
      for l: 0..LABELS - 1 do
        if s.fill[l].state != IDLE then
          if s.fill[l].dest = loser[u] then
            s.fill[l].dest := winner[u];
            renamed := true;
          end;
        end;
      end;
      if loser_stored[u] then
        if s.fill[loser[u]].state != IDLE then
          error "two fills of one bank word";
        end;
        cover "union of two missing labels" loser_hit[u] = RING & find(winner[u]) = RING;
        s.fill[loser[u]].state := QUEUED;
        s.fill[loser[u]].dest := winner[u];
        push_read(bank_of(loser[u]), loser[u], true);
        s.stored[loser[u]] := false;
      end;
      if loser_hit[u] != RING then
        s.tag[loser_hit[u]] := LABELS;
        s.loser_source[u] := loser_hit[u];
        s.loser_slot[u] := s.in_winner[u];
      end;
    end;
  end;
  cover "fill destination renamed" renamed;

  -- close
  if close != LABELS then
    if fill_names(close) | destination[0] = close | destination[1] = close then
      error "close while a fill names its label";
    end;
    cover "close taken while its absorbed part is in stage 2"
      staged[0] = close | staged[1] = close;
    s.closes[s.close_count].label := close;
    s.closes[s.close_count].sequence := s.hand_sequence;
    s.closes[s.close_count].entry := close_hit;
    if close_hit = RING then
      s.closes[s.close_count].data := 0;
    else
      s.tag[close_hit] := LABELS;
    end;
    if s.stored[close] then
      push_read(bank_of(close), close, false);
      s.stored[close] := false;
      s.closes[s.close_count].bank_wait := true;
    else
      s.closes[s.close_count].bank_wait := false;
    end;
    s.close_count := s.close_count + 1;
    s.hand := LABELS;
    undefine s.hand_sequence;
  end;

  -- slots: a miss, or a hit under the head, takes the next tail entry
  allocations := 0;
  for p: slot_t do
    if label[p] != LABELS then
      moved := hit[p] != RING & hit[p] < steps;
      if hit[p] = RING | moved then
        if s.used - steps + allocations + 1 > ENTRIES then
          error "cache overflow";
        end;
        s.tag[s.used + allocations] := label[p];
        s.slot_dest[p] := s.used + allocations;
        s.slot_source[p] := hit[p];
        allocations := allocations + 1;
      else
        s.slot_dest[p] := hit[p];
        s.slot_source[p] := hit[p];
      end;
      s.slot_weight[p] := (s.in_mark = p + 1 ? 1 : 0);
    end;
  end;
  s.used := s.used + allocations;
  s.shift := steps;

  -- labeler hold, seen by the transfer three cycles on
  cond := ENTRIES - (s.used - steps) < RESERVE |
    s.read_count[0] > READ_SEND | s.read_count[1] > READ_SEND |
    fills_in_flight() > TRANSFER_SEND |
    s.close_count = CLOSE_DEPTH;
  cover "labeler held by the close queue" s.close_count = CLOSE_DEPTH;
  s.hold[2] := s.hold[1];
  s.hold[1] := s.hold[0];
  s.hold[0] := cond;
end;

-- close beat: the record leaves and its label goes back to the labeler
procedure close_beat();
var l: label_t;
begin
  if s.close_count > 0 then
    if s.closes[0].entry = RING & !s.closes[0].bank_wait then
      l := s.closes[0].label;
      if s.status[l] != CLOSING then
        error "close record for a label that is not closing";
      end;
      if s.closes[0].data != (s.token = l ? 1 : 0) then
        error "close record is not the sum of its updates";
      end;
      if s.token = l then
        s.token := LABELS;
      end;
      if s.closes[0].sequence != s.beat_sequence then
        error "close records out of order";
      end;
      s.beat_sequence := (s.beat_sequence + 1) % (CLOSE_DEPTH + 2);
      for i: 0..CLOSE_DEPTH - 2 do
        if i + 1 < s.close_count then
          s.closes[i] := s.closes[i + 1];
        end;
      end;
      undefine s.closes[s.close_count - 1];
      s.close_count := s.close_count - 1;
      if !unheld(l) then
        error "label freed while the back end holds it";
      end;
      s.status[l] := FREE;
      undefine s.member[l];
      if s.close_count = 0 & s.hand = LABELS &
         !(exists k: 0..LABELS - 1 do s.status[k] = CLOSE_WAIT end) then
        s.beat_sequence := 0;
        s.send_sequence := 0;
      end;
    end;
  end;
end;

procedure cycle();
begin
  stage_two();
  bank_returns();
  for b: bank_t do
    bank_port(b);
  end;
  stage_one();
  close_beat();
  for p: slot_t do
    undefine s.in_label[p];
  end;
  undefine s.in_weight;
  undefine s.in_mark;
  for u: union_t do
    undefine s.in_loser[u];
    undefine s.in_winner[u];
  end;
end;

-- labeler: the next close, in ascending order, when the hand is empty
procedure send_close();
var sent: boolean;
begin
  sent := false;
  if s.hand = LABELS then
    for l: 0..LABELS - 1 do
      if !sent & s.status[l] = CLOSE_WAIT then
        s.status[l] := CLOSING;
        s.hand := l;
        s.hand_sequence := s.send_sequence;
        s.send_sequence := (s.send_sequence + 1) % (CLOSE_DEPTH + 2);
        sent := true;
      end;
    end;
  end;
end;

procedure no_transfer();
begin
  for p: slot_t do
    s.in_label[p] := LABELS;
  end;
  s.in_weight := 0;
  s.in_mark := 0;
  for u: union_t do
    s.in_loser[u] := LABELS;
    s.in_winner[u] := 0;
  end;
end;

function pending_work(): boolean;
begin
  return s.hold[0] | s.hold[1] | s.hold[2] | s.hand != LABELS | s.close_count > 0 |
    (exists l: 0..LABELS - 1 do s.status[l] = CLOSE_WAIT | s.fill[l].state != IDLE end) |
    (exists b: bank_t do
       s.write_count[b] > 0 | s.read_count[b] > 0 | s.rmw_phase[b] | s.return_valid[b] end);
end;

-- with no further beams, the back end drains and lets the labeler go
function drains(): boolean;
var saved: state_t; steps: 0..DRAIN_CYCLES; result: boolean;
begin
  saved := s;
  steps := 0;
  while pending_work() & steps < DRAIN_CYCLES do
    no_transfer();
    if !s.hold[2] then
      send_close();
    end;
    cycle();
    steps := steps + 1;
  end;
  result := !pending_work();
  s := saved;
  return result;
end;

startstate
begin
  undefine s;
  for l: 0..LABELS - 1 do
    s.status[l] := FREE;
    s.stored[l] := false;
    s.fill[l].state := IDLE;
  end;
  s.hand := LABELS;
  s.token := LABELS;
  for i: 0..2 do
    s.hold[i] := false;
  end;
  s.send_sequence := 0;
  s.beat_sequence := 0;
  s.phase := 0;
  s.used := 0;
  s.shift := 0;
  for p: slot_t do
    s.slot_dest[p] := RING;
    s.slot_source[p] := RING;
  end;
  for u: union_t do
    s.loser_source[u] := RING;
  end;
  for b: bank_t do
    s.absorb_label[b] := LABELS;
    s.write_count[b] := 0;
    s.read_count[b] := 0;
    s.rmw_phase[b] := false;
    s.return_valid[b] := false;
  end;
  s.close_count := 0;
end;

function free_labels(): 0..LABELS;
var n: 0..LABELS;
begin
  n := 0;
  for l: 0..LABELS - 1 do
    if s.status[l] = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function existing(c: 0..ALONE): boolean;
begin
  return c < LABELS;
end;

-- slot choice: existing labels ascending, then new labels, then none.
-- a third slot of ALONE marks a transfer of unions alone
ruleset a: choice_t do
ruleset b: choice_t do
ruleset c: 0..ALONE do
  rule "slots"
    s.phase = 0 &
    (a != LABELS | (b = LABELS & c = LABELS)) &
    (b != LABELS | c = LABELS | c = ALONE) &
    (!existing(b) | (existing(a) & a < b)) &
    (!existing(c) | (existing(b) & b < c)) &
    (!existing(a) | s.status[a] = OPEN) &
    (!existing(b) | s.status[b] = OPEN) &
    (!existing(c) | s.status[c] = OPEN) &
    (c != ALONE | (existing(a) & (b = LABELS | existing(b)))) &
    (a = LABELS | !s.hold[2]) &
    (a = LABELS + 1 ? 1 : 0) + (b = LABELS + 1 ? 1 : 0) + (c = LABELS + 1 ? 1 : 0) <= free_labels()
  ==>
  begin
    s.in_label[0] := a;
    s.in_label[1] := b;
    s.in_label[2] := (c = ALONE ? LABELS : c);
    s.in_weight := (c = ALONE ? 0 : 1);
    s.in_mark := 0;
    if s.token = LABELS & c != ALONE & a != LABELS then
      s.phase := 2;
    else
      s.phase := 1;
    end;
  end;
end;
end;
end;

-- one update at a time is watched: mark p + 1 gives it to slot p
ruleset mark: 0..3 do
  rule "watch"
    s.phase = 2 & (mark = 0 | s.in_label[mark - 1] != LABELS)
  ==>
  begin
    s.in_mark := mark;
    s.phase := 1;
  end;
end;

function union_fits(loser: label_t; winner: slot_t): boolean;
begin
  return s.in_label[winner] < LABELS &
    s.status[loser] = OPEN & s.in_label[winner] < loser &
    loser != s.in_label[0] & loser != s.in_label[1] & loser != s.in_label[2];
end;

-- unions, then the cycle itself
ruleset x1: label_t do
ruleset w1: slot_t do
ruleset x2: label_t do
ruleset w2: slot_t do
  rule "unions and cycle"
    s.phase = 1 &
    (x1 != LABELS | (x2 = LABELS & w1 = 0)) &
    (x2 != LABELS | w2 = 0) &
    (x1 = LABELS | union_fits(x1, w1)) &
    (x2 = LABELS | (x1 != LABELS & x1 < x2 & union_fits(x2, w2))) &
    (s.in_weight = 1 | (x1 != LABELS & (w1 = 0 | (x2 != LABELS & w2 = 0)) &
       (s.in_label[1] = LABELS | w1 = 1 | (x2 != LABELS & w2 = 1)) & w1 != 2 & w2 != 2))
  ==>
  var fresh: label_t; taken: boolean;
  begin
    -- new labels, lowest free first
    for p: slot_t do
      if s.in_label[p] = LABELS + 1 then
        taken := false;
        for l: 0..LABELS - 1 do
          if !taken & s.status[l] = FREE then
            fresh := l;
            taken := true;
          end;
        end;
        if !unheld(fresh) then
          error "new label still held by the back end";
        end;
        s.status[fresh] := OPEN;
        s.in_label[p] := fresh;
      end;
    end;
    for p: slot_t do
      if s.in_label[p] < LABELS then
        s.member[s.in_label[p]] := true;
      end;
    end;
    if s.in_mark != 0 then
      s.token := s.in_label[s.in_mark - 1];
    end;
    s.in_loser[0] := x1;
    s.in_winner[0] := w1;
    s.in_loser[1] := x2;
    s.in_winner[1] := w2;
    for u: union_t do
      if s.in_loser[u] != LABELS then
        if s.token = s.in_loser[u] then
          s.token := s.in_label[s.in_winner[u]];
        end;
        s.status[s.in_loser[u]] := LOST;
        undefine s.member[s.in_loser[u]];
      end;
    end;
    if !s.hold[2] then
      send_close();
    end;
    s.phase := 0;
    cycle();
  end;
end;
end;
end;
end;

-- a choice of winners that no union fits is dropped
rule "no unions fit"
  s.phase = 1 & s.in_weight = 0
==>
begin
  for p: slot_t do
    undefine s.in_label[p];
  end;
  undefine s.in_weight;
  undefine s.in_mark;
  s.phase := 0;
end;

-- column end: roots with no member close, and a loser is freed once no
-- job or fill names its word, which the two columns before its free
-- leave ample time for
rule "column end"
  s.phase = 0 &
  !(exists l: 0..LABELS - 1 do s.status[l] = CLOSE_WAIT end)
==>
begin
  for l: 0..LABELS - 1 do
    if s.status[l] = OPEN then
      if s.member[l] then
        s.member[l] := false;
      else
        s.status[l] := CLOSE_WAIT;
        undefine s.member[l];
      end;
    elsif s.status[l] = LOST then
      if unheld(l) then
        s.status[l] := FREE;
      end;
    end;
  end;
end;

invariant "no freed label in the back end"
  forall l: 0..LABELS - 1 do s.status[l] != FREE | unheld(l) end;

invariant "back end drains"
  s.phase != 0 | drains();
