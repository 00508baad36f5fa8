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

The picture shows the routed top t12eco (partitions of RTL 078ed44, drawn by the flow's final
report and reduced by `make image-top-routed TOP_IMAGE_WORK=build/lbf_top_t12eco`):
the four partitions as blocks around the spine and arms, the AXI port at the
north arm, the pending-table SRAMs at the spine's east end and the register
port in the south arm.

**Zaurak-LBF is not signed off.** On the present RTL (84c4517) the partition layout f13eco passes every sign-off check but one: `SIGNOFF FAIL lbf_group (not signed off): 28 passed; failed: goals`, its die of 2.2427 mm2 over the goal of 2.1212 mm2 (run lbf_group.f13eco, recorded in `runs/signoff.csv`). The die was enlarged from 1,780.80 x 1,191.12 um so that placement meets CI's 52% floorplan check; the two limits are not met together by this RTL. The top has no layout on the present RTL. `make signoff` has not run whole, and the project's own scripts miss five targets (`signoff/pending`).

The partition f13 was laid out from synthesis with the flow of df681f7 on the
1,831.20 x 1,224.72 um die and taken through two ECO rounds to f13eco
(`runs/runs.rst`). The top t13 was started on f13's clock-tree views and
stopped after its global route (-0.601 ns at slow after the route's repair,
on the AXI write slice behind `m_axi_wready`); its detailed route was not
run. The top t12eco, which signed off with the partitions of RTL 078ed44,
cannot take a partition of the present RTL, whose die and pins differ
(`runs/lbf_group-f12.rst`); its own RTL did not change after 078ed44.

RTL freeze was declared at commit 746739f. Four later changes are recorded:
checks that wait for the first reset (`runs/rtl-check-enable.rst`), the
fetch ahead of the next acquisition (`runs/rtl-fetch-ahead.rst`), the store
slots taken in turn (`runs/rtl-store-slots.rst`) and the fetch ahead that
waits only for the same block number (`runs/rtl-fetch-ahead-wait.rst`). The
state of each target is in the table below and the open items are listed
after it.

![Routed partition](runs/lbf_group_routed.png)

