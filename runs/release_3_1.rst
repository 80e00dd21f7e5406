Release 3.1
===========

Release 3.1 mends three faults of the RTL that `scu` and `scu_acc192`
share, adds a test or a proof for each, and lays both cells out again with
release 3.0's floorplans and settings. The working builds and the release
build of each level gave the same routed DEF, so the figures below are
those of the release build (commit f30d58a) unless a line says otherwise.

Faults and mends
----------------

Completions lost across two fabric resets. The core kept an 8-bit pending
counter for each cause and delivered one completion a handshake. After a
fabric reset of almost 10 us the counters held about 180 and drained one
every 20 ns while headers kept arriving, so a second reset 200 ns later
refilled them past 255 and they wrapped. A handshake now carries the three
counters as they stand when it starts, and the counters empty in one round
trip after each release. The plan's derivation bounds them at 183 for any
train of resets that keeps the new source rule, at least eight cycles of the
slower clock from a release of `hresetn` to its next fall. The test, in run
10 after `reset_stream`, sums every step of `COMPLETIONS` through both
resets::

  release 3.0:  ERROR ... (reset_stream,reset_twice): two fabric resets: 122 of 378
                malformed completions counted by cycle 66016, 20217 cycles after the last header
  release 3.1:  378 of 378 malformed, 5 of 5 dropped, 2 of 2 done

A grouping that ends on the next grouping's first edge. `group_done` was
set by the finish of tile A's grouping over the clear by tile B's start,
so B computed from A's groups. The start now wins. No other register of
the units lets the wrong one of a set and a clear win on one edge (a
review of every such register in the RTL). The test, in run 11 after
`close_completions`, moves A's seventh counts beat over the 64 edges ahead
of B's header, for A cut short and A closed by its own end beat::

  release 3.0:  ERROR ... (close_completions,group_edge): activity: tile 202 (C 8, R 2, N 4):
                accumulators clocked 48 edges before compute can start
                ERROR ... result beat 724 is 0000000000000000, expected 0000fb01f1f104f4
  release 3.1:  127 positions pass on both levels

Reset views asserted asynchronously into logic. `u_fabric_reset_in_core`
and `u_core_reset_in_fabric` were reset synchronizers, cleared by the other
domain's pin at any time against the clock that reads them, and their
outputs masked strobes, acknowledges and counter updates. Each is now two
flip-flops of the receiving clock with no asynchronous clear. No simulation
shows the fault, so `make proofs` gains `reset_view`: each view changes only
on a rise of its own clock and takes what its first flip-flop sampled, and
no register of a domain but the view reads the other domain's reset pin.
Its four broken variants fail, two of them the views of release 3.0::

  scu.\u_fabric_view.sampled_on_own_clock at reset_view.sv:37.7-37.106 step 1
  scu.\u_core_view.sampled_on_own_clock at reset_view.sv:37.7-37.106 step 1
  scu.\u_fabric_view.pin_read_only_by_view at reset_view.sv:43.5-43.57
  scu.\u_core_view.pin_read_only_by_view at reset_view.sv:43.5-43.57

The clocked view reaches the core two to three edges after `hresetn` falls,
so a completion that the fabric counted 1.25 ns before its reset is no
longer counted again after the release. Run 9's `reset_after_count` expected
it to be, and now expects it not to be, as the interface specification's
Requests on one resource gives. The constraints bound `hresetn` to the
core's view like its path to the clear pins, and the crossing rows state how
each reset asserts in the other domain. Sign-off's crossings check passed 8
of 8.

Crossing data after the clocked views
-------------------------------------

A reading of the plan's changes (design review rows R66 to R72) found that
the clocked views let each side take a handshake on its first two edges
after the other side's reset has fallen, while the data under that
handshake was reset with its sender. A core reset could clear the
completion counts or the read data under the fabric's sampling edge, and a
fabric reset could clear the held address and write data under the core's
write, which could then land in another register. The first layout of
release 3.1 (6a35578) carried this; its release build passed `make
signoff` on both levels and its `--release` runs were stopped when the
fault was found. The counts, the read data and the held address, direction
and write data now have no reset and load only when a handshake starts
(ecd091e), and the interface specification gives the two edges. A
zero-delay simulation cannot show a mixed sample, so no test covers it; the
twelve runs, the reset-x check and the clock gate check pass.

