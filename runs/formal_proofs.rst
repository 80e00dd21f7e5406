Proofs of the surviving mutants
===============================

Sign-off's mutant run on the RTL of release 2.0 left three survivors, each
argued equivalent by hand:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - argument to prove
   * - 9
     - rtl/scu_sram_256x64.sv:30, bit 44 of `u_pair1`'s read register
       inverted while it holds
     - the gather unit takes a pair word only on the edge after the register
       loaded
   * - 29
     - rtl/scu_scatter.sv:85, bit 2 of slice 1's entry-1 voxel stuck at 1
     - a slice's result queue never holds two entries, so entry 1 is never
       read
   * - 91
     - rtl/scu_gather.sv:208, the idle test before `last_block` stuck at 1
     - `compute_start` comes only while the gather unit is idle

We proved each argument with SymbiYosys and ABC's PDR on a cut of the RTL.
`make proofs` runs the four proofs and `make proofs-fail` runs a broken
variant of each, which must fail. Neither is part of CI.

Method
------

Every proof reads the frozen RTL with Yosys's SystemVerilog frontend and the
clock gate cell's simulation model from `sim/`. The SRAM macros are read as
empty modules of their pins, because their simulation models call the
activity package. The units outside a cut are read as black boxes, and
their outputs, like the macros' read data and the cut's own inputs, are
free on every step. A free output covers whatever the unit could drive, so
a proof on the cut holds in the full design.

The units run on gated copies of `clk`, so every proof runs with
`multiclock on`: the gate's latch is modelled, and a register moves only on
the edges its gate passes. The checkers sample on the edges of `clk`
itself, which is how the scatter unit and the memories see their inputs.

Two conditions of the interface specification are assumed in every proof:
`scan_en` is low, and the core is reset before use (the core reset is high
until an edge has sampled it). The core reset is free after that edge, so
a reset of any length at any edge is covered. The checkers start at the
edge after the first reset edge.

Where a proof assumes a rule on its cut's inputs, the same checker module
proves that rule on another cut, with `ASSUME` set to 0 there.

Properties
----------

.. list-table::
   :header-rows: 1

   * - proof
     - cut
     - assumed
     - proved
   * - `results`
     - `scu_engine` with the group unit, scatter unit, requantizer and
       accumulators cut: the gather unit, weight buffer, four slices, unit
       activity and gates
     - reset, `scan_en` low
     - `rounds_spaced`, `rounds_busy`, `rounds_active` below
   * - `queue`
     - `scu_engine` with the group, gather, weight buffer, slices,
       requantizer and accumulators cut: the scatter unit, unit activity and
       gates, with result data free
     - reset, `scan_en` low, the three rules of `results`
     - `count_below_two` and `entry_one_idle` for each slice, and the RTL's
       own `queue_overflow`
   * - `pair_read`
     - `scu` with the resets, AHB slave, chain, loader, sequencer and every
       engine unit but the gather cut: the gather unit, the pair SRAM
       wrappers and the memory and unit gates
     - reset, `scan_en` low, `engine_owns_memories`
     - `used_when_loaded`
   * - `compute_start`
     - `scu` with the resets, AHB slave and every engine unit but the gather
       cut: the chain, loader, sequencer, gather unit and gates, and the
       loader's `close_bad` left free
     - reset, `scan_en` low
     - `start_while_idle`, `engine_owns_memories`

The rules, on every edge from the first reset on, in and out of reset unless
stated:

- `rounds_spaced`: an edge at which any slice's `result_valid` is high is at
  least 8 edges after the last edge at which any was high. So every pulse
  lasts one edge, the slices that rise in a round rise on the same edge, and
  each slice rises at least 8 edges after its previous rise.
- `rounds_busy`, `rounds_active`: a slice with `result_valid` high is busy,
  and `compute_active` is high. With these the scatter unit's gate passes
  every edge from a result until its queue is empty.
- `count_below_two`: each slice's `queue_count` is 0 or 1.
- `entry_one_idle`: outside a reset, no slice's entry 1 loads
  (`queue_load[slice][1]` low). A reset opens the entry gates, so this term
  is not judged in one.
- `used_when_loaded`: on an edge where the gather unit takes a pair word
  from bank 1 (`pair_track_valid[2]` with `pair_track_bank[2]`), `u_pair1`'s
  read register loaded on the edge before (`memory_clock_enable` and
  `read_issued` high then).
