Betanzos-FVC interface
======================

Betanzos-FVC takes packet keys from the parser on the west edge and returns each packet
once, either on the forward port with its flow's verdict or on the inspection port as the
first packet of a flow that must be inspected. The inspection engine installs verdicts on
the install port. A fabric master reads and writes the registers over AHB-Lite on its own
clock, and a neighbour's bus passes through from south to north. This document gives what
is seen at the ports of ``fvc_top`` and ``fvc_slice`` and in the registers.

Transfers
---------

Every stream port uses valid and ready. A transfer happens at a rising edge of ``clk`` at
which valid and ready are both high. The block's own valid outputs never wait for ready,
and their payload holds until the transfer, except when a core reset or MBIST withdraws
them. The payload of ``fwd_*`` and ``insp_*`` may change while valid is low. The block needs no such rule from its partners. Its ready outputs come from flops
and never depend on any input in the same cycle.

A cycle means a ``clk`` cycle unless ``hclk`` is named. "Cycle 0" is the cycle that ends
with the transfer in question.

Top ports
---------

The budget is the share of the cycle used outside the block (input or output delay), with
a minimum of 0 on every port. In ``shift`` every port has 4 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 7 50 10

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.2 GHz
     -
   * - ``rst_n``
     - in
     - 1
     - clk
     - Core reset, active low, synchronous
     - 415 ps
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 400 MHz, asynchronous to ``clk``
     -
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, synchronous
     - 1.25 ns
   * - ``scan_en``
     - in
     - 1
     - clk
     - High selects ``shift``
     - 415 ps
   * - ``scan_in``
     - in
     - 21
     - clk, hclk
     - Scan chain inputs (bit 20 on ``hclk``)
     - 415 ps
   * - ``scan_out``
     - out
     - 21
     - clk, hclk
     - Scan chain outputs, no function in ``func``
     - 415 ps
   * - ``lkp_valid``
     - in
     - 1
     - clk
     - A lookup is offered
     - 290 ps
   * - ``lkp_ready``
     - out
     - 1
     - clk
     - The block can accept a lookup
     - 290 ps
   * - ``lkp_key``
     - in
     - 320
     - clk
     - Flow key, layout in the specification
     - 290 ps
   * - ``lkp_handle``
     - in
     - 24
     - clk
     - Packet handle, returned unchanged
     - 290 ps
   * - ``lkp_length``
     - in
     - 14
     - clk
     - Packet length in bytes, added to the byte counter
     - 290 ps
   * - ``fwd_valid``
     - out
     - 1
     - clk
     - A packet leaves with a verdict
     - 330 ps
   * - ``fwd_ready``
     - in
     - 1
     - clk
     - The forward path can take it
     - 330 ps
   * - ``fwd_handle``
     - out
     - 24
     - clk
     - Handle of the packet
     - 330 ps
   * - ``fwd_verdict``
     - out
     - 32
     - clk
     - Verdict of the packet's flow, as installed
     - 330 ps
   * - ``insp_valid``
     - out
     - 1
     - clk
     - A packet goes to inspection
     - 415 ps
   * - ``insp_ready``
     - in
     - 1
     - clk
     - The inspection engine can take it
     - 415 ps
   * - ``insp_handle``
     - out
     - 24
     - clk
     - Handle of the packet
     - 415 ps
   * - ``insp_signature``
     - out
     - 64
     - clk
     - Signature of the packet's key
     - 415 ps
   * - ``insp_context``
     - out
     - 64
     - clk
     - ``CONTEXT`` word of the packet's class
     - 415 ps
   * - ``inst_valid``
     - in
     - 1
     - clk
     - A verdict is offered for a signature
     - 415 ps
   * - ``inst_ready``
     - out
     - 1
     - clk
     - The block can accept an install
     - 415 ps
   * - ``inst_signature``
     - in
     - 64
     - clk
     - Signature of the flow
     - 415 ps
   * - ``inst_verdict``
     - in
     - 32
     - clk
     - Verdict, opaque to the block
     - 415 ps
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 51
     - hclk
     - AHB-Lite slave inputs
     - 1.25 ns
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - 34
     - hclk
     - AHB-Lite slave outputs, from flops
     - 1.25 ns
   * - ``nbr_in_data``, ``nbr_in_side``
     - in
     - 512, 64
     - clk
     - Neighbour bus in, south edge
     - 415 ps
   * - ``nbr_out_data``, ``nbr_out_side``
     - out
     - 512, 64
     - clk
     - Neighbour bus out, north edge
     - 415 ps

