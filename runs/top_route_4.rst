Top level, fourth route, ECO and sign-off
=========================================

``bosten_mf`` from synthesis to GDS on the committed partition views, ten threads from the clock tree on
(top-route-4), then ``signoff run signoff/bosten_mf.toml -j 12`` on it (top-signoff-4), then ``make eco``
on the routed database and the sign-off run of the result (top-eco-1, top-signoff-5). The changes against
top-route-3 are those listed at the end of ``runs/top_route_3.rst``, with two found on the way:

- M7 straps every 2.7 um in the core grid stood over the band's M5 straps and blocked their M5 to M8
  stacks, and pdngen stopped with PDN-0179. The M7 straps now belong to the partitions' macro grid and
  cover the partitions only.
- The first hook after global route also repaired slew with a maximum wire length, and later with 50% to
  spare. Both legalized after every few buffers, a minute each time, and were stopped. Slew is left to the
  ECO, which reads the extracted parasitics.

Results of the route
--------------------

Global route had no overflow. The hook found no hold endpoint under 5 ps after the flow's own repair.
Detailed route reached 0 violations with 251,269 um of wire.

::

   PASS  slack        (setup +35.2 ps at SS, hold +9.0 ps at FF, both modes)
   PASS  clocks       (clock pin slew 37.2 ps)
   PASS  lvs          (no short, no open)
   fail slew/func/SS: 19 pins over; worst _16548_/Y 0.4544 ns (at most 0.32), _16554_/Y 0.4283 ns (at most 0.32)
   fail drop/VDD: 2.2299 % (at most 2), 15.6 mV at u_part2 (45.954, 195.868)
   fail drop/VSS: 2.0787 % (at most 2), 14.6 mV at u_part1 (147.69, 82.468)
   fail rule/V7.S.1-2-3: 20 of 'Min. spacing between V7 : 45nm' at (39.36, 133.98) in bosten_mf, ...
   fail rule/V7.W.1: 20 of 'Min. width of V7 : 32nm' at (44.76, 133.94) in bosten_mf, ...

The V7 markers lie where a partition's M7 strap runs into the row channel, inside the macro grid's 1 um
halo. There the core grid's M5 to M8 stack on the same rail lands inside the strap's own M7 to M8 array,
and the two sets of cuts clash. The ECO removes the stack's V7 array (16 of them), since its M5 strap
still reaches M8 through the M7 strap.

The IR drop is still drawn at the middle of each partition strap, 6.3 mA a strap, and nearly all of it
goes through the nearest M7 strap's stack. The sum with the partition's own 0.47% is 2.70% on VDD, within
the 3% of the requirement, while the top misses its 2.0% share.

.. table:: Before and after

   ==========================  ==================  ==================
   figure                      top-signoff-3       top-signoff-4
   ==========================  ==================  ==================
   setup WNS, SS               +18.1 ps            +35.2 ps
   hold WNS                    -29.2 ps (shift)    +9.0 ps
   slew over 0.32 ns, SS       18 pins, 0.40 ns    19 pins, 0.45 ns
   clock pin slew, TT          73.5 ps             37.2 ps
   DRC markers (100 windows)   0                   40 (V7)
   LVS                         clean               clean
   IR drop, VDD / VSS          3.04% / 2.66%       2.23% / 2.08%
   wire length                 254,476 um          251,269 um
   ==========================  ==================  ==================

ECO and the final sign-off run
------------------------------

``make eco`` ran on the routed database (four threads for the router). It read the final SPEF for both
corners, repaired slew with 20% to spare and hold with 10 ps, removed the wires of the 230 nets whose
cells were new, moved or resized, and routed them again: 1,968 violations after the first pass, 0 after
the fifth. The supply fix then removed the 16 stacked V7 arrays::

   ECO before: setup 41.4 ps, hold 5.9 ps
   [INFO RSZ-0034] Found 91 slew violations.
   [INFO RSZ-0038] Inserted 51 buffers in 72 nets.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO FLW-0960] 230 nets rerouted after the repair.
   [INFO FLW-0964] Removed 16 M5 to M8 stacks' V7 arrays inside M7 strap arrays.

Sign-off of the ECO's layout (top-signoff-5)::

   SIGNOFF FAIL bosten_mf (not signed off): 29 passed; failed: electrical; open: ir, record
   fail slew/func/SS: 39 pins over; worst u_feedback_route.g_partition[3].data_q[30]$_DFF_P_/D 0.5005 ns
     (at most 0.32), load_slew6050/Y 0.4966 ns (at most 0.32)

.. table:: Before and after the ECO

   ==========================  ==================  ==================
   figure                      top-signoff-4       top-signoff-5
   ==========================  ==================  ==================
   setup WNS, SS               +35.2 ps            +35.5 ps
   hold WNS, FF                +9.0 ps             +10.9 ps
   slew over 0.32 ns, SS       19 pins, 0.45 ns    39 pins, 0.50 ns
   DRC markers (100 windows)   40 (V7)             0
   LVS                         clean               clean
   IR drop, VDD / VSS          2.23% / 2.08%       2.23% / 2.08%
   wire length                 251,269 um          251,395 um
   ==========================  ==================  ==================

The ECO cleared the DRC markers and kept timing, but its slew repair made slew worse. The repair saw the
extracted parasitics of the nets as routed, but sized its new buffers for wires estimated from placement.
The nets to ``u_part3``'s feedback registers in the row channel were then routed through the column
channel, longer than estimated, and ``load_slew6050`` ends at 0.50 ns. The slew miss stands in
``signoff/pending``. A second ECO round on the new SPEF, or buffers placed by hand along the column
channel, is the next step.

The rest of the own checks on this layout: ``make scan-shift`` passes through all 20 chains of the ECO's
netlist, ``make slvt-share`` gives 6.24% for the top, ``make clock-report`` reads the extracted trees.

A second ECO with wider margins, not taken
------------------------------------------

To learn whether more margin covers the estimate's error, ``flow/lib/eco.tcl`` ran again from the same
routed database on a copy, with slew and load repaired at 40% to spare instead of 20%. It found 434 slew
violations, inserted 498 buffers and rerouted 1,550 nets (0 router violations after the fifth pass). A
run of the slack, electrical, clocks and routing checks on it::

   fail setup/func/SS: -0.095126 ns (at least 0), u_part3/rsp_valid[0] to u_crossbar.u_port3.lane_record[53]$_SDFF_PN0_/D; 64 of 6761 endpoints miss
   fail slew/shift/TT: 40 pins over; worst max_cap6258/Y 0.5267 ns (at most 0.32)
   fail capacitance/shift/FF: 17 pins over; worst max_cap6258/Y 41.39 fF (at most 23.04)

It is worse on every count, so the layout of top-eco-1 stays. The new buffers again sat on nets whose
routes through the channels came out longer than their estimates, and the extra stages cost the
responses of ``u_part3`` their setup margin. Placing buffers along the column and row channels by hand,
where those nets must run, is the more promising repair.
