Burn-down by class
==================

The tables below give what each deciding run of a level still misses, class by
class, as the run records, the runs table and the README give it. Nothing
here was run again and no figure is derived from another. Each figure carries
its reader:

- ``signoff run`` (S), each corner in a session of its own
- the flow's own report or the ECO session (F), with the corners loaded
  together, which is not a sign-off reading
- one of the own scripts (O): ``make signoff-scripts``, ``signoff-rules`` or
  ``signoff-utilization``

"not run" means that no record shows the check run on that database, and "not
read" that it ran but no record gives the figure. No figure comes from ``runs/signoff.csv``. Setup, slew and
capacitance are at the slow corner, clock-pin slew at the typical corner, and
hold is given slow / typical / fast where all three were read.

Partition
---------

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - f4
     - f4eco
     - f5
     - f5eco
     - f6
     - f7
     - f8
     - f8eco
     - f10
     - f11eco2
   * - sign-off run
     - whole run, 17 checks passed
     - whole run, 20 checks passed
     - slack, electrical, parasitics and clocks only
     - slack, electrical, parasitics, clocks, routing and antenna only
     - ended together with f7's run, checks that ran not recorded
     - whole run, ended after 4,426 s before drc and mutants reported
     - whole run, 26 checks passed
     - whole run, ``SIGNOFF PASS``, 29 checks, recorded
     - whole run, 27 checks passed; slack, mutants and record failed
     - whole run, ``SIGNOFF PASS``, 29 checks, recorded (bench of b21e20d); a first run on the older bench failed mutants and record
   * - setup, worst and endpoints
     - -1.834 ns, 108 (S); -0.212 ns after the tree (F)
     - -1.694 ns, 346 (S); output ``scan_out[7]`` -2.466 ns (S); -0.146 ns in
       the ECO session (F)
     - -2.519 ns, 69 (S); -0.160 ns after the global route's repair (F)
     - -1.187 ns, 7 (S, and F on the ECO's extraction)
     - -1.159 ns, 92 (S); -0.069 ns after the global route's repair (F)
     - -0.520 ns, 24 of 12,445 (S); output ``fidx_hit`` -0.018 ns (S);
       +0.021 ns after the global route's repair, -0.10 ns in the final
       report (F)
     - -0.379 ns, 3 of 12,445 (S); output ``fout_data[57]`` -0.048 ns (S); -0.16 ns in the final report (F)
     - +0.070 ns, output +0.307 ns (S); +0.066 ns on the round's extraction (F)
     - -0.208 ns, 1 of 12,763 (S); +0.107 ns in the final report (F)
     - +0.112 ns (S); +0.107 ns on the round's extraction (F)
   * - hold, worst
     - -0.587 / -0.508 / -0.480 ns (S)
     - met at every corner (S)
     - -0.247 / -0.222 / -0.211 ns (S)
     - +0.079 / +0.055 / -0.019 ns, 2 endpoints at fast (S)
     - -0.011 ns at fast, 2 scan inputs (S)
     - +0.071 / +0.029 / +0.009 ns (S)
     - +0.148 / not read / +0.027 ns (S)
     - +0.167 / +0.108 / +0.040 ns (S)
     - not read / not read / -0.007 ns, 1 endpoint (S)
     - +0.135 / +0.093 / +0.049 ns (S)
   * - recovery
     - -0.307 ns (S)
     - -1.607 ns, 145 endpoints on ``rst_n`` (S)
     - not read
     - not read
     - not read
     - met (S)
     - met (S)
     - +1.696 ns (S)
     - met (S)
     - +2.335 ns (S)
   * - slew pins
     - 218 (S)
     - 60 (S)
     - 98 (S)
     - 15 (S)
     - 100 (S)
     - 0 (S)
     - 0 (S)
     - 0 (S)
     - 0 (S)
     - 0 (S)
   * - capacitance pins
     - 120 (S)
     - 73 (S)
     - 54 (S)
     - 20 (S)
     - 14 (S)
     - 1, ``place16367/X`` 344 fF (S)
     - 0 (S)
     - 0 (S)
     - 0 (S)
     - 0 (S)
   * - clock-pin slew
     - 427 ps on 3 pins (S)
     - 220 ps on 1 pin (S)
     - 520 ps, 6 pins over 150 ps (S)
     - 507 ps, 4 pins over 150 ps (S)
     - not run
     - clocks check passes (S)
     - clocks pass (S)
     - clocks pass (S)
     - clocks pass (S)
     - clocks pass (S)
   * - skew
     - 0.743 ns slow, 0.450 ns fast, partition alone (O)
     - not read
     - 0.654 ns (S)
     - 0.743 ns (S)
     - not run
     - clocks check passes (S); own script not run
     - clocks pass (S)
     - clocks pass (S)
     - clocks pass (S)
     - clocks pass (S)
   * - antenna nets
     - 1, ratio 298 (S); 1 (F)
     - passes (S)
     - 6 (F); not run (S)
     - 60, worst ratio 654 (S); 61 before the lost antenna round (F)
     - 1, ratio 209 (S); 1 (F)
     - 1, ratio 255 (S); 1 (F)
     - 0 (S)
     - 0 (S)
     - 0 (S)
     - 0 (S)
   * - router markers, DRC
     - router 0 (F); 1 open net, DRC 4 minimum-area markers on it (S)
     - router 137 after the capped antenna rounds (F); 2 open nets, 9
       spacing and minimum-area markers, DRC 7 markers (S)
     - router 2 (F); DRC not run
     - router 0 (F); 1 open (``clk``), 2 spacing and 9,874 minimum-area
       markers (S); DRC not run
     - router 2 (F); DRC not run
     - router 4, Metal2 against a supply connector (F); no open net (S); DRC
       did not report, the decks that finished wrote no marker (S)
     - 0 markers (F); DRC passes (S)
     - 0 markers (F); DRC passes (S)
     - 0 markers (F); DRC passes (S)
     - 0 markers (F); DRC passes (S)
   * - LVS
     - 1 net in 2 pieces (S)
     - 2 opens, 10 shorts (S)
     - not run
     - not run
     - not run
     - matches (S)
     - passes (S)
     - passes (S)
     - passes (S)
     - passes (S)
   * - rule report: reserved tracks, trunk off layers, padding faults
     - 0, 16, 9 (O)
     - 0, 16, 17 (O)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0, 28, 15 (O)
     - 0, 9 (and 94 at the default width), 13 (O)
     - 0, 30, 0 (O)

The partition's progress reads as follows:

- f7 leaves setup (-0.520 ns on the refill claim), one capacitance pin, one
  antenna net and four router markers. Its DRC verdict was not read, so no
  partition run has a clean DRC verdict.
- f5's six antenna nets are the flow's own check, because its sign-off run
  left antenna out.
- f5eco's antenna count differs by reader: 61 nets in the flow's check on the
  routed database before its lost antenna round, 60 at sign-off.
- f6's sign-off run was ended with f7's, and its record names only the
  setup, hold, electrical and antenna figures.
- f7's recovery, clock-pin slew and skew come from the README, since the run
  record gives no line for them. The rule report has not run since f4eco.
- f10 and f11eco2 are on the RTL of the fetch-path change (078ed44). f10
  misses setup on one endpoint and its rule report finds 94 trunk segments
  at the default width; f11, routed again with the trunk rule in force, and
  its two ECO rounds meet timing and leave 30 trunk segments off the layers.

Top
---

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - t8
     - t8eco (sign-off run t8full)
     - t9
     - t10
     - t11 (sign-off run t11full)
     - t11eco
   * - sign-off run
     - whole run without the kit's extra rules, DRC still running when
       recorded
     - whole run, 22 checks passed
     - none
     - none
     - whole run, 24 checks passed, 77 min at 6 threads
     - whole run, structure, equiv and rtl fail (port buffers)
   * - setup, worst and endpoints
     - -1.056 ns, 1,257 of 12,082 (S); -0.75 ns after the tree, +0.051 ns on
       the flow's extraction (F); -0.874 ns flat across both levels (O)
     - -1.315 ns, 625 of 12,050 (S); output ``fout_data`` -0.690 ns, 7 of
       819 (S); -0.828 ns in the ECO session (F)
     - -0.75 ns after the tree, -0.386 ns and 256 endpoints on the global
       route (F)
     - -1.28 ns after the tree, ``u_group1/fidx_delay[14]`` (F)
     - -0.328 ns, 128 of 12,050 (S)
     - -0.460 ns, 192 of 12,050 (S); -0.461 ns on the ECO's extraction (F)
   * - hold, worst
     - -2.571 ns in shift at slow (S); -0.641 ns slow, -0.261 ns fast on the
       flow's extraction (F); -0.595 ns flat (O)
     - -0.018 ns at fast in func and shift, 3 endpoints (S)
     - +0.05 ns after the tree (F)
     - +0.05 ns after the tree (F)
     - +0.045 ns (S)
     - met (S)
   * - recovery
     - not read
     - passes (S)
     - not run
     - not run
     - passes (S)
     - passes (S)
   * - slew pins
     - 53 (S)
     - 86, worst 6.31 ns (S)
     - not run
     - not run
     - 36, worst 3.97 ns (S)
     - 0 (S)
   * - capacitance pins
     - 17 (S)
     - 15, worst 353 fF (S)
     - not run
     - not run
     - 0 (S)
     - 0 (S)
   * - clock-pin slew
     - clocks check passes (S)
     - clocks check passes, 16 of 16 (S)
     - not run
     - not run
     - 156 ps at typical, 1 pin (S)
     - read with the clocks check below
   * - skew
     - flat 0.973 ns slow, 0.519 ns fast (O); spread across both levels
       1.06 ns (O, README)
     - clocks check passes (S); own script not run
     - not run
     - not run
     - port skew 0.176 ns against 0.5 ns (S)
     - not read
   * - antenna nets
     - 8 (S)
     - 5, worst ratio 542 (S); 5 (F)
     - not read
     - not read
     - 0 with the partition inputs unchecked (S)
     - 483 into partition inputs, with their antenna areas in the view (S)
   * - router markers, DRC
     - router 1, a short at the ``reg_clk`` pin (F); 2 open clock nets (S);
       DRC not read
     - router 0 (F); routing's own items pass, no open net (S); DRC 3 of 4
       items, 12,288 off-grid Metal1 pin points (S)
     - router 2 through the 43rd iteration of the antenna reroute (F); DRC
       not run
     - detailed routing stopped by hand, markers not read; DRC not run
     - router 0 (F); routing passes; DRC 3 of 3 items (S)
     - router 0 (F); routing and DRC pass (S)
   * - LVS
     - open (S), figure not read
     - 11 of 12 items, the top's own comparison matches (S)
     - not run
     - not run
     - 11 of 12 items, the twelfth a stale pending row (S)
     - passes, 11 of 11 items (S)
   * - rule report: reserved tracks, trunk off layers, padding faults
     - 0, 40, 10 (O)
     - 0, 36, 12 (O, README)
     - not run
     - not run
     - not run
     - 0, 39, 42, every padding fault a diode beside a padded cell (O)

Top, later rounds
-----------------

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - t11eco5
     - t11eco6
     - t11eco7
   * - sign-off run
     - whole run, 27 checks passed, 106 min at 4 threads
     - none
     - whole run with ``--record``, 29 checks passed, clocks failed on port
       skew; 83 min at 8 threads
   * - setup, worst and endpoints
     - -0.226 ns, 77 of 12,050 (S); -0.216 ns on the round's extraction (F)
     - +0.001 ns on the round's extraction, -0.005 ns from its filled
       database (F); -0.066 ns flat, 1 endpoint (O)
     - +0.016 ns (S); +0.027 ns on the round's extraction (F); +0.007 ns
       flat (O)
   * - hold, worst
     - met (S); +0.049 ns at fast (F)
     - +0.048 ns at fast (F); +0.040 ns flat at fast (O)
     - +0.048 ns at fast (S); +0.040 ns flat at fast (O)
   * - slew pins
     - 91 on ``test_mode``, worst 4.297 ns (S)
     - 91 on ``test_mode`` (F)
     - 0 (S)
   * - capacitance pins
     - 0 (S)
     - 0 (F)
     - 0 (S)
   * - clock-pin slew, skew
     - clocks check passes, 16 of 16 (S); flat skew 1.349 ns at slow (O)
     - flat skew 1.364 ns at slow, 0.681 ns at fast; insertion 3.845 ns at
       slow (O)
     - clock-pin slew and tree pass; port skew 0.567 ns at slow against
       0.5 ns, 7 of 603 port registers (S); flat skew 1.650 ns at slow,
       0.697 ns at fast, insertion 4.130 ns at slow (O)
   * - antenna nets
     - 12 (S)
     - 0 (F)
     - 0 (S)
   * - router markers, DRC, LVS
     - router 0 (F); DRC 3 of 3, LVS 11 of 11 (S)
     - router 0 (F)
     - router 0 (F); DRC 3 of 3, LVS 11 of 11 (S)
   * - rule report: reserved tracks, trunk off layers, padding faults
     - 0, 50, 69 (O)
     - 0, 56, 69 (O); IR 0.935% VDD, 0.878% VSS (O)
     - 0, 56, 0 (O); IR 0.935% VDD, 0.876% VSS (O)

t11eco8, the fourth round, changed only the 13 registers behind six skew
buffers: sign-off passes whole (``SIGNOFF PASS lbf_top: 30 passed``, setup
+0.017 ns, hold +0.048 ns, port skew 0.373 ns, 0 slew, capacitance and
antenna, DRC 3 of 3, LVS 11 of 11); the own scripts read flat skew 1.430 ns
at slow and the rule report 0, 56, 0 (O). ``signoff run --release`` on it
passes too (31 passed). The stricter antenna check on its merged GDS fails 55
partition-input nets over 1.1 times the bound, worst ratio 386.9 (O), where
sign-off and the round read 0. t11eco9 gave 345 such inputs a diode: 3
antenna nets left after three passes and setup -0.165 ns on the round's
extraction (F), so it was not signed off (``runs/lbf_top-antenna-strict.rst``).

On the present RTL (078ed44), t12 and its rounds (``runs/lbf_top-t12eco.rst``):
t12eco1 fails routing (6 Metal4 shorts of a ruled trunk stub at two partition
clock pins), electrical (2 slew pins on the reset cells, 1 capacitance pin,
``output2220/X`` 602.5 fF) and slack (-0.141 ns, 61 of 12,050 endpoints)
and passes the other checks (S); t12eco3 fails routing on the same shorts,
electrical on ``output2220/X`` and slack at -0.0099 ns on one endpoint (S,
run t12eco3q), and tapered passes routing and parasitics (S, run
t12eco3tap). t12eco (t12eco5 tapered) gives ``SIGNOFF PASS lbf_top: 30
passed``: setup +0.098 ns, hold +0.050 ns, 0 slew, capacitance and antenna,
DRC 3 of 3, LVS 11 of 11 (S); flat setup +0.161 ns and hold +0.032 ns, flat
skew 1.513 ns at slow, rule report 0, 69, 0, IR 0.989% VDD and 1.076% VSS,
stricter antenna check 0 nets over 220 (O).

The partition runs f8dio and f8pin (``runs/lbf_group-input-diodes.rst``) add
only a diode at each signal input, beside its gates or at its pin: both sign
off (``SIGNOFF PASS lbf_group: 30 passed``; setup +0.049 and +0.038 ns, hold
+0.050 and +0.045 ns at fast, 0 slew, capacitance and antenna, DRC and LVS
clean (S)), and the stricter check passes on each alone (O). t11pin, the top
t11eco8 with f8pin's layout merged, read the same timing as t11eco8 and
gives ``SIGNOFF PASS lbf_top: 31 passed`` (S). The stricter check on its GDS reads 11 nets
over 220, worst 324.0 (O), against t11eco8's 55. t11dio's
runs were ended by the out-of-memory killer.

f8join and f8join2 move the diodes that the own input diode join check finds
joining after the first gate onto their pins (82 late inputs on f8pin, 18 on
f8join, 5 on f8join2 (O)). f8join signs off (``SIGNOFF PASS lbf_group: 30
passed``, setup +0.058 ns, hold +0.044 ns (S)); f8join2 fails LVS and
routing on an open ``clk`` port (S). t11join2, t11eco8 with f8join2's
layout, reads setup -0.207 ns at slow at a partition input (S), and t11join
has no verdict (ended by the out-of-memory killer). The stricter check on
t11join2's GDS reads 2 nets over 220, worst 331.2, both the one input
``smp_data[93]`` that the join check finds late (O).

The top's progress reads as follows:

- t8eco is the only top run with a finished sign-off, and it is built on the
  partition of f4. It leaves setup on the reset fan-out and the focal-index
  inputs, output setup, hold at fast, 86 slew and 15 capacitance pins, 5
  antenna nets, the off-grid pin points and the partition inside LVS.
- t9 and t10 reached no sign-off. t10 has no run record, so its figures are
  the runs table's and the README's.
- The own flat timing, clock and IR scripts were not run again on t8eco, and
  its rule report is given by the README only.

Run t11 (the top on f8's clock-tree views, not in the table above) was
judged by sign-off's slack, electrical and antenna checks alone, with f8eco's
views: setup -0.328 ns on 128 endpoints (S), hold met (S), 36 slew pins at
slow (S), no antenna net with the partition's inputs unchecked (S).
