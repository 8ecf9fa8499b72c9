Bosten-MF integration notes
===========================

These notes are for the chip team that places ``bosten_mf``. The interface specification gives the
function at the ports and the plan derives the structure and the budgets. Measured figures name their run
(``runs/``). Clock latencies and transitions are in ps.

What is handed over
-------------------

``bosten_mf`` is one top level with four instances of one hardened partition, ``mf_partition``
(``u_part0`` to ``u_part3``). Each level is routed to GDS and judged by its own sign-off run.
``make handoff`` collects both levels of release 1.3 in ``build/handoff``. Each level comes from its
sign-off folder, ``build/signoff/mf_partition`` or ``build/signoff/bosten_mf``, and from the results of its
last flow stage, the Vt ECO on the routed database (flow variant ``eco``), in
``build/flow/<level>/results/asap7/<level>/eco``. The partition's views come from
``build/flow/mf_partition/views``. ``mk/handoff.mk`` names each source in a variable, so a hand-off can be
taken from another run's folders.

Release 1.3 keeps release 1.2's outline, pins, pin order, power grid and constraint set, so no port timing
budget changes. Both levels are laid out again with spare cells (``doc/spares.rst``). The partition's
layout and views are those that partition-signoff-5 signed off, and section Release 1.3 gives how its views
differ from release 1.2's.

.. table:: Files in build/handoff

   =============================================  ==============================  ======================================
   file                                           what it is                      source
   =============================================  ==============================  ======================================
   ``mf_partition/mf_partition.lef``              abstract, M6 obstruction kept   ``flow/lib/abstract_lef.tcl``
   ``mf_partition/mf_partition_<view>.lib``       Liberty, slow, typical, fast    ``flow/lib/abstract_lib.tcl``
   ``mf_partition/mf_partition_<view>.boundary``  boundary figures of each view   ``flow/lib/abstract_lib.tcl``
   ``mf_partition/mf_partition.v``                netlist as signed off           sign-off, ``layout/final.v``
   ``mf_partition/mf_partition_<corner>.spef``    parasitics at SS, TT and FF     sign-off, ``parasitics/<corner>.spef``
   ``mf_partition/mf_partition.gds``              layout after the Vt ECO         flow, ``eco/6_final.gds``
   ``bosten_mf/bosten_mf.v``                      netlist as signed off           sign-off, ``layout/final.v``
   ``bosten_mf/bosten_mf_<corner>.spef``          parasitics at SS, TT and FF     sign-off, ``parasitics/<corner>.spef``
   ``bosten_mf/bosten_mf.gds``                    assembled layout of the block   flow, ``eco/6_final.gds``
   ``constraints/<level>/<mode>_<corner>.sdc``    SDC, reference pins resolved    ``scripts/handoff_sdc.tcl``
   ``sources.txt``, ``SHA256SUMS``                source of each copy, checksums  ``mk/handoff.mk``
   =============================================  ==============================  ======================================

- The partition's views come from ``build/flow/mf_partition/views``, which its sign-off holds equal to the
  committed ``views/``. We hand over no abstract or Liberty view of ``bosten_mf`` itself.
- The top's GDS holds the partition's layout under its four instances, so it is the assembled GDS. The
  register files have no layout and stay empty cells in both files.
- Both levels carry spare cells and their tie cells in netlist and layout, 380 spares and 50 tie cells in
  each partition. They are FIXED and ``dont_touch``, their inputs tied low and their outputs open. The
  spare flops hang on the clock tree and are on no scan chain.

``make signoff`` builds both levels from RTL to GDS and runs ``signoff`` at each level and our own checks.
``make handoff`` then takes the copies, resolves the 12 SDC files and checks the GDS, and
``make handoff-sdc-check`` times each hand-off SDC against the project SDC. ``make handoff-fails`` shows
each check failing on a bad input. Logs stay in ``build/handoff/checks``.

Release 1.2 was an ECO on release 1.1's routed partition that makes a feedback update keep the larger count
(``runs/eco_1.rst``), handed off with release 1.1's top. It changed no pin, no port timing budget and no
part of the top's layout. The ECO routed only the nets of its new cells and the nets that cross them, none
of them in the pin strip:

- The abstract was byte for byte release 1.1's.
- The timing views differed by at most 0.07 ps on an arc (``frame_pos[10]``'s setup check at SS), in the
  cell's area (4,712.1 to 4,727.0 um2) and in ``clk``'s pin capacitance (9.30 to 9.33 fF at SS).
- The boundary files differed in the registers' mean ``clk`` latency (0.4 ps later at SS, 0.3 ps at TT,
  0.2 ps at FF) and in ``clk``'s transition limit (46.9 to 47.0 ps at SS, 21.9 to 21.8 ps at FF).

Release 1.3
-----------

Release 1.3 lays the partition out again from its sources, which now hold release 1.2's kept count, with the
spare cells of the spare-cell notes. The outline, pins, pin order, power grid and constraint set are release
1.2's. We compared the views that ``make views`` wrote from the new layout with release 1.2's, read from
commit ``a7d3840`` (view-compare-1):

