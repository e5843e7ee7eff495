=======================
Scarp-FPE design review
=======================

The plan was reviewed against the requirements for ordinary operation, limits with errors and
mode changes, and budgets, by working concrete cases through it. Each finding below holds a
failing case of the plan as it stood, the fix that the plan now carries, and the test or run
that covers it. Bench runs are named after their case (``tb/fpe_tb.sv``, cases in
``tests/cases``). Findings 11 to 13 came from a second reading of the plan and the requirements, and finding
14 from the schedule model of the bank accesses. Findings 15 to 22 came from a reading of the core
clock-tree plan ("Scarp-FPE design plan", section "Clocks") and its scripts against the budget,
before the tree's first detailed routing, on the trial of that tree on the placement of the
first full pass (run record "Clock tree from the corner").

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The drain ran in lockstep with pass 1 of the next frame, so a single frame or the last
       frame of a burst never came out, and a source slower than about 69,000 cycles a frame
       pushed the latency past 86,000 cycles.
     - high
     - The drain starts 16,584 cycles after pass 4 starts, on its own. Pass 1 line ``r`` of
       the next frame starts only after drain line ``r`` has started.
     - bench runs ``single`` and ``gap`` (100,000-cycle gap), output and latency checked
   * - 2
     - With an unstalled source the next frame filled the input FIFO about 50,000 cycles before
       its pass 1, so its latency from the first accepted beat was about 133,000 cycles.
     - high
     - Frame headers wait at the port until an admission window of 384 cycles before the
       frame's earliest pass 1, one frame per opening.
     - bench run ``workload``: ``latency_cycles`` of back-to-back frames, goal 86,000
   * - 3
     - One configuration set served two frames, so a configuration packet between frames
       changed the middle and output chirps of the frame still in flight.
     - high
     - Staging, frame and drain sets, copied at packet end, pass 1 start and drain start.
     - bench run ``config_change`` (every field changes between every two frames)
   * - 4
     - Fixed per-pass shifts left spread fields far below full scale (55 to 58 dB on a
       random-phase image, an amplitude image and a plane wave), and a full-scale input
       through the input chirp overflowed 16 bits.
     - high
     - Unscaled FFT, store shift of every pass from the largest line sum of magnitude
       estimates, drain normalized by pass 4's largest magnitude, every rotation input at most
       full scale.
     - SNR table of the bit-true model ("Scarp-FPE numerics"); bench runs ``workload`` and
       ``snr_corner``; ``snr_db`` goal
   * - 5
     - Packet bounds were known only by counting, so a core-only reset or a malformed packet
       misaligned the parser and the sink for good.
     - high
     - Headers carry their length. ``stream_rx`` and ``stream_tx`` count packets in the stream
       domain, discard the rest of a cut input packet and complete a cut output packet with
       zeros and an aborted trailer. Short frames are stated as undetectable.
     - bench runs ``reset_core_input``, ``reset_core_drain`` and ``packets`` (unknown type,
       configuration packet inside a frame)
   * - 6
     - A synchronous reset did not reach flops behind a closed clock gate, so stale pipeline data
       and queued pair writes survived a reset during a stall, and ``in_ready`` stayed high for
       up to three stream edges after a core reset.
     - high
     - Reset ORed into every clock-gate enable, a 20 ns minimum pulse, each reset carried into
       the other domain by its own synchronizer, ``in_ready`` and ``out_valid`` gated after the
       port registers.
     - bench runs ``reset_core_drain`` and ``reset_stream`` with ``in_valid`` high during a
       long output stall, and a transfer in the first cycle after each reset
   * - 7
     - The core clock from the southwest corner did not close 350 ps with RVT cells (353 to
       379 ps to sinks 380 to 430 um away), and gated flops arrived one gate delay after the
       ungated macro pins, against the 80 ps skew.
     - high
     - LVT tree and gates on an M7 trunk to a central root, north bank row flipped, output FIFO
       in the southeast, every sink within about 350 um, ungated branches padded by one gate
       delay, a budget of about 280 ps.
     - own insertion and skew report on the first clock tree, at SS (not yet run)
   * - 8
     - The pair write engine had no path for the 64 bits of the word that it must keep, and two
       32-bit reads per pair lost about 1,000 slots a pass and overflowed the queue.
     - medium
     - Merge beside each bank from the bank's own read data, written in the cycle after the
       read.
     - schedule model test at the final L and G; queue assertion in every bench run
   * - 9
     - Choosing the FFT width to reach a cell count could add logic that no requirement needs.
     - medium
     - No change to the rule: the width is the stated sizing parameter, never below what 60 dB
       with margin needs, and no other logic is added for size.
     - first synthesis cell count and model SNR at the chosen width, in the run record
   * - 10
     - The cell area estimate (10,000 um\ :sup:`2`) was about 40% high, so the band between
       the bank rows shrank to about 25 um and could not hold the 28 um delay-line macro
       upright.
     - medium
     - Estimate corrected to about 6,000 um\ :sup:`2`, FFT and delay line west of the rows, the
       band keeps only the hub.
     - first floorplan from the first synthesis; own floorplan check in CI
   * - 11
     - A core-only reset asserted asynchronously into the stream domain dropped ``in_ready`` at
       any point of a ``stream_clk`` cycle. The source could still sample it high while
       ``stream_rx`` did not count the beat, so the next header was discarded and samples were
       decoded as headers.
     - high
     - The core reset reaches the stream domain through a plain two-flop synchronizer, so the
       port closes and the beat count stops on the same ``stream_clk`` edge. FIFO pointers never
       move backwards, so the core logic can be reset at once.
     - bench runs ``reset_core_input`` and ``reset_core_drain`` (framing after the reset)
   * - 12
     - Pass 1 streams its input, so its fixed store shift had to suit a full-scale plane-wave
       row (7 bits). A one-pixel-wide vertical line at full scale was then stored at 256 and
       held 55.9 dB.
     - high
     - The frame header carries a bound of the largest row sum of magnitudes, which sets pass
       1's store shift. An understated bound saturates and is flagged in the trailer.
     - SNR table row for the sparse line; bench run ``snr_corner``
   * - 13
     - A reset during a configuration packet left staging half old and half new, and the next
       frame used it as complete.
     - high
     - The packet is collected in a receive buffer and copied to staging in one cycle at its
       last beat. A reset discards the buffer and leaves staging whole.
     - gap bench case ``reset_config`` (``make gaps``); the ``packets`` run resets before the
       parser takes a payload beat and does not reach this case
   * - 14
     - With bank ``a[3:0] ^ b[3:0]``, pairs ``4j`` to ``4j+3`` of a line share ``k[3:0]`` and so
       one bank, which takes a pair every two cycles, their arrival rate. A drain that waits two
       cycles before every line (a sink slightly slower than the drain) left seven pairs waiting
       when the next arrived, which fills the eight-entry queue, at every latency from 150 to
       190 (L = 162 among them). A next pass 1 that started 800 or more cycles behind a drain
       waiting one or two cycles never caught up with it and overflowed the queue, which loses
       pair writes.
     - high
     - Bank ``a[3:0] ^ b[3:0] ^ {a[5:4] ^ b[5:4], 2'b00}`` for reads and pair writes, address
       unchanged. The four pairs go to four banks, and at most three pairs wait at an arrival.
     - model test ``test_two_cycle_drain_waits_keep_the_queue_short`` and the drain wait tests
       beside it (waits of 1 to 40 cycles a line), the schedule sweep
       (``python3 model/schedule_sweep.py``) and the queue assertion in every bench run
   * - 15
     - Region delay buffers were counted from the step of the first one, which overstates each
       later buffer, so regions with many buffers ended up to 22 ps early. The search for each
       leaf's fastest size left the leaf before it at its largest size.
     - medium
     - The regions are timed again after the first insertion and topped up once, and each leaf
       goes back to its smallest allowed size after the search.
     - core skew in the own clock report of the clean rebuild
   * - 16
     - The leaf slew bound (65 ps at SS on M3's resistance) was read on the rising edge only, and
       a leaf that met it at no size kept its largest size without notice. On the trial, 4,785
       register clock pins stayed over 60 ps at SS, and the estimate from the global routes read
       86.3 ps, about 59 ps at TT.
     - medium
     - The bound is read on the worse edge and the leaves that miss it at every size are counted
       in the flow log.
     - typical-corner slew in the own checks and sign-off's ``clocks`` on the clean rebuild
   * - 17
     - Timing repair after the tree used the port budgets' reference pins picked before the
       balance, so the registers on port paths were timed against a mean that the balance then
       moved.
     - medium
     - The constraints are read again after the balance.
     - sign-off's ``clocks`` (registers on port paths within 5% of the period or 30 ps of the
       mean) and ``slack`` on the clean rebuild
   * - 18
     - The global-routing trials read the constraints after routing, so no net was a clock net
       there and the M6 and M7 range of the distribution was never exercised.
     - high
     - A trial with the flow's order and settings: clock nets known, M6 and M7 reserve 0.10,
       double width. It converged without overflow after the router dropped the rule of one
       branch net; M7 carried 1.24% of its tracks, so the leaf nets stayed on the signal layers.
     - the clean rebuild's global routing, and the rule and layer check of the own checks on its
       routed DEF
   * - 19
     - The region delay buffers were LVT in an SLVT trunk, so the balance of the regions moved
       with the corner.
     - medium
     - The delay buffers are SLVT.
     - insertion and skew at TT and FF in the own checks of the clean rebuild
   * - 20
     - The stream tree had 77.1 ps of skew at the tree estimate, and the own checks printed it
       without a limit.
     - medium
     - The own checks hold the stream skew to 80 ps as well.
     - own checks of the clean rebuild
   * - 21
     - The line to the output FIFO runs east inside the south bank row over banks 0 to 6, its
       repeaters stand 1.2 um from the pin edges of three banks, and repeaters that slid off
       macros left line segments of up to 135 um against the 110 um step.
     - low
     - Not changed. Wires over the banks are on M6 and M7, above the banks' obstructions.
     - pin access in detailed routing and the segment report of the own clock report on the
       clean rebuild
   * - 22
     - The insertion estimate at the clock tree was 334.8 ps on M5, over the 330 ps at which the
       plan lets detailed routing start.
     - high
     - The gate is taken on the estimate from the global routes, which reads the layers that
       the router chose (322.2 ps on the trial of finding 18). The M5 estimate at the tree is
       kept as a check of the structure.
     - core insertion in the own clock report of the clean rebuild
