====
Runs
====

Each row is one run of the flow on the full design at LANES = 4. Slack is at
SS (0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty, hold at FF
with 8 ps. Until the tree is built the clocks are ideal. Cells count placed
standard cells without taps, end caps and fillers. Records of the runs that
decided something are linked in the last column.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 9 9 9 9 8 12 18

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area
     - Record
   * - syn1
     - d2cc3a3 (before grain size cuts)
     - synthesis
     - -22 (estimate)
     -
     -
     -
     -
     - 63,667 / 23,789 um2 with macros
     - 001 First synthesis
   * - syn2
     - d2cc3a3
     - synthesis
     - -8 (estimate)
     -
     -
     -
     -
     - 60,774 / 23,618 um2 with macros
     - 001 First synthesis
   * - place1
     - d2cc3a3
     - detailed placement
     - +21.4
     - 0
     -
     -
     -
     - 69,739 / 54.1% util.
     - 002 First placement
   * - route1
     - c93f59f
     - finished, GDS
     - +28.6
     - 0
     - +7.8
     - none (67 edges over the derated capacity, all with free tracks)
     - 1
     - 76,153 / 56.0% util.
     - 003 First routed pass
   * - ir1
     - c93f59f
     - route1's routing with the widened M8 and M9 grid
     -
     -
     -
     -
     -
     - IR 1.37% VDD, 1.38% VSS
     - 004 Power grid for the checkerboard bumps
   * - route2
     - 7641ef7 (flow of 093310f)
     - finished, GDS
     - +37.7 (sign-off)
     - 0
     - +6.9 (sign-off)
     - none (16 edges over the derated capacity, all with free tracks)
     - 0
     - 26,640 um2 with macros, 56% util.
     - 005 Second routed pass
   * - route3
     - 7641ef7 (flow of 44a91d1)
     - finished, GDS, whole sign-off run
     - +35.6 ps (sign-off)
     - 0
     - +6.9 ps (sign-off)
     - none (18 edges over the derated capacity, all with free tracks)
     - 0
     - 26,635 um2 with macros, 55.8%
     - 006 Third routed pass and the whole sign-off run
   * - route4
     - 95584a9
     - finished, GDS, views; whole runs at ab6e0a9 failed gatesim
     - +28.2
     - 0
     - +7.8
     - none (31 edges over the derated capacity, all with free tracks)
     - 0
     - 26,521 um2 with macros, 56%
     - 007 Closure, partial-load gate and release
   * - signoff-4
     - 95584a9 (bench and configuration of eff4b04)
     - route4 rebuilt from a clean checkout, whole run SIGNOFF PASS; release run at 5ee0b53 (v1.0) SIGNOFF PASS
     - +34.7 (sign-off)
     - 0
     - +6.0 (sign-off)
     - none (route4's routing)
     - 0
     - 26,335 um2 with macros, 55.6%
     - 008 Sign-off and release
   * - signoff-5
     - 8de50e8 (route5; bench and configuration of 1.0)
     - route5 built from a clean checkout of 8f8e786, whole run SIGNOFF PASS; release run at 72d26fa (1.1) SIGNOFF PASS
     - +37.1 (sign-off)
     - 0
     - +4.9 (sign-off)
     - none (34 edges over the derated capacity, none short of tracks)
     - 0
     - 26,242 um2 with macros, 55.4%
     - 009 Release 1.1: clock gates on the register groups
   * - signoff-6
     - 8de50e8 (route6; flow of 5b70768 with spare cells and decap)
     - route6 built from a clean checkout of 5b70768, whole run SIGNOFF PASS; release runs at 051d670 and 4956fad (1.2) SIGNOFF PASS
     - +32.2 (sign-off)
     - 0
     - +9.2 (sign-off)
     - none (15 edges over the derated capacity, all with free tracks)
     - 0
     - 26,605 um2 with macros, 55.8%
     - 010 Release 1.2: spare cells and decap in the base layers
   * - signoff-7
     - 2cbcd6d (route6p; route6 of 4956fad with the metal patch of 1.3)
     - route6p built from a clean checkout of 76bafbd, whole run SIGNOFF PASS; idle and partial power runs failed on a make race
     - +32.2 (sign-off)
     - 0
     - +9.2 (sign-off)
     - not routed again (15 nets rerouted in detail)
     - 0
     - 26,605 um2 with macros, 55.8%
     - 011 Release 1.3: a metal revision on the base layers of 1.2
   * - signoff-8
     - 2cbcd6d (route6p)
     - route6p built from a clean checkout of d1f5e0e, whole run SIGNOFF PASS; the power ratio script stopped on the frozen start's DEF
     - +32.2 (sign-off)
     - 0
     - +9.2 (sign-off)
     - not routed again (15 nets rerouted in detail)
     - 0
     - 26,605 um2 with macros, 55.8%
     - 011 Release 1.3: a metal revision on the base layers of 1.2
   * - signoff-9
     - 2cbcd6d (route6p)
     - route6p built from a clean checkout of 87a9fde, whole run SIGNOFF PASS with every own check; release run at c7a6b4b (1.3) SIGNOFF PASS
     - +32.2 (sign-off)
     - 0
     - +9.2 (sign-off)
     - not routed again (15 nets rerouted in detail)
     - 0
     - 26,605 um2 with macros, 55.8%
     - 011 Release 1.3: a metal revision on the base layers of 1.2
   * - signoff-10
     - a1e9791 (route7; flow of 08cfda4, new base layers)
     - route7 built from a clean checkout of cc89d70; stopped after the lvs check with every check so far passing, since the bench still lacked the broken-stream cases
     - +25.7 (sign-off)
     - 0
     - +9.9 (sign-off)
     - none (48 edges over the derated capacity, all with free tracks)
     - 0
     - 26,599 um2 with macros, 55.8%
     - 012 Release 1.4: broken streams, TDO with TCK stopped, scan budget
   * - signoff-11
     - a1e9791 (route7)
     - route7 built from a clean checkout of a110065; stopped after the design check failed (13 bench runs, at most 12)
     -
     -
     -
     - as signoff-10
     -
     - as signoff-10
     - 012 Release 1.4: broken streams, TDO with TCK stopped, scan budget
   * - signoff-12
     - a1e9791 (route7)
     - route7 built from a clean checkout of 53a438f, whole run SIGNOFF PASS with every own check; a stager mutant survived the bench
     - +25.7 (sign-off)
     - 0
     - +9.9 (sign-off)
     - as signoff-10
     - 0
     - 26,599 um2 with macros, 55.8%
     - 012 Release 1.4: broken streams, TDO with TCK stopped, scan budget
   * - signoff-13
     - a1e9791 (route7)
     - route7 built from a clean checkout of 42d7f7e, whole run SIGNOFF PASS with every own check; the same stager mutant survived
     - +25.7 (sign-off)
     - 0
     - +9.9 (sign-off)
     - as signoff-10
     - 0
     - 26,599 um2 with macros, 55.8%
     - 012 Release 1.4: broken streams, TDO with TCK stopped, scan budget
   * - signoff-14
     - a1e9791 (route7)
     - route7 built from a clean checkout of 446074f, whole run SIGNOFF PASS with every own check; the stager mutant caught; release run at dfe4847 (1.4) SIGNOFF PASS
     - +25.7 (sign-off)
     - 0
     - +9.9 (sign-off)
     - as signoff-10
     - 0
     - 26,599 um2 with macros, 55.8%
     - 012 Release 1.4: broken streams, TDO with TCK stopped, scan budget
   * - signoff-15
     - c6c8bec (route8; new base layers)
     - route8 built from a clean checkout of d8dac15, whole run SIGNOFF PASS with every own check; release run at c695d66 (1.5) SIGNOFF PASS
     - +47.5 (sign-off)
     - 0
     - +9.3 (sign-off)
     - none (228 edges over the derated capacity, all with free tracks)
     - 0
     - 26,643 um2 with macros, 55.9%
     - 013 Release 1.5: BIST over a partly stored superblock
