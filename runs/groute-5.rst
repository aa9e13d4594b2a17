groute-5: the layout debts of 1.1 in the 2.0 layout
===================================================

Release 1.1 left 18 tracks of global-route overflow, pass-through repeaters where repair had put them, an input at 199.1 of its antenna limit of 200, and a reset tree built by repair. Release 2.0 is a new layout, so each of these was taken up in the flow. Every layout below was built from its commit at eight threads, and the figures are the flow's own (setup at the slow corner, hold at the fast corner, both with the flow's extraction).

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Overflow
     - ``func`` setup / hold (ns)
     - ``shift`` hold (ns)
     - Cells (um2)
   * - f39e1ee
     - 1.1's function on 1.1's flow, laid out afresh
     - 21 tracks, 20 edges
     - +0.760 / +0.086
     - +0.072
     - 39,603 (626,832)
   * - e1ce9a7
     - rail stacks in a checkerboard, upper channel mouths at 40% density, designed core reset tree
     - 7 tracks, 6 edges
     - +0.486 / +0.083
     - +0.078
     - 39,559 (631,232)
   * - 2b440bb
     - pass-through repeaters at scripted sites
     - 3 tracks, 3 edges
     - +0.504 / +0.070
     - +0.042
     - 39,113 (626,638)
   * - 57a3a5b
     - antenna repair to 10% below the rules after detailed routing
     - 3 tracks, 3 edges
     - +0.504 / +0.070
     - +0.042
     - 39,113 (626,638)
   * - 911633f
     - one rail stack in four in the band of the correction pins east of the spine
     - 4 tracks, 4 edges
     - +0.522 / +0.086
     - +0.074
     - 39,242 (627,115)
   * - 40b1682
     - the power changes of runs power-2 and power-4
     - 3 tracks, 3 edges
     - +0.545 / +0.077
     - +0.069
     - 38,930 (620,409)

Overflow
--------

In 1.1 most of the overflow sat in gcell columns under the TopMetal1 straps, where each rail-to-strap stack closes about five horizontal tracks, and at the corners of the lane channels. The checkerboard of stacks and the density limit in the channel mouths took the fresh layout from 21 tracks to 7, and the repeaters, which took the pass-through's buffering out of repair, to 3. Keeping one stack in four where the correction bus of cavities 0 to 2 crosses lane 5's strip cleared that strip, but others appeared elsewhere.

The 2.0 layout (40b1682) ends global route with 3 tracks over on 3 gcell edges, each one track over its adjusted capacity and each with free tracks. All three lie at the inner top corner of lane 4's kernel (x 1,425.6 to 1,440.0 um, y 590.4 to 612.0 um, ``congestion_post_recover_power.rpt``), and lane 1's mirrored corner had one more before the last repair. The kernel's corner cuts into the first of those gcells, and the spine's vertical wires turn there into the lane channel, along the kernel's pin edge. Detailed routing ends with no violation. Four tries did not clear them, and none was kept:

* the middle kernels moved down by a row, so that their pin edges sit 0.5 um above a gcell line: 39 tracks, at the lookahead's and the bottom kernels' corners;
* the east column moved east onto a gcell line, and a band 14.4 um wide beside the kernels' inner edges held to 20% density: 2 to 5 tracks, at the same corner and at the bottom kernel's outer corner;
* the repeaters of the rows within 15 um of a kernel's top or bottom edge moved 20 um into the spine: 1 track at lane 4's corner, but 1.7 mW more power in the window (run power-4).

* a cell keep-out 14.4 um around each middle kernel's inner top corner: placement stops, because lane 1's and lane 4's operand registers and some pass-through repeaters are fixed at their slice sites inside it.

Zero overflow is therefore not met, and the README lists it as open.

Repeaters, antennas and pins
----------------------------

Each pass-through bit has two ``sg13g2_inv_2`` repeaters in its own row at the spine's edges (``flow/passthru_repeaters.tcl``), fixed and kept from repair. The slice check holds all 514 repeaters and 514 flops to their sites, with the lane registers: 2,228 cells at 0.00 um on the final database. When they were placed (commit 2b440bb) the bits kept 3.4 ns of setup slack between their stages.

After detailed routing every net is repaired to 10% below the antenna rules and routed again, twice. ``make check-input-antenna`` holds every input of the abstract to 10% below its limit: the worst is ``scan_in[4]`` at 179.8 of 200 (89.9%) on the 40b1682 layout, against ``res_in_data[131]`` at 199.1 in 1.1. On the 1.0 abstract the same check finds 15 inputs above 90%.

``make check-pins-kept`` compares the abstract's size and all 995 signal pin shapes with those of 1.1's abstract (``tests/cases/pins_1v1.tsv``) and finds them equal. Its fault target moves one pin by a track and sees it fail.

Repair at global route still judges both corners with the platform's nominal wire values, for the reason given in run route-2, and the plan says so (Revision 2.0, Global routing).
