=====================================
Adare-OWR output writer specification
=====================================

The output writer (block and top module ``owr``) takes reconstructed AV1
samples from the decoder core's loop filter in superblock order, tile by tile,
adds film grain, crops each frame to its conformance window and writes it to
memory in raster order over an AXI4 write manager. Film grain is bit exact to
the AV1 Bitstream and Decoding Process Specification, section 7.18.3 (film
grain synthesis process). The block is built on ASAP7 for 1.0 GHz with about
50,000 placed standard cells and 11 SRAM macros. An 8K TV SoC carries two of
them, one per decoder core.

You will find the ports, the registers and the outcome of each request that
software or a neighbour can make in the interface specification (Adare-OWR interface). This document
describes how the block meets them.


Rates and sizes
===============

The clock follows from the line rate. The stream delivers four samples a beat
and one beat a cycle, which gives 4.0 Gsamples/s at 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Quantity
     - Value
     - Derivation
   * - 8K60 4:2:0 10-bit, visible
     - 2.99 Gsamples/s
     - 7680 x 4320 x 1.5 x 60
   * - 8K60 as streamed
     - 3.01 Gsamples/s
     - 120 x 68 superblocks of 6144 samples, 60 times a second
   * - Share of input capacity at 8K60
     - 75.2%
     - 3.01 / 4.0
   * - Superblock
     - 6144 samples, 1536 beats, 768 words
     - 64x64 luma and two 32x32 chroma, four samples a beat, eight a word
   * - Superblock period at 8K60
     - 2,042 cycles
     - 1 s / (8160 x 60)
   * - Stripe buffer
     - 1536 words in six 256x128 banks
     - two superblock slots of 768 words
   * - Grain blocks
     - 32x32 luma, 16x16 chroma
     - four of each plane in a superblock
   * - Block columns at 8K
     - 240
     - 7680 / 32, within the 256 entries of the offset store
   * - Grain stripes at 8K
     - 135
     - 4320 / 32, an 8-bit stripe index
   * - Template windows
     - 64x64 luma, two 32x32 chroma
     - template rows and columns 9 to 72 and 6 to 37
   * - Template words
     - 576
     - 64 x 6 luma and 2 x 32 x 3 chroma, twelve values a word
   * - 4K60 as streamed
     - 0.752 Gsamples/s
     - 60 x 34 superblocks, a beat every 5.32 cycles
   * - Superblock period at 4K60
     - 8,170 cycles
     - 1 s / (2040 x 60)

The stream carries whole superblocks, including the samples beyond the frame
edge. Because the last of the 68 superblock rows at 8K is half padding, the
stream rate at 8K60 is 3.01 Gsamples/s rather than the 2.99 of the visible
frame. The remaining quarter of the input capacity absorbs template bank
stalls and crop.

The throughput target is that the input accepts at least 2.99 Gsamples/s in
steady state with grain on all planes and AXI never stalled. The full-load
bench run offers a beat in each cycle and reports the accepted rate as
``bench_gsamples_per_s``. When you read that figure, note that a real 8K60
stream needs 3.01, and the measured rate must clear that as well.

You set the number of grain lanes with the package parameter ``LANES`` (4 to
6, default 4). Lanes beyond four let the read side catch up after template bank stalls
and crop. ``LANES`` is set after the first synthesis, within its range, to
bring the placed standard-cell count nearest 50,000. If the count is still far
off, the planned size is corrected, and no logic is added or removed to meet
it.


Data flow
=========

Samples flow west to east through the units below. Each unit is one module in
one file.

