First synthesis
===============

The first full-size synthesis of ``pqs`` ran on the RTL of commit 45c4850,
with the synthesis script of commit c3247fc (``make synth`` and
``make synth-lanes``). It maps to the slow corner (SS, 0.63 V, 100 C) in
LVT and RVT cells, against the functional constraints at 677.9 ps, with
flops that have a scan twin only, every register of the RTL kept and a flat
netlist. The estimate of the layout adds a 5% derate on top of the 5% OCV of
the constraints, so a path shown with 0 ps to spare still has that margin.
The SRAMs have a typical view only, so every figure on an SRAM path is an
estimate.

Cell count and lane count
-------------------------

At the planned ``LANES = 8`` the netlist has 119,772 cells, 41% over the
85,000 of the plan and over the 110,000 synthesized cells that the sign-off
machine fits in one level. Each other count of the accepted range was then
synthesized with a parameter override, the RTL unchanged. Area is the cell
area from the Liberty, and the SRAM column is the macros' share of it.

=====  =======  =========  ==========  =========  =========  ==========  ======
LANES  Cells    Registers  Area (um2)  SRAM       Logic      Slack (ps)  LVT
=====  =======  =========  ==========  =========  =========  ==========  ======
3      77,592   23,877     24,466      12,261     12,204     6           12.6%
4      82,979   25,481     26,879      13,637     13,242     5           13.3%
5      93,783   27,510     29,722      15,013     14,709     7           13.1%
6      101,340  29,106     32,111      16,389     15,722     1           11.7%
7      114,701  31,064     35,150      17,765     17,384     0           12.5%
8      119,772  32,624     37,538      19,141     18,397     2           13.3%
9      132,834  34,682     40,476      20,517     19,959     9           12.7%
=====  =======  =========  ==========  =========  =========  ==========  ======

``LANES = 4`` comes nearest 85,000 cells (82,979), and ``LANES = 5`` is the
only other count under the machine's 110,000. A lane costs about 9,200
cells on average between 3 and 9 lanes. The rest of the count does not
follow the lanes: the LUT banks alone hold 8,192 registers and the top-k
unit about 3,200. The plan counted about 25,000 scan flops and 14,500 um2
of cells for 8 lanes. The netlist has 32,624 registers and 18,397 um2 of
logic at 8 lanes, and 4 lanes come close to the plan's figures (25,481
registers, 13,242 um2).

No cell is SLVT: LVT and RVT met the estimate at every count, and the
remaining cells (one per SRAM) are the macros. The clock gates are 47
``ICGx2`` cells at 8 lanes and 39 at 4.

Worst paths
-----------

