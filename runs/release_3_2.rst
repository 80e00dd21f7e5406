Release 3.2
===========

Release 3.2 changes the chain's port budgets so that each copy's own timing
holds the seam between two abutted copies, and lays `scu` and `scu_acc192`
out again from release 3.1's RTL, floorplans and settings. The working
builds and the release build of each level gave the same routed DEF, so the
figures below are those of the release build (commit ccfed95) unless a line
says otherwise.

The miss and its cause
----------------------

Release 3.1's `scu_acc192` missed the pair's setup with the east copy's
`clk` 100 ps early (`make pair-timing` on that layout)::

  -100 slow   setup    73      -51.9       -52.5 cout_valid           -0.7 (cout_data[22])          0
   u_west/u_chain.cout_valid$_SDFF_PP0_/CLK     241.3
   u_west/... 7 hold buffers and the output buffer  681.7
   u_east/input8623, rebuffer8069, rebuffer8070  860.7 at u_east/u_chain.u_west_gate.u_icg/ENA
   required 808.8: east clock at the gate 131.6 ps after its pin, 28 ps uncertainty, 63.8 ps setup

Each copy held its chain outputs and inputs to 330 ps outside. Counted from
the mean clock arrival, that let an output arrive up to 511 ps after it
(the period less 330 ps and the 28 ps uncertainty) while the neighbour's
inputs assumed 330, so the copies' own
budgets did not add up to the seam, and only the pair run could see it. On
release 3.1's layouts, with all chain port delays set to 0 in a session of
each corner (a scratch STA script on the hand-off views, not kept), the
outputs arrived up to 474 ps (`scu`) and 492 ps (`scu_acc192`) after the
mean arrival at SS. Their hold at FF with the -100 ps minimum output delay
needs 108 ps, and they kept 129 to 179 ps (`scu`) and 139 to 177 ps
(`scu_acc192`): the hold repair put up to seven buffers on each output, four
of them on `cout_valid` at global route, where its hold slack after the
tree's repair was already +25 ps at FF on placement estimates, against the
flow's margin of 16 ps. `scu` kept its seam because its `cin_valid` path to
the chain gate was 143 ps shorter (slack +585 against +442 ps with the input
delay set to 0): `scu_acc192` had placed its chain gates and port registers
86 to 109 um from its west edge, so its `cin_valid` took 179 ps from the
pin to the gate.

The budgets
-----------

The constraints now take `cout_*` valid 430 ps after the mean arrival (a
maximum output delay of the period less 430 ps, 439 ps at 869 ps) and
`cin_*` 530 ps after it, 430 ps and an early neighbour's 100 ps. With the
east copy's `clk` 100 ps early, the seam's setup slack is

  period - 100 - uncertainty - (west output delay inside) - (east input path)
  = (west output slack) + (east input slack) + (439 + 530 - 869 + 28 - 100)
  = (west output slack) + (east input slack) + 28 ps,

so both copies' own sign-off bounds it, whatever gate or register each
`cout_*` bit reaches in the east copy. The minimum delays stay: -100 ps on
`cout_*`, 0 on `cin_*`. The 330 ps of the specification is the bar for both
maximum delays, and both are above it.

The split was judged at global route on both cells (3 threads each, the
working netlists of release 3.1, the scratch script on the globally routed
databases with their estimated wires, both corners loaded). Trial A is the
split above. Trial H gave `cin_valid` the hold of a late neighbour instead
of `cout_valid` (`cin_valid` -100 ps minimum, 430 ps maximum; `cout_valid` 0
and the period less 330 ps) and the data and tag bits 435 and 535 ps::

  trial  level        cout setup   cout hold FF   cin setup (worst endpoint)             cin hold FF
  A      scu          +8.8         +33.1          +70.4  cin_valid to the chain gate        +16.1
  A      scu_acc192   +6.4         +18.0          +11.9  cin_valid to the chain gate        +25.3
  H      scu          +20.1        +16.5          +17.0  cin_valid to west_valid            +7.0
  H      scu_acc192   +10.4        +20.2          +12.0  cin_valid to the chain gate        +6.5

Both met every budget. A keeps the hold of a late neighbour where design
review row R25 put it, on `cout_*`, and left more hold at FF, so it was
taken. Its `chain_output` of 430 ps gives the outputs, which carry the
hold buffers, the larger share.

