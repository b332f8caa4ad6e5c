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

====== ============================================ ========== ======== ============ ============ ==========
Layout  Clock gating                                 Insertion  Skew     Idle (mW)    Load (mW)    Idle share
====== ============================================ ========== ======== ============ ============ ==========
ct3     gates at the leaves (RTL of c727073)         329.6 ps   59.0 ps  9.21         19.73        46.7%
m1      unit gates ahead of the group gates          445.7 ps   93.8 ps  5.07         18.04        28.1%
m2      one level, group gates beside the unit gates 359.0 ps   70.8 ps  6.11         17.99        34.0%
m3      as m2, macro clock level chosen anew         357.1 ps   59.4 ps  ..           ..           ..
====== ============================================ ========== ======== ============ ============ ==========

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
the tree's upper buffers per unit. None of these has been tried.
