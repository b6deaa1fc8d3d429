Store margin ECO
================

Release 1.2 adds one configuration field, the store margin ``M``, to the
routed top of release 1.1 as a functional ECO. The lanes do not change. A
block is stored when its compressed size ``N`` is ``4,096 - 512 M`` bytes
or more, so ``M`` = 0 keeps release 1.1's rule. ``doc/interface.rst``
specifies the field. This note gives the design of the change and of the
ECO stage that puts it into the layout.

RTL change
----------

The change is a patch in ``eco/margin/`` that make applies to a copy of the
RTL under ``build/eco_margin/``. Release 1.1's files stay as they are.

==================================  ======  ==================================================
Register                            Bits    Change
==================================  ======  ==================================================
``u_ingress.pending_margin``        3       new; reset to 0, loaded from ``in_data[18:16]``
                                            with the other fields of a configuration packet
``u_ingress.queue_margin[0..1]``    2 x 3   new; the pending margin of each queued data beat,
                                            beside ``queue_config``
``u_ingress.slot_margin[0..3]``     4 x 3   new; written with ``slot_config`` when beat 0 of
                                            a block is written into its staging slot
``u_merge.lane_over[0..3]``         4 x 1   next state changed: set also when the lane's
                                            running count reaches the margin's threshold
==================================  ======  ==================================================

No other register changes its next state. The margin follows the block
exactly as the other fields do: it is captured with beat 0 of the block,
whether that beat is written at once or waits in the beat queue, so a
packet in mid-block applies from the next block and the last packet
before beat 0 wins. ``slot_margin`` is not reset, like ``slot_config``,
because a slot is read only after its beat 0 has been written.

The compare sits in the merger. For lane ``l`` the merger counts the
compressed bytes of the block in ``lane_count`` and sets ``lane_over``
when the count including the current beat (``total``) reaches 4,096. The
patch adds one term. The threshold is a multiple of 512, so
``total >= 4,096 - 512 M`` holds exactly when ``total >= 4,096`` or
``total[11:9] + M >= 8``. The margin is read as
``slot_margin[lane_slot[l]]``: the slot's margin stands from beat 0 until
the slot is released, which happens only after the stored decision.
``lane_over`` already decides everything downstream (``done``,
``copy_pending``, ``slot_release``), so the stored copy, the size word
and the ordering rules keep their logic.

Beats past the threshold are still written into the egress slot, up to
4,096 bytes as before, and the stored copy then overwrites the slot. The
margin does not ride on the ring, so the lanes, their ports and their
layout stay release 1.1's.

ECO stage
---------

The stage starts from release 1.1's routed top database and changes only
what the patch needs. Its steps:

1. Synthesize the patched RTL with release 1.1's synthesis script and
   constraints.
2. Carry release 1.1's scan chains over to the new netlist
   (``scripts/scan_overlay.py``). Every register that is a scan flop in the
   routed netlist takes that flop's cell, its scan enable and the chain
   neighbour that feeds its scan input, looking through buffers. The
   lanes' scan outputs and the ``scan_out`` ports are rewired the same
   way. The new registers stay plain flops.
3. Read release 1.1's routed top, remove the fill, lock every start cell,
   and let the router take on the new netlist. It pairs registers, macros
   and ports by name and proves which nets of the routed design still
   carry each signal, so unchanged logic stays as it is, repair buffers
   included. Gates that only the new logic needs are added near their
   pins, and gates that drive nothing any more are removed.
4. Make the new flops scan flops on the spine branch of ``scan_en``. Each
   joins the chain that is then shortest, counting the lane's part of the
   chain, after the nearest flop of its spine segment. Chains then differ
   by one flop at most, as in release 1.1. The link that a new flop
   replaces loses its hold buffers, which are removed.
5. Clock each new flop from the nearest leaf net of its clock gate's
   existing tree. The H-tree, its taps and the clock pins stay as they are.
6. Legalize the new cells with every start cell locked, route the changed
   nets globally and in detail, and repair hold, slew and capacitance on
   the extracted layout with the start cells still locked.
7. Fill, and write the database, DEF, netlist, SDC and SPEF. The GDS is
   streamed from the DEF as for release 1.1.

The ECO's sign-off configuration (``signoff/ops_top_eco_margin.toml``)
holds the layout to release 1.1's by a ``[frozen]`` table. Its exceptions
are the new flops, which are new sinks of the clock tree, and the removed
gates and buffers, which leave release 1.1's placement.

Matching the gates of the two synthesized netlists by cell and inputs
does not serve. Synthesis reoptimizes the whole flat top, so only 2,791
of 10,118 gates match, and such a patch would replace most of the spine's
logic (design review finding F1). The netlist update of step 3 proves nets
equal by function instead, and brings in 92 gates and 21 flops.
