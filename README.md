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

- `scu`, release 2.2 (commit 05a1d6f), with a 256x256 SRAM in each
  accumulator bank, ten SRAMs in 129.60 x 241.92 um. It is the macro that
  the requirements describe and stays byte for byte as released.
- `scu_acc192`, new in release 3.0, with a 256x128 and a 256x64 in each
  bank, since a 192-bit word leaves a quarter of each 256x256 unused. It has
  twelve SRAMs in 120.96 x 241.92 um, one pitch narrower, and departs from
  the requirements' ten SRAMs by design.

Both have about 49,000 synthesized standard cells (48,422 and 49,469) and
about 55,000 placed (54,458 and 56,291). The current release is 3.0,
commit a0bcae8, which builds both cells. Each release's commit and changes
are in the [release notes](doc/releases.rst).

<img src="runs/scu_acc192_routed.png" alt="routed layout of scu_acc192" width="420"> <img src="runs/scu_routed.png" alt="routed layout of scu" width="440">

The routed pictures (`make routed-picture`, `LEVEL=scu_acc192` for the
derivative) blend the signal layers M2 to M7 and show each alone, with the
supply straps, the SRAMs and the chain channel.

## Targets

Each figure comes from the release build of its level (run records
"Release 2.2" and "Release 3.0"): sign-off's from `signoff run`, the rest
from the make target named.

| target | limit | `scu`, release 2.2 | `scu_acc192`, release 3.0 | run |
|---|---|---|---|---|
| core clock at SS | 869 ps (goal) | 869 ps | 869 ps | sign-off goals |
| die area | <= 31,353 um2 (`scu`), <= 30,234 um2 (`scu_acc192`) | 31,353 um2 | 29,262.6 um2 | sign-off goals |
| utilization at the floorplan | about 60% (requirements 54%, a departure) | 59.8% | 59.5% | `make check-floorplan` |
| setup at SS | >= 0 | +34.9 ps | +31.9 ps | sign-off |
| hold at SS / FF | >= 0 | +36.3 / +14.0 ps | +37.7 / +12.4 ps | sign-off |
| insertion, skew at SS, every sink | <= 350 ps, <= 80 ps | 276.6, 38.5 ps | 294.5, 23.8 ps | `make clock-report` |
| SLVT share | <= 25% | 6.2% | 6.7% | `make cell-mix` |
| standard cells, TT workload window | 2.2: <= 15.65 mW; 3.0: within 2% of 15.42 or explained | 15.42 mW | 16.03 mW (+3.9%, repair and clock buffers) | power report |
| idle against full load, TT (SS) | <= 15%; 3.0 within 2% of 0.688 mW or explained | 0.688 mW, 4.46% (7.78%) | 0.593 mW, 3.70% (7.00%) | `make idle-power` |
| sign-off power, standard cells | <= 18.315 mW | 82.72 mW, 13.80 | 88.47 mW, 14.35 | sign-off |
| static drop, VDD / VSS | <= 3%, share 2.5% | 2.15 / 2.02% (est. 2.33 / 2.19%) | 2.05 / 1.96% (est. 2.23 / 2.13%) | sign-off, `make drop-estimate` |
| abutted pair | within 10 ps, 100 ps of neighbour skew | 0.7 ps; +62.5 / +82.8 ps | 3.6 ps; +12.3 / +72.2 ps | `make pair-timing` |
| east pins at west partners' offsets | every pair | 73 of 73 | 73 of 73 | `make lef-pins` |
| slice rate | <= 32.0 | 32.0 | 32.0 | bench |
| coverage, lines / branches | >= 90% | 99.6 / 99.6% | 99.6 / 99.6% | sign-off |
| mutants, all / control | >= 85% / 70% | 29 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off |
| seeds in both simulators | every run | 480 of 480 | 480 of 480 | `make seeds` |
| sign-off faults | each caught | 3 of 3 | 4 of 4 | sign-off faults |
| clock gates against the interface specification | RTL and both netlists | 24 of 24 | 24 of 24 | `make gate-check` |
| routed netlist against the RTL | equivalent | 1,379 points | 1,273 points | `make equiv-final` |
| scan shift, four-state reset | pass | 9 chains | 9 chains | `make scan-shift reset-x` |
| hold buffers: scan, SRAM, ports, functional | by class | 1,720: 402, 74, 718, 526 | 2,156: 384, 150, 773, 849 | `make hold-report` |
| SRAM clocks, spare cells | every SRAM, every spare | 10 SRAMs, 608 spares | 12 SRAMs, 608 spares | `make sram-clock spare-report` |
| release 2.2 unchanged | netlist, DEF, LEF byte for byte; SPEF, GDS, Liberty | 11 of 11 views | (not applicable) | `make base-compare` |
| cell name of the hand-off views | `scu_acc192` | (not applicable) | 11 of 11 views | `make rename-check` |

## Closed and open

Closed: the specification, model and bench; the RTL with 24 clock gates;
synthesis, layout with scan, spares, tree, routing and a timing ECO stage;
the hand-off views of both cells; the project's checks above; the proofs of
release 2.2's surviving mutants (run record "Proofs of the surviving
mutants"); every row of the design review, R59 to R65 for release 3.0.

Open or weak (run record "Release 3.0" and earlier records):

- The SRAMs have typical-only views and no layout, and their power and the
  drop are estimates. The 256x128 counts the limits' estimate of 4.7 mW.
  DRC runs on 65 of the die's 325 windows.
- Sign-off counts mutants 10 and 91 as survivors, and on the derivative
  mutant 3, which `make proofs` proves equivalent where the SRAMs read
  their pins (run record "Proofs of the surviving mutants").
- The slice rate is exactly 32.0. The derivative's pair keeps +12.3 ps of
  setup with its east neighbour 100 ps early, against +62.5 ps on `scu`.
- The derivative's bump grid has 15 pads per rail in a smaller copy, 7.1%
  more bump density than `scu`'s, on straps every 8.064 um.
- The clock gate check infers each gate's clock from its edges, and the
  proofs' cuts leave out the hclk domain and the reset synchronizers.

## Test command

`.ci/run` installs what is missing and runs `make ci`, four lanes side by
side, two for each level: lock, design and bench with mutants and coverage,
and the clock gate check on the RTL; synthesis with its equivalence check,
the layout through global placement, the floorplan check, the equivalence
of the placed netlist and the early sign-off on the placed DEF. CI also
holds release 2.2's synthesized netlist byte for byte to release 2.2's. It
took 1,107 s (18.5 min, 17 steps) on a clean clone of 9d2bf29 with an
empty HOME, run alone, against the requirements' aim of 20 minutes.

`make signoff` (`LEVEL=scu_acc192` for the derivative) builds one level
from a clean checkout to its hand-off folder and runs sign-off, the routed
equivalence proof and the project's checks, and for `scu` the comparison
with release 2.2. `signoff run signoff/LEVEL.toml --release` applies the
release bars. `make proofs` and `make seeds` are outside CI.

## Tools

The project's sign-off is the `signoff` command installed on the build
machine, and only a run that ends in SIGNOFF PASS is signed off. The
project also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Verilator, Python 3, GNU patch, KLayout's Python module with NumPy, for a
functional ECO's planner the z3 solver, and for the proofs SymbiYosys,
Yosys and ABC. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are described in
`tools/README.rst`.
