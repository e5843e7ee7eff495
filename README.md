# Scarp-FPE

Scarp-FPE is a two-step scaled Fresnel propagation engine for a holographic head-up display
processor. It takes one 128 x 128 complex tile per frame over a 128-bit input stream, applies an
input chirp, a 2D FFT, a middle chirp, a second 2D FFT and an output chirp, and returns the
field over a second stream with a block exponent. The four line passes run through one pipelined
128-point FFT at one sample per core cycle, and the frame stays in place in sixteen
`fakeram_256x128` banks. The block is hardened as the level `fpe` in ASAP7 at 1.0 GHz.

![routed layout](runs/layout.png)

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
| setup and hold, routed, every mode at SS and FF | met with extracted parasitics and 5% OCV | setup +22.9 ps (func, SS); hold +17.9 ps (SS), +0.9 ps (FF), both modes | `signoff run`, first full pass, `8d53e50` |
| cells | about 50,000 planned | 100,805 at synthesis (sign-off's count), 102,929 routed (without taps and fill) | first full pass, `8d53e50` |
| SLVT share | 25% of cells or less | 21.3% routed | `make own-checks`, first full pass, `8d53e50` |
| outline | 3:2, 53% starting utilization | 328.86 x 219.24 um die, 53.0% start, 55.0% routed | first full pass, `8d53e50` |
| core insertion delay at SS | 350 ps | 433.0 ps (missed) | `make own-checks` on the routed layout, first full pass, `8d53e50` |
| core skew at SS | 80 ps | 50.7 ps | `make own-checks` on the routed layout, first full pass, `8d53e50` |
| clock slew at register pins, TT | 60 ps | 102.9 ps, 720 of 15,520 pins over (missed) | `signoff run`, first full pass, `8d53e50` |
| static IR drop | 3% per rail | 3.58% VDD, 3.48% VSS (missed) | `signoff run`, first full pass, `8d53e50` |
| scan chains | 16 core and 2 stream chains, flushed | 18 chains of 928/929, 196 and 463 flops; every chain returns its sequence | `make scan-flush` on `6_final.v`, first full pass, `8d53e50` |
| routing | no open, short or antenna | detailed routing clean after 7 iterations; `routing` and `antenna` pass | `signoff run`, first full pass, `8d53e50` |
| final netlist against the RTL and the synthesized netlist | proved equal | equal to the synthesized netlist; 184 of 15,703 registers differ from the RTL (open) | `signoff run`, first full pass, `8d53e50` |
| DRC and LVS | no class of error beyond a stock block's | `drc` and `lvs` pass (146 of 726 windows drawn for DRC) | `signoff run`, first full pass, `8d53e50` |
| power | reported | 172.7 mW on the workload at 1.0 GHz | `signoff run`, first full pass, `8d53e50` |

## Status

Nothing is signed off. The design has been taken once through every stage to GDS at full size
(run record "First full pass"), and the whole sign-off has run on it in both modes, with
`SIGNOFF FAIL`: 27 checks passed their items, and three miss. These are the clock slew at the
typical corner, the static drop at the output FIFO's register file, and the RTL-to-netlist
check, which finds 184 registers of the line-sum ring that differ from the RTL while the
netlist-to-netlist proof and every gate-level bench run pass. The own checks miss the core
insertion delay (433 ps against 350 ps). Each miss stands in `signoff/pending` with its figure
and cause. The scripted ECO stage crashed in its incremental detailed routing on that layout,
so the pass was finished by hand from the routed database, and `make signoff` has not yet been
run from a clean checkout. CI takes about 35 minutes, most of it in global placement, against
an aim of 20.

## RTL freeze

The RTL is frozen as it stands at commit `c864060`, unchanged since. The outline that 53%
starting utilization gives on the 3:2 rectangle is a die of 328.86 x 219.24 um (72,099 um2) with
a core of 324.54 x 214.92 um (69,750 um2) inside a 2.16 um margin. From here an RTL change needs
a reason from a report, a review or a failing test, named in its commit. The first candidate is
the sequencer's strobe into the pre-FFT chirp unit, which fans out to 102 loads and is the worst
setup path of the first full pass (+22.9 ps).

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
- Paths through the macros are timed on their typical-only views with a doubled derate, and one
  set of extraction rules serves both corners, so the sign-off slack near the macros is an
  estimate.
- The first full pass was finished by hand after the ECO stage crashed, and its routed database
  was renamed by a one-off script to the pad and repeater names that the scripts now make. The
  present ECO stage has not been run through its routing step.
- The scan flush shifts both domains on one clock edge, so it checks each chain's connection and
  order but would not see a chain that crosses domains. Shift timing is left to sign-off.
- The own clock report times the tree without OCV derates, and judges the typical-corner slew
  only through sign-off. The utilization check has no limit after the floorplan.
- The two SPEF views are one extraction, because the kit has one set of rules, and there is no
  timing view of the shift mode.

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), KLayout,
Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and the machine's sign-off command `signoff`, which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, the bench, coverage and mutants through `signoff`, the four-state check, the flow through global placement with the floorplan check, and `signoff run --early` |
| `make place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow up to that stage in `build/flow`; a stage reruns only when the content of its inputs or an earlier stage changes |
| `make signoff` | the flow to GDS, then `signoff run` on the whole design and the own checks: clock insertion and skew, SLVT share, utilization, the withdrawn macro, the scan flush and the hand-off views |
| `make own-checks`, `scan-flush`, `handoff` | one of those on the latest flow results |
| `make cases` | regenerate `tests/cases` from the model |

`build/` is best a link to a folder outside the checkout, since the flow writes several GB
there. Detailed routing needs about 37 GB of memory at 8 threads.
