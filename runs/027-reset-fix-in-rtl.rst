Reset crossing fix in the RTL
=============================

Release 1.2.1 carried the fix of design review R28 as a metal-only ECO on release 1.2's layouts. Its RTL change
was a patch that make applied to a copy of the RTL, since the frozen design's RTL had to stay as it was for its
database to be rebuilt (records 021 and 024 to 026). Release 1.3 is a new base-layer spin, so the fix goes into
``rtl/`` itself and the ECO flow leaves the main line. It stays buildable from commit cbb9016 (release 1.2.1).

The patch was applied to ``rtl/`` unchanged (commit 9a533ee): the command unit, the ring node and
``mau_top.sv``. ``rtl/`` is therefore byte for byte the copy that release 1.2.1 signed off. No synthesis,
layout or sign-off run was made on it for this record.

What changed
------------

=====================================  ===============================================  =====================================
Item                                   Release 1.2.1                                    Now
=====================================  ===============================================  =====================================
R28 fix                                patch applied to ``build/eco/rtl``               in ``rtl/``
Proof against the frozen RTL           command unit and ring node from ``rtl/``         from release 1.2.1's RTL, then
                                                                                        ``rtl/`` against its patched copy
Reset crossing bench, passing run      patched copy, outside CI                         ``rtl/``, in ``make ci``
Reset crossing bench, failing run      ``rtl/`` (the unpatched RTL), outside CI         frozen RTL from the history, in CI
Top testbench on the fix               ``make sim-eco``                                 ``make sim``
Ring model of the design               ``ring_crossing_eco``, 9,935,406 states          ``ring_crossing``, 5,306,046 states
Ring model, failing case               ``ring_crossing_free``                           ``ring_crossing_frozen``
``make``                               both revisions, both ECO revisions, hand-off     both revisions and their hand-off
                                       of all four
=====================================  ===============================================  =====================================

Removed from the main line: ``eco/`` (the patch and the two layout scripts), the ECO's synthesis, proofs and
layout rules in ``tools/``, the two ECO sign-off configurations, the mask comparison and its script, and the
targets ``signoff-eco``, ``signoff-base-eco``, ``signoff-strip-eco``, ``checks-eco-layout``,
``check-eco-masks*``, ``eco-rtl``, ``eco-synth``, ``equivalence-eco-*``, ``sim-eco`` and ``handoff-eco``.

Proof against the frozen RTL
----------------------------

The RTL frozen at commit f53d1cf is still the reference. The units that R28 did not change are proved from
``rtl/`` as before. The command unit, the ring node and ``mau_top.sv`` differ from the frozen RTL by the fix, so
they are proved in two steps. The equivalence checker proves the command unit and the ring node of release
1.2.1 (commit cbb9016, taken from the history) against the frozen RTL, and ``same_text`` holds release 1.2.1's
``mau_top.sv`` to the frozen text. ``make rtl-r28-proof`` then takes release 1.2.1's RTL and its patch from the
history, applies the patch as make did in that release, and compares every file of ``rtl/`` with the result.
An equivalence job of a changed unit against its patched copy would compare identical text, so the comparison
stands in for it.

``make polarity-proof`` from an empty ``build/polarity_proof`` passed in 1 minute 18 seconds:

==============================  ==============================  ===================================  =========
Job                             Reference                       Other design                         Result
==============================  ==============================  ===================================  =========
``mau_stage``                   frozen                          ``rtl/``                             3,372 of 3,372 bits inverted, pass
``mau_issue``                   frozen                          ``rtl/``                             1,640 of 1,640, pass
``mau_egress``                  frozen                          ``rtl/``                             512 of 512, pass
``mau_command_unit``            frozen                          release 1.2.1                        128 of 128, pass
``mau_ring_node``               frozen, slot gate enabled       release 1.2.1                        228 of 228, pass
``ring_node_rewrite``           frozen, slot gate enabled       frozen                               0 of 0, pass
``same_text``                   frozen                          ``rtl/``, and ``mau_top.sv`` of      pass
                                                                release 1.2.1
``rtl-r28-proof``               release 1.2.1 with the patch    ``rtl/``                             27 files equal
==============================  ==============================  ===================================  =========

::

   27 files equal to release 1.2.1's RTL with the R28 patch

Both copies of the stage's RTL with one edit still end not equivalent (``case_complement``, ``case_bit``).

Each new check was seen to fail on a bad input:

* The comparison's own case, a copy of ``rtl/`` with the ``!`` taken out of ``!ring_in_reset`` in the command
  unit, fails on that file alone, and ``make rtl-r28-proof`` requires that::

     rtl/mau_command_unit.sv differs from release 1.2.1's RTL with the R28 patch, or is missing on one side
     26 files equal to release 1.2.1's RTL with the R28 patch

* By hand, release 1.2.1's RTL without the patch against the patched copy: the command unit, the ring node and
  ``mau_top.sv`` differ, 24 files equal.
* By hand, ``same_text`` with ``mau_top.sv`` left out of the R28 files: ``rtl/mau_top.sv differs from the
  frozen RTL``, exit 1.
