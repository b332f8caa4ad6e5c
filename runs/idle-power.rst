Idle power and the frozen RTL
=============================

The idle power check compares the standard-cell power of the bench's idle run with that of the sustained workload,
both traced on the routed netlist and judged at TT with the same SDC. On layout ct3 it read 46.7% (9.21 mW idle,
19.73 mW full load). The idle report showed three causes: the clock tree above the 176 clock gates ran with no
traffic, 1,459 flops sat on the free clock, and the event and report input registers took the random values driven
between transfers, which reached every status group's decoders (about 0.7 mW of combinational power).

The RTL changes that followed load the input registers only with their valid bit, put single gates on the free
register groups (arbiter wait counters, initialization counter, the core side of the register interface), give the
sweep its own gated copy of the time base, and let both sweeps share one aging count. A second level of gates, one
per unit ahead of its group gates, was tried and taken out again.

====== ============================================= ========== ======== ============ ============ ==========
Layout  Clock gating                                 Insertion  Skew     Idle (mW)    Load (mW)    Idle share
====== ============================================= ========== ======== ============ ============ ==========
ct3     gates at the leaves (RTL of c727073)         329.6 ps   59.0 ps  9.21         19.73        46.7%
m1      unit gates ahead of the group gates          445.7 ps   93.8 ps  5.07         18.04        28.1%
m2      one level, group gates beside the unit gates 359.0 ps   70.8 ps  6.11         17.99        34.0%
m3      as m2, macro clock level chosen anew         357.1 ps   59.4 ps  ..           ..           ..
====== ============================================= ========== ======== ============ ============ ==========

Insertion and skew are at SS from the clock tree check, idle and load are at TT. In m1 the tree builder went from nine
to twelve levels (CTS latency 362 to 381 ps against 264 to 279 ps in ct3) to balance the gated units against the
rest, and the leaf-state read-data registers came last at 445.7 ps. With one level of gates (m2), the leaf
configuration macro of bank 7 was clocked at 288 ps, 28 ps ahead of the earliest register, because its buffer's level
was chosen by the smaller error at FF, 11 ps early against 13 ps late. Counting an early error double (m3) passed the
check with 0.6 ps to spare. The RTL of m2 and m3 is the frozen RTL (``67e24f3``); m3 differs only in the flow.

The idle figure of m2 by group (W):

.. code-block:: text

   idle  Sequential 1.382e-03  Combinational 0.738e-03  Clock 3.990e-03
   load  Sequential 7.052e-03  Combinational 3.374e-03  Clock 7.564e-03

