Layout runs
===========

Each row is one run of the layout flow (``make layout-place`` and on) at
full size. WNS and TNS are setup at the slow corner (SS) in the functional
mode, hold is the worst hold slack over both corners, with ideal clocks up
to placement and the built tree from the clock tree on. Overflow is the
global router's total over its derated capacity (the layer adjustments),
and DRC the router's violations left after detailed routing. The route
stage goes on only where no edge is short of real tracks, which held for
every run routed in detail: the 10 of runs R7 and R8 are tracks over the
derated capacity on ten M3 edges by the north chain pins, each with free
real tracks, and detailed routing left no violation there. Utilization is cells, taps and SRAMs
over the L-shaped core. The SRAMs have a typical view only, so every slack
on an SRAM path is an estimate. The records that decided something are
listed under the table.

=====  =====  =========  =================  ==========  ==========  =========  ========  =====  ====================
Run    Lanes  Registers  Stage reached      WNS (ps)    TNS (ps)    Hold       Overflow  DRC    Die (um), util.
=====  =====  =========  =================  ==========  ==========  =========  ========  =====  ====================
P1     8      32,624     placement          -96.1       -1,255,917  -7.8       n/m       n/m    241.0 x 289.4
P2     8      32,890     placement          -2.8        -7.3        -6.5       n/m       n/m    241.5 x 290.0
P3     8      33,052     placement          +16.3       0           -6.7       0 (1)     n/m    241.5 x 290.0, 67.3%
P4     8      33,183     placement          +22.3       0           -7.8       0 (1)     n/m    241.8 x 290.3, 67.3%
P5     4      25,919     pins (failed)      n/m         n/m         n/m        n/m       n/m    204.9 x 246.0
G1     4      25,919     global route       +8.2        0           +10.9      267       n/m    204.9 x 246.0
G2     4      25,910     global route       +13.4       0           +10.0      109       n/m    205.0 x 246.2
G3     4      25,910     global route       +19.4       0           +10.2      78        n/m    205.0 x 246.2
G4     4      25,910     global route       +12.2       0           +10.4      24        n/m    205.0 x 246.2
G5     4      25,910     global route       +15.5       0           +10.2      41        n/m    205.0 x 246.2
R1     4      25,910     detailed route     +30.5       0           +5.4       0         1,315  205.0 x 246.2
R2     4      25,910     detailed route     +34.1       0           +7.0       0         656    205.0 x 246.2
R3     4      25,910     final              +19.6       0           +12.3      0         2      205.0 x 246.2, 70.1%
R4     4      25,910     final              +20.7       0           +11.3      0         2      218.0 x 261.6, 61.6%
R5     4      25,939     final              +18.9       0           +11.7      3         9      218.0 x 261.6, 61.6%
R6     4      25,939     final              +23.1       0           +6.3       2         0      218.0 x 261.6, 61.6%
R7     4      25,939     final              +15.2       0           +6.8       10        0      218.0 x 261.6, 61.7%
R8     4      25,939     final              +13.6       0           +7.2       10        0      218.0 x 261.6, 61.7%
R9     4      25,939     final              +21.8       0           +5.8       7         0      218.1 x 261.9, 61.5%
R10    4      25,939     release (failed)   +25.8 (s)   0           +2.8 (s)   7         0      218.1 x 261.9, 61.5%
R11    4      25,939     release            +22.3 (s)   0           +1.3 (s)   15        0      218.0 x 261.6, 61.7%
R12    4      25,939     1.1 ECO, sign-off  +22.3 (s)   0           +11.5 (s)  n/m       0      218.0 x 261.6, 62.2%
R13    4      25,939     release 1.1        +22.3 (s)   0           +11.5 (s)  n/m       0      218.0 x 261.6, 62.2%
F1     4      25,939     global route       +11.4       0           +10.3      n/m       n/m    218.0 x 261.6
F2     4      25,939     final, 625 ps      +17.1 (e)   0           +5.6 (e)   n/m       0      218.0 x 261.6, 62.8%
F3     4      25,941     final, 625 ps      +13.7       0           +3.3       1         0      218.0 x 261.6
F4     4      25,941     final, 625 ps      +14.7 (e)   0           +5.2 (e)   1         0      218.0 x 261.6, 62.0%
F5     4      25,941     final, 625 ps      +25.8 (e)   0           +6.6 (e)   4         0      218.0 x 261.6, 61.8%
R14    4      25,941     grade, sign-off    +25.8 (s)   0           +6.6 (s)   4         0      218.0 x 261.6, 61.8%
R15    4      25,941     release 1.2        +25.8 (s)   0           +6.6 (s)   4         0      218.0 x 261.6, 61.8%
C1     4      26,208     global route       +2.8        0           +10.5      78        n/m    205.5 x 246.8, 64.1%
C2     4      26,208     global route (1)   +31.3 (p)   0           n/m        n/m       n/m    205.5 x 246.8
C3     4      26,208     global route       -53.2       -126.6      +10.1      370       n/m    205.5 x 246.8
C4     4      26,208     global route       -29.9       -29.9       +5.1       92        n/m    205.5 x 246.8, 63.1%
C5     4      26,208     route (stopped)    -2.4        -2.4        +5.1       90        n/m    205.5 x 246.8, 62.6%
C6     4      26,208     final              +41.1 (e)   0           +6.4 (e)   76        0      205.5 x 246.8, 63.0%
C7     4      26,208     final              +41.0 (e)   0           +5.5 (e)   76        0      205.5 x 246.8, 62.6%
C8     4      26,208     final (C7 again)   +41.0 (e)   0           +5.5 (e)   76        0      205.5 x 246.8, 62.6%
R16    4      26,208     compact, sign-off  +41.1 (s)   0           +5.4 (s)   76        0      205.5 x 246.8, 62.6%
R17    4      26,208     1.3 (record fail)  +41.1 (s)   0           +5.4 (s)   76        0      205.5 x 246.8, 62.6%
R17b   4      26,208     release 1.3        +41.1 (s)   0           +5.4 (s)   76        0      205.5 x 246.8, 62.6%
H1     4      25,943     1.4 ECO on 1.1     +22.3 (e)   0           +11.5 (e)  n/m       0      218.0 x 261.6
H2     4      26,212     1.4 ECO, compact   +41.0 (e)   0           +5.5 (e)   n/m       0      205.5 x 246.8
H3     4      25,945     1.4 ECO, grade     +25.8 (e)   0           +6.4 (e)   n/m       0      218.0 x 261.6
R18    4      25,943     H1, sign-off       +22.3 (s)   0           +11.5 (s)  n/m       0      218.0 x 261.6, 62.2%
R19    4      26,212     H2 (stopped)       n/m         n/m         n/m        n/m       n/m    205.5 x 246.8
H4     4      25,943     1.4 ECO on 1.1     +33.7 (e)   0           +11.6 (e)  n/m       0      218.0 x 261.6
H5     4      26,212     1.4 ECO, compact   +41.0 (e)   0           +5.5 (e)   n/m       0      205.5 x 246.8
H6     4      25,945     1.4 ECO, grade     +25.8 (e)   0           +6.5 (e)   n/m       0      218.0 x 261.6
R20    4      26,212     H5 (equiv failed)  n/m         n/m         n/m        n/m       n/m    205.5 x 246.8
H7     4      26,212     1.4 ECO, compact   +41.0 (e)   0           +5.5 (e)   n/m       0      205.5 x 246.8
R21    4      26,212     H7, sign-off       +41.1 (s)   0           +5.4 (s)   n/m       0      205.5 x 246.8, 62.7%
R22    4      25,945     H6, sign-off       +25.8 (s)   0           +6.4 (s)   n/m       0      218.0 x 261.6, 61.8%
R23    4      25,943     H4, sign-off       +33.7 (s)   0           +11.6 (s)  n/m       0      218.0 x 261.6, 62.3%
R24    4      all three  release 1.4        as R21-R23  0           as R21-R23 n/m       0      as R21-R23
=====  =====  =========  =================  ==========  ==========  =========  ========  =====  ====================

