Unit interfaces
===============

This page gives the ports between the units of ``pqs``. Every unit is a
module of its own, one module a file, with the prefix ``pqs_``. Every unit
takes ``clk`` and ``reset`` (active high). The top registers ``rst_n`` twice
and drives ``reset`` to every unit, and each unit registers ``reset`` once
more and uses only that local copy, so every register of the instance leaves
reset in the same cycle. Submodules of a unit get the unit's local copy.
Clock gates take ``scan_en`` as their test enable.

A scan unit is one query of one block. Its 5-bit tag is
``{block[0], query[3:0]}``, which tells apart the two scan units that can be
in flight at once, also when a batch has one query.

Chain and receive buffer
------------------------

.. code-block:: systemverilog

   module pqs_chain (
     input  logic         clk,
     input  logic         reset,
     input  logic         chain_in_valid,
     input  logic [255:0] chain_in_data,
     output logic         chain_in_credit,
     output logic         chain_out_valid,
     output logic [255:0] chain_out_data,
     input  logic         chain_out_credit,
     output logic         beat_valid,      // stage 3, to the receive buffer
     output logic [255:0] beat_data,
     input  logic         slot_freed       // one receive slot freed this cycle
   );

   module pqs_chain_rx (
     input  logic          clk,
     input  logic          reset,
     input  logic [3:0]    inst_id,
     input  logic          beat_valid,
     input  logic [255:0]  beat_data,
     output logic          slot_freed,
     output logic          query_valid,     // query register full
     output logic [3:0]    query_index,
     output logic [3:0]    query_shift,
     output logic          query_last,
     output logic [1023:0] query_dims,      // dimension d in bits 8d+7:8d
     input  logic          query_take,      // builder copied the query register
     output logic          codebook_write_valid,
     output logic [7:0]    codebook_write_row,
     output logic [63:0]   codebook_write_data,
     output logic          codebook_write_done  // with the packet's last row
   );

``pqs_chain_rx`` decodes three bits of each beat as the beat is written into
its receive-buffer slot, so that no compare sits on the path that pops the
head: a query kind (bits 3:0 equal 1), a codebook kind (bits 3:0 equal 2)
and a match bit. The match bit is set when bits 7:4 equal ``inst_id`` or
bit 8 (``all``) is set, and the decoder reads it only for a codebook header
at the head of the buffer. A codebook header whose match bit is set starts
a load, and one whose bit is clear makes the decoder skip the packet's 64
payload beats. For any other beat the bit is computed but never read, which
covers bit 8 of a query header, the lowest bit of the shift. A matching
codebook header is not taken while the query register holds a query of
index 0. It stays at the head of the buffer until the builder takes that
query, which is also the cycle in which the codebooks swap if a complete
codebook is waiting, and is taken in the next cycle. In release 1.0 the
match bit is the compare of bits 7:4 with ``inst_id`` alone.

Codebooks, builder and LUT stores
---------------------------------

``read_data`` of every SRAM-backed unit is valid exactly in the cycle after
the read and is never held.

.. code-block:: systemverilog

   module pqs_codebook (
     input  logic        clk,
     input  logic        reset,
     input  logic        scan_en,
     input  logic        write_valid,     // always to the standby bank
     input  logic [7:0]  write_row,
     input  logic [63:0] write_data,
     input  logic        write_done,      // standby bank now complete
     input  logic        read_valid,      // always from the active bank
     input  logic [7:0]  read_row,
     output logic [63:0] read_data,
     input  logic        swap             // swap if the standby bank is complete
   );

   module pqs_lut_builder (
     input  logic          clk,
     input  logic          reset,
     input  logic          scan_en,
     input  logic          query_valid,
     input  logic [3:0]    query_index,
     input  logic [3:0]    query_shift,
     input  logic          query_last,
     input  logic [1023:0] query_dims,
     output logic          query_take,
     output logic          codebook_swap,        // when starting a batch's first query
     output logic          codebook_read_valid,
     output logic [7:0]    codebook_read_row,
     input  logic [63:0]   codebook_read_data,
     output logic          lut_write_valid,
     output logic [1:0]    lut_write_store,
     output logic [5:0]    lut_write_row,        // 4q + j
     output logic [255:0]  lut_write_data,       // subspace 8k+2j in 127:0, 8k+2j+1 in 255:128
     output logic          meta_valid,           // after the query's last table row is written
     output logic [3:0]    meta_query,
     output logic [3:0]    meta_shift,
     output logic [22:0]   meta_min_sum,
     output logic          meta_last,            // the batch's tables are all built
     input  logic          build_allowed         // a batch's first query may start
   );

