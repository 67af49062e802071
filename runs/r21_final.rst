R21: the ECO to a final database, and SIGNOFF PASS
==================================================

R21 continues R20 in the same build folder. R20 built every stage from an
empty build folder up to the filled database and its extraction, and lost its
ECO when the route's script was edited under it. The stages are redone by the
content of their inputs, and the scripts up to the fill were unchanged in
content at commit 6adf8f1, so R21's make took R20's filled database as it was
and ran only the ECO, with the ECO scripts of 6adf8f1::

    make final          # ECO, its route, extraction, clock balance, hold swaps
    make signoff SIGNOFF="signoff run signoff/lugano_mig.toml --record"

The sign-off run was made at commit 9250e4b, whose flow is that of 6adf8f1
(only doc/ changed). This is a make signoff from an empty build folder split
over two sessions (R20 and R21), not one uninterrupted run.

.. image:: r21_final.png
   :width: 700

Final database (6_final.odb), cells coloured by unit: write buffer blue, park
queue green, mover purple, request FIFO orange, slot table brown, near port
pink, host egress grey, far port teal, remap directory salmon, host ingress
light blue, command unit light pink, event FIFO lime, landing buffer yellow,
clock control dark green, and tree, repair and hold cells red. The SRAMs are
the dark grey blocks: the directory banks in the north-west, the bitmap and
park entries in the centre column, and the landing buffer in two columns in
the east.

ECO
---

The functional session repeated R20's figures exactly, as the inputs were the
same. The swaps took setup from -25.2 to +2.8 ps, and the 51 slew and
capacitance misses then needed the buffering repair::

    before eco ss: setup WNS -25.2 ps, TNS -184.4 ps; hold WNS 16.8 ps, TNS 0.0 ps
    eco: 158 cells to SLVT for setup
    eco: after the swaps setup 2.8 ps, hold 4.2 ps, 51 electrical misses, repair follows
    [INFO RSZ-0038] Inserted 22 buffers in 25 nets.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO RSZ-0038] Inserted 26 buffers in 43 nets.
    after repair ss: setup WNS 7.7 ps, TNS 0.0 ps; hold WNS 28.6 ps, TNS 0.0 ps
    before shift repair ff: shift setup WNS 6909.5 ps; hold WNS -8.0 ps, TNS -14.6 ps
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: 165 cells swapped in place, 62 new or changed cells, 120 nets on them

The route of every net from its guides converged to zero violations in
2 h 30 min 52 s at 12 threads, with a peak of 40.8 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 18,384
     - 39 min 33 s
   * - 1
     - 2,231
     - 55 min 4 s
   * - 2
     - 1,242
     - 35 min 3 s
   * - 3
     - 20
     - 14 min 36 s
   * - 4, 5
     - 3, 3
     - 1 min 51 s
   * - 6
     - 0
     - 4 min 41 s

On the new extraction the clock balance needed 18 swaps, where R20's trial on
the filled database had needed 77::

    eco clock: before, core_clk sinks at 262.7 to 352.6 ps, skew 89.9 ps, setup WNS 2.1 ps
    eco clock: late round 0, 1 cells swapped, core_clk sinks at 262.7 to 348.4 ps, skew 85.8 ps, setup WNS 2.1 ps
    eco clock: late round 1, 1 cells swapped, core_clk sinks at 262.7 to 343.6 ps, skew 80.9 ps, setup WNS 2.1 ps
    eco clock: early round 0, 11 cells swapped, core_clk sinks at 265.4 to 343.6 ps, skew 78.1 ps, setup WNS 2.1 ps
    eco clock: early round 1, 5 cells swapped, core_clk sinks at 267.4 to 343.6 ps, skew 76.1 ps, setup WNS 2.1 ps
    eco clock: 18 cells swapped

