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
   * - detailed route
     - 22:04
     - twelve threads from about 19:40; violations 22,230, 3,577, 2,674 and 81 after the first
       four iterations, none after the last; 744,055 um of wire, 808,013 vias; no antenna
       violation; 62,156 cells, RVT 91.4%, LVT 8.3%, SLVT 0.3%, 60% utilisation

Extraction before the ECO
-------------------------

On the extracted routed database (``5_eco_before``, each corner reading the SPEF with
``read_spef -corner``) setup was -26.8 ps at SS on 7 endpoints (TNS -77.4 ps) and hold -3.8 ps at
FF on 2 endpoints. The flow's own report of the same database (``5_route_func``, which reads the
SPEF once for both corners) gave hold -5.7 ps.

- Worst setup path: ``u_update/stale_index[6]_reg`` to ``u_update/head_stale[6]_reg``, the same
  pair of registers as R11's worst path before its ECO. The launch clock arrives at 480.2 ps and
  the capture clock at 434.6 ps, so 45.6 ps of the miss is clock skew; the data path is 1,200.9 ps
  through a fanout tree of BUFx2 and BUFx6f stages and AND/AO stages.
- Worst hold path at FF: ``scan_in[3]`` to ``u_update/g_base[7].stride[11]_reg/SI`` (-3.8 ps);
  the input counts from the mean arrival (237.8 ps) and the capture clock arrives at 286.7 ps.

Clock leaves. The extraction session listed no clock leaf whose register clock pin comes within
3 ps of the 60 ps clock slew limit at TT (R11: six, up to 182.2 ps). A reading of the same
database and SPEF at SS (a session of its own, not part of the flow) gave the slowest register
clock pin at 54.5 ps at SS, ``u_update/provider[3]_reg/CLK``, and the port registers' clocks
against the register mean at SS (440.5 ps): ``u_reset_sync/first_reg`` -24.2 ps (on its new leaf
``clkleaf_far_3``; R11 +98.5 ps), ``pr_valid_reg`` +16.9 ps, ``rt_ready_reg`` +27.1 ps, and the
output registers ``pr_block_id[*]`` and ``pr_slot_valid[*]`` on the ``u_lookup/response_clk``
branch up to +58.2 ps, under the bound of 62.5 ps with 4.3 ps to spare.

Clock tree, routed (``checks/clock_tree.tcl`` on ``5_route.odb`` with ``5_route.spef``; the ECO
makes no clock net, so the tree is the final one):

.. code-block:: text

   SS registers: 12899 clock pins, 404.7 to 541.2 ps, mean 439.8
   SS skew, launch later: 118.6 ps, u_update/provider[3]_reg/CLK to u_update/decremented_word[140]_reg/CLK
   SS skew, capture later: 133.6 ps, u_update/allocated_word[260]_reg/CLK to u_update/tag_hit[2]_reg/CLK
   SS macro pins: 352.6 to 376.3 ps, lead 63.5 to 87.2 ps
   FF registers: 12899 clock pins, 219.7 to 315.6 ps, mean 244.0
   FF skew, capture later: 91.7 ps, u_update/allocated_word[384]_reg/CLK to u_update/provider[3]_reg/CLK
   FF macro pins: 178.7 to 201.0 ps, lead 43.0 to 65.4 ps

The five latest registers (``u_update/provider[3]_reg``, ``tag_hit[0..2]_reg``, ``base_hit_reg``,
531.0 to 541.9 ps at SS) share one leaf of the compute stage's gate, ``clknet_leaf_56_u_update/compute1_clk``,
where the placement estimate had put no register more than 42.4 ps after the mean; they set the register skew,
which is worse than R11's (111.9 ps at SS). That leaf is not one that the far clock pin step
touched: its buffer lies within 27 um of its five pins (88 um of wire), but it hangs 71 um from its
driver at the far end of ``clknet_3_0_0_u_update/compute1_clk``, a net of the gate's third level
with six pins and 143.7 um of wire, under a second-level net of 253.7 um (read from
``5_route.odb``). The placement estimate times these upper nets with the tree's mean wire value,
and the compute stage's gate spreads its registers over about 100 um, so the lateness of this
branch shows only after routing. The far clock pin step closed the clock slew class and the port
register's skew, and did not reduce the register skew.

The ECO
-------

