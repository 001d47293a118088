Motherwort-PQS interface
========================

One ``pqs`` instance scans its shard of 4-bit PQ codes against a batch of
queries and returns the 16 nearest codes of each query. Sixteen instances
are abutted in one column. Queries and codebooks reach every instance on a
chain that passes through all of them, codes arrive from the network stop
on the code port, and results leave on the result port. Everything below is
seen at the ports. The block has no software-visible registers. This
document describes release 1.1 (see Releases).

All signals are synchronous to the rising edge of ``clk``. The lane count
``LANES`` is 4 in this design, so a block holds 512 codes.

Ports
-----

========================  =====  =====  ==============================================
Port                      Dir    Width  Description
========================  =====  =====  ==============================================
``clk``                   in     1      compute clock, 1.475 GHz
``rst_n``                 in     1      synchronous reset, active low
``inst_id``               in     4      instance strap, quasi-static
``scan_en``               in     1      scan shift enable, low in functional mode
``scan_in``               in     16     scan chain inputs
``scan_out``              out    16     scan chain outputs, low in functional mode
``chain_in_valid``        in     1      a chain beat is present
``chain_in_data``         in     256    chain beat
``chain_in_credit``       out    1      one-cycle pulse returns one credit upstream
``chain_out_valid``       out    1      a chain beat is forwarded
``chain_out_data``        out    256    forwarded chain beat
``chain_out_credit``      in     1      credit pulse from the instance below
``code_valid``            in     1      a code beat is offered
``code_ready``            out    1      the code beat is accepted in this cycle
``code_data``             in     256    two codes, lower code in bits 127:0
``code_keep``             in     2      which of the two codes are valid
``code_last``             in     1      last beat of the batch's codes
``result_valid``          out    1      a result is offered
``result_ready``          in     1      the result is taken in this cycle
``result_data``           out    64     one result, format below
``result_last``           out    1      last result of the batch
========================  =====  =====  ==============================================

Codes, tables and distances
---------------------------

A query residual has 128 INT8 dimensions in 32 subspaces of 4 dimensions.
Subspace ``s`` holds dimensions ``4s`` to ``4s+3``. A codebook holds 16
centroids for each subspace, each centroid 4 INT8 values. A code is 128
bits: subspace ``s`` of the code is the centroid index in bits
``4s+3:4s``.

For each query the block builds a table of 32 x 16 entries. With
``d(s,c)`` the squared Euclidean distance between the query's subspace
``s`` and centroid ``c`` of that subspace (all arithmetic exact, signed),
and ``m(s)`` the smallest ``d(s,c)`` over the 16 centroids:

.. code-block:: text

   entry(s,c) = min(255, (d(s,c) - m(s)) >> shift)
   M          = sum over s of m(s)
   sum(code)  = sum over s of entry(s, code[4s+3:4s])
   distance   = (sum(code) << shift) + M

``shift`` is the query's 4-bit shift. ``d`` is at most 260,100, ``M`` below
2^23 and ``sum`` at most 8,160, so a distance is below 2^29 and the value
0xFFFFFFFF never occurs as a distance.

The result list of a query holds the 16 codes with the smallest
``(distance, code_id)``, compared as a pair: of two equal distances the
lower code ID ranks first. If the batch has fewer than 16 codes, the
missing ranks are empty slots.

Chain
-----

The chain carries 256-bit beats. Unless a reset intervenes (Reset), each
beat that enters on ``chain_in_*`` leaves on ``chain_out_*`` exactly 3
cycles later, unchanged, whether or not this instance uses it: a beat
sampled with ``chain_in_valid`` high at edge ``t`` is driven on
``chain_out_*`` after edge ``t+2``, so the next instance samples it at edge
``t+3``. The chain never stalls. Every instance receives every beat and
parses every packet, so that it keeps the packet framing.

