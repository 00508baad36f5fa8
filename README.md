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

The picture shows the routed top t14 (f14's clock-tree views and f14's layout merged, RTL
008a05a, drawn by the flow's final report and reduced by `make image-top-routed
TOP_IMAGE_WORK=build/lbf_top_t14`): the four partitions as blocks around the spine and arms, the
AXI port at the north arm, the pending-table SRAMs at the spine's east end and the register port
in the south arm.

**Zaurak-LBF is not signed off.** The present RTL (008a05a) drops a window's standing refill
request at the change of acquisition (`runs/rtl-standing-claim.rst`). Every earlier layout,
f13eco and t12eco among them, has that fault: the first point of a new acquisition can leave with
samples of the old one. On the present RTL the partition was laid out from synthesis by the
partition stages of `make signoff` (run `flow`, the same figures as f14) and taken through the one
ECO round of that target to floweco (as f14eco1), and the top t14 was laid out to GDS on f14's
clock-tree views. The partition's sign-off run of floweco (`--record`, 12 threads, commit 6b543ad)
read `SIGNOFF FAIL` with 27 checks passed: equivalence, LVS 10 of 10, routing 6 of 6, DRC,
gate-level simulation 24 of 24, coverage, mutants, clocks, electrical and IR drop pass. Slack fails
41 of 42 on setup, -0.074 ns at slow, `u_points.s1_delay[48]` to
`g_window[2].u_window.refill_claim[0]`, 2 of 13,129 endpoints, and the die-area goal is open
(2.2427 against 2.1212 mm2). Both now stand in `signoff/pending` with their figures
(`runs/lbf_group-f14.rst`).

The top t14 has had no ECO round and no sign-off run. Its own timing of the routed database
(`make timing-top`, extracted, f14's clock-tree views) reads setup +0.113 ns at slow, hold
-0.101 ns at slow (8 endpoints, the pending table's `A_DIN`) and -0.054 ns at fast (42 endpoints,
the partitions' `fidx_delay` inputs), and three pins over the fanout limit of 8. The last top that
finished its rounds and signed off is t12eco, with the partitions of RTL 078ed44.

RTL freeze was declared at commit 746739f. Five later changes are recorded:
checks that wait for the first reset (`runs/rtl-check-enable.rst`), the
fetch ahead of the next acquisition (`runs/rtl-fetch-ahead.rst`), the store
slots taken in turn (`runs/rtl-store-slots.rst`), the fetch ahead that
waits only for the same block number (`runs/rtl-fetch-ahead-wait.rst`) and
the standing refill request dropped at the clear (`runs/rtl-standing-claim.rst`).
The state of each target is in the table below and the open items are listed
after it.

![Routed partition](runs/lbf_group_routed.png)

The routed partition of run f14eco1 on RTL 008a05a (`make image-group-routed
GROUP_RUN=f14eco1`): the two fetched-burst SRAMs along the outer edge, the
staging SRAM low in the middle, and the pins on the spine-facing edge at the
bottom, with the input diodes and the focal registers in a band of rows
along it.

## Targets and results

Figures from the runs in `runs/runs.rst`; the commit is the RTL's. Setup is
at the slow corner (1.08 V, 125 C) with 5% OCV and 0.23 ns uncertainty.
Sign-off figures are `signoff run`'s, each corner in a session of its own;
the flow's figures load the slow and fast corners in one session and are
not a sign-off reading.

| Target | Limit | Result | Run, commit | State |
|---|---|---|---|---|
| focal-point rate, full-aperture workload | 2.0 cycles a point | 2.000 | bench `+test=workload` (`tb/run_bench.sh`), fe270b4 (RTL 008a05a) | met |
| missed output slots, same workload (every index at least 144 samples below the last sample taken, reads answered within 80 cycles of their address and write responses within 100 cycles of their data); acquisitions back to back | 0 | workload: 0; acquisitions back to back (`+test=acq` lines and spread, `+test=lag`, `+test=ahead`): one missed slot at each change of acquisition, the first point of the new acquisition 12 cycles after its slot; with `ACQ_POINTS = 4 ACQ_SAMPLES` the points fall that much further behind at every change until the buffer rule holds `smp_ready` low (Design review, L9: about 70 acquisitions of 256 samples that start 1,100 cycles behind); group reads per block 1.000 (`+test=acq`), 1.009 (`+test=lag`) | bench `+test=workload`, `+test=acq`, `+test=lag`, `+test=ahead`, fe270b4 (RTL 008a05a) | missed at each change of acquisition |
| testbench runs | 12 pass at each level | partition: 15 of 15 items pass (`signoff run --only lock,design,bench`, RTL); top: 16 of 16 items pass (`signoff run --only lock,design,bench`, RTL); `tb/run_bench.sh`: all 18 runs pass, `+test=stale` among them; `WINDOW_DEPTH` 16 build (`tb/run_bench_depth16.sh`, `+test=window_jumps` and `+test=stale`): passes | fe270b4 (RTL 008a05a); CI not run on it | met |
| gate-level simulation from random starts | every run passes | partition floweco: 24 of 24 (sign-off gatesim); top: not run on RTL 008a05a (t14 has no sign-off run); `+test=stale` is not among the 12 sign-off runs | lbf_group.floweco (008a05a) | partition met; top not run |
| coverage, lines and branches | 90% | partition floweco: lines 100%, branches 100% (sign-off coverage 3 of 3); top: not run on RTL 008a05a (last: 3 of 3 in the CI dry run of 3becbd2, RTL 84c4517) | lbf_group.floweco | partition met; top not run |
| mutants caught (all, control) | 26 and 14 of 30 and 20 | partition floweco: 29 of 30 and 17 of 20 (survivors 12, 94, 96 and 107); top: not run on RTL 008a05a (last: 2 of 2 in the CI dry run of 3becbd2) | lbf_group.floweco | partition met; top not run |
| placed setup, partition (flow's repair at placement) | -0.38 ns (5% of the period) | f14: +0.10 ns after the placement's repair, -0.04 ns after the clock tree's (0.15 ns margin), -1.21 ns after the global route's (8 endpoints, `fidx_delay[14]` to `u_points.s1_delay[14]`, its enable gates 200 to 400 um from the register and a repair buffer 400 um aside) | f14, 008a05a | met at placement; missed at the global route by 0.83 ns |
| placed setup, top | -0.38 ns | t14 (f14's clock-tree views): -0.52 ns after the clock tree's repair, -0.472 ns after the global route's (339 endpoints, the AXI write slice's data registers behind `m_axi_wready`); routed and extracted, +0.113 ns (`make timing-top`) | t14, 008a05a | missed by 0.09 ns at the global route; met once routed |
| partition setup, sign-off | 0 ns | floweco: -0.074 ns at slow (slack 41 of 42; `u_points.s1_delay[48]` to `g_window[2].u_window.refill_claim[0]`, 2 of 13,129 endpoints), +0.552 ns typical, +0.855 ns fast; flow final -1.37 ns, the ECO round -1.404 ns at its start and -0.074 ns on its extraction | lbf_group.floweco, 008a05a | missed by 0.074 ns (pending) |
| partition hold, sign-off, every corner and mode | 0 ns | floweco: +0.050 ns at fast, +0.110 ns typical, +0.186 ns slow, both modes | lbf_group.floweco | met |
| partition electrical, sign-off, slow | 0 pins | floweco: 0 pins (electrical 19 of 19) | lbf_group.floweco | met |
| top setup, hold and electrical, sign-off | 0 ns, 0 pins | not run on RTL 008a05a; t14's own timing, routed and extracted on f14's clock-tree views: setup +0.113 ns, hold -0.101 ns at slow and -0.054 ns at fast, 3 pins over the fanout limit; t12eco with the partitions of RTL 078ed44 read setup +0.098 ns, hold +0.050 ns, 0 electrical pins | t14; lbf_top.t12eco (078ed44) | not run |
| partition outline and utilization | 3:2, 52% | die 1,831.20 x 1,224.72 um (2.243 mm2, 1.495:1); f14eco1 57.51% routed (own script, `make signoff-utilization`); 43,467 cells after synthesis with the ABC buffers removed (f14) | f14, f14eco1 | outline met; utilization 5.5 points over |
| top outline | aspect at most 1.25, margins at most 50 um | t14: 4,459.20 x 3,568.32 um (15.912 mm2), 1.2497, core margins 28.8 um in x and 30.24 um in y, from f14's abstract | t14 | met |
| scan chains | 8 per partition, 8 through the top | not run on RTL 008a05a (`make scan-group`, `make scan-top`); f13eco (RTL 84c4517): 8 chains, 6,440 scan flops, shift simulation passes | f13eco | not run |
| partition routing | no overflow, 0 markers, antennas | flow: global route without overflow, detailed route 0 violations after its antenna passes; its fill stage found 1 trunk net open (`clknet_2_0_0_clk_regs`) and routed it again; floweco: 0 markers after the round, `clk`'s wire put back clear of other nets (`make check-port-wires` passes on flow); sign-off routing 6 of 6, parasitics 3 of 3, antenna 1 of 1 | flow, floweco | met |
| top routing | no overflow, 0 markers, antennas | t14: global route without overflow (0 on every layer), detailed route 0 violations after its antenna passes; its fill stage found 2 nets open (`clknet_2_0_3_clk_regs`, `net14334`) and routed them again (0 open after); no sign-off run | t14 | met in the flow; sign-off not run |
| clock insertion delay, skew | 5.1 ns, 0.7 ns | flat across both levels: not run on RTL 008a05a; partition floweco sign-off clocks 10 of 10 (2.23 ns latency at slow, port skew 0.450 ns against 0.5 ns) | lbf_group.floweco | not run across both levels |
| static IR drop | 1.5% per level | partition floweco: sign-off ir 0.32% (ideal supplies at the TopMetal1 pins); own script not run on floweco (f13eco: VDD 2.068%, VSS 3.983%, `make signoff-ir`); top not run on RTL 008a05a | lbf_group.floweco, f13eco | partition open (own script, f13eco); top not run |
| rule report: reserved Metal5 tracks, trunk off Metal4/Metal5 or its rule, padding | 0, 0, 0 | partition f14eco1: 0 reserved, 0 trunk nets off the rule, 23 trunk segments off the layers, 0 width or spacing faults, 0 padding faults; top t14 (no ECO round): 0 reserved, 0 off the rule, 49 trunk segments off the layers, 30 padded cells with a logic cell closer than one site | f14eco1, t14 (own script `make signoff-rules`) | open (segments off the layers at both levels, padding at the top) |
| antenna ratios across the partition edge (own `make signoff-antenna`, a diode counted from the layer at which it joins) | 200, the kit's bound | kit's stricter deck not run on RTL 008a05a (f13eco: passed); input diode join check on f14eco1: 552 of 552 inputs with the diode joined no later than a gate | f14eco1 | input diodes met; stricter deck not run |
| DRC, LVS | clean | partition floweco: DRC 0 violations (3 of 3), LVS 10 of 10 with no short, equivalence 6 of 6; top not run on RTL 008a05a | lbf_group.floweco | partition met; top not run |
| sign-off | SIGNOFF PASS at both levels | partition floweco: `SIGNOFF FAIL`, 27 passed, slack fails (-0.074 ns), the die-area goal open (2.2427 against 2.1212 mm2), both now in `signoff/pending`; top: not run on RTL 008a05a | lbf_group.floweco (008a05a, commit 6b543ad) | not signed off (slack and die area) |
| cells | 34,000 partition, 27,000 top (locked) | partition 43,467 after synthesis with the ABC buffers removed (f14; 88,116 with them); top 29,547 instances in t14's synthesis netlist | f14, t14 | over |

## Open items

`signoff/pending` lists each miss with its figure: the partition's setup and
die-area misses at sign-off under their sign-off keys, and those of the
project's own scripts under a key without a colon. Those misses, the
review's open rows and what has not been run follow.

- Top on the present RTL: t14 is routed to GDS on f14's clock-tree views
  with f14's layout merged, and has had no ECO round and no sign-off run.
  Its own timing reads setup +0.113 ns, hold -0.101 ns at slow (the pending
  table's `A_DIN`) and -0.054 ns at fast (the partitions' `fidx_delay`
  inputs, on clock-tree views), and three pins over the fanout limit. The
  top's five ECO rounds on the routed partition's views, the taper step,
  flat timing and sign-off have not run, so the top figures of sign-off
  given are t12eco's, with the partitions of RTL 078ed44, which have the
  standing-request fault.
- Partition on the present RTL: floweco, the one ECO round of `make
  signoff` (`ECO_PULL=100` on sign-off's parasitics of the flow run), moved
  36 gates on failing paths to their loads and repaired setup from -1.404
  to -0.074 ns. A second round (f14eco2 read -0.009 ns) no longer routes:
  once `clk`'s wire can no longer be put back over other nets, the router's
  `clk` is open at its pin, and routed afresh its trunk rule meets the
  neighbouring pins `wbst_data[4]` and `wbst_data[10]`
  (`runs/lbf_group-f14.rst`). The die (2.2427 mm2) stays over the goal of
  2.1212 mm2: at the goal's die, f12eco placed at 54% (over CI's 52%) and
  missed slack, and meeting both needs fewer cells (43,467 against the
  locked 34,000).
- The join loop's split moved 0.25 ns from the top's leg to the
  partition's (`fidx_hit` output budget 5.75 ns, Design plan, Timing
  budget). t12eco timed the whole loop at +0.705 ns; the top's leg of the
  present RTL has not been timed.
- `make signoff` has not run whole on the present RTL: its partition stages
  ran to floweco and its sign-off, its top stages did not. Release 1.0 has
  not been made.
- Own scripts on f14eco1: utilization 57.51%, 23 trunk segments off Metal4 and Metal5, every input diode in time (552 of 552); on t14, 49 trunk segments off the layers and 30 padding faults, before the rounds that f13eco's top t12eco needed. Static IR drop was not run on
  f14eco1 (f13eco: VDD 2.068% and VSS 3.983% against 1.5%). Flat clock
  skew was last read on t12eco with f11eco2 (1.513 ns at slow against
  0.7 ns).
- Flow: the detailed router ends a trunk net on a partition's 0.2 um clock
  pin at the trunk rule's 0.4 um on some nets (`net14286` on t12 and its
  rounds), which touches the partition's obstruction; `make taper-top`
  rewrites those stubs on the last round's database, and the router's own
  choice is not changed. Each top ECO round's route also leaves one to four
  trunk nets open, which the round's extraction finds and routes again. The
  fill stage's route leaves trunk nets open (two on f11 and on f12, one on
  f13), which the stage finds by extraction and routes again. Around every
  reroute the wire of `clk` is kept aside and put back where the router
  rewrote it, and the wire put back is checked against the nets around it;
  where it meets one, the router's own wire is kept and the extraction
  decides (`flow/common/port_wires.tcl`).
- Scripts kept for earlier layouts, outside CI and, but for the taper step,
  outside `make signoff`: `make merge-top` (added at 5eed538, last used on
  t12eco with f12eco, where it stopped on the abstract), `make eco-join-group`
  (33ce283, f8join), the top's five ECO rounds and `make taper-top` (t12eco,
  f5281c0), which the next top layout is expected to need again, the
  output-register clock move in the partition's ECO round (766c77b), which
  f13eco's rounds did not use (0 registers moved).
- Partition, review rows still open (Design review, sections Partition macro
  placement and Focal registers at the pins): M1, M2, M3, M9, M10, M11 and
  M12 (the hit loop's margin, now split from measured legs).
- Mutants: on floweco (RTL 008a05a) four survived, survivor 12 (all) the next-acquisition waiting term of the read request's twin guard, which no bench run reaches, and 94, 96 and 107 (control: the scan read base's phase test and two terms of a window's `even_before` at the clear); none was proved equivalent. The top's draw was last run in the CI dry run of
  3becbd2 (RTL 84c4517), where it passed.
- Bench: `+test=stale` runs in `tb/run_bench.sh` and the depth-16 script
  only. Sign-off allows 12 runs a level, and its 12 are taken, so the
  layout's netlist has not been simulated with it. In that run the first
  point of each new acquisition waits about 600 cycles for block 2, which
  is fetched after blocks 0 and 1 of the new acquisition; that is within
  the bench's bound after a fetch.
- Missed output slots: the first point after every change of acquisition
  leaves 12 cycles after its slot (Design review, L9), listed as missed in
  the table.
- Bench: with the line memory answering due reads in random order, 300
  random runs of three acquisitions gave nine failing runs on RTL 84c4517
  against one before it: points within an acquisition that waited behind a
  burst the memory passed over for about 600 cycles, which the fetches ahead
  that now overlap the read acquisition's make more likely. The Interface
  specification bounds such points from the cycle their last beat is taken,
  which the bench's line check does not read (`runs/rtl-fetch-ahead-wait.rst`).
  `+test=ahead` shows the first point's wait only with the last block's reads
  made late on purpose; in 571 random runs without that, both RTLs gave 12.
- Bench: at `WINDOW_DEPTH` 16 the refill bound is checked with `n` taken
  from the parity with more lacking halves, which is stricter than the
  Interface specification's count over both parities; the jumps whose
  lacking halves share a parity with halves fetched ahead therefore run at
  `WINDOW_DEPTH` 8 only. The reference model judges the fetch-ahead limit
  only while more than 256 points remain and `ACQ_SAMPLES` is at most 256,
  since the leading blocks are not seen at the ports.
- Size: the partition is 43,467 cells after synthesis against the locked
  34,000, and the top 29,547 against 27,000. The plan gives the reason.
- Hand-off views of the present RTL have not been built (`make views`); the
  partition's view in `build/views` was last built from f12eco.

What does pass on the present commit: the eighteen testbench runs, the `WINDOW_DEPTH` 16 build with `+test=stale`, the bench's three bad cases, the sign-off bench at the partition level (15 of 15 items), and `make check-port-wires` on the routed partition `flow` with its bad case. The partition's sign-off run of floweco was made at 6b543ad. The four-state check, the message model (`make model`), scan shift and CI were not run on the present commit.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, reference model, AXI memory model, four-state check |
| `model/` | Murphi models of the fetch protocol and the scheduler pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks: floorplan, macros, pins, grid, scan, clock |
| `designs/`, `signoff/` | design descriptions and sign-off configuration; the locked limits |
| `tests/` | the floorplan, flow and port wire checks and their bad cases |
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
| `tb/run_bench.sh` | the eighteen testbench runs in Verilator, with a verdict per run (`BENCH_RUN=...` for one, or several separated by commas) |
| `tb/run_bench_depth16.sh` | the bench built with `WINDOW_DEPTH` 16 in a copy of the group, running the window jumps (`+test=window_jumps`) and the standing request at a change of acquisition (`+test=stale`) with a verdict |
| `tb/run_bench_cases.sh` | the bench's bad cases: each `tests/cases/bench_*.patch` puts one defect into a copy of the RTL, and the named run must fail on it |
| `tb/run_xcheck.sh` | four-state Icarus check of the control outputs after reset |
| `make model` | Murphi models (outside CI), about four minutes at 4 threads |
| `make gp-group`, `place-group`, `cts-group` | partition flow stages |
| `make final-group`, `views-final-group` | partition to GDS, and its hand-off LEF and Liberty one corner a session |
| `make eco-group`, `make eco-top` | ECO on a routed run from its sign-off parasitics, into a run folder of its own (`GROUP_ECO_RESUME=1` or `TOP_ECO_RESUME=1` goes on from the ECO's routed database) |
| `make eco-round-group` | ECO rounds on a routed partition (`ECO_FROM`, `ECO_RUN`): repairs on extracted parasitics, the changed nets timed on their global route, routing, antennas, fill and extraction, while a round improves (`ECO_RESUME=N`, `ECO_ROUTE_FROM=N`, `ECO_ANTENNA_FROM=N` go on from round N); `ECO_INPUT_DIODES=pin` gives each signal input a diode at its pin (`=gate` one beside each of its gates), `ECO_PIN_DIODE_NETS=list` moves the diodes of the listed inputs onto their pins (the list that `make signoff-input-diodes` writes), and `ECO_REPAIR_PASSES=0` leaves out the repairs, `ECO_PULL=D` moves a gate on a failing path whose only load lies more than D um away to that load, and `ECO_UPSIZE=S` with `ECO_EDIT_MARGIN=M` sizes up or buffers drivers over S ns of slew on paths under M ns of slack |
| `make merge-top` | a routed top (`TOP_MERGE_FROM`) with a changed partition layout (`GROUP_RUN`) merged into its GDS, in a work folder of its own (`TOP_MERGE_RUN`); it stops if the partition's abstract (`TOP_VIEWS`) differs from the one the top was routed on beyond its `ANTENNA` lines |
| `make spef-timing-group` | a routed partition timed with sign-off's parasitics one corner a session, WNS and ten worst endpoints compared with sign-off's (`SPEF_TIMING_RUN`; `spef-timing-group-cases` for the bad cases) |
| `make image-top-routed` | the routed top's picture for `runs/` from the flow's final report (ImageMagick `convert`) |
| `make place-top`, `cts-top`, `route-top`, `final-top` | top flow stages (`TOP_VIEWS=DIR` for the routed partition's views) |
| `make views-group-top` | the partition view that the top is built on and judged with: the hand-off abstract with its antenna areas and the reserved Metal5 tracks closed, and the hand-off Liberty (`build/views/lbf_group_top`) |
| `make eco-round-top` | an ECO round on a routed top (`TOP_ROUND_FROM`, `TOP_ROUND_RUN`, `TOP_ROUND_SPEF`): the top's partition view swapped in, gates moved to distant loads, later clocks for the registers behind failing input ports, slow drivers sized up (`TOP_ROUND_UPSIZE`), edits on paths under a slack margin (`TOP_ROUND_EDIT_MARGIN`), nets over the slew limit buffered (`TOP_ROUND_SLEW_NETS=1`), diodes moved off padded cells, hold repair, routing, antennas and extraction (`TOP_ROUND_ANTENNA_FROM=N` goes on with round N's antenna passes from its last routed database, `TOP_ROUND_OPENS_FROM=N` after them) |
| `make check-port-wires` | on a routed partition (`GROUP_RUN`), the port nets' wires against the nets around them, as the flow checks a wire put back after a reroute, and the bad case `tests/cases/port_wire_short.tcl` rejected |
| `make scan-group`, `scan-top`, `check-scan-top` | scan shift simulation and chain walk |
| `make signoff-scripts` | own checks: flat timing, clock insertion and skew, utilization, rule report, IR drop, the stricter antenna check and the input diode join check |
| `make views` | both levels' hand-off views for chip integration from the final databases, and their agreement check (`make check-views`; `make check-views-cases` shows its bad case rejected) |
| `make taper-top` | on a top's last ECO round (`TOP_TAPER_FROM`), trunk stubs that end on a partition clock pin at the rule's width are rewritten at the default width, into a work folder of its own (`TOP_TAPER_RUN`) that takes the final report and GDS; `make taper-top-cases` shows its check stop on a wire written back with its rule |
| `make signoff` | both levels from a clean checkout to GDS, one ECO round on the partition and five on the top (the four of t11eco5 to t11eco8 and t12eco5's), the taper step, `signoff run` at both levels and the own checks, as stages side by side with their logs and times in `build/make_signoff` (outside CI) |
| `make signoff-antenna` | the kit's antenna deck on each level's GDS with a diode counted from the layer at which it joins (part of `signoff-scripts`; `ANTENNA_RUNS=level:gds`) |
| `make signoff-input-diodes` | on a routed partition, each signal input's diode must join the pin no later than the first gate, stage by stage from Metal1 (part of `signoff-scripts`; `INPUT_DIODE_ODBS`); writes the late inputs' list for `ECO_PIN_DIODE_NETS` |
| `make early` | `signoff run --early` at both levels |
