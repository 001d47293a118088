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
the lane's local bound and holds the survivors. The arbiter in
``pqs_topk`` pops every head that fails its scan unit's threshold and
inserts one passing head a cycle. A threshold or bound applies only to rows
whose tag equals its own; any other row sees no bound.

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
     output logic [6:0]       free_entries      // DEPTH less the entries held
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
