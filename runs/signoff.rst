Sign-off
========

Release 1.3
-----------

Release 1.3 was judged by a clean ``make signoff`` of ``vsu`` with
``--record`` (signoff-i), the release bars on its build (release-1.3-vsu), a
clean ``make LEVEL=vsu_x4 SIGNOFF_FLAGS=--release signoff`` (signoff-x4-e),
and the whole sign-off of the rehearsal ECO as ``vsu_eco`` on the base of
signoff-i (eco-rehearsal-b, recorded in ``runs/eco_rehearsal.rst``). Each ran
in a checkout and build folder of its own. An earlier clean run of
``vsu`` at 690a1d3 (signoff-h) failed the clocks check on a chained clock
leaf, which the layout of release 1.3 fixes (``runs/spare_base.rst``).

Run signoff-i (vsu, clean checkout)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran from a clean checkout of commit e9ebd86 with an empty
build folder and ended with exit status 0. It rebuilt synthesis and the
layout, found the final DEF and netlist equal to the sums of release 1.3, and
passed the sign-off command and every own check:

.. code-block:: text

   PASS release_sums: 6_final.def and 6_final.v of vsu equal those of release 1.3
   PASS rule_report: trunk wiring 0, unpadded 0, reserved-track shapes 0 (all must be 0)
   PASS  lock         2 of 2 items passed, 0 s
   ...
   PASS  slack        36 of 36 items passed, 590 s
   PASS  clocks       16 of 16 items passed, 2603 s
   PASS  drc          3 of 3 items passed, 2996 s
   PASS  mutants      2 of 2 items passed, 3094 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   clock-report     PASS     clock_insertion    insertion delay 323.1 ps max, 312.0 ps register mean on core_clk at SS (limit 350 ps)
   clock-report     PASS     clock_skew         skew 34.1 ps over 16295 registers on core_clk at SS (limit 80 ps)
   vt-share         PASS     slvt_share         5.3% SLVT of 80878 standard cells (limit 35%), RVT 87.8%, LVT 6.9%
   scan-shift       PASS     scan_shift         200 bits through each of 16 chains of up to 1087 flops, 1287 shifts
   placement-check  PASS     placement_grid     1460 signal pin shapes and 2258 reserved tracks on track at 4 origins in N
   spare-check      PASS     spare_cover        worst row site at (230.931, 81.675) is 28.22 um from cluster r2c08 at (245.23, 67.76), 2,356,970 sites in 459 rows (limit 30 um)

The figures: setup +8.1 ps at SS (``fabric_rst_n`` into the fabric reset
synchronizer), hold +8.7 ps at FF (``scan_in[9]``), 124.04 mW of workload
power, drop 1.97% and 1.80%, 1.955 results per cycle over 11,149 cycles,
12,210 um2 of standard cells, SRAM lead -5.4 to +39.0 ps, and the clock slew
that failed signoff-h at 31.1 ps. The mutants check caught 29 of 30 and 19 of
20 in control logic (survivors 7 and 103), the RTL check left 147 of 51,451
compare points to random cycles, and the DRC deck drew 113 of 564 windows
with no judged marker. ``runs/signoff.csv`` took the record, and
``runs/spare_base.rst`` compares it with signoff-g.

Run release-1.3-vsu (vsu, release bars)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/vsu.toml --release -j 4 --out
build/signoff/vsu-release`` ran on the build of signoff-i, with its checkout
moved to commit 5bbdb75, which adds the record of signoff-i to
``runs/signoff.csv`` and changes nothing else, and ended with exit status 0:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   ...
   PASS  drc          3 of 3 items passed, 3048 s
   PASS  mutants      2 of 2 items passed, 3193 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 101 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check gave the figures of signoff-i, with the same survivors and 147
compare points on random cycles.

Run signoff-x4-e (vsu_x4, clean checkout, release bars)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=vsu_x4 SIGNOFF_FLAGS=--release signoff`` ran from a clean
checkout of commit e9ebd86 with an empty build folder and ended with exit
status 0. ``vsu_x4`` places with its own copy of the released placement
script, and no commit of the release changes a script or make rule that it
runs: ``make LEVEL=vsu_x4 -n -B final views`` lists the same 72 commands at
86a05b5 and at e9ebd86, and the same commands at release 1.2 but for the name
of that copy, which is byte for byte the placement script of release 1.2. The
sign-off command ran in release mode, so this one run is both the clean
rebuild and the release bars:

