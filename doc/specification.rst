Motherwort-PQS specification
============================

Motherwort-PQS is the product-quantization scan engine of the vector-search
accelerator. It is hardened as one ASAP7 block, ``pqs``, which is closed at
1.475 GHz and arrayed 16 times in one column. Each instance holds a shard
of 4-bit PQ codes that the network stop in its notch streams in, scans them
against a batch of 4 to 16 queries, and returns the 16 nearest codes of
every query. Queries and codebooks reach all 16 instances on a chain that
passes through each of them.

You will find the port-level contract (port list, packet formats, code and
result transfers, reset behaviour and the outcome of every conflict) in the
Motherwort-PQS interface document, and the ports between the units in the
Unit interfaces document. This specification explains how the block meets
that contract, and gives the schedule, clocking, power and floorplan that
the implementation is built to. It describes release 1.4: release 1.1's
broadcast codebook load (see Broadcast and release 1.0) with the credit
hold (see Credits and Reset).

Parameters
----------

============================  ===============================================
Parameter                     Value
============================  ===============================================
``LANES``                     4 (accepted 3 to 9, set at the first
                              synthesis)
Subspaces, centroids, dims    32, 16, 128 (4 dims a subspace, INT8)
Table                         32 x 16 entries of 8 bits, 4,096 bits a query
Block                         128 rows of ``LANES`` codes, 512 codes
Queries a batch               1 to 16, throughput given for 4 to 16
Lane sum                      13 bits (32 entries of at most 255)
Distance                      32 bits, always below 2^29
Code ID                       24 bits, at most 2^24 - 1 codes a batch
Survivor FIFO                 32 entries a lane, 25 bits an entry
Clock                         ``clk``, 677.9 ps in ``func``, 5.0 ns in
                              ``shift``
============================  ===============================================

Data flow
---------

A batch passes through the block in three phases.

1. **Build.** The query packets arrive on the chain. The LUT builder reads
   the active codebook one row (two centroids) a cycle and forms each
   query's table in 256 cycles, so 16 queries take 4,096 cycles. The tables
   go to the four LUT stores, with each query's shift and summed minimum
   kept beside them.
2. **Scan.** The code port fills the lane buffers one row of ``LANES``
   codes at a time. When the tables are built and a block is in the
   buffers, the lanes scan it query by query. For each query the table is
   copied into the active LUT bank, every lane reads one code a cycle, the
   slices select its 32 entries and the lane adds them. The sum is compared
   with the query's current threshold, and survivors queue in the lane's
   FIFO for the top-k unit, which inserts one a cycle into the query's
   16-entry list. The next block is written into the other half of the
   lane buffers while the current one is scanned.
3. **Readout.** After the batch's last block the 16 lists are read out of
   the top-k store, query 0 first and nearest first, on the result port.

The next batch's tables are built only after the current batch's last scan,
because the LUT stores hold exactly one batch. The build runs beside the
readout, and the first scan of the next batch waits for the readout to end.

Units
-----

Each unit is one module, and the RTL has one module a file.

====================  ========================================================
Unit                  Function
====================  ========================================================
``pqs_chain``         3 register stages from ``chain_in_*`` to
                      ``chain_out_*``, never stalled, the credit path
                      north with a register at each edge, and the
                      freed-slot and credit counters
``pqs_chain_rx``      8-beat receive buffer, packet decoder and query
                      register
``pqs_codebook``      two 256x64 codebooks, active and standby
``pqs_lut_builder``   table build, 2 entries a cycle
``pqs_lut_store``     four 64x256 stores of the batch's 16 tables
``pqs_lut_bank``      load bank and active bank, 4,096 flops each, in
                      four quarters
``pqs_lut_quarter``   eight slices, their clock gates and each lane's
                      partial sum of the quarter's 8 entries
``pqs_lut_slice``     one subspace's load and active entries and the
                      ``LANES`` 16-to-1 selects that read them
``pqs_lane``          code buffer, read pipeline, lane sum and the lane's
                      ``pqs_survivor`` (pruning compare, local bound, FIFO)
``pqs_code_in``       code port, row collection, short-block marking
``pqs_topk``          arbiter, two list registers, the top-k store, the
                      thresholds and the global bound
``pqs_result_out``    readout of the top-k store
``pqs_ctrl``          batch sequence, query and block counters, read and
                      write schedule of the lane buffers
====================  ========================================================

Lookup pipeline
~~~~~~~~~~~~~~~

