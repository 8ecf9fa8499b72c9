Surviving mutants
=================

``signoff run signoff/<level>.toml --only mutants`` draws 30 mutants over all modules and 20 more in control
logic, and runs every bench run of the level's design on each (eleven at release 1.1, twelve from release
1.3). Both levels meet the bars of 85% and 70%. Every survivor was
worked through against the interface specification: two now fail a sharper check, and eight change nothing
that the ports can show under legal inputs.

.. table:: Mutant draws

   ============  ================  ===========  ================  ===========
   draw          all, before       all, after   control, before   control, after
   ============  ================  ===========  ================  ===========
   bosten_mf     28 of 30          29 of 30     17 of 20          17 of 20
   mf_partition  29 of 31          29 of 31     16 of 20          17 of 20
   ============  ================  ===========  ================  ===========

The partition's draw sets one mutant aside by the tool's rule (a change to a macro's idle pins only).

Now caught
----------

- bosten_mf 17, ``rst_n`` inverted in the ``test_mode`` branch of a partition's ring reset synchronizer.
  The ``resets`` run now has a test-mode phase with traffic, a core reset and a ring reset, and checks the
  registers' reset values before and after.
- mf_partition 93, the ring reset synchronizer's second delay flop stuck at 1, so the ring logic is never
  reset while its output is still gated. At 1.0 GHz every access finishes inside a minimum ring reset and its
  answer is dropped at the gated output, so nothing shows. The ``crossings`` run now repeats its ring-reset
  sweep on each partition node with ``clk`` at 10 ns, where an access outlasts the reset and the mutant
  answers after it.

Not reachable at the ports
--------------------------

- bosten_mf 26, ``in_pos[1]`` stuck at 0 in the frame offset. Without ``frame_long`` the offset of a lookup
  is 3 to 16,383, and lowering it by 2 changes the frame bound only at exactly 16,383, where both branches
  give the same lower bound and wrap. An exhaustive comparison over offsets 3 to 16,383 at every position
  found no difference.
- bosten_mf 90, 102 and 104, clock-gate enables of the forward and request registers held open or without
  their reset term. Those registers have no reset and are read only under flags that are reset and set at
  edges where the gate is open in both designs. Proved equal by induction (depth 4) on a scratch model of the
  sub-bank with the macro cut out.
- mf_partition 109, ``loop_scrub`` without its reset. In reset it follows ``sel_scrub``, which is reset, so it
  is 0 from the second reset edge. Proved equal by induction (depth 6).
- mf_partition 99 and 106, the feedback queue's head pointer without its reset and an entry's gate without
  its reset term. The occupancy is reset, and the queue behaves the same with the head inverted and its two
  entries swapped. Proved equal at the queue level.
- mf_partition 28, ``live[1]`` stuck at 0 where a feedback update picks the lowest matching way. It differs
  only when two valid ways of a row hold the same 16-bit position. The scrub clears a way at most 49,215
  bytes after its insert, before any later insert can reach the same position, so the rule has no reachable
  case. This rests on the argument alone; no proof was run.

The proofs ran on scratch models outside the repository and are not part of any check. Each was seen to fail
on a deliberately broken variant.

Release 1.3 sources
-------------------

Release 1.2's kept count, where a feedback update keeps the larger count (the interface specification,
section Feedback), was a patch on a copy of the sources. In release 1.3 it is part of ``rtl/``, ``model/``,
``tb/`` and ``murphi/``, and the run ``counts`` is one of the bench runs of both designs, twelve in all.
The checks that judged the patched copy now read the checkout:

- The two planted mutants of the kept count are faults of the partition's configuration
  (``tests/faults/feedback/no_compare.patch``, ``macro_row.patch``).
- The seven mutants of the kept count in ``tests/faults/feedback`` run through ``make feedback-mutants``
  (``scripts/feedback_mutants.sh``). Each must fail the run ``counts`` or ``feedback``, and the unchanged
  checkout must pass both.
