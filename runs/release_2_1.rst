Release 2.1
===========

Release 2.1 signs off release 2.0's layout again with the bench released
from the lock. The RTL (freeze 75fbc8c) and the layout do not change. The
bench's activity run now holds the chain between beats, every clock gate is
judged against the interface specification by a check beside the bench, the
three surviving mutants are proved equivalent, and `make signoff` proves
the final netlist against the RTL. Figures below come from the working
build of release 2.0's layout with the commits named beside them and, for
the release, from the release build in the release notes.

Clock gate check
----------------

The interface specification's clock-gate tables (section "Memory and clock
activity") now hold the 18 bank gates beside the ten unit gates. Their edges
show at no port, so each is given from a slice's result edge or from the
accumulator accesses. `make gate-check` runs the bench's twelve runs with a
monitor in every `ICGx1_ASAP7_75t_R` cell and holds the edges that each
passes to `checks/gate_table.tsv`, the tables written out one gate a row.
On a netlist the engine's events come from the RTL run of the same test and
seed, and the netlist run must give the same port trace.

Results on the RTL (`make gate-check`, 15 s in CI), in edges over the
twelve runs. The synthesized netlist (`make gate-check-synth`, 68 s) and
the final netlist (`make gate-check-netlist`, 75 s) gave the same figures
for every gate.

.. list-table::
   :header-rows: 1

   * - gate
     - passed
     - required
     - allowed beyond
     - missed or extra
   * - `u_chain.u_west_gate`, `u_chain.u_east_gate`
     - 178,177 each
     - 178,177
     - 0
     - 0
   * - `u_loader_gate`
     - 183,224
     - 183,224
     - 0
     - 0
   * - `u_memory_gate`
     - 672,055
     - 672,055
     - 0
     - 0
   * - `u_register_gate`
     - 698,204
     - 672,044
     - 26,160 (core register accesses in flight)
     - 0
   * - `u_engine.u_gate_group`
     - 54,486
     - 54,486
     - 0
     - 0
   * - `u_engine.u_gate_gather`, `u_engine.u_gate_slice`
     - 496,150 each
     - 496,150
     - 0
     - 0
   * - `u_engine.u_gate_scatter`
     - 655,655
     - 655,655
     - 0
     - 0
   * - `u_engine.u_gate_requant`
     - 162,505
     - 162,505
     - 0
     - 0
   * - result gates, slices 0 to 3
     - 33,816, 24,302, 19,993, 11,572
     - the same
     - 0
     - 0
   * - queue entry 0 gates, slices 0 to 3
     - 33,816, 24,302, 19,993, 11,572
     - the same
     - 0
     - 0
   * - queue entry 1 gates, each slice
     - 3,000
     - 3,000, all edges of a core reset
     - 0
     - 0
   * - issue, add and sum gates, banks 0 and 1
     - 42,243 and 41,432 each
     - the same
     - 0
     - 0

The runs hold 119 core resets. `make gate-check-fail` caught 9 of 9 bad
inputs: a missing run log, a trace cut short, a garbled trace line, three
table rows changed (one for each kind of failure), a netlist with one gate's
enable tied high, a netlist with one gate renamed, and a netlist trace with
one beat moved by an edge.

The check's readings where the specification leaves a choice:

- A header sampled on the compute-done edge is accepted, as the bench and
  the reference model accept it. Read literally, "a header in the cycle in
  which compute finishes is dropped too" would drop it, and run 4 would then
  fail at six headers. The specification's wording is left as it is.
- A core register access abandoned by a fabric reset stays in flight until
  the fabric reset is released (17 accesses, all in run 8).
- A core reset cancels the edges that earlier events asked for, except the
  chain gates' edges, which follow every beat.

The check was written from the specification. While it was written, a
search of the engine's source printed three lines that hold the enables of
the slice and scatter gates. The table was not taken from them.

The bench's runs never put a second result into a queue, so the entry-1
rows and the head's move in the entry-0 rows are judged on reset edges
alone. The proofs below show that no input sequence reaches them.

Faults
------

`signoff/scu.toml` has three `[[fault]]` entries whose command is `make
gate-check`. Each patch in `tests/faults/` changes one line of the RTL.
Sign-off's faults check passed 3 of 3 in 36 s on the record run. The bench
(`signoff run --only design,bench` on each patched copy) passed all twelve
runs on each, 16 of 16 items.