Bench and sign-off's run limit
------------------------------

The two tests first came as runs 13 and 14. Sign-off refused them::

  FAIL  design       13 of 14 items passed
          fail bench/runs: 14 runs (at most 12)

They now follow the last test of runs 10 and 11, whose seeds are unchanged.
All twelve runs pass on both levels, and `make seeds` passed 480 of 480 on
each.

Layout and sign-off
-------------------

Both cells were laid out again from ecd091e's RTL with release 3.0's
floorplans and settings, recorded (f30d58a) and built from a fresh clone.

.. list-table::
   :header-rows: 1

   * - figure
     - `scu` 3.0 (release 2.2)
     - `scu` 3.1
     - `scu_acc192` 3.0
     - `scu_acc192` 3.1
   * - synthesized, placed cells
     - 48,422, 54,458
     - 48,936, 54,912
     - 49,469, 56,291
     - 48,479, 55,423
   * - setup at SS
     - +34.9 ps
     - +24.3 ps
     - +31.9 ps
     - +23.5 ps
   * - hold at SS / FF
     - +36.3 / +14.0 ps
     - +35.3 / +14.3 ps
     - +37.7 / +12.4 ps
     - +36.5 / +2.5 ps
   * - ECO stage
     - 3 added, 4 resized
     - 0 added, 8 resized, 2 nets
     - 3 added, 8 resized
     - 4 added, 116 resized, 20 nets
   * - insertion, skew (clock report, routed)
     - 276.6, 38.5 ps
     - 275.3, 28.6 ps
     - 294.5, 23.8 ps
     - 271.8, 29.8 ps
   * - hold buffers
     - 1,720
     - 1,850
     - 2,156
     - 1,795
   * - power report, TT workload / idle
     - 15.418 / 0.688 mW
     - 15.469 / 0.610 mW
     - 16.026 / 0.593 mW
     - 16.112 / 0.674 mW
   * - drop VDD / VSS
     - 2.15 / 2.02%
     - 2.15 / 2.02%
     - 2.05 / 1.96%
     - 2.05 / 1.96%
   * - pair: setup at 100 ps early, hold at 100 ps late
     - +62.5, +82.8 ps
     - +77.6, +63.8 ps
     - +12.3, +72.2 ps
     - -51.9, +73.5 ps
   * - coverage, lines / branches
     - 99.55 / 99.60%
     - 99.19 / 99.40%
     - 99.55 / 99.60%
     - 99.19 / 99.40%
   * - mutants, all
     - 29 of 30
     - 27 of 30
     - 28 of 30
     - 27 of 30

Both cells' standard-cell power at TT in the workload window lies within
2% of release 3.0's. The derivative's idle figure rose from 0.593 to 0.674
mW, 4.18% of full load, most of it in the clock tree (0.429 mW, 465 cells
against 484).

The derivative misses the pair's setup. With the east copy's `clk` 100 ps
early, `cout_valid` reaches the east copy's chain clock gate 51.9 ps late at
SS::

  -100 slow   setup    73      -51.9       -52.5 cout_valid           -0.7 (cout_data[22])          0
   u_west/u_chain.cout_valid$_SDFF_PP0_/QN      344.0
   u_west/hold9833 ... hold10684 (7 hold buffers and the output buffer)   681.7
   u_east/input8623, rebuffer8069, rebuffer8070  860.7  (required 808.8 at u_east/u_chain.u_west_gate.u_icg/ENA)

The west copy's hold repair put seven buffers on `cout_valid` for the port's
-100 ps minimum output delay, and the gate's enable needs 64 ps of setup
against a clock that arrives at the branch root, 80 ps ahead of the leaves.
Each copy meets its own port budgets in sign-off, so only the pair check
sees it. The first layout of release 3.1 kept +74.9 ps on the same path and
release 3.0 +12.3 ps, so the margin there follows the hold repair of each
layout. A fix (fewer hold buffers on that output, or a budget for the gate's
enable) needs another layout and release build, which did not fit this
release.

