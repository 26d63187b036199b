========================
Kalisz-MAU specification
========================

Kalisz-MAU is the match-action pipeline of our 800G SmartNIC. The NIC carries two instances, one for receive
and one for transmit. The parser hands the block up to two 256-bit header vectors a cycle on two lanes. The top
level hashes each vector's flow key to a 12-bit flow index, holds back a vector whose flow still has an older
vector in flight, and issues the rest into four identical match-action stages. Each stage looks the vector up
in its flow cache, runs the selected action on its containers and updates a counter or meter. The fourth stage
feeds the egress, which hands the vectors to the deparser. A 16-bit register ring on its own clock carries
configuration and table commands. We build the block in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C.

The stage is hardened once as a partition and placed four times in a row from west to east. Everything else
belongs to the top. The ports, registers and formats are given in the interface specification, and this
document refers to its sections by title.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Top level and its module
     - ``mau_top``
   * - Partition and its module
     - ``mau_stage``, instances ``u_stage0`` to ``u_stage3`` from west to east
   * - Clocks
     - ``core_clk`` (943 ps) and ``ring_clk`` (5 ns), unrelated
   * - Modes
     - ``func``, and ``shift`` with both clocks at 10 ns
   * - Resets
     - ``core_rst_n`` and ``ring_rst_n``, active low, one per clock domain
   * - Sizing parameter
     - ``ACTION_UNITS``, action units per lane, 8 planned, 6 to 12 allowed
   * - Sign-off configurations
     - ``mau_top`` (variants ``base`` and ``strip``) and ``mau_stage``

Data flow
=========

A vector takes this path through the core domain:

* The ingress takes a pair of vectors (one per lane) into its ingress register.
* Two hash stages mask the flow key and compute the CRC-12 flow index.
* The issue decision compares both indices with every flow still in flight and with each other. A member
  issues into the issue registers, waits, or is diverted into its lane's replay queue, from which it returns
  exactly ``D`` cycles later.
* The four stages each take nine cycles. A stage whose action ends a flow's state updates pulses
  ``release_out``, which frees the flow's entry in the scoreboard early.
* The egress writes each output row of the fourth stage into a row FIFO and shows the head row on the egress
  lanes. When the FIFO fills, it freezes the rest of the core domain.

A command takes this path:

* The ring node in the ``ring_clk`` domain recognizes a frame addressed to it, queues it in a frame FIFO and
  hands it to the core over a request and acknowledge crossing.
* The command unit in the core executes a top register access at once. A command for a stage becomes a
  token, which takes one issue slot on both lanes and executes in its target stage.
* The token's completion is taken at the egress, crosses back, and the node sends a response frame.

Units
=====

Ingress and flow hash
---------------------

Both lanes share one ready, so a pair always enters whole, with lane 0 older than lane 1. The ingress
register takes a pair straight from the ports. A skid register beside it catches a pair that arrives in a
cycle where the ingress register cannot move, which lets ``ing_ready`` come from registers through a few
gates only. ``ing_ready`` is forced low in every cycle in which the core is in reset, the sweep
or a mask-write drain runs, or the issue section is frozen. The last of these matters because the ingress
and skid registers belong to a frozen section and are not clocked then.

The first hash stage applies ``FLOW_KEY_MASK`` to the 224 field bits and reduces the key to four partial
CRC sums. The second folds them into the flow index. The vector data travels beside its index through both
stages. The index and the mask are defined in the interface specification, section Flow index. Each
front-end register takes the pair behind it in every cycle in which it is empty or its own pair moves on, so
a pair behind a waiting pair is decided in the cycle after that pair is consumed.

Issue scoreboard
----------------

The scoreboard is a delay line. Position ``p`` holds, per lane, the entry of the slot issued ``p`` cycles
earlier, and position 0 is the issue register itself. An entry is empty, real (a vector was issued) or a
ghost (a vector was diverted), with its 12-bit flow index. The line shifts in every cycle that the issue
section is not frozen.

A vector that is issued in cycle 0 sits in stage ``s``'s input register in cycle ``1 + 9s`` and in its output
register in cycle ``9 + 9s``. The ``release_out`` pulse of that cycle passes two transport registers, which
freeze with the line, and clears the real entry at position ``9(s + 1) + 2``. The decision in that cycle
already ignores the cleared entry.

.. list-table::
   :header-rows: 1

   * - Stage
     - Output register cycle
     - Release clears position
   * - 0
     - 9
     - 11
   * - 1
     - 18
     - 20
   * - 2
     - 27
     - 29
   * - 3
     - 36
     - 38

The line must still hold an entry at the last release position, so it has ``D = 38 + 1 = 39`` positions
(0 to 38) per lane, 78 entries in all. Every new member is compared with all 78 entries and with its partner.
An entry that no release clears leaves after position 38, two cycles after its vector's last state write.
If the stage pipeline or the transport changes, ``D`` follows as the last release position plus one
(``LINE_DEPTH`` in the RTL).

Issue rules
-----------

The decision is made in one cycle from the registered flow indices of the waiting pair and the registered
line. The rules are applied in this order:

#. A lane whose ghost stands at position ``D - 1`` has a replay due. The replay takes that lane's issue slot
   unconditionally, and the new member of the lane waits.
#. The whole pair waits while a token goes, the issue section is frozen or the sweep runs.
#. A new member whose index matches a ghost, at any position and in either lane, waits, and its partner
   waits with it.
#. Lane 1 waits if its index equals lane 0's and lane 0 waits or is diverted.
#. A new member whose index matches a real entry, or equals lane 0's while lane 0 issues, is diverted. While
   a token is starving, such a member waits instead.
#. Any other member issues.

A member that has issued or been diverted is marked done while its partner waits, and the pair is consumed
once both are done. A lane without a valid vector counts as done.

These rules keep at most one diverted vector per flow index in flight. A returning replay therefore never
meets a real entry or another ghost of its own flow at positions 0 to ``D - 2``, and each flow issues in
arrival order without an age field in the line. An RTL assertion checks exactly that scope. The older
vector of the same pair is the one case that stands beside the ghost at position ``D - 1``, two cycles past
its last write, so that position is left out of the check.

The price is paid by hot flows. A flow's third vector within ``D`` cycles matches the second one's ghost and
holds the whole front end until the ghost returns. Vectors of different flows may leave in any order. Two
distinct flows with the same index are one flow to the scoreboard.

Replay queues
-------------

Each lane has a replay queue of two single-port ``fakeram7_64x256`` banks, entry ``n`` in bank ``n mod 2``.
A diverted vector is written when its ghost enters the line. Its read is presented while the ghost stands at
position ``D - 2``, so the data is ready in the decision cycle and the replay stands in the issue register
exactly ``D`` cycles after the cycle in which it would have issued. Reads come in diversion order and so
alternate banks. A write that meets a read in its bank waits one cycle in a one-entry buffer, and the next
write goes to the other bank, so the buffer never holds two.

