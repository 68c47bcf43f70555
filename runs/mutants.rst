Mutants of the top level
========================

The first mutant run at the top (commit c54ac6c, the bench's eight runs)
caught 25 of 30 mutants in the draw over all modules, one short of the bar
of 26, and 14 or more of the 20 in control logic:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 401 s
         fail all: 83.333 % (at least 85), 25 of 30 caught

Each survivor was read against the specification. Five pointed at checks
that the bench lacked, and the bench gained them (commit 06ca27d):

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - New test
   * - ring clock mux select stuck at 0
     - the ring flops keep ``ring_clk`` in test mode
     - ``testmode``: ``ring_clk`` held still, ring beats on ``clk``
   * - bridge ``outstanding`` stuck at 0
     - busy clears before the core has reloaded
     - ``transfers`` at 7 ns and 13 ns, with a strict busy check in every run
   * - ``~in_done`` stuck at 1 in the node
     - a done beat at hop zero is acted on again
     - done beats at hop zero must pass unchanged and write nothing
   * - bridge ``ring_reset_delayed`` stuck at 0, and its use in the mirror
     - the counter mirror takes a stale snapshot after a ring reset
     - counter reads from the first cycle after ``ring_rst_n`` alone

Afterwards (the sign-off's own run, 11 bench runs, about 1.6 s in all):

.. code-block:: text

   mutants_percent 96.7 (29 of 30), control_mutants_percent 85.0 (17 of 20)
   lines_percent 100.0, branches_percent 100.0

A tile's valid clock gate enable stuck at 0 also survived. The mutant runs
start from all ones, so ``op_valid`` and ``prod_valid`` stay high and the
pipeline only reloads when no token is there, which reaches no port.

Shift cycles and the valid gate
-------------------------------

In shift the clock gates are transparent, so the valid flops take
``act_valid`` (low while idle). With the gate's enable stuck at 0 they then
keep that low value, no product is loaded again, and the tile's sums are
wrong. The ``testmode`` run now shifts for 16 cycles inside its first reset
and times both resets again from the end of the shift. The bench judges no
output while ``scan_en`` is high, because in the netlists the chains move
every flop. A scratch copy of the RTL with the mutant fails the run in the
four-state simulator ("slot 2 column 0 sum is 1f955f, expected 1fdff9").

Sign-off of the working tree after commit 5a3f7be (bench, coverage and
mutants at both levels, 4 jobs):

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - top, all modules
     - 29 of 30 (96.7%)
     - 30 of 30 (100.0%)
   * - top, control logic
     - 17 of 20 (85.0%)
     - 17 of 20 (85.0%)
   * - tile, control logic
     - 15 of 20 (75.0%)
     - 16 of 20 (80.0%)
   * - tile, all modules
     - 28 of 30
     - 28 of 30 (93.3%)

Line and branch coverage stay at 100% at both levels, and the bench's runs
took 1.78 s in all at the top. The netlist runs of the new shift cycles were
not run.

The survivors left
------------------

- The early hold tap of the core reset synchroniser stuck inactive. As
  synthesis reads it, the mutant reaches only the request level, because
  the readies are built from the synchroniser's flop itself. The request
  level then rises on the same edge as the acknowledge starts following.
  Both cross through their own two-flop synchronisers, and only if the
  acknowledge resolved one ring cycle earlier would ``busy`` clear early.
  A zero-delay simulation resolves both on the same edge, so no bench run
  can show it.
- The core configuration load condition inverted. It moves only the core's
  copy of the mask map between staging and loading, while ``run`` is low,
  so the core accepts nothing and port B is held.
- Bit 21 of the weight counter stuck at 0. A scratch run of 50,000 core
  cycles with the weight port always valid took 25,000 beats in 0.94 s,
  about 38 us a beat. 2^21 beats would
  take about 80 s in the RTL run, twice the 40 s that all runs may take
  together. The gate-level check repeats every run on two netlists from
  four starts. At the speeds of the last gate-level runs (about 37 us of
  simulated time a second on the synthesized netlist and 5 to 8 on the
  final one) that adds about 450 s and 2,800 s. The counters are cleared
  by ``rst_n`` and cannot be written over the ring, and the RTL has no
  chains through which the bench could load them, so a run cannot start
  near the wrap without reaching inside the design.

Assertions do not help here. An immediate assertion was added to a scratch
clone, which states that the core's copy of the configuration changes only
at a load or a reset. It fails on a copy of the RTL with the
load-condition mutant in the four-state simulator. The sign-off's mutant
check on the clone still gave 29 of 30 and 17 of 20, with mutant 96
surviving. Its mutated design contains no assertion, and the draw was the
same, with only the line numbers below the new lines moved.

The counter check still skips reads within 300 ns of a core reset, and the
mirror check after a ring reset passes with little margin (one read a reset
lands near the 70 ns bound).

Release 1.1's top
-----------------

Sign-off's mutant check of release 1.1's top (``signoff/mxu_eco.toml``)
draws from the patched RTL and runs the patched bench. In the release run
top-19 (commit 3e8a1ac) it caught 30 of 30 over all modules and 17 of 20 in
control logic. The three survivors are release 1.0's three above, at the
same places in the patched RTL (mutants 95, 96 and 108 of that draw). One
mutant of the draw lies in the guard's own logic, an inverted bit of the
spine row's copy of the guard bits (``defined_product``), and the testmode
run catches it. An earlier draw's survivor, a bridge whose core takes a
transfer left open by ``rst_n``, was answered in the patched bench before
top-19: the resets run writes the segment register while ``rst_n`` is held
behind an open transfer, at 48 offsets.

Two more draws
~~~~~~~~~~~~~~

Two further draws of the same configuration, ``signoff run
signoff/mxu_eco.toml --only mutants --seed N`` on the working tree of commit
ebcbb10 (4 jobs each), look for weak spots beyond the draw that sign-off
holds to its bars:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - seed 2
     - 30 of 30
     - 20 of 20
   * - seed 3
     - 27 of 30
     - 18 of 20

Seed 3 left five survivors:

- The transfer register loaded at every ring edge rather than only when a
  transfer starts (control). A write that arrives while a transfer is
  outstanding then joins that transfer, if the core has not copied the
  register yet, where the specification sends it in the next transfer. The
  bench let a run window use any configuration written since the last one
  it had pinned, so it could not tell. The transfers run now writes a second
  register 3 ring cycles after the first, the specification's bound on a
  transfer's start, in 16 rounds while tokens flow, and holds the first run
  window after them to the first write's values alone. With the core at
  13 ns the core copies the transfer register only after the second write,
  so the mutant shows at the ports: the run with the core at 13 ns now
  catches it, and the same draw gives 27 of 30 and 19 of 20. The directed
  part needs a core slower than 5 ns, so it is not run with a faster core
  and says so; the bench runs it at 7 and 13 ns. It fails on a scratch copy
  of the RTL with this mutant, at every seed tried (2 to 8).
- The mirror's copy condition stuck at either level of the mirror toggle
  (two mutants, one in the draw over all modules and one in control logic).
  The ring side then copies the snapshot on every ring edge while the
  synchronised snapshot toggle has one level, not once when it changes. It
  takes each snapshot no later than the design does, and every counter and
  ``ACTIVE_DEFINED`` read of the bench stays inside the specification's
  70 ns lag. In silicon the ring side would copy the snapshot while the core
  may be loading the next, which a zero-delay simulation does not show. No
  test at the ports, within the specification, was found that tells these
  apart from the design.
- The core copy of the tile enables not cleared by the core reset. After
  ``rst_n`` the core keeps its readies low until the transfer that the ring
  side restarts is loaded, which overwrites the copy, so the reset value is
  never used, as with the load condition above.
- Bit 27 of the conflict counter's adder stuck at 0, which needs 2^27
  conflicts, as bit 21 of the weight counter needs 2^21 weight beats.

With that bench (the working tree that became commit ed71e59), sign-off's
bench (16 items), netlist simulation (24 items), coverage (100% of lines
and branches) and mutant checks passed, ``signoff run signoff/mxu_eco.toml
--only bench,gatesim,coverage,mutants``, and sign-off's own draw stayed at
30 of 30 and 17 of 20 with the same three survivors. The transfers run
also passes at 7 and 13 ns in the four-state simulator.

Commit cc66a7c, after the release run top-20, restructures that part of the
bench without changing what it checks: the next window's pin goes through
the same function as ``pin_latest``, and both writes through one task. All
twelve runs print the same lines as on ed71e59, the scratch RTL with the
transfer-register mutant still fails the run at seeds 2 to 8, and
``signoff run signoff/mxu_eco.toml --only
lock,design,bench,gatesim,coverage,mutants`` (8 jobs) passed with the same
figures and the same three survivors. The full sign-off and release runs
were not repeated on it.
