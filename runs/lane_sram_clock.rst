Lane clock tree: SRAM clock pins
================================

The first tree hung each SRAM's clock pin on the nearest leaf net of the
register tree, as planned, with the SRAM pins taken off the clock before the
tree was built so that the builder would not give them a macro tree of their
own. Three SRAMs (``u_head``, ``u_node0``, ``u_node1``) landed on one leaf
net, which grew to 65 um, and the SRAMs were clocked 140 ps after the flops.
Every SRAM input then needed a long hold delay.

From ``cts_latency.rpt`` and ``cts.log`` of that run::

   92.3         network latency u_hash.active$_DFFE_PP_/CLK
          332.4 network latency u_node0.u_macro/clk
   SRAM clock: u_node0.u_macro on clknet_leaf_5_clk, 64.7 um from its driver
   [INFO RSZ-0032] Inserted 2043 hold buffers.
   [WARNING RSZ-9492] Making room for hold cells moved others: the worst setup slack went from 55.248 to -16.999.

Each SRAM now gets a BUFx4 of its own at its clock pin, fed from the input
net of the leaf buffer that stands nearest. The SRAM then sees one buffer
and a short wire, as the flops of that leaf do. The SRAM pins still stay off
the net that the tree builder balances.

=========================================  ===========  ===========
Figure at SS after the tree                 Leaf nets    Own buffers
=========================================  ===========  ===========
latest SRAM clock pin (``u_node0``)         332 ps       234 ps
flop insertion, builder's figure            184-191 ps   184-191 ps
hold violations before repair, FF           -118.8 ps    -24.5 ps
hold buffers added in the stage             2,289        740
setup slack after repair, SS                +4.2 ps      +23.5 ps
=========================================  ===========  ===========

The SRAM pins remain 40 to 50 ps behind the flops, and ``u_node0`` is the
latest because its buffer stands 42 um from the leaf buffer that feeds it.
The lane's own port paths and the sign-off's port skew are not affected,
because the port registers are flops.