Against these budgets, release 3.1's `scu_acc192` layout (the working
build, whose routed DEF equals its release build's) fails sign-off's own
timing, `signoff run signoff/scu_acc192.toml --only slack,sdc`::

  FAIL  slack        40 of 42 items passed, 287 s
          fail setup/func/SS: -0.072518 ns (at least 0), cin_valid to u_chain.u_west_gate.u_icg/ENA; 1 of 22426 endpoints miss, by 0.07252 ns in all
          fail output_setup/func/SS: -0.058542 ns (at least 0), u_chain.cout_data[48]$_DFF_P_/QN to cout_data[48]; 66 of 182 endpoints miss, by 3.14 ns in all
  PASS  sdc          21 of 21 items passed, 534 s

The scan enable's branches
--------------------------

The first layout of `scu_acc192` with the new budgets stopped at the
floorplan check::

  scan enable branch net751: 128 loads, 64 moved to a new buffer
  FAIL scan_enable_tree: scan_en reaches its pins through a buffer tree, 65 on one net, 64 at most

A split leaves the branch its nearer half and the new buffer. The split now
repeats until no branch holds more than 64 loads (ec201ca)::

  scan enable branch net751: 128 loads, 64 moved to a new buffer
  scan enable branch net751: 65 loads, 33 moved to a new buffer
  PASS scan_enable_tree: scan_en reaches its pins through a buffer tree, 64 on one net, 64 at most

`scu`'s placement splits no branch, so its layout does not depend on it.

Layout and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - `scu` 3.1
     - `scu` 3.2
     - `scu_acc192` 3.1
     - `scu_acc192` 3.2
   * - synthesized, placed cells
     - 48,936, 54,912
     - 48,206, 54,275
     - 48,479, 55,423
     - 48,720, 55,400
   * - setup at SS
     - +24.3 ps
     - +26.6 ps
     - +23.5 ps
     - +17.9 ps
   * - hold at SS / FF
     - +35.3 / +14.3 ps
     - +33.3 / +11.0 ps
     - +36.5 / +2.5 ps
     - +37.1 / +11.7 ps
   * - insertion, skew (clock report, routed)
     - 275.3, 28.6 ps
     - 273.9, 35.9 ps
     - 271.8, 29.8 ps
     - 264.5, 22.5 ps
   * - hold buffers: scan, SRAM, ports, functional
     - 1,850: 397, 127, 683, 643
     - 1,674: 442, 123, 599, 510
     - 1,795: 378, 128, 666, 623
     - 1,734: 433, 110, 441, 750
   * - power report, TT workload / idle
     - 15.469 / 0.610 mW
     - 15.402 / 0.692 mW
     - 16.112 / 0.674 mW
     - 16.107 / 0.666 mW
   * - drop VDD / VSS
     - 2.15 / 2.02%
     - 2.14 / 2.02%
     - 2.05 / 1.96%
     - 2.05 / 1.96%
   * - pair: setup at 100 ps early, hold at 100 ps late
     - +77.6, +63.8 ps
     - +165.4, +60.7 ps
     - -51.9, +73.5 ps
     - +178.9, +44.3 ps

In `scu_acc192` the tighter input budget drew the chain gates and port
registers to the west: they now sit 15 to 61 um from the west edge. `scu`'s
idle figure rose from 0.610 to 0.692 mW, 4.49% of full load, almost all in
the clock tree's idle power (0.437 against 0.368 mW, 424 cells against 414).

