Interface specification
=======================

Zaurak-LBF takes 12-bit samples of 32 channels, writes them to external
memory over AXI4 in 64-byte channel blocks, fetches the blocks back ahead of
need, and produces one focal point of 32 interpolated 14-bit samples every two
cycles. This note gives what is seen at the ports and registers of the top
``lbf_top`` and of the partition ``lbf_group``. It is the reference for the
testbench and the reference model.

All ports are synchronous to ``clk`` except the register port, which is
synchronous to ``reg_clk``. Signals are active high unless the name ends in
``_n``. A valid/ready transfer happens in a cycle in which both are high. A
source never drops valid or changes its data before the transfer, and every
port of the block keeps that rule too.

Top ports
---------

Index ``g`` runs over the four channel groups. Global channel ``ch = 8g + c``
is local channel ``c`` of group ``g``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 133 MHz
   * - ``rst_n``
     - in
     - 1
     - core and AXI reset, asserted asynchronously, released through a synchronizer
   * - ``reg_clk``
     - in
     - 1
     - register clock, 33 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register-domain reset
   * - ``smp<g>_valid``, ``smp<g>_ready``
     - in, out
     - 1, 1
     - sample set handshake of group ``g``
   * - ``smp<g>_data``
     - in
     - 96
     - 8 samples, local channel ``c`` in bits ``12c+11:12c``, two's complement
   * - ``fidx<g>_valid``, ``fidx<g>_ready``
     - in, out
     - 1, 1
     - focal index handshake of group ``g``
   * - ``fidx<g>_delay``
     - in
     - 136
     - 8 delays, local channel ``c`` in bits ``17c+16:17c``: 13-bit sample number, then 4 fraction bits
   * - ``fout_valid``
     - out
     - 1
     - one focal point on ``fout_data`` in this cycle
   * - ``fout_data``
     - out
     - 448
     - 32 outputs, channel ``ch`` in bits ``14ch+13:14ch``, two's complement
   * - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``, ``m_axi_ar*``, ``m_axi_r*``
     - 
     - 
     - AXI4 master, see below
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - register request (four-phase) and write select
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - byte address and write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - acknowledge and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains

AXI4 signals: ``awid[7:0] awaddr[31:0] awlen[7:0] awsize[2:0] awburst[1:0]
awlock awcache[3:0] awprot[2:0] awqos[3:0] awvalid awready``, ``wdata[255:0]
wstrb[31:0] wlast wvalid wready``, ``bid[7:0] bresp[1:0] bvalid bready``, the
same set for ``ar``, and ``rid[7:0] rdata[255:0] rresp[1:0] rlast rvalid
rready``, all with the prefix ``m_axi_``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - every register on ``clk``: configuration, acquisition state, open
       bursts, pending table state, AXI channels, the core side of the
       register handshake
     - 24 cycles of ``clk`` and 6 cycles of ``reg_clk`` (200 ns)
   * - ``reg_rst_n``
     - the register side's request and acknowledge state and ``reg_rdata``;
       not the holding register of address and write data
     - 6 cycles of ``reg_clk`` and 24 cycles of ``clk`` (200 ns)

``reg_clk`` may stop between register accesses, with ``reg_req`` and
``reg_ack`` low. It runs during either reset.

Both resets are asserted asynchronously and released through two-flop
synchronizers in their own domain. The core reset is also seen by the register
side through a synchronizer of its own, and the register reset by the core
side, so each minimum length covers two stages in the other domain too.

``rst_n`` is the AXI interface's reset. It must be asserted together with the
memory controller's reset, and the block gives no guarantee for an AXI
transfer that is cut by a reset on one side alone.

While ``rst_n`` is low: ``smp<g>_ready``, ``fidx<g>_ready``, ``fout_valid``,
every AXI ``valid`` and ``ready`` output and ``reg_ack`` are 0. While
``reg_rst_n`` is low, ``reg_ack`` is 0. The register port never acknowledges
while either domain is in reset, so a request that is open when a reset starts
completes after both resets have ended. Core traffic is not affected by
``reg_rst_n``, and configuration keeps its value.

