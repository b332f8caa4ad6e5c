Stepping B metal-only change
============================

Stepping B is revision A's routed layout (the layout of the whole run of ``f82eb6a``, which CI rebuilds the same at
four threads) with the two changes of doc/interface.rst, Stepping B, made from spare cells by flow/7_stepping_b.tcl.
Each run below is one run of that script on the same revision A database, at four threads, with its slack from the
script's own extraction (SS setup, FF hold). The RTL of each run is the RTL that the script matches at the time.

Runs
----

====== ======================================================================= ========== ========= ==========
Run     Change                                                                 Setup (ps) Hold (ps) Cells a/b
====== ======================================================================= ========== ========= ==========
sb1     ripple add of 20 from stage 2 alone, flag and pause select near the    -542.8     +8.4      21/25
        middle of their inputs
sb2     carries into bits 5 and 9 from stage 1 in spare registers, flag at the -531.6     +8.4      27/27
        pause pins, port and valid bits through spare inverters at the grant
        registers
sb3     as sb2, port and valid bits from their copies nearest the pause pins   -175.6     +8.4      27/22
sb4     pause sampled in registers at the pins, flag beside the STATUS read    -24.9      -15.4     27/26
        register, flag ORed at the read register's D
sb5     flag in STATUS bit 7, pause sampled three buffers into its tree        -19.7      +8.4      27/26
sb6     flag entered on the read OAI21's A inputs, copies taken only where     -48.4      +8.4      27/28
        their loads keep 40 ps
sb7     pause sampled through a spare inverter from the input buffer           +7.0       -9.7      27/28
sb8     pause sampled through a spare AO22, register 40 um into the core       +7.2       -2.6      27/28
sb9     the AO22 beside the input buffer, register 80 um into the core         +7.0       +8.4      27/28
sb10    the sample registers halfway to the STATUS read register               +7.0       +8.4      27/28
sb11    spare registers renamed after their RTL registers, decode polarity     +6.1       +8.4      27/28
        fixed
====== ======================================================================= ========== ========= ==========

Revision A reads +7.3 ps setup and +8.4 ps hold on the same extraction.

Causes and fixes
----------------

In sb1 the add of 20 rippled through ten spare gates from stage 2, each 75 to 135 ps with the wires between spare
groups, and the three-level pause select sat between the pause pins on the west edge and the grant registers in the
north-east corner:

.. code-block:: text

   137.7  443.2 ^ u_datapath.u_estimator_pipe.stage_length[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    75.7  613.1 ^ spare_91_nand2/Y (NAND2x1_ASAP7_75t_R)
   ...
   114.8 1585.9 ^ spare_115_xor2/Y (XOR2x1_ASAP7_75t_R)
         -542.8   slack (VIOLATED)

The RTL then forms the carries into bits 5 and 9 from stage 1 in two registers on the free clock (doc/plan.rst,
Stepping B), which leaves at most five spare gates in one cycle. Change a has met timing since sb2.

The paused-grant flag needs the grant's port and valid bits from the north-east corner and the pause pins on the
west edge, whose input delay leaves about 290 ps. A spare inverter drove the 250 um between them in 374 ps (sb2). The
copies of the port bits near the pause pins were those of the counters, and their added load broke 72 counter
paths (sb3). Sampling the pause pins in spare registers beside them turns the flag into a whole-cycle path, which
is the paused-grant flag of the specification with the pause sampled at the edge after which the grant is presented.
The flag then sits beside the STATUS read register, where the counters' copies of the grant bits pass.

An AO22 at the read register's D cost 84 to 103 ps on a path with 82 to 112 ps to spare (sb4, sb5). The D comes from
an OAI21 whose B input is the late one, so the read term enters each A input through an AND (an AO22 with its second
pair tied low), off the late path (sb6). Taps deeper in the pause trees added load to the status groups' tenant
pause terms (sb5, sb6), so the samples take the input buffer's net, and a spare AO22 used as a buffer and its wire
give the hold time that the input buffer alone lacks at FF (sb7 to sb9). Sign-off's electrical check of sb9 then
found six pins over the 320 ps slew limit at SS, the worst 359.5 ps at the first pause select, where a sample
register's x1 output drove the 150 um to the STATUS read register. In sb10 the sample registers stand halfway, so that
the AO22 at the pin and the register each drive about half of that distance.

Checks
------

The comparison of the GDS of revision A and sb11 (``python3 scripts/compare_layers.py``) passes: the 512,708
placements of the top cell other than vias are equal, the 300 cells hold the same shapes on the 19 base layers, and
M1, the only base layer that a V1 via cell holds, has no differing polygon over the whole layout. On a copy of revision
A's GDS with one inverter moved by a site, the comparison fails (``make stepping-b-bad-input``).

Sign-off of sb10 and sb11
-------------------------

The sign-off command's stepping-B configuration (signoff/corwen_sch_b.toml) ran with ``--only`` on sb10 and sb11.
The whole run, with the bench on the netlist, gate simulation, power, drop, DRC and LVS of stepping B, has not been
made. On sb10:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 537 s
   PASS  electrical   13 of 13 items passed, 1936 s
   PASS  slack        42 of 42 items passed, 1941 s
   PASS  routing      6 of 6 items passed, 2820 s
   figures: wire_length_um=1.2995e+06 period_ns=0.84 setup_slack_ns=0.01251 hold_slack_ns=0.008339
   FAIL  equiv        5 of 6 items passed, 2813 s
           fail registers: 1 of 14682 registers' next states differ from the synthesised netlist: u_regs.access_read_data[7]

``frozen`` keeps the ports, the clock tree, the placement, the base layers, the pins and the outline of revision A.
It holds no layer by its wires, because it counts a new V1 via as a change of M1, which a metal-only change may make.
The GDS comparison covers M1 instead, as merged shapes. The first equivalence failure came from the RTL, which
returned the flag in the read data on the multiplexer's full address decode while the change script, like the clear,
used the partial one (fixed in the RTL by ``a3ce18f``). The check then left the flag register without a partner under
its spare name, so the script now gives the seven spare registers that it takes the names of their RTL registers, in
place and on their clock leaves, and the frozen check allows those names. With the names, the check found that the
flag itself differed: since sb3 the script had taken the decode's address bits in the complement of the polarity that
the AND needs. The project's own equivalence runs had ended without an answer on those layouts. sb11 takes the right
polarity:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 292 s
   PASS  frozen       8 of 8 items passed, 445 s
           note: clock_tree: frozen.except allows 14 changes
           note: placement: frozen.except allows 7 changes

The equivalence checker also proves sb11's netlist equal to the stepping-B RTL (``make stepping-b-checks``, mode
replace, scan_en held at 0), and the GDS comparison passes. The slack, electrical and routing checks of sb11 are
not recorded: their run on sb11 had not ended when this record was written.

