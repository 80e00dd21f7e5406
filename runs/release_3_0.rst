Release 3.0
===========

Release 3.0 adds the derivative `scu_acc192` beside `scu`, which stays
release 2.2. The derivative has the same RTL but for its accumulator banks,
each a `fakeram_256x128` (columns 0 to 3) and a `fakeram_256x64` (columns 4
and 5) where `scu` has a 256x256, and it is laid out in an outline one pitch
narrower. Both levels are built by the same flow and settings, chosen by
`LEVEL` in make.

The figures below come from the working build of the derivative at the
commit that recorded its sign-off (490cbfd), whose layout the release build
repeats, and from the build of `scu` on a fresh clone of 54b32c3. The
release build of both levels is given at the end.

Arrangement and outline
-----------------------

The stacked arrangement of the plan was tried first and closed, so the
side-by-side fallback was not tried. Each bank's 256x64 stands two halos
under its 256x128, 130 um tall, both with their pins towards the adders, and
the chain channel lies between the two south macros of each column. The
outline is 14 by 28 pitches, 120.96 x 241.92 um (29,262.6 um2, goal at most
30,234). Placement and global routing were judged as the run record
"Floorplan of scu_acc192" gives in full:

.. list-table::
   :header-rows: 1

   * - figure
     - `scu`, release 2.2
     - `scu_acc192`, release 2.2's straps
     - `scu_acc192`, its own straps
   * - utilization at the floorplan
     - 59.8%
     - 59.5%
     - 59.5%
   * - setup at global route, worst
     - +22.9 ps
     - +10.1 ps
     - +19.5 ps
   * - accumulate loop (scatter) at global route
     - +45.9 ps
     - +35.8 ps
     - +30.6 ps
   * - chain ports cin, cout at global route
     - +245.6, +21.2 ps
     - +175.1, +7.8 ps
     - +176.3, +15.3 ps
   * - south band, placed
     - 34.4%
     - 42.2%
     - 42.2%
   * - global route overflow
     - 0
     - 0
     - 0
   * - drop estimate VDD / VSS at 1.15 GHz
     - 2.33 / 2.19%
     - 2.77 / 3.23%, over the share
     - 2.23 / 2.13%

Release 2.2's bump grid, three pads per rail along a row, cannot sit over
two straps of its rail at 120.96 um, and two pads along left the edge
columns 30 um from one rail's nearest pad (2.97% on VSS). The derivative's
M9 straps therefore repeat every 8.064 um, a fifth of the 40.32 um pad
pitch, and its bump grid is 3 by 5 pads per rail at 40.32 x 48.38 um.
Release 2.2's straps and bumps are unchanged.

Sign-off of the derivative
--------------------------

`signoff run signoff/scu_acc192.toml -j 8 --record` on the routed layout
with its ECO stage (3 cells added, 8 resized, 7 nets) took 1,681 s::

  SIGNOFF PASS scu_acc192: 30 passed; not applicable: antenna, rebuilt, levels, record
  PASS  faults       4 of 4 items passed
  drop/VDD 2.0549 % (at most 3), 14.4 mV at u_wgt3.u_macro
  drop/VSS 1.9614 % (at most 3), 13.7 mV at u_feat1.u_macro
  mutants all 93.333 %, 28 of 30 caught (1 others proved equivalent, 1 set aside)
  mutants control 95 %, 19 of 20 caught

.. list-table::
   :header-rows: 1

   * - figure
     - `scu`, release 2.2
     - `scu_acc192`
   * - setup at SS
     - +34.9 ps
     - +31.9 ps
   * - hold at SS / FF
     - +36.3 / +14.0 ps
     - +37.7 / +12.4 ps
   * - power_mw, of it standard cells
     - 82.72, 13.80 mW
     - 88.47, 14.35 mW
   * - SRAMs as sign-off counts them
     - 68.9 mW (10)
     - 74.1 mW (12)
   * - wire
     - 396,183 um
     - 409,959 um
   * - insertion, skew at SS (clock report, routed)
     - 276.6 ps, 38.5 ps over 10,594 sinks
     - 294.5 ps, 23.8 ps over 10,596 sinks
   * - placed cells, SLVT
     - 54,458, 6.2%
     - 56,291, 6.7%
   * - pair: setup SS at 100 ps early, hold FF at 100 ps late
     - +62.5, +82.8 ps
     - +12.3, +72.2 ps, views within 3.6 ps of flat
   * - hold buffers: scan, SRAM, ports, functional
     - 1,720: 402, 74, 718, 526
     - 2,156: 384, 150, 773, 849
   * - clamp margin
     - 273.3 ps
     - 170.8 ps
   * - routed equivalence
     - 1,379 compare points
     - 1,273 compare points

