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
     - Synthesized cells
     - SRAM macros
   * - ``fvc_slice``
     - 4
     - 23,000 each
     - about 30,000 each at 16 pending entries
     - 4 x 256x64 (tags), 1 x 256x128 (verdicts), 1 x 256x32 (descriptors)
   * - ``fvc_top``
     - 1
     - 18,000 of its own
     - about 24,000 of its own
     - 2 x 128x64 two-port (counters), 1 x 128x64 (context)

The plan was about 110,000 placed cells and 27 macros. The synthesized counts
come from ``runs/slice-06-outline-16-entries.rst`` and
``runs/top-01-first-synthesis.rst``, and the budgets below say where they
moved the sizes. The ports, registers and the
outcome of every collision are specified in the interface specification, and the chip
team's notes are in the integration notes.

Data flow and pipeline
----------------------

A packet travels west to east along the horizontal arm of the spine. The top registers
the request at the west pins, hashes the key in two stages and registers the result in
front of the target slice. The slice returns a hit, holds the packet, or sends it out as a
miss. The east end of the top merges the four slices onto the forward and inspection
ports. The slice takes 6 cycles from its input flop to its output flop, and the forward
port makes up a cycle with a fall-through into its output register.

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
     - Request registered at the slice pins and written to the request queue.
     - 5
   * - S1
     - slice
     - Issue of one lookup, one install slot, one initialization write, or nothing. Set
       index to all five cache SRAMs.
     - 6
   * - S2
     - slice
     - SRAM read, way compare on the SRAM outputs, pending-table match.
     - 7
   * - S3
     - slice
     - Decision (hit, held, or new flow) with the allocate-and-match bypass. Verdict select
       and install way.
     - 8
   * - S4
     - slice
     - Hit pushed to the forward queue, held packet appended, or miss pushed to the miss
       queue.
     - 9
   * - S5
     - slice
     - Forward or miss output register, loaded from the queue or straight from S4.
     - 10
   * - T5, T6
     - top, east
     - Round-robin merge into the forward output register at the pins.
     - 11

The last column counts cycles from the lookup handshake (cycle 0) for a hit without
contention. A miss has no fall-through at the east end. It is queued in the top in cycle
11, its context is read in T5 in cycle 12, and ``insp_valid`` rises in cycle 13.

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

Replacement is tree pseudo-LRU with three bits per set in flops. The bits have no reset.
A set fills its invalid ways in order before it needs its first LRU choice, and those
fills write all three bits, so the reset value never matters. Bit 0 points to the least recently used pair (0 for ways 0 and 1, 1 for ways 2 and 3), bit
1 to the older way of ways 0 and 1, and bit 2 to the older way of ways 2 and 3. A use of a
way turns the bits on its path away from it. A lookup whose tag compare hits uses that
way in S3, and an install uses the way it will write in the S3 cycle of its read. An
install of a signature already in the set keeps its way. Otherwise the victim is the
lowest numbered invalid way, or else the way the bits point to.

Pending table
~~~~~~~~~~~~~

The pending table has ``PENDING_ENTRIES`` entries in flops. The default is 16, and the
slice works at any value from 16 to 30. Trial synthesis gave 29,714 cells at 16 entries,
32,537 at 24 and 35,840 at 30 (``runs/slice-01-cell-count.rst``), so 16 is the value
nearest the 23,000 estimate and is still about 29% above it. An entry is free, waiting or
draining, and holds signature bits 63:2, the head and tail descriptor pointers of its
queue and the latest verdict installed for its flow. Every lookup is compared with all
entries in S2. A new entry takes the lowest numbered free entry.

Holding queues and free map
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each live entry has a linked list in the 256x32 descriptor SRAM. A descriptor holds a
24-bit handle and an 8-bit next pointer. Every live entry owns an empty tail descriptor,
so an append is one write (the handle and a newly taken descriptor into the old tail) and
a release is one read of the head. A 256-bit free map in flops offers the next free
descriptor one cycle ahead, and a count of free descriptors is kept beside it.

Install
~~~~~~~

