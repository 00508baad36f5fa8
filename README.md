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

**Zaurak-LBF is not signed off.** The present RTL (04c3b2e, store slots
taken in turn across acquisitions, `runs/rtl-store-slots.rst`) has a
partition layout, f12eco, whose sign-off is given in the table below; the
top has no layout on it. The last top, t12eco, gave `SIGNOFF PASS lbf_top:
30 passed` with the partition of the earlier RTL 078ed44 (f11eco2, `SIGNOFF
PASS lbf_group: 29 passed`), and a new partition layout moves the
partition's pins, so t12eco cannot take f12eco without being routed again
(`runs/lbf_group-f12.rst`). `make signoff` has not run whole on the present
RTL, and the project's own scripts miss five targets (`signoff/pending`).

The partition f12 was laid out from synthesis with the flow of the RTL
change and taken through two ECO rounds to f12eco. The top t12 was built on
f11's clock-tree views and taken through five ECO rounds and a taper step
to t12eco (`runs/lbf_top-t12eco.rst`); its own RTL did not change with the
store-slot change.

RTL freeze was declared at commit 746739f. Three later changes are recorded:
checks that wait for the first reset (`runs/rtl-check-enable.rst`), the
fetch ahead of the next acquisition (`runs/rtl-fetch-ahead.rst`) and the
store slots taken in turn (`runs/rtl-store-slots.rst`). The state of each
target is in the table below and the open items are listed after it.

![Routed partition](runs/lbf_group_routed.png)

