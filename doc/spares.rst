Spare cells and decoupling capacitance
======================================

From release 1.2 the output writer carries spare cells and decap cells in its
base layers. The spare cells let a later revision change function in the metal
layers alone. The decap cells fill the free row space of the logic band and
the channels and hold charge on the rails against the current steps of the
clock gates that open and close on frame starts, wakes and APB writes. Neither
changes the netlist's function: the bench, equivalence and every timing mode
see the same design as they would without them.

Every figure below comes from the routed layout of release 1.5 (layout
route8, run signoff-15), read by ``scripts/check_spares.py`` on ``final.def``.

Spare clusters
--------------

The spare cells stand in clusters of the same mix. Every input of a cluster is
tied to its own tie cells, and every output is left open, so a metal-only
change can take any gate without cutting another net.

==========  ========================  ===============================================
Kind        Cell                      Notes
==========  ========================  ===============================================
``inv0``    ``INVx1_ASAP7_75t_R``
``inv1``    ``INVx1_ASAP7_75t_R``     also the select inverter of a 2:1 mux
``buf``     ``BUFx2_ASAP7_75t_R``
``nand2``   ``NAND2x1_ASAP7_75t_R``
``nor2``    ``NOR2x1_ASAP7_75t_R``
``aoi22``   ``AOI22x1_ASAP7_75t_R``
``oai22``   ``OAI22x1_ASAP7_75t_R``
``ao22``    ``AO22x1_ASAP7_75t_R``    a 2:1 mux with ``inv1``, since the kit has no mux cell
``xor2``    ``XOR2x1_ASAP7_75t_R``
``xnor2``   ``XNOR2x1_ASAP7_75t_R``
``dff0``    ``DFFHQNx1_ASAP7_75t_R``  clock and data tied low, output ``QN``
``dff1``    ``DFFHQNx1_ASAP7_75t_R``  clock and data tied low, output ``QN``
``tielo``   ``TIELOx1_ASAP7_75t_R``   drives every input of the cluster (net ``spare_cNNN_lo``)
``tiehi``   ``TIEHIx1_ASAP7_75t_R``   drives nothing yet (net ``spare_cNNN_hi``)
==========  ========================  ===============================================

Instances are named ``spare_cNNN_KIND``, with ``NNN`` the cluster's number.
The gates and tie cells are ``dont_touch``, so that no repair resizes or
removes them. The flops are left free, because the clock tree builder stops on
a ``dont_touch`` flop. A spare flop has no scan input and joins no chain, so a
register that a change builds from one is not scanned.

The stage ``flow/spares.tcl`` places the clusters after global placement, in
three sets of sites:

* a column at a pitch of 22 um up each channel between and beside the south
  row of macros, the east area included,
* a grid of 24 x 22 um over the core, off the macros,
* one more site between four grid points wherever the logic within 12 um is
  1.3 times as dense as the mean, which adds clusters in the lanes, the
  template unit and the register file and test port on the north.

A grid or density site that falls within 11 um of another site is dropped,
and a site is kept only where a logic cell lies within 30 um. Each cluster is laid
in two rows of about 4.5 um, and detailed placement settles it among the logic.

===============================================  =================
Figure (run signoff-15)                          Value
===============================================  =================
clusters, all complete                           85
spare gates and flops                            1,020
tie cells                                        170
functional standard cells                        74,467
spare share of the functional cells              1.37% (at least 1%)
farthest functional cell from a whole cluster    18.9 um (at most 30 um)
farthest functional cell from a spare AO22       17.9 um
farthest from a spare of any other kind          17.1 to 18.8 um
===============================================  =================

The distance of a cell to a cluster is the largest distance from the cell's
center to the center of any of the cluster's members, so that the whole
cluster lies within it.

================  ======
Distance          Cells
================  ======
0 to 5 um         8,593
5 to 10 um        40,761
10 to 15 um       23,188
15 to 20 um       1,925
================  ======

The spare map, ``doc/spare_map.csv``, lists every spare cell with its
cluster, the cluster's center, its cell, place and orientation. It is written
by ``make spare-map`` from the routed DEF, and you should write it again
whenever the layout is rebuilt.

Using a spare cell
------------------

A metal-only change is a Tcl script of edits that a patch stage applies to
the routed layout of its base release. Release 1.3 was made so on the base
layers of 1.2. Its stage (``flow/metal_patch.tcl``), the edit procedures of
``flow/eco_edits.tcl``, its edits (``flow/patch_1_3.tcl``), the cone
comparison (``scripts/cone_diff.py``) and the layout comparison
(``scripts/def_diff.py``) stay in the tree but are not part of the build.
They run from commit f0868e0, where ``make final`` rebuilds the base and
applies the patch, and a later metal-only release of 1.5 would point them at
route8. Run record 011 describes the stage and its checks.