A table row holds 16 entries of 8 bits for each of its two subspaces, the
entry of centroid ``c`` in bits ``8c+7:8c`` of the subspace's 128 bits.

.. code-block:: systemverilog

   module pqs_lut_store (
     input  logic          clk,
     input  logic          reset,
     input  logic          scan_en,
     input  logic          write_valid,
     input  logic [1:0]    write_store,
     input  logic [5:0]    write_row,
     input  logic [255:0]  write_data,
     input  logic          read_valid,     // all four stores at once
     input  logic [5:0]    read_row,
     output logic [1023:0] read_data       // store k in bits 256k+255:256k
   );

Survivor FIFO and top-k
-----------------------

Each lane holds a ``pqs_survivor``, which makes the pruning compare, keeps
the lane's local bound and holds the survivors. The survivor registers
``threshold_*`` and ``bound_*`` once and compares both the arriving row and
its own head with those copies. A head that fails is dropped by the survivor
itself, at no cost and without the arbiter, and the next entry takes its
place at the same edge. The arbiter in ``pqs_topk`` therefore only picks
among the heads that it sees and inserts one a cycle. A threshold or bound
applies only to rows and heads whose tag equals its own. Any other row sees
no bound.

``head_pop`` is registered in ``pqs_topk`` and refers to the head that the
survivor showed in the cycle before. If the survivor loaded a new head at the
last edge, because it dropped the old one, it ignores the pop, so the new
head stays. The arbiter skips a lane while its ``head_pop`` is high, since
that lane still shows the popped head.

The lane bound counts every candidate row, whether or not it passes the
compare, and no other row. It restarts at row 0 of every unit and at any row
whose tag differs from the last one, so that two units of different batches
that carry the same tag never share a bound.

.. code-block:: systemverilog

   module pqs_survivor #(
     parameter int LANES = 8,
     parameter int DEPTH = 32
   ) (
     input  logic             clk,
     input  logic             reset,
     input  logic             row_valid,        // a row at the compare stage
     input  logic             row_candidate,    // the code is real
     input  logic [4:0]       row_unit,
     input  logic [6:0]       row_index,
     input  logic [12:0]      row_sum,
     input  logic [1:0]       threshold_valid,
     input  logic [1:0][4:0]  threshold_unit,
     input  logic [1:0][12:0] threshold_sum,    // drop when sum is above it
     input  logic             bound_valid,
     input  logic [4:0]       bound_unit,
     input  logic [12:0]      bound_sum,
     output logic             lane_bound_valid, // the lane has ceil(16/LANES) sums
     output logic [4:0]       lane_bound_unit,
     output logic [12:0]      lane_bound_sum,   // largest of them
     output logic             head_valid,
     output logic [4:0]       head_unit,
     output logic [6:0]       head_row,
     output logic [12:0]      head_sum,
     input  logic             head_pop,
     output logic [6:0]       free_entries      // DEPTH less the entries behind the head
   );

   module pqs_topk #(
     parameter int LANES = 8
   ) (
     input  logic                   clk,
     input  logic                   reset,
     input  logic                   scan_en,
     input  logic                   meta_valid,
     input  logic [3:0]             meta_query,
     input  logic [3:0]             meta_shift,
     input  logic [22:0]            meta_min_sum,
     input  logic                   unit_valid,       // handshake with unit_ready
     output logic                   unit_ready,
     input  logic [4:0]             unit_tag,
     input  logic                   unit_first_block, // the list starts empty
     input  logic [23:0]            unit_code_base,   // code ID of row 0, lane 0
     input  logic                   unit_end_valid,   // last row passed every compare
     input  logic [4:0]             unit_end_tag,
     input  logic                   batch_end,        // after the batch's last unit end
     input  logic [4:0]             batch_queries,
     output logic                   readout_done,     // the batch's last result left
     input  logic [LANES-1:0]       head_valid,
     input  logic [LANES-1:0][4:0]  head_unit,
     input  logic [LANES-1:0][6:0]  head_row,
     input  logic [LANES-1:0][12:0] head_sum,
     output logic [LANES-1:0]       head_pop,
     input  logic [LANES-1:0]       lane_bound_valid,
     input  logic [LANES-1:0][4:0]  lane_bound_unit,
     input  logic [LANES-1:0][12:0] lane_bound_sum,
     output logic                   bound_valid,
     output logic [4:0]             bound_unit,
     output logic [12:0]            bound_sum,
     output logic [1:0]             threshold_valid,
     output logic [1:0][4:0]        threshold_unit,
     output logic [1:0][12:0]       threshold_sum,
     output logic                   result_valid,
     input  logic                   result_ready,
     output logic [63:0]            result_data,
     output logic                   result_last
   );

