==================================
Kalisz-MAU interface specification
==================================

``mau_top`` takes header vectors from the parser on two ingress lanes and hands them, changed by four
match-action stages, to the deparser on two egress lanes. A 16-bit register ring carries configuration and
table commands and their responses. The design behind these ports, the timing budgets and the behaviour
under reset are given in the specification (its section Resets covers the reset of each domain).

Lanes
=====

A lane transfers a vector at a rising edge of ``core_clk`` where its valid and ready are both high. Lane 0 is
older than lane 1 in the same cycle. A vector never changes lane. It leaves on the egress lane with the
number of its ingress lane.

* ``ing_ready[0]`` and ``ing_ready[1]`` are always equal, so the vectors of one cycle enter as a pair. Either
  lane may be valid alone.
* ``ing_ready`` is low in every cycle in which the core domain is in reset, the table sweep after a core reset
  runs, a ``FLOW_KEY_MASK`` write drains the block, or the pipeline is frozen by a full egress.
* Once ``egr_valid[l]`` is high, it stays high with ``egr_data`` unchanged until the vector transfers, unless
  the core domain enters reset.
* The egress shows vectors in rows. A row is the pair of vectors that left the fourth stage in one cycle, and
  the next row is shown only when every valid member of the current one has transferred.

Header vector
=============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Contents
   * - ``data[8k+7:8k]``, k = 0 to 27
     - Field byte k
   * - ``data[32c+31:32c]``, c = 0 to 7
     - Container c, operand of the action units
   * - ``data[255:224]`` (container 7, bytes 28 to 31)
     - Metadata
   * - ``data[239:224]``
     - Length in bytes, used by the state operations COUNT and METER
   * - ``data[255]``
     - Meter mark, written by a METER operation

All other bits are opaque to the block. A vector changes only where an action unit or a METER mark writes it.

Flow index
==========

The key is the 224 field bits, with field byte k forced to zero where bit k of ``FLOW_KEY_MASK`` is 0. The flow
index is the CRC-12 of the key with polynomial 0x80F, initial value 0, fed from bit 223 down to bit 0::

    crc = 0
    for i = 223 down to 0:
        feedback = crc[11] xor key[i]
        crc = (crc << 1) and 0xFFF
        if feedback: crc = crc xor 0x80F
    flow index = crc

Two vectors belong to one flow when their flow indices are equal, even if their keys differ. The block keeps
the order of each flow (section Order and timing at the ports).

Ports of mau_top
================

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 943 ps
   * - ``core_rst_n``
     - in
     - 1
     - none
     - Core domain reset, active low, synchronized inside
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 5 ns, unrelated to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - Ring domain reset, active low, synchronized inside
   * - ``ing_valid``
     - in
     - 2
     - core
     - Ingress lane valid, one bit per lane
   * - ``ing_ready``
     - out
     - 2
     - core
     - Ingress lane ready, both bits equal
   * - ``ing_data0``, ``ing_data1``
     - in
     - 256
     - core
     - Ingress vector of lane 0 and lane 1
   * - ``egr_valid``
     - out
     - 2
     - core
     - Egress lane valid
   * - ``egr_ready``
     - in
     - 2
     - core
     - Egress lane ready
   * - ``egr_data0``, ``egr_data1``
     - out
     - 256
     - core
     - Egress vector of lane 0 and lane 1
   * - ``ring_in``
     - in
     - 16
     - ring
     - Ring word from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - High for each word of a frame
   * - ``ring_out``
     - out
     - 16
     - ring
     - Ring word to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - High for each word of a frame
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, and the test enable of every clock gate. Low in ``func``.
   * - ``test_mode``
     - in
     - 1
     -
     - Reset synchronizers pass the reset ports straight through. Low in ``func``.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - Core scan chains, chain ``4s + c`` passing stage ``s``'s chain ``c``
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - 1
     -
     - Ring domain scan chain

The RTL ties ``scan_out`` and ``scan_ring_out`` to zero, and the layout stitches the chains.

