Corwen-SCH design plan
======================

Corwen-SCH shares each of four 200 Gb/s egress ports among 256 tenants and ``LEAVES`` leaf classes by class-based
link sharing. It issues one grant per cycle of a 1.19 GHz core clock, which is the rate of 64-byte frames (672 bits
on the wire each) at 800 Gb/s. It is one flat ASAP7 level, ``corwen_sch``, with 27 SRAM macros. What is seen at its
ports and registers is given in the interface specification. This page gives the units, the pipeline, the memories,
the clocks and resets, the floorplan, and the budgets that the layout is held to.

Units
-----

=================================== ==========================================================================
Unit                                 Work
=================================== ==========================================================================
event intake                         registers backlog events and departure reports at their edges. A
                                     report's backlogged bit goes to the flag at once, a clear only while the
                                     leaf's newer-event mark is clear. A report of length 0 goes no further.
leaf, tenant and port estimators     one pipeline per level, all three run on each departure (see Pipeline)
status                               leaf flags (backlogged, newer-event mark, underlimit, band, may-borrow), tenant flags
                                     (underlimit, may-borrow, port) and port flags (underlimit, paused)
eligibility                          the rule of the interface specification, evaluated for every leaf in
                                     every cycle
selector                             strict priority over four bands, round-robin over the leaves of a band
reactivation sweep                   rechecks overlimit classes through idle read ports, and ages old words
configuration and counters           AHB-Lite slave on ``hclk``, crossing to ``clk``, registers, counters and
                                     the time base
=================================== ==========================================================================

Size
----

The leaf count ``LEAVES`` is 1,024, the low end of the range that the requirements accept. Trial synthesis gave about
156,000 cells at 2,048 leaves and about 99,800 at 1,024 (the synthesis sizing record in runs/). The selector and the
status flags grow with ``LEAVES`` and hold 70% of the cells at 2,048, while the datapath keeps its state in the
memories and stays near 29,000 cells. At 2,048 the block would exceed the 110,000 synthesized cells that a one-level
sign-off fits on the build machine. The memories keep their full size at 1,024, so half of each leaf bank is unused,
and the floorplan was drawn at both ends of the range. Each tenant owns 4 leaves, and the leaves form 16 groups of 64.

Corrected size
~~~~~~~~~~~~~~

The specification's figure of about 80,000 placed cells is an estimate, and the block is larger. At ``LEAVES`` =
1,024 it has 119,388 synthesized and 148,430 placed standard cells, besides the 27 macros. The table counts them by
top-level unit from the instance names, with the cells that layout adds in rows of their own. Flops are the cells
with an inverted output ``QN``, and the inverters on ``QN`` are those whose input is such an output.

================================= ============ ======= ============= ==========
Unit                               Synthesized  Flops   Inverters     Placed
                                                        on ``QN``
================================= ============ ======= ============= ==========
``u_status``                       38,461       8,452   89            37,901
``u_selector``                     40,641       927     1,063         39,298
``u_datapath``                     34,542       5,939   1,894         34,006
``u_counters``                     1,778        384     111           1,773
``u_regs``                         590          104     13            576
``u_ahb``                          370          108     9             368
``u_handshake``                    191          87      4             191
``u_time``                         97           24      0             97
``u_credit``                       69           10      2             66
``u_event_intake``                 31           13      0             31
reset synchronizers                12           8       4             20
top-level logic                    2,606        0       937           3,215
spare cells                        ..           ..      ..            1,582
clock tree buffers                 ..           ..      ..            1,841
hold buffers                       ..           ..      ..            8,803
timing repair (rebuffer, remap)    ..           ..      ..            12,992
slew, load and port buffers        ..           ..      ..            4,563
scan enable and scan out buffers   ..           ..      ..            1,107
total                              119,388      16,056  4,126         148,430
================================= ============ ======= ============= ==========

