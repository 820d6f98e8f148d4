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
16.1 us and ends before 23.8 us in the run's log on route3 and route4. You must check
the window against that log when the testbench changes.

The BIST pass runs clk at 1 GHz, as in functional mode, and the power check
applies the functional constraints to it.

The testbench has no scan run, and the sign-off command can take activity only
from a testbench run. The shift figures therefore come from an own run. The
simulator runs the scan shift testbench (``tests/scan``) on the routed netlist
inside a wrapper (``flow/power_shift_tb.sv``) that adds the dump, so the scan
testbench itself is unchanged. The dump covers the last 126 shift cycles
(10.32 to 11.59 us), when every chain holds known bits. The chains then hold
mostly the repeating 0011 pattern, so each scan flop toggles on about every
second edge. ``flow/power_shift.tcl`` reads the routed database, its SPEF,
the shift constraints and the dump in OpenSTA, and writes a table of every
instance in the sign-off command's columns. The dump gives the activity of
97% of the pins (297,730 of 307,191, and 1,384 more are clock pins), where the
sign-off check asks for 95%.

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
(1,300 cells on route4, most of them hold buffers that repair inserted on
nets with no named neighbour). They draw under 0.07 mW in every mode but
BIST, where they draw 0.57 mW.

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
specification's Power section expects. On route4 the margin is 3.6 points
(run signoff-4). On route3 it was 1.3 points,
because 1,515 flip-flops sat directly on the root branch ``clk_g`` without a
gate of their own while most of them held still:

=========================================  =====  ==========================  ================
Registers on ``clk_g`` in route3           Flops  Partial load, route3 (mW)   Data toggles
=========================================  =====  ==========================  ================
``u_frame.grain``                          631    0.613                       none
``u_frame.frame``                          207    0.201                       none
``u_tmpl.g_bank[*].u_bank.wdata_q``        512    0.493                       none
=========================================  =====  ==========================  ================

The figures come from the partial run on route3 (sign-off folder of the
``test=partial`` power check). ``u_frame.grain`` and ``u_frame.frame`` load
only on ``frame_start``, and ``wdata_q`` in ``owr_sram_256x128`` loads on every
access (``bist_sel ? bist_ce : ce``), although only a write uses it. Synthesis
kept these enables as recirculating multiplexers, so the flops saw every clk_g
edge, and the leaf buffers that served only ``u_frame`` added 0.45 mW.

The grain copy, the largest group, now has its own ``owr_icg`` enabled by
``frame_start`` (route4). Synthesis had left its enable ungated because it
qualifies the command crossing's data. At partial load ``u_frame`` dropped
from 1.367 mW on route3 (run record 006) to 0.389 mW on route4 (unit table
below). The frame copy and the template banks'
``wdata_q`` are left as they are. The frame copy is read by the stager before
the first start and has a reset, and ``wdata_q`` would need an enable on the
write alone in every SRAM wrapper. Both would take a new layout pass, to save
about 0.7 mW at partial load (route3 figures).

The pclk register file (``u_regs``) has no gate either, although the
specification gates it by its write enable. Its 1,064 flops on pclk cost
0.16 mW in every mode, idle included, while ``grain_p``, ``frame_p`` and
``tmpl_word`` hold still. An ``owr_icg`` on pclk enabled by the APB write
strobe of each group would remove most of it.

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
are listed. On full load the own run finds the worst point of each rail at
the same place as the sign-off check (``clkbuf_0__017696_`` for VDD and
``clkbuf_0__018348_`` for VSS, both in the clock tree near the middle of the
die), with 1.74% against 1.83% on VDD and 1.52% against 1.62% on VSS
(route4, run signoff-4). The own method reads 5 to 6% low, so the shift drop
of 0.81% would be about 0.86% by the sign-off method, well inside 2.4%.

The SRAM estimate table gives each macro's Liberty figure in every mode and
the estimate that is added to it. The Liberty figure falls with the clock
(0.40 mW a macro at the 100 MHz shift clock), while the added estimate stays.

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
full     9.707               6.730           4.404       0.353         21.195               67.799
partial  3.920               2.378           1.024       0.395         7.717                67.578
idle     0.145               0.128           0.000       0.461         0.735                37.918
bist     6.011               3.391           3.610       0.409         13.422               62.773
shift    2.195               2.703           1.560       0.281         6.738                40.891
=======  ==================  ==============  ==========  ============  ===================  ==================

