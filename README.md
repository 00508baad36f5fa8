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

![Placed partition](runs/lbf_group_placed.png)

The picture shows the placed partition (run f2): the three SRAM macros at
the outer end with their channels, the logic between them and the
spine-facing edge, and the TopMetal1 straps.

**The design is not signed off.** Both levels are routed to GDS and have had a
whole sign-off run. RTL freeze is declared at commit 746739f. The state of each
target is in the table below and the open items are listed after it.

## Targets and results

Figures from the runs in `runs/runs.rst`; the commit is the RTL's. Setup is
at the slow corner (1.08 V, 125 C) with 5% OCV and 0.23 ns uncertainty. The
flow's figures load the slow and fast corners in one session and are not a
sign-off reading.

| Target | Limit | Result | Run, commit | State |
|---|---|---|---|---|
| focal-point rate, full-aperture workload | 2.0 cycles a point | 2.000 | bench `+test=workload`, bd65b5d | met |
| missed output slots, same workload | 0 | 0 | bench `+test=workload`, bd65b5d | met |
| testbench runs | 12 pass at each level | 12 pass, 16.4 s at the top | CI dry run of 3f28791 | met |
| coverage, lines and branches | 90% | partition 99.6% / 99.0%, top 99.8% / 99.5% | CI dry run of 3f28791 | met |
| mutants caught (all, control) | 26 and 14 of 30 and 20 | partition 26 and 17; top 24 and 20 | signoff `--only mutants` on e0f2570 (partition), the same bench on 746739f (top) | partition met, top open |
| partition setup at placement, repaired | -0.38 ns | -0.124 ns, TNS -0.19 ns | f4, bd65b5d | met |
| partition setup after the clock tree | 0 ns | -0.212 ns, TNS -0.4 ns, 4 endpoints | f4, bd65b5d | open |
| partition setup and hold, sign-off, slow corner | 0 ns | setup -1.834 ns (108 endpoints, SRAM read data), hold -0.587 ns (into the SRAM data pins), recovery -0.307 ns | f4 sign-off run, bd65b5d | open |
| partition hold after the clock tree | 0 ns | +0.050 ns | f4, bd65b5d | flow figure |
| top setup at placement, repaired | -0.38 ns | -0.63 ns, TNS -106.5 ns (west partitions' focal samples to the east edge) | t8, 746739f | open |
| top setup after the clock tree | 0 ns | -0.75 ns slow, hold +0.05 ns | t8, 746739f | open |
| partition outline and utilization | 3:2, 52% | die 1,780.80 x 1,191.12 um (2.12 mm2), 52.09% routed | f4, bd65b5d | 0.09 points over |
| top outline | aspect at most 1.25, margins at most 50 um | 4,408.80 x 3,528.00 um (15.554 mm2), 1.250, margins 28.8 um; region densities routed: north arm 44.9%, spine 26.6%, pending channel 19.2%, south arm 3.6% | t8, 746739f | met |
| scan chains | 8 per partition, 8 through the top | 8 chains of 3,659 to 3,664 flops through the top's segments and the four partitions with 33 lockup latches; shift simulation passes on the final netlists of t8 and f4 (29,284 scan flops) | t8 and f4, 746739f | met |
| partition global routing | no overflow | 0 (f3), 0 (f4 with wider horizontal capacity) | f3, f4 | met |
| partition detailed routing, antennas | 0 | 0 router violations; 1 antenna violation (ratio 298 against 200 on Metal4) | f4, bd65b5d | antenna open |
| top global routing, detailed routing | no overflow, 0 markers | overflow 0; 1 router marker (a short between `reg_ack` and `reg_clk` at the south edge); 8 antenna nets | t8, 746739f | open |
| clock insertion delay, skew | 5.1 ns, 0.7 ns | top t8 at slow, from the partitions' views: insertion 3.96 to 5.02 ns, spread 1.06 ns (top flops 0.51 ns, partition flops 0.71 ns inside each); partition alone 2.51 ns, skew 0.743 ns (f4) | t8, f4 | skew open |
| static IR drop | 1.5% per level | partition VDD 0.864%, VSS 1.165% (f4); top VDD 1.399%, VSS 0.916% (t8); typical corner, feed points every 151.2 um on the straps | f4, t8, 746739f | met |
| rule report: reserved Metal5 tracks, trunk off Metal4/Metal5 or its rule, padding | 0, 0, 0 | partition 0; 16 off the layers, 0 width or spacing faults; 9 padding faults (diodes). Top 0; 40 off the layers, 0 width or spacing faults; 10 padding faults (diodes) | f4, t8 | open |
| DRC, LVS | clean | partition DRC 4 markers (Metal4 and Metal5 minimum area) and LVS one open, all on the open clock net clknet_2_3_0_clk_regs (f4). Top LVS: two open clock nets (clknet_1_0_2_clk_regs, clknet_2_0_3_clk_regs) and one short (`reg_ack` to `reg_clk`); the top's DRC deck had not finished when this was committed | f4 and t8 sign-off runs, 746739f | open |
| sign-off | SIGNOFF PASS at both levels | partition f4: SIGNOFF FAIL, 17 checks pass. Top t8 (run still in its DRC deck when committed): pass lock, design, size, bench, coverage, crossings, placement, power, grid, macros, corners, clocks, exceptions, constrained, ir (its drop; its stale pending row failed); fail structure and sdc (entries added after the run, both pass on a rerun of those checks), equiv and rtl (partition scan inputs, a `tool:` row), antenna (8 nets), parasitics and electrical; open gatesim, mutants, routing, slack, lvs | f4 and t8 sign-off runs, 746739f | open |
| cells | 34,000 partition, 27,000 top (locked) | 43,254 partition, 29,499 top in the flow's synthesis | f4, t8 | within 1.5 times |

## Open items

Each open item is also a row of `signoff/pending`.

- RTL freeze is declared at commit 746739f (plan, section RTL freeze), with
  the partition at 1,780.80 x 1,191.12 um (2.121 mm2, 52.09% utilized on
  f4) and the die at 4,408.80 x 3,528.00 um (15.554 mm2, aspect 1.250).
- The partition is routed to GDS (run f4) with its hand-off LEF and Liberty
  per corner, and has had one whole sign-off run. It misses setup by 1.83 ns
  on the SRAM read path into the select stage and hold by 0.59 ns into the
  SRAM data pins, because the repair after global routing was skipped and
  routed wires near the macro channels carry up to four times their
  estimate. One clock net was left open by the rerouting after the antenna
  round, which also fails LVS and parasitics. 218 slew and 120 capacitance
  limits are broken on high-fanout nets. An ECO stage (`make eco-group`)
  reproduces sign-off's figures and repaired them in its session, but its
  detailed routing had not ended when the run stopped (record
  `runs/lbf_group-f4eco.rst`). Gate-level simulation fails on a top-RTL
  assertion from random starts, not yet read.
- The top (run t8) is routed to GDS on the views and GDS of f4. Extracted,
  it meets setup at the slow corner (+0.051 ns) and misses hold by 0.641 ns
  slow and 0.261 ns fast on 46 pending-table SRAM input pins, whose clock
  joins the register tree after the tree is built and arrives 0.4 ns after
  the flops that drive them. No hold repair ran after routing. One short
  (`reg_ack` against `reg_clk` at the south edge) is left from detailed
  routing: the tree's double-spacing rule on the `reg_clk` port net could not
  keep its spacing to pins one track away. The flow now lifts that rule
  before detailed routing, but t8 was routed before. 8 nets still break the
  antenna ratio after one round of diodes.
- Clock spread across the levels is 1.06 ns at the slow corner against
  0.7 ns: each partition spreads its flops by 0.71 ns on its own, and the
  top's tree starts the partitions' pins about 0.2 ns apart.
- Placed, the top's worst paths were the west partitions' focal samples,
  4.3 mm to the east edge against the 3.8 ns output budget. Moving the
  partition's focal-sample pins to the arm end of its spine edge would halve
  that distance; it needs a new partition run.
- Mutants: 24 of 30 at the top, against 26 (the partition catches 26). The
  six survivors are two registers reloaded every cycle, the first stage of
  the core-side register-reset synchronizer, a slot half that never arrives
  first, and a lost cycle in the read steering and in a clamped prefetch.
  None shows at the ports within what the specification states.
- The testbench's register master samples `reg_ack` in the cycle in which
  it changes, so register timing in the runs depends on the simulator's
  ordering (the Yosys-read RTL takes one `reg_clk` cycle longer per
  transfer).
- A 2,085-sample acquisition with jumps of about 300 samples between points
  kept points in the check stage for 800 to 5,700 cycles. The specification
  does not bound this, and the fetch path is worth a look.
- Size: the flow's synthesis gives 43,254 cells per partition against the
  locked 34,000 (1.27 times) and the specification's first estimate of
  17,000, and 29,499 at the top against 27,000. The plan gives the reason.

What does pass: the twelve testbench runs and coverage at both levels, the
four-state Icarus check, both Murphi models (`make model`), the partition
flow through global placement with its constraint, macro, supply and
floorplan checks, the scan shift through the placed partition with its four
bad chains and through the final top with its partitions, `signoff run
--early` at both levels, and every own check's bad case (`make
signoff-scripts-cases`, `make check-scan-top-cases`).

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
| `runs/` | runs table, run records, layout picture |

## Tools

The project needs the installed tools only: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Rumur for the protocol
models, and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command: bench, coverage and mutants at both levels, partition flow through global placement with its checks, scan shift through the placed partition, early sign-off of both levels |
| `make bench` | `signoff run ... --only lock,design,bench` at both levels |
| `tb/run_bench.sh` | the twelve testbench runs in Verilator, with a verdict per run |
| `tb/run_xcheck.sh` | four-state Icarus check of the control outputs after reset |
| `make model` | Murphi models (outside CI) |
| `make gp-group`, `place-group`, `cts-group` | partition flow stages |
| `make final-group`, `views-final-group` | partition to GDS, and its hand-off LEF and Liberty one corner a session |
| `make place-top`, `cts-top`, `route-top`, `final-top` | top flow stages (`TOP_VIEWS=DIR` for the routed partition's views) |
| `make scan-group`, `scan-top`, `check-scan-top` | scan shift simulation and chain walk |
| `make signoff-scripts` | own checks: flat timing, clock insertion and skew, utilization, rule report, IR drop |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at both levels and the own checks (outside CI) |
| `make early` | `signoff run --early` at both levels |