A lane can divert at most one vector per cycle and each stays ``D`` cycles, so at most 39 entries of the 128
are used. The queue never fills. ``DIVERT_COUNT`` counts the diverted vectors.

Tokens
------

A stage command waits in the command unit as a token request. The token goes in a cycle in which no replay is
due on either lane, the issue section is not frozen and the sweep is over. It then fills both lanes' issue
slots and leaves no line entry. A token that has waited ``D`` cycles is starving. From then on a conflicting
vector waits instead of being diverted, so no new ghost appears, every ghost returns within ``D`` cycles, and
the token goes at most ``2D`` unfrozen cycles after its request.

The token carries its target stage as a hop count. Each stage decrements a nonzero hop at its input register
and executes a token that arrives with hop 0 and its done bit clear, setting done. A write token writes both
lanes' copies of a table in its own slot. A read token carries its result to the egress, where its row goes to
the completion path instead of the row FIFO. Payload and results are given in the interface specification,
section Token slots.

Stage, step by step
-------------------

Each lane of a stage has its own key crossbar, key hash, flow-cache copy (one ``fakeram_256x128``),
action-data copy (one ``fakeram_256x64``), ``ACTION_UNITS`` action units and stateful unit with one two-port
``fakeregfile_128x64``. Both copies of a table always hold the same contents. The state banks are per lane
and hold different values. Step ``k`` is the cycle in which a slot sits in the lane's ``k``-th register.

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - Step
     - Vector
     - Token of this stage
   * - 1
     - Input register
     - Hop check. Configuration write or read.
   * - 2
     - Key register, filled by the key crossbar
     -
   * - 3
     - Hash register (bucket and tag). Flow-cache read at the bucket.
     - Flow-cache write or read at its index
   * - 4
     - Tag compare on the bucket read, miss pointer on a miss
     - Flow-cache read data taken
   * - 5
     - Pointer register. Action-data read at the pointer's index.
     - Action-data write or read at its index
   * - 6
     - Action units on the action data. The release bit is taken.
     - Action-data read data taken
   * - 7
     - Action result register. State bank read at the state index.
     - State bank read at its index
   * - 8
     - State modify, with forwarding from the two writes in flight
     - State write entry taken, or state read result placed in both lanes
   * - 9
     - Output register, state write, ``release_out``
     -

The register file returns the old word for a read at the edge that writes it, so the stateful unit forwards
from the write now being made and from the one before. Back-to-back updates of one index in one lane are
therefore exact, from any flows. A slot whose pointer has its valid bit clear makes no action, no state
update and no release.

After a core reset each stage writes zero into all 256 entries of both tables and all 128 state entries of
both lanes, in 256 cycles. No lookup meets an unwritten entry, because the top holds ``ing_ready`` low and
holds tokens for ``SWEEP_CYCLES = 264`` cycles after its own reset ends. The stages leave reset in the same
cycle as the top (section Resets), so the sweep writes in the first 256 unfrozen cycles after the reset ends
and the earliest slot, a token, is on stage 0's inputs in the 266th.

Egress
------

A row is both lanes of one output cycle of stage 3. Rows holding a vector are written into the row FIFO, and
token rows go to the completion path. The head row sits in an output register. ``egr_valid[l]`` shows its lane
``l`` until that member has transferred, and the row leaves when every valid member has transferred. A low
``egr_ready`` on one lane therefore stops both lanes after the current row, and one flow's vectors can never
leave out of order across the lanes.

The FIFO threshold and depth follow from the freeze latency. With both ``egr_ready`` high the FIFO holds one
row in steady state, so the threshold must be 2 rows. Once the occupancy reaches the threshold, the freeze
request register, the distribution register and the row already in stage 3's output register let three more
rows in. The depth is therefore 2 + 3 = 5 rows of 512 bits, besides the output register. An assertion checks
that no write meets a full FIFO.

Freeze
------

The freeze generator in the egress raises a registered request when the row FIFO holds 2 rows or more. One
distribution register per section passes it on, so the issue section, the line, the replay queues, the release
transport and all four stages see ``freeze`` in the same cycle. A section whose freeze is high in a cycle is
not clocked at the end of it. Its clock gates close, its registers hold, and its SRAM clock pins, which take
the same gated clock, see no edge, so SRAM read data holds too.

Three parts are never frozen: the FIFO's read side, the freeze generator and the crossing capture with the
command unit behind it. The FIFO
write and the completion capture take a copy of freeze delayed by one cycle, because stage 3 shows a held row
again in the cycle after it was frozen. ``ing_ready`` is low while the issue section is frozen, as given under
Ingress and flow hash.

Ring node
---------

The node in the ring domain registers ``ring_in`` and frames the words. A frame's length follows from its
command, and frames are separated by at least one idle cycle. Frames with a hop of 1 to 15 pass through a bypass
FIFO of 16 words, with their hop decremented unless it is 15. The output puts one idle cycle after each frame,
and no more while words are queued. A frame with hop 0 and a known request is taken into a frame FIFO of 4
entries. It is refused when no entry was free at its header or when the node sees the core in reset as the frame
ends. A refusal is a one-word REFUSED frame written into the bypass FIFO in the refused frame's place. Frames
that end short, run long or carry an unknown command are dropped without a response.

The node sends one command at a time into the core and waits for its completion. It sends the response frame
(DONE, a DATA frame or REFUSED for a dropped command) when the bypass FIFO is empty and ``ring_in_valid`` is
low, so the response never cuts a passing frame. Passing words queue behind it. Frame formats are given in the
interface specification, section Ring frames.

Crossings
---------

Only these signals cross between the domains, each through a ``mau_synchronizer`` or held stable while a
synchronized request qualifies it.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Signal
     - Direction
     - Treatment
   * - Command request
     - ring to core
     - Two-flop synchronizer
   * - Command (op, address word, 128 data bits)
     - ring to core
     - Held with the request, copied by the core in the first cycle it sees the request
   * - Command acknowledge
     - core to ring
     - Two-flop synchronizer
   * - Completion request
     - core to ring
     - Two-flop synchronizer
   * - Completion status (DONE or DROPPED) and 128 data bits
     - core to ring
     - Held with the request, copied by the node in the first cycle it sees the request
   * - Completion acknowledge
     - ring to core
     - Two-flop synchronizer
   * - Core domain reset
     - core to ring
     - Two-flop synchronizer
   * - Ring domain reset
     - ring to core
     - Two-flop synchronizer

