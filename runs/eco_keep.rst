Keep-bit ECO
============

Release 1.5's functional change, the keep bits of the configuration packet
(``doc/eco_keep.rst``), made in metal alone on the spare top's routed
database (``make eco-keep``). Figures come from the working build of the
commit that adds this record, whose ECO top the sign-off judged, unless a
line names another run. The clean release run of d0958e6 rebuilt the ECO top
byte for byte and its sign-off wrote the same figures (``runs/release.rst``).

Bench and mutants
-----------------

The ECO's bench is release 1.4's top-level bench with ``eco/keep/30-tests.patch``.
The sign-off's ``bench`` passed all 12 runs on the patched RTL (``make
function-eco-keep``), and again in the release run of d0958e6 with the two
blocks that 5690e47 adds; ``FIGURE block_cycles`` 4,189 and ``FIGURE
margin_block_cycles`` 4,350, as in release 1.4. The keep cases sit inside
runs the bench already has, since the sign-off takes at most 12 runs:
``config_packets`` (each keep bit alone, all three with 7 and 63 in the kept
fields, four packets before one block with different keep bits, kept
out-of-range values, a keep packet at beat 60 of a block and another at beat
100, and ``M`` = 5 kept over an ``M`` field of 0), both reset runs (reset values changed to D = 2, S = 12, M = 7 before
the reset, keep packets on ``in_data`` in the first five and last two reset
cycles, a keep-everything packet first after reset, and a packet that keeps
D and M and writes S after the third reset). The generator writes a case
only if flipping any keep bit since the block before changes the output.

The sign-off's mutant draw is release 1.4's: 25 of 30 caught (2 proved
equivalent, 1 set aside) and 18 of 20 control mutants. No mutant of the draw
lies in the keep logic. Survivors 23, 25, 26 and 31 were run again on the
model with every top case under the check, back-pressure, worst-case and
workload tests (3 seeds each) and the reset tests (6 seeds each), 624 runs,
and none failed: 23 and 26 need ``price_pass`` non-zero, which a relaxation
width of 32 never gives; 25 needs seven queued hash positions, where the
hash never queues more than six; 31 needs the emitter held back on sequence
credits, which the merger returns at once. So no test was added for them.
Survivor 2 is release 1.4's ``tool:`` row (``signoff/pending``).

Planted faults
--------------