The sign-off lines of the release build::

  SIGNOFF PASS scu: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS scu_acc192: 31 passed; not applicable: antenna, rebuilt, levels
  mutants all 90 %, 27 of 30 caught (2 others proved equivalent, 1 set aside)     (scu)
  mutants all 90 %, 27 of 30 caught (1 others proved equivalent, 1 set aside)     (scu_acc192)

Survivors: mutant 3 on `scu` (the weight address load enable stuck at 1,
proved equivalent by `wbuf_address` since release 3.0), mutant 10 on both
(proved by `pair_read`), control mutant 91 on both (proved by
`compute_start`), mutant 9 on `scu_acc192` (a clock gate's test pin stuck
at 1, which sign-off set aside on `scu`, where its analysis finished), and
a new one, mutant 11 on `scu` and 12 on `scu_acc192`: the fourth slice's
busy bit stuck at 0 in the compute-done test. `make proofs` gains
`slice_busy`, which proves that the fourth slice is busy only while the
first is, under the assumption that each group's slot 0 is no shorter than
its others, which the grouping unit's sort gives and the proof does not
cover. Its broken variant, a gather copy that drops slice 0's operand on
the last channel of each pair, fails::

  scu_engine.\u_leader_busy.busy_with_leader at leader_busy.sv:15.7-15.67 step 67

`make proofs` passed 8 of 8 on ecd091e's RTL (15 min on one core beside
the layouts), and `make seeds` 480 of 480 on each level.

Release build
-------------

Fresh clones of f30d58a beside the project, with empty build folders, one
for each level, built side by side on 8 threads each, with the seed runs
and CI beside them for part of the time. CI (.ci/run on a clean clone of
f30d58a with an empty HOME, at low priority beside these runs) passed 16 of
16 steps in 2,254 s, and on a clean clone of e89484b, run alone, 16 of 16
in 907 s:

.. list-table::
   :header-rows: 1

   * - level
     - `make signoff`
     - `signoff run ... --release`
   * - `scu`
     - 4 passed, 0 failed, 4,127 s (SIGNOFF PASS, 31 passed with lock and
       record; equiv-final 1,379 of 1,379; signoff-checks 10 of 10;
       lef-release)
     - SIGNOFF PASS, 31 passed, nothing pending, 2,852 s
   * - `scu_acc192`
     - 3 passed, 1 failed, 4,100 s (SIGNOFF PASS, 31 passed with lock and
       record; equiv-final 1,273 of 1,273; signoff-checks 9 of 10, the pair
       check failed; lef-release; rename check 11 of 11 in the hand-off)
     - SIGNOFF PASS, 31 passed, nothing pending, 2,926 s (mutants 28 of
       30 there, with mutant 9 set aside)

Both routed DEFs are byte for byte the working builds' (sha256 aa9e7096...
for `scu`, 2e938097... for `scu_acc192`).

What was not run or stays open
------------------------------

- `scu_acc192`'s pair setup with the east copy 100 ps early (above), and
  its hold at FF of +2.5 ps, under the 4 to 6 ps by which a block's hold
  has read worse in the flat timing of an array.
- The reset-view proof models no metastability or setup window. It reads
  the views' ports on the cut, and its structural count reads the port
  names and the views' instance names.
- With the clocked view, the bench no longer reaches the transfer state's
  branch for a core reset seen in `STATE_CORE_START` (`rtl/scu_ahb.sv`,
  lines 221 to 223), and line coverage fell from 99.55 to 99.19%.
- Each domain's own reset still asserts asynchronously into its own
  synchronous resets, as before. Every register that it reaches is reset
  on the next edge of its clock.
- `reset_twice` counts exactly only if no cause steps by 256 or more between
  two reads and no handshake crosses at either fall, which its timing gives
  and the bench does not observe. `group_edge` bounds B's first result from
  below, and the memory-activity package checks the exact start.
- The SRAMs have typical-only views and no layout, and DRC runs on 65 of
  the die's 325 windows.
