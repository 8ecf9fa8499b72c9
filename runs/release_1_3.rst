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
