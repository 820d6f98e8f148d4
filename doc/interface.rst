===================
Adare-OWR interface
===================

The output writer has four interfaces in normal operation: the loop-filter
stream on clk, the AXI4 write manager on clk, the APB control port on pclk and
the test port on tck. Each input and output is registered next to its pin.
This document gives what you see at each of them, so that you can drive and
check the block from its ports alone.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 9 8 51

   * - Name
     - Width
     - Dir
     - Clock
     - Side
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - west
     - functional clock, 1.0 GHz (100 MHz in shift)
   * - ``rst_n``
     - 1
     - in
     - async
     - west
     - chip reset, active low, for the clk domain and the TAP
   * - ``lf_valid``
     - 1
     - in
     - clk
     - west
     - a beat is offered
   * - ``lf_ready``
     - 1
     - out
     - clk
     - west
     - the block takes the beat at this edge
   * - ``lf_data``
     - 64
     - in
     - clk
     - west
     - four samples, sample n in bits [16n+15:16n]
   * - ``lf_sb_x``
     - 8
     - in
     - clk
     - west
     - superblock column
   * - ``lf_sb_y``
     - 8
     - in
     - clk
     - west
     - superblock row
   * - ``lf_first``
     - 1
     - in
     - clk
     - west
     - first beat of a superblock
   * - ``axi_awid``
     - 4
     - out
     - clk
     - east
     - always 0
   * - ``axi_awaddr``
     - 40
     - out
     - clk
     - east
     - burst address, 16-byte aligned
   * - ``axi_awlen``
     - 8
     - out
     - clk
     - east
     - beats less one, at most 8
   * - ``axi_awsize``
     - 3
     - out
     - clk
     - east
     - always 3'b100 (16 bytes)
   * - ``axi_awburst``
     - 2
     - out
     - clk
     - east
     - always 2'b01 (INCR)
   * - ``axi_awcache``
     - 4
     - out
     - clk
     - east
     - always 4'b0011 (bufferable, modifiable)
   * - ``axi_awprot``
     - 3
     - out
     - clk
     - east
     - always 3'b000
   * - ``axi_awvalid``
     - 1
     - out
     - clk
     - east
     - write address valid
   * - ``axi_awready``
     - 1
     - in
     - clk
     - east
     - write address ready
   * - ``axi_wdata``
     - 128
     - out
     - clk
     - east
     - write data
   * - ``axi_wstrb``
     - 16
     - out
     - clk
     - east
     - byte strobes
   * - ``axi_wlast``
     - 1
     - out
     - clk
     - east
     - last beat of a burst
   * - ``axi_wvalid``
     - 1
     - out
     - clk
     - east
     - write data valid
   * - ``axi_wready``
     - 1
     - in
     - clk
     - east
     - write data ready
   * - ``axi_bid``
     - 4
     - in
     - clk
     - east
     - response ID, not checked
   * - ``axi_bresp``
     - 2
     - in
     - clk
     - east
     - write response
   * - ``axi_bvalid``
     - 1
     - in
     - clk
     - east
     - response valid
   * - ``axi_bready``
     - 1
     - out
     - clk
     - east
     - response ready
   * - ``pclk``
     - 1
     - in
     -
     - north
     - APB clock, 100 MHz
   * - ``presetn``
     - 1
     - in
     - async
     - north
     - APB reset, active low
   * - ``apb_psel``
     - 1
     - in
     - pclk
     - north
     - select
   * - ``apb_penable``
     - 1
     - in
     - pclk
     - north
     - access phase
   * - ``apb_pwrite``
     - 1
     - in
     - pclk
     - north
     - write
   * - ``apb_paddr``
     - 12
     - in
     - pclk
     - north
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - 32
     - in
     - pclk
     - north
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - pclk
     - north
     - read data
   * - ``apb_pready``
     - 1
     - out
     - pclk
     - north
     - transfer ends at this edge
   * - ``apb_pslverr``
     - 1
     - out
     - pclk
     - north
     - transfer refused, valid with ``apb_pready``
   * - ``irq``
     - 1
     - out
     - pclk
     - north
     - interrupt, active high level
   * - ``tck``
     - 1
     - in
     -
     - north
     - test clock, up to 25 MHz
   * - ``tap_tms``
     - 1
     - in
     - tck
     - north
     - test mode select
   * - ``tap_tdi``
     - 1
     - in
     - tck
     - north
     - test data in
   * - ``tap_tdo``
     - 1
     - out
     - tck fall
     - north
     - test data out
   * - ``tap_tdo_en``
     - 1
     - out
     - tck fall
     - north
     - high in Shift-IR and Shift-DR
   * - ``scan_en``
     - 1
     - in
     - clk, pclk
     - north
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - 1
     - in
     - clk, pclk
     - north
     - held at 1 for a whole scan test, 0 in functional use
   * - ``scan_in``
     - 16
     - in
     - clk, pclk
     - north
     - chain inputs, [13:0] on clk, [15:14] on pclk
   * - ``scan_out``
     - 16
     - out
     - clk, pclk
     - north
     - chain outputs, in the same order