Slice ports
-----------

Every slice input goes to a flop first and every output comes from a flop. The budget is
the outside share of the 833 ps cycle against the mean clock arrival, and the inside share
holds one flop and a wire. ``scan_*`` has 4 ns in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 56 10

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``clk``
     - in
     - 1
     - Core clock
     -
   * - ``rst_n``
     - in
     - 1
     - Core reset from a top flop, registered again inside. The slice clears from one more
       register.
     - 400 ps
   * - ``req_valid``
     - in
     - 1
     - One lookup, sent only when the queue has a place for it
     - 400 ps
   * - ``req_signature``
     - in
     - 62
     - Signature bits 63:2 (bits 1:0 equal the slice index)
     - 400 ps
   * - ``req_handle``
     - in
     - 24
     - Packet handle
     - 400 ps
   * - ``req_class``
     - in
     - 7
     - Class of the packet, returned with a miss
     - 400 ps
   * - ``req_space``
     - out
     - 5
     - Free places in the 16-place request queue
     - 400 ps
   * - ``ins_valid``
     - in
     - 1
     - One install, sent only when the queue has a place for it
     - 400 ps
   * - ``ins_signature``
     - in
     - 62
     - Signature bits 63:2
     - 400 ps
   * - ``ins_verdict``
     - in
     - 32
     - Verdict
     - 400 ps
   * - ``ins_space``
     - out
     - 3
     - Free places in the 4-place install queue
     - 400 ps
   * - ``fwd_valid``
     - out
     - 1
     - A hit or a released packet, sent only against a credit
     - 400 ps
   * - ``fwd_handle``
     - out
     - 24
     - Handle
     - 400 ps
   * - ``fwd_verdict``
     - out
     - 32
     - Verdict
     - 400 ps
   * - ``fwd_credit``
     - in
     - 1
     - One pulse for each place the top frees in this slice's forward queue
     - 400 ps
   * - ``miss_valid``
     - out
     - 1
     - The first packet of a new flow, sent only against a credit
     - 400 ps
   * - ``miss_signature``
     - out
     - 62
     - Signature bits 63:2 (the top adds the slice index)
     - 400 ps
   * - ``miss_handle``
     - out
     - 24
     - Handle
     - 400 ps
   * - ``miss_class``
     - out
     - 7
     - Class, for the context read
     - 400 ps
   * - ``miss_credit``
     - in
     - 1
     - One pulse for each place the top frees in this slice's miss queue
     - 400 ps
   * - ``bist_mode``
     - in
     - 1
     - High while MBIST runs. The SRAMs belong to the controller and the slice is cleared
       as by a reset.
     - 400 ps
   * - ``bist_ce``, ``bist_we``
     - in
     - 1, 1
     - Access and write strobes
     - 400 ps
   * - ``bist_addr``
     - in
     - 8
     - Word address
     - 400 ps
   * - ``bist_data``
     - in
     - 1
     - Background bit, write data on a write and expected data on a read
     - 400 ps
   * - ``bist_fail``
     - out
     - 6
     - Sticky fail flags (bits 0 to 3 tag ways 0 to 3, bit 4 verdicts, bit 5
       descriptors), cleared by reset and when ``bist_mode`` rises
     - 400 ps
   * - ``scan_en``
     - in
     - 1
     - Shift mode
     - 400 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - Scan chains (outputs tied low in the RTL)
     - 400 ps