Flow control is by credits. The source at the head of the column may send
one beat for each credit it holds. After reset the source holds no
credits. Each instance has an 8-beat receive buffer and two saturating
counters: freed slots not yet returned (reset to 8) and credits received
from below (reset to 0, saturating at 15). In each cycle in which both are
non-zero, the instance decrements both and pulses ``chain_in_credit``,
except in its first 15 cycles out of reset (Reset). A credit pulse on
``chain_out_credit`` reaches ``chain_in_credit`` 2 cycles later when a freed
slot is waiting and those 15 cycles are over; one that comes earlier waits
in the count from below. At the south end of the column ``chain_out_credit`` is tied
high. After a reset that keeps to the rules of the Reset section, the
column therefore returns all 8 credits to the head, and only once every
instance is out of reset.

A beat takes a receive-buffer slot of every instance. The slot is freed
when the beat has been decoded and its content has moved on: at once for a
header, a dropped beat or a beat of a packet for another instance; when a
query dimension beat has moved into the query register; when a codebook beat
has been written. With a credit from below waiting, a header sampled at edge
``t`` gives a credit pulse that the instance above samples at edge ``t+6``
(run B1). In a 16-instance column the credit of a beat that every instance
frees at once therefore reaches the head 81 cycles after the beat leaves
it (45 + 6 + 15 x 2), so the column accepts about one beat in 10 cycles.

Packets
~~~~~~~

A packet is a header beat followed by its payload beats. A beat that
arrives when no payload is expected is a header.

==========  ======  ===========================================================
Field       Bits    Meaning
==========  ======  ===========================================================
kind        3:0     1 query, 2 codebook; any other value is a one-beat packet
                    that every instance drops
query       7:4     query header: query index within the batch
shift       11:8    query header: the query's shift
last        12      query header: last query of the batch
target      7:4     codebook header: the ``inst_id`` that loads the codebook
                    when ``all`` is 0
all         8       codebook header: 1 for a broadcast, which every instance
                    loads whatever ``target`` holds
reserved    255:13  zero (query) or 255:9 (codebook); ignored
==========  ======  ===========================================================

A query packet is its header and 4 payload beats. Payload beat ``b`` holds
dimensions ``32b`` to ``32b+31``, dimension ``32b+i`` in bits ``8i+7:8i``
as a signed INT8. Every instance uses every query packet.

A codebook packet is its header and 64 payload beats. The codebook is 256
rows of 64 bits. Row ``8s + c/2`` holds centroids ``c`` (even, bits 31:0)
and ``c+1`` (bits 63:32) of subspace ``s``, each centroid with dimension
``4s+j`` in bits ``8j+7:8j`` of its 32 bits. Payload beat ``b`` holds rows
``4b`` to ``4b+3``, row ``4b+i`` in bits ``64i+63:64i``.

An instance loads only the codebook packets for this instance. These are
the packets whose target equals its ``inst_id``, and every broadcast, which
is a codebook packet with ``all`` set. Loading a different codebook into
each instance of a 16-instance column takes 1,040 beats and about 10,400
cycles at the chain's rate, and one broadcast takes 65 beats and about 650
cycles. The ``all`` bit is read only in codebook headers, and in a query
header bit 8 is part of the shift.

Batches and queries
~~~~~~~~~~~~~~~~~~~

A batch is 1 to 16 queries, sent in order with indices 0 to N-1. The last
has its ``last`` bit set, and no other does. Throughput is specified for 4
to 16 queries. A batch's tables are built at 256 cycles a query, 4,096
cycles for 16 queries. When every query packet of an ``N``-query batch
arrives before the builder is ready for it and the first block's codes are
already written, the first block's scan starts (its first row read)
256 x ``N`` + 32 cycles after the edge that samples the last beat of query
0's packet in ``pqs`` and ``pqs_1600``. In the compact derivative
(``pqs_compact``) it starts 256 x ``N`` + 28 cycles after that edge, and
300 cycles after it for a one-query batch (run B1). The next batch's build
starts once the current batch's last table has been read into the lookup
array, which is during the scan of the current batch's last query of its
last block. Until then the next batch's query packets wait in the query
register and the receive buffer, and credits stop when the buffer is full.

Codebooks
~~~~~~~~~

The block holds two codebooks, active and standby. A codebook packet for
this instance always writes the standby codebook. A batch uses the last
codebook that this instance received complete before the batch's first
query packet: the codebooks swap when the builder starts the batch's first
query, if a complete codebook was loaded since the last swap. A codebook
packet for this instance that arrives after a batch's first query packet,
while that query waits for the builder, is held in the receive buffer
until the builder starts that query, whether or not the codebooks swap
then. A codebook packet that arrives during a batch is used from the next
batch on.