Standard-cell power against full load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===================  ==================  =====  ===========  ======
Mode     Standard cells (mW)  Share of full load  Limit  Margin       Target
=======  ===================  ==================  =====  ===========  ======
idle     0.735                3.5%                15%    11.5 points  met
partial  7.717                36.4%               40%    3.6 points   met
=======  ===================  ==================  =====  ===========  ======

Standard-cell power by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =========  ============  =========  =========  ==========
Unit                       full (mW)  partial (mW)  idle (mW)  bist (mW)  shift (mW)
=========================  =========  ============  =========  =========  ==========
u_tmpl                     3.464      1.590         0.094      3.972      1.074
u_packer                   3.202      0.812         0.077      1.687      1.245
g_lane[0].u_lane           2.371      0.622         0.036      0.134      0.451
g_lane[1].u_lane           1.842      0.465         0.027      0.107      0.322
g_lane[3].u_lane           1.732      0.436         0.025      0.079      0.304
g_lane[2].u_lane           1.614      0.421         0.023      0.076      0.282
u_stripe_buf               1.502      0.781         0.027      3.419      0.473
clock tree, several units  1.475      0.677         0.090      1.457      0.189
u_raster_rd                1.196      0.309         0.030      0.424      0.515
u_axi_wr                   0.644      0.141         0.025      0.244      0.344
u_frame                    0.585      0.389         0.022      0.272      0.418
u_stager                   0.581      0.249         0.007      0.016      0.115
u_scale_prep               0.353      0.306         0.021      0.236      0.336
u_offset                   0.199      0.195         0.011      0.313      0.199
u_regs                     0.159      0.157         0.157      0.205      0.320
ports                      0.083      0.025         0.008      0.009      0.048
u_mbist                    0.072      0.070         0.001      0.142      0.024
unattributed               0.062      0.012         0.002      0.574      0.059
u_clkrst                   0.028      0.030         0.027      0.026      0.004
u_cdc                      0.022      0.022         0.017      0.022      0.010
u_tap                      0.007      0.007         0.007      0.007      0.007
u_pclk_rst_sync            0.000      0.000         0.000      0.000      0.000
=========================  =========  ============  =========  =========  ==========

Partial load by unit
~~~~~~~~~~~~~~~~~~~~

=========================  =====  ==========  ==============  ==========  ============  ============  =========  =========
Unit                       Cells  Clock (mW)  Registers (mW)  Logic (mW)  Leakage (mW)  Partial (mW)  Full (mW)  Idle (mW)
=========================  =====  ==========  ==============  ==========  ============  ============  =========  =========
u_tmpl                     13724  0.612       0.677           0.227       0.075         1.590         3.464      0.094
u_packer                   11269  0.370       0.255           0.116       0.072         0.812         3.202      0.077
u_stripe_buf               5012   0.567       0.120           0.071       0.024         0.781         1.502      0.027
clock tree, several units  180    0.669       0.000           0.000       0.009         0.677         1.475      0.090
g_lane[0].u_lane           5419   0.243       0.242           0.109       0.029         0.622         2.371      0.036
g_lane[1].u_lane           3826   0.179       0.165           0.100       0.021         0.465         1.842      0.027
g_lane[3].u_lane           3831   0.154       0.164           0.098       0.019         0.436         1.732      0.025
g_lane[2].u_lane           3504   0.148       0.166           0.090       0.017         0.421         1.614      0.023
u_frame                    6250   0.104       0.210           0.056       0.020         0.389         0.585      0.022
u_raster_rd                4990   0.126       0.082           0.074       0.028         0.309         1.196      0.030
u_scale_prep               3209   0.266       0.003           0.016       0.020         0.306         0.353      0.021
u_stager                   1135   0.171       0.056           0.017       0.005         0.249         0.581      0.007
u_offset                   2419   0.155       0.027           0.003       0.011         0.195         0.199      0.011
u_regs                     3684   0.047       0.099           0.001       0.010         0.157         0.159      0.157
u_axi_wr                   2874   0.066       0.036           0.016       0.024         0.141         0.644      0.025
u_mbist                    355    0.026       0.041           0.001       0.001         0.070         0.072      0.001
u_clkrst                   64     0.012       0.016           0.002       0.000         0.030         0.028      0.027
ports                      885    0.000       0.000           0.018       0.006         0.025         0.083      0.008
u_cdc                      142    0.004       0.018           0.000       0.000         0.022         0.022      0.017
unattributed               1300   0.000       0.000           0.010       0.002         0.012         0.062      0.002
u_tap                      301    0.004       0.001           0.000       0.002         0.007         0.007      0.007
u_pclk_rst_sync            5      0.000       0.000           0.000       0.000         0.000         0.000      0.000
=========================  =====  ==========  ==============  ==========  ============  ============  =========  =========

