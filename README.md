# Zaurak-LBF

Zaurak-LBF is the channel line-buffer and memory-gather front end of a
32-channel ultrasound receive beamformer, in IHP SG13G2 at 133 MHz. Samples of
32 channels are packed into 64-byte channel blocks and written to external
memory over a 256-bit AXI4 master. The blocks are fetched back ahead of need,
each channel keeps a short window of samples in flops, and every two cycles
one focal point of 32 linearly interpolated 14-bit samples leaves the block.
The design is four copies of one hardened partition (`lbf_group`, eight
channels, three SRAM macros) and a top (`lbf_top`: AXI port, fetch scheduler,
pending-burst table in two SRAM macros, read-return steering, focal-point join
and register block).

![Routed top](runs/lbf_top_routed.png)

The picture shows the routed top (run t8eco, drawn by the flow's final
report and reduced by `make image-top-routed`): the four partitions as
blocks around the spine and arms, the AXI port at the north arm, the
pending-table SRAMs at the spine's east end and the register port in the
south arm.

**The design is not signed off.** Both levels are routed to GDS. The
partition's latest whole sign-off run is f7, on the macro placement of runs
f6 and f7, and the top's is t8full, on the ECO run t8eco built on the
partition of run f4. RTL freeze is declared at commit 746739f; one later
change (checks that wait for the first reset, no change to the logic) is
recorded in `runs/rtl-check-enable.rst`. The state of each target is in the
table below and the open items are listed after it.

![Routed partition](runs/lbf_group_routed.png)

The routed partition of run f7 (`make image-group-routed GROUP_RUN=f7`): the
two fetched-burst SRAMs along the outer edge, the staging SRAM low in the
middle, and the pins on the spine-facing edge at the bottom.

## Targets and results

Figures from the runs in `runs/runs.rst`; the commit is the RTL's. Setup is
at the slow corner (1.08 V, 125 C) with 5% OCV and 0.23 ns uncertainty.
Sign-off figures are `signoff run`'s, each corner in a session of its own;
the flow's figures load the slow and fast corners in one session and are
not a sign-off reading.

