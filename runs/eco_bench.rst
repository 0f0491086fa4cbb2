ECO bench: the ECO revision's testbench on the patched RTL
==========================================================

The ECO revision closes a request at once when a response with a syndrome
arrives for it (interface specification, ECO revision). Its bench is the base
bench with ``eco/tb.patch`` applied: the reference model gains the revision's
rules, the random generator sends its posts for open tags only where they are
sure to be rejected, and four runs test the rule directly. The test plan (section ECO
revision) describes the rules and the runs. ``make eco-rtl`` copies the RTL,
design files and bench into ``build/eco`` and applies ``eco/rtl.patch`` and
``eco/tb.patch``, and ``make eco-bench`` builds the bench there and runs it.

Bench runs
----------

``make eco-rtl eco-bench`` from the project root, optimized build, seed 1 unless
given. The build took 14 minutes and the runs 5 s. The table is from the last
run, after a change to the test plan alone, which reused the build:

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Time (s)
     - Result
   * - ``workload``
     - 1
     - 0.24
     - BENCH PASS
   * - ``latency``
     - 1
     - 0.03
     - BENCH PASS
   * - ``loop``
     - 1
     - 0.16
     - BENCH PASS
   * - ``drops``
     - 1
     - 0.23
     - BENCH PASS
   * - ``framing``
     - 1
     - 0.18
     - BENCH PASS
   * - ``stalls``
     - 1
     - 0.34
     - BENCH PASS
   * - ``retire``
     - 1
     - 0.27
     - BENCH PASS
   * - ``apb``
     - 1
     - 0.12
     - BENCH PASS
   * - ``reset_core``
     - 1
     - 0.22
     - BENCH PASS
   * - ``reset_apb``
     - 1
     - 0.11
     - BENCH PASS
   * - ``reset_both``
     - 1
     - 0.18
     - BENCH PASS
   * - ``random``
     - 1
     - 1.71
     - BENCH PASS
   * - ``eco_close``
     - 1
     - 0.25
     - BENCH PASS
   * - ``eco_order``
     - 1
     - 0.03
     - BENCH PASS
   * - ``eco_latency``
     - 1
     - 0.04
     - BENCH PASS
   * - ``eco_random``
     - 1
     - 0.40
     - BENCH PASS
   * - ``reset_core``
     - 3
     - 0.27
     - BENCH PASS
   * - ``reset_core``
     - 5
     - 0.30
     - BENCH PASS

.. code-block:: text

   FIGURE error_close_latency_cycles 11
   FIGURE header_latency_cycles 11
   FIGURE rsp_beats_per_kcycle 1000

The latency is 11 cycles from a response's first beat to its first placement,
as in the base, for clean responses and for every kind of error close, and every
later beat follows 11 cycles after its own acceptance. The throughput figure of
``workload`` is unchanged. The ECO runs print what they exercised:

.. code-block:: text

   eco_close: 54 error closes, 81 beats without strobes
   eco_close: 190 post beats, 615 response beats, 296 placements, 80 completions, 22244 cycles
   eco_order: 136 post beats, 170 response beats, 151 placements, 80 completions, 2073 cycles
   eco_latency: 64 post beats, 155 response beats, 146 placements, 32 completions, 2685 cycles
   eco_random: 471 error closes, 160 beats without strobes
   eco_random: 1756 post beats, 23072 response beats, 6640 placements, 605 completions, 24026 cycles

The base runs pass unchanged on the revision. Their syndromes now close
requests, so ``framing``, ``retire``, ``drops``, ``apb``, ``stalls`` and
``random`` see early completions and more duplicates than on the base RTL, and
the model follows them. Every run also passed on seeds 2 and 3 in an
unoptimized build of the same bench.

The RTL agrees with the specification's ECO rules in every run. We found no
case where the two disagree.

Build time
----------

Verilator unrolls loops with constant bounds and expands every task call in
place, and the whole bench ends up in one C++ function (10.9 MB for the base).
A first version of the ECO runs made it 17.5 MB, and its optimized build had not
finished after 36 minutes. The ECO runs now take their loop bounds from
variables, read their counters from one call site and hand their posts and
responses to the drivers through one process, which brings the function to
11.9 MB and the build back to 14 minutes.

