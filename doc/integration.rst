Integration notes
=================

``corwen_sch`` is one flat hardened block of 254.34 x 169.56 um with 27 SRAM macros, and the DPU carries two
instances of it, each serving four 200 Gb/s ports. These notes tell you how to place it and time it with its
hand-off views. What is seen at the ports and registers is given in the interface specification, and the design plan
gives the floorplan and clocking.

Two revisions are handed over. Revision A is the routed layout of the flow. Stepping B is revision A changed in V1
and the metals from M2 up by the change script, so both share one set of base layers.

Hand-off views
--------------

``make views`` builds the views of both revisions, revision A into ``build/views`` and stepping B into
``build/views_b``. It rebuilds the layout and the stepping-B change first where their inputs changed. Each folder
holds:

========================== ===================================================================================
File                        Contents
========================== ===================================================================================
``corwen_sch.gds``          the layout, with the kit's cell layouts merged (the SRAM cells are left empty)
``corwen_sch.lef``          the abstract, with every port pin, the supply pins and the obstructions by layer
``corwen_sch.v``            the routed netlist, with the scan chains and spare cells, without fillers and taps
``corwen_sch_ss.lib``       timing view at SS (0.63 V, 100 C)
``corwen_sch_tt.lib``       timing view at TT (0.70 V, 25 C)
``corwen_sch_ff.lib``       timing view at FF (0.77 V, 0 C)
``corwen_sch_CORNER.spef``  parasitics extracted from the routed layout, one file for each of the three corners
``corwen_sch_func.sdc``     the functional constraints
``corwen_sch_shift.sdc``    the scan-shift constraints
========================== ===================================================================================

Each timing view is written in a session that loads only its own corner's libraries, from the functional constraints
with the ``set_driving_cell`` lines removed. A session with several corners loaded gives the fast view the slow
clock-to-output, which would hide hold misses at the top, and a driving cell on the ports would be counted into every
arc. The views therefore describe the functional mode, with ``scan_en`` held at 0, and the clock pins carry the
block's own clock tree as clock tree paths. The kit has one set of extraction rules, so the three SPEF files carry the
same parasitics (152,602 nets and 325.6 pF of wire in revision A, 152,661 nets and 326.2 pF in stepping B). They are written per corner so that a flow which
reads parasitics by corner finds them.

The constraint files source the sign-off command's SDC helper (``at_mean_arrival``), which counts the port budgets
from the mean clock arrival at the block's registers. Your own flow needs that helper, or the plain budgets of the
Ports table below.

``scripts/check_views.py`` checks every folder after it is built: pins of all 198 ports in the LEF with the
netlist's directions, ``VDD`` and ``VSS`` on M9, obstructions on M1 to M7, the GDS top cell, the two clocks in both
SDCs, and in each Liberty file the corner's nominal conditions, pins of all ports, ``clk`` and ``hclk`` as clock
pins, a clock-to-output arc on every output and setup and hold checks on the inputs. It fails unless the
clock-to-output of every output falls from SS to TT and from TT to FF. ``make views-bad-input`` shows it failing on a
fast view that carries the slow delays.

The views below were built and checked by ``make views`` at ``ce0f35b``, from revision A's layout y8 and the
stepping-B change script run on it (run "sb41" in the run records). Layout y8 ends the flow at +2.94 ps of setup and
+8.22 ps of hold, the change script at +2.42 ps and +8.21 ps. Both folders passed the check.

===================================== ============== ============== ==============
Figure of the views (both revisions)  SS             TT             FF
===================================== ============== ============== ==============
``clk`` minimum period (A / B)        836.3 / 836.3  628.7 / 628.4  522.9 / 522.8
``clk`` clock tree path, min to max   279.0 to 337.7 213.2 to 267.1 171.2 to 229.1
``hclk`` minimum period (A / B)       604.5 / 604.8  407.5 / 407.7  301.3 / 301.5
``hclk`` clock tree path, min to max  79.6 to 89.0   58.7 to 65.6   46.8 to 52.3
``grant_valid`` clock-to-output       597.0          430.9          337.2
``hreadyout`` clock-to-output (A / B) 309.9 / 341.8  215.5 / 235.4  160.1 / 173.6
===================================== ============== ============== ==============