- `engine_owns_memories`: while the gather unit is not idle or has a pair
  read in flight, `memory_select` is high.
- `start_while_idle`: whenever `compute_start` is high, the gather unit is in
  IDLE.

"All four slices always rise together" does not hold: a group of fewer than
four offsets leaves slots unused, and their slices give no result in that
round. The strongest form that holds is the one above, that the slices which
rise, rise on the same edge, 8 or more edges after the previous round.

The loader's close checks were cut in `compute_start` because the claim does
not depend on what they decide. With the checks' counters in the cut, PDR
reached frame 83 without converging and the run stopped at its 900 s limit.

Results
-------

Each proof has a limit of 600 s. A time-out or an unknown result is
reported as undecided and fails the target. From the last runs of `make
proofs` (13 s) and `make proofs-fail` (19 s), one thread each:

.. list-table::
   :header-rows: 1

   * - proof
     - verdict
     - time
     - broken variant
     - its verdict
   * - `results`
     - pass
     - 4 s
     - claims all four slices in every round
     - fails on `rounds_together` at step 71, 9 s
   * - `queue`
     - pass
     - 2 s
     - assumes rounds only 7 edges apart
     - fails on slice 3's `entry_one_idle` at step 19, 1 s
   * - `pair_read`
     - pass
     - 1 s
     - leaves `memory_select` free
     - fails on `used_when_loaded` at step 23, 2 s
   * - `compute_start`
     - pass
     - 2 s
     - sequencer copy that accepts headers while computing
     - fails on `start_while_idle` at step 21, 2 s

Steps count both phases of the clock, two to an edge. The broken variants
show that each proof's claim is met only because of what its cut holds or
assumes:

- `results`: a round with only slice 0 (one slot of the group in use) is
  reachable, so rounds occur in the cut and the claim is not vacuous.
- `queue`: all four slices give a result for bank 0 on a write slot, and the
  grants go to slices 0, 1 and 2 on edges +2, +4 and +6. Slice 3 is still
  queued at edge +7, when its next result arrives, and loads entry 1. With 8
  edges, its grant and the next result fall on the same edge, so the queue
  has no margin.
- `pair_read`: the gather unit reads bank 1 while the memories belong to the
  loader, the read register holds, and the gather unit takes the held word
  three edges later. The gather unit does not read `memory_select`, so under
  the assumption it takes pair words just the same.
- `compute_start`: a header is accepted and its tile closes while the gather
  unit is in PREFETCH, and the start comes at once. The copy is made in
  `build/formal/broken` and `rtl/` is not changed.

`make proofs-fail` stops when a variant passes, fails on another assertion or
is undecided. We saw each way fail: a proof with a 20 s limit and without
the `close_bad` cut ended as `PROOF UNDECIDED ... TIMEOUT after 21 s`, the
`queue` proof with rounds 7 edges apart as `PROOF FAIL`, the unchanged
sequencer as `PROOF BROKEN VARIANT compute_start passed`, and a run without
`sby` on the path as `PROOF ERROR`.

Mutants
-------

- 29 is proved equivalent. `results` and `queue` give a queue count below 2
  from the first reset on. Entry 1 is read only when entry 0 takes it over,
  which needs a count of 2, so its voxel never reaches a port.
- 9 is proved equivalent. `compute_start` gives `engine_owns_memories`, and
  with it `pair_read` gives that the gather unit takes a bank-1 word only on
  the edge after the read register loaded. The mutant differs only in
  the value the register holds after that edge. `u_pair1`'s read data goes
  only to `pair_rdata[1]`, which only the gather unit reads.
- 91 is proved equivalent. `compute_start` gives that the gather unit sees
  `start` only in IDLE, so `state == IDLE & start` equals `start` on every
  edge the gather unit takes.

The readers of the two mutated registers were taken from the RTL, not
proved. The same holds for the first reset edge: `last_block` and the read
register have no reset, so before it both designs hold arbitrary values.
Sign-off does not read these proofs, so it still counts the three as
survivors.

What was not checked
--------------------

- Bank 0 of the pair memories, which no mutant touched.
- That 8 edges is the least spacing. A trial of `results` claiming 9 edges
  failed with two rounds of all four slices 8 edges apart, on a free group
  table. It is not one of the targets.
- The hclk domain and the resets' synchronizers, which every cut leaves out.