The code ID of a candidate is ``unit_code_base + row x LANES + lane``. The
controller announces a scan unit before its first row read, and may issue
its rows from the cycle after the handshake. Until the unit's list is
loaded its threshold is not valid, so its rows see no bound.

The list registers hold each entry's distance less the query's summed
minimum ``M``, so entry 15 shifted right by the query's shift is the list
threshold in the sum's scale with no subtraction. A threshold of 2^13 or
more is sent as 0x1FFF, which no sum exceeds. The top-k store holds the
whole distance: ``M`` is added back as a list is written and taken off
again as it is loaded. An empty slot (distance 0xFFFFFFFF, code ID
0xFFFFFF) therefore loads as an entry of excess 0xFFFFFFFF less ``M``,
which ranks after every real candidate and is written back as an empty
slot.

Lookup path and control
-----------------------

``pqs_ctrl`` issues one row read a cycle to every lane at once. Each lane
reads its code buffer, and the four quarters of ``pqs_lut_bank`` select
and add the entries of that code. The lane adds the four partial sums and
hands the row to its survivor FIFO. The pipeline never stalls: once a read
is issued, its row reaches the compare a fixed number of cycles later. The
table below counts edges from the edge ``X`` at which the controller
registers the read.

====  ==========================================================================
Edge  Register loaded
====  ==========================================================================
X     read command in ``pqs_ctrl`` (``read_valid``, ``read_address``)
X+1   lane command beside the buffer, and the committed row's descriptor
X+2   the SRAM takes the address, and ``lookup_valid`` leaves the controller
X+3   read capture beside the buffer (``code``), lookup valid in the quarter
X+4   code register in the quarter, and the active bank on a unit's first row
X+5   selected entries in the slices
X+6   two sums of four entries
X+7   quarter partial sum
X+8   partial sums beside the lane, and the row descriptor leaves the controller
X+9   lane sum and row descriptor beside the survivor FIFO
X+10  the FIFO takes the row, and ``unit_end_valid`` for a unit's last row
X+11  the row shows in the controller's copy of ``free_entries``
====  ==========================================================================

A row write takes the lane buffers in place of a read. ``pqs_code_in``
registers ``write_valid`` at the same edge as a read command, and the lane
gives the write the buffer. The controller sees both and issues the killed
read again in the next cycle, so a block of a 16-query batch takes 2,048
reads and 128 writes in 2,176 cycles. A row is in its lanes' slot registers
at the edge after ``write_valid``, and the buffer writes it one edge later.

The controller keeps the rows read and not yet counted in the FIFOs' free
entries, including a read issued in the current cycle. It issues no read
while any lane's ``free_entries`` is at or below that count, so every row
in flight has a FIFO entry.

The load bank is written from the LUT stores in 4 cycles, group ``j`` (row
``4q + j`` of every store) at the second edge after ``table_load_valid``.
The controller starts the load of the next unit's table only after the
current unit's first row has committed, so the active bank has copied the
load bank before any load-bank flop changes. The next unit may issue its
first row in the cycle after its table load ends.

