Top: the off-grid Metal1 pin points of t8full
=============================================

The top's whole sign-off run t8full failed DRC only on 12,288
``metal1_pin_Offgrid`` points. Every point was read from its back-end marker
database, the shapes under them were traced in the layout that the run checked,
and f7's partition layout was placed as the top places it. The points come from a
single pin box in the kit's single-port SRAM layout. They fall in all four
partitions alike, mirrored or not, and no change to the views, the top's
placement grid or the partition's outline removes them.

Where the points are
--------------------

The run record "Top: ECO on the routed database (run t8eco)" placed every
point over the two partitions mirrored in x, which was wrong. The points span
x = 1,020.5 to 3,388.3 um, and each partition holds a quarter of them:

.. list-table::
   :header-rows: 1

   * - Partition
     - DEF orientation
     - Transform in the checked layout
     - Points
   * - ``u_group0``
     - N
     - r0 at (28.80, 2,308.32)
     - 3,072
   * - ``u_group1``
     - FN
     - m90 at (4,380.00, 2,308.32)
     - 3,072
   * - ``u_group2``
     - FS
     - m0 at (28.80, 1,219.68)
     - 3,072
   * - ``u_group3``
     - S
     - r180 at (4,380.00, 1,219.68)
     - 3,072

Every point is off the 5 nm grid in x only, by +1 nm (6,144 points) or -1 nm
(6,144 points). Every y is on the grid.

Cause
-----

The kit's cell ``RM_IHPSG13_1P_BLDRV``, the bit-line driver of the
single-port SRAMs, carries a Metal1 pin box (8/2, label ``VDD!``) from
x = 0.001 to 0.601 um and y = 3.900 to 4.500 um. The drawn Metal1 under it
starts at x = 0, so both x edges of the pin box are 1 nm off the grid. The
kit's copy of ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and the flow platform's
copy, which the partition's GDS merge reads, hold the same box.

The SRAM places this cell 256 times, every origin on the grid: 128 unmirrored,
whose box edges land 1 nm above a multiple of 5 nm, and 128 mirrored in x,
whose edges land 1 nm below one. The deck marks each vertex, so one SRAM gives
4 x 256 = 1,024 points, and 3 SRAMs in each of 4 partitions give 12,288.

One vertex traced through each placement:

.. list-table::
   :header-rows: 1

   * - Point in ``lbf_top`` (um)
     - Partition
     - In the partition (um)
     - In the SRAM at (990.24, 665.28) (um)
   * - (1,020.511, 3,007.200)
     - ``u_group0``
     - (991.711, 698.880)
     - (1.471, 33.600)
   * - (3,388.289, 3,007.200)
     - ``u_group1``
     - (991.711, 698.880)
     - (1.471, 33.600)
   * - (1,020.511, 520.800)
     - ``u_group2``
     - (991.711, 698.880)
     - (1.471, 33.600)
   * - (3,388.289, 520.800)
     - ``u_group3``
     - (991.711, 698.880)
     - (1.471, 33.600)

The SRAM point is the lower left corner of the pin box of a driver placed
unmirrored at (1.470, 29.700), that is 1.470 + 0.001 and 29.700 + 3.900 um.
In ``u_group1`` the point lands at 4,380.000 - 991.711 = 3,388.289 um. A
mirror about an axis on the grid turns the +1 nm into -1 nm and keeps the
count. The partition origins, the SRAM origins in the partition (990.24 um and
the others) and the partition outline of 1,780.80 x 1,191.12 um are all on the
grid.

The partition's own sign-off run does not see the box, because its checked
layout holds no SRAM cell (the kit's macros are black boxes there). At the top
the partition is a macro of the project's own and its layout is checked whole,
the SRAMs inside included. The top's two pending-table SRAMs are black boxes
and are not in the top's checked layout.

Partition f7
------------

f7's partition cell (``6_final.gds``) was placed in a test cell with each of the
four transforms above, every layer flattened, and tested on the 5 nm grid
with KLayout's ``grid_check``. Each placement gave 3,072 points on Metal1 pin
and none on any other layer. The kit's DRC deck, with only its offgrid table
(deep mode, front end, back end, pin, forbidden and angle rules off, one
thread, 340 s each), gave the same on two test layouts, one with ``u_group0``'s
r0 placement and one with ``u_group1``'s m90 placement:

::

   north_r0:   metal1_pin_Offgrid 1024, all in RM_IHPSG13_1P_256x64_c2_bm_bist
   north_m90:  metal1_pin_Offgrid 1024, all in RM_IHPSG13_1P_256x64_c2_bm_bist

In deep mode the deck reports the points once, in the SRAM cell. f7's new SRAM
positions change nothing, since the box lies inside the SRAM.

Remedy
------

The project's scripts hold no cause to fix. The top's floorplan already checks
every partition origin on 1.68 um in y and 0.48 um in x, both multiples of
5 nm. f4's abstract has a ``SIZE`` of 1,780.8 by 1,191.12 um, equal to its
die, and f7's die is the same. Two remedies lie outside the scripts:

- A kit release whose offgrid table leaves out the pin datatype, which carries
  no mask data, or whose bit-line driver draws the box at x = 0 to 0.600 um
  over its metal.
- A step after the partition's GDS merge that moves this one box 1 nm west onto
  its drawn metal. That alters the kit's SRAM layout in the delivered GDS,
  while sign-off takes a cell as right only where its layout is the kit's. It
  was not done.

The top's DRC item stays on the pending list with this cause.

Not checked
-----------

- Neither remedy was tried, and no sign-off run was made.
- The top has not been built on f7; the test cells stand in for it.
- The grid test was not kept as a project check, because it repeats a rule of
  the kit's deck that sign-off runs.
- The other single-port SRAM sizes of the kit were not read.
