Top 08: slice views with their wires, SRAM clock twins, and an ECO that keeps every wire
========================================================================================

Run 07 left four misses at the top (bus hold -19.8 ps, 5 slew pins, 23
clock pins over 60 ps, VDD drop 2.110%) and flat timing 42.8 ps short of
setup on a path that the slice's view read as met. This run took the top
through the flow of commits 8c9bcc7 and 07dbb92. Its build folder was lost
with the machine before its sign-off run ended, so the figures below are
those read from the logs at the time; the run that replaced it is top-09.

Slice views without wires
-------------------------

``flow/fvc_slice/views.tcl`` called ``extract_parasitics`` and then wrote
the timing models, but the timer had no parasitics from it: the views timed
the slice with bare pins. The script now writes the extraction to a SPEF and
reads it back, after giving the cuts the platform's via resistances
(``setRC.tcl``). Clock to ``fwd_valid`` at SS went from 263 to 345 ps (at FF
47 ps later), which accounts for flat timing's -42.8 ps on the path from
``u_slice2/u_forward_queue.out_valid`` to ``u_fwd_arbiter.fwd_handle[10]``.
The LEF did not change.

Clock tree
----------

The tree builder had hung the two register files' and the context table's
clock pins on a leaf of the bus registers: 2 x 25 fF on one leaf, 67.4 ps of
clock-pin slew at TT, and that leaf 50 ps late. The top's ``cts.tcl`` now
sources the common ``pre_cts.tcl``, which takes the SRAM clock pins off the
tree (``FVC_CTS_LEAF_MACROS`` in ``route.mk``), and ``post_cts.tcl`` gives
each its own leaf, a twin of the register leaf nearest to it.

Bus hold at the tree
--------------------

The tree step repairs hold on placement's estimate, which read the bus
inputs 8 to 44 ps later than the routed M7 bus (median 34 ps, on top-07).
During the tree step's repair, ``flow/fvc_top/flow.sdc`` gives the
neighbour bus inputs 40 ps more hold (``::fvc_bus_hold_margin``), and the
constraints are read again without it afterwards. A first try put the hold
buffers on the bus port nets themselves, which run straight over a slice on
M7 from the pin to their buffer by the arm; legalised into the channel, 70 um
from their bits, they left 26,982 global-route overflows. The bus port nets
are now set ``dont_touch`` during the repair, so that hold is mended behind
the port buffer.

Slew after legalisation
-----------------------

The five slew misses of top-07 came from cells that detailed placement moved
after repair. ``flow/fvc_top/detail_place.tcl`` (``POST_DETAIL_PLACE_TCL``)
runs ``repair_design`` on the legal placement, in rounds, until
``report_check_types`` counts no signal slew miss. It mended all five.

Grid over the counter tables
----------------------------

The SRAM grid of ``flow/fvc_top/pdn.tcl`` now has M6 stripes of 0.288 um at
a 1.35 um pitch over the tables, with connections M5 to M6 and M6 to M7. The
drop at the north counter table fell from 14.8 to 10.2 mV in the flow's own
analysis.

Global and detailed route
-------------------------

Global routing ended with no overflow and setup at -18.6 ps
(``u_insp_arbiter.t5_signature_q``) on its estimate. Detailed routing took
about 75 minutes on 8 threads (about 20 GB at its peak) and ended with two
markers, both at one bus bit over ``u_slice1``: an M6 short of
``nbr_in_side[52]`` and a V6 cut spacing at (300.208, 5.328). The bit's M7
column had left its pin's track over the slice, and the router had jogged it
on M6 into the slice's obstruction.

An ECO that keeps every wire
----------------------------

Both reroutes tried after run 07 failed: tearing up every signal wire left
147,917 markers after the first pass, and an incremental global route with
the detailed router left 530,258, because the router took the whole routed
top as new. The ECO is now threshold-voltage swaps only: ASAP7's R, L and SL
cells of one function have the same outline and pins, so a swap needs no
wire. The script times the routed top on its own extraction, swaps in rounds
(hold misses one step slower where setup has 30 ps of room, setup misses one
step faster where hold has 10 ps, slew misses' drivers one step faster), and
writes the swaps as a list that a second session applies with
``swapMaster`` to the routed database as read, since ``extract_parasitics``
drops the router's patches from the wires. After ``replace_cell``,
``worst_slack`` kept a stale figure, so the script reads slack from
``find_timing_paths``.

On this layout: before, setup -19.7 ps at SS, hold -5.4 ps at FF, 3 slew
pins; after 41 swaps, setup +2.5 ps and no slew miss.

Sign-off, partial
-----------------

``signoff run signoff/fvc_top.toml -j 8 --record`` had finished these
checks when the machine stopped: lock, placement, size, grid, structure,
design, equiv, parasitics, corners, crossings, bench, coverage, exceptions,
sdc, lvs, macros, power, rtl and gatesim passed. The failures read then:

=============== ===========================================================
check           figure
=============== ===========================================================
slack           setup func SS -1.2 ps (``fwd_ready`` to
                ``u_fwd_arbiter.slice_credit[2]``); hold func and shift FF
                -5.4 ps (``u_insp_arbiter.t5_signature_q[52]`` to the scan
                input of ``t5_signature_q[61]``)
routing         the two markers above
ir              VDD 2.138%, 15 mV at ``macro_clock_buffer_1`` (150.39,
                174.15), the top row of a channel mouth
electrical      only the pending slew row, with nothing left under it
=============== ===========================================================

drc, mutants and clocks had not reported. The ECO read setup +2.5 ps where
sign-off read -1.2 ps, and read the scan hold as met.

Fixes for the next run (commit cc447fb)
---------------------------------------

* ``flow/fvc_top/bus_patch.tcl``, the first step of the ECO stage, puts each
  bus bit whose M7 column left its pin's track over a slice back on it, with
  the jog moved onto the arm. On a copy of this layout it removed both
  markers.
* The swap margins are 5 ps for setup and 3 ps for hold, room is judged at
  the cells' output pins, and a hold miss also tries its end register: a
  slower scan flop needs less hold time on its scan input (SDFHx1 at FF:
  -4.2 ps L, -6.7 ps R). On the patched copy: setup +7.9 ps, hold -3.2 ps
  at FF on the bus registers by the script's own timing, 160 swaps.
* A placement blockage over the arm's last 1.5 um between the west channel
  wall and each counter table, where the drop peaked.

Later (commit fae2d9c) the swap script moved to ``flow/common/vt_eco.tcl``
and the slice's ECO stage uses it too, with 6 ps of hold margin, since flat
timing reads hold inside the slices about 2 ps worse than the slice alone.
