Release 1.5 (runs rel-1.5 and rel-1.5b): commit 4ca0ffc, signed off on both levels
==================================================================================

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
95b560e (the commits between them change documents only). It laid out both levels,
and a ``make signoff`` of commit 4ca0ffc (145628a with the top's recorded figures and
documents) on the same ``build/`` signed both off, after which ``make checks`` passed
and ``signoff run --release`` passed on both levels. Release 1.5 is commit 4ca0ffc.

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
sign-off and ``make checks`` therefore came from a later ``make signoff`` on the same
``build/`` (next section).

The top's detailed route took as long alone as its first start had beside the slice's
sign-off and ``--release`` runs (pass 0 about 55 minutes both times), and about three
times rel-1.4's whole top route (58 minutes on the machine of that run). The route used
the 8 threads it is pinned to; the other cores stood idle.

Sign-off at 4ca0ffc (run rel-1.5b, second part)
-----------------------------------------------

The top's figures were recorded on its final layout, which changed no design file::

   signoff run signoff/fvc_top.toml --record --only size,placement,routing,power,slack,constrained,exceptions \
     -j 8 --out build/signoff_record/fvc_top      # 22:32 to 22:46 UTC

``runs/signoff.csv`` then took the top's new figures (setup +8.0 ps SS, hold +9.7 ps
FF, 194.28 mW, wire 511,688 um), commit 4ca0ffc. A whole ``signoff run
signoff/fvc_top.toml -j 8`` of that commit on the same ``build/`` (01:11 to 02:08 UTC)
gave SIGNOFF PASS fvc_top with 30 passed. The machine restarted at about 02:30 UTC and
ended the ``make checks``, hand-off and ``--release`` runs started after it, which left
no result; ``build/`` was kept, the checkout was not. In a fresh clone of 4ca0ffc with
``build/`` linked to the kept folder:

::

   make signoff      # 03:11 to 05:31 UTC (8,425 s), exit 0
   signoff run signoff/fvc_top.toml --release -j 4 --out build/signoff_release/fvc_top
                     # 03:12 to 05:13 UTC (7,247 s), beside make signoff
   make handoff; make handoff-check; make handoff-check HANDOFF_CHECK_CORNER=fast
                     # 03:12 UTC on, beside them
   make mbist-netlist; make checks-bad    # after the sign-offs

Every flow stage of both levels printed "inputs unchanged", so ``make signoff`` ran the
slice's sign-off (6 threads) and the top's (8 threads) and then ``make checks``:

==================================== ========== ========================================
step                                 wall time  result
==================================== ========== ========================================
slice sign-off (``make signoff``)    55 min     **SIGNOFF PASS fvc_slice**, 29 passed,
                                                ``record`` 18 of 18
top sign-off (``make signoff``)      63 min     **SIGNOFF PASS fvc_top**, 30 passed,
                                                ``record`` 19 of 19; ``drc`` ended last
                                                at 3,766 s
``make checks``                      22 min     14 of 14 passed, the top's floorplan
                                                check among them
top ``--release`` (4 threads)        2 h 1 min  **SIGNOFF PASS fvc_top**, 30 passed;
                                                gate-level simulation 58 min, mutants
                                                1 h 45 min, ``drc`` 2 h 1 min
``make handoff``                     19 min     every view written
``make handoff-check``, SS and FF    13, 10 min exit 0 both; the differences are below
``make mbist-netlist``               40 min     clean run every macro clean; planted
                                                stuck-at and coupling faults read back
                                                as planted (05000031, 06120400); build
                                                37 min beside the other runs
``make checks-bad``                  34 min     18 bad inputs each refused for the
                                                reason named, the top's floorplan check
                                                among them; the scan flush's two small
                                                good inputs pass
==================================== ========== ========================================

The verdicts::

   SIGNOFF PASS fvc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fvc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fvc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

With the slice's ``--release`` run of the first part (SIGNOFF PASS, 29 passed, on the
same slice layout and the same flow inputs), ``signoff run --release`` has passed on
both levels.

The top's sign-off figures (``build/signoff/fvc_top/report.json``):

==================================== ==================================================
figure                               value
==================================== ==================================================
setup, func                          +8.0 ps SS (``inst_signature[1]`` to
                                     ``u_dispatch.ins_valid[0]``), +121.9 ps TT,
                                     +183.0 ps FF
hold, func and shift                 +9.7 ps FF (``u_hash`` to ``u_insp_arbiter``),
                                     +16.9 ps TT, +28.6 ps SS
setup, shift                         +251.3 ps SS (``scan_en`` to ``u_slice3``),
                                     +1,572.5 ps TT, +2,225.5 ps FF
clock                                port registers within 23.0 ps of the mean at SS
                                     (limit 41.7), clock-pin slew 27.8 ps at TT
electrical                           0 pins over a Liberty or SDC limit; worst slew
                                     317.3 ps at SS (limit 320), at
                                     ``u_dispatch.gen_slice[1].handle_q[11]``
IR at the workload's power           VDD 1.672%, VSS 1.854% (limit 2%)
power                                194.3 mW (each slice 36.54 mW)
size                                 34,810 placed cells, 25,133 synthesized cells,
                                     131,751 cells at all levels
==================================== ==================================================

``make checks`` read:

==================================== ==================================================
check                                result
==================================== ==================================================
four-state reset, RTL and netlists   none of 26 control outputs X or Z after reset
SLVT share                           slice 7.9%, top 5.4% (at most 25%)
slice utilization                    52.65% (at most 53%)
bump map                             6 x 6 bumps at 50 um, 396 feed points a rail
IR sum at 1.25 times the workload    VDD 2.423%, VSS 2.648% (at most 3%)
flat timing, func                    setup +8.6 ps SS, +181.9 ps FF; hold +6.6 ps FF
                                     inside each slice, +9.7 ps at the top, +22.3 ps
                                     SS; no pin over its slew or capacitance limit
flat timing, shift                   setup +113.2 ps SS (``scan_en`` into
                                     ``u_slice3``), +2,145.4 ps FF; hold +6.6 ps FF
scan flush                           21 chains, 34,730 flops, longest 1,758
top floorplan                        ``check_floorplan: top passes``
==================================== ==================================================

Flat hold inside the slices at FF, +6.6 ps, is 0.6 ps above the design's 6 ps aim; it
is the slice's own hold (+6.588 ps in its sign-off), not a path across a slice edge.
The flat shift setup, +113.2 ps at SS, ends at the same ``scan_en`` endpoint as the
slice's own worst shift path (+142.7 ps there) and the top's (+251.3 ps to the slice
pin); we have not split the difference between them.

The hand-off check at SS and FF compared the top's Liberty view with the flat netlist
(method in runs/handoff-liberty-check.rst): the bus outputs read up to 16.0 ps early at
SS and 18.5 ps at FF (``nbr_out_data[286]``), the other outputs within 3.4 ps, every
input within 0.05 ps; on the early side the view is up to 24.0 ps late at SS
(``insp_signature[53]``). Each is within the margins that the integration notes ask.
