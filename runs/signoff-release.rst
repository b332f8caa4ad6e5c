Release run and the 10.8 um mesh
================================

Release run of f499af4
----------------------

``make signoff THREADS=4`` from a clean clone of commit ``f499af4`` rebuilt synthesis (50 s) and the layout (724 s)
and ran the whole sign-off command (8,553 s). Its verdict, from report.json:

.. code-block:: text

   SIGNOFF FAIL corwen_sch (not signed off): 22 passed; failed: mutants, gatesim, ir, record; open: rtl, slack
   fail setup/func/SS: -0.034272 ns, u_status.g_group[2].band_q[39] to u_selector.g_group[2].u_pick.second_data[0];
        335 of 31419 endpoints miss, by 3.342 ns in all
   fail drop/VDD: 16.184 % (at most 3), 113 mV at u_datapath.u_leaf_state.g_bank[2].u_ram.u_macro (7.42, 78.048)
   fail drop/VSS: 12.962 % (at most 3), 90.7 mV at u_datapath.u_tenant_state.g_bank[0].u_ram.u_macro (246.91, 19.824)
   fail synth/test=workload: BENCH ERROR cycle 0: grant to leaf 2047, which is not eligible (and 23 more runs)
   fail all: 63.333 % (at least 85), 19 of 30 caught; fail control: 40 % (at least 70), 8 of 20 caught
   coverage: lines 98.382 % (1155 of 1174), branches 97.135 % (373 of 384)
   power 196.6 mW on test=workload at TT, of which 183.7 mW are the macros
   setup slack func SS -34.3 ps, TT +60.5 ps, FF +109.6 ps; hold SS +13.4 ps, TT +9.2 ps, FF +5.2 ps
   shift mode: setup SS +555.6 ps; hold FF +5.2 ps; drc 0 beyond stock markers (89 of 442 windows); lvs 7 of 7

Causes read from the reports: the worst setup path launched at 380 ps and captured at 324 ps, because the tree
builder had spent skew; the macros had no stack from their M5 straps to the M8 mesh, and the 21.6 um mesh pitch left
about 16 mV of average drop; the gate-level runs from registers at one saw no reset edge after power-up. The make
steps after sign-off: equivalence of the ECO netlist with the RTL passed; the four-state run failed because the bench
had no xcheck run.

Layout run "mesh 10.8" (commit dc98f70)
---------------------------------------

The netlist of the release run, laid out with the flow of ``dc98f70``: M8 and M9 at 10.8 um pitch, each macro's M5
straps stacked to M8, the clock tree held to 30 ps of skew, and spare groups spread over the whole core. The flow's
ECO stage ended at +0.5 ps setup and +6.9 ps hold with no router violations. A partial sign-off run
(``--only slack,ir,electrical,routing,placement,macros,grid``):

.. code-block:: text

   PASS  placement, grid, macros, ir (VDD and VSS over 23 pin shapes each), electrical, routing
   FAIL  slack 42 of 43: pending/setup/func/SS: nothing fails under the pending row: remove the row
   figures: setup_slack_ns=0.002887 hold_slack_ns=0.006907 cell_area_um2=16575 wire_length_um=1.3765e+06

The project checks on this layout: SLVT 27.81 % (pass), spare cells 1.29 % with a group in every grid cell (pass),
clock tree insertion 424.6 ps and skew 167.6 ps (fail: registers 355 to 425 ps, macros 257 to 382 ps). The scan
shift simulation passed through all 16 chains; idle power read 56.8 % of full load at SS (10.60 mW idle against
18.64 mW, fail). The DRC deck, LVS, bench,
gate-level, mutant and power checks were not run on this layout.

Release run of c727073
----------------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from a clean clone of commit ``c727073`` (the netlist of
``f499af4`` laid out with the flow of ``dc98f70``) took 79 minutes: synthesis 19 s, layout 277 s, the sign-off
command 4,327 s, equivalence 30 s and the four-state run 2 s. The project checks then ran at the settings of that
commit (idle power at SS).

.. code-block:: text

   SIGNOFF FAIL corwen_sch (not signed off): 22 passed; failed: design, mutants, gatesim, routing; open: rtl
   fail bench/runs: 13 runs (at most 12)
   fail synth/test=workload: fails from ones: BENCH FAIL, after: BENCH ERROR cycle 0: grant to leaf 2047 (and 25 more)
   fail all: 63.333 % (at least 85), 19 of 30 caught (2 others proved equivalent); control: 40 %, 8 of 20 caught
   routing/rules: openroad exited with -9 (tile21-2)
   rtl: read_slang: yosys exited with -9
   PASS drc (3 of 3), lvs (7 of 7), slack (42 of 42), ir, clocks, electrical, coverage, power 196.7 mW
   checks: clock tree FAIL (424.6 ps, 167.6 ps), Vt mix PASS, spare cells PASS, scan chains PASS, idle power FAIL

Causes: the four-state run had been added as a thirteenth bench run, over the limit of 12, and was taken off again in
``b54bc90``. The gate-level runs start the bench's own variables at one as well, so the clock fell at time 0 and the
monitor judged the grant register's power-up value before the reset fell; the bench judges no output before the reset
has acted since ``1985576``, and the gate-level check then passed 24 of 24 on layout ct3. The routing rules and the rtl
reader were killed for memory, while layout runs ct1 to ct3 and a partial sign-off ran beside the whole run. Run alone
on ct3, the rtl check passed 6 of 6 (1,215 s, 33.8 GB at its peak), so the whole run now takes two checks at a time.
The DRC deck passed on the 10.8 um mesh with its macro stacks to M8. The mutant survivors are the next bench work.

Release run of 2092b63 (frozen RTL)
-----------------------------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from a clean clone of commit ``2092b63`` (RTL frozen at ``67e24f3``,
flow of ``083e3c2``) took 2 hours 25 minutes: synthesis 31 s, layout 346 s, the sign-off command 8,198 s at two checks
at a time, equivalence 32 s, the four-state run 2 s and the project checks 66 s. The clone has no locked limits
beside it, so the lock comparison was not applicable there; run in the project's own checkout, ``--only lock``
passed 2 of 2. The figures are recorded in runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS corwen_sch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup func SS +9.7 ps, TT +90.1 ps, FF +135.6 ps; hold SS +21.5 ps, TT +12.0 ps, FF +7.1 ps
   setup shift SS +411.7 ps, TT +559.3 ps, FF +641.6 ps; hold as in func
   drop/VDD 2.1827 % (at most 3), 15.3 mV; drop/VSS 2.4139 % (at most 3), 16.9 mV
   drc: 258 rules, 0 violations beyond the stock markers; lvs 7 of 7; rtl 6 of 6 (2,237 s); gatesim 24 of 24
   mutants all 93.333 % (28 of 30 caught, 2 others proved equivalent); control 85 % (17 of 20)
   coverage lines 98.391 % (1162 of 1181), branches 96.41 % (376 of 390)
   placed cells 131,835, cell area 16,663.8 um2, utilisation 68.4 %, power 195.1 mW at TT (macros 183.7 mW)

