Bromeliad-SCU design review
===========================

The plan of `scu` was reviewed before design work by reading it against the
requirements and working concrete cases through it. Rows R1 to R14 come from
the first review, rows R15 to R19 from a second review of the revised plan,
rows R20 to R22 from a reading of the signed-off layout and its documents,
rows R23 to R27 from a reading of the plan for the 1.15 GHz grade, and rows
R28 to R33 from two readings of the plan for release 1.2 (spare cells and the
fused ReLU as a metal-only ECO), rows R34 to R41 from a reading of the
plan for release 1.4 (register-bank clock gates), rows R42 to R47 from a
reading of the plan for release 2.0 (area recovery in a smaller outline), and
rows R48 to R53 from a reading of the plan for release 2.1 (the bench's
release), rows R54 to R58 from a reading of the plan for release 2.2
(one queue entry, and bank gates below their unit gates), rows R59 to
R65 from two readings of the plan for release 3.0 (the derivative
`scu_acc192` with a 256x128 and a 256x64 in each accumulator bank), and rows
R66 to R72 from a reading of the plan for release 3.1 (the completion
handshake, its bound and the clocked reset views), and row R73 from the
abutted pair's miss in release 3.1's `scu_acc192`.
Each row gives the failing case, its severity, the fix now in the plan or the
reason for none, and the test or run that covers it. The status is the result of
the named runs at the commit of the last whole sign-off run in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 24 6

   * - row
     - failing case
     - severity
     - fix or reason for none
     - test or run
     - status
   * - R1
     - After reset no tile is in flight, so the unit clock gates stay closed
       and the synchronous resets behind them never act. `res_valid` and the
       scatter queue's valid bits start at X or at random, and stray writes
       reach the accumulators.
     - serious
     - The reset forces the gates open. The minimum reset length covers the
       synchronizer, the gate and the edges that follow (the plan, Resets).
     - Four-state reset check of the RTL and the routed netlist (`make
       reset-x`). The bench from random start states in the gate-level runs of
       sign-off.
     - passed
   * - R2
     - A done toggle crossing to the fabric misfires when one domain is reset
       alone. A core reset returns the toggle to 0 and the fabric sees an
       event, a fabric reset leaves a stale 1 that fires after the release,
       and a core reset one cycle after a completion loses it.
     - serious
     - `IRQ_STATUS` and `IRQ_ENABLE` move to the fabric domain. A completion
       crosses as a four-phase request held until acknowledged. A side in
       reset has its partner's synchronizer output ignored and its half
       returned to idle.
     - Testbench: each reset alone in each cycle of a completion handshake,
       with one completion per finished header, none for an abandoned tile and
       no spurious `irq_done`.
     - passed
   * - R3
     - A dropped, truncated or empty tile never completes, so a host that waits
       for 32 completions hangs. A dropped layer-first tile leaves the old
       weights in place, and the rest of the layer runs on them without an
       error.
     - serious
     - Each header gets one completion with its cause. A header during a load
       ends that tile as malformed. An empty tile completes at its end beat.
       The weights stay invalid after a dropped layer-first tile until one
       loads.
     - Testbench: header during compute, header during load, empty tile,
       dropped layer-first tile followed by tiles of the same layer, header
       during the zeroing.
     - passed
   * - R4
     - A pair whose output voxel is at or above N is added into a row that the
       drain never clears, and the next valid tile comes out wrong.
     - serious
     - The loader checks both voxels of each pair against the header, and such
       a tile is malformed.
     - Testbench: an out-of-range pair followed by a valid tile checked
       bit-exact against the model.
     - passed
   * - R5
     - A pair interval of 32.0 cannot hold over a whole tile. A full tile at 32
       channels took about 17,900 cycles for 384 slots of a slice, or 46.6
       cycles a slot.
     - serious
     - The figure is the slot interval of a slice during compute, padded and
       empty slots counted. The next tile loads during the drain, and two
       requantizer multipliers halve the drain. The tile period is reported
       beside the figure.
     - Workload run printing `pair_interval_cycles` and the tile period,
       held to 32.0 by the specification's limit.
     - passed
   * - R6
     - The platform's SRAM models OR each write into the old word and start
       at X. The zeroing leaves X, and a second update of one row gives 5 OR 8
       = 13.
     - serious
     - The project's SRAM models replace the word on a write and return
       the old word on a read during a write. They serve all simulations.
       Read registers load only after a read.
     - Testbench: four updates of one row in one group, and two tiles back to
       back. Netlist simulations use the same models.
     - passed
   * - R7
     - `SCALE` and `SHIFT` written between two tiles of one layer apply from
       the next header, so the rest of the layer is requantized with the next
       layer's values.
     - serious
     - Layer settings go to pending copies that apply from the next
       layer-first tile (refined in R15).
     - Testbench: settings written during a middle tile of a layer, with that
       layer's results unchanged and the next layer using the new values.
     - passed
   * - R8
     - `IRQ_STATUS` had a copy in each domain, and a clear written during the
       next tile waited for a header, so `irq_done` stayed high and a
       completion was lost.
     - moderate
     - Covered by R2. A write of 1 clears the bit at once, and a completion in
       the same cycle wins.
     - Testbench: clear during the next tile, and clear in the same cycle as a
       completion of the same cause.
     - passed
   * - R9
     - The last pair beat of a tile whose pair total is not a multiple of three
       has unused lanes, which the count check counted, so most tiles were
       rejected.
     - moderate
     - Each lane carries a valid bit.
     - Testbench: tiles with totals of 1 and 2 modulo 3.
     - passed
   * - R10
     - Each macro column stacked an accumulator, four 256x64 SRAMs and the
       chain channel, 264 um before halos, in a 260 um outline that also needs
       a south band.
     - serious
     - The accumulators move to the north centre between the columns. A
       column is four SRAMs and the channel, 190 um with halos (the plan,
       Floorplan).
     - First floorplan at the synthesized size, with utilization measured
       against 54% and the layout picture committed.
     - passed
   * - R11
     - Across the seam each copy's whole insertion delay is derated apart, so
       hold from a neighbour's east register to our west register has about
       0 ps of slack at FF with no skew, and less with skew. A block check with
       a 330 ps minimum input delay would not show it.
     - serious
     - The minimum port delays are 0 in the specification's limits. Port
       registers are clocked within about 10 ps of the mean, and each `cin`
       path gets about 50 ps at FF ahead of its register.
     - `make pair-timing`: flat timing of two abutted copies at SS and FF with
       setup and hold on every chain path, against the same pair timed from the
       Liberty views, within 10 ps.
     - passed
   * - R12
     - With 350 ps of insertion delay at the north edge the 425 ps output
       budget of the results left no slack.
     - moderate
     - Partly no fault, because port budgets count from the mean clock arrival
       and only the 5% derate of the insertion, about 18 ps, remains. The
       result registers stand at the `res_*` pins.
     - Sign-off slack and clock checks on the `res_*` paths at SS.
     - passed
   * - R13
     - Clocking the SRAMs about 40 ps early for their 50 ps hold uses half of
       the 80 ps skew if skew counts all sinks.
     - moderate
     - Skew counts all sinks, SRAM clock pins included. The first tree decides
       between an early SRAM clock and hold buffers.
     - Skew and insertion report over all sinks, and hold at FF.
     - passed
   * - R14
     - At 8 channels the scatter unit needs exactly the eight cycles between
       retirements for four results to one bank, not fewer as the plan said.
     - moderate
     - Wording fixed. The scatter queue holds eight results.
     - Testbench assertion that the queue does not overflow, with an 8-channel
       case that sends all four slots to one bank.
     - passed
   * - R15
     - The host writes `SCALE` for layer L+2 while the first tile of layer L+1
       is still computing. The requantizer took the pending copy at that
       tile's drain, so the tile was requantized with the values of L+2.
     - serious
     - Each accepted layer-first header takes the pending copies, with
       `PAD_LIMIT`, into a layer copy. The requantizer loads its active copy
       from the layer copy when each tile's drain starts (the plan, Layer
       configuration).
     - Bench run `config_scatter`: layer 3's `SHIFT` and `SCALE` written while
       layer 2's first tile computes, every tile checked bit-exact.
     - passed
   * - R16
     - A header arrives after a tile's end beat while the tile waits for a
       drain that `res_ready` holds. It was neither a header during load nor
       during compute, so it started a load that overwrote the waiting tile's
       features and pairs.
     - serious
     - A header between a tile's end beat and the end of that tile's compute
       is dropped, and its completion follows at once. Beats after a dropped
       header are ignored.
     - Bench run `errors`: a header while a loaded tile waits with `res_ready`
       held low is dropped, and the waiting tile is checked bit-exact. A second
       tile's header is sent at every cycle from 120 cycles before to 20 after
       the first tile's first result, a window that holds the cycle in which
       its compute finishes. Each header gets one completion of the right
       cause, both tiles are bit-exact, and the outcome switches once from
       dropped to accepted (last drop 19 cycles before the first result). The
       ports do not show which cycle is the compute-finish cycle.
     - passed
   * - R17
     - Two completions come close together, such as a dropped header in the
       cycle in which a tile's last result is accepted, or several during a
       handshake round trip of about 20 core cycles or during a fabric reset.
       One request line could carry only one of them, and the others were lost.
     - serious
     - The core keeps an 8-bit pending counter for each cause, starts one
       handshake for each completion and counts down on the acknowledge. The
       source rules bound the count at 180 headers in a 10 us fabric reset
       at 869 ps (166 at 943 ps).
     - Bench run `close_completions`: a done and a malformed completion swept
       from -6 to +6 cycles apart, and a dropped header 1 to 25 cycles after a
       done, each counted once. Bench run `reset_completion`: completions
       across fabric resets. Bench run `reset_stream` at 869 ps: a header
       every 64 cycles through a fabric reset of 9,997.5 ns with two tiles in
       flight leaves 182 completions held (180 dropped, 2 done) against 255,
       and every header gets exactly one completion after the release.
     - passed
   * - R18
     - A western neighbour's core reset drops `cout_valid` for some cycles and
       beats are lost. With weight or feature beats missing the tile was still
       computed, on stale weights or shifted rows, without an error.
     - serious
     - At the end beat the kept weight words must equal 27 x C in a
       layer-first tile and the feature beats must equal R, or the tile is
       malformed.
     - Bench run `errors`: a layer-first tile with weight words missing and a
       tile with a feature beat missing, each malformed, followed by valid
       tiles.
     - passed
   * - R19
     - The host starts an access in the first `hclk` cycle after `hresetn`
       rises. The slave's synchronized reset still holds for two edges, so the
       address phase was not captured and a write was lost.
     - serious
     - The address-phase capture registers take their synchronous reset
       directly from `hresetn`, which AHB-Lite releases on an `hclk` edge. The
       data phase waits with `ahb_readyout` low until the synchronized reset
       ends.
     - Bench reset runs: an access in the first cycle after each release of
       `hresetn` and of `rst_n`.
     - passed
   * - R20
     - The drop analysis put bumps on a 51.84 um grid, which is not a divisor
       of the 138.24 um array pitch. Along a row of eight copies the grid
       falls at three phases, and only the first copy's was analysed. Its VSS
       pads also overlapped the VDD pads, 8.64 um apart for 16 um pads.
     - moderate
     - The integration notes require a bump grid of 46.08 by 51.84 um for
       each rail, VSS half a pitch from VDD both ways, which repeats at the
       array pitch in both directions, and give the drop budget between the
       macro and the accelerator.
     - Sign-off IR check on that grid (run record "Static drop on a bump grid
       that repeats at the array pitch"): VDD 2.17%, VSS 1.89%.
     - passed
   * - R21
     - The integration notes allowed 100 ps of skew between neighbours'
       `clk` pins, but the pair run timed only equal arrival. A late east
       copy takes its lateness from the 112 ps of chain hold slack at FF.
     - moderate
     - The pair run times the east copy's clock 100 ps early and late as
       well, and the notes state the allowance that it supports.
     - `make pair-timing` (run record "Clock skew between abutted copies"):
       hold at FF +12.0 ps at 100 ps late, setup at SS +356.3 ps at 100 ps
       early, views within 0.4 ps of flat.
     - passed
   * - R22
     - The idle power target rests on the SRAM enables and the unit clock
       gates, but the specification did not say when they may be active. A
       drain end stuck off in the scatter and requantizer gates' enable, or a
       weight bank enabled when no read is needed, passed every bench run.
     - moderate
     - The interface specification states, for each SRAM and each unit gate,
       the edges at which it may be active, the accesses of each tile and
       the idle state.
     - Every bench run checks the SRAM models' enables and clock edges
       against that section, in the idle state and for every tile.
     - passed
   * - R23
     - The core period stood in several places: the Makefile gave the
       bench and the power runs 943 ps, both SDCs bounded the reset and the
       crossings by a written 943, and the power report printed 1.06 GHz as
       the signed-off frequency. A new grade would have left some of them
       behind, and the power report stops when its workload clock is more
       than 1% from the constraints'.
     - moderate
     - design.json holds the period. Both SDCs read it there (the hand-off
       copies carry it on their first line), and so do the Makefile, the
       reset check and the pair run. The power report prints the
       constrained frequency.
     - `make signoff` at 869 ps: the power report gives `clk` at 1150.7 MHz
       constrained and in both windows, and `make idle-power` reads
       `clk 0.869 ns`.
     - passed
   * - R24
     - At 1.15 GHz the drop outgrows the macro's share of 2.2%: sign-off
       gives 2.25% on VDD, and 2.44% with the SRAM power scaled to the
       clock.
     - moderate
     - From release 1.1 the macro keeps 2.5% and the accelerator 0.5%, as
       the integration notes state, because the bump grid is fixed by the
       array pitch. `make drop-estimate` holds the scaled bound to the
       macro's share.
     - Sign-off IR check and `make drop-estimate`: VDD 2.25% (2.44%
       scaled), VSS 1.96% (2.12%), share 2.5%.
     - passed
   * - R25
     - Hold between neighbours with the east `clk` 100 ps late rested on
       both copies' chain paths, and the block alone did not see it, since
       `cout_*` had a minimum output delay of 0. A shorter `cout_*` path
       would have broken the seam unseen.
     - moderate
     - `cout_*` carries a minimum output delay of -100 ps, so each copy
       holds the late neighbour's 100 ps on its own side, and the layout
       repairs it. The east port registers stay at the west end of the
       channel (the plan, Timing budget).
     - Sign-off hold on `cout_*` at FF; `make pair-timing`: hold at FF
       +71.5 ps at 100 ps late, setup at SS +69.4 ps at 100 ps early, views
       within 0.7 ps of flat.
     - passed
   * - R26
     - The sign-off files, the views, the power report, the hand-off folder
       and the project's checks read the routed database of the base
       variant, so an ECO's result would not be what is signed off and
       handed over.
     - serious
     - The ECO stage writes the variant `eco`. The sign-off configuration,
       the views, the pictures, the power report and the routed checks read
       it, and `[frozen]` names the routed base database, which stays as it
       is.
     - Sign-off frozen check against the base database (ports, pins, pin
       order, outline, clock tree, logic); `make signoff`.
     - passed
   * - R27
     - Figures at 943 ps stayed in the documents: the plan's timing budget
       and port shares, the seam's share, the handshake's cycles and the
       headers of a fabric reset, the interface specification's clock row
       and the pair table of the integration notes.
     - minor
     - Each is given again from a run at 869 ps: budget 806, 768 and 691
       ps, inside shares 493, 493 and 398 ps, the seam's 660 of 806 ps, 23
       cycles a handshake, 180 headers and 182 completions in a 10 us
       fabric reset, and the pair table from `make pair-timing`.
     - Bench reset stream run at 869 ps (180 headers, 182 held);
       `make pair-timing`; `make stage-report`.
     - passed
   * - R28
     - Spare flip-flops taken by type and distance alone sit on the branch
       of the unit around them. In the requantizer region the lanes
       (`u_gate_requant`) sit beside the sequencer's layer copies
       (`u_register_gate`). A layer copy of `RELU` on the requantizer's
       branch misses the layer-first header's edge while the macro is idle,
       and a drain copy on the register block's branch misses the first
       drain edge when no beat or access falls on it. A metal change cannot
       move a clock pin afterwards.
     - serious
     - Each spare flop takes a named gated clock, listed by the spare
       report: 5 on `u_gate_requant` and 5 on `u_register_gate` in the
       requantizer region. The planner gives each new register the nearest
       free spare on the gated clock of its register in the patched
       netlist, and stops when there is none.
     - Patched bench `relu_cases` (`RELU` written while idle, then a quiet
       layer-first tile) and `relu_reset` (drains whose first edge carries
       no beat and no access); equivalence of the ECO's netlist, which
       compares each register's clock.
     - passed
   * - R29
     - The clamp was budgeted as one gate, 20 to 40 ps. Each bit needs the
       sign and the drain's `RELU`, so it is two gate levels with a fanout
       of eight on the sign, about 40 to 60 ps at SS, against 27 ps of setup
       slack at sign-off and a 20 ps ECO margin.
     - moderate
     - The clamp sits between each lane's output register and the row
       assembly. `make clamp-margin` holds every row register's path from
       the lane registers on the base to 60 ps plus the 20 ps margin.
     - `make clamp-margin` on the base: 199.2 ps on the worst of 384 ends;
       the ECO's change record: worst setup at SS over the 390 ends of the
       change 33.00 ps before and 32.83 ps after, hold at FF 44.42 ps.
     - passed
   * - R30
     - About 600 spare cells on a grid could not also hold twice the
       clamp's gates near the result registers: on `res_data` the clamp is
       54 gates, so 108 near one place.
     - moderate
     - The clamp is on the two lanes (18 gates). The requantizer region
       holds 40 two-input gates that can form it, and the register
       read-back and the revision constant get islands of their own.
     - `make spare-report` on the base: counts by type, place and gated
       clock.
     - passed
   * - R31
     - Release 1.1 has no spare cells, so the base of release 1.2 is a new
       placement, tree and routing of the same RTL, and a `[frozen]` check
       with base layers against release 1.1 would fail on 608 added cells
       and nearly every moved one.
     - moderate
     - The base of release 1.2 is signed off and kept buildable on its own
       (`signoff/scu.toml`), and the documents say that the change is
       metal-only against that base.
     - Sign-off of the base by `signoff/scu.toml`; `[frozen]` with base
       layers of the ECO against the base's signed-off DEF in
       `signoff/scu_relu.toml`.
     - passed
   * - R32
     - The ECO's equivalence check compares a netlist whose cones come from
       the base's synthesis with a new synthesis of the patched copy. The
       proof of the RTL already leaves 677 multiplier points undecided, and
       in the equivalence check an undecided point fails, so a patch that
       changes how any multiplier maps fails it.
     - serious
     - The patched copy is synthesized with the base's script and settings,
       and the change stays out of the lane module.
     - Trial of sign-off's equivalence check between the base's netlist and
       the patched synthesis: 387 registers differ, exactly those of the
       change, the 3 new ones have no partner, and no point is undecided;
       the ECO's equivalence check in its sign-off.
     - passed
   * - R33
     - The plan's utilization step (600 cells from 59.2% to about 60%)
       implies 0.46 um2 a cell, while the mix averages about 0.12 um2.
     - moderate
     - Count and area of the spare cells are derived from the library's
       cell areas, per place and in all: 608 cells, 70.5 um2, 0.2 points of
       the core.
     - `make spare-report`; `make cell-mix`.
     - passed
   * - R34
     - The plan put each new gate below its unit's gate as one more level in
       the 35 ps between release 1.3's insertion (315.1 ps) and the 350 ps
       limit. An ICGx1 takes 28 to 42 ps into one buffer at SS and reaches
       its 46 fF limit long before the 90 fF of the 201 clock pins of a
       slice. It needs a tree below it, which gives about 390 ps balanced,
       or about 105 ps of skew unbalanced.
     - serious
     - The new gates stand at the first branch on the root clock beside the
       unit gates, enabled by the unit's enable and the load condition, so
       no level is added. The tree is built of SLVT `BUFx8` and `BUFx12`
       (Release 1.4, Clock tree).
     - `make clock-report` on the 1.4 layout: insertion and skew over all
       11,402 sinks with the gates' registers, each gate's buffers above and
       below it.
     - passed
   * - R35
     - With the write-slot registers of the scatter unit loaded only on a
       grant, the add stage misses the update that `issue_valid` announces
       when the next write slot has no candidate. The previous update is
       then written into the next row.
     - serious
     - Issue stage on `write_slot & |candidate`, add stage on `write_slot &
       issue_valid`. A copy with the add stage on the grant failed 11 of the
       12 runs of the held bench.
     - The chan, scatter and workload runs of the held bench, which compare
       each `res_data` with the model, and `make seeds`, 480 of 480 in both
       simulators.
     - passed
   * - R36
     - A gate enabled by the load condition alone stays closed through a
       reset. A synchronous reset behind it (`window_valid`, `issue_valid`,
       `add_valid`, `forward`) then never acts, and the next tile issues
       stale reads.
     - serious
     - Each new gate is open while `rst` is asserted. The registers with a
       synchronous reset stay on their unit's clock, which leaves none of
       them among the 3,596 registers behind a bank gate. A copy without the
       `rst` term on the queue and add gates passed all 12 runs.
     - The reset runs of the held bench with their SRAM activity counts, and
       the four-state reset simulation on RTL and netlist.
     - passed
   * - R37
     - The pre-step of the tree moves each first-branch gate to the centre of
       its sinks and counts a gate below it as one sink. 3,600 registers
       would then drop out of the centre of their unit gate.
     - minor
     - No gate stands below another. The pre-step moves each gate to the
       centre of all sinks, counting each register behind a gate once, and
       the builder then places each gate at the centre of the registers
       behind it.
     - Clock report of the 1.4 layout: each gate's distance from the centre
       of its registers.
     - passed
   * - R38
     - The power figure of sign-off spans the whole workload run (four
       computes in 64,985 cycles), and the window of the report spans three
       in 43,957. 10% in the window is therefore about 9% of the sign-off
       figure.
     - minor
     - The window target stays 20.0 mW. Sign-off's goal on `power_mw -
       macro_power_mw` is 92% of release 1.3's 19.908 mW.
     - Sign-off goals and the power report of the 1.4 layout.
     - passed
   * - R39
     - Spare flops take the clock of most of their nearest registers, which
       in the slice and scatter regions would be that of a bank gate. A
       later change on a unit clock would then find no spare there.
     - minor
     - Registers behind a bank gate vote for their unit gate's clock, and no
       spare flop takes a bank gate's clock.
     - `make spare-report` on the 1.4 layout: the spare flops' clocks by
       region, and a rule that fails on a spare flop behind a bank gate.
     - passed
   * - R40
     - A gate enable held open changes power alone, and such mutants can
       survive the held bench. The bars leave two more of 30 and five more
       of 20.
     - minor
     - A new survivor is listed with its reason. Its better test waits until
       the bench is released from the lock.
     - Sign-off mutants on RTL 1.4: 28 of 30 and 19 of 20, as in release
       1.3. One survivor is new, a stuck bit in the second entry of a
       slice's result queue, which the workload does not fill (README).
     - passed
   * - R41
     - Without the feedback multiplexer, `accumulator` to `result_values` is
       a bare register-to-register path, so any lateness of the group's
       clock needs hold buffers on 768 bits.
     - minor
     - The group gate is balanced with its unit gate at the first branch,
       and the hold buffers are sorted by the paths they serve.
     - `make hold-report` on the 1.4 layout: 1,577 hold buffers against
       4,894 in release 1.3. 23 of the 420 functional ones stand in front of
       the 768 `result_values` bits.
     - passed
   * - R42
     - The plan measured the gap between the accumulators from macro edge to
       macro edge (19.9 um at 129.60 um). With each bank's 2 um halo the
       placeable gap is 16.0 um, and its 840 um2 of cells (scatter adders
       about 460, the row queue and result registers about 310) would fill
       61% of it, about 76% in the adders' half.
     - serious
     - The gap is given as its placeable width. The row queue and result
       registers join the lanes' region at the gap's mouth, and the gap
       keeps the adders alone.
     - `make region-report` and global routing of the 2.0 floorplan: the
       gap at 39.4% at synthesized size and 46.7% placed, no overflow;
       `res_*` ports at SS and FF (`make unit-slack`, sign-off): +113.4 ps
       at placement, met at sign-off.
     - passed
   * - R43
     - The plan gave the south band as shrinking from about 69 to 54 um,
       mixing outline and core, and offered to move the grouping unit into
       the centre, the densest region beside the slice stage.
     - serious
     - The band is given on the core (64.9 um, 47.6 um at 241.92 um). The
       lower outline takes its area from the band alone, and the grouping
       unit stays there.
     - `make region-report` on the 2.0 placement: band 35.0%, centre 48.4%
       at synthesized size; placed setup of the slices at SS (`make
       unit-slack`): +34.2 ps at placement, +10.7 ps at global routing.
     - passed
   * - R44
     - The plan moved the floorplan check's 54% target to an unstated
       figure. No outline at or below 90% can start at 54%.
     - serious
     - The starting figure is 60.9% at 129.60 x 241.92 um, a departure
       from the requirements' 54% listed in the README with its reason.
     - `make check-floorplan` on the 2.0 floorplan: 60.9% within a point;
       the README's targets table.
     - passed
   * - R45
     - The locked die-area limit of 35,832 um2 is a ceiling and does not
       hold the new outline.
     - minor
     - A goal on `die_area_um2` at most 31,353 um2 in the sign-off
       configuration.
     - Sign-off goals on the 2.0 layout: 31,353 um2.
     - passed
   * - R46
     - Fifteen pads per rail in a smaller copy raise the accelerator's bump
       density by 14.3%, and the pads of the two rails come to 32.4 um.
     - minor
     - The integration notes give the pitches, the pad distance and the
       density rise.
     - `flow/bump_sources.py` on the new outline (every pad inside and over
       two straps of its rail); sign-off's drop, 2.15% and 2.02%.
     - passed
   * - R47
     - A height of 248.67 um (921 rows) is not a multiple of 8.64 um, so
       tracks and straps would not line up from row to row of the array.
     - minor
     - 129.60 x 241.92 um, 15 and 28 pitches.
     - `make check-floorplan` (outline on the 8.64 um grid in both
       directions); `make lef-pins`, 73 of 73.
     - passed
   * - R48
     - Sign-off's bench may not reach inside the design and sees clocks only
       through the SRAM models, so it can judge 2 of the 28 gates. One bench
       serves the RTL and both netlists, so a name that a netlist lacks
       would stop that build. A result gate held open changes no port, SRAM
       access or result.
     - serious
     - `make gate-check`, beside the bench, compares every gate cell's
       passed edges with the interface specification's gate tables, which
       now hold the 18 bank gates as offsets from the result edge and the
       accumulator accesses. It runs on the RTL in CI and on the
       synthesized and final netlists in `make signoff`.
     - `make gate-check` on the RTL and both netlists: 28 gates, 12 runs;
       `make gate-check-fail`, 9 of 9 bad inputs caught.
     - passed
   * - R49
     - The faults first planned could not fail the bench. No register behind
       a bank gate has a reset, and a gate held open reloads the same value.
     - serious
     - Three `[[fault]]` entries whose command is the gate check: the
       slices' result gates held open, `u_engine.u_gate_group` held open,
       and the result gates without their reset term.
     - Sign-off's faults check on the release build; the bench passes on
       each patched copy.
     - passed
   * - R50
     - The plan named the weight bank's address mutant as a survivor. It
       survived on releases 1.0 to 1.3 only.
     - moderate
     - The survivors are taken from release 2.0's mutant table: `u_pair1`'s
       read register bit 44, the gather's idle test before `last_block`,
       and slice 1's entry-1 voxel bit 2.
     - Sign-off's mutants on the new bench against release 2.0's table.
     - passed
   * - R51
     - The proofs were out of reach as worded. `queue_count` below 2 is
       false for the scatter unit alone, the SRAM models call a package
       that the formal tools cannot read, and the entry-1 proof had no
       undecided outcome.
     - moderate
     - Four safety properties on cuts, by PDR outside CI, each with a broken
       variant that must fail. Entry 1 in two steps. A time-out or an
       unknown result fails the target as undecided.
     - `make proofs`, 4 passed; `make proofs-fail`, 4 of 4 broken variants
       fail (run record "Proofs of the surviving mutants").
     - passed
   * - R52
     - The bench already has twelve runs, and CI had 127 s of its 20 minutes
       left at release 2.0.
     - moderate
     - The activity run holds the chain between beats within its own run.
       No run is added, and each run's time is given before and after.
     - Sign-off's bench time; CI on a clean clone with its time (run record
       "Release 2.1").
     - passed
   * - R53
     - With no mutant every run must pass, so a case that fails on the
       frozen RTL cannot stay in the bench as a listed miss.
     - moderate
     - Such a case runs as a project check outside the bench's runs, with
       its own row in `signoff/pending`. None failed on the frozen RTL.
     - `signoff run --release` on the release build: nothing pending.
     - passed
   * - R54
     - The clock gate check counted edges on the CLK pin of the gate it is
       bound to. A result gate below `u_engine.u_gate_slice` would stop run
       1 with "counts N clk edges, the ports M", and the three faults would
       print that line instead of their own.
     - serious
     - Every gate's edges are numbered on the core `clk`, a gated clock must
       rise only on a `clk` edge, and two bad inputs put a bank gate below
       the scatter gate (held open, and through an inverter).
     - `make gate-check` (24 gates, 12 runs, also on the nested RTL),
       `make gate-check-fail` (11 of 11), both netlist checks and sign-off's
       faults (3 of 3) on the release build.
     - passed
   * - R55
     - The clock report walked up from each gate through pin `A` and would
       stop with a Tcl error at a unit gate, in `make cts` and in `make
       signoff`.
     - serious
     - The walk passes through a gate's `CLK` pin, gives each gate's level
       and the gate above, and times the nested gates' enable at their own
       `CLK`. A gate whose walk stops fails with its own line.
     - `make clock-report` at the tree stage of the root tree and of two
       nested trees (24 gate lines each, 14 at level 2 on the nested ones);
       `make clock-report-fail`; the routed clock report of the release
       build.
     - passed
   * - R56
     - The floorplan check held the starting utilization within one point
       of 60.9%, and the single entry starts at 59.8%.
     - moderate
     - The figure is derived again from the new synthesis (6,954 um2 of
       cells, 11,204 um2 of macros, core 30,382 um2) and the check holds
       59.8%.
     - `make check-floorplan` in CI; on the old figure it failed with
       "FAIL utilization: 59.8% ... 60.9% +- 1 asked".
     - passed
   * - R57
     - The nested tree's buffers below the unit gates run at full rate while
       a tile computes and could cost more than the root saves.
     - moderate
     - The nested tree is taken only if its workload figure at TT is at or
       below the root tree's on the same placement. It was 0.107 mW above
       it (idle 0.151 mW below), and two more nested designs failed at the
       tree stage, so the bank gates stay on the root clock.
     - Both trees routed on the single-entry placement with the power
       report and `make clock-power` in both windows (run record
       "Release 2.2").
     - passed
   * - R58
     - The tree's pre-step would leave nested gates where placement put
       them and count each as one sink.
     - minor
     - The pre-step counts the registers behind nested gates in the centre
       and puts each nested gate beside its unit gate. The tree builder then
       places the gates again, so the arrangement survives only when held
       (`SCU_CTS_HOLD_GATES`). Release 2.0's trial left the nested gates
       where placement put them.
     - `make clock-report` at the tree stage: the trial's arrangement 309.1
       ps and 38.6 ps skew on this placement (release 2.0's placement:
       321.4 and 38.1 ps), beside the unit gates 302.4 and 27.8 ps, held
       there 328.0 and 36.5 ps.
     - passed
   * - R59
     - The bench instantiates `scu`, so the derivative's top and flow design
       are `scu`, and its LEF macro, Liberty library and cell, GDS top
       structure and netlist module would carry release 2.2's cell name
       with another size. An accelerator that reads both LEFs or merges
       both GDS files keeps one `scu`.
     - serious
     - The derivative's hand-off views carry the cell name `scu_acc192`,
       written by `flow/rename_cell.py`, and `make rename-check` shows that
       each differs from the built view only in that name. The integration
       notes name the cell.
     - `make rename-check` in `make handoff` of the derivative;
       `make rename-check-fail` catches 10 of 10 bad copies.
     - passed
   * - R60
     - Side by side, 129 pins of the outer 256x128 face the inner macro
       with no access, and the gap over the banks' upper 42 um is 7.55 um
       placeable.
     - serious
     - The stacked arrangement first, with the chain channel one slot
       south: each bank's 256x64 two halos under its 256x128, both facing
       the gap, 14 by 28 pitches. It closed, so side by side was not tried.
     - Placement and global route of the stacked outline (run record
       "Floorplan of scu_acc192"): no overflow, accumulate loop +30.6 ps at
       global route; the release layout's sign-off.
     - passed
   * - R61
     - Twelve SRAMs count about 74.1 mW in sign-off where the plan had
       0.6 mW less than release 2.2, and the drop estimate scales to 2.48 to
       2.60% against the 2.5% share.
     - serious
     - The drop is computed on the candidate outline. Release 2.2's bump
       grid of three pads per rail along a row cannot sit over two straps
       of its rail at 120.96 um, and two pads along failed (2.97% on VSS),
       so the derivative's M9 straps repeat every 8.064 um and its bump
       grid is 3 by 5 pads per rail at 40.32 by 48.38 um.
     - Sign-off's drop and `make drop-estimate` on both grids (run record
       "Floorplan of scu_acc192") and on the release layout.
     - passed
   * - R62
     - The planned demonstration, `u_macro_high`'s chip enable cut, leaves
       columns 4 and 5 stale, so the bench fails whether or not the package
       compares the two macros.
     - serious
     - The derivative's memory-activity package fails a run with its own
       line when a bank's two macros differ in an enable, a write or a
       clock edge. `u_macro_high`'s chip enable held high, which leaves
       every result right, is a `[[fault]]` of `signoff/scu_acc192.toml`.
     - Sign-off's faults on the derivative; `make bank-compare-fail` shows
       the patch caught with the comparison and passing without it.
     - passed
   * - R63
     - The derivative's bench, synthesis, placement, equivalence and early
       sign-off would not fit beside release 2.2's CI, and dropping its
       flow from CI would leave the new wrapper and constraints
       unsynthesized in CI.
     - serious
     - CI keeps lock, design, bench with mutants and coverage, synthesis,
       its equivalence check, placement, the floorplan check and the early
       sign-off for both levels, in four lanes side by side, and holds
       release 2.2's synthesized netlist byte for byte to release 2.2's.
       Three lanes without release 2.2's mutants, coverage and placement
       took 722 s, which left room for them.
     - CI on a clean clone with its time (run record "Release 3.0").
     - passed
   * - R64
     - Two builds of one commit differ in the SPEF header and the GDS
       dates, so "every view byte for byte" cannot hold.
     - moderate
     - `make base-compare` holds the netlist, routed DEF and LEF byte for
       byte to release 2.2's release build, the SPEF past its header, the
       GDS apart from its record dates and the Liberty within 1% or 0.5 ps.
     - `make base-compare` in `make signoff`; `make base-compare-fail`
       catches 6 of 6 changed copies and passes the 3 allowed changes.
     - passed
   * - R65
     - The derivative cannot include the base's shared sign-off file, whose
       SRAM models name the locked package and whose power sources lie
       outside a smaller die, and included files cannot override each
       other.
     - moderate
     - The SRAM models and power sources move into one sign-off file for
       each level (`signoff/scu_sram.toml`, `signoff/scu_acc192_sram.toml`),
       beside the shared `signoff/scu_common.toml`.
     - Sign-off on both levels; release 2.2's sign-off gives its figures.
     - passed
   * - R66
     - A core reset falls 1 ns before the `hclk` edge on which the fabric
       counts a completion. The fabric's clocked view has not yet seen the
       reset, and the core clears the handshake's counts on its next `clk`
       edge, so `COMPLETIONS` can take a mix of old and new bits.
     - moderate
     - The counts have no reset and load only when a handshake starts. The
       interface specification lets the fabric count them on its first two
       `hclk` edges after the fall.
     - None by simulation, which cannot show a mixed sample. The twelve runs
       and `make reset-x` pass with the counts unreset.
     - open
   * - R67
     - A fabric reset falls just after the core has sampled an access
       request. The core writes two edges later, while the fabric's reset
       clears the held address and write data, so the write can land in
       another register (a `SCALE1` write landing in `GROUP`).
     - moderate
     - The held address, direction and write data have no reset and load
       only when an access starts, as the read data does on the core side.
     - None by simulation, as for R66. Run 8 (`reset_access`) resets the
       fabric in each cycle of an access and passes.
     - open
   * - R68
     - A core reset falls just after the fabric has sampled the core's
       acknowledge. The fabric ends the access with OKAY two edges later,
       where the specification promised ERROR.
     - moderate
     - The interface specification's row allows OKAY on the first two
       `hclk` edges after the fall.
     - Run 8 (`reset_access`), which resets the core in each cycle of an
       access.
     - passed
   * - R69
     - A drain's last result beat and an empty tile's end beat come on one
       edge, so the done counter must add two. The plan did not say so, nor
       where a completion counted on a start's edge goes.
     - moderate
     - The plan states both. The counter adds zero to two, and a completion
       on a start's edge stays for the next handshake.
     - No run places the two on one edge.
     - open
   * - R70
     - The fabric answers 5H after a release, not 4H, and a handshake held
       through a reset started at most 3H + T before the fall.
     - minor
     - The plan's interval is 10 us + 11H + 7T (10,033.6 ns), the bound stays
       183, and the clock ratio may reach 425 (400 allowed).
     - Run 10 (`reset_twice`).
     - passed
   * - R71
     - A completion counted 1.05 clk periods before a fabric reset can be
       counted again where the acknowledge's wire is slower than the
       reset's.
     - minor
     - The interface specification widens the window by 150 ps. On `scu`'s
       routed layout at TT the acknowledge reaches the core's synchronizer
       158 ps after its `hclk` edge and the reset 107 ps after the pin, 51 ps
       apart, about 1.5 times that at SS, and the flip-flops' setup window
       adds about 30 ps.
     - Run 9 (`reset_after_count`), at 1.25 ns.
     - passed
   * - R72
     - A reset that falls within a clock edge's window takes effect on the
       next edge, so the settle table's first two rows were one edge short.
     - minor
     - Three `clk` edges and two `hclk` edges. The worst row, four `hclk`
       edges, is unchanged.
     - Runs 7 to 9, which reset each domain for 20 ns.
     - passed
   * - R73
     - The chain's port budgets did not add up across the seam: each copy
       held its outputs and its inputs to 330 ps outside, so its outputs
       could spend 493 ps inside while the neighbour's inputs assumed 330.
       Only the pair run saw the seam, and its setup with the east copy
       100 ps early followed the hold repair's buffers on `cout_*`: release
       3.1's `scu_acc192` missed it by 51.9 ps at the chain gate.
     - serious
     - `cout_*` valid 430 ps after the mean clock arrival, `cin_*` taken
       530 ps after it, so that both copies' own port slacks and one
       uncertainty bound the seam's setup (the plan, Timing budget).
     - Sign-off's timing of each copy; `make pair-timing` on both levels;
       the new budgets fail sign-off's timing of release 3.1's
       `scu_acc192` layout (run record "Release 3.2").
     - passed
