Clock tree and the SRAM clocks
==============================

The first two trees were built on the six-column placement (commit 59db874)
to decide how the SRAMs meet their 50 ps of hold, which the plan leaves to
the first tree (Clocks, resets and test). Both trees had the clock wires
estimated on M5, a tree of BUFx12 in LVT with the skew bounded at 40 ps, and
the ten unit clock gates moved to the centre of the core clock sinks, at
68.7, 111.4 um, so that each unit's whole tree lies behind its gate. Timing
was repaired after the constraints were read again on the built tree.

Insertion delay and skew come from ``make clock-report``, which times every
sink of each clock at SS, the SRAM clock pins included.

First tree: SRAM clocks hung on afterwards
------------------------------------------

The SRAM clock pins were taken off before the tree was built and joined to
the nearest tree cell behind their own gate afterwards. The memory gate's
registers lie away from the SRAM columns, so the nearest cells were up to
103 um from an SRAM pin, and the SRAMs were clocked late::

  SRAM u_wgt3.u_macro/clk at 405.0 ps, +141.9 from the mean
  FAIL insertion_clk: 432.2 ps at the latest sink, 350 ps at most
  FAIL skew_clk: 150.0 ps over 11339 sinks, 80 ps at most

Hold repair then needed 3,378 buffers, most of them for the late SRAMs.

Second tree: SRAMs as sinks of the tree
---------------------------------------

With the SRAM clock pins left on the tree, the tree builder clocks each SRAM
with the registers around it, within 12 ps of the mean arrival::

  SRAM u_engine.u_acc0.u_macro/clk at 306.5 ps, +12.1 from the mean
  PASS insertion_clk: 329.3 ps at the latest sink, 350 ps at most
  PASS skew_clk: 17.5 ps over 11339 sinks, 80 ps at most

Hold repair needed 1,513 buffers. Only 46 of them stand in front of the
1,124 SRAM inputs, with at most three on one input. Of all the hold
buffers, 834 lead to scan inputs (SI) of neighbouring flops and 263 to flop
data inputs.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion at SS (ps)
     - skew (ps)
     - SRAMs from the mean (ps)
     - hold buffers
     - WNS at SS (ps)
     - hold (ps)
   * - SRAMs hung on afterwards
     - 432.2
     - 150.0
     - +14 to +142
     - 3,378
     - +4.7
     - +9.6
   * - SRAMs as sinks
     - 329.3
     - 17.5
     - +1 to +12
     - 1,513
     - +17.8
     - +10.0

Decision
--------

The SRAMs stay sinks of the tree and their hold is met by buffers on their
inputs. Clocking them 40 ps early would have saved at most the 46 buffers
and taken half of the skew limit. The hooks that took the SRAM pins off and
hung them on again were removed.

The clock report was seen to fail on the first tree above, on the placed
database without a tree (15,734.8 ps of insertion), on a clock name that has
no sinks (``FAIL sinks_fabric_clk: no clock fabric_clk``) and on a database
that does not exist.

What was not checked
--------------------

- The estimated clock edge at the SRAM pins is up to 79.5 ps at SS before
  routing. After extraction it is 47.2 ps. The typical corner, which the
  clocks check of sign-off judges, was not reported.
- The gate placement at the sink centre was not compared with gates left
  at their units.

Insertion delay on the routed macro
-----------------------------------

The specification's insertion delay and skew are properties of the routed
macro, so ``make signoff-checks`` runs the clock report on the final database
with extracted parasitics at SS, for ``clk`` and ``hclk``. The report of the
tree stage stays as the check of that stage. Both were run on the layout of
commit 04b8372 (rebuilt unchanged at 21396b3)::

  tree stage:  parasitics: estimated at placement
               PASS insertion_clk: 332.8 ps at the latest sink, 350 ps at most
               PASS skew_clk: 15.0 ps over 11339 sinks, 80 ps at most
               PASS insertion_hclk: 89.5 ps at the latest sink, 350 ps at most
  routed:      parasitics: extracted
               clk: mean arrival 287.9 ps, earliest 275.2, latest 297.8
               PASS insertion_clk: 320.1 ps at the latest sink, 350 ps at most
               PASS skew_clk: 22.6 ps over 11339 sinks, 80 ps at most
               PASS insertion_hclk: 82.0 ps at the latest sink, 350 ps at most
               PASS skew_hclk: 1.7 ps over 118 sinks, 80 ps at most

The three figures for ``clk`` measure different things:

- The tree stage estimates every clock wire from the placed positions with
  the resistance and capacitance of M5. The extracted routed tree is 12.7 ps
  faster at the latest sink. Which wires make the difference was not
  traced.
- The clock report takes the latest sink's late arrival, with the 5% late
  derate of the constraints on every clock cell. Its skew compares the
  midpoints of each sink's early and late arrivals.
- Sign-off's clock latency (291 ps) and skew (19.7 ps) are taken without
  derates, near the mean arrival (287.9 ps here).

The README quotes the routed report's 320.1 ps, the largest of the routed
figures, as the macro's insertion delay at SS.
