-- Slice scoreboard pipeline, one rule firing per core_clk edge.

-- SIZES
const
  PARTITIONS: 2;
  EPOCHS: 2;
  SLOTS: 2;
  SKID: 2;
  FIRE_DEPTH: 2;
  PENDING: 6;

-- SWITCHES
  BYPASS: true;                  -- false shows the lost arrival bit

type
  Partition: 0..PARTITIONS-1;
  Epoch: 0..EPOCHS-1;
  Slot: 0..SLOTS-1;
  Word: 0..(1 << SLOTS) - 1;

  Tag: record
    partition: Partition;
    slot: Slot;
    epoch: Epoch;
  end;

  Entry: record
    partition: Partition;
    epoch: Epoch;
  end;

  State: record
    skid_count: 0..SKID;
    skid: array [0..SKID-1] of Tag;

    -- edge s: addresses captured, read data held for the merge
    read_valid: boolean;
    read_tag: Tag;
    read_word: Word;
    read_mask: Word;
    bypass: boolean;
    bypass_word: Word;

    -- edge s+1: arrival written, fire register
    fire_valid: boolean;
    fire: Entry;

    -- edge s+2: sorted fired-partition buffer
    buffer_count: 0..FIRE_DEPTH;
    buffer: array [0..FIRE_DEPTH-1] of Entry;

    arrival: array [Epoch] of array [Partition] of Word;
    mask: array [Partition] of Word;

    -- reference: arrival words and fires in token order
    expected: array [Epoch] of array [Partition] of Word;
    pending_count: array [Partition] of 0..PENDING;
    pending: array [Partition] of array [0..PENDING-1] of Epoch;
  end;

var
  st: State;

-- MERGE
function slot_bit(k: Slot): Word;
begin
  return 1 << k;
end;

function has_slot(word: Word; k: Slot): boolean;
begin
  return (word >> k) % 2 = 1;
end;

function merged(word: Word; mask: Word; k: Slot): Word;
begin
  if !has_slot(mask, k) | has_slot(word, k) then
    return word;
  end;
  return word + slot_bit(k);
end;

function covers(word: Word; mask: Word): boolean;
begin
  return forall j: Slot do !has_slot(mask, j) | has_slot(word, j) endforall;
end;

function fires(word: Word; mask: Word; k: Slot): boolean;
begin
  return has_slot(mask, k) & covers(merged(word, mask, k), mask);
end;

function merge_input(): Word;
begin
  if st.bypass then
    return st.bypass_word;
  end;
  return st.read_word;
end;

function written(): Word;
begin
  if fires(merge_input(), st.read_mask, st.read_tag.slot) then
    return 0;
  end;
  return merged(merge_input(), st.read_mask, st.read_tag.slot);
end;

function tag_in_flight(p: Partition; e: Epoch): boolean;
begin
  if st.read_valid & st.read_tag.partition = p & st.read_tag.epoch = e then
    return true;
  end;
  for i: 0..SKID-1 do
    if i < st.skid_count & st.skid[i].partition = p & st.skid[i].epoch = e then
      return true;
    end;
  end;
  return false;
end;

function partition_in_flight(p: Partition): boolean;
begin
  if st.fire_valid & st.fire.partition = p then
    return true;
  end;
  return exists e: Epoch do tag_in_flight(p, e) endexists;
end;

-- Buffer entries of one partition, in buffer order, must be the reference fires of that partition.
function buffer_matches(p: Partition): boolean;
var n: 0..PENDING;
begin
  n := 0;
  for i: 0..FIRE_DEPTH-1 do
    if i < st.buffer_count & st.buffer[i].partition = p then
      if n >= st.pending_count[p] then
        return false;
      end;
      if st.pending[p][n] != st.buffer[i].epoch then
        return false;
      end;
      n := n + 1;
    end;
  end;
  return n = st.pending_count[p];
end;

-- EDGE
ruleset token: 0..PARTITIONS*SLOTS*EPOCHS; config: boolean; take: boolean do
rule "edge"
  (token = 0 | st.skid_count < SKID) & (!take | st.buffer_count > 0)
==>
var
  nx: State;
  t: Tag;
  incoming: Tag;
  f: Entry;
  p: Partition;
  e: Epoch;
  word: Word;
  stages: 0..2;
