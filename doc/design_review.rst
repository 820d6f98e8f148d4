=======================
Adare-OWR design review
=======================

The plan was reviewed before any design work, from the requirements and the
plan alone. Each fault below was shown on a concrete case worked through the
plan, and the plan was fixed before the RTL was written. You will find the
fixed design in the specification. Bench runs are named by their ``+test=``
argument to the testbench ``owr_tb``, and the status gives the result at the
current commit, or of the layout run named.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 26 17 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR1
     - The root gate closes at the end of a frame with the registered
       ``lf_ready`` still at 1. Beat 0 of the next frame is accepted at the
       port while the stager has no clock, beats 0 and 1 are lost and all later
       superblocks are off by four samples.
     - high
     - ``lf_ready`` comes from the ungated wake group and is low whenever the
       root gate is closed. The gate closes only after ``lf_ready`` is low.
       The six-cycle latency counts from the first edge with ``lf_valid``
       high.
     - ``+test=gating``: idle until the gate closes, then one beat, a gap
       and a burst. Assertions on handshakes with the clock stopped, the
       first write within six edges and 1536 beats a superblock.
     - passes: ``gating`` run, and 5 edges in the latency bench
   * - DR2
     - Crossings built from toggles, reset from one side. ``presetn`` alone
       clears the start toggle while the clk copy is 1, and a frame starts
       with default parameters. ``rst_n`` alone loses a template
       acknowledge. A TMS reset of the BIST toggle starts BIST during
       playback.
     - high
     - Four-phase level handshakes. Each side sees the other's reset through
       a synchronizer and returns to idle, and a request cut off by a reset
       ends with PSLVERR or an aborted status.
     - ``+test=resets``: pclk reset after an odd number of frames, clk reset
       after an odd number of template words and a full reload.
       ``+test=bist``: TAP reset after a run. Assertion of one clk event for
       each request.
     - passes: ``resets`` and ``bist`` runs
   * - DR3
     - ``rst_n`` alone at beat 700 of a superblock while the source holds
       that beat. After release beat 700 is taken as Y row 0 and all later
       superblocks are shifted. Holding ``lf_ready`` low deadlocks the source,
       and resynchronizing on a sideband change fails for a 64x64 frame.
     - high
     - New sideband ``lf_first``. After a clk reset or a count mismatch the
       stager discards beats up to the first beat of a frame and sets
       ``STREAM_LOST``.
     - ``+test=resets``: clk reset mid-superblock with the source still
       sending, then a normal frame and a 64x64 frame against the model.
     - passes: ``resets`` run
   * - DR4
     - BIST is started from the TAP at an idle block. The datapath and the
       AXI manager are empty, so the root gate closes two cycles into March
       C- and done is not set.
     - high
     - The root gate closes only when the datapath, the AXI manager and BIST
       are idle, no crossing request is pending and ``lf_ready`` is low.
     - ``+test=bist`` started with the gate closed, and the same run on the
       final netlist. ``make bist-gate``: a monitor beside the bench asserts
       that the root gate enable is high in every cycle in which BIST is
       busy, and the back-end gate enable after every cycle of an active
       March. An injected macro fault sets one fail bit.
     - passes: ``bist`` run, stuck bit in T3 sets its fail bit alone, on the RTL and, in the sign-off gate
       simulation of route3, of route4 (run signoff-4, run record 008), of route5 (run signoff-5, run
       record 009) of route6 (run signoff-6, run record 010), of route6p (run signoff-9, run record 011), of route7 (run signoff-14, run record 012) and of route8 (run signoff-15, run record 013), on the synthesized and routed netlists (four starts each). ``make bist-gate`` passes on the RTL with and without the stuck bit (207,182 busy cycles,
       neither enable ever low) and fails on the patches that take BIST out of the root's close condition or
       the back-end enable
   * - DR5
     - The wake group was clocked from the root, 180 to 300 ps ahead of the
       gated registers at SS. Paths from status flops to the wake controller
       see 200 ps of skew against 80, and the ``lf_valid`` port register
       misses the port-register window by over 100 ps.
     - high
     - The wake group is balanced to the mean latency of the gated registers.
       Only the root gate's clock pin is early, and its enable path has the
       period less that latency.
     - Sign-off timing (clocks, port skew) at SS and FF, and the skew script
       after the clock tree.
     - passes: sign-off clocks check (skew 42.4 ps, port skew 11.6 ps against 50) of route8 in run signoff-15 (run
       record 013); route7 read 38.5 ps and 19.6 ps (run signoff-14); route6p and route6 read 52.6 ps and 20.9 ps (runs signoff-9 and signoff-6); route5 read 39.1 ps and 29.6 ps in run signoff-5 (run record 009), route4 read 34.0 ps and 20.2 ps in run signoff-4 (run record 008), and route3 25.9 ps and
       10.7 ps; 55.5 ps at SS over registers and SRAM clock pins by the skew script on route8 (56.2 ps on route7, 54.7 ps on route6 and route6p)
   * - DR6
     - VSS bumps offset by 25 um from a VDD array gave 18 VDD and 10 VSS
       bumps on 290 x 145 um, with no VSS along the south edge over the
       macro row. VSS drop came to about four times VDD's.
     - high
     - Equal placement for both rails. Replaced after the second review by
       one checkerboard array (R6).
     - Sign-off IR with the sources at the bump pads, worst drop per rail
       against 15 mV.
     - replaced by R6
   * - DR7
     - At 4K60 a beat arrives every 5.36 cycles, and the stager always holds
       part of a superblock, which keeps the root gate open. The ratio to
       full load stays under 0.40 only if always-running power is under 20%
       of full load, which the trunk, ungated lane registers and SLVT
       leakage exceed.
     - medium
     - Branch gates for the stager and the back end, lane pipelines gated by
       their valid bits, no SLVT flops or clock cells.
     - Power of the routed netlist at SS for ``+test=workload`` and
       ``+test=partial``, ratio at most 0.40. ``make gate-counters``:
       open-cycle counters of the root and both branch gates in
       ``+test=partial``, with the open cycles in which the unit had no work.
     - passes on route8: partial load at 32.6% of full-load standard-cell power at SS (run signoff-15,
       run record 013); route7 read 31.7% (run signoff-14), with a root gate that could close inside a superblock (DR26); route6p and route6 read 31.8% (run signoff-6, run record 010); route5 read 32.1% (run signoff-5), route4 36.4% (run signoff-4) and route3 38.7% (run record 006).
       ``make gate-counters`` on the RTL over the 166,990-cycle window: root open 99.6%, stager 79.2%,
       back end 19.2%, no branch gate open for more than one cycle after its work ends, and no
       register-group gate open for more than one cycle with no load of its group
   * - DR8
     - With Cb rows 0 to 15 and Cr rows 16 to 31 in one bank, a chroma
       overlap row sends Cb current and Cr above to T2 and the other two
       streams to T3: 14 reads in 16 cycles on one bank.
     - medium
     - Cb beside luma in T0 and T1, Cr rows 0 to 15 in T2 and 16 to 31 in
       T3, one bank for each chroma stream.
     - Assertion that no two streams use one bank in the same cycle of an
       overlap row. Stall count per superblock in ``+test=workload``.
     - assertion active in every bench run, none fired
   * - DR9
     - In tile order superblock (X-1,Y) overwrites entry 2X-1 just before
       (X,Y) needs it, and the above-left value is not found: 8,092
       regenerations per 8K frame instead of one per tile row.
     - medium
     - The value is read by (X-1,Y) before it overwrites the entry and
       carried forward. It is regenerated only at a tile's first column.
     - ``+test=tiles`` against the model, with branch coverage of both paths
       and the regeneration count printed.
     - passes: ``tiles`` run against the model
   * - DR10
     - At w = 1919 the standard clamps the second luma sample of the last
       chroma column to column 1918. Averaging with padding column 1919
       changes the merged value and the noise in all chroma rows.
     - medium
     - Clamp to column w-1 as the standard does.
     - ``+test=formats`` with 65 x 34 and a 1919 x 1080 window whose
       padding differs from the edge sample, against the model.
     - passes: ``formats`` run against the model
   * - DR11
     - Eleven macros in pairs leave the offset store alone with a sixth
       channel: 301.6 um of row in a 290 um core.
     - medium
     - The offset store moves into the logic band above the joint of S5 and
       T0. Five pairs make a row of 247 um plus the free east strip.
     - CI floorplan check (outline, macros inside the core, orientation)
       and the early sign-off check on the first placed DEF.
     - passes: floorplan check and early sign-off on the placed DEF
   * - DR12
     - A 60 ps early macro clock plus about 30 ps of tree spread and OCV
       gives 90 to 105 ps of skew against 80.
     - medium
     - At most 30 ps early, and delay cells for the rest of the 50 ps hold
       (about 2,000 cells).
     - Skew script over registers and macro clock pins, hold slack at FF in
       sign-off timing.
     - passes: SRAM clocks 8.6 to 27.4 ps early at SS on route8 (skew script beside run signoff-15, run record 013),
       hold +9.5 ps at FF in ``make reports``, and the sign-off slack check passed with +9.3 ps of hold at FF
       (run signoff-15); route7 had 7.1 to 21.4 ps and +9.9 ps (run signoff-14); route6 and route6p had 2.2 to 21.5 ps and +9.2 ps (runs signoff-6 and signoff-9); route5 had 11.6 to 20.3 ps and +4.9 ps (run record 009), route4 13.6 to 23.3 ps and
       +6.0 ps (run records 007 and 008)
   * - DR13
     - The kit's SRAM model ORs writes into the array and drives X when
       ``ce_in`` is low. A design that reuses held read data, or a BIST that
       passes on OR-ed writes, would pass simulation.
     - medium
     - The project's own macro model: a write replaces the word and read
       data is valid only in the cycle after a read. Read data is registered
       only in the cycle it returns.
     - All bench runs use that model. A planted use of stale read data
       must fail the bench.
     - passes: a planted repeat read fails ``tiles``, ``formats`` and ``frames``
   * - DR14
     - The input gives at most four samples a cycle, and a fifth lane idles in
       steady state and looks like logic added to reach a size.
     - medium
     - No change. The customer asks for 4 to 6 lanes, priced. Lanes beyond
       four let the read side catch up after bank stalls and crop. LANES is
       set within the range at the first synthesis, and a size that is still
       off is corrected, not padded.
     - ``bench_gsamples_per_s`` of ``+test=workload`` at the chosen LANES,
       and the cell count of the first synthesis in the run records.
     - passes: 3.914 Gsamples/s at LANES = 4, cell counts in run record 001

