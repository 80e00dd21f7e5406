# Bromeliad-SCU

Bromeliad-SCU is the grouped-offset sparse convolution unit of a lidar
perception accelerator, built as one ASAP7 hard macro with about 48,000
standard cells and ten SRAMs, closed at 869 ps (1.15 GHz) at SS. The
accelerator abuts 32 copies in four rows of eight. Each copy takes tiles of
INT8 voxel features and their rulebook from the chain bus on its west edge,
passes every beat east, computes six output channels of every pair through
four offset slices of MAC columns, accumulates the rows in INT32 and drains
them requantized to INT8 on its north edge, with an optional ReLU (`RELU` in
`SHIFT[8]`). The host programs it over AHB-Lite on the south edge.

<img src="runs/scu_routed.png" alt="routed layout" width="480">

The routed picture (`make routed-picture`, from the final DEF) blends the
signal layers M2 to M7 and shows each of them alone beside the legend, with
the M8 and M9 supply straps as outlined bands, the SRAMs outlined and named
and the chain channel dashed. The placement by unit is in
`runs/scu_units.png` (run record "Layout at 869 ps").

The current release is 2.2, commit 05a1d6f, and release 2.1 is commit
f0f453b. Each release's commit, what it changed and what it left open are
given in the [Bromeliad-SCU release notes](doc/releases.rst).

## Targets

Release 2.2 keeps one entry of each slice's result queue, where release 2.1
proved the second dead, and lays the design out again in release 2.0's
outline and abstract. The bank gates stay on the root clock: clocked from
their unit gates, the tree cost 0.107 mW more at TT in the workload window
and saved 0.151 mW at idle (plan, release 2.2). Every figure of release 2.2
comes from the run named beside it on the release build of its commit (run
record "Release 2.2"): sign-off figures from `signoff run signoff/scu.toml`
inside `make signoff`, the project's checks from `make signoff-checks`,
`make lef-release`, `make spare-report`, `make hold-report` and `make
equiv-final`, and the bench's from sign-off's bench, `make gate-check` and
`make seeds`. Release 2.1's figures are those of its release build of commit
f0f453b (run record "Release 2.1"). Power and drop are given at 1.15 GHz.

