Release 2.2
===========

Release 2.2 keeps one entry of each slice's result queue at the scatter
unit and lays the design out again in release 2.0's outline and abstract,
with the bench held as in release 2.1. The RTL freeze is 731dc5a. The bank
gates stay on the root clock, because the tree with them below their unit
gates cost more in the workload window than the tree with them on the root.
Figures below come from the working build of the commits named beside them
and, for the release, from the release build in the release notes.

The queue change
----------------

Each slice's queue holds one result. The entry loads on every result
through `u_engine.u_scatter.g_queue[s].u_entry_gate`, its valid bit sets on
a result and clears on `dequeue`, and `queue_overflow` fires on a result
that finds the entry full while its head stays. The bench's twelve runs
pass on the new RTL (731dc5a), as they must with the bench held.

`make queue-entry-cells` synthesizes release 2.1's RTL from its freeze
commit and counts its second entry, then the new synthesis::

  QUEUE ENTRY CELLS: 804 registers, 4 gates, 1597 cells after, 23 before
  netlist build/synth/scu.v: 48432 cells, 2266 fewer, the entry's count 2428, 6.7% apart
  QUEUE ENTRY CELLS PASS: 2266 cells saved, 2428 expected

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - standard cells, synthesized
     - 50,688
     - 48,422
   * - registers behind clock gates (`clk` sinks in the clock report)
     - 11,402
     - 10,594
   * - clock gates
     - 28
     - 24
   * - cell area at synthesized size (floorplan check)
     - 7,301 um2
     - 6,954 um2
   * - utilization at the floorplan
     - 60.9%
     - 59.8%
   * - standard cells placed (`make cell-mix`), spares included
     - 56,878
     - 54,458
   * - wire (sign-off)
     - 413,570 um
     - 396,183 um

The 162 cells between the entry's count and the saving are logic that
synthesis shares with entry 0's load path. The floorplan check failed once
on the old figure, as it must::

  FAIL utilization: 59.8% (cells 6954 um2, macros 11204 um2, core 30382 um2), 60.9% +- 1 asked; 60.9% needs a core of 29815 um2

Both trees
----------

