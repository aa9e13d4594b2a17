regress-2: the seed regression on the 2.0 RTL
=============================================

The 2.0 RTL adds fourteen clock gates and takes the reset off ``tl_out_data`` (run power-2). ``make regress`` ran every test of the bench on 25 seeds each (seeds 101 up, leaving out the listed runs of ``design.json``) in the team's simulator at commit 3893a8e, four jobs of two threads, and every run passed::

   Seed regression, 225 runs in 108 s

   test               main
   arith             25/25
   fitter            25/25
   lead              25/25
   link              25/25
   reset_core        25/25
   reset_link        25/25
   reset_sweep       25/25
   workload          25/25
   saturation        25/25

   regress: 225 passed, 0 failed

The sources hold one revision now, so the table has one column where regress-1 had two. The listed runs themselves passed in sign-off's bench and gate-level checks of run signoff-7, in the Verilator build that sign-off makes.
