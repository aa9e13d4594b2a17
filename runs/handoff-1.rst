handoff-1: timing views for the chip at each corner
====================================================

``make handoff`` writes the views that the chip level times the block with. Up to commit 9defec9 the parasitics came from one extraction with the platform's nominal rules, the flat constraints were written once in a session of the slow corner, and the models read the kit's own standard-cell Liberty. We read those views back on the route-1 layout, one corner in each session, and compared them with sign-off.

Findings
--------

* The flat constraints count the port delays from the register clock pin nearest the mean clock arrival. That pin is chosen in the session that reads the constraints, and it moves with the corner: at the slow corner it was a rounding register of lane 2, at the fast corner sign-off took an accumulator register of lane 0. Read at the fast corner, the constraints written at the slow one gave hold -0.020 ns on the residual inputs, where sign-off gave +0.084 ns.
* The kit's standard-cell Liberty is revision 0.1.4. The layout flow and sign-off read the layout platform's copy, revision 0.1.3, whose pin capacitances differ slightly. With sign-off's parasitics and the kit's Liberty, the slow corner read setup +0.085 ns where sign-off read +0.415 ns on the same path. With the platform's copy it read +0.412 ns.
* The kit also ships minimum and maximum extraction rules beside the nominal ones. On one net of the control's readback path they gave 0.423 pF of wire capacitance against 0.129 pF from the nominal rules, and the slow corner missed setup by 7.5 ns. Sign-off scales the nominal capacitance by 1.12 and 0.88 instead, so we did not use them.

Fix
---

``make handoff`` now runs sign-off's ``parasitics`` check alone and hands its SPEF of each corner on. Each mode and corner gets its flat constraints from a session with only that corner's Liberty and parasitics loaded, and each corner's model is written from that corner's functional constraints without driving cells, OCV derates or source latency. All of them read the platform's Liberty (commit f17d39f). Every constraints session prints its worst slack, which the Makefile echoes.

Figures
-------

The layout of commit 7109816, from the clean checkout of run signoff-2. The hand-off figures are the worst slack that each constraints session prints, over every check of the mode. Sign-off's are the worst of its timing reports in the same mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, hand-off session (ns)
     - Setup, sign-off (ns)
     - Hold, hand-off session (ns)
     - Hold, sign-off (ns)
   * - func
     - slow
     - +0.495
     - +0.495
     - +0.288
     - +0.308
   * - func
     - typical
     - +2.677
     - +2.722
     - +0.160
     - +0.160
   * - func
     - fast
     - +3.087
     - +3.139
     - +0.079
     - +0.079
   * - shift
     - slow
     - +18.687
     - +18.683
     - +0.272
     - +0.276
   * - shift
     - typical
     - +20.761
     - +20.759
     - +0.143
     - +0.145
   * - shift
     - fast
     - +21.947
     - +21.946
     - +0.066
     - +0.067

The sessions agree with sign-off within 5 ps in shift mode and within 52 ps in func mode, where the typical and fast setup and the slow hold read a little tighter in the session. We did not trace the remaining difference. The register that each session picks as the mean clock arrival is one candidate, since it moves every port budget with it.

The flow's own report after routing, which extracts one nominal corner and times both corners in one session, gives setup +1.483 ns at the slow corner and hold -0.061 and -0.025 ns at the slow and fast corners on the same layout. It is a guide only.

Not run
-------

* No chip-level run has read the models, so their arcs have not been compared with flat timing of the block inside a top.
* Path exceptions with ``-through`` or ``-to`` are left out of the models.
