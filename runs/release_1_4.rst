Release 1.4
===========

Release 1.4 gives each of 18 wide register banks in the slices and the
scatter unit a dedicated clock gate, at the first branch of the tree beside
the unit gates, and lays the macro out again with the flow of release 1.3.
Two flow changes came with it: the scan chains are stitched gate by gate,
and the clock tree is built of SLVT `BUFx8` and `BUFx12`. The bench, its
cases and its models are those of release 1.3. Function, register map and
abstract are unchanged.

Unless a line names another run, the figures below come from the working
build of the RTL freeze (75fbc8c) with the flow of the release branch. `make
signoff` ran on it first, and `signoff run signoff/scu.toml --record` then
ran on the same build. The baseline is the release build of 249001f (run
record "Power baseline of release 1.3").

RTL
---

The result banks of the slices are gated in 82617d7, and the queue, issue,
add and sum banks of the scatter unit in 75fbc8c, the freeze. `make
gate-rates` gives the share of the 43,957 core clock edges of the workload
window on which each gate is open::

  u_engine.g_slice[0].u_slice.u_result_gate                      1225 of  43957 edges    2.79%
  u_engine.u_scatter.g_queue[0].g_entry_gate[0].u_entry_gate     1225 of  43957 edges    2.79%
  u_engine.u_scatter.g_queue[0].g_entry_gate[1].u_entry_gate        0 of  43957 edges    0.00%
  u_engine.u_scatter.g_bank[0].u_issue_gate                      2218 of  43957 edges    5.05%
  u_engine.u_scatter.g_bank[1].u_add_gate                        2390 of  43957 edges    5.44%
  u_engine.u_gate_scatter                                       43948 of  43957 edges   99.98%
  GATE RATES PASS: 28 clock gates

Two copies of the RTL, outside the repository, tried the serious cases of
the review on the held bench. With the add stage on the grant (R35), 11 of
the 12 runs failed. Without the `rst` term on the queue and add gates (R36),
all 12 passed, because none of the gated registers has a reset. The bench
cannot tell whether that term is there, and it rests on the rule in the
plan, the four-state reset simulation and the equivalence check instead.

On RTL 1.4 with the held bench:

- `make sim`: 12 of 12 runs pass.
- `make seeds`: 480 of 480 (12 runs, seeds 1 to 20, both simulators), in
  3 minutes 19 seconds on 6 cores.
- Bench, coverage and mutants of sign-off: 99.29% of lines and 99.40% of
  branches (release 1.3: 99.02%, 99.22%), and mutants 28 of 30 and 19 of
  20 as in release 1.3. Two survivors are those of release 1.3 (a bit of
  `u_pair1.rdata`, and `state == IDLE` in `last_block` of the gather). The
  third is new, with `queue_voxel` bit 2 of the second queue entry of
  slice 1 stuck at 1. The second entry loads only when a result arrives
  while the first waits, which does not happen in the workload (0 of 43,957
  edges). The branch that moves the second entry into the first
  (rtl/scu_scatter.sv line 76) is the only branch of the scatter unit that
  the bench does not take. The better test is a run that makes two slices
  retire onto one bank in the same write slot, and it waits until the bench
  is released from the lock.
