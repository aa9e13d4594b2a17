estimate-1: wire values fitted to sign-off's extraction
=======================================================

Placement, repair and global route price wires with the platform's ``setRC.tcl``. On the 2.1 layout its global-route estimate read the slow corner's setup at +0.763 ns, where sign-off's extraction of the routed layout reads +0.629 ns, and it put the long correction outputs' transitions up to 2 times below the extracted ones. We fitted one resistance and one capacitance per routing layer to sign-off's typical extraction of that layout and timed the same databases with both sets. All runs here used 4 threads on the build of commit 0ce8f9b (release 2.1), which was only read.

Cause
-----

The platform's values were fitted on other designs, with the cuts lumped into the wires. Applied to the routed length of each net of 2.1, they give 1.05 to 1.11 times the extraction's capacitance on nets under 100 um, but only 0.78 to 0.79 times it on nets over 300 um. Metal5 carries 39% of the signal wire here (the pass-through and the correction buses), and the platform gives it 0.086 fF/um where the extraction has 0.146 fF/um. The cuts are set to 2 ohms where the technology LEF and sign-off have 20, so the estimated resistance of short nets is a quarter of the extracted one.

Fit
---

``make wire-rc`` runs ``scripts/fit_wire_rc.py`` on the final DEF and sign-off's typical SPEF (``signoff/blff/parasitics/typ_1p20V_25C.spef``) and writes ``flow/wire_rc.tcl``. For each net it sums the routed length on Metal1 to Metal5 and the cuts on Via1 to Via4, and takes the total capacitance and the sum of the resistors from the SPEF. The capacitance is fitted to the lengths, and the resistance to the lengths and cut counts, by least squares weighted by 1/length. Under that weight each micron counts alike and the fitted set keeps the extracted total. The fit used 38,013 signal nets (354 nets under 2 um left out) with 3,017,297 um of wire.

