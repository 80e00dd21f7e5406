Hold buffers on the input ports
===============================

The routed layout of release 2.0 holds 1,709 hold buffers, and the hold
report puts 644 of them in its port class. We counted the buffers that sit
between an input port and its first register, grouped by port, and timed at
FF what each group keeps without them. Nothing in the constraints, the flow
or the layout was changed. The figures are meant for the next release, which
could ask the accelerator for a minimum input delay in place of these
buffers.

Where the buffers are
---------------------

A buffer counts for a port when the hold report traces its driver back to
that port through buffers and inverters alone. `make port-hold` finds the
same 238 such buffers as the hold report's table by buffer, and its table of
644 port-class buffers splits as below.

.. list-table::
   :header-rows: 1

   * - group
     - ports with buffers
     - hold buffers
     - BUFx2 / BUFx4
     - per port
     - hold report class
   * - `cin_*`
     - 73 of 73
     - 216
     - 131 / 85
     - 2 to 3
     - ports
   * - `res_ready`
     - 0
     - 0
     - -
     - -
     - -
   * - `ahb_*`, `hresetn`
     - 0
     - 0
     - -
     - -
     - -
   * - `scan_in*`
     - 9 of 9
     - 22
     - 5 / 17
     - 2 to 3
     - scan shift
   * - others (`scan_en`, `rst_n`)
     - 0
     - 0
     - -
     - -
     - -
   * - `cout_*`, output side
     - 73 of 73
     - 428
     - 250 / 178
     - 2 to 8
     - ports

So 428 of the 644 port-class buffers are on the output side. They hold the
-100 ps minimum output delay of `cout_*` for a late east neighbour, and they
stay. Two more buffers sit behind logic on input paths and are counted as
functional: `hold10831` on the worst hold path of `res_ready` (13.9 ps), and
`hold11034` in the AHB-Lite address decode, on no worst path.

The input budgets count from the mean clock arrival at the registers
(`-reference_pin` on the register nearest the mean), so the input paths do
not have to cover the macro's insertion delay of 276.2 ps at SS. At FF the
reference register is clocked at 135.8 ps and the chain's west port
registers, behind `u_chain.u_west_gate`, at about 158 ps. With the hold time
and the 8 ps of hold uncertainty a `cin_*` path must take 27 to 35 ps from
the port to its register. Without its buffers it takes about 14 ps, and the
buffers add 34 to 47 ps.

Method
------

The buffers were bypassed in copies of the routed netlist and of the FF
SPEF. Each buffer is deleted, its loads are moved to the net in front of it,
and the nets of a chain are merged into one SPEF net in which the buffer's
input and output pins become one node. The merged wire therefore runs
through the places where the buffers stood. The copies were timed with the
same libraries, derates and constraints as the release: in the unchanged
pair model (flat, FF, east `clk` 100 ps late) and in a session of one copy
with the functional and the shift constraints.

The timing engine then computes the driver's delay into the larger load and
the slew at the register itself, so the figure needs no estimate. The wire
through the buffers' places is at least as long as a direct route, and so it
may overstate the delay that is left. A second figure therefore takes the
buffered path's delay from the input pin of its first port buffer to the
register out of the release's own slack, which drops that wire entirely.
The bypass gives the higher slack on every port, by 0.4 to 5.2 ps, and by at
most 2.5 ps on the worst port of a group. The minimum delays below use the
lower figure.

The run checks that every port without buffers keeps its slack to 0.01 ps
in the bypassed copy and that every port with buffers loses slack. The pair
run on the release copy equals the release build's flat FF run at +100 ps,
bit for bit.

Results
-------

Worst hold slack at FF of each group, in ps. Own budget is the constraints'
minimum input delay of 0 at the mean clock arrival. The pair is two abutted
copies with the east copy's `clk` 100 ps late, which only `cin_*` meets.
The shift constraints give the same figures as the functional ones.

.. list-table::
   :header-rows: 1

   * - group
     - own budget, release
     - own budget, without buffers (bypassed / subtracted)
     - pair at +100 ps, release
     - pair at +100 ps, without buffers (bypassed / subtracted)
     - minimum input delay for 10 ps of slack
   * - `cin_*`
     - +22.9 (`cin_data[15]`)
     - -19.1 / -20.6 (`cin_data[60]`)
     - +61.4 (`cin_data[9]`)
     - +20.5 / +18.0 (`cin_data[11]`)
     - 30.6, so 31
   * - `res_ready`
     - +32.8
     - +32.8 (no port buffers)
     - not modelled
     - not modelled
     - -22.8, the present 0 holds
   * - `ahb_*`, `hresetn`
     - +15.4 (`hresetn`)
     - +15.4 (no port buffers)
     - no neighbour
     - no neighbour
     - -5.4, the present 0 holds
   * - `scan_in*`
     - +15.3 (`scan_in[8]`)
     - -22.1 / -22.6 (`scan_in[4]`)
     - no neighbour
     - no neighbour
     - 32.6, so 33

