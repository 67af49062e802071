# Lugano-MIG

Lugano-MIG is the post-copy page migration engine of a CXL tiered memory
expander. It sits between the x16 host port and the two memory tiers. When
firmware promotes a hot page from the far tier (DDR4) to the near tier (DDR5),
the engine remaps the page at once, fetches lines that the host reads before
they are copied on demand, and streams the rest of the page in the background.
It is one flat block in ASAP7 at 1.0 GHz with 11 SRAMs, a planned core_clk
trunk with four regional clock gates, a far_clk domain at 800 MHz and a scan
shift mode.

![Final database, cells coloured by unit (run R19)](runs/r19_eco_full_route.png)

**Status: not signed off.** Run R19 built the first final database and
the sign-off command gave SIGNOFF PASS on it, but the project's own clock
report missed core_clk insertion (372.6 ps against 350) and skew (111.4 ps
against 80). Run R20 rebuilt the design from an empty build folder with taps
and clock gates kept clear of the SRAMs (runs/r20_clean_rebuild.rst). Its
route converged to zero violations in 2 h 32 min, and core_clk on the routed
database reads 354.6 ps and 92.1 ps, still over both limits. Its ECO repairs
setup by threshold-voltage swaps first (-25.2 to +2.8 ps without moving a
wire), but 51 slew and capacitance misses needed buffers and so a second
full route. That route converged to zero violations but its session
stopped before writing the database, so R20 has no final database and no
sign-off run. The ECO's clock balance by swaps, tried on R20's filled
database, met both core_clk limits (345.6 ps, 72.1 ps), which no final
database has shown yet. The figures below are R19's where no later run has measured them. The open items
stand in signoff/pending with their figures.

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
| Setup and hold at SS and FF with parasitics, both modes | 0 ps | func setup +1.2 ps (SS); hold -3.4 ps at FF in both modes (1 endpoint) before the swaps; pass after them (+0.67 ps on our own timing) | R19, sign-off command on 6_final.odb before and after the swaps |
| Insertion delay and skew per clock | 350 ps, 80 ps | core_clk **354.6 ps and 92.1 ps (miss)**, far_clk 266.3 ps and 40.2 ps, extracted, before the ECO (R19's final database: 372.6 ps and 111.4 ps) | R20, make clock_report's script on 5_3_fill.odb |
| Regional gate arrival from the core_clk port | 120 ps | 43.9 to 44.3 ps, extracted | R19, make clock_report |
| Idle to full standard-cell power | 15% | 4.62% (1.508 of 32.612 mW), TT, extracted parasitics | R19, make idle_power on 6_final.odb before the swaps |
| core_clk flops behind a gate | at least 90% | 99.88% (23,513 of 23,541) | R19, make design_figures |
| SLVT share of cells | at most 32% | 6.04% (5,875 of 97,286) before the swaps, which take 2 cells off | R19, make design_figures |
| Static IR drop per rail | 3% | VDD 1.92%, VSS 1.81% | R17, sign-off command |
| Scan shift through every chain | all 32 chains shift | pass, 32 chains in 1,586 shifts | R19, make scan_final on 6_final.odb |
| No control output unknown after reset | none | pass | R19, make four_state on 6_final.odb |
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
| `make final` | fill (5_3_fill.odb), its extraction in a session of its own, and the ECO on those parasitics: threshold-voltage swaps for setup and slew and, only where they leave a miss, a buffering repair (6_1_eco.odb); the same in the shift mode for hold (6_2_eco.odb); a route of every net from its guides when a net changed, then fill (6_3_route.odb, 2 h 40 min in R19 when it runs); a new extraction; core_clk balance by threshold-voltage swaps of clock cells (6_4_clock.odb); and hold swaps of clock cells, later above a launching register or earlier above a capturing one, in the functional mode, the shift mode and the functional mode again (6_5_swap.odb, 6_6_swap.odb, 6_final.odb) |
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
