ECO sign-off, proofs and mask comparison
========================================

Release 1.2.1 makes the reset crossing fix of record 021 as a metal-only ECO on release 1.2's routed top, in
each revision. The ECO keeps every cell of release 1.2 where it stands and rewires spare cells, so its
sign-off has three parts of its own:

* a netlist synthesized from the patched RTL copy (``make eco-synth``), proved equal to that copy
  (``make equivalence-eco-synth``), and a proof of each ECO layout's routed netlist against it
  (``make equivalence-eco-layout``)
* a sign-off configuration for each revision (``signoff/mau_top_eco.toml``, ``signoff/mau_top_strip_eco.toml``)
  with the locked limits, a ``[frozen]`` table against release 1.2's routed revision and the revision's die goal
* a mask comparison of each ECO GDS with its start (``make check-eco-masks``), which fails when any layer
  below M1, or outside the metal stack, has changed

The checks were written on the trial layouts of record 022 (spare cells on) and on the ECO layouts that the
layout rules of commit c5217db wrote from them. Release 1.2's routed revisions then came, and the ECO layouts
of record 023 made on them (``6_final.def`` sha256 ``cc290db1...`` in ``base_eco`` and ``25cb3602...`` in
``strip_eco``). The section below gives the runs on those. The later sections give the runs on the trial
layouts, the failing cases among them. The scripts, configurations and make rules are those of commit 21f5436.

The ECO layouts named release 1.2's below were made on the release candidate of commit 818236b (record 024
says how it differs from the release). The runs on the release's own layouts are in records 024 and 023.

Release 1.2's ECO layouts
-------------------------

Each run read the ECO layout of record 023 and release 1.2's routed revision as its start:

=================================================  ==================  ==================
Run                                                Base                Strip
=================================================  ==================  ==================
``make check-eco-masks-base``, ``-strip``          PASS, 6 min 33 s    PASS, 5 min 15 s
``signoff run`` with the six items below           PASS, 60 s          PASS, 57 s
``make equivalence-eco-layout-base``, ``-strip``   INCONCLUSIVE, 95 s  INCONCLUSIVE, 103 s
the same in two jobs (below)                       PASS, 18 s          PASS, 18 s
=================================================  ==================  ==================

The sign-off runs were ``signoff run signoff/mau_top_eco.toml --only
lock,design,size,structure,crossings,frozen --out build/so_rel12_base`` and the same for the strip
configuration.

Sign-off passed each of its six items in both revisions (lock 2 of 2, design 14 of 14, size 2 of 2, structure
6 of 6, crossings 8 of 8, frozen 4 of 4). The frozen check counts no cell added, removed, resized or moved, and
28 nets rerouted in the base revision and 26 in the strip revision. The masks that changed, in polygons of the
merged XOR (no label changed):

==============  ============  ============
Layer           Base          Strip
==============  ============  ============
M2              117           91
V1              65            49
V2              173           142
M3              124           104
V3              80            82
M4              50            57
V4              29            38
M5              21            27
V5              12            17
M6              6             11
V6              same          6
M7              same          3
==============  ============  ============

M1, every layer below it and the cell boundaries, regions and die area are the same in both revisions. Release
1.2's GDS holds the same 45 layers as the trial's, 31/0 among them.

The proofs of the routed netlists against the ECO's netlist ended without an answer (exit 2), as on the trial
layouts below, so they counted as failed. In two jobs they pass (below).

Routed netlists proved in two jobs
----------------------------------

