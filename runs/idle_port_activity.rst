Idle activity of the port and hold buffers
==========================================

The record "Power by unit" left one finding open. In the idle window the
port buffers take more than in the workload window (0.057 against 0.022 mW
at TT on release 1.2's base), and the hold buffers take 0.117 mW, although
the idle window is described as "clocks running, no tile in flight, the
chain quiet". Here we find what toggles there and why.

Build read
----------

We read the release build of commit 249001f, which ``make signoff`` made on
a fresh clone with an empty build folder (record "Release 1.3", Release
run). It was kept apart from the build folder of this tree as ``$R`` and
only read. Its windows come from the workload run of the bench (run 12,
``+test=workload +seed=12 +period_ns=0.869``) simulated on the routed
netlist (``layout/results/asap7/scu/eco/6_final.v``, the same file as
``handoff/scu.v``). The report of that build gives at TT, in mW:

.. list-table::
   :header-rows: 1

   * - row
     - cells
     - idle
     - workload
   * - port buffers
     - 312
     - 0.0511
     - 0.0201
   * - hold buffers
     - 4,894
     - 0.1229
     - 0.3143
   * - standard cells
     - 63,730
     - 0.7438
     - 22.2463

What was run
------------

``make idle-sources`` is new (``checks/idle_sources.py``). It reads the
windows' net activity (``idle_nets.saif``, ``load_nets.saif``), the netlist
that ``run.tsv`` names and the report's lists by cell. It takes the clock
network forward from the clock ports through the ``clkbuf_*`` buffers and
the clock gates, traces each other toggling net back through the layout's
port, hold and repair buffers to a port or a cell output, and lists each
source with its rates, the buffers on its way, the pins it ends at and the
power of those cells. On the release build it took 9 s::

  make idle-sources CHECKS_DIR=$R/checks \
    REPORT_NETLIST=$R/layout/results/asap7/scu/eco/6_final.v \
    IDLE_SOURCES_OUT=build/checks/idle_sources.txt

A netlist other than the windows' one stops it (``the windows were simulated
on ..., not on ...``), and so does a build without the lists by cell.

To weigh the cause, the idle activity was then edited rather than
simulated again. Each net outside the clock network with toggles in the
idle window was set to no toggles, with its time at 0 and 1 kept.
``checks/pin_activity.py`` wrote the pin activity from it, and
``checks/idle_power.tcl`` ran on that at TT and SS with the views' SPEF (7 s
each, 4 threads). The same sessions on the unedited nets wrote a pin file
equal to the build's ``idle.saif`` and gave the report's 0.7438 and
0.9146 mW again. The edit, run once::

  python3 - idle_nets.saif idle_nets_quiet.saif <<'EOF'
  import re, sys
  out = []
  for line in open(sys.argv[1]):
      m = re.match(r"^\((\S+) .*\(TC (\d+)\)\)$", line.strip())
      if m and int(m.group(2)) and re.match(r"^(cin_data\\\[\d+\\\]|cin_tag\\\[\d+\\\]|net\d+)$", m.group(1)):
          line = line.replace(f"(TC {m.group(2)})", "(TC 0)")
      out.append(line)
  open(sys.argv[2], "w").writelines(out)
  EOF

It changed 378 records, and only the 38 nets of the clock network kept
toggles. The pin activity and the power then came from the commands below,
with ``LIBS`` set to ``POWER_TT_LIBS`` of the make file
(``$(call corner_libs,SS)`` and ``scu_ss.spef`` for SS) and ``OPENROAD_EXE``
naming the router, as the tools' make file sets it::

  python3 checks/pin_activity.py --saif idle_nets_quiet.saif --netlist $NETLIST \
    --scope scu_tb/dut --duration-ps 2433177 --out idle_quiet.saif
  POWER_LIBS="$LIBS" POWER_NETLIST=$NETLIST POWER_TOP=scu POWER_SDC=constraints/scu_func.sdc \
  POWER_SPEF=$R/views/scu_tt.spef POWER_SCOPE=scu_tb/dut POWER_LIMIT=0.15 \
  POWER_IDLE_SAIF=idle_quiet.saif POWER_LOAD_SAIF=$R/checks/idle_power/load.saif \
    $OPENROAD_EXE -no_init -threads 4 -exit checks/idle_power.tcl

The idle window
---------------

The bench takes it in the first ``IDLE`` command of 1,000 cycles or more of
the case, from 200 cycles after the command starts to its end
(``play_commands``, op 3). In the workload case that is the ``IDLE`` of
3,000 cycles after the nine register writes, so the window is 637.0 to
3,070.2 ns, 2,800 cycles of 869 ps. No tile is in flight, the bus is idle,
all ten clock gates stay closed and no SRAM clock pin has an edge. The
activity monitor of the bench holds the window to that (``expect_quiet``).
The times are sound.

