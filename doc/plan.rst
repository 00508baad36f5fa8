Design plan
===========

Zaurak-LBF is the channel line buffer and memory-gather front end of a
32-channel receive beamformer, built in IHP SG13G2 for a 133 MHz core clock
(7.52 ns). Samples from the decimation block are packed into 64-byte channel
blocks and written to external memory over AXI4. The blocks are fetched back
ahead of need, each channel keeps a short window of samples in flops, and
every two cycles one focal point of 32 interpolated samples leaves the block.

The design has two levels. The partition ``lbf_group`` serves eight channels.
It is hardened once and placed four times as ``u_group0`` to ``u_group3``. The
top ``lbf_top`` holds the AXI port, the scheduler, the pending-burst table, the
read-return steering, the focal-point join and the register block, and 14
SRAM macros in all. The first estimate was 17,000 placed cells per partition
and 13,500 in the top, about 82,000 in all. The first synthesis gives more
(see Size). What is seen at the ports and registers is given in the Interface
specification. This plan gives how the block is built.

Units and pipeline
------------------

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Unit
     - Function
     - Storage
   * - sample ingress and write packer
     - takes one set of eight 12-bit samples, sign-extends them to 16 bits,
       collects four sets per channel and writes full 64-bit words, then
       drains each complete block as two 256-bit write beats
     - 512 collector flops, staging macro (8 channels x 4 slots x 8 words)
   * - write acknowledge
     - counts write responses (eight per block of the group) and marks
       blocks readable
     - flops
   * - request generator
     - per channel, finds the next wanted block within eight blocks of the
       window, and of the next acquisition's first eight blocks ahead of the
       switch, and sends one request per block with the mask of the channels
       that need it
     - tags, buffers and states of 8 slots per channel
   * - fetched-burst store
     - holds eight blocks (256 samples) per channel, takes returned beats
       through a two-beat input buffer, serves window refills
     - two macros written in parallel, 128 bits a cycle
   * - active window
     - ``WINDOW_DEPTH`` samples per channel in two aligned halves, each
       refilled by one store read
     - 8 x ``WINDOW_DEPTH`` x 16 flops, clock-gated per channel
   * - point pipeline and interpolator
     - index registers, hit check, two-sample select, linear interpolation
       and rounding, output register
     - flops

The macros hold block ``b`` of local channel ``c`` at staging address
``{c, b mod 4, word}``, and block ``b`` of acquisition ``a`` (``N`` blocks an
acquisition) at store address ``{c, (b + a N) mod 8, quarter}``.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Unit
     - Function
     - Storage
   * - AXI port
     - register slice on each of the five channels, registered valid and
       ready both ways; R and B first capture every beat in flops at the
       pins and keep three entries behind that stage. AW, W, AR and R have
       a second two-entry slice in the spine, beside the unit that feeds or
       takes the channel, so each crossing of the north arm is a flop-to-flop
       path. It adds one cycle to each of these channels.
     - flops, at the north edge and in the spine
   * - write arbiter
     - takes write bursts from the four groups in turn (round robin at
       burst boundaries, each group's bursts in its own order), forms
       ``awaddr``, keeps the group of each outstanding write (16 at
       most) and returns ``wdone_valid`` to it
     - flops
   * - scheduler
     - one request a cycle from the groups in round robin, merge or
       allocate against 16 open bursts, earliest deadline issued through
       the issue register
     - 16 open bursts, issue register, 256 ID busy bits
   * - pending-burst table
     - the entry of each outstanding read, indexed by the AXI read ID
     - two 256x32 two-port macros
   * - read-return steering
     - finds each returned beat's group, channel and half, and holds
       ``m_axi_rready`` low while that group cannot take it
     - flops
   * - focal-point join
     - takes the four groups' indices of one point together in slot
       cycles, ANDs the four registered ``fidx_hit`` into ``fidx_adv``
     - flops, at the spine centre
   * - register block
     - register port on ``reg_clk``, handshake into ``clk``, configuration
       and status in the core domain
     - flops

Hit path
~~~~~~~~

A focal point goes from the index port to the output port in five registered
stages. The take is cycle 1 and ``fout_valid`` is high in cycle 6.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Cycle
     - Stage
     - Work, registered at the end of the cycle
   * - 1
     - take
     - ``fidx<g>_ready`` is high and every group loads the point's eight
       indices into its first index register
   * - 2
     - check
     - clamp at the last sample, find the halves that hold ``floor(d)`` and
       ``floor(d)+1`` in all eight windows, register the hit as
       ``fidx_hit`` together with the second index register and the select
       decode
   * - 3
     - select
     - the top ANDs the four ``fidx_hit`` into ``fidx_adv``, and with it
       every channel registers its two samples and fraction
   * - 4
     - interpolate
     - the difference ``x1 - x0``
   * - 5
     - output
     - ``(16 x0 + q (x1 - x0) + 2) >>> 2``, 14 bits, into the output register,
       which drives ``fout_data`` and ``fout_valid`` directly

The join keeps a slot flag that toggles every cycle from reset. Points are
taken, and leave the check stage, only in slot cycles. Ready is raised for the
slot cycle that follows a cycle in which all four valids were high, and the
point is taken in that cycle. No point is taken while a point waits in the
check stage with another queued in the first index register. This gives at
most one point every two cycles and never combines indices of two points.

On a miss the point stays in the check stage, and the hit is computed again
each cycle from the second index register. Every group registers its hit as
``fidx_hit``. The top ANDs the four into ``fidx_adv`` in a slot cycle, and in
the same cycle ``fidx_adv`` enables the groups' select stage and the move from
the first index register, so all four groups hold or advance together. A wait
therefore shifts the points behind it by whole output slots (two cycles), and
after the first output no slot is lost to the parity of the wait. Outputs never
leave in consecutive cycles. ``STALL_CYCLES`` counts the cycles in which a
point waits in the check stage.

The ``fidx_hit`` to ``fidx_adv`` loop crosses the partition boundary twice in
one cycle. The join sits at the centre of the spine, next to the four
partitions' focal pins, and split the period between the partition and the top
(see Timing budget).

Size
~~~~

The first rows were measured at the first synthesis, before the timing
changes. The last two are the frozen RTL in the flow's synthesis (runs f4 and
t8).

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Standard cells
     - Flops
   * - partition, ``WINDOW_DEPTH`` 16
     - Yosys, flattened, slow library, ABC with delay target
     - 28,487
     - 
   * - partition, ``WINDOW_DEPTH`` 8
     - same
     - 25,801
     - 5,312
   * - partition, ``WINDOW_DEPTH`` 8
     - flow synthesis, without buffers
     - 34,215
     - 5,312
   * - top, partition as a black box
     - flow synthesis, without ABC buffers (with them)
     - about 17,700 (19,503)
     - 3,105
   * - partition, frozen RTL (bd65b5d)
     - flow synthesis, without ABC buffers
     - 43,254
     - 6,098
   * - top, frozen RTL (746739f), partition as a black box
     - same
     - 29,499
     - 4,892