Outputs are defined (0 or 1) from the first ``clk`` edge with ``rst_n`` low,
for ``reg_ack`` and ``reg_rdata`` from the first ``reg_clk`` edge with
``reg_rst_n`` low.

Acquisitions
------------

An acquisition is ``L`` samples of every channel (``ACQ_SAMPLES``) and ``P``
focal points (``ACQ_POINTS``). Samples and points are counted from reset, so
sample set ``n`` of a group belongs to acquisition ``n / L`` and point ``p``
to acquisition ``p / P``. Acquisitions alternate between two memory buffers:
acquisition ``a`` uses buffer ``k = a mod 2``.

A focal index of acquisition ``a`` always means sample ``floor(d)`` of
acquisition ``a``. Its result is never taken from another acquisition.

Group ``g`` holds ``smp<g>_ready`` low while it would start an acquisition
``a`` whose buffer still serves acquisition ``a - 2``, that is, until every
point of ``a - 2`` has passed the select stage and group ``g`` holds every
beat that it asked for ``a - 2``.

Samples
-------

A group takes at most one sample set every two cycles. The sustained rate in
use is one set per 8 cycles. ``smp<g>_ready`` is registered. It is low in the
cycle after a take, in reset, while ``CTRL.ENABLE`` is 0, while the buffer
rule above holds, and while the write packer's staging memory has no free
burst slot. At one set per 8 cycles the staging memory never
fills while the memory controller takes the write bursts at their average
rate (one burst every 8 cycles, no beat kept waiting over 64 cycles) and
returns each write response within 128 cycles of its last beat.

Every sample is written to memory exactly once. Block ``b`` of channel ``ch``
in acquisition ``a`` holds samples ``32b`` to ``32b + 31`` and lies at

``BASE_ADDR + k * 0x80000 + (b * 32 + ch) * 64``.

Sample ``j`` of the block is bits ``16(j mod 16)+15:16(j mod 16)`` of write
beat ``j / 16``, sign-extended to 16 bits. The last block of an acquisition
whose ``L`` is not a multiple of 32 is padded with zero samples and written
like any other.

Write bursts: ``awlen`` 1, ``awsize`` 5, ``awburst`` INCR, ``awid`` 0,
``awlock`` 0, ``awcache`` 0011, ``awprot`` 000, ``awqos`` 0, ``wstrb`` all
ones. Each group's bursts are issued in the order in which it finished them, and
the groups take turns (round robin) at burst boundaries. After a burst of group
``g`` the next burst comes from the first group in the order ``g + 1``,
``g + 2``, ``g + 3``, ``g`` (modulo 4) that has one ready, that is, whose
first beat is offered in the cycle in which the last beat of the burst before
is taken. This holds also when no group had a burst ready for a while in
between. A group whose next burst is still being read from its staging memory
then waits a turn. Write data follows
the order of the addresses, so every sample of a channel reaches memory in
order. ``awvalid`` may precede or follow the first
``wvalid``. At most 16 writes are outstanding.

A block is readable once its write response has returned. An error response
(``bresp`` SLVERR or DECERR) still makes the block readable and sets
``ERR.WRITE``.

Focal indices and points
------------------------

The four groups' indices of one point are taken in the same cycle.
``fidx<g>_ready`` is the same registered signal for all groups. Points are
taken and leave the check stage only in slot cycles, which are every other
cycle, so between two core resets every take falls on a cycle of one parity and
every ``fout_valid`` on a cycle of the other. ``fidx<g>_ready`` is high for a
single slot cycle, the first one that follows a cycle in which all four ``fidx<g>_valid``
were high, provided that the point pipeline has room. Because the ready is
registered, room is judged in the cycle before the slot: there is none when,
in that cycle, a point waits in the check stage with another point queued
behind it. The point
is taken in that cycle. The fastest rate is one point every two cycles. A source
that raises valid late only delays the point; indices of different points are
never combined.

For each channel the index ``d`` has integer part ``f = floor(d)`` and fraction
``q = d mod 1`` in sixteenths. With ``x(s)`` the sign-extended sample ``s``
of the point's acquisition and ``L`` its length:

- if ``f < L - 1``: ``x0 = x(f)``, ``x1 = x(f + 1)``
- otherwise: ``x0 = x1 = x(L - 1)``

