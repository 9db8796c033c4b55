ECO rehearsal
=============

The rehearsal takes the metal-only ECO path of release 1.3 once through a
small change in control logic: the case ``tests/cases/eco_rehearsal``, built
as the configuration ``vsu_eco`` on the spare base of ``vsu`` (the final
layout of ``vsu`` with its 51 spare clusters). This record gives the change,
its patches and change list, the runs on the sources, and the layout ECO with
its sign-off.

The change
----------

STATUS gets bit 3, AHB_ERROR. It is set by the first cycle of every ERROR
response of the AHB-Lite slave and held until a fabric reset; a core reset
leaves it alone, as it leaves CTRL. Software that polls STATUS can then see
that an access was refused, which today shows only as HRESP on the bus.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x08
     - STATUS
     - RO
     - 0x0000_0000
     - [0] IDLE, [1] CORE_RESET, [2] SHADOW_VALID, [3] AHB_ERROR (new),
       [6:4] QUEUE_LEVEL

The flag is a new register, ``u_ahb_regs.error_seen``, on the ungated
``fabric_clk`` tree with the synchronous reset of the slave's other registers
(``fabric_rst_n`` joined with ``test_mode``). It fits the spare cells as
follows.

- The spare flop (SDFHx1) has no reset pin and only QN, so its D takes
  ``fabric_reset_n & (AHB_ERROR | error_first)`` from a NAND2 of the flop's own
  QN and the inverted ``error_first``, followed by an AND2 with the reset.
  That is the function that synthesis gives the RTL register, with the same
  polarity, so the flop can stand for it register for register.
- The read multiplexer has no net that decodes STATUS alone (data_index 2),
  so two NOR2 cells decode it from the index flops and the flag, a NAND2
  joins the halves, and a NAND2 with the inverted bit 3 of the old
  multiplexer drives the port buffer of ``ahb_hrdata[3]`` in place of the old
  inverter. The new term is 0 unless data_index is 2, where the old
  multiplexer gave 0, so bit 3 of every other register reads as before.

In all, one flop and six gates of three kinds (NAND2 three times, NOR2 twice,
AND2 once). The clock comes from an ungated leaf, since the only clock gates
in the netlist are the two in the lanes.

Patches
-------

``rtl.patch`` changes ``rtl/vsu_ahb_regs.sv`` only: the register and bit 3
of the STATUS case of the read multiplexer (11 lines added, 1 changed).
``bench.patch`` adds one check to the ahb run of ``tb/vsu_tb.sv``: after the
slave's ERROR responses STATUS must read AHB_ERROR 1, and after a fabric reset
0. The bench's exact STATUS reads (0x2 with the core in reset, 0x5 after the
release, and 0x2 in the core_reset run) already require the bit to be 0
before the first ERROR response and through a core reset. Make applies both
patches to copies in ``build/vsu_eco/rtl`` and ``build/vsu_eco/tb``
(``make eco-rtl``); a patch that does not apply without fuzz stops the build.

Change list
-----------

``tests/cases/eco_rehearsal/change.txt`` names these nets of the base's final
netlist. Each was checked in the netlist of the spare base and in that of
release 1.2, where it has the same driver and function.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Net or cell
     - Driver
     - Function
   * - ``_016450_``
     - load buffer of the ``u_ahb_regs.error_first`` flop
     - inverted ``error_first``, the flop's output net as synthesized
   * - ``_045093_``
     - OR2 ``_094945_``
     - ``fabric_rst_n | test_mode``, the fabric domain's reset
   * - ``_003959_``
     - QN of ``u_ahb_regs.data_index[1]``
     - inverted ``data_index[1]``
   * - ``_032020_``
     - inverter ``_081917_``
     - ``data_index[0]``
   * - ``_032068_``
     - OR2 ``_081965_``
     - ``data_index[2] | data_index[3]``
   * - ``_032097_``
     - OA331 ``_081997_``
     - inverted bit 3 of the read multiplexer
   * - ``output849``
     - port buffer of ``ahb_hrdata[3]``
     - its input A moves to the new net ``eco_hrdata_3``

The flop's clock is ``ungated:fabric_clk`` and its reset ``_045093_``.

Bench
-----

``make eco-bench`` runs the sign-off command's lock, design and bench checks
on ``vsu_eco``, the patched RTL with the patched bench. All twelve runs ended
in BENCH PASS, with the figures of ``vsu`` (1.955 results per cycle over
11,149 cycles).

