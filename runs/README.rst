Runs
====

One row for each run that decided something. Slack is in ps at SS for setup and at FF for hold; figures marked
(flow) are the layout's own estimate, the others sign-off's. Each record gives the paths or report lines, the
cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 8 8 14 8 24

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - synthesis, stage (001)
     - netlist
     - -78 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 31,590 cells, 9,114 um2
   * - synthesis, top (001)
     - netlist
     - -13 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 26,572 cells, 10,428 um2
   * - first placement, stage (002)
     - global placement
     - +28.1 (flow)
     - 0
     - n/a
     - placer 0.099
     - n/a
     - 116.2 x 164.2 um, 57.4%
   * - first placement, top (002)
     - global placement
     - -2067.8 (flow)
     - -1,055,000
     - n/a
     - placer 0.100
     - n/a
     - 650.8 x 217.1 um
   * - stage A (003)
     - detailed route
     - +12.1 (flow)
     - 0
     - +8.1 (flow)
     - 1 edge
     - 500
     - 5,515 um2 cells, 59.65%
   * - stage B (003)
     - detailed route
     - +11.2 (flow)
     - 0
     - +6.0 (flow)
     - 1 edge
     - 272
     - not measured
   * - stage C (003)
     - GDS, sign-off
     - +34.0
     - 0
     - +5.6
     - 1 edge
     - 0
     - 5,575 um2 cells, 56.18%
   * - stage D (003)
     - GDS, sign-off
     - +34.7
     - 0
     - +9.1
     - 2 edges
     - 0
     - 5,620 um2 cells, 56.43%
   * - top H (004)
     - GDS, sign-off
     - pass
     - 0
     - pass
     - not recorded
     - fail
     - not measured
   * - top I (004)
     - GDS, sign-off
     - +109
     - 0
     - +5.7
     - not recorded
     - 0
     - not measured
   * - top J (004)
     - GDS, sign-off
     - not run whole
     - n/a
     - n/a
     - not recorded
     - n/a
     - not measured
   * - top K (004)
     - GDS, sign-off
     - -176.5 (flow)
     - -180,669 (flow)
     - +9.8 (flow)
     - not recorded
     - not run
     - not measured
   * - top L (004)
     - GDS, sign-off
     - +103.2
     - 0
     - +6.4
     - 5 edges, free tracks
     - 0
     - 636.3 x 212.2 um, 40,358 cells, 6,339 um2
   * - top strip A (008)
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 111,953 tracks
     - n/a
     - 636.3 x 190.9 um
   * - top strip B (008)
     - GDS, sign-off
     - +74.3
     - 0
     - +6.9
     - 10 edges, free tracks
     - 0
     - 636.3 x 190.9 um, 39,657 cells, 6,273 um2
   * - hand-off views, base and strip (009)
     - hand-off views, plain timing session
     - +103.2 base, +74.3 strip
     - 0
     - +6.4 base, +6.9 strip
     - n/a
     - n/a
     - as top L and strip B
   * - size as built (010)
     - cells of stage D and top L counted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 152,635 logic and 194,862 placed cells in all levels
   * - drop study on grids A to D (011)
     - drop on the routed layouts of 003 D and 004 L, grid rebuilt
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 0.61 / 0.80% stage, 1.61 / 1.51% top at the chip's feed (grid D)
   * - top M, first whole run on grid D (011)
     - GDS, sign-off, failed
     - +84.1
     - 0
     - +11.6
     - n/a
     - LVS: 1 short; then DRC: 7,803 M4.W.3
     - 636.3 x 212.2 um, 38,613 cells, 6,155 um2
   * - top N, shorter SRAM vias in the stage (011)
     - GDS, project clock check failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock skew 48.1 ps at SS against 45; 30.3 ps with the leaf fix
   * - release attempt with ``--release --record`` (012)
     - sign-off refused to run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``SIGNOFF ERROR``: a release compares with the record and can't write it
   * - release, top base, first run (012)
     - GDS, sign-off ``--release``, failed
     - +87.9
     - 0
     - +9.5
     - n/a
     - 0
     - ``record`` failed: cell area 6,366.5 against 6,155.1 um2 recorded
   * - release, stage (012)
     - GDS, sign-off ``--release``
     - +28.4
     - 0
     - +9.2
     - n/a
     - 0
     - 112.5 x 170.1 um, 38,113 cells, 5,521 um2
   * - release, top base (012)
     - GDS, sign-off ``--release``
     - +87.9
     - 0
     - +9.5
     - n/a
     - 0
     - 636.3 x 212.2 um, 41,334 cells, 6,366 um2
   * - release, top strip (012)
     - GDS, sign-off ``--release``
     - +84.7
     - 0
     - +5.8
     - n/a
     - 0
     - 636.3 x 190.9 um, 40,651 cells, 6,350 um2
   * - stage testbench, first function runs (013)
     - RTL, sign-off ``--only`` function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 5 and 28 survived besides 105; the key select rotation was added
   * - stage with its own testbench (013)
     - GDS, sign-off ``--record``
     - +28.4
     - 0
     - +9.2
     - n/a
     - 0
     - 112.5 x 170.1 um, 38,113 cells, 5,521 um2
   * - release 1.0.1, stage (014)
     - GDS, sign-off ``--release``
     - +28.4
     - 0
     - +9.2
     - n/a
     - 0
     - 112.5 x 170.1 um, 38,113 cells, 5,521 um2
   * - release 1.0.1, top base (014)
     - GDS, sign-off ``--release``
     - +87.9
     - 0
     - +9.5
     - n/a
     - 0
     - 636.3 x 212.2 um, 41,334 cells, 6,366 um2
   * - release 1.0.1, top strip (014)
     - GDS, sign-off ``--release``
     - +84.7
     - 0
     - +5.8
     - n/a
     - 0
     - 636.3 x 190.9 um, 40,651 cells, 6,350 um2
   * - census of release 1.0.1, stage and top (015)
     - clock tree, hold census only
     - n/a
     - n/a
     - -27.9, -48.9 before repair (flow)
     - n/a
     - n/a
     - 1,319 and 1,805 ends under the margin
   * - recovery trial, top base, run A (016)
     - GDS
     - +57.4 (flow)
     - 0
     - +10.4 (flow)
     - n/a
     - 0
     - 39,059 cells, 6,602 hold buffers
   * - recovery trial, top base, run B (016)
     - GDS
     - +82.6 (flow)
     - 0
     - +5.8 (flow)
     - n/a
     - 0
     - 36,231 cells, 5,951 hold buffers
   * - recovery trial, top base, run C (016)
     - GDS
     - +96.4 (flow)
     - 0
     - +8.8 (flow)
     - n/a
     - 0
     - 35,269 cells, 4,972 hold buffers
   * - recovery trial, top base, run D (016)
     - GDS
     - +87.2 (flow)
     - 0
     - +7.1 (flow)
     - n/a
     - 0
     - 33,842 cells, 5,408 hold buffers
   * - recovery trial, top base, run E (016)
     - GDS
     - +86.6 (flow)
     - 0
     - +9.1 (flow)
     - n/a
     - 0
     - 34,104 cells, 5,678 hold buffers
   * - recovery trial, top base, run F (016)
     - GDS
     - +93.2 (flow)
     - 0
     - +5.5 (flow)
     - n/a
     - 0
     - 34,587 cells, 6,191 hold buffers
   * - recovery trial, top base, run G (016)
     - GDS
     - +75.0 (flow)
     - 0
     - +11.5 (flow)
     - n/a
     - 0
     - 34,637 cells, 6,222 hold buffers
   * - recovery trial, stage, run a (016)
     - GDS
     - +17.4 (flow)
     - 0
     - +11.5 (flow)
     - n/a
     - 0
     - 2,441 hold buffers
   * - recovery trial, stage, run b (016)
     - GDS
     - +16.7 (flow)
     - 0
     - +8.9 (flow)
     - n/a
     - 0
     - 32,689 cells, 1,718 hold buffers
   * - recovery trial, stage, run d (016)
     - GDS
     - +14.6 (flow)
     - 0
     - +10.1 (flow)
     - n/a
     - 0
     - 32,723 cells, 1,804 hold buffers
   * - recovery trial, stage, run e (016)
     - GDS
     - +14.7 (flow)
     - 0
     - +12.0 (flow)
     - n/a
     - 0
     - 32,501 cells, 1,577 hold buffers
   * - recovery trial, stage, run c (016), tree skew bound 15 ps
     - clock tree, dropped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tree latency up 30 ps, 741 ends under the margin
   * - first sign-off of the refitted top base (016), failed
     - GDS, sign-off ``--record``: SIGNOFF FAIL (electrical)
     - +132.4
     - 0
     - +10.8
     - n/a
     - 0
     - 12 stage pins at 332 ps slew against 318 ps
   * - strip route repair with the two marker nets rerouted (016), failed
     - GDS, sign-off ``--only routing``: FAIL
     - n/a
     - n/a
     - n/a
     - n/a
     - 3
     - Lef58EolKeepOut and SpacingEndOfLine on M4
   * - area recovery, stage (016)
     - GDS, sign-off ``--record``
     - +16.2
     - 0
     - +7.4
     - n/a
     - 0
     - 109.5 x 170.1 um, 32,770 cells, 5,269 um2
   * - area recovery, top base (016)
     - GDS, sign-off ``--record``
     - +77.2
     - 0
     - +3.0
     - n/a
     - 0
     - 624.2 x 208.2 um, 33,136 cells, 5,791 um2
   * - area recovery, top strip (016)
     - GDS, sign-off ``--record``
     - +81.3
     - 0
     - +10.5
     - n/a
     - 0
     - 624.2 x 187.1 um, 34,504 cells, 5,958 um2
   * - release 1.1, stage (017)
     - GDS, sign-off ``--release``
     - +16.2
     - 0
     - +7.4
     - n/a
     - 0
     - 109.5 x 170.1 um, 32,770 cells, 5,269 um2
   * - release 1.1, top base (017)
     - GDS, sign-off ``--release``
     - +77.2
     - 0
     - +3.0
     - n/a
     - 0
     - 624.2 x 208.2 um, 33,136 cells, 5,791 um2
   * - release 1.1, top strip (017)
     - GDS, sign-off ``--release``; project clock check FAIL (47.2 ps at SS), make exit 2
     - +81.3
     - 0
     - +10.5
     - n/a
     - 0
     - 624.2 x 187.1 um, 34,504 cells, 5,958 um2
   * - stage, bank gates moved (019)
     - GDS, sign-off ``--only slack,electrical``
     - +17.3
     - 0
     - +9.3
     - n/a
     - not run
     - 1,537 hold buffers, skew 19.4 ps at SS
   * - stage, and setup margin 8 ps (019)
     - GDS, sign-off ``--only slack,electrical``
     - +26.1
     - 0
     - +9.0
     - n/a
     - not run
     - 1,550 hold buffers, skew 18.7 ps at SS
   * - top base, lone registers timed, ingress gates as in 1.1 (019)
     - GDS, clock check
     - not read
     - not read
     - not read
     - n/a
     - not run
     - 6,305 hold buffers, skew 43.3 ps at SS, skid gate not moved
   * - top base, ingress gates by timed steps (019)
     - GDS, clock check
     - not read
     - not read
     - not read
     - n/a
     - not run
     - 5,548 hold buffers, skew 42.3 ps at SS
   * - top strip, ingress gates by timed steps, no bound (019), failed
     - GDS, clock check FAIL
     - not read
     - not read
     - not read
     - n/a
     - not run
     - 4,278 hold buffers, skew 76.4 ps at SS
   * - top strip, bound of 40 ps at SS (019)
     - GDS, clock check
     - not read
     - not read
     - not read
     - n/a
     - not run
     - 4,278 hold buffers, skew 33.9 ps at SS, skid group 45.0 ps early
   * - top base and strip, bound of 36 ps at SS (019)
     - GDS, sign-off ``--only clocks,slack,electrical``
     - +64.7, +58.9
     - 0
     - +10.5, +9.3
     - n/a
     - not run
     - 5,548 and 5,222 hold buffers, skew 42.3 and 28.0 ps at SS
   * - clock fixes, stage (019)
     - GDS, sign-off ``--record``
     - +26.1
     - 0
     - +9.0
     - n/a
     - 0
     - 109.5 x 170.1 um, 32,804 cells, 5,267 um2
   * - clock fixes, top base (019)
     - GDS, sign-off ``--record``
     - +64.7
     - 0
     - +10.5
     - n/a
     - 0
     - 624.2 x 208.2 um, 33,743 cells, 5,871 um2
   * - clock fixes, top strip (019)
     - GDS, sign-off ``--record``
     - +58.9
     - 0
     - +9.3
     - n/a
     - 0
     - 624.2 x 187.1 um, 34,110 cells, 5,884 um2
   * - release 1.1.1, stage (020)
     - GDS, sign-off ``--release``
     - +26.1
     - 0
     - +9.0
     - n/a
     - 0
     - 109.5 x 170.1 um, 32,804 cells, 5,267 um2
   * - release 1.1.1, top base (020)
     - GDS, sign-off ``--release``
     - +64.7
     - 0
     - +10.5
     - n/a
     - 0
     - 624.2 x 208.2 um, 33,743 cells, 5,871 um2
   * - release 1.1.1, top strip (020)
     - GDS, sign-off ``--release``; make exit 0
     - +58.9
     - 0
     - +9.3
     - n/a
     - 0
     - 624.2 x 187.1 um, 34,110 cells, 5,884 um2
   * - make on e7196c5, stage, top base and top strip (020)
     - GDS, sign-off ``--release``; make exit 0
     - +26.1, +64.7, +58.9
     - 0
     - +9.0, +10.5, +9.3
     - n/a
     - 0
     - the release run's layouts, byte for byte
   * - spare cells trial, stage (022)
     - GDS, sign-off ``--only`` logic, placement and timing items
     - +27.1
     - 0
     - +9.9
     - n/a
     - not run
     - 110.4 x 170.1 um, 33,208 cells (680 spares), 5,317 um2
   * - spare cells trial, top base (022), project clock check FAIL (45.3 ps at SS)
     - GDS, sign-off ``--only`` logic, placement and timing items
     - +62.1
     - 0
     - +9.9
     - n/a
     - not run
     - 627.7 x 209.3 um, 36,012 cells (731 spares), 6,092 um2
   * - spare cells trial, top strip (022)
     - GDS, sign-off ``--only`` placement, timing and frozen items
     - +46.2
     - 0
     - +9.4
     - n/a
     - not run
     - 627.7 x 188.2 um, 34,759 cells (731 spares), 5,961 um2
   * - R28 metal-only ECO on the 1.2 candidate of 818236b, top base (024), crossings 8 of 9 with the common reset entry
     - GDS, sign-off ``--only`` logic, frozen, routing and timing items
     - +68.1
     - 0
     - +7.1
     - n/a
     - 0 (router)
     - 7 spares used, no cell added, moved or resized
   * - R28 metal-only ECO on the 1.2 candidate of 818236b, top strip (024), crossings 8 of 9 with the common reset entry
     - GDS, sign-off ``--only`` logic, frozen, routing and timing items
     - +56.1
     - 0
     - +10.1
     - n/a
     - 0 (router)
     - 7 spares used, no cell added, moved or resized
   * - spare flops joined to the tree after it, top base (023, commit 818236b), sign-off FAIL ``clocks`` (slew 69.4 ps at eight spare flops)
     - GDS, whole sign-off ``--record``
     - +70.2
     - 0
     - +7.1
     - n/a
     - 0
     - 627.7 x 209.3 um, 33,355 cells (731 spares), 5,845 um2
   * - release 1.2 ``--record``, stage (023)
     - GDS, whole sign-off, SIGNOFF PASS
     - +27.1
     - 0
     - +9.9
     - n/a
     - 0
     - 110.4 x 170.1 um, 33,208 cells (680 spares), 5,317 um2
   * - release 1.2 ``--record``, top base (023), first run beside the stage's: FAIL ``levels`` only
     - GDS, whole sign-off, then again alone: SIGNOFF PASS
     - +60.2
     - 0
     - +10.4
     - n/a
     - 0
     - 627.7 x 209.3 um, 36,295 cells (731 spares), 6,098 um2
   * - release 1.2 ``--record``, top strip (023), first run beside the stage's stopped
     - GDS, whole sign-off, then again: SIGNOFF PASS
     - +46.2
     - 0
     - +9.4
     - n/a
     - 0
     - 627.7 x 188.2 um, 34,759 cells (731 spares), 5,961 um2
   * - R28 metal-only ECO on release 1.2, top base (024), ``--record``
     - GDS, whole sign-off with ``[frozen]``, SIGNOFF PASS; project checks pass
     - +59.5
     - 0
     - +10.4
     - n/a
     - 0
     - 7 spares used, 25 nets routed again, no cell added, moved or resized
   * - R28 metal-only ECO on release 1.2, top strip (024), ``--record``
     - GDS, whole sign-off with ``[frozen]``, SIGNOFF PASS
     - +45.6
     - 0
     - +9.4
     - n/a
     - 0
     - 7 spares used, 26 nets routed again, no cell added, moved or resized
   * - make on cbd6569 (release 1.2), stage, top base and top strip (023); a first attempt stopped on a full disk
     - GDS, sign-off ``--release``; make exit 0
     - +27.1, +60.2, +46.2
     - 0
     - +9.9, +10.4, +9.4
     - n/a
     - 0
     - the record runs' layouts, byte for byte
   * - make on cbb9016 (release 1.2.1), stage, top base and strip, both ECO revisions and the hand-off (026)
     - GDS, sign-off ``--release``; make exit 0
     - +27.1, +60.2, +46.2, +59.5, +45.6
     - 0
     - +9.9, +10.4, +9.4, +10.4, +9.4
     - n/a
     - 0
     - release 1.2's layouts byte for byte; the ECO record runs' layouts byte for byte
   * - make on cbd6569 (release 1.2) again after release 1.2.1's run, stage, top base and top strip (026)
     - GDS, sign-off ``--release``; make exit 0
     - +27.1, +60.2, +46.2
     - 0
     - +9.9, +10.4, +9.4
     - n/a
     - 0
     - release 1.2.1's start layouts, byte for byte
   * - spare flops on gated leaves where no free-running one is near, top base (023), not signed off
     - GDS, project clock check only
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - spare flops up to 122 um from a register of their leaf, dropped
   * - spare flops' clocks tied off, copy of the top base DEF (023), sign-off FAIL ``constrained``, ``equiv``
     - sign-off ``--only structure,constrained,exceptions,equiv``
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 44 unconstrained scan inputs, 44 undecided spare registers; spares stay clocked
   * - ``[[allow]]`` entry on ``spare_*``, stage (023), sign-off FAIL ``structure``
     - sign-off ``--only structure``
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - the entry matches no finding; no configuration carries one
   * - clock tree trials of release 1.3, stage and top base (028): SLVT cells, port moved, hand-laid trunk, bank
       branches, hold margins
     - GDS or clock tree step, project clock check
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - top mean 461.0 to 334.5 to 356.7 ps at SS; hold buffers 15.2 to 21.8%; trunk and bank branches dropped
   * - hand-laid core clock trunk held in place, top base (028), clock tree step failed
     - clock tree step
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 250 ps of skew and 358 ps of clock slew at a register; the trunk is not used
   * - first top base layout of release 1.3 (028), project clock check FAIL
     - GDS, project clock check
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - skew 45.1 ps at SS from a small leaf buffered at FF alone; 6,579 hold buffers (18.5%)
   * - stage with its configuration gates up to 40 ps early (028), project clock check FAIL
     - GDS, project clock check
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - the stage's tree 57.7 ps wide at SS; the bound stays at 24 ps
   * - top base with a clock branch of its own for each replay queue bank (028), project clock check FAIL
     - GDS, project clock check
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - top registers 100.3 ps apart at SS and 21.5% hold buffers; the step is removed
   * - top base with a 12 ps hold margin on the routed wires (028), not signed off
     - GDS, project clock check, flat timing
     - +27.8 (flat)
     - 0
     - +10.8 (flat)
     - n/a
     - not run
     - 6,347 hold buffers, 18.0%, over release 1.1.1's 16.4%; the margin stays at 4 ps
   * - release 1.3 layouts, cbd2d39, stage, top base and strip (028), ``--record``
     - GDS, whole sign-off, SIGNOFF PASS
     - +44.5, +109.3, +58.9
     - 0
     - +10.0, +9.8, +10.7
     - n/a
     - 0
     - 5,354.6 um2 stage cells (56.05%); top hold buffers 15.2% and 12.8%
   * - make on d49594e (release 1.3), stage, top base and strip and the hand-off (029)
     - GDS, sign-off ``--release``; make exit 0
     - +44.5, +109.3, +58.9
     - 0
     - +10.0, +9.8, +10.7
     - n/a
     - 0
     - the record runs' layouts, byte for byte
   * - make on 71e4815, stage at the specification's port budgets (030), stopped
     - stage sign-off FAIL (outline goal), top not signed off
     - +55.3
     - 0
     - +10.3
     - n/a
     - 0
     - stage 110.808 um wide, die 18,848 um2 over the 18,780 goal; top 629.424 x 210.060 um
   * - make on 745e035, stage at the specification's port budgets, stage and top base and strip (030),
       ``--record``
     - GDS, whole sign-off, SIGNOFF PASS; make exit 0
     - +54.4, +111.7, +109.0
     - 0
     - +12.2, +4.8, +10.3
     - n/a
     - 0
     - 5,379.4 um2 stage cells (56.19%); top hold buffers 15.0% and 16.7%
   * - make on bee83ac, stage, top base and strip and the hand-off (030)
     - GDS, whole sign-off with the record comparison, SIGNOFF PASS; make exit 0
     - +54.4, +111.7, +109.0
     - 0
     - +12.2, +4.8, +10.3
     - n/a
     - 0
     - record run's layouts, byte for byte

Records 005 (RTL freeze), 006 (mutation survivors), 007 (project checks on bad inputs), 015 (hold buffers,
inverters and power of release 1.0.1 by kind), 018 (release RTL against the frozen RTL) and 021 (reset crossing
fix as an RTL patch) decided no layout, nor did 031 (a simulation probe of the ring and reset timing that
the interface gives) and 032 (a simulation probe of the node's response gap behind frames for this node), nor did 025 (the ECO's sign-off, proofs and mask comparison) and 027 (the reset crossing fix in the RTL, with its proofs, testbench and model runs); the trial layouts of record 022 have the spare cells that release 1.2 turned on (record 023);
record 016 also holds the layouts that tried each idea, with their hold buffers.
``signoff-excerpts.rst`` holds the verdict lines of the last whole sign-off of each level and the project
checks' summary lines, and ``signoff.csv`` the figures that sign-off recorded.