Both trees were built on the single-entry placement (layout of 731dc5a's
synthesis, 8 threads) with the release's tree settings. The nested
arrangement in the RTL (bank gates clocked from their unit gates, the unit
enable dropped from their enables, `root_clk` and `clock_enable` gone) is
kept as `runs/nested_bank_gates.patch` on 731dc5a (written by `git diff`
from the trial's commit 340268b). The gate check and the proofs ran on it
too. The nested tree had
the 14 bank gates' clock pins moved to their unit gates' outputs in a copy
of the placed database (`flow/nest_bank_gates.tcl`). Each was routed and
taken through the power report, without the timing ECO stage.

.. list-table::
   :header-rows: 1

   * - figure
     - bank gates on the root
     - bank gates below their unit gates
   * - insertion and skew, tree stage (SS)
     - 279.6 ps, 22.3 ps
     - 302.4 ps, 27.8 ps
   * - insertion and skew, routed (SS)
     - 276.6 ps, 38.5 ps
     - 294.6 ps, 27.0 ps
   * - clock buffers on `clk`
     - 427
     - 468
   * - buffers above the gates
     - 38
     - 23
   * - buffers between the gate levels
     - 0
     - 2
   * - buffers below the gates
     - 389
     - 443 (221 below other unit gates, 61 below the slice and scatter gates
       to their own registers, 161 below the bank gates)
   * - hold buffers inserted at the tree stage
     - 915
     - 1,352
   * - setup at SS, flow's final report
     - +26.6 ps
     - +13.6 ps
   * - standard cells, TT workload / idle
     - 15.418 / 0.688 mW
     - 15.525 / 0.537 mW
   * - standard cells, SS workload / idle
     - 12.883 / 1.002 mW
     - 13.009 / 0.905 mW
   * - clock tree row, TT workload / idle
     - 3.125 / 0.463 mW
     - 3.248 / 0.316 mW
   * - buffers above the gates, TT (both windows)
     - 0.392 mW
     - 0.240 mW
   * - buffers below the gates, TT workload
     - 2.683 mW
     - 2.957 mW (2.911 below, 0.045 between)

From `make clock-power` on the root tree::

  clk: above the gates                                38       0.3916       0.3916       0.3517       0.3517
  clk: between the gate levels                         0       0.0000       0.0000       0.0000       0.0000
  clk: below the gates                               389       0.0202       2.6827       0.1458       2.3348

and on the nested tree::

  clk: above the gates                                23       0.2401       0.2401       0.2152       0.2152
  clk: between the gate levels                         2       0.0001       0.0453       0.0009       0.0378
  clk: below the gates                               443       0.0251       2.9113       0.1806       2.5620

The nested tree takes 0.151 mW out of the idle window at TT and puts
0.107 mW on the workload window, so it fails the power rule. The root
buffers that feed only the bank gates run in both windows on the root tree,
so the nested tree can only win at full load by needing no more buffers
below the gates. It needed 54 more. A bank gate below its unit gate puts its
registers behind two gates, 15 to 20 ps later than the rest (mean arrival
263.2 ps against 248.2 ps at the tree stage), and the tree builder lifted
every other branch to meet them: the requantizer's branch grew from 34 to 54
buffers and most branches by two or three.

Three nested designs were tried before the bank gates were left on the
root:

.. list-table::
   :header-rows: 1

   * - nested design
     - why
     - tree stage
     - result
   * - bank gates beside their unit gates, pre-step counting their
       registers (review R58)
     - a short net from unit gate to bank gates, each bank's tree from the
       centre
     - 468 buffers, 302.4 ps, 27.8 ps
     - routed: 0.107 mW over the root tree at TT in the workload window
   * - the same with 60 ps of skew allowed
     - let the builder keep the later banks late rather than lift the rest
     - 468 buffers, 302.4 ps, 29.9 ps
     - the same tree, so the same cost
   * - gates held FIRM beside their unit gates at the centre
       (`SCU_CTS_HOLD_GATES=1`)
     - the builder had moved every gate again (below)
     - 455 buffers, 328.0 ps, 36.5 ps, 1,548 hold buffers
     - 28 buffers over the root tree and 633 more hold buffers
   
A fourth trial balanced the tree without the gates' own delays
(`-no_insertion_delay`): 428.1 ps and 293.4 ps of skew, far outside the
limits, so it was not counted as a design.

The tree pre-step and release 2.0's trial
-----------------------------------------

Release 2.0's trial moved the bank gates' clock pins in a copy of the placed
database, and the pre-step of that release moved only gates on the root net.
So the trial's bank gates stayed where placement put them, each counted as
one sink in the centre. That arrangement on this placement gave 309.1 ps
and 38.6 ps at the tree stage with 469 buffers (on release 2.0's placement
the trial gave 321.4 and 38.1 ps). The pre-step now counts the registers
behind nested gates and puts each nested gate beside its unit gate, which
gave 302.4 and 27.8 ps. The gates' places after the tree show that the
tree builder places every clock gate again: on the root and the nested
trees the gates ended within a micron of the same places, whatever the
pre-step did, and on the root tree the sum gates sit by their registers,
not at the centre. Only held FIRM do they stay.

The release layout
------------------

The release layout is the root tree on the single-entry placement, with the
timing ECO stage (3 cells added, 4 resized, 7 nets routed again, no
violation). Sign-off at 869 ps on the working build (`signoff run
signoff/scu.toml --record`, recorded in runs/signoff.csv)::

  SIGNOFF PASS scu: 30 passed; not applicable: antenna, rebuilt, levels, record
  setup/func/SS   +34.9 ps   u_loader.write_data[1] to u_loader.malformed
  hold/func/SS    +36.3 ps
  hold/func/FF    +14.0 ps   u_ctrl.shift[0] to u_ctrl.layer_scale[3][4] (scan input)
  ir drop/VDD 2.1483 %, VSS 2.0217 %

The abstract is release 2.0's LEF byte for byte (`cmp` against release
2.1's release build, whose LEF was release 2.0's). The routed clock report
gives 276.6 ps at the latest sink and 38.5 ps of skew over 10,594 sinks
(73.4 and 41.5 ps of margin), all 24 gates at level 1.

Clock gate check
----------------

The table lost the entry-1 row and the head's move term, every other row
unchanged::

   u_engine.g_slice[s].u_slice.u_result_gate	open	result[s]:0
  -u_engine.u_scatter.g_queue[s].g_entry_gate[0].u_entry_gate	open	head[s]:+1 advance[s]:0
  -u_engine.u_scatter.g_queue[s].g_entry_gate[1].u_entry_gate	open	behind[s]:+1
  +u_engine.u_scatter.g_queue[s].u_entry_gate	open	head[s]:+1
   u_engine.u_scatter.g_bank[b].u_issue_gate	open	read[b]:-1