The edit procedures take a spare from the spare map, and stop if the map does
not list it or if it is already in use (an input off the cluster's
``spare_cNNN_lo`` net, or its output on a net). Connect a spare's input to
``spare_cNNN_hi`` for a constant 1, and a logic cell's input to
``spare_cNNN_lo`` or ``spare_cNNN_hi`` where only a constant changes. Take the
cluster nearest the logic that changes. A spare flop needs a leaf clock net
of its domain near the cluster, and its hold must be checked at FF with the
new wires. The stage ``make eco ECO_EDITS=FILE`` takes the fill out and puts
decap back, so it changes the base layers and serves a base-layer release
only.

Release 1.5 uses no spare. The map's ``state`` column reads ``free`` for
every spare and ``tie`` for the tie cells.

Decoupling capacitance
----------------------

The routing stage fills the free row space with decap cells, ``DECAPx10``
down to ``DECAPx1`` in the threshold voltage flavor of each gap, after the
global route and its repair and before the detailed route, so that the router
sees their M1 shapes. Every gap of four sites or more takes decap cells, the
clock gates and the lanes as much as the rest. Filler cells close the gaps of
one to three sites after routing, as before.

=============  ========  =========  =========  =========  ==========  ==========
Region         Rows      Cells      Free       Decap      Filler      Decap of
               (um2)     (um2)      (um2)      (um2)      (um2)       free area
=============  ========  =========  =========  =========  ==========  ==========
logic band     20,611.2  8,227.4    12,383.8   11,889.1   494.7       96.0%
channels       10,244.3  4,020.1    6,224.2    5,966.7    257.4       95.9%
=============  ========  =========  =========  =========  ==========  ==========

The logic band holds the rows above the top edge of the south row of macros
(86.16 um), and the channels the rows below it, the east area included.
Cells are the standard cells, spare cells and taps. The target is decap over
at least half of the logic band's free area.

The Liberty gives the decap cells no capacitance, so it is estimated by
circuit simulation. ``scripts/decap_capacitance.py`` simulates each decap
cell's extracted netlist from the kit, with the kit's BSIM-CMG models, at SS
(0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). A 1 V AC source on
VDD gives the capacitance between the rails at 100 MHz and at 1 GHz, which
agree within 0.02%, and the operating point gives the leakage. The results are
1.6 to 2.0 times the bare gate-oxide capacitance of each cell's fins, with the
rest from overlap and the extracted wiring. ``doc/decap_capacitance.csv`` has
every cell at every corner (``make decap-capacitance``). A ``DECAPx10`` holds
4.6 fF at SS and 5.4 fF at TT.

=============  ============  ============
Region         Decap at SS   Decap at TT
=============  ============  ============
logic band     167.7 pF      193.2 pF
channels       84.2 pF       97.0 pF
whole block    251.9 pF      290.3 pF
=============  ============  ============

Full load switches, per cycle, a capacitance of P / (V\ :sup:`2` f) at SS,
with the power P of the sign-off power check (run signoff-15) and V = 0.63 V,
f = 1 GHz:

=======================================  =========  ==============  ===============
Load                                     P (mW)     Switched (pF)   Decap / switched
=======================================  =========  ==============  ===============
standard cells                           20.031     50.5            5.0
standard cells and the SRAM estimate     87.711     221.0           1.14
=======================================  =========  ==============  ===============

The SRAM share rests on the specification's estimate of each macro's power,
and the macros' own decoupling is not known, since the kit draws them as
abstracts. The decap cells' leakage, about 1.1 uW at SS by the same simulation, is not in the
sign-off power figures, which read only cells that have a Liberty view. No
dynamic drop analysis was run, so the table gives the stored charge, not the
droop that it holds.

How the figures count them
--------------------------

The sign-off command counts spare cells as placed cells, since they are
standard cells with a Liberty view, and leaves decap, filler and tap cells out
of its ``placed_cells`` and ``cell_area_um2`` figures. Its utilization counts
cells, taps and macros, so decap is not in it either. The own checks of the
gated share, the scan chains, the SLVT share and the power breakdown know the
spare cells by their prefix ``spare_`` and report them on a line of their own,
outside the functional figures. A spare cell whose output a change has wired
into the logic counts as logic again.

``scripts/check_spares.py`` runs with the own checks on the final DEF and
fails on an incomplete cluster, a spare share under 1%, a functional cell over
30 um from a whole cluster, or decap over less than half of the logic band's
free area. The sign-off configuration shows it failing on a DEF without
cluster 0, which stands alone at the foot of the westmost channel.
