# Bromeliad-SCU

Bromeliad-SCU is the grouped-offset sparse convolution unit of a lidar
perception accelerator, built as one ASAP7 hard macro with about 55,000
standard cells and ten SRAMs, closed at 869 ps (1.15 GHz) at SS. The
accelerator abuts 32 copies in four rows of eight. Each copy takes tiles of
INT8 voxel features and their rulebook from the chain bus on its west edge,
passes every beat east, computes six output channels of every pair through
four offset slices of MAC columns, accumulates the rows in INT32 and drains
them requantized to INT8 on its north edge. The host programs it over
AHB-Lite on the south edge.

<img src="runs/scu_routed.png" alt="routed layout" width="200">

The placement by unit, with the SRAMs named, is in `runs/scu_units.png`
(run record "Layout at 869 ps").

Release 1.1 (commit 987d0a1) is the same RTL at the 1.15 GHz grade, with an
ECO stage on the routed database. From a fresh clone with an empty build
folder, `make signoff` rebuilt the layout with its ECO stage, the views and
the hand-off folder, and the whole sign-off (both modes, SS, TT and FF) and
the project's own checks passed. `signoff run signoff/scu.toml --release`
then ended in SIGNOFF PASS with nothing pending (run record "Release 1.1").
The RTL is frozen at commit 2354856.

## Targets

Every figure comes from the run named beside it, on the release build of
commit 987d0a1. Sign-off figures are from `signoff run signoff/scu.toml` on
the signed-off layout, the ECO stage's result, and the project's checks from
`make signoff` on the same layout. The same layout and timing models serve
the 943 ps of release 1.0 as well, since setup slack only grows with the
period and hold does not depend on it. Power and drop are given at 1.15 GHz.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, functional mode | 869 ps (goal on `period_ns`) | 869 ps | sign-off, goals |
| setup at SS, functional mode | slack >= 0 | +27.0 ps | sign-off |
| hold at SS / FF | slack >= 0 | +32.9 / +10.3 ps | sign-off |
| clock insertion delay at SS | <= 350 ps | 318.6 ps at the latest sink, `clk` (121.8 ps, `hclk`) | `make clock-report` on the routed database, extracted |
| clock skew at SS, every sink with SRAM pins | <= 80 ps | 38.9 ps over 11,339 sinks, `clk` (5.4 ps, `hclk`) | `make clock-report` on the routed database, extracted |
| port budgets: chain, results, AHB-Lite | 330, 425, 1,250 ps | met (sdc and slack checks); port registers within 8.7 ps of the mean at SS | sign-off; `make clock-report` |
| `hclk` and scan shift | 400 MHz, 100 MHz | met | sign-off |
| SLVT share of cells | <= 25% | 4.6% (2,861 of 62,671; 8,960 LVT) | `make cell-mix` |
| utilization | 54% at the floorplan | 54.6% at the floorplan check, 58.0% placed, 59.2% routed | `make check-floorplan`, `make cell-mix` |
| die area | <= 35,832 um2 | 35,832 um2 (138.24 x 259.20 um) | sign-off, goals |
| standard-cell idle power against full load | <= 15% | 3.16% at TT (0.71 of 22.55 mW), 5.00% at SS | `make idle-power`; power report |
| static IR drop per rail | <= 3% | VDD 2.25%, VSS 1.96% with the SRAMs at the limits' 3 and 8 mW; 2.44% and 2.12% with them scaled to 1.15 GHz (3.26 and 8.68 mW); macro's share 2.5% | sign-off, bump grid of the integration notes; `make drop-estimate` |
| slice rate (`pair_interval_cycles`) | <= 32.0 | 32.00; tile period 14,652 cycles | bench, workload run |
| chain paths of two abutted copies, views against flat | within 10 ps | 0.7 ps at most over 876 paths, east clock -100, 0 and +100 ps; worst setup +69.4 ps at SS (100 ps early), worst hold +71.5 ps at FF (100 ps late) | `make pair-timing` |
| east pins at their west partners' offsets | every pair | 73 of 73 on the LEF abstract | `make lef-pins` |
| cells | about 50,000 planned | 54,243 synthesized at 869 ps; 62,671 placed with scan, tree and repair | sign-off (size); `make cell-mix` |
| coverage | 90% of lines and branches | 99.0% of lines, 99.2% of branches | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off |
| ECO stage | start's pins, pin order, outline, clock tree and logic kept | 9 cells resized, 1 moved, 19 nets rerouted; setup +17.3 to +20.2 ps in the stage's own timing | `make eco`; sign-off, frozen |

Power at 1.15 GHz: the standard cells take 22.55 mW at TT in the workload
window, and the SRAMs 43.4 mW by the project's estimate (the limits' figures
scaled to the clock). Sign-off's power check, which takes the limits'
figures unscaled and adds the SRAM views' own power, gives 89.0 mW over its
workload run. Both are estimates, because the SRAM figures are.

