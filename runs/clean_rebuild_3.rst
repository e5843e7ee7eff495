====================
Third clean rebuild
====================

Run: the flow from a fresh clone with an empty build folder, then the hand-off views, then
``make signoff SIGNOFF_FLAGS=--record``. Synthesis, floorplan, placement, clock tree, global and
detailed routing ran at commit ``1bf33f2`` (``make route``); the clone was then moved forward to
``79b3ef8``, whose only flow input that changed is the ECO stage's script, and ``make flow``
and ``make handoff`` ran the ECO stage, finishing and the views. The Liberty views built from
this layout were committed (``6c2a20a``, ``make handoff-commit``), and ``make signoff`` ran at
``6c2a20a``, where content stamps kept every flow stage. The layout is the one that ``make
signoff`` builds at ``6c2a20a``. Flow at 4 threads up to placement and 8 after, sign-off at
``-j 8``.

The routed database before the ECO stage is the same as the second clean rebuild's: its
inputs are the same, and the ECO stage's first reading of setup, 24.4 ps at
``u_chirp_pre/line_incr[33]``, is the same to the endpoint.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 3.3 min
     - 0.9 GB
   * - floorplan
     - 1.2 min
     - 1.3 GB
   * - placement
     - 10.2 min
     - 2.4 GB
   * - clock tree
     - 9.1 min
     - 2.4 GB
   * - global routing and repair
     - 7.0 min
     - 3.6 GB
   * - detailed routing (8 iterations) and fill
     - 55.2 min
     - 38.6 GB
   * - ECO stage (extraction, then 7 swaps, nothing to route)
     - 2.4 min
     - at most 4.0 GB (peak of the run of the ECO and finishing stages)
   * - finishing, GDS and final report
     - 4.7 min
     - 4.0 GB
   * - flow in all
     - 1 h 33 min
     -
   * - hand-off views
     - 5.3 min
     - 1.6 GB
   * - ``make signoff`` (sign-off, own checks, scan flush and views side by side)
     - 39.1 min
     - 13.2 GB (largest single process)

Times are the stage times of ``flow/stage.py``; peak memory is the largest of the flow's
per-step figures within a stage. Detailed routing: 29,430 violations after the first
iteration, 2,740, 1,457, 47, 5, 1 and 1 after the next, none after the eighth. The flow took
1 h 33 min against the second rebuild's 1 h 53 min on the same work, on another machine of the
same kind; the difference was not examined.

