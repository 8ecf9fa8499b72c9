Release 1.3: a new base with spare cells
=========================================

Release 1.3 lays both levels out again from the merged sources, which hold release 1.2's kept count, with
spare cells designed in (``doc/spares.rst``). The outline, pins, pin order, power grid and constraint set
are release 1.2's. Release 1.2 was an ECO on release 1.1's layout, so the figures below compare a new
placement and route with one that had been patched.

Sources and outline
-------------------

The kept count is now in ``rtl/mf_subbank.sv``. Resynthesized, the partition has 14,913 cells, as the
ECO's resynthesis had. The partition's sizing rule then gave a die 0.108 um wider (89.856 um), because the
synthesized area grew by 5.5 um2. We keep the released outline instead: ``flow/mf_partition/setup.tcl``
takes ``PARTITION_DIE_AREA`` and ``PARTITION_CORE_AREA`` from ``config.mk`` once the top is built around
the partition, and logs both (FLW-0901 and FLW-0902 in ``2_1_floorplan.log``). The top's band comes out
as released (193.644 x 241.990 um), since its own cells did not change.

Partition
---------

The spares are made after the scan stitch in the global-placement stage. Each island found free sites at
its registers' centroid (``0 um aside`` for all ten in ``3_3_place_gp.log``), and legalization moved no
cell more than 2.6 um (release 1.1: 3.8 um). The tree took the 28 spare flops as sinks with no
complaint, and the clock stage then set them dont_touch.

.. table:: Partition stages, release 1.3 (r13-partition-1)

   ======================  =================================================
   stage                   result
   ======================  =================================================
   clock tree, repaired    setup +50.8 ps, hold +6.9 ps
   detailed route          0 violations after the last pass, no antenna
   Vt ECO                  setup +54.8 ps, hold +4.7 ps, nothing to swap
   ======================  =================================================

partition-signoff-4 passed 30 checks and failed the record check on two figures, both expected:

::

   fail cell_area_um2: 2587.4, recorded as 2510.8 (within 50.2)
   fail excepted_endpoints: 752, recorded as 750 (within 0.02)

The cell area carries the spares (46.5 um2) and tie cells (2.2 um2). The two extra excepted endpoints
come from synthesis: the ring reset's test-mode bypass maps to an AO21 and an AOI21 on the raw reset,
where release 1.1's netlist had one OA21, so the reset's ``set_max_delay`` (``func.sdc`` line 115) and
its hold false path (line 122) each cover four gate inputs instead of three. partition-signoff-5 is the
same layout run with ``--record``, and partition-release-r13-1 passed ``--release`` with 31 checks::

   SIGNOFF PASS mf_partition: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mf_partition: 31 passed; not applicable: frozen, antenna, levels

``make spare-report`` on the partition: 380 spares and 50 tie cells as planned, every check passes.
The farthest logic cell of each sub-bank column from a spare of any type is the register files' clock
buffer at the column's north end, 30 to 39 um away.

Top
---

The top's band and islands came out as planned. The ``output`` island's centroid falls on the
candidate buffer's register file ``u_sram_high``, so the island moved to the nearest free spot, 7 um
aside (FLW-0997). The ``stream`` island at the stream input and hash was added to the plan after a
trial placement left the band's west quarter more than 70 um from any spare.

The first route, r13-top-1, ended with one partition input over its limit, and top-signoff-12 failed on
it::

   fail slew/func/FF: 1 pins over; worst u_part1/req_row[23] 0.1229 ns (at most 0.0906)

The pin's driver was a repair buffer that the resizer had put in the channel north of ``u_part1``
(``wire6676`` at 169.0, 133.9 um), so the net ran from the band over the partition to the channel and
back down to the pin on the partition's south edge. Global routing had read it under its limit, so the
pin got no buffer of its own. Release 1.1's top had one such net, within its limit. The repair at global
route (``flow/bosten_mf/route_repair.tcl``) now also gives a pin buffer to every partition input whose
driver stands north of the pin. In r13-top-2 that took four pins (``u_part1/req_pos[60]``,
``req_row[21]``, ``req_row[22]``, ``req_row[23]``), and no pin was over its limit after routing.

.. table:: Top stages

   ======================  ========================  ========================
   stage                   r13-top-1                 r13-top-2
   ======================  ========================  ========================
   clock tree, repaired    setup +0.95, hold +14.9   as r13-top-1
   pins over after route   1                         0
   Vt ECO                  +16.2, +5.7; 1 swap       +12.9, +6.4; no swap
   sign-off                top-signoff-12, FAIL      top-signoff-13, PASS
   ======================  ========================  ========================

top-signoff-13 ran with ``--record`` and passed 31 checks::

   SIGNOFF PASS bosten_mf: 31 passed; not applicable: frozen, antenna, record
   PASS  drc          3 of 3 items passed, 670 s

Its worst setup path runs from ``s_axis_tkeep[2]`` into ``u_stream_in.position[15]``, +16.8 ps at SS.
That endpoint was release 1.2's worst too (+35.3 ps from ``s_axis_tvalid``). The data path's logic is
18.7 ps slower in the new placement, an OR chain spread over 20 um of the band between x = 70 and 83 um,
and the capture clock 3.2 ps earlier. No island lies on it: the nearest, ``crossbar0`` and
``crossbar1``, sit 15 um or more from its cells.

