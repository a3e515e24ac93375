Holding and release protocol models
===================================

The holding queues are the part of the slice where a wrong choice loses or reorders packets, so we checked
their protocol with two Murphi models before the slice RTL was written. ``model/protocol.m`` treats the slice
as four agents that exchange messages. ``model/pipeline.m`` follows the slice cycle by cycle from S1 to S4,
with the install slots, the release engine and every table that the pipeline reads and later writes. Both
run under ``make model``, which is not part of CI.

Message model
-------------

The lookup path, the pending table, the inspection engine and the release engine are separate agents. They
talk through these channels:

* lookups from the lookup path to the pending table (in order, two places)
* misses from the pending table to the inspection engine (unordered)
* installs from the inspection engine to the pending table (in order, two places)
* release, resume and freed messages from the pending table to the release engine (in order)
* free requests from the release engine to the pending table

The lookup path accepts a lookup only when a free entry and a free descriptor are left for it and for every
lookup queued ahead of it. The pending table owns the cache set, the entries and the descriptor lists. A lookup
is answered there in one step. It appends to a live entry, hits in the cache or allocates an entry and sends the packet to
inspection. An install writes the cache and moves a waiting entry to draining with a release message. The
release engine walks a draining list, and when it finds the queue empty it asks the table to free the entry.
The table frees it only if the queue is still empty, and otherwise sends a resume.

A message that its receiver does not expect in its present state stops the run with an error. These are a
release for an entry already being walked, a resume or freed message without a free request, a free request
for an entry that is not draining, a miss with no free entry and a descriptor taken or returned twice.

The cache set has a single way here, so the two flows evict each other and a flow can be sent to inspection
again after its entry has gone.

Pipeline model
--------------

One Murphi rule is one clock cycle. Its parameter is the S1 slot: idle, a lookup of either flow, an install
read or an install write. Every stage then moves at once.

* S1 reads the tag words and the whole verdict row of the set, or writes one way's tag and the whole row.
* S2 holds the read data, compares the signature against the pending table and against the lookup one ahead.
* S3 decides. Its match is the S2 result with entries freed in the previous cycle masked off, or the entry
  that the lookup now in S4 allocated, when S2 found the two signatures equal. A match appends, then the
  install window gives a hit, then the cache result, and a miss allocates the lowest free entry. An install
  in S3 picks its way, merges its verdict into the row it read and moves a matched entry to draining.
* S4 takes one descriptor from the free map. An append writes the packet into the old tail and makes the new
  descriptor the tail. A miss gives the new entry its empty tail and leaves for inspection. A hit leaves with
  its verdict.

The release engine reads one descriptor in every cycle without an append write, taking the draining entries
in turn. The issue rules at S1 are those of the plan with the working decisions:

* a lookup needs more free descriptors than lookups in S2 to S4, and more free entries than lookups in S2
  and S3 (the plan counts S1 to S4, which admits fewer lookups, so its behaviour is included)
* no lookup starts while the drain stop is set (some draining entry has queued packets and fewer than
  ``DRAIN_MARK`` descriptors are free, held until no draining entry has queued packets)
* an install read waits while an earlier install has not yet issued its write (``ONE_INSTALL``)

An entry is freed when it is draining, its queue is empty after the cycle's release read, no append to it is
in S4, no lookup or install in
S3 matches it and an install write for its flow has issued. A window register is filled in the install's S3
cycle and is kept until the end of the cycle after its write slot (``WINDOW_HOLD`` is 1).

The cache set has two ways for the two flows, so nothing is evicted and the replacement state is not
modelled.

Checks
------

Both models check the same properties.

* Ownership. Every descriptor is free or on exactly one live entry's list, the tail is owned and unwritten,
  and every written descriptor lies on a live entry's list. A flow has at most one live entry. In the
  pipeline a flow also holds at most one way.
* Verdicts. Each forwarded packet carries an installed verdict of its flow. A packet whose lookup was decided
  after an install (whose S1 slot came after the install read, in the pipeline) gets that verdict or a later
  one, and a flow's verdicts never go back to an older install. Verdicts are modelled by the install's number
  within its flow.
* Order. The packets of a flow leave in arrival order, counting a miss as leaving. A flow's first packet goes
  to inspection unless an install for the flow came before it, and a miss never allocates while the flow has
  a live entry.