The ECO stage, which now reads its parasitics for each corner (run record "ECO stage"), read
hold +1.80 ps at FF at ``u_out_fifo.write_gray_q[1]``, made 7 threshold-voltage swaps on five
endpoints, and read 5.27 ps afterwards, with setup unchanged at +24.4 ps.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` at ``6c2a20a`` ran twice. The first run ended
``SIGNOFF FAIL`` with 28 checks passing and one: ``faults`` stopped on one item
(``review_14_low_bits_bank_model``), because its command, a model test, needs pytest, which the
machine, newly set up, lacked (``No module named pytest``; CI's script installs it). With pytest
installed the second run gave::

    PASS  faults       15 of 15 items passed, 416 s
    SIGNOFF PASS fpe: 29 passed; not applicable: lock, frozen, antenna, levels, record

``lock`` is not applicable because the clone had no copy of the locked limits beside it; CI's
early sign-off compares them. Both runs gave the same figures (``runs/signoff.csv`` is the
second's). ``make signoff`` still exits with an error, since the own checks fail one item (below).

Timing in sign-off (extracted, 5% OCV), worst slack:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +24.4 ps
     - +12.1 ps
   * - func, TT
     - +198.3 ps
     - +10.4 ps
   * - func, FF
     - +253.0 ps
     - +4.7 ps
   * - shift, SS
     - +784.3 ps
     - +12.1 ps
   * - shift, TT
     - +855.0 ps
     - +10.4 ps
   * - shift, FF
     - +896.2 ps
     - +4.7 ps

The worst setup path runs from ``u_seq/middle_select`` to ``u_chirp_pre/line_incr[33]`` (SS).
The worst hold paths at every corner start at a ``scan_in`` port: at FF from ``scan_in[2]`` to
``u_chirp_out/g_cordic[8].u_stage.x_out[5]`` (4.7 ps). The worst register and macro paths at FF
are ``u_bank_array/u_queue/fetch_addr[3]`` into bank 3 (5.4 ps), a line-sum ring register
(5.6 ps) and the drain into the output FIFO's register file (5.8 ps). The ECO stage had read
5.27 ps on the port path: sign-off references the input budget to a register clock pin of its
own choosing (``u_scale/u_ring/sums[2454]``), the flow to the mean arrival of its constraints.

Other figures: power 173.5 mW on the workload (macros 126.7 mW); static drop 0.925% on VDD and
0.902% on VSS, worst at the FFT delay-line register file (``ir_vdd.png``); ``drc`` 0 markers in
its judged rules on 146 of 726 windows, with 82,208 markers in 18 rules that stock blocks break
too; ``lvs``, ``routing`` (0 of 104,328 signal nets open, 0 shorts, 694,011 um of wire),
``rtl``, ``equiv`` and ``gatesim`` (24 of 24) pass; ``rebuilt`` finds the 7 committed views
equal to the ones built.

Own checks, scan flush and views
================================

``make own-checks`` on ``6_final.odb``::

    PASS  core_clk insertion delay 319.8 ps at u_seq/u_drain/sample[6]$_SDFFE_PP0P_/CLK (at most 350 ps)
    PASS  core_clk skew 67.9 ps between late arrivals, earliest 251.9 ps at u_seq/u_drain/out_data[21]$_DFFE_PP_/CLK (at most 80 ps)
    PASS  stream_clk skew 38.1 ps between late arrivals, earliest 233.5 ps at u_rst_stream.stage2_n$_DFF_PN0_/CLK (at most 80 ps)
    PASS  core_clk slew at the typical corner 53.1 ps at u_mul_pre.u_re_by_im/product[29]$_DFF_P_/CLK, 0 of 14881 clock pins over (at most 60 ps)
    PASS  stream_clk slew at the typical corner 38.6 ps at u_rx.fifo_wr_data[112]$_DFF_P_/CLK, 0 of 665 clock pins over (at most 60 ps)
    PASS  55 of 55 root, line and region nets carry trunk_rule []
    FAIL  clock distribution wire 8124 of 9147 um on M6 and M7 (M2 85 um, M3 261 um, M4 333 um, M5 345 um, M6 4118 um, M7 4006 um; at least 90%)
    PASS  ECO stage failure note in .../results/asap7/fpe/base: none
    PASS  SLVT 20882 of 101808 cells, 20.5% (at most 25%)
    PASS  utilization 55.0%, cells 14642 um2 and macros 23642 um2 in a 69570 um2 core, without physical-only cells (no limit after the floorplan)
    PASS  fakeram7_256x256 in 0 of 194 platform files [], 0 database masters, 0 instances (none)

The clock tree is the second rebuild's, with the same figures (its wire by net class is in run
record "Second clean rebuild"); the clock distribution's layer share stays open in the pending
list. The scan flush of ``6_final.v`` passed (``SCAN PASS``) and rejected its copy with a stuck
scan output; ``handoff_check`` passed.

The functional mode's port slack by the flow's extraction (``make port-report``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - SS
     - 895.5 ps
     - 12.7 ps
     - 129.4 ps
     - 135.7 ps
   * - TT
     - 924.9 ps
     - 14.0 ps
     - 223.9 ps
     - 85.4 ps
   * - FF
     - 940.5 ps
     - 11.2 ps
     - 278.9 ps
     - 54.5 ps

The layout picture (``layout.png``, drawn by ``flow/layout_picture.py``) is the same as the
second rebuild's to the byte, since the swaps change no shape that it draws.