| Target | Limit | Result | Run, commit | State |
|---|---|---|---|---|
| focal-point rate, full-aperture workload | 2.0 cycles a point | 2.000 | bench `+test=workload`, c2b811b | met |
| missed output slots, same workload | 0 | 0 | bench `+test=workload`, c2b811b | met |
| testbench runs | 12 pass at each level | 12 pass at each level (`make bench`, bench of 73cdf11) | c2b811b | met |
| gate-level simulation from random starts | every run passes | all 24 runs pass at each level (sign-off gatesim on the netlists of f4eco and t8eco; f4 and t8 had failed on RTL checks from random starts) | f4eco and t8eco sign-off, c2b811b | met |
| coverage, lines and branches | 90% | partition 99.7% / 99.6%, top 99.8% / 99.5% | signoff `--only coverage` runs lbf_group.cov and lbf_top.cov, bench of 73cdf11, c2b811b | met |
| mutants caught (all, control) | 26 and 14 of 30 and 20 | partition 26 and 17; top 26 and 20 (t8eco sign-off had 24 and 20) | signoff `--only mutants` runs lbf_group.mut and lbf_top.mut2, bench of 73cdf11, c2b811b | met |
| placed setup, both levels (flow's repair at placement, placement estimate) | -0.38 ns (5% of the period) | partition +0.06 ns (f7, new floorplan and timing-driven placement), -0.80 ns (f6), -0.06 ns (f5); top -0.32 ns, TNS -4.96 ns (t9; t8 had -0.63 ns): a buffer at each partition output pin and no `sg13g2_buf_1` in the repairs (`runs/lbf_top-t9-placement.rst`) | f7 and f6, c2b811b (flows of 53fd7af and 699df71); t9, c2b811b (flow of 4604f31) | met |
| partition setup, sign-off, slow corner | 0 ns | -0.520 ns (24 of 12,445 endpoints, 3.42 ns in all: the refill claim into `g_window[1]`, then the sample path into `u_packer.slot_block`), output setup -0.018 ns (`fidx_hit`), recovery met; typical and fast met; f5 had -2.52 ns and f4eco -1.69 ns | f7 whole sign-off run, c2b811b | open |
| partition hold, sign-off, every corner and mode | 0 ns | met: +0.071 ns slow, +0.029 ns typical, +0.009 ns fast; f5 had -0.25 ns into the SRAM data pins | f7 whole sign-off run | met |
| partition electrical, sign-off, slow | 0 pins | 0 slew, 1 capacitance (`place16367/X`, 344 fF against 300 fF), 0 fanout; f5 had 98, 54 and 2 | f7 whole sign-off run | open |
| top setup, sign-off, slow, functional | 0 ns | -1.315 ns (625 endpoints), the reset fan-out into `u_group0/rst_n` through an ECO repeater (`sg13g2_buf_1` into 259 fF), then focal-index inputs into the east partitions (-1.19 ns); output setup -0.690 ns (`fout_data`); t8 had -1.056 ns | t8eco, whole sign-off run t8full | open |
| top hold, sign-off | 0 ns | -0.018 ns at fast in func and shift on 3 pending-table SRAM inputs; met at slow and typical; t8 had -2.57 ns in shift | t8eco, same run | open |
| top electrical, sign-off, slow | 0 pins | 86 slew (antenna diodes on long nets, worst 6.31 ns), 15 capacitance; t8 had 53 and 17 | t8eco, same run | open |
| partition outline and utilization | 3:2, 52% | die 1,780.80 x 1,191.12 um (2.12 mm2); 52.09% routed (f4), 52.86% after the ECO's buffers (f4eco, own script) | f4, f4eco | 0.86 points over |
| top outline | aspect at most 1.25, margins at most 50 um | 4,408.80 x 3,528.00 um (15.554 mm2), 1.250, margins 28.8 um; region densities routed: north arm 44.9%, spine 26.6%, pending channel 19.2%, south arm 3.6% | t8, 746739f | met |
| scan chains | 8 per partition, 8 through the top | 8 chains of 3,659 to 3,664 flops through the top's segments and the four partitions with 33 lockup latches; shift simulation passes on the final netlists of t8 and f4 (29,284 scan flops) | t8 and f4, 746739f | met |
| partition routing | no overflow, 0 markers, antennas | f7: no overflow; the router ended at 4 Metal2 spacing markers against a supply connector at x = 740.8 um; sign-off routing and parasitics pass (no open net); 1 antenna net (ratio 255 against 200 on `refill_data[68]`) | f7 whole sign-off run | antenna open |
| top routing | no overflow, 0 markers, antennas | t8eco: router ended at 0 violations; sign-off routing passes its own items and parasitics finds no open net (t8full); 5 antenna nets at sign-off (worst 542 on Metal2, `cfg_samples_m1[8]`); t8 had 2 open clock nets, 1 short and 8 antenna nets | t8eco | antenna open |
| clock insertion delay, skew | 5.1 ns, 0.7 ns | top t8 at slow, from the partitions' views: insertion 3.96 to 5.02 ns, spread 1.06 ns (own flat script, not rerun on t8eco); sign-off clocks passes on t8eco (16 of 16); partition f7: sign-off clocks passes (clock-pin slew, port skew, tree), SRAM clocks 0.9 ns ahead of the flops by design; f4eco had 220 ps of clock-pin slew on 1 pin | t8, t8eco, f7 | open |
| static IR drop | 1.5% per level | partition VDD 0.864%, VSS 1.165% (f4, own script), sign-off ir passes on f4eco; top VDD 1.399%, VSS 0.916% (t8, own script) | f4, f4eco, t8 | met |
| rule report: reserved Metal5 tracks, trunk off Metal4/Metal5 or its rule, padding | 0, 0, 0 | partition f4eco: 0 reserved; 16 trunk segments off the layers, 0 width or spacing faults; 17 padding faults (diodes). Top t8eco: 0; 36 off the layers, 0 width or spacing faults; 12 padding faults (diodes) | f4eco, t8eco (own script) | open |
| DRC, LVS | clean | partition f7: LVS matches; the sign-off run was ended after 74 minutes before its DRC check reported, and the decks that had finished (front, back, wells and six extra decks) wrote no marker. Top t8eco: DRC 3 of 4 items pass, the fourth is 12,288 off-grid Metal1 pin points over the SRAMs of all four partitions, from one pin box 1 nm off the grid in the kit's SRAM layout; LVS 11 of 12 items pass (the top's own comparison matches; no clean partition run vouches for `lbf_group` inside) | f7 sign-off run; t8eco whole sign-off run t8full | open |
| sign-off | SIGNOFF PASS at both levels | partition f7 (whole run, ended after 74 minutes): 19 checks pass (ir, gatesim, bench, coverage, structure, equiv, crossings, placement, grid, macros, power, corners, sdc, exceptions among them), and lvs, parasitics, routing and clocks failed only on their stale pending rows, which are gone; open slack and electrical, failed antenna (1 net); drc and mutants did not report. Top t8eco (whole run t8full, 2 h 42 min alone on the machine): SIGNOFF FAIL, 22 checks pass; failed only routing's stale pending row and record; open antenna, drc, lvs, slack, electrical, levels (`runs/lbf_top-t8eco.rst`); mutants now pass (26 of 30, run lbf_top.mut2) | f7 sign-off run; t8full | open |
| cells | 34,000 partition, 27,000 top (locked) | 43,254 partition, 29,499 top in the flow's synthesis of the frozen RTL (43,002 and 29,547 from the RTL of c2b811b) | f4, t8 | within 1.5 times |

