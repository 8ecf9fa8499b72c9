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

Several attempts were needed to route the changed nets alone:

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
   3    as 2, with ``pin_access`` for the whole block first  the same DRT-1231 on the same pin
        and a site of padding on each side of the new
        cells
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
        within 20 nm of a rerouted wire's join the next     round 2: 985 nets, no violation, 314 corners;
        round                                               round 3: 1,299 nets; stopped, as each round left
                                                            as many corners at its new edge
   ===  ==================================================  ==================================================

- The cause of attempts 2 and 3: in an incremental run the detailed router makes pin access patterns only
  for the instances of the nets that it routes, and from its third pass on it rips up every net in a
  window, other nets too, whose pins then have no access point. ``pin_access`` makes no more of them.
- The causes of attempt 7: the path iterator of the database gives a wire's segments and vias, not its
  patches (``RECT`` in the wire's data, 26,715 in 10,872 nets of the released partition), so the router
  did not see them, and its end-of-line markers came from those. The corner markers remained in attempt 8:
  the router keeps its wires apart from special wires, but it does not hold them to the corner-to-corner
  rule of M2 and M3 (``LEF58_CORNERSPACING``, 20 nm), which sign-off's routing check and the DRC deck
  (M2.S.6, M3.S.6) apply. Each marker paired a rerouted net with a held one, and every ring of held nets
  that joined left the same count of corners at its own edge (attempt 9).

Holding the other nets as special wires cannot give a layout that sign-off passes while the router skips
that rule against them, and the router rips up the nets themselves without their pin access. Attempts 1
to 9 are the three and more that the plan allows, so the ECO now routes the patched placement in full, with
every cell fixed (``ECO1_ROUTE=full`` in ``mk/eco.mk``): every signal net loses its wires and the flow's
global and detailed router take the whole block again, on the released placement with the 132 new cells.
The route of the changed nets stays in ``eco/mf_partition_eco1_route.py`` (``ECO1_ROUTE=changed``), and
the goal on nets routed again is listed as missed in ``signoff/pending``.

What ``ECO1_ROUTE=changed`` does:

- The nets of the new cells and every net whose wires on M1 to M3 cross a new cell are routed again. A
  full global route gives them guides; an incremental one gave none to the new cells' nets, which the
  database held before it started. The other nets' guides are cleared.
- Every other net's wire is set aside, and a special net without pins stands in for it with the same
  shapes, patches included, so the router routes around them and rips none of them up. With the shapes on
  the nets themselves, made special, the router routed the block clean and then crashed while it wrote
  the access points of those nets' signal pins back to the database.
- After each round every held net gets its own wire back, and the script checks that every shape equals
  what the net had before. The held nets within 1 um of a violation, or with a convex corner within 20 nm
  of a rerouted wire, join the changed nets, and the next round starts in a new session, up to three: a
  second round in the same session stalled at over 200 violations, as the router had kept the held shapes
  of the first.

.. code-block:: text

   ECO route: 618 nets to route, 16522 nets held
   ECO route: 16522 held nets have their wires back unchanged, 7 violations
   ECO route: 297 corners closer than 20 to a held wire
   ECO route: round 1 left 304 violations, 367 held nets join
   ECO route: 985 nets to route, 16155 nets held
   ECO route: round 2 left 314 violations, 314 held nets join
   ECO route: 1299 nets to route, 15841 nets held

The full route
--------------

``make eco1-layout`` with ``ECO1_ROUTE=full`` takes the same patched and legalized placement, removes every
signal net's wires and routes the block with the flow's global and detailed router, 5,425 violations after
the first pass and none after the ninth. No antenna violation. The timing step of the script then found
nothing to swap::

   [INFO FLW-0970] Release 1.1: setup 39.3 ps, hold 2.7 ps, loop 151.5, 79.2, 96.7, 39.3 ps, 0 slew violations
   [INFO FLW-0971] 132 cells added in 4 sub-banks, 244 nets touched.
   [INFO FLW-0975] Wires of 17008 nets taken out, every net to route.
   [INFO FLW-0970] After the patch: setup 56.2 ps, hold 3.8 ps, loop 144.8, 87.5, 78.3, 56.2 ps, 0 slew violations
   [INFO FLW-0975] Setup round 1: 0 cells to SLVT.

The loop figures are the worst setup slack into F1 of each sub-bank, at SS with the extracted parasitics,
as in ``runs/partition_loop.rst`` but on the routed database. Sub-bank 3's loop, the partition's worst path
in release 1.1, gained 16.9 ps from the new wiring, and sub-bank 2's lost 18.4 ps.

The partition's own wires moved with the route, so its abstract differs from release 1.1's in 63
rectangles that obstruct those wires in the pin strip. Its views and boundary files moved a little too
(``doc/integration.rst``, section What is handed over).

Sign-off
--------

partition-signoff-eco1-3 (``signoff run signoff/mf_partition_eco1.toml -j 14 --record``): 30 checks
pass, among them equivalence against the resynthesized patched RTL, frozen (ports, pins, pin order,
outline, clock tree, placement) and the two planted mutants of the kept count. The goal on nets routed
again fails and stands in ``signoff/pending``::

   PASS  equiv        6 of 6 items passed, 98 s
   PASS  frozen       6 of 6 items passed, 74 s
   PASS  routing      6 of 6 items passed, 133 s
   PASS  drc          3 of 3 items passed, 305 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail nets_rerouted: 9552 (at most 806)

.. table:: Partition, release 1.1 against release 1.2

   =========================  ===============  ===============
   figure                     release 1.1      release 1.2
   =========================  ===============  ===============
   setup slack, SS            +39.3 ps         +56.2 ps
   hold slack, FF             +2.7 ps          +3.8 ps
   cell area                  2,510.8 um2      2,525.6 um2
   wire length                100,131 um       100,998 um
   power                      24.42 mW         24.42 mW
   IR drop                    0.51%            0.50%
   cells added, moved         -                132, 0
   nets routed again          -                9,552
   =========================  ===============  ===============

partition-signoff-eco1-4, the same layout with the pending row in place, gives SIGNOFF OPEN: 31 checks
pass, the record check within 2% among them, and the goal is open.

Not done: the changed nets alone were not routed to a layout that sign-off passes, so the goal on nets
routed again is missed and ``--release`` can't pass for the partition. The DRC deck ran on 36 of 90
windows.

The top on the patched partition
--------------------------------

top-signoff-eco1-1 (``signoff run signoff/bosten_mf_eco1.toml -j 14 --record``) signs off release 1.1's top
on the patched partition's views and route view, with the assembled GDS merged again from the patched
partition: 29 checks pass, LVS and the sampled DRC of the assembled GDS among them, and the top's routing
check against the new abstract. Setup +35.3 ps and hold +1.8 ps, as in release 1.1. Two checks fail and
stand in ``signoff/pending``::

   FAIL  macros       10 of 11 items passed, 37 s
           fail lef/mf_partition: 4 differences from the LEF that the layout was made with: the obstructions
           on M2, the obstructions on M3, the obstructions on M4, the obstructions on M5
   FAIL  levels       0 of 1 items passed, 0 s
           fail mf_partition: build/signoff/mf_partition_eco1/report.json says FAIL

The first needs the top's database to take the new abstract, a scripted ECO on the top that we did not
make; the second follows from the partition's open goal. ``make flat-timing-eco1`` passes (flat-timing-6,
``runs/rebudget.rst``, section Release 1.2), ``make own-checks-eco1`` passes, and ``make handoff`` builds release 1.2's hand-off (29 files,
HANDOFF GDS PASS, HANDOFF SDC PASS).

Not run: ``signoff run --release`` on either configuration, which the pending items fail by rule, and
``make signoff`` from a clean checkout.
