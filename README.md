# Tennantite-VP

Tennantite-VP is the block-based stride and context value predictor of one core of a 64-core server
processor. Fetch sends it one block address per cycle and receives, four cycles later, a 64-bit
prediction for each of the block's eight instruction slots, each a last value plus a stride. The strides
come from a base table and four history-tagged tables, and a speculative window of the youngest
predictions supplies the last values of blocks still in flight. Retire sends the actual values back on a
valid/ready link, and the block trains its tables in cycles that lookups leave free. It is one flat
level, `tennantite_vp`, on ASAP7 at 800 MHz with ten single-port SRAM macros of the new SRAM release,
which withdraws the 256x256 macro.

![routed layout of run R07](doc/layout.png)

The RTL is frozen at commit f34cdb1: from there an RTL change needs a reason from a report, a review or
a failing test (specification, section RTL freeze). The specification is [doc/specification.rst](doc/specification.rst), the ports and the order of
colliding requests are in [doc/interface.rst](doc/interface.rst), and the floorplan, grid, clocking and
budgets are in [doc/floorplan.rst](doc/floorplan.rst). The review findings and the tests that cover them
are in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The design is not signed off. The last whole sign-off run is R07: `make signoff` as one command from a
clean checkout of commit 3aecc90 (frozen RTL f34cdb1), 4 h 17 min from an empty build folder to the
sign-off report and the project's own checks. The later commits leave that chain of stages as it
was: they changed the stage hash rule, the ECO stage outside the chain, the own checks' folders and the
documents. It ended in SIGNOFF FAIL with 25 checks passed and three
failed. The one real miss is slew on 8 pins (340 ps against 320 ps at SS); the other failures were
pending rows written for R04 that R07 no longer needs (setup, hold, clock pin slew, port buffers),
which the run flags as stale and which were removed after it. `signoff/pending` now lists the slew
miss and the clock tree check, each with its figure, and [runs/](runs/runs.rst) has the record of
every run. The design is one flat level, `tennantite_vp`. Timing is at SS, 0.63 V, 100 C in `func`
unless stated. Figures that rest on the SRAM macros' abstract and typical-only views are estimates.

| target | specification | measured | source |
|---|---|---|---|
| clock | 800 MHz at SS with 5% OCV, hold at SS and FF | setup +12.7 ps at SS, hold +0.7 ps at FF, extracted | signoff `slack`, R07 |
| scan shift | 100 MHz | setup +4,413 ps, hold +0.7 ps at FF | signoff `slack`, R07 |
| uncertainty, derates | setup 38 ps, hold 8 ps, 5% OCV, 10% on typical-only macros | as specified | signoff `sdc` |
| port budgets | lookup in 500 ps, retire and flush in 560 ps, outputs 625 ps, scan 5 ns | from the mean clock arrival, met | signoff `sdc`, `slack`, R07 |
| latency | at most 5 cycles | 4 cycles | bench `workload`, `FIGURE lookup_latency_cycles` |
| throughput | one block of eight predictions per cycle | 1.0000 blocks per cycle over 2,500 sustained cycles | bench `workload` |
| prediction | cycle for cycle with the reference model | 12 of 12 bench runs on the RTL, 24 of 24 gate-level runs on the synthesised and final netlists | signoff `bench`, `gatesim`, R07 |
| equivalence | netlist equal to the RTL | `equiv` and `rtl` pass | signoff, R07 |
| coverage | 90% of lines and branches | 100% and 100%, no exclusion | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | signoff `mutants` |
| outline | rectangle 1.4:1, 53% at RTL freeze | core 232.848 x 166.320 um (1.400:1), die 235.008 x 168.480 um, 52.66% at the floorplan, 58% routed | floorplan check, R07 |
| layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, grid to M9 | signoff `routing`, floorplan check |
| layout | routed, DRC and LVS clean | routing, drc (82 of 408 windows) and lvs pass | signoff, R07 |
| electrical | Liberty and SDC slew, capacitance, fanout; a buffer at each port | fails: 8 pins over the 320 ps slew limit (worst 340 ps); port buffers pass | signoff `electrical`, R07 |
| SLVT | at most 35% of cells | 0.2% (99 of 56,540) | `checks/slvt_share.py`, R07 |
| idle power | at most 15% of full load | 3.2% (0.599 of 18.578 mW standard-cell power) | `checks/idle_power.py`, R07 |
| static IR drop | at most 2% per rail | VDD 0.81%, VSS 0.90% (80.1 mW with the macros' estimate) | signoff `ir`, `power`, R07 |
| clock tree | skew at most 62.5 ps, macro branch about 50 ps early | fails: registers 410.7 to 547.1 ps at SS, macro lead 98.8 ps at SS | `checks/clock_tree.tcl`, R07 |
| size | about 50,000 cells | 46,963 after synthesis, 56,540 routed | R07 |

What is open: the slew miss on 8 pins, and the clock tree, whose registers spread over about 140 ps
at SS, most of it inside the larger gated branches (two trials that did not narrow it are in
runs/R08). A closure ECO stage (`flow/eco.tcl`, `make eco`) repairs slew, setup and hold on
extracted parasitics and routes only the touched nets again; on R07's routed database (run R09) it
found the 9 slew misses and 39 hold endpoints under its 5 ps margin, but its detailed route stopped
with DRT-1231 in the third iteration after 1 h 40 min, so it stays outside the chain to the final
database. Inside `make signoff` of R07 the own checks' bad-input run stopped on a missing folder; the
target now makes it, and it was run on R07 afterwards.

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
| `make eco` | the closure ECO on the routed database, `build/pnr/5_eco.odb` (outside the chain, see R09) |
| `make picture` | the layout picture `doc/layout.png` from the final database (`flow/picture.tcl`) |
| `make gds views` | GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC for integration |
| `make model` | the reference model's own tests |

`build/` may be a link to a cache folder. Each stage is redone when the content of its inputs changes.
`.ci/run` (which calls `make ci`) took 31 minutes on this machine from a fresh clone of commit
e0ac2a1 with an empty HOME (7 passed, 0 failed), most of it synthesis, placement and mutants. `make
signoff` took 4 h 17 min from a clean checkout (run R07), most of it detailed routing on eight threads,
which needs about 32 GB of memory.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts as
signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
