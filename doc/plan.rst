Chingola-OPS implementation plan
================================

Chingola-OPS is the LZ4 optimal-parse compression engine of a storage
array's inline compression chip. It takes 4 KB host blocks on a 256-bit
valid/ready stream and returns one LZ4 data block for each, in order, on a
256-bit egress stream. Four identical lanes each parse one block at a time.
The top stages blocks, hands each to an idle lane over a 64-bit fill link,
collects the lanes' LZ4 byte streams and falls back to a stored block when
compression does not pay. The process is ASAP7 and the clock is 800 MHz.

The ports, formats and reset behaviour are in ``interface.rst``. The parse
that a lane computes is defined to the bit in ``algorithm.rst``.

Throughput
----------

A lane finishes a block in at most 20,000 cycles, so four lanes take a block
every 5,000 cycles. At 800 MHz that is 4,096 bytes every 6.25 us, or about
650 MB/s for one engine. The chip carries eight engines.

Lane cycle budget for one block in the worst case:

===========================================================  =======
Phase                                                        Cycles
===========================================================  =======
fill, 512 beats and the pipeline                             520
finder, 8 windows of 1,024 steps at 2 cycles a step          16,384
trace and emission of the last window                        900
total, against 20,000                                        17,804
===========================================================  =======

The finder's steps per window are 512 free first steps (one for each
position) and a pool of 512 extra steps. The pool counts only the finder's
own steps, so literal reads by the emitter never change what the finder
finds. The hash pass inserts one position every 2 cycles (a read and a write
of the single-port head table), 8,192 cycles a block, and runs ahead of the
finder in parallel. The forward pass takes one position a cycle, or two
when a match has more than ``W`` lengths, and keeps pace with the finder.

Each output block holds a staging slot for about a lane time plus 150
cycles, and a stored block about 260 more for its copy, which moves one
word every two cycles and waits longer behind a fill on the same RAM. With
four slots on each side and four lanes the block interval stays within
about 4,550 cycles. The store margin's bench stretch, in which every block
is stored (``M`` = 7), measures 4,350 cycles between blocks
(``FIGURE margin_block_cycles``), against 4,189 for the workload at
``M`` = 0 (``runs/release.rst``).

Levels, clock and modes
-----------------------

===============  ============  =============================================================
Item             Name          Notes
===============  ============  =============================================================
top level        ``ops_top``   spine logic, four staging SRAMs, four lanes
lane partition   ``ops_lane``  hardened once, placed four times (``u_lane0`` to ``u_lane3``)
clock            ``clk``       one domain, no generated clocks
reset            ``rst_n``     asynchronous assertion, synchronous release
functional mode  ``func``      ``clk`` at 1.25 ns, ``scan_en`` at 0
scan shift mode  ``shift``     ``clk`` at 10 ns, ``scan_en`` at 1
===============  ============  =============================================================

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% derates
early and late, 35 ps of setup and 10 ps of hold uncertainty, in both modes.
The SRAMs have typical views only, so their arcs carry a 10% derate and every
figure that rests on them is an estimate.

Path budget at SS in ``func``:

=====================================  ========
Item                                   ps
=====================================  ========
period                                 1,250
setup uncertainty                      35
derate, 5% of about 1,100 ps           55
clock to output and setup of a flop    about 110
left for logic and wires               about 1,050
=====================================  ========

An SRAM read path has about 900 ps after the macro's 240 ps access, so
every SRAM output is registered in the cycle after the read.

Top units
---------

==================  ==================================================================
Unit                Function
==================  ==================================================================
``top_ingress``     accepts beats, writes them into four staging slots, holds the pending configuration
``top_dispatch``    takes slots in order and sends each block to an idle lane as 512 beats of 64 bits
``top_ring``        ring master: numbers the lanes, sends configuration, collects lane status
``top_merge``       buffers each lane's beats, returns credits, packs the stream into the block's egress slot, counts its size, copies a stored block
``top_egress``      sends complete slots in block order with the size word in front
``reset_sync``      two-flop reset synchronizer
==================  ==================================================================

Configuration does not travel as markers. ``top_ingress`` keeps one pending
configuration, which every packet overwrites, and attaches it to the next
block whose first beat is accepted. When the dispatcher reaches a block whose
configuration differs from the one last sent, it sends the new one round the
ring and dispatches nothing until it has come back. A lane keeps the ring
value as pending and copies it to active when a fill starts.

The fill path is fixed at 5 cycles from the staging read to the window
write. The dispatcher therefore reads the staging word once for each beat
and selects 64 bits, and it owns that ingress RAM for the fill. With 8
credits for each lane the 7-cycle credit loop never stalls a fill, which
takes 520 cycles. Both lane links are credit-based, because a registered
valid/ready pair across the boundary would drop or repeat beats.

