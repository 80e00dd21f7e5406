# Bromeliad-SCU

Bromeliad-SCU is the grouped-offset sparse convolution unit of a lidar
perception accelerator, built as one ASAP7 hard macro with about 55,000
standard cells and ten SRAMs, closed at 869 ps (1.15 GHz) at SS. Release 1.2
adds a fused ReLU to the requantizer (`RELU` in `SHIFT[8]`), made by metal
alone on spare cells of the base layout. The
accelerator abuts 32 copies in four rows of eight. Each copy takes tiles of
INT8 voxel features and their rulebook from the chain bus on its west edge,
passes every beat east, computes six output channels of every pair through
four offset slices of MAC columns, accumulates the rows in INT32 and drains
them requantized to INT8 on its north edge. The host programs it over
AHB-Lite on the south edge.

<img src="runs/scu_routed.png" alt="routed layout" width="200">

The placement by unit, with the SRAMs named, is in `runs/scu_units.png`
(run record "Layout at 869 ps").

Release 1.2 is built in two steps from the frozen RTL of commit 2354856. The
base is a new layout of that RTL with 608 spare cells, closed with the
timing ECO stage and signed off by `signoff/scu.toml`. The functional ECO
then applies the patches of `eco/relu` to a copy of the sources,
synthesizes the copy, and moves only pin connections of spare cells on the
signed-off base and routes the changed nets again. Its result is signed off
by `signoff/scu_relu.toml`, frozen against the base with only M1 to M7 and
their vias free, and is what the hand-off folder holds (run record
"Release 1.2: spare cells and the ReLU ECO").

## Targets