A broadcast is a packet for this instance in every instance, and each of
these rules holds for it in every instance. An instance in which the
broadcast arrives while a batch's first query waits for the builder holds
it until its own builder starts that query, and the other instances load it
at once. An instance returns credits only when every instance south of it
has freed a slot, so the column's chain waits until the last instance that
holds the packet lets it go. The chain waits for the slowest instance in
the same way when the next batch's queries fill the receive buffers. No beat is
lost, and every instance still forwards every beat 3 cycles later.

After reset both codebooks are undefined. A batch that starts before a
complete codebook load returns 16 results a query, in the usual order and
with ``result_last`` on the last. Their query and rank fields are defined,
and their distances and code IDs are undefined. The first batch whose
first query packet follows a complete load is exact.

In a four-state simulation of release 1.1 such a batch never returns its
results (Motherwort-PQS integration, Four-state simulation). The 1.6 GHz
grade of release 1.2 returns them.

Code port
---------

A beat is transferred in a cycle with ``code_valid`` and ``code_ready``
both high. While ``code_valid`` is high and ``code_ready`` low the source
holds the beat. ``code_valid`` must not depend on ``code_ready``.

A beat carries two codes: the lower in bits 127:0 and the upper in bits
255:128. ``code_keep`` is 2'b11 on every beat except the batch's last
(``code_last`` high), where it may be 2'b01. Codes are numbered from 0 in
the order received since the batch's first beat, and the number is the
code ID in the results. A batch holds 1 to 2^24 - 1 codes.

Code ``n`` of a batch is in block ``n / (128 x LANES)``, lane
``n mod LANES`` and row ``(n / LANES) mod 128``. The block buffers two
blocks. ``code_ready`` is low while neither block half is free. A half is
free from the end of the scan of the block that it held. The batch's last
block can be short: rows and lanes past its last code are scanned but never
become candidates, whatever the buffer held before. Code beats of the next
batch are accepted into a free half while the current batch is still
scanning.

Scan
----

A block's scan starts when all of the following hold: the batch's tables
are built, the block's codes are all written (or its batch's ``code_last``
beat was accepted), the previous block's scan has ended, and, for a
batch's first block, the previous batch's results have all left. The scan
reads every row of the block once for each query, query by query, and ends
when the last row of the last query has been read. For a 16-query batch a
block takes 2,048 row reads and the 128 row writes of the next block on
single-port buffers, 2,176 cycles.

For uniformly random codes, queries and codebooks, with each query's
shift the smallest for which no entry of its table saturates, every block
of a 16-query batch, the batch's first included, ends its scan within 2,200
cycles of its start. The candidates of a block are limited by one insert a
cycle, so data in which every code reaches the insert for every query (codes
whose sums all tie) needs about one cycle for each code and query, 8,192
cycles a block and at most 8,324. Pruning only changes
the time: the results are exactly those defined above for any data.

The block's time is seen at the code port. With the source offering codes
without a gap, the block half that a scan frees is refilled from the next
cycle, so ``code_ready`` rises in the cycle after the end of each scan. When a
batch's tables are built before its first block's codes are complete, that
block's scan starts within 4 cycles of the acceptance of its last beat.

Results
-------

After the batch's last block, the result port sends 16 results for each
query, query 0 first, each query's nearest first. ``result_last`` marks the
last result of the batch. The source side of the port follows the same
valid/ready rule as the code port: ``result_data`` is held while
``result_valid`` is high and ``result_ready`` low.

=========  =======  ================================================
Field      Bits     Meaning
=========  =======  ================================================
query      63:60    query index
rank       59:56    0 is the nearest
code_id    55:32    code ID, 0xFFFFFF for an empty slot
distance   31:0     distance, 0xFFFFFFFF for an empty slot
=========  =======  ================================================

Back-pressure on the result port holds the readout. It does not stop the
next batch's build, nor code writes into a free half, but the next batch's
first block does not start its scan until the readout has ended.

Reset
-----