The timing budget of each interface is derived in the specification.


Loop-filter stream
==================

Beats
-----

A beat carries four samples. The leftmost is in bits [15:0] and each value
sits in the low bits of its 16. The block keeps bits [9:0] of each sample and
ignores bits [15:10]. For 8-bit content, bits [9:8] must be zero.

A superblock is 1536 beats in this order, each row left to right:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Plane
     - Rows
     - Beats a row
     - Beats
   * - Y
     - 0 to 63
     - 16
     - 0 to 1023
   * - Cb
     - 0 to 31
     - 8
     - 1024 to 1279
   * - Cr
     - 0 to 31
     - 8
     - 1280 to 1535

Whole superblocks are sent, including samples beyond the frame edge.
Superblocks arrive in AV1 tile order (tiles in raster order, superblocks in
raster order within a tile), and each superblock of the frame is sent once,
ceil(W/64) x ceil(H/64) in all.

Handshake and sideband
----------------------

A beat is taken at a rising edge of clk at which ``lf_valid`` and
``lf_ready`` are both high. Once the source raises ``lf_valid`` it holds the
beat and its sideband until the beat is taken. ``lf_valid`` must not wait for
``lf_ready``. ``lf_ready`` can fall in any cycle, and it is low whenever the
root clock gate is closed, while the clk domain is in reset and while BIST
runs.

``lf_sb_x`` and ``lf_sb_y`` give the superblock's column and row and must
stay constant through its 1536 beats. A change inside a superblock is an
error of the source, and the output of that frame is undefined, but the frame
ends.
``lf_first`` is high on beat 0 of each superblock and low on the others. A
frame begins with the first beat of superblock (0,0).

If ``lf_first`` and the beat count disagree (``lf_first`` on a beat other than
beat 0, or missing on beat 0), the superblock is abandoned and its beats
already taken are discarded. The block then takes and discards beats up to the
next first beat of a frame (``lf_first`` on superblock (0,0)) and sets
``STREAM_LOST``. It does the same after a clk reset, where it sets
``STREAM_LOST`` only if a beat is discarded. Each discarded beat sets
``STREAM_LOST`` again, so a W1C made while beats are being discarded leaves it
set.

A frame whose stream is lost ends once the superblocks that it took before the
loss are written, with ``DONE`` and ``STREAM_LOST`` set. A frame that had
taken no superblock when its stream was lost waits for the next first beat of
a frame, which starts it afresh.

A beat offered to an idle block reaches its first stripe-buffer write within
six cycles of the first edge at which ``lf_valid`` is high.


AXI4 write manager
==================

The manager follows the AMBA AXI and ACE Protocol Specification for AXI4
write transactions.

Frame layout
------------

The frame is written semi-planar: a Y plane at ``BASE_Y`` with row pitch
``STRIDE_Y``, and an interleaved CbCr plane (Cb first) at ``BASE_C`` with row
pitch ``STRIDE_C``. Only the conformance window is written. Output row y and
column x are counted from the window's origin (``crop_top``, ``crop_left``),
and chroma from half of it. Y row y starts at ``BASE_Y`` + y x ``STRIDE_Y``,
and CbCr row y at ``BASE_C`` + y x ``STRIDE_C``.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Format
     - Sample layout
     - Byte offset in the row
   * - 8-bit (0)
     - one byte a sample
     - Y: x, CbCr: 2x (Cb), 2x+1 (Cr)
   * - P010 (1)
     - 16 bits little-endian, value in bits [15:6], bits [5:0] zero
     - Y: 2x, CbCr: 4x (Cb), 4x+2 (Cr)
   * - packed 10-bit (2)
     - four samples in a 40-bit little-endian group, sample n in bits [10n+9:10n]
     - the group of sample n starts at 5 x floor(n / 4)

