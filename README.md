# Scarp-FPE

Scarp-FPE is a two-step scaled Fresnel propagation engine for a holographic head-up display
processor. It takes one 128 x 128 complex tile per frame over a 128-bit input stream, applies an
input chirp, a 2D FFT, a middle chirp, a second 2D FFT and an output chirp, and returns the
field over a second stream with a block exponent. The four line passes run through one pipelined
128-point FFT at one sample per core cycle, and the frame stays in place in sixteen
`fakeram_256x128` banks. The block is hardened as the level `fpe` in ASAP7 at 1.0 GHz.

![routed layout](runs/layout.png)

The picture shows the routed block of run record "Slew margin at global routing" (north up, 328.86 x 219.24 um). Dark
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
| frame period | 67,000 core cycles or fewer | 66,336 by the schedule; 66,338 at the port | bench `workload`, slew margin run, `e5f6f63` |
| latency, first input to last output | 86,000 core cycles or fewer | 83,143 | bench `workload`, slew margin run, `e5f6f63` |
| output SNR against the double-precision reference | 60 dB or more | missed on some chirp sets: 64.5 dB on the bench's workload and 62.6 dB in the model on the three sets of the SNR table, but 59.0 and 59.8 dB at the ports under weak input chirps, and 36.8% to 92.5% of 4,410 random chirp sets by input rate band hold 60 dB on every required class (worst 47.0 dB); at input rate 0 no store shifts reach 60 dB | bench `workload`, slew margin run, `e5f6f63`; `make snr-weak-chirp` in the same run; `model/snr_table.py` and `model/snr_range.py`, `b1ff449` |
| pass cycle counts | every pass as specified | 16,584 for each pass, checked in every trailer | all bench runs, slew margin run, `e5f6f63` |
| line and branch coverage | 90% each | 99.1% of lines, 98.6% of branches | `signoff run`, slew margin run, `e5f6f63` |
| mutants | 85% of all, 70% of control | 100% (30 of 30) and 95% (19 of 20) | `signoff run`, slew margin run, `e5f6f63` |
| control outputs known after reset (four-state) | no X on `in_ready`, `out_valid`, `flag_done`, `flag_error` | none unknown from reset through a whole frame | `make xcheck` (Icarus), `c3f3019` |
| FFT width | 14 to 18 bits, 60 dB | 18, the widest accepted; 60 dB is held only on some chirp sets (row above) | run record "FFT width from the bit-true model" |
| setup, routed, every mode and corner | met with extracted parasitics and 5% OCV | +13.7 ps (func, SS, into `u_bank_array/rd_data[1]`); +209.5 ps at TT, +264.2 ps at FF; shift mode +766.2 ps at SS; `scan_en` is timed to 16,153 scan and test enables (+4,767 ps, read on the frozen outline layout, run record "Frozen outline") | `signoff run`, slew margin run, `e5f6f63` |
| hold, routed, every mode and corner | met; 5 ps at FF aimed for, for flat timing at the top | +17.2 ps (SS), +10.6 ps (TT), +3.9 ps (FF) in both modes; the aim is missed: 3.9 ps at FF on the input path from `scan_in[1]` into its chain's first register, and 4.9 ps on the worst internal path (`u_fft/u_line4.g_entry[2].im_q[21]` to `g_entry[3].im_q[21]`), which the plan and integration notes state as the allowance | `signoff run`, slew margin run, `e5f6f63` |
| core insertion delay at SS | 350 ps | 322.7 ps | `make own-checks`, slew margin run, `e5f6f63` |
| core skew at SS | 80 ps | 59.4 ps, the earliest register at 263.3 ps below `core_clk_branch101` (91.9 ps on the layout of run record "Frozen outline" before the clock repairs) | `make own-checks`, slew margin run, `e5f6f63` |
| stream skew at SS | 80 ps | 40.5 ps | `make own-checks`, slew margin run, `e5f6f63` |
| clock slew at register pins, TT | 60 ps | 49.1 ps (core), 39.6 ps (stream), no pin over; `clocks` passes | `make own-checks` and `signoff run`, slew margin run, `e5f6f63` |
| clock distribution layers | M6 and M7 apart from pin access: below M6 only within 2 um of a pin, at most 2 um a pin | missed: 10.5 um below M6 away from pins on 12 nets (3.8 um at most, on `core_clk_region1_net`); every net within 2 um a pin (1.21 um at most); 93.3% of all distribution wire on M6 and M7 | `make own-checks`, slew margin run, `e5f6f63` |
| SLVT share | 25% of cells or less | 20.5% | `make own-checks`, slew margin run, `e5f6f63` |
| outline | 3:2, 53% starting utilization, die 72,099 to 72,100 um2 (frozen at RTL freeze) | 328.86 x 219.24 um, 72,099 um2 by sign-off's count; 52.8% starting utilization, 55.0% routed | `signoff run` (`goals`), slew margin run, `e5f6f63` |
| cells | about 50,000 planned | 100,062 at synthesis (93,682 without buffers and ties; `size` passes against the 100,000 that the design description now plans); 102,139 routed without taps and fill | slew margin run, `e5f6f63` |
| static IR drop | 3% per rail | 0.92% VDD (6.5 mV), 0.91% VSS, worst at the FFT delay-line register file (map `runs/ir_vdd.png`) | `signoff run` (`ir`), slew margin run, `e5f6f63` |
| power | reported | 173.7 mW on the workload (macros 126.7 mW by their Liberty views) | `signoff run` (`power`), slew margin run, `e5f6f63` |
| routing | no open, short or violation | clean after 7 iterations; `routing` passes: 0 of 104,659 signal nets open, 0 shorts, 691,828 um of wire | `signoff run`, slew margin run, `e5f6f63` |
| DRC and LVS | no class of error beyond a stock block's | `drc` passes: 0 markers in the judged rules of the kit's deck (258 rules, 146 of 726 windows); 81,783 markers in 18 rules that stock blocks break too, not judged; `lvs` passes (7 of 7) | `signoff run`, slew margin run, `e5f6f63` |
| electrical | slew and capacitance within limits | `electrical` passes: worst slew 259.3 ps at SS, 212.0 ps at TT and 212.9 ps at FF against 320 ps; capacitance 18.2 fF at most against 23.0 fF | `signoff run`, slew margin run, `e5f6f63` |
| final netlist against the RTL and the synthesized netlist | proved equal | `equiv` and `rtl` pass; `gatesim` passes 24 of 24 (12 bench cases on the synthesized and the final netlist, from four initial states each) | `signoff run`, slew margin run, `e5f6f63` |
| scan chains | 16 core and 2 stream chains, flushed | 18 chains of 928/929, 196 and 463 flops; the flush of the final netlist passes | `make scan-flush`, slew margin run, `e5f6f63` |
| high-severity review findings caught | each planted and caught | 15 of 15 faults fail their bench run or test; 3 review rows need a layout and are judged by the own clock report | `signoff run` (`faults`), slew margin run, `e5f6f63` |
| hand-off views | built and checked | GDS, LEF (SIZE 328.86 BY 219.24), netlists, Liberty at SS, TT, FF and shift (the shift model with setup and hold arcs on `scan_en`), SPEF, SDC of both modes, exceptions of both modes for flat timing, scan chain description, memory map: `handoff_check: PASS`; netlist and SPEF read back, and a SPEF copy with a renamed net is refused; exceptions find all their pins in a top of two instances; `rebuilt` passes (10 of 10 committed views equal) | `make handoff` and `signoff run`, slew margin run, `e5f6f63` |

