Strip revision, first global route
==================================

The strip revision cedes the north tenth of the base outline. The floorplan script now takes the die height in
whole rows below the base revision's north tenth, and everything else as in the base revision: the same netlist,
constraints, stage origins and pin order (``make top-layout TOP_VARIANT=strip``). The north band region then
ends at the core's edge. The outline came out at 636.336 x 190.890 um, with the stages still ending at
171.180 um.

The run was stopped after global routing, which overflowed by two orders of magnitude more than the base
revision's::

    [WARNING GRT-1285] 2703 nets must cross the edge of the area from (0.0, 0.0) to (136.2, 190.9) um,
      but at these settings the router counts 748 tracks across it, so the route can't finish.
    [INFO GRT-9011] Tightest area (136.8, 168.7) (139.1, 171.0) um: 3110% of what detailed routing can fill

=====  =========  =========
Layer  Base L     Strip
=====  =========  =========
M2     0          35,198
M3     1          1,014
M4     0          34,435
M5     0          972
M6     4          34,261
M7     0          6,073
Total  5          111,953
=====  =========  =========

The figures are the global router's overflow in tracks.

Cause
-----

The stages block M1 to M6, and M7 runs north to south, so every wire between the west region and anything east
of it must run east to west on M2, M4 or M6 above the stages. In the base revision that band is 37.8 um tall
(from the stages' halo at 173.35 um to the core's edge at 211.14 um), and it holds the ring node and the command
unit, the release transport, the freeze distribution and the scan wires. The strip leaves 16.5 um, which has
about 750 tracks for the 2,703 nets that cross. The specification's derivation of the strip (section Strip
revision) counted the band's registers but not its wires.

Open
----

The strip revision is not built. A fix must reduce the wires over the stages or give them another layer, for
example by placing the command unit and the ring node in the west region, where their wires to the issue
section stay, and carrying the completion and freeze wires through the stages' channels. Nothing was tried
beyond this run.