``req_space`` and ``ins_space`` show the queue as of the previous cycle, counting a push
in that cycle, and the top counts the requests it has sent that they do not show yet. The
slice holds both at 0, and ``fwd_valid`` and ``miss_valid`` low, from the third ``clk``
edge at which ``rst_n`` is sampled low, or ``bist_mode`` high, at the slice's pin, until
the initialization that follows has finished. A result may still leave in the two cycles
before. ``req_space`` turns non-zero 259 cycles after ``rst_n`` rises at the slice. The
``bist_*`` ports have meaning only while ``bist_mode`` is high. The slice starts with 4
credits for each of ``fwd`` and ``miss`` after reset and after MBIST, and can spend a
credit in the cycle its pulse arrives at the input flop. A request takes 6 cycles from
the slice's input flop to its output flop (input flop in cycle a, a hit's ``fwd_valid``
in cycle a + 5). ``fvc_slice`` has one parameter, ``PENDING_ENTRIES``
(default 16, legal from 16 to 30), and is instantiated without an override.

Lookups and results
-------------------

* Every accepted lookup leaves exactly once, on the forward port or on the inspection
  port, unless a core reset or MBIST drops it first.
* A lookup goes to the inspection port when its flow has neither a cached verdict nor a
  live pending entry in its slice. Every other lookup leaves on the forward port.
* ``insp_signature`` is the signature of the key, and ``insp_context`` is the class's
  ``CONTEXT`` word when the request is read out (see below).
* A hit without contention drives ``fwd_valid`` exactly 11 cycles after its lookup's
  transfer (the transfer ends cycle 0, ``fwd_valid`` is high in cycle 11). A new flow
  without contention drives ``insp_valid`` in cycle 13. Without contention means the
  block has been ready and idle for 16 cycles before, no other lookup or install is
  accepted until the result leaves, and ``fwd_ready`` and ``insp_ready`` are high.
* Results of different flows may leave in any order. For one flow see below.
* A held packet waits for its flow's install for as long as it takes. A flow that is never
  installed keeps its pending entry and descriptors. Every lookup in flight in a slice
  reserves an entry, so with fewer than 4 free entries the slice's lookups slow down, and
  with its table full the slice starts no lookup at all, hits included, until an install
  frees an entry. Because ``lkp_ready`` covers all four slices, the whole port then
  stops.
* Releases and hits of other flows meet at the slice's forward queue. A release takes a
  forward place that the lookups in flight have not reserved, and pushes ahead of a hit
  in the same cycle. After three cycles without a release while a draining queue holds
  packets, the slice starts no lookup until its next release. While the slice sends a
  forward result every cycle, releases therefore get at least one forward place in every
  five cycles, whatever the offered load.
* The wait of a held packet is bounded while ``fwd_ready`` stays high and the other
  slices send no forward results. The k-th packet held for a flow (k from 1) leaves on
  the forward port at most 48 + 5k cycles after the transfer of the install that its
  flow's queue drains on, while it is the only entry of its slice draining. Here k counts
  every packet appended to the flow's entry, also those appended after the install. When
  other entries of the slice drain too, the bound is 48 + 5k + 22 (D - 1) ceil(k / 4)
  cycles, where D is the largest number of the slice's entries draining at once between
  the install and the packet's departure. The slice serves its draining entries in turns
  of at most four releases, and each other entry's turn takes at most four release places
  and two cycles to change entries. These bounds hold for any offered load into the slice
  up to one lookup a cycle, and so at the port's 1.19 Gpps (125 lookups in 126 cycles at
  1.2 GHz).
  The 48 cycles cover ``INSTALL_SETTLE``, the 8 places of the slice's forward queue and
  the path to the port. Below an offered load of one lookup in two cycles the share
  rarely acts, because the forward queue then has places left over for releases.
* The share costs the hitting flow a quarter of its slice's lookup cycles while a queue
  drains under hits at line rate, so a queue of Q packets takes about Q lookups from the
  port, as the flow's own drain does.
* ``nbr_out_data`` and ``nbr_out_side`` in cycle c + 2 equal ``nbr_in_data`` and
  ``nbr_in_side`` in cycle c, in every cycle of ``func``, whatever the resets, MBIST or
  traffic do.

Installs
--------

An install offers a 64-bit signature and a 32-bit verdict. The inspection engine may
install any signature at any time, whether or not the block asked for it. Installs to one
slice take effect in the order of their transfers, and a slice takes at most one install
every 3 cycles. ``INSTALL_SETTLE`` is 32 cycles. A lookup accepted at least 32 cycles
after an install's transfer is judged by that install or a later one, or goes to
inspection if the flow's way was evicted since. Lookups accepted earlier may still get the
flow's earlier verdict. The slice's measured worst case is 10 cycles from its ``ins``
input flop, which the install reaches 2 cycles after its transfer, and the 32 cycles leave
room for installs queued ahead of it in the same slice.

