Slice 07: clock tree and scan chains
====================================

This run took the placed slice of run 06 (RTL df76799) through scan
stitching and a planned clock tree. The chains are now stitched after global
placement by ``flow/common/scan_stitch.tcl``, so placement and every repair
after it see them.

Tree plan
---------

The tree has these sinks:

* 7,025 scan flops (``SDFHx1``, 0.49 fF at CLK), of which 1,987 are free
  running and 5,038 sit behind the 86 clock gates,
* the 86 gates (``ICGx1`` behind ``fvc_clock_gate``),
* six SRAM clock pins of 25 fF each, as much as 51 flops.

The root enters at the ``clk`` pin in the middle of the north edge (M5, x =
72.19 um). The tree builder places a ``BUFx16f`` at the centre of the sinks
and drives it from the pin. Branches and leaves use ``BUFx4``, ``BUFx6f`` and
``BUFx8`` in LVT. A leaf takes at most 20 flops within 40 um, so it carries
about 10 fF of clock pins and 8 fF of wire, which the smallest of these
buffers drives well inside the 60 ps clock-pin slew allowed at the typical
corner. The wire is estimated at M5's resistance (``set_wire_rc -clock
-layer M5``, 19 ohm/um against the platform's 51) and routed on M4 to M6.

The builder puts the 86 gates on a tree of their own and builds one subtree
under each gate's output. It balances the two against each other: on the
first tree the mean latency of the gated flops was 253.5 ps and of the free
ones 250.4 ps at SS.

The SRAMs would have had a macro tree of their own, whose latency has
nothing to do with the registers that they talk to. Their clock pins are
taken off the clock net before the tree (``flow/common/pre_cts.tcl``) and
each is hung afterwards on a twin of the nearest leaf buffer that drives free
flops, fed from that leaf's own input net (``flow/common/post_cts.tcl``). A
pin of 25 fF added to an existing leaf would have slowed that leaf's flops.

::

   [INFO FLW-0943] post_cts: u_verdict.u_macro/clk beside leaf clkbuf_leaf_1_clk_regs, 17.1 um away
   [INFO FLW-0943] post_cts: u_tag1.u_macro/clk beside leaf clkbuf_leaf_99_clk_regs, 4.2 um away

The twin stands halfway between its leaf and the SRAM pin (run 08 gives
the reason).

After the tree the SDC is read again with ``clock_tree_built`` set, so that
the port delays count from the mean clock arrival, and setup and hold are
repaired with a 10 ps hold margin.

Chains and hold buffers
-----------------------

The first stitch ordered the flops of each chain by placement only. The tree
step then inserted 5,543 hold buffers, 3,786 of them in front of scan inputs.
Counting the links on that database showed the cause:

=================================== ====== ====================
link between two flops              links  with a hold buffer
=================================== ====== ====================
on the same clock leaf              2,068  0
same gate, different leaves         797    39
different gates                     4,153  3,742
=================================== ====== ====================

Neighbours behind different gates differ in clock arrival by up to the skew
(30 ps at FF), which the scan input's hold and the 8 ps uncertainty do not
absorb. The stitch now cuts each chain's walk into segments of about 200
flops and lets the flops of one gate follow each other within a segment.

=================== =============== ===============
figure              placement order grouped by gate
=================== =============== ===============
hold endpoints      4,203           767
hold buffers        5,543           1,483
chain wire          10.5 mm         26.2 mm
cells after tree    35,416          31,358
utilization         52.1%           50.5%
=================== =============== ===============

Results
-------

Figures from ``flow/common/timing_report.tcl`` on the tree with the twins
at the SRAM pins, with placement's wire estimate (latency as the port
budgets measure it). With the twins halfway, func figures moved by at most
0.5 ps.

========================== ================ ================
figure                     SS               FF
========================== ================ ================
mean latency               252.7 ps         148.2 ps
latency range              218.4 to 268.8   126.7 to 157.0
skew                       50.4 ps          30.3 ps
port registers off mean    15.3 ps          7.8 ps
setup WNS func             +14.8 ps         +270.3 ps
hold WNS func              +24.4 ps         +4.9 ps
hold WNS shift             +30.5 ps         +10.0 ps
========================== ================ ================

The worst clock-pin slew is 46.3 ps at SS, and 53.8 ps at ``u_tag2.u_macro/clk``
with the twins halfway. SLVT is 7.6% of
31,358 cells. With ``scan_en`` free, as the flow times it, setup is +5.5 ps.
The tree step takes 90 s on 8 threads.

The figures rest on placement estimates and the SRAMs' typical-only views.
The tree was not yet routed, and the clock-pin slew at the typical corner is
left to sign-off.
