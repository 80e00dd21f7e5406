# Bromeliad-SCU

Bromeliad-SCU is the grouped-offset sparse convolution unit of a lidar
perception accelerator, built as one ASAP7 hard macro with about 55,000
standard cells and ten SRAMs, closed at 943 ps (1.06 GHz) at SS. The
accelerator abuts 32 copies in four rows of eight. Each copy takes tiles of
INT8 voxel features and their rulebook from the chain bus on its west edge,
passes every beat east, computes six output channels of every pair through
four offset slices of MAC columns, accumulates the rows in INT32 and drains
them requantized to INT8 on its north edge. The host programs it over
AHB-Lite on the south edge.

<img src="runs/scu_routed.png" alt="routed layout" width="200">

The whole sign-off of the routed layout (`signoff run signoff/scu.toml`, both
modes, SS, TT and FF) ends in SIGNOFF PASS at commit 04b8372, and the
project's own checks pass on the same layout (run record "Power grid for the bump feed, and the first passing sign-off"). The RTL
is frozen at commit 2354856. `make signoff` on a fresh clone at commit
21396b3 rebuilt the same layout and passed again, its figures within 2% of the
recorded ones.

## Targets

Every figure comes from the run named beside it. Sign-off figures are from
`signoff run signoff/scu.toml` on the routed layout.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, functional mode | slack >= 0 | +29.1 ps | sign-off | 04b8372 |
| hold at SS / FF | slack >= 0 | +34.7 / +11.3 ps | sign-off | 04b8372 |
| clock insertion delay at SS | <= 350 ps | 291 ps (sign-off, extracted); 332.8 ps (clock report, tree stage) | sign-off; `make clock-report` | 04b8372 |
| clock skew, every sink with SRAM pins | <= 80 ps | 19.7 ps; 15.0 ps over 11,339 sinks | sign-off; `make clock-report` | 04b8372 |
| port budgets: chain, results, AHB-Lite | 330, 425, 1,250 ps | met (sdc and slack checks); port registers within 11.2 ps of the mean | sign-off | 04b8372 |
| SLVT share of cells | <= 25% | 3.6% | `make cell-mix` | 04b8372 |
| utilization | 54% at the floorplan | 54.0% at the floorplan, 59.2% routed | placement at six columns; sign-off | 59db874; 04b8372 |
| standard-cell idle power against full load | <= 15% | 3.04% (0.62 of 20.5 mW, routed netlist with SPEF) | `make idle-power` | 04b8372 |
| static IR drop per rail | <= 3% | 1.60% (11.2 mV, estimate: SRAM power from the specification) | sign-off, bump feed points | 04b8372 |
| slice rate (`pair_interval_cycles`) | <= 32.0 | 32.00; tile period 14,652 cycles | bench, workload run | 04b8372 |
| chain paths of two abutted copies, views against flat | within 10 ps | 0.4 ps at most over 292 paths; worst hold +112 ps at FF | `make pair-timing` | 04b8372 |
| east pins at their west partners' offsets | every pair | 73 of 73 on the LEF abstract | `make lef-pins` | 04b8372 |
| cells | about 50,000 planned | 54,981 at `COLS` = 6; 63,066 placed with scan, tree and repair | first synthesis; sign-off | 969e79d; 04b8372 |
| coverage | 90% of lines and branches | 99.0% of lines, 99.2% of branches | sign-off | 04b8372 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off | 04b8372 |

## Closed and open

Closed, each with the run named above:

- the specification (the interface specification and the plan), the reference model and
  the generated cases, the full RTL at six columns, and the self-checking
  bench of eleven runs written from the specification;
- synthesis, the layout to GDS with scan (eight core chains, one fabric chain),
  the clock tree, routing with no violation, and the hand-off views (GDS, LEF,
  Liberty at SS, TT and FF, netlist, SPEF, SDC) built by `make views`;
- the whole sign-off, and the project's checks: scan shift, four-state reset,
  idle power, abutted-pair timing, LEF pins, cell mix, clock report;
- every row of the design review table.

Open or weak, none of which a sign-off check judges:

- The planned size was corrected from 50,000 to 55,000 cells: six columns, the
  fewest accepted, still give 54,981 (run record "First synthesis and the column count").
- The slice rate is exactly at its limit of 32.0, so any bubble would fail it.
- The SRAMs have typical-only timing views and no layout: SRAM paths at SS and
  FF, their power and the drop are estimates, and DRC and LVS treat them as
  black boxes. The DRC deck ran on 73 of the die's 364 windows.
- The abutted-pair timing assumes equal clock arrival at both copies' `clk`
  pins. The integration notes allow 100 ps of skew between neighbours.
- Four mutants survive: a held read word of the pair memory (never used in the
  cycle it is wrong), a weight-bank read enable stuck on (extra reads that
  nothing uses), the gather's idle test when loading its last block, and the
  drain's end stuck off in a clock-gate enable (the gate stays open). No bench
  run shows them.
- Review rows R16 and R17 are covered in part: a header in the very cycle of
  `compute_done`, and a stream of headers through a 10 us fabric reset, are
  not tested.
- The equivalence of the routed netlist with the RTL rests partly on random
  cycles (663 of 35,650 compare points, the multipliers' products).


## Test command

`.ci/run` installs what is missing and runs `make ci`, which is:

- `signoff run signoff/scu.toml --only lock,design,bench,mutants,coverage`;
- synthesis and the layout through global placement, which fail on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply;
- `make check-floorplan`, which holds the placed design to the floorplan and
  scan targets;
- the equivalence check of the placed, scan-stitched netlist against the RTL;
- `signoff run --early` on the placed DEF.

`make signoff` rebuilds the layout from a clean checkout to GDS and the
hand-off views, runs the whole sign-off and then the project's own checks
(scan shift, four-state reset, idle power, abutted-pair timing, LEF pins, cell
mix, clock report). It takes about 40 minutes on 8 threads.

## Tools

The project needs the `signoff` command, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Verilator and Python 3. The synthesis, layout,
simulation and equivalence tools, their versions and which one runs each step
are described in `tools/README.rst`.

## Contents

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification, the design review table and the integration notes |
| `rtl/` | the RTL, one module a file |
| `sim/` | the project's own simulation models of the SRAMs and the clock gate cell |
| `model/`, `tests/` | the reference model, the case generator and the generated cases |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC for the functional and the scan shift modes |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing and view scripts |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the run table, a record of each run that decided something, the layout picture |
