Faults of the own checks
========================

The own checks cover the targets that sign-off does not measure. Sign-off's
faults check shows that each of them can fail: it copies the project and its
build, runs the check's make target on the clean copy, where it must pass,
then plants a bad input in a second copy and runs the target again, where it
must fail and print a given line. The faults are ``[[fault]]`` entries at the
end of ``signoff/mxu.toml`` and ``signoff/mxu_tile.toml``, and the planted
inputs are in ``tests/faults/`` or, for the SLVT share, in ``tests/cases/``.

What a fault's copy holds
-------------------------

We found this out with the SLVT fault and a listing run in the copy. The copy
is of the working tree, uncommitted edits included, and every command runs
from its root under ``bash -eo pipefail``. The stage databases, DEFs,
netlists and SPEF of ``build/mxu`` and ``build/mxu_tile`` are there with
their dates. Of sign-off's out folders only ``report.json`` is copied, so
``layout/final.v`` and ``parasitics/*.spef``, which the timing checks read,
are missing, and a ``needs`` entry does not bring them in. A command that
fails on the clean copy is reported as an error ("the command fails without
the fault"), and so is a build step that fails.

Two changes made the checks runnable there:

- ``FINAL_VIEWS=flow`` in ``scripts/checks.mk`` points the flat timing, clock
  slew and record checks at the flow's final netlists and SPEF. The checks
  themselves are unchanged, and without the variable they still read
  sign-off's views. Sign-off also extracts one SPEF for every corner.
- The scan shift and floorplan targets depend on the stage rules, whose
  stamps hash the flow scripts. A flow script edited in the working tree
  would start a rebuild of the routed layout in the copy, so the commands
  hold the databases with ``make -o``. The shift targets leave a pass mark
  that is newer than their inputs, so the commands remove it first, or the
  clean run would pass without simulating.

Faults
------

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Planted input
     - Clean copy
     - With the fault
   * - ``slvt_over_tile``
     - ``make check-slvt``
     - the tile's final DEF replaced by ``tests/cases/slvt_over.def``
     - tile 7.46%, block 6.40%
     - tile 37.50% FAIL
   * - ``xcheck_ring_valid_reset``
     - ``make check-xcheck``
     - reset no longer clears the ring node's head valid flag
     - XCHECK PASS, ``ring_out_valid`` known from 28 ns
     - ``ring_out_valid`` unknown, XCHECK FAIL
   * - ``flat_late_clock``
     - ``make check-flat``
     - 700 ps of source latency on ``clk`` in ``constraints/mxu/func.sdc``
     - insertion 457.6 ps at SS, skew 73.8 ps, PASS
     - insertion 1157.6 ps at SS, FAIL
   * - ``flat_clock_slow_edge``
     - ``make check-clock-slew``
     - a 90 ps edge at one register clock pin in tile r3_c3, in ``func.sdc``
     - worst 36.2 ps of 23,824 pins, PASS
     - worst 90.0 ps, 1 over 60 ps, FAIL
   * - ``record_tight_clock``
     - ``make check-record``
     - 900 ps of setup uncertainty on ``clk`` in ``func.sdc``
     - 32 paths, worst setup +128.2 ps (r3_c1 crossbar), PASS
     - all 32 paths negative, FAIL
   * - ``block_scan_swap``
     - ``make top-scan-shift``
     - scan inputs of a flop of chain 0 and one of chain 1 exchanged in the
       top's final netlist
     - 47,608 bits, 0 wrong
     - 11,288 wrong, FAIL
   * - ``tile_scan_swap``
     - ``make scan-shift`` (tile)
     - scan inputs of two flops of chains 0 and 1 exchanged in the tile's
       final netlist
     - 2,368 bits, 0 wrong
     - 498 wrong, FAIL
   * - ``tile_chain_balance``
     - ``make check-floorplan`` (tile)
     - the last 15 flops of chain 0 moved to the front of chain 1 in the
       chain definitions
     - lengths 291 292 291 292
     - lengths 276 307 291 292 (11.2%), FAIL

The chain balance fault also breaks the chain wiring check at three places,
because the DEF's scan nets still follow the old chains. The fault's line is
the balance check's own FAIL, so it shows that part catching the imbalance.

Runs and times
--------------

Both runs used ``--only faults -j 4`` with ``THREADS=1``, each with an out
folder of its own. Every fault passed.

.. code-block:: text

   PASS  faults       6 of 6 items passed, 98 s
           pass flat_late_clock: the command exited with 2 and printed 'insertion at ss'
   PASS  faults       2 of 2 items passed, 5 s
           pass tile_chain_balance: the command exited with 2 and printed 'check chain balance: FAIL'

.. list-table::
   :header-rows: 1

   * - Fault
     - Clean run (s)
     - Faulted run (s)
   * - ``slvt_over_tile``
     - 6
     - 5
   * - ``xcheck_ring_valid_reset``
     - under 1
     - 2
   * - ``flat_late_clock``
     - 48
     - 46
   * - ``flat_clock_slow_edge``
     - 14
     - 14
   * - ``record_tight_clock``
     - 24
     - 19
   * - ``block_scan_swap``
     - 5
     - 4
   * - ``tile_scan_swap``
     - 1
     - 1
   * - ``tile_chain_balance``
     - 2
     - 2

The times count the command alone, not the copy. The faults check of the top
took 98 s in all and the tile's 5 s, so none of the faults is kept for
``--release``. The flat timing fault is the longest, because it reads the
parasitics of all sixteen tiles at two corners in both modes, and a whole
sign-off run of the top takes far longer.

What stays open
---------------

- In the fault copies the timing checks read the flow's final views, not
  sign-off's. The flat check read 457.6 ps of insertion there, against
  461 ps from sign-off's views in run top-11, so the clean runs show the
  same design but not the same extraction.
- Nothing checks the balance of the top's own chains. They are 1,273 to
  1,275 flops long now, and the block chains 5,929 to 5,947. The smallest
  check would be a ``check-top-chains`` target in ``scripts/checks.mk`` that
  reads the lengths in ``build/mxu/mxu_chains.txt`` and fails when the
  longest is more than 10% over the shortest. Its fault would run
  ``tests/faults/unbalance_chains.py`` on that file, which reads the top's
  format too.
- The view check (``make check-views``) gets its fault when it lands. It goes
  at the end of the top's faults, as a patch or build that damages one view in
  the copy, the make target as ``command`` and the check's failure line as
  ``says``. If it reads sign-off's out folders, it needs a way to read the
  flow's views like ``FINAL_VIEWS``.