The review also recomputed and found sound the rates and sizes, the stripe
bank map and its bandwidth, the template windows and their 576 words, the
LFSR seed and its c+1 steps, the blend weights, the 395 ps SRAM read cycle,
the pin counts against the edges, the scan chain lengths, the TAP codes and
the 45% TCK budget, and the IR arithmetic.


Second review
=============

The fixed plan was reviewed again and six more cases were found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 26 17 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Next frame before START. Superblock (0,0) of frame N+1 arrives while
       frame N's parameters are still in place, and is seeded with N's
       grain seed and cropped with N's geometry.
     - high
     - The stager may fill slots with it, but the offset unit and the reader
       take a frame's first superblock only after a new START has captured
       its parameters. BUSY excludes waiting slots, and a frame ends by its
       superblock count and its last response.
     - ``+test=frames``
     - passes: ``frames`` run, after a stager fault that this run found was fixed
   * - R2
     - Back-end gate with samples in the lanes. The branch closes on "no
       slot ready and no burst open" while the last groups of a superblock
       are in the lanes and the packer, and at the end of a frame they wait
       until the next one.
     - high
     - The back-end gate closes only when the reader, template unit, lanes,
       packer and AXI manager are all empty, with no template write or BIST
       active.
     - ``+test=gating``
     - passes: ``gating`` run
   * - R3
     - Synchronous reset behind closed gates. ``rst_n`` is asserted while the
       root gate is closed, the gated flops get no edge and keep their
       state, and the AXI manager resumes a burst after release.
     - high
     - A clk reset forces all gates open, and the internal reset lasts at
       least four clk edges with them open.
     - ``+test=resets``, reset with the gates closed and in mid-traffic
     - passes: ``resets`` run
   * - R4
     - Random TAP state with TCK stopped. At power-up without TCK the TAP's
       synchronous reset does not act, and a random BIST request starts BIST
       during playback or holds the clock awake.
     - high
     - The TAP's reset synchronizer asserts asynchronously, and the clk
       domain ignores BIST requests for start and wake until TCK edges have
       released the TAP.
     - ``+test=tap`` from a random start state with TCK stopped, and the
       four-state simulation of the outputs after reset
     - passes: ``tap`` and ``bist`` runs and the four-state reset bench
   * - R5
     - Short clk reset re-running an aborted request. An ``rst_n`` pulse
       shorter than the synchronizer delay returns the clk side to idle
       while the START request is still high. The pclk side reports
       ``START_ABORTED`` but the frame starts, and the retry starts it again.
     - high
     - Each side holds its own reset as a flag until the other side has seen
       it and the request is low, and accepts no new request before then.
       A frame never starts twice.
     - ``+test=resets``
     - passes: ``resets`` run
   * - R6
     - Bumps at twice the pitch's count. One 50 um array per rail puts 36
       sites on 290 x 145 um, where the package has one 50 um array for
       both rails with 18 sites. The IR analysis credited twice the bumps.
     - high
     - One array at 50 um with VDD and VSS alternating on its sites, nine
       each on the first outline. The M9 straps and the IR feed points are
       laid out for it.
     - Sign-off IR at the bump pads, CI floorplan check
     - passes: sign-off IR on route3, VDD 1.55% (9.8 mV), VSS 1.57% (9.9 mV) (run record 006); route1 had read
       3.47% and 3.34%; on route4 VDD 1.83% (11.5 mV), VSS 1.62% (10.2 mV) at full load (run signoff-4, run
       record 008); on route5 VDD 1.48% (9.3 mV), VSS 1.54% (9.7 mV) at full load (run signoff-5, run record
       009); on route6 VDD 1.47% (9.3 mV), VSS 1.54% (9.7 mV) (run signoff-6, run record 010), and the same on route6p (run signoff-9, run record 011); on route7 VDD 1.48% (9.3 mV), VSS 1.56% (9.8 mV) (run signoff-14, run record 012); on route8 VDD 1.49% (9.4 mV), VSS 1.48% (9.3 mV) (run signoff-15, run record 013)


