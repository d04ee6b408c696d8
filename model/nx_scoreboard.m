-- Slice scoreboard pipeline, one rule firing per core_clk edge.

-- SIZES
const
  PARTITIONS: 2;
  EPOCHS: 2;
  SLOTS: 2;
  SKID: 2;
  FIRE_DEPTH: 2;
  PENDING: FIRE_DEPTH + 2;
  MASKS: 1 << SLOTS;
  POSITIONS: PARTITIONS * EPOCHS;
  CONFIG_GAP: 4;                 -- edges from one mask access to the next
  FIXED_MASK: 1;                 -- every write to partition 1 gives this value

-- SWITCHES
  BYPASS: true;                  -- false shows the lost arrival bit
  REEVALUATE: true;              -- false shows the partition that a mask write strands
  PASS: true;                    -- false shows the waiting re-evaluation that a second write drops

type
  Partition: 0..PARTITIONS-1;
  Epoch: 0..EPOCHS-1;
  Slot: 0..SLOTS-1;
  Word: 0..MASKS-1;
  Position: 0..POSITIONS-1;      -- partition * EPOCHS + epoch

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

    -- mask accesses and the re-evaluation queue
    config_wait: 0..CONFIG_GAP-1;
    queue_count: 0..POSITIONS;
    queue_position: Position;

    -- edge s: addresses captured, read data held for the merge
    read_valid: boolean;
    read_reevaluation: boolean;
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

    -- reference: arrival words and fires in mask-port order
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

function reevaluation_fires(word: Word; mask: Word): boolean;
begin
  return mask != 0 & covers(word, mask);
end;

function merge_input(): Word;
begin
  if st.bypass then
    return st.bypass_word;
  end;
  return st.read_word;
end;

function merge_fires(): boolean;
begin
  if st.read_reevaluation then
    return reevaluation_fires(merge_input(), st.read_mask);
  end;
  return fires(merge_input(), st.read_mask, st.read_tag.slot);
end;

function written(): Word;
begin
  if merge_fires() then
    return 0;
  end;
  if st.read_reevaluation then
    return merge_input();
  end;
  return merged(merge_input(), st.read_mask, st.read_tag.slot);
end;

function in_merge(p: Partition; e: Epoch): boolean;
begin
  return st.read_valid & st.read_tag.partition = p & st.read_tag.epoch = e;
end;

-- Fires of one partition from the buffer, the fire register and the merge stage, in that
-- order, must be the reference fires of that partition.
function fires_match(p: Partition): boolean;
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
  if st.fire_valid & st.fire.partition = p then
    if n >= st.pending_count[p] then
      return false;
    end;
    if st.pending[p][n] != st.fire.epoch then
      return false;
    end;
    n := n + 1;
  end;
  if st.read_valid & st.read_tag.partition = p then
    if merge_fires() then
      if n >= st.pending_count[p] then
        return false;
      end;
      if st.pending[p][n] != st.read_tag.epoch then
        return false;
      end;
      n := n + 1;
    end;
  end;
  return n = st.pending_count[p];
end;

-- EDGE
-- access 0 is no configuration access, 1 a mask read, 2 to MASKS+1 a write of value
-- access-2 to partition 0, and MASKS+2 a write of FIXED_MASK to partition 1.
ruleset token: 0..PARTITIONS*SLOTS*EPOCHS; access: 0..MASKS+2; take: boolean do
rule "edge"
  (token = 0 | st.skid_count < SKID) & (access = 0 | st.config_wait = 0)
  & (!take | st.buffer_count > 0)
