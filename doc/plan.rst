=====================
Scarp-FPE design plan
=====================

Scarp-FPE computes a two-step scaled Fresnel propagation of one 128 x 128 complex tile per
frame. The sequence is input chirp, 2D FFT, middle chirp, 2D FFT and output chirp. Every chirp
is separable, so the engine runs four line passes through one pipelined 128-point FFT at one
sample per core cycle and keeps the frame in place in sixteen single-port banks. Rows and
columns are transformed in place in banked memory as in "FPGA Platform for Realtime 3D
Reconstruction of Digital Holograms" (section II.D, FFT unit, and section II.F, architecture
operations), carried to two steps. The block is hardened once as the level ``fpe`` in ASAP7
and closed at 1.0 GHz.

This document is the specification. The ports, packet fields and registers are specified in
"Scarp-FPE interface", the numeric scheme is derived in "Scarp-FPE numerics", and the review
findings and their tests are in "Scarp-FPE design review".

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Module
     - Clock
     - Function
   * - ``stream_rx``
     - stream
     - input port registers, packet length count, admission hold, write side of the input FIFO
   * - ``cdc_fifo`` (two copies)
     - both
     - 64 x 128-bit FIFO on two ``fakeregfile_64x64`` macros, Gray pointers through two-stage
       synchronizers
   * - ``stream_tx``
     - stream
     - read side of the output FIFO, completion of a cut output packet, output port registers
   * - ``packet_parser``
     - core
     - header decode, receive buffer, staging, frame and drain register sets, ``flag_error``
   * - ``sequencer``
     - core
     - pass and line counters, admission window, line-start rules, gaps, drain packets,
       ``flag_done``, clock-gate enables
   * - ``chirp_gen`` (two copies)
     - core
     - 40-bit second-order phase accumulators seeded per line, CORDIC phase to phasor
   * - ``chirp_mul`` (two copies)
     - core
     - pipelined complex multiplier, sample by unit phasor
   * - ``fft128``
     - core
     - unscaled radix-2\ :sup:`2` single-path delay feedback FFT, natural order in,
       bit-reversed order out
   * - ``block_scale``
     - core
     - store rounding to 16 bits, line magnitude sums, store shifts, drain shift, block exponent
   * - ``bank_array``
     - core
     - sixteen bank wrappers, read select, pair write engine and per-bank merge
   * - ``addr_gen``
     - core
     - line order and addresses of the pass reads, the pair writes and the drain
   * - wrappers
     -
     - ``bank_256x128``, ``regfile_64x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``

The pre-FFT chirp multiplier (``u_mul_pre``) applies the input chirp in pass 1 and the middle
chirp in pass 3, and is bypassed in passes 2 and 4. The output chirp multiplier (``u_mul_out``)
sits between the bank read port and the output FIFO and applies the output chirp while the frame
is drained in raster order. Both see the data in natural order, which a phase accumulator needs.

Pass schedule
=============

.. list-table::
   :header-rows: 1

   * - Pass
     - Reads
     - Line
     - Pre-FFT chirp
     - Writes
   * - 1
     - input FIFO, rows 0 to 127
     - row
     - input chirp
     - banks, in place
   * - 2
     - banks, columns 0 to 127
     - column
     - none
     - banks, in place
   * - 3
     - banks, columns 0 to 127
     - column
     - middle chirp
     - banks, in place
   * - 4
     - banks, rows 0 to 127
     - row
     - none
     - banks, in place
   * - drain
     - banks, raster order
     - row
     - output chirp after the read
     - output FIFO

Inside a line the samples are read in natural order (column 0 to 127 of a row, row 0 to 127 of
a column). The FFT returns position ``p`` of a line as frequency ``k = bitrev7(p)``, so
positions ``2m`` and ``2m+1`` are ``k`` and ``k+64`` and are written together as one pair:
``(r, k), (r, k+64)`` on a row line and ``(k, c), (k+64, c)`` on a column line.

Cycle counts
------------

A pass reads one sample a cycle for 16,384 cycles, and reads never stall inside a line. The
values below are fixed, and the testbench checks them.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Symbol
     - Cycles
   * - samples read by a pass
     -
     - 16,384
   * - read request to stored value, the latency of the pass pipeline
     - L
     - 153
   * - idle read cycles between the last read of a pass and the first read of the next
     - G
     - 200
   * - pass period (first read to next first read), passes 2, 3 and 4
     -
     - 16,584
   * - pass period, pass 1, when no row waits for the input FIFO or the previous frame's drain
     -
     - 16,584
   * - frame period with back-to-back frames
     -
     - 66,336
   * - drain first read after pass 4 first read, or later, once the output FIFO has room for the first line
     -
     - 16,584
   * - admission window ahead of the earliest next pass 1
     - ADMIT
     - 384