(s) Sign-off's figure. (e) The repair report of the grade, the compact
derivative or a credit-hold ECO, in sign-off's timing at SS and FF before fill. (p) At
placement. (1) Global routing stopped on edges short of tracks (GRT-0116).
Runs C1 to C5 give utilization at global route. The flow's report read +21.8 and +5.8 ps on R10, and
+21.4 and +3.1 ps on R11 (Flow and sign-off timing record).

Run R12 is release 1.1's ECO on the base that release 1.0's flow rebuilt
from the checkout, equal to R11's final DEF, and run R13 is its release run
from a clean checkout, with the same layout. Run R15 is release 1.2's release run
from a clean checkout: it rebuilt R11's and R13's layouts and run F5's grade
layout byte for byte, and signed off the grade with the release bars. Run R17 is release 1.3's release run
from a clean checkout: it rebuilt R11's, R13's and R15's layouts to their
checksums and run C8's derivative byte for byte; its sign-off failed only
the record check, on a figure that ``make record`` had not written, and
run R17b, sign-off alone on R17's build once the record was complete,
ended ``SIGNOFF PASS`` with the release bars (``runs/release.rst``). Their overflow is not
measured, since the ECO routes only the touched nets incrementally.

(1) With no layer adjustment; the later global routes use 0.25 on M2 and M3
and 0.10 on M4 to M7. n/m: not measured in that run.

