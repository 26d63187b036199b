Reset crossing under any reset order
====================================

The ring node's outstanding flag, the core's accepted flag, the stale mark and the handshake registers of both
crossings were cleared only when each side, in its own reset, saw the other side's reset through a
synchronizer. The two sides can disagree on whether the resets overlapped, so the frozen RTL is right only
under the two rules on the reset sequence (30 ns of common reset, otherwise 20 ns between the ports' edges).
This record gives the faults outside the rules, the fix as an ECO patch (``eco/r28.patch``, applied by
``make eco-rtl`` to a copy in ``build/eco/rtl``), and the model and testbench runs on commit 68df8c7 and, for
the model, b63b995. rtl/ is unchanged.

Fault without the rules
-----------------------

With the rules dropped (``RESET_RULES`` false), the ring model stops on the frozen
RTL (``make model``, ``ring_crossing_free``, 140,588 states)::

   Assertion failed: build/model/ring_crossing_free.m:369.9-67: command held while requested

The trace, in short: a short core reset starts, and a frame reaches the node. The node sees the core reset
late, after the core has left it, and sends the command. A ring reset then starts, and the node takes it for a
reset of both domains, because its copy of the core reset is stale. It withdraws the request and clears its
outstanding flag, while the core, out of reset and never having seen both resets at once, still sees the
request and copies a command that is no longer held.

The new testbench finds the other fault on the frozen RTL (``make sim-crossing-frozen``). In its twelfth
scenario the core port falls 4 ns after the ring port rises. The core's reset starts while the node is still
in reset, and the core clears its completion as for a reset of both domains. The node leaves reset before its
synchronizer shows the core reset, so it keeps its outstanding flag, waits for that completion for ever and
answers nothing more::

   ERROR core cycle 11650: tag 35 (command 2) not answered within 6000 cycles: node request 0 outstanding 1
     acknowledge 0, core acknowledge 0 accepted 0 completion 0

Fix
---

The fix takes the decision about a reset of both domains away from the node. A ring reset now clears the
node's own crossing state by itself, and the core learns of it in a way it cannot misread.

* The node clears its outstanding flag and completion acknowledge on every ring reset, and raises its command
  request instead of clearing it. The request raised in reset carries no command. The stale mark is gone: a
  completion that arrives after a ring reset finds no command outstanding and is discarded, as before.
* The core acknowledges a request that it sees while it sees the ring reset without copying it, and copies no
  command while it sees the ring reset.
* The core's acknowledge stays high until its completion handshake has ended, not only until the request
  falls. The node therefore sends its next command only after the core has let go of any command it took
  before the reset.
* The core's copy of the ring reset (``ring_reset_command`` in the top) falls one ring cycle after the node
  leaves reset, so that the core sees the raised request while it still sees the reset.
* The core still clears its accepted flag and completion when it is in reset and sees the ring reset. This is
  now safe in any order, because the node has already cleared its flags and cannot send a command before the
  core has acknowledged the request raised in its reset.

The fix rests on one timing fact, which the model states as ``CORE_SYNC_BOUND``: a ring signal's change is seen
by the core's synchronizer and acted on within four core periods (3.8 ns), which is less than one ring period
(5 ns). Without that bound no fix of this size can make the two sides agree.

We ran the ECO model by hand with one part of the fix taken out at a time, on copies made before b63b995's
last change (the sender's decision on the flags before the edge):

==========================================  =========================================================
Part taken out                              Result
==========================================  =========================================================
acknowledge held to the completion's end    ``one command in the core``, 2,633,657 states
core's copy of the ring reset late by one   ``command held while requested``, 532 states
node's start held while it sees a           passes (11,231,850 states), so the fix leaves it out
completion request
==========================================  =========================================================

Models
------

``make model`` on two threads (b63b995, 441 s in all):

======================  =====================================================  ==========  ======  ===============
Model                   Variant                                                States      Time    Result
======================  =====================================================  ==========  ======  ===============
issue_pipeline          as before                                              1,260,501   67 s    pass
ring_crossing           frozen RTL, under the two rules                        15,071,111  228 s   pass
ring_crossing_free      frozen RTL, any reset order, core synchronizer bound   140,588     0 s     error, expected
ring_crossing_eco       ECO, any reset order, core synchronizer bound          9,935,406   136 s   pass
======================  =====================================================  ==========  ======  ===============

The two new variants are written by ``sed`` from ``model/ring_crossing.m``, which keeps the frozen design's
constants. Each reset lasts at least one cycle of its own clock, and two resets of either domain may start at
any time. Besides what the model left out before, the new variants leave out the power-up state (every run
starts from clean flags) and any core clock slower than four times the ring clock's frequency. The ring
model now also lets a capture and a send meet in one edge as the RTL does (the capture clears the new
command's flag), which raised the frozen model's states from 13,359,380 to 15,071,111.

Testbenches
-----------

``tb/mau_reset_crossing_tb.sv`` runs in the four-state simulator. Each of its 139 scenarios sends a register read or
a state read, starts the resets a number of core cycles after the node raises its request, sends a register
read in the first cycles after the resets, and after the table sweep sends one more read that must be answered
with its data. The scenarios cover a ring reset that ends while the core still sees it with the core reset
starting 0 to 19 ns after the ring port rises, overlaps of one and a few cycles of each clock in both orders, a
short core reset with a ring reset starting 1 to 15 ns later, and each reset alone. It fails on a lost,
doubled, stale or wrong answer, on a command copied twice or with unknown bits, on a completion kept twice or
raised before its command was copied, and on unknown crossing controls or ``ring_out`` bits.

=========================  ======================================================================  ========
Run (68df8c7)              Summary lines                                                           Verdict
=========================  ======================================================================  ========
``make sim-crossing``      node sends 418, core copies 418, completions raised 409, kept 383;      PASS
                           418 requests, 296 answered, 3 refused, 119 lost in ring resets
``sim-crossing-frozen``    124 errors, all of them requests never answered after the scenario      FAIL,
                           above, and the node sends only 232 commands before it hangs             expected
=========================  ======================================================================  ========

Each run takes a few seconds. The testbench did not reproduce the model's first fault on the frozen RTL. The
RTL keeps the withdrawn command's data, so a copy of it is not unknown, and in the scenarios tried the core
always copied the command before the node withdrew it.

The top-level testbench passes every entry on the ECO copy (``make sim-eco``) as on the frozen RTL (``make
sim``), in Verilator. Its checks are unchanged, but the ring commands take longer, because the node now waits
for the core's acknowledge to fall after each completion:

==============================  ==============  ==============
Entry                           Frozen cycles   ECO cycles
==============================  ==============  ==============
workload                        23,215          23,979
tables                          131,508         137,536
ring_frames                     21,502          22,271
ring_reset                      27,324          28,136
mask_change                     38,353          39,318
token_replay                    29,615          30,500
==============================  ==============  ==============

The workload's throughput (2.00 vectors per cycle) and latency (42 cycles) are unchanged. Its steady window
starts 721 ns later because the table set-up takes longer. In ``core_reset`` the write sent 24 cycles after the
reset went to bucket f8 instead of ff, and two more vectors were lost in the core resets, since the run's
random choices follow the ring's timing.

Cost
----

All changes are in the top's own logic. The stage is not touched. Counted from the patched equations, before
any remapping by the ECO script:

==========  =====  ========================================================================
Cell        Count  Use
==========  =====  ========================================================================
Scan flop   1      ``ring_reset_command``, ring domain
NOR2        4      node request set, reset copy's OR, command copy gate, acknowledge
INV         4      one with each NOR2 where the polarity needs it
NAND2       2      acknowledge next state
OAI21       1      acknowledge next state
==========  =====  ========================================================================

The node's clears need no cell: the net that combined the node's reset with its copy of the core reset is
rewired to the reset, and the stale mark then stays low, so it can stay in the netlist.

Open
----

* The ECO script on the routed database, its proof against the patched RTL and the ECO's own sign-off
  configuration are not written.
* The new register joins no scan chain until the ECO stitches it into the ring chain (1,281 to 1,282 flops).
* The bound on the core's synchronizers ties the design to a core clock faster than four times the ring
  clock. It is not checked by any timing run.
* The power-up state is not modeled. The testbenches start with both ports low together.

Draft of the specification's section Resets
--------------------------------------------

The following replaces the section's paragraphs on the two flags and the two rules, and the rows of its table
that change. The rest of the section stays as it is.

   Two flags track the command in flight. The ring node's outstanding flag is set when a command starts to
   cross and cleared when its completion is copied or the ring domain is reset. The core's accepted flag is
   set when it copies a command and cleared when the completion handshake ends. The core's acknowledge stays
   high from the copy until that handshake has ended, and the node sends a command only while it sees the
   acknowledge low.

   A ring reset clears the node's outstanding flag and completion acknowledge and raises its command request
   without a command. The core's copy of the ring reset falls one ring cycle after the node leaves reset.
   While the core sees the ring reset it copies no command and acknowledges the request without a copy, so
   the node's next command waits until the core has finished with any command it took before. The core
   clears its accepted flag and completion when it is in reset and sees the ring reset.

   This holds for any order, overlap and length of the two resets that the pulse rule allows, provided the
   core sees every ring signal's change and acts on it within one ring period (four core periods, 3.8 ns at
   1.06 GHz, against 5 ns). At power-up both ports must be low together, and the core port must rise no
   earlier than 20 ns after the ring port fell (three ring periods and four core periods), so that the core
   clears its flags in that first reset.

   =======================  =========================================  =================================================
   Transfer                 Core reset alone                           Ring reset alone
   =======================  =========================================  =================================================
   Command crossing, ring   The ring holds its request. If the core    The request is raised without a command. A
   to core                  had not copied the command, it copies it   command that the core had not copied is not
                            after the reset. If it had, its            executed. One that it had copied is executed and
                            acknowledge and accepted flag survive and  its completion discarded.
                            the command is not copied again.
   Completion crossing,     The core holds request, status and data    The completion is copied after the reset and
   core to ring             through its reset, and the node answers    discarded, once or, if the reset cleared the
                            normally.                                  node's acknowledge first, twice. No response
                                                                       leaves for it.
   Next command             Crosses once the node has seen the         Crosses once the core has acknowledged the
                            dropped completion and the core's          request raised in reset and finished any
                            acknowledge has fallen                     command it took before
   =======================  =========================================  =================================================
