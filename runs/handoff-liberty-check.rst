Hand-off views and the top's Liberty against flat timing
========================================================

``make handoff`` writes the views that chip integration reads into
``build/handoff``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each
corner and the SDC of each mode, for ``fvc_slice`` and ``fvc_top``. This run
took the slice's final database of run slice-12 and a copy of the top's final
database of run top-10 (``HANDOFF_TOP_ODB``, ``HANDOFF_TOP_GDS`` and
``HANDOFF_TOP_NETLIST`` pointed at the copy, because the flow was routing the
top again). ``make handoff-check`` then compared the top's Liberty view with
the flat netlist at SS, and again at FF (``HANDOFF_CHECK_CORNER=fast``).

Views
-----

- GDS. The finish step had already merged the slices into the top's GDS, but
  161 library cells held every shape twice: the slice's GDS brings the library
  cells that it uses, and they were added over the platform's own copy. The
  shapes are exact copies, so the geometry is unchanged, but the file grew
  from 115.1 to 116.2 MB. ``flow/handoff/gds.py`` gives each such cell one
  copy, and checks every cell under ``fvc_slice`` shape for shape and instance
  for instance against the slice's own GDS. The five SRAM cells are empty
  because the PDK has no layout for them.
- Liberty and SPEF. Each level and corner has its own session, which extracts
  the routed database with the platform's rules and via resistances and
  reads the SPEF back. The functional constraints are read without
  ``set_driving_cell`` and without ``set_load``. The load had to go as well:
  ``write_timing_model`` adds the SDC's 10 fF on top of each output table's
  own load index, and the slice's ``fwd_valid`` at SS read 350.3 ps at
  1.44 fF against 322.2 ps without it. Derates and uncertainty made no
  difference: apart from its name, the top's model was the same with and
  without them. The platform has one extraction model, so the three SPEF
  files of a level hold the same parasitics.
- SDC. Each mode's own file is read on the routed database with the SS
  parasitics, so that ``at_mean_arrival`` picks its register on the
  propagated tree, and ``write_sdc`` writes it out with that register's clock
  pin as ``-reference_pin``. The written file needs no helper. A second
  session reads it alone and must give the same slacks:

  =============== ========= ========= ======== ========
  file            setup WNS setup TNS hold WNS hold TNS
  =============== ========= ========= ======== ========
  fvc_slice func  +8.38     0.00      +20.33   0.00
  fvc_slice shift +527.47   0.00      +20.33   0.00
  fvc_top func    +11.35    0.00      +25.48   0.00
  fvc_top shift   +2,439.73 0.00      +25.48   0.00
  =============== ========= ========= ======== ========

  Slacks are in ps at SS with the SDC's own derates and uncertainty. Hold at
  SS is given only to compare the two sessions. The func setup figures are
  those that runs slice-12 and top-10 signed off (+8.4 and +11.4 ps).

The slice's hand-off Liberty matches the flow's slice views
(``flow/fvc_slice/views.tcl``) at every corner except that ``scan_en`` has
no arcs, because the functional mode holds it low. ``make handoff-bad`` showed
each guard refusing a bad input: a missing top database, a slice GDS with one
shape taken out, and a written top SDC without its derates (setup WNS 61.21
against 11.35 ps).

Method of the check
-------------------

``flow/handoff/check.sdc`` sets every interface port's delay to zero from
its clock's edge at the port, with the functional loads (10 fF, 20 fF on the
inspection and install outputs), no driving cell, derate or uncertainty, and
``scan_en`` low. An input's setup and hold are then the period less its
worst setup slack and the negative of its worst hold slack. An output's
latest and earliest arrival follow from its slacks in the same way. The view
was timed alone in a wrapper with the same ports. The flat netlist was
``fvc_top.v`` with the four ``fvc_slice.v`` under it and the SPEF of both
levels at the same corner from this hand-off, in one OpenSTA session as in
``scripts/flat_timing``. Every loaded driver had parasitics.

Results at SS
-------------

All 1,908 interface ports were compared, except ``htrans[0]``, which no
logic reads. Figures are in ps from the clock edge at the port.

