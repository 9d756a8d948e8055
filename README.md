# Tennantite-VP

Tennantite-VP is the block-based stride and context value predictor of one core of a 64-core server
processor. Fetch sends it one block address per cycle and receives, four cycles later, a 64-bit
prediction for each of the block's eight instruction slots, each a last value plus a stride. The strides
come from a base table and four history-tagged tables, and a speculative window of the youngest
predictions supplies the last values of blocks still in flight. Retire sends the actual values back on a
valid/ready link, and the block trains its tables in cycles that lookups leave free. It is one flat
level, `tennantite_vp`, on ASAP7 at 800 MHz with ten single-port SRAM macros of the new SRAM release,
which withdraws the 256x256 macro.

![routed layout of run R14](doc/layout.png)

The RTL was frozen at commit f34cdb1. One change was made after freeze, at commit 7f6bcef, for
findings R2-1 and R2-2 of the review of the design changes (specification, section RTL freeze). The
specification is [doc/specification.rst](doc/specification.rst), the ports and the order of colliding
requests are in [doc/interface.rst](doc/interface.rst), and the floorplan, grid, clocking and budgets
are in [doc/floorplan.rst](doc/floorplan.rst). The review findings and the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst), and what core integration receives is in
[doc/integration.rst](doc/integration.rst).

## Targets and results

**Run R14 gave SIGNOFF PASS at `tennantite_vp`** (28 checks passed, record
[runs/R14_clean_checkout.rst](runs/R14_clean_checkout.rst); its figures are in `runs/signoff.csv`).
R14 is `make signoff SIGNOFF_ARGS=--record`: started on commit 856e4c5 (RTL 7f6bcef) in a clean
checkout with an empty build folder, it built every stage to the routed database and first ended
SIGNOFF FAIL on one clock item (the head of scan chain 0 clocked 64.6 ps after the register mean,
against 62.5). The closure ECO gained a step for late port registers (commits d51fd6c and
ac760a3), and `make signoff` ran again on the same build folder from the ECO stage, whose script
had changed; every stage that it kept has the same inputs at ac760a3. The figures below are
R14's final database on commit ac760a3, whose RTL, constraints, flow and sign-off configuration
are those of release 1.0. Because R14 reached its result in two passes, run R15 repeated it in one:
`make signoff` from a fresh clone of 0aca1e3 with an empty build folder, without `--record`, so
that sign-off's `record` check compares its figures with R14's. R15 started at 17:58 and ended at about 20:33; its placement, clock-tree, routed, ECO and final databases (`3_place.odb` to `6_final.odb`)
are byte for byte those of R14 (`cmp`, final database at 19:59), so one pass of `make signoff`
from a clean checkout makes exactly the final database that release 1.0 rests on. R15's sign-off
step gave **SIGNOFF PASS tennantite_vp: 28 passed**, `record` 22 of 22 within 2% of R14's figures
(the same setup +1.5 ps and hold +0.5 ps); `lock` was not applicable in that clone, which has no
locked copy beside it. Its own checks gave R14's results: scan shift, idle power, SLVT, four-state
and flow guard pass, clock tree (101.0 ps at SS, 80.4 ps at FF) and floorplan utilisation fail as
listed in `signoff/pending`, so `make signoff` exits 2. Open: the project's own clock tree check (register skew 101.0 ps at SS
and 80.4 ps at FF against 62.5) and the floorplan check's utilisation item (54.33%); both are in
`signoff/pending` and below.

The design is one flat level, `tennantite_vp`. Timing is at SS, 0.63 V, 100 C in `func` unless
stated. Figures that rest on the SRAM macros' abstract and typical-only views are estimates.

