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

The picture shows the routed top (run t11eco8, drawn by the flow's final
report and reduced by `make image-top-routed TOP_IMAGE_WORK=build/lbf_top_t11eco8`):
the four partitions as blocks around the spine and arms, the AXI port at the
north arm, the pending-table SRAMs at the spine's east end and the register
port in the south arm.

**Both levels pass the sign-off command, but the top's layout is not clean
by the project's own stricter antenna check.** The partition `lbf_group` gives `SIGNOFF
PASS` on its run f8eco (run f8 after one ECO round on the parasitics that
sign-off extracted from it), recorded in `runs/signoff.csv`, and `signoff run
--release` passes on it too (30 checks, nothing open). The top `lbf_top`
gives `SIGNOFF PASS lbf_top: 30 passed` on its run t11eco8 (the top run t11
after four ECO rounds on its routed database, each on the extraction of the
one before), recorded in `runs/signoff.csv` (`runs/lbf_top-t11eco.rst`), and
`signoff run --release` passes on it too (`SIGNOFF PASS lbf_top: 31
passed`, run lbf_top.release). Release 1.0 has not been made: `make signoff`
has not run whole from a clean checkout in one session. The project's own
scripts still miss the flat clock skew at slow, the partition's IR drop and
utilization, and the rule report's trunk and padding faults, and the kit's
antenna deck, run on the merged GDS with a diode counted only from the
layer at which it joins, fails 55 partition-input nets of t11eco8 that the
sign-off command judges through the partition's abstract
(`runs/lbf_top-antenna-strict.rst`; open items below). The fix under test
gives every partition input a diode inside the partition: f8dio (beside
each gate) and f8pin (at each pin) both give `SIGNOFF PASS lbf_group: 30
passed`, and t11pin, t11eco8's routed top with f8pin's layout merged,
gives `SIGNOFF PASS lbf_top: 31 passed` with timing equal to t11eco8's
(run lbf_top.t11pin, not recorded). The stricter check on
t11pin's GDS fails 11 nets over 220 (worst 324.0) where t11eco8's failed 55
(worst 386.9), so the fault is cut but not closed
(`runs/lbf_group-input-diodes.rst`). Each of those nets is a partition input
whose diode joins one or two metal stages after its first gate; the new own
check `make signoff-input-diodes` finds 82 such inputs on f8pin. Two rounds
that move those diodes onto their pins (f8join, f8join2) take the count to
18 and 5, and f8join gives `SIGNOFF PASS lbf_group: 30 passed`, but they
push cells and route inputs again, which costs the top's budget at the
partition inputs: t11join2 (t11eco8 with f8join2's layout) reads setup
-0.207 ns at a partition input, and f8join2 left its `clk` port open, so
neither is the design's state. The stricter check on t11join2's merged GDS
reads 2 nets over 220 (worst 331.2), both the input `smp_data[93]`, which
the join check finds late: the moved diodes close the fault wherever that
check passes.
RTL freeze is declared at commit 746739f; one later change (checks that wait
for the first reset, no change to the logic) is recorded in
`runs/rtl-check-enable.rst`. The state of each target is in the table below
and the open items are listed after it.

![Routed partition](runs/lbf_group_routed.png)

The routed partition of run f8eco (`make image-group-routed
GROUP_RUN=f8eco`): the two fetched-burst SRAMs along the outer edge, the
staging SRAM low in the middle, and the pins on the spine-facing edge at the
bottom, with the focal registers in a band of rows along it.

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
| mutants caught (all, control) | 26 and 14 of 30 and 20 | partition 26 and 17 (f8eco sign-off run; run lbf_group.mut had the same); top 26 and 20 (t8eco sign-off had 24 and 20) | f8eco sign-off run, signoff `--only mutants` run lbf_top.mut2, bench of 73cdf11, c2b811b | met |
| placed setup, both levels (flow's repair at placement, placement estimate) | -0.38 ns (5% of the period) | partition +0.09 ns (f8, focal registers at their pins), +0.06 ns (f7); top -0.08 ns, TNS -0.17 ns (t11, on the clock-tree views of f8; t9 had -0.32 ns) | f8 and t11, c2b811b (flow of 1d013d2) | met |
| partition setup, sign-off, slow corner | 0 ns | +0.070 ns, output setup +0.307 ns, recovery +1.696 ns; typical +0.667 ns, fast +0.871 ns (f8eco, one ECO round on the parasitics that sign-off extracted from f8); f8 had -0.379 ns on 3 endpoints (index registers into the hit register) and -0.048 ns on `fout_data[57]`, f7 -0.520 ns | f8eco whole sign-off run, c2b811b | met |
| partition hold, sign-off, every corner and mode | 0 ns | met: +0.167 ns slow, +0.108 ns typical, +0.040 ns fast, in func and shift; removal +0.208 ns at fast | f8eco whole sign-off run | met |
| partition electrical, sign-off, slow | 0 pins | 0 slew, 0 capacitance, 0 fanout; f7 had 1 capacitance pin, f5 98, 54 and 2 | f8eco whole sign-off run | met |
| top setup, sign-off, slow, functional | 0 ns | +0.017 ns on t11eco8 (`m_axi_arready` into `u_axi_ar/m_data[4]`; output setup +0.819 ns, recovery +1.546 ns; the round's own extraction read +0.015 ns); t11eco7 +0.016 ns; the flat script across both levels reads +0.007 ns on t11eco8. Earlier: t11eco5 -0.226 ns (77 endpoints), t11eco -0.460 ns, t11 -0.328 ns | t11eco8 whole sign-off run (round at ed1948c); own `make signoff-timing` on t11eco8 | met |
| top hold, sign-off | 0 ns | +0.048 ns at fast in func and shift on t11eco8 (+0.117 ns typical, +0.214 ns slow), output hold +0.112 ns at fast, removal +0.849 ns at slow; flat across both levels +0.040 ns at fast | t11eco8 whole sign-off run; own `make signoff-timing` | met |
| top electrical, sign-off, slow | 0 pins | 0 slew, capacitance and fanout pins on t11eco8 and t11eco7 (`test_mode` given a buffer tree in place of its 141 diodes in t11eco7); t11eco5 had 91 slew pins on `test_mode` at up to 4.3 ns | t11eco8, t11eco7 and t11eco5 whole sign-off runs | met |
| partition outline and utilization | 3:2, 52% | die 1,780.80 x 1,191.12 um (2.12 mm2); 53.90% on f8eco (own script, `make signoff-utilization`), 52.09% routed on f4 | f8eco, f4 | 1.9 points over |
| top outline | aspect at most 1.25, margins at most 50 um | 4,408.80 x 3,528.00 um (15.554 mm2), 1.250, margins 28.8 um; region densities routed: north arm 44.9%, spine 26.6%, pending channel 19.2%, south arm 3.6% | t8, 746739f | met |
| scan chains | 8 per partition, 8 through the top | 8 chains of 3,659 to 3,664 flops through the top's segments and the four partitions with 33 lockup latches; shift simulation passes on the final netlists of t8 and f4 (29,284 scan flops) | t8 and f4, 746739f | met |
| partition routing | no overflow, 0 markers, antennas | f8: no overflow, the router ended at 0 markers after three antenna passes (96, 2 and 1 diodes) and 0 antenna nets; f8eco: ECO route at 0 markers, one antenna pass of 7 diodes; sign-off routing, parasitics and antenna pass | f8, f8eco whole sign-off run | met |
| top routing | no overflow, 0 markers, antennas | t11eco8: ECO route at 0 markers and 0 antenna nets; t11eco7: 4 antenna nets after its route and 0 after one pass; sign-off antenna (0 nets), routing, DRC and LVS pass on both. t11eco5 had 12 antenna nets at sign-off, t11eco 483 into the partition inputs once the partition view carried its antenna areas | t11eco8 and t11eco7 whole sign-off runs | met |
| clock insertion delay, skew | 5.1 ns, 0.7 ns | t11eco8, own flat script across both levels: insertion 2.244 to 3.910 ns at slow and 1.150 to 1.952 ns at fast; skew 1.430 ns at slow, 0.681 ns at fast (SRAM clocks early by design, AXI slice registers late by useful skew, each partition spreading its flops by about 0.7 ns; t11eco7 read 1.650 ns at slow). Sign-off clocks on t11eco8 pass, 16 of 16: port skew at slow 0.373 ns against 0.5 ns (t11eco7: 0.567 ns, 7 registers over) | own `make signoff-clock` and sign-off run on t11eco8 | insertion met; flat skew open at slow |
| static IR drop | 1.5% per level | partition: sign-off ir passes on f8eco; the own script (the chip's grid feeding each TopMetal1 strap every 151.2 um, activity 0.2) reads VDD 2.139%, VSS 2.030% on f8eco (f7 1.816% and 1.144%, f4 0.864% and 1.165%), the rise from f8's stronger buffers on rails without via stacks (`runs/lbf_group-ir-f8eco.rst`; a connector patch is estimated at 1.89% and 1.90%, not applied); top VDD 0.935%, VSS 0.876% on t11eco8 and t11eco7 (own script); sign-off ir passes at both levels | f8eco, t11eco8 | partition open, top met |
| rule report: reserved Metal5 tracks, trunk off Metal4/Metal5 or its rule, padding | 0, 0, 0 | partition f8eco: 0 reserved; 28 trunk segments off the layers, 0 width or spacing faults; 15 padding faults (diodes beside padded cells). Top t11eco8 and t11eco7: 0; 56 off the layers (clock trunk jogs on Metal2 and Metal3 at buffer pins), 0 width or spacing faults; 0 padding faults (t11eco5: 0, 50, 69). Partition f8pin and f8join2: 0 reserved, 34 and 35 trunk segments off the layers, 0 padding faults | f8eco, t11eco8, f8pin, f8join2 (own script `make signoff-rules`) | open |
| antenna ratios across the partition edge (own `make signoff-antenna`, the kit's deck on the merged GDS, a diode counted from the layer at which it joins, 10% listed) | 200, the kit's bound | top t11eco8: 55 nets over 220 (worst 386.9), every one a partition input into a hold delay cell whose two sides add up over the bound; partition f8eco alone: 0 over. t11eco9 (a diode at each of 345 such inputs, nets routed again) read setup -0.165 ns and 3 antenna nets on its extraction, so it was not signed off. Diodes inside the partition: f8dio (beside each gate) and f8pin (at each pin) pass alone and sign off; on t11pin's merged GDS the check reads 11 nets over 220 (worst 324.0), and on t11dio's it was ended by the out-of-memory killer. Own input diode join check (a partition input's diode joins no later than its first gate): f8pin 82 late of 552, f8join 18, f8join2 5; on t11join2's merged GDS (f8join2, which fails sign-off on an open `clk` port) the stricter check reads 2 nets over 220 (worst 331.2), both `smp_data[93]`, one of the 5 | t11eco8, f8eco, t11eco9 round, f8dio, f8pin, t11pin, t11join2 | open |
| DRC, LVS | clean | partition f8eco: DRC passes (3 of 3 items, density not checked by the decks), LVS passes (10 of 10). Top t11eco8 and t11eco7: DRC passes (3 of 3, 590 rules, the kit's extra rules left out at the top's size), LVS passes (11 of 11: 0 opens, 0 shorts); each partition is a black box vouched for by f8eco's passing run | f8eco, t11eco8 and t11eco7 whole sign-off runs | met |
| sign-off | SIGNOFF PASS at both levels | partition: `SIGNOFF PASS lbf_group: 29 passed` on f8eco (whole run, 4 threads, 69 min, recorded in `runs/signoff.csv`) and `SIGNOFF PASS lbf_group: 30 passed` with `--release` (run lbf_group.release, 4 threads, 32 min). Top: `SIGNOFF PASS lbf_top: 30 passed` on t11eco8 (whole run with `--record`, 12 threads, 82 min, recorded in `runs/signoff.csv`) and `SIGNOFF PASS lbf_top: 31 passed` with `--release` (run lbf_top.release, 8 threads, 86 min); t11eco7 had `SIGNOFF FAIL` on port skew alone (29 passed); with input diodes, `SIGNOFF PASS lbf_group: 30 passed` on f8dio (setup +0.049 ns, hold +0.050 ns) and on f8pin (+0.038 ns, +0.045 ns), and `SIGNOFF PASS lbf_top: 31 passed` on t11pin (t11eco8 with f8pin's layout merged), not recorded; `SIGNOFF PASS lbf_group: 30 passed` on f8join (setup +0.058 ns, hold +0.044 ns), `SIGNOFF FAIL` on f8join2 (LVS and routing: `clk` port open) and on t11join2 (setup -0.207 ns at slow, run stopped after its slack check), t11join without a verdict (ended by the out-of-memory killer) | f8eco and lbf_group.release; t11eco8 and lbf_top.release; lbf_group.f8dio, lbf_group.f8pin, lbf_top.t11pin, lbf_group.f8join, lbf_group.f8join2, lbf_top.t11join2 | met at both levels, release bars passed at both |
| cells | 34,000 partition, 27,000 top (locked) | 43,254 partition, 29,499 top in the flow's synthesis of the frozen RTL (43,002 and 29,547 from the RTL of c2b811b) | f4, t8 | within 1.5 times |

## Open items

Both levels pass sign-off. `signoff/pending` lists each miss of the
project's own scripts with its figure, under a key without a colon. Those
misses, the review's open rows and what has not been run follow.

- RTL freeze is declared at commit 746739f (plan, section RTL freeze), with
  the partition at 1,780.80 x 1,191.12 um (2.121 mm2) and the die at
  4,408.80 x 3,528.00 um (15.554 mm2, aspect 1.250).
- Partition, how f8eco closed (`runs/lbf_group-f8.rst`): every repair now
  avoids `sg13g2_buf_1` from global placement on (the timing-driven placer had
  kept 3,850 of them in f7), the flow's wire estimates carry sign-off's
  capacitance scale at each corner, the slew repair keeps 40% of the limit,
  the repair on the global route aims 0.15 ns high, the grid's Metal2
  connectors stand on routing tracks (f5's and f7's last router markers), the
  antenna round after routing runs up to three passes, and the registers
  behind the focal pins stand at the pins. One ECO round on sign-off's
  parasitics (`make eco-round-group`, `runs/lbf_group-f7eco.rst` for the
  script's faults found on f7) then took f8's -0.379 ns to +0.070 ns.
- Partition, own scripts on f8eco: utilization 53.90% against 52%, static IR
  drop 2.139% (VDD) and 2.030% (VSS) against 1.5% with the chip's grid fed
  every 151.2 um (sign-off's ir check passes), and the rule report's 28
  trunk segments off Metal4 and Metal5 and 15 padding faults, all diodes.
  The IR rise from f7 was traced to f8's stronger repair buffers on the 78
  rails without via stacks, each reaching its straps through 0.2 um Metal2
  connectors of about 24 ohm (`runs/lbf_group-ir-f8eco.rst`); a second
  connector west of each strap is estimated at 1.89% and 1.90%, still over,
  and is kept as a patch, not applied.
- Partition, review rows still open (Design review, sections Partition macro
  placement and Focal registers at the pins): the refill broadcast to eight
  windows (M1), the refill claim across the north edge (M2), beat write data
  across the die (M3), the focal pins under the staging SRAM (M9), the index
  inputs' hold delay cells (M10, 87 inputs with a 0.0 ns minimum input
  delay), the hit check across the staging SRAM (M11) and the hit loop's
  margin (M12). Run f9 moved the staging SRAM east of the focal pins, which
  cleared the hit check on the global route and cost the sample drain as
  much (-0.28 ns), so it was not routed.
- The top signs off on t11eco8 (`SIGNOFF PASS lbf_top: 30 passed`, recorded):
  setup +0.017 ns at slow, hold +0.048 ns at fast, port skew 0.373 ns, no
  electrical or antenna miss, DRC and LVS clean. Its setup margin is thin:
  the ready inputs' paths into the AXI slices meet only with the useful skew
  of up to four buffers on their registers. The release bars pass on t11eco8 (run lbf_top.release, 31 passed).
- The top's rounds (`runs/lbf_top-t11eco.rst`): t11 was routed on f8's
  clock-tree views and judged whole (t11full: setup -0.328 ns on the AXI
  ready inputs, 36 slew pins, one clock pin at 156 ps). ECO rounds on its
  routed database (`make eco-round-top`), each on the extraction of the
  one before: t11eco5 leaves port buffers out, moves 21 gates to their
  distant single load, clocks the 130 registers behind the failing ready
  inputs three buffers later and repairs hold, with the partition view's
  antenna areas from the start (sign-off: -0.226 ns, 12 antenna nets, 91
  slew pins on `test_mode`); t11eco6 sizes up the drivers left over
  0.35 ns of slew on failing paths (+0.001 ns extracted); t11eco7 acts on
  paths under 0.1 ns of slack, gives `test_mode` a buffer tree in place of
  its 141 diodes and moves 68 diodes off padded cells (+0.027 ns
  extracted, 0 antenna nets, 0 slew pins; sign-off failed only its port
  skew, 0.567 ns on 7 registers behind six skew buffers); t11eco8 takes
  those registers two buffers up their chains (sign-off passes). The W slice's ready fan-out to
  about 520 gate inputs stays a structural limit that only an RTL change
  (the ready registered ahead of the slice) would remove.
- Clock spread: the project's flat clock script reads a skew of 1.430 ns at
  slow and 0.681 ns at fast on t11eco8 against 0.7 ns (1.650 ns at slow on
  t11eco7), with insertion at most 3.910 ns against 5.1 ns. The earliest sinks are SRAM clock pins,
  tapped ahead of their flops by design at both levels, the latest the AXI
  slice registers clocked late on purpose for the ready inputs, and each
  partition spreads its own flops by about 0.7 ns. Sign-off's clock-pin
  slew, tree and port skew items pass.
- A 2,085-sample acquisition with jumps of about 300 samples between points
  kept points in the check stage for 800 to 5,700 cycles. The specification
  does not bound this, and the fetch path is worth a look.
- Size: the flow's synthesis gives 43,254 cells per partition against the
  locked 34,000 (1.27 times) and the specification's first estimate of
  17,000, and 29,499 at the top against 27,000. The plan gives the reason.
- `make signoff` rebuilds both levels from a clean checkout as a graph of
  stages (`flow/signoff/run.mk`): the top is built on the clock-tree views
  of the partition's flow run while the partition is routed, taken through
  its ECO rounds (`floweco`, then `flowdio` with a diode at each input pin
  since d4a9e82) and signed off, and the top's four rounds of
  t11eco5 to t11eco8 (`topeco1` to `topeco3` and `topeco`) then run on the
  partition's routed views. One run from a clean clone of commit 33551f9
  (`runs/make-signoff.rst`) rebuilt the partition's flow run bit for bit
  equal to f8 (the routed and final databases and the netlist are the same
  files), its ECO round read +0.055 ns, and its sign-off stage gave
  `SIGNOFF PASS lbf_group: 29 passed` on `floweco` (setup +0.059 ns, hold
  +0.040 ns); its top flow repeats t11's router figures and was still
  routing when this was written. Its top chain alone is about 11.5 h on this machine (top
  flow 4.5 h, four rounds 5.3 h, sign-off 1.4 h), over one session and over
  the six hours aimed at, so release 1.0 has not been made.
- Antennas at the partition inputs: the own input diode join check (`make
  signoff-input-diodes`) fails on every partition run with input diodes:
  82 late inputs on f8pin, 18 on f8join and 5 on f8join2
  (`fidx_delay[20]`, `fidx_delay[135]`, `rret_data[117]`, `smp_data[78]`,
  `smp_data[93]`). The rounds that move the late diodes (`make
  eco-join-group`) cost the top's input budget and are not a stage of
  `make signoff`; the next attempt keeps each input's route (a diode stub
  on the pin's own wire) or keeps diode sites free at the pins before the
  focal registers are placed (`runs/lbf_group-input-diodes.rst`). The top's
  own inputs carry no diode (1,255 of 1,280 by the same check on t11eco8);
  the integration notes give the chip's side.
- The hand-off views of both levels are built from f8eco and t11eco8 by
  `make views` and agree (`make check-views`: pins, outline, antenna areas,
  reserved tracks, insertion in each Liberty view, GDS labels and the merged
  partition cell).

What does pass: the twelve testbench runs, coverage and mutants at both
levels, the bench's bad cases (`tb/run_bench_cases.sh`), the
four-state Icarus check, both Murphi models (`make model`), the partition
flow through global placement with its constraint, macro, supply and
floorplan checks, the scan shift through the placed partition with its four
bad chains and through the final top with its partitions, `signoff run
--early` at both levels, and every own check's bad case (`make
signoff-scripts-cases`, `make check-scan-top-cases`, `make check-views-cases`;
the input diode join check's case, added since, was run alone through `make
signoff-input-diodes INPUT_DIODE_EDIT=tests/cases/input_diodes_bad_missing.tcl`
on f8pin and f8join2, and failed with its fault each time). The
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
| `tb/run_bench_depth16.sh` | the bench built with `WINDOW_DEPTH` 16 in a copy of the group, running the window jumps (`+test=window_jumps`) with a verdict |
| `tb/run_bench_cases.sh` | the bench's bad cases: each `tests/cases/bench_*.patch` puts one defect into a copy of the RTL, and the named run must fail on it |
| `tb/run_xcheck.sh` | four-state Icarus check of the control outputs after reset |
| `make model` | Murphi models (outside CI), about a minute at 4 threads |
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
| `make signoff` | both levels from a clean checkout to GDS, one ECO round on the partition and the four rounds t11eco5 to t11eco8 replayed on the top, `signoff run` at both levels and the own checks, as stages side by side with their logs and times in `build/make_signoff` (outside CI) |
| `make signoff-antenna` | the kit's antenna deck on each level's GDS with a diode counted from the layer at which it joins (part of `signoff-scripts`; `ANTENNA_RUNS=level:gds`) |
| `make signoff-input-diodes` | on a routed partition, each signal input's diode must join the pin no later than the first gate, stage by stage from Metal1 (part of `signoff-scripts`; `INPUT_DIODE_ODBS`); writes the late inputs' list for `ECO_PIN_DIODE_NETS` |
| `make early` | `signoff run --early` at both levels |