Lookup bank and slices
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: systemverilog

   module pqs_lut_bank #(
     parameter int LANES = 8
   ) (
     input  logic                        clk,
     input  logic                        reset,
     input  logic                        scan_en,
     input  logic                        load_valid,    // a LUT store read this cycle
     input  logic [1:0]                  load_group,    // j of row 4q + j
     input  logic [1023:0]               load_data,     // the stores' read_data
     input  logic                        lookup_valid,  // a row's code reaches the capture next cycle
     input  logic                        lookup_first,  // the row is its unit's first
     input  logic [LANES-1:0][127:0]     code,          // the lanes' read capture registers
     output logic [LANES-1:0][3:0][10:0] partial_sum    // quarter k: subspaces 8k to 8k+7
   );

   module pqs_lut_quarter #(
     parameter int LANES = 8
   ) (
     input  logic                   clk,
     input  logic                   reset,
     input  logic                   scan_en,
     input  logic                   load_valid,
     input  logic [1:0]             load_group,
     input  logic [255:0]           load_data,      // LUT store k
     input  logic                   lookup_valid,
     input  logic                   lookup_first,
     input  logic [LANES-1:0][31:0] code,           // code bits 32k+31:32k of each lane
     output logic [LANES-1:0][10:0] partial_sum
   );

   module pqs_lut_slice #(
     parameter int LANES = 8
   ) (
     input  logic                  load_clk,        // gated, load group of the slice
     input  logic                  active_clk,      // gated, the copy at a unit's first row
     input  logic                  select_clk,      // gated, the quarter's lookup pipeline
     input  logic [15:0][7:0]      load_data,       // entry c in 8c+7:8c
     input  logic [LANES-1:0][3:0] code,
     output logic [LANES-1:0][7:0] entry
   );

Slice ``i`` of quarter ``k`` holds subspace ``8k + i``, loaded by group
``i / 2`` from bits ``128 (i mod 2) + 127`` to ``128 (i mod 2)`` of store
``k``. The clock gates of the quarters are listed under Clock gates.

Lanes
~~~~~

.. code-block:: systemverilog

   module pqs_lane #(
     parameter int LANES = 8,
     parameter int DEPTH = 32
   ) (
     input  logic             clk,
     input  logic             reset,
     input  logic             scan_en,
     input  logic             read_valid,       // from pqs_ctrl
     input  logic [7:0]       read_address,     // {half, row}
     input  logic             write_valid,      // from pqs_code_in, wins over a read
     input  logic [7:0]       write_address,
     input  logic             slot_load,        // load the row slot at the next edge
     input  logic [127:0]     slot_data,
     output logic [127:0]     code,             // read capture register
     input  logic [3:0][10:0] partial_sum,
     input  logic             row_valid,        // row descriptor, one edge before the compare
     input  logic             row_candidate,
     input  logic [4:0]       row_unit,
     input  logic [6:0]       row_index,
     // threshold_*, bound_*, lane_bound_*, head_*, head_pop and
     // free_entries as on pqs_survivor, passed through
   );

The lane passes its ``reset`` input to its ``pqs_survivor``, which registers
it like every unit. The read capture, partial-sum and lane-sum registers
run on the free clock.

Code port
~~~~~~~~~

.. code-block:: systemverilog

   module pqs_code_in #(
     parameter int LANES = 8
   ) (
     input  logic                    clk,
     input  logic                    reset,
     input  logic                    scan_en,
     input  logic                    code_valid,
     output logic                    code_ready,
     input  logic [255:0]            code_data,
     input  logic [1:0]              code_keep,
     input  logic                    code_last,
     output logic [LANES-1:0]        slot_load,
     output logic [LANES-1:0][127:0] slot_data,
     output logic                    write_valid,     // a complete row, to every lane
     output logic [7:0]              write_address,   // {half, row}
     output logic [1:0]              half_full,       // the half holds a complete block
     output logic [1:0]              half_last,       // the block is its batch's last
     output logic [1:0][6:0]         half_last_row,   // row of the block's last code
     output logic [1:0][3:0]         half_last_lane,  // lane of the block's last code
     input  logic                    release_valid,   // the scan of a half ended
     input  logic                    release_half
   );

Halves are filled and scanned in turn, starting with half 0 after reset.
A half is full from the edge of its last row's ``write_valid`` until the
edge after ``release_valid``. ``code_ready`` is high whenever the half being
filled is not full, except in the cycle after a last beat whose upper code
opens a new row. That happens only with an odd ``LANES``: the beat's lower
code ends a row and its upper code goes to the next row, so the upper code
is held for one cycle and its row written one cycle after the other.
For a block that is not its batch's last, ``half_last_row`` is 127 and
``half_last_lane`` is ``LANES - 1``.

