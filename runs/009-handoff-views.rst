Hand-off views
==============

``make handoff`` gathered both revisions into ``build/handoff/base`` and ``build/handoff/strip`` from the
layouts that sign-off judged last: the stage's run in ``build/signoff/mau_stage`` (run D of record 003, laid
out at 0a8fe0d), the base top's in ``build/signoff/mau_top-base`` (run L of record 004, 0d60065) and the strip
top's in ``build/signoff/mau_top-strip`` (run B of record 008, 47ae152). Every input hash in the three reports
matched the files. The hand-off scripts were not yet committed, so the manifests give commit ed73eca with the
working tree dirty. ``make handoff-timing`` then timed both revisions from their folders alone.

Release run
-----------

The release run (record 012) gathered both revisions again from the layouts of commit 4d88e1e, with the
hand-off target's input check changed as that record says, so the manifests give 4d88e1e with the working tree
dirty. Every input hash of the three sign-off reports matched. The top's GDS of both revisions holds the stage
at its four instances (checked against the stage's view GDS, whose via cells carry the stage's name), the pin
files agree with the flow's on all 1,106 top pins and 1,046 stage pins, all 18 plain constraint files gave the
mode files' slack, and the plain OpenSTA session gave sign-off's slack in all 16 cases::

    base HANDOFF TIMING func  slow setup WNS    87.887 ps, sign-off 87.887 ps, difference +0.000 ps
    base HANDOFF TIMING func  fast hold  WNS     9.481 ps, sign-off 9.481 ps, difference -0.000 ps
    strip HANDOFF TIMING func  slow setup WNS    84.682 ps, sign-off 84.682 ps, difference +0.000 ps
    strip HANDOFF TIMING func  fast hold  WNS     5.783 ps, sign-off 5.783 ps, difference -0.000 ps

The sections below describe the first gathering, from the layouts before the power grid of commit 0fee977.

GDS and pins
------------

The top's ``6_final.gds`` of both revisions holds the stage. The stage cell and every cell under it have the
same merged geometry on every layer as the stage's own GDS, and the four instances stand at the routed DEF's
origins, so no merge was needed. The cells that both levels use carry each shape twice in the top's GDS, because
the flow's merge adds the stage's copy of a standard cell to the top's. That changes no geometry. The SRAM cells
are empty in both levels, since the kit's SRAMs have abstracts only. The pin files written from the routed DEFs
agree with the flow's own pin files on all 1,106 top pins and 1,046 stage pins.

Constraints
-----------

The mode files set the port budgets through the sign-off command's ``at_mean_arrival`` procedure, which picks
the register whose clock arrival lies nearest the mean. That register is a different one at each corner, for
example in the base top's ``func`` file::

    slow     -reference_pin [get_pins {u_issue.u_queue1.buffer_data[127]$_DFF_P_/CLK}]
    typical  -reference_pin [get_pins {u_issue.u_scoreboard.line_index[9]$_DFF_P_/CLK}]
    fast     -reference_pin [get_pins {u_issue.issue_data0[32]$_DFF_P_/CLK}]

So we write one plain file for each mode and corner. Read at the wrong corner, the slow file moved the base
top's ``func`` slack at FF by -1.4 ps (setup) and -1.2 ps (hold), and the fast file moved it at SS by -3.4 ps
and +1.5 ps. A file of the top holds about 34,800 lines, because the reset bound is written out to every
register's data pins.

For each of the 18 files (the stage and both revisions of the top, two modes, three corners) a second session
read the plain file back and gave the same worst slack to 0.001 ps and the same endpoint counts as the mode
file. The slow and fast corners:

==========  =====  ======  =========  ========  ===============
Level       Mode   Corner  Setup, ps  Hold, ps  Endpoints
==========  =====  ======  =========  ========  ===============
stage       func   SS      +34.700    +31.586   13,200 / 13,200
stage       func   FF      +224.082   +9.082    13,200 / 13,200
stage       shift  SS      +9091.700  +31.586   13,200 / 13,200
stage       shift  FF      +9281.083  +9.082    13,200 / 13,200
top base    func   SS      +103.239   +23.751   22,722 / 22,432
top base    func   FF      +297.078   +6.368    22,722 / 22,432
top base    shift  SS      +616.803   +23.751   22,712 / 22,424
top base    shift  FF      +786.695   +6.368    22,712 / 22,424
top strip   func   SS      +74.310    +15.590   22,722 / 22,432
top strip   func   FF      +283.007   +6.872    22,722 / 22,432
top strip   shift  SS      +549.050   +15.590   22,712 / 22,424
top strip   shift  FF      +753.316   +6.872    22,712 / 22,424
==========  =====  ======  =========  ========  ===============

