# Tennantite-VP

Tennantite-VP is the block-based stride and context value predictor of one core of a 64-core server
processor. Fetch sends it one block address per cycle and receives, four cycles later, a 64-bit
prediction for each of the block's eight instruction slots, each a last value plus a stride. The strides
come from a base table and four history-tagged tables, and a speculative window of the youngest
predictions supplies the last values of blocks still in flight. Retire sends the actual values back on a
valid/ready link, and the block trains its tables in cycles that lookups leave free. It is one flat
level, `tennantite_vp`, on ASAP7 at 800 MHz with ten single-port SRAM macros of the new SRAM release,
which withdraws the 256x256 macro.

![routed layout of run R17](doc/layout.png)

The RTL was frozen at commit f34cdb1. Two changes were made after freeze for findings of the review
of the design changes (specification, section RTL freeze): commit 7f6bcef for R2-1 and R2-2, and
commit 8392207 for the cases of R2-1 that the first left open. The specification is
[doc/specification.rst](doc/specification.rst), the ports and the order of colliding requests are
in [doc/interface.rst](doc/interface.rst), and the floorplan, grid, clocking and budgets are in
[doc/floorplan.rst](doc/floorplan.rst). The review findings and the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst), and what core integration receives is in
[doc/integration.rst](doc/integration.rst).

## Targets and results

**Run R17 gave SIGNOFF PASS at `tennantite_vp`: 27 passed** (not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record). R17 lays out the current design (RTL of commit 8392207)
in a fresh clone of commit 276bf2a with an empty build folder: `make signoff SIGNOFF_ARGS=--record`
built every stage from the SRAM release to GDS and the views, with one pass of the closure ECO. That
sign-off step failed only on the row of `signoff/pending` that R16's clock-pin slew had needed
(nothing failed under it; 42.8 ps at TT on the same pin). Commit 81d1175 removed the row and
nothing else, and `signoff run signoff/tennantite_vp.toml --record` then ran again on the same
clone, at 81d1175, and build folder and gave the verdict above. The record is
[runs/R17_clean_checkout.rst](runs/R17_clean_checkout.rst) and the figures are in
`runs/signoff.csv`. The closure ECO's slow-leaf step (commit 75026cf) found no slow leaf in R17
and moved no register. Own checks of R17: scan shift, idle power, SLVT, four-state and flow guard
pass; the clock tree and the floorplan utilisation fail as listed in `signoff/pending`, and the
hand-off port comparison fails at SS by 0.7 ps (below), so `make signoff` and `make handoff-check`
exit with an error.

The design is one flat level, `tennantite_vp`. Timing is at SS, 0.63 V, 100 C in `func` unless
stated. Figures that rest on the SRAM macros' abstract and typical-only views are estimates. Every
figure below is R17's.