The project checks on the same layout:

.. code-block:: text

   clock tree: clk has 14669 sinks, insertion 357.1 ps, earliest 297.7 ps (leaf configuration bank 2), skew 59.4 ps
   vt mix: SLVT 27.91 % is within 32 %
   spare cells: area 1.29 % is within 1.2 to 2.0 %
   SCAN CHAINS PASS
   idle power: full load 18.0298 mW, idle 6.0986 mW of standard cells, 33.8 %  (IDLE POWER FAIL)

Idle power is the one target of the requirements that this run misses; runs/idle-power.rst gives its causes. The
skew passes by 0.6 ps. The mutants that survived: in the graded draw, number 10 (the intake queue's tenant match, sch_intake_queue.sv:151),
which the bench misses because the tenants' averages settle at their bounds, and number 12 (the datapath's access
hold-off, sch_datapath.sv:481); in the control draw, numbers 90 (a sweep bank's request flag after a refill,
sch_sweep_bank.sv:150), 97 (the retry turn of tenant sweep bank 0, sch_sweep_bank.sv:175, which would show only
against the 2^21-cycle aging bound) and 109 (the access hold-off again). Mutants 0 and 23 were proved equivalent by
the sign-off command. The survivors stay open for sharper bench checks.

Whole run of 77361fd (macro and pause-term gates)
-------------------------------------------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from a clean clone of commit ``77361fd`` (RTL of ``e176508``, the
bench of 4b04f6d, macros balanced by the tree builder) took 2 hours 18 minutes, the sign-off command 7,848 s of it.
It ended in ``SIGNOFF FAIL`` on one check, electrical. The figures are recorded in runs/signoff.csv.