.. code-block:: sh

   mkdir -p build/views_1.2
   for f in $(git ls-tree --name-only a7d3840 views/eco1/); do git show a7d3840:$f > build/views_1.2/${f##*/}; done
   make view-compare VIEW_BEFORE=build/views_1.2 VIEW_AFTER=views

``scripts/view_compare.py`` fails when the outline, a pin, the pin order or the obstruction outside the pin
strip differs, or when a file is missing or a line is not understood. ``make view-compare-fails`` moves
``rsp_valid[2]`` by 0.144 um in a copy of the abstract and must see the comparison fail naming that pin.
It does.

Abstract
~~~~~~~~

- The outline is 89.748 x 96.000 um in both. All 383 pins (381 signal pins, ``VDD`` and ``VSS``) are
  equal in name, direction, use, layers and rectangles, and they stand in the same order. Each supply pin
  is its nine M6 straps.
- The obstruction of M1 to M5 above the 0.5 um pin strip and the M6 bands are equal.
- Only the obstruction inside the pin strip differs. ``flow/lib/abstract_lef.tcl`` writes there each
  wire and via of the partition's own nets as drawn, from the top of the net's own pin up. In both
  releases these are the nets of the 377 connected signal pins leaving their pins (``fb_data[9]``,
  ``[10]``, ``[30]`` and ``[31]`` have no net inside). No other net runs in the strip. In release 1.2
  316 of them leave straight north and 61 jog inside the strip, in release 1.3 314 and 63, so 89 nets
  have a different count of rectangles.

.. table:: Rectangles in the pin strip

   =====  ===========  ===========  =======
   layer  release 1.2  release 1.3  in both
   =====  ===========  ===========  =======
   M2     96           81           4
   M3     350          342          161
   M4     117          129          26
   M5     240          245          160
   all    803          797          351
   =====  ===========  ===========  =======

Boundary files
~~~~~~~~~~~~~~

.. table:: Boundary figures that moved (ps), release 1.2 and 1.3 at each corner

   ====================================  ======  ======  ======  ======  ======  ======
   figure                                SS 1.2  SS 1.3  TT 1.2  TT 1.3  FF 1.2  FF 1.3
   ====================================  ======  ======  ======  ======  ======  ======
   latency ``clk``                       208.1   210.4   157.3   159.0   131.2   132.7
   latency ``ring_clk``                  62.7    62.9    46.8    47.0    38.6    38.8
   transition ``clk``                    47.0    47.1    30.5    30.6    21.8    21.9
   transition ``ring_clk``               31.7    32.1    20.4    20.6    14.7    14.8
   transition ``ring_in_*``              225.0   225.9   139.3   139.9   94.7    95.1
   transition ``rst_n``, ``ring_rst_n``  173.0   173.5   107.1   107.5   72.9    73.1
   transition ``part_id``                12.2    10.9    8.0     7.2     5.9     5.3
   ====================================  ======  ======  ======  ======  ======  ======

The transition limits of the requests, the frame position, the feedback and the scan inputs, ``scan_in[3]``
included, are unchanged, and so are the supply lines.

- The latency is the mean clock arrival at the partition's registers, and the tree was built again on the
  new placement. ``clk`` now reaches 3,049 clock pins of registers and register files instead of 3,023,
  the difference being the 26 spare flops of the sub-bank and feedback islands, and ``ring_clk`` 112
  instead of 110, the two of the ring island. The mean arrival moved 2.3 ps later on ``clk`` at SS and
  0.2 ps on ``ring_clk``.
- A transition limit is the transition that the budget's driving cell gives into the budget's load plus
  the pin's own net, taken at the group's most lightly loaded pin (``flow/lib/abstract_lib.tcl``). So it
  moves only where that pin's net moved. The lightest ring input now has 0.71 fF instead of 0.59 fF
  (``ring_in_data[13]``, formerly ``ring_in_valid``), ``rst_n`` 0.69 fF instead of 0.62 fF, and the
  lightest ``part_id`` pin 0.61 fF instead of 0.82 fF. ``part_id`` has no budget load, so its own net is
  all that the driving cell sees. The lightest pin of the requests, the frame position and the test
  inputs moved by less than 0.01 fF, and the lightest feedback pin is ``fb_data[31]``, which has no net
  inside.

Liberty views
~~~~~~~~~~~~~

Each view has 614 arcs in both releases, with the same pin, related pin and timing type. None was added
or removed. The cell area grew from 4,727.0 to 4,788.7 um2 at every corner. The Liberty area is the sum of
the cells' Liberty areas. In the two routed databases the difference is the 380 spare cells (46.5 um2),
their 50 tie cells (2.2 um2), 255 more logic cells (16.7 um2) from the new synthesis and repair, and
3.6 um2 less in the clock tree.

.. table:: Largest change of an arc value in each port group, release 1.2 to 1.3 (ps)

   ================  ====  ==========  =======  =======  =======  ====================
   group             arcs  value       SS       TT       FF       pin at SS
   ================  ====  ==========  =======  =======  =======  ====================
   ``clk``           2     latest      +2.90    -1.64    -1.75    ``clk``
   ``clk``                 earliest    -12.33   -11.56   -11.32   ``clk``
   ``ring_clk``      2     latest      -0.21    -0.23    -0.24    ``ring_clk``
   ``ring_clk``            earliest    +0.29    +0.43    +0.52    ``ring_clk``
   requests          296   setup       -26.56   -16.61   -12.52   ``req_maint[3]``
   requests                hold        +25.74   +16.20   +10.82   ``req_maint[3]``
   frame position    66    setup       +17.98   +13.12   +9.02    ``frame_pos[8]``
   frame position          hold        +20.43   +14.40   +11.41   ``frame_pos[14]``
   feedback          58    setup       -37.83   -27.29   -21.49   ``fb_valid``
   feedback                hold        -18.70   -10.04   -5.59    ``fb_data[18]``
   test inputs       8     setup       -26.28   -16.28   -12.10   ``scan_in[0]``
   test inputs             hold        +25.74   +17.60   +12.29   ``scan_in[0]``
   ring inputs       36    setup       -6.93    -4.79    -3.20    ``ring_in_data[6]``
   ring inputs             hold        +6.08    +4.56    -2.93    ``ring_in_data[6]``
   resets            4     setup       -30.31   -19.48   -12.94   ``rst_n``
   resets                  hold        +29.19   +18.15   +11.98   ``rst_n``
   ``part_id``       4     setup       +85.97   +63.92   +51.22   ``part_id[1]``
   responses         116   delay       +45.32   +29.16   +20.65   ``rsp_dist1[55]``
   responses               transition  +72.01   +46.53   +33.13   ``rsp_dist0[51]``
   ``init_done``     1     delay       -5.38    -4.87    -4.85    ``init_done``
   test outputs      3     delay       +14.09   +11.49   +10.44   ``scan_out[2]``
   ring outputs      18    delay       +23.82   +15.93   +12.24   ``scan_out[3]``
   ================  ====  ==========  =======  =======  =======  ====================

The pin can differ at TT and FF, and the report names it. The output transitions of ``init_done`` and of
the test and ring outputs moved by at most 1.5 ps.

- Every setup and hold figure is the path from the pin through its input buffer to its port register,
  less that register's clock arrival. Both are new, so the figures scatter about their old values: at SS
  the mean change is +1.2 ps for setup and +1.0 ps for hold, and 87 of 237 setup arcs and 84 of 235 hold
  arcs moved by more than 10 ps, at FF 9 and 7. ``req_maint[3]``, ``scan_in[0]`` and ``scan_in[2]`` now
  enter through an LVT buffer instead of an RVT one. ``part_id`` is a strap bounded to 1 ns without a
  hold check, and ``rst_n`` has no hold check in mode ``func``.
- The output arcs moved by +1.0 ps on average at 23 fF and SS. ``rsp_dist1[55]`` is 45 ps later at
  every load with the same driver, so the change lies between its register and its driver.
  ``rsp_dist0[26]``, ``[50]``, ``[51]`` and ``[52]`` are driven by a BUFx5 instead of a BUFx6f, which
  shows at large loads: ``rsp_dist0[51]`` rises 19 ps slower at 23 fF and 72 ps slower at 92 fF.
- The earliest clock arrival, the ``min_clock_tree_path`` arc, is at a register file's clock pin in both
  releases. Read on the two routed databases at SS, it is 144.8 ps in release 1.2 and 132.7 ps in
  release 1.3, at another register file.

A pin's capacitance in the views is its net inside the partition, wire and cell pins. 276 of the 383
pins moved by more than 0.05 fF, by -0.12 fF on average. The largest changes are wire, where a port's
buffer or driver now stands nearer to its pin or farther from it, and ``test_mode``, whose net now
reaches six cell pins instead of five. Each change is the same at every corner but ``test_mode``'s
(+1.84 fF at FF).

.. table:: Largest change of a pin capacitance in each port group, SS (fF)

   ==============  ====================  ===========  ===========
   group           pin                   release 1.2  release 1.3
   ==============  ====================  ===========  ===========
   ``clk``         ``clk``               9.33         9.34
   ``ring_clk``    ``ring_clk``          3.45         3.59
   requests        ``req_pos[46]``       4.16         0.60
   frame position  ``frame_pos[9]``      3.08         0.60
   feedback        ``fb_data[17]``       0.61         1.54
   test inputs     ``test_mode``         4.74         6.37
   ring inputs     ``ring_in_data[0]``   0.60         1.23
   resets          ``ring_rst_n``        0.63         1.09
   ``part_id``     ``part_id[1]``        0.82         0.61
   responses       ``rsp_valid[3]``      0.09         1.71
   ``init_done``   ``init_done``         0.13         0.21
   test outputs    ``scan_out[2]``       0.23         0.11
   ring outputs    ``ring_out_data[6]``  1.64         0.24
   ==============  ====================  ===========  ===========

We did not time the top against these views here. The largest hold increases at FF, up to +12.3 ps at a
partition input, and the tighter ``part_id`` limit, 5.3 ps at FF, are for the top's sign-off and port
report of release 1.3 to judge.

Instances and placement
-----------------------

::

   +-----------------------------+-----+-----------------------------+  241.99
   | u_part2                     |     | u_part3                     |
   | origin (1.080, 144.990)     |     | origin (102.816, 144.990)   |
   +-----------------------------+     +-----------------------------+  144.99
   |          row channel 12.0 um, column channel 11.988 um          |
   +-----------------------------+     +-----------------------------+  132.99
   | u_part0                     |     | u_part1                     |
   | origin (1.080, 36.990)      |     | origin (102.816, 36.990)    |
   +-----------------------------+-----+-----------------------------+   36.99
   | stream in, hash | crossbar, requests, returns | buffer, out     |  band 35.91 um
   +-----------------------------------------------------------------+    0
   0                                                                 193.64

- The die is 193.6 x 242.0 um, the core 1.08 um in from the west, east and south edges and 1.0 um from
  the north edge. Origins and heights are in um.
- The four partitions stand in a 2 x 2 grid, all R0, flush with the core's west, east and north edges.
  The partition outline is 89.748 x 96.000 um.
- The row channel is 12.0 um. The column channel is 11.988 um, since the core keeps to the 0.054 um site
  grid. Both hold no logic, only repair and clock buffers.
- The band along the south edge, 35.91 um or 133 rows, holds all of the top's logic. The request and
  return registers of each partition lie under its pins, those of ``u_part2`` and ``u_part3`` under
  ``u_part0`` and ``u_part1``. The candidate buffer's two register files stand at the band's east end.
- In the partition four sub-bank columns run west to east in the order of their pins, register files at
  the north and port registers along the south edge (the plan, section Floorplan).

Pin map
-------

The stream enters at the band's west end, next to the input register and the hash, and the candidate
stream and feedback leave and enter at its east end, next to the buffer. The top's pins are 0.3 um deep and
run in the order of the table, south to north or west to east, each bus from bit 0.

.. table:: bosten_mf pins

   =====  ================================================================  ==========================  ======
   edge   ports, in order                                                   span (um)                   layers
   =====  ================================================================  ==========================  ======
   west   ``s_axis_tdata``, ``tkeep``, ``tlast``, ``tready``, ``tvalid``    y 3.08 to 34.99, 39 pins    M4, M6
   east   ``m_axis_tdata``, ``tready``, ``tvalid``,                         y 3.08 to 34.99, 164 pins   M4, M6
          ``fb_data``, ``fb_ready``, ``fb_valid``
   south  ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  x 56.82 to 96.32, 43 pins   M5, M3
   south  ``clk``, at the middle of the core                                x 96.83                     M5
   south  ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``       x 97.32 to 116.82, 36 pins  M5, M3
   =====  ================================================================  ==========================  ======

The partition's 381 signal pins lie on its south edge, 0.3 um deep, alternately on M5 and M3, grouped by
sub-bank with ``clk`` at the middle. A sub-bank's group holds its bits of ``req_valid``, ``req_maint``,
``req_row``, ``req_tag``, ``req_pos``, ``rsp_valid``, ``rsp_dist0`` and ``rsp_dist1``, in that order.

The partition samples a slot's request (``req_valid`` or ``req_maint``) with ``req_row``, ``req_tag``,
``req_pos``, ``frame_pos``, ``frame_long`` and ``stream_pos`` at one edge of ``clk``, and drives
``rsp_valid`` with ``rsp_dist0`` and ``rsp_dist1`` from the fourth edge after it. ``frame_pos`` is the
position of the first byte of the slot's frame, ``frame_long`` is set for a beat with 4,096 or more beats
of its frame ahead of it, and a lookup's limit L is 16,383 when ``frame_long`` is set and otherwise the
smaller of 16,383 and ``req_pos`` - ``frame_pos``. ``stream_pos`` is the slot's stream position.
``init_done`` falls as the partition's logic is reset, at the latest at the sixth edge of ``clk`` after
``rst_n`` falls, and rises once its four sub-banks have cleared their rows.

.. table:: mf_partition pins, west to east

   =========================================================  =============  =====
   pins                                                       x (um), about  count
   =========================================================  =============  =====
   sub-bank 0                                                 2.0 to 17.9    66
   sub-bank 1                                                 17.9 to 33.8   66
   ``frame_pos``, ``frame_long``, ``stream_pos``, ``rst_n``,  33.8 to 44.4   44
   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   ``clk``                                                    44.9           1
   ``fb_valid``, ``fb_data``, ``ring_clk``, ``ring_rst_n``,   45.4 to 60.3   72
   ``ring_in_*``, ``ring_out_*``, ``part_id``, ``init_done``
   sub-bank 2                                                 60.3 to 74.0   66
   sub-bank 3                                                 74.0 to 87.7   66
   =========================================================  =============  =====

The abstract obstructs M1 to M5 over the whole outline but a 0.5 um strip along the south edge, where
only the partition's own wires are obstructed, as drawn, so the top reaches each pin from the south.

M6 and M7 over the partitions
-----------------------------

- The partition routes on M1 to M6. A third of its M6 tracks is kept for the top, in stripes 1.8 um wide
  (about 28 tracks) centred at 0, 5.4, 10.8 ... 91.8 um above its south edge, midway between its supply
  straps. The stripes are the same in every instance.
- M6 runs east to west, so the top uses the stripes only for the east-west jogs of the north pair's buses.
  Nothing else of the top runs on M6 over a partition.
- The north pair's buses run south over the south pair on M7, the top's last signal layer, about 380
  signals over each south instance. The M7 supply straps over the partitions take part of the layer.

The hand-off abstract keeps its M6 obstruction, the partition's real boundary. The top is placed, routed
and signed off on a run-time copy without it (``flow/bosten_mf/route_view.py``), because the global router
gives M7 no capacity over a block's M6 obstruction while M7 is its top layer. ``flow/bosten_mf/floorplan.tcl``
blocks the same 72 M6 bands over each instance as routing obstructions of the top's own database, which the
router takes for M6 alone. Any other reader of the partition takes the abstract as handed over.

North pair connection
---------------------

A net between the band and a pin of ``u_part2`` or ``u_part3`` crosses a south partition, where no cell
can stand. ``flow/bosten_mf/north_buffers.tcl`` gives each such pin a pair of buffers, one in the band's
second row from the top and one in the row channel's second row from the top, both directly below the pin.
The long net between them runs north over the south partition on M7, about 110 um, and the pin sees only
the few microns of wire in the row channel.

- A BUFx8 drives the long net from the end where the signal enters: in the band for an input of the north
  pair, in the row channel for an output. A BUFx2 takes it at the other end.
- The partition's input pins are then driven by a BUFx2 over a short wire, and its outputs drive one BUFx8
  input, inside the port budget whatever way the global router takes the long net.
- The long net is ``dont_touch``, so repair neither buffers it where no site is nor removes its buffers.
  The buffers are made in the database, since ``insert_buffer`` stops on the scan stitch.
- ``clk`` and ``ring_clk``, nets that stay in the north row (the ring from ``u_part2`` to ``u_part3``)
  and the tied ``part_id`` get no buffers.

Without buffers the global router took the channels on M2 and M3, up to 7 kOhm and 507 ps of slew. With
one buffer at the band's edge it still sent about 270 of the long nets up the column channel on M3 or M5,
or 50 um aside through the band, and 14 partition pins received more than the budget's 256 ps.

Clocks
------

.. table:: Clocks

   ============  ======================  ==============  =========================================
   clock         mode ``func``           mode ``shift``  drives
   ============  ======================  ==============  =========================================
   ``clk``       1.000 ns                10.000 ns       everything but the ring side of the nodes
   ``ring_clk``  4.000 ns, asynchronous  10.000 ns       the ring side of the five ring nodes and
                                                         the spare flops of the ring islands
   ============  ======================  ==============  =========================================

- Each crossing between the clocks ends on an ``mf_sync`` or on a register that the handshake holds. It is
  bounded to 1 ns with ``-ignore_clock_latency`` and has no hold check.
- The top's tree reaches the north pair through the channels. The tree builder clocks each partition pin
  early by the partition's insertion delay, which the timing views carry as clock tree path arcs on
  ``clk`` and ``ring_clk``, and the clock stage then aligns the partitions' registers with the top's
  (section Boundary requirements of the partition).
- The partition's clock ports are budgeted with a BUFx6f driver and 7 fF. In release 1.3 that gives
  ``clk`` a transition limit of 47.1 ps at SS and 21.9 ps at FF (``views/mf_partition_slow.boundary`` and
  ``views/mf_partition_fast.boundary``, ``max_transition`` in the Liberty views). The top's tree
  delivered 34 to 40 ps at SS and 25 to 34 ps at FF in release 1.0, so each pin now has a buffer of its
  own.
- The views are written without driving cells, which ``write_timing_model`` would count into every arc,
  and without the input loads of the partition SDC, which it would add to the pins' capacitance.
- The views are written from the SDC as the flow reads it, so ``scan_en``, ``rst_n`` and ``ring_rst_n``
  carry setup and hold arcs in them, which the top meets.

Boundary requirements of the partition
--------------------------------------

The partition was closed against an input transition at each pin and against a place in time for the
top's registers. Any top that instantiates ``mf_partition`` has to meet both (the plan, section Boundary
assumptions).

