Keep bits and spare cells (release 1.5)
=======================================

Release 1.5 does two things to the low-power engine of release 1.4. It puts spare cells into
both levels' layouts (the *spare base*), and it then adds keep bits to the configuration packet
as a metal-only ECO on the spare top, in which every cell of the base stays where it is and only
wires and vias change. This note gives the design of both. ``doc/interface.rst`` specifies the
keep bits; ``doc/design_review.rst`` lists the review's findings (K and S rows) with their cover.

.. contents::
   :local:

Keep bits
---------

Function
~~~~~~~~

Three bits of a configuration packet that earlier releases ignore keep a setting as it stands:

============== ====================== =============
Bit of in_data Keeps                  Field
============== ====================== =============
``[3]``        chain depth D          ``[2:0]``
``[14]``       sufficient length S    ``[13:8]``
``[19]``       store margin M         ``[18:16]``
============== ====================== =============

A field whose keep bit is 1 is not read: it is not clamped, and its pending setting keeps its
value. The other fields are written and clamped as before. A packet with all three keep bits set
changes nothing. The last packet that writes a field before a block's first data beat sets it for
that block, as before, and a packet still never needs space or drops ``in_ready``. A controller
that sends 0 in these bits sees release 1.4's behaviour. Reset values stay D = 4, S = 32, M = 0.

RTL
~~~

Only the spine's pending configuration changes (``u_ingress``: ``pending_depth``,
``pending_sufficient``, ``pending_margin``). ``data_q`` already registers all 256 bits of the
beat, so no register is added: each field's load condition gains ``!data_q[k]``, with the reset
branch first as before (``eco/keep/10-rtl.patch``). The lanes, the ring and the merger do not
change. The model (``20-model.patch``) and the bench (``30-tests.patch``) come as patches too, so
that every released build reads its sources unchanged; ``make eco-keep-source`` applies the store
margin's, the clock gates' and the keep bits' patches in that order to a copy in
``build/eco_keep/src``.

Gate level
~~~~~~~~~~

The kit has no multiplexer, enable flop or synchronous-reset flop, so synthesis makes each
pending bit hold through AND-OR logic in front of a plain scan flop (``SDFHx1``, which has only
``QN``). In the revision's top netlist all twelve pending bits share two select nets, with the
reset folded in:

* ``H`` = (not loading) and (out of reset): an ``OA21`` of the ``QN`` outputs of ``take_q`` and
  ``type_q`` with the ingress reset register's true value, which an inverter on its ``QN`` gives
  (``SDFHx1`` has no ``Q``). It selects the hold term.
* ``Hn`` = not ``H``, through an inverter and a repair buffer. It selects the load term, in which
  each data bit is also ANDed with the reset register's true value, so that in reset the load
  term gives the reset value.

Each bit's D is one gate of the form (``Hn`` and load data) or (``H`` and the bit's own value),
as ``AO32``, ``OAI22`` or ``AO22`` with the polarity the reset value needs. Two failing changes
follow from this (review finding S2): gating only the load term of a kept field leaves its hold
term off too, so the field loads 0 (D = 0 is out of range); and gating a select that also carries
the reset would stop the reset while a packet with keep bits stands on ``in_data``.

The ECO therefore gives each field its own pair of selects, built from the shared ones, with the
reset kept first. With ``kn`` the ``QN`` of ``data_q[k]`` (1 when the keep bit is 0) and ``rq``
the ``QN`` of the ingress reset register (1 in reset):

* ``H_f`` = AOI21(A1 = ``Hn``, A2 = ``kn``, B = ``rq``) = not ((``Hn`` and ``kn``) or ``rq``)
* ``Hn_f`` = INV(``H_f``)

and every pin of the field's D gates that was on ``H`` goes to ``H_f``, every pin on ``Hn`` to
``Hn_f``.

====.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Kind of change
   * - INVx1
     - 4
     - polarity, and a second select from one gate
   * - BUFx2, BUFx4f
     - 2, 1
     - hold and slew on a changed path, two strengths
   * - NAND2x1, NOR2x1
     - 2, 2
     - a new term or gate
   * - AND2x2, OR2x2
     - 2, 2
     - a new term without an inverter
   * - AOI21x1, OAI21x1
     - 3, 3
     - a gated select with its reset, as this ECO takes
   * - AO21x1, OA21x2
     - 1, 1
     - the same in true polarity
   * - AOI22x1, OAI22x1, AO32x1
     - 1 each
     - a bit's hold-or-load gate, as synthesis builds them
   * - XOR2x1, XNOR2x1
     - 1 each
     - a compare or parity bit
   * - SDFHx1
     - 1
     - a new register (see below)
   * - TIELOx1
     - 3
     - every spare input, 24 at most a tie

