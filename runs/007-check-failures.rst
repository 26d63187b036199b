Project checks on their bad inputs
==================================

We ran every project check once on its case from ``tests/cases`` and once on the real inputs, at commit 0fa840d,
and ``check-revisions`` on the working tree on top of 7b3c55b. The real inputs are the sign-off exports of the
stage and of the top's base revision, and the stage's placed DEF for ``check-flow``. ``check-revisions`` reads the
sign-off DEFs of both top revisions and the manifests of their layout inputs. Each case replaced exactly one
input, and the others stayed real. Nine cases went in on the make command line (``WORKLOAD_LOG``,
``TOP_FINAL_DEF``, ``STAGE_FINAL_DEF``, ``STAGE_FINAL_NETLIST``, ``TOP_RTL``, ``FLOW_CHECK_SDC`` and three times
``STRIP_FINAL_DEF``). The other seven replace an input that the recipe fixes, so we ran the target's command
with the case in its place: the mode file of ``check-flat-timing`` (one session, functional mode at SS) and of
``check-issue-timing``, a level's report of ``check-ir``, the netlist of ``check-scan-stage`` and the placed DEF
of ``check-flow``. Fifteen cases fail their check. One does not. The floorplan and clock checks, which have no
case file, were seen to fail on an edited placed DEF and on a real layout. ``check-revisions`` was also seen to
fail on a manifest with one changed entry. The three ``check-feed`` rows were run later, on the working build's
routed tops of commit 590635f, once the check read the revision that ``TOP_VARIANT`` names.

The three cases of ``check-revisions`` are the strip revision's DEF trimmed to its header, die area, pins and
stage instances, with one edit each, and are written by ``scripts/revision_cases.py``. The same DEF trimmed
without an edit passes, so each case fails on its edit alone.

The exit status is the script's own. Make returns 2 over any failed recipe.