The figures were counted by ``scripts/cells_by_unit.py`` in the synthesized netlist of commit ``16370fd`` (``make
synth``) and the routed netlist of its layout y9 (runs/rtl-repairs.rst, Small inverting cells). Synthesis there maps
to the kit's small inverting cells, which halved the inverters on ``QN`` and took 13.5% off the standard-cell area.
At the synthesis settings of release 1.0 (commit ``790d5fb``, 120,025 cells), the repairs of the status flags and of
the undertime step had made the status unit 8,053 cells larger and the datapath, which holds the three estimators,
4,625 larger than in release 1.0, whose netlist had 105,026 cells, and the selector, whose RTL did not change, came
out 3,560 cells larger. Fillers and taps are not counted, and the spare cells include their 226 tie cells.

The size differs from 80,000 for three reasons:

- The estimate was made for 2,048 leaves, where trial synthesis gave about 156,000 cells. The selector and the status
  flags grow with ``LEAVES``, and even at 1,024 leaves they hold 67,335 of the 105,026 synthesized cells (64%).
- The kit's flops, the scan flop ``SDFH`` among them, have only the inverted output, so synthesis inverts a register
  wherever logic needs its true value. 8,125 inverters (7.7% of the synthesized cells) read a flop's ``QN``, 3,451 of
  them in the top-level logic between units. The earlier count of about 21,000 such inverters (synthesis of
  ``67e24f3``) is close to the number of all inverters in this netlist, 21,157. The other 13,032 read nets that no
  flop drives.
- Layout adds 25,882 cells: hold buffers, timing repair, slew and port buffers, the clock tree, the scan enable tree
  and the spare groups. Repair also removes or remaps 3,614 cells of the units, so the block grows by 22,268 cells
  (21%) from synthesis to routing.

Pipeline
--------

A departure report is counted in clock edges from its input register (E0).

====== ==============================================================================================
Edge    Work ending at the edge
====== ==============================================================================================
E1      bank decode, read addresses to the leaf and tenant state and configuration banks
E2      SRAM read (218 ps clock to output, 240 ps with the 10% derate), into a register in the
        macro's pin channel
E3      bank multiplexer and the wire to the estimators
E4      elapsed time, first half of the 14 x 24 bit multiply
E5      product, idle time, shift by the weight
E6      average idle recursion with its clamps, through the forwarding multiplexer
E7      underlimit decision, undertime from the previous undertime, write-back word
E8      SRAM write, status bus registered near the status flags
E9      status flags written
E10     eligibility and the per-group pick registered
E11     group stage, grant register at the pins
====== ==============================================================================================

The estimator result of a report thus reaches the grants 11 cycles after the report, against the requirements'
limit of 12. A class that departs again while an earlier departure is in flight reads the newest state through
forwarding: the recursion takes its own result of the cycle before, results in E6 to E8 replace the SRAM word, and the
departure time of each in-flight departure of the same class (E1 to E8) replaces the stored last departure. The
undertime of each departure of the same class replaces the stored one as it reaches E7, the nearest last, so that the
undertime step at E7 starts from the undertime that the previous departure left, one cycle before in the closest case.
That step is the second single-cycle loop of an estimator. Every compare in it is one sum of the previous undertime
with values formed from the time, the transmit time and the new average at the start of the cycle, so the loop holds
one adder and a select. A departure whose words are all in flight skips its SRAM read, which leaves the read port to
the sweep and to AHB.

A configuration word that the core writes is read again by the next departure of any class, so the reuse of the word
of a departure one stage ahead never keeps a word that the bus has replaced.

The single-cycle loops of the block are the recursion and the undertime step, the credit counter and the selector's
round-robin pointers.

Selector
~~~~~~~~

The leaves form ``LEAVES/64`` groups of 64. Each group registers its highest band with an eligible leaf, the first
eligible leaf of that band from the start of the group, and the first two eligible leaves after the group's pointer.
The group stage takes the highest registered band, stays on the band's current group while that group has an eligible
leaf after the leaf last granted there, and otherwise moves on to the next group with an eligible leaf in that band.
This makes the rotation run over leaves, not groups. A group that won the cycle before grants whichever registered leaf
comes first after the leaf just granted, so that rotation stays right after eligibility changes. One first-two finder
per group, rather than one per band, keeps the selector within the cell budget.

