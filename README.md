# Scarp-FPE

Scarp-FPE is a two-step scaled Fresnel propagation engine for a holographic head-up display
processor. It takes one 128 x 128 complex tile per frame over a 128-bit input stream, applies an
input chirp, a 2D FFT, a middle chirp, a second 2D FFT and an output chirp, and returns the
field over a second stream with a block exponent. The four line passes run through one pipelined
128-point FFT at one sample per core cycle, and the frame stays in place in sixteen
`fakeram_256x128` banks. The block is hardened as the level `fpe` in ASAP7 at 1.0 GHz.

![routed layout](runs/layout.png)

The picture shows the routed block of run record "Frozen outline" (north up, 328.86 x 219.24 um). Dark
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
| frame period | 67,000 core cycles or fewer | 66,336 by the schedule; 66,338 at the port | bench `workload`, frozen outline run, `72d8634` |
| latency, first input to last output | 86,000 core cycles or fewer | 83,143 | bench `workload`, frozen outline run, `72d8634` |
| output SNR against the double-precision reference | 60 dB or more | missed on some chirp sets: 64.5 dB on the bench's workload and 62.6 dB in the model on the three sets of the SNR table, but 59.0 and 59.8 dB at the ports under weak input chirps, and 36.8% to 92.5% of 4,410 random chirp sets by input rate band hold 60 dB on every required class (worst 47.0 dB); at input rate 0 no store shifts reach 60 dB | bench `workload`, frozen outline run, `72d8634`; `make snr-weak-chirp` in the same run; `model/snr_table.py` and `model/snr_range.py`, `b1ff449` |
| pass cycle counts | every pass as specified | 16,584 for each pass, checked in every trailer | all bench runs, frozen outline run, `72d8634` |
| line and branch coverage | 90% each | 99.1% of lines, 98.6% of branches | `signoff run`, frozen outline run, `72d8634` |
| mutants | 85% of all, 70% of control | 100% (30 of 30) and 95% (19 of 20) | `signoff run`, frozen outline run, `72d8634` |
| control outputs known after reset (four-state) | no X on `in_ready`, `out_valid`, `flag_done`, `flag_error` | none unknown from reset through a whole frame | `make xcheck` (Icarus), `c3f3019` |
| FFT width | 14 to 18 bits, 60 dB | 18, the widest accepted; 60 dB is held only on some chirp sets (row above) | run record "FFT width from the bit-true model" |
| setup, routed, every mode and corner | met with extracted parasitics and 5% OCV | +25.9 ps (func, SS, into `u_chirp_pre/line_incr[36]`); +205.0 ps at TT, +256.4 ps at FF; shift mode +777.3 ps at SS, with `scan_en` timed to 16,153 scan and test enables (+4,767 ps) | `signoff run`, frozen outline run, `72d8634` |
| hold, routed, every mode and corner | met; 5 ps at FF aimed for, for flat timing at the top | +17.0 ps (SS), +10.3 ps (TT), +4.9 ps (FF) in both modes; the aim is missed by 0.14 ps at FF, on the path from `u_mul_pre.y_im[13]` into the write data of the FFT delay-line register file, and the plan and integration notes state 4.86 ps as the allowance; the layout routed with the clock repairs (not signed off) reads +3.1 ps at FF from `scan_in[1]` and 5.1 ps or more on every internal path | `signoff run`, frozen outline run, `72d8634`; `make signoff`, clock repairs routed run, `3a9f326` |
| core insertion delay at SS | 350 ps | 319.4 ps (433.0 ps on the first pass) | `make own-checks`, frozen outline run, `72d8634` |
| core skew at SS | 80 ps | missed on the layout of record: 91.9 ps, the earliest register at 227.5 ps below `core_clk_branch101`; 61.0 ps (insertion 322.1 ps) on the layout routed with the clock repairs, which sign-off fails on slew | `make own-checks`, frozen outline run, `72d8634`; clock repairs routed run, `3a9f326` |
| stream skew at SS | 80 ps | 35.7 ps | `make own-checks`, frozen outline run, `72d8634` |
| clock slew at register pins, TT | 60 ps | 50.7 ps (core), 39.7 ps (stream), no pin over; `clocks` passes | `make own-checks` and `signoff run`, frozen outline run, `72d8634` |
| clock distribution layers | M6 and M7 apart from pin access: below M6 only within 2 um of a pin, at most 2 um a pin | missed: 13.3 um below M6 away from pins on 16 nets (4.4 um at most, on `core_clk_branch101_net`; 2.3 um on 4 nets on the layout of release 1.0) and 2.52 um a pin on that net; 92.8% of all distribution wire on M6 and M7. The layout routed with the clock repairs: 13.1 um on 11 nets, 1.21 um a pin at most, 93.2% on M6 and M7 | `make own-checks`, frozen outline run, `72d8634`; clock repairs routed run, `3a9f326` |
| SLVT share | 25% of cells or less | 20.5% | `make own-checks`, frozen outline run, `72d8634` |
| outline | 3:2, 53% starting utilization, die 72,099 to 72,100 um2 (frozen at RTL freeze) | 328.86 x 219.24 um, 72,099 um2 by sign-off's count; 52.8% starting utilization, 54.9% routed | `signoff run` (`goals`), frozen outline run, `72d8634` |
| cells | about 50,000 planned | 100,062 at synthesis (93,682 without buffers and ties; `size` passes against the 100,000 that the design description now plans); 101,888 routed without taps and fill | frozen outline run, `72d8634` |
| static IR drop | 3% per rail | 0.92% VDD (6.5 mV), 0.91% VSS, worst at the FFT delay-line register file (map `runs/ir_vdd.png`) | `signoff run` (`ir`), frozen outline run, `72d8634` |
| power | reported | 173.5 mW on the workload (macros 126.7 mW by their Liberty views) | `signoff run` (`power`), frozen outline run, `72d8634` |
| routing | no open, short or violation | clean after 5 iterations; `routing` passes: 0 of 104,408 signal nets open, 0 shorts, 691,946 um of wire | `signoff run`, frozen outline run, `72d8634` |
| DRC and LVS | no class of error beyond a stock block's | `drc` passes: 0 markers in the judged rules of the kit's deck (258 rules, 146 of 726 windows); 81,723 markers in 18 rules that stock blocks break too, not judged; `lvs` passes (7 of 7) | `signoff run`, frozen outline run, `72d8634` |
| electrical | slew and capacitance within limits | `electrical` passes (no pin over the 320 ps slew limit at SS); it fails the layout routed with the clock repairs: 17 pins at SS (327.1 ps), 8 at TT and 26 at FF (333.2 ps) over 320 ps, all loads of one 106-load net of the pair write queue | `signoff run`, frozen outline run, `72d8634`; `make signoff`, clock repairs routed run, `3a9f326` |
| final netlist against the RTL and the synthesized netlist | proved equal | `equiv` and `rtl` pass; `gatesim` passes 24 of 24 (12 bench cases on the synthesized and the final netlist, from four initial states each) | `signoff run`, frozen outline run, `72d8634` |
| scan chains | 16 core and 2 stream chains, flushed | 18 chains of 928/929, 196 and 463 flops; the flush of the final netlist passes | `make scan-flush`, frozen outline run, `72d8634` |
| high-severity review findings caught | each planted and caught | 15 of 15 faults fail their bench run or test; 3 review rows need a layout and are judged by the own clock report | `signoff run` (`faults`), frozen outline run, `72d8634` |
| hand-off views | built and checked | GDS, LEF (SIZE 328.86 BY 219.24), netlists, Liberty at SS, TT, FF and shift (the shift model with setup and hold arcs on `scan_en`), SPEF, SDC of both modes, exceptions of both modes for flat timing, scan chain description, memory map: `handoff_check: PASS`; netlist and SPEF read back, and a SPEF copy with a renamed net is refused; exceptions find all their pins in a top of two instances; `rebuilt` passes (10 of 10 committed views equal) | `make handoff` and `signoff run`, frozen outline run, `72d8634` |

