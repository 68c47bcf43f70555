Release 1.1 release runs (runs top-17 to top-20)
================================================

Run top-20 is the release run of release 1.1: one clean checkout of commit
ed71e59 gave SIGNOFF PASS in every configuration, first in ``make signoff
SIGNOFF_ARGS=--record`` and then with the release bars. Commit ed71e59 adds
one directed part to the transfers run of release 1.1's bench (a second
configuration write 3 ring cycles behind the first, ``mutants.rst``); the
layout, views and figures are those of run top-19 on commit 3e8a1ac, which
came before it, as did top-17 and top-18, each of which found a fault in
how the project runs its planted faults. All four are kept below.

Run top-20: clean checkout of ed71e59
-------------------------------------

A fresh clone of the repository at commit ed71e59, beside the working tree
so that sign-off's lock check compares the locked files, with an empty
``build/`` folder. ``make signoff SIGNOFF_ARGS=--record`` ran from 00:13 to
02:11 (118 minutes; the two tops' runs side by side, 4 jobs each), with
exit status 0::

   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   SIGNOFF PASS mxu: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS mxu_eco: 32 passed; not applicable: antenna, record

``runs/signoff.csv`` came out as committed. Excerpts of the record pass::

   mxu_tile: PASS  lock  3 of 3;  PASS  rebuilt  7 of 7;  PASS  faults  2 of 2 items passed, 10 s
   mxu:      PASS  lock  3 of 3;  PASS  rebuilt  8 of 8;  PASS  faults  8 of 8 items passed, 71 s
   mxu_eco:  PASS  lock  2 of 2;  PASS  frozen  7 of 7;  PASS  bench  16 of 16;  PASS  gatesim  24 of 24
   mxu_eco:  PASS  mutants  2 of 2;  PASS  goals  7 of 7;  PASS  faults  2 of 2 items passed, 29 s
   mxu_eco:  figures: ... power_mw=89.716 period_ns=1 setup_slack_ns=0.014193 hold_slack_ns=0.016364 ...

Every own check passed with top-19's figures: release 1.0's top's flat
timing (setup +16.1 ps at SS, hold +10.4 ps at FF, insertion 477.2 ps and
skew 81.1 ps at SS), flat clock slew 28.6 ps, block scan shift (47,608
bits, 0 wrong); release 1.1's top's ECO clock check (96 flops on 20
leaves, arrival moved 7.6 ps at most against 9 ps), flat timing (setup
+0.7 ps at SS, hold +10.7 ps at FF, insertion 474.6 ps and skew 81.3 ps at
SS), flat clock slew 31.5 ps, block scan shift (47,800 bits, 0 wrong),
chain balance (1,297 to 1,299 flops in the top, 5,953 and 5,971 through
the block), tile record (32 paths), the four-state benches and netlist
check, and the LEF check (1,671 pins and the outline of release 1.0).

``signoff run --release`` then ran on each configuration in the same
clone, into ``build/signoff-release/NAME``, 4 jobs each: the tile from
01:16 to 01:35, while the record pass's tops ran; release 1.0's top from
02:11 to 03:13 and release 1.1's top from 02:11 to 03:19, side by side::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 14 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, macros, antenna, levels

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 7 s
   PASS  drc          3 of 3 items passed, 3630 s
   PASS  faults       8 of 8 items passed, 74 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mxu: 32 passed; not applicable: frozen, antenna

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 6 s
   PASS  frozen       7 of 7 items passed, 190 s
   PASS  slack        54 of 54 items passed, 1516 s
   PASS  drc          3 of 3 items passed, 4004 s
   PASS  mutants      2 of 2 items passed, 4019 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 25 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mxu_eco: 33 passed; not applicable: antenna

``make release`` then built release 1.1's hand-off into
``build/release/handoff`` and passed its LEF check (25 files,
``release_1_1_manifest.csv``, written by ``scripts/manifest.py``). Against
top-19's manifest only the GDS and SPEF files differ: each SPEF only in its
``*DATE`` line, and each GDS, read record by record with the date fields
of its library and structure headers left out (a scratch comparison, not
part of the project), is the same.

Run top-19: clean checkout of 3e8a1ac
-------------------------------------

A fresh clone of the repository at commit 3e8a1ac, beside the working tree
so that sign-off's lock check compares the locked files, with an empty
``build/`` folder. ``make signoff SIGNOFF_ARGS=--record`` ran from 19:44 to
21:48 (124 minutes; the two tops' runs side by side, 4 jobs each). It
rebuilt the tile and release 1.0's top from their sources, applied the
patches, ran the weight guard's ECO on that top, and ran the three sign-off
configurations and the own checks of both releases, with exit status 0::

   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   SIGNOFF PASS mxu: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS mxu_eco: 32 passed; not applicable: antenna, record

The record check wrote the figures of each configuration to
``runs/signoff.csv``, and the file came out as committed: every figure
equals that of top-17. Excerpts of the record pass::

   mxu:      PASS  lock  3 of 3;  PASS  rebuilt  8 of 8;  PASS  faults  8 of 8 items passed, 77 s
   mxu:      figures: ... power_mw=90.096 period_ns=1 setup_slack_ns=0.018726 hold_slack_ns=0.018949 ...
   mxu_eco:  PASS  frozen  7 of 7;  PASS  slack  54 of 54;  PASS  drc  3 of 3, 4472 s
   mxu_eco:  PASS  goals  7 of 7;  PASS  faults  2 of 2 items passed, 36 s
   mxu_eco:  figures: ... power_mw=89.716 period_ns=1 setup_slack_ns=0.014193 hold_slack_ns=0.016364 ...

The ECO's goals: cells_added 784 (at most 820), cells_moved 0,
cells_resized 0, nets_rerouted 4,649 (at most 4,700).

Own checks of the record pass, all passing, with the figures of top-17:
the tile's scan shift; release 1.0's top: block scan shift, four-state
reset check of RTL and netlist, SLVT share 6.41% of all cells, flat timing
(setup +16.1 ps at SS, hold +10.4 ps at FF, insertion 477.2 ps and skew
81.1 ps at SS), flat clock slew 28.6 ps, tile record (32 paths), chain
balance; release 1.1's top: the ECO clock check (96 flops on 20 leaves,
0 behind a clock gate, arrival moved 7.6 ps at most against 9 ps), flat
timing (setup +0.7 ps at SS, hold +10.7 ps at FF, insertion 474.6 ps and
skew 81.3 ps at SS), flat clock slew 31.5 ps, tile record, chain balance
(1,297 to 1,299 flops in the top, 5,953 and 5,971 through the block), the
four-state benches and netlist check, SLVT share 6.44%, and the LEF check
(1,671 pins and the outline of release 1.0).

``signoff run --release`` then ran on each configuration in the same
clone, into ``build/signoff-release/NAME``, each after its record run had
ended: the tile from 20:32 to 20:53, release 1.0's top from 21:39 to 22:47,
release 1.1's top from 21:48 to 23:02 (4 jobs each)::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  faults       2 of 2 items passed, 13 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, macros, antenna, levels

   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 4014 s
   PASS  faults       8 of 8 items passed, 50 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=90.096 period_ns=1 setup_slack_ns=0.018726 hold_slack_ns=0.018949 ...
   SIGNOFF PASS mxu: 32 passed; not applicable: frozen, antenna

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 200 s
   PASS  slack        54 of 54 items passed, 2371 s
   PASS  drc          3 of 3 items passed, 4380 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 20 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=89.716 period_ns=1 setup_slack_ns=0.014193 hold_slack_ns=0.016364 ...
   SIGNOFF PASS mxu_eco: 33 passed; not applicable: antenna

``make release`` ran in the clone from 21:51 to 21:52, while the tops'
release runs went on; it built release 1.1's hand-off into
``build/release/handoff`` and passed its LEF check (25 files; its manifest
stood in ``release_1_1_manifest.csv`` until top-20's replaced it). Against
top-17's manifest,
only the GDS and SPEF files of both levels hash differently, with the same
sizes: each SPEF differs only in its ``*DATE`` line, and each GDS, read
record by record with the date fields of its library and structure headers
left out (a scratch comparison, not part of the project), is the same.

Run top-18: clean checkout of a94abcd, stopped
----------------------------------------------

A clean clone of commit a94abcd beside the working tree ran ``make signoff
SIGNOFF_ARGS=--record``. The tile passed (29 checks, the lock check among
them), and release 1.0's top failed its faults check on one fault::

   ERROR faults       7 of 8 items passed, 39 s
           error view_arc_shift: the command fails without the fault: make[2]: *** [scripts/release.mk:305: check-views] Error 1
   SIGNOFF FAIL mxu (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, record

The fault's clean run in sign-off's copy of the project reported::

   view check mxu SS: FAIL, the view can't be read ([Errno 2] No such file or directory: 'build/mxu/mxu_ss.lib')

The fault lists ``build/mxu/mxu_ss.lib`` among the files it needs, and the
file was still missing: ``make signoff`` ran release 1.0's top's sign-off
before ``make top``, which writes the top's own Liberty views, so they did
not exist yet (they were written at 19:15, when the run had ended). The
same order had failed the same fault in top-17's record pass, where it was
taken for the copy's size limit alone. Commit 3e8a1ac makes the top's
Liberty views a prerequisite of its sign-off run, and ``make signoff`` now
builds every layout and view before any run starts. The run of release
1.1's top was stopped, since the commit changes its order too.

Run top-17: clean checkout of 9979122, then 8df0448 and 3eb9913
-----------------------------------------------------------------

A fresh clone of the repository at commit 9979122, outside the working
tree and with an empty ``build/`` folder, ran ``make signoff
SIGNOFF_ARGS=--record``: it rebuilt the tile and release 1.0's top from
their sources, applied the patches and ran the weight guard's ECO on that
top, and ran the three sign-off configurations and the own checks of both
releases. Sign-off's lock check reads N/A there, because the clone has no
copy of the locked files beside it; ``signoff lock`` in the working tree at
commit 8df0448 gave LOCK PASS (0 of 17 locked files missing or changed, 0
pending rows off the locked list).

Record pass on 9979122, verdicts::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, record
   SIGNOFF FAIL mxu (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, antenna, record
   SIGNOFF PASS mxu_eco: 31 passed; not applicable: lock, antenna, record

Release 1.0's top failed only its faults check::

   ERROR faults       7 of 8 items passed, 29 s
           error view_arc_shift: the command fails without the fault: make[2]: *** [scripts/release.mk:305: check-views] Error 1

The faults check runs each planted fault in a copy of the project, and past
3 GB that copy leaves out built files over 1 MB that the run itself does
not read. The view check's fault compares the flow's own Liberty views of
the top (4.5 MB each), which were missing from the copy. Run top-18 showed
that they did not exist yet either: ``make signoff`` built them only after
this run (commit 3e8a1ac changes the order)::

   view check mxu SS: FAIL, the view can't be read ([Errno 2] No such file or directory: 'build/mxu/mxu_ss.lib')

Commit 8df0448 lists the built files that the faults of the view check and
of the ECO's clock and LEF checks read (``needs``). The faults check alone
then passed in the same clone: 8 of 8 on release 1.0's top, 2 of 2 on
release 1.1's. The clone was brought to 8df0448 (which changes only the
two sign-off configurations, the README, the run records and the picture
target), and ``signoff run --release`` ran on each configuration into
``build/signoff-release/NAME``.

Own checks of the record pass, all passing: the tile's scan shift; release
1.0's top: block scan shift, four-state reset check of RTL and netlist,
SLVT share 6.41% of all cells (this record first gave 5.45%, which is
release 1.1's synthesis figure, not the own check's), flat timing and clock
slew (28.6 ps), tile record, chain
balance; release 1.1's top: the ECO clock check (96 flops on 20 leaves,
7.6 ps at most against 9 ps), flat timing (setup +0.7 ps at SS and hold
+10.7 ps at FF on the flow's extraction, skew 81.3 ps at SS), flat clock
slew 31.5 ps, tile record, chain balance (1,297 to 1,299 flops, block
chains 5,953 and 5,971), the four-state benches and netlist check, SLVT
share, and the LEF check (1,671 pins and the outline of release 1.0).
``make signoff`` ended with exit status 2, for the faults check of release
1.0's top alone.

Release 1.1's top, record pass (excerpt)::

   PASS  frozen       7 of 7 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 937 s
   PASS  slack        54 of 54 items passed, 1052 s
   PASS  bench        16 of 16 items passed, 1496 s
   PASS  clocks       18 of 18 items passed, 2120 s
   PASS  ir           2 of 2 items passed, 2306 s
   PASS  drc          3 of 3 items passed, 3914 s
   PASS  mutants      2 of 2 items passed, 3929 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 29 s
   figures: ... power_mw=89.716 period_ns=1 setup_slack_ns=0.014193 hold_slack_ns=0.016364 ...
   SIGNOFF PASS mxu_eco: 31 passed; not applicable: lock, antenna, record

Its goals::

   cells_moved 0 (at most 0), cells_resized 0 (at most 0)
   cells_added 784 (at most 820), nets_rerouted 4649 (at most 4700)

Release runs on 8df0448
-----------------------

The tile::

   PASS  faults       2 of 2 items passed, 16 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mxu_tile: 29 passed; not applicable: lock, frozen, macros, antenna, levels

Release 1.0's top, first release run on 8df0448::

   ERROR faults       6 of 8 items passed, 46 s
           error slvt_over_tile: the command fails without the fault: make: *** [scripts/checks.mk:97: check-slvt] Error 1
           error record_tight_clock: the command fails without the fault: Error: tile_record.tcl, 175 couldn't open "build/mxu_tile/6_final.def": no such file or directory
           note: the project is over 3 GB, so its copies lack 104 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL mxu (not signed off): 30 passed; failed: faults; not applicable: lock, frozen, antenna

The copy left out other built files this time, the final DEFs among them,
since the clone's ``build/`` had grown by the release runs' own folders.
Commit 3eb9913 gives every fault of release 1.0's top one list of the
built files that the own checks read (the flow's netlists, SPEF, final
DEFs, chains and views of both levels). The faults check alone then passed
8 of 8 in the clone, and the release run of release 1.0's top ran again on
3eb9913.

Release 1.1's top, release run on 8df0448 (excerpt)::

   PASS  frozen       7 of 7 items passed, 202 s
   PASS  slack        54 of 54 items passed, 1265 s
   PASS  drc          3 of 3 items passed, 4588 s
   PASS  mutants      2 of 2 items passed, 4596 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 28 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=89.716 period_ns=1 setup_slack_ns=0.014193 hold_slack_ns=0.016364 ...
   SIGNOFF PASS mxu_eco: 32 passed; not applicable: lock, antenna

Release 1.0's top, release run on 3eb9913::

   PASS  mutants      2 of 2 items passed, 3900 s
   PASS  drc          3 of 3 items passed, 3900 s
   PASS  faults       8 of 8 items passed, 45 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=90.096 period_ns=1 setup_slack_ns=0.018726 hold_slack_ns=0.018949 ...
   SIGNOFF PASS mxu: 31 passed; not applicable: lock, frozen, antenna

Every configuration thus gave SIGNOFF PASS with the release bars, on the
layouts that the clean checkout of 9979122 built: the tile and release
1.1's top on 8df0448, release 1.0's top on 3eb9913. Those two commits
change only the faults' lists of built files in the sign-off
configurations, besides documents.

``make release`` then built release 1.1's hand-off into
``build/release/handoff`` and passed its LEF check (25 files, written by
``scripts/manifest.py``; the committed manifest is now top-20's).