.. list-table::
   :header-rows: 1
   :widths: 18 12 52 18

   * - Unit
     - Clock
     - Job
     - Cells (LANES=4)
   * - ``owr_stager``
     - clk_st
     - takes beats, assembles words, fills a free slot, announces each stored superblock
     - 2,000
   * - ``owr_stripe_buf``
     - clk_g
     - six bank wrappers, one write and two read ports, bank-select mux
     - 4,000
   * - ``owr_raster_rd``
     - clk_be
     - reads a slot back as row segments, with the luma average for chroma
     - 3,000
   * - ``owr_offset``
     - clk_g
     - random offset of each grain block, row-above store (256x32)
     - 2,500
   * - ``owr_tmpl``
     - clk_be
     - four template banks, load path, read scheduler, aligners
     - 6,000
   * - ``owr_lane`` (x LANES)
     - clk_be
     - overlap blend, scaling, chroma merge, noise, add and clip
     - 14,000
   * - ``owr_scale_prep``
     - clk_g
     - segment slopes of the three scaling functions at frame start
     - (in lanes)
   * - ``owr_packer``
     - clk_be
     - crop, output format, beat assembly with strobes, raster addresses
     - 5,000
   * - ``owr_axi_wr``
     - clk_be
     - AW queue, W skid buffer, response counting
     - 2,500
   * - ``owr_regs``
     - pclk
     - APB register file, film grain parameters, status, interrupt
     - 3,500
   * - ``owr_tap``, ``owr_mbist``
     - tck, clk_g
     - IEEE 1149.1 test port, March C- BIST of all 11 macros
     - 3,400
   * - ``owr_frame``, ``owr_clkrst``, ``owr_cdc``
     - clk_g, clk_free
     - frame control, reset synchronizers, gates and wake control, crossings
     - 600

The plan estimated about 47,000 cells from synthesis and 5,000 more from hold
buffers, repair and the clock tree. The first synthesis at LANES = 4, the
smallest count in the customer's range, gave 60,774 cells and about 15,600
flops (14,442 on clk, 1,104 on pclk and the rest on tck), so the planned size
is corrected to about 76,000 placed standard cells rather than padded or cut.
The run records derive the figures. SRAMs, clock gates and synchronizers
are instantiated only through the wrappers ``owr_sram_256x128``,
``owr_sram_256x32``, ``owr_icg``, ``owr_sync`` and ``owr_rst_sync``.

Stager
------

The stager holds the stream's port registers. It counts beats against the
fixed order of a superblock (Y rows 0 to 63, then Cb rows 0 to 31, then Cr
rows 0 to 31) and writes one stripe-buffer word for each accepted beat. Beats
2m and 2m+1 form word m. The first beat writes the word with its upper half
zero and the second rewrites it whole, because the macros have no write mask.

After a clk-domain reset, or when the beat count and ``lf_first`` disagree,
the stager accepts and discards beats up to the first beat of a frame
(superblock 0,0 with ``lf_first``) and reports ``STREAM_LOST``. A superblock
is announced to the offset unit only when its last beat is stored, so a
superblock abandoned part-way never reaches the offset unit's queue. When a
stream breaks after a frame's first superblock was stored, the stager puts a
break marker into the same queue, behind that frame's last stored superblock.

A beat that arrives at an idle block reaches its first stripe-buffer write
within six cycles. The count starts at the first edge at which ``lf_valid`` is
high and ends at the edge at which the macro samples ``ce_in`` and ``we_in``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - E1
     - the wake group sees ``lf_valid``, sets the root enable and ``lf_ready``
   * - E2
     - first gated edge, handshake into the port registers
   * - E3
     - stager registers the write request
   * - E4
     - bank wrapper registers it
   * - E5
     - the macro samples the write

Stripe buffer
-------------

Slot s uses banks 3s to 3s+2. The stager writes one slot while the raster
reader reads the other, and their accesses stay on separate banks. A word
holds eight samples. Sample k sits in bits [16k+9:16k], and bits
[16k+15:16k+10] are zero.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bank
     - Contents
     - Address
   * - 3s
     - luma rows 0 to 31
     - row x 8 + word
   * - 3s+1
     - luma rows 32 to 63
     - (row - 32) x 8 + word
   * - 3s+2
     - Cb rows 0 to 31, Cr rows 0 to 31
     - Cb: row x 4 + word, Cr: 128 + row x 4 + word

