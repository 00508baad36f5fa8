Partition: diodes at its own inputs (f8dio, f8pin; tops t11dio, t11pin)
=========================================================================

The stricter antenna check (``make signoff-antenna``) failed t11eco8's merged
GDS on 55 partition inputs, each a hold delay cell whose wiring inside the
partition and the top's wiring to the pin together pass the kit's bound
(``runs/lbf_top-antenna-strict.rst``). The top's own round t11eco9, which
gave 345 such inputs a diode outside the partition, lost 0.18 ns of setup.
These runs mend the fault inside the partition instead: every signal input
but the clocks gets a diode of its own (``ECO_INPUT_DIODES`` in
``flow/common/eco_round.tcl``, procedure ``lbf_input_pin_diodes``), in an
ECO round on f8eco that changes nothing else (``ECO_REPAIR_PASSES=0``). The
partition's abstract is the same apart from its ``ANTENNA`` lines, so the
top's routed database t11eco8 stays as it is and only takes the new
partition layout into its GDS (``make merge-top``, which stops if the
abstracts differ in anything else; on f4's abstract against f8eco's it
stopped on the first pin).

Round script faults found on the way
------------------------------------

- The first start gave 552 diodes at the pins and stopped in the incremental
  global route::

     [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
     [ERROR GRT-0183] Net clk: heap underflow during 3D maze routing.

  The second start, with the diodes beside the gates, stopped the same way.
  The edits' global route now runs with the 94 nets under non-default rules
  set aside (``ECO_ROUTE_LIFT_RULES``, as the antenna repair already did);
  those nets keep their routed wires, and the round stops if an edit changed
  one of them (FLW-974).

f8dio: a diode beside each gate
-------------------------------

``make eco-round-group ECO_FROM=f8eco ECO_RUN=f8dio ECO_ROUNDS=1
ECO_REPAIR_PASSES=0 ECO_INPUT_DIODES=1 ECO_REROUTE= ECO_ROUTE_ITERATIONS=20
ECO_SOURCE_SPEF=build/signoff/lbf_group.f8eco/parasitics NUM_CORES=6`` at
commit 5eed538 (``ECO_INPUT_DIODES=1`` is ``gate`` since d4a9e82), 87
minutes to GDS::

   Gates on partition inputs given a diode: 547
   Farthest input diode from its gate: 102.1 um
   ECO TIME round 1 detailed route: 21 min 38 s          (0 markers)
   [INFO ANT-0002] Found 24 net violations.               (after the route)
   ECO TIME round 1 antenna pass 1: 39 min 09 s           (3 nets left)
   ECO TIME round 1 antenna pass 2: 11 min 30 s           (0 nets left)
   ECO round 1, start:     slow setup 0.066 hold 0.167, fast setup 0.871 hold 0.041, ...
   ECO round 1, extracted: slow setup 0.046 hold 0.167, fast setup 0.866 hold 0.050, typ setup 0.657 hold 0.118,
                           slew 0 capacitance 0 fanout 0

The abstract now carries ``ANTENNADIFFAREA`` on 972 pins (532 on f8eco's).
The table of each input's largest ratio while no diffusion has joined
(``make views-group-top``) still reads up to 197.7 (``rret_data[10]``: 191
of it on Metal4, and the diode joins on Metal5). Of the 547 diodes, 326 were
legalized 20 um or more from their gate, since most inputs feed one hold
delay cell in a cluster of such cells, and 76 of the 87 inputs left over a
ratio of 50 are among them: the router joined those diodes to the net's
upper layers. With the top's side of each net taken from t11eco8
(``check_antennas`` in round t11eco9), the sum of the two sides passes 220 on
51 inputs, against 142 with f8eco's table (on f8eco's the deck found 55 of
the 142).

Sign-off run ``lbf_group.f8dio`` (``signoff run signoff/lbf_group.toml -D
group_run=f8dio -j 6``, 60 minutes)::

   SIGNOFF PASS lbf_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       24 of 24 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - f8eco (recorded)
     - f8dio
   * - setup, slow / typical / fast (ns)
     - +0.070 / +0.667 / +0.871
     - +0.049 / +0.659 / +0.866
   * - hold, slow / typical / fast (ns)
     - +0.167 / +0.108 / +0.040
     - +0.167 / +0.118 / +0.050
   * - IR drop (sign-off's check)
     - 0.296%
     - 0.296%
   * - utilization (sign-off's figure)
     - 53.90%
     - 54.05%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - mutants caught
     - 26 of 30
     - 26 of 30

The stricter check on f8dio's GDS alone passes, as on f8eco's (0 nets over;
the 4 nets inside the kit's SRAM layout listed).

f8pin: a diode at each pin
--------------------------

``make eco-round-group ECO_FROM=f8eco ECO_RUN=f8pin ... ECO_INPUT_DIODES=pin``
with the other settings of f8dio, at commit d4a9e82, niced, 82 minutes to
GDS::

   Partition inputs given diodes (pin): 552
   Farthest input diode from its place: 145.7 um
   ECO round 1, edits on their global route: slow setup 0.007 hold 0.167, ...
   ECO TIME round 1 detailed route: 34 min 22 s          (0 markers)
   [INFO ANT-0002] Found 24 net violations.               (after the route)
   ECO TIME round 1 antenna pass 1: 17 min 52 s           (1 net left)
   ECO TIME round 1 antenna pass 2: 13 min 14 s           (0 nets left)
   ECO round 1, extracted: slow setup 0.035 hold 0.167, fast setup 0.885 hold 0.045, typ setup 0.675 hold 0.118,
                           slew 0 capacitance 0 fanout 0

The rows along the pins are full (the focal registers stand there by
design), so no diode came within 5 um of its pin, 87 within 20 um and 465
further in, up to 146 um. The abstract carries ``ANTENNADIFFAREA`` on 977
pins. The table of ratios while unprotected reads up to 180.6
(``rret_data[28]``, whose route climbs to Metal5 between the pin and its
port buffer, so that the pin, the top's wire and the diode all meet the gate
only at Metal5). Summed with the top's side, as for f8dio, 50 inputs pass
220; the sum counts the partition's lower layers, which the top's wire does
not reach before the diode, so it overstates the deck's figure here, and
only the deck on the merged GDS decides.

Sign-off run ``lbf_group.f8pin`` (6 threads, 65 minutes, sharing the machine
with the top's runs)::

   SIGNOFF PASS lbf_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       24 of 24 items passed, 0 s

Setup +0.038 / +0.672 / +0.885 ns at slow, typical and fast, hold +0.167 /
+0.118 / +0.045 ns, IR 0.297%, utilization 54.05%, 0 DRC markers, LVS
clean, 26 of 30 mutants caught. The stricter check on f8pin's GDS alone
passes (4 nets inside the kit's SRAM layout listed).

Tops t11dio and t11pin
----------------------

``make merge-top TOP_VIEWS=build/views_f8dio/lbf_group_top GROUP_RUN=f8dio
TOP_MERGE_RUN=t11dio`` (and the same for f8pin and t11pin) copies
t11eco8's results and merges the new partition layout, 46 seconds after the
views. The first merge stopped on the missing log folder of the new work
folder; the target now makes it.

t11dio's sign-off run and its stricter antenna check were both ended by the
kernel's out-of-memory killer (``signoff run`` after 2,269 s, in its DRC,
with two top sign-off runs, a partition sign-off and two top antenna checks
sharing 47 GB; the antenna check at its last rule after 88 minutes). Neither
gave a verdict, and neither was started again in this session, since f8pin
is the form that make signoff takes. The stricter check's first start on
f8dio's and t11dio's GDS had failed on its own report path (sign-off scripts
note, section Stricter antenna check).

t11pin's sign-off run (``signoff run signoff/lbf_top.toml -D
group_views=build/views_f8pin/lbf_group_top -D
group_results=build/lbf_group/f8pin/results/ihp-sg13g2/lbf_group/base -D
top_work=build/lbf_top_t11pin -j 8``, started again at 16:44 after the
out-of-memory killer ended its first start) passed every item: slack 36 of 36, with the top's worst paths the same as
t11eco8's to the picosecond (setup +0.017 / +0.927 / +1.398 ns, hold +0.214 /
+0.117 / +0.048 ns at slow, typical and fast), electrical 19 of 19, antenna,
routing, IR, LVS 11 of 11 and macros 11 of 11, then DRC 3 of 3 after 5,647 s::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS lbf_top: 31 passed; not applicable: frozen, rebuilt, faults

The levels item found f8pin's passing run on the same GDS.

The stricter check on t11pin's merged GDS (started again at 16:45 for the
same reason, 80 minutes) fails, on 11 nets against t11eco8's 55::

   lbf_top  t11pin: Ant.b_Metal2: 3 nets over 200 x 1.1 (worst 228.4), 10 within the margin
   lbf_top  t11pin: Ant.b_Metal3: 4 nets over 200 x 1.1 (worst 253.6), 12 within the margin
   lbf_top  t11pin: Ant.b_Metal4: 11 nets over 200 x 1.1 (worst 324.0), 12 within the margin
   nets over on Ant.b_TopMetal2 by place: lbf_group at (2599.2, 2308.3) 5, lbf_group at (2599.2, 28.6) 2,
                                          lbf_group at (28.8, 2308.3) 2, lbf_group at (28.8, 28.6) 2
   lbf_top  t11pin: FAIL 11 nets over a limit by more than 10%

Every net over the bound now has two gates and is still inside a partition
(worst 324.0 at x = 3,605.10, y = 2,397.74 um, in the partition placed at (2,599.2,
2,308.3)); the nets were not yet traced to their pins. The likeliest cause
is the diodes that legalization set 20 um or more from their pins (465 of
552), which the router may join above the pin's layer. Next: name the 11
nets from the report's points, and give the diodes a reserved site at each
pin before the focal registers are placed, or join each to the pin's own
wire on the pin's layer.

Not run
-------

- Sign-off and the stricter check on t11dio (both ended by the
  out-of-memory killer).
- ``signoff run --record`` on f8pin and t11pin: ``runs/signoff.csv`` still
  holds f8eco's and t11eco8's figures.
- The stricter check through the top's own inputs, as in
  ``runs/lbf_top-antenna-strict.rst``.