Two LVT delay stages above the latest sinks went to SLVT, and 16 leaf and
branch buffers at the early end went from SLVT to LVT. The hold swaps found
nothing to mend in either mode::

    eco swap func: before, setup WNS 2.1 ps at SS; hold WNS 1.7 ps, TNS 0.0 ps at FF
    eco swap shift: before, setup WNS 6566.0 ps at SS; hold WNS 2.3 ps, TNS 0.0 ps at FF

Stage times: ECO repair 23 min, shift session 2 min, route with fill 2 h
33 min, extraction 1 min, clock balance and the three hold sessions 6 min.
make signoff then took about 64 min (GDS and views 18 min, the sign-off
command 46 min beside the project's checks).

Sign-off
--------

The sign-off command gave SIGNOFF PASS, with 28 checks passed and none open::

    PASS  slack        45 of 45 items passed, 471 s
    PASS  electrical   13 of 13 items passed, 460 s
    PASS  drc          3 of 3 items passed, 970 s
    PASS  lvs          7 of 7 items passed, 338 s
    PASS  routing      6 of 6 items passed, 1266 s
    PASS  ir           2 of 2 items passed, 963 s
    PASS  mutants      2 of 2 items passed, 1032 s
    SIGNOFF PASS lugano_mig: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed on the same database::

    pass  core_clk_insertion       343.6 ps at most, limit 350
    pass  core_clk_skew            76.1 ps across every register and SRAM clock pin, limit 80
    pass  far_clk_insertion        266.3 ps at most, limit 350
    pass  far_clk_skew             40.3 ps across every register and SRAM clock pin, limit 80
    PASS  slvt_share          6.02%     at most 32% (5860 SLVT of 97395 cells)
    PASS  gated_flop_share    99.88%    at least 90% (23513 of 23541 core_clk registers behind a gate)
    FIGURE idle_power_ratio_pct 4.62
    scan shift: PASS, 32 chains in 1586 shifts
    four state: PASS, no unknown control output in 420 core cycles after reset
    check_lef: the abstract agrees with the GDS

.. list-table::
   :header-rows: 1

   * - Figure
     - R20, filled database before the ECO
     - R21, final database
   * - Setup at SS, func (ps)
     - -25.2
     - +2.1
   * - Hold at FF, func and shift (ps)
     - +4.2 and -8.0
     - +2.3 in both (sign-off command)
   * - core_clk insertion and skew (ps)
     - 354.6 and 92.1
     - 343.6 and 76.1
   * - Slew and capacitance misses
     - 51 (ECO count, scan inputs freed)
     - 0 (worst slew 313.4 ps, worst load 21.43 fF at SS)
   * - Router violations
     - 0
     - 0
   * - Placed cells
     - 97,336
     - 97,395
   * - Wire length (um)
     - 986,749
     - 985,890
   * - Static IR drop, VDD and VSS
     - not run
     - 1.90% and 1.81%
   * - Idle to full standard-cell power
     - not run
     - 4.62% (1.508 of 32.658 mW, TT)

The worst endpoints of the sign-off command's own timing (slack in ns, then
endpoint and startpoint)::

    slack  max  setup  0.002138  u_mover.ir_addr[3]_reg/D                   u_clock_control.core_rst_n_q_reg/QN     (func, SS)
    slack  max  setup  0.003917  u_mover.ir_addr[0]_reg/D                   u_clock_control.core_rst_n_q_reg/QN     (func, SS)
    slack  max  setup  0.006501  u_park_queue.free_q[145]_reg/D             u_remap_directory.d4_match[24]_reg/QN   (func, SS)
    slack  min  hold   0.002331  u_write_buffer.entry_data[1][2849]_reg/SI  u_write_buffer.wb_rd_data[478]_reg/QN   (func and shift, FF)
    slack  min  hold   0.003360  u_host_egress.s_tag[15]_reg/D              u_command_unit.cr_tag[15]_reg/QN        (func and shift, FF)
    slack  min  hold   0.004821  u_host_ingress.wb_wr_data[0]_reg/SI        scan_in[2]                              (shift, FF)

