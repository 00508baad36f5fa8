Top: clock trunk to the partitions (run trk)
=============================================

The flow gave ``lbf_trunk`` to a clock net that fed at least an eighth of
the counted sinks, and counted each partition clock pin as one sink. The
top's own flops, latches, clock gates and SRAM pins made up 5,200 of the
5,204 sinks, so no net of the branch from the root to ``u_group0`` to
``u_group3`` qualified, although that branch clocks 24,404 of the block's
29,241 clock sinks (flat count). The rule report took the trunk to be the
nets that carry the rule, so it could not see those nets either.

Since commit 6d943b0 every clock net that leads to a partition clock pin is
trunk, and the eighth is taken over the level's own sinks only. The rule
report walks the clock tree with the same procedure and fails on a trunk
net without the rule. These runs rehearse the change on the frozen RTL
(c2b811b): the RTL will change before the next layout.

Runs
----

- Partition trk: ``make cts-group GROUP_RUN=trk NUM_CORES=6``, 15 minutes.
- Top trk on trk's clock-tree views: ``make views-group`` and ``make
  cts-top`` with ``GROUP_RUN=trk TOP_WORK=build/lbf_top_trk NUM_CORES=5``,
  then the flow's ``grt`` target with the same settings (global route and
  its repair, 677 s).
- The same clock-tree database of the top, routed globally twice more in
  sessions of its own on one thread with the flow's layer settings: once as
  built, and once with the rule taken off the 13 nets that the old count
  left out (the state of the old flow).
- The top's detailed route (the flow's ``route`` target, 5 threads) from
  trk's global route.

Trunk nets
----------

The partition's trunk is the same 29 nets under both counts, since the
partition has no partition pins. At the top, the old count gives 52 nets
over 5,204 sinks and the new one 65 nets over 5,200. The 13 new nets are
the macro branch: ``clknet_0_clk``, the five buffer stages of each half
(``clknet_1_0_0_clk`` to ``clknet_1_0_4_clk`` and ``clknet_1_1_0_clk`` to
``clknet_1_1_4_clk``), and the two nets that each drive a pair of partition
pins (``net13982`` to ``u_group0`` and ``u_group2``, ``net13983`` to
``u_group1`` and ``u_group3``, each about 1,400 um across). A walk up from
each partition pin to the port, written for this run and independent of the
flow's procedure, found 10 nets on each path, 16 in all, every one with
``lbf_trunk``::

   PATH u_group0/clk 10 nets: net13982:lbf_trunk:1402um <- (wire13986 sg13g2_buf_16) <-
     clknet_1_0_4_clk:lbf_trunk:335um <- ... <- clknet_0_clk:lbf_trunk:231um <- ... <- clk:lbf_trunk:779um
   PATHS 16 distinct nets from the root to the partition clock pins, 0 net visits without lbf_trunk

Global route
------------

Both global routes of the same clock-tree database took 9 extra iterations
and ended without overflow. The flow's own global route of trk also ended
at 0 overflow after 9, and its repair and antenna passes routed without
overflow.

.. list-table::
   :header-rows: 1

   * - Global route of trk's clock-tree database
     - Old trunk (52 nets)
     - New trunk (65 nets)
   * - overflow
     - 0
     - 0
   * - Metal2 / Metal3 demand
     - 271,781 / 626,240
     - 272,900 / 624,634
   * - Metal4 / Metal5 demand
     - 224,685 / 239,940
     - 223,716 / 242,002
   * - total demand, usage
     - 1,362,646, 22.47%
     - 1,363,252, 22.48%
   * - wirelength (um)
     - 10,804,255
     - 10,805,407
   * - setup WNS, TNS at slow, no repair (ns)
     - -0.320, -17.9
     - -0.323, -18.6
   * - hold WNS at slow, no repair (ns)
     - +0.232
     - +0.233

Clock tree
----------

The project's flat clock script (``make signoff-clock``, functional mode)
was run on each global route: the top's clock-tree netlist with the global
route's estimated SPEF, and four copies of trk's clock-tree netlist with its
placement estimate. The wider wire lowers the resistance of the long nets
to the partitions, so their flops are clocked earlier and closer together.