G must cover L, the pair queue and the 128-cycle accumulator scan in ``block_scale``. The
next pass needs every write of the previous pass and its new store shift: the last store of a
pass occurs at L after its last read, and the first store of the next pass at G + L after that
read, which leaves G cycles for the scan and the queue. The frame period of 66,336 cycles meets
the requirement of 67,000 or fewer, which holds while G stays under 366.

The latency from the acceptance of a frame's header beat to the acceptance of its output
trailer is the admission lead (about ADMIT less the grant synchronizer and the first row's
transfer), plus 66,336 cycles for the four passes, 16,384 for the drain and about 100 for the
output pipeline, FIFO and port. That is about 83,200 cycles against the requirement of 86,000.

Line starts and flow control
----------------------------

Flow control is by line. A line of pass 1 starts when the input FIFO holds its whole row (32
sample beats) and the previous frame's drain has started the same line, or no drain is pending.
Pass 1 of a frame therefore never starts before the previous frame's drain, and each row is
read by the drain before pass 1 rewrites it. Passes 2, 3 and 4 run without waiting. A drain
line starts when the output FIFO has room for 34 beats (a line, the header and the trailer).
The drain of a frame starts 16,584 cycles after pass 4 started, or later, once the output FIFO
has room for the first line, whether or not another frame waits, so a single frame and the last
frame of a burst are returned.

The FFT pipeline holds through its own clock gates while no line is in progress and is flushed
for L cycles after the last line of each pass. The chirp generators run ahead of the data by
their latency, so the phasor and the sample meet at the multiplier.

Admission
---------

A frame header waits at the input with ``in_ready`` low until the sequencer opens the admission
window, so the next frame does not enter the FIFO while the current one is computed and its
latency counts from its first accepted beat. The window is open while the engine holds no
frame, and otherwise from ADMIT cycles before the current frame's drain start until the next
frame header has been parsed. One frame header is accepted per opening. Only a frame header of
length 4096 waits for the window. An unknown packet is accepted at once and does not use the
window, and configuration packets are accepted at any time. A header at a packet boundary is
accepted at the third ``stream_clk`` edge after it is presented, once the input FIFO has room
and, for a frame header, the window is open. At the ports, a frame header that waits for the
window is accepted between 390 and 395 core cycles before the output header of the frame in
flight leaves, when the header is presented before the window opens and the sink is ready. Both
ends are ``stream_clk`` edges, so the interval is a whole number of stream cycles: 390 or 392.5
with no wire delay on the grant and pointer crossings, and up to 395 with the 1 ns that the
constraints allow each crossing.

Memory and bank map
===================

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
     - Clocks
   * - 16
     - ``fakeram_256x128``
     - frame banks, 256 words of four samples
     - core
   * - 2
     - ``fakeregfile_64x64``
     - input FIFO, low and high 64 bits
     - write stream, read core
   * - 2
     - ``fakeregfile_64x64``
     - output FIFO, low and high 64 bits
     - write core, read stream
   * - 1
     - ``fakeregfile_64x64``
     - FFT first-stage 64-sample delay line
     - core

The withdrawn ``fakeram7_256x256`` is removed by the technology set-up script
(``flow/setup_platform.sh``), which makes a run-time copy of the ASAP7 platform without it and
changes nothing else. Every flow step uses that copy. The project's own behavioural models of
both macros are in ``tb/models``. Read data is used only in the cycle after an enabled read.