All figures are in ps. The clock tree paths are read at the smallest input transition of the table, and the
clock-to-output is the smallest of the late rise and fall tables. Apart from the minimum periods, the ``hclk``
tree's maximum (up to 0.1 ps later in stepping B) and ``hreadyout``, the two revisions give the same figures to
0.1 ps. In stepping B the record of delivered reads reads the ``hreadyout`` register's output, which adds 14 to
32 ps to that clock-to-output. The view's ``clk`` clock tree path is the timer's arrival without the 5% derate of
the clock tree check, and so lies below the insertion in the table of clocks.

Clocks and resets
-----------------

=========== ============= ========= =========== ============= ==================== ===========
Clock        Port          Function  Scan shift  Uncertainty   Insertion at SS      Skew at SS
=========== ============= ========= =========== ============= ==================== ===========
``clk``      north edge,   840 ps    10 ns       setup 25 ps,  377.0 ps over        47.1 ps
             centre                              hold 8 ps     16,221 sinks
``hclk``     west edge     2.5 ns    10 ns       setup 25 ps,  112.8 ps over 120    6.2 ps
                                                 hold 8 ps     sinks
=========== ============= ========= =========== ============= ==================== ===========

The two clocks are asynchronous to each other. The insertion and skew were measured by ``scripts/clock_tree.tcl`` at
SS with the 5% late derate over every register and macro clock pin, on layout y8 in the project checks of the
release run of ``f118250``. The block's constraints bound its own crossings between ``clk`` and ``hclk`` by one ``clk`` period, so you need no constraint on
them at the top. Your clock tree must allow for the block's own insertion, which the Liberty views give as clock
tree paths.

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both are active low. Each can be asserted at
any time, asynchronously, and is released inside the block through a two-flop synchronizer in its own domain, so
you can release it without regard to the clock. From the assertion itself, ``event_ready``, ``grant_valid`` and
``grant_data`` are 0, and ``hreadyout`` is 1 and ``hresp`` 0, because each of these outputs passes one gate behind
its register. The wire from the west edge to the synchronizers is bounded by one
``clk`` period and has no hold check. You can reset either domain alone, and the interface specification, Resets,
gives what each does.

After ``rst_n`` is released, software must wait for ``AHB_STATUS.core_ready``, write the configuration of every class
in use, set ``CREDIT_INIT`` and then set ``CTRL.enable``. The event source and the credit source must treat the rise of
``event_ready`` as a restart: the event source reports every non-empty queue again, and the credit source owes no
credit.

Ports
-----

The budgets are what the logic outside the block may take of the cycle. Each counts from the mean arrival of the
clock at the block's registers, not from the clock pin. The constraints drive every input with a
``BUFx4_ASAP7_75t_R`` and load every port with 4 fF, so you must drive each input at least as strongly and load each
output with no more. The north and south pins are on M5 and the east and west pins on M4. Positions count from the
block's lower left corner.

========================= ====== ============== ========= ===================== ============
Ports                      Edge   Span (um)      Clock     Function budget       Shift budget
========================= ====== ============== ========= ===================== ============
``event_*``                north  x 71.2-116.9   ``clk``   336 ps in and out     4 ns
``grant_*``                north  x 137.4-183.1  ``clk``   378 ps out, and in    4 ns
                                                           on ``grant_credit``
``depart_*``               east   y 76.7-167.5   ``clk``   420 ps in             4 ns
``pause``                  west   y 76.8-124.8   ``clk``   462 ps in             4 ns
``h*`` (AHB-Lite slave)    west   y 8.6-25.6     ``hclk``  1.25 ns in and out    4 ns
``rst_n``, ``hresetn``     west   y 125.5, 24.2  none      840 ps to the         840 ps
                                                           synchronizers
``scan_*[15:1]``           south  x 2.0-171.3    ``clk``   420 ps in and out     4 ns
``scan_*[0]``              south  x 2.0-171.3    ``hclk``  1.25 ns in and out    4 ns
========================= ====== ============== ========= ===================== ============