The routed partition of run f13eco on RTL 84c4517 (`make image-group-routed
GROUP_RUN=f13eco`): the two fetched-burst SRAMs along the outer edge, the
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
| focal-point rate, full-aperture workload | 2.0 cycles a point | 2.000 | bench `+test=workload` (`tb/run_bench.sh`), 3becbd2 (RTL 84c4517) | met |
| missed output slots, same workload (every index at least 144 samples below the last sample taken, reads answered within 80 cycles of their address and write responses within 100 cycles of their data); acquisitions back to back | 0 | workload: 0; acquisitions back to back (`+test=acq` lines and spread, `+test=lag`, `+test=ahead`): one missed slot at each change of acquisition, the first point of the new acquisition 12 cycles after its slot; with `ACQ_POINTS = 4 ACQ_SAMPLES` the points fall that much further behind at every change until the buffer rule holds `smp_ready` low (Design review, L9: about 70 acquisitions of 256 samples that start 1,100 cycles behind); group reads per block 1.000 (`+test=acq`), 1.009 (`+test=lag`) | bench `+test=workload`, `+test=acq`, `+test=lag`, `+test=ahead`, 3becbd2 (RTL 84c4517) | missed at each change of acquisition |
| testbench runs | 12 pass at each level | partition: 15 of 15 items pass (sign-off bench on f13eco); top: 16 of 16 items pass (CI dry run of 3becbd2); `tb/run_bench.sh`: all 17 runs pass, `+test=lag`, `+test=acqlen`, `+test=whole`, `+test=refetch` and `+test=ahead` among them; `WINDOW_DEPTH` 16 build (`tb/run_bench_depth16.sh`): passes | lbf_group.f13eco; CI dry run of 3becbd2 (`.ci/run` from a clean clone, empty HOME, CI PASSED in 3,904 s); 3becbd2 (RTL 84c4517) | met |
| gate-level simulation from random starts | every run passes | partition f13eco: 24 of 24 (sign-off gatesim); top: not run on RTL 84c4517 (no top layout) | lbf_group.f13eco | partition met; top not run |
| coverage, lines and branches | 90% | partition: sign-off coverage 3 of 3 on f13eco; top: coverage 3 of 3 in the CI dry run of 3becbd2 | lbf_group.f13eco; CI dry run of 3becbd2 | met |
| mutants caught (all, control) | 26 and 14 of 30 and 20 | partition: sign-off mutants 2 of 2 on f13eco, 4 survivors listed below; top: mutants 2 of 2 in the CI dry run of 3becbd2 | lbf_group.f13eco; CI dry run of 3becbd2 | met |
| placed setup, partition (flow's repair at placement) | -0.38 ns (5% of the period) | f13: -0.07 ns after the placement's repair, +0.09 ns after the clock tree's (0.15 ns margin), +0.043 ns after the global route's | f13, 84c4517 | met |
| placed setup, top | -0.38 ns | t13 (f13's clock-tree views): -0.601 ns after the global route's repair, 260 of its 306 failing endpoints the AXI write slice's data registers behind `m_axi_wready`; t12 (RTL 078ed44) read -0.396 ns there | t13, 84c4517 | missed by 0.22 ns at the global route; detailed route not run |
| partition setup, sign-off | 0 ns | f13eco: +0.116 ns (slack 42 of 42) | lbf_group.f13eco, 84c4517 | met |
| partition hold, sign-off, every corner and mode | 0 ns | f13eco: +0.049 ns | lbf_group.f13eco | met |
| partition electrical, sign-off, slow | 0 pins | f13eco: 0 pins (electrical 19 of 19) | lbf_group.f13eco | met |
| top setup, hold and electrical, sign-off | 0 ns, 0 pins | not run on RTL 84c4517 (t13 stopped after its global route); t12eco with the partitions of RTL 078ed44 read setup +0.098 ns, hold +0.050 ns, 0 electrical pins | t13; lbf_top.t12eco (078ed44) | not run |
| partition outline and utilization | 3:2, 52% | die 1,831.20 x 1,224.72 um (2.243 mm2, 1.495:1); f13eco 57.19% routed (own script, `make signoff-utilization`), f13 53% placed and 56% after the clock tree (flow); 43,496 cells after synthesis with the ABC buffers removed (f13) | f13, f13eco | outline met; utilization 5.2 points over |
| top outline | aspect at most 1.25, margins at most 50 um | t13: 4,459.20 x 3,568.32 um (15.912 mm2), 1.2497, core margins 28.8 um in x and 30.24 um in y, from f13's abstract | t13 | met (floorplan of a top that has not been routed) |
| scan chains | 8 per partition, 8 through the top | partition f13eco: 8 chains, 6,440 scan flops, shift simulation passes (`make scan-group`); top: not run on RTL 84c4517 | f13eco | partition met; top not run |
| partition routing | no overflow, 0 markers, antennas | f13: global route without overflow, detailed route 0 violations and 0 antenna nets; its fill stage found 1 trunk net open (`clknet_2_1_0_clk_regs`) and routed it again (0 open after); f13eco: 0 markers after each round; sign-off routing, parasitics and antenna: pass | f13, f13eco | met |
| top routing | no overflow, 0 markers, antennas | t13: global route without overflow (0 on every layer); detailed route not run | t13 | not run |
| clock insertion delay, skew | 5.1 ns, 0.7 ns | flat across both levels: not run on RTL 84c4517 (no top layout); partition f13eco sign-off clocks 10 of 10 | lbf_group.f13eco | not run across both levels |
| static IR drop | 1.5% per level | partition f13eco: sign-off ir 2 of 2; own script VDD 2.068%, VSS 3.983% (`make signoff-ir`, the chip's grid fed at each TopMetal1 strap); top not run on RTL 84c4517 | lbf_group.f13eco, f13eco | partition open (own script); top not run |
| rule report: reserved Metal5 tracks, trunk off Metal4/Metal5 or its rule, padding | 0, 0, 0 | partition f13eco: 0 reserved, 0 trunk nets off the rule, 23 trunk segments off the layers, 0 width or spacing faults, 0 padding faults (f13 before the rounds: 25 segments, 16 padding faults); top not run on RTL 84c4517 | f13eco, f13 (own script `make signoff-rules`) | open (segments off the layers) |
| antenna ratios across the partition edge (own `make signoff-antenna`, a diode counted from the layer at which it joins) | 200, the kit's bound | partition f13eco alone: check passed (2 nets inside the kit's macros listed only, worst 212.2); input diode join check: 551 of 552 inputs in time, 1 late (`rret_block[3]`); top not run on RTL 84c4517 | f13eco | partition met but for one late diode; top not run |
| DRC, LVS | clean | partition f13eco: DRC 3 of 3, LVS 10 of 10; top not run on RTL 84c4517 | lbf_group.f13eco | partition met; top not run |
| sign-off | SIGNOFF PASS at both levels | partition: `SIGNOFF FAIL lbf_group (not signed off): 28 passed; failed: goals` on f13eco (die area 2.2427 mm2 against 2.1212 mm2; 10 threads, 66 min); top: not run on RTL 84c4517 | lbf_group.f13eco (84c4517) | partition failed on die area; top not run |
| cells | 34,000 partition, 27,000 top (locked) | partition 43,496 after synthesis with the ABC buffers removed (f13; 88,130 with them); top 29,547 instances in t13's synthesis netlist | f13, t13 | over |

## Open items

`signoff/pending` lists each miss of the project's own scripts with its
figure, under a key without a colon. Those misses, the review's open rows
and what has not been run follow.

- Top on the present RTL: not laid out. t13 was built on f13's clock-tree
  views and stopped after its global route at -0.601 ns slow, against
  t12's -0.396 ns at the same stage: 260 of the 306 failing endpoints are
  the AXI write slice's data registers, whose enable fans out from
  `m_axi_wready` over about 2.1 ns against its 4.9 ns input budget. The
  top's ECO rounds clock those registers later (t12eco closed from
  -0.396 ns); with the larger partitions the slice sits further from them.
  Its detailed route (2.5 h for t12), five ECO rounds and sign-off have not
  run, so every top figure of the present RTL is missing, and the top
  figures given are t12eco's, with the partitions of RTL 078ed44.
- Partition on the present RTL: f13eco fails sign-off on the die-area goal alone (2.2427 against 2.1212 mm2). At the goal's die, f12eco placed at 54% (over CI's 52%) and missed slack; meeting both needs fewer cells (the partition is 43,496 against the locked 34,000).
- The join loop's split moved 0.25 ns from the top's leg to the
  partition's (`fidx_hit` output budget 5.75 ns, Design plan, Timing
  budget). t12eco timed the whole loop at +0.705 ns; the top's leg of the
  present RTL has not been timed.
