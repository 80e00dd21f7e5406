Layout at 869 ps
================

The same RTL (commit 2354856) was laid out again with `clk` at 869 ps. The
first run, with the flow of release 1.0 and only the period changed, met
the grade at once: setup +22.6 ps at SS and hold +13.0 ps at FF in
sign-off's timing group (`signoff run --only timing`, commit 42c591f). Its
electrical check failed on `res_ready`, whose port buffer timing-driven
placement had taken out. The runs below then dealt with the findings on
release 1.0, each judged at placement and global route before routing.
Every run used 8 threads.

Why the requantizer went south
------------------------------

Synthesis keeps the hierarchy only in register names, so the requantizer's
cells were found by the names of its registers and the logic in front of
them. On the first 869 ps layout its lane registers (operands, partial
products, sums, rounding) sat at y = 60 to 80 um, its layer values
(`scale_active`, the two 48-bit rounding biases) at y = 48 to 55 um, and
its row queue and result registers at y = 235 to 253 um under the `res_*`
pins. The accumulators' read pins face the channel between the banks at
y = 173 to 257 um.

The pull comes from the layer values. The sequencer's copies of `SCALE`
(`pending_scale`, `layer_scale`, 96 bits each) sit in the south band beside
the AHB-Lite slave, and reach the requantizer's 96-bit `scale_active` at
each drain start. `scale_active` and the biases fan out to both lanes, so
the lanes follow them south, and only the 32-bit operand and the 8-bit
result of each lane cross back north. The drain thus crossed the centre
twice.

Regions
-------

The placer keeps the cells of a region inside its box and all other cells
outside it, so a region is a fence. The variants:

.. list-table::
   :header-rows: 1

   * - variant
     - region and its cells
     - HPWL after placement (mm)
     - wire at global route (mm)
     - overflow (tracks)
     - slack at global route (ps)
     - routed slack (ps)
   * - b
     - none
     - 355.0
     - 522.0
     - 5
     - +9.5
     - +11.0
   * - c
     - every requantizer register, the channel and 30 um below it
     - 502.8
     - (tree missed 350 ps: 378.5 ps, 74 ps of skew)
     -
     -
     -
   * - d
     - lane registers and layer values, lower 60 um of the channel
     - 447.7
     - 621.1
     - 174
     - +12.4
     - +19.6
   * - e
     - as d with the sequencer's copies, 40 um under the banks, 10 um wider
       than the channel on each side
     - 437.8
     - 609.7
     - 148
     - +23.0
     - +27.8
   * - f
     - as e, at the north end of the channel
     - 515.2
     - global route failed (GRT-0116)
     -
     -
     -
   * - g
     - as e with the logic in front of each register, box sized for 60%
       density (48.6 x 41.0 um)
     - 390.7
     - 561.7
     - 9
     - +11.3
     - +17.3
   * - h
     - as g with the drain control
     - 393.0
     - 568.4
     - 1
     - +13.0
     - (tree at 346.5 ps)
   * - i
     - as g, and a second region for the row queue and result registers at
       the north end of the channel
     - 419.6
     - 589.4
     - 5
     - +9.5
     -

Fences that held registers alone (d, e, f) kept the lanes' multipliers and
adders out of their own box, so the logic sat around it and the wire at
global route grew by 17 to 19%, or the route failed. Adding the logic in front of each chosen register (g), found by
walking back from its data pin to registers, ports and macros, brought the
growth to 8% with little overflow. Routed, g has 6 ps more setup slack than
b. Holding the result queue at the north end as well (i) cost another 5% of
wire and 1.8 ps at global route, because the scatter adders fill that end of
the channel, so the queue stays with the lanes. We took g. `flow/place_regions.tcl`
finds the accumulator banks and the `res_*` pins by query, checks that the
pins lie between the banks, and sizes the box from the chosen cells' area:
1,216 registers and 6,930 logic cells, 1,196 um2, in x = 44.8 to 93.4 um,
y = 132.0 to 173.0 um.

.. image:: scu_units.png
   :width: 400

The unit picture (`make unit-picture` on the signed-off layout) shows the
lanes with the sequencer's copies (dark green inside the box) at the mouth
of the channel, the scatter adders in the channel, and the row queue with
the drain control just west of the box.

Chain port registers
--------------------

The constraints now give `cout_*` a minimum output delay of -100 ps for a
neighbour whose clock is 100 ps late. The layout repairs that with hold
buffers on the output paths. On the signed-off layout the east port
registers sit at x = 29 to 40 um, beside the west ones at x = 11 to 16 um,
so the 130 um crossing lies on the output path. The worst `cout_*` path at SS
(`cout_data[38]`) carries five hold buffers worth 266 ps and meets the 330 ps
output budget with 30.2 ps to spare, and the worst at FF holds 26.1 ps
beyond the 100 ps. Its delay is set by hold, not by the crossing, so a
register stage moved into the middle of the channel would only shorten the
wire that the hold buffers then make up again, while the stage between the
two port registers has 389 ps of slack (`make stage-report`). The split is
left as it is. The pair run: hold at FF +71.5 ps with the east clock 100 ps
late, setup at SS +69.4 ps with it 100 ps early, against +12.0 and +356.3 ps
in release 1.0.

Threshold voltages
------------------

The repairs choose LVT and SLVT cells where a path asks for them, and the
ECO swapped five more. The signed-off layout holds 50,850 RVT, 8,960 LVT and
2,861 SLVT cells of 62,671 (4.6% SLVT, `make cell-mix`), against 53,767,
7,058 and 2,241 at 943 ps. Leakage at SS is 0.37 mW of the 18.3 mW of
standard-cell power in the workload window and 0.38 of 0.91 mW in the idle
window, where it is 42%. The idle ratio is 5.00% at SS and 3.16% at TT (power
report), under the 15% limit.

ECO
---

`make eco` starts from the routed base database, with the clock tree, the
cells on it and the port nets held. On this layout nothing missed, so the
stage repaired to its setup margin of 20 ps only:

.. code-block:: text

   cells added                        0
   cells resized                      9
   cells moved                        1
   cells moved and resized            1
   nets rerouted                     19
   clock nets rerouted                0
   clock tree cells changed           0
   pins changed                       0
   slack (ps)      before worst  before total   after worst   after total
   setup slow             17.28          0.00         20.18          0.00
   hold slow              33.70          0.00         33.70          0.00
   hold fast              13.53          0.00         13.53          0.00

Four cells were upsized and five swapped to a faster threshold, one of the
upsized cells had to move one site to fit, and the 19 nets of the changed
cells were routed again with no DRC, antenna or open. The hold margin is
4 ps, because the hold repair pads every end that meets hold narrowly as
soon as it runs: with a margin of 14 ps it added 1,483 buffers where no end
was below 13.5 ps. The stage's harder cases (the same database timed at
820 ps: 1,815 cells added, 1,009 resized, 18 moved, setup from -32.3 to
+4.1 ps; and with the chain hold constraint before the layout had seen it:
73 hold misses of up to -36.3 ps mended with 1,904 buffers) routed clean as
well, and are not part of the release.

What was not checked
--------------------

- Variants c, f, h and i were not routed, and each variant is one draw of
  the placer. Differences of a few ps between the routed variants are within
  what a different seed gives.
- The results placement was judged by wire and slack only, not by the
  power of the result bus.
