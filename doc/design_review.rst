Design review
=============

The plan was reviewed against the requirements by reviewers who had no part
in it. They worked concrete cases through it and reported the faults that
they could show. A second reading of the plan added the cases S1 to S4.
Each row gives the failing case, its severity, the fix, and the test or run
that covers it. Bench runs are named by their ``+case`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The kit's SRAM models OR a write into the old word and start unknown. Block 4 in slot 0 read back as block 0 OR block 4.
     - high
     - Own model of each macro: a write replaces the word, contents start unknown, output valid only after a read. Every reader registers the output in that cycle.
     - bench ``reuse`` and ``workload`` (slots and windows reused by other blocks)
   * - R2
     - A cleared head bucket read as position 0, so an all-zero first block gave offset 0. A chain read still in the gathering register gave stale data.
     - high
     - Valid bit in head and chain entries. A candidate is used only when valid and 1 <= p - q <= 4,095. The walk stops at the first entry not below the last candidate. Chain reads are forwarded from the gathering register.
     - bench ``first_after_reset`` (all-zero and "aaaaab" blocks first); the bench's decoder rejects offset 0; assertion in ``lane_match``
   * - R3
     - A registered valid/ready pair on the sequence link lost and repeated beats.
     - high
     - The sequence link is credit-based, like the fill link.
     - bench ``backpressure`` (random ``out_ready``, four lanes busy)
   * - R4
     - Registers behind a closed clock gate missed their synchronous reset, so ``out_valid`` stayed 1.
     - high
     - A unit's reset forces its clock gate open.
     - bench ``reset_mid``; sign-off gate runs from random start states
   * - R5
     - Serializing one 256-bit read into four beats stretched the fill path past 5 cycles and a fill to 640 cycles.
     - medium
     - The dispatcher reads the staging word once per beat and selects 64 bits. 8 credits per lane. A fill takes 520 cycles.
     - assertion in ``ops_top`` on every beat, in every bench run
   * - R6
     - One pending long match lost edges. Matches of 24 and 28 at adjacent positions, then a long match, cost one byte over the optimum.
     - medium
     - The register window holds every node a match shorter than S can reach (S + 3). W lengths a cycle, and a longer match holds its position.
     - model self-test against an exhaustive parse, and bench ``overlap``
   * - R7
     - The staging SRAMs did not fit an 80 um arm upright, and a facing pair had 1,046 pin nets to escape on M6 alone.
     - high
     - Arm about 90 um high. Each pair stands upright with pins facing a 25 to 30 um logic column.
     - top floorplan and global route, ``runs/top_route.rst``
   * - R8
     - Mirrored lanes fell off the track grid.
     - low
     - Lane outline in multiples of the layers' common pitch, symmetric track offsets, origins snapped to the grid.
     - ``scripts/check_floorplan.py`` in CI
   * - R9
     - Reset reached ``in_ready`` and ``out_valid`` three edges after ``rst_n`` fell, so the ingress took a beat while already in reset, and the lane links later still.
     - medium
     - The spine's port and link handshake registers clear on the synchronizer's output, and each lane's link registers on its reset pin, which now falls at the first edge. Nothing is transferred after the first edge (release 1.6).
     - bench ``reset_pre`` in the ``reset`` run (five entry resets, ``eco/release_1_6/30-tests.patch``); the link check in ``ops_top``
   * - R10
     - The egress output delay looked 15 ps short when counted from the clock port.
     - none
     - Port budgets count from the mean clock arrival at the registers, so insertion cancels.
     - sign-off ``clocks`` and ``sdc`` checks at both levels
   * - S1
     - Configuration packets in mid-block filled a marker queue and held ``in_ready`` low for good.
     - high
     - One pending configuration that every packet overwrites. A packet never needs space.
     - bench ``config_packets`` (N + 1 packets inside one block)
   * - S2
     - Finder and literal reads shared one budget, so a stalled output could hang a lane or change its bytes.
     - high
     - The finder's pool counts only its own steps. The emitter's reads are not drawn from it, so output depends only on data and configuration.
     - bench ``backpressure`` compares every byte with the model
   * - S3
     - After a reset in mid-block, every later block could be shifted with no error.
     - medium
     - The interface states that the first data beat after reset is beat 0 of a block and that the host resends.
     - bench ``reset_mid``
   * - S4
     - The top's IR analysis had no load for the four lanes.
     - medium
     - Each lane carries its own workload power, SRAMs included, in the top's analysis. A lane with no load fails.
     - ``make top-ir``, which stops on a lane with no load, and the sign-off's ``ir`` check, which loads each lane with its own run's power

Store margin ECO
----------------

The store margin (``doc/eco_margin.rst``) was reviewed the same way before
its RTL patch, against the requirements and the ECO's design. The cases
worked through it and found correct were a margin change in mid-block and
while beat 0 waits in the beat queue, several packets before one block,
``N`` at the threshold and one byte either side for ``M`` = 0, 1 and 7 with
forced lane streams, a block stored under its margin while its stream ran
past 4,096 bytes, blocks with different margins finishing out of order on
different lanes, slot reuse, the stored copy over a partly written egress
slot, and a reset during a stored copy that the margin caused.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Bits ``[18:16]`` were ignored and the ``config_packets`` case sets them at random. Its packet before block 2 carries 7, so blocks 2 and 3 turn stored under a 512-byte threshold.
     - high
     - The ECO's ``config_packets`` case keeps junk in the other ignored bits, sets ``[18:16]`` on purpose and keeps a block that a margin stores. The model self-test that sets every ignored bit is changed the same way.
     - ECO bench ``config_packets``; model self-test
   * - E2
     - The top bench already has twelve runs, the sign-off's maximum. A second workload run would let ``bench_block_cycles`` and power come from the ``M`` = 0 run.
     - high
     - The ``M`` = 7 stretch runs inside an existing run and prints ``FIGURE margin_block_cycles``. Block time and power stay with the workload run.
     - ECO sign-off goal on ``bench_margin_block_cycles``
   * - E3
     - CI ran only lock, design and bench on the ECO, so a mutant of the new compare (``>=`` to ``>``) would first show at the release.
     - medium
     - CI runs coverage and mutants on the ECO's configuration too.
     - ``make function-eco`` in CI
   * - F1
     - Gates matched between the two synthesized netlists by cell and inputs: only 2,791 of 10,118 match, 3,363 registers get another data input, and the patch would replace most of the spine's logic, far past 300 cells.
     - high
     - The router's netlist update proves nets of the routed design equal by function, with the scan chains carried over to the new netlist first. It adds 92 gates and 21 flops and removes 8 gates.
     - ECO stage record (``runs/eco_margin.rst``); sign-off ``frozen`` and ``equiv``
   * - F2
     - The ``[frozen]`` table kept placement and the clock tree with no exception, so the removed gates and the new flops fail it.
     - medium
     - ``except`` lists the new flops (new sinks) and the removed gates and buffers, each with its reason.
     - sign-off ``frozen``
   * - F3
     - No 4 KB block compresses below 519 bytes (at most 4,090 bytes in matches of 32 at 4 bytes each, plus 7), so the threshold cases at ``M`` = 7 cannot be built, and a ``>`` for ``>=`` survives every ``M`` = 7 block.
     - medium
     - The interface states that ``M`` = 7 stores every block. The bench's threshold triples use ``M`` = 0, 1 and 6, an all-zero block at ``M`` = 7 must come out stored, and the model self-test checks the decision at 511, 512 and 513 bytes for ``M`` = 7.
     - ECO bench ``stored`` and ``config_packets``; model self-test
   * - F4
     - Release 1.1's chains already differ (lane chains of 1,156 and 1,157 flops), so one new flop a chain in turn left a spread of 3, and sent flops to far quadrants.
     - low
     - A new flop joins the shortest whole chain, lane part included, after the nearest flop of its spine segment. The chains end at 1,441 and 1,442 flops.
     - ECO chain report; scan shift on the ECO netlist

900 MHz speed grade
-------------------

The plan of the 900 MHz grade (``doc/speed_grade.rst``) was reviewed
against the requirements before the work was planned, which gave G1 to G5.
A reviewer with no part in it then worked concrete cases through the plan
on release 1.2's layouts: the forward pass's loop and its relaxation slots
at SS, ring hops and lane-to-top links at FF on different H-tree branches
with every data cell made SLVT, an ingress beat at 600 ps of input delay,
and the IR map at 900 MHz with each lane at its own power. That gave H1 to
H3. The ring hops and links keep at least +33.0 ps of hold at FF with every
cell SLVT, the ingress paths keep +130.7 ps of setup at SS, ``rst_n`` keeps
about +344 ps under its new bound, and the worst drop at 900 MHz is 1.59%
at the SW lane, so these cases gave no finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The pending list allows any row, so a row for the released 800 MHz lane, base top or ECO top would set aside their bench or mutants while the grade is worked on.
     - high
     - No pending row names a released configuration, and the release runs of all five configurations admit no open item.
     - ``make release``; ``signoff/pending``
   * - G2
     - The pin placer moves the top's pins when its inputs change (release 1.1 moved the west and east data pins with no script change), so the grade's abstract would differ from release 1.2's.
     - high
     - The grade's floorplan places every signal pin from release 1.2's pin table. The pins are compared with the table right after the grid stage, and the final abstract with release 1.2's.
     - ``make top-pins-check`` and ``grade-900-lef-compare``, each with its damaged copy
   * - G3
     - The patched bench's expected outputs come from the model and its patch, and a grade design file could drop a run, so a locked bench alone fixes nothing.
     - medium
     - Model, model patch, bench, cases and the released design files are locked. The grade's design files must equal the released ones but for the clock period and its SDC, and the lane's extra bench must be the same.
     - sign-off ``lock``; ``make grade-900-designs`` and ``grade-900-designs-bad``
   * - G4
     - The byte-for-byte comparison of the 800 MHz layouts had no reference in a clean checkout, so it could not run.
     - medium
     - The SHA-256 of release 1.2's lane, base top and ECO top DEF and GDS from a clean build are committed, and the release run compares the rebuilt files with them.
     - ``runs/release_1_2.sha256``; ``make release-1-2-sums`` and its damaged copy
   * - G5
     - ``rst_n``'s bound of 650 ps with the board's 600 ps fills one 1,250 ps cycle but overruns a 1,111 ps cycle by 139 ps, and no sign-off check reads it.
     - medium
     - The grade's SDC bounds it to 511 ps in both modes. Every other absolute figure of the constraints and flow settings was checked at the new period.
     - sign-off ``slack`` of ``ops_top_900``; ``doc/speed_grade.rst``
   * - H1
     - The forward pass loop's +223.9 ps at SS depends on release 1.2's threshold choice. Its worst path (``u_relax.slot_cost[1][0]`` to ``price_cost3[12]``, 21 cells) has 16 SLVT and 3 LVT cells. With those 19 cells at RVT on the same layout and extraction, it reads -164.1 ps at 1,111 ps (+222.7 ps as placed). The grade is synthesized again with its own threshold and repair settings. The plan's threshold work names only the hash, trace and match cones, and it says the loop needs nothing, so nothing keeps these cells fast.
     - high
     - The loop cone keeps whatever thresholds the grade's synthesis and repair give it, and the finished lane must keep 100 ps on the loop at SS. ``make lane-relax-report`` reads the loop, the paths out of the loop registers and the slot update on the finished lane in ``make signoff``, and fails below 100 ps. Its damaged copy makes the worst loop path's cells three times slower and must fail. The grade's lane has +187.6 ps on the loop and out of it.
     - ``make lane-relax-report`` and ``lane-relax-report-bad`` in the lane sign-off; sign-off ``slack``
   * - H2
     - The plan's loop figure leaves out the 32 relaxation slots. Each cycle, every slot compares the price registers with its pending arrival and is updated in place, or shifted on ``accept``. ``price_cost4[2]`` to ``slot_offset[12][9]`` (21 cells, all RVT) has +46.0 ps at SS in the lane alone, or about +39 ps flat after the plan's 7 ps. 379 slot endpoints lie under +100 ps. That is below the plan's own +100 ps trigger for grouping, but the plan says that no grouping, sizing or buffering is needed.
     - medium
     - The slot update (price registers to slot registers) is its own class in the same report, with the same 100 ps floor. The grade's lane has +108.7 ps there, so no grouping was needed.
     - ``make lane-relax-report``; flat timing at SS
   * - H3
     - The lane power for the top's grid step, used when no lane sign-off run exists, is 34 mW. That is release 1.2's 30 mW scaled by 900/800, and 30 mW was already below release 1.2's own 34.89 mW. At 1,111 ps the lane draws 39.14 mW, so the step loads each lane 5.1 mW light (20.6 mW over four lanes) and reads the top's drop about 13% low on the lane loads.
     - low
     - The grade's top takes 40 mW a lane in its grid step when no lane run gives the power. The result is the sign-off's ``ir`` check, which loads each lane with its own run's power.
     - sign-off ``ir`` of ``ops_top_900``; ``flow/grade_900/settings.tcl``

Low-power revision
------------------

The plan of the low-power revision (``doc/power_recovery.rst``) was reviewed
against the requirements before the work was planned, which gave P1 to P5.
A reviewer with no part in it then worked concrete cases through the plan
before the first revision layout: an SRAM's gated clock and its enable at SS
and FF, a read in the first cycle after a macro's clock was stopped, the
settle loop and the port registers, a shift through the gates, a reset from
a random state, the lane's and the top's clock trees with the gates in place,
and the power sums. Gate figures come from the kit's Liberty with the gate
driving one macro clock pin (25 fF) and 4 fF of wire. That gave L1 to L9.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The sign-off adds the SRAM estimates to the macros' Liberty power, which charges 1.345 pJ on every clock edge whatever the enable. About 69 mW of an engine's 171.3 mW is SRAM clock pins and only about 28 mW is logic, so a 15% cut of what the design controls from logic alone would take over half of the logic's power.
     - high
     - The split was measured first. The SRAM clock gates in the wrappers are the change, as a patch to a copy, with an assertion in each wrapper.
     - ``doc/power_recovery.rst``; ``make low-power-gate-check``; sign-off ``power`` goals
   * - P2
     - The slot registers keep their value unless ``accept`` or ``slot_hit`` is set, so inferred gates would take the slot compare as their enable, clocked 56 to 93 ps early at SS, while ``make lane-relax-report`` ends its classes at the slot registers only and would still pass.
     - medium
     - No register clock gate is inferred. The patch gates the SRAM macros alone, so the report's classes end where they did.
     - ``make lane-relax-report`` in the lane sign-off
   * - P3
     - With no maximum load a gate, a 118-flop bank (the node record's, 52.9 fF of scan flop clock pins against the gate's 46 fF limit) needs buffers below its gate, and a gate level of 56 to 93 ps at SS uses most of the lane tree's 78 ps left under 300 ps.
     - medium
     - No bank is gated. Each SRAM gate drives one macro pin, and the lane's tree from pin to flop is read at its first build.
     - lane clock tree report; sign-off ``clocks``
   * - P4
     - ``[[goal]]`` takes only ``figure``, ``min``, ``max`` and ``value``, so a ``reason`` key would make both revision configurations unreadable.
     - low
     - Each goal's reason is a comment beside it.
     - ``signoff validate``; every sign-off run of the revision
   * - P5
     - ``--record`` writes ``power_mw`` alone to ``runs/signoff.csv`` and rewrites its rows, so a split added there would be dropped or fail the record check.
     - low
     - The split stays in the revision's run record and in ``runs/runs.rst``.
     - ``runs/low_power.rst``; ``runs/signoff.csv``
   * - L1
     - The wrapper's ``ICGx1_ASAP7_75t_R`` drives the macro clock pin in place of the BUFx4. At SS it takes 205.9 ps with a 413.0 ps slew, against 67.7 ps and 91.4 ps for ``BUFx4_ASAP7_75t_L``. At FF it takes 87.4 ps with 172.8 ps, against 36.5 ps and 43.7 ps. The slew is over the macros' 227 ps limit, and every macro would be clocked 138 ps later at SS, which every macro input's hold (646 a lane) would pay for. Release 1.2's lane had +8.1 ps of hold at FF.
     - high
     - The layout scripts swap each SRAM's gate to ``ICGx4_ASAP7_75t_L`` (60.6 ps and 89.0 ps at SS, 31.6 ps and 41.9 ps at FF) and place it beside the macro's clock pin, where the BUFx4 stood in the lane.
     - sign-off ``electrical``, ``slack`` and hold at SS and FF of both revision levels; hold-buffer area script
   * - L2
     - At the top, the clock tree script treats every cell with a ``GCLK`` pin as a spine gate, so each staging SRAM's gate becomes a branch of its own. The padding step divides the sum of a branch's register arrivals by their count, which is zero for a branch that holds one macro, so the step stops and the top gets no clock tree.
     - high
     - A branch without registers takes its macro's clock pin for its latency, so that the padding brings the macro near the registers' mean, as the free branch that held it did. Each staging SRAM's gate is placed beside its clock pin first.
     - ``make low-power-top`` through the clock tree; sign-off ``slack`` and hold of ``ops_top_low_power``
   * - L3
     - The gate's clock pin is one gate delay ahead of the macro's, and ``ENA`` needs its own setup, so the enable has less time than ``ce_in`` had: about 84 ps less with the ICGx1, about 56 ps less with the ICGx4, against the SRAM input class's +162.0 ps in release 1.2. Hold at ``ENA`` needs 30.4 ps at SS and 18.6 ps at FF, and the launching flops are clocked later than the gate, so hold gains.
     - low
     - The enable paths into the SRAM gates are read as a class of their own at SS in the revision's record.
     - sign-off ``slack`` (clock gating checks); ``runs/low_power.rst``
   * - L4
     - Between accesses a gated macro holds its output: the last read word, or X after a write. Release 1.2's model drove X in every cycle but the one after a read, so a reader that used ``rdata`` a cycle late showed X in the bench. Gated, the same fault reads a stale but defined word and could pass every run.
     - low
     - The gate check runs both benches' workloads on copies of the wrappers whose output is X in every cycle but the one after a read. A copy that shows the output a cycle late must fail.
     - ``make low-power-gate-check`` and ``low-power-gate-check-bad``
   * - L5
     - A gated bank with its enable from the settle loop. The patch changes only the three SRAM wrappers and their seven lane and four top instances, and creates no register clock gate.
     - none
     - No register is gated, and ``make lane-relax-report`` reads the same loop and slot paths as in release 1.2.
     - ``make lane-relax-report``
   * - L6
     - A gated port register against the port skew window. The patch puts no gate in front of a register, and the lane's port skew was 17.5 ps in release 1.2.
     - none
     - No change at the port registers.
     - sign-off port budgets; flat timing in all four placements
   * - L7
     - A shift through every chain. ``scan_en`` drives each gate's ``SE``, so in shift every macro is clocked in every cycle and takes the same random accesses as in release 1.2. The shift SDC times ``scan_en`` into every gate's test pin. No chain changes.
     - none
     - None beyond L1.
     - scan shift simulation; sign-off ``slack`` in shift mode
   * - L8
     - A reset from a random state. Until the enable registers are reset, a gate may pass an edge with a random ``ce``, ``we`` and address, as the free clock did in release 1.2. After reset ``ce`` is 0 and the macro sees no edge until its first access. The wrapper's assertion skips edges with an unknown enable.
     - none
     - The contents start unknown in either release, and every reader keeps its valid bits.
     - four-state reset run; bench ``reset`` runs on the patched RTL
   * - L9
     - The power sums. From the split's instance tables and the workloads' ``ce`` duties, the lane's seven macro clock pins draw 15.094 mW and 3.438 mW gated, and the four staging SRAMs 8.609 mW and 0.415 mW: 23.23 mW a lane and 116.44 mW an engine.
     - none
     - The sums stand. The sign-off's ``power`` check reads the gated macro clock pins from the simulated activity.
     - sign-off ``power_mw`` goals of 31.5 mW and 156 mW

Spare cells and keep bits
-------------------------

The plan of release 1.5 (``doc/eco_keep.rst``) was reviewed against the
requirements before the work was planned, which gave S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A spare flop with a tied clock is an unclocked register: the flow's constraint check (``check_setup -no_clock``) stops the stitch, placement and later stages, the sign-off's ``constrained`` check fails and the clock report finds no arrival.
     - high
     - Each group's flop is clocked from the ungated clock net before the tree is built, left free so that the tree builder balances it as a sink, and counted as a sink in the clock report.
     - spare lane and top sign-off ``constrained`` and ``clocks``; ``make top-clock-report``
   * - S2
     - The kit has no multiplexer, enable flop or synchronous-reset flop, so the pending bits hold through AND-OR logic with the reset and a shared select folded in. Gating only the load term lets a kept field load 0 (D out of its range), and gating a select that carries the reset blocks a reset while a keep packet stands on ``in_data``.
     - medium
     - The cone trace comes first; each field gets its own hold and load selects, both gated, with the reset kept first; the edited netlist is proved before it is routed.
     - ``make eco-keep-equivalence``; the ECO bench's reset-with-keep-bits case; sign-off ``equiv`` and ``rtl``
   * - S3
     - A pending row is keyed by the configuration's name, so the revision top's ``tool:`` row does not cover the spare top, whose identical draw keeps survivor 2, and the ECO top's draw holds the same lane mutant. A release with only three configurations signed off would not be one ``make signoff`` at every level.
     - medium
     - A ``tool:`` row for each configuration that keeps survivor 2, the ECO bench after survivors 23, 25, 26 and 31, ``make signoff`` over all ten configurations, and release 1.5 stated as not signed off while a ``tool:`` row stands.
     - ``signoff/pending``; ``make low-power-extra-reads`` on each copy; ``runs/release.rst``
   * - S4
     - The kit has no antenna diode and its LEF no antenna rules, and every release verdict lists ``antenna`` as not applicable.
     - low
     - No diode spares, and no antenna repair in the ECO.
     - sign-off ``antenna`` (not applicable, with its reason)
   * - S5
     - Connecting a pin of a ``dont_touch`` instance stops the script (ODB-0369), and repair sizes or removes buffers that are not ``dont_touch``.
     - low
     - Ties are connected before ``dont_touch`` is set in the base; the ECO clears and sets it again on exactly the cells that it edits, and lists them.
     - spare stage report; ``build/eco_keep/reports/eco_keep.rpt``

A reviewer with no part in the plan then worked concrete cases through it
before the first spare layout: a packet with one keep bit in each cycle of a
block's start, packets racing a block's first beat, reset in mid-packet and
with a keep packet on ``in_data``, the spare mix against this change and
against one that needs a register, a group's distance and wire delay at SS,
hold of a spare's new path at FF, the router touching a held layer, the
frozen check's view of a tie cell that loses a load, and the equivalence and
scan checks with spares in the netlist. The gate-level claims were checked on
all twelve D cones of release 1.4's top netlist, over every input combination
(1,024, 65,536 and 1,024 cases), with no mismatch. That gave K1 to K7. A check that plants faults in the keep logic
(``make eco-keep-faults``), run after the ECO layout, gave K8.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K1
     - The ECO routes the changed nets on the routed top, where the router also moves neighbours and trunks, so the frozen M6 to M9 and their vias can change while a ``nets_rerouted`` bound of twice the changed nets would not show it.
     - high
     - The route's result is checked layer by layer against the base. Nets that lose pins are routed whole on M2 to M5; nets that only gain a pin keep their wires. The first tries moved M6: a long branch to a keep bit's net took M6 and M7, and a layer bound on that net straightened an M6 jog of it. The spares were then taken beside the keep-bit registers, which left M6 to M9 unchanged and no neighbour moved, and the bound is the 17 changed nets.
     - ``make eco-keep-masks`` (and its damaged copy); sign-off ``frozen``
   * - K2
     - The spare pitch was derived from one wire leg and one gate, but a change in series has two legs and, here, two spares: 110 to 140 ps for this ECO, and 90 to 110 ps for a one-gate lane change, over the lane's +77.0 ps.
     - medium
     - Every logic cell outside the top's channels and port edges now has a group within 25 um (fill-in groups after the grid). The note gives the budget per kind of change with both legs, and the spare lane's sign-off counts the lane endpoints that cannot take a spare in series. The ECO's D pins keep over +600 ps.
     - ``spares.rpt`` of each level; ``runs/spares.rst``; ECO sign-off ``slack``
   * - K3
     - Most of the design's registers sit behind clock gates; moving a spare flop's clock to a gated net changes the tree's sinks, which ``[frozen] clock_tree`` rejects, and the plan gave no recipe for a new register.
     - medium
     - The note gives the recipe: the spare flop stays on the free clock and holds through the group's AO32 on the gate's enable, with an inverter for its own value, and joins a chain by metal. Each group gives one register.
     - ``doc/eco_keep.rst`` (not exercised by this ECO)
   * - K4
     - The equivalence checker may refuse registers that nothing reads, such as the spare flops with their outputs open.
     - medium
     - Run before the ECO: the spare lane's proof passed with its 32 spare flops and no setting.
     - ``make spares-make SPARES_TARGETS=lane-equivalence``; CI ``spares-ci``
   * - K5
     - One tie cell held all 67 inputs of a group, 54.7 fF against its 46.08 fF limit at SS; the sign-off skips constant pins, and a buffered tie net would mislead the ECO's test of a free spare.
     - low
     - Three ties a group, at most 24 inputs each; the ECO takes a spare as free only while its inputs are on its own group's tie nets.
     - spare stage; ``eco_keep.rpt``
   * - K6
     - Two layouts of one RTL name the selects and reset buffers differently, and repair may buffer ``H`` or split ``Hn``; the plan's reset register's "Q" is an inverter on its ``QN``.
     - low
     - The stage finds the nets by query, looking through buffers and inverters, and stops on any other structure before it edits; the note now names the inverter.
     - ``make eco-keep-edit`` on the routed spare top
   * - K7
     - ``doc/interface.rst`` said that every packet writes all three fields and that the other bits are ignored, and the plan named no bench case.
     - low
     - The interface gives the keep bits from release 1.5; the ECO bench covers each keep bit, all three, kept out-of-range values, several packets before one block, a packet in mid-block, a packet in the first cycle after reset, and reset with keep packets on ``in_data``.
     - ``eco/keep/30-tests.patch``; sign-off ``bench`` of ``ops_top_eco_keep``
   * - K8
     - A kept ``M`` that loses its value, as when a netlist gates only the load term (S2), survived every bench run: each keep block compressed under its own ``M``, where ``M`` = 0 and ``M`` = 1 give the same output, and the reset runs start from ``M`` = 0.
     - medium
     - Two blocks at the end of ``config_packets``: ``M`` = 5 written, then kept by a packet whose ``M`` field is 0, each stored at ``M`` = 5 and compressed at ``M`` = 0.
     - ``make eco-keep-faults`` (``kept_margin_loads_0``); sign-off ``bench`` of ``ops_top_eco_keep``

Reset entry and ring split
--------------------------

The plan of release 1.6 (the reset entry of ``doc/interface.rst`` and the ring
hop split of ``runs/lane_budgets.rst``) was reviewed by a reviewer with no part
in it, who worked reset entry and release cycle by cycle at every phase of
the fall, in both modes and with the clock gates, and the hop arithmetic in
all four placements at SS and FF. That gave E1 to E3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The hop's minimums add up only through the wire: the driving lane holds ``ring_out`` 10 ps past its mean edge and the receiving lane assumes 20 ps, so a 10 ps channel with the receiving lane's clock 15 ps later misses hold by 5 ps, and more with OCV on the diverging branches.
     - medium
     - None in the budgets. Flat timing times every hop with both lanes' trees and the top's, and the hold class of lane-to-lane paths must pass at SS and FF.
     - ``make top-flat-timing`` (``ring_hop`` hold); ``make check-port-budgets``
   * - E2
     - The setup split filled the cycle with no share for the two lanes' clock difference, so a hop with both lanes at their budgets and a 300 ps channel misses by that difference.
     - low
     - The 300 ps share is for the channel wire and the clock difference together. Flat timing judges every hop.
     - ``make top-flat-timing`` (``ring_hop`` setup)
   * - E3
     - The timer does not follow ``rst_n``'s clear beyond the synchronizer, so the fall reaches the reset stage, the lanes' resets and the handshake registers untimed. When ``rst_n`` falls within a few tens of ps of an edge, one lane may see it an edge after the spine, and its links stay up at the third edge, when the spine is already in reset.
     - low
     - None. The spine discards what reaches it in reset, and the timed release keeps the spread under one cycle. The interface and the SDC state the window.
     - ``constraints/release_1_6/ops_top_func.sdc``; ``doc/interface.rst`` (Reset)

The first layout of release 1.6 then failed the clock report's root to lane
pin segment, which gave E4. The change to the plan was reviewed the same way
before the next release run, which gave E5 to E7. The review also found the
integration notes' clock figures still those of release 1.1, which release
1.6's section of ``doc/integration.rst`` now gives.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E4
     - The lane's own tree came out 30 ps shorter than release 1.5's (208.4 ps), so the lanes became the earliest branch and their legs took a 28 ps pad toward the latest, which put the lane pins 132.2 ps after the H root against the segment's 110 ps. Leaving the pad out kept the segment but let the lanes lead the spine by 18 ps at SS, which pushed the lane outputs' flat minimums past their budgets, and each rebudget of the lane moved its layout and cost the slot update class its 100 ps.
     - medium
     - The plan pads every branch toward the latest, the lanes included, so the legs and the lane tree share one budget of 410 ps from the root to a lane flop (595 less 90 and the 95 ps margin), and the taps on the bar keep their 110 ps.
     - ``make top-clock-report`` and ``top-clock-report-bad``
   * - E5
     - The damaged clock run slowed whatever matched the legs threefold, which adds about 65 ps without a pad on the legs, so on an unpadded layout (313 ps from root to lane flop) it would have passed; and a run that stopped early could be judged on the report of an earlier one.
     - medium
     - The damaged run sets each leg buffer's delay to 200 ps, and its verdict is read from its own log, after the old report is removed.
     - ``make top-clock-report-bad``
   * - E6
     - The two pairs of legs were padded apart, so a target within about 2 ps of their difference would pad one side only and put the east lanes 28 ps after the west lanes, past the 15 ps lane pin spread and two port budgets.
     - medium
     - Both pairs take the same pads, decided on their mean. The layout of release 1.6 is unchanged (one pad on each side).
     - ``flow/ops_top/clock_tree.tcl``; ``make top-clock-report`` (lane clock pin spread)
   * - E7
     - The plan's clock text said the spine's trees are padded to the lane taps' arrival, while the lanes are padded too, and left open which pins the 15 ps tap agreement counts.
     - low
     - The plan names the six cells on the bar for the tap agreement and the four lane pins for their own spread, and says that every branch is padded.
     - ``doc/plan.rst``
