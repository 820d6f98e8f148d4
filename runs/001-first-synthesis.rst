==========================================
001 First synthesis and the choice of LANES
==========================================

The whole RTL was synthesized at LANES = 4, the smallest count in the
customer's range of 4 to 6, with the slow-corner RVT and LVT libraries and the
flow's constraints (commit d2cc3a3, runs syn1 and syn2 in the run table).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Area with macros (um2)
     - Estimated miss of 1000 ps
   * - syn1
     - 63,667
     - 15,031
     - 23,789
     - 22 ps
   * - syn2, grain units cut down
     - 60,774
     - 15,626
     - 23,618
     - 8 ps

The count is above the plan's estimate of 47,000 synthesized cells at the
smallest lane count, so LANES stays at 4 and the planned size is corrected
instead. The registers explain most of the difference. The plan assumed about
8,500 flops, and the netlist has about 15,000. The largest holders in syn1 were
the template unit (3,142), the packer with its 32-group credit buffer (2,183),
the raster reader (1,271), the stripe-buffer wrappers and read registers
(1,114), the APB register file (1,076) and lane 0 with the row metadata it
carries (991). Every flip-flop of the kit has only an inverted output, so each
register also costs an inverter.

Between syn1 and syn2 the grain units dropped one row buffer, narrowed the
scaling slopes to 24 bits and specialised each lane to its chroma plane and to
whether it sees block seams, which saved about 2,900 cells.

The estimated miss before layout came from the lf_ready and axi_wvalid port
registers to their pins, whose 400 ps and 550 ps budgets hold once the clock
tree is built and the port delays count from the mean clock arrival.

Not run here: placement, which is the next record.