A row read takes 8 cycles from the lane buffer to the pruning compare,
through these registers in order: the read capture beside the buffer, the
code register in the array quarter, the 16-to-1 selects, two sums of four
entries, each quarter's partial sum of 8 entries, the partial sums beside
the lane, and the lane sum. The compare follows, and its survivors enter
the FIFO. The Unit interfaces document gives the edge of every stage. The
survivor FIFO depth holds for a pipeline of up to 12 cycles (see Survivor
FIFOs).

The register that captures the SRAM read data is never gated for a stall.
A stall stops only the issue of row reads, and the rows already read
complete into room kept for them in the FIFOs.

Pruning and the threshold
~~~~~~~~~~~~~~~~~~~~~~~~~

Every row carries its scan unit tag, ``{block[0], query}``, so that two
queries, or the same query of two blocks, can be in the pipeline and the
FIFOs at once. A row is compared only with bounds of its own unit. Its
threshold is the lower of two bounds:

* the list threshold, entry 15 of the unit's list, which is not valid
  while the list holds fewer than 16 entries or is not yet loaded;
* the local bound. Each lane keeps its ``ceil(16/LANES)`` smallest
  sums of the current unit (4 with 4 lanes). Once every lane has that
  many, the largest of them is a bound, because at least 16 codes of the
  unit lie at or below it.

The largest of the lanes' local bounds is the unit's global bound. The
top-k unit keeps the lowest global bound of each list slot's unit, so the
bound still applies after the lanes have moved on to the next unit. A slot
takes a global bound only after the bound tree has shown another unit, or
none, since the slot was loaded, because a bound with the same tag can
belong to an earlier unit. A unit's threshold falls whenever entry 15 of
its list or its global bound falls in ``pqs_topk``. Within 4 cycles every
lane's compare must apply the new threshold, or a lower one, to the unit's
rows and heads, and it must keep doing so while the unit holds its slot.

The compare works in the sum's scale. A distance ``(sum << shift) + M``
exceeds a list distance ``T`` exactly when ``sum > (T - M) >> shift``, so
the top-k unit converts entry 15 once after each insert, and the rescale
to a distance happens only at the insert. A candidate is dropped only when
its sum is strictly above the threshold, so ties always reach the insert,
which compares ``(distance, code_id)`` with all 16 entries and is the
final arbiter. A late threshold is safe because a unit's threshold only
falls. Pruning therefore changes the time a block takes, never its
results.

Survivor FIFOs
~~~~~~~~~~~~~~

