Betanzos-FVC specification
==========================

Betanzos-FVC is the flow verdict cache and holding-queue engine for one 800GbE port of
the firewall chip. It takes one packet key per cycle at 1.2 GHz from the parser, hashes
the key into a 64-bit signature and answers with the verdict that the inspection engine
installed for that flow. The first packet of an unknown flow goes to inspection, and the
flow's later packets are held in arrival order until its verdict is installed. The block
also counts packets and bytes per class, keeps the inspection context table, tests its
own memories and carries a neighbour's bus through two register stages.

The block is built in ASAP7 with OpenROAD-flow-scripts in two levels. The slice is
hardened once and placed four times.

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Planned cells
     - SRAM macros
   * - ``fvc_slice``
     - 4
     - 23,000 each
     - 4 x 256x64 (tags), 1 x 256x128 (verdicts), 1 x 256x32 (descriptors)
   * - ``fvc_top``
     - 1
     - 18,000 of its own
     - 2 x 128x64 two-port (counters), 1 x 128x64 (context)

Together this is about 110,000 placed cells and 27 macros. The ports, registers and the
outcome of every collision are specified in the interface specification, and the chip
team's notes are in the integration notes.

Data flow and pipeline
----------------------

A packet travels west to east along the horizontal arm of the spine. The top registers
the request at the west pins, hashes the key in two stages and registers the result in
front of the target slice. The slice returns a hit, holds the packet, or sends it out as a
miss. The east end of the top merges the four slices onto the forward and inspection
ports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Place
     - Work
     - Hit in cycle
   * - T1
     - top, west
     - Lookup accepted. Key, handle and length registered at the pins.
     - 1
   * - T2
     - top
     - First half of both CRC trees (partial sums over four 80-bit key segments).
     - 2
   * - T3
     - top
     - Partial sums combined into the signature. Counter update starts.
     - 3
   * - T4
     - top, centre
     - Signature, handle and class registered in front of the target slice.
     - 4
   * - S0
     - slice
     - Request registered at the slice pins and queued.
     - 5
   * - S1
     - slice
     - Issue of one lookup, one install slot, or nothing. Set index to all five cache SRAMs.
     - 6
   * - S2
     - slice
     - SRAM read, way compare on the SRAM outputs, pending-table match.
     - 7
   * - S3
     - slice
     - Decision (hit, held, or new flow) with the allocate-and-match bypass.
     - 8
   * - S4
     - slice
     - Hit verdict selected, held packet appended, or miss sent out.
     - 9
   * - T5
     - top, east
     - Round-robin choice among the four slices' result queues.
     - 10
   * - T6
     - top, east
     - Forward or inspection output register at the pins.
     - 11

The last column counts cycles from the lookup handshake (cycle 0) for a hit without
contention.

Key and signature
-----------------

The key is 320 bits wide.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 319:304
     - Zone. Bits 310:304 (zone bits 6:0) are the counter and context class.
   * - 303:176
     - Source address
   * - 175:48
     - Destination address
   * - 47:32
     - Source port
   * - 31:16
     - Destination port
   * - 15:8
     - Protocol
   * - 7:0
     - Reserved, hashed like the other bits

Signature bits 31:0 are a CRC-32 with polynomial 0x04C11DB7 and bits 63:32 a CRC-32 with
polynomial 0x1EDC6F41 (the CRC-32C polynomial). Both registers start at all ones and take
the key one bit at a time from bit 319 down to bit 0. In each step the feedback bit is
register bit 31 XOR the key bit, the register shifts left by one, and the polynomial is
XORed in when the feedback bit is 1. Nothing is reflected and there is no final XOR. Bits
31:0 therefore equal CRC-32/MPEG-2 of the key taken as 40 bytes, most significant byte
first.

.. list-table:: Check values
   :header-rows: 1

   * - Key
     - Signature
   * - all zeros
     - 0x441205657243C868
   * - all ones
     - 0x232207B731CDF4CE
   * - zone 5, 2001:db8::1 to 2001:db8::2, ports 1234 to 80, protocol 6
     - 0xF02439BFA2E46042

Signature bits 1:0 select the slice, bits 9:2 the set and bits 63:10 form the tag. Two
keys with one signature are one flow to the block.

Slice
-----