| target | limit | release 2.2 | release 2.1 | run |
|---|---|---|---|---|
| core clock at SS, functional mode | 869 ps (goal on `period_ns`) | 869 ps | 869 ps | sign-off, goals |
| die area | <= 31,353 um2 (goal), <= 35,832 um2 (limit) | 31,353 um2 (129.60 x 241.92 um) | the same | sign-off, goals |
| utilization | 59.8% at the floorplan (departure from the requirements' 54%, below) | 59.8% at the floorplan check, 63.9% routed | 60.9%, 65.3% | `make check-floorplan`, `make cell-mix` |
| standard cells at TT, workload window | <= 15.65 mW (release 2.1) | 15.42 mW | 15.65 mW | power report |
| sign-off's `power_mw - macro_power_mw` | <= 18.315 mW | 13.80 mW | 14.02 mW | sign-off, goals |
| setup at SS, functional mode | slack >= 0 | +34.9 ps | +27.7 ps | sign-off |
| hold at SS / FF | slack >= 0 | +36.3 / +14.0 ps | +34.4 / +14.4 ps | sign-off |
| clock insertion delay at SS | <= 350 ps | 276.6 ps at the latest sink, `clk` (99.2 ps, `hclk`), 73.4 ps of margin | 276.2 ps (94.7 ps) | `make clock-report`, extracted |
| clock skew at SS, every sink | <= 80 ps | 38.5 ps over 10,594 sinks, `clk` (3.9 ps, `hclk`), 41.5 ps of margin | 40.8 ps over 11,402 sinks (3.1 ps) | `make clock-report`, extracted |
| port budgets: chain, results, AHB-Lite | 330, 425, 1,250 ps | met | met | sign-off (sdc, slack) |
| `hclk` and scan shift | 400 MHz, 100 MHz | met | met | sign-off |
| SLVT share of cells | <= 25% | 6.2% (3,360 of 54,458) | 7.0% (3,970 of 56,878) | `make cell-mix` |
| abstract | release 2.0's LEF, and release 1.2's pin names, edges, order, layers and sizes and its straps' layers, widths and pitch | byte for byte release 2.0's | byte for byte release 2.0's | `make lef-release`, `cmp` |
| east pins at their west partners' offsets | every pair | 73 of 73 | 73 of 73 | `make lef-pins` |
| standard-cell idle power against full load | <= 15%; below 0.698 mW TT, 1.088 mW SS (release 2.1) | 0.688 mW, 4.46% at TT (1.002 mW, 7.78% at SS) | 0.698 mW, 4.46% (1.088 mW, 8.25%) | `make idle-power`, power report |
| static IR drop per rail | <= 3%, macro's share 2.5% | VDD 2.15%, VSS 2.02% at the limits' SRAM figures; 2.33% and 2.19% scaled to 1.15 GHz | the same | sign-off; `make drop-estimate` |
| chain paths of two abutted copies, views against flat | within 10 ps, with 100 ps of neighbour skew | 0.7 ps at most over 876 paths; setup +62.5 ps at SS (100 ps early), hold +82.8 ps at FF (100 ps late) | 1.0 ps; +92.5 ps, +61.4 ps | `make pair-timing` |
| slice rate (`pair_interval_cycles`) | <= 32.0 | 32.00 | 32.00 | bench, workload run |
| clock gates against the interface specification | every gate, every run | 24 of 24 in 12 runs on the RTL, the synthesized and the final netlist | 28 of 28 | `make gate-check`, `make gate-check-synth`, `make gate-check-netlist` |
| sign-off faults | each caught | 3 of 3 by the clock gate check; the bench passes on each | 3 of 3 | sign-off (faults) |
| coverage | 90% of lines and branches | 99.6% of lines, 99.6% of branches | 99.3%, 99.4% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; survivors 10 and 91 proved equivalent | 28 of 30, 19 of 20 | sign-off; `make proofs` |
| bench runs at many seeds | every run passes | 480 of 480 (12 runs, seeds 1 to 20, both simulators) | 480 of 480 | `make seeds` |
| final netlist against the RTL, the project's proof | equivalent | 1,379 of 1,379 compare points | 1,391 of 1,391 | `make equiv-final` |
| scan shift, four-state reset | pass | 9 chains; RTL and routed netlist | the same | `make scan-shift`, `make reset-x` |
| spare cells | the plan of release 1.2, flops on unit gates | 608, on the chains and the unit gates' clocks, inputs tied | 608 | `make spare-report` |
| hold buffers | no limit | 1,720: scan shift 402, SRAM inputs 74, ports 718, functional 526 | 1,709: 485, 73, 644, 507 | `make hold-report` |
| cells | about 50,000 planned | 48,422 synthesized (2,266 fewer, `make queue-entry-cells`); 54,458 placed, 608 of them spares | 50,688; 56,878 | sign-off (size); `make cell-mix` |
| wire | no limit | 396,183 um | 413,570 um | sign-off |

The floorplan check's starting utilization is 59.8%, above the requirements'
54%, which release 1.0's outline met. Release 2.0's smaller outline
recovers the area that 54% left, and release 2.2's single queue entry frees
347 um2, too little for an outline one pitch lower (plan, sections Floorplan
and Release 2.2).

Power at 1.15 GHz: the power report gives 15.42 mW for the standard cells at
TT in the workload window (release 2.1: 15.65 mW), of which the clock tree
takes 3.13 mW (3.20 mW) with 439 cells (493). The tree lost the 42 buffers
of the dead entry and the scatter and slice rows their registers. Idle at TT
is 0.688 mW, 0.392 mW of it in the 38 root buffers above the gates, which
run while the bank gates are stopped (`make clock-power`). Sign-off's power
check, which takes the limits' SRAM figures unscaled and adds the SRAM
views' own power, gives 82.7 mW over its workload run, 13.8 mW of it in the
standard cells. The SRAM figures are estimates, so these are too. The
clamp's paths from the lane registers to the 384 row registers keep 273.3 ps
of slack at SS (`make clamp-margin`; release 2.1: 237.9 ps).

## Closed and open

Closed, each with the run named above:

- the specification (the interface specification and the plan), the reference
  model and the generated cases, the full RTL at six columns with the ReLU
  and 14 register-bank clock gates with one result-queue entry per slice, and the self-checking bench written from the specification, which also
  holds every SRAM's enables and the gated memory clocks to the
  specification;
- every bench run with its own seed in the form the bench reads, and the seed
  regression in both simulators;
- the `hclk` edge from which core registers are served after a core reset,
  given in the interface specification and swept by the bench over the first
  five edges after a core reset alone and after both resets, with a write of
  `SHIFT` with `RELU` on the first served edge taking effect in a tile;
- synthesis, the layout to GDS with scan (eight core chains, one fabric
  chain, each stitched gate by gate), the requantizer lanes, row queue and
  result registers placed by their data in a region at the mouth of the gap
  between the accumulators, 608 spare cells on the chains and the unit gates' clocks,
  the clock tree of SLVT buffers, routing with no violation, and the timing ECO stage on the routed
  database;
- the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
  of both modes and the power report with its table by unit), built by
  `make views` and collected with a manifest by `make handoff`;