An install uses two issue slots. The read slot (cycle t) reads the set (four tags and the
verdict row). The install picks its way in S3 at t + 2, and the write slot in that same
cycle writes the tag of that way and the whole verdict row with the new verdict merged in.
Only one install is in progress per slice, so the next install read issues at t + 3 at
the earliest, and a slice takes at most one install every 3 cycles. A lookup can use slot
t + 1.

S1 issues, in this order of priority, an initialization write, an install write, an
install read and a lookup. The drain stop described below holds back lookups only, never
installs.

An install that matches a live entry, waiting or draining, loads its verdict into the
entry and sets it draining. The entry turns draining in the S3 cycle of the write slot,
after the cache has been written. An install with no live entry only writes the cache.

Release engine
~~~~~~~~~~~~~~

The release engine walks the queues of draining entries one entry at a time, taking them
in round-robin order from the entry last served. It stays on an entry until the entry is
freed or, while another entry drains, until it has made ``DRAIN_TURN`` (4) releases from
it. A turn cannot wait for the queue to empty, because a flow that keeps arriving keeps
its queue filled and would hold the engine without bound. The pick is registered, which
costs an idle cycle after each free or turn. The descriptor SRAM has one port, and the
appends from S4 have it first. The engine reads a descriptor in every cycle without an append write,
provided a forward place is left over after the lookups' reservations (rule 5). Each read
sends the held handle to the forward queue with the verdict that the entry holds in that
cycle and returns the head descriptor to the free map. The next pointer goes from the read
data straight to the next read address, so one queue can release one packet per free
cycle.

The release share bounds a release's wait for a forward place. A two-bit count runs
while some draining entry has packets queued and no release is made, and clears on each
release. When it reaches ``RELEASE_SHARE`` less one (3 cycles), S1 starts no lookup until
the next release. Lookups then leave the forward queue a place within a cycle or two,
because sends return one place a cycle. Hits at line rate into the slice keep three
lookups in every four cycles while a queue drains.

Lookups keep issuing while entries drain. The drain stop is set when some draining entry
has packets queued and fewer than ``DRAIN_MARK`` (32) free descriptors are left
unreserved. It then holds, with installs still going on, until no draining entry has
packets queued, and while it is set S1 starts no lookup. The hysteresis matters for a
flow at line rate. Without it every cycle would carry an append, the engine would never
get the port, and the entry would never be freed.

Output queues
~~~~~~~~~~~~~

The slice keeps its own forward queue and miss queue in front of its output flops, with
8 places each. Hits and releases go to the forward queue, which takes two pushes in a cycle
(a release first, then a hit), and new flows go to the miss queue. Rule 5 reserves places
in them. A result leaves its queue when the slice holds a credit for the top's queue of
the same kind, and a credit that arrives in a cycle can be spent in that cycle. With the
queue empty, a push goes straight to the output register.

Ordering rules
~~~~~~~~~~~~~~

These rules are what keep a flow's packets in order across an install. The two Murphi
models under ``make model`` are written against them.

#. A lookup that matches a live pending entry is appended to that entry's queue, whatever
   the cache returns.
#. Released packets leave in append order. Every install of a live flow, waiting or
   draining, replaces the entry's verdict, and each release reads the verdict at release
   time. A held packet therefore leaves with the latest install of its flow that reached
   the slice before its release, and a flow's verdict never goes back to an older install.
#. An entry is freed when it is draining, its queue is empty after the cycle's release
   read, no append to it is in S4, and neither a lookup nor an install write in S3 matches
   it. Because the entry turns draining only after its cache write, every later lookup
   finds the tag or the install window (rule 7). The install write in S3 must hold off
   the free, or its verdict would land on an entry freed in the same cycle.
#. A miss with no live entry allocates one, with a descriptor taken in S4 as the empty
   tail, and goes to inspection. Rule 5 guarantees that an entry is free, so there is no
   untracked miss.
#. S1 starts a lookup only when a free descriptor, a free pending entry, a forward-queue
   place and a miss-queue place are reserved for it and for every lookup already in S1 to
   S4. Each lookup gives back in S4 what its outcome does not use. With fewer than 4 free
   entries lookups therefore slow down, and a full table stops every lookup of the slice,
   hits included. Releases take the forward places left over, and the release share
   stops lookups after three cycles without a release. The slice applies
   back-pressure and never drops a packet.
