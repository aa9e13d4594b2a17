bench-2: the mutant survivors of bench-1
========================================

The reset runs gained a sweep of eleven minimum-length core resets that enter reset at every edge from the last kernel read of a pass (S(p) + 255) to three cycles after its ``cor_out_valid`` (S(p) + 265). A correction due at or after the reset must never leave, and ``cor_out_data`` must read zero. All twelve runs pass, in 12.9 s of simulation.

::

   PASS  mutants      all: 90 %, 27 of 30 caught
                      control: 80 %, 16 of 20 caught

Each bench-1 survivor was run in lockstep against the RTL (same random inputs, every output compared every cycle, three seeds of 3 ms each, resets of both kinds aimed at the pass boundary), and the mutated netlist was read for its exact logic.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Finding
   * - 28
     - Synthesis inverts the bit on its feedback path as well as on its readers, so the bit toggles every cycle and is sampled an even number of edges after it is loaded. The inversion cancels. The sign-off proof found it equivalent in this run, and it was redrawn.
   * - 92
     - The rounding stage samples the pass shift once, at S(p) + 3, so the mutant differs only when a SHIFT word for cavity 2 is executed within three edges after a pass start. The specification lets such a word take effect at either pass start, so both results are legal and no test from the specification can tell them apart. It stays a survivor.
   * - 93
     - ``result_valid`` can be high only at the edge where the core enters reset, and the transport and output registers are already in reset then, so nothing reaches a port. It stays a survivor.
   * - 108
     - Only the port B enable is stuck, so port B repeats its last access with the same address and data, which leaves the kernel unchanged. It stays a survivor.
   * - 9, 96
     - The lookahead repeats its last access with the same data. No port shows it.
   * - 17
     - The lookahead's read data differs only during writes, and the pass-start read is captured before its clearing write. No port shows it.
   * - 27
     - The product register is loaded the cycle before every use, so its reset value never matters.

We also checked that the faults these mutants stand for are caught, on scratch copies of the RTL: lane 3's shift bit truly inverted (9 of 12 runs fail), lane 2 rounding with the current shift so that a mid-pass SHIFT changes the pass under way (4 of 12), lane 1's port B taking every cavity's requests (12 of 12), and lane 4's ``result_valid`` holding through a core reset (both ``reset_core`` runs fail with the new sweep, none before).
