=========
ECO stage
=========

The ECO stage (``flow/eco.tcl``, ``make eco``) extracts the routed layout, reads the constraints
again on the extracted clock tree, puts delay cells in front of every hold endpoint below 0 ps,
and routes the touched nets again incrementally. On the first full pass it crashed in its
incremental detailed routing, and a later trial was still in pin access after 20 minutes at
44 GB.

Changes
=======

- A detailed routing that stops on a pin without an access point (DRT-1231) releases the nets of
  the pins that the error names and runs again, up to three times.
- If the stage still fails, or is stopped, the routed database goes on unrepaired and
  ``eco_failed.txt`` says so (``flow.mk``), which the own checks report as a failure, so that
  sign-off still judges the layout.
- When it finds nothing to repair it writes the routed database through without routing.

Clean rebuild
=============

On the layout of the clean rebuild (commit ``ba79d41``) the stage read::

    eco: setup 28.4 ps, hold -3.6 ps
    eco: 3 hold endpoints under 0.0 ps, 3 delay cells
    eco: 6 nets routed again

Its incremental detailed routing then loaded the whole routed design (4.7 million V1 and 2.3
million M1 shapes in the region query) and held 44 GB at 8 threads. After 15 minutes it was still
in its first pass, and it was stopped to leave time for sign-off in the session. The fallback
worked as intended: the finishing stage took the routed database unrepaired, and the own checks
report the note. Sign-off's hold at FF is in run record "Clean rebuild". The stage has still not
been seen to complete its routing step on this design.

Memory of detailed routing
==========================

Detailed routing of the rebuild peaked at 38.0 GB at 8 threads (78.6 minutes). Its memory rises
through the first iteration, from 3.4 GB after pin access to about 34 GB, and stays there, so
the routed design itself is held, not a leak. To test whether the allocator's per-thread arenas
hold the memory, the first iteration of the first full pass's global-routing database was run
again with ``MALLOC_ARENA_MAX=2``: after a tenth of the iteration it held 16.5 GB against 17.5 GB
without the setting, and pin access took about three times as long, so the arenas are not the
cause. The incremental route of the ECO stage holds the same amount, because it loads every
routed wire. Routing and an ECO are therefore never run beside sign-off or another routing job:
``make signoff`` runs them one after the other, and the sign-off parts side by side only after
the flow has finished.

Next
====

Either the incremental route must start from a database in which only the touched nets are
released and the rest are held as fixed special wiring, with the new wiring spliced into the
routed DEF, or the hold margin of the flow must leave the extracted layout
with no endpoint below 0 ps, so that the stage has nothing to route.
