Integration notes
=================

Zaurak-LBF is delivered as one hard block, ``lbf_top``, which contains four
placed copies of the hardened partition ``lbf_group``. The chip sees only the
top's ports. Their meaning and timing are given in the Interface
specification, and the design itself in the Design plan. These notes give
what the engineer who places the block in the chip needs. The views are
built by ``make views`` from the partition run f8eco and the top run t11eco8
(``build/views``, agreement check passed on both levels); figures come from
that build unless a row names another run (the earlier build of f4eco and
t8eco is in the run record "Hand-off views of f4eco and t8eco"). The state of
sign-off is given under Open items.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Block
     - Outline (um)
     - Area
     - Signal pins
     - Supply pins
   * - ``lbf_top``
     - 4,408.80 x 3,528.00, origin at the lower left corner
     - 15.554 mm2
     - 2,204
     - ``VDD``, ``VSS`` on TopMetal1
   * - ``lbf_group``
     - 1,831.20 x 1,224.72
     - 2.243 mm2
     - 978, all on the south edge on Metal2 and Metal4
     - ``VDD``, ``VSS`` on TopMetal1

The chip must place ``lbf_top`` with its origin on a multiple of 1.68 um in y,
so that the reserved Metal5 tracks below line up with the chip's. The height
is 2,100 x 1.68 um, so the block may also be mirrored in x.

Every signal pin sits on the block edge and is 0.2 um wide. Budgets are the
delay allowed outside the block, counted from the mean clock arrival at the
block's registers, in the functional mode. The minimum delay outside is 0 ns
for every port, which the block's hold repair assumes.

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 12 32

   * - Ports
     - Pins
     - Edge, layer, span (um)
     - Clock
     - Budget outside (ns)
   * - ``m_axi_*`` (AXI4 master)
     - 706
     - north, Metal2 and Metal4 in turn, x 1,824 to 2,584, by channel W, AW,
       B, AR, R from west to east
     - ``clk``
     - 4.9 in, 4.9 out
   * - ``smp<g>_valid``, ``smp<g>_data``, ``smp<g>_ready``
     - 392
     - west, Metal3, y 1,301 to 2,221
     - ``clk``
     - 3.0 in, 3.0 out
   * - ``fidx<g>_valid``, ``fidx<g>_delay``, ``fidx<g>_ready``
     - 552
     - west, Metal3, y 1,220 to 2,308
     - ``clk``
     - 3.4 in, 3.4 out
   * - ``fout_valid``, ``fout_data``
     - 449
     - east, Metal3, y 1,483 to 2,045
     - ``clk``
     - 3.8 out
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - 83
     - south, Metal2, x 2,194 to 2,234
     - ``reg_clk``
     - 12.0 in, 12.0 out
   * - ``clk``, ``reg_clk``
     - 2
     - south, Metal2, x 1,813.3 and 2,233.8
     - 
     - see Clocks
   * - ``rst_n``, ``reg_rst_n``
     - 2
     - south, Metal2, x 2,225.2 and 2,206.5
     - none
     - asynchronous, see Resets
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18
     - south, Metal2, x 1,809 to 1,818
     - ``clk``
     - 2.0 in, 2.0 out functional, 10.0 in and out in shift

The west edge carries 944 Metal3 pins in about 1,090 um, one on almost every
other track, so the chip's sample and index buses need their channel to reach
it on Metal3. Ten inputs drive nothing inside (``m_axi_bid`` and bit 0 of
``m_axi_bresp`` and ``m_axi_rresp``), and their antenna gate area is 0.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional
     - Scan shift
     - Notes
   * - ``clk``
     - 133 MHz
     - 20 MHz
     - core and AXI clock
   * - ``reg_clk``
     - 33 MHz
     - 20 MHz
     - register port only, asynchronous to ``clk``

Insertion delay from the clock pin to the registers, as written in each
Liberty view's clock-tree paths (no OCV derate; earliest to latest register,
rise and fall):

.. list-table::
   :header-rows: 1

   * - View
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``lbf_top``, ``clk``, to the top's and the partitions' flops and SRAMs
     - 2.09 to 3.78
     - 1.46 to 2.55
     - 1.11 to 1.82
   * - ``lbf_top``, ``reg_clk``
     - 0.55 to 0.64
     - 0.37 to 0.44
     - 0.27 to 0.32
   * - ``lbf_group``, ``clk`` (for the top only)
     - 0.77 to 1.98
     - 0.54 to 1.37
     - 0.40 to 1.01