SRAM estimates
~~~~~~~~~~~~~~

=====================================  ===============  =========  ============  =========  =========  ==========  ==========
Instance                               Macro            full (mW)  partial (mW)  idle (mW)  bist (mW)  shift (mW)  Added (mW)
=====================================  ===============  =========  ============  =========  =========  ==========  ==========
u_offset.u_store.u_macro               fakeram7_256x32  2.817      2.818         0.129      2.304      0.399       1.500
u_stripe_buf.g_bank[0].u_sram.u_macro  fakeram_256x128  2.855      2.828         0.129      2.421      0.399       3.500
u_stripe_buf.g_bank[1].u_sram.u_macro  fakeram_256x128  2.848      2.826         0.129      2.390      0.399       3.500
u_stripe_buf.g_bank[2].u_sram.u_macro  fakeram_256x128  2.826      2.821         0.129      2.322      0.399       3.500
u_stripe_buf.g_bank[3].u_sram.u_macro  fakeram_256x128  2.830      2.822         0.129      2.328      0.399       3.500
u_stripe_buf.g_bank[4].u_sram.u_macro  fakeram_256x128  2.848      2.827         0.129      2.396      0.399       3.500
u_stripe_buf.g_bank[5].u_sram.u_macro  fakeram_256x128  2.845      2.826         0.129      2.426      0.399       3.500
u_tmpl.g_bank[0].u_bank.u_macro        fakeram_256x128  2.892      2.838         0.129      2.486      0.399       3.500
u_tmpl.g_bank[1].u_bank.u_macro        fakeram_256x128  2.888      2.834         0.129      2.468      0.399       3.500
u_tmpl.g_bank[2].u_bank.u_macro        fakeram_256x128  2.826      2.820         0.129      2.369      0.399       3.500
u_tmpl.g_bank[3].u_bank.u_macro        fakeram_256x128  2.825      2.819         0.129      2.365      0.399       3.500
=====================================  ===============  =========  ============  =========  =========  ==========  ==========

IR drop by mode
~~~~~~~~~~~~~~~

=============  ====  ========  =========  =====================================  =============  =================
Mode           Rail  Drop (%)  Drop (mV)  Worst point                            At (um)        Figure from
=============  ====  ========  =========  =====================================  =============  =================
func           VDD   1.83      11.50      clkbuf_0__017696_                      (131.1, 60.2)  sign-off ir check
func           VSS   1.62      10.20      clkbuf_0__018348_                      (131.1, 7.0)   sign-off ir check
bist           VDD   1.36      8.58       u_stripe_buf.g_bank[5].u_sram.u_macro  (142.1, 44.1)  sign-off ir check
bist           VSS   1.37      8.66       _068531_                               (82.1, 56.7)   sign-off ir check
shift          VDD   0.81      5.11       u_stripe_buf.g_bank[5].u_sram.u_macro  (142.1, 44.1)  own solver run
shift          VSS   0.79      4.95       u_stripe_buf.g_bank[2].u_sram.u_macro  (60.0, 44.1)   own solver run
func, own run  VDD   1.74      11.00      clkbuf_0__017696_                      (131.1, 60.2)  own solver run
func, own run  VSS   1.52      9.58       clkbuf_0__018348_                      (131.1, 7.0)   own solver run
=============  ====  ========  =========  =====================================  =============  =================

IR drop at 1.25 times full load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =============  ==============  =========  ===========
Rail  Full load (%)  1.25 times (%)  Limit (%)  Margin
====  =============  ==============  =========  ===========
VDD   1.83           2.29            3.0        0.71 points
VSS   1.62           2.02            3.0        0.98 points
====  =============  ==============  =========  ===========

Runs
~~~~

=======  =====================================================================================================
Mode     Run that made the figures
=======  =====================================================================================================
full     route4, run signoff-4 (make signoff at commit eff4b04), sign-off power and ir checks on test=workload
partial  route4, make power-runs beside run signoff-4, sign-off power check on test=partial
idle     route4, make power-runs beside run signoff-4, sign-off power check on test=idle
bist     route4, make power-bist at commit 2e2d04d on the same layout, first BIST pass of test=bist
shift    route4, make power-shift at commit 2e2d04d on the same layout, IR by make ir-report beside signoff-4
=======  =====================================================================================================

.. End of the generated tables.
