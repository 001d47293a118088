Notch pins
==========

Run R1 was the first detailed route at 4 lanes. The router left 1,315
markers, 1,312 of them between the code and result pins and the notch:

.. code-block:: text

   656 violations lie between ports or fixed metal and a notch of the die,
   which counts as an obstruction (first: code_data[0]). No wire mends them.
   Violations left: 522 Lef58SpacingEndOfLine on M5, 522 Short on M5,
   134 Lef58SpacingEndOfLine on M4, 134 Short on M4, 2 Lef58EolKeepOut on M6,
   1 Short on M6.

That is two markers of each kind for each of the 261 code pins (M5) and 67
result pins (M4). The router treats the notch of the polygon die as an
obstruction, so a pin that touches the notch's edge shorts to it, and its
end breaks the end-of-line rule. The pins on the outer edges of the die,
the chain, clock and scan pins, gave none.

Run R2 set the notch pins back from the notch's edge by 0.048 um, the
end-to-end spacing. The end-of-line and short markers went, but each pin
then broke the spacing to a wide shape, since the obstruction is wider than
0.025 um and the layers' spacing table asks 0.072 um for that:

.. code-block:: text

   Violations left: 522 Metal Spacing on M5, 134 Metal Spacing on M4.

Run R3 sets them back by 0.096 um (``NOTCH_PIN_SETBACK``). The route left 2
markers (a V5 cut spacing and an M6 short at 68.3, 221.4 um, at the pin
edge of LUT store 1), and the ECO's reroute 2 end-of-line keep-outs on M6.

=====  ========  =======
Run    Setback   Markers
=====  ========  =======
R1     0         1,315
R2     0.048 um  656
R3     0.096 um  2
=====  ========  =======

The code and result pins therefore stand 0.096 um inside the block's L.
A top that places the network stop in the notch reaches each of them with
a wire of that length into the block, on the pin's own layer and track.
Whether the sign-off routing check counts the notch as the router does was
not run.