``clk`` is at x 127.2 on the north edge and ``hclk`` at y 23.3 on the west edge. The budgets allow no minimum delay
outside, so the block meets hold at its ports by itself.

The neighbours of the block must meet four rules:

- The departure source must report every grant within 64 cycles of ``clk``. The AHB wait bound rests on it.
- The departure source reports the grants of one leaf in the order of the grants.
- The credit source returns at most as many credits as grants were issued since the last rise of ``event_ready``,
  plus ``CREDIT_INIT``.
- The event source sends an event only when a leaf's queue becomes empty or non-empty.

Scan
----

Scan shift runs at 100 MHz on both clock ports with ``scan_en`` high, through 16 chains. Chain 0 is clocked by
``hclk`` and chains 1 to 15 by ``clk``, and no chain mixes the clocks. Every flop is on a chain but the eight flops of the
four reset synchronizers, and the 258 spare scan flops are on chains too. The kit's scan flop ``SDFH`` has only an inverted
output, so each flop inverts its bit, and the chains' wiring adds inverters of its own. A chain whose inversion count
is odd gives the complement of what was shifted in.

``scan_en`` (x 37.7 on the south edge) must be low in functional mode. Each mode holds it constant, so its own timing
is checked in neither, and you should change it only between shifts, with the clocks stopped.

======== ========= ====== =========== =========================
Chain     Clock     Flops  Inversions  Output
======== ========= ====== =========== =========================
0         ``hclk``  116    116         as shifted in
1         ``clk``   1,073  1,089       inverted
2         ``clk``   1,079  1,117       inverted
3         ``clk``   1,080  1,134       as shifted in
4         ``clk``   1,079  1,117       inverted
5         ``clk``   1,080  1,148       as shifted in
6         ``clk``   1,080  1,102       as shifted in
7         ``clk``   1,080  1,110       as shifted in
8         ``clk``   1,080  1,108       as shifted in
9         ``clk``   1,080  1,104       as shifted in
10        ``clk``   1,080  1,118       as shifted in
11        ``clk``   1,080  1,124       as shifted in
12        ``clk``   1,079  1,103       inverted
13        ``clk``   1,080  1,124       as shifted in
14        ``clk``   1,080  1,180       as shifted in
15        ``clk``   1,080  1,344       as shifted in
======== ========= ====== =========== =========================

The table was traced by ``scripts/scan_chains.py`` in the routed netlists of layout y8 and of stepping B (sb41),
which give the same chains but for the names of the fifteen spare flops that stepping B renames. ``make
check-scan-chains`` shifts a pattern through every chain of the routed netlist in
simulation.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Each is a set of 23 straps on M9, 1.6 um wide at a pitch
of 10.8 um, running north to south from y 2.2 to y 167.4 um. The straps stand in pairs, a ``VSS`` strap 1.6 um west of
each ``VDD`` strap. Connect your M9 grid to these straps along their length. M8 and M9 over the block carry only its
power, and its signals use M2 to M7.

The specification's limit of static IR drop is 3% per rail, and in a hierarchy that limit is shared out between the
levels, since their drops add. This block takes 2% of each rail (14 mV at the nominal 0.70 V) from its M9 straps to
its cells, which covers the 1.58% on ``VSS`` (11.1 mV) and 1.39% on ``VDD`` (9.73 mV) that sign-off measured with a
source on every strap on layout y8, in the release run of ``f118250`` (stepping B on sb41, in the run of ``963906f``:
1.59% and 1.39%). Your grid from
the bumps to the block's straps must therefore hold its own drop within the remaining 1% (7 mV).

The SRAMs have no power model of their own for the drop analysis. It takes each at the specification's estimate:

=================================== ======== ============== ===========
Macro                                Count    Each (mW)      Total (mW)
=================================== ======== ============== ===========
``fakeregfile_128x64`` (two-port)    18       1.5            27.0
``fakeram_256x64`` (single-port)     9        1.0            9.0
all macros                           27                      36.0
=================================== ======== ============== ===========

