================================
Clock repairs at global routing
================================

Run: the clock tree and global-route stages of ``make flow`` in the build folder of run record
"Frozen outline" (synthesis, floorplan and placement kept by their content stamps), with the
tree script of ``936e6dd`` and the global-route hook of ``93905c9``, at 8 threads. The ECO
stage's hold step after its last route (``e03053e``) was tried on a copy of the routed database
of run record "Frozen outline". The layout has not been routed, extracted or signed off at
these commits; the layout of record stays that of run record "Frozen outline".

Three faults of that layout were traced to the flow: the core skew at SS (91.9 ps against 80),
the clock distribution's wire below M6 (13.3 um on 16 nets away from pins, 2.52 um a pin on
one net) and hold at FF (4.86 ps against the 5 ps aim).

Core skew
=========

After sizing, the tree script left leaf means from 266.8 to 342.7 ps against a target of
340.1 ps at the estimate on M5: a leaf on a lightly loaded branch near its region buffer is
early at every size. Such leaves now get delay buffers ahead of their clock input.

.. list-table::
   :header-rows: 1

   * - Figure (SS, the tree script's estimate)
     - ``936e6dd``
     - Frozen outline
   * - leaves more than 20 ps before the target
     - 117, given 69 delay buffers (step 20.2 ps); none left
     - 117, left as they were
   * - leaf means
     - 320.3 to 353.1 ps
     - 266.8 to 342.7 ps
   * - spread of all 14,881 core sink arrivals on the stage's database
     - 32.4 ps (308.0 to 340.4 ps)
     - 79.8 ps (260.6 to 340.4 ps)

The spread of sink arrivals was read with the own clock report's method on each stage's
database, placement estimate, no derates (a probe outside the flow). On the frozen outline's
layout each leaf's sinks arrived 15.2 to 48.1 ps earlier after routing than at this estimate
(mean 30.3 ps, standard deviation 8.4 ps); adding each leaf's shift to the new arrivals predicts
about 55 ps of routed skew, latest about 318 ps. That is a prediction, not a measurement: the
routed layout has not been read.

``make own-checks`` on the global-route stage's database (a copy, ``OWN_DIR`` outside the build
folder; the own clock report estimates from the global routes there) read:

.. code-block:: text

    PASS  core_clk insertion delay 343.7 ps at u_seq/read_slot[2]$_SDFFE_PP0P_/CLK (at most 350 ps)
    PASS  core_clk skew 60.5 ps between late arrivals, earliest 283.2 ps at u_seq/u_drain/pack_hold[11]$_DFFE_PP_/CLK (at most 80 ps)
    PASS  stream_clk skew 36.5 ps between late arrivals, earliest 272.4 ps at u_rst_stream.stage2_n$_DFF_PN0_/CLK (at most 80 ps)
    PASS  core_clk slew at the typical corner 52.5 ps at u_mul_pre.u_re_by_im/factor_held[14]$_DFF_P_/CLK, 0 of 14881 clock pins over (at most 60 ps)
    FAIL  clock distribution routing could not run: no routed DEF was given, so the rule and layers of the clock distribution were not read

The earliest sinks hang on ``core_clk_pad254``, which is below ``core_clk_branch101`` again and
has one delay buffer: at the tree's M5 estimate it lay within the 20 ps tolerance, but the
estimate from the global routes reads it 60 ps before the latest sink. The same reading was
not made on the frozen outline's global-route database, which the run replaced, so the two
cannot be compared at this stage. The branch is thus still the one that the tree's estimate
misjudges most, and balancing on the estimate from the global routes, rather than on M5, is
the next repair if the routed skew misses.

Clock distribution below M6
===========================

The second route of the distribution nets now closes, on M6 and M7, every global routing cell
that a pair of supply straps leaves with under two free tracks along the layer, apart from the
cell of a distribution pin and its two neighbours.

.. list-table::
   :header-rows: 1

   * - Figure (global-route stage log)
     - ``93905c9``
   * - closed cells
     - M6 17,811 in 171 runs, M7 10,551 in 89 runs
   * - distribution guides along closed rows and columns over two cells or more
     - 31 before the second route, 0 after
   * - distribution guides below M6 away from a pin
     - 44 on 15 nets before the second route, 0 after
   * - overflow
     - none, in either route

A first stage run gave the closed cells a region adjustment of the global router instead: its
resource report did not change and 27 of the 31 guides stayed, so the step uses routing
obstructions, removed before the database is written. Whether the detailed router keeps to
the new guides is known only after routing.

The stage's timing repair at global routing started from -54.6 ps of setup at its estimate and
ended at +0.8 ps, and inserted 157 hold buffers (10 ps margin).

Hold after the ECO stage's last route
=====================================

On a copy of the routed database of run record "Frozen outline", with the parasitics that its
ECO stage extracted after its route, the new last step (``flow/eco_hold.tcl``) read 4.86 ps of
hold at FF, swapped one cell (``u_fft/_07522_``, ``XNOR2x2`` LVT to RVT) and read 5.21 ps,
setup unchanged at +25.9 ps, in 2 min. These are the step's own readings in the flow's
two-corner session, not sign-off's.

Not done
========

- Detailed routing, the ECO stage, finishing, the views, the own checks and ``make signoff``
  at these commits.
- ``signoff run --release``.