## Status

Release 1.0 is not reached. The layout of record is signed off (`SIGNOFF PASS fpe: 30 passed;
not applicable: frozen, antenna, levels, record`), but the first two items below stand in
`signoff/pending`, so `make signoff` exits with an error, and the third is a narrow miss of an
aim:

- Output SNR misses 60 dB on part of the chirp sets (`make snr-weak-chirp` reads 59.0 and
  59.8 dB), and no scaling with 16-bit stores and one block exponent per pass can meet it at
  weak input chirps (see the known limits below).
- The clock distribution misses the plan's pin-access rule ("Scarp-FPE design plan", section
  "Clocks"): 10.5 um of wire below M6 away from pins on 12 nets (3.8 um on
  `core_clk_region1_net`), though every net keeps within 2 um of access wire a pin (1.21 um at
  most). 93.3% of all distribution wire is on M6 and M7.
- Hold at FF for flat timing at a top is aimed at 5 ps ("Scarp-FPE design plan", section
  "Clocks"). Sign-off reads 4.9 ps on the worst path inside the block, from
  `u_fft/u_line4.g_entry[2].im_q[21]` to `g_entry[3].im_q[21]`, and 3.9 ps on the input path
  from `scan_in[1]` into its chain's first register. The plan and the integration notes state
  4.9 ps as the allowance that the layout of record gives the top. This aim has no pending row,
  since sign-off's hold limit is 0 ps.