.. code-block:: text

   SIGNOFF FAIL corwen_sch (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record
   fail slew/func/SS: 5 pins over; worst load_slew66208/A 0.3672 ns (at most 0.32), scan_enable_1_55_buffer/A 0.3643 ns
   setup func SS +24.6 ps, TT +111.6 ps, FF +154.7 ps; hold SS +21.8 ps, TT +13.0 ps, FF +8.3 ps
   setup shift SS +451.5 ps, TT +587.4 ps, FF +661.9 ps; hold as in func
   ir drop 0.92 % (6.5 mV); drc 0 beyond the stock markers; lvs 7 of 7; equiv 6 of 6; rtl 6 of 6; gatesim 24 of 24
   mutants 96.7 % (29 of 30, 0 and 23 proved equivalent); control 90 % (18 of 20)
   coverage lines 98.39 %, branches 96.41 %; bench 16 of 16
   synthesized cells 105,932, placed cells 127,936, cell area 16,366.5 um2, utilisation 67.6 %
   power 62.9 mW at TT on the workload, 52.9 mW of it in the macros

The project checks on the same layout:

.. code-block:: text

   clock tree: clk has 14668 sinks, insertion 322.1 ps, earliest 285.7 ps (spare_215_sdfh), skew 36.4 ps
   vt mix: SLVT 16.93 % is within 32 %
   spare cells: area 1.31 % is within 1.2 to 2.0 %
   SCAN CHAINS PASS
   idle power: full load 16.9038 mW, idle 4.2586 mW of standard cells, 25.2 %  (IDLE POWER FAIL)

The five pins over the slew limit hang on ``scan_enable_2_3_buffer``, a second-level buffer of the scan_en tree. The
leakage recovery had taken it from ``BUFx2`` SLVT to LVT, but with SLVT restored (d937c87) three pins still read 338 ps
in a partial run of the electrical check (layout g7). In the release run of 2092b63 the same place had a ``BUFx5``:
repair resizes the tree's buffers, because under the functional case analysis their paths are constant. Marking the
tree dont-touch only after repair_design (layout g8) kept the BUFx2 that repair_design itself had chosen. From commit
``fddc3af`` the tree is dont-touch from the moment it is built, and repair may only buffer its nets. In layout g9 the
buffer stays ``BUFx12f``, and its loads read 157 ps in the flow instead of 230 ps. The surviving mutants 12, 97 and
109 are those that runs/bench-mutants.rst answers.

Partial runs of the electrical check alone (``signoff run signoff/corwen_sch.toml -D layout=build/gN --only
electrical``, 45 minutes each):

.. code-block:: text

   g7 (d937c87)  FAIL  slew/func/SS: 3 pins over; worst load_slew66208/A 0.338 ns (at most 0.32)
   g8            FAIL  slew/func/SS: 2 pins over; worst load_slew66208/A 0.3247 ns (at most 0.32)
   g9 (fddc3af)  PASS  electrical 13 of 13 items passed

No other check of the sign-off command was run on g9. Its timing in the flow (+11.4 ps setup, +8.7 ps hold) and the
project checks (clock tree 342.2 ps and 32.8 ps, Vt mix 16.7%, spare cells 1.29%, scan shift, idle power 25.7%) were.

Whole run of 01ebb22, stopped
-----------------------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from a clean clone of commit ``01ebb22`` (the flow of ``fddc3af``,
RTL of ``e176508``) was started first in the session that fixed the aging marks. It shared the machine with the new
RTL's layouts and mutant checks, and after 2 hours 16 minutes the sign-off command had finished 12 checks and was
still in drc (51 of 89 windows) and mutants. It was stopped there, so that the whole run of the new RTL could have the
machine. It gives no verdict and recorded no figures.

.. code-block:: text

   PASS  size 2 of 2, structure 7 of 7, design 14 of 14, lvs 7 of 7, equiv 6 of 6, crossings 8 of 8
   PASS  grid 7 of 7, placement 4 of 4, rtl 6 of 6, coverage 3 of 3, bench 16 of 16, power 4 of 4
   not finished: drc, mutants, gatesim, ir; not started: the timing, electrical and remaining layout checks

Whole run of 2d256fa, cut off
-----------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` from a clean clone of commit ``2d256fa`` (RTL of
``fc6d001``, flow of ``7b13852``) ran alone on the machine. When last read, 2 hours 13 minutes in, its sign-off command
had passed size, structure, design, placement, lvs, grid, equiv, coverage, rtl, bench (16 of 16), crossings, gatesim
(24 of 24), power, drc (3 of 3), macros (11 of 11), mutants (2 of 2), electrical (13 of 13), parasitics, slack (42 of
42) and corners (11 of 11), with ir and routing still running. The machine was then shut down, which ended the run
and lost its log: it gives no verdict and recorded no figures.

Whole run of f82eb6a
--------------------

Commit ``f82eb6a`` differs from ``2d256fa`` only in documents. ``make signoff THREADS=4 SIGNOFF_JOBS=3
SIGNOFF_FLAGS=--record`` from a clean clone was started first beside a CI run; its rtl check's reader was killed for
memory (``read_slang: yosys exited with -9``) while a second copy of the CI's function checks, left running from a
mistaken first CI start, shared the machine. That run was stopped, and ``make signoff`` was started again in the same
clone with the machine to itself. Synthesis and the layout were up to date by content and were not redone (the first
start had built them in 34 s and 571 s); the sign-off command took 12,769 s, equivalence 55 s, the four-state run 4 s
and the project checks 142 s.

.. code-block:: text

   SIGNOFF PASS corwen_sch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup func SS +16.4 ps, TT +105.7 ps, FF +153.2 ps; hold SS +24.4 ps, TT +14.1 ps, FF +8.3 ps
   setup shift SS +516.5 ps, TT +605.2 ps, FF +654.6 ps; hold as in func
   worst setup: pause[3] to u_status.g_group[9].tenant_closed[3] (func, SS)
   worst hold: u_status.g_group[4].band_q[116] to u_status.g_group[4].band_q[123]/SI (FF)
   drop/VDD 0.87071 % (at most 3), 6.09 mV; drop/VSS 0.92386 % (at most 3), 6.47 mV
   drc: 258 rules, 0 violations beyond the stock markers (89 of 442 windows); lvs 7 of 7; equiv 6 of 6; rtl 6 of 6
   gatesim 24 of 24; bench 16 of 16; electrical 13 of 13; routing 6 of 6; clocks 16 of 16; sdc 21 of 21
   mutants all 96.667 % (29 of 30 caught, 2 others proved equivalent); control 95 % (19 of 20)
   coverage lines 98.379 % (1153 of 1172), branches 96.173 % (377 of 392)
   synthesized cells 105,026 (14,466 registers), placed cells 127,294, cell area 16,307.7 um2, utilisation 67.5 %
   power 62.71 mW at TT on the workload, 52.89 mW of it in the macros; router violations 0

The project checks on the same layout:

.. code-block:: text

   clock tree: clk has 14612 sinks, insertion 325.2 ps (spare_71_sdfh/CLK), earliest 297.2 ps, skew 27.9 ps
   clock tree: hclk has 109 sinks, insertion 74.6 ps, skew 1.3 ps
   vt mix: SLVT 18.62 % is within 32 %
   spare cells: area 1.30 % is within 1.2 to 2.0 %
   SCAN CHAINS PASS
   idle power: full load 16.6087 mW, idle 4.1978 mW of standard cells, 25.3 %  (IDLE POWER FAIL)

The mutant survivors are 12 and 107, the hold-off of leaf bank 5's aging mark while a bus read of the same word
waits (runs/bench-mutants.rst). The layout repeats run h2 of the run table: the flow's ECO stage ended at +7.32 ps of
setup and +8.44 ps of hold, with no router violation. The routing check ran its rule checker on tiles 17 and 21 and
their strips before it passed. Idle power stays the one target of the requirements that this run misses
(runs/idle-power.rst and signoff/pending).

Whole runs with the designed clock structure
--------------------------------------------

Commit ``295d8dc`` brings the clock structure of runs/idle-power.rst (layout d18). ``make signoff THREADS=4
SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record SIGNOFF_STEPS="synth pnr signoff-run eq xcheck checks"`` from a clean clone ran
revision A alone, without ``signoff-b``. Its sign-off command took 5,796 s. The rtl check's reader was killed for
memory while two layouts of stepping B and a sign-off run with ``--only`` shared the machine, and the run ended in
``SIGNOFF FAIL`` on that check alone:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 429 s
           error run: read_slang: yosys exited with -9: no output
   SIGNOFF FAIL corwen_sch (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record
   setup func SS +10.0 ps, TT +93.4 ps, FF +141.1 ps; shift SS +554.0 ps, TT +657.5 ps, FF +696.4 ps
   hold SS +20.5 ps, TT +12.1 ps, FF +7.8 ps (both modes)
   worst setup: pause[2] to u_status.g_group[10].tenant_closed[2] (func, SS)
   drop/VDD 0.87057 %, 6.09 mV; drop/VSS 0.92386 %, 6.47 mV; power 62.13 mW at TT on the workload
   clocks 16 of 16: port skew at SS 15.0 ps (at most 42), clock slew at TT 25.0 ps (at most 60)
   mutants: survivors 12 and 107 (the bench of 295d8dc, before the mark_read run)
   checks: clock tree PASS (clk 374.3 ps, 49.4 ps), Vt mix PASS (SLVT 17.13%), spare cells PASS (1.27%),
   scan chains PASS, idle power FAIL (15.8%: 2.6845 mW idle, 16.9925 mW full load)

Equivalence (``make eq``) and the four-state run passed. The run was started again from a clean clone of ``b725715``,
which adds the bench's ``mark_read`` and ``frame_count`` runs, the stepping-B patches and the documents, with the
machine to itself but for one run of the stepping-B change script near its end. That clone rebuilt the same layout
(its ``6_eco.def`` has the same SHA-256 as that of ``295d8dc`` and of layout d18). When this record was written,
2 hours 15 minutes in, its sign-off command had passed 20 checks and failed none, and ir, routing, clocks, sdc,
constrained, exceptions and goals were still running or waiting:

.. code-block:: text

   PASS  size 2 of 2, structure 7 of 7, placement 4 of 4, design 14 of 14, lvs 7 of 7, grid 7 of 7, crossings 8 of 8
   PASS  equiv 6 of 6, rtl 6 of 6 (2148 s), coverage 3 of 3, bench 16 of 16, gatesim 24 of 24, electrical 13 of 13
   PASS  parasitics 3 of 3, slack 42 of 42, corners 11 of 11, drc 3 of 3, power 4 of 4, mutants 2 of 2, macros 11 of 11

That run gives no verdict in this record. Its rtl check's reader peaked at about 35 GB with nothing else on the
machine, so a whole run of revision A needs the machine to itself while that check runs.

The second run (``b725715``) ended with the session that started it, before the sign-off command gave a verdict.

Whole runs of revision A on commits ``6350029`` and ``9f2c2ab``
----------------------------------------------------------------

Both runs are ``make signoff THREADS=4 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` from clean clones, the first with
``SIGNOFF_STEPS`` set to revision A's steps, the second whole (revision A, then ``signoff-b``). Both rebuilt layout d18
(``6_eco.def`` SHA-256 ``5ad01692...``, the same as the earlier clones), and revision A's build inputs are the same in
both commits.

The run of ``6350029`` was stopped by hand after 10 checks had passed, rtl among them (6 of 6 in 1,967 s), to start
the whole run of the later commit with the stepping-B change that meets timing (sb15). It gives no verdict.

In the run of ``9f2c2ab`` the rtl check's reader was killed by the kernel for memory 10 minutes in. Nothing but the
sign-off command ran on the machine then: the kernel's report lists the reader at 29.7 GB, the sign-off command's own
process at 7.5 GB, and two timing sessions of its other checks at 5.9 GB each, 49 GB against the machine's 47 GB. At
three checks at a time the rtl check thus passes or fails by what the command runs beside it. The run was stopped
after 22 checks, before clocks, sdc, constrained, exceptions and goals had run, so that stepping B's whole run could
have the machine:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 689 s
           error run: read_slang: yosys exited with -9: no output
   PASS  size 2 of 2, placement 4 of 4, structure 7 of 7, grid 7 of 7, design 14 of 14, lvs 7 of 7, equiv 6 of 6
   PASS  crossings 8 of 8, electrical 13 of 13, parasitics 3 of 3, slack 42 of 42, corners 11 of 11, coverage 3 of 3
   PASS  macros 11 of 11, power 4 of 4, ir 2 of 2, bench 16 of 16 (3757 s), routing 6 of 6 (4080 s), gatesim 24 of 24
   PASS  drc 3 of 3 (5176 s), mutants 2 of 2 (5748 s): 29 of 30 caught, 1 hung, 2 equivalent; control 20 of 20

Revision A therefore has no ``SIGNOFF PASS`` with the designed clock structure. Every check has passed on this layout
in one of these runs or in the run of ``295d8dc``, but not all in one run, and that is not a sign-off. A whole run
needs ``SIGNOFF_JOBS=2``, the Makefile's default, or the machine to itself at three.

Release run of ``1b03de4``
--------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record`` ran from a clean clone of ``1b03de4``, both
revisions, with nothing else on the machine during the rtl checks. It rebuilt layout d18 (synthesis, then the layout
flow in 306 s). Revision A's sign-off command took 10,737 s and ended in ``SIGNOFF PASS``, the first whole run that
passed with the designed clock structure:

.. code-block:: text

   SIGNOFF PASS corwen_sch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  size 2 of 2, structure 7 of 7, design 14 of 14, placement 4 of 4, lvs 7 of 7, equiv 6 of 6
   PASS  rtl 6 of 6 (1650 s), crossings 8 of 8, grid 7 of 7, bench 16 of 16, coverage 3 of 3, macros 11 of 11
   PASS  gatesim 24 of 24, power 4 of 4, ir 2 of 2, electrical 13 of 13, parasitics 3 of 3, slack 42 of 42
   PASS  corners 11 of 11, drc 3 of 3, mutants 2 of 2, constrained 19 of 19, exceptions 3 of 3, clocks 16 of 16
   PASS  sdc 21 of 21, routing 6 of 6, goals 2 of 2
   setup func SS +10.0 ps, TT +93.4 ps, FF +141.1 ps; shift SS +554.0 ps, TT +657.5 ps, FF +696.4 ps
   hold SS +20.5 ps, TT +12.1 ps, FF +7.8 ps (both modes)
   drop/VDD 0.87 %, 6.09 mV; drop/VSS 0.92 %; power 62.125 mW at TT on the workload; router violations 0
   mutants: 29 of 30 caught, 1 hung, 2 proved equivalent; control 20 of 20 caught
   figures: synth_cells=1.0503e+05 cell_area_um2=16746 die_area_um2=43126 wire_length_um=1.3017e+06

The per-corner slacks are the worst of each mode and corner in the slack check's timing tables. The project steps
that follow in the same run:

.. code-block:: text

   eq: PASS, the netlist is equivalent to the RTL (33 s); xcheck: 1 passed
   clock tree: clk has 14612 sinks, insertion 374.3 ps, earliest 324.9 ps, skew 49.4 ps; hclk 98.8 ps, 1.5 ps
   vt mix: SLVT 17.13 % (22,433 of 130,937 cells) is within 32 %
   spare cells: area 1.27 % is within 1.2 to 2.0 %; SCAN CHAINS PASS (14,690 flops on chains)
   idle power: full load 16.9925 mW, idle 2.6845 mW of standard cells, 15.8 %  (IDLE POWER FAIL)
   checks: 4 passed, 1 failed

The figures equal those of the run of ``295d8dc``, since the layout is the same. The make target ``checks`` fails on
idle power alone, so ``make signoff`` as a whole exits with a failure even where both sign-off verdicts pass; idle
power stays open (runs/idle-power.rst and signoff/pending).

Stepping B in the release run of ``1b03de4``
--------------------------------------------

A restart of the machine stopped that run while stepping B's sign-off command was still running, after 13 of its
checks had passed, and emptied the cache folder that held the clone, so that part gave no verdict. ``make signoff-b THREADS=4 SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record``
then ran in a new clean clone of ``1b03de4``. It rebuilt layout d18 (synthesis, then the layout flow in 376 s, with
the same ``6_eco.def``, SHA-256 ``5ad01692...``) and stepping B's layout sb16 (change a and change b each take 30
spare gates). In that clone's first try the rtl check's reader was killed for memory 761 s in (``yosys exited with
-9``), with nothing but the sign-off command on the machine; that try was stopped. A 32 GB swap file was then added to
the machine (it had none), and the second try ran every step:

.. code-block:: text

   signoff-b: synth, pnr, stepping-b passed (up to date); stepping-b-checks passed in 63 s
   signoff-b: signoff-b-run passed in 10486 s
   SIGNOFF PASS corwen_sch_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  size 2 of 2, structure 7 of 7, design 14 of 14, frozen 8 of 8, lvs 7 of 7, grid 7 of 7, equiv 6 of 6
   PASS  crossings 8 of 8, placement 4 of 4, rtl 6 of 6 (2273 s), coverage 3 of 3, bench 16 of 16, power 4 of 4
   PASS  ir 2 of 2, electrical 13 of 13, parasitics 3 of 3, slack 42 of 42, corners 11 of 11, gatesim 24 of 24
   PASS  macros 11 of 11, drc 3 of 3, mutants 2 of 2, exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16
   PASS  sdc 21 of 21, routing 6 of 6, goals 2 of 2
   setup func SS +9.5 ps, TT +93.9 ps, FF +140.5 ps; shift SS +554.1 ps, TT +657.5 ps, FF +697.3 ps
   hold SS +20.5 ps, TT +12.1 ps, FF +7.8 ps (both modes)
   frozen: ports, clock tree, placement, base layers, pins, pin order and outline 0 changes
   drop/VDD 0.90 %, 6.31 mV; drop/VSS 0.92 %, 6.46 mV; power 62.489 mW at TT on the workload; router violations 0
   coverage 99.07 % of lines, 97.22 % of branches; mutants 30 of 30 caught, 2 proved equivalent; control 20 of 20
   figures: synth_cells=1.0446e+05 cell_area_um2=16746 die_area_um2=43126 wire_length_um=1.3048e+06
   stepping-b-idle-power: full load 17.5394 mW, idle 2.6850 mW of standard cells, 15.3 %  (IDLE POWER FAIL)
   5 passed, 1 failed

