Top 11: the freeze outline, routed and signed off
=================================================

Top-11 is the layout of top-10's flow with the fixes that top-10 called for:
the M7 strap pattern in phase with the counter tables (commit d991971), M1 to
M5 blocked for 1 um inside each slice's pinless edges (commit 5a17ffb), the
``shift`` constraints with both clocks from one scan clock (commit d029d35,
run top-10s) and the router's check without the flow's routing blockages
(commit d0d5c96). It stands on the views of the signed-off slice-12.

Flow
----

The floorplan, placement, tree and global route came from commits d991971 and
5a17ffb. Global routing had no overflow (23.1% of the resources used) and its
repair ended at setup +12.2 ps at SS. The detailed router took 71 minutes at 8
threads and went from 11,450 violations to 1, which it kept to its last
iteration::

   violation type: Metal Spacing
	srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:net7726
	bbox = (157.0910, 230.4480) - (157.1580, 230.4720) on Layer M4

``net7726`` runs up the channel from the arm to a buffer at (155.7, 269.2) um,
and one of its M4 line ends stopped 67 nm west of ``u_slice3``'s outline,
where the new edge blockage starts. The router takes the blockage as one wide
shape, and ASAP7 wants 72 nm between wide and minimum M4. The slice's own
obstruction starts 0.288 um inside its outline, so the wire is 355 nm from it.

The ECO's swaps took hold at FF from -6.2 to +1.9 ps and mended 11 slew misses
(20 swaps). Its second round found no swap left: the worst hold path runs
from ``u_fwd_arbiter.fwd_verdict[5]`` straight into the scan input of
``u_init.slice_done_q[3]``, both flops already on the slowest threshold, so
only a buffer, and a route, can add to it::

   [INFO FLW-0950] eco round 2 (0 swaps): setup slow WNS 14.6 TNS 0.0, hold fast WNS 1.9 TNS 0.0, hold slow WNS 27.6, 0 slew misses

``top-drc`` then found the marker and routed the net again, which is a detailed
route of the whole database. It went from 421 violations to 1, the same
marker, and held there for some 40 iterations, so we stopped it. The
blockages only steer the routers, so ``top-drc`` now takes them out before its
check (design review K12). With them out it found no marker, and the flow
wrote the GDS::

   [INFO FLW-0985] drc_repair: 76 routing blockages taken out
   [INFO FLW-0999] drc_repair: no router marker

Before that fix, the ECO's database was finished by hand and run through the
whole sign-off (run top-11a, not a flow output). Every check but routing
passed, and routing failed on the marker above, so the sign-off's routing
check reads the blockages as the router does.

Sign-off
--------

``signoff run signoff/fvc_top.toml -j 8 --record`` on the flow's final
database took 34 minutes::

   SIGNOFF PASS fvc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================== ============================================== ===============
check                result                                         limit
==================== ============================================== ===============
slack, func          setup +14.6 ps SS, +120.0 TT, +172.2 FF, TNS;  0
                     0; hold +1.9 ps FF, +14.5 TT, +27.6 SS
slack, shift         setup +507.9 ps SS (``scan_en`` to             0
                     ``u_slice3``), +1,755.9 TT, +2,355.0 FF; hold
                     as func
clocks               clock-pin slew 26.0 ps at TT; port registers   60 ps TT,
                     within 29.8 ps of the mean at SS               41.7 ps
electrical           worst slew 317.5 ps at SS                      320 ps
IR at workload power VDD 1.602% at ``u_slice3``, VSS 1.855% at      2.0%
                     ``u_slice2``; 193.5 mW
routing, DRC, LVS    clean                                          clean
mutants, coverage    30 of 30, 20 of 20; lines 99.8%, branches      85%, 70%; 90%
                     99.5%
die                  302.29 um square, 91,380 um2                   91,450 um2
==================== ============================================== ===============

Against top-10 the VSS drop fell from 19.9% to 1.855%, and the worst point
moved from the north counter table to a slice pin, because each table now has
its straps and vias of both nets. The shift setup miss at the AHB chain is
gone with the synchronous scan clocks. The hold margin at FF is 1.9 ps, short
of the 6 ps that the ECO aims for (see above).