The single job of the routed netlist against the ECO's netlist pairs registers by name. Four ECO registers
have none: ``ring_reset_command`` is the spare flop ``spare_23_SDFHx1_0`` in the base revision
(``spare_22_SDFHx1_0`` in the strip revision), and synthesis of the patched RTL gave ``command_acknowledge``,
``command_request`` and ``outstanding`` other kind suffixes (``command_acknowledge$_DFFE_PP_`` against the
layout's ``$_SDFFE_PP0P_``). The layout also keeps ``outstanding_stale``, which now reads only itself and feeds
the scan chain, and 85 unused spare flops. Renaming the four in a copy was not enough: the job with free
registers still ended without an answer (exit 2, 93 s). A job with the registers paired one to one then found
the real obstacle. It ended NOT-EQUIVALENT (exit 1) at the data of ``spare_23_SDFHx1_0``, and named that flop's
data as the complement of the golden's. The spare flop takes a NOR2 and drives the synchronizer from QN, so it holds the complement of the golden's
register, which takes an OR2. Once it keeps its own name, the checker pairs it by behaviour and inverts it.
The proof now takes two jobs for each revision:

* ``pairs``: the ECO's netlist against a copy of the routed netlist, register by register, with the spare
  flop of the change list (``eco_changes.tsv``) free to hold the complement. The three registers with another
  kind suffix take the golden's name. Candidate registers with no partner leave the copy and their outputs are
  tied low.
* ``cut``: that copy against the routed netlist, with free registers, as in the former job. It proves that
  the registers taken out change no output.

The first proves the copy equal from any two states that agree on the pairs. The second proves that each
power-up of the routed netlist acts as one of the copy. Together they make the claim of the former job. The
pass also needs the ``pairs`` report to list exactly the spare flops of the change list as renamed and inverted.

Runs on commit 639a368, ``EQ_THREADS=4``, with the release's ECO layouts of record 023 and ``make eco-synth``:

.. list-table::
   :header-rows: 1
   :widths: 44 28 14 14

   * - Run
     - Verdict
     - Pairs job
     - Whole rule
   * - ``make equivalence-eco-layout-base``
     - EQUIVALENT, both jobs
     - 15.4 s
     - 18 s
   * - ``make equivalence-eco-layout-strip``
     - EQUIVALENT, both jobs
     - 15.2 s
     - 18 s
   * - ``make equivalence-eco-layout-cases``
     - INCONCLUSIVE (exit 2), the expected failure
     - 96 s
     - 1 min 39 s
   * - release 1.2 base netlist, unpatched
     - pairs INCONCLUSIVE (exit 2), cut NOT-EQUIVALENT (exit 1)
     - 149 s
     - 3 min 36 s

Each job paired 9,475 registers with none left over, renamed and inverted only ``ring_reset_command`` and
covered 22,687 compare points, and the checker accepted each certificate. The ``cut`` jobs took 1.2 s and
1.3 s.

The failing case swaps the A1 and B pins of ``spare_24_OAI21x1_0``, the acknowledge's hold term, in a copy of
the base netlist. The checker then finds no pairing for the spare flop (17 points differ) and ends without an
answer, which fails the proof. It gives no trace for it. The unpatched release 1.2 base netlist was run by hand
with the base change list (``ECO_FINAL_NETLIST_base`` and ``ECO_CHANGES_base`` on the command line, into a
build folder of its own). Its pairs job named 22 points of the ring node that differ. Its cut job found that the ``outstanding_stale``
taken out of the copy changes the outputs, since release 1.2 still reads it.

What the proof lets off:

* ``scan_en`` is held low, so scan shift is not compared, as before.
* Glitches on clocks and resets are not looked for (the control rule is off), and clock crossings are not
  covered.
* A paired register may hold its partner's complement from power-up on. The count check holds that to the
  change list's spare flops.
* The ``cut`` job lets the routed netlist power up in any state and the copy in whatever state serves, as the
  former job did.
* The pairing rests on ``eco_changes.tsv``. A change list that names the wrong spare makes the proof fail, not
  pass.

Crossing entries
----------------

The ECO's command unit takes its ring reset from ``ring_reset_command``, a ring-domain register that falls
one ring cycle after ``ring_reset``. ``ring_reset`` then no longer crosses, and sign-off fails an entry whose
name matches no crossing. The entry for the two reset copies therefore moved from ``mau_top.common.toml`` into
each configuration: the frozen ones list ``core_reset_command`` and ``ring_reset``, the ECO ones
``core_reset_command`` and ``ring_reset_command``. The crossings of ``mau_top-base`` on the trial base layout
still pass after the move (8 of 8 items, 57 s). The ECO configuration on the same layout, whose logic is the
frozen one, fails as it must::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: ring_reset (ring_clk) to
     u_command_unit.u_ring_reset_sync.sync_stage1 (core_clk)
   fail synchroniser/core_reset_command: ring_reset_command: matches no crossing that an earlier entry has
     not taken

Synthesis and proofs
--------------------

``make eco-synth SYNTH_THREADS=4`` took 5 s. Synthesis estimates the clock met with 2 ps to spare, against 5 ps
for the frozen top. The frozen figures are those of the same synthesis of ``rtl/``, whose netlist is the one
that the trial layouts were made from (equal byte for byte):

==================  ===========  ===========  ==========
Netlist             Cells        Registers    Area um2
==================  ===========  ===========  ==========
Frozen top          22,755       9,427        10,234.7
ECO top             22,773       9,427        10,235.8
==================  ===========  ===========  ==========

The register count stays, since ``ring_reset_command`` comes in and the node's stale mark goes.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 20 10

   * - Proof (``EQ_THREADS=4``)
     - Golden
     - Candidate
     - Verdict
     - Time
   * - ``equivalence-eco-synth``
     - patched RTL
     - ECO netlist
     - EQUIVALENT
     - 9 s
   * - ``equivalence-eco-layout-base``, frozen inputs
     - frozen netlist
     - trial base
     - EQUIVALENT
     - 7 s
   * - ``equivalence-eco-layout-base``, failing case
     - ECO netlist
     - trial base
     - NOT-EQUIVALENT
     - 2 min
   * - ``equivalence-eco-layout-base``
     - ECO netlist
     - trial ECO base
     - INCONCLUSIVE (exit 2)
     - 1 min 19 s
   * - ``equivalence-eco-layout-strip``
     - ECO netlist
     - trial ECO strip
     - INCONCLUSIVE (exit 2)
     - 1 min 41 s
   * - the base job, with the reset ports and hints named
     - ECO netlist
     - trial ECO base
     - INCONCLUSIVE (exit 2)
     - 9 min 4 s
   * - the same, with ``unset_registers: chosen_after_reset``
     - ECO netlist
     - trial ECO base
     - INCONCLUSIVE (exit 2)
     - 9 min 29 s

The frozen inputs were given on the command line (``ECO_GOLDEN``, ``ECO_FINAL_NETLIST_base``) to check the job
itself. In the failing case the checker names the golden's ``ring_reset_command`` as a register without
partner. On the ECO layout the last job narrows the difference to one point, the data of the command unit's
first ring reset stage, and suspects the spare flop behind it::

   diagnosis: points that differ, with registers paired by name or behaviour (1):
     u_command_unit.u_ring_reset_sync.sync_stage1$_DFF_P_:data
   diagnosis: no trace: no run was found that reaches a case in which the designs part; 526 registers of the
     golden stayed unknown

Read by hand, that cone is the same function in both netlists. The golden ORs ``ring_reset_synced`` with
``ring_reset`` into a flop with an inverted output and inverts it again. The ECO NORs the same two nets into
the spare flop ``spare_23_SDFHx1_0``, whose inverted output drives the synchronizer. The proof is still open,
and an undecided proof counts as a failure. The two jobs with the reset named are not in the make rule.

Sign-off items on the trial ECO layouts
---------------------------------------

``signoff run signoff/mau_top_eco.toml --only lock,design,size,structure,crossings,frozen --out build/so_eco_base``
took 1 minute 16 s, and the same run of ``signoff/mau_top_strip_eco.toml`` into ``build/so_eco_strip`` 1 minute
18 s. Both gave the same six lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  crossings    8 of 8 items passed, 72 s
   PASS  frozen       4 of 4 items passed, 73 s

The frozen check counts no cell added, removed, resized or moved in either revision, and 26 nets rerouted in
the base revision and 27 in the strip revision.

Masks on the trial layouts
--------------------------

``make check-eco-masks-base`` and ``check-eco-masks-strip`` compare all 45 layers of the two GDS, flat, in
tiles of 50 um on four threads. Polygons count the merged XOR, labels the text that is in one file only:

==============  ============  ============
Layer           Base          Strip
==============  ============  ============
M2              127           103
V1              65            55
V2              181           156
M3              136           108
V3              103           83
M4              69            60
V4              52            46
M5              28            35
V5              6             24
M6              3             16
V6              same          10
M7              same          5
Verdict         PASS          PASS
Time            6 min 4 s     5 min 41 s
==============  ============  ============

M1, every layer below it and the cell boundaries, regions and die area are the same in both revisions.

The check names each layer by the kit's KLayout layer properties and the layer map of its technology file.
The GDS writer puts the DEF's regions on 31/0, which neither names, so the make rule names it ``REGIONS``;
without that the check stops (``GDS LAYERS ERROR: layers that no map names: 31/0``, exit 2). A file that can't
be read stops it the same way. Its cases (``make check-eco-masks-cases``) are written from the trial base GDS:

=====================  ====================================================  ======================  =====
Case                   Input                                                 Verdict                 Exit
=====================  ====================================================  ======================  =====
``restreamed``         the trial base GDS read and written again             PASS, no layer changed  0
``moved-cell``         one ``INVx1_ASAP7_75t_R`` moved 0.054 um (one site)   FAIL, 14 layers         1
``unnamed-layer``      a 1 um box on 255/0                                   ERROR, layer unnamed    2
=====================  ====================================================  ======================  =====

The run took 13 minutes 25 s, nearly all of it in the two whole comparisons. The moved inverter changed well,
fin, gate, gate cut, active, both selects, LIG, LISD, V0, SDT and the cell boundary, with the wells' and
substrate's labels. It also changed M1 and its pin labels, which alone would have passed::

   LAYER 7/0 Gate drawing         held   changed  1 polygons, 0 labels (43 s)
   LAYER 18/0 V0 drawing          held   changed  6 polygons, 0 labels (59 s)
   LAYER 19/0 M1 drawing          metal  changed  4 polygons, 0 labels (24 s)
   GDS LAYERS FAIL: 14 layers below M1 or outside the metal stack changed: 1/0 well drawing (1 polygons,
     0 labels); ...

Open
----

* The cases and the proof attempts ran on the trial layouts only.
* The routed netlists' proofs pass on the release's ECO layouts in two jobs (above). They were not run again
  on the trial layouts. Sign-off's own equiv item, which makes the same comparison, was not run.
* Sign-off's bench, equiv, rtl, timing, routing, power, IR, DRC and LVS items were not run on the ECO
  layouts. ``runs/signoff.csv`` has no rows for the ECO configurations yet, so their record check needs a
  ``--record`` run.
* ``make handoff-eco`` was not run. It needs each ECO revision's sign-off folder, its views
  (``make top-views TOP_VARIANT=base_eco``) and its chain file, and the ECO results hold no
  ``scan_chains.tsv`` for ``make top-scan-chains``.
* ``make signoff-eco`` is not part of ``make`` yet, and it needs the ECO layout rule (``eco-layout``).
