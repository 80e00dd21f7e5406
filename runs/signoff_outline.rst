Sign-off with the outline goal, and the mutants after the activity checks
=========================================================================

The locked limits gained a goal on the die area at RTL freeze: at most
35,832 um2, the 138.24 x 259.20 um outline that the 54% starting utilization
gives. The layout did not change for it. We ran the whole sign-off
(``signoff run signoff/scu.toml --record``, both modes, SS, TT and FF) on the
routed layout of commit 04b8372 (rebuilt unchanged at 21396b3), after the
bench, the SRAM models, the drop sources and the documents had changed.

Runs
----

The first run, at commit 3d225bd, started while the SRAM models were being
changed in the working tree to count their activity. Coverage builds the RTL
with the SRAM models alone, and it failed, because the models already called
the new activity package and the configuration did not list it yet::

  ERROR coverage     1 of 2 items passed, 655 s
    error run: the RTL does not build alone: %Error: sim/fakeram7_256x256.v:17:22:
    Package/class for ':: reference' not found: 'scu_memory_activity'
  SIGNOFF FAIL scu (not signed off): 27 passed; failed: coverage

Every other check passed, the outline goal among them. The configuration now
lists the package first in each SRAM's model, and the second run, at commit
cc1d73b, passed in 20 minutes on 8 threads::

  PASS  goals        2 of 2 items passed, 0 s
    bench_pair_interval_cycles  32 (at most 32)
    die_area_um2                35832 (at most 35832)
  PASS  ir           2 of 2 items passed, 1070 s
    drop/VDD  2.1707 % (at most 3), 15.2 mV at u_wgt3.u_macro (129.016, 236.208)
    drop/VSS  1.8859 % (at most 3), 13.2 mV at u_feat1.u_macro (9.224, 235.824)
  PASS  coverage     3 of 3 items passed, 831 s
    lines     99.011 % (at least 90), 1101 of 1112 covered
    branches  99.216 % (at least 90), 506 of 510 covered
  PASS  mutants      2 of 2 items passed, 1204 s
    all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
  SIGNOFF PASS scu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv holds its figures. Against the run of commit 04b8372 only
these changed:

.. list-table::
   :header-rows: 1

   * - figure
     - 04b8372
     - cc1d73b
   * - bench runs
     - 11
     - 12 (`reset_stream` added)
   * - `r16_boundary_cycles`, `r17_pending_completions`
     - none
     - -19, 168
   * - static drop, VDD / VSS
     - 1.43% / 1.60% (one bump phase)
     - 2.17% / 1.89% (grid at the array pitch)
   * - mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 19 of 20

Timing, power, coverage and every other figure equal the earlier run's.
``make signoff-checks`` passed on the same layout (7 passed, 0 failed), with
the clock report now on the routed database: 320.1 ps of insertion and
22.6 ps of skew for ``clk`` at SS.

Mutants
-------

The bench now checks every SRAM's enables and the memory and scatter gates'
edges against the interface specification (Memory and clock activity). The
drain's end stuck off in the scatter and requantizer gates' enable (survivor
96 before, rtl/scu_engine.sv:149) is caught: the accumulators are clocked in
the idle state and every run fails. Three mutants survive. Each changes no
port and no SRAM enable or gated memory clock in any sequence:

- rtl/scu_wbuf.sv:68, a weight bank's address register loading on every edge
  instead of only with a read. The bank's enable is set at the same edge from
  the same condition, so whenever the bank is enabled its address is the one
  the design gives. Only the address pins change, while the bank is not
  enabled.
- rtl/scu_sram_256x64.sv:30 in `u_pair1`, bit 44 of the read register
  inverted while the register holds. The register loads in the cycle after a
  read, and the gather unit takes a pair word exactly in that cycle, three
  edges after its read enable, so the held value is never read. Nothing else
  reads `u_pair1`.
- rtl/scu_gather.sv:208, the idle test before `last_block` loads stuck at 1.
  The start pulse comes from the sequencer only for a loaded tile with no
  compute or drain running. A compute ends only once the gather unit is idle,
  and the gather unit leaves its idle state only on a start, so every start
  finds it idle and the register loads what the design loads.

These arguments were worked through the RTL by hand. They were not proved
by the equivalence tool, and the sign-off's own analysis, which sets aside a
mutant that changes only an SRAM's pins while idle or reads that no output
uses, did not decide them within its time.

What was not run
----------------

- The drop at SS and FF.
- The activity checks cover the two gates that clock SRAMs. The other eight
  unit gates were compared with the specification only by a probe of the
  RTL's gate enables over the twelve runs, outside the bench.
