Release 1.2 ECO on the routed partition
=======================================

Release 1.2 makes a feedback update keep the larger count (the interface specification, section Feedback).
The change is made on the partition that release 1.1 signed off (partition-signoff-3), by
``eco/mf_partition_eco1.patch`` on a copy of the sources and ``eco/mf_partition_eco1.tcl`` on the routed
database, through ``make eco1-layout``. The top's layout stays as released.

The patch
---------

The RTL change is one line in ``mf_subbank.sv``: ``set_count`` also needs ``loop_way[2:0] > row[w][2:0]``.
Resynthesized, the partition grows from 14,899 to 15,246 cells (+347, 4,301.6 to 4,334.3 um2).

The ECO does not copy that netlist. It leaves the released loop logic as it is and puts a multiplexer in
front of each count bit of F1. Where the slot is a feedback update and the row's count is larger than the
word's, the bit takes the row's count in place of the loop's next value:

- ``row > word`` is the carry of ``row + ~word``: an AND2 and two MAJx2, on the QN outputs of
  ``loop_way[2:0]``, which are ``~word``.
- ``take`` and ``keep`` (AND2, NAND2) with ``loop_feedback``, which an inverter takes from the flop's QN
  once a sub-bank.
- An AO22 a count bit, ``take & row | keep & next``, into the F1 flop's D pin.

The row's count is the D input of the row copy ``copy_count``, the forward mux's output that the RTL's
compare reads. When the update does not match way w, the loop's next value of way w is already the row's
count, so the multiplexer changes nothing, and the rule holds for every way. That is 33 cells a sub-bank,
132 in all, found by the registers' names (``loop_feedback``, ``loop_way``, ``copy_count``, ``f1_row``).
The equivalence check of sign-off proves the result against the resynthesized RTL.

Each new cell starts on its loads and the legalizer moves it to the nearest free site with every other
cell locked (largest move 1.7 um). The 175 fill cells that a new cell overlaps are taken out and the rest of
their span filled by 182 new fill cells.

Routing the changed nets
------------------------

Four attempts were needed to route the changed nets alone:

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
   4    as 2, with every other net's wires set aside and    26 violations left after 6 passes: wires of held
        copied as special wires, which the router can't rip nets over the new cells' pins, which the router
        up                                                  could not move
   ===  ==================================================  ==================================================

The cause of attempts 2 and 3: in an incremental run the detailed router makes pin access patterns only for
the instances of the nets that it routes, and from its third pass on it rips up every net in a window,
other nets too, whose pins then have no access point. ``pin_access`` makes no more of them.

The fix, ``eco/mf_partition_eco1_route.py``:

- The nets of the new cells and every net whose wires on M1 to M3 cross a new cell are routed again. A
  full global route gives them guides. An incremental one gave none to the new cells' nets, which the
  database held before it started.
- Every other net's wire is set aside, and a special net without pins stands in for it with the same
  shapes, so the router routes around them and rips none of them up. With the shapes on the nets
  themselves, made special, the router routed the block clean and then crashed while it wrote the access
  points of those nets' signal pins back to the database (``odb::dbITerm::setAccessPoint``).
- After the route each net gets its own wire back, and the script checks that every shape equals what the
  net had before.

.. code-block:: text

   ECO route: 244 nets of new cells, 374 nets beside them
   ECO route: 16522 nets held
   [INFO DRT-0199]   Number of violations = 1264.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   ECO route: 16522 held nets have their wires back unchanged
   ECO route: 618 nets routed, no violation

With nets within 0.5 um of a new cell also routed again, the same route took 1,283 nets. The route of the
whole patched placement, with every cell fixed, was run as a fallback while the attempts went on: it routed
clean in 17 minutes, but the partition's own wires in the abstract's pin strip moved (214 lines of the LEF
differ), where the top's routing was made against the released ones, so it was not taken.
