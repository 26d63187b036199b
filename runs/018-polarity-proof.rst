Release RTL against the frozen RTL
==================================

Release 1.1 changed the RTL after the freeze at commit f53d1cf. Many registers now hold the complement of their
old value, and the ring node's slot registers got a clock gate for each field in place of one for the slot.
Sign-off proves the netlists equal to the new RTL. This record proves the new RTL equal to the frozen RTL, at
each level, register by register.

``make polarity-proof`` on a clean clone of commit e7f80cd with an empty ``build/`` passed in 1 minute
36 seconds, and both failing cases failed as they must. The figures below are from that run unless a line says
otherwise.

How it is proved
----------------

* The frozen RTL is taken from the history with ``git archive`` and written as the equivalence checker's
  reference. The working tree's RTL is written by synthesis as generic gates, cut after bit blasting and before
  any optimisation, with every register kept under its own name and polarity.
* The SRAM wrappers' macros, and the stage at the top, are black boxes in both designs and are compared at their
  pins. The clock gate wrapper is the kit's clock-gating cell in both, as in the netlist proofs, and its RTL
  is unchanged since the freeze.
* The registers are paired one to one, and each may hold its partner's complement. The claim is strict: every
  output and the next state of every register are equal from any two states that agree on the pairs, and so
  also from reset. A pass counts only where the number of inverted register bits equals the number that the new
  RTL holds inverted (below), so that the pairing is the one written in the RTL.
* The stage is one job. The top is proved by its four changed units (issue, egress, command unit, ring node),
  each with its inputs free, and by a check that ``mau_top.sv`` and every other file of the top's RTL outside
  the stage and those units is byte for byte the frozen file. The stage is a black box at the top, and the
  unit proofs compose into one for the top.

The ring node needed one more step. The checker takes a clock gate of the netlist for an enable of its
registers, but keeps a clock gate of the reference as a gate that needs a partner. So the reference for the
ring node is the frozen RTL with the slot gate written as an enable (``tools/clock_gate_to_enable.py``), and a
job of its own proves that rewrite equal to the frozen ring node with the same polarity throughout.

Register correspondence
-----------------------

================================================  =====================  =======  ==================
Registers held inverted in release 1.1            Unit                   Bits     Of
================================================  =====================  =======  ==================
``step2_data_n``, ``step2_key_n``                 lane (two)             2 x 384
``step4_data_n``, ``step4_tag_n``                 lane (two)             2 x 304
``step6_data_n``, ``step6_profile_n``             lane (two)             2 x 258
``step8_data_n``, ``step8_immediate_n``           lane (two)             2 x 288
``step9_data_n``                                  lane (two)             2 x 256
``g_key_select[*].value_n``                       stage configuration    80
``g_profile[*].g_unit[*].value_n``                stage configuration    312      6 action units
Stage                                                                    3,372
``issue_data0_n``, ``issue_data1_n``              issue                  512
``count_high_n``                                  issue                  24
``stage_data0_n``, ``stage_data1_n``              front end              512
``vector_out_n``                                  flow hash (two)        512
``match``, even positions                         scoreboard             80       156
``egr_data0_n``, ``egr_data1_n``                  egress                 512
``completion_data_n``                             command unit           128
``ring_out_n``                                    ring node              16
``command_op_n``, ``_address_n``, ``_data_n``     ring node              148
``response_shift``, even words                    ring node              64       128
Top                                                                      2,508
================================================  =====================  =======  ==================

Every other register keeps its polarity, the slot registers included. Their clock enables changed as below,
each taken with the slot's turn in the frame FIFO.

============================  ==================================  ====================
Slot register                 Frozen clock enable                 Release clock enable
============================  ==================================  ====================
``tag_q``, ``op_q``           header, address word or data word   header
``address_q``                 as above                            address word
``data_q``                    as above                            header or data word
============================  ==================================  ====================

In the frozen RTL the slot's registers choose their field by the word inside one gated block. The header,
address word and data word exclude each other by the frame state and word count, so the two forms load the same
values.

Jobs
----

======================  ==========================  =======================  ======  ========  ======
Job                     Reference                   Other design             Pairs   Inverted  Time
======================  ==========================  =======================  ======  ========  ======
``mau_stage``           frozen                      release                  6,076   3,372     18.5 s
``mau_issue``           frozen                      release                  4,596   1,640     17.4 s
``mau_egress``          frozen                      release                  3,229   512       1.3 s
``mau_command_unit``    frozen                      release                  324     128       0.9 s
``mau_ring_node``       frozen, slot gate enabled   release                  1,296   228       8.7 s
``ring_node_rewrite``   frozen, slot gate enabled   frozen                   1,296   0         1.0 s
======================  ==========================  =======================  ======  ========  ======