The patched bench on the unpatched RTL was run once by hand, from a scratch
copy of the project with only ``bench.patch`` applied (``signoff run
signoff/vsu.toml --only design,bench``). The ahb run failed and the other
eleven passed:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 128 s
           fail run/test=ahb: BENCH FAIL with 1 errors, after: 439.56 ns ERROR STATUS 00000005 after ERROR responses, expected AHB_ERROR 1

Equivalence
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Compared
     - Against
     - Verdict
   * - ``build/vsu_eco/synth/vsu.v`` (the patched RTL synthesized with 4
       threads, 66,650 cells)
     - patched RTL
     - EQUIVALENT, 27 s
   * - the final netlist of the trial stage run (below)
     - unpatched RTL, ``make eco-equivalence-negative``
     - NOT-EQUIVALENT (exit 1) at ``ahb_hrdata[3]``, 1 min 55 s; the target
       printed ``PASS eco_unpatched_equivalence``
   * - a scratch ECO netlist: the final netlist of release 1.2 with the change
       list applied by a script and a stand-in spare flop on
       ``clknet_leaf_0_fabric_clock_root4492``
     - unpatched RTL, ``make eco-equivalence-negative``
     - NOT-EQUIVALENT (exit 1) at ``ahb_hrdata[3]``, 2 min 20 s; the target
       printed ``PASS eco_unpatched_equivalence``
   * - the final netlist of release 1.2, unchanged
     - unpatched RTL, ``make eco-equivalence-negative``
     - EQUIVALENT, 39 s; the target printed ``FAIL eco_unpatched_equivalence``
       as it must
   * - the scratch ECO netlist
     - patched RTL, once with the hints of the patched synthesis and once
       with those of the base
     - INCONCLUSIVE (exit 2) after 17 and 18 min: no relation found between
       the registers
   * - the final netlist of the trial stage run
     - patched RTL, ``make eco-equivalence``
     - INCONCLUSIVE (exit 2) after 12 min, as above

The refutation needs no help from the hints: the checker found the
difference at ``ahb_hrdata[3]`` two frames after reset. The proof does, most
likely: the synthesis hints are the stage netlists of one synthesis, from the
RTL to its netlist, while the ECO netlist descends from the base's synthesis
and the patched RTL only from the other, so neither set of hints leads all the
way, and the checker searched the whole design on its own. ``make
eco-equivalence`` keeps that step for a try, and ``make eco-signoff`` leaves
it to the sign-off command's equiv check (the final netlist against
``build/vsu_eco/synth/vsu.v``) and rtl check (against the patched RTL).

Frozen names
------------

The stage picks the spare flop by distance, so ``signoff/vsu_eco.toml``
names the flop that it took in the trial run below, ``spare_r1c01_dff_0``
(a replay of its choice from the spare base's DEF gave the same), and ``make eco-frozen-names`` (run first by
``make eco-signoff``) fails unless ``[frozen] except`` names exactly the spare
flops that the ECO netlist clocks. It printed ``FAIL
eco_frozen_names: the ECO clocks spare_r9c99_dff_0, signoff/vsu_eco.toml
excepts SPARE_FLOP`` on the scratch netlist with a placeholder in the
configuration, ``FAIL eco_frozen_names: ... clocks no spare flop`` on the
netlist of release 1.2, and ``PASS eco_frozen_names: spare_r1c01_dff_0`` on
the netlist of the trial stage run.

The sign-off command's frozen check was tried on a copy of the spare base's
final DEF whose ``spare_r1c01_dff_0`` CLK was moved from the cluster's tie-low
net to ``clknet_leaf_0_fabric_clock_root4492``. Without the exception it
failed with ``fail clock_tree: 1 changes: spare_r1c01_dff_0 (was on
spare_r1c01_tielo_0.L, is on clkbuf_leaf_0_fabric_clock_root4492.Y)``; with
it, it passed all five items, among them ``listed: 0 frozen.except names that
match no change``, so a name that the stage did not take also fails.

Trial stage run
---------------

The ECO stage's rules, as they stood while this case was written, ran once on
the spare base into a scratch folder (``make eco-layout`` and the final
netlist, with 4 threads), to see the spares it takes and to try the checks
above on a real ECO netlist. It took the spares below, hung the flop on
``clknet_leaf_0_fabric_clock_root4492`` with reset ``_045093_``, chained it
before ``u_ahb_regs.data_active``, rerouted 21 nets with no router violation
and kept every cell's master, place and orientation, in 44 s.

