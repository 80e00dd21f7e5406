Sign-off at 869 ps
==================

The whole sign-off ran with `--record` on the ECO stage's result of the 869
ps layout (commit 6d2392f, with the documents of this record still being
written), and wrote runs/signoff.csv, against which later runs are judged::

  PASS  frozen       6 of 6 items passed, 239 s
  PASS  slack        42 of 42 items passed, 193 s
  PASS  electrical   13 of 13 items passed, 186 s
  PASS  exceptions   3 of 3 items passed, 517 s
  PASS  bench        16 of 16 items passed, 611 s
  PASS  ir           2 of 2 items passed, 732 s
  PASS  mutants      2 of 2 items passed, 1086 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS scu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (943 ps)
     - 869 ps
   * - setup slack at SS
     - +29.1 ps
     - +27.0 ps
   * - hold slack at FF
     - +11.3 ps
     - +10.3 ps
   * - wire length
     - 397.5 mm
     - 441.1 mm
   * - power over the workload run
     - 85.0 mW
     - 89.0 mW
   * - static drop, VDD
     - 2.17%
     - 2.25%
   * - standard cells placed
     - 63,066
     - 62,671
   * - `bench_r17_pending_completions`
     - 168
     - 182

The frozen check compared the result with the routed base database: ports,
pins, pin order, outline, clock tree and logic unchanged, with 9 cells
resized and one moved. The record check found the figures of release 1.0
out of tolerance where the grade moved them (period, power, wire, the
bench's windows in ns and the held completions), which is why a new record
was written.

A whole run before it, on the same layout, failed the exceptions check on
four exceptions without a reason. The constraints had been edited while
that run was going, so its lines no longer matched the file it read; the
recorded run, with the file unchanged, passed it.

The bench's `registers` run passes here in Verilator and fails in the
project's simulator (release notes, section Release 1.1).