The worst setup paths start at the registered copy of the core reset, which
clears the control registers of every unit synchronously and so has the
largest fanout of the design. The worst hold endpoints are scan inputs and
one short register-to-register hop, each with 2 to 5 ps of slack after the
8 ps hold uncertainty.

The clock report per region, at SS on the final database and the views' SS
SPEF::

    core_clk  host path            12085     0   9-11      267.6     309.1     335.0
    core_clk  directory             2508     4  10-11      268.5     296.3     339.1
    core_clk  slots and parking     4106     6  11-12      267.4     291.6     336.4
    core_clk  mover and landing     4828     4  10-13      270.9     306.4     343.6
    core_clk  always-on cluster       28     0  15-15      309.2     311.2     319.6
    far_clk   far_clk tree          1375     4   8-12      226.0     248.1     266.3

The sign-off command also writes a figure clock_skew_ns of 104.7 ps, which no
limit of the specification bounds in the command. Its definition was not
read. The specification's per-clock skew is judged by the clock report above.

The clock report first runs the timer with report_worst_slack, and on the
final database that line read -253.9 ps. The report read the port budgets
as before a tree, because it did not mark the tree as built, so the output
delays counted from an ideal clock. It now marks the tree, and the line reads
2.1 ps. The clock figures were the same both times.

Release run
-----------

After the records above, ``signoff run signoff/lugano_mig.toml --release``
judged the same build folder at commit 930f59d (the sign-off run's commit
with the style and shared-procedure changes merged and the empty pending
list removed). Its own comparison of runs/signoff.csv passed, and it gave::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lugano_mig: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 54 min at 8 jobs.

Global route trials on slew margin
----------------------------------

The ECO's route costs 2 h 30 min, so a make signoff from an empty build
folder takes about 7 h 20 min and does not fit in one session. The route is
needed only because the ECO finds slew and capacitance misses on the routed
database. Four trials on R20's tree database (4_cts.odb), each a global
route stage in its own folder, raised the margins of the global route's
electrical repair. Estimated slew is the rising slew at SS over every input
pin, with the global route's parasitics:

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffers added
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Pins over 244 / 272 / 320 ps
   * - flow as run (second round 15% slew, 10% capacitance)
     - 2
     - -1.8
     - +7.1
     - 424 / 0 / 0
   * - second round 25% and 20%, long wires at 80 um
     - 2,108
     - -32.2
     - -6.3
     - 133 / 108 / 13
   * - second round 40% and 25%
     - 718
     - -25.8
     - -5.1
     - 36 / 25 / 11
   * - first round 25% and 20%, then the timing repairs
     - 309 and 27
     - -22.5
     - -5.7
     - 98 / 0 / 0
   * - first round 40% and 25%, then the timing repairs
     - 856 and 34
     - -14.2
     - -2.2
     - 20 / 0 / 0

A larger margin in the second round, which has no timing repair after it,
left new slew misses of up to 470 ps on the incrementally rerouted nets and
cost 24 to 30 ps of setup. In the first round the timing repairs that follow
won back only part of the loss. None of the four is in the flow. A hold repair
in the shift mode on the global route's parasitics was also read: it showed
-17.4 ps at FF (u_host_ingress.i_fresh_reg/D), where the routed database
showed the four synchronizer misses at -8.0 ps, so that estimate does not
predict the routed shift misses either.

What failed or went unchecked
-----------------------------

- The run is split over two sessions, as said above. It is not a make signoff
  from a clean checkout in one run.
- After the sign-off run, the comment-only style changes and the shared ECO
  procedures were merged (commits 51e0ecc to 2c22865). They change the
  inputs of every stage. A make clock_report started after that merge began
  to rebuild the design from synthesis. It was stopped during global
  placement. Synthesis and the floorplan had been redone with identical
  results, since the scan and power grid stages found their inputs unchanged
  and were skipped, and no later database was written. The release run below was
  reading the build folder while this happened.
- The ECO scripts as merged were compared with those of 6adf8f1 on R20's
  filled database (identical logs, swap lists and databases), but the route
  step was not run with them.
