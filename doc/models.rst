Protocol models
===============

The fetch protocol and the memory ordering of Zaurak-LBF are model-checked in
Murphi with Rumur before the scheduler RTL is written. There are two small
models in ``model/``. ``make model`` generates, compiles and runs them on 4
threads and fails on any error, on a time-out of five minutes or on a crash.
``make model-seeded`` runs six variants with a seeded fault and passes only
when each one fails with the expected check. Two of them break the slot rules
of the message model: every block keeps slot ``b mod SLOTS`` at the 3-block
size, or the fetch-ahead limit is one block too high at the 2-block size.
Both take a slot whose block the points still need (34 and 19 steps).

Message model
-------------

``model/lbf_messages.m`` holds the messages between the groups, the scheduler
and memory, with no notion of cycles. Every step is one message or one local
decision, taken in any order:

- a group completes a block of its current acquisition and writes it
  (one message per block, because the eight channel bursts of a block are
  acknowledged as one block), and memory takes it and responds in order;
- the request generator sends a fetch request for the lowest block that a
  channel of the group lacks, the readable blocks of the read acquisition's
  window before those of the next acquisition, and names every channel whose
  lowest lacking block it is. The request waits while the slot of a named
  channel waits for another block, or while another slot of that channel
  waits for the same block number. A channel lacks a block of the next
  acquisition only when it lacks no readable block of the window, has no
  fetch of the read acquisition out, and the block is within the fetch-ahead
  limit. Such a request takes the latest deadline;
- the scheduler takes a request and merges it into the open burst of that
  buffer and block, or allocates a free entry with the request's deadline,
  chooses the entry with the earliest deadline for issue, and issues it with
  the next ID and a pending table entry;
- memory performs the read at one instant and returns one beat per channel
  from the lowest to the highest group of the burst, never interleaved with
  another ID. Steering drops the beat of a channel that did not ask and
  delivers any other to the read acquisition's slot of its block if that slot
  waits for the block, else to the next acquisition's slot;
- a point moves on when every channel holds its block of the point's
  acquisition, and an acquisition may end at any block;
- a group switches its read side to the next acquisition when the points have
  left the old one and its open fetches of the old one have returned. It
  clears the slots of the old acquisition and keeps those of the next.

Block ``b`` of acquisition ``a`` takes slot ``(b + a N) mod SLOTS``, where
``N`` is the number of blocks. The acquisition count modulo 4 gives the same
slots only while ``SLOTS`` divides ``4 N``, which the reset asserts. Block
``j`` of the next acquisition is within the fetch-ahead limit while
``(N - lo) + j <= SLOTS - 1``, and every block is once the points have left
the read acquisition. Here ``lo`` is the points' block when ``N`` is above ``SLOTS``,
and when ``N`` equals ``SLOTS`` once the points are in the last block, which
stands for "at most 256 points remain". At 2 blocks in 2 slots this loses
nothing, because at block 0 the limit is the same either way. Otherwise
``lo`` is 0.

Each slot records the acquisition of the block that it holds or waits for. A
beat that finds its store slot not pending for that block and buffer, or a
write response out of order, is an error. Memory keeps, for each buffer,
block and group, the acquisition that wrote it. Readable blocks are found by
placing the write side against the read acquisition, because the points can
end an acquisition before its last block is written, and the count modulo 4
then cannot tell the write side two acquisitions ahead from two behind.

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - ownership
     - each pending store slot is held by exactly one request, open burst or
       unreturned beat of its buffer and block, and nothing else is held; at
       most one open burst per buffer and block is open for merging; a
       channel is never merged twice into one burst; every slot holds or
       waits for a block of the read acquisition or the next
   * - slots
     - every slot is the slot ``(b + a N) mod SLOTS`` of its block; two
       pending slots of one channel never wait for the same block number;
       every beat still to come for a channel that asked finds exactly one
       slot waiting for it, and steering picks that slot; a request never
       takes a slot whose block a later point reads (``assert``)
   * - data
     - a point reads only blocks written by its own acquisition into its own
       buffer (the tag stored with the returned block), never an unwritten
       block; every full slot holds the data of its own acquisition
   * - whole store
     - with ``N <= SLOTS``, while the points are in the read acquisition (with
       ``N = SLOTS``, before its last block) the slot of each of its blocks is
       empty or holds or waits for that block
   * - order
     - every group writes its blocks in order and responses come back in
       that order; a read never covers a block whose write has not
       responded; a write never lands on a block of which a beat is still to
       be returned; no write of the acquisition after a group's next one
       responds before the group's read side moves on
   * - deadlock
     - no state without a successor (Rumur stuttering check), and from every
       state a state is reachable in which all fetches have returned and the
       points are back at block 0 of acquisition 0 (``liveness``)

Every size has 2 store slots per channel, 2 open bursts, 2 IDs, 1
outstanding write and acquisitions counted modulo 4 over 2 buffers. ``make
model`` runs three sizes:

.. list-table::
   :header-rows: 1

   * - Model
     - Groups x channels
     - Blocks ``N``
     - Case
   * - ``lbf_messages``
     - 2 x 1
     - 2
     - ``N = SLOTS``, so a block keeps its slot in every acquisition, and the
       next acquisition is fetched ahead only from the last block
   * - ``lbf_messages_wrap``
     - 1 x 2
     - 3
     - ``N > SLOTS``, so a block's slot moves on by one each acquisition and
       slots are used twice within one; the limit follows the points' block
   * - ``lbf_messages_short``
     - 2 x 1
     - 1
     - ``N < SLOTS``, so block 0 of the next acquisition goes to the other
       slot and the read acquisition stays whole

Scheduler model
---------------

``model/lbf_scheduler.m`` is the scheduler pipeline with one rule firing per
clock cycle. The inputs of a cycle are a new request from each group whose
request register is empty, AR ready, and the ID of a read beat. In each cycle,
from the registers at its start:

1. a read beat is steered by the pending table, and the last beat of a burst
   frees its ID at the end of the cycle;
2. the issue register issues when AR is ready and the next ID in increasing
   order is free, and writes the pending table at that ID;
3. the entry chosen in the previous cycle moves into the issue register when
   the issue register is empty or issues in this cycle, and its entry is
   freed;
4. when the choice is empty or moves, the valid entry with the smallest
   deadline (ties to the lowest entry) is chosen into the choice register,
   leaving out the entry that moves;
5. the round-robin winner among the groups is compared with the open bursts,
   leaving out the chosen entry, and merged into a match or allocated to the
   lowest free entry; a full table holds every request.

The only stalls are those of the plan: a full table, a busy next ID and AR not
ready. Each channel of each group and block is idle, offered or accepted, and
goes back to idle when its beat is delivered, so the groups keep requesting.

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - no request lost
     - an accepted channel is held exactly once, by an open burst, the issue
       register or a pending-table entry whose beat for it is still to come;
       an offered channel is in its group's request register; a beat is
       delivered only to a channel that asked (``assert``)
   * - issue and merge
     - an entry is never merged in the cycle in which it moves to the issue
       register (``assert``)
   * - deadlock
     - from every state a state without an accepted channel is reachable
       (``liveness``)

``make model`` runs it at two sizes: 2 groups of 2 channels with 1 block, and
2 groups of 1 channel with 2 blocks so that the deadline order matters. Both
have 2 open bursts and 2 IDs. A request's deadline is its block here. The RTL
gives a block of the next acquisition the deadline 255, which changes the
order of issue but not the pipeline that this model checks.

Results
-------

Measured with ``make model`` on 4 threads. The whole target took 3 min 47 s
with compiling.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
     - Result
   * - ``lbf_messages``
     - 2 groups x 1 channel, 2 blocks
     - 2,973,614
     - 11,297,905
     - 154 s
     - no error
   * - ``lbf_messages_wrap``
     - 1 group x 2 channels, 3 blocks
     - 586,730
     - 1,940,702
     - 26 s
     - no error
   * - ``lbf_messages_short``
     - 2 groups x 1 channel, 1 block
     - 30,382
     - 87,243
     - 1 s
     - no error
   * - ``lbf_scheduler``
     - 2 groups x 2 channels, 1 block
     - 52,352
     - 339,608
     - 5 s
     - no error
   * - ``lbf_scheduler_blocks``
     - 2 groups x 1 channel, 2 blocks
     - 5,492
     - 35,240
     - under 1 s
     - no error

The first size of the message model (3 blocks, 2 outstanding writes and each
memory write apart from its response) explored 12 million states without an
error but did not finish in five minutes, and neither did the scheduler with
2 channels and 2 blocks (6.4 million states explored in five minutes). Both were cut to the sizes
above. With the fetches of the next acquisition, the message model at 2 groups of
2 channels no longer finished in five minutes either (8.5 million states
explored, 8.9 million with one open burst, 11 million with one ID), so it runs
one channel per group. Before that change it ran 2 channels per group to
1,000,570 states without an error. With the slots taken in turn, 2 groups of
1 channel with 3 blocks did not finish in five minutes (about 9 million states
explored, no error until then), so the 3-block size runs one group of 2
channels. Before the slots were taken in turn, the 2-block size had 4,609,188
states (181 s on 4 threads).

Decisions
---------

Writing the models needed these choices. Each is a rule that the
specification must state.

- The entry chosen for issue stays out of the merge compare for as long as it
  is chosen, not only for one cycle. When the issue register stalls (no free
  ID, AR not ready) the choice is held, not made again, and a request for its
  block opens a second burst for the same block.
- At most one open burst per buffer and block is open for merging. A second
  one exists only while the first is chosen or in the issue register.
- An entry freed by the move is allocated from the next cycle on. An ID freed
  by the last beat is allocated from the next cycle on, and IDs are taken in
  increasing order, so a busy next ID stalls the issue even when another ID
  is free.
- A full table holds every request, also one that would merge.
- A group requests the lowest block that a channel lacks, the read
  acquisition's before the next's, for every channel whose lowest lacking
  block it is. While a named channel's slot waits for another block the
  request waits and does not go on to a higher block.
