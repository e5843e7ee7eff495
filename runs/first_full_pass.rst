================
First full pass
================

Run: ``make cts grt route`` (8 threads) with the scripts of commit ``8d53e50`` on the placed
database of commit ``c864060``, whose placement inputs are unchanged since. The clock tree took
8 minutes, global routing 13 and detailed routing 74. The ECO stage stopped (see below), so
the finishing stage was run by hand on the routed database
(``do-5_route do-finish do-gds`` of the flow's Makefile), after two one-off renames of the
routed database that gave the macro clock pads and the scan repeater nets the names that commit
``8d53e50`` now makes. Sign-off: ``signoff run signoff/fpe.toml -j 8 --out build/signoff/full
--record``. The picture is ``layout.png`` (units coloured as in ``place.png``, clock trunk, tree
buffers and leaf cells in black).

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - after the clock tree (estimated wires, 10 ps hold margin)
     - +4.2
     - +3.9
     - 102,451 cells, 2,787 hold cells
   * - after global routing and repair
     - +1.2
     - met to the margin (470 hold buffers)
     - no overflow, 14.9% of the routing resource, 867,276 um of wire
   * - after detailed routing
     - 
     - 
     - 29,488 violations after the first pass, 0 after the seventh; no antenna violation
   * - sign-off, func, SS / FF
     - +22.9 / +219.8
     - +17.9 / +0.9
     - 
   * - sign-off, shift, SS / FF
     - +790.2 / +899.5
     - +17.9 / +0.9
     - 

The worst setup path is still the sequencer's strobe that fans out to 102 loads in the
pre-FFT chirp unit::

    Startpoint: u_seq/setup_count[1]$_SDFFE_PP0P_
    Endpoint: u_chirp_pre/line_incr[36]$_DFF_P_
       102   93.1195    0.0385    0.0724    0.6513 v u_chirp_pre/place9087/Y (BUFx24_ASAP7_75t_L)
                                            1.3172   data arrival time
                                            1.3401   data required time
                                            0.0229   slack (MET)

The worst hold path at FF runs from ``scan_in[1]`` to the first register of its chain, whose
leaf arrives 43 ps after the mean arrival that the port budget counts from. It meets by 0.9 ps
behind three hold buffers.

Clock report (``make own-checks`` on ``6_final.odb`` with ``6_final.spef``, slow corner, no
derates)::

    FAIL  core_clk insertion delay 433.0 ps at u_out_fifo.u_ram_low/u_macro/wclk (at most 350 ps)
    PASS  core_clk skew 50.7 ps between late arrivals, earliest 382.3 ps at u_scale/u_ring/sums[7][344]$_DFF_P_/CLK (at most 80 ps)
          stream_clk insertion delay 331.4 ps, skew 66.7 ps over 661 flop and 4 macro clock pins (no limit)
    PASS  SLVT 21936 of 102929 cells, 21.3% (at most 25%)
    PASS  utilization 55.0%, cells 14704 um2 and macros 23642 um2 in a 69750 um2 core

Sign-off's static drop, fed over the 15 M9 pin shapes of each rail::

    fail drop/VDD: 3.5806 % (at most 3), 25.1 mV at u_out_fifo.u_ram_high/u_macro (322.52, 16.08)
    fail drop/VSS: 3.478 % (at most 3), 24.3 mV at u_out_fifo.u_ram_high/u_macro (322.52, 16.08)

The worst point is the output FIFO's register file in the southeast corner, which reaches the
grid only through its M4 pins and the few M5 straps over its 8.4 um width. The flow's own final
report ran a drop analysis with its default feed and read 11.4% on VDD; its feed points were not
examined. Clock slew at the typical corner missed on 720 of 15,520 register clock pins (worst
102.9 ps at ``u_parser/drain_slm_pitch[1]``, against 60 ps). The leaf cells were sized to 85 ps
at the slow corner on estimated wires, and the routed leaf nets turned out slower.

The scan flush passed on ``6_final.v`` (18 chains, 15,516 flops, the lengths of the table in the
integration notes), and rejected its copy with one scan input tied low. ``make handoff`` built
and checked every view.

The ECO stage went through three versions on this database. Repair with the other cells locked
before the fillers were removed stopped in detailed placement, and repair with free neighbours
moved enough cells that incremental global routing ended in congestion. The version of commit
``15e2ef6`` extracted the layout, found 54 hold endpoints under 5 ps (worst -26 ps) under the
constraints as the global-routing stage wrote them, put 61 delay cells in front of them and
routed 114 nets again. Its incremental detailed routing then reported broken connectivity on
nets it had not touched and crashed. Read with the constraints sourced again on the extracted
tree (commit ``8660330``), the same layout misses hold at two endpoints (worst -4.4 ps), and
sign-off's own extraction passes every hold check. The present stage repairs only endpoints
below 0 ps. On this layout it put two delay cells in and released four nets for routing, and its
detailed routing was still in pin access after 20 minutes, holding 44 GB, when it was stopped to
keep memory for other runs. It has not been run through its routing step.

The sign-off verdict was ``SIGNOFF FAIL``::

    SIGNOFF FAIL fpe (not signed off): 10 passed; failed: gatesim, equiv, structure, crossings,
    placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack,
    electrical, record; open: rtl, ir, clocks; not applicable: frozen, rebuilt, levels, faults

Of the failed checks, every one passed all its own items and failed only because the pending list
still held its row from before routing. The pending list now holds the real misses: ``clocks``
(the slew above), ``ir`` (the drop above) and ``rtl``, which found 184 of 15,703 registers whose
next states differ from the RTL, all in ``u_scale.u_ring.sums``, beside 161 final and 8 RTL
registers without a partner. ``equiv`` proved the final netlist equal to the synthesized one and
``gatesim`` passed every bench run on both, so the register matching of synthesis is suspected,
and it has not been examined. The DRC deck ran on 146 of the die's 726 windows and left 78,814
markers in 18 rules that stock blocks also break unjudged. The run wrote its figures to
``runs/signoff.csv`` (power 172.7 mW, 68,332 timed endpoints).

Not done in this pass: a clean rebuild through ``make signoff``, a second ECO attempt, and any
fix of the clock slew, the drop and the insertion delay, which all need the clock tree and the
grid scripts changed and the layout routed again.