The output is ``(16 x0 + q (x1 - x0) + 2) >>> 2``, a 14-bit two's
complement number (round half up).

A point is taken into a check stage. All four groups must hold every sample
that it needs in their active windows before it moves on, and then all four
move together. The 32 outputs of a point always leave together, with
``fout_valid`` high for one cycle, and points leave in the order in which they
were taken. ``fout_valid`` is never high in two consecutive cycles, also when
points leave after a miss. With no miss the output appears five cycles after
the take: the take is cycle 1 and ``fout_valid`` is high in cycle 6, that is,
the result is registered at the end of cycle 5. A point that waits shifts the
points behind it by whole slots: a point taken while the point before it had
not yet left the check stage leaves one slot (two cycles) after that point.

A point waits in the check stage while any group lacks a sample (a miss). The
block then takes no new point, and each such cycle increments
``STALL_CYCLES``. Missed output slots are counted from the first output after
a core reset.

Active window and largest index step
------------------------------------

Each channel's window holds two aligned halves of ``WINDOW_DEPTH / 2``
samples. ``WINDOW_DEPTH`` is 8 or 16. A point hits in a channel when both
samples that it needs lie in the window. With the blocks in the fetched-burst
store:

- A single step of at most ``WINDOW_DEPTH / 4 - 1`` samples between
  consecutive points of a channel never misses when the channel's points of
  the 12 cycles before it lie in one aligned half (``floor(f / (WINDOW_DEPTH
  / 2))`` equal). The refill request is registered before it reaches the
  store, which costs the other half of the window's reach.
- Indices that rise by at most 0.5 sample per point in all eight channels of
  a group never miss. Up to one sample per point never misses while at most
  four channels of a group cross a half boundary at the same point; with all
  eight aligned, one point in four then waits up to two slots.

The design uses ``WINDOW_DEPTH`` 8, so the largest single step is 1 sample.

Indices may go backwards; such a point misses until the window has been
reloaded.

Refill after a jump
-------------------

After a core reset, and until a point is taken, every channel fetches blocks 0
to 7 of the first acquisition as they become readable, and after a change of
acquisition it does the same for the new one. An acquisition of at most 256
samples (eight blocks) then stays whole in the fetched-burst store while more
than 256 of its points remain to be taken, so a point that jumps waits only
for the window halves that it lacks. From the point at which at most 256
remain (from the first when ``ACQ_POINTS`` is 256 or less), the store keeps
only the blocks from the group's lowest leading block on and takes the slots
below it for the next acquisition (see Memory reads), so that acquisitions
back to back keep their rate, and a point that goes back below that block
waits for a fetch (bound below). A channel's leading point is the point in the
check stage, or in the index stage while the check stage is empty, and else the
last point that left.

In a longer acquisition a channel fetches only the blocks from its leading point's block to
seven blocks beyond it (from block 0 while no point of the acquisition has
reached the block), so after a point taken before any sample, or after a
change of acquisition, a later point in a lower block waits for a fetch, and a
group reads such a block once for each set of its channels that asks.

Half ``h`` of a channel holds samples ``h WINDOW_DEPTH / 2`` to ``(h + 1)
WINDOW_DEPTH / 2 - 1``, and the window holds one half of even and one of odd
``h``. A point needs the halves of its two taps after the clamp (``x0`` and
``x1`` above). When both taps lie in one half ``h`` below the half of sample
``L - 1``, the window also fetches half ``h + 1`` and keeps it unless a later
point needs another half of that parity. This fetch is asked for while the
point is in the index stage and stands until the store takes it, also after
the point has left, but never later than 3 cycles after the point's
``fout_valid``. A change of acquisition drops it.

Each group refills one half of each parity a cycle. Let ``n`` be the largest
number of channels of one group that lack a half of one parity. A point that
is taken at least 24 cycles after the point before it left (``fout_valid``)
leaves 5 cycles after its take when ``n`` is 0, and otherwise at most
``5 + 2 ceil((n + 2) / 2)`` cycles after it (9 cycles for one half, 15 for all
eight channels of a group). A refill is asked for while the point is in the
index stage, registered and granted in the next cycle, read from the store in
the cycle after, and serves the hit check one cycle later, so the last of ``n``
refills of one parity serves it ``n + 2`` cycles after the index stage. The
point then leaves in the next slot cycle. The hit is registered, so such a
point adds exactly ``n + 2`` to ``STALL_CYCLES``, and nothing when ``n`` is 0.

