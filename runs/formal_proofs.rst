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

Release 2.2: one queue entry
----------------------------

Release 2.2 keeps one entry in each slice's result queue at the scatter unit
(commit 731dc5a), because the queue proof above showed that entry 1 never
loads outside a core reset. The entry loads on every result and on every
edge of a core reset through its own gate. `queue_full` sets on a result and
clears on a dequeue, and a result and a dequeue on the same edge leave it
set. The 804 entry-1 registers, their four gates and the move multiplexers
are gone, and `queue_overflow` now fires on a result that finds the entry
full while its head stays.

Two arrangements of this RTL are open for the release, and every proof was
run on both:

- single-entry, the RTL of commit bbb98cb: the bank gates of the slices
  and the scatter unit take the root clock and the unit gate's enable
  (`root_clk`, `clock_enable`);
- nested, the RTL of commit 340268b (`runs/nested_bank_gates.patch`
  applied to 731dc5a): the 14 bank gates are clocked from
  their unit gate's output, and the two ports are gone from `scu_slice` and
  `scu_scatter`.

The nested runs used a scratch work tree of commit 340268b with the
`formal/` folder of commit bbb98cb. No proof file names an arrangement, and
`scatter_equal.sv` connects the units with `.*`, which leaves `root_clk`
and `clock_enable` unread where a unit lacks them.

Proofs
~~~~~~

`results`, `pair_read` and `compute_start` are unchanged. Their cuts hold
the scatter unit as a black box, and `results` holds the slices, whose
result gate the nested arrangement moves below the slice gate.

`queue` read `queue_count` and `queue_load`, which are gone. It now claims
the RTL's own `queue_overflow` for each slice and one new rule, on the same
cut and under the same assumptions as before:

- `gate_open`: on every edge at which any slice's `result_valid` or the
  scatter unit's `busy` is high, the scatter gate's enable
  (`scatter_clock_enable`) is high.

`scatter_equal` is new. It proves that the single-entry scatter unit gives
the same ports as release 2.1's on every edge from the first reset, for the
same inputs, as long as the inputs keep the rules that the other proofs
establish on the engine.

- Release 2.1's unit is `rtl/scu_scatter.sv` of commit 75fbc8c, written by
  `make proofs` with git show into `build/formal/scu_scatter_2_1.sv`, its
  module renamed `scu_scatter_2_1` by sed and its first line replaced by a
  note of where it came from.
- Both units take `COLS` = 6, as in the engine. One free root clock and one
  free unit enable drive one instance of `scu_clock_gate` (the ICG cell's
  simulation model), with the enable ORed with the core reset, as the
  engine's scatter gate is. Its output clocks both units. Where a unit has
  `root_clk` and `clock_enable`, they take the root clock and that enable.
- `rst`, `scan_en`, `result_valid`, `result_voxel`, `result_values` and
  `acc_rdata` are free inputs shared by both units. They may change at
  either phase of the clock.

Assumed in `scatter_equal`, all sampled on rising edges of the root clock
from the edge after the first reset edge on:

.. list-table::
   :header-rows: 1

   * - assumption
     - statement
     - established by
   * - reset before use
     - the core reset is high until an edge has sampled it (`core_mode`)
     - interface specification
   * - `scan_en` low
     - at every step (`core_mode`)
     - interface specification
   * - `rounds_spaced`
     - an edge at which any `result_valid` is high is at least 8 edges after
       the last such edge (`result_rounds`, with `slice_busy` tied high and
       `compute_active` tied high, so that its other two rules assume
       nothing)
     - `results`, on the engine
   * - `gate_open`
     - on every edge at which any `result_valid` or the new unit's `busy` is
       high, the unit enable is high (`scatter_gate`)
     - `queue`, on the engine

Claimed, with the same sampling:

- `acc_ce_equal`, `acc_we_equal`, `acc_addr_equal` and `busy_equal`: the two
  units' ports are equal on every edge;
