Release 1.2 ECO on the routed partition
=======================================

Release 1.2 makes a feedback update keep the larger count (the interface specification, section Feedback).
The change is made on the partition that release 1.1 signed off (partition-signoff-3), by
``eco/mf_partition_eco1.patch`` on a copy of the sources and ``eco/mf_partition_eco1.tcl`` on the routed
database, through ``make eco1-layout``. The top's layout stays as released.

The patch
---------

The RTL change (``eco/mf_partition_eco1.patch``) leaves the loop as it was and adds a kept count ahead of
F1 in ``mf_subbank.sv``: where the slot is a feedback update and the row's count is larger than the word's,
the count bits of every way take the row's count in place of the loop's result. For the matching way the
loop's result is the word's count, for the others the row's count already, so that is the rule.
Resynthesized, the partition grows from 14,899 to 14,913 cells (4,301.6 to 4,307.1 um2 in the synthesis
report), as synthesis folds the kept count into the loop's own gates.

A first version of the patch put the compare into ``set_count`` (resynthesized 15,246 cells, +347, from
which the ECO's goals were estimated). On every reachable state the two give the same rows, but the equivalence check compares next states over all register values, also those that the
slot logic never makes, such as a feedback slot that is also a lookup or a scrub. Against that version the
ECO's cells failed it on the 48 count bits of F1::

   fail registers: 48 of 3117 registers' next states differ from the synthesised netlist:
        g_subbank[0].u_subbank.f1_row[0], g_subbank[0].u_subbank.f1_row[1], ... and 43 more

So the RTL states the rule where the ECO can make it without the loop's internal selects, and the ECO's
cells are that RTL, gate for gate:

- ``row > word`` is the carry of ``row + ~word``: an AND2 and two MAJx2, on the QN outputs of
  ``loop_way[2:0]``, which are ``~word``.
- ``take`` and ``keep`` (AND2, NAND2) with ``loop_feedback``, which an inverter takes from the flop's QN
  once a sub-bank.
- An AO22 a count bit, ``take & row | keep & next``, into the F1 flop's D pin.

The row's count is the D input of the row copy ``copy_count``, the forward mux's output, which the RTL's
compare reads too. That is 33 cells a sub-bank, 132 in all, found by the registers' names
(``loop_feedback``, ``loop_way``, ``copy_count``, ``f1_row``). A new cell's name ends in ``_gate``: with a
net and a cell of the same name, OpenSTA read the net's nodes in the SPEF as pins of the cell and dropped
their parasitics (STA-1652), which the layout stage now fails on.

Each new cell starts on its loads and the legalizer moves it to the nearest free site with every other
cell locked (largest move 1.7 um). The 175 fill cells that a new cell overlaps are taken out and the rest of
their span filled by 182 new fill cells.

Routing the changed nets
------------------------

Twelve attempts were needed to route the changed nets alone. Attempts 1 to 9 were made first, and release
1.2 was routed in full after them (The full route, below). Attempts 10 to 12 came later and replaced it.

.. table:: Routing attempts

   ===  ==================================================  ==================================================
   no.  what was done                                       result
   ===  ==================================================  ==================================================
   1    the nets of the new cells lose their wires, an      the detailed router took every net as one to route
        incremental global route, then the detailed router  (track assignment of 73,883 wires, as for the whole
                                                            block); stopped. The global router leaves guides on
                                                            every net, and a net with guides is routed again.
   2    as 1, with the guides of the 16,896 other nets      DRT-1231 in the third pass, on ``SE`` of
        cleared                                             ``g_subbank[3].u_subbank.loop_way[9]``, a net that
                                                            the ECO does not touch; 820 then 269 violations
                                                            before it
   3    as 2, with ``pin_access`` for the whole block       the same DRT-1231 on the same pin
        first and a site of padding on each side of the
        new cells
   4    as 2, with every other net's wires set aside and    26 violations left after six passes, wires of held
        copied as special wires of their own nets           nets over the new cells' pins; stopped
   5    as 4, with every net whose M1 to M3 wires come      routed clean, then a crash while the router wrote
        within 0.5 um of a new cell routed again (1,283)    the pins' access points back
                                                            (``odb::dbITerm::setAccessPoint``)
   6    as 5, the copies on a special net without pins of   1,283 nets routed clean; the held nets' wires
        its own for each held net                           back unchanged
   7    as 6, only the nets that cross a new cell (618)     routed clean, but sign-off's routing check and DRC
                                                            found 146 corner-spacing markers on M2 and M3 and
                                                            14 end-of-line ones
   8    as 7, the held nets' patches copied too, and the    round 1: 618 nets, 7 violations left at one place
        held nets within 1 um of a violation routed again   (a rerouted net's pin against a held net's M2);
        in a next round, in a new session                   round 2: 70 held nets join, 688 nets routed, no
                                                            violation; sign-off still found 161 corner
                                                            markers on M2 and M3, none from patches now
   9    as 8, and the held nets whose convex corners come   round 1: 618 nets, 7 violations and 297 corners;
        within 20 nm of a rerouted wire join the next       round 2: 985 nets, no violation, 314 corners;
        round                                               round 3: 1,299 nets; stopped, as each round left
                                                            as many corners at its new edge
   10   as 2, and a net whose pin stops the router          round 1 stopped on ``SE`` as in attempt 2, round 2
        (DRT-1231) loses its wires too, in a next round     on ``SI`` of ``g_subbank[2].u_subbank.loop_row[2]``;
        started afresh                                      round 3 passed the third pass and held at 221
                                                            violations from the 4th to the 14th; stopped
   11   as 10 from round 3, with the clock tree's           650, 76, 66 violations in the first three passes,
        non-default rules taken off while the detailed      then 16 from the 8th to the 10th, shorts of new
        router runs                                         cells' nets against held nets at the new cells;
                                                            stopped
   12   as 11, with the nets whose wires or vias cross a    no violation after the 7th pass, 625 nets (6
        new cell routed again as well (379)                 threads); sign-off's routing check and DRC pass
                                                            on it, 690 nets routed again
   ===  ==================================================  ==================================================

- Attempts 2 and 3 stopped because a held net met a pin away from the router's access points. Our
  earlier reading, that the router makes pin access only for the instances of the nets that it routes, was
  wrong: the log of attempt 2 shows pin access for all 41,685 instances. ``SE`` of that register is an M1
  bar from x = 72.949 to 73.988 um, its released wire lands on it at x = 72.960 and 72.981 um, and its
  preferred access point is at x = 73.953 um. In the router's public source, which we did not compare with
  the installed build, a pin that a wire in a window lands on takes only the access points inside that
  window, and the third pass shifts the windows by five gcells, so a window can hold the landing and none
  of the access points. Destroying that net's wires too
  (attempt 10) moves the stop to the next such pin, two in all.
- Attempts 4 to 9 held the other nets as special wires. The router keeps its wires apart from special
  wires, but it does not hold them to the corner-to-corner rule of M2 and M3 (``LEF58_CORNERSPACING``,
  20 nm), which sign-off's routing check and the DRC deck (M2.S.6, M3.S.6) apply, and every ring of held
  nets that joined left the same count of corners at its own edge (attempt 9). The path iterator of the
  database also leaves a wire's patches out (``RECT`` in the wire's data, 26,715 in 10,872 nets of the
  released partition), which attempt 8 copied from the raw data.