* Progress. From every state a state is reachable in which every accepted packet has left, and one in which no
  entry is draining. The pipeline also asserts that queued packets never go more than ``RELEASE_WAIT`` cycles
  in a row without a release read.
* Freeing, in the pipeline. When an entry is freed no lookup of its flow is in S3 and no lookup in S4 holds it,
  and an install write never leaves a flow's cached verdict older than before.

Both models carry cover statements for the races they are meant to reach. In the message model these are an
eviction, a second inspection of a flow, an install to a draining entry and a refused free. In the pipeline
they are the allocate bypass, an install that drains an entry allocated one cycle earlier, a match masked by a
free, a window hit, a free with a lookup of the flow in S2, a free held off by S3 or S4, an entry reused in the
cycle after its free, an install to a draining entry, the drain stop and lookups in S2, S3 and S4 together.
Rumur reports a cover that is never hit as an error, so a run that passes has reached all of them.

Sizes and results
-----------------

With two entries and four descriptors the reservations at S1 keep the pipeline too empty, and the covers for
lookups in S2, S3 and S4 and for an install to a draining entry are never hit. The pipeline therefore runs
with three entries and five descriptors, the smallest size at which every cover is hit. Three more runs vary
it:

* ``pipeline_full`` has one entry, so that the full table and the entry reservation are exercised.
* ``pipeline_late`` sets ``LATE_FREE``, which lets the model put off any free by a cycle. An RTL that frees
  later than the earliest legal cycle is then covered as well.
* ``pipeline_wide`` has five entries and six descriptors, so that three lookups can follow two live flows.
  Packets then wait up to three cycles in a row for a release read, against one cycle at the base size.

=====================  =======  ===========  =======  ===========  ========  ==============
run                    entries  descriptors  packets  states       time (s)  result
=====================  =======  ===========  =======  ===========  ========  ==============
``protocol``           2        5            4        3,315,981    60        no error
``pipeline``           3        5            4        895,165      44        no error
``pipeline_full``      1        5            4        21,529       1         no error
``pipeline_late``      3        5            4        2,506,569    145       no error
``pipeline_wide``      5        6            4        1,686,245    107       no error
``pipeline_d2``        3        5            4        7,509        0         counterexample
``pipeline_d2_row``    3        5            4        106,313      2         counterexample
=====================  =======  ===========  =======  ===========  ========  ==============

Every run has two flows. The message model's set has one way and the pipeline's two. Each flow gets one install
for every miss plus one install that the inspection engine may send at any time, before the first miss or as a
re-install with a new verdict. The figures are from one ``make model`` run with Rumur 2025.02.02, two verifier
threads and ``cc -O2 -mcx16``, which took 6 min 44 s in all. The states of a failing run are those explored up
to the first error. The ``pipeline_full`` run has its cover statements removed, because with one entry the
races they name cannot occur.

What the models leave out
-------------------------

* The pipeline has no eviction and no replacement state. Eviction and a second inspection of a flow are only
  in the message model.
* The forward and miss credits are not modelled, and the top takes every result at once. Releases therefore
  wait only for append writes, never for a forward place, and the model leaves out the release share (rules 5
  and 9). A copy of the wide run with the share had the same 1,686,245 states and 5,261,285 rule firings,
  because its stop only came while the descriptor reservation and the drain stop already held every lookup.
* The latency of the descriptor read. A release read returns its packet and next pointer in the same cycle,
  so the engine can read the next descriptor of one list in the following cycle. The RTL must then use the
  read data as the next address directly. The ``pipeline_late`` run covers a free that comes later, but not a
  head pointer that is updated later.
* The request and install queues at S0, the credit flow at the top, resets, MBIST and the other slices.
* Signature aliasing. The two flows always have different tags.
* The drain stop changes nothing that the models can see. At these sizes the descriptor reservation already
  bounds the wait, and a copy of the wide run without the drain stop passed with the same bound of three
  cycles. Its effect is on throughput with 256 descriptors, which the ``single_flow`` run measures.
* Progress is checked as reachability. A run in which the environment never sends an install is not an error.

Decisions for the specification
-------------------------------