In the CbCr plane of packed 10-bit the row's samples are counted in the order
Cb, Cr, Cb, Cr. If a row ends inside a group, only the bytes that hold its
samples are written, with the unused bits zero. 10-bit content written as 8-bit
keeps bits [9:2] of each sample. 8-bit content written as P010 or packed
10-bit is shifted left by two.

Bursts
------

Each row segment of a superblock that lies inside the window is one burst.
The bursts go out as Y rows top to bottom, then CbCr rows top to bottom, in
the order the superblocks arrive. A segment is at most 64 samples, 128 bytes
in P010, and spans at most nine beats, which is within the 256-byte burst
limit. A segment that crosses a 4 KB boundary is
split there into two bursts.

``axi_awaddr`` is the first byte of the segment rounded down to 16 bytes. The
strobes mark the segment's bytes and no others. The first and last beats may
be partial, and no beat has all strobes low. ``axi_wdata`` byte n is memory
address ``axi_awaddr`` + 16 x beat + n.

The W beats of each burst follow the order of the AW requests. The order of
the AW and W handshakes of one burst is free, as AXI4 allows, and several
bursts may be outstanding.

Responses
---------

``axi_bready`` is low in reset. Each burst's response is counted, and the
frame ends when all bursts have their responses. A response other than OKAY
sets ``AXI_ERR``, and the burst still counts as done. The fabric must not
send a response for which no burst is outstanding, and it must be reset
together with the clk domain, because a clk reset abandons any burst.


APB registers
=============

The port follows the AMBA APB Protocol Specification, with PREADY and PSLVERR
and without PSTRB or PPROT. Accesses are 32 bits wide. Because the inputs and
``apb_pready`` are registered, each access has wait states, and their number
is not fixed. Unmapped addresses read 0 and ignore writes, which are refused
as the table below gives for its ranges. All registers other than ``ID`` and
``STATUS`` reset to 0. After power-up ``STATUS`` has ``CLK_RESET`` and
``CLK_RESET_ACTIVE`` set and its other bits clear.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4F575202 in releases 1.3 to 1.5; 0x4F575201 in releases 1.0 to 1.2
   * - 0x004
     - CTRL
     - W
     - [0] START, reads 0
   * - 0x008
     - STATUS
     - RO, W1C
     - RO: [0] BUSY, [1] TMPL_VALID, [2] BIST_BUSY, [3] CLK_RESET_ACTIVE. W1C sticky: [8] DONE, [9] AXI_ERR, [10] STREAM_LOST, [11] TAG_ERR, [12] CLK_RESET, [13] START_ABORTED
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - [13:8] one enable for each sticky bit
   * - 0x010
     - FRAME_SIZE
     - RW
     - [13:0] width, [29:16] height, luma samples, width and height at most 8,192
   * - 0x014
     - CROP_ORIGIN
     - RW
     - [13:0] left, [29:16] top
   * - 0x018
     - OUT_SIZE
     - RW
     - [13:0] width, [29:16] height
   * - 0x01C
     - FORMAT
     - RW
     - [1:0] out_format (0 8-bit, 1 P010, 2 packed 10-bit), [4] bitdepth10
   * - 0x020
     - BASE_Y_LO
     - RW
     - [31:0] Y plane address bits [31:0]
   * - 0x024
     - BASE_Y_HI
     - RW
     - [7:0] Y plane address bits [39:32]
   * - 0x028
     - STRIDE_Y
     - RW
     - [19:0] Y row pitch in bytes
   * - 0x030
     - BASE_C_LO
     - RW
     - [31:0] CbCr plane address bits [31:0]
   * - 0x034
     - BASE_C_HI
     - RW
     - [7:0] CbCr plane address bits [39:32]
   * - 0x038
     - STRIDE_C
     - RW
     - [19:0] CbCr row pitch in bytes
   * - 0x040
     - GRAIN_CTRL
     - RW
     - [0] apply_grain, [1] overlap, [2] clip_restricted, [3] mc_identity, [4] chroma_from_luma, [11:8] scaling_shift, [31:16] seed
   * - 0x044
     - GRAIN_NUM
     - RW
     - [3:0] num_y (0 to 14), [11:8] num_cb (0 to 10), [19:16] num_cr (0 to 10)
   * - 0x048
     - CB_COEF
     - RW
     - [7:0] cb_mult, [15:8] cb_luma_mult, [24:16] cb_offset
   * - 0x04C
     - CR_COEF
     - RW
     - [7:0] cr_mult, [15:8] cr_luma_mult, [24:16] cr_offset
   * - 0x080 + 4i
     - Y_POINT i (0 to 13)
     - RW
     - [7:0] x, [15:8] scaling
   * - 0x0C0 + 4i
     - CB_POINT i (0 to 9)
     - RW
     - [7:0] x, [15:8] scaling
   * - 0x100 + 4i
     - CR_POINT i (0 to 9)
     - RW
     - [7:0] x, [15:8] scaling
   * - 0x200
     - TMPL_ADDR
     - RW
     - [7:0] address, [9:8] bank (T0 to T3), incremented after each committed word
   * - 0x210 to 0x21C
     - TMPL_DATA0 to 3
     - RW
     - 128-bit staging word, DATA0 holds bits [31:0]. A write to DATA3 commits the word
   * - 0x220
     - TMPL_CTRL
     - W
     - [0] set TMPL_VALID, [1] clear TMPL_VALID, reads 0

