-- Messages between the groups, the scheduler and memory.

const
  GROUPS: 2;
  CHANNELS: 1;                        -- local channels per group
  BLOCKS: 2;                          -- blocks per acquisition (N)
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

-- Acquisitions are placed against the read acquisition, because the count modulo 4 cannot
-- tell a write side two acquisitions ahead from one two behind. The write side runs from one
-- acquisition behind the read side, when the points end an acquisition early, to the start of
-- the acquisition after next, and a is the read acquisition or the next.
function readable(g: group_t; a: acq_t; b: block_t): boolean;
var acked: 0 .. 3;
var asked: 0 .. 3;
begin
  acked := (acq_diff(group[g].ack_acq, group[g].rd_acq) + 1) % 4;
  asked := acq_diff(a, group[g].rd_acq) + 1;
  return acked > asked | (acked = asked & b < group[g].ack_blocks);
end;

-- Block k of acquisition a. The acquisition count modulo 4 keeps the order only while SLOTS
-- divides 4 * BLOCKS, which the reset checks.
function slot_of(a: acq_t; k: block_t): slot_t;
begin
  return (k + a * BLOCKS) % SLOTS;
end;

function waiting(g: group_t; c: chan_t; s: slot_t): boolean;
begin
  return group[g].slot[c][s].state = pending;
end;

-- Pending slots of one acquisition
function open_fetches(g: group_t; a: acq_t): 0 .. CHANNELS * SLOTS;
var n: 0 .. CHANNELS * SLOTS;
begin
  n := 0;
  for c: chan_t do
    for s: slot_t do
      if waiting(g, c, s) & group[g].slot[c][s].acq = a then n := n + 1; end;
    end;
  end;
  return n;
end;

-- Pending slots of one channel for one block number
function waiting_for(g: group_t; c: chan_t; k: block_t): 0 .. SLOTS;
var n: 0 .. SLOTS;
begin
  n := 0;
  for s: slot_t do
    if waiting(g, c, s) & group[g].slot[c][s].block = k then n := n + 1; end;
  end;
  return n;
end;

-- A full slot whose block a later point will read
function needed(g: group_t; c: chan_t; s: slot_t): boolean;
begin
  return group[g].slot[c][s].state = full
       & ((group[g].slot[c][s].acq = point_acq & group[g].slot[c][s].block >= point_block)
          | group[g].slot[c][s].acq = (point_acq + 1) % 4);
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
  assert (4 * BLOCKS) % SLOTS = 0 "slot order lost in the acquisition count";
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

function lacks(g: group_t; c: chan_t; a: acq_t; k: block_t): boolean;
var s: slot_t;
begin
  s := slot_of(a, k);
  return group[g].slot[c][s].state = empty
       | group[g].slot[c][s].acq != a
       | group[g].slot[c][s].block != k;
end;

-- Few points of the acquisition remain once its points reach the last block. At 2 blocks in
-- 2 slots nothing is lost, because at block 0 the lowest leading block gives the same limit as 0.
function near_end(): boolean;
begin
  return point_block = BLOCKS - 1;
end;

-- Block j of the next acquisition must not take the slot of a block of the read acquisition
-- from lo on. Once the points have left the read acquisition every slot may be taken.
function ahead_allowed(g: group_t; j: block_t): boolean;
var lo: block_t;
begin
  if group[g].rd_acq != point_acq then return j < SLOTS; end;
  lo := 0;
  if BLOCKS > SLOTS | (BLOCKS = SLOTS & near_end()) then lo := point_block; end;
  return BLOCKS - lo + j <= SLOTS - 1;
end;

-- Lowest block that the channel lacks: k for block k of the window of the read acquisition,
-- BLOCKS + j for block j of the next, 2 * BLOCKS for none. The next acquisition counts only
-- when the channel lacks no readable block of the window of the read acquisition.
function lack(g: group_t; c: chan_t): 0 .. 2 * BLOCKS;
var a: acq_t;
begin
  a := group[g].rd_acq;
  if a = point_acq then
    for k: block_t do
      if k >= point_block & k < point_block + SLOTS & readable(g, a, k) & lacks(g, c, a, k) then
        return k;
      end;
    end;
  end;
  a := next_acq(a);
  for j: block_t do
    if ahead_allowed(g, j) & readable(g, a, j) & lacks(g, c, a, j) then return BLOCKS + j; end;
  end;
  return 2 * BLOCKS;
