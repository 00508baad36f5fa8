-- Messages between the groups, the scheduler and memory.

const
  GROUPS: 2;
  CHANNELS: 1;                        -- local channels per group
  BLOCKS: 2;                          -- blocks per acquisition
  SLOTS: 2;                           -- fetched-burst store slots per channel
  ENTRIES: 2;                         -- open bursts
  IDS: 2;
  WRITES: 1;                          -- outstanding writes
  BEATS: GROUPS * CHANNELS;

type
  group_t: 0 .. GROUPS - 1;
  chan_t: 0 .. CHANNELS - 1;
  block_t: 0 .. BLOCKS - 1;
  slot_t: 0 .. SLOTS - 1;
  entry_t: 0 .. ENTRIES - 1;
  id_t: 0 .. IDS - 1;
  wq_t: 0 .. WRITES - 1;
  acq_t: 0 .. 3;                      -- acquisition number modulo 4
  buf_t: 0 .. 1;
  beat_t: 0 .. BEATS;
  mask_t: array [group_t] of array [chan_t] of boolean;
  slot_state_t: enum { empty, pending, full };

  slot_rec: record
    state: slot_state_t;
    block: block_t;
    acq: acq_t;                       -- acquisition of the block held or awaited
    data: acq_t;                      -- acquisition that wrote the returned block
  end;

  group_rec: record
    wr_acq: acq_t;                    -- next block to collect
    wr_block: block_t;
    ack_acq: acq_t;                   -- write responses
    ack_blocks: 0 .. BLOCKS - 1;
    rd_acq: acq_t;
    slot: array [chan_t] of array [slot_t] of slot_rec;
    req_valid: boolean;               -- freq register
    req_acq: acq_t;
    req_block: block_t;
    req_deadline: 0 .. BLOCKS;
    req_mask: array [chan_t] of boolean;
  end;

  entry_rec: record
    valid: boolean;
    buf: buf_t;
    block: block_t;
    deadline: 0 .. BLOCKS;
    mask: mask_t;
  end;

  read_rec: record
    busy: boolean;                    -- ID owned from issue to last beat
    performed: boolean;
    buf: buf_t;
    block: block_t;
    mask: mask_t;
    data: array [group_t] of acq_t;
  end;

  write_rec: record
    group: group_t;
    acq: acq_t;
    block: block_t;
  end;

var
  group: array [group_t] of group_rec;
  entry: array [entry_t] of entry_rec;
  sel_valid: boolean;                 -- entry chosen for issue
  sel_entry: entry_t;
  next_id: id_t;
  read: array [id_t] of read_rec;
  current: 0 .. IDS;                  -- burst being returned, IDS when none
  beat: beat_t;
  wq: array [wq_t] of write_rec;
  wq_count: 0 .. WRITES;
  memory: array [buf_t] of array [block_t] of array [group_t] of acq_t;
  written: array [group_t] of boolean;
  last_acq: array [group_t] of acq_t;
  last_block: array [group_t] of block_t;
  point_acq: acq_t;
  point_block: block_t;

-- HELPERS

function next_acq(a: acq_t): acq_t;
begin
  return (a + 1) % 4;
end;

function acq_diff(a: acq_t; b: acq_t): acq_t;
begin
  return (a + 4 - b) % 4;
end;

function readable(g: group_t; a: acq_t; b: block_t): boolean;
begin
  if group[g].ack_acq = a then
    return b < group[g].ack_blocks;
  end;
  return acq_diff(group[g].ack_acq, a) = 1 | acq_diff(group[g].ack_acq, a) = 2;
end;

-- A slot that the read acquisition may take for a new block
function slot_free(g: group_t; c: chan_t; s: slot_t): boolean;
begin
  return group[g].slot[c][s].state = empty
       | (group[g].slot[c][s].state = full
          & (group[g].slot[c][s].acq != group[g].rd_acq | group[g].slot[c][s].block < point_block));
end;

-- Pending slots of one acquisition
function open_fetches(g: group_t; a: acq_t): 0 .. CHANNELS * SLOTS;
var n: 0 .. CHANNELS * SLOTS;
begin
  n := 0;
  for c: chan_t do
    for s: slot_t do
      if group[g].slot[c][s].state = pending & group[g].slot[c][s].acq = a then n := n + 1; end;
    end;
  end;
  return n;
