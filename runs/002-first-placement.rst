=====================
002 First placement
=====================

The syn2 netlist was taken through floorplan, scan flop swap, taps and power
grid, global placement with scan stitching and detailed placement (run place1,
RTL commit d2cc3a3).

The floorplan script sizes the die for 54% utilization as the specification
defines it (standard cells, taps and macros over the core) and came to
315.36 x 157.68 um, measured at 54.1%. It holds 76,131 components: 6,392 taps
and end caps, 14,949 scan flip-flops, 2,163 clock gates, 2,266 tie cells and
the 11 macros, so 69,739 placed logic cells against the plan's 50,000.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS at SS (ps)
     - TNS (ps)
   * - global placement, no repair
     - -58 to -136
     - 
   * - after repair_timing -setup at the first legalization
     - +21.4
     - 0

The misses before repair were in the lanes: the frame's grain parameters fan
out to every lane, and a full-adder ripple in the index stage. Repair met them
with 18.6% of the cells in LVT. The worst path after repair runs from a lane's
vertical blend stage into its sum (+25 ps).

The floorplan check failed on one rule, the scan chain lengths. With 13,312
scan flops on clk and 1,102 on pclk, fourteen clk chains of about 951 and two
pclk chains of 551 cannot lie within 10% of each other. The split of 14 and 2
gives the shortest longest chain, so it was kept and the miss is listed.

Two faults showed up later on this netlist and were fixed in the back end:
2,019 inferred clock gates had their test enable tied low instead of driven by
scan_en, and the offset store stood flush on the top edge of T0, which left one
M4 spacing marker at its rd_out[0] pin after detailed routing.