Patches on the frozen sources
-----------------------------

Until ``1cc4336`` the two changes sat in revision A's RTL, testbench and model behind the define ``STEPPING_B``.
Commit ``34ba32b`` moves them into eco/stepping_b (one patch for rtl/, one for tb/), which make applies to a copy in
build/eco_b, and returns rtl/ and tb/ to their text of ``f82eb6a``. The stepping-B text of the copy has no define,
and the model and the paused-grant run lose their revision-A branches. Both netlists were synthesized at four threads
before the move (from ``9a676df``, with the define) and after it, and compared with ``cmp``:

============ ===================================== ====================================== =========
Netlist       Before (define)                       After (patches)                        Cells
============ ===================================== ====================================== =========
revision A    sha256 ``dd96aa304bc7...``             byte-identical                         105,026
stepping B    sha256 ``54ca35eed635...``             byte-identical                         104,458
============ ===================================== ====================================== =========

Because the netlists are unchanged, the layouts, equivalence results and figures above stand, and equivalence was
not run again. The bench passes 12 of 12 runs for each revision (``make bench``, and the same with
``DESIGN=designs/corwen_sch_b.json``), and the sign-off command, run with ``--only lock,design,bench -j 4`` on each
configuration after make had built the copy, gives:

.. code-block:: text

   corwen_sch     PASS  lock  2 of 2    PASS  design  14 of 14    PASS  bench  16 of 16 (155 s)
   corwen_sch_b   PASS  lock  1 of 1    PASS  design  14 of 14    PASS  bench  16 of 16 (179 s)

A patch whose first context line was changed applies with fuzz 1 by default, and make refuses it
(``make stepping-b-bad-patch``: ``1 out of 1 hunk FAILED``). ``make signoff-b`` was not run, so the layout of
stepping B was not rebuilt on this commit.

The change script on the new clock structure (sb12)
---------------------------------------------------

Revision A's clock structure changed after sb11 (runs/idle-power.rst, layout d18): most spare flops now hang on
gated leaves, the free spare flops are the 56 at the read multiplexer and the departure intake, and the free-running
trees are delayed at their roots. The first run of the change script on d18 stopped because a spare register's
clock net no longer had the tree builder's name (``clknet_*_clk``). The script now traces each spare flop's clock to
a free leaf, takes spare flops only from free leaves, counts an output port as a load when it judges a copy's slack,
and takes the nearest copy that keeps 40 ps, else 25 ps, else 10 ps. Before the last change it took the second
grant-bit copy from the net to the ``grant_data[11]`` pin, 300 um from the flag, and missed by 132.6 ps.

=============== ================================================ ========== ========= ============== =====
Layout           Change                                           Setup      Hold     Spare gates    DRC
=============== ================================================ ========== ========= ============== =====
sb11             on the release layout of f82eb6a                 +6.1 ps    +8.4 ps  27 and 28      0
sb12 (first)     on d18, grant bit taken from the pin's net       -132.6 ps  +7.8 ps  27 and 28      0
sb12             on d18, copies judged with ports and by tiers    -39.2 ps   +7.8 ps  27 and 28      0
sb13             as sb12, carry into bit 13 from bits 9 to 12      -6.5 ps    +7.8 ps  30 and 28      0
sb14             as sb13, tight address bits by their complement   -57.3 ps   +7.8 ps  30 and 28      0
sb15             as sb13, tight address bits through inverters     +5.2 ps    +7.8 ps  30 and 30      0
=============== ================================================ ========== ========= ============== =====

Change b meets setup in sb12. Change a misses on the carry ripple into bit 13: the carry register, a spare flop on
a free-running tree, is clocked at 354.0 ps and the stage-2 registers that capture the sum at 303.0 ps at SS, so the
five spare gates of the ripple (111 to 118 ps each) have 51 ps less than in sb11. The script was not changed further
after sb12, the equivalence check and the GDS comparison were not run on sb12, and stepping B is not signed off on
the new revision A.

.. code-block:: text

   u_datapath.u_estimator_pipe.carry_9_n$_DFF_P_/QN   178.3   532.3
   spare_115_nand2/Y   118.5   650.8    spare_105_nor2/Y   112.1   762.9
   spare_90_nand2/Y    116.7   879.6    spare_104_nor2/Y   111.1   990.7
   spare_95_xor2/Y     114.9  1105.6    e3_length_port[13]/D  1111.3, required 1072.1, slack -39.2