Every gate's edges are now numbered on the core `clk`, and a gated clock
must rise only on a `clk` edge, so a gate below another gate is judged too.
Before that change a nested entry gate stopped run 1 with "counts 43729 clk
edges, the ports 55473". Results on the RTL (`make gate-check`, 23 s), over
the twelve runs, 119 core resets; the synthesized and final netlists gave
the same figures for every gate (`make gate-check-synth`,
`make gate-check-netlist`):

.. list-table::
   :header-rows: 1

   * - gate
     - passed
     - expected
     - allowed
   * - `u_chain.u_west_gate`, `u_chain.u_east_gate`
     - 178,177 each
     - 178,177
     - 0
   * - `u_loader_gate`
     - 183,224
     - 183,224
     - 0
   * - `u_memory_gate`
     - 672,055
     - 672,055
     - 0
   * - `u_register_gate`
     - 698,204
     - 672,044
     - 26,160
   * - `u_engine.u_gate_group`
     - 54,486
     - 54,486
     - 0
   * - `u_engine.u_gate_gather`, `u_engine.u_gate_slice`
     - 496,150 each
     - 496,150
     - 0
   * - `u_engine.u_gate_scatter`
     - 655,655
     - 655,655
     - 0
   * - `u_engine.u_gate_requant`
     - 162,505
     - 162,505
     - 0
   * - result gates and entry gates of slices 0 to 3
     - 33,816, 24,302, 19,993 and 11,572
     - the same
     - 0
   * - issue, add and sum gates of banks 0 and 1
     - 42,243 and 41,432 each
     - the same
     - 0

No gate missed an edge or passed one outside the table. The same check on
the nested RTL and its synthesized netlist gave the same figures, with 14
gates on a gated clock. `make gate-check-fail` caught 11 of 11 bad inputs on
both arrangements, two of them new: a bank gate moved below the scatter
gate with its enable tied high ("passes edges outside the table (1553 edges
in 1 run)"), and one clocked through an inverter ("rises 1628 times away
from a clk edge in run 6").

Faults
------

The three fault patches apply unchanged to the new RTL, because the slice
and engine files did not change. Sign-off's faults check passed 3 of 3 in
42 s on the record run, each with its line of release 2.1 and release 2.1's
counts for slice 0 (1,063,656, 1,042,986 and 2,988 edges). The bench's
twelve runs in the project's simulator (`make sim`) pass on each patched
copy of 1f214ac, 12 of 12 each. Sign-off's own bench was not run on the
patched copies.

Mutants and coverage
--------------------

Sign-off's mutants on the new RTL with the held bench gave 29 of 30 (two
more proved equivalent by sign-off, two set aside by rule) and 19 of 20 in
control. The survivors are 10, bit 44 of `u_pair1`'s read register
inverted, and 91, the gather unit's idle test before `last_block` stuck at
1. They are release 2.1's survivors 9 and 91, which `make proofs` proves
equivalent (`pair_read` and `compute_start`). Release 2.1's survivor 29,
slice 1's entry-1 voxel bit, went with the entry. Coverage is 99.55% of
lines and 99.60% of branches. A better test for the survivors waits for the
bench's release.

Proofs
------

`make proofs` on the new RTL, with the details in run record "Proofs of
the surviving mutants", section "Release 2.2: one queue entry":

.. list-table::
   :header-rows: 1

   * - proof
     - result
     - broken variant, caught on
   * - `results`
     - pass, 4 s
     - `rounds_together`, step 71
   * - `queue`, now `queue_overflow` never firing under `results`, with the
       scatter gate open on every result and while the unit is busy
       (`gate_open`)
     - pass, 1 s
     - rounds 7 edges apart: slice 3's `queue_overflow`, step 19
   * - `pair_read`
     - pass, 2 s
     - `used_when_loaded`, step 23
   * - `compute_start`
     - pass, 2 s
     - `start_while_idle`, step 21
   * - `scatter_equal`, the new scatter unit against release 2.1's (75fbc8c)
       at every port from reset, under `results` and `gate_open`
     - pass, one write-data column per run, 88 to 109 s each
     - a copy that drops a result finding its entry full: `acc_ce_equal`,
       step 27

`make proofs` took 617 s on one thread and `make proofs-fail` caught 5 of
5 in 52 s, on the single-entry RTL and likewise on the nested one. Nothing
was undecided. The equality is weaker than asked in two ways: the write
data are compared only on write edges, because the sum registers have no
reset and the engine masks the write data with the write enable, and the
six columns are proved in six runs, because all 192 bits in one run stopped
undecided at 600 s. The two assumed rules are proved on different cuts of
the engine, and no single proof holds both.

Power
-----

