=========
ECO stage
=========

The ECO stage (``make eco``: ``flow/eco_extract.tcl``, then ``flow/eco.tcl``) repairs hold on
the routed database, with the stage's own extraction of the routed wires and the constraints
read again on the extracted clock tree. Its target is 5 ps of hold slack at FF, the allowance for
the top's flat timing that "Scarp-FPE design plan" keeps (section "Clocks").

History
=======

- First full pass: the stage put delay cells in front of the missing endpoints and crashed in
  its incremental detailed routing; a later trial was still in pin access after 20 minutes at
  44 GB.
- A detailed routing that stops on a pin without an access point (DRT-1231) now releases the
  nets of the pins that the error names and runs again, up to three times. If the stage still
  fails, or is stopped, the routed database goes on unrepaired and ``eco_failed.txt`` says so
  (``flow.mk``), which the own checks report as a failure, so that sign-off still judges the
  layout.
- Clean rebuild (``ba79d41``): the stage found 3 endpoints at -3.6 ps and put in 3 delay cells.
  Its incremental detailed routing loaded the whole routed design (4.7 million V1 and 2.3 million
  M1 shapes in the region query), held 44 GB at 8 threads, and was stopped after 15 minutes in
  its first pass. The layout went on unrepaired, and sign-off read -1.8 ps of hold at FF.

Threshold-voltage swaps (``43a5002``)
=====================================

The stage now repairs first without routing. For every endpoint under 5 ps it walks the data path
from the endpoint back to the launching register (the path lists its pins from the endpoint
back; the clock network behind the register is left alone) and moves each cell one step to a
slower threshold voltage, SLVT to LVT to RVT. The flavours of an ASAP7 cell share their layout
apart from the implant layers (``SDFHx1`` and ``AO222x2`` compared in the kit's LEF), so the
wires stay as they are. A swap stands only if the endpoint's hold slack grows, the setup slack
through the cell stays at 10 ps or more, and the worst setup slack of the design stays at 10 ps
or at its value before the stage, whichever is less. Delay cells and incremental routing remain
for endpoints that still miss 0 ps.

Three faults were found on the way, on a copy of the clean rebuild's routed database with the
stage's SPEF (``build`` folder outside the project):

- ``sta::worst_slack_cmd max`` kept -1366 ps after a cell was swapped and swapped back, while
  every path group's worst path was met (``report_checks``: +28.44 ps). The stage now takes the
  worst slack from the path search.
- Pin properties and ``find_timing_paths -slack_max`` use the library's time unit (ps here):
  a target of 5e-12 found only the endpoints below 0 ps. Both now convert explicitly.
- The first version walked the path's pins in the wrong order and swapped the clock network
  (28 clock buffers to RVT); the setup guard, reading the stale worst slack, did not stop it.

On that copy the stage then made 30 swaps, took every endpoint under 5 ps to 5 ps or more but
one (a ``scan_in`` port path, 2.8 ps), and left setup at +28.4 ps, with nothing to route.

Extraction and the written database (``434b60a``)
=================================================

On the second clean rebuild the stage read hold +0.28 ps and setup +24.4 ps, made 32 swaps
(25 endpoints, all at 4.8 ps or more afterwards), and wrote the database through::

    eco: setup 24.4 ps at u_chirp_pre/line_incr[33]$_DFF_P_/D, hold 0.28 ps at u_fft/u_delay/u_macro/wdata_in[18]
    eco: 32 threshold-voltage swaps
    eco: setup 24.4 ps at u_chirp_pre/line_incr[33]$_DFF_P_/D, hold 4.84 ps at u_parser/drain_line[40]$_DFFE_PP_/SI
    eco: nothing to route

Sign-off's ``lvs`` then failed one item: 16 wires of the database were missing from the GDS,
each a short M2 stub at a register pin. The database had been written from the session that
extracted it, and extraction rewrites every wire into ordered paths. A write of the routed
database before and after ``extract_parasitics`` shows it::

    before:   NEW M2 ( 50730 60903 ) ( 50733 * 0 )
    after:    + ROUTED M1 ( 50391 60975 ) VIA12 ( 50589 * ) VIA23 ( * 60903 ) VIA23 ( 50730 * )
             ( 50733 * 0 ) ;

(net ``u_chirp_out/_08290_``; 790 points of the form ``( * * 0 )`` after it, none before). The
GDS writer drops the 3 nm stub with zero extension at the end of the ordered path. The
extraction now runs in a session of its own (``flow/eco_extract.tcl``), the stage reads its SPEF
into a fresh copy of the routed database, and the repaired layout is extracted only after it is
written. The rebuild at ``434b60a`` then passed ``lvs`` (run record "Second clean rebuild").

Parasitics for each corner (``79b3ef8``)
========================================

On the second clean rebuild the stage's own reading after its swaps was 4.84 ps of hold, while
sign-off read +1.8 ps at FF, at ``u_out_fifo.write_gray_q[1]`` from
``u_out_fifo.u_read_gray_sync.q[0]``, an endpoint that the stage had not seen under 5 ps. The
stage had read its SPEF once, without a corner, into a session with the slow and the fast
corner. On a two-register path with hand-written parasitics (``runs/spef_corners``, ``sh
run.sh``), such a read gives the fast corner other delays than a session with the fast corner
alone, as sign-off times each corner; a read for each corner by name gives the same:

.. list-table::
   :header-rows: 1

   * - Session, fast corner's hold check at r2/D
     - Required
     - Arrival
     - Slack
   * - slow and fast, ``read_spef`` once
     - 8.75 ps
     - 43.34 ps
     - 34.59 ps
   * - slow and fast, ``read_spef -corner`` for each
     - 8.65 ps
     - 45.30 ps
     - 36.65 ps
   * - fast alone
     - 8.65 ps
     - 45.30 ps
     - 36.65 ps

The stage now reads its parasitics for each corner of the flow by name, before and after the
repair. On the third clean rebuild, whose routed database is the same as the second's (the same
first reading of setup), it read::

    eco: setup 24.4 ps at u_chirp_pre/line_incr[33]$_DFF_P_/D, hold 1.80 ps at u_out_fifo.write_gray_q[1]$_SDFF_PP0_/SI
    eco: u_out_fifo.write_gray_q[1]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold 4.0 ps, setup through it 851.4 ps, worst setup 24.4 ps
    eco: u_out_fifo.u_read_gray_sync.q[0]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold 16.0 ps, setup through it 295.7 ps, worst setup 24.4 ps
    eco: 7 threshold-voltage swaps
    eco: setup 24.4 ps at u_chirp_pre/line_incr[33]$_DFF_P_/D, hold 5.27 ps at u_chirp_out/g_cordic[8].u_stage.x_out[5]$_DFF_P_/SI
    eco: nothing to route

