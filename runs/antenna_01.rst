Antenna figures in the abstract, and the strict antenna deck on route 9
=======================================================================

The LEF abstract had no antenna figures on its pins, so a chip's router and
antenna check would have counted none of the block's metal or gates on the
nets that cross its edge. ``scripts/abstract.tcl`` now writes them for every
signal pin, layer by layer as the wafer is built (the integration notes,
section Antennas, give the method). ``make views`` on route 9's database at
3ed5e51 printed:

.. code-block:: text

   abstract: antenna figures on 343 input and 124 output pins, partial metal area up to 114.204 um2 (cfg_rdata[2] on Metal5)
   abstract: inputs that the block does not read, with the pin's own metal alone: cfg_araddr[0], cfg_araddr[1], cfg_awaddr[0], cfg_awaddr[1]
   abstract: PASS, outline 2782.080 x 1391.040 um, signal pins 345 south Metal2, 122 west Metal3, supply pins on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5

The netlists that the same script writes were byte for byte those of route 9.
A first form of the figures, which summed each layer's metal over the whole
net, gave 377 um2 of Metal3 per um2 of gate on ``cfg_wdata[3]``; its long
Metal3 line reaches the gate only through Metal5, so the figure was replaced
by the part of the net joined to the pin at each layer. OpenROAD's
``read_lef`` and KLayout read the new abstract without a warning, and the
rebuilt item of the sign-off command passed (10 of 10). ``make
abstract-fault`` fails the figures without the standard cells' LEF and on
``acq_channel[0]`` with its wiring removed, and now also reports the pin of
``acq_valid`` moved off its wire.

The sign-off command's help on closing (section ihp-sg13g2) names a stricter
form of the kit's KLayout antenna deck, in which a diode clears a ratio only on the layers at
and above the one where it joins the net. ``make check-antenna-strict``, committed with
this record, derives that deck at run time and ran it on route 9's GDS: no marker over 31 rules, in
20 minutes (one thread did nearly all the work, with four given).

.. code-block:: text

   check_antenna_strict: PASS, no marker in tipton_rdd over 31 rules (Ant.a, Ant.c, Ant.b_Metal1, Ant.e_Metal1, ..., Ant.g, Ant.h, Ant.i)

``make check-antenna-strict-fault`` writes a GDS of one inverter whose input
carries a 400 um Metal2 line through a Via1, with no diode, and the check
fails it with 12 markers (Ant.b on Metal2 to TopMetal2, twice each).

A test top then showed what a chip's antenna check makes of the figures
(``tests/abstract/antenna_top.tcl``, ``make check-abstract-antenna``). The
abstract alone is placed in an empty top, and two south-edge inputs get a
straight Metal2 line of the top's. OpenROAD's ``check_antennas -verbose``:

.. code-block:: text

   900 um on acq_channel[0], abstract with figures:     cumulative area ratio 1648.53, required 200.00 (VIOLATED)
   100 um on acq_channel[0], abstract with figures:     cumulative area ratio 183.33, passes
   900 um on acq_channel[0], abstract of aefb0f1:        no gate seen, 0 net violations

The ratio is the line's own Metal2 over the pin's gate area of 0.1092 um2,
counted at Metal2 although the figure names Metal4, with none of the block's
partial metal area added. The committed test uses 900 um and 50 um, and its
``-fault`` target removes the antenna lines from a copy of the abstract, which
then passes the 900 um line and fails the test.