The earliest sinks are SRAM clock pins, which both levels tap ahead of their
flops by design; the latest are the top's AXI slice registers, which take
their clock three to six buffers later so that the ready inputs' paths fit
(useful skew, run record "Top: sign-off of t11 and ECO rounds on it"). The
project's flat clock script on t11eco8 reads 2.244 to 3.910 ns at slow and
1.150 to 1.952 ns at fast with 5% OCV. The top's tree reached the four
partition clock pins at 1.09 to 1.27 ns at slow and 0.63 to 0.76 ns at fast
on t8eco; that figure was not read again.

The chip's tree ends at the block's ``clk`` and ``reg_clk`` pins and must
treat each as a sink with the insertion above. The port budgets count from
the mean arrival at the block's registers, so the chip's registers that talk
to the AXI, sample, index and output ports should be clocked about 3.2 ns
(slow) after the block's ``clk`` pin, and the register master's about 0.6 ns
after ``reg_clk``. The two clocks need no balancing against each other in the
functional mode. In shift both come from one tester source, and the shift
constraints time them together.

The top's ``clk`` view was written by the project's own step. The timing
model tool gives the latest register as a partition pin without that
partition's own tree (0.73 ns at fast against 1.90 ns), so the clock-tree
paths are measured again with the partitions' internal latency and written
into the view.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Active
     - Minimum length
     - Scan shift
   * - ``rst_n``
     - low
     - 200 ns, and at least 24 ``clk`` and 6 ``reg_clk`` cycles, with both
       clocks running
     - held high
   * - ``reg_rst_n``
     - low
     - the same
     - held high

Both resets may be asserted and released asynchronously. The release goes
through a two-flop synchronizer in each domain, and each domain also sees the
other's reset, which is why the minimum length counts cycles of both clocks
(Design plan, section Minimum reset length). The chip should bring the block
up in this order:

1. Start both clocks.
2. Assert ``rst_n`` together with the memory controller's reset, and
   ``reg_rst_n``.
3. Hold both for the minimum length. The releases of ``rst_n``,
   ``reg_rst_n`` and the controller's reset may come in any order.
4. Write ``BASE_ADDR``, ``ACQ_SAMPLES`` and ``ACQ_POINTS``, then set
   ``CTRL.ENABLE``. Samples and focal indices are taken only from then on, and
   the block starts no AXI transfer before it, so the controller must be out
   of reset by then.

A reset of either domain alone is allowed at any time and follows the same
minimum length. ``rst_n`` must never be asserted without the memory
controller's reset, because the block gives no guarantee for an AXI transfer
cut on one side. ``scan_en`` and ``test_mode`` are tied to 0 in functional
use.

Memory controller
-----------------

The block is an AXI4 master with 256-bit data, 32-bit addresses and 8-bit IDs.
The controller must:

- reset together with ``rst_n``
- return the beats of one read burst together, since read data interleaving
  is not accepted. Bursts of different IDs may return in any order.
- return write responses in issue order, as every write uses ID 0
- accept write bursts at their average rate of one two-beat burst every 8
  cycles, and return write responses within 128 cycles on average, which
  16 outstanding writes need at that rate
- accept ``m_axi_rready`` held low, which the block does while the group that
  the next beat goes to cannot take it

Writes use a quarter of the port's peak (8 bytes a cycle) in the
full-aperture workload, and reads 8 to 12 bytes a cycle: each group asks for
each block once, but a burst also reads the parts of the groups between the
lowest and the highest group that ask. The two 512 KB
buffers take 1 MB from ``BASE_ADDR``, and no burst crosses a 4 KB boundary. The block's AXI flops sit at its north
edge.

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``.

1. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``.
2. It holds all four until ``reg_ack`` is high. For a read, ``reg_rdata`` is
   valid while ``reg_ack`` is high.
3. It lowers ``reg_req`` and waits for ``reg_ack`` to fall before the next
   request.

An access takes a few cycles of both clocks. The port does not acknowledge
while either domain is in reset, and a write interrupted by ``reg_rst_n`` must
be repeated after the reset.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are the block's TopMetal1 straps. They run north to south,
2.2 um wide, 58 of each net, from y 26.9 to 3,502.0 um. Their left edges are
at:

- ``VSS``: x = 48.7 + 75.6 k um, k = 0 to 57
- ``VDD``: x = 86.5 + 75.6 k um, k = 0 to 56, and one more at x = 4,341.48 um

The chip's grid lands on these straps from above, with TopMetal2 straps
running east to west over the block and TopVia2 onto every TopMetal1 strap
they cross. The block's abstract gives every strap as a pin. TopMetal1 holds
nothing else in the block.

