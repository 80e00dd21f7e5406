Placement by unit
=================

The routed picture in the README shows mostly the M5 to M7 wiring, so the
units' placement, the chain channel and the memory columns cannot be seen
there. ``make unit-picture`` draws the placement of the routed layout (the
final DEF of commit 04b8372, rebuilt unchanged at 21396b3) with the standard
cells coloured by unit and the SRAMs named, into ``runs/scu_units.png``.

.. image:: scu_units.png
   :width: 400

Registers are coloured by instance name. Synthesis names the other 43,000
logic cells by number only, so each of them takes the unit that most of its
connected cells have, found outward from the registers. Cells on the border
between two units can therefore take the neighbour's colour. Clock-tree and
repair buffers are grey. The GUI has eight highlight colours, so the four
slices share one, and so do the sequencer with the AHB-Lite slave and the
chain with the loader.

.. list-table::
   :header-rows: 1

   * - unit
     - place
     - cells (named)
   * - scatter
     - between the accumulators and down the centre, mixed with the slices
     - 12,554 (3,213)
   * - slices 0 to 3
     - the centre block below the accumulators
     - 11,162 (2,048)
   * - grouping
     - two blocks in the south-east
     - 9,638 (1,842)
   * - requantizer
     - lanes in the south-west, output stage at the north edge between the
       accumulators
     - 8,674 (1,557)
   * - gather
     - along the west column beside the pair memories
     - 5,396 (1,372)
   * - weight buffer
     - east of the centre beside the weight banks
     - 3,598 (494)
   * - sequencer, AHB-Lite
     - the south band down to the south edge
     - 2,139 (546)
   * - chain, loader
     - the west end of the chain channel
     - 1,426 (361)

The SRAMs stand in the west and east columns and the accumulators at the
north edge. The chain channel crosses between the second and third macro of
each column, at y = 157 to 169 um.

Two things differ from the floorplan in the plan (Floorplan). The
requantizer's lanes were placed in the south-west, and only its output stage
sits between the accumulators. The chain's east port registers sit at x = 30
to 50 um, near the west end of the channel, and buffers carry the copy to the
east pins. Both were left as they are: the chain paths keep +456 ps of setup
at SS across the seam (run record "Clock skew between abutted copies").

The script stops when a unit matches no cell by name. It was seen to fail on
a DEF with ``u_chain`` and ``u_loader`` renamed, and on an output folder that
cannot be written.

The picture in runs/ was drawn again for the 869 ps layout, whose lanes sit
in a region between the accumulators (run record "Layout at 869 ps"). The
table above describes the layout of commit 04b8372.