Spare flops
~~~~~~~~~~~

A change that needs a register needs a flop already on the clock: a spare flop with a tied clock
is an unclocked register, which the flow's constraint check, the sign-off's ``constrained`` check
and the clock report reject (review finding S1). Each group's flop is therefore connected to the
ungated clock net before the tree is built. It is left free (not ``dont_touch``), so that the
tree builder balances it as a sink and the clock report counts it; D, SI and SE are tied low, QN
is open, and it is outside the scan chains, which the scan check reports by name. The flop is the
design's scan flop, so a later change can also stitch it into a chain.

No antenna diode is planned: the kit has no diode cell and its LEF no antenna rules, and every
release's verdict lists ``antenna`` as not applicable (review finding S4).

Density and placement
~~~~~~~~~~~~~~~~~~~~~

Groups stand first on a square grid of 30 um over each level's core; a grid point in a keep-out
moves to the nearest free place within half a pitch, or is dropped. Then every logic cell that is
still more than 25 um (Manhattan) from a group's centre gets a group of its own at the free place
nearest to it, farthest cell first, until every logic cell is within 25 um or has no free place
within 25 um. The keep-outs are the macros with their halos, the top's channel blockages and the
lane blocks, the port edges (at the lane, the six rows of port buffers and registers behind them),
the core edge, and at the top the points where the H-tree's buffers stand, which the stage works
out from the same geometry as the clock tree stage. A group is ten rows tall and about 2 um wide,
so that it also fits the lane's 6 um channels between SRAM columns. The stage places spares FIRM,
so that legalization moves logic around them and later stages keep them in their groups.

So every logic cell of the lane, and every logic cell of the top outside its channels and port
edges, is within 25 um of a full group. The top's port buffers at the core edge and the channel
repeaters of its clock, scan and reset wires have no group within 25 um; a functional change
does not reach them. ``spares.rpt`` of each level gives the counts and the farthest cells.

The reach follows from delay at SS. The kit's wire on M2 to M5 is about 32 ohm and 0.17 fF a
micron, and the spare X1 gates drive about 6.5 ps/fF at SS (INVx1 6.4, AOI21x1 6.7 in the kit's
Liberty), so a leg of L um to or from a group costs about 1.1 ps a micron with one input pin at
its end, and its RC term (2.8e-3 L\ :sup:`2` ps) is small. A change in series with the logic has
two legs, out to the group and back, so a one-gate change within reach costs up to about 55 ps
of wire and 20 to 30 ps of gate at SS, 75 to 85 ps in all, and two spares in series (this ECO)
about 150 to 170 ps with the fanout of six pins. The top keeps +246.2 ps of setup margin in
release 1.4 and the pending registers' D pins +673.7 ps, so the top takes such changes. The lane
keeps +77.0 ps, so a lane path with less than about 85 ps of slack at SS can take a spare in
series only with the spare buffers' help or not at all; ``runs/spares.rst`` counts those
endpoints from the spare lane's sign-off. A finer lane grid would not change that count much,
since the two legs of even a 15 um reach cost about 35 ps.

Inputs are tied to the group's ``TIELOx1`` cells first, at most 24 inputs a tie (about 0.8 fF
each, under the tie's 46 fF limit at SS with its wire), and then every spare gate, buffer and tie
cell is set ``dont_touch``, so that repair neither sizes nor removes them (review finding S5);
connecting a pin of a ``dont_touch`` cell would stop the script.

A new register
~~~~~~~~~~~~~~

A change that needs a register uses a group's flop, which stays on the free clock, so that the
clock tree's sinks do not change. Most of the design's registers sit behind clock gates; a spare
flop stands in for one by holding its value through the group's AO32: D = (enable and reset's
true value and new data) or (not enable and own value), with an inverter for the own value,
since the flop has only ``QN``. The enable is the gate's enable net. The flop joins a scan chain
by metal too: its SI takes the chain's previous flop and its SE the level's scan enable, and the
next flop's SI takes its QN. So each group gives one register, and a three-bit field takes three
groups. The ECO's equivalence check must then take the new register.

Cost
~~~~

Cells, area, utilization, leakage, power and timing before and after, against release 1.4, are
in ``runs/spares.rst``. The lane stays inside its utilization target.