These came up while writing the models. Each is needed for the models to pass, unless it says otherwise.

* An install to a draining entry replaces the entry's verdict, and the release engine reads the entry's
  verdict at each release. Held packets then leave with the verdict of the install that released them or of
  a later install of the flow. The alternative, keeping the first verdict, gives packets appended after the
  re-install the older verdict, which breaks the re-install timing rule.
* An entry is freed only when it is draining, its queue is empty, no append to it is in S4 in that cycle, no
  lookup and no install in S3 matches it, and an install write for its flow has issued in an earlier cycle.
  The install in S3 is not in the plan's rule 3 but is needed (counterexample 3).
* Rule 3's last clause, that every lookup which read the set before the write has left S4, is not needed once
  the install window is held as below. The model leaves it out and passes, and a copy without the write clause
  passed as well (five entries, six descriptors, 1,382,209 states). We keep the write clause in the RTL as a
  margin.
* The S3 match is the S2 CAM result, minus entries freed in the previous cycle, or else the entry allocated by
  the lookup in S4 when S2 found the same signature. Installs use the same match.
* The install window holds the signature and verdict from the install's S3 cycle to the end of the cycle after
  its write slot. A lookup in S3 with no live match that hits the window takes the window's verdict instead of
  the cache word it read. With the window cleared one cycle earlier the model fails.
* An install reads in one S1 slot (t), decides in S3 at t+2 and writes in a later slot, t+3 at the earliest.
  With one install at a time the next install read waits until that write has issued, so one window register
  is enough.
* The tail descriptor of a new entry is taken at S4, like an append's, so the free map hands out one descriptor
  a cycle.
* A hit and a release of the same flow never leave in one cycle (asserted), but hits and releases of different
  flows do. The slice's forward queue must accept two entries in one cycle, in either order.
* Both reservations at S1 are needed, the descriptor one counting lookups in S2 to S4 and the entry one
  counting lookups in S2 and S3.
* The settle time of the re-install rule is the time from the install handshake to its read slot at S1. Every
  lookup whose S1 slot comes after that read gets the new verdict.
* In the message model the pending table, not the release engine, decides whether an entry can be freed,
  because an append can arrive after the engine has seen the queue empty. The table answers a free request
  with freed or resume, and its messages to the engine stay in order.

Counterexamples and directed tests
----------------------------------

Each counterexample below is a directed test for the slice. A and B are two flows of one slice and one set
with different tags, and v1, v2 and w1 are verdicts. A sequence is given as S1 slots counted from 1, with
slots not listed idle. An install read in slot t decides in slot t+2, and "write A" is its write slot. On the
ports the lookups go on ``req_*`` and the installs on ``ins_*`` in the order shown, with the slice otherwise
idle. The S1 order between the two queues depends on the arbiter, so each test slides the install from four
slots before to four slots after its place, as the ``install_race`` run does. An install listed before any
miss of its flow is legal, because the inspection engine may install a flow at any time. Tests 2 and 4 are
the traces of ``make model`` itself. The others are traces of copies of the wide run with one switch or clause
changed, and the base size gives the same faults with other slot sequences.

The first four were found against the plan as we first read it, or are the run with one install at a time
switched off. Each led to a decision above.

1. Re-install while the flow drains (both models, with ``REINSTALL_UPDATES`` false). Slots: 1 lookup A0,
   2 lookup A1, 4 install A v1, 6 lookup A2, 7 write A, 8 install A v2, 9 lookup A3. Expected: A0 to
   inspection, A1 with v1, A2 with v1 or v2, A3 with v2, in order. The failing model gave A3 v1.
2. Two overlapping installs pick the same victim (``ONE_INSTALL`` false, ``pipeline_d2``). Slots: 1 lookup B0,
   2 install A v1, 3 install B w1, 5 write A, 6 write B, 7 lookup A0. Both reads see the first way empty and
   both write it, so B's tag replaces A's and A0 goes to inspection. Expected: B0 to inspection, A0 with v1,
   no miss for A, and later B lookups hit with w1.
3. A free while an install is in S3 (free without the install clause). Slots: 1 lookup A0, 2 lookup B0,
   3 lookup A1, 5 install A v1, 7 lookup A2, 8 write A, 9 install A v2. The second install reaches S3 in
   slot 11, the cycle in which A2 is released and A's entry frees, and would move the freed entry to draining.
   Expected: A1 and A2 with v1 (A2 may get v2), later A lookups hit with v2, and no further miss for A.
