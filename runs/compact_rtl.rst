One LUT store: RTL, cycle figures and first synthesis
=====================================================

The compact derivative's RTL patch replaces the four 64x256 LUT stores by
one 256x256 store, loads a table in 16 cycles instead of 4, and loads a
batch's table 0 between the build's row writes. This record gives the
runs on the derivative's sources (``make compact-src``) with the
simulator in four-state mode, 4 threads, and the first synthesis at
677.9 ps (``make compact-synth SYNTH_THREADS=4``).

Cause and fix
-------------

With one store, the 1024 bits that four stores read in one cycle take four
cycles, so a table load grows from 4 reads to 16. Loading table 0 only after
the whole build, as before, could leave the batch's first scan waiting up to
16 cycles for its table. Table 0 is therefore read between the build's row
writes.

Table 0 must not be loaded as soon as it is complete. With tied sums the
next build starts while unit 15 of the previous batch still waits in the
load bank, so such a load overwrites its table. The controller starts that
load only when no unit waits in the load bank and the current unit has taken
its table. To show the hazard, a scratch copy of the derivative's sources was
run with the following one-line difference in ``pqs_ctrl``, which loads
table 0 as soon as it is complete:

.. code-block:: diff

    -  assign load_first = tables_building && first_waiting && !next_valid && (!cur_valid || cur_started);
    +  assign load_first = tables_building && first_waiting;

On the backlog run with the fault, seed 1 failed on 16 result errors and on
the controller's ``load_bank_free`` assertion, at about 16,402 ns. Seeds 2 to
5 failed on the assertion alone, with no result error. The testbench's lines
on seed 1 begin:

.. code-block:: text

    ERROR cycle 29640 (20096.2 ns): batch 0: expected query 15 rank 0 code 0 (0x000000)
      distance 1493849 (0x0016cb59) last 0, seen query 15 rank 0 code 512 (0x000200)
      distance 1359705 (0x0014bf59) last 0
    BENCH FAIL: 16 errors in backlog, seed 1

In the correct design the same run shows the wait. Unit 14 of batch 0's last
block lasted about 512 cycles. The next build started about 150 cycles into
it, table 0 was complete about 425 cycles into it, and its load started a
few cycles after unit 15 was promoted, about 93 cycles after table 0 was
complete. These cycle counts are read from a scratch copy with displays in
``pqs_ctrl``, whose times are rounded to the nanosecond, so each is good to
about 2 cycles.

Results
-------

All of the following gave BENCH PASS on the derivative's sources: the
12 runs of the design description's bench on seeds 1, 2 and 3, the backlog
run on seeds 4 and 5, ``test=unloaded`` and ``test=codebook_order
+broadcast_last`` on seed 1, and the column testbench with ``+seed=1`` and
``+test=reset_mid +seed=1``. The 9 planted faults of the earlier releases,
moved onto the derivative's RTL, each failed its test on seed 1.

============================  ===============  ===============  ==============
Figure                        1.1 (677.9 ps)   1.2 (625 ps)     compact
============================  ===============  ===============  ==============
``FIGURE block_cycles``       2,179            2,179            2,179
first block of batches 1, 2   2,053            2,053            2,053
table load, reads             4                4                16
cells                         85,663           83,585           85,494
registers                     25,939           25,941           26,208
clock gates                   40               40               38
SRAM area (um2)               13,637.3         13,637.3         10,319.6
standard-cell area (um2)      13,449.6         13,462.6         13,487.3
estimated slack (ps)          +18              +7               +20
============================  ===============  ===============  ==============

The derivative's block figures are the same on seeds 1, 2 and 3. Those of
releases 1.1 and 1.2 come from their own sources on seed 1, in the same
simulator. The cycle model with a 16-row load gives 2,176 cycles for
each of 4 blocks on seeds 1 to 3 with no unit waiting for its table, the
same as with a 4-row load. Only a load of 200 rows shows in it (3,181 and
3,248 cycles).

Most of the 269 extra registers are the 256-bit read register beside the
store. Each of its bits drives 16 load-bank flops, one in each row group of
every quarter, so synthesis reports 257 nets of high fanout whose buffers
it leaves to layout, against 1 (the local reset of a lane) in releases 1.1
and 1.2. The worst estimated path runs from the top-k unit's port count to
its command register (+20 ps), where it was in the lanes for 1.1 and in the
builder for 1.2. No path of the store or of the load bus is among the 30
worst.

Not checked
-----------

The derivative has not been placed, so the bus from the read register to
the quarters has no routed figure, and the SRAM timing rests on a typical
view. Only seed 1 was run in Verilator (13 runs, all BENCH PASS). The
backlog run's scoreboard alone caught the early table-0 load on one seed of
five.
