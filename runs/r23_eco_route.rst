R23: the ECO route with R22's three fixes
=========================================

R23 runs the eco stage of commit e6513c9 on R20's filled database in the
main build folder, with the same make command as R22::

    OLD="-o build/lugano_mig/5_3_fill.odb -o build/lugano_mig/5_3_fill.spef"
    make signoff MAKE="make $OLD" $OLD

Against R22 the stage routes the held nets that lie over new or changed
cells, checks the merged database with the router's checker, and its second
electrical repair keeps a 20% slew margin (runs/r22_eco_route.rst).

ECO
---

The wider margin made the second electrical repair buffer many more nets::

    [INFO RSZ-0038] Inserted 22 buffers in 25 nets.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO RSZ-0038] Inserted 126 buffers in 135 nets.      (R22: 26 buffers in 43 nets)
    after repair ss: setup WNS 7.7 ps, TNS 0.0 ps; hold WNS 28.6 ps, TNS 0.0 ps
    after repair ff: setup WNS 220.5 ps, TNS 0.0 ps; hold WNS 6.0 ps, TNS 0.0 ps
    [INFO RSZ-0032] Inserted 4 hold buffers.

so the route had 707 nets instead of R22's 129::

    eco route: 166 cells swapped in place, 190 new or changed cells, 397 nets on them, 9 other nets without wires, 301 nets with wires over those cells and 0 nets named by earlier rounds
    eco route: 707 nets to route, 97942 nets held as 2100140 special shapes

First attempt
-------------

The first round stopped the stage::

    eco route: round 1, 707 nets, 4 violations, 0 pins without access, 14.8 min
    [ERROR FLW-0407] round 1 of the ECO route left violations that name no held net

The four markers (a metal spacing and three end-of-line keep-outs on M2 at
(131.60, 101.92) um) lie between ne_tag[13], a held net, and net9353, a
routed one, and they stayed from the 7th to the 16th pass. The stage read
the markers' net names as a Tcl list, which drops the report's backslashes
(ne_tag\\[13\\] became ne_tag[13]), so it found no such net and took the
marker for one between routed nets. A second attempt with 64 passes, by
hand, left the same four markers in 18.7 min. The names are now split at
spaces, in the route and in the check. Where markers still name no held
net, the held nets with shapes within half a micron of a marker are named
instead, and the stage is back at 16 passes.

The make run ended at the first stop, and the rest of R23 was run by hand
with the recipe's commands, since make would have started the ECO's repair
again for the changed scripts. The third attempt ran with the near-marker
rule but still with the old name reading, so it named 41 held nets near the
four markers, ne_tag[13] among them.

Rounds
------

The third attempt's rounds, at 12 threads::

    eco route: round 1, 707 nets, 4 violations, 0 pins without access, 18.7 min
    eco route: held nets named for the next round: _07013_ _07024_ ... ne_tag\[13\] ... u_near_port.in_data\[432\]
    eco route: 748 nets to route, 97901 nets held as 2097937 special shapes

Round 2's first session stopped without a message after its route,
because flow/eco_route_nets.tcl had been edited while it ran, and OpenROAD
reads a script as it goes. Round 2 was run again by hand from its held DEF
(the rerun below), then merged and checked. Passes at 12 threads:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after passes 0, 1, 2, 3, 4, 5, 6
     - Time
     - Peak (GB)
   * - 1 (707 nets)
     - 2,869, 292, 125, 11, 5, 5, 4, then 4 to the 16th
     - 18.7 min (64 passes, second attempt)
     - 27.9
   * - 2 (748 nets)
     - 2,962, 305, 107, 4, 1, 1, 0
     - 12.7 min
     - 28.0

The first merge stopped on a wire with a non-default rule, which R22 never
met::

    [ERROR FLW-0413] net _16942_ has wire opcode 3, which the merge does not take

_16942_ is one of the 41 named nets and carries a non-default rule, so its
paths give the rule right after the path. The merge now opens such a path
with the net's own rule for the layer, and the comparison after the merge
checks the rule's number with the rest::

    eco route: 748 routed nets merged into the database
    [INFO ANT-0002] Found 0 net violations.

The router's check of the merged database (flow/eco_route_check.tcl,
drt::check_drc over the whole die at 12 threads) did not finish. It read the
design without guides, as intended, and built its shape query (3.38 million
M1 shapes), but within two minutes of the check's start it held 46.9 GB of
the machine's 47 GB and was stopped by hand before the kernel would have
stopped it.

A single 40 um window took 27 s and 8.8 GB. The same window of R21's
signed-off database, routed in full, carries 42 markers of the checker
(29 end-of-line keep-outs, 5 corner spacings and others) that the sign-off
command passed, so a count of every marker cannot be the stage's measure.
The check now runs in 40 um windows and judges only markers on a routed
net. Run once on R23's merged database (round 2)::

    eco route: check of round 2, 30 windows, 354 violations on routed nets, 1257 between untouched nets, 6.4 min

at an 11.4 GB peak. The markers over all windows are mostly end-of-line
keep-outs (896), corner spacings (393) and metal spacings (207), and those
on routed nets name 306 held nets beyond the 41 that round 2 routed. So
the router's new wires break end-of-line and corner rules against held
special shapes far more often than R22's sign-off run showed for 130 nets,
and R23's database is not clean. A third round with those nets was not run,
and whether the rounds converge is not known.

R23 therefore has no extraction, clock balance, hold swaps, final database
or sign-off run. Its setup and hold after the route are not known.

Open after R23
--------------

- The route leaves rule breaks against held wires that only the check of
  the merged database sees: 354 markers on routed nets after two rounds.
  The next step is to run the rounds to their bound and see whether they
  converge, and otherwise to give the router the neighbours of every
  routed net as regular wires in the first round (for example every net
  with a shape within a micron of a routed net's guides).
- The route of 748 nets took rounds of 19 and 13 min, against R22's 8.5 and
  7.7 min for 130 nets, since the 20% slew margin added 100 buffers.
  Whether these clear R22's slew misses is not known until a sign-off run.
- One make signoff from a clean checkout with this ECO has not been run.