At ``WINDOW_DEPTH`` 16 a refill reads both macros, so a group refills one half
a cycle and ``n`` counts the halves of both parities that its channels lack.

At a change of acquisition every window is emptied and its standing fetch
dropped, and the first point of
the new acquisition refills its halves in the same way. The read side
switches two cycles after the last point of the old acquisition has left the
check stage, later only while a fetch of the old acquisition is still out or a
request for one is under way. When the blocks that the first point needs were
fetched ahead (see Memory reads) and their last beat was taken at least 18
cycles before its slot, it leaves at most ``2 + 2 ceil((n + 2) / 2)`` cycles
after its slot, where its slot is the cycle in which it would leave
with no miss. Every channel lacks at least one half, so that point never
leaves in its slot.

A block that a point needs and that the store lacks is fetched as above. Let
``t`` be the cycle in which the last beat of the last read burst of the
blocks that the point needs is taken at the pins (``m_axi_rvalid`` and
``m_axi_rready`` high). The first point of an acquisition then leaves at most
``2 + 2 ceil((n + 2) / 2)`` cycles after the later of its slot and cycle
``t + 18``, and any other point that is taken at least 24 cycles after the
point before it left leaves at most ``5 + 2 ceil((n + 2) / 2)`` cycles after
the later of its take and cycle ``t + 18``.

Memory reads
------------

A group requests only readable blocks of its read acquisition and, ahead of
its switch, blocks of the next acquisition from block 0 on. An acquisition has
``N = ceil(L / 32)`` blocks, and block ``b`` of acquisition ``a`` takes store
slot ``(b + a N) mod 8``, so the blocks of consecutive acquisitions take the
slots in turn. Let ``lo`` be the lowest leading block of the group's channels
when ``N`` is above 8 or at most 256 points of the read acquisition remain to
be taken, and 0 otherwise. Block ``j`` of the next
acquisition is fetched ahead only while ``(N - lo) + j <= 7``, so that it
takes a slot that no block of the read acquisition from ``lo`` on uses, and
once the last point of the read acquisition has passed the select stage
blocks 0 to 7 may all be fetched. A channel asks for a block of the next
acquisition only when it wants no block of the read acquisition, and for block
``j`` only while it has no fetch of block ``j`` of the read acquisition out,
since a returned beat names only its block.

A channel asks for a block more than one beyond its leading point's block only
once the block lies within seven blocks of the lowest leading block of its
group. Each request is for the lowest block that a channel of the group lacks
(the read acquisition's before the next's) and names every channel whose
lowest lacking block it is. While the store slot of one of those channels
still waits for another block, the request waits, so the channels that lack
a block ask for it in one request. While the indices of a group rise and its
channels stay within six blocks of each other, the group therefore asks for
each block of an acquisition once.

The requests go to one scheduler at the top, which holds up to 16 open bursts.
Each open burst is one block of one buffer with the set of channels that need
it. A request for a block that an open burst holds is merged into that burst.

Read bursts: ``arid`` is the pending-table entry, ``araddr`` is
``BASE_ADDR + k * 0x80000 + b * 2048 + 512 glo``, where ``glo`` is the lowest
group with a channel in the burst, ``arlen`` is ``16 (ghi - glo + 1) - 1`` with
``ghi`` the highest such group, and ``arsize`` 5, ``arburst`` INCR, ``arlock``
0, ``arcache`` 0011, ``arprot`` 000, ``arqos`` 0. Beat ``i`` carries half
``i mod 2`` of local channel ``(i / 2) mod 8`` of group ``glo + i / 16``.
Beats of channels that did not ask are dropped.

