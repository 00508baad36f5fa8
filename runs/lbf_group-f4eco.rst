Partition: ECO on the routed database (run f4eco)
=================================================

Run f4eco is the final database of run f4 repaired in place and routed again
where it changed, with ``make eco-group`` (``GROUP_ECO_FROM=f4``,
``GROUP_ECO_RUN=f4eco``, 6 threads). The script is
``flow/common/eco.tcl`` (then ``flow/lbf_group/eco.tcl``), and the flow's own final report and GDS steps
then write ``6_final.*`` into ``build/lbf_group/f4eco``. It is to be judged
with ``signoff run signoff/lbf_group.toml -D group_run=f4eco --out
build/signoff/lbf_group.f4eco -j 6``.

Why sign-off read -1.834 ns
---------------------------

The flow's last repair ran after the clock tree, on placement parasitics, and
reported -0.21 ns. Every later figure is worse, and nothing repaired in
between, because the repair after global routing is skipped
(``SKIP_INCREMENTAL_REPAIR``):

.. list-table::
   :header-rows: 1

   * - Stage of f4, slow corner
     - Parasitics
     - Setup WNS (ns)
   * - clock tree and repair
     - placement estimate
     - -0.21
   * - global routing (flow report)
     - global route estimate
     - -1.00
   * - final report
     - flow extraction, nominal
     - -1.12
   * - sign-off
     - sign-off extraction, capacitance x 1.12 at the slow corner
     - -1.834

The worst path starts at a store register on the SRAM read data that drives
three loads across the die from a single-drive flop:

::

   3  432.2321  2.7159  2.1330  4.5996 ^ u_store.refill_data[49]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
  18  291.5313  1.8354  2.0681  6.6677 ^ fanout8046/X (sg13g2_buf_1)
   1  141.8588  1.8381  1.4725 10.4124 ^ _56508_/Y (sg13g2_a22oi_1)
                                       -1.8339   slack (VIOLATED)

Around the macro channels the routed wires carry far more than their
estimate. The net of ``u_store.refill_data[57]`` has three loads within a box
of 490 by 326 um, about 0.14 pF at the platform's wire capacitance, and
sign-off extracted 0.53 pF on it, so the repairs after the tree did not see
these loads. The port budgets are the same numbers in the flow's
SDC and under ``[[timing.port]]``, and the functional SDC only adds case
analysis on ``scan_en`` and ``test_mode``. What differs is the reference
register: the flow's ``6_final.sdc`` keeps ``u_packer.drain_state[0]``, chosen
after the tree, while sign-off chooses again on the routed layout
(``g_window[4].u_window.g_half[0].stored[5]``, 2.07 ns at the slow corner).
That moves port paths only, such as the recovery path from ``rst_n``. Read
with sign-off's own parasitics, the ECO session gave exactly sign-off's
figures before any change:

::

   ECO source run
     slow: setup -1.834 ns, hold -0.587 ns
     fast: setup 0.868 ns, hold -0.480 ns
     max slew 218, max capacitance 120, nets over fanout 8: 5

The hold misses are into the SRAM inputs, whose hold time is about 1.1 ns,
and were never repaired on extracted parasitics either.

What the ECO does
-----------------

The session reads f4's ``6_final.odb`` (the same database as ``5_route.odb``
with the supplies connected, and the one that sign-off extracted), both
corners' Liberty with the flow's SRAM views, sign-off's parasitics of f4 for
each corner and the functional SDC. Then:

- clock sinks hung on trunk nets with more than 0.15 ns of slew move to the
  nearest leaf net with room (3 flops, among them
  ``u_store.refill_data[55]`` with the 427 ps clock-pin slew at typical)
- the five gated-clock roots with 16 loads get a clone beside them, and each
  drives half of the loads
- ports that meet a flop directly get a buffer beside the pin (12 scan ports)
- SRAM pins over their slew or capacitance limit get a buffer just outside
  the macro (37 pins, mostly data inputs of the middle SRAM)
- ``repair_design -max_wire_length 500``, ``repair_timing -setup`` with a
  margin of 0.1 ns and ``repair_timing -hold`` with 0.03 ns
- legalization with every unchanged cell locked, then the wires of every net
  whose pins changed or moved are destroyed, together with the open clock net
  ``clknet_2_3_0_clk_regs`` and the antenna net ``u_packer.stage_q[19]``
- a global route of the nets without wires, detailed routing, antenna
  rounds after routing, fill

The run below used the script before three later edits, which did not touch
its steps: the nets to reroute are looked up first (a wrong name now stops the
run at once with ``FLW-0941``, which was tried), the routed database is
written before the antenna rounds, and a list of violators was dropped.

Results in the ECO session
--------------------------

