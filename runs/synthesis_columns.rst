Column count from the first synthesis
=====================================

The first synthesis of the full design (commit 6c27ac7, slow corner, LVT, RVT
and SLVT, registers kept) gave 63,046 cells at `COLS` = 8, well above the
planned 50,000. We then synthesized the same RTL at 7 and 6 columns with the
same script and constraints.

.. list-table::
   :header-rows: 1

   * - `COLS`
     - cells
     - logic cells without inverters
     - inverters
     - registers
     - cell area (um2)
   * - 8
     - 63,046
     - 48,832
     - 13,965
     - 13,454
     - 9,102
   * - 7
     - 58,249
     - 44,681
     - 13,349
     - 12,455
     - 8,379
   * - 6
     - 54,991
     - 41,556
     - 13,219
     - 11,447
     - 7,779

About a quarter of the cells are inverters. ASAP7's flip-flops give only QN,
and registers keep their polarity for the equivalence and RTL checks, so
nearly every register output has one.

We set `COLS` to 6, the accepted count nearest 50,000. The count is still 10%
above the plan, so the planned size is corrected to 55,000 cells rather than
cutting or padding the design. The largest parts are the MAC array and the
scatter's result queue and value registers, which scale with `COLS`, and the
register-heavy grouping unit (1,842 registers). Each copy now computes six
output channels, so the array covers 192 output channels in one pass.

The bench passes all ten runs at 6 columns (commit of this record), and
pair_interval_cycles stays at 32.00, because the slice rate does not depend on
the column count.
