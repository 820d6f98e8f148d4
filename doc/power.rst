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
full       testbench run ``test=workload``, over the paced 8K60 frame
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
(1,336 cells and under 0.07 mW in every mode, most of them hold buffers that
repair inserted on nets with no named neighbour).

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
specification's Power section expects. On route3 the margin was 1.3 points,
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
qualifies the command crossing's data. The frame copy and the template banks'
``wdata_q`` are left as they are. The frame copy is read by the stager before
the first start and has a reset, and ``wdata_q`` would need an enable on the
write alone in every SRAM wrapper. Both would take a new layout pass, for
about 0.7 mW more at partial load.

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
the same place as the sign-off check (``clkbuf_0__018384_`` for VDD and the
offset unit's SRAM for VSS), with 1.46% against 1.55% on VDD and 1.50% against
1.57% on VSS. The own method reads about 6% low, so the shift drop of 0.81%
would be about 0.86% by the sign-off method, well inside 2.4%.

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
full     10.532              7.386           4.426       0.351         22.695               67.816
partial  4.359               2.993           1.024       0.397         8.772                67.579
idle     0.157               0.128           0.000       0.464         0.749                37.918
bist     6.568               3.863           3.574       0.410         14.415               62.784
shift    2.251               2.711           1.638       0.276         6.877                40.891
=======  ==================  ==============  ==========  ============  ===================  ==================

Standard-cell power against full load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===================  ==================  =====  ===========  ======
Mode     Standard cells (mW)  Share of full load  Limit  Margin       Target
=======  ===================  ==================  =====  ===========  ======
idle     0.749                3.3%                15%    11.7 points  met
partial  8.772                38.7%               40%    1.3 points   met
=======  ===================  ==================  =====  ===========  ======

Standard-cell power by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =========  ============  =========  =========  ==========
Unit                       full (mW)  partial (mW)  idle (mW)  bist (mW)  shift (mW)
=========================  =========  ============  =========  =========  ==========
u_tmpl                     3.302      1.535         0.082      3.675      1.076
u_packer                   3.187      0.807         0.077      1.721      1.237
g_lane[0].u_lane           2.498      0.650         0.036      0.190      0.462
g_lane[1].u_lane           1.952      0.492         0.031      0.190      0.351
clock tree, several units  1.738      0.809         0.083      1.699      0.223
g_lane[3].u_lane           1.715      0.430         0.024      0.076      0.296
g_lane[2].u_lane           1.712      0.442         0.025      0.132      0.311
u_frame                    1.625      1.367         0.026      1.049      0.445
u_stripe_buf               1.513      0.779         0.027      3.444      0.466
u_raster_rd                1.297      0.331         0.032      0.426      0.532
u_axi_wr                   0.676      0.148         0.024      0.268      0.347
u_stager                   0.610      0.272         0.008      0.053      0.118
u_scale_prep               0.307      0.267         0.021      0.206      0.334
u_regs                     0.167      0.163         0.162      0.226      0.363
u_offset                   0.116      0.108         0.009      0.221      0.163
ports                      0.075      0.024         0.008      0.009      0.042
unattributed               0.069      0.013         0.002      0.630      0.065
u_mbist                    0.058      0.056         0.001      0.125      0.022
u_clkrst                   0.045      0.047         0.042      0.042      0.006
u_cdc                      0.028      0.027         0.020      0.027      0.012
u_tap                      0.006      0.006         0.006      0.006      0.006
u_pclk_rst_sync            0.000      0.000         0.000      0.000      0.000
=========================  =========  ============  =========  =========  ==========

Partial load by unit
~~~~~~~~~~~~~~~~~~~~

=========================  =====  ==========  ==============  ==========  ============  ============  =========  =========
Unit                       Cells  Clock (mW)  Registers (mW)  Logic (mW)  Leakage (mW)  Partial (mW)  Full (mW)  Idle (mW)
=========================  =====  ==========  ==============  ==========  ============  ============  =========  =========
u_tmpl                     13067  0.597       0.678           0.192       0.067         1.535         3.302      0.082
u_frame                    7050   0.452       0.820           0.073       0.022         1.367         1.625      0.026
clock tree, several units  243    0.797       0.000           0.000       0.012         0.809         1.738      0.083
u_packer                   11207  0.377       0.255           0.104       0.072         0.807         3.187      0.077
u_stripe_buf               5282   0.563       0.120           0.072       0.024         0.779         1.513      0.027
g_lane[0].u_lane           5489   0.271       0.241           0.111       0.028         0.650         2.498      0.036
g_lane[1].u_lane           4515   0.177       0.168           0.123       0.025         0.492         1.952      0.031
g_lane[2].u_lane           4157   0.156       0.167           0.099       0.019         0.442         1.712      0.025
g_lane[3].u_lane           3623   0.160       0.166           0.086       0.018         0.430         1.715      0.024
u_raster_rd                4536   0.144       0.082           0.075       0.029         0.331         1.297      0.032
u_stager                   1284   0.194       0.053           0.019       0.006         0.272         0.610      0.008
u_scale_prep               3307   0.229       0.003           0.014       0.020         0.267         0.307      0.021
u_regs                     4498   0.051       0.099           0.001       0.011         0.163         0.167      0.162
u_axi_wr                   2927   0.071       0.036           0.017       0.023         0.148         0.676      0.024
u_offset                   2098   0.070       0.027           0.003       0.009         0.108         0.116      0.009
u_mbist                    246    0.013       0.041           0.001       0.001         0.056         0.058      0.001
u_clkrst                   70     0.027       0.016           0.003       0.000         0.047         0.045      0.042
u_cdc                      162    0.007       0.018           0.002       0.000         0.027         0.028      0.020
ports                      560    0.000       0.000           0.018       0.006         0.024         0.075      0.008
unattributed               1336   0.000       0.000           0.011       0.002         0.013         0.069      0.002
u_tap                      301    0.003       0.001           0.000       0.002         0.006         0.006      0.006
u_pclk_rst_sync            5      0.000       0.000           0.000       0.000         0.000         0.000      0.000
=========================  =====  ==========  ==============  ==========  ============  ============  =========  =========

SRAM estimates
~~~~~~~~~~~~~~

=====================================  ===============  =========  ============  =========  =========  ==========  ==========
Instance                               Macro            full (mW)  partial (mW)  idle (mW)  bist (mW)  shift (mW)  Added (mW)
=====================================  ===============  =========  ============  =========  =========  ==========  ==========
u_offset.u_store.u_macro               fakeram7_256x32  2.818      2.818         0.129      2.310      0.399       1.500
u_stripe_buf.g_bank[0].u_sram.u_macro  fakeram_256x128  2.856      2.828         0.129      2.419      0.399       3.500
u_stripe_buf.g_bank[1].u_sram.u_macro  fakeram_256x128  2.851      2.827         0.129      2.397      0.399       3.500
u_stripe_buf.g_bank[2].u_sram.u_macro  fakeram_256x128  2.827      2.821         0.129      2.321      0.399       3.500
u_stripe_buf.g_bank[3].u_sram.u_macro  fakeram_256x128  2.832      2.822         0.129      2.332      0.399       3.500
u_stripe_buf.g_bank[4].u_sram.u_macro  fakeram_256x128  2.856      2.828         0.129      2.420      0.399       3.500
u_stripe_buf.g_bank[5].u_sram.u_macro  fakeram_256x128  2.849      2.827         0.129      2.443      0.399       3.500
u_tmpl.g_bank[0].u_bank.u_macro        fakeram_256x128  2.897      2.838         0.129      2.488      0.399       3.500
u_tmpl.g_bank[1].u_bank.u_macro        fakeram_256x128  2.881      2.833         0.129      2.453      0.399       3.500
u_tmpl.g_bank[2].u_bank.u_macro        fakeram_256x128  2.825      2.819         0.129      2.350      0.399       3.500
u_tmpl.g_bank[3].u_bank.u_macro        fakeram_256x128  2.825      2.819         0.129      2.352      0.399       3.500
=====================================  ===============  =========  ============  =========  =========  ==========  ==========

IR drop by mode
~~~~~~~~~~~~~~~

=============  ====  ========  =========  =====================================  ==============  =================
Mode           Rail  Drop (%)  Drop (mV)  Worst point                            At (um)         Figure from
=============  ====  ========  =========  =====================================  ==============  =================
func           VDD   1.55      9.78       clkbuf_0__018384_                      (131.1, 71.0)   sign-off ir check
func           VSS   1.57      9.92       u_offset.u_store.u_macro               (150.5, 107.5)  sign-off ir check
bist           VDD   1.46      9.22       clkbuf_leaf_15__016925_                (131.3, 73.2)   sign-off ir check
bist           VSS   1.38      8.70       _069799_                               (82.1, 64.3)    sign-off ir check
shift          VDD   0.81      5.13       u_stripe_buf.g_bank[5].u_sram.u_macro  (142.1, 44.1)   own solver run
shift          VSS   0.79      4.95       u_stripe_buf.g_bank[5].u_sram.u_macro  (142.1, 44.1)   own solver run
func, own run  VDD   1.46      9.18       clkbuf_0__018384_                      (131.1, 71.0)   own solver run
func, own run  VSS   1.50      9.44       u_offset.u_store.u_macro               (150.5, 107.5)  own solver run
=============  ====  ========  =========  =====================================  ==============  =================

IR drop at 1.25 times full load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =============  ==============  =========  ===========
Rail  Full load (%)  1.25 times (%)  Limit (%)  Margin
====  =============  ==============  =========  ===========
VDD   1.55           1.94            3.0        1.06 points
VSS   1.57           1.97            3.0        1.03 points
====  =============  ==============  =========  ===========

Runs
~~~~

=======  =====================================================================================================================================
Mode     Run that made the figures
=======  =====================================================================================================================================
full     route3, own sign-off power and ir run on test=workload, equal to the whole sign-off run of commit b07a3b8 (90.51 mW, 1.55% and 1.57%)
partial  route3, sign-off power check on test=partial (build/signoff-power/partial)
idle     route3, sign-off power check on test=idle (build/signoff-power/idle)
bist     route3, own sign-off power and ir run on the first BIST pass of test=bist,sram_stuck=u_tmpl.g_bank_3_.u_bank.u_macro
shift    route3, own run: scan shift dump, power in OpenSTA, own IR solver run
=======  =====================================================================================================================================

.. End of the generated tables.