Each cycle of ``IDLE`` is a ``chain_cycle`` with ``cin_valid`` low, and the
bench's chain driver then puts a new ``$urandom()`` on ``cin_tag`` and
``cin_data`` ("Idle cycles carry random tag and data, which the macro must
ignore"). In the workload window, 15,975.3 to 54,173.9 ns (43,957 cycles),
the chain carries the beats of the second to fourth tiles, about 3,100 of
those cycles, and between them the bench waits for results
(``await_results``) without driving the chain, so its pins hold.

What toggles
------------

Of 66,689 nets, 416 toggle in the idle window, in transitions per
microsecond:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - idle
     - workload
   * - ``clk`` and its tree
     - 26
     - 2,301.5 (two a cycle)
     - 2,301.5
   * - ``hclk`` and its tree
     - 12
     - 800.2
     - 800.0
   * - ``cin_data[63:0]``, their input buffers and 209 hold buffers
     - 337
     - 574.3 a bit
     - 35.4 a bit
   * - ``cin_tag[7:0]``, their input buffers and 25 hold buffers
     - 41
     - 574.6 a bit
     - 0.1 a bit

574 transitions per microsecond is 0.499 a cycle, the rate of a random bit.
Nothing else toggles: no output of the ten clock gates, no register output
in either clock domain (so no counter, no synchronizer and nothing of the
AHB-Lite slave), and no other port (``scan_en``, ``cin_valid``,
``res_ready``, the AHB-Lite inputs and both resets stay still). The clocks
reach none of the port and hold buffers.

Each of the 72 paths is one input buffer and three hold buffers (54 paths)
or four (18), and ends at the D pin of one register, ``u_chain.west_data[i]``
or ``u_chain.west_tag[i]`` (SDFHx1 or SDFHx2). These registers are clocked
by ``u_chain.u_west_gate``, whose enable is ``cin_valid`` through
``input4934``. It stays closed through the window, and none of the 72
registers' outputs toggles. The hold buffers are there because the
constraints give the chain inputs a minimum input delay of 0 from the mean
clock arrival, so the flow lengthened each path to meet hold.

Power of the cells on those paths, in mW, idle (workload):

.. list-table::
   :header-rows: 1

   * - cells
     - TT
     - SS
   * - 72 input buffers of ``cin_data``, ``cin_tag``
     - 0.0509 (0.0028)
     - 0.0403 (0.0023)
   * - 234 hold buffers on them
     - 0.1222 (0.0067)
     - 0.0961 (0.0057)
   * - the 72 west registers, D pin internal power
     - 0.0211 (0.0126)
     - 0.0171 (0.0104)
   * - together
     - 0.194
     - 0.154

They explain the rows. Of the 0.0511 mW that the port buffers take idle,
0.0509 mW is on these paths and the rest is leakage. Of the 0.1229 mW of the
hold buffers, 0.1222 mW is on these paths, and the other 4,660 hold buffers
give leakage alone. The workload figure of the port buffers is mostly their
outputs (``cout_data`` 0.0115, ``res_data`` 0.0031 mW), which are still
when idle.

With those 378 nets held, idle standard-cell power is 0.5498 mW at TT (2.47%
of the workload's 22.2463 mW, against 3.34%) and 0.7619 mW at SS (4.23%,
against 5.08%). The cells on the paths then take their leakage alone.

On the rebuild of release 1.2's base from e79ed17 (whose windows have no
lists by cell) the same trace found the same two sources at the same rates,
with 194 and 24 hold buffers, and nothing else outside the clock network.

Conclusion
----------

The fault lies in the idle definition of the bench, not in the design. The
design stops the idle chain data at its first register, whose clock is
gated by ``cin_valid``, and no cell behind it toggles. The times of the
window are right, but its chain stimulus is not a quiet chain. The bench
drives a random tag and data on each idle cycle, as a functional check
that the macro ignores them, while it holds the chain between beats in the
workload window. That is why the port buffers take more idle than in the
workload and why the hold buffers on the chain inputs take 0.122 mW idle
against 0.007 mW in the workload. In the array 28 of the 32 copies take
``cin_*`` from ``cout_*`` of their west neighbour, whose registers are
gated by the valid bit and had no toggles in this window. These copies see
a still chain when idle. Only the first copy of each row sees what the
source drives while ``cin_valid`` is low.

The idle figures are thus high by 0.194 mW at TT (26% of the idle figure)
and 0.153 mW at SS for a copy whose neighbour or source holds the chain. The
idle check passes either way (3.34% and 2.47% against 15%).

Because the bench is held, the fault stays listed. The idle stretch of the
power windows should hold ``cin_tag`` and ``cin_data`` while ``cin_valid``
is low, or the random idle data should stay out of the ``IDLE`` command
that makes the window. No RTL change is proposed. Gating ``cin_data`` and
``cin_tag`` with ``cin_valid`` in front of the west registers would still
leave the input buffers toggling, would add a gate to the 330 ps chain
input budget, and would save nothing in 28 of the 32 copies.

The wording of the idle window in the report and the integration notes
("the chain quiet") stays as it is. It holds for ``cin_valid`` and the
beats, not for the data and tag pins.

Not checked
-----------

- The bench was not run with held chain data. The held case is the idle
  activity edited, with each net's time at 0 and 1 kept, so the state-based
  leakage of the held case is not exact (leakage moved by less than
  0.0001 mW).
- The activity comes from a simulation without cell delays, so glitches
  are left out in both windows.
- Release 1.2's base was traced by nets only. Its 0.057 and 0.117 mW were
  not split again.
- Sign-off's power check over the whole workload run
  (``signoff/scu/power``) was not split.
- The other idle rows (the clock tree's 0.329 mW, ``u_ctrl`` 0.093 mW,
  ``u_ahb`` 0.058 mW at TT) were not looked into beyond finding that only
  their clocks toggle.
