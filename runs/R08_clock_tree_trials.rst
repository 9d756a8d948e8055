R08 Clock tree trials at the clock-tree stage
=============================================

R04's own clock tree check failed: register arrivals spread over about 100 ps at SS on
placement parasitics (451.5 to 554.0 ps) and 150 ps once extracted. Both trials start from
the R06 placement (flow of 3eee321 with the placement repair, the same placement that R07
routes) and run ``flow/cts.tcl`` with one change each, four threads, placement parasitics.
Figures are from ``checks/clock_tree.tcl`` with ``CLOCK_ESTIMATE=1`` and the stage log.

Where the spread comes from. The tree builder puts the 62 clock gates' clock pins on one
tree and the 31 free registers on a second one behind 13 delay buffers, and builds each
gate's branch on its own. Per gate, the registers' mean arrival ran from 473.5 ps (window
entry 0, 569 registers) to 537.4 ps (stale group 7, 64 registers), and inside one branch the
registers spread by up to 68 ps (the compute stage's 661 registers, 471.6 to 539.9 ps). On
the routed R04 database the branch nets one level above the leaves had up to 153 ps of slew
at TT at the leaf buffers' inputs: long wires inside the larger branches.

Trial A, clock buffers ahead of early gates (``runs/trials/R08_gate_balance.tcl``): each
gate whose branch arrived early got BUFx12 buffers ahead of its clock pin, counted at 20 ps
a buffer, towards the latest branch mean. One buffer added 29.7 ps on average, so branches
overshot.

Trial B, smaller leaf clusters: ``-sink_clustering_size 12 -sink_clustering_max_diameter 25
-distance_between_buffers 60`` in place of the flow's automatic clustering.

.. list-table::
   :header-rows: 1

   * - figure, SS
     - flow (R07's clock tree)
     - trial A
     - trial B
   * - branch means (ps)
     - 473.5 to 537.4
     - 523.2 to 568.1
     - not measured
   * - register arrivals (ps)
     - 451.5 to 554.0
     - 499.4 to 603.1
     - 406.7 to 547.0
   * - skew as report_clock_skew counts it, setup (ps)
     - 339.8
     - 314.4
     - 321.7
   * - macro lead (ps)
     - 81.5
     - 92.1
     - 90.4
   * - hold buffers inserted
     - 2,186
     - 3,884
     - 3,910
   * - setup WNS after repair (ps)
     - +20.5
     - +22.0
     - +21.1
   * - hold WNS after repair (ps)
     - +7.2
     - +4.3
     - -4.6

Neither trial narrowed the register spread, and both nearly doubled the hold buffers, so
the flow keeps its clock tree. The spread inside the larger branches, not the difference
between branches, sets the figure; the next step is the branch nets' wire length (buffers
along the long nets one level above the leaves), not tried here.
