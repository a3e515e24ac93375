Betanzos-FVC design review
==========================

The plan was reviewed before any design work, by reading the requirements and the plan
only. Each case was worked step by step through the plan, and the budgets were computed
again. Only faults that could be shown with a failing case were kept. The plan was then
fixed, and the specification contains every fix below.

The last column names the bench run (an entry of the bench's plusargs in ``design.json``)
and the directed case in ``tb/fvc_tb.sv`` that covers each finding, or the check or run
record. Where a finding is covered only in part, or not yet, the row says so.

``make bench`` ran all ten runs on the RTL and testbench of commit 3b1df12 (two Verilator
threads), and every run ended in BENCH PASS:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Figures and lines from its log
   * - ``workload``
     - ``lookups_per_cycle`` 0.9921 and ``results_per_cycle`` 0.9921 against one idle
       cycle in 126 offered, ``bus_latency_cycles`` 2, 548 counter words read while it ran
   * - ``latency``
     - ``hit_latency_cycles`` 11 in all four slices, three rounds
   * - ``install_race``
     - 4,771 lookups, 641 installs
   * - ``single_flow``
     - 1.0000 lookups per cycle in every slice from 900 cycles after the install
   * - ``overflow``
     - 272 packets of one held flow taken before the stall, the same before and after a
       drain, in every slice
   * - ``backpressure``
     - longest lookup stall 0 while a queue drains at a quarter of line rate
   * - ``resets``
     - 7,399 lookups over the reset cases
   * - ``ahb``
     - 18 lookup stall cycles for 24 counter reads under hits at full rate, longest 1
   * - ``mbist``
     - MBIST passed twice, fail map 0
   * - ``cache``
     - every lookup hit or missed as the replacement order predicts

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - One flow at line rate into one slice. After the install each new packet still
       matches the draining entry and is appended, so the one-port descriptor SRAM never
       has a cycle for a release read. The entry is never freed and the block falls to
       half rate.
     - The release engine gets the descriptor port whenever it is not written, and S1
       holds lookups back when a drain needs it (refined in S3 below). A two-port
       descriptor store is not possible, because the 256x32 is fixed and the platform has
       no two-port 256x32.
     - ``single_flow``: one flow at line rate into each slice, install 200 cycles after
       its inspection request. ``lookups_per_cycle`` from 900 cycles after the install must be at
       least 0.99 and measured 1.0000 in every slice. Covered.
   * - R2
     - serious
     - The engine reads the last queued descriptor in the cycle in which S4 appends
       another packet of the flow. The entry looks empty and is freed, the new packet is
       lost and the next one passes it. A match in S3 in that cycle appends to a free
       entry and leaks a descriptor, until the slice deadlocks.
     - An entry frees only with its queue empty counting a same-cycle append, no match
       held in S3 or S4, and every lookup that read the set before the cache write past
       S4 (rule 3). As built, the last clause is replaced by the install window, and an
       install write in S3 also holds off the free (M2).
     - ``install_race``, ``race_last_release``: two more packets of a draining flow at
       every offset from -8 to +40 cycles around the install that releases its last held
       packet, and the Murphi cases "append in the freeing cycle" and "match in the
       freeing cycle". ``fill_descriptors`` before and after the races must take the same
       number of packets, so a leaked descriptor fails. Covered.
   * - R3
     - serious
     - A lookup of flow X reads its set just before X's install writes the tag, misses,
       and allocates an entry. It misses the verdict, and X's later packets wait for an
       install that may never come. The same happens after a core reset.
     - S3 keeps each install whose tag write is still ahead of a lookup in flight and
       compares it like an allocation. An install that matches a new entry drains it
       (rule 7).
     - ``install_race``, ``race_install_first_lookup``: an install with no request behind
       it slid from -6 to +6 cycles around the flow's first lookup and four more, with the
       table empty, with the table full, and again after a core reset, plus the Murphi
       case "install window". The model fails a second inspection request or a flow left
       waiting. Covered.
   * - R4
     - serious
     - Flow X has 23 packets held when MBIST starts. March C- leaves every descriptor
       zero and initialization does not repair the queues, so after the install the walk
       releases other packets under X's verdict and loops.
     - Starting MBIST clears the slices' pending tables, free maps, queues and pipelines
       as a core reset does. Held packets are dropped.
     - ``mbist``, ``test_mbist``: flows held with 21 and 6 packets, MBIST, both
       installs, packets of both flows and a new held flow. Then MBIST started during
       initialization. Covered.
   * - R5
     - serious
     - Three slices release long queues while a 32-packet burst of a cached flow hits the
       fourth. Its forward queue overflows, because only descriptors were reserved at
       issue. The miss side fails the same way while ``insp_ready`` is low.
     - S1 starts a lookup only with a descriptor, a forward place and a miss place
       reserved for it and every lookup in S1 to S4. Releases use the forward places left
       over (rule 5).
     - ``backpressure``, ``test_backpressure``: three slices release 41-packet queues
       with ``fwd_ready`` at 50% while 32 hits of a cached flow go to the fourth, and
       ``insp_ready`` held low for 64 cycles six times in 3,000 lookups at one new flow in
       eight. Covered. The run also shows that held packets wait for the whole stream
       when hits at line rate go to their own slice. Releases only get forward places
       that lookups have not reserved, and no bound is specified.
   * - R6
     - serious
     - 3,300 um2 of cells and 4,565 um2 of SRAM in a 125 x 113 um slice is 55.7% before
       any growth to routing. The die comes out 262 x 266 um, so a square die would need a
       16 um channel.
     - The outline comes from the scan netlist's area, the growth measured to routing and
       the SRAMs at 53%. Each slice is 14 um wider than tall, about 129 x 115 um, and the
       die is about 270 um.
     - Partly. The outline was derived from the measured area (146.34 x 132.30 um, die
       309.0 um, ``runs/slice-06-outline-16-entries.rst``) and ``check_floorplan.py``
       checks the slice's 53% and 14 um offset in ``make slice-check`` and the top's
       square die and 12 um channels in ``make checks``. The placed slice is at 48.7%, and
       ``scripts/slice_utilization`` reads 50.5% on the signed-off slice
       (``runs/slice-10-scan-enable.rst``).
   * - R7
     - serious
     - All SRAM pins are on one long side on M4, and only one outer edge of a slice faces
       the logic. Six SRAMs along two outer edges cannot all face it, and 476 SRAM inputs
       need room for hold buffers.
     - One row along the outer edge in mirrored pairs facing common channels of about
       10 um, with the verdict SRAM at the outer corner.
     - Partly. ``flow/fvc_slice/macros.tcl`` places the row, and ``check_floorplan.py``
       checks the orientations, pin sides and 8 to 14 um channels
       (``runs/slice-03-ci-checks.rst``). The slice routes with no overflow and no
       router markers, and its whole sign-off passes (``runs/slice-10-scan-enable.rst``).
   * - R8
     - moderate
     - ``lkp_ready`` depended on the target slice, which is the hash of the key offered
       in the same cycle. That path takes about 335 ps against the 217 ps that the 290 ps
       budgets on both ports leave.
     - ``lkp_ready`` comes from a flop and never depends on the key.
     - Partly. ``report_checks`` from ``lkp_key`` to ``lkp_ready`` found no path on
       every placed top (``runs/top-03-placement.rst``), and every bench run fails an
       output that changes between 10% and 70% of the cycle. ``backpressure`` shows no
       overflow. On the routed top, func setup passes at every corner in the sign-off runs
       of ``runs/top-07-channel-tables.rst`` and ``runs/top-09-clean-build.rst``, and
       ``make top-timing TOP_TIMING_STAGE=final`` on the first layout of top-09 found no
       path from ``lkp_key`` to ``lkp_ready``. Covered.
   * - R9
     - moderate
     - One feed point per bump on the 50 um checkerboard scales to about 3.2% drop in the
       top alone, over the whole budget. A single M9 strap per bump column cannot land both
       nets.
     - A VDD and a VSS M9 strap side by side under every column, each bump modelled as
       source points within its 20 um opening. The drop is split 2.0% top and 0.4% slice.
     - Partly. The drop run on the top floorplan gave 0.81% and 0.75% for the slices'
       load, and 1.00% and 1.08% on the placed top, within the top's 2.0%
       (``runs/top-02-floorplan-and-grid.rst``). ``signoff run --only grid`` passes on the
       placed top. On the routed levels signoff's ``ir`` reads 0.267% in the slice and
       2.110% (VDD) in the top of ``runs/top-07-channel-tables.rst``, over the top's
       2.0% at the north counter table. With M6 stripes over the tables and no cells
       at the channel mouths, the top of ``runs/top-09-clean-build.rst`` reads 1.945%
       (VDD) and 1.841% (VSS), and ``scripts/ir_sum`` gives 2.766% and 2.633% at 1.25
       times the workload's power, within 3%. Covered on that layout.
   * - R10
     - moderate
     - A counter read as two SRAM reads tears across a carry. The low word reads
       0xFFFFFFC0, a 64-byte packet is counted, and the high word reads 3, so software
       sees 4 GB too much.
     - Reading the low word samples all 64 bits and the high word comes from the sample.
     - ``ahb``: byte counter written to 0x00000002_FFFFFFC0, low read, one 64-byte
       packet of the class, high read. The two halves must give 0x00000002_FFFFFFC0.
       Covered.
   * - R11
     - moderate
     - Every counter access forced a lookup bubble. Polling all 512 counter words costs
       one cycle in 15, against the 0.8% headroom of 1.2 GHz over 1.19 Gpps.
     - An access waits for a cycle without a packet and forces a bubble only after 256
       cycles without one.
     - ``workload`` with one idle cycle in 126 and every counter polled: 0.9921 lookups
       per cycle, the offered 125/126 (the run prints the figure but does not judge it).
       ``ahb``, forced bubbles: 24 counter reads under hits at full rate must cost at most
       one stall cycle each, never two in a row (18 cycles, longest 1). Covered.
   * - R12
     - none
     - The platform was thought to lack a two-port 128x64, which would halve the counter
       rate.
     - No change. ``fakeregfile_128x64`` has separate read and write ports. Its shipped
       model has the wrong ports, so the project writes its own.
     - Covered. The ``macros`` check passes in the top's whole sign-off run
       (``runs/top-07-channel-tables.rst``), and the bench simulates the project's own
       model of the two-port macro in every run.

Cases found by reading the fixed plan
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 20 26 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Outcome
   * - C1
     - serious
     - Two installs to one set arrive close together. The second reads the verdict row
       before the first has written it, then writes the whole row back and puts the old
       verdict back into the first install's way.
     - One install per slice at a time. An install's read does not issue while an
       earlier install's write is outstanding (rule 8).
     - ``install_race``, ``race_same_set``: installs of two held flows of one set in
       consecutive cycles, a re-install with 40 lookups around it, then a third flow in
       the set. The Murphi cases "overlapping installs, one victim" and "overlapping
       installs, old row", each slid over 15 offsets. ``make model`` must fail with one
       install at a time switched off. Covered.
     - Fixed. The read issues at t, the write at t + 2, and the next read at t + 3 at the
       earliest.
   * - C2
     - serious
     - With the pending table full, a new flow's first packet goes to inspection
       untracked. Its next packet allocates an entry once one frees, and after that
       packet's install the held packets leave while the earlier packets are still in
       inspection, overtaking them.
     - Untracked misses are removed. S1 starts a lookup only with a free pending entry
       reserved as well (rules 4 and 5).
     - ``overflow``, ``fill_pending_table``: 22 new flows into one slice must give
       exactly 16 inspection requests and a stall, then every packet leaves in order.
       ``bypass_every_entry`` and the ``install_race`` case ``entry_reservation`` (one
       entry left, two new flows back to back). Covered.
     - Fixed. Every lookup in S1 to S4 reserves an entry, so a full table stops the
       slice's lookups.
   * - C3
     - serious
     - The plan stopped lookups whenever an entry drained with packets queued. One
       drained flow stops its slice for Q cycles, the request queue fills in 16 cycles,
       and ``lkp_ready`` falls for the whole port, where the requirements allow two cycles
       per install.
     - The engine reads in every cycle without an append. S1 stops lookups only while a
       drain is on and fewer than 32 descriptors are free, and resumes when the draining
       queues are empty.
     - ``single_flow`` (above), and the drain case of ``backpressure``: a 101-packet
       queue drains in each slice while lookups arrive at a quarter of line rate. The
       longest ``lkp_ready`` stall must be at most 8 cycles and was 0. Covered.
     - Fixed. The drain stop counts unreserved free descriptors and holds until no
       draining entry has packets queued.
   * - C4
     - moderate
     - An AHB write to a counter or context during initialization or MBIST is answered
       OKAY and then overwritten by the zeroing or the March C- pattern.
     - Table accesses during initialization and MBIST get ERROR and change nothing.
     - ``ahb``: counter read, counter write, context read, ``STATUS`` and ``ID`` right
       after a core reset, then exact counters. ``mbist``: the same 400 cycles into
       MBIST. ``resets``: a counter read in the first cycle after each core reset. The
       model fails an OKAY. Covered.
     - Fixed. The register block refuses table offsets while initialization or MBIST
       runs.
   * - C5
     - moderate
     - A 64-bit context or counter written as two words is used between them. An
       inspection request carries a half-written context, or a packet's carry lands
       between the halves.
     - The low word is held, and the high-word write stores all 64 bits at once.
     - ``ahb``: low word 0x80000000 written to a packet counter, five packets of its
       class, high word written, three more packets, and exact reads after each step. A
       low write to a counter followed by a high write to a context shows the shared
       holding register. Covered.
     - Fixed. The specification added the holding and sample registers before the RTL was
       written, and the register block has them.

Murphi findings
---------------

The two Murphi models (see the holding and release protocol models) found these cases
after the plan was fixed. Each is a directed case in ``install_race``, run with the
install slid from 5 slots before to 9 after its place.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 25 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - M1
     - serious
     - Re-install while the flow drains. The entry keeps the verdict of the install that
       released it, so packets appended after a second install leave with the older
       verdict (A3 gets v1 after v2 was installed), against the re-install rule.
     - Every install of a live flow, waiting or draining, replaces the entry's verdict,
       and each release reads the verdict at release time (rule 2).
     - ``install_race``, Murphi case "re-install while draining". Both models give this
       counterexample with ``REINSTALL_UPDATES`` false and pass with the fix. Covered.
   * - M2
     - serious
     - Free against an install in S3. A's entry frees in the cycle in which a second
       install of A is in S3, which then loads its verdict into the freed entry and sets
       it draining with no queue.
     - An install write in S3 that matches an entry holds off its free, as a lookup in S3
       does (rule 3).
     - ``install_race``, Murphi case "free with an install in S3". The pipeline model
       passes with the clause. Covered.

Closure review
--------------

The layout runs on the freeze outline were preceded by a second review of the landed
design against the requirements. Its findings, and those of the layout runs that
followed, are below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 25 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - K1
     - moderate
     - ``scan_en`` was held by case analysis in both modes and its setup paths were
       dropped in the flow, so nothing timed its switch between shift and capture. Timed
       at last on top-09, its tree reached the east slices' flops 6.3 ns after the port at
       SS, over the 6 ns that the 10 ns cycle leaves after the 4 ns outside.
     - The ``shift`` constraints leave ``scan_en`` free, against ``clk`` at the top. The
       slice allows the top's tree 3 ns (input delay 7 ns), and the top's repair after
       global routing times ``scan_en`` against 5.9 ns. In ``shift`` both clocks come from
       one scan clock, so paths between them are timed as synchronous, and hold is dropped
       only from the crossings' launch registers into the other clock.
     - ``signoff`` timing in ``shift`` at SS and FF on both levels, and the ``shift`` run
       of ``scripts/flat_timing final``. slice-12 passes (+527.5 ps at SS). With the
       crossings timed as an 833.3 ps bound, top-10 missed by 4.58 ns at the 93 AHB-chain
       flops on ``hclk``. With the synchronous clocks, the sign-off's timing checks pass
       on top-10's database (shift setup +312.1 ps SS, hold +6.1 ps FF, run
       top-10s) and on top-11 (+507.9 ps SS). Flat timing of top-11 in ``shift``:
       +352.2 ps at SS, the AHB chain's flops with 4.49 ns to spare.
   * - K2
     - serious
     - A flow hitting at the port's full rate in the slice of a draining queue. Releases
       took only the forward places that lookups left over, so with a lookup every cycle
       the held packets waited for the idle cycle of every 126, and for a longer burst
       without a bound.
     - The release share (specification, release engine): after three cycles without a
       release while a queue drains, S1 starts no lookup until the next release. The wait
       is at most 48 + 5k cycles for the k-th held packet.
     - ``backpressure``: 32, 40 and 64 held packets under hits at 125 in 126 cycles and
       every cycle, every held packet within 48 + 5k (260 cycles at k = 64 against 368),
       the hitting flow at 0.77 lookups per cycle during the drain. With the share removed
       the run fails at k = 5 (300 cycles against 73). ``workload`` keeps 0.9921.
   * - K3
     - moderate
     - No test made a memory fail, so the BIST fail flags of the slice's tag and verdict
       wrappers and the top's ``bist_fail_q`` bit 26 survived mutation, and nothing showed
       that MBIST finds a fault.
     - The SRAM models take a stuck-at and a coupling fault by plusarg, with no change
       without it.
     - ``mbist``: a stuck-at and a coupling fault in one macro of each of the five kinds,
       read back as exactly those bits of ``MBIST_FAIL`` with ``MBIST_PASS`` clear. The
       bench cannot see a wrapper whose flag misses its reset term, because the fail map
       takes the flags only when a run ends and a new run clears them first, and the
       sign-off refuses a bench that reads the slices' ports from inside the top. The
       unit benches read the flags at the wrappers' own ports: the slice's
       (``tests/unit/slice/fvc_slice_tb.sv``, case ``bist``) plants faults in a tag way,
       the verdict store and the descriptor store, and the top's
       (``tests/unit/fvc_top_sram_tb.sv``) in the counter and context stores, and each
       then needs the flags clear after a core reset alone. With the reset term taken
       out of each of the five wrappers in turn (a copy of the RTL, by hand) the bench
       failed each time (``fail flags ... still set after a core reset``). Both benches
       are ``make ci`` steps.
   * - K4
     - minor
     - An access offered in the first cycle of a core reset's clear or of an MBIST start.
       The control mutant that ignores ``clear_q`` there survived.
     - None needed. The clear resets every valid flop, queue and count in that cycle, and
       the initialization or MBIST then rewrites every tag.
     - ``mbist``: hits and installs into one slice while the clear steps across three core
       resets and two MBIST starts. The mutant survives the top-level bench. ``make
       formal`` proves that it changes no output of the slice as long as every BIST read
       is of an address written since ``bist_mode`` rose, as March C- does (induction on
       a miter of both copies, with the memories related at one symbolic row; it starts
       from one arbitrary state shared by both in the first cycle of a clear, and holds
       ``scan_en`` low). Without that rule the mutant shows at the slice's ports: an install
       whose tag write falls in the first cycle of a core reset's clear is written, and a
       BIST read of that set before any BIST write sees the tag. The slice unit bench's
       case ``clear_write`` does this, moving the reset one cycle at each step, and
       fails on the mutant (``a tag was written after the clear began``). The sign-off
       cannot run that bench, since it reads the slice's internal signals, so its mutant
       record keeps the survivor.
   * - K5
     - moderate
     - top-09's second layout had one M3 corner-to-corner spacing (M3.S.6) between two via
       pads that detailed routing drew. The router has the rule, but its running count
       ended at 0.
     - ``top-drc``: the router's check over the whole database on two grids half a tile
       apart, and the named nets routed again before GDS.
     - The check finds the marker on top-09's database and none on the slice. On top-10
       it found the one M6 short of K6 and started the reroute, which was stopped for
       time.
   * - K6
     - moderate
     - The bus patch redrew bus wires after routing. The slice's M6 obstruction leaves
       0.54 um lanes at its sides and 0.103 um at the die edge, and the bus guides' arm box
       reached up to a gcell row into the slices, so a bit could leave M7 over a slice.
     - M6 is blocked over each slice's whole outline, and the arm box starts at the first
       gcell row wholly in the arm. The patch is retired. After top-10, M1 to M5 are also
       blocked for 1 um along each slice's pinless edges.
     - A route of the 576 south bits alone kept every bit on its pin's M7 track (63
       markers without the fix). Not closed: top-10's full route left
       ``nbr_out_data[300]`` with an M3 loop 0.17 um inside ``u_slice3``, whose via stack
       shorted the new M6 blockage. With the edge blockages, top-11's route left no
       wire inside a slice's outline.
   * - K7
     - moderate
     - A bus register at the west die edge shared a leaf with sinks 60 to 84 um east, and
       read 76.7 ps of clock slew at TT (limit 60). Moving leaf buffers after the tree
       served the majority of each leaf.
     - Sinks are clustered within a diameter of 5 (the builder scales it to the net's own
       span), and registers more than 20 um from their leaf get a leaf of their own. A
       leaf check stops the tree stage if any register is over 25 um from its buffer.
     - The tree on top-09's placement: worst register clock pin 66.5 to 25.2 ps at TT.
       Sign-off's clock check passes on top-10.
   * - K8
     - moderate
     - Flat timing read the bus inputs 35 ps worse than the top's sign-off. Its port
       budgets counted from the mean over every register of the flat design, the 28,100
       slice registers included, where the top's constraints count from the top's own.
     - ``scripts/flat_timing`` counts from the mean over the top's own registers.
     - Flat timing of top-09: bus hold -18.4 to +20.1 ps at SS. Top-10: func hold
       +25.5 ps at SS.
   * - K9
     - serious
     - ``u_slice0/u_tag0.bist_fail`` to the top's ``bist_fail_q`` missed hold by 24.5 ps at
       FF flat, and met it by 5.5 ps in the top's sign-off. The slice's fast view reads
       the slice's clock-to-output slower than the flat netlist, and the top's registers
       on slice outputs are clocked up to 98 ps after the slice's mean.
     - Hold budgets of every slice port from the top tree's arrival (interface,
       integration notes). The top's flow takes the slices' early delays at 0.80, so that
       its hold repair covers the gap.
     - ``scripts/flat_timing final`` on top-10: func hold +5.4 ps at FF, inside a slice,
       and every slice output group holds by 13 ps or more at FF. On top-11 flat hold is
       +1.6 ps at FF, from a slice's ``miss_*`` output into the inspection arbiter, and
       the top's own ECO ends at +1.9 ps, short of its 6 ps aim. In release 1.1 (run
       rel-1.1) flat hold is +4.8 ps at FF on a path inside the top, +5.5 ps inside a
       slice, and every slice output group holds by 7.5 ps or more at FF (``bist_fail``),
       with each level's SPEF read on its own (K14).
   * - K10
     - minor
     - The flat run reported no clock insertion or skew across the levels, which the
       sign-off command cannot see.
     - ``scripts/flat_timing`` reports insertion at every level and skew across each
       slice port group at SS and FF.
     - Flat timing of top-09 and top-10.
   * - K11
     - serious
     - On the 302.3 um die the north counter table's VSS dropped 19.9% (139 mV) in
       top-10's sign-off. No VSS M7 strap crosses either counter table on this die,
       and the SRAM grid's VSS M6 straps were dropped, because only one pair of core M5
       straps crosses each 8.36 um table (two on the old die).
     - The M7 strap pattern moves east by whole tracks until a strap of each net
       crosses both tables.
     - On the new floorplan each table has 25 M6 straps and 25 V6 vias of each net.
       Sign-off's ``ir`` check on top-11: VDD 1.602%, VSS 1.855% (limit 2.0%), the
       worst points now at slice pins; ``scripts/ir_sum`` gives 2.391% and 2.649% at 1.25
       times peak.

   * - K12
     - moderate
     - top-11's route left one M4 line end of ``net7726`` 67 nm from the edge blockage at
       ``u_slice3``'s west edge. The router takes a blockage as one wide shape, which
       needs 72 nm, and rerouting the net on the whole database ended with the same
       marker. The sign-off's routing check read it too.
     - The flow's blockages steer the routers only, so ``top-drc`` takes them out before
       its check. The wire is 355 nm from the slice's own obstruction.
     - ``top-drc`` on top-11: no router marker once the blockages are out. The sign-off's
       routing and DRC checks on the final database (run top-11).

   * - K13
     - minor
     - The top's ECO aims at 6 ps of hold at FF and read the neighbour bus inputs up to
       6.9 ps better than the sign-off (top-12, top-13). ``vt_eco.tcl`` read its SDC
       before the extracted parasitics, and ``at_mean_arrival`` then chose the port
       budgets' reference register on estimated clock wires: 7.7 ps after the mean at
       FF once extracted. With both corners loaded it still picks another register
       than the sign-off does at FF alone (1.65 ps apart on top-14).
     - The ECO reads its SDC after the parasitics (trial top-14). With it, hold repair
       at global routing and the ECO keep 10 ps in hand, and the bus inputs 46 ps after
       the tree (trial top-15); setup repair at global routing keeps the slew buffers
       (trial top-16). In the flow since commit 5c1d47f, release 1.1.
     - Probe sessions on top-13's ECO and final databases
       (runs/top-13-eco-hold-margin.rst); top-14's sign-off: hold +5.7 ps at FF, against
       +1.9 ps in the release (runs/top-14-eco-reference.rst). The 6 ps aim is missed
       after three attempts (top-11 to top-13). Trial top-15 (46 ps of bus hold margin
       after the tree) held +7.6 ps but broke the slew limit on 21 ``scan_en`` pins
       (runs/top-15-bus-hold-margin.rst). Release 1.1's clean build (run rel-1.1):
       SIGNOFF PASS, hold +7.7 ps at FF, setup +8.7 ps at SS, worst slew 319.7 ps at SS
       (runs/top-16-slew-buffers.rst, runs/release-1.1.rst).

   * - K14
     - moderate
     - Flat timing read each level's SPEF on its own (``read_spef -path`` for each
       slice, then the top's), so each of the 1,233 nets that cross a slice edge had
       only one of its two parts in the timer. The leaf that feeds ``u_slice1`` counted
       6.3 fF where its two parts and pins hold about 15.6 fF, and release 1.1's flat
       hold at FF read +4.8 ps on a top path that the top's sign-off reads +7.7 ps.
     - ``scripts/spef_join`` joins each such net into one D_NET of both parts;
       ``scripts/flat_timing`` and the hand-off's Liberty check read the joined file.
     - ``tests/unit/spef_join_run.sh`` (a ``make ci`` step) on hand-written files, with
       a broken file refused. On release 1.1's layouts (run flat-1.1,
       runs/flat-join.rst) no driver is left partially annotated; the top's path reads
       +6.3 ps and hold inside ``u_slice0`` +4.1 ps (K15).
   * - K15
     - moderate
     - The top's tree hung each slice's clk pin on a leaf of the macro tree at a
       branch point, 40 um from the pins of ``u_slice0`` and ``u_slice2`` (1.68 kohm of
       wire before the pin's 11.4 fF) and 31 um from ``u_slice3``'s. The slice is
       signed off with a BUFx4 at its port. Flat hold inside ``u_slice0`` at FF read
       +4.1 ps, against +6.7 ps in its own sign-off and inside ``u_slice1``, whose leaf
       stands 9 um away. The top's sign-off cannot see it: the slice's Liberty view
       gives one clock insertion figure whatever the edge at the pin.
     - ``flow/fvc_top/post_cts.tcl`` gives a slice whose leaf stands more than 10 um
       from its pin a copy of that leaf beside the pin, fed from the leaf's input net.
     - Trial top-17 (runs/top-17-slice-clock-leaves.rst): flat hold +6.7 ps at FF in
       each slice and +7.2 ps at the top, flat setup +10.6 ps at SS; the top's sign-off
       setup +13.8 ps at SS and hold +8.6 ps at FF. Release 1.2's clean build (run
       rel-1.2, runs/release-1.2.rst) has the same top netlist and figures, with SIGNOFF
       PASS on both levels.
   * - K16
     - minor
     - Flat timing failed only on negative slack. A slower edge at a slice's clock pin
       (K15) is seen by no level's own sign-off, so a flat hold at FF under the 6 ps aim
       would have passed every check.
     - ``scripts/flat_timing final`` also fails when the worst hold at FF, in either
       mode, is under 6 ps.
     - On release 1.2's layouts the check passes at +6.7 ps in func and shift. ``make
       checks-bad`` gives it the top's func constraints with 12 ps of hold uncertainty in
       place of 8, and it fails with ``worst hold 2.7 ps is under the 6 ps aim``.
   * - K17
     - moderate
     - A slice's input pin was held to no slew limit. The slice's own sign-off drives
       it from a BUFx4, and its Liberty view gave its inputs no ``max_transition``, so
       the top's flow and sign-off left slow edges there. On release 1.2's layout 157
       slice pins read over the library's 320 ps at SS in the top's sign-off netlist
       (``u_slice1/scan_in[3]`` 1,030.5 ps; 144 of them install bits, each one net from
       one driver to all four slices), and flat timing read 154 pins inside the slices
       over 320 ps. No check failed.
     - The slice's views give every data input a ``max_transition`` of 200 ps, the
       inputs' transition budget (``flow/common/liberty_slew.py``), so the top's flow
       repairs to it and the top's sign-off checks it. ``scripts/flat_timing`` fails on
       any pin over its library's slew or capacitance limit.
     - Flat timing on release 1.2 fails with ``slew over the limit at 154 pins`` at SS
       and 52 at FF. Trial top-18 (runs/top-18-slice-input-slew.rst): the top's
       sign-off passes timing, electrical and clocks with the budget at every slice
       pin, worst slew 291.4 ps at SS. ``make checks-bad`` gives flat timing a 150 ps
       limit on every pin, and it fails.
   * - K18
     - moderate
     - Each Liberty view gave an input's setup and hold as one value, worked out at no
       input transition. At 200 ps the slice's slow view needs up to 69.9 ps more setup
       and 69.8 ps less hold, and the top's (which the chip reads) 47.4 and 47.7 ps, so
       the level above read its slack optimistic by that much at a slow edge.
     - Each view is written at input transitions of 0, 50, 100 and 200 ps and joined:
       every constraint is a table over the input's transition, up to the budget.
     - ``tests/unit/liberty_slew_run.sh`` (``make ci``) reads a joined view in OpenSTA
       at 150 ps and at 250 ps, and sees views that differ beyond their constraints
       refused. ``make handoff-check`` with ``HANDOFF_CHECK_TRANSITION`` set to 100 and
       150 ps on release 1.2's layout: the top's view is within 1.8 ps of flat timing at
       every input (runs/top-18-slice-input-slew.rst).
   * - K19
     - minor
     - No limit held the edge at the top's outputs, and port buffering left each output's
       buffer by its register. On release 1.3's layout 63 of 843 outputs read over
       200 ps at SS and two over 320 ps (``scan_out[3]`` 436.7 ps, its buffer 138 um
       from the pin; ``fwd_verdict[30]`` 314.3 ps). No check failed. ``repair_design``
       does not read a limit on a port.
     - The top's constraints give every output a ``max_transition`` of 200 ps. The
       flow puts a buffer of each output's own next to its pin, keeps the buffer by
       the register on the wire (a ``BUFx12f`` past 40 um), and makes each bus
       output's buffer a ``BUFx6f`` for its M7 wire across the slice.
     - The top's sign-off checks every output against the limit. Release 1.4 (run
       rel-1.4, runs/release-1.4.rst): SIGNOFF PASS fvc_top with no output over
       200 ps in either mode, worst 170.4 ps at SS on the bus, and flat timing with
       no pin over a limit. Trials top-19 and top-20, which moved the register's
       buffer to the pin, failed hold and then slew (runs/top-19-output-edges.rst,
       runs/top-20-bus-hold-margin-58.rst).
   * - K20
     - serious
     - A draining entry's held packets could wait without bound behind another draining
       entry. The release engine changed entries only when its entry was freed, and an
       entry is freed only with its queue empty, so a flow that kept arriving at one
       lookup in two cycles kept its queue filled and held the engine. With two flows
       installed a cycle apart, the second flow's first packet left 5,018 cycles after its
       install (bench ``release_turns``, one flow offered every other cycle), and 88 cycles
       with no traffic and 74 packets ahead of it.
     - The engine leaves an entry after ``DRAIN_TURN`` (4) releases while another entry
       drains and takes the next draining entry in round-robin order. The interface gives
       the bound 48 + 5k + 22 (D - 1) ceil(k / 4) cycles for D entries draining at once.
     - Bench ``release_turns`` (both cases of two flows, the held count from 60 to 159,
       one flow offered every cycle and every other cycle) and the unit bench's ``turns``,
       ``turns_stream``, ``turns_many`` (every entry draining at 16, 24 and 30 entries)
       and ``turns_random``. On the RTL before the change ``release_turns`` ends in
       ``BENCH FAIL`` with 106 failures and each unit case fails at every size. After
       it, every held packet is within the bound, worst margin 52 cycles in
       ``release_turns`` and 36 in ``turns_random``. Both benches also hold two
       flows draining at once to turns of exactly four releases, which catches a
       mutant of the turn count that the bound alone let through.
   * - K21
     - minor
     - A hit's pseudo-LRU use was lost when an install of the same set read the bits in
       the next cycle. The install registered its victim at the end of its S2 cycle from
       bits that did not yet hold the use that the hit in S3 wrote at the end of that
       cycle, so the next install of the set evicted the flow just used, which then went
       to inspection again. No verdict was wrong.
     - A touch of the set being read is forwarded into the read.
     - Bench ``lru_race`` and the unit bench's ``lru_race``, with the install swept around
       the hit. Before the change the top bench ends in ``BENCH FAIL`` (F evicted B in all
       five rounds at the install four cycles after the hit); after it every round picks
       a victim that some order of the two events gives.
   * - K22
     - minor
     - The SRAM models did not elaborate with ``SYNTHESIS`` defined, because the fault
       statements used parameters declared only without it. Icarus and the slang front
       end refused all five models, and Yosys's ``read_verilog`` made an implicit wire.
     - The fault statements are inside the same guard as their parameters.
     - CI step ``model_synthesis`` (``scripts/model_synthesis``) elaborates each model
       with ``SYNTHESIS`` in Icarus, ``read_verilog`` and ``read_slang``.
       ``make model-synthesis-bad`` sees each tool refuse the old text
       (``tests/cases/macro_model_unguarded.v``). ``make formal`` reads the models as
       they are.
   * - K23
     - moderate
     - Nothing held the signed-off top to its floorplan targets (square outline, 2x2
       slices, channels, pin sides). ``scripts/check_floorplan.py top`` was not in
       ``make checks``, and CI reached it only through ``slice-check``, which printed
       that the top was not placed and passed.
     - ``make checks`` runs the top's floorplan check on the final top database, and a
       missing database fails it. CI's step says that the top was not checked.
     - ``make checks`` in release 1.5's ``make signoff`` (run rel-1.5b) passes it on the
       final top; ``make checks-bad`` gives the check a copy of the final top with a pin
       moved, and it fails (``pin lkp_valid is on the east edge``).

Not reached
-----------

The review did not reach the areas below. The specification covers each, but they have
had no review of their own.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Area
     - Covered in
   * - Scan shift, and the bus registers in ``shift``
     - Specification, scan and clock gating
   * - Reset skew between top and slices at the start of initialization
     - Specification, clocks, resets and modes
   * - AHB accesses against the context zeroing
     - Interface, initialization against AHB
   * - Installs during MBIST
     - Interface, MBIST against traffic
   * - M7 track count over a slice
     - Specification, power
   * - Clock latency from the top to the slices
     - Specification, clocks, resets and modes
   * - Scan chain lengths
     - Specification, scan and clock gating