After the edits the session times the nets that kept their wires with
sign-off's parasitics, and the nets that the ECO made or changed with no wire
at all (the resizer warns ``EST-0027``). The old parasitics of a net that lost
loads to a new buffer stay with it until it is routed again. The figures after
repair are therefore estimates, optimistic on new nets and pessimistic on
split ones (the 13 slew and 84 capacitance pins left are of that kind, for
example ``_57563_/Y`` at 3.25 ns into the new ``wire12057``).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
     - Slew / capacitance / fanout pins
   * - f4 as routed
     - -1.834
     - -0.587
     - -0.480
     - 218 / 120 / 5
   * - clock, port and SRAM pin edits
     - -1.834
     - -0.587
     - -0.480
     - 182 / 120 / 0
   * - ``repair_design`` (1,170 buffers, 30 resized)
     - -1.042
     - -0.587
     - -0.480
     - 13 / 89 / 0
   * - ``repair_timing -setup`` (260 resized)
     - -0.145
     - -0.587
     - -0.480
     - 13 / 84 / 0
   * - ``repair_timing -hold`` (260 buffers)
     - -0.145
     - +0.138
     - +0.030
     - 13 / 84 / 0

The setup repair stopped on ``u_points.s2_second[40]``, a check-stage
register behind ``fidx_adv`` (``RSZ-0062``). Legalization moved 1,760 cells,
at most 68.2 um, and the wires of 1,857 of the 3,343 touched nets were
destroyed (the rest were new).

Routing
-------

The incremental global router (``-start_incremental`` and
``-end_incremental``) had not finished after 10 minutes and was stopped. A
plain ``global_route`` on the database with the wires destroyed routes only
those 3,341 nets, in 72 to 96 s. With the flow's layer adjustments it
overflowed by 642, mostly Metal4 over the macros, and with 0.3 on Metal2 and
none above by 20:

::

   Metal3          354663         61636           17.38%             1 /  0 /  8
   Metal5          417477         33009            7.91%             1 /  0 / 10
   Total          1403968        156992           11.18%             2 /  1 / 20

``-allow_congestion`` leaves such guides unmarked, but the antenna repair
before routing rerouted its diodes incrementally, marked the congested guides,
and the router then refused them all:

::

   [INFO GRT-0015] Inserted 237 diodes.
   [ERROR DRT-0352] Input route guides are congested.

The first diodes now go in after routing, and guides marked by an antenna
round are made again unmarked. The detailed router on 6 threads went from
20,435 violations after its iteration 0 to 86 after iteration 7, to 7 after
iteration 13 and to 5 after iteration 18, 1 h 52 min in:

::

   [INFO DRT-0199]   Number of violations = 20435.
   [INFO DRT-0199]   Number of violations = 4151.
   [INFO DRT-0199]   Number of violations = 284.
   [INFO DRT-0199]   Number of violations = 86.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 5.

The first iterations took 5 to 8 minutes each, iteration 6 took 15, and the
later ones 2 to 5. f4's own routing of the whole block had taken 35 to 42
minutes on 8 threads, so on this block the ECO's routing costs more than a
full route.

Sign-off and what is open
-------------------------

The run ended at 12:32 during iteration 19 of its detailed routing, with 5
violations and no error in its log, when the session that had started it
closed. So f4eco has no ``6_1_fill.odb`` or ``6_final.*``, and neither the
hand-off views nor the sign-off run were made. It was not started again,
because its routing alone would have outlasted the time left for the top's
sign-off run. The top is therefore built on f4. The misses of f4 stand until
then:

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - f4
     - f4eco
   * - setup, slow / typical / fast (ns)
     - -1.834 / +0.923 / +1.419
     - not run
   * - hold, slow / typical / fast (ns)
     - -0.587 / -0.508 / -0.480
     - not run
   * - recovery, slow / typical / fast (ns)
     - -0.307 / +2.008 / +3.390
     - not run
   * - slew / capacitance / fanout pins, slow
     - 218 / 120 / 5
     - not run
   * - clock-pin slew, typical
     - 427 ps on 3 pins
     - not run
   * - ports without a buffer
     - 10
     - not run
   * - routing opens, DRC
     - 1 open net, 4 minimum-area markers
     - not run
   * - antenna
     - 1 net, ratio 298
     - not run
   * - LVS
     - 1 net in 2 pieces
     - not run

Also open or unchecked:

- hold at the typical corner is not in the ECO's two corners, and f4 missed
  it there by 0.508 ns on an SRAM input
- the global route's overflow lay at the west mouth of the channel under the
  middle macro and over the macros, where f4 already had no room to spare.
  Where the router's last violations lie was not read, since its report is
  written at the end
- the handling of ``DRT-1231``, the antenna rounds after routing and the
  unmarking of congested guides have not run yet
- the trunk sinks and the split clock roots change latencies by a leaf or
  less, which the hold repair saw, but the clock skew figures were not read

The ECO run again, to GDS
-------------------------

The stage ran again from f4 with the shared script (``flow/common/eco.tcl``),
8 threads and all three corners loaded, typical too. A first attempt stopped
two minutes in with a Tcl parse error, because the script file was rewritten
while OpenROAD was still reading it line by line; scripts are now replaced
by a new file, never edited in place, while a run reads them.

