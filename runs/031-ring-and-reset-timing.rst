Ring and reset timing behind the interface's figures
====================================================

The interface specification and the specification now give the ring node's command times, the window in which
a frame near a core reset may be judged against the core's state, the ring gap behind cut frames, the copy to
completion times of the command unit and the first slot after the sweep. Each figure was derived from the RTL
first and then checked in a Verilator simulation of ``mau_top`` at the rated clocks (943 ps and 5 ns). The bench
drove frames onto ``ring_in``, moved ``core_rst_n`` against the frames' idle cycles and read the node's and the
command unit's registers. It was a one-off probe and is not in the tree, so it is not part of ``make`` or CI.

What it gave
------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Case
     - Simulation
     - Documents
   * - Idle cycle on ``ring_in`` to the response's first word, command that completes at once (ID, mask and
       target 5 reads)
     - 35 ns, every phase tried
     - at most 45 ns (9 ring cycles)
   * - The same, stage command (stage 0 and 3 reads, a state write)
     - 75 ns
     - at most 80 ns (16 ring cycles)
   * - The same, ``FLOW_KEY_MASK`` write with the block idle
     - 40 ns
     - 3 core cycles more than a register write
   * - Core's copy to its completion
     - 2 core cycles, 41 for a stage command, 5 for the mask write
     - the same
   * - Frame's idle cycle after ``core_rst_n`` falls, in 0.5 ns steps
     - accepted up to 1.5 ns, refused from 3.0 ns, either between
     - window from two ring cycles before the edge to one after
   * - The same after ``core_rst_n`` rises
     - refused up to 2.5 ns, accepted from 3.0 ns
     - the same window
   * - Earliest slot on stage 0's inputs after the core reset ends
     - cycle 266 (a token), 269 (a vector); the sweep writes in cycles 1 to 256
     - the 266th cycle
   * - Response behind passing frames, by words and idle cycles between them
     - out during 13/1, 12/2 and 14/1; held for the whole stream at 10/1, 11/1, 12/1, 11/2 and 9/2
     - up to 12 words with single gaps, or up to 11 with two, hold it back

Not covered
-----------

Verilator models no metastability, so the late sample at each synchronizer that the documents' longest times
include was not seen. It comes from the RTL alone: one more core edge before the copy and one more ring edge
before the capture. The probe ran one clock ratio, the rated one.
