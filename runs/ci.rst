Continuous integration run
==========================

``.ci/run`` was run end to end on a fresh clone of commit d9142bc, with an
empty ``HOME`` and an empty build folder, on the 15-core build machine
while two other jobs of up to 4 threads each ran beside it. It passed all
11 steps in 2,898 s (48.3 minutes):

==================  ========  ==================================================
Step                Seconds   What takes the time
==================  ========  ==================================================
install             5         the packages were already installed
test                764       sign-off's mutants check (752 s), beside bench
                              and coverage
synth               12
layout-floorplan    10
layout-place        82
layout-cts          86
layout-route        110
signoff-routed      1,349     sign-off's routing check of the routed layout
                              (1,345 s); slack took 1,048 s and macros 1,005 s
                              beside it
early               442       sign-off's constraint checks (sdc, 441 s)
floorplan-check     6
equiv               29
==================  ========  ==================================================

The run aims at 30 minutes and took 18 minutes more. The full route is
cheap (under 5 minutes for every layout stage together); the time goes to
three sign-off checks: the routing check of the routed layout, the mutants
check in ``make test`` and the constraint checks of ``make early``. Each
runs as the sign-off command schedules it, so the project has no setting
that shortens it short of leaving the check out of CI.

The layout that the clone built was byte for byte the layout of run R9,
built in the working folder from the same netlist at 8 threads: the
synthesized netlist and the DEF of every stage from the floorplan to the
detailed route had equal checksums.

Later commits added the column testbench and its bad input to ``make
test`` (about 15 s).