#. An install with no live entry only writes the cache. An install whose signature is
   already in the cache overwrites that way's verdict, so a set never holds one
   signature twice.
#. The install window holds the signature and verdict of the install in progress from
   its read slot to the cycle after its write slot. A lookup in S3 with no live match
   that hits the window takes the installed verdict instead of the cache word it read,
   unless it matches a live entry (rule 1). An install that matches an entry allocated in
   the cycle before drains that entry through the allocate bypass.
#. One install per slice is in progress at a time, as described above. Two installs to
   one set therefore never write a verdict row read before the other's write.
#. The release engine reads a descriptor in every cycle without an append write and with
   a forward place left over, and serves the draining entries in turns of at most four
   releases. Lookups keep issuing during a drain, and S1 stops them only under the drain
   stop and the release share.

Allocate-and-match loop
~~~~~~~~~~~~~~~~~~~~~~~

A lookup must see the entry that the previous cycle's miss allocated. The CAM result from
S2 misses that entry, because the allocation is written at the end of the S3 cycle of the
lookup one ahead. S2 therefore also compares its signature with the one in S3. S3 combines
that compare with the allocate bit registered in S4, and its registered CAM result has
the entries freed in the previous cycle masked off. Three gates then lie between the
allocate register and its own input. The install write slot uses the same match.

Top
---

Ingress and dispatch
~~~~~~~~~~~~~~~~~~~~

T1 registers the key, handle and length at the west pins. The two CRC trees split the key
into four 80-bit segments, whose partial sums are registered in T2 and combined in T3.
T4 registers the request in front of the slice that signature bits 1:0 select.

The top sends a slice a request only when it knows the slice's 16-place request queue has
room. ``lkp_ready`` comes from a flop and never depends on the key offered. It is high
only when every slice's registered ``req_space`` is at least 8, the lookups that can
still reach one slice after the compare:

* one accepted while ``lkp_ready`` shows its new value,
* one on the pins in the cycle of the compare,
* four in T1 to T4,
* one in the slice's input flop,
* one that the slice counts but the top's copy of ``req_space`` does not show yet.

``lkp_ready`` is also low during reset, initialization and MBIST, and for one cycle for a
forced counter bubble. Installs are registered once at the east pins, decoded per slice
and sent to the slice's input flop. ``inst_ready`` comes from a flop and is high only when
every slice's ``ins_space`` covers the installs not yet counted in it: the one the new
``inst_ready`` admits, one that may be accepted in the present cycle, and those for that
slice in the install register now and in the cycle before. It is low during reset,
initialization and MBIST.

Result arbiters
~~~~~~~~~~~~~~~

The top holds a 4-place forward queue and a 4-place miss queue for each slice, one place
for each of the slice's 4 credits. The slice sends a result only against a credit
(``fwd_credit``, ``miss_credit``), and the top returns one credit for every place it
frees.

On the forward port, queued results go first, chosen by round robin from flops. A result
that arrives while all four forward queues are empty goes straight to the output register,
and its credit returns at once. When several arrive together, round robin picks one and
the rest are queued.

On the inspection port every miss is queued. T5 takes the round-robin winner and reads
its class's context, and T6 is a two-place buffer: the output register and a spare behind
it. ``insp_ready`` reaches only the two places' valid flags and the output register's
clock gate, and T5 issues only when the spare is empty, so the port keeps one request a
cycle without ``insp_ready`` reaching the arbiter. A request waiting in the spare when its
class's context is written reads the context again before it leaves. The inspection
request carries the full 64-bit signature (the top adds the slice index as bits 1:0) and
the context word of its class.

Both output registers hold their contents while the partner's ready is low. Their payload
loads whenever the register is free, so it may change while valid is low.

Counters
~~~~~~~~

The packet and byte counters of the 128 classes are in two 128x64 two-port SRAMs, one
read and one write port each. Every accepted lookup adds 1 to its class's packet counter
and its length to the byte counter, entering the counter pipeline after T2. The pipeline
reads, selects the newest value from the stages ahead, adds the low half and then the
high half with the carry, and writes. The counters are 64 bits and wrap.