.. list-table::
   :header-rows: 1
   :widths: 16 8 28 24 24

   * - Label
     - Kind
     - Spare
     - Place (um)
     - Distance (um)
   * - error_set
     - nand2
     - ``spare_r2c00_nand2_0``
     - 15.98, 67.64
     - 20.7
   * - error_d
     - and2
     - ``spare_r1c00_and2_1``
     - 2.92, 36.05
     - 14.2
   * - status_index
     - nor2
     - ``spare_r0c01_nor2_0``
     - 45.74, 11.74
     - 7.1
   * - error_upper
     - nor2
     - ``spare_r0c01_nor2_2``
     - 42.39, 12.02
     - 13.0
   * - hrdata_3
     - nand2
     - ``spare_r0c01_nand2_0``
     - 44.77, 11.74
     - 16.6
   * - ahb_error
     - dff
     - ``spare_r1c01_dff_0``
     - 30.97, 36.31
     - 12.8
   * - status_error
     - nand2
     - ``spare_r0c01_nand2_1``
     - 45.09, 11.74
     - 0.9

The stage reported hold of 102.4 ps at the port buffer of
``ahb_hrdata[3]``, 27.2 ps at the flop's D and 30.7 ps at its SI, and the worst
hold of the leaf's registers moved from 15.7 to 15.9 ps.

Refusals
--------

The stage was run with ``make eco-layout`` on the base of signoff-i with five
change lists made from the rehearsal's by one ``sed`` substitution each, into
scratch folders. Each stopped while reading the change list, before it
changed the database, with exit status 2:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Change to the flop's line or the gate ahead of D
     - Message
   * - clock ``ungated:core_clk``, reset ``_045093_`` (the fabric domain's)
     - ``_045093_ is not the synchronized reset of core_clk (_029280_ or a
       buffered copy)``
   * - clock ``ungated:core_clk``, reset ``core_rst_n`` through the gate
       ahead of D
     - ``core_rst_n is not the synchronized reset of core_clk (_029280_ or a
       buffered copy)``
   * - clock ``fabric_clk``
     - ``clock takes gate:<clock gate> or ungated:<clock port>, not
       fabric_clk``
   * - the gate ahead of D takes ``_032020_`` in place of the reset
     - ``the gate ahead of D (error_d) does not take the reset``
   * - clock ``gate:output849``, a port buffer
     - ``output849 is no clock gate``

Layout ECO
----------

``make eco-signoff`` ran from a clean checkout of commit e9ebd86, on a build
folder that held the final layout of run signoff-i (its final DEF and netlist
with the sums of release 1.3, copied in with the kit and the base's
synthesis). It patched the sources, synthesized them (66,650 cells), ran the
ECO stage, the finishing, GDS and view scripts, checked the frozen names, and
ran the whole sign-off command on ``vsu_eco`` with ``--record`` and then the
own checks of ``vsu``, and ended with exit status 0 (run eco-rehearsal-b).
It started at 04:57:21 and ended at 05:58:44. The patched synthesis took 9 s,
the ECO stage 24 s, finishing and GDS to 04:59:47, the views to 05:00:52, and
the sign-off command and own checks the rest, beside two other sign-off runs
on the same machine.

The stage took the same spares as the trial run, hung the flop on
``clknet_leaf_0_fabric_clock_root4492`` (18.9 um away) with reset
``_045093_``, and spliced it into the chain before
``u_ahb_regs.data_active``. It routed 21 nets again in one round with no
router violation (the 14 nets whose pins changed, the 7 new nets) and kept
every one of the 246,511 cells at its master, place and orientation, in 19 s
of stage time:

.. code-block:: text

   eco: ahb_error clock ungated:fabric_clk (fabric_clk), leaf clknet_leaf_0_fabric_clock_root4492 at 18.9 um, reset _045093_, chain before u_ahb_regs.data_active$_SDFF_PP0_
   eco: route call 1, 0 violations
   eco: 246511 cells kept their master, place and orientation
   eco: 21 nets rerouted

   pin                                                           hold_base   hold_eco  setup_eco
   output849/A                                                       102.7      101.4      493.4
   u_ahb_regs.data_active$_SDFF_PP0_/SI                               22.9       55.3     2213.4
   spare_r1c01_dff_0/D                                                 new       24.4     1486.5
   spare_r1c01_dff_0/SI                                                new       30.7     2278.8
   leaf registers, worst hold: 15.7 ps before, 15.9 ps after

No touched pin came under the stage's 10 ps of hold, so no hold cell was
needed. The rerouted nets are ``_003959_``, ``_016407_``, ``_016450_``,
``_032020_``, ``_032068_``, ``_032097_``, ``_045093_``,
``clknet_leaf_0_fabric_clock_root4492``, ``net3647``, ``net5589``, the four
tie-low nets of the clusters used, and the seven ``eco_`` nets.

Sign-off of vsu_eco
~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS eco_frozen_names: spare_r1c01_dff_0
   PASS  frozen       5 of 5 items passed, 280 s
   PASS  equiv        6 of 6 items passed, 460 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS vsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   scan-shift       PASS     scan_shift         200 bits through each of 16 chains of up to 1087 flops, 1287 shifts
   spare-check      PASS     spare_usage        7 spares used (spare_r0c01_nand2_0, spare_r0c01_nand2_1, spare_r0c01_nor2_0, spare_r0c01_nor2_2, spare_r1c00_and2_1, spare_r1c01_dff_0, spare_r2c00_nand2_0), 1,574 free

The frozen check found 0 changes of the base layers, pins, outline and clock
tree but the one that ``except`` names, and 0 cells added, removed, resized
or moved, with 21 nets rerouted. The equiv check proved the final netlist
equal to the patched synthesis at all 16,451 registers, and the rtl check
proved it equal to the patched RTL at all 566 outputs and at 16,305 of the
16,451 register next states, leaving 146 of 51,454 compare points to random
cycles, as on the base. The crossings check passed with the new fabric
register. The bench ran the patched bench, all twelve runs in BENCH PASS. The
scan shift went through the chain that holds the spliced flop, and every own
check of ``vsu`` passed, with the spare check listing the seven spares used.
The rule report stayed at 0, 0, 0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - base (signoff-i)
     - ECO (eco-rehearsal-b)
   * - setup slack, SS
     - +8.1 ps, ``fabric_rst_n``
     - +7.0 ps, the same path
   * - hold slack, FF
     - +8.7 ps, ``scan_in[9]``
     - +8.6 ps, the same path
   * - clock insertion, skew (own check)
     - 323.1 ps, 34.1 ps
     - 323.1 ps, 34.1 ps
   * - fabric clock sinks (clocks check)
     - 155 port registers
     - 156 port registers
   * - workload power, IR drop
     - 124.04 mW, 1.97% and 1.80%
     - 124.04 mW, 1.97% and 1.80%
   * - wire length
     - 649,829 um
     - 650,069 um

The setup path lost 1.1 ps because the ECO's AND2 hangs on the fabric
reset's net ``_045093_``, so its OR2 drives three loads and 4.73 fF where it
drove two and 3.49 fF, and takes 1.0 ps longer.

GDS layers
~~~~~~~~~~

``make eco-gds-layers`` compared the final GDS of the ECO with that of the
base, both merged with the cells' layouts, layer by layer (the merged shapes'
XOR):

