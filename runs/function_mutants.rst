Lane bench, coverage and mutants
================================

The lane is signed off at its own ports. ``designs/ops_lane.json`` names
``tests/lane_bench/lane_tb.sv`` as the lane's bench, and
``signoff/ops_lane.toml`` keeps the top-level testbench as an extra bench.
A release does not count the extra bench, so the lane bench alone must carry
the block-time figure ``bench_max_lane_cycles``, the workload whose activity
gives the lane's power, and the coverage and mutant bars. It had three runs
(stream, slow, reset). It was extended to ten runs that check the lane against
the reference model through the interface of ``doc/interface.rst``, made the
catch of lane mutant 2 independent of the seed, and tried every remaining
survivor again at the lane's ports.

The runs below were made on the working tree at 6b983c5 with uncommitted
changes to ``designs/ops_lane.json``, ``signoff/ops_lane.toml`` (the
top-level testbench as the extra bench), the lane bench, the lane part of
``tests/cases/generate.py`` and the lane cases. The runs of the old
three-run bench were made at 60263a3 with the same uncommitted design and
configuration files. Every out folder is under ``build/h_lanebench/``. The
lane bench alone was measured with a copy of ``signoff/ops_lane.toml`` cut
before its ``[[extra_bench]]`` section (``ops_lane_own.toml`` there), and the
top-level testbench alone with the same copy pointing at the design file of
6b983c5, whose bench is the top-level testbench with the lane at
``dut.u_lane0`` (``ops_lane_top.toml``).

Lane bench runs
---------------

========================================================  ==========================================================
Run                                                       What it covers
========================================================  ==========================================================
``+test=workload +case=lane_workload +seed=1``            the 20 blocks and 4 configurations of the top's workload,
                                                          back to back at the top's pace; the power activity
``+test=worst +case=lane_worst_equal +seed=2``            the top's all-equal blocks at the top's pace
``+test=worst +case=lane_worst_random +seed=3``           the top's random blocks, over 4,096 bytes of payload,
                                                          so the merger drops beats and returns their credits at once
``+test=worst +case=lane_worst_repeat +seed=4``           the top's short-repeat and near-miss blocks
``+test=stream +case=lane_stream +seed=5``                short fill gaps and seq credit delays, foreign status
                                                          words on the ring, a configuration word for the next
                                                          block in the middle of each fill
``+test=slow +case=lane_windows +seed=6``                 seq credits 80 to 159 cycles late, so the forward pass
                                                          waits at window starts
``+test=backpressure +case=lane_backpressure +seed=7``    fill pauses of up to 80 cycles, seq credit stalls of 200
                                                          to 1,000 cycles, bursts of foreign words on the ring
``+test=reset +case=lane_reset +seed=8``                  one 12-cycle reset in the fill, after the fill, among the
                                                          seq beats and before an owed status word; see below
``+test=config +case=lane_config +seed=9``                decoy configuration words ahead of each block's own,
                                                          out-of-range fields, a renumbered lane
``+test=chain +case=lane_chain +seed=10``                 blocks whose output depends on a chain entry written the
                                                          cycle before it is read, at a fixed pace
========================================================  ==========================================================

The ten runs simulate in 3.2 s together (``rtl_simulation_s`` of
``bench2``). Every run checks every seq beat against the model's payload,
its byte count and ``seq_last``, the held ``seq_data`` and ``seq_bytes``
between beats, no beat without a credit, a ``fill_credit`` within 2 cycles
of each fill beat, every ring word two cycles later (a number word one
higher), and the status word in the first idle slot at most 3 cycles after
the last beat. A run that stops making progress fails on a watchdog after
30,000 cycles without a fill beat, seq beat or status word, or at 40,000
cycles a block. The ten runs also pass in the team's simulator (``tools/``),
with the same figures.

At the top's pace the fill credit loop is 8 cycles (the credit comes back 6
cycles after ``fill_credit``), so 8 credits give one beat a cycle, as the
dispatcher sends them. The merger is modelled by its word buffer: the credits
of a word of 4 beats, or of the block's last beat, come back one a cycle
from 3 cycles after the beat that completed it, and one word in four waits 1
to 3 cycles more for other lanes. A beat past 4,096 bytes gets its credit 2
cycles later. A configuration word goes out only to an idle lane, only when
it differs from the one the lane holds, and the fill waits until the word has
come out of the lane. ``FIGURE lane_cycles`` is the longest time from a
block's first fill beat to its status word on ``ring_out``. Signoff takes the
lane's power activity from the run named ``*workload*``, which is the first
run here.

In the reset run every reset holds ``rst_n`` low for exactly 12 cycles, and
fill beats, seq credits and ring words are offered throughout. The lane must
take none of them, and ``seq_valid``, ``fill_credit`` and ``ring_out`` must
be 0 from the fifth cycle. In the first cycle of ``rst_n`` high a fill beat,
a credit and a configuration word are offered again and must be dropped. After
the resets in the fill, the retry sends its first fill beat and the number
word in the next cycle, the first that the lane takes, and sends no
configuration word, so the block must come out with the reset values
(``D`` = 4, ``S`` = 32) although the lane held (2, 16) and (2, 12) before.
The reset after the last beat must remove the owed status word.

