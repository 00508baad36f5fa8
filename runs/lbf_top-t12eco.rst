Top on the present RTL: ECO rounds t12eco1 to t12eco5, taper and sign-off (t12eco)
===================================================================================

Run t12 is the top on RTL 078ed44, built on f11's clock-tree views with the
clock trunk under its rule to every partition clock pin, routed to GDS with
f11's layout merged. The ECO rounds run on f11eco2's partition views
(``build/views/lbf_group_top``) and merge f11eco2's layout. Each round is
``make eco-round-top`` (``flow/common/eco_round.tcl``) on the extraction of
the one before; the first starts from sign-off's parasitics of t12. Setup
and hold below are the rounds' own readings at slow and fast, with 5% OCV
and 0.23 ns uncertainty.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Settings (beyond eco-round-top's)
     - Edits
     - Setup at slow: start, global route, extraction (ns)
     - Hold at fast, extraction (ns)
     - Electrical pins on the extraction (slew, capacitance, fanout)
   * - t12eco1
     - 6 threads, on t12's sign-off parasitics
     - 24 gates moved to their loads, hold repair
     - -0.493, -, -0.095
     - +0.014
     - 2, 1, 1
   * - t12eco2
     - 6 threads, ``TOP_ROUND_UPSIZE=0.35 TOP_ROUND_DROP_DIODES=0``
     - 15 gates moved, 2 slow drivers given a buffer, hold repair
     - -0.142, -0.084, -0.122
     - +0.049
     - 2, 1, 1
   * - t12eco3
     - 6 threads, as t12eco2 and ``TOP_ROUND_EDIT_MARGIN=0.1 TOP_ROUND_SLEW_NETS=1``
     - 32 gates moved, registers behind three clock buffers, 1 driver sized
       and 2 buffered, ``test_mode`` and ``fout_data[307]`` repaired alone
     - -0.122, +0.070, +0.001
     - +0.047
     - 0, 1, 0
   * - t12eco4
     - 8 threads, ``TOP_ROUND_PULL= TOP_ROUND_SKEW= TOP_ROUND_SKEW_DEPTH=4``
     - none beyond hold repair
     - -0.011, -0.011, -0.010
     - +0.050
     - 0, 1, 0
   * - t12eco5
     - 8 threads, ``TOP_ROUND_SKEW= TOP_ROUND_SKEW_DEPTH=4
       TOP_ROUND_UPSIZE=0.35 TOP_ROUND_EDIT_MARGIN=0.1 TOP_ROUND_SLEW_NETS=1``
     - ``output2220`` sg13g2_buf_2 to sg13g2_buf_8 (the port-net driver, now
       sized), ``u_axi_ar/_449_`` and ``u_axi_ar/_646_`` (sg13g2_nand3_1 at
       0.87 and 0.41 ns of slew) each given a buffer
     - -0.008, +0.057, +0.100
     - +0.050
     - 0, 0, 0

Every round's detailed route ended at 0 markers. The rounds' extractions
found trunk nets open after the route and routed them again: t12eco2
``clknet_1_1_3_clk_regs``, ``clknet_3_0_1_clk_regs``, ``net14283``,
``net14285``; t12eco3 ``clknet_1_1_3_clk_regs``, ``net14285``; t12eco4 and
t12eco5 ``net14285``.

Sign-off of t12eco1 (early look)
--------------------------------

``signoff run signoff/lbf_top.toml -D top_work=build/lbf_top_t12eco1 -j 3``
(f11eco2's views and layout), 83 minutes, while t12eco2 ran::

   PASS  structure, equiv, coverage, drc, bench, rtl, antenna, lvs, crossings,
         gatesim, grid, placement, macros, power, parasitics, corners, mutants
   FAIL  routing      5 of 6 items passed
         fail rules/Short/Metal4: 6 ... inst:u_group1 and net14286 at 3489.450 2308.320 um ...
   FAIL  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_rst_core/_4_/A 2.995 ns (at most 2.507) ...
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output2220/X 602.5 fF (at most 600)
   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.14149 ns (at least 0), m_axi_wready to u_axi_w/m_data[39]$_DFFE_PN0P_/D;
              61 of 12050 endpoints miss, by 1.878 ns in all

and ends::

   SIGNOFF FAIL lbf_top (not signed off): 27 passed; failed: routing, slack, electrical, record; not applicable: frozen, rebuilt, faults

Shorts at the partition clock pins
----------------------------------

``net14286`` is the trunk net from ``wire14290`` to ``u_group3/clk`` and
``u_group1/clk``, under ``lbf_trunk`` (0.4 um on Metal4). In t12eco1's and
t12eco3's DEF its last path into each pin is at the rule's width::

   NEW Metal4 ( 3489600 2306640 ) ( * 2308320 0 )

while ``net14285`` reaches ``u_group0`` and ``u_group2`` on ``TAPER`` paths.
The partition's clock pin is 0.2 um wide (890.3 to 890.5 um) and the
abstract's obstruction covers its Metal4 beside the pin, so the 0.4 um end
touches it. ``taper-top`` (``flow/common/taper_pins.py``) writes such paths
again without the rule. On t12eco3's database it tapered the two stubs::

   tapered net14286 Metal4 (3489.600 1219.680) (3489.600 1221.780)
   tapered net14286 Metal4 (3489.600 2306.640) (3489.600 2308.320)
   66 nets under lbf_trunk, 2 pin stubs tapered

and ``signoff run --only routing,parasitics`` on it (run t12eco3tap) passed
both: routing 6 of 6, parasitics 3 of 3. The same checks on t12eco3 as
routed (run t12eco3q) failed routing on the six shorts, electrical on
``output2220/X`` (602.5 fF) and slack at -0.0099 ns on one endpoint
(``m_axi_arready`` to ``u_axi_ar/m_data[26]``, through ``u_axi_ar/_449_``, a
sg13g2_nand3_1 at 0.87 ns of slew); t12eco5 was run for those two.
``make taper-top-cases`` shows the script's own check stop when the rule is
written back on every path (``TAPER ERROR: the rewritten wire of net14286
differs from the one meant``).

t12eco: stubs tapered
---------------------

``make taper-top TOP_TAPER_FROM=build/lbf_top_t12eco5 TOP_TAPER_RUN=t12eco
GROUP_RUN=f11eco2 TOP_VIEWS=build/views/lbf_group_top NUM_CORES=8`` (the
last step of ``make eco-final-top``) on t12eco5's filled database, then the
flow's final report and GDS; t12eco5 and the taper together took 25 minutes::

   tapered net14286 Metal4 (3489.600 1219.680) (3489.600 1221.780)
   tapered net14286 Metal4 (3489.600 2306.640) (3489.600 2308.320)
   66 nets under lbf_trunk, 2 pin stubs tapered

Sign-off of t12eco
------------------

``signoff run signoff/lbf_top.toml -D group_views=build/views/lbf_group_top
-D group_results=build/lbf_group/f11eco2/results/ihp-sg13g2/lbf_group/base
-D top_work=build/lbf_top_t12eco -j 8 --record`` (run ``lbf_top.t12eco``,
bench of f5281c0, 56 minutes)::

   PASS  routing      6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... setup_slack_ns=0.09805 hold_slack_ns=0.050131 power_mw=335.34 cell_area_um2=9.1197e+05 ...
   SIGNOFF PASS lbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its 31 figures are in ``runs/signoff.csv``. The mutant survivors are the
four of the README (9, 15, 16 and 24 in the draw over all modules).

Own checks across both levels
-----------------------------

``make signoff-scripts GROUP_RUN=f11eco2 TOP_VIEWS=build/views/lbf_group_top
TOP_WORK=build/lbf_top_t12eco SIGNOFF_TOP_DIR=build/lbf_top_t12eco/results/ihp-sg13g2/lbf_top/base
SIGNOFF_WORK=build/signoff_scripts_t12eco SIGNOFF_THREADS=2``, the partition
f11eco2 and the top t12eco:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Verdict
   * - ``signoff-timing`` (flat: both levels' netlists, each with its
       flow's SPEF)
     - func slow setup +0.161 ns, hold +0.123 ns; func fast setup +1.343
       ns, hold +0.032 ns; shift slow +2.493 / +0.123 ns; shift fast +5.467
       / +0.032 ns; 0 failing endpoints
     - passes
   * - ``signoff-clock``
     - 29,877 sinks; slow: insertion 4.097 ns late, 2.337 ns early, skew
       1.513 ns late; fast: insertion 1.996 ns, skew 0.686 ns; worst tree
       slew 0.462 ns at ``u_group3/clkbuf_0_clk/A``
     - fails on skew at slow (0.7 ns)
   * - ``signoff-utilization``
     - partition 55.60%; top core 63.44% with the partitions and SRAMs,
       spine 30.88%, north arm 49.33%, south arm 4.26%
     - fails on the partition (52%)
   * - ``signoff-rules``
     - partition: 26 trunk nets, 0 without the rule, 30 segments off Metal4
       and Metal5, 0 width, spacing, reserved and padding faults; top: 66
       trunk nets, 0 without the rule, 69 segments off the layers (Metal2
       and Metal3 jogs at buffer pins), 0 width, spacing, reserved and
       padding faults
     - fails on the segments off the layers
   * - ``signoff-ir``
     - partition VDD 2.529%, VSS 1.484%; top VDD 0.989%, VSS 1.076%
     - fails on the partition's VDD (1.5%)
   * - ``signoff-antenna`` (the stricter deck on each GDS)
     - partition: 0 nets over the bound outside the kit's SRAM layout; top
       (merged with f11eco2): 0 nets over 220, 1 within the margin on
       Metal4 and above
     - passes at both levels
   * - ``signoff-input-diodes`` (partition)
     - 552 inputs, 551 joined in time, 1 late (``scan_in[6]``)
     - fails

Scan and views
--------------

``make scan-top`` on t12eco with f11eco2: 8 chains of 3,744 flops through the
top (612) and the four partitions (783 each), 29,920 scan flops, ``SCAN
PASSED``. ``make scan-group GROUP_RUN=f11eco2``: 8 chains, 6,257 flops, ``SCAN
PASSED``. ``make views`` from f11eco2 and t12eco: ``VIEWS CHECK PASSED`` at
both levels.
