Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan added the
cases S1 to S5. The far tiles' feeders, moved from the spine into the column
channels after the first detailed route of the top, were reviewed the same
way and added F1 to F4. A reading of the first signed-off layout and bench
added C1 to C5. Each row gives the failing case as found, its severity, the
fix that the specification or the flow now carries, and the bench run or
layout run that covers it. The weight guard of release 1.1 was reviewed the
same way before its RTL was written and added E1 to E5, and the 1.1 GHz
grade of release 1.2 before its layout work, which added G1 to G9. Three of
the grade's rows are not faults, and they give the reason in place of a fix.
A reading of the released design against the requirements added D1 to D3.
Bench runs are named by their ``+test=`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 45 um spine breaks the 12 um channel limit, and at 12 um the spine
       has 770 vertical tracks against about 1,300 north-south signals at
       row 3.
     - serious
     - Spine 12 um. Long buses on M7 over the near-tile columns, which the
       tiles leave free (signals M1 to M6, supply pins on M6).
     - top floorplan and routing runs; floorplan check script
   * - R2
     - After two writes the toggle is back at 0. ``ring_rst_n`` alone clears
       it to 0 again, so the core never reloads and keeps a map that the ring
       no longer reports.
     - serious
     - The core requests a full transfer after its reset, and the ring side
       starts one after its own.
     - ``resets`` (even and odd number of transfers)
   * - R3
     - A map write one ring cycle after a segment write lands in the core's
       drain, which loads mixed bits.
     - serious
     - A transfer register held until the acknowledge, staged by the core at
       the synchronised toggle and applied after the drain. Its wires get a
       bounded maximum delay.
     - ``config`` (back-to-back writes at several clock phases); func
       constraints
   * - R4
     - Ports accepted beats while their logic was in reset, and a ring beat
       in the first cycle after ``ring_rst_n`` was lost.
     - serious
     - Every ready falls one edge before the synchronised reset acts and
       rises only after it ends. The ring is valid/ready at each hop.
     - ``resets`` (each reset alone in mid-traffic, first access after each)
   * - R5
     - A read with hop count zero was answered by its node and then
       overwritten by every later node.
     - serious
     - A done flag set by the addressed node.
     - ``ring``
   * - R6
     - Row taps in series on the clock trunk put row 3 110 to 150 ps after
       row 0.
     - serious
     - The clock runs unloaded to the array centre and splits into equal arms.
     - top clock tree run; flat insertion and skew script
   * - R7
     - 5% OCV on unshared clock paths took 55 ps of the skew.
     - serious
     - With the split at the centre, about 200 ps of path is shared.
     - flat skew check with OCV (``make check-skew``), which finds the
       paths parting at the trunk's centre after about 130 ps and 109.1 ps of
       skew at SS on release 1.0 and 110.5 ps on release 1.1, over the
       limit and open; 86.9 ps on the grade (run top-21)
   * - R8
     - ``tok_b_ready`` had 170 ps between a 0.4 ns input and a 0.4 ns output
       budget.
     - serious
     - Ready outputs budgeted at 0.3 ns, leaving about 270 ps. Pins of both
       valids, both masks and ``tok_b_ready`` beside the collision logic.
     - top placement and sign-off timing
   * - R9
     - A 57 um tile cannot hold 22,000 cells at 58%.
     - serious
     - Tile side from a bottom-up area, confirmed by trial synthesis.
     - tile floorplan; floorplan check script (utilization)
   * - R10
     - A tile bench at lower activity lets both levels pass IR drop while the
       sum exceeds 3%.
     - serious
     - The tile is tested where it stands by the top's bench, so both levels
       take power from the sustained workload.
     - ``workload``; power and IR checks of both levels
   * - R11
     - At ``COLUMNS`` above 4 a 256-bit beat cannot fill a tile.
     - minor
     - Weight beat of 64 x ``COLUMNS`` bits.
     - all runs, at the chosen ``COLUMNS``
   * - R12
     - A spare stage on the operand run alone moves the swap boundary by one
       token.
     - minor
     - A stage ahead of the multipliers is added to the weight path too.
     - ``weights`` (tokens one and two cycles after a swap, rows 0 and 3)
   * - R13
     - Shift hold fails where a top chain passes from the ring tree to the
       core tree.
     - minor
     - A lockup latch at every such passage.
     - shift-mode timing; scan shift simulation
   * - S1
     - Software could not tell when a configuration was in force. A size
       write followed by a map write gave two transfers, and tokens sent after
       the first used the new size with the old map.
     - serious
     - ``STATUS.busy``, set by every configuration write and cleared only
       when the core has loaded the latest values. Software waits for it.
     - ``config``
   * - S2
     - After an odd number of transfers, ``rst_n`` cleared the core's end of
       the handshake, so the core took the old request as the answer to its
       own and loaded stale values.
     - serious
     - During reset the core's handshake flops follow the synchronised ring
       toggle, and only a new flip after the release answers the request.
     - ``resets`` (odd number of transfers, write during ``rst_n``)
   * - S3
     - A disabled tile's frozen partial sum could be added to its segment's
       result.
     - serious
     - A disabled tile contributes zero, forced in the spine row by its
       enable. A segment with no enabled tile gives no result and causes no
       collision.
     - ``config`` (tile disabled after a nonzero sum, segment with no
       enabled tile)
   * - S4
     - With ``test_mode`` set, a capture pulse reaches the ring and core flops
       through unbalanced trees, and the paths between them were timed in no
       mode.
     - serious
     - A ``capture`` mode (``test_mode`` = 1, ``scan_en`` = 0, ``clk`` at
       10 ns) times those paths for setup and hold without the asynchronous
       bounds.
     - capture-mode constraints and sign-off timing
   * - S5
     - The weights' state after ``rst_n`` was open, and a reset between the
       two halves of a beat left a mixed shadow set.
     - minor
     - After ``rst_n`` the weight sets are undefined and software must reload
       and swap them. The reference model treats them as unknown.
     - ``resets`` (reload after every core reset)
   * - F1
     - Only the last weight buffer stood beside each far tile. Repair fed the
       four of a column from the spine's trunk at row 0, so about 100 of the
       128 far weight bits of each side crossed row channel 0-1 beside the
       near tiles, which the far tiles' partial sums need.
     - serious
     - A root buffer for each bit and column channel, placed at the
       channel's foot in the south margin, drives that column's four row
       buffers.
     - top layout runs (global route and the router's first-pass estimate)
   * - F2
     - With the trunk and both far branches on it, 26 half-bus mux nets of
       the weight path broke the 320 ps slew limit at global route.
     - minor
     - The root buffers of F1 take the far branches off those nets.
     - sign-off electrical check
   * - F3
     - At global route the top delivered some tile inputs later than the
       tile's 600 ps input budget (``wt_data`` of tile r3 c0 at 797 ps from
       the mean register clock), which flat timing still passes because the
       tile's input paths are short. A tile that used its whole budget would
       fail at the top.
     - minor
     - None in the layout. The tile's views, not its budget, decide at the
       top, and flat timing across both levels is the check.
     - flat timing check on final views
   * - F4
     - The specification said that a far tile's buses come down from M7 over
       its own column, but 96% of their vertical wire runs in the column
       channel on M3, M5 and M7.
     - minor
     - The specification now says that they run up the column channel.
     - top detailed route (no marker in a column channel)

   * - C1
     - The tiles were signed off with a buffer driving their clock pin, but
       in the block one spine buffer drove each row's four tiles over up to
       60 um of wire. The far tiles' pins saw 57 to 85 ps of slew at TT
       (81 to 109 ps at SS), and the four tiles of a row reached their pins
       up to 41 ps apart.
     - minor
     - A clock buffer 1.6 um outside every tile's clock pin, each padded on
       its own. The pins now see 19 to 20 ps at TT, and arrive within 19 ps
       of each other at SS.
     - run top-13 (flat ``make report-block-clock-pins``, flat timing)
   * - C2
     - The bench's testmode run failed in four-state simulation at the 40 ns
       minimum reset. The counter snapshot loop has one reset flop, and at
       the 10 ns test clock its reset value does not get round the loop
       before the ring side leaves reset.
     - minor
     - The minimum is now 4 cycles of the ring side's clock and 4 of
       ``clk`` (44 ns in ``func``, 80 ns in the test modes), derived from
       the loop. The bench applies exactly that in every run, and the RTL
       is unchanged.
     - every bench run, two-state and four-state; ``make check-xcheck``
   * - C3
     - Hold at FF at the top passed by 0.8 ps, and more hold buffers did not
       move it. The worst 40 paths were scan hops between leaf trees whose
       arrivals differ by 26 to 57 ps.
     - minor
     - The clock tree stage relinks each chain's core flops by clock leaf,
       the leaves in order of falling arrival, so a hop between leaves
       never captures later than it launches. Hold at the top is +18.9 ps;
       the flat limit is now the tile's own +10.4 ps.
     - run top-13 (sign-off timing, flat hold paths)
   * - C4
     - The tile had no setup or ECO file of its own, so a later change to
       the routed tile had no scripted stage to go through.
     - minor
     - ``flow/mxu_tile/setup.tcl`` and a 6_3_eco stage in every tile build,
       on the script that the top uses. On the clean tile it takes its
       repair back and leaves the layout as routed.
     - run tile-4 (``runs/tile_eco.rst``)
   * - C5
     - Four mutants survived at the top: the tile's valid clock gate, the
       early hold tap of the core reset synchroniser, the core
       configuration load condition, and bit 21 of the weight counter.
     - minor
     - A shift inside the testmode run catches the first. The other three
       cannot be caught by a bench that stays at the ports, and sign-off's
       mutants drop assertions in the RTL (``runs/mutants.rst``).
     - mutants check, 30 of 30 and 17 of 20
   * - E1
     - The guard's carry depth rested on edge labels while the pipeline
       table showed the first plan's seven stages. With a spare stage on a
       far tile's return, a token accepted at W + 1 of the first swap after
       reset takes undefined products at W + 3 while two carry flops bring
       ``active_defined`` as sampled at W + 4, so undefined products enter
       the sum.
     - serious
     - The specification's pipeline table is the as-built one (8 stages).
       The guard bits are set by the weight port's own strobe registers,
       and the carry depth (two flops) is counted in release 1.0's netlist
       from the product registers to the capture register.
     - ``guard`` (first swap after reset, tokens at W + 1 and W + 2, near
       and far tiles of rows 0 and 3); equivalence of the changed top with
       the patched RTL
   * - E2
     - A guard flop on a gated leaf misses its edges. The beat register's
       gate is closed during reset, so a warm core reset leaves the bits
       set. Beats at W, W + 2 and W + 4 never clock W + 3, so
       ``active_defined`` never rises.
     - serious
     - Every guard flop is on a leaf with no clock gate above it, and an
       own check of the ECO fails on any added flop behind a clock gate.
     - ``guard`` (warm core reset in traffic and in mid-beat, lone swap
       beat, beats back to back); the ECO clock check and its planted fault
   * - E3
     - Legalizing beside the spine rows would move clock buffers of the
       frozen tree, and 32 new sinks on one leaf beside the weight port
       would delay every flop on it, the port registers too.
     - serious
     - The ECO fixes every clock tree cell, the port registers and the
       tiles, holds every other cell, spreads the new flops over ungated
       leaves with at most eight new sinks a leaf, and reports each such
       leaf's insertion, skew and slew.
     - ECO sign-off (frozen placement and clock tree); the ECO clock check
   * - E4
     - The guard hid the fault that it stops. Boot code that skips one
       tile of a two-tile expert gets a plausible number in place of X, and
       nothing on the ring shows it.
     - serious
     - ``ACTIVE_DEFINED`` (0x08) shows the sixteen bits on the ring,
       mirrored with the counters.
     - ``guard`` (the register after a cold start, after each load and
       after a warm core reset, within the lag bound)
   * - E5
     - The frozen table left out the tiles' masters, places and
       orientations, the chain definitions change, nearest-chain stitching
       could put most new flops on one chain, and the tile-position record
       needs measuring again.
     - minor
     - All four are in the ECO: the tiles are fixed and compared, the
       chain definitions are written again, each chain takes 24 of the 96
       new flops, and the record is measured on the changed top.
     - ECO sign-off (frozen); chain balance and tile record on the changed
       top
   * - G1
     - The grade's flat-timing gap was taken from release 1.0 (flat setup
       +16.1 ps in run top-20, about -75 ps at 909 ps), but the grade is
       built from release 1.1, whose flat setup in that run is +0.7 ps on
       the flow's extraction, so about -90 ps. Every path that the plan named has +18.7 ps or more at
       1.0 GHz, so the flat worst path is another one, probably across the
       tile boundary, where neither level's sign-off looks.
     - serious
     - The plan works against -90 ps. The worst flat paths are named by
       class and tile position, and the tile's port budgets are checked
       afresh at 909 ps against them, so that each level's sign-off sees
       its share. Release 1.0's split keeps both levels in margin on the
       crossing paths, and the worst flat path lies in the top alone
       (specification, section Margins at 909 ps).
     - flat timing of the grade at 909 ps over both levels and the
       tile-position record (``make checks-1100``, run grade-11)
   * - G2
     - A tile at 35% SLVT fails the 32% limit read at its own level, and the
       tiles hold about three quarters of the cells, not 70%.
     - serious
     - Each level stays within 32%. A tile at up to 32% and the top at up to
       15% give about 28% over the block.
     - SLVT share check of each level and of the block
   * - G3
     - Releases 1.0 and 1.1 must rebuild exactly, but the grade's steps
       (operand repeaters by plan, buffer trees by spine row, lockup latches
       beside their ``scan_in`` pins, 909 ps constraints) were to go into
       release 1.0's scripts. A slip in the default branch changes release
       1.0's routed top, and release 1.1's ECO, which finds cells by query
       and place, then no longer rebuilds either.
     - serious
     - The grade has stage and constraint files of its own, which run the
       released scripts unchanged and add its steps after them. A released
       script that must change anyway is changed only where the release run
       shows both releases rebuilt equal to their hand-off manifests, dates
       aside.
     - ``flow/mxu_tile_1100``, ``flow/mxu_1100``,
       ``constraints/mxu_tile_1100``, ``constraints/mxu_1100``; the release
       run's rebuild of releases 1.0 and 1.1 against their hand-off manifests
   * - G4
     - A drop-in needs the clock arrival at the port and result registers to
       match release 1.0's, not only to stay under 590 ps. With the port
       registers clocked 40 ps earlier, the token and weight inputs lose
       40 ps of margin in the chip and the accumulator 40 ps of hold on
       ``res_*``, which the block's sign-off, counted from its own mean
       arrival, does not show.
     - serious
     - The mean arrival at the port and result registers is held within
       10 ps of release 1.0's at SS and at FF, and the integration notes
       state it.
     - clock-arrival check of the port and result registers against release
       1.0, at SS and FF
   * - G5
     - The plan named no ``capture`` mode for the grade to keep.
     - not a fault
     - None needed. Release 1.0's top configuration and constraints have
       timed ``capture`` (``clk`` at 10 ns) since S4, and the grade keeps it. The
       specification now lists it among the grade's modes.
     - ``capture`` mode in the grade's top configuration
       (``signoff/mxu_1100.toml``)
   * - G6
     - Synthesis at 909 ps and hold repair add cells inside the fixed
       43.74 um outline, and the floorplan check holds the tile's
       utilization, so upsizing could fail it.
     - minor
     - Vt swaps first, since they cost no area, and upsizing only where a
       swap is not enough. The tile's utilization is held to release 1.0's
       floorplan bounds.
     - floorplan check of the grade's placed tile
   * - G7
     - At 11 core cycles to a ring cycle, figures counted in ``clk`` cycles
       across the ring synchronisers (reset minima, mirror lag) might no
       longer cover them.
     - not a fault
     - None needed. The reset minima are given in cycles of each clock
       (4 of the ring side's clock and 4 of ``clk``), so they scale. The
       grade's bench check runs the bench at 909 ps and would show any
       figure that does not hold.
     - the grade's bench check at 909 ps
   * - G8
     - The configuration drain is 7 cycles against an 8-stage pipeline, so
       the last beat might see new segment sizes.
     - not a fault
     - None needed. Stage 8 reads no configuration, so 7 cycles cover every
       stage that does. The specification says so for the grade too.
     - specification, section Configuration transfer
   * - G9
     - The neighbouring partitions share the balanced clock, so they must
       close at 909 ps too.
     - minor
     - The specification and the integration notes say so.
     - integration notes, section The 1.1 GHz grade
   * - D1
     - At six columns a weight byte for column 4 reaches no multiplier, and
       columns 4 and 5 of every slot read 0: the top builds every tile at
       the tile's own default of four columns.
     - serious
     - The macro ``MXU_COLUMNS`` (``rtl/mxu_columns.vh``) sizes the top and
       every tile, and no tile takes a parameter, as a hardened block must
       not. At four columns synthesis gives every release's netlists byte
       for byte, so the layouts read the current RTL.
     - ``make columns-test`` at 6, 3 and 5 columns; ``make
       check-columns-equiv``; sign-off's design, gate-level, power, drop and
       mutant checks of both tiles
   * - D2
     - ``scan_en`` changes twice in every pattern and reaches every scan mux
       and clock gate of both levels, yet every mode held it constant, so
       its tree was never timed and the views gave it no arc.
     - serious
     - Capture times it as an input of ``clk`` with 5 ns of the test
       period, and the views carry its arcs. The grade's ECO stage puts
       buffers ahead of the branches of its tree that were short of hold.
     - sign-off's capture mode at both levels (the grade's in run
       grade-12); ``make check-views``
   * - D3
     - The skew limit includes the 5% OCV, but the flat check read nominal
       arrivals, so a tree change that added OCV on unshared paths would
       pass unseen (R7).
     - serious
     - The flat skew check takes derated launch and capture arrivals of
       every flop pair, less the common path's pessimism.
     - ``make check-skew`` and its planted fault
