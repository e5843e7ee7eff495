==============================
Slew margin at global routing
==============================

Run: ``make flow`` from an empty build folder on a new machine at ``1e34e29``, flow at 4
threads up to placement and 8 after. ``make handoff-commit`` built the views of the layout,
committed at ``e5f6f63``, and ``make signoff SIGNOFF_FLAGS=--record`` ran at ``e5f6f63`` with
every flow stage kept by its content stamp, sign-off at ``-j 8``.

``make signoff`` on a clean checkout of ``7d5910b`` failed sign-off's ``electrical`` check: 17
pins at SS (327.1 ps), 8 at TT and 26 at FF (333.2 ps) over the 320 ps slew limit of the
libraries, in both modes, all loads of ``u_bank_array/u_queue/net10913``, 106 loads within about
14 x 19 um on the placement buffer ``place10914`` (``BUFx10`` LVT). That flow was rebuilt here
up to global routing, and a probe outside the flow read the stage's estimate from its global
routes: 201 ps at the worst load of that net, so
the stage's repair, which left 20% of the limit in hand (256 ps), did not touch it. Sign-off's
extraction read 1.63 times the estimate. The global route stage's repair now leaves 40%
(``FPE_GRT_SLEW_MARGIN`` in ``flow/config.mk``, set in ``flow/global_route.tcl``), so that an
estimate of 192 ps stands for 313 ps at that ratio; placement and the clock tree are unchanged
(the clock tree database of this run is byte for byte that of the rebuild of ``7d5910b``).

Layout
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 3.1 min
   * - floorplan
     - 1.2 min
   * - placement
     - 12.4 min
   * - clock tree
     - 12.9 min
   * - global routing, repair and the second route of the distribution nets
     - 10.9 min
   * - detailed routing (7 iterations) and fill
     - 58.7 min (peak 38.8 GB)
   * - ECO stage (extraction, 18 swaps, nothing routed)
     - 2.9 min
   * - finishing, GDS and final report
     - 6.4 min
   * - ``make flow``
     - 1 h 48 min
   * - hand-off views (``make handoff-commit``)
     - 9.5 min
   * - ``make signoff``
     - 47.4 min

