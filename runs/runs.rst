Runs
====

Slow corner (1.08 V, 125 C) setup, 7.52 ns clock. Placed figures are before
the flow's timing repair unless the stage says otherwise. Hold figures are the
flow's own, with both corners loaded in one session.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL / flow
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - r2
     - lbf_group
     - working tree before d24d747 / 8528f91
     - detailed placement
     - -14.48
     - -10,542
     - -0.55
     - placement 0.10
     - not run
     - 596,854 um2 cells, 42%
   * - r4
     - lbf_group
     - as r2
     - clock tree and repair
     - -5.31
     - -6,354
     - +0.05
     - not run
     - not run
     - not read
   * - timing1 to timing4
     - lbf_group
     - RTL timing rounds, last 7a5b658
     - global placement
     - -9.95 to -4.64
     - to -3,527
     - not read
     - not run
     - not run
     - 25,571 cells (Yosys)
   * - p1
     - lbf_group
     - 7a5b658 / 7a5b658
     - clock tree and repair
     - -0.73
     - -93.7 (endpoints)
     - +0.05
     - not run
     - not run
     - 1,007,593 um2 with macros, 48%
   * - t1
     - lbf_top
     - working tree before 7a5b658 / c4ede7f
     - detailed placement
     - -5.05 (own), -12.36 (into partitions)
     - -5,467
     - not read
     - placement 0.0994
     - not run
     - die 3,955.20 x 3,165.12 um
   * - t2
     - lbf_top
     - 7a5b658 / c4ede7f
     - detailed placement
     - -5.17 (-2.33 after a scratch repair)
     - -5,218 (-1,221)
     - not read
     - placement 0.10
     - not run
     - die 3,955.20 x 3,165.12 um
   * - f1
     - lbf_group
     - 7a5b658 / 8a5fd75
     - global routing (failed)
     - -0.73 (clock tree)
     - -93.7
     - +0.05
     - 1,656 (GRT-0116)
     - not run
     - 48% after the clock tree
   * - f2
     - lbf_group
     - 7a5b658 / 12b59e0 and soft blockages
     - global routing, repair stopped
     - -0.84 (clock tree)
     - -8.1
     - +0.05
     - 0
     - not run
     - 50% after the clock tree
   * - f3
     - lbf_group
     - 60fc8a5 / 60fc8a5
     - detailed routing (fill stopped, DPL-0010)
     - -0.79 placed, -0.015 clock tree, -0.002 global routing
     - -2.88 placed
     - +0.05
     - 0
     - 0 router violations, 0 antenna
     - 51% after the clock tree
   * - f3p
     - lbf_group
     - 60fc8a5 / full repair at placement
     - placement
     - +0.003
     - 0
     - 
     - 
     - 
     - 
   * - f4
     - lbf_group
     - bd65b5d / join pins, full placement repair, later routing fixes
     - detailed routing (again after the antenna round stopped)
     - -0.124 placed, -0.212 clock tree
     - -0.19 placed, -0.4 clock tree
     - +0.05
     - 65, 5, then 0
     - 0 router violations before the antenna round
     - 52% after global routing
   * - t4
     - lbf_top
     - 8a5fd75 / 6c8c74e before the wide arm
     - global routing (stopped)
     - -2.42 placed, -2.72 clock tree
     - -1,639 placed
     - +0.156 (fast +0.003)
     - 230,202 (scratch route)
     - not run
     - die 3,955.20 x 3,165.12 um
   * - t5
     - lbf_top
     - fd549d2 / 6c8c74e, partition views of f3
     - global routing (stopped)
     - -2.48 placed, -2.92 clock tree (scan_en)
     - -2,925 placed
     - +0.05
     - 12,772 after 10 iterations
     - not run
     - die 4,408.80 x 3,528.00 um
   * - t6
     - lbf_top
     - bd65b5d / 6c8c74e with the burst units in the spine, partition views of f4
     - global routing (overflow left)
     - -1.69 placed, -2.03 clock tree
     - -1,458 placed, -2,189 clock tree
     - +0.05
     - 3,848 after 10 iterations
     - not run
     - die 4,408.80 x 3,528.00 um
   * - t7
     - lbf_top
     - 746739f / 2df8b6a without the spread AXI pins, partition views of f4
     - global routing (stopped on the overflow)
     - -0.51 placed, -0.82 clock tree
     - -71.3 placed
     - +0.05
     - 135 after 20 iterations, all at the AXI pins
     - not run
     - die 4,408.80 x 3,528.00 um
   * - t8
     - lbf_top
     - 746739f / 2df8b6a, partition views of f4
     - GDS, sign-off run
     - -0.63 placed, -0.75 clock tree
     - -106.5 placed
     - +0.05
     - 0
     - 1 router marker (a short at the reg_clk pin)
     - die 4,408.80 x 3,528.00 um
   * - f4eco
     - lbf_group
     - bd65b5d layout / ECO on f4 (script of 3d617c7, resumed with 77f243e), judged on the RTL of c2b811b
     - GDS, sign-off run
     - -0.146 in the ECO session, -1.694 at sign-off
     - not read
     - met at sign-off, every corner
     - not run (ECO route of 3,343 nets)
     - 1 router marker, then 137 after the capped antenna rounds; sign-off: 2 opens, 10 shorts
     - die 1,780.80 x 1,191.12 um
   * - t8eco
     - lbf_top
     - 746739f layout / ECO on t8 (3d617c7), partition of f4, judged on the RTL of c2b811b
     - GDS, whole sign-off run t8full
     - -0.828 in the ECO session, -1.315 at sign-off
     - -67.4 in the ECO session
     - +0.228 slow; -0.018 fast in shift
     - not run (ECO route of 1,406 nets)
     - 0 router markers; 5 antenna nets
     - die 4,408.80 x 3,528.00 um
   * - t9
     - lbf_top
     - c2b811b / buffers at the partition outputs, no buf_1 in repairs, partition views of f4
     - detailed routing: 0 markers at its 5th iteration, then 2 through the 43rd of the antenna round's reroute (ended with the session)
     - -0.32 placed, -0.75 clock tree, -0.386 on the global route's parasitics
     - -4.96 placed, -120.0 clock tree
     - +0.05
     - 0
     - 2 router markers when the run ended
     - die 4,408.80 x 3,528.00 um
   * - f5
     - lbf_group
     - c2b811b / repair on the global route, more horizontal routing capacity, no buf_1 in repairs (c660cc4)
     - detailed routing: 0 markers at its 21st iteration, then 2 markers after the 64 iterations of the antenna round's reroute, 6 antenna nets; fill and GDS
     - -0.06 placed, -0.13 clock tree, -0.639 on the global route, -0.160 after its repair
     - -0.06 placed
     - -1.188 on the global route, +0.05 after its repair
     - 0
     - 2 router markers when stopped
     - 53% at global routing
   * - f5eco
     - lbf_group
     - c2b811b / ECO round on f5 from sign-off's parasitics (``make eco-round-group``, script of 7ffbb60 for the edits and repairs, routed with c29e6fc, filled with 9111514)
     - GDS, one ECO round; its antenna round was lost, so 61 antenna nets stand
     - -1.187 on the flow's extraction and at sign-off
     - -2.21 on the flow's extraction
     - -0.019 fast, +0.079 slow, the same at sign-off
     - not run (ECO route of 1,430 nets)
     - 0 router markers; sign-off: 1 open (clk), 9,876 spacing and minimum-area markers
     - die 1,780.80 x 1,191.12 um
   * - f6r
     - lbf_group
     - c2b811b / floorplan row, port flops under the SRAM pins, SRAM clock taps by tree depth (ba7f190)
     - global routing
     - -0.80 placed, -0.40 clock tree, -1.202 on the global route, +0.004 after its repair
     - -1.16 placed
     - +0.05 after the repair (13 hold buffers)
     - 0
     - not run
     - 46.0% at global placement (floorplan check)
   * - f6s
     - lbf_group
     - c2b811b / floorplan stack: the three SRAMs in one column at the middle of the north edge (ba7f190)
     - detailed placement stopped (DPL-0010, blocked layers, on the bottom SRAM)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not reached
   * - f6
     - lbf_group
     - c2b811b / f6r with the SRAM clock taps by arrival, 0.5 ns ahead (699df71, fill stage of 338d382)
     - GDS after a third fill stage: the first two dropped the clock port's pin segment in their ECO route
     - -0.80 placed, -0.43 clock tree, -1.240 on the global route, -0.069 after its repair
     - -1.16 placed
     - +0.05 after the repair (15 hold buffers)
     - 0
     - 2 router markers and 1 antenna net after the 64 iterations of the antenna round; sign-off setup -1.159 ns (92 endpoints), hold -0.011 ns fast, 100 slew and 14 capacitance pins
     - see the record
   * - f7
     - lbf_group
     - c2b811b / f6 with SRAM clocks 0.9 ns ahead, timing-driven placement, repair margins of 20% and 800 um, scan chains back to their pins, the capped antenna reroute (53fd7af)
     - GDS
     - +0.06 placed, +0.01 clock tree, -0.736 on the global route, +0.021 after its repair
     - 0.00 placed
     - +0.05 after the repair (79 hold buffers)
     - 0
     - 4 router markers (Metal2 against a supply connector) and 1 antenna net; sign-off setup -0.520 ns (24 endpoints), hold met, 1 capacitance pin, LVS matches
     - see the record
   * - f7eco
     - lbf_group
     - c2b811b / two ECO rounds on f7 from sign-off's parasitics (``make eco-round-group``, round 1 with 1ca2aee, round 2 with 766c77b)
     - GDS after two rounds
     - -0.020 on the flow's extraction after round 1 (``fidx_hit``), +0.090 after round 2; sign-off +0.070 (``fidx_hit``), +0.122 inside
     - 0 after round 2
     - +0.049 fast on the flow's extraction; sign-off +0.049 fast
     - not run (ECO routes)
     - 0 router markers, 0 antenna nets; sign-off routing, parasitics and antenna pass, DRC 0 markers
     - die 1,780.80 x 1,191.12 um
   * - f8
     - lbf_group
     - c2b811b / f7 with no ``sg13g2_buf_1`` from global placement on, estimates scaled per corner as sign-off extracts, slew margin 40%, setup margin 0.15 ns on the global route, grid connectors on Metal2 tracks, three antenna passes, focal registers at their pins (1d013d2)
     - GDS, whole sign-off run
     - +0.09 placed, +0.15 clock tree, -0.27 on the global route after its repair; sign-off -0.379 (3 endpoints), output -0.048
     - -0.28 on the global route; sign-off -0.749
     - +0.04 after the tree; sign-off +0.027 fast
     - 0
     - 0 router markers, 0 antenna nets; sign-off DRC, LVS, routing, antenna and electrical pass
     - die 1,780.80 x 1,191.12 um
   * - f8eco
     - lbf_group
     - c2b811b / one ECO round on f8 from sign-off's parasitics (``make eco-round-group``, 72ad285)
     - GDS, whole sign-off run, recorded
     - +0.066 on the round's extraction; sign-off +0.070, output +0.307
     - 0 at sign-off
     - +0.041 fast on the round's extraction; sign-off +0.040 fast
     - not run (ECO route)
     - 0 router markers, 0 antenna nets; sign-off DRC and LVS pass
     - 53.90% (own script)
   * - f9
     - lbf_group
     - c2b811b / f8 with the staging macro at x = 880 um (63b5bc2)
     - global routing
     - +0.03 placed, -0.18 clock tree, -0.28 on the global route after its repair
     - -1.08 on the global route
     - +0.05 after the tree
     - 0
     - not run
     - die 1,780.80 x 1,191.12 um
   * - t11eco9
     - lbf_top
     - c2b811b / ECO round on t11eco8's extraction: a diode at each of the 345 partition inputs whose antenna ratios at both levels sum over 180, their nets routed again, no other edit (d131858)
     - GDS; no sign-off (setup and antenna fail on the round's extraction)
     - -0.165 on the round's extraction (-0.084 on the edits' global route)
     - not read
     - +0.048 fast on the round's extraction
     - 0
     - 0 router markers; 3 antenna nets left after three passes
     - die 4,408.80 x 3,528.00 um
   * - f8dio
     - lbf_group
     - c2b811b / ECO round on f8eco: a diode beside each of the 547 gates on signal inputs, no other edit (5eed538)
     - GDS; whole sign-off run: ``SIGNOFF PASS lbf_group: 30 passed``, record 24 of 24
     - +0.046 on the round's extraction; sign-off +0.049
     - not read
     - +0.050 fast on the round's extraction; sign-off +0.167 / +0.118 / +0.050
     - 0
     - 0 router markers after two antenna passes; DRC and LVS pass; stricter antenna check alone passes
     - die 1,780.80 x 1,191.12 um, 54.05%
   * - t11dio
     - lbf_top
     - c2b811b / t11eco8's routed database with f8dio's layout merged (make merge-top, 5eed538)
     - GDS; sign-off run and stricter antenna check ended by the out-of-memory killer, no verdict
     - not read
     - not read
     - not read
     - 0
     - not read
     - die 4,408.80 x 3,528.00 um
   * - f8pin
     - lbf_group
     - c2b811b / ECO round on f8eco: a diode at each of the 552 signal input pins, no other edit (d4a9e82)
     - GDS; whole sign-off run: ``SIGNOFF PASS lbf_group: 30 passed``, record 24 of 24
     - +0.035 on the round's extraction (+0.007 on the edits' global route); sign-off +0.038
     - not read
     - +0.045 fast on the round's extraction; sign-off +0.167 / +0.118 / +0.045
     - 0
     - 0 router markers after two antenna passes; DRC and LVS pass; stricter antenna check alone passes
     - die 1,780.80 x 1,191.12 um
   * - t11pin
     - lbf_top
     - c2b811b / t11eco8's routed database with f8pin's layout merged (make merge-top, d4a9e82)
     - GDS; whole sign-off run: ``SIGNOFF PASS lbf_top: 31 passed``
     - as t11eco8's database
     - not read
     - as t11eco8's database
     - 0
     - DRC and LVS pass; stricter antenna check 11 nets over 220 (worst 324.0)
     - die 4,408.80 x 3,528.00 um
   * - f8join
     - lbf_group
     - c2b811b / ECO round on f8pin: the diodes of the 82 inputs that the input diode join check found late moved onto their pins, 192 cells pushed along their rows, no other edit (0b9655b)
     - GDS; whole sign-off run: ``SIGNOFF PASS lbf_group: 30 passed``, record 24 of 24
     - +0.054 on the round's extraction; sign-off +0.058
     - not read
     - +0.045 fast on the round's extraction; sign-off +0.167 / +0.118 / +0.044
     - 0
     - 0 router markers after one antenna pass; DRC and LVS pass; stricter antenna check alone passes; input diode join check 18 late
     - die 1,780.80 x 1,191.12 um, 54.06%
   * - t11join
     - lbf_top
     - c2b811b / t11eco8's routed database with f8join's layout merged (make merge-top, 0b9655b)
     - GDS; sign-off run ended by the out-of-memory killer after 40 minutes, no verdict; stricter antenna check not run
     - not read
     - not read
     - not read
     - 0
     - not read
     - die 4,408.80 x 3,528.00 um
   * - f8join2
     - lbf_group
     - c2b811b / ECO round on f8join: the 18 late inputs' diodes moved, the search also at each gate's row, 48 cells pushed (af6af2e)
     - GDS; whole sign-off run: ``SIGNOFF FAIL lbf_group``, 26 passed, failed routing, DRC, LVS and parasitics, all on the open ``clk`` port
     - +0.065 on the round's extraction; sign-off slack 42 of 42 items passed (timed with ``clk``'s port wire open)
     - not read
     - +0.052 fast on the round's extraction
     - 0
     - 0 router markers, 0 antenna nets; sign-off: ``clk`` open (LVS, routing), Metal4 area at its stub (DRC); stricter antenna check alone passes; input diode join check 5 late; rule report 0 reserved, 35 trunk segments off the layers, 0 padding
     - die 1,780.80 x 1,191.12 um
   * - t11join2
     - lbf_top
     - c2b811b / t11eco8's routed database with f8join2's layout merged (make merge-top, af6af2e)
     - GDS; sign-off run stopped after its slack check failed: setup -0.207 ns at slow (``fidx1_delay[106]`` into ``u_group1``), 10 endpoints
     - -0.207 at slow (sign-off)
     - not read
     - not read
     - 0
     - stricter antenna check: 2 nets over 220 (worst 331.2), both ``smp_data[93]``, late by the join check
     - die 4,408.80 x 3,528.00 um
   * - f8stub
     - lbf_group
     - c2b811b / ECO round on f8pin: a second diode on free sites for 21 of the 82 late inputs, no cell moved, their wires not destroyed (72112cd)
     - GDS; no sign-off run
     - +0.075 on the round's extraction
     - not read
     - +0.052 fast on the round's extraction
     - 0
     - 0 router markers, 0 antenna nets; input diode join check 62 late; the router routed the 21 nets again
     - die 1,780.80 x 1,191.12 um
   * - floweco
     - lbf_group
     - c2b811b / make signoff's partition: the flow run (equal to f8 file for file) and one ECO round under the round script of 33551f9
     - GDS; sign-off run of make signoff
     - +0.055 on the round's extraction
     - not read
     - +0.041 fast on the round's extraction
     - 0
     - 0 router markers after two antenna passes
     - die 1,780.80 x 1,191.12 um
   * - trk
     - lbf_group
     - c2b811b / every clock net to a partition clock pin in the trunk (6d943b0)
     - clock tree and repair
     - +0.15 clock tree
     - not read
     - +0.04 after the tree
     - not run
     - not run
     - 53% after the clock tree
   * - trk
     - lbf_top
     - c2b811b / as the partition's trk, on its clock-tree views (6d943b0)
     - global routing; detailed routing started
     - -0.50 clock tree, -0.405 on the global route after its repair
     - -91.9 on the global route
     - +0.05 after the tree and after the global route's repair
     - 0 (9 extra iterations, as with the old trunk on the same database)
     - see the record
     - die 4,408.80 x 3,528.00 um
   * - d1
     - lbf_group
     - c2b811b / input diodes under the pins at placement (5d4eac0)
     - GDS
     - -0.185 (flow's final report)
     - -0.22
     - +0.009
     - 0
     - 0 router markers, 0 antenna nets
     - 54.25%
   * - f10
     - lbf_group
     - 078ed44 (fetch path mended) / f2351a5, global route restarted
     - GDS; sign-off run
     - +0.107 flow; -0.208 sign-off (1 endpoint)
     - 0 flow
     - -0.005 flow; -0.007 sign-off at fast
     - 0
     - 0 markers; rule report 94 trunk segments at default width
     - 46,583 cells (synthesis), 55.5%
   * - f10eco
     - lbf_group
     - 078ed44 / ECO round on f10's sign-off parasitics
     - stopped in its extraction (``clk`` without a wire)
     - +0.116 on the global route
     - not read
     - +0.050 on the global route
     - not run
     - 0 markers
     - not read
   * - f11
     - lbf_group
     - 078ed44 / f10's global route, routed again with the trunk rule kept (b7815a9)
     - GDS
     - +0.046 (flow's final report)
     - 0
     - +0.028
     - 0
     - 0 markers; 2 trunk nets open (sign-off parasitics)
     - 55.5%
   * - f11fill
     - lbf_group
     - 078ed44 / f11's fill stage alone with the open-net check of the fill stage (aa9dab9)
     - fill cells
     - not read
     - not read
     - not read
     - not run
     - 2 trunk nets open after the fill route, routed again, then 0; 2 antenna nets as in f11
     - not read
   * - f11eco, f11eco2
     - lbf_group
     - 078ed44 / two ECO rounds, on f11's sign-off parasitics and on f11eco's extraction (289cd5f)
     - GDS; sign-off run
     - -0.019, then +0.107 (rounds' extraction)
     - not read
     - +0.040, then +0.049 at fast
     - not run
     - 0 markers, 0 antenna nets; open trunk net routed again
     - 55.60% (own script)
   * - t12
     - lbf_top
     - 078ed44 / trunk to every partition pin, on f11's clock-tree views (b7815a9)
     - GDS (detailed route 2.5 h at 5 threads, 0 violations, 0 antenna nets)
     - -0.396 on the global route after its repair
     - -93.1
     - not read
     - 0 (13 extra iterations)
     - not run
     - not read
   * - t12eco1
     - lbf_top
     - 078ed44 / first of make signoff's four top ECO rounds, on t12's sign-off parasitics and f11eco2's views (bbf43be)
     - GDS
     - -0.493 at the start, -0.095 on the round's extraction
     - not read
     - +0.014 at fast (round's extraction)
     - not run
     - 0 markers; 2 slew, 1 capacitance and 1 fanout pins left; no open net in the round's extraction
     - not read
   * - t12eco
     - lbf_top
     - 078ed44 / t12eco5 with the trunk stubs at the partition clock pins tapered (f5281c0)
     - GDS; whole sign-off run (``--record``, 56 min at 8 threads): ``SIGNOFF PASS lbf_top: 30 passed``, recorded in ``runs/signoff.csv``
     - sign-off +0.098; flat across both levels +0.161
     - 0 (sign-off)
     - sign-off +0.050 fast; flat +0.032 fast
     - 0
     - 0 router markers; sign-off routing, antenna, electrical, DRC, LVS and clocks pass; stricter antenna check 0 nets over 220
     - die 4,408.80 x 3,528.00 um; 911,970 um2 of cells
   * - t12eco5
     - lbf_top
     - 078ed44 / fifth ECO round on t12eco4's extraction: port-net driver sized (``output2220`` to sg13g2_buf_8), 2 slow gates buffered (f5281c0)
     - GDS
     - -0.008 at the start, +0.057 on the global route, +0.100 on the round's extraction
     - not read
     - +0.050 at fast (round's extraction)
     - not run
     - 0 markers; 0 slew, capacitance and fanout pins; ``net14285`` open after the route, routed again
     - not read
   * - t12eco2 to t12eco4
     - lbf_top
     - 078ed44 / rounds 2 to 4 of ``make eco-final-top`` (79d42b0)
     - GDS; t12eco3 judged by ``signoff run --only routing,parasitics,electrical,slack`` (run t12eco3q) and, tapered, by routing and parasitics (run t12eco3tap)
     - -0.122, +0.001, -0.010 on the rounds' extractions; t12eco3 -0.0099 at sign-off (1 endpoint)
     - not read
     - +0.049, +0.047, +0.050 at fast
     - not run
     - 0 markers; t12eco3q: 6 Metal4 shorts at the partition clock pins, ``output2220/X`` 602.5 fF; t12eco3tap: routing and parasitics pass
     - not read
   * - t11eco8
     - lbf_top
     - c2b811b / ECO round on t11eco7's extraction: the 13 registers behind six skew buffers moved two buffers up their chains, 16 emptied skew buffers removed, no other edit (ed1948c)
     - GDS; whole sign-off run (``--record``, 82 min at 12 threads): ``SIGNOFF PASS lbf_top: 30 passed``, recorded in ``runs/signoff.csv``
     - +0.015 on the round's extraction (+0.017 on the global route); sign-off +0.017
     - 0 (sign-off)
     - +0.048 fast on the round's extraction; sign-off +0.048 fast
     - 0
     - 0 router markers; sign-off antenna, electrical, clocks (port skew 0.373 ns), DRC, LVS and routing pass
     - die 4,408.80 x 3,528.00 um
   * - t11eco7
     - lbf_top
     - c2b811b / ECO round on t11eco6's extraction: edits on paths under 0.1 ns of slack (8 gates moved, 197 registers behind three clock buffers, 7 drivers sized, 1 buffered), ``test_mode`` given a buffer tree, 68 diodes moved off padded cells (2a2eb50)
     - GDS; whole sign-off run (``--record``, 83 min at 8 threads): 29 checks pass, clocks fails on port skew at slow (0.567 ns against 0.5 ns, 7 of 603 port registers), so nothing was recorded
     - +0.027 on the round's extraction (+0.061 on the global route); sign-off +0.016
     - 0 (sign-off)
     - +0.048 fast on the round's extraction; sign-off +0.048 fast
     - 0
     - 0 router markers, 0 antenna nets, 0 slew, capacitance and fanout pins (round's counts); sign-off antenna, electrical, DRC, LVS and routing pass
     - die 4,408.80 x 3,528.00 um
   * - t11eco6
     - lbf_top
     - c2b811b / ECO round on t11eco5's extraction: 6 gates moved, 75 more registers behind three clock buffers, 4 drivers sized up, long nets keep their diodes (3a90a81)
     - GDS; no sign-off (``test_mode``'s slew would fail electrical as on t11eco5)
     - +0.001 on the round's extraction (+0.002 on the global route); -0.005 read from its filled database
     - not read
     - +0.048 fast on the round's extraction
     - 0
     - 0 router markers, 0 antenna nets after three passes; 91 slew pins on ``test_mode`` (round's count)
     - die 4,408.80 x 3,528.00 um
   * - t11eco5
     - lbf_top
     - c2b811b / ECO round on t11 with sign-off's parasitics: the top's partition view with antenna areas, 21 gates moved to their loads, 130 registers behind three clock buffers, hold repair alone (b4632fa)
     - GDS; whole sign-off run: 27 checks pass, electrical fails (91 slew pins on ``test_mode``), antenna (12 nets) and slack open
     - -0.216 on the round's extraction (-0.113 on the global route before routing); sign-off -0.226 (77 endpoints)
     - -6.82 (sign-off)
     - met (sign-off); +0.049 fast on the round's extraction
     - 0
     - 0 router markers; DRC, LVS and routing pass at sign-off; 12 antenna nets
     - die 4,408.80 x 3,528.00 um
   * - t11eco
     - lbf_top
     - c2b811b / ECO round on t11 with sign-off's parasitics, two repair passes, port buffers (4574bbc, open nets routed again at 27a3d0a)
     - GDS; whole sign-off run: structure, equiv and rtl fail on 103 port buffers joined to the flat nets alone, 483 antenna nets into the partition inputs
     - -0.461 on the round's extraction; sign-off -0.460 (192 endpoints)
     - -20.56 (sign-off)
     - met (sign-off)
     - 0
     - 0 router markers; DRC, LVS and routing pass at sign-off
     - die 4,408.80 x 3,528.00 um
   * - t11
     - lbf_top
     - c2b811b / clock-tree views of f8, slew margin 50%, antenna margin 30%, repair on the global route 0.1 ns high (1d013d2)
     - GDS with f8eco's layout merged; sign-off checks slack, electrical and antenna alone (36 slew pins, no antenna net)
     - -0.08 placed, -0.497 clock tree, -0.405 on the global route after its repair (AXI slice inputs); sign-off slack check alone with f8eco's views -0.328 (128 endpoints), hold met
     - -0.17 placed, -102 clock tree
     - +0.05 after the tree
     - 0
     - 0 router markers, 0 antenna nets after three passes
     - die 4,408.80 x 3,528.00 um
   * - t10
     - lbf_top
     - c2b811b / partition views of f5, antenna repair followed by legalization (699df71)
     - global routing; detailed routing stopped by hand
     - -0.15 placed, -1.28 clock tree (``u_group1/fidx_delay[14]``)
     - not read
     - +0.05 after the tree
     - 0
     - not run
     - die 4,408.80 x 3,528.00 um
   * - f12
     - lbf_group
     - 04c3b2e / flow of that commit, die 1,780.80 x 1,191.12 um, 8 threads (80 min)
     - GDS
     - -2.27 after the tree before its repair; -0.47 flow final (``fidx_hit``)
     - not read
     - 274 endpoints in the flow's final report
     - 0
     - 0 violations, 0 antenna nets; fill stage routed 2 open nets again
     - 59% after the tree, 60% final
   * - f12eco1, f12eco
     - lbf_group
     - 04c3b2e / two ECO rounds (``make eco-final-group``, 76 min)
     - GDS; whole sign-off run of f12eco (6 threads, 69 min): ``SIGNOFF FAIL``, slack and clocks fail
     - -0.374, then -0.243 (rounds' extraction); sign-off -0.204 (output ``fidx_hit``), -0.168 (``fidx_delay[110]``)
     - not read
     - +0.001, then +0.016 at fast; sign-off met
     - not run
     - 0 markers after each round; sign-off routing, antenna, DRC and LVS pass
     - 60.49% (own script)
   * - gpnew
     - lbf_group
     - 04c3b2e / die 1,831.20 x 1,224.72 um (99e446b)
     - global placement; floorplan check passes
     - not read
     - not read
     - not read
     - not run
     - not run
     - 51.1% at placement
   * - f13
     - lbf_group
     - 84c4517 / die 1,831.20 x 1,224.72 um, ``fidx_hit`` output budget 5.75 ns (df681f7), 8 threads (111 min)
     - GDS
     - +0.09 after the tree's repair (0.15 ns margin); +0.043 after the global route's repair; -0.02 flow final
     - not read
     - +0.05 after the tree; +0.052 after the global route's repair
     - 0
     - routed; fill stage and final report ran
     - 53% placed, 56% after the tree, 57% final
   * - f13eco1, f13eco
     - lbf_group
     - 84c4517 / two ECO rounds (``make eco-final-group``, 59 min at 8 threads), on f13's sign-off parasitics and on f13eco1's extraction
     - GDS; whole sign-off run of f13eco (``--record``, 10 threads): `SIGNOFF FAIL`, 28 passed, goals fails (die area)
     - -0.113 at the start; +0.095, then +0.116 (rounds' extraction); sign-off +0.116
     - not read
     - +0.018 at the start, +0.050 at fast after each round; sign-off +0.049
     - not run
     - 0 markers after each round; no output register moved up the clock tree
     - 57.19% (own script)
   * - t13
     - lbf_top
     - 84c4517 / f13's clock-tree views, die 4,459.20 x 3,568.32 um from f13's abstract, 6 threads
     - global route; detailed route stopped by hand after 8 minutes
     - -0.601 after the global route's repair (306 endpoints, ``m_axi_wready`` into the AXI write slice's 256 data registers, 260 of them); -0.93 on a placement estimate of the same database
     - -91.9 after the global route's repair
     - +0.050 after the global route's repair
     - 0 (11,124,712 um of wire)
     - not run
     - die 4,459.20 x 3,568.32 um (aspect 1.250)
   * - f14
     - lbf_group
     - 008a05a / flow of df681f7, die 1,831.20 x 1,224.72 um, 8 threads (211 min, 148 of them in detailed routing)
     - GDS
     - +0.10 after placement; -0.04 after the tree's repair; -1.21 after the global route's repair (8 endpoints, ``fidx_delay[14]`` to ``u_points.s1_delay[14]``: the register's enable gates 200 and 400 um from it and a repair buffer 400 um aside); -1.37 flow final
     - -2.80 flow final
     - +0.04 after the tree; +0.050 after the global route's repair
     - 0
     - detailed route 0 violations after 64 passes (Metal4 spacing at the ``clk`` pin until then) and three antenna passes; fill stage routed 1 open trunk net again
     - 88,116 cells after synthesis, 43,467 with the ABC buffers removed
   * - f14eco1
     - lbf_group
     - 008a05a / one ECO round (``make eco-round-group ECO_ROUNDS=1 ECO_PULL=100``, 8 threads, 60 min with the parasitics run before it), on sign-off's parasitics of f14
     - GDS; whole sign-off run of f14eco1 (``--record``, 12 threads) not ended at the commit: slack fails (-0.074 at slow, 2 endpoints), equiv, LVS, bench, electrical and routing pass
     - -1.404 at the start; -0.590 after 36 gates moved to their loads; -0.058 on the global route after two repair passes; -0.074 on the round's extraction
     - not read
     - -0.080 at slow at the start; +0.049 at fast on the extraction
     - not run
     - 0 markers in the round's detailed route
     - 57.51% (own script)
   * - f14eco2
     - lbf_group
     - 008a05a / second ECO round on f14eco1's extraction (``ECO_PULL=100``, 8 threads, about 40 min)
     - GDS; no sign-off run
     - -0.074 at the start; +0.024 on the global route after 5 gates moved; -0.009 on the round's extraction (``g_window[6].u_window.refill_claim[0]``)
     - not read
     - +0.050 at fast on the extraction
     - not run
     - 0 markers; 1 trunk net open after the route, routed again
     - not read
   * - f14eco
     - lbf_group
     - 008a05a / third ECO round on f14eco2's extraction (``ECO_PULL=100 ECO_UPSIZE=0.35 ECO_EDIT_MARGIN=0.1``, 8 threads, about 55 min)
     - GDS; not kept
     - -0.009 at the start; +0.053 on the global route; -0.149 on the round's extraction (``u_store.mem_addr[10]``, after two gates moved about 1 mm)
     - not read
     - +0.051 at fast on the extraction
     - not run
     - 0 markers
     - not read
   * - flow, floweco
     - lbf_group
     - 008a05a / make signoff's partition stages (``group-cts``, ``group-final``, 8 threads, 121 min), then sign-off's parasitics and one ECO round (``ECO_PULL=100``, 8 threads, 28 min), as f14 and f14eco1; ``runs/lbf_group-f14.rst``
     - GDS; whole sign-off run of floweco (``--record``, 12 threads, 58 min): `SIGNOFF FAIL`, 27 passed, slack fails (-0.074 at slow, 2 endpoints), goals open (die area)
     - flow: -1.203 after the global route's repair, -1.37 final; floweco: -1.404 at the start, -0.074 on the round's extraction; sign-off -0.074 (typ +0.552, fast +0.855)
     - not read
     - sign-off +0.050 at fast, +0.110 typ, +0.186 slow
     - 0
     - sign-off DRC 0, routing 6 of 6, LVS 10 of 10; ``clk``'s wire put back on each of the round's three routes, clear of other nets
     - 57.51% (sign-off); die 2.2427 mm2
   * - floweco2
     - lbf_group
     - 008a05a / second round on floweco1's extraction (``ECO_PULL=100``, and beside it the same with ``ECO_UPSIZE=0.35 ECO_EDIT_MARGIN=0.1``), 8 threads each
     - stopped in the route: ``clk`` put back over ``g_window[2].u_window.tag[9]`` (Metal4 short at 618.7, 562 um) on four attempts (FLW-0951); with the router's ``clk`` kept, ``clk`` open at its pin and, routed afresh, 8 and 14 (6 and 6) markers against ``wbst_data[4]`` and ``wbst_data[10]``
     - +0.024 on the global route (both)
     - not read
     - +0.051 at fast on the global route
     - not run
     - not finished
     - not read
   * - t14
     - lbf_top
     - 008a05a / f14's clock-tree views, die 4,459.20 x 3,568.32 um from f14's abstract, f14's layout merged, 6 threads (208 min)
     - GDS (``make final-top``); no ECO round
     - -0.27 after placement; -0.52 after the tree's repair; -0.472 after the global route's (339 endpoints, the AXI write slice behind ``m_axi_wready``); routed and extracted +0.113 (``make timing-top``)
     - -95.5 after the global route's repair; 0 routed
     - +0.05 after the tree; routed and extracted -0.101 at slow (8 endpoints), -0.054 at fast (42 endpoints)
     - 0
     - detailed route 0 violations; fill stage routed 2 open nets again
     - 29,547 instances after synthesis
``signoff.csv`` holds the figures of the recorded sign-off runs, written by
``signoff run --record`` (f8eco).

The misses of the deciding runs of each level (f4 to f7, t8 to t10), class
by class and by reader, are in ``burndown.rst``.

Records: ``lbf_group-first-placement.rst`` (r2, r4),
``lbf_group-f1-f3-routing.rst`` (f1 to f3), ``lbf_group-f4-route.rst`` (f4), ``lbf_top-t4-clock-tree.rst`` (t4),
``lbf_top-t5-t6-floorplan.rst`` (t5, t6), ``lbf_top-t7-t8-route.rst`` (t7, t8),
``lbf_group-f4eco.rst`` (f4eco), ``lbf_top-t8eco.rst`` (t8eco), ``lbf_top-t9-placement.rst`` (t9), ``lbf_group-f5-route.rst`` (f5), ``lbf_group-f5eco.rst`` (f5eco), ``lbf_group-f6-f7-floorplan.rst`` (f6r, f6s, f6, f7), ``lbf_group-f7eco.rst`` (f7eco), ``lbf_group-f8.rst`` (f8, f8eco, f9), ``lbf_top-t8full-offgrid.rst`` (t8full's DRC), ``lbf_top-t11eco.rst`` (t11full, t11eco to t11eco8), ``lbf_top-antenna-strict.rst`` (t11eco8's stricter antenna check, t11eco9), ``make-signoff.rst`` (floweco of f8 and the make signoff run), ``lbf_group-f14.rst`` (f14eco1, f14eco2, f14eco, flow, floweco, floweco2), ``lbf_group-input-diodes.rst`` (f8dio, f8pin, t11dio, t11pin, f8join, t11join, f8join2, t11join2, f8stub), ``lbf_group-ir-f8eco.rst`` (f8eco's IR drop), ``lbf_top-trk-clock-trunk.rst`` (trk at both levels), ``lbf_group-f10-f11.rst`` (d1, f10, f10eco, f11, f11fill, f11eco, f11eco2), ``lbf_top-t12eco.rst`` (t12eco1 to t12eco5, t12eco3q, t12eco3tap, t12eco), ``lbf_group-f12.rst`` (f12, f12eco1, f12eco, gpnew), ``rtl-store-slots.rst``, ``rtl-fetch-ahead-wait.rst`` and ``rtl-standing-claim.rst`` (RTL changes after the freeze, with their scratch runs), ``rtl-check-enable.rst``
(the RTL change after the freeze),
``lbf_group-timing-rounds.rst`` (timing1 to timing4),
``lbf_group-p1-clock-tree.rst`` (p1), ``lbf_top-first-placement.rst`` (t1),
``lbf_top-t2-placement.rst`` (t2), ``bench-yosys-read.rst`` (mutation
runs). The pictures ``lbf_group_placed.png`` and ``lbf_top_placed.png`` are
drawn by ``make image-group GROUP_RUN=f2`` and ``make image-top`` (KLayout,
``flow/common/image.py``) from runs f2 and t2; ``lbf_top_routed.png`` by ``make
image-top-routed TOP_IMAGE_WORK=build/lbf_top_t8eco`` from the flow's final
report of t8eco. ``lbf_group_sram_nets_f5.png`` and ``lbf_group_sram_nets_f6r.png``
show the flight lines of the SRAM nets on the global-routing databases of runs
f5 and f6r, drawn by ``make image-flight-lines GROUP_RUN=f5`` and ``GROUP_RUN=f6r``.
