Partition: input diodes from placement, and the layout of the new fetch path (d1, f10, f10eco, f11)
===================================================================================================

The RTL changed after the freeze for the four fetch-path defects of the
read side (commits 436be13 and 2f46aba, merged at 078ed44): the channels of
a group ask for a block together, the next acquisition's first blocks are
fetched ahead of the switch, a prefetch claim stands while no point is in
the index or check stage, and the last half counts as in use only for a
clamped point. These runs lay the partition out again on that RTL, with the
input diodes placed under the pins at placement (``LBF_INPUT_DIODE_ROWS``,
commit 5d4eac0) in place of f8pin's ECO round.

d1: input diodes at placement, frozen RTL
-----------------------------------------

``make final-group GROUP_RUN=d1 NUM_CORES=3`` on the frozen RTL (c2b811b)
with the flow of 5d4eac0. Each signal input gets an ``sg13g2_antennanp`` in
the first three rows within 6 um of its pin, and the focal register band
moves up by those rows.

- Global route without overflow, flow WNS +0.01 ns there.
- Final flow WNS -0.185 ns, TNS -0.22 ns, hold +0.009 ns; 0 router markers
  and 0 antenna nets after the antenna passes; utilization 54.25%.
- Input diode join check on ``5_route.odb``: 551 of 552 inputs joined no
  later than their first gate, 0 late, 1 fault. The fault was ``scan_en``:
  the fanout repair and the port buffers had moved every load of the input
  to a new net, and its diode stayed on the old one. Since f2351a5 the
  partition's step before global routing joins such a diode back to the
  input's own net (FLW 935 if none is left to join).

d1 took no ECO round and was not signed off.

f10: the new RTL
----------------

