Betanzos-FVC integration notes
==============================

Betanzos-FVC is placed once per 800GbE port, eight times on the chip, as a square hard
block of 302.3 um a side. The parser feeds it from the west, the forward path and the
inspection engine sit to the east, the fabric reaches its registers over AHB-Lite, and a
neighbour's ingress-to-traffic-manager bus runs straight through it from south to north.
These notes cover what the chip team must provide and may rely on. The port behaviour and
the register map are in the interface specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 833 ps (1.2 GHz)
     - 10 ns
     - Core, slices, bus registers, counters and MBIST
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB-Lite slave only

The two clocks are asynchronous and need no phase or frequency relation. Every crossing
between them is inside the block, through two-flop synchronizers. The block's timing
assumes 25 ps setup and 8 ps hold uncertainty on both clocks. The clock tree inside the
block starts at the ``clk`` and ``hclk`` pins on the west edge. Its insertion delay is
taken from the routed block and handed over with the Liberty view. Measured flat across
both levels in release 1.5, run rel-1.5b (``scripts/flat_timing final``, one SPEF with the
nets across the slice edges joined), from the pin to the registers:

.. list-table::
   :header-rows: 1

   * - Clock, registers
     - SS: insertion (skew)
     - FF: insertion (skew)
   * - ``clk``, the top's 6,513
     - 364.6 to 487.3 ps (122.6 ps), mean 420.4 ps
     - 223.9 to 304.5 ps (80.6 ps), mean 258.9 ps
   * - ``clk``, all 34,637 with the slices'
     - 325.0 to 487.3 ps (162.2 ps)
     - 199.8 to 304.5 ps (104.7 ps)
   * - ``hclk``, 93
     - 88.7 to 107.3 ps (18.7 ps)
     - 53.2 to 66.0 ps (12.7 ps)

The port budgets count from the mean arrival at the top's own registers. The registers on
port paths lie within 23.0 ps of that mean at SS (the sign-off's clock check, run
rel-1.5b).

Resets
------

Both resets are active low and synchronous, ``rst_n`` to ``clk`` and ``hresetn`` to
``hclk``, so they must be released (and asserted) synchronously to their own clock within
the port budget below. The clocks must run while a reset is held.

* ``rst_n`` must be low for at least 16 ``clk`` cycles and ``hresetn`` for at least 4
  ``hclk`` cycles. Each must also clear the AHB handshake, so at other clock ratios
  ``rst_n`` must last at least 4 ``hclk`` cycles plus 4 ``clk`` cycles and ``hresetn`` at
  least 2 ``hclk`` cycles plus 4 ``clk`` cycles.
* The two may be asserted together or alone, in any order and at any time.
* ``rst_n`` alone drops every packet inside the block. The parser and the inspection
  engine must not wait for handles that were in flight, and the forward and inspection
  partners must accept that ``fwd_valid`` and ``insp_valid`` fall without a transfer.
* ``hresetn`` alone leaves traffic running. An AHB access in progress is not answered. If
  the core had already taken it, it completes there, so a write may or may not have taken
  effect. Transfers offered while ``hresetn`` is low are ignored only at the clock ratios
  that the sentence on them in the interface (AHB reset alone) states; at other ratios
  the master must drive ``htrans`` IDLE during the reset.
* The slave answers ERROR from within 3 ``hclk`` cycles of a core reset until up to 3
  ``hclk`` cycles after it ends, and table accesses get ERROR until initialization ends.

