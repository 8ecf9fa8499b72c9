Design review
=============

The plan was reviewed before any design work by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the boundary and the corners, the clock and power plans, and
the design's own hazards. A second reading of the plan added cases C1 and C2. Each row names the test or
run that covers it, and its state at release 1.1 (commit ``ea78a04``). Release 1.1 changed no RTL and
no partition layout, so the bench and model results of release 1.0 stand for it too.

- Bench runs are those of the sign-off's bench check, run in top-signoff-11 and clean-signoff-4 on the
  RTL (11 runs, all passing) and, through ``gatesim``, on both levels' netlists.
- The Murphi models are not part of ``make signoff``. ``make model`` ran on commit ``9e63912`` in the
  project's checkout: both models hold, and both planted faults are found.
- Layout figures are from top-signoff-11 and partition-signoff-3, which clean-signoff-4 rebuilt.

Release 1.2 changed the feedback update (row E1) as an ECO on release 1.1's routed partition, and judged
it on a patched copy of the sources in partition-signoff-eco1-5. Release 1.3 carries that change in the
sources themselves (``rtl/``, ``model/``, ``tb/``, ``murphi/``). It is the one RTL change after the freeze,
and row E1, the review of release 1.2's change, is its reason. On the sources of release 1.3 row E1 is
judged by these runs:

- sources-bench-1 and sources-partition-1, the sign-off's bench check of both levels on the RTL with the
  run ``counts`` among its 12 runs, all passing, and the partition's two planted mutants of the kept count
  caught.
- sources-mutants-1 (``make feedback-mutants``), the seven mutants of the kept count, each caught by the
  runs ``counts`` and ``feedback``.
- sources-model-1 (``make model``), the Murphi slot model with the rule.

