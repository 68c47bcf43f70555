Release run of release 1.0
==========================

Release 1.0 is commit 77bd4d4. It differs from commit 2ead678, whose clean
``make signoff SIGNOFF_ARGS=--record`` is run top-14, only in
``runs/signoff.csv`` from that run, documents and pictures, so every stage
stamp of top-14's build held. In that checkout and build we ran
``signoff run --release`` at both levels, each into an out folder of its
own, and ``make release``.

The tile, with the release bars (nothing may be open) and the record
compared:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        30 of 30 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, macros, antenna, levels

The top:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS mxu: 32 passed; not applicable: frozen, antenna

``make release`` then packaged the 25 hand-off files of both levels into
``build/release/handoff`` and wrote their manifest, committed here as
``release_manifest.csv``. A second ``make release`` found nothing to do.
The LEF of the top in the release folder has the same sha256 as the
committed ``views/mxu/mxu.lef``.
