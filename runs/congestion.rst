Congestion at 4 lanes
=====================

At 4 lanes the netlist has 25,910 scan flops and 13,419 um2 of synthesized
cells, and the outline sized from it was 205.0 x 246.2 um. Runs G1 to G5
took the flow through the global route (``make build/layout/8_groute.odb``)
and read the router's congestion report. Overflow is the final total over
the derated capacity (0.25 on every layer in G1 to G5).

Chain window
------------

Run P5 stopped in the pin stage: with the west LUT pair against the west
core edge, the gap between the pairs inside the west 39% of the width was
2.6 um, room for 90 of the 258 chain pins:

.. code-block:: text

   pins: chain M5, 49 tracks in 77.31 to 79.92 um
   pins: chain M7, 41 tracks in 77.31 to 79.92 um
   Error: pins.tcl, 102 pins: the chain needs 258 tracks, the gap has 90

The chain now runs in a corridor along the west edge, which no SRAM
enters, with its pins, all three stages and the bus between them. Every
band starts its SRAMs east of it.

Overflow
--------

==========================================  ========  =================================
Change                                      Overflow  Where the overflow stood
==========================================  ========  =================================
G1: corridor of 14.04 um                    267       notch corner, x 120 to 140 um
G2: lane row's spare width between halves   109       top of the stage 3 guide
G3: stage guides at a quarter density       78        top of the stage 3 guide
G4: corridor of 18.9 um                     24        pin edges of LUT stores 0 and 2
G5: LUT channels of 14.04 um                41        pin edges of LUT stores 0 and 2
layer margin 0.10 on M4 to M7               0         (trial on the G5 tree)
==========================================  ========  =================================

In G1 the two lane pairs took the full width, with 60 um channels, so
lanes 1 and 2 stood back to back over x 93 to 127 um and every wire between
the south-west part and the lanes over the notch passed through the 6 um
slot between lane 2 and the notch's corner. Capping the channels at 40 um
and leaving the rest (about 57 um) between the halves of the row opened a
way there. The remaining overflow then sat where the chain bus turns into
stage 3, which had been guided into a region at half density. A quarter
density and a wider corridor spread it.

The last overflow lay in single gcells over the MY-mirrored LUT stores,
at their pin edges, one track over a capacity of 5 to 7. Wider LUT channels
did not move it (G5). A trial on the G5 tree with the margin eased above
M3 gave:

.. code-block:: text

   M4-M7 0.15:  Total  5499647  1459661  26.54%   1 / 0 / 2
   M4-M7 0.10:  Total  5774077  1458746  25.26%   0 / 0 / 0

The flow keeps 0.25 on M2 and M3 and takes 0.10 on M4 to M7. Detailed
routing of run R3 then closed to 2 markers away from the notch (Notch pins).
The 14.04 um LUT channels stay, for the hold buffers of the stores' 263
inputs each.

Not checked: whether the 0.10 margin costs detailed-routing time on a
denser netlist, and congestion at 8 lanes, which has not been routed.