end;

-- The group's request, coded as in lack, for the lowest block that a channel lacks. It names
-- every channel whose lowest lacking block it is, and it waits while a named channel's slot
-- waits for another block or another slot of that channel waits for the same block number,
-- which its beat could not tell apart.
function request(g: group_t): 0 .. 2 * BLOCKS;
var lowest: array [chan_t] of 0 .. 2 * BLOCKS;
var code: 0 .. 2 * BLOCKS;
var a: acq_t;
var k: block_t;
begin
  code := 2 * BLOCKS;
  for c: chan_t do
    lowest[c] := lack(g, c);
    if lowest[c] < code then code := lowest[c]; end;
  end;
  if code = 2 * BLOCKS then return code; end;

  if code < BLOCKS then
    a := group[g].rd_acq;
    k := code;
  else
    a := next_acq(group[g].rd_acq);
    k := code - BLOCKS;
  end;
  for c: chan_t do
    if lowest[c] = code then
      for s: slot_t do
        if group[g].slot[c][s].state = pending & (s = slot_of(a, k) | group[g].slot[c][s].block = k) then
          return 2 * BLOCKS;
        end;
      end;
    end;
  end;
  return code;
end;

-- A block of the next acquisition takes the latest deadline.
ruleset g: group_t do
  rule "fetch request"
    !group[g].req_valid & request(g) < 2 * BLOCKS
  ==>
  var code: 0 .. 2 * BLOCKS;
  var s: slot_t;
  begin
    code := request(g);
    group[g].req_valid := true;
    if code < BLOCKS then
      group[g].req_acq := group[g].rd_acq;
      group[g].req_block := code;
      group[g].req_deadline := code;
    else
      group[g].req_acq := next_acq(group[g].rd_acq);
      group[g].req_block := code - BLOCKS;
      group[g].req_deadline := BLOCKS;
    end;
    for c: chan_t do
      group[g].req_mask[c] := lack(g, c) = code;
    end;

    s := slot_of(group[g].req_acq, group[g].req_block);
    for c: chan_t do
      if group[g].req_mask[c] then
        assert !needed(g, c, s) "slot taken while a point still needs its block";
        group[g].slot[c][s].state := pending;
        group[g].slot[c][s].block := group[g].req_block;
        group[g].slot[c][s].acq := group[g].req_acq;
        undefine group[g].slot[c][s].data;
      end;
    end;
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

-- A beat carries only its block and channel. It goes to the read acquisition's slot of that
-- block when that slot waits for the block, else to the next acquisition's slot.
function steer(g: group_t; c: chan_t; k: block_t): slot_t;
var s: slot_t;
begin
  s := slot_of(group[g].rd_acq, k);
  if waiting(g, c, s) & group[g].slot[c][s].block = k then return s; end;
  return slot_of(next_acq(group[g].rd_acq), k);
end;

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

    -- steering
    if read[i].mask[g][c] then
      s := steer(g, c, read[i].block);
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
            group[g].slot[c][slot_of(point_acq, point_block)].state = full
            & group[g].slot[c][slot_of(point_acq, point_block)].acq = point_acq
            & group[g].slot[c][slot_of(point_acq, point_block)].block = point_block
          endforall
      endforall
  ==>
  begin
    for g: group_t do
      for c: chan_t do
        assert group[g].slot[c][slot_of(point_acq, point_block)].data = point_acq
          "sample from another acquisition";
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

-- CHECKS

-- Slot of a channel that waits for one block of one buffer, SLOTS if none
function awaiting(g: group_t; c: chan_t; b: buf_t; k: block_t): 0 .. SLOTS;
begin
  for s: slot_t do
    if waiting(g, c, s) & group[g].slot[c][s].block = k & group[g].slot[c][s].acq % 2 = b then
      return s;
    end;
  end;
  return SLOTS;
end;

-- First beat of a burst that is still to come
function first_open(i: id_t): beat_t;
begin
  if current = i then return beat; end;
  return 0;
end;

