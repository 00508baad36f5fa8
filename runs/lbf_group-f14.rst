Partition f14 on RTL 008a05a, its ECO rounds, and the partition half of make signoff
=====================================================================================

Run f14 is the partition of RTL 008a05a from synthesis to GDS at 8 threads
(``make final-group GROUP_RUN=f14 NUM_CORES=8``). Its figures are in the run
table. The flow's global route left setup at -1.21 ns on eight endpoints,
``fidx_delay[14]`` to ``u_points.s1_delay[14]``, whose enable gates sit 200
and 400 um from the register. The flow's repair does not move cells, so the
ECO rounds do.

ECO rounds of the last session
------------------------------

Each round is ``make eco-round-group ECO_ROUNDS=1 ECO_ROUTE_ITERATIONS=20
ECO_REROUTE= NUM_CORES=8``, with the settings below. Setup is at slow on the
round's own extraction, hold at fast.

.. list-table::
   :header-rows: 1

   * - Round
     - From, parasitics
     - Edits
     - Setup, start and extracted (ns)
     - Hold (ns)
   * - f14eco1
     - f14, sign-off's
     - ``ECO_PULL=100``: 36 gates moved to their single load
     - -1.404, -0.074
     - +0.049
   * - f14eco2
     - f14eco1, its own
     - ``ECO_PULL=100``: 5 gates moved
     - -0.074, -0.009
     - +0.050
   * - f14eco
     - f14eco2, its own
     - ``ECO_PULL=100 ECO_UPSIZE=0.35 ECO_EDIT_MARGIN=0.1``: 9 gates moved,
       two of them 916 and 1,003 um to ``u_store.mem_addr[10]`` and ``[11]``,
       4 drivers sized up, 8 given a buffer
     - -0.009, -0.149
     - +0.051

f14eco2's worst path ended at ``g_window[6].u_window.refill_claim[0]``
through ``_104007_`` (sg13g2_nand3_1, 0.664 ns output slew). f14eco's sizing
cleared it (+0.13 ns), but its long moves put ``u_store.mem_addr[10]`` at
-0.15 ns and ``[3]`` at -0.13 ns, so a move of a gate over about 1 mm costs
more than it saves. f14eco was not kept.

make signoff of aedb833
-----------------------

``make signoff`` from a clean checkout of aedb833, whose partition ECO stage
ran two rounds without ``ECO_PULL``, failed the partition on items outside
the pending list::

   lbf_group:lvs:shorts: 1 shorts: g_window[2].u_window.tag[9] [_097509_/A (648.96, 548.10)] with clk [delaybuf_42_clk/A (926.16, 181.44)]
   lbf_group:slack:setup/func/slow_1p08V_125C: -1.3979 ns (at least 0), fidx_delay[14] to u_points.s1_delay[14]$_DFFE_PN_/D; 3 of 13129 endpoints miss, by 2.738 ns in all
   lbf_group:routing:shorts: 1 shorts: clk to g_window[2].u_window.tag[9] on Metal4 at 618.720 562.590 um
   lbf_group:goals:die_area_um2: 2.2427e+06 (at most 2.1212e+06)

and the record item, since ``signoff.csv`` still held f13eco's figures
(setup +0.116 ns, 4.3358e6 um of wire).

Without the gate moves the two rounds kept the enable path at -1.398 ns.
``ECO_PULL=100`` now stands in the make signoff stage.

The short came from the port wires kept aside around every reroute
(``flow/common/port_wires.tcl``). The router rewrites the whole ``clk`` net
on its ECO passes and drops its pin segment, so the wire kept aside was
always put back. Another net could then lie where the old ``clk`` wire ran,
and the router never saw it. Each wire put back is now checked with the
router's checker in a session of its own (in the router's session the
checker reads the router's copy of the wires). Where a wire put back meets
another net, the router's own wire is kept. A router's wire that leaves the
net open is then found by the extraction after the route and routed
afresh. ``make check-port-wires GROUP_RUN=flow`` passes on the routed
partition and rejects the bad case::

   PORT WIRE CHECK PASSED: clk
   the port wire check rejects tests/cases/port_wire_short.tcl:
     PORT WIRE CHECK FAILED: 1 nets meet the port wires (_000000_)