- Input transition. Each input pin of the slow, typical and fast views carries ``max_transition``, the
  transition that the pin's budget closed against, so the top's repair and sign-off see it. The views'
  setup and hold figures are scalars taken at those transitions, so a slower edge at the pin makes them
  optimistic by an amount that the views cannot show.
- Clock arrival. At FF the mean arrival at the partition's registers, less the mean arrival at the top's
  own registers, lies within -50.7 to +12.3 ps for ``clk`` and -68.3 to +25.0 ps for ``ring_clk``, the
  plan's window from the budget's hold slack in flat-timing-4. Release 1.3's mean register latency from
  the pin at FF is 132.7 ps for ``clk`` and 38.8 ps for ``ring_clk`` (``views/mf_partition_fast.boundary``).
  So the ``clk`` pin's arrival lies between 183.4 ps and 120.4 ps before the mean arrival at the top's
  registers, and the ``ring_clk`` pin's between 107.1 ps and 13.8 ps before it. In release 1.3,
  ``u_part1``'s ``ring_clk`` registers stand 26.7 ps after the top's, 1.7 ps over the window, with its ring
  inputs' flat hold slack at 100.0 ps (``make port-report``, flat-timing-8).

The limits of release 1.3 are those of ``views/mf_partition_slow.boundary``, ``_typical.boundary`` and
``_fast.boundary``, and each equals the pin's ``max_transition`` in the Liberty view of the same corner.
Every pin of a group has the same limit.