- `acc_wdata_equal`: on every edge at which release 2.1's `acc_we` of a bank
  is high, that bank's write data are equal, for one 32-bit column per task;
- steps that PDR proves beside them, for the same column: each slice's
  `queue_full` equals a non-zero `queue_count`, which is never 2; a full
  entry holds the same voxel and values as release 2.1's entry 0; the write
  slot, `issue_valid`, `add_valid` and `forward` are equal; the issue and add
  registers hold the same row and values while valid; the sum registers
  are equal while `forward` or `acc_we` is high.

The write data are compared only on write edges because the sum registers
have no reset. After a reset of fewer than four edges they hold what the
adder made of the state before the reset, which differs between the units.
The engine masks the scatter unit's write data with its write enable
(`g_acc_port` in `rtl/scu_engine.sv`), so nothing else reads them. A trial
that compared them on every edge failed on `acc_wdata_equal` at step 3.

The columns are compared one per task (`column0` to `column5` of
`scatter_equal.sby`), so that the registers of the other five columns fall
out of the model, and six passing tasks cover all 192 bits of each bank.
With all 192 bits in one run, PDR proved 11 of 14 outputs and stopped
undecided at the 600 s limit. Run by hand with the flags `-c`, `-t`, `-y -f`
or none, it had still not proved the two write-data outputs after 730 to
900 s, nor with the steps stated for all six columns. The steps halve the time
of a column (158 s against 295 s for column 5 in a trial). The units' own
`queue_overflow` assertions are removed from this proof: the new unit's is
the claim of `queue`, and release 2.1's is not a claim here.

Without `gate_open` the proof fails at step 21. The unit gate closes while
entries wait, so slice 3's next result comes 8 root edges but only 4 of the
unit's own edges later, and release 2.1's queue for that slice holds two
entries where the new one holds one (`full_step`).

Results
~~~~~~~

Each .sby file keeps its limit of 600 s, and a time-out or an unknown result
fails the target as before. `make proofs` on the single-entry and the nested
arrangement ran side by side, one thread each, and so did the two runs of
`make proofs-fail`.

.. list-table::
   :header-rows: 1

   * - proof
     - single-entry
     - nested
     - broken variant
     - single-entry
     - nested
   * - `results`
     - pass, 4 s
     - pass, 4 s
     - claims all four slices in every round
     - `rounds_together`, step 71, 8 s
     - `rounds_together`, step 71, 8 s
   * - `queue`
     - pass, 1 s
     - pass, 0 s
     - assumes rounds only 7 edges apart
     - slice 3's `queue_overflow`, step 19, 1 s
     - slice 3's `queue_overflow`, step 19, 1 s
   * - `pair_read`
     - pass, 2 s
     - pass, 1 s
     - leaves `memory_select` free
     - `used_when_loaded`, step 23, 3 s
     - `used_when_loaded`, step 23, 2 s
   * - `compute_start`
     - pass, 2 s
     - pass, 3 s
     - sequencer copy that accepts headers while computing
     - `start_while_idle`, step 21, 3 s
     - `start_while_idle`, step 21, 3 s
   * - `scatter_equal`
     - pass, columns 0 to 5 in 102, 101, 109, 101, 88 and 98 s
     - pass, columns 0 to 5 in 89, 107, 94, 103, 91 and 94 s
     - scatter copy that drops a result finding its entry full
     - `acc_ce_equal`, step 27, 32 s
     - `acc_ce_equal`, step 27, 32 s

The closing lines:

.. code-block:: text

   single-entry  make proofs       5 passed, 0 failed           617 s
   nested        make proofs       5 passed, 0 failed           594 s
   single-entry  make proofs-fail  5 of 5 caught                 52 s
   nested        make proofs-fail  5 of 5 caught                 52 s

`make proofs SCATTER_COLUMNS=0` proves column 0 alone, in under 2 minutes.

Steps count both phases of the clock, two to an edge.