The bank-select mux and its wire sit in the SRAM read cycle. Read data goes
from the macro pins through the 6:1 mux into a register in the same cycle. A
request presented in cycle c is registered by the wrapper at edge c+1, sampled
by the macro at c+2 and registered by the user at c+3.

Raster reader
-------------

The reader takes the slots in order 0, 1, 0, 1, once the offset unit has
marked a slot's offsets valid. It sends 64 luma rows and then 32 chroma rows
to the template unit in groups of up to ``LANES`` samples, and a group stays
within one row. In a chroma row the lanes take Cb and Cr alternately, 64
samples a row. Each chroma sample carries the average of the two co-located
luma samples of row 2j, read from the other bank of the slot on the second
read port. In the last chroma column of a frame of odd width the second luma
sample is column w-1, as the standard clamps it, and not the padding beyond
it.

The reader sends a group only when the packer has room for it. Nothing after
the template unit can stall.

Offsets and the row above
-------------------------

The random value of grain block column c in stripe r is the top 8 bits of the
16-bit LFSR of the AV1 specification, section 7.18.3.2 (random number
process), after c+1 steps from the stripe seed::

    seed(r) = grain_seed ^ (((r*37 + 178) & 255) << 8) ^ ((r*173 + 105) & 255)

The offset unit reaches column c by a jump-ahead with constant GF(2)
matrices, which lets a tile start at any column. For each slot it supplies the
current values (two stripes by two blocks), the left values (column 2X-1),
the above values (stripe 2Y-1) and the above-left value.

The 256x32 store holds, for each block column, the random value of the bottom
stripe of the superblock last processed in that column, tagged with the stripe
index. Superblock (X,Y) reads entries 2X and 2X+1 for stripe 2Y-1, then
overwrites them with stripe 2Y+1. Its above-left value (column 2X-1, stripe
2Y-1) was read by superblock (X-1,Y) just before that superblock overwrote the
entry, and it is carried forward in a register. At the first superblock column
of a tile the predecessor is not the left neighbour, and the value is
regenerated by the jump-ahead. A tag that does not match where a hit is
expected sets ``TAG_ERR``.

Templates
---------

Because the AV1 offsets run from 0 to 15, only template rows and columns 9 to
72 (luma) and 6 to 37 (chroma 4:2:0) are ever read. Software loads these
windows before each frame: 64 luma rows of six words and two chroma planes of
32 rows of three words, twelve 10-bit values a word, 576 words in all. The
word format and the load procedure are in the interface specification (Adare-OWR interface).

.. list-table::
   :header-rows: 1
   :widths: 15 55 15 15

   * - Bank
     - Contents
     - Addresses
     - Words
   * - T0
     - luma window rows 0 to 31, Cb rows 0 to 15
     - 0 to 239
     - 240
   * - T1
     - luma window rows 32 to 63, Cb rows 16 to 31
     - 0 to 239
     - 240
   * - T2
     - Cr rows 0 to 15
     - 0 to 47
     - 48
   * - T3
     - Cr rows 16 to 31
     - 0 to 47
     - 48

The map follows the overlap rows. There the current block reads rows 0 to 31
of a luma window (0 to 15 of a chroma window) and the block above reads rows
32 to 63 (16 to 31). A luma overlap row therefore reads T0 and T1, and a
chroma overlap row, where Cb and Cr alternate sample by sample, gives each of
its four streams (Cb and Cr, current and above) a bank of its own. A lane row
needs at most four words for its 34 values, and the left block's tail comes
from a fifth read. Bank conflicts elsewhere stall the lanes for a cycle and
are paid from the spare quarter of input capacity.

Lanes
-----

Each lane takes one sample a cycle at a fixed latency and performs, in order:

#. the overlap blend (27 and 17 for luma, 23 and 22 for chroma), then clip,
#. the scaling lookup, evaluated per sample from the frame's points (for
   10-bit, ``lut[x>>2]`` and ``lut[(x>>2)+1]`` interpolated),
#. for chroma, the merge of the sample with the luma average,
#. noise = Round2(scale x grain, ScalingShift),
#. the add and the clip to the range the parameters select.

``owr_scale_prep`` computes the slope of each scaling segment when a frame
starts (deltaY x ((65536 + (deltaX >> 1)) / deltaX), as in section 7.18.3.4
of the AV1 specification), and no lane divides.

Packer and AXI manager
----------------------

The packer crops to the conformance window and writes a semi-planar frame (a Y
plane and an interleaved CbCr plane) as 8-bit, P010 or packed 10-bit (four
samples in five bytes). Each row segment of a superblock inside the window
becomes one burst. The longest segment is a P010 luma row of 128 bytes. It
spans nine beats when it does not start on a 16-byte boundary, well inside the
256-byte limit. Packed 10-bit needs a left crop that is a multiple of 4, which
keeps segments of neighbouring superblocks off each other's bytes. The AXI
manager splits a burst at a 4 KB boundary and counts write responses for the
end of the frame.

Registers, TAP and BIST
-----------------------

``owr_regs`` holds the frame and film grain parameters on pclk. The clk domain
captures them when it sees the start request, as the ``owr_frame_t`` and
``owr_grain_t`` structures of ``owr_pkg``. Template words pass through a
128-bit staging register. ``owr_tap`` is the IEEE 1149.1 test port with
IDCODE, BYPASS and a BIST data register. ``owr_mbist`` runs March C- on all 11
macros in parallel at 1.0 GHz with all-zero, all-one and checkerboard
backgrounds, and keeps a fail bit per macro. While BIST owns the macros, the
wrappers' ``bist_sel`` switches the macro ports to the BIST engine.

The ID register and the IDCODE tell release 1.3 and later from earlier
parts. Release 1.3 is a metal-only revision of release 1.2, so its ports,
registers and timing are those of 1.2, and only the two identity values
differ. Releases 1.4 and 1.5 keep the values of 1.3, so they do not tell
1.3, 1.4 and 1.5 apart.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Value
     - Releases 1.0 to 1.2
     - Releases 1.3 to 1.5
   * - ID register (APB 0x000)
     - 0x4F575201
     - 0x4F575202
   * - IDCODE
     - 0x10A7E001 (version 1)
     - 0x20A7E001 (version 2)


Frame sequence
==============

A frame begins with superblock (0,0) carrying ``lf_first``. The stager may
fill free slots with it, and with the next superblock, before software has
started the frame. The offset unit and the reader take a frame's first
superblock only once a new START has captured that frame's parameters
(``frame_armed``). Otherwise superblocks of the next frame would be processed
with the previous frame's seed and geometry.

``BUSY`` runs from START to the frame's last write response. Slots that wait
for a START do not count. The frame ends when all its superblocks,
ceil(W/64) x ceil(H/64) of them, have been read and all bursts have their
responses. ``DONE`` is then set.

A frame whose stream is lost ends early. The offset unit takes a break marker
as soon as it reaches the head of the queue and passes it to frame control
only if the frame that took the superblocks ahead of it is still armed. Frame
control then ends the frame once no slot that it took waits to be read and
the back end has drained. A marker behind a frame that has taken nothing, or
that has already ended, is dropped, so a frame whose first superblock was
abandoned waits for the next one. The queue holds four entries, because a
marker can wait between a first superblock held for its START and the next
superblock.

A BIST request waits until no frame is busy and the stripe buffer holds no
superblock, whole or in part, so no streamed data is lost. While it waits
outside a frame, and while BIST runs, ``lf_ready`` is low. A START is still
taken while the request waits, which lets superblocks that wait for their
START go through first. BIST overwrites the template banks, so it clears ``TMPL_VALID``.