Memories
--------

================================== ========================= ====== ======= ===================================
Contents                            Macro                     Count  Words   Bank select
================================== ========================= ====== ======= ===================================
leaf average idle, last, undertime  ``fakeregfile_128x64``    16     2,048   leaf[3:0]
leaf rate, bounds, band, borrow     ``fakeram_256x64``        8      2,048   leaf[2:0]
tenant average idle, last,          ``fakeregfile_128x64``    2      256     tenant[0]
undertime
tenant rate, bounds, port, borrow   ``fakeram_256x64``        1      256     ..
================================== ========================= ====== ======= ===================================

Port state and configuration are flops. Each macro stands behind a wrapper (``sch_rf_128x64``, ``sch_sp_256x64``)
with a behavioural model of its own, because the kit's register-file model has other ports than its views. The
register file's write mask selects every bit for the initialization pass and the estimator's write-back, and bit 63
alone for an aging mark.

The estimators normally leave a bank idle for an AHB access or a sweep visit. A bank can be busy in every cycle at full
load, so an access or visit that has waited 16 cycles takes the bank, provided that the four-entry intake queue has a
free entry. The report that needed the bank then waits in the queue, and the selector withholds one grant for each
such cycle. The source need not pass that gap on to the report stream, since it may send its reports at any delay up
to 64 cycles, so the queue can stay full. While a take has waited 16 cycles and the queue is full, the selector
withholds every grant. With the source's 64-cycle report bound, the reports then stop within 64 cycles, the queue
drains and the take follows, so an AHB access that needs the core ends within about (16 + 72 + 10) x 0.84 ns = 82 ns
of core time, plus two synchronizer delays each way, under the stated 64 cycles of ``hclk`` (160 ns). A queue deep
enough never to fill would need 64 more entries of 49 bits, which the floorplan has no room for, so a take on a busy
bank can cost up to about 72 grants.

After ``rst_n`` an initialization pass writes every state and configuration word (256 cycles).

Time base and aging
~~~~~~~~~~~~~~~~~~~

The time base is 24 bits of core cycles, so it wraps every 2^24 x 0.84 ns = 14.1 ms. The sweep visits every state word
at least every 2^21 cycles (1.76 ms), half of a quarter of the wrap, and marks a word whose last departure is older
than 2^22 cycles (3.52 ms) as aged.

A mark takes the state bank's write port in a cycle in which the estimator does not write that bank. Under back-to-back
departures of leaves in one bank there is no such cycle, so a mark that finds the port busy is owed: the bank keeps
the entry, compares it with the departures in flight as it does for a visit, and writes bit 63 through the write mask
as soon as the port is free, with no copy of the word. A departure of the entry drops the mark, since its write-back
makes the word new. A mark that has waited 16 cycles asks the bank arbiter for a gap. The arbiter then displaces the
estimator's candidate of that cycle into the intake queue, as it does for a forced visit, so that no write-back falls
seven cycles later, and the selector withholds one grant. The request repeats every 17 cycles while the mark waits,
so a mark normally costs one grant, and only a word that is old and unmarked at its aging visit costs any.

Clocks, resets and test
-----------------------

========== ========== ============= ============================================
Clock       Period     Mode          Source
========== ========== ============= ============================================
``clk``     840 ps     func          north edge, centre
``hclk``    2.5 ns     func          west edge, asynchronous to ``clk``
both        10 ns      shift         the same ports, ``scan_en`` = 1
========== ========== ============= ============================================

