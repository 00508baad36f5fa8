Top: sign-off of t11 and ECO rounds on it (t11eco to t11eco8)
==============================================================

Run t11 is the top routed on the clock-tree views of f8 and merged with
f8eco's layout. It was judged whole by sign-off (run t11full), and ECO rounds
then ran on its routed database with ``make eco-round-top``, the
partition's rounds (``flow/common/eco_round.tcl``) with the top's settings.
Every round starts from the parasitics that sign-off extracted from t11
(run t11_timing).

Sign-off of t11 (t11full)
-------------------------

``signoff run signoff/lbf_top.toml -j 6`` with f8eco's hand-off views took
77 minutes::

   SIGNOFF FAIL lbf_top (not signed off): 24 passed; failed: macros, lvs, clocks, levels;
   open: slack, electrical, record

- DRC passes (3 of 3). With signoff 1.6d the partitions are black boxes
  vouched for by f8eco's own passing run, so the kit SRAM's off-grid pin box
  (``runs/lbf_top-t8full-offgrid.rst``) is no longer read at the top, and the
  ``tool:`` row was removed.
- LVS (11 of 12) and levels failed only on their stale pending rows, which
  were removed.
- clocks: one register's clock pin at 156 ps at typical against 150 ps
  (``u_read_steer/table_q[29]``, a sink on a trunk net).
- macros: the partition LEF given to sign-off (the hand-off abstract, with
  the reserved Metal5 tracks open) is not the one the layout was made with
  (full obstruction). The top is now given ``build/views/lbf_group_top``
  (``make views-group-top``): the hand-off abstract with antenna areas and the
  reserved tracks closed, which has the layout's outline, pins and
  obstructions.
- slack -0.328 ns (128 endpoints) and 36 slew pins, as in t11_timing.

The failing endpoints were read from sign-off's parasitics in a session of
the project's own:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Start
     - Path
   * - 99 of ``u_axi_w``
     - ``m_axi_wready``
     - no stage over 0.4 ns; two fan-out trees in series, the ready to about
       260 gate inputs and then the select to about 260 more, six buffers deep
   * - 8 of ``u_axi_w``, 7 of ``u_axi_aw``, 2 of ``u_axi_ar``
     - the ready inputs
     - one ``sg13g2_nand3_1`` 200 to 500 um from its only load (1.0 ns on
       ``m_axi_awready`` to ``u_axi_aw/m_data[25]``)
   * - 6 of ``u_pipe_w``, 5 of ``u_scheduler``
     - registers
     - ``sg13g2_buf_2`` fan-out trees, -0.04 ns at worst

The slice registers' clocks arrive up to 0.18 ns ahead of the mean arrival
that the input budgets are measured from (``u_axi_w/m_data[206]`` at
3.197 ns, mean 3.374 ns), and the same registers reach their output ports
with 1.27 ns to spare at slow.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Edits and repairs
     - Setup on the changed nets' global route (ns)
     - Result
   * - t11eco
     - diodes off 4 long nets (76), 3 trunk sinks to leaves, 104 port
       buffers, repair_design and setup repair, two passes
     - -0.473
     - extracted -0.479 ns, 0 slew pins; 4 clock trunk nets open after the
       antenna passes; sign-off fails structure, equiv and rtl (below) and
       antenna (483 nets at the partition inputs, below)
   * - t11eco3
     - as t11eco without port buffers, plus 21 gates moved to their loads and
       130 registers behind three clock buffers
     - -0.667
     - stopped before routing
   * - t11eco4
     - as t11eco3 with one pass and no setup repair
     - -0.559
     - stopped before routing
   * - t11eco5
     - as t11eco4 without repair_design
     - -0.113
     - extracted -0.216 ns at slow (typical +0.853, fast +1.366), hold
       +0.049 ns at fast, 91 slew pins, 0 capacitance; antenna passes took
       472 nets to 149, 39 and 12 (the third pass's detailed route sat on one
       tile for 44 minutes); the same 4 clock trunk nets open after the
       passes and routed again
   * - t11eco6, on t11eco5's extraction
     - 6 gates moved to their loads, 75 more registers behind three clock
       buffers, 4 drivers sized up (``ECO_UPSIZE_SLEW`` 0.35 ns), 12 antenna
       pins split, long nets keep their diodes, hold repair
     - +0.002
     - extracted +0.001 ns at slow (typical +0.867, fast +1.360), hold
       +0.048 ns at fast; antenna 10, 3, 1 and 0 nets over three passes; 91
       slew pins, all on ``test_mode``; one clock trunk net open and routed
       again; 80 minutes at 6 threads. Read again at the start of t11eco7,
       from its filled database, it gives -0.005 ns
   * - t11eco7, on t11eco6's extraction
     - the edits act on paths under 0.1 ns of slack (``ECO_EDIT_MARGIN``):
       8 gates moved, 197 registers behind three clock buffers, 7 drivers
       sized up and one buffered; ``test_mode``'s 141 diodes removed and the
       net given a buffer at its port and a tree of 14 buffers
       (``ECO_REPAIR_SLEW_NETS``); 68 diodes beside padded cells legalized
       again with the padding
     - +0.061
     - extracted +0.027 ns at slow (typical +0.934, fast +1.403), hold
       +0.048 ns at fast; 0 slew, capacitance and fanout pins; antenna 4 nets
       after the detailed route and 0 after one pass; no net open in the
       extraction; 42 minutes at 6 threads

