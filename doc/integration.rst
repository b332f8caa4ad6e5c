Integration notes
=================

These notes are for you if you place ``corwen_sch`` in the DPU. The DPU carries two instances, each serving four
200 Gb/s ports. What is seen at the ports and registers is given in the interface specification, and the design
plan gives the floorplan and clocking.

Hand-off views
--------------

``make views`` builds the views of the routed block into ``build/views``:

=================== ===========================================================
View                 Use
=================== ===========================================================
GDS                  the block's layout, with the kit's cell layouts merged
LEF                  the block's abstract, with its pins and obstructions
Liberty              one timing view for each corner (SS, TT, FF)
netlist              the routed netlist, with scan chains and spare cells
SPEF                 the extracted parasitics of each corner
SDC                  the functional and scan-shift constraints
=================== ===========================================================

The timing views are written from constraints without the boundary driving cells, in one session for each corner, so
that the fast view keeps its own clock-to-output delays.

Clocks and resets
-----------------

``clk`` enters at the centre of the north edge and ``hclk`` on the west edge. The two clocks are asynchronous, and
the block's constraints bound its own crossing paths. Both resets may be asserted at any time, asynchronously, and
each is released inside the block through its own synchronizer. You can reset either domain alone.

After ``rst_n`` is released, software must wait for ``AHB_STATUS.core_ready``, write the configuration of every class
in use, set ``CREDIT_INIT`` and then set ``CTRL.enable``. The event source and the credit source must treat the rise of
``event_ready`` as a restart: the event source reports every non-empty queue again, and the credit source owes no
credit.

Obligations of the neighbours
-----------------------------

- The departure source must report every grant within 64 cycles of ``clk``. The AHB wait bound rests on it.
- The credit source returns at most as many credits as grants were issued since the last rise of ``event_ready``,
  plus ``CREDIT_INIT``.
- The event source sends an event only when a leaf's queue becomes empty or non-empty.

Pins and power
--------------

Backlog events, grants, their credit and ``clk`` lie on the north edge, departure reports on the east edge, and
``pause``, the AHB-Lite slave, ``hclk`` and both resets on the west edge. Scan ports lie at the south corners.

The block's supply pins are on M9. Its own static IR drop is held within the requirements' 3% per rail, measured from
those pins, so the chip's grid above the pins must keep its own drop apart from that share. Signals use M2 to M7, and
M8 and M9 carry only power.

Test
----

Scan shift runs at 100 MHz on both clock ports with ``scan_en`` high, through 16 chains: chain 0 on ``hclk`` and
chains 1 to 15 on ``clk``. The kit's scan flops have only an inverted output, so each chain inverts at every stage,
and the pattern generator must allow for that. ``scan_en`` must be low in functional mode.

Stepping B
----------

Spare groups are placed over the block for a metal-only change. Stepping B keeps every cell and the clock tree, and
changes only V1 and the metals from M2 up, so revision A's base layers serve both.