Both resets are asserted asynchronously and released through two-flop synchronizers in their own domain. ``rst_n``
has three: one for the core, one that gates the core's output pins so that they take their reset values at the
assertion, and one on ``hclk`` through which the fabric side sees a core reset at once. ``hresetn`` has one, which
also gates ``hreadyout`` and ``hresp``. Every other flop has a synchronous reset, because the kit's scan flops have
none, or no reset where its value does not matter (the synchronizers' own flops, and the status groups' pause terms,
which are loaded at every edge of a reset and read only through a blocked flag that an event has cleared) or must
survive a reset of the other domain (the handshake's held words and the core's read data). The crossing between ``hclk`` and ``clk`` is a four-phase request and acknowledge
handshake through two-flop synchronizers, with address and data held stable while the request is high. It is bounded
in the constraints by a maximum delay of one ``clk`` period, not cut.

Clock gates (``ICGx1`` behind the wrapper ``sch_clock_gate``, test enable on ``scan_en``) stand in one level on the
tree, because standard-cell idle power must stay within 15% of full load. Each stops a flag group, pick, bank, macro
or register group while nothing in it can change.

================= ==============================================================================================
Unit               Gates
================= ==============================================================================================
status             eight per group (backlogged, newer-event mark, underlimit, band and may-borrow, tenant underlimit,
                   tenant configuration, blocked, pause term), and one for the port flags
selector           one per group pick and per band pointer, and one for the grant register and the pointer copies,
                   open while a group has backlog or a registered pick, or a grant was left in the cycle before
departure          the intake queue, the stage registers, and the E1, E2 and arithmetic stages of each estimator
sweep, per level   one per bank, and one for the result register and the copy of the time base for the compares
memories           one per macro, open in a cycle in which the macro reads or writes, with its test enable tied
                   low because the macro holds no scan state
other              the read-data registers of each bank, the counters of each port, the port words, the arbiter's
                   wait counters, the initialization counter and the core side of the register interface
================= ==============================================================================================

A group's pause terms are sampled only at an edge after which the group has a backlogged leaf. Its enable is formed
from the backlogged flags and the decoded event, because an enable formed from the pause pins missed their input
budget. A leaf that is not backlogged is blocked, so an older pause term is never seen at the pick.

A few flops stay on the free clock. These are the time base, its copy for the port compares and the aging count, the
input registers of events and reports with the report time (a gate enable formed from the pins misses their input
budget), the read-pending flags, the credit counter, the run state, the synchronizers, the register interface on
``hclk`` and the spare flops at the read multiplexer and the departure intake. One in four spare groups at the read
multiplexer takes its flop's clock from an ``hclk`` leaf instead, for a change of the fabric side. The event and
report registers load
only with their valid bit, so that the values driven between transfers do not reach the status decoders and the read
addresses. The other spare flops take the clock of the nearest gated register outside the datapath. Behind the
datapath's gates, sign-off's equivalence check left 66 spare flops with undecided next states, and an undecided point
fails.

The tree of ``clk`` is designed for idle power, because in idle the clock must stop at the gates. Its upper part is
built by the flow's own script (``flow/clock_trunk.tcl``), and the tree builder works only below the gates:

* Placement gathers the gates of each region of the data flow (leaf state, configuration and tenant, status and
  selector, datapath, intake and register interface) at taps, 24 gates to a tap, placed by k-means on the gates'
  first placed centres. The gates of the 20 groups that span more than 100 um (half perimeter), among them the
  estimators, the memory access and several selector picks, stay amid their registers.
* The trunk runs from the ``clk`` pin at the north centre through a root buffer to three branch buffers, with a
  repeater every 100 um, and from each branch to its taps. Each of the 12 taps has one buffer that drives only its
  gates' clock pins (``BUFx4`` to ``BUFx12`` by gate count) and one that drives the tree of the nearest free flops.
  The wide groups' gates hang directly on the branch buffers, so that the gate takes the place of the tap level.
* The tree builder builds the trees behind the gates from SLVT buffers, then the trees behind the free buffers and
  the ``hclk`` tree from LVT buffers, which are slower and draw less.