The global route stage's repair found 155 slew violations at the 40% margin and inserted 273
buffers in 151 nets (8 nets and 14 buffers at 20%); its timing repair then inserted 6 buffers
and 158 hold buffers, and the second global route left no overflow. ``net10913`` now drives 48
loads, at an estimated 75 ps (read by the probe on a trial run of the stage with the same
inputs, whose log matches the flow's line for line in its repairs). The setup estimate before the stage's timing repair read
-38.2 ps (-54.6 ps at 20%). The second route of the distribution nets left no guide below M6
away from a pin and none along a strap-closed row or column.

Detailed routing read 29,742 violations after the first iteration, then 2,648, 1,506, 23, 1, 1
and none after the seventh. The ECO stage read setup +13.7 ps at ``u_bank_array/rd_data[1]``
and hold 0.98 ps at FF (``u_seq/u_fifo_lead.g_shift.stage[18]``, a scan input), made 18
threshold-voltage swaps and read hold 4.58 ps after them, at ``u_parser/frame_line[320]`` from
``scan_in[1]``. It routed nothing, so its hold step judged the swaps on the route of the stage.
``runs/layout.png`` is redrawn from this database.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` at ``e5f6f63`` (``-j 8``) ended::

    SIGNOFF PASS fpe: 30 passed; not applicable: frozen, antenna, levels, record

with ``faults`` at 15 of 15 items after 460 s and ``drc`` after 2,260 s. ``make signoff`` itself
exits with an error, because the own checks (the distribution rule) and ``make snr-weak-chirp``
(59.00 and 59.78 dB against 60 dB, "Scarp-FPE numerics", section "Chirp sets that miss 60 dB")
fail. ``electrical`` passes in both modes:

.. code-block:: text

    slew/func/SS: 0 pins over; worst _4043_/C 0.2593 ns (at most 0.32)
    slew/func/TT: 0 pins over; worst u_parser/_11634_/B 0.212 ns (at most 0.32)
    slew/func/FF: 0 pins over; worst u_fft/u_twiddle8/_3203_/C 0.2129 ns (at most 0.32)

``runs/signoff.csv`` was renewed: setup slack 13.688 ps (25.942 on the frozen outline), hold
slack 3.869 ps (4.859), power 173.745 mW (173.534), cell area 14,695.9 um2 (14,652.4) and wire
length 691,828 um (691,946); the other figures are unchanged.

Timing in sign-off (extracted, 5% OCV), worst slack:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +13.7 ps
     - +17.2 ps
   * - func, TT
     - +209.5 ps
     - +10.6 ps
   * - func, FF
     - +264.2 ps
     - +3.9 ps
   * - shift, SS
     - +766.2 ps
     - +17.2 ps
   * - shift, TT
     - +840.9 ps
     - +10.6 ps
   * - shift, FF
     - +884.7 ps
     - +3.9 ps

These are the smallest slacks in sign-off's setup and hold reports of each mode and corner.
The worst setup path runs from ``u_bank_array/output_slot[1]`` to ``u_bank_array/rd_data[1]``
(SS), as on the layout of run record "Clock repairs routed" (+7.2 ps there). The hold paths at
FF, worst first: 3.9 ps from ``scan_in[1]`` into ``u_parser/frame_line[320]``, then 4.9 ps from
``u_fft/u_line4.g_entry[2].im_q[21]`` to ``g_entry[3].im_q[21]`` and 5.4 ps from
``u_seq/u_drain/out_data[10]`` into the output FIFO's low register file. The plan's 5 ps aim at
FF is thus missed by 0.1 ps inside the block and by 1.1 ps on the input path.

Other figures: power 173.7 mW on the workload; static drop 6.47 mV (0.92%) on VDD and 6.36 mV
(0.91%) on VSS, worst at the FFT delay-line register file (``runs/ir_vdd.png``, redrawn from
this run by ``flow/ir_map.py``); ``drc`` 0 markers in its judged rules on 146 of 726 windows,
with 81,783 markers in 18 rules that stock blocks break too; ``lvs`` (7 of 7), ``routing`` (0 of
104,659 signal nets open, 0 shorts, 0 rule violations), ``rtl``, ``equiv`` and ``gatesim`` (24 of
24) pass; ``clocks`` reads 49.1 ps of clock slew at TT; ``rebuilt`` finds the 10 committed views
equal to the ones built; the bench gives 66,338 cycles a frame, a latency of 83,143 cycles and
64.5 dB on the workload; coverage 99.1% of lines and 98.6% of branches; mutants 100% and 95% of
control (survivor 108, as before). The scan flush of ``6_final.v`` passed (``SCAN PASS``) and
rejected its copy with a stuck scan output; ``make handoff`` passed (``handoff_check: PASS``).

Own checks
==========

``make own-checks`` on ``6_final.odb`` with ``6_final.spef`` fails one item, the distribution
rule:

.. code-block:: text

    PASS  core_clk insertion delay 322.7 ps at u_seq/read_slot[2]$_SDFFE_PP0P_/CLK (at most 350 ps)
    PASS  core_clk skew 59.4 ps between late arrivals, earliest 263.3 ps at u_seq/u_drain/pack_hold[11]$_DFFE_PP_/CLK (at most 80 ps)
    PASS  stream_clk skew 40.5 ps between late arrivals, earliest 232.0 ps at u_rst_stream.stage2_n$_DFF_PN0_/CLK (at most 80 ps)
    PASS  core_clk slew at the typical corner 49.1 ps at u_bank_array/u_queue/g_entry[2].entry_q[1]$_DFF_P_/CLK, 0 of 14881 clock pins over (at most 60 ps)
    PASS  stream_clk slew at the typical corner 39.6 ps at u_rx.fifo_wr_data[116]$_DFF_P_/CLK, 0 of 665 clock pins over (at most 60 ps)
    FAIL  clock distribution wire below M6 farther than 2 um from a pin of its net 10.5 um on 12 nets ['core_clk_region1_net 3.8', 'core_clk_region9_net 3.6', 'core_clk_branch60_net 1.0'] (none)
    PASS  clock distribution pin access below M6 at most 1.21 um a pin on core_clk_region6_delay411690, 0 nets over 2 um a pin []
    PASS  SLVT 20912 of 102139 cells, 20.5% (at most 25%)
    PASS  utilization 55.0%, cells 14696 um2 and macros 23642 um2 in a 69750 um2 core, without physical-only cells (no limit after the floorplan)

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Clock repairs routed
     - Frozen outline
   * - core insertion / skew at SS (limits 350 / 80 ps)
     - 322.7 / 59.4 ps
     - 322.1 / 61.0 ps
     - 319.4 / 91.9 ps
   * - core insertion / skew at TT
     - 246.6 / 38.8 ps
     - 246.1 / 40.3 ps
     - 243.3 / 61.0 ps
   * - core insertion / skew at FF
     - 206.4 / 29.9 ps
     - 206.0 / 29.3 ps
     - 203.9 / 47.2 ps
   * - stream insertion / skew at SS
     - 272.5 / 40.5 ps
     - 272.2 / 40.4 ps
     - 272.9 / 35.7 ps
   * - stream insertion / skew at TT
     - 211.2 / 40.0 ps
     - 211.0 / 39.9 ps
     - 211.5 / 36.4 ps
   * - stream insertion / skew at FF
     - 177.6 / 40.5 ps
     - 177.5 / 40.5 ps
     - 177.9 / 37.9 ps
   * - core / stream slew at TT (limit 60 ps)
     - 49.1 / 39.6 ps, no pin over
     - 50.8 / 40.5 ps, no pin over
     - 50.7 / 39.7 ps, no pin over
   * - distribution wire below M6 away from pins
     - 10.5 um on 12 nets
     - 13.1 um on 11 nets
     - 13.3 um on 16 nets
   * - access wire a pin at most (limit 2 um)
     - 1.21 um
     - 1.21 um
     - 2.52 um
   * - cells without taps and fill, SLVT share
     - 102,139, 20.5%
     - 101,879, 20.5%
     - 101,888, 20.5%
   * - all distribution wire on M6 and M7
     - 93.3%
     - 93.2%
     - 92.8%
   * - utilization
     - 55.0%
     - 54.9%
     - 54.9%

The earliest core sink is again ``u_seq/u_drain/pack_hold[11]``, below ``core_clk_branch101``,
now at 263.3 ps.

The two largest runs below M6 are those read segment by segment on the layout of run record
"Clock repairs routed" (3.8 um on M5 under the M7 guide of ``core_clk_region1_net``, 3.6 um on
``core_clk_region9_net``); they were not read again on this layout.

The flow's port report (``make port-report`` on ``6_final.odb`` with its SPEF) reads, at SS, TT
and FF: input setup 888.8, 924.5 and 942.5 ps, input hold 13.4, 6.0 and 4.5 ps (into
``u_parser/frame_line[320]`` from its ``scan_in``), output setup 114.4, 207.2 and 263.4 ps
(``scan_out[7]``) and output hold 129.4, 83.2 and 53.3 ps (``flag_error``).

Not run or not judged
=====================

- ``signoff run --release`` was not run.
- The slew of the nets that the 40% margin repaired was not read net by net after routing;
  sign-off's ``electrical`` judges every pin.
- The ratio of extraction to the global-route estimate was read on one net, ``net10913``; on
  ``net10917`` (106 loads, estimated 252 ps, under the limit when routed on the layout of run
  record "Clock repairs routed") it is below 1.27. A net whose ratio exceeds 1.67 would still
  pass the stage's repair and miss the limit.
