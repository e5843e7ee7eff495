# Parasitics in a session with two corners

`run.sh` times a two-register path (t.v, with hand-written parasitics in
t.spef: 2 kohm and 20 fF on each net) at the fast corner in three sessions
and prints the hold check of r2/D (required, arrival, slack in ps).

Printed by `sh run.sh` with sta 3.1.0 (OpenROAD 26Q2):

| session | required | arrival | slack |
|---|---|---|---|
| slow and fast, `read_spef` once without a corner | 8.75 | 43.34 | 34.59 |
| slow and fast, `read_spef -corner` for each | 8.65 | 45.30 | 36.65 |
| fast alone, as sign-off times a corner | 8.65 | 45.30 | 36.65 |

Read once without a corner, the fast corner's delays differ from those of a
session with that corner alone; read for each corner by name, they agree.
The ECO stage (flow/eco.tcl) therefore reads its parasitics for each corner.
The files here are hand-written for this comparison; none is generated.