Ports of mau_stage
==================

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, active low, from a register of the top. The tables are swept in the 256 unfrozen
       cycles after it rises, and no slot may be shown on ``in_*`` in those cycles.
   * - ``freeze``
     - in
     - 1
     - The stage is not clocked at the end of a cycle in which ``freeze`` is high, and every output holds.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains. ``scan_out`` is tied to zero in the RTL.
   * - ``in_valid``
     - in
     - 2
     - Lane ``l`` of the slot holds a vector
   * - ``in_token``
     - in
     - 2
     - Lane ``l`` of the slot holds a token
   * - ``in_data0``, ``in_data1``
     - in
     - 256
     - Vector or token payload of lane 0 and lane 1
   * - ``out_valid``, ``out_token``, ``out_data0``, ``out_data1``
     - out
     - as above
     - The slot leaving the stage
   * - ``release_out``
     - out
     - 2
     - Pulses for lane ``l`` together with ``out_valid[l]`` when that vector's action released its flow

The plan's port name ``release`` is a SystemVerilog keyword, so the port is called ``release_out``.

A slot shown on ``in_*`` in a cycle appears on ``out_*`` nine unfrozen cycles later. A vector slot has
``in_valid[l]`` high and ``in_token[l]`` low. A token fills both lanes (``in_token = 2'b11``,
``in_valid = 2'b00``), and lane 1 carries a copy of lane 0's payload. ``release_out[l]`` is high when the
vector's pointer was valid and its action-data entry has the release bit set.

Token slots
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Payload bits
     - Contents
   * - ``[127:0]``
     - Data, zero for a read command
   * - ``[143:128]``
     - Address word of the command
   * - ``[147:144]``
     - Op: 1 CFG_WRITE, 2 CFG_READ, 3 FC_WRITE, 4 FC_READ, 5 AD_WRITE, 6 AD_READ, 7 ST_WRITE, 8 ST_READ
   * - ``[151:148]``
     - Hop, set to the target stage at issue
   * - ``[152]``
     - Done
   * - ``[255:153]``
     - Zero

A stage decrements a nonzero hop at its input register. A token that arrives with hop 0 and done clear is
executed by this stage on both lanes and leaves with done set. Later stages see hop 0 and done set and pass it
on unchanged. A read leaves its result in data bits ``[127:0]`` of both lanes' payloads:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Op
     - Result in ``[127:0]``
   * - CFG_READ
     - ``{96'b0, register}``
   * - FC_READ
     - The 128-bit bucket
   * - AD_READ
     - ``{64'b0, entry}``
   * - ST_READ
     - ``{lane 1 entry, lane 0 entry}``

A write token writes both lanes' copies from the same data, except ST_WRITE, which writes lane 0's entry from
``[63:0]`` and lane 1's from ``[127:64]``. The completion takes lane 0's ``[127:0]``.

Registers
=========

Configuration registers are 32 bits wide on the ring. Bits a register does not store read as zero and are
ignored when written. An address that holds no register reads zero and ignores writes.

Top registers (target 0xF)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 16 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0xF000
     - ``FLOW_KEY_MASK``
     - rw
     - 0x0FFF_FFFF
     - ``[27:0]``: bit k keeps field byte k in the flow key. A write drains the block before it takes effect
       (section Where requests meet).
   * - 0xF001
     - ``ID``
     - ro
     - 0x4D41_5531
     - Block identifier
   * - 0xF002
     - ``DIVERT_COUNT``
     - ro
     - 0
     - Vectors written into a replay queue since the core domain left reset, each counted with that write,
       wrapping at 2^32

Stage registers (targets 0 to 3)
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 18 36

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000 + i, i = 0 to 3
     - ``KEY_SELECT_i``
     - rw
     - byte j holds 4i + j
     - ``[8j+4:8j]``, j = 0 to 3: vector byte (0 to 31) taken as key byte 4i + j. Bytes 28 to 31 are the
       metadata.
   * - 0x010
     - ``MISS_POINTER``
     - rw
     - 0x0000
     - ``[15:0]``: action pointer used on a miss, stored bits 15, 13:12 and 7:0
   * - 0x100 + 16p + u
     - ``PROFILE`` p, unit u
     - rw
     - 0x0000
     - ``[15:0]``: instruction of action unit u (0 to ``ACTION_UNITS`` - 1) in profile p (0 to 3), stored bits
       15:3

The reset values of ``KEY_SELECT_0`` to ``KEY_SELECT_3`` are 0x0302_0100, 0x0706_0504, 0x0B0A_0908 and
0x0F0E_0D0C. Both lanes of a stage use the same configuration registers.

Tables
======

Lookup
------

A stage forms a 128-bit key whose byte m (``key[8m+7:8m]``) is vector byte ``KEY_SELECT`` m. The bucket index
is the CRC-8 of the key with polynomial 0x07 and initial value 0, fed from bit 127 down to bit 0 in the same
form as the flow index. The tag is ``key[47:0] xor key[95:48] xor {key[127:96], 16'h0000}``.

Each flow-cache entry is a bucket of two ways, way w in bits ``[64w+63:64w]``, each holding a 48-bit tag in
``[47:0]`` and an action pointer in ``[63:48]``. A way hits when its pointer's valid bit is 1 and its tag
equals the key's. Way 0 wins when both hit. On a miss the pointer is ``MISS_POINTER``. A pointer with its
valid bit clear makes no action, no state update and no release, and the vector leaves the stage unchanged.
The flow cache is written a whole bucket at a time, both ways supplied by the host.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Action pointer bits
     - Contents
   * - ``[15]``
     - Valid
   * - ``[14]``, ``[11:8]``
     - Reserved, written as zero, ignored
   * - ``[13:12]``
     - Profile
   * - ``[7:0]``
     - Action-data index

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Action-data entry bits
     - Contents
   * - ``[31:0]``
     - Immediate I
   * - ``[38:32]``
     - State index
   * - ``[41:39]``
     - State operation
   * - ``[42]``
     - Release
   * - ``[63:43]``
     - Reserved, written as zero, ignored

Action units
------------

An instruction is 16 bits: ``[15:12]`` op, ``[11:9]`` destination container, ``[8:6]`` source A container,
``[5:3]`` source B container, ``[2:0]`` reserved. A is the container named by source A, B the one named by
source B, and arithmetic wraps at 32 bits. Every
unit reads the containers as they enter the action step. When several units write one container, the
highest-numbered unit wins.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Op
     - Name
     - Result written to the destination
   * - 0
     - NOP
     - No write
   * - 1
     - MOV
     - A
   * - 2
     - ADD
     - A + B
   * - 3
     - SUB
     - A - B
   * - 4
     - AND
     - A and B
   * - 5
     - OR
     - A or B
   * - 6
     - XOR
     - A xor B
   * - 7
     - SETI
     - I
   * - 8
     - ADDI
     - A + I
   * - 9
     - ANDI
     - A and I
   * - 10
     - ORI
     - A or I
   * - 11
     - XORI
     - A xor I
   * - 12 to 15
     - NOP
     - No write

State operations
----------------

The operation works on the 64-bit entry E at the state index in the lane's own bank. The length L is
``data[239:224]`` of the vector as it leaves the action units, zero-extended to 32 bits. Each 32-bit field
wraps on its own unless the operation says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Op
     - Name
     - Effect
   * - 0
     - NONE
     - None
   * - 1
     - COUNT
     - ``E[63:32] += 1``, ``E[31:0] += L``
   * - 2
     - ADD
     - ``E += {32'b0, I}`` as one 64-bit sum
   * - 3
     - METER
     - ``level = E[31:0] - (E[31:0] >> I[3:0]) + L``, ``exceed = level > {I[31:8], 8'h00}`` (unsigned),
       ``E[31:0] = level``, ``E[63:32] += exceed``, and ``data[255]`` of the vector is set to ``exceed``
   * - 4 to 7
     - NONE
     - None

A counter's value is the sum of its lane 0 and lane 1 entries. A meter's rate applies in each lane on its own.

Ring frames
===========

A frame is a run of 16-bit words with ``ring_in_valid`` high, and frames are separated by at least one cycle
with ``ring_in_valid`` low. The first word is the header, and the length follows from its command. Data words
go most significant first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Contents
   * - ``[15:12]``
     - Hop: 0 for this node, 1 to 14 decremented and forwarded, 15 to the host, forwarded unchanged
   * - ``[11:8]``
     - Command
   * - ``[7:0]``
     - Tag, returned in the response

The word after the header of a request is its address word: ``[15:12]`` target (0 to 3 a stage, 0xF the top)
and ``[11:0]`` register address or table index. A flow-cache or action-data command uses index bits
``[7:0]``, a state command bits ``[6:0]``, and the other bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 52 20

   * - Command
     - Request
     - Words after the header
     - Length
   * - 0x1
     - CFG_WRITE
     - Address, ``data[31:16]``, ``data[15:0]``
     - 4
   * - 0x2
     - CFG_READ
     - Address
     - 2
   * - 0x3
     - FC_WRITE
     - Address, 8 data words (the bucket)
     - 10
   * - 0x4
     - FC_READ
     - Address
     - 2
   * - 0x5
     - AD_WRITE
     - Address, 4 data words
     - 6
   * - 0x6
     - AD_READ
     - Address
     - 2
   * - 0x7
     - ST_WRITE
     - Address, 8 data words, lane 1's entry first
     - 10
   * - 0x8
     - ST_READ
     - Address
     - 2

.. list-table::
   :header-rows: 1
   :widths: 10 18 52 20

   * - Command
     - Response
     - Words after the header, and the requests it answers
     - Length
   * - 0x9
     - DONE
     - None. Every write.
     - 1
   * - 0xA
     - REFUSED
     - None. A refused or dropped request, which the host retries.
     - 1
   * - 0xB
     - DATA32
     - 2 data words. CFG_READ.
     - 3
   * - 0xC
     - DATA64
     - 4 data words. AD_READ.
     - 5
   * - 0xD
     - DATA128
     - 8 data words. FC_READ and ST_READ (lane 1's entry first).
     - 9

A response carries hop 15 and the request's tag. A command for targets 4 to 14, and a table command for
target 0xF, completes with DONE or with zero data of the read's size. A write to a read-only register completes
with DONE and changes nothing.

The node
--------

* A frame for this node (hop 0) is judged in the idle cycle that ends it. It is accepted into the frame FIFO
  of 4 entries if an entry was free at its header and the node does not see the core in reset. Otherwise it
  is refused, and a REFUSED frame takes its place in the stream of passing frames.
* A frame for this node that ends short, runs long or has an unknown command gets no response, also while the
  frame FIFO is full or the core is in reset.
* An entry of the frame FIFO is freed when its command starts to cross into the core. The next command starts
  to cross no earlier than the cycle in which the previous response's last word is on ``ring_out``. One
  command is in the core at a time, and DONE, DATA and the REFUSED of a dropped command leave in acceptance
  order. A REFUSED for a full FIFO or a core reset can leave before the responses of frames accepted earlier.
* A passing frame keeps its words and order, with the hop decremented unless it is 15. A passing frame of
  more than 11 words is forwarded as its first 11 words.
* ``ring_out`` carries at least one idle cycle after each frame, and exactly one while passing words are
  queued. A response starts only when no word is queued to be forwarded, no word is arriving and the output
  was idle in the cycle before, so it never cuts a passing frame. A pending response therefore needs three
  cycles of ``ring_in`` in a row that carry no word that the node forwards, the last of them idle. Such
  cycles are idle cycles, words of frames for this node, and words of a passing frame past its 11th. The idle
  cycle that ends a refused frame, in which the node queues the frame's REFUSED, counts only as the last of
  the three, and the REFUSED then leaves after the response. The host must leave such a gap on the ring
  within the time it allows for an answer.
* With the block idle and ``ring_in`` leaving that gap, the first word of a response is on ``ring_out`` at most
  9 ring cycles (45 ns at the rated clocks) after the request's idle cycle on ``ring_in`` starts for a command
  that completes at once, and at most 16 ring cycles (80 ns) for a stage command. The command starts to
  cross 3 ring cycles after the idle cycle starts. The core copies it at the third core edge after the
  request rises and raises its completion 2 core cycles after the copy (41 for a stage command), and the
  response's first word leaves at the third ring edge after the node first samples the completion. A late
  sample at either synchronizer adds one edge of its clock, which the figures include. A wait for a token
  slot adds up to 78 core cycles, a mask write's drain the cycles until the block is drained (3 core cycles
  with the block idle), and a freeze every frozen cycle, each rounded up to whole ring cycles.

Order and timing at the ports
=============================

* Vectors of one flow leave in the order they arrived, on their own lanes. Vectors of different flows may
  leave in any order.
* A vector that transfers in cycle T and meets no replay, wait, token or freeze is shown on its egress lane in
  cycle T + 42.
* A vector whose flow has an older vector in flight is diverted and leaves at least 39 cycles later than it
  otherwise would. A third vector of a flow within those 39 cycles holds the ingress until the second returns.
* An issued vector stops holding back its flow once it has passed the first stage whose action for it has
  the release bit set. A newer vector of the flow that transfers k cycles after it, with no wait between them,
  is diverted on its account for k up to 9(s + 1) + 2 when stage s releases, or up to 39 when no stage does,
  and not for a larger k.
* With ``egr_ready`` high, the block takes two vectors a cycle as long as no vector's flow index equals that
  of a vector issued in the 39 cycles before.
* A table command takes one issue cycle of both lanes.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two vectors of one flow in one pair
     - Lane 0 is decided first. If it issues, lane 1 is diverted. If it waits or is diverted, lane 1 waits.
       Lane 1 always leaves after lane 0.
   * - A vector whose flow has an issued vector in flight
     - Diverted. It returns to its lane 39 cycles later and leaves after the older vector.
   * - Release bits in the actions of two or more stages on one vector's path
     - Only the first release frees the vector's scoreboard entry. The later ones find it freed and have no
       effect, so newer vectors of the flow are diverted or issued as the first release alone allows.
   * - A vector whose flow has a diverted vector pending
     - Waits with its partner until the diverted vector has returned, then is diverted behind it.
   * - A new vector and a returning replay on one lane
     - The replay takes the slot and the new vector waits. The other lane is decided as usual, and a vector of
       the replay's flow on it waits.
   * - A token and a returning replay
     - The token goes only in a cycle with no replay due on either lane, and the pair waits in that cycle. A
       token that has waited 39 cycles makes conflicting vectors wait instead of being diverted, so it goes
       within 78 unfrozen cycles of its request, or of the sweep's end for a token requested during the
       sweep.
   * - A table write or read and a lookup of the same entry
     - Ordered by issue slot. A vector issued after the token sees the written entry, one issued before sees
       the old one. A read returns the entry as it stands in the token's slot.
   * - A configuration write while vectors are in the stage
     - A vector issued after the token sees the new value. One issued 9 or more unfrozen cycles before sees
       the old value. One issued 1 to 8 cycles before may see either, independently for each register it
       uses (order free).
   * - Two action units writing one container
     - The highest-numbered unit wins. A METER mark then sets bit 31 of container 7 over any unit's value.
   * - Back-to-back updates of one state index in one lane, from one flow or from different flows
     - Applied exactly, in issue order.
   * - Updates of one state index in both lanes
     - Each lane updates its own entry. The counter is their sum, with no order between the lanes.
   * - A state read and updates of the same index
     - The read returns both lane entries with every update of a vector issued before the token and none
       after.
   * - A state write and updates of the same index
     - The write replaces both entries in its slot. Updates of vectors issued before it are overwritten, later
       ones apply on top.
   * - A frame for this node while the frame FIFO is full
     - Refused, with REFUSED in the frame's place on ``ring_out``. A frame that ends short, runs long or has an
       unknown command gets no response.
   * - A frame for this node while the core domain is in reset
     - Refused. The node judges a frame by the core's reset at the ring edge that starts the frame's idle
       cycle on ``ring_in`` and acts two ring cycles later, and the core's reset follows ``core_rst_n`` by
       three or four core edges. A frame whose idle cycle starts between two ring cycles before
       ``core_rst_n`` falls and one ring cycle after it may therefore be accepted although the core is in
       reset, and is then executed after the sweep. One whose idle cycle starts between two ring cycles
       before ``core_rst_n`` rises and one ring cycle after it may be refused although the core has left
       reset. A frame that ends short, runs long or has an unknown command gets no response.
   * - A frame arriving while the ring domain is in reset, or running when the reset ends
     - Lost without a response. A header after at least one idle cycle, which may be the last cycle of the
       reset, starts a frame normally.
   * - A command in the core during a reset of either domain
     - As the specification, section Resets, gives. A command dropped by a core reset is answered REFUSED, and
       one whose node was reset gets no response.
   * - A stage command waiting while the sweep runs
     - Held until the sweep ends, so the sweep never erases a write answered DONE. Top register commands are
       not held.
   * - A response and passing frames
     - The response waits for the gap that section The node gives, and passing words queue behind it. A
       backlog left by one response drains only in cycles of ``ring_in`` that carry no word that the node
       forwards, so the next response waits as long as that traffic lasts under passing frames of up to 12
       words with single idle gaps, or up to 11 words with two, with no frame for this node among them.
   * - A ``FLOW_KEY_MASK`` write while vectors are in flight
     - ``ing_ready`` falls, the vectors already taken issue under the old mask, and the mask changes once no
       vector or diverted vector of the old mask is left in the front end, the scoreboard or the replay
       queues. ``ing_ready`` then rises and DONE is sent.
   * - A ``DIVERT_COUNT`` read while vectors are diverted
     - Returns the count at some cycle between the command's arrival in the core and its completion (order
       free)
   * - ``egr_ready`` low on one lane
     - The head row holds both lanes. The other lane's member may transfer, but the next row waits.
