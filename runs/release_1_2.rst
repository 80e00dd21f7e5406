Release 1.2: spare cells and the ReLU ECO
=========================================

Release 1.2 adds `RELU` (`SHIFT[8]`) as a change of metal alone. Its base is
a new layout of the frozen RTL with 608 spare cells, closed and signed off
like release 1.1, and the change is made on that base's spare cells.

Spare cells in the base
-----------------------

The islands are placed after a first placement, which is now timing-driven
because a plain one put the read data registers 15 to 50 um from where the
main placement took them. A trial layout with the islands (variant
``spare1``) against the same flow without them and against release 1.1's
base, worst setup slack in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 base
     - new flow, no spares
     - with spares
   * - placement
     - +22.73
     - +31.19
     - +29.99
   * - clock tree
     - +23.13
     - +18.21
     - +14.29
   * - global route
     - +11.30
     - not run
     - +13.39

Global routing had no overflow and 533,608 um of wire against 561,722. The
spare report passed and was seen to fail on a database without spares and
on a copy with an untied input, two flops moved to the raw clock, a
disconnected scan input, a resized gate and a dropped dont_touch. The chain
check now also walks clock inverters, which repair had once put on a scan
net.

The base
--------

``make floorplan place check-floorplan cts grt route final gds eco`` built
the base. The flow's final report gave +16.23 ps of setup and +13.29 ps of
hold, and the timing ECO stage took setup to +20.65 ps::

  [INFO FLW-0947] ECO: 15 slew and 0 capacitance violations before repair.
  [INFO FLW-0950] ECO: 1 cells added, 13 resized (10 in place on the same footprint), 0 moved, 9 nets to route again.
  [INFO FLW-0953] ECO: 0 slew and 0 capacitance violations after the route, scan_en free.

The first sign-off of the base failed two checks::

  fail slew/func/SS: 15 pins over; worst rebuffer5631/A 0.3609 ns (at most 0.32)
  fail wire_length_um: 4.1511e+05, recorded as 4.4109e+05 (within 8.82e+03)

The slew was on a branch of the scan enable tree, an INVx1 driving 14
loads. The functional constraints hold scan_en at 0, and the layout session
then propagates no slew on that net (36 ps there against 361 ps with
scan_en free), so the ECO stage never saw it. The stage now repairs slew and
capacitance with scan_en free and a 20% margin. The wire length is a new
layout's and was recorded again. The second sign-off passed::

  SIGNOFF PASS scu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +26.9 ps at SS, hold +35.6 ps at SS and +12.5 ps at FF, drop
2.26% on VDD and 1.96% on VSS, and 88.7 mW. ``make base-checks`` passed 8 of
8, ``make spare-report`` passed, and ``make clamp-margin`` gave::

  paths from 16 start to 384 end registers, 384 timed: worst slack 199.2 ps at u_engine.u_requant.fifo_data[87]$_DFFE_PP_/D, 80.0 ps needed
  PATH MARGIN PASS

The clamp margin was seen to fail with 920 ps asked for (384 ends short).

Trial equivalence
-----------------

Before the base was signed off, sign-off's equivalence check compared the
base's netlist with the synthesized patched copy (a scratch configuration
with the base's DEF)::

  fail registers: 387 of 11496 registers' next states differ from the synthesised netlist: u_ahb.ahb_rdata[8], u_ahb.ahb_rdata[9], u_ctrl.access_rdata[8], u_engine.u_requant.assembly[0], ...
  note: 3 registers of the synthesised netlist have no partner: u_ctrl.pending_relu, u_ctrl.relu, u_engine.u_requant.relu_active

The 387 are the 384 row registers behind the clamp and the three read data
bits, and no point was left undecided.

The functional ECO
------------------

The planner's first tries on a copy of release 1.1's netlist with stand-in
spares showed three faults, each fixed before the real run: random patterns
never read `INFO`, so the revision looked unchanged until solver patterns
were added; output ports were free variables in the solver but driven in
the simulation, so a wrong choice passed simulation and failed proof in
every round; and the clamp's own condition gate was moved onto its output,
a loop.

On the base the plan took 35 spares, 3 of them flops on their registers'
gated clocks, and one extra round after the solver refuted its first choice
for `ahb_rdata[8]`::

  proof: u_ahb.ahb_rdata[8] differs; its counterexample joins the patterns
  simulation: every register and output agrees over 4409 patterns
  scan: with scan_en at 1 every register shifts as in the base
  proof: 390 changed and new registers proved equal