The layout of record is that of run record "Slew margin at global routing": `make flow` from an
empty build folder at `1e34e29` (1 h 48 min on this machine, detailed routing 59 min, 38.8 GB
at 8 threads), views committed at `e5f6f63`, and `make signoff SIGNOFF_FLAGS=--record` at
`e5f6f63` (47.4 min). It carries the clock repairs (leaf delay buffers in the tree script,
`936e6dd`; M6 rows and M7 columns that the straps close kept from the second global route,
`93905c9`), which meet the core skew (59.4 ps at SS, insertion 322.7 ps) and the per-pin access
bound. The global route stage's repair keeps 40% of the slew limit in hand (`1e34e29`): with
the placement's 20% the layout of run record "Clock repairs routed" failed `electrical` on the
loads of one 106-load net of the pair write queue (327.1 ps at SS, 333.2 ps at FF against
320 ps), whose global-route estimate had read 201 ps. On the layout of record the worst slew is
259.3 ps at SS.

The ECO stage no longer routes the distribution nets again (`84225e7`): on the layout of run
record "Clock repairs routed" it left 188 violations after six repair iterations (75 min), and
the nets' guides already lie on M6 and M7, so a route on them cannot remove the cause. The code
stays in `flow/eco.tcl` (`route_clock_nets`) and last ran in the flow at `525f87f`. The stage's
hold step after its last route (`flow/eco_hold.tcl`, `e03053e`) runs only when the stage
routes, which it did not on the layout of record (18 threshold-voltage swaps, nothing routed).
The ECO stage's delay-cell branch did not run in the flow of the layout of record, since no
hold endpoint was under 0 ps; its retry after a pin without an access point (DRT-1231) ran on
the layout of run record "Clock repairs routed", three times, in the route that failed. A trial
with a 6 ps target ran the delay cells through with the router's own schedule (9 delay cells,
18 nets routed again, 43 min, 41.4 GB at 8 threads), but that layout was not signed off (run
record "ECO stage"). `signoff run --release` was not run on this layout.

CI (`make test`) passed in 29 minutes in a trial on a clean clone of `1e34e29` with a copy of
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
- The ECO stage's routing took 47 to 95 minutes where it ran (47 on the layout of run record
  "Frozen outline", 75 on that of "Clock repairs routed", where it failed), nearly all of it
  the router's pin access and one iteration over the whole die for each of its steps; when it fails or is stopped the layout goes on with the swaps
  alone and a note that the own checks report. It now routes only delay cells for hold under
  0 ps.
- The flow's own drop analysis uses default activity at the slow corner and reads about 11%,
  with its worst point in the FFT twiddle ROM (`runs/ir_vdd_flow.png`), so only sign-off's
  figure judges the grid.
- The regions of the core tree are balanced on the tree stage's M5 estimate, which pads the near
  regions; region 1 carries delay buffers, and the slowest core path runs through it (run
  record "Clock tree from the corner"). The skew moved with the placement (91.9 ps on the
  layout of run record "Frozen outline", its earliest register below a branch of two leaves,
  and 71.8 ps on that of release 1.0). The leaf delays of `936e6dd` hold every leaf within 20 ps
  of the target at the tree's estimate, but that estimate reads leaves 15 to 48 ps later than
  the routed layout, depending on their place, and that error is not balanced; the layout of
  record reads 59.4 ps routed, its earliest register again below `core_clk_branch101`, so the
  80 ps are met with 20.6 ps to spare, not by construction.
- The flow and sign-off reference the input and output budgets to different register clock
  pins, so the flow's port slack differs from sign-off's by several picoseconds (10.8 ps of
  input hold at FF on the path from `scan_in[3]` in the flow's report, where sign-off read 5.2
  ps on the layout at `e95ab67`, run record "Release 1.0").
- The scan flush shifts both domains on one clock edge, so it checks each chain's connection and
  order but would not see a chain that crosses domains. Shift timing is left to sign-off.
- The second global route of the clock distribution nets sees the layers' blockages and the M6
  rows and M7 columns that the supply straps close, but not the other nets' guides. On the
  layout of record the detailed router left its guides for M5 or M4 on 12 nets. On the layout
  of run record "Clock repairs routed" (11 nets) the three largest runs were read, and one
  crosses M6 rows that seven data wires fill at a junction of its net; the other nets were not
  read one by one, and none was read on the layout of record.
- The global route stage's repair keeps 40% of the slew limit in hand because sign-off's
  extraction read one net at 1.63 times that stage's estimate; the ratio was read on that net
  only (a second net of 106 loads stayed below 1.27), and a net whose ratio exceeds 1.67 would
  still pass the repair and miss the limit.
  No stage of the flow judges slew on the routed wire before sign-off.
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
