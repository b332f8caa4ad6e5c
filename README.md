# Corwen-SCH

Corwen-SCH is the egress link-sharing scheduler of the DPU. It shares four 200 Gb/s ports among 256 tenants and
1,024 leaf classes by class-based link sharing, with an exponentially averaged idle time for every leaf, tenant and
port, borrowing from the nearest underlimit ancestor, strict priority over four bands and round-robin within each.
It issues one grant per cycle of its 1.19 GHz core clock and is configured over AHB-Lite on a 400 MHz fabric clock.
The block is one flat ASAP7 level, `corwen_sch`, with 27 SRAM macros.

![Placed corwen_sch (layout y9, commit 16370fd, drawn by make picture): leaf-state register files on the west edge, configuration and tenant-state macros on the east edge](runs/corwen_sch_placed.png)

**Status: the current commit builds revision A's layout y9 from a netlist of the kit's small inverting cells. y9
places at 55.7% of the free area, within the utilization target that layout y8 missed (63.0%), and meets setup, hold
and the clock tree target in the flow (+5.11 ps, +9.04 ps; 368.8 ps of insertion, 47.1 ps of skew). Its stepping B,
sb50, takes 30 and 30 spare gates, passes its equivalence and base-layer checks, and ends 0.62 ps short of setup in
the flow. The sign-off command's slack and electrical checks alone pass on both (+10.6 ps setup at SS, +8.9 ps hold at
FF, worst slew 284 ps). Neither revision of y9 has had a whole sign-off run. The signed-off layouts are y8 for
revision A (`make signoff` on a clean clone of `f118250`: `SIGNOFF PASS`, 27 checks) and sb41 on y8 for stepping B
(`make signoff-b` on a clean clone of `963906f`: `SIGNOFF PASS`, 28 checks); both meet the clock tree target and miss
utilization. Idle power is open (26.5% of full load at SS on y9, against 15%).** Release 1.0 (`1b03de4`, below) has
the faults that the current RTL repairs (doc/interface.rst states the behaviour): a report's stale backlogged bit no
longer clears a newer event's flag, the undertime charges every frame of an overlimit class in full, an access or
sweep visit is no longer locked out of a busy bank, a class that departs in every cycle takes a rewritten
configuration word, the pins and the bus outputs take their reset values at a reset's assertion, the register
handshake keeps its words through a reset of either domain, and in stepping B a read of STATUS that a fabric reset
aborts no longer loses the paused-grant report. The bench passes 12 of 12 entries and the long runs; its new runs fail
on release 1.0's RTL.

Layout y9 ([runs/rtl-repairs.rst](runs/rtl-repairs.rst), Small inverting cells) differs from y8 in synthesis alone.
Synthesis now maps to the kit's fractional sizes, which the kit's platform bars to ease congestion; layout keeps the
bar for the cells that its repairs add. The small NAND, NOR, AOI and OAI cells take the standard-cell area from 14,903
to 12,886 um2, and global routing counts 3,233 gcell edges over its adjusted capacity against 11,283 on y8. The ECO
stage repairs setup to an 8 ps margin and spends it on the gated trees that end late
([runs/rtl-repairs.rst](runs/rtl-repairs.rst), Clock insertion on layout y8). On y8 the sign-off command read +9.4 ps
setup at SS and +7.3 ps hold at FF ([runs/signoff-release.rst](runs/signoff-release.rst), Release run of f118250). The
flops of the spare groups at the read multiplexer (seven on y9, eight on y8) are on `hclk`, for stepping B's record of
reads that reached the bus. The project checks fail on idle power (26.5% of full load at SS on y9, 30.0% on y8, most
of it leakage).

