Flat timing with the nets across the slice edges joined (run flat-1.1)
======================================================================

Release 1.1's flat timing read the top's worst hold at FF at +4.8 ps, against
+7.7 ps in the top's own sign-off on the same path (``u_insp_arbiter`` FIFO
entry to the scan input of ``u_nbr_bus.first_data_q[407]``). The difference
was in the launching clock: the leaf net ``clknet_leaf_8_clk``, which also
feeds ``u_slice1``'s clock pin, loaded its driver with 6.3 fF in the flat
session against 15.0 fF in the sign-off.

Cause
-----

``scripts/flat_timing`` read the slice's SPEF once for each instance
(``read_spef -path u_sliceN``) and then the top's. Each of the 1,233 nets that
cross a slice edge has a part in each file: the top's part ends on the slice's
pin (``u_slice1:clk``), the slice's part starts at its port. The timer counted
them as partially annotated and used one part only. Read from the two files,
``clknet_leaf_8_clk`` has 1.49 fF of wire at the top and 5.97 fF inside the
slice; with its three input pins it is about 15.6 fF.

Change
------

``scripts/spef_join`` writes one SPEF of the flat design from the top's and
the slice's: the slice's nets are named under each instance, and each net that
crosses an edge becomes one D_NET of both parts, the slice's port node renamed
to the instance pin that the top's part ends on. ``scripts/flat_timing`` reads
that file alone, and the hand-off's Liberty check (``flow/handoff/liberty_check.tcl``)
does the same. ``tests/unit/spef_join_run.sh``, a step of ``make ci``, joins two
hand-written files and checks the joined nets, and sees a file with a broken
resistance line refused. ``flat_timing`` also reports the worst paths that end
at the top's own registers and outputs (``ends in top``).

Run
---

``scripts/flat_timing final`` on release 1.1's sign-off netlists and SPEF
files (commit 5c1d47f's layouts), with the script of commit aff7b15, in a
work folder of its own; the earlier figures are those of the release's
``make checks``. After the join no driver is partially annotated (1,233
before). Figures in ps.

============================= ============== ==============
figure                        per level      joined
============================= ============== ==============
func SS: worst setup          +7.4           +6.8 (u_slice0)
func SS: setup by part        slices +8.5    slices +6.8 to
                              to +9.0        +10.8, top +9.1
func FF: worst hold           +4.8 (top)     +4.1 (u_slice0)
func FF: hold at the top      +4.8           +6.3
func FF: hold by slice        +5.5 to +5.6   u_slice0 +4.1,
                                             u_slice1 +6.7,
                                             u_slice2 +5.7,
                                             u_slice3 +6.3
shift SS: worst setup         +343.9         +353.5
shift FF: worst hold          +4.8           +4.1
hold at SS, both modes        +28.0          +28.0
clk at all registers, SS      300.5 to 480.1 326.8 to 480.1
clk at all registers, FF      180.7 to 298.6 203.0 to 298.6
clk inside u_slice0 from the  96.3 to 149.5  122.6 to 181.2
driver of its pin, FF
clk inside u_slice1, FF       96.4 to 149.6  105.9 to 161.1
============================= ============== ==============

The top's own path now reads +6.3 ps, over the 6 ps aim and closer to the
sign-off's +7.7 ps. Inside the slices the joined reading is lower, and it
differs by slice, where the split reading gave all four alike (each slice's
part was driven from its port as if by an ideal source).

What the joined reading shows
-----------------------------

The worst hold inside ``u_slice0`` at FF is ``u_miss_queue.g_place[7].data[33]``
to the scan input of ``s3_signature[6]``: +7.6 ps in the slice's own sign-off,
+4.1 ps flat. Its launch and capture branches part at the slice's clock port
(``clkbuf_0_clk`` and ``delaybuf_7_clk``). The slice is signed off with a BUFx4
at that port. In the top, the leaf that drives ``u_slice0/clk``
(``clkbuf_leaf_10_clk``, BUFx12) stands 40 um from the pin, and the wire between
has 1.68 kohm (summed from the top's SPEF). With the slice's 6 fF behind it, the
Elmore delay from the leaf's output is 13.4 ps to the pin and 16.6 ps to the
input of ``clkbuf_0_clk``; on the top's wires alone it is 4.1 ps to the pin. Both
branches are longer flat: from the leaf's output, 142.8 ps to the launching
register's clock pin and 166.8 ps to the capturing one, against 119.4 ps and
141.6 ps from the port (after the BUFx4) in the slice's sign-off; the slack
falls by 3.5 ps. The decomposition of those 3.5 ps between the edge and the
5% derates on the longer delays was not traced.
``u_slice1``, whose leaf stands 9 um from its pin (1.7 ps of Elmore delay to the
pin), reads +6.7 ps, as in its own sign-off. ``u_slice2``'s leaf stands 41 um
away and ``u_slice3``'s 31 um.

The top's sign-off does not see this: the slice's Liberty view gives its clock
insertion as one figure (``min_clock_tree_path``, 106.9 ps at FF), with no
dependence on the edge at the pin. Run top-17 (runs/top-17-slice-clock-leaves.rst)
puts a copy of each far leaf beside its slice's pin.