=================== ===== ============== ============== =============
port                kind  view           flat           view - flat
=================== ===== ============== ============== =============
lkp_valid           in    -10.3 / 258.6  -10.3 / 258.6  0.0 / 0.0
lkp_key[319]        in    -218.2 / 275.1 -218.2 / 275.1 0.0 / 0.0
lkp_ready           out   626.4 / 614.8  630.3 / 600.3  -3.9 / +14.5
fwd_ready           in    -25.8 / 261.0  -25.8 / 261.0  0.0 / 0.0
fwd_valid           out   725.8 / 705.0  726.7 / 684.7  -0.9 / +20.3
fwd_verdict[31]     out   633.2 / 613.3  637.3 / 600.7  -4.1 / +12.6
insp_ready          in    -90.6 / 264.8  -90.6 / 264.8  0.0 / 0.0
insp_context[63]    out   547.9 / 536.6  550.5 / 514.6  -2.6 / +22.0
inst_signature[63]  in    -204.2 / 250.9 -204.2 / 250.9 0.0 / 0.0
inst_ready          out   707.1 / 697.6  708.8 / 677.6  -1.7 / +20.0
hsel                in    311.8 / -15.8  311.8 / -15.8  0.0 / 0.0
hwdata[31]          in    64.6 / -19.8   64.6 / -19.8   0.0 / 0.0
hrdata[0]           out   244.6 / 229.8  248.7 / 223.1  -4.1 / +6.7
nbr_in_data[511]    in    -257.0 / 293.7 -257.0 / 293.7 0.0 / 0.0
nbr_out_data[0]     out   651.3 / 636.8  657.9 / 627.7  -6.6 / +9.0
nbr_out_data[300]   out   662.4 / 644.1  695.1 / 661.0  -32.7 / -16.9
=================== ===== ============== ============== =============

Inputs give setup / hold, outputs latest / earliest arrival. Over each
interface's outputs the view was earlier than flat by 0.6 to 11.3 ps (lookup
3.9, forward up to 11.3, inspection up to 4.6, install 1.7, AHB up to 5.8,
neighbour bus 3.8 to 11.2 and 32.7 at ``nbr_out_data[300]``), and its
earliest arrival later by 4.3 to 24.5 ps (16.9 ps earlier at
``nbr_out_data[300]``). Every one of the 1,085 timed inputs agreed to
0.05 ps.

The inputs agree because a setup or hold arc of the view is a single value
that the timer worked out on this same netlist and SPEF with no input slew,
which is the condition of the check. The outputs differ for two reasons:

- The view lumps the wire from the output buffer to the pin into the pin's
  capacitance and drops its resistance. At ``fwd_handle[19]`` the flat
  netlist has 51.5 ps of wire after a ``BUFx2`` and the view is 11.3 ps
  early. At ``nbr_out_data[300]`` the wire takes 139.4 ps and the slew at
  the pin is 471.2 ps against the view's 213.0 ps, so the view is 32.7 ps
  early.
- A Liberty arc has one table for each transition, and the model fills it
  from the late analysis. The view gives ``fwd_valid`` 725.8 ps rising and
  705.0 ps falling for both latest and earliest arrival. Flat, the same
  transitions arrive at 726.7 and 705.8 ps at the latest and 706.9 and
  684.7 ps at the earliest, since the early clock reaches the launching flop
  12.0 ps sooner (403.9 against 415.9 ps).

Results at FF
-------------

The inputs again agreed to 0.05 ps. The wire after the output buffer counts
for more at FF, and the early clock less:

=================== ===== ============== ============== =============
port                kind  view           flat           view - flat
=================== ===== ============== ============== =============
lkp_key[319]        in    -157.7 / 187.2 -157.7 / 187.2 0.0 / 0.0
lkp_ready           out   368.5 / 366.5  374.3 / 362.3  -5.8 / +4.2
fwd_valid           out   411.7 / 411.0  412.5 / 400.2  -0.8 / +10.8
fwd_handle[19]      out   362.0 / 360.2  377.4 / 366.3  -15.3 / -6.1
insp_handle[2]      out   360.8 / 359.0  361.8 / 346.4  -1.0 / +12.6
inst_ready          out   431.6 / 429.7  433.3 / 419.3  -1.7 / +10.4
hrdata[0]           out   136.4 / 134.8  141.2 / 134.4  -4.8 / +0.4
nbr_out_data[0]     out   379.6 / 375.7  387.7 / 375.5  -8.2 / +0.3
nbr_out_data[300]   out   420.7 / 418.4  460.5 / 447.7  -39.8 / -29.3
=================== ===== ============== ============== =============

Over all outputs the view was 0.6 to 15.3 ps early at the latest arrival
(39.8 ps at ``nbr_out_data[300]``), and its earliest arrival ran from
6.1 ps early to 12.6 ps late (29.3 ps early at ``nbr_out_data[300]``).
Each of the inspection and install outputs was 8.0 to 12.6 ps late.

