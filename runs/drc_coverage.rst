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

