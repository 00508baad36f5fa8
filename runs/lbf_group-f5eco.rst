Partition: ECO rounds on routed parasitics (run f5eco)
======================================================

Run f5eco is the final database of run f5 repaired in place, with the
parasitics that sign-off extracted from f5, and routed again where it changed.
It was made with ``make eco-round-group`` (``ECO_FROM=f5``, ``ECO_RUN=f5eco``,
4 threads) and the script ``flow/common/eco_round.tcl``, and the flow's final
report and GDS steps then wrote ``6_final.*`` into ``build/lbf_group/f5eco``.

Cause
-----

Sign-off of f5 (slack, electrical, parasitics and clocks) missed setup by
2.52 ns at the slow corner on 69 endpoints. The store's refill-data flops
(``sg13g2_sdfrbpq_1``) lie under the SRAM ``u_store.g_macro_port[1]`` and
drive 400 to 460 fF of routed wire:

::

   fail setup/func/slow_1p08V_125C: -2.5193 ns, u_store.refill_data[96]$_DFF_P_/Q
     to u_points.s3_first[16]$_DFF_P_/D; 69 of 12445 endpoints miss, by 18.33 ns in all
   fail capacitance/func/slow_1p08V_125C: 54 pins over; worst
     u_store.refill_data[96]$_DFF_P_/Q 460.6 fF (at most 300)

The net from ``u_store.refill_data[96]`` to its repair buffer ``fanout7941``
spans 242 um, and was routed over about 2.2 mm. Metal4 cannot cross the
SRAMs, and the 80 um channel between the two fetched-burst SRAMs is open only
at its west mouth (x = 990 um), so the wire leaves under the SRAM, runs 650 um
west on Metal5 and comes back east along the channel. Estimated on f5's
global route with the platform's layer values, the net carries 283 fF, where
sign-off extracted 409 fF before its slow-corner scale of 1.12 (458 fF after
it), so the repair on the global route could not see it.

Hold missed by 0.21 ns at fast and 0.25 ns at slow into the data pins of the
SRAM ``u_store.g_macro_port[0]``, whose clock comes through a chain of
delay buffers (1.39 ns at fast, against 0.82 ns at the launching flop, in the
ECO session) and whose hold time at fast is 0.41 ns. Sign-off also found 98 slew and
54 capacitance pins at slow, two gated-clock buffers with 16 loads, six
clock pins over 150 ps of slew at typical (520 ps at ``u_store.refill_data[61]``
on a trunk that runs around the SRAM) and seven scan ports without a buffer.

Flow and sign-off on f5
-----------------------

``make spef-timing-group`` times a routed run the way sign-off does: one
corner a session, Liberty first, then the database, sign-off's SPEF of that
corner, the functional SDC with the tree built and the SPEF again. A Python
comparison then checks WNS and the ten worst endpoints of each check against
sign-off's own endpoint table, and fails beyond 50 ps. It was seen to fail on
another corner's table and on a table whose session did not finish
(``make spef-timing-group-cases``). On f5 the two agree to the picosecond:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - WNS flow / sign-off (ns)
     - TNS flow / sign-off (ns)
     - Endpoints missing
     - Ten worst, largest difference
   * - slow, setup
     - -2.519 / -2.519
     - -18.335 / -18.335
     - 69 / 69
     - 0.000
   * - slow, hold
     - -0.247 / -0.247
     - -1.236 / -1.236
     - 14 / 14
     - 0.000
   * - typical, setup
     - +0.927 / +0.927
     - 0 / 0
     - 0 / 0
     - 0.000
   * - typical, hold
     - -0.222 / -0.222
     - -1.720 / -1.720
     - 26 / 26
     - 0.000
   * - fast, setup
     - +1.447 / +1.447
     - 0 / 0
     - 0 / 0
     - 0.000
   * - fast, hold
     - -0.211 / -0.211
     - -3.626 / -3.626
     - 81 / 81
     - 0.000

The SRAM's fast view is its ``fast_1p32V_m55C`` Liberty, against the cells'
``fast_1p32V_m40C``, in both. The ECO session, with all three corners loaded
at once, read the same slow figures and typical and fast setup within 3 ps.

What a round does
-----------------

The session loads all three corners and reads sign-off's parasitics of the
source run (later rounds read their own extraction), the functional SDC and
the platform's layer values for estimates, scaled at each corner as sign-off
scales its extraction (capacitance 1.12 at slow and 0.88 at fast). Extracted
nets are read reduced, because the resizer estimates a net again wherever it
finds no reduced model. Then:

- edits on the routed database: a register on a clock trunk with over 150 ps
  of slew moves to the nearest leaf net with room; a clock buffer with more
  than 8 loads, or a leaf whose registers see that slew, gets a clone beside
  it that takes half of the loads; a port that meets logic gets its own
  buffer; diodes come off nets that span more than 1,000 um, so that they get
  repeaters; an SRAM output over its limits gets a buffer below the macro
- legalization with every unchanged cell locked, then the changed nets lose
  their wires and guides and are routed globally; every net is estimated on
  its global route and the nets that kept their wires read their extraction
  back, so only the changed ones are timed on the estimate
- two repair passes, each ``repair_design`` (wire length 1,000 um, 20% slew
  and capacitance margins), ``repair_timing -setup`` (0.1 ns margin) and
  ``repair_timing -hold`` (0.05 ns margin, all three corners), then the same
  global route and estimate; since round 1, a net still over its slew or
  capacitance limit after ``repair_design`` gets an ``sg13g2_buf_8`` beside
  its driver
- detailed routing of the changed nets; markers are not accepted, and the
  nets in them are routed afresh, up to three times
- antenna check, diodes with the trunks' rules lifted, diodes under rail
  connectors legalized, the changed nets routed again; up to three passes
- fill, the flow's extraction (OpenRCX with the platform's pattern rules,
  copied for each corner with sign-off's capacitance scale) and timing on it

Rounds go on while they improve setup or hold, up to ``ECO_ROUNDS``.

How f5eco ran
-------------

The database of f5eco came out of three sessions (edits and repairs, routing,
fill and extraction), after three faults of the script that only showed in
the run:

- The setup repair, run inside a window of incremental global routing,
  stopped with ``GRT-0703`` (no segment of a net's loaded route reaches a
  pin). The repairs now run outside the window; the nets they change have no
  guides afterwards, and a plain ``global_route`` routes them (1,357 of 1,375
  nets after the first pass, 38 of 77 after the second).
- The report after each pass, meant to time the changed nets on their global
  route, left most of them bare: ``estimate_parasitics -global_routing``
  drops a net whose route misses a pin (``EST-0350``, over 1,000 warnings),
  and ``report_parasitic_annotation`` counted 1,734 drivers without
  parasitics in a separate session on the same database. The repairs
  themselves timed those nets on placement estimates, but the passes'
  "global route" figures in the log are wrong (hold -0.216 ns at fast there,
  on wires timed as zero). The script now gives such
  nets a placement estimate, merged with the extraction into one SPEF for
  each corner, because a second ``read_spef`` at a corner replaces the
  first one's nets. That version has not run a round yet.
- ``repair_antennas`` crashed twice (signal 11 in ``setDiodeLoc``). It names
  its diodes ``ANTENNA_<n>`` from a count of the diodes present (271), which
  fell below the highest number in use (306) once the edits had removed 35
  diodes, so its first name was taken and ``dbInst::create`` returned
  nothing. The first crash cost the session's routing, so the database
  is now written after routing, and a round can go on from its routing
  (``ECO_ROUTE_FROM=1``) or from its antenna rounds (``ECO_ANTENNA_FROM=1``).

The session that made the edits and repairs was stopped once before, during
its detailed routing, to read the extracted nets reduced. It repaired with
the same figures both times.