Registers
---------

The slave decodes ``haddr[11:0]`` (4 KB) and holds 32-bit registers.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CTRL``
     - W
     - 0
     - Bit 0 ``MBIST_START``. Writing 1 starts MBIST unless it is already running. Other
       bits are ignored. Reads return 0.
   * - 0x004
     - ``STATUS``
     - R
     - 0
     - Bit 0 ``READY``, bit 1 ``MBIST_BUSY``, bit 2 ``MBIST_DONE``, bit 3 ``MBIST_PASS``,
       bits 31:4 zero
   * - 0x008
     - ``MBIST_FAIL``
     - R
     - 0
     - Bits 26:0 fail map of the last MBIST run, bits 31:27 zero
   * - 0x00C
     - ``ID``
     - R
     - 0x46564301
     - Constant
   * - 0x010 to 0x3FC
     - none
     - R
     - 0
     - Reads return 0, writes are ignored
   * - 0x400 + 8c, +4
     - ``PKT_COUNT[c]``
     - RW
     - 0 after initialization
     - Packet counter of class c (0 to 127), low word then high word
   * - 0x800 + 8c, +4
     - ``BYTE_COUNT[c]``
     - RW
     - 0 after initialization
     - Byte counter of class c
   * - 0xC00 + 8c, +4
     - ``CONTEXT[c]``
     - RW
     - 0 after initialization
     - Inspection context of class c

Writes to read-only registers are ignored and answered OKAY.

.. list-table:: STATUS and MBIST_FAIL fields
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - ``READY``
     - 1 when initialization has finished and MBIST is not running. Lookups and installs
       are accepted only then.
   * - ``MBIST_BUSY``
     - 1 from the start of MBIST until its fail map is captured
   * - ``MBIST_DONE``
     - Set when a run ends, cleared by the next start and by a core reset
   * - ``MBIST_PASS``
     - Valid with ``MBIST_DONE``. 1 when the fail map is all zero.
   * - ``MBIST_FAIL`` bit 6s + k
     - Slice s (0 to 3), macro k (0 to 3 tag ways, 4 verdicts, 5 descriptors)
   * - ``MBIST_FAIL`` bits 24, 25, 26
     - Packet counters, byte counters, context table

Counters
~~~~~~~~

Every accepted lookup adds 1 to ``PKT_COUNT`` and ``lkp_length`` to ``BYTE_COUNT`` of its
class (key bits 310:304), whether it hits, is held or goes to inspection. The counters are
64 bits and wrap.

64-bit access
~~~~~~~~~~~~~

The three tables have 64-bit words and are accessed through one holding register and one
sample register, common to all tables.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Access
     - Effect
   * - Write low word
     - The holding register takes ``hwdata``. The table is not touched.
   * - Write high word
     - The table word becomes ``{hwdata, holding register}`` in one write. The holding
       register keeps its value.
   * - Read low word
     - The whole table word is read once into the sample register, and its low half is
       returned.
   * - Read high word
     - The high half of the sample register is returned. The table is not touched.

Both registers are zeroed by a core reset and kept through an AHB reset. Software writes
the low word first and reads the low word first. A high-word access after an access to
another word uses whatever the two registers hold.

Responses
~~~~~~~~~

A transfer is an address phase with ``hsel``, ``hready`` and ``htrans[1]`` high. IDLE and
BUSY get a zero-wait OKAY. Every transfer takes wait states, because the registers sit in
the core domain. An ERROR response is always two cycles, the first with ``hreadyout`` low
and the second with it high, and ``hresp`` high in both.

``hrdata`` takes the result of an access that reached the core in the ``hclk`` cycle
before its response (OKAY or ERROR) begins, and keeps it until the next such access. The
result is the read data of an OKAY read, and zero after a write or a table access refused
by the core. An ERROR for the size or alignment, or while the slave sees the core in
reset, comes from the slave itself and leaves ``hrdata`` unchanged. ``hresetn`` zeroes it.