At power-up we expect both resets to be held with the clocks running and released in any
order. The block then initializes for about 260 ``clk`` cycles before it accepts traffic
(the slices' own part ends 259 cycles after ``rst_n`` reaches them).

Port timing
-----------

Budgets are the share of the cycle outside the block, given as input and output delay
against the clock at the block's pins. The minimum delay is 0 on every port. The block's
timing runs drive each input with a ``BUFx4_ASAP7_75t_L`` and load each output with the
capacitance below. Each input accepts an edge of up to 200 ps (10 to 90%) at its pin at
every corner, which the Liberty views give as its ``max_transition``; their setup and hold
constraints are tables over the input's transition from 0 to 200 ps. Each output's edge is
held to 200 ps at its load at every corner, so the chip's receivers see at most that;
the sign-off of release 1.5 finds no output over it (run rel-1.5b). The slowest was last
read on release 1.4: ``nbr_out_data[279]`` with 170.4 ps at SS, 154.3 ps at TT and
145.9 ps at FF (run rel-1.4). Release 1.3 set no limit on the outputs, and its edges reach
436.7 ps at SS on ``scan_out[3]`` (63 outputs over 200 ps).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Budget
     - Load
     - Partner
   * - Lookup
     - ``lkp_*``
     - west
     - 290 ps
     - 10 fF
     - parser, placed next to the block
   * - Forward
     - ``fwd_*``
     - east
     - 330 ps
     - 10 fF
     - forward path
   * - Inspection
     - ``insp_*``
     - east
     - 415 ps
     - 20 fF
     - inspection engine, across the die
   * - Install
     - ``inst_*``
     - east
     - 415 ps
     - 20 fF
     - inspection engine, across the die
   * - Bus
     - ``nbr_in_*``, ``nbr_out_*``
     - south, north
     - 415 ps
     - 10 fF
     - neighbour, traffic manager
   * - AHB-Lite
     - ``h*`` (``hresetn`` included)
     - west
     - 1.25 ns on ``hclk``
     - 10 fF
     - fabric
   * - Other
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - 415 ps
     - 10 fF
     - chip reset and test
   * - All, in ``shift``
     - every port
     -
     - 4 ns
     - 10 fF
     - tester

Every output comes from a flop, and ``lkp_ready`` and ``inst_ready`` never depend on an
input in the same cycle, so no path runs through the block from an input to an output.

Inside the block, the slices' ports are timed against the slice's own mean clock arrival,
while the top's registers on the other side are clocked later. The table gives the hold
each slice output needs after the slice's mean, from the top tree's arrivals measured
flat in release 1.5 (run rel-1.5b, ``scripts/flat_timing final``). The slice's inputs need
none, because the top launches them at most 16.2 ps before the slice's mean (``req_*`` at
SS), well inside a flop's clock-to-output. The top's flow meets these budgets by hold
repair on the top's side, and flat timing shows them met (hold at the top's registers
+9.7 ps at FF, +28.6 ps at SS).

.. list-table::
   :header-rows: 1

   * - Slice outputs
     - Top registers after the slice's clock pin (SS / FF)
     - Hold needed after the slice's mean (SS / FF)
   * - ``bist_fail``
     - 253.5 to 275.4 ps / 157.6 to 177.5 ps
     - 78.8 ps / 60.8 ps
   * - ``fwd_*``
     - 124.3 to 274.8 ps / 78.3 to 177.0 ps
     - 76.5 ps / 57.7 ps
   * - ``miss_*``
     - 131.4 to 285.2 ps / 80.9 to 177.8 ps
     - 70.7 ps / 61.4 ps
   * - ``req_space``
     - 243.5 to 258.9 ps / 147.8 to 163.7 ps
     - 60.9 ps / 46.2 ps
   * - ``ins_space``
     - 250.3 to 258.9 ps / 152.8 to 163.7 ps
     - 60.9 ps / 46.2 ps
   * - ``scan_out``
     - 249.2 to 257.1 ps / 150.0 to 158.1 ps
     - 53.4 ps / 34.1 ps

Pins and layers
---------------

* The west and east pins sit in the mouths of the block's horizontal arm, a band about
  40 um tall at mid-height, on M4 and M6. The west edge has 493 pins (lookup, AHB, clocks,
  resets and scan) and the east edge 310 (forward, inspection, install).
* The bus pins are on M7, spread along the south (``nbr_in_*``) and north (``nbr_out_*``)
  edges, with bit ``i`` at the same x on both edges. The neighbour's bus can therefore be
  routed straight through the chip's column of blocks.
* The block uses M1 to M7 for signals and M8 and M9 for power over its whole area, so the
  chip routes nothing across it.

The bus
-------

``nbr_out_*`` is ``nbr_in_*`` delayed by exactly two ``clk`` cycles. The two register
stages sit in the centre of the block, are never reset or clock gated, and are unaffected
by either reset or by MBIST. Inside the block the bus runs on M7 on reserved tracks between
the power straps. In ``shift`` these registers are part of the scan chains, so the bus
carries scan data then.

Bumps and supply
----------------

