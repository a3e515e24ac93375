Betanzos-FVC design review
==========================

The plan was reviewed before any design work, by reading the requirements and the plan
only. Each case was worked step by step through the plan, and the budgets were computed
again. Only faults that could be shown with a failing case were kept. The plan was then
fixed, and the specification contains every fix below.

None of the tests named here has run yet. The last column gives the planned bench run or
check for each finding, and its result will be added to the row when that run lands.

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
     - ``single_flow``: install 200 cycles after the first packet, the entry frees after
       the drain, later packets hit, and ``lookups_per_cycle`` after the drain is at least
       0.99
   * - R2
     - serious
     - The engine reads the last queued descriptor in the cycle in which S4 appends
       another packet of the flow. The entry looks empty and is freed, the new packet is
       lost and the next one passes it. A match in S3 in that cycle appends to a free
       entry and leaks a descriptor, until the slice deadlocks.
     - An entry frees only with its queue empty counting a same-cycle append, no match
       held in S3 or S4, and every lookup that read the set before the cache write past
       S4 (rule 3).
     - ``install_race``: one more packet at every offset from -4 to +4 cycles around the
       last release read. Every handle leaves once and in order, and the free map is full
       again when traffic stops.
   * - R3
     - serious
     - A lookup of flow X reads its set just before X's install writes the tag, misses,
       and allocates an entry. It misses the verdict, and X's later packets wait for an
       install that may never come. The same happens after a core reset.
     - S3 keeps each install whose tag write is still ahead of a lookup in flight and
       compares it like an allocation. An install that matches a new entry drains it
       (rule 7).
     - ``install_race`` with the install slid from -4 to +4 cycles around one lookup, and
       again after a core reset. Every X packet gets X's verdict.
   * - R4
     - serious
     - Flow X has 23 packets held when MBIST starts. March C- leaves every descriptor
       zero and initialization does not repair the queues, so after the install the walk
       releases other packets under X's verdict and loops.
     - Starting MBIST clears the slices' pending tables, free maps, queues and pipelines
       as a core reset does. Held packets are dropped.
     - ``mbist``: packets held in two flows, MBIST, both installs and a new flow. Nothing
       wrong reaches the forward port and the new flow is held and released normally.
   * - R5
     - serious
     - Three slices release long queues while a 32-packet burst of a cached flow hits the
       fourth. Its forward queue overflows, because only descriptors were reserved at
       issue. The miss side fails the same way while ``insp_ready`` is low.
     - S1 starts a lookup only with a descriptor, a forward place and a miss place
       reserved for it and every lookup in S1 to S4. Releases use the forward places left
       over (rule 5).
     - ``backpressure``: the burst case, and ``insp_ready`` low for 64 cycles at one new
       flow in eight. Every handle leaves once and in flow order.
   * - R6
     - serious
     - 3,300 um2 of cells and 4,565 um2 of SRAM in a 125 x 113 um slice is 55.7% before
       any growth to routing. The die comes out 262 x 266 um, so a square die would need a
       16 um channel.
     - The outline comes from the scan netlist's area, the growth measured to routing and
       the SRAMs at 53%. Each slice is 14 um wider than tall, about 129 x 115 um, and the
       die is about 270 um.
     - Floorplan check in CI (utilization, square die, channel widths) and the slice
       utilization script on the routed slice
   * - R7
     - serious
     - All SRAM pins are on one long side on M4, and only one outer edge of a slice faces
       the logic. Six SRAMs along two outer edges cannot all face it, and 476 SRAM inputs
       need room for hold buffers.
     - One row along the outer edge in mirrored pairs facing common channels of about
       10 um, with the verdict SRAM at the outer corner.
     - Macro placement script, the CI check of orientation and pin side, and global
       route with no overflow in the channels
   * - R8
     - moderate
     - ``lkp_ready`` depended on the target slice, which is the hash of the key offered
       in the same cycle. That path takes about 335 ps against the 217 ps that the 290 ps
       budgets on both ports leave.
     - ``lkp_ready`` comes from a flop and never depends on the key.
     - ``report_checks`` from ``lkp_key`` to ``lkp_ready`` finds no path, and the
       ``backpressure`` run shows no overflow
   * - R9
     - moderate
     - One feed point per bump on the 50 um checkerboard scales to about 3.2% drop in the
       top alone, over the whole budget. A single M9 strap per bump column cannot land both
       nets.
     - A VDD and a VSS M9 strap side by side under every column, each bump modelled as
       source points within its 20 um opening. The drop is split 2.0% top and 0.4% slice.
     - ``signoff run --only grid,ir`` on the first top floorplan, and the IR sum script
       over both levels at 1.25 times peak
   * - R10
     - moderate
     - A counter read as two SRAM reads tears across a carry. The low word reads
       0xFFFFFFC0, a 64-byte packet is counted, and the high word reads 3, so software
       sees 4 GB too much.
     - Reading the low word samples all 64 bits and the high word comes from the sample.
     - ``ahb``: a byte counter preset just below a 32-bit carry, low read, one packet,
       high read, compared with the model
   * - R11
     - moderate
     - Every counter access forced a lookup bubble. Polling all 512 counter words costs
       one cycle in 15, against the 0.8% headroom of 1.2 GHz over 1.19 Gpps.
     - An access waits for a cycle without a packet and forces a bubble only after 256
       cycles without one.
     - ``workload`` with an AHB master polling every counter. ``lookups_per_cycle``
       equals the offered rate.
   * - R12
     - none
     - The platform was thought to lack a two-port 128x64, which would halve the counter
       rate.
     - No change. ``fakeregfile_128x64`` has separate read and write ports. Its shipped
       model has the wrong ports, so the project writes its own.
     - The ``macros`` check of signoff (LEF, Liberty and model pins agree)

