Bromeliad-SCU integration notes
===============================

`scu` is a flat ASAP7 hard macro, 138.24 um wide and 259.2 um tall as
planned. The accelerator places 32 copies in four rows of eight, abutted east
to west, and each copy computes one group of output channels of the same tile
stream. The interface specification gives the ports, the tile format and the
registers. These notes cover what the accelerator must do around the macro.

Array by abutment
-----------------

- The macro's width is the array pitch. Copies in a row touch, and each
  `cout_*` pin meets the `cin_*` pin of its eastern neighbour at the same y
  offset on M4, with no wire between them.
- The source drives the `cin_*` pins of the western copy of each row. The
  `cout_*` pins of the eastern copy are left open.
- A beat leaves each copy two cycles after it enters, so the eighth copy of a
  row sees it 14 cycles after the first.
- The constraints assume that all inputs are driven by a
  `BUFx2_ASAP7_75t_R` and that all outputs drive 10 fF.
- Each copy needs a distinct `GROUP` value, 0 to 31, written before the first
  layer-first tile. A core reset clears `GROUP` and the layer settings, so the
  host writes them again after each core reset.
- Signals inside the macro use M1 to M7 and its supply mesh takes M8 and M9,
  so the accelerator routes no signal across it. The results leave on the
  north edge, and the AHB-Lite bus, `irq_done`, the clocks, the resets and
  scan on the south edge.

Each copy posts one completion per header, with no tile number. The host waits
for one completion from each of the 32 copies for each tile it sends. A tile
that completes at its end beat (an empty or malformed tile) may complete before
the tile ahead of it has drained.

Source rules
------------

The source must keep these rules. Each one bounds a queue or a window inside
the macro.

- At most one header every 64 core cycles. The handshake of one completion
  takes about 22 core cycles, so completions do not build up in normal
  traffic.
- No header within 300 core cycles of the release of `rst_n`. The accumulators
  are zeroed in that time, and a header that arrives meanwhile is dropped.
- A fabric reset shorter than 10 us while tiles are sent. Completions wait in
  8-bit counters in the core while the fabric is in reset, and 10 us at one
  header every 64 cycles fills at most 168 of 255 (166 headers and two tiles
  already in flight).
- Each reset held low for at least 20 ns, with both clocks running, and
  `hresetn` released on a rising edge of `hclk`.
- A layer-first tile carries 27 x C weight words for each of the 32
  groups. A copy that keeps any other number reports the tile as malformed and
  drops the rest of the layer.

A core reset of one copy drops its `cout_valid`, so all copies east of it lose
beats of the tile in flight and report that tile as malformed. We recommend
that a row's copies be reset together, or that the source send the tile again
after such a reset.

Clocks and resets
-----------------

The `clk` pin is at the centre of the south edge. The macro's tree keeps
insertion delay within 350 ps at SS and skew within 80 ps. The chain crosses
the seam from one copy's east port register to its neighbour's west port
register, and the pair of abutted copies is timed with both `clk` pins on one
net and no skew between them. The accelerator's tree may spend on skew between
neighbours' `clk` pins only the hold margin that this pair run gives.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - skew allowed between the `clk` pins of abutted copies
     - 100 ps either way, against 112 ps of hold slack at FF and 456 ps of
       setup slack at SS on the worst chain path with equal arrival (pair
       timing run of the routed layout, commit 04b8372)

`hclk` is asynchronous to `clk`, and no relation between them is needed.
`rst_n` and `hresetn` may be asserted at any time. `scan_en` must be low in
functional mode, and all nine scan chains shift at 10 ns on both clocks.

Power feed
----------

The supply pins are the M9 straps of VDD and VSS, kept clear of the east and
west edges, so neighbours' straps do not touch. The accelerator connects its
bumps to these straps. The macro's static drop is analysed at the typical
corner (0.7 V) with the workload's power, fed at points on the M9 straps that
stand for the array's bumps. The analysis assumes 16 um bump pads on a grid
of 51.84 um (six array pitches) for each rail, with VSS 8.64 um east of VDD.
Each pad feeds the M9 straps of its rail under it, at five points along each
strap, 4 um apart.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - bump centres
     - straps fed by each bump
   * - VDD
     - M9
     - x = 17.28, 69.12 and 120.96 um; y = 25.92, 77.76, 129.60, 181.44 and
       233.28 um
     - the two VDD straps within 8 um of the centre
   * - VSS
     - M9
     - x = 25.92, 77.76 and 129.60 um; the same rows
     - the two VSS straps within 8 um of the centre

The M9 straps are 2 um wide, a VSS and a VDD strap every 8.64 um, VSS
centred at 2.02 um plus multiples of 8.64 um and VDD at 6.34 um plus
multiples. The outermost straps lie 1.02 um inside the west edge and 1.30 um
inside the east edge, so abutted copies' straps keep the same 2.32 um spacing
across the seam.

The drop limit is 3% on each rail, 21 mV at 0.7 V, and covers the path from
the bumps to the cells. We plan 2% (14 mV) inside the macro and leave 1%
(7 mV) for the accelerator's grid between the bumps and our straps. The SRAMs'
power in this analysis is the specification's 3 mW for each 256x64 and 8 mW
for each 256x256, so the drop is an estimate.

Views handed over
-----------------

`make views` builds every view from the routed database into build/views/,
and `make signoff` rebuilds them from a clean checkout. None is committed.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - status
   * - GDS
     - the routed macro merged with the cell layouts (`scu.gds`). The kit has
       no layouts of the SRAMs, so the GDS leaves them out.
     - built
   * - LEF
     - abstract with the outline, the signal pins, the M9 supply straps and
       the obstructions (`scu.lef`), checked for east and west pin pairs
     - built
   * - Liberty
     - SS (0.63 V, 100 C), TT and FF timing models of the routed macro
       (`scu_ss.lib`, `scu_tt.lib`, `scu_ff.lib`), each written in a session
       of its own
     - built; SRAM paths are estimates
   * - netlist
     - the routed netlist with the scan chains (`scu.v`)
     - built
   * - SPEF
     - parasitics of the routed macro at each corner
     - built
   * - SDC
     - the routed layout's functional constraints (`scu.sdc`); the scan shift
       constraints are constraints/scu_shift.sdc
     - built
   * - power report
     - power of the workload run at the typical corner from sign-off
       (power/ in its output), and the idle ratio from `make idle-power`
     - built by the runs, figures in the README

Two abutted copies timed from the Liberty models must agree with the flat
timing of the same pair within 10 ps on every chain path. Figures that rest on
the typical-only SRAM views are marked as estimates where they appear.
