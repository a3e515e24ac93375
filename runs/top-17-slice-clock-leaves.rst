Top 17 (trial): a clock leaf beside each slice's clk pin
========================================================

Flat timing with the nets across the slice edges joined (run flat-1.1,
runs/flat-join.rst) read hold inside ``u_slice0`` at FF +4.1 ps and inside
``u_slice2`` +5.7 ps, against +6.7 ps inside ``u_slice1`` and in the slice's own
sign-off. The tree builder hangs each slice's clk pin on a leaf of the macro
tree at a branch point: on release 1.1 the leaves of ``u_slice0`` and
``u_slice2`` stood 40 um from their pins (Manhattan distance between the pins)
and that of ``u_slice3`` 31 um, while ``u_slice1``'s stood 9 um away. The slice
is signed off with a BUFx4 at its clock port.

Change
------

``flow/fvc_top/post_cts.tcl`` (commit 6ae028a): a slice whose leaf stands more
than 10 um from its clk pin gets a copy of that leaf (BUFx12) beside the pin,
outside the slice edge that holds it, fed from the leaf's input net. The pin
keeps its level in the tree, and the long wire becomes the inner net's, which
now ends on a buffer's input in place of the slice's 11.4 fF (the clk pin's
capacitance in the slice's Liberty view). The timing repair after the tree, the global route and
the ECO then run as before.

Run
---

The top flow from the tree on, in a build folder of its own, on release 1.1's
placement and slice views (the slice unchanged), at 8 threads, beside the
slice flow of the next clean build (so its detailed route took 86 minutes
against 69 in release 1.1). The flow's log:

::

  post_cts: u_slice0/clk on clkbuf_u_slice0, a copy of clkbuf_leaf_10_clk that stood 40.3 um away
  post_cts: u_slice1/clk on clkbuf_leaf_8_clk, 8.7 um away, kept
  post_cts: u_slice2/clk on clkbuf_u_slice2, a copy of clkbuf_leaf_1_clk that stood 40.6 um away
  post_cts: u_slice3/clk on clkbuf_u_slice3, a copy of clkbuf_leaf_4_clk that stood 31.1 um away

After legalization the three copies stand 2.1 to 2.8 um from their pins, and
their input nets run 53 to 69 um from the buffers that drive them (probe on
the tree's database). The trial then ran the sign-off's timing, electrical and
clock groups (``signoff run signoff/fvc_top.toml --only
timing,electrical,clocks -j 2``, 19 minutes), and ``scripts/flat_timing
final`` with the joined SPEF on its sign-off netlist and parasitics and
release 1.1's slice. The whole sign-off is the clean build that followed.

================================ ================ ================
figure (ps)                      rel-1.1          top-17 (trial)
================================ ================ ================
hold buffers after the tree      4,042            3,874
hold buffers at global routing   102              189
global route: setup SS, hold FF  +10.1, -6.0      +12.0, -12.0
  (bus bits not yet routed)      (TNS -210.5)     (TNS -928.5)
ECO before: setup SS, hold FF    -3.2, -1.1       -4.5, +0.3
ECO after: setup SS, hold FF     +6.6, +7.7       +14.1, +8.6
ECO swaps                        177              140
sign-off: setup SS, hold FF      +8.7, +7.7       +13.8, +8.6
sign-off: worst slew at SS       319.7            318.1
  (limit 320)                    (``_25883_/Y``)  (``place6122/Y``)
sign-off: port registers from    31.2             32.9
  the mean (limit 41.7)
sign-off: clock-pin slew at TT   26.6             26.9
flat func SS: worst setup        +6.8             +10.6
flat func SS: setup at the top   +9.1             +13.7
flat func FF: worst hold         +4.1 (u_slice0)  +6.7
flat func FF: hold by slice      +4.1, +6.7,      +6.7 each
  (u_slice0 to u_slice3)         +5.7, +6.3
flat func FF: hold at the top    +6.3             +7.2
flat shift SS: worst setup       +353.5           +294.6
flat shift FF: worst hold        +4.1             +6.7
flat FF: clk inside the slices   104.3 to 181.2   104.1 to 162.0
  from the pin's driver
flat FF: clk at all registers    203.0 to 298.6   199.9 to 297.2
================================ ================ ================

The rel-1.1 flat figures are run flat-1.1's (the same script). With the
leaves beside the pins, the four slices read alike inside (+6.7 ps at FF, as
in the slice's own sign-off), and the flat run shows the 6 ps hold aim met at
FF and setup met at SS in both modes. The bus inputs' hold at global routing
is worse (the copies load the inner nets); the ECO closed it, as before.
Shift setup at SS falls by 59 ps on ``scan_en`` into ``u_slice3``, still
294.6 ps in hand.