end;

-- No block of the read acquisition's window, from the points' block to the last block, uses the
-- slot, or the points have left the read acquisition.
function next_slot_free(g: group_t; s: slot_t): boolean;
begin
  if group[g].rd_acq != point_acq then return true; end;
  for k: block_t do
    if k >= point_block & k < point_block + SLOTS & k % SLOTS = s then return false; end;
  end;
  return true;
end;

function low_group(m: mask_t): group_t;
begin
  for g: group_t do
    for c: chan_t do
      if m[g][c] then return g; end;
    end;
  end;
  error "empty burst mask";
  return 0;
end;

function high_group(m: mask_t): group_t;
var h: group_t;
begin
  h := low_group(m);
  for g: group_t do
    for c: chan_t do
      if m[g][c] then h := g; end;
    end;
  end;
  return h;
end;

function beat_count(m: mask_t): beat_t;
begin
  return (high_group(m) - low_group(m) + 1) * CHANNELS;
end;

-- A beat of a busy ID that has not yet been returned still reads memory.
function read_open(i: id_t; b: buf_t; k: block_t; g: group_t; c: chan_t): boolean;
var first: beat_t;
begin
  if !read[i].busy | read[i].buf != b | read[i].block != k then return false; end;
  if g < low_group(read[i].mask) | g > high_group(read[i].mask) then return false; end;
  first := 0;
  if current = i then first := beat; end;
  return (g - low_group(read[i].mask)) * CHANNELS + c >= first;
end;

-- Requests for one store slot, wherever they are held
function owners(g: group_t; c: chan_t; s: slot_t): 0 .. ENTRIES + IDS + 1;
var n: 0 .. ENTRIES + IDS + 1;
begin
  n := 0;
  if group[g].req_valid & group[g].req_block % SLOTS = s & group[g].req_mask[c] then n := n + 1; end;
  for e: entry_t do
    if entry[e].valid & entry[e].block % SLOTS = s & entry[e].mask[g][c] then n := n + 1; end;
  end;
  for i: id_t do
    if read[i].busy & read[i].block % SLOTS = s & read[i].mask[g][c] then
      if read_open(i, read[i].buf, read[i].block, g, c) then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure clear_slot(g: group_t; c: chan_t; s: slot_t);
begin
  group[g].slot[c][s].state := empty;
  undefine group[g].slot[c][s].block;
  undefine group[g].slot[c][s].acq;
  undefine group[g].slot[c][s].data;
end;

-- RESET

startstate "reset"
begin
  for g: group_t do
    group[g].wr_acq := 0;
    group[g].wr_block := 0;
    group[g].ack_acq := 0;
    group[g].ack_blocks := 0;
    group[g].rd_acq := 0;
    for c: chan_t do
      for s: slot_t do
        clear_slot(g, c, s);
      end;
    end;
    written[g] := false;
    undefine last_acq[g];
    undefine last_block[g];
    group[g].req_valid := false;
    undefine group[g].req_acq;
    undefine group[g].req_block;
    undefine group[g].req_deadline;
    undefine group[g].req_mask;
  end;
  for e: entry_t do
    entry[e].valid := false;
    undefine entry[e].buf;
    undefine entry[e].block;
    undefine entry[e].deadline;
    undefine entry[e].mask;
  end;
  sel_valid := false;
  undefine sel_entry;
  next_id := 0;
  for i: id_t do
    read[i].busy := false;
    read[i].performed := false;
    undefine read[i].buf;
    undefine read[i].block;
    undefine read[i].mask;
    undefine read[i].data;
  end;
  current := IDS;
  beat := 0;
  undefine wq;
  wq_count := 0;
  undefine memory;
  point_acq := 0;
  point_block := 0;
end;

-- WRITE SIDE

