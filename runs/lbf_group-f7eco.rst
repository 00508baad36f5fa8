Partition: ECO rounds on run f7 (run f7eco)
===========================================

Run f7eco is the final database of run f7 repaired in place with the
parasitics that sign-off extracted from f7, and routed again where it
changed. It was made in two sessions of ``make eco-round-group`` with the
script ``flow/common/eco_round.tcl`` on 4 threads, and each session ended
with the flow's final report and GDS steps:

::

   make eco-round-group ECO_FROM=f7 ECO_RUN=f7eco ECO_ROUNDS=1 ECO_ROUTE_ITERATIONS=20 \
     ECO_REROUTE='g_window\[0\].u_window.s2_first\[9\]' NUM_CORES=4
   make eco-round-group ECO_FROM=f7 ECO_RUN=f7eco ECO_RESUME=1 ECO_ROUNDS=1 ECO_ROUTE_ITERATIONS=20 NUM_CORES=4

The first session is round 1 (script of commit 1ca2aee), and the second is
round 2 (766c77b), which went on from round 1's database and its own
extraction. Round 2 was the last, so the fill fix of 65b8f81 did not change
its database.

Cause
-----

Sign-off of f7 missed setup by 0.520 ns at slow on 24 endpoints: the refill
claim into ``g_window[1].u_window.refill_claim``, the path from
``u_packer.in_full`` into ``u_packer.slot_block`` and the refill claim into
``u_store.mem_addr``. Drivers such as ``sg13g2_a22oi_1`` and
``sg13g2_nor2_1`` took 1.5 to 2.0 ns of slew into 100 to 160 fF there, and
four placer buffers (``sg13g2_buf_1``) stood on those paths. Output setup
missed by 0.018 ns on ``fidx_hit``, one pin was over its capacitance limit
(``place16367/X``, 344 fF against 300 fF) and one net over the antenna ratio
(``g_window[0].u_window.refill_data[68]``, 255 against 200 on Metal2). Hold
was met (+0.009 ns at fast). The router of f7 left 4 Metal2 spacing markers
on ``g_window[0].u_window.s2_first[9]`` against the grid connector at
x = 740.80 um, beside that net's diode ``ANTENNA_203``.

The faults of f5eco
-------------------

f5eco's sign-off found 9,874 minimum-area markers and an open ``clk``, and
its ECO router had reported neither. Both come from the round's own
extraction. ``extract_parasitics`` reorders the wires of the session it runs
in, and the round wrote its final database after extracting:

- f5eco's round database before extraction holds 72,756 patches of the
  detailed router on 31,597 nets, and its ``6_1_fill.odb`` holds none. On
  f7's final database, ``extract_parasitics`` took the patches from 71,017
  to 0 in a separate session.
- The ``clk`` wire of f5eco had a Metal4 stub at its port (890.40, 0.42 um)
  before extraction. Afterwards the wire ended at y = 2.52 um, above the pin
  (y = 0 to 0.8 um).

Each round's database is now extracted in a session of its own
(``flow/common/eco_extract.tcl``). f5eco's third fault, the lost antenna
round, came from renaming diodes between two router runs, and the rename
had already been moved ahead of the first routing.

Faults found on f7
------------------

Two attempts of round 1 were stopped in their edits, and their logs were
overwritten by the runs that followed:

- The diodes were renamed before sign-off's SPEF was read, so 1,643 diode
  pins and nets of the SPEF were not found. The rename now comes just ahead
  of the session's first routing.
- The timing of the changed nets replaced the extraction of every other net.
  Nets that kept their wires have no global route, so all 48,573 of them were
  taken as bare and given placement estimates. The design then read -0.247 ns
  at slow where the extraction read -0.520 ns. Only the changed nets are now
  estimated, on their global route or, without one, on placement.
- ``spef_without.py`` appended the estimates under the extraction's
  capacitance unit (``*C_UNIT 1.12 PF`` at slow), although they already carry
  the corner scale. They are now converted, so they are no longer scaled twice.
- The net names of ``ECO_REROUTE`` lost their escaped brackets when read as a
  Tcl list, so the net was not found. They are now split on white space.

