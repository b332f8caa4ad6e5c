Clock tree at SLVT, macros clocked with their registers
=======================================================

The clock tree check of run "mesh 10.8" read 424.6 ps of insertion and 167.6 ps of skew at SS, over 14,640 register
and macro clock pins. The late end was a chain of eight to nine LVT stages of 35 to 70 ps each, the last two behind a
clock gate (``ICGx1`` RVT, then the gated branch's own buffers):

.. code-block:: text

   clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)                         54.7   83.3
   clkbuf_4_4__f_clk/Y (BUFx12_ASAP7_75t_L)                    70.6  241.7
   u_datapath.u_leaf_state.g_bank[3].u_clock_gate.u_icg/GCLK   35.0 1166.7 (capture side)
   clock tree: clk has 14640 sinks, insertion 424.6 ps, earliest 257.0 ps (leaf_state bank 9 macro), skew 167.6 ps

The early end was the macros, whose clock buffers the flow hung on their branches to lead the registers that feed
them by 30 ps at FF, for their 50 ps input hold. At SS that lead grew to about 100 ps.

Three layout runs on the netlist of ``c727073`` followed, each from the floorplan, with the changes of ``025efb5``
brought in one step at a time:

========= ====================================================== ========== ======== ======== ========= ============
Run       Change                                                 Insertion  Skew     ECO WNS  ECO hold  Hold buffers
========= ====================================================== ========== ======== ======== ========= ============
mesh 10.8 LVT tree, macros 30 ps early at FF                     424.6 ps   167.6 ps +0.5 ps  +6.9 ps   ..
ct1       SLVT buffers and gates, builder skew 15 ps, lead 10 ps 321.6 ps   73.0 ps  +2.0 ps  +7.2 ps   2,837 + 874
ct2       macros aimed at their registers' median (no lead)      327.8 ps   61.6 ps  +1.8 ps  +7.4 ps   3,073 + 892
ct3       delay buffer below the leaf for a macro still early    329.6 ps   59.0 ps  +2.0 ps  +7.0 ps   3,115 + 865
========= ====================================================== ========== ======== ======== ========= ============

Insertion and skew are from ``make check-clock-tree`` on the routed database with its SPEF, at SS with the 5% late
derate. The hold buffers are those of the tree stage's two repair rounds, then of the ECO stage. In ct2 the tenant configuration macro was
the earliest sink (266.2 ps): even its nearest register's leaf clocked it 11 ps early at FF. The delay buffer of ct3
brought it to within 2 ps of its target.

In ct3 the registers span 281.7 to 329.6 ps and the macros 270.6 to 316 ps. The skew passes by 1 ps, so any change
of netlist or floorplan can break it again. The latest sinks are spare flops and the sweep's wait counters, the
earliest the gated read-data registers of leaf-state bank 3 and the macro of leaf-state bank 2.

Sign-off on ct3
---------------

A partial run of the sign-off command (``--only slack,clocks,electrical,routing,placement,macros,grid,ir``) passed all
eight checks:

.. code-block:: text

   PASS  placement, grid, macros, electrical, slack (42 of 42), ir, routing, clocks (16 of 16)
   setup func SS +13.4 ps, TT +102.2 ps, FF +148.0 ps; hold SS +20.0 ps, TT +11.4 ps, FF +7.0 ps
   setup shift SS +544.3 ps, TT +651.1 ps, FF +705.9 ps; hold as in func
   clock_latency 279.7 ps (mean at SS), clock_skew 43.6 ps, port_skew 26.7 ps, clock_slew 29.5 ps
   ir_drop 2.41 % (16.9 mV), utilisation 67.9 %, router violations 0

The project checks on ct3: SLVT 27.85% (pass), spare cells 1.30% (pass), scan shift through 16 chains (pass), idle
power 46.7% of full load at TT (9.21 mW against 19.73 mW, fail). A gate-level run of the sign-off command on this
layout (``--only gatesim``), with the bench of ``1985576``, passed 24 of 24. The DRC deck, LVS, mutants and power
checks were not run on ct3.