Lane units
----------

==================  ==================================================================
Unit                Function
==================  ==================================================================
``lane_fill``       writes fill beats to the window, returns credits, clears the head table during the fill
``lane_window``     arbitrates the two window SRAMs and performs unaligned 8-byte reads
``lane_ring``       ring node: forwards words, latches configuration, inserts status
``lane_hash``       hashes each 4-byte prefix, updates the head table and the chain
``lane_match``      walks up to ``D`` candidates, compares 8 bytes a cycle, keeps the longest match
``lane_relax``      forward minimum-cost pass, relaxation width ``W``
``lane_trace``      backward trace over the node array, links the sequences forward
``lane_emit``       encodes sequences as LZ4 bytes and drives the sequence link
``lane_ctrl``       block and parse-window sequencing
==================  ==================================================================

The forward pass's settle step is the one loop that cannot be pipelined,
because each literal's price depends on the run length settled at the
position before. Pricing is taken out of that loop. A settled node's match
lengths are priced in the cycles after it settles, which is safe because the
nearest node a match reaches, ``i + 4``, settles at least three cycles later.
The loop that is left is a compare of the pending match arrival against the
literal's cost and a select of precomputed outcomes, and the register that
closes it holds the cost of a literal from the last settled node, so no
adder sits in the loop. The pending arrivals need 32 slots (the longest
match) rather than ``S + 3``.

``W`` (match lengths priced per cycle) is the sizing parameter, allowed from
8 to 32. It changes only the cycle count, never the result. With pricing out
of the loop it moves the cell count little, and it is set to 32, the legal
value nearest the planned lane size (``runs/first_synthesis.rst``). Every
match is then priced in one cycle.

Memories
--------

===================================  ====================  ============================================
Instance                             Macro                 Use
===================================  ====================  ============================================
``u_window_even``, ``u_window_odd``  fakeram_256x64        block bytes, even and odd 64-bit words
``u_head``                           fakeram_256x64        1,024 head buckets of 16 bits
``u_chain0``, ``u_chain1``           fakeram_256x128       4,096 chain entries of 16 bits
``u_node0``, ``u_node1``             fakeram_256x64        edge records of even and odd parse windows
``u_ingress_ram0``, ``_ram1``        fakeram7_256x256      ingress slots 0 to 3 (top)
``u_egress_ram0``, ``_ram1``         fakeram7_256x256      egress slots 0 to 3 (top)
===================================  ====================  ============================================

Each lane holds 7 SRAMs and the top 4, which makes 32. The kit's simulation
models OR each write into the old word, so the project uses its own models
(``tests/models``): a write replaces the word, contents start unknown and the
output is valid only in the cycle after a read.

Clock
-----

The ``clk`` pin sits on the south edge at the die's vertical centerline. A
trunk runs north on M7 in the channel between the south lanes to the H-tree
root at the spine's center. The H's bar runs east and west along the spine's
centerline on M6, and four legs on M7 end at the four lane clock pins, which
are mirror images about the center. Four more taps on the bar serve the
spine logic and staging SRAMs through local trees. A script places and sizes
the H-tree buffers by query.

=============================  ==============
Segment                        Budget at SS
=============================  ==============
pin to H root                  90 ps
H root to lane flop            410 ps
margin                         95 ps
insertion, pin to any flop     595 ps at most
=============================  ==============

The first three rows add up to the insertion. Inside the 410 ps, the taps on
the bar stand at most 110 ps after the root and a lane's own tree takes at
most 300 ps from its pin.

Both leg junctions lie over staging SRAMs, so the spine taps stand on the
bar at the nearest point clear of the SRAM and its halo, beside the leg
buffer that drives both legs of its side. Every branch, the lanes included,
is padded at its head toward the latest one, and both pairs of legs take the
same pads, decided on their mean, so that the four lane pins stay together.
A lane's legs reach its pin in about 105 ps before padding, and a pad on them
takes time that the lane's own tree leaves unused, so the legs and the lane
tree share one budget from the root to a lane flop. The kit's width table has no
double width on M6 and M7, so the trunk and the H get double spacing only.
The measured figures are in ``runs/top_clock_tree.rst``.

Tap arrivals must agree within 15 ps at SS and FF, counted on the six cells
that take the clock off the bar, and the four lane pins must agree within
15 ps among themselves. Global skew stays within 100 ps. Port budgets count from the mean clock arrival at the
registers of each level, so insertion delay cancels, and the spine's local
trees are matched to the lanes' internal insertion so that both levels share
one mean.

Floorplan
---------