-- The eight channel bursts of one block go out back to back and are
-- acknowledged as one block, so a block is one write message here.
ruleset g: group_t do
  rule "write block"
    wq_count < WRITES
    & (group[g].wr_block != 0 | acq_diff(group[g].wr_acq, group[g].rd_acq) != 2)
  ==>
  begin
    if written[g] then
      if last_block[g] = BLOCKS - 1 then
        assert group[g].wr_acq = next_acq(last_acq[g]) & group[g].wr_block = 0 "write out of order";
      else
        assert group[g].wr_acq = last_acq[g] & group[g].wr_block = last_block[g] + 1 "write out of order";
      end;
    else
      assert group[g].wr_acq = 0 & group[g].wr_block = 0 "write out of order";
    end;
    written[g] := true;
    last_acq[g] := group[g].wr_acq;
    last_block[g] := group[g].wr_block;

    wq[wq_count].group := g;
    wq[wq_count].acq := group[g].wr_acq;
    wq[wq_count].block := group[g].wr_block;
    wq_count := wq_count + 1;

    if group[g].wr_block = BLOCKS - 1 then
      group[g].wr_block := 0;
      group[g].wr_acq := next_acq(group[g].wr_acq);
    else
      group[g].wr_block := group[g].wr_block + 1;
    end;
  end;
end;

-- MEMORY WRITE AND RESPONSE

-- Writes use one ID, so memory takes them and responds in order.
rule "write response"
  wq_count > 0
==>
var g: group_t;
var b: buf_t;
begin
  g := wq[0].group;
  b := wq[0].acq % 2;
  for i: id_t do
    for c: chan_t do
      assert !read_open(i, b, wq[0].block, g, c) "buffer rewritten while a read of it is open";
    end;
  end;
  memory[b][wq[0].block][g] := wq[0].acq;

  assert wq[0].acq = group[g].ack_acq & wq[0].block = group[g].ack_blocks "unexpected write response";
  if group[g].ack_blocks = BLOCKS - 1 then
    group[g].ack_blocks := 0;
    group[g].ack_acq := next_acq(group[g].ack_acq);
  else
    group[g].ack_blocks := group[g].ack_blocks + 1;
  end;

  for w: wq_t do
    if w < WRITES - 1 then
      wq[w] := wq[w + 1];
    end;
  end;
  undefine wq[WRITES - 1];
  wq_count := wq_count - 1;
end;

-- FETCH REQUEST

function missing(g: group_t; c: chan_t; a: acq_t; k: block_t): boolean;
begin
  return group[g].slot[c][k % SLOTS].state = empty
       | group[g].slot[c][k % SLOTS].block != k
       | group[g].slot[c][k % SLOTS].acq != a;
end;

-- Lowest readable block of the window that a channel lacks, BLOCKS if none
function wanted(g: group_t): 0 .. BLOCKS;
begin
  for k: block_t do
    if k >= point_block & k < point_block + SLOTS & readable(g, group[g].rd_acq, k) then
      if exists c: chan_t do missing(g, c, group[g].rd_acq, k) endexists then
        return k;
      end;
    end;
  end;
  return BLOCKS;
end;

function read_request(g: group_t): boolean;
begin
  return group[g].rd_acq = point_acq
       & wanted(g) < BLOCKS
       & exists c: chan_t do
           missing(g, c, group[g].rd_acq, wanted(g)) & slot_free(g, c, wanted(g) % SLOTS)
         endexists;
end;

-- Lowest readable block of the next acquisition, in the blocks that fill the store from block 0,
-- whose slot is free and that a channel lacks, BLOCKS if none
function next_wanted(g: group_t): 0 .. BLOCKS;
var a: acq_t;
begin
  a := next_acq(group[g].rd_acq);
  for k: block_t do
    if k < SLOTS & readable(g, a, k) & next_slot_free(g, k % SLOTS) then
      if exists c: chan_t do
           missing(g, c, a, k) & group[g].slot[c][k % SLOTS].state != pending
         endexists then
        return k;
      end;
    end;
  end;
  return BLOCKS;
end;

procedure send_request(g: group_t; a: acq_t; k: block_t; d: 0 .. BLOCKS);
begin
  group[g].req_valid := true;
  group[g].req_acq := a;
  group[g].req_block := k;
  group[g].req_deadline := d;
  for c: chan_t do
    group[g].req_mask[c] := missing(g, c, a, k) & group[g].slot[c][k % SLOTS].state != pending
                          & (a != group[g].rd_acq | slot_free(g, c, k % SLOTS));
    if group[g].req_mask[c] then
      group[g].slot[c][k % SLOTS].state := pending;
      group[g].slot[c][k % SLOTS].block := k;
      group[g].slot[c][k % SLOTS].acq := a;
      undefine group[g].slot[c][k % SLOTS].data;
    end;
  end;
end;

