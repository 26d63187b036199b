Stage testbench
===============

The stage goes to the chip as a block of its own, but until this record its sign-off ran the top's testbench
with the stage as ``dut.u_stage0``. Two stage mutants survived there (record 006), each argued from what the
top drives: the same token on both lanes, and ``ing_ready`` held low during the sweep. We wrote a testbench at
the stage's own pins, ``tb/mau_stage_tb.sv``, from the specification's section Stage, step by step, its
sections on tokens, the sweep and freeze, and the interface specification's sections Ports of mau_stage,
Token slots, Registers and Tables. It is now the stage's sign-off bench in ``designs/mau_stage.json``, and CI
runs it (``make ci-function-stage``). ``make sim-stage`` runs its twelve entries in the simulator.

Bench
-----

The bench drives slots at the falling edge and checks the stage's outputs at every falling edge after the first
reset has acted. ``out_valid``, ``out_token`` and ``release_out`` are compared in every cycle, and ``out_data0``
and ``out_data1`` for every vector lane and every token, passing tokens with their decremented hop or done bit
included. Expected slots come from the reference model: ``run_stage`` for vectors, and its command history
(``begin_command``, ``complete_command``, ``core_reset``) for tables, registers and state. Every output must hold
while ``freeze`` is high, with other values shown on the inputs meanwhile. After each core reset no slot enters for
262 unfrozen cycles, which covers the 256-cycle sweep and the margin that the top leaves. In the tables, freeze and
core reset runs every table, register and state entry is then read back, and the model expects zero. Tokens keep
the interface's rule: both lanes, with lane 1 a copy of lane 0's payload. A configuration write has eight slots
without a vector ahead of it, since the interface leaves open which value a vector issued up to eight slots earlier
sees.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Stimulus
   * - ``test=workload``
     - Both lanes with different vectors in every cycle of a 1,100-cycle window (85% hits, actions and state
       updates), no token or freeze in it; then every state entry read back. Prints the window for power.
   * - ``test=traffic`` (seeds 1 to 3)
     - Vectors on one or both lanes, idle slots and tokens of all eight kinds mixed, 8% of cycles frozen, a
       new key select in each of three phases.
   * - ``test=tables`` (seeds 1, 2)
     - Each table and register written and read back at once with lookups around it, passing tokens of every
       kind with hops 0 to 15, the key select rotated through all 32 byte offsets with hits on both lanes.
   * - ``test=state`` (seeds 1, 2)
     - Four hot state indices in both lanes with count, add and meter updates back to back, state writes with
       different lane halves and state reads between them.
   * - ``test=freeze`` (seeds 1, 2)
     - Freeze in long and short runs (35% and 80% of cycles), also during the sweep, and a three-cycle core
       reset with slots in flight.
   * - ``test=core_reset`` (seeds 1, 2)
     - Core resets of one cycle and longer with tokens and vectors in flight in both lanes.

All twelve runs take 0.97 s together in Verilator (sign-off's ``rtl_simulation_s``).

Earlier runs
------------

The bench's first runs of sign-off's function checks (``--only lock,design,bench,coverage,mutants``, each into
the same folder, so that only the last report is kept) left two survivors of the all draw besides 105 (control draw):
mutant 5, ``u_lane0.u_key_crossbar.vector[189]`` stuck at 1, and mutant 28, ``u_lane1.u_key_crossbar.vector[29]``
stuck at 0. Both needed a key select that takes those vector bytes with a hit behind it. ``test=tables`` now
rotates the key select through all 32 byte offsets with hits on both lanes at each, and the next run caught
both. Those runs' other figures were not kept.

Mutants built by hand
---------------------

Each mutant was applied by hand to a copy of the RTL outside the repository, and all twelve runs were
rerun on it:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Result
   * - 107
     - ``u_lane1``'s token register loses its reset
     - Caught. ``test=core_reset`` fails at its first reset in traffic (one cycle, six token lanes and twelve
       vectors in flight): ``ERROR cycle 1101: out_valid 00 out_token 10 release_out 00, expected 00 00 00``.
       ``test=freeze`` fails the same way after its three-cycle reset, and five runs with other seeds fail at
       cycle 10, from token bits that the power-up reset leaves in lane 1.
   * - 105
     - ``u_lane0.step7_execute`` stuck at 1 in ``token[7] && step7_execute``
     - Not caught by any run.

Mutant 105 makes lane 0 read its state bank for a state-read token that this stage does not execute (a
nonzero hop, or hop 0 with done set). In step 8 that read data is used only by a slot that made its own read
in step 7: a vector with a state update, a state-read token that lane 0 executes, or lane 1's executed state
read, which takes lane 0's entry for ``[63:0]``. Under the token rule lane 0 carries the same token as lane 1,
so when lane 1 executes a state read, lane 0 executes it too and reads in both designs. The mutant shows only
in a token slot whose lane 0 holds a state read that the stage passes and whose lane 1 holds one that it
executes, in ``out_data1[63:0]`` nine unfrozen cycles later: the design gives lane 0's last read data, the
mutant lane 0's entry at lane 0's own address. The interface excludes different payloads in one token slot
and gives no result for them, so the bench drives none and 105 stays a survivor at the stage too.

Sign-off
--------

The stage's whole sign-off run with this bench (``signoff run signoff/mau_stage.toml --record``, commit
80d3f53, on the layout of the release 1.0 scripts) gave SIGNOFF PASS, 28 passed:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 105 (control): rtl/mau_lane.sv:325: u_lane0.step7_execute stuck at 1 in
           'token[7] && step7_execute', in the logic of u_lane0.state_read
   PASS  gatesim      24 of 24 items passed
   PASS  power        3 of 3 items passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Top's testbench (record 012)
     - Stage testbench
   * - Line and branch coverage of the stage's RTL
     - 100% / 100%
     - 100% / 100% (169 and 51 points)
   * - Mutants, all draw
     - 30 of 30
     - 30 of 30 (2 more proved equivalent)
   * - Mutants, control draw
     - 18 of 20 (105, 107 survive)
     - 19 of 20 (105 survives; 107 caught by ``test=state``)
   * - Netlist simulation, synthesized and routed
     - pass
     - pass, every run from three random starts and all ones
   * - Power, workload window
     - 75.8 mW (top's workload, 1,132 ns)
     - 75.4 mW (stage's workload, 408 to 1,446 ns)

The stage's power now comes from its own workload, which keeps both lanes busy as the top's steady state
does, so the top's power moves with it by four times 0.4 mW. The top's record rows were left as they stand,
within 2% of that.

Weaknesses
----------

- While the bench was written, configuration writes that its driver delayed behind vectors were lost in some
  simulator builds and not in others. No check was wrong, since a lost write reached neither the stage nor the
  model, but stimulus was lost. The driver now queues the idle slots with the write, and reports an error if
  a configuration write ever enters closer than eight slots behind a vector. The cause in the old driver was
  not found.
- ``out_data`` of an empty lane is checked only for holding under freeze, since the specification gives no
  value for it. ``scan_out`` is not checked.
- Freeze is applied only after a reset has acted, never in its first cycle.
- The bench was not run in the four-state simulator.
