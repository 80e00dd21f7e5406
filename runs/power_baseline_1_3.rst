Power baseline of release 1.3
=============================

Later changes are measured against the power of release 1.3, gathered
here with its 4,894 hold buffers sorted by the path each one serves. All
figures come from the release build of commit 249001f, which `make signoff`
made on a fresh clone of 249001f with an empty build folder (run record
"Release 1.3", Release run). That folder was kept apart from the build
folder of this tree and only read. Nothing was built again, and the runs of
this record wrote only into this tree's build folder:

- the sign-off figures from `signoff/scu/report.json`
- the power report from `handoff/scu_power.rpt` (the same file as
  `views/scu_power.rpt`)
- `make clock-report` on the final database, with the report moved out of
  the release build (`CLOCK_REPORT` is derived from `CLOCK_DB`, and the
  script also writes its SPEF beside the report)::

    make clock-report CLOCK_DB=$R/layout/results/asap7/scu/eco/6_final.odb \
      CLOCK_SDC=$R/layout/results/asap7/scu/eco/6_final.sdc \
      CLOCK_REPORT=build/clock/clock_release13_6_final.rpt

- the new `make hold-report` on the same database with the power report's
  lists by cell (`HOLD_REPORT` given for the same reason)::

    make hold-report HOLD_DB=$R/layout/results/asap7/scu/eco/6_final.odb \
      HOLD_POWER_DIR=$R/checks/power_report \
      HOLD_REPORT=build/hold/hold_release13_6_final.rpt

where `R` is that build's folder. The clock report took 15 s and the hold
report 3 to 4 s.

Sign-off's power
----------------