.. table:: Input transition limits of mf_partition, release 1.3 (ps)

   =============================================  =============  =====  =====  =====
   group                                          budget driver  SS     TT     FF
   =============================================  =============  =====  =====  =====
   ``req_*``                                      BUFx4f, 55 fF  213.0  132.6  90.6
   ``frame_pos``, ``frame_long``, ``stream_pos``  BUFx4f, 78 fF  299.8  186.5  127.3
   ``fb_*``                                       BUFx4f, 29 fF  108.4  67.5   46.6
   ``scan_in``, ``scan_en``, ``test_mode``        BUFx2, 26 fF   202.9  125.6  85.4
   ``ring_in_*``                                  BUFx2, 29 fF   225.9  139.9  95.1
   ``rst_n``, ``ring_rst_n``                      BUFx2, 22 fF   173.5  107.5  73.1
   ``part_id``                                    BUFx2          10.9   7.2    5.3
   ``clk``                                        BUFx6f, 7 fF   47.1   30.6   21.9
   ``ring_clk``                                   BUFx6f, 7 fF   32.1   20.6   14.8
   =============================================  =============  =====  =====  =====

- The boundary file beside each view, ``mf_partition_<corner>.boundary``, lists these figures as lines
  ``transition PORT PS``, ``latency CLOCK PS`` and ``supply PIN``. The abstract stage writes it, and
  ``make views`` copies it with the views.

