# Tennantite-VP

Tennantite-VP is the block-based stride and context value predictor of one core of a 64-core server
processor. Fetch sends it one block address per cycle and receives, four cycles later, a 64-bit
prediction for each of the block's eight instruction slots, each a last value plus a stride. The strides
come from a base table and four history-tagged tables, and a speculative window of the youngest
predictions supplies the last values of blocks still in flight. Retire sends the actual values back on a
valid/ready link, and the block trains its tables in cycles that lookups leave free. It is one flat
level, `tennantite_vp`, on ASAP7 at 800 MHz with ten single-port SRAM macros of the new SRAM release,
which withdraws the 256x256 macro.

![routed layout of run R16](doc/layout.png)

The RTL was frozen at commit f34cdb1. Two changes were made after freeze for findings of the review
of the design changes (specification, section RTL freeze): commit 7f6bcef for R2-1 and R2-2, and
commit 8392207 for the cases of R2-1 that the first left open. The specification is
[doc/specification.rst](doc/specification.rst), the ports and the order of colliding requests are
in [doc/interface.rst](doc/interface.rst), and the floorplan, grid, clocking and budgets are in
[doc/floorplan.rst](doc/floorplan.rst). The review findings and the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst), and what core integration receives is in
[doc/integration.rst](doc/integration.rst).

## Targets and results

**Run R16 gave SIGNOFF FAIL at `tennantite_vp`: 26 checks passed, and `clocks` failed on one
clock pin** (66.1 ps of slew at TT on `u_update/tag_hit[2]_reg/CLK`, against 60 ps). The current
design is therefore not signed off. The item is listed in `signoff/pending`, under which
`signoff run --only clocks` on R16's build reads it as open (SIGNOFF PARTIAL, `clocks` OPEN). R16 lays out commit 8392207 (the second RTL change after freeze, and `scan_en`
timed in `shift`) in a fresh clone with an empty build folder: `make handoff paths` built every
stage from the SRAM release to the routed database, the closure ECO ran twice more from the routed
database after its hold margin (commit bd0eed9) and then its setup margin (commit fdeadf6) were
raised, and `make signoff SIGNOFF_ARGS=--record` then ran in the same clone and build folder on
commit 6f6c68f, which changed no stage's inputs and reran only `make paths`. The record is
[runs/R16_unwritten_marks.rst](runs/R16_unwritten_marks.rst) and the figures are in
`runs/signoff.csv`. Since then the closure ECO has gained a step for the slew item below (commit
75026cf, `flow/eco.tcl`), so R16's figures are those of `flow/eco.tcl` as of 6f6c68f. Run R17,
`make signoff SIGNOFF_ARGS=--record` in a fresh clone of commit 276bf2a with an empty build
folder, takes the new step; it had reached the closure ECO when this README was written, and
none of its figures is given here.
Own checks of R16:
scan shift, idle power, SLVT, four-state and flow guard pass, and the clock tree and the floorplan
utilisation fail as listed in `signoff/pending`, so `make signoff` exits 2.

The design is one flat level, `tennantite_vp`. Timing is at SS, 0.63 V, 100 C in `func` unless
stated. Figures that rest on the SRAM macros' abstract and typical-only views are estimates. Every
figure below is R16's.

| target | specification | measured | source |
|---|---|---|---|
| clock | 800 MHz at SS with 5% OCV, hold at SS, TT and FF | setup +8.2 ps at SS; hold +9.8 ps (worst over the corners, at FF) | signoff `slack` |
| scan shift | 100 MHz, `scan_en`, `scan_in` and `scan_out` with 5 ns of the period | passes at SS, TT and FF; from `scan_en` setup +3,873.3 ps at SS and hold +24.6 ps at FF | signoff `slack`; `make paths` |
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
| layout | routed, DRC and LVS clean | routing, drc (82 of 408 windows) and lvs pass; 0 router violations after the ECO; 766,491 um of wire | signoff `routing`, `drc`, `lvs` |
| electrical | Liberty and SDC slew, capacitance, fanout; a buffer at each port | pass (13 of 13 items) | signoff `electrical` |
| SLVT | at most 35% of cells | 0.4% (242 of 63,916) | `checks/slvt_share.py` |
| idle power | at most 15% of full load | 3.8% (0.659 of 17.530 mW standard-cell power) | `checks/idle_power.py` |
| power | (estimate) | 79.1 mW at TT with the macros' estimate | signoff `power` |
| static IR drop | at most 2% per rail | VDD 0.81% (5.67 mV), VSS 0.90% (6.29 mV), 79.1 mW at TT with the macros' estimate | signoff `ir` |
| clock pins | clock-pin slew at most 60 ps at TT; port registers within 62.5 ps of the mean | fails on one pin: 66.1 ps at TT on `u_update/tag_hit[2]_reg/CLK` (1 of 12,899); port registers at most 50.1 ps from the mean at SS, 37.5 ps at TT and 30.6 ps at FF | signoff `clocks` |
| clock tree | register skew at most 62.5 ps at SS and FF, macro pins 25 to 75 ps ahead of the register mean | fails: skew 138.8 ps at SS and 111.4 ps at FF; macro lead 52.3 to 79.6 ps at SS, 34.4 to 60.6 ps at FF | `checks/clock_tree.tcl` |
| size | about 50,000 cells | 52,377 after synthesis (52,367 in signoff's count), 63,916 routed (6,225 hold buffers) | synthesis and `make paths` |
| hand-off views | each view loads; model port timing against the block's | LEF and three Liberty files load; largest difference +50.3 ps at SS (allowance 50.8) and +27.7 ps at FF (33.2) | `make handoff-check` |

What is open, with its cause:

- The clock-pin slew of `u_update/tag_hit[2]_reg/CLK`, 66.1 ps at TT against 60. Its leaf
  buffer, a BUFx12 with 31 ps at its output, reaches four registers over 101 um of wire, 29 um
  of it to this register. The clock-tree stage moves a register to a nearer leaf only beyond
  30 um. The closure ECO now moves a register that lies more than 20 um from the buffer of a
  slow leaf to the nearest leaf of the same branch and depth within 20 um (commit 75026cf); on
  R16's routed database it moved `tag_hit[2]_reg` to a leaf 5.8 um away. No sign-off has yet
  read a layout with that step.
- The clock tree, whose register skew exceeds the bound, most of it inside the larger gated
  branches of `u_update` (three attempts at the clock-tree stage, none adopted, are in
  runs/R10_closure.rst). Their leaf buffers sit at the end of long wires from their parents,
  so the capture clocks of the worst hold paths come over 100 ps after the register mean at FF.
  Setup and hold close at sign-off in spite of it, with 6,225 hold buffers.
- The floorplan check's utilisation item, which the RTL changes after freeze moved to 54.41%
  with the outline held at the locked die area goal.
- Review finding R2-6 (doc/design_review.rst): a window entry without a last value leaves the
  base entry unmarked, so a lookup can be predicted valid from a base entry that is behind the
  instances in flight. The RTL and the model agree on it, and no test asserts against it.

## Releases

Release 1.0 is commit d3eaa34, tagged `v1.0`, signed off on run R14 (`signoff run
signoff/tennantite_vp.toml --release` on R14's build gave **SIGNOFF PASS tennantite_vp: 29
passed**). Its RTL is that of commit 7f6bcef, before commit 8392207, so it still has the cases of
review finding R2-1 that 8392207 closes, and its constraints time `scan_en` in no mode. No release
has been cut from R16, because R16 is not signed off.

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
first iteration, none after the last, 764,749 um of wire).

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts as
signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