-- Every pending slot is held by exactly one request, open burst or beat still to come, and each
-- of these holds a pending slot.
function owned(): boolean;
var count: array [group_t] of array [chan_t] of array [slot_t] of 0 .. ENTRIES + IDS + 1;
var s: 0 .. SLOTS;
var low: group_t;
begin
  for g: group_t do
    for c: chan_t do
      for t: slot_t do count[g][c][t] := 0; end;
    end;
  end;

  for g: group_t do
    if group[g].req_valid then
      for c: chan_t do
        if group[g].req_mask[c] then
          s := awaiting(g, c, group[g].req_acq % 2, group[g].req_block);
          if s = SLOTS then return false; end;
          count[g][c][s] := count[g][c][s] + 1;
        end;
      end;
    end;
  end;

  for e: entry_t do
    if entry[e].valid then
      for g: group_t do
        for c: chan_t do
          if entry[e].mask[g][c] then
            s := awaiting(g, c, entry[e].buf, entry[e].block);
            if s = SLOTS then return false; end;
            count[g][c][s] := count[g][c][s] + 1;
          end;
        end;
      end;
    end;
  end;

  for i: id_t do
    if read[i].busy then
      low := low_group(read[i].mask);
      for g: group_t do
        for c: chan_t do
          if read[i].mask[g][c] & (g - low) * CHANNELS + c >= first_open(i) then
            s := awaiting(g, c, read[i].buf, read[i].block);
            if s = SLOTS then return false; end;
            count[g][c][s] := count[g][c][s] + 1;
          end;
        end;
      end;
    end;
  end;

  for g: group_t do
    for c: chan_t do
      for t: slot_t do
        if count[g][c][t] != (waiting(g, c, t) ? 1 : 0) then return false; end;
      end;
    end;
  end;
  return true;
end;

-- Each beat still to come for a channel that asked finds exactly one slot waiting for its block,
-- and steering picks that slot.
function beats_steered(): boolean;
var low: group_t;
var s: slot_t;
begin
  for i: id_t do
    if read[i].busy then
      low := low_group(read[i].mask);
      for g: group_t do
        for c: chan_t do
          if read[i].mask[g][c] & (g - low) * CHANNELS + c >= first_open(i) then
            if waiting_for(g, c, read[i].block) != 1 then return false; end;
            s := steer(g, c, read[i].block);
            if !waiting(g, c, s) | group[g].slot[c][s].block != read[i].block
               | group[g].slot[c][s].acq % 2 != read[i].buf then
              return false;
            end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

-- PROPERTIES

invariant "read side at most one acquisition behind"
  forall g: group_t do
    group[g].rd_acq = point_acq | next_acq(group[g].rd_acq) = point_acq
  endforall;

invariant "no write response of the acquisition after next"
  forall g: group_t do
    acq_diff(group[g].ack_acq, group[g].rd_acq) != 2 | group[g].ack_blocks = 0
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
  owned();

invariant "two pending slots of a channel wait for different blocks"
  forall g: group_t do
    forall c: chan_t do
      forall k: block_t do
        waiting_for(g, c, k) <= 1
      endforall
    endforall
  endforall;

invariant "a beat finds exactly one slot waiting for it"
  beats_steered();

invariant "a full slot holds its own acquisition's data"
  forall g: group_t do
    forall c: chan_t do
      forall s: slot_t do
        group[g].slot[c][s].state != full | group[g].slot[c][s].data = group[g].slot[c][s].acq
      endforall
    endforall
  endforall;

invariant "slots take their block's place"
  forall g: group_t do
    forall c: chan_t do
      forall s: slot_t do
        group[g].slot[c][s].state = empty
        | slot_of(group[g].slot[c][s].acq, group[g].slot[c][s].block) = s
      endforall
    endforall
  endforall;

-- With BLOCKS <= SLOTS the read acquisition stays whole until its points have left it, and
-- with BLOCKS = SLOTS until they reach its last block.
invariant "read acquisition kept whole"
  BLOCKS > SLOTS
  | forall g: group_t do
      group[g].rd_acq != point_acq | (BLOCKS = SLOTS & near_end())
      | forall c: chan_t do
          forall k: block_t do
            group[g].slot[c][slot_of(group[g].rd_acq, k)].state = empty
            | (group[g].slot[c][slot_of(group[g].rd_acq, k)].acq = group[g].rd_acq
               & group[g].slot[c][slot_of(group[g].rd_acq, k)].block = k)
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
