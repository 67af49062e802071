# Lugano-MIG

Lugano-MIG is the post-copy page migration engine of a CXL tiered memory
expander. It sits between the x16 host port and the two memory tiers. When
firmware promotes a hot page from the far tier (DDR4) to the near tier (DDR5),
the engine remaps the page at once, fetches lines that the host reads before
they are copied on demand, and streams the rest of the page in the background.
It is one flat block in ASAP7 at 1.0 GHz with 11 SRAMs, a planned core_clk
trunk with four regional clock gates, a far_clk domain at 800 MHz and a scan
shift mode.

![Routed database, cells coloured by unit (run R17)](runs/r17_full_route.png)

**Status: not signed off.** Run R17 routed the design to the end for the
first time: the router converged to zero violations in 2 h 37 min at 12
threads (39 GB peak). The sign-off command then judged the filled database
(`make signoff FINAL=5_3_fill`). Routing, DRC, LVS, clocks, IR drop, power
and the function checks pass. Func setup misses by 1.8 ps at SS (4
endpoints), func hold by 0.7 ps at FF (1), shift hold by 7.1 ps at FF (4),
and 38 pins are over the slew limit. The verdict was SIGNOFF FAIL, because
four pending rows had become unnecessary (they are removed). Of the project's
own checks, core_clk insertion (370.6 ps) and skew (108.4 ps) miss.

Run R18 split the ECO into a functional repair, a shift-mode hold repair and
the route of the changed nets. On the flow's extraction its repairs close
func setup (+0.3 ps), func hold and shift hold (+4.0 ps at FF). Its route
reruns the router's first passes over the whole die (about 35 min each), and
it stopped three times in the third pass on a scan flop pin without an
access point (DRT-1231): twice on SE pins, and once on an SI pin after every
scan enable net had been routed again. No final database exists, so no
sign-off run has judged an ECO result. The next step is to keep enough
margin at global route that the ECO has nothing to route (runs/r18_eco.rst). Every open item is listed in
signoff/pending with its figure.

## RTL freeze

The RTL was frozen at commit 99d884b, when the four-state simulation's
findings were fixed. The function checks of the sign-off command pass on it:
testbench 11 of 11 runs, coverage 98.9% of lines and 98.8% of branches,
mutants 28 of 30 and 19 of 20 (run of commit 6a8f050). A twelfth run, the
random run with seed 7 and resets, was added later with a stricter far-tier
model, and the bench check passes all 12 runs. A later change to
rtl/ needs a reason from a report, a review or a failing test, and is
recorded in runs/.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hits on arrived lines (1,024 requests, reads and writes alternating) | 1,024 core cycles | 1,024 | bench workload, commit 6a8f050 |
| Page move | 128 far cycles | 128 | bench workload, commit 6a8f050 |
| Lookup, M2S to near request | 8 core cycles | 7 | bench workload, commit 6a8f050 |
| Wakeup, landing to first S2M beat | 12 core cycles | 8 | bench workload, commit 6a8f050 |
| Starting utilization | 53% in a 1.4:1 rectangle | 53.35% at the floorplan, core 221.51 x 158.22 um (1.400); 60.61% on the filled database | R17, make design_figures |
| Cells (specification's ceiling) | 100,000 | 77,237 synthesized (72,379 without buffers and ties); 97,214 on the filled database | R17, sign-off command and make design_figures |
| Setup and hold at SS and FF with parasitics, both modes | 0 ps | **miss**: func setup -1.8 ps (SS, 4 endpoints), func hold -0.7 ps (FF, 1); shift hold passes at SS, -7.1 ps at FF (4). The ECO's repair reaches +0.3 ps, +4.0 ps and +4.0 ps on the flow's extraction, before its route | R17, sign-off command on 5_3_fill.odb; R18, ECO repair |
| Insertion delay and skew per clock | 350 ps, 80 ps | core_clk **370.6 ps and 108.4 ps (miss)**, far_clk 270.6 ps and 44.0 ps, extracted | R17, make clock_report |
| Regional gate arrival from the core_clk port | 120 ps | 43.9 to 44.4 ps, extracted | R17, make clock_report |
| Idle to full standard-cell power | 15% | 4.62% (1.508 of 32.631 mW), TT, extracted parasitics | R17, make idle_power on 5_3_fill.odb |
| core_clk flops behind a gate | at least 90% | 99.88% (23,513 of 23,541) | R17, make design_figures |
| SLVT share of cells | at most 32% | 5.99% (5,819 of 97,214) | R17, make design_figures |
| Static IR drop per rail | 3% | VDD 1.92%, VSS 1.81% | R17, sign-off command |
| Scan shift through every chain | all 32 chains shift | pass, 32 chains in 1,586 shifts | R17, make scan_final on 5_3_fill.odb |
| No control output unknown after reset | none | pass | R17, make four_state on 5_3_fill.odb |
| Testbench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 | pass, 98.9% and 98.8%, 28 of 30 and 19 of 20 | R12 (coverage and mutants), R17 (bench 17 of 17 items, coverage and mutants pass), sign-off command |

The SRAM views are typical only, so every timing figure that passes through
an SRAM is an estimate.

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
| `make route` | detailed route, 5_2_route.odb. At 12 threads it converges in about 2 h 40 min with a 39 GB peak (R17), so it must run alone, and it cannot resume from a routed database (R15) |
| `make final` | fill (5_3_fill.odb), its extraction in a session of its own, and the ECO on those parasitics in three sessions: functional repair (6_1_eco.odb), shift-mode hold repair (6_2_eco.odb), and the route of the changed nets, the scan enable nets and their neighbours' nets, then fill (6_final.odb). The ECO's route reruns the router's first passes over the whole die, about 33 min each (R18) |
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
database 6_final.odb. `FINAL=5_3_fill` makes them judge the filled database
instead, and the sign-off command reads it with `-D stage=5_3_fill`.

The test command is `make ci`. It runs the sign-off command's function
checks (lock, design, bench, coverage, mutants) beside the flow through placement, whose
global placement stops on an SDC warning, an unconstrained endpoint, an
illegal macro or an unconnected supply pin, then the early sign-off run on the
placed database and the project's floorplan check. `.ci/run` checks that the
tools are present and calls it. From an empty build folder it took 20 minutes
on 15 cores at commit 99e193f.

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
