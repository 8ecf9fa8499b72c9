Clean-checkout sign-off
=======================

``make signoff`` followed by ``make handoff``, each in a fresh clone of the repository with an empty build
folder and an empty ``HOME``, on this machine (15 cores). Each run rebuilds both levels from RTL to GDS,
ECO included, signs each level off, and runs the four-state reset check and the project's own checks.
The clones sit outside the project's usual folder, so the lock check has no lock to compare and reads
N/A there; ``signoff lock`` passes in the project's own checkout.

.. table:: Runs

   ===============  ========  ==============================================  ==========  ==========
   run              commit    outcome                                         signoff     handoff
   ===============  ========  ==============================================  ==========  ==========
   clean-signoff-1  79e4241   partition rebuilt, rebuilt check failed         31 min      not run
   clean-signoff-2  48295bf   both levels SIGNOFF PASS, own checks pass        108 min     1 min
   clean-signoff-3  9e63912   both levels SIGNOFF PASS, own checks pass        123 min     1 min
   clean-signoff-4  ea78a04   both levels SIGNOFF PASS, own checks pass        131 min     1 min
   clean-signoff-5  a7d3840   four configurations SIGNOFF PASS, own checks     194 min     1 min
                              of both releases pass
   clean-signoff-6  15f407f   both levels SIGNOFF PASS, own checks pass        120 min     1 min
   clean-signoff-7  1860c27   both levels SIGNOFF PASS, own checks pass,       160 min     1 min
                              on a new machine
   ===============  ========  ==============================================  ==========  ==========

clean-signoff-1
---------------

Run with ``NUM_CORES=8`` on the command line. The partition came out with the signed-off figures to the
last digit (setup +39.3 ps, hold +2.7 ps, 2510.8 um2 of cells), and its sign-off passed 28 checks and
failed one::

   FAIL  rebuilt      2 of 4 items passed, 0 s
           fail views/mf_partition_fast.lib: 18 entries differ from build/flow/mf_partition/views/
           mf_partition_fast.lib: mf_partition/scan_en/timing/related_pin (clk against ring_clk), ...

The two timing groups of ``scan_en``, a check against ``clk`` and one against ``ring_clk``, came out of
``write_timing_model`` in the other order, with the same values. The abstract stage now sorts each pin's
timing groups by related pin and timing type (``flow/lib/liberty_arc_order.py``), the committed views are
the same views in that order, and ``make signoff`` passes eight flow threads to both levels itself, since
a layout repeats exactly only at the thread count it was made with.

clean-signoff-2
---------------

The design of top-signoff-8. Both levels came out equal to their recorded sign-off figures (partition
setup +39.3 ps, hold +2.7 ps; top setup +23.0 ps, hold +6.8 ps, 2659.7 um2), so the record check passed
at both. From the log::

   SIGNOFF PASS mf_partition: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS bosten_mf: 31 passed; not applicable: lock, frozen, antenna
   RESET XCHECK PASS
   IR SUM PASS: at most 1.675 % on a rail, within 3.0 %
   FLAT TIMING PASS: no negative slack; parasitics extracted at sign-off, clocks propagated
   OWN CHECKS PASS
   HANDOFF GDS PASS: bosten_mf holds 4 instances of mf_partition, each with the layout of
   build/handoff/mf_partition/mf_partition.gds
   Hand-off in build/handoff: 26 files, their sources in sources.txt

The signoff part took 6,500 s, the hand-off 59 s.

clean-signoff-3
---------------