Every job ended equivalent. The top's five jobs took 29 s together.
Pairs count registers and clock gates. Times are the checker's wall time for each job, on 4 threads. The new
ring node's twelve slot gates, and in the rewrite job the frozen node's four, were taken as enables and have no
partner. The checker's own pass lines, and the job keys by their names, stand in the excerpts "Proof against
the frozen RTL" in ``tools/``.

What the proof lets off
-----------------------

The one-to-one pairing, the new RTL read as generic gates, and an unknown value of the frozen RTL that the new
RTL has to match whatever it holds let nothing off. Four settings do, and each pass line names the ones that its job
used.

=====================================  ======================  ===================================================
Setting                                Jobs                    What it lets off
=====================================  ======================  ===================================================
A register may hold its partner's      all but the rewrite     The polarity of each pair is the checker's choice,
complement                                                     from power-up on. The count of inverted bits holds
                                                               it to the RTL's.
The reference is read at word level    all                     The frozen reference's clocks and resets are not
                                                               looked at for their form or for logic that
                                                               cancels. Both designs are RTL.
Clock gates of the netlist stand for   ring node, rewrite      The gate's latch and glitches are not compared.
the enables of their registers
``scan_en`` held low                   ring node               Scan shift is not compared (below).
=====================================  ======================  ===================================================

Every pass line also says that the check of pulses on clocks and resets is a best effort and no sign-off of
clock crossings.

``scan_en`` is held low in the ring node's job because with it high every clock gate passes the clock. The
frozen slot registers then still load one field by the word, while the new ones load all three fields. In the
netlist the same state shifts the scan chains, so neither behaviour is function, but at the RTL the two differ
there. The ring node's job against the frozen reference without the constant found a difference on
``command_address``.

Failing cases
-------------

Each case is a copy of the new stage RTL under ``build/polarity_proof`` with one edit of ``mau_lane.sv``, made by
the make rule, and passes only when the stage's job ends not equivalent (exit 1).

=====================  ====================================================  ===================================
Case                   Edit                                                  Difference found
=====================  ====================================================  ===================================
Complement dropped     ``assign out_data = step9_data_n;`` in place of       ``out_data0`` and ``out_data1``, all
                       ``~step9_data_n``                                     512 bits, from any state
One bit changed        ``step8_immediate_n <= ~step7_immediate ^ 1;``        the write data of the lane 0 state
                                                                             register file, from a paired start
                                                                             (not shown from reset)
=====================  ====================================================  ===================================

Both took 21 s. In both the checker found no polarity under which the registers pair and gave a trace. A first form of the complement case, which dropped the inversion at the reader of ``step4_tag_n`` deep
in the lane, ended with no answer (exit 2), since no pairing of the registers by name or behaviour was found.
Such a fault fails the proof all the same, because only exit 0 passes, but the checker shows no trace for it.

Whole-top jobs
--------------

Before the unit proofs we ran the top as one job, by hand on commit ea04b42 with the stage as a black box and
both clocks named. None gave an answer (exit 2 in each).

* Frozen reference against the new gates, with clock gates as enables: after 610 s, with registers that had no
  partner. The frozen slot gates, and the gates of every register whose whole word is inverted, were not
  paired.
* The frozen slot gate written as an enable, ``scan_en`` held low: the same after 645 s. At the top the checker
  did not take the new slot gates for enables, which it did with the ring node alone. Without the check of
  pulses on clocks and resets, the search for a pairing used up its share of the budget at 705 s.
* Both designs' slot gates written as enables, so that every gate has a partner, and the inverted registers
  renamed after their frozen partners: after 124 s. The checker paired the egress output bits with the wrong
  frozen bits by their behaviour.
* A sequential proof from reset with the registers left free, both resets held for eight cycles and
  ``scan_en`` low: after 1,061 s the search for a relation between the registers had used up its share of the
  budget, with none found.

The same jobs on each unit paired every register in seconds. A name pairing given to the checker as a hint
file was not used.

What is open
------------

* The top has no single proof: four whole-top jobs ended without an answer (above). Its proof rests on the four unit jobs and on the identity check, so a change to
  ``mau_top.sv`` or to a module outside those units stops it until the unit list follows.
* Scan shift at the ring node is not compared.
* Both designs are read by the same synthesis front end. A fault of that reading common to both would not show.
* ``make polarity-proof`` is not part of ``make ci``. It needs the freeze commit in the history. ``.ci/run``
  clones nothing and runs in the checkout that CI makes, and the rule stops with a message where the commit is
  missing, as in a shallow clone.
