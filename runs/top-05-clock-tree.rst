Top 05: clock tree, scan chains and the first global routes
============================================================

These runs took the top from placement to global routing for the first time
(``make top-cts`` and ``make top-grt``). The slice's placed abstract could not
carry a clock tree, so the runs after the first used a stand-in view of the
slice under ``build/`` (not committed). Every figure here rests on that view
and is an estimate. Run top-06 repeats the stages on the routed slice's views.

Clock tree plan
---------------

- ``clk`` enters on the west edge in the arm. The tree builder balances the
  registers against the insertion delay that the slice view gives its clock
  pin (``max_clock_tree_path``), so the slices' pins are clocked early, from
  the upper levels of the tree, and the top's registers late.
- The three top SRAMs leave the net before the tree is built (``cts.tcl``) and
  join the nearest leaf of the ungated register tree afterwards
  (``post_cts.tcl``), so they are clocked with the registers around them.
- BUFx24 drives the root and the upper levels, BUFx12 the leaves. With BUFx12
  at every level the gated branches came out up to 54 ps from the mean.
- The tree's wire is estimated on M5 (``set_wire_rc -clock -layer M5``) and
  routed on M5 to M7 (``fastroute.tcl``).
- ``hclk`` gets a tree of its own from the same settings (93 registers).
- Timing repair waits until the tree is built. ``post_cts.tcl`` sets
  ``::clock_tree_built``, reads the SDC again, repairs and legalizes.

The placed view
---------------

The first tree was built on the placed slice's abstract. Its clock pin has
1,245.7 fF and a ``max_clock_tree_path`` of 390.3 ps, because the slice had no
tree yet. The builder padded the register tree to match::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 582 delay buffers

and the registers' latency at SS came out between 2,056 and 3,506 ps. The
stand-in view has the placed view's ports and arcs with a 4 fF clock pin,
an insertion delay of 260 to 280 ps at SS (140 to 160 at FF), and its setup,
hold and clock-to-output arcs shifted by the same amount. The slice's own
tree of 22:33 gave a mean arrival of 253 ps at SS and 148 at FF.

Scan enable in the flow's constraints
-------------------------------------

The flow times the functional mode with ``scan_en`` free. After the chains
were stitched, repair chased paths from ``scan_en`` that no mode has::

    -201.2   slack (VIOLATED)      scan_en -> u_ahb_slave SE pins, max_delay 833.3
    -240.5   slack (VIOLATED)      scan_en -> u_slice1/scan_en, setup 383.0

In the free case ``scan_en`` now has no outside share, so its tree gets the
whole core cycle. In shift it has 4 ns of 10 ns, and in func it is held.

Scan chains
-----------

``scan_stitch.tcl`` stitches the top's 6,606 flops after global placement,
behind ``bus_flops.tcl``. The shared script counts every ``scan_in`` port
against the plan, while chains 0 to 15 of the top are the slices' own, wired
in the RTL. The top's copy checks instead that each port outside the plan
reaches a slice. No chain ends on a synchronizer's first stage::

    scan_stitch: chain 16 on clk, 1629 flops, 3873 um
    scan_stitch: chain 20 on hclk, 93 flops, 521 um, ... to u_ahb_slave.addr_q[6]$_DFFE_PP_
    scan_stitch: 6606 flops in 5 chains, 18643 um of chain wire

Tree on the stand-in view
-------------------------

============================ ================= =================
figure                       BUFx24 upper, 12  BUFx12 only
============================ ================= =================
clk latency at SS            433.5 to 497.4 ps 419.3 to 517.4 ps
clk mean at SS / FF          460.4 / 285.8 ps  472.8 / 285.0 ps
port registers from the mean 26.2 / 19.6 ps    53.5 / 32.8 ps
slice clock pins at SS       184 to 192 ps     191 ps
hclk latency at SS           107.3 to 115.3 ps 99.9 to 106.1 ps
delay buffers                52                52
hold buffers after the tree  1,952             not run
func setup SS / hold FF      -0.2 / +8.4 ps    +0.6 / +9.3 ps
shift setup SS / hold FF     +552.1 / +10.0 ps +629.9 / +9.8 ps
============================ ================= =================

The slice pins at 188 ps plus the view's 270 ps meet the registers' mean of
460 ps. The port registers must lie within 30 ps of the mean at every
corner, so the BUFx24 tree was kept.

Global routing
--------------

The first global routes ended with a total overflow of 167,684. Two causes
were found in the congestion report.

- The router took M7 over the slices as blocked. With the slices in, M7 had
  452,600 resources, and 2,309,488 with them removed. On a test block with
  one slice the router blocked M7 over the slice, and with the slice's M6
  obstruction cut to half its width M7 lost only half as much. The bus bits
  then went round on M3 over the slices and jogged in the slices' own
  margin, while the detailed router sees the M7 tracks free. The bus bits
  are now held back from global routing as special nets
  (``pre_global_route.tcl``), and afterwards ``bus_guides.tcl`` gives each one
  a straight M7 column from its pin into the arm and a box on every layer
  from there to its port buffer.
- The counter tables faced each other across a 10 um channel, and most of the
  counter logic was placed east of the pair. About 770 nets then crossed the
  east table's column, where only M6 and two gaps of 3.2 um remain, which gave
  about 3,500 of overflow there. Run top-06 follows this up.

Port buffering put some bus bits' buffers several micrometres from their
pins, where the legalizer found room. ``resize.tcl`` puts them back at their
pins' x, and routing obstructions on M1 to M6 in the die margins stop a bus
bit from jogging below or above a slice.

What was not checked
--------------------

No detailed route was run on the stand-in view. Hold at the slices' ports,
the tree's slew and the drop were not judged here.
