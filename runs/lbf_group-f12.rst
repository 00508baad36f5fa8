Partition f12 and its ECO rounds on the store-slot RTL, and why the top was not merged
=====================================================================================

Run f12 is the partition of RTL 04c3b2e (``runs/rtl-store-slots.rst``) from
synthesis to GDS with the flow of that commit, at 8 threads throughout
(``make final-group GROUP_RUN=f12 NUM_CORES=8``, 80 minutes). Its two ECO
rounds are ``make eco-final-group SIGNOFF_GROUP_FLOW=f12
SIGNOFF_GROUP_FIRST=f12eco1 SIGNOFF_GROUP_RUN=f12eco NUM_CORES=8`` (76
minutes with the sign-off extraction that the first round reads).

Flow run f12
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - f10 (RTL 078ed44)
     - f12 (RTL 04c3b2e)
   * - cells after synthesis, ABC buffers removed
     - 36,909
     - 43,094
   * - utilization after the clock tree
     - 55%
     - 59%
   * - setup after the clock tree (flow, ns)
     - -2.03
     - -2.27
   * - detailed route, violations after iterations 0 and 1
     - 22,745 and 8,526
     - 31,428 and 13,030
   * - routing stage (route and three antenna passes)
     - 32 minutes (f11)
     - 47 minutes, 0 violations, 0 antenna nets

The fill stage found two nets open after its route and routed them again::

   open_check_1.spef: 60179 nets read, 2 with pins apart
   Nets routed again: delaynet_41_clk clknet_1_0_2_clk_regs
   open_check_2.spef: 60179 nets read, 0 with pins apart

The flow's final report (slow and fast corners in one session) read setup
-0.47 ns at ``fidx_hit`` and 274 hold endpoints, and 60% utilization.

ECO rounds
----------

::

   f12eco1 start:     slow setup -0.891 hold -0.068, fast setup 0.464 hold -0.100
   f12eco1 extracted: slow setup -0.374 hold  0.140, fast setup 0.532 hold  0.001
   f12eco  extracted: slow setup -0.243 hold  0.139, fast setup 0.516 hold  0.016

Both routes ended at 0 markers. After the first round's repair one endpoint
was left, the output port ``fidx_hit``. Its register already launches one
clock buffer early (``lbf_early_port_registers``) and drives the pin through
four repeaters, 0.78 ns over about 1 mm, while the path into the register
has only +0.18 ns, so neither moving the register nor its clock closes the
pair. The register sits 155 um further from the pin than on f11eco2 (x 720.0
against 875.0 um), in a partition with 17% more cells. This is the hit
loop's margin of the Design review (M12) again.

Own checks on f12eco: utilization 60.49% against 52% (``make
signoff-utilization``); rule report ``RESULT reserved 0 trunk_rule 0
trunk_layer 103 trunk_width 0 trunk_spacing 0 padding 0`` (``make
signoff-rules``). IR drop, the input diode join and the stricter antenna
check were not run on f12eco.

Top not merged
--------------

``make merge-top TOP_MERGE_FROM=build/lbf_top_t12eco
TOP_MERGE_VIEWS=build/views/lbf_group_top_f11eco2 TOP_MERGE_RUN=t13
GROUP_RUN=f12eco`` (the routed top t12eco with f12eco's layout and views)
stopped on its abstract check::

   merge-top: the abstract in build/views/lbf_group_top differs from build/views/lbf_group_top_f11eco2 beyond its ANTENNA lines:
   17c17
   <         RECT  296.06 0 296.26 0.72 ;
   ---
   >         RECT  294.14 0 294.34 0.72 ;

About half of the abstract's lines differ: ``flow/lbf_group/pins.tcl`` gives
each group of pins a region of the south edge, and the pin placer orders the
pins within it by the placement, so every new partition layout moves its
pins by a few tracks. The top therefore needs its partition nets routed again
to the new pins, which is a top layout of its own and was not started. The
top stays t12eco on f11eco2 (RTL 078ed44). Fixing the pins of the partition
to those of the routed top, from the abstract that the top was built on, is
the change that lets a later partition layout merge without a new top.
