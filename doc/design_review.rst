Gila-VSU design review
======================

The plan was reviewed against the specification by working concrete cases
through it, and the table keeps each fault found, its fix and the test or run
that covers it. Rows R1 to R12 come from the review of the plan, rows C1
to C4 from a second review of the refined architecture, rows D1 to D8
from the closure of the routed layout, rows X1 to X3 from the review of the
plan of the four-lane derivative ``vsu_x4``, row X4 from its integration
notes, rows Y1 to Y5 from the review of the placement rules of release
1.2, rows Z1 to Z5 from the review of the spare cells and the metal-only
ECO path of release 1.3, rows G1 to G8 from the review of the clock gating
of release 1.4, and rows E1 to E3 from cases worked against the RTL and the
constraints of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - COPY of 8 elements to 0x1004 then at once to 0x2000. Groups of four
       leave a third entry with one element in the cycle that the next
       descriptor's first entry arrives, and the write buffer takes one write
       per cycle.
     - serious
     - Groups are cut at destination entries, so each group writes one entry,
       and write buffer space is reserved per group.
     - offsets, random, vsu_pipe
   * - R2
     - A ready input captured in a pin flop is known one cycle late, so a W,
       AW, AR or completion transfer is repeated or lost.
     - serious
     - Each ready input drives a two-entry output stage whose registered read
       pointer selects the output, so it loads only a few flops in the same
       cycle.
     - random, placement run record
   * - R3
     - With flops on every AHB-Lite pin, a zero-wait read returns the previous
       value and the two-cycle ERROR cannot be formed.
     - serious
     - The slave registers the address phase and drives read data through its
       read multiplexer within the output budget, and answers illegal accesses
       with ERROR.
     - ahb
   * - R4
     - A write in the first cycle after a fabric reset is dropped by a
       synchronized reset, and a toggle crossing fakes an error clear.
     - serious
     - The fabric domain uses ``fabric_rst_n`` directly. Crossings are
       four-phase, each half is also reset by the other domain's synchronized
       reset, and shadow copies read 0 until their first refresh.
     - fabric_reset, vsu_messages
   * - R5
     - A core reset after an AW and seven W beats leaves a burst that AXI4
       cannot cancel.
     - serious
     - The core reset is the ARESETn of the unit's AXI4 interfaces, and the
       fabric's interfaces to the unit are reset with it. Each beat in flight
       may or may not land.
     - core_reset
   * - R6
     - ``awvalid`` launched high stays high for a cycle after an asynchronous
       reset assertion, or for the whole reset without a clock.
     - serious
     - Handshake outputs are gated by the raw reset pin and drop at once.
     - core_reset, fabric_reset
   * - R7
     - Blocked fills lock to the lanes' bank rhythm at half a beat per cycle,
       so masked descriptors reach about 3.6 results per cycle.
     - serious
     - The fill side writes whichever of its two oldest beats goes to the free
       bank, keeping one beat per cycle in every phase.
     - workload, vsu_pipe
   * - R8
     - Via stacks from rails at 0.54 um land about half of their M6 pads on or
       beside reserved tracks at 0.256 um.
     - serious
     - Vertical M5 straps collect the rails and join M8 only at positions on
       free M6 and M7 tracks.
     - placement run record
   * - R9
     - A 160 nm trunk with its spacing needs 304 nm against 224 nm between
       reserved tracks, and an RVT trunk over 400 um estimates about 415 ps
       insertion against 350 ps.
     - serious
     - Trunks stay 32 nm under a spacing-only rule, with LVT or SLVT trunk and
       rib repeaters.
     - clock tree run record
   * - R10
     - A later descriptor reading an earlier one's destination, a destination
       overlapping a source, and an unused misaligned base had no defined
       outcome.
     - minor
     - Such reads return the old or the new value and their order is free.
       Only used bases are checked, and none at count 0.
     - rejects, random
   * - R11
     - Scan flops, padding, tree, hold and repair cells were left out of the
       sizing, about 48% utilization and 2,000 to 5,000 cells more.
     - minor
     - The outline and ``LANES`` are set from the scan-mapped netlist plus the
       measured growth to placement.
     - placement run record
   * - R12
     - A 16-beat control bit vector burst drains through one staging register
       and holds R of read manager 1 for about 120 cycles.
     - minor
     - Control bit vector bursts are at most 4 beats, about 32 cycles of
       hold-off, which the stream buffer absorbs.
     - vsu_messages, workload
   * - C1
     - Three lanes deliver two results per cycle and break the rule that one
       group writes one entry.
     - serious
     - ``LANES`` is 2 or 4 only, and with 2 groups are cut at 8-byte
       boundaries. The unit is built with 2 lanes after trial synthesis.
     - offsets, random at 2 lanes; the unit benches of the buffers and the
       sequencer at 2 and 4 lanes
   * - C2
     - STATUS reports idle from a refresh older than the write that cleared
       ENABLE, and ERR_INFO likewise after ERR_CLEAR.
     - serious
     - A write to CTRL or ERR_CLEAR clears SHADOW_VALID and zeroes the shadow
       copies until a refresh sampled after the core applied the write.
     - enable, errors; the unit bench of the AHB-Lite slave
   * - C3
     - The effect of ENABLE was undefined.
     - minor
     - ENABLE = 0 holds ``desc_ready`` low, accepted descriptors run to
       completion, and IDLE means none queued, in flight or waiting for its
       completion handshake.
     - enable
   * - C4
     - Port budgets left out the clock insertion delay, about 350 ps.
     - serious
     - Port delays count from the mean clock arrival at the port registers, by
       the sign-off timing's own convention, and the integration gets that
       latency as a boundary requirement.
     - the sign-off timing after the clock tree (port budgets re-sourced
       with the tree's reference pins)
   * - D1
     - The floorplan derived the outline from each netlist, so a later ECO
       cell or hold buffer could move the die after RTL freeze.
     - serious
     - The core is fixed at 8,520 sites by 428 rows (die 462.24 x 117.72 um),
       and the placed-layout check holds the die and the 4:1 shape.
     - check-layout in CI, seen to fail on a die 0.54 um wider; the sign-off
       goal on die area
   * - D2
     - Static IR drop was 3.07% on both rails at the write buffer regfile,
       most of it in M8 straps carrying the macro current 12 to 14 um from M9
       pairs 41 um apart.
     - serious
     - M9 pairs stand about 20 um apart. The drop is 1.97% on VDD and 1.80%
       on VSS at the same regfile.
     - the sign-off ir check (route-lanes2-d, Static IR drop record)
   * - D3
     - 37 pieces of clock trunk wiring (46 um) lay on M4 and M5 beside pins,
       and the net feeding the lane clock gates had no trunk rule.
     - serious
     - The trunks route first, in groups whose pin windows do not touch, with
       M2 to M5 blocked except near their pins, and stay held while the rest
       routes. A clock gate's clock pin passes the trunk rule on.
     - the rule report in make views and the own checks, 0, 0, 0
       (route-lanes2-d, Clock trunks record)
   * - D4
     - The README's skew counted registers only, and the SRAM clock pins'
       lead was not stated anywhere.
     - minor
     - The specification states the SRAM lead as a designed offset of
       15 +/- 35 ps with the paths it helps and costs, and the clock report
       gives insertion, register skew and the SRAM lead as separate verdicts.
     - clock-report in the own checks, seen to fail on an RVT trunk
   * - D5
     - The size section derived the core from 50,000 cells of 0.13 um2, and
       the lane table compared an incomplete four-lane netlist.
     - minor
     - The size is the measured one, with cells by unit, and the four-lane row
       comes from the frozen RTL placed in the frozen outline.
     - place-lanes4-b, units-lanes2 and units-lanes4 (Lane count record)
   * - D6
     - Mutants of the fabric reset during an error clear and of a 2048-beat
       control bit vector survived, and the interface left the phase of the
       clear open.
     - minor
     - The interface specification settles the clear's outcome by the reset
       edge, and the fabric_reset and core_reset runs test both cases. The
       held rotation mutant changes no output, which the run record shows.
     - fabric_reset, core_reset, the sign-off mutants check (Mutant
       survivors record)
   * - D7
     - The 10-cycle latency from stream buffer read to write buffer write was
       not asserted.
     - minor
     - A probe checks every write buffer write against its group's issue in
       every bench run. The sign-off bench may not reach inside the design, so
       the probe runs from its own target.
     - unit-pipe-latency, the pipe_stage fault entry
   * - D8
     - make signoff stopped at the views when the rule report failed, so the
       sign-off command never ran, and the fast timing model read two fast
       libraries of one group.
     - minor
     - make signoff runs views, equivalence, the sign-off command with
       --record and the own checks in turn and fails if any fails. Each
       timing model is written in a session of its own from one library per
       group.
     - make signoff, views-readback
   * - X1
     - Four lanes in the outline of ``vsu`` start at 49.3% (place-lanes4-b),
       near 50% with padding, so the utilization check (45.0 to 47.0%) and
       the placed-layout check fail.
     - serious
     - ``vsu_x4`` has an outline of its own, 8,842 sites by 444 rows (die
       479.628 x 122.04 um, 58,533.8 um2), set by the method of the ``vsu``
       freeze from the four-lane scan-mapped netlist and then frozen. The
       die area goal of its limits brackets it.
     - utilization and check-layout of ``vsu_x4`` (45.8%), the die_area_um2
       goal of its sign-off run
   * - X2
     - In the outline of ``vsu``, a grid fix for two more lanes under the
       regfile would change the M9 supply pins and M8 obstructions, or put
       stacks on M6 and M7 tracks that the trunk needs.
     - minor
     - ``vsu_x4`` has its own grid script, planned with its trunk corridors
       from its own power map, and the integration notes give its current
       and drop per rail.
     - the ir check and the rule report of ``vsu_x4``, Integration notes
       (vsu_x4)
   * - X3
     - Equivalence alone (scan_en held at 0, scan outputs left out) does not
       show that release 1.0 is unchanged: a rebuilt ``vsu`` with a moved
       cell or another chain order still passes it.
     - minor
     - The flow files of ``vsu`` are not edited, and ``make signoff`` holds
       the rebuilt final DEF and netlist of ``vsu`` to the sums of run
       signoff-e (``runs/vsu_release_1.0.sha256``) and fails on a difference.
     - release-sums in ``make signoff``, seen to fail on a die 0.54 um wider
       and on a missing netlist (Own checks record)
   * - X4
     - A chip route over an FN copy of ``vsu_x4`` on a reserved M7 track:
       mirrored, the block's reserved M7 centres land 20 nm from the nearest
       platform M7 track, because the block width less twice 1.104 um
       (477.42 um) is not a whole number of 0.256 um periods.
     - minor
     - Release 1.1 allowed chip routing over N copies of ``vsu_x4`` only and
       named a core of 8,904 sites as the fix. That outline is not a fix:
       it moves only the phase of the mirrored M7 tracks, and the M3 and M5
       pins of a mirrored copy of either level stay off track at every
       position and width (Y3). Release 1.2 places both levels N only and
       keeps the outline at 8,842 sites. The routed trial of the wider
       outline (route-x4-i) stays in the layout record as a record, with its
       claim withdrawn.
     - placement check (fails for FN, Own checks record), Integration notes
       (Placement rules)
   * - Y1
     - An N copy and an FN copy abutted east edge to east edge, as the notes
       of release 1.1 allowed: ``vsu`` is 462.24 um wide, 32 nm past a
       multiple of 64 nm, so the two cannot both keep the 64 nm origin rule
       with their tracks on the chip's.
     - serious
     - No copy abuts another, and every copy is placed N.
     - Integration notes (Outline and placement), placement check of the
       views
   * - Y2
     - The sums check holds the final DEF and netlist only, so a change to
       shared flow code could change the views of ``vsu`` unseen.
     - serious
     - The flow files of both levels stay as released in release 1.2. A later
       change to the view scripts first takes sums of every view of a clean
       build and holds the rebuild to them.
     - release-sums in ``make signoff`` of both levels, unchanged flow files
       (``git diff`` of ``flow/`` against release 1.1 is empty)
   * - Y3
     - The pins and reserved tracks of an FN copy cannot all lie on the
       chip's tracks at any position or width (R = 18 mod 36 nm for M3,
       24 mod 48 for M5, 32 mod 64 for M7 disagree), and in N a 64 nm origin
       leaves the M3, M4 and M5 pins off track.
     - serious
     - N only for both levels, with the origin on 1.728 um by 8.64 um (the
       576 by 192 nm track grid with the chip's sites and rows). The LEF has
       no SYMMETRY statement, which allows N only. The wider outline of
       ``vsu_x4`` is withdrawn.
     - placement check, passing on the views of both levels and seen to fail
       on 64 nm origins and in FN (Own checks record)
   * - Y4
     - The plan's condition for a revised ``vsu_x4`` outline to keep the
       mirrored M7 tracks in phase was stated as n = 8 (mod 128) sites; it is
       54 n = 48 (mod 256), that is n = 72 (mod 128).
     - serious
     - Moot, since the outline stays. A later outline rule is derived from
       the track offsets and checked on the LEF.
     - placement check
   * - Y5
     - The sign-off lock held ``tb/``, so adding the check for control
       survivor 91 to the testbench would fail the lock check.
     - serious
     - The lock holds the two limits files only.
     - lock check in CI (``make test``) and in both sign-off runs
   * - Z1
     - Spare scan flops created before stitching give the stitcher flops whose
       clock reaches no clock port; created after it, about 48 spare flops sit
       in no chain and the chain checks fail. A spare flop used by an ECO and
       left outside every chain loses full scan.
     - serious
     - Clusters are created after stitching. The layout check and the scan
       shift's chain reader pass over exactly the ``spare_`` flops whose
       clock is on a tie cell and still require every other scan flop in a
       chain. The ECO stage splices a used flop into the nearest chain of its
       domain.
     - layout check (CI) and scan shift on the base (signoff-i), scan shift
       through the spliced chain on the rehearsal (eco-rehearsal-b); both
       checks seen to fail on three bad inputs (Spare cell check record)
   * - Z2
     - ``vsu_x4`` runs the placement, setup, scan, scenes, trunk, finishing,
       GDS and view scripts of ``vsu``. A spare step in the shared placement
       script gives ``vsu_x4`` spares unseen by CI, and one list of own checks
       fails the spare check on ``vsu_x4``.
     - serious
     - ``vsu_x4`` places with its own copy of the released placement script,
       which its make file names, and the own checks are listed per level.
       ``vsu`` reads the trunk groups of ``vsu_x4`` and adds its spare, trunk
       and ECO steps in files of its own, so no script that ``vsu_x4`` runs
       changed.
     - rebuild of ``vsu_x4`` to the sums of release 1.1 with the release
       bars (signoff-x4-e); the make commands of ``vsu_x4`` differ from
       release 1.2 only in the name of the byte-identical placement copy
       (Sign-off record)
   * - Z3
     - Clusters only south of the SRAM row (72.6 um up a 115.6 um core)
       leave the west zone's cells near the north edge at least 43 um from a
       cluster.
     - serious
     - Three staggered lines of clusters under the SRAM row and two centres in
       the west zone up to the north edge; the cover is checked from every
       row site, the pocket between the write buffer and the mask buffer
       included.
     - spare check on the routed database (signoff-i: worst site 28.2 um),
       seen to fail with one cluster removed
   * - Z4
     - The scan flop has D, SI, SE, CLK and QN only, so it takes no reset
       net, and the nearest leaf is usually behind an unrelated clock gate or
       near the fabric or raw core reset.
     - serious
     - The change list counts the gate ahead of D and names the clock leaf by
       its clock gate or as ungated, and the stage takes the synchronized
       reset of the flop's own domain. Any other gate or domain is refused.
     - rehearsal's equivalence and crossings checks (eco-rehearsal-b); the
       stage's refusals were seen on a wrong domain's reset, the raw core
       reset, an unknown clock form, a gate ahead of D without the reset and a
       non-gate named as the clock gate
   * - Z5
     - ``signoff run --only`` always ends in SIGNOFF PARTIAL, and the checks
       an ECO would list leave out gate simulation, crossings, bench,
       constraints, exceptions, placement, goals and lock.
     - serious
     - The ECO is the configuration ``vsu_eco`` with its locked limits, the
       patched RTL, its synthesis and the patched bench, run whole by ``make
       eco-signoff``. The negative cases run apart.
     - SIGNOFF PASS of ``vsu_eco`` on the rehearsal (eco-rehearsal-b), the
       frozen check failing on a copy with one cell moved, equivalence
       refuted against the unpatched RTL
   * - G1
     - A gate enabled by the load alone drops resets and clears, such as the
       completion counters' clear on reset or ERR_CLEAR while no completion
       is taken.
     - serious
     - A gate's enable is the OR of load, clear and reset, and each group
       keeps its load condition. No gated group of this release has a reset
       or clear; the completion counters stay ungated.
     - the assertion beside each gate, fired by all twelve bench runs, and
       the core_reset, fabric_reset and errors runs (all pass on the RTL)
   * - G2
     - Equivalence proves each netlist against its own RTL, so an enable that
       is wrong in the RTL passes.
     - serious
     - No enable moves a cycle earlier, and handshake loads take the
       handshake directly. The new netlist is also proved against the RTL of
       release 1.3.
     - the assertions; fault narrow_gate (a narrowed window gate fails its
       assertion at 48 ns); the proof against release 1.3 (run record Clock
       gating of the register groups)
   * - G3
     - Gates as a level of the local tree, or dozens of them on a span net,
       break insertion and the SRAM lead window.
     - serious
     - The gates take a trunk of their own from the net into the trunk's
       centre, with a buffer a span and a buffer for each eight gates of a
       rib; gated trees are balanced to the rib registers.
     - clock report of the trial routes route-gates-a to d; open, since no
       route has yet met the insertion limit
   * - G4
     - A gate's clock leads its registers, so enable paths lose time, and
       spread groups need a gate per rib.
     - serious
     - Spread groups are cut by bit into parts with a gate each; late loads
       gate on a superset from registers.
     - placed and routed timing of the trial routes; open with G3
   * - G5
     - Gates inferred by synthesis can appear or move for a patched register.
     - serious
     - RTL gates only, with fixed instance paths; the synthesis script infers
       none (117 gates in the netlist, all from the RTL).
     - synthesis counts; the rehearsal ECO on the new base is open
   * - G6
     - Gated trees balanced against nothing break SRAM input hold and the
       port window.
     - serious
     - Gate balance to the rib register mean; the own check sram-input-lead
       judges each SRAM input pin against its launching registers. The port
       window is judged by the sign-off command's clocks check.
     - sram-input-lead (fails on route-gates-c at the write gather slots,
       98 ps); the sign-off clocks check
   * - G7
     - A floor wider than the specification's list gates busy groups on the
       tightest path of ``vsu_x4``.
     - serious
     - The floor is the specification's list; the FIFO entries are gated by
       the rate rule; operands, pin beats and ``current`` stay ungated; the
       lane gates of ``vsu_x4`` keep their inverter.
     - group table of the specification's Clock gating section
   * - G8
     - Gates in the M8 strap windows of ``vsu`` leave the trunk rule no
       track.
     - serious
     - Gates, the gates' trunk and all delay cells leave the strap windows and
       the bottom rows, and tree cells leave the M5 straps, in both levels.
     - rule report of the trial routes (21 pieces on two nets in
       route-gates-c); open
   * - E1
     - A failing R beat and a failing B accepted at one edge, or a failing
       control bit vector beat held in the R skid of read manager 1 ahead of
       a failing source 0 beat. The read error was reported when the beat
       left the skid, at least two cycles after its handshake, so the status,
       the capture and the order against an ERR_CLEAR followed arrival, not
       the handshake.
     - serious
     - Every failing response reaches ``vsu_cpl`` one cycle after its
       handshake, from the R or B pin register; each read port finds the
       beat's burst by a pointer per ID into its outstanding FIFO, advanced
       by RLAST at the pin register.
     - the errors run (fails on the RTL before the fix at both levels); the
       read port unit bench
   * - E2
     - ``fabric_rst_n`` is HRESETn, held to the AHB-Lite budget of 1.25 ns.
       Its gate to ``ahb_hreadyout`` and ``ahb_hresp`` then leaves -75 ps in
       the block, and its path into the core's reset synchronizer starts
       250 ps over the 1 ns bound.
     - serious
     - The fabric reset crosses from a fabric register. The pin's path to
       the two outputs is a false path: its rise changes neither output
       (assertion in ``vsu_ahb_regs``), and at the edge that ends the cycle
       in which it falls every AHB-Lite master and the interconnect are in
       reset.
     - the sign-off port limit of ``fabric_rst_n``; the assertion, seen to
       fail on a slave whose error registers are not reset; the bench's
       fabric_reset run
   * - E3
     - A latency error at four lanes only passes CI, since the pipe latency
       probe ran at the default level only, and the fault ``narrow_gate`` of
       ``vsu_x4`` probed the two-lane design.
     - moderate
     - ``make test`` runs the probe at ``LEVEL=vsu_x4`` too, and the fault
       carries ``LEVEL=vsu_x4``.
     - ``make -n test``; the faults check of ``vsu_x4``
