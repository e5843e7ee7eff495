==============
Frozen outline
==============

Run: ``make flow`` from an empty build folder on a new machine, started at ``e2f7dc7``; the
commits up to ``b1ff449`` that landed while it ran changed no flow input. ``make
handoff-commit`` built the views of the layout, committed at ``72d8634``, and ``make signoff
SIGNOFF_FLAGS=--record`` ran at ``72d8634`` with every flow stage kept by its content stamp.
Flow at 4 threads up to placement and 8 after, sign-off at ``-j 8``.

Two faults called for this layout. The floorplan script derived the core from each synthesis,
so after the line-sum ring was packed the die of release 1.0 had shrunk to 328.455 x 218.97 um
(71,921.8 um2) against the outline frozen at RTL freeze, 328.86 x 219.24 um. The script now sets
the frozen outline and reports the starting utilization against it (52.81%), and the floorplan
check fails on any other die or core; on a copy of this floorplan with the die set to 328.455 x
218.97 um it read::

    FAIL  die 0.000 0.000 328.455 218.970, core 2.160 2.160 326.700 217.080 um, the outline frozen at RTL freeze

The shift constraints held ``scan_en`` at 1, so its 4.0 ns input budget met no path in either
signed-off mode, and the shift timing model had no arc on it. The case analysis is gone, and
the hand-off check now asks the shift model for setup and hold arcs on ``scan_en``; on the
views of ``ed68b8d`` it read ``FAIL fpe_shift_slow.lib has setup and hold arcs on scan_en to
core_clk and stream_clk (found [])``, on this layout's views it passes.

Layout
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Release 1.0 (``ed68b8d``)
   * - synthesis
     - 3.5 min
     - 6.8 min
   * - floorplan
     - 1.4 min
     - 2.7 min
   * - placement
     - 14.1 min
     - 22.2 min
   * - clock tree
     - 11.7 min
     - 21.9 min
   * - global routing, repair and the second route of the distribution nets
     - 9.9 min
     - 19.1 min
   * - detailed routing (5 iterations) and fill
     - 74.2 min
     - 138.8 min
   * - ECO stage (extraction, 20 swaps, 21 distribution nets routed again)
     - 47.3 min
     - 94.8 min
   * - finishing, GDS and final report
     - 6.7 min
     - 8.1 min
   * - ``make flow``
     - 2 h 45 min
     - 5 h 14 min
   * - hand-off views (``make handoff-commit``)
     - 10.7 min
     - about 18 min
   * - ``make signoff``
     - 50.6 min
     - 80.0 min

Peak memory was 38.9 GB in detailed routing at 8 threads. Global routing found no overflow,
and its second route of the distribution nets read::

    clock distribution: 242 nets, 31 guides below M6 away from pins on 13 nets before routing them again
    clock distribution: 0 guides below M6 away from pins on 0 nets after routing them again

