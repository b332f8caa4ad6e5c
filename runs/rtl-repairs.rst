Layout of the repaired RTL
==========================

The RTL repairs of ``b008158`` (newer-event marks, the undertime step with the forwarded previous undertime, the
stall of grants behind a full intake queue, configuration reuse, and the reset gating of ``481e181``) grew the
synthesized netlist from 105,026 to 117,313 cells and its standard-cell area from 13,143 to 14,600 um2 (+11%). The
outline is fixed by the locked die area, so the floorplan's utilization rose from 55.4% to 61.2% of the 27,038 um2
that macros and halos leave free, against the target of 56% +- 2. By unit, the status groups' 1,024 marks with their
next-state logic take about 775 um2 and the three estimators' undertime forwarding and compares about 620 um2.

First layout
------------

The first layout of the repaired netlist (run r0, the flow of ``b008158``) routed clean but missed setup by 21.3 ps
at SS after the ECO stage and failed the clock tree check:

.. code-block:: text

   clock tree: clk has 16224 sinks, insertion 424.0 ps (u_datapath.u_leaf_config.g_bank[1].u_ram.u_macro/clk),
               earliest 362.8 ps (...), skew 61.3 ps
   -21.3 pause[3] -> u_status.g_group[14].tenant_closed[12]$_SDFF_PP0_

The whole tree came about 50 ps later than on layout d18 (earliest sink 362.8 ps against 324.9 ps), which also moved
the port budgets' reference from 337.5 ps to 390.6 ps, so every input path lost that much. The trunk's third branch
drove its taps at 231 to 238 ps against at most 209 ps on d18: with the status groups spread wider at the higher
density, 29 clock gates (20 on d18) belonged to groups wider than 100 um and hung on the branches, and the datapath's
gates fell to one tap. The status groups' backlogged flags also shared one gate with the new marks, 128 registers a
gate.

Trials
------

Each trial starts at placement from the same netlist. Slack is the flow's own at SS (setup) and FF (hold) after the
ECO stage; the clock tree figures are the clock tree check's at SS, and the target is the latest tree arrival to which
the clock tree stage balanced.

=== ======================================================= ===== ==== ====== ========= ====
Run Change                                                  Setup Hold Target Insertion Skew
=== ======================================================= ===== ==== ====== ========= ====
r0  flow of b008158                                         -21.3 +7.8 369.8  424.0     61.3
v1  wide-gate span 130 um, 20 gates a tap                   -9.3  +7.0 386.3  428.2     44.6
v2  wide-gate span 130 um                                   -42.7 -0.4 361.7  401.8     45.0
v3  span 130 um, marks on a gate of their own               -1.5  +7.9 351.5  391.8     50.6
e1  as v3, four trunk branches, cell-by-cell Vt recovery    -13.6 +1.6 353.2  ..        ..
e2  as v3, tap buffers from BUFx8, cell-by-cell Vt recovery -11.6 +7.6 351.4  389.9     48.8
e3  as v3, a trunk repeater every 70 um, Vt recovery        -24.1 +1.0 358.5  398.5     46.3
=== ======================================================= ===== ==== ====== ========= ====