The whole sign-off run of t11eco (4 threads, 101 minutes) read::

   SIGNOFF FAIL lbf_top (not signed off): 24 passed; failed: equiv, rtl, structure, antenna,
   electrical; open: slack, record

Electrical failed only on its stale pending row (no pin over), and macros,
clocks (16 of 16), DRC, LVS, routing and levels pass. Setup read -0.460 ns
on 192 endpoints, within 1 ps of the round's own extraction.

The whole sign-off run of t11eco5 (``--out build/signoff/lbf_top.t11eco5``,
4 threads, 106 minutes, beside the t11eco6 round) read::

   SIGNOFF FAIL lbf_top (not signed off): 27 passed; failed: electrical; open: antenna,
   slack, record; not applicable: frozen, rebuilt, faults

- Structure, equiv and rtl pass again without the port buffers; macros,
  clocks (16 of 16), DRC (3 of 3), LVS (11 of 11), routing, grid, ir,
  gatesim, crossings and levels pass.
- slack: -0.226 ns at slow in func, ``m_axi_awready`` to
  ``u_axi_aw/m_data[18]``, 77 of 12,050 endpoints, 6.82 ns in all; the
  round's own extraction had read -0.216 ns, and a session of the project's
  own on that extraction -0.226 ns.
- electrical: 91 pins over the slew limit at slow (53 at fast), every one
  on ``test_mode``: the port drives the four partitions, eight reset cells
  and 141 diodes that the antenna passes hung on its routed wire, at up to
  4.297 ns against 2.507 ns. repair_design leaves the net, since its driver
  is constant under case analysis, and the flow's buffer_ports left it too.
- antenna: the 12 nets that the round's own check had left.

Faults found in the rounds, and their fixes:

- The output port buffers were joined to the flat nets alone. The top's
  netlist keeps its hierarchy, so the ports' module nets still named the old
  drivers, and sign-off found 103 outputs with two drivers and a loop through
  their buffers (structure, equiv and rtl). The top leaves port buffers out
  (``ECO_BUFFER_PORTS=0``); its flow buffers the ports already.
- With the repair's wire bound at the top's 1,400 um, repair_design split 83
  routed nets over the partitions, took setup from -0.33 to -0.66 ns and left
  a buffer that legalization could not place (DPL-0036). The repair's bound
  is now apart from the diodes' bound (``ECO_REPAIR_WIRE_LENGTH``).
- Refilling after a reroute never ended: once the detailed router has run,
  ``remove_fillers`` takes each of the top's 1.49 million fillers out of the
  router's own index (28 minutes without an end). Fill now comes once,
  after the last round, and extraction reads the unfilled database.
- Four clock trunk nets open after the antenna passes had their wires
  destroyed but got no guides from the incremental global route, so the
  detailed router left them unrouted. A full global route now gives them
  guides, and the extraction found them closed (``ECO_START=opens`` resumed
  t11eco after its antenna passes).
