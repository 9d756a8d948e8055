R17 Clean checkout with the slow-leaf step of the closure ECO
=============================================================

R17 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 276bf2a with an empty
build folder, started at 08:44. Its RTL is that of commit 8392207, as in R16; against R16 it adds
the closure ECO's step for slow clock leaves (commit 75026cf, ``flow/eco.tcl`` and the list that
``flow/extract.tcl`` writes). Every stage ran once, on a machine of 15 cores at 2.0 GHz and 47 GB.
``.ci/run`` ran beside synthesis, placement and the clock-tree stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - figures
   * - SRAM release, synthesis
     - 08:44
     - 52,377 cells, as in R16
   * - floorplan, grid, placement
     - 09:02
     - 54.41% utilisation at the floorplan, as in R16
   * - clock tree
     - 09:17
     - far clock pins: 29 moved, 16 new leaves, 4 empty leaf buffers removed, farthest register
       clock pin 29.9 um from its leaf (as in R16); setup +16.8 ps
   * - global route and repair
     - about 10:00
     - no overflow (33.6% of the M2 to M7 resources); 249 slew misses (435 buffers in 234 nets,
       59 resized); setup -179.5 ps before its repair and +21.3 ps after 121 resizes (104 threshold
       swaps); hold -51.4 ps on 1,233 endpoints before repair and +15.0 ps after 1,409 hold
       buffers; after the last slew pass (149 misses, 247 buffers) setup +21.6 ps and hold +7.7 ps
       on global-route parasitics (R16: +13.1 and -18.5, its hold repair stopped by RSZ-0064
       after 243 buffers)
   * - detailed route
     - 12:05
     - twelve threads, 2 h 4 min 33 s (R16: 52 min 17 s on another machine); 23,192 violations
       after the first iteration, none after the last; 764,749 um of wire; no antenna violation;
       peak memory 36.1 GB

The global route's repair took a different course from R16's from the same placed and
clock-tree databases (the synthesis, placement and clock-tree figures above equal R16's), and
its hold repair ran to the end where R16's had stopped. The two routed databases therefore
differ.

Closure ECO
-----------

On the extracted routed database setup was -9.0 ps at SS (TNS -10.1 ps) and hold -2.0 ps at FF.
``flow/extract.tcl`` listed no clock leaf whose slowest register clock pin is over 57 ps at TT,
so the ECO's slow-leaf step moved no register. The ECO repaired 6 setup endpoints by 8 threshold
swaps (+11.2 ps) and 35 hold endpoints by 30 buffers (+10.1 ps), legalised 43 changed cells (604
with their neighbours) and routed 1,775 nets again. Its detailed route took 1 h 25 min 13 s on
fourteen threads (peak 38.1 GB) and left no violation. The flow's report after it gave setup
+11.6 ps at SS and hold +1.2 ps at FF.

Final stage, views and paths
----------------------------

63,286 cells, RVT 91.3%, LVT 8.4%, SLVT 0.3%, 60% utilisation; mean register clock arrival
434.5 ps at SS and 230.5 ps at FF (with the BUFx4 on ``clk``). ``make paths`` (the views' SPEF,
one corner and one mode a session):

.. code-block:: text

   worst slack max SS func: 11.6 ps
   worst slack min FF func: 1.5 ps
   worst slack max SS shift: 3888.0 ps
   worst slack min SS shift: 12.7 ps
   worst slack min FF shift: 1.5 ps
   hold buffers 5601

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ended at 14:49 with:

.. code-block:: text

   FAIL  clocks       10 of 11 items passed, 2240 s
     fail pending/slew/*/TT: nothing fails under the pending row tennantite_vp:clocks:slew/*/TT: remove the row
   SIGNOFF FAIL tennantite_vp (not signed off): 26 passed; failed: clocks

Every other class passed. The only failure was the row of ``signoff/pending`` that R16's clock-pin
slew had needed; R17's worst clock-pin slew at TT is 42.8 ps on the same pin. Commit 81d1175
removed the row and changed nothing else. ``git pull`` brought the clone to 81d1175, and
``signoff run signoff/tennantite_vp.toml --record --out build/signoff/tennantite_vp`` ran again on
the same build folder (14:52 to 15:31):

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 2271 s
   SIGNOFF PASS tennantite_vp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults, record

Slack 36 of 36 (setup +11.6 ps at SS, hold +1.5 ps at FF), bench 15 of 15, gatesim 24 of 24,
equiv, rtl, coverage, mutants, electrical, sdc, constrained, exceptions, routing, drc (82 of 408
windows), lvs, ir (VDD 0.81%, VSS 0.90%) and power (79.0 mW at TT, an estimate). The port
registers lie at most 48.1 ps from the mean at SS, 36.0 ps at TT and 29.2 ps at FF in ``func``
(``u_lookup/flush_history[38]_reg``). ``lock`` was not applicable in the clone, which has no
locked copy beside it. The own checks below are those of the first pass; the second changed only
``signoff/pending``. The figures went into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - R16
     - R17
   * - routed cells, hold buffers
     - 63,916, 6,225
     - 63,286, 5,601
   * - setup at SS, hold at FF (ps)
     - +8.2, +9.8
     - +11.6, +1.5
   * - wire (um)
     - 766,491
     - 764,752
   * - power at TT (mW)
     - 79.1
     - 79.0
   * - worst clock-pin slew at TT (ps)
     - 66.1
     - 42.8

Own checks
----------

Scan shift (8 chains, 1,613, 1,612, 1,614 and 1,612 flip-flops, 12,899 in all), idle power
(0.662 of 17.414 mW standard-cell power, 3.8%), SLVT (189 of 63,286, 0.3%), four-state and the
flow guard (no unconstrained endpoint in ``func`` or in ``shift``) pass, and every case of
``checks-fail-final`` failed as it should. The clock tree check fails (register skew 120.6 ps
at SS and 101.9 ps at FF, macro lead 53.7 to 79.2 ps at SS and 34.2 to 58.6 ps at FF) and the
floorplan check fails on utilisation only (54.41%), both listed in ``signoff/pending``.

Hand-off views
--------------

``make handoff-check`` on R17's views: the LEF and the three Liberty files load, but the port
comparison at SS fails by 0.7 ps: the model reads the hold of ``pr_value[18]`` 50.0 ps better
than the block's own timing, against an allowance of 49.3 ps (10% of the clock insertion of
493.2 ps). The other largest differences at SS are +31.1 ps (input setup, ``rt_value[463]``),
+41.1 ps (input hold, ``lk_valid``) and +6.9 ps (output setup, ``rt_ready``). The check stops at
the first corner that fails, so FF was not compared, and ``make handoff-check-fail``, which reads
the FF comparison, stopped on the missing file and did not run its cases.

Not run: ``signoff run --release`` on R17, the FF port comparison and the cases of
``make handoff-check-fail``.