``make final-group GROUP_RUN=f10 NUM_CORES=6`` on RTL 078ed44, restarted
from the global route once f2351a5 was in. Synthesis gives 46,583 cells
against 43,002 for the frozen RTL (+8%).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Notes
   * - placement
     - +0.20
     -
   * - global route
     - not read
     - no overflow
   * - final (flow's report)
     - +0.107, TNS 0
     - hold -0.005 ns; 0 router markers, 0 antenna nets; utilization 55.5%,
       52,428 standard cells with 648 antenna cells

The join check on f10's ``5_route.odb`` reads 1 late input of 552
(``scan_in[6]``: the diode joins at Metal3, a gate at Metal2) and 0 faults.

Sign-off run ``lbf_group.f10`` (``signoff run signoff/lbf_group.toml -D
group_run=f10 -j 4``, 59 minutes beside f10eco)::

   FAIL  slack        39 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.2076 ns (at least 0), g_last[1].window_copy[5]$_DFF_PN1_/Q
              to g_window[1].u_window.refill_claim[0]$_DFF_PN0_/D; 1 of 12763 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.006877 ns (at least 0), u_packer.collector[138]$_DFF_P_/Q
              to u_packer.flush_top[0]$_DFFE_PN0P_/SCD; 1 of 12763 endpoints miss
   FAIL  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   FAIL  record       17 of 24 items passed
   SIGNOFF FAIL lbf_group (not signed off): 27 passed; failed: mutants, slack, record

Every other check passed, DRC (3 of 3), LVS (10 of 10), antenna, routing,
IR, electrical and gate simulation among them. The setup miss runs from a
window's copy of the last sample to its refill claim register (``want_q``),
25 cells deep. The record item fails on the
figures that the new RTL moves (synthesis cells 46,580 against 42,999, cell
area 878,840 um2 against 845,180 um2, power 59.93 mW against 56.69 mW).

The project's rule report on f10's ``6_final.odb`` (``make signoff-rules``)
fails::

   RESULT reserved 0 trunk_rule 0 trunk_layer 9 trunk_width 94 trunk_spacing 0 padding 13

The 94 trunk segments at the default width come from the antenna passes
after routing, which ran the detailed router with the trunk rule lifted.
Since db86238 the rules are lifted only for the incremental global routes
and given back before each detailed route.

f10eco: stopped in its extraction
---------------------------------

``make eco-round-group ECO_FROM=f10 ECO_RUN=f10eco ECO_ROUNDS=1
ECO_ROUTE_ITERATIONS=20 ECO_REROUTE=
ECO_SOURCE_SPEF=build/signoff/lbf_group.f10par/parasitics NUM_CORES=4``.
The repairs took the slow setup to +0.116 ns and hold to +0.050 ns on the
global route (7 buffers, 22 cells sized up, 125 hold buffers). After the
antenna pass the extraction found two trunk nets open
(``clknet_2_0_0_clk_regs``, ``clknet_1_0_2_clk_regs``); with their wires
destroyed the incremental route left them without guides, so the whole
design was routed globally again, and the next extraction wrote ``clk``
with no connection (RCX-0114, the net does not start from a pin), which
the timer refused (STA-1670). The round stopped there without a database.
Its last routed database holds an empty wire for ``clk``, where f10's runs
from the pin on Metal4. The extraction's count of nets with pins apart does
not see a net without any connection, and which of the round's routes
dropped the wire is not known. Since 0450fc6 every detailed route of a
round keeps the wires of the port nets under a rule, as the fill stage's
route already did after the same fault on f4eco and f6.

f11: routed again with the trunk rule in force
----------------------------------------------

f10's global route (copied with its stages before it) routed again with the
flow of b7815a9, whose antenna passes and fill stage give the rules back
before each detailed route: ``make final-group GROUP_RUN=f11
NUM_CORES=8``, 32 minutes for the route with three antenna passes, 4
minutes for the fill stage.

- Router at 0 violations after each pass, 0 antenna nets after the route.
- Flow's final report: setup +0.046 ns, hold +0.028 ns, TNS 0; 0 slew and
  capacitance misses; 52,428 standard cells, utilization 55.5%.
- Rule report on ``6_final.odb``: ``RESULT reserved 0 trunk_rule 0
  trunk_layer 13 trunk_width 0 trunk_spacing 0 padding 13``. The width
  faults are gone; the 13 segments off Metal4 and Metal5 and the 13 diodes
  beside padded cells remain.

Sign-off's parasitics check on f11 fails on two trunk nets, which the
router's passes reported clean::

   fail slow_1p08V_125C: 2 of 52233 loaded nets have no or partial parasitics (unrouted or open?):
        clknet_2_0_0_clk_regs, clknet_1_0_2_clk_regs

They are the two nets that f10eco's antenna pass left open. The ECO round
below routes both again. The route that opened them is the fill stage's
(see "Open trunk nets traced to the fill stage" below).

f11eco and f11eco2: ECO rounds
------------------------------

``make eco-round-group ECO_FROM=f11 ECO_RUN=f11eco ECO_ROUNDS=1
ECO_ROUTE_ITERATIONS=20 ECO_REROUTE=
ECO_SOURCE_SPEF=build/signoff/lbf_group.f11par/parasitics NUM_CORES=4``
(the partition stage of ``make signoff``), on the parasitics that sign-off
extracted from f11 in spite of its failed check::

   ECO round 1, start: slow setup -0.134 hold 0.124, fast setup 0.778 hold 0.022, typ setup 0.553 hold 0.074
   ECO round 1 pass 2, on the global route: slow setup 0.113 hold 0.155, fast setup 0.778 hold 0.051, typ setup 0.553 hold 0.098
   ECO TIME round 1 detailed route: 8 min 46 s           (0 markers)
   ECO TIME round 1 antenna pass 1: 7 min 09 s           (0 markers)
   ECO round 1, extracted: slow setup -0.019 hold 0.151, fast setup 0.781 hold 0.040, typ setup 0.557 hold 0.090,
                           slew 0 capacitance 0 fanout 0

The round's extraction found no open net, and ``clk`` kept its wire.
Extracted setup at slow came out 0.13 ns under the global-route estimate, so
a second round runs on f11eco's own extraction (f11eco2).

``make eco-round-group ECO_FROM=f11eco ECO_RUN=f11eco2 ECO_ROUNDS=1
ECO_ROUTE_ITERATIONS=20 ECO_REROUTE=
ECO_SOURCE_SPEF=build/lbf_group/f11eco/results/ihp-sg13g2/lbf_group/base/eco_rounds/round_1
NUM_CORES=4``, 40 minutes to GDS::

   ECO round 1 pass 2, on the global route: slow setup 0.106 hold 0.156, fast setup 0.793 hold 0.050, typ setup 0.568 hold 0.099
   Nets open in the extraction, routed again: clknet_1_0_2_clk_regs
   ECO round 1, extracted: slow setup 0.107 hold 0.135, fast setup 0.794 hold 0.049, typ setup 0.570 hold 0.093,
                           slew 0 capacitance 0 fanout 0

The open trunk net was routed again, and ``clk`` kept its wire through the
route after it.

Own checks on f11eco2
---------------------

Each on ``6_final.odb`` (or its GDS) at one thread, ``GROUP_RUN=f11eco2``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Verdict
   * - ``make signoff-rules``
     - 26 trunk nets, 0 without the rule, 0 width or spacing faults; 30
       trunk segments off Metal4 and Metal5; 0 reserved-track and 0
       padding faults
     - fails (layers)
   * - ``make signoff-utilization``
     - 55.60% of the core
     - fails (52%)
   * - ``make signoff-input-diodes``
     - 551 of 552 inputs joined no later than their first gate, 1 late
       (``scan_in[6]``, diode at Metal3, gate at Metal2), 0 faults
     - fails
   * - ``make signoff-ir`` (typical corner, activity 0.2, grid fed every
       151.2 um)
     - VDD 2.529%, VSS 1.484%
     - fails on VDD (1.5%)
   * - ``make signoff-antenna`` (partition GDS alone)
     - 0 nets over the bound outside the kit's SRAM layout (3 inside it,
       listed only, worst 224.7)
     - passes