Every operation reads and rewrites both tables at its class: a packet, a zeroing step
during initialization and a register access alike. A register read adds zero and a
register write loads one table, so forwarding treats all operations the same way.

An AHB read of a counter's low word, or write of its high word, takes a slot in the
counter pipeline as if it were a packet, so the forwarding orders it with the packets
around it. It issues in a cycle in which no packet and no zeroing step enters the
pipeline. After it has waited 256 cycles, the top holds ``lkp_ready`` low for one cycle,
and the hole reaches the counter pipeline three cycles later.

Context table
~~~~~~~~~~~~~

The inspection context table is a one-port 128x64 SRAM at the east end. It is read by
class for every request that goes to the inspection port and written from AHB. The port
serves zeroing first, then a register access, then the inspection read, which simply
reads again in the next cycle. A request in T5 whose kept word a register write may have
changed also reads again before it leaves.

Initialization
~~~~~~~~~~~~~~

After a core reset and after MBIST, every slice writes all 256 tag words to zero and the
top zeroes the counters and the context table in 128 cycles. Each slice reports no free
places while it initializes, and its ``req_space`` turns non-zero 259 cycles after
``rst_n`` rises at the slice. The top accepts no lookup or install until every part has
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
data one cycle after the access and keeps a sticky fail flag, which clears on a core reset
and when ``bist_mode`` rises. One run takes 2,568 cycles from the start to
``MBIST_DONE``: one settling cycle after ``bist_mode`` rises, 2,560 operations and 8
cycles while the last compare results return from the slices, with ``bist_mode`` high
throughout. Starting MBIST clears every pipeline, queue, pending table and free map as a
core reset does, except in the AHB slave, the register block and the controller itself.
Initialization follows when MBIST ends.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave runs on ``hclk`` and decodes a 4 KB window. All functional registers are in the
core domain behind one four-phase request and acknowledge handshake with two-flop
synchronizers in both directions. A register access therefore takes wait states. While
the slave sees the core in reset it answers every access with ERROR itself. ``hresetn``
is registered on ``hclk`` and that register is synchronized into ``clk``, so the crossing
does not carry the pin's input delay. The slave raises no request while that register is
still low. An access already issued to the core when ``hresetn``
arrives runs to completion there and its result is dropped. A request still up when
either reset ends is not issued again until the core side has seen it fall.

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
registered once at the top's pins (``core_rst_n``), which resets the register block, the
MBIST controller and the core side of the AHB handshake. The top's datapath reset is one
register of ``rst_n & ~bist_mode``. The ``lkp_ready`` and ``inst_ready`` flops also clear
from the raw ``rst_n`` pin. Each slice registers ``core_rst_n`` again and clears from one
more register, so the slices enter and leave reset two cycles after the top's datapath.
This skew is harmless because a slice reports no free places and sends nothing while it
is in reset or initializing, and results it sends in those two cycles reach top queues
that are still held in reset. While MBIST runs, the top holds its result queues cleared
for as long as ``bist_mode`` is high, so results sent in the cycle before a slice sees
``bist_mode`` are discarded too.

The replacement bits, the pending table's signatures, verdicts and pointers, and the
queue places have no reset. Valid bits and counters guard all of them.

The top's clock tree treats each slice's clock pin as a sink with the slice's own
insertion delay, taken from the routed slice, so the flops on both sides of a slice port
see the clock together. The slice port budgets are measured against that mean arrival, and
the flat timing run across the levels checks the result.

A core reset alone drops every packet inside the block and reinitializes it. An AHB reset
alone leaves traffic untouched and clears both ends of the handshake. The interface
specification gives what each port does in each reset and each reset's minimum length.

The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, both clocks at
10 ns).

Every data input of either level accepts an edge of up to 200 ps (10 to 90%) at its pin,
at every corner: the inputs' transition budget. Each level's Liberty view gives it as the
input's ``max_transition`` and gives the input's setup and hold as tables over its
transition at 0, 50, 100 and 200 ps, so that the level above is held to the budget by its
own sign-off and reads the constraint at the edge that its wires give. A level's own
sign-off drives its inputs with a ``BUFx4_ASAP7_75t_L``. Flat timing holds every pin of
the whole design within its library's slew and capacitance limits (320 ps and the
cells' own), since a slow edge at a slice pin is inside neither level's own sign-off.