- After the last point of an acquisition a group sends no request for that
  acquisition. It switches its read side only when no fetch of that
  acquisition is open, and it clears only that acquisition's slots. Fetches
  of the next acquisition may be open at the switch and keep their slots.
- A channel asks for a block of the next acquisition only when it lacks no
  readable block of the window, and only within the fetch-ahead limit. Its
  request for block ``j`` waits while its slot for block ``j`` of the read
  acquisition waits, as any request waits while another slot of a named
  channel waits for the same block number. A beat finds its slot from its block
  alone, and it is checked against the acquisition recorded in that slot, not
  against the read acquisition.
- The burst to be issued is read from the table in the cycle in which it
  moves, so a merge in the cycle of the choice is carried into the issue
  register.
- The switch also waits until no beat of the group's part of an open burst
  is still to come. In the RTL that part returns in consecutive beats once its
  first beat has come, and a write of the acquisition after next needs 32 sets
  after the switch. Without this wait the model finds a group that finishes an
  acquisition from blocks fetched ahead, switches twice while the dropped beat
  of another channel of its own burst is still to come, and writes that
  address again.

Counterexamples and tests
-------------------------

.. list-table::
   :header-rows: 1

   * - Found in
     - Trace
     - Directed test
   * - scheduler, merge compare without the chosen entry left out
       (seeded)
     - group 1 requests block 0 and gets entry 0 (cycle 2); entry 0 is
       chosen (cycle 3) while group 0 offers block 0; in cycle 4 entry 0
       moves to the issue register and group 0 merges into it, so group 0's
       channel is held nowhere (4 cycles, both checks fail)
     - two groups request one block, the second request taken exactly in the
       cycle in which the first one's entry moves to the issue register;
       expect two read bursts for the block, the second carrying only the
       second group's channels, and every channel delivered; repeat with
       offsets of 0 to 4 cycles and with AR ready held low
   * - message model, read side switched with fetches open (seeded)
     - group 0 has a prefetch of block 1 in its request register when the
       acquisition ends after its first block; group 0 switches and clears
       its slots while the request is still on its way (20 steps)
     - an acquisition whose last point lies in a block before the last one,
       with read data held back; expect ``STATUS`` to show the old
       acquisition being read until the prefetch returns, and the first
       points of the next acquisition to match the reference model
   * - message model, switch clearing the slots of the next acquisition too
       (seeded)
     - group 0 has a request for block 0 of acquisition 1 in its request
       register when it switches, and the switch clears that slot (20
       steps)
     - ``+test=lines`` and ``+test=lag``, where fetches of the next
       acquisition are out at most switches; expect every point to match the
       reference model and each group's part of a block to be read once
   * - message model with 3 groups of 1 channel (the committed model, one
       constant changed)
     - groups 0 and 2 request block 0 while group 1's write of block 0 has
       not yet responded; the burst reads groups 0 to 2, so group 1's write
       lands on an address with a read beat still to come (12 steps)
     - only groups 0 and 2 request a block whose write by group 1 is still
       outstanding (B held back), and likewise at a buffer's reuse; the
       memory model records each read and write of one address in flight
       together; expect group 1's output to stay correct

The third trace is a real property of the design. Beats of a group that did
not ask are dropped, so no point uses such data, but the statement that a
write and a read of one block never meet holds only for the groups that asked.
The specification must say that a burst's read may cover a group between
``glo`` and ``ghi`` that did not ask while that group writes the same address,
and that the memory controller may then return either value. The alternative
is to issue a burst with a gap as two bursts. This trace is not in
``make model``, because the 3-group size of the message model stops at that
error.

What the models leave out
-------------------------

- Sample values, interpolation, the active window and the index arithmetic. A
  point needs one block in every channel, and all channels move together, so
  the rule that a block beyond the next is asked for only within seven blocks
  of the group's lowest window is not modelled.
- Cycle timing in the message model (the switch's wait for the group's part
  of open bursts stands in for it), the two halves of a block (one beat per
  channel), ``rret_ready`` and the one-beat-every-two-cycles rule, and the
  one-cycle pending-table read in the steering. In the scheduler model,
  ``RREADY`` low is folded into memory not sending a beat.
- Write bursts per channel, the staging memory and its slots, and the write
  arbiter's round robin. The write order is checked against the group's own
  counters, so it guards the model rather than the RTL.
- More than one outstanding write, and 3 blocks with more than one group, so
  slot reuse within an acquisition is not checked together with merges
  between groups.
- Two channels per group together with two groups in the message model. The
  scheduler model keeps two channels per group.
- More than 2 store slots. While points remain in the read acquisition at
  most one block of the next is fetched ahead, and ``N = SLOTS`` reaches the
  limit only in the last block.
- The wait of a request for a named channel's slot and the guard against a
  second slot waiting for the same block number never fire at these sizes. A
  reachability check of each size found no state in which a request waits, so
  the other rules keep those states away here and the model does not show
  what happens in them.
- Error responses, resets and register writes during traffic.
- Four groups, 16 open bursts and 256 IDs. The 3-group span case above is
  the only collision that needs more than two groups.