.. code-block:: text

   PASS release_sums: 6_final.def and 6_final.v of vsu_x4 equal those of release 1.1
   PASS rule_report: trunk wiring 0, unpadded 0, reserved-track shapes 0 (all must be 0)
   ...
   PASS  drc          3 of 3 items passed, 3653 s
   PASS  mutants      2 of 2 items passed, 3832 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 121 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vsu_x4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   ...
   placement-check  PASS     placement_grid     1460 signal pin shapes and 2343 reserved tracks on track at 4 origins in N

Every figure equals that of signoff-x4-c: setup +4.4 ps, hold +6.4 ps,
133.38 mW, 3.788 results per cycle over 5,754 cycles, 92,747 cells. Every own
check passed with the figures of signoff-x4-c, with the layout and chain
checks of release 1.3 (which pass over tied spare flops and find none here).
The mutants check kept survivors 8 and 102, the RTL check left 376 of 55,504
compare points to random cycles, and the DRC deck drew 125 of 624 windows,
none with a judged marker. An earlier run of the same command at 86a05b5
(signoff-x4-d) gave the same result.

Release 1.2 was judged by two clean ``make signoff`` runs with ``--record``,
signoff-g (``vsu``) and signoff-x4-c (``vsu_x4``), from clean checkouts of
commit 185bbfa with empty build folders, and by the release bars of both
levels, release-1.2-vsu and release-1.2-x4, at commit d60fc83, which adds
the figures that the two runs recorded. The two clean runs ran side by side,
each in a checkout of its own, with a third run of the release bars beside
them (release-x4-185bbfa, below).

Run signoff-g (vsu, clean checkout)
-----------------------------------

``make LEVEL=vsu signoff`` (8 threads, ``SIGNOFF_JOBS`` 4, ``--record``)
ran from a clean checkout of commit 185bbfa with an empty build folder and an
empty home folder, from 18:35 to 20:35. It rebuilt synthesis and the layout,
and the release sums check found the final DEF and netlist equal to those of
release 1.0. The views' rule report read 0, 0, 0, the routed netlist was
proved equal to the RTL (``EQUIVALENT``, ``scan_en`` held at 0), and the
sign-off command and the own checks followed. The make call ended with exit
status 0:

.. code-block:: text

   PASS release_sums: 6_final.def and 6_final.v of vsu equal those of release 1.0
   PASS rule_report: trunk wiring 0, unpadded 0, reserved-track shapes 0 (all must be 0)
   ...
   PASS  bench        16 of 16 items passed, 1864 s
   PASS  power        4 of 4 items passed, 2410 s
   PASS  drc          3 of 3 items passed, 5704 s
   PASS  mutants      2 of 2 items passed, 5873 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 158 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   ...
   reset-xcheck   PASS     reset_xcheck       no unknown control output in 665 core cycles after the resets, handshakes low and AHB ready at once on each reset
   placement-check PASS     placement_grid     1460 signal pin shapes and 2258 reserved tracks on track at 4 origins in N

Every other check of the command passed (lock, size, placement, structure,
design, grid, lvs, crossings, equiv, electrical, parasitics, slack, corners,
coverage, macros, rtl, ir, routing, gatesim, exceptions, clocks, constrained,
sdc). Every layout, timing and bench figure equals that of signoff-e: setup
+22.5 ps at SS, hold +4.4 ps at FF, 1.955 results per cycle over 11,149
cycles, 69,864 timed endpoints, 78,988 cells, 644,170 um of wire. The own
checks gave the figures of signoff-e (insertion 322.8 ps, skew 39.3 ps, SRAM
lead 10.3 ps mean, SLVT 4.3%, 45.78%, rule report 0, 0, 0, scan shift
through 16 chains, reset check), and the new placement check passed. The
mutants check caught 29 of 30 and 19 of 20 in control logic (survivors 7 and
103, control mutant 91 caught). The equivalence of the RTL again left 185 of
51,451 compare points to 20,000 random cycles.

Two figures moved. The workload power is 123.876 mW against 123.714 mW, and
the static drop 13.795 mV against 13.787 mV (1.97% either way). The sign-off
command takes the power from its own run of the workload on the routed
netlist, and with the changed testbench that run drew other stimulus: 11,113
cycles and 19,847 elements written against 11,149 and 19,949. The
testbench's workload run on the RTL printed the same lines as before, so the
layout and the bench figure are unchanged. ``runs/signoff.csv`` took the new
power. The cause was found in release 1.3 (Netlist workload stimulus, below).

Run signoff-x4-c (vsu_x4, clean checkout)
-----------------------------------------

``make LEVEL=vsu_x4 signoff`` ran in the same way from a second clean
checkout of 185bbfa, from 18:31 to 21:06, and ended with exit status 0. The
release sums check found the final DEF and netlist equal to those of
release 1.1 (run signoff-x4-b):

