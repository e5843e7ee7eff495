===========================
Stock clock tree trial
===========================

Run: the flow's stock clock tree stage (``make cts`` of OpenROAD-flow-scripts, variant
``c864060``) on the placed database of commit ``c864060``, with the project's post-tree hook
(constraints read again with the clock tree built, then timing repair). The run was stopped
during hold repair because it no longer converged.

The tree builder split the core clock into a macro tree (134 sinks) and a register tree
(3,894 sinks above the gated branches) and built every clock-gate output as a net of its own.
Setup after the tree started at -52.3 ps on the pass-start path into the line accumulator of
``u_chirp_pre`` and was repaired to +2.1 ps by sizing alone. Hold then failed at 8,954
endpoints, worst at the write data of the input FIFO register files::

    [INFO RSZ-0046] Found 8954 endpoints with hold violations.
            0 |  0 |     0 |  0 | +0.0% | -139.834 | -91173.445 | u_in_fifo.u_ram_low/u_macro/wdata_in[7]
        11590 |  0 | 15269 |  0 | +2.9% |  -77.694 | -12303.722 | u_in_fifo.u_ram_low/u_macro/wdata_in[20]

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Hold buffers
   * - after the tree
     - -52.3
     - -139.8
     - -91,173
     - 0
   * - after setup repair
     - +2.1
     - -139.8
     - -91,173
     - 0
   * - when stopped
     - not reported
     - -77.7
     - -12,304
     - 15,269

The register files' write clocks are on the macro tree, which arrives far from the stream
registers that feed them, and the repair adds one buffer at a time at each of thousands of
macro input pins. The fix follows the plan rather than the stock tree: a placed trunk to a root
at the bank hub, the macro clock pins hung on the register tree next to the flops that drive
them, and hold delay placed on the shared buses before they fan out. Not measured: insertion
delay and skew, because the run did not reach its reports. No result of this run is used
elsewhere.
