First full sign-off
===================

This run took the netlist synthesized at ``LEAVES`` = 1,024 through every layout stage, the new timing ECO stage
included, and then through a timing sign-off and the first whole sign-off run, in both modes. The netlist holds
108,582 cells (13,936 registers) and the 27 macros. Synthesis estimated it 67 ps short of the 840 ps clock. Every
layout stage ran on four threads.

Macro clocks
------------

The routed layout of the first netlist missed hold by 27.9 ps at FF into a tenant-state register file, whose clock
arrived 77 ps after that of the register feeding it. Each macro's clock buffer was hung a fixed two levels above the
leaf of its nearest register, and the levels were never timed.

The clock tree stage now times them. It takes the median fast-corner clock arrival of the registers that feed each
macro's inputs and moves the macro's buffer along the tree branch above that leaf, one level a round, for as long as
the macro's clock comes closer to leading those registers by 30 ps. A first version kept climbing while the macro was
late, and made most macros later still, because a level higher up lies further from the macro and its longer wire
costs more than the level saves. The present version keeps the best level it has timed.

=============================================  ==============  ===============
clock tree stage, this netlist                 climb if late   best level kept
=============================================  ==============  ===============
hold buffers                                   8,189           3,757
worst setup slack at SS, estimated wires       -130 ps         -106 ps
total negative slack at SS                     -39 ns          -18 ns
=============================================  ==============  ===============

On estimated wires the leaf-configuration, tenant-state and tenant-configuration macros ended within 10 ps of their
aim, and the leaf-state register files on the west edge 12 to 25 ps later than theirs. On the extracted wires of the
routed layout every macro's clock leads, at FF, the median of the registers that feed it by 21 to 66 ps, and the
earliest of them by 9 to 55 ps. The tenant-state register files lead by 40 ps, where the first routing had them 77 ps
late.

Timing ECO
----------

The ECO stage reads the routed and filled layout, extracts it and reads the SPEF for each corner, then repairs setup
and hold with the global routes open for changes. It takes the wires off every net whose pins changed or whose cells
were added, resized or moved, routes those nets again in detail and fills the rows again.

=========================================  ===============  ===============
routed layout, extracted wires             before the ECO   after the ECO
=========================================  ===============  ===============
worst setup slack, SS                      -106.1 ps        -106.3 ps
total negative slack, SS                   -22.5 ns         -22.6 ns
worst hold slack, SS                       -5.7 ps          +2.6 ps
worst hold slack, FF                       -1.9 ps          +1.5 ps
router violations                          0                0
=========================================  ===============  ===============

The ECO added 1,363 hold buffers and resized 368 cells, and routed 3,300 nets again in 21 s of detailed routing.
Setup repair found 655 failing endpoints and changed no cell, because every move it tried cost more than it gained. The worst
setup path runs from ``pause[0]`` to the enable of a status group's clock gate
(``u_status.g_group[11].u_gate_open.u_icg``). The gate's clock pin sits near the root of the tree, some 300 ps before
the registers' mean arrival from which the port budget counts, so the port's 462 ps leave too little for the logic.

Layout time
-----------

The routing stage routed the whole design globally a second time after repair. It now routes again only the nets that
the repair changed, which took the stage from 376 to 249 s, with no router violations. The final stage no longer
extracts the layout and reports its timing, because the ECO stage does that on the same routed wires. ``make pnr`` then
took 12 min 42 s from the floorplan to the ECO's GDS on a shared machine.

=========================  =======
stage                      time
=========================  =======
floorplan                  7 s
placement                  2 min 10 s
clock tree                 3 min 30 s
routing                    4 min 17 s
final                      5 s
timing ECO and GDS         2 min 22 s
=========================  =======

Timing sign-off
---------------

A sign-off run of the slack, electrical and clocks checks came first, on a layout from the same netlist and scripts,
routed before the routing stage took up incremental global routing. Its ECO had left setup at -103.6 ps and hold at
+1.0 ps (FF) on the flow's own extraction.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 2427 s
           fail setup/func/SS: -0.095568 ns (at least 0), pause[0] to u_status.g_group[11].u_gate_open.u_icg/ENA;
                566 of 30327 endpoints miss, by 16.08 ns in all
   FAIL  electrical   6 of 13 items passed, 2424 s
           fail slew/func/SS: 21 pins over; worst scan_enable_2_3_buffer/A 0.6545 ns (at most 0.32),
                scan_enable_2_2_buffer/A 0.5827 ns (at most 0.32)
           fail port_buffers: 65 ports meet logic with no buffer or pad between: event_data[0], event_data[1],
                event_data[2], event_data[3], event_data[4] and 60 more

