DRC beyond the sample
=====================

The sign-off command's DRC check runs the kit's deck on a fifth of the die's
windows of about 10 um, drawn by its own sampling, and ``--seed`` draws
others. On the final GDS of each level the check was run again with further
seeds, each alone and with its own output folder, and
``scripts/drc_coverage.py`` joined the draws: it reads the window GDS files
of each run, finds the window that each one clips, and counts the windows
covered and the markers. The table's first row is the draw of the whole
sign-off run. "Judged markers" are the check's violations; "stock markers"
lie in the rules that the kit's stock blocks break too, which the check
counts and does not judge.

vsu, release 1.0
----------------

The GDS of release 1.0 (run signoff-e, commit 2ade957), with the checkout of
commit 62eb84a:

.. code-block:: text

   signoff run signoff/vsu.toml --only drc --seed N -j 3 --out build/signoff/vsu-drc-N    (N = 2 to 7)
   python3 scripts/drc_coverage.py --name vsu --die 462.24 117.72 build/signoff/vsu build/signoff/vsu-drc-N ... \
     --def build/vsu/6_final.def --lef build/kit/fakeram_256x64.lef build/kit/fakeram7_256x32.lef build/kit/fakeregfile_128x64.lef

.. list-table::
   :header-rows: 1

   * - seed
     - windows drawn
     - new
     - covered
     - drc
     - judged markers
     - stock markers
   * - vsu
     - 113
     - 113
     - 113
     - pass
     - 0
     - 46231
   * - 2
     - 113
     - 63
     - 176
     - pass
     - 0
     - 46521
   * - 3
     - 113
     - 50
     - 226
     - pass
     - 0
     - 46545
   * - 4
     - 113
     - 35
     - 261
     - pass
     - 0
     - 46356
   * - 5
     - 113
     - 19
     - 280
     - pass
     - 0
     - 48256
   * - 6
     - 113
     - 13
     - 293
     - pass
     - 0
     - 49719
   * - 7
     - 113
     - 9
     - 302
     - pass
     - 0
     - 47642

The seven draws cover 302 of the 564 windows (53.5%). The sampling never
draws a window that lies mostly over the SRAMs, which are black boxes with no
drawn layout here: 121 windows do, and 302 of the other 443 are covered
(68.2%). Each further seed found fewer new windows (63, 50, 35, 19, 13, 9), so
the draws gather on the same windows, and more seeds would add little.

Every draw passed with no judged marker. The stock markers of all seven
draws together, by rule (a window drawn twice counts twice):

.. code-block:: text

   LIG.LISD.S.7 76, LIG.S.4-5 43444, M1.S.2 43408, M4.S.3 149, M4.S.4 95, M4.S.5 13960, M5.S.5 26, V0.S.1 27, V2.M3.AUX.2 195165, V5.M6.AUX.2 18618, V7.M8.AUX.2 16302

vsu, release 1.3
----------------

The GDS of release 1.3 (run signoff-i, commit e9ebd86), with seeds 2 to 7
run on its build in the checkout of that run (at commit 5bbdb75, whose flow
is that of e9ebd86), seed 2 and 3 alone and seeds 4 to 7 side by side, each
with ``-j 3``:

.. code-block:: text

   signoff run signoff/vsu.toml --only drc --seed N -j 3 --out build/signoff/vsu-drc-N    (N = 2 to 7)
   python3 scripts/drc_coverage.py --name vsu --die 462.24 117.72 build/signoff/vsu build/signoff/vsu-drc-N ... \
     --def build/vsu/6_final.def --lef build/kit/fakeram_256x64.lef build/kit/fakeram7_256x32.lef build/kit/fakeregfile_128x64.lef