In sb13 the carry into bit 13 no longer ripples. Two NAND2 and a NOR2 form the AND of bits 9 to 12 of stage 2, and a
NAND2 joins it with the registered carry, so bit 13 is two gates from the carry register. Change a then takes 30
spare cells, the limit, and its worst path keeps +145.3 ps. The layout's worst setup path, -6.5 ps at SS, is now one
of revision A's own, from ``u_handshake.access_address[15]`` through the register decode to
``u_selector.grant_data[1]``, with four more like it down to -5.3 ps. The spare gates of change b's address decode keep
149.7 ps or more, and which of the change's taps or rerouted wires slows this path was not found in the session
that made sb13. Equivalence, the GDS comparison and sign-off were not run on sb13.

The layouts sb13 to sb15 were made again from revision A's layout d18, rebuilt by ``make pnr`` at four threads with
the same ``6_eco.def`` (SHA-256 ``5ad01692...``) as the clean clone of ``6350029``. The path above, timed on revision A
and on sb13 with the same script, shows the cause: the tap on the register's own QN net.

.. code-block:: text

                                                  revision A             sb13
                                                  cap    delay  time     cap    delay  time
   access_address[15]/QN (SDFHx1)                 3.0    76.7   411.8    7.3   101.1   436.7
   _15743_/Y (AND4x1)                             1.2    37.4   449.2    1.2    47.7   484.4
   grant_data[1]/D, slack                                        +29.4                  -6.5

The decode takes bits 13, 14 and 15 of the access address on their registers' QN nets, each with 26 to 32 ps to spare,
since they have no other copy of that polarity. The first-level NAND2 gates stood 14 to 20 um away, because only two
spare groups lie beside the address registers, and the added 4.3 fF on an x1 QN cost 36 ps there. Bits 13 and 15
each also drive an inverter of revision A whose output keeps 609 and 610 ps; bit 14 has none.

In sb14 the decode took bits 13 and 15 by their complement, from those inverters, into a NOR2. Six true and two
complement terms make a tree of four levels instead of three, and the decode's result then has the other polarity,
which moved the gate that joins the access start to a spare far away (``spare_26_nor2``, 138 ps). The change's own
read path from ``access_address[2]`` to ``access_read_data[7]`` missed by 57.3 ps.

In sb15 a term whose own polarity keeps less than 40 ps, while a copy of its complement keeps 40 ps, is taken through
a spare inverter from that copy, so the tree keeps its three levels and the register's QN gets no load. The first
level pairs the terms tightest first, and puts a gate beside its tighter term when that term keeps less than 40 ps
(bit 14, whose QN still takes one tap). Change b then takes 30 spare cells, the limit, with 85.3 ps or more on each
of its gates' paths. The layout's worst setup path keeps +5.2 ps at SS, from ``u_selector.grant_data[12]`` through a
change-b tap, against revision A's +7.3 ps on the same extraction; hold keeps +7.8 ps at FF.

On sb15, ``make stepping-b-checks`` passed: the equivalence checker proved the changed netlist equal to the
stepping-B RTL (mode replace, scan_en held at 0), and the GDS comparison found no differing polygon on the 19 base
layers over 304 cells and M1 over the whole layout.

Whole sign-off run of stepping B (commit 2a4c4a5)
-------------------------------------------------

``make signoff-b THREADS=4 SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record`` from a clean clone of ``2a4c4a5`` rebuilt layout d18
and sb15 (its ``7_stepping_b.def`` is byte-identical to the one above), passed ``stepping-b-checks`` (equivalence and
the layer comparison) and ran the sign-off command on signoff/corwen_sch_b.toml in 11,309 s:

.. code-block:: text

   SIGNOFF FAIL corwen_sch_b (not signed off): 25 passed; failed: power, ir, parasitics
   PASS  frozen 8 of 8, equiv 6 of 6, rtl 6 of 6, bench 16 of 16, gatesim 24 of 24, slack 42 of 42, electrical 13 of 13
   PASS  drc 3 of 3, lvs 7 of 7, routing 6 of 6, clocks 16 of 16, sdc 21 of 21, mutants 2 of 2, goals 2 of 2, and others
   ERROR power, ir: the parasitics do not fit the layout (instance u_regs.pause_sampled\[2\]$_DFF_P_:SI not found)
   FAIL  parasitics: 17 of 132905 loaded nets have no or partial parasitics: _00171_, clknet_leaf_1_clock_tap_0_free_clock,
         scan_enable_0_36, scan_enable_0_37, scan_enable_0_38 and 12 more
   idle power (make stepping-b-idle-power): 15.3%, IDLE POWER FAIL

The cause is in the change script. The database holds synthesized register names with their brackets escaped
(``access_address\[0\]$_SDFFE_PP0P_`` in the DEF), but the script renamed the seven spare registers to names with bare
brackets (``pause_sampled[2]$_DFF_P_``). The netlist writes both forms alike, so equivalence and the frozen check
passed, but the DEF and the parasitics named the renamed registers differently, and the 17 nets on their pins had no
parasitics that the layout could match. The script now escapes the brackets of the names it gives. Run again on d18
(sb16), the DEF holds the escaped names and the timing is unchanged (+5.18 ps setup, +7.82 ps hold). Neither
``stepping-b-checks`` nor the sign-off command was run on sb16 at that commit.

Sign-off of sb16 in the release run of ``1b03de4``
--------------------------------------------------

