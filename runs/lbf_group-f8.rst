Partition: flow against sign-off, focal registers at the pins, one ECO round (runs f8, f8eco, f9)
=================================================================================================

Run f7 met setup after the global route's repair (+0.021 ns) and missed it by
0.520 ns at sign-off. Runs f8 and f9 are the partition of the RTL of commit
c2b811b with the flows of this record, 6 threads; f8eco is f8 after one ECO
round on sign-off's parasitics (``make eco-round-group``, 4 threads).

Cause
-----

Four of f7's worst sign-off paths ran through cells that the flow had timed
differently from sign-off:

::

   7  103.5214  0.6563  0.6106  4.9671 ^ place14336/X (sg13g2_buf_1)
   1  113.8682  1.4852  1.2525  6.5182 ^ _42502_/Y (sg13g2_a22oi_1)
   3  155.9061  1.9806  1.6333  5.0221 ^ _37191_/Y (sg13g2_nor2_1)

- The timing-driven global placement repairs before the repair stage and
  keeps what it inserts: 3,850 buffers in f7, nearly all ``sg13g2_buf_1``,
  which the project's repairs never use. Only the repair stage's hook set
  that.
- The flow timed its wires with the platform's layer values at every corner,
  where sign-off scales the extracted capacitance by 1.12 at slow and 0.88 at
  fast.
- Drivers at 1.5 to 2.0 ns of slew stood inside the 20% slew margin of the
  2.51 ns limit.
- The router's last four markers (Metal2 spacing at x = 740.80 um, also f5's
  stall) lay against one of the grid's 3,152 Metal2 connectors. Each stood
  0.6 um from its strap, between two Metal2 tracks, and left neither usable;
  a diode placed beside it after routing had no other way out.
- The antenna round after routing ran once and left one net (ratio 255).

The top's focal paths missed by 1.28 ns (t10) and 0.69 ns (t8eco) with 1.2 ns
of top wire in the partition's budgets, while f7 kept the registers behind
these pins 420 um from them on average (745 um at most).

Fixes
-----

- ``stage_setup.tcl``, sourced by every placement, tree and routing hook: no
  ``sg13g2_buf_1`` from global placement on, and the layer and wire values
  scaled per corner as sign-off scales its extraction.
- ``SLEW_MARGIN`` 40, ``SETUP_SLACK_MARGIN`` 0.15 ns for the repair on the
  global route, antenna ratio margin 30% before and after routing, and up to
  three antenna passes after routing.
- The grid's Metal2 connectors stand on Metal2 tracks (``grid.tcl``).
- The first register behind each ``fidx_delay`` pin and the last before each
  ``fout`` pin (249) are fixed at their pins through global placement, in 16
  rows along the south edge (``place_pre.tcl``), and the budgets of those
  ports become 5.6 and 5.8 ns (plan, section Ports). ``check_floorplan``
  finds every one of them at its pin and rejects a register moved 300 um
  away (``tests/cases/floorplan_bad_focal.tcl``).

Flow runs
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - f7
     - f8 first try (``fidx_hit`` fixed at its pin)
     - f8
     - f9 (staging macro at x = 880 um)
   * - placed, after the repair (ns)
     - +0.06
     - +0.01
     - +0.09
     - +0.03
   * - after the tree, setup / hold (ns)
     - +0.01
     - +0.11 / +0.05
     - +0.15 / +0.04
     - -0.18 / +0.05
   * - global route after its repair and the antenna round (ns)
     - +0.021
     - -0.29 (``s1_delay[97]`` to ``fidx_hit``)
     - -0.27, -0.28 in all (``fidx_adv`` to ``fidx_hit``)
     - -0.28, -1.08 in all (``wbst_ready`` through a hold buffer)
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - router markers, antenna nets after routing
     - 4, 1
     - not routed
     - 0, 0 (96, 2 and 1 diodes in three passes)
     - not routed
   * - final report (ns)
     - -0.10
     - 
     - -0.16, -0.18 in all
     - 

The ``fidx_hit`` register, fixed at its pin 900 um east of the hit logic,
missed from the index registers, and was left to the placer from then on.
f9 moved the staging macro east of the focal pins, which the review of f8's
placement proposed (Design review, rows M9 and M11). It cleared the hit
check and lost as much on the sample drain, so the macro stays centred and
f9 was not routed. f8 took 1 h 57 min from synthesis to GDS, of which
detailed routing 84 min, its three antenna passes among them (36 min).

