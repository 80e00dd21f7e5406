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

Both have about 48,000 synthesized standard cells (48,206 and 48,720) and
about 55,000 placed (54,275 and 55,400). The current release is 3.2,
commit ccfed95, whose chain port budgets add up across the seam between
two abutted copies, so that each copy's own timing holds the seam; both
cells meet every target. Each release's commit and changes are in the
[release notes](doc/releases.rst).

<img src="runs/scu_acc192_routed.png" alt="routed layout of scu_acc192" width="420"> <img src="runs/scu_routed.png" alt="routed layout of scu" width="440">

The routed pictures (`make routed-picture`, `LEVEL=scu_acc192` for the
derivative) blend the signal layers M2 to M7 and show each alone, with the
supply straps, the SRAMs and the chain channel.

## Targets

Each figure comes from the release build of release 3.2 (run record
"Release 3.2"): sign-off's from `signoff run`, the rest from the make
target named. The seed regression and the proofs ran on release 3.1, whose
RTL and bench release 3.2 keeps.

| target | limit | `scu` | `scu_acc192` | run |
|---|---|---|---|---|
| core clock at SS | 869 ps (goal) | 869 ps | 869 ps | sign-off goals |
| die area | <= 31,353 um2 (`scu`), <= 30,234 um2 (`scu_acc192`) | 31,353 um2 | 29,262.6 um2 | sign-off goals |
| utilization at the floorplan | about 60% (requirements 54%, a departure) | 59.7% | 59.3% | `make check-floorplan` |
| setup at SS | >= 0 | +26.6 ps | +17.9 ps | sign-off |
| hold at SS / FF | >= 0 | +33.3 / +11.0 ps | +37.1 / +11.7 ps | sign-off |
| insertion, skew at SS, every sink | <= 350 ps, <= 80 ps | 273.9, 35.9 ps | 264.5, 22.5 ps | `make clock-report` |
| SLVT share | <= 25% | 6.0% | 8.2% | `make cell-mix` |
| standard cells, TT workload window | release 3.0 (15.42 and 16.03 mW) within 2% or explained | 15.40 mW (-0.1%) | 16.11 mW (+0.5%) | power report |
| idle against full load, TT (SS) | <= 15% | 0.692 mW, 4.49% (7.86%) | 0.666 mW, 4.14% (7.74%) | `make idle-power` |
| sign-off power, standard cells | <= 18.315 mW | 82.66 mW, 13.79 | 88.55 mW, 14.44 | sign-off |
| static drop, VDD / VSS | <= 3%, share 2.5% | 2.14 / 2.02% (est. 2.33 / 2.19%) | 2.05 / 1.96% (est. 2.23 / 2.13%) | sign-off, `make drop-estimate` |
| abutted pair: views against flat; setup at SS with the east copy 100 ps early, hold at FF with it 100 ps late | within 10 ps; >= 0 | 0.4 ps; +165.4 / +60.7 ps | 0.6 ps; +178.9 / +44.3 ps | `make pair-timing` |
| east pins at west partners' offsets | every pair | 73 of 73 | 73 of 73 | `make lef-pins` |
| slice rate | <= 32.0 | 32.0 | 32.0 | bench |
| coverage, lines / branches | >= 90% | 99.2 / 99.4% | 99.2 / 99.4% | sign-off |
| mutants, all / control | >= 85% / 70% | 27 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off |
| seeds in both simulators | every run | 480 of 480 (release 3.1) | 480 of 480 (release 3.1) | `make seeds` |
| sign-off faults | each caught | 3 of 3 | 4 of 4 | sign-off faults |
| clock gates against the interface specification | RTL and both netlists | 24 of 24 | 24 of 24 | `make gate-check` |
| routed netlist against the RTL | equivalent | 1,379 points | 1,273 points | `make equiv-final` |
| scan shift, four-state reset | pass | 9 chains | 9 chains | `make scan-shift reset-x` |
| hold buffers: scan, SRAM, ports, functional | by class | 1,674: 442, 123, 599, 510 | 1,734: 433, 110, 441, 750 | `make hold-report` |
| SRAM clocks, spare cells | every SRAM, every spare | 10 SRAMs, 608 spares | 12 SRAMs, 608 spares | `make sram-clock spare-report` |
| cell name of the hand-off views | `scu_acc192` | (not applicable) | 11 of 11 views | `make rename-check` |

## Closed and open

Closed: the specification, model and bench; the RTL with 24 clock gates;
synthesis, layout with scan, spares, tree, routing and a timing ECO stage;
the hand-off views of both cells; the project's checks above; `make proofs`
with the proofs of the surviving mutants and of the reset views (run
records "Proofs of the surviving mutants" and "Release 3.1"); the chain
port budgets that hold the abutted pair's seam on both cells (run record
"Release 3.2"); every row of the design review, R73 for release 3.2.

Open or weak (run records "Release 3.2", "Release 3.1" and earlier):

- The SRAMs have typical-only views and no layout, and their power and the
  drop are estimates. The 256x128 counts the limits' estimate of 4.7 mW.
  DRC runs on 65 of the die's 325 windows.
- Sign-off counts survivors that `make proofs` proves equivalent: mutant 10
  and control mutant 91 on both cells, mutant 3 on `scu`, and mutant 11
  (`scu`) or 12 (`scu_acc192`), the fourth slice's busy bit left out of
  the compute-done test, which `slice_busy` proves under the grouping
  rule's assumption that slot 0 is the longest. Sign-off sets mutant 9 (a
  clock gate's test pin stuck at 1) aside by rule on both cells, and mutant
  3 on `scu_acc192`, when its analysis finishes; in release 3.1's build of
  `scu_acc192` it did not, and mutant 9 counted as a survivor.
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
16 of 16 steps in 941 s (15.7 min) on a clean clone of 8da29e5 with an
empty HOME, run alone, against the requirements' aim of 20 minutes.

`make signoff` (`LEVEL=scu_acc192` for the derivative) builds one level
from a clean checkout to its hand-off folder and runs sign-off, the routed
equivalence proof and the project's checks. `signoff run
signoff/LEVEL.toml --release` applies the release bars. `make proofs` and
`make seeds` are outside CI. `make base-compare`, which holds `scu` to
release 2.2's release build, passes at release 3.0 (commit a0bcae8) and
is outside the build and CI since the mends of release 3.1. No ECO or
change of metal is tied to one layout: the timing ECO stage runs on every
routed database, and the spare-cell ECO (`flow/spare_eco.mk`) holds no
change.

## Tools

The project's sign-off is the `signoff` command installed on the build
machine, and only a run that ends in SIGNOFF PASS is signed off. The
project also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Verilator, Python 3, GNU patch, KLayout's Python module with NumPy, for a
functional ECO's planner the z3 solver, and for the proofs SymbiYosys,
Yosys and ABC. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are described in
`tools/README.rst`.
