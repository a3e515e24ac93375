Top 01: first synthesis and the cell count
==========================================

``fvc_top`` was synthesized with the real clock (833 ps, ABC delay target
833) at the slow corner, with the settings of ``flow/fvc_top/config.mk``
(LVT, RVT and SLVT, an empty adder map, ``SYNTH_ARGS = -noabc``, flat
synthesis) and ``DFFHQx4`` barred on make's command line (``make top-synth``).
The four slices are black boxes. Their ports come from the slice view in
``build/top_abstract``, and the slice RTL stays out of the top's synthesis.

Getting there
-------------

Two starts failed before the count:

- With every RTL file read, slang elaborated the slice body behind its black
  box and stopped on the slice's SRAMs (``unknown module 'fakeram_256x64'``).
- With the slice's RTL giving the black box, Yosys kept the slice's parameters
  on the instances, and OpenROAD's Verilog reader stopped on them
  (``STA-0171 ... 1_2_yosys.v line 162450, syntax error``).

The flow therefore takes the slice's ports from its Liberty view only. Until
the slice had a placed database, a stand-in view with the planned outline
(129.06 x 115.02 um) and ports only served. It was made under ``build/`` and
never committed.

Count
-----

=========================== ============ =============== ===========
run                         cells (top)  flops           cell area
=========================== ============ =============== ===========
first, stand-in slice view  24,965       6,386           3,757 um2
second, slice abstract      24,176       6,443           3,718 um2
third, RTL of 20:14         25,385       6,606           3,846 um2
=========================== ============ =============== ===========

Cells exclude the four slices and the three SRAMs. The first run took the RTL
as it stood in the working tree at the time, the second the RTL an hour later.
Both are over the planned 18,000 by about a third and well within the limit of
36,000. From the first report::

    6386 1.86E+03   DFFHQNx1_ASAP7_75t_L
    3258  522.518   XNOR2x2_ASAP7_75t_R
    4142  181.171   INVx1_ASAP7_75t_R
    1586            BUFx2 and BUFx3, all flavours

The flops explain most of the excess. The neighbour bus alone has 1,152 of them
and the per-slice result FIFOs most of the rest. The two CRC trees give about
4,800 XOR and XNOR cells. No flop mapped to ``DFFHQx4``, and ``scan_swap.tcl``
found a scan twin for every one (``FLW-0903 ... 6443 flops now scan flops, 0
other storage cells``).

The third count took the working tree's RTL at 20:14, with the reworked
inspection arbiter.