- Legalization locked every cell that kept its master, moved ones too, and
  29 moved gates failed the site check. Only cells that kept their master,
  place and orientation are locked now.
- In t11eco3 the setup repair read worse after each pass (-0.43 to
  -0.65 ns), and in t11eco4 three buffers that repair_design put on the reset
  fan-out read -0.11 to -0.61 ns. t11eco5 leaves both out
  (``ECO_SETUP_REPAIR=0``, ``ECO_REPAIR_DESIGN=0``).

The partition view in the database is replaced at the start of each round
by the top's view of the partition (``ECO_MACRO_LEFS``), whose pins carry
antenna areas. With it, sign-off's antenna check of t11eco found 483 nets
into partition inputs over the ratio (``net726`` into
``u_group0/fidx_delay[101]``, 617.9 against 200), which the flow's
abstract had hidden. t11eco5 has the view from the start, so its antenna
passes see these pins.

Gates far from their load and useful skew
-----------------------------------------

Both edits are in ``eco_round.tcl`` and are set for the top in
``flow/lbf_top/top.mk``.

- A gate on a failing path whose only load, through any buffers, lies more
  than 100 um away moves with its buffers to that load
  (``ECO_PULL_DISTANCE``). On t11 this moved 21 gates, among them
  ``u_axi_aw/_508_`` (373 um).
- A register that captures a failing path from an input port and launches
  with more than 0.5 ns of slack takes its clock behind three
  ``sg13g2_buf_8`` on its leaf net (``ECO_SKEW_BUFFERS``). Timed on sign-off's
  parasitics with the new clock nets bare, this took t11 from -0.33 to
  -0.07 ns and its TNS from -9.06 to -0.15 ns, with slow hold at +0.08 ns.
  The hold repair that follows covers the paths into the delayed registers.

A third edit, rebuilding the ready inputs' fan-out trees by bisection, read
-0.39 ns against -0.35 ns for the trees it replaced on placement estimates,
and was dropped.

Rounds t11eco6 to t11eco8
-------------------------

Each starts from the database and extraction of the round before
(``TOP_ROUND_FROM``, ``TOP_ROUND_SPEF``), and ``make signoff`` replays the
four rounds t11eco5 to t11eco8 with their settings (``eco-final-top``).

- Drivers on failing paths (``ECO_UPSIZE_SLEW``): on t11eco5's extraction
  66 of the 77 failing endpoints ran through ``u_write_arb/fanout6200``, an
  ``sg13g2_buf_2`` driving 243 fF at 0.77 ns of slew, and the worst path
  through ``u_axi_aw/_363_``, an ``sg13g2_nand3_1`` driving 76 fF at
  1.05 ns. A driver on a failing path over 0.35 ns of output slew takes the
  strongest size of its function up to drive 8, or an ``sg13g2_buf_4``
  beside it where the function has no larger size. In a session of the
  project's own on that extraction the sizing alone took -0.226 ns to
  -0.165 ns before any reroute.
- Long nets keep their diodes (``ECO_DROP_LONG_DIODES=0``): the drop exists
  for repair_design to split the nets, which the top does not run.
- Edit margin (``ECO_EDIT_MARGIN``, t11eco7): the gate pull, the useful skew
  and the sizing act on paths under 0.1 ns of slack. t11eco6 had read
  +0.002 ns on the global route and +0.001 ns extracted, and -0.005 ns from
  its filled database at the start of t11eco7.
- Nets over the slew limit (``ECO_REPAIR_SLEW_NETS``, t11eco7): such a net
  loses its diodes; one whose driver is constant under case analysis, as
  ``test_mode``'s port is, gets an ``sg13g2_buf_16`` at its driver and a
  buffer tree split at the median of its loads until a group spans 800 um
  (14 buffers for ``test_mode``'s 12 loads), because repair_design leaves
  constant nets; any other such net is repaired by repair_design with every
  other net held by ``dont_touch``. t11eco7 found ``test_mode`` alone.
- Diodes beside padded cells (t11eco7): 68 diodes abutting cells that need
  a free site on each side are legalized again, alone and with a site of
  padding of their own, since the placer keeps a held cell's padding only
  for that cell's own moves (``ANTENNA_345`` between two padded cells
  settled against one of them without it). On t11eco5's database the rule
  report's padding faults went from 69 to 0 in a session of the project's
  own. The antenna repair now places its diodes with the padding set.
