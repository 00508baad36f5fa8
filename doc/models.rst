Protocol models
===============

The fetch protocol and the memory ordering of Zaurak-LBF are model-checked in
Murphi with Rumur before the scheduler RTL is written. There are two small
models in ``model/``. ``make model`` generates, compiles and runs them on 4
threads and fails on any error, on a time-out of five minutes or on a crash.
``make model-seeded`` runs four variants with a seeded fault and passes only
when each one fails with the expected check.

Message model
-------------

``model/lbf_messages.m`` holds the messages between the groups, the scheduler
and memory, with no notion of cycles. Every step is one message or one local
decision, taken in any order:

- a group completes a block of its current acquisition and writes it
  (one message per block, because the eight channel bursts of a block are
  acknowledged as one block), and memory takes it and responds in order;
- the request generator sends a fetch request for the lowest readable block
  of its window that a channel lacks, with the channels whose store slot is
  free, and when it can send none, one for the lowest readable block of the
  next acquisition whose slot no block of the window uses, with the latest
  deadline;
- the scheduler takes a request and merges it into the open burst of that
  buffer and block, or allocates a free entry with the request's deadline,
  chooses the entry with the earliest deadline for issue, and issues it with
  the next ID and a pending table entry;
- memory performs the read at one instant and returns one beat per channel
  from the lowest to the highest group of the burst, never interleaved with
  another ID, and steering delivers or drops each beat;
- a point moves on when every channel holds its block of the point's
  acquisition, and an acquisition may end at any block;
- a group switches its read side to the next acquisition when the points have
  left the old one and its open fetches of the old one have returned. It
  clears the slots of the old acquisition and keeps those of the next.

Each slot records the acquisition of the block that it holds or waits for. A
beat that finds its store slot not pending for that block and buffer, or a
write response out of order, is an error. Memory keeps, for each buffer,
block and group, the acquisition that wrote it.

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - ownership
     - each pending store slot is held by exactly one request, open burst or
       unreturned beat, and none is held for a slot that is not pending; at
       most one open burst per buffer and block is open for merging; a
       channel is never merged twice into one burst; every slot holds or
       waits for a block of the read acquisition or the next
   * - data
     - a point reads only blocks written by its own acquisition into its own
       buffer (the tag stored with the returned block), never an unwritten
       block
   * - order
     - every group writes its blocks in order and responses come back in
       that order; a read never covers a block whose write has not
       responded; a write never lands on a block of which a beat is still to
       be returned
   * - deadlock
     - no state without a successor (Rumur stuttering check), and from every
       state a state is reachable in which all fetches have returned and the
       points are back at block 0 of acquisition 0 (``liveness``)

Size: 2 groups, 1 channel per group, 2 blocks per acquisition, 2 store slots
per channel, 2 open bursts, 2 IDs, 1 outstanding write, acquisitions counted
modulo 4 over 2 buffers.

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

Measured with ``make model`` on 3 threads (``MODEL_THREADS=3``):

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
     - 4,609,188
     - 17,642,087
     - 214 s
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
1,000,570 states without an error.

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
- A group requests the lowest readable block of its window that a channel
  lacks, for the channels whose slot is free. When no such channel's slot is
  free it waits and does not go on to a higher block.
- After the last point of an acquisition a group sends no request for that
  acquisition. It switches its read side only when no fetch of that
  acquisition is open, and it clears only that acquisition's slots. Fetches
  of the next acquisition may be open at the switch and keep their slots.
- A block of the next acquisition is requested only when the group can send
  no request of the read acquisition, and only into a slot that no block of
  the read acquisition's window uses. A beat is checked against the
  acquisition recorded in its slot, not against the read acquisition.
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
- More than one outstanding write, 3 blocks per acquisition and the reuse of
  a store slot within an acquisition, which the larger size would cover but
  which did not finish in five minutes.
- Two channels of one group in the message model: a merge of two channels'
  masks within a group and the dropped beats of a group's own burst. The
  scheduler model keeps two channels per group.
- Error responses, resets and register writes during traffic.
- Four groups, 16 open bursts and 256 IDs. The 3-group span case above is
  the only collision that needs more than two groups.
