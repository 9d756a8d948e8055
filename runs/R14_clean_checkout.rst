R14 Whole sign-off from an empty build folder
=============================================

R14 is ``make signoff SIGNOFF_ARGS=--record`` on commit 856e4c5 (RTL 7f6bcef), started at 13:12
in a checkout without local changes and with an empty build folder, so every stage ran from
the committed files: the SRAM release, synthesis, floorplan, grid, placement, clock tree, global
and detailed route, extraction, the closure ECO, the final stage, the GDS, the views, ``make
paths``, the sign-off command and the project's own checks.

What changed from R13 (commit 856e4c5): ``flow/report.tcl``, which writes each stage's timing
report in both modes, reads the constraints after the parasitics, as every other timed session
of the flow has done since R13. Since the file is in every stage's settings hash, it would have
made every stage from placement run again in any case.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - figures
   * - SRAM release, synthesis
     - 13:13
     - 52,261 cells (20,626 um2 with the macros), 48 s; the same count as R12's synthesis
   * - floorplan, grid, placement
     - 13:27
     - outline 232.848 x 166.320 um core as frozen; 58% utilisation after placement
   * - clock tree
     - about 13:48
     - far clock pins as in R12 and R13: 50 moved, 11 new leaves, 6 empty leaf buffers
       removed, farthest register clock pin 29.9 um from its leaf. Mean register clock
       arrival 420.8 ps at SS and 235.6 ps at FF (placement estimate), setup +25.5 ps at SS,
       hold +7.2 ps, 3,705 hold buffers, 60% utilisation; the same figures as R13, and the
       stage report (constraints now read after the parasitics) reads the same slack as the
       stage itself
   * - global route and repair
     - about 14:13
     - no overflow; 129 slew misses repaired (229 buffers, 26 resized); setup -293.8 ps before
       its repair (with the 20 ps margin) and +20.4 ps after 194 resizes (169 of them threshold
       swaps); hold -65.9 ps on 1,387 endpoints before repair, +15.0 ps after 1,323 hold
       buffers (R13: 1,412); after the reroute and the last slew pass (145 misses, 251
       buffers) setup +4.8 ps and hold +3.9 ps on global-route parasitics (R13: +15.3 and
       -7.2). The clock-tree stage gave R13's figures, but global route did not: R13 ran on
       R12's placement, and the two placements were not compared, since R13's build folder was
       not kept
   * - detailed route
     - 14:43
     - twelve threads, 49 min 51 s (R13: 1 h 48 min on the machine of that session);
       22,216 violations after the first iteration, none after the last; 744,172 um of wire
       (M2 to M7), 803,964 vias; no antenna violation (``5_antennas.rpt`` empty); peak memory
       34.6 GB

Extraction before the ECO
-------------------------

On the extracted routed database (``5_eco_before``; SS and FF loaded, each with ``read_spef
-corner``, and the constraints read after them) setup was -20.6 ps at SS (TNS -106.4 ps in the
stage report) and hold +1.0 ps at FF.

- Worst setup path at SS: ``u_update/stale_pending_reg`` to ``u_update/head_stale[1]_reg``,
  the same neighbourhood as R11's to R13's worst paths (the stale-index compare into the
  head-stale registers): launch clock 480.0 ps, capture clock 433.6 ps, so 46.4 ps of skew
  against the path; data path 1,160.1 ps through a buffered fanout of 24 and a chain of AND
  gates; library setup 26.1 ps.
- Worst hold path at FF: ``u_update/compute1_reg`` to
  ``u_update/g_stale[28].stale_group[31]_reg/SI`` (+1.0 ps), a scan-shift pair through one
  buffer: launch clock 220.8 ps, capture clock 273.5 ps, 52.7 ps of skew.

The ECO
-------

``flow/eco.tcl`` found 10 setup endpoints under its 2 ps margin and repaired them by 4
threshold swaps, and one hold endpoint by one buffer; it legalised 5 new, moved or resized cells
(72 with their neighbours) and routed again 471 nets (112 over changed cells, 156 split on a pin
at a gcell line, and the nets of the changed cells and their neighbours), on fourteen threads.

