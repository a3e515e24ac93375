Slice 05: a clock tree to check the outline
===========================================

The outline (run 02) assumed that cells grow 16% from the scan netlist to
routing. To check that figure before the RTL is frozen, we built one clock
tree on run 04b's placement with the stock tree step and
``flow/common/post_cts.tcl`` in ``POST_CTS_TCL`` (``SKIP_CTS_REPAIR_TIMING =
1``). That hook sets ``clock_tree_built``, reads the SDC again so that the
port delays count from the mean clock arrival, repairs setup and hold, and
legalizes. The settings went on make's command line and are not yet part of
``config.mk``.

A first attempt without the hook read the port delays against the ideal
clock. The tree then put about 300 ps of latency on the port registers, and
hold repair stalled at -276.7 ps on ``req_handle_q[10]``. It was stopped.

================== ============= ==============
figure             placed (04b)  after the tree
================== ============= ==============
setup WNS at SS    +92.1 ps      +6.0 ps
hold WNS at FF     -0.3 ps       +6.7 ps
cells              31,702        34,576
cell area          5,311 um2     5,910 um2
utilization        47.8%         50.7%
================== ============= ==============

The cells are now 12.6% above the scan netlist's 5,247 um2. The 53% limit
allows 21.7%, which leaves 9 points for routing repair, so the outline holds.

After the tree the worst path is a clock gate's enable: from
``window_signature_q`` (behind the window clock gate, 317.7 ps of latency)
through the pending table's signature compare to the ENA pin of
``u_pending.g_entry[17].u_signature_gate.u_icg``, whose clock pin sits 141 ps
earlier in the tree. It meets timing by 6.0 ps. The SRAM clock pins were left
on the tree builder's macro tree, which the closing notes on this kit advise
against, and the tree was not routed. The figures are estimates from
placement parasitics and the typical-only SRAM views.
