First placement of both levels
==============================

Both levels were placed on the designed floorplans with scan flops swapped in, 5% derates and 28 ps of setup
uncertainty, from the first synthesized netlists (the stage still at eight action units). Figures are the flow's
own at SS after global placement, with ideal clocks.

=====  ==================  ==========  ===========  ==================================
Level  Die (um)            WNS (ps)    TNS (ns)     Note
=====  ==================  ==========  ===========  ==================================
stage  116.2 x 164.2       +28.1       0            placer overflow 0.099, 57.4% placed
top    650.8 x 217.1       -2067.8     -1,055       placer overflow 0.100, 63.3% placed
=====  ==================  ==========  ===========  ==================================

The stage met the target at once. The top's misses came from two causes, each read from the paths:

* Constraints. ``test_mode``, timed on ``core_clk``, reached ``ring_out_valid`` through the reset bypass and the
  ring domain's reset gate, so the core-to-ring bound of 943 ps met the 2.5 ns output budget: -2068 ps. ``scan_en``
  was timed at 943 ps across the die to every stage and egress row.
* RTL. One reset register drove the ready and valid gates at both ends of the die, the command unit's completion
  select took the stage-3 token result across the die in one cycle (-1036 ps unrepaired), and the completion
  crossing's data and the freeze fan-out also spanned the die.

Fixes that followed, each in its own commit: the reset synchronizers feed one register level of copies for each
region, so every reset net stays local; the egress registers the token completion at the east end; the ring
domain's reset gate takes a registered reset, so ``test_mode`` reaches no port through logic; and the layout session
lets paths from ``scan_en`` and ``test_mode`` take the ten core periods of a shift cycle (sign-off times them in
the shift mode). The top's next placements are in the top layout record.

Not run here: clock trees, routing, sign-off. Figures from commit 3c6b8b9 for the top and 65d0f5b for the stage.
