========================
Kalisz-MAU design review
========================

The plan was read against the requirements by reviewers who had no part in writing it. They worked concrete
cases through it and recomputed its budgets, and each row below is a fault shown by a failing case. Rows R1
to R13 come from that review. R14 to R19 come from a second reading of the plan, R20 to R26 from a reading
of the specification with its RTL interfaces, R27 from simulation of the RTL, R28 from the Murphi models, R29 to R32 from a reading of the signed-off layouts against the chip's supply and its hand-off, R33 to R39 from the measurements and layouts of release 1.1's area and power recovery (run records 015 to 017), R40 and R41 from the clock trees of release 1.1.1 (run record 019), R42 and R43 from the spare cells of release 1.2 (run records 022 and 023), and R44 to R51 from a review of the clock plan of release 1.3 (specification, section Clock plan) by a reviewer who had only the requirements and the plan. Every fix named here is
already in the specification or the interface specification, and every cover named here exists.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A stage presents a flow-cache read and the freeze stops its registers at the next edge. The macro still
       sees clock edges with its enable low, and its model drives the read data to X, which the tag compare
       captures after the freeze. The action-data, state and replay-queue reads fail the same way.
     - serious
     - Every SRAM clock pin takes the freeze-gated clock of its section, so a frozen SRAM sees no edge and its
       read data holds.
     - testbench run backpressure
   * - R2
     - Stage 3 holds a vector with ``out_valid`` high through a freeze of F cycles. A FIFO that writes on
       ``out_valid`` writes it F + 1 times, a held read token answers F + 1 times, and a held release in an
       unfrozen transport clears the slot one position too old.
     - serious
     - Everything in the core freezes except the FIFO's read side, the freeze generator and the crossing
       capture. The FIFO write and the completion capture take freeze delayed to match stage 3, and the
       release transport freezes with the line.
     - * testbench run backpressure
       * Murphi issue model
   * - R3
     - The ring has no ready. A frame that waits for a token slot can wait without bound during a long freeze
       or a core reset, while frames of 3 to 10 words keep arriving every 15 to 50 ns against a handshake of
       25 to 35 ns, so later frames are lost or merged.
     - serious
     - A frame FIFO of 4 entries. Every frame for the node gets a response, REFUSED when the FIFO is full or
       the core is in reset, and the host retries a refused frame.
     - testbench run ring_frames
   * - R4
     - The node leaves a ring reset while the second word of a passing frame is on ``ring_in`` and takes it
       for a header, so it executes or forwards a frame nobody sent. Forcing ``ring_out_valid`` low in reset
       cuts a forwarded frame.
     - serious
     - Frames are separated by an idle cycle and their length follows from the command. After a reset the node
       discards words until it sees an idle cycle, and every node drops a frame that ends short.
     - * testbench run ring_reset
       * Murphi ring model
   * - R5
     - The core raises a completion, then a core reset clears the request and its data before the ring samples
       them, and the node returns zero or mixed data as a read's answer. A ring reset during an open command
       turns it into a write of reset values.
     - serious
     - The receiver copies the data in the first cycle it sees the request, and the sender holds request and
       data through its own reset until the acknowledge returns. The specification gives the outcome of every
       open transfer under each reset.
     - testbench runs core_reset and ring_reset
   * - R6
     - A issues, B of the same flow is diverted, and E of that flow pairs with an unrelated G. E waits on B's
       ghost for about 37 cycles and G with it, so G leaves after 79 cycles. Every cycle with a replay due also
       stopped both lanes.
     - serious
     - A due replay blocks only its own lane. The wait on a ghost stays, because it keeps one diverted vector
       per flow and needs no age in the line. The latency limit is stated for vectors that meet no replay,
       wait, token or freeze, and the hot-flow behaviour is stated.
     - * Murphi issue model
       * testbench runs conflicts and workload
   * - R7
     - A reset synchronizer that clears asynchronously and drives ``ing_ready`` and ``egr_valid`` makes
       ``core_rst_n`` to an output a timed path of 943 - 380 - 425 - 28 = 110 ps across the die, and
       ``ring_rst_n`` to ``ring_out_valid`` starts 28 ps short.
     - serious
     - Each reset port feeds a two-flop synchronizer, and the registered domain reset gates the domain's ready
       and valid outputs. The reset ports get a written ``set_max_delay`` and ``set_false_path -hold``.
     - * testbench runs core_reset and ring_reset
       * sign-off timing of mau_top
   * - R8
     - At 56% a stage of 16,600 um2 leaves 4,521 um2 beside 4,775 um2 of macros, while 5,300 scan flops
       (1,932 um2), the crossbars, hashes, taps and hold buffers already take about 3,000 um2 before the action
       units, and routing adds 8 to 24%.
     - serious
     - The first cut is a stage of 108 x 168 um and an outline of 620 x 205 um, derived in the specification.
       Trial synthesis sets the final stage size at 56%, and the outline follows.
     - * trial synthesis cell count
       * utilization script on the routed stage
   * - R9
     - The stage's own IR run feeds its whole M6 straps, while in the top it draws current only where M9
       crosses them, so about 0.7% of strap drop between via stacks falls in neither run.
     - serious
     - The top's M8 straps lie over the stage's M6 power pins at the same pitch with via stacks along the
       overlap, and the stage's own run takes its sources at those stack points.
     - * sign-off IR drop at both levels
       * IR sum script
   * - R10
     - Five vectors of one flow on each lane count 5 in each lane's bank, so a read returns 5 instead of 10,
       and a meter refills at its rate in each lane.
     - serious
     - A counter is defined as the sum of its two lane entries and a meter's rate as applying per lane. A state
       read returns both entries.
     - testbench run tables
   * - R11
     - No way has a valid bit and no table is cleared, so the first lookup after reset hits on X, which
       reaches ``release_out``, the line and ``ing_ready``.
     - minor
     - Each way's pointer has a valid bit, and after a core reset each stage clears its tables in a sweep
       while ``ing_ready`` stays low.
     - * testbench run core_reset
       * four-state reset check of the RTL and both final netlists
   * - R12
     - The flow-cache macro has no write mask, so writing way 1 of a bucket zeroes way 0.
     - minor
     - The flow cache is written a whole bucket at a time, both ways supplied by the host.
     - testbench run tables
   * - R13
     - The line with its compares and the issue registers need at least 4,450 cells, the egress FIFOs 2,570
       or more and the replay SRAMs' hold buffers 2,100 or more, so the top comes to 16,000 to 20,000 cells
       against 14,000.
     - minor
     - The size table is itemized, and trial synthesis reports each level against the requirements' figure.
     - trial synthesis cell count
   * - R14
     - Each egress lane had its own FIFO. With ``egr_ready[1]`` low, a flow's vector on lane 0 leaves before an
       older vector of the same flow waiting on lane 1.
     - serious
     - One row FIFO. A row leaves only when every valid member has transferred.
     - testbench run backpressure
   * - R15
     - A response frame is sent while a passing frame arrives. Passing words cannot be stalled, so one of the
       two is cut.
     - serious
     - Passing frames go through a bypass FIFO of 16 words. A response starts only with the bypass FIFO empty
       and the input idle, and a refusal takes the refused frame's own place in the stream.
     - testbench run ring_frames
   * - R16
     - A token and a returning replay claim the same issue slot, and neither can wait, because the replay's
       queue read is already under way.
     - serious
     - A token goes only when no replay is due on either lane. A token that has waited ``D`` cycles makes
       conflicts wait instead of being diverted, so the replays run out and the token goes.
     - * Murphi issue model
       * testbench run token_replay
   * - R17
     - A reset of one domain during a command loses its response, or a late completion is taken as the answer
       to the next request.
     - serious
     - An outstanding flag in the node and an accepted flag in the core survive a reset of their own domain. A
       command dropped by a core reset completes as DROPPED and is answered REFUSED. A completion arriving after
       a ring reset is discarded, and no new command crosses until it has.
     - * testbench runs core_reset and ring_reset
       * Murphi ring model
   * - R18
     - A table write accepted just after a core reset is executed and answered DONE, then erased by the sweep.
     - serious
     - Tokens are held until the sweep ends.
     - testbench run core_reset
   * - R19
     - ``FLOW_KEY_MASK`` changes while a diverted vector is pending. A newer vector of its flow hashes to a new
       index, misses the ghost and overtakes it.
     - serious
     - A mask write first drains the front end, the line with its ghosts and the replay queues, then changes
       the mask.
     - * Murphi issue model
       * testbench run mask_change
   * - R20
     - A mask write arrives with a pair in the hash stages. Read as holding the waiting pair, the drain keeps
       the front end from emptying, so it never ends and ``ing_ready`` stays low for good.
     - serious
     - The drain acts on ``ing_ready`` only. Vectors already taken issue by the normal rules.
     - * Murphi issue model
       * testbench run mask_change
   * - R21
     - Freeze reaches the issue section in cycle n while ``ing_ready``, held by the same freeze, still shows 1.
       The parser transfers a pair in cycle n, and the skid register, not clocked at the end of n, never takes
       it.
     - serious
     - ``ing_ready`` is gated by the issue section's freeze right before the port, so no transfer lands in a
       frozen cycle.
     - testbench run backpressure
   * - R22
     - A read of ``ID`` completes in a few core cycles, before the node has seen the command acknowledge. A core
       reset then clears an ordinary acknowledge while the node still holds its request. After the reset the
       core copies the command again and sends a second completion, which the node takes for its next command.
     - serious
     - The receiver's acknowledge on both crossings, like the sender's request, is cleared only when both
       domains are in reset, so each handshake completes exactly once.
     - * testbench runs core_reset and ring_reset
       * Murphi ring model
   * - R23
     - A and B of one flow arrive as a pair, A issues without a release and B is diverted. In B's decision
       cycle A's entry still stands at position ``D - 1`` beside B's ghost, so a check of the replay against
       every position fails on a legal case.
     - minor
     - The check covers positions 0 to ``D - 2``, where any entry of the flow would be a real fault.
     - * Murphi issue model
       * testbench run conflicts
   * - R24
     - Distinct flows with random keys share an index with one of the 78 live entries about 1.9% of the time.
       A cycle model of the rules then gives 1.91 vectors a cycle against the goal of 2.0.
     - minor
     - The throughput goal holds while no replay is pending, so the sustained workload uses flows whose indices
       differ from those issued in the last ``D`` cycles. The conflicts run measures the shared-index case.
     - testbench run workload
   * - R25
     - A response leaves about 10 passing words queued. Passing frames of up to 12 words with single idle
       gaps, or up to 11 words with two, with no frame for this node among them, then enter as fast as they
       leave, the bypass FIFO never empties, and the next response waits as long as that traffic lasts. The
       node forwards no word of a frame for this node, so such frames among them drain the backlog and let
       the response leave.
     - minor
     - None in the block. Nothing is lost and refused frames are retried, and only the host's own traffic
       keeps the ring that full. The interface specification states the wait.
     - testbench run ring_frames
   * - R26
     - The METER update runs from the state bank's read data (218 ps, typical-only model) through forwarding,
       shift, subtract, add, compare and the upper-word increment in one step. A first synthesis of the
       stateful unit reached the write register 67 ps early without wires and missed by 15 ps on its own
       layout estimate.
     - serious, estimated
     - The forwarding compares moved one step earlier and the upper-word increment into step 9, which changes
       no port, latency or ``D``. The routed stage then met setup with 34.7 ps to spare at SS.
     - sign-off timing of mau_stage
   * - R27
     - A vector's action has the release bit set in stages 0 and 2. The first release clears its scoreboard
       entry at position 11, and the second reaches position 29 and finds it clear. An RTL assertion that
       required a real entry under every release fired on this legal case.
     - minor
     - The interface specification states that only the first release on a path frees the entry and later
       ones have no effect. The RTL behaves so, and the assertion was removed.
     - testbench run conflicts
   * - R28
     - A ring reset ends while the core's synchronized copy still shows it, and a core reset then counts as a
       reset of both domains and clears a completion the ring is about to copy. Or both resets overlap so
       briefly that the core leaves reset still seeing a request the ring has withdrawn, and copies undefined
       data.
     - serious
     - Release 1.2 and earlier: none in the RTL, and two rules on the chip's reset sequence (30 ns of common
       reset, otherwise 20 ns between the ports' edges), under which the Murphi ring model found no error.
       Release 1.2.1 made the fix in metal on release 1.2's layouts. From release 1.3 it is in the RTL: a ring
       reset clears the node's crossing flags by itself and raises its request without a command, which the
       core acknowledges without a copy, and the core's acknowledge stays high until its completion handshake
       ends. It needs a core clock faster than four times the ring clock and a power-up reset of both domains
       together (specification, section Resets).
     - Murphi ring model of the RTL without the rules (``ring_crossing``), and of the frozen crossing, which
       fails (``ring_crossing_frozen``); ``tb/mau_reset_crossing_tb.sv`` in CI (``make sim-crossing``, and
       ``make sim-crossing-frozen``, which fails); the RTL against release 1.2.1's patched copy (``make
       rtl-r28-proof``); runs 021, 024 to 026 (release 1.2.1) and 027
   * - R29
     - Sign-off fed the static drop at every M9 strap of the top (a source every 5.4 um over the whole die) and
       along the whole length of every stage's M6 pins. No chip feeds a block so. Fed at 50 um bumps and at the
       top's M7 crossings, the routed layouts dropped 3.04% at the top and 1.47% in a stage, over both shares.
     - serious
     - The chip's feed is derived and stated (integration notes, section Supply feed) and given to sign-off
       as points. The grid was redesigned: M7 and M9 straps every pitch for each net, M7 pairs over each stage
       from the stage's own origin, wider M5 straps in the stage and M5 pairs over its SRAMs.
     - * sign-off drop of both levels, runs 011 and 012
       * ``make check-ir`` and ``make check-feed``
   * - R30
     - Run record 003 gave the stage's power as 29.3 mW and its drop as 0.38%, the README 75.6 mW and 0.81%
       for the same layout. The first figures came from a sign-off run whose workload window was the whole
       run, the second from one with the steady window.
     - minor
     - The record names the sign-off run and window behind each figure.
     - run record 003
   * - R31
     - The requirements ask for about 110,000 placed cells in all. The layouts place 194,862 (4 x 38,626 and
       40,358), and sign-off counts 152,635 logic cells. No record said so.
     - minor
     - None in the design, which keeps its function. The size as built, its cause (inverters beside the
       kit's QN-only flops, hold buffers) and corrected planned sizes are recorded.
     - run record 010, README targets
   * - R32
     - The strip revision stitched its scan chains by location, so its netlist differed from the base
       revision's in 8,876 places although the requirements keep the partitions and the logic. The handed-off
       constraints sourced a procedure file of the sign-off installation, which the chip does not have.
     - serious
     - The strip revision takes the base revision's chain order, and its own sign-off configuration freezes
       the logic and pin order against the base revision. The hand-off constraints are written out plain, by
       mode and corner.
     - * sign-off frozen check of ``mau_top-strip``, runs 008 and 012
       * ``make check-revisions``
       * ``make handoff-timing``, run 009
   * - R33
     - The stage's lane inputs had a minimum input delay of 0 from the stage's mean clock arrival, while in the
       chip every one of them comes from a register. Flat timing found the earliest data 36.8 ps after that
       arrival at the fast corner, and hold repair put 1,436 buffers on ``in_data0`` and ``in_data1``.
     - minor
     - The lane inputs' minimum input delays follow that arrival (25 ps for data, 60 ps for valid and token),
       and the lane outputs carry minimum output delays of -15 ps and -50 ps, so each stage's own sign-off
       holds the outputs that feed the next stage.
     - * flat timing at the fast corner in both modes, ``make check-flat-timing``
       * sign-off port budgets of ``mau_stage``
   * - R34
     - The stage stitched its scan chains by location, so 2,993 links joined flops under two gated branches of
       the tree, up to 22 ps apart, and hold repair put 1,029 buffers on scan links.
     - minor
     - The chains are linked again behind the tree, leaf by leaf, as the top's are.
     - * ``make layout-stage-check-final`` (chain file against the layout)
       * ``make check-scan-stage``
   * - R35
     - With the registers behind ``egr_data`` holding their complement, the output ports lost the inverter in
       front of their buffers, and hold at the ports, which had passed by a few picoseconds, failed on the
       global routes: 2,035 buffers at the egress ports.
     - minor
     - The egress data registers' gate takes two buffers of the tree in front of its clock pin, inside the
       port skew that sign-off allows.
     - * sign-off hold at FF and port skew of ``mau_top-base`` and ``mau_top-strip``
   * - R36
     - With the kit's hold cells HB1xp67 to HB4xp67 free in every step, port buffering took HB1xp67 for all
       1,102 port buffers, and the repair on the global routes spent 3,395 buffers on 246 ends.
     - minor
     - The hold cells stay barred with the other fractional-drive cells and are freed only for the hold repair
       behind the tree and on the routed top.
     - run record 016, run A
   * - R37
     - Moving the ingress registers' gate to the first tree buffer early enough put them 29.6 ps before the
       mean at the fast corner, which is some 47 ps at the slow corner, the limit of sign-off's port skew.
     - minor
     - The move is bounded at 25 ps at the fast corner; a gate that no buffer up the tree fits stays.
     - * sign-off port skew of ``mau_top-base`` and ``mau_top-strip`` at SS, TT and FF
       * ``Early capture`` lines of the clock tree step's log
   * - R38
     - Two lane outputs of the stage had their output buffers 150 um from their pins. Against the 4 fF of the
       stage's constraints their slew passed, but at the top, driving the next stage's input pin of up to
       13.3 fF, it reached 332 ps against the 318 ps limit at 12 pins.
     - serious
     - The stage's lane outputs carry a load of 16 fF and a slew limit of 150 ps in its constraints, so the
       stage's repair and its own sign-off see the load that the top gives them.
     - sign-off electrical checks of ``mau_stage``, ``mau_top-base`` and ``mau_top-strip``, run 016
   * - R39
     - The strip revision's clock tree spreads 47.2 ps at the slow corner with the registers moved on purpose
       left out, over the project's 45 ps (release 1.0.1: 39.9 ps). Its latest register stood alone on a deep
       leaf, and the step for lone registers put a delay buffer in front of it, 29 ps after the mean.
     - minor
     - A lone register gets its delay buffer only where that brings it nearer its clock's mean at the fast
       corner. The strip revision's tree is 28.0 ps wide at the slow corner, the base revision's 42.3 ps.
     - ``make top-clock`` on both revisions, runs 019 and 020
   * - R40
     - The ingress registers' gate moved up the tree by a predicted shift found no buffer that fitted in the
       strip revision (release 1.1) and, with new stage views, in the base revision too, where 512 ingress
       bits then took some 750 more hold buffers. Moved by timed steps without further bounds, the gate
       climbed to a net that feeds most of the tree, which widened the tree to 76 ps.
     - minor
     - The gate moves one buffer at a time, timed, while its registers come earlier, stay within 25 ps of the
       mean at the fast corner and 36 ps at the slow one, and the mean of all registers moves by less than 4 ps.
     - * ``Early capture`` lines of the clock tree step's log
       * ``make top-clock`` and sign-off port skew on both revisions, runs 019 and 020
   * - R41
     - The stage's state unit reads its register file, adds and writes back in one cycle. The bank's gate took
       its clock two tree buffers below the capture register's gate, so the read launched 31.7 ps after the
       capture at the slow corner, and the stage's setup slack fell to +16.2 ps against release 1.0's +28.4 ps.
     - minor
     - The register files' gates take their clock one buffer up, within 24 ps before the flops' mean, and the
       stage's setup is repaired to an 8 ps margin, which the bank move alone did not turn into slack.
     - sign-off setup of ``mau_stage`` at SS, runs 019 and 020
   * - R42
     - With spare flops as sinks of the top's tree, two leaves of three and five registers in the north band
       over the third stage, spare flops among them, came 31.7 ps before the mean at the slow corner, and the
       base revision's tree spread 45.3 ps against the project's 45 ps.
     - minor
     - The step behind the top's tree that delayed a lone register takes every leaf of at most six registers,
       and keeps a buffer where it brings the leaf nearer the mean at the fast corner.
     - project clock check (``make top-clock``), run 023
   * - R43
     - Spare flops taken off the clock before the tree and joined to the nearest free-running leaf behind it
       ran clock wires up to 116.5 um, since the top has few such leaves and none in the north band, and
       broke sign-off's clock slew limit at eight of them (69.4 ps against 60 ps at TT).
     - minor
     - Spare flops stay sinks of the tree, which buffers them as any other flop (R42 for its spread).
     - sign-off ``clocks``, run 023
   * - R44
     - The plan's spare cells assume that release 1.2 is the base for tapeout and that a late fix costs metal
       masks only, while release 1.3 changes the clock cells' threshold, every tree and the clock port, so
       its base layers, pin file and timing views all differ from release 1.2's.
     - minor
     - Release 1.3 is a new base-layer release that replaces release 1.2 as the base for tapeout; the chip
       takes its new pin file and views (specification, sections Clock plan and Spare cells).
     - hand-off of both revisions in the release run, run 029
   * - R45
     - The least insertion counted gated registers only. Free-running registers, the spare flops among them,
       that stand next to the clock port are reached in three levels, about 156 ps before a 225 ps mean at SS,
       and the stage has such clusters too.
     - minor
     - The builder balances every sink, free-running ones included, and the step behind the top's tree
       delays a small leaf only where that brings it nearer the mean at both corners; the clock check holds
       every register, spares included, to 45 ps at each corner at both levels.
     - project clock check (``make top-clock``, ``make layout-stage-clock``), runs 028 and 029
   * - R46
     - The plan blamed release 1.2's depth partly on a root in the middle of the sinks, far from the port, but
       did not say where release 1.3's root stands; in the middle of the sinks it would again lie some 100 to
       160 um from the new port.
     - minor
     - The builder's root buffer stands beside the port (its input arrives 4 to 6 ps after the port in the
       trial layouts), and the plan says so.
     - ``scripts/clock_levels.tcl`` on the routed top, run 028
   * - R47
     - The spans of the least insertion did not match the plan's geometry: the port was placed two ways, the
       stage pins lie 214 to 217 um from it rather than 180, and the top's farthest registers 575 um rather
       than 370, which needs four hops rather than three.
     - minor
     - The port is fixed at x = 368.9 um and the least insertion is worked with Manhattan distances and the
       four levels behind the largest gates that the layouts showed: about 250 ps at SS at the top and 148 ps
       in a stage.
     - specification, section Clock plan; run 028 compares the layouts with it
   * - R48
     - The FF scaling of 0.65 did not match the plan's own table (0.54 to 0.64), and the stage pins can be
       balanced against the top at one corner only, since the stage's tree and the top's scale differently.
     - minor
     - FF figures use the ratios measured on release 1.3's trial layouts (0.64 in a stage, 0.70 at the top);
       the builder balances at SS, and the step behind the top's tree delays a stage's pin only where that
       helps at both corners.
     - project clock check at SS and FF, runs 028 and 029
   * - R49
     - The port budget table gives the time left inside before the 5% derates, which take about 11 to 17 ps
       of each port's budget at SS on the new tree.
     - minor
     - The specification says that the figures come before the derates and gives their size; sign-off's
       ``ports`` and slack items apply them.
     - sign-off ``ports`` and ``slack``, run 029
   * - R50
     - The ring clock's tree was said to stay in the north band over the two western stages, which does not
       hold in the strip revision, where the ring node stands in the north 40 um of the west region.
     - minor
     - The text gives both revisions.
     - project clock check of the strip revision, run 029
   * - R51
     - The plan gave no shift timing for the chain hops from a stage's last flop to the top's first, so an
       early leaf at the top could miss hold on those hops unchecked.
     - minor
     - Both levels carry a ``shift`` mode in their constraints; sign-off times every chain link in it at each
       level and flat timing times the hops across the hierarchy, and the specification says so.
     - sign-off ``slack`` in ``shift`` and ``make check-flat-timing``, run 029
