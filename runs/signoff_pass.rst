Power grid for the bump feed, and the first passing sign-off
============================================================

After the first two whole runs (runs/signoff_first.rst) only the static drop
failed, once the analysis was fed at points that stand for the array's bumps
instead of over every M9 strap. Two more layouts and runs closed it.

Run 3: direct stacks (commit 9274813)
-------------------------------------

The grid went back to a via stack at every crossing of an M5 stripe and an M8
strap, held to two rows of cuts so that the M6 pads stay within the deck's
640 nm. DRC stayed clean, but the drop grew:

.. code-block:: none

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.028 % (at most 3), 42.2 mV at u_wgt3.u_macro (129.016, 236.208)
           fail drop/VSS: 9.0657 % (at most 3), 63.5 mV at u_feat1.u_macro (9.224, 235.824)

The worst points were still the corner SRAMs, a few microns from a feed point,
so the stacks below M8 were not the cause. Sign-off takes M9 at 0.4 ohm a
square, and each rail's current reached a single point a bump along 1.6 um
straps 17.28 um apart, so most of the drop lay along M9 and M8.

Run 4: wide, dense straps (commit 04b8372)
------------------------------------------

The M8 and M9 straps are now 2 um wide, the widest that the deck allows, with
a VSS and a VDD strap every 8.64 um, and each bump is taken as a 16 um pad that
feeds the two straps of its rail under it, at five points along each. The bump
grid itself is unchanged (51.84 um for each rail, in the integration notes).

.. code-block:: none

   PASS  ir           2 of 2 items passed, 670 s
   PASS  drc          3 of 3 items passed, 769 s
   PASS  mutants      2 of 2 items passed, 850 s
   SIGNOFF PASS scu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
     - run 4
   * - drop (worst rail)
     - 8.05%
     - 9.07%
     - 1.60% (11.2 mV)
   * - setup slack at SS (ps)
     - +19.9
     - +25.9
     - +29.1
   * - hold slack at FF (ps)
     - +10.4
     - +14.3
     - +11.3
   * - clock latency / skew (ps)
     - 269 / 22.7
     - 274 / 19.6
     - 291 / 19.7
   * - power in the workload (mW)
     - 85.3
     - 85.0
     - 85.0

The run was made with --record, and runs/signoff.csv holds its figures.

The project's own checks on the same routed layout and views (`make
signoff-checks`) all passed:

.. code-block:: none

   PASS insertion_clk: 332.8 ps at the latest sink, 350 ps at most
   PASS skew_clk: 15.0 ps over 11339 sinks, 80 ps at most
   SCAN SHIFT PASS: 9 chains
   RESET X PASS                                  (RTL and routed netlist)
   IDLE POWER PASS: idle is 3.04% of full load, limit 15%
   PASS: pair timing, 292 chain paths, flat slack positive and views within 10 ps
   PASS: east and west pins, 73 pairs match in layer, offset and width within 1 nm and touch their edges
   PASS: cell mix, SLVT 3.6% of standard cells (at most 25%), utilization 59.2% (50 to 70%)

The clock report reads the tree stage's database with estimated wires (332.8
ps at the latest sink), while sign-off's latency figure (291 ps) comes from
the extracted final layout. Both are within 350 ps.

What these runs leave unchecked: the DRC deck ran on 73 of the die's 364
windows, as sign-off draws them; the SRAMs are black boxes in DRC and LVS;
their timing views are typical only, so SRAM paths, their power and the drop
are estimates; the pair timing assumes equal clock arrival at both copies'
`clk` pins; and four mutants survive, which the README lists.

Rebuild from a clean checkout (commit 21396b3)
----------------------------------------------

`make signoff` ran on a fresh clone with an empty HOME: synthesis, the layout
to GDS and the views, the whole sign-off and the project's checks, in 25
minutes on 8 threads. The first attempt stopped in synthesis because the tool
include did not export the flow's home outside CI; it now does.

.. code-block:: none

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS scu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   IDLE POWER PASS: idle is 3.04% of full load, limit 15%
   7 passed, 0 failed

The record check found every main figure within 2% of runs/signoff.csv, so
the layout rebuilds from the committed files. The lock check is not
applicable in a clone without the locked limits' source.
