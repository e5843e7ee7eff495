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

The trees are built inside the block, from its clock pins. The table gives the latest arrival
at a register or macro clock pin (insertion delay) and the spread of the late arrivals (skew) on
the routed block of run record "Slew margin at global routing" (views of commit ``e5f6f63``),
with the flow's extraction and without on-chip variation derates. The core limits are 350 ps
and 80 ps at SS, and both are met on this layout. The top's
clock budget for six instances counts these delays from each instance's pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS insertion / skew
     - TT insertion / skew
     - FF insertion / skew
   * - ``core_clk``
     - 322.7 / 59.4 ps
     - 246.6 / 38.8 ps
     - 206.4 / 29.9 ps
   * - ``stream_clk``
     - 272.5 / 40.5 ps
     - 211.2 / 40.0 ps
     - 177.6 / 40.5 ps

The worst clock slew at a register clock pin at TT is 49.1 ps on the core tree and 39.6 ps on
the stream tree. The stream clock drives two islands, one at the west edge (input) and one at
the southeast (output).

Port timing
-----------

The stream ports are timed against the mean clock arrival at their port registers, with input
delays of 1.1 ns and output delays of 1.0 ns in the 2.5 ns period. The flags are timed against
``core_clk`` with 0.5 ns of output delay. Every port assumes a ``BUFx2_ASAP7_75t_R`` driver and a
10 fF load. The worst slack the block leaves at its ports in the functional mode, with these
budgets, is (``make port-report`` on the routed block of run record "Slew margin at global routing", the
flow's extraction, derates of the constraints applied):

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - SS
     - 888.8 ps
     - 13.4 ps
     - 114.4 ps
     - 129.4 ps
   * - TT
     - 924.5 ps
     - 6.0 ps
     - 207.2 ps
     - 83.2 ps
   * - FF
     - 942.5 ps
     - 4.5 ps
     - 263.4 ps
     - 53.3 ps

The worst input hold paths run from ``scan_in`` to the first register of a chain
(``u_parser/frame_line[320]``), the worst output setup path ends at ``scan_out[7]`` and the
worst output hold path at ``flag_error``. In the shift mode both scan ports are timed against
the 100 MHz clock. Sign-off extracts the layout afresh and references each port budget to a
register clock pin of its own choosing, so its hold figures at the ports differ from these by
several picoseconds (on the layout at ``e95ab67`` it read 5.2 ps at FF for an input hold path
from ``scan_in[3]`` where this report read 11.4 ps). The block aims at 5 ps of hold at FF as an
allowance for the top's flat timing
("Scarp-FPE design plan", section "Clocks"). That allowance is not a measured difference, since
no run of the project has timed the block inside a top. The views of record give 4.9 ps at
FF on the worst path inside the block (sign-off, from ``u_fft/u_line4.g_entry[2].im_q[21]`` to
``g_entry[3].im_q[21]`` of the FFT's fourth delay line), so the top should count on 4.9 ps, not
5 ps, of hold inside the block. The input path from ``scan_in[1]`` into its chain's first
register holds only 3.9 ps at FF against the minimum input delay of the constraints, so the top
must give ``scan_in`` at least that minimum delay, less 3.9 ps.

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

The frame is held in sixteen ``fakeram_256x128`` banks. The memories are not visible at the
ports, and the map matters to integration only for memory test and for failure analysis. Bank
``n`` is the macro ``u_bank_array/g_bank[n].u_bank/u_macro`` of the netlist. Each 128-bit word
holds a 2 x 2 block of samples, rows ``a`` and ``a+64`` and columns ``b`` and ``b+64``.

Sample (row ``y``, column ``x``) is placed as follows, with ``a = y[5:0]`` and ``b = x[5:0]``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Rule
   * - bank
     - ``a[3:0] ^ b[3:0] ^ {a[5:4] ^ b[5:4], 2'b00}``
   * - word address
     - ``{a[5:0], b[5:4]}``
   * - slot
     - ``{y[6], x[6]}``
   * - real part
     - word bits ``32*slot+31`` to ``32*slot+16``
   * - imaginary part
     - word bits ``32*slot+15`` to ``32*slot``

The two upper bits of the word's block index, ``a[5:4] ^ b[5:4]``, are hashed into bank bits 3
and 2. Sample (39, 6), for example, is held in bank 9 at address 156 in slot 0, and sample
(64, 66) in bank 2 at address 0 in slot 3. Every location holds exactly one sample, because the
address fixes ``a`` and ``b[5:4]`` and the bank then fixes ``b[3:0]``.

The table ``views/memory_map.csv`` lists all 16,384 samples with the columns ``row``,
``column``, ``bank``, ``address``, ``slot``, ``real_bits`` and ``imag_bits`` (bit ranges as
``msb:lsb``). It is generated from the bank map of the bit-true model by ``make memory-map``,
and ``make memory-map-check`` fails when the committed table differs from a fresh generation.

Access by pass
--------------

Every pass takes its lines in order 0 to 127, and a bank read fetches one word for one sample,
one read a cycle. The FFT returns a line in bit-reversed order, so positions ``2m`` and
``2m+1`` are the frequencies ``k = bitrev7(2m)`` and ``k+64``, and they are written together as
one pair every two cycles. The two samples of a pair differ only in ``x[6]`` (row line) or
``y[6]`` (column line), so they fill two slots of one word.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Pass
     - Bank reads of line ``i``
     - Pair writes of line ``i``
   * - 1
     - none (the row comes from the input FIFO)
     - ``(i, k)`` and ``(i, k+64)``
   * - 2 and 3
     - ``(0, i)`` to ``(127, i)``
     - ``(k, i)`` and ``(k+64, i)``
   * - 4
     - ``(i, 0)`` to ``(i, 127)``
     - ``(i, k)`` and ``(i, k+64)``
   * - drain
     - ``(i, 0)`` to ``(i, 127)``
     - those of pass 1 of the next frame, on a row that the drain has started

Bank load
---------

No pass waits for a bank, so every pass keeps its period of 16,584 cycles and a frame its
66,336 ("Scarp-FPE design plan", section "Cycle counts"). Each aligned group of 16 reads of a
row or column (positions ``16g`` to ``16g+15``) touches every bank once, so the 128 reads of a
line touch each bank eight times and reads always win their bank. The 64 pairs of a line fall
four to a bank, and each pair takes a read and a write of its word because the banks have no
write mask. A bank therefore serves 16 accesses for every line of 128 cycles, and a pass makes 32,768
bank accesses, 2,048 per bank.

The pair write engine holds up to eight pairs and issues the oldest once its bank is free for
two cycles ("Scarp-FPE design plan", section "Pair write engine"). Pairs ``4j`` to ``4j+3`` of a
line share ``k[3:0]`` and differ in ``k[5:4]``, and the hashed bank bits put them in four banks.
The engine can then issue a pair in every cycle, twice the arrival rate, and catches up a pair
held by a read within its group. In the schedule model no more than three pairs wait when a pair
arrives, and no pair waits longer than 6 cycles ("Scarp-FPE numerics", section "Pair write
schedule"). The last store of a pass comes L = 153 cycles after its last read, and the next pass
starts reading G = 200 cycles after that read, which leaves 47 cycles to empty the queue. With bank
``a[3:0] ^ b[3:0]`` alone the four pairs would share a bank that takes one pair every two
cycles, and a drain that waits one or two cycles before every line overflows the queue.

``make memory-map-test`` checks the RTL against the table. A Verilator bench drives ``addr_gen``
and ``bank_array`` with the macro models through passes 1 to 4 of a frame and the drain beside
pass 1 of the next frame, with L = 153. It compares every read address and pair write with the
table, every read sample with the one written by the previous pass, and all sixteen banks with
the table after each pass, with the RTL's assertions on a full queue and on two accesses to one
bank enabled. It runs once without waits and once with the drain waiting two cycles before
every line and the next pass 1 starting 1,000 cycles behind it.

Power and physical
==================

The die is 328.86 x 219.24 um with a 2.16 um margin around the core. The supply pins are the
block's M8 and M9 straps, 1.6 um wide and running the full height: on M9, VSS straps start at
x = 3.36 um and VDD straps at x = 6.56 um, each at a pitch of 21.6 um, and one more pair stands
against the east core edge (VSS at x = 319.96 um, VDD at x = 323.16 um). The abstract obstructs M1
to M7 over the whole block and leaves M8 and M9 to the top. The top feeds the block by landing its
own M9 straps and bumps on the block's M9 pins, and may run M8 and M9 over the block between
them. Every M9 pin of each rail should be fed: the block's own drop figures assume the rail held
at the M9 pins.

Static drop inside the block, with sign-off's workload power and the rail held at every M9 pin,
is 0.92% (6.5 mV) on VDD and 0.91% on VSS, worst at the FFT delay-line register file at the west edge
(run record "Slew margin at global routing", map ``runs/ir_vdd.png``). Drops of the levels add, so of the
processor's 3% per rail the block uses about 0.9% and leaves about 2.1% to the top's grid and
bumps. The power on the workload at 1.0 GHz is 173.7 mW by sign-off's power check, the macros'
share being only what their Liberty views state.

Placing six instances
---------------------

The streams enter at the west edge and leave at the east edge, the core clock enters at the
southwest corner and the scan ports sit on the south edge. Instances can be placed in R0 or
mirrored about the x axis (MX), which moves the clock and scan ports to the north edge and keeps
the streams' sides. A mirror about the y axis swaps the stream edges, which the top's stream
routing must then follow. Each instance's x origin should sit on the top's 21.6 um M9 pitch, so
that the top's straps line up with the block's pins. The 128-bit stream buses leave on M4 over
about 12.4 um of edge each (``in_data`` at y = 68.1 to 80.4 um on the west edge, ``out_data`` at
y = 59.2 to 71.6 um on the east edge), so neighbouring instances in a row can face each other's
streams; 10 um between instances leaves room for the top's clock, reset and scan routing. The block's clock insertion is
measured from its ``core_clk`` pin, so the top balances six pins, one a corner.

Withdrawn macro
---------------

No view of the withdrawn ``fakeram7_256x256`` is used. The flow's technology set-up script
removes it from its run-time copy of the platform and fails if any file still names it, and the
own checks (``make own-checks``) fail when a platform file, a database master or an instance
of the final database names it. On the final layout they found it in none of the platform
files, masters or instances (run record "Release 1.0").

Test
====

In scan test ``scan_mode`` is 1, ``scan_en`` is 1 while the chains shift, and both clocks run at
100 MHz. Chains 0 to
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

The chain lengths are those of the layout of record, whose final netlist passed the scan flush
in Icarus (every chain shifted through; run record "Release 1.0"). ``views/fpe_scan_chains.txt``
gives the order of each chain (section "Hand-off views").

Hand-off views
==============

``make handoff`` writes the views to ``build/handoff/`` from the final database of the flow
(``6_final.odb``) and checks them. Each timing view is written in an OpenROAD session of its own,
with only that corner's standard-cell libraries and the two macro libraries loaded, because a
session with several corners gives the fast view the slow clock-to-output delays. The text views
are committed in ``views/`` (``make handoff-commit``), and sign-off compares them with the ones
it rebuilds. The views of record are those of run record "Slew margin at global routing"
(commit ``e5f6f63``).

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - How it is built
   * - ``fpe.gds``
     - layout with the standard cells and macros merged
     - the flow's ``6_final.gds``, copied
   * - ``fpe.lef``
     - abstract with the signal pins on their edges, the supply pins on the M8 and M9 straps and
       obstructions on M1 to M7
     - ``write_abstract_lef -bloat_occupied_layers``, with the M8 and M9 obstructions removed
   * - ``fpe.v``, ``fpe_pg.v``
     - final netlist without taps, fillers and decaps, without and with supply pins
     - the flow's ``6_final.v``, and ``write_verilog -include_pwr_gnd`` on the database
   * - ``fpe_slow.lib``, ``fpe_typical.lib``, ``fpe_fast.lib``
     - timing model in the functional mode at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C)
     - ``write_timing_model`` with propagated clocks and the extracted parasitics
   * - ``fpe_shift_slow.lib``
     - timing model in the shift mode at SS, where shift setup is judged
     - as above, from ``constraints/shift.sdc``
   * - ``fpe_slow.spef``, ``fpe_typical.spef``, ``fpe_fast.spef``
     - parasitics of the routed block
     - ``extract_parasitics`` with the platform's ``rcx_patterns.rules``
   * - ``fpe_func.sdc``, ``fpe_shift.sdc``
     - interface constraints of each mode, in ps and fF: clocks, port delays, drivers and loads
     - ``write_sdc`` from the mode's constraints with ideal clocks, keeping the commands on
       ports and clocks
   * - ``fpe_func_exceptions.sdc``, ``fpe_shift_exceptions.sdc``
     - the block's own exceptions of each mode, for flat timing at the top: synchronizer
       inputs, raw resets and case analysis, on leaf pins without an instance prefix
     - ``flow/handoff_exceptions.tcl`` from the mode's constraints on the final database
   * - ``fpe_scan_chains.txt``
     - scan chains in shift order with clock, ports, length and the inversion parities of each
       flop, and the flops kept off the chains
     - ``flow/handoff_scan.py``, traced on the flow's ``6_final.v`` and checked against the
       stitcher's ``scan_chains.txt``
   * - ``memory_map.csv``
     - bank, word address and slot of every sample
     - ``make memory-map`` from the bit-true model (section "Memory map")

The timing models are written from the constraints without their ``set_driving_cell``, because
``write_timing_model`` would count the driver of each clock port into every arc. The top's own
drivers count in their place. The models carry the insertion delay of both clock trees and no
on-chip variation derate, so the top's derates apply to the block's arcs. In the functional
models ``scan_en``, ``scan_mode`` and ``scan_in`` have no arcs, because the functional mode holds
``scan_en`` and ``scan_mode`` at 0. The shift model has setup and hold arcs on ``scan_en`` to both
clocks and on each ``scan_in`` to its chain's clock, against which the top closes its scan
enable and chain inputs.
``scan_mode`` has no arc in either model, because both modes hold it steady. ASAP7 has one set of extraction rules, so the
three SPEF files are the same extraction. ``make handoff`` reads ``fpe.v`` and ``fpe_slow.spef``
back in an OpenSTA session of their own, without the database, and fails on any message of the
reader or on a driver of a loaded net without parasitics. On the views of record both read back
without a message, and the 27 drivers without parasitics drive no load (25 unused outputs of
the FFT delay-line register file and the tree's two dummy loads). A copy of ``fpe_slow.spef`` with one
loaded net renamed must fail the same read-back, and does: the reader warns that the net is not
found and the net's driver has no parasitics. The clock branch and region
nets are named apart from their buffers (``core_clk_branch12`` drives ``core_clk_branch12_net``),
so the name clash of the first clean rebuild's views is gone (run record "Release 1.0").

In the interface constraints the port delays are written against the clocks, while the block's
own timing counts them from the mean clock arrival at its port registers. The exceptions that
end on the synchronizers inside the block and the derates are left out of them, and the
exceptions stand in files of their own.

``fpe_func_exceptions.sdc`` and ``fpe_shift_exceptions.sdc`` contain the block's own exceptions
of each mode for a top that times ``fpe.v`` flat. In the functional mode the crossings into the
first stage of every synchronizer (35 pins) and the raw resets (``core_rst_n``,
``stream_rst_n``) are bounded by 1000 ps without a hold check, and ``scan_en`` and ``scan_mode``
are held at 0. In the shift mode the crossings keep the same bound, and ``scan_mode``,
``core_rst_n`` and ``stream_rst_n`` are held at 1. ``scan_en`` is free in the shift mode, so
that its 4.0 ns input budget is timed to every scan enable and clock-gate test enable. The reasons are those of the
block's own constraints. Every object is a leaf pin named without an instance prefix, and the
comment above each command gives the number of pins it must find. A port of the block is named
by the pins that its net drives inside the block, because ``get_ports`` inside an instance
returns the ports of the top. The reset bound is therefore written ``-through`` the reset input
buffers, so at the top it covers the whole path from the top's own start point. In OpenSTA the
top reads the file once for each instance of ``fpe``::

    current_instance u_fpe_0
    read_sdc fpe_func_exceptions.sdc
    current_instance

OpenROAD does not resolve names below the current instance, so there every name in braces is
prefixed with the instance path and the file is read at the top. The derates of the two macros
are not in these files, and the top applies its own. ``make handoff`` reads both files into a top
with two instances of ``fpe.v``, one session a mode, and fails if any list finds another number of
pins than its comment gives, if the timer prints a message, or if an exception has no effect
(each target pin must change from a setup check with a hold path to a bounded path without one,
and each case pin from free to its value). A copy with one name altered must fail the same
check. In the shift mode two synchronizer first stages have no path once the case values
apply, and the check lists them without judging them.

``fpe_scan_chains.txt`` describes the scan chains of the final netlist for pattern generation.
The chains are traced on the netlist itself, from each ``scan_in`` port through the SI pins and
QN outputs of the flops and through any buffers and inverters on the links, to the ``scan_out``
port of the same index. The header gives the inputs that shift mode holds at 1 (``scan_en``,
``scan_mode``, ``core_rst_n`` and ``stream_rst_n``), one line for each chain with its clock,
active edge, ports, length and inversion from ``scan_in`` to ``scan_out``, and the flops kept off
the chains, which are the four reset synchronizer flops. One line for each flop follows in shift
order, position 0 being next to ``scan_in``. Because the scan flops have only an inverting
output, each flop line carries two parities: ``in`` counts the inversions between ``scan_in``
and the flop's SI, and ``out`` those between the value the flop captures and ``scan_out``, its
own QN included. A bit b shifted in is captured as b XOR ``in``, and a captured value v appears
at ``scan_out`` as v XOR ``out``.

The generator writes no file when a chain does not run from its ``scan_in`` to its own
``scan_out``, when a flop drives two scan inputs or lies on two chains, when a scan flop other
than the listed exceptions is left off, when the SE pin of a chain flop is not driven by
``scan_en``, when the flops of a chain differ in clock root or edge, or when a line of the
netlist cannot be read. Clock roots are found by tracing each clock pin back through the
buffers and clock gates of the tree to ``core_clk`` or ``stream_clk``. The length, first and last
flop of every chain and the list of flops off the chains must also agree with the stitcher's
table ``scan_chains.txt``, which gives no order inside a chain. ``make handoff`` also runs the
generator on a copy of the netlist with one SI tied low, which it must refuse.

The check fails when a view is missing or empty, when the SIZE of the LEF differs from the die of
the database, when the LEF or a Liberty view lacks a pin for a port of the netlist's top module,
when a signal pin of the LEF leaves its planned edge (input stream, flags, ``stream_clk`` and
``stream_rst_n`` west, output stream east, ``core_clk``, ``core_rst_n`` and the scan ports south,
``core_clk`` within 20 um of the southwest corner), when
a supply pin lacks M8 or M9 shapes, or when the obstructions miss a layer from M1 to M7 or cover
M8 or M9. Views of a placed database can be written for early floorplanning with ``HANDOFF_ODB``
set to ``3_place.odb``, ``HANDOFF_PARASITICS=placement`` and ``fpe.gds`` left out of
``HANDOFF_VIEWS``. Their clock latency is an estimate without a clock tree and must not be used to
balance the top.
