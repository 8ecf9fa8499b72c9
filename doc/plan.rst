Bosten-MF implementation plan
=============================

Bosten-MF finds LZ match candidates for the compressor of an SSD controller. It hashes every 4-byte window
of a 32-bit input stream, looks it up in a 2,048-bucket hash table spread over 16 sub-banks, inserts it,
and writes two candidate distances per byte into a candidate buffer under SEC-DED. Four such blocks at four
bytes per cycle cover the write bandwidth of PCIe 5.0 x4. The block is built in ASAP7 as one top level,
``bosten_mf``, with four instances of one hardened partition, ``mf_partition``. What is visible at the
ports and registers is specified in the interface specification. This note gives the structure, the
pipeline, the floorplan, the clocks and the budgets, and derives the main sizes and margins.

Structure
---------

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - top
     - ``mf_stream_in``
     - input register, positions, frames, lookup lanes, credits for ``s_axis_tready``
   * - top
     - ``mf_hash`` (4)
     - window assembly and the multiplicative hash in two stages
   * - top
     - ``mf_crossbar``
     - lane to sub-bank arbitration, reserved slots, request and return registers per partition
   * - top
     - ``mf_record``
     - row assembly, SEC-DED encoding, error injection
   * - top
     - ``mf_cand_buffer``
     - two 128x64 macros, read, correction, output skid registers
   * - top
     - ``mf_top_regs``, ``mf_ring_node``
     - ring node 0, counters and injection registers
   * - partition
     - ``mf_subbank`` (4)
     - one sub-bank: input register, slot select, read-modify-write loop, best two, output register
   * - partition
     - ``mf_part_regs``, ``mf_ring_node``
     - ring node 1 + ``part_id``, feedback counters
   * - both
     - ``mf_sram_128x64``, ``mf_clock_gate``, ``mf_sync``, ``mf_reset_sync``
     - wrappers of the macro, the clock gate and the synchronizers

The partitions are identical. Each holds four sub-banks, one per bucket group ``bucket[8:7]``, and its
``part_id`` strap (tied in the top) selects ``bucket[10:9]`` and its ring node id.

Pipeline
--------

Edges count from the edge at which a beat is accepted.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - level
   * - 0
     - beat accepted into the input register
     - top
   * - 1
     - window assembly, first half of the hash multiply
     - top
   * - 2
     - second half, bucket and tag registered
     - top
   * - 3
     - crossbar, request registers under each partition
     - top
   * - 4
     - partition input register
     - partition
   * - 5
     - slot select, read address, liveness bounds, same-row flags
     - partition
   * - 6
     - macro read, then the read-modify-write loop into F1
     - partition
   * - 7
     - F1 and a copy of the read row registered, best two from the copy
     - partition
   * - 8
     - partition output register, macro writes the row from F1
     - partition
   * - 9
     - return register, merged per lane
     - top
   * - 10
     - row assembly
     - top
   * - 11
     - SEC-DED encode, write register
     - top
   * - 12
     - row written into the buffer
     - top
   * - 13
     - buffer read, correction
     - top
   * - 14
     - record on ``m_axis``
     - top

The latency to ``m_axis`` is 14 cycles with the buffer empty, against the target of 16. It is fixed by the
pipeline, so it is the same through every lane, sub-bank and instance. The two spare cycles stay in
reserve for the north pair.

Read-modify-write loop
~~~~~~~~~~~~~~~~~~~~~~

Each sub-bank does one read-modify-write per cycle. The loop runs from the macro's read data through the
forward mux, the liveness test, the victim choice and the shift-insert into the forward register F1. The
tag compare, the best-two choice and the distances work one cycle later on a registered copy of the row,
so they are off the loop. The macro writes the row from F1 one edge after the loop, and F1 moves to F2.

- The slot one behind reads the row before it is written, so it takes F1.
- The slot two behind reads at the edge of the write, so it takes F2. Our macro model returns all ones for
  that read, so a missing forward shows in the bench.
- The slot three behind reads the macro.

