Top 18 (trial): the slices' input transition budget
===================================================

Finding
-------

A slice's input pin lies between the two sign-offs. The slice's own sign-off
drives each input from a ``BUFx4_ASAP7_75t_L``. The top's sign-off reads the
slice's Liberty view, whose inputs had no ``max_transition``, so neither the
top's flow nor its sign-off held the edge that the top's wires give a slice
pin to any limit. The view's setup and hold constraints were single values,
worked out by ``write_timing_model`` at no input transition.

A probe on release 1.2's layout (run rel-1.2, commit 6ae028a) read the top's
sign-off netlist and SS parasitics in OpenROAD with the func constraints, as
the sign-off does, and then set a 300 ps limit on every pin. 157 slice pins
read over 320 ps at SS: 77 ``ins_signature`` and 67 ``ins_verdict`` pins, 7
``scan_in``, 4 ``bist_addr`` and 2 ``bist_ce``. The worst were
``u_slice1/scan_in[3]`` at 1,030.5 ps (one ``BUFx6f`` 6 um from the die's west edge) and
``u_slice2/ins_signature[36]`` at 538.3 ps (one ``INVx4`` that drives the pin
of all four slices). Each install bit is one net from one driver to the four
slices.

Flat, the first cell after each such pin inside the slice is over the
library's 320 ps. ``scripts/flat_timing final`` now holds every pin of the
flat design to its library's slew and capacitance limits, and on release
1.2's layouts (joined SPEF) it fails:

::

  flat_timing: func SS: slew over the limit at 154 pins, worst u_slice1/hold5154/A 1030.41 against 320.00
  flat_timing: func SS: capacitance over the limit at 0 pins, worst _27279_/Y 15.99 against 23.04
  flat_timing: func FF: slew over the limit at 52 pins, worst u_slice1/hold5154/A 998.24 against 320.00
  flat_timing: func FF: capacitance over the limit at 0 pins, worst _27279_/Y 17.48 against 23.04

The shift mode reads the same. Flat setup and hold are unchanged (+10.6 ps at
SS, +6.7 ps at FF), but those delays come from the libraries' tables read
beyond their last input transition (320 ps).

The views' constraints at no input transition also make the top's sign-off
optimistic at slow edges. Written again at 200 ps of input transition, the
slice's slow view asks up to 69.9 ps more setup (``ins_signature[55]``) and
up to 69.8 ps less hold; the top's slow view, which the chip reads, up to
47.4 ps (``lkp_key[48]``) and 47.7 ps. At FF the figures are 53.9 ps for the
slice and 32.3 ps for the top.

Change
------

Commit c39c115:

- ``flow/common/liberty_slew.py`` joins views of one level and corner written
  at input transitions of 0, 50, 100 and 200 ps into one view. Each setup and
  hold constraint becomes a table over the constrained pin's transition, and
  each data input (not the clock, not the supply pins) gets the last
  transition, 200 ps, as its ``max_transition``: the inputs' transition
  budget. It refuses views that differ in more than their constraint values.
  ``flow/fvc_slice/views.tcl`` and ``flow/handoff/views.tcl`` write the four
  views of each corner in the session that extracts the layout.
- With the slice's views so, the top's flow repairs each net into a slice
  to the budget (its slew margin of 20% leaves 160 ps), and the top's
  sign-off checks every slice pin against 200 ps and reads each constraint at
  the edge that its wires give.
- ``scripts/flat_timing`` fails on a pin over its library's slew or
  capacitance limit (at ``final``); ``make checks-bad`` gives it the func
  constraints with a 150 ps limit on every pin, and it fails with ``slew over
  the limit at 88263 pins``.
- ``tests/unit/liberty_slew_run.sh`` (a ``make ci`` step) joins four views of
  a hand-written one-input block, reads the result in OpenSTA at 150 ps (the
  setup table interpolated: slack 988.00 ps) and at 250 ps (the input over its
  200 ps limit), and sees views that differ beyond their constraints refused.
- The specification and the integration notes give the budget: every data
  input of either level accepts an edge of up to 200 ps at its pin.

The slice's layout and its own sign-off do not change: only its views do.

Hand-off check at input transitions
-----------------------------------

``make handoff`` and ``make handoff-check`` ran at commit c39c115 on release
1.2's final databases (``HANDOFF_*`` pointed at build rel-1.2, into a folder
of their own). ``HANDOFF_CHECK_TRANSITION`` sets the same input transition on
both sides. At SS the outputs read as in release 1.2 at every transition, and
the inputs:

========================= ================= ================= ==================
largest input difference  0 ps              100 ps            150 ps
(view - flat, ps)         (first point)     (table point)     (between points)
========================= ================= ================= ==================
lookup (359 ports)        0.0               0.0               -1.5 / +1.8
install (97)              0.0               0.0               -1.5 / +1.5
AHB (51)                  0.0               0.0               -0.9 / +0.9
bus (576)                 0.0               0.0               -1.0 / +1.1
========================= ================= ================= ==================

Between two points of the table the view is within 1.8 ps of flat timing;
the release 1.2 view, one value at 0 ps, would have been up to 38.8 ps
optimistic for setup at 150 ps.

Run
---

The top's flow from synthesis on the joined slice views, in a build folder
of its own with release 1.2's slice, at 8 threads (beside the slice flow of
build rel-1.3 from 06:15).
Its steps took 24 minutes to the global route and 1 hour 48 minutes from there
to the GDS, of which the detailed route was most. The trial then ran the
sign-off's timing, electrical and clock groups (``signoff run
signoff/fvc_top.toml --only timing,electrical,clocks -j 4``, 11 minutes: SIGNOFF
PARTIAL with all 8 groups passed), and ``scripts/flat_timing final`` on its
sign-off netlist and parasitics with release 1.2's slice (18 minutes: PASS).

================================ ================= ================
figure (ps)                      rel-1.2           top-18 (trial)
================================ ================= ================
placed cells (fill left out)     33,211            34,090
hold buffers at global routing   189               478
global route: setup SS, hold FF  +12.0, -12.0      +2.0, -37.9
  (bus bits not yet routed)      (TNS -928.5)      (TNS -10,721.6)
ECO before: setup SS, hold FF    -4.5, +0.3        -17.0, +1.1
ECO after: setup SS, hold FF     +14.1, +8.6       +19.0, +7.3
ECO swaps                        140               141
sign-off: setup SS, hold FF      +13.8, +8.6       +17.9, +7.0
sign-off: shift setup SS         +447.8            +288.2
sign-off: worst slew at SS       318.1             291.4
  (limit 320)                    (``place6122/Y``)  (``_30624_/A``)
sign-off: port registers from    32.9              31.3
  the mean (limit 41.7)
flat: func setup SS              +10.6             +10.8
  (at the top's registers)       (+13.7)           (+12.8)
flat: func hold FF               +6.7 (+7.2 top)   +6.7 (+7.3 top)
flat: shift setup SS, hold FF    +294.6, +6.7      +162.8, +6.7
flat: pins over the slew limit   154 SS, 52 FF     0 SS, 0 FF
flat: worst slew SS, FF          1,030.4, 998.2    291.4, 296.9
================================ ================= ================

Every slice pin is within 200 ps at every corner in the top's sign-off: the
electrical group reports its worst slack against each pin's own limit, and
that was 28.6 ps at SS at ``_30624_/A`` (320 ps), so no slice pin reads above
171.4 ps. The 879 more cells are the repair buffers on the nets into the slices
and the hold buffers that the global route's repair then added; hold at the
global route reads worse on the bus inputs, whose wires are held back from it,
as in every run since top-09. The top's own sign-off reads setup 5.1 ps better
than flat timing does at the top's registers, since the slice's view lumps the
wire after each output buffer into the pin (runs/handoff-liberty-check.rst).
In shift, ``scan_en`` now reaches ``u_slice3``'s last flops 126 ps later at SS
(5,670.7 against 5,544.7 ps from the port), which leaves 162.8 ps of the shift
cycle; the top's sign-off, through the slice's view, reads +288.2 ps.

The trial decided the change: the clean build of commit c39c115 (run
rel-1.3, runs/release-1.3.rst) followed.