First pass: ECO route, final stage and sign-off
------------------------------------------------

The ECO's detailed route on fourteen threads took 27 min 13 s (peak memory 37.5 GB) and left no
violation. The flow's report of the database extracted again after it gave setup +1.7 ps at SS
and hold +3.1 ps; the final stage found no cell named like a net. 62,544 cells, RVT 91.4%, LVT
8.2%, SLVT 0.4%, 60% utilisation. ``make paths``: setup +1.7 ps and hold +5.5 ps at SS in
``func``, hold +3.2 ps at FF; in ``shift`` hold +45.1 ps at SS and +9.9 ps at FF; 5,194 hold
buffers.

The sign-off step (``--record``, about 15:38 to 15:53) ended:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
     fail port_skew/func/SS/core_clk | 0.064564 ns (at most 0.0625), u_update/decremented_word[505]_reg/CLK
          at 0.5045, mean 0.44; 1 of 1262 port registers over
     fail port_skew/func/TT/core_clk | 0.064625 ns (at most 0.0625), same register at 0.3797, mean 0.3151
     pass port_skew/func/FF/core_clk | 0.062281 ns (at most 0.0625), same register
   SIGNOFF FAIL tennantite_vp (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   figures: setup_slack_ns=0.001688 hold_slack_ns=0.00315 power_mw=78.88 wire_length_um=7.4421e+05 ...

Every other class passed (slack 36 of 36, the netlist checks, parasitics, drc, lvs, ir). The
figures went into ``runs/signoff.csv`` (commit 2fa8949). Own checks of this pass: scan shift,
idle power (0.710 of 17.328 mW standard-cell power, 4.1%), SLVT (243 of 62,544, 0.4%),
four-state and flow guard pass, every case of ``checks-fail-final`` failed as it should; clock
tree fails (register skew 101.1 ps at SS, 78.0 ps at FF, macro lead 62.8 to 89.9 ps at SS and
42.7 to 69.2 ps at FF) and the floorplan check fails on utilisation only, as listed in
``signoff/pending``.

The late port register
----------------------

``u_update/decremented_word[505]_reg`` is the head of scan chain 0: ``scan_in[0]`` reaches its
SI pin, which makes it a register on a port path. Its clock at SS (views' SPEF, ``func``, early
path):

.. code-block:: text

     200.8 ^ clkbuf_leaf_4_clk/Y                       (root branch)
     260.9 ^ u_update/u_words_gate/u_cell/GCLK         clock gate
     354.0 ^ clkbuf_3_2__f_u_update/u_words_gate/gated_clk/Y   32.6 fF, fanout 7
     464.0 ^ clkbuf_leaf_18_u_update/u_words_gate/gated_clk/Y  110.0 ps: 6.5 fF, fanout 13
     464.3 ^ u_update/decremented_word[505]_reg/CLK

The leaf buffer drives only 6.5 fF but takes 110 ps from its parent's output, most of it on the
wire that reaches it. In R13 the same register was inside the bound (R13 passed ``clocks``);
R14's global route and repair placed the tree's cells differently (see above). On R14's final
database, with the views' netlist and SPEF in ``sta``, giving that leaf buffer its LVT twin
brought the register 23.1 ps earlier at SS (544.7 to 521.6 ps, late path); the parent as well
would have given 8.7 ps more.

Since the ECO is the scripted stage for the last misses on the routed database, ``flow/eco.tcl``
(commit d51fd6c) now finds the registers on port paths with ``get_fanout`` and ``get_fanin``
(1,262, sign-off's count; ``scan_en`` left out, as it is held at 0 in ``func``), measures their
clock arrival at SS and FF with the sign-off SDC helper that ``at_mean_arrival`` uses, and
swaps the RVT buffer that drives a late one's clock pin for its LVT twin, aiming at 50 ps from
the mean. On R14's final database the same measurement gave a mean of 439.9 ps at SS and one
port register over 50 ps (``decremented_word[505]_reg``, +64.6 ps); the next were the seven
``pr_block_id`` registers at +45.9 ps. ``make signoff`` then ran again on the same build folder
from the ECO stage, whose script had changed; every earlier stage was kept, since its inputs
were unchanged.

Second pass: the ECO with the port-register step
------------------------------------------------

The first try of the step (commit d51fd6c) stopped, as it should, before changing anything: the
timer's name of the register is not the database's, so ``findInst`` found no cell. Commit
ac760a3 maps the timer's instance to the database's (``sta_to_db_inst``). ``make signoff
SIGNOFF_ARGS=--record`` then ran again at 16:16 on the same build folder; make kept every stage
up to the routed database (5_route.odb, inputs unchanged) and ran the extraction, the ECO, the
final stage, the views, ``make paths``, the sign-off step and the own checks again.

.. code-block:: text

   eco: 1262 port registers, 1 more than 50.0 ps from the mean
   eco: port register u_update/decremented_word[505]_reg: SS +64.4 FF +62.1
   eco: clock driver clkbuf_leaf_18_u_update\/u_words_gate\/gated_clk of u_update/decremented_word[505]_reg to BUFx12_ASAP7_75t_L
   eco: port register u_update/decremented_word[505]_reg still FF +51.3

The swap brought the register under 50 ps at SS and to +51.3 ps at FF, under the bound but not
under the step's target, which the step lists and leaves. The timing repair then made the same
4 threshold swaps and 1 hold buffer as in the first pass; 6 cells changed (88 with their
neighbours), 531 nets routed again. The ECO's detailed route took 29 min 29 s (peak 37.7 GB) and
left no violation: 744,216 um of wire, 804,135 vias.

Final database
--------------

The flow's report after the ECO (constraints after the parasitics, SS and FF loaded): setup +1.5
ps at SS, hold +2.2 ps. 62,544 cells, RVT 57,147, LVT 5,154, SLVT 243 (0.4%), 60% utilisation;
5,194 hold buffers. ``make paths`` (the views' SPEF, one corner and one mode a session): setup
+1.5 ps and hold +2.8 ps at SS in ``func``, setup +337.2 ps and hold +0.5 ps at FF in ``func``;
in ``shift`` hold +45.1 ps at SS and +9.9 ps at FF.

Worst setup path at SS in ``func`` (``6_final_paths_SS_func.rpt``, excerpt):

.. code-block:: text

   Startpoint: u_update/stale_pending_reg   Endpoint: u_update/head_stale[5]_reg
     481.1 ^ u_update/stale_pending_reg/CLK     launch clock (an SLVT flip-flop)
     563.0 ^ u_update/stale_pending_reg/QN      82.0 ps into a fanout of 3
    1619.3 v u_update/head_stale[5]_reg/D       data path 1,138.2 ps (fanout tree, AND stages)
    1684.9 ^ u_update/head_stale[5]_reg/CLK     capture clock 434.9 ps after the edge, u_queue_stale_gate
           -38.0 clock uncertainty, -26.0 library setup
       1.5 slack (MET)

Worst hold path at FF in ``func`` (``6_final_paths_FF_func.rpt``, excerpt):

.. code-block:: text

   Startpoint: u_update/compute1_reg   Endpoint: u_update/decremented_word[453]_reg/D
     221.6 ^ u_update/compute1_reg/CLK               launch clock, ungated register branch
     264.8 v u_update/compute1_reg/QN
     342.7 v u_update/decremented_word[453]_reg/D    through two buffers, AND3, AO21, OA21
     329.2 ^ u_update/decremented_word[453]_reg/CLK  capture clock, u_words_gate branch; its leaf
                                                     clkbuf_leaf_11 takes 93.5 ps from its parent
           +8.0 uncertainty, +5.1 library hold
       0.5 slack (MET)

The capture clock is 107.6 ps later than the launch: the same long-wire leaves of the
``u_words_gate`` branch that made the port register late set the worst hold path, and hold
buffers pay for them (5,194).

Whole sign-off
--------------

The sign-off step ran from about 17:05 and ended at about 17:29 (``--record``; the run's
figures are in ``runs/signoff.csv``, commit 9f788e7):

.. code-block:: text

   PASS  clocks       10 of 10 items passed
   SIGNOFF PASS tennantite_vp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.001528 hold_slack_ns=0.000475 power_mw=78.88 synth_cells=52251
            die_area_um2=39594 cell_area_um2=10140 wire_length_um=7.4422e+05 timed_endpoints=55365

Own checks (``make signoff`` exits 2 on the two that fail, both in ``signoff/pending``): scan
shift pass (8 chains, 12,899 flip-flops, lengths 1613 1612 1614 1612 1612 1612 1612 1612); idle
power pass (0.710 of 17.328 mW standard-cell power, 4.1%); SLVT share pass (243 of 62,544, 0.4%);
four-state and flow guard pass; clock tree fail (register skew 101.0 ps at SS and 80.4 ps at FF,
macro lead 62.8 to 89.9 ps at SS and 42.7 to 69.2 ps at FF; 101.0 ps is the best figure of any
run); floorplan check fail on utilisation only (54.33%). Every case of ``checks-fail-final``
failed on its bad input as it should.

Hand-off views
--------------

``make handoff-check`` on the final views: the LEF loads with the technology LEF (1,273 signal
pins, VDD and VSS with 30 M8 and 43 M9 straps each), the SS, TT and FF Liberty files load, and
the port comparison passes at SS (clock insertion 494.6 ps, allowance 49.5 ps, largest
difference +48.3 ps on ``pr_value[469]`` hold) and at FF (320.8 ps, 32.1 ps, +26.0 ps on
``pr_value[469]`` hold). ``make handoff-check-fail`` failed each check on its broken view as it
should. The cause of the model's difference, taken apart on ``pr_value[469]`` at SS with both
paths reported (``report_checks -format full_clock_expanded``): the top derates the model's
arc (652.4 ps early, 730.7 ps late, 0.95 and 1.05 times the table's 686.7 and 695.8 ps), and the
table holds the late analysis's delay; the block's own early analysis reaches the register's
clock pin at 405.6 ps against 477.0 ps late, 27.4 ps apart beyond the derates, from the smaller
slews and pin capacitances that early analysis propagates. The check's allowance (10% of the
insertion) is not derived from that; the comment in ``checks/handoff/compare_ports.py`` says so.

Release run
-----------

``signoff run signoff/tennantite_vp.toml --release --out build/signoff/release`` on R14's
build, with ``runs/signoff.csv`` as recorded by the second pass (commit 9f788e7), from 17:31 to
17:47:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS tennantite_vp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` from a fresh clone of f42304e, empty HOME): 6 passed, 0 failed, 14 min 20 s,
the floorplan check open as listed in ``signoff/pending``.

Confirmation in one pass (R15)
------------------------------

R15 is ``make signoff`` from a fresh clone of 0aca1e3 with an empty build folder of its own,
started at 17:58 without ``--record``, so that sign-off's ``record`` check compares its figures
with R14's. Its ``3_place.odb``, ``4_cts.odb`` and ``5_route.odb`` are byte for byte R14's
(``cmp``; the routed database at 19:23), so the stages that R14's second pass kept are those
that a single pass makes with the same thread counts. Its ECO printed the same port-register
lines and changes as R14's second pass, and its ``5_eco.odb`` and ``6_final.odb`` are byte for
byte R14's as well (final database at 19:59): one pass of ``make signoff`` from a clean
checkout of 0aca1e3 makes the final database of release 1.0.

R15's sign-off step ended at about 20:33:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS tennantite_vp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.001528 hold_slack_ns=0.000475 power_mw=78.88 ...

``lock`` is not applicable in a clone without a locked copy beside it. The own checks repeated
R14's: scan shift, idle power, SLVT, four-state and flow guard pass, clock tree (101.0 ps at SS,
80.4 ps at FF) and floorplan utilisation fail, and every bad-input case failed as it should.