The release commit, with the buffer pairs of the north pair (``runs/top_route_6.rst``), started with plain
``make signoff`` and ``make handoff``. Both levels came out equal to their recorded figures (partition
setup +39.3 ps, hold +2.7 ps, 2510.8 um2; top setup +23.2 ps, hold +8.8 ps, 2783.4 um2), and the ECO logs
give the same summaries as the runs in the build folder (top: 3 slew drivers to SLVT; partition: 17 cells to SLVT, no slew
pin). From the log::

   SIGNOFF PASS mf_partition: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS bosten_mf: 31 passed; not applicable: lock, frozen, antenna
   RESET XCHECK PASS
   SLVT SHARE PASS: bosten_mf has 5.55 % SLVT cells, at most 32 %
   IR SUM PASS: at most 1.808 % on a rail, within 3.0 %
   FLAT TIMING PASS: no negative slack; parasitics extracted at sign-off, clocks propagated
   OWN CHECKS PASS
   HANDOFF GDS PASS: bosten_mf holds 4 instances of mf_partition, each with the layout of
   build/handoff/mf_partition/mf_partition.gds
   Hand-off in build/handoff: 26 files, their sources in sources.txt

Its flat timing equals flat-timing-4 in every whole-block figure. The signoff part took 7,384 s, the
hand-off 58 s, while other runs shared the machine.

Against the hand-off built in the project's build folder from the same layouts, the netlists, views and
SDC files are byte for byte equal. The GDS and SPEF files differ in their bytes, and we did not look into
which header fields differ.

clean-signoff-4
---------------

Release 1.1, started with plain ``make signoff`` and ``make handoff`` in a fresh clone of ``ea78a04``
with an empty ``HOME``, while the project's build folder held the same design built under other paths
and another environment (top-route-9, with ``FLOW_BUILD`` and ``PARTITION_VIEWS`` given on the command
line). Both levels came out equal to their recorded figures (partition setup +39.3 ps, hold +2.7 ps,
2510.8 um2; top setup +35.3 ps, hold +1.8 ps, 2802.0 um2), and the record check passed at both. The top's
routed DEF and netlist, before and after the ECO, are byte for byte those of top-route-9, and every
database up to the clock tree is too. From global route on the databases differ in about 1,200 bytes that
hold no difference of cell, net, pin order or placement (a dump of each is equal) and no difference of
route guide. From the log::

   SIGNOFF PASS mf_partition: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS bosten_mf: 31 passed; not applicable: lock, frozen, antenna
   RESET XCHECK PASS
   SLVT SHARE PASS: bosten_mf has 6.00 % SLVT cells, at most 32 %
   IR SUM PASS: at most 1.825 % on a rail, within 3.0 %
   FLAT TIMING PASS: no negative slack; parasitics extracted at sign-off, clocks propagated, the top's
   hand-off SDC
   OWN CHECKS PASS
   HANDOFF GDS PASS: bosten_mf holds 4 instances of mf_partition, each with the layout of
   build/handoff/mf_partition/mf_partition.gds
   Hand-off in build/handoff: 29 files, their sources in sources.txt

The signoff part took 7,874 s and the hand-off 65 s, with the machine otherwise idle but for our writing.
Against the hand-off built in the project's build folder from the layouts of top-signoff-11 and
partition-signoff-3, the netlists, views, boundary files and SDCs are equal byte for byte, and the SPEF
files differ in their ``*DATE`` line alone. The GDS files differ too; we did not look at which records.

clean-signoff-5
---------------

Release 1.2, started with plain ``make signoff`` and ``make handoff`` in a fresh clone of ``a7d3840`` with
an empty ``HOME``, while the project's build folder held the same design and other runs shared the machine
for the first hour. ``make signoff`` rebuilt release 1.1's levels from RTL to GDS, applied the ECO's patch,
resynthesized it, made the ECO on the rebuilt partition, and signed off all four configurations. The ECO's
route took one round, as in eco1-changed-1, and its routed DEF and netlist are byte for byte those of the
project's build. Every sign-off figure of the four configurations equals the project's run but for the
bench's run time. From the log::

   SIGNOFF PASS mf_partition: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS bosten_mf: 31 passed; not applicable: lock, frozen, antenna
   ECO route: round 1, 244 nets of new cells, 379 beside them, 0 named by earlier rounds
   ECO route: 623 nets routed in round 1, no violation
   SIGNOFF PASS mf_partition_eco1: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS bosten_mf_eco1: 31 passed; not applicable: lock, frozen, antenna
   RESET XCHECK PASS
   OWN CHECKS PASS
   SLVT SHARE PASS: mf_partition has 22.62 % SLVT cells, at most 32 %
   IR SUM PASS: at most 1.825 % on a rail, within 3.0 %
   FLAT TIMING PASS: no negative slack; parasitics extracted at sign-off, clocks propagated, the top's
   hand-off SDC
   OWN CHECKS PASS
   HANDOFF GDS PASS: bosten_mf holds 4 instances of mf_partition, each with the layout of
   build/handoff/mf_partition/mf_partition.gds
   Hand-off in build/handoff: 29 files, their sources in sources.txt

