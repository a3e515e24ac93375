Top 20 (trial): 58 ps of bus hold margin, with the output drivers at their pins
===============================================================================

Trial top-19 (runs/top-19-output-edges.rst) met every output's new 200 ps
limit, but missed hold at FF by 0.3 ps at the bus input
``u_nbr_bus.first_data_q[468]``. The bus inputs' hold is repaired only at the
tree, on placement's estimate, with a margin for that estimate's error on the
routed M7 wire. Top-18 had met it by 7.0 ps with the same 46 ps, so the
error moves by about 7 ps between placements. Commit 61ea602 takes 58 ps: the
12 ps added cover that swing and the 6 ps aim, and the bus inputs had at least
88.7 ps of setup slack at SS in top-19. A run with 52 ps was stopped in
detailed routing before any reading (commit 4c70d8c), because the same swing
would have left it near the aim.

The trial was laid out from top-19's placement and tree step on (its slice,
synthesis and placement the same byte for byte; the first clean build started
at commit a9988f6 gave the same placed and tree databases before it was
stopped) and read by ``signoff run signoff/fvc_top.toml --only
timing,electrical,clocks -j 4`` (7 minutes): SIGNOFF FAIL, on electrical only.

================================ ================== ==================
figure (ps)                      top-19 (46 ps)     top-20 (58 ps)
================================ ================== ==================
global route: setup SS, hold FF  +19.4, -40.6       +8.0, -27.5
  (bus bits not yet routed)      (TNS -9,915.5)     (TNS -3,424.8)
ECO before: setup SS, hold FF    +1.0, +0.6         -2.1, +2.0
ECO after: setup SS, hold FF     +12.1, +2.3        +14.1, +10.0
ECO swaps                        186                127
sign-off: setup SS, TT, FF       +11.8, +128.4,     +13.7, +128.9,
                                 +189.2             +186.8
sign-off: hold FF, TT, SS        -0.3, +11.6,       +10.0, +17.1,
                                 +26.1              +27.2
sign-off: shift setup SS         +358.7             +290.9
worst slew at SS                 312.1              357.8 (2 pins over 320)
clock-pin slew at TT             26.4               30.1
================================ ================== ==================

Hold now passes with 10.0 ps at FF, its worst at the bus's second stage
(``u_nbr_bus.out_data[421]``), and the bus's first stage is no longer the
worst. The electrical group fails at SS on two pins::

   slew/func/SS fail 2 pins over; worst place4284/A 0.3578 ns (at most 0.32), place4283/A 0.3564 ns (at most 0.32)

These are the buffers of ``scan_out[8]`` and ``scan_out[9]``, which
``detail_place.tcl`` moved to their pins on the west edge. Their input wires
now run from ``u_slice2``'s ``scan_out[0]`` and ``scan_out[1]`` pins, about
60 um away, and are driven from inside the slice. In top-19 the
flow's repair had put a ``BUFx6f`` on each of them (``wire12947``,
``wire12945``); in top-20 it did not, and the ECO, which swaps only the top's
cells, could not mend a wire whose driver is inside the slice.

Moving the driver to the pin makes each output's wire depend on the repair's
estimate, which missed here. Commit f7dd091 keeps the buffer by the
register on the wire, as a ``BUFx12f`` where the wire is longer than 40 um,
and puts a ``BUFx2`` of the output's own next to its pin (trial top-21).

``scripts/flat_timing final`` on this layout and release 1.3's slice (10
minutes) fails on the same two pins only (362.3 ps and 360.3 ps at SS, on the
joined SPEF). Its other figures meet every aim: func setup +10.9 ps at SS
(+14.1 ps at the top's registers), hold +6.7 ps at FF inside each slice and
+9.3 ps at the top's (``u_nbr_bus.first_data_q[461]``), +27.2 ps at SS; shift
setup +170.8 ps at SS, hold +6.7 ps at FF.

Not run: the other sign-off groups and the project's other checks.
