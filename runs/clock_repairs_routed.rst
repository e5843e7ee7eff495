=====================
Clock repairs routed
=====================

Run: ``make flow`` in the build folder of run record "Clock repairs at global routing", at
``525f87f``: synthesis, floorplan, placement, the clock tree (``936e6dd``) and global routing
(``93905c9``) were kept by their content stamps, and detailed routing, the ECO stage and
finishing ran at 8 threads. The ECO stage failed in its routing (below); with its routing of
the distribution nets turned off at ``84225e7`` the ECO stage and finishing ran again, and
wrote the same layout (the final DEF is byte for byte that of the failed run) without the
failure note. ``make handoff-commit`` built the views, committed at ``3a9f326``, and ``make
signoff`` ran at ``3a9f326`` with every flow stage kept by its content stamp, without
``--record``. The layout was not rebuilt from an empty build folder: synthesis to placement are
those of run record "Frozen outline".

Sign-off fails this layout on its ``electrical`` check (section "Slew on one net of the pair
write queue"), so it is not signed off. The layout of record stays that of run record "Frozen
outline", and so do ``runs/signoff.csv``, the committed views and the integration notes; the
views of ``3a9f326`` were put back. ``runs/clock_repairs_routed.png`` shows this layout, drawn
by ``flow/layout_picture.py`` with the colours of ``runs/layout.png``.

Layout
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - detailed routing (5 iterations) and fill
     - 73.8 min (peak 38.8 GB)
   * - ECO stage at ``525f87f`` (extraction, 24 swaps, 11 distribution nets routed again, failed)
     - 75.7 min
   * - ECO stage at ``84225e7`` (extraction, 24 swaps, nothing routed)
     - 4.2 min
   * - finishing, GDS and final report
     - 6.1 min
   * - hand-off views (``make handoff-commit``)
     - 11.6 min
   * - ``make signoff``
     - 54.3 min

Detailed routing read 29,699 violations after the first iteration, then 2,719, and none after
the fifth.

The ECO stage read setup +7.2 ps at ``u_bank_array/rd_data[1]`` and hold 0.41 ps at FF, at
``u_parser/frame_line[320]/SI`` (the first register of a scan chain, from ``scan_in[1]``). It
made 24 threshold-voltage swaps and read 2.81 ps there after them: ``scan_in1_repeater_1``
went from LVT to RVT, and the register itself stayed LVT, since as RVT its scan input's hold
requirement grows more than its delay (1.7 ps from 2.8 ps). No hold endpoint was under 0 ps,
so no delay cell was inserted.

At ``525f87f`` the stage then routed the 11 distribution nets with wire below M6 away from their
pins again on their guides: 385 violations after the incremental iteration, then 190, 189 and
188 for the last four of six repair iterations, after three restarts at pins without access
points (2, 1 and 0 pins). The stage failed and the layout went on with the swaps alone, as the
flow provides. The route was turned off at ``84225e7``: the nets' guides already lie on M6 and
M7, so routing them again on those guides cannot remove the cause (next section).

Clock tree
==========

``make own-checks`` on ``6_final.odb`` with ``6_final.spef``:

.. code-block:: text

    PASS  core_clk insertion delay 322.1 ps at u_seq/read_slot[2]$_SDFFE_PP0P_/CLK (at most 350 ps)
    PASS  core_clk skew 61.0 ps between late arrivals, earliest 261.1 ps at u_seq/u_drain/pack_hold[11]$_DFFE_PP_/CLK (at most 80 ps)
    PASS  stream_clk skew 40.4 ps between late arrivals, earliest 231.8 ps at u_rst_stream.stage2_n$_DFF_PN0_/CLK (at most 80 ps)
    PASS  core_clk slew at the typical corner 50.8 ps at u_bank_array/u_queue/g_entry[1].entry_q[40]$_DFF_P_/CLK, 0 of 14881 clock pins over (at most 60 ps)

The same check on the database before the ECO stage, with the stage's own extraction, read
61.1 ps (insertion 322.2 ps). The estimate from the global routes had read 60.5 ps and the
run record "Clock repairs at global routing" predicted about 55 ps from the M5 estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Frozen outline
   * - core insertion / skew at SS (limits 350 / 80 ps)
     - 322.1 / 61.0 ps
     - 319.4 / 91.9 ps
   * - core insertion / skew at TT
     - 246.1 / 40.3 ps
     - 243.3 / 61.0 ps
   * - core insertion / skew at FF
     - 206.0 / 29.3 ps
     - 203.9 / 47.2 ps
   * - stream insertion / skew at SS
     - 272.2 / 40.4 ps
     - 272.9 / 35.7 ps
   * - stream insertion / skew at TT
     - 211.0 / 39.9 ps
     - 211.5 / 36.4 ps
   * - stream insertion / skew at FF
     - 177.5 / 40.5 ps
     - 177.9 / 37.9 ps
   * - core / stream slew at TT (limit 60 ps)
     - 50.8 / 40.5 ps, no pin over
     - 50.7 / 39.7 ps, no pin over

The slowest core path runs through region 1's eight delay buffers, ``core_clk_branch8`` and
``core_clk_pad119``, as before. The earliest sink (261.1 ps; 227.5 ps on the frozen outline)
hangs on ``core_clk_pad254``, behind one leaf delay buffer, below ``core_clk_branch101`` and
``core_clk_region13`` (traced in the final database by a probe outside the flow), the leaf that
the estimate from the global routes had also put earliest.

Clock distribution below M6
===========================

.. code-block:: text

    FAIL  clock distribution wire below M6 farther than 2 um from a pin of its net 13.1 um on 11 nets ['core_clk_branch60_net 3.9', 'core_clk_region1_net 3.8', 'core_clk_region9_net 3.6'] (none)
    PASS  clock distribution pin access below M6 at most 1.21 um a pin on core_clk_region6_delay411690, 0 nets over 2 um a pin []

All distribution wire on M6 and M7 is 8,460 of 9,080 um (93.2%). The global-route stage had
left no guide below M6 away from a pin and none along a strap-closed row or column, so the
detailed router left the guides on its own. Three nets carry 11.3 of the 13.1 um; the other
eight carry 0.1 to 0.4 um each, mostly 0.128 um M5 steps between M6 tracks.

The segments of the three largest, read from the routed DEF with the own check's parser (a
probe outside the flow): ``core_clk_region1_net`` runs on M5 at x = 84.73 um from y = 55.95 to
59.73 um under its M7 guide, where it turns east on M6 to ``core_clk_branch12``; M7 is free
there, but seven data nets of ``u_parser`` run on M6 between y = 55.6 and 59.3 um across that
column, so the junction was made on M5. ``core_clk_region9_net`` runs on M5 at x = 131.24 um
from y = 127.70 to 131.34 um, beside an M7 strap (x = 132.49 um) and across M6 at a branch
junction. ``core_clk_branch60_net`` runs 2.9 um on M4 and 0.9 um on M5 near x = 117 to 120 um,
y = 103 to 106 um, among dense M4 data wires. Only these three were read.

