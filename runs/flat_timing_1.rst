Flat timing across the hierarchy, first run
===========================================

``make flat-timing`` on the sign-off outputs of both levels: the partition's (SIGNOFF PASS) and the top's of
``runs/top_route_3.rst``. Each level's extracted netlist and SPEF go into ``sta``, each of the four
instances with the partition's SPEF read under its path, clocks propagated, one mode and corner a session.
The budget column is the partition alone against its port budgets, each instance column the flat block
through that instance's ports of the group. Slack in ps. It took 3 min 45 s on one thread.

.. table:: Mode func, corner FF, hold

   ==============  ======  =======  =======  =======  =======
   group           budget  u_part0  u_part1  u_part2  u_part3
   ==============  ======  =======  =======  =======  =======
   requests        60.0    32.7     20.6     63.7     88.7
   frame_position  66.2    97.3     69.0     108.1    136.3
   feedback        62.8    53.6     16.6     21.6     29.7
   responses       22.6    60.3     97.5     105.0    81.8
   ring            13.8    41.8     46.8     93.4     77.9
   test            18.2    30.8     34.0     59.2     84.8
   status          38.5    78.4     117.0    153.8    105.8
   ==============  ======  =======  =======  =======  =======

.. table:: Mode func, corner SS, setup

   ==============  ======  =======  =======  =======  =======
   group           budget  u_part0  u_part1  u_part2  u_part3
   ==============  ======  =======  =======  =======  =======
   requests        198.9   551.6    543.7    398.1    323.8
   frame_position  253.3   385.3    388.2    355.3    271.5
   feedback        235.3   533.8    595.5    548.2    502.3
   responses       299.3   337.2    251.4    218.1    337.4
   ring            2242.1  3588.2   3653.0   3620.1   3628.2
   test            262.6   276.8    235.7    179.8    111.0
   status          315.2   608.2    537.4    506.9    564.6
   ==============  ======  =======  =======  =======  =======

.. table:: Worst slack of the whole block

   ======  ======  ===============  ==============  ===============  ==============
   mode    corner  partition setup  partition hold  flat setup       flat hold
   ======  ======  ===============  ==============  ===============  ==============
   func    FF      325.1            5.3             253.3            2.5
   func    SS      56.8             16.0            13.3             20.4
   shift   FF      587.0            9.1             690.9            -8.9
   shift   SS      263.9            34.9            430.9            -25.7
   ======  ======  ===============  ==============  ===============  ==============

Reading
-------

- Every path through a partition port has slack, in both modes and at both corners. The tightest are the
  feedback inputs of ``u_part1`` to ``u_part3`` and the requests of ``u_part1`` for hold at FF (16.6 to
  29.7 ps), against a budget reading of 60 ps or more. The flat paths through the ports are better than the
  budget almost everywhere, since the top's launching registers arrive later than the budget assumes.
- The whole block misses hold in mode shift only: that is the top's own ``rst_n`` path into its reset
  synchronizer, the same as the top's sign-off run (-29.2 ps there).
- The partition's own worst hold (5.3 ps at FF) stays inside the partition and is not made worse by flat
  timing here; the whole-block figure of 2.5 ps at FF is a top path.
- The plan's rebudget follows the second flat run, with this table as its before state.

FLAT TIMING FAIL, on the two negative whole-block figures above.

Second run, on the top after its ECO
------------------------------------

``make flat-timing`` again on the sign-off outputs of top-signoff-5 (``runs/top_route_4.rst``) and the
signed-off partition. The top's shift-mode miss on ``rst_n`` is gone. The one miss left lies inside a
partition::

   Startpoint: u_part3/g_subbank[1].u_subbank.loop_way[31]$_DFF_P_
   Endpoint: u_part3/g_subbank[1].u_subbank.rsp_dist1[10]$_DFF_P_
            -0.1   slack (VIOLATED)

.. table:: Worst slack of the whole block, both runs

   ======  ======  ================  ================  ================  ================
   mode    corner  flat setup,       flat hold,        flat setup,       flat hold,
                   top-route-3       top-route-3       after the ECO     after the ECO
   ======  ======  ================  ================  ================  ================
   func    FF      253.3             2.5               262.3             -0.1
   func    SS      13.3              20.4              20.5              16.2
   shift   FF      690.9             -8.9              684.1             -0.1
   shift   SS      430.9             -25.7             421.3             16.2
   ======  ======  ================  ================  ================  ================

The partition alone reads +5.3 ps on its worst hold path at FF. Timed flat, with ``clk`` coming from the
top's tree instead of the SDC's driving cell, the same kind of path inside ``u_part3`` reads 5.4 ps worse
and misses by 0.1 ps. The partition's hold margin (10 ps in its flow) does not cover that. A partition run
with a 20 ps margin stopped at the buffer limit (RSZ-0060, 3,548 hold buffers, most on scan inputs), so
the fix needs a margin on functional paths only, or a partition clock port driven as the top drives it.
Through the partition ports every group keeps slack in both modes, the tightest being the feedback
inputs of ``u_part1`` for hold at FF (16.3 ps).