Closure review
==============

Three rules of the plan and its limits were found wrong at the third routed
pass and changed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 26 17 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR15
     - Chain balance. Chains within 10% of each other and within one clock
       domain cannot both hold with 14,442 clk and 1,104 pclk scan flops on
       16 ports, since the 14 clk chains hold about 1,031 flops and the 2
       pclk chains about 552.
     - low
     - Test time is set by the longest chain, so the longest chain may be at
       most 10% above all scan flops divided over the 16 chains (1,067
       flops at 15,530). Chains stay within one domain.
     - Scan chain check of the placed and the final netlist
     - passes on route3, route4, route5, route6 and route6p: longest chain 1,031 flops, mean 970.6
   * - DR16
     - Port budgets in some modes only. The limits gave stream and AXI
       ports budgets in func and bist and scan ports in shift only, while
       every port needs a delay in every mode, so six constraint items
       failed in the early and the whole run.
     - medium
     - The outside delay of a port is the same in every mode, so stream,
       AXI and scan ports have budgets in all three modes. The constraints
       already gave them.
     - Constraint items of the early and the whole sign-off run
     - passes: 34 sdc items in the early run on route8's placement (CI), and the sdc check of route8 in run signoff-15 (run record 013)
   * - DR17
     - Die sized from the netlist. The floorplan derived the die from cell
       area at 54%, so any netlist change moved the outline.
     - low
     - The outline is frozen at 315.36 x 157.68 um (49,726 um2, at most
       49,730) and the floorplan takes it as given. Utilization is
       reported.
     - Die-area goal of the sign-off run, CI floorplan check
     - passes: CI floorplan check (315.36 x 157.68 um); the die-area goal, 49,726 um2 against at most 49,730, in run signoff-15 (run record 013)