- Depth of the useful skew (``ECO_SKEW_MAX_DEPTH``, t11eco8): each round's
  skew stacks on the last, and t11eco7 had put 13 registers behind six
  buffers, which sign-off's port skew at slow found 0.567 ns after the mean
  of the port registers. A register behind more than four skew buffers
  moves its clock pin up its chain to the fourth, and a skew buffer left
  without loads goes (16 on t11eco7). t11eco8 ran this edit alone.

Sign-off of t11eco7
-------------------

``signoff run signoff/lbf_top.toml -j 8 --record`` on t11eco7
(``--out build/signoff/lbf_top.t11eco7``, 83 minutes) read::

   SIGNOFF FAIL lbf_top (not signed off): 29 passed; failed: clocks; not applicable: frozen,
   rebuilt, faults, record

- slack passes (36 of 36): setup +0.016 ns at slow in func,
  ``m_axi_arready`` to ``u_axi_ar/m_data[4]`` (the round's extraction read
  +0.027 ns, a session of the project's own on it +0.016 ns); output setup
  +0.819 ns; hold +0.048 ns at fast in func and shift; recovery +1.546 ns,
  removal +0.849 ns at slow.
- electrical passes (19 of 19): no slew, capacitance or fanout pin over;
  ``test_mode``'s tree holds.
- antenna passes (0 nets); DRC (3 of 3, 590 KLayout rules), LVS (11 of 11,
  0 opens, 0 shorts, 1,527,417 instances), routing, grid, ir, macros,
  structure, equiv, rtl, bench, coverage, mutants, gatesim, crossings, sdc,
  constrained, exceptions, corners, levels and goals pass.
- clocks fails on one item: port skew at slow in func,
  ``u_axi_w/m_data[214]`` clocked 0.567 ns after the mean of the 603 port
  registers (3.969 against 3.402 ns), 7 registers over 0.5 ns. Two rounds of
  useful skew had stacked six buffers on 13 registers. At typical (0.366 ns)
  and fast (0.261 ns), and in shift (limit 1.5 ns), port skew passes.
- record was not written, since the run failed.

t11eco8 (``TOP_ROUND_SKEW_DEPTH=4``, every other edit off) takes the 13
registers two buffers up their chains and removes the 16 skew buffers left
without loads. In a session of the project's own on t11eco7's extraction
that left setup at +0.016 ns and slow hold at +0.214 ns, and moved
``u_axi_w/m_data[214]``'s clock 0.205 ns earlier; those registers had kept
0.336 ns of setup slack or more behind six buffers.

t11eco8 routed at 0 markers and 0 antenna nets in 22 minutes at 8 threads:
extracted setup +0.015 ns at slow (typical +0.925, fast +1.397), hold
+0.048 ns at fast, 0 slew, capacitance and fanout pins, no net open. Its
whole sign-off run (``signoff run signoff/lbf_top.toml -j 12 --record``,
``--out build/signoff/lbf_top.t11eco8``, 82 minutes) read::

   SIGNOFF PASS lbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

- clocks passes, 16 of 16: port skew at slow 0.373 ns against 0.5 ns
  (``u_axi_w/m_data[214]`` at 3.775 ns, mean 3.402 ns, 0 of 603 over).
- slack: setup +0.017 ns at slow in func (``m_axi_arready`` to
  ``u_axi_ar/m_data[4]``), +0.927 ns typical, +1.398 ns fast; output setup
  +0.819 ns; hold +0.214 ns slow, +0.117 ns typical, +0.048 ns fast, in
  func and shift; output hold +0.112 ns at fast; recovery +1.546 ns,
  removal +0.849 ns at slow; shift setup +2.211 ns at slow.
- electrical, antenna (0 nets), DRC (3 of 3), LVS (11 of 11), routing, grid,
  ir, macros, power, structure, equiv, rtl, bench, coverage, mutants,
  gatesim, crossings, sdc, constrained, exceptions, corners, levels and
  goals pass; the run wrote its figures to ``runs/signoff.csv``.

``make signoff-scripts`` on t11eco8 (``build/signoff_scripts_t11eco8``):
flat timing as on t11eco7 (func slow +0.007 ns, fast hold +0.040 ns, every
mode and corner met); flat clock insertion 2.244 to 3.910 ns at slow and
1.150 to 1.952 ns at fast, skew 1.430 ns at slow (fails against 0.7 ns)
and 0.681 ns at fast; the top's rule report 0, 56, 0, IR 0.935% and 0.876%
and utilization as on t11eco7. ``make views`` on f8eco and t11eco8 built
both levels' views and the agreement check passed.

The release bars were then run on the same database, views and partition
layout (``signoff run signoff/lbf_top.toml --release -j 8``, ``--out
build/signoff/lbf_top.release``, 86 minutes)::

   SIGNOFF PASS lbf_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       25 of 25 items passed, 0 s

Every figure equals the recorded run's (setup +0.017 ns, hold +0.048 ns,
port skew 0.373 ns, IR 0.980%, 0 DRC markers), and the record item finds
the 25 recorded figures of ``runs/signoff.csv`` met. The partition's release
run on f8eco had passed before (lbf_group.release), so both levels pass the
release bars.