Sign-off of f8
--------------

``signoff run signoff/lbf_group.toml -D group_run=f8 -j 4``:

::

   fail setup/func/slow_1p08V_125C: -0.379 ns (at least 0), u_points.s1_delay[91]$_DFFE_PN_/Q to
     u_points.fidx_hit$_DFF_PN0_/D; 3 of 12445 endpoints miss, by 0.7494 ns in all
   fail output_setup/func/slow_1p08V_125C: -0.047769 ns (at least 0),
     u_points.g_interp[4].u_interp.result[1]$_DFF_P_/Q to fout_data[57]; 1 of 425 endpoints miss

Electrical, antenna, routing, parasitics, LVS, clocks, IR and the rest pass.

ECO round (f8eco)
-----------------

One round of ``make eco-round-group ECO_FROM=f8 ECO_RUN=f8eco ECO_ROUNDS=1
ECO_ROUTE_ITERATIONS=20``, on sign-off's parasitics of f8:

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Time
   * - edits
     - the register behind ``fout_data[57]`` clocked from the net above its leaf
     - 1 min 53 s
   * - repair pass 1
     - 7 buffers for the design rules, 10 cells sized up, 12 hold buffers; 74 nets changed
     - 2 min 26 s
   * - repair pass 2
     - 6 buffers, 3 cells sized up; 30 nets changed
     - 2 min 04 s
   * - detailed routing
     - 0 markers
     - 20 min 49 s
   * - antenna pass
     - 4 nets, 7 diodes, 0 markers, 0 antenna nets after it
     - 17 min 10 s

On its own extraction the round read setup +0.066 / +0.665 / +0.871 ns and
hold +0.167 / +0.106 / +0.041 ns at slow, typical and fast, with no slew,
capacitance or fanout pin over its limit.

Sign-off of f8eco
-----------------

``signoff run signoff/lbf_group.toml -D group_run=f8eco -j 4 --record``,
69 minutes, beside other runs:

::

   PASS  slack        42 of 42 items passed, 1626 s
   PASS  electrical   19 of 19 items passed, 1626 s
   PASS  drc          3 of 3 items passed, 3710 s
   SIGNOFF PASS lbf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - f7
     - f8
     - f8eco
   * - setup, slow, functional (ns)
     - -0.520, 24 endpoints
     - -0.379, 3 endpoints
     - +0.070
   * - output setup, slow (ns)
     - -0.018 (``fidx_hit``)
     - -0.048 (``fout_data[57]``)
     - +0.307
   * - setup, typical and fast (ns)
     - +0.454, +0.718
     - met
     - +0.667, +0.871 (corrected from +0.706, +1.051, which no sign-off report of f8eco holds)
   * - hold, slow / typical / fast (ns)
     - +0.071 / +0.029 / +0.009
     - +0.148 / met / +0.027
     - +0.167 / +0.108 / +0.040
   * - slew, capacitance, fanout pins
     - 0, 1, 0
     - 0, 0, 0
     - 0, 0, 0
   * - antenna nets
     - 1
     - 0
     - 0
   * - DRC, LVS
     - DRC passes alone (f7drc), LVS passes
     - pass
     - pass
   * - mutants caught (all, control)
     - not read
     - pass
     - 26 of 30, 17 of 20
   * - verdict
     - ended before drc and mutants
     - FAIL on two stale pending rows, slack open
     - ``SIGNOFF PASS``

The figures went into ``runs/signoff.csv``. The own scripts on f8eco: rule
report 0 reserved-track shapes, 28 trunk segments off Metal4 and Metal5 and
15 padding faults (all diodes); utilization 53.90% against 52%; static IR
drop 2.139% on VDD and 2.030% on VSS against 1.5% with the chip's grid fed
every 151.2 um (f7: 1.816% and 1.144%). f8eco draws 0.254 W in that script
against f7's 0.222 W, with the same count of grid shapes, and the rest of the
rise was not traced.

Not done
--------

- The hand-off views and the top were not built from f8eco. The top run t11
  used f8's clock-tree views.

- f9 was stopped after global routing.
- The review rows M10 (hold delay cells on 87 index inputs, with a minimum
  input delay of 0.0 ns) and M12 (the hit loop's margin) stand open.
