Top scan chains: lane chain first
=================================

The whole top run failed rtl and equiv on the lanes' scan inputs::

    macros: 16 of 1424 macro inputs differ from the RTL: u_lane3/scan_in[0],
    u_lane3/scan_in[1], u_lane3/scan_in[2], u_lane3/scan_in[3], u_lane2/scan_in[0] and 11 more

The top's stitch put each spine segment ahead of its lane chain, so every
lane ``scan_in`` pin was fed by the last flop of a segment, while the RTL
ties it to the top's ``scan_in`` port. Both checks compare a macro's inputs
with the RTL, and only the top's own scan ports are listed as inserted.

Fix
---

Chain ``k`` now runs from ``scan_in[k]`` through lane ``k div 4``, lane
chain ``k mod 4``, and then through its spine segment to ``scan_out[k]``.
The lane's scan pins keep the nets that synthesis gave them. Only the net
that a lane's ``scan_out`` drove toward the top's port moves to the last
flop of the segment, and the segment starts with the flop nearest the
lane's ``scan_out`` pin. The segments keep their quarter of the spine's
flops, 283 or 284 each. The floorplan check now also follows the order: a
chain passes only if it meets exactly its own lane chain before any spine
flop. Its damaged copy still fails on ``top_chains`` (chain 5 cut).

=====================================  ====================  ====================
Figure                                 Before                After
=====================================  ====================  ====================
order of chain ``k``                   spine, then lane      lane, then spine
lane scan inputs differing from RTL    16                    0 (see the whole run)
``top-floorplan-check`` top_chains     16 of 16              16 of 16
damaged copy                           fails as expected     fails as expected
=====================================  ====================  ====================

The top's ``scan_out`` ports are driven by spine flops now, which the
``[[inserted]]`` entry for ``scan_out*`` already covers. The plan's scan
paragraph still describes the old order.