Endpoints are those of setup and of hold.

Plain timing session
--------------------

``scripts/handoff_timing.tcl`` in OpenSTA 3.1.0 read the kit's Liberty of the corner, the stage's Liberty view,
the top's netlist and SPEF and the plain SDC, all from the hand-off folder, and no file of the sign-off
command::

    base HANDOFF TIMING func  slow setup WNS   103.239 ps on 22722 endpoints, sign-off 103.239 ps, difference +0.000 ps
    strip HANDOFF TIMING func  fast hold  WNS     6.872 ps on 22432 endpoints, sign-off 6.872 ps, difference -0.000 ps

=========  =====  ======  ==================  =====================  ==========
Revision   Mode   Corner  Plain setup / hold  Sign-off setup / hold  Difference
=========  =====  ======  ==================  =====================  ==========
base       func   SS      +103.2 / +23.8      +103.2 / +23.8         0.000
base       func   FF      +297.1 / +6.4       +297.1 / +6.4          0.000
base       shift  SS      +616.8 / +23.8      +616.8 / +23.8         0.000
base       shift  FF      +786.7 / +6.4       +786.7 / +6.4          0.000
strip      func   SS      +74.3 / +15.6       +74.3 / +15.6          0.000
strip      func   FF      +283.0 / +6.9       +283.0 / +6.9          0.000
strip      shift  SS      +549.1 / +15.6      +549.1 / +15.6         0.000
strip      shift  FF      +753.3 / +6.9       +753.3 / +6.9          0.000
=========  =====  ======  ==================  =====================  ==========

Slack is in ps, and sign-off's figures are those of its reports (``setup_slack_func_SS_ns`` and the like). The
plain session differs from sign-off by less than 0.001 ps everywhere. It reads sign-off's own netlist and
parasitics, the same Liberty with the clock gates mended, and constraints that carry the 5% on-chip variation
derate, the SRAMs' 10% and the reference register of the same corner. Nothing else is left to differ.
The script fails on a difference of more than 0.5 ps.

Bad inputs
----------

=============================================================  ================================================
Input                                                          Result
=============================================================  ================================================
Base top's slow ``func`` file without ``set_timing_derate``    ``HANDOFF SDC FAIL``, setup +141.964 ps against
``-late 1.05``, read back                                      +103.239 ps
Strip netlist with the base revision's SPEF                    ``HANDOFF TIMING FAIL``, 73,059 nets without
                                                               parasitics, setup -101.5 ps
Hand-off folder without ``mau_top_fast.spef``                  ``HANDOFF TIMING FAIL cannot read``
Base top's slow file at FF, fast file at SS                    ``HANDOFF TIMING FAIL``, differences of 1.2 to
                                                               3.4 ps
``shift`` at SS with the kit's clock-gate Liberty unmended     ``HANDOFF TIMING FAIL``, 2,146 of 22,712 setup
                                                               endpoints timed, hold +32.518 ps
Top GDS with the stage cell emptied                            3,379 differences and 89 stray top cells found,
                                                               merged copy passes
Routed DEF with ``u_stage0`` moved by 0.216 um                 ``HANDOFF GDS FAIL``, also after the merge
Flow's pin file with ``ring_in[3]`` moved by 0.216 um          ``HANDOFF PINS FAIL``
Sign-off report with an edited DEF hash, two unequal netlists  ``HANDOFF INPUTS FAIL``
=============================================================  ================================================

Not checked
-----------

* The stage's plain files and both levels' typical files were read back only in the OpenROAD session that
  wrote them, not in plain OpenSTA.
* The LEF abstracts and Liberty views are the flow's, copied unchanged. They were not checked again here, and
  the GDS was not run through DRC or LVS again. The top's hand-off GDS is the file that sign-off checked (same
  sha256).
* No chip-level session used the views, with the block's SDC applied under an instance path.
* A ``make handoff`` started while the stage was being laid out again with the new grid stopped at the input
  check (``build/mau_stage/views/mau_stage_slow.lib changed since build/signoff/mau_top-base/report.json was
  written``), as it should. The release run gathered the views again on the new layouts.
