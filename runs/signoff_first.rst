First whole sign-off runs
=========================

We ran the whole sign-off (`signoff run signoff/scu.toml`, both modes, SS, TT
and FF) on the first routed layout at six columns, then again after fixing
what it found.

Run 1 (commit d1bd46a)
----------------------

25 checks passed. Four failed:

.. code-block:: none

   FAIL  structure    5 of 6 items passed
           fail unread_input: 17 unread inputs not listed under [[allow]] what = "unread_input": ahb_trans[0], ahb_wdata[16], ...
   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=chan8_16 of scu_tb does not pass on the RTL as Yosys reads it
   FAIL  drc          3 of 4 items passed
           fail rule/M6.W.2: 202 of 'Max. vertical width of M6 : 640nm' ... stock blocks have none
   ERROR record       0 of 1 items passed

- The unread inputs are AHB-Lite bits that the register map never reads: the
  upper half of the write data (no register is wider than 16 bits) and the low
  bit of the transfer type (NONSEQ and SEQ are served alike). They are now
  listed under `[[allow]]` with that reason.
- The mutation check simulates a netlist written from the RTL. It wrote the
  requantizer's row assembly, a part-select with a variable base, as a select
  with a negative start, which its simulator reads as zero, so every result
  lost five of its six columns before any mutant was drawn. The row assembly is
  now a loop of fixed byte selects, the same logic (the mutation flow's own
  proof of the module passed on all 2,134 points).
- The M6 markers sat at every via stack from an M5 stripe to a 1.6 um M8
  strap, whose M6 pad took the strap's full height.
- The record check needs a first `--record` run.

Run 2 (commit 184e558)
----------------------

The grid then stepped through sparse M6 and M7 straps (one pair every
17.28 um) in place of the direct stacks, and the drop analysis was fed at
points that stand for the array's bumps instead of over every M9 strap.
27 checks passed, with DRC and structure clean and mutants at 28 of 30 and
18 of 20. Only the drop failed:

.. code-block:: none

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.0484 % (at most 3), 35.3 mV at u_wgt3.u_macro (129.016, 236.208)
           fail drop/VSS: 8.0513 % (at most 3), 56.4 mV at u_feat1.u_macro (9.224, 235.824)

The worst points lie at the corner SRAMs, within 12 um of a feed point, so
the drop is in the path down from M8 to the SRAM pins and not across M9. With
one M6 to M7 connection every 17.28 um for each rail, the M5 stripes over an
SRAM reach M8 through very few stacks. Run 1, with a stack at every crossing
of an M5 stripe and an M8 strap, had dropped 1.03% with the whole M9 fed.

The next layout goes back to direct stacks from M5 to M8, limited to two rows
of cuts so that their M6 pads stay within 640 nm.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup slack at SS (ps)
     - +29.2
     - +19.9
   * - hold slack at FF (ps)
     - +14.1
     - +10.4
   * - clock insertion at SS / skew (ps)
     - 279 / 19.7
     - 269 / 22.7
   * - DRC markers judged
     - 202
     - 0
   * - drop VDD / VSS
     - 1.03%, every M9 strap fed
     - 5.05% / 8.05%, bump points
   * - power in the workload (mW)
     - 85.0
     - 85.3

Not checked by these runs: the DRC deck ran on 73 of the die's 364 windows,
as sign-off draws them; the SRAMs are black boxes in DRC and LVS and their
timing views are typical only, so SRAM paths and the drop are estimates.
