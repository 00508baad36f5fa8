Partition: repair on the global route (run f5)
==============================================

Run f4 met setup in the flow (-0.212 ns after the tree) and missed it by
1.83 ns at sign-off; its ECO f4eco read -0.146 ns in its own session and
-1.69 ns at sign-off. Run f5 is the partition of the RTL of commit c2b811b
with ``make final-group GROUP_RUN=f5 NUM_CORES=8`` and the flow of commit
c660cc4.

Cause
-----

f4's routed database was read twice in one session: once with the
placement estimate and once with sign-off's own slow-corner SPEF
(``build/signoff/lbf_group.f4/parasitics``).

.. list-table::
   :header-rows: 1

   * - Reading of f4
     - Setup WNS (ns)
   * - placement estimate
     - -0.191
   * - sign-off's extracted parasitics
     - -1.834

Over every fortieth signal net (1,149 nets) the extracted capacitance is
1.14 times the estimate (median 1.13, tenth percentile 1.00, ninetieth
1.30), so the wire model is not the cause. The worst path is, in sign-off's
report:

::

   3  432.2321  2.7159  2.1330  4.5996 ^ u_store.refill_data[49]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
  18  291.5313  1.8354  2.0681  6.6677 ^ fanout8046/X (sg13g2_buf_1)
   8  193.5726  1.2256  1.4114  8.0791 ^ fanout8045/X (sg13g2_buf_1)
   ...
   1  141.8588  1.8381  1.4725 10.4124 ^ _56508_/Y (sg13g2_a22oi_1)
                                       -1.8339   slack (VIOLATED)

Its nets carry several times their estimate: the flop's Q net 432 fF
against 101 fF (about 1.9 mm of routed wire, ten antenna diodes), the
``sg13g2_buf_1`` net 292 fF against 242 fF with 18 loads, and the two-pin
net of the last gate 142 fF against 31 fF, routed over about 580 um for a
spread of 10 by 151 um. These are detours around the SRAMs and through
crowded channels, and the fan-out trees' ``sg13g2_buf_1`` cells cannot
drive them. The flow repaired nothing after the tree: its repair on the
global route was switched off in f4, whose incremental routing had run for
over 15 minutes on a residual overflow.

Fixes
-----

- The flow's repair on the global route's parasitics is on
  (``SKIP_INCREMENTAL_REPAIR = 0``), and a residual overflow of the first
  global route is left to detailed routing (``-allow_congestion``) rather
  than stopping the run.
- The horizontal layers keep more tracks in global routing (Metal3 0.1 and
  Metal5 0.0 of adjustment, from 0.2 and 0.05): the first f5 attempt ended
  30 rip-up iterations with an overflow of 66, and a second 60 iterations
  with 58, all at the west mouth of the middle macro channel, on Metal3 and
  Metal5.
- The repairs start from ``sg13g2_buf_2`` (``flow/common/repair_cells.tcl``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Slow corner, flow's figures
     - f4
     - f5
   * - placed and repaired, WNS (ns)
     - -0.124
     - -0.06
   * - after the tree and its repair, WNS (ns)
     - -0.212
     - -0.13
   * - global-routing overflow
     - 0 after 30 iterations (0.5 / 0.2 / 0.15 / 0.05)
     - 0 in the first pass (0.5 / 0.1 / 0.15 / 0.0)
   * - on the global route before its repair, setup / hold (ns)
     - not read (no repair)
     - -0.639 (24 endpoints) / -1.188 (214 endpoints, the SRAM
       ``u_store.g_macro_port[1]`` address and data pins)
   * - after the repair on the global route, setup / hold (ns)
     - 
     - -0.160 / +0.05 (339 hold buffers, 31 setup buffers, 92 cells sized
       up)
   * - design area at global routing
     - 52%
     - 1,107,153 um2, 53%
   * - first detailed route
     - 42 min, 0 violations
     - 68 min, 21 iterations, 0 violations
   * - antenna round after routing
     - 
     - 85 antenna nets, 150 diodes; the reroute went from 2,505 markers to
       2 by its 8th iteration and stayed at 2 through its 64th and last;
       6 antenna nets (8 pins) were left. The routing stage took 3 h 20 min
       in all (7,908 s of it in the antenna round)

Fill, the final report and the GDS stream then finished (6_final.gds);
the run has no whole sign-off run yet. What it shows: on the global route's parasitics the
partition misses setup by 0.64 ns and hold by 1.19 ns before repair (f4 went
on to routing with both), and the repair there meets hold and leaves
-0.16 ns of setup, on a global route with no overflow.

Both this run and the top's run t9 end their first detailed route with no
marker and then stall at 2 markers in the antenna round's reroute
(``flow/common/route_post.tcl``, with the trunks' rules lifted). The diodes
of the antenna repair in the global-routing stage (150 and 6 in f5) leave
85 nets to the round after routing. The next step is to read those two
markers and to move the round's repair ahead of the first detailed route.

Sign-off of slack, electrical, parasitics and clocks
----------------------------------------------------

``signoff run signoff/lbf_group.toml -D group_run=f5 --only
slack,electrical,parasitics,clocks --out build/signoff/lbf_group.f5_timing
-j 6`` (5 minutes). Every net is annotated (parasitics fails only on the
pending row for f4eco's open nets). The repair on the global route did not
carry to sign-off:

::

   fail setup/func/slow_1p08V_125C: -2.5193 ns, u_store.refill_data[96]$_DFF_P_/Q
     to u_points.s3_first[16]$_DFF_P_/D; 69 of 12445 endpoints miss, by 18.33 ns in all
   fail hold/func/fast_1p32V_m40C: -0.21052 ns, u_store.mem_wdata[49]$_DFF_P_/Q
     to u_store.g_macro_port[0].u_sram.u_macro/A_DIN[49]; 81 of 12445 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.24718 ns; 14 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 54 pins over; worst
     u_store.refill_data[96]$_DFF_P_/Q 460.6 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 98 pins over; worst 4.166 ns
   fail slew/func/typ_1p20V_25C (clocks): 520.11 ps (at most 150),
     u_store.refill_data[61]$_DFF_P_/CLK; 6 of 6098 pins over

Fewer endpoints fail than in f4eco (69 against 346) but the worst is
worse (-2.52 ns against -1.69 ns): the fetched-burst store's refill-data
flops drive 400 to 460 fF of routed wire to the eight windows, far more
than the global route gave them. Whether the antenna round's two hours of
rerouting grew these nets, or the global route under-counts them, is not
read yet. The whole sign-off run of f5 was started and had not ended when
this was written.
