============================
Clock tree from the corner
============================

The first full pass missed core insertion (433.0 ps against 350 ps at SS) and the clock slew at
TT (102.9 ps against 60 ps, 720 of 15,520 register clock pins over). Its tree spent about
150 ps on 270 um of trunk to a root at the bank hub, about 140 ps in six levels of the tree
builder from there, and sized its leaf cells for 85 ps at SS on wires estimated on M5, while the
leaf nets were routed on M2 and M3.

Cause
=====

- The trunk ran north and then east to the middle of the bank array, so the output FIFO at the
  east edge and the east end of the band were reached through the hub, not along a path from
  the corner.
- The tree builder balanced about 550 leaf inputs from the hub with six levels of small buffers.
- Leaf groups were bounded by count only (32 registers), so some spread over long leaf nets, and
  their size was judged on an estimate three times less resistive than the layer they use.

Fix
===

The tree is now built by the flow's scripts (commits ``567cc89`` to ``51f5e6c``), as "Scarp-FPE
design plan", section "Clocks", describes: leaf groups of at most 20 registers within 25 um,
branches and regions placed at the member nearest their middle, one repeated line from a root
buffer at the port to each region in a column of its own, SLVT line, region and branch buffers,
region delay buffers, and leaf sizing for slew on M3's resistance and then for the common
arrival. The root, line and region nets carry a rule of double width and spacing, and all
distribution nets are routed on M6 and M7.

Trials
======

Each trial started from the placed database of the first full pass (commit ``c864060``) with
``make`` of the flow's clock-tree stage (8 threads), and, for some, a global routing in a
session of its own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Insertion / skew at the tree, SS (ps)
     - At global routing
   * - ``k1``
     - first version: root drives every line's first segment, groups of 28
     - 365.4 / 70.5
     - did not converge (rule on all layers up to M9)
   * - ``k2``
     - a head buffer a line, target the latest of the earliest leaf arrivals
     - leaf means 290 to 368
     - did not converge
   * - ``k3``
     - groups of 20 within 25 um, regions of 6 within 80 um (21 lines)
     - leaf means 302 to 350
     - did not converge: the rule nets of 21 lines shared one column
   * - ``k4``
     - a column of its own for each line, regions of 8 within 100 um (15 lines)
     - 334.8 / 60.8, TT slew 51.2
     - 322.2 / 72.4, no overflow, rule dropped from one branch net
   * - ``k5``
     - the changes of finding 15 to 19 of "Scarp-FPE design review"
     - leaf means 284 to 348
     - not run

The global-routing figures of ``k4`` come from a session that read the constraints before
routing and used the flow's layer settings (review finding 18); an earlier session that read
them after routing gave 329.3 / 65.4 ps with the clock nets routed as signals. With every line in
one column, or with a rule made by ``create_ndr``, which also names M8 and M9, the router charged
each rule net 200 tracks in single cells and did not converge. In the clean rebuild it did the
same at the pins of some branch and delay-buffer nets, dropping the rule from one net every 30
iterations, so those nets carry no rule.

The routed figures are in run record "Clean rebuild", and those of the tree as it stands in run
record "Third clean rebuild".

Routed result
=============

Own clock report of the clean rebuild (``make own-checks`` on ``6_final.odb`` with the flow's
``6_final.spef``, no derates), commit ``ba79d41``::

    PASS  core_clk insertion delay 306.6 ps at u_parser/drain_sample[42]$_DFFE_PP_/CLK (at most 350 ps)
    PASS  core_clk skew 68.6 ps between late arrivals, earliest 238.0 ps at u_parser/frame_number[6]$_DFFE_PP_/CLK (at most 80 ps)
    PASS  stream_clk skew 43.3 ps between late arrivals, earliest 235.3 ps at u_rst_stream.stage2_n$_DFF_PN0_/CLK (at most 80 ps)
    PASS  core_clk slew at the typical corner 55.2 ps at u_bank_array/u_queue/g_entry[4].entry_q[36]$_DFF_P_/CLK, 0 of 14881 clock pins over (at most 60 ps)
    PASS  55 of 55 root, line and region nets carry trunk_rule []
    FAIL  clock distribution wire 7506 of 9011 um on M6 and M7 (M2 83 um, M3 298 um, M4 326 um, M5 799 um, M6 3990 um, M7 3515 um; at least 90%)

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - First full pass
     - Clean rebuild
   * - core insertion delay
     - 433.0 ps
     - 306.6 ps
   * - core skew
     - 50.7 ps
     - 68.6 ps
   * - core insertion / skew at TT
     - not reported
     - 233.4 / 41.9 ps
   * - core insertion / skew at FF
     - not reported
     - 198.5 / 30.9 ps
   * - stream insertion / skew
     - 331.4 / 66.7 ps
     - 278.6 / 43.3 ps
   * - worst clock slew at TT (own report)
     - 102.9 ps (sign-off)
     - 55.2 ps core, 39.4 ps stream
   * - SLVT share
     - 21.3%
     - 20.5%

The latest sink is now behind region 1, near the corner, whose line is short and which carries
nine delay buffers: the regions were balanced on the M5 estimate, which makes the long lines
slower than the router's M6 and M7 wires, so the near regions were padded too much and now set
the insertion (306.6 ps) and most of the skew. Balancing the regions on the estimate from the
global routes, or with M7's resistance on the lines, is the next change. 17% of the distribution
wire is below M6: the branch nets reach their leaf cells' pins through M5 and M4, and M5 carries
799 um. The rule was kept on all 55 root, line and region nets.

Detailed routing of the rebuild needed 23 iterations, against 7 on the first pass: from the
fifteenth iteration three RectOnly markers on M6 stayed on one double-width line net
(``core_clk_line8_0`` at 15.5, 66.3 um), where a jog in a double-width wire makes a shape that
the rule forbids, until the router found a clean path.