How ``bosten_mf`` meets them:

- The flow reads the views at SS and FF, so its slew repair keeps every partition pin under 80% of the
  pin's limit, and sign-off holds every pin to the limit.
- The clock stage (``flow/bosten_mf/clock.tcl``) gives each partition clock pin a buffer of its own two rows
  below it, which keeps the pin's transition within its limit. It then measures each partition's offset at
  FF and puts buffers ahead of the top's own side of the tree, where the register tree and the top's
  register files begin, until no partition is late of its target. A partition more than 15 ps ahead of
  the latest gets buffers ahead of its pin buffer.
- ``make port-report`` prints each input group's margin to its limit and each partition's offset on the
  signed-off top.

Resets
------

Both resets are asynchronous at the ports and active low. Each level synchronizes each reset itself in
``mf_reset_sync``, so the raw ``rst_n`` and ``ring_rst_n`` reach the top's synchronizers and the pins of
all four partitions, and the chip needs no synchronizer for them.

.. list-table:: Resets (the interface specification, section Resets)
   :header-rows: 1

   * - reset
     - minimum length
     - first access after it
   * - ``rst_n``
     - 16 ``clk`` cycles, ``clk`` running
     - a beat or feedback word at the first edge with ``s_axis_tready`` or ``fb_ready`` high, a register
       command that its node takes from the 8th ``clk`` edge after the rise
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles and 4 ``clk`` cycles, both clocks running
     - host's first word at the 8th ring edge after the rise
   * - both
     - 16 ``clk`` cycles and 8 ``ring_clk`` cycles each, both clocks running
     - as above, required at power-up

