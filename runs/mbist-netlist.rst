MBIST on the final netlists
===========================

``make mbist-netlist`` runs the bench's ``mbist`` test on the routed netlists
with faults planted in the SRAM models and without. The bench is built from the
top's final netlist (32,911 cells and the two counter tables and the context
table), the slice's final netlist (31,414 cells and six macros), which defines
the ``fvc_slice`` module that the top instantiates four times, the platform's
cell models and the SRAM models in ``macros/``. The RTL is not compiled in.
Verilator 5.046 builds it with 4 jobs and runs it on one thread, with zero delay
and flop values randomized at time zero (seed 1).

We ran it on copies of ``build/fvc_top/out/final.v`` (top-10, written at
22:29) and ``build/fvc_slice/out/final.v`` (slice-12, written at 20:27), taken
before the top's next layout run, with ``MBIST_TOP_NETLIST`` and
``MBIST_SLICE_NETLIST`` pointing at them. The make variables default to the
``build/fvc_*/out`` netlists.

Cell models
-----------

The platform has Verilog models of the RVT cells only, while the netlists use
RVT, LVT and SLVT cells (19,868, 11,198 and 1,845 in the top). The make file
derives the LVT and SLVT models from the RVT files by renaming the cells.

The first build used the sequential models as shipped. Verilator took 1,199 s
to build the bench, and the clean run had not finished when we stopped it
after 31 minutes. A profile put nearly all of its time in the scheduler's
active region, where the flip-flop and latch UDP tables are evaluated. The make
file now replaces each ``altos_dff`` instance by an edge-triggered register and
each ``altos_latch`` by a level-sensitive latch, and drops ``altos_dff_err``.
This loses only their X and notifier handling, which a two-state simulator
cannot use anyway. The gates around them are kept.

.. list-table::
   :header-rows: 1

   * - sequential models
     - build
     - clean run
     - fault run
   * - UDP tables as shipped
     - 1,199 s
     - stopped after 31 min
     - not run
   * - UDPs replaced
     - 922 s
     - 81 s
     - 115 s
   * - UDPs replaced, from an empty build folder
     - 1,058 s
     - 83 s
     - 119 s

Run on top-11
-------------

``make mbist-netlist`` then ran on the default paths, the final netlists of
top-11 (flow at commit d0d5c96) and slice-12. The bench built in 1,001 s, the
clean run took 83 s and the fault run 116 s, and both passed with the same
lines as below::

   clean run, every macro clean:
       MBIST finished in about 2608 cycles, STATUS 0000000c, fail map 00000000
       ...
   MBIST NETLIST CLEAN PASS
   fault run, stuck-at 05000031 then coupling 06120400:
       planted faults: stuck-at bits in fail map 05000031, coupling faults in 06120400
       MBIST finished in about 2605 cycles, STATUS 00000004, fail map 05000031
       MBIST finished in about 2605 cycles, STATUS 00000004, fail map 06120400
       ...
   MBIST NETLIST FAULTS PASS

Run on release 1.4
------------------

