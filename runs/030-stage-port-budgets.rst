Stage port budgets at the specification's figures
=================================================

The specification (Timing budgets, Ports of the stage) gives every lane port of the stage 500 ps outside and
415 ps inside, and ``freeze`` and ``core_rst_n`` 300 ps outside. Release 1.3's stage was built and signed off to
465 ps on the lane ports, ``release_out`` and ``scan_in``, and to 350 ps on the control ports, so its own
sign-off accepted a lane path 35 ps longer on each side of a channel than the specification allows. The margin
between stages was then held only by the top's sign-off and flat timing. We moved the stage's constraints and
its sign-off port budgets to the specification's figures and built both levels again.

Change
------

* ``constraints/mau_stage.sdc``: 500 ps of maximum input delay on ``in_*`` and ``scan_in``, 500 ps of maximum
  output delay on ``out_*`` and ``release_out``, 300 ps on ``freeze`` and ``core_rst_n``. The least delays stay.
* ``signoff/mau_stage.toml``, port budgets: the same figures.
* Synthesis reads the stage's constraints as well. At the new budgets it gave 26,798 cells (26,436 at release
  1.3).

First run: the outline moved
----------------------------

``make SIGNOFF_FLAGS=--record`` on a clean clone of 71e4815. The floorplan hook sizes the stage at 56% of the
grown netlist, so the larger netlist made the stage 110.808 um wide (110.376 um at release 1.3) and the top
629.424 x 210.060 um (627.696 x 209.250 um). The stage's sign-off failed on the project's outline goal alone:

.. code-block:: text

   FAIL  goals        1 of 2 items passed
   die_area_um2  18848 (at most 18780)
   SIGNOFF FAIL mau_stage (not signed off): 27 passed; failed: goals
   figures: ... setup_slack_ns=0.055272 hold_slack_ns=0.010341 ...

The top's floorplan, pins, feed points and the integration notes are laid out around one stage outline, so the
run was stopped during the top's sign-off. The stage now keeps release 1.2's core width of 108.216 um
(``STAGE_CORE_WIDTH``, commit 745e035). The hook prints the width that 56% alone would give, 108.540 um, and
the routed stage takes 56.19%, inside the project's point of 56%.

Record runs
-----------

``make SIGNOFF_FLAGS=--record`` on a clean clone of 745e035 beside the project's lock, with ``build/`` an empty
folder. It ran the whole make (both levels to GDS, sign-off of the stage and both revisions, the project checks
of both revisions and the hand-off of both) with nothing run by hand in between:

.. code-block:: text

   SIGNOFF PASS mau_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mau_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mau_top-strip: 30 passed; not applicable: antenna, rebuilt, faults, record
   REVISIONS PASS 1106 signal pins (516 west, 516 east, 0 south, 74 north), 4 mau_stage instances and 11
   layout inputs as in the base revision, die 627.696 x 188.190 um (base 209.250 um high)
   MAKE EXIT 0 after 8678 s

The run wrote its figures to ``runs/signoff.csv`` (``record`` is not applicable in a ``--record`` run, which
writes instead of comparing). Every project check passed on both revisions. Both revisions' plain timing on
their hand-off views equals sign-off's in every mode at both corners. The run took longer than record 029's
4,179 s because CI and other sessions shared the machine's cores.

Sign-off's ``sdc`` items hold the stage's input and output delays to the new budgets at all three corners.
``make stage-port-slack`` (new, ``scripts/port_slack.tcl``) gives the worst slack at each port group of the
routed stage against them:

.. code-block:: text

   PORT SLACK slow lane inputs: setup +108.6 ps (u_lane1.g_step_gate[1].u_gate.u_icg/ENA), hold +18.7 ps
   PORT SLACK slow control inputs: setup +138.0 ps (u_lane1.g_step_gate[8].u_gate.u_icg/ENA), hold +83.0 ps
   PORT SLACK slow lane outputs: setup +101.6 ps (u_lane0.step9_data_n[13]$_DFF_P_/QN), hold +111.7 ps
   PORT SLACK slow release_out: setup +204.0 ps (u_lane0.release_pulse[9]$_SDFF_PP0_/QN), hold +155.7 ps
   PORT SLACK fast lane inputs: setup +245.7 ps, hold +13.9 ps (u_lane1.step1_data[112]$_DFF_P_/D)
   PORT SLACK fast lane outputs: setup +245.4 ps, hold +36.7 ps (u_lane0.token[9]$_SDFF_PP0_/QN)