The clock network is two thirds of the idle power: the tree above the gates, the macros' clock buffers (about
0.9 mW), the 230 spare flops (about 0.3 mW) and the 256 pause-term flops of the status groups (about 0.6 mW). Two
ways to gate the pause terms missed setup and were not kept: a copy of the pause pins in each group (33 ps into the
picks) and a gate enable formed from the pins (58 ps at the gate's early clock pin). Leakage is about 0.6 mW. Within
15% (2.7 mW), the remaining options are gating the macros' clocks with their banks' enables, leaving the spare flops'
clocks tied off until an ECO uses them, and gating close to the root without a second level, for example by cloning
the tree's upper buffers per unit. The section below takes up the macros, the pause terms and the spare flops.

Macro gates, pause terms, spare flops and leakage
-------------------------------------------------

The release run of 2092b63 read 33.8% (6.10 mW idle, 18.03 mW full load, TT). Its idle power by instance put 0.99 mW
in the 29 macro clock buffers, 0.50 mW in the 256 pause-term flops, 0.34 mW in the spare flops and about 2.8 mW in
143 leaf and 110 upper tree buffers that ran, many of them for those flops alone. Leakage was 0.67 mW, 0.62 mW of it
in SLVT cells. Four layouts followed, on one synthesis each of the changed RTL:

====== ========================================================= ========== ======== ========== ========== ==========
Layout  Change                                                   Insertion  Skew     Idle (mW)  Load (mW)  Idle share
====== ========================================================= ========== ======== ========== ========== ==========
g1      a gate per macro clock pin, pause terms gated by backlog 340.7 ps   48.3 ps  4.62       17.03      27.1%
g2      as g1, spare flops on gated leaves but at two clusters   336.5 ps   40.5 ps  3.58       15.68      22.8%
g3      as g2, intake spares gated, LVT swap after the ECO       379.9 ps   120.9 ps 3.46       16.04      21.6%
g4      one gate per macro, tap buffers at the branch drivers    327.9 ps   52.7 ps  3.36       15.97      21.0%
g5      as g4, every spare flop on the free clock again          358.8 ps   76.5 ps  4.44       17.00      26.1%
g6      as g5, the tree builder balancing the macro gates        322.1 ps   36.4 ps  4.26       16.90      25.2%
====== ========================================================= ========== ======== ========== ========== ==========

Gating the macros also takes their own power at full load from 183.7 mW to 27.3 mW (g4), which the ratio does not
count. In g1 to g3 the gates were wired straight onto the branch nets that the level search chose. In g3 twelve gates
from one BUFx4 net, up to 73 um away, gave it a 101 ps edge, and the read-pending flags below it came 40 ps late,
so skew failed. g1 and g2 had the same piles and passed by the tree's luck. In g4 a regfile's two clock pins share
one gate, and each gate hangs through a BUFx4 tap buffer placed beside the branch net's driver, so that its wire loads
the tap buffer instead of the tree. The LVT swap moved 12,040 of 27,675 SLVT logic cells and left setup at
+17.7 ps. Leakage fell from 0.53 mW in g2 to 0.40 mW in g4, and the SLVT share from 22.7% to 15.4%.

The whole sign-off run of g4's commit then stopped its equivalence check: 66 of the spare flops on gated leaves,
all behind gates of the datapath, had next states that the check left undecided, and an undecided point fails. On
the free clock, with the input tied low, a spare flop's next state is a constant, so g5 puts every spare flop there
again, and reads 4.44 mW in idle against g4's 3.36 mW. In g5 the hand-hung macro gates then arrived from 282.3 to 358.8 ps
against the registers' 307.8 to 340.4 ps, and skew failed again. In g6 the tree builder takes each macro gate as it
takes every other gate, and the macros arrive from 288.5 to 309.3 ps, inside the registers' spread. g6's flow is the
one that the release run uses.

The idle figure of g4 by instance class (mW, TT):

============================================== ======= ======
Class                                           Active  Power
============================================== ======= ======
leaf clock buffers (of 1,310)                   159     1.49
upper clock buffers (of 283)                    22      0.35
macro tap buffers                               27      0.24
clock gates (of 228)                            7       0.17
flops (of 14,750), 28 of them spares            254     0.54
other cells, mostly leakage                     ..      0.56
============================================== ======= ======

The tree still reaches every clock gate, the macros' tap buffers and about 230 flops on the free clock: the time
base, its copy, the aging count, the report and event input registers, the read-pending flags, the credit counter
and the spares at the read multiplexer. In g6 the 230 spare flops and their leaves run as well. Within 15% the idle
power of g6 would have to fall by another 1.72 mW. Gates ahead
of the group gates would stop most of the active leaves, but the one such trial (m1) took insertion to 445.7 ps, and
enables formed from the input pins missed their budgets (pause 58 ps, departure 45 ps). The target stays open after
three attempts: gates at the leaves with the input registers loading on valid (46.7% to 34.0%), a second level of
gates (28.1%, over the insertion limit), and these macro, pause-term, spare and leakage changes (21.0% in g4, 25.2%
with the spare flops on the free clock, which sign-off's equivalence needs).

Fourth attempt: a designed clock structure
------------------------------------------

The release run's idle figure put most of the idle power in the tree that reaches the 228 gates and the free flops.
Judged after the clock tree on the placer's wires (``CHECK_SPEF=placement``, a 51-second run of the idle power
check), the flow of ``9a676df`` reads 26.4% (4.48 mW idle, 16.98 mW full load), and its idle report splits as
follows.

======================================= ======== ==========
Class (flow of 9a676df, after the tree) Active   Idle (mW)
======================================= ======== ==========
leaf clock buffers (of 1,454)           154      2.04
upper clock buffers (of 271)            52       0.71
flops                                   576      0.83
clock gates                             228      0.19
other cells, mostly leakage             311      0.72
======================================= ======== ==========

The tree builder gives each gate its own arrival, from the depth of the tree behind it, so gates next to each other
still take separate leaves: after the gates were gathered at taps (d1, d2), 80 leaf buffers still drove gate clock
pins, at about 15 uW each. Merging those drivers after the tree (m) broke the balance (insertion 403.5 ps, skew
130.9 ps), and buffers placed at the taps ahead of the tree builder were not balanced by it (170 to 345 ps).

The structure that followed is built by the project's own scripts and is the one in doc/plan.rst:

* Placement gathers the gates of each data-flow region (leaf state, configuration and tenant, status and selector,
  datapath, intake and register interface) at taps, 24 gates a tap, by k-means on their placed centres. The gates of
  the 20 groups wider than 100 um stay amid their registers.
* The clock tree stage builds a trunk from ``clk`` at the north centre: a root buffer under the pin, three branch
  buffers, repeaters every 100 um, and at each of the 12 taps one buffer for the tap's gates and one for the free
  flops nearest the tap. The wide groups' gates hang on the branches, so that a gate takes the place of the tap level.
* The tree builder builds only the nets behind the gates (SLVT buffers), and then the free flops' nets and ``hclk``
  (LVT buffers, which are slower and draw less).
* Each tree is then delayed at its root, behind its gate, until its latest register is within 10 ps of the latest
  tree: a strong buffer first, then slower cells ahead of it (a hold buffer, ``HB4xp67``, where 85 ps or more are
  missing). Delay behind a gate stops with the gate in idle.
* Spare flops away from the read multiplexer and the departure intake hang on gated leaves outside the datapath. With
  them there, sign-off's equivalence passed (6 of 6 in 75 s, on layout d1).

Insertion and skew are at SS from the clock tree check, idle and load at TT, both on the placer's wires after the tree
unless the row says routed (flow's extraction after the ECO stage).

====== ======================================================== ========== ======== ========== ========== ==========
Layout  Change                                                   Insertion  Skew     Idle (mW)  Load (mW)  Idle share
====== ======================================================== ========== ======== ========== ========== ==========
base    flow of 9a676df                                          343.3 ps   21.5 ps  4.48       16.98      26.4%
d1      gates at 21 taps, spares on gated leaves                 332.8 ps   22.0 ps  3.69       16.45      22.4%
d1      routed                                                   319.0 ps   32.6 ps  3.47       16.12      21.5%
d2      24 gates a tap (12 taps)                                 336.2 ps   20.8 ps  3.47       16.31      21.3%
d2      routed                                                   326.1 ps   27.0 ps  3.33       16.09      20.7%
d3      48 gates a tap                                           405.7 ps   21.2 ps  3.46       16.11      21.4%
d6      scripted trunk, repeaters every 60 um, trees balanced    396.6 ps   30.3 ps  3.29       17.95      18.3%
d7      repeaters every 40 um                                    415.0 ps   31.0 ps  3.48       18.12      19.2%
d9      repeaters every 100 um, three branches                   388.8 ps   32.0 ps  3.20       17.78      18.0%
d10     as d9, slow delay cells for large gaps                   390.2 ps   31.2 ps  3.24       17.62      18.4%
d11     as d10, 12 gates a tap                                   399.0 ps   42.0 ps  3.43       17.80      19.3%
d12     as d10, wide groups' gates on the branches               383.1 ps   37.6 ps  3.14       17.60      17.8%
d13     as d12, groups wider than 70 um                          410.4 ps   32.6 ps  3.54       17.91      19.8%
d14     as d12, taps sized by gate count, LVT free trees         371.3 ps   27.7 ps  2.89       17.34      16.7%
d14     routed                                                   364.2 ps   39.0 ps  2.71       17.00      16.0%
d16     as d14, hold buffers as the slow delay                   396.8 ps   51.6 ps  2.81       17.14      16.4%
d17     as d16, routed, a fifth leakage round at 35 ps           377.5 ps   55.4 ps  2.68       16.89      15.9%
d18     as d17, pads led by a strong buffer, routed, in the      374.3 ps   49.4 ps  2.68       16.99      15.8%
        whole sign-off run of 295d8dc
====== ======================================================== ========== ======== ========== ========== ==========

A trunk of shorter segments was slower (d7), since the buffers' own delay, not the wire, sets the trunk's speed at
SS. With every gate at a tap, the gates of groups spread over the die (the estimators, the memory access and several
selector picks, 100 to 175 um across) set the insertion, because their trees must reach back across the region; on
the branches (d12) their trees start early enough. In d16 the hold buffers drove whole trees and their delay varied
with the load, so trees overshot the target by up to 33 ps; from d18 a tree's first delay cell is a strong buffer and
the slow cells go in ahead of it.

What is left in idle, and stepping B
------------------------------------

Stepping B (layout sb15, runs/stepping-b.rst) reads 2.685 mW idle against 17.54 mW at full load, 15.3%, by ``make
stepping-b-idle-power``, which runs the same script and bench runs on stepping B's layout and bench. Its idle power
equals revision A's to 1 uW; its full load is 0.55 mW higher, since the bench's workload runs other rates once the
preamble and gap count in each length.

The idle trace of sb15 was read once more with power by instance (an analysis session outside the flow, same corner,
constraints, extraction and trace), over the buffers, inverters, delay cells, clock gates and flops:

=========================================================== ======== ===========
Instances                                                    Count    Idle (uW)
=========================================================== ======== ===========
gate tap buffers (``clock_tap_*_gates``)                     12       385
trunk root, branches and repeaters                           6        203
free-flop tree buffers (``clock_tap_*_free`` and below)      60       454
delay cells at the trees' roots (``clock_pad*``)             543      74
flops above 0.5 uW (the free flops, about 1.6 uW each)       284      453
=========================================================== ======== ===========

A gate tap buffer in idle drives the clock pins of its 6 to 35 gates and their wire, up to 61 uW each, the largest
instances of the list.
A gate in place of that buffer, enabled by the OR of its group gates' enables, would stop it and the trunk's load
behind it in idle. The enables do not leave room for it: on layout d18 the worst enable of each tap keeps 20.0 to
65.3 ps at SS (read in the same kind of session), an OR of 6 to 35 enables takes three levels, and a gate one level
up sees its clock about one gate delay earlier, so the region's enable would have to come from a register one cycle
ahead, which is a change of the RTL's clock-gating enables. This was worked out from those figures and not tried in
a layout. Leakage at TT is about 0.24 mW by the kit's tables (the mean of each cell's leakage states, counted over
the routed layout's cells), 0.20 mW of it in SLVT cells: the gated trees' buffers and the logic on paths that the
leakage rounds left with less than 35 ps. Swapping Vt therefore cannot close the 0.14 mW that revision A lacks
without giving up setup.

At SS
-----

The requirements give every target at SS, 0.63 V, 100 C, and idle power among them, while the check had judged both
traces at TT since a fourth attempt. On a rebuild of release 1.0's layout (d18, same commit, same traces) the check
reads at both corners:

====== ============ ============ ======
Corner  Idle (mW)    Load (mW)    Ratio
====== ============ ============ ======
TT      2.68         16.99        15.8%
SS      5.22         16.90        30.9%
====== ============ ============ ======

At SS idle leakage is 3.40 mW of the 5.22 mW: 2.74 mW in 22,433 SLVT cells, 0.52 mW in LVT and 0.14 mW in RVT. By
kind, logic leaks 1.49 mW, the gated trees' SLVT buffers 0.74 mW, flops 0.58 mW and repair buffers 0.48 mW. The
remaining 1.82 mW is the idle clock: the trunk and taps, the gates' clock pins, and the free-running flops and their
trees.

Threshold swaps on copies of that routed database, each kept only while the cell's paths keep a margin at SS:

============================================= ======== ========= =========== ===========
Trial                                          Margin   SS ratio  Setup (SS)  Hold (FF)
============================================= ======== ========= =========== ===========
as built (rounds of SLVT to LVT)               20 ps    30.9%     +7.2 ps     +7.8 ps
rounds to RVT                                  20 ps    30.5%     +7.6 ps     +7.8 ps
cell by cell, logic and flops                  20 ps    28.1%     +7.2 ps     +9.1 ps
cell by cell, logic and flops                  5 ps     27.2%     +3.6 ps     +9.1 ps
gated trees' buffers to LVT                    ..       29.7%     -1.0 ps     +7.8 ps
============================================= ======== ========= =========== ===========

The cell-by-cell order, highest leakage first, keeps about three times as many swaps as the rounds, whose cells on one
path block each other, and it is now the flow's ECO stage. Swaps in the clock trees cut full-load power as much as
idle power and broke the insertion limit. Even with every idle clock stopped, the leakage left after the best swap is
15.9% of full load, so 15% at SS needs both a gated idle clock (enables one cycle ahead, in the RTL) and most of the
remaining SLVT leakage removed, which needs setup slack that the design does not have. On the repaired RTL's layout
r1 the check reads 29.7% at SS and 14.7% at TT, and on layout y4, in the checks of ``make signoff`` on a clean clone
of ``6c5fd5a``, 30.2% at SS (runs/rtl-repairs.rst).
