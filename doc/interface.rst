===================
Scarp-FPE interface
===================

The block exchanges frames and configuration over two 128-bit valid/ready streams on
``stream_clk`` and reports frame completion and packet errors on two flags on ``core_clk``. It
has no register bus: the configuration registers are written by configuration packets in the
input stream. The schedule behind these ports is specified in "Scarp-FPE design plan".

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 11 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - SW corner
     - core clock, 1.0 GHz (10 ns in scan shift)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - SW corner
     - core reset, active low, at least 20 ns
   * - ``stream_clk``
     - in
     - 1
     -
     - west
     - stream clock, 400 MHz, asynchronous to ``core_clk`` (10 ns in scan shift)
   * - ``stream_rst_n``
     - in
     - 1
     - async
     - west
     - stream reset, active low, at least 20 ns
   * - ``in_valid``
     - in
     - 1
     - stream
     - west
     - input beat valid
   * - ``in_data``
     - in
     - 128
     - stream
     - west
     - input beat
   * - ``in_ready``
     - out
     - 1
     - stream
     - west
     - the block accepts the beat at this edge
   * - ``out_valid``
     - out
     - 1
     - stream
     - east
     - output beat valid
   * - ``out_data``
     - out
     - 128
     - stream
     - east
     - output beat
   * - ``out_ready``
     - in
     - 1
     - stream
     - east
     - the sink accepts the beat at this edge
   * - ``flag_done``
     - out
     - 1
     - core
     - west
     - one-cycle pulse when a frame's output packet is complete in the output FIFO
   * - ``flag_error``
     - out
     - 1
     - core
     - west
     - one-cycle pulse for each unknown input packet
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - test mode: resets come straight from the reset ports
   * - ``scan_in``
     - in
     - 18
     - shift
     - south
     - chain inputs, 16 core chains then 2 stream chains
   * - ``scan_out``
     - out
     - 18
     - shift
     - south
     - chain outputs

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF in the budgets below,
which count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - ``in_valid``, ``in_data``, ``out_ready``
     - func
     - 1.1 ns
     -
   * - ``out_valid``, ``out_data``, ``in_ready``
     - func
     - 
     - 1.0 ns
   * - ``flag_done``, ``flag_error``
     - func
     -
     - 0.5 ns
   * - other ports
     - func
     - 0.5 ns
     - 0.5 ns
   * - every port
     - shift
     - 4.0 ns
     - 4.0 ns

Stream protocol
===============

A beat moves at a ``stream_clk`` edge where valid and ready are both high. A source must hold
its beat and valid stable until the beat moves. ``in_valid`` and ``in_data`` are registered at
the port, ``out_ready`` loads the output register directly, and ``in_ready``, ``out_valid`` and
``out_data`` come from registers. ``in_ready`` is low for at least one cycle after the last beat of every input packet,
because the block inspects each header before it accepts it. ``out_valid`` never falls while a
beat waits.

A beat holds four samples, sample 0 in bits [31:0]. A sample holds the signed 16-bit real part
in bits [31:16] and the signed 16-bit imaginary part in bits [15:0]. Frames are sent and
returned in raster order, row 0 first, column 0 first within a row.

Input packets
=============

Every input packet is a header beat followed by the number of payload beats that its length
field gives.

.. list-table:: Input header
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [127:120]
     - type
     - 8'h01 frame, 8'h02 configuration, any other value unknown
   * - [119:112]
     - reserved
     - 0
   * - [111:96]
     - length
     - payload beats: 4096 for a frame, 7 for a configuration packet
   * - [95:80]
     - frame number
     - frame header only, ignored in other headers, returned in the output header
   * - [79:23]
     - reserved
     - 0
   * - [22:0]
     - row bound
     - frame header only, ignored in other headers: an upper bound of the largest row sum of
       ``mag_est`` over the frame's 128 rows, 0 for none

``mag_est(re, im) = max(|re|, |im|) + ceil(min(|re|, |im|) / 2)`` on the 16-bit input
components. The row bound sets the store shift of pass 1 ("Scarp-FPE design plan", numeric
scaling). A row whose sum exceeds a non-zero bound sets the bound-exceeded bit of the trailer,
and the stores of that frame saturate.

A header of another type, or a frame or configuration header with another length, is an
unknown packet. Its payload is accepted and dropped by its length, and ``flag_error`` pulses
once. A frame whose sample beats are missing cannot be detected: the next packet's beats are
taken as its samples, and the stream recovers at the next header that the count reaches.

.. list-table:: Configuration payload
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0, 2, 4
     - [39:0]
     - phase seed of the input, middle, output chirp
   * - 0, 2, 4
     - [79:40]
     - line increment seed
   * - 0, 2, 4
     - [119:80]
     - line rate
   * - 1, 3, 5
     - [39:0]
     - sample increment seed
   * - 1, 3, 5
     - [79:40]
     - sample rate
   * - 6
     - [15:0]
     - SLM pitch code
   * - 6
     - [31:16]
     - eyebox pitch code

