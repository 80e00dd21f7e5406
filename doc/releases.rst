Bromeliad-SCU release notes
===========================

A release is named by the commit that it is built and signed off
from. A tag is stated only where a fresh clone of this repository shows it.
Every release stays buildable from its own commit, and the run records of a
release stay as they were written for it.

The release build is made by `make signoff` on a fresh clone of the
release's commit, for each level from release 3.0 on (`LEVEL=scu_acc192`
for the derivative). `signoff run signoff/LEVEL.toml --release` then
applies the release bars on that build, and the release is signed off when
it ends in SIGNOFF PASS with nothing pending. Every release below passed
this way. In release 3.1 `make signoff` of `scu_acc192` also reported the
failed pair check of the project's own checks.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - `make signoff` on 8 threads
     - run record
   * - 3.2
     - ccfed95
     - `scu` 41 min (2,478 s), `scu_acc192` 43 min (2,590 s), side by side
     - Release 3.2
   * - 3.1
     - f30d58a
     - `scu` 69 min (4,127 s), `scu_acc192` 68 min (4,100 s, one project
       check failed), side by side
     - Release 3.1
   * - 3.0
     - a0bcae8
     - `scu` 54 min (3,233 s), `scu_acc192` 53 min (3,181 s), side by side
     - Release 3.0
   * - 2.2
     - 05a1d6f
     - 41 min (2,490 s)
     - Release 2.2
   * - 2.1
     - f0f453b
     - 43 min (2,599 s)
     - Release 2.1
   * - 2.0
     - cf404bd
     - 41 min (2,454 s)
     - Release 2.0
   * - 1.4
     - 6bed4a5
     - 45 min (2,695 s)
     - Release 1.4
   * - 1.3
     - 249001f
     - 47 min
     - Release 1.3
   * - 1.2
     - e79ed17
     - 57 min, two layouts
     - Release 1.2: spare cells and the ReLU ECO
   * - 1.1
     - 987d0a1
     - 31 min
     - Release 1.1
   * - 1.0
     - 9d1d413
     - 22 min
     - Release 1.0

Each time was taken on the build machine of the release's own session. From release 1.3 on,
`make signoff` builds one layout.

Release 3.2
-----------

Release 3.2 holds the seam between abutted copies by each copy's own
constraints and lays both cells out again from release 3.1's RTL,
floorplans and settings. The function, register map, pins and outlines are
unchanged.

- Chain budgets: the `cout_*` outputs are valid 430 ps after the mean clock
  arrival and the `cin_*` inputs are taken 530 ps after it, so the two
  maximum delays add up to the period and the neighbour's 100 ps, and each
  copy's own sign-off holds the seam's setup with the east copy's `clk`
  100 ps early. Release 3.1's budgets (330 ps on both sides) did not, and
  its `scu_acc192` missed that setup by 51.9 ps.
- `scu_acc192` now meets every target: the pair keeps +178.9 ps of setup
  with the east copy 100 ps early and +44.3 ps of hold at FF with it 100 ps
  late, and arrays of either cell keep the 100 ps rule of the integration
  notes. Its hold at FF is +11.7 ps (release 3.1: +2.5 ps).
- The split of the scan enable's branches repeats until no branch holds
  more than 64 loads.
- The Liberty views, the netlists, the SPEF and the GDS of both cells are
  new, and the array must be timed again. The abstracts keep their pins.

Release 3.1
-----------

Release 3.1 mends three faults of the RTL that both cells share and lays
both out again with release 3.0's floorplans and settings. The function,
register map, pins and outlines are unchanged.

- Completions: a handshake carries every completion counted when it
  starts, so two fabric resets close together no longer wrap the 8-bit
  pending counters, which lost 256 completions. `COMPLETIONS` can step by
  more than one. The source rules gain at least eight cycles of the slower
  clock between a release of `hresetn` and its next fall.
- Grouping: a tile whose grouping starts on the edge on which the previous
  grouping ends no longer computes early from the previous tile's groups.
- Reset views: each domain reads the other's reset through two flip-flops of
  its own clock, with no asynchronous clear, so no register that the view
  reaches can take half its next value. `make proofs` proves it.
- The bench's runs 10 and 11 add the two faults' tests, and run 9 expects a
  completion counted before a fabric reset not to be counted again.
- `scu` no longer matches release 2.2. `make base-compare` passes at
  release 3.0 and is outside the build and CI.