Sign-off's power check (`power`, TT, the whole workload run `test=workload,
seed=12` of 56,472 ns, 5,015.5 nJ), from `report.json`:

.. list-table::
   :header-rows: 1

   * - figure
     - mW
   * - `power_mw`
     - 88.815
   * - `macro_power_mw`
     - 68.907
   * - `clock_power_mw`
     - 4.546
   * - `sequential_power_mw`
     - 10.474
   * - `combinational_power_mw`
     - 4.887
   * - `internal_power_mw`, `switching_power_mw`, `leakage_power_mw`
     - 40.673, 6.808, 1.334
   * - `pad_power_mw`
     - 0.000
   * - `power_mw` - `macro_power_mw`
     - 19.908
   * - 92% of that
     - 18.315

The difference is the standard cells, whose clock, sequential and
combinational parts add up to it (19.908 mW). `macro_power_mw` is the power
that the SRAM Liberty gives (28.907 mW over this run) with the unscaled
40 mW of the limits added on top. Internal, switching and leakage
(48.815 mW together) leave those 40 mW out. Sign-off averages the whole
run, loading and idle stretches included, and its standard-cell figure
therefore lies below the 22.25 mW that the power report gives for the
workload window.

Power report by unit
--------------------

Standard cells in mW, from the hand-off power report (routed netlist of
variant `eco`, hand-off SPEF of each corner, windows of the bench's workload
run, 1.15 GHz at both corners). The rows keep the order of the TT workload
figures:

.. list-table::
   :header-rows: 1

   * - row
     - cells
     - TT workload
     - TT idle
     - SS workload
     - SS idle
   * - clock tree
     - 373
     - 5.077
     - 0.329
     - 4.023
     - 0.292
   * - `u_engine.u_scatter`
     - 11,117
     - 3.983
     - 0.003
     - 3.169
     - 0.031
   * - `u_engine.g_slice[0]` to `[3]`
     - 11,067
     - 5.270
     - 0.005
     - 4.288
     - 0.044
   * - `u_engine.u_gather`
     - 4,249
     - 1.868
     - 0.003
     - 1.517
     - 0.024
   * - `u_engine.u_wbuf`
     - 2,429
     - 1.549
     - 0.001
     - 1.259
     - 0.010
   * - repair buffers
     - 3,216
     - 0.958
     - 0.006
     - 0.793
     - 0.042
   * - `u_wgt0` to `u_wgt3`
     - 834
     - 0.767
     - 0.000
     - 0.609
     - 0.002
   * - `u_ctrl`
     - 1,659
     - 0.630
     - 0.093
     - 0.502
     - 0.078
   * - `u_engine.u_requant`
     - 9,140
     - 0.612
     - 0.006
     - 0.538
     - 0.048
   * - `u_engine.u_acc0`, `u_acc1`
     - 1,352
     - 0.573
     - 0.000
     - 0.454
     - 0.003
   * - hold buffers
     - 4,894
     - 0.314
     - 0.123
     - 0.255
     - 0.108
   * - 11 rows more
     - 13,400
     - 0.646
     - 0.174
     - 0.614
     - 0.233
   * - standard cells
     - 63,730
     - 22.246
     - 0.744
     - 18.020
     - 0.915
   * - SRAMs (estimate, scaled to 1.15 GHz)
     - 10
     - 43.406
     - 0.000
     - 43.406
     - 0.000
   * - all (estimate)
     -
     - 65.653
     - 0.744
     - 61.426
     - 0.915

By group at TT in the workload window, sequential cells take 11.702 mW,
combinational 5.455 mW and the clock network 5.090 mW. Idle is 3.34% of full
load at TT and 5.08% at SS. The power that the SRAM Liberty gives, which no
line above includes, is 31.60 mW in the workload window and 1.29 mW idle.

Clock report of the final database
----------------------------------

At SS with extracted wires, the figures match the release build's report::

  PASS insertion_clk: 315.1 ps at the latest sink, 350 ps at most
  PASS skew_clk: 30.0 ps over 11402 sinks, 80 ps at most
  PASS insertion_hclk: 130.4 ps at the latest sink, 350 ps at most
  PASS skew_hclk: 4.3 ps over 122 sinks, 80 ps at most
  clk: mean arrival 273.9 ps, earliest 262.4, latest 292.4
  port registers: 521, farthest from the mean +10.3 ps at u_engine.u_requant.next_beat[2]$_SDFFE_PP0P_/CLK
  clock report: 0 failed

The SRAM clock pins lie between -8.1 ps (`u_wgt2`) and +12.9 ps
(`u_engine.u_acc0`) of the mean, and the unit gates take the clock between
85.4 ps (`u_memory_gate`) and 196.1 ps (`u_chain.u_east_gate`).

Hold buffers by class
---------------------

`make hold-report` follows each hold buffer forward through further hold
buffers and the other buffers and inverters to the pins it finally feeds,
and back to the cell or port that drives it. The first of these rules that
holds gives its class:

- scan shift, if it feeds an SI or SE pin or `scan_out`, or is driven from
  `scan_in` or `scan_en`
- SRAM inputs, if it feeds an SRAM input
- ports, if it is driven from an input port or feeds an output port
- functional, if it feeds a flop's D or other logic

Scan comes first because the chain order sets those paths whatever else the
buffer feeds. 631 buffers match more than one rule, 369 of them scan and
functional (a buffer at a flop's QN that feeds the next SI and functional
logic) and 237 ports and functional. Each buffer landed in one class, and
the power of the classes adds up to the hold-buffer row of the report in all
four columns. For each class the report also gives the units and register
groups at both ends and the clock gates of launch and endpoint, and it
writes a table by buffer beside itself.

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - endpoints
     - TT workload
     - TT idle
     - SS workload
     - SS idle
   * - scan shift
     - 3,206 (65.5%)
     - 2,674
     - 0.2625
     - 0.0005
     - 0.2102
     - 0.0087
   * - functional
     - 849 (17.3%)
     - 869
     - 0.0176
     - 0.0001
     - 0.0152
     - 0.0022
   * - ports
     - 674 (13.8%)
     - 147
     - 0.0189
     - 0.1222
     - 0.0163
     - 0.0972
   * - SRAM inputs
     - 165 (3.4%)
     - 218
     - 0.0154
     - 0.0000
     - 0.0127
     - 0.0004
   * - all
     - 4,894
     -
     - 0.3143
     - 0.1229
     - 0.2545
     - 0.1084

Power in mW. All are BUFx2 (3,418) and BUFx4 (1,476) in RVT, 400 um2
together, 4.3% of the 9,222 um2 of cell area. The scan class takes 262 um2.

Scan shift. 2,857 of the 3,206 buffers stand on 1,945 links between flops
of different unit clock gates. 72% of the 2,702 such links need buffers,
against 3.6% of the 8,795 links within one gate (322 buffers), whatever the
distance. 2,488 of the links between gates span less than 5 um, and 73% of
those need buffers. The largest pairs are `u_gate_slice` to
`u_gate_scatter` (1,281 buffers) and back (336), and the SI pins of the
scatter unit's `queue_values` alone take 965 buffers. The strips of the
chains cut across units, and where the slices' and the scatter unit's
registers lie side by side a chain steps between them at each flop.

Functional. 594 buffers stand before `u_engine.u_scatter.queue_values[*]/D`
and 39 before `queue_voxel[*]/D`, on the path of one gate level from the
slices' `result_values` into the scatter queue (`result_values[132]` to
`queue_values[324]` through one OAI22). 576 of them have slice and scatter
registers at the nearest level behind their driver and end on the scatter
gate, so they cross the same two gates. The rest are spread.

Ports. 437 buffers make the 100 ps that the chain outputs hold by
themselves (`cout_*`, minimum output delay -100 ps for the late clock of the
east neighbour), about six on each of the 73 outputs and up to eight.
Another 236 make the hold of `cin_*` into the west registers. Their input
delay counts from the early clock of a scatter register (144.6 ps at FF),
and the west gate clocks them at 172.0 ps late. The 0.12 mW of idle power
is in these 236. In the idle window the bench drives random tag and data on
the idle chain ("Idle cycles carry random tag and data"), and they toggle
with it. The record "Power by unit" left such idle power of the hold
buffers (0.117 mW on release 1.2's base) open.

SRAM inputs. 130 of the 165 are launched from the registers of the loader
(`wd_in` of `u_pair1` alone takes 51). The SRAM clocks lie within -8.1 and
+12.9 ps of the mean, and this class is the smallest.

Against release 1.2's base
~~~~~~~~~~~~~~~~~~~~~~~~~~

The same report on the rebuild of release 1.2's base from e79ed17 (variant
`eco`, 4,084 buffers, without power, since that build keeps no lists by
cell) gave 3,174 scan shift, 650 ports, 132 SRAM inputs and 128 functional,
none of them before `queue_values`. Release 1.3 has 810 buffers more, and
the functional class accounts for +721 of them, almost all before
`queue_values`. The timing session below, run on both builds with their
hand-off SPEF, gives the cause. At FF, the tree of 1.2 clocked the
registers of the scatter gate 5 ps ahead of those of the slice gate, and the
tree of 1.3 clocked them 6 ps behind (means of the early arrivals at the
sinks, 138.3 against 143.4 ps and 146.6 against 140.7 ps). The scan links
turned with them. In 1.2, 677 of 680 scatter-to-slice links had buffers,
and in 1.3, 667 of 669 slice-to-scatter links.

Why the links between gates need buffers
----------------------------------------

A session of the router's timing at FF and SS on the final database, its
SDC and the hand-off SPEF of each corner (outside the flow, script not
kept), timed each SI pin against the flop that drives it. The unit gates
stand at the first branch of the tree, so two flops behind different gates
share only the first two tree buffers, about 40 ps at FF. The early and
late derates (0.95 and 1.05) on the other 100 to 125 ps of each side's
clock path are not given back as reconvergence credit, about 10 ps against
the link. A link within one gate shares most of its clock path and gets
about 20 ps back. At FF::

  slice -> scatter, 1 hold buffer (22.0 ps):
    launch clock 141.6 ps (early), capture clock 168.8 ps (late),
    reconvergence credit -4.9 ps, hold time 9.6 ps, slack +25.3 ps
  within the scatter gate (u_engine.u_acc0.rdata[0] after u_scatter.acc_wdata[0]), no buffer:
    launch 147.2 ps, capture 169.4 ps, credit -21.8 ps, slack +34.9 ps

.. list-table::
   :header-rows: 1

   * - links at FF
     - count
     - capture clocked later (nominal)
     - slack (median)
     - slack without the buffers (median)
   * - one gate, no buffer
     - 8,478
     - 48%
     - +26.2 ps
     -
   * - one gate, buffered
     - 317
     - 68%
     - +28.0 ps
     - +12.9 ps
   * - two gates, no buffer
     - 757
     - 12%
     - +23.3 ps
     -
   * - two gates, buffered
     - 1,945
     - 64%
     - +28.9 ps
     - +5.0 ps

"Without the buffers" takes the delay from QN to SI off the slack. 1,896
of the 1,945 buffered links between gates would be below the flow's 16 ps
hold margin at FF without them. At SS the median would be +36.9 ps and 20
links would fall below 16 ps, which leaves FF to set them. The direction
matters. Links into the gate clocked later need buffers almost always, and
links the other way about half the time.

Suggestions
-----------

- Stitch the chains by clock gate. `flow/scan_stitch.tcl` cuts the core
  flops into eight vertical strips and orders each by place alone, so a
  chain changes gate 2,702 times. `clock_port` there already walks the
  clock through the gates. Ordering each strip's flops gate by gate, each
  gate's flops climbing and coming down as the strip does now, leaves 42
  changes of gate in the nine chains, on a model of that order on the final
  placement, for 29.5 mm of chain wire against 22.1 mm now (7.4 mm more,
  1.8% of the 414.6 mm routed). At this layout's rates (1.06 buffers a link
  between gates, 0.037 within one) the scan class would fall from 3,206 to
  about 490, some 2,700 buffers, 220 um2 and 0.22 mW at TT in the workload
  window. Of the 379 buffers that delay the functional loads of a flop's
  QN for its neighbour's SI, 369 stand on links between gates and would go
  as well. The spare flops, which sit on gated clocks, join their gate's
  segment. Scan shift, the equivalence of the placed netlist and the
  floorplan check's scan targets must be run again.
- Where a chain must change gate, a lockup latch, or the segments ordered
  from the later to the earlier branch once the tree is known, removes the
  rest. The order of the branches changed between 1.2 and 1.3, so it cannot
  be fixed at stitching, before the tree.
- The 576 buffers on the slice-to-scatter path into `queue_values` follow
  from the scatter branch arriving after the slice branch. The tree of 1.2
  had it 5 ps earlier and needed none there. Holding the scatter branch at or
  before the slice branch in the tree stage (checked from the clock
  report's arrivals by gate) would remove them, at the cost of that much
  setup on slice-to-scatter paths, which must be checked with `make
  stage-report`.
- The ports class is set by the budgets of the chain (100 ps of neighbour
  skew) and the SRAM class is small. Neither is worth a change of the flow.
  The idle power of the `cin_*` buffers comes from the random idle data of
  the bench, not from the layout.

Failure on bad inputs
---------------------

The report stops with a FAIL line and a nonzero exit on a missing
database, a list by cell that is missing, a line it cannot read, a cell
listed twice or whose parts miss its total, a list that lacks a cell of the
database or holds one more, a database without hold buffers and a buffer
in no class. Seen here::

  HOLD REPORT FAIL: cannot read the database .../eco/6_final_missing.odb
  HOLD REPORT FAIL: cannot read the power list .../ss_idle_cells.txt
  HOLD REPORT FAIL: .../short/ss_idle_cells.txt lacks 23743 cells of the database, e.g. _057761_ _057763_ _057764_
  HOLD REPORT FAIL: no instance named hold<n> in .../base/3_place.odb
  HOLD REPORT FAIL: .../tt_workload_cells.txt lists 2 cells that the database lacks, e.g. load_slew13669 load_slew13670

the last with the `eco` variant's lists against the `base` database. `make
sim-checks-fail` now also runs `make hold-report-fail`, which cuts a line
of the SS idle list to 30 characters as the power report's trial does,
and counts 21 trials. Run alone on the release build's lists::

  make hold-report-fail REPORT_DIR=$R/checks/power_report HOLD_DB=$R/layout/results/asap7/scu/eco/6_final.odb
  caught: hold/power_cut: HOLD REPORT FAIL: build/checks/fail/hold/cut/ss_idle_cells.txt, line 605: unread line ' 0.000000e+00 0.000000e+00 2.7'

The rest of `make sim-checks-fail` was not run, because its simulations
need the working build's netlists and chains.

Left alone
----------

- The suggestions above were not tried, and the regrouped order was only
  modelled, not stitched or routed.
- The hold report is not among `signoff-checks`, since it judges nothing but
  its inputs.
- The launch of a buffer is found by structure, as the nearest flops, SRAMs
  or ports behind its driver (all of them where they differ). The timing
  figures above come from the separate session, not from the report.
