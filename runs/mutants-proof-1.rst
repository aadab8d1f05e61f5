============================================================
mutants-proof-1: survivors 4 and 111 proved equivalent
============================================================

The run was

    make -f tests/mutant_proof/proof.mk mutant-proof

on commit d5e634a with ``tests/mutant_proof/`` added, the frozen RTL of
69bf26e unchanged. The target makes each mutant as a patch on a copy of
``rtl/`` in ``build/mutant_proof/rtl/`` and proves the mutated module
against the original with Yosys 0.69 and SymbiYosys, every step on one
thread and each proof limited to 20 minutes. It ended with exit status 0 after 305 s (5 min 5 s, from 07:04
UTC on 2026-12-23), with the following summary:

::

  === mutant proofs (case, method, expected, result, time)
  mutant_4_held        sby    PASS      PASS           32 s
  mutant_4_clocked     sby    PASS      PASS           26 s
  mutant_111           equiv  PROVED    PROVED        129 s
  bad_close_inverted   sby    FAIL      FAIL           57 s
  bad_phr_inverted     equiv  UNPROVEN  UNPROVEN       61 s

Both survivors of runs/function-10 are proved equivalent from reset for all
input sequences, and both bad cases fail. Full logs are in
``build/mutant_proof/``, one folder and one log per case.

The target was run again as ``make mutant-proof`` on commit 483d7d7, after
the proofs were changed to read the scan flush's clock gate model
(``scripts/scan_flush/clock_gate_cells.v``) in place of a copy of their own.
It gave the same verdicts in 244 s of proof time:

::

  mutant_4_held        sby    PASS      PASS           23 s
  mutant_4_clocked     sby    PASS      PASS           22 s
  mutant_111           equiv  PROVED    PROVED         94 s
  bad_close_inverted   sby    FAIL      FAIL           48 s
  bad_phr_inverted     equiv  UNPROVEN  UNPROVEN       57 s

Mutants
-------

The draw was not run again, and no output of an earlier draw is on this
machine, so each mutant was made by hand from section 4.7 of
``doc/verification.rst`` and the RTL. Mutant 4 is proved in the two forms
that a lost reset of ``burst_valid`` can take in the RTL as Yosys reads it. The following table gives the changes.

==================  ==========================  ===============================================
Case                Place                       Change in the copy
==================  ==========================  ===============================================
mutant_4_held       ``demod_burst.sv:485``      ``burst_valid <= 1'b0;`` left out of the reset
                                                branch. Yosys then reads a flop that holds its
                                                value while ``rst_n`` is low and takes
                                                ``close`` at the first edge after the release,
                                                as section 4.7 describes.
mutant_4_clocked    ``demod_burst.sv:483``      ``burst_valid`` moved into its own
                                                ``always_ff`` without reset, so it takes
                                                ``clear`` or ``close`` at every edge, reset
                                                cycles included.
