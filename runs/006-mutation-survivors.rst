Mutation survivors
==================

Sign-off's mutation check passes at both levels, with 30 of 30 mutants caught in the ``all`` draw and 18 of 20
in the ``control`` draw. The two survivors at each level were each built by hand in a copy of the RTL and run
through all twelve testbench runs with a trace of every egress transfer and ring output word, and with probes on
the mutated register. Each mutant changed its register in every run, and every port trace equalled the real
RTL's. No legal stimulus at the top's ports can show them, for the reasons below, so no test was added.

======  ===========================================================  ==============================================
Number  Mutant                                                       Why no port can show it
======  ===========================================================  ==============================================
105     stage, lane 0: ``step7_execute`` stuck at 1 in               Lane 0 also reads its state bank for a state
        ``token[7] && step7_execute`` (``state_read``)               read token of another stage. The read data is
                                                                     used in the next step only by a slot that
                                                                     executes or writes, and the same token, which
                                                                     does neither, holds that step. Lane 1 takes
                                                                     lane 0's entry only for a state read of its
                                                                     own, and the top puts the same token on both
                                                                     lanes.
107     stage, lane 1: the token register loses its reset            A token left in lane 1 by a short core reset
                                                                     runs out within 36 cycles. All that time the
                                                                     sweep owns every table port, ``ing_ready`` is
                                                                     low, the egress counts no token, lane 1's
                                                                     command outputs are unused, and no release
                                                                     comes without a valid vector.
101     top, ring node: ``slot_address_word`` stuck at 0 for         The address word is shifted into slot 2's data
        slot 2                                                       register above the bits that each command
                                                                     kind uses, or out of it by the eight data
                                                                     words of a cache or state write.
103     top, ring node: ``frame_state == RECEIVE`` stuck at 1 in     An address word is written into the free slot
        ``slot_address_word``                                        during a passing or dropped frame, and the next
                                                                     frame accepted into that slot writes its own
                                                                     address before the slot is sent.
======  ===========================================================  ==============================================

A stress run with four target stages, six command kinds and a core reset at twelve positions after a token
enters stage 0, each followed by a read of the entry it targeted, also gave equal port traces for 107 (288
tokens, the stray token seen for 151 cycles in all). It is not part of the testbench.

Weakness: the stage is tested only through the top, so a stage fault that needs its two lanes to carry
different tokens, or a token to survive the sweep, cannot be seen by the testbench. The stage's own sign-off
reports 105 and 107 for that reason.

The stage has since a testbench at its own pins (record 013), which is its sign-off bench. It catches 107 by
a core reset with tokens in flight. Mutant 105 still survives: it shows only in a token slot whose two lanes
carry different payloads, which the interface excludes. 101 and 103 stand as argued above, since the stage's
bench does not reach the ring node.