- the project's checks: scan shift through every chain, four-state reset,
  idle power, abutted-pair timing with neighbour skew, LEF pins, the
  abstract against release 1.2's, cell mix, clock report with each gate's
  place and enable timing, drop estimate, the spare report, the hold
  buffers by class, each clock gate's open rate in the workload, the
  regions' utilization and the units' slack, and each SRAM's clock against
  the registers that talk to it;
- the clock gate check of all 24 gates against the interface specification
  on the RTL and both netlists, numbering every gate's edges on the core
  clock, with sign-off faults that it catches and the bench does not, the
  proofs of the two surviving mutants and of the single queue entry against
  release 2.1's scatter unit, and the
  project's proof of the final netlist against the RTL;
- every row of the design review table.

Open or weak, none of which a sign-off check judges:

- The planned size was corrected from 50,000 to 55,000 cells: six columns, the
  fewest accepted, still give 54,981 at 943 ps (run record "First synthesis
  and the column count").
- The slice rate is exactly at its limit of 32.0, so any bubble would fail it.
- Idle power is 4.46% of full load at TT (7.78% at SS) with the chain held
  between beats, against 3.34% in release 1.3. The tree takes 0.463 mW of
  the 0.688 mW idle at TT, 0.392 mW of it in the 38 root buffers above the
  gates, which run while the 14 bank gates are stopped (`make
  clock-power`). Clocked from their unit gates' outputs, the bank gates
  took 0.151 mW out at idle but put 0.107 mW on the workload window, so they
  stay on the root clock (run record "Release 2.2").
- The tree builder places the clock gates again as it sees fit, so the
  pre-step's arrangement of the gates at the centre does not survive the
  tree stage (run record "Release 2.2").
- The SRAMs have typical-only timing views and no layout: SRAM paths at SS and
  FF, their power and the drop are estimates, and DRC and LVS treat them as
  black boxes. The DRC deck runs on 65 of the die's 325 windows.
- Two mutants survive sign-off's mutant run (10, bit 44 of `u_pair1`'s
  read register inverted, and 91, the gather unit's idle test before
  `last_block` stuck at 1), the two that release 2.1 proved equivalent
  (9 and 91 there) with `make proofs`. The readers of the mutated registers
  are read from the RTL, not proved. Sign-off does not read these proofs
  and counts both as survivors. The entry-1 mutant of release 2.1 went with
  the entry.
- The bench sees only the two unit gates that clock SRAMs. The clock gate
  check beside it judges all 24 against the interface specification. It
  reads "a header in the cycle in which compute finishes is dropped" as the
  bench and the model do, which accept a header sampled on the compute-done
  edge (run record "Release 2.1"). Its clock-input listing is not a rule,
  so no check requires a bank gate to sit below its own unit gate.
- The drop takes 2.5% of the 3% limit for the macro and leaves the
  accelerator 0.5%, and rests on the bump grid that the integration notes
  require. The estimate with the SRAMs scaled to 1.15 GHz is 2.33% on VDD,
  0.17 points below that share.
- Sign-off's equivalence check of the routed netlist with the RTL rests
  partly on random cycles (682 of 33,276 compare points, the multipliers'
  products). The project's own proof (`make equiv-final`) decided all 1,379
  of its compare points on a routed netlist built from the same RTL and
  flow, with the registers matched freely rather than one to one and the
  scan enable held low.