Each bank word holds a 2 x 2 block of the frame: rows ``a`` and ``a+64``, columns ``b`` and
``b+64`` (``a`` and ``b`` in 0 to 63). For the sample in row ``y`` and column ``x``:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``a``, ``b``
     - ``y[5:0]``, ``x[5:0]``
   * - bank
     - ``a[3:0] ^ b[3:0] ^ {a[5:4] ^ b[5:4], 2'b00}``
   * - address
     - ``{a[5:0], b[5:4]}``
   * - slot (word bits ``32*slot+31 : 32*slot``)
     - ``{y[6], x[6]}``

The map is a bijection, because the address fixes ``a`` and ``b[5:4]`` and the bank then fixes
``b[3:0]``. Every row and every column touches each bank eight times in its 128 reads, and each
aligned group of 16 reads (positions ``16g`` to ``16g+15``) touches every bank once. The term
``a[5:4] ^ b[5:4]`` in the two upper bank bits serves the pair writes (see below). A read takes
one word. The pair select (``y[6]``) and the sample select (``x[6]``) beside each bank and the
one-hot 16:1 bank select at the hub follow in the same cycle into the read register, one cycle
after the macro read.

Pair write engine
-----------------

The banks have no write mask, so each output pair is written by a read and a write of its word.
The engine keeps an in-order queue of eight pairs. The head is issued, as a read of its word in
cycle ``m``, only when its bank has no pass or drain read in cycles ``m`` and ``m+1`` and is
not being written in cycle ``m``. In cycle ``m+1`` the word is written: the new pair fills its
two slots and the bank's own read data feeds the two kept slots through a 2:1 select beside the
bank. Pass and drain reads always win a bank, and at most one pair is issued a cycle. The kept
slots belong to line ``r+64`` or ``r-64`` (or ``c+64``, ``c-64``), which is either not yet
read or already rewritten.

Pairs arrive every two cycles, and pairs ``4j`` to ``4j+3`` of a line share ``k[3:0]`` and
differ in ``k[5:4]``. The upper bank bits place these four pairs in four banks, so the engine
can issue them in consecutive cycles and makes up a read conflict at twice the arrival rate.
With ``a[3:0] ^ b[3:0]`` alone they would share one bank, which takes one pair every two cycles,
and a drain that waits between lines would fill the queue. A schedule model of whole
frames with this map (all passes, the drain at every offset ahead of pass 1 and waiting up to 40
cycles before each line, L from 150 to 190, G of 200) never finds more than three pairs waiting
when a pair arrives. An assertion in the RTL fires if a pair arrives at a full queue. The
model's figures are in "Scarp-FPE numerics" (pair write schedule).

Numeric scaling
===============

Samples are stored as 16-bit signed components. The FFT is unscaled inside: its input is
FFT_WIDTH (W) bits and stage ``s`` widens it to W + s bits, so a pass never overflows inside
the FFT. Each pass has one store shift, applied when its FFT outputs are rounded to 16 bits
for the banks. It is set before the pass's first store from a bound on the pass's outputs: the
largest line sum of magnitude estimates over the pass's input lines. The estimate
``max(|re|,|im|) + ceil(min(|re|,|im|)/2)`` is never below the true magnitude, so no store
overflows. The store shift is

``st = max(0, clog2(S + 2048) + W - 32)``

where ``S`` is that largest line sum in sample units and the 2048 covers the rounding of the
chirp multiplier and the twiddles. For pass 1 the bound comes from the frame header (the row
bound field), because pass 1 streams its input. A header bound of 0 means none was given and
stands for the worst case of 128 x 49,152. Pass 1 also sums its own rows, and a row above the
header's bound sets the trailer's bound-exceeded bit while the stores saturate. For passes 2 and
4 the line direction changes, so 128 accumulators collect the column (row) sums while the
previous pass writes. Pass 3 reads the lines that pass 2 wrote, so one accumulator and a
running maximum serve. The drain scales by the largest magnitude written by pass 4 before the
output chirp. The shifts add up to the block exponent in the output header, so that
``output * 2^E`` is the reference result. The exact rounding of every step is given in
"Scarp-FPE numerics", with the SNR of the bit-true model for each width.

FFT_WIDTH is set after the first synthesis to come nearest 50,000 cells, and never below the
width that holds 60 dB with margin in the bit-true model. No logic is added for size.

Configuration sets
==================

A configuration packet carries the five 40-bit fields of each of the three chirps and the SLM
and eyebox pitch codes. It is collected in a receive buffer and copied to the staging set in one
cycle at its last beat, so a reset during the packet leaves staging whole. The frame set is
copied from staging when pass 1 starts and serves passes 1 to 4. The drain set is copied from
the frame set when the drain starts and serves the output chirp and the output header. A
configuration change between frames therefore never reaches a frame in flight. The four sets
have no reset and keep their values over every reset.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func, shift)
     - Uncertainty (hold, setup)
     - Sinks
   * - ``core_clk``
     - southwest corner
     - 1.0 ns, 10 ns
     - 10 ps, 30 ps
     - core logic and 22 macro clock pins
   * - ``stream_clk``
     - west edge
     - 2.5 ns, 10 ns
     - 10 ps, 75 ps
     - west island (input) and east island (output)

