=============
Clean rebuild
=============

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder,
started at commit ``f01149d``. The early stages (synthesis, floorplan, placement) ran once and
kept their content stamps. Before its clock-tree stage the clone was moved forward to commit
``a373017`` (fixes from the tree review), and the run was stopped twice in global routing and
resumed from the clock tree, at ``51f5e6c`` and then at ``ba79d41``, because the router dropped
the clock rule from one net every 30 iterations (run record "Clock tree from the corner"). The
inputs of synthesis, floorplan and placement are the same in all four commits, so the layout is
the one that ``make signoff`` builds at ``ba79d41``. The ECO stage was stopped in its routing
(run record "ECO stage"). Flow at 4 threads up to placement and 8 after, sign-off at ``-j 8``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 4.3 min
     - 0.6 GB
   * - floorplan
     - 1.5 min
     - 1.3 GB
   * - placement
     - 11.7 min
     - 2.4 GB
   * - clock tree
     - 10.2 min
     - 2.4 GB
   * - global routing and repair
     - 6.9 min
     - 3.5 GB
   * - detailed routing (23 iterations) and fill
     - 83.9 min
     - 38.0 GB
   * - ECO stage (stopped)
     - 15.8 min
     - 44 GB
   * - finishing, GDS and final report
     - 5.2 min
     - 3.9 GB
   * - sign-off, own checks, scan flush and hand-off views, side by side
     - about 35 min
     - 44.2 GB for the whole make (largest single process)

Results
=======

The own checks on ``6_final.odb`` with the flow's SPEF (``make own-checks``)::

    PASS  core_clk insertion delay 306.6 ps at u_parser/drain_sample[42]$_DFFE_PP_/CLK (at most 350 ps)
    PASS  core_clk skew 68.6 ps between late arrivals, earliest 238.0 ps at u_parser/frame_number[6]$_DFFE_PP_/CLK (at most 80 ps)
    PASS  stream_clk skew 43.3 ps between late arrivals, earliest 235.3 ps at u_rst_stream.stage2_n$_DFF_PN0_/CLK (at most 80 ps)
    PASS  core_clk slew at the typical corner 55.2 ps at u_bank_array/u_queue/g_entry[4].entry_q[36]$_DFF_P_/CLK, 0 of 14881 clock pins over (at most 60 ps)
    PASS  55 of 55 root, line and region nets carry trunk_rule []
    FAIL  clock distribution wire 7506 of 9011 um on M6 and M7 (M2 83 um, M3 298 um, M4 326 um, M5 799 um, M6 3990 um, M7 3515 um; at least 90%)
    FAIL  ECO stage failure note in .../results/asap7/fpe/base: the ECO stage failed, see 5_4_eco.log; the routed database went on unrepaired
    PASS  SLVT 20887 of 101838 cells, 20.5% (at most 25%)
    PASS  utilization 55.0%, cells 14638 um2 and macros 23642 um2 in a 69570 um2 core
    PASS  fakeram7_256x256 in 0 of 194 platform files [], 0 database masters, 0 instances (none)

Sign-off (``signoff run signoff/fpe.toml -j 8 --record``)::

    SIGNOFF FAIL fpe (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings,
    power, ir, drc, parasitics, slack, electrical; not applicable: lock, frozen, antenna, rebuilt,
    levels, record

``clocks`` passed every item, among them the clock slew at TT (55.2 ps, 0 of 15,520 pins over
60 ps) and every port register within the limit of the mean arrival. ``routing``, ``lvs``,
``macros``, ``grid``, ``placement``, ``corners``, ``sdc``, ``constrained``, ``exceptions``,
``goals`` (die 72,099 um2), ``bench``, ``coverage``, ``mutants`` and ``faults`` (15 of 15) passed.
Setup met at every corner (+28.4 ps at SS in the functional mode). ``lock`` had no locked copy
beside the clone and compared nothing.

The failures have four causes:

- Name clash (gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, and the scan
  flush). ``clock_prep.tcl`` named each branch and region buffer and its output net alike, so
  the final netlist declares ``core_clk_branch0`` twice. Yosys refused it ("Cannot add cell
  because a signal with the same name was already created"), Icarus refused it (129 "already
  declared" errors), and timing read those 129 nets without parasitics (STA-1652, pin
  ``core_clk_branch2:208`` not found). Renamed for the next rebuild in ``be908ca``.
- Double width (drc). The kit forbids M6 and M7 wires whose width is an even multiple of the
  minimum (62 M6.W.3 and 7 M7.W.3 markers along the clock lines). The rule keeps the layer
  width from ``ce1bf6c``.
- Hold at FF (slack): -1.8 ps at 4 of 34,202 endpoints, the bank address inputs from the pair
  queue. The ECO stage found 3 endpoints at -3.6 ps and was stopped in its routing.
- Enable slew (electrical): 42 pins over 320 ps at SS, worst 390.2 ps at the enable of
  ``u_fft/u_twiddle128_gate.u_icg``. The enables of the cloned clock gates run far across the
  core, and the repair after global routing judged them on estimates. Repair keeps 20% of the
  limit in hand from ``be908ca``.

The hand-off views were built and passed their check (``handoff_check: PASS``), and their text
views are committed in ``views/``. The flow's final report read 11.4% of static drop with
default activity at the slow corner; its map (``ir_vdd_flow.png``) puts the worst point in the FFT
twiddle ROM, not in the register files, and sign-off's own drop analysis did not run. The layout
picture is ``layout.png``.

Not done: sign-off's verdict on the fixes of ``be908ca`` and ``ce1bf6c``, which need a new
clock tree and routing, and a completed ECO routing step.
