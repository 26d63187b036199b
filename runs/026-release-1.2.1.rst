Release 1.2.1: the release run
==============================

Release 1.2.1 is commit cbb9016: release 1.2 (commit cbd6569, record 023) with the metal-only
ECO of design review R28 on both revisions of the top (records 021, 024 and 025). Between the two commits only make
rules, the ECO's scripts and configurations, and documents changed:

* 9757ee3: the ECO copies the revision's constraints and chain table beside its results
* 145d04e: ``make`` runs the ECO of both revisions after release 1.2's sign-off (``make signoff-eco``), with the
  project checks on each ECO revision from its own sign-off run (``checks-eco-layout``)
* 05d98a9: ``make checks`` runs the spare cell check again (the switch stood below the rule)
* cbb9016: ``make`` ends with ``make handoff-release``: the ECO revisions' views and chain files, the hand-off
  views of all four revisions (the ECO's with its change list) and the plain timing session of each

None of these had run from a clean clone before this run.

Release run
-----------

A clean clone of cbb9016, with ``build/`` a link to an empty folder and ``HOME`` an empty folder, ran one
command::

    make SIGNOFF_FLAGS=--release

It synthesized both levels, laid out the stage and both revisions, signed off each with ``signoff run
--release``, ran the project checks of each revision, made the ECO's netlist and its proof, laid out the ECO of
each revision on the routed revision that the run had just made, signed off each ECO revision with its own
configuration, proved each routed ECO netlist, compared each ECO's masks with its start, ran the project checks
on each ECO revision, and made the hand-off of all four revisions. Nothing was run by hand in between. A first
start at commit 4af4add was stopped after a minute, before any result, to add the hand-off to ``make``
(cbb9016); the run below started again from an empty ``build/``. It ran beside the CI run of cbb9016 for its
first 7 minutes, and for a few minutes beside a sign-off run of the stage in the working build, started by a
stray ``make`` there and stopped; that run wrote only into the working build. It ended::

   SIGNOFF PASS mau_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mau_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mau_top-strip: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mau_top-base-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mau_top-strip-eco: 31 passed; not applicable: antenna, rebuilt, faults
   MAKE EXIT 0 after 8201 s

Each release run's ``record`` item passed: its figures equal the rows of ``runs/signoff.csv`` from the record
runs (records 023 and 025). The full verdict lines and the project checks' summary lines are in
``signoff-excerpts.rst``, written by ``scripts/signoff_excerpts.py`` from this run's make log.

The start layouts equal release 1.2's
-------------------------------------

The ECO's start is the routed revision that the same run made from committed files. Against release 1.2's
release run (record 023, clean clone of cbd6569):

==========================  ==============================  =====================================
Layout                      ``6_final.def``                 ``6_final.gds``, layer by layer
==========================  ==============================  =====================================
``mau_stage``               equal byte for byte (``cmp``)   45 layers, 0 changed
``mau_top``, base           equal byte for byte             45 layers, 0 changed
``mau_top``, strip          equal byte for byte             45 layers, 0 changed
==========================  ==============================  =====================================

The GDS files differ in their header, which holds the time of writing, so they were compared with the mask
script (``scripts/gds_layers.py compare``, the same options as ``make check-eco-masks``), which found every
layer the same. The ECO layouts of this run equal those of the ECO's record runs on the working build
(record 025): ``6_final.def`` and ``eco_changes.tsv`` of ``base_eco`` and ``strip_eco`` equal byte for byte,
and their GDS files 0 layers changed.

Release 1.2's own commit was built once more after this run (last section).

The ECO in the run
------------------

==========================================  ==============================  ==============================
Step                                        Base                            Strip
==========================================  ==============================  ==============================
spare cells used                            7: SDFHx1, NOR2, AND2, OAI21,   7: the same kinds, clusters
                                            AOI21, NAND2, AO22 (clusters    spare_22, spare_41, spare_36
                                            spare_23, spare_39, spare_24)
cells added, moved, resized or removed      0                               0
nets routed again                           25, 0 violations left           26, 0 violations left
layout's own timing, start and after        +64.6 / +10.7 ps both           +49.4 / +9.7 ps both
sign-off setup at SS, hold at FF            +59.5, +10.4 ps                 +45.6, +9.4 ps
``[frozen]`` (base layers, pins, pin        0 changes in each               0 changes in each
order, outline)
routed netlist against the ECO's netlist    EQUIVALENT, pairs and cut       EQUIVALENT, pairs and cut
                                            (9,475 registers paired)        (9,475 registers paired)
masks changed                               12: M2 to M7, V1 to V6          12: M2 to M7, V1 to V6
polygons changed, M2 / V1 / V2 / M3         135 / 61 / 214 / 148            103 / 55 / 156 / 108
polygons changed, V3 to M7                  94, 65, 50, 32, 18, 9, 2, 1     83, 60, 46, 35, 24, 16, 10, 5
power, workload's window                    356.05 mW (release 1.2: 356.18) 356.74 mW (release 1.2: 356.90)
wire length                                 484,470 um (+180)               534,030 um (+210)
==========================================  ==============================  ==============================

The ECO's netlist from the patched RTL copy (22,765 cells) was proved equal to that copy. Sign-off's ``rtl``
item on each ECO revision ran against the patched copy and its ``equiv`` item against the fresh synthesis.
Coverage of the patched RTL: 99.26% of lines and 98.90% of branches; mutants 30 of 30, control 20 of 20.

Project checks
--------------

Every project check passed on all four revisions: flat timing of both netlists in both modes (base +13.0 ps
setup at SS and +10.3 ps hold at FF, strip +13.0 and +7.2 ps; base ECO +13.0 and +10.3 ps, strip ECO +13.0 and
+6.8 ps), utilization 55.85%, channels 8.04 um, threshold shares (SLVT 7.54% stage, 0.73% base, 2.83% strip),
drop with the levels added (2.036% base, 2.042% strip, 2.036% base ECO, 2.041% strip ECO), issue timing
(+137.6 and +142.7 ps), the workload's figures, both scan flushes (4 stage chains, 16 core and 1 ring chain),
the four-state checks of RTL and netlist, the supply feed, the revision check of the strip revision and the proof
of the RTL against the frozen RTL. The spare cell check ran inside ``make checks`` on both revisions this time
(stage 680 spares, 2.05%, 16.1 um; base 731, 2.01%, 29.2 um; strip 731, 2.10%, 26.4 um). The ECO revisions' checks
leave the spare cell check out, as ``checks-eco-layout`` says: the ECO uses 7 spares in each.

The strip ECO revision's worst flat hold path, +6.8 ps at FF, runs from the port ``ing_data1[234]`` into its skid
register (the flat report of the strip ECO's checks, ``build/checks/flat/func.fast.hold.rpt``). The worst setup
path of both ECO revisions in sign-off's report (``timing/func/SS/setup.rpt``) runs from ``egr_ready[0]`` into
``u_egress.occupancy[2]``, as in release 1.2.

The project's clock check (``make top-clock``) ran on release 1.2's two revisions, not on the ECO revisions,
whose layouts have no tree step log. The ECO rewired no clock net (its change list names none). Sign-off's
``clocks`` item passed on both ECO revisions.

Hand-off
--------

``make handoff-release`` made the views and chain files of both ECO revisions, then the hand-off of the two
revisions and of both ECO revisions, each with its GDS holding the stage at its four instances, its pin files,
views, netlists, parasitics at three corners, plain constraints and manifest; the ECO folders also hold
``eco_changes.tsv``. The plain constraints of 30 mode and corner pairs (6 of the stage, 6 of each revision) were
written and read back with equal slack. The plain timing session on each of the four revisions' hand-off
folders, in both modes at SS and FF (16 sessions), gave sign-off's slack within 0.001 ps.

Release 1.2 from its commit
---------------------------

After this run, a clean clone checked out at commit cbd6569 (release 1.2), with ``build/`` and ``HOME`` empty
folders, ran ``make SIGNOFF_FLAGS=--release`` once more, beside no other run::

   SIGNOFF PASS mau_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mau_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mau_top-strip: 31 passed; not applicable: antenna, rebuilt, faults
   REVISIONS PASS 1106 signal pins (516 west, 516 east, 0 south, 74 north), 4 mau_stage instances and 11
   layout inputs as in the base revision, die 627.696 x 188.190 um (base 209.250 um high)
   MAKE EXIT 0 after 2927 s

Its final DEFs of the stage and both revisions equal this release run's byte for byte (``cmp``). As at release
1.2's own release run, that commit's ``make checks`` leaves out the spare cell check (the fault fixed in
05d98a9), so this run did not make it either; the same DEFs pass it in release 1.2.1's run above.