The top is near square. The lanes sit in the quadrants, mirrored about both
axes (NW R0, NE MY, SW MX, SE R180), each with its port edge on the
spine's east-west arm. The arm holds the staging SRAMs and the top logic,
and the north-south arm is the channel between the lanes.

The plan's first estimates were rederived from the first synthesis
(``runs/first_synthesis.rst``). Every outline is a whole number of 8.64 um
steps, the least common multiple of the site, the row height and the M1 to
M9 pitches, so tracks and pins stay on the top's grid in all four lane
placements.

====================  ==================  ==================================================
Item                  Size                Derivation
====================  ==================  ==================================================
lane                  146.88 x 120.96 um  3,017 um2 of cells after the scan swap and 6,320 um2 of SRAM at 53%, 17 x 14 steps
spine arm             90 um high          84 um upright staging SRAM with 3 um above and below
channel               10 um               at most 12 um
die                   311.04 x 336.96 um  two lanes, the channel and margins; two lanes, the arm and margins; 36 x 39 steps
====================  ==================  ==================================================

Lane SRAMs stand in one row under the lane's far edge, from west to east
``u_node0`` and ``u_node1``, ``u_head``, ``u_chain0`` and ``u_chain1``,
``u_window_even`` and ``u_window_odd``. Each pair faces its pins across a
6 um channel, so the datapath runs toward the port edge. With seven macros
one is unpaired, and ``u_head`` faces the back of ``u_chain0``. Each SRAM
sits on a row where its M4 pins meet the M4 tracks, with a 1.08 um halo that
leaves about 3.8 um of rows in each channel for hold buffers. The
fill, sequence and ring pins sit in the inner half of the port edge, toward
the die's center, and the clock pin at its midpoint. The staging SRAM pairs
stand upright at the arm's ends, pins facing a 25 to 30 um logic column that
holds the port, write and read registers.

Lanes route M1 to M6, leaving every third M6 track to the top, which routes
to M7 and uses those tracks for ring hops and links that cross a lane. A
lane also keeps the first 0.6 um of its port edge free of its own M6, and of
M5 other than its pins, so that the top's router can land a via on every
lane pin (``runs/lane_port_strip.rst``). The
grid is on M8 and M9 at the top.

Power grid
----------

A lane's grid runs on M1 rails and M2 follow-pin rails with M5 and M6
straps, each net's straps 8.64 um apart, and its M6 straps are its supply
pins. The top carries M8 and M9 straps, with M7 straps over the lanes to
reach the lanes' M6 pins. The analysis draws a lane's current from the
middle of its M6 pins, so the top adds a VDD and VSS pair of M7 straps beside
each lane's centerline (``runs/top_grid_m7.rst``). The bumps are 16 um on a
25.2 um checkerboard. The 3% rail budget is split as 1% inside
a lane, fed at its pins, and 2% at the top, fed at bump sites. In the top's
analysis every lane carries its own total power from the sustained
workload, SRAMs included, because drops at the two levels add. SRAM power
for analysis is 1.5 mW per 256x64, 2.5 mW per 256x128 and 5 mW per 256x256,
all estimates.

Scan and clock gating
---------------------

Flops are swapped to scan flops after the floorplan and stitched by
location after the first global placement. A lane has four chains. The top
has sixteen. Chain ``k`` enters at ``scan_in[k]``, runs through lane
``k div 4``, lane chain ``k mod 4``, and then through a segment of the
spine's own flops to ``scan_out[k]``. The lane chain comes first so that
every lane pin stays connected as the RTL has it, and the equivalence of the
top's netlist with its RTL needs no exception for the lanes.
The two reset synchronizer flops stay out of the chains. Clock gates are
instantiated in the RTL through ``clock_gate`` for each lane unit that idles
and for each spine unit. A unit's reset forces its gate open, so registers
behind a gate see the reset.

Cell budget
-----------

The plan's counts were estimates made before any RTL existed. The first
synthesis (``runs/first_synthesis.rst``) gave about 19,500 cells a lane, a
quarter under the estimate, because the forward pass prices a settled node's
matches in the cycles after it settles, so the relaxation width sets only the
width of one price stage. ``W`` is set to 32, the widest legal value, and
no logic is added to reach a size. The corrected figures stand beside the
original ones below.

===============  ==============  ==================  ================
Level            Planned cells   Corrected estimate  Sign-off ceiling
===============  ==============  ==================  ================
lane             26,000          about 19,500        40,000
top logic        14,000          about 14,800        28,000
whole design     118,000         about 92,600
===============  ==============  ==================  ================

The lane's ceiling is twice its corrected estimate, the top's twice its
planned count. The whole design counts four lanes and the spine as built
(92,616 cells in the top's sign-off run, ``runs/signoff_top.rst``).