The margin of 10 ps lies on top of the 8 ps of hold uncertainty that the
slack already holds. It is what the layout's hold repair leaves at FF as a
session of that corner alone times it: the repair keeps 16 ps
(`HOLD_SLACK_MARGIN`) in a session of both corners, which reads hold at FF
about 5 ps better. A slack moves one for one with the input delay, so the
minimum delay is the margin less the lower slack without buffers.

What the integration notes could then say:

- `cin_*` must hold for at least 31 ps after the macro's mean clock arrival,
  so the source that drives the west copy of a row must keep that. In the
  array the neighbour's `cout_*` paths give more than their constraint asks,
  and two unbuffered copies keep 18.0 ps at 100 ps late and 10 ps up to
  108 ps late, so the notes' 100 ps of neighbour skew would still hold. With
  the budgets split as now, each side holding its own part, the `cout_*`
  minimum output delay would have to become -131 ps to keep 100 ps for the
  neighbour.
- `scan_in*` must hold for at least 33 ps after the mean arrival of its
  clock, which the tester gives easily at the 10 ns shift period.
- `res_ready`, `ahb_*` and `hresetn` have no port buffers and keep the
  present minimum delay of 0. `res_ready` keeps +18.8 ps even without
  `hold10831`, by subtraction.

Commands
--------

The release build's routed database, its hold report table, the routed
netlist and the FF SPEF of the views were copied into build/release first.
Both runs used 2 threads.

.. code-block:: none

   make port-hold PORT_HOLD_DB=build/release/6_final.odb \
     PORT_HOLD_TABLE=build/release/hold_6_final.tsv \
     PORT_HOLD_NETLIST=build/release/scu.v PORT_HOLD_SPEF=build/release/scu_ff.spef
   make port-hold-fail    (same variables)

`make port-hold` took 1 min 40 s, most of it in joining the pair's SPEF
twice. Lines from its report (build/pair/port_hold/slack.rpt):

.. code-block:: none

   cin_*   216  +22.9 cin_data[15]  -19.1 cin_data[60]  -20.6 cin_data[60]  +61.4 cin_data[9]  +20.5 cin_data[11]  +18.0 cin_data[11]
   cin_data[60] (func) needs  32.9 ps and has  13.7 ps without its buffers
   Without the cin_* buffers two abutted copies keep 10 ps of hold with the east copy's clk up to 108.0 ps late.
   PORT HOLD WRITTEN: 82 inputs with port hold buffers, 73 seam bits

Failing inputs
--------------

`make port-hold-fail` took 8 s and stopped the run on each of these:

.. code-block:: none

   caught: hold_table: PORT HOLD FAIL: the buffer table disagrees with the hold report build/pair/port_hold_fail/hold_short.tsv
   caught: netlist: PORT HOLD FAIL: 1 of the buffers are missing from build/pair/port_hold_fail/short.v
   caught: spef: PORT HOLD FAIL: build/pair/port_hold_fail/none.spef is missing
   caught: summary: PORT HOLD FAIL: 1 inconsistencies between the release and the bypassed copy

A SPEF net that names a pin the netlist lacks is only a warning in the
timing session. The bypassed netlist timed with the unmerged SPEF gave such
warnings (STA-1647, STA-1654), and the guard that the target runs on every
session log failed on that log.

What was not run
----------------

- No layout was made without the buffers. A new route to the register may
  be shorter than the merged wire, which the subtracted figure bounds.
- Only hold at FF was timed. Setup at SS and the TT corner were not run, and
  the bypass can only add setup slack.
- The Liberty views were not written for the bypassed copy, so the pair ran
  flat only.
- `res_ready` comes from the row collector, which no model holds. The AHB-Lite
  ports and the scan inputs have no neighbour and were judged on their own
  budgets only.
- The two buffers behind logic were not bypassed.
- Coupling capacitance between two nets that were merged into one is
  grounded at one of its nodes, which leaves the total unchanged.