* Each tree is then delayed at its root, behind its gate, until its latest register is within 10 ps of the latest
  tree. A tree's first delay cell is a ``BUFx4``, and slower cells (``BUFx2``, and the hold buffer ``HB4xp67`` where
  85 ps or more are missing) go in ahead of it. Delay behind a gate stops with the gate in idle.

In idle the trunk, the tap buffers, the free flops' trees and the ``hclk`` tree run. The insertion budget at SS
(flow's estimate after the tree, layout d18) is as follows.

============================= ============ =====================================================================
Part                           Budget       Layout d18
============================= ============ =====================================================================
pin to branch buffer           150 ps       109 to 148 ps
branch to tap buffer output    60 ps        179 to 209 ps at the gates' clock pins
clock gate                     30 ps        ``ICGx1`` SLVT, 25 to 30 ps
tree behind the gate           110 ps       the latest tree, a status configuration gate's, at 340 ps before delay
balance                        10 ps        trees end within 10 ps below and 12 ps above the latest
routing and derate             30 ps        5% late derate and routed wires: 374.3 ps insertion, 49.4 ps skew
============================= ============ =====================================================================

The repaired RTL's layout y9 ends at 368.8 ps of insertion and 47.1 ps of skew over 16,190 sinks (377.0 ps on y8,
the layout of the larger netlist). Routing moves some trees 10 to 30 ps past the balance, so the ECO stage repairs
setup to an 8 ps margin and then speeds the delay cells of the trees that end after 372 ps while their registers keep
3 ps of setup (runs/rtl-repairs.rst).

The first gate structure put a second level of gates, one per unit, ahead of the group gates. The tree builder
balanced it by adding three levels, which took insertion to 446 ps, and with one level the tree above the gates still
ran in idle to a leaf beside every gate. The record of these attempts and of the layouts that led to the structure
above is in runs/idle-power.rst.

The macros' gates are swapped to ``ICGx4``, which drives a macro's 25 to 50 fF of clock pins, and the macros' 50 ps
input hold is met by hold buffers in the pin channels. Insertion and skew are measured at SS with the 5% late derate
over every register and macro clock pin (``make check-clock-tree``).

Full scan: every flop but the reset synchronizers' is swapped for an ``SDFH`` scan flop after the floorplan and
stitched by location after global placement, in 16 chains (chain 0 on ``hclk``, 1 to 15 on ``clk``). No chain ends on
a synchronizer's first stage.

Floorplan
---------

The outline is a 3:2 rectangle with the long edge north. Its size comes from the measured cell area at 56% of the area
that macros and halos leave free, and is fixed at RTL freeze. The macros' pins lie on one vertical edge in M4, so the
macros stand in vertical columns in R0 and MY pairs that face a shared pin channel. The channel holds the read-data
registers, the sweep compare and the hold buffers of the macro inputs.

================================ ==============================================================================
Side                              Contents
================================ ==============================================================================
west                              the 16 leaf-state register files in four columns of four (two facing pairs),
                                  next to the sweep and the status logic in the centre. AHB, ``pause``,
                                  ``hclk`` and the resets
north                             backlog events, ``clk`` at the centre, grants
centre                            status flags, selector, estimators, sweep control
east                              the 9 configuration macros and the 2 tenant-state register files, three
                                  single-port macros or four register files high, with a gap at the north-east
                                  corner for the departure pins and intake
south                             scan ports, at the corners
================================ ==============================================================================

Power uses M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh with the block's pins on M9. Signals route on M2
to M7, so that a later metal-only change touches only V1 and above.

RTL freeze
----------

The RTL was frozen at commit ``67e24f3``. Synthesis of that commit gave 107,481 standard cells (14,520 registers) with
13,084 um2 of cell area, and 27 macros with 11,376 um2. At 56% of the area that the macros and their halos leave free,
the outline is:

============ ======================= ==========
Outline       Sides (um)              Area (um2)
============ ======================= ==========
die           254.34 x 169.56         43,126
core          250.02 x 165.24         41,313
============ ======================= ==========

