# Scarp-FPE

Scarp-FPE is a two-step scaled Fresnel propagation engine for a holographic head-up display
processor. It takes one 128 x 128 complex tile per frame over a 128-bit input stream, applies an
input chirp, a 2D FFT, a middle chirp, a second 2D FFT and an output chirp, and returns the
field over a second stream with a block exponent. The four line passes run through one pipelined
128-point FFT at one sample per core cycle, and the frame stays in place in sixteen
`fakeram_256x128` banks. The block is hardened as the level `fpe` in ASAP7 at 1.0 GHz.

![placed layout](runs/place.png)

The documents in `doc/` are "Scarp-FPE design plan" (the specification, with the floorplan and
clocking), "Scarp-FPE interface" (ports, packets and registers), "Scarp-FPE numerics" (the
scaling scheme and the SNR table), "Scarp-FPE design review" and "Scarp-FPE integration notes". Run records are in `runs/`.

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| frame period | 67,000 core cycles or fewer | 66,336 by the schedule; 66,338 at the port | bench `workload`, `d1cc8a5` and later |
| latency, first input to last output | 86,000 core cycles or fewer | 83,143 | bench `workload`, `d1cc8a5` and later |
| output SNR against the double-precision reference | 60 dB or more | 64.5 dB (bench, worst frame); 62.6 dB (model, worst required class) | bench `workload`; `model/snr_table.py`, `d1cc8a5` |
| pass cycle counts | every pass as specified | 16,584 for each pass, checked in every trailer | all bench runs, `f4674da` |
| line and branch coverage | 90% each | 99.1% of lines, 98.6% of branches | `signoff run --only coverage`, `c864060` |
| control outputs known after reset (four-state) | no X on `in_ready`, `out_valid`, `flag_done`, `flag_error` | none unknown over 600 core cycles | `make xcheck` (Icarus), `3b6de37` |
| FFT width | 14 to 18 bits, 60 dB with margin | 18 | run record "FFT width from the bit-true model" |
| core clock, setup at SS after placement | 1.0 GHz, within 5% before the clock tree | +34.7 ps WNS, 0 TNS (ideal clocks) | `make place`, `c864060` |
| cells | about 50,000 planned | 100,826 at synthesis, 108,274 placed | `make place`, `c864060` |
| SLVT share | 25% of cells or less | 22.3% after global placement | CI floorplan check, `c864060` |
| outline | 3:2, 53% starting utilization | 328.86 x 219.24 um die, 53.0% start, 54.7% placed | `make place`, `c864060` |
| core insertion delay, skew | 350 ps, 80 ps | not measured (no clock tree yet) | |
| static IR drop | 3% per rail | not measured (not routed) | |
| hold at FF | met | not measured (no clock tree yet) | |

## Status

Nothing is signed off. The RTL, the testbench and the placed design are complete at full size.
`signoff run --only lock,design,bench`, the coverage and mutant checks, the four-state check and
the floorplan check pass, and `signoff run --early` on the placed database passes every check it
runs. The clock tree, scan stitching, routing, GDS, the hand-off views and the rest of the
sign-off are not done yet. A stock clock tree was tried and failed hold repair (run record
"Stock clock tree trial"). Every open sign-off item is listed in `signoff/pending` with its
reason. CI takes about 35 minutes, most of it in global placement, against an aim of 20.

Known limits and weaknesses:

- The design is about twice the planned 50,000 cells at every legal FFT width
  (run record "First synthesis"), so the width was set by the SNR rule alone.
- A phase-only focusing hologram reaches only 49.9 dB in the model, because the 16-bit output
  rounds the spread background of a field whose peak sets the exponent ("Scarp-FPE numerics").
- One mutant survives (run record "Mutants and their tests"): it cannot be reached by any input, but the prover
  did not settle it.
- The FIFO rule that holds the write side closed until a flush has settled is argued in the
  specification, and no test catches its removal.
- The bench checks pass 1's cycle count and the latency exactly only on frames without source
  or sink stalls, bounds the flag counts in runs with a reset instead of matching them, and
  presents the beat carried through a core reset from the third stream edge of the pulse,
  because a core reset may still let the ports move on the first two.
- The four-state check sends no frame, so `out_valid` and `flag_done` only hold at 0 there, and
  Icarus neither evaluates the RTL's concurrent assertions nor reports an unknown on a branch
  condition.
- The `store_shift` case is tuned for FFT_WIDTH 18 and one chirp set, and its pass 3 line sum
  does not sit on a store-shift step.
- The units were tested on their own in benches that are not kept in the repository. A reset of
  the pair queue in mid-pass was checked there only by reading the trace.
- Every timing figure rests on ideal clocks, estimated wires and the macros' typical-only
  timing views, so it is an estimate.

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, Python 3 with NumPy and pytest, and the machine's sign-off command `signoff`, which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, the bench, coverage and mutants through `signoff`, the four-state check, the flow through global placement with the floorplan check, and `signoff run --early` |
| `make place` | the flow through detailed placement (`build/flow`) |
| `make cases` | regenerate `tests/cases` from the model |
| `make signoff` | the whole sign-off on the latest flow results |
