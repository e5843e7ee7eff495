# Scarp-FPE

Scarp-FPE is a two-step scaled Fresnel propagation engine for a holographic head-up display
processor. It takes one 128 x 128 complex tile per frame over a 128-bit input stream, applies an
input chirp, a 2D FFT, a middle chirp, a second 2D FFT and an output chirp, and returns the
field over a second stream with a block exponent. The four line passes run through one pipelined
128-point FFT at one sample per core cycle, and the frame stays in place in sixteen
`fakeram_256x128` banks. The block is hardened as the level `fpe` in ASAP7 at 1.0 GHz.

![routed layout](runs/layout.png)

The picture shows the routed block of run "Clean rebuild" (north up, 328.86 x 219.24 um). Dark
grey: the sixteen banks (two rows) and the five register files (input FIFO and FFT delay line at
the west edge, output FIFO at the southeast corner), with their clock pins in red. Orange: FFT;
blue: bank array and pair write queue; teal: address generation; brown: block scaling; magenta:
input and middle chirp with their multipliers; violet: output chirp and multiplier; red:
sequencer; yellow: packet parser; green: the two FIFOs; purple: stream receive and transmit;
grey: other logic. Black: clock root, line, region and branch buffers (large) and leaf cells
(small). Cream: the soft blockages of the bank channels.

The documents in `doc/` are "Scarp-FPE design plan" (the specification, with the floorplan and
clocking), "Scarp-FPE interface" (ports, packets and registers), "Scarp-FPE numerics" (the
scaling scheme and the SNR table), "Scarp-FPE design review" and "Scarp-FPE integration notes".
Run records are in `runs/`.

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| frame period | 67,000 core cycles or fewer | 66,336 by the schedule; 66,338 at the port | bench `workload`, clean rebuild, `ba79d41` |
| latency, first input to last output | 86,000 core cycles or fewer | 83,143 | bench `workload`, clean rebuild, `ba79d41` |
| output SNR against the double-precision reference | 60 dB or more | 64.5 dB (bench, worst frame); 62.6 dB (model, worst required class) | bench `workload`, `ba79d41`; `model/snr_table.py`, `d1cc8a5` |
| pass cycle counts | every pass as specified | 16,584 for each pass, checked in every trailer | all bench runs, `ba79d41` |
| line and branch coverage | 90% each | 99.1% of lines, 98.6% of branches | `signoff run`, clean rebuild, `ba79d41` |
| mutants | 85% of all, 70% of control | 100% and 95% | `signoff run`, clean rebuild, `ba79d41` |
| control outputs known after reset (four-state) | no X on `in_ready`, `out_valid`, `flag_done`, `flag_error` | none unknown from reset through a whole frame | `make xcheck` (Icarus), `c3f3019` |
| FFT width | 14 to 18 bits, 60 dB with margin | 18 | run record "FFT width from the bit-true model" |
| setup, routed, every mode and corner | met with extracted parasitics and 5% OCV | +28.4 ps (func, SS) | `signoff run`, clean rebuild, `ba79d41` |
| hold, routed, every mode and corner | met | +20.0 ps (SS), +11.9 ps (TT), -1.8 ps at FF, 4 endpoints (missed) | `signoff run`, clean rebuild, `ba79d41` |
| core insertion delay at SS | 350 ps | 306.6 ps (433.0 ps on the first pass) | `make own-checks`, clean rebuild, `ba79d41` |
| core skew at SS | 80 ps | 68.6 ps | `make own-checks`, clean rebuild, `ba79d41` |
| stream skew at SS | 80 ps | 43.3 ps | `make own-checks`, clean rebuild, `ba79d41` |
| clock slew at register pins, TT | 60 ps | 55.2 ps, 0 of 15,520 pins over | `signoff run` (`clocks`), clean rebuild, `ba79d41` |
| SLVT share | 25% of cells or less | 20.5% | `make own-checks`, clean rebuild, `ba79d41` |
| outline | 3:2, 53% starting utilization, die at most 72,100 um2 | 328.86 x 219.24 um, 71,922 um2 by sign-off's count, 55.0% routed | `signoff run` (`goals`), clean rebuild, `ba79d41` |
| cells | about 50,000 planned | 100,062 at synthesis (93,682 without buffers and ties; `size` passes against the 100,000 that the design description now plans); 101,838 routed without taps and fill | clean rebuild, `ba79d41` |
| static IR drop | 3% per rail | 1.07% VDD, 1.33% VSS on a copy of the first pass with the present grid; not computed on the clean rebuild (missed) | run record "Register-file supply grid", `c5069ca` |
| power | reported | 172.7 mW on the workload (first pass); not computed on the clean rebuild | `signoff run`, first full pass, `8d53e50` |
| routing | no open, short or violation | clean after 23 iterations; `routing` passes | `signoff run`, clean rebuild, `ba79d41` |
| DRC and LVS | no class of error beyond a stock block's | `lvs` passes; `drc` misses: 62 M6.W.3 and 7 M7.W.3 markers on the double-width clock lines | `signoff run`, clean rebuild, `ba79d41` |
| electrical | slew and capacitance within limits | 42 pins over 320 ps at SS on clock-gate enables (missed) | `signoff run`, clean rebuild, `ba79d41` |
| final netlist against the RTL and the synthesized netlist | proved equal | not run on the clean rebuild (name clash in the netlist); all 15,703 registers proved on the synthesized netlist of `9b7c7a0` | `signoff run`, clean rebuild, `ba79d41`; run record "Line-sum ring and the rtl check" |
| scan chains | 16 core and 2 stream chains, flushed | 18 chains of 928/929, 196 and 463 flops; flush passed on the first pass, could not run on the clean rebuild (name clash) | `make scan-flush`, `8d53e50` and `ba79d41` |
| high-severity review findings caught | each planted and caught | 15 of 15 faults fail their bench run or test; 3 rows need a layout and are judged by the own clock report | `signoff run` (`faults`), clean rebuild, `ba79d41` |
| hand-off views | built and checked | GDS, LEF, netlists, Liberty at SS, TT, FF and shift, SPEF, SDC of both modes, memory map: `handoff_check: PASS` | `make handoff`, clean rebuild, `ba79d41` |