The bench has not been run on netlists of these sources (``gatesim``).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 20 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - A zero-filled extent hits one bucket on every beat. With feedback pending at every reserved slot, the
       old slot order gave the slot to feedback, the other rows were never scrubbed, and after 64 KB their
       ways aliased back to live.
     - serious
     - ``req_maint`` marks the reserved slot and the scrubber owns it. Feedback takes only the other free
       slots.
     - bench run ``feedback``: a 64 KB zero run with feedback every cycle, after which no way from before
       the run is returned
     - passes
   * - R2
     - The frame bound was applied after the best-two choice, so old-frame ways with high counts displaced
       in-frame candidates and the insert evicted the in-frame way.
     - serious
     - The frame bound is part of liveness in the sub-bank (``frame_pos``, ``frame_long``). Old-frame ways
       are dead, never returned and evicted first.
     - bench run ``frames``: back-to-back similar 4 KB frames, in-frame candidates at the model's distances
     - passes
   * - R3
     - The platform's macro model has one address, ORs writes and lacks the Liberty pin names, so the loop
       cannot run on it and the netlist bench cannot elaborate.
     - serious
     - Our own model of ``fakeregfile_128x64`` with the Liberty pins, separate ports and masked overwrite,
       returning all ones on a same-row read and write.
     - the bench on RTL and netlists with that model, and planted faults that disable F1 or F2 and fail
       the bench
     - passes, both faults caught
   * - R4
     - The first loop (read, forward, tag and window compare, victim, shift-insert, write pins) came to
       about 965 ps with SLVT cells and 1,250 ps with RVT.
     - serious
     - The loop ends at F1, the macro is written from F1 a cycle later with F2 forwarding, and the tag
       compare and best two work on a registered copy. New budget about 860 ps.
     - placed timing of ``mf_partition`` at SS with the loop paths reported
     - loop +124 ps at placement; the routed partition signs off at +39.3 ps setup (partition-signoff-2)
   * - R5
     - The ring had no flow control: a second command to a held node was lost or overwrote the held one,
       and a host sending every cycle left no room for a response.
     - serious
     - A node takes its command off the ring, answers in the first idle words, and answers busy without
       acting while an access is held. One command outstanding per node.
     - Murphi model of the ring node, bench run ``ring`` (back-to-back commands to one node and to every
       node)
     - passes
   * - R6
     - A port could complete a transfer at the first edge of a reset, while the logic behind it was reset.
     - serious
     - The synchronized assertion lowers the handshake outputs, and the logic is reset two cycles later
       (see C2).
     - bench run ``resets``: each reset falling at several points in a cycle during traffic
     - passes
   * - R7
     - Six ways need three macros a sub-bank, and a stack of three is taller than the partition.
     - serious
     - The sizing choice is between 3 and 4 ways. The RTL stays parameterized from 2 to 6.
     - the sizing table of the first synthesis in the run table
     - done, 4 ways
   * - R8
     - No hold budget across the boundary: at FF about 300 south-pair paths missed hold by up to 25 ps.
     - minor
     - 0.05 ns minimum input delay, -0.03 ns minimum output delay, hold repaired in the band.
     - flat hold timing at FF per port group and instance
     - closed: rebudgeted once from flat-timing-2; in flat-timing-5, on the release 1.1 layouts, every
       port group of every instance has hold slack at FF, the tightest 14.9 ps, and the whole block +1.8 ps.
       Output groups still read more slack in the budget than flat (``runs/rebudget.rst``, section
       Release 1.1)
   * - R9
     - ``stream_pos`` leads a lookup by up to 20 bytes, so a scrub could clear a way that the next lookup
       should return.
     - minor
     - The scrubber clears only ways more than 16,383 + 64 bytes behind ``stream_pos``.
     - bench run ``frames``: a candidate near distance 16,380 across a reserved slot
     - passes
   * - R10
     - A clock-gated feedback queue got no clock during reset, so pending updates survived a core reset.
     - minor
     - Every clock-gate enable is ORed with the synchronized reset.
     - four-state reset simulation, bench run ``resets`` with feedback pending
     - passes
   * - R11
     - A row written between the mask writes turned a double-bit test into a corrected single error.
     - minor
     - A separate arm bit, written last and cleared by the row that it corrupts.
     - bench run ``ecc``
     - passes
   * - R12
     - M6 runs east to west, so its reserved third cannot carry north-south buses.
     - minor
     - The crossing is budgeted on M7 alone, and the reserved M6 tracks carry jogs.
     - global route of the top with no overflow
     - passes: top-route-7 routes globally without overflow, M7 at 11.5%, with the north pair's long nets
       over the south pair on M7 and the M6 stripes used for jogs (``runs/top_route_6.rst``)
   * - R13
     - The listed units may need about half the estimated 22,000 cells a partition.
     - minor
     - Cells are counted per unit at the first synthesis and the planned size corrected, never padded.
     - the first synthesis's cell table
     - done, 14,817 cells at 4 ways
   * - R14
     - The macro Liberty's clock energy gives about 5.4 mW a macro, over twice the 2.5 mW of the IR plan.
     - minor
     - Power and IR runs charge 2.5 mW a macro and report the Liberty figure beside it.
     - the IR run record
     - closed: sign-off charges 2.5 mW a macro on a copy of the Liberty without its power; partition
       0.51% (0.47% with the Liberty figure), top 1.30% (top-signoff-10; 2.23% with the Liberty figure in
       top-signoff-5), 1.81% in all (``make ir-sum``)
   * - C1
     - Two nodes with a read outstanding each see one idle word at the same time. Each inserts its first
       response word, and one node's second word meets the other's first, so a word is lost or the frames
       interleave.
     - serious
     - Each node passes words through a delay line of two stages ahead of its output register and inserts
       a response only when both stages are idle, replacing exactly those two words.
     - Murphi model of the ring node with two nodes, bench run ``ring`` with two reads answered at once
     - passes
   * - C2
     - A reset that falls asynchronously and is used as synchronous data races a capture edge: the ring's
       request flop loads 1 while its address loads 0, and the running core writes register 0. A
       handshake output gated by the raw reset still reaches the DMA as ready within its output delay.
     - serious
     - Each reset is synchronized on assertion too. The handshake outputs fall at the synchronized
       assertion, the logic is reset two cycles later, and the ring crossing's address and data registers
       have no reset.
     - bench run ``resets``, Murphi model of the ring node, four-state reset simulation
     - passes
   * - E1
     - Release 1.2 makes an update keep the larger count, which puts a compare of the stored count into the
       read-modify-write loop. Case: a lookup of row r in slot n and an update of row r in slot n+1. The
       update's row is F1, the lookup's result, not yet written: its matching way has moved one index down
       by the insert, and its count is the one that the lookup left. A compare taken from the register
       file's read data, ahead of the forward mux, would read the row before slot n, so a stale count
       could win, and the wrong way's count could be compared.
     - serious
     - The compare reads ``row``, the forward mux's output, the same row that the liveness and the
       shift-insert of the slot read, so it sees slot n's effect. An update two slots behind reads F2 in
       the same way. The kept count sits at F1's input, after the loop's result. Release 1.2's ECO built
       it from the D inputs of the row copy (``copy_count``), which carry that same row.
     - bench run ``counts`` (cases e, an update one and two slots after a lookup of the same row, and f,
       an update to a way that the next lookup evicts); the mutant that compares against the read data
       (``tests/faults/feedback/macro_row.patch``) fails it; the Murphi slot model with the rule
     - passes on the sources of release 1.3 (sources-bench-1, sources-partition-1, sources-mutants-1,
       sources-model-1); ``counts`` fails on release 1.1's RTL
