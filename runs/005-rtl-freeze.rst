RTL freeze
==========

The RTL is frozen at the tree of ``rtl/`` in commit f53d1cf (tree e74aed91db5c). Both levels were built from
it to GDS and signed off (records 003 and 004), and no later run called for an RTL change.

RTL changes from the first full pass
------------------------------------

=========  ==================================================================  ==================================
Commit     Report line that called for it                                      Change
=========  ==================================================================  ==================================
f53d1cf    ``conflicts`` run: ``release_on_real`` assertion failed on a        The assertion removed, the
           second release of one vector (design review R27)                    double-release rule specified
f53d1cf    lint of the whole top: ``sweep_active`` and ``token_starving``      The two unused ports dropped
           drive nothing outside the issue unit
=========  ==================================================================  ==================================

The METER path change of design review R26, called for by the stateful unit's first synthesis (its write
register missed by 15 ps on the layout estimate), went into the stage's first commit (65d0f5b).

State at freeze
---------------

* Testbench: twelve runs pass at both levels. Coverage of the top's RTL is above 99% of lines and branches, and
  the mutation check passes at both levels (records in the run table).
* The stage's sign-off passes whole. The top's sign-off result is in record 004.
* Open items that do not call for RTL changes are listed in the README: the sizes above the plan's, the reset
  sequence rules that the crossings rely on, and the wait of a response on a saturated ring.

A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.
