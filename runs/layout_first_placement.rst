First floorplan and placement
=============================

The first placement of the synthesized design (commit 6c27ac7) used the
outline derived in flow/config.mk, 138.24 x 278.64 um, with 9,102 um2 of cells
and 11,204 um2 of macros at 54.3% of the core (58.0% once placed, with taps
and repair). The flow swapped 13,446 flops for scan flops, left the 8 reset
synchronizer flops out, and stitched eight core chains of 1,666 or 1,667
flops and one fabric chain of 114. The floorplan check passed on both views
(45 and 58 items).

Placed timing at SS misses the stage's aim of -47 ps:

.. list-table::
   :header-rows: 1

   * - step
     - WNS at SS (ps)
     - TNS (ps)
     - failing endpoints
   * - before setup repair
     - -82.7
     - -287.4
     - 7
   * - after setup repair
     - -62.4
     - -241.8
     - 16
   * - after detailed placement
     - -54.3
     - -177.4
     -

The worst paths:

- `res_ready` to `u_ctrl.pending`, -54.3 ps. The port's 425 ps input delay
  leaves about 470 ps, and the path then runs through an OR, four inverters of
  repair and an eight-bit ripple carry of full adders before the register.
  This is an RTL fix in the sequencer: take `res_ready` into the counter as a
  select between two sums computed ahead, or register it first, so that the
  carry chain leaves the port path. Placement cannot recover it.
- `u_loader.write_data` to `u_loader.counts_sum`, -10.6 ps: the sum of the
  pair counts, one adder stage too long for the cycle.
- `u_engine.u_gather.operand_feature` to a slice's `product`, -9.5 ps, and
  `u_wbuf.weight` to `product`, -4.2 ps: the 8x8 multiply, the plan's
  longest planned stage.
- `u_requant` `scale` or `value` to `partial`, -6.5 ps: the requantizer's
  partial products.

SLVT is on 3.3% of the cells. Hold at the fast corner is +5.3 ps with ideal
clocks.

Outline derivation
------------------

While the scripts were brought up, the core was first sized from the
synthesis area report, which counts the macros among the cells, so the macros
were counted twice and only 34% of the core was used. The outline is now
derived from the cell area alone (flow/config.mk). The bring-up netlist is not
the design, so its figures are not recorded here.

What was not checked
--------------------

- Timing is the placement estimate with ideal clocks. No tree, global route
  or extraction was run.
- The power grid was not checked for DRC. The via cut pitches follow the
  platform's known V6 and V8 spacing problems but are unproved.
- The M8 and M9 resistances are set for drop analysis, which was not run.
- The floorplan check passed on this run (58 items), and failed, as it must, on a cout pin moved by
  one track, on an outline that no longer gives 54%, and on a missing DEF.
