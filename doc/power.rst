Power and IR drop
=================

The output writer's power is measured at SS (0.63 V, 100 C) on the routed
netlist, with extracted parasitics and the activity of a simulation of that
netlist. Standard-cell power is judged against full load, which is the 8K60
10-bit workload with grain on every plane and the AXI4 port never stalled. The
11 SRAMs have only the kit's abstract Liberty, so their power is an estimate in
every mode and is kept apart from the standard cells.

Targets
-------

=====================================  ===============================
Target                                 Limit
=====================================  ===============================
idle standard-cell power               at most 15% of full load
partial-load standard-cell power       at most 40% of full load
static IR drop per rail                3% at 1.25 times full load
=====================================  ===============================

Static drop is linear in the load current, so the IR limit is 2.4% at full
load. The sign-off configuration judges every mode's drop against that figure,
and the 1.25 times figure is the full-load drop scaled by 1.25.

Every table below comes from route8, the layout of release 1.5 (run
signoff-15). Route7, the layout of release 1.4, read 87.249 mW at
full load, 6.212 mW at partial load and 0.610 mW at idle.

Modes and runs
--------------

Each mode takes its activity from one simulation of the routed netlist, over a
window in which the mode is in its steady state.

=========  ==============================================================
Mode       Activity
=========  ==============================================================
full       testbench run ``test=workload``, over its paced frame (3840 x 64,
           offered at the 8K60 rate)
partial    testbench run ``test=partial`` (4K60, 8-bit out, grain on)
idle       testbench run ``test=idle``, 10 us with parameters loaded and
           no traffic
bist       testbench run ``test=bist`` with ``+sram_stuck`` naming template
           bank 3, over its first BIST pass (16.3 to 23.6 us)
shift      scan shift of every chain at 100 MHz, over its last 126 cycles
=========  ==============================================================

The first four modes go through the sign-off command's power and IR checks.
The BIST run of the testbench carries ``+sram_stuck``, so the sign-off
command names it ``test=bist,sram_stuck=u_tmpl.g_bank_3_.u_bank.u_macro``.
The stuck bit changes only the result that BIST reports. The BIST run prints
no power window, and the sign-off configuration takes its window from the
figures that a run prints. ``make power-bist`` therefore runs the checks with
a copy of ``signoff/owr.toml`` that differs only in a fixed window on the
first BIST pass (``BIST_FROM_NS`` and ``BIST_TO_NS``). The pass starts after
16.1 us and ends before 23.8 us in the run's log on route3 to route8. You must check the window against that log when the testbench
changes.

The BIST pass runs clk at 1 GHz, as in functional mode, and the power check
applies the functional constraints to it.

The testbench has no scan run, and the sign-off command can take activity only
from a testbench run. The shift figures therefore come from an own run. The
simulator runs the scan shift testbench (``tests/scan``) on the routed netlist
inside a wrapper (``flow/power_shift_tb.sv``) that adds the dump, so the scan
testbench itself is unchanged. The dump covers the last 126 shift cycles
(10.32 to 11.59 us), when every chain holds known bits. The chains then hold
mostly the repeating 0011 pattern, so each scan flop toggles on about every
second edge. ``flow/power_shift.tcl`` reads the routed database, its SPEF, the
shift constraints and the dump in OpenSTA, and writes a table of every
instance in the sign-off command's columns. The dump gives the activity of 97%
of the pins on route8 (293,780 of 302,234, and 334 more are clock pins), where
the sign-off check asks for 95%.

Where the power goes
--------------------

``scripts/power_breakdown.py`` splits the standard-cell power of a power run
into three classes, with leakage as a fourth column:

- clock network: clock gates and every buffer or inverter between a clock port
  and a register's clock pin, found by tracing the netlist
- registers: flip-flops and synchronizer stages
- logic: everything else

The classes add up to the sign-off command's clock, sequential and
combinational figures. A cell goes to the unit of the first level of its name
(``u_tmpl``, ``g_lane[0].u_lane``). Cells with names that synthesis or the
router generated are given the unit of the named cells and nets around them.
A clock-tree cell goes to a unit when at least 90% of the registers below it
are in that unit, and otherwise to the row ``clock tree, several units``.
Cells that cannot be attributed in this way are listed as ``unattributed``
(1,706 cells on route8, most of them hold buffers that repair inserted on
nets with no named neighbour).