Both crossings are four-phase handshakes. The sender raises its request with the data and holds both until it
sees the acknowledge, then drops the request. The receiver copies the data in the first cycle that it sees the
request, raises the acknowledge and drops it when the request has fallen. The held data has no reset. What a
reset of either domain does to the requests, the acknowledges and the flags that track a command is described
under Resets.

Command unit
------------

The command unit in the core copies a command from the crossing and decodes its target. A configuration
access to the top (target 0xF) completes at once. A command for targets 4 to 14, and a table command for
target 0xF, completes at once with DONE or zero data. A command for stages 0 to 3 becomes a token with its hop
set to the target, and completes when its row leaves stage 3. A write of ``FLOW_KEY_MASK`` first drains the
block. It holds ``ing_ready`` low, lets the vectors already taken issue by the normal rules, waits until the
front end, the line (ghosts too) and both replay queues are empty, changes the mask and only then completes.
The drain acts on the ingress only, so the waiting pair is never held by it.

Pipeline and latency
====================

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Section
     - Cycles
   * - Ingress register, with its skid register
     - 1
   * - Flow key mask and CRC-12 hash, two stages
     - 2
   * - Issue decision into the issue registers
     - 1
   * - Four stages of nine cycles
     - 36
   * - Row FIFO and output register
     - 2
   * - Total, against the limit of 48
     - 42

A vector that transfers at the ingress in cycle ``T`` and meets no replay, wait, token or freeze is shown on its
egress lane in cycle ``T + 42``. The 6 cycles of margin allow one more register in each stage (4 cycles) and one
more in the front end or the egress, with ``D`` following the stages. A diverted vector takes ``42 + D = 81``
cycles.

The block takes two vectors a cycle while no replay is pending. Distinct flows can still share an index, and a
new vector matches one of the 78 live entries with a chance of about 78 in 4096. In a cycle model of the
rules with uniform random indices this cost 1.8% of vectors to a diversion and gave 1.91 vectors a cycle. The
sustained workload that measures throughput therefore uses flows whose indices differ from those of every
vector issued in the ``D`` cycles before.

Sizes and margins
=================

Cell estimates
--------------

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Part
     - Estimated cells
   * - One stage: pipeline registers 5,300, key crossbars 4,800, hashes 2,000, action units and profiles 8,500
       at 8 units, stateful units 1,600, compare, tokens, sweep, clock gates and SRAM hold buffers 1,800
     - 24,000
   * - Top: front end and hashes 3,800, line, compares and issue registers 4,500, replay buffers and SRAM
       hold buffers 2,500, egress FIFO 2,600, ring node and crossings 1,200, freeze, release and clock gates 500
     - 15,100
   * - Four stages and the top, logic cells
     - about 111,000

Every figure in this section rests on these estimates and on typical-only SRAM models, and trial synthesis
replaces them. It counts each level by unit and sets ``ACTION_UNITS`` within 6 to 12 to bring a stage nearest
24,000 cells. Any remaining difference from the requirements' 24,000 per stage and 14,000 for the top is
reported, not padded or cut.

A first synthesis of the RTL as it stood while this specification was written counted 39,568 cells (6,198
registers, 4,445 um2 of standard cells) for a stage at 8 units, and 14,941 cells for the issue section alone.
The stage count is far above the estimate while its area is close to it, because the average cell is small.
The stage's bucket hash missed the clock by 325 ps in that run, so the netlist is not yet representative.

Stage
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro, per lane
     - LEF size (um)
     - Area (um2)
   * - ``fakeram_256x128``, flow cache
     - 16.72 x 84.0
     - 1,404.5
   * - ``fakeram_256x64``, action data
     - 16.72 x 42.0
     - 702.2
   * - ``fakeregfile_128x64``, state bank
     - 8.36 x 33.6
     - 280.9
   * - Two lanes
     -
     - 4,775.2

A lane's three macros stand in one column, 84.0 + 42.0 + 33.6 = 159.6 um tall. With 2 um between them and a
2 um halo at each end the column needs 167.6 um, which sets the stage height to 168 um.

The cell area uses 0.3645 um2 per scan flop (``SDFHx1``) and about 0.12 um2 per other cell. For 5,300 flops
and 18,700 other cells that gives 1,932 + 2,244 = 4,176 um2, and taps at a 25 um pitch add about 90 um2.
Placement buffers, repair, hold fixing and the clock tree add up to 24%, so we allow 5,300 um2. At 56%
utilization the core must hold (4,775 + 5,300) / 0.56 = 18,000 um2, which at 168 um height is 107 um. We take
108 x 168 um (18,144 um2), which leaves 5,385 um2 for cells and taps.

Outline
-------

From west to east, the row holds the top's west region (135 um), four stages at a pitch of 116 um (108 um
stage and 8 um channel, three channels in all) and the top's east region (25 um). With 2 um of core margin on
each side this gives 135 + 4 x 108 + 3 x 8 + 25 + 4 = 620 um. The height is 168 um of stage, a 35 um north
band and 2 um of margin, 205 um, so the outline is 620 x 205 um (3.0 to 1).

* The west region holds the ingress, hashes, line, issue logic and command unit, and the four
  ``fakeram7_64x256`` (33.25 x 46.8 um, 6,224 um2 in all). The two banks of a lane are stacked into a column
  93.6 um tall, and the issue logic sits between the two columns, which leaves about 60 um of width for it.
* The east region holds the row FIFO and the output registers, about 3,100 flops and 1,400 um2 in the
  4,600 um2 that remain to it after the strip.
* The north band carries the ring node and the command unit over the two western stages, the release
  transport, the freeze distribution registers and the scan wires.

A channel carries the lane wires straight across, because a stage's ``out_*`` pins face the next stage's
``in_*`` pins at the same heights. Its 8 um hold two 2 um macro halos and 4 um of rows for hold and repair
buffers on those wires, and leave 2 um against the 10 um limit for the grid snapping of the stage origins.

Strip revision
--------------

The strip is a tenth of the height, 20.5 um, so the second revision's outline is 620 x 184.5 um. The stages
end 170 um above the south die edge and stay where they are. The north band shrinks to about 14.5 um, which
still holds the transport and distribution registers, and the top's west region keeps 135 x 184.5 um for
about 10,000 um2 of macros and cells. The west, east and south pins keep their coordinates, so in both
revisions every west and east pin lies below 184.5 um less the core margin. The north pins move down with the
edge in their order. The top keeps its netlist and constraints and is placed again.

This derivation counts the band's registers but not its wires. The first global route of the strip revision
(run record 008) overflowed, because about 2,700 nets between the west region and the rest crossed above the
stages on M2, M4 and M6, and 16.5 um of band holds about 750 tracks. In the strip revision the ring node and
the command unit therefore stand in the north 40 um of the west region, and only the completion and the freeze
run the length of the die. The strip revision is 636.336 x 190.890 um.

