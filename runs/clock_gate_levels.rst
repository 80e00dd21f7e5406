Clock gates on two levels at the tree stage
===========================================

The RTL now has ten unit clock gates and 14 bank gates (four result gates
below the slice gate, ten entry, issue, add and sum gates below the scatter
gate). In release 2.1 every gate hung on `clk`. Clocking each bank gate from
its unit gate's output instead adds a second gate level, and the choice
between the two is left to the power of a routed trial. We made the clock
report and the clock tree split work on both, and ran them on three
tree-stage databases of the same RTL:

- `base`, every gate on `clk`
- `nested0`, the bank gates below their unit gate, left where placement put
  them
- `nested1`, the same with the bank gates placed beside their unit gate

Each report was written into this tree's build folder, for example::

  make clock-report CLOCK_DB=$R/layout/results/asap7/scu/nested0/4_cts.odb \
    CLOCK_SDC=$R/layout/results/asap7/scu/nested0/4_cts.sdc \
    CLOCK_REPORT=build/layout/reports/asap7/scu/clock/clock_4_cts_nested0.rpt
  make tree-netlist CLOCK_DB=$R/layout/results/asap7/scu/nested0/4_cts.odb \
    TREE_NETLIST=build/tree/nested0.v
  make clock-classes CLOCK_CLASSES_NETLIST=build/tree/nested0.v

where `R` is the build folder that holds the variants.

Clock report
------------

The walk up from each gate followed pin A of every driver. On a bank gate
below its unit gate it reached the unit gate's GCLK, found no A, and the
script stopped after the first two gate lines::

  Error: clock_report.tcl, 219 invalid command name "NULL": a call before this one found nothing

The recipe then ended on the exit status alone, without a FAIL line. The
walk now goes on from the CLK pin of the gate above, and each gate line
gives the gate's level and the gate above it. A walk that finds no source
fails on a `gate_source` line of its own, and the recipe fails where the
closing line is missing. Two more verdicts were added. Every register
below a gate of either level must be a sink of its clock's insertion and
skew (`gate_sinks_clk`), and each gate's ENA setup check must be timed at
its own CLK on the clock that the walk found (`gate_enable`). On `nested0`::

  clock gate u_engine.u_gate_scatter.u_icg level 1 on clk at 75.8 ps, 1 buffers above and 4 below, 429 registers 71.9 um from the gate, 10 gates below it, enable slack 330.8 ps through 3 cells
  clock gate u_engine.u_scatter.g_bank\[1\].u_sum_gate.u_icg level 2 below u_engine.u_gate_scatter.u_icg at 155.5 ps, 1 buffers above and 2 below, 192 registers 1.7 um from the gate, enable slack 146.1 ps through 8 cells
  PASS gate_sinks_clk: 10515 registers below gates, 2792 of them below a gate of level 2 or more, 0 not among the sinks of clk
  PASS clock_gates: 24 of 24 gates traced to their clock, 10 at level 1, 14 at level 2

The timer checks a bank gate's enable against the clock that leaves the
unit gate, so its capture path runs through the unit gate's GCLK. On
`base` the 24 gate lines keep their former figures, with `level 1 on clk`
added.

Results at SS on wires estimated at placement:

.. list-table::
   :header-rows: 1

   * - database
     - insertion (ps)
     - skew (ps)
     - mean (ps)
     - gates, level 1 and 2
     - worst enable slack of a bank gate (ps)
   * - base
     - 279.6
     - 22.3
     - 248.2
     - 24, 0
     - 169.8
   * - nested0
     - 309.1
     - 38.6
     - 262.0
     - 10, 14
     - 146.1
   * - nested1
     - 302.4
     - 27.8
     - 263.2
     - 10, 14
     - 166.4

Every run had 10,594 sinks on `clk` and 122 on `hclk`, and no failure.

Clock tree classes
------------------

Below a unit gate that has bank gates under it, the split now gives the
buffers that lead to a bank gate, those that feed the unit's own registers
alone and those below the bank gates, each with its count and power, and
it lists the gates by kind and level. A buffer that drives nothing, a bank
gate with a gate below it, an unnamed gate at level 2 or any gate at a
third level fails the run. On release 2.1's power report the split keeps
the figures of the run record "Release 2.0" (section Idle power) with the
new classes empty (493 buffers, 0.4592 mW at TT idle).

The classes of the three tree-stage netlists, without power:

.. list-table::
   :header-rows: 1

   * - class (`clk`)
     - base
     - nested0
     - nested1
   * - above the gates
     - 38
     - 25
     - 23
   * - between unit and bank gates
     - 0
     - 2
     - 2
   * - below unit gates, own registers only
     - 0
     - 61
     - 61
   * - below bank gates
     - 0
     - 160
     - 161
   * - below gates without gates below them
     - 389
     - 221
     - 221
   * - `hclk`
     - 12
     - 12
     - 12
   * - all buffers
     - 439
     - 481
     - 480

On both nested variants the root keeps no buffer that leads to a bank
gate. Each unit gate reaches its bank gates through a single buffer, which
also starts the tree of the unit's own registers.

Not checked
-----------

- `make cts` was not run. Its recipe runs the same clock report on the new
  tree-stage database.
- The nested variants have no routed netlist or power report yet, so their
  classes carry no power and their split has not been matched to a clock
  tree row.
- The gate places of `nested0` and `nested1` differ by less than 1 um at the
  tree stage, so the bank gates of `nested1` do not stand beside their unit
  gate there (the scatter gate at y = 116.1 um, its sum gates at 179.0 and
  182.5 um).