- The data that crosses under the handshakes (completion counts, read
  data, the held address, direction and write data) has no reset, since
  each side can take a handshake two edges after the other side's reset.

Open:

- `scu_acc192` misses the abutted pair's setup with its east neighbour 100
  ps early (-51.9 ps on `cout_valid`), so its `make signoff` ends with one
  failed check. An array of it must keep each copy's `clk` within 48 ps
  early of its western neighbour's. Its hold at FF keeps +2.5 ps.
- Sign-off counts proved survivors on both cells, among them the fourth
  slice's busy bit left out of the compute-done test (mutant 11 on `scu`,
  12 on `scu_acc192`).
- The bench no longer reaches the fabric's branch for a core reset seen in
  the cycle after an access to the core starts.
- The SRAMs have typical-only views and no layout.

Release 3.0
-----------

Release 3.0 adds the derivative `scu_acc192` and keeps `scu` as release
2.2. The derivative's accumulator banks are each a 256x128 and a 256x64
where `scu` has a 256x256, since six columns use 192 of its 256 bits, and
its outline is 120.96 x 241.92 um, one pitch narrower. Its RTL differs in
the bank wrapper alone. Its views carry the cell name `scu_acc192`.

- Release 2.2 stays buildable from its commit, 05a1d6f, and is unchanged in
  this one: its synthesized netlist, routed DEF, LEF and netlist are byte
  for byte those of release 2.2's release build, its SPEF equal past the
  header, its GDS apart from the dates, its Liberty within 1% or 0.5 ps
  (`make base-compare`).
- `LEVEL` in make chooses the level. Each has its own description, flow
  settings, sign-off configuration, SRAM models and power sources, and
  build folder.
- The derivative's M9 straps repeat every 8.064 um and its bump grid is 3
  by 5 pads per rail at 40.32 x 48.38 um, since release 2.2's grid does not
  fit the narrower outline.
- Its memory-activity package compares the two macros of each bank, and
  the bench catches `u_macro_high`'s chip enable held high only through it.
- The clock gate check holds each gate to its specified clock. The tree
  pre-step's comment says what the move does, and the move stays. CI runs
  in three lanes.

Open:

- Sign-off counts mutant 3 as a survivor on the derivative. It changes the
  weight address only while the weight SRAMs are disabled, which
  `make proofs` proves in a commit after the release commit.
- The derivative's pair keeps +12.3 ps of setup with its east neighbour
  100 ps early.
- The SRAMs have typical-only views and no layout.

Release 2.2
-----------

Release 2.2 keeps one entry of each slice's result queue at the scatter
unit, where release 2.1 proved the second dead, and lays the design out
again in release 2.0's outline. The RTL freeze is 731dc5a. The abstract is
release 2.0's LEF byte for byte. The timing views, netlist, SPEF and GDS are
new.

- The entry-1 registers, their four gates and the move multiplexers went:
  48,422 synthesized standard cells against 50,688, 24 clock gates against
  28, 10,594 clock sinks against 11,402.
- The bank gates stay on the root clock. Clocked from their unit gates'
  outputs on the same placement, the tree saved 0.151 mW at idle and cost
  0.107 mW at TT in the workload window, and two more nested designs failed
  at the tree stage.
- Standard cells at TT fell from 15.65 to 15.42 mW in the workload window
  and from 0.698 to 0.688 mW idle. Setup rose from +27.7 to +34.9 ps at SS.
- The clock gate check numbers every gate's edges on the core clock, the
  clock report walks through a gate's clock pin and gives its level, the
  floorplan check starts at 59.8%. `make proofs` adds the single-entry
  scatter unit's equality with release 2.1's, in commits after the release
  commit that leave the RTL and the build unchanged.
- The README keeps the current release and the last. The release history
  moved to these notes.

Open:

- The nested tree was measured on one placement, without the timing ECO
  stage.
- The tree builder places the clock gates again, so the pre-step's
  arrangement does not survive the tree stage.
- Sign-off still counts the two proved survivors.
- The SRAMs have typical-only views and no layout, and DRC runs on 65 of
  the die's 325 windows.

Release 2.1 stays buildable from its commit, f0f453b.

Release 2.1
-----------

Release 2.1 signs off release 2.0's RTL and layout again with the bench
released from the lock. On its release build the routed DEF was byte for
byte release 2.0's. The layout, the abstract and the timing views are
release 2.0's.

Changed from release 2.0:

- The bench's activity run holds `cin_tag` and `cin_data` between beats, and
  the power report gives the idle window with the chain held.