==>
var
  nx: State;
  t: Tag;
  incoming: Tag;
  f: Entry;
  p: Partition;
  e: Epoch;
  word: Word;
  fire: boolean;
  stages: 0..2;
  write_partition: Partition;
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
    nx.fire_valid := merge_fires();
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

  -- MASK ACCESS
  -- A token in the merge stage above was read with the old mask, and the write lands
  -- at this edge, so the re-evaluation reads the merged word from the array.
  if access != 0 then
    nx.config_wait := CONFIG_GAP - 1;
  elsif st.config_wait > 0 then
    nx.config_wait := st.config_wait - 1;
  end;
  if access >= 2 then
    if access = MASKS + 2 then
      write_partition := 1;
      nx.mask[1] := FIXED_MASK;
    else
      write_partition := 0;
      nx.mask[0] := access - 2;
    end;
    if REEVALUATE then
      if PASS & st.queue_count > 0 then
        nx.queue_count := POSITIONS;
      else
        nx.queue_position := write_partition * EPOCHS;
        nx.queue_count := EPOCHS;
      end;
    end;
  end;

  -- HEAD READ
  -- A queued re-evaluation goes ahead of the skid head, which waits until the queue is empty.
  stages := (st.read_valid ? 1 : 0) + (st.fire_valid ? 1 : 0);
  if access = 0 & st.buffer_count + stages < FIRE_DEPTH
     & (st.queue_count > 0 | st.skid_count > 0) then
    if st.queue_count > 0 then
      t.partition := st.queue_position / EPOCHS;
      t.epoch := st.queue_position % EPOCHS;
      undefine t.slot;
      nx.read_reevaluation := true;
      nx.queue_count := st.queue_count - 1;
      if nx.queue_count = 0 then
        undefine nx.queue_position;
      else
        nx.queue_position := (st.queue_position + 1) % POSITIONS;
      end;
    else
      t := st.skid[0];
      nx.read_reevaluation := false;
      for i: 0..SKID-1 do
        if i + 1 < SKID then
          nx.skid[i] := st.skid[i+1];
        end;
      end;
      undefine nx.skid[SKID-1];
      nx.skid_count := st.skid_count - 1;
    end;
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

    -- reference, in the order of the mask port
    p := t.partition;
    e := t.epoch;
    word := st.expected[e][p];
    if nx.read_reevaluation then
      fire := reevaluation_fires(word, st.mask[p]);
    else
      fire := fires(word, st.mask[p], t.slot);
      word := merged(word, st.mask[p], t.slot);
    end;
    if fire then
      nx.expected[e][p] := 0;
      if nx.pending_count[p] = PENDING then
        error "reference fire list too short";
      end;
      nx.pending[p][nx.pending_count[p]] := e;
      nx.pending_count[p] := nx.pending_count[p] + 1;
    else
      nx.expected[e][p] := word;
    end;
  else
    nx.read_valid := false;
    undefine nx.read_reevaluation;
    undefine nx.read_tag;
    undefine nx.read_word;
    undefine nx.read_mask;
    nx.bypass := false;
    undefine nx.bypass_word;
  end;

  -- SKID PUSH
  if token != 0 then
    incoming.partition := (token-1) / (SLOTS*EPOCHS);
    incoming.slot := ((token-1) / EPOCHS) % SLOTS;
    incoming.epoch := (token-1) % EPOCHS;
    nx.skid[nx.skid_count] := incoming;
    nx.skid_count := nx.skid_count + 1;
  end;

  st := nx;
end;
endruleset;

-- RESET STATE
-- Clearing leaves every arrival word and mask at zero. Partition 1 starts loaded.
startstate
begin
  undefine st;
  st.skid_count := 0;
  st.config_wait := 0;
  st.queue_count := 0;
  st.read_valid := false;
  st.bypass := false;
  st.fire_valid := false;
  st.buffer_count := 0;
  st.mask[0] := 0;
  st.mask[1] := FIXED_MASK;
  for p: Partition do
    st.pending_count[p] := 0;
    for e: Epoch do
      st.arrival[e][p] := 0;
      st.expected[e][p] := 0;
    end;
  end;
end;

-- PROPERTIES
invariant "arrival word matches the reference"
  forall p: Partition do forall e: Epoch do
    in_merge(p, e) | st.arrival[e][p] = st.expected[e][p]
  endforall endforall;

invariant "no partition left holding its whole mask"
  st.queue_count > 0 |
  forall p: Partition do forall e: Epoch do
    in_merge(p, e) | !reevaluation_fires(st.arrival[e][p], st.mask[p])
  endforall endforall;

invariant "buffer sorted by partition"
  forall i: 0..FIRE_DEPTH-2 do
    i + 1 >= st.buffer_count | st.buffer[i].partition <= st.buffer[i+1].partition
  endforall;

invariant "no fire lost or doubled"
  forall p: Partition do fires_match(p) endforall;

cover "bypass used" st.bypass;
cover "bypass after a fire" st.bypass & st.bypass_word = 0;
cover "buffer holds two epochs of one partition"
  st.buffer_count = 2 & st.buffer[0].partition = st.buffer[1].partition;
cover "buffer full" st.buffer_count = FIRE_DEPTH;
cover "mask write at the edge of a fire of its partition"
  st.config_wait = CONFIG_GAP - 1 & st.queue_count = EPOCHS & st.fire_valid
  & st.fire.partition = st.queue_position / EPOCHS;
cover "re-evaluation fires" st.read_valid & st.read_reevaluation & merge_fires();
cover "re-evaluation waits for room" st.queue_count > 0 & st.buffer_count = FIRE_DEPTH;
cover "token waits behind a re-evaluation of its partition"
  st.queue_count > 0 & st.skid_count > 0 & st.skid[0].partition = st.queue_position / EPOCHS;
cover "pass over every partition" st.queue_count = POSITIONS;