The block's static IR budget is 3% of 1.2 V (36 mV) per rail from the
straps down, 1.5% for the partition and 1.5% for the top, since the two add.
The chip's grid must hold the straps at 1.2 V within the chip's own budget,
which comes on top of the block's 3%.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD drop
     - VSS rise
     - Run
   * - partition
     - 2.139%
     - 2.030%
     - f8eco, own script (over its 1.5%); sign-off ``ir`` passes on f8eco
   * - top
     - 0.935%
     - 0.876%
     - t11eco8, own script; sign-off ``ir`` passes on t11eco8
   * - sum
     - 3.074%
     - 2.906%
     - 

The sum is over the block's 3% on VDD by 0.074 points, all of it from the
partition's rails without via stacks (run record "Partition: static IR
drop of f8eco over its limit"); nothing of the 3% is left as a share for the chip.

Routing over the block
----------------------

- Metal1 to Metal4 are obstructed over the whole outline. The pins are reached
  from outside the edge.
- On Metal5 the tracks at y = 1.68 k um from the block's origin (k = 0 to
  2,100, one in four of the 0.42 um tracks) are kept free over the whole
  block for chip routing. No Metal5 shape of the block lies within 0.31 um of
  their centres, and the abstract obstructs Metal5 in strips from 0.31 to
  1.37 um above each of them. The chip's router must see Metal5 tracks at
  these y positions.
- TopMetal1 is open between the straps.
- TopMetal2 is not used in the block and is left to the chip, which then
  meets the kit's TM2.bR spacing over the block.
- The block needs no halo of its own beyond its outline. Its layout has no
  metal fill, and fill inside the outline is an open item. Any fill over the
  block must keep off the reserved Metal5 tracks.

Scan
----

There are 8 chains. Chain ``k`` runs from ``scan_in[k]`` through the top's
segment ``k``, then through chain ``k`` of ``u_group0`` to ``u_group3``, to
``scan_out[k]``, with a lockup latch at each join (33 in all). The chains hold
3,659 to 3,664 flops each, 29,284 in all (runs t8 and f4). The register-domain
flops form their own segment of chain 7.

The chip's test controller connects ``scan_in[7:0]``, ``scan_out[7:0]``,
``scan_en`` and ``test_mode`` on the south edge. In shift, ``scan_en`` and
``test_mode`` are 1, both resets are held high, and ``clk`` and ``reg_clk``
run at 20 MHz from one source. ``test_mode`` forces the clock gates on and
takes the resets straight from their pins.

Views
-----

``make views`` builds both levels' views from the final routed and filled
databases, one corner an OpenROAD session, into ``build/views/lbf_top`` and
``build/views/lbf_group``, and runs their check. ``make signoff`` runs it
after the top's final stage. Each folder's ``sources.txt`` names the run and
the database.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Carries
   * - ``<block>.gds``
     - the final layout; the top's holds the partition's layout, merged by the
       top flow, and the pending-table SRAMs
   * - ``<block>.lef``
     - outline, signal pins with ``ANTENNAGATEAREA`` on inputs (gate area of
       the cells each drives inside) and ``ANTENNADIFFAREA`` on outputs
       (diffusion of the driver, and of diodes on inputs), supply pins with
       every TopMetal1 strap, obstructions on Metal1 to Metal5 with the
       reserved tracks open, nothing on TopMetal1 or TopMetal2
   * - ``<block>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C (SRAMs at -55 C),
       from the routed layout's parasitics with propagated clocks; clock-tree
       paths with the insertion above; area equal to the outline; ``VDD`` and
       ``VSS`` as supply pins on the corner's voltage
   * - ``<block>.v``
     - the final netlist, without physical cells
   * - ``<block>.pg.v``
     - the netlist with supplies and every cell, as LVS needs it
   * - ``<block>.spef``
     - the flow's extraction of the routed layout. The kit's extraction rules
       carry one corner, so this one file serves every timing corner.
   * - ``constraints/<block>_func.sdc``, ``_shift.sdc``
     - the constraints by mode. The partition's also read ``lbf_group.sdc``,
       the flow's constraints, from which its timing views were written. They
       take their port budgets from the sign-off's mean-arrival procedure
       (``at_mean_arrival``), which the chip's timer must provide.
   * - ``<block>.limits.toml``
     - the locked limits of the level

The top's timing views time the partitions by the views that the top's flow
ran on. They are written in the functional mode with ``scan_en`` left free,
as in the flow, so the scan pins keep their arcs.

The check (``make check-views``) passes only on its own closing line. It
reads every view and fails when:

- the LEF, the three Liberty views, both netlists, the SPEF and the GDS
  labels do not hold the same pins, or a pin's direction differs
- the LEF outline differs from the GDS boundary, or a Liberty area from the
  outline
- a signal pin is off its specified edge or layer, a supply pin is off
  TopMetal1, an input lacks its gate area (0 only for an input the netlist
  connects to nothing), or an output its diffusion area