Bits outside the fields read 0, except ``TMPL_DATA3`` bits [31:24], which
read back as written.

The grain fields carry the film grain parameters of the AV1 specification,
section 7.18.3. ``scaling_shift`` is grain_scaling_minus_8 + 8 (8 to 11),
``mc_identity`` is set when matrix_coefficients is MC_IDENTITY, and
``chroma_from_luma`` is chroma_scaling_from_luma. ``irq`` is the OR of the
sticky bits whose enables are set.

``BUSY`` is high from an accepted START to the frame's last write response.
``DONE`` is set when it falls at the end of a frame. ``BIST_BUSY`` is high
while BIST owns the macros. ``CLK_RESET_ACTIVE`` is high while the clk domain
is in reset and until both sides of each crossing have seen that reset.
``CLK_RESET`` is set by each clk-domain reset, the one at power-up included,
so you clear it once after power-up. The sticky bits other than
``START_ABORTED`` are held in the clk domain and cleared through the crossing.

Software must program even values for ``crop_top``, ``crop_left``,
``out_width`` and ``out_height`` and keep the window inside the frame. A
window of width or height 0 writes nothing, and the frame still ends. START
checks only the rules in the table below. Other geometry errors give an
undefined frame but do not stop the block.

Refused accesses
----------------

A refused access ends with ``apb_pslverr`` high and has no effect other than
the one that the table gives. Reads are always served.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Refused when
   * - write to 0x010 to 0x1FC
     - BUSY
   * - write to 0x200 to 0x220
     - BUSY, or CLK_RESET_ACTIVE (commits, and TMPL_CTRL writes with bit 0 or 1 set)
   * - W1C write to STATUS with a bit of [12:8] set
     - CLK_RESET_ACTIVE
   * - START
     - BUSY, BIST_BUSY, CLK_RESET_ACTIVE, apply_grain set with TMPL_VALID clear, crop_left or crop_top odd, packed 10-bit with crop_left not a multiple of 4
   * - a template commit still waiting when the clk domain is reset (TMPL_DATA3 keeps the written value)
     - always


Templates
=========

Software generates the luma and chroma grain templates as the AV1
specification's generate grain process (section 7.18.3.3) does, and loads
only the windows that the offsets can reach: template rows and columns 9 to
72 of the luma template and 6 to 37 of each chroma template. A window row is
split into words of twelve values. Value k of a word is in bits [10k+9:10k]
as a two's complement number. Bits [127:120] of the staging word are ignored.
Values beyond the window in the last word of a row are not read and are
written as zero.

.. list-table::
   :header-rows: 1
   :widths: 14 22 26 14 24

   * - Plane
     - Window row r
     - Word w holds template
     - Bank
     - Address
   * - Y
     - 0 to 31
     - row r+9, columns 9+12w+k
     - T0
     - 6r + w (w 0 to 5)
   * - Y
     - 32 to 63
     - row r+9, columns 9+12w+k
     - T1
     - 6(r-32) + w
   * - Cb
     - 0 to 15
     - row r+6, columns 6+12w+k
     - T0
     - 192 + 3r + w (w 0 to 2)
   * - Cb
     - 16 to 31
     - row r+6, columns 6+12w+k
     - T1
     - 192 + 3(r-16) + w
   * - Cr
     - 0 to 15
     - row r+6, columns 6+12w+k
     - T2
     - 3r + w
   * - Cr
     - 16 to 31
     - row r+6, columns 6+12w+k
     - T3
     - 3(r-16) + w