## Status

Release 1.0 is not reached. The layout of record is signed off (`SIGNOFF PASS fpe: 30 passed;
not applicable: frozen, antenna, levels, record`), but the first three items below stand in
`signoff/pending`, so `make signoff` exits with an error, and the fourth is a narrow miss of an
aim:

- Output SNR misses 60 dB on part of the chirp sets (`make snr-weak-chirp` reads 59.0 and
  59.8 dB), and no scaling with 16-bit stores and one block exponent per pass can meet it at
  weak input chirps (see the known limits below).
- Core skew at SS is 91.9 ps against the plan's 80 ps. The earliest register hangs below
  `core_clk_branch101`, a branch of two leaves, which no leaf size could slow (71.8 ps on the
  layout of release 1.0).
- The clock distribution misses the plan's pin-access rule ("Scarp-FPE design plan", section
  "Clocks"): 13.3 um of wire below M6 away from pins on 16 nets (4.4 um on
  `core_clk_branch101_net`), and 2.52 um of access wire a pin on that net against 2 um. 92.8%
  of all distribution wire is on M6 and M7.
- Hold at FF for flat timing at a top is aimed at 5 ps ("Scarp-FPE design plan", section
  "Clocks"). Sign-off reads 4.86 ps at FF, from `u_mul_pre.y_im[13]` into the write data of the
  FFT delay-line register file, so the aim is missed by 0.14 ps, and the plan and the
  integration notes state 4.86 ps as the allowance that the layout of record gives the top.
  This aim has no pending row, since sign-off's hold limit is 0 ps.

