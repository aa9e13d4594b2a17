reset-3: the core reset's paths on the 2.0 layout
=================================================

Runs reset-1 and reset-2 timed the core reset's clears on the 1.0 and 1.1 layouts. There the reset tree had been strung along the die by repair, lane 4's ``B_WEN`` met its macro window only through the ``B_MEN`` condition, and 99 endpoints of 1.1 fell in no class of the specification. Release 2.0 builds the tree by script and keeps it out of repair (``flow/fanout_trees.tcl``, ``doc/plan.rst``, Revision 2.0), takes the reset off ``tl_out_data``, and judges every macro pin without the enable condition. This run checks the layout of commit 40b1682 (run power-4), with the hand-off copy of sign-off's parasitics.

The tree
--------

The flow's log gives the tree as built::

   Fanout: _00946_ gets 722 buffers in 4 levels

It starts at the test mux behind ``u_core_reset.stage3`` and reaches 3,993 clears: ``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_8`` above them and ``sg13g2_buf_16`` at the two upper levels. The registers that drive a macro pin hang from leaves of their own.

Macro pins
----------

``make check-reset-paths`` times every path from the reset through a register's clear to a macro pin, in both modes at the slow and fast corners, against the macro's own setup and hold windows, with no enable condition taken, and requires all 15 memory enables to come out low in reset.

.. list-table::
   :header-rows: 1

   * - Session
     - Endpoints
     - Worst setup (ns)
     - Worst hold (ns)
     - Misses
   * - ``func`` slow
     - 567
     - +2.306 at lane 1 ``B_MEN``
     - +1.730 at lane 2 ``B_BM[31]``
     - 0
   * - ``func`` fast
     - 567
     - +4.923 at lane 1 ``B_MEN``
     - +0.695 at lane 2 ``B_BM[31]``
     - 0
   * - ``shift`` slow
     - 567
     - +25.411 (against the bound)
     - none
     - 0
   * - ``shift`` fast
     - 567
     - +29.171 (against the bound)
     - none
     - 0

In 1.1 the worst pin, lane 4's ``B_WEN``, missed its window by 0.215 ns at the slow corner. In 2.0 every pin meets its window with 2.3 ns to spare. In ``shift`` the clears come from the reset pin, whose hold the constraints leave out and whose setup they bound to one period, so only that bound is judged there (review finding P5). The tester holds both resets inactive in shift mode (``doc/integration.rst``). ``make check-reset-paths-fault`` slows the reset's first net by 3 ns and sees 52 misses at ``func`` slow.

Other endpoints
---------------

``make reset-classes`` times the same clears on to every register and output at ``func`` slow and puts each endpoint that misses setup at edge F + 3 in a class. The classes of run reset-2 stand, and three rules are new:

* The output word ``tl_out_data`` has no reset now, and neither its registers nor the clock gate that loads them are judged: the word is defined only while ``tl_out_valid`` is high (``doc/interface.rst``, Timing link), and that valid is low in either reset.
* A register that drives ``tl_out_valid`` or ``tl_in_ready`` may capture the flush's first event, as long as its own clear lands within one ``clk_tl`` cycle of the pin, which is the fall that the specification allows (Core reset).
* A clock gate with no reset is harmless when every register behind it is held cleared by the same reset at that edge, and the first stage of a synchronizer takes an asynchronous input by design.

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
     - 1.1 (reset-2)
     - 2.0
   * - same reset
     - the register's own clear lands before edge F + 3, or before the first event at its D pin where the reset enters asynchronously
     - 965
     - 460
   * - sibling reset
     - the link's synchronizer of ``rst_core_n`` enters within one edge of the core's, and the register's own clear lands before its next edge
     - 4
     - 0
   * - free without reset
     - the FIFO storage, and now ``tl_out_data`` and its clock gate, which no port shows in reset
     - 0
     - 41
   * - synchronizer
     - first stage of a synchronizer
     - 0
     - 1
   * - valid low
     - an output whose valid is low from F + 2 in time
     - 45
     - 0
   * - link handshake
     - ``tl_out_valid``, ``tl_in_ready`` and their registers fall within one ``clk_tl`` cycle of the pin
     - 2
     - 3
   * - macro enable
     - a macro pin whose window applies only while its enable is high
     - 1
     - 0
   * - others
     - none: each needs a fix
     - 99
     - 0
   * - all
     -
     - 1,116
     - 505

The 99 others of 1.1 were the late ``pt_out_valid`` with 66 ``pt_out_data`` bits qualified by it, and the 32 bits of ``tl_out_data``. The designed tree brings ``pt_out_valid`` in time, so its data bits no longer miss at all, and ``tl_out_data`` has lost its reset. No endpoint is left in ``others``, and ``tests/cases/reset_others.tsv`` is empty. ``make reset-classes-fault`` slows the reset's first net by 6 ns, so that the registers' own clears land after edge F + 3, and sees 12,185 endpoints fall in ``others``.

Not checked
-----------

The classes are judged at ``func`` slow only, as in reset-2. The new rules were added while this layout was at hand. The free-register rule rests on the port tables of the interface, and the handshake rule on the one-cycle fall that the specification states.
