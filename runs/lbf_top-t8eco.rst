Top: ECO on the routed database (run t8eco)
===========================================

Run t8eco is the final database of run t8 repaired in place and routed again
where it changed, with ``make eco-top GROUP_RUN=f4
TOP_VIEWS=build/lbf_group/f4/views`` (6 threads, script
``flow/common/eco.tcl``, shared with the partition), into
``build/lbf_top_t8eco``. It reads t8's ``6_final.odb``, the parasitics that
sign-off extracted from t8 at each corner, all three corners' Liberty with the
partition views of f4, and the functional SDC of commit 3e6ca6a (the
partitions' scan inputs without a setup requirement, see below). The flow's
final report and GDS steps then write ``6_final.*``; the GDS carries f4's
partition layout.

Constraint changes judged with it
---------------------------------

- Shift mode, t8's worst miss: hold -2.57 ns from ``u_reg_block/xfer_req``
  (``reg_clk``, 0.65 ns of tree) into ``u_reg_core/u_req_sync/meta`` (``clk``,
  3.6 ns of tree), both clocks from one tester source. These handshake paths
  end on ``D`` pins of scan flops, which take their scan input while
  ``scan_en`` is 1. They keep the one-period ``set_max_delay
  -ignore_clock_latency`` and lose their hold check in shift mode. The shift
  path from the lockup latch after the ``reg_clk`` segment into chain 7's
  core segment ends on a scan input and keeps both checks. Read on t8 with
  sign-off's parasitics (own STA session): worst shift hold at slow went from
  -2.57 ns to +0.218 ns, and the lockup path holds with 22.99 ns. A first
  version with plain false paths left those crossings unbounded, which
  ``signoff run --early`` on t8's clock-tree database failed under
  ``constrained``; a bound of 50 ns failed the locked 7.52 ns limit under
  ``sdc``. The committed version passes both.
- Functional mode: the lockup latches drive the partitions' ``scan_in``
  pins, which only the partitions' scan multiplexers read. t8's second worst
  path was one of them (-0.93 ns in the ECO session). They have no setup
  requirement at 7.52 ns; their hold stays checked. The partition's equiv
  and rtl checks, which compare its layout under ``scan_en`` = 0 and a free
  ``scan_in`` with the RTL, are the proof; sign-off notes the false path as
  one that needs the project's proof.
- Top rtl and equiv: ``[[inserted]]`` now holds the partitions' scan inputs
  at 0, the value the RTL ties them to. Both checks pass on t8 (``--only
  rtl,equiv``, out ``build/signoff/lbf_top.t8tool2``), so their ``tool:``
  rows are gone; the undecided register ``u_scheduler.sel_v_q`` was decided
  too.

ECO session
-----------

The session read sign-off's figures of t8 exactly before any change. Two
sinks on trunk nets moved to leaf nets, 104 port nets got a buffer beside the
pin, and no SRAM pin was over its limit.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup slow (ns)
     - TNS (ns)
     - Hold slow / fast / typ (ns)
     - Slew / capacitance / fanout
   * - t8 as routed
     - -1.056
     - -329.4
     - +0.218 / +0.035 / +0.107
     - 53 / 17 / 1
   * - port buffers and sink moves
     - -1.056
     - -329.3
     - as above
     - 17 / 17 / 1
   * - ``repair_design`` (135 buffers)
     - -1.048
     - -328.9
     - as above
     - 12 / 17 / 1
   * - ``repair_timing -setup`` (531 resized, 56 pin swaps)
     - -0.828
     - -67.4
     - as above
     - 12 / 16 / 1
   * - ``repair_timing -hold``
     - -0.828
     - -67.4
     - as above
     - 12 / 16 / 1

The setup repair inserted no buffer (``RSZ-0075 makeBufferedNet failed`` on
the write arbiter's and the scheduler's wide selects) and stopped with 373
endpoints short (``RSZ-0062``). Its last worst path is an input port into a
partition, under the specification's 3.4 ns budget:

::

   Startpoint: fidx1_delay[47] (input port clocked by clk)
   Endpoint: u_group1 (rising edge-triggered flip-flop clocked by clk)
                            3.400    7.309 v input external delay
     1    0.329    0.113    0.298    7.949 v wire11909/X (sg13g2_buf_16)
     1    0.262    0.106    0.438    8.387 v wire9975/X (sg13g2_buf_16)
     1    0.275    0.092    0.345    8.732 v wire10832/X (sg13g2_buf_16)
                  0.252    0.119    8.851 v u_group1/fidx_delay[47] (lbf_group)
                           -0.609    8.024   library setup time
                                    -0.828   slack (VIOLATED)

The focal-index inputs enter on the west edge and cross the die to the east
partitions' spine-facing pins through three repeaters, 1.5 ns in all. No ECO
shortens that wire; the pins' places or the budget split between the top and
the partition decide it.

Routing
-------

1,406 nets were routed again (1,165 wires destroyed, the rest new), among
them the two open clock nets of t8 and the ``reg_clk`` and ``reg_ack`` nets,
with ``reg_clk`` under the default rule. The first detailed routing went
from 1,706 violations to 0 in 10 iterations (about 35 minutes). The antenna
rounds then found 71 nets (106 diodes, 3 of them moved off the Metal2 rail
connectors) and 10 nets (12 diodes), and each round's routing ended at 0
violations; 5 nets remain over the flow's antenna check.

A first session of the same ECO stopped after its second antenna round: the
check after fill found diodes under the rail connectors (``DPL-0010``,
``ERROR DPL-0033``). Each antenna round now legalizes such diodes at once,
with every other cell held, before its routing.

Sign-off
--------

``signoff run signoff/lbf_top.toml -D group_views=build/lbf_group/f4/views
-D group_results=build/lbf_group/f4/results/ihp-sg13g2/lbf_group/base -D
top_work=build/lbf_top_t8eco --out build/signoff/lbf_top.t8eco -j 7``, on
the RTL and bench of commit c2b811b and the constraints above.

The run did not finish: 41 minutes in, with the kit's DRC deck (three
tables at once, 13.6, 8.9 and 5.6 GB), its timing sessions and the
partition's ECO running beside it, the kernel's out-of-memory killer ended
its main process (``Out of memory: Killed process 7136 (python3)``, 12.3 GB
resident; the run's status 137). Its DRC deck and some timing sessions went
on to write their reports, but the run wrote no verdict for the checks it
had not printed. On this machine (47 GB) a top sign-off run needs the
machine to itself, or fewer cores. Checks printed before it ended:

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
   * - pass
     - lock, design, size, structure, equiv, rtl, bench, coverage, crossings,
       placement, power, grid
   * - fail
     - gatesim: all 24 runs pass, and only the stale pending row failed (now
       removed)
   * - open
     - antenna (5 nets, worst ``cfg_samples_m1[8]`` at 542 on Metal2),
       mutants (24 of 30, control 20 of 20)

The timing reports that its sessions wrote read:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func, slow
     - -1.315
     - +0.228
   * - func, typical
     - +0.636
     - +0.071
   * - shift, slow
     - +1.524
     - +0.228
   * - shift, fast
     - +5.247
     - -0.018 (3 endpoints, pending-table SRAM inputs)

The worst setup path is new: the reset fan-out from ``u_rst_core`` into
``u_group0/rst_n`` through a repeater that ``repair_design`` placed on the
1,400 um limit, a ``sg13g2_buf_1`` that sign-off finds driving 259 fF at
1.64 ns of slew. In the session that net had no wire, and so no delay:

::

   3  235.3882    0.0657    0.1639    5.3437 ^ max_cap4713/X (sg13g2_buf_16)
   1  258.7674    1.6356    1.4084    6.7522 ^ wire12837/X (sg13g2_buf_1)
                  1.6625    0.1770    6.9292 ^ u_group0/rst_n (lbf_group)
                            -3.0520    5.6138   library setup time
                                       -1.3154   slack (VIOLATED)

The next focal-index input paths follow at -1.19 ns. Like the partition's
ECO, this one has to time its new nets on an estimate before it repairs.
The port-buffer step hangs every load of a port's net behind the new buffer
beside the pin (``insert_buffer -net``); on an output whose driver also feeds
logic inside, that sends the inside loads to the die edge and back, as on
the partition's ``scan_out[7]``. Whether any of the top's 104 port buffers
did so was not read.

DRC deck: its three parts ended after 77 to 96 minutes (front-end and well
tables with no marker). The back-end tables found 12,288
``metal1_pin_Offgrid`` points, 3,072 over the SRAMs of each of the four
partitions, mirrored or not, and the partition's own run checks its SRAMs as
black boxes. They come from one Metal1 pin box drawn 1 nm off the 5 nm grid in
the bit-line driver of the kit's SRAM layout (run record "Top: the off-grid
Metal1 pin points of t8full").

Timing and electrical checks again
----------------------------------

``signoff run signoff/lbf_top.toml --only slack,electrical,parasitics,clocks``
on t8eco with the same variables, 4 cores, out folder
``build/signoff/lbf_top.t8eco_timing``:

- parasitics: every loaded net annotated at every corner, so t8's two open
  clock nets are closed; only its stale pending row failed (removed).
- slack: 32 of 36 items pass. Setup -1.315 ns at slow in func (625 of
  12,050 endpoints, the path above), output setup -0.690 ns at slow (the
  west partitions' ``fout_data`` to the east edge, 7 endpoints), hold
  -0.018 ns at fast in func and in shift (3 pending-table SRAM inputs from
  ``u_pipe_r`` and ``u_scheduler``). Recovery and every other hold pass.
- electrical: 86 pins over their slew limit at slow (antenna diodes on long
  nets, worst ``ANTENNA_199/A`` 6.31 ns against 2.51 ns), 15 over
  capacitance (worst 353 fF); t8 had 53 and 17.
- clocks: 16 of 16 items pass (clock-pin slew at typical, registers on
  port paths near the mean arrival at every corner).

That run ended ``SIGNOFF FAIL lbf_top (not signed off): 1 passed; failed:
parasitics; open: slack, electrical``, parasitics failing only on its stale
pending row.

Whole sign-off run, alone (t8full)
----------------------------------

The same command with ``--out build/signoff/lbf_top.t8full -j 4``, from a
clean worktree of commit 90852ff (RTL and bench of c2b811b), with no other
heavy job beside it until its DRC tables had ended. It ran 2 h 42 min
(21:51 to 00:33); its largest DRC table reached 18 GB and the machine
4 GB from its 47 GB. Verdict::

   SIGNOFF FAIL lbf_top (not signed off): 22 passed; failed: routing, record;
   open: mutants, antenna, drc, lvs, slack, electrical, levels;
   not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
   * - pass
     - lock, design, size, structure, equiv, rtl, coverage, bench, gatesim
       (24 of 24), placement, crossings, grid, power, ir, parasitics,
       corners, macros, clocks (16 of 16), constrained, exceptions, sdc,
       goals
   * - fail
     - routing: all 6 of its own items pass; only the pending row written for
       the earlier, unfinished run failed (now removed). record: no row of
       ``runs/signoff.csv`` for the top (now a pending row, as for the
       partition)
   * - open
     - antenna, mutants, drc, lvs, slack, electrical, levels (below)

Open items, in the tool's words:

::

   fail nets: 5 nets break an antenna rule: fidx1_delay[123] on Metal3 at
     wire11960/A (ratio 240.10, at most 200.00), cfg_samples_m1[8] on Metal2
     at wire12910/A (ratio 542.29, at most 200.00), smp0_data[88] on Metal5
     at input1684/A (ratio 219.19, at most 200.00) and 2 more
   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   fail slew/func/slow_1p08V_125C: 86 pins over; worst ANTENNA_199/A 6.314 ns
   fail capacitance/func/slow_1p08V_125C: 15 pins over; worst wire12934/X 353.4 fF
   fail setup/func/slow_1p08V_125C: -1.3154 ns, u_rst_core/sync$_DFF_PN0_/Q to
     u_group0/rst_n; 625 of 12050 endpoints miss, by 124.6 ns in all
   fail output_setup/func/slow_1p08V_125C: -0.68973 ns, u_group2/fout_data[52]
     to fout_data[276]; 7 of 819 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.017841 ns, u_pipe_r/m_data[264] to
     u_pending_table/u_low/u_macro/B_ADDR[6]; 3 of 12074 endpoints miss
   fail rule/metal1_pin_Offgrid: 12288 of '3.1 metal1_pin_Offgrid'
   error inside/lbf_group: nothing shows that this macro is clean
   fail lbf_group: build/signoff/lbf_group.f4/report.json says FAIL

So at the top, DRC reduces to the off-grid Metal1 pin points over the SRAMs
of the partitions (3 of 4 items pass), and LVS to the partition
that no clean run yet vouches for (11 of 12 items pass: the top's own
comparison matches). Slack, electrical and antenna figures equal those of
the earlier run of those checks alone. IR drop passes (static, supplies at
the 58 VSS and 59 VDD pin shapes on TopMetal1).