- The interface specification lists the 18 bank gates.
- A clock gate check beside the bench judges all 28 clock gates against the
  interface specification. It runs on the RTL in CI and on both netlists in
  `make signoff`.
- Three sign-off faults show the clock gate check catching what the bench
  passes.
- `make proofs` proves, on cuts of the RTL, that the three surviving mutants
  are equivalent and that the second queue entry is dead.
- `make signoff` proves the final netlist against the RTL.

Open at the release, with the reason for each:

- The SRAMs have typical-only timing views and no layout, because the kit
  has none. SRAM paths at SS and FF, their power and the drop are estimates,
  and DRC and LVS take them as black boxes.
- The DRC deck ran on 65 of the die's 325 windows, the sample that sign-off
  draws.
- The second entry of each scatter queue is dead logic (804 registers and
  four gates), kept because the RTL is frozen. It is a finding for the next
  RTL release.
- Sign-off does not read the project's proofs, so it still counts three
  mutant survivors.
- The clock gate check's entry-1 rows are judged on reset edges alone,
  because no input reaches them.

Release 2.0
-----------

Release 2.0 lays out the RTL of release 1.4 (frozen at commit 75fbc8c) in an
outline of 129.60 x 241.92 um, 87.5% of release 1.4's 138.24 x 259.20 um. It
uses the flow of release 1.4 with the requantizer's row queue and result
registers beside its lanes, the bump grid at the new pitch and a clock tree
with leaf clusters of at most 50 um. Its standard cells take 15.65 mW at TT
in the workload window, against 15.41 mW in release 1.4. It is signed off by
`signoff/scu.toml`, and its abstract keeps release 1.2's pins in name, edge,
order, layer and size. On the release build the routed DEF and the power
report were byte for byte those of the working build.

Changed from release 1.4:

- the outline, and the goal on it;
- the floorplan, with the row queue and result registers by the lanes;
- the bump grid at 43.20 by 48.38 um;
- the clock tree's leaf clusters of at most 50 um;
- the abstract check, which keeps release 1.2's pins and straps while giving
  the new outline and positions;
- the region, unit slack and SRAM clock reports.

Software sees the same function, register map and `INFO[15:8]` (2). The
accelerator sees a smaller macro with the same pins in new places.

Open at the release, with the reason for each:

- The SRAMs have typical-only timing views and no layout, because the kit
  has none. SRAM paths at SS and FF, their power and the drop are estimates,
  and DRC and LVS take them as black boxes.
- The DRC deck ran on 65 of the die's 325 windows, the sample that sign-off
  draws.
- Three mutants survive, as in release 1.4. One sits in a scatter queue
  entry that the held bench never fills, and its test waits for the bench's
  release from the lock.
- The floorplan starts at 60.9% against the requirements' 54%, to recover
  the area.

Release 1.4
-----------

Release 1.4 gives 18 wide register banks of the slices and the scatter unit
clock gates of their own, in RTL frozen at commit 75fbc8c. Its standard
cells take 15.41 mW at TT in the workload window, against 22.25 mW in
release 1.3. Software sees the same function, register map and
`INFO[15:8]` (2), and the abstract is release 1.2's in every section.

Changed from release 1.3:

- the gated RTL and its new layout;
- the scan chains stitched gate by gate (1,577 hold buffers against 4,894);
- the clock tree of SLVT `BUFx8` and `BUFx12`;
- spare flops kept on unit gates;
- the goal on sign-off's standard-cell power;
- the simulator's pinned threads;
- the reports of hold buffers by class and of each gate's open rate.

Open at the release, with the reason for each:

- The SRAMs have typical-only timing views and no layout, because the kit
  has none. SRAM paths at SS and FF, their power and the drop are estimates,
  and DRC and LVS take them as black boxes.
- The DRC deck ran on 73 of the die's 364 windows, the sample that sign-off
  draws.
- The proof of the routed netlist against the RTL leaves the multipliers'
  products (655 points) to random cycles.
- Three mutants survive. Two are release 1.3's, argued equivalent by hand.
  The third is new, in a queue entry that the held bench never fills, and
  its test waits for the bench's release from the lock.
- Idle power is 6.05% of full load at TT, against 3.34% in release 1.3,
  within the 15% limit.

Release 1.3
-----------

Release 1.3 takes the ReLU of release 1.2 into the RTL, frozen at commit
0de7645. Software sees the same function, register map and `INFO[15:8]`
(2), and the abstract is release 1.2's in every section.