Each slice is a 4-way, 256-set verdict cache with a pending-flow table and holding queues.
Lookups, installs and releases all pass through the single issue stage S1.

Cache
~~~~~

Every way has its own 256x64 tag SRAM. A tag word holds the valid bit in bit 63, zeros
in bits 62:54 and signature bits 63:10 in bits 53:0. The 256x128 verdict SRAM holds way
``w`` in bits ``32w+31:32w``. It has no write mask, so an install reads the whole row and
writes it back.

Replacement is tree pseudo-LRU with three bits per set in flops, all zero after reset.
Bit 0 points to the least recently used pair (0 for ways 0 and 1, 1 for ways 2 and 3), bit
1 to the older way of ways 0 and 1, and bit 2 to the older way of ways 2 and 3. A use of a
way turns the bits on its path away from it. A lookup whose tag compare hits uses that
way, and an install uses the way it writes. The victim of an install is the lowest
numbered invalid way, or else the way the bits point to.

Pending table
~~~~~~~~~~~~~

The pending table has ``PENDING_ENTRIES`` entries in flops (24, the module's default,
which trial synthesis may move within 16 to 30). An entry is free, waiting or draining,
and holds signature bits 63:2, the head and tail descriptor pointers of its queue and the
verdict that released it. Every lookup is compared with all entries in S2.

Holding queues and free map
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each live entry has a linked list in the 256x32 descriptor SRAM. A descriptor holds a
24-bit handle and an 8-bit next pointer. Every live entry owns an empty tail descriptor,
so an append is one write (the handle and a newly taken descriptor into the old tail) and
a release is one read of the head. A 256-bit free map in flops offers the next free
descriptor one cycle ahead, and a count of free descriptors is kept beside it.

Install
~~~~~~~

An install uses two issue slots. The first reads the set (four tags and the verdict
row). The second writes the tag of the hit way, or of the victim when no way holds the
signature, and writes the whole verdict row back with the new verdict. Only one install
is in progress per slice at a time, so an install's read does not issue while an earlier
install's write is still outstanding. Lookups use the slots between the two. An install
that matches a live entry also sets that entry draining with its verdict. An install with
no live entry only writes the cache.

An install that waits in the install queue issues ahead of a lookup when the one-install
rule allows it. The drain stop described below holds back lookups only, never installs.

Release engine
~~~~~~~~~~~~~~

The release engine walks the queues of draining entries, taking the entries in turn. The
descriptor SRAM has one port, and the appends from S4 have it first. The engine reads a
descriptor in every cycle without an append write, provided a forward place is free. Each
read sends the held handle to the forward queue with the entry's verdict and returns the
head descriptor to the free map. The next pointer goes from the read data straight to
the next read address, so one queue can release one packet per free cycle.

Lookups keep issuing while entries drain. S1 stops starting lookups only when some entry
is draining with packets queued and fewer than ``DRAIN_MARK`` (32) descriptors are free.
It then stays stopped, with installs still going on, until no draining entry has packets
queued. The hysteresis matters for a flow at line rate. Without it every cycle would carry
an append, the engine would never get the port, and the entry would never be freed.

Output queues
~~~~~~~~~~~~~

The slice keeps its own forward queue and miss queue in front of its output flops, with
at least 6 places each. Hits and releases go to the forward queue and new flows to the
miss queue. Rule 5 reserves places in them, and a result leaves its queue when the slice
holds a credit for the top's queue of the same kind.

Ordering rules
~~~~~~~~~~~~~~

These rules are what keep a flow's packets in order across an install. The two Murphi
models under ``make model`` are written against them.

#. A lookup that matches a live pending entry is appended to that entry's queue, whatever
   the cache returns.
#. Released packets leave in append order with the entry's verdict. An install that
   matches an entry that is already draining replaces the entry's verdict, so packets
   released after it carry the newer verdict.
#. An entry is freed only when its cache write has completed, its queue is empty counting
   an append in the same cycle, no lookup in S3 or S4 holds a match to it, and every
   lookup that read the set before that write has finished S4.
#. A miss with no live entry allocates one, with its reserved descriptor as the empty
   tail, and goes to inspection. Rule 5 guarantees that an entry is free, so there is no
   untracked miss.