The same-row flags are registered at the select edge, with F1 ahead of F2. The budget at SS, with SLVT
loop cells at about 32 ps a level:

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - macro read (218 ps typical view plus 10%)
     - 240
   * - wires at the macro junction
     - 40
   * - forward mux
     - 40
   * - liveness range compare (bounds precomputed at the select edge)
     - 220
   * - victim choice (count compare in parallel)
     - 100
   * - shift-insert and fan-out to 128 flops
     - 130
   * - setup
     - 20
   * - uncertainty
     - 30
   * - OCV
     - 40
   * - total
     - 860

That leaves 140 ps. A slow-corner view of the macro at about 1.3 times its typical read would leave about
95 ps. If placed timing shows the loop over 950 ps, the loop is redesigned before the rest of the
partition.

Slots
~~~~~

Each sub-bank does one slot a cycle: a lookup, a scrub, a feedback update or nothing, in that order of
priority. The crossbar reserves each sub-bank one slot in 64, staggered over the 16 sub-banks, and the
scrubber owns it. Feedback takes only free slots that are not reserved, so a sub-bank that is hit in every
slot still scrubs every row once in 8,192 cycles. 64 KB of input take at least 16,384 cycles, so a 16-bit
position can never alias. The scrubber clears only ways more than 16,383 + 64 bytes behind the stream
position, since that position leads the requests by up to 20 bytes.

Sizing
~~~~~~

``WAYS`` sets the compare, victim and row width, and the macros per sub-bank, ceil(WAYS x 32 / 64). Only
3 and 4 keep 34 macros and this floorplan. Five or six ways need three macros a sub-bank, and a stack of
three (100.8 um) does not fit a 97 um partition. The RTL takes 2 to 6. The first synthesis recorded the
partition at each value (the partition sizing sweep in ``runs/``):

.. list-table::
   :header-rows: 1

   * - WAYS
     - cells
     - flops
     - macros
   * - 2
     - 10,205
     - 2,362
     - 4
   * - 3
     - 12,728
     - 2,738
     - 8
   * - 4
     - 14,817
     - 3,114
     - 8
   * - 5
     - 17,390
     - 3,490
     - 12
   * - 6
     - 19,894
     - 3,866
     - 12

We keep 4 ways, the value of the two that comes nearer the estimate of 22,000 cells. The planned size of the
partition is corrected to 15,000 cells, and that of the top to 15,000 cells (15,237 at its first synthesis),
so the block holds about 75,000 cells and 34 macros rather than 103,000.

Floorplan
---------

::

   +----------------------------+----+----------------------------+
   |  u_part2, R0, pins south   |    |  u_part3, R0, pins south   |
   +----------------------------+    +----------------------------+  12 um channel
   |  u_part0, R0, pins south   |    |  u_part1, R0, pins south   |
   +----------------------------+----+----------------------------+
   | stream in, hash | crossbar and return under the partitions | buffer, out, fb |
   +--------------------------------------------------------------+  band, 40 um

Partition
~~~~~~~~~

- Area at 53% starting utilization: the plan's 22,000 cells at about 0.125 um2 (2,750 um2) plus eight
  macros of 8.36 x 33.6 um (2,247 um2) gave 4,997 um2 and a square of about 97 um. The first synthesis
  gave 14,817 cells of 2,046 um2, so 4,293 um2 with the macros and 8,100 um2 of core. The outline is
  89.75 x 96.00 um, kept near 96 um tall so that a stack of two macros (67.2 um) and the port register
  rows below it fit.
- Four sub-bank columns run west to east in the order of their pins, each about 24 um wide. Each column
  stacks its two macros at the north (67.2 um). The macro's data pins lie in the lower 19 um of its west
  edge, so the lower macro is flipped (MX) and the data pins of both meet at the junction, where the loop
  logic sits. The column's port registers lie along the south edge.
- Pins are on the south edge, on M5 and M3, grouped by sub-bank, with ``clk`` in the middle.
- Routing uses M1 to M6. A third of the M6 tracks is blocked in stripes, the same in every instance, for
  the top's east-west jogs. M5 straps cross the macros and join their M4 rails. The M6 straps outside the
  reserved stripes are the partition's supply pins.

