Top: spine slices, the pending table at the east end, and routing (runs t7 and t8)
==================================================================================

Run t6 missed setup by 2.03 ns after the clock tree and overflowed in global
routing by 2,751 in the spine's west half. Runs t7 and t8 are the top of
commit 746739f with ``make route-top TOP_VIEWS=build/lbf_group/f4/views
NUM_CORES=8``, so the partition comes in through the routed hand-off views of
run f4.

Causes in t6
------------

The t6 clock-tree database was read with the flow's slow-corner libraries and
a placement estimate. Of 2,911 failing endpoints, the worst groups were:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - WNS (ns)
     - Where
   * - 257
     - -2.02
     - ``u_axi_w/m_data``: ``m_axi_wready`` through the W slice's enables,
       and a ``nand3_1`` of the slice's multiplexer that drove 0.16 pF
       across the arm
   * - 680
     - -1.63
     - ``u_axi_r`` capture flops: the input buffer of ``m_axi_rdata[104]``
       stood at (2,196, 1,056), 2.5 mm south of its pin
   * - 66
     - -1.63
     - ``u_axi_ar``: from the scheduler's issue register through its logic
       and 1.1 mm of wire into the AR slice
   * - 4
     - -1.57
     - partitions' ``rst_n`` from the core reset synchronizer in the south
       arm

::

   1    0.432    0.452    1.242   10.753 ^ m_axi_rdata[104] (in)
   1    0.152    0.959    1.066   11.819 ^ input1282/X (sg13g2_buf_1)

The flow buffers the ports just before global placement, and the placer
keeps cells of no group out of every fence. So the buffers of the north-edge
ports could not stay in the north arm's fence.

Fixes
-----

- RTL (746739f): a second two-entry slice on AW, W, AR and R in the spine,
  so every arm crossing is flop to flop.
- The pending-table macros moved to the spine's east end, 60 um from the
  core edge, with their output register in a small fence in the channel
  between them. The focal-sample pins keep 20 um clear of the macros' rows.
- The ports are buffered in the placement hook (``DONT_BUFFER_PORTS``), and
  each buffer at a north-edge or south-edge port joins its arm's fence
  (593 and 86 buffers).
- The north arm's fence covers the arm's northern half, and the core reset
  synchronizer stands in the spine fence.
- Every wire is held to 1,400 um before the setup repair. In t7 the focal
  samples of the west partitions crossed 3.5 mm to the east edge behind one
  buffer, with 3.5 ns of slew at the pin.
- t7 left 135 of overflow, all of it at the north edge between x 2,110 and
  2,220 um, where the pin placer had packed the 706 AXI pins into 110 um.
  t8 places those pins evenly over the arm's edge, channel by channel, on
  Metal2 and Metal4 in turn.

Results
-------

.. list-table::
   :header-rows: 1

   * - Slow corner
     - t6
     - t7
     - t8
   * - placed and repaired, WNS (ns)
     - -1.69
     - -0.51 (``fout_data``)
     - -0.63 (``fout_data``)
   * - placed, TNS (ns)
     - -1,458
     - -71.3
     - -106.5
   * - after the clock tree, WNS (ns)
     - -2.03
     - -0.82
     - -0.75
   * - hold after the clock tree (ns)
     - +0.05
     - +0.05
     - +0.05
   * - global-routing overflow
     - 2,751 (10 iterations)
     - 135 (20 iterations)
     - 0
   * - router markers at the end
     - 
     - 
     - 1

Region densities of the placed t7: the north arm's fence 0.355, the spine's
0.188, the south arm's 0.026 and the pending table's channel 0.154, with no
cell outside its fence. On the routed t8 the own utilization script reads
44.93% in the north arm, 26.59% in the spine, 19.16% in the pending channel
and 3.61% in the south arm.

Detailed routing
----------------

The first pass took 50 minutes to reach 3 to 4 markers at iteration 10 and
then ran all 64 iterations without clearing them. The antenna round put in
277 diodes and its pass ran another 64 iterations, ending with 4. Two of them
were a short between ``reg_ack`` and ``reg_clk`` at the south edge:

::

   violation type: Short
           srcs: net:reg_ack net:reg_clk
           bbox = (2234.3000, 0.3200) - (2234.5000, 0.5200) on Layer Metal2

The tree gives the ``reg_clk`` port net its double-spacing rule, and the pins
stand one track apart. The flow now lifts that rule from the clock port nets
ahead of detailed routing, after t8 had been routed. The nine diodes moved off
the supply connectors before fill were rerouted in a pass capped at eight
iterations, which left that one short.

Timing of the routed top
------------------------

``make timing-top``, extracted, partitions by their routed views of f4:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Hold failing endpoints
   * - slow
     - +0.051
     - -0.641
     - 46
   * - fast
     - +1.392
     - -0.261
     - 43

Every hold miss is on a pending-table SRAM input (``A_DIN``, ``B_ADDR``). The
macros' clock pins join the register tree after it is built and arrive at
4.93 ns at the slow corner, against 4.52 to 5.02 ns at the top's flops, and
no hold repair runs after routing. The flat timing across both levels with the
flow's SPEF (own script) reads setup -0.874 ns and hold -0.595 ns at slow in
the functional mode. Its check fails anyway, because 175 port drivers carry no
parasitics in the flow's SPEF.

Scan shift through the final netlists (``make scan-top GROUP_RUN=f4``)
passes: 8 chains of 3,659 to 3,664 flops, each through the top's segment and
the four partitions with its lockup latches, 29,284 scan flops in all.

Sign-off run
------------

``signoff run signoff/lbf_top.toml -D group_views=build/lbf_group/f4/views
-D group_results=... --out build/signoff/lbf_top.t8 -j 8``, without the kit's
extra rules. The DRC deck was still running when this record was written.

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
   * - pass
     - lock, design, size, bench, coverage, crossings, placement, power,
       grid, macros, corners, clocks, exceptions, constrained
   * - fail
     - structure (103 constant AXI fields and 10 unread response bits, now
       listed; ``--only structure`` then passes), sdc (scan ports without a
       functional budget, now given), equiv and rtl (32 partition scan
       inputs that scan stitching rewires, 1 undecided register), antenna
       (8 nets), parasitics and electrical (53 slew, 17 capacitance), ir (its
       drop is 1.40% on VDD, but a stale pending row failed)
   * - open
     - gatesim, mutants, routing, slack, lvs

::

   fail opens: 2 of 43387 signal nets open: clknet_1_0_2_clk_regs ..., clknet_2_0_3_clk_regs ...
   fail setup/func/slow_1p08V_125C: -1.0561 ns (at least 0), u_write_arb/grant_q[1]$_DFFE_PN0P_/Q to u_pipe_w/m_data[223]$_DFFE_PN0P_/D; 1257 of 12082 endpoints miss
   fail hold/shift/slow_1p08V_125C: -2.5715 ns (at least 0), u_reg_block/xfer_req$_DFFE_PN0P_/Q to u_reg_core/u_req_sync/meta$_DFF_PN0_/D

The two open clock nets carry the tree's rule and were rerouted in the
antenna round with the rules lifted, as the partition's one open clock net
of f4 was. Sign-off's own extraction reads setup 1.1 ns worse than the flow's
at the slow corner, on the write arbiter's grant into the spine W slice, and
it finds no functional hold miss where the flow's extraction found 46 at the
pending-table SRAM inputs. The own flat timing, clock, rule and IR scripts
(``make signoff-scripts GROUP_RUN=f4``) read: flat clock skew 0.973 ns at
slow (0.519 ns fast), insertion at most 3.97 ns; rule report 0 reserved-track
shapes, 40 trunk segments off Metal4 and Metal5, 10 padding faults; IR drop
1.40% on VDD and 0.92% on VSS.

Not done
--------

- No ECO after routing: the setup miss at sign-off, the shift-mode hold
  misses, the two open clock nets, the short at the ``reg_clk`` pin and 8
  antenna nets remain.
- The top is built on the partition of f4, whose own misses stand.