Controller
~~~~~~~~~~

.. code-block:: systemverilog

   module pqs_ctrl #(
     parameter int LANES = 8
   ) (
     input  logic                  clk,
     input  logic                  reset,
     input  logic                  meta_valid,       // from pqs_lut_builder
     input  logic [3:0]            meta_query,
     input  logic                  meta_last,
     input  logic                  build_start,      // the builder's codebook_swap
     output logic                  build_allowed,
     output logic                  table_load_valid, // LUT store read and bank load
     output logic [5:0]            table_load_row,   // 4q + j
     output logic                  lookup_valid,
     output logic                  lookup_first,
     output logic                  read_valid,
     output logic [7:0]            read_address,
     input  logic                  write_valid,      // from pqs_code_in
     output logic                  row_valid,
     output logic [LANES-1:0]      row_candidate,
     output logic [4:0]            row_unit,
     output logic [6:0]            row_index,
     input  logic [LANES-1:0][6:0] free_entries,
     input  logic [1:0]            half_full,
     input  logic [1:0]            half_last,
     input  logic [1:0][6:0]       half_last_row,
     input  logic [1:0][3:0]       half_last_lane,
     output logic                  release_valid,
     output logic                  release_half,
     // unit_*, batch_end, batch_queries and readout_done as on pqs_topk
   );

``build_allowed`` is high from reset until the builder starts a batch, and
again once the batch's last unit has its table in the load bank and has been
accepted by ``pqs_topk``. The second condition keeps the next batch's
``meta_valid`` from overwriting a query's shift and minimum before the top-k
unit has taken them. ``unit_valid`` is combinational from registers. A
batch's first unit is not announced before ``readout_done`` of the batch
before it, and ``batch_queries`` changes only when that unit is accepted.
``unit_end_valid`` rises at the edge at which the survivor FIFOs take the
unit's last row, and ``batch_end`` one edge after the ``unit_end_valid`` of
the batch's last unit.

Clock gates
-----------

Every gate is a ``pqs_clock_gate``. At 4 lanes the block has 40 gates. The
carry register of ``pqs_code_in`` and its gate exist only with an odd
``LANES``.

=====================================  ===============================  ================================
Gate                                   Enabled when                     Clocks
=====================================  ===============================  ================================
``pqs_lut_quarter.u_gate`` (4 each)    ``load_valid_q`` for group       load bank of the group's two
                                       ``j``                            slices
``pqs_lut_quarter.u_active_gate``      ``capture_first``, at a          active bank of the 8 slices
                                       unit's first row
``pqs_lut_quarter.u_pipe_gate``        any stage of the quarter's       code register, selects,
                                       pipeline holds a row             carry-save words, partial sums
``pqs_lane.u_buffer_gate``             ``buffer_enable``, a read or     the lane's code buffer SRAM
                                       write registered at the macro
``pqs_lane.u_slot_gate``               ``slot_load``                    the lane's 128-bit row slot
``pqs_code_in.u_carry_gate``           ``carry_capture``                the carried upper code
``pqs_topk.u_store_gate``              ``store_enable_q``               the top-k store SRAM
``pqs_codebook.u_gate`` (2)            a write or read of the bank      one codebook SRAM
``pqs_lut_store.u_gate`` (4)           a write of the store, or a       one LUT store SRAM
                                       read of all four
``pqs_lut_builder.u_datapath_gate``    a query is taken, or a table     the builder's registers without
                                       is in the build pipeline         reset
=====================================  ===============================  ================================

Compact derivative
------------------

The compact derivative (``pqs-compact``) differs from the units above only in
its LUT store, its load of the load bank and the controller's load schedule.
The specification's section Compact derivative: one LUT store gives the
schedule.

Builder and LUT store
~~~~~~~~~~~~~~~~~~~~~

In the compact derivative the builder's write port addresses the one store.