``make signoff-b`` from a clean clone of ``1b03de4`` rebuilt d18 and sb16, passed ``stepping-b-checks``
(equivalence with the stepping-B RTL and the layer comparison) and ran the sign-off command on
signoff/corwen_sch_b.toml, which ended in ``SIGNOFF PASS corwen_sch_b: 28 passed`` after 10,486 s
(runs/signoff-release.rst, Stepping B in the release run of ``1b03de4``). The power, ir and parasitics checks that
failed on sb15 passed: 62.489 mW, 0.90% on VDD and 0.92% on VSS. Per mode and corner:

========= ============ ============ ============ ============ ============ ============
Mode      Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
========= ============ ============ ============ ============ ============ ============
func      +9.5 ps      +93.9 ps     +140.5 ps    +20.5 ps     +12.1 ps     +7.8 ps
shift     +554.1 ps    +657.5 ps    +697.3 ps    +20.5 ps     +12.1 ps     +7.8 ps
========= ============ ============ ============ ============ ============ ============

The same run measured idle power with the same script and bench runs as revision A (``make stepping-b-idle-power``):
2.6850 mW idle against 17.5394 mW at full load, 15.3%, over the 15% target, as in sb15.

Stepping B on layout r1
-----------------------

On the repaired RTL's layout r1 the change script first stopped where it enters the flag into the STATUS read data,
since the next value of ``u_regs.access_read_data[7]`` now comes from an AO21 with a late B input rather than an
OAI21. The script of ``4873acb`` ORs the read term into that AO21's A inputs through two spare AO22s, decodes STATUS
in one tree of 8 gates, puts the reset into the flag's own next value, and takes the pause samples only from copies
beyond revision A's failing pause paths. It runs in under a minute at six threads, and ``make stepping-b-checks``
passes: the changed netlist is equal to the stepping-B RTL, and the two GDS differ in no polygon below V1.

Change a takes 30 gates and keeps +109.4 ps at SS. Change b takes 28 gates and misses setup:

.. code-block:: text

   pause_sampled[0]              +131.1 ps
   pause_sampled[3]               +60.4 ps
   pause_sampled[1]               -44.1 ps
   pause_sampled[2]               -96.2 ps
   grant_data[12] to the flag    -418.3 ps
   read path to access_read_data[7]  -106.3 ps

The only spare flops on free clock leaves stand in two groups (around x 82 to 107, y 36 to 60 um, and the south-west
corner), 84 um or more from the pause pins' copies and 170 to 200 um from the grant registers, and x1 spare gates
cannot carry the signals that far in a cycle. Long taps on grant-bit copies also reach 340 to 727 ps of slew, and one
scan input of ``u_status`` misses by 119.3 ps. Closing change b needs free-clock spare flops near the pause pins and
the grant registers in revision A's layout.

Stepping B on layout y4 (sb17 to sb25)
--------------------------------------

On layout y4 of the repaired RTL the change script of ``0c1f500`` missed setup by 363.3 ps (runs/rtl-repairs.rst,
Stepping B on y3 and y4). Each run below is one run of the change script on the same y4 database, with the flow's
extraction (two corners in one session, SS setup and FF hold), at four or eight threads.

====== ====================================================================== =========== ========= ==========
Run     Change                                                                 Setup (ps) Hold (ps) Cells a/b
====== ====================================================================== =========== ========= ==========
sb17    paused grant registered, select beside the grant registers, samples    -470.6     -15.8     30/28
        two cells from the pins, a spare inverter halfway on each sample
sb18    select beside the grant counters, samples from inverted copies three   -167.6     +8.2      30/23
        or more cells deep
sb19    samples from true copies beside free flops, tap and slack weighed      -162.1     +8.1      30/24
sb20    change a's carry gates beside the carry before them                    -135.2     +8.2      30/24
sb21    carry registers first, carry chains before the other gates of a        -53.3      +8.2      30/24
sb22    both chains' carry gates in turn, sums after them                      -14.9      +8.2      30/24
sb23    stage-2 bits of inverted polarity from the registers' own outputs      +0.9       +8.2      30/24
sb24    as sb23, sum nets routed at twice the spacing                          +0.9       +8.2      30/24
sb25    as sb23, M2 to M5 at 85% of their capacity for the rerouted nets       +0.9       +8.2      30/24
====== ====================================================================== =========== ========= ==========

Revision A reads +1.4 ps setup and +8.2 ps hold on the same extraction. The worst path of sb23 is revision A's own.

The flag's set path had run from the grant registers in the north-east to a flag between them and the pause pins on
the west edge, and its taps on the grant registers' outputs slowed revision A's paths to the grant counters. The
RTL of ``97067b0`` registers the paused grant (``paused_hit_n``) and sets the flag one edge later, so that the flag,
its clear and its read stay beside the STATUS read register in the south-west. The grant counters, about 50 um from
that register, already receive both polarities of the two port bits and the valid bit from the grant registers, so
the select stands beside them and taps those copies (sb18), which keep 37 to 96 ps. In sb17 the select beside the
grant registers had tapped a copy 80 um away on the way to the counters (``rebuffer97909``), and the NAND2 that drove
the registered paused grant 116 um reached 433 ps of slew.

Each pause pin's buffer tree reaches every status group, and copies three or more cells deep pass within 1 to 6 um of
the free spare flops between the selector and the counters. The samples take those copies (sb19), whose depth also
gives the hold time that the copies two cells from the pins lack at FF (sb17: -10.1 ps at FF, -8.3 ps at SS). A
single-corner SS session reads revision A's own pause paths the same before and after the taps (worst -8.7 ps at
``u_status.g_group[11].tenant_closed[14]`` on both, the reference-pin difference of runs/rtl-repairs.rst):