- `make signoff` has not run whole on the present RTL. Release 1.0 has not
  been made.
- Own scripts on f13eco: utilization 57.19%, static IR drop VDD 2.068% and
  VSS 3.983% against 1.5%, 23 trunk segments off Metal4 and Metal5, and
  one input diode that joins after its first gate (`rret_block[3]`, read
  since the store-slot change). Flat clock skew was last read on t12eco with
  f11eco2 (1.513 ns at slow against 0.7 ns).
- Flow: the detailed router ends a trunk net on a partition's 0.2 um clock
  pin at the trunk rule's 0.4 um on some nets (`net14286` on t12 and its
  rounds), which touches the partition's obstruction; `make taper-top`
  rewrites those stubs on the last round's database, and the router's own
  choice is not changed. Each top ECO round's route also leaves one to four
  trunk nets open, which the round's extraction finds and routes again. The
  fill stage's route leaves trunk nets open (two on f11 and on f12, one on
  f13), which the stage finds by extraction and routes again.
- Scripts kept for earlier layouts, outside CI and, but for the taper step,
  outside `make signoff`: `make merge-top` (added at 5eed538, last used on
  t12eco with f12eco, where it stopped on the abstract), `make eco-join-group`
  (33ce283, f8join), the top's five ECO rounds and `make taper-top` (t12eco,
  f5281c0), which the next top layout is expected to need again, and the
  output-register clock move in the partition's ECO round (766c77b), which
  f13eco's rounds did not use (0 registers moved).
