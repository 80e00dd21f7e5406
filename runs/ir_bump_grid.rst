Static drop on a bump grid that repeats at the array pitch
==========================================================

The first passing sign-off fed the power grid at points under 16 um bumps on
a 51.84 um grid (run record "Power grid for the bump feed, and the first
passing sign-off"). The macro is 138.24 um wide, which is not a multiple of
51.84 um, so a uniform grid across a row of eight copies lands at three
different phases, and only the first copy's phase had been analysed. That
grid also put each VSS bump 8.64 um east of its VDD bump, closer than the
16 um pads allow.

Grid
----

The new grid repeats at the array pitch in both directions: 46.08 um along a
row (a third of the width) and 51.84 um across rows (a fifth of the height),
for each rail. VSS bumps sit half a pitch from VDD bumps in both directions,
so the nearest pads of the two rails are 34.7 um apart centre to centre, and
every pad lies inside the outline.

.. list-table::
   :header-rows: 1

   * - net
     - bump centres (um)
   * - VDD
     - x = 11.52, 57.60, 103.68; y = 12.96, 64.80, 116.64, 168.48, 220.32
   * - VSS
     - x = 34.56, 80.64, 126.72; y = 38.88, 90.72, 142.56, 194.40, 246.24

Each pad feeds the two M9 straps of its rail that it covers, at five points
4 um apart along each strap, 150 points for each rail. flow/bump_sources.py
writes the list in signoff/scu.toml from these figures, and stops if a pad
crosses the outline or covers no strap of its rail. The layout did not
change.

Result
------

``signoff run signoff/scu.toml --only ir`` on the routed layout of commit
04b8372 (rebuilt unchanged at 21396b3), at TT with the workload's power::

  PASS  ir           2 of 2 items passed, 464 s
    drop/VDD  2.1707 % (at most 3), 15.2 mV at u_wgt3.u_macro (129.016, 236.208)
    drop/VSS  1.8859 % (at most 3), 13.2 mV at u_feat1.u_macro (9.224, 235.824)

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - 51.84 um, first copy's phase only
     - 1.43% (10.0 mV)
     - 1.60% (11.2 mV)
   * - 46.08 by 51.84 um, every copy alike
     - 2.17% (15.2 mV)
     - 1.89% (13.2 mV)

The worst points are the SRAM supply pins in the north corners. Three bumps
of a rail in each row leave one side of the macro a half pitch further from
that rail's nearest bump: the VDD bumps stand west of the VSS bumps, so VDD
drops most at the north-east weight bank and VSS at the north-west feature
memory. The old grid had a bump of each rail within 17 um of both corners.

Both rails stay within the 3% limit. The integration notes now keep 2.2% of
the drop for the macro and leave 0.8% (5.6 mV at 0.7 V) for the accelerator
between its supply and the bumps. The SRAMs' power is the specification's
figure, so both drops are estimates.

What was not run
----------------

- The drop at SS and FF, and dynamic drop.
- Other bump phases or pitches: every copy now sees this one grid.
- The SRAMs' own grids, which have no layout here.
