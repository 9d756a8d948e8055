R16 Layout of the unwritten-packet marks
========================================

R16 lays out the RTL change after freeze of commit 8392207: a lookup's base marks also take the
slot masks of the update packets for its base index that are accepted and not yet written (review
finding R2-1). The same commit stops holding ``scan_en`` at 1 in ``constraints/shift.sdc``, so that
sign-off times ``scan_en`` in ``shift``, and gives the repair mode's setup exception on ``scan_en`` its
true reason. R16 is ``make handoff paths`` in a fresh clone of 8392207 with an empty build folder,
started at 03:22. The clone was then brought forward (``git pull``) twice to rerun the closure
ECO from the routed database with larger margins (commits bd0eed9 and fdeadf6, below), and once
more to commit 6f6c68f for ``make signoff SIGNOFF_ARGS=--record`` in the same clone and build
folder. Apart from the ECO margins and ``flow/paths.tcl`` (the report of ``make paths``, which
``make signoff`` reran), only files that no stage reads changed in between (bench, model,
documents, CI and the own checks), and make reran no other stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - figures
   * - SRAM release, synthesis
     - 03:23
     - 52,377 cells (R14: 52,261), 20,658 um2 with the macros, 36 s
   * - floorplan, grid, placement
     - 03:31
     - outline as frozen; 54.41% utilisation at the floorplan, 58% after placement; setup +24.7 ps,
       hold -4.8 ps before repair
   * - clock tree
     - 03:38
     - far clock pins: 29 moved, 16 new leaves, 4 empty leaf buffers removed, farthest register
       clock pin 29.9 um from its leaf; mean register clock arrival 415.3 ps at SS and 230.3 ps at
       FF (placement estimate), registers within 45 ps of the mean; setup +16.8 ps, 4,157 hold
       buffers (R14: 3,705), 60% utilisation
   * - global route and repair
     - 04:08
     - no overflow; 265 slew misses (447 buffers in 245 nets, 66 resized); setup -189.5 ps before
       its repair and +20.4 ps after 155 resizes (134 threshold swaps); hold -64.0 ps on 1,252
       endpoints before repair and -18.2 ps after it (243 hold buffers, RSZ-0064); after the last
       slew pass (141 misses, 239 buffers) setup +13.1 ps and hold -18.5 ps at FF on global-route
       parasitics (R14: +4.8 and +3.9)
   * - detailed route
     - 05:01
     - twelve threads, 52 min 17 s (R14: 49 min 51 s); 23,675 violations after the first
       optimisation iteration, none after the last; 766,417 um of wire, 825,885 vias; no
       antenna violation; peak memory 35.1 GB

The worst hold path at the end of global route ran from ``u_update/decremented_word[280]_reg``
to the SI pin of ``u_update/decremented_word[408]_reg`` at FF, with the launch clock at 225.9 ps
and the capture clock at 361.8 ps: 136 ps of skew, which the repair covered only in part with
three hold buffers before it stopped (RSZ-0064). The capture registers of the worst hold paths
sit in the gated branches of ``u_update`` whose leaf buffers are late (see the clock tree item in
``signoff/pending``).

Extraction before the ECO
-------------------------

On the extracted routed database (SS and FF loaded, each with ``read_spef -corner``, the
constraints read after them) setup was -26.9 ps at SS (TNS -40.1 ps) and hold -19.8 ps at FF
(R14: -20.6 and +1.0).

First ECO pass, hold margin 2 ps
--------------------------------

``flow/eco.tcl`` found 3 setup endpoints and repaired them by 7 resizes (+2.6 ps), and 5 hold
endpoints by 9 buffers (+3.1 ps, on ``u_update/tag_hit[2]_reg``). It legalised 16 changed cells
(228 with their neighbours) and routed 996 nets again; the detailed route took 36 min 20 s on
fourteen threads (peak 37.9 GB) and left no violation. The flow's report of the database
extracted again after it gave setup +1.9 ps and hold -1.6 ps at FF:

.. code-block:: text

   342.4   clock network delay (propagated)      u_update/tag_hit[2]_reg/CLK
   350.8   data arrival time                     through five hold buffers
   -1.6    slack (VIOLATED)

The capture clock of ``tag_hit[2]_reg`` came 112 ps after the register mean at FF, and the
reroute of the changed nets cost the path 4.7 ps against the ECO's own estimate. R14's sign-off
read hold 2.6 ps below the flow's final report, so sign-off would have failed hold. The run was
stopped in the final stage, and commit bd0eed9 gave the ECO a hold margin of 10 ps in place of 2.

Second ECO pass, hold margin 10 ps
----------------------------------

``make handoff paths`` then ran again in the same build folder from the ECO stage, the only stage
whose inputs had changed. The ECO found the same 3 setup endpoints (7 resizes, +2.6 ps) and 26
hold endpoints, which 35 buffers brought to +10.1 ps; it legalised 42 changed cells (551 with
their neighbours) and routed 1,863 nets again.
Its detailed route took 35 min 27 s on fourteen threads (peak 38.7 GB) and left no
violation. The flow's report after it gave hold +6.2 ps at FF, but setup -0.6 ps at SS
(TNS -0.6 ps, one endpoint):

.. code-block:: text

   416.3   clock network delay (propagated)      u_update/stale_index[4]_reg/CLK
    98.7   fanout7517/Y (BUFx2_ASAP7_75t_L)      24 loads, 32.1 fF, slew 204.3 ps
  1587.9   data arrival time                     u_update/head_stale[6]_reg/D
  1587.2   data required time
    -0.6   slack (VIOLATED)

This is the path that the ECO had repaired to +2.6 ps, in the stale-index compare into the
head-stale registers where R11 to R14 had their worst setup paths as well; the reroute took
3.2 ps from it. The run was stopped in the final stage again, and commit fdeadf6 raised the
ECO's setup margin from 2 to 6 ps.

Third ECO pass, setup margin 6 ps and hold margin 10 ps
-------------------------------------------------------

``make handoff paths`` ran again from the ECO stage. The ECO found 4 setup endpoints under
6 ps and repaired them by 32 threshold swaps (+10.1 ps), and the same 26 hold endpoints by 35
buffers (+10.1 ps). It legalised 67 changed cells (774 with their neighbours) and routed 2,754
nets again; the detailed route took 42 min 37 s on fourteen threads (peak 38.0 GB) and left no
violation. The flow's report after it gave setup +8.2 ps at SS and hold +6.0 ps at FF.

.. list-table::
   :header-rows: 1

   * - ECO pass
     - margins, setup and hold (ps)
     - repairs
     - nets routed again
     - setup after the reroute (ps)
     - hold after the reroute (ps)
   * - first
     - 2 and 2
     - 7 resizes, 9 hold buffers
     - 996
     - +1.9
     - -1.6
   * - second
     - 2 and 10
     - 7 resizes, 35 hold buffers
     - 1,863
     - -0.6
     - +6.2
   * - third
     - 6 and 10
     - 32 threshold swaps, 35 hold buffers
     - 2,754
     - +8.2
     - +6.0

Final stage, views and paths
----------------------------