Flat timing and ports
---------------------

flat-timing-8 (``make own-checks``): FLAT TIMING PASS, whole block ``func`` SS setup +16.8 ps, FF hold
+4.7 ps, ``shift`` FF hold +5.0 ps. The tables are in ``runs/rebudget.rst``, section Release 1.3. The port
report puts every partition input within its limit, the smallest margin 7.6 ps at FF. ``u_part1``'s
``ring_clk`` registers stand 26.7 ps after the top's at FF, 1.7 ps over the window of the plan's
boundary assumptions. Its ring inputs hold with 100.0 ps flat, so no path is short, but the target is
missed and listed in the README.

Own checks (own-checks-r13-1): scan shift through every chain of both levels, SLVT share 20.26% and
5.48%, clock report, IR sum 1.760% on the worse rail, flat timing and the spare report, OWN CHECKS PASS.

Spares
------

.. table:: Spares of release 1.3 (``make spare-report``, ``make spare-power``)

   ============  ======  ======  ===========  ========  ================  ===============
   level         spares  ties    spare um2    share     farthest cell     power at TT
   ============  ======  ======  ===========  ========  ================  ===============
   mf_partition  380     50      46.5         1.80%     30 to 39 um       0.074 mW
   bosten_mf     420     56      51.6         1.81%     26 to 48 um       0.084 mW
   ============  ======  ======  ===========  ========  ================  ===============

The farthest cell is the logic cell of a sub-bank column or band section farthest from the nearest spare
of its type, the worst type taken. In the partition it is the register files' clock buffer at a column's
north end, in the top a north buffer or an input buffer at the band's edge. Half the spares' power is the
flops' clock pins, taken with the timer's vectorless activity, since the bench's workload does not
reach cells that drive nothing.

.. table:: Release 1.3 against release 1.2

   ====================================  =====================  =====================
   figure                                release 1.2            release 1.3
   ====================================  =====================  =====================
   partition setup SS, hold FF           +55.7, +3.1 ps         +54.5, +4.7 ps
   partition worst slew SS               0.309 ns               0.308 ns
   partition IR drop VDD                 0.51%                  0.44%
   partition cell area                   2,525.6 um2            2,587.4 um2
   partition SLVT share                  22.62%                 20.26%
   partition power                       24.42 mW               24.49 mW
   loop into F1, sub-banks 0 to 3        151.8, 100.9, 79.4,    80.2, 67.8, 132.4,
                                         55.7 ps                95.8 ps
   top setup SS, hold FF                 +35.3, +1.8 ps         +16.8, +5.0 ps
   top worst slew SS                     0.312 ns               0.304 ns
   top IR drop VDD, IR sum               1.32%, 1.83%           1.32%, 1.76%
   top cell area                         2,802.0 um2            2,858.1 um2
   top SLVT share                        6.00%                  5.48%
   block power                           112.66 mW              112.97 mW
   flat timing setup SS, hold FF         +35.3, +1.8 ps         +16.8, +4.7 ps
   ====================================  =====================  =====================

What the spares cost, figure by figure:

- Area: 48.7 um2 in the partition and 54.1 um2 in the top with their tie cells, 1.9% of each level's
  standard-cell area. The partition's logic grew by another 16.7 um2 and its clock tree shrank by
  3.6 um2 with the new layout (view-compare-1).
- SLVT share: the spares count as non-SLVT cells and lower the share by 0.5 points in the partition and
  0.1 in the top. The rest of the fall is the new layout needing fewer SLVT cells.
- Power: 0.38 mW at TT for the spares of the whole block, against a rise of 0.31 mW in sign-off's power.
- Setup, hold, slew, IR drop and the loop: not measured apart from the new placement, which a release
  without spares would have had too. We did not place the 1.3 netlist without islands. The top's worst path
  passes no island, and the loop's change lies in each select net's buffer tree
  (``runs/partition_loop.rst``, section Release 1.3).

Clock tree rule in the full route
---------------------------------

ndr-spacing-6 reads release 1.3's routed partition, routed in full with the tree's rules on: 2,078 of the
3,615 shapes of the 70 rule nets are written with the rule, the rest tapered where the router reaches a
pin. 15 places on M2 sit 18 nm from a signal wire and 236 beside the rails at 25 nm (M1) and 27 nm (M2),
every one on a tapered segment. A cell's pin lies next to its own rails, so the rule is not meant to hold
there. Release 1.2's 177 markers against the rails were such tapered wires of release 1.1, which the ECO's
detailed router then judged by the rule. The check fails by its own rule that any place fails, and we
keep it so, because release 1.2's places were all on wires written tapered too.

What failed or went unchecked
-----------------------------

- top-signoff-12 failed on one partition pin's slew, fixed at its cause for r13-top-2.
- ``u_part1``'s ``ring_clk`` alignment misses the window by 1.7 ps (above).
- The spares' cost in timing is not separated from the new placement's.
- The DRC deck ran on a sample of windows, as in every release (36 of 90 in the partition, 100 of 500 in
  the top).