#. S1 starts a lookup only when a free descriptor, a free pending entry, a forward-queue
   place and a miss-queue place are reserved for it and for every lookup already in S1 to
   S4. Releases take only the forward places left over. The slice applies back-pressure
   and never drops a packet.
#. An install with no live entry only writes the cache. An install whose signature is
   already in the cache overwrites that way's verdict, so a set never holds one
   signature twice.
#. S3 keeps the signature and verdict of each install whose tag write is still ahead of a
   lookup in flight, and compares them as it compares allocations. A lookup that read its
   set before the write and matches takes the installed verdict, unless it matches a live
   entry (rule 1). An install that matches an entry allocated in the cycle before drains
   that entry.
#. One install per slice is in progress at a time, as described above. Two installs to
   one set therefore never write a verdict row read before the other's write.
#. The release engine reads a descriptor in every cycle without an append write. Lookups
   keep issuing during a drain, and S1 stops them only under the drain mark.

Allocate-and-match loop
~~~~~~~~~~~~~~~~~~~~~~~

A lookup must see the entry that the previous cycle's miss allocated. The CAM result from
S2 misses that entry, because the allocation is written at the end of the S3 cycle of the
lookup one ahead. S2 therefore also compares the signatures of the two lookups, and S3
combines that compare with the registered allocate bit and masks the entries freed in the
last cycle. Only a few gates then lie between the allocate register and its own input.
The same bypass compares the installs of rule 7.

Top
---

Ingress and dispatch
~~~~~~~~~~~~~~~~~~~~

T1 registers the key, handle and length at the west pins. The two CRC trees split the key
into four 80-bit segments, whose partial sums are registered in T2 and combined in T3.
T4 registers the request in front of the slice that signature bits 1:0 select.

The top sends a slice a request only when it knows the slice's 16-place request queue has
room. ``lkp_ready`` comes from a flop and never depends on the key offered. It falls when
any slice reports fewer free places (``req_space``) than the lookups that can be in
flight towards it (T1 to T4 and the one the ready register may accept). It is also low
during reset, initialization and MBIST, and for one cycle for a forced counter bubble.
Installs are handled the same way. ``inst_ready`` comes from a flop and falls when any
slice's 4-place install queue (``ins_space``) cannot take the installs in flight, and
during reset, initialization and MBIST. The install is registered at the east pins and
once more in front of the target slice.

Result arbiters
~~~~~~~~~~~~~~~

The top holds a 4-place forward queue and a 4-place miss queue for each slice. The slice
sends a result only against a credit (``fwd_credit``, ``miss_credit``), and the top
returns one credit for every place it frees. Each port has a round-robin arbiter over the
four queues in T5 and an output register in T6, which holds its contents while the
partner's ready is low. The inspection request carries the full 64-bit signature (the top
adds the slice index as bits 1:0) and the context word of its class.

Counters
~~~~~~~~

The packet and byte counters of the 128 classes are in two 128x64 two-port SRAMs, one
read and one write port each. Every accepted lookup adds 1 to its class's packet counter
and its length to the byte counter, starting in T3. A short read-add-write pipeline with
a bypass handles back-to-back packets of one class. The counters are 64 bits and wrap.

An AHB read of a counter's low word, or write of its high word, takes a slot in the
counter pipeline as if it were a packet, so the bypass
orders it with the packets around it. It waits for a cycle in which no packet enters the
pipeline. After 256 cycles without one, the top holds ``lkp_ready`` low for one cycle to
make the slot.

Context table
~~~~~~~~~~~~~

The inspection context table is a one-port 128x64 SRAM at the east end. It is read by
class for every request that goes to the inspection port and written from AHB. An AHB
access waits for a cycle in which the inspection path does not read the table, and the
inspection path leaves at least one such cycle in every 256.

Initialization
~~~~~~~~~~~~~~

After a core reset and after MBIST, every slice writes all 256 tag words to zero and the
top zeroes the counters and the context table in 128 cycles. Each slice reports no free
places while it initializes. The top accepts no lookup or install until every part has
finished, and ``STATUS.READY`` shows when that is.

Memory BIST
~~~~~~~~~~~