## Closed and open

Closed, each with the run named above:

- the specification (the interface specification and the plan), the reference
  model and the generated cases, the full RTL at six columns, and the
  self-checking bench of twelve runs written from the specification, which
  also holds every SRAM's enables and the gated memory clocks to the
  specification;
- synthesis, the layout to GDS with scan (eight core chains, one fabric
  chain), the requantizer lanes placed by their data in a region between the
  accumulators, the clock tree, routing with no violation, the ECO stage on
  the routed database, and the hand-off views (GDS, LEF, Liberty at SS, TT
  and FF, netlist, SPEF, SDC of both modes and the power report), built by
  `make views` and collected with a manifest by `make handoff`;
- the whole sign-off, and the project's checks: scan shift, four-state reset,
  idle power, abutted-pair timing with neighbour skew, LEF pins, cell mix,
  clock report on the routed database, and the drop estimate;
- every row of the design review table.

Open or weak, none of which a sign-off check judges:

- The bench's `registers` run fails in the project's simulator at 869 ps
  (`make sim`: "the clear sweep never met a completion in the same cycle")
  and passes in sign-off's Verilator build of the same bench. Its sweep steps
  an `IRQ_STATUS` clear by whole `hclk` cycles, and at 869 ps the completion
  lands 2 and then 0 cycles from the clear in one simulator and once at the
  1-cycle lag in the other. Every check of the clear's effect passes in both.
  The bench is locked for this grade, so the run stays in as it is.
- The planned size was corrected from 50,000 to 55,000 cells: six columns, the
  fewest accepted, still give 54,981 at 943 ps (run record "First synthesis
  and the column count").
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
- The drop takes 2.5% of the 3% limit for the macro from release 1.1 on,
  and leaves the accelerator 0.5% (0.8% in release 1.0). It rests on the bump
  grid that the integration notes require.
- The equivalence of the routed netlist with the RTL rests partly on random
  cycles (678 of 35,650 compare points, the multipliers' products).
- The abutted-pair timing shifts the east copy's clock as an ideal source
  latency. The array's own tree is not modelled.
- The ECO stage had nothing to mend on this layout and only sized cells to
  its setup margin. Its repairs of real misses were run on other databases
  (run record "Layout at 869 ps"), not on the released one.
- The requantizer's row queue and result registers sit by the lanes, 70 um
  south of the `res_*` pins; a region for them at the north end cost wire and
  slack (run record "Layout at 869 ps").

## Releases

Each release is named by its commit. A tag is stated only where a fresh clone
of this repository shows it.

Release 1.1 is commit 987d0a1, the 1.15 GHz grade of the frozen RTL, with the
ECO stage. Its hand-off folder holds GDS, LEF, Liberty at SS, TT and FF, the
netlist, SPEF at each corner, the SDC of both modes and the flow's SDC, and
the power report, with a manifest of sizes and checksums, and the
integration notes tell the accelerator team how to use them. Changed from
1.0: the period (869 ps against 943 ps), the drop budget (2.5% for the macro,
0.5% for the accelerator), the supported neighbour skew (setup at 100 ps
early now leaves 69 ps, hold at 100 ps late 72 ps), and the hand-off SDC
files, which set the period on their first line. Open at the release, with
the reason for each:

- The SRAMs have typical-only timing views, because the kit has no others:
  SRAM paths at SS and FF are estimates.
- The SRAMs have no layout in the kit, so the GDS leaves them out and DRC and
  LVS take them as black boxes. Their power and the drop rest on the
  specification's figures and are estimates.
- The DRC deck ran on 73 of the die's 364 windows, the sample that sign-off
  draws.
- The equivalence of the routed netlist with the RTL rests on random cycles
  for 678 of 35,650 compare points, the multipliers' products, which the
  proof does not decide.
- Three mutants survive, each argued equivalent by hand (see above).
- The bench's `registers` run fails in the project's simulator (see above).

Release 1.0 is commit 9d1d413, at 943 ps (run record "Release 1.0"). It stays
buildable from that commit.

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

`make signoff` rebuilds the layout from a clean checkout to GDS, runs the ECO
stage on the routed database, builds the hand-off views with the power
report and the hand-off folder, then runs the whole sign-off and the
project's own checks (clock report, scan shift, four-state reset, idle power,
abutted-pair timing, LEF pins, cell mix, drop estimate). On 8 threads it took
22 minutes for release 1.0 (commit 9d1d413) and 31 minutes for release 1.1
(commit 987d0a1), both on this machine; a clean clone of commit 5bb15f0
took 54 minutes on another machine. `signoff run signoff/scu.toml --release`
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
| `flow/` | floorplan, pins, power grid, scan, placement regions, clock tree, routing, ECO and view scripts |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the run table, a record of each run that decided something, the layout pictures |