The frozen check lets only the seven spare registers that the changes rename after their RTL registers differ, by
the name patterns of its exception list in signoff/corwen_sch_b.toml (its notes: 7 placement and 14 clock-tree
changes allowed), and its base-layer item does not hold M1 wires (see runs/stepping-b.rst). Stepping
B's worst setup path in sign-off (+9.5 ps at SS, from ``pause[1]`` into the status block) is one of revision A's; the
flow's own extraction gave +5.2 ps on a change-b path. ``make signoff-b`` exits with a failure on idle power alone,
as ``make signoff`` does for revision A.

Both revisions of ``1b03de4`` are thus signed off by the sign-off command, each in a whole run from a clean clone of
that commit: revision A in the run above, stepping B in this one. The two parts ran in two clones, not in one
``make signoff``, because the machine's restart came between them. Idle power, which the sign-off command does not
judge, stays open in both (15.8% and 15.3% against 15%).

Release run of 6c5fd5a (repaired RTL, layout y4)
------------------------------------------------

Two clean clones of commit ``6c5fd5a`` ran side by side: revision A with ``make signoff THREADS=4
SIGNOFF_FLAGS=--record SIGNOFF_STEPS="synth pnr signoff-run eq xcheck checks"``, and stepping B with ``make signoff-b
THREADS=4 SIGNOFF_FLAGS=--record``, started 32 minutes later so that their rtl checks would not meet. Both rebuilt
synthesis (43 s and 34 s) and the layout (1,311 s and 1,261 s), whose DEF equals run y4's byte for byte; stepping B's
equals the trial of the change script on y4.

Revision A's sign-off command passed 12 checks and was then killed for memory, 5,531 s in, while stepping B's
checks, its rtl check (which ended 31 minutes later) among them, ran beside it:

.. code-block:: text

   PASS  size 2 of 2, structure 7 of 7, design 14 of 14, placement 4 of 4, grid 7 of 7, crossings 8 of 8
   PASS  equiv 6 of 6, rtl 7 of 7 (3,169 s), lvs 7 of 7, power 4 of 4, macros 11 of 11, bench 16 of 16
   make[1]: *** [Makefile:195: signoff-run] Killed

The rest of its ``make signoff`` ran: equivalence of the routed netlist with the RTL passed (36 s), the four-state
run passed, and the project checks passed three of five:

.. code-block:: text

   clock tree: clk has 16229 sinks, insertion 382.9 ps (u_selector.g_group[7].u_pick.band_hot[0]), skew 52.9 ps
   CLOCK TREE FAIL; VT MIX PASS (SLVT 19.83 %); SPARE CELLS PASS (1.27 %, 258 groups); SCAN CHAINS PASS
   idle power: full load 20.0000 mW, idle 6.0409 mW of standard cells, 30.2 %
   IDLE POWER FAIL

Stepping B's sign-off command judged 15 checks in 7,109 s and was then stopped, so that revision A's could run
alone:

.. code-block:: text

   PASS  size, structure, design, frozen 8 of 8, equiv 6 of 6, placement, grid, lvs 7 of 7, crossings 8 of 8
   PASS  parasitics, corners 11 of 11, rtl 7 of 7, macros 11 of 11, power 4 of 4
   FAIL  slack 40 of 42: setup/func/SS -334.0 ps, u_selector.grant_data[11] to u_counters.g_port[0].grants_q[27],
         134 of 35,778 endpoints; output_setup/func/SS -85.9 ps at grant_data[12]
   FAIL  electrical 9 of 13: slew/func/SS 43 pins over, worst spare_67_ao22/B1 583.2 ps (at most 320 ps)
   FAIL  bench 15 of 16: paused_flag_reset; ERROR coverage (the same bench run)

Before it, ``make stepping-b-checks`` passed: the changed netlist is equivalent to the stepping-B RTL, and the two GDS
differ in no polygon below V1. The slack misses are those of the flow (runs/rtl-repairs.rst, Stepping B on y3 and y4):
change b's taps load the grant register's outputs, and its long wires run on x1 spare gates.

After the stop, ``make stepping-b-idle-power`` in the same clone measured stepping B's idle power at SS:

.. code-block:: text

   idle power: full load 20.4469 mW, idle 6.0394 mW of standard cells, 29.5 %
   IDLE POWER FAIL

A second whole run of the sign-off command on the same build of revision A, alone on the machine and three checks at
a time (``make signoff SIGNOFF_STEPS=signoff-run SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record``), took 8,451 s:

.. code-block:: text

   SIGNOFF PASS corwen_sch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  slack 42 of 42: setup func SS +6.0 ps (u_status.g_group[7].band_q[37] to
         u_selector.g_group[7].u_pick.first_data[2]), TT +81.6 ps, FF +123.3 ps; hold SS +22.3 ps, TT +12.9 ps,
         FF +7.3 ps; the pause paths at TT and FF end at u_status.g_group[13].tenant_closed[14]
   PASS  electrical 13 of 13 (worst slew 290.1 ps at SS), drc 3 of 3, lvs 7 of 7, ir 2 of 2 (1.39 % and 1.58 %)
   PASS  rtl 7 of 7, equiv 6 of 6, crossings 8 of 8, gatesim 24 of 24, bench 16 of 16, routing 6 of 6
   PASS  coverage 3 of 3 (99.676 % of lines, 98.575 % of branches), mutants 2 of 2 (30 of 30, control 20 of 20)
   PASS  power 4 of 4 (64.21 mW at TT on the workload), clocks 16 of 16, sdc 21 of 21, constrained 19 of 19
   figures: synth_cells=1.2002e+05 cell_area_um2=19026 wire_length_um=1.585e+06 setup_slack_ns=0.005961
            hold_slack_ns=0.007313

