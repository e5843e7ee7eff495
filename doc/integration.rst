=============================
Scarp-FPE integration notes
=============================

The block ``fpe`` is hardened once and placed six times in the processor, one instance per
colour and layer group. Each instance is self-contained: it has its own two clocks, two resets,
two streams and two flags, and it shares nothing with the other instances. This document lists
what the processor top must provide and what it can rely on. The ports, packet formats and
outcomes are specified in "Scarp-FPE interface", and the schedule in "Scarp-FPE design plan".

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Entry
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - southwest corner
   * - ``stream_clk``
     - 400 MHz, asynchronous to ``core_clk``
     - 100 MHz
     - west edge

The core tree inside the block is budgeted at 350 ps of insertion delay and 80 ps of skew at
SS, which the processor's clock budget for six instances assumes. The tree is not built yet,
so no measured latency can be given, and the top must not balance against an estimate. The
stream clock drives two islands, one at the west edge (input) and one at the southeast (output).

The stream ports are timed against the mean clock arrival at their port registers, with input
delays of 1.1 ns and output delays of 1.0 ns in the 2.5 ns period. The flags are timed against
``core_clk`` with 0.5 ns of output delay. Every port assumes a ``BUFx2_ASAP7_75t_R`` driver and a
10 fF load.

Resets
======

Both resets are active low and asynchronous at the pins. Each must be held for at least 20 ns
with both clocks running, because each domain's reset reaches the other through a two-flop
synchronizer and the FIFOs settle by a handshake across the clocks. At power-up both resets
must be asserted together. Either reset alone aborts the frame in flight and empties both
FIFOs, and the configuration registers keep their values. After a power-up the configuration is
unknown until the first configuration packet, so the host must send one before the first frame.

A core reset closes the stream ports on the second or third ``stream_clk`` edge after
``core_rst_n`` falls, so a source may still see one or two beats accepted after it asserts the
core reset. The block discards the rest of the input packet in progress and completes an output
packet already begun with zero samples and an aborted trailer, so both streams keep their
framing. A stream reset restarts both streams at a packet boundary, and the sink must drop a
cut output packet.

Streams and flags
=================

The source must hold a beat and its valid until the beat is accepted, and it must not rely on
``in_ready`` staying high across a packet boundary: ``in_ready`` is low for at least one cycle
after the last beat of every packet while the block inspects the next header. A frame header
also waits there until the block opens its admission window, so a source should keep sending
configuration packets ahead of the frame they belong to, never after its header.

``flag_done`` and ``flag_error`` are one-cycle pulses on ``core_clk``. A processor block on
another clock needs a pulse synchronizer. ``flag_done`` comes before the trailer leaves the
output port, because the trailer still has to cross the output FIFO.

Memory map
==========

The frame lives in sixteen ``fakeram_256x128`` banks. Sample (row ``y``, column ``x``) of a
frame is held in bank ``a[3:0] ^ b[3:0] ^ {a[5:4] ^ b[5:4], 2'b00}`` at address
``{a[5:0], b[5:4]}``, word slot ``{y[6], x[6]}``, with ``a = y[5:0]`` and ``b = x[5:0]``.
The memories are not visible at the ports. The map matters to integration only for memory
test and for failure analysis.

Power and physical
==================

The block's supply pins are the M8 and M9 straps. Signals use M1 to M7, so the top may route
over the block on M8 and M9 only. Static IR drop inside the block is held to 3% per rail with
3.0 mW per bank and 1.5 mW per register file. Because drops of the levels add, the top must
keep its own share of the processor's budget separately. The die is 328.86 x 219.24 um (the
first placement, run record "First placement").

Test
====

In scan shift ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 100 MHz. Chains 0 to
15 are in the core domain and chains 16 and 17 in the stream domain (west and east islands).
With ``scan_mode`` high the reset synchronizers pass the raw reset pins, so the tester controls
reset directly. Every scan flop has only an inverting output, so a chain of odd length returns
its input inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
   * - 0 to 15
     - ``core_clk``
     - 928 or 929 each (chain table ``scan_chains.txt`` beside the flow's results)
   * - 16 (west island)
     - ``stream_clk``
     - 196
   * - 17 (east island)
     - ``stream_clk``
     - 463

Hand-off views
==============

The views of the first full pass are built by ``make handoff`` from the routed database (run
record "First full pass"). The block is not signed off, so they serve floorplanning and early
timing of the top only. The constraints by mode (``constraints/func.sdc`` and
``constraints/shift.sdc``) are the block's own.

View files
==========

``make handoff`` writes the views to ``build/handoff/`` from the final database of the flow
(``6_final.odb``) and checks them. Each timing view is written in an OpenROAD session of its own,
with only that corner's standard-cell libraries and the two macro libraries loaded, because a
session with several corners gives the fast view the slow clock-to-output delays.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - How it is built
   * - ``fpe.gds``
     - layout with the standard cells and macros merged
     - the flow's ``6_final.gds``, copied
   * - ``fpe.lef``
     - abstract with the signal pins, the supply pins on the M8 and M9 straps and obstructions on
       M1 to M7
     - ``write_abstract_lef -bloat_occupied_layers``, with the M8 and M9 obstructions removed
   * - ``fpe.v``
     - final netlist without taps, fillers and decaps
     - the flow's ``6_final.v``, or ``write_verilog`` on the database when that file is older
   * - ``fpe_slow.lib``, ``fpe_fast.lib``
     - timing model in the functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - ``write_timing_model`` with propagated clocks and the extracted parasitics
   * - ``fpe_slow.spef``, ``fpe_fast.spef``
     - parasitics of the routed block
     - ``extract_parasitics`` with the platform's ``rcx_patterns.rules``
   * - ``fpe.sdc``
     - interface constraints in the functional mode, in ps and fF
     - ``write_sdc`` from ``constraints/func.sdc`` with ideal clocks, keeping the commands on
       ports and clocks

The timing models are written from ``constraints/func.sdc`` without its ``set_driving_cell``,
because ``write_timing_model`` would count the driver of each clock port into every arc. The
top's own drivers count in their place. The models carry the insertion delay of both clock
trees and no on-chip variation derate, so the top's derates apply to the block's arcs.
``scan_en``, ``scan_mode`` and ``scan_in`` have no arcs, because the functional mode holds the
scan enable at 0, and there is no model of the shift mode. ASAP7 has one set of extraction
rules, so the two SPEF files are the same extraction.

In ``fpe.sdc`` the port delays are written against the clocks, while the block's own timing
counts them from the mean clock arrival at its port registers. The exceptions that end on the
synchronizers inside the block and the derates are left out.

The check fails when a view is missing or empty, when the SIZE of the LEF differs from the die of
the database, or when the LEF or a Liberty view lacks a pin for a port of the netlist's top
module. Views of a placed database can be written for early floorplanning with ``HANDOFF_ODB``
set to ``3_place.odb``, ``HANDOFF_PARASITICS=placement`` and ``fpe.gds`` left out of
``HANDOFF_VIEWS``. Their clock latency is an estimate without a clock tree and must not be used to
balance the top.
