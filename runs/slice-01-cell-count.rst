Slice 01: first synthesis and the pending-table size
====================================================

The first synthesis of ``fvc_slice`` ran with the real clock (833 ps, ABC
delay target 833), at the slow corner, with ``DFFHQx4`` barred so that every
flop maps to ``DFFHQNx1``. The settings are those of ``flow/fvc_slice/config.mk``
(LVT, RVT and SLVT, an empty adder map, ``SYNTH_ARGS = -noabc``, flat
synthesis). It took 76 s.

First count
-----------

At the RTL of the first synthesizable version (commit 818643e with the slice
author's edits of the time), Yosys reported::

   36006  9.5E+03 cells
    7921 2.31E+03   DFFHQNx1_ASAP7_75t_L
     110   28.868   ICGx1_ASAP7_75t_R

That is 36,000 cells against the planned 23,000, with 4,932 um2 of standard
cells against the planned 3,300. Flops alone are a quarter of the cells, and
each brings its enable mux, so the size follows the register count. The
largest register groups were:

================================== =====
register group                     flops
================================== =====
request queue (16 places)          1,488
pending signatures (24 entries)    1,488
pending verdicts                     768
replacement bits (256 sets)          768
miss queue                           744
forward queue                        448
install queue                        376
pending head and tail pointers       384
free map                             256
================================== =====

Pending entries
---------------

``PENDING_ENTRIES`` was then set by a parameter override of this build only
(``VERILOG_TOP_PARAMS``, which the slang front end applies as ``-G``), on one
snapshot of the slice RTL (commit b376d69), each in its own build folder.

=============== ====== ======= =========== =====================
entries         cells  flops   clock gates cell area (um2)
=============== ====== ======= =========== =====================
16              29,714   6,993          86 4,169
24 (default)    32,537   7,921         110 4,675
30              35,840   8,617         128 5,173
=============== ====== ======= =========== =====================

Cells exclude the six SRAMs and include the 5,700 to 6,400 buffers and
inverters that ABC leaves. Between the first count and this snapshot the
replacement state lost its reset, which saved 3,500 cells.

Result
------

16 entries come nearest to 23,000 cells, and are still 29% above it. No value
in the allowed range reaches the estimate. The queue and table sizes are set
by the specification's rules, so the estimate was low, and we neither pad nor
cut function to meet it. The outline is derived from the measured area
instead (run 02).