The session read sign-off's figures of f4 at all three corners (typical:
setup +0.631 ns, hold -0.508 ns) and repaired as before: setup -0.146 ns at
slow, hold +0.138 / +0.030 / +0.082 ns at slow, fast and typical, 13 slew
and 84 capacitance pins, all with the new nets unrouted. Its first detailed
routing of the 3,343 nets went from 20,681 violations to 1 in its 64
iterations (about 2 h 05 min on 8 threads):

::

   [INFO DRT-0199]   Number of violations = 20681.
   [INFO DRT-0199]   Number of violations = 3858.
   [INFO DRT-0199]   Number of violations = 151.
   [INFO DRT-0199]   Number of violations = 76.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 1.

Then that session was ended once it had written ``6_0_eco_routed.odb``, and
the antenna rounds ran in a second session from that database
(``GROUP_ECO_RESUME=1``), with a global route of its own and at most 10
router iterations a round, so as to reach sign-off in the time left. The
first round found 177 antenna nets and ended at 76 router markers, the second
at 137 with no antenna net left, and the run went on to fill, the final
report and the GDS with them. The hand-off views were written from it one
corner a session (``make views-final-group GROUP_RUN=f4eco``).

Sign-off of f4eco
~~~~~~~~~~~~~~~~~

``signoff run signoff/lbf_group.toml -j 7 -D group_run=f4eco --out
build/signoff/lbf_group.f4eco``, on the RTL and bench of commit c2b811b.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - f4
     - f4eco
   * - setup, slow (ns)
     - -1.834 (108 endpoints)
     - -1.694 (346 endpoints, ``u_packer.stage_q`` into the beat assembly)
   * - hold, every corner
     - -0.587 / -0.508 / -0.480
     - met
   * - recovery, slow (ns)
     - -0.307
     - -1.607 (``rst_n``, 145 endpoints)
   * - output setup to ``scan_out[7]``, slow / typical (ns)
     - met
     - -2.466 / -0.188
   * - slew / capacitance pins, slow
     - 218 / 120
     - 60 / 73
   * - clock-pin slew, typical
     - 427 ps on 3 pins
     - 220 ps on 1 pin
   * - antenna
     - 1 net
     - pass
   * - routing
     - 1 open net, 4 minimum-area markers
     - 2 open nets (``clk`` at two diodes, ``clknet_2_3_0_clk_regs``), 9
       spacing and minimum-area markers
   * - LVS
     - 1 net in 2 pieces
     - 2 opens, 10 shorts

Setup and recovery came out far from the session's -0.146 ns. The repair
timed every net that it made or split with no wire (``EST-0027``), so a new
repeater on a long net read as free. The worst sign-off path runs through
seven of the ECO's ``sg13g2_buf_1`` repeaters (0.5 to 0.8 ns each) and
through the buffer that the ECO put beside the ``scan_out[7]`` pin, since
``insert_buffer -net`` hung every load of that net, the beat assembly's too,
behind the buffer at the die edge:

::

   1  406.4153    1.2934    1.1890    3.4583 ^ u_packer.stage_q[60]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
   2   86.6013    0.5523    0.5269    4.6935 ^ wire12312/X (sg13g2_buf_1)
   2  105.7878    0.3437    0.5833    7.5551 ^ port_buffer_scan_out_7_11862/X (sg13g2_buf_2)
   1  104.3013    0.6622    0.7580    9.6688 ^ wire12299/X (sg13g2_buf_1)
                  0.1225    0.0001   10.1358 ^ u_packer.beats[508]$_SDFFCE_PN0P_/D (sg13g2_sdfrbpq_1)
                                       -1.6942   slack (VIOLATED)

An output port's buffer has to drive the port alone (``-load_pins``). The next round has to give the
new nets an estimate from a global route before it repairs, and start from
the ECO's own sign-off parasitics. The opens and shorts come from the capped
antenna rounds: the clock net ``clknet_2_3_0_clk_regs`` was routed afresh
in the first session and is open again after them.

The run ended ``SIGNOFF FAIL lbf_group (not signed off): 20 passed; failed:
antenna; open: routing, drc, lvs, parasitics, slack, clocks, electrical,
record``. Antenna failed only on its pending row, which is gone; ir,
gatesim (24 of 24 runs), mutants, crossings, exceptions and constrained
pass. DRC found 7 markers: M2.b (2) and M4.b (3) and M4.e (1) beside the
SRAM ``u_store.g_macro_port[1]`` around (985, 790) um, and M4.d (1) on the
open clock net. The own rule report reads 0 reserved-track shapes, 16 trunk
segments off Metal4 and Metal5, 0 width or spacing faults and 17 padding
faults (diodes); utilization is 52.86% against 52% (``make signoff-rules
signoff-utilization GROUP_RUN=f4eco``).
