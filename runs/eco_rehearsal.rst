ECO rehearsal
=============

The rehearsal takes the metal-only ECO path of release 1.3 once through a
small change in control logic: the case ``tests/cases/eco_rehearsal``, built
as the configuration ``vsu_eco`` on the spare base of ``vsu`` (the final
layout of ``vsu`` with its 51 spare clusters). This record gives the change,
its patches and change list, and the runs on the sources. The layout ECO is
recorded below once its stage has run.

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

Layout ECO
----------

To be added from the stage's own run: the spares taken, the nets routed, the
hold cells, the frozen figures, the sign-off of ``vsu_eco`` and the own checks
on the ECO build.