begin
  nx := st;

  -- BUFFER HEAD TAKEN
  if take then
    f := st.buffer[0];
    if st.pending_count[f.partition] = 0 | st.pending[f.partition][0] != f.epoch then
      error "fire leaves the buffer out of order";
    end;
    for i: 0..PENDING-2 do
      if i + 1 < st.pending_count[f.partition] then
        nx.pending[f.partition][i] := st.pending[f.partition][i+1];
      end;
    end;
    nx.pending_count[f.partition] := st.pending_count[f.partition] - 1;
    undefine nx.pending[f.partition][nx.pending_count[f.partition]];
    for i: 0..FIRE_DEPTH-2 do
      nx.buffer[i] := st.buffer[i+1];
    end;
    undefine nx.buffer[FIRE_DEPTH-1];
    nx.buffer_count := st.buffer_count - 1;
  end;

  -- REFERENCE
  if token != 0 then
    incoming.partition := (token-1) / (SLOTS*EPOCHS);
    incoming.slot := ((token-1) / EPOCHS) % SLOTS;
    incoming.epoch := (token-1) % EPOCHS;
    p := incoming.partition;
    e := incoming.epoch;
    word := st.expected[e][p];
    if fires(word, st.mask[p], incoming.slot) then
      nx.expected[e][p] := 0;
      if nx.pending_count[p] = PENDING then
        error "reference fire list too short";
      end;
      nx.pending[p][nx.pending_count[p]] := e;
      nx.pending_count[p] := nx.pending_count[p] + 1;
    else
      nx.expected[e][p] := merged(word, st.mask[p], incoming.slot);
    end;
  end;

  -- SORTED INSERT
  if st.fire_valid then
    if nx.buffer_count = FIRE_DEPTH then
      error "fire arrived at a full buffer";
    end;
    f := st.fire;
    nx.buffer[nx.buffer_count] := f;
    for i := FIRE_DEPTH-1 to 1 by -1 do
      if i <= nx.buffer_count then
        if nx.buffer[i-1].partition > f.partition then
          nx.buffer[i] := nx.buffer[i-1];
          nx.buffer[i-1] := f;
        end;
      end;
    end;
    nx.buffer_count := nx.buffer_count + 1;
  end;

  -- WRITE-BACK AND FIRE REGISTER
  if st.read_valid then
    p := st.read_tag.partition;
    e := st.read_tag.epoch;
    nx.arrival[e][p] := written();
    nx.fire_valid := fires(merge_input(), st.read_mask, st.read_tag.slot);
    if nx.fire_valid then
      nx.fire.partition := p;
      nx.fire.epoch := e;
    else
      undefine nx.fire;
    end;
  else
    nx.fire_valid := false;
    undefine nx.fire;
  end;

  -- HEAD READ
  -- A configuration access owns the mask port in this cycle, so the head waits.
  stages := (st.read_valid ? 1 : 0) + (st.fire_valid ? 1 : 0);
  if st.skid_count > 0 & !config & st.buffer_count + stages < FIRE_DEPTH then
    t := st.skid[0];
    nx.read_valid := true;
    nx.read_tag := t;
    -- the 1R1W array returns the old word when the same edge writes it
    nx.read_word := st.arrival[t.epoch][t.partition];
    nx.read_mask := st.mask[t.partition];
    nx.bypass := BYPASS & st.read_valid
               & st.read_tag.partition = t.partition & st.read_tag.epoch = t.epoch;
    if nx.bypass then
      nx.bypass_word := written();
    else
      undefine nx.bypass_word;
    end;
    for i: 0..SKID-2 do
      nx.skid[i] := st.skid[i+1];
    end;
    undefine nx.skid[SKID-1];
    nx.skid_count := st.skid_count - 1;
  else
    nx.read_valid := false;
    undefine nx.read_tag;
    undefine nx.read_word;
    undefine nx.read_mask;
    nx.bypass := false;
    undefine nx.bypass_word;
  end;

  -- SKID PUSH
  if token != 0 then
    nx.skid[nx.skid_count] := incoming;
    nx.skid_count := nx.skid_count + 1;
  end;

  st := nx;
end;
endruleset;

-- RESET STATE
startstate
begin
  undefine st;
  st.skid_count := 0;
  st.read_valid := false;
  st.bypass := false;
  st.fire_valid := false;
  st.buffer_count := 0;
  for e: Epoch do
    for p: Partition do
      st.arrival[e][p] := 0;
      st.expected[e][p] := 0;
    end;
  end;
  -- partition 1 takes slot 0 only, so its slot 1 tokens are slot errors
  st.mask[0] := 3;
  st.mask[1] := 1;
  for p: Partition do
    st.pending_count[p] := 0;
  end;
end;

-- PROPERTIES
invariant "arrival word matches the reference"
  forall p: Partition do forall e: Epoch do
    tag_in_flight(p, e) | st.arrival[e][p] = st.expected[e][p]
  endforall endforall;

invariant "buffer sorted by partition"
  forall i: 0..FIRE_DEPTH-2 do
    i + 1 >= st.buffer_count | st.buffer[i].partition <= st.buffer[i+1].partition
  endforall;

invariant "no fire lost or doubled"
  forall p: Partition do
    partition_in_flight(p) | buffer_matches(p)
  endforall;

cover "bypass used" st.bypass;
cover "bypass after a fire" st.bypass & st.bypass_word = 0;
cover "buffer holds two epochs of one partition"
  st.buffer_count = 2 & st.buffer[0].partition = st.buffer[1].partition;
cover "buffer full" st.buffer_count = FIRE_DEPTH;
