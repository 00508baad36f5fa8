Top: buffers at the partition outputs and no buf_1 in repairs (run t9)
=====================================================================

Run t8 placed the top at -0.63 ns of setup (slow corner, 5% OCV, 0.23 ns of
uncertainty), against the bound of -0.38 ns (5% of the period). Run t9 is
the top of the RTL of commit c2b811b with ``make place-top
TOP_VIEWS=build/lbf_group/f4/views NUM_CORES=4``, then the flow's ``cts``
and ``grt`` stages, so the partition comes in through the routed hand-off
views of run f4 as in t8.

Causes in t8
------------

t8's placed and repaired database (``3_5_place_dp.odb``) was read with the
slow libraries and the placement estimate. Of 558 failing endpoints, the
worst groups were:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - WNS (ns)
     - Where
   * - 185
     - -0.605
     - ``fout_data``: the west partitions' focal-sample pins drove 0.2 pF of
       top wire to the first buffer
   * - 2
     - -0.513
     - ``u_group1/rst_n`` and ``u_group3/rst_n``: the core reset through a
       fan-out tree with ``sg13g2_buf_1`` stages (one of 0.656 ns)
   * - 12
     - -0.435
     - ``u_reg_core/stall_cycles_q``: the counter's carry chain
   * - 39
     - -0.390
     - ``u_pipe_w/m_data``: the write arbiter's grant through six
       ``sg13g2_buf_1`` fan-out stages of 0.3 to 0.5 ns

The partition's timing view charges the load on an output pin to the
partition's own output driver (``report_dcalc`` on ``u_group0``)::

   clk ^ -> fout_data[90] ^
   Pi model C2=0.116 Rpi=1.817 C1=0.093, Ceff=0.196
   Table value = 4.076

The same arc gives 3.207 ns at 1 fF. The setup repair added buffers along
the wire but none at the pin, and left the fan-out trees of ``sg13g2_buf_1``
that the electrical repair had built.

Fixes
-----

- ``flow/lbf_top/place_resize_pre.tcl`` (hook ahead of the electrical
  repair): each partition output pin whose net reaches more than 60 um from
  the pin gets an ``sg13g2_buf_8`` 4 um outside the partition's edge in front
  of the pin. 1,677 pins were buffered, 23 kept their nearby loads.
- ``flow/common/repair_cells.tcl``: the repairs at placement, after the
  tree and after global routing start from ``sg13g2_buf_2``. Synthesis is
  unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Slow corner
     - t8
     - t9
   * - buffers from the electrical repair at placement
     - 7,256 in 2,205 nets
     - 6,497 in 1,684 nets
   * - placed and repaired, WNS (ns)
     - -0.63 (``fout_data``)
     - -0.32 (``u_axi_w/m_data``)
   * - placed, TNS (ns)
     - -106.5
     - -4.96
   * - placed, failing endpoints (flow's repair)
     - 558
     - 59
   * - after the clock tree and its repair, WNS (ns)
     - -0.75
     - -0.75 (``u_group1/fidx_delay``), TNS -120.0
   * - hold after the clock tree (ns)
     - +0.05
     - +0.05
   * - global-routing overflow
     - 0
     - 0
   * - at global routing, global-route parasitics, WNS (ns)
     - not read
     - -0.386 (``u_axi_w/m_data``, 256 endpoints), 329 failing endpoints

A reading of the placed t9 in an own session (``3_5_place_dp.odb``, placement estimate):
36 endpoints in ``u_axi_w/m_data`` at -0.300 ns, 15 ``fout_data`` at
-0.114 ns, one scheduler endpoint at -0.010 ns; the partitions' ``rst_n``
pins pass.

After the tree the worst paths are the focal indices from the west edge into
the east partitions (35 endpoints of ``u_group1``, 25 of ``u_group3``): the
input budget counts from the mean clock arrival at the top's registers
(4.68 ns on that path), while the tree reaches ``u_group1/clk`` at 2.29 ns,
and the last trunk stage drives 0.6 pF to the two east partitions with
1.29 ns of slew in the placement estimate. With the global route's
parasitics these paths pass, and the W slice's capture flops
(``u_axi_w/m_data``) at -0.386 ns are the worst.

Detailed routing of t9 (the flow's ``finish`` target, 4 threads, with the
partition's views of f4) ended its first pass with no marker at its 5th
iteration (6,371 s, a pause included). The antenna round that follows put
in its diodes and went from 2,941 markers to 2 and stayed there through its
43rd iteration when this record was written; the run ends with the session,
before fill and GDS. t9 has no sign-off run; its routing and sign-off are the next step for the top.