Supply enters the block only through the package bumps above it. They form a 50 um square
array centred on the block, 6 x 6 on 302.3 um (the outer bumps 26.1 um from each edge), with VDD and VSS alternating as a
checkerboard. The bump map is handed over with the GDS. The block meets its static IR
limit (3% at 1.25 times peak power) from the bumps to its cells. Drop in the package and
the bumps themselves is outside that budget.

Peak power is the bench's ``workload`` run: 194.3 mW for the block at TT, of which
36.5 mW in each slice (run rel-1.5b). The limit is split
between the levels as 2.0% from the bumps to the slices' pins and 0.4% inside a slice, at
the workload's power, which is 3% at 1.25 times peak.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top at 1.25 x peak
     - Slice at 1.25 x peak
     - Sum (``scripts/ir_sum``)
   * - VDD
     - 2.004% at ``u_slice3`` (228.7, 236.7) um
     - 0.389% at (94.7, 58.9) um
     - 2.393%
   * - VSS
     - 2.320% at ``u_slice2`` (73.7, 237.1) um
     - 0.330% at ``u_descriptor`` (31.2, 21.1) um
     - 2.651%

The maps are ``runs/fvc_top_ir_VDD.png`` and the like, drawn by ``scripts/ir_map``.

The bump map is generated by ``scripts/bump_map --table`` from the top's layout.

.. include:: bump_table.rst

Scan and MBIST
--------------

There are 21 scan chains, run at 100 MHz with ``scan_en`` high and both clocks at 10 ns.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
   * - ``scan_in[3:0]`` to ``scan_in[15:12]``
     - ``clk``
     - four per slice, slice ``s`` on bits ``4s+3:4s``
   * - ``scan_in[19:16]``
     - ``clk``
     - top, including the bus registers
   * - ``scan_in[20]``
     - ``hclk``
     - AHB slave

``scan_out`` uses the same numbering. The SRAMs are disabled while ``scan_en`` is high and
are covered by MBIST, not by scan. On the final netlists each slice chain holds 1,757
flops, the top's ``clk`` chains 1,629, 1,628, 1,628 and 1,628, and the ``hclk`` chain 93,
34,718 in all (``scripts/scan_flush``). A load therefore takes 1,757 cycles, 17.6 us at
100 MHz. The order along each chain is set by placement and is read from the final
netlist, which ``scripts/scan_flush`` traces from ``scan_in`` to ``scan_out``.

In ``func`` the block's constraints hold ``scan_en`` low and leave the setup paths from
``scan_in`` out: they end at scan multiplexers that then select the functional input. Hold
from ``scan_in`` stays timed, and ``scan_out`` keeps its 415 ps output budget. The
chip's own constraints should do the same: the east slices' chains start on the west edge,
about 300 um away, and do not meet the functional budget. The ``shift``
constraints time ``scan_en`` switching between shift and capture. The chip must bring it
to the pin within 4 ns of the ``clk`` edge and hold it for 0 ns after, and the block's own
trees take the rest of the 10 ns cycle. In ``shift`` the chip must drive ``clk`` and
``hclk`` from one scan clock, in phase at the pins: the block's ``shift`` constraints
time paths between the two clocks as synchronous, ``scan_en`` to the AHB chain's flops
among them. Scan patterns must mask captures across the two clocks, because hold is not
timed from the crossings' launch registers into the other clock.

MBIST runs at speed in ``func``, started from software.

#. Stop the traffic, because every packet inside the block is dropped.
#. Write 1 to ``CTRL`` (0x000).
#. Poll ``STATUS`` (0x004) until ``MBIST_DONE`` is 1, which takes 2,568 ``clk`` cycles
   from the start.
#. Read ``MBIST_PASS``. If it is 0, ``MBIST_FAIL`` (0x008) names the failing macros.
#. Poll ``STATUS`` until ``READY`` is 1, then load the contexts again, because MBIST and
   the initialization after it leave every table zero.

Views
-----

