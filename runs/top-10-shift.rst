top-10s: the shift constraints on top-10's database
===================================================

On top-10, ``scan_en`` was timed against ``clk``, and its paths to the 93 flops of the
AHB chain on ``hclk`` fell under the 833.3 ps bound that the ``shift`` constraints put on
every path between the two clocks. With the 4 ns outside budget they missed by 4.58 ns
at SS. The bound belongs to the functional mode, where the clocks are asynchronous. In
``shift`` the chip drives both from one scan clock, so the ``shift`` constraints now time
paths between them as synchronous at 10 ns. Hold between the clocks is dropped only from
the launch registers of the listed crossings into the other clock.

We first tried the synchronous clocks with no hold exception. Hold then failed at 45
endpoints (-290 ps at SS), all behind the crossings' launch registers, for example
``u_ahb_slave.hresetn_launch_q`` to ``u_hreset_sync.stage_q[0]``, because the ``hclk``
tree is about 90 ps deep and the ``clk`` tree about 400 ps.

The sign-off's timing group was run on top-10's database (flow commit 5c7fcca) with the
new ``flow/constraints/fvc_top_shift.sdc``, in both modes::

  PASS  slack        36 of 36 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed
  figures: period_ns=0.8333 setup_slack_ns=0.011352 hold_slack_ns=0.006146 ... max_delays_ns=0.8333

.. list-table::
   :header-rows: 1

   * - shift, top-10
     - SS setup
     - FF setup
     - FF hold
   * - crossings under 833.3 ps (top-10)
     - -4.58 ns
     - -4.05 ns
     - +6.1 ps
   * - clocks synchronous (this run)
     - +312.1 ps
     - +2,441.1 ps
     - +6.1 ps

The worst shift path is now ``scan_en`` to ``u_slice1`` (+312.1 ps at SS). The AHB chain's
flops take ``scan_en`` with about 4.7 ns to spare. Only the timing group ran here. The
routing short and the VSS drop of top-10 are unchanged.