At the chip, both effects make the view optimistic: outputs reach the pins
up to 15 ps later than the view says (40 ps at ``nbr_out_data[300]``), and
up to 12.6 ps earlier at FF for hold (24.5 ps at SS). We would time the
top's outputs flat at the chip, or keep that much margin on them.

On top-11
---------

``make handoff`` and ``make handoff-check`` then ran on the default paths, the
final databases of top-11 (flow at commit d0d5c96) and slice-12. The written
SDCs read back with the same slacks (top func setup +14.65 ps, hold +27.62 ps
at SS). At SS, the largest differences over each interface were:

=========  =====  =============================  =============================
interface  ports  latest, view - flat (ps)       earliest, view - flat (ps)
=========  =====  =============================  =============================
lkp out    1      -4.0 (``lkp_ready``)           +15.1
fwd out    57     -14.8 (``fwd_verdict[29]``)    +19.9 (``fwd_valid``)
insp out   153    -2.5                           +23.8 (``insp_context[50]``)
inst out   1      -1.7 (``inst_ready``)          +21.0
inst in    97     -7.5 (``inst_verdict[26]``)    +7.5 (``inst_verdict[16]``)
ahb out    34     -9.4 (``hrdata[0]``)           +8.1 (``hreadyout``)
nbr out    576    -11.6 (``nbr_out_data[286]``)  +13.3 (``nbr_out_data[289]``)
others in  1,022  0.0                            0.0
=========  =====  =============================  =============================

``nbr_out_data[300]``, whose long wire made the 32.7 ps outlier on top-10, is
routed straight on top-11. The install inputs now differ by up to 7.5 ps, the
only inputs that do: the view's setup arc of ``inst_verdict[26]`` reads 7.5 ps
less than flat. We have not traced that difference. The advice below stands
with 15 ps of setup and 25 ps of hold margin on outputs, and the install inputs
should keep 8 ps.

On release 1.4
--------------

From release 1.4 every output but the bus's has a ``BUFx2`` of its own next to
its pin, and each bus output's buffer by its register is a ``BUFx6f`` that
drives the M7 wire across a slice (runs/top-21-output-pin-buffers.rst). In the
release 1.4 build (run rel-1.4, a clean clone of commit 66de3a2; record
release-1.4), ``make handoff`` wrote every view in 7 minutes 23 seconds and
``make handoff-check`` took 7 minutes 53 seconds at SS and 6 minutes
12 seconds at FF (``HANDOFF_CHECK_CORNER=fast``). Each SDC read back alone gave
the release's sign-off slacks (top func setup +13.22 ps, hold +27.60 ps at
SS). The largest differences with no input transition:

=======  =====  =================================  ===================================
outputs  ports  SS: late, early (ps)               FF: late, early (ps)
=======  =====  =================================  ===================================
lkp      1      -1.2, +20.0 (``lkp_ready``)        -1.1, +10.5
fwd      57     -1.0, +21.7 (``fwd_handle[14]``)   -0.9, +11.6
insp     153    -3.9, +25.1 (``insp_handle[15]``)  -3.1, +12.1
inst     1      -2.0, +21.0                        -1.9, +10.7
ahb      34     -1.7, +13.4                        -1.4, +6.3
nbr_out  576    -16.5, +12.7                       -19.0, -7.9 (``nbr_out_data[286]``)
=======  =====  =================================  ===================================

Every input group agreed within 0.05 ps at both corners. With the buffer by the
pin, the late side of every output but the bus now agrees within 3.9 ps (12.5 ps
in release 1.3): the wire that the view lumps into the pin's load is at most
about 20 um long. The bus outputs still read up to 16.5 ps early at SS and 19.0 ps
at FF (``nbr_out_data[286]``), because their buffer drives about 133 um of M7
from the arm's edge to the pin, over a slice or, for the bits at the channel's
x, up the channel (``nbr_out_data[286]`` is one of these, with 10.2 um of M6
besides); the stronger ``BUFx6f`` makes its own delay a larger part of the arc
(top-19 read 21.6 ps on another placement). That is over the 15 ps of setup
margin asked until release 1.3, and the early side's 25.1 ps at SS
(``insp_handle[15]``) is 0.1 ps over the 25 ps of hold margin. From release 1.4
the integration notes ask for 25 ps of setup margin on the bus outputs, 15 ps
on the other outputs and 30 ps of hold margin on every output, or flat timing
at the chip.