## Status

Nothing is signed off. Release 1.0 is not reached: the whole sign-off of the clean rebuild
(`make signoff` from an empty build folder, run record "Clean rebuild") ended `SIGNOFF FAIL`
with 17 checks passing, so no `--release` run was made, and the views committed from it have not
yet been compared by sign-off's `rebuilt` check.
The new clock tree met its targets on the routed layout: core insertion 306.6 ps (from 433.0),
skew 68.6 ps, and the clock slew at TT, which sign-off's `clocks` check now passes. Setup met at
every corner. The rtl mismatch of the line-sum ring is fixed at its cause, and the register-file
grid brought the drop of the first pass's layout from 3.58% to 1.33%.

What is open stands in `signoff/pending`, each row with its figure. Four causes account for it:

- the clock branch and region buffers share their names with their nets, which stops every
  check that reads the final netlist (gatesim, equiv, rtl, structure, crossings, power, ir),
  the parasitics of 129 nets and the scan flush; renamed in `be908ca`;
- the double-width clock rule breaks the kit's width rules on M6 and M7 (`drc`); the rule keeps
  the layer width from `ce1bf6c`;
- hold at FF misses by 1.8 ps at four bank address inputs, because the ECO stage, which found
  them, was stopped in its incremental routing (44 GB, still in its first pass after 15 minutes);
- 42 clock-gate enable pins exceed the 320 ps slew limit at SS; repair keeps a 20% margin from
  `be908ca`.

The fixes of `be908ca` and `ce1bf6c` are not in the recorded layout and need the clock tree and
routing run again. The next rebuild also balances the regions on the wrong estimate: the near
regions were padded on M5 and now set the insertion (run record "Clock tree from the corner").
CI (`make test`) took 27 minutes in a trial on a clean clone.

## RTL freeze