.. list-table::
   :header-rows: 1
   :widths: 14 20 34 5 27

   * - Target
     - Bad input
     - Failing line
     - Exit
     - Line on the real input
   * - ``check-bench-figures``
     - ``bench_workload_slow.log`` (1.85 vectors a cycle, latency 51 cycles)
     - ``BENCH FIGURES FAIL throughput 1.85 vectors a cycle, under 2`` and ``latency 51 cycles, over 48``
     - 1
     - ``BENCH FIGURES PASS`` (2 vectors a cycle, latency 42 cycles)
   * - ``check-channels``
     - ``channels_wide.def`` (a 12 um channel, the east stage 1.08 um out of the row)
     - ``CHANNELS FAIL 2 channels off the specification's limit``
     - 1
     - ``CHANNELS PASS 4 stages in a row, widest channel 8.040 um``
   * - ``check-flat-timing``
     - ``flat_timing_short_period.sdc`` (functional mode at a 700 ps core period)
     - ``FLAT func slow setup WNS -209.0 ps ... 5283 failing of 71346 endpoints``, ``FLAT TIMING FAIL func slow``
     - 1
     - ``FLAT TIMING PASS`` in all four sessions (func at SS, setup +34.0 ps and hold +23.2 ps)
   * - ``check-flow``
     - ``flow_check_macros.def`` (a macro outside the die, two overlapping, no supply net)
     - ``MISS macro: u_bank2 lies outside the die``, ``MISS macro: u_bank0 overlaps u_bank1``,
       ``FLOW CHECK FAIL 16 misses`` (17 with the functional constraints)
     - 1
     - ``FLOW CHECK PASS ... placement legal, 6 macros, 2 supply nets, every endpoint constrained`` (both files)
   * - ``check-flow``
     - ``flow_check_unmatched.sdc`` (port pattern ``in_vaild*``, no output delay)
     - ``MISS sdc: STA-366 port 'in_vaild*' not found.``, ``FLOW CHECK FAIL 4 misses``
     - 1
     - as above
   * - ``check-ir``
     - ``ir_sum_stage_report.json`` (stage VDD drop 1.3%)
     - ``IR SUM FAIL worst rail 3.220% (at most 3% per rail)``
     - 1
     - ``IR SUM PASS worst rail 2.724%`` (stage 0.804%, top 1.920%)
   * - ``check-ir``
     - ``ir_sum_top_report.json`` (top VDD drop 1.95%)
     - no failing line (``IR SUM PASS worst rail 2.754%``)
     - 0
     - as above
   * - ``check-issue-timing``
     - ``issue_timing_multicycle.sdc`` (two-cycle path to ``u_issue.done``)
     - ``MISS u_issue.done[0]$_SDFF_PP0_/D: captured at 1886.0 ps, not one period (943.0 ps) after launch``,
       ``ISSUE TIMING FAIL 6 misses``
     - 1
     - ``ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack 175.3 ps``
   * - ``check-reset-x-rtl``
     - ``reset_x_unreset_valid.sv`` (egress valid from a register without reset)
     - ``X CHECK at 8.496 ns: egr_valid is xx``, ``X CHECK FAIL 33 misses``
     - 1
     - ``X CHECK PASS 397 core cycles, 16 vectors out, 3 ring words``
   * - ``check-revisions``
     - ``revisions_west_pin_moved.def`` (``ing_data0[2]`` one M4 track north)
     - ``MISS west pin ing_data0[2] is M4 FIXED (0.048, 4.908) um N in the strip revision, M4 FIXED (0.048,
       4.860) um N in the base``, ``REVISIONS FAIL 1 miss``
     - 1
     - ``REVISIONS PASS 1106 signal pins (516 west, 516 east, 0 south, 74 north), 4 mau_stage instances and 11
       layout inputs as in the base revision``
   * - ``check-revisions``
     - ``revisions_north_pins_swapped.def`` (``ring_in[0]`` and ``ring_in[1]`` swapped)
     - ``MISS north pin order differs at position 4 of 74: ring_in[1] in the strip revision, ring_in[0] in the
       base``, ``REVISIONS FAIL 3 misses`` (the other two are the pins' x)
     - 1
     - as above
   * - ``check-revisions``
     - ``revisions_stage_moved.def`` (``u_stage2`` one site, 0.054 um, east)
     - ``MISS mau_stage instance u_stage2 is FIXED (377.238, 1.088) um N in the strip revision, FIXED (377.184,
       1.088) um N in the base``, ``REVISIONS FAIL 1 miss``
     - 1
     - as above
   * - ``check-revisions``
     - the strip revision's manifest with one digit of the stage GDS's hash changed (a copy in the build folder,
       given as ``STRIP_LAYOUT_MANIFEST`` and not kept)
     - ``MISS layout input build/mau_stage/views/mau_stage.gds differs between the revisions' layouts``,
       ``REVISIONS FAIL 2 misses`` (the other is the file on disk against that copy)
     - 1
     - as above
   * - ``check-feed``
     - the base revision's bump list with its first VDD point's x changed to 999.0 (a copy in ``/tmp``, given
       as ``FEED_FILES`` and not kept)
     - ``FEED /tmp/feedcase/mau_top.feed.toml differs from the layout's, see build/feed/base/mau_top.feed.toml``
     - 1
     - ``FEED signoff/mau_top.feed.toml as built``, ``FEED signoff/mau_stage.feed.toml as built``
   * - ``check-feed``
     - the base revision's bump list checked with ``TOP_VARIANT=strip``
     - ``FEED signoff/mau_top.feed.toml differs from the layout's, see build/feed/strip/mau_top.feed.toml``
     - 1
     - ``FEED signoff/mau_top_strip.feed.toml as built``
   * - ``check-feed``
     - ``ROUTED_DEF=/nonexistent.def``
     - ``SUPPLY FEED ERROR cannot read /nonexistent.def``
     - 1
     - as above
   * - ``check-scan-stage``
     - ``scan_broken_chain.v`` (a flop's scan input tied to data, so chain 1 ends early)
     - ``SCAN FLUSH FAIL scan_in[1]: the chain stops at u_b1.QN: it reaches no scan input or scan port``
     - 1
     - ``SCAN FLUSH PASS 4 chains, 518 scan output bits checked``
   * - ``check-scan-stage``
     - ``scan_gated_clock.v`` (chain 1 clocked through a gate held off)
     - ``SCAN FLUSH scan_out[1] after edge 3: x where 1 was shifted in``,
       ``SCAN FLUSH FAIL 129 of 258 scan output bits differ``
     - 1
     - as above
   * - ``floorplan-check``
     - the stage's placed DEF with ``u_lane0.u_flow_cache.u_macro`` turned from FN to N (made by ``sed`` on the
       placed DEF and not kept, since the DEF is 14 MB)
     - ``FAIL u_lane0.u_flow_cache.u_macro (R0) has its pins facing west, away from the logic``
     - 1
     - ``check_floorplan mau_stage: 0 failed, 22 passed``
   * - ``top-clock``
     - the routed top of run K in record 004 (a real layout, not a case)
     - ``CLOCK FAIL core_clk skew 46.1 ps at slow, over 45 ps``
     - 1
     - ``CLOCK PASS slow`` on run L (skew 27.9 ps)
   * - ``top-clock``, registers moved on purpose (release 1.1)
     - the routed base revision of release 1.1 with ``PURPOSE_OFFSET_LIMIT_PS=15`` (a real layout, not a case)
     - ``CLOCK FAIL u_egress.u_output_gate.u_icg: a register +28.0 ps from the flops' mean at slow, over 15 ps``,
       and the same for both ingress gates at every corner
     - 1
     - ``CLOCK PASS slow`` at the default 47.15 ps (groups at -23.0, -21.2 and +25.8 ps)
   * - ``check-utilization``
     - ``utilization_sparse.def`` (four inverters in 20 rows)
     - ``UTILIZATION FAIL 0.60% (target 56%, within 1 points)``
     - 1
     - ``UTILIZATION PASS 56.43%``
   * - ``check-vt-share``
     - ``vt_share_slvt_heavy.v`` (two of three cells SLVT)
     - ``VT SHARE FAIL SLVT 66.67% of 3 cells (at most 35%)``
     - 1
     - ``VT SHARE PASS`` (stage 4.42% of 38,626 cells, top 1.39% of 40,358)

The broken chain fails in the trace, before any simulation. The gated chain traces whole and fails in the
flush, where its output stays unknown.

Misses
------

* ``ir_sum_top_report.json`` does not make ``check-ir`` fail. Its 1.95% on VDD stays within the top's share
  of 2%, and with the stage's real 0.804% the sum is 2.754%, under the 3% limit. Only with the stage's case
  beside it does the check fail (``IR SUM FAIL worst rail 3.250%``). The stage's case in turn fails only
  because the real top leaves 1.08 points on VDD. The case stays as it is and is listed here.
* The scan cases name their module ``scan_case`` and their clock ``clk``, while ``check-scan-stage`` fixes
  the top module and the held and clock ports of the stage. They can therefore not go in as
  ``STAGE_FINAL_NETLIST``, where the check would fail on the missing module instead of the fault.
* ``flow_check_macros.def`` must not be given as ``STAGE_PLACED_DEF``. That variable is also the target of the
  rule that exports the placed stage, so make would write the placed stage over the case and then pass.
* Both top layouts were made before the layout wrote a manifest of its inputs, so their manifests were written
  afterwards by ``make top-layout-inputs-manifest`` from the files as they are now. For these two layouts
  ``check-revisions`` shows that both manifests agree and that the files have not changed since, but not which
  stage views each layout read. The netlist and layout constraints that each layout copied into its results
  (``1_2_yosys.v`` and ``1_2_yosys.sdc``) do match today's files, and the stage views are older than both layouts.
* ``check-revisions`` compares the supply pins ``VDD`` and ``VSS`` by name and use only, because their stripes
  end at the die's edge and so change with the strip.
* ``floorplan-check`` has no case of its own in ``tests/cases``, because its input is the whole placed stage.
  It was seen to fail on an edited copy of that DEF, as the table shows. ``check-scan-top`` and
  ``check-reset-x-netlist`` share their scripts with cases above and have none of their own. On the real inputs
  they give ``SCAN FLUSH PASS 17 chains, 2983 scan output bits checked`` and ``X CHECK PASS 397 core cycles, 16
  vectors out, 3 ring words``.