- Equivalence of the synthesized netlist against the RTL: EQUIVALENT in
  34 s. The equivalence check of sign-off on the routed netlist passed,
  with 655 of 35,702 compare points (the multipliers' products) on 20,000
  random cycles.

Synthesis gives 50,688 cells and 28 clock gates. Without the 3,596 feedback
multiplexers, the count is down from 54,601 in release 1.3.

Layout
------

The first layout of the gated RTL used the flow of release 1.3 unchanged.
Placement met timing (+13.5 ps), but the tree stage failed the clock
report::

  clk: mean arrival 306.4 ps, earliest 297.7, latest 327.2
  FAIL insertion_clk: 352.2 ps at the latest sink, 350 ps at most

The tree reached the 28 gates after three buffers and then each gated
branch after three more, balanced to the slowest branch, that of the
requantizer. The same database routed to 331.8 ps and 38.5 ps of skew,
with 5,340 hold buffers and 15.86 mW of standard cells at TT in the
workload window. Three tree builds on that placement, each 35 s, compared
the buffers and clusters at the tree stage:

.. list-table::
   :header-rows: 1

   * - tree
     - latest sink
     - skew
     - buffers
     - hold buffers after the tree
   * - LVT `BUFx12` (release 1.3)
     - 352.2 ps
     - 29.5 ps
     - 464
     - 4,121
   * - SLVT `BUFx12`
     - 292.1 ps
     - 29.8 ps
     - 426
     - 3,797
   * - SLVT `BUFx12`, clusters of 64 over 60 um
     - 282.0 ps
     - 19.4 ps
     - 427 (356 leaves against 360)
     - 3,767
   * - SLVT `BUFx8` and `BUFx12`
     - 287.0 ps
     - 23.2 ps
     - 440, 298 of them `BUFx8`
     - 3,788

Routed on the same placement, the last gave 273.5 ps of insertion and
21.4 ps of skew. The clock tree row of the power report was 3.158 mW
against 3.351 mW at TT, with 0.019 mW of leakage against 0.003 mW. The
cluster settings moved four leaf buffers, and the clusters stay as the
builder sizes them.

In release 1.3, 65% of the hold buffers (3,206 of 4,894) were on scan shift
paths, 2,857 of them between flops behind different gates (run record
"Power baseline of release 1.3"). The chains are now stitched gate by gate.
On the placement of the gated RTL, with the LVT tree in both:

.. list-table::
   :header-rows: 1

   * - chains
     - changes of gate on the chains
     - hold buffers after the tree
     - of them scan shift
     - chain wire at stitching
     - setup at placement
   * - by location (release 1.3)
     - 4,430
     - 4,121
     - 3,596
     - 28.8 mm
     - +13.5 ps
   * - gate by gate
     - 148
     - 1,068
     - 451
     - 34.8 mm
     - +26.5 ps

The release layout has both changes. Setup was +26.5 ps at placement. The
tree stage gave 291.4 ps of insertion, 24.4 ps of skew and +14.6 ps after
its repair. Global route ended without overflow at +21.9 ps. After routing
and the ECO stage (4 cells added, 7 resized, 9 nets routed again), setup
was +24.1 ps, and hold was +33.0 ps at SS and +13.8 ps at FF. The spare
report passes, with the spare flops on unit gates only::

  PASS bank: 0 spare flops on a register bank's gate, not their unit's: 

Sign-off
--------

The sign-off run of `make signoff` on the release layout failed only the
record check. Power, cells, area and wire had changed, and the record did
not hold the figure of the new goal. `signoff run signoff/scu.toml
--record` then passed on the same build and rewrote runs/signoff.csv::

  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS scu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - `power_mw - macro_power_mw` (goal at most 18.315)
     - 19.908 mW
     - 13.827 mW
   * - `power_mw`, `macro_power_mw`
     - 88.815, 68.907 mW
     - 82.692, 68.865 mW
   * - clock, sequential, combinational
     - 4.546, 10.474, 4.887 mW
     - 2.916, 6.545, 4.367 mW
   * - setup at SS
     - +23.8 ps
     - +34.9 ps
   * - hold at SS, FF
     - +34.3, +13.8 ps
     - +32.7, +13.7 ps
   * - insertion, skew (clock report, extracted)
     - 315.1, 30.0 ps
     - 275.4, 31.1 ps
   * - placed cells, SLVT
     - 63,730, 4.5%
     - 56,558, 6.1% (3,462)
   * - cell area, utilization
     - 9,222 um2, 59.0%
     - 8,506 um2, 56.9%
   * - wire
     - 414.6 mm
     - 391.0 mm
   * - hold buffers
     - 4,894
     - 1,577
   * - idle against full load (`make idle-power`)
     - 3.34%
     - 6.05%
   * - drop, sign-off and scaled estimate
     - 2.26/1.96%, 2.45/2.12%
     - 2.25/1.96%, 2.44/2.12%
   * - abutted pair: views against flat, setup at 100 ps early, hold at
       FF 100 ps late
     - 0.8 ps, +64.2 ps, +67.4 ps
     - 0.7 ps, +82.1 ps, +60.7 ps

`make signoff-checks` passed 8 of 8 and `make lef-release` passed::

  LEF RELEASE PASS: .../scu.lef matches checks/reference/scu_release_1_2.lef: 138.24 BY 259.2 um, 324 pins in order, 2 supply pins with 32 straps, 31 obstruction lines

Power by unit
-------------

The power report by unit of release 1.3 (release build of 249001f) and of
release 1.4, in mW, made from the two reports' tables::

  row                        cells 1.3    1.4  TT work 1.3     1.4  TT idle 1.3     1.4  SS work 1.3     1.4  SS idle 1.3     1.4
  clock tree                       373    435        5.077   3.120        0.329   0.509        4.022   2.732        0.292   0.589
  u_engine.u_gather               4249   4348        1.868   1.883        0.003   0.003        1.517   1.528        0.024   0.023
  u_engine.u_wbuf                 2429   2737        1.549   1.699        0.001   0.001        1.259   1.395        0.010   0.013
  u_engine.g_slice[0]             2961   2494        1.424   1.131        0.002   0.002        1.165   0.936        0.013   0.013
  u_engine.g_slice[1]             2703   2362        1.312   1.084        0.001   0.002        1.062   0.889        0.010   0.012
  u_engine.g_slice[2]             2773   2300        1.353   1.051        0.001   0.002        1.104   0.858        0.012   0.010
  u_engine.g_slice[3]             2630   2304        1.182   0.922        0.001   0.001        0.957   0.747        0.010   0.009
  u_wgt0 to u_wgt3                 834    969        0.766   0.870        0.000   0.000        0.609   0.691        0.002   0.002
  repair buffers                  3216   3274        0.958   0.625        0.006   0.007        0.793   0.538        0.042   0.046
  u_ctrl                          1659   1619        0.629   0.617        0.093   0.095        0.502   0.493        0.078   0.081
  u_engine.u_requant              9140   9076        0.612   0.611        0.006   0.006        0.538   0.536        0.048   0.046
  u_engine.u_acc0, u_acc1         1352   1516        0.573   0.579        0.000   0.000        0.454   0.459        0.003   0.003
  u_engine.u_scatter             11117   8355        3.983   0.510        0.003   0.009        3.169   0.429        0.030   0.030
  u_feat0, u_feat1                 389    394        0.207   0.207        0.000   0.000        0.164   0.164        0.001   0.001
  u_pair0, u_pair1                 355    385        0.167   0.167        0.000   0.000        0.132   0.133        0.001   0.001
  hold buffers                    4894   1577        0.314   0.065        0.123   0.108        0.255   0.054        0.108   0.088
  u_ahb                            456    444        0.058   0.058        0.058   0.058        0.047   0.048        0.047   0.048
  spare cells                      608    608        0.058   0.052        0.003   0.003        0.051   0.046        0.007   0.007
  u_loader                        1104   1105        0.043   0.044        0.001   0.001        0.040   0.045        0.007   0.010
  u_chain                          407    385        0.035   0.037        0.027   0.026        0.031   0.031        0.024   0.022
  u_engine.u_group                9580   9367        0.026   0.026        0.012   0.012        0.106   0.108        0.085   0.087
  port buffers                     312    307        0.020   0.021        0.051   0.064        0.017   0.031        0.042   0.068
  top level                         34     42        0.015   0.015        0.012   0.012        0.013   0.013        0.010   0.010
  u_engine, own cells               21     19        0.015   0.015        0.011   0.011        0.012   0.012        0.009   0.009
  tie cells                        134    136        0.000   0.000        0.000   0.000        0.000   0.000        0.000   0.000
  standard cells                 63730  56558       22.246  15.410        0.744   0.932       18.020  12.916        0.915   1.229

The standard cells take 15.41 mW at TT in the workload window, 30.7% below
release 1.3 and within the 20.0 mW target. The scatter unit fell by 3.47 mW,
the slices by 1.08 mW, the clock tree by 1.96 mW and the hold buffers by
0.25 mW. The weight buffer rose by 0.15 mW and the weight SRAM wrappers by
0.10 mW. Both border the slices and may take some of their cells by
connection.

Idle power rose from 0.744 to 0.932 mW at TT and from 0.915 to 1.229 mW at
SS. The tree now reaches 28 gates, and the buffers above the 18 new ones run
while their banks are stopped (clock tree 0.329 to 0.509 mW at TT). The SLVT
buffers leak 0.157 mW at SS. Idle is 6.05% of full load at TT, within 15%.

Hold buffers by class, `make hold-report` on each final database with the
power report's lists (mW, TT workload and idle):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3
     - release 1.4
   * - scan shift
     - 3,206, 0.263 / 0.001
     - 446, 0.015 / 0.000
   * - functional
     - 849, 0.018 / 0.000
     - 420, 0.015 / 0.000
   * - ports
     - 674, 0.019 / 0.122
     - 578, 0.018 / 0.108
   * - SRAM inputs
     - 165, 0.015 / 0.000
     - 133, 0.017 / 0.000
   * - all
     - 4,894, 0.314 / 0.123
     - 1,577, 0.065 / 0.108

The ports class still holds the idle power of the chain inputs, which the
bench drives with random data while idle (run record "Idle activity of the
port and hold buffers"). 23 of the functional buffers stand in front of the
768 `result_values` bits (R41).

Release run
-----------

The release is commit 6bed4a5. From a fresh clone of it with an empty build
folder, ``make signoff`` took 45 minutes on 8 threads (2,695 s) and rebuilt
synthesis, the layout with its spare cells and timing ECO stage, the spare
report, the views with the power report and the hand-off folder::

  flow final report: worst slack max 24.09, tns max 0.00, worst slack min 13.83, tns min 0.00
  HANDOFF: 13 files, commit 6bed4a50f9e5, clean
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS scu: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  8 passed, 0 failed           (signoff-checks)
  LEF RELEASE PASS: ... 138.24 BY 259.2 um, 324 pins in order, 2 supply pins with 32 straps, 31 obstruction lines
  3 passed, 0 failed

The routed DEF and the power report were byte for byte those of the working
build. The lock check was not applicable, because the clone stands alone.
On that build, ``signoff run signoff/scu.toml --release`` (29 minutes)
applied the release bars::

  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS scu: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Not run or not checked
----------------------

- The power of each gate commit alone. The gates of both units went into
  one layout. Each saving is read from the rows of its unit, and the saving
  of the clock tree is shared with the chain order and the tree buffers.
- The gather's feature rows and the accumulators' read registers, which the
  same argument would gate, were left as they are.
- Glitch power, since the activity comes from a simulation without cell
  delays.
- The DRC deck beyond the 73 windows that sign-off draws.
