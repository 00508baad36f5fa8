Top: antenna ratios across the partition edge (t11eco8, t11eco9)
=================================================================

Sign-off's antenna check passed on t11eco8 with 0 nets, and so did the
top's own check in every ECO round. Both read the routed database, in which
each partition is its abstract: an input pin carries the gate area behind it
(``ANTENNAGATEAREA``) and nothing of the partition's wiring from the pin to
those gates. A gate inside the partition was therefore judged at the top on
the top's metal and at the partition on the partition's metal, never on both.
``make signoff-antenna`` (section Stricter antenna check of the sign-off
scripts note) runs the kit's deck on the merged GDS, with a diode or a
driver counted only from the stage at which it joins the net.

Findings on t11eco8
-------------------

``make signoff-antenna`` on t11eco8's GDS (81 minutes at 3 threads, 7.4 GB)
and on f8eco's (16 minutes)::

   lbf_top  t11eco8: Ant.b_Metal4: 55 nets over 200 x 1.1 (worst 386.9), 29 within the margin
   lbf_top  t11eco8: FAIL 55 nets over a limit by more than 10%
   lbf_group f8eco:  Ant.b_Metal4: 0 nets over 200 x 1.1, 1 within the margin
   lbf_group f8eco:  CHECK PASSED

Every net over the bound on the top is a partition input that feeds a hold
delay cell (``sg13g2_dlygate4sd3_1`` or ``sd2_1``, gate area 0.109 um2)
a few tens of microns inside the partition: ``fidx_delay`` (the index inputs
with hold cells of review row M10), ``smp_data``, ``rret_data`` and a few
configuration inputs. Four more nets, inside the kit's SRAM layout, are
listed and not judged. The partition's own antenna repair leaves its side of
those nets just under the bound, because the pin carries no diffusion:

.. list-table::
   :header-rows: 1

   * - Input (partition)
     - Deck, merged GDS
     - Partition side alone
     - Top side alone (``check_antennas``)
   * - ``smp_data[47]`` (``u_group2``)
     - 386.9
     - 187.9
     - 194.4 (Metal4)
   * - ``fidx_delay[83]`` (``u_group3``)
     - 348.4
     - 177.1
     - 177.8
   * - ``rret_data[62]`` (``u_group0``)
     - 224.9
     - 181.2
     - 49.4

The two sides add up to the deck's figure within a few percent on every net
compared, so the sum of the partition's ratio at the pin and the top's is a
safe estimate of what the deck will read. Of the 1,571 partition inputs
that the top's check finds unprotected on some layer, the two sides sum to
more than 180 on 338 and to more than 220 on 142.

Fix
---

The top's ECO round takes a table of each partition input's own ratio
(``flow/views/antenna_table.tcl``, written by ``make views-group-top`` from
the partition's routed database) and gives every input whose two sides sum to
more than 180 (``TOP_ROUND_BLOCK_BOUND``) an ``sg13g2_antennanp`` at its pin,
just outside the partition, routed with the round's other changes. The diode
joins the top's wire on the layers below the partition pin, so the partition's
gate is protected from the stage at which the top's metal reaches it.

The diode could instead sit inside the partition at each input, which makes
the abstract safe for any router above it. That changes the partition and
every view of it, and is left for the next partition run.

Run t11eco9
-----------

t11eco9 is t11eco8 with this edit alone (``make eco-round-top
TOP_ROUND_FROM=build/lbf_top_t11eco8 TOP_ROUND_RUN=t11eco9
TOP_ROUND_BLOCK_ANTENNAS=build/views/lbf_group_top/lbf_group.antenna``, the
skew cap of t11eco8 kept, on t11eco8's extraction, 4 threads, 118 minutes
to GDS)::

   Block inputs given a diode: 345
   ECO TIME round 1 detailed route: 22 min 01 s
   [INFO ANT-0002] Found 11 net violations.     (after the route)
   [INFO ANT-0002] Found 3 net violations.      (after the third antenna pass)
   Antenna violations left after 3 passes of repair
   ECO round 1, extracted: slow setup -0.165 hold 0.217, fast setup 1.400 hold 0.048, ...

.. list-table::
   :header-rows: 1

   * - Round's extraction
     - t11eco8
     - t11eco9
   * - setup, slow
     - +0.015 ns
     - -0.165 ns
   * - hold, fast
     - +0.048 ns
     - +0.048 ns
   * - slew, capacitance, fanout pins
     - 0
     - 0
   * - antenna nets (``check_antennas``)
     - 0
     - 3 (``net2421``, ``wbst_data[211]``, ``wbst_data[223]``)
   * - router markers
     - 0
     - 0

The round destroys and routes again the whole net of every input it gives a
diode, 345 nets that cross the spine, and setup already read -0.084 ns on
the edits' global route, before the detailed route. Each antenna pass then
routes its own changes again (21, 31 and 23 minutes) and the repairs chase
one another on the rerouted nets. t11eco9 is not signed off and was given no
sign-off run. ``make signoff-antenna`` on its GDS was stopped with the
session that ran it and has not run since.

Next
----

- Diodes inside the partition at each input, so that the top's routes stay
  as they are: the partition's ECO round and views, then the top's round on
  the new views. Done in runs f8dio and f8pin, with the top's routed
  database kept and only its GDS merged again (``runs/lbf_group-input-diodes.rst``).
- Failing that, the top's diodes routed as stubs to the existing wire,
  without destroying the nets, so that timing keeps t11eco8's routes.

Not run
-------

- Sign-off of t11eco9, since its extraction fails setup and leaves 3 antenna
  nets.
- The stricter check through the top's own ports: the chip's wiring to
  ``lbf_top``'s inputs meets the top's own wire to its first gate in the same
  way, and the hand-off abstract carries the gate area only.