``rst_n`` is synchronous and active low. Inside, it is registered and
distributed through a 3-stage pipeline, the same depth for every register,
so the whole instance enters and leaves reset in the same cycle. With
``rst_n`` sampled low at edges ``a`` to ``b-1``, the block is in reset at
edges ``a+3`` to ``b+2``. ``code_ready``, ``result_valid``,
``chain_in_credit`` and ``chain_out_valid`` are low from edge ``a+3`` until
edge ``b+3``, and the first code beat can be taken at edge ``b+4``.
Transfers at edges ``a`` to ``a+2`` belong to the traffic that the reset
loses, and a chain beat sampled then may be forwarded, unchanged, or
dropped. Because of the credit hold after reset (Chain),
``chain_in_credit`` stays low until edge ``b+18`` at least, and the instance
above samples the first credit at edge ``b+19`` at the earliest.

While the block is in reset, no beat is accepted on any port or forwarded.
Control state, valid bits and counters are reset. Datapath registers and
the SRAMs keep no defined content, so after reset both codebooks must be
loaded again.

The whole column, the chain source at its head and the network stop's code
source and result sink are reset together. Every part's ``rst_n`` must fall
within 12 cycles of every other part's, stay low for at least 16 cycles,
and rise within 12 cycles of every other part's. After reset the chain
source holds no credits, and the code source restarts with the first beat
of a batch. A batch cut by reset is lost. ``inst_id`` may change only while
``rst_n`` is low, and ``rst_n`` must then stay low for at least 16 cycles.

Conflicts and order
-------------------

==============================================  ==============================================
Case                                            Outcome
==============================================  ==============================================
Codebook packet for this instance during a      Writes the standby codebook; the running batch
batch's build or scan                           is unaffected; used from the next batch
Codebook packet after the next batch's first    Held in the receive buffer until the builder
query packet, before the builder starts it      starts that query, whether or not the
                                                codebooks swap then
Broadcast codebook packet (``all`` set)         Loaded by every instance as a packet for this
                                                instance, whatever ``target`` holds
Broadcast while a batch's first query waits     Held in each instance whose first query
for the builder in some instances only          waits, until its builder starts that query;
                                                the chain waits for the slowest instance
Two complete codebook packets for this          The later one is used
instance between batches, either of them a
broadcast
Query header with bit 8 set                     Never a broadcast; bit 8 is the lowest bit of
                                                the shift
Query packets of the next batch during a scan   Wait in the query register and the receive
                                                buffer; credits stop when the buffer is full
Code beats while the block ahead is scanned     Accepted while a half is free, else
                                                ``code_ready`` is low
Result back-pressure                            Holds the readout; the next batch builds but
                                                its first scan waits
A beat on the chain                             Forwarded 3 cycles later, unless a reset
                                                intervenes (Reset)
Reset in mid-traffic                            Every packet, block and result in flight is
                                                lost, with the transfers of the 3 edges
                                                before the block enters reset
Short last block                                Missing codes never become candidates
==============================================  ==============================================

Releases
--------

This document describes release 1.4, which holds the credits for 15 cycles
after reset (Chain, Reset) in every variant. Releases 1.1 to 1.3 send them
as soon as they leave reset, so that under them an instance that leaves
reset 3 or more cycles after the instance south of it loses credits, and
the column runs at a fraction of its chain rate until the next reset. A
column keeps every credit only if all its instances are of release 1.4.
Release 1.1 is release 1.4 without the hold. Release 1.0 differs from it in
one more point. It ignores bit 8 of a codebook header, so a codebook packet
is loaded only by the instance whose ``inst_id`` equals its target, and the
block has no broadcast. To load one shared codebook into a 16-instance
column under release 1.0, the head must send it once for each target, 16 x
65 = 1,040 beats, which take about 10,400 chain cycles at one beat in 10.
Under release 1.1 one broadcast of 65 beats does the same in about 650
cycles.

A source that keeps bit 8 of every codebook header at zero sees the same
block under both releases. A source that set the bit under release 1.0,
where it was ignored, gets a broadcast under release 1.1, and every
instance, not only the target, loads that packet. If such a source sends
each instance a codebook of its own, clear the bit before you move it to
release 1.1.