The clocks are asynchronous. The crossings are the FIFO pointers (Gray, two stages), the FIFO
words (qualified by those pointers), the admission grant (a level through a synchronizer) and
each domain's reset as seen by the other.

Hold is signed off at 0 ps, and the block aims at 5 ps at FF on every path as an allowance for
the top. A top that times its instances flat, from the netlist and the SPEF, extracts the
boundary nets again and drives the clock ports from its own tree, so it can read hold inside a
block a few picoseconds worse than the block alone. The 5 ps is an allowance that this plan
keeps, not a measured figure, since no run of the project times the block inside a top. The
flow's ECO stage brings hold at FF towards 5 ps by threshold-voltage swaps on the extracted
layout; if it routes anything after them (delay cells for hold under 0 ps), it makes them once
more on the parasitics of that route, so that no routing follows the last judgement of hold.
The layout of record gives the top 4.9 ps at FF on its worst path inside the block, from
``u_fft/u_line4.g_entry[2].im_q[21]`` to ``g_entry[3].im_q[21]`` (sign-off, run record "Slew
margin at global routing"), so the allowance stated for it is 4.9 ps, short of the aim. The
input path from ``scan_in[1]`` into its chain's first register holds 3.9 ps there: a slower
flavour of that scan flop raises the hold requirement of its scan input more than its delay, so
the swaps cannot lift it, and a delay cell there needs routing.

The core tree must arrive within 350 ps of insertion and 80 ps of skew at SS, over flops and
macro clock pins, with a clock slew of at most 60 ps at every register clock pin at TT. The
stream tree has the same skew and slew limits. The farthest core sinks are the output FIFO write
clocks at the east edge and the east end of the band, about 430 um from the ``core_clk`` port in
the southwest corner. The budget to them, at SS on the present outline, is:

.. list-table::
   :header-rows: 1

   * - Segment
     - Cells and wire
     - Delay at SS
   * - port to root buffer
     - port wire, ``BUFx16f`` SLVT at the port
     - about 40 ps
   * - root to line head
     - short stub to one head buffer a line, ``BUFx16f`` SLVT
     - about 30 ps
   * - line to the region
     - ``BUFx16f`` SLVT every 110 um on M6 and M7, up to 390 um
     - about 30 ps a stage, 90 to 120 ps
   * - region buffer and net
     - ``BUFx16f`` SLVT, up to 8 branch buffers within 100 um
     - about 30 ps
   * - branch buffer and net
     - ``BUFx12f`` SLVT, up to 8 leaf cells within 40 um
     - about 27 ps
   * - leaf cell
     - clock gate (``ICGx2`` to ``ICGx5``) or pad buffer
     - 40 to 55 ps
   * - leaf net
     - at most 20 registers within 25 um, on M2 and M3
     - about 5 ps
   * - total to the farthest sinks
     -
     - about 300 ps

The clock-tree scripts of the flow build the core tree in five steps:

#. Every sink gets exactly one leaf cell. The 112 clock gates are cloned so that each clone
   drives one group of at most 20 registers spanning at most 25 um, split by location. The
   ungated registers are grouped the same way behind a pad buffer each, and each macro clock
   pin has a pad buffer of its own.
#. Leaf cells are grouped into branches (at most 8 within 40 um) and branches into regions (at
   most 8 within 100 um). The branch and region buffers are placed at the member nearest the
   middle of their group.
#. A root buffer at the port drives one head buffer for each region. From its head, each line
   runs north in a column of its own (1.5 um apart) to the region's row and then east, with a
   repeater every 110 um, so that no path turns back on itself. A repeater that would land on a
   macro slides back along its line. The root net, the lines and the region nets carry a rule
   of double spacing (the kit forbids even multiples of the minimum width on M6 and M7). Every
   distribution net, branch nets included, is routed on M6 and M7 apart from the access to its
   pins. Leaf nets are routed on the signal layers.
#. Regions that the root reaches early get SLVT ``BUFx4f`` delay buffers ahead of their region
   buffer, until their latest leaf input is within one step (about 20 ps) of the latest of all,
   and are timed again and topped up once.
   Each leaf cell is then sized, first to the smallest size that keeps its sinks' slew under
   65 ps at SS on the worse edge with M3's resistance on the leaf net, and then, from there up, to the size whose
   sinks arrive nearest the latest of the leaves' earliest arrivals.
