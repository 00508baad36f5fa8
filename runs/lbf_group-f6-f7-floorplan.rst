Partition: macro placement, SRAM clocks and repair margins (runs f6 and f7)
==========================================================================

Run f5 met setup on the global route after its repair (-0.160 ns) and missed
it by 2.52 ns at sign-off. Runs f6r, f6 and f7 are the partition of the RTL
of commit c2b811b, with the flows of this record.

Cause
-----

f5's routed database (``6_final.def``) and sign-off's SPEF were read. The worst
path starts at ``u_store.refill_data[96]``, a ``sg13g2_sdfrbpq_1`` that drives
460 fF:

::

   1  460.5933  2.8945  2.2249  4.3048 ^ u_store.refill_data[96]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   6  478.8326  1.5099  1.8739  6.1787 ^ fanout7941/X (sg13g2_buf_2)
   ...
   1  319.1148  4.1339  3.0586 10.6522 ^ _43269_/Y (sg13g2_a22oi_1)
                                       -2.5193   slack (VIOLATED)

The flop sits at (1421, 648) um, just under the bottom SRAM of the stack,
and its only load, the repair buffer ``fanout7941``, at (1361, 829) um in the
80 um channel between the two fetched-burst SRAMs. The net spans 242 um and
is routed over 2.2 mm: down on Metal4, 650 um west on Metal5, up at x = 690
um and back east along the channel on Metal3. Metal4 cannot cross an SRAM and
the stack was flush with the east edge, so each channel was a dead end with
its mouth at x = 990 um, and the placer had put window flops into it. The
SRAM clock pins arrived 1.1 ns after the flops (the tree builder's delay
chains, the last stage into 463 fF), which cost the read path (5.15 ns clock
to output at slow) that time and left every SRAM input 0.25 ns short of the
SRAM's 0.98 ns hold time at sign-off.

Fixes
-----

- Floorplan ``row`` (``LBF_MACRO_PLAN``): the two fetched-burst SRAMs side by
  side on the north edge, the staging SRAM at y = 299 um in the middle, every
  pin edge facing open core. A hard blockage keeps the strip under each pin
  edge free while the placer runs, and the SRAM's port flops are moved into it
  afterwards (``place_post.tcl``). The centred stack (``stack``, run f6s)
  stopped in detailed placement (DPL-0010 on the bottom SRAM).
- Each SRAM clock pin gets a buffer of its own, fed from the register tree
  where the clock arrives ``LBF_MACRO_CLOCK_EARLY`` plus 0.15 ns before the
  flops' mean, and the delay chains are removed (``macro_clock.tcl``): 0.5 ns
  in f6, 0.9 ns in f7.
- A buffer at every port that meets logic directly (14, the scan ports
  among them), and a twin for each clock buffer over the fanout limit.
- Antenna repair on the global route keeps a 20% margin on the ratio and is
  followed by an incremental legalization.
- f7 only: timing-driven global placement, repairs with a fifth of the slew
  and capacitance limits left (``CAP_MARGIN``, ``SLEW_MARGIN``) and nets split
  at 800 um, scan chains that come back down their strip to the scan pins.

The fresh review of the new placement is in the Design review, section
Partition macro placement (rows M1 to M9), with the flight-line pictures
``runs/lbf_group_sram_nets_f5.png`` and ``runs/lbf_group_sram_nets_f6r.png``.

Results
-------

Flow figures, slow corner. f6r is f6 with the first version of the clock
taps, which picked by tree depth.

.. list-table::
   :header-rows: 1

   * - Stage
     - f5
     - f6r
     - f6
     - f7
   * - placed, after repair (ns)
     - -0.06
     - -0.80
     - -0.80
     - +0.06
   * - after the tree (ns)
     - -0.13
     - -0.40
     - -0.43
     - +0.01
   * - global route, before repair (ns)
     - -0.639
     - -1.202
     - -1.240
     - -0.736
   * - global route, after repair (ns)
     - -0.160
     - +0.004
     - -0.069
     - +0.021
   * - hold buffers on the global route
     - 339
     - 13
     - 15
     - 79
   * - global-route wire (m), overflow
     - 4.49, 0
     - 4.37, 0
     - 4.37, 0
     - 3.89, 0

