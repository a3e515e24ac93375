Top 19 (trial): a transition limit at the top's outputs
=======================================================

Finding
-------

No limit held the edge at the top's output ports. The constraints set none, and
the libraries' limits apply to cell pins only. Port buffering left each
output's ``BUFx2`` by its register, and the bus outputs' buffers drive the M7
wire across a slice from the arm's edge. Read on release 1.3's layout (run
rel-1.3, commit c39c115) with the sign-off's netlist, SS parasitics and func
constraints, 63 of the 843 outputs were over 200 ps at SS and two over 320 ps:

================== ============ ========= ===============================
outputs            driver       worst     note
================== ============ ========= ===============================
``scan_out``       BUFx3, BUFx5 436.7 ps  ``scan_out[3]``, 138 um from its pin
``fwd_verdict``    BUFx2        314.3 ps  23 of 32 over 200 ps, 75 to 90 um away
``nbr_out_data``   BUFx2        286.4 ps  mean 185.2 ps over 490 bits; BUFx3 144.8, BUFx16f 87.4
``fwd_handle``     BUFx2        242.9 ps  7 of 24 over 200 ps
``hrdata``         BUFx2        207.8 ps  4 of 32 over 200 ps
``insp_*``         BUFx2        151.8 ps  20 fF load, buffers near the pins
================== ============ ========= ===============================

675 of the 843 output buffers stood more than 50 um from their pins, up to
144.3 um (``nbr_out_data[6]``). A limit in the constraints alone does not mend
this: with ``set_max_transition 200 [all_outputs]``, ``repair_design`` on the
placed top (trial top-18's ``3_5_place_dp.odb``) changed no cell, and its
estimate read 610 outputs over 200 ps before and after.

Change
------

Commits 997eca4, f91201a and a9988f6:

- Both modes' top constraints set ``set_max_transition 200 [all_outputs]``,
  the budget that the slices' inputs accept, so the top's sign-off checks
  every output at its load. The shift constraints now load the inspection
  and install outputs with 20 fF as func does.
- ``flow/fvc_top/detail_place.tcl`` moves the driver of every output but the
  bus's next to its pin before the repair rounds (267 buffers), so that the
  port sees the buffer's own edge and ``repair_design`` holds the wire ahead of
  it to the library's limit.
- ``flow/fvc_top/resize.tcl`` makes each bus output's buffer a ``BUFx6f``, from
  the routed figures above.
- The repair rounds leave output ports out of their slew count. The first run
  of this trial found every one of the 576 bus outputs over the limit on
  placement's estimate, which gives their M7 wire the average signal RC, and
  ran all three rounds for them; the ports were then looked up by an escaped
  name that never matched a bus bit (fixed in a9988f6). That run and the
  first clean build started with it were stopped at global routing.

Result
------

The trial was laid out on release 1.3's slice (its views unchanged) at
commit a9988f6 and read by ``signoff run signoff/fvc_top.toml --only
timing,electrical,clocks -j 4`` (12 minutes): SIGNOFF FAIL, on slack only.

================================ ================= ==================
figure                           rel-1.3           top-19 (trial)
================================ ================= ==================
global route: setup SS, hold FF  +2.0, -37.9       +19.4, -40.6
  (bus bits not yet routed)      (TNS -10,721.6)   (TNS -9,915.5)
ECO before: setup SS, hold FF    -17.0, +1.1       +1.0, +0.6
ECO after: setup SS, hold FF     +19.0, +7.3       +12.1, +2.3
sign-off: setup SS, TT, FF       +17.9, +122.1,    +11.8, +128.4,
                                 +182.0            +189.2
sign-off: hold FF, TT, SS        +7.0, +17.2,      -0.3, +11.6,
                                 +29.2             +26.1
sign-off: shift setup SS         +288.2            +358.7
worst output edge at SS          436.7             152.2
outputs over 200 ps at SS        63                0
worst slew at SS                 291.4             312.1
clock-pin slew at TT             29.4              26.4
================================ ================= ==================

Every output is now within its limit in both modes, the worst being the bus
(``nbr_out_data[279]`` 152.2 ps, mean 101.1 ps over the 512 data bits),
``insp_*`` at up to 132.1 ps into 20 fF, ``hrdata`` 85.2 ps, ``fwd_*`` 73.0 ps
and ``scan_out`` 111.3 ps. The electrical and clock groups pass.

Hold at FF fails by 0.3 ps at ``u_nbr_bus.first_data_q[468]``, a bus input
(the ECO read +2.3 ps there, and every cell of the path was already at the
slowest threshold voltage, so it had nothing left to swap). The bus inputs'
hold is repaired only at the tree, on placement's estimate, with a margin
(46 ps) for that estimate's error on the M7 wire. Top-18 met it by 7.0 ps with
the same margin, so the error moves by about 7 ps between placements. Trial
top-20 takes 58 ps (commit 61ea602). A run with 52 ps was stopped in
detailed routing before any reading, because the same swing would leave it
near the 6 ps aim.

The moved buffers leave the wire ahead of them to the register's own driver.
The worst slew of the top, 312.1 ps at SS against 320, is now at
``output1321/A``, the buffer of ``hrdata[4]``, 74 um from its ``INVx1``: the global route's
repair, with its 20% margin, did not buffer that net. This is a smaller
margin than release 1.3's (291.4 ps), and it is not yet repaired.

``make handoff`` and ``make handoff-check`` on this layout (17 minutes) compare
the top's slow Liberty view with flat timing at SS. With each output's buffer
at its pin, the view's late figures at the outputs come within 1.9 ps of flat
timing, except on the bus, whose buffers still drive the wire across the
slice. The view lumps that wire into the pin's load, and with the stronger
buffer its own delay is a larger part of the arc:

================ ==================== ====================
outputs          rel-1.3: late, early top-19: late, early
================ ==================== ====================
``lkp_ready``    -5.4, +13.8          -1.2, +16.7
``fwd_*``        -12.5, +20.2         -0.9, +20.0
``insp_*``       -4.6, +24.1          -1.6, +24.7
``inst_ready``   -1.7, +20.4          -1.2, +21.8
AHB              -8.9, +8.1           -1.9, +11.0
``nbr_out_*``    -11.4, +14.7         -21.6, +12.6
================ ==================== ====================

(A negative late figure is the view's arrival earlier than flat timing's, a
positive early figure the view's later. The rel-1.3 figures are from that
build's check log.) The bus outputs' late difference, 21.6 ps at
``nbr_out_data[276]``, is over the 15 ps of setup margin that the integration
notes ask for at the outputs.

Not run: the other sign-off groups, flat timing and the project's checks on
this layout.
