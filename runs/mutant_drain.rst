Surviving mutant of the input parser
====================================

The mutants check of the last whole sign-off left one survivor, mutant 21. It holds the term ``command inside {CMD_CLEAR, CMD_STATUS}`` of the parser's ``drain_request`` at 1 (one input of the ``$reduce_or`` that Yosys makes of it, stuck at 1). ``drain_request`` then equals ``command_beat``, so every configuration beat that the page manager takes sets the drain hold, and not only clears and status requests. A rerun of the check alone gave the same survivor, with the same line in its note:

.. code-block:: text

   survivor 21 (all): rtl/kvc_input_parser.sv:103: 'command inside {CMD_CLEAR, CMD_STATUS}' stuck at 1
   in 'command inside {CMD_CLEAR, CMD_STATUS}', in the logic of u_input_parser.drain_request
   (Yosys's $reduce_or, pin A, bit 1 of 2)

Why it is visible
-----------------

The mutant was thought invisible because a register write already waits until the page manager and the packer are idle. From the RTL, the extra hold after a register write is short, because both units are still idle in the cycle after the write. A refill is different. It goes to the page manager at once, while the running pass goes on, and with the mutant the hold then lasts until the packer has sent the running token-head's last beat. The hold also blocks admission, so the next beat 0 is taken late and ``in_ready`` stays low for cycles in which the unchanged design raises it. The interface specification (Admission and throughput) gives one token-head every ``4096 / LANES`` cycles for a stream, and its Registers section names only register writes, clears and status requests as waiting for earlier token-heads. A refill between token-heads must therefore cost the stream nothing, and the mutant breaks that at the ports.

The test
--------

The ``pages`` run of the testbench now ends with six token-heads of layer-heads 52 and 53, each followed by a refill of one to three pages, with ``out_ready`` high. It checks that beat 0 of every token-head after the first is taken exactly 256 cycles (``PASS_CYCLES``) after the one before. No other check was changed.

=====================  ======================  =====================  ===============================
design                 ``pages`` run           interval after refill  mutants check
=====================  ======================  =====================  ===============================
RTL, bench before      BENCH PASS              not measured           29 of 30 and 20 of 20 caught
RTL, bench now         BENCH PASS              256 cycles             30 of 30 and 20 of 20 caught
mutant 21, bench now   BENCH FAIL, 5 failures  273 cycles             caught by ``test=pages,seed=6``
=====================  ======================  =====================  ===============================

The bench check with the new run passed all 15 items, with the figures ``bench_cycles_per_token_head=256`` and ``bench_latency_cycles=268``. The mutant's run printed these lines:

.. code-block:: text

   BENCH FAIL at cycle 11115 (10459.215 ns): token-head 1 after a refill admitted 273 cycles after the one before, not 256
   ...
   BENCH FAIL at cycle 11115 (10459.215 ns): token-head 5 after a refill admitted 273 cycles after the one before, not 256
   BENCH FAIL: 5 failures in test pages

The rerun of the mutants check ended with ``100 % (at least 85), 30 of 30 caught`` and ``100 % (at least 70), 20 of 20 caught``.

Bad input
---------

The patch ``tests/cases/drain_any_command.patch`` makes the same change in a copy of the RTL. With the bench built on that copy in Verilator, the ``pages`` run failed with the five lines above, and the other eleven runs passed, which is why the mutant had survived.

Not checked
-----------

The short hold after a register write is known from reading the RTL only, and no run times it. Only 16 lanes were run. The patch is applied by hand and no make target runs it.
