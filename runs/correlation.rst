Flow and sign-off timing
========================

On the final layout of run R8 the flow's own report and the whole sign-off
disagreed by 7.7 ps of setup at SS and 3.5 ps of hold at FF, the flow being
pessimistic on setup and optimistic on hold:

==================  ===========  ===========  ===========
Run R8, func mode   Setup SS     Hold SS      Hold FF
==================  ===========  ===========  ===========
Flow's report       +13.6 ps     +32.9 ps     +7.2 ps
Sign-off            +21.3 ps     +32.3 ps     +3.7 ps
==================  ===========  ===========  ===========

Both read the same endpoint at FF, the write data of a LUT store SRAM
(``u_lut_store.g_store[1].u_sram.u_ram/wd_in[161]``). Along that path every
wire delay of the flow's report was a little longer on the data side and a
little shorter on the capture clock, which points at the parasitics and
not at the libraries, derates or case analysis:

===================================  ===========  ===========
Worst hold path at FF, run R8        Flow         Sign-off
===================================  ===========  ===========
Data arrival                         232.18 ps    230.70 ps
Capture clock at the SRAM pin        174.15 ps    176.20 ps
Slack                                +7.22 ps     +3.74 ps
===================================  ===========  ===========

Cause
-----

The flow's timer session was then given sign-off's own SPEF of the same
layout, with everything else as in the flow (both corners loaded, the four
scenes of the two modes). It reported +21.30 ps setup at SS, +32.23 ps hold
at SS and +3.76 ps hold at FF, sign-off's figures to 0.06 ps. The timer
setup correlates, and the whole difference is in the extraction.

The router's extraction and sign-off's were then compared net by net over
the 104,117 nets of the two SPEF files. The router's read a mean of 17.7%
and a median of 15.1% more capacitance from the same rules file, and about
2% less resistance. Varying its context depth and coupling reach moved the
mean to between 0.89 and 1.10 of sign-off's, never within 2%, so no setting
of it stands in for sign-off's extraction.

The open extractor that sign-off runs, given the platform's via resistances
(the rules file has none) and the rules' one model, wrote a SPEF whose
every net's capacitance and resistance matched sign-off's (ratio 1.000 in
mean and median).

Fix
---

The flow now extracts the routed stage and the final layout with that
extractor (``flow/extract.tcl``, via resistances in ``VIA_RESISTANCES``),
in a session of its own of about two minutes. The ECO stage times the
routed layout on those parasitics and repairs only where setup is under
``SETUP_MARGIN`` (0) or hold under ``ECO_HOLD_MARGIN`` (2 ps), and a report
stage times the final layout on them. With the residual at 0.06 ps, the
ECO's hold margin of 2 ps was meant for nothing but correlation. Runs R10
and R11 showed that this holds for register paths only (below).

Run R9, the first on the new flow, reported +21.8 ps of setup at SS and
+5.8 ps of hold at FF before the ECO, which then had nothing to repair.
The clean-checkout run records sign-off's figures for the same netlist and
flow (Layout runs table).

After the fix: runs R10 and R11
-------------------------------

The clean-checkout run R10 (layout equal to R9's) showed that the
extraction was only part of the difference. On the same layout the flow
and sign-off read:

==================  ===========  ===========  ===========
Run R10, func mode  Setup SS     Hold SS      Hold FF
==================  ===========  ===========  ===========
Flow's report       +21.8 ps     +26.0 ps     +5.8 ps
Sign-off            +25.8 ps     +23.3 ps     +2.8 ps
==================  ===========  ===========  ===========

Two causes remain, each found by timing the final layout of R9 (equal to
R10's) on the flow's own SPEF:

* Setup. The flow's timer takes the inputs of a gate that carry one
  signal as switching together, and sign-off's takes them one at a time.
  With that turned off, the flow's session read +25.74 ps at SS against
  sign-off's +25.78 ps. The flow is pessimistic here, which costs repair
  but no sign-off miss. The views already time as sign-off does
  (Hand-off constraints and model agreement record); the flow does not.
* Hold. The worst hold endpoints at FF are now port paths
  (``code_data[87]`` into ``u_code_in.beat[87]`` on R10, ``scan_in[10]``
  on R11), whose input delays count from a reference register near the
  mean clock arrival. Sign-off and the open timer pick that register at
  each corner; the flow reads each mode's constraints once for both
  corners, so at FF it counts from the slow corner's register. A session of
  the open timer with the FF libraries alone and the flow's SPEF gave
  +2.83 ps on R10, sign-off's figure, against the flow's +5.82 ps.

So the flow reads hold at FF up to 3.0 ps better than sign-off on port
paths and agrees elsewhere, and its setup at SS is up to 4 ps worse. The
ECO's hold margin of 2 ps does not cover the 3.0 ps: on R11 the ECO saw
+3.1 ps at FF and repaired nothing, and the open timer reads +1.30 ps on
the same layout (``scan_in[10]``). A margin of 5 ps would cover it. It was
not set for this release, since it would have changed the layout of run
R11 after that run had started, and it stays open with the two fixes that
would remove the difference: a mode a corner in the flow's sessions, so
that each corner picks its own reference register, and the flow timing a
gate's joint inputs as sign-off does.

What was not done
-----------------

The router's extraction was not calibrated against sign-off's by a rules
file of its own, and placement and global-route estimates still use the
platform's wire values, which this record did not compare.