ruleset g: group_t do
  rule "fetch request"
    !group[g].req_valid & read_request(g)
  ==>
  begin
    send_request(g, group[g].rd_acq, wanted(g), wanted(g));
  end;

  -- A block of the next acquisition takes the latest deadline and goes only when no block of the
  -- read acquisition can.
  rule "fetch ahead"
    !group[g].req_valid & !read_request(g) & next_wanted(g) < BLOCKS
  ==>
  begin
    send_request(g, next_acq(group[g].rd_acq), next_wanted(g), BLOCKS);
  end;
end;

-- MERGE OR ALLOCATE

ruleset g: group_t do
  rule "take request"
    group[g].req_valid
    & exists e: entry_t do !entry[e].valid endexists
  ==>
  var hit: 0 .. ENTRIES;
  var free: 0 .. ENTRIES;
  var b: buf_t;
  begin
    b := group[g].req_acq % 2;
    hit := ENTRIES;
    free := ENTRIES;
    for e: entry_t do
      if entry[e].valid & !(sel_valid & sel_entry = e) & entry[e].buf = b & entry[e].block = group[g].req_block then
        if hit = ENTRIES then hit := e; end;
      end;
      if !entry[e].valid & free = ENTRIES then free := e; end;
    end;

    if hit != ENTRIES then
      for c: chan_t do
        if group[g].req_mask[c] then
          assert !entry[hit].mask[g][c] "channel merged twice";
          entry[hit].mask[g][c] := true;
        end;
      end;
    else
      entry[free].valid := true;
      entry[free].buf := b;
      entry[free].block := group[g].req_block;
      entry[free].deadline := group[g].req_deadline;
      for h: group_t do
        for c: chan_t do
          entry[free].mask[h][c] := h = g & group[g].req_mask[c];
        end;
      end;
    end;

    group[g].req_valid := false;
    undefine group[g].req_acq;
    undefine group[g].req_block;
    undefine group[g].req_deadline;
    undefine group[g].req_mask;
  end;
end;

-- ISSUE

rule "choose burst"
  !sel_valid & exists e: entry_t do entry[e].valid endexists
==>
var best: 0 .. ENTRIES;
begin
  best := ENTRIES;
  for e: entry_t do
    if entry[e].valid then
      if best = ENTRIES then
        best := e;
      elsif entry[e].deadline < entry[best].deadline then
        best := e;
      end;
    end;
  end;
  sel_valid := true;
  sel_entry := best;
end;

rule "issue burst"
  sel_valid & !read[next_id].busy
==>
begin
  assert entry[sel_entry].valid "issue of a free entry";
  read[next_id].busy := true;
  read[next_id].performed := false;
  read[next_id].buf := entry[sel_entry].buf;
  read[next_id].block := entry[sel_entry].block;
  read[next_id].mask := entry[sel_entry].mask;
  undefine read[next_id].data;
  next_id := (next_id + 1) % IDS;

  entry[sel_entry].valid := false;
  undefine entry[sel_entry].buf;
  undefine entry[sel_entry].block;
  undefine entry[sel_entry].deadline;
  undefine entry[sel_entry].mask;
  sel_valid := false;
  undefine sel_entry;
end;

-- MEMORY READ

ruleset i: id_t do
  rule "memory read"
    read[i].busy & !read[i].performed
  ==>
  begin
    for g: group_t do
      for c: chan_t do
        if g >= low_group(read[i].mask) & g <= high_group(read[i].mask) then
          for w: wq_t do
            if w < wq_count then
              assert !(wq[w].group = g & wq[w].acq % 2 = read[i].buf & wq[w].block = read[i].block)
                "read of a block before its write response";
            end;
          end;
        end;
      end;
      if exists c: chan_t do read[i].mask[g][c] endexists then
        assert !isundefined(memory[read[i].buf][read[i].block][g]) "read of a block never written";
        read[i].data[g] := memory[read[i].buf][read[i].block][g];
      end;
    end;
    read[i].performed := true;
  end;

  -- Beats of one burst are returned together, never interleaved with another ID.
  rule "read beat"
    read[i].busy & read[i].performed & (current = i | current = IDS)
  ==>
  var g: group_t;
  var c: chan_t;
  var s: slot_t;
  begin
    if current = IDS then
      current := i;
      beat := 0;
    end;
    g := low_group(read[i].mask) + beat / CHANNELS;
    c := beat % CHANNELS;
    s := read[i].block % SLOTS;

    -- steering
    if read[i].mask[g][c] then
      assert group[g].slot[c][s].state = pending
           & group[g].slot[c][s].acq % 2 = read[i].buf
           & group[g].slot[c][s].block = read[i].block "unexpected read beat";
      group[g].slot[c][s].state := full;
      group[g].slot[c][s].data := read[i].data[g];
    end;

    beat := beat + 1;
    if beat = beat_count(read[i].mask) then
      read[i].busy := false;
      read[i].performed := false;
      undefine read[i].buf;
      undefine read[i].block;
      undefine read[i].mask;
      undefine read[i].data;
      current := IDS;
      beat := 0;
    end;
  end;
