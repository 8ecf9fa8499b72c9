Top level on the current views, second route and sign-off
==========================================================

``bosten_mf`` from synthesis to GDS on the committed partition views, which equal the views of the signed-off
partition (top-route-2), then ``signoff run signoff/bosten_mf.toml -j 8`` on it (top-signoff-2). Eight
threads for the route. The run went through the Makefile with ``PARTITION_VIEWS=$PWD/views`` and its own
work folder.

Changes against top-route-1
---------------------------

- **Abstract copy for routing.** The global router gives M7 no capacity over a block's M6 obstruction
  while M7 is its top layer. The top now reads a run-time copy of the abstract without the M6 obstruction
  (``flow/bosten_mf/route_view.py``) and blocks the same 72 M6 bands per partition as its own routing
  obstructions. The dummy M8 layer and its hook before detailed route are gone. The hand-off abstract in
  ``views/`` keeps its M6 obstruction.
- **Long clock net.** ``clknet_4_11__leaf_clk_regs`` of top-route-1 ran from a band buffer at y = 35 um to a
  leaf buffer in the row channel at y = 134 um, with 333 um of routed wire on M4 and M5 and 0.63 ns of slew
  at SS. ``repair_clock_nets -max_wire_length 60`` after the tree put 19 buffers into 12 clock nets.
- **test_mode.** The flow buffers no net that is under case analysis. The flow's branch of ``func.sdc`` now
  leaves ``test_mode`` free and without an input delay, so that the net to the four partitions gets buffers.
  Sign-off reads the file with the case analysis as before.
- **Reset hold.** The flow's branch of ``func.sdc`` keeps the hold checks of ``rst_n`` and ``ring_rst_n``,
  which mode shift has, as the partition's already did.
- **Supply stacks.** A full M5 to M8 stack under a 1.6 um M8 strap left M6 pads 1.6 um tall (M6.W.2, 199
  markers). Each stack now takes four rows of cuts.
- **Bumps.** ``[power] sources`` is the plan's bump array, 40 um a rail, VDD and VSS offset by half a
  pitch, with a feed point every 2 um along the M9 strap under each 16 um pad (``scripts/bump_sources.py``,
  written from the routed DEF, held equal by a ``[[rebuilt]]`` entry).

Results
-------

Global route reached no overflow on any layer with 281,820 um of wire, against 327,518 um in the rerun with
the dummy M8 layer that failed with 41 overflows on M4 and M6 near the buffer macros. Detailed route
reached 0 violations with 248,757 um.

::

   [INFO GRT-0018] Total wirelength: 281820 um
   [INFO DRT-0199]   Number of violations = 0.
   SIGNOFF FAIL bosten_mf (not signed off): 25 passed; failed: macros; open: ir, drc, lvs, slack, electrical, record
   fail hold/func/FF: -0.003322 ns (at least 0), s_axis_tlast to u_stream_in.last_q$_DFF_P_/D; 1 of 6744 endpoints miss
   fail slew/func/SS: 69 pins over; worst _17055_/Y 0.473 ns (at most 0.32), _17052_/Y 0.4485 ns (at most 0.32)
   fail shorts: 11 shorts: net3213 to part1_ring_data[7] to part1_ring_data[9] to u_crossbar.u_port1.rsp_dist1[50], ...
   fail rule/M4.AUX.3: 67 of 'M4 may not bend' at (88.33, 36.91) in bosten_mf, (68.00, 36.98) in bosten_mf, ...
   fail drop/VDD: 6.137 % (at most 2), 43 mV at u_part2 (45.954, 195.868)
   fail lef/mf_partition: 1 differences from the LEF that the layout was made with: the obstructions on M6

.. table:: Before and after

   ==========================  ==================  ==================
   figure                      top-signoff-1       top-signoff-2
   ==========================  ==================  ==================
   global route wire length    300,334 um          281,820 um
   detailed route wire length  270,732 um          248,757 um
   setup WNS, SS               +5.9 ps             +29.4 ps
   hold WNS                    -23.5 ps (SS)       -3.3 ps (FF),
                                                   1 endpoint
   hold WNS, mode shift        -37.6 ps            -3.3 ps (FF)
   slew over 0.32 ns, SS       93 pins, 0.63 ns    69 pins, 0.47 ns
   DRC markers                 324                 69
   LVS                         not traced          11 shorts
   IR drop, VDD / VSS          5.14% / 5.39%       6.14% / 5.88%
                               (fed at the pins)   (fed at the bumps)
   ==========================  ==================  ==================

Causes and fixes for the next run
---------------------------------

- **Shorts and bends at the south pair's pin edge.** The abstract leaves M1 to M5 open in a 0.5 um strip
  along the partition's south edge, which holds its pins. The partition's own router runs short jogs there
  too: its routed database has 797 wire and via shapes on M2 to M5 inside the strip, among them 41 M4 and
  29 M2 segments running along the edge. The top's router saw none of them, and the traced GDS joins top
  nets through them, as in ``part1_ring_data[7]`` to ``part1_ring_data[9]``. The 67 M4 and 2 M5 bend
  markers lie on the same edge, between y = 36.9 and 37.03 um, where top wires meet the partition's shapes.
  The abstract now obstructs each of the partition's wires and vias in the strip as drawn, from the top of
  its own pin up (``flow/lib/abstract_lef.tcl``).
- **Slew.** The worst pins drive the partitions' inputs from the band, such as ``_17055_`` (INVx1 at
  y = 31 um) to ``u_part3``'s ``req_pos`` pin at y = 145 um, and a select net of the candidate buffer with
  62 loads. Global route's repair had met them, detailed routing did not. Slew and load are now repaired
  with 20% to spare (``SLEW_MARGIN``, ``CAP_MARGIN``).
- **Hold.** One input path misses by 3.3 ps at FF after the flow's repair had left 10 ps on it. The top's
  hold margin goes from 10 to 15 ps.
- **IR drop.** The worst points lie inside the partitions' outlines, where their current enters the top's
  grid at the M6 straps. The flow's own analysis, fed over every M9 strap, already read 15.4 mV (2.2%)
  below M9, so both the M6 to M8 path and the M9 feed need more metal. M7 straps now cross the partitions
  every 10.8 um for each rail instead of 21.6 um, and each column of bumps gets a bundle of five 1.6 um M9
  straps instead of one, since an M9 strap may be no wider than 2 um.
- **LEF of the layout.** Sign-off compares the macro's LEF with the LEF the layout was made with, which is
  now the routing copy. The top's configuration names that copy.

Not checked here: flat timing across the partitions, which needs this level's extracted netlist and waits
for the next run. The DRC deck ran on 100 of the die's 500 windows, as sign-off draws them, so the 69
markers are a sample.