Of the open bursts, the one with the smallest deadline is issued first, ties
going to the lowest entry. The deadline is the block number, or 255 for a
block of the next acquisition, and a merge keeps the deadline of the request
that opened the burst. The memory controller may return
different IDs in any order, but the beats of one burst must arrive together:
the block does not accept read data interleaving. A read error response sets
``ERR.READ`` and its data is used as returned.

``m_axi_rready`` is registered. Beats land in capture flops at the pins and
then in a three-entry slice, and ``m_axi_rready`` falls early enough that the
slice never overflows. Beats wait in the slice while the group that the next
beat goes to can take no beat, so the slice fills and ``m_axi_rready`` falls. A group takes at most one beat every two cycles.

While no point is in the block (every point taken has left on ``fout_valid``,
at least 4 cycles before), no window refill holds the returns back.
A group then takes a beat of a channel
that asked every three cycles, because its ready is registered, and a beat of a
channel that did not ask is dropped in one cycle. The first beat for the next
group of a burst is passed on in the cycle after the last beat for the group
before it, so each group's part of a burst takes 46 cycles. The pin stage and
the slices take the first beats of a burst at one a cycle, which saves 9 cycles
once. A burst that returns while no point is in the block, whose beats the
memory offers with no gap, and whose first beat comes at least 36 cycles after
the last beat of the burst before, therefore has its last beat taken at the
pins at most ``46 n - 9`` cycles after its first, where ``n`` is the number of
groups that it spans. The bound is met exactly when every channel asked.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two groups request one block of one buffer
     - one burst; the second request is merged into the first's open burst if
       that burst has not been chosen for issue, else a new burst is opened
   * - a request for the block of the burst that is being issued
     - a new open burst is allocated for it; it is never merged into the
       departing burst
   * - a request for a block while the table is full
     - the group waits, even when the request would merge; the order of
       requests between groups is round robin
   * - a request while the AR channel or the next ID is busy
     - a burst is chosen only when the issue register will be free, so the
       open bursts keep taking merges meanwhile. IDs are taken in increasing
       order, so a busy next ID holds the issue. While ``m_axi_arready`` is
       low, up to five chosen bursts wait outside the open bursts (the issue
       register and four AR slice entries), and later requests merge
   * - a write and a read of one block
     - a group reads a block only after its write response, and writes its
       buffer again only once it holds every beat that it asked for. A
       burst's beats that a group drops may read addresses that it is
       writing again. Memory may return either value, and the beats are
       dropped
   * - a register write during traffic
     - ``CTRL`` takes effect in the next cycle; a write to ``BASE_ADDR``,
       ``ACQ_SAMPLES`` or ``ACQ_POINTS`` while ``CTRL.ENABLE`` is 1 is
       acknowledged and ignored
   * - several read-return beats for one group
     - in the order of the AXI read data, one every two cycles at most
   * - a write to ``STALL_CYCLES`` or ``POINTS_OUT`` in a cycle with a stall or
       an output
     - the register is cleared first and the event is counted, so it reads 1
   * - a write to ``ERR`` in the cycle of an error response
     - the new error's bit stays set
   * - a read of a counter, ``ERR`` or ``STATUS`` during traffic
     - the value in one core cycle between the rise of ``reg_req`` and the rise
       of ``reg_ack``
   * - ``BASE_ADDR`` written while ``CTRL.ENABLE`` is 0 and bursts are still
       queued
     - a burst whose address handshake is still to come may use either base, so
       the master writes ``BASE_ADDR`` only once every write response and every
       read has returned
   * - ``ACQ_SAMPLES`` or ``ACQ_POINTS`` written after samples or points were
       taken
     - not defined, since the counts from reset do not restart. They are
       written after a core reset and before ``CTRL.ENABLE`` is first set

Registers
---------