.. list-table:: Wait states with no traffic, over the phase between the clocks (``registers`` unit bench)
   :header-rows: 1
   :widths: 60 20 20

   * - Access
     - Read
     - Write
   * - ``CTRL``, ``STATUS``, ``ID`` and other registers below 0x400
     - 5
     - 6
   * - Counter, low word (read samples the table, write fills the holding register)
     - 7 to 8
     - 6
   * - Counter, high word (read from the sample, write stores the table word)
     - 5
     - 8 to 9
   * - Context, low word
     - 6 to 7
     - 6
   * - Context, high word
     - 5
     - 7 to 8

The figures hold for an access after at least one idle cycle, at any phase. The top's
``registers`` unit bench (``tests/unit/fvc_top_run.sh registers``) runs each kind at every
phase of ``clk`` against ``hclk`` in 1 ps steps, and the lower figure of a range shows
only within a few picoseconds of the phases at which the edges of the two clocks meet. A
read whose address phase falls in the last cycle of the transfer before it takes one more
wait state, because the slave raises its request only once the previous acknowledge has
fallen.

A counter access that must wait for a forced lookup bubble takes up to about 90 more wait
states (95 in all in the ``ahb`` run).

The data phase of a transfer ends within 6 ``hclk`` cycles plus 275 ``clk`` cycles after
its address phase, at any ratio of the clocks. The bound adds up the handshake:

* The slave raises its request within 1 ``hclk`` cycle and 3 ``clk`` cycles. A write
  first takes its data, and an access right behind another waits for the previous
  acknowledge to fall.
* The core acknowledges within 272 ``clk`` cycles of the request. This is the counter
  access that waits for its forced bubble (see One class): 5 cycles through the request
  synchronizer and the register block, 256 cycles of waiting, 4 until the hole reaches the
  counter pipeline and 7 through the pipeline and back. Every other access takes less.
* The response ends within 5 ``hclk`` cycles of the acknowledge (up to 3 until the slave
  sees it, the cycle in which ``hrdata`` first shows the result, and the response).

At the stated clocks the bound is 97 ``hclk`` cycles, so every transfer ends within 128.
The one exception is the first access after an AHB reset that cut an access already taken
by the core. The core finishes the cut access before it takes the next one, which can add
up to 272 ``clk`` cycles (188 ``hclk`` cycles in all at the stated clocks). Under hits at
line rate with no gap the ``registers`` unit bench measures a longest data phase of 96
``hclk`` cycles at the stated clocks and 554 with a 5 ns ``clk``. A counter read right
after an AHB reset of the minimum length, which cut another counter read 10 to 40 ``hclk``
cycles into its data phase, took 140 to 170 ``hclk`` cycles at the stated clocks.

A transfer gets ERROR, and changes nothing, in these cases:

* ``hsize`` is not 2 (word), or ``haddr[1:0]`` is not 0.
* The slave sees the core in reset (see Resets).
* The offset is 0x400 or above while initialization or MBIST is running. This covers
  every word of the three tables, and the holding and sample registers stay unchanged.

Every other transfer gets OKAY. ``CTRL``, ``STATUS``, ``MBIST_FAIL``, ``ID`` and the
unused offsets answer during initialization and MBIST as at any other time.

Where requests meet
-------------------

One flow
~~~~~~~~

* Packets of one flow that leave on the forward port leave in the order of their lookup
  transfers. This holds across hits, held packets, draining queues and re-installs.
* While a flow has a live pending entry, no other packet of that flow goes to inspection.
  Packets accepted before its install takes effect are held and leave, in order, with the
  install's verdict.
* A held packet leaves with the verdict that its entry holds when it is released. That is
  the verdict of the latest install of the flow to reach the slice before the release, and
  every install whose transfer came at least ``INSTALL_SETTLE`` cycles before the release
  has reached it.
* Within one flow the verdicts on the forward port follow the order of the installs. Once
  a packet has left with one install's verdict, no later packet of the flow leaves with an
  earlier install's verdict.
* A re-install of a cached flow overwrites its way, and ``INSTALL_SETTLE`` gives when
  lookups see it.
