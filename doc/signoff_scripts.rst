Sign-off scripts
================

The routed block is one top, ``lbf_top``, with four copies of the partition
``lbf_group`` (``u_group0`` to ``u_group3``). The sign-off run times the top
against the partition's Liberty view and judges each level on its own, so a
few properties of the block as a whole are left to the project's own checks. The
scripts under ``flow/signoff`` read the routed databases, netlists and SPEF of
both levels and check:

- setup and hold of the flat design, across both levels
- clock insertion delay, skew and clock-tree slew, flat
- utilization of the partition and of each top fence
- the reserved Metal5 tracks, the clock trunk rule and cell padding on the
  routed layout
- static IR drop of each level, fed from above TopMetal1

Each script runs in its own tool session with four threads and ends on
``CHECK PASSED`` or ``CHECK FAILED``. The make targets pass a check only on
its ``CHECK PASSED`` line, so a crash, a Tcl error, a time-out
(``SIGNOFF_TIMEOUT``, one hour a session) or a missing input fails it. These
checks come on top of the sign-off run and replace none of it.

Running
-------

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Target
     - Script
     - Sessions
   * - ``signoff-timing``
     - ``flat_timing.tcl`` (OpenSTA)
     - each mode at each corner
   * - ``signoff-clock``
     - ``flat_clock.tcl`` (OpenSTA)
     - each mode at each corner
   * - ``signoff-utilization``
     - ``utilization.tcl`` (OpenROAD)
     - each database
   * - ``signoff-rules``
     - ``rules.tcl`` (OpenROAD)
     - each level
   * - ``signoff-ir``
     - ``ir_drop.tcl`` (OpenROAD)
     - each level
   * - ``signoff-antenna``
     - the kit's antenna deck, edited (KLayout), and ``antenna_strict.py``
     - each level's GDS
   * - ``signoff-input-diodes``
     - ``input_terms.tcl`` (OpenROAD) and ``input_diode_join.py``
     - each partition database
   * - ``signoff-scripts``
     - all of the above
     - fails if any fails, after running all
   * - ``signoff-scripts-cases``
     - all of the above on the bad cases
     - fails unless every case is rejected

Logs, reports and summaries go to ``build/signoff_scripts`` (``SIGNOFF_WORK``).

Inputs
------

Every input is a make variable. The defaults follow the flow's results
folders.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Default
   * - ``SIGNOFF_GROUP_DIR``
     - ``build/lbf_group/$(GROUP_RUN)/results/ihp-sg13g2/lbf_group/base``
   * - ``SIGNOFF_TOP_DIR``
     - ``build/lbf_top/results/ihp-sg13g2/lbf_top/base``
   * - ``SIGNOFF_GROUP_ODB``, ``_V``, ``_SPEF``
     - ``6_final.odb``, ``6_final.v`` and ``6_final.spef`` of the partition
   * - ``SIGNOFF_TOP_ODB``, ``_V``, ``_SPEF``
     - the same files of the top
   * - ``SIGNOFF_SRAM_1P``
     - the run-time copies of the 1P SRAM Liberty in ``build/lbf_group/views``
       (made by ``group-views``)
   * - ``SIGNOFF_SRAM_2P``
     - the kit's 2P SRAM Liberty
   * - ``SIGNOFF_TOP_VIEWS``
     - ``build/lbf_top/views``, for the partition's typical view in the top's
       power analysis
   * - ``FLAT_MODES``
     - ``func:constraints/lbf_top_func.sdc shift:constraints/lbf_top_shift.sdc``
   * - ``FLAT_CORNERS``
     - ``slow fast``