Its first reading now equals sign-off's hold at FF on the second rebuild, to the endpoint. Seven
swaps (six flip-flops and one buffer, on five endpoints) take every endpoint to 5 ps or more,
where the single read had made 32. Sign-off's reading of the result is in run record "Third
clean rebuild".

What the stage has not shown
============================

Since the swaps have sufficed on both rebuilds, the stage's second branch (delay cells and
incremental detailed routing) does not run in the flow. A trial on a copy of the third clean
rebuild's routed database, with the delay-cell target raised from 0 to 6 ps in a scratch copy of
``flow/eco.tcl`` (not committed), ran the branch through unattended: after the 7 swaps it put 9
delay cells in front of 9 endpoints under 6 ps, routed 18 nets again without a DRT-1231 stop,
and read hold 6.09 ps and setup 24.1 ps afterwards, with no failure note. The stage took 43 min
and peaked at 41.4 GB at 8 threads. The trial's layout was not taken through sign-off's DRC or
LVS.

Memory of detailed routing
==========================

Detailed routing peaked at 38.0 GB on the second clean rebuild and 38.6 GB on the third, at 8
threads. Its memory rises through the first iteration, from about 3.5 GB after pin access to
about 34 GB, and stays there, so the routed design itself is held, not a leak. To test whether
the allocator's per-thread arenas hold the memory, the first iteration of the first full pass's
global-routing database was run again with ``MALLOC_ARENA_MAX=2``: after a tenth of the
iteration it held 16.5 GB against 17.5 GB without the setting, and pin access took about three
times as long, so the arenas are not the cause. The incremental route of the ECO stage holds the
same amount, because it loads every routed wire. Routing and the ECO stage therefore never run
beside sign-off or another routing job: ``make signoff`` runs them one after the other, and the
sign-off parts side by side only after the flow has finished.

Clock distribution nets routed again (trial, release 1.0)
=========================================================