Release 1.3 review
==================

Release 1.2 was read again, as landed, before its metal revision. The status
gives the result of release 1.3 (run signoff-9, run record 011).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 26 17 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR18
     - Identity. A 1.3 part must be told from a 1.2 part by software and on
       the test floor, although both behave the same at every port.
     - medium
     - The ID register reads 0x4F575202 and the IDCODE is 0x20A7E001
       (version field 2) from release 1.3. Releases 1.0 to 1.2 read
       0x4F575201 and 0x10A7E001. Nothing else changes.
     - ``+test=apb`` and ``+test=tap`` of the bench, on the RTL and in the
       gate simulation of the routed netlist
     - passes in signoff-9 on the routed netlist of the patch, in
       signoff-14 on route7 and in signoff-15 on route8
   * - DR19
     - Metal-only change. The engineering change stage takes the fill out
       and puts decap back, so any change made with it alters the base
       layers.
     - high
     - A patch stage edits connections alone, on the routed layout of the
       base release rebuilt from its commit. It holds every other net's
       wires, routes the changed nets on M2 to M4 and fails if a cell or a
       wire from V4 up changed. The sign-off run judges it with ``[frozen]``.
     - ``make final``, ``make patch-cases``, sign-off frozen
     - passed in signoff-9: no cell added, removed, moved or resized, 15
       nets rerouted, M5 to M9 and V5 to V8 unchanged. Release 1.4 has
       new base layers, and the stage runs from commit f0868e0
   * - DR20
     - Skew rise not traced. Skew within clk rose from 39.1 ps (route5) to
       52.6 ps (route6) with no new flop on the tree.
     - low
     - Traced in run record 011: the SRAM tap step hung the clock buffers
       of stripe banks 0 and 1 on a BUFx4 that the tree builder had sized
       for one load, which made six ungated registers below it 13 to 15 ps
       late. The fix needs a larger buffer, so it waits for a base-layer
       release.
     - Skew script and sign-off clocks
     - open: release 1.4 has new base layers but takes only its four mends,
       so the fix was not built. Route7 reads 38.5 ps (sign-off clocks) and
       56.2 ps (skew script at SS), and whether its tree has the same loaded
       buffer was not checked
   * - DR21
     - Hold at an estimate. The worst hold of 1.2 (+9.2 ps at FF) ends at
       the address pin of template bank 3, timed on the SRAM's typical view
       alone, so it is an estimate.
     - low
     - None in metal: the kit has no fast view of the macros. The SDC
       derates the typical view, and the margin stays listed as an estimate.
     - Sign-off slack
     - on route8 the worst hold is a scan hop (+9.3 ps at FF, signoff-15), and
       the worst hold at an SRAM pin is +15.8 ps (``make reports`` session),
       still an estimate


