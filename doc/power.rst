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

Release 1.3 (layout route6p, run signoff-9) changes 15 nets of pclk and tck
in metal and no clk path. Its full-load, partial-load and idle figures equal
route6's at the precision of the tables below (full load 87.518 mW against
87.517 mW, partial 6.272 mW, idle 0.622 mW), and its IR drop at full load is
the same, so the tables keep route6's figures. The BIST and shift runs were
not repeated on route6p.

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
16.1 us and ends before 23.8 us in the run's log on route3, route4, route5
and route6. You must check the window against that log when the testbench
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
of the pins on route6 (292,398 of 300,557, and 304 more are clock pins), where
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
(1,862 cells on route6, most of them hold buffers that repair inserted on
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
specification's Power section expects. On route6, the layout of release 1.2,
the margin is 8.2 points (run signoff-6); it was 7.9 points on route5 (run
signoff-5), 3.6 points on route4 (run signoff-4) and 1.3 points on route3.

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
are listed. On full load of route6 (run signoff-6) the own run reads 1.39%
against the sign-off check's 1.47% on VDD and 1.46% against 1.54% on VSS. It
finds the worst VSS point at the same place as the sign-off check (the offset
store macro, ``u_offset.u_store.u_macro``), and the worst VDD point there too,
where the sign-off check finds it at stripe bank 5 (``u_stripe_buf.g_bank[5]``).
On route4 both methods found both rails' worst points in the clock tree near
the middle of the die (1.74% against 1.83% on VDD). The own method reads 5 to
6% low, so the shift drop of 0.82% would be about 0.87% by the sign-off
method, well inside 2.4%.

The SRAM estimate table gives each macro's Liberty figure in every mode and
the estimate that is added to it. The Liberty figure falls with the clock
(0.40 mW a macro at the 100 MHz shift clock), while the added estimate stays.

Decoupling capacitance
----------------------

From release 1.2 decap cells fill the free row space. The Liberty has no view
of them, so the power and IR figures leave them out. Their leakage is about
1.1 uW at SS by circuit simulation, and they hold an estimated 252.6 pF at SS
against the 220.5 pF that full load switches per cycle, 49.7 pF of it in the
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
full     9.070               5.876           4.385       0.382         19.712               67.805
partial  3.245               1.579           1.022       0.426         6.272                67.579
idle     0.093               0.033           0.000       0.496         0.622                37.918
bist     4.892               2.155           2.683       0.450         10.179               62.794
shift    2.192               2.705           1.645       0.298         6.842                40.891
=======  ==================  ==============  ==========  ============  ===================  ==================

Standard-cell power against full load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===================  ==================  =====  ===========  ======
Mode     Standard cells (mW)  Share of full load  Limit  Margin       Target
=======  ===================  ==================  =====  ===========  ======
idle     0.622                3.2%                15%    11.8 points  met
partial  6.272                31.8%               40%    8.2 points   met
=======  ===================  ==================  =====  ===========  ======

Standard-cell power by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =========  ============  =========  =========  ==========
Unit                       full (mW)  partial (mW)  idle (mW)  bist (mW)  shift (mW)
=========================  =========  ============  =========  =========  ==========
u_packer                   3.177      0.818         0.084      1.702      1.251
u_tmpl                     2.693      0.866         0.101      2.968      1.070
g_lane[0].u_lane           2.453      0.643         0.039      0.112      0.463
g_lane[1].u_lane           1.821      0.463         0.031      0.087      0.334
g_lane[3].u_lane           1.810      0.457         0.029      0.081      0.322
g_lane[2].u_lane           1.766      0.460         0.028      0.090      0.320
clock tree, several units  1.458      0.641         0.090      1.450      0.192
u_raster_rd                1.276      0.328         0.034      0.461      0.549
u_stripe_buf               0.982      0.457         0.017      1.904      0.394
u_axi_wr                   0.642      0.141         0.025      0.240      0.349
u_stager                   0.538      0.214         0.006      0.010      0.104
u_scale_prep               0.335      0.303         0.026      0.237      0.351
u_frame                    0.282      0.101         0.025      0.043      0.441
u_offset                   0.201      0.195         0.010      0.299      0.187
ports                      0.080      0.023         0.008      0.009      0.045
u_mbist                    0.075      0.075         0.001      0.104      0.021
unattributed               0.046      0.012         0.002      0.298      0.086
u_regs                     0.032      0.029         0.028      0.040      0.341
u_cdc                      0.021      0.021         0.013      0.019      0.010
u_clkrst                   0.016      0.019         0.015      0.018      0.004
u_tap                      0.006      0.006         0.006      0.006      0.006
spare cells                0.001      0.001         0.001      0.001      0.002
u_pclk_rst_sync            0.000      0.000         0.000      0.000      0.000
=========================  =========  ============  =========  =========  ==========

Partial load by unit
~~~~~~~~~~~~~~~~~~~~

=========================  =====  ==========  ==============  ==========  ============  ============  =========  =========
Unit                       Cells  Clock (mW)  Registers (mW)  Logic (mW)  Leakage (mW)  Partial (mW)  Full (mW)  Idle (mW)
=========================  =====  ==========  ==============  ==========  ============  ============  =========  =========
u_tmpl                     12863  0.381       0.185           0.219       0.081         0.866         2.693      0.101
u_packer                   11058  0.372       0.254           0.113       0.079         0.818         3.177      0.084
g_lane[0].u_lane           5606   0.254       0.242           0.116       0.030         0.643         2.453      0.039
clock tree, several units  191    0.632       0.000           0.000       0.009         0.641         1.458      0.090
g_lane[1].u_lane           4339   0.174       0.166           0.099       0.024         0.463         1.821      0.031
g_lane[2].u_lane           3934   0.177       0.165           0.096       0.022         0.460         1.766      0.028
u_stripe_buf               4410   0.267       0.105           0.070       0.015         0.457         0.982      0.017
g_lane[3].u_lane           3955   0.167       0.166           0.102       0.022         0.457         1.810      0.029
u_raster_rd                5160   0.137       0.083           0.077       0.031         0.328         1.276      0.034
u_scale_prep               3066   0.262       0.003           0.013       0.025         0.303         0.335      0.026
u_stager                   1012   0.139       0.055           0.016       0.005         0.214         0.538      0.006
u_offset                   2062   0.156       0.027           0.002       0.009         0.195         0.201      0.010
u_axi_wr                   2937   0.065       0.036           0.016       0.024         0.141         0.642      0.025
u_frame                    6435   0.014       0.011           0.053       0.024         0.101         0.282      0.025
u_mbist                    301    0.032       0.042           0.001       0.001         0.075         0.075      0.001
u_regs                     3721   0.011       0.004           0.001       0.014         0.029         0.032      0.028
ports                      692    0.000       0.000           0.017       0.006         0.023         0.080      0.008
u_cdc                      143    0.003       0.018           0.000       0.000         0.021         0.021      0.013
u_clkrst                   82     0.000       0.017           0.002       0.000         0.019         0.016      0.015
unattributed               1862   0.000       0.000           0.010       0.002         0.012         0.046      0.002
u_tap                      294    0.003       0.001           0.000       0.002         0.006         0.006      0.006
spare cells                1148   0.000       0.000           0.000       0.001         0.001         0.001      0.001
u_pclk_rst_sync            5      0.000       0.000           0.000       0.000         0.000         0.000      0.000
=========================  =====  ==========  ==============  ==========  ============  ============  =========  =========

SRAM estimates
~~~~~~~~~~~~~~

=====================================  ===============  =========  ============  =========  =========  ==========  ==========
Instance                               Macro            full (mW)  partial (mW)  idle (mW)  bist (mW)  shift (mW)  Added (mW)
=====================================  ===============  =========  ============  =========  =========  ==========  ==========
u_offset.u_store.u_macro               fakeram7_256x32  2.817      2.818         0.129      2.318      0.399       1.500
u_stripe_buf.g_bank[0].u_sram.u_macro  fakeram_256x128  2.856      2.828         0.129      2.423      0.399       3.500
u_stripe_buf.g_bank[1].u_sram.u_macro  fakeram_256x128  2.851      2.827         0.129      2.402      0.399       3.500
u_stripe_buf.g_bank[2].u_sram.u_macro  fakeram_256x128  2.826      2.821         0.129      2.323      0.399       3.500
u_stripe_buf.g_bank[3].u_sram.u_macro  fakeram_256x128  2.830      2.822         0.129      2.329      0.399       3.500
u_stripe_buf.g_bank[4].u_sram.u_macro  fakeram_256x128  2.853      2.828         0.129      2.414      0.399       3.500
u_stripe_buf.g_bank[5].u_sram.u_macro  fakeram_256x128  2.846      2.826         0.129      2.434      0.399       3.500
u_tmpl.g_bank[0].u_bank.u_macro        fakeram_256x128  2.894      2.838         0.129      2.490      0.399       3.500
u_tmpl.g_bank[1].u_bank.u_macro        fakeram_256x128  2.885      2.833         0.129      2.460      0.399       3.500
u_tmpl.g_bank[2].u_bank.u_macro        fakeram_256x128  2.824      2.819         0.129      2.349      0.399       3.500
u_tmpl.g_bank[3].u_bank.u_macro        fakeram_256x128  2.824      2.819         0.129      2.353      0.399       3.500
=====================================  ===============  =========  ============  =========  =========  ==========  ==========

IR drop by mode
~~~~~~~~~~~~~~~

=============  ====  ========  =========  =====================================  ==============  =================
Mode           Rail  Drop (%)  Drop (mV)  Worst point                            At (um)         Figure from
=============  ====  ========  =========  =====================================  ==============  =================
func           VDD   1.47      9.29       u_stripe_buf.g_bank[5].u_sram.u_macro  (142.1, 44.1)   sign-off ir check
func           VSS   1.54      9.68       u_offset.u_store.u_macro               (150.5, 107.5)  sign-off ir check
bist           VDD   1.33      8.40       u_stripe_buf.g_bank[5].u_sram.u_macro  (142.1, 44.1)   sign-off ir check
bist           VSS   1.29      8.10       u_stripe_buf.g_bank[5].u_sram.u_macro  (142.1, 44.1)   sign-off ir check
shift          VDD   0.82      5.13       u_stripe_buf.g_bank[5].u_sram.u_macro  (142.1, 44.1)   own solver run
shift          VSS   0.79      4.95       u_stripe_buf.g_bank[5].u_sram.u_macro  (142.1, 44.1)   own solver run
func, own run  VDD   1.39      8.75       u_offset.u_store.u_macro               (150.5, 107.9)  own solver run
func, own run  VSS   1.46      9.22       u_offset.u_store.u_macro               (150.5, 107.5)  own solver run
=============  ====  ========  =========  =====================================  ==============  =================

IR drop at 1.25 times full load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =============  ==============  =========  ===========
Rail  Full load (%)  1.25 times (%)  Limit (%)  Margin
====  =============  ==============  =========  ===========
VDD   1.47           1.84            3.0        1.16 points
VSS   1.54           1.92            3.0        1.08 points
====  =============  ==============  =========  ===========

Runs
~~~~

=======  =====================================================================================================
Mode     Run that made the figures
=======  =====================================================================================================
full     route6, run signoff-6 (make signoff at commit 5b70768), sign-off power and ir checks on test=workload
partial  route6, make power-runs beside run signoff-6, sign-off power check on test=partial
idle     route6, make power-runs beside run signoff-6, sign-off power check on test=idle
bist     route6, make power-bist on the build of commit 5b70768 (same layout), first BIST pass of test=bist
shift    route6, make power-shift on the build of commit 5b70768 (same layout), IR by make ir-report
=======  =====================================================================================================

.. End of the generated tables.