end;

-- POINTS

-- An acquisition may end at any block, so fetches ahead of its last point
-- can still be open when it ends.
ruleset last: boolean do
  rule "point"
    true
    & forall g: group_t do
        group[g].rd_acq = point_acq
        & forall c: chan_t do
            group[g].slot[c][point_block % SLOTS].state = full
            & group[g].slot[c][point_block % SLOTS].acq = point_acq
            & group[g].slot[c][point_block % SLOTS].block = point_block
          endforall
      endforall
  ==>
  begin
    for g: group_t do
      for c: chan_t do
        assert group[g].slot[c][point_block % SLOTS].data = point_acq "sample from another acquisition";
      end;
    end;
    if last | point_block = BLOCKS - 1 then
      point_acq := next_acq(point_acq);
      point_block := 0;
    else
      point_block := point_block + 1;
    end;
  end;
end;

-- ACQUISITION SWITCH

-- No beat of the group's part of a burst of buffer b is still to come
function part_returned(g: group_t; b: buf_t): boolean;
begin
  for i: id_t do
    for k: block_t do
      for c: chan_t do
        if read_open(i, b, k, g, c) then return false; end;
      end;
    end;
  end;
  return true;
end;

-- Slots of the next acquisition, pending or full, are kept. A group's part of a burst returns
-- in consecutive beats once its first beat has come, while a write of the acquisition after next
-- takes 32 sets after the switch, so the model lets the switch wait for that part.
ruleset g: group_t do
  rule "read side switch"
    group[g].rd_acq != point_acq & open_fetches(g, group[g].rd_acq) = 0
    & part_returned(g, group[g].rd_acq % 2)
  ==>
  begin
    for c: chan_t do
      for s: slot_t do
        if group[g].slot[c][s].state = full & group[g].slot[c][s].acq = group[g].rd_acq then
          clear_slot(g, c, s);
        end;
      end;
    end;
    group[g].rd_acq := next_acq(group[g].rd_acq);
  end;
end;

-- PROPERTIES

invariant "read side at most one acquisition behind"
  forall g: group_t do
    group[g].rd_acq = point_acq | next_acq(group[g].rd_acq) = point_acq
  endforall;

invariant "slots hold the read acquisition or the next"
  forall g: group_t do
    forall c: chan_t do
      forall s: slot_t do
        group[g].slot[c][s].state = empty
        | group[g].slot[c][s].acq = group[g].rd_acq
        | group[g].slot[c][s].acq = next_acq(group[g].rd_acq)
      endforall
    endforall
  endforall;

invariant "one owner per pending slot"
  forall g: group_t do
    forall c: chan_t do
      forall s: slot_t do
        owners(g, c, s) = (group[g].slot[c][s].state = pending ? 1 : 0)
      endforall
    endforall
  endforall;

invariant "one open burst per block"
  forall e: entry_t do
    forall f: entry_t do
      e >= f | !entry[e].valid | !entry[f].valid
      | entry[e].buf != entry[f].buf | entry[e].block != entry[f].block
      | (sel_valid & (sel_entry = e | sel_entry = f))
    endforall
  endforall;

invariant "beat only of a busy ID"
  (current = IDS & beat = 0) | (current < IDS & read[current].busy & read[current].performed);

-- Every fetch can still return and the points can still reach the start of
-- acquisition 0 again, which needs every acquisition to finish.
liveness "fetches return and points go on"
  point_acq = 0 & point_block = 0
  & forall g: group_t do
      forall c: chan_t do
        forall s: slot_t do group[g].slot[c][s].state != pending endforall
      endforall
    endforall;