The three attempts on this rule so far, each different:

#. The distribution nets routed again at global routing with M6 and M7 as their only layers
   (run record "Release 1.0": 111.8 um on 21 nets to 7.5 um on 10 nets).
#. The nets routed again on their guides in the ECO stage (run record "Frozen outline": 19.7 um
   on 21 nets to 13.3 um on 16 nets; here it failed with 188 violations).
#. Strap-closed M6 rows and M7 columns closed to the second global route (``93905c9``, this
   run): 13.1 um on 11 nets, and the per-pin bound met again (1.21 um against 2.52 um).

The figure stays within the one stated before (13.3 um on 16 nets). The cause that is left lies
in the detailed router's choice at junctions where data wires fill M6; keeping data nets off
M6 near the distribution's junctions at the first global route would be the next attempt, and
needs a new route.

Sign-off
========

``make signoff`` at ``3a9f326`` (``-j 8``) ended::

    SIGNOFF FAIL fpe (not signed off): 30 passed; failed: electrical; not applicable: frozen, antenna, levels

with ``faults`` at 15 of 15 items after 682 s and ``drc`` after 2,379 s. ``make signoff`` exits
with an error also because the own checks (the distribution rule) and ``make snr-weak-chirp``
(59.00 and 59.78 dB) fail.

Timing in sign-off (extracted, 5% OCV), worst slack:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +7.2 ps
     - +15.5 ps
   * - func, TT
     - +205.5 ps
     - +6.8 ps
   * - func, FF
     - +260.2 ps
     - +3.1 ps
   * - shift, SS
     - +778.8 ps
     - +15.5 ps
   * - shift, TT
     - +848.2 ps
     - +6.8 ps
   * - shift, FF
     - +890.9 ps
     - +3.1 ps

