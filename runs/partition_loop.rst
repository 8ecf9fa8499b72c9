Read-modify-write loop at placement
===================================

We report the loop paths of ``mf_partition`` on its second placement (``runs/partition_place_2.rst``), from
each register file's read data to the forward register F1, at the slow corner with placement parasitics,
ideal clocks, 5% OCV and the register file's 10% derate (``scripts/loop_report.tcl`` through the flow's
``run`` target, report ``3_loop.rpt``).

.. table:: Worst loop slack per sub-bank, slow corner

   ========  ==========
   sub-bank  slack (ps)
   ========  ==========
   0         135.4
   1         123.5
   2         175.0
   3         135.1
   ========  ==========

The worst loop path, in sub-bank 1::

   ^ u_macro/rdata_out[22] (fakeregfile_128x64)     239.8
   ^ _12800_/Y (AO21x1_ASAP7_75t_SL)     fanout 9   316.6
   ...   11 more levels, most SLVT
   ^ _18006_/Y (NOR2x2_ASAP7_75t_SL)     fanout 31  680.3
   ^ place1408/Y (BUFx3_ASAP7_75t_L)     fanout 29  783.3
   ^ f1_row[124]/D (SDFHx1_ASAP7_75t_L)              817.9
     library setup 28.6, uncertainty 30.0
   123.5   slack (MET)

.. table:: Against the plan's budget

   ================================  ==========  ======================
   part                              plan (ps)   placed (ps)
   ================================  ==========  ======================
   macro read with its derate        240         240
   loop logic and wires              530         578, with 5% OCV
   OCV                               40          in the line above
   setup and uncertainty             50          59
   slack                             140         124
   ================================  ==========  ======================

The loop is within the 950 ps at which the plan asks for a redesign, with 124 ps to spare. The largest
single steps are the read data's first gate, which drives the forward mux of nine ways at 161 ps of slew,
and the victim select, which fans out to 31 and then 29 loads before the shift-insert.

Not included: the clock tree (skew at F1 and at the macro's clock pin), routed parasitics, and a
slow-corner view of the register file, which would add about 65 ps (1.3 times 218 ps) and leave about
60 ps.

Release 1.3
-----------

From release 1.3 the loop is measured on the routed partition by ``make loop-report``
(``scripts/loop_report_routed.tcl``). It reads a sign-off run's netlist and SS parasitics (``LOOP_RUN``,
``build/signoff/mf_partition`` by default) with the slow libraries, the register file's view that sign-off
reads, the ``func`` constraints with their 10% derate of the register file, and propagated clocks. For each
sub-bank it gives two worst setup paths to the D pins of F1, with their start and end points and then in
full:

- ``read``, from a register file's read data, the loop as measured at placement above.
- ``f1``, from any start point. This is the figure that the ECO's timing step of release 1.2 recorded for
  releases 1.1 and 1.2 (``runs/eco_1.rst``).

It fails when a file is missing, when a driver with loads has no parasitics, or when a sub-bank has no
loop path. ``make loop-report-fails`` shows all three, on a run folder without ``SS.spef``, on parasitics
cut after ten nets, and on a fifth sub-bank. On partition-signoff-5's run it gave::

   LOOP REPORT FAIL: no file .../damaged/no_parasitics/parasitics/SS.spef
   LOOP REPORT FAIL: 17281 drivers in .../damaged/ten_nets/parasitics/SS.spef have no parasitics, among them clk, ...
   LOOP REPORT FAIL: sub-bank 4 has no loop path: 0 read data pins, 0 F1 data pins
   loop-report refused the run without parasitics, the parasitics of ten nets and a fifth sub-bank

We ran it on the sign-off runs of releases 1.1 and 1.2 from clean-signoff-5 (loop-report-1 and -2) and on
release 1.3's partition-signoff-5 (loop-report-3). Column ``f1`` gives the recorded figures of
releases 1.1 and 1.2 to 0.1 ps. Column ``read`` does not, because in every sub-bank of both releases the
worst path into F1 starts at a select register of the forward mux, not at the read data. That register is
``loop_from_macro``, and ``loop_from_f1`` in sub-bank 0 of release 1.2. Its figures for sub-banks 2 and 3 are those of loop-paths-1 and -2. The SPEF that sign-off extracts
and the flow's ``6_final.spef``, which the ECO's timing step read, differ in their ``*DATE`` line alone in
both releases, so either one gives the recorded figures.

.. table:: Worst loop slack into F1 from any start (``f1``), SS, routed, ps

   ========  =============  =============  =============
   sub-bank  release 1.1    release 1.2    release 1.3
             loop-report-1  loop-report-2  loop-report-3
   ========  =============  =============  =============
   0         151.5          151.8          80.2
   1         79.2           100.9          67.8
   2         96.7           79.4           132.4
   3         39.3           55.7           95.8
   ========  =============  =============  =============

.. table:: Worst loop slack from the read data (``read``), SS, routed, ps

   ========  =============  =============  =============
   sub-bank  release 1.1    release 1.2    release 1.3
             loop-report-1  loop-report-2  loop-report-3
   ========  =============  =============  =============
   0         185.0          186.8          159.4
   1         181.6          176.9          146.6
   2         190.7          177.5          185.4
   3         133.8          137.6          163.2
   ========  =============  =============  =============