Registers are 32 bits wide at word addresses. An access to an address that is
not listed is acknowledged, a write has no effect and a read returns 0.
Bits outside the fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C424601
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: take samples and points
   * - 0x0008
     - ``BASE_ADDR``
     - RW
     - 0
     - bits 31:20 of the buffers' base; bits 19:0 read 0
   * - 0x000C
     - ``ACQ_SAMPLES``
     - RW
     - 0x1FFF
     - bits 12:0: samples per channel per acquisition, minus one
   * - 0x0010
     - ``ACQ_POINTS``
     - RW
     - 0xFFFFF
     - bits 19:0: points per acquisition, minus one
   * - 0x0014
     - ``STATUS``
     - RO
     - 0
     - bits 1:0 acquisition whose write responses group 0 is still
       receiving (modulo 4), which steps when the last response of an
       acquisition returns. Bits 5:4 acquisition being read (modulo 4). Bit 8
       the buffer rule of Acquisitions holds some group, whether or not a set
       is offered
   * - 0x0018
     - ``STALL_CYCLES``
     - RO, write clears
     - 0
     - cycles in which the point in the check stage lacks a sample in some
       group (saturates)
   * - 0x001C
     - ``POINTS_OUT``
     - RO, write clears
     - 0
     - points output
   * - 0x0020
     - ``ERR``
     - RO, write clears
     - 0
     - bit 0 ``WRITE``, bit 1 ``READ``: an error response was seen

Register access
---------------

The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata``, then raises
``reg_req``, and holds all four until ``reg_ack`` is high. It then lowers
``reg_req``, and ``reg_ack`` falls. For a read, ``reg_rdata`` is valid while
``reg_ack`` is high. ``reg_rdata`` changes only in the ``reg_clk`` cycle in
which ``reg_ack`` rises, also for a write, and is 0 while ``reg_rst_n`` is low.
Both change just after a ``reg_clk`` edge, apart from the fall of ``reg_ack``
when ``rst_n`` is asserted, so the master samples them at the edge. The access
itself is done in the core domain, so an access takes a few cycles of both
clocks. A write is done exactly once; it is
never torn by a reset of either domain. A write that a reset of the register
domain interrupts is done either fully or not at all, and the master repeats
it after the reset.

Partition ports
---------------

The partition ``lbf_group`` sees ``clk`` only. Its ``rst_n`` is the top's
synchronized core reset. Ports that only connect the partition to the top:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fidx_take``
     - in
     - 1
     - take the point on ``fidx_delay`` in this cycle
   * - ``fidx_hit``
     - out
     - 1
     - registered: the point in the check stage hits in all eight channels
   * - ``fidx_adv``
     - in
     - 1
     - all four groups hit: the point leaves the check stage in this cycle
   * - ``fout_valid``, ``fout_data``
     - out
     - 1, 112
     - output point, eight channels
   * - ``freq_valid``, ``freq_ready``
     - out, in
     - 1, 1
     - fetch request
   * - ``freq_buf``, ``freq_block``, ``freq_mask``, ``freq_deadline``
     - out
     - 1, 8, 8, 8
     - buffer, block, local channels that need it, deadline
   * - ``rret_valid``, ``rret_ready``
     - in, out
     - 1, 1
     - read-return beat for this group; ``rret_ready`` is registered
   * - ``rret_chan``, ``rret_half``, ``rret_block``, ``rret_data``
     - in
     - 3, 1, 8, 256
     - local channel, half of the block, block, 16 samples
   * - ``wbst_valid``, ``wbst_ready``, ``wbst_last``
     - out, in, out
     - 1, 1, 1
     - write-burst beat; ``wbst_last`` marks the second beat
   * - ``wbst_buf``, ``wbst_block``, ``wbst_chan``, ``wbst_data``
     - out
     - 1, 8, 3, 256
     - buffer, block, local channel, 16 samples
   * - ``wdone_valid``
     - in
     - 1
     - one write response for this group, in issue order
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan, as at the top; chain ``k`` of the partition is part of top
       chain ``k``
   * - ``cfg_enable``, ``cfg_samples_m1``, ``cfg_points_m1``
     - in
     - 1, 13, 20
     - configuration
   * - ``sts_wr_acq``, ``sts_rd_acq``, ``sts_smp_wait``
     - out
     - 2, 2, 1
     - acquisition whose write responses the group is still receiving
       (modulo 4, steps when the last response of an acquisition returns),
       acquisition read, the buffer rule holding the group

The partition's ``smp_*`` and ``fidx_delay`` ports connect straight to the top
ports of its group. A point is taken by all groups when ``fidx_take`` is high,
and ``fidx_take`` is the top's ``fidx<g>_ready``.
