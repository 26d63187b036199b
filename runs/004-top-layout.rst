Top from placement to sign-off
==============================

The top (26,568 synthesized cells by sign-off's count, the four routed stages as macros) was taken through
scan stitching behind the stages' chains, the clock tree balanced against the stages' clock pin latency, repair
after the tree with the constraints read again, global and detailed routing, hold repair on the extracted
routes, fill and GDS with the stages' GDS merged (``make top-layout``, 8 threads, about 8 minutes). Records
of the runs before H were not kept, and their decisions stand in the comments of the top's flow scripts
(outline, regions, pin order, grid). Five runs decided something since.

===  ==============  =====  ======  =====  ===================================  =========================
Run  Stage reached   WNS    Hold    DRC    Sign-off failures                    Fix for the next run
===  ==============  =====  ======  =====  ===================================  =========================
H    GDS, sign-off   pass   pass    fail   gatesim, rtl, crossings, drc,        testbench, crossing
                                           levels, record                       entries, grid, chains
I    GDS, sign-off   pass   pass    pass   rtl                                  chain order
J    GDS, sign-off   pass   pass    pass   not run whole                        none
K    GDS, sign-off   pass   pass    n/a    stopped before drc, none failed      layout constraints
L    GDS, sign-off   +103   +6.4    pass   none (SIGNOFF PASS)                  none
===  ==============  =====  ======  =====  ===================================  =========================

Slack is in ps, sign-off's at SS (setup) and FF (hold).

Run H
-----
The first whole sign-off of the top failed six checks:

* ``gatesim``: the testbench counted deliveries while the core was in reset, where the routed netlist's
  outputs are not yet defined. The testbench now ignores them, as the interface specification allows.
* ``crossings``: the crossing entries named the reset synchronizer's output, where the layout's netlist has the
  registered copies (``core_reset_command``, ``ring_reset``). The entries now name the copies.
* ``drc``: markers at the via cuts of the grid above M6, where the grid generator's own cut pitch is too
  tight for the deck. The grid now has M7 straps, with a cut pitch of 0.08 um from M6 to M7 and from M7 to M8,
  and 0.114 um from M8 to M9.
* ``rtl``: the routed netlist's scan outputs did not pair with the RTL's. Run J changed the chain order.
* ``levels`` and ``record`` failed only because the stage had no passing run recorded yet.

Run I
-----
The new grid passed ``drc``, with setup between +109 and +122 ps and hold between +5.7 and +10.9 ps across
the modes and corners. ``rtl`` still failed.

Run J
-----
Each core chain now runs through its stage's chain first and then through the top's own flops
(``SCAN_TOP_RUN = after_stage``), so the stage's ``scan_out`` pin feeds the top's chain and the top's
``scan_out`` port is driven by the last top flop alone. ``rtl`` and ``equiv`` passed on this run's netlist.

Run K
-----
The top was built again from the committed scripts with ``make top-layout``, on the stage of record 003. The
router's own repair on the extracted routes read a setup miss that sign-off does not see::

    [INFO RCX-0910] Routed: setup slack -176.470, total -180668.816, hold slack 6.742
        0 |  ... | -176.470 |  -181283.6 |   1304 | u_ring_node.outstanding_op\[1\]$_DFF_P_/SE

All 1,304 endpoints were scan enable pins in the ring domain. The layout's constraints give paths from
``scan_en`` and ``test_mode`` ten core periods, but the shared constraints bound every path from ``core_clk``
to ``ring_clk`` by one period, and a maximum delay outranks a multicycle path. Sign-off holds both ports by
case analysis in ``func`` and times them at 10 ns in ``shift``, so it passed slack, but the repair spent its
effort on these pins, and the top's tree came out with 46.1 ps of skew at SS, over the project's 45 ps. The
layout's constraints now give the same ten periods from both ports into the ring domain as a maximum delay.
The run's sign-off was stopped during drc, with every check before it passed, to sign off run L instead.

Run L
-----
With the new constraint line the routed repair read +93.3 ps of setup and +6.4 ps of hold, and the top's
tree has 27.9 ps of skew at SS, with each stage's clock pin plus its own insertion delay within 12.5 ps of the
top flops' mean. The whole sign-off passed 29 checks (``SIGNOFF PASS mau_top-base``), with the stage's passing
run read by ``levels``.

=====================  =========  =========
Figure                 Run K      Run L
=====================  =========  =========
Routed repair, setup   -176.5     +93.3
Routed repair, hold    +9.8       +6.4
Sign-off setup, SS     pass       +103.2
Sign-off hold, FF      pass       +6.4
Skew at SS (script)    46.1       27.9
Placed cells           n/a        40,358
Static drop            n/a        1.92%
Power                  n/a        356.7 mW
=====================  =========  =========

The power counts each stage at its own run's 75.6 mW and each replay SRAM at 4 mW. The top's own drop of
1.92% is close to its 2% share of the 3% per rail, and the stage's adds 0.81%, 2.72% in all. It was fed over
every M9 strap, since no bump map exists yet. Not judged: antennas and metal fill (the kit has no rules for
either), and paths through the SRAMs, whose views are typical only, so those figures are estimates.
