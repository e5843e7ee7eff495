# Views

`memory_map.csv` gives the bank, word address and slot of every sample of a frame. It is
generated from the bank map of the bit-true model by `make memory-map` and is not edited by
hand. The map and the columns are described in "Scarp-FPE integration notes" (Memory map).
