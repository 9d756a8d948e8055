Floorplan, power and clocking
=============================

The block is a rectangle 1.4 times as wide as it is tall. The ten SRAM macros form one row against the
north edge, where only the clock, reset and scan pins arrive, and the logic fills the band south of the
row in the order of the data flow, from the lookup pins in the west to the prediction pins in the east.
The scripts that build it are ``flow/floorplan.tcl``, ``flow/macros.py``, ``flow/pins.py`` and
``flow/pdn.tcl``. They find macros, ports and cells by name and compute positions from the sizes in the
database.

Outline
-------

The core is sized for a starting utilisation of 53%, counting standard cells, tap cells and macros by
their LEF footprints.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells of the synthesised netlist at RTL freeze (window depth 10)
     - 7,254
   * - tap cells (estimate before placement)
     - 203
   * - nine fakeram_256x128 (16.72 x 84 um) and one fakeram7_256x32 (8.36 x 42 um)
     - 12,991
   * - core at 53%
     - 38,580

A core of 232.848 um by 166.320 um (1.400:1, 38,727 um2) holds this on the placement grid, and the die
adds a margin of 1.08 um (four rows) on every side, for 235.008 um by 168.480 um. The outline is fixed
by ``CORE_SIZE`` in ``flow/front.mk`` since RTL freeze.

Macro row
---------

Each macro has all its pins on one long edge, with read data in the lower 37 um. The macros stand in
five pairs whose pin edges face a shared channel, and neighbouring pairs stand back to back. In every
pair the west macro is mirrored (``MY``) so that its pins face east. All macros keep read data at the
bottom, next to the logic, and ``u_bconf``, which is half height, sits with its bottom level with the
others.

.. list-table::
   :header-rows: 1

   * - pair, west to east
     - tables
   * - ``u_tag4`` ``u_tag3``
     - tagged tables with 64 and 32 history bits
   * - ``u_tag2`` ``u_tag1``
     - tagged tables with 16 and 8 history bits
   * - ``u_bconf`` ``u_bstride``
     - base confidence and tag, base strides
   * - ``u_lv0`` ``u_lv1``
     - last values of slots 0 to 3
   * - ``u_lv2`` ``u_lv3``
     - last values of slots 4 to 7

The macros take 158.84 um of the 232.848 um core width, which leaves five channels of 14.801 um. A
channel under 14 um would leave rows beside the macros without tap cells. The tag compares and the stride
choice sit under the tagged and base macros, and the window, last-value multiplexer and adders sit under
the last-value macros, against the east edge.

Each macro has a placement halo of 0.216 um beside it and one row below it. A soft blockage of 1.35 um
(five BUFx2 widths) beside the pin edge keeps room for the hold buffers that the macro inputs need,
because the macros require 50 ps of input hold.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - pins
   * - west
     - ``lk_*``
     - M4, M6
     - 69
   * - east
     - ``pr_*``, with ``pr_value`` slot 0 at the south end and slot 7 at the north end
     - M4, M6
     - 529
   * - south
     - ``rt_*`` and ``fl_*``, with ``rt_value`` in the south-east and addresses, histories and flush in the
       south-west
     - M5, M7
     - 656
   * - north
     - ``clk``, ``rst_n``, ``scan_*``, over the middle channel
     - M5, M7
     - 19

Pins on the west and east edges stay below the macro row, because the macros block M1 to M4. The pin
order is written to ``build/pnr/reports/pin_order.txt``.

Power grid
----------

Signals route on M2 to M7, and M8 and M9 carry power alone.

.. list-table::
   :header-rows: 1

   * - layer
     - use
   * - M1, M2
     - standard-cell rails
   * - M5, M6
     - straps across the core and over the macros, five times denser over the macros to meet their M4
       supply stripes
   * - M7
     - straps of 0.544 um
   * - M8, M9
     - mesh of 1.6 um straps, M8 widened to 2.0 um over the macro row

The block is fed from the chip's bump array. VDD and VSS bumps each lie on a 50 um pitch, offset from
each other by 25 um in both directions, and each bump is a 16 um square pad. The feed points are the
places where each pad that lies wholly over the block meets the M9 straps of its net.
``flow/bumps.py`` writes them to ``signoff/tennantite_vp.sources.toml``. The position of the bump array
against the block is an assumption that chip integration must confirm.

The macros draw 37.5 mW (4 mW for each 256x128 and 1.5 mW for the 256x32, estimates from abstract
models), about 1.9 W/mm2 over the macro row. The drop was checked at the floorplan stage
(``make ir-floorplan``) with that load and an estimate of 0.5 uW for each standard cell spread over the
tap cells, 23.5 mW for the 46,963 cells of the frozen netlist.

.. list-table::
   :header-rows: 1

   * - net
     - feed points
     - worst static drop at the floorplan stage
   * - VDD
     - 48
     - 6.57 mV, 0.94% of 0.70 V
   * - VSS
     - 39
     - 7.03 mV, 1.00% of 0.70 V

Clocking
--------

``core_clk`` enters at ``clk`` on the north edge. The register tree is built by the clock tree
synthesiser with RVT buffers. The ten macro clock pins hang on one gated branch (``u_macro_gate``), which
is balanced to arrive about 50 ps before the register tree. The early macro clock covers the macros'
50 ps input hold without a buffer on each of their 1,284 inputs, gives the read paths 50 ps more and
takes 50 ps from the paths into the macros, which have the most slack in the design.

