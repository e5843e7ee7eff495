===========
Release 1.0
===========

Run: a fresh clone of ``3b07eed`` with an empty build folder and the locked limits beside it
built the flow to GDS (the first attempt, below). The global route stage was then changed so
that the clock distribution nets are routed again on M6 and M7 alone (``9c308bf``,
``8f9b11e``), the clone was moved to ``9b0aee1`` and ``make flow`` ran again: the content stamps
kept synthesis, floorplan, placement and the clock tree, whose inputs had not changed, and the
flow ran global routing, detailed routing, the ECO stage and finishing anew. Views of that
layout were committed at ``e95ab67`` and sign-off ran on it (the second attempt, section
"Sign-off at e95ab67"). The ECO stage was then given the routing of the clock distribution nets
again, one router iteration at a time (``3b3f884``, run record "ECO stage"); the clone was moved
there and ``make flow`` ran the ECO stage and finishing anew, the stamps keeping every stage up
to detailed routing. ``make handoff-commit`` built the views of this layout, committed with the
pending list at ``ed68b8d``; the clone was moved there, and ``make signoff
SIGNOFF_FLAGS=--record`` and ``signoff run signoff/fpe.toml --release -j 4`` ran side by side
on the same layout. The layout is the one that ``make signoff`` builds at ``ed68b8d``. Flow at 4
threads up to placement and 8 after, sign-off at ``-j 8``.

Release 1.0 is not reached. The own checks pass every item but one: the clock distribution
leaves 2.3 um of wire below M6 farther than 2 um from its pins, on 4 nets, against 7.5 um on 10
nets before the ECO stage routed them again and 111.8 um on 21 nets in the first attempt. That
row stays in the pending list, and ``make signoff`` exits with an error; the ``--release`` run
on the same layout passed (31 checks), since it does not judge the own checks.

Layout
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - First attempt (``3b07eed``)
   * - synthesis
     - kept (6.8 min in the first attempt)
     - 6.8 min
   * - floorplan
     - kept
     - 2.7 min
   * - placement
     - kept
     - 22.2 min
   * - clock tree
     - kept
     - 21.9 min
   * - global routing, repair and the second route of the distribution nets
     - 19.1 min
     - 20.4 min
   * - detailed routing (7 iterations) and fill
     - 138.8 min
     - 139.4 min
   * - ECO stage (extraction, 7 swaps, the 10 distribution nets routed again)
     - 94.8 min (4.1 min at ``e95ab67``, with nothing to route)
     - 4.2 min
   * - finishing, GDS and final report
     - 8.1 min (8.6 min at ``e95ab67``)
     - 9.8 min
   * - flow from a fresh clone, by the stage times above
     - 5 h 14 min (3 h 44 min at ``e95ab67``)
     - 3 h 48 min
   * - hand-off views (``make handoff-commit``)
     - about 18 min, beside the own checks (15.3 min at ``e95ab67``)
     - 12.2 min
   * - ``make signoff``
     - 80.0 min (with the ``--release`` run beside it; 85.2 min at ``e95ab67``)
     - over 73 min, not finished when recorded

Times are the stage times of ``flow/stage.py``. Peak memory was 40.2 GB in the ECO stage's
routing and 37.8 GB in detailed routing, at 8 threads (38.7 GB in detailed routing in the first
attempt). The machine took 2.1 to 2.9 times as long for each stage
as the machine of the third clean rebuild, with the same thread counts; it reported a 2.0 GHz
clock and was not otherwise examined.

Global routing found no overflow. The second route of the distribution nets (246 nets, 10,188
um) took 30 s, and the stage's log reads::

    clock distribution: 246 nets, 62 guides below M6 away from pins on 15 nets before routing them again
    clock distribution: 0 guides below M6 away from pins on 0 nets after routing them again

