Release 1.3
===========

Release 1.3 takes the ReLU of release 1.2 into the RTL and lays the macro out
again from synthesis with the flow of release 1.2's base. The function, the
register map and the abstract are release 1.2's.

RTL and bench
-------------

The four patches of release 1.2's change were applied to the sources in
commits of their own: RTL (0de7645, the new freeze), model and generator
(06750c1), cases (45bb4eb) and bench (af0e955). All applied without fuzz.

Seeds. Each entry of the bench's run list now carries `+seed=1` to
`+seed=12`, and `make sim` passes the seed in the bench's form. The first
`make seeds` at seeds 1 to 20 ran 480 runs in 3 minutes 45 seconds on 4
cores::

  all                                           240/240     216/240
  456 passed, 24 failed

All 24 failures were Verilator runs at seeds 5 and 14, every run failing
with the same line 1.738 ns in::

  activity: u_acc1 enabled at edge 2 of a core reset

The failure followed the simulator's random start state, not the bench's
seed: with `+verilator+seed+5 +seed=1` it failed, with `+verilator+seed+1
+seed=5` it passed, and every run from a zero start passed. Where the random
start had `rst_n` already low, the bench's assertion at time 0 was no edge,
the core's reset synchronizer kept its random state until the first `clk`
edge, and the accumulators' port registers cleared one edge late. The bench
now starts both reset pins high and asserts them 10 ps in (9c9f46a), and
`make seeds` passed::

  all                                           240/240     240/240
  480 passed, 0 failed

The regression was seen to fail on an unknown test, a run that hangs past
its time limit, a log cut short and a missing log.

The first access after a core reset. The interface specification now gives
the served edge (edge +2 of the `hclk` synchronizer, the third `hclk` edge
after the release, with one edge of uncertainty within 100 ps of an edge)
and the rule for an access held for the fabric's reset (ee2b3bd, 698a42e).
The `reset_access` run writes `SHIFT` with `RELU` and a shift of 1 to 3 on
each of the first five `hclk` edges after the release, after a core reset
alone and after both resets, with the release placed in one of five bands
of the `hclk` cycle, and reads it back. The write on the first served edge
must also take effect in a known tile. The answers expected, with the
release clear of both windows, 100 ps or less after the edge before it, or
100 ps or less before the first edge:

.. list-table::
   :header-rows: 1

   * - edge after the release
     - core reset alone
     - both resets
   * - 1
     - ERROR, ERROR, ERROR
     - held to edge 3: OKAY, OKAY, either
   * - 2
     - ERROR, either, ERROR
     - held to edge 3: OKAY, OKAY, either
   * - 3
     - OKAY, OKAY, either
     - OKAY, OKAY, either
   * - 4 and 5
     - OKAY
     - OKAY

Each seed checks 8 or 9 cases strictly and 1 or 2 as uncertain, and the run
fails with none checked strictly. On RTL copies with one synchronizer stage
more or one fewer, kept outside the repository, every seed from 1 to 8
failed in both simulators::

  core reset released 29 ps after an hclk edge, SHIFT write on edge 3: response ERROR, expected OKAY as decided on edge 3

The bench before the sweep passed on both copies. Writing the sweep also
showed that Verilator samples a fabric reset released by a plain
nonblocking assignment on the same `hclk` edge, while the project's
simulator samples it on the next. The bench now releases `hresetn` 20 ps
after its edge (9db3c13), and the existing check of the first access after a
fabric reset takes its edge from the reset driver.

Sign-off's bench, mutants and coverage on the new bench: 28 of 30 mutants
and 19 of 20 in control logic, 99.02% of lines and 99.22% of branches, the
same three survivors as release 1.2.

Layout
------

Synthesis gave 54,601 cells, as the patched copy of release 1.2 did. The
first placement failed the floorplan check::

  FAIL scan_enable_tree: scan_en reaches its pins through a buffer tree, 68 on one net, 64 at most

