R13 Closure run with the constraints read after the parasitics
================================================================

R13 is ``make signoff SIGNOFF_ARGS=--record`` on commit dceb8e7 (RTL 7f6bcef), started at 02:17 in
a checkout without local changes. The build folder held R12's stages. Each stage is keyed on the
content of its inputs, so make kept synthesis, floorplan, grid and placement, whose inputs
dceb8e7 does not change (R12 made them from an empty build folder on 2d692ce, with the same
files for those stages). The flow ran again from the clock-tree stage, whose script changed.

What changed from R12 (commits 0440dcb and dceb8e7):

- The clock leaves that ``flow/cts.tcl`` makes for far register clock pins name their nets
  ``clknet_far_N``, apart from their buffers ``clkleaf_far_N``; the macro branch's trim buffers
  (none made in R12 or R13) likewise. ``flow/final.tcl`` stops when a cell and a net share a
  name. On R12's ``5_eco.odb`` the guard names the 11 leaves of R12 and stops:
  ``final: 11 cells share their name with a net: clkleaf_far_0 clkleaf_far_1 ...``.
- Every timed session of the flow (clock tree, global route, extraction, ECO, final, views and
  ``make paths``) reads the constraints after its parasitics, as sign-off reads its SPEF before
  the SDC. ``flow/report.tcl``, which each stage's hash includes, is left for a later run, so
  its stage reports still read the constraints first.

The cause of R12's unexplained hold reading
-------------------------------------------