Sign-off's power figure on layout y8 in the release run of ``f118250`` is 64.2 mW (64.63 mW for stepping B on sb41,
in the run of ``963906f``) at TT on the bench's full-load workload, most of it in the macros by their typical
Liberty. The project's idle power check judges its own traces at SS, the corner of the requirements' targets. On
layout y8 it reads 19.96 mW of standard-cell power at full load and 6.00 mW idle (30.0%, against the target of 15%),
and on stepping B (sb41) 20.40 mW and 5.99 mW (29.4%); layout r1 read 14.7% at TT. At SS
about two thirds of the idle power is leakage. In idle the clock runs in the trunk to the gate taps, in the trees of
the free-running registers and in the ``hclk`` tree (the design plan, Clocks, resets and test).

Stepping B and spare cells
--------------------------

Spare groups are placed over the whole core, 258 of them, each with a ``NAND2x1``, ``NOR2x1``, ``XOR2x1``, ``INVx1``,
``AO22x1`` and an ``SDFHx1`` on an existing clock leaf and scan chain, and a ``TIELOx1`` that ties their inputs. The
1,806 spare cells take 1.27% of the cell area (layout y8). The 80 spare flops at the read multiplexer, the departure
intake, the pause pins' buffers and the grant outputs are on free-running leaves, 8 of them at the read multiplexer
on ``hclk`` leaves in scan chain 0 and the other 72 on the core clock. The remaining spare flops are on gated leaves
outside the datapath, so a change that needs a register on the free core clock must take one of those 72. The
``AO22`` stands in for a two-input mux, which the kit lacks.

Stepping B is built by the change script ``flow/7_stepping_b.tcl`` (``make stepping-b``) on revision A's routed
database, and the interface specification, Stepping B, gives its two changes. The wire-rate length takes 30 spare
gates and 3 spare registers, and the paused-grant flag 29 gates and 12 registers, 2 of them on ``hclk``. The
requirements' limit of 30 applies to the gates. The script adds, moves and resizes no cell, keeps the clock tree, and
routes only on M2 and above. The spare flops that it takes are renamed after their RTL registers, in place. After it,
these spares stay free for a later change (layout y8 and its stepping B, sb41):

============ ======= ======= ========
Spare cell    Total   Taken   Free
============ ======= ======= ========
``NAND2x1``   258     15      243
``NOR2x1``    258     14      244
``XOR2x1``    258     11      247
``INVx1``     258     3       255
``AO22x1``    258     16      242
``SDFHx1``    258     15      243
============ ======= ======= ========

Of the 72 spare flops on free-running leaves of the core clock, 59 stay free, and 6 of the 8 on ``hclk``. ``make
stepping-b-checks`` proves the changed netlist equal to the stepping-B RTL and compares the two GDS, which must hold
no difference below V1. On y8, stepping B meets setup and hold in the flow's timing (sb41: +2.42 ps and +8.21 ps). The multiplier copies of a length bit lie up
to 110 um apart, so the sums of five bits drive the port copy through a spare AND-OR wired as a buffer. The sign-off
command's worst slew on sb41 is 295.5 ps at SS, at the port copy of bit 13, against the 320 ps limit (runs/stepping-b.rst,
Stepping B on layout y8). Stepping B has the same pins,
outline, clock tree and scan chains as revision A, so you can swap its views in without other changes.

Estimates
---------

The SRAMs have only a typical timing view, which serves every corner with a 10% derate in the constraints, and no
power view beyond it. These figures therefore rest on that model and are estimates:

- every arc and check of the timing views that passes through a macro, at every corner
- the macros' part of the power figure
- the IR drop, which takes the SRAMs at the specification's estimates of 1.5 mW and 1.0 mW

Revision A passed the sign-off command on layout y8 in the release run of ``f118250``, and stepping B on y8 (sb41)
in the run of ``963906f``; these notes and their views describe that pair. Both miss two targets of the requirements
(utilization and idle power), whose figures stand in the README's target table. The current commit builds layout
y9, which meets utilization, and its stepping B (sb50). Their views pass the check of ``make views``, and the sign-off
command's slack and electrical checks alone pass on both, but neither has had a whole sign-off run, so they are not
handed over yet.
