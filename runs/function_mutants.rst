Lane coverage and mutants without the lane bench
================================================

At a release the lane's ``[[extra_bench]]`` does not count, so the lane's
coverage and mutant bars rest on the top-level testbench alone, with the lane
under test as ``dut.u_lane0``. The mutated lane stands for all four lane
instances there. We measured the lane with and without its own bench and the
top, fixed what a test at the ports could reach, and ran the same checks
again. Every run was ``signoff run CONFIG --only
design,bench,coverage,mutants``. The lane runs without the lane bench used a
copy of ``signoff/ops_lane.toml`` cut before its lane bench section, and the
runs of the lane bench alone a copy whose design file names
``tests/lane_bench/lane_tb.sv`` as the bench. The runs were made on the
working tree after e534e3f to fded4dc. The commits between changed only
layout scripts and documents, none of the RTL, benches or cases, so the runs
before and after the fix differ only in the cases below. The final runs used
the working tree after fded4dc. Gate-level simulation was not run.

Figures
-------

=================================  ================================  ===========  ==========  =================  =================
Level and benches                  Run (out folder)                  Lines        Branches    Mutants, all       Mutants, control
=================================  ================================  ===========  ==========  =================  =================
lane, top-level testbench, before  ``build/rel/lane_func``           98.7%        97.7%       24 of 30 (80.0%)   16 of 20 (80.0%)
lane, top-level testbench, after   ``build/h_tb/lane_noextra``       98.7%        97.7%       25 of 30 (83.3%)   16 of 20 (80.0%)
lane, both benches, before         ``build/h_tb/lane_extra``         99.4%        98.4%       26 of 30 (86.7%)   16 of 20 (80.0%)
lane, both benches, after          ``build/h_tb/lane_extra_after``   99.4%        98.4%       26 of 30 (86.7%)   16 of 20 (80.0%)
lane, lane bench alone, before     ``build/h_tb/lane_own``           99.4%        98.4%       25 of 30 (83.3%)   16 of 20 (80.0%)
lane, lane bench alone, after      ``build/h_tb/lane_own_after``     99.4%        98.4%       26 of 30 (86.7%)   16 of 20 (80.0%)
top, before                        ``build/rel/top_func``            99.1%        98.4%       26 of 30 (86.7%)   18 of 20 (90.0%)
top, after                         ``build/h_tb/top``                99.1%        98.4%       26 of 30 (86.7%)   18 of 20 (90.0%)
=================================  ================================  ===========  ==========  =================  =================

The bars are 90% of lines and branches, 26 of 30 mutants and 14 of 20
control mutants. The twelve runs of the top-level testbench took 9.7 s
together in the lane's run and 8.8 s in the top's, and the three runs of the
lane bench took 0.9 s. The workload run still gives
``bench_lane_cycles=18148`` and ``bench_block_cycles=4189``.

Fixes
-----

Two mutants could be reached at the ports and were not caught:

* The top-level testbench missed this one, which only the lane bench caught::

    24,all,caught,"test=check,case=window_wait,seed=12","rtl/lane/lane_relax.sv:155: 'slot_valid[(4 + p * W + w <= DEPTH) ? 4 + p * W + w : 1]' inverted ..."

  The farthest slot of the pending window is written only when the forward
  pass prices a 32-byte sufficient match in a cycle where it accepts no
  entry, and its cost register keeps that price. With the mutant a later
  32-byte price must undercut the stale cost to be written. The
  ``window_wait`` case already made the pass wait at window 7 right after a
  sufficient match. We added a second sufficient match at position 3625 of
  each of its blocks, dearer than the first. The end of that match now finds
  no arrival under the mutant, and block 0 comes out wrong at output byte 3,074.

* The lane bench missed ``2,all,...,rtl/lane/lane_hash.sv:382: u_hash.held
  inverted``, which the top-level testbench caught in ``worst_repeat``.
  It makes the chain write and its forwarding lag by a cycle now and then. We
  put a block of near decoy candidates in front of ``lane_stream``. Each
  repeat follows a sufficient match, so the finder waits on the hash, and its
  first candidate matches only a few bytes while the long match lies on the
  chain behind it. Whether a late chain entry changes the output depends on
  the timing, and of eight seeds only seed 1 showed it, in both runs of
  ``lane_stream``. That test is weak and is kept because it costs 0.2 s.

Survivors
---------

No test at the ports reaches the remaining survivors. For lane 17, 23, 28
and 101 the prover stopped at its bound (``Reached limit on the number of
timeframes (8)``). For the others it found a difference with the units' clock
gates and the window's grants cut out as free inputs, or, for lane 26, at the
lane's own pins. A monitor bound into the lane units in a local simulation of
the twelve runs, not kept in the project, saw none of the conditions below.
The lane rows come from ``build/h_tb/lane_noextra``. With both benches, and
with the lane bench alone, the lane keeps the same survivors except 26.