- The 221 violations of attempt 10 were mostly spacing between clock nets and the rails: 177 of 275 after
  its first pass, 124 on M2 and 53 on M1, all on clock nets with the tree's non-default rules (70 nets,
  ``CTS_NDR_*``), whose wires have not changed since release 1.1. Those wires are mostly the vias onto
  cells' clock pins beside the rails, which release 1.1's route wrote without the rule (tapered) and which
  the router, reading them back, judged by the rule's spacing and could not mend (section Spacing to the
  clock tree's rule). Sign-off's routing check holds nets with a non-default rule to the LEF's spacing
  and passes them, and so does the deck. With the rules off while the router runs, and back on before the
  database is written, those markers are gone (attempt 11). After the route we compared every net's
  segments and vias between the released database and the ECO's: 484 nets differ (sign-off counts 688
  routed again), 21 of them clock nets, none with a non-default rule. The rerouted wires were not held to
  the rule, though, and 67 of them now pass clock wires at the LEF's spacing (same section).
- The 16 violations of attempt 11 sat at the new cells, where held nets that cross a cell block its pins.
  Routing those nets too (attempt 12) cleared them.

What ``make eco1-layout`` does now (``ECO1_ROUTE=changed``, ``eco/mf_partition_eco1_route.py``):

- The nets of the new cells (244) and every net whose wires or vias cross a new cell (379) lose their
  wires and get guides from a full global route. Every other net keeps its wires and loses its guides.