.. code-block:: text

   PASS release_sums: 6_final.def and 6_final.v of vsu_x4 equal those of release 1.1
   PASS rule_report: trunk wiring 0, unpadded 0, reserved-track shapes 0 (all must be 0)
   ...
   PASS  bench        16 of 16 items passed, 1736 s
   PASS  power        4 of 4 items passed, 2516 s
   PASS  drc          3 of 3 items passed, 6284 s
   PASS  mutants      2 of 2 items passed, 6593 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 157 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vsu_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   ...
   placement-check PASS     placement_grid     1460 signal pin shapes and 2343 reserved tracks on track at 4 origins in N

Every layout, timing and bench figure equals that of signoff-x4-b: setup
+4.4 ps at SS, hold +6.4 ps at FF, 3.788 results per cycle over 5,754
cycles, 75,272 timed endpoints, drop 2.14% and 2.18%, and the own checks'
figures (insertion 319.9 ps, skew 62.1 ps, SRAM lead +5.8 to +32.7 ps, SLVT
4.6% of 92,747 cells, 45.80%, rule report 0, 0, 0). The mutants check caught
29 of 30 and 19 of 20 in control logic (survivors 8 and 102, control mutant
91 caught). The equivalence of the RTL left 376 of 55,504 compare points to
random cycles, as before. The workload power moved from 133.356 to 133.377 mW
for the same reason as on ``vsu``: the command's netlist run of the workload
took 5,734 cycles and wrote 19,912 elements, against 5,754 and 19,874.

Run release-x4-185bbfa (vsu_x4, release bars before the record)
----------------------------------------------------------------

``signoff run signoff/vsu_x4.toml --release -j 4`` ran on a third clean
checkout of 185bbfa holding a copy of the build of signoff-x4-c (its
sign-off folder left out), from 19:04 to 21:03, beside the two runs above. It
ended in ``SIGNOFF PASS vsu_x4: 30 passed; not applicable: frozen, antenna,
rebuilt, levels``, with the record check comparing against the figures of
release 1.1 (``power_mw: 133.38, recorded as 133.36 (within 2.67)``). Since
the record changed after it, this run is not the release run of 1.2.

Runs release-1.2-vsu and release-1.2-x4 (release bars)
-------------------------------------------------------

