R06: first route to a final database
====================================

This run takes the repaired tree database of R05 through global routing,
detailed routing, fill and the ECO stage, with the scripts of the commit
named in the run table.

Global route
------------

With the chains in their final order the first global-route pass overflowed
by 2,981 (M4 2,356, M6 367, M2 206, at the stock 25% adjustment on M2 to M7),
and the router cleared it after 18 extra iterations::

    Total          4641372       1887591           40.67%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1284529 um
    worst slack max -609.7
    worst slack min -132.3

A first attempt repaired on these global-route parasitics, as the flow did
until then. After 40 minutes setup stood at -99.4 ps (TNS -65.3 ns, 1,211
endpoints, 2,480 cells moved to SLVT) and hold repair had 2,700 endpoints to
go, the worst -134.3 ps at the bitmap SRAM's write address. The attempt was
stopped. The detours that the router takes to clear the overflow make these
parasitics much worse than the tree database's placement estimates, and a
repair on them costs more than one on extracted parasitics. The stage now
only routes, and timing is repaired once in the ECO stage on extracted
parasitics.

Detailed route
--------------

The router ran first at 12 threads and was stopped by the system for lack of
memory at 60% of its first pass, at 29.7 GB. At 8 threads its first pass
read::

    Completing 40% with 14793 violations.
    Completing 60% with 27439 violations.
    Completing 80% with 36003 violations.
    [INFO DRT-0199]   Number of violations = 56169.
    [INFO DRT-0267] cpu time = 09:26:15, elapsed time = 01:12:46, memory = 33850.70 (MB), peak = 35676.90 (MB)

The first pass took 73 minutes at 8 threads and left 56,169 violations, many
for a block of this size. The congestion of the first global-route pass sat
west of the landing buffer, in the mover's 512-bit buses, and over the write
buffer in the south-west, and the router's detours there are the likely
cause. The later passes had not ended when the session did.

Not run yet
-----------

The detailed route had not finished when this record was written, so there
is no routed database, GDS, extracted timing, ECO or sign-off run from this
run yet. The hold repair that the global-route stage used to make is now
the ECO's, and setup on global-route parasitics was -609.7 ps (SS) before
any repair.