Every figure comes from the run named beside it, on the release build of
commit e79ed17. Sign-off figures of the ECO's result are from `signoff run
signoff/scu_relu.toml`, those of the base from `signoff run
signoff/scu.toml`, and the project's checks from `make signoff-checks` (ECO's
result) and `make base-checks` (base). Power and drop are given at 1.15 GHz.

| target | limit | ECO's result (release 1.2) | base of 1.2 | run |
|---|---|---|---|---|
| core clock at SS, functional mode | 869 ps (goal on `period_ns`) | 869 ps | 869 ps | sign-off, goals |
| setup at SS, functional mode | slack >= 0 | +26.9 ps | +26.9 ps | sign-off |
| hold at SS / FF | slack >= 0 | +35.5 / +12.5 ps | +35.6 / +12.5 ps | sign-off |
| clock insertion delay at SS | <= 350 ps | 309.8 ps at the latest sink, `clk` (128.8 ps, `hclk`) | 309.7 ps at the latest sink, `clk` (128.8 ps, `hclk`) | `make clock-report`, extracted |
| clock skew at SS, every sink with SRAM pins and spare flops | <= 80 ps | 26.7 ps over 11,399 sinks, `clk` (7.8 ps, `hclk`) | 26.7 ps over 11,399 sinks, `clk` (7.8 ps, `hclk`) | `make clock-report`, extracted |
| port budgets: chain, results, AHB-Lite | 330, 425, 1,250 ps | met | met | sign-off (sdc, slack) |
| `hclk` and scan shift | 400 MHz, 100 MHz | met | met | sign-off |
| SLVT share of cells | <= 25% | 5.3% | 5.3% | `make cell-mix` |
| utilization | 54% at the floorplan | 54.6% at the floorplan check, 58.7% routed | the same | `make check-floorplan`, `make cell-mix` |
| die area | <= 35,832 um2 | 35,832 um2 (138.24 x 259.20 um) | the same | sign-off, goals |
| standard-cell idle power against full load | <= 15% | 3.50% at TT | 3.50% at TT | `make idle-power` |
| static IR drop per rail | <= 3%, macro's share 2.5% | VDD 2.26%, VSS 1.96% at the limits' SRAM figures; 2.45% and 2.12% scaled to 1.15 GHz | VDD 2.26%, VSS 1.96%; 2.45% and 2.12% scaled | sign-off; `make drop-estimate` |
| slice rate (`pair_interval_cycles`) | <= 32.0 | 32.00 | 32.00 | bench, workload run |
| chain paths of two abutted copies, views against flat | within 10 ps, with 100 ps of neighbour skew | 0.9 ps at most over 876 paths; setup +70.1 ps at SS (100 ps early), hold +67.7 ps at FF (100 ps late) | 1.0 ps at most; +70.1 ps, +67.6 ps | `make pair-timing` |
| east pins at their west partners' offsets | every pair | 73 of 73; LEF byte for byte the base's | 73 of 73 | `make lef-pins`, `make lef-unchanged` |
| cells | about 50,000 planned | 54,601 synthesized (patched copy); 62,873 placed, 608 of them spares | 54,243 synthesized; 62,873 placed | sign-off (size); `make cell-mix` |
| coverage | 90% of lines and branches | 99.0% of lines, 99.2% of branches | 99.0%, 99.2% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off |
| metal-only change | no cell added, removed, moved or resized; only M1 to M7 and vias | 0, 0, 0, 0; 35 spare cells used (3 flops), 82 nets routed again, M8 and M9 untouched | not applicable | sign-off, frozen and goals; ECO change record |
| room for the clamp on the base | 60 ps + 20 ps ECO margin | worst of the change's 390 ends: setup 33.0 to 32.8 ps, hold at FF 44.4 ps before and after | 199.2 ps on the worst of 384 row registers | `make clamp-margin`; ECO change record |

Power at 1.15 GHz: sign-off's power check, which takes the limits' SRAM
figures unscaled and adds the SRAM views' own power, gives 88.7 mW over its
workload run for both layouts. The SRAM figures are estimates, so these are
too.

## Closed and open

Closed, each with the run named above:

- the specification (the interface specification and the plan), the reference
  model and the generated cases, the full RTL at six columns, and the
  self-checking bench written from the specification, which also holds every
  SRAM's enables and the gated memory clocks to the specification;
- synthesis, the layout to GDS with scan (eight core chains, one fabric
  chain), the requantizer lanes placed by their data in a region between the
  accumulators, 608 spare cells on the chains and the gated clocks, the clock
  tree, routing with no violation, and the timing ECO stage on the routed
  database, signed off as the base of release 1.2;
- the ReLU of release 1.2 as a change of metal alone on that base: the
  patches in `eco/relu`, the patched bench (three new runs), the plan of the
  change found and proved by `make relu-plan`, the ECO by `make relu-eco`,
  and the whole sign-off of its result with the frozen check against the
  base;
- the hand-off views of the ECO's result (GDS, LEF, Liberty at SS, TT and
  FF, netlist, SPEF, SDC of both modes and the power report), built by
  `make views` and collected with a manifest by `make handoff`;
- the project's checks on both layouts: scan shift through every chain with
  the used spare flops, four-state reset, idle power, abutted-pair timing with
  neighbour skew, LEF pins, cell mix, clock report, drop estimate, and on the
  base the spare report and the room for the clamp;
- every row of the design review table.

Open or weak, none of which a sign-off check judges:

- The planned size was corrected from 50,000 to 55,000 cells: six columns, the
  fewest accepted, still give 54,981 at 943 ps (run record "First synthesis
  and the column count").
- The slice rate is exactly at its limit of 32.0, so any bubble would fail it.
- The SRAMs have typical-only timing views and no layout: SRAM paths at SS and
  FF, their power and the drop are estimates, and DRC and LVS treat them as
  black boxes. The DRC deck runs on 73 of the die's 364 windows.
- Three mutants survive on the frozen RTL, each argued equivalent at the
  ports and at the specified SRAM enables in the run record "Sign-off with
  the outline goal, and the mutants after the activity checks", by hand and
  not proved. The patched RTL gives the same counts (28 of 30, 19 of 20).
- The bench sees only the two unit gates that clock SRAMs. The other eight
  were compared with the specification by a probe of the RTL outside the
  bench.
- The drop takes 2.5% of the 3% limit for the macro and leaves the
  accelerator 0.5%, and rests on the bump grid that the integration notes
  require. The estimate with the SRAMs scaled to 1.15 GHz is 2.45% on VDD,
  0.05 points below that share, on the base and on the ECO's result alike.
- The equivalence of the routed netlists with the RTL rests partly on random
  cycles (677 of 35,697 compare points, the multipliers' products). The
  equivalence of the ECO's netlist with the patched synthesis is a full
  proof.
- The abutted-pair timing shifts the east copy's clock as an ideal source
  latency. The array's own tree is not modelled.
- The requantizer's row queue and result registers sit by the lanes, 70 um
  south of the `res_*` pins (run record "Layout at 869 ps").
- The functional ECO's planner finds nets by simulation, and a SAT solver
  decides its choice. Where the solver refutes a choice, its counterexample
  joins the patterns and the plan is made again (one extra round on this
  layout).
- Each run of the bench carries its own `+seed=` in `design.json`. `make
  seeds` repeats all twelve at seeds 1 to 20 (`SEEDS`) in both simulators,
  `SEED_JOBS` cores at a time, and writes `build/seeds/table.tsv`. It is not
  part of CI. In Verilator's runs from a random start state, every run
  fails at seeds 5 and 14 on the first core reset. There `rst_n` can start
  low, so its assertion at time 0 is no edge, and the reset synchronizer
  acts one clock edge late.
- The first access after a core reset received an ERROR response in every
  seed tried, so the patched bench's case of an accepted write to `SHIFT`
  in that cycle was not reached.

## Releases

Each release is named by its commit. A tag is stated only where a fresh clone
of this repository shows it.

Release 1.2 is commit e79ed17 (run record "Release 1.2: spare cells and the
ReLU ECO"). From a fresh clone of it, `make signoff` passed, and both
configurations then ended in SIGNOFF PASS with `--release` and nothing
pending. It adds `RELU` (`SHIFT[8]`) and revision 2 of the
register map, made by metal alone on the spare cells of a new base layout
of the frozen RTL. The base is signed off by `signoff/scu.toml` and the ECO's
result by `signoff/scu_relu.toml`, and the hand-off folder holds the views of
the ECO's result. The LEF is the base's, byte for byte. Changed from 1.1:
the function above, 608 spare cells in the base, a new placement, tree and
routing of the same RTL, and the hand-off views. Open at the release, with
the reason for each:

- The SRAMs have typical-only timing views and no layout, because the kit
  has none: SRAM paths at SS and FF, their power and the drop are estimates,
  and DRC and LVS take them as black boxes.
- The DRC deck ran on 73 of the die's 364 windows, the sample that sign-off
  draws.
- The proof of the routed netlists against the RTL leaves the multipliers'
  products (677 points) to random cycles.
- Three mutants survive on the frozen RTL, each argued equivalent by hand.

Release 1.1 is commit 987d0a1, the 1.15 GHz grade of the frozen RTL, with the
timing ECO stage (run record "Release 1.1"). Release 1.0 is commit 9d1d413,
at 943 ps (run record "Release 1.0"). Both stay buildable from their
commits, and their records stay as they are.

## Test command

`.ci/run` installs what is missing and runs `make ci`, which is:

- `signoff run signoff/scu.toml --only lock,design,bench,mutants,coverage`;
- the patched copy of `eco/relu` and `signoff run signoff/scu_relu.toml
  --only lock,design,bench` on it;
- synthesis and the layout through global placement, which fail on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply;
- `make check-floorplan`, which holds the placed design to the floorplan and
  scan targets;
- the equivalence check of the placed, scan-stitched netlist against the RTL;
- `signoff run --early` on the placed DEF.

`make signoff` rebuilds the base from a clean checkout to GDS with its spare
cells and timing ECO stage, checks the spares and the room for the clamp,
makes the patched copy, synthesizes it and runs the functional ECO, builds
the views of both layouts and the hand-off folder of the ECO's result, then
runs both sign-off configurations and the project's checks on both layouts
and compares the two LEFs. On 8 threads it took 57 minutes for release 1.2
(commit e79ed17) on this machine, against 22 minutes for release 1.0 and 31
for release 1.1. `signoff run signoff/scu.toml --release` and
`signoff run signoff/scu_relu.toml --release` then apply the release bars.

## Tools

The project needs the `signoff` command, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Verilator, Python 3, GNU patch, and for the
functional ECO's planner the z3 solver. The synthesis, layout, simulation
and equivalence tools, their versions and which one runs each step are
described in `tools/README.rst`.

## Contents

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification, the design review table and the integration notes |
| `rtl/` | the RTL, one module a file |
| `sim/` | the project's own simulation models of the SRAMs, with their activity counters, and of the clock gate cell |
| `model/`, `tests/` | the reference model, the case generator and the generated cases |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC for the functional and the scan shift modes |
| `flow/` | floorplan, pins, power grid, scan, placement regions, spare cells, clock tree, routing, ECO and view scripts |
| `eco/relu/` | the functional change of release 1.2: patches of the RTL, model, bench and cases, and the planner's description of the change |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | the sign-off configurations of the base and of the ECO's result, their common part, the locked limits and the open items |
| `runs/` | the run table, a record of each run that decided something, the layout pictures |
