Size as built
=============

The requirements put the block at about 110,000 placed cells, four stages of about 24,000 and a top of about
14,000 of its own, so their figure counts logic cells and leaves out what the layout adds. Sign-off counts
152,635 logic cells over all levels (``all_levels_cells`` of the top's run, buffers and ties aside), and the
layouts place 4 x 38,626 + 40,358 = 194,862 cells without fill, decap and taps. Nothing was added or cut to
move either figure.

We counted the cells of the synthesized netlists and of sign-off's final netlists of stage run D (record 003)
and top run L (record 004) by kind. Buffers are told apart by the instance names that each layout step gives
(``hold``, ``rebuffer`` and ``load_slew``, ``input`` and ``output``, ``clkbuf``). An inverter counts as after a
flop when its input is a flop's ``QN``, directly or through buffers.

================================  ===========  ========  ===========  ========
Kind                              Stage,       Stage,    Top,         Top,
                                  synthesized  placed    synthesized  placed
================================  ===========  ========  ===========  ========
Logic gates                       17,810       18,206    9,826        9,826
Flip-flops                        6,018        6,018     9,427        9,427
Inverters after a flop            5,929        5,891     6,168        6,168
Other inverters                   1,730        1,573     994          994
Hold buffers                      0            3,456     0            8,029
Repair buffers and inverters      0            1,991     0            3,871
Port buffers                      0            1,045     0            1,104
Clock tree buffers                0            236       0            587
Synthesis buffers                 35           0         111          0
Clock gates and ties              62           210       42           352
Total                             31,584       38,626    26,568       40,358
================================  ===========  ========  ===========  ========

The placed stage's logic gates grew by 396 where the layout's repair restructured gates (``remap`` cells).
The strip revision of the top places 39,657 cells, with 7,236 hold buffers.

Inverters
---------

About a quarter of the synthesized stage is inverters (7,659, 24.2%), as the trial synthesis found (record
001). Of these, 5,929 sit after a flop, one for 98.5% of the stage's flops. ASAP7's flops, and the scan flop
``SDFHx1`` that replaces them, have only an inverted output, and synthesis keeps each register's polarity for
the equivalence check. The top has 6,168 of them, after 65% of its flops. Over all levels they are 29,884 of
the synthesized cells, 70% of the 42,635 logic cells above the requirements' figure. Without them a stage
would have 25,616 logic cells and the top 20,287, just above the design review's recount of the top's items
(16,000 to 20,000).

Buffers
-------

The layout adds 42,227 cells to the four stages and the top. Hold buffers are the largest part, 8.9% of a
placed stage and 19.9% of the placed top.

=============================  =========  ========  ====================
Kind                           Stage      Top       Four stages and top
=============================  =========  ========  ====================
Logic gates                    47.1%      24.3%     42.4%
Flip-flops                     15.6%      23.4%     17.2%
Inverters, repair aside        19.3%      17.7%     19.0%
Hold buffers                   8.9%       19.9%     11.2%
Repair buffers and inverters   5.2%       9.6%      6.1%
Port buffers                   2.7%       2.7%      2.7%
Clock tree buffers             0.6%       1.5%      0.8%
=============================  =========  ========  ====================

The shares are of the placed cells, 38,626 for the stage, 40,358 for the top and 194,862 for all levels.

Not checked
-----------

* The counts come from the netlists' cell names and instance names, not from the layout's logs, so a buffer
  that a step named otherwise would be counted as logic. The top's two scan ring port buffers have names of
  their own and were added to the port buffers.
* We did not look at where the top's hold buffers sit or which paths they serve.