On release 1.3
--------------

From release 1.3 each Liberty view of both levels is joined from four written at
0, 50, 100 and 200 ps of input transition (``flow/common/liberty_slew.py``): every
input's setup and hold is a table over its transition, and every data input has a
``max_transition`` of 200 ps (runs/top-18-slice-input-slew.rst). In the release
1.3 build (run rel-1.3, a clean clone of commit c39c115; record release-1.3),
``make handoff`` wrote every view in 13 minutes 47 seconds and ``make
handoff-check`` took 11 minutes, beside the top's sign-off and ``--release`` run.
The largest differences at SS with no input transition::

   GROUP lkp output ports 1 largest late difference -5.4 at lkp_ready, early 13.8 at lkp_ready
   GROUP fwd output ports 57 largest late difference -12.5 at fwd_verdict[28], early 20.2 at fwd_valid
   GROUP insp output ports 153 largest late difference -4.6 at insp_context[12], early 24.1 at insp_handle[17]
   GROUP inst output ports 1 largest late difference -1.7 at inst_ready, early 20.4 at inst_ready
   GROUP ahb output ports 34 largest late difference -8.9 at hrdata[12], early 8.1 at hresp
   GROUP nbr_out output ports 576 largest late difference -11.4 at nbr_out_data[286], early 14.7 at nbr_out_data[298]

and every input group within 0.05 ps. ``make handoff-check
HANDOFF_CHECK_TRANSITION=150`` (8 minutes 26 seconds) sets 150 ps on every data
input on both sides, between two points of the tables; the outputs read the same,
and the inputs::

   GROUP lkp input ports 359 largest late difference -1.6 at lkp_handle[1], early 1.5 at lkp_key[239]
   GROUP fwd input ports 1 largest late difference -0.6 at fwd_ready, early 0.6 at fwd_ready
   GROUP insp input ports 1 largest late difference -0.8 at insp_ready, early 0.7 at insp_ready
   GROUP inst input ports 97 largest late difference -1.5 at inst_signature[1], early 1.5 at inst_signature[1]
   GROUP ahb input ports 51 largest late difference -0.9 at hsel, early 0.9 at hsel
   GROUP nbr_in input ports 576 largest late difference -1.0 at nbr_in_data[315], early 1.1 at nbr_in_data[143]

The outputs' late differences are up to 12.5 ps and their early ones up to
24.1 ps, within the 15 ps of setup and 25 ps of hold margin that the
integration notes ask for. The inputs need no margin of their own at any edge
up to the budget; the 8 ps on the install inputs stay.

On release 1.2
--------------

From release 1.2 the check's flat side reads one SPEF in which each net
across a slice edge is one D_NET of its two parts (``scripts/spef_join``,
runs/flat-join.rst); before, it read each level's SPEF on its own, which left
one part of those nets out. In the release 1.2 build (run rel-1.2, a clean
clone of commit 6ae028a; record release-1.2), ``make handoff`` wrote every view
in 9 minutes 30 seconds and ``make handoff-check`` took 10 minutes 57 seconds,
both beside the top's sign-off and ``--release`` runs. Each SDC read back alone
gave the slacks of the release's sign-off (top func setup +13.82 ps, hold
+24.98 ps at SS; slice func +8.38 ps and +20.33 ps, as in releases 1.0 and
1.1). The largest differences at SS::

   GROUP lkp output ports 1 largest late difference -4.5 at lkp_ready, early 14.5 at lkp_ready
   GROUP fwd output ports 57 largest late difference -13.0 at fwd_verdict[23], early 19.9 at fwd_valid
   GROUP insp output ports 153 largest late difference -2.5 at insp_context[47], early 24.6 at insp_signature[49]
   GROUP inst output ports 1 largest late difference -1.6 at inst_ready, early 21.3 at inst_ready
   GROUP inst input ports 97 largest late difference -0.0 at inst_signature[63], early 0.0 at inst_valid
   GROUP ahb output ports 34 largest late difference -8.0 at hrdata[0], early 8.2 at hreadyout
   GROUP nbr_out output ports 576 largest late difference -11.9 at nbr_out_data[286], early 14.1 at nbr_out_data[287]

Every input group, the install inputs now included, stays within 0.05 ps. To
tell the reading from the layout, the check with the joined SPEF also ran on
release 1.1's hand-off views (10 minutes; its output groups read as
before, to the tenth of a picosecond)::

   GROUP inst input ports 97 largest late difference -1.8 at inst_signature[58], early 1.2 at inst_signature[50]

