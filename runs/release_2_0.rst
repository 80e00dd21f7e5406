Release 2.0
===========

Release 2.0 lays out the RTL of release 1.4 (freeze 75fbc8c) in an outline of
129.60 x 241.92 um, 87.5% of release 1.4's 138.24 x 259.20 um. The flow is
release 1.4's with the new outline, the requantizer's row queue and result
registers in the lanes' region, the bump grid at the new pitch and a cap on
the clock tree's leaf clusters. The bench and the RTL are those of release
1.4. Figures below come from the working build of the commit named with each
run and, for the release, from the release build in the release notes.

Floorplan
---------

We kept the plan's arrangement and judged it at placement and global routing
before any detailed route. `make check-floorplan` passed with 60.9% at the
floorplan (cells 7,301 um2, macros 11,204 um2, core 30,382 um2), the height
at 28 pitches and 64.5% placed. `make region-report` on the two placements
(synthesized cells at their synthesized size, over the rows of each region)::

  region    1.4 placeable  1.4 synth  util   2.0 placeable  2.0 synth  util   2.0 placed
  band           8846.0      1771.2  20.0%         6076.5     2125.6  35.0%      40.0%
  west            146.6        28.4  19.4%          146.6       34.1  23.3%      34.9%
  east            146.6         0.0   0.0%          146.6        1.3   0.9%       6.0%
  centre        10295.1      4764.8  46.3%         9396.9     4546.0  48.4%      56.1%
  gap            2111.6       677.3  32.1%         1367.4      538.9  39.4%      46.7%

In release 1.4 the gap held 212 um2 of the row queue and result registers,
87 um2 of other requantizer logic and 448 um2 of scatter adders. On the new
placement it holds 582 um2 of the adders and 8 um2 of the requantizer, and
the queue sits with the lanes (224 um2 in the centre). Placement moved more
of the slices, gather and scatter logic into the band than in release 1.4,
so the centre is a little fuller than at 1.4 and the band much fuller, and
no region is above 60%. The unit picture (`runs/scu_units.png`) shows the
gap filled by the adders, the lanes' region under it and the grouping unit
in the band.

Placed and globally routed timing at SS by `make unit-slack`, worst setup
slack into each unit in ps::

  unit          1.4 placed   2.0 placed   2.0 global route
  slices             27.2         34.2         10.7
  scatter            26.5         36.6         12.4
  requantizer        32.5         41.2         13.9
  row queue          67.7         31.9         17.5
  gather             69.2         73.9         54.5
  res_* ports       242.6        113.4         70.9

The result ports lost 129 ps with the 90 um to the north edge and keep 113
ps at placement against their 425 ps budget. Global routing ended with no
overflow (26,804 tracks on 4,451 gcell edges after the first routes, 18,882
and 2,277 in release 1.4) and 524,751 um of wire (499,650 um).

Clock tree
----------

The first tree on this placement, with release 1.4's settings, failed our
clock report at the tree stage, and since the fix to the recipe the make
output shows the line::

  FAIL insertion_clk: 355.1 ps at the latest sink, 350 ps at most
  PASS skew_clk: 70.5 ps over 11402 sinks, 80 ps at most
  clock report: 1 failed
  make: *** [flow/layout.mk:139: clock-report] Error 1

The latest sinks were `u_engine.u_scatter.issue_values` behind the bank-1
issue gate, whose 200 registers spread from y = 43 to 204 um, so the
builder's clusters ran long leaf wires. Trials at the tree stage on the same
placement, with `-sink_clustering_max_diameter`::

  setting          buffers   insertion   skew    tree at full activity, TT
  builder's own        457    355.1 ps   70.5 ps
  -balance_levels      457    355.1 ps   70.5 ps
  40 um                564    308.6 ps   45.8 ps   7.58 mW
  50 um                486    286.2 ps   36.7 ps   6.98 mW
  60 um                502    293.1 ps   42.8 ps   7.33 mW
  40 um, size 30       609    286.8 ps   27.7 ps   7.62 mW

We first routed the 40 um tree. It met timing (sign-off setup +25.5 ps,
hold +12.5 ps) but the power report gave 15.96 mW of standard cells at TT in
the workload window, above the 15.87 mW target, with the tree at 3.50 mW
(release 1.4: 3.12 mW). The 50 um cap has the least skew of the caps and the
fewest buffers that meet it, and gave 15.65 mW on the layout signed off
here.

