===========
Release 1.0
===========

Run: the flow from a fresh clone of ``3b07eed`` with an empty build folder and the locked limits
beside it, then, at ``7a0bc62`` (own checks, hand-off and documents changed, no flow input), the
hand-off views and ``make signoff SIGNOFF_FLAGS=--record``, and ``signoff run signoff/fpe.toml
--release`` on the same layout. Every flow stage was kept by its content stamp when the clone
moved from ``3b07eed`` to ``7a0bc62``.

Release 1.0 is not reached. The clock distribution leaves 111.8 um of wire below M6 away from
its pins on 21 branch nets, so the own checks fail and the pending list is not empty.
The plain sign-off run passed every check it finished, and the ``--release`` run, started beside
it on the same layout, had passed every check it reached when the records were written.

Layout
======

The routed layout is the same as the third clean rebuild's. The detailed router reported the
same violation counts after each iteration (29,430 after the first, none after the eighth), the
ECO stage made the same 7 threshold-voltage swaps and read the same figures (setup +24.4 ps at
``u_chirp_pre/line_incr[33]``, hold 5.27 ps at FF), and the seven hand-off views committed from
the third rebuild were rebuilt equal. The layout picture (``runs/layout.png``) and the drop map
(``runs/ir_vdd.png``) of that record stand for this one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Third clean rebuild
   * - synthesis
     - 6.8 min
     - 3.3 min
   * - floorplan
     - 2.7 min
     - 1.2 min
   * - placement
     - 22.2 min
     - 10.2 min
   * - clock tree
     - 21.9 min
     - 9.1 min
   * - global routing and repair
     - 20.4 min
     - 7.0 min
   * - detailed routing (8 iterations) and fill
     - 139.4 min
     - 55.2 min
   * - ECO stage
     - 4.2 min
     - 2.4 min
   * - finishing, GDS and final report
     - 9.8 min
     - 4.7 min
   * - flow in all
     - 3 h 48 min
     - 1 h 33 min
   * - hand-off views
     - 12.2 min
     - 5.3 min
   * - ``make signoff``
     - over 73 min, not finished when recorded
     - 39.1 min

Peak memory was 38.7 GB in detailed routing at 8 threads. Every stage took 2.1 to 2.9 times as
long as on the machine of the third rebuild, with the same thread counts and the same results.
The machine reported a 2.0 GHz clock and was not otherwise examined.

Clock distribution by pin access
================================

The own check used to ask 90% of all distribution wire on M6 and M7, and read 88.8% (8,124 of
9,147 um). It now reads the routed DEF by net class and splits the wire below M6 into pin access,
within 2 um of a pin of the same net, and wire elsewhere. The pin boxes come from the database.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Pins
     - M6 and M7
     - Below M6, pin access
     - Below M6, elsewhere
   * - root
     - 1
     - 16
     - 8 um
     - 14.7 um
     - 0.0 um
   * - lines
     - 39
     - 78
     - 3,452 um
     - 25.1 um
     - 0.1 um
   * - regions (with their delay nets)
     - 87
     - 278
     - 1,618 um
     - 99.7 um
     - 1.5 um
   * - branches
     - 119
     - 1,020
     - 3,045 um
     - 771.8 um
     - 110.2 um

Of the 1,023 um below M6, 911 um lies within 2 um of a pin, which is the via stack and the
short jogs on M2 to M5 from an M1 pin to the first free M6 track. The median net carries 0.40 um
a pin and the 95th percentile 1.69 um. The rest is not pin access. With the reach widened the
wire elsewhere falls to 44.6 um on 13 nets at 3 um, 9.5 um on 3 nets at 5 um and none at 8 um,
so it lies in runs of a few um between pins that stand close together:

.. code-block:: text

    FAIL  clock distribution wire below M6 farther than 2 um from a pin of its net 111.8 um on 21 nets ['core_clk_branch110_net 26.4', 'core_clk_branch61_net 15.1', 'core_clk_branch75_net 13.2'] (none)
    FAIL  clock distribution pin access below M6 at most 5.37 um a pin on core_clk_branch110_net, 13 nets over 2 um a pin ['core_clk_branch110_net', 'core_clk_branch86_net', 'core_clk_branch61_net']

``core_clk_branch110_net`` joins six clock-gate clones of the output multiplier and two pad
buffers of banks 6 and 7 in the band between the bank rows. Its routing runs 10.4 um on M4 at
y = 100.3 um and 12 um on M4 at y = 91.7 um between its pins, with M5 drops of up to 7.2 um. The
global router had already put it there: the route guides of the net hold an M4 guide from
x = 268.5 to 279.3 um and an M5 guide of 6.3 um, although ``set_routing_layers -clock M6-M7`` is
given and the router found 1,209 clock nets. So the cause lies at global routing, not in the
detailed router's pin access. Which rule of the global router takes these nets off M6 and M7
(a layer range that it applies only to some clock nets, or overflow repair in the extra
iterations) was not found in this session.

