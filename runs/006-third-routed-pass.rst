==================================================
006 Third routed pass and the whole sign-off run
==================================================

The RTL of commit 7641ef7 (unchanged since) was taken from synthesis through
finishing by the flow of commit 44a91d1 (run route3), with
``make LAYOUT=build/backend/route3 gds views skew scan``. The floorplan,
placement and scan stitching came out bit for bit equal to route2's, so the
clock tree stage is the only change.

Clock tree: SRAM taps chosen by timing
======================================

route2 hung each SRAM behind a BUFx6f two levels above its nearest register
leaf, and S0 to S2 ended 31.0 to 32.7 ps ahead of their registers' mean
against the specification's 30 ps. The clock-tree stage now times each SRAM
with eleven choices, nine buffer sizes two levels above the leaf and two sizes
one level above, and keeps the one whose lead over the mean of the registers
that feed the SRAM comes nearest 18 ps. One level of the tree moves the lead
by 25 to 60 ps, the buffer's size by up to 35. The stage prints every choice;
for S0::

  cts: u_stripe_buf.g_bank\[0\].u_sram.u_macro  lead  18.8 ps with BUFx5_ASAP7_75t_L 2 levels above its leaf
    choices: BUFx12f/2 38.1, BUFx10/2 31.4, BUFx8/2 25.7, BUFx6f/2 30.5, BUFx5/2 18.8, BUFx4f/2 19.1,
             BUFx4/2 8.1, BUFx3/2 8.4, BUFx2/2 -14.9, BUFx12f/1 -21.0, BUFx6f/1 -26.3

After routing, the skew script reads (``make skew``, SS)::

  clock_skew: register  14428 pins  insertion min  458.2  mean  470.7  max  483.8 ps
  clock_skew: sram         11 pins  insertion min  445.6  mean  450.7  max  456.7 ps
  clock_skew: skew within clk 38.1 ps (limit 80)
  clock_skew: u_stripe_buf.g_bank[0].u_sram.u_macro    clock  450.6  feeding  138 registers mean  471.3  lead   20.7 ps
  clock_skew: u_tmpl.g_bank[0].u_bank.u_macro          clock  453.6  feeding  138 registers mean  468.0  lead   14.3 ps
  clock_skew: PASS at SS

The eleven leads lie between 14.3 and 21.7 ps at SS and between 6.2 and 12.8
ps at FF, where skew within clk is 21.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction unless named)
     - route2
     - route3
   * - setup WNS at SS after routing
     - +36.7 ps
     - +30.1 ps
   * - hold WNS at FF
     - +7.8 ps
     - +7.8 ps
   * - global route
     - 16 edges over the derated capacity, all with free tracks
     - 18 edges over the derated capacity, all with free tracks
   * - router markers
     - 0
     - 0
   * - area with macros, utilization
     - 26,640 um2, 56%
     - 26,635 um2, 56%
   * - skew within clk at SS (own script)
     - 45.7 ps
     - 38.1 ps
   * - largest SRAM clock lead over its registers (own script, SS)
     - 32.7 ps (S0)
     - 21.7 ps (S5)

Own checks on route3
====================

Each ran on ``build/backend/route3/final.v`` or ``final.def``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan chains (``make scan``)
     - 16 whole chains of 552 to 1,031 flops, 0 faults; the listed imbalance only
   * - scan shift bench
     - 16 chains shifted 128 bits each, pass
   * - four-state reset bench on the netlist
     - 8 control outputs known, no output floats, pass
   * - SRAM enables at idle (``make sram-idle``)
     - no enable or clock of the 11 macros moves from 52,453.3 to 62,453.3 ns, pass
   * - gated flops
     - 14,479 of 15,612, 92.7% (at least 92%), pass
   * - SLVT share
     - 0 of 75,963 cells, no SLVT flop or clock cell, pass

Power at SS
===========

The sign-off power check ran on the three bench runs, each over the window it
prints (``make power``; full load from the whole run below). The ratio script
takes standard-cell power as each run's total less its macro and pad power,
and passes (``check_power_ratio: PASS idle and partial within their shares of
full load``):

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Standard cells
     - Share of full load
     - Limit
   * - ``test=workload`` (8K60 10-bit, grain on, P010)
     - 304,874 to 553,184 ns
     - 22.70 mW
     - 100%
     -
   * - ``test=partial`` (4K60, 8-bit out, grain on)
     - 166,450 ns
     - 8.77 mW
     - 38.7%
     - 40%
   * - ``test=idle``
     - 10,000 ns
     - 0.75 mW
     - 3.3%
     - 15%

Whole sign-off run
==================

The whole sign-off run ran at commit b07a3b8 on route3's layout, with its
figures recorded in ``runs/signoff.csv``::

  signoff run -j 12 signoff/owr.toml -D layout=build/backend/route3/final --record --out build/signoff/owr

Excerpt of its report (every other check passed too)::

  PASS  slack        63 of 63 items passed
  PASS  clocks       33 of 33 items passed
  OPEN  sdc          28 of 34 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD 1.5521 % (at most 2.4), 9.78 mV at clkbuf_0__018384_ (131.058, 71.01)
          drop/VSS 1.5741 % (at most 2.4), 9.92 mV at u_offset.u_store.u_macro (150.48, 107.52)
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN owr (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route2
     - route3
   * - setup slack, worst mode and corner
     - +37.7 ps
     - +35.6 ps
   * - hold slack, worst
     - +6.9 ps
     - +6.9 ps
   * - clock skew within clk
     - 25.5 ps
     - 25.9 ps
   * - port skew
     - 10.5 ps
     - 10.7 ps
   * - IR drop, VDD and VSS
     - not run
     - VDD 1.55% (9.8 mV), VSS 1.57% (9.9 mV)
   * - power at SS (SRAMs estimated)
     - not run
     - 90.51 mW, of which 67.82 mW SRAM estimate
   * - placed cells, with taps and end caps
     - not run (route1: 76,153)
     - 75,963
   * - signal wire length
     - not run
     - 603,739 um

The same run at commit ef862bd, with four jobs, took 163 minutes and gave the
same verdict on every check, except that ``runs/signoff.csv`` did not exist
yet, so that its record check stopped with an error. Twelve jobs took
84 minutes.

The sdc items are the listed port-delay items of the locked limits. The
mutants check passes; the four survivors of its full draw are listed in the
README. DRC ran on the 103 of the die's 512 windows that the command draws,
and 80,105 markers fell in 14 rules that the kit's stock blocks break too,
which it does not judge.