.. code-block:: text

   pause 0 sampled from net99879, 0.8 um from a free flop at 90.4 56.6 um, which keeps 23.2 ps
   pause 1 sampled from net99895, 6.4 um from a free flop at 106.2 48.7 um, which keeps 12.9 ps
   pause 2 sampled from net85924, 3.5 um from a free flop at 90.1 52.5 um, which keeps 32.5 ps
   pause 3 sampled from net85928, 4.3 um from a free flop at 86.4 56.6 um, which keeps 24.0 ps

Change b then takes 24 spare cells (18 gates and 6 registers), with 38.4 ps or more on every path through them.

Change a missed by 158.6 ps on y4 because its gates were taken in the order of the RTL: the stage-1 gates took the
spare groups nearest the stage registers, and each chain gate went to the nearest group left around the middle of
the stage-2 registers, 12 to 40 um from the gate before it. Taking the two carry registers first, then both chains'
carry gates one step of each in turn, then the sums and last the stage-1 gates, which have 360 ps to spare, brought
the chains to -14.9 ps (sb22). The remaining delay was on the first gate of each chain, whose stage-2 bit came from a
copy that also drives the long wires to the E3 copies and arrives 100 to 130 ps after the register's own output. In
sb23 a stage-2 bit of inverted polarity comes from the register's output while that keeps 40 ps:

.. code-block:: text

                                        sb22                      sb23
   bits 5 to 8, worst path              -14.9 ps (e3_length_*[8])  +26.8 ps
   bits 9 to 13                         +56.4 ps                   +56.4 ps or more
   change b                             +38.4 ps or more           +38.4 ps or more
   design, setup SS / hold FF           -14.9 / +8.2 ps            +0.9 / +8.2 ps

Each sum gate of change a drives the three multiplier copies of its E3 length bit, which lie up to 110 um apart on
y4 (the tenant and leaf copies near x 140 to 167 um, the port copy near x 55 to 91 um), and an x1 XOR2 then exceeds
the 320 ps slew limit at SS on seven of the eleven sums (a timing session with the limit set on every pin, on sb23):

.. code-block:: text

   spare_142_xor2/Y (sum 10)   362.3 ps     e3_length_leaf[10]/D   364.6 ps
   spare_144_xor2/Y (sum 5)    358.7 ps     e3_length_port[5]/D    362.9 ps
   spare_122_xor2/Y (sum 4)    337.3 ps     e3_length_port[4]/D    340.4 ps
   spare_143_xor2/Y (sum 11)   332.4 ps     e3_length_port[11]/D   333.8 ps
   spare_133_xor2/Y (sum 12)   327.6 ps     e3_length_leaf[12]/D   329.1 ps
   spare_119_xor2/Y (sum 13)   323.4 ps     e3_length_leaf[13]/D   325.2 ps
   e3_length_port[3]/D         320.7 ps

Routing those nets at twice the spacing (sb24) made the detours longer and the worst slew 382.2 ps, and lowering the
capacity of M2 to M5 for the rerouted nets (sb25) gave 380.7 ps. Three more arrangements were run after the sign-off
run of sb23 had measured the slews (below), each with the timing session above:

====== ====================================================================== =========== ==============
Run     Change                                                                 Setup (ps) Worst slew (ps)
====== ====================================================================== =========== ==============
sb26    each sum gate inside the box of its three copies where one is free     +0.8       370.0 (sum 5)
sb27    the sum drives revision A's buffer or inverter pair to the port copy,  -436.7     ..
        and the counters' copy moves to the raw bit
sb28    as sb27, only where those cells drive nothing else                     -140.3     ..
sb29    carry into bit 13 from the carry into bit 11 (two gates, not four),    +0.9       407.8 (sum 5)
        the two cells saved doubling the sums of longest span, sb27 on bits
        3 and 4, sum gates inside the boxes
====== ====================================================================== =========== ==============

In sb27 some of the rewired cells also drove stage-2 bits that chain gates read, so those gates read sums in place
of stage bits, and sb28 rewires only cells that drive nothing else. In sb28 the two inverters of revision A on the
port path of bit 12 added 200 ps to a path with 56 ps to spare. In sb26 and sb29 the sums placed first took the spare
groups inside the boxes, and the sum of bit 5 went to a group 6 um outside its box, with a longer route than in sb23.
None of these is in the script, which stays at sb23.

Revision A's layout decides this miss: the port copy of each length bit and the other two sit at opposite ends of
the datapath, and every spare cell is x1. Closing it takes either a second driver for four sums, beyond the 30 cells
of change a, or a revision A layout that keeps the three copies of each bit within about 80 um of each other.

Paused-grant flag under a fabric reset (y5 to y7, sb30)
-------------------------------------------------------

The core cleared the paused-grant flag when it took a read of ``STATUS``. A fabric reset that aborted the read after
that point, so that its data never reached the bus, lost the report, and nothing on the core side could tell such a
read from one that ended. The mend keeps what a read returned in the core (``paused_offered``) until the fabric side
shows that the read's data reached the bus. That side keeps a record without reset in two ``hclk`` registers
(``ended_before`` and ``undelivered``), set when a data phase with wait states ends at an edge with the fabric out of
reset and no request up, and cleared while a request is up. Two core flops take it over, and its rise drops the held
grants. Grants that no rise dropped return with the next access that the core takes. The rise comes within four core
cycles of the read's last ``hclk`` edge and the next access eight or more cycles after it, so the two never meet.

