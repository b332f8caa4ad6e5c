Synthesis sizing at LEAVES 2,048 and 1,024
==========================================

The first complete RTL (commit ``aa9afb0``) was synthesized at both ends of the accepted range of ``LEAVES``,
with the functional constraints, four threads and the slow-corner LVT, RVT and SLVT cells, and again after the
selector and status changes up to commit ``fc1fa1b``. The runs at 2,048 are ``make synth`` into
``build/synth``, and the runs at 1,024 are ``make synth LEAVES=1024`` into a scratch folder. The slack below is
the synthesis estimate of the placed design (wires, clock tree and port buffers), not a layout result, and the
memories are timed by their single typical view, so every timing figure here is an estimate. The lines of the
synthesis logs behind these figures are kept with the tool files.

Results
-------

=================================== ============ ============ ============ ============
Figure                               ``aa9afb0``  ``aa9afb0``  ``fc1fa1b``  ``fc1fa1b``
                                     2,048        1,024        2,048        1,024
=================================== ============ ============ ============ ============
standard cells                       157,941      98,857       156,199      99,779
registers                            18,042       12,528       18,810       13,168
macros                               27           27           27           27
standard-cell area (um2)             18,731.7     12,190.8     18,523.9     12,111.3
macro area (um2)                     11,145.1     11,145.1     11,145.1     11,145.1
total cell area (um2)                29,876.8     23,335.9     29,669.0     23,256.5
SLVT share of the cells              37.6%        37.6%        26.3%        30.0%
worst path, layout estimate (ps)     -158         -114         -166         -102
worst slack, ideal clocks (ps)       -384         -385         -201         -159
=================================== ============ ============ ============ ============

The cells by unit are counted from the instance paths of the netlist. Cells under "(top)" are logic that
synthesis optimised across unit borders and then placed in no unit. All 27 macros lie in ``u_datapath``.

=================== ============ ============ ============ ============ ============ ============
Unit                 cells        cells        cells        cells        area (um2)   area (um2)
                     ``aa9afb0``  ``aa9afb0``  ``fc1fa1b``  ``fc1fa1b``  ``fc1fa1b``  ``fc1fa1b``
                     2,048        1,024        2,048        1,024        2,048        1,024
=================== ============ ============ ============ ============ ============ ============
(top)                15,034       8,125        14,831       7,892        966.1        516.0
``u_selector``       67,085       37,263       59,901       31,427       5,889.4      3,070.8
``u_status``         43,621       22,066       48,449       27,996       7,086.1      4,040.3
``u_datapath``       29,007       28,243       29,812       29,155       4,128.6      4,023.9
``u_counters``       1,962        1,942        1,945        2,056        254.7        259.7
``u_regs``           528          523          524          519          80.0         80.3
``u_ahb``            314          314          315          343          51.4         53.2
``u_handshake``      192          193          224          192          38.2         37.9
``u_time``           98           98           101          100          14.4         14.2
``u_credit``         68           58           65           67           8.6          8.4
``u_event_intake``   26           26           26           26           4.9          4.9
reset synchronizers  6            6            6            6            1.6          1.6
total                157,941      98,857       156,199      99,779       18,523.9     12,111.3
=================== ============ ============ ============ ============ ============ ============

Size
----

At 2,048 leaves the block has about twice the planned 80,000 cells and lies well above the 110,000 synthesized
cells that a one-level ASAP7 sign-off fits on this machine. The selector and the status flags grow with
``LEAVES`` and make up about 70% of the cells, while the datapath stays near 29,000 because its state sits in the
memories. At 1,024 leaves the count falls by 36% to 37%, close to the 40% that the requirements expect, and
the block fits with about 10% to spare. Layout then adds the scan swap, the clock tree, repair buffers and the
spare groups: the placed block of the CI run at 2,048 leaves held 166,521 cells, taps included.

Synthesis groups the cells by module, with logic optimised across the borders, so that the count by unit is
possible. Built flat instead, the RTL of ``fc1fa1b`` at 2,048 leaves gave 149,339 cells (4% fewer) and a worse
estimate of -236 ps, so the grouping was kept.

Timing
------

Every build misses the 840 ps clock. On ``aa9afb0`` the worst path at 2,048 leaves ran from a port underlimit
flag in the status unit (``u_status/port_under[2]``) through the eligibility broadcast into the second-choice
register of a group pick (``u_selector/g_group[6].u_pick/second_data[2]``). It started 85 ps after the edge,
arrived at 949 ps and was needed at 790 ps. This is the wire-bound broadcast that the requirements name as a
risk. After the tenant terms were registered in the status unit (``fc1fa1b``), the worst path starts at a
tenant term of the same group (``u_status/g_group[12].tenant_lends[1]``) and still ends in the group pick's
second choice, 166 ps late at 2,048 leaves and 102 ps late at 1,024. The ideal-clock slack improved from -384
to -201 ps. Because that path misses by far, synthesis built the whole clock domain for the period it could
reach, so the cell count, the area and the SLVT share are those of a missed clock and will move once the path is
shortened.

The grant outputs also show up to 63 ps of miss in synthesis. Before the clock tree is built, their output
budget counts from the clock port. After the tree, the constraints count it from the mean clock arrival at the
registers, which gives these paths the insertion delay back.

Equivalence
-----------

``make eq`` proved the synthesized netlist of ``aa9afb0`` at 2,048 leaves equivalent to the RTL in 87 s, with
``scan_en`` held at 0, ``scan_out`` left out, both clocks listed, and glitches and crossings unchecked. The
routed netlist of the CI run (synthesized from ``590abab``, scan stitched) was proved equivalent
to that RTL in 87 s as well. Within the CI run itself the same proof gave no answer, because the RTL in the
working tree had moved on to ``fc1fa1b`` while the layout ran. The netlists at 1,024 leaves were not proved.

Not run
-------

No layout was run at 1,024 leaves. The cell and area figures at that size are from synthesis only, the slack is
an estimate, and the Vt share is that of a missed clock.
