# Tennantite-VP

Tennantite-VP is the block-based stride and context value predictor of one core of a 64-core server
processor. Fetch sends it one block address per cycle and receives, four cycles later, a 64-bit
prediction for each of the block's eight instruction slots, each a last value plus a stride. The strides
come from a base table and four history-tagged tables, and a speculative window of the youngest
predictions supplies the last values of blocks still in flight. Retire sends the actual values back on a
valid/ready link, and the block trains its tables in cycles that lookups leave free. It is one flat
level, `tennantite_vp`, on ASAP7 at 800 MHz with ten single-port SRAM macros of the new SRAM release,
which withdraws the 256x256 macro.

![routed layout of run R13](doc/layout.png)

The RTL was frozen at commit f34cdb1. One change was made after freeze, at commit 7f6bcef, for
findings R2-1 and R2-2 of the review of the design changes (specification, section RTL freeze). The
specification is [doc/specification.rst](doc/specification.rst), the ports and the order of colliding
requests are in [doc/interface.rst](doc/interface.rst), and the floorplan, grid, clocking and budgets
are in [doc/floorplan.rst](doc/floorplan.rst). The review findings and the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst), and what core integration receives is in
[doc/integration.rst](doc/integration.rst).

## Targets and results

**Run R13 gave SIGNOFF PASS at `tennantite_vp`** (28 checks passed; `make signoff
SIGNOFF_ARGS=--record` on commit dceb8e7, RTL 7f6bcef, record
[runs/R13_signoff.rst](runs/R13_signoff.rst); its figures are in `runs/signoff.csv`). R13 kept
R12's synthesis to placement from the build folder, whose inputs it does not change, and ran again
from the clock tree. Run R14, `make signoff SIGNOFF_ARGS=--record` on commit 856e4c5 (RTL
7f6bcef) from an empty build folder in a clean checkout, started at 13:12 and is in progress; it
is the run that release 1.0 is to rest on. Open: the project's own clock tree check (register
skew 132.7 ps at SS and 91.2 ps at FF against 62.5), the floorplan check's utilisation item
(54.33%) and the hand-off port comparison at SS (48.9 ps against the check's 47.6 ps); these
are in `signoff/pending` and below. The release run (`signoff run --release`) has not been made
on a signed-off build: release 1.0 (below) still rests on R11 and is not signed off, and
`doc/integration.rst` and the views it describes carry R11's figures.

The design is one flat level, `tennantite_vp`. Timing is at SS, 0.63 V, 100 C in `func` unless
stated. Figures that rest on the SRAM macros' abstract and typical-only views are estimates. Each
row names the run that gave its figure; "pass" without a figure means that the run's record kept
only the verdict of that check.

| target | specification | measured | source |
|---|---|---|---|
| clock | 800 MHz at SS with 5% OCV, hold at SS, TT and FF | setup +0.8 ps at SS; hold +2.9 ps (worst over the corners, at FF) | signoff `slack` (36 of 36 items), R13 |
| scan shift | 100 MHz | passes; hold +59.2 ps at SS and +17.4 ps at FF in `shift` | signoff `slack`, R13; `make paths`, R13 |
| uncertainty, derates | setup 38 ps, hold 8 ps, 5% OCV, 10% on typical-only macros | as specified | signoff `sdc`, R13 |
| port budgets | lookup in 500 ps, retire and flush in 560 ps, outputs 625 ps, scan 5 ns | from the mean clock arrival, met | signoff `sdc`, `slack`, R13 |
| latency | at most 5 cycles | 4 cycles | bench `workload`, `FIGURE lookup_latency_cycles`, R13 |
| throughput | one block of eight predictions per cycle | 1.0000 blocks per cycle over 2,500 sustained cycles | bench `workload`, R13 |
| prediction | cycle for cycle with the reference model | 15 of 15 bench items on the RTL; gate-level runs on the synthesised and final netlists pass | signoff `bench`, `gatesim`, R13 |
| equivalence | netlist equal to the RTL | `equiv` and `rtl` pass | signoff, R13 |
| coverage | 90% of lines and branches | 100% and 100%, no exclusion | signoff `coverage`, R13 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (the survivor, 104, is argued equivalent in runs/R10) | signoff `mutants`, R13 |
| outline | rectangle 1.4:1, 53% at RTL freeze | core 232.848 x 166.320 um, die 235.008 x 168.480 um (1.395:1, 39,594 um2 against the goal of 39,595); 54.33% at the floorplan with the RTL change after freeze (open; 52.66% with the frozen RTL, R07) | floorplan check and signoff `goals`, R13 |
| layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, grid to M9 | signoff `routing`, floorplan check, R13 |
| layout | routed, DRC and LVS clean | routing, drc and lvs pass; 0 router violations after the ECO; 742,229 um of wire | signoff, R13 |
| electrical | Liberty and SDC slew, capacitance, fanout; a buffer at each port | pass | signoff `electrical`, R13 |
| SLVT | at most 35% of cells | 0.4% (229 of 62,452) | `checks/slvt_share.py`, R13 |
| idle power | at most 15% of full load | pass (R11: 4.1%, 0.708 of 17.281 mW standard-cell power) | `checks/idle_power.py`, R13 and R11 |
| power | (estimate) | 78.9 mW at TT with the macros' estimate | signoff `power`, R13 |
| static IR drop | at most 2% per rail | pass (R11: VDD 0.81%, VSS 0.90%) | signoff `ir`, R13 and R11 |
| clock pins | clock-pin slew at most 60 ps at TT; port registers within 62.5 ps of the mean | pass | signoff `clocks`, R13 |
| clock tree | register skew at most 62.5 ps at SS and FF, macro pins 25 to 75 ps ahead of the register mean | fails: skew 132.7 ps at SS and 91.2 ps at FF; macro lead 63.7 to 87.4 ps at SS, 42.9 to 65.3 ps at FF | `checks/clock_tree.tcl`, R13 |
| size | about 50,000 cells | 52,251 after synthesis, 62,452 routed (5,123 hold buffers) | synthesis and `make paths`, R13 |

What is open, with its cause:

- The clock tree, whose register skew exceeds the bound, most of it inside the larger gated
  branches (three attempts at the clock-tree stage, none adopted, are in runs/R10_closure.rst).
  R13's tree is R12's: 132.7 ps at SS and 91.2 ps at FF on the final database, set by one leaf of
  the compute stage's gate whose five registers arrive 90 to 101 ps after the mean at SS
  (runs/R12_clean_checkout.rst). The best figure, 105.8 ps at SS, is R07's, on the RTL before
  the change after freeze. Setup and hold close at sign-off in spite of it, with 5,123 hold
  buffers and the closure ECO.
- The floorplan check's utilisation item, which the RTL change after freeze moved to 54.33% with
  the outline held at the locked die area goal.
- The hand-off port comparison at SS: the timing model reads `pr_value[469]` hold 48.9 ps later
  than the block's own netlist and SPEF, against 47.6 ps (10% of the clock insertion) that the
  model's construction explains; FF passes (doc/integration.rst, Timing model accuracy).
- Release 1.0 on a signed-off build (below).

## Release 1.0

Release 1.0 is commit d93f5f3, tagged `v1.0`. Its RTL,
constraints, flow and sign-off configuration are those of commit 08398d9, which R11 built from a
clean checkout; since then only documents, run records, the trial script in `runs/trials`, R11's
figures in `runs/signoff.csv`, `doc/layout.png` and the rows of `signoff/pending` for R11's misses
have changed. `signoff run signoff/tennantite_vp.toml --release` on R11's build gave
SIGNOFF FAIL (26 checks passed, including `record` against R11's figures in `runs/signoff.csv`; `slack` and `clocks` failed with the same items as in R11; 34 min 39 s). **Release 1.0 is not signed off**: it carries the misses listed under Targets and
results, and integration should take its views (doc/integration.rst) as those of a block whose
internal setup and hold and two clock pins still fail, with the port timing and the views
themselves checked.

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
`.ci/run` (which calls `make ci`) took 16 minutes on this machine (15 cores, 47 GB) from a fresh
clone of commit 856e4c5 with an empty HOME, beside the synthesis and placement of run R14 (6
passed, 0 failed, the floorplan check open as listed in `signoff/pending`); most of it is
synthesis, placement and mutants. `make signoff` took 6 h 41 min from a clean checkout in run R11
(the detailed route on twelve threads 2 h 10 min, the closure ECO's whole-die route on fourteen
threads 1 h 35 min). In R13 the stages from the clock tree to the end of the sign-off step took
5 h 23 min (detailed route 1 h 48 min, the ECO's route 1 h 15 min); in R14, from an empty build
folder, synthesis took under a minute and the floorplan, grid and placement 15 minutes. The
largest process of a whole build took 39.2 GB of memory (R11), so a machine for it needs about
48 GB and should run nothing else beside the detailed routes.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts as
signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
