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

The macro is **not signed off yet**: the whole sign-off run of the routed
layout still has open items, listed below and in `signoff/pending`.

## Targets

Every figure comes from the run named beside it. Sign-off figures are from
`signoff run signoff/scu.toml` on the routed layout.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, functional mode | slack >= 0 | RUN2_SETUP ps | sign-off | RUN2_COMMIT |
| hold at SS / FF | slack >= 0 | RUN2_HOLD_SS / RUN2_HOLD_FF ps | sign-off | RUN2_COMMIT |
| clock insertion delay at SS | <= 350 ps | RUN2_LATENCY ps | sign-off | RUN2_COMMIT |
| clock skew | <= 80 ps | RUN2_SKEW ps | sign-off | RUN2_COMMIT |
| port budgets: chain, results, AHB-Lite | 330, 425, 1,250 ps | met in the sdc and slack checks | sign-off | RUN2_COMMIT |
| SLVT share of cells | <= 25% | CELLMIX_SLVT | `make cell-mix` | RUN2_COMMIT |
| utilization at the first floorplan | 54% | 54.0% by synthesis area | `runs/layout_cols6_placement.rst` | 59db874 |
| standard-cell idle power against full load | <= 15% | IDLE_RATIO | `make idle-power` | RUN2_COMMIT |
| static IR drop per rail | <= 3% | RUN2_IR% | sign-off, bump feed points | RUN2_COMMIT |
| slice rate (`pair_interval_cycles`) | <= 32.0 | 32.00 | bench, workload run | RUN2_COMMIT |
| chain paths, two abutted copies, views against flat | within 10 ps | PAIR_DIFF | `make pair-timing` | RUN2_COMMIT |
| east pins at their west partners' offsets | all 73 | LEF_PINS | `make lef-pins` | RUN2_COMMIT |
| cells | about 50,000 planned | 54,981 at `COLS` = 6 | `runs/synth_first_size.rst` | 969e79d |

## Closed and open

CLOSED_OPEN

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
mix, clock report).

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
