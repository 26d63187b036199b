The response gap behind frames for this node
============================================

The interface specification (The node) states when a pending response may start on ``ring_out``: after three
cycles of ``ring_in`` in a row that carry no word that the node forwards, the last of them idle, where such
cycles are idle cycles, words of frames for this node and words of a passing frame past its 11th, and the idle
cycle that ends a refused frame counts only as the last. The rule was derived from ``mau_ring_node``'s start
condition (a response pending, the bypass FIFO empty, the input register idle and ``ring_out`` idle in the
cycle before) and then checked in a Verilator simulation of the node alone. The bench was a one-off probe and
is not in the tree, so it is not part of ``make`` or CI.

Bench
-----

The node ran on one clock with ``core_reset`` low. A model of the core acknowledged each command and raised
its completion 3 to 80 cycles later, 10% of them dropped. The bench drove ``ring_in`` from a queue whose every
cycle it labelled (a forwarded passing word, a passing word past the 11th, a word of a frame for this node, an
idle cycle), marked the idle cycle in which the node refused a frame, and at every response start compared the
three cycles before it with the rule. Where the rule held and nothing was queued at the first of the three
cycles, it required a start.

What it gave
------------

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Case
     - Result
   * - Random passing frames of 1 to 14 words and accepted, refused, short, long and unknown frames for this
       node, gaps of 1 to 4 cycles, four seeds of about 725,000 cycles
     - about 12,900 starts a seed, none off the rule; the refused frame's idle cycle was the last of the three
       at about 11,800 of them and never earlier; the rule with nothing queued was met about 4,400 times a seed
       and a start followed each time
   * - The same run judged by the former wording (words of frames for this node counted as busy)
     - 11,914 starts off that wording (seed 1): the check fails on the wording that the change replaced
   * - Passing frames of 2 to 12 words with single gaps, every third replaced by an unknown frame for this node
     - the response left two ring cycles after the idle cycle that ended such a frame
   * - Passing frames of 12 words, or of 10 words, with single gaps
     - the response held for the whole stream
   * - One frame for this node among those frames
     - the response left after its idle cycle
   * - A backlog left by a DATA128 response, with a frame for this node among every four 10-word frames
     - each such frame drained three words (6, 3, 0); the next response left at the third such frame, the
       output still busy at the second
   * - A refused frame ending with the rule met at its idle cycle
     - the response started in that cycle and the REFUSED followed it

Not covered
-----------

The bench ran the node alone, on one clock, so the crossings' synchronizers and the core's timing were not
seen; it held ``core_reset`` low, so frames refused in a core reset were not driven (the refusal's path into
the bypass FIFO is the same as for a full frame FIFO). The bench's own code was not kept.
