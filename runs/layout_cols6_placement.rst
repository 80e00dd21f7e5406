Outline and placement at six columns
====================================

With `COLS` at 6 the synthesized netlist has 54,981 standard cells and
7,582 um2 of cell area besides the 11,204 um2 of macros. We derived the
outline again from these figures at 54% utilization, as the plan does
(Floorplan), and ran floorplan and placement on commit 59db874.

Outline
-------

A core of 34,789 um2 is needed. Sixteen array pitches give a die 138.24 um
wide, and the height that follows is 259.20 um (120 x 2.16 um), a core of
136.51 x 254.88 um and 54.0% by the synthesis area. The height is 1.88 times
the width. This keeps the plan's height of 259.2 um and moves the width one
pitch, as the plan allows. Fifteen pitches would give 2.13
times, just as far from twice the width, and would leave 19.9 um between the
accumulators for the scatter adders and their pins, against 28.6 um. We
kept sixteen pitches. The
derivation stands in ``flow/config.mk``.

The floorplan check counts 54.6%, because it takes each cell at its LEF size,
which is slightly above the Liberty area that synthesis sums. It passed 45
items on the floorplan and 58 on the placement.

The floorplan check first failed on the floorplan view with 128 cells inside
a macro halo. These are tie cells for the accumulators' unused upper
columns, which the floorplan step places on the SRAM pins that they drive and
which placement then legalizes. The check now leaves tie cells out at the
floorplan stage only, and still counts them after placement, where none is
inside a halo.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - WNS at SS (ps)
     - TNS (ps)
     - hold, ideal clocks (ps)
     - area (um2)
   * - first placement
     - eight columns
     - -54.3
     - -177.4
     - +5.3
     - 21,720
   * - this run
     - six columns
     - +32.0
     - 0
     - -1.4
     - 20,179

From the placement report::

  worst slack max 31.95
  tns max 0.00
  worst slack min -1.44
  Design area 20179 um^2 58% utilization.

The path that missed by 54 ps in the first placement (`res_ready` into the
sequencer's count) no longer shows, now that the drain's end is registered
and the count sum is split. The worst paths at SS are the requantizer's
partial products (`scale` to `partial`, +32 ps), the MAC multiply from
`u_gather.operand_feature` to a slice's `product` (+45 ps) and the loader's
malformed check (+46 ps). None needs a change in the RTL.

What was not checked
--------------------

- Hold is with ideal clocks here. The tree and its repair follow in the
  clock tree record.
- The placement was not run with other seeds.