- The clock nets' non-default rules are taken off, the detailed router runs with 64 passes at most, and
  the rules go back on the nets. The router writes the clock nets' wires without the rule all the same.
- Where the router stops on DRT-1231, the script adds that pin's net and starts a new round from the
  placed database, six rounds at most. It fails on any violation or antenna left.

On eight threads the first round routed clean, with no stop::

   ECO route: round 1, 244 nets of new cells, 379 beside them, 0 named by earlier rounds
   [INFO DRT-0199]   Number of violations = 2200.
   [INFO DRT-0199]   Number of violations = 106.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:47:23, elapsed time = 00:06:59, memory = 6580.98 (MB), peak = 8340.38 (MB)
   ECO route: 623 nets routed in round 1, no violation
   [INFO FLW-0970] After the patch: setup 55.7 ps, hold 3.1 ps, loop 151.8, 100.9, 79.4, 55.7 ps, 0 slew violations
   [INFO FLW-0975] Setup round 1: 0 cells to SLVT.

No antenna violation. The timing step found nothing to swap. The loop figures are the worst setup slack
into F1 of each sub-bank, at SS with the extracted parasitics, as in ``runs/partition_loop.rst`` but on
the routed database. Sub-bank 3's loop, the partition's worst path in release 1.1, gained 16.4 ps, sub-bank
1's gained 21.7 ps and sub-bank 0's kept its slack, but sub-bank 2's lost 17.3 ps (section Loop paths of
sub-banks 2 and 3).

.. table:: Read-modify-write loop slack, SS, ps

   ========  ===========  ====================  ======================
   sub-bank  release 1.1  full route (before)   changed nets (now)
   ========  ===========  ====================  ======================
   0         151.5        144.8                 151.8
   1         79.2         87.5                  100.9
   2         96.7         78.3                  79.4
   3         39.3         56.2                  55.7
   ========  ===========  ====================  ======================

Sub-bank 2 lost 17.3 ps in both routes. In the route of the changed nets its worst path ends at a count bit
of F1, behind one of the ECO's AO22 cells, which adds a gate to that path. We did not read the full route's
path.