.. list-table::
   :header-rows: 1

   * - seed
     - windows drawn
     - new
     - covered
     - drc
     - judged markers
     - stock markers
   * - vsu
     - 113
     - 112
     - 112
     - pass
     - 0
     - 46335
   * - 2
     - 113
     - 62
     - 174
     - pass
     - 0
     - 46334
   * - 3
     - 113
     - 49
     - 223
     - pass
     - 0
     - 46719
   * - 4
     - 113
     - 35
     - 258
     - pass
     - 0
     - 46544
   * - 5
     - 113
     - 19
     - 277
     - pass
     - 0
     - 48076
   * - 6
     - 113
     - 13
     - 290
     - pass
     - 0
     - 49364
   * - 7
     - 113
     - 10
     - 300
     - pass
     - 0
     - 47090

The seven draws cover 300 of the 564 windows (53.2%); 121 windows lie mostly
over the SRAMs and none of them was drawn, so 300 of the other 443 are
covered (67.7%). The sign-off run's own draw of 113 windows clips 112
distinct windows by the script's count. Every draw passed with no judged
marker. The stock markers of all seven draws together, by rule:

.. code-block:: text

   LIG.LISD.S.7 892, LIG.S.4-5 43020, M1.S.2 42993, M4.S.3 205, M4.S.4 131, M4.S.5 14268, M5.S.5 34, V0.S.1 230, V2.M3.AUX.2 193733, V5.M6.AUX.2 18744, V7.M8.AUX.2 16212

vsu_x4
------

The GDS of release 1.1, rebuilt from a clean checkout of commit cbbb655 (run
signoff-x4-b, the layout route-x4-h, final DEF and netlist equal by sha256 to
those of signoff-x4-a). The first row is the draw of the whole sign-off run
signoff-x4-b; seeds 2 to 8 ran in a second checkout of the same commit with a
copy of that build, each with its own output folder, two to four side by
side at 3 or 4 cores each:

.. code-block:: text

   signoff run signoff/vsu_x4.toml --only drc --seed N -j 4 --out build/signoff/vsu_x4-drc-N    (N = 2 to 8; 2, 4, 6 with -j 3)
   python3 scripts/drc_coverage.py --name vsu_x4 --die 479.628 122.04 build/signoff/vsu_x4 build/signoff/vsu_x4-drc-N ... \
     --def build/vsu_x4/6_final.def --lef build/kit/fakeram_256x64.lef build/kit/fakeram7_256x32.lef build/kit/fakeregfile_128x64.lef

.. list-table::
   :header-rows: 1

   * - seed
     - windows drawn
     - new
     - covered
     - drc
     - judged markers
     - stock markers
   * - vsu_x4
     - 125
     - 125
     - 125
     - pass
     - 0
     - 51605
   * - 2
     - 125
     - 74
     - 199
     - pass
     - 0
     - 50023
   * - 3
     - 125
     - 53
     - 252
     - pass
     - 0
     - 51125
   * - 4
     - 125
     - 39
     - 291
     - pass
     - 0
     - 49635
   * - 5
     - 125
     - 23
     - 314
     - pass
     - 0
     - 51747
   * - 6
     - 125
     - 15
     - 329
     - pass
     - 0
     - 48894
   * - 7
     - 125
     - 8
     - 337
     - pass
     - 0
     - 50380
   * - 8
     - 125
     - 8
     - 345
     - pass
     - 0
     - 48717

The eight draws cover 345 of the 624 windows (55.3%). 152 windows lie mostly
over the SRAMs, and the sampling drew 11 of them; 334 of the other 472 are
covered (70.8%). The new windows per seed fell from 74 to 8 (74, 53, 39, 23,
15, 8, 8), so the draws gather on the same windows, as on ``vsu``, and more
seeds would add little. Every draw passed with no judged marker. Seeds 2 and
3 gave the same counts of new windows and markers as when they ran on the
clean build of commit 8c1e15c. The stock markers of all eight draws
together, by rule (a window drawn twice counts twice):

.. code-block:: text

   GATE.S.1 66, LIG.LISD.S.7 72, LIG.S.4-5 51146, M1.S.2 51038, M4.S.3 292, M4.S.4 229, M4.S.5 21175, M5.S.5 38, V0.S.1 31, V2.M3.AUX.2 236284, V5.M6.AUX.2 22287, V7.M8.AUX.2 19468
