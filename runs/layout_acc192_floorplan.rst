Floorplan of scu_acc192: stacked banks, and straps for the bump grid
====================================================================

The derivative takes the stacked arrangement of the architecture plan
(Release 3.0, Floorplan). Each bank's 256x64 stands two halos under its
256x128, flush with the core top, both with their pins towards the adders,
and the chain channel moves one slot south. We laid it out at 14 by 28
pitches (120.96 x 241.92 um, 29,262 um2) through global routing, detailed
routing and the final report of the base variant, with release 2.2's flow
and settings, and compared it with release 2.2's release build at the same
stages. The side-by-side fallback was not tried, because the stacked
outline closed.

Floorplan and placement
-----------------------

`make check-floorplan` passed 49 of 49 on the floorplan and 62 of 62 placed::

  PASS utilization: 59.5% (cells 7022 um2, macros 9831 um2, core 28330 um2), 59.5% +- 1 asked
  PASS stack_u_acc0: 256x64 4.03 um under the 256x128, pin edges at x 38.30 and 38.30, bank 130.03 um tall
  PASS chain_channel: 12.00 um between 93.70 and 105.70, 12.0 asked
  PASS placed_utilization: 63.1% with taps and repair, 70% at most

`make check-floorplan-fail` caught a turned bank macro and a narrowed
channel at both levels::

  caught: floorplan_turned: FAIL accumulators: u_acc0_low MY, u_acc0_high MY, u_acc1_low R0, u_acc1_high MY, pins facing across 44.4 um
  caught: floorplan_moved: FAIL chain_channel: 10.00 um between 95.70 and 105.70, 12.0 asked

`make region-report` on the placement (synthesized cells at their
synthesized size, and all placed cells)::

  region    placeable   placed   util   synth   synth%
  band         5665.9   2390.9  42.2%  2089.8   36.9%
  centre       4735.0   2795.3  59.0%  2456.5   51.9%
  gap          5318.7   2763.8  52.0%  2354.8   44.3%

The stacked banks take the centre's upper 46 um, so the centre below them is
58 um tall where release 2.2 had 104 um, and the gap between the banks is
40.4 um wide and 132 um tall. The requantizer region still hangs from the
banks' south edge (x 28.3 to 92.7 um, y 72.2 to 109.7 um), so it fills half
of the shorter centre and covers the middle of the chain channel. The slices
moved up into the gap beside the adders (952 um2) and into the band.

Timing by unit
--------------

Worst setup slack at SS by `make unit-slack`, in ps, against release 2.2's
release build at global routing::

  unit             acc192 placed   acc192 global route   2.2 global route
  slices                   27.4            10.1 / 16.0               19.2
  scatter                  77.0            35.8 / 30.6               45.9
  accumulators            207.4           156.4 / 154.5             261.4
  requantizer              24.9            12.1 / 18.4               27.4
  row queue                33.4            22.8 / 34.7               42.6
  gather                   88.0            83.0 / 25.3               70.0
  grouping                 67.9            30.7 / 31.4               52.1
  chain, east registers   241.2           321.4 / 309.6             503.4
  res_* ports             122.5            82.5 / 74.5               77.9
  cin_* ports             177.4           175.1 / 176.3             245.6
  cout_* ports            238.9              7.8 / 15.3              21.2

The two global-route figures are two builds of the same placement, one with
release 2.2's straps and one with the new ones, and show how far the stage
moves from run to run. Setup closed at every stage: worst slack +19.5 ps
after global routing and +16.9 ps in the final report (release 2.2's base
+26.6 ps), hold +16.0 ps. Global routing ended with no overflow (28,886
tracks on 5,636 gcell edges after the first routes, release 2.2 22,596 on
4,053), the tightest spot at 101% in the gap beside the east 256x128, and
518,003 um of wire (502,057 um). Detailed routing left no violation.

The accumulate loop (scatter) keeps 31 to 36 ps at global routing, 10 to 15
ps less than release 2.2, and the read registers at the banks keep over
150 ps. The cout ports lose the most, to 8 to 15 ps. We have not traced
that path. The channel now runs through the requantizer region, which keeps
other cells out of the middle 64 um of the crossing, and that is the first
suspect. A region that keeps clear of the channel is the first change to
try if the routed timing is short there.

Supply and drop
---------------

Release 2.2's straps repeat every 8.64 um, and at 120.96 um three pads per
rail along a row stand 40.32 um apart, 4.67 strap pitches. The three pads
then sit at three phases 2.88 um apart, and no phase lets all three cover
two straps of their rail (`flow/bump_sources.py` stopped with "the VDD pad
at x = 50.4 covers 1 strap of its rail, two needed"). Two pads along at
60.48 um (seven strap pitches) and seven across at 34.56 um keep release
2.2's bump density and every rule, but they leave each edge column about
30 um from one rail's nearest pad. The derivative's M9 pairs therefore
repeat every 8.064 um, a fifth of 40.32 um: 15 pairs as in release 2.2,
2.0 um wide, 2.032 um apart, with the edge straps 1.02 um inside the outline.
Release 2.2 keeps its straps (`SCU_M9_STRAPS` is set by the derivative
alone), and its floorplan and placement stay byte for byte.

Sign-off's drop, `signoff run --only ir` on the routed base layout of each
grid through an uncommitted configuration under build/ with the routed DEF
and stand-in SRAM models, at TT with the workload's power (the SRAMs at
74.1 mW, the limits' 39.4 mW and 34.7 mW from the views)::

  2 x 7 pads, 8.64 um straps    drop/VDD 2.5554 %, 17.9 mV at u_wgt3.u_macro (111.736, 218.928)
                                drop/VSS 2.9747 %, 20.8 mV at u_feat1.u_macro (9.224, 218.544)
  3 x 5 pads, 8.064 um straps   drop/VDD 2.0549 %, 14.4 mV at u_wgt3.u_macro (111.736, 218.928)
                                drop/VSS 1.9614 %, 13.7 mV at u_feat1.u_macro (9.224, 218.544)

.. list-table::
   :header-rows: 1

   * - grid
     - sign-off VDD / VSS
     - estimate at 1.15 GHz
   * - release 2.2, 129.60 um, 3 x 5 pads, 8.64 um straps
     - 2.15 / 2.02%
     - 2.33 / 2.19%
   * - 120.96 um, 2 x 7 pads, 8.64 um straps
     - 2.56 / 2.97%
     - 2.77 / 3.23%
   * - 120.96 um, 3 x 5 pads, 8.064 um straps
     - 2.05 / 1.96%
     - 2.23 / 2.13%

The estimate scales sign-off's drop by 0.943 / 0.869, as `make
drop-estimate` does. The run with `--only ir` records no period, so the
make target stopped on the missing figure and the scale was applied by hand.
With 15 pads per rail in a copy 6.7% smaller, the accelerator's bump density
rises by 7.1% over release 2.2's, and the integration notes must say so.

What was not run
----------------

- The derivative's own SRAM models and memory-activity package are not in
  this branch. The drop runs used uncommitted stand-ins under build/ (the
  256x64 model widened to 128 bits, and the locked package with the 256x64
  of each bank left out of its count), which change the bench's counters,
  not the power. The drop is therefore an estimate twice over.
- The timing ECO stage, sign-off timing, hold at FF and the side-by-side
  arrangement. 13 pitches (112.32 um) were not tried: they would start at
  64.1% (16,853 um2 over 26,277 um2 of core), the placeable gap would fall
  to 31.7 um, and the centre already stands at 59% placed.
