# Tennantite-VP

Tennantite-VP is the block-based stride and context value predictor of one core of a 64-core server
processor. Fetch sends it one block address per cycle and receives, four cycles later, a 64-bit
prediction for each of the block's eight instruction slots, each a last value plus a stride. The strides
come from a base table and four history-tagged tables, and a speculative window of the youngest
predictions supplies the last values of blocks still in flight. Retire sends the actual values back on a
valid/ready link, and the block trains its tables in cycles that lookups leave free. It is one flat
level, `tennantite_vp`, on ASAP7 at 800 MHz with ten single-port SRAM macros of the new SRAM release,
which withdraws the 256x256 macro.

![routed layout of run R18](doc/layout.png)

The RTL was frozen at commit f34cdb1. Three changes were made after freeze for findings of the review
of the design changes (specification, section RTL freeze): commit 7f6bcef for R2-1 and R2-2,
commit 8392207 for the cases of R2-1 that the first left open, and commit 6586b54 for R2-6. The
specification is [doc/specification.rst](doc/specification.rst), the ports and the order of
colliding requests are in [doc/interface.rst](doc/interface.rst), and the floorplan, grid, clocking
and budgets are in [doc/floorplan.rst](doc/floorplan.rst). The review findings and the tests that
cover them are in [doc/design_review.rst](doc/design_review.rst), and what core integration
receives is in [doc/integration.rst](doc/integration.rst).

## Targets and results

**The design is not signed off.** Run R18 lays out the current design (RTL of commit 6586b54) and
gives **SIGNOFF PASS tennantite_vp: 27 passed** (not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record), but two of the project's own checks fail: the clock tree's register skew
and the floorplan utilisation, both listed in `signoff/pending` and below. The requirements call the
block signed off only when the sign-off command passes with every own check passing.

R18 is `make handoff paths` in a fresh clone with an empty build folder (commit 20a34fb, brought to
6e74088 before the route stage, so that the detailed route ran on fourteen threads), followed by
`make signoff SIGNOFF_ARGS=--record` in the same clone and build folder at commit 66037c5, whose
changes since 6e74088 touch no file that a stage reads. Every stage ran once, with one pass of the
closure ECO. The record is [runs/R18_inflight_marks.rst](runs/R18_inflight_marks.rst) and the figures
are in `runs/signoff.csv`. Own checks of R18: scan shift, idle power, SLVT, four-state, flow guard
and the hand-off check (SS and FF) pass, every failure case fails as it should, and the clock tree
and the floorplan utilisation fail, so `make signoff` exits with an error.

The design is one flat level, `tennantite_vp`. Timing is at SS, 0.63 V, 100 C in `func` unless
stated. Figures that rest on the SRAM macros' abstract and typical-only views are estimates. Every
figure below is R18's. Commit 487b27b, after R18, lengthened the bench run `reset_traffic` (a
reset while the update engine is in compute 1, compute 2 or the write step) and changed no RTL,
constraint or flow file: the bench, coverage and mutant figures of CI on 487b27b match the table,
and no gate-level run of the new `reset_traffic` vectors has been made.