Routing
-------

- f6: the first detailed route ended with no marker at its 9th iteration
  (about 50 minutes on 8 threads). The antenna round found 60 violations and
  put in 120 diodes, and its reroute went through all 64 iterations at 2
  Metal2 spacing markers (1 h 37 min for the stage), 1 antenna net left. The
  fill stage's ECO route then dropped the pin segment of ``clk`` (a Metal4
  stub from the port at x = 890.4 um up to y = 4.62 um), so the final report
  stopped on the SPEF (``STA-1670``, a net with an empty connection list).
  Lifting the non-default rules around that route did not help. The fill
  stage now keeps the wires of port nets under a rule aside and puts them
  back after its route.
- f7: the first detailed route ended with no marker after 57 minutes on 6
  threads. The antenna round found 39 violations and put in 63 diodes. Its
  reroute, now stopped at 20 iterations, ended at 2 markers in 14 minutes,
  and the reroute of the marked net from its guides ended at 4 markers (1 h 32
  min for the stage), 1 antenna net left:

  ::

     violation type: Metal Spacing
       srcs: net:g_window\[0\].u_window.s2_first\[9\] net:VDD
       bbox = (740.7400, 563.9150) - (740.8000, 564.2050) on Layer Metal2

  The supply shape is a Metal2 connector of the grid at x = 740.80 to 741.00
  um (y = 561.2 to 569.0 um), and run f5 stalled on the same kind of marker
  at x = 741.0 um (``net8831`` against ``VDD``). Why the router cannot keep
  clear of that connector there was not read further.

Sign-off of f7
--------------

``signoff run signoff/lbf_group.toml -D group_run=f7 -j 4`` (a whole run
beside the sign-off run of f6 and a CI run). It was ended after 4,426 s,
with the sign-off run of f6, before its drc and mutants checks reported.
The DRC decks that had finished (front, back, wells and the six extra decks)
wrote no marker. The checks that reported:

::

   fail setup/func/slow_1p08V_125C: -0.52035 ns (at least 0),
     g_last[1].window_copy[7]$_DFF_PN1_/Q to g_window[1].u_window.refill_claim[1]$_DFF_PN0_/D;
     24 of 12445 endpoints miss, by 3.416 ns in all
   fail output_setup/func/slow_1p08V_125C: -0.017626 ns, u_points.fidx_hit$_DFF_PN0_/Q to fidx_hit
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place16367/X 344.2 fF (at most 300)
   fail nets: 1 nets break an antenna rule: g_window[0].u_window.refill_data[68] on Metal2
     at fanout17782/A (ratio 255.02, at most 200.00)

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - f5 (checks of slack alone)
     - f7 (whole run)
   * - setup, slow, functional (ns)
     - -2.519, 69 endpoints
     - -0.520, 24 endpoints
   * - setup, typical and fast (ns)
     - +0.661, +0.869 (output ``fidx_hit``; register paths +0.927, +1.447)
     - +0.454, +0.718
   * - hold, slow / typical / fast (ns)
     - -0.247 / -0.222 / -0.211
     - +0.071 / +0.029 / +0.009
   * - slew, capacitance, fanout pins at slow
     - 98, 54, 2
     - 0, 1, 0
   * - open nets (parasitics)
     - 0
     - 0
   * - antenna nets
     - 6
     - 1
   * - LVS
     - not run
     - the comparison matches

The sign-off run of f6, the same floorplan with the SRAM clocks 0.5 ns
ahead and without f7's timing-driven placement and repair margins, read
-1.159 ns of setup on 92 endpoints (the word-pick register into the SRAM
address flop across the north edge), 100 slew and 14 capacitance pins at
slow, hold -0.011 ns at fast on 2 scan inputs and 1 antenna net (ratio
209). The flow's final report of f7 read -0.10 ns of setup with both
corners in one session. The worst paths are the refill claim from a window's copy of its
last index into its claim register, which the review named (M2), and the
sample path into the packer's slot registers.