Setup repair after placement had rebuffered one branch of the scan enable
tree into 63 SE pins and 5 other loads. The placement hook now moves the
farther half of any branch of more than 64 loads to a new buffer at its
centre (a5c7006)::

  scan enable branch net5184: 68 loads, 34 moved to a new buffer
  PASS scan_enable_tree: scan_en reaches its pins through a buffer tree, 47 on one net, 64 at most

Worst setup slack at each stage, in ps, against a rebuild of release 1.2's
base from its commit on this machine (which reproduced its record exactly,
+20.65 ps after the ECO stage):

.. list-table::
   :header-rows: 1

   * - stage
     - base of release 1.2
     - release 1.3
   * - placement
     - +29.99
     - +44.46
   * - global route
     - +13.39
     - +11.46
   * - routed, flow's final report
     - +16.23
     - +13.84
   * - timing ECO stage
     - +20.65
     - +20.34
   * - sign-off, SS
     - +26.9
     - +23.8

Global routing ended with no overflow and 531,119 um of wire (533,608 on
release 1.2's base). The tree stage added 3,032 hold buffers (2,888). The
ECO stage found 10 slew misses with scan_en free and mended them::

  [INFO FLW-0950] ECO: 2 cells added, 9 resized (5 in place on the same footprint), 0 moved, 10 nets to route again.
  [INFO FLW-0951] ECO: 0 DRC violations, 0 antenna violations and 0 unrouted nets after routing.

The spare report passed with the plan of release 1.2 (608 cells, 5 flops on
each of the requantizer's two gated clocks and 40 two-input gates in the
requantizer region). With the clamp synthesized, the worst of the 384 row
registers behind it keeps 185.4 ps at SS (199.2 ps on release 1.2's base
without it)::

  paths from 16 start to 384 end registers, 384 timed: worst slack 185.4 ps at u_engine.u_requant.fifo_data[84]$_DFFE_PP_/D, 80.0 ps needed

Sign-off and checks
-------------------

The first sign-off of the layout passed every check but the record, where
the count of excepted endpoints had moved from 864 to 868 with the new
registers::

  fail excepted_endpoints: 868, recorded as 864 (within 0.02)

The record was written again from the sign-off of this layout with the final
bench (`--record`). The project's checks::

  PASS insertion_clk: 315.1 ps at the latest sink, 350 ps at most
  PASS skew_clk: 30.0 ps over 11402 sinks, 80 ps at most
  SCAN SHIFT PASS: 9 chains
  RESET X PASS
  IDLE POWER PASS: idle is 3.34% of full load, limit 15%
  PASS: pair timing, 876 chain paths at east clock offsets of -100, +0, +100 ps, slack positive and views within 10 ps of flat
  PASS: east and west pins, 73 pairs match in layer, offset and width within 1 nm and touch their edges
  PASS: cell mix, SLVT 4.5% of standard cells (at most 25%), utilization 59.0% (50 to 70%)
  VDD       2.257%   15.8 mV    2.449%   17.1 mV   2.50%   3.00%  u_wgt3.u_macro (129.0160, 236.2080)
  VSS       1.956%   13.7 mV    2.123%   14.9 mV   2.50%   3.00%  u_feat1.u_macro (9.2240, 235.8240)
  LEF RELEASE PASS: build/views/scu.lef matches checks/reference/scu_release_1_2.lef: 138.24 BY 259.2 um, 324 pins in order, 2 supply pins with 32 straps, 31 obstruction lines

The abstract was compared with the LEF that `make views` wrote from a fresh
clone of e79ed17, whose SHA-256 (7b16c6c2...) is the one recorded for
releases 1.0 and 1.2. `make lef-release` drops the comment line and compares
the units, the outline, every pin in order with its shapes, the supply
straps and the obstructions. It was seen to fail on a moved strap, two pins
swapped, a taller outline and a missing file.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS / hold at SS / hold at FF (sign-off)
     - +26.9 / +35.5 / +12.5 ps
     - +23.8 / +34.3 / +13.8 ps
   * - `clk` insertion and skew (clock report)
     - 309.8 / 26.7 ps
     - 315.1 / 30.0 ps
   * - placed cells, SLVT share
     - 62,873, 5.3%
     - 63,730, 4.5%
   * - idle against full load at TT
     - 3.50%
     - 3.34%
   * - drop estimate VDD / VSS
     - 2.45 / 2.12%
     - 2.45 / 2.12%
   * - pair: setup at 100 ps early, hold at FF at 100 ps late
     - +70.1 / +67.7 ps
     - +64.2 / +67.4 ps

Power by unit, TT, workload window (excerpt of the power report)::

  row                         cells  named  internal  switching   leakage     total    share
  clock tree                    373    373    1.6896     3.3857    0.0016    5.0769   22.82%
  u_engine.u_scatter          11117   2827    3.7649     0.2156    0.0027    3.9832   17.90%
  u_engine.u_gather            4249   1132    1.5732     0.2920    0.0029    1.8682    8.40%
  u_engine.u_wbuf              2429    298    0.8568     0.6910    0.0013    1.5491    6.96%
  u_engine.g_slice[0]          2961    512    1.0174     0.4052    0.0015    1.4241    6.40%
  u_engine.g_slice[2]          2773    512    0.9818     0.3695    0.0014    1.3527    6.08%
  u_engine.g_slice[1]          2703    512    0.9741     0.3364    0.0011    1.3117    5.90%
  u_engine.g_slice[3]          2630    512    0.9018     0.2786    0.0011    1.1816    5.31%
  repair buffers               3216   3216    0.1166     0.8351    0.0066    0.9583    4.31%
  ...
  standard cells              63730  20997   14.7064     7.4961    0.0439   22.2463  100.00%

The spare-cell ECO's scripts
----------------------------

The functional ECO's make file now takes the change by name. On the rebuild
of release 1.2's base, with release 1.2's `eco/relu`, `make change-synth
change-eco CHANGE=relu` repeated release 1.2's ECO exactly::

  proof: 390 changed and new registers proved equal
  [INFO FLW-0970] Spare ECO: 121 pins moved, 35 spare cells used, 82 nets to route again.
  worst setup at SS over 390 endpoints of the change: before 33.00 ps, after 32.84 ps

Not run: the DRC deck beyond the 73 windows that sign-off draws, and the
power report of the ECO's variant on release 1.2's base.

Release run
-----------

The release is commit 249001f. From a fresh clone of it with an empty build
folder, ``make signoff`` took 47 minutes on 8 threads (2,808 s) and rebuilt
synthesis, the layout with its spare cells and timing ECO stage, the spare
report, the views with the power report and the hand-off folder::

  scan enable branch net5184: 68 loads, 34 moved to a new buffer
  flow final report: worst slack max 20.34, tns max 0.00, worst slack min 13.32, tns min 0.00
  HANDOFF: 13 files, commit 249001f8bee9, clean
  SIGNOFF PASS scu: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  8 passed, 0 failed           (signoff-checks)
  LEF RELEASE PASS: ... 138.24 BY 259.2 um, 324 pins in order, 2 supply pins with 32 straps, 31 obstruction lines
  3 passed, 0 failed

The routed DEF and the power report were byte for byte those of the working
build, and every sign-off figure but the simulator's run time was equal.
The record check found the figures within tolerance of runs/signoff.csv.
The lock check was not applicable, because the clone stands alone. The
manifest names the commit and a clean working tree, and the LEF has the
SHA-256 of releases 1.0 and 1.2::

  # commit        249001f8bee94c96fc7d9ea8822cddb2cb4a0de3
  # working tree  clean
  scu.lef   51553   7b16c6c2...   abstract with the outline, signal pins, M9 supply straps and obstructions

On that build, ``signoff run signoff/scu.toml --release`` applied the release
bars::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS scu: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Nothing was pending.
