====
Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
     - Record
   * - ``place_rtl16``
     - before ``fd03cf5``, FFT_WIDTH 16
     - detailed placement
     - +67.2
     - 0
     - -17.7
     - not routed
     - not routed
     - 14,117
     - "First synthesis"
   * - ``place_rtl18``
     - before ``fd03cf5``, FFT_WIDTH 18
     - detailed placement
     - +28.3
     - 0
     - -16.1
     - not routed
     - not routed
     - 14,546
     - "First synthesis"
   * - ``c864060``
     - ``c864060``
     - detailed placement
     - +34.7
     - 0
     - -16.5
     - not routed
     - not routed
     - 14,532
     - "First placement"
   * - ``c864060`` clock tree trial
     - ``c864060``
     - clock tree, stopped in hold repair
     - +2.1
     - not reported
     - -77.7
     - not routed
     - not routed
     - +2.9% over placement
     - "Stock clock tree trial"
   * - ``base`` clock tree, first stage run
     - ``aab6263``, chains in stripe order, 20 ps hold margin
     - clock tree
     - -52.5
     - -1,002
     - -28.3
     - not routed
     - not routed
     - 16,398 hold cells
     - "Planned clock tree and scan chains"
   * - ``base`` first full pass
     - ``8d53e50`` flow on the ``c864060`` placement
     - GDS, whole sign-off
     - +22.9 (sign-off, SS)
     - 0
     - +0.9 (sign-off, FF)
     - 0
     - 0 after detailed routing
     - 14,704
     - "First full pass"
   * - ``base`` clean rebuild
     - ``ba79d41`` (``make signoff`` from an empty build folder)
     - GDS, whole sign-off
     - +28.4 (sign-off, SS)
     - 0
     - -1.8 (sign-off, FF)
     - 0
     - 0 after detailed routing; 69 width markers in sign-off's DRC
     - 14,638
     - "Clean rebuild"
   * - ``base`` second clean rebuild
     - ``80f4f4f`` to ``1bf33f2`` (ECO stage at ``434b60a``)
     - GDS, whole sign-off (verdict not read)
     - +24.4 (ECO stage's reading, SS)
     - 0
     - +1.8 (sign-off, FF)
     - 0
     - 0 after detailed routing
     - 14,642
     - "Second clean rebuild"
   * - ``base`` third clean rebuild
     - ``6c2a20a`` (``make signoff`` from an empty build folder)
     - GDS, whole sign-off: ``SIGNOFF PASS``
     - +24.4 (sign-off, SS)
     - 0
     - +4.7 (sign-off, FF)
     - 0
     - 0 after detailed routing; 0 judged markers in sign-off's DRC
     - 14,642
     - "Third clean rebuild"
   * - ``base`` release 1.0, first attempt
     - ``3b07eed`` (flow), ``7a0bc62`` (``make signoff`` and ``--release``)
     - GDS, whole sign-off (verdicts not read; every finished check passed)
     - +24.4 (ECO stage's reading, SS)
     - 0
     - +5.27 (ECO stage's reading, FF)
     - 0
     - 0 after detailed routing; ``drc`` passes
     - 14,642
     - "Release 1.0"
   * - ``base`` release 1.0 run
     - ``9b0aee1`` (flow from global routing), ``e95ab67`` (``make signoff`` and ``--release``)
     - GDS, whole sign-off: ``SIGNOFF PASS``; own checks fail the clock distribution's pin-access rule by 7.5 um
     - +24.3 (sign-off, SS)
     - 0
     - +5.2 (sign-off, FF)
     - 0
     - 0 after detailed routing; 0 judged markers in sign-off's DRC
     - 14,642
     - "Release 1.0"
   * - ``base`` frozen outline
     - ``e2f7dc7`` (flow from an empty build folder), ``72d8634`` (``make signoff``)
     - GDS, whole sign-off: ``SIGNOFF PASS``; own checks fail core skew (91.9 ps) and the clock distribution's pin-access rule (13.3 um)
     - +25.9 (sign-off, SS)
     - 0
     - +4.9 (sign-off, FF)
     - 0
     - 0 after detailed routing; 0 judged markers in sign-off's DRC
     - 14,652
     - "Frozen outline"
   * - ``base`` clock repairs
     - ``936e6dd`` (clock tree), ``93905c9`` (global routing), from the frozen outline's placement
     - global routing; no distribution guide along a strap-closed row or column
     - +0.8 (global-route stage's estimate after its repair, SS)
     - 0
     - 157 hold buffers for a 10 ps margin at the stage's estimate
     - 0
     - not routed
     - not read
     - "Clock repairs at global routing"
   * - ``base`` clock repairs routed
     - ``525f87f`` (route, ECO stage failed in its routing), ``84225e7`` (ECO stage, finish), ``3a9f326`` (``make signoff``)
     - GDS, whole sign-off: ``electrical`` fails on slew at one net (327.1 ps at SS against 320); own checks meet core skew (61.0 ps) and miss the distribution rule (13.1 um on 11 nets)
     - +7.2 (sign-off, SS)
     - 0
     - +3.1 (sign-off, FF, from ``scan_in[1]``)
     - 0
     - 0 after detailed routing
     - 14,655 (own check)
     - "Clock repairs routed"
   * - ``base`` slew margin at global routing
     - ``1e34e29`` (``make flow`` from an empty build folder), ``e5f6f63`` (views, ``make signoff SIGNOFF_FLAGS=--record``)
     - GDS, whole sign-off: ``SIGNOFF PASS`` (worst slew 259.3 ps at SS); own checks meet core skew (59.4 ps) and miss the distribution rule (10.5 um on 12 nets)
     - +13.7 (sign-off, SS)
     - 0
     - +3.9 (sign-off, FF, from ``scan_in[1]``)
     - 0
     - 0 after detailed routing
     - 14,696 (sign-off)
     - "Slew margin at global routing"

Timing is at the slow corner (hold of the first full pass at FF), with ideal clocks up to
detailed placement and sign-off's extraction for the first full pass. Model and test runs that decided something are
recorded in "FFT width from the bit-true model", "Pair write queue and the bank map" and "Mutants and their tests".
