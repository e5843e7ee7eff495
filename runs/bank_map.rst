======================================
Pair write queue and the bank map
======================================

Runs: ``python3 model/schedule_sweep.py -j 2`` (about 21 minutes) before and after commit
``efce0ea``, and the bank unit bench with fixed drain waits (not committed).

The plan's map put word ``(a, b)`` in bank ``a[3:0] ^ b[3:0]``. The four pairs ``4j`` to
``4j+3`` of a line have ``k = bitrev7(2m)`` with equal ``k[3:0]``, so they hit one bank, which
takes a pair every two cycles, exactly their arrival rate. Any read conflict then backs the
queue up. A drain that waits one or two cycles before every line, as behind a slightly slow
sink, filled the eight-entry queue at every latency from 150 to 190, and with the next pass 1
800 or more cycles behind the drain the queue overflowed, which loses pair writes.

The fix hashes the upper word bits into the bank: ``a[3:0] ^ b[3:0] ^ {a[5:4] ^ b[5:4],
2'b00}``, address unchanged. The map stays a bijection and every aligned group of 16 reads of a
row or column still hits 16 banks.

.. list-table:: Pairs waiting when a pair arrives, and held in one cycle (L = 150 to 190, G = 200)
   :header-rows: 1

   * - Pattern
     - Plan map
     - New map
   * - no waits, next pass 1 0 to 1,000 cycles behind
     - 3 / 4
     - 2 / 3
   * - random waits between lines
     - 4 / 5
     - 3 / 4
   * - drain waits 1 cycle a line
     - 62 / 63, overflow
     - 3 / 4
   * - drain waits 2 cycles a line
     - 120 / 121, overflow
     - 2 / 3
   * - drain waits 3, 10 or 40 cycles a line
     - 3 / 4
     - 2 / 3

The bank unit bench with the new map read every sample back against an ideal memory in 69
runs, at most three pairs waiting. With the plan map the same drain-wait runs filled the queue
at L = 162 and tripped the overflow assertion at a next-pass offset of 1,000. The model tests
keep the plan map's failing case as a regression test. Not checked: offsets beyond 255 are
sampled in steps of 13, not every one.