| target | specification | measured | source |
|---|---|---|---|
| clock | 800 MHz at SS with 5% OCV, hold at SS, TT and FF | setup +11.1 ps at SS; hold +9.9 ps (worst over the corners, at FF) | signoff `slack` |
| scan shift | 100 MHz, `scan_en`, `scan_in` and `scan_out` with 5 ns of the period | passes at SS, TT and FF; the worst setup path in `shift` at SS runs from `scan_en` to the test enable of `u_lookup/u_window/g_entry[2].u_gate`, +3,790.5 ps | signoff `slack`; `make paths` |
| uncertainty, derates | setup 38 ps, hold 8 ps, 5% OCV, 10% on typical-only macros | as specified | signoff `sdc` |
| port budgets | lookup in 500 ps, retire and flush in 560 ps, outputs 625 ps, scan 5 ns | from the mean clock arrival, met | signoff `sdc`, `slack` |
| latency | at most 5 cycles | 4 cycles | bench `workload`, `FIGURE lookup_latency_cycles` |
| throughput | one block of eight predictions per cycle | 1 block per cycle over the sustained workload | bench `workload` |
| prediction | cycle for cycle with the reference model | 15 of 15 bench items on the RTL, 24 of 24 gate-level runs on the synthesised and final netlists | signoff `bench`, `gatesim` |
| equivalence | netlist equal to the RTL | pass | signoff `equiv`, `rtl` |
| coverage | 90% of lines and branches | 100% (280 of 280) and 100% (118 of 118), no exclusion | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff `mutants` |
| outline | rectangle 1.4:1, 53% at RTL freeze | core 232.848 x 166.320 um, die 235.008 x 168.480 um (1.395:1, 39,594 um2 against the goal of 39,595); 54.48% at the floorplan with the RTL changes after freeze (open; 52.66% with the frozen RTL, R07) | floorplan check and signoff `goals` |
| layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, grid to M9 | signoff `routing`, floorplan check |
| layout | routed, DRC and LVS clean | routing, drc (82 of 408 windows) and lvs pass; 0 router violations after the ECO; 748,907 um of wire | signoff `routing`, `drc`, `lvs` |
| electrical | Liberty and SDC slew, capacitance, fanout; a buffer at each port | pass (13 of 13 items) | signoff `electrical` |
| SLVT | at most 35% of cells | 0.2% (154 of 62,981) | `checks/slvt_share.py` |
| idle power | at most 15% of full load | 3.8% (0.659 of 17.318 mW standard-cell power) | `checks/idle_power.py` |
| power | (estimate) | 78.9 mW at TT with the macros' estimate | signoff `power` |
| static IR drop | at most 2% per rail | VDD 0.81% (5.67 mV), VSS 0.90% (6.29 mV), with the macros' power estimate | signoff `ir` |
| clock pins | clock-pin slew at most 60 ps at TT; port registers within 62.5 ps of the mean | pass: at most 28.1 ps at TT; port registers at most 41.5 ps from the mean at SS, 34.2 ps at TT and 29.3 ps at FF | signoff `clocks` |
| clock tree | register skew at most 62.5 ps at SS and FF, macro pins 25 to 75 ps ahead of the register mean | fails: skew 114.6 ps at SS and 97.9 ps at FF; macro lead 59.1 to 82.8 ps at SS, 42.3 to 64.3 ps at FF | `checks/clock_tree.tcl` |
| size | about 50,000 cells | 52,692 after synthesis (52,682 in signoff's count), 62,981 routed (5,252 hold buffers) | synthesis and `make paths` |
| hand-off views | each view loads; model port timing against the block's | LEF and three Liberty files load; largest difference +48.6 ps at SS (allowance 50.7) and +26.5 ps at FF (allowance 32.5), both on output holds; four failure cases fail as they should | `make handoff-check handoff-check-fail` |

What is open, with its cause:

- The clock tree. Register skew is 114.6 ps at SS and 97.9 ps at FF against the bound of 62.5 ps,
  and worse than R14's 101.0 ps and 80.4 ps (R17: 120.6 and 101.9), so the figure that the earlier
  layout reached is not restored. The worst pairs capture in the gated branch of
  `u_update/u_words_gate`, whose leaf buffer `clkbuf_leaf_5_u_update/u_words_gate/gated_clk` hangs
  59.2 ps of wire from its parent and sees a 188.3 ps input slew, so its registers arrive about
  106 ps after the register mean at SS. The macro lead at SS reaches 82.8 ps against 75. The same
  tree gave 70.3 ps at SS on placement parasitics and 93.7 ps on global-route parasitics, and a
  leaf rebalancing step at the clock-tree stage (runs/trials/R18_leaf_balance.patch) changed neither.
  Setup and hold close at sign-off in spite of it, with 5,252 hold buffers.
- The floorplan check's utilisation item, which the RTL changes after freeze moved to 54.48%
  with the outline held at the locked die area goal.
- A block that always has an instance in flight after its first instances missed the base table is
  never predicted until the loop drains (review finding R2-6 and its fix, specification, Last
  value). The marks cover all eight slots, so slots whose constant values the base table already
  holds are not predicted either while the block is in flight. The sustained workload's
  predictions did not change.

## Releases

Release 1.0 is commit d3eaa34, tagged `v1.0`, cut from run R14 (`signoff run
signoff/tennantite_vp.toml --release` on R14's build gave SIGNOFF PASS tennantite_vp: 29 passed,
while the project's clock-tree check failed with 101.0 ps of register skew at SS, so R14 was not
signed off either). Its RTL is that of commit 7f6bcef, before commit 8392207, so it still has the cases of
review finding R2-1 that 8392207 closes, and its constraints time `scan_en` in no mode. No release
has been cut since, and none from R18, which is not signed off.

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
`.ci/run` (which calls `make ci`) passed from a fresh clone of commit 487b27b with an empty HOME in
27 min 28 s, beside the first stages of a whole build (6 passed, 0 failed, the floorplan utilisation
open as listed in `signoff/pending`); alone, on 4016934, it took 17 min 23 s. Commit 487b27b adds a
case to the bench run `reset_traffic` (a reset while the update engine is in compute 1, compute 2 or
the write step) and changes no RTL, constraint or flow file; this commit changes only the README.
Most of the CI time is synthesis, placement and mutants. In R18 the
stages from an empty build folder took: synthesis under a minute, floorplan to placement 10 minutes,
the clock tree 15 minutes, global route and repair 35 minutes, the detailed route 1 h 2 min on
fourteen threads (peak 36.8 GB), and the closure ECO 42 minutes with extraction and its whole-die
route (33 min 21 s on fourteen threads, peak 37.4 GB). The final stage, views and paths took about
20 minutes and the sign-off step with the own checks 26. A machine for the whole build therefore
needs about 48 GB and should run nothing else beside the detailed routes. The same detailed route
has taken from 52 minutes to 2 h 4 min on machines of this kind (R16, R17).

## Tools

The project needs the machine's `signoff` command (the project's sign-off; the design counts as
signed off only with SIGNOFF PASS and every own check passing), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