The bench's ``paused_flag_reset`` run now puts ``hresetn`` in every wait state of a ``STATUS`` read, in its last cycle
before and after the falling edge, 0 to 30 ps before and after the rising edge that ends it, and in the cycles after
it, 40 trials in all, and fails a report that is lost or given twice. The bench's AHB master counts a transfer done
only if ``hresetn`` is still high at that rising edge.

============================== ============ ========== =============
RTL                             Judged        Lost       Given twice
============================== ============ ========== =============
stepping B of ``baa9e57``       40            27         0
stepping B of ``5a3bc32``       40            0          0
============================== ============ ========== =============

Both benches pass all 12 runs with the mend, revision A's with the changed master.

The record needs two spare flops on ``hclk``, and every spare flop of layout y4 is on the core clock. The same
placement with every fourth spare flop at the read multiplexer on an ``hclk`` leaf, and with the sum gates of change a
at ``XOR2x2``, missed setup by 47.7 ps (y5), and without the wider gate by 14.5 ps (y6). The spare groups and the scan
chains differ, and from the clock tree on these layouts were different ones: y6 read -44.9 ps after the tree against
+2.6 ps for y4. Layout y7 leaves stages 1 to 5 of y4 as they were and moves the same eight flops at the end of the ECO
stage, each onto the leaf and into scan chain 0 ahead of its nearest ``hclk`` register. It reads y4's +1.42 ps setup
and +8.22 ps hold.

======== ======================================================================== ========== ========= ===========
Run      Change                                                                   Setup (ps) Hold (ps) Gates a/b
======== ======================================================================== ========== ========= ===========
sb30     the record, its synchronizer and the held grants on layout y7            +0.89      +8.21     28/29
======== ======================================================================== ========== ========= ===========

Change b now takes 29 spare gates and 12 spare registers (10 on the core clock, 2 on ``hclk``), and change a 28 gates
and 2 registers. The script's budget check counts gates, the unit of the requirements, and counts registers apart;
until ``2bba1ee`` it counted both against the 30. ``make stepping-b-checks`` passed on sb30: the changed netlist is
equivalent to the stepping-B RTL of ``5a3bc32``, and the two GDS differ in no polygon below V1.

Change a is the same on y7 as on y4, so its slews stay over the limit. The flow's timing session reads the sums of
bits 5 and 10 at 363.6 and 361.4 ps at their copies' inputs, of bit 12 at 341.4 ps and of bits 11 and 4 at 335.9 ps
(on sb23 the same session read these sums 9 to 36 ps above the sign-off command).

With registers counted apart, change a has two spare gates in hand, so two arrangements that give the longest sums a
second gate for the port copy were run on y7 (the script of sb30 otherwise, the same timing session):

====== ====================================================================== =========== ==============================
Run     Change                                                                 Setup (ps) Slew over 320 ps (session)
====== ====================================================================== =========== ==============================
sb31    carry into bit 13 from the carry into bit 11 (two gates, not four),    -132.1     ..
        a port gate for the sums of bits 10, 5, 11 and 4
sb32    a port gate for the sums of bits 10 and 5                              -51.1      sums 4, 11, 12, 13 (to 350.3)
====== ====================================================================== =========== ==============================

In sb31 the carry into bit 11 drove the next ripple gate and the new carry gate, and the ripple's x1 gates, 126 to
192 ps each over their wires, missed by 132 ps. In sb32 the second gates loaded the carries and stage bits of bits 10
and 5, and the sums placed after them took groups farther away, so bits 4 and 11 got worse. Neither is in the script,
which stays at sb30.

Change a within the slew limit (sb33 to sb40)
---------------------------------------------

An x1 gate's rising output reaches 320 ps at about 22 fF at SS, whatever its input slew, and a sum net that spans the
three copies of a length bit holds 16 to 22 fF of wire. On sb30 the sign-off command's extraction gave these nets 0.88
to 0.97 of the flow's capacitance (the two SPEF files of the clean clone of ``eecccae``), so the flow's timing session
reads their slews a few percent high. Each run below is one run of the change script on layout y7, with that session;
the slew column is the worst on change a's nets.

====== ====================================================================== =========== ========== ============ =======
Run     Change                                                                 Setup (ps) Change a   Slew (ps)    Gates
                                                                                          (ps)                    a/b
====== ====================================================================== =========== ========== ============ =======
sb33    a second XOR beside the sums of bits 10 and 12 drives their port       -133.7     -133.7     374.5 (5)    30/29
        copies, and every sum takes the free XOR nearest the box of its loads
sb34    second XORs for bits 5, 10, 11 and 12, the carry into bit 13 from the  -135.4     -135.4     360.5 (3)    30/29
        carry into bit 11 (two gates, not four), sums placed as on sb30
sb35    as sb34, each port copy driven from its sum through the AND-OR spare   -89.0      -89.0      358.8 (3)    30/29
        of the sum's group, wired as a buffer
sb36    as sb35, stage-2 bits from their registers or the inverters on them,   +0.87      +75.9      432.5 (4)    30/29
        and each buffered sum beside its inputs
sb37    as sb36, the carry into bit 4 registered from stage 1, and bit 4's     +0.89      +80.6      350.7 (3)    30/29
        port copy buffered too
sb38    as sb37, the sums of bits 3 and 13 inside the box of their copies      +0.90      +81.7      332.1 (13)   30/29
sb39    as sb38, the buffers on bits 4, 8, 11, 12 and 13 instead               -135.9     -135.9     410.9 (5)    30/29
sb40    as sb38, a um outside the box weighed 20 times a um from the inputs    +0.89      +84.0      311.5 (3)    30/29
====== ====================================================================== =========== ========== ============ =======

