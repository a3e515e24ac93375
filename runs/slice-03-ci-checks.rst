Slice 03: the checks in CI
==========================

``make slice-ci`` synthesizes the slice, builds its floorplan and grid, places
it globally and then runs ``make slice-check``. That target reads the
globally placed database in two OpenROAD sessions, one for each mode's SDC
(``flow/common/checks.tcl``), and then holds the database and
``flow/fvc_slice/config.mk`` to the floorplan and scan targets
(``scripts/check_floorplan.py``). The top is checked the same way once
``build/fvc_top/out/placed.odb`` exists.

What fails
----------

``checks.tcl`` fails on:

* any warning or error while the SDC is read, such as a name that matches
  nothing (``STA-0366``);
* any endpoint that ``check_setup`` finds unconstrained, and any missing
  clock, port delay or loop;
* a supply pin of any instance left off its net;
* a macro that is not fixed, lies outside the core, is off the
  manufacturing grid or overlaps another, and any finding of
  ``check_placement`` on the macros, taps and end caps;
* ``check_power_grid`` on VDD or VSS.

``check_floorplan.py`` fails, for the slice, on the routing layer setting (M6 for the slice,
M7 for the top), a die that differs from the settings, the SRAM count, the
row (flush with the south core edge, verdict SRAM at the south-west corner,
orientations MY and R0 in turn, pins facing 8 to 14 um channels, backs
abutting), rows inside a macro keep-out, pins off the north edge or off M5,
a clock pin more than 2 um from the edge's centre, an interface on the wrong
side of the clock, supply pins off M6, a non-scan flop, a scan flop or clock
gate whose SE is not reached from ``scan_en`` through buffers, wires or pins
above the top layer, utilization over 53%, and an outline that is not 14 um
wider than tall. For the top it fails on a die that is not square or a core
not inset 2.16 um, a slice that is not fixed, not flush with its corner of
the core or not in its orientation (R0 south-west, MY south-east, MX
north-west, R180 north-east), a channel between slices over 12 um, an arm
under 30 um, a top SRAM turned wrong or outside the arm, a pin on the wrong
edge or layer or outside the arm's mouth, a bus bit whose input and output
pins are not at one x or lie within 0.32 um of an M7 strap's centre, and
supply pins anywhere but M9. The top was first checked on its database built
around a 129 x 115 um stand-in outline of the slice, and passed.

Findings on the way
-------------------

The first runs of the checks found five faults of the flow or of the checks
themselves.

* Buffers added after the grid (port buffers, repair) had no supply:
  2,504 open VDD and VSS pins. ``flow/common/supplies.tcl`` now runs
  ``global_connect`` after global placement, resizing, detailed placement and
  repair.
* All 7,921 scan inputs were unconstrained endpoints, since the chains are
  not stitched yet. Open ``SI`` pins of scan flops are excused and counted,
  and nothing else is.
* ``check_placement`` found 12,213 cells off their sites, which is expected
  before legalization. The session now drops the movable cells (nothing is
  written back) after their supply pins are checked, so that
  ``check_placement`` and ``check_power_grid`` judge the macros and the
  fixed cells.
* ``buffer_ports`` puts a buffer on ``scan_en``, so every scan flop seemed to
  have SE off ``scan_en``. The script now follows buffers back to the port.
* In shift, 32 endpoints (``s3_install_verdict``, loaded from registers behind
  the window clock gate) had no timing. OpenSTA passes no rising edge through
  an ICG whose SE is held at 1, which signoff does not share. The check now
  releases the gates' SE pins, runs ``check_setup`` again, and excuses only the
  endpoints that are then timed::

     [INFO FLW-0933] checks: 7935 open scan inputs and 32 endpoints behind held clock gates excused

  At the RTL of commit 2937237 the same rule excuses 157 endpoints in shift
  and none in func.

Bad inputs
----------

``make slice-check-bad`` makes its bad inputs under
``build/fvc_slice/bad/`` and passes only if each check refuses its own:

* a copy of the database with tag way 0 turned from MY to R0 in place::

     FAIL u_tag0.u_macro is R0, its place in the row needs MY
     FAIL u_tag0.u_macro has its pins on ['west'], not only on the east edge
     check_floorplan: slice fails 2 checks

* a copy with one scan flop's VDD pin disconnected::

     FAIL supply: allocated_select_q\[0\]$_DFF_P_/VDD is unconnected

* once the top is placed, a copy of it with the packet counter's register
  file turned from MY to R0::

     FAIL u_counters.gen_table\[0\].u_store.u_macro is R0, not MY
     check_floorplan: top fails 1 checks

* the functional SDC with a delay on a port that the slice does not have::

     FAIL sdc: [WARNING STA-0366] port 'req_key' not found.
     [ERROR FLW-0931] checks: 1 failures on .../3_3_place_gp.odb with unmatched.sdc

Time
----

From an empty build folder on 6 threads (``make BUILD=build/slice_ci
slice-ci``):

=========================== ========== ========== ==========
step                        first run  second run third run
=========================== ========== ========== ==========
synthesis                   70 s       67 s       70 s
floorplan, grid, scan swap  66 s       61 s       67 s
global placement            246 s      161 s      185 s
checks and targets          123 s      129 s      120 s
total                       8 min 26 s 6 min 58 s 7 min 22 s
=========================== ========== ========== ==========

The first run was at commit bee48d1's slice RTL, the second at a5ab272 with
the SDC read again before global placement (run 04), the third at df76799
with 16 pending entries and the outline of run 06. Global placement's time
depends on how many routability passes it makes. The second and third runs
had no top database to check, which adds about 3 s.

``signoff run signoff/fvc_slice.toml --early`` on the same database passed
its lock, placement, exceptions, constrained and sdc groups in 50 s.