``scripts/power_gates.py`` lists every clock gate with the registers whose
nearest gate it is, the share of clock edges that it lets through, the data
toggles per edge on those registers, and the power of the gate, the buffers
below it and the registers. The share is of the edges at the gate's own
clock pin, so a gate inside the back-end branch is measured against clk_be.
The clock ports stand for the registers with no gate.

Partial-load margin
-------------------

At partial load the root gate stays open (the stager always holds part of a
superblock) and the back-end gate is open on about 19% of the cycles, as the
specification's Power section expects. On route8, the layout of release 1.5,
the margin is 7.4 points (run signoff-15). It was 8.3 points on route7 (run
signoff-12), whose root gate could close between the beats of a superblock
because the stager's idle did not count a partly stored one, 8.2 points on
route6 (run signoff-6), 7.9 points on route5 (run signoff-5), 3.6 points on route4 (run
signoff-4) and 1.3 points on route3.

On route3, 1,515 flip-flops sat directly on the root branch ``clk_g`` without
a gate of their own while most of them held still:

=========================================  =====  ==========================  ================
Registers on ``clk_g`` in route3           Flops  Partial load, route3 (mW)   Data toggles
=========================================  =====  ==========================  ================
``u_frame.grain``                          631    0.613                       none
``u_frame.frame``                          207    0.201                       none
``u_tmpl.g_bank[*].u_bank.wdata_q``        512    0.493                       none
=========================================  =====  ==========================  ================

The figures come from the partial run on route3 (sign-off folder of the
``test=partial`` power check). ``u_frame.grain`` and ``u_frame.frame`` load
only on ``frame_start``, and ``wdata_q`` in ``owr_sram_256x128`` loaded on
every access (``bist_sel ? bist_ce : ce``), although only a write uses it.
Synthesis kept these enables as recirculating multiplexers, so the flops saw
every clk_g edge, and the leaf buffers that served only ``u_frame`` added
0.45 mW. The pclk register file (``u_regs``) had no gate at all, so its 1,064
flops cost 0.16 mW in every mode, idle included (route4).

Route4 gave the grain copy its own ``owr_icg``, enabled by ``frame_start``.
Release 1.1 (the RTL of commit 8de50e8) gates the rest, each group by the
condition under which it already loaded:

.. list-table:: Gates of release 1.1, with the flops below each in the routed netlist of route5
   :header-rows: 1
   :widths: 50 10 40

   * - Gate
     - Flops
     - Enable
   * - ``u_frame.u_frame_gate``
     - 207
     - reset or frame start
   * - ``u_write_gate`` of the six stripe banks (``u_stripe_buf.g_bank[*].u_sram``) and the four template banks (``u_tmpl.g_bank[*].u_bank``)
     - 1,280
     - a write from the functional or the BIST port
   * - ``u_regs.u_frame_gate``
     - 207
     - reset or an accepted write to a frame word
   * - ``u_regs.u_grain_gate``
     - 631
     - reset or an accepted write to a grain word
   * - ``u_regs.u_tmpl_gate``
     - 128
     - reset, an accepted write to a staging word, or a sent template commit
   * - ``u_regs.u_read_gate``
     - 32
     - reset or a response

The write data now loads on a write alone, so in the six stripe banks it also
stops loading on reads. The share of flops behind a gate rose from 92.7% to
99.1% (15,477 of 15,612), and ``make gate-counters`` counts each of these
gates over the partial and idle runs (``tests/README.rst``). At partial load,
route5 against route4 (runs signoff-5 and signoff-4):

==================  ============  ============
Unit                route4 (mW)   route5 (mW)
==================  ============  ============
``u_tmpl``          1.590         0.855
``u_stripe_buf``    0.781         0.535
``u_frame``         0.389         0.110
``u_regs``          0.157         0.032
standard cells      7.717         6.382
==================  ============  ============

