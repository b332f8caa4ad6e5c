# Corwen-SCH

Corwen-SCH is the egress link-sharing scheduler of the DPU. It shares four 200 Gb/s ports among 256 tenants and
1,024 leaf classes by class-based link sharing, with an exponentially averaged idle time for every leaf, tenant and
port, borrowing from the nearest underlimit ancestor, strict priority over four bands and round-robin within each.
It issues one grant per cycle of its 1.19 GHz core clock and is configured over AHB-Lite on a 400 MHz fabric clock.
The block is one flat ASAP7 level, `corwen_sch`, with 27 SRAM macros.

![Placed corwen_sch: leaf-state register files on the west edge, configuration and tenant-state macros on the east edge](runs/corwen_sch_placed.png)

**Status: not signed off.** The last whole sign-off run (release run of commit `f499af4`) failed mutants, gate-level
runs, IR drop and the record, with rtl (a tool fault) and slack open. The layout of commit `dc98f70` (run "mesh 10.8",
netlist of `f499af4`) then passed the sign-off command's slack (+2.9 ps setup at SS, +6.9 ps hold), IR drop, electrical,
routing, grid, macro and placement checks in a partial run; the whole run has not been repeated on it. The clock tree
misses its insertion and skew limits, idle power is far over its limit, the bench's mutant score is below its limits,
and the RTL is not frozen. Every miss stands in [signoff/pending](signoff/pending) with its figure, and the runs are
in [runs/signoff-release.rst](runs/signoff-release.rst); the table below gives earlier figures where a row names them.

## Targets and results

Figures come from commit `b307adf` (RTL), laid out with the flow of commit `d24fbb5` (run "M6 stack rows" in
[runs/](runs/README.rst)), unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 840 ps (1.19 GHz) | setup +2.9 ps at SS, sign-off timing report (run "mesh 10.8"); -34.3 ps in the release run of f499af4 | runs/signoff-release |
| Hold | 8 ps uncertainty, SS and FF | +6.9 ps (sign-off, run "mesh 10.8") | runs/signoff-release |
| Throughput | 1.0 grants per cycle | 1.0000 (6,000 grants in 6,000 cycles) | bench run `workload`, commit `f46057b` |
| Departure to grant | 12 cycles | 11 cycles | bench run `latency` (asserted) |
| Cells | about 80,000 placed | 106,208 synthesized, 115,168 placed | runs/synthesis-sizing, placed DEF |
| Leaf classes | 1,024 to 2,048 | 1,024 | see doc/plan.rst, Size |
| Outline | 3:2, long edge north | 254.34 x 169.56 um | floorplan check |
| Utilization | 56% of the area macros and halos leave free | 56.0% of 27,038 um2 | floorplan check |
| SLVT share | at most 32% of cells | 27.8% (run "mesh 10.8") | scripts/vt_mix.py |
| Router violations | 0 | 0 | routing and ECO stages |
| DRC (kit deck) | no class beyond a stock block's | 10 of the deck's windows done, no marker beyond the stock ones; the run was stopped | timing-closure record |
| LVS | clean | pass (7 of 7) | sign-off run on this layout |
| Clock tree | insertion at most 380 ps, skew at most 60 ps | 424.6 ps, 167.6 ps (run "mesh 10.8"; macros clocked early for hold) | scripts/clock_tree.tcl |
| IR drop | 3% per rail | pass (run "mesh 10.8"); 16.2% VDD in the release run of f499af4 | sign-off `ir` |
| Idle power | at most 15% of full load | 56.8% at SS (run "mesh 10.8") | scripts/idle_power.py |
| Spare cells | about 1.5% of cell area | 1.29%, a group in every grid cell (run "mesh 10.8") | scripts/spare_cells.tcl |

## Building and testing

The test command of CI is

    make ci

which runs, at full size, the bench through the sign-off command (`signoff run signoff/corwen_sch.toml --only
lock,design,bench`), synthesis, the layout flow through the timing ECO, the early sign-off check on the placed DEF, the
floorplan and scan check, the sign-off command's slack, routing, grid, macro and placement checks on the routed
layout, and equivalence of the last netlist with the RTL. It ends with a line `N passed, N failed`. `.ci/run` installs
what it needs and calls it.

Other targets: `make synth`, `make pnr` (floorplan to the timing ECO and GDS), `make picture`, `make views` (GDS, LEF,
Liberty per corner, netlist, SPEF and SDC in build/views), `make checks` (clock tree, Vt mix, spare cells, scan shift
simulation and idle power), `make eq`, `make bench`, and `make signoff`, which rebuilds everything and runs the whole
sign-off. Each stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder.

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
