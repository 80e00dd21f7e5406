Power by unit
=============

The power report gave the standard cells of the routed macro by group only
(sequential, combinational, clock network), so the largest consumers of the
22.15 mW at TT were not known. It now also splits them by unit at TT and SS,
in the workload and idle windows, with the SRAM estimates as before. We ran
it on the base of release 1.2, the timing ECO's result (variant ``eco``) with
its hand-off views, and the windows of this tree's bench. The workload run
passed on that netlist, although it has no `RELU`. We then ran it on the
first layout of release 1.3 (variant ``eco`` of this tree's RTL) with its
own windows.

How cells are counted
---------------------

Each corner's session now writes ``report_power -instances`` of every cell
with six places, once per window, beside its table. The report reads these
lists strictly. A line that is not a cell's four figures and name, a cell
whose internal, switching and leakage power miss its total, and a list that
lacks a cell of the netlist or holds one more all fail the report. The rows
of each window must add up to the groups of that window within the rounding
of the printed digits, the standard cells to the groups less the SRAMs and
the SRAM cells to the macro group.

The rows are found in the routed netlist by the rules of
``checks/power_units.tsv``, and the first rule that matches a cell gives its
row. A cell that matches none fails the report. Registers, clock gates and
SRAMs keep their RTL paths (``u_engine.u_requant.*``), but synthesis names
the other 42,307 logic cells by number only (``_057420_``). The release 1.3
layout adds 471 cells that the router's timing repair rebuilt from such
logic (``remap8118``), and these count the same way. Each of them takes the
unit that most of its connected cells have, in waves out from the cells
named by unit, as the unit picture does ("Placement by unit"). A border cell
can therefore count in the neighbouring unit, and each table gives the cells
found by name beside the total. Nets of more than 40 cell pins vote only
once the waves stop. On the base of release 1.2, ten waves reached all but
two inverters, one of which has no net under 41 pins, and one more wave with
the large nets reached those. A logic cell that no wave reaches fails the
report.

The layout's cells come first, by name or cell, whatever unit's name they
carry:

.. list-table::
   :header-rows: 1

   * - row
     - found by
     - cells in the release 1.2 base
   * - clock tree
     - ``clkbuf_*``
     - 379
   * - hold buffers
     - ``hold<n>``
     - 4,084
   * - repair buffers
     - ``rebuffer<n>`` (3,572), ``load_slew<n>`` (15, one of them from the
       ECO stage), and in release 1.3 ``scan_enable_split<n>`` from the split
       of the scan enable tree after placement
     - 3,587
   * - port buffers
     - ``input<n>``, ``output<n>``
     - 314
   * - tie cells
     - cell ``TIEHI*`` or ``TIELO*`` outside the spare cells
     - 137
   * - spare cells
     - ``spare_*``, their own tie cells included
     - 608

The tie cells are the one case of layout cells inside a unit's name space.
The 128 TIELO that tie the accumulator SRAMs' inputs are named
``u_engine.u_acc0.u_macro_<n>`` and ``u_engine.u_acc1.u_macro_<n>``, and the
9 TIEHI of the reset synchronizers are named after their flop
(``u_core_reset.release_stages[0]$_DFF_PN0__138``). All 137 count in the tie
row. The unit clock gates count in the unit whose path they carry
(``u_engine.u_gate_*`` in the engine's own cells, ``u_loader_gate`` and the
others at the top level), so the clock tree row is the clock group less the
ICGs' 0.013 mW.

Result
------

Standard cells of the release 1.2 base in mW, in the order of the TT
workload figures:

.. list-table::
   :header-rows: 1

   * - row
     - cells (named)
     - TT workload
     - share
     - SS workload
     - TT idle
     - SS idle
   * - clock tree
     - 379 (379)
     - 5.062
     - 22.9%
     - 4.011
     - 0.350
     - 0.309
   * - ``u_engine.u_scatter``
     - 11,594 (2,827)
     - 3.989
     - 18.0%
     - 3.177
     - 0.003
     - 0.033
   * - ``u_engine.u_gather``
     - 4,293 (1,132)
     - 1.900
     - 8.6%
     - 1.542
     - 0.003
     - 0.025
   * - ``u_engine.u_wbuf``
     - 2,826 (298)
     - 1.676
     - 7.6%
     - 1.370
     - 0.001
     - 0.012
   * - ``u_engine.g_slice[0]`` to ``[3]``
     - 9,834 (2,048)
     - 4.989 (1.117 to 1.338 each)
     - 22.5%
     - 4.038
     - 0.004
     - 0.039
   * - repair buffers
     - 3,587 (3,587)
     - 1.023
     - 4.6%
     - 0.870
     - 0.010
     - 0.068
   * - ``u_wgt0`` to ``u_wgt3``
     - 898 (196)
     - 0.795
     - 3.6%
     - 0.635
     - 0.000
     - 0.002
   * - ``u_ctrl``
     - 1,672 (432)
     - 0.616
     - 2.8%
     - 0.494
     - 0.095
     - 0.082
   * - ``u_engine.u_requant``
     - 9,101 (1,557)
     - 0.616
     - 2.8%
     - 0.542
     - 0.006
     - 0.049
   * - ``u_engine.u_acc0``, ``u_acc1``
     - 1,298 (386)
     - 0.569
     - 2.6%
     - 0.450
     - 0.000
     - 0.002
   * - hold buffers
     - 4,084 (4,084)
     - 0.255
     - 1.2%
     - 0.207
     - 0.117
     - 0.102
   * - 11 rows more
     - 13,307 (3,640)
     - 0.659
     - 3.0%
     - 0.658
     - 0.184
     - 0.278
   * - standard cells
     - 62,873 (20,566)
     - 22.149
     - 100%
     - 17.996
     - 0.774
     - 1.001

The clock tree and the datapath take most of the workload power:
the tree, the scatter unit with its partial sums, the gather, the weight
buffer and the four slices come to 17.6 of the 22.15 mW, most of it internal
power. The grouping unit holds 9,424 cells
but takes 0.03 mW, because its clock gate is closed while the tiles compute.
Idle, the tree takes 45% at TT, the hold buffers 15%, the sequencer 12% and
the port buffers and the AHB-Lite slave 7% each. At SS, leakage moves the
grouping unit (0.10 mW) and the repair buffers up the idle list.

Release 1.3
-----------

The first run on the release 1.3 layout stopped on ``471 cells match no
rule, e.g. remap8118, ...``, and with those counted as logic on ``1 cell
matches no rule, e.g. scan_enable_split7870``. Both rules were added, and
the report then passed. Its rows are close to those of the base of release
1.2, at TT in the workload window in mW:

.. list-table::
   :header-rows: 1

   * - row
     - release 1.2 base
     - release 1.3
   * - clock tree
     - 5.062
     - 5.077
   * - ``u_engine.u_scatter``
     - 3.989
     - 3.983
   * - ``u_engine.g_slice[0]`` to ``[3]``
     - 4.989
     - 5.270
   * - ``u_engine.u_gather``
     - 1.900
     - 1.868
   * - ``u_engine.u_wbuf``
     - 1.676
     - 1.549
   * - repair buffers
     - 1.023
     - 0.958
   * - hold buffers (cells)
     - 0.255 (4,084)
     - 0.314 (4,894)
   * - standard cells
     - 22.149
     - 22.246

Idle, the release 1.3 layout takes 0.744 mW at TT and 0.915 mW at SS, with
18.02 mW in the workload window at SS.

Failure on bad inputs
---------------------

``make power-report-fail`` writes the report again from the tables and cell
lists of the last ``make power-report``, each time with one fault, and
``make sim-checks-fail`` now runs it too. The netlist of the windows cannot
change without a new simulation, so the cell that no wave reaches is shown
on ``make power-units``, which gives the rows of a netlist alone.

.. list-table::
   :header-rows: 1

   * - fault
     - stop
   * - rules without ``u_engine.u_wbuf``
     - ``298 cells match no rule, e.g. u_engine.u_wbuf.route_active[0]$_DFF_P_, ...``
   * - rules without the SRAM rows
     - ``the SRAM u_feat0.u_macro falls in no SRAM row of ...``
   * - a logic cell with every pin tied low
     - ``synthesized logic: 1 cell has no path to a cell named by unit, e.g. _057420_``
   * - one cell at ten times its power in the TT workload list
     - ``the standard-cell rows' internal power adds up to 14.632531 mW, the groups give 14.626996 mW``
   * - one cell's total doubled in the SS idle list
     - ``line 543: internal, switching and leakage of _060932_ do not add up to its total``
   * - a line of the SS idle list cut to 30 characters
     - ``line 543: unread line ' 0.000000e+00 0.000000e+00 2.9'``
   * - one cell left out of the TT workload list
     - ``lacks 1 cell of the netlist, e.g. _071774_``

All seven were caught on both layouts. The other checks of ``make sim-checks-fail`` were not
run again here, because their inputs (the sign-off folder of the drop
estimate among them) are not in this build.

Run time
--------

With the windows already simulated, ``make power-report`` took 14.1 s before
and 21 to 27 s in three runs after, on the same inputs and a loaded machine.
The four lists by cell take about 0.6 s each in the corners' sessions. The
report's script took 0.5 to 0.7 s before and 9 to 10 s after, of which
reading the netlist takes 1.5 s, the waves 3 s and the four lists 3.6 s. The
simulation of the windows (101 s on the release 1.2 base) is unchanged.

Left alone
----------

- The release 1.3 layout was built from a later commit than this tree, with
  the split of the scan enable tree. A first build had stopped at its
  floorplan check (``scan_enable_tree``, 68 pins on one net against 64).
- The functional ECO's variant ``relu`` has the same cell names as ``eco``,
  and its netlist was split without a cell left over, but its report was not
  run.
- The plan (Power and IR drop) gave 22.5 mW for the standard cells at TT,
  the integration notes and this report 22.15 mW. The plan and the notes now
  give release 1.3's 22.25 mW.
- The port buffers take more idle (0.057 mW) than in the workload window
  (0.022 mW) at TT, and the hold buffers 0.117 mW idle. Neither was looked
  into.
