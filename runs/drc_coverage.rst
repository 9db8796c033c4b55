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

vsu
---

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

vsu_x4
------

The first row is the draw of run signoff-x4-a on the GDS of route-x4-h in the
working build; seeds 2 and 3 ran on the GDS of the clean checkout of the same
commit, which has the same geometry and differs only in its date records:

.. code-block:: text

   signoff run signoff/vsu_x4.toml --only drc --seed N -j 3 --out build/signoff/vsu_x4-drc-N    (N = 2, 3)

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

The three draws cover 252 of the 624 windows (40.4%), and 244 of the 472 that
do not lie mostly over the SRAMs (51.7%). That is short of most of the die:
seeds 4 and 5 were started and stopped after about 30 of their 125 windows
each, to land this work, and none of their windows is counted. Two earlier
seeds on the GDS of route-x4-f, before its ECO, were stopped as well. Every
finished draw passed with no judged marker. The stock markers, by rule:

.. code-block:: text

   GATE.S.1 22, LIG.LISD.S.7 18, LIG.S.4-5 19404, M1.S.2 19284, M4.S.3 98, M4.S.4 79, M4.S.5 8241, M5.S.5 14, V0.S.1 9, V2.M3.AUX.2 89564, V5.M6.AUX.2 8540, V7.M8.AUX.2 7480