| target | specification | measured | source |
|---|---|---|---|
| clock | 800 MHz at SS with 5% OCV, hold at SS, TT and FF | setup +1.5 ps at SS; hold +0.5 ps (worst over the corners, at FF) | signoff `slack` (36 of 36 items), R14 |
| scan shift | 100 MHz | passes; hold +45.1 ps at SS and +9.9 ps at FF in `shift` | signoff `slack`; `make paths`, R14 |
| uncertainty, derates | setup 38 ps, hold 8 ps, 5% OCV, 10% on typical-only macros | as specified | signoff `sdc`, R14 |
| port budgets | lookup in 500 ps, retire and flush in 560 ps, outputs 625 ps, scan 5 ns | from the mean clock arrival, met | signoff `sdc`, `slack`, R14 |
| latency | at most 5 cycles | 4 cycles | bench `workload`, `FIGURE lookup_latency_cycles`, R14 |
| throughput | one block of eight predictions per cycle | 1.0000 blocks per cycle over 2,500 sustained cycles | bench `workload`, R14 |
| prediction | cycle for cycle with the reference model | 15 of 15 bench items on the RTL, 24 of 24 gate-level runs on the synthesised and final netlists | signoff `bench`, `gatesim`, R14 |
| equivalence | netlist equal to the RTL | `equiv` and `rtl` pass | signoff, R14 |
| coverage | 90% of lines and branches | 100% and 100%, no exclusion | signoff `coverage`, R14 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (the survivor, 104, is argued equivalent in runs/R10) | signoff `mutants`, R14 |
| outline | rectangle 1.4:1, 53% at RTL freeze | core 232.848 x 166.320 um, die 235.008 x 168.480 um (1.395:1, 39,594 um2 against the goal of 39,595); 54.33% at the floorplan with the RTL change after freeze (open; 52.66% with the frozen RTL, R07) | floorplan check and signoff `goals`, R14 |
| layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, grid to M9 | signoff `routing`, floorplan check, R14 |
| layout | routed, DRC and LVS clean | routing, drc (82 of 408 windows) and lvs pass; 0 router violations after the ECO; 744,216 um of wire | signoff, R14 |
| electrical | Liberty and SDC slew, capacitance, fanout; a buffer at each port | pass (13 of 13 items) | signoff `electrical`, R14 |
| SLVT | at most 35% of cells | 0.4% (243 of 62,544) | `checks/slvt_share.py`, R14 |
| idle power | at most 15% of full load | 4.1% (0.710 of 17.328 mW standard-cell power) | `checks/idle_power.py`, R14 |
| power | (estimate) | 78.9 mW at TT with the macros' estimate | signoff `power`, R14 |
| static IR drop | at most 2% per rail | VDD 0.81% (5.67 mV), VSS 0.90% (6.28 mV), 78.9 mW at TT with the macros' estimate | signoff `ir`, R14 |
| clock pins | clock-pin slew at most 60 ps at TT; port registers within 62.5 ps of the mean | pass: slowest clock pin 34.7 ps at TT; port registers at most 45.9 ps from the mean at SS, 51.0 ps at TT and 53.8 ps at FF | signoff `clocks` (10 of 10 items), R14 |
| clock tree | register skew at most 62.5 ps at SS and FF, macro pins 25 to 75 ps ahead of the register mean | fails: skew 101.0 ps at SS and 80.4 ps at FF; macro lead 62.8 to 89.9 ps at SS, 42.7 to 69.2 ps at FF | `checks/clock_tree.tcl`, R14 |
| size | about 50,000 cells | 52,261 after synthesis (52,251 in signoff's count), 62,544 routed (5,194 hold buffers) | synthesis and `make paths`, R14 |
| hand-off views | each view loads; model port timing against the block's | LEF and three Liberty files load; largest difference +48.3 ps at SS (allowance 49.5) and +26.0 ps at FF (32.1) | `make handoff-check`, R14 |

What is open, with its cause:

- The clock tree, whose register skew exceeds the bound, most of it inside the larger gated
  branches (three attempts at the clock-tree stage, none adopted, are in runs/R10_closure.rst).
  R14's 101.0 ps at SS is the best figure of any run. The `u_words_gate` branch has leaf
  buffers at the end of long wires from their parent (one takes 110 ps at SS to a 6.5 fF load),
  which set the worst hold path (107.6 ps of skew at FF) and made the port register late that
  the ECO's new step corrects. Setup and hold close at sign-off in spite of it, with 5,194 hold
  buffers.
- The floorplan check's utilisation item, which the RTL change after freeze moved to 54.33% with
  the outline held at the locked die area goal.
- Hold at FF closes with 0.5 ps to spare, and setup at SS with 1.5 ps: the block meets its
  targets with no margin beyond the specification's uncertainties.

## Release 1.0

Release 1.0 is commit d3eaa34, tagged `v1.0`. Its RTL, constraints, flow
and sign-off configuration are those of commit ac760a3, on which R14 ended (see Targets and
results for how R14 was made); since then only documents, run records, R14's figures in
`runs/signoff.csv`, `doc/layout.png` and `signoff/pending` have changed. `signoff run
signoff/tennantite_vp.toml --release` on R14's build (17:31 to 17:47, about 16 minutes) gave
**SIGNOFF PASS tennantite_vp: 29 passed** (`record` among them: R14's figures within 2% of
`runs/signoff.csv`); not applicable: frozen, antenna, rebuilt, levels, faults. The own checks
that stay open (clock tree skew, floorplan utilisation) are listed under Targets and results
and in `signoff/pending`. The tag `v1.0` first stood on d93f5f3, release 1.0 as cut on R11's
build, which was not signed off; it was moved to the signed-off release.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/tennantite_vp.toml --only lock,design,bench,coverage,mutants`, the four-state check
after reset, synthesis and the flow through placement, `signoff run --early` on the placed database and
the project's floorplan and scan check. `make signoff` rebuilds everything from a clean checkout to GDS
and runs the whole sign-off and the project's own checks.

| target | result |
|---|---|
| `make release` | the SRAM release in `build/release`, every macro of the platform but fakeram7_256x256 |
| `make synth` | `build/synth/tennantite_vp.v` |
| `make floorplan pdn` | `build/pnr/1_floorplan.odb`, `2_pdn.odb` |
| `make place cts route final` | `build/pnr/3_place.odb` to `6_final.odb` |
| `make eco` | the closure ECO on the routed database, `build/pnr/5_eco.odb`, which the final stage reads |
| `make picture` | the layout picture `doc/layout.png` from the final database (`flow/picture.tcl`) |
| `make handoff` | every view for core integration in `build/pnr/views` (doc/integration.rst) |
| `make handoff-check handoff-check-fail` | each view loaded by its consumer's tool, the model's port timing against the block's, and each check on a broken view |
| `make paths` | worst setup and hold paths per corner and mode in `build/pnr/reports` |
| `make model` | the reference model's own tests |

`build/` may be a link to a cache folder. Each stage is redone when the content of its inputs changes.
`.ci/run` (which calls `make ci`) took 14 min 20 s on this machine (15 cores, 47 GB) from a fresh
clone of commit f42304e with an empty HOME, beside the release run (6 passed, 0 failed, the
floorplan check open as listed in `signoff/pending`), and 16 minutes for 856e4c5 beside R14's
synthesis and placement; most of it is
synthesis, placement and mutants. `make signoff` from an empty build folder took 2 h 41 min in
run R14 (13:12 to 15:53 on 856e4c5): synthesis under a minute, floorplan to placement 11
minutes, the clock tree 7 minutes, global and detailed route 1 h 13 min (the detailed route
50 min on twelve threads), the closure ECO with its whole-die route 32 min (27 min on fourteen
threads), then the final stage, views, paths and the sign-off step with the own checks. Its
second pass from the ECO stage took 1 h 13 min. Its largest process, the ECO's detailed route,
took 37.7 GB of memory, so a machine for the whole build needs about 48 GB and should run
nothing else beside the detailed routes. On the machine of earlier sessions the same build
took 6 h 41 min (R11).

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts as
signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