The routed partition of run f11eco2 on RTL 078ed44 (`make image-group-routed
GROUP_RUN=f11eco2`): the two fetched-burst SRAMs along the outer edge, the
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
| focal-point rate, full-aperture workload | 2.0 cycles a point | 2.000 | bench `+test=workload` (`tb/run_bench.sh`), b21e20d | met |
| missed output slots, same workload; acquisitions back to back | 0 | workload: 0; acquisitions back to back (`+test=acq` lines and spread, `+test=lag`): one missed slot at each change of acquisition, the first point of the new acquisition 12 cycles after its slot; with `ACQ_POINTS = 4 ACQ_SAMPLES` the points fall that much further behind at every change until the buffer rule holds `smp_ready` low (Design review, L9: about 70 acquisitions of 256 samples that start 1,100 cycles behind); group reads per block 1.000 (`+test=acq`), 1.009 (`+test=lag`) | bench `+test=workload`, `+test=acq`, `+test=lag`, 04c3b2e | missed at each change of acquisition |
| testbench runs | 12 pass at each level | 12 pass at each level; `tb/run_bench.sh` also runs `+test=lag`, `+test=acqlen`, `+test=whole` and `+test=refetch`, all pass, and the `WINDOW_DEPTH` 16 build passes (`tb/run_bench_depth16.sh`) | a96a80b (RTL 04c3b2e) | met |
| gate-level simulation from random starts | every run passes | partition f12eco: 24 of 24 (sign-off gatesim); top: 24 of 24 on t12eco's netlists (RTL 078ed44) | lbf_group.f12eco, lbf_top.t12eco | partition met; top not run on the present RTL |
| coverage, lines and branches | 90% | partition 100% of 622 lines and 100% of 272 branches; top 100% of 1,030 lines and 99.8% of 445 branches (one arm of the reset synchronizer not reached) | CI dry run of b21e20d (`.ci/run` from a clean clone, empty HOME) | met |
| mutants caught (all, control) | 26 and 14 of 30 and 20 | partition 28 of 30 and 17 of 20; top 26 of 30 (at its bar) and 20 of 20 | CI dry run of 2135f3a | met |
| placed setup, partition (flow's repair at placement) | -0.38 ns (5% of the period) | +0.20 ns (f10, RTL 078ed44); f12 read -2.27 ns after the clock tree before its repair, against f10's -2.03 ns | f10, f12 | f12's placed figure not read |
| placed setup, top | -0.38 ns | -0.396 ns after the global route's repair (t12, on f11's clock-tree views); the frozen RTL's t11 read -0.08 ns at placement | t12, 078ed44 | missed by 0.016 ns at the global route; the ECO rounds close it at sign-off |
| partition setup, sign-off | 0 ns | f12eco (RTL 04c3b2e): -0.204 ns slow (output `fidx_hit`), -0.168 ns into registers; f11eco2 (RTL 078ed44): +0.112 ns slow | lbf_group.f12eco, lbf_group.f11eco2 | missed |
| partition hold, sign-off, every corner and mode | 0 ns | f12eco: +0.016 ns (fast), in func and shift | lbf_group.f12eco | met |
| partition electrical, sign-off, slow | 0 pins | f12eco: 0 slew, capacitance and fanout pins (electrical 19 of 19) | lbf_group.f12eco | met |
| top setup, hold and electrical, sign-off | 0 ns, 0 pins | setup +0.098 ns slow, hold +0.050 ns; 0 slew, capacitance and fanout pins; flat timing across both levels (own script): setup +0.161 ns slow, hold +0.032 ns fast, in func and shift | lbf_top.t12eco, f5281c0 (RTL 078ed44) | met |
| partition outline and utilization | 3:2, 52% | die 1,831.20 x 1,224.72 um (2.243 mm2) for RTL 04c3b2e: 51.1% at placement (CI's floorplan check); f12eco on the old 1,780.80 x 1,191.12 um die: 60.49% routed (own script, `make signoff-utilization`); 43,094 cells in synthesis after the ABC buffers (f10: 36,909) | gpnew (99e446b), f12eco | routed figure 8.5 points over on the old die; the new die has no routed run |
| top outline | aspect at most 1.25, margins at most 50 um | 4,408.80 x 3,528.00 um (15.554 mm2), 1.250, margins 28.8 um | t8, t12 | met |
| scan chains | 8 per partition, 8 through the top | 8 chains of 3,744 flops through the top (612) and the four partitions (783 each), 29,920 scan flops, shift simulation passes on t12eco; partition alone 8 chains, 6,257 flops, passes on f11eco2 | t12eco, f11eco2 (`make scan-top`, `make scan-group`) | met |
| partition routing | no overflow, 0 markers, antennas | f12: no overflow, 0 markers, 0 antenna nets; its fill stage found 2 nets open and routed them again (0 open after); f12eco: 0 markers after each round; sign-off routing, parasitics and antenna on f12eco below | f12, f12eco | met |
| top routing | no overflow, 0 markers, antennas | t12: global route without overflow, 0 router violations; t12eco: 0 markers, sign-off routing, antenna and parasitics pass (six Metal4 shorts of a ruled trunk stub at two partition clock pins on t12eco1 and t12eco3 removed by the taper step) | t12, t12eco | met |
| clock insertion delay, skew | 5.1 ns, 0.7 ns | flat across both levels (own script) on t12eco: insertion at most 4.097 ns at slow, skew 1.513 ns at slow and 0.686 ns at fast; sign-off clocks 16 of 16 (port skew, tree slew) | t12eco with f11eco2 | insertion met; flat skew open |
| static IR drop | 1.5% per level | partition f11eco2: sign-off ir passes; own script VDD 2.529%, VSS 1.484%; top t12eco: VDD 0.989%, VSS 1.076% | f11eco2, t12eco (`make signoff-ir`) | partition open |
| rule report: reserved Metal5 tracks, trunk off Metal4/Metal5 or its rule, padding | 0, 0, 0 | partition f12eco: 27 trunk nets all on the rule, 103 segments off the layers, 0 reserved, 0 width or spacing, 0 padding faults; top t12eco (RTL 078ed44): 66 trunk nets all on the rule, 69 segments off the layers, 0 reserved, 0 width, spacing or padding faults | f12eco, t12eco (own script `make signoff-rules`) | open (segments off the layers) |
| antenna ratios across the partition edge (own `make signoff-antenna`, a diode counted from the layer at which it joins) | 200, the kit's bound | partition f11eco2 alone: 0 nets over outside the kit's SRAM layout; top t12eco merged with f11eco2: 0 nets over 220, 1 within the margin; input diode join check: 551 of 552 inputs in time, 1 late (`scan_in[6]`) | f11eco2, t12eco | met but for one late diode |
| DRC, LVS | clean | partition f12eco (RTL 04c3b2e): DRC 3 of 3, LVS 10 of 10; top t12eco (RTL 078ed44): DRC 3 of 3, LVS 11 of 11 (partitions as black boxes vouched for by their own run) | lbf_group.f12eco, lbf_top.t12eco | partition met; top not run on the present RTL |
| sign-off | SIGNOFF PASS at both levels | partition on RTL 04c3b2e: `SIGNOFF FAIL lbf_group (not signed off): 27 passed; failed: slack, clocks` on f12eco (run lbf_group.f12eco, 6 threads, 69 min): output `fidx_hit` -0.204 ns at slow, `fidx_delay[110]` into its register -0.168 ns (3 endpoints), clock slew 330 ps at `fidx_hit`'s register at typical against 150 ps; top: `SIGNOFF PASS lbf_top: 30 passed` on t12eco with the partitions of RTL 078ed44 | lbf_group.f12eco (04c3b2e), lbf_top.t12eco (078ed44) | partition failed; top not run on the present RTL |
| cells | 34,000 partition, 27,000 top (locked) | partition 43,094 in synthesis of RTL 04c3b2e with the ABC buffers removed (46,583 in the sign-off size figure of f10 on RTL 078ed44); top 29,541 (t12eco) | f12, t12 | over |

## Open items

`signoff/pending` lists each miss of the project's own scripts with its
figure, under a key without a colon. Those misses, the review's open rows
and what has not been run follow.

- Top on the present RTL: not laid out. Each partition layout moves the
  partition's pins within their regions of the south edge, since the pin
  placer orders them by the placement, so t12eco could not take f12eco's
  layout (`make merge-top` stopped on the abstract), and the partition die
  has since grown to 1,831.20 x 1,224.72 um, which the top's outline follows
  (`runs/lbf_group-f12.rst`). The top figures in the table are t12eco's,
  with the partitions of RTL 078ed44. Pins fixed from the abstract that a
  routed top was built on would let a later partition layout merge without
  a new top.
- Partition on the present RTL: f12eco is laid out on the old die and its
  sign-off fails on slack (table). The output `fidx_hit` misses its port
  budget by 0.204 ns at slow, with only 0.18 ns into its register, so the
  hit loop (Design review, M12) has no margin left at 60% utilization;
  three `fidx_delay` inputs miss by up to 0.168 ns. No partition has been
  laid out on the new die.
- `make signoff` has not run whole on the present RTL. Release 1.0 has not
  been made.
- Own scripts: on f12eco, utilization 60.49% and 103 trunk segments off
  Metal4 and Metal5 (0 width, spacing, reserved-track and padding faults);
  its IR drop, input diode join and stricter antenna check were not run. On
  t12eco with f11eco2 (RTL 078ed44): flat clock skew 1.513 ns at slow
  against 0.7 ns, partition IR drop on VDD 2.529% against 1.5%, one input
  diode that joins after its first gate (`scan_in[6]`).
- Flow: the detailed router ends a trunk net on a partition's 0.2 um clock
  pin at the trunk rule's 0.4 um on some nets (`net14286` on t12 and its
  rounds), which touches the partition's obstruction; `make taper-top`
  rewrites those stubs on the last round's database, and the router's own
  choice is not changed. Each top ECO round's route also leaves one to four
  trunk nets open, which the round's extraction finds and routes again. The
  fill stage's route leaves trunk nets open (two on f11, two on f12), which
  the stage now finds by extraction and routes again.
