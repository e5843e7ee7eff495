==============================
Line-sum ring and the rtl check
==============================

The rtl check of the first full pass found 184 of 15,703 registers whose next states differed
from the RTL, all in ``u_scale.u_ring.sums``, beside 161 registers of the final netlist and 8 of
the RTL without a partner. ``equiv`` proved the final netlist equal to the synthesized one and
``gatesim`` passed every bench run on both, so the logic was right and the matching was not.

Cause
=====

``scale_sum_ring`` held its 128 sums of 23 bits as an unpacked array
(``logic [WIDTH-1:0] sums [DEPTH]``) that shifts by one word every cycle. Synthesis took the
array for a memory, widened its ports and mapped it to flops as 8 rows of 368 bits, so the
synthesized netlist names them ``sums[0..7][0..367]``::

    DFFHQNx1_ASAP7_75t_L \sums[0][100]$_DFF_P_  ( .CLK(ring_clock), .D(\sums[0][123] ), ...

The RTL reader of the check names the same flops by word and bit, ``sums[0..127][0..22]``. Where
the two ranges overlap, equal names stand for different bits (``sums[1][0]`` is word 16 bit 0 in
the netlist and word 1 bit 0 in the RTL), which gave the 184 mismatches; the rest had no partner.
The 8 unpartnered RTL registers are low partial-product bits of the twiddle multipliers that
synthesis removes as constant, and they are noted only.

Fix
===

The ring is declared as a packed array (``logic [DEPTH-1:0][WIDTH-1:0] sums``), which both
readers flatten to the same 2,944 bits ``sums[0..2943]``. The logic is unchanged, and the bench
passed its 16 runs on the new RTL (``signoff run --only design,bench``).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers equal to the RTL
     - Without a partner
     - Time of the check
   * - first full pass, ``8d53e50``
     - 15,519 of 15,703 (184 differ)
     - 161 final, 8 RTL
     - 3,122 s
   * - synthesized netlist of ``9b7c7a0``
     - 15,703 of 15,703
     - none reported
     - 374 s

The second row is ``signoff run --only rtl`` on a scratch copy of the configuration whose files
point at the synthesized netlist of the new RTL (variant ``r1``), with ``-D stage=1_synth``. The
check on the final netlist of the clean rebuild is in run record "Clean rebuild", where it could
not run; on the final netlist of the third clean rebuild it passed all 6 items (run record
"Third clean rebuild").