- ``make bench`` includes ``counts``, and ``make model`` runs the slot model with the rule.

We ran these on the working tree with the change applied, each into a folder of its own:

.. code-block:: sh

   signoff run signoff/bosten_mf.toml --only lock,design,bench,mutants,coverage -j 6  # sources-bench-1
   signoff run signoff/mf_partition.toml --only lock,design,bench,faults -j 4  # sources-partition-1
   signoff run signoff/mf_partition.toml --only mutants -j 4  # sources-partition-mutants-1
   make bench  # sources-make-bench-1
   make feedback-mutants  # sources-mutants-1
   make model  # sources-model-1

The sign-off runs end in SIGNOFF PARTIAL, as ``--only`` makes them, with every check that ran passing::

   PASS  bench        16 of 16 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 251 s
   SIGNOFF PARTIAL bosten_mf (not signed off): 5 passed; not run: gatesim, ...

   PASS  faults       2 of 2 items passed, 136 s
   SIGNOFF PARTIAL mf_partition (not signed off): 4 passed; not run: coverage, mutants, ...

``make bench`` passed its twelve runs, with 4.000 bytes per cycle, a latency of 14 cycles and a spread of
0 in ``workload``. Both planted faults fail the run ``workload`` first (``macro_row`` with 51 mismatches,
``no_compare`` with 6). ``make feedback-mutants`` catches all seven, each failing both runs::

   any_slot     CAUGHT   counts:FAIL feedback:FAIL
   less_than    CAUGHT   counts:FAIL feedback:FAIL
   macro_row    CAUGHT   counts:FAIL feedback:FAIL
   no_compare   CAUGHT   counts:FAIL feedback:FAIL
   row_bits     CAUGHT   counts:FAIL feedback:FAIL
   way_before   CAUGHT   counts:FAIL feedback:FAIL
   word_bits    CAUGHT   counts:FAIL feedback:FAIL

.. table:: Patched copy against the sources

   ==================================  =================================  ==============================
   figure                              release 1.2, patched copy          release 1.3 sources
   ==================================  =================================  ==============================
   bench runs passing, top             12 of 12 (top-release-eco1-1)      12 of 12 (sources-bench-1)
   top lines and branches covered      609 of 609, 203 of 203             609 of 609, 203 of 203
   top mutants, all and control        29 of 30, 17 of 20                 29 of 30, 17 of 20
   partition mutants, all and control  29 of 30, 17 of 20                 29 of 30, 17 of 20
                                       (partition-release-eco1-1)         (sources-partition-mutants-1)
   partition planted faults caught     2 of 2 (partition-release-eco1-1)  2 of 2 (sources-partition-1)
   mutants of the kept count caught    7 of 7 (``make eco1-mutants``)     7 of 7 (sources-mutants-1)
   slot model states, no error         713,178 (``make model-eco1``)      713,178 (sources-model-1)
   ==================================  =================================  ==============================

Both levels draw the same mutants as the release runs of the patched copy, with the same verdicts. Only the
line numbers in ``mf_subbank.sv`` moved, and some mutants are now first caught by ``counts``. The
survivors are those argued above (top 26, 90, 102 and 104, partition 28, 99, 106 and 109), and the
partition again sets one mutant aside by the tool's rule and redraws it, which the tool now reports as
29 of 30 and the table above, from release 1.1, as 29 of 31.

We also gave ``scripts/feedback_mutants.sh`` two patches of our own, outside the repository: one that adds
only a comment to the kept count's line, reported ``SURVIVED counts:pass feedback:pass``, and one that no
longer applies, reported ``CANNOT RUN``. The script exited 1 on both.

Not run on these sources: the bench on netlists (``gatesim``), the partition's coverage check, and
``make ci``. ``make model`` took 9.6 s for the slot model against 8.9 s in release 1.2's record, with the
same states (``murphi/README.rst``).
