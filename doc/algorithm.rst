Lane parse algorithm
====================

A lane turns one 4,096-byte block ``B`` into LZ4 sequences. The result is
defined here to the bit, and the reference model (``model/ops_model.py``)
computes exactly this. Nothing in it depends on timing: stalls, SRAM
arbitration and the relaxation width ``W`` change when a result appears,
never what it is.

The configuration in force for the block gives the chain depth ``D`` (1 to
4) and the sufficient length ``S`` (8 to 32).

Parse windows
-------------

The block is parsed in 8 parse windows of 512 positions. Window ``k`` holds
positions ``512k`` to ``512k+511``, and its end is ``E(k) = 512k+512``. No
match crosses a window's end. For a position ``p`` in window ``k`` the
match cap is

* ``cap(p) = E(k) - p`` for windows 0 to 6,
* ``cap(p) = 4091 - p`` for window 7 when ``p <= 4084``, and 0 beyond.

The last window keeps the LZ4 end rules this way: no match covers byte
4,091 or later, so the last 5 bytes are literals, and no match starts after
position 4,084, 12 bytes before the end.

Hash
----

For every position ``p`` from 0 to 4,092:

* ``v = B[p] | B[p+1] << 8 | B[p+2] << 16 | B[p+3] << 24``
* ``h = (v * 0x9E3779B1) mod 2^32``
* bucket ``index(p) = h[31:22]`` (10 bits), ``tag(p) = h[21:19]`` (3 bits)

The head table holds 1,024 buckets. Each bucket is a 16-bit entry: valid
(bit 15), position (bits 14:3) and tag (bits 2:0). All buckets are invalid
when the block starts. Positions are inserted in increasing order. Inserting
``p`` copies the bucket ``index(p)`` into the chain entry ``chain[p]``, then
writes ``{1, p, tag(p)}`` into the bucket. Positions 4,093 to 4,095 are not
inserted, and every position is inserted, whether it is searched or not.

``chain[p]`` is therefore the nearest earlier position with the same bucket,
with that position's tag, or invalid.

Candidate search
----------------

Each window has a pool of 512 extra steps, set at the window's first
position and never carried into the next window. A position is searched
unless it is skipped (see below). The search of position ``p``:

#. ``limit = min(S, cap(p))``. If ``limit < 4`` there is no search and no
   match.
#. The candidates are ``q1 = chain[p]``, ``q2 = chain[q1]`` and so on, at
   most ``D`` of them. The walk stops at a candidate ``q`` that is invalid,
   that is not below ``p`` (for ``q1``) or not below the previous candidate,
   or with ``p - q > 4095``.
#. Each candidate visited takes one step. A candidate that stops the walk
   is not visited and takes none. The first step at a position is free, and every other step takes one from the pool. When a step is
   needed and the pool is empty, the search ends with what it has.
#. A candidate whose tag differs from ``tag(p)`` is dropped after its step.
#. A candidate ``q`` with the same tag is compared 8 bytes at a time:
   ``B[p+j]`` against ``B[q+j]`` for ``j`` from 0 to ``limit - 1``. The
   first compare is part of the candidate's step. If all 8 bytes of a
   compare agree and ``limit`` is not reached, the next compare takes one
   more step from the pool. Its length is the number of leading bytes that
   agree, up to ``limit``. A compare that is cut off for want of steps
   leaves the length found so far.
#. A candidate's length replaces the best only when it is longer, so the
   nearest candidate wins a tie. Once the best length reaches ``limit`` the
   walk stops.

The result is ``(L, O)``: the best length ``L`` and its offset
``O = p - q``, or no match when ``L < 4``.

A match with ``L = S`` is sufficient. Positions ``p+1`` to ``p+S-1`` are
then skipped: they are hashed, but not searched and not parsed.

Forward pass
------------

Node ``i`` (0 to 4,096) is the state before byte ``i``. A settled node has a
cost ``C(i)`` in bytes, a literal-run length ``R(i)`` and the edge that
reached it. Node 0 has ``C = 0`` and ``R = 0``. A node inside a sufficient
match (``p+1`` to ``p+S-1`` above) is discarded and never settled.

With ``ext(n) = 0`` for ``n < 15`` and ``1 + (n - 15) div 255`` otherwise:

* A literal from a settled node ``i`` reaches ``i+1`` at
  ``C(i) + 1 + ext(R(i)+1) - ext(R(i))``, with run ``R(i) + 1``.
* A match of length ``l`` from node ``i`` reaches ``i+l`` at
  ``C(i) + 3 + ext(l - 4)``, with run 0.

Nodes are settled in increasing order. Each node ``j`` keeps one pending
match arrival. A new match arrival replaces it only when strictly cheaper,
so the earlier source wins a tie. Node ``j`` settles as follows:

* If it has a pending match arrival whose cost is at most the literal's
  from node ``j-1``, it takes the match (run 0).
* Otherwise it takes the literal.
* A node at the end of a sufficient match has no literal from ``j-1``, and
  takes its pending match arrival.

After node ``i`` settles, and if position ``i`` has a match ``(L, O)``:

* With ``L < S``, every length ``l`` from 4 to ``L`` is priced to node
  ``i+l``, all with offset ``O``.
* With ``L = S``, only length ``S`` is priced, and the nodes ``i+1`` to
  ``i+S-1`` are discarded.

A match never ends beyond its window, so the node at a window's end,
``E(k)``, is the last one that window ``k`` settles.

Node records
------------

Each settled node ``j`` from 1 to 4,096 leaves a 32-bit edge record:

==========  ===========================================================
Bits        Field
==========  ===========================================================
31          1 for a match, 0 for a literal
30:25       match length (match only)
24:13       offset (match only)
12:0        literal-run length ``R(j)`` (literal only)
==========  ===========================================================

Trace
-----

The trace of window ``k`` starts at node ``E(k)`` and walks back while the
node is above ``512k``. At a literal node ``j`` it steps to ``j - R(j)``,
which is a match node or node 0. At a match node ``j`` of length ``l`` and
offset ``o`` it records the sequence ``(a, n, l, o)``, where ``i = j - l``
is the match's source, ``n = R(i)`` is its literal count (0 when node ``i``
is a match node or node 0) and ``a = i - n`` is the first literal, and then
steps to ``i - n``. The sequences of a window are emitted in increasing
order. Literal runs may start in an earlier window.

After the last window the trace adds the final literals, ``n = R(4096)``
bytes from ``4096 - n``, as a sequence with no match. ``R(4096)`` is at
least 5.

Encoding
--------

A sequence ``(a, n, l, o)`` is written as:

#. the token, ``min(n, 15) << 4 | min(l - 4, 15)`` (low nibble 0 for the
   final sequence),
#. if ``n >= 15``: ``(n - 15) div 255`` bytes of 255, then one byte of
   ``(n - 15) mod 255``,
#. the literals ``B[a]`` to ``B[a+n-1]``,
#. for a match: the offset's low byte and high byte, then, if
   ``l - 4 >= 15``, one byte of ``l - 19``.

The block's compressed size is the total of these bytes, which is
``C(4096) + 1`` because the final sequence's token is not priced by the
forward pass. When it reaches
4,096 the block is stored (``doc/interface.rst``).