The RTL is frozen at the outline of commit `c864060`: a die of 328.86 x 219.24 um (72,099 um2)
with a core of 324.54 x 214.92 um (69,750 um2) inside a 2.16 um margin. One change has been made
since, with its reason in the commit (`9b7c7a0`): the line-sum ring is a packed array, so that
synthesis and the rtl check name its registers alike (run record "Line-sum ring and the rtl
check"). The worst setup path of the first full pass, the sequencer's strobe into the pre-FFT
chirp unit (fanout 102, +22.9 ps), did not call for a change.

Known limits and weaknesses:

- The design is about twice the planned 50,000 cells at every legal FFT width
  (run record "First synthesis"), so the width was set by the SNR rule alone.
- A phase-only focusing hologram reaches only 49.9 dB in the model, because the 16-bit output
  rounds the spread background of a field whose peak sets the exponent ("Scarp-FPE numerics").
- One mutant survives (run record "Mutants and their tests"): it cannot be reached by any input,
  but the prover did not settle it.
- The FIFO rule that holds the write side closed until a flush has settled is now caught by the
  gap test, but removing only its one-cycle extension after a flush is caught by nothing, and
  the two unit-bench faults that change only how multi-bit Gray pointers are sampled pass in
  zero-delay simulation.
- The bench checks pass 1's cycle count and the latency exactly only on frames without source
  or sink stalls, bounds the flag counts in runs with a reset instead of matching them, and
  presents the beat carried through a core reset from the third stream edge of the pulse,
  because a core reset may still let the ports move on the first two. The `reset_queue` gap
  case holds a pair in the queue at each reset only at the present pipeline latency.
- Icarus neither evaluates the RTL's concurrent assertions nor reports an unknown on a branch
  condition, so the four-state check sees a stuck control register as a missing frame.
- Paths through the macros are timed on their typical-only views with a doubled derate, and one
  set of extraction rules serves all corners, so the slack near the macros is an estimate.
- The ECO stage has not been seen to complete its routing step on this design; when it fails or
  is stopped the layout goes on unrepaired with a note that the own checks report.
- The flow's own drop analysis uses default activity at the slow corner and reads about 11%,
  with its worst point in the FFT twiddle ROM (`runs/ir_vdd_flow.png`), so only sign-off's
  figure judges the grid.
- 17% of the clock distribution wire is below M6 (branch nets reaching their leaf cells).
- The scan flush shifts both domains on one clock edge, so it checks each chain's connection and
  order but would not see a chain that crosses domains. Shift timing is left to sign-off.
- The own clock report times the trees without OCV derates. The utilization check has no limit
  after the floorplan.
- The SPEF and netlist views of the clean rebuild carry the name clash above.

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), KLayout,
Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and the machine's sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, unit benches, gap tests, the memory map checks, the bench, coverage and mutants through `signoff`, the four-state check, the flow through global placement with the floorplan check, and `signoff run --early` |
| `make place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow up to that stage in `build/flow`; a stage reruns only when the content of its inputs or an earlier stage changes |
| `make signoff` | the flow to GDS, then side by side `signoff run` on the whole design, the own checks, the scan flush and the hand-off views (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make own-checks` | clock insertion, skew and slew at SS, TT and FF with the path by segment, the routed rule and layers of the clock distribution, SLVT share, utilization, the ECO stage and the withdrawn macro |
| `make scan-flush` | shifts every scan chain of the final netlist in Icarus |
| `make handoff` | builds and checks the hand-off views in `build/handoff`: `fpe.gds`, `fpe.lef`, `fpe.v`, `fpe_pg.v`, `fpe_slow.lib`, `fpe_typical.lib`, `fpe_fast.lib`, `fpe_shift_slow.lib`, `fpe_slow.spef`, `fpe_typical.spef`, `fpe_fast.spef`, `fpe_func.sdc`, `fpe_shift.sdc` |
| `make handoff-commit` | copies the text views into `views/`, where sign-off compares them with the ones it rebuilds |
| `make memory-map`, `memory-map-check`, `memory-map-test` | regenerate `views/memory_map.csv` from the model, compare it with a fresh generation, and check the RTL's address generation against it |
| `make units`, `gaps`, `xcheck` | the unit benches, the gap tests and the four-state check |
| `make cases` | regenerate `tests/cases` from the model |

`build/` is best a link to a folder outside the checkout, since the flow writes several GB
there. Detailed routing needs about 37 GB of memory at 8 threads, so it is never run beside
sign-off or a second routing job.
