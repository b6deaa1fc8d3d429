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
     - Reset reached ``in_ready`` and ``out_valid`` several cycles after ``rst_n`` fell.
     - low
     - The interface states the latency (at most 4 cycles).
     - bench ``reset_mid``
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