As built
--------

The first full pass left these sizes (run records 001, 003, 004 and 010), and the release layouts these
placed cells (record 012). Both levels are larger than
estimated in cells, while their cell area is close to the estimate, because the average cell is small.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - Built
   * - Stage, synthesized cells at six units
     - 24,000
     - 31,584
   * - Top, synthesized cells
     - 14,000 to 15,100
     - 26,568
   * - Stage, placed cells
     -
     - 38,113
   * - Top, placed cells
     -
     - 41,334 (strip revision 40,651)
   * - Four stages and the top, logic cells (sign-off's count)
     - about 111,000
     - 152,635
   * - Four stages and the top, placed cells
     - about 110,000 (requirements)
     - 4 x 38,113 + 41,334 = 193,786
   * - Stage core (um)
     - 108 x 168
     - 110.376 x 167.940
   * - Stage outline (um)
     -
     - 112.536 x 170.100
   * - Stage utilization
     - 56%
     - 55.89%
   * - Channel between stages (um)
     - 8
     - 8.04
   * - Top outline (um)
     - 620 x 205
     - 636.336 x 212.220
   * - Stage origins (um)
     -
     - x = 136.080, 256.656, 377.184, 497.712, y = 1.088

The stage core is 2.4 um wider than derived above because the cell area grew by 1.13 from the netlist to routing,
and its core width is rounded so that both lane columns sit on the M5 tracks alike. The outline
grew with the stage. Its height is a third of its width, as planned, so the north band above the stages is
41 um wide, 19.8 um of it below the north tenth. The stages end at 171.188 um and their halo
at 173.348 um, below the north tenth (190.998 um).

.. figure:: images/mau_stage.png
   :width: 40%

   The routed stage of the release run, 112.536 x 170.100 um, with lane 0's macro column in the west, lane 1's in
   the east and the logic between them. Wiring, fill and taps are hidden (``make pictures``).

The requirements' 110,000 placed cells are four stages of 24,000 and a top of 14,000, so they count logic
cells, as our estimate does. Sign-off counts 152,635 logic cells in the built block, 42,635 more, and the
layouts of run record 010 added 42,227 cells to them (the release layouts 41,151). The breakdown below is
run record 010's:

* Synthesis puts an inverter after the output of 98% of a stage's flip-flops and 65% of the top's, because
  the kit's flops have only an inverted output and synthesis keeps each register's polarity. These are 5,929
  cells of a stage (18.8%) and 6,168 of the top (23.2%), 29,884 in all. Without them a stage has 25,616 logic
  cells and the top 20,287.
* The top's other 20,287 logic cells lie just above the design review's recount of its items (16,000 to
  20,000), which was itself above the requirements' 14,000.
* The layout adds 21,853 hold buffers, 11,835 repair buffers and inverters, 5,284 port buffers and 1,531
  clock tree buffers over all levels. Hold buffers are 8.9% of a placed stage and 19.9% of the placed top.

The estimates above are left as they were made. From here on we plan with the built sizes: about 31,500
logic and 38,600 placed cells a stage, about 26,500 and 40,400 at the top, and about 152,600 and 194,900 in
all levels. Nothing was added or cut to reach them.

Release 1.1 took out most of the inverters and a good part of the hold buffers at their causes (run records 015
and 016), with the function unchanged. Registers that their readers took through an inverter hold their
complement, so a stage synthesizes to 26,436 cells and the top to 22,747. The stage's floorplan sized the
stage from the smaller netlist at 56% utilization, 109.512 x 170.100 um, and the top followed it: 624.240 x
208.170 um, and 624.240 x 187.110 um for the strip revision. The stages end at 171.188 um and their halo at
173.348 um, below the north tenth (187.353 um). Placed cells are given in the README for each release.
At the stage's port budgets of section Timing budgets the stage synthesizes to 26,798 cells. It keeps release
1.2's outline of 110.376 x 170.100 um at 56.19% utilization (record 030), so that the top's floorplan, pins and
supply feed stay as they are.

Buffers and queues
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Structure
     - Size
     - Reason
   * - Scoreboard line
     - 39 positions
     - Last release position plus one
   * - Replay queue, per lane
     - 128 entries
     - Two 64-entry banks, at most 39 in use
   * - Row FIFO
     - 5 rows
     - Threshold 2 plus the three rows that the freeze latency lets in
   * - Bypass FIFO
     - 16 words
     - A DATA128 response and its idle take 10 cycles, in which at most 10 passing words arrive, plus the
       input and output registers. At most 12 words are ever queued.
   * - Frame FIFO
     - 4 frames
     - A stage command takes up to 80 ns from its request to its response (interface specification, The
       node), while a two-word read arrives every 15 ns. Four frames cover a burst, and the rest are refused
       and retried.
   * - Sweep hold
     - 264 cycles
     - 256 sweep cycles and 8 cycles of margin

Floorplan
=========

The stages lie in data-flow order along the south core edge. Inside a stage, lane 0's three macros stand in a
column along the west edge and lane 1's along the east edge, pins facing the logic, and the lane buses cross
over them on M5 and M6. Lane pins sit on the west (``in_*``) and east (``out_*``) edges on M4 and M6. The
control pins (``core_clk``, ``core_rst_n``, ``freeze``, ``release_out``, ``scan_en``, ``scan_in``,
``scan_out``) sit on the north edge, where the north band reaches them. The stage has no strap pins, because a
token finds its stage by its hop count.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Edge
     - Pins
     - Contents
   * - West
     - 516
     - ``ing_valid``, ``ing_ready``, ``ing_data0``, ``ing_data1``
   * - East
     - 516
     - ``egr_valid``, ``egr_ready``, ``egr_data0``, ``egr_data1``
   * - North
     - 74
     - Ring ports, clocks and resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``,
       ``scan_ring_in``, ``scan_ring_out``
   * - South
     - 0
     - Faces the MAC

516 pins on the 180 um of usable west edge give a pitch of about 0.35 um, which M4 (0.048 um tracks) and M6
(0.064 um tracks) take easily when alternated. Stages route signals on M1 to M6, the top on M1 to M7, and M8
and M9 carry power.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 943 ps
     - Ingress, issue section, stages, egress, command unit
   * - ``ring_clk``
     - 5 ns
     - Ring node, asynchronous to ``core_clk``
   * - Both, ``shift``
     - 10 ns
     - Scan shift, with ``scan_en`` and ``test_mode`` high

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes. Registers that share an enable sit behind
one ``mau_clock_gate``, whose test enable is ``scan_en``. In the frozen sections every register's clock passes a
gate whose enable includes ``!freeze``. ``core_clk`` enters in the middle of the north edge, over the channel
between the second and third stages. The section Clock plan gives its trees. The ring clock tree stays in the
node, in the north band over the two western stages in the base revision and in the north 40 um of the west
region in the strip revision. No clock is divided.

Every path between the two clocks ends at a synchronizer's first flop or at a register that a synchronized
request enables. Both kinds get a written ``set_max_delay -datapath_only`` of one ``core_clk`` period. Held
data then settles before the receiver can act on the request, which it sees at least one receiver cycle after
first sampling it, and a synchronizer's wire leaves its first flop the whole cycle to settle. The two reset
ports are asynchronous inputs with a ``set_max_delay`` of one period of their own clock and
``set_false_path -hold``, because their synchronizer stands next to the port.

Clock plan
==========

Both levels balance ``core_clk`` to one edge: the top's tree reaches each stage's clock pin earlier by the
stage's own insertion delay, which the stage's timing views carry, so the registers on both sides of a channel
see the same edge. Every top path that starts or ends at a port, and every path between a stage and the top,
then carries the 5% derates on the whole depth of the tree, with no common path to credit, so the depth
costs hold delay at the fast corner and setup at the slow one.

Release 1.2, as measured
------------------------

The figures below come from release 1.2's routed base revision, laid out again from its commit
(``scripts/clock_levels.tcl`` for the levels, ``make top-clock`` for the means). An arrival is taken midway
between the early and the late one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Segment
     - Cells
     - SS
     - FF
   * - Top: clock port to a stage's clock pin
     - 8 ``BUFx12f`` (LVT)
     - 262 to 278 ps
     - 165 to 177 ps
   * - Stage: clock pin to the clock gates
     - root and one or two ``BUFx12f``
     - 103 ps
     - 61 ps
   * - Stage: clock gate
     - ``ICGx2`` (LVT)
     - 24 ps
     - 13 ps
   * - Stage: gate to registers
     - two ``BUFx12f``
     - 68 ps
     - 41 ps
   * - Stage registers, from the stage's pin
     -
     - 192.9 ps
     - 114.3 ps
   * - Top: clock port to the top's clock gates
     - 8 to 10 ``BUFx12f``
     - 340 ps
     - 217 ps
   * - Top: clock gate
     - ``ICGx2``
     - 23 ps
     - 13 ps
   * - Top: gate to registers
     - three ``BUFx12f``
     - 100 ps
     - 60 ps
   * - Top registers
     -
     - 461.0 ps
     - 287.9 ps

The top's tree was one binary tree over every sink of ``core_clk`` at the top: some 60 clock gates, 270
free-running registers (the spare flops among them), eight banks and the four stage pins, spread over the whole
628 um of the die. The builder roots such a tree in the middle of its sinks, and the clock port stood 190 um
west of it, so every register paid for that wire and for eight levels of 25 to 35 ps before its first gate.
The stage pins were reached through the same levels and then delayed to the top registers' arrival less the
stage's 192.9 ps.

Least insertion
---------------

The least insertion follows from the number of cell levels that each level's gates need and from the span
that the clock must cross, with the kit's fastest clock cells. In the layouts of release 1.2 and the trials of
release 1.3, a tree level of ``BUFx12f`` with its wire took 25 to 35 ps at SS in LVT and 22 to 28 ps in SLVT,
``ICGx2`` took 24 ps in LVT and 20 ps in SLVT, and a ``BUFx24`` drove about 150 um of M5 to M7 in 30 ps. The
clock port sits at x = 368.9 um, in the middle of the channel between the second and third stages, and the
tree's root buffer stands beside it. Distances below are Manhattan, from the port.

* Stage (110 x 170 um, pin in the middle of its north edge). A root buffer and one level reach all of the
  stage's gates, which lie within 200 um of the pin, the gate follows, and the largest gates (some 300
  registers each over 60 um) need two levels behind them, since one ``BUFx12f`` leaf drives at most 35
  registers at the tree's slew. With the 22 ps that the stage's timing gives its clock port, that is
  22 + 28 + 28 + 20 + 2 x 25, about 148 ps at SS.
