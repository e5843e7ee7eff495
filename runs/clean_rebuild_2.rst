=====================
Second clean rebuild
=====================

Run: the flow from a fresh clone with an empty build folder, then ``make signoff`` and the
whole sign-off with ``--record``. Synthesis, floorplan, placement, clock tree, global and
detailed routing ran at commit ``80f4f4f``; the clone was then moved forward for the ECO stage
(``43a5002``, ``434b60a``), whose inputs alone changed, and for the hand-off views and the
pending list (``e720549``, ``1bf33f2``), which are no flow inputs. Content stamps kept every
earlier stage, so the layout is the one that ``make signoff`` builds at ``1bf33f2``. Flow at 4
threads up to placement and 8 after, sign-off at ``-j 8``.

This rebuild carries the fixes of the first one: branch and region nets named apart from their
buffers (``be908ca``), the clock rule at the layer width with double spacing (``ce1bf6c``),
repair with a 20% slew margin from placement on (``7ef6d8c``), and the ECO stage's
threshold-voltage swaps with its own extraction session (run record "ECO stage").

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 3.7 min
     - 0.9 GB
   * - floorplan
     - 1.5 min
     - 1.2 GB
   * - placement
     - 12.6 min
     - 2.3 GB
   * - clock tree
     - 12.3 min
     - 2.3 GB
   * - global routing and repair
     - 9.0 min
     - 3.4 GB
   * - detailed routing (7 iterations) and fill
     - 65.4 min
     - 38.0 GB
   * - ECO stage (extraction, then 32 swaps, nothing to route)
     - 2.5 min
     - not measured
   * - finishing, GDS and final report
     - 5.8 min
     - 3.8 GB
   * - flow in all
     - 1 h 53 min
     -
   * - sign-off (whole configuration)
     - see below
     -

Global routing ended without overflow after 4 extra iterations (13.9% of the resource), and the
router kept the clock rule on every net. Estimated slack after its repair: setup +1.2 ps, hold
+10.0 ps. Detailed routing: 29,430 violations after the first iteration, none after the
seventh.

Results
=======

The own checks on ``6_final.odb`` with the flow's SPEF (``make own-checks``)::

    PASS  core_clk insertion delay 319.8 ps at u_seq/u_drain/sample[6]$_SDFFE_PP0P_/CLK (at most 350 ps)
    PASS  core_clk skew 67.9 ps between late arrivals, earliest 251.9 ps at u_seq/u_drain/out_data[21]$_DFFE_PP_/CLK (at most 80 ps)
    PASS  stream_clk skew 38.1 ps between late arrivals, earliest 233.5 ps at u_rst_stream.stage2_n$_DFF_PN0_/CLK (at most 80 ps)
    PASS  core_clk slew at the typical corner 53.1 ps at u_mul_pre.u_re_by_im/product[29]$_DFF_P_/CLK, 0 of 14881 clock pins over (at most 60 ps)
    PASS  55 of 55 root, line and region nets carry trunk_rule []
    FAIL  clock distribution wire 8124 of 9147 um on M6 and M7 (M2 85 um, M3 261 um, M4 333 um, M5 345 um, M6 4118 um, M7 4006 um; at least 90%)
    PASS  ECO stage failure note in .../results/asap7/fpe/base: none
    PASS  SLVT 20878 of 101808 cells, 20.5% (at most 25%)
    PASS  utilization 55.0%, cells 14642 um2 and macros 23642 um2 in a 69570 um2 core
    PASS  fakeram7_256x256 in 0 of 194 platform files [], 0 database masters, 0 instances (none)

At TT the core tree reads 247.0 ps of insertion and 46.7 ps of skew, at FF 210.2 ps and 39.4 ps.
The slowest core path runs through region 1, which carries nine delay buffers (130 ps): the
regions are still balanced on the M5 estimate of the tree stage, which pads the near regions
(run record "Clock tree from the corner").

Clock distribution by net class (M6 and M7 against M2 to M5):

.. list-table::
   :header-rows: 1

   * - Nets
     - M6 and M7
     - M2 to M5
   * - lines (39)
     - 3,452 um
     - 24 um
   * - regions (15)
     - 1,603 um
     - 50 um
   * - branches (114)
     - 3,045 um
     - 882 um
   * - region delay chains and root
     - 24 um
     - 67 um

The lines, which ran 468 um on M5 near the root on the first rebuild's double-width rule, now
stay on M6 and M7. What is below M6 is where the branch nets reach their leaf cells' M1 pins,
about 1 um a pin on each of M2 to M5. The own target of 90% is missed by 1.2 points. The first
rebuild's 83.2% reads alike with the corrected wire count of ``c115b4b``.

The scan flush (``make scan-flush`` on ``6_final.v``) shifted all 18 chains and passed, and
rejected its copy with a stuck scan output. The hand-off views passed their check, and the
Liberty views were committed from this layout (``e720549``).

Sign-off
========

First run, at ``e720549`` (``make signoff SIGNOFF_FLAGS=--record``, stopped before its end):
every check that had finished passed all its items except one, and the rows of the pending list
under which nothing failed any more. The one was ``lvs`` (``gds/wires``): 16 short M2 stubs of
the database were missing from the GDS, because the ECO stage had written the database from the
session that extracted it (run record "ECO stage"). Fixed in ``434b60a``; the ECO stage, the
finishing stage and the hand-off views ran again, and the second run at ``434b60a`` (also
stopped) passed ``lvs``. The pending list then kept only the clock distribution's layer share
(``1bf33f2``), and the whole configuration ran once more with ``--record``. It ended with exit
status 0, which sign-off gives for ``SIGNOFF PASS`` and ``SIGNOFF OPEN`` alike, and each check
line read during the run was PASS or N/A (``lock``, ``frozen``, ``antenna``, ``levels``). The
machine that held the run was replaced before its verdict line was read and before its report
and ``signoff.csv`` were copied out, so this record has no verdict and no sign-off figures but
these, read from the run's timing reports while it ran: hold +21.2 ps at SS and +11.1 ps at TT
(``scan_in`` paths), and +1.8 ps at FF, at ``u_out_fifo.write_gray_q[1]`` from
``u_out_fifo.u_read_gray_sync.q[0]``.

The ECO stage had read 4.84 ps or more at FF after its swaps. The difference lay in how the
stage read its parasitics in a session with two corners (run record "ECO stage", section
"Parasitics for each corner"), not in the OCV derates, which the stage reads with the
constraints. The aim of 5 ps at FF was therefore not met on this layout. The layout was built
again with the stage's fix as the third clean rebuild (run record "Third clean rebuild").