Detailed routing read 29,101 violations after the first iteration, then 2,683, 1,439, 35, 4
and 4, and none after the seventh (the first attempt: 29,430, then 2,740, 1,457, 47, 5, 1, 1
and none after the eighth). The ECO stage read setup +24.3 ps at ``u_chirp_out/line_incr[39]``
and, after 7 threshold-voltage swaps, hold 5.39 ps at FF at
``u_fft/u_line2/g_entry[30].im_q[16]``. It then routed the 10 distribution nets with wire below
M6 away from their pins again: 150 violations after the incremental iteration, 3 after the
first repair iteration and none after the second; after routing it read setup +23.8 ps and hold
5.05 ps at FF at ``u_bank_array/g_bank[3].u_bank/u_macro/addr_in[3]`` (at ``e95ab67`` the stage
had nothing to route). The placement is the first
attempt's, so the layout picture (``runs/layout.png``, redrawn from this database) is unchanged.

Clock distribution
==================

The cause, found at global routing
----------------------------------

In the first attempt, 111.8 um of distribution wire below M6 lay farther than 2 um from any pin
of its net, on 21 branch nets (26.4 um on ``core_clk_branch110_net``). The global route guides
of that layout already held such runs: 62 guides below M6 whose centre lies more than 2 um from
every pin of the net, on 15 branch nets, all on M4 and M5. That database and three trials of
global routing on the first attempt's databases (OpenROAD sessions at 4 threads, outside the
flow, each with the stage's own settings unless named) read:

.. list-table::
   :header-rows: 1

   * - Trial
     - Guides below M6 away from pins
   * - the first attempt's global route database, as written
     - 62 on 15 branch nets
   * - same database, only the 246 distribution nets routed again, signal layers M2 to M7,
       clock layers M6 and M7
     - 62 on 14 branch nets
   * - same database, only the distribution nets routed again, signal and clock layers M6 and M7
     - none
   * - the clock tree database, all nets routed, signal layers M2 to M5, clock layers M6 and M7
       (without the stage's pin access, for the class of the nets only)
     - none on branch nets

So the router keeps these nets to M6 and M7 when they are the only layers it has, and takes
some of them to M4 and M5 when the signal layers include those, even with no other net routed.
The 15 nets drive clock-gate clones or pad buffers, as the other branch nets do. Which of
the router's rules decides this was not found; its source is not at hand. The fix does not
depend on it: once the stage's repairs are done, the flow routes the 246 distribution nets again
with M6 and M7 as their only layers (``flow/global_route_post.tcl``), writes the guides again,
and stops if any guide below M6 is still away from a pin. Only these nets are routed in that
step, so the router sees the layers' blockages but not the other nets' guides; M6 and M7 carry
about 10% and 1% of their resources at that point.

The routed result
-----------------

``make own-checks`` on ``6_final.odb`` and ``6_final.def``::

    PASS  55 of 55 root, line and region nets carry trunk_rule []
          root: 1 nets, 16 pins, M6 and M7 10 um, below M6 12.9 um of pin access and 0.0 um elsewhere (M2 9, M3 1, M4 2, M5 1, M6 10 um)
          line: 39 nets, 78 pins, M6 and M7 3394 um, below M6 30.7 um of pin access and 0.9 um elsewhere (M2 2, M3 9, M4 12, M5 9, M6 1700, M7 1694 um)
          region: 87 nets, 278 pins, M6 and M7 1613 um, below M6 110.4 um of pin access and 0.0 um elsewhere (M2 27, M3 46, M4 19, M5 18, M6 782, M7 831 um)
          branch: 119 nets, 1020 pins, M6 and M7 3420 um, below M6 490.5 um of pin access and 1.4 um elsewhere (M2 47, M3 205, M4 140, M5 99, M6 1824, M7 1596 um)
          all distribution wire on M6 and M7: 8437 of 9083 um (92.9%, for information)
    FAIL  clock distribution wire below M6 farther than 2 um from a pin of its net 2.3 um on 4 nets ['core_clk_branch6_net 0.9', 'core_clk_line8_1 0.6', 'core_clk_branch86_net 0.5'] (none)
    PASS  clock distribution pin access below M6 at most 1.54 um a pin on core_clk_branch49_net, 0 nets over 2 um a pin []

Against the first attempt, the wire away from pins fell from 111.8 um on 21 nets to 7.5 um on 10
with the second route at global routing (layout at ``e95ab67``) and to 2.3 um on 4 with the ECO
stage's route; the largest access a pin fell from 5.37 to 1.54 um, and the share of all
distribution wire on M6 and M7 rose from 88.8% to 92.8% and 92.9%. At ``e95ab67`` the 7.5 um
were detours of the detailed router, segments read from the routed DEF against the pins in the
database:

.. code-block:: text

    core_clk_branch46_net  M5  x = 86.03, y = 155.66 to 158.99 um        3.33 um, all away from pins
    core_clk_branch21_net  M4  y = 78.11, x = 63.62 to 66.73 um          3.11 um, 1.11 um away
    core_clk_branch6_net   M4  y = 73.26, x = 45.41 to 50.32 um          4.91 um, 0.91 um away
    core_clk_region1_net   M4  y = 41.77, x = 72.49 to 75.80 um          3.31 um, 0.72 um away
    core_clk_branch86_net  M3  x = 176.66, y = 137.39 to 140.65 um       3.26 um, 0.46 um away

and jogs of 0.1 to 0.3 um on M5 on five more nets. Their global guides hold nothing below M6
away from their pins. Routed again in the ECO stage on those guides, with every router
iteration keeping to them, six of the ten came out clean; ``core_clk_branch6_net`` (0.91 um) and
``core_clk_branch86_net`` (0.46 um) kept the same runs, ``core_clk_line13_0`` went from 0.13 to
0.32 um, and ``core_clk_line8_1`` (0.57 um), which was not routed again, was moved by a repair
iteration.

The four nets left
------------------

The two detours that routing on the guides did not remove lie under the supply straps. The
guide of ``core_clk_branch6_net`` runs 5.7 um on M6 in the global routing row y = 72.96 to
73.53 um, which the M6 strap pair at y = 72.73 to 73.40 um covers but for about 0.09 um at its
top edge; the router runs that stretch on M4 beneath, from the pin at x = 45.4 um to the next
guide stack at x = 50.2 um. The guide of ``core_clk_branch86_net`` runs on M7 in the column x =
176.70 to 177.27 um, under the M7 strap pair at x = 175.69 to 177.32 um, and the router takes M3
beneath. In the global route guides of this layout, 190 guides of 97 distribution nets lie on
M6 rows or M7 columns with less than two free track pitches beside the straps (a probe over the
guide file and the grid's stripes, 40 nm spacing, outside the flow); most are short crossings
that the router jogs round on M6 and M7, and these two are runs along such a row or column. The
second route at global routing treats those rows and columns as open, so the next step is
there: block, for the distribution nets' route, the M6 rows and M7 columns that the strap pairs
leave without two free tracks, and judge the guides before routing. It has not been made
yet: a route from global routing takes about 4 h 20 min here with the ECO stage.

A probe of the cell positions was made first and ruled them out as the cause: of all 1,392
distribution pins, 52% lie under an M6 strap pair and 19% in an M5 strap column (0.1 um margin),
and of the 49 pins with over 2 um of access wire, 55% and 22%.

The altered DEF files of ``make own-checks-broken`` (a 10 um M4 run added to
``core_clk_branch56_net``, a 10 um M5 run added to ``core_clk_line4_1``) each read 12.3 um on
5 nets against the layout's 2.3 um on 4, and the line's case also failed the per-pin bound
(5.51 um a pin).

Clock figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - At ``e95ab67``
     - First attempt
   * - core insertion at SS (limit 350 ps)
     - 319.2 ps
     - 319.2 ps
     - 319.8 ps
   * - core skew at SS (limit 80 ps)
     - 71.8 ps
     - 71.6 ps
     - 67.9 ps
   * - stream insertion / skew at SS
     - 271.9 / 37.3 ps
     - 271.8 / 37.5 ps
     - 271.6 / 38.1 ps
   * - core / stream slew at TT (limit 60 ps)
     - 53.5 / 38.4 ps, no pin over
     - 53.5 / 38.4 ps, no pin over
     - 53.1 / 38.6 ps
   * - core insertion / skew at TT
     - 244.9 / 49.1 ps
     - 244.3 / 48.4 ps
     - 247.0 / 46.7 ps
   * - stream insertion / skew at TT
     - 208.9 / 36.3 ps
     - 208.8 / 36.4 ps
     - 208.9 / 37.0 ps
   * - core insertion / skew at FF
     - 208.0 / 39.4 ps
     - 207.2 / 38.5 ps
     - 210.2 / 39.4 ps
   * - stream insertion / skew at FF
     - 173.7 / 36.0 ps
     - 173.6 / 36.2 ps
     - 173.7 / 36.5 ps

At ``e95ab67`` the core skew rose by 3.7 ps against the first attempt: the earliest late arrival
was 247.6 ps (251.9 ps before), at the same register, since its branch's wire moved to M6 and
M7; the ECO stage's route moved it by 0.2 ps more (247.4 ps). SLVT stays at 20.5% of 101,808
cells and utilization at 55.0%.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` at ``ed68b8d`` (``-j 8``, 80.0 min) ended::

    SIGNOFF PASS fpe: 30 passed; not applicable: frozen, antenna, levels, record

with ``faults`` at 15 of 15 items after 1,095 s and ``drc`` after 3,382 s. ``make signoff`` itself
exits with an error, because the own checks fail the clock distribution's rule. The recorded
figures in ``runs/signoff.csv`` moved only in the layout's figures: setup slack 23.769 ps (from
24.259 at ``e95ab67``), hold slack 5.051 ps (from 5.202) and wire length 693,966 um (from
693,944); power stays 173.499 mW.

Timing in sign-off (extracted, 5% OCV), worst slack:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +23.8 ps
     - +15.2 ps
   * - func, TT
     - +195.3 ps
     - +9.5 ps
   * - func, FF
     - +252.6 ps
     - +5.1 ps
   * - shift, SS
     - +783.0 ps
     - +15.2 ps
   * - shift, TT
     - +854.1 ps
     - +9.5 ps
   * - shift, FF
     - +895.6 ps
     - +5.1 ps

The worst setup path runs from ``u_seq/u_drain/setup_count[0]`` to ``u_chirp_out/line_incr[39]``
(SS), as before. The worst hold path at FF now runs from ``u_bank_array/u_queue/fetch_addr[3]``
into the address pin of bank 3's SRAM, with 5.1 ps, which meets the plan's 5 ps aim for the top
by 0.05 ps (the ECO stage read 5.05 ps there after its route).

Other figures: power 173.5 mW on the workload; static drop 6.5 mV (0.925%) on VDD and 0.90% on
VSS, worst at the FFT delay-line register file, as at ``e95ab67``; ``drc`` 0 markers in its
judged rules on 146 of 726 windows, with 82,571 markers in 18 rules that stock blocks break too;
``lvs``, ``routing`` (0 of 104,328 signal nets open, 0 shorts, 0 rule violations), ``rtl``,
``equiv`` and ``gatesim`` (24 of 24) pass; ``rebuilt`` finds the 10 committed views equal to the
ones built; the bench gives 66,338 cycles a frame, a latency of 83,143 cycles and 64.5 dB on the
workload; coverage 99.1% of lines and 98.6% of branches; mutants 100% and 95% of control (the
one survivor as before).

The own checks pass every item but the clock distribution's pin-access rule (2.3 um on 4 nets,
above). The scan flush of ``6_final.v`` passed (``SCAN PASS``) and rejected its copy with a stuck
scan output; ``make handoff`` built and checked the views (``handoff_check: PASS``); the four
timing models changed with the new clock wiring and were committed at ``ed68b8d``; the other
committed views (LEF, SDC, exception files and the scan chain description) came out equal to
the committed ones. The netlist and SPEF read back, and the SPEF copy with a renamed net was
refused.

The ``--release`` run (``-j 4``, beside the plain run, 2 h 14 min) ended::

    SIGNOFF PASS fpe: 31 passed; not applicable: frozen, antenna, levels

with ``record`` comparing its 18 figures with ``runs/signoff.csv`` as the plain run wrote them.
That run does not read the project's own checks, nor the pending row that stands for one of
them, so its pass does not make release 1.0: the own checks still fail the clock distribution's
pin-access rule by 2.3 um on 4 nets.

Sign-off at e95ab67
===================

``make signoff SIGNOFF_FLAGS=--record`` at ``e95ab67`` (``-j 8``) ended::

    SIGNOFF PASS fpe: 30 passed; not applicable: frozen, antenna, levels, record

with ``faults`` at 15 of 15 items after 1,201 s and ``drc`` after 3,646 s. ``make signoff`` itself
exits with an error, because the own checks fail the clock distribution's rule. The recorded
figures in ``runs/signoff.csv`` moved only in the layout's figures: setup slack 24.259 ps (from
24.383), hold slack 5.202 ps (from 4.701), power 173.499 mW (from 173.492) and wire length
693,944 um (from 694,011).

Timing in sign-off (extracted, 5% OCV), worst slack:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +24.3 ps
     - +15.5 ps
   * - func, TT
     - +195.3 ps
     - +9.4 ps
   * - func, FF
     - +250.8 ps
     - +5.2 ps
   * - shift, SS
     - +783.0 ps
     - +15.5 ps
   * - shift, TT
     - +854.1 ps
     - +9.4 ps
   * - shift, FF
     - +895.6 ps
     - +5.2 ps

The worst setup path runs from ``u_seq/u_drain/setup_count[0]`` to ``u_chirp_out/line_incr[39]``
(SS). The worst hold path at every corner is the input port path from ``scan_in[3]`` to
``u_parser/receive_sample[37]``; at FF it has 5.2 ps, which meets the plan's 5 ps aim for the top
(4.7 ps from ``scan_in[2]`` in the first attempt's layout).

Other figures: power 173.5 mW on the workload (macros 126.7 mW, clock 8.5 mW); static drop
6.5 mV (0.925%) on VDD and 0.90% on VSS, worst at the FFT delay-line register file (map
``ir_vdd.png``, redrawn from this run by ``flow/ir_map.py``); ``drc`` 0 markers in its judged rules
on 146 of 726 windows, with 82,573 markers in 18 rules that stock blocks break too; ``lvs``,
``routing`` (0 of 104,328 signal nets open, 0 shorts, 693,944 um of wire), ``rtl``, ``equiv`` and
``gatesim`` (24 of 24) pass; ``rebuilt`` finds the 10 committed views equal to the ones built;
the bench gives 66,338 cycles a frame, a latency of 83,143 cycles and 64.5 dB on the workload;
coverage 99.1% of lines and 98.6% of branches; mutants 100% and 95% of control (the one
survivor as before).

The ``--release`` run (``-j 4``, beside the plain run) had passed every check it had reached when
this record was written: lock, rebuilt, size, placement, structure, design, grid, equiv,
crossings, lvs, electrical, parasitics, slack, corners, power, exceptions, constrained, clocks,
sdc, coverage, bench, ir, rtl, routing, macros, gatesim, mutants, drc and goals, with frozen,
antenna and levels N/A, and faults still running after 2 h 8 min. Its verdict was not read.

Own checks, scan flush and views at e95ab67
===========================================

The own checks pass every item but the clock distribution's pin-access rule (above). The scan
flush of ``6_final.v`` passed (``SCAN PASS``, 18 chains of 928 or 929, 196 and 463 flops) and
rejected its copy with a stuck scan output. ``make handoff`` built and checked the views
(``handoff_check: PASS``):

.. code-block:: text

    readback: 101829 cells, 104346 nets, 27 drivers without parasitics, 27 of them driving no load
    readback: PASS
    readback: driver without parasitics u_sync_stream_rst.q$_DFF_P_/QN      (SPEF copy with one net renamed)
    readback: FAIL                                                           (SPEF copy with one net renamed)

The read-back was seen to fail on a bad input for the first time: a copy of ``fpe_slow.spef``
with its first loaded net renamed (``tests/handoff/break_spef.py``) gave the reader's warning
that the net is not found and a driver of a loaded net without parasitics, and was refused.
The exceptions of both modes read back into the two-instance top with every list finding all
its pins, and the altered copy and the netlist with one SI tied low were refused, as in the
first attempt. LEF, interface SDC and exception files came out equal to the committed ones; the
four timing models changed with the new clock wiring, and the scan chain description with the
ECO stage's cell flavours (two flops of chain 0 listed in their new flavour), and both were
committed at ``e95ab67``.

Port slack, this run's layout
-----------------------------

The functional mode's port slack by the flow's extraction (``make port-report``) on this run's
layout (at ``e95ab67``: input hold 18.8, 14.2 and 11.4 ps, output setup 135.4, 228.6 and 281.5 ps,
output hold 133.6, 84.1 and 54.5 ps at SS, TT and FF):

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - SS
     - 894.4 ps
     - 18.4 ps
     - 135.9 ps
     - 133.4 ps
   * - TT
     - 924.0 ps
     - 13.8 ps
     - 228.9 ps
     - 83.9 ps
   * - FF
     - 939.8 ps
     - 10.8 ps
     - 281.6 ps
     - 54.3 ps

The worst input hold path at every corner runs from ``scan_in[3]`` to
``u_parser/receive_sample[37]`` (SI), the worst output setup path ends at ``scan_out[7]`` and
the worst output hold path at ``flag_done``.

First attempt
=============

The first attempt (flow at ``3b07eed``, ``make signoff`` at ``7a0bc62``) gave the same layout
as the third clean rebuild: the same violation counts after each routing iteration, the same 7
ECO swaps, and the seven views of the third rebuild rebuilt equal. Its plain sign-off run had
passed every check it finished (lock, rebuilt, bench, crossings, equiv, lvs, slack, clocks,
power, ir, routing, rtl, gatesim, mutants, drc, goals and the others), with ``faults`` and
``record`` still running when the records had to be written; its ``--release`` run had passed
every check it reached. Neither verdict was read. Its own checks failed only the clock
distribution's rule (111.8 um on 21 nets away from pins, 5.37 um a pin at most, 13 nets over 2
um a pin), which led to the second route of the distribution nets above. Of the 1,023 um below
M6 in that layout, 911 um lay within 2 um of a pin.

Not run or not judged
=====================

- The layout was not built again to the end from an empty build folder after the global route
  stage changed. A second fresh clone of ``3a70ffc`` with an empty build folder ran synthesis
  through global routing: its clock tree and global route databases came out bit-identical to
  this layout's (SHA-1 ``455d64fb`` for ``4_cts.odb``, ``53ba8b82`` for ``5_1_grt.odb``, and the
  same guide file), in 21 min for the clock tree and 18 min for global routing. Detailed routing
  (139 min, 38 GB) could not run beside this run's ECO stage and sign-off, and was not run there.
- The 2.3 um left below M6 on 4 nets were not repaired; the cause and the next step are in
  section "The four nets left".
- The ECO stage's DRT-1231 retry and its delay-cell branch were not needed in this run and have
  not yet completed in a run of the flow.