When a level has no ``6_final.spef``, the targets extract one from its
database with OpenRCX (``extract.tcl``, the flow's ``rcx_patterns.rules``).

The flat scripts also run on the partition alone, for example::

  make signoff-timing FLAT_DESIGN=lbf_group FLAT_INSTANCES= \
    FLAT_NETLISTS='$(SIGNOFF_GROUP_V)' FLAT_TOP_SPEF='$(SIGNOFF_GROUP_RC)' \
    FLAT_MODES="func:constraints/lbf_group_func.sdc shift:constraints/lbf_group_shift.sdc"

Flat timing
-----------

The top's and the partition's final netlists are read together and linked at
``lbf_top``. No Liberty cell of the partition is loaded, so each
``u_groupN`` links to the partition's own netlist, and the script fails if
any copy is missing or came in as a leaf cell. The top's SPEF is read at the
top and the partition's SPEF once for each copy with ``read_spef -path``.
Every driver with a load must be annotated. The mode's SDC is read with
``clock_tree_built`` set, and all clocks are propagated. Only
``LBF_SCAN_FREE`` is cleared from the environment, so the functional mode
holds ``scan_en`` and ``test_mode`` at 0.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM (1P and 2P)
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``

Each session prints the worst slack, total negative slack and failing
endpoints for the max checks (setup and recovery) and the min checks (hold and
removal), and writes the worst ``TIMING_PATHS`` paths of each path group to
``timing/MODE.CORNER.paths``. The target collects the figures in
``timing/summary.txt``.

A session fails when the worst slack of the max or the min checks is
negative, or when a figure cannot be computed. A check with no timed path
gives an infinite slack, which counts as missing. The target runs every
session and fails if any of them fails, both alone and as part of
``signoff-scripts`` and ``make signoff``.

Limits:

- One SPEF per level serves both corners. The flow's extraction is a single
  nominal corner, so the corners differ in cells only.
- No crosstalk delay is computed.

Clock tree
----------

The same flat design is read at each corner and mode. A sink is a register or
macro clock pin that ``clk`` reaches and whose cell has a clock-to-output arc,
so clock gates are not sinks. Its latency is the arrival of its active edge
less the time of the ``clk`` edge that launched it. The tree's sense at the
pin is found from its rise and fall arrivals, which pair with the port's rise
at 0 and fall at half period when the tree does not invert.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit
   * - insertion delay
     - latest late arrival over all sinks
     - 5.1 ns (``CLOCK_LATENCY_LIMIT``)
   * - skew
     - latest less earliest late arrival
     - 0.7 ns (``CLOCK_SKEW_LIMIT``)

The late arrivals carry the SDC's 5% late derate, so a true spread reads 5%
wider. The figures come from the sinks' arrivals and not from
``report_clock_skew``, which works on the launch and capture paths of timed
pairs. Every sink's latency is written to ``clock/MODE.CORNER.sinks``.

The script also reports the worst slew on any pin that carries a clock,
buffers and gates included. If the SDC sets ``set_max_transition
-clock_path``, each such pin of the named clocks is held to that limit and the
session fails where one is over. The limit is taken while the SDC is read,
since the timer reports it only as a violation. None of the current SDC files
set one.

Utilization
-----------

Utilization is standard-cell area, fill and decap excluded (LEF class CORE
SPACER), plus macro area, over the area it is measured in. A cell counts in
the area that holds its centre, and a macro with the part of it inside.

- The partition is measured over its core.
- The top is measured over each fence (``north_arm``, ``spine``,
  ``south_arm``). The flow drops the fences after global placement, so the
  script builds them again with the floorplan's own ``regions.tcl`` in its
  session when the database has none. The top's core figure is printed and
  not judged, because it holds the partitions.

Every judged area must be at most 52% (``UTIL_LIMIT``). The final databases
are measured by default. Placed databases are added with ``UTIL_PLACED``, as
``DATABASE:FENCES`` pairs, for example
``UTIL_PLACED=build/lbf_group/flow/results/ihp-sg13g2/lbf_group/base/3_place.odb:``.

Routing rules
-------------

The rule check reads each level's routed database and walks every net's
wiring, via pads included.

Reserved tracks
  No Metal5 shape of a signal net, and no Metal5 special wire or via pad of a
  supply net, may come within 0.31 um of a reserved track centre. The tracks
  lie at multiples of 1.68 um from the die origin. The test is the floorplan's
  own, from ``grid.tcl``.

Clock trunk
  The trunk is found from the clock tree, with the flow's own
  ``clock_trunk.tcl``, and not from the rules that nets carry. The walk
  starts at the net of the ``clk`` port and goes down through the tree's
  buffers. A net is trunk when it leads to a partition clock pin (a pin of an
  ``lbf_group`` instance) or when it feeds at least an eighth of the level's
  own clock sinks. Every other cell pin on the tree counts as a sink (flops,
  latches, SRAM clock pins, clock gates). A partition pin stands for a
  partition tree with more flops than the whole top, so it makes every net
  above it trunk and is not counted among the sinks. At the top, the trunk
  is every net from the root to the four partition pins, together with the
  top's own upper tree nets. In the
  partition, the trunk is the nets from the pin down while they feed an
  eighth of its sinks.

  Every trunk net must carry the non-default rule ``lbf_trunk``. The trunk
  nets, and any other net that carries the rule, are held to its wiring:
  each wire segment must be on Metal4 or Metal5 and at least 0.4 um wide,
  and no shape of another net on the same layer may come within 0.42 um of
  it. The distance is the gap between the rectangles, measured diagonally at
  corners. A segment that lies wholly within 3.0 um of one of the net's pins
  (``RULES_PIN_REACH``) is taken as the via stack and pin access, and is
  exempt from the layer and width tests. On a small routed test block with
  the trunk rule, the router left jogs of up to 2.5 um between a buffer pin
  and the first via, and runs of 4 to 13 um on Metal2 and Metal3, which the
  check reports. The check fails when no trunk is found from the clock port.

Padding
  Every placed cell with five or more signal pins (the list from the cell LEF,
  as ``padding.tcl`` makes it) needs one free site, 0.48 um, on each side. A
  fill or decap cell may stand in that site. Any other cell, antenna diodes
  and tie cells included, may not.

Limits:

- Instance pins and obstructions are not taken as neighbours of the trunk.
  Metal fill is not in the database and is not checked.
- Spacing within one trunk net is left to the router's own check.

Static IR drop
--------------

``analyze_power_grid`` runs on each level's final database at the typical
corner (``typ_1p20V_25C`` for cells and SRAMs, 1.2 V). The budget is 1.5% of
1.2 V, 18 mV, for each level, on VDD as drop and on VSS as rise. The worst
figure is read from the voltage of every instance supply pin that the tool
writes, and is printed in mV and in percent.

Parasitics are the level's SPEF, and the mode is functional. Clocks toggle at
their SDC period. Every other input gets 0.2 transitions per ``clk`` cycle
(``IR_ACTIVITY``), and the timer carries the activity through the logic and
the registers. The workload's port rates give about half of that:

.. list-table::
   :header-rows: 1

   * - Port
     - Rate in the full-aperture workload
     - Transitions per bit and cycle
   * - ``smp<g>_data``
     - one new set of samples every 8 cycles
     - 0.5 / 8 = 0.06
   * - ``m_axi_rdata``
     - one 32-byte beat every 4 cycles
     - 0.5 / 4 = 0.13
   * - ``fidx<g>_delay``
     - one point every 2 cycles, indices rising slowly
     - below 0.1 on average

The scripts take 0.2 to cover bursts and the control logic.

The chip meets the block's TopMetal1 straps from its own grid above, and the
block's budget starts at those straps. Each TopMetal1 strap of a net is
therefore fed at points 151.2 um apart along its length (``IR_FEED_PITCH``),
the first half a pitch from its end, which stands for a chip grid with one
TopMetal2 strap of each net every 151.2 um. The feed points are written as a
voltage-source file to ``ir/LEVEL/NET.vsrc``.

Limits:

- In the top's analysis the partitions draw no current, since their view has
  no power. Each partition's current is taken by its own analysis, fed over
  its own straps.
- The activity is a vectorless estimate. A simulation of ``+test=workload``
  would replace it.

Stricter antenna check
----------------------

Sign-off's antenna check reads the routed database, in which the top sees
each partition through its abstract. The abstract gives an input pin the gate
area behind it but none of the partition's own wiring to those gates, so a
gate inside the partition is judged at the top with the top's metal alone and
at the partition with the partition's metal alone. ``signoff-antenna`` runs the
kit's KLayout antenna deck on each level's GDS, so both levels' metal meets on
every gate. The deck is edited as it is read, in the build folder, in two
ways:

- a net counts as protected only from the metal stage at which a diode or a
  driver's diffusion joins it, where the kit's deck takes a diffusion that
  joins at any layer as protecting every layer
- each layer's ratio counts toward the cumulative sum only while the net is
  unprotected at that layer

A ratio up to 10% over a limit (``ANTENNA_MARGIN``) is listed and passes,
the allowance that the sign-off command's notes for this kit give this copy
of the deck. Gates inside the kit's SRAM layouts are listed and not judged,
since the kit's deck and the SRAMs' own sign-off cover them. The check fails
on a report that lacks any of the deck's rules, a deck that stopped before
its last rule, or a deck that no longer takes the edits. A run takes about
16 minutes on the partition and 81 minutes on the top at 3 threads.

The deck writes its report under the folder of the GDS it reads when it is
given a relative path, so the check hands it an absolute one: until commit
3357997 every run through ``make`` with a relative work folder, the default,
stopped at its last step and failed with "the deck did not run to its last
rule" (seen on f8dio; the earlier figures came from runs given absolute
paths).