The signoff part took 11,645 s and the hand-off 44 s. Of the 29 hand-off files, 21 are byte for byte those
of handoff-3 in the project's build folder, the six SPEF files differ in their ``*DATE`` line alone, and
the two GDS files differ in records that we did not look at. The lock check reads N/A in the clone, as
before; ``signoff run --release`` ran in the project's checkout (partition-release-eco1-1,
top-release-eco1-1).

clean-signoff-6
---------------

Release 1.3, plain ``make signoff`` and ``make handoff`` in a fresh clone of ``15f407f`` with an empty
``HOME``, while the project's build folder held the same design and CI and the top's ``--release`` run
shared the machine. ``make signoff`` rebuilt both levels from RTL to GDS with their spare cells, signed
each off, and ran the reset check and the own checks, the spare report among them. The partition's
routed DEF and netlist and the top's are byte for byte those of the project's build (partition-signoff-5,
top-signoff-13), and every sign-off figure equals the project's runs. From the log::

   SIGNOFF PASS mf_partition: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS bosten_mf: 31 passed; not applicable: lock, frozen, antenna
   RESET XCHECK PASS
   SLVT SHARE PASS: mf_partition has 20.26 % SLVT cells, at most 32 %
   SLVT SHARE PASS: bosten_mf has 5.48 % SLVT cells, at most 32 %
   IR SUM PASS: at most 1.760 % on a rail, within 3.0 %
   FLAT TIMING PASS: no negative slack; parasitics extracted at sign-off, clocks propagated, the top's
   hand-off SDC
   SPARE REPORT PASS
   SPARE REPORT PASS
   OWN CHECKS PASS
   HANDOFF GDS PASS: bosten_mf holds 4 instances of mf_partition, each with the layout of
   build/handoff/mf_partition/mf_partition.gds
   Hand-off in build/handoff: 29 files, their sources in sources.txt

The signoff part took 7,182 s and the hand-off 41 s. Of the 29 hand-off files, 21 are byte for byte those
of handoff-4 in the project's build folder, the six SPEF files differ in their ``*DATE`` line alone, and
the two GDS files differ in records that we did not look at. The lock check reads N/A in the clone, as
before; ``signoff run --release`` ran in the project's checkout (partition-release-r13-1,
top-release-r13-1).

clean-signoff-7
---------------

Release 1.3 again, plain ``make signoff`` and ``make handoff`` in a fresh clone of ``1860c27`` (the files
of ``15f407f`` for every build input) with an empty ``HOME``, on a machine that held no earlier build.
CI and a Verilator probe shared the machine for part of the run, which took 9,626 s and the hand-off 68
s. Both levels came out with release 1.3's sign-off figures to the last digit (partition setup +54.5 ps,
hold +4.7 ps, 2,587.4 um2; top setup +16.8 ps, hold +5.0 ps, 2,858.1 um2), so the record check passed at
both, and the rebuilt check found the partition's views equal to the committed ones. From the log::

   SIGNOFF PASS mf_partition: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS bosten_mf: 31 passed; not applicable: lock, frozen, antenna
   RESET XCHECK PASS
   IR SUM PASS: at most 1.760 % on a rail, within 3.0 %
   OWN CHECKS PASS
   HANDOFF GDS PASS: bosten_mf holds 4 instances of mf_partition, each with the layout of
   build/handoff/mf_partition/mf_partition.gds
   Hand-off in build/handoff: 29 files, their sources in sources.txt

No earlier build was on this machine, so the routed DEFs, netlists and hand-off files were not compared
byte for byte with clean-signoff-6's.
