Runs
====

Each row is one run of the layout flow that decided something, with the figures of its last stage. Slack is the flow's
own, at SS for setup and FF for hold, on extracted wires where the run got past routing, and ideal clocks at
placement. Overflow counts gcell edges over the full routing capacity. DRC is the router's own checker. Area is that
of standard cells and macros together. The records beside this table give the paths, the causes and the fixes.

======================== ====== ======= ===== ======== ======== ========= ======== =============== ========== =======================
Run                      LEAVES RTL     Stage WNS (ps) TNS (ns) Hold (ps) Overflow DRC             Area (um2) Record
======================== ====== ======= ===== ======== ======== ========= ======== =============== ========== =======================
first netlist, placed    2,048  ..      place -467     -561     ..        ..       ..              ..         placement-first-netlist
first netlist, routed    2,048  ..      route -184     -86      -4.9      0        0               ..         placement-first-netlist
LVT clock tree           2,048  ..      route -180     -69      -27.9     0        0               ..         placement-first-netlist
first 1,024-leaf         1,024  ed32ece route -82      -18.4    +1.0      0        0               26,529     timing-closure
macro clock taps, ECO    1,024  53d6c25 eco   -106.3   -22.6    +1.5      0        0               27,924     signoff-first-full
pause enable, selector   1,024  095f7d5 route -118.9   -41.9    +0.9      0        623, ECO failed ..         timing-closure
datapath split           1,024  b307adf eco   +1.3     0.0      +6.8      0        0               28,434     timing-closure
M6 stack rows            1,024  b307adf eco   -37.0    -3.9     +2.9      0        0               28,270     timing-closure
release f499af4          1,024  f499af4 eco   -38.4    ..       +5.3      0        0               28,510     signoff-release
mesh 10.8                1,024  f499af4 eco   +0.5     0.0      +6.9      0        0               28,150     signoff-release
ct1 (SLVT tree)          1,024  c727073 eco   +2.0     0.0      +7.2      0        0               28,122     clock-tree
ct2 (macros at median)   1,024  c727073 eco   +1.8     0.0      +7.4      0        0               28,150     clock-tree
ct3 (macro delay buffer) 1,024  c727073 eco   +2.0     0.0      +7.0      0        0               28,071     clock-tree
m1 (two gate levels)     1,024  398c65b eco   +9.0     0.0      +7.7      0        0               28,140     idle-power
m2 (one gate level)      1,024  67e24f3 eco   +9.4     0.0      +7.0      0        0               28,111     idle-power
m3 (frozen RTL)          1,024  67e24f3 eco   +5.6     0.0      +7.2      0        0               28,239     idle-power
g1 (macro gates)         1,024  ..      eco   +0.8     0.0      +8.8      0        0               27,959     idle-power
g2 (spares gated)        1,024  ..      eco   +13.3    0.0      +7.8      0        0               28,010     idle-power
g3 (leakage recovery)    1,024  ..      eco   +18.9    0.0      +8.7      0        0               28,074     idle-power
g4 (gate per macro)      1,024  e176508 eco   +17.7    0.0      +7.2      0        0               27,879     idle-power
g5 (spares free again)   1,024  e176508 eco   +20.0    0.0      +8.4      0        0               28,062     idle-power
g6 (macros in the tree)  1,024  e176508 eco   +13.1    0.0      +8.4      0        0               27,941     idle-power
g7 (slew kept on Vt)     1,024  e176508 eco   +13.1    0.0      +8.4      0        0               27,941     signoff-release
g8 (scan_en kept, late)  1,024  e176508 eco   +11.8    0.0      +8.5      0        0               28,050     signoff-release
g9 (scan_en kept)        1,024  e176508 eco   +11.4    0.0      +8.7      0        0               28,188     signoff-release
h1 (aging marks)         1,024  fc6d001 route +13.5    0.0      +5.1      0        637             ..         bench-mutants
h2 (frozen outline)      1,024  7b13852 eco   +7.3     0.0      +8.4      0        0               27,883     bench-mutants
release f82eb6a          1,024  fc6d001 eco   +7.3     0.0      +8.4      0        0               27,883     signoff-release
sb11 (stepping B)        1,024  a3ce18f eco   +6.1     0.0      +8.4      ..       0               27,883     stepping-b
d1 (gate taps)           1,024  fc6d001 eco   +16.6    0.0      +8.2      0        0               27,918     idle-power
d2 (24 gates a tap)      1,024  fc6d001 eco   +7.3     0.0      +7.1      0        0               27,848     idle-power
d14 (scripted trunk)     1,024  fc6d001 eco   +11.4    0.0      +8.3      0        0               28,289     idle-power
d17 (hold-buffer delays) 1,024  fc6d001 eco   +4.1     0.0      +7.9      0        0               28,225     idle-power
d18 (clock structure)    1,024  fc6d001 eco   +7.3     0.0      +7.8      0        0               28,321     idle-power
sb13 (stepping B on d18) 1,024  fc6d001 eco   -6.5     -0.029   +7.8      ..       0               28,321     stepping-b
sb14 (complement terms)  1,024  fc6d001 eco   -57.3    -0.057   +7.8      ..       0               28,321     stepping-b
sb15 (inverted copies)   1,024  fc6d001 eco   +5.2     0.0      +7.8      ..       0               28,321     stepping-b
sb16 (escaped names)     1,024  fc6d001 eco   +5.2     0.0      +7.8      ..       0               28,321     stepping-b
release 1b03de4 (d18)    1,024  fc6d001 eco   +7.3     0.0      +7.8      0        0               28,321     signoff-release
release 1b03de4 (sb16)   1,024  fc6d001 eco   +5.2     0.0      +7.8      ..       0               28,321     signoff-release
r0 (repaired RTL)        1,024  b008158 eco   -21.3    -0.60    +7.8      0        0               ..         rtl-repairs
v3 (marks' own gate)     1,024  ..      eco   -1.5     -0.007   +7.9      0        0               30,346     rtl-repairs
e2 (tap buffers)         1,024  ..      eco   -11.6    -0.31    +7.6      0        0               30,177     rtl-repairs
r1 (flow of b5eef65)     1,024  842bba4 eco   -11.6    -0.31    +7.6      0        0               30,177     rtl-repairs
y2 (BUFx16f trunk)       1,024  790d5fb eco   -5.4     -0.005   +8.3      0        0               30,529     rtl-repairs
y3 (useful skew)         1,024  790d5fb eco   +1.4     0.0      +8.2      0        0               30,601     rtl-repairs
y4 (flow of 80d3f90)     1,024  790d5fb eco   +1.4     0.0      +8.2      0        0               30,601     rtl-repairs
y4 stepping B            1,024  790d5fb eco   -363.3   -21.1    +8.1      ..       0               30,601     rtl-repairs
sb17 (paused grant reg.) 1,024  97067b0 eco   -470.6   -10.7    -15.8     ..       0               30,601     stepping-b
sb22 (chains first)      1,024  97067b0 eco   -14.9    -0.040   +8.2      ..       0               30,601     stepping-b
sb23 (register outputs)  1,024  97067b0 eco   +0.9     0.0      +8.2      ..       0               30,601     stepping-b
y5 (hclk spares, XOR2x2) 1,024  790d5fb eco   -47.7    -0.94    +3.2      0        0               30,539     stepping-b
y6 (hclk spares, placed) 1,024  790d5fb eco   -14.5    -0.82    +7.9      0        0               30,639     stepping-b
y7 (hclk spares, ECO)    1,024  790d5fb eco   +1.4     0.0      +8.2      0        0               30,601     stepping-b
sb30 (read record)       1,024  790d5fb eco   +0.9     0.0      +8.2      ..       0               30,601     stepping-b
sb33 (port XOR gates)    1,024  790d5fb eco   -133.7   -0.210   +8.2      ..       0               30,601     stepping-b
sb35 (port AND-OR)       1,024  790d5fb eco   -89.0    -0.104   +8.2      ..       0               30,601     stepping-b
sb36 (stage-bit copies)  1,024  790d5fb eco   +0.9     0.0      +8.2      ..       0               30,601     stepping-b
sb40 (five port drivers) 1,024  790d5fb eco   +0.9     0.0      +8.2      ..       0               30,601     stepping-b
s1 (high effort synth.)  1,024  790d5fb eco   -15.5    -0.49    +5.7      0        0               30,306     rtl-repairs
c1 (larger clock leaves) 1,024  790d5fb eco   -0.07    -0.0001  +8.2      0        0               30,602     rtl-repairs
c2 (c1, setup margin 3)  1,024  790d5fb eco   +2.9     0.0      +7.9      0        0               30,603     rtl-repairs
c3 (leaves moved up)     1,024  790d5fb eco   +1.5     0.0      +3.9      0        0               30,601     rtl-repairs
c4 (margin 5, trim)      1,024  790d5fb eco   +1.6     0.0      +8.2      0        0               30,601     rtl-repairs
y8 (margin 8, trim)      1,024  790d5fb eco   +2.9     0.0      +8.2      0        0               30,603     rtl-repairs
sb41 (stepping B on y8)  1,024  790d5fb eco   +2.4     0.0      +8.2      ..       0               30,603     stepping-b
x1 (small inv. cells)    1,024  790d5fb eco   +5.1     0.0      +9.0      0        0               28,478     rtl-repairs
x2 (x1, repair bar cut)  1,024  790d5fb eco   +2.1     0.0      +6.8      0        0               28,152     rtl-repairs
y9 (flow of c06ce54)     1,024  790d5fb eco   +5.1     0.0      +9.0      0        0               28,478     rtl-repairs
sb42 (read term at D)    1,024  790d5fb eco   -150.7   -3.34    +9.0      ..       0               28,478     stepping-b
sb44 (gates at copies)   1,024  790d5fb eco   -61.9    -0.41    +9.0      ..       0               28,478     stepping-b
sb46 (term in group A)   1,024  790d5fb eco   -1.2     -0.002   +9.0      ..       0               28,478     stepping-b
sb50 (stepping B on y9)  1,024  790d5fb eco   -0.6     -0.001   +9.0      ..       0               28,478     stepping-b
======================== ====== ======= ===== ======== ======== ========= ======== =============== ========== =======================

Sign-off runs of the sign-off command are recorded in signoff-first-full, timing-closure, signoff-release,
clock-tree and idle-power; the sign-off runs of the repaired RTL's layout y4 (revision A passed, stepping B stopped
after 15 checks) are in signoff-release. The layouts of the repaired RTL are in rtl-repairs, with the trials that are
not rows here. The trial synthesis at both ends of ``LEAVES`` is in synthesis-sizing. The bench's
answers to the mutant survivors of the release run, and its check of tenant aging, are in bench-mutants.

The stepping-B rows are runs of the change script on layout d18, at the script's own extraction; the RTL column
names revision A's RTL, and the stepping-B RTL is that RTL with the patches of eco/stepping_b.

CI is timed apart from the layout runs, each time from a clean clone with an empty ``HOME``:

=========== ======================================================= ======= ======== =============== =============
Commit      Contents                                                .ci/run Steps    Function checks Layout to ECO
=========== ======================================================= ======= ======== =============== =============
``bd0caec`` CI with the sign-off command's slack and routing checks 2,826 s ..       ..              ..
``8f91e15`` release 1.0's RTL and layout flow                       804 s   11 of 11 801 s           ..
``59d96f8`` repaired RTL, flow of layout y4                         1,425 s 11 of 11 1,378 s         1,199 s
``ee0ecef`` layout y7 and the mended stepping B                     1,415 s 11 of 11 1,309 s         1,216 s
``bf1088d`` layout y9, small inverting cells                        1,938 s 11 of 11 1,920 s         1,752 s
=========== ======================================================= ======= ======== =============== =============
