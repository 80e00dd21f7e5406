Release 1.1
===========

Release 1.1 is commit 987d0a1: the RTL of commit 2354856 closed at 869 ps
(1.15 GHz) at SS, with the requantizer lanes placed in a region between the
accumulators and an ECO stage on the routed database. It was built from a
fresh clone of that commit with an empty build folder, and signed off from
that build. The commit was tagged ``v1.1`` (annotated) in the repository
where it was made. A clone carries that tag only where tags are carried
over, so the release notes name the release by its commit.

Runs
----

``make signoff`` rebuilt everything in 31 minutes (1,885 s) on 8 threads:
synthesis, the layout to GDS, the ECO stage, the views with the power
report, the hand-off folder, the whole sign-off and the project's checks::

  worst slack max 17.28        (base, 6_final_timing.rpt)
  worst slack min 13.53
  cells resized 9, moved 1, added 0; nets rerouted 19      (ECO change record)
  setup slow 17.28 -> 20.18 ps
  SIGNOFF PASS scu: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  8 passed, 0 failed           (clock report, scan shift, four-state reset, idle
                                power, pair timing, LEF pins, cell mix, drop estimate)
  2 passed, 0 failed

The whole sign-off's record check compared its 24 main figures with
runs/signoff.csv, written by the run of record "Sign-off at 869 ps", and
found each within its tolerance. The lock check was not applicable, because
the clone stands alone. The manifest names the commit and a clean working
tree::

  # commit        987d0a1a07596edb968b40b669690bd4f32536db
  # working tree  clean
  scu.gds       84609862  09f85437...  layout of the routed macro merged with the cell layouts
  scu_ss.lib      780886  c3cb4103...  timing model at SS
  scu_power.rpt     6897  7326d673...  power at TT and SS on the workload and idle windows

and thirteen files in all (GDS, LEF, three Liberty models, netlist, three
SPEF, the flow's SDC, both modes' source SDC with the period on their first
line, and the power report).

Then ``signoff run signoff/scu.toml --release`` on the same build, in 17
minutes::

  PASS  frozen       6 of 6 items passed, 110 s
  PASS  mutants      2 of 2 items passed, 793 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS scu: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Nothing was pending: signoff/pending holds no row. The goals include
``period_ns`` at most 0.869.

Figures against the README
--------------------------

Every figure of the README's targets table was read again from this build:
sign-off's setup (+27.0 ps) and hold (+32.9 / +10.3 ps), the clock report on
the ECO database (318.6 ps and 38.9 ps for ``clk``, 121.8 and 5.4 ps for
``hclk``, port registers within 8.7 ps), the cell mix (4.6% SLVT, 59.2%
routed), idle power (3.16% at TT, 5.00% at SS in the power report), the drop
(VDD 2.25%, VSS 1.96%; estimate 2.44% and 2.12% against the 2.5% share), the
pair run (876 paths, 0.7 ps at most, setup +69.4 ps at 100 ps early, hold
+71.5 ps at 100 ps late), the LEF pins (73 of 73), the bench figures (32.00,
14,652 cycles, 182 held completions) and the ECO change record. Each equals
the README's. ``make stage-report`` on this build gave the plan's stage
table unchanged.

What is open at the release is listed in the release notes, section Release
1.1.