.. code-block:: text

   layer      name   base shapes    differing       area um2
   18/0       V0         4578207            0          0.000
   19/0       M1          915935            0          0.000
   20/0       M2          400445           96          0.616
   21/0       V1         4097894          109          0.035
   ...
   70/0       M7           11408            5          1.987
   75/0       V7           11046            0          0.000
   80/0       M8              12            0          0.000
   90/0       M9              46            0          0.000
   layers that differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

Every layer of the kit's map numbered up to 19 (M1 and all under it), V7, M8, V8
and M9 are unchanged, as are the pin layers. The rehearsal therefore changes
the masks of M2 to M7 and V1 to V6 only.

Negative cases
~~~~~~~~~~~~~~

Both ran on the build of eco-rehearsal-b after its sign-off, in its
checkout:

.. code-block:: text

   make eco-equivalence-negative
   PASS eco_unpatched_equivalence: build/vsu_eco/6_final.v differs from the unpatched RTL

   make eco-frozen-moved
   move_cell: _067602_ (INVx1_ASAP7_75t_R) from x 264546 to 264600
   FAIL  frozen       4 of 5 items passed, 124 s
           fail base_layers: 2 changes: _067602_ (INVx1_ASAP7_75t_R gone from 264.546 18.09 MX), _067602_ (INVx1_ASAP7_75t_R new at 264.6 18.09 MX)
   SIGNOFF FAIL vsu_eco (not signed off): 0 passed; failed: frozen; ...
   PASS frozen_moved: the frozen check fails with cells_moved = 1

The checker refuted the ECO netlist against the unpatched RTL at
``ahb_hrdata[3]``. The copy with one inverter moved by one site failed the
frozen check on the base layers, with ``cells_moved`` at 1.

Earlier run
~~~~~~~~~~~

The same target ran once on the base of spare-d (run eco-rehearsal-a), with
the same spares, nets and frozen figures, and ended in SIGNOFF FAIL for
``vsu_eco`` on the clock slew of 75.0 ps that the base itself failed in run
signoff-h; every other check passed.
