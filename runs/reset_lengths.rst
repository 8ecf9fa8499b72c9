Reset lengths and ring access around a core reset
=================================================

The interface specification's section Resets gave ``ring_rst_n`` 8 cycles of ``ring_clk`` and the power-up
reset "both lengths", and said that commands arriving during a core reset are answered error while
register accesses work normally during the clear. Three cases with clocks away from nominal break those
words without breaking the design, so we changed the words and left the RTL as released. Release 1.3's
RTL, constraints, flow, benches and layouts are unchanged.

We checked each case with a probe bench around one partition node: ``mf_ring_node`` with both
``mf_reset_sync`` instances and ``mf_part_regs``, from ``rtl/`` at release 1.3, in Verilator 5.046 with
``--x-initial unique``. The probe counts the register accesses that reach ``mf_part_regs`` with its logic
out of reset and reads the responses on ``ring_out``. It was run from a scratch folder and is not part of
the repository, since the change is to the documents only, so ``make`` does not repeat these figures.

Ring reset with a slow clk
--------------------------

The ring reset clears the four-phase request at once, but the request synchronizer and the acknowledge
on the ``clk`` side have no reset. With ``clk`` slow, the abandoned access's handshake is still open when
the host's next command raises the request again. The next command is then performed twice, or answered
done with the abandoned access's status and data and not performed.

Run reset-probe-1: a write of ``SCRATCH``, a ring reset at one of 80 instants spread over the six ``clk``
cycles that follow, and the next command (a write of ``SCRATCH`` or a read of ``IDENT``) at the 8th ring
edge after the release. ``ring_clk`` at 250 MHz, 16 ``clk`` phases, 2,560 trials a period::

   FAIL clk 40.0 ns step 5 reset held 32.0 ns: next write performed 2 times
   FAIL clk 40.0 ns step 6 reset held 32.0 ns: next read performed 2 times

Over the failing periods (28 to 800 ns) the next command was performed twice in 1,967 trials and was not
performed in 599, 301 of them reads of ``IDENT`` answered done with data ``0000``.

.. table:: Failing trials of 2,560, by ``clk`` period and reset length

   ==============  ======================  ==========================  ==========================
   ``clk`` (ns)    8 ``ring_clk`` cycles   and 3 ``clk`` cycles        and 4 ``clk`` cycles
   ==============  ======================  ==========================  ==========================
   1 to 27 (12)    0                       0                           0
   28              48                      0                           0
   30              165                     0                           0
   40              385                     0                           0
   60              459                     0                           0
   100             288                     0                           0
   200             128                     0                           0
   800             32                      0                           0
   ==============  ======================  ==========================  ==========================

The periods run were 1, 2, 4, 8, 12, 16, 20, 22, 24, 25, 26, 27, 28, 30, 35, 40, 50, 60, 80, 100, 200, 400
and 800 ns. Those left out of the table (35, 50, 80 and 400 ns) failed 320, 373, 304 and 64 trials with 8
ring cycles and none with the longer resets.
The minimum length is now 8 cycles of ``ring_clk`` and 4 cycles of ``clk``.

Power-up with a slower ring_clk
-------------------------------

``mf_ring_node`` holds its core side back for 5 ``clk`` cycles after its reset, sized against a ring reset
that reaches the ring logic within about 20 ns at 250 MHz. With a slower ``ring_clk`` the node's request,
random at power-up, is still high when the core side becomes ready, and the core side performs an access
to a random address.

Run reset-probe-2: both resets low from time zero, ``clk`` at 1 GHz, no ring traffic, a random start state
per seed. Before, ``rst_n`` rises after 16 ``clk`` cycles and ``ring_rst_n`` after 8 ``ring_clk``
cycles. After, ``rst_n`` is also held for 8 ``ring_clk`` cycles, and one of the two resets, chosen at
random, is held up to 4 ``ring_clk`` cycles longer::

   FAIL seed 5: 1 accesses after the core reset, ...

.. table:: Start states with an access after the core reset

   ==================  ==================  ==============================
   ``ring_clk`` (ns)   before (of 400)     after (of 300)
   ==================  ==================  ==============================
   4                   0                   0
   6                   6                   0
   8                   6                   0
   9 to 40                                 0 at each period
   ==================  ==================  ==============================

