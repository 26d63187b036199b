Release 1.1
===========

Release 1.1 is commit 91d3f99. It keeps the function of release 1.0.1 and takes out most of the
inverters after flops and a good part of the hold buffers at their causes, with the stage refitted to 56% and
the top around it (records 015 and 016). ``runs/signoff.csv`` holds the rows of whole ``--record`` runs of the
same layouts.

Run
---

A clean clone of 91d3f99, with ``build/`` a link to an empty folder, ran one command::

    make SIGNOFF_FLAGS=--release

It synthesized both levels, laid out the stage and the base revision, signed off the stage and the base
revision with ``signoff run --release``, ran the project checks with ``TOP_VARIANT=base``, then laid out the
strip revision, signed it off with its own configuration and ran the checks with ``TOP_VARIANT=strip``. Nothing
was run by hand in between. Make ended with ``MAKE EXIT 2 after 4923 s`` (82 minutes, from 15:27 to 16:52 UTC
on 15 cores), with ``build/signoff-strip.failed`` left: the project's clock check (``make top-clock``) found the
strip revision's tree 47.2 ps wide at the slow corner, over its 45 ps limit. Every sign-off run passed, and every
other check passed on both revisions.

.. code-block:: text

   SIGNOFF PASS mau_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mau_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FEED signoff/mau_top.feed.toml as built
   FEED signoff/mau_stage.feed.toml as built
   CLOCK FAIL core_clk skew 47.2 ps at slow, over 45 ps
   SIGNOFF PASS mau_top-strip: 31 passed; not applicable: antenna, rebuilt, faults
   FEED signoff/mau_top_strip.feed.toml as built
   FEED signoff/mau_stage.feed.toml as built
   REVISIONS PASS 1106 signal pins (516 west, 516 east, 0 south, 74 north), 4 mau_stage instances and 11
   layout inputs as in the base revision, die 624.240 x 187.110 um (base 208.170 um high)

Every record comparison passed within 2% of ``runs/signoff.csv``, and the three final DEFs are byte for byte
those of the record runs. The full verdict lines and check outputs are
in ``signoff-excerpts.rst``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``mau_stage``
     - ``mau_top-base``
     - ``mau_top-strip``
   * - Setup at SS, hold at FF
     - +16.2 ps, +7.4 ps
     - +77.2 ps, +3.0 ps
     - +81.3 ps, +10.5 ps
   * - Static drop at the chip's feed, worse rail
     - 0.42%
     - 1.60%
     - 1.60%
   * - Levels added, worse rail (``check-ir``)
     -
     - 1.96%
     - 1.97%
   * - Power, workload window
     - 75.7 mW
     - 354.8 mW
     - 357.6 mW
   * - Placed cells, hold buffers, inverters after flops
     - 32,770, 1,579, 1,172
     - 33,136, 5,059, 2,142
     - 34,504, 5,438, 2,142
   * - Flat timing, worst of both modes (setup at SS, hold at FF)
     -
     - +20.0 ps, +7.2 ps
     - +3.5 ps, +7.7 ps
   * - Clock skew, moved registers aside (project's script), worst corner
     - 18.0 ps
     - 37.0 ps
     - 47.2 ps (over 45 ps)
   * - Die
     - 109.512 x 170.100 um
     - 624.240 x 208.170 um
     - 624.240 x 187.110 um

Against release 1.0.1 the stage lost 12.2 ps of setup and the base revision 10.7 ps, more than the 10 ps the
release allowed; record 016 gives the paths. The strip revision's flat timing at SS has 3.5 ps left (release
1.0.1: +21.7 ps).

Strip revision's clock tree
---------------------------

The strip revision's tree spreads from ``u_egress.pending[0]`` (earliest) to ``u_egress.token_result[28]``
(latest) over 47.2 ps at the slow corner, 28.0 ps at the fast one and 34.6 ps at the typical one, with the
registers moved on purpose left out (their groups lie 20.0 ps early and 22.8 ps late at the slow corner, inside
sign-off's port skew). Release 1.0.1's strip revision had 39.9 ps. In this layout no tree buffer fitted the skid
registers' gate, which therefore stayed in the tree. Sign-off's own clock check passed. The miss is open: the
next step is to rebalance the strip revision's tree after the gates are moved, before the repair behind the
tree.

Not run
-------

Releases 1.0 and 1.0.1 (commits 4d88e1e and bc9812a) were not built again.

Hand-off
--------

``make handoff handoff-timing`` ran in the release folder after the release run, on the clean tree of 91d3f99.
Every view, pin file, GDS merge and manifest check passed, and the plain timing of each revision's hand-off
views equals sign-off's in every mode and corner (difference 0.000 ps)::

    base HANDOFF TIMING func  slow setup WNS    77.212 ps on 22730 endpoints, sign-off 77.212 ps, difference +0.000 ps
    base HANDOFF TIMING func  fast hold  WNS     3.005 ps on 22440 endpoints, sign-off 3.005 ps, difference +0.000 ps
    strip HANDOFF TIMING func  slow setup WNS    81.252 ps on 22730 endpoints, sign-off 81.252 ps, difference +0.000 ps
    strip HANDOFF TIMING func  fast hold  WNS    10.501 ps on 22440 endpoints, sign-off 10.501 ps, difference +0.000 ps