Input diode join
----------------

The level above reaches a partition's gates through its input pins, so its
metal charges a gate from the stage at which the pin and the gate are first
joined, and a diode on the input guards the gate only if it is joined to the
pin by that stage too. The stricter antenna check sees this on the merged GDS
only, and only where the two levels' metal together passes the bound;
``signoff-input-diodes`` checks the partition's own side on its routed
database, for any level above.

``input_terms.tcl`` writes the database as DEF and lists each signal input
(the clocks aside) with its pin and every cell pin on its net.
``input_diode_join.py`` then reads the net's routed wiring from the DEF and
walks it from the pin one metal stage at a time: at stage Metal\ *n*, the
wires on Metal1 to Metal\ *n*, the vias between them, and the cell pins on
which a Via1 cut lands. For each cell it finds the first stage at which the
cell is joined to the pin. The check fails on an input whose diode joins
later than a gate, on an input that has gates and no diode, and on any
input whose pin, wiring or cells it cannot read. Inputs with no gate are listed and pass. The
list of late inputs (``lbf_group.late`` in the work folder) is what the
partition's diode round takes as ``ECO_PIN_DIODE_NETS``.

The walk counts a cell pin as a conductor only where a Via1 cut lands in the
cell's outline, and a wire as a box of its width; it does not read the cell
layouts. On f8pin it named 82 late inputs, and every partition input that the
stricter antenna check on t11pin's merged GDS failed or listed is among them
(``runs/lbf_group-input-diodes.rst``).