Records
-------

* First placement (runs P1 to P5): scan_en in the functional mode, the
  chains' ends, the band densities and the worst paths.
* Congestion at 4 lanes (runs G1 to G5): the notch corner, the chain
  corridor and the SRAM pin edges.
* Notch pins (runs R1 to R3): the router's spacing to the notch.
* Power grid (runs R3 to R6): the static drop and the denser straps.
* Whole sign-off (runs R6 to R8): the first whole runs of the sign-off
  command on the final layout, the port buffers, M1 left to the cells, and
  the own checks.
* Flow and sign-off timing (runs R8 to R11): the extraction behind the
  difference, the flow's routed stages timed on sign-off's extractor, and
  what remains.
* Model agreement (run R8): the stand-alone hand-off SDCs read back against
  sign-off, and the views compared with the block in context.
* Mutants (run R8): every survivor of the mutants check.
* CI (commit d9142bc): the end-to-end CI run and where its time goes.
* Release runs (R10, R11, R13, R15, R17, R24): the clean-checkout release runs.
* Release 1.1 ECO (run R12): the netlist patch, the spare grid, the hold
  repair in sign-off's timing, the frozen figures and the ECO report
  against sign-off, and why its setup at TT and FF read worse.
* 1.6 GHz grade (runs F1 to F5 and R14): synthesis and the first
  placement at 625.0 ps, the Vt lever, the spares, the hold repair's
  padding and the pins, and the whole sign-off of run F5's layout (R14).
* Bench order and the unloaded codebook: the two bench findings of release
  1.1 traced to the cycle.
* One LUT store (the compact derivative's RTL): the store, the 16-cycle
  load, table 0 between the build's row writes, the hazard it avoids, and
  the first synthesis.
* Load path of the compact derivative: its bench runs, the load-bank table
  check, the planted faults of the load path and the mutant survivors.
* Credit hold (runs B1 to B5, H1 to H7, R18 to R23 and S1): the lost
  credits of a reset that reaches the column at different cycles, the
  hold, its column test and bench figures, the locked bench's two reset
  runs that failed with it, their diagnosis and the lock's bench that
  follows the hold (B5), a column of mixed releases,
  the ECO of each delivered layout with its sign-off, and the own scripts
  and hand-off views of the three variants.
* Compact derivative (runs C1 to C8 and R16): the outline, the first
  placement, the LUT quarters, the hold and setup margins, the repair in
  sign-off's timing, the clean rebuild and the whole sign-off of run C8's
  layout (R16).

From run R4 the outline is sized for the cells after layout (27% over the
synthesized ones, measured in run R3), from run R5 the grid has the denser
straps, and from run R6 the pins keep two tracks from the straps and the
ECO leaves a design that meets timing as it is. Run R7 adds a buffer on
every data port at placement, and run R8 is R7 routed again in detail from
its global route with M2 as the lowest signal layer. From run R9 the
functional constraints hold scan_en low in synthesis too, and the routed
and final stages are timed on the sign-off extractor's parasitics, so their
figures are sign-off's (run R9's netlist has 85,794 cells, R8's 85,742). Figures of runs R3 to R6 are
at the final stage on extracted wires. Hold of run R3 to R5 is after an ECO
that padded hold to 10 ps (R3) or 2 ps.