Changed from release 1.2:

- one layout of every layer from the new RTL, with the same flow and spare
  cells and no functional ECO;
- the bench's seeds and the seed regression;
- the reset sweep and the served edge in the interface specification;
- the power report by unit;
- the placement hook that splits scan enable branches of more than 64 loads.

Open at the release, with the reason for each:

- The SRAMs have typical-only timing views and no layout, because the kit
  has none. SRAM paths at SS and FF, their power and the drop are estimates,
  and DRC and LVS take them as black boxes.
- The DRC deck ran on 73 of the die's 364 windows, the sample that sign-off
  draws.
- The proof of the routed netlist against the RTL leaves the multipliers'
  products (668 points) to random cycles.
- Three mutants survive, each argued equivalent by hand.

Release 1.2
-----------

Release 1.2 adds `RELU` (`SHIFT[8]`) and revision 2 of the register map,
made by metal alone on the spare cells of a new base layout of the frozen
RTL. The base is signed off by `signoff/scu.toml` and the ECO's result by
`signoff/scu_relu.toml`, and the hand-off folder holds the views of the
ECO's result. The LEF is the base's, byte for byte. The release build made
both layouts, and both configurations ended in SIGNOFF PASS with `--release`
and nothing pending.

This abstract is the reference that `make lef-release` holds later releases
to. It was written by `make views` at commit e79ed17 and is kept in
`checks/reference/` without its comment line.

Changed from release 1.1:

- the function above;
- 608 spare cells in the base;
- a new placement, tree and routing of the same RTL;
- the hand-off views.

Open at the release, with the reason for each:

- The SRAMs have typical-only timing views and no layout, because the kit
  has none. SRAM paths at SS and FF, their power and the drop are estimates,
  and DRC and LVS take them as black boxes.
- The DRC deck ran on 73 of the die's 364 windows, the sample that sign-off
  draws.
- The proof of the routed netlists against the RTL leaves the multipliers'
  products (677 points) to random cycles.
- Three mutants survive on the frozen RTL, each argued equivalent by hand.

Release 1.1
-----------

Release 1.1 is the 1.15 GHz grade of the frozen RTL, with the timing ECO
stage. Its hand-off folder holds GDS, LEF, Liberty at SS, TT and FF, the
netlist, SPEF at each corner, the SDC of both modes and the flow's SDC, and
the power report, with a manifest of sizes and checksums. The integration
notes say how the accelerator uses them.

Changed from release 1.0:

- the period, 869 ps against 943 ps;
- the drop budget, 2.5% for the macro and 0.5% for the accelerator;
- the supported neighbour skew, with 69 ps of setup left at 100 ps early and
  72 ps of hold at 100 ps late;
- the hand-off SDC files, which set the period on their first line.

Open at the release, with the reason for each:

- The SRAMs have typical-only timing views, because the kit has no others,
  so SRAM paths at SS and FF are estimates.
- The SRAMs have no layout in the kit, so the GDS leaves them out and DRC and
  LVS take them as black boxes. Their power and the drop rest on the
  specification's figures and are estimates.
- The DRC deck ran on 73 of the die's 364 windows, the sample that sign-off
  draws.
- The equivalence of the routed netlist with the RTL rests on random cycles
  for 678 of 35,650 compare points, the multipliers' products, which the
  proof does not decide.
- Three mutants survive, each argued equivalent by hand.
- The bench's `registers` run fails in the project's simulator at 869 ps and
  passes in sign-off's Verilator build of the same bench.

Release 1.0
-----------

Release 1.0 closes the frozen RTL at 943 ps. Its hand-off folder holds GDS,
LEF, Liberty at SS, TT and FF, the netlist, SPEF at each corner, the SDC of
both modes and the power report, with a manifest of sizes and checksums.

Open at the release, with the reason for each:

- The SRAMs have typical-only timing views, because the kit has no others,
  so SRAM paths at SS and FF are estimates.
- The SRAMs have no layout in the kit, so the GDS leaves them out and DRC and
  LVS take them as black boxes. Their power and the drop rest on the
  specification's figures and are estimates.
- The DRC deck ran on 73 of the die's 364 windows, the sample that sign-off
  draws.
- The equivalence of the routed netlist with the RTL rests on random cycles
  for 670 of 35,650 compare points, the multipliers' products, which the
  proof does not decide.
- Three mutants survive, each argued equivalent by hand in the run record
  "Sign-off with the outline goal, and the mutants after the activity
  checks".