- The abutted-pair timing shifts the east copy's clock as an ideal source
  latency. The array's own tree is not modelled.
- The requantizer's row queue and result registers sit by the lanes, about
  90 um south of the `res_*` pins, so the result ports keep 113 ps of their
  425 ps budget at placement where release 1.4 kept 243 ps (run record
  "Release 2.0").
- The clock tree's leaf clusters are capped at 50 um, chosen from four trials
  at the tree stage of release 2.0's placement and kept for release 2.2.
- The north SRAMs of both columns (`u_feat0`, `u_feat1`, `u_wgt2`, `u_wgt3`)
  are clocked about 20 ps before the others and 11 to 34 ps before the
  registers that drive them (`make sram-clock`). Moving the memory gate did
  not shorten this in trials at the tree stage, so the gate stays where the
  tree builder puts it.
- The reset sweep's uncertain edges are counted but can show only one answer
  in simulation, which has no recovery window, and the held access's wait
  states are not timed, only its answer.
- The power report counts two thirds of the logic cells by connection, since
  synthesis names them by number, so a cell at the border of two units may
  count in the neighbour.
- The spare-cell ECO's scripts were last used for release 1.2's ReLU, and
  rerun with their new targets on a rebuild of release 1.2's base (record
  "Release 1.3"). A new change goes in `eco/NAME` as patches of the frozen
  sources and the planner's description `changes.json`, and is applied by
  `make change-synth change-eco CHANGE=NAME` on the signed-off layout,
  then signed off by a configuration of its own frozen against the base, as
  `signoff/scu_relu.toml` in release 1.2's commit.

## Test command

`.ci/run` installs what is missing and runs `make ci`, which is:

- `signoff run signoff/scu.toml --only lock,design,bench,mutants,coverage`;
- `make gate-check`, which runs the bench's twelve runs on the RTL with a
  monitor in every clock gate cell and holds each gate's clock and the edges
  it passes to the gates' tables of the interface specification (about
  15 s);
- synthesis and the layout through global placement, which fail on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply;
- `make check-floorplan`, which holds the placed design to the floorplan and
  scan targets;
- the equivalence check of the placed, scan-stitched netlist against the RTL;
- `signoff run --early` on the placed DEF.

`make signoff` rebuilds the layout from a clean checkout to GDS with its
spare cells and timing ECO stage, checks the spares, builds the views and
the hand-off folder, then runs sign-off, proves the routed netlist against
the RTL, runs the project's checks, among them the clock gate check on the
synthesized and the routed netlist, and compares the abstract with release
1.2's. It builds one layout, and took 41.5 minutes (2,490 s) on 8 threads
for release 2.2. `signoff run signoff/scu.toml --release` then applies the
release bars.

`make proofs` proves five properties of the RTL with SymbiYosys and ABC's
PDR, each run within 600 s: four safety properties on cuts of the design,
and that the single-entry scatter unit equals release 2.1's at every port
under the rules the others establish, one write-data column per run. It
took about 10 minutes on one thread (`SCATTER_COLUMNS=0` proves one column
in under 2). `make proofs-fail` shows a broken variant of each failing, in
under a minute (run record "Proofs of the surviving mutants", section
"Release 2.2: one queue entry"). Neither is part of CI.

`make seeds` runs the bench's twelve runs at seeds 1 to 20 (`SEEDS`) in both
simulators, `SEED_JOBS` cores at a time, and writes `build/seeds/table.tsv`.
It took under 4 minutes on 4 cores (release 2.2) and is not part of CI.

CI took 994 s (16.6 min, 7 steps) on a clean clone of release 2.2's
records (commit 1f214ac) with an empty HOME, run alone, against the
requirements' aim of 20 minutes. A first run beside the proofs took 1,262 s.

## Tools

The project's sign-off is the `signoff` command installed on the build
machine, and only a run that ends in SIGNOFF PASS is signed off. The project
also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Verilator, Python 3, GNU patch, KLayout's Python module with NumPy for the
routed picture, for a functional ECO's planner the z3 solver, and for the
proofs SymbiYosys, Yosys with its SystemVerilog frontend and ABC. The
synthesis, layout, simulation and equivalence tools, their versions and
which one runs each step are described in `tools/README.rst`.