So 5.9 ps of the install inputs' 7.1 ps in release 1.1 came from the split
reading, and the rest went with release 1.2's tree. The outputs' late
differences are up to 13.0 ps and their early ones up to 24.6 ps; the advice
of 15 ps of setup and 25 ps of hold margin on outputs still covers them, with
0.4 ps to spare on the early side. The install inputs need no margin of
their own on this reading; the integration notes keep the 8 ps.

On release 1.1
--------------

In the release 1.1 build (run rel-1.1, a clean clone of commit 5c1d47f;
record release-1.1), ``make handoff`` wrote every view in 9 minutes 44 seconds
and ``make handoff-check`` took 9 minutes 18 seconds, both beside the two
``--release`` runs (20 threads on 15 cores). Each SDC read back alone gave the
slacks of the release's sign-off (top func setup +8.75 ps, hold +28.28 ps at SS;
slice func +8.38 ps and +20.33 ps, as in release 1.0). The largest differences
at SS, against release 1.0's::

   GROUP lkp output ports 1 largest late difference -5.0 at lkp_ready, early 14.2 at lkp_ready
   GROUP fwd output ports 57 largest late difference -11.4 at fwd_verdict[27], early 20.1 at fwd_valid
   GROUP insp output ports 153 largest late difference -2.6 at insp_context[44], early 24.6 at insp_context[4]
   GROUP inst output ports 1 largest late difference -1.6 at inst_ready, early 21.5 at inst_ready
   GROUP inst input ports 97 largest late difference -7.0 at inst_signature[58], early 7.1 at inst_signature[48]
   GROUP ahb output ports 34 largest late difference -9.6 at hrdata[0], early 8.2 at hreadyout
   GROUP nbr_out output ports 576 largest late difference -11.0 at nbr_out_data[286], early 13.9 at nbr_out_data[287]

The input groups other than ``inst`` stay within 0.05 ps. The outputs' late
differences are up to 11.4 ps (14.8 in release 1.0) and their early ones up to
24.6 ps (23.8), and the install inputs' 7.1 ps (7.5). The advice above (15 ps of
setup and 25 ps of hold margin on outputs, 8 ps on the install inputs) still
covers them, with 0.4 ps to spare on the early side.

On release 1.0
--------------

In the release build (run rel-1.0, a clean clone of commit c4b30a2; record
release-1.0), ``make handoff`` wrote every view in 6 minutes 30 seconds
(GDS 18 s, Liberty, SPEF and LEF 214 s, SDC 157 s) and ``make handoff-check``
took 6 minutes. Each SDC read back alone gave the same slacks as on top-11
(top func setup +14.65 ps, hold +27.62 ps at SS; slice func +8.38 ps and
+20.33 ps), and every interface's largest differences at SS were the same as
in the table above, to the tenth of a picosecond::

   GROUP fwd output ports 57 largest late difference -14.8 at fwd_verdict[29], early 19.9 at fwd_valid
   GROUP insp output ports 153 largest late difference -2.5 at insp_context[47], early 23.8 at insp_context[50]
   GROUP inst input ports 97 largest late difference -7.5 at inst_verdict[26], early 7.5 at inst_verdict[16]
   GROUP nbr_out output ports 576 largest late difference -11.6 at nbr_out_data[286], early 13.3 at nbr_out_data[289]

The figures below are from the first run, on top-10's database.

Run times
---------

One session at a time, 4 threads.

========================================== ========
step                                       time
========================================== ========
GDS (check and merge)                      23 s
Liberty, SPEF and LEF, 6 sessions          285 s
SDC and reading it back, 8 sessions        195 s
``make handoff`` in all                    503 s
view figures at SS / FF                    7 s / 6 s
flat figures at SS / FF                    382 s / 362 s
========================================== ========

Not checked
-----------

- The TT view was written but not compared.
- An input's setup and hold in the view are single values at zero input
  slew. A real driver's slew at the chip was not tried.
- The slice's Liberty was not compared with the slice's own netlist.
- The views cover the functional mode only. ``scan_en``, ``scan_in``,
  ``scan_out``, ``rst_n`` and ``hresetn`` were left out of the comparison.
- The SRAMs' 10% derate for their typical-only views is not in either
  level's Liberty, because ``write_timing_model`` leaves derates out. The
  chip must apply it again.
- The GDS with one copy of each library cell was not run through DRC or
  LVS. Its geometry is the same as that of the GDS that the flow wrote.
  The LEF files were not read back into a floorplan.