* A flow that is evicted and seen again goes to inspection again. A flow whose entry was
  dropped by a core reset or MBIST also goes to inspection again, because the cache is
  invalidated too.

Install against lookups in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup of the flow that is between S1 and S3 when the install writes its tag gets the
installed verdict, or is appended if it matches a live entry. A lookup accepted at least
``INSTALL_SETTLE`` cycles after the install's transfer never goes to inspection unless
the flow's way has been evicted since. A lookup accepted earlier can reach the slice's
decision before the install and open an inspection of its own. The install then drains
the entry that lookup allocated, so the packets held behind it leave with the install's
verdict and do not wait for a second install. The inspection engine will see that packet
and may install again, which is an ordinary re-install.

One set
~~~~~~~

* A set holds at most four flows and never holds one signature twice.
* Lookups and installs to one set may come in any order and at any spacing. Each lookup
  sees the tags as its own read found them, corrected by the installs in flight as above.
* Two installs to one set, even on consecutive cycles, both take effect in transfer order
  and the verdict row keeps both verdicts. Two installs of one signature leave the later
  verdict.
* The victim is the lowest numbered invalid way, or else the way the pseudo-LRU bits
  point to. A lookup whose tag hits uses its way and an install uses the way it writes.
  When the events of a set are at least ``INSTALL_SETTLE`` cycles apart, the bits change in
  the order of the transfers and the victim can be predicted exactly. For closer events
  the order is free, and any victim that some order of those events would give is
  correct.

One class
~~~~~~~~~

* Back-to-back lookups of one class are all counted. The counters are exact, whatever the
  spacing.
* A low-word read or a high-word write of a counter takes a place in the stream of
  lookups, at a split point between its address phase and the end of its data phase.
  Exactly where is free. A low-word read returns the count of the lookups before the split
  point. A high-word write of value V leaves V plus the lookups after the split point.
* A table access issues in the first cycle in which no lookup enters the counter
  pipeline. After it has waited 256 cycles, ``lkp_ready`` is low for exactly one cycle,
  and the access takes the hole that this leaves. Each access forces at most one such
  cycle. High-word reads and low-word writes touch no table and never force a cycle.

Context table
~~~~~~~~~~~~~

An inspection request whose ``insp_valid`` rises after an AHB write to its class's
context has ended carries the new value. A request that is already valid keeps its value.
A request read out during the write carries the old or the new 64-bit value, never a mix.
An AHB low-word read returns a value that the word held at some time during the access.

MBIST against traffic
~~~~~~~~~~~~~~~~~~~~~

Writing ``MBIST_START`` drops every packet and install inside the block, held packets
included. By the end of that write's data phase ``fwd_valid`` and ``insp_valid`` are low,
even for a result that was waiting for ready. ``lkp_ready`` and ``inst_ready`` stay low
from then until ``STATUS.READY`` is set again. MBIST takes 2,568 cycles from its start to
``MBIST_DONE``, and the initialization after it about 260 more. The cache is invalidated and the counters and
contexts read 0 afterwards. The neighbour bus is not affected. MBIST may be started during
initialization, which then starts again after MBIST.

Initialization against AHB
~~~~~~~~~~~~~~~~~~~~~~~~~~

While the tags, counters and contexts are cleared, every access to 0x400 and above gets
ERROR and changes nothing. The other registers answer normally, so software can poll
``STATUS``. Once ``STATUS.READY`` reads 1, every later table access is served.

Resets
------

.. list-table:: Ports during reset
   :header-rows: 1
   :widths: 22 42 36

   * - Port
     - ``rst_n`` low, and initialization after it
     - ``hresetn`` low
   * - ``lkp_ready``, ``inst_ready``
     - Low in every cycle after an edge at which ``rst_n`` is sampled low, and until
       initialization ends (256 to 300 cycles after ``rst_n`` is sampled high)
     - Unaffected
   * - ``fwd_valid``, ``insp_valid``
     - Low from the second edge at which ``rst_n`` is sampled low, until new traffic
       produces a result
     - Unaffected
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - Every transfer answered with ERROR while the slave sees the core in reset
     - ``hreadyout`` high, ``hresp`` low, ``hrdata`` zero, transfers ignored (see AHB
       reset alone)
   * - ``nbr_out_*``
     - Unaffected
     - Unaffected