* The router laid no wire on Metal1, only the cuts down to the pins, so Metal1 cannot be fitted. Its resistance and its capacitance placeholder (1e-10 pF/um) stay the platform's.
* The clock nets were left out of the layer fit. Under the signal values their capacitance comes out 1.25 times the extracted one (1.33 on the 44 trunks with the tree's non-default rule), so ``set_wire_rc -clock`` comes from a fit of the 1,188 clock nets alone.
* ``set_wire_rc`` is the average of the layer values weighted by the routed length on each layer, of the signal nets and of the clock nets of 2.1.
* The cut resistance is fitted and agrees with the LEF's 20 ohms within 0.5%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fitted R (kOhm/um)
     - Fitted C (pF/um)
     - Platform R
     - Platform C
     - Share of signal wire
     - Share of clock wire
   * - Metal2
     - 4.443e-4
     - 1.407e-4
     - 2.535e-3
     - 1.691e-4
     - 0.134
     - 0.119
   * - Metal3
     - 4.428e-4
     - 1.745e-4
     - 1.543e-3
     - 1.828e-4
     - 0.304
     - 0.187
   * - Metal4
     - 4.337e-4
     - 1.701e-4
     - 6.314e-4
     - 1.665e-4
     - 0.169
     - 0.257
   * - Metal5
     - 4.401e-4
     - 1.461e-4
     - 6.841e-4
     - 8.574e-5
     - 0.393
     - 0.438
   * - Via1 to Via4 (kOhm/cut)
     - 2.002e-2 to 2.010e-2
     - 
     - 2.0e-3
     - 
     - 
     - 

The derived wire values are ``set_wire_rc -signal`` 4.404e-4 kOhm/um and 1.581e-4 pF/um (platform 2.073e-3 and 1.731e-4), and ``-clock`` 4.359e-4 kOhm/um and 1.256e-4 pF/um (platform 2.486e-3 and 1.448e-4).

The resistance fits each net within 0.4% (10th to 90th percentile), since it depends on the drawn shapes alone. The capacitance keeps an rms error of 21% per net, which comes from the neighbours of each wire. By routed length the fitted capacitance over the extracted one is:

.. list-table::
   :header-rows: 1

   * - Routed length (um)
     - Nets
     - Fitted, median (10th to 90th percentile)
     - Fitted, total
     - Platform, total
   * - under 10
     - 10,749
     - 0.960 (0.72 to 1.24)
     - 0.929
     - 1.046
   * - 10 to 30
     - 11,973
     - 1.004 (0.79 to 1.29)
     - 0.994
     - 1.106
   * - 30 to 100
     - 8,922
     - 1.011 (0.82 to 1.31)
     - 1.004
     - 1.057
   * - 100 to 300
     - 3,821
     - 0.992 (0.78 to 1.35)
     - 0.983
     - 0.903
   * - 300 to 1,000
     - 2,356
     - 0.974 (0.77 to 1.59)
     - 1.016
     - 0.789
   * - over 1,000
     - 192
     - 0.952 (0.81 to 1.25)
     - 0.971
     - 0.777

The set has no corners. It is the typical extraction, so the slow corner sees 1/1.12 of sign-off's capacitance and the fast corner 1/0.88 of it. A set taken from the slow corner would give hold repair at the fast corner 1.27 times sign-off's wire capacitance.

Acceptance
----------

``make estimate-check`` loads the global-route database ``5_1_grt.odb`` with the slow Liberty files, reads the layout's constraints, sources either the platform's ``setRC.tcl`` or ``flow/wire_rc.tcl``, and runs ``estimate_parasitics -global_routing``, then ``-placement`` on the same database. The extracted figure is the final database with sign-off's slow SPEF read in the same session. We timed the layout's own constraints (``constraints/blff_flow.sdc``, 137.5 MHz) and the 150 MHz grade with the same file reading ``constraints/blff_150_period.sdc``, and each in ``func`` mode as sign-off times it. Both modes give the same worst setup. With sign-off's SPEF the sessions read sign-off's own +0.629 and +0.023 ns exactly, and the twenty worst endpoints within 3 ps, so the comparison of route-2 holds on 2.1.

.. list-table::
   :header-rows: 1

   * - Grade
     - Global route, platform (ns)
     - Global route, fitted (ns)
     - Placement, platform (ns)
     - Placement, fitted (ns)
     - Sign-off's SPEF (ns)
     - Sign-off (ns)
   * - 137.5 MHz
     - +0.763
     - +0.606
     - +0.636
     - +0.780
     - +0.629
     - +0.629
   * - 150 MHz
     - +0.157
     - +0.000
     - +0.030
     - +0.174
     - +0.023
     - +0.023

The global-route estimate moves from 134 ps above the extracted figure to 23 ps below it at both grades, so the fitted set passes route-2's test and is kept. Over the twenty worst endpoints the estimate minus the extracted slack averages +0.159 ns with the platform's values and +0.028 ns with the fitted ones, and over the 120 endpoints under 1 ns at 137.5 MHz +0.097 and -0.021 ns.

.. list-table::
   :header-rows: 1

   * - Endpoint (func, 137.5 MHz)
     - Platform (ns)
     - Fitted (ns)
     - Sign-off's SPEF (ns)
     - Sign-off (ns)
   * - ``g_lane[5].u_lane.rounded_i[16]/D``
     - +1.307
     - +0.994
     - +0.629
     - +0.629
   * - ``u_fitter.product_i[25]/D``
     - +0.809
     - +0.845
     - +0.715
     - +0.717
   * - ``g_lane[0].u_lane.accumulator_q[33]/D``
     - +0.766
     - +0.659
     - +0.736
     - +0.736
   * - ``g_lane[2].u_lane.product_i[23]/D``
     - +0.864
     - +0.654
     - +0.743
     - +0.745
   * - ``g_lane[3].u_lane.accumulator_q[33]/D``
     - +0.783
     - +0.698
     - +0.754
     - +0.755
   * - ``g_lane[2].u_lane.product_i[25]/D``
     - +0.810
     - +0.632
     - +0.755
     - +0.757
   * - ``g_lane[0].u_lane.accumulator_q[32]/D``
     - +0.790
     - +0.684
     - +0.761
     - +0.761
   * - ``g_lane[0].u_lane.accumulator_i[32]/D``
     - +0.793
     - +0.730
     - +0.762
     - +0.762
   * - ``g_lane[3].u_lane.product_q[24]/D``
     - +0.882
     - +0.834
     - +0.766
     - +0.767
   * - ``g_lane[0].u_lane.accumulator_q[31]/D``
     - +0.821
     - +0.716
     - +0.776
     - +0.777
   * - ``u_control.response_data[1]/D``
     - +1.448
     - +1.107
     - +0.781
     - +0.781
   * - ``g_lane[3].u_lane.accumulator_i[32]/D``
     - +0.780
     - +0.704
     - +0.782
     - +0.782
   * - ``g_lane[4].u_lane.rounded_i[16]/D``
     - +1.667
     - +1.185
     - +0.782
     - +0.782
   * - ``u_fitter.product_i[20]/D``
     - +0.977
     - +0.907
     - +0.789
     - +0.792
   * - ``g_lane[5].u_lane.accumulator_q[33]/D``
     - +0.801
     - +0.680
     - +0.794
     - +0.794
   * - ``g_lane[3].u_lane.accumulator_q[32]/D``
     - +0.821
     - +0.758
     - +0.797
     - +0.797
   * - ``g_lane[2].u_lane.product_i[22]/D``
     - +0.868
     - +0.679
     - +0.804
     - +0.806
   * - ``u_fitter.product_i[23]/D``
     - +0.908
     - +0.934
     - +0.810
     - +0.812
   * - ``g_lane[0].u_lane.accumulator_i[33]/D``
     - +0.811
     - +0.772
     - +0.814
     - +0.815
   * - ``g_lane[3].u_lane.accumulator_i[33]/D``
     - +0.846
     - +0.759
     - +0.821
     - +0.821

Output transitions at the slow corner, against the same ports with sign-off's SPEF (``cor_out_valid[0]`` to ``[2]`` left out, since the ECO gave them other drivers after global route):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Estimated over extracted slew, median of 494 outputs
     - Range over the twenty slowest
   * - global route, platform
     - 0.946
     - 0.487 to 0.873
   * - global route, fitted
     - 0.981
     - 0.693 to 0.874
   * - placement, platform
     - 1.015
     - 0.795 to 1.026
   * - placement, fitted
     - 0.960
     - 0.640 to 0.801

The wire capacitance of the outputs is nominal in every column (the slow SPEF's capacitance divided by 1.12).

.. list-table::
   :header-rows: 1

   * - Output
     - Platform (ns)
     - Fitted (ns)
     - Extracted (ns)
     - Platform wire (pF)
     - Fitted wire (pF)
     - Extracted wire (pF)
   * - ``cor_out_data[65]``
     - 0.729
     - 1.079
     - 1.268
     - 0.1041
     - 0.1603
     - 0.1701
   * - ``cor_out_data[9]``
     - 0.444
     - 0.639
     - 0.884
     - 0.1233
     - 0.1870
     - 0.2295
   * - ``cor_out_data[17]``
     - 0.545
     - 0.609
     - 0.879
     - 0.1485
     - 0.1777
     - 0.2287
   * - ``cor_out_data[24]``
     - 0.499
     - 0.663
     - 0.868
     - 0.1384
     - 0.1921
     - 0.2246
   * - ``cor_out_data[27]``
     - 0.422
     - 0.648
     - 0.866
     - 0.1175
     - 0.1897
     - 0.2242
   * - ``cor_out_data[26]``
     - 0.487
     - 0.621
     - 0.866
     - 0.1323
     - 0.1783
     - 0.2256
   * - ``cor_out_data[15]``
     - 0.525
     - 0.699
     - 0.854
     - 0.1434
     - 0.2031
     - 0.2216
   * - ``cor_out_data[86]``
     - 0.732
     - 0.719
     - 0.838
     - 0.1975
     - 0.2114
     - 0.2178
   * - ``cor_out_data[20]``
     - 0.582
     - 0.657
     - 0.811
     - 0.1606
     - 0.1928
     - 0.2110
   * - ``cor_out_data[11]``
     - 0.396
     - 0.606
     - 0.807
     - 0.1083
     - 0.1751
     - 0.2093
   * - ``cor_out_data[57]``
     - 0.558
     - 0.669
     - 0.801
     - 0.1533
     - 0.1933
     - 0.2092
   * - ``cor_out_data[64]``
     - 0.530
     - 0.693
     - 0.796
     - 0.1474
     - 0.2034
     - 0.2053
   * - ``cor_out_data[12]``
     - 0.519
     - 0.684
     - 0.783
     - 0.1438
     - 0.1972
     - 0.2007
   * - ``cor_out_data[72]``
     - 0.525
     - 0.629
     - 0.776
     - 0.1454
     - 0.1834
     - 0.2019
   * - ``cor_out_data[88]``
     - 0.455
     - 0.615
     - 0.772
     - 0.1268
     - 0.1796
     - 0.2014
   * - ``cor_out_data[75]``
     - 0.486
     - 0.615
     - 0.769
     - 0.1343
     - 0.1779
     - 0.1967
   * - ``cor_out_data[44]``
     - 0.496
     - 0.616
     - 0.768
     - 0.1360
     - 0.1797
     - 0.1981
   * - ``cor_out_data[76]``
     - 0.579
     - 0.615
     - 0.762
     - 0.1589
     - 0.1785
     - 0.2005
   * - ``cor_out_data[28]``
     - 0.539
     - 0.622
     - 0.760
     - 0.1479
     - 0.1806
     - 0.1943
   * - ``cor_out_data[42]``
     - 0.513
     - 0.609
     - 0.755
     - 0.1399
     - 0.1769
     - 0.1966

What remains
------------

* The fitted estimate still reads the long correction outputs 13 to 31% faster than the extraction. Part is the corner, because the estimate has no slow scaling of 1.12, and part is the route, because the global route of these nets is shorter than the routed wire (``cor_out_data[9]`` 0.187 pF against 0.230 pF nominal).
* Net by net the global-route estimate with the fitted set gives 1.03 to 1.07 times the typical extraction in every length bin, so the global routes are a few percent longer, or on other layers, than the routed wires. That covers about half of the missing corner scale on most nets, but not on the outputs.
* Lane 5's rounding register ``rounded_i[16]``, the worst endpoint at both grades, still reads 365 ps optimistic. Its last net, from an ``a21oi_1``, is estimated at 0.058 pF where the slow extraction has 0.071 pF, which accounts for 115 ps of cell delay and 28 ps of setup time. The global-route estimate prices the clock trunks with the signal layer values and puts 15 to 25% more capacitance on them than the slow extraction (0.182 against 0.153 pF at ``clkbuf_2_0_0_clk_core``), which delays the launch clock by 137 ps and the capture clock by 150 ps, so the clock accounts for about 13 ps of the gap.
* The placement estimate moves the wrong way: +0.780 ns with the fitted set against +0.636 ns with the platform's and +0.629 ns extracted. It prices the Steiner length at one value per micron and adds one Via1 per pin and no other cut. Net by net it gives 0.94 to 0.96 times the typical extraction under 300 um and 0.90 times over 1,000 um. By hand, with ``-signal`` at 1.66e-4 and 1.75e-4 pF/um the same estimate read +0.685 and +0.579 ns, and with the cuts spread over the wire (1.84e-3 kOhm/um more) it moved by 1 ps. The repair after the clock tree works on this estimate.

Not run or open
---------------

* No layout was built with the fitted set. The hook (``LAYER_PARASITICS_FILE`` in ``flow/config.mk``, and a second read in ``flow/check_timing.tcl``) is in place but untried, and its effect on placement, repair, the overflow at the flow's draw and the final slack is unknown. A change of ``flow/wire_rc.tcl`` reruns the whole flow.
* Hold was not compared, and neither was the fast corner.
* The fit rests on one layout. A new placement can change the share of each layer and so the derived ``set_wire_rc`` values.
* The clock nets' lower capacitance was not traced to its cause.
