Design review
=============

The plan was reviewed twice, each time by working concrete cases through it.
Every finding below was fixed, and the Design plan and the Interface
specification carry the result. Later findings that changed the architecture
are listed after the reviews.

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
