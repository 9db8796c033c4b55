Spare cell check
================

``make spare-check`` runs ``scripts/spare_check.py`` on the final DEF of
``vsu``, and ``make signoff`` runs it among the own checks of that level
only. It reads the DEF's rows, components and net connections, the kit's LEF
files and the mix of one cluster in ``flow/vsu/spare_mix.txt``. A missing
file, a statement it cannot parse, a count of components or nets that differs
from the section's header, or a master in no LEF gives ``FAIL spare_inputs``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Verdict
     - Judges
   * - spare_cells
     - 51 clusters (``--clusters``), none missing from a line of the grid, and
       in each exactly the kinds, counts and masters of the mix, so a resized
       spare fails. Names must read ``spare_<cluster>_<kind>_<k>``.
   * - spare_usage
     - No spare has an input off its cluster's tie-low net or a loaded output.
       With ``--allow-used`` the used spares are listed and the verdict passes,
       for the run after a metal-only ECO.
   * - spare_ties
     - Each ``spare_<cluster>_low`` is driven by the cluster's TIELO and
       reaches every input of its free spares and nothing else. A floating
       spare input fails, used or not.
   * - spare_outputs
     - No output of a free spare has a load. The TIEHI output is among them.
   * - spare_chains
     - CLK, SI and SE of each spare flop are on the tie-low net and QN has no
       load, so the flop is no clock tree sink and in no scan chain.
   * - spare_cover
     - The Manhattan distance from each site centre of every ``ROW`` to the
       nearest cluster, placed at the mean of its cells' centres, is at most
       30 um (``--cover-limit``).
   * - spare_area
     - The spares' LEF area is 1% to 2% (``--area-share``) of the standard
       cells of the DEF, spares included, with taps, fillers, decaps and macros
       left out.

The cover is exact over all 2,356,970 sites without visiting each: along a
row, the distance to the nearest cluster between two cluster abscissas is a
tent, so only the two sites at each peak and the row ends are evaluated. A
brute-force evaluation of every site with NumPy gave the same worst site and
distance on the placed and final DEFs of spare-a, whole and with sets of one
to seventeen clusters removed. The check takes about 10 s on a final DEF and
needs no package outside the standard library.

Layout spare-a
--------------

Layout spare-a was built from the working tree after 86a05b5, with the
spare clusters that 2337991 commits. ``make spare-check`` on its final DEF::

   PASS spare_cells: 51 clusters of 31 cells (4 inv, 4 buf, 1 buf4, 3 nand2, 3 nor2, 2 and2, 2 or2, 1 xor2, 1 xnor2, 2 aoi21, 2 oai21, 1 aoi22, 2 oai22, 1 dff, 1 tielo, 1 tiehi), 1,581 cells, 164.3 um2
   PASS spare_usage: all 1,581 spares free
   PASS spare_ties: 3,111 inputs of 1,581 free spares on their cluster's tie-low net, 51 tie-low nets reach nothing else
   PASS spare_outputs: 1,530 outputs of free spares unloaded, 51 TIELO outputs on their tie nets only
   PASS spare_chains: 51 spare flops with CLK, SI and SE on their tie-low net and QN unloaded: no tree sink, in no chain
   PASS spare_cover: worst row site at (230.931, 81.675) is 28.22 um from cluster r2c08 at (245.23, 67.76), 2,356,970 sites in 459 rows (limit 30 um)
   PASS spare_area: 164.3 um2 of spares, 1.35% of 12,209 um2 of standard cells, spares included (plan 1 to 2%)

The worst site lies in the pocket of rows between the write buffer and the
mask buffer, 1.8 um inside the limit. On the placed DEF the verdicts are the
same, with a share of 1.42% of 11,563 um2 before the clock tree and hold
buffers. On the final DEF of signoff-g (release 1.2) the check reads
12,018 um2 of standard cells, the figure of the release record.

Release base
------------

In run signoff-i (``make signoff`` of commit e9ebd86 from a clean checkout),
the spare check passed on the final DEF of the release base with the figures
of spare-a but the standard-cell area, 12,210 um2 against 12,209 um2. On the
rehearsal ECO (run eco-rehearsal-b) it ran with ``--allow-used`` and listed
the seven spares that the ECO took (``runs/eco_rehearsal.rst``).

Failing cases
-------------

The two bad layouts were copies of the final DEF of spare-a made by the
Python below, with ``SOURCE`` the DEF and ``FOLDER`` a scratch folder. The
first removes cluster ``r1c07`` with its 31 components, its tie-low net and
its supply connections, and lowers the section counts to match. The second
takes input B of ``spare_r2c05_nand2_1`` off its tie-low net::

   import re
   text = open(SOURCE).read()
   removed, count = re.subn(r"^    - spare_r1c07_\w+ .*?;\n", "", text, flags=re.S | re.M)
   removed = re.sub(r"\( spare_r1c07_\w+ (VDD|VSS) \) ?", "", removed)
   removed = re.sub(r"^COMPONENTS (\d+) ;", lambda m: "COMPONENTS %d ;" % (int(m.group(1)) - 31), removed, flags=re.M)
   removed = re.sub(r"^NETS (\d+) ;", lambda m: "NETS %d ;" % (int(m.group(1)) - 1), removed, flags=re.M)
   assert count == 32
   open(FOLDER + "/cluster_removed.def", "w").write(removed)
   untied, count = re.subn(r" \( spare_r2c05_nand2_1 B \)", "", text)
   assert count == 1
   open(FOLDER + "/input_untied.def", "w").write(untied)

