Top 04: placement on the committed timing fixes
===============================================

Run G of top 03 took the two RTL fixes from the working tree before they were
committed. This run repeats the top's stages on the committed RTL (commit
97612f7, which holds 29bee12 and 97612f7) with the slice abstract of the
slice's placed database at commit df76799::

   make top-abstract top-bumps flow-top top-timing

The die stays 308.988 um square, so the bump feed points came out unchanged.

Results
-------

=============================== ============= ============= ====================
figure                          run 03 F      run 03 G      this run
=============================== ============= ============= ====================
RTL                             before fixes  working tree  97612f7
setup WNS func SS               -496.2 ps     +88.4 ps      +45.4 ps
setup TNS func SS               -4,687.5 ps   0             0
hold WNS func FF                +0.1 ps       +0.2 ps       0.0 ps
setup WNS shift SS              -3,246.2 ps   +615.7 ps     +547.1 ps
hold WNS shift FF               +7.2 ps       +5.2 ps       +3.4 ps
standard cells                  27,174        28,044        27,441
SLVT                            6.5%          18.7%         6.3%
=============================== ============= ============= ====================

The worst setup path is now the bounded crossing from the core reset
register into the AHB side's ready synchronizer, 45.4 ps inside its
833.3 ps bound::

   Startpoint: u_reset.core_rst_n$_DFF_P_ (clocked by clk)
   Endpoint: u_ahb_slave.u_core_ready_sync.stage_q[0]$_DFF_P_ (clocked by hclk)
   Path Group: path delay

``report_checks`` from ``lkp_key`` to ``lkp_ready`` found no path (R8).
Hold at FF is 0.0 ps before the clock tree, which the repair after the tree
is set to lift with its margin.

Not checked
-----------

All figures rest on the slice's placed abstract with an ideal clock and on
typical-only SRAM views, so they are estimates. The clock tree, routing,
the stitched chains and the drop on the placed top were not run here.
