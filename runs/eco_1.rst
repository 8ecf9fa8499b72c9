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
  ``CTS_NDR_*``), whose wires have not changed since release 1.1. The router judged those held wires by
  the rule's spacing and could not mend them. Sign-off's routing check holds nets with a non-default rule
  to the LEF's spacing and passes them, and so does the deck. With the rules off while the router runs,
  and back on before the database is written, those markers are gone (attempt 11). After the route we compared
  every net's segments and vias between the released database and the ECO's: 484 nets differ (sign-off
  counts 688 routed again), 21 of them clock nets, none with a non-default rule, so no wire lost the
  rule's spacing.
- The 16 violations of attempt 11 sat at the new cells, where held nets that cross a cell block its pins.
  Routing those nets too (attempt 12) cleared them.

What ``make eco1-layout`` does now (``ECO1_ROUTE=changed``, ``eco/mf_partition_eco1_route.py``):

- The nets of the new cells (244) and every net whose wires or vias cross a new cell (379) lose their
  wires and get guides from a full global route. Every other net keeps its wires and loses its guides.
- The clock nets' non-default rules are taken off, the detailed router runs with 64 passes at most, and
  the rules go back on.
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
the routed database: sub-bank 3's loop, the partition's worst path in release 1.1, gained 16.4 ps, and
every other sub-bank's kept or gained slack.

.. table:: Read-modify-write loop slack, SS, ps

   ========  ===========  ====================  ======================
   sub-bank  release 1.1  full route (before)   changed nets (now)
   ========  ===========  ====================  ======================
   0         151.5        144.8                 151.8
   1         79.2         87.5                  100.9
   2         96.7         78.3                  79.4
   3         39.3         56.2                  55.7
   ========  ===========  ====================  ======================

Sub-bank 2 lost 17.3 ps in both routes, so that comes from the new cells' load on its loop, not from the
wiring of other nets.

The abstract is byte for byte release 1.1's, since no wire in the pin strip moved. The timing views moved
by at most 0.07 ps on an arc (``frame_pos[10]``'s setup check at SS), ``clk``'s pin capacitance by
0.03 fF, the registers' mean ``clk`` latency by 0.4 ps later at SS, and the cell's area from 4,712.1 to
4,727.0 um2.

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
