Design review
=============

The plan was reviewed twice, each time by working concrete cases through it.
Every finding of the two reviews was fixed, and the Design plan and the
Interface specification carry the result. Later findings that changed the
architecture are listed after the reviews, and the open findings on the
partition's macro placement and its focal registers close the document.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fetch returns a group's 16 beats back to back, but the store writes
       128 bits a cycle and needs 32 cycles. Half the beats are lost and the
       windows get no refills meanwhile.
     - high
     - ``rret_ready`` per group, two-beat input buffer, ``m_axi_rready`` held
       low for a group that is not ready, one beat every two cycles at most,
       refill reads win. The store's port schedule and the largest step per
       depth are derived.
     - ``+test=returns``, ``+test=workload`` with 0 missed slots
   * - R2
     - Masked writes of single samples keep the staging port busy in every
       cycle, and the drain then needs 320 of 256 cycles.
     - high
     - Four sets are collected per channel in flops and written as full
       words, 128 of 256 port cycles.
     - ``+test=samples``
   * - R3
     - A request merges into an open burst in the cycle that burst issues.
       Its channels are never fetched and every group stops.
     - high
     - The burst to issue moves to an issue register first, and the merge
       does not compare with it. A late request allocates a new entry.
     - Murphi scheduler model, ``+test=merge``
   * - R4
     - The core reset alone cuts a write burst after its first beat, and old
       read IDs return into a cleared pending table.
     - high
     - ``rst_n`` is the AXI reset and is asserted together with the memory
       controller's. The testbench's memory model resets with it. Each
       reset's minimum length is given.
     - ``+test=reset_core``, ``+test=reset_both``
   * - R5
     - A reset of one domain during a register write clears the
       configuration just before the core samples it, or leaves the two
       sides with different values.
     - medium
     - Configuration lives only in the core domain, written when a handshake
       completes and read back from there. The holding register is not on
       ``reg_rst_n``. No acknowledge while either domain is in reset.
     - ``+test=reset_reg``, ``+test=reset_core``
   * - R6
     - A partition height of 0.42 um plus a multiple of 1.68 um puts the
       reserved Metal5 tracks of a mirrored copy off the top's reserved
       tracks.
     - high
     - Partition height a multiple of 1.68 um, origins on 1.68 um in y.
     - rule report on the routed top, floorplan check in every orientation
   * - R7
     - With 3.78 um rows every fourth Metal1 rail lies under a reserved
       track and cannot reach the grid without breaking the track.
     - high
     - Metal2 connectors at each TopMetal1 strap join such a rail to the
       same-net rails above and below. The grid script checks every rail.
     - sign-off grid and IR checks, rule report, grid check seen to fail
       with a connector removed
   * - R8
     - The spine and arms are about 2.6 mm2 for 0.54 mm2 of content, far
       wider than a 50 um channel.
     - medium
     - Each top region gets its units, the spine's height is set by the
       near-square outline, and each region's density is stated.
     - floorplan check of region contents and channel widths

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Nothing separates one acquisition from the next, so old samples in
       memory can be output as new ones.
     - high
     - ``ACQ_SAMPLES`` and ``ACQ_POINTS`` registers, acquisitions counted
       from reset in two alternating buffers. ``smp_ready`` stays low while
       the next buffer is still read, and the read side switches only after
       its last point and its outstanding fetches.
     - ``+test=acq``
   * - S2
     - A request that merges in the cycle in which its open burst moves to
       the issue register is lost.
     - high
     - The chosen entry is registered first, and in the cycle that moves it
       the entry is left out of the merge compare.
     - Murphi scheduler model, ``+test=merge``, RTL assertion
   * - S3
     - The common registered ready drops focal indices when the four valids
       do not rise together.
     - high
     - Ready rises for one cycle only after all four valids were seen high
       with ready low, and the point is taken in that cycle.
     - ``+test=join``
   * - S4
     - A window miss found after the take lets the groups that hit run
       ahead of the group that missed.
     - high
     - Each group registers its hit, the top combines the four into
       ``fidx_adv``, and all groups hold or advance together. A second
       index register keeps the point taken meanwhile.
     - ``+test=join``, ``+test=returns``, RTL assertion of the hit path
   * - S5
     - Focal points near the end of the recorded samples wait for samples
       that are never written.
     - high
     - The partial last block is padded and written. A point at or beyond
       the last sample uses that sample for both inputs and needs only it.
     - ``+test=acq``

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - After a miss, points leave the check stage in consecutive cycles, so
       outputs come one cycle apart. A full-rate stream that waits once never
       recovers its latency.
     - high
     - Points are taken and leave the check stage only in slot cycles, so a
       wait shifts later points by whole slots and no slot is lost after the
       first output.
     - ``+test=join``, ``+test=returns``, ``+test=workload``
   * - L2
     - The staging claim and the largest single step given at first did not
       hold for the RTL. The registered refill request costs half of the
       window's reach.
     - medium
     - Staging and window step corrected in the Interface specification.
       The largest single step is ``WINDOW_DEPTH / 4 - 1``.
     - ``+test=returns``
   * - L3
     - A burst that spans a group which did not ask can read addresses that
       this group is writing (Murphi message model, counterexample at 3
       groups).
     - medium
     - Allowed and specified. Memory may return either value and the beats
       of that group are dropped.
     - ``+test=merge`` with its monitor of reads and writes in flight
   * - L4
     - The register side sees the core reset through a plain two-flop
       synchronizer, so ``reg_ack`` can be 1 for two ``reg_clk`` edges while
       ``rst_n`` is low.
     - medium
     - The register side's view of the core reset is a reset synchronizer,
       asserted asynchronously, so ``reg_ack`` is 0 while ``rst_n`` is low.
     - ``+test=reset_core``
   * - L5
     - Every AXI channel crosses the 1.2 mm north arm in one cycle through
       logic: the write arbiter's multiplexer into the W slice missed setup
       by 2.03 ns and the scheduler into the AR slice by 1.63 ns (run t6).
     - high
     - A second two-entry slice on AW, W, AR and R stands in the spine
       beside its unit, so each arm crossing runs flop to flop. Each of
       these channels takes one more cycle.
     - the twelve bench runs at both levels; run t8 timing
   * - L6
     - The pending-table macros beside the spine centre took a third of the
       spine's height where the west partitions' memory buses pass, and
       global routing overflowed there (2,751 after 10 iterations, run t6).
     - high
     - The macros stand at the spine's east end, with their output register
       in the channel between them.
     - run t7 global routing (135, all at the AXI pins), run t8
   * - L7
     - Samples a whole acquisition ahead of the points (``ACQ_SAMPLES``
       2047, full-aperture profile). Every channel asked for each block of
       its eight as soon as it was readable, and the channels of a group
       cross a block boundary at different points, so each asked alone. A
       burst returns all eight channels of a group, so a group's part of a
       block was read up to nine times, reads reached 25 bytes a cycle and
       1,866 to 2,111 of 16,384 points missed their slot.
     - high
     - A block more than one beyond a channel's window is asked for only
       once it lies within seven blocks of the lowest window of the group,
       so the channels of a group ask for it in one request.
     - ``+test=lag`` (each group's part of a block read once, no missed
       slot)
   * - L8
     - Acquisitions back to back with ``P = 4L``. Nothing of the next
       acquisition was fetched before the read side's switch, which waited
       for the last point, so the first point of each acquisition waited 370
       to 410 cycles for a four-group burst. The points fell that far behind
       per acquisition, into the case of L7, until the buffer rule held
       ``smp_ready`` low.
     - high
     - Blocks 0 to 7 of the next acquisition are fetched ahead into the
       store slots that the read acquisition no longer needs, with the
       latest deadline, and keep their slots through the switch. The switch
       follows the last point by two cycles and clears only the old
       acquisition's slots.
     - ``+test=acq`` (its last part, as ``+test=lines``), ``+test=lag``,
       Murphi message model
   * - L9
     - After the fix of L8 the first point of an acquisition still finds
       every window empty and waits for its halves as after a jump, 12
       cycles at every change in ``+test=lines`` and ``+test=lag``. With ``P = 4L`` the points fall that far
       behind per acquisition. Once they trail the samples by a whole
       acquisition the buffer rule holds ``smp_ready`` low, after about 70
       acquisitions of 256 samples that start 1,100 cycles behind.
     - medium
     - Open. A refill serves a hit check three cycles after it is asked for,
       and a point's indices arrive one cycle before its first check, so a
       point that needs a half that no earlier point used cannot leave in
       its slot. A fix needs slack in the point rate between acquisitions
       or a longer hit path, which the requirements rule out.
     - ``+test=acq`` (``FIGURE acq_lines_change_wait_cycles``)
   * - L10
     - Block ``b`` of every acquisition took store slot ``b mod 8``, and the
       next acquisition could take a slot only where no block of the read
       acquisition from the group's lowest window on used it. With
       ``ceil(L / 32) = 8k + 1`` the last block kept slot 0 until the switch,
       so block 0 of the next acquisition was fetched after it and the first
       point waited for a four-group burst: 278 to 510 cycles after its slot
       for ``L`` of 261, 281, 523 and 535 with ``P = 4L``.
     - high
     - Block ``b`` of acquisition ``a`` takes slot ``(b + a N) mod 8``, so
       the slots are taken in turn across acquisitions, and a returned beat
       finds its slot through the slot state. The first point leaves 12
       cycles after its slot at every length tried.
     - ``+test=acqlen`` (in ``+test=acq``)
   * - L11
     - The fix of L8 gave the next acquisition every slot below the group's
       lowest window once that window reached the last block's row, which
       for ``L <= 256`` is at once. A point that went back in such an
       acquisition waited for its block to be fetched again, up to 4,553
       cycles after its take. A channel whose slot waited for a block of the
       next acquisition asked for its own block alone once that slot landed,
       so a group read one block eight times.
     - medium
     - The store keeps an acquisition of at most eight blocks whole while
       more than 256 of its points remain, and longer ones from the lowest
       window on. A request waits while a channel that lacks its block has a
       slot that waits for another block, so the channels ask together.
     - ``+test=whole``, ``+test=refetch`` (in ``+test=acq``), message
       model slot checks
   * - L12
     - The fix of L10 let a channel ask for no block of the next acquisition
       while any fetch of the read acquisition was out for it. Near the end
       of an acquisition each group then asked for block 0 of the next only
       once its own beats of the last block had landed, and the first point
       of the new acquisition waited for that late burst: 102 to 146 cycles
       after its slot where the last block's reads came late.
     - medium
     - A request for block ``j`` of the next acquisition waits only while
       the channel's slot for block ``j`` of the read acquisition waits,
       which is all that one slot per block number needs. The first point
       leaves 12 cycles after its slot in those runs.
     - ``+test=ahead`` (in ``+test=acq``), message model slot checks

