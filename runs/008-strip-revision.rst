Strip revision
==============

The strip revision cedes the north tenth of the base outline. The floorplan script takes the die height in whole
rows below the base revision's north tenth, and everything else as in the base revision: the same netlist,
constraints, stage origins and pin order (``make top-layout TOP_VARIANT=strip``). The outline came out at
636.336 x 190.890 um, with the stages still ending at 171.180 um. Two runs decided something.

Run A
-----

The north band region ended at the core's edge. The run was stopped after global routing, which overflowed by four orders of magnitude more than the
base revision's::

    [WARNING GRT-1285] 2703 nets must cross the edge of the area from (0.0, 0.0) to (136.2, 190.9) um,
      but at these settings the router counts 748 tracks across it, so the route can't finish.
    [INFO GRT-9011] Tightest area (136.8, 168.7) (139.1, 171.0) um: 3110% of what detailed routing can fill

=====  =========  =========
Layer  Base L     Strip A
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

A count of the nets that cross the west region's east edge on the placed strip layout gave 2,659, of which
2,100 end at ring node cells and 319 at command unit cells. The band over the stages had become too small for
the node's registers and the logic that follows them, which spilled into the west region.

Run B
-----

In the strip revision the ring node and the command unit now stand in the north 40 um of the west region
(1,595 registers in 1.1 to 112.1 by 149.8 to 189.8 um), clear of the issue freeze box. The completion from
the egress now runs the length of the die in one cycle, as the freeze already does. The base revision keeps its
band over the stages.

Global routing then overflowed by 10 tracks on 10 edges, like the base revision. The routed repair read
+59.9 ps of setup and +9.0 ps of hold, and the router left no marker. The whole sign-off passed 29 checks
(``SIGNOFF PASS mau_top-strip``), and so did every project check (``make checks TOP_VARIANT=strip``).

=====================  ==========  ==========
Figure                 Base L      Strip B
=====================  ==========  ==========
Die width (um)         636.336     636.336
Die height (um)        212.220     190.890
Sign-off setup, SS     +103.2      +74.3
Sign-off hold, FF      +6.4        +6.9
Flat setup, SS         +34.0       +34.0
Flat hold, FF          +6.2        +7.7
Skew at SS (script)    27.9        35.9
Issue decision slack   +175.3      +255.3
Placed cells           40,358      39,657
SLVT share             1.39%       3.67%
Static drop            1.92%       1.92%
Power                  356.7 mW    356.9 mW
=====================  ==========  ==========

Slack and skew are in ps. The top's worst drop lies over the stages in both revisions, where the grid is the
same. The routed layout is drawn in ``doc/images/mau_top_strip.png`` (``make top-layout TOP_VARIANT=strip``,
by the picture script). The north pins moved down with the edge and kept their order, and the west and east pins kept their
coordinates.