The row "both" now reads 16 cycles of ``clk`` and 8 cycles of ``ring_clk`` each.

Register commands around a core reset
-------------------------------------

The core side answers error for every request that it sees in the 5 cycles after its logic leaves reset,
which are the first cycles of the clear. A write that the node takes in the first cycles after ``rst_n``
rises is answered error and not performed, where the old words asked for done.

Run reset-probe-3: a core reset of 16 cycles, ``ring_clk`` at 250 MHz, a write of ``SCRATCH`` sent every
quarter ring cycle from 8 ring cycles before the fall to 14 ``clk`` cycles after the rise, 16 seeds a
period. Edges are counted from the ``rst_n`` edge to the ring edge at which the node takes the command.

.. table:: Edges of ``clk`` from the reset edge to the take

   ==============  =====================  =====================  =====================  ==================
   ``clk`` (ns)    first error after the  last error after the   first done after the   against the new
                   fall                   rise                   rise                   words
   ==============  =====================  =====================  =====================  ==================
   1               3rd                    3rd                    7th                    0 of 1,024
   2               3rd                    3rd                    5th                    0 of 1,472
   4 to 30, 60     2nd                    4th                    5th                    0 at each period
   40, 100         1st                    4th                    4th                    0 at each period
   ==============  =====================  =====================  =====================  ==================

At every period some writes taken after the rise were answered error (66 of 1,024 trials at 1 ns, 1,524
of 10,624 at 21 ns), so the old words fail even at nominal clocks, within 3 ns of the rise. With the
check moved from the 8th to the 4th edge after the rise the probe fails (``answered error from the 8th
edge after the rise`` at 16 ns), which shows the check firing.

Words before and after
----------------------

.. list-table::
   :header-rows: 1

   * - place
     - before
     - after
   * - Resets, ``ring_rst_n``
     - 8 cycles of ``ring_clk``
     - 8 cycles of ``ring_clk`` and 4 cycles of ``clk``
   * - Resets, both
     - both lengths
     - 16 cycles of ``clk`` and 8 cycles of ``ring_clk`` each
   * - Resets, ``rst_n``, first access
     - a beat or feedback word
     - also a register command taken from the 8th ``clk`` edge after the rise
   * - Core reset alone
     - commands arriving during the reset answered error, accesses normal during the clear
     - error from the 4th edge after the fall to the rise, either outcome for 8 cycles after the rise,
       normal from the 8th cycle
   * - Registers
     - nothing on unlisted bits
     - unlisted bits read 0, writing them has no effect
   * - Flow control and latency
     - earlier rows left, ``m_axis_tready`` high
     - earlier rows left by edge a+14, ``m_axis_tready`` high at edge a+15
   * - Node operation
     - two consecutive idle words
     - two consecutive idle words not directly behind a header word
   * - integration notes, Pin map
     - pin groups only
     - the partition's request and response timing, ``frame_pos``, ``frame_long``, the limit L,
       ``stream_pos`` and ``init_done``

Not checked
-----------

- The probe holds one partition node. The top node uses the same ``mf_ring_node`` with ``mf_top_regs``
  and was not probed. The probe is sampled, not a proof.
- The words on unlisted bits and on response insertion were read against ``mf_part_regs``,
  ``mf_top_regs`` and ``mf_ring_node`` (``slots_free``), not simulated here. The latency and partition
  port words were not checked here.
- The block bench is unchanged. Its power-up releases ``rst_n`` after 16 ``clk`` cycles (16 ns), under
  the new 8 ``ring_clk`` cycles, and its ring resets with ``clk`` ten times slower last 3.2 ``clk``
  cycles, under the new 4. Both pass and test shorter resets than the specification now asks for. No
  bench test holds a reset at exactly the new lengths with ``clk`` or ``ring_clk`` slowed.
- The comment above the core-side guard in ``mf_ring_node`` sizes the guard against a power-up core reset
  that ends before the ring reset clears the request. With the new row "both" that no longer holds at
  minimum length. The RTL was left as released.
