early-1: constraints on the placed design
=========================================

``signoff run signoff/blff.toml --early build/flow/placed.def`` holds both modes' constraints to the limits with ideal clocks.

The first try failed ``constrained``: the paths from ``scan_in[0]`` to the first flop of chain 0 had no bound from ``clk_core`` to ``clk_tl``. Chain 0 holds the ``clk_tl`` flops, but the port had its input delay on ``clk_core``. ``scan_in[0]`` now takes ``clk_tl`` and ``scan_in[7:1]`` take ``clk_core``.

After the fix, in both ``func`` and ``shift``::

   PASS  lock         2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_tl_n
   PASS  sdc          21 of 21 items passed
   figures: timed_endpoints=33527 exceptions=12 excepted_endpoints=18442 max_delays_ns=63.273
