# Scarp-FPE

Scarp-FPE is a two-step scaled Fresnel propagation engine for a holographic head-up display
processor. It takes one 128 x 128 complex tile per frame over a 128-bit input stream, applies an
input chirp, a 2D FFT, a middle chirp, a second 2D FFT and an output chirp, and returns the
field over a second stream with a block exponent. The four line passes run through one pipelined
128-point FFT at one sample per core cycle, and the frame stays in place in sixteen
`fakeram_256x128` banks. The block is hardened as the level `fpe` in ASAP7 at 1.0 GHz.

![routed layout](runs/layout.png)

The picture shows the routed block of run record "Release 1.0" (north up, 328.86 x 219.24 um). Dark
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
| frame period | 67,000 core cycles or fewer | 66,336 by the schedule; 66,338 at the port | bench `workload`, release 1.0 run, `ed68b8d` |
| latency, first input to last output | 86,000 core cycles or fewer | 83,143 | bench `workload`, release 1.0 run, `ed68b8d` |
| output SNR against the double-precision reference | 60 dB or more | missed on some chirp sets: 64.5 dB on the bench's workload and 62.6 dB in the model on the three sets of the SNR table, but 59.0 and 59.8 dB at the ports under weak input chirps, and 36.8% to 92.5% of 4,410 random chirp sets by input rate band hold 60 dB on every required class (worst 47.0 dB); at input rate 0 no store shifts reach 60 dB | bench `workload`, release 1.0 run, `ed68b8d`; `make snr-weak-chirp`, `model/snr_table.py` and `model/snr_range.py`, `b1ff449` |
| pass cycle counts | every pass as specified | 16,584 for each pass, checked in every trailer | all bench runs, release 1.0 run, `ed68b8d` |
| line and branch coverage | 90% each | 99.1% of lines, 98.6% of branches | `signoff run`, release 1.0 run, `ed68b8d` |
| mutants | 85% of all, 70% of control | 100% (30 of 30) and 95% (19 of 20) | `signoff run`, release 1.0 run, `ed68b8d` |
| control outputs known after reset (four-state) | no X on `in_ready`, `out_valid`, `flag_done`, `flag_error` | none unknown from reset through a whole frame | `make xcheck` (Icarus), `c3f3019` |
| FFT width | 14 to 18 bits, 60 dB | 18, the widest accepted; 60 dB is held only on some chirp sets (row above) | run record "FFT width from the bit-true model" |
| setup, routed, every mode and corner | met with extracted parasitics and 5% OCV | +23.8 ps (func, SS, into `u_chirp_out/line_incr[39]`); +195.3 ps at TT, +252.6 ps at FF; shift mode +783.0 ps at SS | `signoff run`, release 1.0 run, `ed68b8d` |
| hold, routed, every mode and corner | met; 5 ps at FF aimed for, for flat timing at the top | +15.2 ps (SS), +9.5 ps (TT), +5.1 ps (FF) in both modes; at FF the worst path runs from `u_bank_array/u_queue/fetch_addr[3]` into bank 3's SRAM address (5.2 ps from `scan_in[3]` at `e95ab67`, 4.7 ps from `scan_in[2]` in the first attempt) | `signoff run`, release 1.0 run, `ed68b8d` |
| core insertion delay at SS | 350 ps | 319.2 ps (433.0 ps on the first pass) | `make own-checks`, release 1.0 run, `ed68b8d` |
| core skew at SS | 80 ps | 71.8 ps | `make own-checks`, release 1.0 run, `ed68b8d` |
| stream skew at SS | 80 ps | 37.3 ps | `make own-checks`, release 1.0 run, `ed68b8d` |
| clock slew at register pins, TT | 60 ps | 53.5 ps (core), 38.4 ps (stream), no pin over; `clocks` passes | `make own-checks` and `signoff run`, release 1.0 run, `ed68b8d` |
| clock distribution layers | M6 and M7 apart from pin access: below M6 only within 2 um of a pin, at most 2 um a pin | missed by 2.3 um below M6 away from pins on 4 nets (0.9 um at most; 7.5 um on 10 nets before the ECO stage's route, 111.8 um on 21 in the first attempt); 1.54 um a pin at most; 644 of 647 um below M6 is pin access; 92.9% of all distribution wire on M6 and M7 | `make own-checks`, release 1.0 run, `ed68b8d` |
| SLVT share | 25% of cells or less | 20.5% | `make own-checks`, release 1.0 run, `ed68b8d` |
| outline | 3:2, 53% starting utilization, die at most 72,100 um2 | 328.86 x 219.24 um, 71,922 um2 by sign-off's count, 55.0% routed | `signoff run` (`goals`), release 1.0 run, `ed68b8d` |
| cells | about 50,000 planned | 100,062 at synthesis (93,682 without buffers and ties; `size` passes against the 100,000 that the design description now plans); 101,808 routed without taps and fill | release 1.0 run, `ed68b8d` |
| static IR drop | 3% per rail | 0.93% VDD (6.5 mV), 0.90% VSS, worst at the FFT delay-line register file (map `runs/ir_vdd.png`) | `signoff run` (`ir`), release 1.0 run, `ed68b8d` |
| power | reported | 173.5 mW on the workload (macros 126.7 mW by their Liberty views) | `signoff run` (`power`), release 1.0 run, `ed68b8d` |
| routing | no open, short or violation | clean after 7 iterations; `routing` passes: 0 of 104,328 signal nets open, 0 shorts, 693,966 um of wire | `signoff run`, release 1.0 run, `ed68b8d` |
| DRC and LVS | no class of error beyond a stock block's | `drc` passes: 0 markers in the judged rules of the kit's deck (258 rules, 146 of 726 windows); 82,571 markers in 18 rules that stock blocks break too, not judged; `lvs` passes (7 of 7) | `signoff run`, release 1.0 run, `ed68b8d` |
| electrical | slew and capacitance within limits | `electrical` passes (no pin over the 320 ps slew limit at SS) | `signoff run`, release 1.0 run, `ed68b8d` |
| final netlist against the RTL and the synthesized netlist | proved equal | `equiv` and `rtl` pass; `gatesim` passes 24 of 24 (12 bench cases on the synthesized and the final netlist, from four initial states each) | `signoff run`, release 1.0 run, `ed68b8d` |
| scan chains | 16 core and 2 stream chains, flushed | 18 chains of 928/929, 196 and 463 flops; the flush of the final netlist passes | `make scan-flush`, release 1.0 run, `ed68b8d` |
| high-severity review findings caught | each planted and caught | 15 of 15 faults fail their bench run or test; 3 review rows need a layout and are judged by the own clock report | `signoff run` (`faults`), release 1.0 run, `ed68b8d` |
| hand-off views | built and checked | GDS, LEF, netlists, Liberty at SS, TT, FF and shift, SPEF, SDC of both modes, exceptions of both modes for flat timing, scan chain description, memory map: `handoff_check: PASS`; netlist and SPEF read back, and a SPEF copy with a renamed net is refused; exceptions find all their pins in a top of two instances; `rebuilt` passes (10 of 10 committed views equal) | `make handoff` and `signoff run`, release 1.0 run, `ed68b8d` |

## Status

Release 1.0 is not reached. The layout of record is signed off (`SIGNOFF PASS fpe: 30 passed; not applicable: frozen, antenna, levels, record`), but one item is
open: the clock distribution misses the plan's pin-access rule by 2.3 um of wire on 4 nets.
`make signoff` at `ed68b8d` ended `SIGNOFF PASS fpe: 30 passed; not applicable: frozen, antenna, levels, record`, the scan flush and the hand-off views
passed, and the own checks passed every item but that rule, so `make signoff` exits with an
error. `signoff run signoff/fpe.toml --release` on the same layout ended `SIGNOFF PASS fpe: 31
passed; not applicable: frozen, antenna, levels`; it does not judge the own checks, so the
rule's row still stands in the pending list (run record "Release 1.0").

The layout of record is that of run record "Release 1.0": a fresh clone with an empty build
folder and the locked limits beside it built the flow; after the global route stage changed,
`make flow` ran again from global routing, and after the ECO stage changed, from the ECO stage,
the earlier stages kept by their content stamps; `make signoff` then ran at `ed68b8d`. A second
fresh clone with an empty build folder rebuilt the clock tree and global route databases
bit-identical to the layout's; its detailed routing was not run. The flow took 5 h 14 min on
this machine by its stage times (detailed routing 139 min, the ECO stage 95 min), and peaks at
40.2 GB at 8 threads in the ECO stage's routing.

The clock tree meets its targets on the routed layout (core insertion 319.2 ps from 433.0 ps on
the first pass, skew 71.8 ps, TT clock slew 53.5 ps), the register-file grid holds the drop
under 1%, and setup and hold are met in both modes at every corner. The ECO stage reads its
parasitics for each corner, as sign-off times them, repairs hold with seven threshold-voltage
swaps, and routes the clock distribution nets that the detailed router took below M6 again on
their guides, one router iteration at a time (run records "ECO stage" and "Release 1.0").

What is open stands in `signoff/pending` (the first point below); the other two points are a
narrow margin and a branch of the flow not yet proven in a run:

- The clock distribution runs on M6 and M7 apart from the access to its M1 pins ("Scarp-FPE
  design plan", section "Clocks"): wire below M6 only within 2 um of a pin of its net, and at
  most 2 um of it a pin. This rule replaced a 90% share of all distribution wire on M6 and M7,
  which counted the access to about 1,400 pins. The global router had left 15 branch nets with M4
  and M5 runs between their pins (111.8 um away from pins on 21 nets in the first attempt); the
  flow routes the distribution nets again on M6 and M7 alone after the global route stage's
  repairs, which left 7.5 um on 10 nets, detours of the detailed router. The ECO stage now routes
  those nets again on their guides with the router's single-step interface (an incremental
  iteration of 38 min and two repair iterations here, where the router's own schedule had not
  converged), which leaves 2.3 um on 4 nets: 0.9 um on `core_clk_branch6_net` and 0.5 um on
  `core_clk_branch86_net`, whose guides run along an M6 row or M7 column that a pair of supply
  straps leaves with under two free tracks, and 0.6 and 0.3 um on two line nets moved by the
  repair iterations. No net carries more than 1.54 um a pin, and 92.9% of all distribution wire
  is on M6 and M7. The next step is at global routing: keep the distribution nets' second route
  out of the rows and columns that the straps block.
- Hold at FF for flat timing at a top is aimed at 5 ps, an allowance that the plan keeps for the
  top ("Scarp-FPE design plan", section "Clocks"). It is met with 0.1 ps to spare: sign-off reads
  5.1 ps at FF from `u_bank_array/u_queue/fetch_addr[3]` into the address pin of bank 3's SRAM
  (5.2 ps on the input port path from `scan_in[3]` at `e95ab67`, before the ECO stage's route).
- The ECO stage's delay-cell branch does not run in the flow, since the swaps sufficed, and its
  retry after a pin without an access point (DRT-1231) was not needed in the run of record;
  neither has completed in a run of the flow. A trial with a 6 ps target ran the delay cells
  through with the router's own schedule (9 delay cells, 18 nets routed again, 43 min, 41.4 GB
  at 8 threads), but that layout was not signed off (run record "ECO stage").

CI (`make test`) passed in 23 minutes in a trial on a clean clone of `20c65a9` with a copy of
the locked limits beside it.

## RTL freeze

The RTL is frozen at the outline of commit `c864060`: a die of 328.86 x 219.24 um (72,099 um2)
with a core of 324.54 x 214.92 um (69,750 um2) inside a 2.16 um margin. The floorplan script
sets that outline on every build and reports the starting utilization against it (52.8% at the
present synthesis), and the floorplan check fails on any other die or core. One RTL change has
been made since, with its reason in the commit (`9b7c7a0`): the line-sum ring is a packed array, so that
synthesis and the rtl check name its registers alike (run record "Line-sum ring and the rtl
check"). The worst setup path of the first full pass, the sequencer's strobe into the pre-FFT
chirp unit (fanout 102, +22.9 ps), did not call for a change.

Known limits and weaknesses:

- Output SNR misses the 60 dB of the requirements on part of the chirp sets, at every width.
  A weak input chirp leaves the field concentrated after the first transform, so the 16-bit
  stores of pass 2 lose it. At input rate 0 even the best store shifts chosen in hindsight reach
  only 58.2 dB (amplitude image) and 54.8 dB (plane wave), so no scaling with one block exponent
  per pass meets 60 dB there; with strong input chirps the coherent store rule leaves some sets
  near 50 dB where hindsight shifts would reach over 60, but a rule must be fixed before a pass's
  outputs are known ("Scarp-FPE numerics", section "Chirp sets that miss 60 dB"). The testbench
  run `make snr-weak-chirp` fails on this and stands in `signoff/pending`.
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
- The ECO stage's routing takes about 95 minutes, nearly all of it the router's pin access and
  one incremental iteration over the whole die; when it fails or is stopped the layout goes on
  with the swaps alone and a note that the own checks report.
- The flow's own drop analysis uses default activity at the slow corner and reads about 11%,
  with its worst point in the FFT twiddle ROM (`runs/ir_vdd_flow.png`), so only sign-off's
  figure judges the grid.
- The regions of the core tree are balanced on the tree stage's M5 estimate, which pads the near
  regions; region 1 carries nine delay buffers (130 ps), and the slowest core path runs through
  it (run record "Clock tree from the corner").
- The flow and sign-off reference the input and output budgets to different register clock
  pins, so the flow's port slack differs from sign-off's by several picoseconds (10.8 ps of
  input hold at FF on the path from `scan_in[3]` in the flow's report, where sign-off read 5.2
  ps on the layout at `e95ab67`, run record "Release 1.0").
- The scan flush shifts both domains on one clock edge, so it checks each chain's connection and
  order but would not see a chain that crosses domains. Shift timing is left to sign-off.
- The second global route of the clock distribution nets sees the layers' blockages but not the
  other nets' guides, nor rows and columns of M6 and M7 that the supply straps block, where the
  detailed router took two distribution nets below M6 on the layout of record.
- The rule of the global router that took 15 branch nets off M6 and M7 under the clock layer
  range was not identified; the flow routes the distribution nets again in its place.
- The own clock report times the trees without OCV derates. The utilization check has no limit
  after the floorplan.

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), KLayout,
Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and the machine's sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, unit benches, gap tests, the memory map checks, the bench, coverage and mutants through `signoff`, the four-state check, the flow through global placement with the floorplan check, and `signoff run --early` |
| `make place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow up to that stage in `build/flow`; a stage reruns only when the content of its inputs or an earlier stage changes |
| `make signoff` | the flow to GDS, then side by side `signoff run` on the whole design, the own checks, the scan flush, the hand-off views and `make snr-weak-chirp` (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make snr-weak-chirp` | runs the bench on the case `weak_chirp` and holds its two frames to 60 dB; it fails on the design as it is (59.0 and 59.8 dB) |
| `make own-checks` | clock insertion, skew and slew at SS, TT and FF with the path by segment, the routed rule and layers of the clock distribution, SLVT share, utilization, the ECO stage and the withdrawn macro; `make own-checks-broken` shows the layer check failing on a DEF with a branch net run on M4 and one with a line partly on M5 |
| `make scan-flush` | shifts every scan chain of the final netlist in Icarus |
| `make handoff` | builds and checks the hand-off views in `build/handoff`: `fpe.gds`, `fpe.lef`, `fpe.v`, `fpe_pg.v`, `fpe_slow.lib`, `fpe_typical.lib`, `fpe_fast.lib`, `fpe_shift_slow.lib`, `fpe_slow.spef`, `fpe_typical.spef`, `fpe_fast.spef`, `fpe_func.sdc`, `fpe_shift.sdc`, `fpe_func_exceptions.sdc`, `fpe_shift_exceptions.sdc`, `fpe_scan_chains.txt`; reads the netlist and SPEF back, reads the exceptions into a top of two instances, and shows the read-back, the exception check and the scan chain generator failing on altered copies |
| `make handoff-commit` | copies the text views into `views/`, where sign-off compares them with the ones it rebuilds |
| `make memory-map`, `memory-map-check`, `memory-map-test` | regenerate `views/memory_map.csv` from the model, compare it with a fresh generation, and check the RTL's address generation against it |
| `make units`, `gaps`, `xcheck` | the unit benches, the gap tests and the four-state check |
| `make cases` | regenerate `tests/cases` from the model |

`build/` is best a link to a folder outside the checkout, since the flow writes several GB
there. Detailed routing needs about 39 GB of memory at 8 threads, so it is never run beside
sign-off or a second routing job.