Runs e4 and e5 (placement density 0.66 and 0.58 on e2's settings) were stopped after routing at -50.7 and -41.5 ps.
Three more trials on the flow of ``b5eef65`` gave: four trunk branches (x1) -5.5 ps setup, +7.5 ps hold, a target of
353.5 ps and 401.8 ps of insertion with 51.0 ps of skew; a wide-gate span of 160 um (x2) -25.5 ps, +1.1 ps and a
target of 375.1 ps; a placement density of 0.645 (x3) -17.6 ps and +2.9 ps. None brings the insertion under 380 ps.
Trial x3 first stopped in the ECO stage, where a net of the timer could not be turned into a database net while the
candidates were sorted out; the stage now reads each cell's output nets from the database (``flow/6_eco.tcl``), and
run r1 repeats with it to the last figure.
The runs differ by 10 to 40 ps in setup for small changes, since repair lands differently each time. The failing
endpoints are the pause terms of the status groups in every run (for example ``-11.6 pause[2] ->
u_status.g_group[5].tenant_closed[15]``), and in a fresh timing session of e3 also the paths from those terms to the
group picks (-13.9 ps to ``u_selector.g_group[6].u_pick.second_data[0]``). The pause terms sit between the west-edge
pins and the picks, so a useful skew on their clocks would move the miss from one side to the other.

The flow of ``b5eef65`` takes e2's clock settings (span 130 um, tap buffers from BUFx8) and the marks' own gate. Its
layout, run r1 of commit ``842bba4`` at eight threads, repeats e2 (five threads) to the last figure: setup -11.6 ps and
TNS -0.31 ns at SS, hold +7.6 ps at FF, insertion 389.9 ps and skew 48.8 ps, 0 router violations, 145,742 cells and
SLVT 19.45%. The timing check reads:

.. code-block:: text

   Timing func: FAIL  setup/func/SS slack -11.6 ps
   Timing func: pass  hold/func/SS slack +20.2 ps
   Timing func: pass  setup/func/TT slack +65.5 ps
   Timing func: pass  hold/func/TT slack +11.9 ps
   Timing func: pass  setup/func/FF slack +108.1 ps
   Timing func: pass  hold/func/FF slack +7.6 ps

Its ECO stage moved 4,498 cells from SLVT to RVT, 4,537 from SLVT to LVT and 7,509 from LVT to RVT.

Idle power
----------

The idle power check reads, on the bench's full-load and idle traces:

====== ============ ============ ============ ===========
Run     Corner       Idle (mW)    Load (mW)    Ratio
====== ============ ============ ============ ===========
e3      SS           6.00         19.94        30.1%
e3      TT           3.04         20.05        15.1%
r1      SS           5.94         19.99        29.7%
r1      TT           2.95         20.09        14.7%
y4      SS           6.04         20.00        30.2%
====== ============ ============ ============ ===========

The y4 row comes from the checks of ``make signoff`` on a clean clone of ``6c5fd5a`` (runs/signoff-release.rst).
The first SS figure on e3, 54.2%, came from an idle window in which the sweep still visited overlimit classes: with
each frame charged in full, the last undertimes lay up to a few thousand cycles after the drain. The idle run now
waits until every class is underlimit (4,000 cycles in this run) before its window.

Closing the layout (y1 to y4)
-----------------------------

The miss of r1 lay on the paths from the ``pause`` pins to the status groups' pause terms. Each term is a 4-to-1 choice
of the pins by its tenant's port, and its reset put an AND of each pin with the reset between the pins and the
multiplexer (AND2, AO33 and OR2 after the pins' buffers). Commit ``790d5fb`` drops that reset: the term is loaded at
every edge of a reset and read only through a blocked flag that an event has cleared. Layouts from then on:

=== ============================================================= ===== ==== ========= ==== ==========
Run Change                                                        Setup Hold Insertion Skew Sign-off
=== ============================================================= ===== ==== ========= ==== ==========
y1  no reset on the pause terms, flow of ``842bba4``              +4.0  +5.8 389.8     48.5 ..
y2  as y1, trunk and large taps of BUFx16f                        -5.4  +8.3 373.8     42.5 ..
y3  as y2, free-clock spares at the pause pins and grant outputs, +1.4  +8.2 382.9     52.9 +6.0, +7.3
    useful skew in the ECO stage
y4  as y3, insertion trim in the ECO stage (commit ``80d3f90``)   +1.4  +8.2 382.9     52.9 ..
=== ============================================================= ===== ==== ========= ==== ==========

Setup is at SS and hold at FF, on the flow's extraction with both corners loaded; y1's figure is the routed one before
the ECO stage, which was stopped during its threshold recovery. Insertion and skew are the clock tree check's at SS.
The sign-off column is the sign-off command's slack check alone (``--only slack``) on y3: 42 of 42 timing items
passed, setup +6.0 ps at SS (``u_status.g_group[7].band_q[37]`` to ``u_selector.g_group[7].u_pick.first_data[2]``)
and hold +7.3 ps; the pause paths kept +6.9 ps there. Its one failure was the pending row for setup, which the
command wants removed once nothing fails under it.

- **Trunk (y2):** the trunk's BUFx12 buffers drove up to 70 fF, and the taps drove their gates 140 to 200 ps from the
  clock pin. At BUFx16f they drive 12 to 22 ps earlier, and the balance target fell from 358.6 ps to 342.1 ps.
- **Useful skew (y2, y3):** y2 ended at -5.4 ps, on ``u_selector.g_band[2].leaf_above_q[62]`` launched at 348.7 ps
  and captured at 292.0 ps, and on two pause terms of group 7. Measured per group, each pause-term group's input and
  output slacks summed to 7.6 ps or more. The ECO stage now slows the delay cells behind a gate by one threshold
  flavor at a time while the tree's registers' inputs keep less than 10 ps and their outputs more. On y2's routed
  database this took setup from -5.4 ps to +4.0 ps in 21 trees and 9 s; on y3 it swapped cells in 34 trees.
- **Insertion (y4):** padding balances every gated tree to the latest tree's arrival at placement, and routing leaves
  some of them 10 to 30 ps later. The ECO stage now speeds the delay cells of trees whose latest register comes after
  372 ps while setup and hold keep their margins. It brought four trees under 372 ps, but the latest register,
  ``u_selector.g_group[7].u_pick.band_hot[0]`` at 382.9 ps, sits behind a gate whose registers' inputs keep 1.5 ps,
  so the clock tree check still fails by 2.9 ps.
- **Timing sessions:** the port budgets count from the register whose clock arrival lies nearest the mean. A flow
  session with both corners, a session of the flow's tool at SS alone, and the sign-off command each pick their own
  register: on y3 the first read +1.4 ps, the second -8.8 ps, and the sign-off command +6.0 ps. The flow keeps its
  two-corner session.

Layout y4 has 150,711 cells (120,052 synthesized), SLVT 19.83%, 0 router violations, and utilization 63.0% of the
free area when placed. Its ECO stage moved 5,342 cells from SLVT to RVT, 8,133 from SLVT to LVT and 9,030 from LVT to
RVT.

Clock insertion on layout y8
----------------------------

On y7 the clock tree check failed by 2.9 ps on four registers of one group pick:

.. code-block:: text

   clock tree: clk has 16221 sinks, insertion 382.9 ps (u_selector.g_group[7].u_pick.band_hot[0]$_SDFF_PP0_/CLK),
               earliest 329.9 ps (u_status.g_group[7].blocked_q[59]$_SDFF_PP1_/CLK), skew 52.9 ps

The pick's tree spans 92 um. Its level-1 buffer (BUFx12) drives five leaves on a 43 fF net, and the two west leaves,
BUFx4 cells 40 um away, receive the clock with an 89 ps edge after 23.5 ps of wire. Their four ``band_hot`` registers
keep 53 ps of setup, but the tree's delay cells also clock ``first_data`` and ``second_data``, whose inputs kept
1.5 ps in the flow. The insertion trim held each tree's input slack at the skew margin (10 ps) or at what it had, so
it could not speed this tree at all. Each trial below starts from y7's routed database (``5_final``) and runs the ECO
stage again.

=== ========================================== ===== ===== ========= ==== ============
Run Change in the ECO stage                    Setup Hold  Insertion Skew Timing check
=== ========================================== ===== ===== ========= ==== ============
c1  late clock leaves one size up (21 leaves), -0.07 +8.19 379.1     49.2 -0.6
    before the repair
c2  as c1, setup repaired to a 3 ps margin     +2.89 +7.89 384.5     54.6 ..
c3  late leaves moved above their parent,      +1.53 +3.94 397.3     76.3 ..
    setup margin 3
c4  setup margin 5, trim may spend slack       +1.57 +8.22 382.9     53.0 ..
    down to 3 ps
y8  setup margin 8, trim may spend slack       +2.94 +8.22 377.0     47.1 +2.5
    down to 3 ps
=== ========================================== ===== ===== ========= ==== ============

Setup (SS) and hold (FF) are the flow's own after the ECO stage. Insertion and skew are the clock tree check's at SS,
and the timing check is ``make check-timing`` (setup at SS). The sign-off command's slack and electrical checks alone
(``--only slack,electrical``) on c1 read +5.7 ps of setup and +7.3 ps of hold, with 42 of 42 timing items and 13 of
13 electrical items passed.

- **Leaf sizes (c1, c2):** a larger leaf took only 1 to 1.7 ps off, since most of the delay lies in the parent's wire.
  The resized leaves' nets were routed again, and the pick's tree came out at 379.1 ps in c1 and 384.5 ps in c2.
- **Moved leaves (c3):** driving five late leaves from the net above their parent took the pick's west registers to
  321 ps, but the added load and the new routes made the rest of those trees later, up to 397.3 ps.
- **Trim margin (c4, y8):** the repair now leaves setup slack, and the trim may spend it down to 3 ps. At a margin of
  5 ps the pick's inputs kept too little to spend. At 8 ps the trim took one delay cell of the pick's tree from RVT to
  LVT (382.9 to 377.0 ps) and one of group 11's pause-term tree (379.0 to 372.9 ps). Eight trees were sped up and 29
  delayed. No clock net was routed again, so the check reads what the stage computed.

Layout y8 has 0 router violations, and ``make check-layout`` passes its 13 checks. Its latest registers are the
pick's ``band_hot`` at 377.0 ps, and its earliest are status flags of group 7 at 329.9 ps.

Cell area trials
----------------

Synthesis at high effort (run s1, otherwise the flow of ``b21594e``) gave 111,958 cells and 14,423 um2 of standard
cells, against 120,025 cells and 14,903 um2 at medium effort, 3.2% less. The placed utilization fell from 63.0% to
61.2%, still over 58%. After the clock tree stage the layout missed setup by 60.3 ps on the pause paths, because the
balance target rose from 338.9 to 352.1 ps with the status groups placed differently. After the ECO stage it missed
setup by 15.5 ps (TNS -0.49 ns), and the clock insertion reached 406.1 ps at the newer-event marks of group 6. At
max effort the area was 14,418 um2. The flow stays at medium effort.

To reach 58%, the placed cell area must fall by about 1,350 um2 from 17,034 um2. The largest parts are the scan flops
(5,930 um2), the group picks' trees (3,518 um2), the status groups' next-state logic (2,975 um2, about 32 cells a
leaf) and the buffers that placement adds for slew (about 570 um2).

A synthesis study of RTL changes on ``3f7623e`` measured what the RTL can give without a gate more on the pick path or
the pause paths. Three changes together took 331.9 um2 (2.2%) and 320 registers off the synthesized netlist: the
selector decodes its per-band "leaf above" and "group above" masks from the pointer registers instead of keeping 320
copies, each leaf's band copy gets a clock gate of its own in place of its hold multiplexer (1,024 gates more on the
tree), and the port counters share one adder for each count. Nine bench entries passed on that RTL. The two status
changes are proved equivalent module by module, and the selector's change was not proved (the checker ran out of its
budget with no difference found). Storing status flags inverted saved nothing, because each flop's hold loop needs one
inversion whatever it stores. Moving the group pick's payload bits out of its tree would take about 290 um2 more but
puts a 64-to-1 multiplexer behind the tree on the critical path. With the 480 um2 of synthesis effort, these changes
reach about 850 to 880 of the 1,350 um2. None of them is in the RTL, and no layout was made of them.

