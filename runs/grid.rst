=======================
Register-file supply grid
=======================

Sign-off's static drop of the first full pass was 3.58% on VDD and 3.48% on VSS against 3%,
worst at the output FIFO's register file ``u_out_fifo.u_ram_high`` in the southeast corner.

Cause
=====

The register files are 8.36 um wide with their supply pins on M4, and the macro grid only joined
those pins to the core's M5 straps. At the output FIFO three things added up:

- the regular M9 pairs end at x 310.56, 16 um short of the east core edge, so the register files'
  current ran about 13 um along M8;
- the lower register file (``u_ram_low``) is crossed by one VDD M8 strap only;
- the core M5 strap at x 326.59 missed the macros' M4 VDD pins (36 PDN-0110 warnings), so each M4
  row had one V4 only, and there was no M7 over the macro.

Fix
===

The register files get a grid of their own (M5 at 1.08 um pitch, M6 at 1.536 um, M7 at 2.72 um,
with the core grid's widths and cut pitches) that reaches the core M8 straps, and one more M9 pair
stands against the east core edge. Nothing is added on M2 to M4 or over the logic. Each change
alone was not enough:

.. list-table::
   :header-rows: 1

   * - Grid, rebuilt on a copy of the first full pass
     - Worst drop, VDD
   * - as routed
     - 3.58%
   * - register-file grid only
     - 3.55% (``u_ram_low``, one M8 strap)
   * - extra M9 pair only
     - 3.26%
   * - both (commit ``c5069ca``)
     - 1.07%

.. list-table::
   :header-rows: 1

   * - Register file
     - Before, VDD / VSS (mV)
     - After, VDD / VSS (mV)
   * - output FIFO, high
     - 25.1 / 24.3
     - 3.5 / 3.2
   * - output FIFO, low
     - 24.3 / 23.7
     - 4.9 / 4.9
   * - input FIFO, low
     - 14.9 / 12.5
     - 4.0 / 3.6
   * - input FIFO, high
     - 14.0 / 11.8
     - 4.9 / 5.1
   * - FFT delay line
     - 16.7 / 14.5
     - 6.5 / 6.4

These figures come from a copy of the routed database of the first full pass whose supply
wiring was removed and rebuilt with the new ``pdn.tcl``, analysed with sign-off's feed (the M9
pin shapes only), sign-off's per-instance power (173 mW) and the kit's resistances. Sign-off's
``ir`` check on that copy read 1.0686% on VDD and 1.3293% on VSS. The copy's signal wires short
with the new straps, which does not change the drop, and the new straps were not checked for DRC
there. The figures of the clean rebuild are in run record "Clean rebuild"; on the third clean
rebuild sign-off's ``ir`` check read 0.925% on VDD and 0.902% on VSS, worst at the FFT
delay-line register file (run record "Third clean rebuild").

The flow's own analysis
=======================

The flow's final report read 11.4% against sign-off's 3.58% on the same layout. Two things
differ. The stock report feeds each rail over all its pins, every M8 and M9 strap, where sign-off
feeds the M9 pin shapes only; the final report's hook now turns the lower pins into plain wires
first, as sign-off does. The second difference remains: the flow's power map uses default
activity at the slow corner (298 mW) where sign-off simulates the workload at TT (173 mW), and
it puts its worst point in the FFT twiddle ROM (65.5 mV) that draws 2.4 mW in sign-off's table.
With the feed alone corrected the flow reads 10.4% on the old grid and 10.4% on the new one, so
its figure is an upper bound that does not judge the grid; sign-off's voltage map does, and
``flow/ir_map.py`` draws it.
