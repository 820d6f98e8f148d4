========================================
003 First routed pass and its sign-off
========================================

The placement of the RTL at commit c93f59f was taken through the clock tree,
routing and finishing (run route1), and the sign-off command ran its timing
and layout groups on the result. This is the first full pass. DRC, LVS,
gate-level simulation and the equivalence checks of the final netlist were not
run on it.

Clock tree
==========

The first tree hung each SRAM clock pin straight on the nearest leaf. The pin
is 25 fF at the macro's top corner, so the macros were clocked 40 to 290 ps
after their registers and hold repair added 9,156 buffers. Each SRAM then got
its own buffer from the net two levels above the leaves, which put the macro
clocks 3 to 15 ps ahead of the registers' mean, inside the 30 ps that the
specification allows. Synthesis had tied the test enable of 2,215 inferred
clock gates low. The clock-tree stage connects them to ``scan_en`` through a
buffer tree.

.. list-table::
   :header-rows: 1

   * - Tree
     - SRAM clock (ps, SS)
     - Register mean (ps, SS)
     - Hold buffers
     - WNS after tree (ps)
   * - leaf taps
     - 500 to 748
     - 460
     - 9,156
     - -99.5
   * - two levels up
     - 446.5 to 458.3
     - 461.6
     - about 6,030 after routing
     - +12.6

Sign-off lines
==============

From ``signoff run signoff/owr.toml --only timing`` and ``--only layout``::

  PASS  slack        63 of 63 items passed
  PASS  clocks       33 of 33 items passed
  FAIL  sdc          28 of 34 items passed
  FAIL  routing      rules/Metal_Spacing/M4: 1 ... inst:u_tmpl.g_bank[0].u_bank.u_macro at 154.678 86.184 um
  FAIL  ir           drop/VDD: 3.4708 % (at most 2.4), 21.9 mV at clkbuf_leaf_26__016941_ (81.702, 38.61)
                     drop/VSS: 3.3435 %, 21.1 mV at (31.698, 15.12)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner (SS)
     - +28.6 ps
   * - hold slack, worst (FF)
     - +7.8 ps
   * - clock skew within clk
     - 38.8 ps
   * - port skew
     - 14.1 ps
   * - clock slew
     - 24.9 ps
   * - placed cells, with taps and end caps
     - 76,153
   * - utilization (cells, taps and macros over the core)
     - 56.0%
   * - power (SRAMs estimated at 62.7 mW)
     - 82.65 mW
   * - router markers
     - 1

Diagnosis and fixes
===================

The sdc items are the ports that the locked limits budget in some modes only
(scan ports in shift, stream and AXI ports in func and bist). The constrained
check needs a delay on every port in every mode, so the constraints keep one
and the items stand in the pending list.

The router marker is the offset store's ``rd_out[0]`` pin, 48 nm above the
store's bottom edge, abutting T0's obstruction. Two router seeds gave the same
marker. A trial with the store two rows (0.54 um) higher routed with no marker,
and the floorplan now places it there.

The drop is worst at clock buffers in the channels between the SRAMs and in
the south-west corner, far from the checkerboard bumps. The grid is being
reworked; until then the ir item is open.