Figures
-------

=================================  ===========================================  ======  ========  ============  ========  ===========
Benches at the lane                Runs (out folders)                           Lines   Branches  Mutants, all  Control   lane_cycles
=================================  ===========================================  ======  ========  ============  ========  ===========
lane bench alone, three runs       ``base_bench``, ``base_mutants`` (60263a3)   n/r     n/r       26 of 30      16 of 20  n/p
lane bench alone, ten runs         ``bench2``, ``own_coverage2``,               99.4%   98.4%     26 of 30      16 of 20  17,739
                                   ``own_mutants2``
lane bench and top-level bench     ``both_coverage2``, ``both_mutants2``        99.4%   98.4%     26 of 30      16 of 20
top-level testbench alone          ``top_coverage``, ``top_mutants``            98.7%   97.7%     25 of 30      16 of 20  18,148
=================================  ===========================================  ======  ========  ============  ========  ===========

n/r is not run, n/p not printed. The bars are 90% of lines and branches, 26
of 30 mutants and 14 of 20 control mutants. The top-level testbench alone
fails the mutant bar with 25 of 30, as the earlier record measured when it
was the lane's only bench, and its 18,148 cycles are the figure in
``runs/signoff.csv``, not a run of ours. With both benches, signoff reports
the lane bench's own share as the one that binds at a release, and it equals
the lane bench alone. The draw is the same in every run above.

``bench_max_lane_cycles`` is 17,739 (limit 20,000), from block 6 of the
workload, a text block at ``D`` = 2 and ``S`` = 16. The worst-case blocks
give 9,891 (all-equal), 16,394 (random) and 17,574 (short-repeat and
near-miss), so at the lane's ports the worst block of the workload is slower
than the blocks named worst. The top-level testbench measures 18,148 from a
block's last ingress beat to its last egress beat, which adds dispatch and
egress to the lane's own time. The lane's own runs at other paces reached
17,977 (a near-miss block at (2, 16) in the reset run), which is not a
system-paced figure and is not printed.

Lane mutant 2
-------------

::

  2,all,caught,"test=chain,case=lane_chain,seed=10",rtl/lane/lane_hash.sv:382: u_hash.held inverted

The mutant inverts the register's output at every load, including its own
hold path. Right after a group of 8 chain entries completes, the chain write
and the forwarding of that group then wait a cycle, and while the finder
reads the same chain RAM in every other cycle the held flag toggles and the
write can be lost until the next group overwrites the held word. A chain
read then returns the previous block's entry. Whether this changes the
output depends on the cycle in which the finder reads, so with the old bench
only the stream run caught it, and with signoff's mutated model of
``base_mutants`` a slow run of the same case caught it on 4 of 8 seeds.

``lane_chain`` was built from ``near_candidate_block`` with shorter and fewer
units, and kept four shapes that a local copy of ``lane_hash.sv`` with the
mutant (under ``build/h_lanebench/local/``) failed at every pace. The chain
run paces fill and credits as the top does with no random wait, so the lane's
timing follows from the case alone and the seed only draws the ring's number
word. The catch was then checked with the mutated model that signoff built in
``own_mutants2``:

============================  =====================  ======================
Run, mutant 2 on              Seeds                  Failed
============================  =====================  ======================
chain, ``lane_chain``         1 to 12                12 of 12
workload, ``lane_workload``   1 to 12                12 of 12
stream, ``lane_stream``       1 to 12                12 of 12
slow, backpressure, reset,    1 to 10 each, with     70 of 70
config, worst, stream and     ``+case=lane_chain``
workload
============================  =====================  ======================

With the local copy, each of the four blocks also fails alone after a random
or a text block, in the chain, stream and slow runs on 4 seeds each. It
passes after a copy of itself, because the stale entries then equal the
fresh ones, so the chain case never repeats a block.

Survivors
---------

Every survivor was tried again at the lane's ports with a local copy of its
module that carries the change, run through all ten runs. None failed. The
reasons below come from reading the RTL.

=============================================================================================  ======================================================================
Survivor (mutants.csv of ``own_mutants2``)                                                     Why no test at the lane's ports reaches it
=============================================================================================  ======================================================================
``8,all,survived,,rtl/common/clock_gate.sv:9: u_emit.u_gate.test_enable stuck at 1 ...``       the emitter's gate opens in every cycle in which one of its registers
                                                                                               can change, so a gate held open changes nothing
``17,all,survived,,rtl/lane/lane_relax.sv:102: '!discarded' stuck at 1, ...``                  the finder sends length 0 for each of the S - 1 positions it skips,
                                                                                               and the pass discards exactly those, so no discarded entry has a match