One March C- controller in the top tests all 27 macros in parallel at speed. It drives
the slices through their ``bist_*`` ports and the top's own wrappers directly. The
sequence runs over 256 addresses, and the 128-word macros ignore addresses with bit 7
set.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 1
     - either
     - write 0
   * - 2
     - up
     - read 0, write 1
   * - 3
     - up
     - read 1, write 0
   * - 4
     - down
     - read 0, write 1
   * - 5
     - down
     - read 1, write 0
   * - 6
     - either
     - read 0

The data is one background bit spread over the whole word. Each wrapper compares the read
data one cycle after the access and keeps a sticky fail flag, which clears when MBIST
starts. One run takes 2,560 access cycles, and ``bist_mode`` stays high for 6 cycles more
while the last compare results return from the slices. Starting MBIST clears every
pipeline, queue, pending table and free map as a core reset does, except in the AHB
slave, the register block and the controller itself. Initialization follows when MBIST
ends.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave runs on ``hclk`` and decodes a 4 KB window. All functional registers are in the
core domain behind one four-phase request and acknowledge handshake with two-flop
synchronizers in both directions. A register access therefore takes wait states. While
the slave sees the core in reset it answers every access with ERROR itself. ``hresetn``
is synchronized into ``clk`` to clear the core side of the handshake.

Neighbour bus
~~~~~~~~~~~~~

The neighbour's ingress-to-traffic-manager bus (512 data and 64 sideband bits) enters at
the south edge, is registered twice on ``clk`` in the centre of the arm and leaves at the
north edge. These 1,152 flops are never reset or clock gated, so neither of our resets
disturbs the bus.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 833 ps (1.2 GHz)
     - slices, top pipeline, bus registers, counters, MBIST
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - AHB-Lite slave, asynchronous to ``clk``
   * - both, in ``shift``
     - 10 ns (100 MHz)
     - scan shift

Both resets are active low and synchronous to their own clock. Every flop uses a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. ``rst_n`` is
registered once at the top's pins and again in each slice, so the slices enter and leave
reset one cycle after the top. This skew is harmless because a slice reports no free
places and sends nothing while it is in reset or initializing, and the top has cleared its
result queues by the time a slice can send again. While MBIST runs, the top holds its
result queues cleared for as long as ``bist_mode`` is high, so results sent in the cycle
before a slice sees ``bist_mode`` are discarded too.

The top's clock tree treats each slice's clock pin as a sink with the slice's own
insertion delay, taken from the routed slice, so the flops on both sides of a slice port
see the clock together. The slice port budgets are measured against that mean arrival, and
the flat timing run across the levels checks the result.

A core reset alone drops every packet inside the block and reinitializes it. An AHB reset
alone leaves traffic untouched and clears both ends of the handshake. The interface
specification gives what each port does in each reset and each reset's minimum length.

The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, both clocks at
10 ns).

Scan and clock gating
---------------------

Every flop is a scan flop. There are 21 chains, stitched by placement, each inside one
clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
     - Estimated length (flops)
   * - ``scan_in[4s+3:4s]``
     - slice ``s`` (s = 0 to 3)
     - ``clk``
     - about 2,000
   * - ``scan_in[19:16]``
     - top
     - ``clk``
     - about 1,500
   * - ``scan_in[20]``
     - top, AHB slave
     - ``hclk``
     - a few hundred

The lengths are estimates from the table sizes (about 8,000 flops a slice, and about
6,000 in the top including the 1,152 bus flops). The scan netlist gives the final
figures, and the longest chain sets the shift time (about 20 us a load at 100 MHz). No
chain ends on the first stage of a synchronizer. The scan ports are declared in the RTL
with the outputs tied low, and the flow inserts the chains.

The bus registers belong to the top's ``clk`` chains. In ``shift`` they shift scan data,
so ``nbr_out_*`` carries the chain contents and the bus is intact only in ``func``.

Clock gates are ICG cells behind ``fvc_clock_gate``, with the test enable on ``scan_en``,
so every gated clock runs during shift. SRAMs, clock gates and synchronizers sit behind
wrappers. Every SRAM's enables are forced off while ``scan_en`` is high.

Floorplan
---------

The die is square, about 270 um a side. The four slices sit in a 2x2 arrangement around
a cross-shaped spine, with ``u_slice0`` south-west, ``u_slice1`` south-east, ``u_slice2``
north-west and ``u_slice3`` north-east. The north slices are mirrored, so every slice's
ports face the horizontal arm.

