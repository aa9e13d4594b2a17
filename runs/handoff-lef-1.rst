handoff-lef-1: antenna data, pin table and LEF check
====================================================

``make handoff`` now gives every signal pin of the LEF abstract its antenna areas from the final database, writes the pin table ``blff_pins.csv`` beside the views, and ``make check-lef`` holds the abstract to the database. We ran ``make handoff check-lef check-lef-fault check-slices-final`` at commit fc2f32a on two cores, in a build whose layout stages were up to date for that commit, so make reran none of them. The layout is the one of handoff-1, and every constraints session printed the same worst slack as there (func slow +0.495 ns setup, +0.288 ns hold).

We then merged main into the branch (commit b237e7d) and ran the same targets at commit efe9393. Main's changes to the final stage's settings reran detailed routing and the final stage, which gave the same layout: the abstract and the pin table came out byte for byte as at fc2f32a, and every constraints session printed the same slack.

Findings
--------

* The abstract writer of the layout tool already gives each signal pin its gate or diffusion area, with partial metal, side and cut areas and the block's own maximum ratios. All 1,000 gate and diffusion values agreed with the sums that the antenna step takes from the kit's LEFs through the database, within 0.0005 um2. On every pin the writer names the highest layer of the port's net, which is where the last gate joins the pin, not always the first.
* OpenROAD's ``write_abstract_lef`` on the final DEF of the same layout writes no antenna data at all. Its pin and blockage shapes are the same as the writer's, since the LEF check passed on them apart from 995 missing antenna areas.
* The hand-off that this build folder started with had been written from an earlier final database than the one beside it. The antenna step failed on it with 32 faults, for example ``scan_en: the abstract gives gate area 1.0400, the database 3.8688``, and the LEF check reported 110 inputs without a gate area on the pin layer. Both passed on the abstract that ``make handoff`` then wrote.
* The block's own cumulative ratio on four inputs without a diode is close to the limit of 200: ``tl_out_ready`` 195.7, ``scan_in[2]`` 195.0, ``scan_in[3]`` 180.8 and ``tl_in_data[30]`` 160.0. The integration notes ask the chip for a diode on its side of such nets.

Fix
---

``flow/handoff_antenna.tcl`` runs after the writer in ``make handoff``. It fails on any value of the writer that differs from the database, adds the gate area on the pin's own layer where the writer puts it higher, and adds both areas where the writer gives none (commits 114976a and fc2f32a). ``flow/handoff_pins.tcl`` writes the pin table (775ecd9). ``scripts/check_lef.tcl`` compares the abstract with the database, and ``tests/faults/lef_moved_pin.tcl`` moves ``cor_out_data[3]`` one track in a copy for ``make check-lef-fault`` (03135cd). Both targets are among the own checks of ``make signoff``. ``make recheck-lef`` runs the check on the abstract as it stands, for sign-off's faults (b237e7d, efe9393).

Figures
-------

The step's lines in ``make handoff``::

   Antenna: 995 signal pins (498 inputs), 1000 values of the writer agree with the database
   Antenna: added 107 gate areas on the pin layer and 0 diffusion areas
   Pins: 257 on the west edge
   Pins: 648 on the east edge
   Pins: 68 on the north edge
   Pins: 22 on the south edge

The check and its fault::

   LEF: 997 pins with 1083 shapes, the outline and 6 blocked layers agree with the database
   moved cor_out_data[3] by 0.42 um in y
   LEF: cor_out_data[3] has Metal3 (2200.080 162.020 2200.800 162.220) where the database has Metal3 (2200.080 161.600 2200.800 161.800)

Antenna statements in the abstract before and after the step, on the same layout:

.. list-table::
   :header-rows: 1

   * - Abstract
     - ``ANTENNAGATEAREA`` lines
     - ``ANTENNADIFFAREA`` lines
     - LEF check
   * - layout tool's writer alone
     - 498, 391 of them on the pin layer
     - 502
     - fails, 107 inputs without a gate area on the pin layer
   * - layout tool's writer and the step
     - 605
     - 502
     - passes
   * - OpenROAD's writer alone
     - 0
     - 0
     - fails, 995 pins without antenna data
   * - OpenROAD's writer and the step
     - 498
     - 502
     - passes

OpenROAD read both finished abstracts back (``read_lef`` in its Python database API): 997 pins, 498 inputs with a gate area and 497 outputs with a diffusion area. The pin table has 995 rows, every bus rises along its edge in bit order, and ``pt_in_data[i]`` and ``pt_out_data[i]`` share their y for all 257 bits. The slice check read 1,714 registers at 0.00 um from their sites.

We also made bad copies of the abstract by hand, and the check failed on each: TopMetal1's blockage moved to TopMetal2, a comma in an antenna area, a file cut off inside a pin, a size 0.42 um too tall, ``VSS`` used as POWER, and every input turned into an output. A missing LEF file fails too.

The proposed sign-off fault entry ``lef_moved_pin`` runs the fault script on ``build/handoff/blff.lef`` in place, and its command must print ``cor_out_data[3] has Metal3``. We ran it through sign-off's ``faults`` check from a configuration in the build folder that repeats ``signoff/blff.toml`` with this entry alone: at fc2f32a with ``make check-lef`` as the command, and at efe9393 with ``make recheck-lef``. Both gave ``PASS faults 1 of 1 items passed``, the clean copy passing and the faulted one failing. The entry is not yet in ``signoff/blff.toml``.

Not run
-------

* ``make signoff`` was not run. The layout did not change, and of the own checks only ``check-lef``, ``check-lef-fault`` and ``check-slices-final`` were run, with the rest of ``make handoff`` at efe9393 (its model, power and table steps passed).
* No chip-level run has routed to the abstract, so no chip's router or antenna check has used these areas yet.
* The writer's partial areas and maximum ratios are passed on as written and are not compared with the database.
* The abstract is compared with the database only, not with the GDS.