``23,all,survived,,rtl/lane/lane_relax.sv:348: bit 1 of '32'(pass_next) + 1' stuck at 1 ...``  with ``W`` = 32 every match is priced in one pass, and
                                                                                               ``price_last_next`` is 1 with either value
``28,all,survived,,rtl/lane/lane_trace.sv:136: u_trace.state[0] stuck at 0 ...``               sets ``first_visit`` again only in a read while another window waits,
                                                                                               which never happens while window 7 is traced, and only window 7's
                                                                                               final run is used
``94,control,survived,,rtl/lane/lane_trace.sv:90: u_trace.block_clear inverted ...``           the gate then closes only in the clear cycle, when the trace is idle.
                                                                                               Only ``run_start[0]`` keeps an old value, and it is read only for a
                                                                                               match from node 0, which position 0 never has
``95,control,survived,,rtl/lane/lane_relax.sv:53: '!rst_n' stuck at 0, ...``                   a reset in a parse finds the gate open, because ``active`` holds it
                                                                                               open; every register left unreset while idle is set again by the next
                                                                                               block's clear
``98,control,survived,,rtl/lane/lane_match.sv:151: u_match.ahead_grant stuck at 0 ...``        ``ahead_valid`` is the grant a cycle later and holds the request off
                                                                                               in the same cycle, so the term is redundant
``101,control,survived,,rtl/lane/lane_hash.sv:362: ... stuck at 0 ...``                        the hash takes a position only while 4 or fewer are queued, and a
                                                                                               probe saw at most 6 queued in every run, so entries 6 and 7 are never
                                                                                               written. The same change on entry 5 fails eight of the ten runs
=============================================================================================  ======================================================================

The lines are shortened after the change text; the full lines are in
``own_mutants2/mutants/mutants.csv``. Lane 26 (``seq_data[47]`` stuck at 1
while no beat is sent) survives the top-level testbench and is caught by the
lane bench's check of the held data.

Checks of the bench
-------------------

Each of these local faults, in a copy of one lane module, was run through the
ten runs to see the bench's own checks fail.

=================================================  ===================================================================
Fault                                              First failure
=================================================  ===================================================================
seq credits never counted back                     every run: ``watchdog: no fill beat, seq beat or status word for
                                                   30000 cycles``
fill port register without reset                   every run: ``fill_credit 1 ... 5 cycles into reset``
pending configuration not reset                    five runs; the reset run at block 2, the first block that has
                                                   no configuration word after a reset
status word kept through a reset                   the reset run: ``ring_out is 6004, expected 0000``
lane takes beats a cycle later after reset         every run: the number word sent in the first cycle is lost
=================================================  ===================================================================

The run limit was seen to fail on an early version of the bench whose fill
started the same block again: every run ended with ``watchdog: run limit of
... cycles reached``.

Gate-level simulation
---------------------

The sign-off's gatesim check runs the lane bench on the synthesized netlist
(``build/ops_lane/synth/ops_lane.v``) and on the final netlist that it writes
from ``build/ops_lane/final/ops_lane.def``, each from three random starts and
from all ones. ``gates2`` passed all 20 items (ten runs on two netlists, from
every start) in 111 s, on the DEF whose SHA-256 begins with 895544e9 and the
synthesized netlist whose SHA-256 begins with 714db50e. ``gates1`` had passed
the same on the bench before its last edits.

Coverage
--------

The lane bench alone misses 6 lines and 8 branches of the lane
(``own_coverage2/coverage/uncovered.txt``), all of which the top-level
testbench misses too, and the top-level testbench also misses four clamping
branches of the ring. They are the default states of the emitter and the
trace, a price pass that ends without ``price_last`` (only at ``W`` below
32), the price of a match from node 0 (position 0 never has one), the trace
waiting for the emitter to take a descriptor, a sequence tail that leaves
before the next record has been read, and the emitter waiting in ``EXTEND``
for room in the packer (``lane_emit.sv:294``). That last one was reached in ``own_coverage`` while
the slow run's credits came 1 to 80 cycles late, and is missed since they were put
back to 80 to 159 cycles for the window waits of ``lane_windows``.

Not run, and open
-----------------

* The model's tests ran as ``python3 model/test_model.py`` (27 passed),
  because pytest is not installed here. They check the top's case files but
  not the lane files. Those were checked by writing every case again into a
  scratch folder, where all files, the top's included, came out byte for byte
  equal.
* The runs above were not release runs. The release run of 8391707
  (``runs/release.rst``) then gave the same figures at the lane with the lane
  bench alone (99.4%, 98.4%, 26 of 30, 16 of 20, 17,739 cycles) and the
  lane's power on the new workload (34.89 mW, against 34.56 mW from the
  top-level testbench's workload, since its 20 blocks run back to back).
* The catch of lane mutant 2 still rests on the finder's timing in four
  chosen blocks. A change of the lane's pipeline can move it, and the chain
  case must then be chosen again by the same simulation.
