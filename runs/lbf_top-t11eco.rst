Top: sign-off of t11 and ECO rounds on it (t11eco to t11eco5)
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

The whole sign-off run of t11eco (4 threads, 101 minutes) read::

   SIGNOFF FAIL lbf_top (not signed off): 24 passed; failed: equiv, rtl, structure, antenna,
   electrical; open: slack, record

Electrical failed only on its stale pending row (no pin over), and macros,
clocks (16 of 16), DRC, LVS, routing and levels pass. Setup read -0.460 ns
on 192 endpoints, within 1 ps of the round's own extraction.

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

Not run
-------

- t11eco5 has no sign-off run. Its -0.216 ns is the round's own extraction,
  which on t11eco read -0.461 ns where sign-off read -0.460 ns. Its make
  step stopped after ``ECO ROUNDS FINISHED`` on a fragment of the script,
  which had been edited while the round ran (OpenROAD reads its script as it
  goes). The filled database and its SDC had been written by then; the
  final report and GDS were started by hand from them and were still running
  when this was written.
- Without repair_design, t11eco5 ends with 91 slew pins (the round's count):
  its antenna passes hung diodes on the long nets into the partition inputs,
  which t11eco's repair had split. The next round needs the slew repair
  without the reset buffers that read -0.61 ns, or diodes inside the
  partition at its inputs, which would keep the top's nets free of them.
- The hold of the paths into the delayed registers was repaired at every
  corner in the round (fast +0.051 ns after it) and not read at sign-off.
- The rule report ran on t11eco alone (``make signoff-rules``): 0 wires on
  reserved tracks, 39 trunk segments off Metal4 and Metal5, and 42 padding
  faults, every one a diode that the antenna passes put beside a padded
  cell. The flat timing and clock scripts, the own IR script and the
  hand-off views were not run on any t11 round.
- The W slice's two fan-out trees in series remain: the ready reaches about
  520 gate inputs through two levels of select logic. Registering the ready
  before the slice would remove them, and needs an RTL change with a deeper
  skid buffer.