Before routing, ``ANTENNA_203`` was moved out of the connector's column (from
x = 739.20 to 743.04 um, with the column blocked while only the diode was
legalized). f7's own reroute of ``s2_first[9]`` from its guides had already
brought the markers back. The marker did not come back in any route of
f7eco, so whether it would have with the diode left in place is not known.

Round 1
-------

The round started from sign-off's figures to the picosecond (slow setup
-0.520 ns, fast hold +0.009 ns, 1 capacitance pin).

- ``repair_design`` inserted 12 buffers on 10 nets and resized one cell,
  which cleared the capacitance pin. The setup repair sized up 12 cells,
  inserted 2 buffers and swapped 2 pins (-0.520 to +0.006 ns on the
  estimate), and the hold repair inserted 71 buffers. 207 nets changed, and
  the second pass changed nothing.
- The detailed route ended with no marker. The antenna check found 4 nets.
  Three passes of diodes (13, 1 and 1) each routed to no marker, and each
  left ``refill_data[68]`` (ratio 255, then 236), because the router joined
  its new diodes on Metal4 only.
- On the round's extraction: slow setup -0.020 ns (``fidx_hit``), hold
  +0.042 ns at fast, no slew, capacitance or fanout pin.

Sign-off of round 1 (``--out build/signoff/lbf_group.f7eco_so``) confirmed
the timing. Internal setup at slow was +0.077 ns and output setup was
-0.026 ns. The 9,874 markers of f5eco did not come back. Three other faults
appeared:

::

   fail opens: 1 of 48659 signal nets open: clknet_2_0_0_clk_regs (clkbuf_2_0_1_clk_regs/A
     on Metal1 at 385.250 408.035 um does not reach clkbuf_2_0_0_clk_regs/X)
   fail rules/Min_Area/Metal4: 2 ... clknet_2_0_0_clk_regs at 384.960 430.920 um,
     clknet_2_0_0_clk_regs at 384.960 525.000 um
   fail rule/NW.b: 5802 of '5.1.NW.b : Min. NWell space or notch (same net) ...'
   fail rule/pSD.b: 472 of 'Min. pSD space or notch ...'

- The trunk ``clknet_2_0_0_clk_regs`` was not a changed net, but the
  router's ECO rewrote it. The Metal4 run between its two Via4 cuts at
  x = 384.96 um (y = 430.92 to 525.00 um) was lost, and the database holds
  only a one-point path there under the net's rule. The two minimum-area
  markers are the cuts' Metal4 pads. The round's own extraction shows the
  same open. ``flow/common/spef_opens.py`` reads a SPEF for nets whose
  resistors do not join all of their pins. It finds only this net in that
  extraction and in sign-off's, and none in f7's sign-off SPEF. A cut-off
  file stops it with an error.
- The round's final database had no fill. The loop removed the fill at the
  end of every round that did not meet its goals, the last one included, so
  the GDS had none of f7's 100,748 fill cells. The NWell and pSD markers lie
  in the narrow gaps between cells that fill would have closed (one of them
  is the 0.48 um NWell gap where f7 has ``FILLER_264_1845``, an
  ``sg13g2_fill_2``, at x = 891.36 um). The fill is now removed at the start
  of a following round.
- The antenna net stood, as in the round's own check.

Round 2
-------

The round read round 1's database and extraction:

- Nets open in the parasitics that a round reads are routed again. Here that
  was ``clknet_2_0_0_clk_regs``. After its own extraction a round routes such
  nets again, up to twice, and fills and extracts again.
- A net that still breaks the antenna rule when a round starts gets a buffer
  in front of the failing pin, halfway from the driver
  (``antenna_split_1``, an ``sg13g2_buf_2`` before ``fanout17782/A``). The
  net leaves its driver at (1041.8, 1045.9) um on Metal3 and runs 240 um down
  on Metal2 to the pin at (1009.8, 805.2) um, with no higher layer between.
- The register behind a failing output port is clocked from the net above its
  leaf. ``u_points.fidx_hit$_DFF_PN0_`` lies 1,000 um from its pin and moved
  from ``clknet_leaf_84_clk_regs`` to ``clknet_7_30_0_clk_regs``, so it
  launches one leaf buffer (0.15 ns) earlier. Tried alone on round 1's
  extraction, that took ``fidx_hit`` from -0.026 to +0.11 ns.