.. list-table::
   :header-rows: 1

   * - patch
     - gate check
     - bench
   * - `result_gate_open`, the slices' result gates held open
     - `u_engine.g_slice[0].u_slice.u_result_gate passes edges outside the
       table (1063656 edges in 12 runs)`, and slices 1 to 3 alike
     - passes
   * - `group_gate_open`, `u_engine.u_gate_group` held open
     - `u_engine.u_gate_group passes edges outside the table (1042986 edges
       in 12 runs)`
     - passes
   * - `result_gate_reset`, the reset term taken from the result gates
     - `u_engine.g_slice[0].u_slice.u_result_gate misses edges of a core
       reset (2988 edges in 12 runs)`, and slices 1 to 3 alike
     - passes

Proofs
------

`make proofs` proves four safety properties on cuts of the RTL with PDR in
13 s, and `make proofs-fail` shows a broken variant of each failing in 19 s
(run record "Proofs of the surviving mutants").

.. list-table::
   :header-rows: 1

   * - proof
     - property
     - verdict
     - broken variant, verdict
   * - `results`
     - the slices that hand over a result do so on one edge, at least 8
       edges after the last round
     - proved
     - all four slices in every round: fails
   * - `queue`
     - under `results`, no slice's `queue_count` reaches 2, and entry 1
       never loads outside a core reset
     - proved
     - rounds 7 edges apart: fails, slice 3 loads entry 1
   * - `pair_read`
     - the gather unit takes a word of `u_pair1` only on the edge after its
       read register loaded
     - proved
     - `memory_select` left free: fails
   * - `compute_start`
     - `compute_start` comes only while the gather unit is idle
     - proved
     - sequencer that accepts headers while computing: fails

So mutants 29 (slice 1's entry-1 voxel bit), 9 (`u_pair1`'s read register
bit 44) and 91 (the idle test before `last_block`) are proved equivalents.
Which registers read the mutated ones was taken from the RTL. Sign-off does
not read the proofs and counts all three as survivors.

The dead entry in the netlists (`make queue-entry-cells`):

.. list-table::
   :header-rows: 1

   * - netlist
     - registers
     - gates
     - cells after the registers
     - cells that feed only the entry
   * - synthesized
     - 804 `DFFHQNx1`
     - 4
     - 1,597 (793 inverters, 804 AND-OR gates of the move multiplexers)
     - 23
   * - final
     - 804 `SDFHx1`
     - 4
     - 1,649, scan hold buffers among them
     - 112, 42 of them clock buffers

Mutants
-------

Sign-off's mutants on the new bench gave 28 of 30 and 19 of 20 in control
on the release build, with survivors 9, 29 and 91, as release 2.0's. The
release build's table draws the same 53 mutants as release 2.0's, with the
same verdict for each where a hung run counts as caught. Twelve that hung in
release 2.0's table were caught by a failing run here, and the run named for
a mutant differs in many rows. Coverage is 99.29% of lines and 99.40% of
branches, and the list of lines not reached is release 2.0's (`make bench`
on 4 cores, 7 min).

Activity run
------------

The workload run keeps `cin_tag` and `cin_data` at the last beat's values
while `cin_valid` is low, and fails where they move without a beat in its
idle window. The other runs keep random idle values, and their stimulus is
unchanged. Power report on release 2.0's routed netlist and SPEF::

  corner  window     cells old  cells new   idle to full load
  TT      workload    15.6466    15.6472
  TT      idle         0.8740     0.6977    5.59% -> 4.46%
  SS      workload    13.1784    13.1792
  SS      idle         1.2259     1.0877    9.30% -> 8.25%

.. list-table::
   :header-rows: 1

   * - idle window, mW
     - TT old
     - TT new
     - SS old
     - SS new
   * - port buffers (302)
     - 0.0583
     - 0.0024
     - 0.0600
     - 0.0158
   * - hold buffers (1,709)
     - 0.0995
     - 0.0003
     - 0.0817
     - 0.0044
   * - `u_chain`
     - 0.0266
     - 0.0055
     - 0.0228
     - 0.0062

With the old activity 404 nets toggle in the idle window (`make
idle-sources`): the clock's 47, and `cin_tag` and `cin_data` through 72
input buffers and 213 hold buffers into the west chain registers. With the
new activity only the clock network toggles. Sign-off's power check moved
from 82.912 to 82.901 mW (standard cells 14.031 to 14.021 mW).

Run times
---------

Each run's time, single-threaded, the median of five repeats on a shared
machine (load about 7), before and after the change of the activity run:

.. list-table::
   :header-rows: 1

   * - run
     - Verilator before, s
     - after, s
     - project simulator before, s
     - after, s
   * - 1 `chan8_16,chan24_32`
     - 0.488
     - 0.405
     - 0.78
     - 0.74
   * - 2 `relu_cases,relu_registers,relu_reset`
     - 0.263
     - 0.281
     - 0.66
     - 0.73
   * - 3 `largest`
     - 0.196
     - 0.200
     - 0.68
     - 0.69
   * - 4 `errors`
     - 0.913
     - 0.892
     - 1.07
     - 0.97
   * - 5 `config_scatter`
     - 0.243
     - 0.253
     - 0.69
     - 0.66
   * - 6 `registers`
     - 0.096
     - 0.096
     - 0.49
     - 0.53
   * - 7 `reset_traffic`
     - 0.397
     - 0.377
     - 0.82
     - 0.83
   * - 8 `reset_access`
     - 2.014
     - 1.904
     - 1.47
     - 1.97
   * - 9 `reset_completion`
     - 2.677
     - 2.601
     - 1.88
     - 1.96
   * - 10 `reset_stream`
     - 0.118
     - 0.115
     - 0.64
     - 0.56
   * - 11 `close_completions`
     - 0.160
     - 0.159
     - 0.55
     - 0.67
   * - 12 `workload`
     - 0.482
     - 0.518
     - 0.86
     - 0.96
   * - all
     - 8.05
     - 7.80
     - 10.59
     - 11.27

Sign-off's bench check took 63.8 s before and 68.5 s after with the build
included, and gave `rtl_simulation_s` of 8.5 and 10.0 s against its 40 s.
`make seeds` passed 480 of 480 (240 in each simulator, 20 seeds of each run)
in 3 min 32 s on 4 cores.

Equivalence of the final netlist
--------------------------------

`make equiv-final` proves the final netlist (after the timing ECO stage,
scan stitched, spare cells in) against the RTL, with the scan outputs taken
off both sides and `scan_en` held low, as `make equiv-layout` does for the
placed netlist. On the working build: equivalent, 1,391 of 1,391 compare
points (173 outputs, 84 sequential inputs, 1,134 macro pins), none
unproven, no cell dropped, 24 s on 2 threads. The job now refuses a cell
that no library defines: before, a copy with a tap cell added passed with
the cell dropped. `make equiv-final-fail` caught a copy with one AND made an
OR ahead of `irq_enable[0]` (not equivalent) and the copy with a tap cell
(refused). A trial with the change on the result datapath ended without an
answer, which counts as a failure. Sign-off's own equivalence check still
leaves 652 of 35,704 points, the multipliers' products, to random cycles.

Release build
-------------

From a fresh clone of commit f0f453b with an empty build folder, `make
signoff` took 2,599 s on 8 threads and ended::

  HANDOFF: 13 files, commit f0f453b0db2c, clean
  SIGNOFF PASS scu: 30 passed; not applicable: lock, antenna, rebuilt, levels
  EQUIVALENCE PASS: 1391 of 1391 compare points (173 outputs, 84 sequential cell inputs, 1134 macro pins), 0 unproven, 0 cells dropped, 21.2 s on 8 threads
  GATE CHECK PASS: 28 gates, 12 runs, netlist .../eco/6_final.v
  GATE CHECK PASS: 28 gates, 12 runs, netlist build/synth/scu.v
  10 passed, 0 failed
  4 passed, 0 failed

Sign-off's faults check passed 3 of 3 and its record 25 of 25. The gate
check gave every gate the figures of the RTL run on both netlists, and
`make idle-power` gave 4.46% of full load at TT. The routed DEF is byte for
byte release 2.0's release build's (SHA-256 6ad6b450...), and so are the
abstract, the three Liberty views, the netlist, the SPEF and the SDC of the
hand-off folder. The GDS differs from release 2.0's only in the dates of
its library and structure records. The power report differs in the lines
of the idle window and in the workload window's fourth decimal.
`signoff run signoff/scu.toml --release` on that build then gave SIGNOFF
PASS with nothing pending, goals 5 of 5, faults 3 of 3 and record 25 of 25
(1,387 s). CI (`.ci/run`, `make ci`) on a clean clone of 05cb355 with an empty HOME
passed, 7 of 7 steps with the clock gate check, in 932 s (15.5 min), run
alone.

Not run or still open
---------------------

- The clock gate check's runs never reach a second queue entry, and its
  entry-1 rows are judged on reset edges alone.
- The readers of the mutated registers behind the proofs were read from the
  RTL, not proved. The proofs' cuts leave out the `hclk` domain and the
  reset synchronizers.
- The dead queue entry stays in the frozen RTL, an area finding for the
  next RTL release.
- The SRAMs have typical-only views, so SRAM timing, power and the drop are
  estimates. DRC ran on 65 of the die's 325 windows.
- The hand-off views are release 2.0's layout. Its power report now takes
  the idle window from the held chain.