To load a bank, you write ``TMPL_ADDR`` with the bank and the first address,
then for each word write ``TMPL_DATA0`` to ``TMPL_DATA3``. The write to
``TMPL_DATA3`` holds ``apb_pready`` low until the word is in the bank, and
the address then steps by one (255 wraps to 0). T0 and T1 each take 240
words from address 0 (luma rows first, then Cb), and T2 and T3 48 words
each. When all 576 words are in, you write ``TMPL_CTRL`` with bit 0 set.

Only ``TMPL_CTRL`` and a clk-domain reset change ``TMPL_VALID``, and a BIST
run clears it because it overwrites the banks. A commit does not change it.
Writing both bits of ``TMPL_CTRL`` clears the flag. While BIST runs, a set of
``TMPL_VALID`` has no effect and committed words are lost, so load the
templates after the run. The templates cannot be read back over APB.


Frame sequence
==============

#. Wait until ``BUSY`` is low (or for ``DONE``).
#. With grain on, load the templates if they changed and set ``TMPL_VALID``.
#. Write the frame registers (0x010 to 0x038) and the grain registers (0x040
   to 0x124).
#. Clear the sticky bits you want to watch and set their enables in
   ``IRQ_ENABLE``.
#. Write ``CTRL`` with bit 0 set. A refused START ends with PSLVERR.
#. Wait for ``DONE``, then check ``AXI_ERR``, ``STREAM_LOST`` and ``TAG_ERR``.

The loop filter can send the frame at any time. Superblocks that arrive before
START fill the free stripe-buffer slots and wait there. ``lf_ready`` then
stays low until START, and the frame goes on from there.

A START write holds ``apb_pready`` low until the clk domain has taken or
refused it, so a refusal on the clk side (BIST running, for example) ends the
access with PSLVERR. If a clk reset cuts the START off before the clk domain
has taken it, the access ends with PSLVERR, ``START_ABORTED`` is set and the
frame does not start. You must write START again.


Resets of one domain
====================

``rst_n`` is the chip reset. It resets the clk domain and, because the TAP
has no TRST, the TAP as well. The clk domain's internal reset is synchronous
and is held for at least four clk edges with all clock gates open. A
pulse of any length therefore resets the whole domain.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Effect
     - What goes on
   * - ``rst_n`` alone
     - The frame and any burst are abandoned, and the AXI valids return low.
       ``TMPL_VALID`` is cleared, a BIST run is stopped and the TAP goes to
       Test-Logic-Reset. The reset clears ``DONE``, ``AXI_ERR``,
       ``STREAM_LOST`` and ``TAG_ERR``. The pclk side sets ``CLK_RESET``,
       clears ``BUSY`` without ``DONE``, reports a START not yet taken as
       ``START_ABORTED`` and ends a waiting template commit with PSLVERR.
     - Parameter registers keep their values. After ``CLK_RESET_ACTIVE``
       falls you reload the templates and start the next frame. The stager
       discards beats up to the next frame's first beat.
   * - ``presetn`` alone
     - The parameter registers, ``IRQ_ENABLE``, ``TMPL_ADDR`` and the
       staging word return to their reset values, and ``irq`` falls. The
       sticky status bits other than ``START_ABORTED`` are kept. A template
       commit cut off by the reset may or may not reach its bank, and that
       word must be written again.
     - A running frame finishes on its captured parameters. ``BUSY`` reads 1
       until it ends and ``DONE`` is then set. ``TMPL_VALID`` and the
       templates are kept. A START not yet taken by the clk domain either
       starts its frame or not, and ``BUSY`` shows which.
   * - TAP alone (TMS high for five TCK cycles)
     - The TAP goes to Test-Logic-Reset with IDCODE selected.
     - A BIST run already started goes on to its end, and its result can be
       read afterwards. A request not yet taken either starts a run or not,
       and the busy bit shows which.

