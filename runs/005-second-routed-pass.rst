=======================
005 Second routed pass
=======================

The RTL of commit 7641ef7, with the offset store two rows higher and the
widened M8 and M9 grid (commit 093310f), was taken from synthesis through
finishing in one make call (run route2).

.. list-table::
   :header-rows: 1

   * - Figure
     - route1
     - route2
   * - setup WNS at SS after routing (flow's extraction)
     - +27.2 ps
     - +36.7 ps
   * - hold WNS at FF
     - +8.5 ps
     - +7.8 ps
   * - global route
     - 67 edges over the derated capacity, all with free tracks
     - 16 edges over the derated capacity, all with free tracks
   * - router markers
     - 1
     - 0
   * - area with macros, utilization
     - 26,696 um2, 56%
     - 26,640 um2, 56%
   * - skew within clk at SS (own script)
     - 37.5 ps
     - 45.7 ps
   * - largest SRAM clock lead over its registers
     - 23.1 ps
     - 32.7 ps (S0)

Lifting the offset store removed the one router marker of route1, and the
routing with the wider grid shows no overflow. The scan chain check finds all
sixteen chains whole (552 to 1,031 flops, the listed imbalance only), and the
shift bench moves 128 bits through every chain of the routed netlist without
an error. The four-state reset bench passes on the routed netlist.

The skew script fails on three stripe banks::

  clock_skew: skew within clk 45.7 ps (limit 80)
  clock_skew: u_stripe_buf.g_bank[0].u_sram.u_macro is clocked 32.7 ps ahead of its registers, more than 30
  clock_skew: u_stripe_buf.g_bank[1].u_sram.u_macro is clocked 31.0 ps ahead of its registers, more than 30
  clock_skew: u_stripe_buf.g_bank[2].u_sram.u_macro is clocked 31.9 ps ahead of its registers, more than 30
  clock_skew: FAIL at SS

The SRAM clocks are still taken two levels above the register leaves, as in
route1, but in this placement the earliest SRAM clock came out 9 ps earlier
(437.8 against 446.5 ps) and the registers' mean 8 ps later (469.9 against
461.6 ps). The miss is listed as sram_clock_lead. Taking the taps of S0 to S2
one level lower is the fix to try next.

The sign-off command then ran its timing and routing groups on route2
(``signoff run signoff/owr.toml --only timing,routing``)::

  PASS  slack        63 of 63 items passed
  PASS  routing      6 of 6 items passed
  PASS  clocks       33 of 33 items passed
  PASS  constrained  26 of 26 items passed
  OPEN  sdc          28 of 34 items passed
  figures: setup_slack_ns=0.037665 hold_slack_ns=0.006858

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route1
     - route2
   * - setup slack, worst mode and corner
     - +28.6 ps
     - +37.7 ps
   * - hold slack, worst
     - +7.8 ps
     - +6.9 ps
   * - clock skew within clk
     - 38.8 ps
     - 25.5 ps
   * - port skew
     - 14.1 ps
     - 10.5 ps
   * - router violations
     - 1
     - 0

The six sdc items are the listed port-delay items. Not run on route2: the
sign-off IR, power, DRC, LVS, gate simulation and equivalence checks, and a
whole sign-off run.
