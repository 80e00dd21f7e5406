Release 1.0
===========

Release 1.0 is commit 9d1d413, tagged ``v1.0``. It was built from a fresh
clone of that commit with an empty build folder, and signed off from that
build.

Runs
----

``make signoff`` rebuilt everything in 22 minutes on 8 threads: synthesis,
the layout to GDS, the views with the power report, the hand-off folder, the
whole sign-off and the project's checks::

  worst slack max 18.59        (6_final_timing.rpt, as at 04b8372)
  worst slack min 14.16
  SIGNOFF PASS scu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  7 passed, 0 failed           (clock report, scan shift, four-state reset, idle power,
                                pair timing, LEF pins, cell mix)
  2 passed, 0 failed

The lock check was not applicable, because the clone stands alone and the
locked limits are compared where they are kept. The manifest of the hand-off
folder names the commit and a clean working tree::

  # commit        9d1d41346e7e5d04d5d562ae5348846fbb73147f
  # working tree  clean
  scu.gds       83075086  e123d32e...  layout of the routed macro merged with the cell layouts, without the SRAMs
  scu.lef          51553  7b16c6c2...  abstract with the outline, signal pins, M9 supply straps and obstructions
  scu_ss.lib      815729  6403aed1...  timing model at SS
  scu_power.rpt     5931  9fad29e0...  power at TT and SS on the workload and idle windows

and thirteen files in all (GDS, LEF, three Liberty models, netlist, three
SPEF, the flow's SDC, both modes' source SDC and the power report).

Then ``signoff run signoff/scu.toml --release`` on the same build, in 19
minutes::

  PASS  mutants      2 of 2 items passed, 1130 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS scu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Nothing was pending: signoff/pending holds no row. The sign-off command
refuses ``--record`` together with ``--release``, because a release compares
its figures with the record. The release run's record check compared its 24
main figures with runs/signoff.csv, written by the whole run of commit
cc1d73b on the same layout, and found each within its tolerance.
A whole run of its own with ``--record`` on the same build then passed
(``SIGNOFF PASS scu: 27 passed``) and wrote runs/signoff.csv. The file it
wrote is byte for byte the committed one, so runs/signoff.csv stands for the
release build as it is.

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - exit criterion
     - run at 9d1d413
     - result
   * - Liberty at SS, TT and FF; two abutted copies from the views within
       10 ps of flat on every chain path
     - ``make pair-timing`` in ``make signoff``
     - 876 chain paths at east clock offsets of -100, 0 and +100 ps, views
       within 0.4 ps of flat, worst hold +12.0 ps at FF
   * - every east pin at its west partner on the LEF abstract
     - ``make lef-pins`` in ``make signoff``
     - 73 of 73 pairs
   * - idle-to-full power ratio from the bench's idle and workload activity
     - ``make idle-power`` and the power report in ``make signoff``
     - 3.04% at TT (0.62 of 20.49 mW), 4.71% at SS
   * - views delivered and the macro signed off
     - ``make handoff``; ``signoff run --release``
     - 13 files with their manifest; SIGNOFF PASS

Figures against the README
--------------------------

Every figure of the README's targets table was compared with this build's
reports: setup +29.1 ps at SS, hold +34.7 ps at SS and +11.3 ps at FF,
insertion 320.1 ps and skew 22.6 ps for ``clk`` (82.0 and 1.7 ps for
``hclk``), port registers within 10.4 ps of the mean, SLVT 3.6%, utilization
59.2%, die area 35,832 um2, idle ratio 3.04%, drop 2.17% on VDD and 1.89% on
VSS, `pair_interval_cycles` 32.00 and a tile period of 14,652 cycles, the
pair run above, 73 pin pairs, 63,066 placed cells, coverage 99.0% of lines
and 99.2% of branches, and mutants 28 of 30 and 19 of 20. Each equals the
figure of the run at cc1d73b, and the README now names this commit.

Open at the release
-------------------

- The SRAMs have typical-only timing views and no layout. SRAM paths at SS
  and FF, the SRAMs' power and the drop are estimates, and DRC and LVS take
  the SRAMs as black boxes.
- The DRC deck ran on 73 of the die's 364 windows, as sign-off samples them.
- The equivalence of the routed netlist with the RTL rests on random cycles
  for 670 of 35,650 compare points (the multipliers' products).
- Three mutants survive, each argued equivalent by hand in the run record
  "Sign-off with the outline goal, and the mutants after the activity
  checks".