The abstract is byte for byte release 1.1's, since no wire in the pin strip moved. The timing views moved
by at most 0.07 ps on an arc (``frame_pos[10]``'s setup check at SS), ``clk``'s pin capacitance by
0.03 fF, the registers' mean ``clk`` latency by 0.4 ps later at SS, and the cell's area from 4,712.1 to
4,727.0 um2.

Loop paths of sub-banks 2 and 3
-------------------------------

We read the worst setup path into F1 of sub-banks 2 and 3 in both releases (loop-paths-1 on release 1.1,
loop-paths-2 on release 1.2, both on the databases of clean-signoff-5). Each run is an OpenROAD session of
our own, not a project script. It reads the routed database, the flow's SDC and its extracted SPEF with the
SS libraries and propagated clocks, as the ECO's timing step does, and gives the step's four loop figures
to 0.1 ps. It then reports the worst path to the 128 D pins of each sub-bank's F1, and the paths to the two
releases' worst endpoints.

In both releases and both sub-banks the worst path starts at ``loop_from_macro``, the forward mux's select
of the read row, whose QN reaches all 128 bits of the row through an inverter and buffers. It does not
start at the register file's read data as at placement (``runs/partition_loop.rst``). The worst paths from
the read data have 190.7 ps before and 177.5 ps after in sub-bank 2, 133.8 and 137.6 ps in sub-bank 3.

.. table:: Worst loop endpoints, setup slack at SS, ps

   ========  ======================  ===========================  ===========================
   sub-bank  endpoint                release 1.1 (loop-paths-1)   release 1.2 (loop-paths-2)
   ========  ======================  ===========================  ===========================
   2         ``f1_row[117]``         96.7, worst                  97.7
   2         ``f1_row[96]``          107.1                        79.4, worst
   3         ``f1_row[50]``          39.3, worst                  55.8
   3         ``f1_row[51]``          41.0                         55.7, worst
   ========  ======================  ===========================  ===========================

Sub-bank 2 lost its slack to a different path becoming worst. ``f1_row[96]`` is count bit 0 of way 3,
which the ECO's ``eco1_way3_count0_gate`` (AO22x1, LVT) now drives. Its path keeps every gate of release
1.1 up to the AO221 that drove the flop, and then passes the AO22. The other changes on it, from the
reroutes of ``net1714`` and ``net1540``, almost cancel.

.. table:: Sub-bank 2, ``loop_from_macro`` to ``f1_row[96]``, delay of each stage with the wire into it, ps

   ==================================  ===========  ===========  ==========================================
   stage                               release 1.1  release 1.2  change
   ==================================  ===========  ===========  ==========================================
   ``place1714`` (BUFx2)               94.8         99.3         ``net1714`` rerouted, 63.3 to 64.5 um
   ``place1541`` (BUFx2)               78.2         81.4
   ``_16518_`` (AO221x1)               52.9         45.2         ``net1540`` rerouted
   ``eco1_way3_count0_gate`` (AO22x1)  -            30.1         new cell between the AO221 and the flop
   arrival at D                        1032.2       1060.9
   required                            1139.3       1140.3
   slack                               107.1        79.4
   ==================================  ===========  ===========  ==========================================

Release 1.1's worst path in sub-bank 2, to ``f1_row[117]``, has no new cell and kept its slack (96.7 to
97.7 ps). Each of the 12 F1 count bits of a sub-bank now has an AO22 ahead of it. In sub-bank 0 the worst
path now ends at one of them too (``f1_row[66]``, 151.8 ps), in sub-banks 1 and 3 it does not.

Sub-bank 3 gained from a reroute. ``net1710``, the output of ``place1711`` (BUFx10) with 84 loads, crosses a
new cell and was routed again, 2.3 um shorter. The slew at ``_12278_/A2`` fell from 262.6 to 218.7 ps, and
the wire and the AO21 after it from 173.1 to 152.4 ps. ``_03080_``, the QN net of ``loop_from_macro``, was
rerouted too and loads the flop with 11.5 fF in place of 10.1 fF, which costs 6.6 ps. The path's
remaining gates are those of release 1.1, within 1.5 ps.

.. table:: Sub-bank 3, ``loop_from_macro`` to ``f1_row[50]``, delay of each stage with the wire into it, ps

   ==================================  ===========  ===========  ==========================================
   stage                               release 1.1  release 1.2  change
   ==================================  ===========  ===========  ==========================================
   ``loop_from_macro`` QN (SDFHx1)     93.4         100.0        ``_03080_`` rerouted, 10.1 to 11.5 fF
   ``place1711`` (BUFx10)              54.5         55.7
   ``_12278_`` (AO21x1)                173.1        152.4        ``net1710`` rerouted, 117.0 to 114.7 um
   arrival at D                        1102.5       1088.1
   required                            1141.8       1143.9       F1's clock 1.9 ps later
   slack                               39.3         55.8
   ==================================  ===========  ===========  ==========================================

In release 1.2 ``f1_row[51]`` is worse by 0.1 ps, on the same path up to ``place1543``.

The full route
--------------

Before attempts 10 to 12, release 1.2 took the same patched and legalized placement, removed every signal
net's wires and routed the block with the flow's global and detailed router (``ECO1_ROUTE=full``, still in
``mk/eco.mk``): 5,425 violations after the first pass and none after the ninth, setup +56.2 ps, hold
+3.8 ps. It routed 9,552 nets again against a goal of 806, and moved 63 of the partition's own wires in
the abstract's pin strip, where release 1.1's top was routed against the old ones. Its sign-off runs are
partition-signoff-eco1-3 and -4 and top-signoff-eco1-1 (``runs/runs.csv``).

Sign-off
--------