* The horizontal arm is about 40 um tall. Its west end holds ingress, hash, counters, AHB
  and MBIST, its centre holds dispatch and the bus registers, and its east end holds the
  arbiters, the context SRAM and install dispatch. The top's SRAMs fit the arm (the
  128x64 two-port is 33.6 um tall and the context SRAM 21.6 um).
* The vertical arm is a plain channel of at most 12 um with the clock trunk and routing.
* Lookup, AHB and test pins are on the west edge and the forward, inspection and install
  pins on the east edge, in the arm's mouths on M4 and M6. The west edge needs 493 pins and
  the east edge 310, against about 1,450 M4 and M6 tracks in a 40 um mouth.
* The bus pins are on M7 along the south and north edges, with bit ``i`` at the same x on
  both. The bus crosses the slices straight on M7.
* Slices route on M1 to M6 with signal pins on M5 and power pins on their M6 straps. The
  top routes on M1 to M7. M8 and M9 carry power only.

Inside a slice, all six SRAMs stand in one row along the outer long edge, flush with the
core edge. Their pins are on one long side on M4, so they go in mirrored pairs whose pin
sides face a common channel of about 10 um. The channel holds the way compare and the
hold buffers. The verdict SRAM (84 um tall) takes the outer corner. The row is
4 x 16.72 + 16.72 + 8.36 = 92 um of macros plus three 10 um channels, 122 um of the
slice's 129 um.

Power
-----

* M1 and M2 carry the followpins. M5 and M6 straps cover the slices and the arm.
* The top has M7 straps across the die at a fixed pitch, with the bus tracks reserved
  between them. Every M7 strap drops a via stack onto each slice M6 strap that it crosses,
  and no via stack lands anywhere else, so the bus tracks stay clear.
* Wide M8 and M9 straps sit above. A VDD and a VSS M9 strap run side by side under every
  bump column.
* The bumps form a 50 um square array centred on the die, VDD and VSS alternating as a
  checkerboard, so every column holds both nets. At 270 um this is 6 x 6 bumps (18 of
  each net). Each bump is modelled as source points on its own net's straps within its
  20 um opening. These are the grid's feed points and the bump map.

M7 is vertical with a 64 nm pitch, so a slice 129 um wide has about 2,000 M7 tracks over
it. The 576 bus bits spread over the die width put about 275 of them over each slice,
14% of the tracks. The straps can take most of the rest, but they must sit between the
bus tracks because the bus pins are fixed.

For IR analysis the SRAMs count 1.5 mW for each 256x64 and 128x64, 2.5 mW for each
256x128 and 0.8 mW for each 256x32. That is 9.3 mW a slice and 4.5 mW in the top.

Budgets
-------

The sizes and margins below are derived from the requirements. Figures that rest on the
typical-only SRAM models are estimates.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Cycle at 1.2 GHz
     - 833
   * - Setup uncertainty
     - 25
   * - 5% OCV on the remaining 808 ps
     - about 40
   * - SRAM clock to data, 218 ps with 10% derate for the typical-only views (estimate)
     - 240
   * - Skew between SRAM clock pin and S3 flops, and setup (allowance)
     - about 80
   * - Left in S2 for wire, way compare and hit select
     - about 450