``WINDOW_DEPTH`` 8 is nearest the 17,000 estimate and is the planned value.
The estimate was low because the window is not where most of the cells are.
Of the 5,312 partition flops only 1,024 are window samples. The rest are the
design's own storage: the sample collector (512), the beat assembly and return
buffers of 256-bit beats, the slot tags and states of 64 store slots, and the
point pipeline (eight channels of index, select and interpolation registers).
The plan therefore counts about 26,000 cells per partition from Yosys and
34,200 from the flow's synthesis, in place of 17,000.

The top exceeds its 13,500 estimate for the same reason. Its 3,105 flops are
mostly the two-entry AXI slices on five channels, of which the R and W slices
carry 256-bit data (about 1,050 flops), the read-steering output register, the
16 open bursts of 50 bits (800) and the 256 ID busy bits. The 50 bits are
valid, buffer, 8-bit block, 32-bit mask and 8-bit deadline.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 746739f: the partition as of bd65b5d and the top
with its spine slices. Later RTL changes need a reason from a report, a review
or a failing test, and each is recorded in the run records. Two have been
made since. The RTL checks wait until reset has been low at a clock edge,
after gate-level simulation from random starts failed on them (record
``runs/rtl-check-enable.rst``). It touches no logic that synthesis keeps.
The request generator asks for a block with all channels of a group together
and fetches the next acquisition's first blocks ahead of its switch, after
repeated reads and long waits at each change of acquisition (run record "RTL
change after the freeze: coalesced requests and fetches ahead of a change of
acquisition"). It adds logic to the partition, and no layout has it yet.

The outlines follow from the measured areas:

.. list-table::
   :header-rows: 1

   * - Level
     - Measured area
     - Rule
     - Outline
   * - partition
     - 807,368 um2 of cells and 279,542 um2 of macros on the routed run f4,
       52.09% of the 2,086,618 um2 core
     - 52% utilization, 3:2, height a multiple of 1.68 um
     - 1,831.20 x 1,224.72 um, 2.243 mm2 (1,780.80 x 1,191.12 um up to RTL
       078ed44; the store-slot change placed at 54.0% on it)
   * - die
     - four partitions and the top's cells (run t8)
     - two partition columns 17 strap pairs apart, margins of 28.8 um,
       aspect at most 1.25
     - 4,408.80 x 3,528.00 um, 15.554 mm2, aspect 1.250

The partition's outline was sized before the timing changes and came out at
52.09% on the routed run, within a tenth of a point of the target, so it is
kept. The die is set by the partitions, the arm width that global routing
needs and the aspect limit, not by the top's own cells.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
   * - staging
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1 per partition
     - 784.48 x 118.78
   * - fetched-burst store
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2 per partition
     - 784.48 x 118.78
   * - pending-burst table
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2 in the top
     - 702.83 x 136.97

Each macro sits behind a wrapper with its delay inputs tied high and its BIST
port tied inactive. Every macro input comes straight from a flop and every
output is captured in a flop next to the macro with no logic in between,
because the clock-to-output at the slow corner is 5.0 to 5.4 ns of the
7.52 ns period.

Staging macro
~~~~~~~~~~~~~

At one set per 8 cycles a group completes four sets every 32 cycles. Then the
collector holds one full word per channel, and those eight words are written in
the next eight cycles. All eight channels complete a block on the same set,
every 256 cycles, and each block is drained by eight reads (four words per
write beat).

==================== ============== ==============
Per 256 cycles       Port cycles    Share
==================== ============== ==============
word writes          8 x 8 = 64     25%
burst reads          8 x 8 = 64     25%
total                128            50%
==================== ============== ==============

Writes win over reads. The set that follows a full collector may be taken in
the cycle of the eighth write, since that write reads the collector before the
edge, so one set per 8 cycles never stalls on the port. A channel has four
slots, one being filled and three that can wait to drain, so the drain may lag
its block by up to 768 cycles.

Fetched-burst store
~~~~~~~~~~~~~~~~~~~

The two macros share one address and together read or write 128 bits (eight
samples, one quarter of a block of one channel) a cycle. Macro 0 holds samples
``8q`` to ``8q+3`` of quarter ``q`` and macro 1 holds ``8q+4`` to ``8q+7``.
The port schedule is:

- A returned beat (16 samples of one channel) takes two write cycles. The top
  sends a group at most one beat every two cycles, into a two-beat input
  buffer. ``rret_ready`` is registered and is high only while the buffer can
  take two more beats.
- A window refill reads one half-window (``WINDOW_DEPTH / 2`` samples) in one
  read cycle. For ``WINDOW_DEPTH`` 8 a half is one macro word, for 16 it is one
  quarter.
- Refill reads win over beat writes. Beat writes use the cycles that are left,
  and the input buffer and ``rret_ready`` hold the returns back meanwhile.

A refill is decided by the leading point (the point in the check stage, or in
the index stage while the check stage is empty) in cycle ``c``. The request is
registered and granted in ``c+1``, the macros are read in ``c+2``, and the half
serves a hit check in ``c+3`` through the window's write bypass. At
``WINDOW_DEPTH`` 8 each macro serves refills of one half parity, one a cycle,
so eight channels that ask for the same parity together are served over eight
cycles and the last serves a check in ``c+10``. At 16 a refill reads both
macros and the same count holds.

Largest index step
~~~~~~~~~~~~~~~~~~

Let ``U = WINDOW_DEPTH / 2``. The window holds halves ``L`` and ``L+1``, where
``L`` is the half of the leading point's first sample. Once the leading point
lies wholly in ``L``, half ``L+1`` is prefetched into the other slot, and a
refill never overwrites a half that a point in the index or check stage reads.

Single step. After 12 cycles of points in half ``H`` the window holds ``H``
and ``H+1``. The worst previous point is ``f = U(H+1) - 1``, so the window
reaches ``U - 1`` samples beyond it. Because the refill request is registered
before it reaches the store, half of that reach is lost, which gives the
single step of the Interface specification:

``s <= U/2 - 1 = WINDOW_DEPTH/4 - 1``

Sustained rise. With every index rising by ``s`` samples per point (two
cycles), a channel needs ``s / U`` refill reads and ``s / 8`` beat write cycles
per point. At ``WINDOW_DEPTH`` 8 a refill takes one macro and a write takes
both, at 16 both take both, and each macro has two cycles per point:

- depth 8: ``8 s / (2 U) + s <= 2``
- depth 16: ``8 s / U + s <= 2``

A half is first needed ``floor((U - 1) / s)`` points after its refill was
decided, and eight channels that cross together need ten cycles:

``2 floor((U - 1) / s) >= 10``

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - single step
     - port bound
     - refill latency bound, eight channels together
     - window flops
   * - 8
     - 4/2 - 1 = 1
     - s + s <= 2, s <= 1
     - 2 floor(3/s) >= 10, s <= 0.6
     - 8 x 8 x 16 = 1,024
   * - 16
     - 8/2 - 1 = 3
     - s + s <= 2, s <= 1
     - 2 floor(7/s) >= 10, s <= 1.4
     - 8 x 16 x 16 = 2,048

The full-aperture workload rises by 0.25 sample per point. Fetching for all 32
channels is limited by the read return path to 0.5 sample per point (see
Bandwidth). The plan sets ``WINDOW_DEPTH`` to 8.

Indices that rise by one sample per point never miss when no more than four
channels of a group cross into a new half at the same point (``2 x 3 >= 3 +
4 - 1``). The ``+test=returns`` trail at one sample per point keeps its
channels 3 samples apart and has no miss over 2,500 points. With all eight
channels of group 0 at one index and the same trail, every fourth point
waits, as the latency bound above predicts. After the timing rounds (commit
7a5b658) each such point waits two slots, one more than before, because the
refill grant is now registered; ``+test=returns`` checks both the share and
the two-slot bound on that aligned trail.

Pending-burst table
~~~~~~~~~~~~~~~~~~~

Port A writes the entry (buffer, block, 32-bit mask, lowest and highest group)
when a burst issues, at most once a cycle. Port B reads it by ``rid`` in the
cycle in which a beat sits in the R slice, and the steering gets it in the
next cycle. IDs are handed out in increasing order and an ID is written again
only after its ``rlast`` has freed it, so the two ports never meet on one
address.

Memory layout and acquisitions
------------------------------

Block ``b`` of channel ``ch`` in buffer ``k`` lies at

``BASE_ADDR + k * 0x80000 + (b * 32 + ch) * 64``

so the 32 channels' copies of one block form 2 KB of contiguous memory, and
the eight channels of group ``g`` are the 512 bytes at ``b * 2048 + 512 g``.
One read burst covers groups ``glo`` to ``ghi`` of one block, up to 64 beats,
and never crosses a 4 KB boundary. A buffer holds 256 blocks of 2 KB, which
is 512 KB, the largest acquisition of 8,192 samples per channel. The two
buffers take 1 MB from ``BASE_ADDR``, whose bits 19:0 are zero.

Acquisitions
~~~~~~~~~~~~

An acquisition is ``L`` samples per channel (``ACQ_SAMPLES``) and ``P`` points
(``ACQ_POINTS``). Both count from reset, and acquisition ``a`` uses buffer
``a mod 2``. The rules are:

- The write side of a group counts its sample sets. After set ``L - 1`` of an
  acquisition it flushes the partial last block and starts the next
  acquisition at block 0 in the other buffer.
- A block is readable after its eight write responses (one per channel of the
  group) have returned. A group requests only readable blocks of its current
  read acquisition and only blocks below ``ceil(L / 32)``.
- Before its first set of acquisition ``a``, a group holds ``smp_ready`` low
  while its read side still serves acquisition ``a - 2`` in the same buffer.
- Block ``b`` of acquisition ``a`` takes store slot ``(b + a N) mod 8``, with
  ``N = ceil(L / 32)`` blocks an acquisition, so the blocks of consecutive
  acquisitions take the slots in turn. A returned beat carries only its
  block, so its slot is the one of ``r`` that waits for that block, or else
  the one of ``r + 1``, and no two waiting slots of a channel wait for the
  same block number.
- Ahead of the switch, a group fetches blocks of ``r + 1`` from block 0 on
  into the slots that the kept blocks of ``r`` leave free. The store keeps
  every block of ``r`` while ``N <= 8`` and more than 256 points of ``r``
  remain to be taken, and otherwise the blocks from the group's lowest
  window on.
- A request waits while a channel that lacks its block has a slot that waits
  for another block, so the channels that lack a block ask for it together.
- The read side of a group moves from acquisition ``r`` to ``r + 1`` only when
  the last point of ``r`` has passed the select stage and the group holds
  every beat that it asked for ``r``. It then clears its window valid bits,
  the windows' standing refill requests and the slots of ``r``, and keeps the
  slots of ``r + 1``. A point of
  ``r + 1`` misses until all four groups have moved.

Taken together, a group writes a buffer again only once it holds every beat
that it asked for from it, so no beat that it keeps meets a write of the same
block, and a point is always served from its own acquisition. Beats that it
drops may still be in flight (Interface specification, Where requests meet).
Each slot keeps the buffer of its block, and the windows see only the slots
of the read acquisition.

The first point of ``r + 1`` finds every window empty. It waits for its
halves as after a jump, plus the two cycles of the switch, which is 12 cycles
for the full-aperture profile where all eight channels of a group span two
halves. With ``P = 4L`` the point stream has no slack, so it falls that far
behind the samples at each change (Design review, L9).

End of an acquisition
~~~~~~~~~~~~~~~~~~~~~

When ``L`` is not a multiple of 32, the last block is padded with zero samples
and written like any other, so every block that a point can need is written
and acknowledged. The padding must not take staging cycles from the next
acquisition's samples. The drain therefore sends zero words for the words of
the block that were never written, and only the partial word is written padded.

A point with ``floor(d) >= L - 1`` uses sample ``L - 1`` for both inputs. Its
hit check then needs only the half that holds sample ``L - 1``, and it never
waits for a sample that is not recorded.

Bandwidth
---------

The AXI data width is 32 bytes, so the peak is 32 bytes a cycle on each of the
read and write data channels.

- Writes. 32 channels of 2-byte samples arrive once per 8 cycles, 8 bytes a
  cycle, which is 25% of the write peak. In bursts this is one two-beat burst
  every 8 cycles.
- Write responses. With 16 writes outstanding and one burst every 8 cycles,
  the write responses must return within 128 cycles on average. Longer
  stretches are absorbed by the 768 cycles of staging slack per channel.
- Reads. In the full-aperture workload every index rises one sample per 8
  cycles, that is 0.25 sample per point at one point every two cycles. The
  channels of a group ask for a block together once it is within seven blocks
  of the group's lowest window, so each group asks for each block once, also
  with the points a whole acquisition behind the samples. A burst spans every
  group from ``glo`` to ``ghi``, and the groups' blocks become readable at
  different times because their write responses return at different times,
  so a burst for groups 0 and 3 also reads the parts of groups 1 and 2, which
  then read them again for themselves. Reads are therefore 8 to 12 bytes a
  cycle: 8 when each group's part is read once, and 12 when every block goes
  as a burst for groups 0 to 3 and another for groups 1 to 2, which is the
  most. The workload misses no output slot, and one at each change of
  acquisition, with every index at least 144 samples (1,152 cycles) below the
  last sample taken, reads answered within 80 cycles of their address and
  write responses within 100 cycles of their data.

A group takes a beat of a channel that asked every three cycles, and a burst
feeds one group at a time, so the read return carries about 11 bytes a cycle
(46 cycles for a group's part of a burst). The workload reads 8 to 12, and the
lag of the points behind the samples absorbs the stretches where it reads more
than the return carries. This is the binding figure for reads. Write bursts leave round robin between the groups at burst boundaries,
and each group's bursts leave in its own order.

Merge and issue
---------------

The scheduler takes one request a cycle from the four groups in round robin.
Each group's request first lands in a one-entry register at the top with a
registered ``freq_ready``, so no partition pin lies in the merge loop. An open
burst holds valid, buffer, block, a 32-bit channel mask and the deadline
(the block number, or 255 for a block of the next acquisition, so that it
goes after every block of the read acquisition).

In one cycle the request's buffer and block are compared with the 16 open
bursts. On a match its mask is ORed into that burst, else the lowest free
entry is allocated. With no free entry the request waits. The round-robin
grant is chosen a cycle ahead and held one-hot, and each held request's
compare with the open bursts is also registered a cycle ahead and kept up to
date as entries change. What remains in one cycle is the select of the
registered compare, the priority encode and the entry write. An assertion
checks the registered compare against a direct one.

Issue takes two cycles:

1. The valid entry with the smallest deadline (ties to the lowest index) is
   chosen and its index is registered.
2. In the next cycle that entry moves to the issue register and is freed.

In the cycle that moves the entry, the entry is excluded from the merge
compare, from allocation and from the next choice. A request for that block
then allocates a new entry and is never merged into the departing burst. A
request merged in the cycle of the choice is carried, since the move reads the
entry after that update. The issue register waits for a free ID, writes the
pending-table entry at that ID and drives the AR slice.

This pipeline is model-checked in Murphi before its RTL (see Verification).
An RTL assertion checks one merge decision per cycle and that no request is
merged into the entry that moves.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Domain
   * - ``clk``
     - 7.52 ns
     - 50 ns
     - everything except the register side of the register block
   * - ``reg_clk``
     - 30.3 ns, asynchronous to ``clk``
     - 50 ns
     - register port and the register side of the handshake

The modes are functional and scan shift. In shift, ``scan_en`` and
``test_mode`` are 1 by case analysis and both clocks run at 20 MHz. The
partition sees only ``clk``.

Both clocks come from one tester source while shifting, so the shift mode
times them together. The handshake's paths between them end on the functional
``D`` pins of scan flops, which take their scan input while ``scan_en`` is 1,
so the shift mode keeps their functional bound of one core period
(``set_max_delay -ignore_clock_latency``) and drops their hold check, from
each clock to the other clock's ``D`` pins. The one shift path between the clocks, from the lockup latch after
the ``reg_clk`` segment into the first core flop of chain 7, ends on a scan
input and stays timed. In the functional mode the partitions' ``scan_in``
pins have no setup requirement: only the partitions' scan multiplexers read
them, and the partition's equiv and rtl checks show its function under
``scan_en`` = 0 with ``scan_in`` free. Their hold stays checked.

The only crossing is the register handshake. It is four-phase with two-flop
synchronizers for the request and the acknowledge, and the address, write
data and read data are held stable while the other side samples them. Each
crossing is bounded with ``set_max_delay -ignore_clock_latency`` at one core
period.

Resets
~~~~~~

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. Each domain also sees the other's
reset through a synchronizer on its own clock, which holds back the handshake
on that side. ``test_mode`` bypasses the reset synchronizers for scan. The
synchronized core reset drives the four partitions' ``rst_n``. Its release is
timed as a recovery path within one core period.

``rst_n`` is also the AXI interface's reset and is asserted together with the
memory controller's, so no AXI transfer is cut on one side.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Reset alone
     - Clears
     - What continues
   * - ``rst_n``
     - every ``clk`` flop in the top and partitions: configuration, sample
       and point counters, collectors, windows and point pipeline, open
       bursts, ID busy bits, AXI slices, focal join, the core side of the
       handshake. Macro contents stay but are never used before they are
       written again.
     - the register side keeps its holding register and withholds
       ``reg_ack``. An open register request is done after the core reset
       ends, on the reset configuration.
   * - ``reg_rst_n``
     - the register side's request and acknowledge state and ``reg_rdata``
     - all core traffic and the configuration. The holding register of
       address and write data is not cleared, so a write in flight is done
       fully or not at all.

After a core reset the ready outputs stay low until ``CTRL.ENABLE`` has been
written again. After either reset the register port answers the first request
only once both sides have left reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Flops are cleared at assertion and need no clock. The length is set by the
synchronizers on the other side that sample a level the reset clears. Each
must flush its old value while the reset is still held, so that a stale
acknowledge or request is never taken for a new one after the reset. A level
is sampled cleanly by the first stage within two edges of the sampling clock
and reaches the second stage one edge later, so three edges are counted.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Reset
     - Synchronizers flushed on the other side
     - Need
   * - ``rst_n``
     - acknowledge and core-reset view on ``reg_clk``, two stages each
     - 3 ``reg_clk`` edges, 91 ns
   * - ``reg_rst_n``
     - request and register-reset view on ``clk``, two stages each
     - 3 ``clk`` edges, 23 ns

The pipelines and AXI channels that ``rst_n`` clears hold no state that needs
a clock to clear, and the controller's side is cleared by its own reset.

Both resets have one minimum length, 200 ns and at least 24 ``clk`` and 6
``reg_clk`` cycles, with both clocks running. It is twice the longest need,
so a single pulse from the chip's reset controller serves both domains.

Timing budget
-------------

================================ ===========
Item                              ns
================================ ===========
period                            7.52
setup uncertainty                 0.23
OCV, 5%                           0.38
register to register              about 6.9
================================ ===========

Ports
~~~~~

- AXI4: 4.9 ns outside each way leaves 2.6 ns inside, about 2.3 ns after
  uncertainty. Only the AXI slices touch these pins, and their flops sit at
  the north edge next to them.
- Samples and focal indices are not registered in the top. A west pin reaches
  the farthest partition pin over about 2.5 mm of buffered wire, within the
  4.5 ns (samples) and 4.1 ns (indices) left after the input budget.
- Focal samples leave from the partitions' output registers to the east pins,
  within the 3.7 ns left after the 3.8 ns output budget.
- The register port has 12 ns on its own clock.

Partition port budgets are the top's budget plus the top wire to the
partition pin. The constraints count every delay from the mean clock arrival
at the registers. About 2.5 mm of buffered top wire was planned at 1.2 ns;
the routed and placed tops took longer on the focal ports, which now carry
the wire measured there, and their first or last registers stand at the
partition pins, in a band of 16 rows along the spine-facing edge, fixed
through global placement.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Partition ports
     - Budget (ns)
     - Derived from
   * - ``smp_*``, in and out
     - 4.9
     - 3.0 top budget plus 1.9 wire, since the east partitions' samples
       cross the die (1.75 ns in the placed top, run t2)
   * - ``fidx_delay``, in
     - 5.6
     - 3.4 top budget plus 2.2 wire, since the east partitions' indices
       missed by 1.28 ns with 1.2 (run t10); the first register stands at
       the pin
   * - ``fout_*``, out
     - 5.8
     - 3.8 top budget plus 2.0 wire, since the west partitions' points
       missed by 0.69 ns with 1.2 (run t8eco); the last register stands at
       the pin
   * - ``fidx_hit``, out
     - 5.75
     - join loop, below
   * - ``fidx_adv``, in
     - 3.2
     - join loop, below
   * - other ports that meet top logic, in and out
     - 4.0
     - 7.29 ns after uncertainty, less 0.75 ns of top wire, split evenly
   * - ``rst_n``, ``scan_en``, ``test_mode``, in
     - 2.0
     - high fanout inside the partition

The join loop has a single period for partition, top and partition again. With
the 5.75 ns output budget ``fidx_hit`` must reach the pin by 7.52 - 0.23 - 5.75
= 1.54 ns after the clock. The top has about 1.65 ns for the wire to the join,
the AND of four and the wire back, so ``fidx_adv`` arrives at 3.2 ns, and the
enables in the partition get 7.52 - 0.23 - 3.2 = 4.09 ns. The split rests on
measured legs: the routed top t12eco timed the whole loop from the partition's
views at +0.705 ns at slow (group 1 to group 0), and the partition f12eco's leg
to the pin took 0.204 ns more than 1.29 ns. The top's sign-off times the whole
loop from the partition's views, so it judges the split.

Paths to watch
~~~~~~~~~~~~~~

- ``fidx_hit`` to ``fidx_adv``: partition flop, pin, a four-input AND in the
  top, pin, and the enables of the check-stage registers and the select-stage
  valid bit in each partition. With the join at the spine centre the wire is
  about 1 mm in all.
- The merge loop: 16 compares of 9 bits, the priority encode and the entry
  write. The deadline choice is a 16-way minimum of 8-bit values, registered.
- The hit check: a 13-bit clamp compare and the half lookup for eight channels.
- The core reset release to every flop of the four partitions, as a recovery
  path.
- The refill broadcast from the two fetched-burst macros to the eight windows
  of a partition, up to 1.5 mm of wire a bit.

Long wires
~~~~~~~~~~

At the slow corner the average signal wire has 2.07 ohm and 0.173 fF per um.
A ``sg13g2_buf_4`` (about 1.5 kohm of drive) reaches half of the 2.51 ns slew
limit, so 1.25 ns, where 2.2 (1.5 kohm x 0.173 fF x L + 0.5 x 2.07 ohm x
0.173 fF x L^2) = 1.25 ns, at L of about 1,200 um. The repairs split nets at
800 um, which leaves a third of that to the router's detours, and keep a
fifth of the slew and capacitance limits in reserve (run f7), because the
routed wire of the long nets outgrew the global route's estimate (run f5).
A weaker driver is held to the 300 fF capacitance limit first, about 1,700 um
of wire less its loads.

Floorplan
---------

Top floorplan
~~~~~~~~~~~~~

The die is near square with a central east-west spine, a north arm and a south
arm, and one partition in each quadrant.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Region
     - Contents
     - Pins
   * - north arm, 789.60 um wide
     - AXI slices at the north edge
     - AXI4 on the north edge
   * - spine
     - scheduler, open bursts, write arbiter, read-return steering, the
       spine slices and the core reset synchronizer in a fence at the
       centre, focal-point join at the centre, the pending-table macros at
       the east end with their output register in the channel between them,
       sample and focal-sample buses running east-west
     - samples and focal indices at the west end, focal samples at the east
       end
   * - south arm, as wide as the north arm
     - register block and its synchronizers, the register reset's
       synchronizers, clock entry and root, scan ports
     - clocks, resets, register port and scan on the south edge

The traffic from west to east (4 x 236 signals in, 449 out) and the AXI bus
(about 700 signals) cannot cross a partition or a 50 um channel. So they run
in the spine and the north arm. The spine's height is set by the near-square
outline, not by its contents, and its unused area is filled. The only plain
channels are the margins between the partitions and the die edge, each at most
50 um.

The partitions are mirrored so that the same partition edge faces the spine
and the same end faces an arm:

====== ====== ========================
Place  Orient Spine edge, arm end
====== ====== ========================
NW     R0     south, east
NE     MY     south, west
SW     MX     north, east
SE     R180   north, west
====== ====== ========================

They are placed symmetrically about both centre lines of the die, so the
partitions' TopMetal1 straps line up with the top's. The top's strap pattern
is mirrored about the vertical centre line to match the MY and R180 copies.

The partition outline at the first placement was 1,780.80 x 1,191.12 um (die),
sized from the first RTL's area and kept at RTL freeze (see RTL freeze). The
store-slot change after the freeze took it to 1,831.20 x 1,224.72 um, since
its cells placed at 54.0% on the old outline. The partitions'
TopMetal1 straps repeat every 75.6 um, so the mirrored copies must stand a
multiple of 151.2 um apart to keep straps and pins on the top's grid. The
first floorplan stood the columns 14 x 151.2 = 2,116.80 um apart, with arms
of 336.00 um (die 3,955.20 x 3,165.12 um). Global routing of that top
overflowed by about 230,000 at the north arm and its mouth, where the AXI
buses, the slices and the write data of all four partitions meet. The columns
now stand 17 x 151.2 = 2,570.40 um apart, the first multiple that leaves an
arm of at least 700 um (789.60 um), and the write arbiter and read steering
moved into the spine. The die is 4,408.80 x 3,528.00 um (aspect 1.250,
15.55 mm2) with a 1,087.20 um spine.

In run t6 the pending-table macros stood beside the centre and took a third of
the spine's height where the two west partitions' write and return buses pass
on their way to the arbiter and the steering. Global routing overflowed there.
They now stand at the spine's east end, 60 um from the core edge, where only
the focal samples run. The focal-sample pins keep clear of the macros' rows.
The north arm's fence covers the arm's northern half, so that each edge slice
stays beside its pins, and the port buffers join the fence of their arm.

Each region's cell density is reported from the placed top and held by the
floorplan check.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition is a 3:2 landscape rectangle at 52% utilization, counted as
standard-cell area (fill and decap excluded) plus macro area over core area on
the routed database. About 440,000 um2 of cells after repair and 279,500 um2
of macros give 719,500 um2, and 719,500 / 0.52 = 1.38 mm2, or about 1,440 x
960 um. That estimate came from the 17,000-cell partition. The first placement
uses 1,780.80 x 1,191.12 um from the first RTL's measured area (see Size).

- Two 784 um macros fit side by side across the width but three do not. The
  two fetched-burst macros stand side by side on the outer edge, away from the
  spine, with their pins facing the windows across the open core. The staging
  macro stands low in the middle, its pins about 300 um above the
  spine-facing edge, where the sample pins come in and the write bursts go
  out. Every macro pin edge thus faces open core, and the port flops of each
  macro are placed under its pins after global placement.
- In runs f1 to f5 the three macros were stacked in one column at the outer
  end, with 80 um channels between them. Metal4 cannot cross a macro, so each
  channel was a dead end with a single mouth. The placer put window flops in
  the channels, and their refill nets went out through the mouth and back in
  (f5: a 242 um net routed over 2.2 mm, 460 fF on a refill flop). On the global
  route the side-by-side placement needs 2.7% less wire, meets setup after the
  repair where the stack was 0.16 ns short, and needs 13 hold buffers where the
  stack needed 339 (runs f5 and f6r).
- Each half of a window is refilled by one fetched-burst macro, so the window
  halves gather under their own macro and the window's sample select spans the
  gap between the two.
- The logic lies between the macros in the open core.
- Every pin is on the spine-facing edge, about 980 in all on Metal2 and Metal4.
  The join pins (``fidx_hit``, ``fidx_adv``, ``fidx_take``) sit at the arm
  end, nearest the join, then the memory pins, then the sample and focal pins,
  and the clock pin at the middle of the edge.
- The height is a multiple of 1.68 um (1,224.72 um is 729 x 1.68) and the
  origin is on 1.68 um in y.

Reserved Metal5 tracks
~~~~~~~~~~~~~~~~~~~~~~

Metal5 runs horizontally on a 0.42 um pitch from the die origin at both levels.
The tracks at multiples of 1.68 um, one in four, are reserved for chip routing.
A reserved track is free when no Metal5 shape lies within 0.31 um of its
centre (the 0.21 um spacing plus half the 0.20 um width).

An MX or R180 copy maps a local track at ``y`` to ``y0 + h - y``. The
reserved tracks of every copy land on the top's reserved tracks only when
``y0`` and the height ``h`` are both multiples of 1.68 um. With ``h = 0.42 +
1.68 n`` track residue ``r`` (mod 4) goes to ``1 - r``, which is never ``r``.
The floorplan check tests this on the placed top in every orientation.

Power grid
~~~~~~~~~~

- Both levels use Metal1 follow-pins joined by via stacks to TopMetal1
  straps, which are the supply pins. TopMetal2 is never used.
- The Metal5 pad of the via stack from a rail to TopMetal1 is 0.62 um tall,
  and it must keep 0.31 um from a reserved track centre. The rows therefore
  start 0.63 um above a reserved track. Rows are 3.78 um (2 x 1.68 + 0.42), so
  the rails fall at 0.63, 1.05, 1.47 and 0.21 um of the reserved pitch.
- The rails at 0.63 and 1.05 um, two in four, take via stacks. The other two
  are joined to a same-net rail two or four rows away by a short Metal2
  connector beside each TopMetal1 strap. The grid script checks that every
  rail reaches a strap.
- Metal5 straps, midway between reserved tracks, cross each macro's Metal4
  supply pins.
- Static IR drop is at most 3% per rail, 1.5% in the partition and 1.5% in the
  top, since the two add.

Clock tree
~~~~~~~~~~

``clk`` enters on the south edge. A trunk on Metal4 runs up the south arm to
the root at the spine centre, and an H-tree on Metal4 and Metal5 reaches the
four partition clock pins and the top's local trees. The four pins are at
mirrored places, so the H-tree is symmetric. Inside the partition a trunk
runs from the pin to the partition centre. The flow builds the stock tree and
takes as trunk every net from the clock pin down while it still feeds at
least an eighth of the level's own clock sinks (about 25 nets in the
partition), and at the top also every net from the root to a partition clock
pin. These nets have a double-width, double-spacing rule on Metal4 and
Metal5, and every clock net above the leaves is routed on Metal4 and Metal5
only, so none uses a reserved track (they are blocked for the router).
Insertion delay is at most 5.1 ns and skew at most 0.7 ns, measured flat
across both levels. ``reg_clk`` has a small tree of its own in the south arm.

The partition's SRAM clock pins run 0.9 ns ahead of its flops
(``LBF_MACRO_CLOCK_EARLY``). The tree builder balanced them against the flops
with delay chains, and after routing they arrived 1.1 ns late (run f5). The
SRAM needs its inputs held 0.98 ns after its clock at the slow corner, so
every input then needed hold buffers, and its read path (5.15 ns clock to
output, 7.52 ns period) lost the same 1.1 ns. Each SRAM clock pin now has a
buffer (``sg13g2_buf_16``) of its own, fed from the register tree where the
clock arrives 1.05 ns before the flops' mean, which leaves about 0.15 ns for
the buffer itself. The margins that follow:

- hold at the SRAM inputs: the 0.9 ns lead leaves 0.08 ns of the 0.98 ns
  hold time to the launching flop's clock to output and its wire, so the
  port flops that stand beside the pins need a few hold buffers (sign-off
  hold met at every corner from run f7 on)
- setup at the SRAM inputs: about 5.2 ns, the 5.6 ns read at a 0.5 ns lead
  on the global route of run f6 less the further 0.4 ns (an estimate)
- setup of the flops that capture the read data: about 2.2 ns, the 1.8 ns of
  run f6 plus the same 0.4 ns (an estimate)

Scan
----

Each partition has 8 chains and the top has 8 chains of its own flops. Top
chain ``k`` runs from ``scan_in[k]`` through the top's segment ``k``, then
through chain ``k`` of ``u_group0`` to ``u_group3``, to ``scan_out[k]``. A
lockup latch sits at each join.

- The register-domain flops form their own segment of chain 7, joined to the
  core segment through a lockup latch.
- The chains of one level are balanced.
- A synchronizer's first stage is followed in the chain by its own second
  stage, so no chain and no segment ends on a first stage.
- Clock gates are forced on by ``scan_en`` or ``test_mode``, and in test mode
  the resets come straight from their pins.

Verification
------------

A cycle-accurate reference model and a self-checking testbench at the top are
written from the Interface specification alone, apart from the RTL. Every run
compares each output point, each AXI transfer and each register read with the
model.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Shows
   * - ``+test=workload``
     - the full-aperture workload with all 32 channels, one point every two
       cycles and memory latency from the controller model. It prints
       ``FIGURE point_interval_cycles`` (at most 2.0) and ``FIGURE
       missed_slots`` (0) and gives the activity for power.
   * - ``+test=samples``
     - one set per 8 cycles per group for over 1,024 cycles with
       ``smp_ready`` never low, every sample in memory once and in order,
       and the write turn passing to the next group with the four groups'
       sets taken in the same cycles
   * - ``+test=returns``
     - 16-beat returns back to back into one group, and the largest single
       step at the chosen depth, with no beat lost and no miss, and a jump of
       1,024 samples. Then points that jump within a fetched acquisition, each
       held to its refill bound and to its exact count of stall cycles, among
       them jumps after a point that hits, beside the last half, of one
       channel alone, and with halves fetched ahead in the same parity
   * - ``+test=merge``
     - a request for the block that moves to the issue register in that
       cycle, merges into open bursts, a full table, round robin
   * - ``+test=axi``
     - burst fields, read IDs returned out of order, random ready and valid
       delays, error responses setting ``ERR``
   * - ``+test=regs``
     - reset values, access types, write-clear, unlisted addresses, writes
       ignored while enabled
   * - ``+test=reset_core``
     - ``rst_n`` alone at its minimum length in mid-traffic from a random
       state and in each cycle of a register transfer, then an access in the
       first cycle after
   * - ``+test=reset_reg``
     - ``reg_rst_n`` alone in the same way, core traffic undisturbed, the
       interrupted write done fully or not at all
   * - ``+test=reset_both``
     - both resets together and overlapping at the minimum length
   * - ``+test=acq``
     - acquisitions back to back in alternating buffers, ``smp_ready`` low
       while the buffer is still read, a partial last block, points at and
       beyond the last sample, the line of ``+test=lines``, then that line
       with local channel 0 of each group three blocks ahead and the points a
       whole acquisition behind (each group's part of a block read once),
       three acquisitions of which the third returns to a block that the
       first left in the store, and the runs of ``+test=acqlen``,
       ``+test=whole``, ``+test=refetch`` and ``+test=ahead``
   * - ``+test=join``
     - the four index valids raised in different cycles, a miss in one
       group, no index dropped or combined
   * - ``+test=stream +seed=2``
     - a long random stream of steps, including backwards, with random
       memory latency
   * - ``+test=lines``
     - four acquisitions of 256 samples back to back with ``P = 4L``, the
       points 1,100 cycles behind the samples: no missed slot within an
       acquisition, the first point of each within the bound of the Interface
       specification, each group's part of a block read once
   * - ``+test=lag``
     - two acquisitions of 1,024 samples with the points a whole acquisition
       and 1,000 cycles behind, so that every block is readable long before
       it is needed, with the same checks
   * - ``+test=acqlen``
     - the line of ``+test=lines`` over two acquisitions of 261, 281, 523,
       535, 256 and 200 samples (``+len=`` runs one), with the same checks.
       At ``8k + 1`` blocks the last block of acquisition 0 is the only one
       of its row of eight, and at 8 and 7 blocks acquisition 0 stays whole
       in the store while more than 256 of its points remain
   * - ``+test=whole``
     - 256 samples and ``ACQ_POINTS`` of ``2^20``, with acquisition 0
       fetched and acquisition 1 written before the first point. Eight
       points 224 cycles apart alternate between blocks 7 and 0, and 48 more
       jump at random. Each is held to its refill bound and its exact stall
       cycles, and no group reads a block twice
   * - ``+test=refetch``
     - 256 samples and 24 points, so that the store gives the slots below
       the lowest leading block to acquisition 1. Points that go back below
       it, and the first point of acquisition 1 taken right behind the last
       of acquisition 0, are held to the bound after a fetch. It prints the
       worst ``leave - t - 2 ceil((n + 2) / 2)`` as ``FIGURE
       refetch_wait_after_fetch`` (bound 23) and ``FIGURE
       refetch_first_wait_after_fetch`` (bound 20)
   * - ``+test=ahead``
     - three acquisitions of 523 and of 835 samples back to back, the
       channels 0 to 2 samples apart, the points 1,150 and 1,200 cycles
       behind, due reads answered in address order, and the reads of
       acquisition 0's last block due 300 cycles late, still in time for the
       last points. The fetch ahead of block 0 of the next acquisition must
       not wait for them: the first point of each new acquisition leaves 12
       cycles after its slot, and no other point misses its slot

The last six runs are beyond the twelve of the sign-off bench, which must
stay within 40 seconds. ``+test=acq`` repeats ``+test=lines``,
``+test=acqlen``, ``+test=whole``, ``+test=refetch`` and ``+test=ahead``, and
``tb/run_bench.sh`` runs all but ``+test=lines`` after the twelve.

Other checks:

- The reference model fails a read of the next acquisition that the limit
  on fetches ahead in Memory reads forbids with ``lo`` at 0, that is a read
  of a block above ``7 - N`` while ``N`` is at most 8 and more than 256
  points of the current acquisition are still to be taken.
- ``tb/run_bench_depth16.sh`` builds the bench with ``WINDOW_DEPTH`` 16 and
  runs the jumps of ``+test=returns`` alone (``+test=window_jumps``).
- A short four-state simulation in Icarus shows that no control output is
  unknown from the first clock edge in reset.
- The merge and issue pipeline and the read-return protocol are model-checked
  in Murphi before their RTL. The models, what they leave out and their
  counterexamples are described in Protocol models.
- RTL assertions cover one merge decision per cycle, no merge into the moving
  entry, and that no group's point leaves the check stage unless all four
  groups hit.
- Mutants run from the first landing whose testbench passes, and coverage
  from RTL freeze. A surviving mutant gets a better test.
- A scan shift simulation goes through every chain.