- At the synchronized assertion the handshake outputs fall, at the latest at the fourth edge of their
  clock after the reset input falls, and the logic is reset two cycles later. On release the logic leaves
  reset first.
- After a core reset the sub-banks clear their 128 rows. ``s_axis_tready`` and ``fb_ready`` rise once
  all four partitions report it.
- In mode ``func`` each reset is bounded to 1 ns with ``-ignore_clock_latency``, without a hold check.
- ``test_mode`` changes only while both resets are asserted. With it high the synchronizers are bypassed
  and the resets act directly, so in mode ``shift`` they are inputs timed against their clocks.

Scan
----

The block has 20 chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` and holds the flops of one
clock, so chain 4k+3 (3, 7, 11, 15, 19) is a ``ring_clk`` chain. The top has chains 0 to 3. It connects
``scan_in[3:0]`` of ``u_part<k>`` to ``scan_in[4k+7:4k+4]``, and ``scan_out`` alike
(``rtl/bosten_mf.sv``), so the partition's chain 3 becomes chain 4k+7.

- At the block's south edge the ports run ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to
  ``[19]``, then ``scan_out[0]`` to ``[19]``, west of ``clk``. In the partition ``scan_in[0]`` to ``[3]``
  and ``scan_out[0]`` to ``[3]`` close the shared group west of ``clk``.
- ``flow/lib/scan_stitch.tcl`` cuts each clock's scan flops west to east into its chains. A chain runs
  north up the west half of its share and back south down the east half, so both ends lie near the pins,
  where each ``scan_in`` and ``scan_out`` has a BUFx2.
- The SDFH flops have only QN, so a chain inverts once per flop. ``make scan-shift`` writes each chain's
  length and inversion to ``build/scripts/scan_shift/<level>/chains.txt`` and shifts every chain.
- Reset synchronizer flops and spare flops are on no chain. The clock gates are ICGx1 with SE from
  ``scan_en``. In mode ``shift`` ``scan_en`` and ``test_mode`` are 1, in mode ``func`` 0.

Ring order
----------

The ring runs from ``ring_in`` through five nodes to ``ring_out`` (the interface specification, section
Control ring). A node passes a word three ring edges after it arrives, and one more register at the top's
output makes 16 ring edges for a word that no node takes.

.. table:: Ring order

   ========  =======  =======================  =============================================
   position  node id  instance                 connection into the node
   ========  =======  =======================  =============================================
   1         0        top node, band           from ``ring_in``
   2         1        ``u_part0``, south-west  from the band
   3         3        ``u_part2``, north-west  north over ``u_part0``, through a band buffer
   4         4        ``u_part3``, north-east  along the row channel, no buffer
   5         2        ``u_part1``, south-east  south over ``u_part1``, through a band buffer
   out                top, band                one register, then ``ring_out``
   ========  =======  =======================  =============================================

A partition's node id is 1 + ``part_id``, which the top ties for each instance. Ring paths between the
levels are ``ring_clk`` paths of 4 ns, with 1.6 ns at each partition's ring ports, as at the block's.

Power hookup
------------

- The partition's supply pins are its M6 straps, 0.544 um wide, from x 1.08 to 88.668 um. The rails
  alternate every 5.4 um, from VSS at y 2.156 to 2.700 and VDD at 7.556 to 8.100, nine straps a rail.
- Over each partition the top lays M7 straps 0.544 um wide, the rails alternating every 2.7 um. They join
  the M6 straps below and the M8 straps above (``flow/bosten_mf/pdn.tcl``).
- In the band and the channels M1 and M2 rails and M5 straps every 5.4 um are stacked to M8. M5 straps
  join the M4 rails of the candidate buffer's register files to M8.
- The M8 straps are 1.6 um wide, the rails alternating every 2.7 um. The partition height plus the
  channel, 108 um, is a whole number of M8 pitches, so one pattern serves both rows.
- M9 carries each rail in bundles of 1.6 um straps under the bumps. They are the top's supply pins.

Supply enters at a bump array of 40 um for each rail, VDD and VSS offset by half a pitch, each bump fed on
the M9 straps under its 16 um pad. ``scripts/bump_sources.py`` writes the feed points from the routed
layout to ``signoff/bosten_mf.bumps.toml``. That gives 25 VDD bumps centred near x = 30 + 40i,
y = 40 + 40j and 30 VSS bumps near x = 10 + 40i, y = 20 + 40j, each fed every 2 um along three straps
(two at the east edge). The top's IR figures hold for this array. A chip array that differs calls for a
new IR run of the top.

- The 3% static IR-drop limit per rail is shared as 1.0% in the partition and 2.0% in the top, since the
  drops add. At 0.7 V that is 7 mV and 14 mV. The top's run draws each partition's current at the middle
  of each of its M6 straps.
- Each of the 34 register files is charged 2.5 mW in the power and IR runs (``power.macro_mw`` in each
  level's sign-off configuration). ``scripts/macro_power_view.py`` writes the run-time copy of its
  Liberty without the placeholder power figures, whose clock energy alone would give about 5.4 mW.

The release column gives the release whose layout a figure was measured on.

.. table:: Measured power and IR drop

   ==================================================  ==============  =======  ============================
   figure                                              value           release  run
   ==================================================  ==============  =======  ============================
   partition static IR drop, VDD and VSS (limit 1.0%)  0.44%, 0.43%    1.3      partition-signoff-5
   top static IR drop at the bumps, VDD (limit 2.0%)   1.32%           1.3      top-signoff-13
   top static IR drop at the bumps, VSS (limit 2.0%)   1.05%           1.3      top-signoff-13
   both levels, VDD and VSS (limit 3%)                 1.76%, 1.48%    1.3      ``make ir-sum``
   partition power                                     24.5 mW         1.3      partition-signoff-5
   block power                                         113.0 mW        1.3      top-signoff-13
   ==================================================  ==============  =======  ============================

Budgets
-------

The block's ports in mode ``func`` count from the mean register arrival of their clock, with a minimum
of 0. The stream inputs, ``m_axis_tready`` and the ``clk`` chains' ``scan_in`` have 400 ps of input delay,
``fb_valid`` and ``fb_data`` 500 ps, the core outputs and the ``clk`` chains' ``scan_out`` 450 ps of
output delay, and the ring ports with the ``ring_clk`` chains' scan ports 1.6 ns. Inputs are driven by a
BUFx2 and outputs loaded with 5 fF. In mode ``shift`` every port of either level has 4 ns.

The partition has one set of port budgets for all four instances, rebudgeted once from the flat run with
extracted parasitics (the plan, section Rebudget from the flat run). Each group's budget slack moved to
the worst instance's flat slack less 25 ps for setup at SS and 10 ps for hold at FF. An input's driver and
load are the top's driver and wire ahead of the pin at the worst instance.

.. table:: mf_partition port budgets, mode func (ps)

   ==============  ===============================  =============  ====  ===  ============
   group           ports                            driver, load   max   min  clock
   ==============  ===============================  =============  ====  ===  ============
   requests        ``req_*``                        BUFx4f, 55 fF  425   0    ``clk``
   frame position  ``frame_*``, ``stream_pos``      BUFx4f, 78 fF  515   45   ``clk``
   feedback        ``fb_*``                         BUFx4f, 29 fF  315   -7   ``clk``
   test inputs     ``scan_en``, ``scan_in[2:0]``    BUFx2, 26 fF   675   46   ``clk``
   ring inputs     ``ring_in_*``, ``scan_in[3]``    BUFx2, 29 fF   1600  -10  ``ring_clk``
   responses       ``rsp_*``                        34 fF          720   8    ``clk``
   status          ``init_done``                    32 fF          350   10   ``clk``
   test outputs    ``scan_out[2:0]``                12 fF          695   18   ``clk``
   ring outputs    ``ring_out_*``, ``scan_out[3]``  30 fF          1600  18   ``ring_clk``
   ==============  ===============================  =============  ====  ===  ============

- ``scan_in[3]`` and ``scan_out[3]`` keep the scan ports' 26 and 12 fF. ``test_mode`` has a BUFx2 and
  26 fF and is held at 0.
- ``rst_n`` and ``ring_rst_n`` have a BUFx2 and 22 fF, ``part_id`` a BUFx2. Each is bounded to 1 ns
  without a hold check.
- The partition sizes its port drivers for the output loads above.

The slack report per port group and instance, budget against flat slack before and after the rebudget,
is the run record of the rebudget, ``runs/rebudget.rst``. ``make flat-timing`` and ``make port-report``
renew its figures.

The hand-off SDC
----------------

The project SDC names its reference register through the sign-off procedure ``at_mean_arrival``, which
exists only in our sign-off setup. ``scripts/handoff_sdc.tcl`` reads each SDC on the signed-off netlist
and parasitics and writes each call out as ``-clock`` and ``-reference_pin`` of the register that
``at_mean_arrival`` picks there, with its offset from the mean in a comment. The register differs from corner to corner, so
there is one file per level, mode and corner, 12 in all. ``make handoff-sdc-check`` holds each file at SS
and FF to the project SDC, in ``openroad`` and ``sta``, within 0.1 ps on worst and total slack, setup and
hold, and on the worst slack from the inputs and to the outputs.

To time a level with these files:

- Read the hand-off netlist with the SPEF and the partition views of the same corner. The reference pins
  are names in that netlist, so a changed netlist needs the files resolved again (``make handoff-sdc``).
- Set ``set_propagated_clock [all_clocks]`` after ``read_sdc``. With ideal clocks the reference pins
  carry no latency and every port budget moves.
- Leave ``FLOW_SCAN_ENABLE_FREE`` out of the environment. The files keep the flow's branch on it, and only
  the reading without it is signed off.
- Time the kit's sequential cells from copies whose clock-gate arcs have no enable condition. OpenSTA
  passes no edge through an ICG whose enable or SE is held at 1, so in mode ``shift`` the gated registers
  would lose their clock. Sign-off writes these copies under ``build/signoff/<level>/liberty``, with the
  ``when`` condition of each ICG clock arc removed, and the SDC check reads them there. The hand-off does
  not carry them, so the integrator makes the same edit in its own copies.

What was run and what was not
-----------------------------

- The register files have only a typical view. Their timing at every corner is that view derated 10%
  each way, so every path through them is an estimate. A slow-corner view at about 1.3 times the typical
  read would leave about 95 ps on the read-modify-write loop (the plan, section Read-modify-write loop).
- Their power is the requirement's 2.5 mW each, assumed and not measured.
- The DRC deck is the flow's KLayout deck, run on a sample of 10 um windows, a fifth of the die or 36,
  whichever is more. For the top that is 100 of about 500 windows, so a clean deck is a sample.
- ASAP7 has no LVS deck that extracts devices. Our LVS holds each cell's layout to its library's and
  traces the metal and vias to every pin, supplies included. The register files are black boxes.
- No test patterns are generated here, and the scan check is a shift through every chain. The hand-off
  SDC check compares SS and FF, and the TT files are resolved but not compared.

.. table:: Results of the final runs

   ==============================================  ====================  =======  ============================
   item                                            value                 release  run
   ==============================================  ====================  =======  ============================
   sign-off verdict, ``mf_partition``              SIGNOFF PASS          1.3      partition-signoff-5
   sign-off verdict, ``bosten_mf``                 SIGNOFF PASS          1.3      top-signoff-13
   partition setup slack at SS, hold slack at FF   +54.5, +4.7 ps        1.3      partition-signoff-5
   top setup slack at SS, hold slack at FF         +16.8, +5.0 ps        1.3      top-signoff-13
   top worst slew at SS, pins over 0.32 ns         0.304 ns, 0           1.3      top-signoff-13
   partition inputs over their limit, SS and FF    0, 0                  1.3      port report, flat-timing-8
   partition ``clk`` latency and skew at SS        210.4, 26.5 ps        1.3      partition-signoff-5
   ``clk`` transition at the partition pins at SS  16.6 to 17.1 ps       1.3      ``make port-report``
   partition registers against the top's, FF       -19.1 to +2.1 ps      1.3      port report, flat-timing-8
   flat timing, worst setup and hold               +16.8, +4.7 ps        1.3      flat-timing-8, PASS
   DRC markers in the sampled windows of the top   0 in 100              1.3      top-signoff-13
   hand-off SDC check, 16 comparisons              all within 0.1 ps     1.3      handoff-sdc-4
   ==============================================  ====================  =======  ============================
