Spare cells
===========

From release 1.3 both levels carry spare cells, so that a later functional fix can be made in the metal
and via layers alone. This note gives the plan: the mix, the amount, where the islands sit, how the cells
are connected and held, and what a metal-only ECO has to do with them. The figures of each release are in
its run record and in the README.

Mix
---

Every island holds the same ten kinds of cell, in LVT, the flavour of the flops and of release 1.2's ECO
cells.

.. table:: Spare cell types

   =====  ==========================  ========  ===============================================
   type   cell                        um2       meant for
   =====  ==========================  ========  ===============================================
   INV    ``INVx1_ASAP7_75t_L``       0.044     polarity, an enable taken from a QN output
   AND2   ``AND2x2_ASAP7_75t_L``      0.087     qualifiers, the carry chain of a compare
   NAND2  ``NAND2x1_ASAP7_75t_L``     0.087     qualifiers, any function with INV
   NOR2   ``NOR2x1_ASAP7_75t_L``      0.087     an inverted OR, a clear term
   OR2    ``OR2x2_ASAP7_75t_L``       0.087     a set term, an extra condition
   XOR2   ``XOR2x1_ASAP7_75t_L``      0.175     a parity or syndrome bit in the SEC-DED path
   MAJ    ``MAJx2_ASAP7_75t_L``       0.131     the carry of a magnitude compare
   AO22   ``AO22x1_ASAP7_75t_L``      0.131     a two-way mux or select, such as a kept count bit
   BUF    ``BUFx2_ASAP7_75t_L``       0.073     a hold fix or a long new wire
   SDFH   ``SDFHx1_ASAP7_75t_L``      0.365     a new register, scan-capable
   =====  ==========================  ========  ===============================================

The first five after INV and the MAJ and AO22 cover what release 1.2's change used (an INV, 8 AND2,
4 NAND2, 8 MAJ and 12 AO22 a sub-bank). NOR2 and OR2 close the simple gates, XOR2 serves a fix in the
encoder or decoder, BUF a hold or slew repair, and SDFH a register. No spare is SLVT. A fix that needs
more speed than LVT gives takes an SLVT cell in a new base, not here.

Amount and islands
------------------

About 2% of each level's standard-cell area, in islands near the logic that a fix is likely to touch.
Each sub-bank has two islands, one at its read-modify-write loop and one at its F1 registers, which sit
about 38 um apart. Together they hold at least release 1.2's 33 cells a sub-bank, type for type.

.. table:: Islands of ``mf_partition`` (``flow/mf_partition/spares.csv``)

   ==================  ===================================  =====================================
   island              anchor registers                     spares
   ==================  ===================================  =====================================
   ``subbankK_loop``   ``g_subbank[K].u_subbank.loop_*``    45: INV 4, AND2 7, NAND2 4, NOR2 3,
                                                            OR2 3, XOR2 3, MAJ 7, AO22 7, BUF 4,
                                                            SDFH 3
   ``subbankK_f1``     ``g_subbank[K].u_subbank.f1_*``      40: INV 3, AND2 5, NAND2 4, NOR2 3,
                                                            OR2 3, XOR2 2, MAJ 5, AO22 9, BUF 3,
                                                            SDFH 3
   ``feedback``        ``fb_in_*``                          20: two of each type
   ``ring``            ``u_ring_node.*``                    20: two of each type, flops on
                                                            ``ring_clk``
   ==================  ===================================  =====================================

So a sub-bank has 85 spares (INV 7, AND2 12, NAND2 8, NOR2 6, OR2 6, XOR2 5, MAJ 12, AO22 16, BUF 7,
SDFH 6), and the partition 380 with 50 tie cells.

.. table:: Islands of ``bosten_mf`` (``flow/bosten_mf/spares.csv``)

   ==================  ==================================  =====================================
   island              anchor registers                    spares
   ==================  ==================================  =====================================
   ``crossbarK``       ``u_crossbar.*``, the K-th quarter  61: INV 5, AND2 8, NAND2 8, NOR2 5,
                       of them from west to east           OR2 5, XOR2 4, MAJ 6, AO22 9, BUF 6,
                                                           SDFH 5
   ``encoder``         ``u_record.write*``                 34: XOR2 10, AO22 4, three INV, AND2,
                                                           NAND2, BUF, two NOR2, OR2, MAJ, SDFH
   ``decoder``         ``u_cand_buffer.read*``             34: as ``encoder``
   ``output``          ``u_cand_buffer.m_axis*``           44: INV 4, AND2 5, NAND2 5, NOR2 4,
                                                           OR2 4, XOR2 3, MAJ 4, AO22 7, BUF 4,
                                                           SDFH 4
   ``stream``          ``u_stream_in.data*``,              32: as ``ring``, flops on ``clk``
                       ``u_stream_in.history*``
   ``ring``            ``u_ring_node.*``                   32: INV 3, AND2 4, NAND2 4, NOR2 3,
                                                           OR2 3, XOR2 3, MAJ 3, AO22 4, BUF 3,
                                                           SDFH 2, flops on ``ring_clk``
   ==================  ==================================  =====================================