Register skew is the difference between the clock arrivals of the launching and the capturing
register, taken over every pair of registers joined by a timed functional path into the data input
(``scan_en`` at 0), in both directions. A pin's arrival is the latency of the rising edge midway
between its early and late values, without the 5% derates, on extracted parasitics once routed. The
skew must not exceed 62.5 ps, 5% of the period, at SS and at FF. Clock-gate enable checks and scan
paths are timed as such and are not counted, and neither are pairs with a macro. Every macro clock pin
must arrive 25 to 75 ps before the mean register clock arrival, at SS and at FF.
``checks/clock_tree.tcl`` measures both. Note that ``report_clock_skew`` gives a different figure: it
includes the setup uncertainty, the derates and the clock-gate enable checks, whose gates are clocked
early by design.

Routing and closure
-------------------

Signals route on M2 to M7 and clock nets on M4 to M7 (``flow/route.tcl``). The global router is
offered 55% of M2, 65% of M3 and 75% of M4 to M7: in the first routed build most of the detailed
router's violations lay on M2 beside the cell pins, while M5 to M7 were under a fifth full. Slew and
capacitance are repaired on global-route parasitics with 20% of margin, then setup with 20 ps and
hold with 15 ps. The reroute after timing repair lengthens some nets, so slew and capacitance are
repaired once more after it, with 25% of margin, before antennas and detailed routing on twelve
threads. Hold gets 5 ps more margin here than at the clock tree, because the global-route estimate
read hold 9 ps better than extraction on R07.

The closure ECO (``flow/eco.tcl``) works on the routed database and feeds the final stage.
Parasitics are extracted in a session of their own (``flow/extract.tcl``), since extraction drops
the router's patches from the database in memory. That session also lists the clock leaves whose
register clock pins come within 3 ps of the 60 ps clock slew limit at TT; the ECO names them in its
log and makes no clock net. Before its timing repair it measures the clock arrival of the 1,262
registers on port paths against the register mean at SS and FF, as sign-off's ``clocks`` check
does (5% of the period, 62.5 ps, at every corner), and gives the RVT buffer that drives a late
one's clock pin its LVT twin, which has the same footprint and pins, aiming at 50 ps (R14: the
head of scan chain 0, whose leaf buffer sits at the end of a long wire from its parent, came from
+64.4 to under 50 ps at SS and +51.3 ps at FF). An early port register, or one whose driver is no
buffer, is listed and left to sign-off. It repairs slew and capacitance with 2% of margin, setup with
6 ps and hold with 10 ps, on the extracted parasitics that sign-off reads. The margins cover what
the reroute of the changed nets takes back (up to 3.2 ps of setup and 4.7 ps of hold in R16) and
the difference between the flow's final report and sign-off (0.2 ps of setup and 2.6 ps of hold in
R14). With nothing to repair it passes the routed database on unchanged.
Otherwise cells that the repair left alone are locked during legalisation, and the nets on new,
moved or resized cells and on the cells beside them, nets that gained or lost a pin, nets whose
lower wires pass over a changed cell and nets whose wire is split on one of their own pins at a
gcell line are routed again. The last group stopped R09's detailed route with DRT-1231
(runs/R10_closure.rst). A routing or antenna violation left after the ECO's detailed route fails
the stage. OpenROAD has no incremental detailed route, so any repair costs a detailed route over
the whole die (1 h 35 min on fourteen threads in R11, 27 to 43 min in R14 and R16 on the machine of those sessions). A new net that the repair makes (a hold
buffer's) has no parasitics in that session and is timed without wire until the next extraction.

Up to R11 the ECO split the clock leaves near the slew limit, and in R11 that failed in two ways
(runs/R11_clean_checkout.rst): the split put a buffer of up to 38 ps into the clock of half a
leaf's registers, which the repair timed without wire, and halving a leaf by distance left
outlying registers far from either buffer. The cause is the tree builder, which clusters some
registers with others 50 to 140 um away. Far register clock pins are therefore settled at the
clock-tree stage (``flow/cts.tcl``), right after the tree builder: a register clock pin more than
30 um from its leaf buffer, or on a net of another depth than its branch's leaves, moves to the
nearest leaf of its own branch (the same clock gate, or the ungated root) whose buffer lies within
20 um, and pins that no such leaf reaches are gathered, 20 um at most apart, on a new leaf buffer
at their centre. A new leaf is driven from the net that drives its nearest sibling leaf buffer, so
that it sits at the same depth, and takes its input one clock buffer higher up while that brings
its registers nearer the register mean at SS and FF (``u_reset_sync/first_reg``, beside ``rst_n``
at the north edge, is 154 um from any leaf of the ungated branch). Pins stay in their own gated
branch, so the scan chains grouped by gated clock hold.

Timing budgets
--------------

At SS, 0.63 V and 100 C the usable period is 1,250 ps less 38 ps of setup uncertainty, 1,212 ps. Cells
and nets are derated by 5%, and the macros, which have typical views only, by 10%.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - macro clock to read data, 218 ps (240 ps derated)
     - included in the L4 budget
   * - L4: tag compare, provider choice, stride multiplexer
     - about 650 ps after the macro output
   * - L3/L4: window search and last-value multiplexer
     - one-hot select registered in L3, multiplexer in L4
   * - L5: forward multiplexer and 64-bit adder
     - about 600 ps
   * - inputs
     - 500 ps (lookup), 560 ps (retire and flush), into port registers
   * - outputs
     - 625 ps (predictions and ``rt_ready``), from port registers
   * - scan ports in ``shift``
     - 5 ns in and out of 10 ns