Every output of the block gives the same 200 ps at most at its load (10 fF, 20 fF on the
inspection and install outputs), which the top's constraints set as the output's
``max_transition``, so that the top's sign-off checks it. Each output has a buffer next
to its pin, except on the bus, whose output buffers drive the M7 wire across a slice
from the arm's edge and are sized for it.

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
     - at most 1,757
   * - ``scan_in[19:16]``
     - top
     - ``clk``
     - about 1,500
   * - ``scan_in[20]``
     - top, AHB slave
     - ``hclk``
     - a few hundred

The slice figure is from the placed 16-entry slice, which has 7,025 scan flops
(``runs/slice-06-outline-16-entries.rst``). The top's chains are not stitched yet, and
its figures are estimates from the 6,443 flops of its synthesis, the 1,152 bus flops
included. The longest chain sets the shift time (under 20 us a load at 100 MHz). No
chain ends on the first stage of a synchronizer. The scan ports are declared in the RTL
with the outputs tied low, and the flow inserts the chains.

The bus registers belong to the top's ``clk`` chains. In ``shift`` they shift scan data,
so ``nbr_out_*`` carries the chain contents and the bus is intact only in ``func``.

Clock gates are ICG cells behind ``fvc_clock_gate``, with the test enable on ``scan_en``,
so every gated clock runs during shift. SRAMs, clock gates and synchronizers sit behind
wrappers. Every SRAM's enables are forced off while ``scan_en`` is high.

``scan_en`` switches between shift and capture on the 10 ns cycle of ``shift``, and the
``shift`` constraints time that switch. They leave ``scan_en`` free, so every scan
multiplexer, clock-gate test enable and SRAM enable sees it rise and fall. The budget is
split as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget after the ``clk`` or ``hclk`` edge (SS)
     - Timed by
   * - Chip, to the block's ``scan_en`` pin
     - 4 ns
     - the chip's constraints
   * - Top's tree, to the slices' pins and the top's own flops
     - 3 ns to the slices' pins
     - the top's ``shift`` sign-off, through the slice's view
   * - Slice's tree, from its pin to its flops
     - the rest of the cycle, less uncertainty and setup
     - the slice's ``shift`` sign-off (input delay 7 ns)

The top's sign-off and flat timing check the sum, which must reach every flop before the
next capture edge. ``scan_en`` is held for at least 0 ns after the edge, like every
other input. The functional mode holds it low.

In ``shift`` the chip drives ``clk`` and ``hclk`` from one scan clock, in phase at the
block's pins. The ``shift`` constraints therefore time paths between the two clocks as
synchronous at 10 ns, so ``scan_en`` reaches the AHB chain's flops on ``hclk`` under the
same budget as the rest. Hold between the clocks is dropped only from the launch
registers of the listed crossings, where a synchronizer or a qualified capture takes any
arrival, and the test patterns must mask scan captures across the two clocks.

Floorplan
---------

The die is square, 302.3 um a side (see Cells and area). The four slices sit in a 2x2 arrangement around
a cross-shaped spine, with ``u_slice0`` south-west, ``u_slice1`` south-east, ``u_slice2``
north-west and ``u_slice3`` north-east. The north slices are mirrored, so every slice's
ports face the horizontal arm.

* The horizontal arm is about 40 um tall. Its west end holds ingress, hash, AHB and
  MBIST, its centre holds dispatch, the bus registers and the counter pipeline, and its
  east end holds the arbiters, the context SRAM (21.6 um tall) and install dispatch.
* The vertical arm is a channel of at most 12 um with the clock trunk and routing. The two
  counter tables (128x64 two-ports, 8.36 x 33.6 um) stand in it, one in each half, each
  with one end on the arm and its pin edge west, facing a 3.4 um gap of no cells. Upright
  in the arm they left its east-west traffic only M6 and two 3.2 um gaps, and global
  routing could not clear (runs/top-06); in the channel it ends with no overflow
  (runs/top-07).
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
slice's 146 um width.

Power
-----