``flow/eco.tcl`` made no clock net. It repaired setup by 24 threshold swaps (to +5.8 ps on the
extracted parasitics) and hold by 2 buffers (to +2.2 ps), legalised 26 new, moved or resized cells,
and routed again 1,257 nets: 297 over changed cells, 147 whose wire is split on a pin at a gcell
line, and the nets of the changed cells and their neighbours. Its detailed route over the whole die
on fourteen threads started at about 22:20.

The ECO's detailed route ended at about 00:00 with none of its violations left (6,944, 977, 654
and 22 after its first four iterations) and no antenna violation. The flow's report of the
database extracted again after it (``5_eco``) gave setup +4.6 ps at SS and hold -0.3 ps, and
``make paths`` on the views' SPEF, one corner a session, setup +4.6 ps at SS and hold +2.3 ps at FF
in ``func`` (4,790 hold buffers in all, 62,158 cells).

A defect of the far clock pin step
----------------------------------

The step made each new leaf's buffer and its net under one name (``clkleaf_far_0`` to
``clkleaf_far_10``). OpenDB and the router take that, but a Verilog module holds cells and nets in
one name space, so the final netlist is not legal Verilog: Verilator stops on it ("Found
definition of 'clkleaf_far_3' as a CELL but expected a variable"), which failed the project's
scan shift and idle power checks, and sign-off's ``parasitics`` check found exactly these 11 nets
without parasitics at every corner. The tree's own buffers made by ``insert_buffer`` get distinct
names, which is why no earlier run had this. The fix (after R12, in ``flow/cts.tcl``) names the new
nets ``clknet_far_N``; it changes the clock-tree stage, so every stage from there is to be run
again, and no run has used it yet.

Whole sign-off
--------------

``make signoff`` ended at about 01:12, 7 h 17 min after synthesis began (17:55); the clock-tree
stage was run twice (18:21 on 56dce83, 18:37 on 35e682e) and the detailed route ran 19:40 to
22:04, the ECO's 22:23 to 00:00. The command's summary (``--record``; the run's figures are in
``runs/signoff.csv``, where power and IR have none, since those checks could not run):

.. code-block:: text

   ERROR rtl, structure, crossings, equiv, gatesim (final netlist), power, ir: yosys exited with 1:
           final.v: ERROR: Cannot add cell `\clkleaf_far_0' because a signal with the same name
           was already created
   FAIL  parasitics   0 of 3 items passed: 11 of 64077 loaded nets have no or partial parasitics
           (clkleaf_far_0 to clkleaf_far_10) at SS, TT and FF
   FAIL  slack        32 of 37 items passed
           fail pending/setup/func/SS: nothing fails under the pending row: remove the row
           fail hold/func/FF and hold/shift/FF: -0.009757 ns, scan_in[1] to
                u_update/decremented_word[249]_reg/SI; 3 of 27144 endpoints miss
           fail hold/func/TT and hold/shift/TT: -0.002442 ns, the same path; 1 endpoint
   FAIL  clocks       10 of 11 items passed
           fail pending/*: nothing fails under the pending row tennantite_vp:clocks:*: remove the row
   PASS  electrical 13 of 13, drc, lvs, routing, macros, corners, exceptions, constrained, sdc,
         goals, mutants, grid, placement, bench, coverage, design, size, lock
   SIGNOFF FAIL tennantite_vp (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure,
   crossings, power, ir, parasitics, slack, clocks

Closed in R12: the ``clocks`` class (clock-pin slew at TT and port skew at every corner pass;
its only failed item is the pending row that R11 left, now removed) and setup (its pending row
likewise). Open: every check that reads the final netlist, through the naming defect above;
hold at FF and TT on one scan input path (-9.8 ps), whose sign-off reading differs from the ECO's
(+2.2 ps) and from ``make paths`` (+2.3 ps) on the same database, not yet explained; the clock
tree (132.7 ps at SS, 91.2 ps at FF) and the floorplan utilisation, as before.

Own checks: SLVT share pass (195 of 62,158 cells, 0.3%); clock tree fail (above); four-state
after reset and flow guard pass; floorplan and scan check fail on utilisation only (54.33%);
scan shift and idle power stopped in Verilator on the netlist (defect above); of the checks on
their bad inputs (``checks-fail-final``) the scan shift one failed for the same reason, so it did
not show the check failing on a cut chain. ``make handoff-check``, ``make picture`` and the
release run were not run on R12; ``doc/layout.png``, ``doc/integration.rst`` and release 1.0
stay on R11.