* Top. The stage pins lie 214 to 217 um from the port: the root and one level, about 75 ps with the port's own
  14 ps, and the stage's registers follow 148 ps later, about 223 ps. The top's farthest clock gates, in the
  south-west corner of the west region, lie 575 um away: four hops of about 150 um, 134 ps with the port.
  The largest gates each clock 1,000 to 2,000 registers spread over up to 200 um, which takes a level to
  cross that span and three more to fan out to leaves of 35, about 95 ps behind the gate's 20 ps. The top's
  registers therefore come about 250 ps after the port. The free-running registers, the spare flops among
  them, need no gate, so the tree delays them to the same mean.

The least balanced insertion is therefore about 250 ps at SS at the top and 148 ps in a stage. At FF a level
takes 0.64 of its SS delay in a stage's short-wired SLVT tree and 0.70 in the top's, as the layouts of
release 1.3 measured (104.9 against 163.7 ps, 247.4 against 356.7 ps), which gives about 175 ps at the top
and 95 ps in a stage. The two ratios differ, so a stage balanced against the top at SS comes about 7 ps early
at FF. The builder balances at SS, and the step behind the top's tree delays a stage's pin only where that
brings it nearer the top registers' mean at both corners. Every register, the spare flops included, is held by
the clock check to the project's 45 ps at each corner. The figures assume SLVT clock buffers (``BUFx12f``,
``BUFx16f`` and ``BUFx24``) and gates, the top's clock routed on M4 to M7 and a stage's on M4 to M6, with the
builder's non-default rule of double spacing on the upper levels.

Release 1.3
-----------

Release 1.3 builds the trees from the same builder with three changes at their causes: SLVT clock buffers and
clock gates at both levels (``flow/mau_stage/clock_tree.tcl``, ``flow/mau_top/clock_tree.tcl``), the top's
builder sized for M5 wires rather than the platform's estimate of 51 ohm/um, which made it place a buffer every
50 to 100 um, and the clock port moved from x = 123.7 um to x = 368.9 um. Release 1.3 is a new base-layer
release: it replaces release 1.2 as the base for tapeout, and the chip takes its new pin file, abstracts and
timing views. Behind the tree, a small leaf or a stage's pin takes a delay buffer only where that brings it
nearer the mean at both corners.