- Partition, review rows still open (Design review, sections Partition macro
  placement and Focal registers at the pins): M1, M2, M3, M9, M10, M11 and
  M12 (the hit loop's margin, now split from measured legs).
- Mutants: in the partition's draw on f13eco, four survivors (one all, the rest control); survivor 12 (all) is the next-acquisition waiting term of the read request's twin guard, which no bench run reaches. None was proved equivalent. The top's draw passes in CI.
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
- Size: the partition is 43,496 cells after synthesis against the locked
  34,000, and the top 29,547 against 27,000. The plan gives the reason.
- Hand-off views of the present RTL have not been built (`make views`); the
  partition's view in `build/views` was last built from f12eco.

What does pass on the present commit: the seventeen testbench runs, the `WINDOW_DEPTH` 16 build, the four-state check, the message model (`make model`), coverage and mutants at both levels, every partition sign-off check on f13eco but the die-area goal, scan shift on f13eco, and CI (dry run of 3becbd2, CI PASSED).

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
| `tb/run_bench.sh` | the seventeen testbench runs in Verilator, with a verdict per run (`BENCH_RUN=...` for one) |
| `tb/run_bench_depth16.sh` | the bench built with `WINDOW_DEPTH` 16 in a copy of the group, running the window jumps (`+test=window_jumps`) with a verdict |
| `tb/run_bench_cases.sh` | the bench's bad cases: each `tests/cases/bench_*.patch` puts one defect into a copy of the RTL, and the named run must fail on it |
| `tb/run_xcheck.sh` | four-state Icarus check of the control outputs after reset |
| `make model` | Murphi models (outside CI), about four minutes at 4 threads |
| `make gp-group`, `place-group`, `cts-group` | partition flow stages |
| `make final-group`, `views-final-group` | partition to GDS, and its hand-off LEF and Liberty one corner a session |
| `make eco-group`, `make eco-top` | ECO on a routed run from its sign-off parasitics, into a run folder of its own (`GROUP_ECO_RESUME=1` or `TOP_ECO_RESUME=1` goes on from the ECO's routed database) |
| `make eco-round-group` | ECO rounds on a routed partition (`ECO_FROM`, `ECO_RUN`): repairs on extracted parasitics, the changed nets timed on their global route, routing, antennas, fill and extraction, while a round improves (`ECO_RESUME=N`, `ECO_ROUTE_FROM=N`, `ECO_ANTENNA_FROM=N` go on from round N); `ECO_INPUT_DIODES=pin` gives each signal input a diode at its pin (`=gate` one beside each of its gates), `ECO_PIN_DIODE_NETS=list` moves the diodes of the listed inputs onto their pins (the list that `make signoff-input-diodes` writes), and `ECO_REPAIR_PASSES=0` leaves out the repairs |
| `make merge-top` | a routed top (`TOP_MERGE_FROM`) with a changed partition layout (`GROUP_RUN`) merged into its GDS, in a work folder of its own (`TOP_MERGE_RUN`); it stops if the partition's abstract (`TOP_VIEWS`) differs from the one the top was routed on beyond its `ANTENNA` lines |
| `make spef-timing-group` | a routed partition timed with sign-off's parasitics one corner a session, WNS and ten worst endpoints compared with sign-off's (`SPEF_TIMING_RUN`; `spef-timing-group-cases` for the bad cases) |
| `make image-top-routed` | the routed top's picture for `runs/` from the flow's final report (ImageMagick `convert`) |
| `make place-top`, `cts-top`, `route-top`, `final-top` | top flow stages (`TOP_VIEWS=DIR` for the routed partition's views) |
| `make views-group-top` | the partition view that the top is built on and judged with: the hand-off abstract with its antenna areas and the reserved Metal5 tracks closed, and the hand-off Liberty (`build/views/lbf_group_top`) |
| `make eco-round-top` | an ECO round on a routed top (`TOP_ROUND_FROM`, `TOP_ROUND_RUN`, `TOP_ROUND_SPEF`): the top's partition view swapped in, gates moved to distant loads, later clocks for the registers behind failing input ports, slow drivers sized up (`TOP_ROUND_UPSIZE`), edits on paths under a slack margin (`TOP_ROUND_EDIT_MARGIN`), nets over the slew limit buffered (`TOP_ROUND_SLEW_NETS=1`), diodes moved off padded cells, hold repair, routing, antennas and extraction (`TOP_ROUND_ANTENNA_FROM=N` goes on with round N's antenna passes from its last routed database, `TOP_ROUND_OPENS_FROM=N` after them) |
| `make scan-group`, `scan-top`, `check-scan-top` | scan shift simulation and chain walk |
| `make signoff-scripts` | own checks: flat timing, clock insertion and skew, utilization, rule report, IR drop, the stricter antenna check and the input diode join check |
| `make views` | both levels' hand-off views for chip integration from the final databases, and their agreement check (`make check-views`; `make check-views-cases` shows its bad case rejected) |
| `make taper-top` | on a top's last ECO round (`TOP_TAPER_FROM`), trunk stubs that end on a partition clock pin at the rule's width are rewritten at the default width, into a work folder of its own (`TOP_TAPER_RUN`) that takes the final report and GDS; `make taper-top-cases` shows its check stop on a wire written back with its rule |
| `make signoff` | both levels from a clean checkout to GDS, two ECO rounds on the partition and five on the top (the four of t11eco5 to t11eco8 and t12eco5's), the taper step, `signoff run` at both levels and the own checks, as stages side by side with their logs and times in `build/make_signoff` (outside CI) |
| `make signoff-antenna` | the kit's antenna deck on each level's GDS with a diode counted from the layer at which it joins (part of `signoff-scripts`; `ANTENNA_RUNS=level:gds`) |
| `make signoff-input-diodes` | on a routed partition, each signal input's diode must join the pin no later than the first gate, stage by stage from Metal1 (part of `signoff-scripts`; `INPUT_DIODE_ODBS`); writes the late inputs' list for `ECO_PIN_DIODE_NETS` |
| `make early` | `signoff run --early` at both levels |