Mutants
-------

The sign-off command's bench and mutants checks ran on ``build/eco`` with a
scratch configuration that names the ECO runs as an extra bench beside the
twelve runs of the design file, from ``build/eco`` so that the design file's
paths lead to the patched RTL and bench:

.. code-block:: text

   cd build/eco && taskset -c 0-2 signoff run ../eco_tb/rru_top_eco.toml --only bench,mutants --out ../eco_tb/signoff

   PASS  bench        16 of 16 items passed, 107 s
   PASS  mutants      2 of 2 items passed, 430 s
   figures: bench_rsp_beats_per_kcycle=1000 bench_header_latency_cycles=11
   SIGNOFF PARTIAL rru_top_eco (not signed off): 2 passed

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Survivors
   * - all modules
     - 29 of 30 (96.7%), 3 more proved equivalent
     - 85%
     - ``u_ingress.held_psn[0]`` stuck at 0
   * - control
     - 18 of 20 (90.0%)
     - 70%
     - a constant bit of macro 1's write address select, in ``u_bank0`` and ``u_bank3``

The three survivors are faults with no visible effect (test plan, section of
that name) and survive on the base RTL too. The draw holds five mutants in the
revision's logic (``loop_drop``, ``merged_row``, ``held_close``, the bypass of
``row_complete`` and ``same_index``), and the base runs catch each of them. The
sign-off command's bench check runs only the design file's twelve runs, and
its mutants check ran the four ECO runs as well, which passed on the
unmutated design.

The ECO bank's own sign-off (``signoff/rru_bank_eco.toml``, the bank's
design file on the patched copy; lines of run clean-3, equal to clean-1's)
passes its mutants check with three survivors: ``u_context.rst_n`` stuck at 1
for ``update_valid`` and ``update_valid`` inverted in macro 2's write enable,
both faults with no visible effect in the test plan that survive on the base
bank too, and one that the base bank does not have:

.. code-block:: text

   note: survivor 92 (control): ../../build3/eco/rtl/rru_bank_context.sv:114: u_context.error_seen stuck at 0

``error_seen`` tells the loop that an earlier response of the tag carried a
syndrome, so that the completion takes the error bit. In the base a request
stays open after such a response and completes on a later one, which reads
the bit; the base bank's draw catches the fault. In the revision a syndrome on
an open request closes it on that response's last beat, whose error bit comes
from its own syndrome (``loop_error <= done && (error_seen ||
context_syndrome_error)``), and later responses of the tag are duplicates,
which do not complete it, until the tag's next post header clears the bit. By
that reasoning the bit is never read as 1 in the revision, so the fault has no
visible effect. This was argued from the RTL only: no proof was run, and the
register was not removed, since the revision keeps the base's structure. It
was first written down with run clean-3's records; the earlier ECO records
did not name it.

Because the draw reaches only part of the new logic, ten faults were also made
by hand in copies of the patched RTL and run on the four ECO runs alone
(unoptimized builds):

.. list-table::
   :header-rows: 1

   * - Fault
     - ``eco_close``
     - ``eco_order``
     - ``eco_latency``
     - ``eco_random``
   * - the close does not write the row (``row_write = landed``)
     - fail
     - fail
     - fail
     - fail
   * - a closing duplicate keeps its bytes (``blank`` stuck at 0)
     - fail
     - fail
     - fail
     - fail
   * - closing duplicates and zero-length responses dropped
     - fail
     - fail
     - fail
     - fail
   * - a complete request closed again (no ``row_complete`` term)
     - fail
     - pass
     - pass
     - fail
   * - a stale response closes (no ``context_stale`` term)
     - fail
     - pass
     - pass
     - fail
   * - ``row_complete`` without the bypass of the previous landing
     - fail
     - pass
     - pass
     - pass
   * - the close does not fill the row (``landing_row`` without the syndrome)
     - fail
     - fail
     - fail
     - fail
   * - completion error bit without the closing syndrome
     - fail
     - fail
     - fail
     - fail
   * - the close decided on the first beat only (``held_close`` unused)
     - fail
     - fail
     - fail
     - fail
   * - the bypass armed by landings only (``previous_landed <= landed``)
     - fail
     - pass
     - pass
     - pass