The power report of the release layout at 1.15 GHz, the chain held between
beats::

  TT      workload        7.4656         4.8070    3.1455   15.4181    43.406    58.824
  TT      idle            0.1862         0.0284    0.4732    0.6878     0.000     0.688
  SS      workload        5.9878         4.1466    2.7489   12.8832    43.406    56.289
  SS      idle            0.2239         0.2256    0.5524    1.0018     0.000     1.002

Standard cells fell from 15.65 to 15.42 mW at TT in the workload window and
from 0.698 to 0.688 mW idle (1.088 to 1.002 mW at SS). The tree fell from
493 to 439 cells (3.20 to 3.13 mW), having lost the 42 buffers of the dead
entry. The hold buffers by class (`make hold-report`): scan shift 402, SRAM
inputs 74, ports 718, functional 526, 1,720 in all (release 2.1: 485, 73,
644, 507), 0.056 mW at TT in the workload window.

Other checks
------------

`make signoff-checks` on the working build passed 10 of 10: scan shift
through 9 chains, four-state reset on the RTL and the routed netlist, idle
power 4.46%, the pair (876 paths within 0.7 ps of flat timing, setup
+62.5 ps at SS with the east clock 100 ps early, hold +82.8 ps at FF with
it 100 ps late), 73 of 73 east pins, cell mix (SLVT 6.2%, 63.9%
utilization), the drop estimate (2.33% and 2.19% with the SRAMs scaled to
1.15 GHz), and the gate check on both netlists. `make equiv-final` proved
1,379 of 1,379 compare points, `make lef-release` passed, the spare report
passed, and the clamp's paths keep 273.3 ps at SS. `make seeds` passed
480 of 480 (12 runs at seeds 1 to 20 in both simulators, 225 s on 4
cores).

Release build
-------------

From a fresh clone of commit 05a1d6f with an empty build folder, `make
signoff` took 2,490 s (41.5 min) on 8 threads and ended::

  HANDOFF: 13 files, commit 05a1d6f897bb, clean
  SIGNOFF PASS scu: 30 passed; not applicable: lock, antenna, rebuilt, levels
  EQUIVALENCE PASS: 1379 of 1379 compare points (173 outputs, 72 sequential cell inputs, 1134 macro pins), 0 unproven, 0 cells dropped, 18.1 s on 8 threads
  GATE CHECK PASS: 24 gates, 12 runs, netlist .../eco/6_final.v
  GATE CHECK PASS: 24 gates, 12 runs, netlist build/synth/scu.v
  10 passed, 0 failed
  4 passed, 0 failed

Sign-off's faults check passed 3 of 3 and its record 25 of 25 against the
figures recorded on the working build. The routed DEF is byte for byte the
working build's (SHA-256 1148b6a2...), and so are the abstract, the three
Liberty views, the netlist, the SPEF and the SDC, so every figure above
holds for the release. The abstract is byte for byte release 2.1's release
build's, which was release 2.0's.
`signoff run signoff/scu.toml --release` on that build then gave SIGNOFF
PASS with nothing pending, goals 5 of 5, faults 3 of 3 and record 25 of 25
(1,691 s). That clone has no lock beside it, so its lock item was not
applicable; on the working build `signoff run --only lock` passed 3 of 3,
the bench, its cases and models equal to the lock. CI (`.ci/run`, `make ci`) on a clean
clone of 1f214ac with an empty HOME passed, 7 of 7 steps, in 994 s (16.6
min), run alone. A first CI run on 05a1d6f, beside the proof runs,
passed in 1,262 s (21.0 min).

Not run or still open
---------------------

- The nested tree was measured on routed databases without the timing ECO
  stage, on one placement. A tree builder that balanced the nested banks
  without lifting the other branches could change the outcome.
- The pre-step's arrangement of the gates does not survive the tree stage.
  It is kept, since it does no harm and a held trial uses it.
- The gate check lists which clock each gate takes but holds no rule on it.
  With every gate counted on `clk`, its line "counts N clk edges, the ports
  M" compares two counts of one clock and is little more than a
  consistency check.
- The clock report's "buffers above" leaves out the shared root buffer of a
  gate at level 1, where `make clock-power` counts it, so the two differ by
  one.
- When a gate's clock is cut, its registers drop out of the sinks that the
  insertion and skew figures cover. Only the clock report's `gate_source`
  line catches it.
- The SRAMs have typical-only views, so SRAM timing, power and the drop are
  estimates. DRC ran on 65 of the die's 325 windows.
- The proofs' cuts leave out the `hclk` domain and the reset synchronizers.