The memory gate clocks the pair, feature and weight SRAMs, and the scatter
gate clocks the accumulators. On the signed-off layout `make sram-clock`
gives the memory gate at (64.04, 161.32) um, 70.4 and 71.9 um (Manhattan)
from the centres of the west and east columns' SRAMs and 59.0 um from its
registers' centre. The SRAM clocks against the registers that drive their
inputs and read their outputs, in ps::

  SRAM              clock   inputs: registers, skew      outputs: registers, skew
  u_pair0           238.1   83, -11.0 to +10.5           54, +3.2 to +5.0
  u_pair1           235.6   83, -13.5 to +7.9            54, +1.0 to +4.8
  u_feat0           215.9   83, -33.3 to -11.8           64, -19.0 to -17.0
  u_feat1           216.7   83, -32.5 to -11.0           64, -18.2 to -16.2
  u_wgt0            236.8   83, -12.4 to +9.1            48, -2.8 to -0.0
  u_wgt1            238.5   83, -10.7 to +10.8           48, +0.6 to +5.0
  u_wgt2            215.4   83, -33.7 to -12.3           48, -23.1 to -18.9
  u_wgt3            216.4   83, -32.7 to -11.3           48, -22.8 to -18.4
  u_acc0            251.1   212, +2.3 to +9.7            192, +3.6 to +10.0
  u_acc1            251.1   212, +2.4 to +8.9            192, +3.9 to +9.7

