Slice 11: hold margin for flat timing, by threshold-voltage swaps
=================================================================

Run 10 signed off the slice with hold at +1.4 ps at FF. Flat timing of the
top (``scripts/flat_timing final``, runs/top-07) read the same slice's hold
at -0.5 to -0.7 ps under its instances, at register-to-SRAM paths such as
``window_signature_q[48]`` to the write data of ``u_tag1.u_macro`` (the
SRAMs want 50 ps of hold): the slice's clock pin is driven by the top's tree,
not by the ideal port of the slice's own run.

Fix
---

The slice's ECO stage keeps its repair round (``flow/fvc_slice/eco.tcl``,
which routes the slice again, and runs only on a real miss), and now ends
with the top's threshold-voltage swaps, moved to ``flow/common/vt_eco.tcl``
and applied by ``flow/common/vt_apply.tcl``: no cell is added or moved and
no wire changes. The slice asks for 6 ps of hold and 5 ps of setup
(``SLICE_ECO_MARGINS`` in ``mk/flow_slice.mk``), the margin that flat timing
needs.

Run
---

The machine was replaced and the build folder lost, so the slice was built
again from the committed files (commit fae2d9c, 8 threads): synthesis 77 s,
floorplan 75 s, placement 274 s, tree 68 s, global and detailed routing
3,313 s, ECO 98 s, final 186 s, views 90 s. Up to the ECO the figures
repeat run 10's exactly::

   [INFO FLW-0950] eco before: slow setup WNS 14.1 TNS 0.0, fast hold WNS 1.4 TNS 0.0, slow hold WNS 23.0 TNS 0.0
   [INFO FLW-0951] eco: nothing to mend
   [INFO FLW-0950] eco round 1 (11 swaps): setup slow WNS 14.1 TNS 0.0, hold fast WNS 5.4 TNS 0.0, hold slow WNS 27.1, 0 slew misses
   [INFO FLW-0950] eco round 2 (0 swaps): setup slow WNS 14.1 TNS 0.0, hold fast WNS 5.4 TNS 0.0, hold slow WNS 27.1, 0 slew misses
   [INFO FLW-0973] vt_apply: 11 instances swapped

Eight scan flops (``window_signature_q[38]``, ``[48]``, ``[50]`` among them)
went from L to R, and three buffers ahead of them too. The path left under
6 ps is the first flop of chain 0, whose scan input comes from the port
(5.4 ps by the script's timing).

Sign-off
--------

``signoff run signoff/fvc_slice.toml -j 6 --record``, 21 minutes on 6 cores
beside the top's flow::

   SIGNOFF PASS fvc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================== ============ ============ ============
figure                      run 10       run 11       limit
=========================== ============ ============ ============
setup WNS func SS           +14.1 ps     +14.1 ps     0
setup WNS func TT           +214.8 ps    +214.8 ps    0
hold WNS func FF            +1.4 ps      +6.5 ps      0
hold WNS func SS            +23.0 ps     +27.1 ps     0
setup WNS shift SS          +5,761.9 ps  +5,761.9 ps  0
worst slew (SS)             306.4 ps     306.4 ps     320 ps
port registers off mean, SS 12.9 ps      12.9 ps      41.7 ps
clock-pin slew (TT)         40.8 ps      40.8 ps      60 ps
static drop VDD / VSS       0.267%       0.267%       0.4%
power at the workload       36.5 mW      36.5 mW
=========================== ============ ============ ============

The worst hold at FF is now ``u_request_queue.g_place[2].data[24]`` to the
scan input of ``g_place[12].data[11]`` (+6.5 ps). The mutants check kept
three survivors: two BIST fail-flag mutants (``rtl/fvc_sram_tag.sv:51``,
``rtl/fvc_sram_verdict.sv:51``) and the ``clear_q`` mutant of
``rtl/fvc_slice.sv:185``, as listed in the README.