Removing the cluster fails the count and the grid, and leaves the rows
around it 37.5 um from the nearest cluster. The untied input fails the ties
alone, since the spare has no other connection and so does not count as
used::

   FAIL spare_cells: 50 clusters, 51 planned; line r1 lacks r1c07
   FAIL spare_cover: worst row site at (202.041, 44.685) is 37.52 um from cluster r1c08 at (230.77, 35.90), 2,356,970 sites in 459 rows, beyond the limit of 30 um

   FAIL spare_ties: spare_r2c05_nand2_1/B floats

The other verdicts passed in both cases and the exit status was 1. On the
final DEF of signoff-g, which has no spares, every verdict fails and
``make spare-check`` stops with an error::

   FAIL spare_cells: 0 clusters, 51 planned
   FAIL spare_usage: no spare cell in the DEF
   FAIL spare_ties: no spare input on a tie-low net
   FAIL spare_outputs: no spare output checked
   FAIL spare_chains: no spare flop checked
   FAIL spare_cover: no cluster covers the 2,356,970 row sites
   FAIL spare_area: 0.0 um2 of spares, 0.00% of 12,018 um2 of standard cells, spares included (plan 1 to 2%)

Copies of the placed DEF of spare-a with other faults, edited by hand and
not kept, gave the verdicts below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault in the copy
     - Verdict
   * - ``spare_r0c03_nand2_0`` resized to ``NAND2xp5``
     - FAIL spare_cells, ``is NAND2xp5_ASAP7_75t_R, not NAND2x1_ASAP7_75t_R``
   * - input A of ``spare_r0c03_nand2_0`` moved to a logic net and its
       output added to another
     - FAIL spare_usage, both pins named; with ``--allow-used`` every verdict
       passes and the line lists the spare
   * - CLK of ``spare_r2c05_dff_0`` moved to ``core_clk``
     - FAIL spare_usage and FAIL spare_chains; with ``--allow-used`` both pass
       and 50 spare flops are checked
   * - input A of ``spare_r2c05_inv_1`` moved to the tie-low net of ``r2c06``
     - FAIL spare_usage and FAIL spare_ties
   * - the file cut in half
     - FAIL spare_inputs, no NETS section
   * - a path that does not exist
     - FAIL spare_inputs, cannot read

Chain checks
------------

The layout check (``scripts/check_layout.py``, on the placed DEF) and the
chain tracer of the scan shift (``tests/scan/chains.py``, on the final
netlist) leave out of the chains exactly the flops whose name begins with
``spare_`` and whose CLK is on the output net of a TIELO or TIEHI cell. Every
other scan flop must still lie on a chain, a spare flop whose clock an ECO
has connected included. Each counts the flops it left out in its passing line
only when there are any, so the lines of ``vsu_x4`` do not change.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Input
     - Line
   * - placed DEF of signoff-g
     - ``PASS scan chains 16 chains, core_clk 1086 to 1087 flops, fabric_clk 155``
   * - placed DEF of spare-a
     - ``PASS scan chains 16 chains, core_clk 1086 to 1087 flops, fabric_clk 155, 51 tied spare flops outside the chains``
   * - final netlist of signoff-g
     - ``scan_chains: 16 chains of 155 to 1087 flops``
   * - final netlist of spare-a
     - ``scan_chains: 16 chains of 155 to 1087 flops, 51 tied spare flops outside the chains``

check-layout ran with the arguments of its target and the placed DEF in place
of ``$<``. On the placed DEF and final netlist of signoff-x4-c both scripts
gave output identical to that of their versions at 86a05b5, and the tracer
wrote the same chain lengths. At 86a05b5 the tracer fails the final netlist
of spare-a with ``51 scan flops in no chain, first spare_r0c00_dff_0``.

Each script was run on three copies of the placed DEF and the final netlist
of spare-a:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault in the copy
     - Verdict of both scripts
   * - the scan inputs of ``g_lane[0].u_lane.result[0]`` and
       ``g_lane[0].u_lane.result[18]``, two flops apart on a chain, swapped
     - FAIL, 2 scan flops in no chain, first ``g_lane[0].u_lane.result[0]$_DFFE_PP_``
   * - ``spare_r1c07_dff_0`` renamed ``r1c07_dff_0``, its clock still tied
     - FAIL, 1 scan flops in no chain, first ``r1c07_dff_0``
   * - CLK of ``spare_r2c05_dff_0`` moved from its tie-low net to ``core_clk``
     - FAIL, 1 scan flops in no chain, first ``spare_r2c05_dff_0``

check-layout failed its scan chains verdict alone and ended with
``check_layout: 1 checks failed``; the tracer printed ``FAIL scan_chains:``
with the same reason and exited with status 1.

Limits
------

The cluster count of 51 is held in the script and has to follow
``spare_centres`` in ``flow/vsu/spares.tcl`` by hand; a missing cluster at the
end of a line or a whole missing line is caught by the count and not by the
grid. The cover is measured to the mean of a cluster's cells, which spread
over about 5 um by 2 um, so a given kind of spare can lie a few microns
further from a site than the figure says.
