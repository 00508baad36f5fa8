Mutation runs: reset_reg fails on the RTL as Yosys reads it
===========================================================

After the spine register slices (commit 746739f) the top's mutation check
stopped at its first step. With no mutant on, ``+test=reset_reg`` failed on
the RTL as Yosys reads it, while all twelve runs passed on the RTL itself:

::

   ERROR [reset_reg] cycle 1474: point 197 missed: output at cycle 1474, expected 1472, one slot after point 196 (output at 1470, this point taken at 1467)
   ERROR [reset_reg] cycle 3488: write address 895059c0 outside both buffers (base 44400000)

On the Yosys-read RTL the register master sees ``reg_ack`` high at two
``reg_clk`` edges where the RTL build sees it at one, so every register
transfer takes one ``reg_clk`` cycle longer there. This moves the core
traffic of the run against its register accesses, and two weaknesses of the
testbench showed.

- The testbench counts a block as fetched 16 cycles after the last beat of
  its read at the pins. Block 2 of group 3 returned at cycle 1450, so point
  197 (taken at 1467) was held to the no-miss latency and waited one slot.
  The spine slice on R adds a cycle to that path. The margin was raised to 24
  cycles. The number of points held to the no-miss latency is unchanged in
  every run but ``reset_reg`` (1,061 before, 1,060 after).
- After ``CTRL.ENABLE`` is cleared, the sets already taken are still
  written. The run then wrote new values to ``BASE_ADDR`` at once, and a
  burst still waiting at the arbiter went to the new base. The specification
  leaves that case open. The run now waits until every write and read has
  finished before it moves the base.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - 12 runs on the RTL
     - pass
     - pass
   * - 12 runs on the Yosys-read RTL, no mutant
     - ``reset_reg`` fails with 4 errors
     - pass, each run twice

The master samples ``reg_ack`` in a task after ``@(posedge reg_clk)``, the
edge on which the acknowledge flop changes, and the two builds order that
read differently. This was not changed, so the register timing of the runs
still depends on the build.
