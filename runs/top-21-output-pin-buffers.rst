Top 21 (trial): a buffer of each output's own by its pin
========================================================

Trial top-20 (runs/top-20-bus-hold-margin-58.rst) met hold with the bus
inputs' 58 ps margin, but two ``scan_out`` buffers that ``detail_place.tcl``
had moved to their pins read 357.8 ps at their inputs at SS (limit 320): the
wire behind each was left to the slice's own driver, and the repair's
estimate did not buffer it. Commits f7dd091 and 1f71557 leave each output's
buffer by its register on the wire, make it a ``BUFx12f`` where the wire is
longer than 40 um, and put a ``BUFx2`` of the output's own next to its pin
where the two stand more than 20 um apart (``insert_buffer``). The drivers are
resized after every pin buffer is in, because ``insert_buffer`` stopped with
``EST-0104`` on the parasitics that a swap had left (the first start, at
f7dd091, ended in the placement step)::

   [INFO FLW-0956] detail_place: 99 output buffers put by their pins, 91 wire drivers made BUFx12f

The trial was laid out at commit 1f71557 on release 1.3's slice, from
synthesis on, and read by ``signoff run signoff/fvc_top.toml --only
timing,electrical,clocks -j 8`` (6 minutes): SIGNOFF PARTIAL with all 8 groups
passed.

================================ ================== ================== ==================
figure (ps)                      rel-1.3            top-20 (trial)     top-21 (trial)
================================ ================== ================== ==================
placed cells (fill left out)     34,090             34,470             34,513
global route: setup SS, hold FF  +2.0, -37.9        +8.0, -27.5        +4.3, -30.2
ECO after: setup SS, hold FF     +19.0, +7.3        +14.1, +10.0       +13.6, +8.7
ECO swaps                        141                127                141
sign-off: setup SS, TT, FF       +17.9, +122.1,     +13.7, +128.9,     +13.2, +124.3,
                                 +182.0             +186.8             +177.7
sign-off: hold FF, TT, SS        +7.0, +17.2,       +10.0, +17.1,      +8.5, +17.4,
                                 +29.2              +27.2              +27.6
sign-off: shift setup SS         +288.2             +290.9             +335.7
worst slew at SS (limit 320)     291.4              357.8              311.5
worst output edge at SS          436.7              (not read)         170.4
outputs over 200 ps at SS        63                 (not read)         0
clock-pin slew at TT             29.4               30.1               27.9
================================ ================== ================== ==================

Every output is within its 200 ps limit in both modes. The worst at SS are the
bus (``nbr_out_data[279]`` 170.4 ps, mean 101.0 ps over 512 bits),
``insp_context[12]`` 150.6 ps into 20 fF, ``scan_out[16]`` 111.6 ps,
``hrdata[12]`` 84.3 ps and ``fwd_*`` 72.8 ps. The sign-off's electrical items
at TT and FF name ``nbr_out_data[279]`` as the pin nearest its limit (154.3 ps
against 200 at TT). The top's worst slew at SS, 311.5 ps, is an ICG enable
inside ``u_dispatch``, not an output wire. Hold at FF is worst at the bus
input ``u_nbr_bus.first_data_q[461]`` (+8.5 ps), whose register is also the
port register furthest from the clock's mean (21.9 ps, limit 41.7).

``scripts/flat_timing final`` on this layout and release 1.3's slice (8
minutes) passes::

   flat_timing: func SS: worst setup 10.8 ps, worst hold 27.6 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: func FF: worst setup 174.0 ps, worst hold 6.7 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: func FF: ends in top: setup 174.0 at scan_out[4] hold 8.4 at u_nbr_bus.first_data_q[461]$_DFF_P_/D ps
   flat_timing: shift SS: worst setup 215.7 ps, worst hold 27.6 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: shift FF: worst setup 2306.1 ps, worst hold 6.7 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: PASS

No pin of the flat design is over its limit, the outputs included (worst
311.5 ps at SS, the ICG enable above). The clock at the top's registers
arrives from 360.5 to 484.5 ps at SS (skew 124.1 ps) and from 222.9 to
298.7 ps at FF (75.8 ps), and at all 34,625 registers with skews of 161.3 and
101.3 ps.

Not run on this layout: the sign-off's other groups (among them DRC, LVS, IR
and the bench on the netlist), the project's other checks, the hand-off views
and their check against flat timing, and a clean ``make signoff``. Top-19's
hand-off check, whose bus output buffers were the same, read the bus
outputs 21.6 ps early in the view; the other outputs' buffers now stand by
their pins as in top-19.