## Open items

Each open item is also a row of `signoff/pending`.

- RTL freeze is declared at commit 746739f (plan, section RTL freeze), with
  the partition at 1,780.80 x 1,191.12 um (2.121 mm2, 52.09% utilized on
  f4) and the die at 4,408.80 x 3,528.00 um (15.554 mm2, aspect 1.250).
- The partition's macros were moved (runs f6 and f7, plan section
  Partition floorplan, review rows M1 to M9). In runs f1 to f5 the three
  SRAMs were stacked at the outer end with dead-end channels between them,
  and f5's refill nets were routed around the stack (a 242 um net over
  2.2 mm, 460 fF on a refill flop, -2.52 ns at sign-off). Now the two
  fetched-burst SRAMs stand side by side on the outer edge and the staging
  SRAM low in the middle, each SRAM's port flops sit under its pins, the SRAM
  clocks run 0.9 ns ahead of the flops (their delay chains had left them
  1.1 ns late), and the repairs keep 20% of the slew and capacitance limits
  and split nets at 800 um. Run f7 placed at +0.06 ns, met setup after the
  global route's repair (+0.021 ns) and read -0.10 ns in the flow's final
  report (`runs/lbf_group-f6-f7-floorplan.rst`).
- The review's open rows: each refill bit still reaches all eight windows
  (up to 1.5 mm, M1), the refill claim to the address flops across the
  north edge (M2), beat write data across the die (M3), and the focal pins
  under the staging SRAM (M9). A register stage among the windows, an RTL
  change, is the fix if a buffered broadcast can't hold the cycle.
- Routing of f7 ended at 4 Metal2 spacing markers between one signal net and
  a supply connector of the grid at x = 740.8 um, where f5 also stalled, and
  1 antenna net. The antenna round after routing now stops its reroute at 20
  iterations and routes the marked nets again, which did not clear them.
  The fill stage's ECO route dropped the clock port's pin segment in f6 (and
  f4eco), so it now keeps the port nets' wires aside.
- The ECO rounds on routed parasitics (`make eco-round-group`) time a routed
  run as sign-off does (agreement to the picosecond, `make
  spef-timing-group`). Their one round on f5 (f5eco) took setup from -2.52 to
  -1.19 ns and met hold at slow and typical (-0.019 ns at fast), but its
  antenna round was lost and sign-off found 60 antenna nets, a `clk` open and
  9,874 minimum-area markers (`runs/lbf_group-f5eco.rst`). The ECO is not yet
  a step of `make signoff`, and it has not run on f7.