Hold stayed at +8.2 ps in every run, and revision A reads +1.42 ps setup on the same extraction, so a setup figure of
+0.9 ps is revision A's own path.

A second XOR at the port copy (sb33, sb34) hangs on the same carry as the sum. The chain gates of bits 10 to 12 then
drove 14 to 16 fF each and took 125 to 175 ps a gate, against 65 to 87 ps on sb30, and the port paths of bits 12 and
13 missed by 135 ps. Driving the port copy from the sum through a buffer adds no load to the chain (sb35). An
``AO22`` with both AND inputs of one pair on the sum and the other pair on its tie net is a buffer, and each spare
group holds one beside its XOR. The total wire that the two gates drive is the same as the sum's alone on sb30, so
the buffer costs only its intrinsic delay.

The first gate of carry chain B took bit 9 from the relay buffer to the port copy, which arrives 86 ps after the
inverter on the register's output, because the script took the nearest copy. From sb36 on, a stage-2 bit comes from
its register's output or that inverter while these keep the 40 ps margin, and the chain's last carry is 100 ps
earlier:

.. code-block:: text

                                 sb30                 sb35                 sb40
   bit 9 at chain B's first gate load_slew82174 599.2 load_slew82174 576.4 _0210_ 498.5 (arrival, ps)
   bit 12 port copy, slack       +59.7                -89.0                +84.0

The five buffers need five gates. Two come from the carry into bit 13, and the third from the carry into bit 4,
which the RTL now registers from stage 1 (``carry_4_n``, a stage-1 NAND that the carry into bit 5 already had), so
that bit 4's sum is one XOR of its stage bit and the register. Change a then takes 30 gates and 3 registers. Which
five bits get the buffers decides the rest: on sb39 the buffers went to the five longest boxes of copies, and the
unbuffered sums of bits 5 and 10 took XORs outside their boxes, up to 411 ps. On sb40 the buffers stay on bits 4, 5,
10, 11 and 12, where sb30 and sb37 read the highest slews, and the sums of bits 3 and 13 take the free XOR inside their
boxes first. The slews of change a's nets on sb40 at SS (the flow's session, every pin at or above 290 ps):

.. code-block:: text

   sum 3   leaf 304.7  tenant 304.7  port 311.5
   sum 4   leaf 303.3  tenant 302.8  (port copy through the buffer 212.0)
   sum 6   leaf 301.4  tenant 300.9  port 300.0
   sum 7   leaf 294.8  tenant 294.6  port 294.4
   sum 5   leaf 294.6  tenant 294.3  (port copy through the buffer 204.1)
   sum 8   leaf 292.6  tenant 292.5  port 292.6

The other copies read 289.1 ps or less, and the buffered port copies 166.8 to 233.0 ps. The session's slew report
with the 320 ps limit on every pin lists 14 pins on both revision A (y7) and stepping B (sb40), all of them SRAM
write-data inputs of revision A, which the sign-off command judged within their limits on y7. ``make
stepping-b-checks`` passes on sb40 (equivalence with the stepping-B RTL of ``c8921e6``, no difference below V1), and
stepping B's bench passes 12 of 12 runs on that RTL.

Stepping B on layout y8 (sb41)
------------------------------

Layout y8 differs from y7 in its ECO stage alone (runs/rtl-repairs.rst, Clock insertion on layout y8), so the change
script of sb40 ran on it unchanged, at four threads, in a clean clone of ``ce0f35b`` with y8's build folders:

.. code-block:: text

   Stepping B: change a takes 30 spare gates and 3 spare registers
   Stepping B: change b takes 29 spare gates and 12 spare registers
   Stepping B: 178 nets to route again
   worst slack max 2.42
   worst slack min 8.21

``make stepping-b-checks`` passes: the equivalence checker proves the changed netlist equal to the stepping-B RTL,
and the comparison with y8's GDS finds no difference below V1.

The sign-off command's slack and electrical checks alone (``signoff run signoff/corwen_sch_b.toml --only
slack,electrical``) passed on sb41, beside revision A's whole run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed (slew/func/SS: 0 pins over; worst
         u_datapath.u_estimator_pipe.e3_length_port[13]$_DFF_P_/D 0.2955 ns, at most 0.32)
   PASS  slack        42 of 42 items passed
   figures: period_ns=0.84 setup_slack_ns=0.009359 hold_slack_ns=0.007303

The whole sign-off run of stepping B on sb41 has not been made.


Stepping B on layout y9 (sb42 to sb50)
--------------------------------------

Layout y9 comes from a netlist of small inverting cells (runs/rtl-repairs.rst, Small inverting cells), so the change
script met other cells and other slack. The script of ``963906f`` accepts only an AND-OR cell ahead of the read data
register's bit 7, and on y9 that bit's next value comes from an OAI22xp5, ``~((A1 | A2) & (B1 | B2))``, whose A2 is
the register's own output. Each run below is the change script on the routed y9 (run x1 of that record), at four
threads, with the flow's slack on the script's own extraction:

====== ======================================================================= =========== ========= =========
Run    Change                                                                  Setup (ps)  Hold (ps) Gates a/b
====== ======================================================================= =========== ========= =========
sb42   the read term ORed in at the register's D in one AO22                   -150.7      +8.98     30/29
sb43   as sb42, a tap's fallback copy chosen by its slack after the wire       -150.5      +8.99     30/29
sb44   as sb43, each status gate where both terms keep most slack after taps   -61.9       +8.98     30/29
sb45   as sb44, an inverter of the near complement for a far signal            -33.2       +9.00     30/30
sb46   as sb45, the complement of the read term ANDed into group A in one      -1.17       +8.98     30/30
       AO22; the status tree takes access start in its other polarity