``make handoff`` writes the views below into ``build/handoff`` from the final databases,
which ``make flow`` builds (``build/fvc_slice/out/final.odb`` by ``make slice-final``,
``build/fvc_top/out/final.odb`` by ``make top-final``). ``make handoff-check`` compares the
top's Liberty with flat timing at SS, or at FF with ``HANDOFF_CHECK_CORNER=fast``, with
no input transition or with the one that ``HANDOFF_CHECK_TRANSITION`` gives in ps.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - GDS
     - ``fvc_top.gds``, ``fvc_slice.gds``
     - The top holds the four slices, each checked shape for shape against the slice's
       own GDS. The SRAM cells are empty, because the PDK has no layout for them.
   * - LEF
     - ``fvc_top.lef``, ``fvc_slice.lef``
     - Abstracts from the routed databases
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - One session a corner, from the extracted layout and the ``func`` constraints
       without driving cells or loads. Each is written at input transitions of 0, 50,
       100 and 200 ps and joined (``flow/common/liberty_slew.py``): every setup and
       hold constraint is a table over the input's transition, and every data input has
       a ``max_transition`` of 200 ps
   * - Netlist
     - ``fvc_top.v``, ``fvc_slice.v``
     - The top instantiates ``fvc_slice`` four times
   * - SPEF
     - ``LEVEL_slow.spef`` and so on
     - The platform has one extraction model, so the three corners hold the same
       parasitics
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Each mode's constraints as written on the routed database, with the reference
       register's clock pin resolved

The top's Liberty gives the inputs' setup and hold as flat timing does. At the outputs
it is optimistic, because the model lumps the wire after the output buffer into the pin
capacitance, and each arc's early figure comes from the late analysis. The chip should
time the block's outputs flat, or keep 25 ps of setup margin on the bus outputs
(``nbr_out_*``), 15 ps on the other outputs, 30 ps of hold margin on every output, and
8 ps of setup and hold on the install inputs (``runs/handoff-liberty-check.rst``). On
release 1.5 (run rel-1.5b) the bus outputs, whose buffers drive about 133 um of M7 to the
pin, read up to 16.0 ps early at SS and 18.5 ps at FF; every other output reads within
3.4 ps on the late side, since its own buffer stands by its pin; the early side reads up
to 24.0 ps late at SS (``insp_signature[53]``). The install inputs agree within 0.05 ps; the 8 ps on
them stay from release 1.1's reading. Neither Liberty carries the SRAMs' 10% derate.

Software start-up
-----------------

#. Release the resets and poll ``STATUS`` until ``READY`` is 1. Table accesses before
   that get ERROR. ``ID`` (0x00C) reads 0x46564301 at any time the core is out of reset.
#. Write each class's context, the low word at 0xC00 + 8c first and then the high word at
   0xC04 + 8c. The high-word write stores all 64 bits at once.
#. Read a counter with the low word first (0x400 + 8c for packets, 0x800 + 8c for bytes)
   and then the high word at the next address. The low-word read samples all 64 bits.

All accesses must be 32-bit words (``hsize`` 2) at word-aligned addresses. The 64-bit
sequences share one holding and one sample register, so only one master may run them at a
time. Each access takes wait states. With no traffic and an idle cycle before it, a
``STATUS`` read takes 5, a counter low-word read 7 to 8 and a counter high-word write 8 to
9, depending on the phase between the clocks, and a read right behind another transfer
takes one more. A counter access can take up to about 90 more behind the forced lookup
bubble under full traffic. It costs the lookup port at most one cycle, and only after it
has waited 256 cycles for a gap in the lookups. ``hrdata`` keeps the last result between
accesses.

Not checked
-----------

* The hand-off Liberty covers ``func`` only. ``scan_en``, ``scan_in``, ``scan_out`` and the
  resets have no arcs in it, and their shift timing rests on the block's own ``shift``
  constraints and the 4 ns outside budget.
* The TT Liberty was written but not compared with flat timing. Inputs were compared at
  0, 100 and 150 ps of input transition at SS only, on release 1.2's layout with the
  joined views (runs/top-18-slice-input-slew.rst), at 0 and 150 ps on release 1.3's, and
  at 0 ps at SS and FF on release 1.4's and release 1.5's (runs/handoff-liberty-check.rst).
  Release 1.4's and 1.5's inputs were not compared at a transition other than 0 ps.
* The SRAMs have typical views only, derated by 10% in the block's timing. The Liberty
  views leave that derate out.
* The SRAM cells in the GDS are empty, because the PDK has no layout for them, so DRC and
  LVS do not see inside them.
* MBIST on the netlists runs at zero delay in a two-state simulator.
* Package and bump drop are outside the IR figures above.
