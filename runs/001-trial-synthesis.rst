Trial synthesis of both levels
==============================

We synthesized the stage alone at every legal ``ACTION_UNITS`` and the top with the stage as a black box, at the
slow corner, 943 ps, registers kept by name (``make synth``). Figures are cell counts of the mapped netlists,
buffers and ties included. Slack is synthesis's own estimate with ideal clocks, before any placement.

Stage
-----

============  ======  =========
Units/lane    Cells   SLVT
============  ======  =========
6             31,590  14.9%
7             33,593
8             36,954
9             38,767
10            40,334
11            42,410
12            43,814
============  ======  =========

Even six units leave the stage 32% above the plan's 24,000, so we set ``ACTION_UNITS`` to 6, the value nearest
it. Nothing was added or removed to move the count. At six units the largest parts are each lane's pipeline
registers and token logic (5,969), each action step (about 5,370), each key crossbar (2,379) and each stateful
unit (about 1,030). About a quarter of the cells are inverters, because the kit's flip-flops have only an
inverted output and synthesis keeps each register's polarity for the equivalence checks. The whole report is
``build/mau_stage/synth/report.txt``.

Top
---

The top came to 26,572 cells against the requirements' 14,000 of its own. Front end 6,205 (two 512-bit skid
and ingress registers with their multiplexers), scoreboard 5,199, egress 5,493 (five 514-bit rows and the output
register), ring node 3,887, replay queues 2,817, command unit 994. The review's own recount of the plan's items
already came to 16,000 to 20,000; the rest is the row FIFO and the front end's skid pair.

Placed in all: 4 x 31,590 + 26,572 = 152,932 cells against about 110,000. Both levels stay under the locked
ceilings (48,000 a stage and 28,000 at the top).

Timing at synthesis
-------------------

The first stage netlist missed by 325 ps on the bucket hash, written as a serial CRC loop. The hash is now one XOR
tree for each bucket bit, and synthesis rebuilds the CRC chains as trees. The METER update was the next longest
path, so its forwarding compares moved one step earlier. After that the stage estimate read -78 ps before repair
and the top -13 ps, both on paths that placement repair closes (see the first placement record).

Figures from commit 3c6b8b9; the synthesis version is in the tool notes.
