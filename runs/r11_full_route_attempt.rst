R11: the router's later iterations on R10's global route
========================================================

R10 stopped the router after its first pass. This run took R10's stage
files up to the global route database, in a build folder of its own at the
same commit, and started the router with every iteration allowed::

    make ROUTE_LAST_ITERATION=64 route

Iteration 0 repeated R10's exactly: the same progress lines and 40,699
violations at the end. Iteration 1 routes every tile again with its grid
offset, and its progress lines read::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 40699 violations.
        elapsed time = 00:02:37, memory = 36933.94 (MB).
        Completing 20% with 40699 violations.
        elapsed time = 00:13:08, memory = 37206.38 (MB).
        Completing 30% with 29868 violations.
        elapsed time = 00:16:53, memory = 37831.36 (MB).
        Completing 40% with 29868 violations.
        elapsed time = 00:21:35, memory = 38976.50 (MB).
    Killed

The router was killed by the kernel for lack of memory 1 h 17 min after it
started, at 39.7 GB, while a trial of the next flow changes (R12) ran an
early sign-off run and a scan simulation beside it. A first attempt of the
same run, beside R10's sign-off run, was killed the same way in its pin
access step.

So the router's second pass needs about 40 GB of the machine's 47, and
nothing can run beside it. The Makefile's note says so now. At 40% of its
tiles the second pass had cut the violations by about a quarter in 22
minutes. The route has still not converged on any database, and a full
route probably takes longer than a session leaves after the rest of the
flow.
