Runs
====

Each row is one run of the flow on the whole unit at the slow corner (SS,
0.63 V, 100 C) with the functional constraints, 5% derates and 30 ps setup
uncertainty. Slack before the clock tree is taken with ideal clocks and
placement parasitics. The pictures in ``pictures/`` are made by
``flow/lib/picture.tcl`` and reduced by ``scripts/shrink_png.py``.
``signoff.csv`` is written by the sign-off command's ``--record`` option, and
the sign-off of the last layout is recorded in `Sign-off <signoff.rst>`_. Each
of the project's own checks was seen to fail on a bad input, as recorded in
`Own checks on bad inputs <own_checks.rst>`_.

.. list-table::
   :header-rows: 1
   :widths: 14 9 12 9 9 8 9 7 11 9 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - place-lanes4
     - working tree after 8c5a0f9, read side and sequencer not yet committed
     - placement
     - -40.6
     - -213
     - not run
     - not run
     - not run
     - 25,264
     - 84,883
     - `Lane count <lane_count.rst>`_
   * - place-lanes4-b
     - working tree after 4e7adf2, ``LANES`` = 4 through a copy of the package
     - placement
     - +40.4
     - 0
     - not run
     - not run
     - not run
     - 25,398
     - 85,766
     - `Lane count <lane_count.rst>`_
   * - place-lanes4-c
     - as place-lanes4-b, with the floorplan script of 4ca9c5a (outline from the netlist)
     - placement
     - +32.3
     - 0
     - not run
     - not run
     - not run
     - 25,394
     - 85,700
     - `Lane count <lane_count.rst>`_
   * - place-lanes2-a
     - c06a99b
     - placement
     - -60.7
     - -159
     - not run
     - not run
     - not run
     - 23,626
     - 72,568
     - `Placement timing <placement_timing.rst>`_
   * - place-lanes2-b
     - d369e17
     - placement
     - -0.4
     - -0.4
     - not run
     - not run
     - not run
     - 23,658
     - 72,589
     - `Placement timing <placement_timing.rst>`_
   * - route-lanes2-a
     - 09a5dbc
     - routed, filled
     - -68.9 placed; met routed
     - -899 placed; 0 routed
     - met at FF
     - not kept
     - 0
     - 24,358
     - not counted
     - `Clock tree and routing <clock_tree.rst>`_
   * - route-lanes2-b
     - e3b5407
     - routed, filled
     - -83.8 placed; +9.9 routed
     - -31,278 placed; 0 routed
     - +9.5 at FF
     - 0 at the end of global route
     - 0
     - 24,252
     - not counted
     - `Clock tree and routing <clock_tree.rst>`_
   * - route-lanes2-c
     - b28cff4
     - routed, filled, GDS
     - +38.5 placed; +21.6 routed
     - 0 placed; 0 routed
     - +6.7 at FF
     - 0 at the end of global route
     - 0
     - 24,265
     - 78,988 and 3,364 taps
     - `Clock tree and routing <clock_tree.rst>`_
   * - trunk-a
     - route-lanes2-c's global route, trunk pass in a trial script
     - trunks routed alone
     - not run
     - not run
     - not run
     - not kept
     - not counted
     - 24,265
     - 78,988 and 3,364 taps
     - `Clock trunks <clock_trunks.rst>`_ (8 trunk pieces below M6)
   * - trunk-b
     - as trunk-a, windows by pin shape
     - trunks, then the rest
     - not run
     - not run
     - not run
     - not kept
     - 0 after a second call
     - 24,265
     - 78,988 and 3,364 taps
     - `Clock trunks <clock_trunks.rst>`_ (87 trunk pieces below M6)
   * - trunk-c
     - as trunk-b, in window groups
     - trunks routed alone
     - not run
     - not run
     - not run
     - not kept
     - not counted
     - 24,265
     - 78,988 and 3,364 taps
     - `Clock trunks <clock_trunks.rst>`_ (0 trunk pieces below M6)
   * - route-lanes2-d
     - 2b2d509
     - routed, filled, GDS, views
     - +21.4 routed
     - 0 routed
     - +6.7 at FF
     - 0 at the end of global route
     - 0
     - 24,265
     - 78,988 and 3,364 taps
     - `Clock trunks <clock_trunks.rst>`_, `Static IR drop <ir_drop.rst>`_
   * - route-lanes2-e (signoff-e)
     - 2ade957, clean checkout
     - GDS, views, whole sign-off, own checks
     - +22.5 sign-off
     - 0 sign-off
     - +4.4 at FF, sign-off
     - 0 at the end of global route
     - 0, and the sign-off DRC passes
     - 24,265
     - 78,988 and 3,364 taps
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS)
   * - release-1.0
     - 62eb84a, the checkout and build of signoff-e
     - sign-off command with the release bars
     - +22.5 sign-off
     - 0 sign-off
     - +4.4 at FF, sign-off
     - not rerun
     - 0, and the sign-off DRC passes
     - 24,265
     - 78,988 and 3,364 taps
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS, 30 checks, record 19 of 19)
   * - function-x4-a
     - 4901d76 (inputs), working tree after 611687a
     - bench, coverage and mutants at four lanes
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `Function at four lanes <function_x4.rst>`_
   * - place-x4-a
     - 2ad0237 with the vsu_x4 floorplan of 405c946
     - placement of ``vsu_x4``
     - +32.3
     - 0
     - not run
     - not run
     - not run
     - 25,394
     - 85,700 and 3,683 taps
     - `Layout of vsu_x4 <vsu_x4_layout.rst>`_
   * - place-x4-region
     - working tree after 2ad0237, not committed
     - placement with the lane flops in a region
     - -128.8
     - -574
     - not run
     - not run
     - not run
     - not read
     - 88,042
     - `Layout of vsu_x4 <vsu_x4_layout.rst>`_
   * - route-x4-a
     - working tree after 2ad0237 (flow of 405c946 without its clock changes)
     - routed, filled, GDS, own checks, ir check
     - +11.8 after the ECO
     - 0
     - +3.8 at FF
     - 0 at the end of global route
     - 0
     - not read
     - 92,185 standard cells
     - `Layout of vsu_x4 <vsu_x4_layout.rst>`_
   * - route-x4-b
     - 405c946
     - routed, own checks
     - +12.6 after the ECO
     - 0
     - +6.1 at FF
     - 0 at the end of global route
     - 0
     - not read
     - 92,621 standard cells
     - `Layout of vsu_x4 <vsu_x4_layout.rst>`_
   * - route-x4-c
     - working tree after 405c946
     - stopped after the trunks routed
     - not run
     - not run
     - not run
     - 0 at the end of global route
     - not run
     - not read
     - not read
     - `Layout of vsu_x4 <vsu_x4_layout.rst>`_
   * - route-x4-d
     - 2522cc8
     - routed, own checks, ir check
     - +22.0 after the ECO
     - 0
     - not read
     - 0 at the end of global route
     - 0
     - not read
     - 93,381 standard cells
     - `Layout of vsu_x4 <vsu_x4_layout.rst>`_
   * - route-x4-e
     - 78a87ec
     - routed, own checks
     - +21.0 after the ECO
     - 0
     - +3.2 at FF
     - 0 at the end of global route
     - 0
     - not read
     - 92,864 standard cells
     - `Layout of vsu_x4 <vsu_x4_layout.rst>`_
   * - route-x4-f
     - d2f7016
     - routed, own checks, sign-off timing
     - +4.5 sign-off
     - 0 sign-off
     - -0.4 at FF, sign-off
     - 0 at the end of global route
     - 0
     - not read
     - 92,490 standard cells and 3,683 taps
     - `Layout of vsu_x4 <vsu_x4_layout.rst>`_
   * - route-x4-g
     - working tree after d2f7016
     - routed, own checks
     - +4.7 after the ECO
     - 0
     - +11.0 at FF
     - 0 at the end of global route
     - 0
     - not read
     - 92,747 standard cells and 3,683 taps
     - `Layout of vsu_x4 <vsu_x4_layout.rst>`_
   * - route-x4-h (signoff-x4-a)
     - 8c1e15c
     - GDS, views, whole sign-off, own checks
     - +4.4 sign-off
     - 0 sign-off
     - +6.4 at FF, sign-off
     - 0 at the end of global route
     - 0, and the sign-off DRC passes
     - not read
     - 92,747 and 3,683 taps
     - `Layout of vsu_x4 <vsu_x4_layout.rst>`_, `Sign-off <signoff.rst>`_
   * - signoff-f
     - 4901d76, clean checkout
     - ``vsu``: GDS, views, whole sign-off, own checks
     - +22.5 sign-off
     - 0 sign-off
     - +4.4 at FF, sign-off
     - 0 at the end of global route
     - 0, and the sign-off DRC passes
     - 24,265
     - 78,988 and 3,364 taps
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS, DEF and netlist equal to release 1.0)
   * - signoff-x4-b
     - cbbb655, clean checkout
     - ``vsu_x4``: GDS, views, whole sign-off with ``--record``, own checks
     - +4.4 sign-off
     - 0 sign-off
     - +6.4 at FF, sign-off
     - 0 at the end of global route
     - 0, and the sign-off DRC passes
     - not read
     - 92,747 and 3,683 taps
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS, DEF and netlist equal to route-x4-h)
   * - release-1.1-x4
     - cbbb655, clean checkout
     - ``vsu_x4``: the release bars on the build of signoff-x4-b
     - +4.4 sign-off
     - 0 sign-off
     - +6.4 at FF, sign-off
     - not read
     - 0, and the sign-off DRC passes
     - not read
     - 92,747 and 3,683 taps
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS, record 19 of 19)
   * - release-1.1-vsu
     - cbbb655, clean checkout
     - ``vsu``: GDS, views, the release bars, own checks
     - +22.5 sign-off
     - 0 sign-off
     - +4.4 at FF, sign-off
     - 0 at the end of global route
     - 0, and the sign-off DRC passes
     - not read
     - 78,988 and 3,364 taps
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS, record 19 of 19, DEF and netlist equal to release 1.0)
   * - signoff-g
     - 185bbfa, clean checkout
     - ``vsu``: GDS, views, whole sign-off with ``--record``, own checks
     - +22.5 sign-off
     - 0 sign-off
     - +4.4 at FF, sign-off
     - 0 at the end of global route
     - 0, and the sign-off DRC passes
     - 12,018 (sign-off, standard cells)
     - 78,988 and 3,364 taps
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS, DEF and netlist equal to release 1.0, placement check passes)
   * - signoff-x4-c
     - 185bbfa, clean checkout
     - ``vsu_x4``: GDS, views, whole sign-off with ``--record``, own checks
     - +4.4 sign-off
     - 0 sign-off
     - +6.4 at FF, sign-off
     - 0 at the end of global route
     - 0, and the sign-off DRC passes
     - 13,810 (sign-off, standard cells)
     - 92,747 and 3,683 taps
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS, DEF and netlist equal to release 1.1, placement check passes)
   * - release-x4-185bbfa
     - 185bbfa, clean checkout
     - ``vsu_x4``: the release bars on the build of signoff-x4-c, against the record of release 1.1
     - +4.4 sign-off
     - 0 sign-off
     - +6.4 at FF, sign-off
     - not read
     - 0, and the sign-off DRC passes
     - 13,810 (sign-off, standard cells)
     - 92,747 and 3,683 taps
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS, record 19 of 19; not the release run)
   * - release-1.2-vsu
     - d60fc83, the checkout of signoff-g
     - ``vsu``: the release bars on the build of signoff-g
     - +22.5 sign-off
     - 0 sign-off
     - +4.4 at FF, sign-off
     - not read
     - 0, and the sign-off DRC passes
     - 12,018 (sign-off, standard cells)
     - 78,988 and 3,364 taps
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS, record 19 of 19)
   * - release-1.2-x4
     - d60fc83, the checkout of signoff-x4-c
     - ``vsu_x4``: the release bars on the build of signoff-x4-c
     - +4.4 sign-off
     - 0 sign-off
     - +6.4 at FF, sign-off
     - not read
     - 0, and the sign-off DRC passes
     - 13,810 (sign-off, standard cells)
     - 92,747 and 3,683 taps
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS, record 19 of 19)
   * - route-x4-i (timing-x4-i)
     - cbbb655 with ``runs/patches/route-x4-i.patch`` (8,904 sites), trial
     - ``vsu_x4``: final layout, own checks, sign-off timing, grid, routing and IR
     - +18.4 sign-off
     - 0 sign-off
     - +5.3 at FF, sign-off
     - not read
     - 0 in the routing check; DRC not run
     - 13,796
     - 92,622
     - `Layout of vsu_x4 <vsu_x4_layout.rst>`_ (rule report 1, 0, 0; not adopted)
   * - spare-a
     - working tree of 2337991
     - ``vsu`` with 51 spare clusters: whole flow to GDS, own checks, sign-off checks but DRC
     - +38.5 at placement; sign-off slack failed on hold only
     - 0 sign-off
     - -2.6 at FF, sign-off (``scan_in[1]``)
     - 0 at the end of global route
     - 0 router violations
     - 12,210
     - 80,868 and 3,364 taps
     - `Spare base <spare_base.rst>`_ (rule report 10, 0, 0; SRAM lead 50.4 ps)
   * - spare-b
     - working tree after 2337991, trunk groups of ``vsu_x4``
     - ``vsu``: from routing
     - not read
     - not read
     - not read
     - 0 at the end of global route
     - 0 router violations
     - not read
     - not read
     - `Spare base <spare_base.rst>`_ (trunk wiring 2 pieces; ECO stage stopped on a script fault)
   * - spare-c
     - working tree after 2337991, trunk nets rerouted alone, SRAM clock trims
     - ``vsu``: from routing to GDS
     - not read
     - not read
     - not read
     - 0 at the end of global route
     - 0 router violations
     - not read
     - not read
     - `Spare base <spare_base.rst>`_ (rule report 0, 0, 0; SRAM lead -5.4 to 39.0 ps)
   * - spare-d
     - 0819bac (working tree before the commit)
     - ``vsu``: from the ECO stage to GDS, sign-off slack, clocks and electrical checks
     - +8.1 sign-off (``fabric_rst_n`` to the fabric reset synchronizer)
     - 0 sign-off
     - +5.7 at FF, sign-off; +8.7 behind the scan inputs
     - 0 at the end of global route
     - 0 router violations
     - 12,210
     - 80,878 and 3,364 taps
     - `Spare base <spare_base.rst>`_ (clock slew 75.0 ps at TT on one leaf, found by signoff-h)
   * - signoff-x4-d
     - 86a05b5, clean checkout
     - ``vsu_x4``: GDS, views, whole sign-off in release mode, own checks
     - +4.4 sign-off
     - 0 sign-off
     - +6.4 at FF, sign-off
     - not read
     - 0, and the sign-off DRC passes
     - 13,810 (sign-off, standard cells)
     - 92,747 and 3,683 taps
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS 30, record 19 of 19, DEF and netlist equal to release 1.1)
   * - signoff-h
     - 690a1d3, clean checkout
     - ``vsu``: GDS, views, whole sign-off with ``--record``, own checks
     - +8.1 sign-off
     - 0 sign-off
     - +5.7 at FF, sign-off
     - 0 at the end of global route
     - 0, and the sign-off DRC passes
     - 12,210 (sign-off, standard cells)
     - 80,878 and 3,364 taps
     - `Spare base <spare_base.rst>`_ (SIGNOFF FAIL: clock slew 75.0 ps at TT on one chained leaf; sums of spare-d)
   * - spare-e
     - working tree after 690a1d3, chained leaf split by a buffer
     - ``vsu``: from the ECO stage to GDS, own clock check
     - not read
     - not read
     - not read
     - 0 at the end of global route
     - 0 router violations
     - not read
     - not read
     - `Spare base <spare_base.rst>`_ (insertion 376.2 ps, skew 87.2 ps; not adopted)
   * - spare-f
     - e9ebd86 (working tree before the commit)
     - ``vsu``: from the ECO stage to GDS, own checks
     - not read
     - not read
     - 12.4 behind the scan inputs, flow
     - 0 at the end of global route
     - 0 router violations
     - 12,210
     - 80,878 and 3,364 taps
     - `Spare base <spare_base.rst>`_ (rule report 0, 0, 0; insertion 323.1 ps; sums of release 1.3)
   * - signoff-i
     - e9ebd86, clean checkout
     - ``vsu``: GDS, views, whole sign-off with ``--record``, own checks
     - +8.1 sign-off
     - 0 sign-off
     - +8.7 at FF, sign-off
     - 0 at the end of global route
     - 0, and the sign-off DRC passes
     - 12,210 (sign-off, standard cells)
     - 80,878 and 3,364 taps
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS 29, DEF and netlist equal to release 1.3, spare check passes)
   * - signoff-x4-e
     - e9ebd86, clean checkout
     - ``vsu_x4``: GDS, views, whole sign-off in release mode, own checks
     - +4.4 sign-off
     - 0 sign-off
     - +6.4 at FF, sign-off
     - not read
     - 0, and the sign-off DRC passes
     - 13,810 (sign-off, standard cells)
     - 92,747 and 3,683 taps
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS 30, record 19 of 19, DEF and netlist equal to release 1.1)
   * - release-1.3-vsu
     - 5bbdb75, the checkout of signoff-i
     - ``vsu``: the release bars on the build of signoff-i
     - +8.1 sign-off
     - 0 sign-off
     - +8.7 at FF, sign-off
     - not read
     - 0, and the sign-off DRC passes
     - 12,210 (sign-off, standard cells)
     - 80,878 and 3,364 taps
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS 30, record 19 of 19)
   * - eco-rehearsal-a
     - working tree after 0819bac, on the base of spare-d
     - ``vsu_eco``: ECO stage, GDS, views, whole sign-off with ``--record``, own checks
     - not read
     - not read
     - not read
     - not read
     - 0 router violations
     - 12,210
     - 80,878 and 3,364 taps
     - `ECO rehearsal <eco_rehearsal.rst>`_ (SIGNOFF FAIL on the base's clock slew; frozen, equivalence and own checks pass)
   * - eco-rehearsal-b
     - e9ebd86, clean checkout, on the base of signoff-i
     - ``vsu_eco``: ECO stage, GDS, views, whole sign-off with ``--record``, own checks
     - +7.0 sign-off
     - 0 sign-off
     - +8.6 at FF, sign-off
     - not read
     - 0, and the sign-off DRC passes
     - 12,210 (sign-off, standard cells)
     - 80,878 and 3,364 taps
     - `ECO rehearsal <eco_rehearsal.rst>`_ (SIGNOFF PASS 30, frozen 0 cells added, removed, moved or resized, 21 nets rerouted)
   * - release-1.2-slack
     - 5e02bad, clean checkout
     - ``vsu`` of release 1.2 rebuilt to GDS and views, the sign-off command's slack check alone
     - +22.5 sign-off
     - 0 sign-off
     - +4.4 at FF, sign-off
     - not read
     - not read
     - not read
     - 78,988 and 3,364 taps
     - `Spare base <spare_base.rst>`_ (sums of release 1.0; the fabric reset path beside signoff-i; LEF pins equal to release 1.3's)
   * - drc-seeds-1.3
     - 5bbdb75, the checkout of signoff-i
     - ``vsu``: the sign-off command's DRC check alone with seeds 2 to 7 on the GDS of signoff-i
     - not read
     - not read
     - not read
     - not read
     - 0 judged markers in 300 of 564 windows
     - not read
     - not read
     - `DRC beyond the sample <drc_coverage.rst>`_
   * - release-1.3-base-vsu
     - 2d2674d
     - ``vsu``: clean ``make signoff``, the baseline of release 1.4
     - not read
     - not read
     - not read
     - not read
     - as signoff-i
     - 12,210.2
     - 80,878
     - `Clock gating of the register groups <clock_gating.rst>`_
   * - release-1.3-base-x4
     - 2d2674d
     - ``vsu_x4``: clean ``make signoff``, the baseline of release 1.4
     - not read
     - not read
     - not read
     - not read
     - as signoff-x4-e
     - not read
     - not read
     - `Clock gating of the register groups <clock_gating.rst>`_
   * - route-gates-a to c
     - working trees after f6c994d
     - ``vsu`` gated: final stage, clock structures of the gates tried in turn
     - not read
     - not read
     - not read
     - not read
     - a, b: one short to VSS; c: 0
     - not read
     - not read
     - `Clock gating of the register groups <clock_gating.rst>`_
   * - route-gates-d
     - working tree after 934d031, clock scripts as in 8fc50bb
     - ``vsu`` gated: final stage, insertion 342.2 ps, trunk wiring 21 pieces
     - not read
     - -32.3 (router's estimate)
     - 13.2 (scan inputs)
     - not read
     - 0 router markers
     - not read
     - not read
     - `Clock gating of the register groups <clock_gating.rst>`_
   * - power-gates-d
     - working tree after 934d031, the layout of route-gates-d
     - ``vsu`` gated: the sign-off command's power check alone, 114.43 mW
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - `Clock gating of the register groups <clock_gating.rst>`_
   * - route-gates-x4-a
     - working tree after 934d031, clock scripts as in 8fc50bb
     - ``vsu_x4`` gated: routed, insertion 396.1 ps, skew 115.9 ps, trunk wiring 65 pieces
     - not read
     - -35.8 (router's estimate)
     - not read
     - not read
     - 0 router markers
     - not read
     - not read
     - `Clock gating of the register groups <clock_gating.rst>`_
   * - signoff-gates-d
     - working tree after 934d031, the layout of route-gates-d
     - ``vsu`` gated: whole sign-off command, SIGNOFF FAIL (slack, electrical, rtl, faults, record), 25 passed
     - -32.0 (``fabric_rst_n``)
     - -32.0
     - not read
     - not read
     - 0 router markers
     - not read
     - not read
     - `Clock gating of the register groups <clock_gating.rst>`_
   * - route-err-a
     - working tree after 9026154 with the RTL of ea4701d and 161c0ab
     - both levels routed
     - not read
     - not read
     - not read
     - not read
     - vsu 1 router marker
     - not read
     - not read
     - `Clock gating of the register groups <clock_gating.rst>`_
   * - route-err-d
     - working tree of 734636c (vsu_x4 to GDS)
     - vsu_x4: final; vsu: ECO stage
     - not read
     - not read
     - not read
     - 0
     - 0 router markers
     - not read
     - not read
     - `Clock gating of the register groups <clock_gating.rst>`_
   * - route-err-e
     - working tree of 734636c
     - vsu: stopped in detailed routing
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - `Clock gating of the register groups <clock_gating.rst>`_
   * - route-err-f
     - 875ddfd (the scripts of route-err-e)
     - vsu: final
     - not read
     - not read
     - not read
     - not read
     - 0 router markers
     - not read
     - not read
     - `Clock gating of the register groups <clock_gating.rst>`_ (insertion 345.0 ps, SRAM input lead 44.4 ps)
   * - signoff-j
     - 875ddfd, working checkout, the layout of route-err-f
     - ``vsu``: whole sign-off with ``--record``, stopped after the electrical check failed (323.1 ps of slew at a scan enable pin, limit 320 ps)
     - +22.4 sign-off
     - 0 sign-off
     - +8.1 at FF, sign-off
     - not read
     - not reached
     - not read
     - not read
     - `Sign-off <signoff.rst>`_
   * - signoff-x4-f
     - 84938ba, working checkout, the layout of route-err-d
     - ``vsu_x4``: views, whole sign-off with ``--record``, own checks
     - +18.5 sign-off
     - 0 sign-off
     - +8.6 at FF, sign-off
     - not read
     - 0, and the sign-off DRC passes
     - 14,439 (sign-off, standard cells)
     - 98,926
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS 29; the project's equivalence step failed on a missing synthesis file and passed when run again)
   * - route-err-g
     - 559cc46 (ECO stage of ``vsu`` with the scan trees' slew repair)
     - vsu: final
     - +22.4 sign-off
     - 0 sign-off
     - +8.1 at FF, sign-off
     - not read
     - 0 router markers
     - not read
     - not read
     - `Clock gating of the register groups <clock_gating.rst>`_
   * - signoff-k
     - 559cc46, working checkout, the layout of route-err-g
     - ``vsu``: views, whole sign-off with ``--record``, own checks
     - +22.4 sign-off
     - 0 sign-off
     - +8.1 at FF, sign-off
     - not read
     - 0, and the sign-off DRC passes
     - 12,973 (sign-off, standard cells)
     - 87,902
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS 29, every own check passes)
   * - signoff-l
     - 559cc46, clean clone, empty build folder
     - ``vsu``: synthesis to GDS, views, whole sign-off with ``--record``, own checks
     - +22.4 sign-off
     - 0 sign-off
     - +8.1 at FF, sign-off
     - not read
     - 0, and the sign-off DRC passes
     - 12,973 (sign-off, standard cells)
     - 87,902
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS 29, DEF and netlist equal to release 1.4, every own check passes)
   * - signoff-x4-g
     - 559cc46, clean clone, empty build folder (layout built at 875ddfd)
     - ``vsu_x4``: synthesis to GDS, views, whole sign-off with ``--record``, own checks
     - +18.5 sign-off
     - 0 sign-off
     - +8.6 at FF, sign-off
     - not read
     - 0, and the sign-off DRC passes
     - 14,439 (sign-off, standard cells)
     - 98,926
     - `Sign-off <signoff.rst>`_ (SIGNOFF PASS 29, DEF and netlist equal to release 1.4, every own check passes)
