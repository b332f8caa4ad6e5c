# Corwen-SCH

Corwen-SCH is the egress link-sharing scheduler of the DPU. It shares four 200 Gb/s ports among 256 tenants and
1,024 leaf classes by class-based link sharing, with an exponentially averaged idle time for every leaf, tenant and
port, borrowing from the nearest underlimit ancestor, strict priority over four bands and round-robin within each.
It issues one grant per cycle of its 1.19 GHz core clock and is configured over AHB-Lite on a 400 MHz fabric clock.
The block is one flat ASAP7 level, `corwen_sch`, with 27 SRAM macros.

![Placed corwen_sch: leaf-state register files on the west edge, configuration and tenant-state macros on the east edge](runs/corwen_sch_placed.png)

**Status: signed off by the sign-off command, with one requirement's target open.** The RTL is frozen at commit
`67e24f3` (see doc/plan.rst, RTL freeze). The whole sign-off run of commit `2092b63`, rebuilt from a clean clone by
`make signoff`, ended in `SIGNOFF PASS` (27 checks passed; the lock comparison, which needs the locked limits beside
the checkout, passed on its own). Of the targets that the project's own checks measure, the clock tree, the Vt mix,
the spare cells and the scan shift pass, and idle power fails at 33.8% of full load against 15%. The clock tree's
skew passes with 0.6 ps to spare. The selector's frame count of review case S3 is open, five mutants survive, CI takes
longer than its 30 minutes, and stepping B is not started. Every open item stands in
[signoff/pending](signoff/pending) with its figure, and the run is recorded in
[runs/signoff-release.rst](runs/signoff-release.rst).

## Targets and results

Figures come from the release run of commit `2092b63` (frozen RTL `67e24f3`, flow of `083e3c2`), whose layout is
that of run "m3" in [runs/](runs/README.rst), unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 840 ps (1.19 GHz) | func +9.7 ps at SS, +90.1 at TT, +135.6 at FF; shift +411.7 ps at SS | sign-off `slack`, release run |
| Hold | 8 ps uncertainty, SS to FF | +21.5 ps at SS, +12.0 at TT, +7.1 at FF (both modes) | sign-off `slack`, release run |
| Throughput | 1.0 grants per cycle | 1.0000 (6,000 grants in 6,000 cycles) | bench run `workload` |
| Departure to grant | 12 cycles | 11 cycles | bench run `latency` (asserted) |
| Cells | about 80,000 placed | 107,481 synthesized, 131,835 placed | synthesis of `67e24f3`, sign-off figures |
| Leaf classes | 1,024 to 2,048 | 1,024 | see doc/plan.rst, Size |
| Outline | 3:2, long edge north | die 254.34 x 169.56 um (43,126 um2), core 250.02 x 165.24 um (41,313 um2) | floorplan check |
| Utilization | 56% of the area macros and halos leave free | 56.2% of 27,038 um2 at placement (run "m2"); 68.4% of the core with macros at the end | floorplan check, sign-off figures |
| SLVT share | at most 32% of cells | 27.9% | scripts/vt_mix.py |
| Router violations | 0 | 0 | routing and ECO stages, sign-off `routing` |
| Power | | 195.1 mW at TT on the workload, 183.7 mW of it in the macros | sign-off `power` |
| DRC (kit deck) | no class beyond a stock block's | 0 beyond the stock markers (258 rules) | sign-off `drc` |
| LVS | clean | 7 of 7 | sign-off `lvs`, release run |
| Clock tree | insertion at most 380 ps, skew at most 60 ps | 357.1 ps, 59.4 ps at SS | scripts/clock_tree.tcl |
| IR drop | 3% per rail | VDD 2.18% (15.3 mV), VSS 2.41% (16.9 mV) | sign-off `ir`, release run |
| Idle power | at most 15% of full load | 33.8% at TT (6.10 mW against 18.03 mW), open | scripts/idle_power.py |
| Spare cells | about 1.5% of cell area | 1.29%, a group in every grid cell | scripts/spare_cells.tcl |
| Coverage | 90% of lines and branches | 98.4% of lines, 96.4% of branches | sign-off `coverage`, release run |
| Mutants | 85% caught, 70% of control mutants | 93.3% (28 of 30), control 85% (17 of 20) | sign-off `mutants`, release run |

## Building and testing

The test command of CI is

    make ci

which runs, at full size, the bench, its mutants and coverage through the sign-off command (`signoff run
signoff/corwen_sch.toml --only lock,design,bench,mutants,coverage`), synthesis, the layout flow through the timing
ECO, the early sign-off check on the placed DEF, the floorplan and scan check, the sign-off command's slack, routing,
grid, macro and placement checks on the routed layout, and equivalence of the last netlist with the RTL. It ends with
a line `N passed, N failed`. `.ci/run` installs what it needs and calls it. CI aims at 30 minutes, and the last
landing before the mutants joined it took 48 minutes. The sign-off command's routing check alone took 22 minutes
in a partial run on layout ct3.

Other targets: `make synth`, `make pnr` (floorplan to the timing ECO and GDS), `make picture`, `make views` (GDS, LEF,
Liberty per corner, netlist, SPEF and SDC in build/views), `make checks` (clock tree, Vt mix, spare cells, scan shift
simulation and idle power), `make checks-bad-inputs`, `make eq`, `make bench`, `make xcheck` (the four-state run), and
`make signoff`. That rebuilds everything, runs the whole sign-off two checks at a time (`SIGNOFF_JOBS`, since the rtl
check alone takes about 34 GB) and then the project checks. `make signoff SIGNOFF_FLAGS=--record` writes the run's
figures to runs/signoff.csv. Each stage is redone when the content of its inputs changes. `build/` may be a link to a
cache folder.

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
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | the design plan, interface specification, integration notes and design review |
| runs/ | run table, run records and the layout picture |
| tests/cases/ | unit tests of the RTL and bad inputs for the checks |
| tools/ | everything that names the implementation tools |
