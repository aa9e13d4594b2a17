handoff-2: the hand-off models against flat timing in a test top
=================================================================

The hand-off views now hold a timing model of each mode, functional and shift, at every corner. We checked them in a small top (``tests/cases/handoff_top``) that puts a register stage of kit flops (``sg13g2_dfrbpq_1``) on every data and scan port of ``blff``, 990 registers in all, and drives each block input through an ``sg13g2_buf_4``, the driver that the interface assumes. Both clocks come straight from the top's ports. The top was timed twice in each mode at the slow and fast corners, one session each:

* A: the block as its model (``blff_CORNER.lib`` or ``blff_shift_CORNER.lib``);
* B: flat, with the block's final netlist, the kit's Liberty and the block's SPEF read with ``read_spef -path u_blff``.

Both runs read the same top constraints of the mode: the block's clock periods and uncertainties, its 5% derates on cells and wires, propagated clocks, ``test_mode`` by case analysis, and in functional mode ``scan_en`` held low and a false path from the ``scan_in`` registers, as in the block's own constraints. In shift mode both clocks run at 40 ns as one synchronous pair. For each port bit we compare the worst setup and hold slack at the stage register that faces it (Q of a launching register, D of a capturing one).

``make check-handoff-models`` runs the eight sessions after ``make handoff`` and fails when a port differs by more than 25 ps, when a port is missing from a view or timed in one view only, or when a file cannot be read. It takes about 10 seconds.

Findings
--------

* **Models without derates.** The models of handoff-1 were written without the block's derates, on the idea that the chip applies its own. The model writer, however, folds the paths inside the block into the setup and hold checks of the inputs, and the chip's ``-cell_delay`` derates never reach a check. The input checks therefore read up to 155 ps (setup) and 129 ps (hold) optimistic at the slow corner. The clock-to-output arcs and clock tree delays stay plain whether the derates are given or not, and take the chip's derates as they should. The models are now written with the derates in place (commit 69f5210).
* **Port nets cut off in flat timing.** With no parasitics on the top's nets, the timer finds each block port net's resistors cut off from the driver outside the block, drops their delay and keeps only the capacitance. ``cor_out_data[89]``, whose output buffer drives 0.24 pF of wire to the east edge, read 191 ps better flat than in the model, and the missing wire into ``clk_core`` made every port about 20 ps off. Each flat session now writes a SPEF for the top's nets that reach the block, with a resistor of 1 mohm and no capacitance from each driver to every pin, block pins included, so both views see a top wire of zero length. A chip must cover these nets in its own SPEF in the same way.
* **scan_in[0].** Its pin sits on the south edge at (1471.68, 0.36) and its first cell, ``input2713``, at (957.12, 672.84), so the port net carries 0.16 pF over about 1.2 mm. The model gives that as one lumped pin capacitance, and the driver is timed into all of it. Flat, the wire's resistance shields part of it:

  .. code-block:: text

     model:  0.1604  0.2682  0.3289  0.5843 ^ u_drive_scan_in[0]/X (sg13g2_buf_4)
     flat:   0.1593  0.2641  0.2938  0.5492 ^ u_drive_scan_in[0]/X (sg13g2_buf_4)

  The model reads setup 36 ps pessimistic and hold 34 ps optimistic at the slow corner (24 and 21 ps at the fast one). The first runs drove the inputs straight from the stage flops, and the difference was 33 ps then, so the driver is not the cause. The port is timed only in shift mode. The other scan inputs, whose port nets carry 0.05 to 0.1 pF, differ by up to 18 ps (``scan_in[2]``), and the scan outputs by 3 ps. The integration notes now have the chip time the scan ports flat in shift mode, and run B shows that session. The comparison prints the scan ports of shift mode without judging them.
* **Antenna diodes.** The hand-off netlist has no ``sg13g2_antennanp`` cells, while the DEF and the SPEF hold five, on ``res_in_valid``, ``scan_in[0]``, ``scan_in[4]``, ``scan_in[7]`` and ``tl_in_data[4]``. Flat timing warns about their missing nodes. A copy of the netlist with the five diodes added moved those ports by 2 ps at most, so we left the netlist as it is and noted it for the chip.

Figures
-------

All runs are on the signed-off layout of groute-3 and signoff-2, for which ``make handoff`` printed the same worst slack in every mode and corner as in handoff-1. ``make handoff``, ``make check-handoff-models`` and ``make check-handoff-models-fault`` ran at commit 184eecb, and the two checks again at 842b77b with the same figures. The model writer served shift mode as it serves the functional one, and its only warning in every session is the one about path exceptions with ``-through`` or ``-to``. The first two rows below come from copies of the scripts changed for that step alone. The table gives the largest difference of any judged port (between the flat view and the model, in ps) for setup and hold.

.. list-table::
   :header-rows: 1

   * - Step
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - models without derates (as in handoff-1)
     - 155 / 129
     - 58 / 56
     - 155 / 129
     - 58 / 56
   * - models with derates, flat without top wires
     - 191 / 171
     - 156 / 147
     - 191 / 171
     - 156 / 147
   * - models with derates, flat with top wires
     - 10 / 9
     - 7 / 6
     - 10 / 9
     - 7 / 6
   * - ``scan_in[0]``, not judged
     - not timed
     - not timed
     - 36 / 34
     - 24 / 21

The remaining differences of up to 10 ps are on ``res_in_valid`` and ``tl_in_valid``, whose port nets are the longest among the judged inputs. The output groups agree within 3 ps. The comparison as ``make check-handoff-models`` prints it (A is the model, B flat, the worst slack of each group in ns, and diff the largest difference in the group):

