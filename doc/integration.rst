Bromeliad-SCU integration notes
===============================

`scu` is a flat ASAP7 hard macro, 129.60 um wide and 241.92 um tall. The
accelerator places 32 copies in four rows of eight, abutted east to west, and
each copy computes one group of output channels of the same tile stream. The
interface specification gives the ports, the tile format and the registers.
These notes cover what the accelerator must do around the macro, and how to
use the views that we hand over.

Array by abutment
-----------------

- The macro's width is the array pitch. Copies in a row touch, and each
  `cout_*` pin meets the `cin_*` pin of its eastern neighbour at the same y
  offset on M4, with no wire between them.
- The source drives the `cin_*` pins of the western copy of each row,
  within their input delays in the hand-off SDC (Clocks). The `cout_*` pins
  of the eastern copy are left open.
- A beat leaves each copy two cycles after it enters, so the eighth copy of a
  row sees it 14 cycles after the first.
- The constraints assume that all inputs are driven by a
  `BUFx2_ASAP7_75t_R` and that all outputs drive 10 fF.
- Each copy needs a distinct `GROUP` value, 0 to 31, written before the first
  layer-first tile. A core reset clears `GROUP` and the layer settings, so the
  host writes them again after each core reset.
- Signals inside the macro use M1 to M7 and its supply mesh takes M8 and M9,
  so the accelerator routes no signal across it.

Each copy posts one completion per header, with no tile number. The host waits
for one completion from each of the 32 copies for each tile it sends. A tile
that completes at its end beat (an empty or malformed tile) may complete before
the tile ahead of it has drained.

Pins
----

Every signal pin is a 0.024 um wide shape at the outline, on M4 at the west
and east edges and on M5 at the north and south edges. The LEF abstract
(`scu.lef`) gives each pin's exact rectangle. Offsets below are pin centres
from the macro's lower left corner.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - offset (um)
     - pitch (um)
   * - west
     - M4
     - `cin_data[0]` to `cin_data[63]`, `cin_tag[0]` to `cin_tag[7]`,
       `cin_valid`
     - y = 140.556 to 150.924
     - 0.144
   * - east
     - M4
     - `cout_data`, `cout_tag`, `cout_valid`, each bit at the y offset of its
       `cin_*` partner
     - y = 140.556 to 150.924
     - 0.144
   * - north
     - M5
     - `res_data[0]` to `res_data[63]`, `res_valid`, `res_ready`
     - x = 58.572 to 71.052
     - 0.192
   * - south
     - M5
     - `ahb_addr`, `ahb_wdata`, `ahb_rdata`, `ahb_ready`, `ahb_readyout`,
       `ahb_resp`, `ahb_sel`, `ahb_size`, `ahb_trans`, `ahb_write`,
       `irq_done`, `hresetn`, `hclk`, `rst_n`, `clk`, `scan_en`,
       `scan_in[8:0]`, `scan_out[8:0]`
     - x = 21.132 to 74.412 (`clk` at 64.812)
     - 0.48

An east pin and its west partner have the same layer, width and y offset, so
abutment joins `cout_*` of one copy to `cin_*` of the next where the shapes
touch. `make lef-pins` checks every pair on the LEF abstract.

Source rules
------------

The source must keep these rules. Each one bounds a queue or a window inside
the macro, and the plan, Errors and completions, derives the completion
bounds.

- At most one header every 64 core cycles.
- No header within 300 core cycles of the release of `rst_n`. The accumulators
  are zeroed in that time, and a header that arrives meanwhile is dropped.
- A fabric reset shorter than 10 us while tiles are sent, and at least eight
  cycles of the slower clock from a release of `hresetn` to its next fall.
  Completions wait in 8-bit counters in the core while the fabric is in
  reset. After the release the handshake that waited is answered, and the
  next one carries every completion counted until it starts. The gap lets
  the first finish before the next reset.
- A layer-first tile carries 27 x C weight words for each of the 32
  groups. A copy that keeps any other number reports the tile as malformed and
  drops the rest of the layer.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - release
     - effect
   * - `rst_n`
     - 20 ns and eight cycles of the slower clock, with both clocks running
     - at any time; the macro synchronizes the release to `clk` and `hclk`
     - the core: the tile in flight, the chain copy, `GROUP`, the layer
       settings and the weights; the accumulators are zeroed in the 300
       cycles after the release
   * - `hresetn`
     - 20 ns and eight cycles of the slower clock, with both clocks running
     - on a rising edge of `hclk`, as AHB-Lite requires
     - the AHB-Lite slave and the fabric's half of the completion handshake;
       completions that the core posts meanwhile are delivered after the
       release

