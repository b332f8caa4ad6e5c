Placement of the first synthesized netlist
==========================================

The first synthesized netlist (LEAVES = 2048) holds 155,443 standard cells and the 27 macros, about twice the cells
that the plan estimated. The layout stages ran on it through placement, the clock tree and routing, on four threads,
with the functional constraints and their 5 % derates (10 % on the macros).

Floorplan
---------

After the scan swap the cells take 19,865 um2. With 1.5 % for spare groups and 4 % for the buffers that placement adds,
the floorplan sizes a 283.50 x 189.00 um outline, in which the macros and their halos leave 37,284 um2 free. The
floorplan and scan check passed on the placed design:

.. code-block:: text

   Check: pass  outline 283.500 x 189.000 um, ratio 1.5000, long edge north
   Check: pass  utilization 56.1% of 37283.8 um2 free (target 56% +- 2)
   Check: pass  19125 of 19125 scan flops lie on the chains
   Check: all passed

The placement picture in this folder was drawn from this run by make picture.

Chain 0 holds the 107 fabric-clock flops and chains 1 to 15 hold 1,267 or 1,268 core-clock flops each. 319 spare
groups were placed. The scan_en tree took 19,392 loads in 1,092 buffers.

Placement growth
----------------

The first placement kept the resizing that timing-driven placement does on its own, which added 7.2 % of cell area,
and the check failed:

.. code-block:: text

   [INFO GPL-1013] Total timing-driven delta area: 1443.20 (+7.20%)
   Check: FAIL  utilization 60.4% of 36386.7 um2 free (target 56% +- 2)

Placement now keeps none of that resizing and leaves timing repair to the clock tree stage. Slew repair, tie buffers and
the scan_en tree still added 4.6 % of cell area (58.5 % placed against 55.9 % planned), so the floorplan now sizes the
outline with a 4 % allowance for them. The placed design then held 56.1 %.

=====================================  =========  ============  ==================
first netlist, placement settings      as first   no resizing   no resizing, 4 %
=====================================  =========  ============  ==================
outline (um)                           281 x 187  281 x 187     284 x 189
placed utilization of the free area    60.4 %     58.5 %        56.1 %
worst setup slack at SS, ideal clocks  -332 ps    -696 ps       -467 ps
=====================================  =========  ============  ==================

The first two columns come from an earlier netlist of the same RTL branch (157,941 cells). The last column is the
netlist named above.

Placed timing
-------------

Setup at SS, with ideal clocks and wires estimated from placement, misses by 467 ps, with a total of -561 ns. Every one
of the 400 worst endpoints misses. They lie in these units:

========================  =========  ===========
unit                      endpoints  worst slack
========================  =========  ===========
u_selector (own)          45         -467 ps
u_datapath.u_mem_access   8          -448 ps
u_selector.g_group        312        -396 ps
u_credit                  8          -392 ps
u_datapath.u_leaf_config  4          -376 ps
u_datapath.u_sweep_leaf   18         -368 ps
========================  =========  ===========

The worst path is the grant cycle of the selector, from a band pointer to a grant data register. It passes 25 cells
and three slew buffers in 1,217 ps, against 750 ps required:

.. code-block:: text

   Startpoint: u_selector.pointer[2][3]$_SDFFE_PP1P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_selector.grant_data[7]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
   1217.4   data arrival time
   -467.1   slack (VIOLATED)

Synthesis had already estimated this netlist 256 ps short, so the miss lies in the logic depth first and in the wires
second. The clock tree stage repaired it to -187 ps (total -97 ns, 1,660 endpoints), with the worst path from a
tenant's lending flag in u_status to a group pick in u_selector. Hold at FF met there (+0.7 ps).

Clock tree and congestion
-------------------------

The core clock tree first came out at 375 to 421 ps of insertion at SS with 46 ps of skew, beyond the 380 ps limit.
Built of LVT buffers in place of RVT, on the same placement, it came out at 309 to 343 ps with 35 ps of skew, and the
stage needed fewer hold buffers.

=====================================  ==============  ==============
clock tree stage                       RVT buffers     LVT buffers
=====================================  ==============  ==============
insertion at SS                        375 to 421 ps   309 to 343 ps
skew in the tree                       46 ps           35 ps
hold buffers                           7,036           4,005
worst setup slack at SS                -187 ps         -175 ps
total negative slack at SS             -97 ns          -93 ns
=====================================  ==============  ==============

Global routing found 9,122 gcell edges over the adjusted capacity (30 % of each layer held back), all
within the full capacity.

Routed result
-------------

With the RVT tree, detailed routing took 313 s and left no violations from the router's checker. On extracted wires,
read back from SPEF in a fresh session, setup misses by 184 ps at SS (total -86 ns), from a group's underlimit flags
in u_status to its pick in u_selector. Hold misses by 4.9 ps at FF on one path inside u_status, between the underlimit flags of two
groups. The next path meets by 0.8 ps.

=====================================  ========  ===========  ========
stage                                  WNS, SS   TNS, SS      hold, FF
=====================================  ========  ===========  ========
placement, ideal clocks                -467 ps   -561 ns      not run
clock tree of RVT, estimated wires     -187 ps   -97 ns       +0.7 ps
routed with RVT tree, extracted wires  -184 ps   -86 ns       -4.9 ps
clock tree of LVT, estimated wires     -175 ps   -93 ns       +0.9 ps
routed with LVT tree, extracted wires  -180 ps   -69 ns       -27.9 ps
=====================================  ========  ===========  ========

Both routings left no violations from the router's checker. With the LVT tree, hold misses on one path, into
wdata_in[26] of the first tenant-state register file, whose clock arrives 77 ps after that of its register at FF. The
next path meets by 2.2 ps. The routing estimates had shown this path met, so the macro's clock buffer, which hangs two
levels above the nearest register's leaf, needs placing by the extracted arrival rather than by levels.

An earlier routing of the 157,941-cell netlist ended with 329 violations, 317 of them on M4 at the pin edge of one
tenant-state register file. An M3 track ran through that macro's pin column and through no other register file's.
The macros are now moved by one site where that would happen.

Not done
--------

An early sign-off run on the placed DEF passed its lock, tap and constrained checks. It failed the sdc check, on port
delays that the limits give no budget for (the scan ports in the functional mode, every port in the shift mode):

.. code-block:: text

   PASS  placement    2 of 2 items passed, 49 s
   PASS  constrained  19 of 19 items passed, 685 s
   FAIL  sdc          17 of 21 items passed, 686 s

No whole sign-off run was made. The TT corner was not loaded. The setup miss and the hold miss into the tenant-state
register file stand. The layout will not meet timing before the selector and status logic are shortened.
