Interface specification
=======================

Chingola-OPS takes 4 KB host blocks on a 256-bit ingress stream and returns
one LZ4 data block for each, in the same order, on a 256-bit egress stream.
Everything here is seen at the ports of ``ops_top`` and at the ports of the
lane partition ``ops_lane``. The engine has no software-visible registers.
Its only settings are the chain depth, the sufficient match length and the
store margin, which arrive as configuration packets in the ingress stream.

All ports are synchronous to the rising edge of ``clk``. A transfer happens
in a cycle where both valid and ready are 1. Bytes are little-endian
throughout: byte ``j`` of a bus is bits ``8j+7:8j``.

Top ports
---------

========================  =====  =====  ==========================================================
Port                      Dir    Width  Description
========================  =====  =====  ==========================================================
``clk``                   in     1      800 MHz clock (10 ns in scan shift)
``rst_n``                 in     1      reset, active low, asynchronous assertion, synchronous release
``in_valid``              in     1      ingress beat valid
``in_ready``              out    1      ingress beat accepted when ``in_valid`` is also 1
``in_type``               in     1      0 for a data beat, 1 for a configuration packet
``in_data``               in     256    data bytes, or the configuration fields
``out_valid``             out    1      egress beat valid
``out_ready``             in     1      egress beat taken when ``out_valid`` is also 1
``out_data``              out    256    LZ4 stream bytes, byte 0 first
``out_last``              out    1      last beat of a block
``out_bytes``             out    6      valid bytes in this beat, 1 to 32, low bytes first
``scan_en``               in     1      scan shift enable and clock-gate test enable
``scan_in``               in     16     scan chain inputs
``scan_out``              out    16     scan chain outputs
========================  =====  =====  ==========================================================

Ingress
-------

A block is exactly 128 data beats. Beat ``n`` of a block carries block
bytes ``32n`` to ``32n+31``. Blocks follow one another with no header or
marker, so the first data beat after reset is beat 0 of a block, and every
128th data beat after it starts the next one.

A configuration packet is a single beat with ``in_type`` = 1. It may stand
anywhere in the stream, between blocks or between the beats of a block.

=========================  ==========================  ===========  ===========  ===============
Field                      Bits of ``in_data``         Keep bit     Reset value  Range after clamping
=========================  ==========================  ===========  ===========  ===============
chain depth ``D``          ``[2:0]``                   ``[3]``      4            1 to 4
sufficient length ``S``    ``[13:8]``                  ``[14]``     32           8 to 32
store margin ``M``         ``[18:16]``                 ``[19]``     0            0 to 7
=========================  ==========================  ===========  ===========  ===============

Bits ``[18:16]`` are read from release 1.2 on and ignored by release 1.1.
The keep bits are read from release 1.5 on and ignored by release 1.4 and
earlier, so a packet with 0 in them writes all three fields in every
release. Other bits are ignored. A field below its range is raised to the
lowest value and one above it is lowered to the highest (``D`` = 0 gives 1,
``S`` = 63 gives 32). Every value of ``M`` is in range, so it is never
clamped.

A field whose keep bit is 1 is not read. It is not clamped and has no
effect, and its setting keeps the value that it had before the packet
(``D`` = 7 with bit 3 at 1 leaves ``D`` as it stands). Fields whose keep bits
are 0 are written as above. A packet with all three keep bits at 1 changes
nothing.

A block uses the configuration that stands when its first data beat is
accepted. A packet that arrives in the middle of a block therefore applies
from the next block. When several packets arrive before the same block
starts, each setting takes the value of the last packet that wrote it.
The engine holds one pending configuration, which each packet updates
field by field. A configuration packet therefore never needs space, never
causes ``in_ready`` to fall, and never waits behind an incomplete block.

``in_ready`` is driven from a register and does not depend on ``in_valid``
or ``in_type`` in the same cycle. The host may withdraw ``in_valid`` before a
transfer. Only transferred beats count.

