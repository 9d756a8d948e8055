R12 Closure run from a clean checkout, far clock pins settled at the clock tree
===============================================================================

R12 is ``make signoff SIGNOFF_ARGS=--record`` in a checkout with an empty build folder (the
build of R11 was lost with the machine), on commit 35e682e (RTL 7f6bcef). Synthesis, floorplan,
grid and placement ran from 17:55 to 18:19 on commit 2d692ce, whose files for those stages are
those of 35e682e; each stage is keyed on the content of its inputs, so make kept them. The clock
tree stage ran on 35e682e from 18:37, after a first run of the stage on 56dce83 had shown the
reset synchroniser's first register 56.7 ps after the register mean at SS (below). Routing
started at 18:59.

What changed from R11 (commits 56dce83 and 35e682e):

- ``flow/cts.tcl`` settles far register clock pins right after the tree builder, as the R11 trial
  (``runs/trials/R11_leaf_outliers.tcl``) proposed, and gives the pins that no leaf of their branch
  reaches a leaf buffer of their own (``doc/floorplan.rst``, Routing and closure).
- ``flow/eco.tcl`` no longer splits clock leaves; it lists the leaves that extraction finds near
  the TT clock slew limit and makes no clock net.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - figures
   * - synthesis
     - 17:57
     - 52,261 cells
   * - floorplan, grid, scan, placement
     - 18:19
     - 58% utilisation of the core after placement
   * - clock tree
     - 18:55
     - far clock pins: 84 register clock pins more than 30 um from their leaf buffer (farthest
       138.9 um) after the tree builder, none after the step (farthest 29.9 um): 50 moved to a
       leaf of their branch, 11 new leaves for 34 pins, 6 leaf buffers left without a sink
       removed. Register clock arrivals at SS 387.7 to 463.2 ps (mean 420.8 ps), slowest register
       clock pin 32.2 ps, placement estimate. Setup +25.5 ps at SS, hold +7.2 ps, 3,796 hold
       buffers, 60% utilisation; shift hold +14.1 ps
   * - global route and repair
     - about 19:35
     - no overflow (M2 48.8%, M3 47.4% of resources); 159 slew misses repaired (284 buffers,
       34 resized), setup -260.6 ps before repair and +20.1 ps with the 20 ps margin after it
       (128 cells resized), 992 hold buffers (hold -62.7 ps before); after the last slew pass
       (123 misses, 214 buffers) setup +20.2 ps and hold +7.0 ps on global-route parasitics

New leaves by arrival
---------------------

On commit 56dce83 each new leaf hung from the net above its nearest sibling leaf buffer. For
``u_reset_sync/first_reg``, beside ``rst_n`` at the north edge, that net ran 153.7 um to reach the
new buffer, and the register's clock came 56.7 ps after the register mean at SS in the placement
estimate, against the port skew bound of 62.5 ps (R11: 98.5 ps after extraction). Commit 35e682e
moves a new leaf's input one clock buffer up its branch while that brings it nearer the mean at
SS and FF and it lies more than 25 ps from it. On R12 one leaf moved up for this reason
(``first_reg``'s, to ``clknet_0_clk_regs``: -7.2 ps), and one further leaf of the compute stage;
the eleven new leaves ended 3.9 to 24.0 ps from the register mean at their worse corner.