Partition macro placement
~~~~~~~~~~~~~~~~~~~~~~~~~

Run f6r places the two fetched-burst macros side by side on the north edge
and the staging macro in the middle at y = 299.04 um, facing the partition
pins. Each macro's port flops are moved under its pins after global placement,
and the SRAM clock pins are tapped ahead of the flops. Run f5 stacked the three
macros in one column at the east end of the north edge. The
global-routing database of each run was read in OpenROAD with the global route's
parasitics, at the slow corner unless a fast figure is given, and the
SRAM nets were drawn as flight lines (``make image-flight-lines``). A bright line runs
from an SRAM pin to a cell on its net, and a dim line from a port flop's other
side, through buffers, to the logic it meets.

.. figure:: ../runs/lbf_group_sram_nets_f5.png

   SRAM nets of run f5 on its global-routing database.

.. figure:: ../runs/lbf_group_sram_nets_f6r.png

   SRAM nets of run f6r on its global-routing database.

Run f6r has no detailed route and no sign-off yet, so every f6r figure is an
estimate. Note that on its refill path run f5 read +0.64 ns on the global route
and -2.52 ns at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Global route, slow corner
     - f5
     - f6r
   * - SRAM clock pins against the flops' mean arrival (ns)
     - 0.29 to 0.94 later
     - 0.55 earlier
   * - SRAM read into the refill flops, slack (ns)
     - +0.013
     - +1.875
   * - clock-to-output on that path (ns)
     - 5.77
     - 5.46
   * - refill flop to its loads, mean flight line, port 0 and 1 (um)
     - 586 and 461
     - 629 and 751
   * - refill tree wire per bit, mean and largest (fF)
     - 448 and 793
     - 385 and 712
   * - largest single net in a refill tree (fF)
     - 412
     - 414
   * - refill flop to the select register, slack (ns)
     - +0.639
     - +2.066
   * - refill claim to the macro address flops, slack (ns)
     - +0.429
     - +0.004
   * - nets into the write-data and address flops, mean and largest (fF)
     - 27 and 138
     - 107 and 200
   * - worst hold into an SRAM pin, slow and fast (ns)
     - +0.215 and +0.045
     - +0.075 and +0.057
   * - SRAM pin connections through a hold buffer
     - 124 of 420
     - 193 of 441
   * - staging macro output nets, mean and largest (fF)
     - 205 and 371
     - 25 and 129
   * - sample pin to its first flop, mean (um)
     - 524
     - 177
   * - focal index inputs, worst setup (ns)
     - +0.086
     - -0.066
   * - scan outputs, worst setup (ns)
     - +1.131
     - +0.383
   * - partition, worst setup (ns)
     - -0.159
     - -0.066