``in_ready`` falls only after a data beat could not be written at once,
because the staging slot of its block was still in use or because the
staging RAM that holds the slot was claimed by the dispatcher or by a stored
copy (see Arbitration below). ``in_ready`` falls in the second cycle after
such a beat is taken. The ingress holds up to two such beats. ``in_ready`` is
1 in the cycle after one at whose end no such beat waits, 0 after one at
whose end two wait, and after one at whose end one waits it takes the
inverse of its value in that cycle, so that a second beat can be taken.

Egress
------

Each input block produces one output block, in input order. An output block
is a 4-byte little-endian size word followed by the block's data, as in the
data blocks of the LZ4 frame format:

* Compressed block: the size word is the compressed size ``N``, which is
  below the block's threshold, followed by ``N`` bytes of LZ4 sequences.
* Stored block: the size word is ``0x80001000`` (bit 31 set, size 4,096),
  followed by the 4,096 input bytes unchanged. A block is stored when its
  compressed size ``N`` would be its threshold or more.

A block's threshold is ``4,096 - 512 M`` bytes, where ``M`` is the store
margin that applies to the block, so ``M`` = 0 stores only blocks that do not
shrink. No block compresses to fewer than 519 bytes (one literal, 128
matches of 4 bytes each, and the token and 5 literals that end the block),
so ``M`` = 7 stores every block.

The output block is packed into beats of 32 bytes, starting at byte 0 of its
first beat, with no gap. Every beat but the last carries 32 bytes
(``out_bytes`` = 32). The last beat carries the rest, from 1 to 32 bytes,
and has ``out_last`` = 1. A stored block is therefore 129 beats, and the last
one carries 4 bytes. Bytes above ``out_bytes`` are 0.

``out_valid``, ``out_data``, ``out_last`` and ``out_bytes`` are driven from
registers and do not depend on ``out_ready`` in the same cycle. ``out_valid``
stays 1 and ``out_data``, ``out_last`` and ``out_bytes`` stay unchanged while
``out_ready`` is 0. Back-to-back blocks may follow with no idle cycle between
them.

A block sent into an idle engine with ``out_ready`` at 1 leaves in full at
most 20,000 cycles after its last data beat is accepted. With ``in_valid``
and ``out_ready`` held at 1, the last beats of consecutive output blocks are
at most 5,000 cycles apart on average, for any data and configuration.

LZ4 block contents
------------------

The compressed data is a sequence of LZ4 sequences as the LZ4 block format
defines them. Each sequence is a token, literal-length extension bytes, the
literals, a 2-byte little-endian offset and match-length extension bytes.
The token's high nibble is the literal count (15 means extension bytes
follow) and its low nibble is the match length minus 4 (15 likewise). The
last sequence carries literals only. The engine keeps the format's end
rules: the last match starts at least 12 bytes before the end of the block,
and the last 5 bytes are literals. Offsets lie between 1 and 4,095, and
match lengths between 4 and 32.

The exact bytes follow from the parse that ``doc/algorithm.rst`` defines.
They depend only on the block's data and the configuration in force, never
on backpressure, on which lane compressed the block, or on the other lanes.

Reset
-----

``rst_n`` is asserted asynchronously and released synchronously through a
two-flop synchronizer. The minimum pulse is 16 clock cycles. A shorter pulse
leaves the engine in an undefined state.

====================================================================  ===============================
Event                                                                 From ``rst_n`` falling
====================================================================  ===============================
last ingress or egress transfer                                       first rising edge at most
``in_ready``, ``out_valid`` and the top's ``fill_valid``,             0 from the first rising edge
``seq_credit`` and ``ring_out`` at 0
every lane's ``fill_credit``, ``seq_valid`` and ``ring_out`` at 0     0 from the second rising edge
spine units and lanes in reset                                        from the third rising edge
====================================================================  ===============================

