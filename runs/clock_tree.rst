==================================
Planned clock tree and scan chains
==================================

Run: ``make cts`` (8 threads, 12 minutes) on the placed database of commit ``c864060``, whose
placement inputs are unchanged at ``6ac17e5``. Trials ``t1`` and ``t2`` ran the clock-tree
stage by hand on the same database while the scripts were written. The tree is described in
"Scarp-FPE design plan", section "Clocks".

The stock tree (run record "Stock clock tree trial") put the macro clock pins on a tree of
their own, which arrived far from the registers that drive the macros, and hold repair did not
converge. The planned tree gives every sink one leaf cell (a clock gate, a gate clone or a pad
buffer) behind a placed trunk to the bank hub, and the macro pins hang on pads like the
registers. The tree builder only balances the root net to 556 leaf cells.

Trial ``t1`` used the tree builder's sink clustering, which added a level of leaf buffers
between the H-tree and the leaf cells. Leaf means then spread from 419 to 515 ps. Without the
clustering (``t2``) the spread was 423 to 477 ps and the mean 30 ps earlier, so the clustering
was dropped. Moving the first trunk buffer to the port took about 40 ps off the port's own
delay, which a 90 um wire had made slow.

Sizing the leaf cells to the median arrival narrowed the leaf means at the slow corner::

    clock balance core_clk: 556 leaves, 409 resized, target 444.6 ps, leaf means 423.5 to 480.9 ps before, 420.7 to 453.1 ps after
    clock balance stream_clk: 26 leaves, 26 resized, target 326.3 ps, leaf means 321.8 to 377.4 ps before, 255.2 to 287.4 ps after

The stream pads all moved to stronger sizes, because their spread groups only met the slew
bound that way. The stream clock has no limit of its own in the plan.

The first run of the stage stitched the chains in plain stripe order with a hold margin of
20 ps. Neighbouring registers then often sat on different leaves, and hold repair put a buffer
in front of 12,212 of the 15,516 scan inputs (16,398 hold cells in all). The chains are now cut
from an order that keeps the registers of one leaf together, and the margin is 10 ps, with the
ECO stage left to repair what the extracted layout still misses.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold cells
     - Scan inputs behind a hold cell
   * - stripe order, 20 ps margin
     - -52.5 (``scan_out[8]``)
     - -28.3
     - 16,398
     - 12,212
   * - leaf order, 10 ps margin, repeaters to the scan ports
     - +4.2
     - +3.9
     - 2,787
     - 155

The own clock report on the tree database (placement estimates, clock wires on M5, no
derates) read 465.6 ps of core insertion delay at the slow corner, worst at the output FIFO's
write clock, and 61.8 ps of skew over 14,859 flops and 22 macro clock pins. The insertion delay
misses the 350 ps of the plan. The trunk reaches the root in about 167 ps and the tree builder
then spends six buffer levels (about 140 ps) spreading it over the 226 x 118 um of sinks, where
the plan counted 350 um of trunk at 43 ps per 100 um in all. The die grew after the plan
("First placement"), so the farthest sinks are about 430 um from the corner. Figures on the
routed layout are in the run record "First full pass".

Not checked here: the figures rest on placement estimates, and the typical-corner slew is
inferred from the slow corner's (SS slews run about 1.5 times TT in the kit's tables).
