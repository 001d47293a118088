Release runs
============

A release run is ``make release`` on a fresh clone of main with an empty
build folder: synthesis, the layout to GDS, ``signoff run signoff/pqs.toml
--release`` (every check, the release bars, the figures compared with
``runs/signoff.csv``), then every one of the project's own sign-off scripts
with its bad input and the hand-off views. It is ``make signoff`` held to
the release bars. The record of figures is renewed afterwards by ``make
record`` on the same build, since a release cannot write it.

Run R10
-------

Commit ae0354e, ``make release`` with ``SIGNOFF_JOBS=4``, started 00:26
and ended 02:34 (128 minutes). The machine had at most 22.4 GB of memory in
use, sampled every 20 s, other jobs included. Synthesis took 13 s, the layout to GDS 8.5 minutes, the two
extractions and the final report 3 minutes, the whole sign-off about 104
minutes and the own scripts about 12.

The layout was byte for byte that of run R9, built in the working folder
from the same netlist at 8 threads, and the CI clone built the same DEF up
to the detailed route: the synthesized netlist and the DEF of every stage
had equal checksums (``11_final.def`` md5 35a391897986ef96c8d953406b34a914).
The layout repeats.

Sign-off ended in ``SIGNOFF FAIL``: 29 checks passed, ``goals`` failed, and
frozen, antenna, rebuilt and levels were not applicable.

.. code-block:: text

   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 57108 (at most 57100)
   PASS  faults       5 of 5 items passed, 264 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL pqs-final (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

The floorplan still sized the outline from the synthesized cells. Since
scan_en is held low in synthesis the netlist has about 50 cells more, and
the sizing gave one site and one row more than the outline frozen at RTL
freeze (218.052 x 261.9 um against 217.998 x 261.63 um). The outline is now
taken from ``DIE_WIDTH`` and ``DIE_HEIGHT`` in the settings, and the
floorplan prints what the sizing would have given. Every own script passed
on R10's layout.

Sign-off's figures of R10, for comparison with the next run: setup at SS
+25.8 ps (func), +305.8 ps (shift); hold +23.3, +9.6 and +2.8 ps at SS, TT
and FF; IR drop 1.02%; power 81.1 mW; coverage 100% of lines and 99.5% of
branches; mutants 90% and 85%; no DRC, LVS or router violation.