partition-signoff-eco1-5 (``signoff run signoff/mf_partition_eco1.toml -j 14 --record``) on the route of
the changed nets: SIGNOFF PASS, 31 checks, among them equivalence against the resynthesized patched RTL,
frozen (ports, pins, pin order, outline, clock tree, placement), the two planted mutants of the kept count
and the ECO's goals::

   PASS  equiv        6 of 6 items passed, 68 s
   PASS  frozen       6 of 6 items passed, 77 s
   PASS  routing      6 of 6 items passed, 137 s
   PASS  drc          3 of 3 items passed, 314 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 91 s
   SIGNOFF PASS mf_partition_eco1: 31 passed; not applicable: antenna, levels, record

Its routing check notes that nets with a non-default rule were held to the LEF's spacing, the rule the
router now worked to as well.

.. table:: Partition, release 1.1 against release 1.2

   =========================  ===============  ======================  ======================
   figure                     release 1.1      full route (before)     changed nets (now)
   =========================  ===============  ======================  ======================
   sign-off run               partition-       partition-signoff-      partition-signoff-
                              signoff-3        eco1-3                  eco1-5
   setup slack, SS            +39.3 ps         +56.2 ps                +55.7 ps
   hold slack, FF             +2.7 ps          +3.8 ps                 +3.1 ps
   worst slew, SS             309.2 ps         309.2 ps                309.2 ps
   clock slew                 40.5 ps          -                       40.6 ps
   cell area                  2,510.8 um2      2,525.6 um2             2,525.6 um2
   wire length                100,131 um       100,998 um              100,943 um
   power                      24.42 mW         24.42 mW                24.42 mW
   IR drop                    0.51%            0.50%                   0.51%
   cells added, moved         -                132, 0                  132, 0
   nets routed again          -                9,552                   688 (goal 806)
   =========================  ===============  ======================  ======================

The worst slew at SS is the input buffer of a port (``input551/A``, limit 320 ps), unchanged, and no pin
is over its limit at any corner. The full route's slew figures were not kept. The DRC deck ran on 36 of the
90 windows, as at every partition sign-off.

Spacing to the clock tree's rule
--------------------------------

The route of the changed nets ran the detailed router with the clock tree's non-default rules off. Those
rules (``CTS_NDR_*``, 70 nets) keep the LEF's width and double its spacing: 36 nm on M1 to M3, 48 nm on
M4 and M5, 64 nm on M6. Sign-off's routing check and the DRC deck hold those nets to the LEF's spacing, so
neither would report a rerouted wire that the router put closer to a clock wire than the rule.
``scripts/ndr_spacing.py`` (``make ndr-spacing``) measures it.

- For every wire, via and patch of a signal net, it takes the gap to every wire of a net with a rule on
  the same layer, corner to corner as the router does, against the larger rule spacing of the two nets.
- With ``NDR_REFERENCE`` a pair counts only when one of its nets differs from the reference, in its
  segments, vias or patches. Without it every signal wire counts.
- Each place is marked tapered when its clock wire lies on a path written without the rule, which the
  router does near a pin. With a reference, a clock net whose wires equal the reference's takes the
  reference's marks.
- The clock wires against the special nets are listed and counted, not judged.
- The last line is ``NDR SPACING FAIL`` when a place is found or something could not be read.

We ran it on the databases of clean-signoff-5, whose ECO route is byte for byte eco1-changed-1's.

.. table:: Runs of ``make ndr-spacing``

   =============  ===================================  =================  ======  ==========================
   run            database                             reference          places  result
   =============  ===================================  =================  ======  ==========================
   ndr-spacing-1  release 1.2, routed                  release 1.1        71      NDR SPACING FAIL
   ndr-spacing-2  release 1.1                          -                  18      NDR SPACING FAIL
   ndr-spacing-3  release 1.2, routed                  -                  87      NDR SPACING FAIL
   ndr-spacing-4  release 1.2, placed before routing   -                  18      NDR SPACING FAIL
   ndr-spacing-5  release 1.1                          release 1.1        0       NDR SPACING PASS
   =============  ===================================  =================  ======  ==========================

.. table:: Places below the rule's spacing by layer, tapered ones in brackets

   =====  ========  ========  ==============================  ================================
   layer  rule, nm  LEF, nm   release 1.1 (ndr-spacing-2)     release 1.2's changed nets
                                                              (ndr-spacing-1)
   =====  ========  ========  ==============================  ================================
   M1     36        18        0                               0
   M2     36        18        17 (17)                         6 (4)
   M3     36        18        1 (1)                           30 (0)
   M4     48        24        0                               18 (0)
   M5     48        24        0                               17 (0)
   M6     64        32        0                               0
   all                        18 (18)                         71 (4)
   =====  ========  ========  ==============================  ================================