| target | specification | measured | source |
|---|---|---|---|
| clock | 800 MHz at SS with 5% OCV, hold at SS, TT and FF | setup +11.6 ps at SS; hold +1.5 ps (worst over the corners, at FF) | signoff `slack` |
| scan shift | 100 MHz, `scan_en`, `scan_in` and `scan_out` with 5 ns of the period | passes at SS, TT and FF; the worst setup path in `shift` at SS runs from `scan_en` to the test enable of `u_update/u_compute1_gate`, +3,888.0 ps | signoff `slack`; `make paths` |
| uncertainty, derates | setup 38 ps, hold 8 ps, 5% OCV, 10% on typical-only macros | as specified | signoff `sdc` |
| port budgets | lookup in 500 ps, retire and flush in 560 ps, outputs 625 ps, scan 5 ns | from the mean clock arrival, met | signoff `sdc`, `slack` |
| latency | at most 5 cycles | 4 cycles | bench `workload`, `FIGURE lookup_latency_cycles` |
| throughput | one block of eight predictions per cycle | 1.0000 blocks per cycle over 2,500 sustained cycles | bench `workload` |
| prediction | cycle for cycle with the reference model | 15 of 15 bench items on the RTL, 24 of 24 gate-level runs on the synthesised and final netlists | signoff `bench`, `gatesim` |
| equivalence | netlist equal to the RTL | pass | signoff `equiv`, `rtl` |
| coverage | 90% of lines and branches | 100% and 100%, no exclusion | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (the survivor, 104, is argued equivalent in runs/R10) | signoff `mutants` |
| outline | rectangle 1.4:1, 53% at RTL freeze | core 232.848 x 166.320 um, die 235.008 x 168.480 um (1.395:1, 39,594 um2 against the goal of 39,595); 54.41% at the floorplan with the RTL changes after freeze (open; 52.66% with the frozen RTL, R07) | floorplan check and signoff `goals` |
| layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, grid to M9 | signoff `routing`, floorplan check |
| layout | routed, DRC and LVS clean | routing, drc (82 of 408 windows) and lvs pass; 0 router violations after the ECO; 764,752 um of wire | signoff `routing`, `drc`, `lvs` |
| electrical | Liberty and SDC slew, capacitance, fanout; a buffer at each port | pass (13 of 13 items) | signoff `electrical` |
| SLVT | at most 35% of cells | 0.3% (189 of 63,286) | `checks/slvt_share.py` |
| idle power | at most 15% of full load | 3.8% (0.662 of 17.414 mW standard-cell power) | `checks/idle_power.py` |
| power | (estimate) | 79.0 mW at TT with the macros' estimate | signoff `power` |
| static IR drop | at most 2% per rail | VDD 0.81% (5.67 mV), VSS 0.90% (6.28 mV), 79.0 mW at TT with the macros' estimate | signoff `ir` |
| clock pins | clock-pin slew at most 60 ps at TT; port registers within 62.5 ps of the mean | pass: at most 42.8 ps at TT (`u_update/tag_hit[2]_reg/CLK`); port registers at most 48.1 ps from the mean at SS, 36.0 ps at TT and 29.2 ps at FF | signoff `clocks` |
| clock tree | register skew at most 62.5 ps at SS and FF, macro pins 25 to 75 ps ahead of the register mean | fails: skew 120.6 ps at SS and 101.9 ps at FF; macro lead 53.7 to 79.2 ps at SS, 34.2 to 58.6 ps at FF | `checks/clock_tree.tcl` |
| size | about 50,000 cells | 52,377 after synthesis (52,367 in signoff's count), 63,286 routed (5,601 hold buffers) | synthesis and `make paths` |
| hand-off views | each view loads; model port timing against the block's | LEF and three Liberty files load; fails at SS: +50.0 ps on the hold of `pr_value[18]` against an allowance of 49.3 ps; FF not compared | `make handoff-check` |

What is open, with its cause:

- The clock tree, whose register skew exceeds the bound, most of it inside the larger gated
  branches of `u_update` (three attempts at the clock-tree stage, none adopted, are in
  runs/R10_closure.rst). Their leaf buffers sit at the end of long wires from their parents,
  so the capture clocks of the worst hold paths come over 100 ps after the register mean at FF.
  Setup and hold close at sign-off in spite of it, with 5,601 hold buffers.
- The floorplan check's utilisation item, which the RTL changes after freeze moved to 54.41%
  with the outline held at the locked die area goal.
- The hand-off port comparison (`make handoff-check`), which reads the timing model's hold of
  `pr_value[18]` 50.0 ps better than the block's own timing at SS, against an allowance of
  49.3 ps (10% of R17's clock insertion of 493.2 ps; R16 read +50.3 against 50.8). The check
  stops at the first failing corner, so FF was not compared on R17, and `make
  handoff-check-fail` stopped on the missing FF comparison without running its cases.
- Review finding R2-6 (doc/design_review.rst): a window entry without a last value leaves the
  base entry unmarked, so a lookup can be predicted valid from a base entry that is behind the
  instances in flight. The RTL and the model agree on it, and no test asserts against it.

## Releases

Release 1.0 is commit d3eaa34, tagged `v1.0`, signed off on run R14 (`signoff run
signoff/tennantite_vp.toml --release` on R14's build gave **SIGNOFF PASS tennantite_vp: 29
passed**). Its RTL is that of commit 7f6bcef, before commit 8392207, so it still has the cases of
review finding R2-1 that 8392207 closes, and its constraints time `scan_en` in no mode. No release
has been cut from R17: `signoff run --release` was not run on it.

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
`.ci/run` (which calls `make ci`) took 29 min 11 s from a fresh clone of commit 276bf2a with an
empty HOME, beside the synthesis, placement and clock-tree stages of run R17 (6 passed, 0 failed, the floorplan
utilisation open as listed in `signoff/pending`); on 49a8664 it took 15 min 13 s. Most of it is synthesis, placement and
mutants. In R16 the stages from an empty build folder took: synthesis under a minute, floorplan to
placement 9 minutes, the clock tree 7 minutes, global route and repair 30 minutes, the detailed
route 52 minutes on twelve threads, and each pass of the closure ECO 45 to 50 minutes with its
whole-die route (42 min 37 s on fourteen threads in the last pass). The final stage, views and
paths took about 15 minutes and the sign-off step with the own checks about 23. The ECO's
detailed route took up to 38.7 GB of memory, so a machine for the whole build needs about 48 GB
and should run nothing else beside the detailed routes. The machine of R17 (15 cores of 2.0 GHz,
47 GB) took 2 h 4 min for the same detailed route on twelve threads (23,192 violations after the
first iteration, none after the last, 764,749 um of wire), and the closure ECO's detailed route
1 h 25 min on fourteen threads.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts as
signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