mutant_111          ``demod_unit.sv:591``       The term ``(symbol_count != '0)`` of the
                                                ``phr_bits`` shift condition stuck at 1, so
                                                the register also shifts at PHR symbol 0.
==================  ==========================  ===============================================

Proof Conditions
----------------

Both copies of a module are read as the draw reads the RTL (``read_slang``
with ``SYNTHESIS`` defined and the assertions ignored) and flattened with
every submodule, so demod_burst includes demod_reduce, and demod_unit its
timing, search, measurement, burst, writer, SECDED and clock gate
instances. The proofs rest on the following conditions.

1. The copies share every input, and every output is compared in every
   cycle, valid or not. Each step is one rising edge of the module's clock.
2. ``rst_n`` is low in the first cycle and free after it, so a reset may
   also come at any later cycle. The asynchronous reset is modelled by
   ``async2sync``: asserted, it shows the reset value in the same cycle,
   and it is released at a clock edge, as the reset synchronizers give.
3. A flop without reset starts from any value, in each copy on its own.
   This is ``burst_valid`` of both mutant 4 copies.
4. Undefined values, for example the read of ``search_window_i`` and
   ``search_window_q`` at finger 3 in demod_burst, are read as 0 in both
   copies before any optimization. In a trial miter of demod_burst without
   this step (log not kept) the copies resolved that read differently and
   differed at step 17, a difference that comes from the undefined value
   alone.
5. The kit's clock gate ``sg13g2_slgcp_1`` in demod_unit is modelled as its
   latch and AND gate (``scripts/scan_flush/clock_gate_cells.v``, the model of the scan flush), because
   Yosys cannot read the kit's UDP model. ``formalff -declockgate`` turns
   it into the clock enable of the 363 register cells that it clocks.
6. Register bits that nothing reads are dropped when Yosys reads the RTL,
   which leaves the 9 ``position`` bits of ``stream_q`` in demod_unit
   undriven. They are tied to 0 in both copies.

Mutant 4
--------

demod_burst has 620 flop bits per copy. ``miter -equiv`` compares its
eight outputs, and the proof is ``abc scorr; pdr``. Signal correspondence
(induction on equivalent registers and nodes from the initial state)
reduces the miter output to a constant, and PDR closes at once. The log of
mutant_4_held reads

::

  read_aiger model/design_aiger.aig; fold; strash; scorr; pdr -v -l; ...
  Proved output 0 in frame 0 (trivial).
  Property proved.  Time =     0.01 sec
  summary: engine_0 (abc pdr) returned PASS

and mutant_4_clocked gives the same lines. PDR alone on the same miter
(``build/mutant_proof/attempts/t4a``) had no result after 21 minutes and was
stopped.

Mutant 111
----------

demod_unit has about 4,400 flop bits per copy, and a plain miter does not
close. Without the relation between the two ``phr_bits`` registers, signal
correspondence cannot merge ``length``, and through the frame end and the
clock gate enable almost every register depends on it. The following
attempts had no result within their time limits, and the proof does not
rest on them. Their logs are in ``build/mutant_proof/attempts/``.

==========  ====================================================  ==================
Attempt     Method                                                Result
==========  ====================================================  ==================
t111        miter of the outputs, ``abc scorr; pdr``              none in 20 min
t111k       miter of the outputs and of every register but        induction step
            ``phr_bits``, with two properties on the PHR          unfinished after
            register, ``smtbmc yices`` k-induction, depth 2       25 min
t111s       as t111k with the properties written as equalities    none in 25 min
            of the two views below, ``abc scorr; pdr``
==========  ====================================================  ==================

The proof that closed uses Yosys' equivalence passes. ``equiv_make``
matches every named signal of the two copies (629 names, 8,507 bits:
ports, registers and internal wires) except 13, which are ``phr_bits``
and the signals of the SECDED check (``tests/mutant_proof/phr_unmatched.txt``).
These differ during PHR symbols 1 to 19 in the mutant by design. Two views
of ``phr_bits``, bound into both copies and read by nothing
(``tests/mutant_proof/phr_observer.sv``), are matched in their place.
``settled`` holds bit i from symbol count 20 - i on, where the last
bits shifted in agree, and ``loaded`` holds the whole register while
``phr_step[0]`` loads the SECDED result. ``equiv_simple`` proved 8,444 bits
from their neighbours, and ``equiv_induct`` the other 63 (``length``,
``corrected``, ``phr_failed``, the views and what follows them) in one
induction step:

::

  Found 8507 $equiv cells in equiv:
    Of those cells 8444 are proven and 63 are unproven.
    Proving induction step 1. (3308443 clauses over 1236791 variables)
    Proof for induction step holds. Entire workset of 63 cells proven!
    Of those cells 8507 are proven and 0 are unproven.
    Equivalence successfully proven!

The induction shows that once every matched signal agrees in a cycle, it
agrees in every later cycle. The task mutant_111_reset builds the same
match with assertions in place of the equivalence cells and checks from
reset with ``abc bmc3`` that all 486 comparisons hold in the first four
cycles, more than the one cycle the induction needs:

::

  Running "bmc3". PI/PO/Reg = 334/486/8801. And = 204893. Lev =    78.
  No output asserted in 4 frames. Resource limit reached (conf limit 0).
  summary: engine_0 (abc bmc3) returned PASS

Together the two show that every output of demod_unit is the same in the
design and in mutant 111 in every cycle from reset.

Bad Cases
---------

Each method was seen to fail on a mutant that is not equivalent. The
following table gives the cases.

====================  ==========================  =================================  ====================================
Case                  Place                       Change                             Result
====================  ==========================  =================================  ====================================
bad_close_inverted    ``demod_burst.sv:493``      ``burst_valid <= !close;``         FAIL, counterexample at step 37
bad_phr_inverted      ``demod_unit.sv:592``       ``{~hard_c0, phr_bits[18:1]}``     not proved, 1 of 8,507 bits open
====================  ==========================  =================================  ====================================

In the counterexample of bad_close_inverted, ``burst_valid`` differs from
the first edge after the release on, and at step 37 the outputs
``soft_c0`` and ``soft_c1`` read -3 in the design and 0 in the mutant:

::

  summary: engine_0 (abc pdr) returned FAIL
  summary:   failed assertion proof_top._witness_.assert_flatten_u_miter__auto_miter_cc_273_create_miter_equiv_2095 at  step 37

In bad_phr_inverted the induction failed, and the bit left open is bit 18
of ``settled``, where the inverted bit enters:

::

  Proof for induction step failed. Trying to prove individual $equiv from workset.
  Trying to prove $equiv for \u_observer.settled [18]: failed.
  Of those cells 8506 are proven and 1 are unproven.

The target fails on any result other than the expected one. Run on its
own with the wrong expectation, ``prove.sh sby bad_close_inverted PASS``
ended with ``prove: bad_close_inverted gave FAIL, expected PASS`` and exit
status 1 (``build/mutant_proof/expect_mismatch.log``).

Not Checked
-----------

* The bench was not run on the bad cases, so whether it catches them is
  not known.
* The proofs read the RTL. The mutated netlists of sign-off's draw were not
  read, and the draw was not run again, so sign-off still counts 4 and 111
  as survivors.
* Mutant 4 rests on ABC's ``scorr`` and ``pdr``, and mutant 111 on Yosys'
  ``equiv_simple`` and ``equiv_induct`` with a four-cycle bounded check. No
  second tool repeated either proof.
* The clock gate is the model of condition 5, not the kit's model, so a
  fault of the cell itself lies outside the proof.
* demod_burst was proved on its own with free inputs, which covers its use
  inside demod_unit but was not repeated there.
* The PDR search is not repeatable from run to run. Earlier runs of the same
  task found the counterexample of bad_close_inverted at steps 9 and 19,
  and trial runs with a slightly different preparation of the copies at
  steps 38 and 76 (383 s), so the step and the time of that case vary.