Partition half of make signoff
------------------------------

The stages ``group-cts`` and ``group-final`` of make signoff ran
(``make build/make_signoff/group-final.done``, 825 s and 6,420 s), their fill
stage on the port wire check of bd57535. The flow run
repeats f14: the same setup at each step (-1.203 ns after the global route's
repair, -1.37 ns final), the same trunk net ``clknet_2_0_0_clk_regs`` open
after the fill stage's route and routed again. The fill stage put ``clk``'s
wire back twice, and the check found nothing on it either time.

The ECO stage then ran by hand, as ``eco-final-group`` of bd57535 runs it:
sign-off's parasitics of ``flow`` (8 threads), then round 1 into
``floweco1`` (now ``floweco``)::

   ECO round 1, start: slow setup -1.404 hold -0.080, fast setup 0.584 hold -0.100, typ setup -0.131 hold -0.083
   Cells moved to their loads: 36
   ECO round 1 pass 2, on the global route: slow setup -0.058 hold 0.179, fast setup 0.850 hold 0.050
   ECO round 1, extracted: slow setup -0.074 hold 0.186, fast setup 0.854 hold 0.049, typ setup 0.551 hold 0.109

These are f14eco1's figures, line for line. The router rewrote ``clk`` on
all three routes of the round, and the check found each wire put back clear.

The second round (f14eco2's settings, and beside it the same with
``ECO_UPSIZE=0.35 ECO_EDIT_MARGIN=0.1``) found the short of aedb833 at once,
at the same place::

   violation type: Short
   	srcs: net:clk net:g_window\[2\].u_window.tag\[9\]
   	bbox = (618.6200, 561.8150) - (618.8200, 563.3650) on Layer Metal4

Rerouting ``tag[9]`` did not clear it: the router rewrote ``clk`` again on
each of four attempts and moved ``tag[9]`` back onto the old wire, and the
round stopped (FLW-0951). With the router's own ``clk`` kept instead, the
extraction found ``clk`` open at its pin. Routed afresh, its trunk rule met
the neighbouring pins ``wbst_data[4]`` and ``wbst_data[10]`` (Metal4
spacing, 8 then 14 markers in the first run and 6 and 6 in the second).
The flow's own route needed 64 iterations for the same pin. Both runs were
stopped. make signoff's partition ECO stage is now the one round, written as
``floweco``.

Sign-off of floweco
-------------------

``signoff run signoff/lbf_group.toml -D group_run=floweco -j 12 --record``
took 58 minutes::

   FAIL  slack        41 of 42 items passed, 2845 s
           fail setup/func/slow_1p08V_125C: -0.073982 ns (at least 0), u_points.s1_delay[48]$_DFFE_PN_/Q to g_window[2].u_window.refill_claim[0]$_DFF_PN0_/D; 2 of 13129 endpoints miss, by 0.08189 ns in all
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF FAIL lbf_group (not signed off): 27 passed; failed: slack; open: goals; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - make signoff of aedb833
     - floweco
   * - setup, slow / typical / fast (ns)
     - -1.398 / -0.132 / not given
     - -0.074 / +0.552 / +0.855
   * - hold, fast (ns)
     - not given
     - +0.050
   * - LVS, routing
     - 1 short (``clk`` to ``tag[9]``)
     - 10 of 10, 6 of 6
   * - DRC, IR drop
     - not given
     - 0 violations, 0.32%
   * - gate-level simulation, mutants (all, control)
     - not given
     - 24 of 24; 96.7% and 85%
   * - wire length (um)
     - 4.2167e6
     - 4.2218e6

The record now holds floweco's figures. The setup miss and the die-area goal
stand in ``signoff/pending`` with their figures. A later run of the slack and
goals checks alone (``--only parasitics,slack,goals``) reads both open::

   SIGNOFF PARTIAL lbf_group (not signed off): 1 passed; open: slack, goals; not run: ...

Not done
--------

- A second round needs the clk pin's neighbours moved off the trunk rule's
  spacing (``flow/lbf_group/pins.tcl``), or the router kept off ``clk``.
  Neither was tried.
- The top stages of make signoff did not run at this commit.
