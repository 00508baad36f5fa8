RTL change after the freeze: the clear drops a standing refill request
=====================================================================

Reason
------

A window's refill request stands while no point is in the index or check
stage, so that a point that hits still gets its half fetched ahead. The
read side's clear at a change of acquisition reset the window's valid bits
and countdowns but not the request. The store then granted a request that
stood across the clear with the next acquisition's store base, and the
window loaded a slot that still held a block of the old acquisition as a
half of the new one. The first point of the new acquisition left with those
samples, on every channel whose request had not been granted before the
clear (channels 3 to 7 of each group with eight points a cycle apart).

Change
------

``lbf_window.sv``: the request register is ANDed with the clear
(``want_q <= ... & ~{2{clear}}``), so no request of the old acquisition is
granted after the switch. A grant in the cycle of the clear was already
dropped, since the clear holds the countdown at zero. The comment at the
switch in ``lbf_req_gen.sv``, the Interface specification (Refill) and the
Design plan (Acquisitions) say the same. Neither the reference model nor the
two Murphi models hold window refills, so neither changed.

Bench
-----

``+test=stale`` was added: acquisitions of 323 samples (11 blocks) and 40
points, written in full before the switch, every point offered alone 8 to 60
cycles after the one before left, all 32 channels at one index, reads due 8
to 60 cycles after their address. Points 0 to 38 sit at 84.5 (80.5 at
``WINDOW_DEPTH`` 16), point 39 at 88.0 and the first point of the next
acquisition at 94.5 (100.5), two rounds of three acquisitions. The run also
counts, in an RTL build, the clears at which a window's request stands, and
fails if none does. It takes 1.5 s in Verilator.

.. list-table::
   :header-rows: 1

   * - Build
     - before (008a05a~1)
     - with the change (008a05a)
   * - ``WINDOW_DEPTH`` 8 (``tb/run_bench.sh``)
     - BENCH FAIL, 16 errors: wrong samples in the first point of each of the
       4 new acquisitions, 20 channels each (channel 3: ``10f6``, expected
       ``35c6``)
     - BENCH PASS, 162 points, 16 of 16 clears with a request standing
   * - ``WINDOW_DEPTH`` 16 (``tb/run_bench_depth16.sh``)
     - BENCH FAIL, wrong samples in the first point of each new acquisition
       (20 channels)
     - BENCH PASS, 162 points, 16 of 16 clears with a request standing

Seeds 2 to 9 pass at both depths with the change, and seeds 2 to 5 fail at
all four changes at both depths without it. With the change, the first point
of each new acquisition waits about 600 cycles for its fetch (block 2, after
blocks 0 and 1 of the new acquisition), within the bench's bound after a
fetch. ``tests/cases/bench_standing_claim.patch`` takes the term out again,
and ``tb/run_bench_cases.sh`` requires ``+test=stale`` to fail on it (all
three cases fail as they must). The whole ``tb/run_bench.sh`` passes with
the change, 18 runs in 33 s.

Not run
-------

The sign-off bench allows 12 runs a level and already has 12, so
``+test=stale`` is not among the runs that sign-off's gate-level simulation
takes on the layout. The routed partition's netlist was not simulated with it.
