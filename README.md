# Lugano-MIG

Lugano-MIG is the post-copy page migration engine of a CXL tiered memory
expander. It sits between the x16 host port and the two memory tiers. When
firmware promotes a hot page from the far tier (DDR4) to the near tier (DDR5),
the engine remaps the page at once, fetches lines that the host reads before
they are copied on demand, and streams the rest of the page in the background.
It is one flat block in ASAP7 at 1.0 GHz with 11 SRAMs, a planned core_clk
trunk with four regional clock gates on one shared enable, a far_clk domain of
up to 800 MHz and a scan shift mode.

![Final database, cells coloured by unit (run R24)](runs/r24_final_sinks.png)

The picture shows the final database of run R24, cells coloured by unit: write
buffer blue, park queue green, mover purple, request FIFO orange, slot table
brown, near port pink, host egress grey, far port teal, remap directory
salmon, host ingress light blue, command unit light pink, event FIFO lime,
landing buffer yellow, clock control dark green, and tree, repair and hold
cells red. The dark grey blocks are the SRAMs: the four directory banks in the
north-west, the arrival bitmap and the two park entry SRAMs in the centre
column, and the four landing buffer SRAMs in the east.

**Status: signed off on run R24 (SIGNOFF PASS).** The RTL of this commit
mends the two regional gating faults G1 and G2 of *Design review* with one
enable for the four gates, and was built as run R24
(runs/r24_shared_enable.rst) from an empty build folder to a final
database, on which the sign-off command gave SIGNOFF PASS with 28 checks
passed at commit c22a5cc, and every one of the project's checks passed.
R24's ECO steps after each flow mend were run by hand with the Makefile's
commands on the databases already written, as its record tells; a make from
a clean checkout has not been run end to end on this RTL. Release 1.0 (run
R21) has both faults.