Latencies count rising edges of ``clk`` after the edge of ``rst_n``. The
first rising edge after ``rst_n`` falls can still complete an ingress or
egress transfer, because the logic behind each port is not yet in reset
then. From the second edge until release, no port and no lane link accepts
or presents a beat or returns a credit. When ``rst_n`` falls so close to an
edge that the synchronizer's output reaches the handshake registers only
after it, the next edge counts as the first.
After ``rst_n`` rises, ``in_ready`` rises within 24 cycles, and the first
data beat accepted is beat 0 of a block. All staged and partly
compressed blocks are lost, and the configuration returns to its reset
values, also when a packet with keep bits at 1 stands on ``in_data`` during
the reset. The host must withdraw a beat that it holds during reset, and resend
from its start every block whose output block it has not received in full.
SRAM contents are not reset, and no output depends on them after a reset.

The engine has one reset. The lanes receive it from the top as a
synchronous ``rst_n`` that the top holds for at least 12 cycles, so a lane
is never reset alone. A lane registers its ``rst_n`` at the pin, so it takes
ring words and fill beats from the second cycle after its ``rst_n`` rises.
Its link registers (``fill_credit``, ``seq_valid`` and ``ring_out``) also
clear on the pin itself, one edge before the rest of the lane.

Arbitration
-----------

Where two requests meet on one resource in the same cycle, the outcome is
fixed as follows.

==========================  =============================================  =================================================
Resource                    Requests                                       Outcome
==========================  =============================================  =================================================
ingress staging RAM         dispatcher read, stored-copy read,             dispatcher first, then the stored copy, then the
                            ingress write                                  write; a stored copy claims its RAM from its
                                                                           first read to its last, and a write that waits
                                                                           makes ``in_ready`` fall (see Ingress)
egress staging RAM          merger write, stored-copy write, egress read   merger write first (one word of one lane a
                                                                           cycle), then the stored copy, then the egress
                                                                           read
merger input                words from four lanes                          round robin over lanes whose buffer holds a
                                                                           complete word or the block's last beat; order
                                                                           between lanes is free, because each lane
                                                                           writes its own block's slot
lanes                       next block to dispatch                         lowest-numbered idle lane
ring slot                   a lane's status word and a word arriving on    the arriving word is forwarded; the status word
                            ``ring_in``                                    waits for the next idle slot
configuration and blocks    a new configuration and the next dispatch      the configuration goes round the ring first;
                                                                           no block is dispatched until it returns
==========================  =============================================  =================================================

Staging slots: block ``b`` uses slot ``b mod 4`` on both sides. Ingress slot
``s`` is words ``128 (s div 2)`` to ``128 (s div 2) + 127`` of
``u_ingress_ram(s mod 2)``, and egress slot ``s`` the same words of
``u_egress_ram(s mod 2)``. Consecutive blocks therefore alternate between
the two RAMs of a pair. A block is dispatched only when its ingress slot is
full and its egress slot is free. An ingress slot is freed when its block's
compressed size is known to be under its threshold, or when the stored copy
has been written. An egress slot is freed when its last beat has left.

Lane ports
----------

Every lane port is registered inside the lane, next to its pin.

========================  =====  =====  ==========================================================
Port                      Dir    Width  Description
========================  =====  =====  ==========================================================
``clk``                   in     1      clock, pin at the midpoint of the port edge
``rst_n``                 in     1      synchronous reset from the top, active low
``fill_valid``            in     1      fill beat valid
``fill_data``             in     64     block bytes ``8i`` to ``8i+7`` of beat ``i``
``fill_credit``           out    1      one pulse for each fill beat written to the window
``seq_valid``             out    1      LZ4 stream beat valid
``seq_data``              out    64     LZ4 stream bytes, byte 0 first
``seq_bytes``             out    4      valid bytes in this beat, 1 to 8
``seq_last``              out    1      last beat of the block's LZ4 stream
``seq_credit``            in     1      one pulse for each beat that the merger has drained
``ring_in``               in     16     ring word from the previous node
``ring_out``              out    16     ring word to the next node
``scan_en``               in     1      scan shift enable
``scan_in``               in     4      scan chain inputs
``scan_out``              out    4      scan chain outputs
========================  =====  =====  ==========================================================