The ready flops take ``rst_n`` straight from the pin, so that no lookup or install
completes once ``rst_n`` has been low for a cycle. A lookup or install accepted at the
edge at which ``rst_n`` is first sampled low is dropped with the rest. A result may still
leave at that edge or the next one, and it is a correct result for a packet accepted
before the reset.

The slave sees the core reset through a two-flop synchronizer. It answers ERROR from at
most 3 ``hclk`` cycles after ``rst_n`` is first sampled low until at most 3 ``hclk``
cycles after it is sampled high, and then passes accesses to the core, where
initialization is running.

Core reset alone
~~~~~~~~~~~~~~~~

Every packet and install inside the block is dropped, MBIST is stopped and its status and
fail map are cleared, and the holding and sample registers are zeroed. Initialization
then invalidates every tag and zeroes the counters and contexts. An AHB access in
progress ends with ERROR, or with OKAY if the core finished it first, and leaves nothing
that survives the reset. The AHB side keeps running.

AHB reset alone
~~~~~~~~~~~~~~~

Traffic, counting, initialization and MBIST go on untouched. The slave's side of the
handshake is cleared and its request falls. An access in progress is not answered.
Transfers offered while ``hresetn`` is low are ignored when ``clk`` runs more than twice as
fast as ``hclk`` (three times at the stated clocks). At a slower ``clk`` the master must
drive ``htrans`` IDLE while ``hresetn`` is low, as AHB-Lite requires of a master in reset.
If the core had already taken the access in progress, it runs to completion there and its
result is dropped, so a write cut by ``hresetn`` may or may not take effect. It never takes effect twice, and its
result is never given to a later access. The first access after ``hresetn`` ends is served
normally, once the core has finished the cut access (see Responses). The holding and
sample registers keep their values.

Both resets
~~~~~~~~~~~

Both effects apply. The resets may be asserted and released in any order and may
overlap. After both end, an access gets ERROR until the slave sees the core out of reset,
and then the initialization rules apply.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 16 ``clk`` cycles, and for at least 4 ``hclk`` cycles
plus 4 ``clk`` cycles. It must reach every flop and clear the AHB handshake as well. The
steps below count the handshake at the stated clocks, where both rules give 13.3 ns. If
``hclk`` runs slower or ``clk`` faster, the second rule is the longer one. A shorter reset
can let a request raised just before it reach the core after it ends, and that access
then takes effect while the slave answers it with ERROR.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - clk cycles
   * - Pin register
     - 1
   * - Slave sees the core reset (one ``hclk`` edge to sample, two synchronizer stages,
       3 ``clk`` cycles per ``hclk`` cycle)
     - 9
   * - Slave drops its request at the next ``hclk`` edge
     - 3
   * - Request synchronizer on ``clk`` shows the dropped request
     - 2
   * - Spare
     - 1
   * - Total
     - 16

The slice register adds one cycle in parallel with the AHB steps. The pipelines and
queues need nothing more, because a synchronous reset clears every valid flop in the
cycle it arrives.

``hresetn`` must be low for at least 4 ``hclk`` cycles, and for at least 2 ``hclk``
cycles plus 4 ``clk`` cycles so that the dropped request reaches the core side and the
cleared acknowledge comes back. At the stated clocks the first rule implies the second.
Once the ``clk`` period is longer than half the ``hclk`` period, the second rule is the
longer one. A shorter reset can let the core finish the access that the reset cut and
raise its acknowledge after the reset ends, and the slave then answers the next access
with OKAY and that result. The pin is registered on ``hclk`` before its synchronizer, so
the core side sees an AHB reset one ``hclk`` cycle after the slave does.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - hclk cycles
   * - Dropped request reaches the core side, which clears its acknowledge (up to 4
       ``clk`` cycles)
     - 2
   * - Acknowledge synchronizer on ``hclk`` fills with the cleared value
     - 2
   * - Total
     - 4

The slave's own flops clear at the first edge, alongside these steps. Either reset may be
longer, and either may come at any time, in the middle of traffic or
of a transfer between the clocks.