#. A leaf whose sinks still arrive more than 20 ps before that target gets ``BUFx4f`` delay
   buffers of its own threshold voltage ahead of its clock input, as many whole steps as fit
   in its gap, and is timed again and topped up once. Sizing alone cannot slow a leaf that
   hangs on a lightly loaded branch near its region buffer. The 20 ps tolerance is a quarter of
   the skew bound: the estimate on M5 reads leaves 15 to 48 ps later than the routed layout,
   depending on their place, and the rest of the bound is left to that error.

The cell pins of the distribution are on M1, so each pin is reached from M6 by a via stack
with short jogs on M2 to M5. The layout keeps this rule: wire of a distribution net below M6
lies within 2 um of a pin of its own net, and a net carries at most 2 um of such wire for each
of its pins. The 2 um reach holds the via stack and the jogs that lead from an M1 pin to a free
M6 track. The layout was first held to 90% of all distribution wire on M6 and M7. That measure
counted the access to about 1,400 pins, which no routing setting removes, and read 88.8%; it was
replaced by the rule above.

The global router's clock layer range alone did not hold the rule: it left 15 branch nets with
M4 and M5 runs of up to 11 um between their pins, which the detailed router followed (111.8 um
of wire away from the pins on 21 nets). Once the global-route stage has made its repairs, the
flow therefore routes the distribution nets again with M6 and M7 as their only layers, which
leaves no guide below M6 away from a pin. For that second route the stage also gives no capacity
on M6 or M7 to every global routing cell whose row or column a pair of supply straps leaves with
under two free tracks, apart from the cell of a distribution pin and its two neighbours, so that
the nets pass such cells on the other layer and every pin can still leave its cell. No guide
then runs along such a row or column.

The detailed router still leaves its guides on a few nets. On the layout of record (run record
"Slew margin at global routing") it left 10.5 um of wire below M6 away from the pins on 12 nets
(3.8 um at most, on ``core_clk_region1_net``), every net within 2 um of access wire a pin
(1.21 um at most), and 93.3% of all distribution wire on M6 and M7, so the rule is missed. On
the layout of run record "Clock repairs routed", where it was read, ``core_clk_region1_net``
runs 3.8 um on M5 under its M7 guide across M6 rows that seven data wires fill. Routing the
listed nets again on the same guides in the ECO stage does not remove that cause and, on that
layout, left 188 routing violations, so the ECO stage leaves the distribution as routed.

The stream clock has pads only, grouped by island with the same bounds, and the tree builder
balances its port net to them. The flow estimates clock wires on M5 until global routing, and
then from the global routes. The tree is judged at both points before detailed routing, which
starts only with the estimate from the global routes under 330 ps. Insertion and skew are
judged without on-chip variation derates, which the timing sign-off applies on top.

Resets
======

Each domain has its own active-low reset, asserted asynchronously and released through a
two-flop synchronizer (``reset_sync``). The minimum reset pulse is 20 ns with both clocks
running (8 ``stream_clk`` cycles). A plain two-flop synchronizer carries each domain's reset
into the other, so the other domain sees it assert and release on its own clock edges. The core
logic is reset by the core reset or by the stream reset seen in the core. The reset is forced
into every clock-gate enable so that gated flops see it.

.. list-table::
   :header-rows: 1

   * - Event
     - Flushed
     - Kept
     - Packets
   * - core reset alone
     - both FIFOs, the frame in flight, the FFT, the pair queue, the configuration receive
       buffer
     - staging, frame and drain sets, ``stream_rx`` and ``stream_tx`` packet counts
     - the rest of the input packet in progress is discarded; an output packet whose header has
       left is completed with zero samples and an aborted trailer
   * - stream reset alone
     - as above, and the stream side's packet state
     - staging, frame and drain sets
     - both streams restart at a packet boundary; an output packet in progress is cut
   * - both
     - everything except the configuration sets
     - configuration sets (unknown until the first configuration packet)
     - both streams start at a packet boundary

``in_ready`` and ``out_valid`` are gated low after their port registers while the stream
domain is in reset or sees the core reset. The core reset reaches that gate through the
``stream_clk`` synchronizer, so the port closes on a ``stream_clk`` edge, on the same edge
on which ``stream_rx`` stops counting beats. No port accepts a transfer while the logic behind
it is in reset.

A FIFO's pointers are cleared only while both domains are in reset. A reset of one domain
empties a FIFO by moving its read pointer up to the synchronized write pointer, and the write
side stops writing. No pointer ever moves backwards across the crossing, and a pointer moves
by more than one step only while the other side is closed, so the Gray synchronizers never see
a multi-bit change that matters. Each side sends a closed level to the other through its own
synchronizer. The read side moves its pointer up only while it sees the write side closed, and
the write side reports no free entry while it sees the read side flushing and for one cycle
after, so no new beat is flushed away. The handshake needs a reset pulse longer than its round
trip (about 14 ns), which the 20 ns minimum covers.