After commit d60fc83 had added the recorded figures, the checkouts of
signoff-g and signoff-x4-c were moved to it (a fast-forward that changes
``runs/signoff.csv`` and no input of the build), and ``signoff run
signoff/LEVEL.toml --release -j 4 --out build/signoff/release-1.2-LEVEL`` ran
on their builds side by side, from 21:07 to 22:51 (``vsu``) and to 23:12
(``vsu_x4``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5527 s
   PASS  mutants      2 of 2 items passed, 5730 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 154 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  drc          3 of 3 items passed, 6605 s
   PASS  mutants      2 of 2 items passed, 6756 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 151 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vsu_x4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check passed as in the clean runs, and the record check found
each figure equal to ``runs/signoff.csv`` (``power_mw: 123.88, recorded as
123.88`` and ``133.38, recorded as 133.38``).

Release 1.1
-----------

Release 1.1 was judged at commit cbbb655 by three runs: signoff-x4-b (the
clean ``make signoff`` of ``vsu_x4`` with ``--record``), release-1.1-x4 and
release-1.1-vsu (the release bars of each level). The three ran side by side
on one machine, each in a checkout of its own, with DRC draws of ``vsu_x4``
beside them (``runs/drc_coverage.rst``).

Run signoff-x4-b (vsu_x4, clean checkout)
-----------------------------------------

``make LEVEL=vsu_x4 SIGNOFF_JOBS=8 signoff`` ran from a clean checkout of
commit cbbb655 with an empty build folder, at first with
``SIGNOFF_FLAGS="--record --release"``. That first call rebuilt synthesis and
the layout, whose final DEF (``3cb954fd318cf423...``) and netlist
(``e53fae48ab1444b8...``) have the sha256 of the layout judged in
signoff-x4-a, built the views with the rule report at 0, 0, 0, proved the
routed netlist equal to the RTL (``EQUIVALENT``, ``scan_en`` held at 0) and
ran the own checks, all passing; the sign-off command itself refused the two
flags together and ran nothing (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), so the make call
failed. A second ``make LEVEL=vsu_x4 SIGNOFF_JOBS=4 signoff`` in the same
checkout and build found every stage, the views and the equivalence proof up
to date, and ran the sign-off command with ``--record`` and the own checks
again; it printed no failure and no make error:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 113 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  structure    7 of 7 items passed, 149 s
   PASS  placement    4 of 4 items passed, 151 s
   PASS  grid         7 of 7 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 560 s
   PASS  lvs          7 of 7 items passed, 636 s
   PASS  electrical   13 of 13 items passed, 1838 s
   PASS  parasitics   3 of 3 items passed, 1846 s
   PASS  slack        36 of 36 items passed, 1855 s
   PASS  corners      11 of 11 items passed, 1855 s
   PASS  crossings    9 of 9 items passed, 1869 s
   PASS  coverage     3 of 3 items passed, 1926 s
   PASS  bench        16 of 16 items passed, 2213 s
   PASS  power        4 of 4 items passed, 2597 s
   PASS  macros       15 of 15 items passed, 2785 s
   PASS  ir           2 of 2 items passed, 3515 s
   PASS  rtl          7 of 7 items passed, 3701 s
   PASS  routing      6 of 6 items passed, 3936 s
   PASS  gatesim      24 of 24 items passed, 5333 s
   PASS  drc          3 of 3 items passed, 7242 s
   PASS  exceptions   3 of 3 items passed, 7332 s
   PASS  constrained  19 of 19 items passed, 7333 s
   PASS  clocks       16 of 16 items passed, 7334 s
   PASS  sdc          23 of 23 items passed, 7336 s
   PASS  mutants      2 of 2 items passed, 7422 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 144 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vsu_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The recorded figures were written with the values of signoff-x4-a, so
``runs/signoff.csv`` did not change, and every figure equals that of
signoff-x4-a: setup +4.4 ps at SS, hold +6.4 ps at FF, 133.36 mW, 3.788
results per cycle over 5,754 cycles (lane efficiency 0.947), 75,272 timed
endpoints. The mutants check caught 29 of 30 and 18 of 20 in control logic
(survivors 8, 91 and 102). The equivalence of the RTL again left 376 of
55,504 compare points to 20,000 random cycles. The own checks gave the
figures of signoff-x4-a:

.. code-block:: text

   target         verdict  check              figure
   clock-report   PASS     clock_insertion    insertion delay 319.9 ps max, 296.5 ps register mean on core_clk at SS (limit 350 ps)
   clock-report   PASS     clock_skew         skew 62.1 ps over 17646 registers on core_clk at SS (limit 80 ps)
   clock-report   PASS     clock_sram_lead    SRAM clock lead over the register mean 21.0 ps mean, 5.8 ps at u_stream_buf0.g_bank\[0\].g_part\[1\].u_sram.u_macro/clk to 32.7 ps at u_stream_buf1.g_bank\[1\].g_part\[2\].u_sram.u_macro/clk over 21 pins on core_clk at SS (15 +/- 35 ps)
   vt-share       PASS     slvt_share         4.6% SLVT of 92747 standard cells (limit 35%), RVT 86.8%, LVT 8.6%
   utilization    PASS     utilization        45.80% of the core in cells, padding and macros (target 46%, 45.0 to 47.0%)
   utilization    PASS     aspect             3.983:1 core width over height (target 4:1, 3.92 to 4.08)
   rule-report    PASS     rule_report        trunk wiring 0, unpadded 0, reserved-track shapes 0 (all must be 0); report in build/vsu_x4/rule_report.txt
   scan-shift     PASS     scan_shift         200 bits through each of 16 chains of up to 1177 flops, 1377 shifts
   reset-xcheck   PASS     reset_xcheck       no unknown control output in 665 core cycles after the resets, handshakes low and AHB ready at once on each reset

Run release-1.1-x4 (vsu_x4, release bars)
-----------------------------------------

``signoff run signoff/vsu_x4.toml --release -j 4`` ran on a second clean
checkout of commit cbbb655, holding a copy of the build of signoff-x4-b (its
sign-off folder left out), at the same time as signoff-x4-b:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 7286 s
   PASS  constrained  19 of 19 items passed, 7286 s
   PASS  clocks       16 of 16 items passed, 7287 s
   PASS  sdc          23 of 23 items passed, 7288 s
   PASS  drc          3 of 3 items passed, 7381 s
   PASS  mutants      2 of 2 items passed, 7505 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 145 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vsu_x4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check passed as in signoff-x4-b, and the record check found each
figure within its bar of ``runs/signoff.csv``, with the same values.

Run release-1.1-vsu (vsu, release bars)
---------------------------------------

``make LEVEL=vsu SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release signoff`` ran from a
clean checkout of commit cbbb655 with an empty build folder (run alongside
the runs of ``vsu_x4`` below, in a checkout of its own). It rebuilt synthesis
and the layout, and the release sums check found the final DEF and netlist
equal to those of release 1.0 (``006fe5113306dca7...`` for the DEF). The views'
rule report (0, 0, 0), equivalence of the routed netlist (``EQUIVALENT``, with
``scan_en`` held at 0), the whole sign-off command with the release bars and
the own checks followed, and none printed a failure or a make error:

.. code-block:: text

   PASS release_sums: 6_final.def and 6_final.v equal those of release 1.0
   PASS rule_report: trunk wiring 0, unpadded 0, reserved-track shapes 0 (all must be 0)
   ...
   PASS  exceptions   3 of 3 items passed, 6302 s
   PASS  constrained  19 of 19 items passed, 6303 s
   PASS  clocks       16 of 16 items passed, 6304 s
   PASS  sdc          23 of 23 items passed, 6306 s
   PASS  drc          3 of 3 items passed, 6359 s
   PASS  mutants      2 of 2 items passed, 6533 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 167 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check of the command passed as well (lock, size, design,
placement, structure, grid, crossings, lvs, equiv, electrical, parasitics,
slack, corners, bench, rtl, coverage, routing, power, ir, macros, gatesim).
The record check compared the run's 19 figures with ``runs/signoff.csv`` and
found each within its bar; the figures equal those of signoff-e and
signoff-f (setup +22.5 ps, hold +4.4 ps, 123.71 mW, 1.955 results per cycle,
lane efficiency 0.9775). The mutants check caught 29 of 30 and 18 of 20 in
control logic (survivors 7, 91 and 103). The equivalence of the RTL again
left 185 of 51,451 compare points to 20,000 random cycles. The own checks gave
the figures of signoff-e (insertion 322.8 ps, skew 39.3 ps, SRAM lead -12.0
to +41.5 ps, SLVT 4.3%, 45.78%, rule report 0, 0, 0, scan shift through 16
chains, reset check).

Run signoff-x4-a (vsu_x4)
-------------------------

``make LEVEL=vsu_x4 THREADS=8 SIGNOFF_JOBS=10 signoff`` ran at commit
8c1e15c on the working build, whose layout (route-x4-h) was already built, so
it built the views, proved the routed netlist equal to the RTL (``EQUIVALENT``,
``scan_en`` held at 0), ran the whole sign-off command with ``--record`` and
then the own checks. It did not run from a clean checkout. A clean checkout
of the same commit, built with an empty build folder to the final stage
(``make LEVEL=vsu_x4 THREADS=8 final``, exit 0), gave every stage's DEF and
the final netlist with the same sha256 as the working build, so the layout
judged is the one that the committed files build.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 111 s
   PASS  size         2 of 2 items passed, 126 s
   PASS  placement    4 of 4 items passed, 143 s
   PASS  structure    7 of 7 items passed, 146 s
   PASS  bench        16 of 16 items passed, 210 s
   PASS  grid         7 of 7 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  equiv        6 of 6 items passed, 453 s
   PASS  crossings    9 of 9 items passed, 486 s
   PASS  lvs          7 of 7 items passed, 801 s
   PASS  electrical   13 of 13 items passed, 820 s
   PASS  parasitics   3 of 3 items passed, 823 s
   PASS  slack        36 of 36 items passed, 832 s
   PASS  corners      11 of 11 items passed, 832 s
   PASS  macros       15 of 15 items passed, 1014 s
   PASS  rtl          7 of 7 items passed, 1711 s
   PASS  power        4 of 4 items passed, 1781 s
   PASS  gatesim      24 of 24 items passed, 1985 s
   PASS  ir           2 of 2 items passed, 2353 s
   PASS  routing      6 of 6 items passed, 2442 s
   PASS  mutants      2 of 2 items passed, 3032 s
   PASS  drc          3 of 3 items passed, 3044 s
   PASS  exceptions   3 of 3 items passed, 7366 s
   PASS  clocks       16 of 16 items passed, 7368 s
   PASS  constrained  19 of 19 items passed, 7368 s
   PASS  sdc          23 of 23 items passed, 7370 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 183 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vsu_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst setup path runs from a stream buffer 0 operand register into
lane 2's multiplier at SS in the functional mode (+4.4 ps), and the worst hold
path, in both modes, from the write gather into the data pins of a write
buffer regfile at FF (+6.4 ps). The static drop is 2.14% on VDD (15.0 mV) and 2.18% on VSS (15.3 mV),
both at the write buffer regfile ``u_wr_buf.g_half[1]``, and the workload's
power 133.4 mW. The bench gave 3.788 results per cycle over 5,754 cycles
(lane efficiency 0.947). The mutants check caught 29 of 30 and 18 of 20 in
control logic, as on run function-x4-a, whose survivors are analysed in
``runs/function_x4.rst``. Equivalence of the RTL left 376 of 55,504 compare
points to random cycles. ``runs/signoff.csv`` now holds the 17 figures of
``vsu_x4`` beside those of ``vsu``, so the record check had nothing to
compare on this run. The sign-off command's clock check read the
``core_clk`` register mean at 291.7 ps at SS.

The project's own checks of the same run:

.. code-block:: text

   target         verdict  check              figure
   clock-report   PASS     clock_insertion    insertion delay 319.9 ps max, 296.5 ps register mean on core_clk at SS (limit 350 ps)
   clock-report   PASS     clock_skew         skew 62.1 ps over 17646 registers on core_clk at SS (limit 80 ps)
   clock-report   PASS     clock_sram_lead    SRAM clock lead over the register mean 21.0 ps mean, 5.8 ps at u_stream_buf0.g_bank\[0\].g_part\[1\].u_sram.u_macro/clk to 32.7 ps at u_stream_buf1.g_bank\[1\].g_part\[2\].u_sram.u_macro/clk over 21 pins on core_clk at SS (15 +/- 35 ps)
   vt-share       PASS     slvt_share         4.6% SLVT of 92747 standard cells (limit 35%), RVT 86.8%, LVT 8.6%
   utilization    PASS     utilization        45.80% of the core in cells, padding and macros (target 46%, 45.0 to 47.0%)
   utilization    PASS     aspect             3.983:1 core width over height (target 4:1, 3.92 to 4.08)
   rule-report    PASS     rule_report        trunk wiring 0, unpadded 0, reserved-track shapes 0 (all must be 0); report in build/vsu_x4/rule_report.txt
   scan-shift     PASS     scan_shift         200 bits through each of 16 chains of up to 1177 flops, 1377 shifts
   reset-xcheck   PASS     reset_xcheck       no unknown control output in 665 core cycles after the resets, handshakes low and AHB ready at once on each reset

Run signoff-f (vsu, release 1.1)
--------------------------------

``make signoff`` ran for ``vsu`` from a clean checkout of commit 4901d76 with
an empty build folder, which adds the level selection and the release sums
to the build but changes no flow file of ``vsu``. It rebuilt synthesis and the
layout, and the release sums check found the final DEF and netlist equal to
those of signoff-e:

.. code-block:: text

   6_final.def: OK
   6_final.v: OK
   PASS release_sums: 6_final.def and 6_final.v equal those of release 1.0

The views' rule report, equivalence of the routed netlist (``EQUIVALENT``,
with ``scan_en`` held at 0), the whole sign-off command with ``--record`` and
the own checks followed, and none printed a failure or a make error:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6621 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 146 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The recorded figures were written with the same values as those of signoff-e,
so ``runs/signoff.csv`` did not change, and every figure of the run equals
that of signoff-e: setup +22.5 ps at SS, hold +4.4 ps at FF, 1.97% and 1.80%
of static drop, 123.7 mW, 1.955 results per cycle. The equivalence of the RTL
again left 185 of 51,451 compare points to 20,000 random cycles. The own
checks gave the figures of signoff-e too (insertion 322.8 ps, skew 39.3 ps,
SRAM lead -12.0 to +41.5 ps, SLVT 4.3%, 45.78%, rule report 0, 0, 0, scan
shift through 16 chains, reset check).