- an obstruction covers a reserved Metal5 track, a layer from Metal1 to
  Metal4 has no obstruction, or the Metal5 strips leave part of the rest open
- a Metal5 shape of the layout lies on a reserved track, a TopMetal1 shape
  lies outside the supply pins, or any TopMetal2 is present
- a clock pin lacks its clock-tree paths, or the partition cell in the top's
  layout differs from the partition's GDS in its count of shapes on any layer
  or of instances

``make check-views-cases`` shows it rejecting the kept bad case, which drops
a pin from the abstract, obstructs the first reserved track and puts the cells'
area in the slow view.

Open items
----------

- The partition signs off: run f8eco gives ``SIGNOFF PASS`` in a whole
  sign-off run (setup +0.070 ns at slow, hold +0.040 ns at fast, no
  electrical or antenna miss, DRC and LVS clean), and ``signoff run
  --release`` passes on it.
- The top signs off: run t11eco8 gives ``SIGNOFF PASS lbf_top: 30
  passed`` (setup +0.017 ns at slow, hold +0.048 ns at fast, port skew
  0.373 ns against 0.5 ns, no electrical or antenna miss, DRC and LVS
  clean), recorded in ``runs/signoff.csv``. Its setup margin is thin: the
  ready inputs meet their budget only with the useful skew on the AXI slice
  registers. ``signoff run --release`` passes on it as on the partition
  (``SIGNOFF PASS lbf_top: 31 passed``, run lbf_top.release).
- The AXI ready inputs (``m_axi_awready``, ``m_axi_wready``,
  ``m_axi_arready``) are the tightest ports. Their 4.9 ns input budget leaves
  about 2 ns to the slice registers, which the ready reaches through a
  fan-out of up to 520 gate inputs. The chip should drive them from a
  register close to the block's north edge.
- The partition's focal ports now carry 5.6 ns (``fidx_delay``, in) and
  5.8 ns (``fout``, out) of the period outside, the specification's budgets
  plus the top wire measured in t10 and t8eco, and their registers stand at
  the pins.
- Static IR drop by the project's own script, with the chip's grid feeding
  each TopMetal1 strap every 151.2 um: 2.139% (VDD) and 2.030% (VSS) on the
  partition f8eco against the 1.5% target; the sign-off's ir check passes.
  The drop sits on rails without via stacks under strong repair buffers.
- Clock spread: the top's ``clk`` view spans 1.69 ns at slow against the
  0.7 ns skew target, and the project's flat clock script reads a skew of
  1.430 ns at slow and 0.681 ns at fast on t11eco8: the SRAM clock pins
  are tapped early by design, the AXI slice registers are clocked late for
  the ready inputs, and each partition spreads its own flops by about
  0.7 ns. Sign-off's clocks check passes (port skew 0.373 ns at slow).
- Antennas across the partition edge: the kit's antenna deck, run on the
  top's merged GDS with a diode counted only from the layer at which it
  joins, reads 55 nets over 220 (worst 386.9) on t11eco8, every one a
  partition input into a hold delay cell, where the sign-off command, which
  sees the partitions through their abstracts, reads none. The delivered GDS
  carries them until a partition run with diodes at its inputs. Runs f8dio
  and f8pin give every signal input of the partition a diode of its own and
  sign off at the partition; their abstracts carry the diodes' area as
  ``ANTENNADIFFAREA`` on every input. The top with f8pin's layout merged
  (t11pin) reads 11 nets over 220 (worst 324.0) under the stricter check,
  against t11eco8's 55, and gives ``SIGNOFF PASS lbf_top: 31 passed``. With
  the late diodes moved onto their pins (f8join2, which does not sign off:
  its ``clk`` port is open), the check reads 2 nets over 220 on one input.
  The views stay those of f8eco and t11eco8 until the stricter check passes.
- Antennas at the top's own inputs: the top gives its inputs no diode. The
  project's input diode join check, run on t11eco8's routed database, finds
  1,255 of the 1,280 signal inputs with gates and no diode (the other 25: 15
  with a diode that an antenna repair set, 10 that drive nothing). The
  abstract gives each input the gate area behind it (``ANTENNAGATEAREA``)
  and nothing of the top's wiring from the pin to those gates, so the chip's
  antenna repair cannot see the sum of both sides: give each input a diode
  beside its pin on the chip's side, joined on the pin's layer (Metal3 on
  the west and east edges, Metal2 on the south, Metal2 or Metal4 on the
  north) before the chip's wire climbs.
- The layout has no metal fill (see Routing over the block).
- Mutants: 26 of 30 caught at the top, 26 of 30 at the partition.
