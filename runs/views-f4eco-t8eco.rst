Hand-off views of f4eco and t8eco
=================================

The views of both levels were built from the final databases of the partition
run f4eco and the top run t8eco, read in place, with

``make views GROUP_RUN=f4eco TOP_WORK=build/lbf_top_t8eco
TOP_VIEWS=build/lbf_group/f4/views``

at 4 threads, into ``build/views``. The top's timing views time the
partitions by f4's views, which t8eco was built on. The whole target takes
about 4 min: three sessions of the partition's timing views (``views-final-group``),
three of the top's (about 80 s each, 1.9 GB), one netlist session a level and
the check.

Results
-------

The check passes at both levels when the top's merged partition is compared
with f4's GDS:

::

  lbf_group:
    LEF: 1780.8 x 1191.12 um, 978 signal pins, supplies VDD VSS
    LEF: 710 reserved Metal5 tracks at 1.68 um, obstruction 1338342 um2 of 1338342 um2 off them
    netlist: 978 ports, supply netlist 980, SPEF 978
    GDS: 35422 Metal5 shapes, 4450 TopMetal1 shapes
    GDS: 980 pin labels
    VIEWS CHECK PASSED
  lbf_top:
    LEF: 4408.8 x 3528.0 um, 2204 signal pins, supplies VDD VSS
    LEF: 2101 reserved Metal5 tracks at 1.68 um, obstruction 9813989 um2 of 9813989 um2 off them
    Liberty fast: clk insertion 1.358 to 1.896 ns
    GDS: 334272 Metal5 shapes, 59022 TopMetal1 shapes
    GDS: 4 instances of lbf_group, 956809 shapes in it
    VIEWS CHECK PASSED

Compared with f4eco's GDS, as ``make check-views`` does by default, the top
fails on the partition cell, because t8eco holds f4's layout:

::

  FAIL GDS cell lbf_group is not the partition's GDS: (10, 0) has 275263 against 282911

The kept bad case is rejected with each fault it was written for (``make
check-views-cases``):

::

  FAIL 1 reserved Metal5 tracks obstructed in the LEF, first at y 0.00
  FAIL netlist: 1 pins not in the LEF, e.g. fidx_adv
  FAIL Liberty slow: area 2065314.75 against the outline's 2121146.4960 um2
  FAIL GDS labels: 1 pins not in the LEF, e.g. fidx_adv

Two faults of the tools' own views
----------------------------------

The first check of the top failed on 191 TopMetal1 shapes outside the
abstract's supply pins. ``write_abstract_lef`` gave the top's straps only
where they do not run over the partitions, and the abstract drops its
TopMetal1 obstruction so that the chip's grid can join the straps. A chip
router could then have routed TopMetal1 over straps it did not see. The
supply pins are now written from every TopMetal1 wire of the supply nets in
the database, and the check finds no TopMetal1 shape outside them.

The top's fast view gave ``clk`` a latest insertion of 0.735 ns, while the
same session's clock report with the partitions' internal latency read
1.96 ns with OCV. The timing model takes the sink of latest latency, which at
fast is a partition pin, but writes only the delay to that pin, without the
partition's own tree. At slow the latest sink is a top register, so the
fault did not show there. The top's clock-tree paths are now measured with
the internal latency and without derates and written into the view.

.. list-table::
   :header-rows: 1

   * - Item
     - Tools' view
     - Hand-off view
   * - top ``clk`` insertion, slow (ns)
     - 1.149 to 3.801
     - 2.570 to 3.801
   * - top ``clk`` insertion, fast (ns)
     - 0.668 to 0.735
     - 1.358 to 1.896
   * - top supply pin shapes on TopMetal1
     - 117, 191 shapes of the layout left out
     - 116 straps, none left out
   * - Liberty area, partition (um2)
     - 2,065,314.75
     - 2,121,146.50, the outline
   * - Liberty area, top (um2)
     - 15,259,832.00
     - 15,554,246.40, the outline
   * - antenna areas on signal pins
     - none
     - every pin, 978 and 2,204

What was not checked
--------------------

- The antenna areas were not read by an antenna check outside the block.
  The abstract carries gate and diffusion areas only, not the wire area inside
  the block (``ANTENNAPARTIALMETALAREA``).
- The hand-off Liberty views were read back by OpenSTA and the abstracts by
  OpenROAD, but no timing of the top on the hand-off partition views was
  compared with the flat sign-off.
- The supply netlists were not run through LVS here, and the SDC copies were
  not loaded on the hand-off netlists.
- The SPEF is checked for its design name and ports only.