Top
~~~

- The partitions stand in a 2 x 2 grid, all R0, with plain channels of 12 um. With the band of 40 um
  along the south edge the block is about 97 + 12 + 97 = 206 um wide and 206 + 40 = 246 um tall, 208 x
  246 um with the edge margins.
- The band holds, from west to east, the stream input and the hash, the crossbar with the request and
  return registers of each partition placed under that partition's pins, and the record, buffer macros,
  output and feedback registers at the east end.
- The north pair's buses run south over the south pair on M7. About 380 signals cross each south
  instance, against about 1,500 M7 tracks over its 97 um (64 nm pitch). M6 runs east to west, so its
  reserved tracks carry only the jogs. The band's registers for ``u_part2`` and ``u_part3`` lie under
  ``u_part0`` and ``u_part1``, at the x of their pins.
- Top buffers can stand only in the band and the channels, so the clock tree reaches the north pair
  through the channels.
- Routing uses M1 to M7. M8 and M9 carry power.

Power
~~~~~

- The top's M8 and M9 mesh lands on the partitions' M6 straps by stacked vias. The partition height plus
  the channel is a multiple of the M8 strap pitch, so one pattern serves both rows.
- Supply enters at the chip's bumps, a 40 um array for each rail with VDD and VSS offset by half a pitch,
  each fed on the M9 straps under its 16 um pad.
- Each SRAM is charged 2.5 mW in the power and IR runs. The macro Liberty's clock energy (1.345 pJ on
  each edge of each of its two clock pins, about 5.4 mW at full rate) is a placeholder,
  and the run record gives it beside the 2.5 mW.
- The static IR-drop limit of 3% of the supply per rail is shared as 1.0% in the partition and 2.0% in the
  top, because the drops of the two levels add. At 0.7 V typical that is 7 mV and 14 mV.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - drives
   * - ``clk``
     - 1.000 ns
     - 10.000 ns
     - everything but the ring nodes' ring side
   * - ``ring_clk``
     - 4.000 ns, asynchronous to ``clk``
     - 10.000 ns
     - the ring side of the five ring nodes

- Timing targets: 1.0 GHz at SS (0.63 V, 100 C) with 5% OCV, hold also at FF (0.77 V, 0 C), uncertainty
  30 ps for setup and 8 ps for hold.
- In mode ``shift`` ``scan_en`` and ``test_mode`` are 1. Every flop but the reset synchronizers' is a scan
  flop. A partition has four chains and the top four of its own, 20 in all. A chain keeps to one clock.
- Each level synchronizes each reset itself, on assertion and on release. The synchronized assertion
  first lowers the handshake outputs, and the logic is reset two cycles later, so no transfer completes
  against logic in reset and no reset races a capture edge. Flops use the synchronized reset as a
  synchronous reset, since ASAP7's scan flops have none. The synchronizers are bypassed by
  ``test_mode``.
- Every clock-gate enable is ORed with the synchronized reset, so gated registers see their reset.
- The ring crossing is a four-phase handshake through two-flop synchronizers, with address and data held
  by the sender while the request is high. Those registers have no reset, so a reset near their loading
  edge cannot change them under a raised request.

Budgets across the boundary
---------------------------

- First budget, against ``clk`` at the partition's mean register arrival: partition inputs 0.50 ns of input
  delay (max) and 0.05 ns (min), outputs 0.50 ns of output delay (max) and -0.03 ns (min, so the partition
  holds its outputs for 30 ps). The north instance's extra wire, about 130 um on M7, costs about 60 ps.
- The partition keeps its port registers next to their pins and its insertion delay under 250 ps. The
  top's tree clocks each partition pin early by that delay, so the partition's registers line up with the
  band's within 30 ps, and the top repairs hold in the band.
- Hold side: at FF a clock-to-output of 34 to 50 ps meets 30 ps of alignment, 8 ps of uncertainty and
  about 23 ps of OCV on unshared branches. The 0.05 ns minimum input delay and the -0.03 ns minimum output
  delay cover it.