Stepping B's change (b) holds the grants that a read of STATUS returned until a record on the `hclk` side, taken into
the core clock by two flops, shows that the read's data reached the bus, and returns them with the next access
otherwise (doc/interface.rst, Paused-grant flag; doc/plan.rst, Stepping B). The bench run `paused_flag_reset` judges
40 fabric resets over the whole data phase and after it. The RTL of release 1.0 loses 27 reports, the current one
none, and none is given twice. In change (a) the sums of length bits 4, 5, 10, 11 and 12 drive their leaf and tenant
copies and a spare AND-OR beside them, wired as a buffer, which drives the port copy. This keeps every sum within the
slew limit ([runs/stepping-b.rst](runs/stepping-b.rst), Change a within the slew limit). On y9 (sb50) change (a)
takes 30 spare gates and 3 registers and change (b) 30 gates and 12 registers. The requirements' limit of 30 is read
as gates, and registers are counted apart. The change script finds its taps by slack and place, and on y9 it puts the
read term into an OR-AND-invert cell and places each status gate where its terms keep most slack
([runs/stepping-b.rst](runs/stepping-b.rst), Stepping B on layout y9). `make stepping-b-checks` passes on sb50
(equivalence with the stepping-B RTL, no difference below V1). One path misses setup by 0.62 ps in the flow's timing, at
the pause select's tap on the register `grant_data[11]`, while the sign-off command's slack check alone reads sb50 at
+10.6 ps. On sb41 (layout y8) the whole sign-off run read a worst slew of 295.5 ps, +9.4 ps setup at SS and +7.3 ps
hold at FF ([runs/signoff-release.rst](runs/signoff-release.rst), Stepping B's run of 963906f), and the project
checks read idle power at 29.4% of full load at SS.

## Release 1.0

Tag `v1.0` is commit `1b03de4`, the commit of the release run. It holds revision A's frozen RTL, constraints, layout
flow and sign-off configuration, stepping B as patches in eco/stepping_b with its change script, the bench, the
project's checks and the run records. Its verdicts: revision A `SIGNOFF PASS` (27 checks), stepping B `SIGNOFF PASS`
(28 checks), both from clean clones of `1b03de4` with two checks at a time. It misses idle power (15.8% and 15.3%
at TT; about 30.9% at SS) and has the seven faults above.

What is open stands in [signoff/pending](signoff/pending) with its figure:

* idle power at SS, where leakage is about two thirds of idle power ([runs/idle-power.rst](runs/idle-power.rst), At
  SS),
* review case S3, decided against a fix in revision A and measured by the bench's `frame_count` run.

Stepping B is kept as patches in eco/stepping_b, which make applies to a copy of the sources (doc/plan.rst, Stepping
B), and is built on revision A's routed layout by `make stepping-b`, which rewires spare cells for each change and
adds, moves or resizes none (release 1.0: layout sb16 in [runs/stepping-b.rst](runs/stepping-b.rst), 30 spare cells
for each change; on layout y9: sb50, 30 gates and 3 registers, 30 gates and 12 registers).

## Targets and results

Layout y9 at the current commit comes from `make pnr` and `make stepping-b` on a clean clone of `16370fd`, with
`make checks`, the floorplan, layout, timing and equivalence checks and `make stepping-b-checks` there, and some of
the sign-off command's checks alone (`signoff run CONFIG --only ...`; runs/stepping-b.rst, Stepping B on layout y9).
No whole sign-off run has been made of it; bench, coverage, mutants, gatesim, crossings, power, IR drop and the
timing audits did not run on it:

| Target | Limit | Revision A (layout y9) | Stepping B (sb50 on y9) | Source |
|---|---|---|---|---|
| Utilization | 56% +- 2 of the free area | 55.7% of 27,038 um2 placed (54.8% planned at the floorplan) | unchanged | floorplan check |
| Core clock | 840 ps (1.19 GHz) | func +10.6 ps at SS, +87.2 at TT, +125.8 at FF; shift +504.4 at SS (flow: +5.11 at SS) | func +10.6 ps at SS, +87.1 at TT, +126.3 at FF; shift +504.4 at SS (flow: -0.62 at SS) | sign-off `slack` alone |
| Hold | 8 ps uncertainty, SS to FF | +24.5 ps at SS, +14.8 at TT, +8.9 at FF | +24.5 ps at SS, +14.8 at TT, +8.9 at FF | sign-off `slack` alone |
| Slew | 320 ps at SS | 13 of 13 items (worst 284.2 ps at SS) | 13 of 13 items (worst 284.3 ps at SS) | sign-off `electrical` alone |
| Clock tree | insertion at most 380 ps, skew at most 60 ps | clk: 368.8 ps, 47.1 ps at SS over 16,190 sinks; hclk: 111.4 ps, 4.7 ps over 119 sinks | frozen (the change script moves no cell) | scripts/clock_tree.tcl |
| Cells | about 80,000 placed (an estimate) | 119,388 synthesized, 148,430 placed | same cells, rewired | doc/plan.rst, Corrected size |
| SLVT share | at most 32% of cells | 16.27% (24,150 of 148,430) | not run | scripts/vt_mix.py |
| Spare cells | about 1.5% of cell area | 1.25%, 226 groups, 7 of their flops on `hclk` | 30 gates and 3 registers, 30 gates and 12 registers taken | scripts/spare_cells.tcl |
| Idle power | at most 15% of full load | 26.5% at SS (4.67 mW against 17.64 mW), open | not run | scripts/idle_power.py |
| Router violations | 0 | 0 (layout check 13 of 13) | 0 | routing, ECO and change-script stages |
| Equivalence | | the netlist equals the RTL (`make eq`) | the netlist equals the stepping-B RTL; no difference below V1 | `make eq`, `make stepping-b-checks` |
| Sign-off checks run alone | | size, design, structure, placement, grid, macros, equiv, rtl, lvs, drc, routing, slack, electrical: all pass | frozen, placement, equiv, lvs, drc, routing, slack, electrical: all pass | sign-off command with `--only` |

The table below gives the signed-off layouts.

Revision A's figures for the current RTL come from `make signoff` of its steps on a clean clone of commit `f118250`
(layout y8; runs/signoff-release.rst, Release run of f118250). Stepping B's figures for the current RTL come from
`make signoff-b` on a clean clone of `963906f` (layout sb41 on y8; runs/signoff-release.rst, Stepping B's run of
963906f). Flow figures are on the flow's own extraction. Release 1.0's figures come from the release run of commit
`1b03de4` (runs/signoff-release.rst), whose layouts are runs "d18" and "sb16" in [runs/](runs/README.rst), unless
the row says otherwise.

| Target | Limit | Current RTL, revision A (layout y8) | Current RTL, stepping B (sb41, on layout y8) | Release 1.0, revision A | Release 1.0, stepping B (sb16) | Source |
|---|---|---|---|---|---|---|
| Core clock | 840 ps (1.19 GHz) | func +9.4 ps at SS, +81.2 at TT, +121.3 at FF (flow: +2.9 at SS) | func +9.4 ps at SS, +81.6 at TT, +122.6 at FF; shift passes (flow: +2.4 at SS) | func +10.0 ps at SS, +93.4 at TT, +141.1 at FF; shift +554.0 ps at SS, +657.5 at TT, +696.4 at FF | func +9.5 ps at SS, +93.9 at TT, +140.5 at FF; shift +554.1 ps at SS, +657.5 at TT, +697.3 at FF | sign-off `slack` |
| Hold | 8 ps uncertainty, SS to FF | +17.9 ps at SS, +12.9 at TT, +7.3 at FF | +17.9 ps at SS, +12.9 at TT, +7.3 at FF (both modes) | +20.5 ps at SS, +12.1 at TT, +7.8 at FF (both modes) | +20.5 ps at SS, +12.1 at TT, +7.8 at FF (both modes) | sign-off `slack` |
| Slew | 320 ps at SS | 13 of 13 items pass (worst 290.4 ps at SS) | 13 of 13 items pass (worst 295.5 ps at SS) | 13 of 13 items pass | 13 of 13 items pass | sign-off `electrical` |
| Throughput | 1.0 grants per cycle | 1.0000 (bench run `workload`); sign-off `bench` 16 of 16 | 1 grant per cycle (sign-off figure); bench 16 of 16 | 1.0000 (6,000 grants in 6,000 cycles) | 1 grant per cycle (sign-off figure), bench 16 of 16 | bench run `workload` |
| Departure to grant | 12 cycles | 11 cycles (bench run `latency`) | bench passes that run | 11 cycles | bench passes | bench run `latency` (asserted) |
| Aging bound | every word visited within 2^21 cycles | met (`make bench-long`, aging_load) | not run | met under back-to-back departures of one leaf (classes 16 and 1028 aged after 2,162,714 and 2,162,741 cycles) | not run | `make bench-long` |
| Cells | about 80,000 placed (an estimate) | 120,025 synthesized, 150,711 placed; the design plan, Corrected size | same cells, 74 rewired (33 and 41) | 105,026 synthesized, 130,937 placed; the estimate is corrected by unit in the design plan, Corrected size | same cells, 58 rewired | sign-off figures, scripts/vt_mix.py |
| Leaf classes | 1,024 to 2,048 | 1,024 | 1,024 | 1,024 | 1,024 | doc/plan.rst, Size |
| Outline | 3:2, long edge north; die at most 43,126 um2 | unchanged (floorplan check) | unchanged | die 254.34 x 169.56 um (43,126 um2), core 250.02 x 165.24 um (41,313 um2) | unchanged | sign-off `goals`, floorplan check |
| Utilization | 56% of the area macros and halos leave free | 62.7% of 27,038 um2 at the floorplan, 63.0% placed, open | unchanged | 55.4% of 27,038 um2 at the floorplan | unchanged | floorplan check |
| SLVT share | at most 32% of cells | 19.45% (29,306 of 150,711 cells) | not run on its layout (the same cells: sign-off `frozen`) | 17.13% (22,433 of 130,937 cells) | not run on its layout (the same cells: sign-off `frozen`, 0 placement changes beyond the renamed spares) | scripts/vt_mix.py |
| Router violations | 0 | 0 (routing and ECO stages; sign-off `routing` 6 of 6) | 0 (sign-off `routing` 6 of 6) | 0 | 0 | routing and ECO stages, sign-off `routing` |
| Power |  | 64.2 mW at TT on the workload | 64.6 mW at TT on the workload | 62.1 mW at TT on the workload, most of it in the macros | 62.5 mW at TT on the workload | sign-off `power` |
| DRC (kit deck) | no class beyond a stock block's | 3 of 3 pass (89 of 442 windows) | 3 of 3 pass (89 of 442 windows) | 0 beyond the stock markers (89 of 442 windows) | 0 beyond the stock markers (89 of 442 windows) | sign-off `drc` |
| LVS | clean | 7 of 7 | 7 of 7 | 7 of 7 | 7 of 7 | sign-off `lvs` |
| Clock tree | insertion at most 380 ps, skew at most 60 ps | clk: 377.0 ps, 47.1 ps at SS over 16,221 sinks; hclk: 112.8 ps, 6.2 ps over 120 sinks | frozen (sign-off `frozen`: 0 clock-tree changes beyond the renamed spares) | clk: 374.3 ps, 49.4 ps at SS over 14,612 sinks; hclk: 98.8 ps, 1.5 ps | frozen (sign-off `frozen`: 0 clock-tree changes beyond the renamed spares) | scripts/clock_tree.tcl |
| IR drop | 3% per rail | 1.39% (9.73 mV) and 1.58% (11.1 mV) on the two rails | 1.39% (9.75 mV) and 1.59% (11.1 mV) | 0.92% (6.5 mV) on VSS, 0.87% (6.1 mV) on VDD | 0.92% (6.5 mV) on VSS, 0.90% (6.3 mV) on VDD | sign-off `ir` |
| Idle power | at most 15% of full load | 30.0% at SS (6.00 mW against 19.96 mW), open | 29.4% at SS (5.99 mW against 20.40 mW), open | 15.8% at TT (2.68 mW against 16.99 mW), 30.9% at SS (5.22 mW against 16.90 mW), open | 15.3% (2.685 mW against 17.54 mW), open | scripts/idle_power.py |
| Spare cells | about 1.5% of cell area | 1.27%, 258 groups, 8 of their flops on `hclk` | 30 gates and 3 registers, 29 gates and 12 registers taken | 1.27%, a group in every grid cell | 30 and 30 taken | scripts/spare_cells.tcl |
| Coverage | 90% of lines and branches | 99.68% of lines, 98.58% of branches (sign-off `coverage`) | 99.68% of lines, 98.35% of branches (sign-off `coverage`) | 99.06% of lines, 97.19% of branches (CI of 8f91e15) | 99.07% of lines, 97.22% of branches | sign-off `coverage` |
| Mutants | 85% caught, 70% of control mutants | 100% (30 of 30), control 100% (20 of 20) (sign-off `mutants`) | 100% (30 of 30), control 100% (20 of 20) (sign-off `mutants`) | 100% (30 of 30), control 100% (20 of 20) (CI of 8f91e15) | 100% (30 of 30), control 100% (20 of 20) | sign-off `mutants` |

## Building and testing

The test command of CI is

    make ci

which runs, at full size, the bench, its mutants and coverage through the sign-off command (`signoff run
signoff/corwen_sch.toml --only lock,design,bench,mutants,coverage`), the long bench runs (`aging_load` and the two
rate-limit runs), synthesis, the layout flow through the timing ECO, the early sign-off check on the placed DEF, the
floorplan and scan check, the layout and timing checks of the routed layout with their bad inputs, and equivalence of
the last netlist with the RTL.
The sign-off command's own slack, routing, grid, macro and placement checks run in `make signoff` only.

The layout check (`make check-layout`) reads the routed database and the router's violation report. It fails on an
unplaced instance, a placement that is not legal, a macro that is not fixed, lies outside the core or off the site and
track grid, is turned or overlaps another macro, a supply pin off VDD or VSS, a supply net in pieces, a signal net
without wires or in pieces, a signal wire above M7, a router violation, and a report that is missing or has a line it
cannot read. The timing check (`make check-timing`) reads each mode's constraints and the extracted wires at SS, TT
and FF. It fails on a constraint whose name matches nothing (counted from the timer's warnings as the constraints are
read), an unconstrained endpoint (inputs that nothing reads aside), and negative setup or hold slack that
signoff/pending does not list under the sign-off command's key, such as `corwen_sch:slack` or
`corwen_sch:slack:setup/func/SS`. `make check-layout-bad-inputs` shows each of these failures on a bad input kept in
tests/cases/checks.

Each step is a make target. They run with `-k`, up to eight at a time, and a step waits only for the steps whose
results it reads, so the function checks and the long bench run beside the layout. Every step prints a line `ci: STEP
passed in N s` (or `FAILED`), and the run ends with `ci: N passed, N failed in N s`. `.ci/run` installs what it needs
and calls it. A clean clone of `bf1088d` (layout y9) passed 11 of 11 steps in 1,938 s of `.ci/run` with an empty
`HOME`, 138 s over the aim of 30 minutes, with a whole sign-off run on the machine beside it. The function checks
(1,920 s, most of it the mutant check) set that time, beside the layout chain to the ECO stage (1,752 s). A clean
clone of `ee0ecef` (layout y7) took 1,415 s.

Other targets: `make synth`, `make pnr` (floorplan to the timing ECO and GDS), `make picture`, `make views` (GDS, LEF,
Liberty per corner, netlist, SPEF and SDC in build/views), `make checks` (clock tree, Vt mix, spare cells, scan shift
simulation and idle power), `make checks-bad-inputs`, `make eq`, `make bench`, `make bench-long` (`aging_load`, 2.2
million cycles, then `rate_limit` and `rate_limit_alone` at every leaf weight), `make xcheck` (the four-state run),
and `make stepping-b` (the stepping-B layout in build/pnr_b), `make stepping-b-checks` (its synthesis, equivalence and
the base-layer comparison), `make stepping-b-bad-input`, and `make signoff`. That rebuilds everything, runs the whole
sign-off command and then the project checks, and ends with `make signoff-b`, which builds and signs off stepping B.
With `SIGNOFF_STEPS` set to the other steps it runs revision A alone. `SIGNOFF_JOBS` sets how many checks run at a
time (two by default). The rtl check alone takes about 33 GB, so on a machine of 47 GB a whole run needs swap: both
signed-off runs ran three checks at a time with a swap file of 40 GB. Run one whole sign-off at a time. `make signoff
SIGNOFF_FLAGS=--record` writes the run's figures to runs/signoff.csv. Each stage is redone when the content of its
inputs changes. `build/` may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a `SIGNOFF PASS` from it signs the
block off. Synthesis, layout, simulation and equivalence run on the implementation tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step. Pictures and the GDS merge use
OpenROAD and KLayout. The ASAP7 kit comes from the flow's platform folder.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `corwen_sch` |
| models/ | behavioural models of the two SRAM macros, for simulation only |
| tb/ | self-checking testbench and reference model |
| constraints/ | functional and scan-shift constraints |
| flow/ | floorplan, power grid, placement, scan, spares, clock tree, routing, ECO and view scripts |
| scripts/ | the project's own target checks |
| designs/ | the stepping-B design description (the patched copy in build/eco_b) |
| eco/ | the stepping-B patches of the RTL and testbench |
| signoff/ | sign-off configurations of both revisions, locked limits and the pending list |
| doc/ | the design plan, interface specification, integration notes and design review |
| runs/ | run table, run records and the layout picture |
| tests/cases/ | unit tests of the RTL and bad inputs for the checks |
| tools/ | everything that names the implementation tools |