=====  ======  ==========  =========  ===================
mode   corner  setup       hold       setup endpoints over
=====  ======  ==========  =========  ===================
func   SS      -95.6 ps    +3.6 ps    566
func   TT      +23.0 ps    +4.4 ps    0
func   FF      +87.4 ps    +0.9 ps    0
shift  SS      +554.8 ps   +3.6 ps    0
shift  TT      +655.8 ps   +4.4 ps    0
shift  FF      +702.5 ps   +0.9 ps    0
=====  ======  ==========  =========  ===================

Hold now passes in both modes at every corner, and sign-off read setup 10 ps better than the flow's extraction. The
clocks check of this run had not ended after 40 minutes, when the run was stopped to leave memory to the whole run.

Setup misses only at SS in the functional mode. The worst paths run from ``pause[*]`` into the enables of the status
groups' clock gates, which the gates' early clock pins leave too little time for, as the ECO section above shows. A
later RTL change clocks those pause terms without the gate. The remaining misses lie in the selector and status logic,
as in the first netlist's record.

The slew misses are on the scan_en tree. Its top level hung from the port itself, so the port's boundary driver drove
wires across the die to the top-level buffers, and the buffers of the upper levels were as small as the leaves'.
Placement's repair could not mend them, because the functional case analysis holds scan_en constant and the tree's
nets were kept from repair. The scan_en tree now has a buffer of its own beside the port and strong buffers on its
upper levels, and placement repairs its upper nets with the case analysis lifted, keeping repair off the leaf nets
alone. The port misses come from the flow, which put no buffer on the ports. Placement now buffers every switching
port before repair, which added 117 input and 66 output buffers.

Both fixes have run through placement only. On placement estimates at SS, with the new buffers alone, the worst input
slew in the scan_en tree was still 629 ps, and with its upper nets repaired it fell to 225 ps, against the limit of
320 ps. The same netlist with both fixes then routed with no violations from the router's checker, and its ECO left
setup at -88.7 ps (total -15.4 ns) at SS and hold at +8.3 ps (SS) and +0.9 ps (FF) on the flow's extraction, where
the layout without them had -106.3 ps and -22.6 ns. That layout has not been through sign-off.

Whole run
---------

The whole run (``signoff run`` with all groups and both modes, three jobs at a time) started on the layout of the
Timing ECO section, while another whole sign-off run was still going on the machine. These checks had reported when
this record was written:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 81 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 99 s
   PASS  structure    7 of 7 items passed, 166 s
           note: unread inputs that are listed: 12
   PASS  placement    4 of 4 items passed, 272 s
   PASS  crossings    8 of 8 items passed, 483 s
   ERROR rtl          0 of 1 items passed, 532 s
           error run: read_slang: yosys exited with -15: no output; ... read_verilog: yosys exited with 1:
                rtl/sch_estimator_math.sv:43: ERROR: syntax error, unexpected '[', expecting TOK_ID
   PASS  equiv        6 of 6 items passed, 2237 s
   PASS  lvs          7 of 7 items passed, 2399 s
   PASS  grid         7 of 7 items passed, 2419 s

The rtl check did not run. Its first reader grew to 19.7 GB while the other run held some 18 GB, and it was stopped by
hand when the machine had 1 GB left. Its second reader does not take the RTL's syntax. Either way the check compares
the layout with the RTL in the work tree, which had moved on from the synthesized netlist's by several selector,
intake and estimator changes, so it would have failed as a layout older than its RTL.

Both checks had first run alone, on an earlier 1,024-leaf layout of the same flow. The structure check failed there on
12 unread inputs: the reserved bits of the backlog event (15 to 12) and of the
departure report (31 to 26), ``htrans[0]``, which the slave does not need to tell NONSEQ from SEQ, and ``hwdata[31]``,
which no writable word keeps. They are listed under ``[[allow]]``. The crossings check found 83 crossings without
an entry. They are now listed, each with its reason:

==================================  ============  ===================================================
from                                scheme        why it is safe
==================================  ============  ===================================================
``u_ahb.request``                   synchroniser  handshake request level, two flops in ``clk``
``u_handshake.acknowledge``         synchroniser  handshake acknowledge level, two flops in ``hclk``
``u_datapath.u_init.init_done``     synchroniser  core-ready level, two flops in ``hclk``
``u_ahb.request_*`` (write,         qualified     held from before the request until the acknowledge
address, data)                                    falls, taken when the synchronized request rises
``u_handshake.read_data``           qualified     held from before the acknowledge until the next
                                                  access, taken once the synchronized acknowledge is high
``rst_n``, ``hresetn``              reset         two-flop reset synchronizers, functional mode
==================================  ============  ===================================================

The ECO's netlist is proved equal to the synthesized one, and the GDS passed LVS. The timing, routing, power, drop,
DRC and function checks were still running when this record was written, so their results and the verdict are not in
it. Their output is in the run's report once it ends.

Not run
-------

The TT corner is loaded only by sign-off, never by the flow. The clocks check of the timing run did not finish. The
fixes for the scan_en slew and the port buffers have not been signed off.