These are the smallest slacks in sign-off's setup and hold reports of each mode and corner.
The worst setup path runs from ``u_bank_array/output_slot[1]`` to ``u_bank_array/rd_data[1]``
(SS; +25.9 ps on the frozen outline). The hold paths at FF, worst first: 3.1 ps from
``scan_in[1]`` into ``u_parser/frame_line[320]``, then 5.1 ps from ``u_mul_pre.y_re[16]`` into
the FFT delay-line register file and from ``u_out_fifo.read_bin_q[4]`` and ``[5]`` into the
output FIFO's low register file. Every internal path thus holds the plan's 5 ps at FF; the
input path from ``scan_in[1]`` does not.

Other figures: static drop 6.47 mV (0.92%) on VDD and 6.36 mV (0.91%) on VSS; ``drc`` 0
markers in its judged rules on 146 of 726 windows, with 81,806 markers in 18 rules that stock
blocks break too; ``lvs`` (7 of 7), ``routing``, ``rtl``, ``equiv``, ``gatesim`` (24 of 24),
``clocks``, ``slack``, ``power``, ``ir``, ``goals`` and ``faults`` (15 of 15) pass; ``rebuilt``
finds the 10 views of ``3a9f326`` equal to the ones built; the bench gives 66,338 cycles a
frame, a latency of 83,143 cycles and 64.5 dB on the workload; mutants keep survivor 108, as
before. The power figure was not read, since the run did not record.

Slew on one net of the pair write queue
=======================================

``electrical`` fails on the slew limit of the libraries, 320 ps:

.. code-block:: text

    fail slew/func/SS: 17 pins over; worst u_bank_array/u_queue/_4510_/A 0.3271 ns (at most 0.32), u_bank_array/u_queue/_4511_/A1 0.327 ns (at most 0.32)
    fail slew/func/TT: 8 pins over; worst u_bank_array/u_queue/_4510_/A 0.3213 ns (at most 0.32), u_bank_array/u_queue/_4511_/A1 0.3212 ns (at most 0.32)
    fail slew/func/FF: 26 pins over; worst u_bank_array/u_queue/_4510_/A 0.3332 ns (at most 0.32), u_bank_array/u_queue/_4511_/A1 0.3331 ns (at most 0.32)

and the same in the shift mode. The 17 pins at SS, read with sign-off's SS parasitics in an
OpenROAD session of the final database (a probe outside the flow), are all loads of
``u_bank_array/u_queue/net10913``: 106 loads driven by the placement buffer ``place10914``
(``BUFx10`` LVT), whose output slew is only 126.9 ps. The wire sets the rest. In that session a
``BUFx10`` SLVT gave 317.2 ps at the worst pin, a ``BUFx12f`` LVT 317.0 ps and a ``BUFx16f`` LVT
305.2 ps. In the ECO stage's two-corner session with the flow's extraction, where FF reads
333.2 ps, the SLVT flavour gave 330.2 ps, so no swap that keeps the wires meets the limit at FF.
A larger buffer or a split of the net needs an ECO route, and the ECO stage's route had just
taken 75 minutes and failed on this layout; neither was tried. The frozen outline passed
``electrical`` with the same placement, so the routed wire of this net grew with the new
routing; the placement stage's repair keeps a 20% slew margin on its estimate (``SLEW_MARGIN``),
which did not cover it.

Own checks, scan flush and views
================================

``make own-checks`` on ``6_final.odb`` failed one item, the distribution rule above; every
other own check passed, with the SLVT share at 20.5% (20,909 of 101,879 cells) and utilization
54.9% (14,655 um2 of cells). The scan flush of ``6_final.v`` passed (``SCAN PASS``) and
rejected its copy with a stuck scan output. ``make handoff`` passed (``handoff_check: PASS``).

The flow's port report (``make port-report`` on ``6_final.odb`` with its SPEF) reads, at SS, TT
and FF: input setup 890.2, 925.5 and 943.2 ps, input hold 12.3, 5.1 and 3.0 ps (into
``u_parser/frame_line[320]`` from its ``scan_in``), output setup 117.8, 210.6 and 266.0 ps
(``scan_out[7]``) and output hold 129.6, 83.0 and 53.4 ps (``flag_error``).

Not run or not judged
=====================

- The layout was not rebuilt from an empty build folder; synthesis to placement are those of
  run record "Frozen outline", kept by their content stamps.
- ``signoff run --release`` was not run.
- Only three of the 11 nets with distribution wire below M6 away from a pin were read segment
  by segment.