A trunk laid out by hand along the north band, with the builder's trees below its taps and behind the gates
and the taps balanced by delay buffers, was tried and is not used. Its gates came no earlier than the
builder's own (294 against 284 ps at the gates before routing), since four hops of wire across the west
region cost what the builder's levels do. The release's layouts come to 356.7 ps at SS and 247.4 ps at FF at
the base revision's top and 333.4 and 231.5 ps at the strip revision's, 33 to 43% over the least insertion,
and to 163.7 and 104.9 ps in a stage, 10 to 11% over. The gap at the top lies in front of the gates, in the
builder's binary levels, which neither its settings nor the hand-laid trunk shortened (record 028).

Timing budgets
==============

Ports of the top
----------------

Budgets in ``func`` count from the mean clock arrival at the port registers, with a ``BUFx4_ASAP7_75t_L``
driver and a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - External
     - Left inside, after 28 ps uncertainty
   * - ``ing_valid``, ``ing_data*``, ``egr_ready``
     - 380 ps input
     - 535 ps to the first register
   * - ``ing_ready``, ``egr_valid``, ``egr_data*``
     - 425 ps output
     - 490 ps from the clock
   * - ``ring_in*``
     - 2.5 ns input
     - 2,472 ps
   * - ``ring_out*``
     - 2.5 ns output
     - 2,472 ps

The figures left inside come before the 5% derates, which at SS take 5% of the capturing clock's depth from
an input's budget and 5% of the launching clock's from an output's, about 17 ps each on release 1.3's tree of
about 340 ps. No path runs combinationally from an input port to an output port. ``ing_ready`` and ``egr_valid`` leave
registers through one AND with the domain reset (and, for ``ing_ready``, with the issue section's freeze
copy). ``egr_ready`` reaches only a two-level term and the output register's clock gate, which spares it the
fan-out of 512 data flops.

Ports of the stage
------------------

The stage's own constraints split each stage-to-stage path so that both halves and the channel fit one cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - External
     - Reason
   * - ``in_valid``, ``in_token``, ``in_data*``
     - 500 ps input
     - 415 ps inside, to the input register
   * - ``out_*``, ``release_out``
     - 500 ps output
     - 415 ps inside, from the output register
   * - ``freeze``, ``core_rst_n``
     - 300 ps input
     - Driven by a top register above the pin, and 615 ps inside for the fan-out to every clock gate and
       control register

Two inside halves of 415 ps and about 15 ps across the 8 um channel take 845 ps of the 915 ps available. The
freeze fan-out is tighter than its figure suggests, because a clock gate sees the clock earlier than the
registers below it. Hold across the channels is checked in flat timing of the top.

Paths inside
------------

The issue decision runs from the registered indices and line entries through the compares and the pair rules
to the issue registers, the line head, the done marks and the front end's clock-gate enables. By gate levels
at about 30 ps each (SS, LVT, fan-out 3 to 4), it needs about 600 ps.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Estimate (ps)
   * - Register clock to output
     - 60
   * - 12-bit equality, 3 levels
     - 90
   * - OR over 78 entries, real and ghost apart, 4 levels
     - 120
   * - Pair rules and done marks, 4 levels
     - 120
   * - Fan-out to about 540 enables and selects, 4 levels
     - 140
   * - Wire across the issue logic, about 60 um
     - 40
   * - Setup
     - 25
   * - Total, against 915
     - 595

In a first synthesis of the issue section alone (SS, RVT and LVT, no wires) the latest decision path reaches
the front end's clock-gate latches by borrowing, and the gated-clock check after them passes with 194 ps to
spare.

A macro's read data arrives 218 ps after the clock in the typical-only model, so a register after a macro
keeps at most about 450 ps of logic. The tag compare (about 250 ps) and the action units (about 380 ps from
the immediate) fit. The state modify does not leave much room. The METER update runs from the bank's read data
through the forwarding mux, a shift, a subtract and an add to the compare and the upper-word increment. In a
first synthesis of the stateful unit alone this path reached the write register at 818 ps against 885 ps
without wires, and the synthesis's own layout estimate missed 943 ps by 15 ps on the exceed output. If the
stage's sign-off confirms the miss, the compare and the upper-word increment move into step 9 and the
forwarding takes their result from there. Latency, ``D`` and the ports do not change.

The release transport of stage 3 crosses about 470 um to the scoreboard in two hops of about 235 um on M7, and
the freeze distribution registers stand in the north band above each stage's ``freeze`` pin.

Power
=====

A stage has M1 and M2 rails, M5 straps (vertical) and M6 straps (horizontal), and its M6 straps are its power
pins. The top adds M5 and M6 straps over its own regions and an M8 and M9 mesh over the whole die. Its M8
straps (horizontal) lie over the stages' M6 pins at the same pitch, with via stacks through M7 along the
overlap.

The static IR limit of 3% per rail is shared as 1% inside a stage and 2% in the top, because the two drops add.
To make them add at one boundary, a stage's own sign-off takes its power sources at the via stack points, and
the top's run sees the stage as drawing current at those same points. A project script adds the two figures
per rail and compares the sum with 3%.

Every SRAM macro counts as 4 mW, 24 mW per stage, 16 mW in the top and 112 mW in all. The logic's share comes
from the sustained workload's activity once it runs.

Resets
======

Each reset port feeds a ``mau_reset_sync`` in the top. The domain is in reset from three or four of its clock
edges after the port falls until three or four edges after it rises, and the registered output resets the
domain synchronously through one level of registered copies, one for each region of the die (issue section,
egress, command unit, each stage, ring node), so no reset net crosses the die inside a cycle. All copies switch
in the same cycle, so the top and the four stages leave reset together. ``ing_ready``, ``egr_valid`` and ``ring_out_valid`` are
gated by their domain's reset right before the port, so no port accepts or offers a transfer while the logic
behind it is in reset. A reset pulse must be longer than one period of its domain's clock, so that the
synchronizer samples it at least once. In ``test_mode`` the synchronizers pass the port straight through, so
the domain enters and leaves reset at the first edge after the port changes.

Two flags track the command in flight. The ring node's outstanding flag is set when a command starts to cross
and cleared when its completion is copied or the ring domain is reset. The core's accepted flag is set when it
copies a command and cleared when the completion handshake ends. The core's acknowledge stays high from the
copy until that handshake has ended, and the node sends a command only while it sees the acknowledge low.

A ring reset clears the node's outstanding flag and completion acknowledge and raises its command request
without a command. The core's copy of the ring reset (``ring_reset_command``) falls one ring cycle after the
node leaves reset. While the core sees the ring reset, it copies no command and acknowledges the request
without a copy, so the node's next command waits until the core has finished with any command it took before.
A completion that reaches the node after its reset finds no command outstanding and is discarded. The core
clears its accepted flag and completion when it is in reset and sees the ring reset.

The two resets may come in any order, overlap and length that the pulse rule allows (design review R28). The
chip must keep two rules, which the ring model assumes (section Model checking):