Fill link
~~~~~~~~~

A block is sent to a lane as 512 fill beats, in byte order. There is no
backpressure. The top holds 8 credits for each lane, spends one for each
beat, and gets it back with each ``fill_credit`` pulse. The lane writes a
beat into its window at most 2 cycles after the beat reaches its pin and
pulses ``fill_credit`` in the same cycle. The top sends a fill only to an
idle lane. A fill may have gaps between beats, and the lane counts beats to
find the block's end.

The fill path is fixed at 5 cycles from the staging RAM read to the window
write, with no contention, for every beat:

=====  ==============================================================
Cycle  Step
=====  ==============================================================
0      staging RAM address register
1      staging word, 64-bit select into the holding register
2      link register in the spine
3      lane input register
4      window write
=====  ==============================================================

Sequence link
~~~~~~~~~~~~~

The lane sends its block's LZ4 stream, without the size word, as beats of up
to 8 bytes. Every beat but the last carries 8 bytes. The last carries 1 to 8
and has ``seq_last`` = 1. The lane starts each block with 4 credits, spends
one for each beat, and gets one back with each ``seq_credit`` pulse. It
never sends a beat without a credit. Between beats, ``seq_data`` and
``seq_bytes`` hold the values of the last beat, so the data pins toggle only
with traffic. They are unknown from reset until the first beat. The merger
buffers 4 beats for each lane, one aligned word of the egress slot, and
drains them together when the word is complete or holds the last beat. The
credits of a word therefore come back after its write, one pulse a cycle,
and a lane that sends at full rate waits for them every 4 beats. Beats past
the first 4,096 bytes are dropped and their credits returned at once. Beats
past the block's threshold but within 4,096 bytes are still written into the
egress slot, and the stored copy then overwrites the slot.

Ring
~~~~

Configuration and status pass on a 16-bit ring: top ``ring_out``, lane 0,
lane 1, lane 2, lane 3, top ``ring_in``. Each lane passes a word from
``ring_in`` to ``ring_out`` in 2 cycles. Bits ``[15:13]`` hold the word's
type.

=========  ======  ==============================================================
Type       Code    Fields
=========  ======  ==============================================================
idle       0       none
number     1       ``[2:0]`` the number of the next lane. A lane takes bits
                   ``[1:0]`` as its own number, adds 1 to the field and
                   forwards it.
config     2       ``[2:0]`` chain depth ``D``, ``[8:3]`` sufficient length ``S``.
                   A lane copies it to its pending configuration and forwards it.
status     3       ``[1:0]`` the lane's number, ``[2]`` 1 when the lane has
                   finished its block and is idle. Lanes forward it, and the top
                   takes it off the ring.
=========  ======  ==============================================================

The store margin does not travel on the ring. The top applies it, and the
lanes never see it.

After reset the top sends one number word with value 0. When it comes back
with value 4, every lane knows its number. The top takes any number word on
its ``ring_in`` as that return and dispatches nothing until then. A lane copies its pending configuration to its active one when the
first beat of a fill arrives. A lane inserts one status word after the last
beat of a block has been sent and its window is free, into the first idle
slot on its ``ring_in``.

Lane timing budgets
-------------------

Each lane port has one input or output budget for all four placements,
counted from the mean clock arrival at the lane's registers. The lane was
first built with 750 ps at most and 50 ps at least at every port. Flat
timing across both levels then set the budgets by port. A ring hop runs from
one lane's ``ring_out`` to the next lane's ``ring_in``, so its cycle is split
once between the driving lane, the channel and the receiving lane, and the
two budgets add up to the cycle and the channel's share. The handed-off
engine's budgets stand in ``constraints/release_1_6/ops_lane_func.sdc`` and
``ops_lane_shift.sdc``, and ``runs/lane_budgets.rst`` derives them. Shift mode
keeps the same minimums, because hold does not depend on the period.
