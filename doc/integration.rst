=============================
Adare-OWR integration notes
=============================

The output writer is a hard block, placed once beside each decoder core. It
takes the loop filter's stream on its west edge and writes frames into the
memory fabric from its east edge. APB, the test port and the scan ports come
in on the north edge, and the south edge is covered by the SRAM row. The
first outline is about 290 x 145 um, and the final one is given by the LEF.
Port names, registers and their rules are in the interface specification (Adare-OWR interface), and the
budgets behind the numbers below are derived in the Adare-OWR output writer specification.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 1.0 GHz
     - from the line rate, 100 MHz in scan shift. It may run continuously,
       because the block gates it at its root when idle.
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous to clk
   * - ``tck``
     - up to 25 MHz
     - test clock, asynchronous to both. It may stay stopped in normal use.

The block synchronizes each crossing between these clocks itself. Its
constraints bound each crossing path to one clk period and check no hold on
them, and chip timing should take them from the block's SDC.

``rst_n`` and ``presetn`` can be asserted without a clock. Because the resets
inside are synchronous, a reset takes effect only while its clock runs, and
each domain leaves reset a few cycles after its reset input is released. The
block shows this on its ports (``lf_ready`` low, ``CLK_RESET_ACTIVE``
high). ``rst_n`` also resets the TAP, which has no TRST.
The TAP leaves reset only once TCK runs, and until then the block ignores any
BIST request from it.

Each reset can be applied alone. Because ``rst_n`` alone abandons a frame and
any open burst, the fabric port that the block drives must be reset with it.
``presetn`` alone lets a running frame finish.


Stream neighbour
================

The loop filter sits beside the west edge. Its stream has 400 ps of external
delay in each direction at 1.0 GHz, which assumes the source registers its
outputs and the ``lf_ready`` input next to the boundary. ``lf_ready`` can
stay low for long stretches: while the clock is gated, in reset, during BIST
and while two superblocks of the next frame wait for their START. The source
must hold its beat through them.


AXI neighbour
=============

The fabric is far from the block, and its ports have 550 ps of external delay
at 1.0 GHz, and a register slice at the fabric end is expected. The block
writes with one ID (0), INCR bursts of 16-byte beats of at most nine beats,
cache 4'b0011 and prot 3'b000. It issues no reads and no exclusive accesses.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Workload
     - Bytes written
     - Share of W cycles
   * - 8K60, P010
     - 5.97 GB/s
     - up to 42%
   * - 8K60, 8-bit
     - 2.99 GB/s
     - up to 23%
   * - 4K60, 8-bit
     - 0.75 GB/s
     - up to 6%

The share counts the partial first and last beats of unaligned rows. A
response other than OKAY sets ``AXI_ERR`` and does not stop the frame.


APB and interrupt
=================

The APB port is on pclk with 4.5 ns of external delay in each direction.
Accesses are 32 bits wide at word addresses 0x000 to 0x220, and PREADY adds
wait states on each access. ``irq`` is an active-high level on pclk, the OR
of the enabled sticky status bits, and software clears it by writing 1 to
those bits.


Test port
=========

The TAP follows IEEE 1149.1 with a 4-bit instruction register and takes 45% of
the TCK period as external delay. ``tap_tdo`` changes on the falling edge of
TCK, and ``tap_tdo_en`` is high only in Shift-IR and Shift-DR, which lets you
join several TDOs on one line. IDCODE is 0x10A7E001. Its manufacturer field
(bits [11:1]) is zero. The chip's boundary-scan description must therefore
name the block by its part number. The BIST instruction and register are
described in the interface document.


Scan
====

``scan_en`` and ``scan_mode`` must be tied to 0 in functional use. For a scan
test ``scan_mode`` is held at 1 throughout and ``scan_en`` selects shift. Shift
runs clk and pclk at 100 MHz, with 40% of the period as external delay on the
scan ports.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chains
     - Clock
     - Ports
     - Length
   * - 14
     - clk
     - ``scan_in[13:0]``, ``scan_out[13:0]``
     - about 520
   * - 2
     - pclk
     - ``scan_in[15:14]``, ``scan_out[15:14]``
     - about 550

A chain may invert its data, because the kit's scan flop has only a QN
output. Take each chain's inversion from the stitched netlist. The TAP and
the reset synchronizers are not on a chain.


Power and bumps
===============

The block has one supply domain, ``VDD`` and ``VSS``, with timing signed off
at 0.63 V. Its grid runs from M1 to M9, with M8 and M9 for power only.
The block expects to sit under one bump array at 50 um pitch with VDD and VSS
alternating on its sites. The IR analysis assumes the site positions given in
the specification. If the chip's array falls elsewhere on the block, its M9
straps must be moved to the real bump columns and the IR analysis repeated.

The block's static drop limit is 15 mV per rail at full load, measured from
its bump pads. The drop in the package and above the pads adds to it and
must come out of the chip's own share. The SRAM figures in the IR and power
reports are estimates (3.5 mW for each 256x128, 1.5 mW for the 256x32,
accessed every cycle). The power reports cover the idle, partial and
full-load workloads of the specification. At idle no macro enable or clock
pin toggles, and the macros draw only leakage.


Hand-off views
==============

The repository's Makefile builds all views from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - the block's layout, macros merged
   * - LEF
     - abstract with outline, pins and M8 and M9 power
   * - Liberty
     - timing model of the block for each sign-off corner
   * - Netlist
     - final routed Verilog netlist with scan stitched
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - one constraint file for each mode (func, shift, bist)

With them come the timing reports of each mode at SS and FF, the IR report,
idle, partial and full-load power, and the BIST and TAP simulations on the
final netlist. The README gives the sign-off state and the measured results
against the targets.