So the stage's inside halves take at most about 315 ps of the 415 ps that the specification leaves them.

Before and after
----------------

Release 1.3's figures are record 028's record runs. Hold buffers, inverters and clock tree power are
``scripts/cell_census.py`` on sign-off's final netlists with its instance power, as in record 028.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Stage, 1.3 / now
     - Top base, 1.3 / now
     - Top strip, 1.3 / now
   * - Setup at SS, sign-off
     - +44.5 / +54.4 ps
     - +109.3 / +111.7 ps
     - +58.9 / +109.0 ps
   * - Hold at FF, sign-off
     - +10.0 / +12.2 ps
     - +9.8 / +4.8 ps
     - +10.7 / +10.3 ps
   * - Flat timing, setup / hold
     -
     - +35.5 / +3.7 ps, then +54.3 / +4.2 ps
     - +35.5 / +3.9 ps, then +54.3 / +10.3 ps
   * - Mean core clock insertion, SS / FF
     - 163.7 / 104.9, then 165.4 / 106.5 ps
     - 356.7 / 247.4, then 336.6 / 230.1 ps
     - 333.4 / 231.5, then 319.4 / 223.8 ps
   * - Stage clock pins from the top registers' mean, SS
     -
     - +0.2 to +17.2, then -1.2 to +12.9 ps
     - +2.2 to +9.4, then +3.9 to +9.2 ps
   * - Clock skew, worst corner
     - 29.9 / 35.5 ps
     - 39.2 / 32.6 ps
     - 34.9 / 30.2 ps
   * - Hold buffers
     - 3.0% / 3.4% (1,145)
     - 15.2% (5,156) / 15.0% (5,096)
     - 12.8% (4,269) / 16.7% (5,959)
   * - Clock tree power
     - 4.290 / 4.251 mW
     - 5.004 / 5.329 mW
     - 4.583 / 4.727 mW
   * - Power, workload window
     - 76.19 / 76.12 mW
     - 357.74 / 357.88 mW
     - 358.74 / 359.25 mW
   * - Synthesized cells, utilization
     - 26,436, 56.05% / 26,798, 56.19%
     - 22,765
     - 22,765

The top's tree came out shorter in both revisions and the strip revision's setup rose to +109.0 ps, since the
stage's new views moved the tree builder's draw. The same draw raised the strip revision's hold buffers. Its
largest new classes are inside the front end (the stage registers into the hash's partial registers, 870, and
the partial registers into the index registers, 683). There the front end's skid and stage gates reach the
clock 10 to 12 ps before the registers' mean at FF, against 1 to 2 ps in the base revision. The top's worst flat hold path is now
``ring_in[6]`` into the ring node's input register at +4.2 ps in the base revision.

``signoff-excerpts.rst`` holds the run's verdict lines and the project checks' summary lines.

Make from a clean clone after the last rule change
--------------------------------------------------

Commit f0311e5 added the ``stage-port-slack`` rule after the record run. A plain ``make`` on a clean clone of
bee83ac, beside the lock, then gave SIGNOFF PASS for the stage (29 passed), the base revision (30) and the
strip revision (31), each with its ``record`` item comparing the figures with ``runs/signoff.csv``, every project
check and the hand-off of both revisions, **MAKE EXIT 0 after 7327 s**. Its three final DEFs are byte for byte
those of the record run (``cmp``).

Not done and open
-----------------

* The run was a ``--record`` run, not a release run, so the release bars were not applied and no release was
  made.
* No layout tried to bring the strip revision's hold buffers back. Its 16.7% is over release 1.1.1's 15.3%, and
  the top's clock tree power rose in both revisions against release 1.2 (5.037 and 4.589 mW). Both are in
  ``signoff/pending``.
* Flat hold at the base revision stays under release 1.2's +10.3 ps.
* The files of release 1.2.1's ECO that came back into the tree (``eco/``, its sign-off configurations,
  ``scripts/gds_layers.py`` and five files in ``tools/``) are byte for byte those of commit cbb9016 and were not
  run here. Their repeated code (two similar blocks in ``eco/r28_edits.tcl``, and parts of
  ``scripts/gds_layers.py`` shaped like ``scripts/scan_flush.py`` and ``scripts/handoff_gds.py``) stays as it ran.
