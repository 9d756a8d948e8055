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