The worst loop path of release 1.3 is in sub-bank 1, at 67.8 ps. The partition's worst setup path is no
longer in the loop. In partition-signoff-5 it has 54.5 ps and ends at the output ``rsp_dist1[55]``. Every worst path into F1 starts at ``loop_from_macro``. The names below drop the
prefix ``g_subbank[K].u_subbank.`` and the flops' ``$_DFF_P_`` suffix.

.. table:: Worst paths of release 1.3 (loop-report-3)

   ========  ====  ===========================================  ===============
   sub-bank  from  start                                        end
   ========  ====  ===========================================  ===============
   0         f1    ``loop_from_macro/QN``                       ``f1_row[117]``
   0         read  ``g_macro[0].u_sram.u_macro/rdata_out[61]``  ``f1_row[54]``
   1         f1    ``loop_from_macro/QN``                       ``f1_row[39]``
   1         read  ``g_macro[0].u_sram.u_macro/rdata_out[60]``  ``f1_row[39]``
   2         f1    ``loop_from_macro/QN``                       ``f1_row[70]``
   2         read  ``g_macro[1].u_sram.u_macro/rdata_out[52]``  ``f1_row[70]``
   3         f1    ``loop_from_macro/QN``                       ``f1_row[49]``
   3         read  ``g_macro[1].u_sram.u_macro/rdata_out[50]``  ``f1_row[49]``
   ========  ====  ===========================================  ===============

What changed against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is a new synthesis of the merged sources and a new placement, so the gates of the loop are not
those of release 1.2. In both releases the select register's QN runs north to an inverter among the F1
registers, which drives the forward mux of all 128 bits itself and through one or two buffers. Most of the
change is in that select tree. We compared the worst paths from ``loop_from_macro`` to F1 of both
releases, stage by stage, with the wire of each net from the routed databases. In sub-bank 0 of release 1.2 that path had 153.7 ps, 1.9 ps more than the worst path from
``loop_from_f1``.

.. table:: Select tree, from ``loop_from_macro`` to the output of the forward mux's first AO21

   ========  ===================================  ===================================  ============  ============
   sub-bank  release 1.2                          release 1.3                          delay (ps)    wire (um)
   ========  ===================================  ===================================  ============  ============
   0         INVx4 (31), BUFx6f (34)              INVx3 (42), BUFx5 (38)               288.0, 374.2  119.6, 142.8
   1         INVx3 (19), BUFx10 (40), BUFx2 (13)  INVx4 (45), BUFx6f (72)              367.6, 356.3  146.0, 165.8
   2         INVx3 (25), BUFx6f (40), BUFx2 (15)  INVx3 (27), BUFx10 (42)              388.8, 322.4  152.8, 132.1
   3         INVx3 (30), BUFx10 (84)              INVx4 (62), BUFx5 (24)               370.8, 318.3  184.1, 132.0
   ========  ===================================  ===================================  ============  ============

The fanout of each stage is in parentheses. The delay runs from the register's clock pin, and the wire is
the sum over the nets of the register, the inverter and the buffers. The two figures in a cell are release
1.2's and release 1.3's.

- Sub-bank 0 lost 71.6 ps. The select net's inverter is an INVx3 with 42 loads in place of an INVx4 with
  31, and its three nets are 23.2 um longer, so the tree and the AO21 take 86.2 ps more. The logic after
  them gained 22.6 ps back. The worst path now starts at ``loop_from_macro`` and ends at a position bit.
- Sub-bank 1 lost 33.1 ps. Its tree has one buffer fewer, but the BUFx6f drives 72 loads on 92.6 um
  (59.2 fF) and slows the AO21 after it to 140.5 ps, so the tree is only 11.3 ps faster. The logic after
  it takes 36.6 ps more, and F1's clock arrives 10.3 ps earlier.
- Sub-bank 2 gained 53.0 ps. Its tree lost the BUFx2 and is 66.4 ps faster, and the select register's
  clock arrives 16.4 ps earlier. The logic after the tree takes 46.2 ps more. Release 1.2's worst path
  ended at a count bit behind the ECO's AO22. In release 1.3 the kept count is synthesized with the loop,
  and the worst path ends at a tag bit.
- Sub-bank 3 gained 40.1 ps. Where an INVx3 fed a BUFx10 with 84 loads on 109.9 um, an INVx4 now drives
  62 loads itself and a BUFx5 the other 24. The AO21 on the path takes 69.2 ps in place of 152.4 ps, and
  the tree is 52.5 ps faster.

Each sub-bank's ``subbankK_loop`` island of spares (``doc/spares.rst``) sits at the centroid of its loop
registers. The select register of sub-banks 0 and 2 is within 3 um of it. The select registers of
sub-banks 1 and 3 stand 26 and 20 um north of it, where global placement put them. The islands are laid
after global placement, and the legalizer then moved the 77 loop registers of each sub-bank by at most
2.0 um and by 0.3 to 0.5 um on average, against at most 1.6 um in release 1.1. We read both from each
flow's databases after global and after detailed placement. So the islands did not displace the loop's
registers. What changed is the global placement
of the new netlist and the buffers that repair put into it. We did not place release 1.3's netlist without
the islands, so their effect on where those buffers stand is not measured.

loop-report-3 read the same netlist on partition-signoff-4's parasitics and on partition-signoff-5's,
with the same figures.

Not checked: hold, the fast corner and mode ``shift`` (sign-off times all three), and a slow-corner view of
the register file. The read data's delay rests on its typical view with the 10% derate, so column
``read`` is an estimate.
