Design review
=============

The plan of Motherwort-PQS was reviewed before any design work by working
concrete cases through it. Every row below is a fault that was shown with a
failing case, together with its severity, the fix made to the plan and the
test or run that covers it. Rows R1 to R10 come from the design review and
rows S1 to S4 from a second review of the fixed plan, rows E1 to E4
from the review of the release 1.1 plan (Release 1.1), and rows G1 to G5
from the review of the release 1.2 plan (Release 1.2). A row stays open
until its test or run exists and has passed.

Test names are runs of the testbench (``+test=NAME``). ``pqs_column_tb`` is
the column testbench of 16 instances with straps 0 to 15. A row marked
passed names the run in which its test was seen to pass. The runs of the
testbench (ten, and eleven since ``test=reset_random``) first passed in
``signoff run signoff/pqs.toml --only design,bench`` on the RTL and
testbench of commit d47ff09 and again of commit 28519f7, at ``LANES = 4``.
With the checks and faults named below, every run of the testbench and every
fault passed in the release run R10 (``make release`` from a clean checkout
of commit ae0354e, Layout runs table), and ``make column-bench`` passed at
commit d7c7eec, whose RTL and testbench commit ae0354e keeps. A fault named
in a row is a ``[[fault]]`` entry of ``signoff/pqs.toml``: a patch in
``tests/cases`` that plants the failing case in a copy of the design, where
the named run must fail (``signoff run signoff/pqs.toml --only faults``).
The cases below were found with the plan's 8 lanes. They are restated for 4
lanes where the figures differ.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 20 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The first block of a batch starts with empty lists, so every
       candidate passes until a list holds 16 entries while one insert a
       cycle drains them. With one shared buffer of 24 to 48 entries the
       lanes stall and the block takes about 2,900 to 3,100 cycles, over
       the limit of 2,200. Leaving the first block out of the figure would
       relax the specification's limit.
     - high
     - The figure covers every block. Each lane has its own survivor FIFO
       (32 entries) and a local bound, and failing FIFO heads are dropped
       at no cost.
     - ``test=workload`` (``FIGURE block_cycles``, every block printed,
       and the run fails if any block takes more than 2,200 cycles); fault
       ``first_block_fifo`` (``fault_short_first_fifo.patch``, survivor
       FIFOs of 16 entries, must fail ``test=workload``); Survivor FIFO
       sizing run record
     - passed: ``test=workload`` gave ``FIGURE block_cycles 2179``, the
       first block of its first batch; the sizing run at 4 lanes gave
       2,176 cycles for every block at DEPTH 32 in the cycle model. With
       the fault's patch on a copy, ``test=workload`` failed in the
       simulator: the first blocks of its batches took 2,364, 2,221 and
       2,223 cycles and every later block 2,176
   * - R2
     - At a query boundary the rows of query q+1 were compared with the
       threshold of query q. With entry 15 of q at 1,000,000 and the list
       of q+1 empty, q+1 loses codes that belong in its result while the
       survivors of q drain.
     - high
     - Every row and FIFO entry carries its scan unit tag and meets only
       its own unit's threshold and bound. The arbiter picks the list by
       tag, and a list is written back only after its last entry has left
       every FIFO.
     - ``test=prune`` (small threshold on q, empty or large list on q+1,
       results against the reference model); fault ``other_threshold``
       (``fault_other_threshold.patch``, each row compared with the other
       list slot's threshold, must fail ``test=prune``)
     - passed: ``test=prune`` passed. With the fault's patch on a copy,
       ``test=prune`` failed in the simulator, with query 1 of its first
       batch missing codes from rank 2 on, and so did every other run of
       the testbench. A copy that compares each row with both slots'
       thresholds, whatever their unit, also failed ``test=prune``
   * - R3
     - A short last block scanned rows that were never written. At 4
       lanes, 1,500 codes are two full blocks and 476 codes, which fill
       rows 0 to 118 of the last block exactly. Rows 119 to 127 then hold
       old or undefined codes, which can enter the results as code IDs
       1,500 to 1,535. A count that is not a multiple of 4 also leaves a
       short row (777 codes end at row 66, lane 0), and an odd count
       leaves the upper code of the last beat undefined.
     - high
     - ``code_keep`` marks the valid codes of the last beat.
       ``pqs_code_in`` records the last row and lane, and no code past
       them becomes a candidate.
     - ``test=short_block`` (1,500, 777 and 7 codes, after batches that
       filled the same rows with smaller distances; the 1,500-code batch
       puts near codes in rows 119 to 127 of its own block 0, and the
       777-code batch in the lanes that its short row keeps from row 65);
       fault ``short_block_end`` (``fault_short_block_end.patch``, every
       code a candidate, must fail ``test=short_block``)
     - passed (``test=short_block``). With the fault's patch on a copy,
       ``test=short_block`` failed in the simulator on the 1,500-code
       batch (code ID 1,505 in the list of query 0). A copy that keeps the
       last row but ignores its last lane failed on the 777-code batch
   * - R4
     - The kit's simulation models of the 256x128 and 256x64 SRAMs OR a
       write into the old word, so a rewritten buffer half, a reloaded
       codebook and the top-k store hold wrong data in simulation from
       the second write on. The Verilog of the 64x256 store is an empty
       module.
     - medium
     - The project's own behavioural model of each macro, in which a write
       replaces the word, is used in every simulation.
     - ``test=sram_rewrite`` (a row rewritten with a different value and
       read back, on each model); ``test=workload`` over more than two
       blocks
     - passed (``test=sram_rewrite``, ``test=workload`` with 4-block
       batches)
   * - R5
     - Stalling the lanes through their pipeline clock gates lost read
       data. A read issued in the cycle the stall asserts returns into a
       gated register, the SRAM output changes at its next access, and on
       release the lane captures X or another code.
     - medium
     - A stall stops only the issue of row reads. Rows already read
       complete into room kept in the FIFOs, and the read capture register
       is never gated for a stall.
     - ``test=stall`` (stall in the cycle of a read, stall over a row
       write, code back-pressure)
     - passed (``test=stall``)
   * - R6
     - The chain port budgets do not compose across an abutment. Each
       instance may spend 677.9 - 305 - 20 = 352.9 ps on its output path
       and as much on its input path, 705.8 ps together, against 657.9 ps
       for the flat path between two instances. With the stage registers
       away from pins spread over about 130 um, a pair misses by about
       50 ps.
     - medium
     - Stage 1 and stage 3 sit along their pins, and an instance's chain
       input and output paths together fit in one period less the
       uncertainty.
     - Flat timing of two abutted instances at SS (setup) and FF (hold)
       from the extracted layout, by the project's own script
     - passed: ``make flat-timing`` on the whole sign-off run of layout
       run R8 gave +159.6 ps of setup at SS and +98.4 ps of hold at FF on
       the chain data, valid and credit paths between the two instances,
       and a chain latency of 3 cycles in both
   * - R7
     - The 8-beat receive buffer held a query's 5 beats for its 256-cycle
       build, so the next query could deliver only 3 beats and waited a
       credit round trip for the other 2. A 16-query build took about
       5,100 cycles instead of 4,096.
     - medium
     - A query's dimension beats move into the query register as they are
       decoded. The specification states the credit round trip, the beat
       rate of the column and the codebook reload time.
     - ``pqs_column_tb +seed=1`` (credit round trip and beat rate
       printed; the queries of a 16-query batch leave the head once every
       instance has ended the batch before, so each build starts when its
       first query arrives, and the run fails if the batch's first block
       ends more than 4,096 + 2,200 cycles after that, the specification's
       build and block limit)
     - passed: ``pqs_column_tb +seed=1``, built and run by the simulator and
       by Verilator outside sign-off, ended the first block 6,174 cycles
       after the first query arrived in every instance, against 6,296. As
       the block takes at least 2,048 reads, the build took at most 4,126
       cycles, pipeline latencies included. With the build figure cut to
       3,896 cycles the run failed in all 16 instances. The credit round
       trip (81 cycles) and the 16 codebooks (10,628 cycles) are printed,
       not checked
   * - R8
     - The LUT stores cannot be turned so that their pins face south. The
       pins are on M4, which runs horizontally, and at R90 each pin would
       need a V4 cut on a 0.048 um pitch against 0.058 um of cut width and
       spacing. At R0 the stores are 46.8 um tall, which squeezes the array
       band.
     - high
     - Every SRAM is placed at R0 or MY, in mirrored pairs facing a shared
       channel. The array band spans the full width and may use the store
       channels for load-bank flops.
     - First placement (macro orientation checked by the floorplan check
       in CI; density and overflow of the array band recorded)
     - passed: every SRAM at R0 or MY in the floorplan check of run R6,
       and the array band's density and overflow in the Congestion at 4
       lanes run record
   * - R9
     - The cell area was underestimated. The plan's own registers count
       to about 24,800 scan flops, about 9,040 um2 at 0.3645 um2, which
       left 0.049 um2 for each of about 60,000 other cells, less than the
       smallest NAND2.
     - medium
     - The floorplan uses about 14,500 um2 of cells and is recomputed from
       the first synthesis. That synthesis gave 119,772 cells at 8 lanes,
       over the 110,000 that the sign-off machine fits in one level, so the
       lane count was set to 4 (82,979 cells, nearest the planned 85,000).
     - First synthesis (cell count and area, outline derived again in the
       specification's Floorplan section)
     - closed: First synthesis run record; from run R4 the layout flow
       sizes the outline from the synthesized cells grown by the 27% that
       layout added in run R3, and the final layouts fill 61.6% of the L
       core
   * - R10
     - The SRAM power was underbudgeted. The kit's Liberty charges
       1.345 pJ on each clock edge, about 4 mW for each free-running SRAM
       and about 60 mW for all 15 at 8 lanes (about 44 mW for the 11 at 4
       lanes), sign-off adds the specification's 2.0 and 1.2 mW figures,
       and no SRAM clock was gated. The typical-only SRAMs are also
       derated by 10%, so a read takes about 240 ps at SS.
     - medium
     - Clock gates on the codebooks, LUT stores and top-k store, a grid
       sized for the Liberty power and the specification's figures, and a
       read capture register beside each macro.
     - Sign-off run (power and IR on the workload's activity);
       ``test=basic`` and ``test=workload`` for SRAMs that read and write
       after their clock was stopped
     - passed: ``test=basic`` and ``test=workload`` passed, and the whole
       sign-off runs of layout runs R6 and R8 passed power and IR drop on the
       workload's activity with the specification's SRAM figures (1.05%
       static drop in run R8)
   * - S1
     - After reset the plan let the head hold 8 credits again, while each
       instance's freed-slot counter also starts at 8. Once the column
       returned its own credits the head held 16 for 8 slots, and it could
       send a beat into an instance still in reset. When resets reach the
       column at different cycles, an instance that leaves reset 3 or more
       cycles after the instance south of it drops the credits that the
       southern one sends as soon as it leaves reset.
     - high
     - The chain source holds no credits after reset. Each instance's
       freed-slot counter starts at 8 and its count from below at 0, so
       credits reach the head only once the whole column is out of reset.
       Each instance holds its credits for 15 cycles after it leaves
       reset, so a neighbour to the north whose ``rst_n`` rises up to 16
       cycles later takes every credit (run B1), against the 12 that the
       reset window allows.
     - ``pqs_column_tb`` (reset with beats and credits in flight, no
       overflow, the first credit at the head no earlier than 35 cycles
       after ``rst_n`` rises, 3 for the reset pipeline and 2 through each
       of the 16 instances); ``test=reset``; fault ``credits_after_reset``
       (``fault_credits_after_reset.patch``, each instance's count of
       credits from below starting at 8, must fail ``test=reset``, and
       ``test=stall`` in release 1.4); ``pqs_column_tb +test=reset_skew`` (resets that arrive at different
       cycles within the window, the last instance's first, then all 8
       credits at the head and traffic)
     - passed in release 1.4 (release run R24). Resets released
       together passed before the hold: ``pqs_column_tb +test=reset_mid``
       resets the column for 16 cycles with chain beats, code beats and
       results in flight and junk beats and credits driven during reset.
       Every port stayed quiet for the reset, each link returned exactly 8
       credits plus one a beat, the head never held more than 8, and every
       instance's results matched the model. With the fault's patch on a
       copy, ``test=reset`` failed in the simulator (``1 credits returned
       upstream but only 0 came from below``, 25 cycles after power-up).
       Resets released at different cycles failed before the hold: with
       the last instance released 10 cycles before the others the head got
       no credit back (run B1, and ``make hold-column-bench-case``, run
       B2). With the hold, ``+test=reset_skew`` at skews of 10 and 12
       passed on the copies of all three variants (``make
       hold-column-bench``, run B2). The bench's ``test=reset`` and
       ``test=reset_random`` take the hold's 15 cycles
       (``+credit_hold=15``) and passed on all three variants, on the RTL
       and on both netlists, in release run R24, where the fault failed
       ``test=stall``
   * - S2
     - The network stop's code source and result sink were outside the
       column's reset. A code source that went on in mid-batch after a
       reset would deliver codes that the instance numbers from 0 as a new
       batch, under wrong code IDs.
     - medium
     - The code source and result sink are reset with the column, and the
       code source restarts with a batch's first beat.
     - ``test=reset`` (reset in mid-traffic, a transfer in the first cycle
       after reset, reset at the minimum length, code source restart)
     - passed (``test=reset``)
   * - S3
     - A codebook packet for this instance that arrived after a batch's
       first query packet, while that query waited for the builder,
       completed into the standby bank and was swapped in when the builder
       started. The batch then used a codebook that arrived after its
       first query packet.
     - medium
     - The codebooks swap when the builder starts a batch's first query.
       A codebook packet for this instance that arrives while that query
       waits is held in the receive buffer until the builder starts that
       query.
     - ``test=codebook_order``; fault ``codebook_not_held``
       (``fault_codebook_not_held.patch``, no hold of the packet, must fail
       ``test=codebook_order``)
     - passed (``test=codebook_order``). With the fault's patch on a copy,
       ``test=codebook_order`` failed in the simulator: the results of the
       batch whose first query preceded the packet came from the new
       codebook
   * - S4
     - The plan put the chain pins in the west 60% of each edge. The south
       edge is only 65% of the full width, so the north window (up to
       137 um) reached past the south one (up to 89 um), and pins at equal
       offsets on both edges could not exist. Instances would not abut.
     - high
     - Chain pins on both edges lie within the west 39% of the full width
       (60% of the south edge). The north row is arranged so that the chain
       gap and stage 1 lie inside it.
     - First placement (pin sides and offsets checked by the floorplan
       check in CI)
     - passed (floorplan check on the placed layout of run R6: 258 chain
       pairs at equal x, all west of 85.02 um, 39% of the width)

Release 1.1
-----------

The plan of release 1.1, the broadcast codebook load made as an ECO on the
release 1.0 layout, was reviewed in the same way by one reviewer who had no
part in it and was given the plan, the requirements, the Motherwort-PQS
interface document and the sign-off command's notes. The broadcast function
itself was found sound. The match bit is read only for codebook headers, the
hold ends in the cycle in which the builder takes the query, every instance
loads packets in the order of the chain, and a reset clears a partial load.
The change adds no deadlock beyond the column's existing wait for the slowest
instance, and it leaves the 3-cycle chain latency and the block budget as they
are. Every fault found lies in the plan of the ECO.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 20 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - A draft of the plan edited ``rtl/`` for release 1.1 and rebuilt the
       release 1.0 database from a commit in the history. A shallow clone
       or an archive of the repository holds no such commit, so the base
       cannot be rebuilt there and the ECO has no database to start from.
     - high
     - ``rtl/``, the tests and the flow stay at release 1.0 in the
       checkout, and the 1.1 change is a patch in ``eco/`` that make
       applies to a copy. The base is rebuilt from the checkout itself and
       held to the DEF checksum of release run R11.
     - ``make signoff`` from a clean checkout, which runs the base
       checksum check (``base-check``) and then the ECO and its sign-off
     - passed, release run R13 (base DEF equal to R11's, then
       ``SIGNOFF PASS``)
   * - E2
     - The plan started the ECO from the final database, which is filled.
       Every added cell would need filler removed, and the frozen
       placement check counts each removed filler as a removed start
       cell. A legalization that leaves the release 1.0 cells unlocked
       also moves them.
     - high
     - The ECO starts from the database before fill (stage ``10_eco``),
       which is also the start that the frozen check compares with. The
       release 1.0 cells are locked during legalization, and fill is
       inserted again afterwards.
     - Sign-off's ``frozen`` check: placement kept, 0 cells moved and 0
       removed
     - passed, run R12 (3,309 cells added, 0 moved, 0 removed)
   * - E3
     - The hold-critical paths at FF are port paths, whose budgets count
       from a reference register. The router's timer picks a different
       register from sign-off's, about 0.9 ps apart, so hold repaired
       to +3 ps in the flow's own timing could leave about +2 ps at
       sign-off.
     - medium
     - The ECO stage times each corner with the port budgets counted from
       sign-off's reference register, as the hand-off SDCs are written,
       times gate inputs one at a time, and reads the parasitics of
       sign-off's extractor. It repairs hold to a margin of 5 ps, for
       +3 ps at sign-off.
     - Sign-off hold at FF of at least +3 ps, a goal of the ECO's sign-off
       configuration, and the ECO's own report within 1 ps of sign-off's,
       recorded in a run record
     - passed, run R12 (hold at FF +11.5 ps, the report within 0.35 ps;
       Release 1.1 ECO record)
   * - E4
     - Spare scan flops with tied inputs lie on no chain, so the scan shift
       simulation fails on them. Spare flops without scan would leave a
       register outside every chain once a later fix uses one.
     - medium
     - The spares are gates only, with no flops.
     - Scan shift simulation of the 1.1 layout through every chain; the
       spare count and mix in the Floorplan document
     - passed, run R12 (16 chains; 115 groups of six gates and a tie)

Release 1.2
-----------

The plan of release 1.2, a 1.6 GHz speed grade of release 1.1 in the same
outline with the same pins, was reviewed in the same way. The period and
port arithmetic (625.0 ps, a 30.6 ps miss on 1.1's worst path, port paths
of 300 and 365 ps, the flat pair near +134 ps), the insertion, the SRAM
read timing, the cycle-counted rules, the scaled SRAM power and the IR
estimate were found sound. Every fault found lies in how the grade is
built beside the two earlier releases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 20 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The grade reused 1.1's clock files, which all state 677.9 ps. The
       sdc check then fails against the locked 0.625 ns, the flat chain is
       timed at 677.9 ps, and the strap bound stays 158.7 ps looser than
       three periods. Editing the files in place changes 1.0's rebuild.
     - high
     - The grade has its own design description, constraints (strap bound
       1,875 ps in both modes) and synthesis and layout settings; 1.0's
       files stay as they are.
     - Sign-off's sdc and slack of ``pqs-1600`` at 625.0 ps; flat chain at
       625.0 ps; base checksum equal to R11's
     - passed, release run R15 (sdc and slack at
       625.0 ps with the release bars; flat chain +191.4 ps setup, +85.1 ps
       hold, 3 cycles; base checksum equal to R11's)
   * - G2
     - The outline leaves about 380 um2 of cell area (62.24% of a 50,008
       um2 L core against the check's 63.0%), and the plan sized cells
       before swapping Vt. A 3% growth in cell area fails the utilization
       check.
     - medium
     - Vt swaps first, then sizing; the budget covers hold buffers and
       spares; only endpoints under the hold margin are padded.
     - Utilization check on the grade's layout; cell area per step in the
       1.6 GHz grade record
     - passed, run F5 and release run R15 (61.80%,
       ``make target-check``)
   * - G3
     - Both grades' views were named ``pqs`` with port arcs only. A 1.6 GHz
       column built from 1.1's views passes the chain crossing while the
       builder's paths inside each instance miss by about 31 ps, and a chip
       with both grades holds two cells of one name.
     - medium
     - The grade's views are named ``pqs_1600``; each grade's Liberty
       states the minimum period of ``clk``; the integration guide tables
       the grades.
     - Hand-off views of the grade read back: names and the minimum period
       in each Liberty
     - passed, the views of runs R14 and R15 (``make
       view-names``: 15 views carry ``pqs_1600``, ``min_period`` 625.0 ps
       at SS, TT and FF; 9 bad copies refused)
   * - G4
     - The new locked limits make a checkout of 17665f2 or 87299a2 fail the
       lock check, so a release can no longer be rebuilt from its own
       commit.
     - medium
     - Every release is built from the latest checkout; release 1.2's
       release run rebuilds 1.0's base and 1.1's layout to their
       checksums, then signs off the grade.
     - Release run of 1.2: both checksums equal, grade ``SIGNOFF PASS``
     - passed, release run R15 at commit c9ff831 from a
       clean checkout: 1.0's final DEF equal to R11's checksum, 1.1's to
       R13's, and ``SIGNOFF PASS`` on ``pqs-1600`` with the release bars
   * - G5
     - Spares cannot be held within 15 um of a placed spare on 1.1's 20 um
       grid: a cell 14.8 um from a grid point whose group was legalized
       3.24 um away lies about 18 um from a spare.
     - low
     - Reach measured from the placed spares; a group added wherever a cell
       lies beyond 15 um; a 16 um grid.
     - The grade's spare reach from placed cells, at most 15 um
     - passed, run F5 and release run R15 (14.2 um at
       most, ``make spare-reach``)


Release 1.3
-----------

The plan of release 1.3, a compact derivative with one 256x256 LUT store
at 1.475 GHz in a smaller outline, was reviewed in the same way. The macro
sums, the SRAM figures, the outline solve, the die window against the
utilization check, the chain pin window, the row map, the 16-cycle load in
the shortest unit, the block-time figure, the store's 4.8 mW and the read
bus over the store were found sound. Rows H1 to H3 are the review's
findings. Rows R1 to R3 are the findings on release 1.2 that the release
takes up.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 20 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - Loading the next batch's table 0 during its build, as soon as it is
       complete, can overwrite the load bank while the previous batch's
       last unit still waits in it. With tied sums unit 14 of a 16-query
       block inserts all 512 candidates and lasts about 512 cycles, the
       next build starts about 150 cycles into it and table 0 is complete
       at about 420, so query 15 is scanned with the wrong table.
     - high
     - Table 0 loads between the build's row writes only when no unit
       waits in the load bank and the current unit has taken its table;
       the store's and the controller's assertions change together.
     - Planted fault ``table_zero_early`` in sign-off's faults
       (``test=backlog``); ``make compact-fault-cases`` and ``make
       compact-backlog-bench`` with the load-bank table check;
       ``FIGURE block_cycles`` at most 2,200
     - passed on the derivative's sources: sign-off's faults check caught
       ``table_zero_early`` on seed 1, its only seed for that run; the
       results show it on 6 of seeds 1 to 20, and the controller's
       ``load_bank_free`` assertion and the table check on all 20; block
       time 2,179 cycles (Load path of the compact derivative record)
   * - H2
     - The store against the north edge needs H of at least 246.17 um, and
       the 62% formula gives about 246.4 um, a margin under one row. The
       lane-row fallback cannot be built.
     - medium
     - A height floor of 246.7 um; the store always north over the gap
       between the lane pairs; no fallback.
     - The outline record, the floorplan check, utilization within 62%
       plus or minus one point, ``die_area_um2`` at most 51,300
     - passed, runs C1 and C8: 205.470 x 246.780 um (50,706 um2), the floor
       met, 62.64% (``make target-check``), ``make compact-layout-check``
       passes; the notch's rounding leaves 0.21 um over the stack, under
       one row
   * - H3
     - CI with only the routing and early checks on the derivative would
       pass an illegal macro, an unconnected supply or negative slack; with
       the whole routed group, the grade's final checksum and a fourth
       source-check run it runs well over 37 minutes.
     - medium
     - The derivative gets the whole routed group, early checks, floorplan
       check and equivalence; the grade is held in CI to its routed
       checksum only; the time is stated against the aim.
     - CI record with every step's wall time and the peak memory; the
       release run's three checksums
     - partly: ``.ci/run`` of 781cd17 passed all 27 steps on a fresh clone
       in 3,049 s (29 GB at peak), the grade's routed checksum equal (CI
       record); release run R17 held all three checksums (1.0's and 1.1's
       final DEFs, the grade's routed and final DEFs); CI's time stays
       over the aim (R2)
   * - R1
     - The grade's hold repair reads the constraints with reference pins,
       so its own timer reads output budgets up to about 23 ps optimistic
       in hold, and a repair that sees less hold than exists can stop early
       on a port path.
     - medium
     - The derivative's repair reads the constraints with the port delays
       as numbers, the form its report and sign-off read. The grade keeps
       its repair, so that its layout keeps its checksum.
     - The repair's worst hold at FF before and after, against sign-off's,
       within 1 ps (``make compact-agreement``)
     - passed for the derivative, run R16: the repair's hold within 0.18
       ps of sign-off's at every corner (FF +5.45 against +5.43 ps); ``make
       compact-agreement`` passed, every reading within 0.18 ps, once the
       report timed one corner a session (commit 7170293); the grade's
       item stays listed
   * - R2
     - CI took 34 to 37 minutes against its 30-minute aim, set by the
       grade's routed checks, and the release adds a fourth configuration.
     - medium
     - As H3, with the derivative's routed checks side by side, each in a
       run of its own.
     - CI record
     - open: 50.8 minutes in the first trial, with a record run beside it,
       against the 30-minute aim
   * - R3
     - Mutants 23 and 29 survive sign-off's mutants check; they change only
       scan time under a backlog.
     - low
     - Listed, as for the grade; the bench checks that catch them run on
       the derivative's sources by hand.
     - ``make compact-bound-checks-case``
     - passed on the derivative's sources (both mutants fail their bound
       check); both still survive sign-off's check, listed
