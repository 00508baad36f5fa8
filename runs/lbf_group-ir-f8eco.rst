Partition: static IR drop of f8eco over its limit
=================================================

The project's static IR script (target ``signoff-ir``, typical corner,
activity 0.2, feed points 151.2 um apart on every TopMetal1 strap, limit 1.5%
of 1.2 V) passed f4 and failed f7 and f8eco. The logs and voltage
files of f7 and f8eco were read, the script was run again on f8 and twice on
f8eco with the grid rebuilt in the session, and every instance's power of f7,
f8 and f8eco was dumped in the same setup. The new sessions called
``flow/signoff/ir_drop.tcl`` directly with the settings of ``signoff.mk``
and each run's own SPEF, on 1 thread. These are the script's figures, not
those of the sign-off command.

Cause
-----

The grid is the same in f7 and f8eco. Every supply shape and via lies where
it did, and only the 3,152 Metal2 connectors moved east by up to 0.47 um
onto their tracks, each still with one Via1 on each rail:

.. list-table::
   :header-rows: 1

   * - Shapes of f7 and f8eco (alike)
     - VDD
     - VSS
   * - stacks at strap crossings, Via1 / Via2 / Via3 (5 cuts each)
     - 1,535
     - 1,618
   * - Via4 vias (cuts), with the SRAM grid
     - 5,015 (49,435)
     - 5,290 (52,154)
   * - TopVia1 vias (cuts)
     - 2,093 (4,186)
     - 2,194 (4,388)
   * - Metal2 connectors, single-cut Via1 at each end
     - 1,546
     - 1,606
   * - rails without a stack at any crossing
     - 78 of 156
     - 78 of 157

With the connectors put back at f7's columns in the session, f8eco gives
VDD 2.151% and VSS 2.029%, so the move onto tracks is not the cause. The ECO
round is not the cause either, because f8 before it gives 2.145% and 2.030%.

The rise follows the load. With ``sg13g2_buf_1`` barred and the slew margin
at 40%, f8's repairs used stronger buffers. Buffer power went from 74.7 mW in
f7 (4,388 ``buf_1``, 1,713 ``buf_16``, 448 ``buf_8``) to 110.7 mW in f8eco
(no ``buf_1``, 1,920 ``buf_16``, 631 ``buf_8``), which covers the rise of
total power from 0.222 to 0.254 W. Some of them stand in rows where the
grid is weakest:

- VDD, row 111 above the staging macro (rail at y = 425.25 um). This rail is
  one of those without stacks, and it reaches the straps only through the
  0.2 um connectors. Rows 111 and 112 draw 4.7 mW between x = 966 and
  1268 um, against 0.9 mW in f7, and 4.2 mW of it is in 25 ``buf_16`` and
  ``buf_8``, most of them from the long-wire repair (``wire18353``,
  ``wire18339``, ``wire18328``). The connector east of the strap at
  x = 1117.2 um carries 0.84 mA, and the rail sits about 20 mV below its
  stacked neighbour at y = 432.81 um.
- VSS, rows 199 and 200 (rail at y = 761.67 um). The rail has stacks, but
  seven ``buf_8`` (``place14184``, ``place14199``, ``place14226``) draw
  1.2 mW between the straps at x = 1608.6 and 1684.2 um, where f7 had only
  fill. The drop builds along 37 um of Metal1 rail to the middle of the
  span, which also lies halfway between the strap's feed points at
  y = 685.44 and 836.64 um.

The analysis reads the layer values that the platform's RC setup leaves in
the database, in which Metal1 is 1.367 ohm/sq (3.1 ohm per um of rail),
Metal2 0.507 ohm/sq and a Via1 cut 2 ohm. One connector is then about
24 ohm, most of it the Metal2 wire, against under 2 ohm for a stack. The
number of cuts was never the limit.

::

   f7     VDD: worst drop 21.79 mV (1.816% of 1.20 V) at FILLER_106_2670 over 149045 pins
   f7     VSS: worst drop 13.73 mV (1.144% of 1.20 V) at FILLER_181_590 over 149042 pins
   f8eco  VDD: worst drop 25.67 mV (2.139% of 1.20 V) at wire18356 over 148341 pins
   f8eco  VSS: worst drop 24.37 mV (2.030% of 1.20 V) at FILLER_200_3412 over 148338 pins

f7's worst nodes also lay on rails without stacks (VDD at y = 410.13 um, a
stub east of the staging macro, and VSS at y = 693.63 um). f8eco has 385
VDD and 312 VSS pins over 15 mV, where f7 had 43 and none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Power (W)
     - VDD worst, where
     - VSS worst, where
   * - f4
     - 0.213
     - 10.37 mV, 0.864%
     - 13.98 mV, 1.165%
   * - f7
     - 0.222
     - 21.79 mV, 1.816%, (1287.6, 410.1)
     - 13.73 mV, 1.144%, (290.9, 693.6)
   * - f8
     - 0.254
     - 25.74 mV, 2.145%, (1006.0, 425.7)
     - 24.36 mV, 2.030%, (1645.4, 761.7)
   * - f8eco
     - 0.254
     - 25.67 mV, 2.139%, (1006.0, 425.7)
     - 24.37 mV, 2.030%, (1645.4, 761.7)
   * - f8eco, connectors at f7's columns
     - 0.254
     - 25.81 mV, 2.151%
     - 24.35 mV, 2.029%
   * - f8eco, connectors on both sides (estimate of the change)
     - 0.254
     - 22.71 mV, 1.892%, (1300.3, 372.3)
     - 22.84 mV, 1.903%, (1645.4, 761.7)

The two f8eco variants removed the run's connectors in the session
(``IR_EDIT``) and rebuilt them with ``lbf_repair_stacks``, of commit 8528f91
for f7's columns and of the change below for both sides. Rebuilt east only
with that change, the connectors match f8eco's 9,456 shapes exactly.

Proposed fix
------------

The change is drafted and estimated but not applied to the flow, because no
partition run has built it. It is kept as ``runs/lbf_group-ir-connectors.patch``
(``git diff`` of the grid scripts). ``lbf_repair_stacks`` would take the sides on
which it places connectors, and the partition would ask for both. The west connector stands on the first Metal2
track west of the strap, at least 0.6 um from its edge, and goes to the
nearest stacked rail, trying the one below first. Each rail
without stacks then has two 24 ohm paths at every crossing. A connector is
placed only where both of its vias land on a rail, at least 0.2 um from the
rail's end. The top keeps the east side alone. On f8eco's placement this
gives 6,304 connectors.

The change alone does not meet the limit. It takes row 111 from 25.7 to
21 mV at most, and VDD's worst node moves to the rail stub east of the
staging macro (x = 1286.4 to 1344.0 um at y = 372.33 um), which is fed from
one end and was already at 22.8 mV. VSS keeps its node on the stacked rail.
Both remaining sites need their strong buffers spread or a tap nearer to
them, and neither measure was tried.

Not run
-------

- The change is not in the flow, and no partition run has built it. It has
  not been through pdngen, the grid checks, routing, DRC, LVS or sign-off. The west connectors take
  one more Metal2 track beside every strap, over about half its length,
  and their effect on routing and pin access is unknown.
- The estimate places the west connectors into a routed database without
  checking them against its signal wires.
- The top level was not run. It calls the repair with the east side only,
  and the new rail check was not tried on its database.
- f4 was not analysed again. Its figures come from its log, and its voltage
  file was not kept.
- Not examined: how far the database's layer values stand from the
  extracted resistance of the rails. They set the absolute figures in every
  row above.
