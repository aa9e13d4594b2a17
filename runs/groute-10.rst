groute-10: three floorplan attempts at the passages of groute-9
===============================================================

Each attempt starts from the kept build of groute-9 (commit 3ea1fbd, seeds 1 to 8: 1, 7, 21, 2, 15, 1, 1, 1 tracks) and was built to global route over the same eight draws, in a scratch checkout at the flow's eight threads. Revision 3.0 of ``doc/plan.rst`` keeps a change only if the flow's draw (seed 1) ends without overflow and no draw exceeds 2 tracks, and otherwise ranks the builds by seed 1, then the worst draw, then the sum.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Seeds 1 to 8
     - Sum
     - Worst
   * - none (groute-9, kept)
     - 1, 7, 21, 2, 15, 1, 1, 1
     - 49
     - 21
   * - A: east edge column widened from 40.2 to 59.4 um, the east kernels 19.2 um west with both edges on gcell lines (x = 1,418.40 and 2,121.23 um), the lookahead centred in the narrower spine
     - 2, 9, 5, 2, 7, 2, 4, 35
     - 66
     - 35
   * - B: the transport registers of cavities 3 and 4 in a region west of the correction registers and under lane 5's halo
     - 269, 154, 67, 466, 91, 147, 285 (seed 8 stopped)
     - 
     - 466
   * - C: the grid's rail stacks in the east edge column under the east kernels thinned as those east of the spine are
     - 3, 12, 1, 2, 5, 1, 4, 3
     - 31
     - 12

What each did
-------------

* A widened the column where the buses come down, but the cut that was short lies under lane 5's kernel, at y = 316.8 um, where the kernel takes no tracks. The column's foot still overflowed in seeds 3 and 8 (25 tracks in seed 8), a passage opened between the kernel's new lower east corner and the correction registers in five draws, and lane 4's channel went to 5 to 9 tracks in seeds 2 and 5. A fresh reviewer had found before the build that the widening adds no capacity at the short cut; the draws agree.
* B kept the transport registers of cavities 3 and 4 away from the upper channel, but the buses of those lanes still came down the edge column and then crossed the correction registers to the region: 67 to 466 tracks, most of it upright in the column and in the block of registers, and a setup miss of -0.870 ns at global route in seed 2. The run was stopped after seven draws.
* C gave back the upright tracks that the stacks took at the column's foot: that passage, 20 tracks summed over groute-9's draws, is down to single tracks in seeds 4 and 5, and the sum over the draws fell from 49 to 31 tracks and the worst draw from 21 to 12. Lane 4's channel is what remains (6 and 5 tracks in seed 2). The flow's own draw ended 3 tracks over, against 1 before.

Result
------

No attempt met the goal of no overflow at the flow's draw and at most 2 tracks at every draw. By the plan's ranking the groute-9 build stays, since its flow's draw is the lowest (1 track, at lane 4's inner top corner); attempt C is better over the draws as a whole and is the first change to take up again. The goal stands open in ``signoff/pending`` with groute-9's figures.

The flow's draw of attempt C was also taken through detailed routing by mistake, since the edit reached a build already running, and ``signoff run signoff/blff_150.toml --only clocks,electrical,slack`` on it passed all three groups (setup +0.584 ns and hold +0.087 ns at 150 MHz; the 488 listed output registers are not held to the mean arrival, and every port has its buffer). That build is not the release.

Not done
--------

The passages of A and C were tabulated with ``scripts/passage_demand.py`` on the scratch checkout's draws, which are not kept; B's were not. IR drop was not judged for C, and no attempt went to detailed routing on purpose.