The project's checks on the derivative's layout all passed: clock report,
scan shift (9 chains), four-state reset on the RTL and the routed netlist,
idle power (3.70%), pair timing, LEF pins (73 of 73), cell mix, drop
estimate (2.23% and 2.13%), the gate check on its RTL, synthesized and
routed netlists (24 gates, 12 runs), the spare report, the hold report, the
SRAM clock report (12 macros), `make equiv-final`, `make lef-release` with
the derivative's strap pitch and `make seeds` (480 of 480).

Power beside release 2.2
------------------------

Power report of the routed layouts, standard cells, mW:

.. list-table::
   :header-rows: 1

   * - corner and window
     - `scu`
     - `scu_acc192`
     - difference
   * - TT workload
     - 15.418
     - 16.026
     - +3.9%
   * - TT idle
     - 0.688
     - 0.593
     - -13.9%
   * - SS workload
     - 12.883
     - 13.434
     - +4.3%
   * - SS idle
     - 1.002
     - 0.940
     - -6.2%

Both TT figures lie outside 2% of release 2.2's, so the rows of the report
by unit explain them. In the workload window at TT the repair buffers take
1.049 mW against 0.648 (3,847 cells against 3,136), the clock tree 3.266 mW
against 3.125 (484 cells against 439) and the hold buffers 0.080 against
0.056 mW. These three give +0.566 of the +0.608 mW. The units' own rows
move by 0.04 mW together, the slices +0.06 and the scatter unit -0.04. The
narrower outline and the taller banks lengthen the nets between the
slices, the adders and the requantizer, which takes repair buffers and
clock buffers. At idle the clock tree takes 0.367 mW against 0.463, where
its root buffers run while the gates are closed.

Cell name
---------

`make handoff LEVEL=scu_acc192` writes the views under `scu_acc192` and
runs the rename check::

  RENAME CHECK PASS: 11 views
  HANDOFF: 13 files

The GDS keeps every record but the top structure's name, dates included.
`make rename-check-fail` caught 10 of 10 bad copies (among them a renamed
pin, a renamed submodule, a second structure renamed and a changed date).

Memory-activity package and its fault
-------------------------------------

The derivative's package counts each bank once, from `u_macro_low`, and
compares the two macros on every edge. Sign-off's fault with `u_macro_high`'s
chip enable tied high::

  acc192_high_enable: the command exited with 2 and printed
  'MEMORY ACTIVITY FAIL: u_acc0 macros differ in the chip enable'

`make bank-compare-fail` applies the same patch and runs one short bench
run with the package and with a copy whose comparison is taken out::

  caught: bank_compare/compared: MEMORY ACTIVITY FAIL: u_acc0 macros differ in the chip enable on edge 2 at 1.304 ns (u_macro_low 0, u_macro_high 1)
  BANK COMPARE: fault caught by the comparison, passes without it

With the comparison taken out, all 12 runs passed on the patched RTL, so
the fault changes no result.

Release 2.2 unchanged
---------------------

`make signoff` on a fresh clone of 54b32c3 (2,656 s) passed 5 of 5, among
them `make base-compare`::

  equal: synth/scu.v (bytes, sha256 01b4e67ba310bc88...)
  equal: layout/results/asap7/scu/eco/6_final.def (bytes, sha256 1148b6a26ae755dc...)
  equal: views/scu.lef (bytes, sha256 b9bfd9477b206208...)
  equal: views/scu.gds (no-dates, sha256 d0966f61509a9a71...)
  equal: views/scu_ss.lib, 60200 figures within 1% or 0.5 ps, largest difference 0
  BASE COMPARE PASS: 11 views equal to release 2.2's

