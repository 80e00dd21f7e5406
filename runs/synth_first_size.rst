First synthesis and the column count
====================================

The first synthesis of the whole design decides `COLS`, the MAC columns of
each slice, within the accepted range of 6 to 8. The rule is to come nearest
the planned 50,000 standard cells.

All runs used ``make synth`` with the slow-corner libraries in LVT, RVT and
SLVT, every RTL register kept under its own name and polarity, the SRAM
views as black boxes with timing, and ``constraints/scu_func.sdc``. Run 1
read the RTL as it stood just before commit 6c27ac7. Runs 2 to 4 read commit
969e79d, which registers the drain's end and splits the loader's count sum,
and set `COLS` on the command line (``make COLS=7``).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - COLS
     - standard cells
     - registers
     - inverters
     - SLVT
     - cell area (um2)
     - estimated slack (ps)
   * - 1
     - 8
     - 63,034
     - 13,459
     - 14,268
     - 7.8%
     - 8,867
     - -74
   * - 2
     - 8
     - 63,745
     - 13,463
     - 14,170
     - 9.4%
     - 8,948
     - -62
   * - 3
     - 7
     - 58,239
     - 12,455
     - 13,349
     - 10.0%
     - 8,183
     - -44
   * - 4
     - 6
     - 54,981
     - 11,447
     - 13,219
     - 11.0%
     - 7,582
     - -33

Cell area is the synthesis area less the 11,204 um2 of the ten SRAMs. The
estimated slack is synthesis's own estimate of the layout, with wires and
buffering but ideal clocks (lines in ``tools/logs/synth_first_size.log``).
With the clock tree counted it comes to -2 ps for run 2. The WNS and TNS of
the run table come from the plain timing report instead, which leaves
high-fanout nets unbuffered and is about 200 ps more pessimistic.

Each column adds about 4,400 cells on average and 1,000 registers. About one cell in
five is an inverter, because the ASAP7 flops have only an inverted output and
synthesis must keep every register's own polarity for the equivalence and RTL
checks.

Cells by unit
-------------

A second synthesis of run 2's RTL kept the units whole
(``keep=`` in ``tools/synth.tcl``), which gives 64,202 cells in all. The
planned figures are those of the plan, Units and pipeline.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - planned
   * - slices (4 x 4,056)
     - 16,224
     - 21,000
   * - scatter and accumulate
     - 14,479
     - 9,000
   * - requantizer
     - 10,217
     - 2,500
   * - grouping
     - 9,145
     - 6,000
   * - gather and weight buffer
     - 6,507
     - 7,000
   * - sequencer, loader, AHB-Lite slave, chain
     - 3,818
     - 4,500
   * - top: SRAM read registers, resets, clock gates
     - 3,812
     -

The requantizer is four times its plan and the scatter unit one and a half
times, so the column count is not the only lever on size.

Decision
--------

`COLS` = 6 comes nearest 50,000 cells (54,981), so the design is to be built
with six columns. The RTL default of `COLS` in `scu` sets the Makefile's
default, so the change is made there once, and the bench and sign-off then see
the same design as synthesis.

Worst paths
-----------

In the estimate the latest paths are the grouping unit's candidate compare
into `slot_offset` and `group_size` (about 0 ps of slack with the tree), and
the MAC accumulate from `product_first` through the 32-bit adder (4 ps). The
plain report shows two structures that layout will have to buffer:

- `u_loader.write_data` into `u_loader.malformed` and the count sums, -287 ps,
  through an inverter with a fanout of 23.
- `res_ready` into the 64 bits of `u_engine.u_requant.fifo_data`, -240 ps,
  where the 425 ps input budget leaves about 480 ps for seven gates and a
  select with a fanout of 66.

What was not checked
--------------------

Only the slow corner was read. Of these netlists only run 2's was placed, for
the equivalence check below.
The equivalence of run 2's netlist with the RTL was proved (``make equiv``,
exit 0 in about 10 s), and so was the netlist after a global placement of it
with the scan chains stitched (``make equiv-layout``, 13 s). Runs 3 and 4
were not proved.

Even at six columns the count is 10% above the plan. The planned size is
corrected to 55,000 cells rather than cutting or padding the design. Each copy
then computes six output channels, 192 over the array in one pass, and the
slice rate is unchanged because it does not depend on the column count.