Full load fell by almost the same amount (21.195 to 19.862 mW), since the same
groups held there too, so the partial share fell from 36.4% to 32.1%. At idle
``u_regs`` dropped from 0.157 to 0.031 mW, and idle from 0.735 to 0.630 mW.
The registers left without a gate of their own are 26 on clk (the ungated
wake group and the clk-side synchronizers), 66 on pclk (bus inputs, response,
interrupt, command state and the crossings' synchronizers) and 43 on tck.

Static IR drop
--------------

VDD and VSS are fed from the 36 bumps of each net that ``[power]`` in
``signoff/owr.toml`` lists, and every instance draws its power of the mode.
Each SRAM draws its Liberty figure plus the estimate of an access every cycle
(3.5 mW for a 256x128 and 1.5 mW for a 256x32), in every mode, so the macros
give most of the current even where they are idle. The drop of full load
(func) and BIST comes from the sign-off command's ir check.

The sign-off command cannot take the shift activity, so the shift drop comes
from an own run of the OpenROAD grid solver (``flow/ir_static.tcl``). That run
takes the same bump sources, wire and via resistance from the platform's
``setRC.tcl``, and M8 and M9 as ``flow/platform.tcl`` sets them for every
stage of the flow (0.336 and 0.356 ohm per square). The sign-off command
gives M8 and M9 the M7 value (0.401 ohm per square). To compare the two
methods, the own run is also made on the full-load power, and both results
are listed. On full load of route8 (run signoff-15) the own run reads 1.41%
against the sign-off check's 1.49% on VDD and 1.41% against 1.48% on VSS. It
finds the worst VSS point at the same place as the sign-off check (the offset
store macro, ``u_offset.u_store.u_macro``), and the worst VDD point at a
clock buffer near the middle of the die (219.3, 80.7 um), where the sign-off
check finds it in the channel between stripe banks 2 and 3 (81.8, 18.6 um).
On route4 both methods found both rails' worst points in the clock tree near
the middle of the die (1.74% against 1.83% on VDD). The own method reads 5 to
6% low, so the shift drop of 0.81% would be about 0.86% by the sign-off
method, well inside 2.4%.

The SRAM estimate table gives each macro's Liberty figure in every mode and
the estimate that is added to it. The Liberty figure falls with the clock
(0.40 mW a macro at the 100 MHz shift clock), while the added estimate stays.

Decoupling capacitance
----------------------

From release 1.2 decap cells fill the free row space. The Liberty has no view
of them, so the power and IR figures leave them out. Their leakage is about
1.1 uW at SS by circuit simulation, and they hold an estimated 251.9 pF at SS
against the 221.0 pF that full load switches per cycle, 50.5 pF of it in the
standard cells. ``doc/spares.rst`` gives the method and the figures by region.
The IR drop check is static, so it does not show what the decap holds against
the current steps of the clock gates.

Rebuilding the tables
---------------------

The tables below come from a routed database at ``$(LAYOUT)`` and the sign-off
command's power folders. Run the targets in this order:

===========================  =================================================
Command                      Result
===========================  =================================================
``make power-bist``          sign-off power and IR checks on the BIST run
``make power-shift``         scan shift dump and shift power
``make power-report``        breakdowns by class and unit, and the gate table
``make ir-report``           IR figures of every mode, with own solver runs on
                             shift and on full load
``make power-doc``           the tables of this document
===========================  =================================================

The full-load figures are read from the whole sign-off run
(``build/signoff/owr``), and partial and idle from ``make power-runs``. You can
point these at other folders with ``POWER_FULL``, ``POWER_PARTIAL`` and
``POWER_IDLE``, and name the runs in the last table with ``POWER_RUN_NAME``.
The BIST checks take about 25 minutes and each own solver run about 7 minutes
for both rails. ``make power-doc`` fails when a target above is missed, or
when the power runs measured different layouts.

Results
-------

.. Tables below are generated by scripts/power_tables.py; edit that script, not the tables.

Power by mode
~~~~~~~~~~~~~

=======  ==================  ==============  ==========  ============  ===================  ==================
Mode     Clock network (mW)  Registers (mW)  Logic (mW)  Leakage (mW)  Standard cells (mW)  SRAM estimate (mW)
=======  ==================  ==============  ==========  ============  ===================  ==================
full     9.485               5.852           4.327       0.367         20.031               67.680
partial  3.525               1.581           1.005       0.411         6.522                67.487
idle     0.115               0.033           0.000       0.476         0.624                37.918
bist     5.285               2.160           2.646       0.431         10.522               62.778
shift    2.241               2.721           1.610       0.283         6.854                40.891
=======  ==================  ==============  ==========  ============  ===================  ==================

Standard-cell power against full load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===================  ==================  =====  ===========  ======
Mode     Standard cells (mW)  Share of full load  Limit  Margin       Target
=======  ===================  ==================  =====  ===========  ======
idle     0.624                3.1%                15%    11.9 points  met
partial  6.522                32.6%               40%    7.4 points   met
=======  ===================  ==================  =====  ===========  ======

Standard-cell power by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =========  ============  =========  =========  ==========
Unit                       full (mW)  partial (mW)  idle (mW)  bist (mW)  shift (mW)
=========================  =========  ============  =========  =========  ==========
u_packer                   3.221      0.828         0.082      1.755      1.265
u_tmpl                     2.587      0.836         0.079      2.681      1.036
g_lane[0].u_lane           2.412      0.623         0.035      0.113      0.439
g_lane[1].u_lane           1.864      0.470         0.029      0.085      0.331
g_lane[2].u_lane           1.729      0.446         0.027      0.081      0.303
g_lane[3].u_lane           1.728      0.438         0.027      0.067      0.307
clock tree, several units  1.577      0.686         0.095      1.577      0.210
u_raster_rd                1.409      0.366         0.039      0.667      0.568
u_stripe_buf               1.059      0.533         0.018      2.022      0.386
u_axi_wr                   0.652      0.143         0.025      0.254      0.347
u_stager                   0.539      0.218         0.006      0.012      0.105
u_scale_prep               0.394      0.363         0.024      0.286      0.345
u_frame                    0.317      0.133         0.031      0.065      0.482
u_offset                   0.249      0.236         0.012      0.328      0.215
ports                      0.075      0.023         0.008      0.009      0.043
u_mbist                    0.074      0.073         0.002      0.120      0.024
unattributed               0.047      0.011         0.002      0.299      0.087
u_regs                     0.031      0.029         0.028      0.039      0.337
u_clkrst                   0.030      0.031         0.028      0.028      0.005
u_cdc                      0.029      0.029         0.021      0.027      0.012
u_tap                      0.005      0.005         0.005      0.005      0.005
spare cells                0.001      0.001         0.001      0.001      0.002
u_pclk_rst_sync            0.000      0.000         0.000      0.000      0.000
=========================  =========  ============  =========  =========  ==========

Partial load by unit
~~~~~~~~~~~~~~~~~~~~

=========================  =====  ==========  ==============  ==========  ============  ============  =========  =========
Unit                       Cells  Clock (mW)  Registers (mW)  Logic (mW)  Leakage (mW)  Partial (mW)  Full (mW)  Idle (mW)
=========================  =====  ==========  ==============  ==========  ============  ============  =========  =========
u_tmpl                     11861  0.387       0.186           0.196       0.066         0.836         2.587      0.079
u_packer                   11436  0.387       0.254           0.110       0.076         0.828         3.221      0.082
clock tree, several units  241    0.676       0.000           0.000       0.010         0.686         1.577      0.095
g_lane[0].u_lane           5143   0.255       0.239           0.101       0.028         0.623         2.412      0.035
u_stripe_buf               4993   0.342       0.105           0.071       0.015         0.533         1.059      0.018
g_lane[1].u_lane           4124   0.179       0.166           0.103       0.022         0.470         1.864      0.029
g_lane[2].u_lane           3736   0.169       0.165           0.093       0.020         0.446         1.729      0.027
g_lane[3].u_lane           3692   0.162       0.165           0.090       0.021         0.438         1.728      0.027
u_raster_rd                5734   0.151       0.083           0.097       0.034         0.366         1.409      0.039
u_scale_prep               3190   0.325       0.003           0.012       0.022         0.363         0.394      0.024
u_offset                   2454   0.190       0.031           0.005       0.011         0.236         0.249      0.012
u_stager                   1124   0.141       0.054           0.018       0.005         0.218         0.539      0.006
u_axi_wr                   2881   0.068       0.036           0.016       0.024         0.143         0.652      0.025
u_frame                    7096   0.029       0.012           0.063       0.028         0.133         0.317      0.031
u_mbist                    301    0.028       0.042           0.002       0.001         0.073         0.074      0.002
u_clkrst                   75     0.013       0.016           0.001       0.000         0.031         0.030      0.028
u_regs                     3626   0.010       0.004           0.001       0.014         0.029         0.031      0.028
u_cdc                      151    0.010       0.018           0.000       0.000         0.029         0.029      0.021
ports                      615    0.000       0.000           0.017       0.006         0.023         0.075      0.008
unattributed               1706   0.000       0.000           0.009       0.002         0.011         0.047      0.002
u_tap                      283    0.002       0.001           0.000       0.002         0.005         0.005      0.005
spare cells                1190   0.000       0.000           0.000       0.001         0.001         0.001      0.001
u_pclk_rst_sync            5      0.000       0.000           0.000       0.000         0.000         0.000      0.000
=========================  =====  ==========  ==============  ==========  ============  ============  =========  =========

SRAM estimates
~~~~~~~~~~~~~~

=====================================  ===============  =========  ============  =========  =========  ==========  ==========
Instance                               Macro            full (mW)  partial (mW)  idle (mW)  bist (mW)  shift (mW)  Added (mW)
=====================================  ===============  =========  ============  =========  =========  ==========  ==========
u_offset.u_store.u_macro               fakeram7_256x32  2.806      2.809         0.129      2.317      0.399       1.500
u_stripe_buf.g_bank[0].u_sram.u_macro  fakeram_256x128  2.844      2.820         0.129      2.423      0.399       3.500
u_stripe_buf.g_bank[1].u_sram.u_macro  fakeram_256x128  2.839      2.818         0.129      2.400      0.399       3.500
u_stripe_buf.g_bank[2].u_sram.u_macro  fakeram_256x128  2.815      2.813         0.129      2.322      0.399       3.500
u_stripe_buf.g_bank[3].u_sram.u_macro  fakeram_256x128  2.820      2.814         0.129      2.329      0.399       3.500
u_stripe_buf.g_bank[4].u_sram.u_macro  fakeram_256x128  2.843      2.820         0.129      2.413      0.399       3.500
u_stripe_buf.g_bank[5].u_sram.u_macro  fakeram_256x128  2.835      2.817         0.129      2.435      0.399       3.500
u_tmpl.g_bank[0].u_bank.u_macro        fakeram_256x128  2.887      2.829         0.129      2.487      0.399       3.500
u_tmpl.g_bank[1].u_bank.u_macro        fakeram_256x128  2.866      2.825         0.129      2.458      0.399       3.500
u_tmpl.g_bank[2].u_bank.u_macro        fakeram_256x128  2.813      2.811         0.129      2.345      0.399       3.500
u_tmpl.g_bank[3].u_bank.u_macro        fakeram_256x128  2.812      2.811         0.129      2.348      0.399       3.500
=====================================  ===============  =========  ============  =========  =========  ==========  ==========

IR drop by mode
~~~~~~~~~~~~~~~

=============  ====  ========  =========  =====================================  ==============  =================
Mode           Rail  Drop (%)  Drop (mV)  Worst point                            At (um)         Figure from
=============  ====  ========  =========  =====================================  ==============  =================
func           VDD   1.49      9.36       _085254_                               (81.8, 18.6)    sign-off ir check
func           VSS   1.48      9.34       u_offset.u_store.u_macro               (150.5, 107.5)  sign-off ir check
bist           VDD   1.37      8.64       clkbuf_leaf_3__016974_                 (131.2, 75.3)   sign-off ir check
bist           VSS   1.29      8.12       u_stripe_buf.g_bank[5].u_sram.u_macro  (142.1, 44.1)   sign-off ir check
shift          VDD   0.81      5.13       u_stripe_buf.g_bank[5].u_sram.u_macro  (142.1, 44.1)   own solver run
shift          VSS   0.79      4.95       u_stripe_buf.g_bank[5].u_sram.u_macro  (142.1, 44.1)   own solver run
func, own run  VDD   1.41      8.87       clkbuf_0__017725_                      (219.3, 80.7)   own solver run
func, own run  VSS   1.41      8.90       u_offset.u_store.u_macro               (150.5, 107.5)  own solver run
=============  ====  ========  =========  =====================================  ==============  =================

IR drop at 1.25 times full load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =============  ==============  =========  ===========
Rail  Full load (%)  1.25 times (%)  Limit (%)  Margin
====  =============  ==============  =========  ===========
VDD   1.49           1.86            3.0        1.14 points
VSS   1.48           1.85            3.0        1.15 points
====  =============  ==============  =========  ===========

Runs
~~~~

=======  ====================================================================================================================================================================
Mode     Run that made the figures
=======  ====================================================================================================================================================================
full     route8 (run signoff-15), sign-off power and ir checks on test=workload
partial  route8 (run signoff-15), sign-off power check on test=partial
idle     route8 (run signoff-15), sign-off power check on test=idle
bist     route8 (working-tree build, DEF equal to signoff-15's), own sign-off power and ir run on the first BIST pass of test=bist,sram_stuck=u_tmpl.g_bank_3_.u_bank.u_macro
shift    route8 (working-tree build, DEF equal to signoff-15's), own run: scan shift dump, power in OpenSTA, own IR solver run
=======  ====================================================================================================================================================================

.. End of the generated tables.
