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
====== ============ ============ ============ ===========

The first SS figure on e3, 54.2%, came from an idle window in which the sweep still visited overlimit classes: with
each frame charged in full, the last undertimes lay up to a few thousand cycles after the drain. The idle run now
waits until every class is underlimit (4,000 cycles in this run) before its window.

What was not run
----------------

No sign-off run was made on the repaired RTL. Stepping B was built only as RTL and bench (11 of 12 bench entries
pass; paused_flag_reset fails).
