# Bromeliad-SCU

Bromeliad-SCU is the grouped-offset sparse convolution unit of a lidar
perception accelerator, built as an ASAP7 hard macro and closed at 869 ps
(1.15 GHz) at SS. The accelerator abuts 32 copies in four rows of eight.
Each copy takes tiles of INT8 voxel features and their rulebook from the
chain bus on its west edge, passes every beat east, computes six output
channels of every pair through four offset slices of MAC columns,
accumulates the rows in INT32 and drains them requantized to INT8 on its
north edge, with an optional ReLU (`RELU` in `SHIFT[8]`). The host programs
it over AHB-Lite on the south edge.

The macro comes as two cells with one RTL, function, pin list and timing:

- `scu`, with a 256x256 SRAM in each accumulator bank, ten SRAMs in
  129.60 x 241.92 um. It is the macro that the requirements describe.
- `scu_acc192`, new in release 3.0, with a 256x128 and a 256x64 in each
  bank, since a 192-bit word leaves a quarter of each 256x256 unused. It has
  twelve SRAMs in 120.96 x 241.92 um, one pitch narrower, and departs from
  the requirements' ten SRAMs by design.

Both have about 49,000 synthesized standard cells (48,936 and 48,479) and
about 55,000 placed (54,912 and 55,423). The current release is 3.1,
commit f30d58a, which builds both cells with three RTL mends: completions
that two close fabric resets could lose, a grouping that let a tile compute
early, and the reset views of the two clock domains. Its `scu_acc192`
misses one target, the abutted pair's setup with the east neighbour 100 ps
early (below). Each release's commit
and changes are in the [release notes](doc/releases.rst).

<img src="runs/scu_acc192_routed.png" alt="routed layout of scu_acc192" width="420"> <img src="runs/scu_routed.png" alt="routed layout of scu" width="440">

The routed pictures (`make routed-picture`, `LEVEL=scu_acc192` for the
derivative) blend the signal layers M2 to M7 and show each alone, with the
supply straps, the SRAMs and the chain channel.

## Targets

Each figure comes from the release build of release 3.1 (run record
"Release 3.1"): sign-off's from `signoff run`, the rest from the make
target named.