Detailed routing read 30,024 violations after the first iteration, then 2,791, 1,429, 29 and
none after the fifth. The ECO stage read setup +25.8 ps at ``u_chirp_pre/line_incr[36]`` and
hold 1.03 ps at FF, made 20 threshold-voltage swaps (hold 5.10 ps after them, at
``u_fft/u_delay/u_macro/wdata_in[32]``), and routed the 21 distribution nets that detailed
routing had left with 19.7 um below M6 away from their pins: 159 violations after the
incremental iteration, 6 after the first repair iteration and none after the second. After
routing it read setup +25.9 ps and hold 4.86 ps at FF. The placement differs from release 1.0's,
since the core is 0.41 um wider and 0.27 um taller, and ``runs/layout.png`` is redrawn from this
database.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` at ``72d8634`` (``-j 8``) ended::

    SIGNOFF PASS fpe: 30 passed; not applicable: frozen, antenna, levels, record

with ``faults`` at 15 of 15 items after 497 s and ``drc`` after 2,366 s. ``make signoff`` itself
exits with an error, because the own checks and ``make snr-weak-chirp`` fail (below).
``goals`` reads the die at 72,099 um2, inside the locked 72,099 to 72,100 um2 (release 1.0 would
fail it at 71,921.8). In ``runs/signoff.csv`` the timed endpoints rose from 68,780 to 84,935 and
the exceptions fell from 12 to 11, since the shift mode now times ``scan_en`` instead of holding
it; setup slack is 25.942 ps (23.769), hold slack 4.859 ps (5.051), power 173.534 mW (173.499)
and wire length 691,946 um (693,966).

Timing in sign-off (extracted, 5% OCV), worst slack:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +25.9 ps
     - +17.0 ps
   * - func, TT
     - +205.0 ps
     - +10.3 ps
   * - func, FF
     - +256.4 ps
     - +4.9 ps
   * - shift, SS
     - +777.3 ps
     - +17.0 ps
   * - shift, TT
     - +847.2 ps
     - +10.3 ps
   * - shift, FF
     - +890.1 ps
     - +4.9 ps

The worst setup path runs from ``u_seq/middle_select`` to ``u_chirp_pre/line_incr[36]`` (SS).
The worst hold path at FF runs from ``u_mul_pre.y_im[13]`` into the write data of the FFT
delay-line register file, with 4.86 ps, 0.14 ps short of the plan's 5 ps aim for the top (the
ECO stage read 5.10 ps there after its swaps and 4.86 ps after its route).

``scan_en`` in the shift mode, read with sign-off's own scripts, libraries and parasitics of
that mode (an OpenROAD session outside the run): 16,153 scan enable and clock-gate test enable
pins are timed from the port. The worst setup slack is +4,767 ps at SS (core, into
``u_scale/u_ring/sums[1467]``) and +5,070 ps into the stream domain, the worst hold slack +68.3
ps at SS and +47.7 ps at FF (core), +80.2 ps at FF (stream).

Other figures: power 173.5 mW on the workload; static drop 6.47 mV (0.92%) on VDD and 0.91% on
VSS, worst at the FFT delay-line register file (``runs/ir_vdd.png``, redrawn from this run by
``flow/ir_map.py``); ``drc`` 0 markers in its judged rules on 146 of 726 windows, with 81,723
markers in 18 rules that stock blocks break too; ``lvs``, ``routing`` (0 of 104,408 signal nets
open, 0 shorts, 0 rule violations), ``rtl``, ``equiv`` and ``gatesim`` (24 of 24) pass;
``rebuilt`` finds the 10 committed views equal to the ones built; the bench gives 66,338 cycles a
frame, a latency of 83,143 cycles and 64.5 dB on the workload; coverage 99.1% of lines and 98.6%
of branches; mutants 100% and 95% of control (survivor 108, as before).

Own checks
==========

``make own-checks`` on ``6_final.odb`` fails three items:

.. code-block:: text

    FAIL  core_clk skew 91.9 ps between late arrivals, earliest 227.5 ps at u_bank_array/output_select[7]$_SDFF_PP0_/CLK (at most 80 ps)
    FAIL  clock distribution wire below M6 farther than 2 um from a pin of its net 13.3 um on 16 nets ['core_clk_branch101_net 4.4', 'core_clk_branch99_net 2.4', 'core_clk_branch6_net 1.5'] (none)
    FAIL  clock distribution pin access below M6 at most 2.52 um a pin on core_clk_branch101_net, 1 nets over 2 um a pin ['core_clk_branch101_net']

The earliest core register is clocked through ``core_clk_region13``, ``core_clk_branch101``
(two loads) and the leaf ``core_clk_pad246`` (two loads); sign-off's hold path into it at SS
(with its derates) shows the clock at 238.9 ps there, while the slowest path of the own report
runs through region 1's eight delay buffers, ``core_clk_branch8`` and ``core_clk_pad119`` to
319.4 ps. Release 1.0 read 71.8 ps with the same tree script, so the balance depends on the
placement, which moved with the outline. The arrival of every one of the 14,881 core sinks at
SS, read in the own report's session (a probe outside the flow), puts only four registers under
239.4 ps, the arrival that 80 ps of skew allows: two at 227.5 ps on ``core_clk_pad246`` and two
at 235.6 ps on ``core_clk_pad187``; the next ones arrive at 241.5 ps. Slowing those two leaves
by about 12 and 4 ps would meet the limit.
``core_clk_branch101_net`` is also the
net with the most wire below M6 away from its pins (4.4 um), left after the ECO stage's route
on its guides. The clock distribution thus goes from 2.3 um on 4 nets in release 1.0 to 13.3 um
on 16 nets here, from a different placement and guides, and the per-pin bound is missed by
0.52 um on one net. Every other own check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Release 1.0
   * - die (sign-off's ``goals``)
     - 328.86 x 219.24 um, 72,099.3 um2
     - 328.455 x 218.97 um, 71,921.8 um2
   * - core insertion / skew at SS (limits 350 / 80 ps)
     - 319.4 / 91.9 ps
     - 319.2 / 71.8 ps
   * - stream insertion / skew at SS
     - 272.9 / 35.7 ps
     - 271.9 / 37.3 ps
   * - core / stream slew at TT (limit 60 ps)
     - 50.7 / 39.7 ps, no pin over
     - 53.5 / 38.4 ps, no pin over
   * - core insertion / skew at TT
     - 243.3 / 61.0 ps
     - 244.9 / 49.1 ps
   * - core insertion / skew at FF
     - 203.9 / 47.2 ps
     - 208.0 / 39.4 ps
   * - distribution wire below M6 away from pins
     - 13.3 um on 16 nets
     - 2.3 um on 4 nets
   * - access wire a pin at most (limit 2 um)
     - 2.52 um
     - 1.54 um
   * - all distribution wire on M6 and M7
     - 92.8%
     - 92.9%
   * - cells without taps and fill, SLVT share
     - 101,888, 20.5%
     - 101,808, 20.5%
   * - utilization
     - 54.9%
     - 55.0%

The scan flush of ``6_final.v`` passed (``SCAN PASS``) and rejected its copy with a stuck scan
output. ``make handoff`` passed (``handoff_check: PASS``), with the netlist and SPEF read back,
the altered SPEF refused, and the exceptions of both modes found in the top of two instances.
``make snr-weak-chirp`` failed, as it does on the RTL (59.00 and 59.78 dB against 60 dB,
"Scarp-FPE numerics", section "Chirp sets that miss 60 dB"), so ``make signoff`` exits with an
error.

The flow's port report (``make port-report`` on ``6_final.odb`` with its SPEF) reads, at SS, TT
and FF: input setup 889.2, 924.8 and 942.8 ps, input hold 13.2, 14.4 and 6.9 ps (into
``u_parser/frame_line[320]`` from its ``scan_in``), output setup 100.2, 207.4 and 257.7 ps
(``scan_out[7]``) and output hold 132.2, 76.9 and 52.9 ps (``flag_error``).

Not run or not judged
=====================

- The skew and the distribution wire were not repaired. An ECO that slows the leaves
  ``core_clk_pad246`` and ``core_clk_pad187`` (a threshold-voltage swap needs no routing, if it
  gives enough delay) and a second route of the
  distribution nets that keeps out of the strap-blocked M6 rows and M7 columns are the next
  steps; neither was tried on this layout.
- ``signoff run --release`` was not run.
