Top level on the new abstract, third route and sign-off
=======================================================

``bosten_mf`` from synthesis to GDS through ``make final BLOCK=bosten_mf NUM_CORES=8`` on the partition's
built views (top-route-3), then ``signoff run signoff/bosten_mf.toml -j 8`` (top-signoff-3). The changes
against top-route-2 are those listed at the end of ``runs/top_route_2.rst``: the abstract obstructs the
partition's own wires in its pin strip, slew and load are repaired with 20% to spare, the hold margin is
15 ps, M7 straps cross the partitions every 10.8 um a rail, and each bump column has five M9 straps.

Results
-------

Detailed route reached 0 violations with 254,476 um of wire. The shorts and the bend markers at the pin
strip are gone, and so are the other DRC markers::

   PASS  routing      6 of 6 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row bosten_mf:drc: remove the row
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row bosten_mf:lvs: remove the row
   fail hold/shift/SS: -0.029209 ns (at least 0), rst_n to u_reset_sync.u_sync.capture$_DFF_P_/D; 1 of 6754 endpoints miss
   fail slew/func/SS: 18 pins over; worst _16553_/Y 0.3981 ns (at most 0.32), _16655_/Y 0.3976 ns (at most 0.32)
   fail slew/func/TT: 73.525 ps (at most 60), u_feedback_route.g_partition[3].data_q[29]$_DFF_P_/CLK; 8 of 2834 pins over
   fail drop/VDD: 3.0356 % (at most 2), 21.2 mV at u_part2 (45.954, 195.868)
   fail drop/VSS: 2.6576 % (at most 2), 18.6 mV at u_part0 (45.954, 82.468)

.. table:: Before and after

   ==========================  ==================  ==================
   figure                      top-signoff-2       top-signoff-3
   ==========================  ==================  ==================
   setup WNS, SS               +29.4 ps            +18.1 ps
   hold WNS                    -3.3 ps (FF)        -29.2 ps (SS, shift,
                                                   one endpoint)
   slew over 0.32 ns, SS       69 pins, 0.47 ns    18 pins, 0.40 ns
   clock pin slew, TT          under 60 ps         73.5 ps, 8 pins
   DRC markers (100 windows)   69                  0
   LVS shorts                  11                  0
   IR drop, VDD / VSS          6.14% / 5.88%       3.04% / 2.66%
   wire length                 248,757 um          254,476 um
   ==========================  ==================  ==================

Causes and fixes for the next run
---------------------------------

- **IR drop.** The IR run draws each partition's current at the middle of each of its M6 supply straps.
  The heaviest segments of the drop are the M6 pieces from the nearest M7 strap, 2.1 um away in the western
  column and 4.2 um in the eastern one, to that middle point (6 to 7 mA each), then the M7 straps and the
  M8 straps that carry the current sideways from the bump columns. M7 straps now stand every 5.4 um a rail,
  placed 1.35 um either side of the western partitions' middle, and M8 straps every 5.4 um a rail instead of
  10.8.
- **Hold in mode shift.** ``rst_n`` reaches the top's reset synchronizer 32 ps after the mean clock arrival
  that its input delay counts from. The flow keeps this hold check, but its repair stopped with the path at
  -14.9 ps (RSZ-0064) and rolled its buffers back. The tree step's repair stalled the same way at -18.3 ps,
  on a scan input whose launching register hangs on a gated branch 78 ps ahead of the capturing one. A hook
  after global route now puts a buffer ahead of each endpoint left under a third of the margin, one a
  round.
- **Slew.** The 18 pins drive the north partitions' request pins from the band, 110 um and more. The same
  hook cuts nets to 80 um after global route.
- **Clock slew.** ``repair_clock_nets`` at 60 um left the gated clock of the feedback registers at
  ``u_part3`` spanning 75 um with eight loads. Clock nets are now cut to 40 um.

Flat timing of this layout is in ``runs/flat_timing_1.rst``. The DRC deck ran on 100 of the 500 windows.