4. Two overlapping installs restore an old verdict row (``ONE_INSTALL`` false, ``pipeline_d2_row``). Slots:
   1 lookup B0, 3 lookup A0, 4 install A v1, 7 write A, 8 install B w1, 9 install A v2, 11 write B, 12 write A.
   The second install of A writes back the row it read in slot 9, before B's write, so B's word goes back to
   empty while B's tag stays valid. Expected: B0 and A0 to inspection, later B lookups with w1 and later A
   lookups with v2. The test should also run the two installs in the other order (A cached, then a re-install
   of A and a first install of B back to back), which the wide run found as well.

The message model's free request race is the slice's test 8. Its trace is A0 to inspection, A1 and A2
appended, install A, both released, the engine finds the queue empty and asks to free, A3 is appended, and
the free is granted. A3's descriptor is then on no list.

The rest come from switching off one stall or bypass of the plan in a copy of the pipeline model. Each shows
what the mechanism guards.

5. Allocate bypass. Slots: 1 lookup A0, 2 lookup A1, with A new. Expected: one miss (A0), A1 held and then
   forwarded with A's first verdict. Without the bypass A1 allocates a second entry and goes to inspection.
6. Free mask. Slots: 1 lookup A0, 2 lookup A1, 3 lookup B0, 4 install B w1, 5 lookup B1, 7 write B,
   8 lookup B2. B's entry frees in slot 9 while B2 is in S2 with a match to it. Expected: B0 to inspection,
   B1 and B2 with w1, one miss for B. Without the mask B2 appends to a free entry.
7. Install window length (``WINDOW_HOLD`` 0). Slots: 1 install A v1, 3 lookup A0, 4 write A. A0 read the set
   before the write and reaches S3 in slot 5. Expected: A0 forwarded with v1 and no miss. With the window gone
   at the write, A0 goes to inspection.
8. Append in S4 in the freeing cycle. Slots: 1 lookup A0, 2 install A v1, 3 lookup A1, 5 write A. The install
   drains A's new entry through the bypass in slot 4 with an empty queue, and A1 appends in S4 in slot 6,
   when the entry is empty and written. Expected: A0 to inspection, A1 forwarded once with v1, and later A
   lookups hit. Without the clause the entry frees under the append and A1 is lost.
9. Lookup match in S3 in the freeing cycle. Slots: 1 lookup A0, 2 lookup B0, 3 lookup A1, 4 install A v1,
   6 lookup A2, 7 write A. A1 is released in slot 7 and A2 is in S3 with a match in slot 8. Expected: A0 to
   inspection, A1 and A2 with v1 in order, one miss for A.
10. Entry reservation, with one free entry. Slots: 1 lookup A0, 2 lookup B0, both new flows. Without the
    reservation B0 finds no entry. At full size the test fills ``PENDING_ENTRIES`` less one entries with
    waiting flows, then offers two new flows back to back. Expected: ``req_space`` falls and the second flow
    waits at S1, no packet leaves untracked, and after the installs every packet leaves once, with one miss
    for each flow.
11. Descriptor reservation, with six descriptors. Slots: 1 lookup A0, 2 lookup B0, 4 to 6 lookups A1 to A3,
    7 and 8 lookups B1 and B2, with no installs. Without the reservation B2 finds no descriptor at S4. At full
    size the test holds packets of two waiting flows until the free map runs low. Expected: back-pressure at
    S1 and no loss, then both queues released in order after the installs.

Running the models
------------------

``make model`` first runs the check with one install at a time switched off, which must fail with both
counterexamples 2 and 4. It then runs the five passing configurations above and stops at the first that reports an
error, runs past ``MODEL_LIMIT`` (300 s) or does not print "No error found". Logs and traces are kept in
``build/model``. ``MODEL_SET`` overrides constants of the models, and a name that is in neither model is an
error. For example, ``make model MODEL_SET="WINDOW_HOLD=0"`` fails in ``pipeline`` with "lookup behind an
install sent to inspection" after ``protocol`` has passed.