* ``core_clk`` runs at more than four times the frequency of ``ring_clk``. A ring signal's change then reaches
  the core's synchronizer and is acted on within four core periods (3.8 ns at 1.06 GHz), less than one ring
  period.
* At power-up both ports are low together, and ``core_rst_n`` stays low for at least four ring periods and four
  core periods after ``ring_rst_n`` falls (25 ns at the rated clocks). The crossing's flags have no other start
  state, and the core clears them only while it is in reset and sees the ring reset. That view reaches it at
  most four ring periods and four core periods (23.8 ns) after the ring port falls: three ring edges in the
  synchronizer, one into ``ring_reset_command``, and four core edges to synchronize and act on it.

Core reset alone
----------------

The pipeline, line, replay queues, row FIFO and the core registers return to their reset values, the
``DIVERT_COUNT`` and ``FLOW_KEY_MASK`` included. The crossing's requests, acknowledges and flags keep their
state. When the reset ends, the stages sweep their tables and
``ing_ready`` stays low for 264 cycles. Vectors taken before the reset are lost.

Ring reset alone
----------------

The frame FIFO, the bypass FIFO, the framing state and a response being sent are lost. After the reset the
node takes a word as a header only if ``ring_in_valid`` was low in the cycle before it, which may be the last
cycle of the reset. Words of a frame already running when the reset ends are discarded up to its end.

Open transfers
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Transfer
     - Core reset alone
     - Ring reset alone
   * - Ingress lane
     - ``ing_ready`` low from the first reset cycle. Vectors already taken are lost.
     - No effect
   * - Egress lane
     - ``egr_valid`` low from the first reset cycle. The untransferred members of the head row and all queued
       rows are lost.
     - No effect
   * - Frame arriving for this node
     - Refused while the node sees the core in reset. A frame whose idle cycle on ``ring_in`` starts between
       two ring cycles before ``core_rst_n`` falls and one ring cycle after it may be accepted although the
       core is in reset, and then waits for the sweep. One whose idle cycle starts between two ring cycles
       before ``core_rst_n`` rises and one ring cycle after it may be refused although the core has left
       reset (interface specification, Where requests meet).
     - Lost without a response
   * - Frames in the frame FIFO
     - Kept, and executed after the sweep
     - Lost without a response
   * - Passing frame or response on ``ring_out``
     - No effect
     - Cut. The next node sees a short frame and drops it.
   * - Command crossing, ring to core
     - The ring holds its request. If the core had not copied the command, it copies it after the reset. If
       it had, its acknowledge and accepted flag survive and the command is not copied again.
     - A command that the core has not copied by the time it sees the ring reset is lost. The core
       acknowledges the request raised in reset without a copy.
   * - Command in the core, from the core's copy until the core raises its completion
     - Dropped. The accepted flag survives, so the core completes it with DROPPED and the node answers
       REFUSED, also for a top register command that a core reset meets in the 2 cycles after its copy.
       Writes done before the reset are erased by the sweep.
     - Executed. Its completion is discarded, since the node has no command outstanding.
   * - Completion crossing, core to ring
     - The core holds request, status and data through its reset, and the node answers normally.
     - The completion is copied after the reset and discarded, once or, if the reset cleared the node's
       acknowledge first, twice. No response leaves for it.
   * - Next command
     - Crosses once the node has seen the dropped completion and the core's acknowledge has fallen
     - Crosses once the core has acknowledged the request raised in reset and finished any command it took
       before

A command is in the core for 2 core cycles after its copy when it completes at once, until one cycle after the
mask changes for a ``FLOW_KEY_MASK`` write, and until 2 cycles after its token's row leaves stage 3 for a stage
command (41 cycles after the copy with no wait or freeze).

Test
====

The flops are ``SDFH`` scan flops. Each stage has four chains (``scan_in[3:0]`` to ``scan_out[3:0]``), which
the RTL ties off and the layout stitches. The top has sixteen core chains, chain ``4s + c`` running through
stage ``s``'s chain ``c`` and then top registers, so each stage's scan inputs stay on the top's ports as in the
RTL, and one ring chain from ``scan_ring_in`` to
``scan_ring_out``. No chain crosses between the domains. A core chain holds about 2,017 flops (1,505 of a
stage and about 512 of the top), the ring chain 1,281, so one load takes about 20 us at 100 MHz. In
``shift`` every clock gate opens through ``scan_en`` and the reset synchronizers pass their ports. Both levels
have a ``shift`` mode in their constraints, so every link of a chain, the hops from a stage's last flop to the
top's first among them, is timed for hold at FF by sign-off at each level and by flat timing across the
hierarchy.

Spare cells
===========

Each release from 1.2 on is a base for tapeout (release 1.3 replaces release 1.2), so a late fix must cost
metal masks only. Each level therefore carries
clusters of unused cells in its base layers, of the kinds that its netlist uses most. The first fix planned
is at the top, around the ring node, the command unit and the reset synchronizers, so those units get clusters
of their own beside them.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Per cluster
     - Use and connection
   * - ``INVx1``
     - 2
     - Input low
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - Input low, also for a longer wire
   * - ``NAND2x1``, ``AND2x2``
     - 2, 1
     - Inputs high. An ``AND2x2`` ahead of a spare flop gives a register with synchronous reset.
   * - ``NOR2x1``
     - 2
     - Inputs low
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - Inputs low
   * - ``AO22x1``
     - 1
     - Inputs low. The kit has no two-input mux, and synthesis builds one from ``AO22`` and an inverter.
   * - ``XOR2x2``
     - 1
     - Inputs low
   * - ``SDFHx1``
     - 2
     - D low, ``SE`` on ``scan_en``, clock of the nearby flops, in a scan chain
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - Drive the cluster's high and low inputs

A cluster is 17 cells, 2.04 um2 and 7.56 um of row. Outputs stay open, except that each spare flop's ``QN``
feeds the next scan input of its chain. The design's registers are ``SDFH`` flops with synchronous resets,
and the kit has no scan flop with a reset pin, so a spare register with reset is an ``SDFHx1`` behind the
cluster's ``AND2x2``. A flop without scan would fail the scan check, which holds every flop to a scan flop.

Each spare flop is stitched into a chain like any other flop, so a fix that takes one changes only its ``D``
net and the loads of its ``QN``, and the chain order and polarity stay as they are. Its clock is that of the
domain that most of the twelve nearest flops belong to, or of the unit's own flops for a unit's cluster
(``ring_clk`` at the ring node and the ring reset synchronizer), taken from the root, so the tree builder
balances it with the rest and it is always free running. A register that needs a gated clock moves its clock
pin onto a gate's output, which is a metal change too.

