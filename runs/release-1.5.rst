Release 1.5 (run rel-1.5): ``make signoff`` of commit c43e3c6, unfinished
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
to f977a41 (06:10 UTC) and then to c43e3c6 (06:29 UTC). These differ from ba81573 in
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
slice detailed route                 (running)  violations after passes 0 and 1: 12,217
                                                and 1,633
==================================== ========== ========================================

A trial of the same logic (one parameter named differently) in another folder (killed during its fourth pass to free the
cores) gave the same figures through global route and the same violation counts, and
its passes took 26, 30 and 21 minutes, with 874 violations left in the fourth. Release
1.4's whole slice route took 41 minutes on the machine of that run. The route has no
overflow and low usage, so we read the time as the machine's, not the layout's.

Not run
-------

Everything after the slice's detailed route: the slice's ECO, finish and views, the top's
flow, both sign-off runs, ``make checks``, the ``--release`` runs, the hand-off and its
checks, ``make mbist-netlist`` and ``make checks-bad``. The layout stages are kept by the
content of their inputs, so a later ``make signoff`` of c43e3c6 with the same
``build/`` takes up from the last stage that ended.