- Partition, review rows still open (Design review, sections Partition macro
  placement and Focal registers at the pins): M1, M2, M3, M9, M10, M11 and
  the hit loop's margin (M12), which f12eco misses.
- Mutants: in the partition's draw, survivors 10 and 13 (all) are the two
  guards that keep two waiting slots of a channel apart (a fetch of the next
  acquisition while one of the read acquisition is out, and a read request
  while the next acquisition waits for the same block number). No bench run
  reaches the case, and the request generator's `one_slot_per_block`
  assertion would fail if one did. Survivor 94 (control) captures the read
  acquisition's slot base outside the scan stage, which differs only in the
  cycles around a switch; survivors 96 and 107 (control) are the index-stage
  guard of the even half in two windows. None was proved equivalent. The
  top's draw is caught 26 of 30, at its bar; its four survivors are argued
  in `runs/lbf_top-t12eco.rst`, not proved.
- Missed output slots: the first point after every change of acquisition
  leaves 12 cycles after its slot (Design review, L9), listed as missed in
  the table.
- Bench: at `WINDOW_DEPTH` 16 the refill bound is checked with `n` taken
  from the parity with more lacking halves, which is stricter than the
  Interface specification's count over both parities; the jumps whose
  lacking halves share a parity with halves fetched ahead therefore run at
  `WINDOW_DEPTH` 8 only. The reference model judges the fetch-ahead limit
  only while more than 256 points remain and `ACQ_SAMPLES` is at most 256,
  since the leading blocks are not seen at the ports.
- Size: the partition is 43,094 cells in synthesis against the locked
  34,000, and the top 29,541 against 27,000. The plan gives the reason.
- The hand-off views in `build/views` are f12eco's for the partition; the
  top's hand-off views were built from t12eco with f11eco2 and have not been
  rebuilt.

What does pass on the present commit: the testbench runs listed above,
coverage and mutants at both levels, the message model (`make model`), the
four-state check, the bench's two bad cases (`tb/run_bench_cases.sh`), and
CI's flow steps on the new die (partition flow through global placement
with its constraint, macro, supply and floorplan checks, scan shift through
the placed partition, `signoff run --early` at both levels; CI dry run named
in the table).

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
| `tb/run_bench.sh` | the sixteen testbench runs in Verilator, with a verdict per run (`BENCH_RUN=...` for one) |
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