``eco_close`` fails on all ten.

Bad input
---------

``tests/cases/eco_error_not_closing.patch`` applies to a copy of the patched RTL
and takes the error close out of the row write. A response with a syndrome that
lands its segment still fills the row and closes the request, but a short,
duplicate or zero-length one no longer does. The bench must fail on it:

.. code-block:: text

   rm -rf build/eco_tb/selftest && mkdir -p build/eco_tb/selftest
   cp -r build/eco/rtl build/eco_tb/selftest/rtl
   patch -d build/eco_tb/selftest/rtl -p1 < tests/cases/eco_error_not_closing.patch
   make -C build/eco -f tb/bench.mk run BUILD=../eco_tb/selftest/bench RTL_DIR=../eco_tb/selftest/rtl OPT=-O0 RUN=eco_close

   eco_close: every kind of error response, in every bank
   BENCH FAIL completion of tag 12 not offered by cycle 870 (done beat at 867) (cycle 870, 966014)

Tag 12 is the request of bank 0 closed by a short response with a syndrome. The model
gave its last placement beat the done flag, the host took it in cycle 867, and no
completion followed. The other three ECO runs fail on it in the same way
(``eco_order`` on tag 2, ``eco_latency`` on tag 5, ``eco_random`` on tag 99).

Not run
-------

* The sign-off command's coverage and gate-level simulation on the revision, and
  its whole sign-off. The scratch configuration is not in ``signoff/``.
* The bank-level design file (``designs/rru_bank.json``) with the ECO runs.
* The four-state reset check and the scan shift check on the revision.
* The protocol models with the revision's rule. The models document only the
  base rules.
* The ECO runs on seeds other than 1 in an optimized build.

Error-seen proof
----------------

Survivor 92 is now settled by a formal proof on the patched copy. In every bank
of the ECO top, ``error_seen`` is never 1 in a cycle where ``done`` is 1. Its
only reader is ``loop_error <= done && (error_seen || context_syndrome_error)``,
so the stuck-at-0 fault has no visible effect. The proof is unbounded, and the
RTL is unchanged. It found no case in the revision, so no bench run was added.

The bank alone, with every input free, does not have the property. Its first
counterexample is a beat with ``rsp_first`` low right after reset. The verdict
held in the loop then has its reset value (neither stale nor a duplicate), so
the beat lands on a row that no post header has written and reads an error bit
that no header has cleared. The ingress never sends such a stream, so we split
the check in two. The bank is checked with one rule at its pins taken as given,
and the rule is proved on the top. The rule is that a first beat arrives only
when no response is open, and every later beat of a response, up to its last,
carries the tag and syndrome of its first beat. Both parts bind one checker
(``formal/eco_bank_check.sv``) into ``rru_bank``, which asserts the rule in the
first part and assumes it in the second.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Checked
     - Engine
     - Result
     - Time (s)
   * - ``framing``
     - ``rru_top`` with ``drop_return`` and ``pop`` free (277 state bits,
       clock stepped as a signal)
     - the rule at the pins of all four banks
     - ``abc pdr``
     - PASS
     - 2
   * - ``proof``
     - ``rru_bank`` with every input free and the rule assumed (2,396 state
       bits)
     - ``done`` and ``error_seen`` never 1 together
     - ``abc pdr``
     - PASS
     - 102
   * - ``witness``
     - as ``proof``
     - an error close that completes a request, a clean completion, and a
       duplicate that reads ``error_seen`` as 1, each reached
     - ``smtbmc yices``, depth 12
     - PASS
     - 5

The cuts only widen what the checks see. The credit returns can only hold
``rsp_tready`` low, so free values cover every credit pattern, and the merge,
egress and staging buffer drop out of the framing model. The bank's post pins
are free in ``proof``, which covers anything ``rru_post`` sends. No SRAM is cut.
The segment table's macros feed only ``plc_offset``, so they fall outside the
cone of the checks together with the payload registers.