* By hand, the command unit and the ring node of ``rtl/`` against the frozen RTL, in the jobs above: both end
  not equivalent (exit 1), with registers that pair under no polarity, as the fix's changes must.

Reset crossing bench
--------------------

``tb/mau_reset_crossing_tb.sv`` now runs on ``rtl/`` (``make sim-crossing``) and, as the failing case, on the
frozen RTL that ``git archive`` takes from commit f53d1cf (``make sim-crossing-frozen``). Each run took 1 to
3 seconds in the four-state simulator with an empty HOME, so both are in ``make ci``.

=========================  ==========================================================================  =============
Run                        Summary lines                                                               Verdict
=========================  ==========================================================================  =============
``make sim-crossing``      scenarios 139: node sends 418, core copies 418, completions raised 409,     PASS
                           kept 383; requests 418: answered 296, refused 3, lost in ring resets 119
``sim-crossing-frozen``    124 errors, the first at core cycle 11650 (tag 35 not answered within 6000  FAIL, as
                           cycles, node outstanding 1, core accepted 0); node sends 232                expected
=========================  ==========================================================================  =============

The figures equal those of record 021 on the patched copy and on release 1.2.1's RTL.

The four-state reset check of the top's RTL (``check-reset-x-rtl``, in CI) passed on ``rtl/``: ``X CHECK PASS
397 core cycles, 16 vectors out, 3 ring words``.

Top testbench
-------------

``make sim`` passed every entry on ``rtl/``, with the testbench and reference model unchanged. The six entries
that record 021 lists for the patched copy have its cycle counts:

===============================  ==========  ==========
Entry                            Verdict     Cycles
===============================  ==========  ==========
``workload``                     PASS        23,979
``conflicts``                    PASS        40,426
``tables``                       PASS        137,536
``backpressure``                 PASS        53,104
``core_reset``                   PASS        50,039
``ring_reset``                   PASS        28,136
``ring_frames``                  PASS        22,271
``token_replay``                 PASS        30,500
``mask_change``                  PASS        39,318
``conflicts``, seed 2            PASS        40,638
``backpressure``, seed 3         PASS        52,261
``tables``, seed 4               PASS        137,181
===============================  ==========  ==========

The workload still gives 2.00 vectors a cycle and 42 cycles of latency.

Models
------

``model/ring_crossing.m`` is now the design's crossing by default. The two rules on the reset sequence, which
only the frozen crossing needed, left the model with their timing state, and the bound on the core's
synchronizers is always on. The model of the fix also held the node's next command while the node saw a
completion request, which the RTL does not do (record 021 found that part unnecessary, on an earlier model). We
checked that model both ways before the change: 9,935,406 states in 127 s with the hold, and 11,231,850 in 140 s
without it, both passing. The hold is gone, so the model now matches the RTL. ``make model`` on two threads
took 2 minutes 15 seconds:

=========================  ==========  ======  ====================================================
Model                      States      Time    Result
=========================  ==========  ======  ====================================================
``issue_pipeline``         1,260,501   60 s    pass
``ring_crossing``          5,306,046   59 s    pass, every cover hit
``ring_crossing_frozen``   15,826      0 s     error, as expected
=========================  ==========  ======  ====================================================

::

   ring_crossing_frozen: error found as expected, Assertion failed: build/model/ring_crossing_frozen.m:332.9-67:
   command held while requested

This is the first fault of record 021, found at a smaller state count because the model no longer carries the
rules' timing state.

Power-up
--------

The crossing's flags have no start state of their own. The core clears them only in a reset during which it
sees the ring reset, so at power-up both ports must be low together for long enough. The ring port's fall takes
at most three ring edges through its synchronizer and one more into ``ring_reset_command``, and the core needs
at most four of its own edges to see it and act, 23.8 ns in all. The specification asks for 25 ns.

To see that the rule matters, a copy of the crossing bench (not committed) started both ports low, let the ring
port rise at 6.5 ns and the core port at a chosen time, and ran no scenario after the first read:

=================  ===========================================================
Core port rises    Result
=================  ===========================================================
8, 9 and 10 ns     FAIL, ``core side of the crossing unknown`` from cycle 312
11 to 40 ns        PASS
=================  ===========================================================

The simulator's synchronizers take two edges and the clocks have one phase, so the limit seen here (11 ns) is
below the worst case.

Not checked
-----------

* No sign-off, synthesis or layout ran on the new ``rtl/``. The top's sign-off configurations still list
  ``ring_reset`` in the crossing entry of the reset copies, where the command unit now takes
  ``ring_reset_command``, as the ECO configurations of release 1.2.1 listed it.
* ``make ci`` was not run as a whole, since it runs the sign-off command. Its new steps and the four-state
  reset check were run by hand with an empty HOME, and ``make -n ci`` and ``make -n all`` name no missing
  target. ``make sim-crossing-frozen`` needs the history back to commit f53d1cf in the CI checkout.
* The 25 ns bound is derived, not simulated at its edge, and no timing run checks the clock ratio.
* ``ring_reset_command`` is a new register of the ring domain. Which scan chain it joins is left to the layout.