Clocking
========

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Use
   * - clk
     - 1.0 GHz
     - datapath, macros, BIST (100 MHz in shift)
   * - pclk
     - 100 MHz
     - APB register file
   * - tck
     - 25 MHz
     - test port

The three clocks are asynchronous to each other. There are three modes.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Setting
   * - func
     - ``scan_en`` and ``scan_mode`` at 0
   * - shift
     - ``scan_en`` and ``scan_mode`` at 1, clk and pclk at 100 MHz
   * - bist
     - the BIST select held at 1 by case analysis, leaving only BIST paths to the macros

Clock gates
-----------

Because the SoC keeps clk running between frames, clk is gated at its root.
Inside the root gate, two branch gates follow the data flow.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Clock
     - Clocks
     - Closes when
   * - clk_free
     - wake group: reset synchronizer, synchronizers of wake requests, wake controller, ``lf_ready`` register
     - never
   * - clk_g
     - offset unit, frame control, clk side of the crossings, BIST, all 11 macros
     - no superblock or part of one in the stripe buffer, datapath, AXI manager and BIST idle, no crossing request pending, ``lf_ready`` already low
   * - clk_st
     - stager
     - no beat in its pipeline and no write pending
   * - clk_be
     - reader, template unit, lanes, packer, AXI manager
     - all stages of these units empty (valid bits and counters), no template write or BIST active

The root enable comes from a flop in the wake group. Its sources (``lf_valid``,
a synchronized APB or TAP request) are registered in the wake group first.
Nothing from the gated tree reaches the root enable combinationally. The root
gate cannot close with a write response outstanding, because the AXI manager
is not idle then. ``lf_ready`` comes from the wake group and is low whenever
the root gate is closed, and no beat can be taken while the stager has no
clock.

Closing clk_be on "no slot ready and no burst open" alone would strand
samples in the lanes and the packer until the next superblock arrived. Its
condition therefore covers all stages.

Inside the branches, register groups with enables get local gates (inferred
or through ``owr_icg``), the lane pipelines are gated by their valid bits and
the pclk register file by its write enable. At least 92% of the roughly 8,500
flops must sit behind a gate, which allows about 680 ungated flops. A
macro's ``ce_in`` is high only for an access, and at idle no macro enable or
clock pin toggles. The test enable of each gate is ``scan_en``.

The frame unit's copy of the grain parameters (631 flops) loads only on a
frame start, whose enable qualifies the command crossing's data. Synthesis
does not gate such an enable, so the copy has its own ``owr_icg`` enabled by
the start. It has no reset, so a reset need not open its gate. Without that
gate the copy took every clk edge while the root gate was open, which at
partial load is nearly always.

The same holds for the other groups whose enables synthesis leaves as
recirculating multiplexers, so each has its own ``owr_icg`` on the condition
under which it loads:

- the frame unit's copy of the frame parameters (207 flops), enabled by a
  reset or a frame start, since the stager reads its reset value before the
  first start;
- each SRAM wrapper's write data register (128 flops in each of the ten
  256x128 wrappers), enabled by a write from the functional or the BIST port.
  The register holds through reads, whose data the macro ignores;
- four register groups of the pclk register file, each enabled by a pclk
  reset or by the decode that loads it: the frame parameters and the film
  grain parameters by an accepted write to their words, the template staging
  words by an accepted write or a sent commit, and the read data register by
  a response.