Its figures are in runs/signoff.csv. The project checks of the first run stand for this build: clock tree and idle
power fail (above). Revision A of the repaired RTL is thus signed off by the sign-off command on layout y4, in a run
that was not one ``make signoff``: synthesis, layout, equivalence, the four-state run and the project checks came from
the first run's ``make signoff`` in the same clone, and the sign-off command's whole run from the second.

Stepping B in the release run of baa9e57
----------------------------------------

``make signoff-b THREADS=4 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` ran in a clean clone of ``baa9e57``, alone on the
machine. Its build folder held the synthesis and layout folders of the clean clone of ``6c5fd5a`` (layout y4), whose
inputs are the same files, and make left both as they were. It ran the change script (layout sb23, the same netlist
and timing as the run at eight threads in runs/stepping-b.rst), ``make stepping-b-checks`` (equivalence with the
stepping-B RTL and the layer comparison, both passed), the sign-off command on signoff/corwen_sch_b.toml in 9,209 s,
and the idle-power check:

.. code-block:: text

   SIGNOFF FAIL corwen_sch_b (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, slack, electrical
   PASS  size, placement, structure, design, grid, crossings 8 of 8, frozen 8 of 8, lvs 7 of 7, equiv 6 of 6
   PASS  power 4 of 4 (64.64 mW at TT), parasitics, corners 11 of 11, rtl 7 of 7, ir 2 of 2 (1.39 % and 1.59 %)
   PASS  macros 11 of 11, drc 3 of 3, exceptions, constrained 19 of 19, clocks 16 of 16, sdc 21 of 21, routing 6 of 6
   FAIL  slack 42 of 44: only the pending rows of the two setup misses of the stopped run, under which nothing fails;
         setup func SS +6.0 ps, TT +81.5 ps, FF +123.3 ps; hold SS +22.3 ps, TT +12.9 ps, FF +7.3 ps; outputs +71.4 ps
   FAIL  electrical 11 of 14: slew/func/SS and slew/shift/SS 10 pins over, worst
         u_datapath.u_estimator_pipe.e3_length_leaf[10]/D 344.8 ps (at most 320 ps); the pending row's key lacked the item
   FAIL  bench 15 of 16, gatesim 22 of 24 (synth and final): paused_flag_reset
   ERROR coverage, mutants: the same bench run fails, so neither is measured
   idle power: full load 20.4417 mW, idle 6.0392 mW of standard cells, 29.5 %
   IDLE POWER FAIL

The worst setup and hold paths are revision A's own (``u_status.g_group[7].band_q[37]`` to
``u_selector.g_group[7].u_pick.first_data[2]``, +5.96 ps, and the scan input of
``u_datapath.u_estimator_leaf.u_math.e4_scale_low[2]``, +7.3 ps at FF). The 10 pins over the slew limit are the
outputs and copies of change a's sums of bits 10 (344.8 ps), 5 (326.8 ps), 11 (324.7 ps) and 4 (320.2 ps). The
signoff/pending of ``9f17dd6`` drops the two setup rows, keys the slew rows by the check's items, and lists the bench,
gate-simulation, coverage and mutant items of the paused-flag-reset run. Its figures are in runs/signoff.csv.

With the pending list of ``9f17dd6``, the checks that had failed were run again on the same build (``signoff run
signoff/corwen_sch_b.toml --only slack,electrical,bench,coverage,mutants,gatesim --out build/signoff_pending_b -j 3``,
4,070 s). Every failing item now falls under a row, and slack passes:

.. code-block:: text

   PASS  slack 42 of 42
   OPEN  electrical 11 of 13, bench 15 of 16, coverage 1 of 2, mutants 0 of 1, gatesim 22 of 24
   SIGNOFF PARTIAL corwen_sch_b (not signed off): 1 passed; open: bench, coverage, mutants, gatesim, electrical

Release run of eecccae (layout y7)
----------------------------------

Layout y7 is y4 with the spare flops of eight groups at the read multiplexer moved onto ``hclk`` at the end of the ECO
stage (runs/stepping-b.rst, Paused-grant flag under a fabric reset). ``make signoff THREADS=4 SIGNOFF_JOBS=3
SIGNOFF_FLAGS=--record SIGNOFF_STEPS="synth pnr signoff-run eq xcheck checks"`` ran in a clean clone of ``eecccae``,
alone on the machine for its first 40 minutes, and then beside parts of stepping B's run (below) and, at its end, a CI run. Its build folder held the synthesis and layout folders of the working
tree at the same commit, whose stamps matched, and make left both as they were. The sign-off command took 9,648 s:

.. code-block:: text

   SIGNOFF PASS corwen_sch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  slack 42 of 42: setup func SS +5.96 ps (u_status.g_group[7].band_q[37] to
         u_selector.g_group[7].u_pick.first_data[2]), TT +81.6 ps, FF +123.3 ps; hold SS +22.3 ps, TT +12.9 ps,
         FF +7.3 ps
   PASS  electrical 13 of 13 (worst slew 290.1 ps at SS), drc 3 of 3, lvs 7 of 7, ir 2 of 2 (1.39 % and 1.58 %)
   PASS  rtl 7 of 7 (2,379 s), equiv 6 of 6, crossings 8 of 8, gatesim 24 of 24, bench 16 of 16, routing 6 of 6
   PASS  coverage 3 of 3 (99.676 % of lines, 98.575 % of branches), mutants 2 of 2 (30 of 30, control 20 of 20)
   PASS  power 4 of 4 (64.20 mW at TT on the workload), clocks 16 of 16, sdc 21 of 21, constrained 19 of 19
   figures: synth_cells=1.2002e+05 cell_area_um2=19026 wire_length_um=1.5852e+06 setup_slack_ns=0.005961
            hold_slack_ns=0.007313

The rest of the run: equivalence of the routed netlist with the RTL passed (37 s), the four-state run passed, and the
project checks passed three of five:

.. code-block:: text

   clock tree: clk has 16221 sinks, insertion 382.9 ps (u_selector.g_group[7].u_pick.band_hot[0]), skew 52.9 ps
   clock tree: hclk has 120 sinks, insertion 112.8 ps (spare_60_sdfh), skew 6.2 ps
   CLOCK TREE FAIL; VT MIX PASS (SLVT 19.83 %); SPARE CELLS PASS (258 groups); SCAN CHAINS PASS
   idle power: full load 19.9937 mW, idle 6.0344 mW of standard cells, 30.2 %
   IDLE POWER FAIL

Revision A is thus signed off on layout y7 by one ``make signoff`` of its steps, with the figures of y4 but for the
wire length (1,585,240 um against 1,585,010 um) and power (64.20 mW against 64.21 mW), from the rewired clock and scan
nets of the eight flops. Its figures are in runs/signoff.csv.

Release run of f118250 (layout y8)
----------------------------------

Layout y8 is y7 with the ECO stage's setup margin and insertion trim of ``f118250`` (runs/rtl-repairs.rst, Clock
insertion on layout y8). ``make signoff THREADS=4 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record SIGNOFF_STEPS="synth pnr
signoff-run eq xcheck checks"`` ran in a clean clone of ``f118250`` with swap on the machine. Its build folder held
the synthesis and layout folders of a working tree of the trial runs, whose ECO script differed from the commit's in
comments, so make ran the ECO stage again (1,345 s). The database it wrote is the same as the trial's, DEF for DEF.
For part of the run, stepping B's build, checks and views and the sign-off command's slack and electrical checks on
sb41 ran beside it in a second clone. The sign-off command took 15,831 s:

.. code-block:: text

   SIGNOFF PASS corwen_sch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  slack 42 of 42: setup func SS +9.36 ps (u_status.g_group[7].band_q[119] to
         u_selector.g_group[7].u_pick.first_data[2]), TT +81.2 ps, FF +121.3 ps; hold SS +17.9 ps, TT +12.9 ps,
         FF +7.3 ps
   PASS  electrical 13 of 13 (worst slew 290.4 ps at SS), drc 3 of 3, lvs 7 of 7, ir 2 of 2 (1.39 % and 1.58 %)
   PASS  rtl 7 of 7 (2,992 s), equiv 6 of 6, crossings 8 of 8, gatesim 24 of 24, bench 16 of 16, routing 6 of 6
   PASS  coverage 3 of 3 (99.676 % of lines, 98.575 % of branches), mutants 2 of 2 (30 of 30, control 20 of 20)
   PASS  power 4 of 4 (64.2 mW at TT on the workload), clocks 16 of 16, sdc 21 of 21, constrained 19 of 19
   figures: synth_cells=1.2002e+05 cell_area_um2=19028 wire_length_um=1.585e+06 setup_slack_ns=0.009359
            hold_slack_ns=0.007314 excepted_endpoints=364

The rest of the run: equivalence of the routed netlist with the RTL passed (57 s), the four-state run passed, and the
project checks passed four of five:

.. code-block:: text

   clock tree: clk has 16221 sinks, insertion 377.0 ps (u_selector.g_group[7].u_pick.band_hot[0]), skew 47.1 ps
   clock tree: hclk has 120 sinks, insertion 112.8 ps (spare_60_sdfh), skew 6.2 ps
   CLOCK TREE PASS; VT MIX PASS (SLVT 19.45 %); SPARE CELLS PASS (258 groups, 1.27 %); SCAN CHAINS PASS
   idle power: full load 19.9613 mW, idle 5.9964 mW of standard cells, 30.0 %
   IDLE POWER FAIL

Revision A is thus signed off on layout y8 by one ``make signoff`` of its steps, and its clock tree meets the target.
The run wrote its figures to runs/signoff.csv, which the next commit holds. The sign-off command took 15,831 s against
9,648 s for y7, most of the difference in its timing audits (5,561 s after the drop analysis), with the machine's
memory full and the second clone's runs beside it.

Stepping B on layout sb30
-------------------------

Stepping B's checks ran in a second clean clone of ``eecccae``, whose build folder held the working tree's synthesis,
layout y7, stepping B's sources, synthesis, layout sb30 and equivalence folders at the same commit. Two whole runs of
the sign-off command do not fit in 48 GB side by side (revision A's command held 34 GB after its rtl check, and an rtl
check reads near 34 GB), and one after the other they would not have ended within this session. So the command ran on
stepping B's configuration in parts beside revision A's run, each with ``--only`` and its own ``--out``: the function
and logic checks (``-j 2``), the timing checks (``-j 1``, stopped after four checks to make room for the third part's
rtl check, then run again at ``-j 2``), the layout checks with rtl, equivalence and the goals (``-j 2``), and the
bench with the goals again (``-j 4``), since one goal reads the bench's figure and the other the layout's. ``make
stepping-b-idle-power`` ran in the same clone. The second timing part took 4,671 s.

.. code-block:: text

   PASS  size, design, structure, frozen 8 of 8 (0 changes beyond the 14 renamed spare registers), crossings 9 of 9
         (synchroniser/u_ahb.undelivered: 1 crossing)
   PASS  bench 16 of 16, gatesim 24 of 24 (paused_flag_reset on the synthesized and final netlists from four starts)
   PASS  coverage 3 of 3 (99.682 % of lines, 98.353 % of branches), mutants 2 of 2 (30 of 30, control 20 of 20)
   PASS  slack 42 of 42: setup func SS +6.0 ps, TT +82.1 ps, FF +121.9 ps; hold SS +22.3 ps, TT +12.9 ps, FF +7.3 ps
   PASS  parasitics, corners 11 of 11
   OPEN  electrical 11 of 13: slew/func/SS and slew/shift/SS 12 pins over, worst
         u_datapath.u_estimator_pipe.e3_length_leaf[10]/D 342.2 ps (sums of bits 10, 12, 5 and 11)
   PASS  placement, lvs 7 of 7, equiv 6 of 6, grid 7 of 7, power 4 of 4 (64.63 mW at TT), rtl 7 of 7 (1,966 s)
   PASS  macros 11 of 11, ir 2 of 2 (1.39 % and 1.59 %), routing 6 of 6, drc 3 of 3
   PASS  goals, item by item in the part that measured its figure: die area 43,126 um2 (at most 43,126) in the
         layout part, 1 grant per cycle (at least 1) in the bench part; each part's goals check fails on the item
         whose figure it lacks
   PASS  clocks 16 of 16, sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3
   idle power: full load 20.4356 mW, idle 6.0329 mW of standard cells, 29.5 %
   IDLE POWER FAIL

The paused-grant flag's mend passes the bench, gate simulation, coverage and mutants, and its synchronizer is
recognized by the crossing check. Change a is the same as on sb23, and its slews stay open; the set of sums over the
limit moved with the spare flops that change b now takes. Every check of the configuration thus ran on one build and passed, but electrical, which is open under the pending
list's slew rows. This is not a verdict of the command: a whole run on stepping B remains to be made. The parts'
figures are not in runs/signoff.csv.

Stepping B on layout sb40
-------------------------

Change a's port drivers (runs/stepping-b.rst, Change a within the slew limit) give layout sb40 on revision A's layout
y7. ``make signoff-b THREADS=4 SIGNOFF_JOBS=3`` ran in a clean clone of ``a240396``, alone on the machine. Its build
folder held the working tree's synthesis and layout y7 at the same commit, whose stamps matched. It ran the change
script (54 s), ``make stepping-b-checks`` (equivalence with the stepping-B RTL and the layer comparison, both passed,
134 s), the whole sign-off command on signoff/corwen_sch_b.toml in 9,508 s, and the idle-power check:

.. code-block:: text

   SIGNOFF FAIL corwen_sch_b (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt,
   levels, faults
   PASS  size, placement, structure, design, grid, frozen 8 of 8 (30 clock-tree and 15 placement changes allowed,
         the renamed spare registers), lvs 7 of 7, crossings 9 of 9, equiv 6 of 6, rtl 7 of 7
   PASS  bench 16 of 16, gatesim 24 of 24, coverage 3 of 3 (99.682 % of lines, 98.353 % of branches), mutants 2 of 2
         (30 of 30, control 20 of 20)
   PASS  electrical 13 of 13: slew/func/SS worst u_datapath.u_estimator_pipe.e3_length_port[13]$_DFF_P_/D 0.2939 ns
         (at most 0.32), the same in shift mode
   PASS  slack 42 of 42: setup func SS +5.96 ps (u_status.g_group[7].band_q[37] to
         u_selector.g_group[7].u_pick.first_data[2]), TT +82.1 ps, FF +121.9 ps; hold SS +22.3 ps, TT +12.9 ps,
         FF +7.3 ps
   PASS  parasitics, corners 11 of 11, power 4 of 4 (64.63 mW at TT), drc 3 of 3, macros 11 of 11,
         ir 2 of 2 (1.39 % and 1.59 %), routing 6 of 6, clocks 16 of 16, goals 2 of 2
   FAIL  record 45 of 47: 9 figures are not in runs/signoff.csv (bench_fabric_reset_words_faults and 8 more);
         excepted_endpoints 368, recorded as 364
   idle power: full load 20.4360 mW, idle 6.0330 mW of standard cells, 29.5 %
   IDLE POWER FAIL

Every check of the design passed. The record check compares the run's figures with runs/signoff.csv, whose
stepping-B row came from the run of ``baa9e57``: it lacks 9 of the bench's figures, and it records 364 excepted
endpoints where this run counts 368. This run was made without ``--record``, so it wrote no figures.

Stepping B's record run of 9e5b1da
----------------------------------

``make signoff-b THREADS=4 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` ran in a clean clone of ``9e5b1da`` (stepping B
as in ``a240396``; later commits change documents only), alone on the machine, with an empty build folder. It rebuilt
synthesis (47 s) and layout y7 (1,644 s; the flow's last stage +1.42 ps setup and +8.22 ps hold, as in y7), ran the
change script (56 s; +0.89 ps setup and +8.20 ps hold, as in sb40), ``make stepping-b-checks`` (passed, 145 s), the
whole sign-off command in 9,155 s, and the idle-power check:

.. code-block:: text

   SIGNOFF FAIL corwen_sch_b (not signed off): 27 passed; failed: rtl; not applicable: lock, antenna, rebuilt,
   levels, faults, record
   ERROR rtl  read_slang: yosys exited with -9: no output (read_verilog, the check's second reader, stops on
              sch_estimator_math.sv:48)
   PASS  electrical 13 of 13 (worst slew 293.9 ps at e3_length_port[13]/D), slack 42 of 42 (setup func SS +5.96 ps,
         hold SS +22.3 ps, FF +7.3 ps), power 4 of 4 (64.63 mW at TT), ir 2 of 2 (1.39 % and 1.59 %)
   PASS  bench 16 of 16, gatesim 24 of 24, coverage 3 of 3 (99.682 % of lines, 98.353 % of branches),
         mutants 2 of 2 (30 of 30, control 20 of 20), and every other check as in the run of a240396
   N/A   record: 54 figures were written to runs/signoff.csv, not compared
   idle power: full load 20.4360 mW, idle 6.0330 mW of standard cells, 29.5 %
   IDLE POWER FAIL

The kernel log shows the rtl check's reader killed for memory at 33.0 GB of resident memory, with two other checks
of the command beside it; three checks at a time had passed in the run of ``a240396`` and failed here, as in two
earlier whole runs. The rtl check therefore gave no verdict in this run. Its figures, written by ``--record``, are
stepping B's rows of runs/signoff.csv from commit ``db99c23`` on: the 9 bench figures that were missing and 368
excepted endpoints. A whole run at two checks at a time, without ``--record``, compares them.

Stepping B's runs of db99c23
----------------------------

Commit ``db99c23`` holds the figures of the run above in runs/signoff.csv; the design, patches and change script are
those of ``9e5b1da``. A clean clone of it took the build folders of the run above (synthesis, layout y7, sb40 and
their checks), whose stamps matched, so make built nothing anew. ``make signoff-b THREADS=4 SIGNOFF_JOBS=2``, alone on
the machine, lost its rtl check after 1,581 s: the kernel killed the reader at 32.2 GB of resident memory, with one
other check beside it, on a machine of 47 GB with no swap. That run was stopped, a swap file of 40 GB was added to
the machine (outside the repository), and ``make signoff-b THREADS=4 SIGNOFF_JOBS=3`` started again in the same
clone. It ran the stepping-B checks (passed) and the whole sign-off command, in 12,565 s:

.. code-block:: text

   SIGNOFF PASS corwen_sch_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  rtl 7 of 7 (3,564 s, with swap in use), equiv 6 of 6, frozen 8 of 8, lvs 7 of 7, crossings 9 of 9
   PASS  electrical 13 of 13, slack 42 of 42, power 4 of 4, ir 2 of 2, drc 3 of 3, routing 6 of 6, gatesim 24 of 24
   PASS  bench 16 of 16, coverage 3 of 3, mutants 2 of 2, clocks 16 of 16, sdc 21 of 21, goals 2 of 2
   PASS  record 56 of 56: the figures agree with runs/signoff.csv

Stepping B is thus signed off on layout sb40. Its idle power stays at 29.5% of full load at SS (IDLE POWER FAIL), as
in revision A.
