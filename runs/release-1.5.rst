Release 1.5 (runs rel-1.5 and rel-1.5b): ``make signoff`` of 95b560e and of 145628a, unfinished
===============================================================================================

Release 1.5 lays both levels out again for two repairs in the slice's RTL at commit
11f701c (design review K20 and K21). The release engine now leaves a draining entry
after four releases while another entry drains, and the pseudo-LRU forwards a hit's use
into the read of an install of the same set in the next cycle. Neither repair changes
a figure of the documents: the ``workload`` run still gives 0.9921 lookups and results
per cycle and ``latency`` 11 cycles (sign-off bench at ba81573 and at 6107c8d).

Two runs were started, each in a fresh clone with an empty ``build/`` (a link to a new
folder), on a 15-core machine, both flows at 8 threads. The first, rel-1.5, ended with
its machine before the top's detailed route had finished, and its ``build/`` was not
kept. The second, rel-1.5b, is of commit 145628a, whose flow inputs are those of
95b560e (the commits between them change documents only).

Run rel-1.5 (commit 95b560e)
----------------------------

::

   make signoff      # started 04:21:19 UTC at commit ba81573

During the slice's detailed route and before any sign-off step, the checkout was moved
to f977a41 (06:10 UTC) and then to c43e3c6 (06:29 UTC), and after the slice's sign-off to
95b560e, which adds only the slice's recorded figures in ``runs/signoff.csv``. These differ from ba81573 in
the sign-off's bench list (``design.json`` and ``designs/fvc_slice.json`` now run
``release_turns`` after ``backpressure`` and ``lru_race`` after ``cache``), the benches,
``mk/sim.mk``, the formal harness and documents, none of which a flow stage reads.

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
top detailed route                   stopped    12,904 violations after pass 0; the run
                                                ended with the machine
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

Its gate simulation ran all 12 bench runs on both netlists from four starts each,
``release_turns`` and ``lru_race`` among them, and passed.

A trial of the same logic (one parameter named differently) in another folder, killed
during its fourth detailed-route pass to free the cores, gave the same figures through
global route and the same violation counts.

Run rel-1.5b (commit 145628a)
-----------------------------

::

   make signoff      # started 15:06 UTC at commit 145628a
   signoff run signoff/fvc_slice.toml --release -j 4 --out build/signoff_release/fvc_slice
                     # started 18:19 UTC, beside the top's flow
   make flow-top     # 19:21 UTC, after the stop described below

The slice's layout is rel-1.5's: the flow logged the same figures at every step (58 hold
buffers and 19.17% usage at global route, no violation after the route, nothing for the
ECO to mend and 4 threshold-voltage swaps), and the sign-off read the same figures to
the last digit (setup +36.895 ps at SS, hold +6.588 ps at FF, wire 207,104.115 um,
36.537 mW). The top's global route gave rel-1.5's usage (23.40%) and its detailed route
the same 12,904 violations after pass 0.

==================================== ========== ========================================
step                                 wall time  result
==================================== ========== ========================================
slice synthesis to global route      18 min     no overflow (usage 19.17%)
slice detailed route                 1 h 52 min no violation (1,183 after pass 2)
slice ECO, finish, views             10 min     nothing to mend, 4 threshold-voltage
                                                swaps
slice sign-off (``make signoff``'s   52 min     **SIGNOFF PASS fvc_slice**, 29 passed,
own, 6 threads, beside the top's                ``record`` 18 of 18
flow)
slice ``--release`` (4 threads,      65 min     **SIGNOFF PASS fvc_slice**, 29 passed
beside the top's flow)
top synthesis to global route        26 min     no overflow (usage 23.40%); at global
                                                route setup +12.7 ps SS, hold +4.1 ps
                                                SS; hold -24.3 ps at FF, worst at the
                                                bus input registers, whose input wires
                                                are held back from this route and read
                                                as no length (the tree step repaired
                                                them with 58 ps in hand)
top detailed route, first start      stopped    12,904 violations after pass 0; stopped
                                     at 90 min  in pass 1, see below
top detailed route, second start     2 h 57 min 12,904, 2,028, 1,284 and 64 violations after
(``make flow-top``, 8 threads)                  passes 0 to 3, one M2 metal spacing left
                                                after the last pass; wire 511,688 um
top ECO                              2 min      before: setup -1.6 ps SS, hold +0.7 ps
                                                FF; 98 threshold-voltage swaps, no cell
                                                added or moved; after: setup +8.6 ps SS,
                                                hold +9.7 ps FF, +28.6 ps SS, no slew
                                                miss (the ECO's own two-corner view)
top router check                     7 min      no router marker (``drc_repair.tcl``)
top finish                           4 min      ended 22:31 UTC
==================================== ========== ========================================

The slice's verdicts, in ``make signoff`` and with ``--release``::

   SIGNOFF PASS fvc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fvc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``--release`` run's mutant check kept its one control survivor, ``clear_q`` in
``running`` (``rtl/fvc_slice.sv:188``), which ``make formal`` proves invisible at the
slice's outputs under March C- (runs/formal-clear-q.rst).

At 19:21 UTC a shell script of ours, written to stop ``make signoff`` as its top sign-off
began and to record the top's figures first, matched its own search pattern in the
command line of ``make signoff``'s shell, which holds the text of every command of the
recipe, and stopped ``make signoff`` at once, the top's detailed route with it, 90
minutes into the route. The route was started again by ``make flow-top`` on the same
``build/``, whose stages up to global route were kept. The script also started the
top's ``--record`` run, which failed at once on the missing final database and was
stopped; it wrote nothing to ``runs/signoff.csv`` (``git status`` clean). The top's
sign-off and ``make checks`` will therefore be run by hand once the top's flow ends.

The top's detailed route took as long alone as its first start had beside the slice's
sign-off and ``--release`` runs (pass 0 about 55 minutes both times), and about three
times rel-1.4's whole top route (58 minutes on the machine of that run). The route used
the 8 threads it is pinned to; the other cores stood idle.

Not run yet
-----------

The top's flow ended at 22:31 UTC and the ``--record`` run had just started when this was
written. Not run: the top's sign-off (which
will fail ``record`` until its new figures are recorded, so the plan is ``signoff run
signoff/fvc_top.toml --record --only size,placement,routing,power,slack,constrained,exceptions``
with its own ``--out``, then the whole sign-off), ``make checks`` (the top's floorplan
check among them; it reads the top's sign-off output, so it runs after it), the top's
``--release`` run, the hand-off and its checks, ``make mbist-netlist`` and ``make
checks-bad``. If the build is kept, these start from the finished top; if not, a
``make signoff`` of this commit repeats both flows, which gave the same slice to the
last digit twice.