Sign-off there gave release 2.2's figures (SIGNOFF PASS scu, 31 passed, the
lock now compared, record 25 of 25 with `--release`). The hand-off copies of
the mode constraints differ from release 2.2's in text, because the SRAM
derate now takes the loaded SRAMs by pattern. `make base-compare-fail`
caught 6 of 6 changed copies and passed the header, date and 0.5% changes.

Tree pre-step
-------------

The pre-step moves the clock gates to the centre of the sinks, and the tree
builder places them again. With and without the move, at the tree stage:

.. list-table::
   :header-rows: 1

   * - placement
     - with the move
     - without
   * - release 2.2
     - 279.6 ps, 22.3 ps skew
     - 277.5 ps, 25.4 ps skew
   * - derivative
     - 314.4 ps, 26.0 ps skew
     - 321.9 ps, 33.8 ps skew

On release 2.2's placement the 24 gates ended within 0.54 um of the same
places either way. The move stays on both levels, and the script now says
what it does. With the move, release 2.2's tree stage is byte for byte as
before.

Gate check
----------

The table names each gate's clock (`clk` for all 24, as the interface
specification now states), and the check infers each gate's clock from the
edges it receives. `make gate-check-fail` caught 13 of 13, among them a
table row naming another clock and a netlist with an entry gate clocked from
the scatter unit's gate, which passes every edge rule.

CI
--

`.ci/run` on a clean clone with an empty HOME, run alone:

.. list-table::
   :header-rows: 1

   * - commit
     - lanes
     - steps
     - time
   * - 490cbfd
     - release 2.2 without mutants, coverage and placement (252 s), the
       derivative's bench (354 s), the derivative's layout
     - 13 passed
     - 722 s
   * - 9d2bf29
     - release 2.2's bench with mutants and coverage (427 s), its
       synthesis and layout (1,090 s), the derivative's bench (430 s), its
       synthesis and layout (1,103 s)
     - 17 passed
     - 1,107 s (18.5 min)

The four lanes fit within the 20 minutes, so release 2.2's mutants, coverage
and placement stay in CI.

Release build
-------------

Fresh clones of a0bcae8 beside the project, with empty build folders, one
for each level, built side by side on 8 threads each:

.. list-table::
   :header-rows: 1

   * - level
     - `make signoff`
     - `signoff run ... --release`
   * - `scu`
     - 5 passed, 0 failed, 3,233 s (SIGNOFF PASS, 31 passed; equiv-final
       1,379 of 1,379; signoff-checks 10 of 10; lef-release; base-compare
       11 of 11)
     - SIGNOFF PASS, 31 passed, nothing pending, 1,734 s
   * - `scu_acc192`
     - 4 passed, 0 failed, 3,181 s (SIGNOFF PASS, 31 passed with lock and
       record; equiv-final 1,273 of 1,273; signoff-checks 10 of 10;
       lef-release; rename check 11 of 11 in the hand-off)
     - SIGNOFF PASS, 31 passed, nothing pending, 1,721 s

The derivative's routed DEF is byte for byte the working build's (sha256
107cff9c...), and its sign-off figures are those above. Release 2.2's
routed DEF is 1148b6a2..., release 2.2's own. Both times are longer than a
build alone, since the two ran at once.

What was not run or stays open
------------------------------

- Side by side and 13 pitches were not tried. 13 pitches would start at
  64.1% with a placeable gap of 31.7 um.
- Mutant 3 of the derivative's draw (`rtl/scu_wbuf.sv:68`, the weight
  address load enable stuck at 1) survives there, where release 2.2's run
  set it aside by rule. `make proofs` now proves that the weight address
  equals the last offered one whenever its bank is enabled, which is what
  the mutant holds (run record "Proofs of the surviving mutants", section
  "Release 3.0"). Sign-off still counts it.
- The pair keeps +12.3 ps of setup at SS with the east copy 100 ps early,
  against +62.5 ps on release 2.2. The chain channel runs through the
  requantizer region, which we suspect, not traced.
- The derivative's drop, like release 2.2's, rests on the SRAM figures,
  with the 256x128 at the limits' estimate of 4.7 mW.
- The package notices an unpaired last edge of a bank only at the next SRAM
  edge of the run, and needs the two macros clocked in one time step, which
  holds for RTL and zero-delay netlist runs.