| target | limit | `scu` | `scu_acc192` | run |
|---|---|---|---|---|
| core clock at SS | 869 ps (goal) | 869 ps | 869 ps | sign-off goals |
| die area | <= 31,353 um2 (`scu`), <= 30,234 um2 (`scu_acc192`) | 31,353 um2 | 29,262.6 um2 | sign-off goals |
| utilization at the floorplan | about 60% (requirements 54%, a departure) | 59.8% | 59.1% | `make check-floorplan` |
| setup at SS | >= 0 | +24.3 ps | +23.5 ps | sign-off |
| hold at SS / FF | >= 0 | +35.3 / +14.3 ps | +36.5 / +2.5 ps | sign-off |
| insertion, skew at SS, every sink | <= 350 ps, <= 80 ps | 275.3, 28.6 ps | 271.8, 29.8 ps | `make clock-report` |
| SLVT share | <= 25% | 5.5% | 6.7% | `make cell-mix` |
| standard cells, TT workload window | release 3.0 (15.42 and 16.03 mW) within 2% or explained | 15.47 mW (+0.3%) | 16.11 mW (+0.5%) | power report |
| idle against full load, TT (SS) | <= 15% | 0.610 mW, 3.94% (7.16%) | 0.674 mW, 4.18% (7.57%) | `make idle-power` |
| sign-off power, standard cells | <= 18.315 mW | 82.71 mW, 13.83 | 88.56 mW, 14.45 | sign-off |
| static drop, VDD / VSS | <= 3%, share 2.5% | 2.15 / 2.02% (est. 2.33 / 2.19%) | 2.05 / 1.96% (est. 2.23 / 2.13%) | sign-off, `make drop-estimate` |
| abutted pair | within 10 ps, 100 ps of neighbour skew | 1.8 ps; +77.6 / +63.8 ps | **missed**: setup -51.9 ps with the east copy 100 ps early (`cout_valid` to the east copy's chain gate); hold +73.5 ps | `make pair-timing` |
| east pins at west partners' offsets | every pair | 73 of 73 | 73 of 73 | `make lef-pins` |
| slice rate | <= 32.0 | 32.0 | 32.0 | bench |
| coverage, lines / branches | >= 90% | 99.2 / 99.4% | 99.2 / 99.4% | sign-off |
| mutants, all / control | >= 85% / 70% | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | sign-off |
| seeds in both simulators | every run | 480 of 480 | 480 of 480 | `make seeds` |
| sign-off faults | each caught | 3 of 3 | 4 of 4 | sign-off faults |
| clock gates against the interface specification | RTL and both netlists | 24 of 24 | 24 of 24 | `make gate-check` |
| routed netlist against the RTL | equivalent | 1,379 points | 1,273 points | `make equiv-final` |
| scan shift, four-state reset | pass | 9 chains | 9 chains | `make scan-shift reset-x` |
| hold buffers: scan, SRAM, ports, functional | by class | 1,850: 397, 127, 683, 643 | 1,795: 378, 128, 666, 623 | `make hold-report` |
| SRAM clocks, spare cells | every SRAM, every spare | 10 SRAMs, 608 spares | 12 SRAMs, 608 spares | `make sram-clock spare-report` |
| cell name of the hand-off views | `scu_acc192` | (not applicable) | 11 of 11 views | `make rename-check` |

## Closed and open

Closed: the specification, model and bench; the RTL with 24 clock gates;
synthesis, layout with scan, spares, tree, routing and a timing ECO stage;
the hand-off views of both cells; the project's checks above; `make proofs`
with the proofs of the surviving mutants and of the reset views (run
records "Proofs of the surviving mutants" and "Release 3.1"); every row of
the design review, R59 to R65 for release 3.0.

Open or weak (run record "Release 3.1" and earlier records):

- `scu_acc192` misses the abutted pair's setup: with the east copy's `clk`
  100 ps early, `cout_valid` reaches the east copy's chain clock gate 51.9
  ps late at SS, after seven hold buffers that the west copy's repair put
  on that output for its -100 ps minimum output delay. Its `make signoff`
  therefore ends with 3 passed and 1 failed (the pair check), while its
  sign-off and `--release` pass. The derivative's hold at FF keeps only
  +2.5 ps.
- The SRAMs have typical-only views and no layout, and their power and the
  drop are estimates. The 256x128 counts the limits' estimate of 4.7 mW.
  DRC runs on 65 of the die's 325 windows.
- Sign-off counts survivors that `make proofs` proves equivalent: mutant 10
  and control mutant 91 on both cells, mutant 3 on `scu`, and mutant 11
  (`scu`) or 12 (`scu_acc192`), the fourth slice's busy bit left out of
  the compute-done test, which `slice_busy` proves under the grouping
  rule's assumption that slot 0 is the longest. Mutant 9 (a clock gate's
  test pin stuck at 1) survives on `scu_acc192`, where sign-off's analysis
  that sets it aside on `scu` did not finish.
- The bench no longer reaches the transfer state's branch for a core reset
  seen in the cycle after an access to the core starts, since the fabric
  now sees that reset two to three `hclk` edges after `rst_n` falls.
- The reset-view proof models no metastability. The slice rate is exactly
  32.0.
- The derivative's bump grid has 15 pads per rail in a smaller copy, 7.1%
  more bump density than `scu`'s, on straps every 8.064 um.
- The clock gate check infers each gate's clock from its edges, and the
  other proofs' cuts leave out the hclk domain and the reset synchronizers.

## Test command

`.ci/run` installs what is missing and runs `make ci`, four lanes side by
side, two for each level: lock, design and bench with mutants and coverage,
and the clock gate check on the RTL; synthesis with its equivalence check,
the layout through global placement, the floorplan check, the equivalence
of the placed netlist and the early sign-off on the placed DEF. It passed
16 of 16 steps in 907 s (15.1 min) on a clean clone of e89484b with an
empty HOME, run alone, against the requirements' aim of 20 minutes.

`make signoff` (`LEVEL=scu_acc192` for the derivative) builds one level
from a clean checkout to its hand-off folder and runs sign-off, the routed
equivalence proof and the project's checks. `signoff run
signoff/LEVEL.toml --release` applies the release bars. `make proofs` and
`make seeds` are outside CI. `make base-compare`, which holds `scu` to
release 2.2's release build, passes at release 3.0 (commit a0bcae8) and
is outside the build and CI since the mends of release 3.1.

## Tools

The project's sign-off is the `signoff` command installed on the build
machine, and only a run that ends in SIGNOFF PASS is signed off. The
project also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Verilator, Python 3, GNU patch, KLayout's Python module with NumPy, for a
functional ECO's planner the z3 solver, and for the proofs SymbiYosys,
Yosys and ABC. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are described in
`tools/README.rst`.