Small inverting cells (layout y9)
---------------------------------

The placed cell area of y8 (17,047 um2 in the floorplan check's count) was read by cell kind on its placed database:
10,865 um2 of logic, 5,917 um2 of scan flops, 241 um2 of spares and 24 um2 of port buffers. Inverters took 975 um2
(21,000 cells), AND2 963 um2 and OR2 617 um2. Synthesis barred every fractional size (``*xp*``, ``*x1p*``), as the
kit's platform does to ease congestion. The smallest inverting cells were then NAND3x1 (0.160 um2) or AOI21x1
(0.117 um2) against AND3x1 or AO21x1 (0.087 um2), so NAND and NOR terms were built from AND2 or OR2 and an INVx1.

Synthesis was run with the fractional sizes free (the flow of ``963906f`` otherwise):

=== ========================================== ======= ================ ============================
Run Cells barred besides delay cells and flops Cells   Std. cells (um2) Synthesis layout estimate
=== ========================================== ======= ================ ============================
..  ``*xp*`` and ``*x1p*`` (``963906f``)       120,025 14,903.3         misses 840 ps by 51 ps
v0  none                                       122,419 12,970.7         by 153 ps; -68 ps with trees
v1  ``xp33`` sizes with a stronger twin        119,388 12,886.4         by 106 ps; -40 ps with trees
v2  as v1, and ``xp25``, ``xp2`` sizes         119,185 12,906.9         by 214 ps; -25 ps with trees
=== ========================================== ======= ================ ============================

The ``xp33`` sizes with a stronger twin of the same area are those of NAND2, INV, AOI21, OAI21, AOI22 and OAI22.
The estimate is synthesis's own of the placed layout (wires, clock tree, port buffers).

In v0 a NAND2xp33 drove 16 loads at a slew of 373 ps on the estimate's worst path, where NAND2xp5 has the same area.
v1 takes the standard-cell area 13.5% below the flow of ``963906f``, and its layout was made with the flow of
``963906f`` unchanged (run x1), and again with layout's bar cut to the cells that synthesis bars, so that repair may
use the fractional sizes too (run x2):

=== ========================= ====== ============ ============== ===== ===== ========= ==== ===========
Run Change                    Placed Global route Route (setup)  Setup Hold  Insertion Skew Stepping B
=== ========================= ====== ============ ============== ===== ===== ========= ==== ===========
y8  as ``963906f``            63.0%  11,283 edges -26.79 ps      +2.94 +8.22 377.0     47.1 +2.42 ps
x1  synthesis v1              55.7%  3,233 edges  -6.85 ps       +5.11 +9.04 368.8     47.1 -0.62 ps
x2  x1, layout's bar as       55.6%  3,713 edges  -7.72 ps       +2.10 +6.79 351.5     39.2 -128.5 ps
    synthesis's
=== ========================= ====== ============ ============== ===== ===== ========= ==== ===========

"Placed" is the floorplan check's utilization of the free area, "Global route" the gcell edges over the adjusted
capacity (none over the full capacity in any run), and "Route (setup)" the flow's setup slack after the routing
stage. Setup and hold are the flow's after the ECO stage, insertion and skew the clock tree check's at SS for
``clk``, in ps. "Stepping B" is the flow's setup slack of the change script as it stands at ``c06ce54``
(runs/stepping-b.rst, Stepping B on layout y9). Both layouts route with no violation, and the ECO stage of x1 adds
2,149 hold buffers. The netlist of v1 is equivalent to the RTL (``make eq``).

On x2 the change script missed setup by 128.5 ps: the pause select's tap on the output of ``grant_data[12]``, an
SDFHx1 there, slowed it to 220 ps, and the port ``grant_data[12]`` and the port counters missed. The flow keeps
layout's bar, which only limits the cells that repair adds, and takes x1 as layout y9.

Stepping B on y3 and y4
-----------------------

The change script first stopped on y3, since the read data bit's next value now comes from an AO32. It now ORs the
read term into whichever AND group keeps more slack (the A group, 206.8 ps against 100.6 ps). With the flag at the
free flop nearest the middle between the pause pins and the grant registers, which is now in the pause pins' group,
both changes route, change a takes 30 gates and change b 28, and setup misses at SS on y4:

.. code-block:: text

   worst -363.3 ps, TNS -21.1 ns: u_selector.grant_data[11] to u_counters.g_port[0].grants_q[27]
   b paused_grant set path        -263.3 ps
   b pause samples 3 and 1        -84.5 ps, -54.7 ps (samples 0 and 2: +8.8 ps, +65.0 ps)
   b read path (flag_relay)       -44.3 ps
   a carry ripple into bit 12     -158.6 ps (r1: +109.4 ps)

The worst path is revision A's own: the taps that carry the port bits about 130 um to the flag load the grant
register's output. With the flag at the free flop nearest the grant registers instead (a trial on y3), the set path
shortened but the status decode and the read path missed by 272.3 ps and 538.8 ps, since the read data register and
the address registers lie in the south-west corner, 130 to 250 um from the grant registers. The change script keeps
the middle.

A mend of the paused-grant flag under a fabric reset was tried in the stepping-B RTL: the read moves the flag into
a reported bit, which is given back to the flag if ``hresetn``, taken into ``clk`` by two flops, is seen before the
acknowledge has fallen for one edge. The stepping-B bench passed 12 of 12 entries with it, and ``paused_flag_reset``
kept the flag in 24 of 24 aborted reads. It needs four more spare flops and about eight more gates than change b's 28
of 30, so the patches do not carry it.

The change script was then rearranged on y4 until stepping B met setup (runs/stepping-b.rst, Stepping B on layout y4).

What was not run
----------------

Up to layout r1, no sign-off run was made on the repaired RTL; on y3 the sign-off command's slack check ran alone.
The whole sign-off runs of y4 and its stepping B are in signoff-release.