Modes and scan
==============

The modes are ``func`` and ``shift``. In ``shift`` ``scan_mode`` is 1 and both clocks run at
100 MHz. ``scan_en`` is 1 while the chains shift and is timed in that mode against its 4.0 ns
input budget, so shift and capture paths are both timed there. Every flop except the reset synchronizers is a scan flop with a
synchronous reset. With ``scan_mode`` high each reset synchronizer passes its raw reset input,
so the tester controls reset. Chains stay within one clock domain: 16 core chains and 2 stream
chains (west and east), with 18 ``scan_in`` and 18 ``scan_out`` ports. Clock gates are ICG
cells behind the ``clock_gate`` wrapper with ``scan_en`` on the test enable. ``scan_out`` is tied
low in the RTL, and the chains are stitched on the placed design.

The chains are cut from one order of all scan flops of a domain. The clock leaves are taken in
stripes of 21.6 um by the centre of their registers, and the registers of one leaf follow each
other in stripes of 10.8 um, so that most links join two registers of one leaf and need no hold
delay. The two stages of a synchronizer stay together, the second after the first, so no chain
ends on a first stage. The 16 core chains hold 928 or 929 flops, the west stream chain 196 and
the east one 463. Links to the scan ports on the south edge get a repeater every 60 um. The four
reset synchronizer flops are not scan flops and stay off the chains.

Floorplan
=========

The outline is a 3:2 rectangle at 53% starting utilization (cells and macros over the core).
The macros take 23,641 um\ :sup:`2` (16 banks of 16.72 x 84 um, 5 register files of
8.36 x 28 um). The core size was derived at RTL freeze from the synthesized cell area as
``(cells + macros) / 0.53`` on a 3:2 die with a 2.16 um margin. The plan's estimate was 6,000
um\ :sup:`2` of cells and a core of about 290 x 193 um. The synthesis at RTL freeze (commit
``c864060``, FFT_WIDTH 18) gave 13,292 um\ :sup:`2` of cells, so the core is 324.54 x 214.92 um
(796 rows of 6,010 sites) and the die 328.86 x 219.24 um (72,099 um\ :sup:`2`). The outline is
frozen there, so the floorplan script (``flow/outline.tcl``) sets it whatever a later synthesis
gives and only reports the starting utilization against it. The larger die widens the band between the
bank rows to about 47 um and moves the farthest core clock sinks (the clock pins of the
north-east banks at the band) to about 430 um from the corner, which adds about 35 ps to the
clock budget below.

The banks form two rows of eight, one flush with the north edge and one flush with the south
edge. Each row is four facing pairs, the left bank mirrored so that both banks' pins face a
channel of at least 14 um between them (taps must reach the channel rows), with backs abutted,
about 190 um in all. The north row is flipped so that every bank's clock, address and write-data
pins sit at the end nearest the band between the rows. The channels hold the per-bank selects,
the write merge and hold cells. The band (about 25 um) holds the bank hub at its center. The
FFT, the delay-line macro beside its first stage, the input FIFO, ``stream_rx``, the parser,
the sequencer and the pre-FFT chirp unit are west of the rows. The output chirp unit is at the
east end of the band, and the output FIFO macros and ``stream_tx`` are in the southeast, near
the east edge. The data thus flows west to east, the hub is near the middle of all sixteen
banks, and the core clock's farthest sinks stay within its budget.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``in_valid``, ``in_data``, ``in_ready``, ``flag_done``, ``flag_error``, ``stream_clk``,
       ``stream_rst_n``
   * - east
     - ``out_valid``, ``out_data``, ``out_ready``
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
   * - southwest corner
     - ``core_clk``, ``core_rst_n``

Signals route on M1 to M7, and M8 and M9 carry power only. The power grid is M1 and M2 rails,
M5 and M6 straps over everything (M5 over the macros' M4 pins), M7 straps, and wide M8 and M9
straps, which are the block's power pins. Static IR drop is at most 3% per rail with 3.0 mW per
bank and 1.5 mW per register file. The delay line is counted at 1.5 mW because sign-off adds
power by macro type, on top of the macros' Liberty energy, so the drop is overstated.

Hold at macro inputs (50 ps plus derate) is fixed on the shared address and write buses before
they fan out to the banks, not at each pin.