Run signoff-e
-------------

``make signoff`` ran from a clean checkout of commit 2ade957 with no build
folder, with the default thread count of 8 and ``signoff run -j 4 --record``.
It rebuilt synthesis, the layout (run route-lanes2-e) and the views, proved
the routed netlist equal to the RTL, ran the whole sign-off command in both
modes and then the project's own checks, and exited 0 after about 2 hours 20
minutes, about 2 hours of it in the sign-off command. Every stage's DEF
has the same sha256 as in run route-lanes2-d (commit 2b2d509), so the two
layouts are one. While the sign-off command ran, the checkout was moved on to
commit 806f2b1, which changed only records, the integration notes, the layout
check's handling of an unreadable DEF, and the own checks' scan shift, which
now traces every scan flop and shifts through the routed netlist. The own
checks ran from that commit.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 84 s
   PASS  placement    4 of 4 items passed, 89 s
   PASS  structure    7 of 7 items passed, 96 s
           note: constant outputs that are listed: 65
           note: unread inputs that are listed: 50
   PASS  design       14 of 14 items passed, 107 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  crossings    9 of 9 items passed, 248 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 489 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 698 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  rtl          7 of 7 items passed, 1474 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 185 of 51451 compare points rest on 20000 random cycles (g_lane[0].u_lane.s1_slice_high[10], g_lane[0].u_lan
   PASS  bench        16 of 16 items passed, 1568 s
   PASS  macros       15 of 15 items passed, 1574 s
   PASS  coverage     3 of 3 items passed, 1677 s
   PASS  electrical   13 of 13 items passed, 2046 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 2052 s
   PASS  corners      11 of 11 items passed, 2058 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        36 of 36 items passed, 2058 s
           note: paths that touch fakeram7_256x32, fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  power        4 of 4 items passed, 2065 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x32, fakeram_256x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, s
   PASS  ir           2 of 2 items passed, 2571 s
           note: static, with ideal supplies: VDD over its 69 pin shapes on M9; VSS over its 69 pin shapes on M9
   PASS  routing      6 of 6 items passed, 3229 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 3912 s
   PASS  drc          3 of 3 items passed, 6163 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 113 of the die's 564 windows; --seed draws others
           note: 46231 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6414 s
           note: survivor 7 (all): rtl/vsu_sequencer.sv:538: u_sequencer.src1_rot_held[3] inverted (Yosys's $dff, pin Q, bit 3 of 4)
           note: survivor 91 (control): rtl/vsu_stream_buf.sv:105: u_stream_buf0.next_read_parity stuck at 0
           note: survivor 103 (control): rtl/vsu_stream_buf.sv:207: 'read_valid_2 || rot_changed_2' stuck at 1 as the condition of 'for (int j 
   PASS  exceptions   3 of 3 items passed, 6706 s
   PASS  constrained  19 of 19 items passed, 6708 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n
   PASS  clocks       16 of 16 items passed, 6708 s
   PASS  sdc          23 of 23 items passed, 6711 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 190 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: bench_results_per_cycle=1.955 bench_lanes=2 bench_cycles=11149 synth_cells=66278
            die_area_um2=54415 core_area_um2=53167 cell_area_um2=12018 wire_length_um=6.4417e+05
            power_mw=123.71 period_ns=1 setup_slack_ns=0.022465 hold_slack_ns=0.004356
            timed_endpoints=69864 exceptions=10 excepted_endpoints=1148 max_delays_ns=1
            lane_efficiency=0.9775

The worst setup path is the fabric reset input into its core-side
synchronizer at SS (+22.5 ps), and the worst hold path is ``scan_in[2]`` into
the scan input of a shadow register at FF (+4.4 ps), in both modes. The static
drop is 1.97% on VDD (13.8 mV) and 1.80% on VSS (12.6 mV), both at the write
buffer regfile ``u_wr_buf.g_half[0]``. The mutant survivors are the held
rotation (7, shown in `Mutant survivors <mutants.rst>`_ to change no output)
and two in the control draw (91, 103), within the bars. ``runs/signoff.csv``
holds the 17 figures that ``--record`` wrote, so the record check had nothing
to compare on this run and reads N/A.

The project's own checks of the same run:

.. code-block:: text

   target         verdict  check              figure
   clock-report   PASS     clock_insertion    insertion delay 322.8 ps max, 302.0 ps register mean on core_clk at SS (limit 350 ps)
   clock-report   PASS     clock_skew         skew 39.3 ps over 16295 registers on core_clk at SS (limit 80 ps)
   clock-report   PASS     clock_sram_lead    SRAM clock lead over the register mean 10.3 ps mean, -12.0 ps at u_stream_buf1.g_bank\[1\].g_part\[3\].u_sr
   vt-share       PASS     slvt_share         4.3% SLVT of 78988 standard cells (limit 35%), RVT 88.8%, LVT 6.9%
   utilization    PASS     utilization        45.78% of the core in cells, padding and macros (target 46%, 45.0 to 47.0%)
   utilization    PASS     aspect             3.981:1 core width over height (target 4:1, 3.92 to 4.08)
   rule-report    PASS     rule_report        trunk wiring 0, unpadded 0, reserved-track shapes 0 (all must be 0); report in build/vsu/rule_report.txt
   scan-shift     PASS     scan_shift         200 bits through each of 16 chains of up to 1087 flops, 1287 shifts
   reset-xcheck   PASS     reset_xcheck       no unknown control output in 665 core cycles after the resets, handshakes low and AHB ready at once on each

The rule report of the final layout:

.. code-block:: text

   clock trunk wiring below M6 beyond pin access        0  0.00 um on 96 trunk nets, 96 of them routed
   listed cells without padding                        0  of 42601 listed cells
   block shapes on reserved tracks                     0  wires and vias 0, pins 0, grid 0; reserved tracks M6 456, M7 1802

The views' read-back ran on the same views and is recorded in the Gila-VSU
integration notes.

Release bars
------------

``signoff run signoff/vsu.toml --release -j 4`` then ran on the same checkout,
moved to commit 62eb84a (which adds this record and the recorded figures), with
the build of signoff-e. Every check passed again, and the record check
compared the run's figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Run of route-lanes2-c
---------------------


The whole sign-off command ran on the routed database of run route-lanes2-c
(commit b28cff4, RTL as frozen at 9121af0) in both modes, with ``-j 4``. It took
over 90 minutes, most of it in the DRC windows and the constraint audits.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   FAIL  structure    4 of 6 items passed
           fail constant_output: 65 constant outputs not listed under [[allow]]
           fail unread_input: 50 unread inputs not listed under [[allow]]
   FAIL  grid         6 of 7 items passed
           fail pins: 321650 supply pins are on no net of their kind: FILL_0_1011/VDD, ...
   PASS  equiv        6 of 6 items passed
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 422 crossings with no [[crossing]] entry
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.066 % (at most 2.5), 21.5 mV at u_wr_buf.g_half[0].u_sram.u_macro
           fail drop/VSS: 3.0669 % (at most 2.5), 21.5 mV at u_wr_buf.g_half[0].u_sram.u_macro
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 113 of the die's 564 windows
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for vsu
   figures: setup_slack_ns=0.022389 hold_slack_ns=0.005634 power_mw=123.45
            lane_efficiency=0.9775 die_area_um2=54415 synth_cells=66278
   SIGNOFF FAIL vsu (not signed off): 24 passed; failed: structure, crossings, grid, ir, record

Three of the failures had causes outside the design. The constant outputs are
the AXI side fields that the interface fixes and the upper AWLEN bits, and the
unread inputs are AHB-Lite and ID bits that the interface ignores; both are now
listed with their reasons. The crossings were not yet described: the ENABLE
level and the two handshake halves are synchronizers, the clear flag and the
status word are held data behind them, the resets reach their synchronizers,
and the reset pin also reaches the handshake registers behind each port
through the gated outputs, which the synchronized reset clears two edges later.
The fill cells' supply pins were left unconnected because the finish step ran
``global_connect`` without connection rules, which a DEF does not carry.

After these changes the affected checks ran again on the same routed database
with its fill connected (finish step and GDS rebuilt from the ECO database):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    9 of 9 items passed
           note: listed with a reason, and not verified: other/core_rst_n

``runs/signoff.csv`` was then written by a ``--record`` run of the size and
placement checks, so it holds only their figures; the timing, power and bench
figures wait for the next whole run, which is why the record check stays on
the pending list.

The IR drop stayed open on that run. The worst point is the write buffer regfile at the
north centre, where two regfiles and the control bit vector SRAM stand over the
lanes, the busiest logic of the unit. The grid feeds it through M5 collectors
that reach M8 straps every 20 um, and the drop is 21.5 mV against 15.75 mV.
Denser M8 straps over the centre, or wider M5 collectors there, are the next
step. The macro powers are the specification's figures on typical-only views,
so the drop is an estimate.

Netlist workload stimulus
-------------------------

The reseeding of ``$urandom`` that the sign-off command's notes on function
describe plays no part: the bench calls no ``$urandom``, the activity run
starts from zeros like the RTL run, and the gate runs of the workload on the
routed netlist took 11,113 cycles from all three random starts and from all
ones alike. The cause is the order in which the simulator runs the bench's
processes on a ``core_clk`` edge, since the descriptor and completion ports
and the three memory models draw from the one xorshift in the same time step,
and in the workload the only draw whose value matters is read manager 1's
choice between ARID 0 and ARID 1 when both have a beat due. The R check of
read manager 0 makes the simulator run the memory model of read manager 0
after those of read manager 1 and the write manager in the netlist build,
where the RTL build, and the netlist build with the bench of release 1.1, run
it first; a netlist run of the workload with only that check taken out took
11,149 cycles and wrote 19,949 elements again. With each such choice printed,
the RTL and netlist runs agree up to the third choice, at cycle 82, where the
RTL run takes ARID 0 and the netlist run ARID 1. The gate runs on the
synthesis netlist, whose build runs the write manager's model before both read
models, have taken 11,121 cycles under both benches for the same reason. The
power moves only through this stimulus: netlist, parasitics, power script and
constraints are those of release 1.1, every pin is annotated in both runs, and
the 0.13% rise comes from 1,857.8 nJ over 14,997 ns against 1,859.7 nJ over
15,032 ns for the same 16 descriptors.

This is a weakness of the testbench, kept as a listed item: its stimulus
depends on the order in which the simulator schedules processes that share one
random stream. A random stream of its own for each memory model and port
would remove it; ``tb/`` was not changed in release 1.3.