The own checks hold the clock distribution to M6 and M7 apart from pin access ("Scarp-FPE design
plan", section "Clocks"). On the release layout (run record "Release 1.0") the detailed router
left 7.5 um below M6 away from pins on 10 nets, although the global route guides hold none. The
stage was given a step for this (``5d20a93``, ``3210c9e``, ``c56b1ca``): ``flow/eco_clock_nets.py``
lists the distribution nets with wire below M6 farther than 2 um from a pin of their own net, by
the own checks' measure (``flow/clock_layers.py``), on the routed database before the stage and
again on its result; the stage destroys those nets' wires after any incremental global route,
so that their guides stay those of the global route stage, and runs detailed routing. On the
release layout the list is the 10 nets of the own checks (7.5 um), in 12 s.

Three runs on the release clone's routed database, at 8 threads:

- A session outside the flow (the routed database, the 10 nets' wires destroyed): pin access
  took 9 min 39 s, and the first iteration of detailed routing then walked every worker of the
  die at the pace of the full route's first iteration (40% after 16.6 min, 34 GB). It was
  stopped there, since the flow's stage ran the same work.
- The stage at ``5d20a93`` stopped with DRT-1231 (``Pin u_fft/u_line2/g_entry\[13\].im_q\[9\]$_DFF_P_/D
  does not have access point``, a pin of a net that was not touched) after 93 min in all. Its
  retry released nothing, since the error that ``catch`` returns carries only the message ID,
  and the stage passed on the routed database without its 7 swaps, with the failure note.
  The stage now reads the pin from the router's log (``utl::teeStringBegin``), under the
  database's own name with escaped brackets, and writes the database with the swaps alone
  before any routing, which the flow passes on if the routing fails.
- The stage at ``c56b1ca``: the first iteration read 150 violations (39.5 min), the second 131
  (38.8 min, 39.3 GB at its peak), and the third stopped on the same DRT-1231. The net of that pin
  was released and routing ran again: pin access 9.6 min, and its first iteration had risen to
  240 violations at 60% after about 30 min. The run was stopped as not converging.

So routing ten nets again on the routed database costs a whole-die iteration of about 39 min
and 39 GB each time, and the router did not settle them: where the violations lay was not read
(the DRC report is written only at the end). The step is switched off in ``flow/eco.tcl``
(``route_clock_nets`` 0, ``36590f9``): the stage still lists the nets and otherwise does what it
did for the layout of record. The DRT-1231 retry and the fallback with the swaps stay, and
serve the delay-cell branch as well; neither has yet completed in a run.

With the step off, the stage at ``36590f9`` ran again on the release clone's routed database in
5.4 min: the same 7 swaps, setup +24.3 ps and hold 5.39 ps at FF by its own reading, the 10 nets
listed (7.5 um), nothing to route and no failure note, as for the layout of record. Finishing and
sign-off were not run again on it.

Clock distribution nets routed again, one iteration at a time (release 1.0)
===========================================================================

The whole-die iterations above come from the router's own schedule, whose first iteration rips
up and routes again every net in each window. The router's single-step interface
(``detailed_route -single_step_dr``, then ``drt::step_dr`` for each iteration and
``drt::step_end``) lets the stage choose each iteration's rip-up mode and whether it keeps to
the guides. The modes were first tried on the flow's small example design, routed, with the
wires of three nets destroyed (OpenROAD 26Q2, 4 threads, outside the project's flow):

.. list-table::
   :header-rows: 1

   * - First iteration's rip-up mode
     - Nets changed of 441
     - Left
   * - 3
     - the 3 destroyed, and the design's 2 clock nets, which changed in every mode
     - 4 violations; one iteration in mode 0 cleared them (3 more nets changed)
   * - 0
     - the same 5
     - the 3 nets unrouted
   * - 1 (the router's own first iteration)
     - 244
     - 69 violations

So mode 3 routes only the nets without a complete route, and mode 0 rips up only the nets at a
violation. The stage now runs one iteration in mode 3 and then up to six in mode 0 (window
offsets -2, -5, -1, -3, -4, -6), all keeping to the guides, and fails to its fallback if any
violation is left (``3b3f884``). The same procedure serves the delay-cell branch and the
antenna repair's route.

On the release clone's routed database at 8 threads:

- A session outside the flow with the 10 nets' wires destroyed: pin access 9.6 min, the
  incremental iteration 38.5 min with 150 violations at its end (the same count as the first
  iteration of the router's own schedule above), and the first repair iteration at 98 after
  30% when it was stopped so that the stage itself could run.
- ``make flow`` at ``3b3f884`` (the content stamps kept synthesis to detailed routing): the ECO
  stage took 94.8 min, peak 40.2 GB. After the 7 swaps (as before), the incremental iteration
  read 150 violations (38.1 min), the first repair iteration 3 and the second none. The stage
  read setup +23.8 ps at ``u_chirp_out/line_incr[39]`` and hold 5.05 ps at FF at
  ``u_bank_array/g_bank[3].u_bank/u_macro/addr_in[3]`` after routing (24.3 and 5.39 ps before
  it). Finishing took 8.1 min.

The list after the stage (``5_4_eco_clock_nets_after.txt``) reads 2.3 um on 4 nets, from 7.5 um
on 10: ``core_clk_branch6_net`` 0.91 um and ``core_clk_branch86_net`` 0.46 um as before, and
``core_clk_line8_1`` 0.57 um and ``core_clk_line13_0`` 0.32 um (0.13 um before) from the repair
iterations. The first two keep their detours although they were routed again on their guides:
their guides run along an M6 row (``core_clk_branch6_net``, 5.7 um at y = 72.96 to 73.53 um)
or an M7 column (``core_clk_branch86_net``, x = 176.70 to 177.27 um) that a pair of supply
straps covers all but one or two tracks of, and the router takes M4 or M3 beneath instead (run
record "Release 1.0"). The DRT-1231 retry and the delay-cell branch were not needed in this
run.