Release 1.1's router held the rule wherever it wrote it. Its 18 places all lie at tapered clock wires, 17
of them on M2 at 18 nm and one on M3 at 34 nm (``runs/ndr_spacing_2.txt``). Every one of the 71 places of
ndr-spacing-1 is new. They lie on 54 nets, among them 3 nets of the new cells and 2 clock nets without a
rule, beside 19 clock nets of the sub-banks' trees (49 places on ``second_clk``'s, 14 on ``forward_clk``'s).
67 lie beside clock wires that release 1.1 wrote with the rule, every one at exactly the LEF's spacing. The
release 1.2 database alone gives 87, these 71 and 16 of release 1.1's 18, whose other two were on a net
that the ECO rerouted. The first 20 of ndr-spacing-1 (all 71 in ``runs/ndr_spacing_1.txt``)::

   PLACE M2 _06779_ g_subbank\[1\].u_subbank.second_clk 30.038 65.115 35 36 18 yes
   PLACE M2 clknet_4_9_0_g_subbank\[3\].u_subbank.second_clk clknet_0_g_subbank\[3\].u_subbank.second_clk 71.541 68.643 18 36 18 no
   PLACE M2 g_subbank\[2\].u_subbank.g_macro\[1\].u_sram.read_data\[2\] clknet_0_g_subbank\[2\].u_subbank.second_clk 53.172 60.687 18 36 18 yes
   PLACE M2 net1541 g_subbank\[3\].u_subbank.second_clk 73.809 61.965 18 36 18 no
   PLACE M2 net1752 clknet_0_g_subbank\[1\].u_subbank.second_clk 29.502 59.535 18 36 18 yes
   PLACE M2 net1816 clknet_0_g_subbank\[2\].u_subbank.second_clk 53.825 72.405 35 36 18 yes
   PLACE M3 _00979_ clknet_0_g_subbank\[3\].u_subbank.forward_clk 73.899 51.894 18 36 18 no
   PLACE M3 _00979_ g_subbank\[3\].u_subbank.forward_clk 73.899 51.998 18 36 18 no
   PLACE M3 _01021_ clknet_0_g_subbank\[3\].u_subbank.second_clk 74.007 62.067 18 36 18 no
   PLACE M3 _02403_ clknet_0_g_subbank\[0\].u_subbank.second_clk 4.635 56.692 18 36 18 no
   PLACE M3 _02732_ clknet_0_g_subbank\[0\].u_subbank.loop_clk 7.335 27.081 18 36 18 no
   PLACE M3 _02820_ g_subbank\[3\].u_subbank.select_clk 68.895 21.921 18 36 18 no
   PLACE M3 _03079_ clknet_0_g_subbank\[3\].u_subbank.second_clk 74.511 78.066 18 36 18 no
   PLACE M3 _03836_ clknet_0_g_subbank\[2\].u_subbank.second_clk 47.727 71.397 18 36 18 no
   PLACE M3 _03939_ clknet_0_g_subbank\[2\].u_subbank.second_clk 47.799 58.275 18 36 18 no
   PLACE M3 _04813_ clknet_0_g_subbank\[2\].u_subbank.second_clk 53.883 72.399 18 36 18 no
   PLACE M3 _05971_ clknet_0_g_subbank\[1\].u_subbank.forward_clk 29.079 65.193 18 36 18 no
   PLACE M3 _09990_ clknet_0_g_subbank\[3\].u_subbank.select_clk 72.999 31.050 18 36 18 no
   PLACE M3 _10109_ clknet_0_g_subbank\[0\].u_subbank.second_clk 4.275 68.820 18 36 18 no
   PLACE M3 _10597_ clknet_0_g_subbank\[3\].u_subbank.second_clk 70.839 76.527 18 36 18 no

