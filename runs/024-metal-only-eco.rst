Metal-only ECO of the reset crossing fix
=========================================

Release 1.2.1 carries the fix for review finding R28 (record 021, patch ``eco/r28.patch``) on release 1.2's routed
top, in both revisions, as a change of metal only. The ECO script (``eco/r28_edits.tcl`` and
``eco/r28_layout.tcl``) opens the revision's ``6_final.odb``, rewires pins of existing cells and of spare cells,
routes the touched nets again and hands the result to the flow's final report and GDS merge in a variant of its
own (``base_eco``, ``strip_eco``). No cell is added, moved, removed or resized. The stage is not touched.

The figures below come from ``make eco-layout TOP_VARIANT=base`` and ``TOP_VARIANT=strip`` at commit a29241b, on
copies of release 1.2's routed top revisions and stage, with 4 threads. A second run of the base revision from the
same start gave the same final DEF and netlist, byte for byte.

The layouts called release 1.2 in the sections below are the release candidate of commit 818236b, whose top joined
its spare flops to the clock tree after it was built (record 023). The release's own layouts (commit e33fb53)
have the same clusters and names, and the ECO was made again on them by ``make eco-layout``; that run is in the
last section, *On the release layouts*.

Gate-level change
-----------------

The patch adds one register and changes the next state of the handshake registers on both sides of the command
crossing. We worked out each next state from the patched RTL and the routed netlist. Cells and nets are found from the registers that the patch names, so the script does not
depend on the netlist's generated names.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Register
     - New next state
     - Change
   * - ``ring_reset_command`` (new, ring clock)
     - ``ring_reset_synced | ring_reset``
     - Spare ``SDFHx1`` on ``ring_clk`` behind a spare ``NOR2``, so it holds the complement and its ``QN`` net is
       the signal. That net is renamed ``ring_reset_command`` and replaces ``ring_reset`` at the command unit's
       synchronizer.
   * - ``u_command_unit.accepted``, ``state``, capture gate
     - as before, with ``command_capture`` now also requiring ``!ring_in_reset``
     - Every reader of the old capture term moves to a spare ``AND2`` of that term and the synchronizer's ``QN``.
   * - ``u_command_unit.command_acknowledge``
     - ``command_capture | request_seen & (ring_in_reset | command_acknowledge) | command_acknowledge & accepted``
     - ``NAND2`` of a spare ``OAI21`` and a spare ``AOI21``. The old next-state gate is left without a load.
   * - ``u_ring_node.completion_acknowledge``, ``outstanding``
     - cleared by the ring reset alone
     - The gate that combined the node's reset with its copy of the core reset gets a tie-high input in place
       of the copy.
   * - ``u_ring_node.command_request``
     - ``reset | (command_request | command_send) & !acknowledge_seen``
     - The old next-state gate's both-reset input is tied high, and a spare ``AO22`` adds the reset.
   * - ``u_ring_node.outstanding_stale``
     - removed by the patch
     - Its one reader outside its own logic (the completion's keep term) reads a tie low. The register stays and
       its output now feeds only itself and the scan chain.

Spares are chosen by kind, for a flop also by the clock behind its clock pin, in the cluster nearest the mean
place of the cells they join. A pin taken off a net goes to a tie net of the cluster nearest its cell.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 20 20

   * - Signal
     - Role
     - Kind
     - Base revision
     - Strip revision
   * - ``ring_reset_command``
     - register, complement
     - ``SDFHx1``
     - ``spare_23_SDFHx1_0``
     - ``spare_22_SDFHx1_0``
   * - ``ring_reset_command``
     - next state, inverted
     - ``NOR2x1``
     - ``spare_39_NOR2x1_1``
     - ``spare_41_NOR2x1_0``
   * - ``command_capture``
     - capture term
     - ``AND2x2``
     - ``spare_24_AND2x2_0``
     - ``spare_36_AND2x2_0``
   * - ``command_acknowledge``
     - hold term, inverted
     - ``OAI21x1``
     - ``spare_24_OAI21x1_0``
     - ``spare_36_OAI21x1_0``
   * - ``command_acknowledge``
     - set term, inverted
     - ``AOI21x1``
     - ``spare_24_AOI21x1_0``
     - ``spare_36_AOI21x1_0``
   * - ``command_acknowledge``
     - next state
     - ``NAND2x1``
     - ``spare_24_NAND2x1_0``
     - ``spare_36_NAND2x1_1``
   * - ``command_request``
     - next state
     - ``AO22x1``
     - ``spare_24_AO22x1_0``
     - ``spare_36_AO22x1_0``

Seven spares per revision, against the count of 12 in record 021, because the routed netlist already holds both
polarities of every register that the new gates read. Every spare lies within 17 um of the mean place of
the cells it joins. The change list ``eco_changes.tsv`` beside each result (``results/asap7/mau_top/base_eco`` and ``strip_eco``) gives every spare with its cluster and
role, and every net with the pins it gained and lost: 26 nets in the base revision and 25 in the strip
revision, seven of them new.

Proof before routing
--------------------

Before routing anything we ran the edits alone on the spare cell trial layout of record 022's base revision, with
the edits as committed and an earlier wording of the change list, and wrote the edited netlist as DEF. Sign-off's
``equiv`` compared it with a synthesis of the patched copy (the project's top synthesis script on
``build/eco/rtl``, in a scratch build) and passed, 9,427 registers' next states, clocks and resets equal. Against
the frozen RTL's netlist the same DEF failed, as it must:

.. code-block:: text

   fail registers: 157 of 9464 registers' next states differ from the synthesised netlist: u_command_unit.accepted,
        u_command_unit.command_acknowledge, u_command_unit.held_address[0], ...
   note: 1 registers of the final netlist have no partner: spare_23_SDFHx1_0

On release 1.2's routed revisions the same check passed again on the final ECO layouts (below). The script also
stops with an error on a layout without spares (release 1.1.1's base revision: ``the layout has
no spare cells``) and on a layout that already carries the ECO (``net ring_reset_command_next_n exists already``).

Routing
-------

The script opens an incremental global route, makes the edits, destroys the wires of every touched net, closes
the incremental route and runs the detailed router on them. The router reported no violations and no antenna
violation in either revision. Comparing the final DEFs with the start, only the touched nets changed their
wires, and in the base revision one more (``net9815``, a repair buffer's net whose M5 and M6 jog moved by
0.19 um). The fill and every cell stayed as they were, which sign-off's ``frozen`` confirmed.

Timing
------

Flow slack is the ECO script's report on the start's own parasitics and on the ECO's extraction, each corner read
alone. The changed paths are those through the new nets.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Flow slack (ps)
     - Base, 1.2
     - Base, ECO
     - Strip, 1.2
     - Strip, ECO
   * - Setup at SS, worst
     - +52.1
     - +52.1
     - +42.8
     - +42.8
   * - Hold at FF, worst
     - +8.6
     - +8.6
     - +11.1
     - +11.1
   * - Total negative slack, setup and hold
     - 0
     - 0
     - 0
     - 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Changed paths, worst (ps)
     - Base
     - Strip
   * - Setup at SS, core clock
     - +182.7 (``u_command_unit.state[0]``)
     - +329.3 (``u_command_unit.state[0]``)
   * - Setup at SS, reset port and crossing bounds (943 ps)
     - +701.4
     - +684.2
   * - Hold at FF, core clock
     - +68.3 (``command_acknowledge``)
     - +66.3 (``command_acknowledge``)
   * - Hold at FF, ring clock (scan link behind the new flop)
     - +55.0
     - +36.8

The new paths keep a wide margin at both corners, so no spare buffer was needed as delay, and the worst paths
of both revisions are those of release 1.2. ``eco_timing.rpt`` in the reports of each ECO variant holds the
changed paths in full.

Sign-off
--------

We ran ``signoff run`` with an uncommitted configuration under ``build/`` for each ECO variant: the top's limits
and common configuration, ``files.synth`` the scratch synthesis of the patched copy, a ``[frozen]`` table with
``keep = ["base_layers", "pins", "pin_order", "outline"]`` against release 1.2's routed revision, and one more
``[[crossing]]`` entry for ``ring_reset_command``. The starts were run with the top's own configuration
(``--only slack,electrical``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Sign-off
     - Base, 1.2
     - Base, ECO
     - Strip, 1.2
     - Strip, ECO
   * - Setup at SS (ps)
     - +70.2
     - +68.1
     - +56.1
     - +56.1
   * - Hold at FF (ps)
     - +7.1
     - +7.1
     - +10.0
     - +10.1
   * - structure, equiv, frozen, routing
     - not run
     - pass
     - not run
     - pass
   * - slack, electrical
     - pass
     - pass
     - pass
     - pass
   * - crossings
     - not run
     - 8 of 9
     - not run
     - 8 of 9

``frozen`` counted no cell added, removed, resized or moved, and 28 and 26 nets rerouted. ``antenna`` is not
applicable on this kit. The base revision's worst setup paths are the same egress port paths as in release 1.2, 2.1 ps
closer. The port budgets count from a reference register near the mean clock arrival, which in release 1.2 was
``u_command_unit.u_request_sync.sync_stage1``, beside the ECO. After the ECO its clock arrives 0.13 ps later at SS
(the flow's extraction) and sign-off takes ``u_issue.u_front_end.u_hash0.vector_partial[187]`` instead, so every
port path starts later. The trial layouts showed the same, 1.9 ps in the base revision.

The project's scan flush and four-state reset check also ran on sign-off's final netlist of each ECO, with the
stage's routed netlist (``make check-scan-top`` and ``make check-reset-x-netlist`` with ``TOP_FINAL_NETLIST`` and
``STAGE_FINAL_NETLIST`` given, the chain files from ``make top-scan-chains`` on release 1.2's layouts):

.. code-block:: text

   base:  SCAN FLUSH PASS 17 chains, 2985 scan output bits checked    (33905 scan flops)
          X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words
   strip: SCAN FLUSH PASS 17 chains, 2985 scan output bits checked
          X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words

The new register keeps its place in the ring chain, so the chain tables of release 1.2 hold for the ECO.

Runtime
-------

``make eco-layout`` took 48 s for the base revision and 40 s for the strip revision on 4 threads: loading, the
edits, the incremental route, two timing reports, the final report and the GDS merge with the stage. Detailed
routing of the touched nets took 2 s. Each sign-off run of an ECO took 6 to 8 minutes with ``-j 4``, most of it
in ``routing`` and ``slack``.

Open
----

* The ECO's own sign-off configurations, the synthesis of the patched RTL and its equivalence proof are not in
  this change. The figures above rest on a scratch configuration and a scratch synthesis.
* ``crossings`` fails on the ECO with the top's common configuration, whose reset entry names ``ring_reset``.
  After the fix ``ring_reset`` no longer crosses, and ``ring_reset_command`` does. Since included entries add up,
  the ECO's configuration cannot take that entry as it stands. With the entry naming ``ring_reset_command``
  instead, ``crossings`` passed 8 of 8 on the base revision's ECO.
* ``ring_reset_command`` is held inverted in a spare flop named ``spare_23_SDFHx1_0`` (base) or
  ``spare_22_SDFHx1_0`` (strip). Sign-off's equivalence and crossing checks take it by its output net.
* Sign-off's ``drc`` was started on the base revision's ECO and stopped after 20 minutes, with 48 of its 265
  windows done, so it gave no verdict. Not run on the ECO layouts: LVS, gate-level simulation, power and IR drop, clocks, the project's other
  checks and a whole sign-off. ``make signoff`` does not yet build the ECO.
* The top-level testbench and the reset crossing testbench ran on the patched RTL (record 021), not on the
  ECO's netlist.
* The hand-off views (LEF, Liberty) of the ECO variants are not written.

On the release layouts
----------------------

``make eco-layout TOP_VARIANT=base`` and ``TOP_VARIANT=strip`` at commit 95c0571 on the release layouts, 4 threads,
41 s and about 40 s. The script chose the same kinds in the same clusters as on the candidate:

.. code-block:: text

   spare   spare_23_SDFHx1_0   ring_reset_command (register, holds the complement)     base
   spare   spare_39_NOR2x1_1   ring_reset_command (next state, inverted)
   spare   spare_24_AND2x2_0, spare_24_OAI21x1_0, spare_24_AOI21x1_0, spare_24_NAND2x1_0, spare_24_AO22x1_0
   spare   spare_22_SDFHx1_0, spare_41_NOR2x1_0                                        strip
   spare   spare_36_AND2x2_0, spare_36_OAI21x1_0, spare_36_AOI21x1_0, spare_36_NAND2x1_1, spare_36_AO22x1_0
   ECO routing: 25 nets routed again, 0 violations left                                base
   ECO routing: 26 nets routed again, 0 violations left                                strip

The flow's worst slack was the same before and after the change (base +64.6 ps setup, +10.7 ps hold; strip +49.4
and +9.7 ps). The whole sign-off of the base ECO with ``--record`` (``signoff/mau_top_eco.toml``, ``-j 4``) gave:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 477 s
   PASS  equiv        6 of 6 items passed, 561 s
   SIGNOFF PASS mau_top-base-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +59.5 ps at SS, hold +10.4 ps at FF and 356.05 mW in the workload's window.

The strip ECO's whole sign-off with ``--record`` (``signoff/mau_top_strip_eco.toml``, ``-j 4``, commit 145d04e) gave
``SIGNOFF PASS mau_top-strip-eco: 30 passed; not applicable: antenna, rebuilt, faults, record``, with setup +45.6 ps
at SS (release 1.2: +46.2 ps), hold +9.4 ps at FF and 356.74 mW. It ran beside release 1.2's release run, and a
first attempt had stopped when the disk filled (``OSError: [Errno 28] No space left on device``), which also
stopped the first release run; both were started again after old build folders were removed.

The mask comparison (``make check-eco-masks-base`` and ``-strip``) found 12 layers changed in each revision, M2 to
M7 and V1 to V6, and every layer below the first metal the same::

   GDS LAYERS PASS: 12 layers changed, all in the metal stack: 20/0 M2 drawing (135 polygons, 0 labels); ...

The project checks on the base ECO (``make checks-eco-layout`` with its own sign-off folder) passed: flat timing
(setup +13.0 ps at SS, hold +10.3 ps at FF), utilization, channels, threshold shares, drop, issue timing, the
workload's figures, both scan flushes, both four-state checks, the supply feed and the RTL proof. The hand-off of
the base ECO (``make handoff-base_eco``, after ``make top-views top-scan-chains TOP_VARIANT=base_eco``) wrote the
views with ``eco_changes.tsv`` and its plain constraints passed their own comparison. The strip ECO's project
checks passed too (``REVISIONS PASS`` among them), and ``make handoff-strip_eco`` wrote its views with the change
list (exit 0).

Commits 9757ee3, 145d04e and 05d98a9 changed make rules after release 1.2's release run (the ECO's copies of
the revision's constraints and chain table, ``make`` running the ECO and its project checks, the spare cell check
in ``make checks``). The ECO's targets ran one by one in the working build, but no ``make`` from a clean clone has
run through them here. Release 1.2.1's release run (record 026, commit cbb9016) then ran them all from a clean
clone in one ``make`` with exit 0.