* M1 and M2 carry the followpins. M5 and M6 straps cover the slices and the arm.
* The top has M7 straps across the die at a fixed pitch, with the bus tracks reserved
  between them. Every M7 strap drops a via stack onto each slice M6 strap that it crosses,
  and no via stack lands anywhere else, so the bus tracks stay clear.
* Wide M8 and M9 straps sit above. A VDD and a VSS M9 strap run side by side under every
  bump column.
* The bumps form a 50 um square array centred on the die, VDD and VSS alternating as a
  checkerboard, so every column holds both nets. At 302.3 um this is 6 x 6 bumps (18 of
  each net), the outer ones 26.1 um from the die edges. Each bump is modelled as source points on its own net's straps within its
  20 um opening. These are the grid's feed points and the bump map.

M7 is vertical with a 64 nm pitch. On the floorplan built around a 152 um slice, 2,375
M7 tracks lie over a slice, the straps block 300 of them and the bus takes 277 bits, 13%
of the free tracks (``runs/top-02-floorplan-and-grid.rst``). The 146 um slice has about
4% fewer tracks, and the bus bits over it fall in proportion. The straps must sit between the bus tracks
because the bus pins are fixed.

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

A hit takes 11 cycles from the lookup handshake to ``fwd_valid``: four in the top before
the slice, six in the slice from its input flop in cycle 5 to its output flop in cycle 10,
and one at the east end, where the fall-through loads the forward output register. The
limit is 14, and the ``latency`` run measures 11. The three spare cycles are kept for
repeater registers that placement may call for. A miss reaches ``insp_valid`` in cycle
13, because it is always queued and its context is read on the way.

Cells and area
~~~~~~~~~~~~~~

The plan sized the slice from the estimate of 23,000 cells.

.. list-table:: Planned slice outline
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

The slice came to about 36,000 cells at its first synthesis with 24 pending entries, and
to 29,756 cells (4,161 um2) at the 16 entries of its default, still about 29% above the
estimate. The outline was therefore set from the measured area instead
(``runs/slice-02-first-placement.rst``, redone at 16 entries in
``runs/slice-06-outline-16-entries.rst``):

.. list-table:: Slice outline from the 16-entry synthesis
   :header-rows: 1

   * - Item
     - Value
   * - Scan netlist (4,161 um2 plus 7,025 flops x 0.0729 um2 for the scan flop)
     - 4,673 um2
   * - Growth to routing, 18% (the trial clock tree measured 12.6%)
     - 5,514 um2
   * - SRAM area
     - 4,565 um2
   * - Core at 53% utilization
     - 19,017 um2
   * - Core, rounded to 486 rows and 2,690 sites
     - 145.26 x 131.22 um
   * - Outline with 0.54 um margins
     - 146.34 x 132.30 um

The outline was then frozen with the RTL, from the routed slice of run slice-11: 5,056.2 um2
of cells and 4,564.6 um2 of SRAM need a core of 18,152 um2 at 53%. The frozen outline is
143.01 x 128.97 um, still 14.04 um wider than tall (``runs/slice-12-freeze-outline.rst``).
Its core keeps one row and five sites from each die edge, so it holds 475 rows of 2,638
sites (142.45 x 128.25 um, 18,270 um2).

