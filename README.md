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

The placement by unit, with the SRAMs named, is in `runs/scu_units.png`
(run record "Placement by unit").

Release 1.0 (commit 9d1d413, tag `v1.0`) is signed off. From a fresh clone
with an empty build folder, `make signoff` rebuilt the layout, the views and
the hand-off folder, and the whole sign-off (both modes, SS, TT and FF) and
the project's own checks passed. `signoff run signoff/scu.toml --release`
then ended in SIGNOFF PASS with nothing pending (run record "Release 1.0").
The RTL is frozen at commit 2354856, and the layout is the one first signed
off at commit 04b8372.

## Targets

Every figure comes from the run named beside it, on the release build of
commit 9d1d413 unless another commit is named. Sign-off figures are from
`signoff run signoff/scu.toml` on the routed layout, and the project's checks
from `make signoff` on the same layout.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, functional mode | slack >= 0 | +29.1 ps | sign-off | 9d1d413 |
| hold at SS / FF | slack >= 0 | +34.7 / +11.3 ps | sign-off | 9d1d413 |
| clock insertion delay at SS | <= 350 ps | 320.1 ps at the latest sink, `clk` (82.0 ps, `hclk`) | `make clock-report` on the routed database, extracted | 9d1d413 |
| clock skew at SS, every sink with SRAM pins | <= 80 ps | 22.6 ps over 11,339 sinks, `clk` (1.7 ps, `hclk`) | `make clock-report` on the routed database, extracted | 9d1d413 |
| port budgets: chain, results, AHB-Lite | 330, 425, 1,250 ps | met (sdc and slack checks); port registers within 10.4 ps of the mean at SS | sign-off | 9d1d413 |
| SLVT share of cells | <= 25% | 3.6% | `make cell-mix` | 9d1d413 |
| utilization | 54% at the floorplan | 54.0% by the synthesis area; 54.6% at the floorplan check, 59.2% routed | placement at six columns; `make check-floorplan`, `make cell-mix` | 59db874; 9d1d413 |
| die area | <= 35,832 um2 | 35,832 um2 (138.24 x 259.20 um) | sign-off, goals | 9d1d413 |
| standard-cell idle power against full load | <= 15% | 3.04% (0.62 of 20.49 mW at TT) | `make idle-power`; power report | 9d1d413 |
| static IR drop per rail | <= 3% | VDD 2.17%, VSS 1.89% (estimates: SRAM power from the specification) | sign-off, bump grid of the integration notes | 9d1d413 |
| slice rate (`pair_interval_cycles`) | <= 32.0 | 32.00; tile period 14,652 cycles | bench, workload run | 9d1d413 |
| chain paths of two abutted copies, views against flat | within 10 ps | 0.4 ps at most over 876 paths, east clock -100, 0 and +100 ps; worst hold +12.0 ps at FF (100 ps late) | `make pair-timing` | 9d1d413 |
| east pins at their west partners' offsets | every pair | 73 of 73 on the LEF abstract | `make lef-pins` | 9d1d413 |
| cells | about 50,000 planned | 54,981 at `COLS` = 6; 63,066 placed with scan, tree and repair | first synthesis; `make cell-mix` | 969e79d; 9d1d413 |
| coverage | 90% of lines and branches | 99.0% of lines, 99.2% of branches | sign-off | 9d1d413 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off | 9d1d413 |

## Closed and open

Closed, each with the run named above:

- the specification (the interface specification and the plan), the reference
  model and the generated cases, the full RTL at six columns, and the
  self-checking bench of twelve runs written from the specification, which
  also holds every SRAM's enables and the gated memory clocks to the
  specification;
- synthesis, the layout to GDS with scan (eight core chains, one fabric
  chain), the clock tree, routing with no violation, and the hand-off views
  (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes and
  the power report), built by `make views` and collected with a manifest by
  `make handoff`;
- the whole sign-off, and the project's checks: scan shift, four-state reset,
  idle power, abutted-pair timing with neighbour skew, LEF pins, cell mix,
  clock report on the routed database;
- every row of the design review table.

Open or weak, none of which a sign-off check judges:

- The planned size was corrected from 50,000 to 55,000 cells: six columns, the
  fewest accepted, still give 54,981 (run record "First synthesis and the
  column count").
- The slice rate is exactly at its limit of 32.0, so any bubble would fail it.
- The SRAMs have typical-only timing views and no layout: SRAM paths at SS and
  FF, their power and the drop are estimates, and DRC and LVS treat them as
  black boxes. The DRC deck ran on 73 of the die's 364 windows.
- Three mutants survive, each argued equivalent at the ports and at the
  specified SRAM enables in the run record "Sign-off with the outline goal,
  and the mutants after the activity checks": a weight bank's address
  register loading while the bank is not enabled, the held read word of a
  pair memory, which is never read while held, and the gather unit's idle
  test before its last-block register, which every start pulse passes. The
  arguments are by hand, not proved.
- The bench sees only the two unit gates that clock SRAMs. The other eight
  were compared with the specification by a probe of the RTL outside the
  bench.
- The VDD drop of 2.17% leaves 0.8% of the 3% limit to the accelerator, and
  rests on the bump grid that the integration notes require.
- The equivalence of the routed netlist with the RTL rests partly on random
  cycles (670 of 35,650 compare points, the multipliers' products).
- The abutted-pair timing shifts the east copy's clock as an ideal source
  latency. The array's own tree is not modelled.

## Releases

Release 1.0 is commit 9d1d413, tag `v1.0`. Its hand-off folder holds GDS,
LEF, Liberty at SS, TT and FF, the netlist, SPEF at each corner, the SDC of
both modes and the power report, with a manifest of sizes and checksums, and
the integration notes tell the accelerator team how to use them. Open at the
release, with the reason for each:

- The SRAMs have typical-only timing views, because the kit has no others:
  SRAM paths at SS and FF are estimates.
- The SRAMs have no layout in the kit, so the GDS leaves them out and DRC and
  LVS take them as black boxes. Their power and the drop rest on the
  specification's figures and are estimates.
- The DRC deck ran on 73 of the die's 364 windows, the sample that sign-off
  draws.
- The equivalence of the routed netlist with the RTL rests on random cycles
  for 670 of 35,650 compare points, the multipliers' products, which the
  proof does not decide.
- Three mutants survive, each argued equivalent by hand (see above).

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

`make signoff` rebuilds the layout from a clean checkout to GDS, the
hand-off views with the power report and the hand-off folder, then runs the
whole sign-off and the project's own checks (clock report, scan shift,
four-state reset, idle power, abutted-pair timing, LEF pins, cell mix). It
takes about 45 minutes on 8 threads. `signoff run signoff/scu.toml --release`
then applies the release bars.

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
| `sim/` | the project's own simulation models of the SRAMs, with their activity counters, and of the clock gate cell |
| `model/`, `tests/` | the reference model, the case generator and the generated cases |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC for the functional and the scan shift modes |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing and view scripts |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the run table, a record of each run that decided something, the layout pictures |