The route also wrote the 70 clock nets' wires without their rule. Release 1.1 (ndr-spacing-2) and the
placed database before the route (ndr-spacing-4) have 1,939 of the clock nets' 3,418 shapes on paths with
the rule, release 1.2 (ndr-spacing-3) none::

   nets with a rule 70 (32 rules), 3418 shapes, 1939 of them on paths written with the rule, the rest tapered
   nets with a rule and no path written with it: 0
   nets with a rule 70 (32 rules), 3418 shapes, 0 of them on paths written with the rule, the rest tapered
   nets with a rule and no path written with it: 70

The nets keep ``NONDEFAULTRULE`` in the DEF, but every path of them is written ``TAPER`` (1,024 of 1,024
against 456 of 1,024 in release 1.1). Our router takes a net's rule from the database and, in its public
source, no taper, so it would hold every clock wire to the rule again. A tool that honours ``TAPER`` in the
DEF would hold none.

Against the special nets all four databases give the same 248 places, 124 on M1 at 25 nm and 124 on M2 at
27 nm, all tapered, between the LEF's 18 nm and the rule's 36 nm. Nearly all are the VIA12 where a clock
wire lands on a cell's pin beside the VSS or VDD rail (every one on M1, 114 of the 124 on M2). The M2 count
equals attempt 10's 124 markers on M2. On M1 the router marked 53 of our 124. Release 1.1's route tapered
these vias as it wrote them. Reading the database back, the router holds a net's wires to its rule and sets
no taper (in its public source, which we did not compare with the installed build), which is how attempt
10 came to mark wires that release 1.1 had accepted.

What it means:

- Sign-off passes all 71 places, as the LEF allows them, and the extracted parasitics carry their
  coupling, so the timing and slew figures of release 1.2 stand. What is lost is the rule's margin on the
  sub-banks' clock trees at the 67 places beside wires that had it. No crosstalk analysis is run, so the
  effect beyond the added capacitance is not checked.
- The clock nets' wires in release 1.2 equal those of the placed database, which still carries the rule
  on its paths. A route with the rules off has to be followed by ``make ndr-spacing`` against its
  reference. We changed no layout here.

``make ndr-spacing-fails`` moves one signal wire next to a clock wire in a copy of release 1.1's
partition (``tests/cases/ndr_spacing_damage.py``) and checks the result against the original. It failed
as it must, with that place listed::

   PLACE M4 _00000_ clk 40.260 8.244 24 48 24 no
   NDR SPACING FAIL

Not checked: the clock wires against other nets' pins and the cells' obstructions, which the router also
holds to the rule, and the cut layers. The databases are the flow's 6_final.odb, not sign-off's export of
them.

The top on the patched partition
--------------------------------

top-signoff-eco1-2 (``signoff run signoff/bosten_mf_eco1.toml -j 14 --record``) signs off release 1.1's top
on the patched partition's views and route view, with the assembled GDS merged again from the patched
partition: SIGNOFF PASS, 31 checks. The top's layout is release 1.1's, made with the same abstract, so
the macros check passes now, and so does the levels check on the partition's pass::

   PASS  macros       11 of 11 items passed, 29 s
   PASS  routing      6 of 6 items passed, 228 s
   PASS  lvs          7 of 7 items passed, 330 s
   PASS  drc          3 of 3 items passed, 655 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS bosten_mf_eco1: 31 passed; not applicable: frozen, antenna, record

Setup +35.3 ps and hold +1.8 ps, 112.66 mW and 1.32% IR drop, as in release 1.1. The top needed no ECO of
its own.

Release bars
------------

``signoff run --release`` on both configurations, the partition first (partition-release-eco1-1,
top-release-eco1-1)::

   SIGNOFF PASS mf_partition_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bosten_mf_eco1: 32 passed; not applicable: frozen, antenna

Both record checks passed, 18 of 18 items each, every figure equal to what ``runs/signoff.csv`` holds for
the configuration, written by partition-signoff-eco1-5 and top-signoff-eco1-2.

From a clean checkout
---------------------

``make signoff`` in a fresh clone of ``a7d3840`` (clean-signoff-5, ``runs/clean_signoff.rst``) rebuilt
release 1.1's partition and made the ECO on it again: one round, 623 nets, and a routed DEF and netlist
byte for byte those of eco1-changed-1. Both ECO configurations gave SIGNOFF PASS with the recorded figures.