The pair run on both levels (`make pair-timing`), worst slack of the 73
chain paths at each offset, flat and from the views::

  scu
  offset corner check paths worst flat worst views worst path             largest difference over limit
    -100 slow   setup    73      165.4       165.5 cout_data[60]           +0.2 (cout_valid)          0
    -100 fast   hold     73      260.7       260.5 cout_data[13]           -0.2 (cout_valid)          0
      +0 slow   setup    73      265.4       265.5 cout_data[60]           +0.2 (cout_valid)          0
      +0 fast   hold     73      160.7       160.5 cout_data[13]           -0.2 (cout_valid)          0
    +100 slow   setup    73      365.4       365.5 cout_data[60]           +0.2 (cout_valid)          0
    +100 fast   hold     73       60.7        60.5 cout_data[13]           -0.2 (cout_valid)          0
  scu_acc192
    -100 slow   setup    73      178.9       179.1 cout_valid             -0.6 (cout_tag[2])          0
    -100 fast   hold     73      244.3       244.3 cout_data[3]           -0.2 (cout_data[1])          0
      +0 slow   setup    73      278.9       279.1 cout_valid             -0.6 (cout_tag[2])          0
      +0 fast   hold     73      144.3       144.3 cout_data[3]           -0.2 (cout_data[1])          0
    +100 slow   setup    73      378.9       379.1 cout_valid             -0.6 (cout_tag[2])          0
    +100 fast   hold     73       44.3        44.3 cout_data[3]           -0.2 (cout_data[1])          0
  PASS: pair timing, 876 chain paths at east clock offsets of -100, +0, +100 ps, slack positive and views within 10 ps of flat

Release build
-------------

Fresh clones of ccfed95 beside the project, with empty build folders, one
for each level, built side by side on 8 threads each. CI (.ci/run on a
clean clone of ccfed95 with an empty HOME, at low priority beside these
runs) passed 16 of 16 steps in 1,424 s, and on a clean clone of 8da29e5,
run alone, 16 of 16 in 941 s.

.. list-table::
   :header-rows: 1

   * - level
     - `make signoff`
     - `signoff run ... --release`
   * - `scu`
     - 4 passed, 0 failed, 2,478 s (SIGNOFF PASS, 31 passed with lock and
       record; equiv-final 1,379 of 1,379; signoff-checks 10 of 10, the
       pair check among them; lef-release)
     - SIGNOFF PASS, 31 passed, nothing pending, 1,857 s
   * - `scu_acc192`
     - 4 passed, 0 failed, 2,590 s (SIGNOFF PASS, 31 passed with lock and
       record; equiv-final 1,273 of 1,273; signoff-checks 10 of 10, the
       pair check among them; lef-release; rename check 11 of 11 in the
       hand-off)
     - SIGNOFF PASS, 31 passed, nothing pending, 1,838 s

Both routed DEFs are byte for byte the working builds' (sha256 8a198801...
for `scu`, 4b90607e... for `scu_acc192`), so the pair, clock, power and
hold-buffer figures above, taken on the working builds, are the release
build's.

The sign-off lines of the release build::

  SIGNOFF PASS scu: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS scu_acc192: 31 passed; not applicable: antenna, rebuilt, levels
  mutants all 90 %, 27 of 30 caught (2 others proved equivalent, 1 set aside)         (scu)
  mutants all 93.333 %, 28 of 30 caught (1 others proved equivalent, 2 set aside)     (scu_acc192)
  coverage lines 99.189 %, branches 99.404 %                                          (both)

Survivors, the same in `make signoff` and `--release`: mutants 3, 10 and
11 and control mutant 91 on `scu`; mutants 10 and 12 and control mutant 91
on `scu_acc192`, where sign-off set mutants 3 and 9 aside by rule (9 on
`scu`). `make proofs` proves mutants 3, 10, 11 or 12 and 91 equivalent, 11
and 12 under the assumption of `slice_busy` (run record "Release 3.1").

What was not run or stays open
------------------------------

- `make seeds` and `make proofs` were not run again: the RTL, the bench and
  the proofs are release 3.1's (480 of 480 on each level, 8 of 8).
- The pair's hold with the east copy 100 ps late fell on `scu_acc192` from
  +73.5 to +44.3 ps, since its chain now crosses the macro on the output
  side with fewer hold buffers; it rests on `cout_*`'s minimum output delay
  and the hold repair, as before.
- The trials at global route ran on release 3.1's netlists with 3 threads,
  and their slacks come from a scratch script that is not kept; the layouts
  signed off were built from new netlists on 8 threads.
- Everything listed open in the run record "Release 3.1" but the pair's
  setup and the derivative's hold at FF stays open: the unreset crossing
  data without a test, the branch for a core reset seen in
  `STATE_CORE_START`, the proofs' assumptions, the typical-only SRAMs and
  DRC on 65 of 325 windows.
