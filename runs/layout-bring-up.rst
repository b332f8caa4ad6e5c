Layout bring-up
===============

These runs brought the layout stages up before synthesis of the block could run. They used a generated netlist with
the block's ports, its 27 macros at their instance paths and 64,098 cells (14,593 flops behind 66 clock gates). The
netlist is not part of the repository, so none of the figures below describes the block itself. They show only what
each setting did. Every stage ran on four threads with the functional constraints.

The outline came out at 225.18 x 150.12 um, with 56.3 % of the 17,926 um2 that the macros and their halos leave free
planned for cells, scan flops and spares included. The placed design held 57.9 %.

Pin channels
------------

The first floorplan put a partial blockage of 60 % over each of the four pin channels. The placer treated it as a hard
blockage: three channels stayed empty, and legalization then moved cells far from their global places.

.. code-block:: text

   max displacement          117.3 u
   delta HPWL                   59 %

Without the blockages, each channel held 440 to 520 um2 of cells in about 800 um2 of rows, close to the average
density. The blockages were dropped.

=============================  =====================  ==============
placed design                  60 % channel blockage  no blockage
=============================  =====================  ==============
cells in the four channels     0, 0, 0, 618           2,514 to 3,527
largest legalization move      117.3 um               15.9 um
HPWL added by legalization     59 %                   1 %
worst setup slack, SS, ideal   -1,111 ps              +147 ps
=============================  =====================  ==============

Scan enable
-----------

Timing-driven placement buffered scan_en into pairs of inverters on its own, which left the port with two loads and no
tree to build. scan_en is now dont_touch through that step. Its own tree then took 14,819 loads at a fanout of 24 in
three levels (1,024, 64 and 4 buffers), and it is dont_touch again through repair_design.

Power grid
----------

With the M8 straps at an offset of 2.0 um, and again at 3.5 um, the grid generator made M5 to M8 stacks for VSS only,
and every VDD rail was cut off from the M9 pins.

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 6095 cell and 27 block pins.

At 10.0 um both nets connect, with 185 and 193 stacks. The cause was not found.

Port budgets after the tree
---------------------------

The constraints count port budgets from the mean clock arrival at the registers, which is zero while the clocks are
ideal. The clock tree stage read them only before the tree, so every input kept a minimum delay of zero against
registers that the tree had moved about 180 ps later, and hold repair filled the inputs with buffer chains. The stage now
reads the constraints again after the tree is built, and the routing and final stages read them with the tree in place.

Macro clocks
------------

The macros' clock pins are taken off their nets before the tree is built and put back afterwards. Each macro clock pin
loads 25 fF, so a macro put back on its nearest register leaf slowed that leaf and was clocked some 40 ps after its
registers. The 50 ps input hold of the macros then cost thousands of hold buffers. Each macro now gets a BUFx16f of its
own, hung two levels above the leaf of its nearest register on the same clock net.

=============================  ===========  ===========================  =============================
macro clock pins               on the leaf  own BUFx12, one level above  own BUFx16f, two levels above
=============================  ===========  ===========================  =============================
hold buffers after the tree    6,720        4,778                        1,822
=============================  ===========  ===========================  =============================

Routed result
-------------

With these settings the generated netlist routed with no violations from the router's checker, in under two minutes of
detailed routing. On extracted wires, read back from SPEF, the worst setup slack was +130 ps at SS and the worst hold
slack +4.7 ps at FF. An earlier final report extracted without reading the SPEF back and timed the wires as empty. It
showed hold misses of up to 80 ps, and it was discarded.

Not checked
-----------

None of this ran through sign-off. The FF corner was used for hold in the clock tree and routing stages, and the TT
corner was not loaded. The GDS is not written yet.
