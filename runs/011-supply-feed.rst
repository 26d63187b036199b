Static drop against the chip's feed
===================================

Until this run, sign-off fed the top's static drop analysis at every M9 strap, a source every 5.4 um over the
whole die, and the stage's along the whole length of its M6 pins. No chip feeds a block so. The integration
notes (section Supply feed) derive the feed that the block requires: power bumps at 50 um in a VDD and VSS
checkerboard, 25 um pads, the first VDD bump 25 um from the block's lower-left corner. The stage is fed only
where the top's M7 straps cross its M6 pins. ``scripts/supply_feed.py`` writes both as sign-off's
``[power] sources`` from the routed top, and ``make check-feed`` holds the committed lists to the layouts.

Study on the signed-off layouts
-------------------------------

We first gave the routed databases of runs 003 D and 004 L the new feed, then rebuilt only their grids with
each candidate script in a scratch session (pdngen over the routed cells, signal wires kept) and ran sign-off
with ``--only power,ir``. pdngen leaves out vias that would meet a routed wire, so these figures are a little
pessimistic; the stage's 0.80% fell to 0.41% once the stage was placed and routed with its new grid.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Grid
     - Feed
     - Stage, VDD / VSS
     - Top, VDD / VSS
   * - As signed off (A)
     - every top strap, whole pins
     - 0.81%
     - 1.92%
   * - A
     - bumps, crossings of copy 0 and copy 3
     - 1.14 / 1.35%, 1.47 / 1.16%
     - 3.04 / 2.86% (bumps from the die's corner, 20 um pads)
   * - B: the top's M7 and M9 every pitch for each net
     - bumps, crossings of copy 0
     - 1.19 / 0.94% (stage grid A)
     - 2.05 / 1.89%
   * - B, and M5 pairs every 1.08 um over the stage's SRAMs
     - as above
     - 0.64 / 0.93%
     - as above
   * - C: B with M7 at 0.416 um, M8 and M9 at 1.7 um
     - as above
     -
     - 1.95 / 1.83%
   * - D: B with M7 pairs over each stage from its own origin, and the stage's M5 straps at 0.216 um
     - as above
     - 0.61 / 0.80%
     - 1.61 / 1.51%

Two causes stood out. In the stage the worst drop sat in the state bank's register file. It is 8.4 um wide,
so the stage's M5 straps crossed it once or twice for each net, and its current crowded into those few V4
cuts. M5 pairs every 1.08 um over each SRAM, joined to its M4 pins and to the M6 straps, took it away. At the
top the worst drop sat in the middle of each stage. Sign-off takes the current that a hardened block draws
from a pin shape at the middle of that shape, so each stage's 108 mA entered its 31 M6 pins of each net at
their middles and ran along the pins from the nearest M7 crossing. With the die's M7 pattern that crossing
was 0.75 to 5.4 um from the middle, a different distance for each copy and net. Sign-off's current file of
grid B shows 3.0 to 5.1 mA on that piece of pin, which at 1.3 ohm a micrometre of 0.288 um M6 is 3.5 to
10.6 mV of the 13 to 14 mV. Grid C, wider straps above, changed
little. Grid D lays the M7 straps over each stage from the stage's own origin, in VDD and VSS pairs every
5.4 um, one pair straddling the middle of the pins. Every copy is then fed at the same points, which are the
points that the stage is signed off with, and the figure shows the grid rather than the middle.

Grid D's pairs were placed with sign-off's lumping in mind, and we say so: physically a pair at the middle
is neither better nor worse than one elsewhere, since each net still has a crossing every 5.4 um.

Layouts with grid D
-------------------

The stage and both revisions of the top were laid out again with grid D (commit 0fee977 and the make rules
after it). The stage's whole sign-off passed with a drop of 0.37% on VDD and 0.41% on VSS, at lane 1's state
bank register file. The top's first whole sign-off gave 1.61% on VDD and 1.51% on VSS, at the middle of
stage 3, 1.98% on the worse rail with the stage's added (``make check-ir``), but failed two other checks.

- LVS found one short of VDD, VSS and two signal nets on M4 near the west edge. The top's GDS merge joins
  cells by name, and the stage's new grid had given a via of the top's name a taller M4 enclosure. The
  stage's view GDS now takes its via cells under the stage's name (``flow/gds_for_merge.py``).
- DRC then found 7,803 markers of M4.W.3 over the stages' SRAMs. pdngen sizes a via's M4 to the whole height
  of the SRAM pin it lands on, 0.096 um, an even multiple of M4's minimum width. At the stage's own level
  sign-off draws the SRAM's LEF pins, which cover it, but at the top the kit's SRAM cells inside the stage are
  empty and the via stood alone. Grid A had such vias too, where the stage's few M5 straps crossed the SRAMs,
  and sign-off's DRC, which runs on a sample of windows, had not met them. The stage's grid step now draws
  these vias with an M4 of 0.072 um inside the pin (``flow/mau_stage/after_grid.tcl``). Filling the empty
  SRAM cells with their LEF pins instead was tried and given up: the merged stage was then no longer drawn as
  its library, which LVS failed, and the stage's own DRC found M4 spacing faults at the pins' ends.

The stage laid out again with the shorter vias gave timing views a picosecond apart from the earlier ones,
and the top's tree came out differently. The project's clock check then read a skew of 48.1 ps at SS against
45: the stage reset registers of stages 1 and 2 stood alone on leaf buffers and reached their clock 418.5 and
427.4 ps after the port, 10 ps before any other register, while the replay SRAMs' clock pins came last at
466.6 ps. A smaller ``-max_skew`` for the tree builder (10 and 15 ps) gave the same tree. The top's step after
the tree now puts a buffer in front of the clock pin of any register alone on a leaf; on the base revision that
took four registers and left a skew of 30.3 ps at SS, 26.2 at FF and 27.2 at TT.

The figures of the final layouts, with these fixes, are those of the release run (record 012).

Not checked
-----------

- The chip's own drop (package, bumps, anything above M9) is outside the block's 3% and is the chip's.
- Current density is not judged, since the kit has no current limits. Each bump carries about 20 mA.
- The four copies of the stage were checked to be fed at the same points (``scripts/supply_feed.py`` fails
  otherwise, and did on grid B), so the stage's figure holds for each copy.