- The top has not been rerun on the new partition. Its latest whole sign-off
  run is t8full on t8eco, built on f4. Run t10 (the top on f5's views) placed
  at -0.15 ns and read -1.28 ns after the tree on the focal-index inputs into
  `u_group1`, and was stopped after global routing.
- The focal-index inputs cross the die from the west edge to the east
  partitions' spine-facing pins through three repeaters (1.5 ns), against
  the specification's 3.4 ns input budget and the partition's own budget.
  No ECO shortens that wire: the pins' places or the budget split decide it.
  In run t9 these paths miss by 0.75 ns after the tree on the placement
  estimate and pass on the global route's parasitics
  (`runs/lbf_top-t9-placement.rst`), and in t10 they miss by 1.28 ns after
  the tree.
- Clock spread across the levels is 1.06 ns at the slow corner against
  0.7 ns (t8, own script): each partition spreads its flops by 0.71 ns on
  its own, and the top's tree starts the partitions' pins about 0.2 ns
  apart.
- A 2,085-sample acquisition with jumps of about 300 samples between points
  kept points in the check stage for 800 to 5,700 cycles. The specification
  does not bound this, and the fetch path is worth a look.
- Size: the flow's synthesis gives 43,254 cells per partition against the
  locked 34,000 (1.27 times) and the specification's first estimate of
  17,000, and 29,499 at the top against 27,000. The plan gives the reason.
- Of the own scripts, only the rule report and utilization have run on
  f4eco and t8eco; the flat timing, clock and IR figures above are those of
  f4 and t8.
- `make signoff` rebuilds both levels from a clean checkout through the
  flow and the hand-off views; the ECO stages need a source run and its
  sign-off parasitics and are run by hand (`runs/lbf_group-f4eco.rst`,
  `runs/lbf_group-f5eco.rst`, `runs/lbf_top-t8eco.rst`). It has not been run
  whole in one session.

What does pass: the twelve testbench runs, coverage and mutants at both
levels, the bench's bad cases (`tb/run_bench_cases.sh`), the
four-state Icarus check, both Murphi models (`make model`), the partition
flow through global placement with its constraint, macro, supply and
floorplan checks, the scan shift through the placed partition with its four
bad chains and through the final top with its partitions, `signoff run
--early` at both levels, and every own check's bad case (`make
signoff-scripts-cases`, `make check-scan-top-cases`, `make check-views-cases`). The
hand-off views of f4eco and t8eco agree with each other, apart from the top
holding f4's partition layout (`runs/views-f4eco-t8eco.rst`).

The top's four surviving mutants cannot show at the ports in functional use.
Two registers (`last_point` of one partition and `point_last` in the point
pipeline of another) are loaded in every cycle, so they and what they feed are
right again two clock edges into a reset, and the core reset synchronizer holds
every reset for at least two edges. The core domain's view of the register
reset, with its first stage stuck high, releases the core side one `clk` cycle
early, while a request needs at least four `reg_clk` edges after the same
release to cross.
A slot half marked as written too early matters only when half 1 of a slot
arrives before half 0, which the beat order of an AXI burst rules out.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, reference model, AXI memory model, four-state check |
| `model/` | Murphi models of the fetch protocol and the scheduler pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks: floorplan, macros, pins, grid, scan, clock |
| `designs/`, `signoff/` | design descriptions and sign-off configuration; the locked limits |
| `tests/` | the floorplan and flow checks' bad cases |
| `doc/` | specification (plan, interface), design review, integration notes, models |
| `runs/` | runs table, run records, burn-down by class (`runs/burndown.rst`), layout pictures |

## Tools

The project needs the installed tools only: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`, for the views check), ImageMagick for the routed picture, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Rumur and a C compiler for the protocol
models, and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command: bench, coverage and mutants at both levels, partition flow through global placement with its checks, scan shift through the placed partition, early sign-off of both levels |
| `make bench` | `signoff run ... --only lock,design,bench` at both levels, about 9 minutes; each level ends in `SIGNOFF PARTIAL`, since `--only` leaves the other checks out |
| `tb/run_bench.sh` | the twelve testbench runs in Verilator, with a verdict per run (`BENCH_RUN=...` for one) |
| `tb/run_bench_cases.sh` | the bench's bad cases: each `tests/cases/bench_*.patch` puts one defect into a copy of the RTL, and the named run must fail on it |
| `tb/run_xcheck.sh` | four-state Icarus check of the control outputs after reset |
| `make model` | Murphi models (outside CI), about a minute at 4 threads |
| `make gp-group`, `place-group`, `cts-group` | partition flow stages |
| `make final-group`, `views-final-group` | partition to GDS, and its hand-off LEF and Liberty one corner a session |
| `make eco-group`, `make eco-top` | ECO on a routed run from its sign-off parasitics, into a run folder of its own (`GROUP_ECO_RESUME=1` or `TOP_ECO_RESUME=1` goes on from the ECO's routed database) |
| `make eco-round-group` | ECO rounds on a routed partition (`ECO_FROM`, `ECO_RUN`): repairs on extracted parasitics, the changed nets timed on their global route, routing, antennas, fill and extraction, while a round improves (`ECO_RESUME=N`, `ECO_ROUTE_FROM=N`, `ECO_ANTENNA_FROM=N` go on from round N) |
| `make spef-timing-group` | a routed partition timed with sign-off's parasitics one corner a session, WNS and ten worst endpoints compared with sign-off's (`SPEF_TIMING_RUN`; `spef-timing-group-cases` for the bad cases) |
| `make image-top-routed` | the routed top's picture for `runs/` from the flow's final report (ImageMagick `convert`) |
| `make place-top`, `cts-top`, `route-top`, `final-top` | top flow stages (`TOP_VIEWS=DIR` for the routed partition's views) |
| `make scan-group`, `scan-top`, `check-scan-top` | scan shift simulation and chain walk |
| `make signoff-scripts` | own checks: flat timing, clock insertion and skew, utilization, rule report, IR drop |
| `make views` | both levels' hand-off views for chip integration from the final databases, and their agreement check (`make check-views`; `make check-views-cases` shows its bad case rejected) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at both levels and the own checks (outside CI) |
| `make early` | `signoff run --early` at both levels |