.. list-table::
   :header-rows: 1

   * - Global-route estimate
     - Slow, old trunk
     - Slow, new trunk
     - Fast, old trunk
     - Fast, new trunk
   * - top flops and latches (ns)
     - 3.383 to 3.755
     - 3.384 to 3.758
     - 1.538 to 1.798
     - 1.538 to 1.803
   * - north partitions' flops (ns)
     - 3.542 to 3.898
     - 3.519 to 3.876
     - 1.820 to 2.021
     - 1.796 to 1.999
   * - south partitions' flops (ns)
     - 3.623 to 3.978
     - 3.560 to 3.918
     - 1.888 to 2.089
     - 1.830 to 2.032
   * - partition SRAM clock pins (ns)
     - 2.819 to 3.132
     - 2.796 to 3.072
     - 1.491 to 1.697
     - 1.467 to 1.640
   * - insertion delay, largest (ns)
     - 3.978
     - 3.918
     - 2.089
     - 2.032
   * - skew, all sinks (ns)
     - 1.158
     - 1.121
     - 0.598
     - 0.565
   * - worst clock-tree slew (ns), ``u_group2/clkbuf_0_clk/A``
     - 0.673
     - 0.610
     - 0.628
     - 0.562

Insertion stays under 5.1 ns. The skew at slow is over 0.7 ns before and
after, as on t11eco8 (1.430 ns), and for the same reason: the SRAM clock
pins are tapped early by design. Over flops alone the spread at slow is
0.595 ns old and 0.534 ns new (fast: 0.551 and 0.494 ns). These are estimates on unrepaired nets and
clock-tree views of the partition, not routed figures.

Rule report
-----------

``make signoff-rules`` needs routed wiring, so on the clock-tree and
global-route databases it fails on "the database holds no routed signal
wiring"; its trunk lines are still read:

.. list-table::
   :header-rows: 1

   * - Database
     - Printed
   * - partition trk, ``4_cts.odb``
     - 29 trunk nets on the clock tree, 0 without ``lbf_trunk``
   * - same, ``RULES_EDIT=tests/cases/rules_bad_unruled.tcl``
     - ``FAIL 1 trunk nets without lbf_trunk`` (``clknet_3_6_1_clk_regs``)
   * - top trk, ``5_1_grt.odb``
     - 65 trunk nets on the clock tree, 0 without ``lbf_trunk``
   * - same, ``RULES_EDIT=tests/cases/rules_bad_unruled.tcl``
     - ``FAIL 1 trunk nets without lbf_trunk`` (``net13982``, on the pins
       of ``u_group0`` and ``u_group2``)
   * - the old-trunk global route above
     - ``FAIL 13 trunk nets without lbf_trunk``; the report of d501321
       printed "52 nets carry lbf_trunk" and no trunk fault on it

Flat timing
-----------

The flat timing now fails on any negative setup or hold slack. On trk's
partition alone at its clock tree (placement estimate), the old script
passed the functional mode at slow with setup at -0.032 ns, and the new one
fails it::

   FAIL setup slack of func at slow is -0.032 ns

Across both levels on the new-trunk global route above, it fails three of
its four sessions. Shift mode at slow passes:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - -0.457 (307 endpoints)
     - +0.112
   * - func, fast
     - +0.989
     - -0.099 (213 endpoints)
   * - shift, slow
     - +2.073
     - +0.112
   * - shift, fast
     - +5.286
     - -0.099 (213 endpoints)

The kept bad case ``tests/cases/timing_bad_slack.tcl`` failed the partition
at fast, which passes without it (+0.756 ns and +0.046 ns), at -6.534 ns
setup and -7.424 ns hold.

Not run
-------

- The partition's route, GDS and sign-off, and the top's fill, GDS, ECO
  rounds and sign-off.
- ``make signoff-scripts-cases`` as a whole. The two new cases were run
  alone, as above.