The broken variants of `results`, `pair_read` and `compute_start` are those
of release 2.1. The other two:

- `queue`: with rounds 7 edges apart, four results for one bank arrive on a
  write slot, and slice 3, last in the grant order, is still full when its
  next result arrives, so `queue_overflow` fires.
- `scatter_equal`: a copy of the new unit in `build/formal/broken`, whose
  entry gate opens on a result only while the entry is empty. Four results
  for one bank come 8 edges apart, and slice 3's second result arrives on
  the edge its first leaves. The copy drops it and sends the first entry
  again, so `acc_ce` differs a few edges later. The steps are removed from
  this variant, so that it is caught at a port.

Checks of the checks, each seen once:

- `queue` with `rounds_active` dropped (`compute_active` tied high in the
  rules): fails on `gate_open` at step 3;
- `scatter_equal` without `gate_open`: fails at step 21, as above;
- `scatter_equal` with the write data compared on every edge: fails on
  `acc_wdata_equal` at step 3, as above;
- the recipe for release 2.1's unit, given a commit that lacks the file,
  stops on git show's error and make deletes the output;
- the recipe's rename check and the broken copy's change check, run by hand
  on a file that their sed had left unchanged, stop with `PROOFS ERROR: no
  scatter module renamed` and `PROOFS FAIL: the scatter copy is unchanged`.

Mutant proofs of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 proved survivors 9, 29 and 91 of sign-off's mutant draw
equivalent. Read against the new RTL:

- 9 and 91 carry over. Their mutated files (`rtl/scu_sram_256x64.sv`,
  `rtl/scu_gather.sv`) and the sequencer are unchanged in both arrangements,
  and their arguments rest on `pair_read` and `compute_start`, whose cuts
  hold the slices and the scatter unit as black boxes. Both proofs pass
  again, unchanged, on both arrangements.
- 29 has no counterpart. It mutated a bit of entry 1's voxel, and entry 1 is
  gone, with `count_below_two` and `entry_one_idle`, which proved it unread.
  What they showed now stands as `scatter_equal`.

Sign-off's mutant run was not repeated on the new RTL, so which mutants of a
new draw survive is not known.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- `rounds_spaced` and `gate_open` are proved on the engine on two different
  cuts: `results` with the scatter unit cut, `queue` with the slices cut and
  `rounds_spaced` assumed. No single cut holds both.
- The write data are not compared on edges without a write, where the two
  units may differ after a short reset.
- Scan mode, the `hclk` domain and the resets' synchronizers, which every
  proof leaves out.
- Sign-off's mutant run on the new RTL.

Release 3.0: the derivative's mutant 3
--------------------------------------

Sign-off's mutant run on the derivative `scu_acc192` draws mutant 3,
`rtl/scu_wbuf.sv:68`, with the load enable of the weight address registers
(`window_valid & window_read[bank]`) stuck at 1. The same mutant was set
aside by sign-off's rule on release 2.2 and survives on the derivative.
`wgt_ce` and `wgt_addr` load under the same condition, so the mutant changes
the weight SRAMs' address only on edges where the bank is disabled.

`wbuf_address` proves on the weight buffer alone, from reset, that whenever
`wgt_ce[bank]` is high, `wgt_addr[bank]` equals the address offered on the
edge before (`{window_base[bank], window_index, channel_low}`), which is the
value that the mutant's registers hold on every edge::

  PROOF PASS wbuf_address (0 s)
  caught: wbuf_address: failed assertion scu_wbuf.\u_address.g_bank[0].address_equal at wbuf_address.sv:31.9-31.65 step 3 (1 s)

The broken variant's registers never load. That `wgt_addr` drives only the
weight SRAMs' address pins, and that an SRAM reads its address only while
its chip enable is high, is read from the RTL and the models, not proved.
Sign-off still counts the mutant as a survivor. `make proofs` now holds six
proofs, and `make proofs-fail` catches 6 of 6 broken variants in 71 s.