The placed layout (m3) filled 56.2% of the 27,038 um2 left free. A later change of the RTL needs a reason from a
report, a review finding or a failing test, and is named in its commit. One such change followed, for the idle power
check of the first release run: commit ``e176508`` gates each macro's clock and the status groups' pause terms. Its
synthesis gives 105,959 standard cells (14,520 registers) with 12,996 um2 of cell area, which fills 55.7% of the free
area in the same outline.

A second change followed a failing test: the long bench run ``aging_load`` found that an aging mark in a bank whose
estimator writes in every cycle was never written. Commit ``fc6d001`` holds such a mark as owed, writes it through a
write mask of the register file, and asks the bank arbiter for a gap when it has waited 16 cycles. Its synthesis (in
the whole run of ``f82eb6a``) gives 105,026 standard cells (14,466 registers) with 12,912 um2 of cell area. The
outline stays as frozen: the floorplan takes the frozen die height from flow/settings.tcl rather than sizing it
again from the new netlist, since the die 0.54 um lower that the new netlist gave left 637 router violations at the
tenant-state macros' M4 pins (layout h1 in runs/README.rst).

Budgets
-------

================================ ==============================================================================
Item                              Budget
================================ ==============================================================================
recursion loop                    about 520 ps of logic against about 690 ps left of 840 ps after 25 ps of
                                  setup uncertainty, 5% OCV and the flop
SRAM read stage                   240 ps derated clock to output into the pin-channel register, then a full
                                  cycle for the bank multiplexer and the wire
clock tree                        insertion at most 380 ps, skew at most 60 ps
cells                             119,388 synthesized and 148,430 placed at ``LEAVES`` = 1,024 (see Corrected
                                  size), against the specification's estimate of about 80,000 placed
Vt                                LVT and RVT, SLVT only on critical paths, at most 32% of cells. After
                                  the timing ECO, logic cells move to a higher threshold one at a time,
                                  highest leakage at SS first, while their pins keep 20 ps of setup slack
IR drop                           static drop at most 3% per rail at the block's M9 pins, with the SRAMs at
                                  1.5 mW (register file) and 1.0 mW (single port). The block is one level, so
                                  the chip's grid above its pins must hold its own share apart
idle power                        standard-cell idle power at most 15% of full load, at SS like every target
spare cells                       about 1.5% of cell area. Each stepping-B change takes at most 30 spare gates
================================ ==============================================================================

Stepping B
----------

Stepping B adds the two changes of doc/interface.rst, Stepping B, to revision A's routed layout in its metal alone.
Revision A's RTL, testbench and scripts stay frozen, so that make rebuilds its layout as it was signed off. The
changes of stepping B are kept as one patch for rtl/ and one for tb/ in eco/stepping_b. ``make stepping-b-sources``
copies both folders to build/eco_b and applies the patches there, and designs/corwen_sch_b.json names the copied
files, so synthesis, the bench, equivalence and the sign-off run of stepping B all read the copy. A hunk must match
its context exactly, and the copy fails to build when a patch needs fuzz or has a rejected hunk (``make
stepping-b-bad-patch`` shows this on tests/cases/checks/stale_context.patch).

The change script is flow/7_stepping_b.tcl (``make stepping-b``), which reads revision A's ``6_eco.odb`` and writes
``7_stepping_b.odb``, its DEF, netlist and GDS into build/pnr_b. It rewires spare cells only: no cell is added,
moved, resized or removed, the script checks this before it routes, and the router keeps to M2 and above, so that only
V1 and the metal above it change. ``make signoff-b`` builds revision A's layout, runs the change script and ``make
stepping-b-checks``, then the sign-off command on signoff/corwen_sch_b.toml, and last ``make stepping-b-idle-power``,
the idle-power check of revision A run on stepping B's layout and bench.

The RTL of each change is written so that spare gates can build it in one cycle:

================================ ==============================================================================
Change                            RTL and spare cells
================================ ==============================================================================
wire-rate length (a)              the three multiplier copies of the E3 length take ``length + 20``, and the
                                  counters' copy does not. The carries into bits 4, 5 and 9 are formed from stage
                                  1 in three registers on the free clock, so that no chain of spare gates is
                                  longer than five. The stage gate runs for the whole passage of a departure, so
                                  the carries belong to the length in stage 2 whenever a valid one reaches E3. The
                                  carry into bit 13 is formed from the carry into bit 11 and the AND of bits 11
                                  and 12. The port copy lies about 90 um west of the leaf and tenant copies, and
                                  an x1 gate reaches the 320 ps slew limit at about 22 fF, so the sums of bits 4,
                                  5, 10, 11 and 12 drive the leaf and tenant copies and an AND-OR spare beside
                                  them, wired as a buffer, which drives the port copy. 30 gates and 3 registers
paused-grant flag (b)             each pause pin is sampled in a free spare register where one of its buffer
                                  trees' copies passes, between the selector and the grant counters. The granted
                                  port's sample is selected beside the counters, which already receive the port
                                  and valid bits, and registered, and the registered paused grant sets the flag
                                  beside the STATUS read register one edge later. A core read of STATUS returns
                                  the flag, clears it and holds what it returned. On ``hclk``, a record without
                                  reset is set when a data phase with wait states ends at an edge with the fabric
                                  out of reset and no request up, and cleared while a request is up. Two flops take
                                  it into the core clock, and its rise drops the held grants. Grants that no rise
                                  dropped return with the next access that the core takes. The rise comes at most
                                  four core cycles after the read's last ``hclk`` edge (the crossing's 840 ps bound
                                  and three core edges), and the next access at least eight core cycles after it,
                                  because the fabric side raises a request only after the acknowledge has fallen.
                                  The decode compares only the address bits that tell STATUS from the other mapped
                                  words, since the fabric side ends every other access with ERROR. The flag
                                  enters the read data register's next value through the AND group of its AND-OR
                                  cell whose inputs keep more slack. 29 gates and 12 registers
================================ ==============================================================================

Each change takes at most 30 spare gates, as the requirements set, and the spare registers that it takes are
counted apart. The script takes each signal from the copy in its
buffer tree nearest the spare that reads it, among the copies whose loads (output ports included) keep 40 ps of setup
slack, else 25 ps, else 10 ps, so that the added load slows no path of revision A into a miss. Three kinds of signal
are taken otherwise, each for a reason found on layout y4: a stage-2 length bit in its inverted polarity comes from
its register's own output and in its true polarity from the inverter on that output, since the deeper copies
drive the long wires to the E3 copies and arrive 80 to 130 ps later;
the grant bits come from their copies nearest the flag, which are the grant counters' own; and a pause sample
takes the pin's copy, three or more cells deep, that passes nearest a free spare flop near the select, among those
that keep 5 ps plus 1 ps for each um of the tap. The gates on change a's two carry chains are placed before the
other gates of the change, so that they take the spare groups nearest the stage-2 registers. A sum that drives the
port copy through a buffer stands beside its inputs, and the sums of bits 3 and 13, which drive all three copies,
take the free XOR inside the box of their copies. The script takes spare
flops only from free-running leaves of the clock that the register runs on, the core clock for all but change b's
two record registers, which take spare flops on ``hclk`` leaves. Each spare register that a
change takes is renamed after its RTL register, in place, so that equivalence pairs the two by name.
runs/stepping-b.rst records the runs that led to this arrangement.

When a change of rtl/ or tb/ moves a hunk's context, ``make stepping-b-sources`` fails and names the
hunk. The hunks that applied are then in build/eco_b. Add the failed hunk to the copy by hand and run ``make
stepping-b-patches``, which rewrites each patch as the difference between the folder and its copy. Run ``make
stepping-b-sources`` again to confirm that the patches apply. The same procedure serves for a new stepping-B change:
edit the copy, then rewrite the patches.