Three paths gained and show no risk:

- The SRAM read path gained 1.86 ns from the early clock and the short output
  nets.
- On the sample path the staging output register feeds the beat assembly with
  +4.76 ns, and the write-burst outputs leave with +2.22 ns (f5: +1.53 ns).
- Returned beats reach the input buffer over 165 um on average (f5: 214 um),
  and ``rret_valid`` meets the buffer's clock gates with +0.377 ns (f5: +0.292
  ns).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Each of the 128 refill bits is captured under its macro pin on the
       north edge and fans out to all eight windows, which lie in one band
       from x = 218 to 1,409 um. The broadcast is as wide as in f5 (lines up
       to 1,564 um, trees up to 712 fF, one net of 414 fF), and these nets
       failed f5's sign-off by 2.52 ns.
     - high
     - Open. Proposed: a second capture flop per refill bit, each copy next
       to one group of four windows. The read path's 1.9 ns of slack pays for
       the longer output net, and the change needs an RTL reason under the
       freeze. Placing each window half beside the macro that refills it is
       the alternative.
     - sign-off setup and capacitance of a routed run, not run yet
   * - M2
     - The refill claim reaches the macro address flops with +0.004 ns. The
       arbitration cells stand in the middle of the die (x = 636 to 1,036 um,
       y = 550 to 603 um), and the address flops of the two macros now stand
       at both ends of the north edge, 1 mm apart. A ``sg13g2_nand3_1`` drives
       156 fF over about 870 um into ``u_store.mem_addr[9]`` at 2.12 ns slew.
     - high
     - Timing-driven global placement in run f7. The loop is still the worst
       path at sign-off (-0.520 ns into ``g_window[1].u_window.refill_claim[1]``),
       so it stays open. Moving the arbitration towards one macro lengthens
       the grant's way back to the windows (claim to tag +0.707 ns).
     - sign-off setup of run f7
   * - M3
     - The word multiplexer of the beat writes stays beside the return
       buffer at the south edge, and the write-data flops now stand under the
       pins on the north edge. Each bit crosses the die behind one
       ``sg13g2_a22oi_1`` (1,378 um on average for port 0, round the staging
       macro, and 984 um for port 1), with slews up to 2.63 ns against the
       2.51 ns limit at ``u_store.mem_wdata[82]``. Setup has +1.18 ns.
     - medium
     - The repairs split nets at 800 um and keep a fifth of the slew and
       capacitance limits (run f7). Sign-off of f7 finds no pin over its slew
       limit and one over its capacitance limit.
     - slew and capacitance checks at sign-off, run f7
   * - M4
     - The clock step of f6r logged a tap chosen by tree depth ("depth 8 of
       15"), which the committed macro clock script cannot print. The
       committed script chooses by arrival and aims 0.65 ns ahead of the
       flops' mean. It has not run, so the 0.55 ns lead belongs to another
       version.
     - medium
     - Run again with the committed script in f6 (taps at 1.42 to 1.54 ns
       against the flops' mean of 2.13 ns) and f7.
     - the clock step's logs of f6 and f7
   * - M5
     - The port flops now stand next to the pins, so their data arrives early,
       and a lead of 0.55 ns at slow (about 0.18 ns at fast) does not cover the
       macro's hold time of 0.975 ns at slow. Hold into the SRAM pins still
       rests on 193 hold buffers.
     - low
     - A lead of 0.9 ns in run f7. Hold meets at every corner at sign-off
       (+0.009 ns at fast); the global route's repair still put in 79 hold
       buffers.
     - sign-off hold of run f7
   * - M6
     - The four rows under each macro's halo take its port flops, their tie
       cells, the hold buffers and the macro clock buffer. On the
       global-routing database 48 port flops lie outside the 24 um that the
       floorplan check allows, up to 49 um from their pins. The check reads
       only the global placement, where f6r passes.
     - low
     - Open. Proposed: a wider strip or tie cells and hold buffers outside
       it, and the port-flop rule on the routed database as well.
     - floorplan check, run here on both databases of f6r
   * - M7
     - A sign-extended sample bit is one staging write-data flop driving five
       macro pins. Such nets have more than three pins, so the port-flop move
       and the check leave them out, and their flops stand up to 216 um from
       the pins. The worst hold into an SRAM pin (``A_DIN[27]`` of the staging
       macro) is on one of them.
     - low
     - Open. Proposed: moving these flops to the centre of their pins and
       including them in the check.
     - floorplan check
   * - M8
     - At least three scan chains end at port flops on the north edge
       (``u_store.mem_addr[13]``, ``mem_wdata[26]`` and ``refill_data[35]``),
       so their scan outputs cross the die to the pins at the south-west
       corner. These wires hang on functional SRAM nets (411 fF on
       ``mem_addr[13]``), and ``scan_out[1]`` has +0.383 ns under its 4.0 ns
       output budget.
     - medium
     - Each chain now runs up the west half of its strip and back down the
       east half (run f7). Sign-off of f7 finds no scan output late.
     - sign-off output setup of run f7
   * - M9
     - The focal index and focal output pins (x = 331 to 849 um) lie under
       the west half of the staging macro (x = 498 to 1,282 um), and the
       point pipeline sits north of it. The partition's worst path is
       ``fidx_delay[46]`` to ``u_points.s1_delay[46]`` at -0.066 ns, a
       ``sg13g2_nor2_1`` driving 160 fF, and ``fout_data[61]`` leaves through
       a ``sg13g2_buf_1`` that drives 234 fF round the macro (+0.505 ns).
     - medium
     - Open. Proposed: moving the staging macro east over its own
       write-burst pins (x = 862 to 1,481 um) and measuring what the beat
       path of port 1 then loses.
     - global-route and sign-off setup of the focal ports

The following were not read:

- detailed routing, antenna repair and sign-off of f6r
- the clock trunk from the pin at x = 890 um to the partition centre, which
  passes the staging macro where Metal4 cannot cross, and the partition's skew
- the 200 um pocket between the two fetched-burst macros, which is open only to
  the south

Focal registers at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run f8 fixes the first register behind each ``fidx_delay`` pin and the last
register before each ``fout_data`` and ``fout_valid`` pin at its pin, in the
16 rows along the spine-facing edge, through global placement. The partition
budgets of these ports become 5.6 ns (in) and 5.8 ns (out), and the
``fidx_hit`` register is left to the placer. Run f7 is the same partition
without the band. The placed, clock-tree and global-routing databases of
both runs were read in OpenROAD, and each global-routing database was routed again in the
session, with the layer adjustments of the flow's routing hook and the
per-corner capacitance scale of its stage setup (1.12 at slow, 0.88 at fast).
This is called the review's global route below. On f8 it reads -0.313 ns where the flow's own
report reads -0.27 ns. On f7 it reads -0.386 ns where f7's flow read
+0.02 ns. f7 was built and repaired without that scale, which came in with
14084c9, so its slacks here are lower than its own flow's. The same
commit also changed the repair cells and margins, so f7 against f8 is not a
change of the band alone. Distances are from pin centre to register centre,
and wire is the sum of the net bounding boxes behind a pin or a register
output, through buffers. Time used in the partition is the 7.29 ns left after
uncertainty, less the budget and the slack.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Global-routing databases, slacks on the review's global route, slow corner
       unless fast is given
     - f7
     - f8
   * - ``fidx_delay`` and ``fout`` budgets (ns)
     - 4.6 and 5.0
     - 5.6 and 5.8
   * - pin to register, mean and largest, ``fidx_delay`` (um)
     - 598 and 1,121
     - 42 and 106
   * - pin to register, mean and largest, ``fout_data`` (um)
     - 446 and 1,447
     - 50 and 113
   * - ``fidx_delay`` in, worst slack (ns) and time used in the partition
     - -0.142 and 2.83
     - -0.009 and 1.70
   * - delay cells on ``fidx_delay`` inputs, after the tree and on the
       global route
     - 1 and 1
     - 87 and 76
   * - ``fidx_delay`` in, worst hold at fast (ns)
     - +0.077
     - +0.055
   * - ``fout`` out, worst slack (ns) and time used in the partition
     - +0.075 and 2.22
     - +0.456 and 1.03
   * - wire per index bit, pin side and ``s1_delay`` side, mean (um)
     - 258 and 212
     - 125 and 763
   * - buffers behind the 136 ``s1_delay`` outputs
     - 99
     - 176
   * - ``u_points`` cells north of the staging macro, of 2,145
     - 1,697
     - 1,234
   * - ``s1_delay`` to ``fidx_hit`` register, slack (ns)
     - +0.488
     - -0.313
   * - ``fidx_adv`` to ``fidx_hit`` register, slack (ns)
     - -0.386
     - -0.219
   * - ``fidx_hit`` register to its pin, slack (ns)
     - -0.048
     - +0.299
   * - ``s1_delay`` to the refill claims, slack (ns)
     - -0.299
     - +0.009
   * - endpoints under 0 ns
     - 86
     - 2

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M10
     - The index inputs do not fit their new share. At slow, 3.4 ns of top
       budget and 2.2 ns of top wire leave the partition 7.29 - 5.6 =
       1.69 ns. On the review's global route ``fidx_delay[8]`` uses 1.70 ns (-0.009
       ns): 0.15 ns of capture clock (``s1_delay[8]`` at 1.990 ns against the
       mean of 2.137 ns with the early derate), 0.20 ns of pin and input
       buffer, 0.68 ns in a ``sg13g2_dlygate4sd3_1``, 0.28 ns in the load
       enable and 0.38 ns of setup. The delay cell comes from hold at fast.
       The band registers clock up to 0.12 ns after the mean there
       (``s1_delay[94]`` at 0.932 ns against 0.814 ns), the pin reaches D in
       0.13 ns, and the minimum input delay is 0.0 ns, so the tree's hold
       repair put a delay cell on 87 of the 136 inputs (f7 on one). The two
       gates of the load enable are free as well, and on the placement
       estimate ``fidx_delay[96]`` misses by 0.174 ns through a
       ``sg13g2_nor2_1`` at x = 630.7 um driving 57 fF to its
       ``sg13g2_a21oi_1`` at x = 897.6 um. The derivation does not close
       either. The plan's t10 figures give 1.2 + 1.28 = 2.48 ns of top wire
       with f5's inputs at their whole share, 0.28 ns more than budgeted, and the routed top t8eco measured 1.54 ns
       (three ``sg13g2_buf_16`` into ``u_group1``).
     - medium
     - Open. Proposed: taking the top wire from the routed top (t8eco) and
       naming t10's figure as an estimate after the tree without repair,
       giving the index inputs a minimum input delay that the top delivers,
       so that hold is paid on the west copies' short top wires and not by
       all four copies inside the partition, and fixing the two enable gates
       beside their register.
     - sign-off input setup and hold of a routed f8, not run yet
   * - M11
     - The band splits the hit check across the staging macro. The
       ``s1_delay`` registers now stand at y = 6 to 70 um, and the hit logic
       and the windows (2,562 of 2,744 window cells) stay north of the macro
       (y 299 to 418 um). ``s1_delay[91]`` at (779.5, 28.4) drives a
       ``sg13g2_buf_16`` at (1258.1, 35.9) past the macro's east end, the hit
       logic at y = 452 to 497 um, an ``sg13g2_a221oi_1`` at (229.0, 379.9)
       past its west end, and ends on the ``fidx_hit`` register at
       (572.2, 255.2) below it. The flow's report reads -0.14 ns
       (``s1_delay[89]``), the review's global route -0.313 ns, where f7 had +0.488 ns
       on the same estimate. Each index bit now carries 888 um of wire where
       it carried 470 um, and no budget moves a path between two registers.
     - high
     - Open in the floorplan, repaired by ECO. An extra index stage would
       break the five-cycle hit path. Proposed: moving the staging macro
       east, as M9 proposes, so that the pins, the band and the point
       pipeline lie on one side of it. Run f9 did so (west edge at
       x = 880 um): the hit check passed on its global route (+0.02 ns),
       and the sample drain lost as much (``wbst_ready`` through a hold
       buffer, -0.28 ns, -1.08 ns in all), so the macro stays centred. On
       f8 the three endpoints missed by 0.379 ns at sign-off, and one ECO
       round (f8eco) met them; that run's worst setup slack at sign-off is
       +0.070 ns. Taking
       the index registers out of the band again, with the output registers
       kept in it, brings back the index inputs' share of f7 (2.2 ns for
       ``fidx_delay[107]`` as given with the change, 2.83 ns on the review's global
       route). With t8eco's 1.54 ns of top wire that fits at 2.2 ns
       (7.14 ns) but not at 2.83 ns (7.77 ns).
     - global-route report of f8, sign-off setup of a routed f8, not run yet
   * - M12
     - The freed ``fidx_hit`` register stands below the staging macro at
       (572.2, 255.2), and its logic above it, so the hit loop crosses the
       macro twice inside the partition. ``fidx_adv`` reaches its input
       buffer at (679.7, 232.5), a ``sg13g2_nand2_2`` at (661.4, 255.2)
       drives 148 fF at 0.73 ns of slew up to the hit logic at y = 425 um
       (0.55 and 0.61 ns in two gates), and a ``sg13g2_nand2b_2`` at
       (568.3, 425.2) drives 87 fF back down to the register's D
       (0.42 ns). The flow's report reads -0.27 ns against the 4.09 ns that
       the 3.2 ns ``fidx_adv`` budget leaves. On the review's global route the two
       partition legs of the loop use 0.99 ns (register to pin) and 4.31 ns,
       5.30 ns of the 5.38 ns that the split gives them.
     - medium
     - Open. Proposed: fixing the ``fidx_hit`` register beside its last
       gate, on the side of its logic, and then splitting the loop between
       its two legs from measured figures, because the register's output leg
       then takes the crossing (f7 missed there by 0.018 ns). The ECO round
       of f8eco met both legs at sign-off, where no setup path has less
       than +0.070 ns.
     - global-route report of f8
   * - M13
     - The floorplan check reads only the global placement, where the
       registers still stand where the placement hook put them, and it
       accepts a 17th row. After legalization six focal registers stand in
       row 16, 60.48 um above the core edge, and pass because the check fails
       only above 16 x 3.78 um. On the global-routing database six stand
       61.7 to 84.2 um off their pins in x (``fout_data[28]`` at 84.2 um),
       which the check finds when it is pointed there.
     - low
     - The check fails from row 16 on (commit 63b5bc2). It still reads the
       global placement alone.
     - floorplan check, run here on the three databases of f8
   * - M14
     - The focal outputs were checked and hold. At slow 3.8 ns of top budget
       and 2.0 ns of top wire leave 1.49 ns, and f8 uses 1.03 ns
       (``fout_data[57]``, +0.456 ns on the review's global route) where f7 used
       2.22 ns. t8eco's miss gives 1.2 + 0.69 = 1.89 ns of top wire, within
       the 2.0 ns, if f4's outputs used their whole share there. Hold at fast is +0.166 ns, the paths into the output
       registers keep +0.644 ns, and the ``fidx_hit`` output keeps
       +0.299 ns. The budgets are the same in ns at fast, where every leg is
       shorter, so fast is a hold case only (M10).
     - none
     - none needed
     - global-route figures above
   * - M15
     - The band was checked against the staging macro, the pins, scan and
       the four copies, and holds. The registers take x = 300.0 to 909.6 um in rows
       0 to 15, 209 um below the staging macro's port-flop strip (y = 275 um). The band's
       rectangle is 76.5% full after legalization and 88.7% on the
       global-routing database (f7 72.9%), and global routing reports no
       overflow. The 96 sample data pins under the band (x = 432.5 to 828.0 um)
       have their first flops 271 um away on average (f7 204 um) and keep
       +0.197 ns on the placement estimate. The chains hold 762 and 763
       flops, the scan hops out of the focal registers are 26.6 um on
       average (95.9 um at most, f7 38.3 and 174.7 um), and hold into the index
       registers' scan inputs is +0.113 ns at fast. The band lies along the partition's
       own south edge, which faces the spine in every orientation, so all
       four copies carry it alike. The budgets serve the worst copy of each
       port, the east copies for the indices and the west copies for the
       points.
     - none
     - none needed
     - global-route figures above, floorplan check

The following were not read for M10 to M15:

- detailed routing and sign-off of f8, so every f8 figure is an estimate
- the flow's own global route of f8 beyond its report, since the review's global route
  is a second routing of the same database
- the top on f8's views, the top's hold on the west copies' index inputs, and
  the top's wire for the points, which M14 takes from t8eco's miss without
  f4's own output figure
- the shift mode's port budgets and the typical corner
- the supply and IR drop of the band's rows