The ECO routes only the nets that it changed, and holds every other net on
its own regular wires without guides, which the router checks against. In
R24 this left 25 markers of the router's checker on routed nets, each
between shapes of one net; the sign-off command's DRC and routing checks
passed them. A register clock pin whose leaf net the full route took on a
detour is moved to a nearer leaf buffer of its own tree in the ECO (R24:
one pin, 94.1 ps of slew at TT before, against the sign-off command's 60).

## Release 1.0

Release 1.0 is commit 27d67ba. Its figures come from run R21 (flow of commit
6adf8f1, sign-off run at 9250e4b, with SIGNOFF PASS), and the release run of
the sign-off command (`signoff run signoff/lugano_mig.toml --release`) gave
SIGNOFF PASS on the same build at commit 930f59d. Release 1.1, with the ECO
route of the changed nets and one uninterrupted make signoff from a clean
checkout, has not been made.

## RTL freeze

The RTL was frozen at commit 99d884b, when the four-state simulation's
findings were fixed. Later changes to rtl/ need a reason from a report, a
review or a failing test, and are recorded in runs/. One was made since: at
commit c783f85 the four regional gates share one enable, because with an
enable per region a transfer between two regions could fall on an edge that
only one of them saw (*Design review*, G1 and G2). The testbench's stalls run
fails on the RTL before that commit and passes after it (runs/r24_shared_enable.rst).
Release 1.0 carries both faults.

## Targets and results

Every figure is from R24's final database (6_final.odb), judged at commit
c22a5cc, unless the row says otherwise. Timing figures that pass through an SRAM rest on the kit's
typical-only SRAM views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hits on arrived lines (1,024 requests, reads and writes alternating) | 1,024 core cycles | 1,024 | bench workload on this commit's RTL (function checks at c7f9da6); the same in R21 |
| Page move | 128 far cycles | 128 | bench workload on this commit's RTL (function checks at c7f9da6); the same in R21 |
| Lookup, M2S to near request | 8 core cycles | 7 | bench workload on this commit's RTL (function checks at c7f9da6); the same in R21 |
| Wakeup, landing to first S2M beat | 12 core cycles | 8 | bench workload on this commit's RTL (function checks at c7f9da6); the same in R21 |
| Starting utilization | 53% in a 1.4:1 rectangle | 53.37% at the floorplan, core 221.51 x 158.22 um (1.400); 61% on the final database | R24, make design_figures and the ECO's merge |
| Cells (the specification's ceiling) | 100,000 | 77,322 synthesized; 98,230 on the final database | R24, sign-off command and make design_figures |
| Setup at SS, both modes, extracted, 5% OCV | 0 ps | +1.2 ps, the worst of both modes (shift +6,696 ps by the flow) | R24, sign-off command |
| Hold at FF, both modes | 0 ps | +2.3 ps, the worst of both modes | R24, sign-off command |
| Insertion delay and skew per clock | 350 ps, 80 ps | core_clk 349.1 ps and 76.8 ps, far_clk 258.4 ps and 31.9 ps; the sign-off command's clock check passes, with the worst clock pin slew at TT 54.4 ps against 60 | R24, make clock_report and sign-off command |
| Regional gate arrival from the core_clk port | 120 ps | 44.6 to 44.7 ps, 2 cells deep | R24, make clock_report |
| Idle to full standard-cell power, at SS | 15% | 14.96% (4.551 of 30.420 mW) at SS, 0.63 V, 100 C, with the final database's SS extraction | R24, make idle_power |
| core_clk flops behind a gate | at least 90% | 99.94% (23,513 of 23,526) | R24, make design_figures |
| SLVT share of cells | at most 32% | 6.83% (6,712 of 98,230) | R24, make design_figures |
| Static IR drop per rail | 3% | VDD 2.01%, VSS 1.81% | R24, sign-off command |
| Slew, capacitance, fanout | the kit's limits | 0 over; worst slew 306.4 ps of 320, worst load 13.18 fF of 23.04, at SS | R24, sign-off command |
| Route, DRC, LVS | clean | pass: routing, DRC and LVS; 0 router violations in each route | R24, sign-off command |
| Scan shift through every chain | all 32 chains shift | pass, 32 chains in 1,584 shifts | R24, make scan_final |
| No control output unknown after reset | none | pass, 420 core cycles | R24, make four_state |
| Testbench, coverage, mutants | pass, 90% lines and branches, 85% of all mutants and 70% of control mutants | 12 runs pass, 98.9% lines and 98.8% branches, 28 of 30 and 19 of 20 | R24, sign-off command; the same in the function checks at c7f9da6 |

The sign-off command's own figures stand in runs/signoff.csv, renewed by R24's
sign-off run.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout
with its Python module, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), GNU make and Python 3. `make model` also needs
rumur (Debian package `rumur`) and a C compiler.

## Building

| Command | What it does |
|---|---|
| `make synth` | Yosys synthesis to build/lugano_mig/1_synth.v |
| `make scan` | scan flop swap, 2_scan.odb |
| `make floorplan` | outline, macros, pins, taps and power grid, 2_pdn.odb |
| `make global_place` | timing-driven global placement and scan stitching, 3_gpl.odb |
| `make place` | repair and legalization, 3_place.odb |
| `make cts` | planned clock trees (4_1_tree.odb), then scan chains ordered by leaf clock net, timing repair in func and hold repair in shift, 4_cts.odb |
| `make global_route` | global route and repair on its parasitics, 5_1_grt.odb |
| `make route` | detailed route, 5_2_route.odb. At 12 threads it converges in about 2 h 32 min with a 39 GB peak (R20), and takes about twice as long on R24's slower machine, so it must run alone, and it cannot resume from a routed database (R15) |
| `make final` | fill (5_3_fill.odb), its extraction in a session of its own, and the ECO on those parasitics: threshold-voltage swaps for setup and slew and, only where they leave a miss, a repair of that kind of miss alone (6_1_eco.odb); a register clock pin over 70 ps of slew at SS moved to the nearest leaf buffer of its own tree that is nearer than its driver, with new global route guides for both nets (6_1_sinks.odb); the same repair in the shift mode for hold (6_2_eco.odb); a route of the changed nets alone, with every other net held on its own regular wires without guides, in up to three rounds that add any held net that the router or its checker names, then fill (6_3_route.odb); markers of the checker that name no held net, or that are left after the third round, are listed in 6_3_route_markers.rpt with a warning and left to the sign-off command's DRC; a new extraction; core_clk balance by threshold-voltage swaps of clock cells (6_4_clock.odb); and hold swaps of clock cells, later above a launching register or earlier above a capturing one, in the functional mode, the shift mode and the functional mode again (6_5_swap.odb, 6_6_swap.odb, 6_final.odb) |
| `make gds` | GDS of the final database, streamed with KLayout |
| `make views` | hand-off netlist, LEF abstract, SPEF and Liberty at SS, TT and FF, constraints by mode |
| `make check_lef` | the LEF abstract's size, pins and sides against the GDS |
| `make signoff` | everything above, the sign-off command and the project's own checks below |
| `make clock_report` | insertion, gate depth and skew per region and clock, regional gate arrival |
| `make design_figures` | gated flop share, SLVT share, utilization and outline |
| `make idle_power` | idle-to-full standard-cell power from the workload's idle window |
| `make four_state` | Icarus simulation of the final netlist: no control output unknown after reset |
| `make scan_final` | shift simulation of every scan chain on the final netlist |
| `make picture` | layout picture of the placed design |
| `make gds_picture` | picture of the routing layers of the GDS |
| `make scan_sim` | shift simulation of every scan chain on the placed netlist |
| `make model` | the Murphi models of the ordering rules (outside CI) |
| `make ci` | the continuous-integration checks (below) |

The views, the GDS, the project's checks and `make signoff` judge the ECO's
database 6_final.odb. They depend on it, so after a change to any stage's input they
first rebuild the design from that stage on. `FINAL=5_3_fill` makes them judge the filled database
instead, and the sign-off command reads it with `-D stage=5_3_fill`.

The test command is `make ci`. It runs the sign-off command's function
checks (lock, design, bench, coverage, mutants) beside the flow through placement, whose
global placement stops on an SDC warning, an unconstrained endpoint, an
illegal macro or an unconnected supply pin, then the early sign-off run on the
placed database and the project's floorplan check. `.ci/run` checks that the
tools are present and calls it. From a fresh clone with an empty build
folder and an empty HOME it took 18 minutes on 15 cores at commit 0191ce1.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top module lugano_mig |
| models/ | behavioural models of the three SRAM macros with their Liberty pin names |
| tb/ | the self-checking testbench, its reference model and the tier models |
| model/ | Murphi models of the message protocol and the lookup pipeline |
| constraints/ | SDC by mode (func, shift), split by clock and interface |
| flow/ | the Tcl flow: setup, synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO, views |
| scripts/ | the project's own checks and the layout pictures |
| signoff/ | sign-off configuration, the specification's limits and the open items |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