=====  ===================================================================================================  ==============================================================
Level  Survivor (mutants.csv)                                                                               Why no port-level test reaches it
=====  ===================================================================================================  ==============================================================
lane   ``8,all,survived,,rtl/common/clock_gate.sv:9: u_emit.u_gate.test_enable stuck at 1``                 the emitter's gate opens for every cycle in which one of its
                                                                                                            registers can change, so a gate held open changes nothing
lane   ``17,all,survived,,rtl/lane/lane_relax.sv:102: '!discarded' stuck at 1``                             the finder sends length 0 for every skipped position, and the
                                                                                                            pass discards exactly those, so no discarded entry has a match
lane   ``23,all,survived,,rtl/lane/lane_relax.sv:348: bit 1 of '32'(pass_next) + 1' stuck at 1``            with ``W`` = 32 every match is priced in one pass, and
                                                                                                            ``price_last_next`` is 1 with either value
lane   ``26,all,survived,,rtl/lane/lane_emit.sv:437: u_emit.seq_data[47] stuck at 1 in 'if (send) begin'``  changes ``seq_data`` only between beats, which the merger does
                                                                                                            not read, and the lane bench catches it at its pins
lane   ``28,all,survived,,rtl/lane/lane_trace.sv:136: u_trace.state[0] stuck at 0``, in ``first_visit``     sets ``first_visit`` again only in a read while another window
                                                                                                            waits, which never happens while window 7 is traced, and window 7
                                                                                                            latches its own final run, the only one used
lane   ``94,control,survived,,rtl/lane/lane_trace.sv:90: u_trace.block_clear inverted``, gate enable        the gate then closes only in the clear cycle, when the trace is
                                                                                                            idle. Only ``run_start[0]`` then keeps an old value, and it is
                                                                                                            read only for a match from node 0, which position 0 never has
lane   ``95,control,survived,,rtl/lane/lane_relax.sv:53: '!rst_n' stuck at 0``, gate enable                 the pass keeps its gate open while active, and every register
                                                                                                            left unreset while idle is set again by the next block's clear
lane   ``98,control,survived,,rtl/lane/lane_match.sv:151: u_match.ahead_grant stuck at 0``                  a granted lookahead read always returns the next cycle, and
                                                                                                            ``ahead_valid`` then holds the request off the same way
lane   ``101,control,survived,,rtl/lane/lane_hash.sv:362: ... stuck at 0, in the logic of u_hash.queue``    shifts entry 6 into entry 5, but the hash takes a position only
                                                                                                            while 4 or fewer are queued, so the queue never holds more than 6
top    ``23,all,survived,,rtl/lane/lane_relax.sv:171: u_lane2.u_relax.price_pass[0] stuck at 0``            ``price_pass`` is 0 in every cycle that prices, because ``W`` =
                                                                                                            32 gives a single pass
top    ``25,all,survived,,rtl/lane/lane_hash.sv:361: u_lane0.u_hash.entry_pop inverted``, queue entry 6     misplaces only a push while 6 entries are queued, which never happens
top    ``26,all,survived,,rtl/lane/lane_relax.sv:171: u_lane3.u_relax.price_pass[0] stuck at 0``            as top 23, in lane 3
top    ``31,all,survived,,rtl/lane/lane_trace.sv:200: u_lane3.u_emit.desc_taken inverted``, ``desc_bank``   the trace of window k + 1 cannot end before the emitter takes
                                                                                                            window k, because window k + 1 waits for window k - 1 to be
                                                                                                            emitted, so the trace never finds a descriptor still pending
top    ``105,control,survived,,rtl/lane/lane_emit.sv:122: '...' stuck at 1, in u_lane2.u_emit.u_gate``      the emitter's gate held open, as lane 8
top    ``110,control,survived,,rtl/top/top_egress.sv:98: u_egress.active stuck at 1``                       no egress register would change in a cycle where its gate is closed
=====  ===================================================================================================  ==============================================================

Open
----

The lane's mutant bar at a release is not met by the top-level testbench:
25 of 30 is the most it can catch with this draw, because lane mutants 8, 17, 23
and 28 change no output and lane 26 is seen only at the lane's own pins. The
lane bench alone reaches the bars (26 of 30 and 16 of 20, coverage 99.4% and
98.4%), so the lane meets them at a release only if its design file names the
lane bench as its own bench and the top-level testbench becomes its extra
bench. The lane bench's catch of ``u_hash.held`` rests on one seed, as said
above.