In the release 1.4 build (run rel-1.4, a clean clone of commit 66de3a2; its
slice netlist is release 1.3's, and its top netlist has release 1.4's output
buffers), the bench built in 743 s, the clean run took 74 s and the fault run
106 s, beside the top's ``--release`` run and ``make checks``, with the same fail maps as in the
earlier releases (release 1.3's run is in runs/release-1.3.rst)::

   MBIST NETLIST CLEAN PASS
   fault run, stuck-at 05000031 then coupling 06120400:
       planted faults: stuck-at bits in fail map 05000031, coupling faults in 06120400
       MBIST finished in about 2605 cycles, STATUS 00000004, fail map 05000031
       MBIST finished in about 2605 cycles, STATUS 00000004, fail map 06120400
       BENCH PASS
   MBIST NETLIST FAULTS PASS

Run on release 1.2
------------------

In the release 1.2 build (run rel-1.2, a clean clone of commit 6ae028a; its
slice netlist is release 1.1's, and its top netlist has release 1.2's tree and
hold buffers), the bench built in 1,428 s, the clean run took 87 s and the
fault run 124 s, beside the top's sign-off and ``--release`` runs, with the
same fail maps as in releases 1.0 and 1.1::

   MBIST NETLIST CLEAN PASS
   fault run, stuck-at 05000031 then coupling 06120400:
       planted faults: stuck-at bits in fail map 05000031, coupling faults in 06120400
       MBIST finished in about 2605 cycles, STATUS 00000004, fail map 05000031
       MBIST finished in about 2605 cycles, STATUS 00000004, fail map 06120400
       BENCH PASS
   MBIST NETLIST FAULTS PASS

Run on release 1.1
------------------

In the release 1.1 build (run rel-1.1, a clean clone of commit 5c1d47f; its
top netlist has release 1.1's hold buffers and its slice netlist one flop on
another threshold voltage), the bench built in 996 s, the clean run took 86 s
and the fault run 116 s, beside the top's ``--release`` run, with the same
fail maps as in release 1.0::

   MBIST NETLIST CLEAN PASS
   fault run, stuck-at 05000031 then coupling 06120400:
       planted faults: stuck-at bits in fail map 05000031, coupling faults in 06120400
       MBIST finished in about 2605 cycles, STATUS 00000004, fail map 05000031
       MBIST finished in about 2605 cycles, STATUS 00000004, fail map 06120400
       ...
       BENCH PASS
   MBIST NETLIST FAULTS PASS

Run on release 1.0
------------------

In the release build (run rel-1.0, a clean clone of commit c4b30a2, whose
final netlists are the same files as top-11's and slice-12's), the bench built
in 800 s, the clean run took 75 s and the fault run 112 s, with the same
lines::

   MBIST NETLIST CLEAN PASS
   fault run, stuck-at 05000031 then coupling 06120400:
       planted faults: stuck-at bits in fail map 05000031, coupling faults in 06120400
       MBIST finished in about 2605 cycles, STATUS 00000004, fail map 05000031
       MBIST finished in about 2605 cycles, STATUS 00000004, fail map 06120400
       ...
       BENCH PASS
   MBIST NETLIST FAULTS PASS

The figures below are from the first runs, on top-10's netlist.

Fault names
-----------

The models compare the fault names with their own ``%m`` path after dropping
escapes and spaces. In the netlist build Verilator gives the escaped macro names
as plain paths (``fvc_tb.dut.u_counters.gen_table[0].u_store.u_macro``,
``fvc_tb.dut.u_slice0.u_tag0.u_macro``), so the names of the ``mbist`` line in
the bench list in ``design.json`` select the same macros as in the RTL, and the netlist run
uses them unchanged.

Results
-------

The clean run, with no fault planted, reports every macro clean in each of its
four MBIST passes::

   MBIST finished in about 2608 cycles, STATUS 0000000c, fail map 00000000
   MBIST finished in about 2607 cycles, STATUS 0000000c, fail map 00000000
   MBIST finished in about 2608 cycles, STATUS 0000000c, fail map 00000000
   MBIST finished in about 2608 cycles, STATUS 0000000c, fail map 00000000
   BENCH PASS

The fault run plants a stuck-at bit in a tag, verdict and descriptor macro of
slice 0, counter table 0 and the context table, and a coupling fault in tag 2 of
slice 3, the verdict macro of slice 1, the descriptor macro of slice 2, counter
table 1 and the context table. The first pass falls in the stuck-at window and
the second in the coupling window, and each reports exactly the five planted
macros. The later passes come after both windows and pass::

   planted faults: stuck-at bits in fail map 05000031, coupling faults in 06120400
   MBIST finished in about 2605 cycles, STATUS 00000004, fail map 05000031
   MBIST finished in about 2605 cycles, STATUS 00000004, fail map 06120400
   MBIST finished in about 2601 cycles, STATUS 0000000c, fail map 00000000
   MBIST finished in about 2602 cycles, STATUS 0000000c, fail map 00000000
   MBIST finished in about 2605 cycles, STATUS 0000000c, fail map 00000000
   MBIST finished in about 2602 cycles, STATUS 0000000c, fail map 00000000
   BENCH PASS

The target judges each log on its own as well as through the bench. It needs
``BENCH PASS`` as the last line, at least three MBIST passes, the planted maps
05000031 and 06120400 (none in the clean run), those maps in the first two
passes and 00000000 in every other pass, with ``MBIST_PASS`` (STATUS bit 3)
set exactly when the map is clear.

Bad inputs
----------

``make mbist-netlist-bad`` must see the verdict refuse three inputs, and
passed::

   PASS clean_log_as_faults refused: planted '', expected fail maps 05000031 and 06120400
   PASS fault_log_as_clean refused: faults were planted in the clean run: ...
   PASS extra_macro refused: planted 'planted faults: stuck-at bits in fail map 05000231, ...', expected fail maps 05000031 and 06120400

The third is a fault run with a stuck-at bit planted in one more macro
(``u_slice1.u_tag3``, bit 9). The bench passes it, because it derives its
expected map from the names it is given, and MBIST reports 05000231 in the
first pass. It takes about 2 minutes.

The same run through ``make mbist-netlist`` with that name added to
``MBIST_STUCK`` fails the target::

   planted 'planted faults: stuck-at bits in fail map 05000231, coupling faults in 06120400', expected fail maps 05000031 and 06120400
   MBIST NETLIST FAULTS FAIL
   make: *** [mk/mbist.mk:121: mbist-netlist] Error 1

Not checked
-----------

* Timing. The run has zero delay and no SDF, and the cells' specify blocks are
  ignored.
* Unknowns. Verilator has two states, so the bench's checks for unknown outputs
  cannot fire, and one seed of random start values was run.
* The LVT and SLVT models are renamed RVT models. We did not compare them with
  the Liberty functions.
* Only the ``mbist`` test was run on the netlists, and each model plants its
  fault at one fixed address and bit.
* The whole target takes about 20 minutes from an empty build folder, most of
  it the C++ compile of the netlists (1,058 s with 4 jobs).
