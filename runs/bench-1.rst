bench-1: testbench, coverage and mutants on the RTL
===================================================

``signoff run signoff/blff.toml --only lock,design,bench`` and ``--only mutants,coverage`` at commit aad7ecc.

::

   PASS  bench        12 of 12 items passed, 26 s
   figures: bench_cavity_ksps=537.2 rtl_simulation_s=6.458
   PASS  coverage     lines 100 %, branches 98.985 % (195 of 197)
   PASS  mutants      all: 86.667 %, 26 of 30 caught
                      control: 80 %, 16 of 20 caught

All eight runs pass, in 6.5 s of simulation together. The workload run measures 537.2 corrections per cavity per millisecond at ``cor_out_valid`` (goal 537). The two branches not covered are the ``test_mode`` bypasses of the reset synchronizers, which functional runs never take.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reading
   * - 9
     - ``u_lookahead.enable`` stuck at 1
     - extra reads of the lookahead whose data nothing samples
   * - 17
     - lookahead ``A_REN`` stuck at 1 during writes
     - the read data of a write cycle, which nothing samples
   * - 27
     - lane 4 ``product_q`` never reset
     - a reset value that the first product overwrites before use
   * - 96
     - lookahead read strobe stuck at 1
     - extra reads, as mutant 9
   * - 28
     - lane 3 ``shift_pass[1]`` inverted
     - a test gap: a shift of cavity 3 that changes the result
   * - 92
     - lane 2 loads its pass shift in every cycle but the pass start
     - a test gap: a SHIFT word for cavity 2 in mid-pass
   * - 93
     - lane 4 ``result_valid`` never reset
     - a test gap: a core reset in the cycle of a correction
   * - 108
     - lane 1 takes every cavity's PRELOAD and READ_TAP
     - a test gap: a PRELOAD of one cavity with the others read back

Mutants 9, 17, 27 and 96 change only SRAM pins in cycles whose data is never used, or a reset value that is overwritten before it is read. We have found no port-visible effect for them. The other four are test gaps, and the bench gets directed runs for them.

Gate-level simulation of the synthesized netlist (the whole run, 00:50): every bench run passes from three random starts and from all ones.
