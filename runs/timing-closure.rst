Timing closure at 1,024 leaves
==============================

These runs took the 1,024-leaf netlist from about 100 ps short to within 37 ps of the 840 ps clock at SS, with
5% OCV and 25 ps of setup uncertainty. Each ran ``make pnr`` on four threads into its own build folder, from a
synthesis of the committed RTL named in the run table.

First 1,024-leaf layout
-----------------------

The first layout at 1,024 leaves (RTL ``ed32ece``) routed with no router violations and ended 82 ps short after the
routing stage's repair. A sign-off run of its slack read -70 ps at SS, from a leaf's may-borrow flag in the status
unit to a group pick in the selector:

.. code-block:: text

   fail setup/func/SS: -0.069988 ns (at least 0), u_status.g_group[14].borrow_q[48]$_SDFFE_PP0P_/QN to
        u_selector.g_group[14].u_pick.second_data[0]$_SDFF_PP0_/D; 416 of 28752 endpoints miss, by 11.34 ns in all

The same run's deck found 138 breaks of M6.W.2 (M6 wider than 640 nm across its direction) at the crossings of the M5
straps with the M8 straps, described below.

Selector and status
-------------------

The group pick took eligibility, band selection and a first-two finder over the wrapped group in one cycle, about 30
gates. Each leaf's eligibility is now a register written from the next values of its flags, kept inverted so that the
flops' inverted outputs feed the pick without inverters. The highest band is found from "band at most k" marks, the
port and borrowed bits travel through the pick tree, and the grant cycle selects each band's current pick once. None
of this changes what is seen at the ports. Synthesis then read the group pick at -29 ps, against -183 ps before.

The next layout (RTL ``095f7d5``) showed a new worst path, from ``pause[3]`` to the enable of a status group's clock
gate, -118 ps. The gate's clock pin sits near the root of the tree, so its enable has far less than the 462 ps that the
port budget leaves. The per-tenant pause terms are now clocked freely (RTL ``5dfddbe``). That run's timing ECO also
stopped, because extraction found 145 nets touching others on a layout routed while the routing stage was being
changed. The next run, on the committed routing stage, had no such fault.

Datapath
--------

Placement of the same netlist showed the datapath next, listed by start and end unit:

.. code-block:: text

   45  u_datapath.u_intake_queue -> u_datapath.u_leaf_state
   41  u_datapath.u_estimator_port -> u_datapath.u_estimator_port
   26  u_datapath.u_estimator_tenant -> u_datapath.u_estimator_tenant
   19  u_datapath.u_sweep_leaf -> u_datapath.u_sweep_leaf

The transmit-time product is now kept as sum and carry words at E3 and subtracted at E4, the recursion starts from a
register that holds the previous value, the adders use parallel-prefix carries, each multiplier has its own copy of the
length, the intake queue's flags are registered from its next level, and the sweep's pointer is a mask of banks. The
latency at the grants is unchanged. Synthesis read the datapath at -88 ps against -127 ps before.

=====================================  ===========  ===========
RTL                                    ``095f7d5``  ``b307adf``
=====================================  ===========  ===========
synthesized cells                      103,270      106,208
SLVT share after synthesis             ..           20.5%
after the clock tree, WNS              -109 ps      -18 ps
after the timing ECO, WNS              (stopped)    +1.3 ps
after the timing ECO, hold at FF       ..           +6.8 ps
router violations                      ..           0
=====================================  ===========  ===========

M6 width and the last layout
----------------------------

The power grid joined M8 to the M5 straps through a via stack whose M6 landing pad was as tall as the 1.6 um M8
strap. The stack is now held to four rows of cuts (``upper_stack_rows``). The layout with that change, from the same
netlist, ended 37 ps short after the ECO (TNS -3.9 ns), with hold at +2.9 ps and no router violations. The only change
was the power grid, so the 38 ps between the two runs is the spread of placement and repair on this netlist, not a
gain or loss of the RTL.

The worst path of the last layout runs from ``depart_valid`` into the enable of the departure intake's clock gate,
whose clock pin arrives 185 ps before the registers' mean, and then from ``pause[2]`` into the per-tenant pause terms:

.. code-block:: text

   Startpoint: depart_valid (input port clocked by clk)
   Endpoint: u_datapath.u_depart_intake.u_clock_gate.u_icg (rising clock gating-check end-point clocked by clk)
    147.7  987.7   clock network delay (propagated)
    -86.1  876.6   library setup time
           -37.0   slack (VIOLATED)

The fix is the one made for ``pause``: clock the report input register freely, so that no gate enable hangs on the
pin. It was not made before this record, and stands open in the pending list.

Not run
-------

The TT corner is loaded only by sign-off. The clock tree's insertion and skew, the spare groups and idle power were
not measured on these layouts by the project's checks.

Sign-off of the last layout
---------------------------

A whole sign-off run was started on the "M6 stack rows" layout (``signoff run signoff/corwen_sch.toml -D
synth=... -D layout=...``, four jobs) and stopped after 54 minutes to land the work, before it had judged the bench,
coverage, mutants, gate simulation, macros, DRC, power, IR drop, electrical rules, slack, clocks and routing. What it
had reported:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 109 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  structure    7 of 7 items passed, 212 s
   PASS  grid         7 of 7 items passed, 496 s
   PASS  crossings    8 of 8 items passed, 649 s
   PASS  equiv        6 of 6 items passed, 1183 s
   ERROR rtl          0 of 1 items passed, 1285 s
           error run: read_slang: yosys exited with -9: no output; ... read_verilog: yosys exited with 1:
           rtl/sch_estimator_math.sv:43: ERROR: syntax error, unexpected '[', expecting TOK_ID
   PASS  placement    4 of 4 items passed, 1762 s
   PASS  lvs          7 of 7 items passed, 1868 s

Its timing reports at SS in the functional mode were written before it was stopped. The worst setup slack there is
-44.9 ps, on the same path as in the flow, and five endpoints miss. Hold at SS is +7.1 ps. The FF corner had not been
reported. Of the deck's windows, 10 were done, and they held no M6.W.2 marker and no rule that the earlier layout's
stock markers did not also show. The early check on the placed DEF passed lock, placement (taps), crossings,
constrained and sdc.