- One constraint set serves all four instances. After the first flat run with extracted parasitics it is
  rebudgeted once and closed again.
- Ring paths between partitions are ``ring_clk`` paths of 4 ns. Ring ports at the partition get 1.6 ns,
  as at the block.
- SLVT stays at or below 32% of the cells in each partition and in the top. The loop cells, about 3,600 a
  partition, are the first claim on it.

Rebudget from the flat run
~~~~~~~~~~~~~~~~~~~~~~~~~~

We rebudget once, from flat-timing-2: both levels extracted at sign-off, the top after its ECO
(top-signoff-5), the partition as signed off. The port measurements come from the same top with its SPEF
at SS and FF. One set still serves all four instances, and every figure is taken at the worst instance.

Electrical budget. The first budget gave every output 5 fF and every input a BUFx2 with no wire. In the
top the north pair's ports run about 110 um over the south pair, so we give each group the wire that its
worst instance has.

.. list-table:: Port loads and drivers
   :header-rows: 1

   * - group
     - measured at SS, worst instance
     - budget
   * - ``rsp_*`` (out)
     - 33.4 fF, ``u_part2``
     - 34 fF load
   * - ``init_done`` (out)
     - 31.7 fF, ``u_part3``
     - 32 fF load
   * - ``ring_out_*`` (out)
     - 29.7 fF, ``u_part2``
     - 30 fF load
   * - ``scan_out*`` (out)
     - 11.8 fF, ``u_part0``
     - 12 fF load
   * - ``req_*`` (in)
     - 54.5 fF of wire, 507 ps, ``u_part3``
     - BUFx4f and 55 fF
   * - ``frame_pos``, ``frame_long``, ``stream_pos`` (in)
     - 77.4 fF of wire, one net to all four, 397 ps
     - BUFx4f and 78 fF
   * - ``fb_*`` (in)
     - 28.8 fF of wire, 358 ps, ``u_part2``
     - BUFx4f and 29 fF
   * - ``ring_in_*`` (in)
     - 28.7 fF of wire, 224 ps, ``u_part3``
     - BUFx2 and 29 fF
   * - ``scan_in*``, ``scan_en``, ``test_mode`` (in)
     - 25.8 fF of wire, 254 ps, ``u_part3``
     - BUFx2 and 26 fF
   * - ``rst_n``, ``ring_rst_n`` (in)
     - 21.4 fF of wire, 189 ps, ``u_part3``
     - BUFx2 and 22 fF

- An input's load is the top's wire ahead of the pin, and its driving cell the one the top puts at the
  start of that wire. A BUFx4f gives 143 ps into 55 fF and 201 ps into 78 fF at SS, inside the top's
  repair target of 256 ps. The 507, 397 and 358 ps measured are the top's slew misses, which it removes.
- The partition sizes its port drivers for the loads above, so the top no longer needs a buffer at each
  north pin to make up for a 5 fF output.
- The top later put a buffer in the row channel below each north pin all the same, since the long wire's
  resistance, which these lumped loads leave out, took 14 north inputs past 256 ps
  (``runs/top_route_6.rst``).

Clock ports. The top's tree delivers ``clk`` at the partition pins with a transition of 31.5 to 39.0 ps at
SS and 22.9 to 32.8 ps at FF, and ``ring_clk`` with 22.4 to 33.0 ps at SS. A BUFx6f with 7 fF of wire
gives about 40 ps at SS, so both clock ports get that driver and load in place of the BUFx2. The timing
views are written without driving cells, since ``write_timing_model`` would count the driver into every
arc. The pin arrival, 219 to 286 ps at SS and 135 to 172 ps at FF, is common to every path inside the
partition and to the reference of its port budgets, so it changes no slack there. The top balances its tree
to the views' insertion delay instead.

Delays. For each group, the budget slack moves to the worst instance's flat slack less a margin for the
second run: 25 ps for setup at SS and 10 ps for hold at FF, mode ``func``. The delay then moves by the
difference.