sb47   as sb46, taps at 1.5 ps a um; the select's copies that keep 40 ps first -6.32       +9.01     30/30
sb48   as sb47, the select's copies by slack after the wire to the flag        -17.4       +9.01     30/30
sb49   as sb46, taps at 1.5 ps a um                                            -1.30       +8.99     30/30
sb50   as sb49, a second pass that takes each select bit's copy with most      -0.62       +8.98     30/30
       slack after the wire to the select (``c06ce54``)
====== ======================================================================= =========== ========= =========

The causes, read on the reports of each run:

* The AHB address registers lie at the west edge, 11 to 19 um from it, and the register block's decode 60 um east
  of them. Their copies near the registers keep 25 to 38 ps (one 77 ps); the decode's inverters keep 35 to 61 ps. The status
  gates went to the middle of their terms' registers, where no copy kept the margin with its wire, and the fallback
  took the copy with most slack: ``u_regs._0005_``, an INVx1 in the decode 62 um away, whose load rose from 1.8 to
  16.6 fF and whose delay from 54 to 161 ps (sb42, -150.7 ps at ``access_read_data[7]``). The script now weighs a
  tap's wire by the driver's strength and places a status gate where both of its terms keep most slack after their
  taps (sb44).
* The access start register's true value has copies only in the decode, 50 um from the flag. A gate far from every
  copy of a signal now takes a spare inverter of the signal's complement beside it (sb45).
* The ORed read term at the register's D added 68 ps to a D that kept 39 ps (sb45, -33.2 ps). The read term now
  enters the OR-AND-invert cell's group A, which keeps 173 ps: a NAND2 gives the term's complement, and one AO22,
  ``(A1 & ~t) | (A2 & ~t)``, drives both A pins, two gates where ANDing each A input would take three. The status
  tree of nine true terms took nine gates; with access start in its other polarity (a copy that keeps 588 ps) it
  takes eight, so change b stays at 30 (sb46).
* The copies of ``grant_data[12]`` at the port counters keep 20.5 ps, and the select's taps on them left -1.3 ps
  (sb49). A second pass takes for each select bit the copy that keeps most slack after its wire to the select: port
  bit 12's complement then comes from ``_08900_`` (139 ps, 74 ps after its wire) (sb50). Choosing by the distance to
  the flag instead moved the select and lengthened other taps (sb47, sb48).

What is left on sb50 is one endpoint at -0.62 ps: ``u_selector.grant_data[11]`` to
``u_counters.g_port[2].grants_q[29]``, through the register's own output, an SDFHx3 at (141, 127) um that the select at (87, 26) um
taps, since the register has no other copy of that polarity. A spare inverter from the other polarity would
make change b 31 gates. The flow's extraction has read stepping B's setup lower than the sign-off command on the
layouts so far (sb41: +2.42 ps in the flow, +9.36 ps in the sign-off command's slack check).

Checks on a clean clone of ``16370fd``, whose ``make pnr`` and ``make stepping-b`` gave y9 and sb50 with the figures
of x1 and of the runs above (``16370fd`` differs from ``c06ce54`` in a comment of the change script):
``make stepping-b-checks`` passes (the equivalence checker proves the changed netlist equal to the stepping-B RTL, and
the comparison with y9's GDS finds no difference below V1), and the router reports no violation. The sign-off
command's slack and electrical checks alone (``signoff run signoff/corwen_sch.toml --only slack,electrical`` and the
same with ``signoff/corwen_sch_b.toml``, two checks at a time, each with its own output folder) passed on both
revisions of y9, beside the whole sign-off run of sb41:

.. code-block:: text

   corwen_sch (y9)     PASS  slack 42 of 42: setup func SS +10.59 ps (pause[1] to
                             u_status.g_group[10].tenant_closed[12]), TT +87.2 ps, FF +125.8 ps; hold SS +24.5 ps,
                             TT +14.8 ps, FF +8.94 ps
                       PASS  electrical 13 of 13 (worst slew scan_enable_2_2_buffer/A 284.2 ps at SS, at most 320)
   corwen_sch_b (sb50) PASS  slack 42 of 42: setup func SS +10.57 ps (the same path), TT +87.1 ps, FF +126.3 ps;
                             hold SS +24.5 ps, TT +14.8 ps, FF +8.89 ps
                       PASS  electrical 13 of 13 (worst slew 284.3 ps at SS)

The path that the flow reads at -0.62 ps is not among the sign-off command's worst on sb50.

Once the whole run of sb41 had ended, more of the command's checks ran on y9 and sb50 in the same clone (at
``d4d0419``, whose change script differs from ``16370fd`` in comments and gave the same sb50), again with ``--only``
and an output folder of their own, side by side:

.. code-block:: text

   corwen_sch (y9), -j 3   PASS  size, design, placement, structure, grid 7 of 7, equiv 6 of 6, macros 11 of 11,
                                 lvs 7 of 7, routing 6 of 6, rtl 7 of 7 (2,706 s; 16,197 of 16,269 registers'
                                 next states proved, 0 differences in 64 random runs), drc 3 of 3
   corwen_sch_b (sb50), -j 2 PASS  placement 4 of 4, equiv 6 of 6, frozen 8 of 8, lvs 7 of 7, routing 6 of 6,
                                 drc 3 of 3

Not run on y9 or sb50: bench, coverage, mutants, gatesim, crossings, power, ir, corners, parasitics, clocks, sdc,
constrained, exceptions and goals, and on sb50 also size, design, structure, grid, macros and rtl. No whole sign-off
run of y9 or sb50 has been made.