No port takes a transfer while the logic behind it is in reset: ``lf_ready``,
``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` fall at the first clk edge
after ``rst_n`` is asserted, one edge before the internal reset reaches the
rest of the clk domain, and stay low until it ends. APB accesses that need
the clk domain are refused while ``CLK_RESET_ACTIVE`` is high.

After each reset ends, an access in the first cycle is served as any other:

* A beat offered as ``rst_n`` is released waits for ``lf_ready``. It is then
  taken, and kept only if it is the first beat of a frame.
* An APB access in the first pclk cycle after ``presetn`` is released sees
  the registers at their reset values and the clk domain's state, including
  ``BUSY`` of a running frame. ``apb_pready`` is held low until the
  synchronized status is valid, so such an access ends at the seventh pclk
  edge after the release, or later if the clk domain must take it. The reset
  synchronizer lets the domain out after the second edge and the status
  synchronizers fill over edges 3 to 5. ``apb_pready`` is then registered
  high at edge 6 and sampled by the manager at edge 7.
* After a chip reset (both resets asserted), the first APB access after
  ``presetn`` is released reads ``CLK_RESET`` and ``CLK_RESET_ACTIVE`` set,
  even when ``rst_n`` was released first.
* The first START or template commit after ``CLK_RESET_ACTIVE`` falls is
  accepted.
* After ``rst_n`` is released the TAP stays in Test-Logic-Reset for two TCK
  rises and follows TMS from the third. It then behaves as IEEE 1149.1
  requires, with IDCODE selected.
* The clk domain takes no BIST request until TCK edges have released the TAP
  from reset. A TAP whose TCK has not run since power-up therefore cannot
  start BIST or keep the clock awake.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Bursts of neighbouring superblocks on one 16-byte beat
     - Their strobes do not share a byte, and the memory contents do not
       depend on their order. In packed 10-bit this needs a left crop that
       is a multiple of 4, and START refuses other values.
   * - Template write while BUSY
     - PSLVERR, no effect.
   * - Parameter write while BUSY
     - PSLVERR, no effect. Reads are served.
   * - BIST request while BUSY
     - The run waits until the frame has ended and the stripe buffer holds
       no superblock, whole or in part, then starts. While it waits outside
       a frame, ``lf_ready`` is low.
   * - START while BIST runs
     - PSLVERR, and the frame does not start.
   * - START with apply_grain set and ``TMPL_VALID`` clear
     - PSLVERR. With apply_grain clear the templates are not needed.
   * - START while BUSY
     - PSLVERR, the running frame goes on.
   * - Access in the first cycle after a reset
     - Served as above.
   * - Next frame's superblock before its START
     - Taken into a free slot and held. No unit reads it until START has
       captured the new parameters. With both slots full ``lf_ready`` stays
       low.
   * - BIST while superblocks of the next frame, or the first beats of one,
       wait in the slots
     - The run waits, and no data is lost. START is still taken, that frame
       runs, and BIST starts once it has ended and the stripe buffer is
       empty. ``lf_ready`` is low while the request waits outside a frame,
       so a superblock that the source has begun keeps the run waiting
       until a START lets the rest of it in, or until a clk-domain reset.
   * - Hardware sets a sticky bit in the cycle software clears it
     - The bit stays set.
   * - Both bits of ``TMPL_CTRL`` written
     - ``TMPL_VALID`` is cleared.
   * - Y and CbCr windows that overlap in memory
     - Undefined.


Test port
=========

The TAP follows IEEE 1149.1 with a 4-bit instruction register, in the form
that the Arm Debug Interface Architecture Specification gives its JTAG debug
port, with the instructions reduced to the three below. It changes
``tap_tdo`` and ``tap_tdo_en`` on the falling edge of TCK. Both are held low
from the assertion of ``rst_n`` until TCK edges release the TAP from reset, so
they are low after a chip reset even with TCK stopped. Capture-IR loads 0001,
and Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 1110
     - 32 bits, 0x20A7E001 in releases 1.3 to 1.5; 0x10A7E001 in releases 1.0 to 1.2
   * - BIST
     - 1000
     - 16-bit BIST register
   * - BYPASS
     - 1111 and all unused codes
     - 1 bit, captures 0

The BIST register is shifted least significant bit first. Update-DR with bit
0 set requests a run, and the other bits are ignored. The request is held
until the clk domain acknowledges it at the end of the run, and a second
request before then has no effect. Capture-DR loads:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Meaning
   * - [0]
     - busy, from the request until the end of the run, including a wait for a frame
   * - [1]
     - done, the last run finished
   * - [2]
     - pass, done with no fail bit set
   * - [8:3]
     - fail, stripe banks S0 to S5
   * - [12:9]
     - fail, template banks T0 to T3
   * - [13]
     - fail, offset store
   * - [15:14]
     - 0

A run applies March C- (ten operations a word) to all 11 macros with three
backgrounds, 3 x 10 x 256 = 7,680 cycles of clk plus at most 20 for start and
end. Done, pass and the fail bits hold until the next run starts. A clk reset
clears them.