The first ECO result failed two checks. The scan shift check found 30 wrong
bits in chain 5: an inverter behind a lane register fed both the row
assembly and the next flop's scan input, and the planner had moved it behind
the clamp. The planner now splits such a sink's loads and checks every
register's next state with scan_en at 1 against the base, which failed on
the old plan::

  ECO PLAN FAIL: the patch changes the scan shift of 1 registers: ['u_engine.u_requant.g_bank[1].u_lane.product[8]']

Sign-off's frozen check failed on M1 to M7, because its `layers` are the
layers held, not those freed. The configuration now holds the contacts, M8,
M9 and their vias. The change record of the ECO::

  cells added 0, removed 0, moved or resized 0
  spare cells used 35: AND2 2, AO22 3, INV 3, NOR2 12, OR2 11, XOR2 1, scan flop 3
  nets with changed pins 82, routed again 82, other nets whose wires the router moved 0
  layers touched (nets): M1 82, M2 82, M3 80, M4 71, M5 55, M6 33, M7 22
  special nets changed 0, pins changed 0
  worst setup at SS over 390 endpoints of the change: before 33.00 ps, after 32.84 ps
  worst hold at SS over 390 endpoints of the change: before 84.54 ps, after 84.68 ps
  worst hold at FF over 390 endpoints of the change: before 44.42 ps, after 44.42 ps

This is the ECO stage's first use on a released layout. It mended no
timing miss: none of the 390 ends of the change came near its margin, so no
spare buffer or stronger spare was needed. The record lists the hold at FF
of every one of the 390 ends, before and after. None of them lies on a chain
path, so the abutted pair's timing, which shifts the neighbour's clock by
100 ps, does not reach them, and its worst hold at FF at 100 ps late is
+67.7 ps on the chain ports.

The checks on the ECO's result then passed: ``make signoff-checks`` 8 of 8
(scan shift through all 9 chains, with the used spare flops, four-state
reset, idle 3.50% at TT, pair timing within 0.9 ps, 73 of 73 pins, SLVT
5.3%, clock report, drop estimate 2.45% and 2.12%), and ``make
lef-unchanged`` found the LEF equal to the base's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - base of 1.2
     - release 1.2
   * - setup at SS (sign-off)
     - +27.0 ps
     - +26.9 ps
     - +26.9 ps
   * - hold at SS / FF (sign-off)
     - +32.9 / +10.3 ps
     - +35.6 / +12.5 ps
     - +35.5 / +12.5 ps
   * - `clk` insertion and skew (clock report)
     - 318.6 / 38.9 ps
     - 309.7 / 26.7 ps
     - 309.8 / 26.7 ps
   * - placed cells
     - 62,671
     - 62,873
     - 62,873
   * - drop estimate VDD / VSS
     - 2.44 / 2.12%
     - 2.45 / 2.12%
     - 2.45 / 2.12%

Not run: the stricter window sample of the DRC deck beyond the 73 windows
that sign-off draws.

Release run
-----------

The release is commit e79ed17. From a fresh clone of it with an empty build
folder, ``make signoff`` took 57 minutes on 8 threads and rebuilt synthesis,
the base with its spare cells and timing ECO stage, the spare report and the
clamp margin, the patched copy and its synthesis, the plan and the
functional ECO, the views of both layouts and the hand-off folder of the
ECO's result::

  PATH MARGIN PASS
  proof: u_ahb.ahb_rdata[8] differs; its counterexample joins the patterns
  proof: 390 changed and new registers proved equal
  ECO PLAN PASS
  [INFO FLW-0970] Spare ECO: 121 pins moved, 35 spare cells used, 82 nets to route again.
  HANDOFF: 13 files, commit e79ed172c22c
  SIGNOFF PASS scu: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS scu_relu: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  8 passed, 0 failed           (base-checks)
  8 passed, 0 failed           (signoff-checks on the ECO's result)
  5 passed, 0 failed

The plan and the base's DEF were byte for byte those of the working build,
so the planner's search repeats. Each configuration's record check compared
its figures with runs/signoff.csv and found them within tolerance. The lock
check was not applicable, because the clone stands alone. The manifest names
the commit and a clean working tree::

  # commit        e79ed172c22cc1373c0eda0bbe8e6c50c3513791
  # working tree  clean
  scu.lef           51553  7b16c6c2...  abstract with the outline, signal pins, M9 supply straps and obstructions

On that build, ``signoff run signoff/scu_relu.toml --release`` and then
``signoff run signoff/scu.toml --release`` applied the release bars::

  PASS  goals        12 of 12 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS scu_relu: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS scu: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Nothing was pending. The patched RTL's mutants left the same three
survivors as the frozen RTL's, in the weight buffer, a pair memory's read
register and the gather unit.

CI (``.ci/run``, ``make ci``) passed on a clean clone of the same commit with
an empty HOME: 7 passed, 0 failed, in 12 minutes.
