Clock skew between abutted copies
=================================

The pair check times the chain paths that cross the seam from `u_west` to
`u_east`, two abutted copies of `scu`, from the Liberty views and flat from
both netlists with the joined SPEF. Until now both copies' `clk` pins hung on
one port, so only equal arrival was timed. The integration notes (Clocks and
resets) allow 100 ps of skew either way between neighbours, and no run stood
behind that figure.

What was run
------------

The pair's top netlist now gives each copy a clock port of its own
(`west_clk`, `east_clk`). The macro's clock `clk` is defined once on both
ports, and the east copy's arrival is moved by a source latency on
`east_clk`, negative for early. Each session, views and flat at SS and FF,
times every chain path at every offset in turn. We ran

.. code-block:: none

   make pair-timing TIMING_CHECK_DIR=build/h2

with the default offsets (`PAIR_EAST_CLOCK_OFFSETS_PS` = -100 0 100) and 4
threads. It took 59 s, against 55 s for equal arrival alone. The figures come
from the routed views of the current build (build/views, the layout of
commit 04b8372).

.. code-block:: none

   offset corner check paths worst flat worst views worst path             largest difference over limit
     +100 fast   hold     73       12.1        12.0 cout_data[61]          -0.2 (cout_tag[0])          0
   PASS: pair timing, 876 chain paths at east clock offsets of -100, +0, +100 ps, slack positive and views within 10 ps of flat

Results
-------

Worst slack over the 73 chain paths of each group, flat / views, in ps.

.. list-table::
   :header-rows: 1

   * - east clock offset
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - -100 ps (early)
     - +356.3 / +356.3
     - +349.2 / +348.9
     - +588.7 / +588.7
     - +212.1 / +212.0
   * - 0
     - +456.3 / +456.3
     - +249.2 / +248.9
     - +688.7 / +688.7
     - +112.1 / +112.0
   * - +100 ps (late)
     - +556.3 / +556.3
     - +149.2 / +148.9
     - +788.7 / +788.7
     - +12.1 / +12.0

The worst setup path is `cout_data[15]` at SS and `cout_data[11]` at FF, and
the worst hold path is `cout_data[61]` at both corners. Views and flat agree
within 0.4 ps on every path at every offset (`cout_data[11]`, hold at SS),
far inside the 10 ps limit. The source latency moves both analyses alike, so
every slack moves by exactly the offset, setup with it and hold against it.
At offset 0 every path's slack and end points match the equal-arrival run
before the change.

Allowance
---------

An east clock that is late eats the hold slack at FF, which is 112.01 ps on
`cout_data[61]` (views). An east clock that is early eats the setup slack at
SS, which is 456.28 ps on `cout_data[15]` (flat). A run at -456 and +112 ps
passed with +0.28 ps of setup and +0.01 ps of hold left, and a run at -457
and +113 ps failed on both.

The run therefore supports the 100 ps either way of the integration notes.
At 100 ps late, 12.0 ps of hold remains at FF, and the late side is the
limit. Early skew can reach 456 ps before setup fails at SS.

Failing inputs
--------------

The check was seen to fail on these inputs, none of them committed:

.. code-block:: none

   PAIR_EAST_CLOCK_OFFSETS_PS=200
     offset +200 fast hold: 73 of 73 paths negative, worst cout_data[61] flat -87.92 ps, views -87.99 ps, from u_west/u_chain.cout_data[61]$_DFF_P_/QN to u_east/u_chain.west_data[61]$_DFF_P_/D
   PAIR_EAST_CLOCK_OFFSETS_PS="-457 113"
     offset -457 slow setup: 3 of 73 paths negative, worst cout_data[15] flat -0.72 ps, views -0.66 ps, ...
     offset +113 fast hold: 2 of 73 paths negative, worst cout_data[61] flat -0.92 ps, views -0.99 ps, ...
   PAIR_LIB_fast=build/h2/nothere/scu_ff.lib
     build/h2/nothere/scu_ff.lib is missing
     FAIL: pair timing, views missing
   PAIR_EAST_CLOCK_OFFSETS_PS="-100 late"
     FAIL: east clock offset late is not a number of ps
   PAIR_EAST_CLOCK_OFFSETS_PS=
     FAIL: no east clock offsets given

The comparison also failed on a copy of the views table with one hold slack
at +100 ps raised by 15 ps (``views differ from flat by +14.93 ps``), and
when asked for an offset that the tables do not hold (``offset +150 slow
setup: no chain path compared``).

What was not checked
--------------------

- The offset is an ideal shift at the east port. The array's tree, its
  on-chip variation and any change of the clock transition at the `clk` pin
  are not modelled.
- Each seam is judged as a pair. A copy that is late against its west
  neighbour is early against its east neighbour, and both seams must stay
  within the allowance.
- The typical corner and the placed development views (`PAIR_CLOCK_TREE=0`)
  were not run with offsets.
- Scan mode is not timed, since `scan_en` is held low, and the SRAM timing
  views remain typical only.