The antenna round then ran from the routed database and repaired 61 antenna
nets with 129 diodes; its routing ended at 0 markers, and its check found 7
antenna nets. The second pass of repair routed to 0 markers as well, but the
router then stopped on writing back (``DRT-0297``, ``ANTENNA_129`` not
found), because the script had renamed the placed diodes between the two
router runs, and that session's work was lost. With no time left for another
antenna round, f5eco is the routed database of round 1 before its antenna
round (``ECO_ANTENNA_FROM=1 ECO_ANTENNA_PASSES=0``), with fill, so its 61
antenna nets stand. The renaming now happens once, before anything is
routed.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Step of round 1
     - Change
     - Time
   * - edits
     - 2 registers off trunk nets (``u_store.refill_data[61]``,
       ``u_points.s3_second[19]``), 3 clock buffers cloned, 5 scan inputs
       buffered, 35 diodes removed from 23 long nets, 2 SRAM outputs
       buffered, ``net8831`` and ``net8970`` (f5's two markers) routed afresh
     - 1 min 37 s
   * - repair pass 1
     - ``repair_design`` 146 buffers and 55 cells resized; setup repair 79
       buffers, 91 cells sized up, 53 pin swaps, 3 buffers removed; hold
       repair 142 buffers; 1,375 nets changed
     - 6 min 24 s
   * - repair pass 2
     - 6 buffers, 1 setup buffer, 12 cells sized up; 77 nets changed
     - 5 min 05 s
   * - detailed routing
     - 1,430 changed nets; 11,356 violations after the first iteration, 0 after the seventh
     - 29 min 11 s
   * - fill and extraction
     - 
     - 1 min 56 s

The antenna round's first pass took 36 min 03 s and its second about 20 min,
both lost with that session. The flow's final report and GDS of f5eco took
about 4 min.

Flow and sign-off on f5eco
--------------------------

Timed with the ECO's own extraction of round 1 against sign-off's endpoint
tables of f5eco (``make spef-timing-group SPEF_TIMING_RUN=f5eco
SPEF_TIMING_PARASITICS=...eco_rounds/round_1``), the two agree to the
picosecond again at every corner: setup -1.187 / +0.995 / +1.472 ns and hold
+0.079 / +0.055 / -0.019 ns at slow, typical and fast, with the same 7 and 2
endpoints missing.

Sign-off of f5eco
-----------------

``signoff run signoff/lbf_group.toml --only
slack,electrical,parasitics,clocks,routing,antenna -D group_run=f5eco --out
build/signoff/lbf_group.f5eco_timing -j 4``, 13 min. It ended ``SIGNOFF
FAIL lbf_group (not signed off): 0 passed; failed: antenna; open: routing,
parasitics, slack, clocks, electrical``. Parasitics fails only on the ``clk``
open, and the clock skew reads 0.743 ns (0.654 ns on f5).

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - f5
     - f5eco
   * - setup, slow (ns)
     - -2.519 (69 endpoints, -18.33 in all)
     - -1.187 (7 endpoints, -2.21 in all)
   * - setup, typical / fast (ns)
     - +0.927 / +1.447
     - +0.995 / +1.472
   * - hold, slow / typical / fast (ns)
     - -0.247 / -0.222 / -0.211 (14, 26 and 81 endpoints)
     - +0.079 / +0.055 / -0.019 (2 endpoints at fast)
   * - slew pins, slow / typical / fast
     - 98 / 4 / 5
     - 15 / 3 / 3
   * - capacitance pins, slow / typical / fast
     - 54 / 37 / 20
     - 20 / 9 / 3
   * - fanout over 8
     - 2 clock buffers with 16 loads
     - none
   * - clock-pin slew, typical
     - 520 ps, 6 pins over 150 ps
     - 507 ps, 4 pins over 150 ps (the four registers of
       ``g_window[1].u_window.g_half[0]`` whose leaf was split; 170 ps before)
   * - ports without a buffer
     - 7
     - 1 (``scan_out[0]``); the round buffered 5 scan inputs, and that
       version of the script only listed the outputs
   * - router markers
     - 2
     - 0 in the ECO's router; sign-off: 1 open net (``clk``), 2 Metal2
       spacing and 9,874 minimum-area markers (Metal2 8,548, Metal3 1,033,
       Metal4 293)
   * - antenna
     - 6 nets (f5's own check)
     - 60 nets (worst ratio 654 on Metal4)

The worst setup path now runs from ``g_window[1].u_window.bypass[1]`` through
an ``sg13g2_a22oi_1`` that drives 317 fF into ``u_points.s3_first[16]``
(4.07 ns of slew, 3.03 ns of delay). Its two-pin net spans little and is
routed far, so ``repair_design`` did not buffer it, and the same holds for
the 15 slew and 20 capacitance pins left (the refill flop
``u_store.refill_data[42]`` drives 469 fF). A strong buffer beside each such
driver is now a step of the repair: tried in a separate session on round 1's
routed database at slow, it buffered 25 nets, left no slew or capacitance pin
and took setup from -1.187 to -0.300 ns, on placement estimates for the new
nets. It has not been routed.

What failed or went unchecked
-----------------------------

- Only one round ran. Setup (-1.187 ns slow), hold (-0.019 ns fast on 2
  endpoints, the worst into the scan data pin of
  ``u_points.g_interp[1].u_interp.difference_q[1]``), slew, capacitance and
  the 60 antenna nets remain.
- The clock-pin slew of the split leaf rose from 170 to 507 ps at typical;
  the routes of its two halves were not read.
- The 9,874 minimum-area markers and the ``clk`` open appeared at sign-off
  only; the ECO's router reported none. Their cause was not read. f4eco's
  sign-off had one minimum-area marker.
- The figures "on the global route" in the ECO's log left most changed nets
  without parasitics, as described above. The fix (a placement estimate for
  them) and the strong drivers have run only in separate sessions, not in a
  routed round.
- The incremental global routing covered the edits (47 of 49 nets); the
  repairs' nets were routed by a plain ``global_route``.
- DRC, LVS and the other sign-off checks were not run on f5eco, and the
  pending rows were not brought up to date.