- The repairs inserted 4 buffers, sized up 1 cell and added 1 hold buffer.
  The route ended with no marker, the antenna check found no net and the
  extraction no open net. On the extraction: slow setup +0.090 ns, hold
  +0.049 ns at fast.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Round 1
     - Round 2
   * - reading, edits
     - 1 min 29 s
     - 1 min 50 s
   * - repair passes (two)
     - 4 min 25 s
     - 3 min 50 s
   * - detailed route
     - 13 min 24 s (4 iterations)
     - 14 min 15 s (5 iterations)
   * - antenna passes
     - 12 min 48 s, 14 min 33 s, 13 min 16 s
     - none needed
   * - fill and extraction
     - 1 min 48 s
     - 1 min 46 s
   * - final report and GDS
     - about 3 min 30 s
     - about 4 min 30 s
   * - session
     - 68 min
     - 27 min

Sign-off
--------

``signoff run signoff/lbf_group.toml --only
slack,electrical,parasitics,clocks,routing,antenna,drc -D group_run=f7eco -j 4``,
after round 1 with ``--out build/signoff/lbf_group.f7eco_so`` (31 min) and
after round 2 with ``--out build/signoff/lbf_group.f7eco_so2``
(51 min). The f7 column is f7's whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - f7
     - f7eco, round 1
     - f7eco, round 2
   * - setup, slow, functional (ns)
     - -0.520 (24 endpoints)
     - +0.077
     - +0.122
   * - output setup, slow (ns)
     - -0.018 (``fidx_hit``)
     - -0.026 (``fidx_hit``)
     - +0.070 (``fidx_hit``)
   * - setup, typical / fast (ns)
     - +0.454 / +0.718
     - +0.452 / +0.718
     - +0.511 / +0.757
   * - hold, slow / typical / fast (ns)
     - +0.071 / +0.029 / +0.009
     - +0.151 / +0.092 / +0.042
     - +0.151 / +0.097 / +0.049
   * - slew, capacitance, fanout pins at slow
     - 0, 1, 0
     - 0, 0, 0
     - 0, 0, 0
   * - antenna nets
     - 1 (ratio 255)
     - 1 (ratio 236)
     - 0
   * - open nets (parasitics, routing)
     - 0
     - 1 (``clknet_2_0_0_clk_regs``)
     - 0
   * - router markers (flow)
     - 4 (Metal2 spacing)
     - 0
     - 0
   * - routing markers (sign-off)
     - 0
     - 2 (Metal4 minimum area)
     - 0
   * - DRC
     - no marker in the decks that finished, no verdict
     - M4.d 2, NW.b 5,802, pSD.b 472
     - no marker (862 rules of the decks)
   * - clocks
     - pass
     - pass
     - pass
   * - diodes, fill cells
     - 206, 100,748
     - 221, none
     - 221, 100,676

After round 2 every item of the seven groups passed, and the run ended
``SIGNOFF FAIL`` only on the partition's pending rows for slack, electrical,
antenna and drc, under which nothing fails any more. Those rows are removed.
The worst setup paths at slow are now ``fidx_hit`` (+0.070 ns) and
``u_points.s1_delay[92]`` into ``g_window[5].u_window.refill_claim[0]``
(+0.122 ns), and the worst hold is +0.049 ns at fast.

What failed or went unchecked
-----------------------------

- Only the listed groups of sign-off ran. LVS, equivalence, gate-level
  simulation, power, IR drop and the rest were not run on f7eco. The rounds
  added 91 buffers and moved one register to another clock net, and the
  checks that would catch a wrong edit in the netlist did not run.
- ``make spef-timing-group`` was not run on f7eco. A one-corner session on
  round 1's own extraction read -0.0256 ns on ``fidx_hit``, as sign-off did,
  while the ECO session, with three corners loaded, read -0.020 ns.
- The moved diode was not compared against a route with the diode in place.
- The open-net reroute after extraction and the removal of fill at the start
  of a following round have not run: round 2 met its goals on its first
  extraction, and each session ran one round.
- The ``clk`` port wire of f7eco reaches its pin only through the pad of its
  Via4 at (890.40, 0.84) um, where f7 had a one-point Metal4 stub at
  (890.40, 0.42) um. Sign-off reads no open on it. Why the
  router's ECO passes rewrite trunk nets that the round did not touch was
  not found.