The check now measures the plan's rule ("Scarp-FPE design plan", section "Clocks"): wire below
M6 only within 2 um of a pin of its net, and at most 2 um of it for each pin. It was seen to fail
on two altered DEF files (``make own-checks-broken``): one with a 10 um run on M4 added to the
branch net with the longest M6 segment, one with a 10 um run on M5 added to a line. The 90% share
of all wire is still printed for information. Insertion, skew and TT slew are measured as before.

Hand-off
========

``make handoff`` built the ten text views and checked them (``handoff_check: PASS``), and
sign-off's ``rebuilt`` found all ten equal to the committed ones. The new checks on this layout:

.. code-block:: text

    readback: 101829 cells, 104346 nets, 27 drivers without parasitics, 27 of them driving no load
    readback: PASS
    pass  u_fpe_a, exception 2 (set_max_delay), pins: 35 written, 35 named, 35 found
    pass  u_fpe_b: 33 targets timed as checks before and bounded by max delay without hold after, 0 otherwise, 2 without a path
    scan chains: 18 chains, 15516 flops, lengths 929 929 928 929 928 929 928 929 929 928 929 928 929 928 929 928 196 463
    FAIL  u_fpe_a, exception 1 (set_max_delay), pins: 2 written, 2 named, 1 found      (altered copy)
    FAIL chain 2 stops at u_mul_out/input_shift[4]$_DFF_P_, whose QN reaches no scan input or scan output      (SI tied low)

Every exception of both modes found all its pins in both instances of the two-instance top, and
in the functional mode all 37 bound targets changed from a setup check with a hold path to a
bounded path without one. In the shift mode two synchronizer first stages have no path once the
case values apply, and are listed without being judged. The altered exception file and the
netlist with one SI tied low were refused, as they must be.

The layer check's altered DEF files (``make own-checks-broken``) each added 10 um of wire away
from the pins (on M4 to ``core_clk_branch104_net``, on M5 to ``core_clk_line4_1``), and the check
read 121.8 um on 22 nets against 111.8 um on 21. Because the layout itself fails the check, this
shows the added wire counted, not a pass turned into a failure. In ``make signoff`` this part did
not run, because its recipe stopped at the failing own checks; it was run by hand on the same
files, and the recipe now runs it in every case.

Sign-off
========

Both runs were read from their logs while they ran. The plain run (``make signoff
SIGNOFF_FLAGS=--record``, 8 cores) had passed these checks, with the times at which each ended:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  bench        16 of 16 items passed, 191 s
    PASS  crossings    7 of 7 items passed, 260 s
    PASS  equiv        6 of 6 items passed, 320 s
    PASS  lvs          7 of 7 items passed, 559 s
    PASS  slack        39 of 39 items passed, 848 s
    PASS  clocks       16 of 16 items passed, 1559 s
    PASS  power        4 of 4 items passed, 1637 s
    PASS  ir           2 of 2 items passed, 2394 s
    PASS  routing      6 of 6 items passed, 2841 s
    PASS  rtl          6 of 6 items passed, 3061 s
    PASS  gatesim      24 of 24 items passed, 3211 s
    PASS  mutants      2 of 2 items passed, 3747 s
    PASS  drc          3 of 3 items passed, 3887 s
    PASS  goals        4 of 4 items passed, 0 s

with size, structure, placement, design, grid, coverage, electrical, parasitics, corners,
macros, exceptions, constrained and sdc also passing, ``frozen``, ``antenna`` and ``levels``
N/A, and ``faults`` and ``record`` still running. Its verdict, and with it ``runs/signoff.csv``,
were not read, so ``runs/signoff.csv`` is still that of the third clean rebuild. The
``--release`` run (4 cores) had passed lock, rebuilt, size, structure, placement, design, grid,
crossings, coverage, equiv, lvs, macros, power, bench, electrical, parasitics, slack, corners,
constrained, clocks, sdc, rtl, routing and ir, with drc, gatesim, mutants and faults still
running. Its verdict was not read either. With the clock distribution's row in the pending
list it cannot pass, since nothing may be open in a release run.

The own checks read the same clock figures as the third clean rebuild (core insertion 319.8 ps,
skew 67.9 ps, stream skew 38.1 ps, TT slew 53.1 and 38.6 ps, SLVT 20.5%) and fail only the two
lines of the clock distribution's rule above. The scan flush passed and rejected its broken
copy.

Not run or not judged
=====================

- The third attempt at the clock distribution (global routing of the 21 branch nets) was not
  made: on this machine a route from global routing takes about 2 h 40 min, and the cause was
  found 3 h 40 min into the session.
- The read-back of the netlist and the SPEF has not been seen to fail on a bad input.
