===============
First placement
===============

Run: ``make place FLOW_VARIANT=c864060`` at commit ``c864060`` (4 threads, 34 minutes), the
whole RTL at FFT_WIDTH 18 with scan flops, clock gates, 5% derates and the locked
uncertainties, timed with ideal clocks at the slow corner. The picture is ``place.png`` (made by
``flow/layout_picture.py``): banks in grey, the FFT orange, the pre-FFT chirp pink, the output
chirp purple, the line sums brown, the bank hub blue, the parser yellow, the sequencer red.

The outline script sized the core from the synthesized area: cells 13,292 um\ :sup:`2` and
macros 23,642 um\ :sup:`2` at 53.0%, a core of 324.5 x 214.9 um in a 328.86 x 219.24 um die.
The banks sit in the two planned rows of facing pairs with 16.2 um channels, the north row
flipped, the delay line and input FIFO west and the output FIFO in the southeast. The floorplan
check (``flow/check_floorplan.py``) passed every item on the placed database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Utilization
   * - global placement
     - +37.8
     - 0
     - -16.2
     - 54.7%
   * - after repair
     - +37.8
     - 0
     - -16.2
     - 54.7%
   * - detailed placement
     - +34.7
     - 0
     - -16.5
     - 54.7%

The worst setup path runs from the sequencer's set-up counter through the pass-start strobe
(fanout 102, buffered by a BUFx24) into the 40-bit line accumulator of ``u_chirp_pre``::

    Startpoint: u_seq/setup_count[1]$_SDFFE_PP0P_
    Endpoint: u_chirp_pre/line_incr[36]$_DFF_P_
       3   15.79  134.49   70.24  220.99 ^ u_seq/_2747_/Y (NOR2x2_ASAP7_75t_R)
     102   93.95   74.85   66.62  306.59 ^ u_chirp_pre/place9087/Y (BUFx24_ASAP7_75t_L)
    worst slack max 34.68

A registered copy of the strobe inside ``chirp_gen`` would take the fanout out of the
accumulator loop, and is the first RTL change to make if the clock tree costs more than this
slack. Hold misses of up to 16.5 ps sit at the FIFO macro inputs and are left to hold repair
after the clock tree.

The placed design is within the target of 5% of the period (setup WNS of -50 ps or better).
Not run: the clock tree, routing and extraction, so every figure here rests on ideal clocks
and estimated wires, and on the macros' typical-only timing views.