The estimate places every count within a few ps of the clock, because the
netlist is built just fast enough and spare time is traded for area. These
are the latest paths of each kind at 8 and at 4 lanes (arrival and required
time from the registers' clock edge, in ps):

=====  ==============================================================  =======  ========  =====
LANES  Path                                                            Arrival  Required  Slack
=====  ==============================================================  =======  ========  =====
8      ``u_bank`` quarter 3 slice 1 ``entry`` to ``half_sum[89]``      601.1    602.9     1.8
8      ``u_topk.candidate_code[2]`` to ``list_code[58]``               590.8    600.4     9.6
8      ``u_topk.u_result_out.read_pointer_q[0]`` to ``result_last``    324.1    336.6     12.5
8      ``code_last`` to ``u_code_in.code_ready``                       566.9    600.1     33.3
4      ``u_topk.list_code[696]`` to ``list_code[701]``                 595.8    600.8     5.0
4      ``code_last`` to ``u_code_in.code_ready``                       584.8    599.9     15.1
4      ``u_topk.u_result_out.read_pointer_q[0]`` to ``result_data``    317.1    336.3     19.2
=====  ==============================================================  =======  ========  =====

The lookup select and quarter partial sum (``entry`` to ``half_sum``) is a
chain of about ten full adders behind the 16-to-1 select. It is the latest
path at 8 lanes, and every quarter shows it. The top-k insert (the compare
of a candidate with all 16 entries and the shift of the list) comes next,
and it is the latest at 4 lanes. The result port is driven through the
readout's select from ``read_pointer_q``, not from a register at the pin,
so it uses 317 to 324 ps of its 418 ps. ``code_last`` reaches
``code_ready`` through the row assembly in one cycle.

A timing of the same netlist with ideal clocks and wire loads by fan-out
alone, before the buffers that layout adds, shows the top-k insert at
-261 ps (8 lanes). Its select nets from ``slot_state`` drive 37 to 41
loads unbuffered, and synthesis leaves such trees to layout. That figure
will be settled only by the first placement.

Cause and fix
-------------

The first run at 8 lanes missed the clock by 146 ps on the result port
(``read_pointer_q[0]`` to ``result_data[32]``, 233 ps against 87 ps). The
estimate took the depth of its clock tree (203 ps) off every output budget,
while the port budgets count from the mean clock arrival at the registers.
Once one path missed that far, the rest of the design was built for a
relaxed clock. The script now gives the clock a zero network latency, so
ports are timed from the registers' edge, as sign-off times them.

==========================  ==============  ==============
LANES = 8                   Before          After
==========================  ==============  ==============
Cells                       120,173         119,772
Area (um2)                  37,409          37,538
Estimated slack (ps)        -146            2
Latest path                 result port     LUT quarter sum
==========================  ==============  ==============

Rerun after the RTL changes
---------------------------

The RTL of commit cf976d1 registers the result port, forms each quarter's
partial sum from a carry-save word, clears the top-k lists by valid bits
and compares rows without a function. The same sweep then gave:

=====  =======  =========  ==========  =========  ==========  ======  ======
LANES  Cells    Registers  Area (um2)  Logic      Slack (ps)  LVT     Gates
=====  =======  =========  ==========  =========  ==========  ======  ======
3      78,257   23,997     24,512      12,251     1           10.6%   38
4      86,004   25,611     26,970      13,333     13          10.7%   39
5      95,729   27,646     29,792      14,779     8           10.4%   42
6      102,696  29,252     32,255      15,866     4           10.8%   43
7      115,146  31,216     35,209      17,444     9           12.0%   46
8      123,773  32,786     37,583      18,441     16          9.6%    47
9      129,791  34,850     40,327      19,810     1           10.3%   50
=====  =======  =========  ==========  =========  ==========  ======  ======

``LANES = 4`` is again the nearest to 85,000 cells, now 1.2% over it, and
8 lanes stay over the machine's 110,000. The result port now leaves from a
register and no longer appears among the latest paths. The LUT quarter sum
left them too. The latest paths are now all in the top-k unit and the
builder:

=====  ==================================================================  =======  ========  =====
LANES  Path                                                                Arrival  Required  Slack
=====  ==================================================================  =======  ========  =====
8      ``u_topk.slot_tag[8]`` to ``round_mask_q[5]``                       584.7    600.8     16.2
8      ``u_topk.pick_slot_q`` to ``candidate_distance[52]``                580.5    599.5     19.0
8      ``result_ready`` to ``u_result_out.result_data[50]``                556.6    597.7     41.1
4      ``u_topk.slot_min_sum[23]`` to ``scaled_q[56]`` (rescale)           587.0    599.6     12.6
4      ``u_builder.square[119]`` to ``distance[34]``                       586.5    601.1     14.6
4      ``g_lane[3].u_lane.u_survivor.head_q[3]`` to ``head_q[17]``         585.6    601.1     15.5
4      ``u_chain_rx.read_pointer[0]`` to ``buffer_count[3]``               582.5    598.1     15.6
=====  ==================================================================  =======  ========  =====

The carry-save words of each quarter (``carry_save``) are loaded by one
enable that reaches 144 register pins at 8 lanes and 199 at 9, and
synthesis leaves its buffer tree to layout.

At 4 lanes
----------

The RTL was then set to ``LANES = 4``. The fresh-clone CI run at commit
bbd63f5 synthesized it at 83,405 cells, 25,653 registers and 26,902 um2,
11.9% of the cells LVT and none SLVT, with 10 ps to spare by the estimate.
The latest paths are the top-k store command (``command_slot_q`` to
``store_data_q``, 582.7 ps against 593.2), the survivor bound
(``lane_sum`` to ``smallest_q``), the top-k insert and the chain credit
count (``u_chain_rx.read_pointer`` to ``u_chain.freed_count``). The same
netlist passed the early sign-off run (constraints, exceptions and port
budgets in both modes) and was proved equal to the RTL in 24 s.

Units
-----

Before the top landed, each unit was synthesized alone (``make
synth-unit``) against the functional clock with 200 ps at every port.
Paths that end at a unit's port are cut there, so only the inner paths
carry over.

==================  =======  =========  ==========  ==========================================
Unit (8 lanes)      Cells    Registers  Slack (ps)  Latest inner path
==================  =======  =========  ==========  ==========================================
``pqs_lut_bank``    46,957   12,289     1           select and quarter partial sum
``pqs_topk``        16,460   3,169      2           ``list_code`` to ``list_distance`` (insert)
``pqs_chain_rx``    11,141   3,177      -52         ``read_pointer`` to ``codebook_write_data``
``pqs_lut_builder`` 8,397    2,331      3           ``subspace_minimum`` to ``offset``
``pqs_lane``        4,212    1,272      3           ``lane_sum`` to ``u_survivor.smallest_q``
``pqs_chain``       1,853    782        76          ``freed_count`` update
``pqs_code_in``     1,509    313        11          ``row_pos`` to ``code_ready``
``pqs_result_out``  1,091    292        1           ``read_pointer_q`` to ``result_data``
==================  =======  =========  ==========  ==========================================

``pqs_chain_rx`` missed by 31 ps on the decode from ``read_pointer`` into
the codebook write data. In the full netlist every path meets the
estimate, that one included.

What is not checked
-------------------

- Slack is the synthesis estimate, with ideal clocks and no placement. The
  SRAM read paths rest on typical-only Liberty and are estimates.
- Hold is not timed by synthesis.
- The synthesized netlist at 8 lanes was proved equal to the RTL
  (``make equiv``, 70 s). The other lane counts were not proved.
- Synthesis warns that ``pqs_survivor`` reads ``threshold_*_q`` and
  ``bound_*_q`` inside the function ``over_bound`` rather than through its
  arguments. The netlist follows those registers at once, while an
  event-driven simulator re-evaluates the continuous assignment of
  ``push`` only when the function's arguments change, so the two can
  disagree.