Bad cases
---------

``signoff-scripts-cases`` runs each checker on a kept bad case and passes only
when the checker fails with the fault that the case was written for. The
constraint cases are sourced right after the SDC. The database cases edit the
database in the session and write nothing.

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - Case
     - Target
     - Expected fault
   * - ``tests/cases/timing_bad_unclocked.tcl``
     - ``signoff-timing``
     - slack cannot be computed
   * - ``tests/cases/timing_bad_slack.tcl``
     - ``signoff-timing``
     - 7.52 ns of setup and hold uncertainty on ``clk``: negative setup and
       hold slack in the functional mode
   * - ``tests/cases/clock_bad_slew.tcl``
     - ``signoff-clock``
     - clock-tree pins over a 50 ps limit
   * - ``tests/cases/utilization_bad_crowded.tcl``
     - ``signoff-utilization``
     - area over 52%
   * - ``tests/cases/rules_bad_reserved.tcl``
     - ``signoff-rules``
     - Metal5 wire on a reserved track
   * - ``tests/cases/rules_bad_trunk.tcl``
     - ``signoff-rules``
     - trunk on Metal3, a narrow trunk segment, a neighbour 0.3 um away
   * - ``tests/cases/rules_bad_unruled.tcl``
     - ``signoff-rules``
     - a trunk net without ``lbf_trunk``: at the top a net on a partition
       clock pin, in the partition the lowest trunk net of the first branch
   * - ``tests/cases/rules_bad_padding.tcl``
     - ``signoff-rules``
     - a buffer against a padded cell
   * - ``tests/cases/ir_bad_hotspot.tcl``
     - ``signoff-ir``
     - 20 mW in a spot at the core centre, drop over 1.5%
   * - ``tests/cases/antenna_bad_plate.py``
     - ``signoff-antenna``
     - one gate under a 100 x 100 um Metal2 plate without a diode (ratio
       76,925 against 200)
   * - ``tests/cases/input_diodes_bad_missing.tcl``
     - ``signoff-input-diodes``
     - the first input with gates loses its diode: an input with gates and
       no diode (seen on f8pin: ``cfg_enable``)

Runs on unrouted databases
--------------------------

No routed database of either level existed when the scripts were written, so
they were run on earlier stages. These figures test the scripts and say little
about the design.

- Partition run ``r4``, after the clock tree (``4_cts.odb``): netlist written
  from the database, placement-estimated SPEF, the partition's own SDC files,
  timed alone (``FLAT_DESIGN=lbf_group``).
- Placed partition of run ``ci`` (``3_3_place_gp.odb``).
- Placed top (``3_place.odb``), before its clock tree, with four copies of the
  ``r4`` netlist for the flat sessions.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Script
     - Input
     - Printed
   * - flat timing
     - ``r4`` partition, functional mode
     - setup WNS -5.814 ns (slow, a recovery path from ``rst_n``) and
       -0.722 ns (fast), hold WNS 0.089 and 0.050 ns. Failed on two loaded
       drivers that the estimated SPEF leaves out (a tie cell and one flop).
   * - flat timing
     - placed top with four ``r4`` copies, both modes and corners
     - linked with every copy hierarchical and annotated. The slacks mean
       nothing, since the top has no clock tree.
   * - clock tree
     - ``r4`` partition, functional mode
     - 5,315 sinks, insertion 2.345 ns and skew 0.415 ns (slow), 1.153 ns and
       0.174 ns (fast), worst clock-tree slew 0.353 ns at the root buffer
   * - utilization
     - ``ci`` placed partition
     - core 42.10%
   * - utilization
     - placed top, fences rebuilt
     - ``north_arm`` 41.43%, ``spine`` 18.42%, ``south_arm`` 6.24%
   * - routing rules
     - ``r4`` partition
     - padding clean over 7,024 padded cells. Failed for want of routed wiring,
       as it should.
   * - routing rules
     - placed top
     - padding clean over 1,530 padded cells. No net carries ``lbf_trunk``,
       because the top's flow does not yet apply the trunk rule.
   * - IR drop
     - ``r4`` partition, estimated parasitics
     - VDD 16.93 mV (1.41%), VSS 12.58 mV (1.05%), 184 and 192 feed points

``signoff-scripts-cases`` rejected every bad case on the same inputs
(``r4`` for the flat, rule and IR cases, ``ci`` for utilization).