The paths we expect to be critical are the first CRC stage in T2 (an 80-input XOR
after the key's fanout), the S2 compare, the S3 allocate loop, the release engine's next
pointer from descriptor read data to read address, and the counter add.

Latency
~~~~~~~

The pipeline table counts 11 stages from the lookup handshake to ``fwd_valid``, four in
the top before the slice, five in the slice and two at the east end. The limit is 14. The
three spare cycles are kept for repeater registers that placement may call for.

Cells and area
~~~~~~~~~~~~~~

.. list-table:: Slice outline
   :header-rows: 1

   * - Item
     - Value
   * - Cell area (23,000 cells, estimate)
     - 3,300 um2
   * - SRAM area (4 x 702.2 + 1,404.5 + 351.1, from the macro sizes)
     - 4,564.6 um2
   * - Core at 53% utilization
     - about 14,800 um2
   * - Width minus height for a square die (40 um arm less 12 um channel, halved)
     - 14 um
   * - Outline (h x (h + 14) = 14,838)
     - about 129 x 115 um

The die follows from two slices plus the spine in each direction. The width is 2 x 129 +
12 = 270 um and the height is 2 x 115 + 40 = 270 um. Utilization is measured on the routed
slice as cells (buffers and taps included, fill and decap not) plus SRAMs over the core,
and must not exceed 53%. The outline is set from the scan netlist's cell area with the
growth measured to routing, and is frozen at RTL freeze.

The top's 18,000 cells (about 2,600 um2) and its three SRAMs (about 920 um2) use a
quarter of the spine's 13,500 um2. The spine is sized by the slices, not by the top.

IR drop
~~~~~~~

Static drop scales with current, so 3% at 1.25 times peak power is 3 / 1.25 = 2.4% at the
workload's peak power. The levels' drops add. The top takes 2.0%, from the bumps through
M9, M8 and M7 to the slice pins, and the slice takes 0.4% from its pins to its cells. The
slice has the smaller share because the top feeds each of its M6 straps from above at
every M7 crossing, so slice current runs at most half an M7 strap pitch along M6. A drop run on the first
top floorplan checks the split.

Throughput
~~~~~~~~~~

A slice spends one issue slot per lookup and two per install. A held packet costs a
descriptor write and a later read but no issue slot. In the workload (one packet per
cycle, one new flow in eight) each slice sees 1/4 lookup and 1/32 install per cycle, so
S1 is busy 0.25 + 2/32 = 31% of the time and the block keeps one packet per cycle in and
out.

A single flow at line rate is the hard case. If it has Q packets held and F free
descriptors when its install arrives, appends continue until the free count falls below
the drain mark, after which S1 stops and the engine reads every cycle. The entry frees
about Q + 2 (F - 32) cycles after the install, plus the pipeline. S1 is stopped for the
last Q + F - 32 of those cycles, and the whole port stalls with it, once per inspection
of such a flow.

Queue and credit depths
~~~~~~~~~~~~~~~~~~~~~~~

* Request queue, 16 places. The loop from a place freeing in S1 to a new lookup landing in
  it is 8 cycles (``req_space`` flop, ``lkp_ready`` flop, T1 to T4, S0, queue write). Eight
  places keep one slice at one lookup a cycle, and the other eight absorb install slots and
  short forward stalls.
* Install queue, 4 places. Installs to one slice follow each other at most every 4 cycles
  or so (read, two cycles for the way choice, write), and the credit loop through
  ``ins_space``, ``inst_ready`` and the two top registers is about 5 cycles. Two places
  would keep installs back to back, and four absorb a burst to one slice.
* Forward and miss credits, 4 each. A credit is out for 4 cycles (slice output flop, top
  queue write and pop, ``fwd_credit`` flop, slice input flop), so 4 credits let one slice
  send one result a cycle.
* Slice forward and miss queues, at least 6 places each. Rule 5 reserves a place in S1 and
  the result leaves the slice about five cycles later, so fewer places would hold one slice
  below one lookup a cycle. The credits alone cannot cover this, because a reserved place
  is held from S1 until its credit returns (about 8 cycles).

Drain mark
~~~~~~~~~~

The drain mark only needs to cover the four lookups in S1 to S4, which hold descriptors
already reserved when S1 stops. We set it at 32, an eighth of the descriptor store. We
expect the workload to hold far fewer than the 224 packets per slice that would bring the
free count down to the mark (an estimate until the ``workload`` run measures it), so
lookups keep issuing through every drain. A flow at line rate reaches it about
F - 32 cycles after its install, and the stop then lasts until its queue is empty.

Verification
------------

The specification and an SV transaction model come before the RTL. The top-level
testbench checks every output against that model, and the slice is tested in place by the
same bench. Its planned runs are ``workload``, ``latency``, ``install_race``,
``single_flow``, ``overflow``, ``backpressure``, ``resets``, ``ahb`` and ``mbist``. The
bench prints ``hit_latency_cycles`` (``latency`` run only), ``bus_latency_cycles``,
``lookups_per_cycle`` and ``results_per_cycle``. Two Murphi models, the install and
release protocol and the slice pipeline cycle by cycle, run under ``make model``. Project
scripts cover the scan shift simulation, a four-state reset check, flat timing across the
levels, the SLVT share (at most 25% of cells), slice utilization, IR summed over the
levels, and the floorplan and scan rules in CI.