R12's sign-off read -9.8 ps of hold at FF on ``scan_in[1]`` to
``u_update/decremented_word[249]_reg/SI``, where the ECO and ``make paths`` read +2.2 and
+2.3 ps on the same database. The two path reports (``make paths``,
``6_final_paths_FF_func.rpt``, against sign-off's ``timing/func/FF/hold.rpt``) agree on every
delay of the data path and of the capture clock (263.3 ps at the register clock pin) and differ
only in the reference of the input delay: ``make paths`` counted the input from
``u_lookup/u_window/entry_value[4888]_reg/CLK`` at 237.8 ps, sign-off from
``u_lookup/u_window/entry_value[67]_reg/CLK`` at 225.8 ps. The constraints take that reference
from ``at_mean_arrival``, which picks the register whose clock arrives nearest the mean when the
SDC is read (signoff help timing, port budgets). Sign-off reads its SPEF before the SDC; every
session of the flow read the SDC first, so the reference was picked on arrivals without wire
parasitics and stayed fixed once the SPEF was read, 12.0 ps later than the mean at FF. The same
reference misled the clock-tree and global-route repairs on every port path.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - figures
   * - synthesis to placement
     - kept from R12
     - 52,261 cells after synthesis, 58% utilisation after placement
   * - clock tree
     - about 02:37
     - far clock pins as in R12: 50 moved, 11 new leaves, 6 empty leaf buffers removed, none
       over 30 um (farthest 29.9 um). Register clock arrivals at SS 387.7 to 463.2 ps (mean
       420.8 ps), FF mean 235.6 ps, placement estimate. Setup +25.5 ps at SS, hold +7.2 ps,
       3,705 hold buffers (R12: 3,796), 60% utilisation; shift hold +12.1 ps
   * - global route and repair
     - about 03:24
     - no overflow; 155 slew misses repaired (285 buffers); hold -51.4 ps on 1,305 endpoints
       before repair, +15.0 ps after 1,412 hold buffers (R12: 992); after the reroute and the
       last slew pass (176 buffers) setup +15.3 ps and hold -7.2 ps at FF on global-route
       parasitics (R12: +20.2 and +7.0)
   * - detailed route
     - 04:57
     - twelve threads, 1 h 48 min; violations 21,971, 3,213, 2,502, 64 and 7 after the first
       five iterations, none after the last; 742,230 um of wire, 806,980 vias; no antenna
       violation; 62,446 cells, RVT 91.4%, LVT 8.2%, SLVT 0.4%, 60% utilisation

Extraction before the ECO
-------------------------

The extraction session listed no clock leaf near the TT clock slew limit. On the extracted
routed database (``5_eco_before``; SS and FF loaded, each with ``read_spef -corner``, and the
constraints read after them) setup was -26.1 ps at SS on 7 endpoints (TNS -60.4 ps) and hold
-7.9 ps at FF on 7 endpoints (TNS -31.0 ps).

- Worst setup path: ``u_update/stale_index[6]_reg`` to ``u_update/head_stale[0]_reg``, the pair
  of R11's and R12's worst paths; launch clock 477.3 ps, capture clock 431.5 ps at SS, so 45.8 ps
  of the miss is clock skew.
- Worst hold path at FF: ``u_update/retired_history[9]_reg`` to ``u_update/second[71]_reg/D``
  (-7.9 ps), a register pair with one XOR between them: launch clock 218.1 ps, capture clock
  299.8 ps, 81.7 ps of skew, less 8.1 ps of reconvergence credit. The next,
  ``u_lookup/u_window/entry_value[3252]_reg`` to ``entry_value[3255]_reg/SI`` (-7.0 ps), is a
  scan-shift pair with 71.7 ps of skew. No port path was among the misses.

The ECO
-------

``flow/eco.tcl`` repaired setup by 5 threshold swaps (to +2.5 ps on the extracted parasitics) and
hold by 6 buffers (to +3.2 ps), legalised 11 new, moved or resized cells and routed again 712 nets
(151 over changed cells, 152 whose wire is split on a pin at a gcell line, and the nets of the
changed cells and their neighbours). Its detailed route over the whole die on fourteen threads
started at about 05:11.

The ECO's detailed route ended at about 06:27 (1 h 15 min) with none of its violations left
(3,875, 490, 384 and 3 after its first four iterations) and no antenna violation. The flow's
report of the database extracted again after it (``5_eco``, constraints read before the
parasitics, see above) gave setup +0.8 ps at SS on the same pair of registers and hold +2.9 ps;
the final stage read the same and found no cell named like a net (``final: no cell shares its
name with a net``). 62,452 cells, RVT 91.4%, LVT 8.2%, SLVT 0.4%, 60% utilisation.

Final database
--------------

``make paths`` (the views' SPEF, one corner and one mode a session, constraints after the
parasitics): setup +0.8 ps at SS and hold +17.5 ps at SS in ``func``, setup +325.9 ps and hold
+2.9 ps at FF in ``func``; in ``shift`` hold +59.2 ps at SS and +17.4 ps at FF. 5,123 hold buffers
in all (R12: 4,790).

Worst setup path at SS in ``func`` (``6_final_paths_SS_func.rpt``, excerpt):

.. code-block:: text

   Startpoint: u_update/stale_index[5]_reg   Endpoint: u_update/head_stale[0]_reg
     477.8 ^ u_update/stale_index[5]_reg/CLK   launch clock, through delaybuf_36/37_core_clk
     630.3 v u_update/stale_index[5]_reg/QN    152.5 ps into a fanout of 11
    1650.3 v u_update/head_stale[0]_reg/D      data path 1,172.5 ps (fanout tree, AND/AO stages)
    1681.7 ^ u_update/head_stale[0]_reg/CLK    capture clock 431.7 ps after the edge
           -38.0 clock uncertainty, -26.3 library setup, +33.7 clock reconvergence
       0.8 slack (MET)

Worst hold path at FF in ``func`` (``6_final_paths_FF_func.rpt``, excerpt):

.. code-block:: text

   Startpoint: u_update/allocated_word[393]_reg   Endpoint: u_update/decremented_word[393]_reg/D
     211.9 ^ allocated_word[393]_reg/CLK   launch clock, u_update/head_clk branch
     249.4 ^ allocated_word[393]_reg/QN
     266.0 ^ hold13165/Y                   hold buffer
     305.5 v decremented_word[393]_reg/D   through NAND2, OA211, AO21
     298.6 ^ decremented_word[393]_reg/CLK capture clock, u_update/u_words_gate branch;
                                           its leaf clkbuf_leaf_0 adds 67.9 ps
           +8.0 uncertainty, -8.1 clock reconvergence, +4.1 library hold
       2.9 slack (MET)

Whole sign-off
--------------

The sign-off step started at about 07:00 and ended after 2,377 s (``--record``; the run's figures
are in ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS tennantite_vp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.000826 hold_slack_ns=0.002919 power_mw=78.857 synth_cells=52251
            die_area_um2=39594 wire_length_um=7.4223e+05 timed_endpoints=55365

Every class passed, slack with 36 of 36 items. Closed by R13: the checks that read the final
netlist (rtl, structure, crossings, equiv, gatesim, power, ir), parasitics and hold; their
rows were taken out of ``signoff/pending`` before the sign-off step (commit b90a9e9).

Own checks (``make signoff`` exits 1 on the two that fail): scan shift pass (8 chains, 12,899
flip-flops, lengths 1613 1612 1614 1612 1612 1612 1612 1612); idle power pass; SLVT share pass
(229 of 62,452 cells, 0.4%); four-state and flow guard pass; clock tree fail, as in R12
(register skew 132.7 ps at SS and 91.2 ps at FF, macro lead 63.7 to 87.4 ps at SS and 42.9 to
65.3 ps at FF; the tree is R12's, since the clock-tree stage made the same tree); floorplan check
fail on utilisation only (54.33%). Every check of ``checks-fail-final`` failed on its bad input
as it should. ``make handoff-check``: LEF and the three Liberty files load; the port comparison
fails at SS (4 port checks more than 47.6 ps apart, largest +48.9 ps on ``pr_value[469]`` hold)
and passes at FF (largest +26.5 ps against 30.7; run by hand after the SS failure stopped the
target's loop). The release run (``signoff run --release``) was not made on R13.
