Runs
====

One row a run that decided something, oldest first. Setup figures are func at SS
with 5% OCV and 25 ps uncertainty, hold is func at FF, on the placed database
with ideal clocks and placement's wire estimate up to slice-06 and top-04, after
the tree with propagated clocks from slice-07 and top-05, and from the sign-off
command's extraction for slice-08 to slice-12, top-07c to top-17, flat-1.1 and the
releases (top-08 from a sign-off run that the machine's stop cut short). Top figures rest
on the slice's views and leave out paths inside the slices. DRC is the router's
marker count and the sign-off deck's verdict; n/a where the stage has none.

========= ================================ =========== ======== ======== ========= ======== === ============
run       what                             stage       WNS (ps) TNS (ps) hold (ps) overflow DRC area
========= ================================ =========== ======== ======== ========= ======== === ============
slice-01  first synthesis, 24 entries      synthesis   n/a      n/a      n/a       n/a      n/a 36,006 cells
slice-02  first outline and placement      placed      -0.7     -0.7     0.0       n/a      n/a 47.9% util
slice-04a derates lost by write_sdc        placed      +91.9    0        -0.5      n/a      n/a 47.7% util
slice-04b derates read again               placed      +92.1    0        -0.3      n/a      n/a 47.8% util
slice-05  trial clock tree                 cts (trial) +6.0     0        +6.7      n/a      n/a 50.7% util
slice-06  16 entries, outline 146 x 132 um placed      +112.3   0        -0.0      n/a      n/a 48.7% util
slice-06  rerun at commit df76799          placed      +76.9    0        -0.2      n/a      n/a 48.7% util
slice-07  tree plan, chains by clock gate  cts         +14.8    0        +4.9      n/a      n/a 50.5% util
slice-08  first route, signoff (partial)   routed      +14.5    0        -4.9      0        0   50.6% util
slice-09  routed with fixes, whole signoff final       +19.0    0        +5.3      0        0   50.6% util
slice-10  scan-enable fix, whole signoff   final       +14.1    0        +1.4      0        0   50.5% util
slice-11  hold margin by Vt swaps, signoff final       +14.1    0        +6.5      0        0   50.5% util
top-01    first synthesis, slices as boxes synthesis   n/a      n/a      n/a       n/a      n/a 24,965 cells
top-03A   stand-in slice view              placed      -504.9   -4,339.7 +0.1      n/a      n/a n/a
top-03B   bus registers placed by script   placed      -504.9   -6,172.7 0.0       n/a      n/a n/a
top-03C   slice abstract of 17:10          placed      -504.9   -5,333.0 0.0       n/a      n/a n/a
top-03D   flow fanout limit 24             placed      -487.8   -4,210.6 +0.2      n/a      n/a n/a
top-03E   abstract of 18:39, limit 24      placed      -489.2   -7,394.2 +0.3      n/a      n/a n/a
top-03F   abstract of 18:39, no limit      placed      -496.2   -4,687.5 +0.1      n/a      n/a 27,174 cells
top-03G   working-tree timing fixes        placed      +88.4    0        +0.2      n/a      n/a 28,044 cells
top-04    committed fixes at 97612f7       placed      +45.4    0        0.0       n/a      n/a 27,441 cells
top-05    tree on a stand-in slice view    cts         -0.2     -0.2     +8.4      167,684  n/a 31,660 cells
top-06    tree and route on routed views   grt         -7.3     -14.8    -0.1      2,835    n/a 32,213 cells
top-07a   tables in the channel, grt       grt         +29.7    0        +8.0      0        n/a 31,489 cells
top-07b   first detailed route             routed      n/a      n/a      n/a       0        35  n/a
top-07c   pins clear straps, signoff       final       +10.2    0        -19.8     0        0   31,558 cells
top-08    views with wires, Vt-swap ECO    routed      -1.2     n/a      -5.4      0        2   n/a
top-09a   clean build, setup at grt        final       +18.5    0        -10.1     0        0   32,519 cells
top-09b   leaf moves, repair at grt        final       +2.8     0        +1.5      0        1   32,695 cells
slice-12  freeze outline, release share    final       +8.4     0        +6.7      0        0   52.7% util
top-10    freeze outline, closure fixes    final (*)   +11.4    0        +6.1      0        1   32,911 cells
top-10s   shift clocks synchronous         final (*)   +11.4    0        +6.1      n/a      n/a 32,911 cells
top-11a   new grid, ECO finished by hand   final (*)   +14.6    0        +1.9      0        1   32,864 cells
top-11    blockages out before the check   final       +14.6    0        +1.9      0        0   32,864 cells
top-12    trial: grt hold margin 10 ps     final       +17.6    0        +2.2      0        0   32,948 cells
top-13    trial: and ECO hold margin 10 ps final       +17.6    0        +3.3      0        0   32,948 cells
top-14    trial: ECO reads SDC after SPEF  final (**)  +17.6    0        +5.7      0        0   32,948 cells
rel-1.0   slice, clean make signoff        final       +8.4     0        +6.7      0        0   52.7% util
rel-1.0   top, clean make signoff          final       +14.6    0        +1.9      0        0   32,864 cells
top-15    trial: bus hold margin 46 ps     final       +12.5    0        +7.6      0        0   33,287 cells
top-16    trial: repair keeps slew buffers final (+)   +8.7     0        +7.7      0        0   33,292 cells
rel-1.1   slice, clean make signoff        final       +8.4     0        +6.7      0        0   52.7% util
rel-1.1   top, clean make signoff          final       +8.7     0        +7.7      0        0   33,292 cells
flat-1.1  flat timing, joined SPEF         final (++)  +6.8     0        +4.1      n/a      n/a 33,292 cells
top-17    trial: leaf beside slice clk pin final (+)   +13.8    0        +8.6      0        0   33,211 cells
rel-1.2   slice, clean make signoff        final       +8.4     0        +6.7      0        0   52.7% util
rel-1.2   top, clean make signoff          final       +13.8    0        +8.6      0        0   33,211 cells
flat-1.2  flat electrical on rel-1.2       final (++)  +10.6    0        +6.7      n/a      n/a 154 pins > 320 ps
top-18    trial: slice input slew budget   final (+)   +17.9    0        +7.0      0        0   34,090 cells
rel-1.3   slice, clean make signoff        final       +8.4     0        +6.7      0        0   52.7% util
rel-1.3   top, clean make signoff          final       +17.9    0        +7.0      0        0   34,090 cells
top-19    trial: output transition limit   final (+)   +11.8    0        -0.3      0        0   33,887 cells
top-20    bus hold 58 ps; 2 pins > 320 ps  final (+)   +13.7    0        +10.0     0        0   34,470 cells
top-21    trial: output pin buffers        final (+)   +13.2    0        +8.5      0        0   34,513 cells
rel-1.4   slice, clean make signoff        final       +8.4     0        +6.7      0        0   52.7% util
rel-1.4   top, clean make signoff          final       +13.2    0        +8.5      0        0   34,513 cells
rel-1.5   slice, make signoff (unfinished) global rt.  +15.0    0        +10.0     0        n/a 33,790 insts
rel-1.5   slice, sign-off (record failed)  final       +36.9    0        +6.6      0        0   29,629 cells
rel-1.5   slice, sign-off at 95b560e       final       +36.9    0        +6.6      0        0   SIGNOFF PASS
rel-1.5b  slice, make signoff at 145628a   final       +36.9    0        +6.6      0        0   SIGNOFF PASS
rel-1.5b  top, make signoff at 145628a     global rt.  +12.7    0        -24.3 (#) 0        n/a 34,810 insts
rel-1.5b  top, detailed route              routed      n/a      n/a      n/a       0        1   511,688 um
rel-1.5b  top, make signoff at 4ca0ffc     final       +8.0     0        +9.7      0        0   SIGNOFF PASS
rel-1.5b  flat timing, make checks         final (++)  +8.6     0        +6.6      n/a      n/a 34,810 cells
========= ================================ =========== ======== ======== ========= ======== === ============

(*) top-10's and top-11a's figures are from ECO databases finished by hand, because the
flow's router check stopped at one marker; see their records.
(**) top-14 starts from top-13's routed database; its route counts are top-13's.
(+) top-16 to top-21 ran only the sign-off's timing, electrical and clock groups; their
DRC column is the router's check.
(#) rel-1.5b's top at global route: hold at FF, worst at the bus input registers
(``u_nbr_bus.first_data_q``), whose input wires this route holds back and reads as no
length; hold at SS +4.1 ps.
(++) flat-1.1, flat-1.2 and rel-1.5b's flat row are ``scripts/flat_timing final`` on
rel-1.1's, rel-1.2's and rel-1.5b's layouts, both levels flat, with the paths inside
the slices; they made no layout. flat-1.2 adds the check of every pin against its
library's slew and capacitance limits (commit c39c115) and fails it: its area column
gives the pins over the slew limit at SS.

The records: slice-01 to slice-12, top-01 to top-10, top-10-shift (run top-10s),
top-11 (runs top-11a and top-11), top-12-hold-margin, top-13-eco-hold-margin,
top-14-eco-reference, top-15-bus-hold-margin, top-16-slew-buffers, flat-join
(run flat-1.1), top-17-slice-clock-leaves, top-18-slice-input-slew (runs flat-1.2 and top-18), top-19-output-edges, top-20-bus-hold-margin-58, top-21-output-pin-buffers,
release-1.0 (run rel-1.0), release-1.1 (run rel-1.1), release-1.2 (run rel-1.2),
release-1.3 (run rel-1.3), release-1.4 (run rel-1.4) and release-1.5 (runs rel-1.5 and rel-1.5b)
beside this file, with handoff-liberty-check, mbist-netlist and formal-clear-q (the proof of
the slice's ``clear_q`` mutant, which made no layout). The sign-off
command's recorded figures are in ``signoff.csv``.
