bench-3: the mutant survivors of the 2.0 RTL
============================================

The 2.0 RTL adds fourteen clock gates (run power-2), and sign-off's mutants check draws a new set of 30 mutants over all modules from it. The locked bench catches 25 of them, one short of the bar of 26 (85%), and 17 of the 20 drawn in control logic, which meets its bar of 14. The run is reproducible: the same draw and verdicts came out of a run on a busy machine and of one on an idle machine (``signoff run signoff/blff.toml --only mutants``, eight jobs, 140 s)::

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   note: survivor 9 (all): rtl/blff_lookahead.sv:37: u_lookahead.enable stuck at 1
   note: survivor 10 (all): rtl/blff_clock_gate.sv:9: ... test_mode stuck at 0 at pin SCE of g_lane[5].u_lane.u_readback_gate.u_cell
   note: survivor 17 (all): rtl/blff_sram_sp.sv:16: u_lookahead.write stuck at 0 in '~write', in the logic of u_lookahead.u_ram.read_data
   note: survivor 28 (all): rtl/blff_lane.sv:292: g_lane[4].u_lane.product_q is never reset
   note: survivor 29 (all): rtl/blff_lane.sv:88: g_lane[3].u_lane.shift_pass[1] inverted (Yosys's $aldff, pin Q, bit 1 of 5)

The check replaces a mutant that a proof shows changes no output, but on this design each proof ran out of its time. We worked each survivor through the mutated netlist that the check writes (``mutants/mutated.v`` in its output folder), and four of them are the same mutants, or the same kind, that run bench-2 analysed on 1.0.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Finding
   * - 9
     - The lookahead's enable is stuck on, so its port repeats the last access with the same address, data and direction. A repeated write stores the same word, and a repeated read feeds a register that loads only at ``read_done``. No port shows it (bench-2, mutants 9 and 96).
   * - 10
     - ``test_mode`` stuck at 0 on the SCE pin of lane 5's readback gate differs only while ``test_mode`` is high. The interface holds ``test_mode`` low in functional operation, so no functional test can show it. Scan is checked on the netlists by ``make check-scan`` and ``make check-scan-final``.
   * - 17
     - The lookahead's read data changes during writes as well. The pass-start read is captured at ``read_done``, before its clearing write reaches the macro, so no port shows it (bench-2, mutant 17).
   * - 28
     - Lane 4's product register is loaded the cycle before every use, so its reset value never matters (bench-2, mutant 27).
   * - 29
     - In the mutated netlist the inverted bit sits on the register's hold path as well as on its reader (``_1246_`` and ``_1245_``), so bit 1 of ``shift_pass`` toggles at every edge after the pass start loads it. The rounding stage samples it at S(p) + 3, after three toggles, through the same inversion, so it reads the loaded value. No output changes (bench-2, mutant 28, which a proof settled in that run). A wrong shift for lane 3, planted in a copy of the RTL as bit 1 inverted in the value that the rounding stage takes, fails the ``arith`` run.

None of the five can be caught by a test, so no test was added. The bench is locked for this release and stays as it is. The item stands in ``signoff/pending`` with its figure, and the release run, where pending items are not allowed, fails on it as well as on the power goal.

The three control-logic survivors (92, 93 and 96) are those of bench-2: a SHIFT word within three edges of a pass start, which the specification lets take effect at either pass start, ``result_valid`` without reset, which is high only at the edge where the core enters reset, and the lookahead's repeated access.