Sign-off of f11eco2
-------------------

The first whole run (``signoff run signoff/lbf_group.toml -D
group_run=f11eco2 -j 4``, bench of c6755d7) passed 28 checks and failed
mutants (25 of 30 in the draw over all modules) and record. Setup +0.112 ns
at slow, +0.716 ns typical, +1.051 ns fast; hold +0.135 / +0.093 / +0.049
ns; recovery +2.335 ns; 0 slew, capacitance and fanout pins.

With the bench of b21e20d, whose new tests catch the survivors of the
window and the request generator, the whole run with ``--record`` (run
``lbf_group.f11eco2r``, 4 threads, 80 minutes)::

   PASS  mutants      2 of 2 items passed
         note: survivor 94 (control) ... note: survivor 106 (control) ...
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS lbf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures: setup +0.112 ns, hold +0.049 ns,
46,580 cells in synthesis, 880,570 um2 of cells, 59.93 mW.

Open trunk nets traced to the fill stage
----------------------------------------

Each routing stage's database of f11 and t12 was extracted alone
(``flow/signoff/extract.tcl``, the kit's pattern rules) and read by
``flow/common/spef_opens.py``:

.. list-table::
   :header-rows: 1

   * - Database
     - Nets with pins apart
   * - f11 ``5_2_route.odb`` (detailed route and its three antenna passes)
     - 0 of 52,233
   * - f11 ``5_3_fillcell.odb`` (fill stage: 2 diodes moved off supply
       connectors and their nets routed again)
     - 2: ``clknet_2_0_0_clk_regs``, ``clknet_1_0_2_clk_regs``
   * - t12 ``5_2_route.odb``
     - 0 of 46,323

So the nets open in f11 and in t12 (eight, where the fill stage moved 11
diodes) come from the fill stage's detailed route, which rewrote the two
trunk nets of f11 although nothing of theirs changed (their wires grew from
41 and 95 items to 53 and 107) and reported 0 violations. The fill stage
(``flow/common/fill_pre.tcl``) now extracts its routed database in a session
of its own, routes each net whose pins the extraction leaves apart again
(``flow/common/open_nets.tcl``, up to twice) and stops on a net still open.

Run f11fill: the fill stage alone on f11's ``5_2_route.odb`` with that
change, 8 threads as f11 (``make -f $FLOW_HOME/Makefile
DESIGN_CONFIG=flow/lbf_group/config.mk WORK_HOME=build/lbf_group/f11fill
NUM_CORES=8 do-5_3_fillcell``, 7 min 16 s)::

   Diodes under supply connectors: 2
   open_check_1.spef: 52233 nets read, 2 with pins apart
   Nets routed again: clknet_2_0_0_clk_regs clknet_1_0_2_clk_regs
   open_check_2.spef: 52233 nets read, 0 with pins apart
   [INFO ANT-0002] Found 2 net violations.

The two antenna nets after the stage (``net20600`` and
``g_window[4].u_window.s1_whole[6]``, both over the cumulative ratio on
Metal2 and above) are those that f11's own fill stage also left
(``ANT-0002`` 2 in its log), so the new check changes none of them; the
partition's ECO rounds repair them. The top's fill stage with the check was
not run.