.. list-table:: Delays, mode ``func`` (ps)
   :header-rows: 1

   * - group
     - budget slack, first budget
     - worst flat slack
     - max delay
     - budget slack, hold
     - worst flat hold
     - min delay
   * - requests (in)
     - 198.9
     - 299.6 ``u_part3``
     - 500 to 425
     - 60.0
     - 20.2 ``u_part0``
     - 50 to 0
   * - frame position (in)
     - 253.3
     - 265.2 ``u_part3``
     - 500 to 515
     - 66.2
     - 72.4 ``u_part1``
     - 50 to 45
   * - feedback (in)
     - 235.3
     - 446.0 ``u_part3``
     - 500 to 315
     - 62.8
     - 16.3 ``u_part1``
     - 50 to -7
   * - test inputs
     - 262.6
     - 110.9 ``u_part3``
     - 500 to 675
     - 18.2
     - 25.1 ``u_part0``
     - 50 to 46
   * - responses (out)
     - 299.3
     - 103.4 ``u_part3``
     - 500 to 720
     - 22.6
     - 70.9 ``u_part0``
     - -30 to 8
   * - status (out)
     - 315.2
     - 491.8 ``u_part2``
     - 500 to 350
     - 38.5
     - 89.3 ``u_part0``
     - -30 to 10
   * - test outputs
     - 318.2
     - 149.5 ``u_part2``
     - 500 to 695
     - 30.6
     - 89.0 ``u_part0``
     - -30 to 18
   * - ring inputs
     - 2242.1
     - 3606.8
     - 1600 kept
     - 13.8
     - 14.6 ``u_part0``
     - 0 to -10
   * - ring outputs
     - 2243.5
     - 3606.8
     - 1600 kept
     - 43.0
     - 74.3 ``u_part1``
     - 0 to 18

- Ring ports keep their 1.6 ns, the block's own ring budget, since the ring has seconds of margin at 4 ns
  either way. ``scan_in[3]`` and ``scan_out[3]`` stay with the ring ports, at the lower of the two minimums.
- Mode ``shift`` keeps its budget of 4 ns and a 0 ps minimum. The flow repairs hold with mode ``func``
  alone, so there every minimum delay is capped at 0.
- The tightest moves are the responses (221 ps less setup slack in the budget), the test ports (about
  180 ps) and the feedback and request hold (57 and 50 ps). The partition met each of them already with the
  first budget's implementation, by the margins above.
- In the first flat runs the one miss of the whole block, -0.1 ps hold at FF, lies on the top's
  ``ring_out_valid``, not inside a partition. Flat, the mean ``ring_clk`` arrival counts the partitions'
  ring registers and falls 40 ps later at FF than the top's own (140.6 against 100.4 ps), so the top's flow
  repairs the ring outputs' hold against 45 ps more. Sign-off keeps the 0 ps budget.

Boundary assumptions
~~~~~~~~~~~~~~~~~~~~

The partition closed against two things that its constraint set states only for itself: the transition at
each input pin, and where the top's registers stand in time against its own. Release 1.1 hands both to the
top in a form that the top's tools act on.

Input transition. The partition's setup and hold figures in its timing views are scalars, taken at the
transition that each input's SDC driver gives into its SDC load. The abstract stage measures that
transition at each corner, takes the smallest of each group of ports that share a driver and a load, and
writes it as ``max_transition`` on each input pin of the view of that corner, at most the 320 ps limit.
The same figures, with the registers' mean clock latency, go into a boundary file beside each view.