Each lane has its own FIFO of 32 entries of ``{unit, row, sum}``
(5 + 7 + 13 bits), and its head waits in a register of its own. The lane's
``pqs_survivor`` registers the two list thresholds and the global bound
(the largest of the lanes' local bounds) once, and compares both the
arriving row and its head with these copies. A
head whose sum is now above a bound of its own unit is dropped by the
survivor itself, and the next entry becomes the head at the same edge, so
a candidate that no longer passes costs no arbiter cycle. The arbiter in
``pqs_topk`` sees only the heads that remain and inserts one a cycle, from
the older unit first and from the lanes in turn. A unit's list is written
back to the top-k store only after its last row has passed the compare and
its last entry has left every FIFO. The controller issues no row read while
any FIFO has fewer free entries than the rows in flight, including the one
it would issue. The head register is not counted among the free entries.
The controller's copy of a lane's free entries is exactly that FIFO's
count of the cycle before, which is 32 less the entries behind the head.

The depth was chosen with the scan cycle model (Survivor FIFO sizing run
record). At 4 lanes, on 20 seeds of uniformly random data, 32 entries kept
every block at the stall-free 2,176 cycles with a peak of 16 to 19 entries
in one FIFO, also with a 12-cycle pipeline and slower threshold and bound
paths. With 16 entries the batch's first block took up to 2,369 cycles.

Memories and wrappers
---------------------

==================  ===================  =====  ============  =================================
Instance            Macro                Count  Size (um)     Contents
==================  ===================  =====  ============  =================================
lane code buffers   ``fakeram_256x128``  4      16.72 x 84.0  two blocks of the lane's 128
                                                              codes, block ``b`` in rows
                                                              ``128 (b mod 2)`` on
codebooks           ``fakeram_256x64``   2      16.72 x 42.0  one codebook each, row
                                                              ``8s + c/2``
LUT stores          ``fakeram7_64x256``  4      33.25 x 46.8  store ``k``: subspaces ``8k`` to
                                                              ``8k+7``, row ``4q + j``
top-k store         ``fakeram_256x64``   1      16.72 x 42.0  the batch's lists, row
                                                              ``16q + rank``
==================  ===================  =====  ============  =================================

The block therefore has 11 SRAMs as placed, against the 15 that the plan
counted at 8 lanes. The lane count is the sizing parameter, and the first
full-size synthesis (First synthesis run record) gave 119,772 cells at 8
lanes, over the 110,000 that the sign-off machine fits in one level, and
82,979 at 4 lanes, the count nearest the planned 85,000. Its rerun on the
later RTL gave 86,004 cells at 4 lanes.

Every SRAM is single-port and is instantiated only through its wrapper
(``pqs_sram_256x128``, ``pqs_sram_256x64``, ``pqs_sram_64x256``), whose
read data is valid exactly in the cycle after the read and is never held.
The kit's ICG cell is instantiated only through ``pqs_clock_gate``. The
kit's simulation models of the two ``fakeram_256x*`` macros OR a write into
the old word, and the model of ``fakeram7_64x256`` is an empty module, so
every simulation of the project uses its own behavioural models, in which a
write replaces the word. The SRAMs have a typical view only, so their
timing and power figures are estimates. Their contents are undefined after
reset.

The lane buffers are read or written in every cycle of a scan. A row write
carries one row of ``LANES`` codes to every buffer in the same cycle, so the
lanes stay in lockstep. The LUT stores are read 4 cycles a query, all four
at once, to fill the load bank, and are written only during a build. The
top-k store moves 16 entries in and 16 out for each scan unit.

Packets and codebooks
---------------------

The packet formats are given in the Packets section of the Motherwort-PQS
interface document. A query packet is 5 beats and is used by every
instance. A codebook packet is 65 beats. It is used by the instance whose
strap equals its target, or by every instance when bit 8 of its header
(``all``) is set, which makes the packet a broadcast. Every instance parses
every beat to keep the packet framing, and frees at once the
receive-buffer slot of a beat that it does not use.

A query's dimension beats move into the query register as they are
decoded, so their slots free at once. The register holds one query, and the
builder copies it when it starts that query. A codebook payload beat holds
4 rows and is written into the standby codebook in 4 cycles, after which its
slot is freed.

The codebooks swap when the builder starts a batch's first query, and only
if a complete codebook was loaded since the last swap. A codebook packet for
this instance that arrives after a batch's first query packet, while that
query waits in the query register, is held in the receive buffer until the
builder starts the query, whether or not the banks swap then. The batch
therefore uses the last codebook received complete before its first query
packet, whenever the builder starts it. Without the hold, a codebook that
completes while the first query waits would be swapped in for a batch whose
first query preceded it. The receive buffer stops returning credits while
it holds the packet, so nothing is lost. Codebook packets for other
instances are not held.

A broadcast is a codebook packet for this instance in every instance, and
each rule above holds for it in each of them. Every instance writes it into
its standby codebook, swaps at the next batch's first query after the load
is complete, and uses the last codebook that it received complete before
that query packet. An instance in which a batch's first query packet has
arrived and still waits for the builder holds the broadcast in its receive
buffer until its own builder starts that query, and the other instances
load it at once. Because an instance returns a credit north only when every
instance south of it has freed a slot (see Credits), the column's chain then
waits until the last instance that holds the broadcast lets it go. It
already waits for the slowest instance in the same way when the next
batch's queries fill the receive buffers.

Broadcast and release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The change is confined to the match bit that ``pqs_chain_rx`` decodes as a
beat enters the receive buffer. The bit is set when bits 7:4 equal
``inst_id`` or bit 8 is set, and it is read only for codebook headers. In a
query header bit 8 is the lowest bit of the shift, and query packets are
used as before.

Release 1.0 ignores bit 8 of a codebook header and has no broadcast. A PQ
codebook is trained for a whole index, so the 16 shards of a column
normally share it, and under release 1.0 the head must send it once for
each target. That is 16 x 65 = 1,040 beats, about 10,400 chain cycles at
one beat in 10, where a single broadcast is 65 beats and about 650 cycles.

A source that keeps bit 8 of its codebook headers at zero sees the same
behaviour in both releases. A source that set the bit under release 1.0,
where it was ignored, gets a broadcast under release 1.1, so every instance
loads that packet and not only its target.

Schedule and throughput
-----------------------

Block schedule
~~~~~~~~~~~~~~

A block of a 16-query batch takes 16 x 128 = 2,048 row reads and the 128
row writes of the next block on the single-port lane buffers, 2,176 cycles
in all. The controller writes each row that ``pqs_code_in`` has completed
in the next cycle, in place of a read. With a source that offers codes
without a gap, a row of 4 codes is complete every 2 beats, so the writes
take one cycle in two over the first 256 cycles of a scan, after which
``code_ready`` stays low until the scan ends. The spare 24 cycles to the
specification's limit of 2,200 are for read stalls. A batch of ``N``
queries takes ``N`` x 128 + 128 cycles a block without stalls, 640 cycles
for 4 queries.

Beside the scan, each query's table moves from the LUT stores into the load
bank in 4 cycles and is copied into the active bank at the query boundary,
so the handoff costs no cycle. The top-k store reads the next unit's list
(16 cycles, none in a batch's first block) and writes the finished unit's
list back (16 cycles) within the 136 cycles that a unit takes.

Throughput
~~~~~~~~~~

Pruning makes a block's time depend on the data. For uniformly random
codes, queries and codebooks, with each query's shift the smallest that
leaves its table unsaturated, every block of a 16-query batch, the batch's
first block included, ends its scan within 2,200 cycles of its start. At 4
lanes the scan cycle model gave 2,176 cycles for every block of 20 seeds
(Survivor FIFO sizing run record). The testbench's workload run measures
it on the RTL as ``FIGURE block_cycles``, the longest block of a sustained
workload of 16-query batches of at least 4 blocks, and gave 2,179 cycles
on the RTL of commits d47ff09 and 28519f7.

The first block of a batch is the hardest, because every list starts empty.
The local bound limits the survivors there. Without it, the model's first
block took up to 2,186 cycles at 4 lanes with a FIFO peak of 28 entries
(2,338 at 8 lanes), and one shared 32-entry buffer instead of the per-lane
FIFOs took about 3,000 (about 5,400 at 8 lanes).

The hardest data for one insert a cycle is data in which every code of a
block reaches the insert for every query. Codes whose sums all tie are such
data: no sum is ever strictly above a threshold or a bound, so each of the
512 codes of a block is inserted for each of the 16 queries, 8,192 inserts.
The read stall holds the scan back, and the results are still exact.

You can bound such a block's time from above. Every lane receives every row
and the arbiter takes the lanes in turn, so once the first row has reached
the FIFOs every lane shows a head and the arbiter inserts one candidate in
every cycle. A read waits only while a FIFO lacks room, and the inserts free
that room, so the scan never waits without an insert. The scan ends with its
last read, before the candidates of that read are inserted. A batch's first
block, timed from its last code beat, starts its scan within 4 cycles, and
its first row reaches the arbiter 13 cycles after its read command (the FIFO
takes it at edge X+10 of the Unit interfaces document, and its head register
is loaded one edge later). Such a block therefore ends within 8,192 + 17 =
8,209 cycles. A later block, timed from the end of the block ahead, first
inserts what that block left queued. The read stall keeps an entry for every
row in flight, so a lane holds at most 32 entries and its head register, and
the block ends within 8,192 + 4 x 33 = 8,324 cycles. The testbench's backlog
run holds both limits.

Codes in falling distance improve every list, but fewer of them reach the
insert, because a lane drops its head without an insert once 16 later codes
of the unit lie at or below it. Such a block cannot take longer than the
block of tied sums, and the backlog run holds it to the same limits.

Batch schedule
~~~~~~~~~~~~~~

========================================  =============================
Phase (16 queries, ``B`` blocks)          Cycles
========================================  =============================
Build                                     4,096
Scan                                      ``B`` x 2,176 (random data)
Drain of the last block's FIFOs           about 8
Readout (``result_ready`` high)           256, beside the next build
========================================  =============================

A batch of 4 blocks therefore repeats every 12,800 cycles or so, with 2,048
codes an instance scanned against 16 queries.

Chain
-----

The chain forwards every beat exactly 3 cycles after it enters, in every
instance, so the column stays aligned. The three stages sit in the chain
corridor on the west edge (see Floorplan), stage 1 along the north pins,
stage 2 at mid-height and stage 3 along the south pins. The chain's port
budgets alone do not compose across an abutment. An instance's output path
(stage 3 to ``chain_out_*``) and the next instance's input path
(``chain_in_*`` to stage 1) must together fit in one period less the setup
uncertainty, 657.9 ps. This is checked by timing two abutted instances flat.

Credits
~~~~~~~

The source at the head of the column sends one beat for each credit it
holds. Each instance counts its freed slots and the credits received from
below, and pulses ``chain_in_credit`` in a cycle in which both counts are
non-zero. An instance therefore returns a credit north only when it and
every instance south of it have freed a slot. A credit takes 2 cycles
through each instance, one register at the south pin and one at the north
pin.

After reset the source holds no credits, each instance's freed-slot counter
starts at 8 and its count from below at 0, and ``chain_out_credit`` of the
last instance is tied high. The 8 credits therefore start at the south end
and reach the head only once every instance is out of reset. A source that
kept 8 credits through reset would hold 16 for 8 slots once the column
returned its own, and could send a beat into an instance still in reset.

Each instance also sends no credit in its first 15 cycles out of reset,
counted by a 4-bit counter in ``pqs_chain`` that reset clears. An
instance's first credit therefore reaches the instance north of it 19
cycles after its own ``rst_n`` rises at the earliest (run B1), and the Reset
section shows why the hold is needed.

Round trip and rate
~~~~~~~~~~~~~~~~~~~

For a 16-instance column, a beat reaches the last instance's receive buffer
48 cycles after it leaves the head, its slot is freed about 2 cycles later,
and the credit returns through 16 instances in 32 cycles. The round trip
of a header is 81 cycles (Motherwort-PQS interface document, section
Chain), and with 8 credits the column accepts about one beat in 10 cycles.

============================================  ======  ==================
Traffic                                       Beats   Cycles at the rate
============================================  ======  ==================
Queries of a 16-query batch                   80      about 800
Codebook of one instance                      65      about 650
One codebook broadcast to all 16 instances    65      about 650
Different codebooks for all 16 instances      1,040   about 10,400
============================================  ======  ==================

The queries of a batch arrive well inside the 4,096-cycle build of the
batch. The builder takes one query every 256 cycles, and the next query
waits in the receive buffer, so a batch's build is never held by the chain
after its first query, unless a codebook packet is sent between its
queries. An instance whose first query still waits for the builder holds
such a packet, and the column's chain waits for it (see Packets and
codebooks). A reload of the column takes about 7.1 us with a
different codebook for each instance, and about 0.44 us with one broadcast.
Either loads the standby banks and can overlap scans, and it takes effect
from the first batch whose first query packet follows it.

Reset
-----

``rst_n`` is synchronous and active low. Inside, it passes 3 register
stages before it reaches any unit, the same depth for every register, so the
whole instance enters and leaves reset together, 3 cycles after ``rst_n``,
and stays in reset exactly as many cycles as ``rst_n`` is low. Control
state, valid bits and counters are reset. Datapath registers and SRAMs are
not. Every register with a reset is either ungated or behind a clock gate
that reset opens, so it clears in the first cycle of internal reset.

The minimum reset length of 16 cycles, given in the Reset section of the
Motherwort-PQS interface document, is long enough for the following reasons:

* every reset register, the 3 chain stages and the 2 credit registers
  included, clears in the first cycle of internal reset, so no beat or
  credit survives it;
* ``inst_id`` may change only while ``rst_n`` is low and has 3 periods to
  reach the decoder, so it is stable well before the block leaves reset;
* the credits need no time in reset at all, because they start at the
  south end only after reset, and the credit hold (see Credits) keeps them
  from an instance that is still in reset. An instance whose ``rst_n``
  rises up to 16 cycles after that of the instance south of it is out of
  reset when the first credit from the south arrives (run B1), and the
  interface document lets the parts' ``rst_n`` rise at most 12 cycles
  apart. Every credit therefore reaches the head once every instance is out
  of reset. Without the hold the last instance would send its first credit
  north 5 cycles after its ``rst_n`` rises, and an instance north of it
  that left reset 3 or more cycles later would drop it.

Inside one instance, 4 cycles would be enough. The interface document also
lets the parts' ``rst_n`` fall up to 12 cycles apart, and the 16-cycle
minimum then keeps every instance, the chain source and the network stops
in reset together for at least 4 cycles. No part therefore leaves reset
before every other part has entered it. A code source that did could have
its first beats taken by an instance that had not yet entered reset, and
then lost.

The network stop's code source and result sink are reset with the column.
The code source restarts with the first beat of a batch, because
``pqs_code_in`` numbers codes from 0 at the first beat after reset, and a
source that resumed in mid-batch would give its codes the IDs of another
batch. A batch cut by reset is lost, and both codebooks must be loaded
again.

Clocking and scan
-----------------

The block has one clock, ``clk``, and two modes:

=========  ========  ==========  =========================================
Mode       Period    Frequency   Use
=========  ========  ==========  =========================================
``func``   677.9 ps  1.475 GHz   operation, closed at SS, 0.63 V, 100 C
                                 with OCV, hold also at FF
``shift``  5.0 ns    200 MHz     scan shift, ``scan_en`` high
=========  ========  ==========  =========================================

The setup uncertainty is 20 ps and the hold uncertainty 8 ps. Port budgets
are counted from the mean clock arrival at the registers:

====================================  ===============  ==============
Ports                                 ``func``         ``shift``
====================================  ===============  ==============
``chain_*``                           305 ps in, out   1.0 ns
``code_*``, ``result_*``              240 ps in, out   1.0 ns
``rst_n``, ``scan_*``                 305 ps           1.0 ns
``inst_id``                           3 periods        1.0 ns
====================================  ===============  ==============

``inst_id`` has a maximum delay of three periods and no hold check, because
it changes only while ``rst_n`` is low, and the testbench asserts that
rule.

The clock enters on the west edge at about mid-height of the full-width
part. A trunk on low-resistance layers takes it to the centroid of the
sinks, and a balanced tree serves every register, every SRAM clock pin and
every clock gate. The insertion delay must be at most 380 ps at the slow
corner, the notch corners included, so that the chain registers of abutted
instances line up.

Clock gates
~~~~~~~~~~~

Every gate is a ``pqs_clock_gate``, and ``scan_en`` is the test enable of
every gate. At 4 lanes the block has 40 gates, listed by instance in the
Unit interfaces document.

====================================  ================================================
Gate                                  Enabled
====================================  ================================================
load bank, one per row group (16)     while its rows load from the LUT stores
active bank, one per quarter (4)      for the copy at a unit's first row
quarter pipeline, one per quarter     while any stage of the quarter's pipeline holds a
(4)                                   row, never cut for a stall
lane code buffer SRAMs (4)            for a read or write of the buffer
lane row slots (4)                    while the slot loads a row from the code port
LUT builder                           while a query is taken or a table is built
codebook SRAMs (2)                    while the bank is read by the builder or written
LUT store SRAMs (4)                   for table writes and the 4 reads of a query
top-k store SRAM                      for list reads, writes and the readout
====================================  ================================================

Scan
~~~~

The design is full scan. Every flop, 25,939 in the netlist of layout runs
R5 and R6 (Layout runs table), is on one of 16 chains of equal length,
stitched by location after the first global placement, with ``scan_in``
and ``scan_out`` on the west edge. A chain of 1,621 or 1,622 flops shifts
in about 8.1 us at 200 MHz.

Power
-----

The kit's SRAM Liberty charges 1.345 pJ on each rising and each falling
clock edge, about 4.0 mW for an SRAM clocked at 1.475 GHz, or about 44 mW
for all 11 if none were gated. Sign-off power adds the specification's
figures of 2.0 mW for each of the 4 256x128 SRAMs and 1.2 mW for each of
the 7 others, 16.4 mW in all, on top of it. The gates above therefore stop
every SRAM clock that a scan does not need, and the power grid is sized for
the Liberty power and the specification's figures together.

==================  =====  =========================  ================
SRAM                Count  Clocked during a scan      Liberty, mW
==================  =====  =========================  ================
lane code buffers   4      every cycle                15.9
LUT stores          4      4 cycles in 136            0.5
top-k store         1      32 cycles in 136           0.9
codebooks           2      only for a codebook load   0
==================  =====  =========================  ================

During a scan the Liberty power of the SRAMs is therefore about 17.3 mW,
and with the specification's figures about 33.7 mW. These figures are
estimates from typical views. Cell power comes from the
sign-off run on the workload's activity. The static IR drop must be at most
2% of the supply on each rail, VDD and VSS, with those SRAM figures. The
block is signed off as one level, and the 2% is its own budget.

The grid uses M1 and M2 rails, M5, M6 and M7 straps, with the M5 straps
joined to each SRAM's M4 supply pins, and M8 and M9, which carry only
power. Signal routing uses M2 to M7, and M1 only for pin access. The notch
has no grid.

Floorplan
---------

The outline is an L about 1:1.2 wide to tall, with the south-east corner
(35% of the width and 30% of the height) cut away for the column's network
stop. The notch has no rows, no grid and a routing blockage on every layer,
and the LEF states the L shape. This section gives the arrangement, and the
Floorplan document gives the layout as built, with its coordinates and the
derivation of its sizes.

Outline
~~~~~~~

The outline is sized for 62% utilization, cells, taps and SRAMs together,
over the L-shaped core, once layout has added its own cells (the scan
twins of the flops, the scan-enable and clock trees, the taps, and the hold
and repair buffers). The floorplan stage takes the cell area of the
synthesized netlist, grows it by the 27% that layout added in run R3
(``LAYOUT_CELL_GROWTH``), adds the 13,949 um2 of the SRAMs and solves for
the width of a die W by 1.2 W with a core margin of 1.08 um. At 4 lanes
the die is 218.0 x 261.6 um.

Rows from north to south
~~~~~~~~~~~~~~~~~~~~~~~~

=================  ==========================================================
Row                Contents
=================  ==========================================================
north row          the four LUT stores as two mirrored pairs against the
                   north edge, chain stage 1 in the corridor
array band         load and active banks and the lookup slices in four
                   quarters under their stores
lane row           the 4 lane buffers as two mirrored pairs, each pair's two
                   lanes in its channel, the code port logic in the channel
                   of lanes 2 and 3 above the notch, chain stage 2 in the
                   corridor
south-west part    receive buffer and decoder, builder, the two codebooks,
                   the top-k unit and its store, chain stage 3 and the south
                   chain pins in the corridor
=================  ==========================================================

The lane row sits just above the notch's south-facing edge and the LUT
stores against the north edge, so the array band takes the height that
remains, about 50 um. This band is the congestion risk, since every lane's
selects draw on all 4,096 bits of the active bank.

SRAM placement
~~~~~~~~~~~~~~

Every SRAM is placed at R0 or MY. The signal pins of all three macros are
on M4 along the macro's west edge at R0, and M4 runs horizontally, so a
turned macro's pins could not be reached. Macros therefore go in mirrored
pairs, the west one at MY and the east one at R0, with their pins facing a
shared vertical channel. No SRAM enters the chain corridor.

=====================  ======================================================
SRAMs                  Placement
=====================  ======================================================
LUT stores 0, 1        west pair against the corridor and the north edge
LUT stores 2, 3        east pair in the north-east corner
lane buffers 0, 1      west pair against the corridor
lane buffers 2, 3      east pair over the notch, against the east edge
codebooks              mirrored pair in the south-west corner, against the
                       corridor
top-k store            R0 against the notch's east-facing edge, pins west
=====================  ======================================================

The lane channels are capped at 40 um, and the rest of the lane row opens
between the two pairs, where the wires between the south-west part and the
lanes over the notch pass.

Pins
~~~~

==================================================  ==========================  ========
Ports                                               Edge                        Layers
==================================================  ==========================  ========
``chain_in_*``                                      north, in the corridor      M5
``chain_out_*``                                     south, same x as north      M5
``code_*``                                          notch, south-facing         M5
``result_*``                                        notch, east-facing          M4
``clk``                                             west                        M6
``rst_n``, ``inst_id``, ``scan_*``                  west                        M4, M6
==================================================  ==========================  ========

The chain pins of the north and the south edge lie at identical x offsets,
so that instances abut. The south edge is only 65% of the full width, so the
window that both edges share is the west 60% of the south edge, 39% of the
full width (``CHAIN_PIN_SHARE``, 85.0 um). At 4 lanes the gap between the
two LUT pairs lies east of that line, so the chain pins and all three
chain stages sit in a corridor along the west edge instead, 18.9 um wide
(``CHAIN_CORRIDOR``), from the core margin at 1.08 um to 19.98 um. The 258
pins of each edge (256 data bits, valid and credit) fit on the corridor's
free M5 tracks, and the pin placement would put any that did not fit on
M7. Stage 1 lies under the north pins, stage 2 at mid-height in the lane
row and stage 3 over the south pins, so the chain bus runs straight down
the corridor.

The builder's 256-bit bus to the LUT stores crosses the array band from
the builder's output register, and the code path runs from the notch edge
through the code port's beat register and each lane's row slot to the lane
buffers.

Compact derivative: one LUT store
---------------------------------

The compact derivative (``pqs-compact``) keeps the 16 tables of a batch in
one ``fakeram7_256x256`` behind the wrapper ``pqs_sram_256x256``, in place of
the four 64x256 stores. The store holds exactly one batch, so the build and
release rules of the Data flow section are unchanged.

==================  ======================  =====  ============  ===================================
Instance            Macro                   Count  Size (um)     Contents
==================  ======================  =====  ============  ===================================
LUT store           ``fakeram7_256x256``    1      33.25 x 84.0  row ``16q + 4k + j``: subspaces
                                                                 ``8k+2j`` and ``8k+2j+1`` of query
                                                                 ``q``
==================  ======================  =====  ============  ===================================

Subspace ``8k+2j`` is in bits 127:0 of the row and ``8k+2j+1`` in bits
255:128, with the entry of centroid ``c`` in bits ``8c+7:8c`` of the
subspace's 128 bits, as in the base design.

Writes
~~~~~~

The builder completes one row every 16 cycles (two entries a cycle) and
writes it in the next cycle, query by query, so table ``q`` fills rows
``16q`` to ``16q + 15``. The row is registered once in the builder on its
way to the store. The store is idle in the other 15 cycles of every 16.

Table loads
~~~~~~~~~~~

A query's table moves into the load bank one store row a cycle, row
``16q + 4k + j`` into row group ``j`` of quarter ``k``, so a load reads 16
rows. The store's read data is registered beside the macro, because its read
takes about 240 ps at SS with the 10% derate, and the 256-bit bus then has a
whole cycle to the farthest quarter. A row reaches its load-bank group at the
third edge after the controller issues its read.

A read and a write of the store never share a cycle. The builder tells the
controller one cycle ahead of each row write, and the controller leaves that
cycle out of a load. The builder writes at most one row in 16 cycles, so a
load during a build takes at most 18 cycles.

Every other table loads during the scan of the unit before it, starting
once that unit's first row has copied its own table into the active bank. The next unit may issue its first row in the
cycle after its load's last read, 19 cycles after the previous unit's first
read at the earliest. The shortest unit takes 128 cycles, so a load never
delays a scan, in 4-query batches too.

Table 0 of a batch must be in the load bank when the batch's first scan may
start, as in the base design, so it loads during the build, between the
builder's row writes. Its load starts only when all of the following hold:

- table 0 is complete, from the builder's metadata for query 0 on,
- no unit waits in the load bank with its table, and
- the unit being scanned, if any, has copied its table into the active bank.

The last two conditions protect the previous batch's last unit. The next
build may start while that unit still waits in the load bank. With tied sums
(every code of a query at the same distance) unit 14 of a 16-query block
inserts all 512 candidates and lasts about 512 cycles. In the testbench's
backlog run the build started about 150 cycles into it and table 0 was
complete about 425 cycles into it (run record One LUT store: RTL, cycle figures and first synthesis), so a load at
that point would overwrite the table of unit 15, which would then be scanned
with the next batch's table 0. When table 0 is not yet loaded at the
end of the build, it loads after the batch's first unit is defined, like any
other table.

Two assertions in ``pqs_ctrl`` hold this schedule. During a build only table
0 is read (``load_in_order``), and no load starts while a unit waits in the
load bank or the current unit has not taken its table (``load_bank_free``).
``pqs_lut_store`` asserts that a read and a write never share a cycle
(``no_read_with_write``).

Clock gates and power
~~~~~~~~~~~~~~~~~~~~~

The store has one gate, enabled for a table write or read, and its read
register has one, enabled in the cycle after a read. At 4 lanes the
derivative has 38 gates.

During a scan the store is clocked 16 cycles in 136, the same edges a query
as the four stores at 4 cycles each, so its Liberty power is again about
0.5 mW. The locked limits count the store at 4.8 mW for the IR-drop
analysis, the sum of the four stores' figures in the requirements. These
figures are estimates from a typical view.

Verification
------------

The reference model (``pqs_model``) computes tables, lists, packets and
result words bit-exactly and follows the chain as one instance does, the
codebook swap included. The testbench checks every result against it and
measures ``FIGURE block_cycles`` with the workload defined under
Throughput, in which the shift of each query is the model's
``smallest_shift``. The scan cycle model (``pqs_cycle``) times the scan
with the rules above and sized the survivor FIFOs. Neither model is a
replacement for the testbench's runs on the RTL.

Status
------

The RTL is frozen as of commit 8405671, with the outline of the layout
flow as built: a die of 218.0 x 261.6 um with the south-east notch of 35%
of the width and 30% of the height, 61.7% of the L-shaped core filled by
cells, taps and SRAMs. Later changes to the RTL go through the ECO
procedure. The whole sign-off of layout run R8, from commit 8a18b2d,
passed (Whole sign-off run
record). Power and IR drop rest on the SRAMs' typical views and the
specification's SRAM figures, and are estimates. The block time was
measured by the testbench's workload run at 2,179 cycles.

Release 1.0 is commit 17665f2, signed off in release run R11 (Release runs
record). Release 1.1 is made as an ECO on the release 1.0 layout. The RTL,
testbench, models and layout flow in the checkout stay at release 1.0, so
that make rebuilds its database, and the 1.1 change to ``pqs_chain_rx`` is
a patch in ``eco/`` that make applies to a copy of the sources
(``make eco-src``). The ECO stages run on release 1.0's layout before fill
and keep every 1.0 cell in place. Release 1.1 is commit 87299a2, signed
off in release run R13 from a clean checkout (Release runs record), with
hold at FF of +11.5 ps and the block time of 2,179 cycles.
