Release 1.5 (run rel-1.5): ``make signoff`` of commit 95b560e, unfinished
=========================================================================

Release 1.5 lays both levels out again for two repairs in the slice's RTL at commit
11f701c (design review K20 and K21). The release engine now leaves a draining entry
after four releases while another entry drains, and the pseudo-LRU forwards a hit's use
into the read of an install of the same set in the next cycle. Neither repair changes
a figure of the documents: the ``workload`` run still gives 0.9921 lookups and results
per cycle and ``latency`` 11 cycles (sign-off bench at ba81573 and at 6107c8d).

The run was started in a fresh clone with an empty ``build/`` (a link to a new folder),
on a 15-core machine, both flows at 8 threads::

   make signoff      # started 04:21:19 UTC at commit ba81573

During the slice's detailed route and before any sign-off step, the checkout was moved
to f977a41 (06:10 UTC) and then to c43e3c6 (06:29 UTC), and after the slice's sign-off to
95b560e, which adds only the slice's recorded figures in ``runs/signoff.csv``. These differ from ba81573 in
the sign-off's bench list (``design.json`` and ``designs/fvc_slice.json`` now run
``release_turns`` after ``backpressure`` and ``lru_race`` after ``cache``), the benches,
``mk/sim.mk``, the formal harness and documents, none of which a flow stage reads.

Progress
--------

==================================== ========== ========================================
step                                 wall time  result
==================================== ========== ========================================
slice synthesis to global route      27 min     setup +14.96 ps, 58 hold buffers, no
                                                overflow (usage 19.2%), 33,790 instances
slice detailed route                 about 2 h  no violation (12,217 and 1,633 after
                                                passes 0 and 1)
slice ECO, finish, views             15 min     nothing to mend, 4 threshold-voltage
                                                swaps, setup +36.9 ps SS, hold +6.3 ps
                                                FF (flow's view)
slice sign-off, at c43e3c6           49 min     SIGNOFF FAIL, 28 passed, ``record``
                                                failed
slice ``--record --only ...``        17 min     12 figures written, commit 95b560e
slice sign-off at 95b560e, same      57 min     SIGNOFF PASS fvc_slice, 29 passed
build
slice ``--release`` at 95b560e       74 min     SIGNOFF PASS fvc_slice, 29 passed
top synthesis to global route        25 min     no overflow (usage 23.4%)
top detailed route                   running    12,904 violations after pass 0
==================================== ========== ========================================

The slice's sign-off at c43e3c6 passed every check but ``record``::

   fail setup_slack_ns: 0.036895, recorded as 0.008381 (within 0.0167)
   fail wire_length_um: 2.071e+05, recorded as 2.1197e+05 (within 4.24e+03)
   SIGNOFF FAIL fvc_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The layout is new, so both figures were expected to move. The slack is 28.5 ps better
than release 1.4's, and the wire 2.3% shorter. ``signoff run signoff/fvc_slice.toml
--record --only size,placement,routing,power,slack,constrained,exceptions`` wrote the
slice's figures, which 95b560e commits. The whole sign-off on the same build at 95b560e
then ended::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fvc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its gate simulation ran all 12 bench runs on both netlists from four starts each, ``release_turns`` and ``lru_race`` among them, and passed.

A trial of the same logic (one parameter named differently) in another folder, killed
during its fourth detailed-route pass to free the cores, gave the same figures through
global route and the same violation counts. Release 1.4's whole slice route took 41
minutes on the machine of that run. The routes have no overflow and low usage, so we
read the time as the machine's, not the layout's.

Not run
-------

Everything of the top after its detailed route: finish, its sign-off, ``make checks``
(the top's floorplan check among them), the top's ``--release`` run, the hand-off and its
checks, ``make mbist-netlist`` and ``make checks-bad``. The stages are kept by the content
of their inputs, so a later ``make signoff`` of 95b560e with the same ``build/`` takes up
from the last stage that ended. The top's figures will also move, so its sign-off will
fail ``record`` until they are recorded.
