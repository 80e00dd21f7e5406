First routed layout and hand-off views
======================================

The six-column placement was taken through the clock tree, global and
detailed routing, fill, the final database, the GDS and the hand-off views.
Run 1 used a hold margin of 10 ps in every repair (commit 59db874). Run 2,
on commit 8a3a646 with the same RTL and netlist, raised it to 16 ps and is
the layout in ``build/layout/results/asap7/scu/base/``.

Cause of the second run
-----------------------

The flow repairs and reports with both corners loaded in one session. The
views, written one corner a session from the same routed database, read
fast-corner hold 5 ps worse than the flow did, on the fabric port paths that
count from the mean clock arrival:

.. code-block:: none

   u_ahb.ahb_rdata[1]$_SDFFE_PP0P_/SI  56.54  60.22  3.68 (MET)
   u_ahb.access_wdata[4]$_SDFFE_PP0P_/D  55.08  62.03  6.95 (MET)

Sign-off times each corner alone, so the flow's figure was 5 ps too kind,
and 3.7 ps left little for flat timing in the array. A margin of 16 ps in
the flow gives 10 ps or more one corner at a time.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run 1
     - run 2
   * - tree
     - WNS at SS / hold (ps)
     - +17.8 / +10.0
     - +17.8 / +16.0
   * - global route
     - WNS at SS / hold (ps)
     - +21.5 / +10.1
     - +18.2 / +16.0
   * - global route
     - overflow after repair (gcell edges)
     - 0
     - 0
   * - detailed route
     - router violations
     - 0
     - 0
   * - final, one corner a session
     - WNS at SS (ps)
     - +26.3
     - +19.8
   * - final, one corner a session
     - hold at SS / TT / FF (ps)
     - +24.2 / +11.3 / +3.7
     - +35.9 / +22.4 / +10.3
   * - final
     - TNS at SS
     - 0
     - 0
   * - final, extracted
     - clk insertion at SS / skew (ps)
     - 310.3 / 26.4
     - 309.4 / 25.5
   * - final
     - design area (um2), utilization
     - 20,488, 59%
     - 20,516, 59%
   * - final
     - instances without fill
     - 64,985
     - 65,343

Global routing used 16.6% of the M2 to M7 resources. The first routes
overflowed on 2,291 gcell edges, and the router's own iterations cleared
them. The tightest area lies in the gap between the accumulators, 14 um
above their south edges, at 86% of what detailed routing can fill.
Detailed routing converged to no violation in its sixth pass. The picture
shows the logic in a band about 95 um wide down the centre and the corners
of the south band left empty, so the outline has room to spare.

The clock report on the extracted final database::

  clk: mean arrival 276.7 ps, earliest 262.1, latest 287.6
  clk: slowest clock edge 47.2 ps at u_wgt3.u_macro/clk
  PASS insertion_clk: 309.4 ps at the latest sink, 350 ps at most
  PASS skew_clk: 25.5 ps over 11339 sinks, 80 ps at most
  port registers: 521, farthest from the mean +9.6 ps at u_chain.west_data[36]$_DFF_P_/CLK

The SRAMs are clocked between 14.6 ps before and 10.9 ps after the mean.
The unit clock gates stand together at the centre of the clock sinks and
take the clock between 82 ps (the memory gate) and 202 ps (the two chain
gates, 72 registers each). The tree builder balances a small unit by delay
ahead of its gate, so a few buffers above the chain gates keep toggling when
the chain is idle.

The worst setup paths at SS are still the requantizer's partial products
(+19.8 ps) and the MAC multiply (+28.8 ps). SLVT is on 3.8% of the 62,226
standard cells.

Sign-off on the final DEF
-------------------------

We ran the slack, clocks and electrical checks of sign-off alone on the
final DEF. They read the functional mode slightly better than the flow:

.. list-table::
   :header-rows: 1

   * - figure
     - flow, one corner a session
     - sign-off
   * - setup at SS (ps)
     - +19.8
     - +29.2
   * - hold at SS / TT / FF (ps)
     - +35.9 / +22.4 / +10.3
     - +35.5 / +23.4 / +14.1
   * - clk latency / skew (ps)
     - 276.7 mean / 25.5
     - 279.1 / 19.7

The clocks check passed all 16 items (port registers within 11.7 ps of the
mean, clock edges of 33.5 ps at TT), and the electrical check found no
violation. The slack check first failed only the recovery of `hresetn` at
the fabric reset synchronizers in the shift mode (-0.69 ns at SS). The shift
constraints gave `hresetn` an input delay of 3 ns and bound it to the clear
pins at 2.5 ns, which no layout can meet. With the bound at one shift period
(commit d1bd46a) the slack check passed all 42 items on the same DEF.

The layout checks of sign-off passed on the same DEF: placement (4 items),
macros (11), grid (7) and routing (6, with no marker of the router's checker
and no open or short). The antenna check does not apply to ASAP7.

Hand-off views
--------------

``make views`` writes to ``build/views/``: the GDS, the LEF abstract, Liberty
and SPEF at SS, TT and FF, the final netlist, the SDC of the routed layout
and the picture. Each corner is read in a session of its own, from the
constraints without their driving cells. The Liberty figures at SS and FF
and any figure on an SRAM path are estimates, because the SRAM views are
typical only.

The project's pair timing check read two abutted copies through these views
within 0.4 ps of flat timing on all 292 chain paths at SS and FF, with
positive slack, and its LEF check found the 73 east and west pin pairs
matched.

What was not checked
--------------------

- ASAP7 has no antenna rules, so the antenna repair after routing had
  nothing to do. The platform has no metal fill rules, so fill means filler
  and decap cells only.
- No ECO was needed, so none was run.
- The SPEF files of the three corners come from the platform's one set of
  extraction rules and differ only in the cells' pin loads.
- The rest of sign-off (DRC, LVS, power, IR drop, equivalence of the
  routed netlist, gate-level simulation) was not run. The flow's own drop analysis read 24.9 mV on VDD and
  18.1 mV on VSS with all M9 straps fed, which is no figure for the
  specification's limit.
- Flat timing of two abutted copies across the seam was not run.