Both resets may be asserted at any time, alone or together. A core reset of
one copy drops its `cout_valid`, so all copies east of it lose beats of the
tile in flight and report that tile as malformed. We recommend that a row's
copies be reset together, or that the source send the tile again after such
a reset.

Clocks
------

The macro is signed off with `clk` at 869 ps (1.15 GHz) at SS. Its timing
models hold arcs, not a period, so they time the same macro at the 943 ps of
release 1.0 as well. The `clk` pin is at the centre of the south edge. The
macro's own tree reaches every register and SRAM clock pin within 350 ps at
SS with at most 80 ps of skew (273.9 ps at the latest sink and 35.9 ps of
skew over 10,616 sinks, clock report of release 3.2's routed layout).
`hclk` is asynchronous to `clk`, with a period of at most 400 `clk`
periods.

The chain crosses each seam from one copy's east port register to its
neighbour's west port register. The pair run times two abutted copies with
the east copy's `clk` arriving 100 ps early, at the same time and 100 ps late
against the west copy's, at SS and FF, from the Liberty views and flat.

.. list-table::
   :header-rows: 1

   * - east copy's `clk` against the west copy's
     - worst chain setup slack at SS
     - worst chain hold slack at FF
   * - 100 ps early
     - +165.4 ps
     - +260.7 ps
   * - equal
     - +265.4 ps
     - +160.7 ps
   * - 100 ps late
     - +365.4 ps
     - +60.7 ps

The accelerator's tree must therefore keep each `clk` pin within 100 ps of
its western neighbour's, either way. A copy that is late against its west
neighbour is early against its east neighbour, and both seams must hold.
Setup at SS limits the early side, with 165 ps left at 100 ps, and hold at
FF the late side, with 60 ps left (`make pair-timing` on release 3.2's
layout). Each copy's own constraints hold both sides of the seam. The
`cout_*` outputs carry a minimum output delay of -100 ps, so each copy
holds a late neighbour's 100 ps on its own side. Their maximum output delay
is the period less 430 ps, and the `cin_*` inputs take a maximum input delay
of 530 ps, 430 ps and an early neighbour's 100 ps: the two add up to the
period and 100 ps, so the seam's setup with the east copy 100 ps early is
at least the sum of both copies' port slacks. The delays count from the
mean clock arrival at the registers, as every port budget of the hand-off
SDC does.

Scan
----

Every flip-flop but those of the reset synchronizers is in one of nine scan
chains. `scan_en` high
shifts all chains and opens every clock gate. Shift runs at 10 ns on both
clocks with both resets high. ASAP7's scan flip-flops have only an inverted
output, so each chain inverts its data at every stage, and a pattern reads
back inverted after an odd number of stages.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
   * - 0, 2, 4, 6
     - `clk`
     - 1,325 each
   * - 1, 3, 5, 7
     - `clk`
     - 1,326 each
   * - 8
     - `hclk`
     - 120

`scan_en` must be low in functional mode. The chain order is written when the
chains are stitched, and `make scan-shift` shifts a pattern through every
chain of the routed netlist.

Timing models
-------------

The Liberty models describe the routed macro at three corners, each written in
a session of its own from the routed database with its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - view
     - corner
     - supply and temperature
   * - `scu_ss.lib`
     - SS
     - 0.63 V, 100 C
   * - `scu_tt.lib`
     - TT
     - 0.70 V, 25 C
   * - `scu_ff.lib`
     - FF
     - 0.77 V, 0 C

- The arcs include the macro's own clock insertion. A clock-to-output arc
  runs from the `clk` pin through the tree to the port register and the
  output, and a setup or hold arc at an input is taken against the `clk` pin.
  The accelerator balances its tree to the `clk` pins and adds no latency for
  the macro's tree.
- The models were written without a driving cell on `clk`, so no driver's
  delay is counted twice, and without the constraints' 5% timing derates.
  Apply the derates at the accelerator, as the pair run does.
- The SRAMs have typical views only, which serve every corner. Every arc
  that passes an SRAM is therefore an estimate at SS and FF.
- The models hold only the functional mode. Scan shift is timed on the
  routed netlist with constraints/scu_shift.sdc.

Power feed
----------

The supply pins are the M9 straps of VDD and VSS, kept clear of the east and
west edges, so neighbours' straps do not touch. The M9 straps are 2 um wide,
a VSS and a VDD strap every 8.64 um, VSS centred at 2.02 um plus multiples of
8.64 um and VDD at 6.34 um plus multiples. The outermost straps lie 1.02 um
inside the west edge and 1.30 um inside the east edge, so abutted copies'
straps keep the same 2.32 um spacing across the seam.

The accelerator must place its bumps on the grid below, which repeats at the
array pitch, so that every copy sees the same bumps. The bumps are 16 um pads,
43.20 um apart along a row (a third of the macro's width) and 48.38 um apart
across rows (a fifth of its height). VSS bumps sit half a pitch from VDD bumps
in both directions, so neighbouring pads of the two rails are 32.4 um apart
centre to centre. Each pad joins the two M9 straps of its rail that it covers.

.. list-table::
   :header-rows: 1

   * - net
     - bump centres in each copy (um)
     - straps under each pad
   * - VDD
     - x = 10.80, 54.00 and 97.20; y = 12.10, 60.48, 108.86, 157.25 and
       205.63
     - two VDD straps
   * - VSS
     - x = 32.40, 75.60 and 118.80; y = 36.29, 84.67, 133.06, 181.44 and
       229.82
     - two VSS straps

The drop analysis feeds each rail at five points 4 um apart along each strap
under each pad, at the typical corner (0.7 V) with the workload's power at
1.15 GHz. Sign-off gives a worst drop of 2.15% on VDD (15.0 mV, at the
north-east weight bank) and 2.02% on VSS (14.2 mV, at the north-west feature
memory), with the SRAMs at the specification's 3 mW for each 256x64 and
8 mW for each 256x256. Those figures hold at 1.06 GHz. Scaled to the clock
they are 3.26 and 8.68 mW, and since the drop is linear in the currents no
node then drops by more than 943/869 times as much: 2.33% on VDD and 2.19%
on VSS, our own estimate (`make drop-estimate`). Both are estimates, because
the SRAM figures are.

The drop limit of 3% on each rail (21 mV) covers the path from the bumps to
the cells. Release 1.0 kept 2.2% for the macro. From release 1.1 we keep
2.5% (17.5 mV) for the macro and leave 0.5% (3.5 mV) for the accelerator's
grid and bumps between its supply and our straps, because the faster clock
raises the macro's current while the bump grid is fixed by the array pitch.

Power
-----

`scu_power.rpt` gives the power of the routed macro at TT and SS, with the
extracted parasitics, on two windows of the bench's workload run: the
sustained workload and an idle stretch (clocks running, no tile in flight,
the chain quiet). It lists the sequential, combinational and clock network
groups of the standard cells with their leakage, and the SRAMs at the
specification's 3 mW for each 256x64 and 8 mW for each 256x256 at 1.06 GHz,
scaled to 3.26 and 8.68 mW at 1.15 GHz. The figures below are from the report
of release 3.2 (run record "Release 3.2").

.. list-table::
   :header-rows: 1

   * - corner
     - window
     - standard cells
     - SRAMs (estimate)
     - total (estimate)
   * - TT
     - workload
     - 15.40 mW
     - 43.4 mW
     - 58.8 mW
   * - TT
     - idle
     - 0.69 mW
     - 0
     - 0.69 mW
   * - SS
     - workload
     - 12.87 mW
     - 43.4 mW
     - 56.3 mW
   * - SS
     - idle
     - 1.01 mW
     - 0
     - 1.01 mW

The SRAM figures hold at full rate. The specification gives no idle figure,
so the idle window counts each SRAM in proportion to the cycles in which its
clock pin had an edge, which is none while its clock gate is closed. SRAM
leakage is not counted. Idle power is 4.49% of the workload's at TT and
7.86% at SS, where leakage takes 0.48 of the 1.01 mW. The spare cells add
leakage and, on gated branches, clock pin load only. The sign-off power
figure covers the whole workload run at TT, idle stretches included, takes
the SRAMs at the specification's unscaled figures and adds the SRAM views'
own Liberty power to them, so it differs from this report's workload total.

The report also splits the standard-cell power by unit, in both windows at
both corners. The cells that the layout added (clock tree, hold, repair and
port buffers, tie and spare cells) have rows of their own. Synthesis names
most logic cells by number only, so each takes the unit of the cells it
connects to, and a cell at the border between two units may count in either.
On release 3.2 at TT in the workload window, the clock tree takes 3.07 mW of
the 15.40 mW, the four slices 4.16 mW together, the gather 1.87 mW, the
weight buffer 1.65 mW and the scatter unit 0.48 mW. The grouping unit holds
9,367 cells but takes 0.03 mW there, because its clock gate is closed outside
the grouping of a tile.

Release 1.2
-----------

Release 1.2 adds `RELU` in `SHIFT[8]`: where the layer's `RELU` is 1, every
negative result leaves as 0. It was made as a change of metal alone on
spare cells of a new base layout, so the abstract is the one that the
accelerator has already placed.

- The LEF is byte for byte the base's, with the same
  outline, pins, pin order and M9 straps, and the pitch of the array does
  not change.
- The GDS differs from the base on M1 to M7 and their vias only. Release 1.1
  has no spare cells, so the base of 1.2 is itself a new layout of the same
  RTL, and its GDS differs from release 1.1 on every layer.
- The Liberty views, the netlist and the SPEF are new, so the accelerator
  times the array again. The port timing of the 1.2 base and of release 1.2
  is within the same budgets as release 1.1.
- Software tells the revisions apart by `INFO[15:8]`:

.. list-table::
   :header-rows: 1

   * - macro
     - `INFO[15:8]`
     - `SHIFT[8]`
   * - releases 1.0 and 1.1, and the base of release 1.2
     - 1
     - reserved: reads 0, a write is ignored
   * - releases 1.2 and 1.3
     - 2
     - `RELU`, reset 0, pending until the next layer-first header

A driver that writes `RELU` on revision 1 gets results without the clamp, so
it must read `INFO` first and clamp the results itself where the revision
is 1.

Release 1.3
-----------

Release 1.3 carries `RELU` in its RTL and is a new layout of every layer.
Software and the array see the same macro as release 1.2.

- The function, the register map and `INFO[15:8]` (2) are those of release
  1.2, so a driver needs no change.
- The LEF has release 1.2's outline, pins, pin order, M9 supply straps and
  obstructions. `make lef-release` compares it, without its comment line,
  with the LEF that `make views` built from release 1.2's commit, section by
  section, and they are equal.
- The GDS, the Liberty views, the netlist and the SPEF are new, so the
  accelerator times the array again. The port timing is within the same
  budgets, and two abutted copies met setup and hold on every chain path at
  100 ps of neighbour skew, with the views within 0.8 ps of flat timing
  (run record "Release 1.3").
- The spare cells stay, with the same places and mix, for a later change of
  metal alone.

Release 1.4
-----------

Release 1.4 clocks 18 wide register banks of the slices and the scatter unit
through dedicated clock gates and is a new layout of every layer. Software
and the array see the same macro as release 1.3, with less power.

- The function, the register map and `INFO[15:8]` (2) are those of release
  1.3, and a driver needs no change.
- The LEF has release 1.2's outline, pins, pin order, M9 supply straps and
  obstructions, equal section by section (`make lef-release`).
- The GDS, the Liberty views, the netlist and the SPEF are new, and the
  accelerator must time the array again. The port timing is within the
  same budgets, and two abutted copies met setup and hold on all chain
  paths at 100 ps of neighbour skew, with the views within 0.7 ps of flat
  timing. The insertion delay of the clock fell from 315 to 275 ps at SS,
  which the Liberty views carry.
- The power report is new. It gives 15.41 mW of standard cells at TT in the
  workload window against 22.25 mW, and 0.93 mW idle against 0.74 mW. The
  drop on the bump grid is unchanged at 2.25% on VDD and 1.96% on VSS.
- The spare cells stay with the same places and mix, and their flops are on
  the clocks of the unit gates.

Release 2.0
-----------

Release 2.0 is the RTL of release 1.4 in a smaller outline, 129.60 x 241.92
um against 138.24 x 259.20 um, and a new layout of every layer. The array
shrinks with it, and the accelerator must place the macro, its bumps and its
supply again.

- The array of four rows of eight becomes 8 x 129.60 = 1,036.8 um by 4 x
  241.92 = 967.7 um, against 1,105.9 by 1,036.8 um.
- Pin names, order, edges, layers and sizes are those of release 1.2 (`make
  lef-release`). Their positions move with the outline (table under Pins).
  The chain pins move 17.28 um down with the chain channel, on both edges
  alike, so `cout_*` still meets `cin_*` of the next copy. The north pins
  stay centred between the accumulators and the south pins keep `clk` at
  the centre of the edge.
- The bump grid keeps three pads per rail along a row and five across, at
  43.20 um and 48.38 um (was 46.08 and 51.84 um). Pads of the two rails are
  32.4 um apart (was 34.7 um). Each copy keeps 15 pads per rail, so the
  accelerator's bump density rises by 14.3%.
- The M9 supply straps keep their width, 2.32 um spacing and 8.64 um pitch
  with 15 pairs in place of 16, and the same distance to the west and east
  edges.
- The function, the register map, `INFO[15:8]` (2), the pin names and order
  and the timing arcs stay as in release 1.4. The Liberty views, the
  netlist, the SPEF and the GDS are new, and the array must be timed again.
  Two abutted copies at the new pitch met setup and hold on every chain path
  at 100 ps of neighbour skew, with the views within 1.0 ps of flat timing.
- The power report gives 15.65 mW of standard cells at TT in the workload
  window (release 1.4: 15.41 mW). On the new bump grid sign-off gives a drop
  of 2.15% on VDD and 2.02% on VSS, and 2.33% and 2.19% with the SRAMs scaled
  to the clock.

Release 2.2
-----------

Release 2.2 keeps one entry of each slice's result queue at the scatter
unit, which release 2.1 proved to be all that the function uses, and is a
new layout of every layer in release 2.0's outline.

- The outline, pins, straps, bump grid and regions are release 2.0's, and
  the abstract is release 2.0's LEF byte for byte.
- The function, the register map, `INFO[15:8]` (2), the pin names and order
  and the timing arcs stay as in release 2.1. The Liberty views, the
  netlist, the SPEF and the GDS are new, and the array must be timed again.
- The macro's tree reaches every sink within 276.6 ps at SS with 38.5 ps of
  skew (release 2.1: 276.2 and 40.8 ps). Two abutted copies met setup and
  hold on every chain path at 100 ps of neighbour skew, with the views
  within 0.7 ps of flat timing (setup +62.5 ps at SS with the east clock
  100 ps early, hold +82.8 ps at FF with it 100 ps late).
- The power report gives 15.42 mW of standard cells at TT in the workload
  window (release 2.1: 15.65 mW) and 0.688 mW idle. The drop is unchanged,
  2.15% on VDD and 2.02% on VSS at the limits' SRAM figures.

Release 3.1
-----------

Release 3.1 mends three faults of the RTL that both cells share, and lays
both out again in their release 3.0 outlines.

- A handshake now carries every completion that a copy has counted, so
  `COMPLETIONS` can step by more than one on one `hclk` edge, and the
  order between causes is free.
- The source gains a rule: at least eight cycles of the slower clock from a
  release of `hresetn` to its next fall. Each reset must be held for 20 ns
  and eight cycles of the slower clock, and `hclk`'s period may be at most
  400 `clk` periods.
- Each domain sees the other's reset two to three edges of its own clock
  after the pin falls. A completion that the fabric counted before its
  reset is not counted again after it, unless it was counted less than one
  `clk` period and 150 ps before the fall. After a core reset the fabric
  can still count completions, or end a core-register access with OKAY, on
  its first two `hclk` edges.
- A tile whose grouping starts on the edge on which the previous tile's
  grouping ends is grouped from its own counts. Earlier releases could
  compute it early from the previous tile's groups.
- The function, the register map, `INFO[15:8]` (2), the pin names and
  order, the outlines, straps and bump grids stay as in release 3.0. The
  Liberty views, the netlists, the SPEF and the GDS are new, and the array
  must be timed again. The abstracts keep their pins (`make lef-release`).

Release 3.2
-----------

Release 3.2 changes the chain's port budgets in the constraints, which both
cells share, and lays both out again in their release 3.1 outlines.

- The `cout_*` outputs are valid 430 ps after the mean clock arrival (an
  output delay of the period less 430 ps) and the `cin_*` inputs are taken
  530 ps after it, so each copy's own timing holds the seam with its
  neighbour's `clk` 100 ps early. The minimum delays stay (-100 ps on
  `cout_*`, 0 on `cin_*`). The hand-off SDC carries them.
- Arrays of `scu_acc192`, like those of `scu`, keep each `clk` pin within
  100 ps of its western neighbour's, either way (Clocks).
- The function, the register map, the pin names and order, the outlines,
  straps and bump grids stay as in release 3.1. The Liberty views, the
  netlists, the SPEF and the GDS are new, and the array must be timed
  again. The abstracts keep their pins (`make lef-release`).

Views handed over
-----------------

`make views` builds every view from the routed database into build/views/,
and `make handoff` collects them with a manifest of sizes, checksums and the
commit into build/handoff/. `make signoff` rebuilds both from a clean
checkout. None is committed.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed macro merged with the cell layouts (`scu.gds`). The kit has
       no layouts of the SRAMs, so the GDS holds no SRAM layout, only their
       outlines in the abstract.
   * - LEF
     - abstract with the outline, the signal pins, the M9 supply straps and
       the obstructions (`scu.lef`)
   * - Liberty
     - SS, TT and FF timing models (`scu_ss.lib`, `scu_tt.lib`, `scu_ff.lib`)
   * - netlist
     - the routed netlist with the scan chains (`scu.v`)
   * - SPEF
     - parasitics of the routed macro at each corner
   * - SDC
     - the functional constraints (`scu_func.sdc`) and the scan shift
       constraints (`scu_shift.sdc`), each with the core period in ps set on
       its first line, and the flow's own constraints of the routed database
       (`scu.sdc`)
   * - power report
     - `scu_power.rpt`: power at TT and SS on the workload and idle
       windows, by group, with the SRAM lines and the totals that hold them
       as estimates

The derivative scu_acc192
-------------------------

Release 3.0 adds the cell `scu_acc192` beside `scu`. It has the same
function, register map, pins, pin order, layers and clocks, and holds a
256x128 and a 256x64 SRAM in each accumulator bank. An accelerator may
hold both cells, since every hand-off view names its own: LEF macro,
Liberty libraries `scu_acc192_ss`, `scu_acc192_tt`, `scu_acc192_ff` and
their cell, GDS top structure, netlist module, SPEF design and SDC design
are `scu_acc192`. The hand-off folder is `build/scu_acc192/handoff/`, with
its own manifest.

The outline is 120.96 x 241.92 um, one 8.64 um pitch narrower than `scu`,
so an array of 32 copies in four rows of eight is 967.7 x 967.7 um. The
west and east pins keep their order, layers and widths, and the chain pins
start 94.51 um above the south edge, 63.31 um lower than on `scu`, since
the chain channel runs one slot further south. The north and south pins
keep their order and spans, centred on the narrower edges (the first
`res_data` pin at 54.24 um, the first `ahb_addr` pin at 16.80 um). Every
east pin lies at its west partner's offset.

The M9 straps are 2 um wide, a VSS and a VDD strap every 8.064 um, VSS
centred at 2.016 um plus multiples and VDD at 6.048 um plus multiples. The
bumps are 16 um pads, 40.32 um apart along a row (a third of the width) and
48.38 um across rows (a fifth of the height), VSS half a pitch from VDD in
both directions, 15 pads per rail in each copy. That is 7.1% more bumps
per area than `scu`'s grid.

.. list-table::
   :header-rows: 1

   * - net
     - bump centres in each copy (um)
     - straps under each pad
   * - VDD
     - x = 10.08, 50.40 and 90.72; y = 12.10, 60.48, 108.86, 157.25 and
       205.63
     - two VDD straps
   * - VSS
     - x = 30.24, 70.56 and 110.88; y = 36.29, 84.67, 133.06, 181.44 and
       229.82
     - two VSS straps

Sign-off counts 88.55 mW over its workload run at TT, 74.11 mW of it in the
twelve SRAMs (the limits' 3 mW for each 256x64 and the estimated 4.7 mW for
each 256x128, plus each SRAM view's own power) and 14.44 mW in the standard
cells. Its worst drop is 2.05% on VDD and 1.96% on VSS, 2.23% and 2.13%
scaled to 1.15 GHz. The power report gives 16.11 mW for the standard cells
at TT in the workload window and 0.666 mW at idle. The clock tree reaches
every sink within 264.5 ps with 22.5 ps of skew. With the east copy's `clk`
100 ps early, the chain keeps +178.9 ps of setup at SS, and with it 100 ps
late +44.3 ps of hold at FF, so the rule of Clocks, each `clk` pin within
100 ps of its western neighbour's either way, holds for arrays of either
cell. These figures are from the run record "Release 3.2".
