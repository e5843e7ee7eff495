# Scarp-FPE

Scarp-FPE is a two-step scaled Fresnel propagation engine for a holographic head-up display
processor. It takes one 128 x 128 complex tile per frame over a 128-bit input stream, applies an
input chirp, a 2D FFT, a middle chirp, a second 2D FFT and an output chirp, and returns the
field over a second stream with a block exponent. The four line passes run through one pipelined
128-point FFT at one sample per core cycle, and the frame stays in place in sixteen
`fakeram_256x128` banks. The block is hardened as the level `fpe` in ASAP7 at 1.0 GHz.

The specification is `doc/plan.rst`, the ports and packets are in `doc/interface.rst`, the
numeric scheme in `doc/numerics.rst` and the review findings in `doc/design_review.rst`.

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| frame period | 67,000 core cycles or fewer | not yet measured | |
| latency, first input to last output | 86,000 core cycles or fewer | not yet measured | |
| output SNR against the double-precision reference | 60 dB or more | not yet measured | |
| core clock, setup at SS | 1.0 GHz | not yet placed | |

## Status

Nothing is signed off yet.

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, Python 3 with NumPy and pytest, and the machine's sign-off command `signoff`, which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

## Use

`make test` runs what CI runs. `make signoff` rebuilds the design from a clean checkout and runs
the whole sign-off.