Registers that hardware updates (status, sticky bits, the command state and
the crossings' handshake) keep their own clocking.

Balanced latency
----------------

The wake group holds port registers and talks to gated flops. Its clock is
therefore balanced to the mean latency of the gated registers and not taken
from the root. Only the clock pin of the root gate itself is early. Its enable
path has the period less the tree latency, about 700 ps for a latency of 180
to 300 ps at SS.

Resets
------

``rst_n`` resets the clk domain through ``owr_rst_sync`` (asynchronous
assertion, synchronous release). Inside, all resets are synchronous, because
no ASAP7 scan flop has an asynchronous reset. ``presetn`` resets the pclk
domain in the same way.

A clk-domain reset forces the root gate, both branch gates and every
instantiated local gate whose registers have a reset open, and a pclk-domain
reset opens the gates of the pclk register groups. The internal reset is held for at least four
clk edges with the gates open. A synchronous reset behind a closed gate would
otherwise not reach its flops, and a short ``rst_n`` pulse would leave them
in their old state.

The TAP's reset synchronizer on tck asserts asynchronously from ``rst_n``.
The TAP also resets when TMS is high for five TCK cycles. At power-up TCK
may be stopped, and the TAP flops then hold random values, including a BIST
request. The clk domain therefore ignores BIST requests, both for start and
for wake, until its synchronized copy of the TAP reset shows that TCK edges
have released the TAP. For the same reason ``tap_tdo`` and ``tap_tdo_en`` are
gated by the TAP's reset, so both are low from the assertion of ``rst_n``
until TCK releases the TAP.

Crossings
---------

Each request between domains is a four-phase level handshake. The request is
held until the acknowledge is seen, then both return low.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Request
     - From, to
     - Data
   * - frame start
     - pclk to clk
     - frame and grain parameters, captured by the clk side when it sees the request
   * - template write
     - pclk to clk
     - 128-bit staging register, captured the same way
   * - BIST start
     - tck to clk
     - none, acknowledged at the end of the run
   * - status and events
     - clk to pclk, clk to tck
     - levels through ``owr_sync``, events in the same four-phase form

Each side latches its own domain's reset as a flag and holds it until the
other side has seen it and the request is low. No new request is accepted
across that crossing before then. This stops a clk reset shorter than the
synchronizer delay from re-running a request that the pclk side has already
reported as aborted. A START cut off by a clk reset is reported as
``START_ABORTED``, and no frame starts twice.

Crossing paths have a maximum delay of one clk period and no hold check.
Data captured across a crossing is stable while its request is high. BUSY
refuses parameter writes, and a template commit holds the APB access until
the word is written.


Floorplan
=========

Outline
-------

The outline is a rectangle twice as wide as it is high, at 54% utilization
(standard cells, taps and macros over the core).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Area (um²)
     - Derivation
   * - Ten 256x128 macros
     - 14,045
     - 16.72 x 84 um each
   * - One 256x32 macro
     - 351
     - 8.36 x 42 um
   * - Standard cells and taps
     - about 7,800
     - 8,400 scan flops at 0.36 um², 43,600 cells at about 0.1 um², taps
   * - Core at 54%
     - about 41,100
     - 22,200 / 0.54

At 2:1 that is about 287 x 143 um, rounded to a first outline of about
290 x 145 um. With the corrected cell count the floorplan script sizes the die
for 54% and came to 315.36 x 157.68 um at the first full pass, which is the
outline to freeze.

Macro row
---------

The ten 256x128 macros stand upright in one row along the south edge, west to
east S0 to S5 and then T0 to T3. Each macro has all its pins on its west edge
on M4. Neighbours are mirrored in pairs so that their pins face a shared
channel about 16 um wide, which leaves room for the wrappers' registers and
the hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Pair
     - Orientation
     - Channel
   * - S0, S1
     - MY, R0
     - between S0 and S1
   * - S2, S3
     - MY, R0
     - between S2 and S3
   * - S4, S5
     - MY, R0
     - between S4 and S5
   * - T0, T1
     - MY, R0
     - between T0 and T1
   * - T2, T3
     - MY, R0
     - between T2 and T3

The row is 10 x 16.72 + 5 x 16 = 247 um long, and the east 30 um are kept
free for the packer. A pair brings 534 signal pins into its channel, which the
channel's 333 M5 and 250 M7 tracks carry north. The 256x32 offset store sits
in the logic band above the joint of S5 and T0, with its pins facing the
lanes. In the row it would have needed a sixth channel and 302 um of row.

Logic band and pins
-------------------

The logic band above the row follows the data flow from west to east: the
stager beside the stream pins, the raster reader over the S banks, the offset
unit and the lanes over the boundary between S and T, the aligners over T,
and the packer and AXI manager at the east edge. The registers and the TAP
sit under the north pins.

.. list-table::
   :header-rows: 1
   :widths: 15 45 15 25

   * - Edge
     - Ports
     - Pins
     - Span
   * - West
     - ``clk``, ``rst_n``, ``lf_*``
     - 85
     - logic band, about 60 um
   * - East
     - ``axi_*``
     - 221
     - full edge, 145 um
   * - North
     - ``pclk``, ``presetn``, ``apb_*``, ``irq``, ``tck``, ``tap_*``, ``scan_*``
     - 123
     - full edge, 290 um
   * - South
     - none
     - 0
     - macro row

Routing and power grid
----------------------

Signals use M1 to M7. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Power structure
   * - M1, M2
     - rails along the cell rows
   * - M5, M6
     - straps, M5 crossing the macros' M4 supply pins
   * - M7
     - sparse straps
   * - M8
     - 2 um straps at 6 um pitch, alternating VDD and VSS
   * - M9
     - 4 um straps every 5 um, alternating VDD and VSS, centred on the
       bump columns

The block sits under one bump array at 50 um pitch, with VDD and VSS
alternating on its sites as a checkerboard. The sites are at
(25 + 50i, 25 + 50j) um from the die's lower-left corner, all that lie
on the die, with VDD where i + j is even and VSS where it is odd. On a
290 x 145 um die that is six columns by three rows, 18 sites, nine for each
rail. Each rail thus has its bumps 100 um apart along a row or column and
71 um apart diagonally. Note that the 50 um pitch is that of the array, not
of each rail.

Each rail has only nine bumps, so the drop is set by how far current spreads
through the top metal, not by the SRAM channels. M8 and M9 carry nothing but
power and are therefore made almost solid. Each 16 um pad covers a whole
4 um M9 strap of its own rail, and the feed points for the IR analysis are
four 4 x 4 um points on that strap under the pad. Chip integration must
either place the block so that its array falls on these sites or repeat the
IR analysis with the real ones.


Budgets
=======

Timing is signed off at SS, 0.63 V, 100 C, with 5% OCV and a 10% derate on
the SRAMs' typical-only timing view. Hold is also checked at FF. Uncertainty
is 30 ps for setup and 8 ps for hold on all three clocks.

SRAM read cycle
---------------

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - ps
   * - clock to output, 218 ps typical plus 10%
     - 240
   * - wire from the macro pins
     - 40
   * - 6:1 bank-select mux
     - 60
   * - register setup
     - 25
   * - uncertainty
     - 30
   * - total, of 1000
     - 395

The lanes' multipliers, the template aligners and the jump-ahead set the
clock instead. Each is pipelined so that placed slack at SS is within 5% of
the period at the first placement.

Hold and skew
-------------

The macro inputs need 50 ps of hold at all corners. The macro clock pins may
be tapped up to 30 ps earlier than the wrapper flops that feed them, and
delay cells cover the rest of the hold (about 2,000 cells at placement). The
skew limit within clk is 80 ps, and the early tap leaves room for the rest:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Contribution
     - ps
   * - early macro clock
     - 30
   * - tree spread at the flops
     - about 30
   * - OCV on the latency difference
     - up to 15
   * - total, of 80
     - 75

Ports
-----

Each port is registered next to its pin. Input and output delays count from
the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - Clock
     - External delay
     - Left inside
   * - loop-filter stream
     - clk
     - 400 ps
     - 600 ps
   * - AXI4 write manager
     - clk
     - 550 ps
     - 450 ps
   * - APB and ``irq``
     - pclk
     - 4.5 ns
     - 5.5 ns
   * - test port
     - tck
     - 18 ns (45%)
     - 22 ns in, 2 ns out
   * - scan chains
     - clk, pclk in shift
     - 4 ns (40%)
     - 6 ns

``scan_en`` and ``scan_mode`` are static in every timed mode, where case
analysis holds them, so they are not timed and must switch only while clk and
pclk are stopped.

Because ``tap_tdo`` and ``tap_tdo_en`` are launched on the falling edge of
TCK, only half a period less the 18 ns external delay is left for them.

IR drop
-------

The limit is 3% per rail at 1.25 times full-load power. Static drop scales
with current, which makes it 2.4% at full load, or 15 mV at 0.63 V. The macros
are counted at their estimated power when accessed every cycle, 3.5 mW for
each 256x128 and 1.5 mW for the 256x32, 36.5 mW in all. Figures that rest on
this estimate are marked as estimates.

Cells
-----

The synthesized cell count is capped at 100,000, twice the estimate. At most
32% of cells may be SLVT. Flops and clock cells are not SLVT, because SLVT
leaks about 40 times as much as RVT at SS and 100 C and idle power includes
leakage.


Test
====

Scan
----

All clk and pclk flops are scanned except the reset synchronizers. The TAP is
not scanned. Chains stay within one clock domain and need no lockup latches.
Test time is set by the longest chain, so the longest chain must be at most
10% longer than all scan flops divided over the 16 chains. The pclk domain is
small, so its two chains are shorter. With 15,530 scan flops on the routed
netlist the mean is 970.6 and the bound 1,067 flops, and the split of 14 clk
and 2 pclk chains below keeps the longest chain at 1,031.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Domain
     - Chains
     - Ports
     - Length
   * - clk
     - 14
     - ``scan_in[13:0]``, ``scan_out[13:0]``
     - about 1,030 (14,442 / 14)
   * - pclk
     - 2
     - ``scan_in[15:14]``, ``scan_out[15:14]``
     - about 550 (1,100 / 2)

Because the kit's scan flop (SDFH) has only a QN output, chains may invert. No
chain ends on the first stage of a synchronizer. A load takes about 550
cycles, 5.5 us at 100 MHz.

BIST and TAP
------------

BIST runs March C- on all 11 macros at 1.0 GHz, as described above, and is
started and read through the TAP. The TAP has a 4-bit instruction register
and follows IEEE 1149.1. Its codes and the BIST data register are in
the interface specification (Adare-OWR interface).

Simulation models
-----------------

The kit's SRAM Verilog ORs writes into the array and drives X when ``ce_in``
is low, which can hide a design that reuses held read data or a BIST that
passes on OR-ed writes. The project's simulations therefore use the project's
behavioural model of each macro, in which a write replaces the word and read
data is valid only in the cycle after a read. The design registers read data
only in the cycle it returns.


Power
=====

Power is measured at SS on the routed netlist, by the same method for all
three workloads.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Workload
     - Definition
   * - Full load
     - 8K60 10-bit, grain on all planes, P010 out, AXI never stalled, input offered at the 8K60 average rate
   * - Partial load
     - 4K60 4:2:0, 8-bit out, grain on, input paced evenly at the 4K60 rate
   * - Idle
     - clock running, parameters loaded, no traffic

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - idle standard-cell power
     - at most 15% of full load
   * - partial-load standard-cell power
     - at most 40% of full load
   * - flops behind a clock gate
     - at least 92%
   * - macro enable toggles at idle
     - none

At 4K60 a superblock arrives once in 8,170 cycles and the back end needs about
1,536 of them, which keeps it busy about 19% of the time. At this rate the
stager holds part of a superblock at all times and the root gate stays open.
The partial-load target therefore rests on the back-end gate and the
valid-gated lanes.