.. code-block:: systemverilog

   module pqs_lut_builder (
     // ports up to codebook_read_data as in the base design
     output logic          lut_write_next,       // lut_write_valid rises at the next edge
     output logic          lut_write_valid,
     output logic [7:0]    lut_write_row,        // 16q + 4k + j
     output logic [255:0]  lut_write_data,       // subspace 8k+2j in 127:0, 8k+2j+1 in 255:128
     // meta_* and build_allowed as in the base design
   );

   module pqs_lut_store (
     input  logic         clk,
     input  logic         reset,
     input  logic         scan_en,
     input  logic         write_valid,
     input  logic [7:0]   write_row,
     input  logic [255:0] write_data,
     input  logic         read_valid,     // never with write_valid
     input  logic [7:0]   read_row,
     output logic [255:0] read_data       // register beside the store
   );

Unlike the other SRAM-backed units, ``pqs_lut_store`` registers its read
data. ``read_data`` is valid from the second edge after ``read_valid`` and
holds until the next read's data replaces it.

Table load
~~~~~~~~~~

A table load reads one store row a cycle. The table counts edges from the
edge ``L`` at which the controller registers a read.

====  ==========================================================================
Edge  Register loaded
====  ==========================================================================
L     ``table_load_valid`` and ``table_load_row`` in ``pqs_ctrl``
L+1   the store takes the address, and the bank's copy of the load controls
L+2   the read register beside the store, and the quarter's ``load_valid_q``
L+3   load bank of group ``j`` in quarter ``k`` (row ``16q + 4k + j``)
====  ==========================================================================

The controller starts the load of the next unit's table only after the
current unit's first row has committed, so the active bank has copied the
load bank before any load-bank flop changes. The next unit may issue its
first row in the cycle after its load's last read. ``table_load_valid`` is
low in a cycle in which ``table_write_next`` was high one cycle before, and
the load resumes with the same row in the next cycle.

.. code-block:: systemverilog

   module pqs_lut_bank #(
     parameter int LANES = 8
   ) (
     input  logic                        clk,
     input  logic                        reset,
     input  logic                        scan_en,
     input  logic                        load_valid,    // a LUT store read this cycle
     input  logic [3:0]                  load_row,      // 4k + j of row 16q + 4k + j
     input  logic [255:0]                load_data,     // the store's read register
     // lookup_valid, lookup_first, code and partial_sum as in the base design
   );

``pqs_lut_quarter`` is unchanged. The bank delays ``load_valid`` and
``load_row`` by one register, then drives quarter ``k``'s ``load_valid`` only
for rows ``4k`` to ``4k + 3`` and its ``load_group`` from ``j``. Every quarter
receives the same 256 bits. Slice ``i`` of quarter ``k`` holds subspace
``8k + i``, loaded by group ``i / 2`` from bits ``128 (i mod 2) + 127`` to
``128 (i mod 2)`` of the row.

Controller
~~~~~~~~~~

.. code-block:: systemverilog

   module pqs_ctrl #(
     parameter int LANES = 8
   ) (
     // ports up to build_allowed as in the base design
     input  logic                  table_write_next, // the builder's lut_write_next
     output logic                  table_load_valid, // LUT store read
     output logic [7:0]            table_load_row,   // 16q + 4k + j
     // the other ports as in the base design
   );

Table 0 of the batch being built loads during the build once the builder's
metadata for query 0 has arrived, no unit waits in the load bank and the
current unit, if any, has taken its table. A unit defined later for that
batch's first block then finds its table loaded.

Clock gates
~~~~~~~~~~~

=====================================  ===============================  ================================
Gate                                   Enabled when                     Clocks
=====================================  ===============================  ================================
``pqs_lut_store.u_gate``               a write or read of the store     the LUT store SRAM
``pqs_lut_store.u_data_gate``          ``read_q``, the cycle after a    the 256-bit read register
                                       read
=====================================  ===============================  ================================

These two replace the four ``pqs_lut_store.u_gate`` of the base design, so the
derivative has 38 gates at 4 lanes.

Checks
------

The units carry concurrent assertions, which synthesis drops. Each unit
enables its assertions only after its local reset has been high for 4
cycles in a row and then fallen, from the first cycle out of reset on. From
a random two-state start the reset pipeline alone can show up to 3 cycles of
local reset, so a shorter run does not prove a reset. The registers that
count it are read only by the assertions and start at zero in simulation.
