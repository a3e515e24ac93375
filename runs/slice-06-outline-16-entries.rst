Slice 06: outline at 16 pending entries
=======================================

``PENDING_ENTRIES`` now defaults to 16 in the RTL (commit ad712d6, which
also carries the install fix of commit 560b32d). This run synthesized it with
no parameter override and sized the outline again from the result.

Synthesis
---------

29,756 cells (without the six SRAMs), 7,025 flops, 86 clock gates and
4,161 um2 of standard cells, in 74 s. The planned 23,000 cells are still
29% away (run 01).

Outline
-------

* Scan netlist: 4,161 + 7,025 x (0.3645 - 0.2916) = 4,673 um2.
* Growth to routing: the trial tree of run 05 measured 12.6%. We allow 18%,
  which leaves about 5 points for repair during routing, so 5,514 um2.
* SRAMs: 4,565 um2.
* Core: (5,514 + 4,565) / 0.53 = 19,017 um2. With W = H + 14,
  H = -7 + sqrt(49 + 19,017) = 131.1 um.
* Rounded up to 486 rows (131.22 um) and 2,690 sites (145.26 um), the core
  is 19,061 um2 and 14.04 um wider than tall. The die adds 0.54 um on each
  side: 146.34 x 132.30 um.

At this size 53% allows 5,538 um2 of cells, 18.5% above the scan netlist.
The square top die becomes 2 x 146.34 + 12 + 2 x 2.16 = 309.0 um, with an
arm of 12 + 2 x 14.04 = 40.1 um.

Placement
---------

::

   [INFO FLW-0905] scan_swap: 4 chains of at most 1757 flops
   [INFO RSZ-0094] Found 18 endpoints with setup violations.
         0* | ... |  -10.077 | ... |     18 | u_request_queue.head_data\[32\]$_DFF_P_/SE
      final | ... |    0.747 | ... |      0 | u_request_queue.g_place\[10\].data\[24\]$_DFF_P_/SE
   [INFO RSZ-0032] Inserted 6 hold buffers.

The violations that repair met were again on the ``scan_en`` tree, which only
the flow times.

================== =========== =========== ======= ========= ====== =====
constraints        WNS SS      TNS SS      hold FF hold SS   SLVT   util
================== =========== =========== ======= ========= ====== =====
func               +112.3 ps   0           -0.0 ps +11.2 ps  13.8%  48.7%
shift              +5,755.7 ps 0           -0.0 ps +11.2 ps  13.8%  48.7%
flow, scan_en free +0.2 ps     0           -0.0 ps +11.2 ps  13.8%  48.7%
================== =========== =========== ======= ========= ====== =====

The worst functional path runs from the descriptor SRAM's read (239.8 ps with
its derate) through the release engine's next-read decision back to the
SRAM's ``ce_in`` (50 ps setup), with 112 ps to spare.

================== =================== ===================
figure             run 04b (24, wide)  run 06 (16)
================== =================== ===================
outline            152.01 x 137.97 um  146.34 x 132.30 um
cells placed       31,702              28,809
scan flops         7,960               7,025
chains             4 of up to 1,990    4 of up to 1,757
WNS func SS        +92.1 ps            +112.3 ps
utilization        47.8%               48.7%
SLVT               9.7%                13.8%
================== =================== ===================

Times on 6 threads: synthesis 74 s, floorplan 64 s, placement with repair
215 s. ``make slice-check`` passed both modes and the floorplan targets of
the slice and of the top's placed database (which was still built around an
older slice outline) in 113 s. ``runs/fvc_slice_placed.png`` shows this
run. Not run: the clock tree at this outline, routing, IR drop.

Rerun at commit df76799
-----------------------

The SRAM wrappers then cleared their BIST fail flags in reset as well. The
same outline was placed again (synthesis 78 s, floorplan 71 s, placement
274 s):

================== ===========
figure             df76799
================== ===========
synthesized cells  29,591
cells placed       28,717
WNS func SS        +76.9 ps
TNS func SS        0
hold FF (no tree)  -0.2 ps
WNS shift SS       +5,757.4 ps
WNS flow SDC SS    +2.5 ps
SLVT               7.7%
utilization        48.7%
================== ===========

The worst functional path now starts at ``bist_mode_q``, which selects the
BIST data for every SRAM input: a chain of buffers with fanouts of 15, 21, 12
and 46 reaches ``u_tag3.u_macro/wd_in[16]`` at 681.4 ps, 76.9 ps before the
SRAM's 50 ps setup. ``make slice-check`` passed again (124 s), and
``runs/fvc_slice_placed.png`` shows this rerun.