Release 1.4 review
==================

Release 1.3 was read again against the interface specification and the
integration notes, and four faults were shown on concrete inputs. All four
change the RTL or the constraints, so release 1.4 is a new layout with new
base layers. The status gives the result of run signoff-14 (run record 012)
and of run signoff-15 (run record 013), which signed off release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 26 17 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR22
     - Abandoned superblock. A 128x64 frame is started, superblock (0,0)
       breaks off after 1 to 1535 beats and the whole frame follows. The
       stager had announced the broken superblock to the offset unit at its
       first beat, the stale entry took the frame's armed take, superblock
       (1,0) never got its offsets and BUSY stayed high. Three superblocks
       wide, the offset queue overflowed.
     - high
     - The stager announces a superblock once its last beat is stored, so an
       abandoned one is never queued, in either slot, before or after START.
     - the stream cases at the start of ``+test=frames``: breaks after 1,
       700 and 1535 beats, a second ``lf_first``, both slots, a loss before
       START
     - passes on the RTL and in the gate simulation of signoff-14 and
       signoff-15
   * - DR23
     - Frame that never ends. A 192x128 frame whose superblock (2,1) comes
       without ``lf_first`` writes five superblocks and then waits for slot
       releases that never come, so BUSY stays high until ``rst_n``.
     - high
     - The stager queues a break marker behind the last stored superblock of
       a broken frame. The offset unit passes it to frame control if the
       frame that took those superblocks is still armed, and the frame ends
       once its slots are read and the back end has drained, with ``DONE``
       and ``STREAM_LOST``.
     - the stream cases of ``+test=frames``: the broken 192x128 frame ends
       within 200 us with superblock (2,1) unwritten, and the next frame runs
       in full
     - passes on the RTL and in the gate simulation of signoff-14 and
       signoff-15
   * - DR24
     - TDO enable with TCK stopped. The TDO flops reset synchronously on the
       falling TCK edge, so with TCK held low a power-up value of 1 on
       ``tap_tdo_en`` survived every chip reset.
     - medium
     - ``tap_tdo`` and ``tap_tdo_en`` are gated by the TAP's reset
       synchronizer, which ``rst_n`` clears at once. The TAP's state machine
       keeps its synchronous reset.
     - ``+test=frames``, with TCK stopped from power-up; the four-state reset
       bench with ``+tck_stopped``, on the RTL and on the routed netlist
     - passes in signoff-14 and signoff-15
   * - DR25
     - Scan control budget claimed, not timed. Every mode held ``scan_en``
       and ``scan_mode`` by case analysis, so their 40% input budget timed no
       path, while the integration notes gave it in every mode.
     - low
     - Listed as not timed. Both ports are static in every timed mode and
       must switch only while clk and pclk are stopped. Timing ``scan_en`` in
       shift mode against clk would also bound its paths to the pclk chains
       as clk-to-pclk crossings of 1 ns, which a 4 ns budget cannot meet, so
       it needs a constraint of its own for each chain clock.
     - Integration notes, Port budgets
     - open: not timed in any mode


Release 1.5 review
==================

Release 1.4 was read again against the frame sequence of the specification,
and one fault was shown on a concrete input. It changes the RTL, so release
1.5 is a new layout with new base layers. The status gives the result of run
signoff-15 (run record 013).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 26 17 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR26
     - BIST over a partly stored superblock. A 64x64 frame is programmed,
       beats 0 to 100 of superblock (0,0) arrive and the source pauses, and
       BIST is requested through the TAP. The run starts at once, and the
       frame's first rows are written as BIST background once START is
       taken. The same happens when a frame ends while the next frame's
       superblock (0,0) is partly stored. Since DR22 the offset queue learns
       of a superblock at its last beat only, and the stager's idle ignored
       the beats already stored.
     - high
     - The stager is idle only between superblocks or while it discards, and
       that idle holds off the BIST start and the root gate. Its own branch
       gate still closes with no beat in its pipeline, because stored beats
       need no clock.
     - ``+test=bist``: a request with 101 beats stored before START, and
       frames that end on 2, 1,000 and 1,413 stored beats of the next
       frame's superblock (0,0)
     - passes on the RTL and in the gate simulation of signoff-15 (synthesized
       and routed netlists); the four cases fail on the RTL of release 1.4