Metal-only ECO
--------------

Stage
~~~~~

The ECO is a scripted stage (``flow/eco_keep/eco.tcl``) on the spare top's routed database. It:

1. finds the twelve pending flops, their D gates, ``H``, ``Hn``, ``rq`` and the three ``kn``
   nets by query, and checks the structure above;
2. takes, for each field, an AOI21 and an inverter from the free group nearest the register of
   the field's keep bit (a spare is free while all its inputs are on its group's tie nets);
3. clears ``dont_touch`` on exactly those six spares, disconnects their inputs from the tie nets,
   connects them, makes the six new select nets and moves the field's pins onto them, and sets
   ``dont_touch`` again; the tie cells themselves are not edited and keep ``dont_touch``;
4. writes the edited netlist, which the equivalence checker proves equal to the patched RTL
   before any routing;
5. makes the same edit again inside the router's incremental session, checks that it gives the
   proved netlist, and routes: the new nets and the nets that lose pins (``H``, ``Hn``, the tie
   nets) lose their wires and are routed again on M2 to M4, with ``rq``'s new branches; the keep
   bits' QN nets keep their wires, which run on M5 and M6 in places, and get a short branch to the
   spare beside their register, on M2 to M5;
6. extracts, and records the spares used, the nets changed, and the wires and vias of every layer
   before and after (the masks that a metal respin would change); ``make eco-keep-masks`` fails if
   any wire or via of M6 to M9 changed.

The spares sit beside the keep-bit registers, not beside the pending flops, and the layer bounds
are what they are, because of what the router does on a routed top (review finding K1). A net that
only gains a pin keeps its wires and gets a branch; left free, a branch 50 um long to the pending
flops took M6 and M7, and under a bound of M2 to M5 the router straightened a 0.24 um M6 jog of
``data_q[14]``'s QN net where the branch joined. With the spare beside the register the branch is
a few microns long. A new net on M5 pushed a neighbour whose via stack reaches M6, so the new
nets keep to M2 to M4. ``runs/eco_keep.rst`` lists the tries.

No cell is added, removed, moved or resized. A hold or slew repair here would use routing or a
spare buffer, never a new cell.

Frozen view and goals
~~~~~~~~~~~~~~~~~~~~~

``signoff/ops_top_eco_keep.toml`` starts ``[frozen]`` from the spare top's routed DEF and keeps
ports, pins, pin order, outline, ``base_layers`` (every cell in its place, fill included) and the
clock tree. Its ``layers`` are M6 to M9 and the vias that touch them (V5 to V8): the H-tree's M6
tracks and M7 trunks and the grid's M8 and M9. Goals: ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` at 0, and ``nets_rerouted`` at most the bound below.

Changed nets: the six new select nets; ``H`` and ``Hn``, which lose the twelve D gates' pins;
the three ``kn`` nets and ``rq``, which gain inputs; and the tie nets of the spare groups that
lose the six spares' inputs. With two groups (the depth and margin registers share one) that is
17 nets, and the route moves no neighbour, so ``nets_rerouted`` is bounded at 17.

Equivalence and checks
~~~~~~~~~~~~~~~~~~~~~~

The edit step first traces the routed spare top's netlist and stops if its structure differs
from the one above (review finding K6). The ECO netlist is proved equal to the patched RTL by the
equivalence checker (``make eco-keep-equivalence``), with the stages of both synthesis runs as
hints and registers that no reset sets chosen after the reset; without those the first proof
ended undecided after 1,230 s. The spare flops, read by nothing, needed no setting: the spare
lane's proof passed with them (review finding K4). The sign-off's ``equiv`` (against
``build/eco_keep/synth``, the patched RTL synthesized) and ``rtl`` judge it again. Then the top's whole set of checks runs on the ECO layout,
with the spare lane: sign-off at every mode and corner, flat timing across both levels in both
modes, the clock report, the lane port budgets, the project's own scripts and the hand-off views.

Pending rows
~~~~~~~~~~~~

A pending row is keyed by the configuration's name (review finding S3). The spare top has the
revision top's RTL, bench and draw, and the ECO top differs only in the spine, so both keep
mutant survivor 2 of release 1.4 (an SRAM read that nobody uses, behind the SRAM clock gate's
enable) and each gets its own ``tool:`` row, with ``make low-power-extra-reads`` run on its own
copy as the stand-in. While such a row stands, release 1.5 is not signed off.