The die follows from two slices plus the spine in each direction. Its side is
2 x 143.01 + 12 + 2 x 2.16 = 302.34 um, rounded down to whole sites as 302.29 um (the
2.16 um are the top's core margins), and the arm is 40.0 um tall. Utilization is
measured on the routed slice as cells (buffers and taps included, fill and decap not)
plus SRAMs over the core, and must not exceed 53%.

The top's own cells came to about 24,000 at first synthesis (3,718 um2) against the
18,000 planned (``runs/top-01-first-synthesis.rst``), mostly flops of the bus and the
result queues. With its three SRAMs (about 920 um2) they use under a third of the spine's
15,600 um2. The spine is sized by the slices, not by the top.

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
out. With every lookup in one slice, an install costs the port about 2.25 lookup cycles,
because ``lkp_ready`` waits for 8 free places in the slice's request queue and the queue
then runs dry for a cycle after about one install in four. The top's ``one_slice`` unit
bench (``tests/unit/fvc_top_run.sh one_slice``) measures 2.25 at one install in 64 cycles
and at one in 32.

A single flow at line rate is the hard case. If it has Q packets held and F free
descriptors when its install arrives, appends continue after the install, and the engine
can read only in a cycle without one. The release share makes such cycles. After three
cycles without a release S1 stops, the lookups in S2 to S4 still append for three
cycles, and the engine then reads in the four cycles before the lookups issued after its
first release reach S4. In every ten cycles the flow gets six lookups and the engine four
releases, so the free count falls by one descriptor in about five cycles, and the port
takes about 0.6 lookups per cycle. The drain stop sets about 5 (F - 40) cycles after the
install, because about 8 descriptors go in the 14 cycles before the first release. S1 is
then stopped until the queue is empty, for about Q + F - 32 cycles plus the pipeline, and
the whole port stalls with it, once per inspection of such a flow.

.. list-table:: One flow offered in every cycle, all to slice 0, times from the install's transfer (``one_slice`` unit bench)
   :header-rows: 1

   * - Q held at the install
     - F free
     - Drain stop after (cycles)
     - Entry freed after (cycles)
     - Port stall (cycles)
   * - 5
     - 249
     - 1,052
     - 1,279
     - 237
   * - 30
     - 224
     - 931
     - 1,160
     - 238
   * - 60
     - 194
     - 781
     - 1,010
     - 238
   * - 120
     - 134
     - 481
     - 710
     - 238

Queue and credit depths
~~~~~~~~~~~~~~~~~~~~~~~

* Request queue, 16 places. The top keeps ``lkp_ready`` high only while every slice has
  at least 8 free places, one for each lookup that can reach the slice after the compare
  (see Ingress and dispatch). The other eight absorb install slots and short forward
  stalls.
* Install queue, 4 places. Installs to one slice issue at most every 3 cycles (read, way
  choice, write), and the credit loop through ``ins_space``, ``inst_ready``, the top's
  install register and the slice's input flop is about 5 cycles. Two places would keep
  installs back to back, and four absorb a burst to one slice.
* Forward and miss credits, 4 each. The loop through the top's queue or fall-through, the
  credit flop and the slice's input flop is 4 cycles, and a credit can be spent in the
  cycle it arrives, so 4 credits let one slice send one result a cycle.
* Slice forward and miss queues, 8 places each. Rule 5 reserves a place in S1, and the
  place frees when its result is sent, 4 cycles later at best. The four lookups in S1 to
  S4 therefore hold up to four places at line rate, and releases need places beyond them.

Drain mark
~~~~~~~~~~

The drain mark only needs to cover the four lookups in S1 to S4, whose descriptors are
already reserved when S1 stops, and the count it compares leaves those reservations out.
We set it at 32, an eighth of the descriptor store. We
expect the workload to hold far fewer than the 224 packets per slice that would bring the
free count down to the mark (an estimate until the ``workload`` run measures it), so
lookups keep issuing through every drain. A flow at line rate reaches it about
5 (F - 40) cycles after its install (see Throughput), and the stop then lasts until its
queue is empty.

Verification
------------

The specification and an SV transaction model (``tb/fvc_model.sv``) come before the RTL.
The top-level testbench checks every output against that model, and the slice is tested in
place by the same bench. Its runs are listed in the bench's plusargs in ``design.json``:
``workload``, ``latency``, ``install_race``, ``single_flow``, ``overflow``,
``backpressure``, ``resets``, ``ahb``, ``mbist``, ``cache``, ``release_turns`` and
``lru_race``. The last two run after ``backpressure`` and ``cache`` in one run each
(``+and=``), after both resets again, because the sign-off takes at most 12 runs.
``make bench`` runs them all. The bench
prints ``hit_latency_cycles`` (``latency`` run only), ``bus_latency_cycles``,
``lookups_per_cycle`` and ``results_per_cycle``. Two Murphi models, the install and
release protocol and the slice pipeline cycle by cycle, run under ``make model`` and are
described in the holding and release protocol models. Project scripts cover the scan
shift simulation, a four-state reset check, flat timing across the levels, the SLVT share
(at most 25% of cells), slice utilization, IR summed over the levels, and the floorplan
and scan rules, the slice's in CI and the top's in ``make checks``.