The north SRAMs of both columns share a branch that comes about 20 ps early
once routed. Trials at the tree stage of the 40 um placement moved the gate
to the centre of its sinks, to the centre weighted by their lateness, toward
the SRAMs and to its sinks' bounding box. The builder put it back each time
and every figure repeated. Held at those places, it made the SRAM clocks 8 to
21 ps later and the skew against their registers the same or worse (17.7 ps
worst at the builder's place, 18.9 to 26.8 ps held), so the gate stays
where the builder puts it.

Idle power
----------

Idle is 0.874 mW at TT, 5.59% of full load (release 1.4: 0.93 mW, 6.05%;
release 1.3: 0.744 mW, 3.34%), and the clock tree takes 0.459 mW of it.
`make clock-power` splits the tree by place against the 28 gates, in mW::

  class                              cells   TT idle   TT work   SS idle   SS work
  clk above bank gates only              9    0.0898    0.0898    0.0807    0.0807
  clk above unit and bank gates          6    0.1054    0.1054    0.0912    0.0912
  clk above unit gates only              6    0.0503    0.0503    0.0463    0.0463
  clk root, registers only              17    0.1521    0.1521    0.1383    0.1383
  clk below gates, inner                59    0.0031    0.3546    0.0224    0.3158
  clk below gates, leaves              389    0.0200    2.4046    0.1438    2.1099
  hclk                                   7    0.0386    0.0386    0.0342    0.0342
  buffers (report's clock tree row)    493    0.4592    3.1953    0.5567    2.8163

Above the gates the tree takes 0.246 mW at idle, below them 0.023 mW, of
which 0.020 mW is in the leaves and nearly all of it leakage. The 18 bank
gates hang on the root clock, so the 9 buffers that feed only them and the 6
they share with the unit gates run at full rate while every bank is stopped.
Each bank gate's enable holds its unit gate's enable, so a bank gate can be
clocked from its unit gate's output without a change of function. A trial at
the tree stage of this placement, with the flow's settings and the clock
pins of the 18 bank gates moved to their unit gates' outputs in a copy of the
database, took 0.139 mW out of the root buffers at idle (estimated at the
clock's rate on estimated wires) and put the tree one level deeper::

  tree                        latest sink   mean       skew
  bank gates on the root      286.2 ps      242.4 ps   36.7 ps
  bank gates below units      321.4 ps      275.0 ps   38.1 ps

On the routed layout that would bring idle to about 0.73 mW, 4.7% of full
load, and insertion to about 311 ps of the 350 ps. We did not take it into
this release. It is an edit of the clock connections outside the RTL, which
neither the equivalence proof nor a routed trial has covered, and it adds 48
buffers below the unit gates at full load.

Layout and sign-off
-------------------

The release layout is the 50 um tree on the placement above, routed with no
violation, with the timing ECO stage (3 buffers added, 5 cells resized, 6
nets routed again). The flow's final report gave +20.99 ps setup and +15.19
ps hold at FF. `signoff run signoff/scu.toml --record` on the working build of commit 01f0664, whose
flow and settings the release keeps::

  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS scu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: ... die_area_um2=31353 core_area_um2=30382 cell_area_um2=8539.6
    wire_length_um=4.1357e+05 power_mw=82.912 period_ns=0.869
    setup_slack_ns=0.027731 hold_slack_ns=0.014443 standard_cell_power_mw=14.031

The first run on this layout, without `--record`, failed only the record
check, whose figures were release 1.4's. `make signoff-checks` passed clock
report, reset, idle power, pair timing, LEF pins and cell mix. Its scan
shift failed on the working build alone, because the chain map
(`scan_chains.tsv`) had not been copied with the placement from the trial
folder. A placement run again from the same inputs gave the same database
byte for byte and the map, and `make scan-shift` then passed with 9 chains.
`make drop-estimate` passed after sign-off had written its report::

  VDD       2.146%   15.0 mV    2.329%   16.3 mV   2.50%   3.00%  u_wgt3.u_macro (120.3760, 218.9280)
  VSS       2.022%   14.2 mV    2.194%   15.4 mV   2.50%   3.00%  u_feat1.u_macro (9.2240, 218.5440)

`make lef-release` keeps release 1.2's 322 signal pins in order with their
edges, layers and sizes, and the straps' layers, widths and pitch, and gives
the rest::

  outline in um: 138.24 x 259.2 -> 129.6 x 241.92
  west pins, y in um: 73 -> 73 pins, first (cin_data[0] -> cin_data[0]) at 157.824 -> 140.544, ...
  north pins, x in um: 66 -> 66 pins, first (res_data[0] -> res_data[0]) at 62.880 -> 58.560, ...
  south pins, x in um: 110 -> 110 pins, first (ahb_addr[0] -> ahb_addr[0]) at 25.440 -> 21.120, ...
  VDD straps on M9, in um: 16 -> 15 straps, first centred at 6.344 -> 6.344, pitch 8.64 -> 8.64, width 2 -> 2

`make lef-release-fail` makes ten bad copies of the new abstract and caught
every one, among them two neighbouring pins swapped in the file::

  caught: lef/swapped:   pin order in the file differs (0 missing, 0 added), from position 87: cin_data[10] where the reference has cin_data[0]

`make spare-report`, `make hold-report`, `make seeds` (480 of 480) and `make
clamp-margin` (237.9 ps, 80 ps needed) passed.

Release 1.4 and 2.0
-------------------

Figures of release 1.4's release build (commit 6bed4a5) and of this layout::

  figure                                 1.4                   2.0
  outline                                138.24 x 259.20 um    129.60 x 241.92 um
  die area                               35,832 um2            31,353 um2
  utilization, floorplan / routed        53.2% / 56.9%         60.9% / 65.3%
  band, centre, gap (synthesized)        20.0, 46.3, 32.1%     35.0, 48.4, 39.4%
  wire (sign-off)                        391,043 um            413,570 um
  cells placed                           56,558                56,878
  SLVT                                   6.1%                  7.0%
  hold buffers                           1,577                 1,709
    scan shift / SRAM / ports / func.    446 / 133 / 578 / 420  485 / 73 / 644 / 507
  setup at SS                            +34.9 ps              +27.7 ps
  hold at SS / FF                        +32.7 / +13.7 ps      +34.4 / +14.4 ps
  insertion / skew, clk                  275.4 / 31.1 ps       276.2 / 40.8 ps
  drop VDD / VSS                         2.25 / 1.96%          2.15 / 2.02%
  estimate at 1.15 GHz                   2.44 / 2.12%          2.33 / 2.19%
  pair: difference, setup, hold          0.7, +82.1, +60.7 ps  1.0, +92.5, +61.4 ps
  standard cells, TT workload            15.41 mW              15.65 mW
  standard cells, TT idle                0.93 mW               0.87 mW
  sign-off standard-cell power           13.83 mW              14.03 mW

Power by unit at TT in the workload window, in mW::

  row                        1.4      2.0
  clock tree               3.120    3.195
  u_engine.u_gather        1.883    1.862
  u_engine.u_wbuf          1.699    1.684
  four slices              4.188    4.243
  u_wgt0 to u_wgt3         0.870    0.852
  repair buffers           0.625    0.721
  u_ctrl                   0.617    0.617
  u_engine.u_requant       0.611    0.615
  u_engine.u_acc0, u_acc1  0.579    0.595
  u_engine.u_scatter       0.510    0.502
  hold buffers             0.065    0.068
  standard cells          15.41    15.65

The rise of 0.24 mW is the tree (0.08 mW, 493 cells against 435) and the
repair buffers (0.10 mW). Wire grew by 6% although the outline shrank,
because the result stream now runs about 90 um to the north edge and the
centre and band hold more of the slices' and scatter unit's cells. Setup fell
by 7 ps and stays positive at every corner.

Release build
-------------

From a fresh clone of commit cf404bd with an empty build folder, `make
signoff` took 2,454 s on 8 threads and ended::

  HANDOFF: 13 files, commit cf404bd73a4c, clean
  SIGNOFF PASS scu: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  8 passed, 0 failed
  3 passed, 0 failed

The routed DEF and the power report are byte for byte those of the working
build. `signoff run signoff/scu.toml --release` on that build then gave
SIGNOFF PASS with nothing pending (1,434 s). CI (`.ci/run`) on a clean clone
of 31d98d2 with an empty HOME passed, 6 of 6 steps in 1,073 s (17.9 min),
partly beside the release run.

Not run or still open
---------------------

- The floorplan was judged on one arrangement, the plan's. The trials that
  decided the release were those of the clock tree.
- The SRAMs have typical-only views, so SRAM timing, power and the drop are
  estimates. DRC ran on 65 of the die's 325 windows.
- The routed netlist was proved against the synthesized one by sign-off's
  equivalence check. The project's own proof of the placed netlist against
  the RTL runs in CI. The routed netlist was not proved against the RTL
  separately for this release.
- The queue entry 1 of the scatter unit never loads in the held workload,
  and its stuck voxel bit survives as a mutant. Its test waits for the
  bench's release from the lock.
