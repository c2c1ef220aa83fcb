Nasturtium-FRD integration
==========================

The block ``frd`` is handed to the top level as one hard macro in IHP SG13G2, with an
L-shaped outline whose northeast notch belongs to the tone synthesizer. Every revision (the
base A and the ECO revisions B and C) comes with the same set of views, built from that
revision's routed folder.

Views of each revision
----------------------

``make views VIEWS_REV=REV VIEWS_FLOW_DIR=DIR`` builds the views of a revision into
``build/views-REV`` from the routed files in ``DIR`` (``build/flow`` for A).
``make views-update`` copies the LEF and the three Liberty files into ``views/REV``, where
they are committed. The sign-off rebuilt check compares the committed copies with a fresh
build.

==================  ==========================  ========================================
view                file                        source
==================  ==========================  ========================================
layout              ``frd.gds``                 copy of the routed GDS
abstract            ``frd.lef``                 write_abstract_lef, cut to the L
timing              ``frd_slow.lib``,           write_timing_model, one OpenROAD session
                    ``frd_typ.lib``,            a corner, checks with the block's OCV
                    ``frd_fast.lib``
netlist             ``frd.v``                   copy of the final netlist
parasitics          ``frd_slow.spef``,          the flow's extracted SPEF, with its
                    ``frd_typ.spef``,           capacitance scaled by 1.12 at slow and
                    ``frd_fast.spef``           0.88 at fast
constraints         ``frd_func.sdc``,           write_sdc of the sign-off constraints
                    ``frd_shift.sdc``           in each mode, read at the slow corner
==================  ==========================  ========================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The
SRAM macros enter each corner with their own Liberty, whose fast view is characterized at
-55 C.

``make accept`` checks the committed views as the top reads them, and ``make accept-damaged``
shows that it rejects a LEF with an obstruction in the notch and a Liberty with one setup
value 100 ps short. Both need ``VIEWS_REV`` and ``VIEWS_FLOW_DIR`` like ``make views``.

Placement, orientation and the notch
------------------------------------

The box is 2,608.32 x 1,632.96 um with the origin at its southwest corner. The notch is
912.96 x 653.94 um, from (1,695.36, 979.02) to the northeast corner. The LEF gives the L as
an OVERLAP polygon, and no obstruction of the block lies in the notch, so the tone synthesizer
can be placed there. The block is meant to be placed R0. The LEF allows X and Y symmetry, but
a mirrored block puts the notch in another corner, and the pin edges below move with it.

Inside the L, Metal1 to Metal5 and TopMetal1 are obstructed, less each pin and its spacing.
TopMetal2 is free over the whole block.

Pins by edge
------------

The pin shapes of the final layout lie on four edges. The counts and places below were read
from revision A's routed database (final.odb) in an OpenROAD session, and the LEF repeats
them.

=======================  ==============================  =====  =======  =============================
edge                     ports                           pins   layer    from, to (um)
=======================  ==============================  =====  =======  =============================
west (x = 0)             ``iq0_*``, ``iq1_*``            68     Metal3   y 349.76 to 1,283.42
notch west (x = 1,695)   ``tone0_*``                     25     Metal3   y 1,176.32 to 1,267.04
notch south (y = 979)    ``tone1_*``                     25     Metal2   x 1,725.50 to 1,817.66
south (y = 0)            clocks, resets, strobe, result  138    Metal2   x 1,496.06 to 2,548.22
                         stream, APB, scan
=======================  ==============================  =====  =======  =============================

``make accept`` places the LEF in a larger outline with a hard placement blockage over the
notch and finds every signal pin on the boundary, every tone pin on its notch edge and no
pin under an obstruction.

Supplies
--------

The supply pins are the TopMetal1 straps, 2.2 um wide, vertical, 34 of VDD and 35 of VSS.
Each net repeats every 75.6 um, and a VDD strap stands 37.8 um east of each VSS strap. The
first VSS strap starts at x = 22.58 um and the first VDD strap at x = 60.38 um. West of the
notch the straps run from y = 11.12 to 1,621.84 um, and under the notch they end at
977.38 um. The chip lands them with its TopMetal2 straps through TopVia2. The block has no
TopMetal2 shape of its own, and ``make views`` stops if one appears.

The static IR-drop limit is shared with the chip. The block takes 1.5% measured from these
pins and leaves 1.5% to the chip's grid down to them.

Clocks
------

``clk`` (137.5 MHz) and ``pclk`` (50 MHz) are asynchronous. Both enter on the south edge.
The Liberty includes each clock tree's insertion, so the arcs count from the clock pin of the
block, and it carries no driving cell on the clock pins. The clock tree paths in the views
are below (``make views``, from the flat timing of the final layout with the corner SPEF).
The earliest ``clk`` figures are set by the SRAM clock branches, which are tapped ahead of
the registers (see the plan, Clock tree).

=====  =========  ==============  ==============
clock  corner     earliest (ns)   latest (ns)
=====  =========  ==============  ==============
clk    slow       1.20            2.31
clk    typical    0.78            1.55
clk    fast       0.56            1.09
pclk   slow       0.43            0.47
pclk   typical    0.28            0.32
pclk   fast       0.20            0.23
=====  =========  ==============  ==============

write_timing_model gives the clock-to-output arcs without derates, so the top's 5% derates
on the block's delay arcs give the same early and late figures as the flat timing. It also
ignores derates in the setup and hold values, which the top does not derate. The views build
therefore takes every setup and hold value again from the flat paths with the block's 5%
OCV, and takes out the budget driver's delay into the block's pin, which the top counts
itself. The resets ``rst_n`` and ``presetn`` are asynchronous and keep the model's values.
The top bounds them by set_max_delay, as the block does.

Port budgets
------------

The budgets are the specification's, counted from the clock edge at the top. Each port is
driven by an sg13g2_buf_4 and loaded with 10 fF.

===============================  =====  ==================  ==================
ports                            clock  input delay (ns)    output delay (ns)
===============================  =====  ==================  ==================
``iq0_*``, ``iq1_*``             clk    0.0 to 2.6
``ramp_strobe``                  clk    0.0 to 3.8
``res_ready``                    clk    0.0 to 3.6
``res_data``, ``res_valid``      clk                        0.0 to 3.6
``tone0_*``, ``tone1_*``         clk                        0.0 to 2.9
``apb_*``                        pclk   0.0 to 8.0          0.0 to 8.0
``scan_*`` (functional mode)     clk    0.0 to 2.0          0.0 to 2.0
===============================  =====  ==================  ==================

``make accept`` times each corner's Liberty in a top with one ``frd`` instance under these
budgets and compares every port's setup and hold required times and its clock-to-output
times, for rising and falling data, with the flat block on its final layout under the same
constraints and corner. The tolerance is 20 ps at every port. That is below the block's
smallest hold slack at sign-off (29 ps, fast corner) and far above the table interpolation
of the Liberty. For
revision A (``make accept``, 251 ports with a budget) the worst difference is 0.4 ps at every
corner, on the clock-to-output of the result stream and tone words. Twenty-two ports (the
unused byte address bits, ``scan_en`` and ``scan_out``) have no path in functional mode,
in the flat block and in the view alike.

What is not covered
-------------------

- The LEF pins carry no antenna figures, since write_abstract_lef writes none. The top
  places its own antenna diodes at the block's inputs.
- ``make accept`` times the clock-to-output arcs at the budget's load of 10 fF only. Other
  loads rest on the tables of write_timing_model.
- No top-level floorplan, power grid or route has read the LEF yet.
- The views describe functional mode. Shift mode is given by ``frd_shift.sdc`` and the
  netlist with its SPEF.