Other bits are ignored. The 40-bit fields are phases in units of 2\ :sup:`-40` turns and
wrap modulo 2\ :sup:`40`. For each line of a pass the chirp phase of the sample at position
``j`` is ``Lp + j * SI + SR * j * (j - 1) / 2``, where ``SI`` and ``SR`` are the sample
increment seed and rate, and ``Lp`` is the line seed: the phase seed for line 0, increased by
the line increment after each line, the line increment itself increased by the line rate after
each line. The input chirp's lines are rows, the middle chirp's are columns (pass 3) and the
output chirp's are rows (the drain). The chirp multiplies the sample by
``exp(j * 2 * pi * phase / 2^40)``.

Output packet
=============

.. list-table:: Output header
   :header-rows: 1

   * - Bits
     - Field
   * - [127:120]
     - type, 8'h81
   * - [111:96]
     - length, 4097 (samples and trailer)
   * - [95:80]
     - frame number from the frame header
   * - [71:64]
     - block exponent ``E``, signed: ``output * 2^E`` is the propagated field in input sample
       units
   * - [31:16]
     - eyebox pitch code of the frame's configuration
   * - [15:0]
     - SLM pitch code of the frame's configuration

The header is followed by 4096 sample beats in raster order and a trailer. Unlisted bits are 0.

.. list-table:: Output trailer
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - status: 2'b01 complete, 2'b10 aborted
   * - [2]
     - row bound exceeded
   * - [11:8], [15:12], [19:16], [23:20]
     - store shift of passes 1, 2, 3 and 4
   * - [28:24]
     - drain shift, signed (-1 to 14)
   * - [63:48], [79:64], [95:80], [111:96]
     - cycles of passes 1, 2, 3 and 4, from the pass's first read to the next first read
       (the drain's for pass 4), saturating at 65,535

Unlisted trailer bits are 0. An aborted trailer has every field except the status at 0.

Configuration registers
=======================

The configuration is held in four register sets of the same fields (three chirps of five
40-bit fields, two 16-bit pitch codes), plus the frame number and row bound of each frame. None
of them is reset.

.. list-table::
   :header-rows: 1

   * - Set
     - Written
     - Serves
   * - receive buffer
     - by each beat of a configuration packet
     - nothing; discarded by any reset
   * - staging
     - from the receive buffer in one cycle at the packet's last beat
     - the next frame
   * - frame
     - from staging when pass 1 of a frame starts
     - input and middle chirps of passes 1 to 4
   * - drain
     - from the frame set when the frame's drain starts
     - output chirp, output header

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - a configuration packet and a frame
     - The input stream's order decides. A configuration packet sent before a frame's header
       applies to that frame and later ones. One sent after a frame's header applies from the
       next frame on, whatever the timing, because it waits in the input FIFO behind the
       frame's samples or reaches staging after that frame's pass 1 has started.
   * - two configuration packets before one frame
     - The later one wins, field by field in full.
   * - a frame header outside the admission window
     - It waits at the port with ``in_ready`` low. Configuration packets behind it wait too.
   * - the drain and pass 1 of the next frame on one row
     - Pass 1 starts row ``r`` only after the drain has started row ``r``, and writes it at
       least L cycles later, after the drain has read it. The kept slots of a pass 1 pair write
       hold row ``r+64`` of the previous frame, which the drain reads later from the same word.
   * - a pair write and a pass or drain read in one bank
     - The read wins. The pair waits in its queue until its bank is free for two cycles. The
       order of two pair writes is their arrival order.
   * - a core reset and an input transfer
     - ``in_ready`` falls on the ``stream_clk`` edge at which the synchronized reset is seen,
       and the beat count stops on the same edge. After the reset the rest of the packet in
       progress is accepted and discarded, and the next packet is taken at its header.
   * - a core reset and an output transfer
     - ``out_valid`` falls on that edge. After the reset an output packet whose header has left
       is completed with zero sample beats and an aborted trailer. A packet whose header had not
       left is dropped, and frames in flight are lost.
   * - a stream reset and any transfer
     - Both ports close at once (asynchronously, with the user's own reset). After the reset
       both streams start at a packet boundary, and the frame in flight is lost.
   * - a reset during a configuration packet
     - The receive buffer is discarded and staging keeps the last complete configuration.
   * - a transfer in the first cycle after a reset ends
     - ``in_ready`` is low during the reset and rises once the stream logic and the input
       FIFO are out of reset. A beat held valid through the reset is accepted after that, at
       the first edge where ``in_ready`` is high.

Flags
=====

``flag_done`` pulses for one ``core_clk`` cycle when the trailer of a complete output packet is
written to the output FIFO. The packet leaves the port after the FIFO's crossing, so the pulse
comes before the sink sees the trailer. ``flag_error`` pulses for one ``core_clk`` cycle for each
unknown packet header that reaches the parser. Two ``flag_error`` pulses are at least three
``core_clk`` cycles apart. Both come from registers.
