Synthesis sizing at LEAVES 2,048 and 1,024
==========================================

The first complete RTL (commit ``aa9afb0``) was synthesized at both ends of the accepted range of ``LEAVES``,
with the functional constraints, four threads and the slow-corner LVT, RVT and SLVT cells. The run at 2,048 is
``make synth`` into ``build/synth``. The run at 1,024 is ``make synth LEAVES=1024`` into a scratch folder. The
slack below is the synthesis estimate of the placed design (wires, clock tree and port buffers), not a layout
result, and the memories are timed by their single typical view, so every timing figure here is an estimate.
The lines of the synthesis logs behind these figures are kept with the tool files.

Results
-------

=================================== ============== ==============
Figure                               LEAVES 2,048   LEAVES 1,024
=================================== ============== ==============
standard cells                       157,941        98,857
registers                            18,042         12,528
macros                               27             27
standard-cell area (um2)             18,731.7       12,190.8
macro area (um2)                     11,145.1       11,145.1
total cell area (um2)                29,876.8       23,335.9
SLVT share of the cells              37.6%          37.6%
worst path, layout estimate (ps)     -158           -114
worst slack, ideal clocks (ps)       -384           -385
=================================== ============== ==============

The cells by unit are counted from the instance paths of the netlist. Cells under "(top)" are logic that
synthesis optimised across unit borders and then placed in no unit.

=================== ========= ========= ========== ========== ============ ============
Unit                 cells     cells     registers  registers  area (um2)   area (um2)
                     2,048     1,024     2,048      1,024      2,048        1,024
=================== ========= ========= ========== ========== ============ ============
(top)                15,034    8,125     0          0          911.4        493.1
``u_selector``       67,085    37,263    871        479        6,778.0      3,853.6
``u_status``         43,621    22,066    11,272     6,152      6,539.5      3,455.5
``u_datapath``       29,007    28,243    5,166      5,164      4,052.1      3,938.2
``u_counters``       1,962     1,942     384        384        252.7        252.9
``u_regs``           528       523       104        104        80.2         80.8
``u_ahb``            314       314       107        107        51.6         51.5
``u_handshake``      192       193       87         87         37.0         36.7
``u_time``           98        98        24         24         14.1         14.2
``u_credit``         68        58        10         10         8.5          7.7
``u_event_intake``   26        26        13         13         4.9          4.9
reset synchronizers  6         6         4          4          1.6          1.6
total                157,941   98,857    18,042     12,528     18,731.7     12,190.8
=================== ========= ========= ========== ========== ============ ============

The macros (16 leaf-state register files, 8 leaf-configuration and 1 tenant-configuration single-port
memories, 2 tenant-state register files) all lie in ``u_datapath`` at both sizes.

Size
----

At 2,048 leaves the block has twice the planned 80,000 cells and lies well above the 110,000 synthesized cells
that a one-level ASAP7 sign-off fits on this machine. The selector and the status flags grow with ``LEAVES``
and make up 70% of the cells, while the datapath stays near 29,000 because its state sits in the memories. At
1,024 leaves the count falls by 37%, close to the 40% that the requirements expect, and the block fits with
about 10% to spare. Layout then adds the scan swap, the clock tree, repair buffers and the spare groups.

Timing
------

Both builds miss the 840 ps clock. The worst path at 2,048 leaves runs from a port underlimit flag in the status
unit (``u_status/port_under[2]``) through the eligibility broadcast into the second-choice register of a group
pick in the selector (``u_selector/g_group[6].u_pick/second_data[2]``). It starts 85 ps after the edge,
arrives at 949 ps and is needed at 790 ps. This is the wire-bound broadcast that the requirements name as a
risk. At 1,024 leaves the same path misses by 114 ps. Because that path misses by far, synthesis built the
whole clock domain for the period it could reach, so the cell count, the area and the SLVT share (above the
32% limit) are those of a missed clock and will move once the path is shortened.

The grant outputs also show up to 63 ps of miss here. Before the clock tree is built, their output budget
counts from the clock port. After the tree, the constraints count it from the mean clock arrival at the
registers, which gives these paths the insertion delay back.

Equivalence
-----------

``make eq`` proved the netlist at 2,048 leaves equivalent to the RTL in 87 s, with ``scan_en`` held at 0,
``scan_out`` left out, both clocks listed, and glitches and crossings unchecked. The netlist at 1,024 leaves
was not proved.

Not run
-------

No layout was run on either netlist. The cell and area figures are from synthesis only, the slack is an
estimate, and the Vt share is that of a missed clock.