The final stage found no cell named like a net. 63,916 cells, RVT 91.3%, LVT 8.4%, SLVT 0.3%,
61% utilisation; mean register clock arrival 432.6 ps at SS and 230.5 ps at FF (with the BUFx4
on ``clk``). ``make paths`` (the views' SPEF, one corner and one mode a session), after the
sign-off step's rerun of that stage:

.. code-block:: text

   worst slack max SS func: 8.2 ps
   worst slack min FF func: 9.8 ps
   worst slack min SS shift: 19.2 ps
   worst slack min FF shift: 9.8 ps
   hold buffers 6225
   from scan_en, SS shift: u_update/u_compute1_gate/u_cell/SE setup +3873.3 ps,
                           u_reset_sync/first_reg/SE hold +81.7 ps
   from scan_en, FF shift: setup +4326.3 ps, hold +24.6 ps

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on commit 6f6c68f in the same clone and build folder
(07:42 to 08:05) kept every stage and reran ``make paths``, whose script had gained the
``scan_en`` report. The sign-off step ended:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
     fail slew/func/TT: 66.071 ps (at most 60), u_update/tag_hit[2]_reg/CLK; 1 of 12899 pins over
     fail slew/shift/TT: 66.071 ps (at most 60), u_update/tag_hit[2]_reg/CLK; 1 of 12899 pins over
   SIGNOFF FAIL tennantite_vp (not signed off): 26 passed; failed: clocks; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults, record

Every other class passed: slack 36 of 36 (setup +8.2 ps at SS, hold +9.8 ps at FF; in
``shift`` the worst setup path at every corner starts at ``scan_en``), bench 15 of 15, gatesim
24 of 24, equiv, rtl, coverage, mutants, electrical, sdc, constrained, exceptions, routing, drc,
lvs, ir (VDD 0.81%, VSS 0.90%) and power (79.1 mW at TT, an estimate). ``lock`` was not
applicable in the clone, which has no locked copy beside it. The port registers lie at most
50.1 ps from the mean in ``func`` (``u_lookup/flush_history[38]_reg`` at SS), and the ``shift``
bound (5% of 10 ns) takes every register, since ``scan_en`` is no longer constant there. The
figures went into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - R14
     - R16
   * - synthesis cells (sign-off's count)
     - 52,251
     - 52,367
   * - routed cells, hold buffers
     - 62,544, 5,194
     - 63,916, 6,225
   * - setup at SS, hold at FF (ps)
     - +1.5, +0.5
     - +8.2, +9.8
   * - timed endpoints
     - 55,365
     - 68,327
   * - wire (um)
     - 744,217
     - 766,491
   * - power at TT (mW)
     - 78.9
     - 79.1
   * - worst clock-pin slew at TT (ps)
     - 34.7
     - 66.1

The timed endpoints rose by 12,962 because ``shift`` now times the functional paths and
``scan_en``. The slew item is one leaf of the ``u_update/compute1_clk`` branch: its BUFx12 has
31 ps at its output and reaches ``tag_hit[2]_reg``, ``tag_hit[1]_reg``, ``tag_hit[0]_reg`` and
``difference_low[3]_reg`` over 101 um of wire, and ``tag_hit[2]_reg`` lies 29 um from the buffer,
inside the 30 um at which the clock-tree stage moves a register to a nearer leaf. The first ECO
pass had already listed the leaf as near the limit. Giving the leaf buffer its LVT twin, tried in
``openroad`` on the final database with the views' TT SPEF, gave 63.3 ps. The register needs a
nearer leaf, which the clock-tree stage must build, since the ECO builds no clock net; that needs
a new run from the clock-tree stage, which was not started in this session.

Own checks
----------

Scan shift (8 chains, 1,613, 1,612, 1,614 and 1,612 flip-flops), idle power (0.659 of
17.530 mW standard-cell power, 3.8%), SLVT (242 of 63,916, 0.4%), four-state and the flow guard
(no unconstrained endpoint in ``func`` or in ``shift``) pass, and every case of
``checks-fail-final`` failed as it should. The clock tree check fails (register skew 138.8 ps
at SS and 111.4 ps at FF, macro lead 52.3 to 79.6 ps at SS and 34.4 to 60.6 ps at FF) and the
floorplan check fails on utilisation only (54.41%), both listed in ``signoff/pending``.

``make handoff-check`` on R16's views passed: the LEF loads (1,273 signal pins, VDD and VSS on
M8 and M9), the three Liberty files load, and the model's largest port difference is +50.3 ps at
SS on the hold of ``pr_value[18]`` (allowance 50.8 ps) and +27.7 ps at FF (33.2 ps).
``make handoff-check-fail`` failed each check on its broken view as it should.

Not run: ``signoff run --release`` (R16 is not signed off), and the clock-tree stage again.