Own scripts on t11eco7
----------------------

``make signoff-scripts`` on t11eco7 with f8eco (``SIGNOFF_WORK=build/signoff_scripts_t11eco7``,
2 threads, beside the sign-off run):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - flat timing, both levels' netlists with their diodes and SPEF
     - met in every mode and corner: func slow +0.007 ns setup, +0.152 ns
       hold; func fast +1.322 ns and +0.040 ns; shift slow +2.434 ns, shift
       fast +5.441 ns setup (t11eco6: -0.066 ns on one endpoint; t11eco5:
       -0.112 ns on 5)
   * - flat clock, ``clk``
     - insertion 2.244 to 4.130 ns at slow (limit 5.1 ns), skew 1.650 ns at
       slow and 0.697 ns at fast against 0.7 ns: fails at slow. The earliest
       sinks are the partitions' SRAM clock pins (2.48 ns), the latest the
       AXI slice registers behind three to six skew buffers (t11eco6:
       1.364 ns, t11eco5: 1.349 ns)
   * - utilization
     - top core 63.38% with the partitions as macros and its regions under
       their bounds (passes); partition f8eco 53.90% against 52% (fails)
   * - rule report
     - top: 0 reserved, 56 trunk segments off Metal4/Metal5, 0 padding
       faults (t11eco5: 0, 50, 69); partition f8eco: 0, 28, 15
   * - static IR drop
     - top 0.935% VDD, 0.876% VSS (passes); partition f8eco 2.139% and
       2.030% (fails)

The flat scripts now read netlists written from the routed databases with
their diodes (``flow/signoff/netlist.tcl``): the flow's ``6_final.v`` leaves
diodes out, so the SPEF named pins the timer did not know, and t11eco5 had
232 loaded drivers without parasitics. The top's functional setup
exception on the partitions' scan inputs names them as leaf pins, as
sign-off sees them; in the flat design they are hierarchical pins, so the
flat script gives the same exception through them.

Not run
-------

- t11eco6 has no sign-off run of its own: it was certain to fail
  electrical on ``test_mode``, as t11eco5 did.
- The hold of the paths into the delayed registers is read at sign-off only
  as the worst hold of each mode and corner.
- ``make signoff`` has not run whole; its top ECO stage, four rounds,
  took about 140, 80, 42 and 22 minutes at 6 to 8 threads as separate
  runs, and its
  first round now runs with this commit's script (diodes padded, antenna
  repair with the padding set), which t11eco5 did not have.
- The four clock trunk nets found open after the routes of t11eco and
  t11eco5 (one after t11eco6, none after t11eco7 and t11eco8) were routed again by the
  round; why the incremental route leaves them without guides was not found.
- The W slice's two fan-out trees in series remain: the ready reaches about
  520 gate inputs through two levels of select logic. Registering the ready
  before the slice would remove them, and needs an RTL change with a deeper
  skid buffer.
