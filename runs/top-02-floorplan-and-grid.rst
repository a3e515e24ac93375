Top 02: floorplan, supply grid and the first drop run
=====================================================

The floorplan and grid come from ``make top-floorplan`` (``die.tcl``,
``floorplan.tcl``, ``pdn.tcl``, ``bumps.tcl`` under ``flow/fvc_top``). The first
runs used a stand-in slice outline of 129.06 x 115.02 um. The runs recorded
here use the slice abstract written by ``make top-abstract`` from the slice's
placed database of 17:10, whose outline is 152.01 x 137.97 um, and the last one
the abstract of 19:59 (146.34 x 132.30 um). All figures that rest on an abstract
are estimates.

Die and arm
-----------

The die is square. Its side is two slice widths, the 12 um channel and two
core margins of 2.16 um, rounded down to whole sites. The arm takes the rest
of the height, so it is 40 um exactly when a slice is 14 um wider than tall.

======================= ================ ================ ================
figure                  stand-in slice   abstract, 17:10  abstract, 19:59
======================= ================ ================ ================
slice outline (um)      129.06 x 115.02  152.01 x 137.97  146.34 x 132.30
die side (um)           274.428          320.328          308.988
arm height (um)         40.068           40.068           40.068
channel (um)            11.988           11.988           11.988
bump array              6 x 6            7 x 7            6 x 6
======================= ================ ================ ================

``place_macro`` moves each slice by up to 12 nm so that its pins land on
tracks, so the measured channel between placed slices is 11.976 um.

M7 tracks over a slice
----------------------

M7 runs upright at a 64 nm pitch. Its supply straps are 0.544 um wide, one
every 5.12 um with VSS and VDD in turn. A strap blocks every track whose wire
would come within the layer's spacing, which on the placed database is 10
tracks a strap. Over ``u_slice0`` (152.01 um)::

    M7 tracks over slice0: 2375, free 2075, blocked 300
    M7 straps over slice0: 30
    bus bits over slice0: 277
    M6-M7 via arrays over slice0: 780

With the abstract of 19:59 the same count over the 146.34 um slice gives
2,287 tracks, 29 straps, 1,997 free tracks, 277 bus bits and 725 via arrays.

The 576 bus bits are spread evenly over the 4,318 free tracks of the core
(``Neighbour bus: 4318 free M7 tracks in the core for 576 bits, one bit every
7.50 tracks``), so a slice carries 277 of them on 13% of its free tracks. Every
M7 strap drops a via stack onto each slice M6 strap of its net (26 a net), which
gives the 780 via arrays. They stand only under the straps, so no bus track
loses room to them.

Bumps and the grid above M6
---------------------------

Bumps sit on a 50 um grid centred on the die, VDD and VSS in a checkerboard
(25 VDD and 24 VSS). M9 straps of 1.6 um come in VSS and VDD pairs every
10 um with a pair centred under every column, so each 20 um opening covers two
straps of each net. Each bump feeds its own net's straps there, and those
pieces are the nets' pins and signoff's feed points (``Bumps: 7 x 7 at 50 um,
494 VDD and 498 VSS feed points``). M8 carries 1.6 um straps every 3 um.
Vias from M6 to M8 use a cut pitch of 80 nm and V8 one of 114 nm.

First drop run
--------------

``make top-ir`` runs OpenROAD's own analysis on the floorplan at 0.70 V, fed
only at the bump pins, with M8 and M9 given the extraction rules' resistance.
Each slice draws an estimate of 17.8 mW (1.2 W/mm2 over the planned outline).
The top's standard cells are not placed yet and draw nothing.

The first run also had the three top SRAMs at 1.5 mW each::

    Worstcase IR drop: 4.53e-01 V
    Percentage drop  : 64.67 %

The same run with every instance at 1e-9 mW still gave 449 mV, and without the
SRAMs it gave 3.5e-10 V. The drop therefore came from the way the analysis
joins a fakeram's pins, not from current. The SRAMs are left out of this
analysis, and their 4.5 mW is left to signoff's drop check.

============================== ============ ============ ===============
run                            VDD drop     VSS drop     share of 2.0%
============================== ============ ============ ===============
with the three SRAMs           453 mV       510 mV       not meaningful
slices only, 4 x 17.8 mW       5.64 mV      5.22 mV      0.81%, 0.75%
============================== ============ ============ ===============

The drop scales with the load. At 25.2 mW a slice (1.2 W/mm2 over the larger
outline) it would be about 8.0 mV, 1.14%, still within the top's 2.0% share.

On the placed top (``make top-ir TOP_IR_STAGE=placed``, run F of top 03) the
top's own cells add 18.7 mW at OpenSTA's default activity with the ideal
clock, so the run counts 89.9 mW::

    Net VDD  Worstcase IR drop: 6.99e-03 V  Percentage drop  : 1.00 %
    Net VSS  Worstcase IR drop: 7.58e-03 V  Percentage drop  : 1.08 %

On run G (smaller die, 6 x 6 bumps, 91.2 mW) it was 8.91 mV on VDD (1.27%) and
8.07 mV on VSS (1.15%).

============================== ============ ============ ===============
run                            VDD drop     VSS drop     share of 2.0%
============================== ============ ============ ===============
floorplan, slices only         5.64 mV      5.22 mV      0.81%, 0.75%
placed run F, 89.9 mW          6.99 mV      7.58 mV      1.00%, 1.08%
placed run G, 91.2 mW          8.91 mV      8.07 mV      1.27%, 1.15%
============================== ============ ============ ===============

What failed or was not checked
------------------------------

- ``signoff run signoff/fvc_top.toml --only grid,ir`` on the floorplan (through
  a copy of the configuration under ``build/`` naming ``floorplan.odb``) did not
  give a figure. ``grid`` failed because the floorplan's tie cells still sit at
  the core corner (``198 pins and shapes are cut off: _40380__1/VDD ...``), and
  ``ir`` could not run because the workload did not compile
  (``Vbench___024root__0.cpp:2937:79: error: '__Vfork_1__sync' was not
  declared``).
- On the placed top, signoff's ``grid`` first failed on 8,734 supply pins of
  cells added by repair (``global_connect ties cells that were added late``).
  The placement hooks now run the shared ``supplies.tcl`` after resizing,
  detailed placement and timing repair, and ``grid`` passes (7 of 7 items).
  signoff's ``ir`` can't run before routing (``extraction found no routed
  net``), so the top has no signoff drop figure yet.
- The slices' power is an estimate until their own runs give it.
- Current density and the M7 strap pitch against the slices' own 0.4% were not
  examined.