The flow at this commit no longer makes the layout of record. With the clock repairs (leaf
delay buffers in the tree script, `936e6dd`; M6 rows and M7 columns that the straps close kept
from the second global route, `93905c9`) the layout of run record "Clock repairs routed" meets
the core skew (61.0 ps at SS, insertion 322.1 ps) and the per-pin access bound (1.21 um), and
leaves 13.1 um of distribution wire below M6 away from pins on 11 nets, after the third
different attempt on that rule. But `make signoff` fails it: `electrical` finds 17 pins at SS,
8 at TT and 26 at FF over the 320 ps slew limit (327.1 ps at SS, 333.2 ps at FF), all loads of
one 106-load net of the pair write queue (`u_bank_array/u_queue/net10913`, driven by the
placement buffer `place10914`, `BUFx10` LVT), whose routed wire sets the slew. A faster flavour
of the driver, which needs no routing, brought SS to 317 ps but FF only to 330 ps in the ECO
stage's session, so the repair needs a buffer on the net with an ECO route, or a new layout;
neither was made. Every other sign-off check passed on that layout. Its hold at FF is 3.1 ps
from `scan_in[1]` into the first register of its chain and 5.1 ps or more on every internal
path. The table above, the views, `runs/signoff.csv` and the integration notes are therefore
still those of the layout of record, with the second layout's figures named where they differ.

The ECO stage no longer routes the distribution nets again (`84225e7`): on the second layout
it left 188 violations after six repair iterations (75 min), and the nets' guides already lie
on M6 and M7, so a route on them cannot remove the cause. The code stays in `flow/eco.tcl`
(`route_clock_nets`) and last ran in the flow at `525f87f`. The stage's hold step after its
last route (`flow/eco_hold.tcl`, `e03053e`) runs only when the stage routes, which it did not on
the second layout.

The layout of record is that of run record "Frozen outline": `make flow` from an empty build
folder (2 h 45 min on this machine, detailed routing 74 min, the ECO stage 47 min, 38.9 GB at
8 threads), views committed at `72d8634`, and `make signoff SIGNOFF_FLAGS=--record` at
`72d8634` (50.6 min). The die is the outline frozen at RTL freeze again, 328.86 x 219.24 um,
which the locked limits now hold from both sides, and the shift mode times `scan_en` against
its 4.0 ns budget to 16,153 scan and test enables (+4,767 ps setup, +47.7 ps hold at FF), so
the shift timing model carries its arcs. The scan flush and the hand-off views passed. The
layout of release 1.0 (`ed68b8d`), whose die had shrunk with the synthesis, met the skew and
the 5 ps aim but not the frozen outline. The ECO stage's re-route of the clock distribution
nets ran in this layout's flow (run records "ECO stage" and "Frozen outline").

The ECO stage's delay-cell branch did not run in the flow of the layout of record, since the swaps
sufficed (20 there); its retry after a pin without an access point (DRT-1231) ran on the second
layout, three times, in the route that failed. A trial with a 6 ps target ran the delay cells through with the
router's own schedule (9 delay cells, 18 nets routed again, 43 min, 41.4 GB at 8 threads), but
that layout was not signed off (run record "ECO stage"). `signoff run --release` was not run on
this layout.

CI (`make test`) passed in 39 minutes in a trial on a clean clone of `42560ee` with a copy of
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
- The ECO stage's routing takes 47 to 95 minutes (47 on the layout of record, 75 on the second
  layout, where it failed), nearly all of it the router's pin access and one iteration over the
  whole die for each of its steps; when it fails or is stopped the layout goes on with the swaps
  alone and a note that the own checks report. It now routes only delay cells for hold under
  0 ps.
- The flow's own drop analysis uses default activity at the slow corner and reads about 11%,
  with its worst point in the FFT twiddle ROM (`runs/ir_vdd_flow.png`), so only sign-off's
  figure judges the grid.
- The regions of the core tree are balanced on the tree stage's M5 estimate, which pads the near
  regions; region 1 carries delay buffers, and the slowest core path runs through it (run
  record "Clock tree from the corner"). The skew moved with the placement (91.9 ps on the
  layout of record, its earliest register below a branch of two leaves, and 71.8 ps on that of
  release 1.0). The leaf delays of `936e6dd` hold every leaf within 20 ps of the target at the
  tree's estimate, but that estimate reads leaves 15 to 48 ps later than the routed layout,
  depending on their place, and that error is not balanced; the second layout read 61.0 ps
  routed, its earliest register again below `core_clk_branch101`.
- The flow and sign-off reference the input and output budgets to different register clock
  pins, so the flow's port slack differs from sign-off's by several picoseconds (10.8 ps of
  input hold at FF on the path from `scan_in[3]` in the flow's report, where sign-off read 5.2
  ps on the layout at `e95ab67`, run record "Release 1.0").
- The scan flush shifts both domains on one clock edge, so it checks each chain's connection and
  order but would not see a chain that crosses domains. Shift timing is left to sign-off.
- The second global route of the clock distribution nets sees the layers' blockages and the M6
  rows and M7 columns that the supply straps close, but not the other nets' guides. On the
  second layout the detailed router left its guides for M5 or M4 on 11 nets; of the three
  largest runs read, one crosses M6 rows that seven data wires fill at a junction of its net.
  The other eight nets were not read one by one.
- The placement stage's repair keeps slew with a 20% margin on its estimate, but the routed
  wire of one 106-load net of the pair write queue went over the 320 ps limit on the second
  layout; no stage after placement judges slew on the routed wire before sign-off.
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
