R07 make signoff from a clean checkout
======================================

``make signoff`` ran as one command in a fresh clone of commit 3aecc90 with an empty build
folder: release, synthesis, floorplan, grid, scan, placement, clock tree, routing, final
database, GDS, views, the whole sign-off command and the project's own checks. RTL f34cdb1
(frozen). Against R04 the flow had the port buffers and placement repair of R05 and R06,
and routing that offers less of M2 and M3 to the global router and repairs slew with a
20 ps margin.

Time
----

Started 23:53:36, ended 04:10:43: 4 h 17 min in all, taken from the wrapper's start line and
the last write to its log (the wrapper's own end line was lost, because the wrapper shell
was stopped by mistake while ``make`` ran on; ``make`` finished on its own).

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - took
   * - release, synthesis, floorplan, grid
     - 23:57:28
     - 4 min
   * - scan, global placement, stitching, placement
     - 00:15:13
     - 18 min
   * - clock tree and repair
     - 00:23:20
     - 8 min
   * - routing (global route, repair, detailed route on eight threads)
     - 03:13:50
     - 2 h 50 min, of which detailed route 2 h 27 min
   * - final database, GDS, views per corner
     - 03:26:48
     - 13 min
   * - sign-off command
     - 03:57:08
     - 30 min
   * - own checks
     - 04:10:43
     - 14 min

Detailed routing peaked at 31.6 GB. Its iterations left 15,372, 1,604, 797, 10, 4, 1, 1
and 0 violations (R04: 18,936, 2,052, 1,290, 55, 8, 8, 0, in 2 h 45 min).

Flow figures
------------

.. code-block:: text

   placement    worst slack max 22.4   worst slack min -4.8   cells 49589   56% utilization
   clock tree   worst slack max 20.5   worst slack min 7.2    cells 55557   58% utilization
                [INFO RSZ-0046] Found 1660 endpoints with hold violations.
                [INFO RSZ-0032] Inserted 2186 hold buffers.
   global route 0 overflow; M2 41.77%, M3 40.50%, M4 32.04%, M5 22.45%, M6 18.62%, M7 7.61%
                [INFO RSZ-0034] Found 101 slew violations.
                [INFO RSZ-0032] Inserted 802 hold buffers.
                worst slack max 20.3   worst slack min 10.0
   routed       cells 56540  RVT 92.8%  LVT 7.0%  SLVT 0.2%   22565 um^2 58% utilization

The layer adjustments moved wiring up: against R04, M2 carries 99,835 um (R04 120,312) and
M5 to M7 more. The first detailed-route iteration left 19% fewer violations; the whole
detailed route took 18 minutes less.

Whole sign-off
--------------

.. code-block:: text

   FAIL  electrical   11 of 14 items passed
           fail pending/port_buffers: nothing fails under the pending row ...: remove the row
           fail slew/func/SS: 8 pins over; worst _57262_/B1 0.34 ns (at most 0.32), _56801_/B1 0.34 ns
           fail slew/shift/SS: the same 8 pins
   FAIL  slack        36 of 38 items passed
           fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row
           fail pending/hold/*/FF: nothing fails under the pending row ...: remove the row
   FAIL  clocks       10 of 11 items passed
           fail pending/slew/*/TT: nothing fails under the pending row ...: remove the row
   PASS  ir           VDD 0.81% (5.67 mV), VSS 0.90% (6.27 mV)
   PASS  power        80.139 mW, macros' 61.3 mW included (estimate from their views)
   PASS  size, structure, design, coverage, bench, placement, crossings, equiv, gatesim, rtl,
         mutants, grid, parasitics, corners, lvs, macros, drc, routing, exceptions,
         constrained, sdc, goals, record
   figures: setup_slack_ns=0.012744 hold_slack_ns=0.000701 power_mw=80.139
   SIGNOFF FAIL tennantite_vp (not signed off): 25 passed; failed: slack, clocks, electrical

Setup (+12.7 ps at SS), hold (+0.7 ps at FF), the clock pin slew and the port buffers now
pass, so their pending rows, written for R04, failed the run as stale; they were removed
after it. The one real miss left is slew on 8 pins (340 ps against 320 at SS), on nets
that the repair at global route left under the limit and extraction put over it. The lock
check was not applicable in the clone (no lock folder beside it), and the run was made
without ``--record``, so ``runs/signoff.csv`` still holds R04's figures; the record check
compared against them and passed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, final netlist
     - pass: 8 chains, 12,803 flip-flops, lengths 1,600 to 1,602
   * - SLVT share
     - pass: 99 of 56,540 cells (0.2%)
   * - idle power
     - pass: 0.599 mW idle against 18.578 mW at full load (3.2%)
   * - clock tree, extracted
     - fail: registers 410.7 to 547.1 ps at SS (mean 476.9), skew as report_clock_skew counts
       it 344.1 ps (limit 62.5), macro lead 98.8 ps at SS and 64.4 ps at FF (25 to 75)
   * - four-state after reset
     - pass: 22 cycles, no unknown control output
   * - flow guard, floorplan check
     - pass
   * - own checks on their bad inputs (``checks-fail-final``)
     - did not run inside ``make signoff``: the clean build had no ``build/checks/bad`` folder
       and the first step stopped on it. With the folder made by the target (commit
       8cd431d), ``make checks-fail-final`` ran on R07 afterwards (12 minutes): a cut chain
       (``SCAN SHIFT FAIL: chains 3 do not shift``), an all-SLVT copy (``SLVT SHARE FAIL``),
       the placed database for the clock tree check (``CLOCK TREE FAIL: SS``) and the
       full-load window as the idle one (``IDLE POWER FAIL: idle power is 100.0% of full
       load``) each failed as they should.

Fixes that followed: the pending rows were brought to R07 (slew and clock tree only);
``checks-fail-final`` makes its folder; the stage hashes now take the release's Liberty
files also in a clean build (``BACK_SETTINGS`` had been expanded before the release existed,
so a second ``make`` in the same folder redid every stage from placement; the rebuilt
placement and clock-tree databases were byte for byte those of the first).