Clusters in the top's north band stand where few other flops do, and the builder reaches them with small
leaves of their own, some of which come early. In the trial layouts, two such leaves of three and five
registers at the north band over the third stage came first and took the base revision's tree to 45.3 ps at
the slow corner (run record 022). The top's step behind the tree that delayed a register alone on a leaf now
takes every leaf of at most six registers (``SMALL_LEAF_REGISTERS``) and delays it by a buffer where that
brings it nearer the mean at the fast corner.

Spare flops that join the tree only after it is built were tried too (run record 023). The top's
free-running leaves are few, so a spare flop's clock ran up to 120 um and broke sign-off's clock slew limit,
and leaves behind gates would have given it a gated clock.

Placement
---------

The clusters are created after global placement, before the chains are stitched. The core is cut into tiles of
about ``SPARE_PITCH``, and every tile that holds rows gets one cluster in the middle of the box of its rows,
where the cells that repair and the tree add later can stand too. Each unit that ``SPARE_UNITS`` names by a
pattern on its cells' names gets ``SPARE_UNIT_CLUSTERS`` more, at the mean places of as many groups of its
cells. The cells of a cluster take the free sites nearest its place, clear of taps, macros and their halos,
and are held there (``FIRM``), so legalization, repair and the tree move around them.

Gates, tie cells and tie nets are ``dont_touch``, so repair neither sizes, buffers nor removes them. The
flops are left free, because the tree builder stops on a ``dont_touch`` sink. Repair has no reason to touch
them, since their ``D`` is constant and their only path is the scan link, and the project check below counts
them on the final layout by kind.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Level
     - Pitch, units
     - Units with their own clusters
   * - Stage
     - 24 um, 1 cluster each
     - Lane control of each lane (the lane's own registers and clock gates), the table sweep, each lane's
       state unit
   * - Top
     - 42 um, 2 clusters each
     - Ring node, command unit, core and ring reset synchronizers

A stage is about 108 um wide and 168 um high, so its grid has 5 by 7 tiles, every one of which holds rows in
the north band at least. With the 5 unit clusters that makes 40 clusters, 680 cells, about 2% of the stage's
32,800 placed cells. The top's grid has 15 by 5 tiles, of which only those over the west and east regions and
the north band hold rows, 35 in all. With 8 unit clusters that makes 43 clusters, 731 cells, about 2% of its
placed cells. A tile of 42 um leaves no cell more than 30 um from the middle of its tile.

The strip revision makes the base revision's clusters again with the same names, clocks and tiles, the grid
stretched over its own core and the unit clusters placed by its own units' cells, so that both revisions keep
one netlist and one chain order.

The stage's outline counts the clusters at the target utilization, with one cluster for every tile of its
grid and every unit cluster. Spares are placed as they are, so they are not grown by ``STAGE_CELL_GROWTH``.

The rule that verification holds each level to: every logic cell lies within 30 um of a full cluster, as the
straight distance from its origin to the mean origin of the cluster's cells, and spares are 1.5% to 3% of the
placed cells. ``make check-spare-cells`` measures both on the final layouts. The switch ``SPARE_CELLS`` in
each level's layout settings is on from release 1.2. The trial layouts are described in run record 022 and
the release layouts in run record 023.

The spares raise no finding in sign-off's logic items (no constant output, unread input or undriven net,
since their outputs are open and their inputs tied), so no ``[[allow]]`` entry names them. Sign-off fails an
entry that matches no finding, which a trial with ``constant_output`` on ``spare_*`` showed (run record 023).

Model checking
==============

The issue rules, replays, tokens, freeze and the mask-write drain are a protocol of their own, and so are the
ring frames with the two crossings, so both are model-checked in Murphi at the smallest size at which requests
collide (``make model``, outside CI, about 3 minutes on two threads).

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Model
     - Scale
     - States
     - Time
   * - Issue pipeline
     - Two lanes, two flow indices and vectors of other flows that are always diverted, four events (vector,
       token or mask write) a run, two stages, D = 5, replay read at D - 2, a row FIFO of four rows
     - 1,260,501
     - 42 s
   * - Ring and crossings
     - Three requests with tags, passing and unknown frames, short and long frames, a frame FIFO of 2 and a bypass
       of 4 words, both four-phase crossings, the ring's synchronizers with free delays and the core's within one
       ring period, two resets of either domain in any order and overlap
     - 5,306,046
     - 59 s

The issue model checks per-flow order at every state write-back and at egress, one live vector per flow, no
lost or duplicated vector, that a returning replay meets no live entry, the replay banks and the write buffer,
one completion per token, and progress within D unfrozen cycles while anything waits. The ring model checks one
response per accepted request with its own tag and kind and never another request's data, no answer to a
request from before a ring reset, one command in the core at a time, passing frames forwarded in order and
whole, the bypass bound, and that every request settles. A word that a state does not expect is an error. Each
check was seen to fail on a planted bug.

What the models found:

* The replay assertion as first written (no real entry anywhere in the line) fires on a legal pair of one
  flow with no release: the lane 0 member still sits in the last slot when its partner returns. The assertion
  now covers the slots before the last, where the model proves it.
* A pair that waits while a mask write drains the block deadlocks, because the drain waits for the front end.
  The drain holds only ``ing_ready`` low, and the pair already taken is decided as usual.
* An acknowledge that its own domain's reset clears lets the receiver copy a command, or a completion, twice.
  Both acknowledges survive a reset of their own domain.
* Clearing the crossing flags only when both domains are in reset races with the synchronizers, because the two
  sides can disagree on whether the resets overlapped. The core then copies a command that the node has
  withdrawn (``command held while requested``). The crossing of section Resets lets a ring reset clear the
  node's flags by itself, and the model of the crossing without that change (``ring_crossing_frozen``) stays in
  ``make model`` as a case that must fail.
* A response waits for three cycles of ``ring_in`` in a row that carry no word that the node forwards, the
  last of them idle (interface specification, The node). A host must leave such a gap within the time it
  allows for an answer, since passing frames of up to 12 words with single idle gaps, or up to 11 words with
  two, with no frame for this node among them, hold responses back.

What the models leave out: core reset and the sweep in the issue model, the ingress skid and hash stages, a
release at the last stage, word contents other than kind and tag, real frame lengths and hop values. The ring
model starts every run with clean flags, so it leaves out power-up, and it leaves out a core clock slower than
four times the ring clock. A run
with the stages far enough apart that two vectors of one flow are in them together (5,182,806 states, 266 s)
and one with three flows (3,164,060 states, 225 s) passed once and are too slow for ``make model``. The egress
FIFO depth is only weakly covered, because two flows never fill it quickly.