.. list-table:: Input transition limits of ``mf_partition`` (ps)
   :header-rows: 1

   * - group
     - driver, load
     - SS
     - TT
     - FF
   * - ``req_*``
     - BUFx4f, 55 fF
     - 213.0
     - 132.6
     - 90.6
   * - ``frame_pos``, ``frame_long``, ``stream_pos``
     - BUFx4f, 78 fF
     - 299.8
     - 186.5
     - 127.3
   * - ``fb_*``
     - BUFx4f, 29 fF
     - 108.4
     - 67.5
     - 46.6
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - BUFx2, 26 fF
     - 202.9
     - 125.6
     - 85.4
   * - ``ring_in_*``
     - BUFx2, 29 fF
     - 225.0
     - 139.3
     - 94.7
   * - ``rst_n``, ``ring_rst_n``
     - BUFx2, 22 fF
     - 173.0
     - 107.1
     - 72.9
   * - ``part_id``
     - BUFx2
     - 12.2
     - 8.0
     - 5.9
   * - ``clk``
     - BUFx6f, 7 fF
     - 46.9
     - 30.5
     - 21.9
   * - ``ring_clk``
     - BUFx6f, 7 fF
     - 31.7
     - 20.4
     - 14.7

Clock arrival. Each port budget counts from the mean clock arrival at the partition's own registers, and
assumes the top's registers at that arrival too. We measure the offset as the mean arrival at the
partition's registers less the mean arrival at the top's own registers, at FF. If the partition's
registers stand later by an offset, every input loses that much hold slack against its budget and every
output gains it, and the other way round. So the offset may range from minus the smallest output budget
slack to the smallest input budget slack, in either mode. The budget's hold slack at FF
(flat-timing-4, budget columns):

.. list-table:: Clock-arrival window at FF (ps)
   :header-rows: 1

   * - clock
     - smallest input budget slack
     - smallest output budget slack
     - window, partition minus top
   * - ``clk``
     - 12.3, feedback, ``func``
     - 50.7, responses, ``shift``
     - -50.7 to +12.3
   * - ``ring_clk``
     - 25.0, ring inputs, ``func``
     - 68.3, ring outputs, ``shift``
     - -68.3 to +25.0

The partition's mean register latency from its pin, which turns a pin arrival into the offset, is 132.7 ps
for ``clk`` and 38.8 ps for ``ring_clk`` at FF (210.4 and 62.9 ps at SS) in release 1.3, from the boundary
files (131.0, 38.6, 207.7 and 62.7 ps in releases 1.1 and 1.2).

The window keeps each boundary path's flat hold slack at or above zero if the top's own paths are as short
as the budget's minimum delays assume. It does not make the flat slack as large as the budget slack: that
also needs the top's paths to the pins to be at least as slow as those minimum delays.

Verification
------------

- The interface specification and a reference model (``model/``) come first. The model is exact at the
  slot level, so the bench compares every record.
- Two Murphi models run by ``make model``: the sub-bank slot pipeline with F1 and F2, and the ring node's
  crossing and frame handling with a reset on either side.
- The self-checking bench of ``bosten_mf`` (``tb/``) is written from the specification by an engineer
  who did not write the RTL. Its workload run measures ``bytes_per_cycle``, ``latency_cycles`` and
  ``latency_spread_cycles``. The partition is tested where it stands, by that bench.
- ``signoff`` is configured in ``signoff/`` for ``mf_partition`` and ``bosten_mf``. Own scripts cover the
  scan shift through every chain, a four-state reset simulation in Icarus, flat timing across the
  hierarchy with the budget report per port group and instance, the SLVT share, utilization, skew and
  insertion delay, and the sum of the two levels' IR drop.
- Flat timing reads the top's hand-off SDC, so that the block's own ports count from the top's registers
  as in the top's sign-off, where the partitions are blocks. The port report gives each partition input's
  margin to its ``max_transition`` and each partition's clock offset against the window.

RTL freeze
----------

The RTL was frozen at commit ``90b21bf``. The first full pass took both levels through routing, GDS and a
whole sign-off run, and what it found lay in the abstract, the constraints, the power grid and the flow:
it called for no change to the RTL (``runs/top_route_2.rst``, ``runs/top_route_3.rst``). Release 1.3
makes the one change after the freeze, the kept count of a feedback update that release 1.2 had made as
an ECO, with design-review row E1 as its reason.

- A later RTL change needs a reason from a report, a review or a failing test, and a run record that
  names it.
- The rebudget of the port constraints, which the first flat run opens (``runs/flat_timing_1.rst``), does
  not touch the RTL.