``make eco-keep-faults`` plants each fault of ``tests/keep_faults/faults.tsv``
in a copy of the patched ingress (not the project's RTL) and runs the
bench's configuration-packet run and both reset runs on it with the
simulator; the unchanged copy must pass all three and each fault must fail
one. At d0958e6, all 12 are caught (``build/eco_keep/checks/faults/faults.rpt``):

.. code-block:: text

   copy                             run0         run1         run2         result
   none                             pass         pass         pass         passes
   swap_depth_sufficient            caught       caught       pass         caught
   ignore_depth_keep                caught       caught       caught       caught
   ignore_sufficient_keep           caught       caught       caught       caught
   ignore_margin_keep               caught       caught       caught       caught
   kept_depth_loads_0               caught       caught       caught       caught
   kept_sufficient_reset            caught       pass         pass         caught
   kept_margin_loads_0              caught       pass         pass         caught
   out_of_range_depth_read          caught       pass         pass         caught
   out_of_range_sufficient_read     caught       pass         pass         caught
   depth_bit_keeps_all              caught       caught       pass         caught
   keep_only_together               caught       caught       pass         caught
   reset_gated_by_keep              pass         caught       caught       caught
   FAULTS PASS: 12 of 12 planted faults fail a bench run, and the unchanged source passes all 3

run0 is ``config_packets`` (seed 8), run1 the reset test and run2 the idle
reset test (seeds 6 and 11). On the bench of 4999a9c, ``kept_margin_loads_0``
(a kept ``M`` that loads 0, the hold term left off as in design review S2)
survived all three: every keep block compressed under its own ``M``, where
``M`` = 0 and ``M`` = 1 give the same output, and the reset runs start from
``M`` = 0. 5690e47 adds two blocks at the end of ``config_packets`` (``M`` = 5
written, then kept by a packet whose ``M`` field is 0), stored at ``M`` = 5
and compressed at ``M`` = 0, and the check has caught it since (design
review K8). The damaged list (``make eco-keep-faults-bad``) plants a fault
that only rewords a comment; it survives and the check fails, as expected.
A reset that loses to a keep packet for one cycle cannot show at the ports,
because ``take_q`` is reset and a reset lasts 16 cycles, so it is not in the
list.

Trace and edit
--------------

The stage found the twelve pending D gates on two shared selects, ``H`` =
``_09538_`` (OA21 of ``take_q`` and ``type_q`` with the reset register's true
value) and ``Hn`` = ``_09539_``, and the reset register
``ingress_rst_n`` (QN ``_04547_``), as the plan expects. It took:

.. list-table::
   :header-rows: 1

   * - Field
     - Keep bit (QN net)
     - Spares
     - Group, distance from the keep register
   * - depth
     - ``data_q[3]`` (``_00615_``)
     - AOI21 and INV of ``spare_g25``
     - g25, 10.9 um
   * - sufficient
     - ``data_q[14]`` (``_00626_``)
     - AOI21 and INV of ``spare_g25``
     - g25, 5.7 um
   * - margin
     - ``data_q[19]`` (``_00631_``)
     - AOI21 and INV of ``spare_g13``
     - g13, 6.4 um

and moved 24 pins: ``B2``/``A1`` of ten AO32s and ``A1``/``B1`` of two OAI22s
(``build/eco_keep/reports/eco_keep.rpt``).

Equivalence
-----------

The edited netlist, without scan outputs and with ``scan_en`` at 0, was
proved equal to the patched RTL from the top's reset, with the lanes and
SRAMs compared at their pins (``make eco-keep-equivalence``); the proof took
under a minute. Two tries came first. One gave the checker the lane view's
library by a relative path, which it cannot read from its own folder. The
other, with the spare top's synthesis stages as its only hints, ended
undecided after 1,230 s, having found no relation between the registers and
naming the registers that no reset sets. The proof that passed takes the
patched RTL's synthesis stages as hints as well, and lets such registers
take any value after the reset; ``tools/README.rst`` gives the checker's own
terms.

Route
-----

The same edit is made again in the router's incremental session, must give
the proved netlist byte for byte, and is routed. ``scripts/mask_diff.py``
compares every layer of the ECO's DEF with the base's. Tries, each on the
spare top's routed database:

.. list-table::
   :header-rows: 1

   * - Try
     - Routing of the changed nets
     - Held layers (M6 to M9, V5 to V8)
     - Nets changed
   * - 1
     - spares by the pending flops; every changed net's wire destroyed, M2 to M5
     - M6 and V5 changed: ``data_q[14]``'s QN and a neighbour moved
     - 16
   * - 2
     - only nets that lose pins destroyed; keep-bit nets free
     - M6, M7, V5, V6 added: long branches to the pending flops took M6 and M7
     - 15
   * - 3
     - as 2, every changed net on M2 to M5
     - one M6 jog and two V5 of ``data_q[14]``'s QN straightened where the branch joined
     - 15
   * - 4
     - as 2, keep-bit nets on M2 to M6
     - M6 and V5 added on all three keep-bit nets
     - 15
   * - 5
     - keep-bit pins joined after global routing
     - a clock net and a neighbour moved on M5 to M7
     - 23
   * - 6
     - spares beside the keep registers, keep-bit nets free, the rest on M2 to M5
     - none
     - 17

Try 6 was on the spare top before its lane's tree root was moved (``runs/spares.rst``).
On the final spare top the same settings moved a neighbour whose via stack
reaches M6 (try 7: M6 and V5 of ``net5392``, 19 nets), and with the new nets
and the reset register's QN on M2 to M4 a keep-bit branch took M6 (try 8). Try 9,
the stage as committed: new nets, ``H``, ``Hn``, the tie nets and ``rq`` on
M2 to M4, the keep-bit nets on M2 to M5, the spares beside the keep
registers. It changed exactly the 17 nets of the edit, no neighbour and no
held layer, with no routing violation, and a second run of the stage gave
the same DEF byte for byte (``make eco-keep-masks`` on the build):

.. code-block:: text

   NETS: layer, statements before, after, nets changed on the layer
     M2      99046    99078    17
     M3      78907    78986    14
     M4      33223    33276    12
     M5      26842    26845     3
     M6       8187     8187     0
     M7       2257     2257     0
     V1      79962    79968    17
     V2      95109    95170    14
     V3      35133    35225    12
     V4      17382    17388     3
     V5      11221    11221     0
     V6       4316     4316     0
     nets whose wiring changed: 17
   SPECIALNETS: no layer changed
   MASKS PASS: no held layer changed

So a metal respin of this ECO changes the masks of M2 to M5 and V1 to V4
(M1 holds no signal wire here); M6 to M9, V5 to V8 and every base layer stay.

Timing
------

After the route and extraction the ECO top reads +236.7 ps of setup at SS
and +11.2 ps of hold at FF, as the spare top before it (+236.8 ps, +11.1 ps).
The worst setup path through a changed net has +242.6 ps at SS
(``ingress_rst_n`` to ``u_ingress.pending_sufficient[2]``) and the worst hold
path +35.8 ps at FF, against the plan's budget of 150 to 170 ps for two
spares in series (``build/eco_keep/reports/eco_keep_paths.rpt``,
``eco_keep_hold.rpt``).
