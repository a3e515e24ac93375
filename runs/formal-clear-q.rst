Proof of the slice's clear_q mutant
===================================

The sign-off's mutant draw keeps one survivor in the slice's control logic: line 188 of
``rtl/fvc_slice.sv`` with ``clear_q`` stuck at 0 in ``running``. The mutant issues a
lookup, an install read or an install write in the first cycle of a clear, when
``init_busy_q`` is still low. The sign-off tried to prove it equivalent and gave up within
its time limit, and the top-level bench cannot see it (design review K4).

Method
------

``tests/formal/clear_q_mutant.sh`` writes the mutant copy of the slice into the build
folder by a checked substitution of that line and builds a miter of both copies on the same
inputs (``tests/formal/fvc_slice_miter.sv``). Every output port is compared in every cycle.
The SRAM models are read as they are with ``SYNTHESIS`` defined, which leaves out their
fault injection, and each clock gate becomes
an enable on the flops behind it. The proof is 1-step induction in SymbiYosys with z3, in
eight groups of assertions. Each group assumes the others one cycle late, which is the
same induction hypothesis. The memories are related at one symbolic row, a register that
loads its own value:

- a tag row is equal in both copies unless the initialization has still to rewrite it;
- a verdict field is equal wherever its tag is valid;
- descriptor rows and replacement bits are always equal;
- a row written in the current BIST run is equal in full.

The start is one arbitrary state shared by both copies in the first cycle of a clear.
Until then the two copies are the same circuit in the same state, so every run is covered.
The inputs are constrained in two ways. ``scan_en`` is held low, as the sign-off holds it
before scan is inserted, and a BIST read must be of an address written since
``bist_mode`` rose. ``fvc_mbist``'s March C- writes every address before it reads one, so
the block always meets the second rule.

Results
-------

``make formal`` at commit 4648de1, four jobs, beside a ``make ci`` run:

::

   groups: 74 assertions in 8 groups
   group data: PASS
   group rows: PASS
   ...
   group copy: PASS
   proof: 916 s
   FORMAL CLEAR_Q PROVED

``make formal`` at commit e5ba1f4 (the release engine's turns and the pseudo-LRU
forwarding in the RTL, the models read as they are), four jobs, beside the slice's
detailed route::

   group copy: PASS
   proof: 1008 s
   FORMAL CLEAR_Q PROVED

The miter there also holds the engine's turn count and its flag for other draining
entries equal in both copies, and asks of a release read in flight only that its entry is
current and draining, since the end of a turn clears ``current_valid`` with the read in
flight. ``make formal-bad`` at the same commit ended as below (77 s).

``make formal-bad`` runs the same harness with line 74 changed to
``bist_we_q <= ~bist_we;`` (sign-off mutant 102, which the ``mbist`` run catches). It ran
only the bounded counterexample search, from memories zero in both copies, and ended
``FORMAL CLEAR_Q FAIL: counterexample, port_bist_fail step 3``, so the target passed.

Without the BIST rule (``clear_q_mutant.sh free-bist``) the search found a real
counterexample at the slice's ports. An install's tag write falls in the first cycle of
a core reset's clear. The mutant writes the tag and the design does not. MBIST then starts
before the initialization reaches the set, and a BIST read of that set before any BIST
write raises the mutant's ``bist_fail``. The slice unit bench's case ``clear_write`` does
exactly this, with the reset moved one cycle later at each of six steps. On the design,
step 0 reads zeros and steps 1 to 5 read the tag written before the clear. On the
mutant, step 0 fails with ``a tag was written after the clear began (flags 010001)``.

Not checked
-----------

- The proof holds only under the BIST rule above. At the slice's own ports the mutant is
  not equivalent.
- The solver time varies between runs (the ``data`` group took 6 to 15 minutes). The
  script stops the solvers after 25 minutes and then fails.
- Only z3 ran the induction, with no second solver as a cross-check.
- The sign-off cannot run the unit bench, because it reads the slice's internal signals,
  so the sign-off's record keeps the mutant as a survivor. ``make formal`` is not a
  ``make ci`` step.