Cases found by reading the fixed plan
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - serious
     - Two installs to one set arrive close together. The second reads the verdict row
       before the first has written it, then writes the whole row back and puts the old
       verdict back into the first install's way.
     - One install per slice at a time. An install's read does not issue while an
       earlier install's write is outstanding (rule 8).
     - ``install_race`` with two installs to one set one cycle apart, and the pipeline
       Murphi model
   * - S2
     - serious
     - With the pending table full, a new flow's first packet goes to inspection
       untracked. Its next packet allocates an entry once one frees, and after that
       packet's install the held packets leave while the earlier packets are still in
       inspection, overtaking them.
     - Untracked misses are removed. S1 starts a lookup only with a free pending entry
       reserved as well (rules 4 and 5).
     - ``overflow``: pending table full, lookups stall and every flow keeps its order
   * - S3
     - serious
     - The plan stopped lookups whenever an entry drained with packets queued. One
       drained flow stops its slice for Q cycles, the request queue fills in 16 cycles,
       and ``lkp_ready`` falls for the whole port, where the requirements allow two cycles
       per install.
     - The engine reads in every cycle without an append. S1 stops lookups only while a
       drain is on and fewer than 32 descriptors are free, and resumes when the draining
       queues are empty.
     - ``single_flow`` and the drain case of ``backpressure``
   * - S4
     - moderate
     - An AHB write to a counter or context during initialization or MBIST is answered
       OKAY and then overwritten by the zeroing or the March C- pattern.
     - Table accesses during initialization and MBIST get ERROR and change nothing.
     - ``ahb`` and ``mbist``: an access during initialization and during MBIST answers
       ERROR
   * - S5
     - moderate
     - A 64-bit context or counter written as two words is used between them. An
       inspection request carries a half-written context, or a packet's carry lands
       between the halves.
     - The low word is held, and the high-word write stores all 64 bits at once.
     - ``ahb``: a 64-bit write followed by traffic that carries into the high word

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