.. code-block:: text

   mode   corner           group                 ports   setup A  setup B   diff    hold A   hold B   diff
   func   slow_1p08V_125C  probe receiver in       257    +7.265   +7.265 +0.001    -0.963   -0.963 -0.000
   func   slow_1p08V_125C  probe receiver out      257    +4.264   +4.266 +0.003    +2.133   +2.133 +0.000
   func   slow_1p08V_125C  field controller in     193    +6.221   +6.231 +0.010    -0.913   -0.913 -0.009
   func   slow_1p08V_125C  field controller out    198    +2.888   +2.889 +0.003    +2.170   +2.170 +0.001
   func   slow_1p08V_125C  timing link in           34   +14.560  +14.569 +0.009    -0.512   -0.514 -0.009
   func   slow_1p08V_125C  timing link out          34   +12.159  +12.161 +0.003    +1.620   +1.620 +0.001
   func   slow_1p08V_125C  scan in                   9         -        -      -         -        -      -
   func   slow_1p08V_125C  scan out                  8         -        -      -         -        -      -
   func   fast_1p32V_m40C  probe receiver in       257    +7.183   +7.183 +0.000    -0.481   -0.481 -0.000
   func   fast_1p32V_m40C  probe receiver out      257    +5.867   +5.869 +0.002    +0.913   +0.913 +0.000
   func   fast_1p32V_m40C  field controller in     193    +6.872   +6.878 +0.007    -0.469   -0.469 -0.006
   func   fast_1p32V_m40C  field controller out    198    +5.439   +5.440 +0.002    +0.919   +0.919 +0.001
   func   fast_1p32V_m40C  timing link in           34   +15.143  +15.150 +0.006    -0.271   -0.271 -0.006
   func   fast_1p32V_m40C  timing link out          34   +14.180  +14.181 +0.001    +0.650   +0.650 +0.000
   func   fast_1p32V_m40C  scan in                   9         -        -      -         -        -      -
   func   fast_1p32V_m40C  scan out                  8         -        -      -         -        -      -
   shift  slow_1p08V_125C  probe receiver in       257   +39.992  +39.992 +0.001    -0.963   -0.963 -0.000
   shift  slow_1p08V_125C  probe receiver out      257   +36.991  +36.994 +0.003    +2.133   +2.133 +0.000
   shift  slow_1p08V_125C  field controller in     193   +38.949  +38.959 +0.010    -0.913   -0.913 -0.009
   shift  slow_1p08V_125C  field controller out    198   +35.616  +35.616 +0.003    +2.170   +2.170 +0.001
   shift  slow_1p08V_125C  timing link in           34   +38.560  +38.569 +0.009    -0.512   -0.514 -0.009
   shift  slow_1p08V_125C  timing link out          34   +36.359  +36.361 +0.003    +1.620   +1.620 +0.001
   shift  slow_1p08V_125C  scan in                   9   +38.497  +38.499 +0.036    -1.049   -1.061 -0.034   flat at the chip
   shift  slow_1p08V_125C  scan out                  8   +35.456  +35.458 +0.003    +2.672   +2.673 +0.000   flat at the chip
   shift  fast_1p32V_m40C  probe receiver in       257   +39.910  +39.910 +0.000    -0.481   -0.481 -0.000
   shift  fast_1p32V_m40C  probe receiver out      257   +38.594  +38.596 +0.002    +0.913   +0.913 +0.000
   shift  fast_1p32V_m40C  field controller in     193   +39.599  +39.606 +0.007    -0.469   -0.469 -0.006
   shift  fast_1p32V_m40C  field controller out    198   +38.167  +38.167 +0.002    +0.919   +0.919 +0.001
   shift  fast_1p32V_m40C  timing link in           34   +39.144  +39.150 +0.006    -0.271   -0.271 -0.006
   shift  fast_1p32V_m40C  timing link out          34   +38.243  +38.244 +0.002    +0.650   +0.650 +0.000
   shift  fast_1p32V_m40C  scan in                   9   +39.051  +39.052 +0.024    -0.521   -0.529 -0.021   flat at the chip
   shift  fast_1p32V_m40C  scan out                  8   +38.061  +38.062 +0.002    +1.079   +1.079 +0.000   flat at the chip
   HANDOFF MODELS PASS: every port within 0.025 ns, the scan ports in shift mode aside

The negative hold slack of the inputs is the test top's own. Its stage registers are clocked at the port, with no tree, about 1.9 ns ahead of the block's registers at the slow corner. Both views show it alike, and it is no budget for the chip.

The check failed as it should twice. A first run, in which the Makefile named the tables wrongly, stopped on ``couldn't open "build/handoff_top/slack/model_func_slow_1p08V_125C.tsv"``. The fault target moves the setup arc of ``pt_in_data[7]`` in a copy of the slow model by 50 ps, and the comparison then ends with ``over 0.025 ns: pt_in_data[7] setup +0.050`` and ``HANDOFF MODELS FAIL``.

Not compared
------------

* The typical corner, whose models are written but not checked here.
* ``rst_core_n``, ``rst_tl_n`` and ``test_mode``, which have no register stage and come from top ports. ``test_mode`` is held by case analysis in both modes.
* The scan ports in functional mode, which are timed in neither view (``scan_en`` held low, a false path from ``scan_in``, ``scan_out`` held low by ``test_mode``).
* Minimum pulse width, minimum period, slew and capacitance limits of the models, and the clock gating checks inside the block.
* A real chip clock: the top drives both clocks ideally from its ports, so the models' tables are read at a clock slew of 0.
* Top wires of any length, since both views give the top's nets none.
* ``make signoff`` with the two new own checks; only the three targets above were run.