That is 420 spares and 56 tie cells in the top. The ``stream`` island serves the stream input and the
hash lanes in the band's west quarter, which the crossbar's islands leave more than 70 um away.

The encoder island sits with the record's write registers, where ``u_encoder_low`` and ``u_encoder_high`` end.
The decoder island sits with the candidate buffer's read registers, between the register files and the
skid pair, and the output island with the ``m_axis`` registers.

Construction
------------

``flow/lib/spares.tcl`` runs after global placement, after the scan stitch, from each level's
``global_place.tcl``. For each island it takes the centroid of the anchor registers and lays the island's
cells in a few rows about twice as wide as tall around it, with four free sites after each cell. Cells go
on free sites only and are FIXED, so the legalizer moves the logic around them and no later step moves
them.

- Every input is tied low, through a ``TIELOx1_ASAP7_75t_L`` of the island that drives eight spares. Every
  output is left open.
- A flop's ``CLK`` is on the island's clock net (``clk``, or ``ring_clk`` in the ``ring`` islands) before
  the tree, so the tree builder takes it as a sink and balances it with its neighbours. ``D``, ``SE`` and
  ``SI`` are tied, ``QN`` is open, and the flop is in no scan chain.
- Gates, tie cells and tie nets are dont_touch from creation. A flop becomes dont_touch in the clock stage,
  right after the tree and its own edits, because the tree builder stops on a dont_touch sink (ODB-0370).
  Repair, the Vt ECO (``flow/lib/eco_vt.tcl`` skips dont_touch cells) and fill leave them as they are.

We clock the spare flops from the tree rather than tie their clocks. A tied clock would leave an
unclocked register in every timing run, and a flop taken into use would need a clock wire and a new skew
check. Hung on the tree, a used flop is already balanced. It costs the clock power of 28 flops in each
partition and 32 in the top. We keep them out of the scan chains, since a flop in a chain has a loaded
output and a chain through an unused flop would test nothing.

Using a spare
-------------

A metal-only ECO on this base takes spares from the island nearest the change, as the report below
shows.

- A gate: take its inputs off the tie net and onto the new signals, and connect its output. The tie net
  keeps its other loads. Clear dont_touch on the cells and nets that change, and on nothing else.
- A flop: connect ``D`` and ``QN`` (the cell has no Q, so the function takes the inversion). Its clock is
  the root of the level's tree. A register behind a clock gate needs its ``CLK`` moved to that gate's leaf
  net, and the skew and hold of its paths read again. To keep scan coverage, take ``SE`` to ``scan_en``
  and cut it into its clock's chain by ``SI`` and ``QN``, then update the chain order that
  ``make scan-shift`` reads. Otherwise it stays out of the chains, and the scan report lists it.
- The route then changes only the nets of the used spares and of the cells whose pins they take. It runs
  with the clock tree's non-default rules on, and ``make ndr-spacing`` with the released database as
  ``NDR_REFERENCE`` then shows whether a changed net passes a rule wire below the rule's spacing. Where
  the router tapers a rule wire onto a pin, the rule does not hold against the rails in the release
  itself (``runs/release_1_3.rst``, section Clock tree rule in the full route).

Check
-----

``make spare-report`` reads each level's routed database and lists the spares by type and island, with
their area share, and for each sub-bank (partition) or band section (top) the distance from the farthest
logic cell to the nearest spare of each type. It fails unless every spare of the plan is there with its
cell, every input is tied, every flop is clocked, every output is unloaded, all of them and their tie
nets are dont_touch and FIXED, none is SLVT, and none has moved since placement.
``make spare-report-fails`` shows it failing on a copy of the partition's database with one spare's
input left floating, one spare's dont_touch cleared and one tie cell moved by a site, each by name.
``make spare-power`` gives what the spares and tie cells draw at TT, and ``make spare-picture`` draws
the partition with its islands in magenta (``runs/mf_partition_spares.png``).
