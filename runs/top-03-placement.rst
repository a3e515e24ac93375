Top 03: placement, the neighbour bus and the two paths left for the RTL
=======================================================================

``make top-place`` runs the floorplan's database through ORFS placement and
the optional post-placement repair (``3_6_place_repair_timing``), with the
scan flops swapped in at the floorplan. ``make top-timing`` then reads the
placed database in one session a mode, setup at the slow corner and hold at
the fast one, on placement's wire estimate with ideal clocks. The slices are
timed by the abstract from their placed database, so every figure here is an
estimate. The chains are not stitched yet, and the scan inputs are open.

Bus registers
-------------

On the first placement (stand-in slice outline) the bus outputs failed::

    nbr_out_side[31] (output)             393.30  658.54 -265.24 (VIOLATED)
    u_nbr_bus.first_side_q[25]$_DFF_P_/D   774.54  831.54  -56.99 (VIOLATED)

Global placement had put many bus registers in the vertical channel, far from
their bit's pins, and a weak inverter drove 40 fF across the die. Each bit's
pins share one x on the south and north edges, so ``bus_flops.tcl`` now puts
the first register at that x by the arm's south side and the second by its
north side, with the cells between them, after global placement. Detailed
placement legalizes them. From then on no bus path failed.

Runs
----

=== ================================== ======== ========= ============ ========= ===========
run slice view, change                 WNS (ps) TNS (ps)  worst in clk hold (ps) shift WNS
=== ================================== ======== ========= ============ ========= ===========
A   stand-in, ORFS placement only      -504.9   -4,339.7  -265.2 (bus) +0.1      -3,254.9
B   stand-in, bus registers, repair    -504.9   -6,172.7  -74.1        0.0       -3,254.9
C   abstract of 17:10                  -504.9   -5,333.0  -47.6        0.0       -3,254.9
D   as C, flow fanout limit 24         -487.8   -4,210.6  -48.6        +0.2      -3,235.3
E   abstract of 18:39, limit 24        -489.2   -7,394.2  -64.5        +0.3      -3,236.7
F   abstract of 18:39, no limit        -496.2   -4,687.5  -47.0        +0.1      -3,246.2
G   abstract of 19:59, RTL with fixes  +88.4    0         +88.4        +0.2      +615.7
=== ================================== ======== ========= ============ ========= ===========

WNS and TNS are func setup at the slow corner, hold is func at the fast corner
(shift hold was +7.2 ps in run F). The fanout limit was meant to turn the
inspection port's register enable, a chain of three BUFx5, into a tree.
Repair built a chain of four BUFx2 instead (run E), so the limit was taken out
again. Run F had 27,174 cells and 4,510 um2 of cells, SLVT 6.5% of the cells.

What fails
----------

Every failing endpoint in both modes is on one of two paths, and neither can
be closed by layout:

- ``hresetn`` feeds the core-side synchronizer ``u_ahb_slave.u_hreset_sync``
  straight from the pin. The crossing's bound of 833.3 ps counts from the hclk
  edge and includes the port's 1,250 ps outside share (4 ns in shift)::

      1250.0 input external delay
        ...  u_ahb_slave.u_hreset_sync.stage_q[0]$_DFF_P_/D
      -496.2 slack (VIOLATED)

- ``insp_ready`` reaches the inspection arbiter's issue logic, the FIFO pops
  and about 200 register enables in the same cycle. After its 415 ps outside
  share about 410 ps of logic and buffering remain for 365 ps::

      415.0 input external delay
      ...   u_insp_arbiter.insp_handle[6]$_DFFE_PP_/D
      -47.0 slack (VIOLATED)

Both need an RTL change (a register on hresetn in the hclk domain ahead of the
synchronizer, and a two-entry skid buffer at the inspection port that
insp_ready alone pops). Without these two, the worst path of the top is
``u_fwd_arbiter.slice_credit[0]`` at +62.8 ps.

Run G took the working tree's RTL at 20:14, in which ``fvc_ahb_slave`` launches
the crossing from ``hresetn_launch_q`` on hclk and ``fvc_insp_arbiter`` was
reworked along those lines (not yet committed then, so the run names no
commit), and the slice abstract of 19:59 (146.34 x 132.30 um, die 308.988 um).
Both modes then meet at placement::

    u_fwd_arbiter.fwd_verdict[19]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  780.36  691.97   88.39 (MET)
    u_dispatch.ins_valid[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  763.92  673.48   90.44 (MET)

Run G is the current ``build/fvc_top/out/placed.odb``: 28,044 cells and
4,602 um2 of cells (taps and macros excluded), 6,606 scan flops, SLVT 18.7% of
the cells after repair's swaps. Synthesis gave 25,385 standard cells.

R8
--

``report_checks -from [get_ports lkp_key*] -to [get_ports lkp_ready]
-unconstrained`` finds no path (``No paths found.``) in every run, so
``lkp_ready`` does not depend on the key.

Supplies
--------

signoff's ``grid`` check on run F found 8,734 supply pins of cells added by
buffering and repair on no net. After the placement hooks ran the shared
``supplies.tcl``, the same placement (identical timing) passed ``grid`` with
7 of 7 items, and so did run G.

Not checked
-----------

Global routing and overflow, clock tree, stitched chains, the SRAM clock pins'
hold and the slices' clock latency (the abstract is taken at placement, with an
ideal clock) were not part of these runs.