Both runs start from an arbitrary state, and the checks start once the bank's
``rst_n`` has been low at two edges in a row. In the top, ``bank_reset_n`` and
``ingress_reset_n`` are loaded from the same stage and are equal from the first
edge on, so such a reset clears the ingress, dispatch and bank together. Every
reset of the top holds them low for at least two edges, and later resets are
left free. The rule is the only assumption of ``proof``, and ``framing`` proves
it with none.

The proof model has one clock. That is exact for the bank, whose clock gates
drive only the payload registers, and the run stops if a latch or any clock
other than ``clk`` is left in the model. The framing model keeps the clock gates
of the ingress and dispatch registers, with the cell model of our own
simulations, and steps the clock as a signal (sby ``multiclock on``). PDR needs
no depth. ABC reported ``Property proved`` for both proofs, so each found an
inductive invariant. A run that ends undecided or at its time limit (600 s for
``framing``, 900 s for the bank) fails the check.

.. code-block:: text

   rm -rf build/eco_formal
   make eco-rtl eco-formal

   framing     PASS       2 s  response framing at every bank's pins, rru_top, abc pdr
   proof       PASS     102 s  done and error_seen never both 1, rru_bank, abc pdr
   witness     PASS       5 s  completions and an error-seen read reached, rru_bank, smtbmc depth 12
   ECO_FORMAL PASS error_seen is never 1 when done is 1 in rru_bank of build/eco/rtl, unbounded (abc pdr), 110 s

The whole check took 111 s on an up-to-date ``build/eco``, one solver at a
time. An earlier run of the same proof took 90 s.
As a cross-check we also ran the question once without the split, for
``u_bank0`` in ``rru_top`` with the post bus and the credit returns free and
``rst_n`` held low for the first four clock edges. It passed with ``abc pdr`` in
1,109 s. That run is not part of ``make eco-formal``, and its files were not
kept.

``make eco-formal-selftest`` runs the same check on two bad inputs and passes
only if each fails with a counterexample. It took 119 s. On the base RTL
``framing`` passes and ``proof`` fails, because the base leaves a request open
after a syndrome and a later landing completes it and reads the bit, as the
base intends. PDR does not give the same counterexample in every run. The one
below is from the self-test run recorded here, at the bank pins (the bank
ignores the tag's bank bits, so tags 0x14 and 0x16 are both index 5):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Bank pins
     - Effect
   * - 2
     - post header, tag 0x14, PSN 0x0dc41e, count 2
     - index 5 opened with segments 0 and 1 missing
   * - 4
     - one-beat response, tag 0x14, PSN 0x0dc41f, syndrome 6
     - segment 1 lands and sets the error bit, the request stays open
   * - 5
     - one-beat response, tag 0x16, PSN 0x0dc41e, syndrome 6
     - segment 0 lands and completes the request
   * - 7
     - none
     - loop cycle of the beat of cycle 5, ``done`` and ``error_seen`` both 1

``tests/cases/eco_syndrome_not_held.patch`` applies to a copy of the patched RTL
and has the ingress pass on each beat's own syndrome instead of the first
beat's. ``framing`` fails on it. In ``u_bank0`` a first beat with syndrome 4 in
cycle 4 is followed in cycle 5 by a later beat of the same response with
syndrome 0. ``proof`` still passes there, since the bank is unchanged.

.. code-block:: text

   make eco-formal-selftest

   selftest: pass, base fails proof (error_seen_when_done) with a counterexample
   selftest: pass, syndrome_not_held/check fails framing (framing) with a counterexample

Not checked:

* The netlists. The proof is on the RTL only.
* The ASAP7 clock gate itself. ``framing`` uses the cell model of our
  simulations in its place.
* The bank outside ``rru_top``. A bank testbench that breaks the rule, for
  example with a later beat and no first beat after reset, can reach a
  completion that reads ``error_seen`` as 1, and there the proof does not apply.
* ``make ci`` does not run the check.
