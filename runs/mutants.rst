=======================
Mutants and their tests
=======================

Runs: ``signoff run signoff/fpe.toml --only mutants``, first at commit ``81143a4``, then after
the cases of commit ``f4674da``.

The first attempt failed before any mutant: with every mutant off, the ``workload`` run failed
on the Verilog that Yosys writes back (``output beat 1 ... got f815096c00000000000000000a44fdd7``).
The drain's packing register was written through a variable part-select, and slots 1 and 2
were lost in that reading. An explicit case on the slot index (commit ``81143a4``) gives the
same logic in both readings.

.. list-table::
   :header-rows: 1

   * - Draw
     - First run (commit ``81143a4``)
     - After the new cases (commit ``f4674da``)
   * - all modules, 30
     - 28 caught, 2 survived
     - 30 caught
   * - control logic, 20
     - 18 caught, 2 survived
     - 19 caught, 1 equivalent

The survivors and their tests:

* ``block_scale.sv`` store-shift compare constant: no case ran a pass at a store shift of 0.
  The ``store_shift`` case holds a sparse frame whose passes 1 to 3 clamp at 0.
* ``scale_sum_ring.sv`` bit 6 of a shifted line sum: no line sum sat near a store-shift step.
  The second ``store_shift`` frame is tuned with the model so that two line sums plus 2048 are
  exactly powers of two.
* ``stream_tx.sv`` output packet down-count: the only abort was in the first output packet.
  ``reset_core_drain`` now cuts the second packet.
* ``packet_parser.sv`` frame-number load enable stuck at 1 (still a survivor): no input reaches
  it, because the parser reads no header between a frame header and the use of its number and
  row bound, and a reset drops the held header. The prover did not settle it within its limit.
