===============
First synthesis
===============

Runs: the flow's synthesis (``make synth``, Yosys with ``read_slang``, hierarchical, no ABC,
empty adder map, LVT, RVT and SLVT), with FFT_WIDTH changed in a copy of the package, on the RTL
before commit ``fd03cf5``; then ``make place FLOW_VARIANT=c864060`` at commit ``c864060``.

.. list-table:: Cells at synthesis (macros excluded from the area)
   :header-rows: 1

   * - FFT_WIDTH
     - Cells
     - Cell area (um\ :sup:`2`)
     - SLVT at synthesis
   * - 14
     - 95,993
     - 12,608
     - 25.3%
   * - 16
     - 98,272
     - 12,952
     - 26.5%
   * - 18
     - 101,088
     - 13,304
     - 28.0%
   * - 18, commit ``c864060``
     - 100,826
     - 13,292
     -

Every FFT bit adds about 1,300 cells, so no legal width comes near the planned 50,000 cells, and
the width was set by the SNR rule alone ("FFT width from the bit-true model"). The count is about twice the plan
because of the units around the FFT: each chirp multiplier maps to about 10,000 to 12,000
cells, each chirp generator (40-bit accumulators and a 16-stage CORDIC) to about 9,000,
``block_scale`` (2,944 flops of line sums) to about 9,000, and the parser's four configuration
sets to about 8,000. Without ABC the adders stay fast prefix structures, and with Yosys's
generic ABC pass they came out close to ripple carry in the unit trials, so ABC stays off. The
SLVT share falls to 22.3% after placement and repair ("First placement"). The sign-off
size check allows 1.5 times the locked cell figure of 100,000, so the count is within it.

Not done: a three-multiplier complex product in ``chirp_mul`` would save about 1,300 cells a
copy at the cost of pre-adders and a pipeline step, and was not tried.
