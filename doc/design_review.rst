Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone. Each
finding below was shown with a failing case. The fix went into the plan and
the interface specification, and each row names the test or run that
covers it. Bench runs are named by their ``+test`` argument.

The gate reject counts of release 1.3 were reviewed in the same way from
the requirements, the plan, the interface specification and the change
itself (rows E1 to E5). Rows G1 to G5 are further hazards of that change,
each given with the failing case of a design that gets it wrong. The tests
named in the E and G rows are in release 1.3's bench, which is release
1.2's bench with the ECO's test patch applied.

The speed grade of release 1.4 was reviewed from the requirements, the
plan, the project and the request for the grade, working each failing case
through the project (rows F1 to F5). Rows L6 and L7 are hazards of
laying out the same function at 1.1 GHz, met in the grade's layout (run
20, runs record 20).

The spare cells of release 1.5 were reviewed in the same way from the
requirements, the project and the request for them (rows B1 to B5).

The saturation flag of release 1.6 was reviewed in the same way from the
requirements, the project and the request for it (rows G1 to G6).

Rows P1 and P2 are faults of the register port in releases 1.2 to 1.6,
each shown by a failing case on release 1.6's RTL and mended in release
1.7. The tests named there are in release 1.7's bench, which is release
1.2's bench with the bench patches of releases 1.3, 1.6 and 1.7 applied.
The make targets named in the rows of releases 1.3 to 1.6 are those of
commit 1d4cee2, where those releases are built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 1,024 surfels in one column all used the index bank col[1:0]; with
       a two-cycle depth test the tile took 2,048 cycles against 1,365.
     - critical
     - Bank (row + col)[1:0], so a column spreads over four banks; queue
       of 32 entries, credit counts the surfel taken this cycle. Tiles
       spread over the bank classes meet the requirement's 0.75 surfels a
       cycle. A tile with more than about two thirds of its surfels on
       pixels of one bank class still misses it, because a depth test
       holds its single-port bank for two cycles, and 1,024 surfels on one
       pixel take 2,070 cycles (0.49 surfels a cycle). This case stays
       open.
     - ``render_cases``: one-column tiles in random, near-to-far and
       far-to-near order, pole and wall runs, 75% in one column, each
       holding ``render_cycles`` to 1,365. ``workload``: the render
       figure of the sign-off's goal is the slower of 1,024 surfels on one
       pixel and 1,024 on pixels of one bank class (2,070 cycles), so the
       goal fails and stands in the pending list as a miss
   * - R2
     - Results read over 912 ns were overwritten by the next short tile,
       and a 40-bit term incremented between its two halves read torn.
     - critical
     - Result registers copied at tile end, results-ready and overrun
       bits.
     - ``backtoback``: second tile of one surfel, first tile's results
       read during it; a term crossing 2^32 between reads
   * - R3
     - A core reset at pixel 4,000 lost records, restarted the pixel
       counter out of step and cleared the configuration.
     - critical
     - ``pixel_first`` marks a tile's first pixel and earlier pixels are
       early; configuration reset by ``cfg_rst_n`` only; core-reset-seen
       status bit; map fusion resets its matcher with ``rst_n``.
     - ``core_reset``: reset at pixel 4,000 with the driver streaming on
   * - R4
     - A core reset just after the core acknowledged a read returned
       cleared data with ``reg_ack``.
     - critical
     - The clk-side handshake flops are reset by the configuration reset
       only; no request is served in the core reset or sweep.
     - ``core_reset``: ``rst_n`` swept across the handshake window at
       several clock phases
   * - R5
     - A tile of one outside surfel, or one at x = y = 0, or of 1,100
       surfels never raised ``map_ready``.
     - major
     - End-of-tile token carried by every surfel.
     - ``sizes``: tiles of 1, 1,024, 1,025 and 1,100 surfels, one outside
       surfel, one at x = y = 0
   * - R6
     - An overhead surfel above the top ring edge went to row 63 and beat
       the wall surfel behind it.
     - major
     - Upper edge register for row 63 and two outside compares beside the
       row search.
     - ``sizes``: close surfels above the top and below the bottom edge in
       the columns of real row-63 and row-0 surfels
   * - R7
     - With compute stages closed near zero slack the stage slacks spread
       over 480 to 780 ps against a 100 ps target.
     - major
     - Latency 16, twelve compute stages of about even logic, and every
       stage through A16 does real work. No negation in A4, the residual's
       adder levels spread over A5 to A7 and the distance sign split
       between A8 and A9 (second re-cut). After routing, the trim stage
       repairs every stage under its window's floor up to it and gives a
       stage still under it low-threshold twins; no stage is slowed toward
       the band, and stage clock delays are off.
     - stage table on the placed, post-tree, routed and trimmed layouts
       and on the final netlist (``make stage-slack``): 86.8 ps in run 16,
       from A0 at 296.0 ps to A10 at 382.8 ps (runs records 07, 08, 13
       and 15)
   * - R8
     - The east band was 77% full before scan and 90 to 100% after.
     - major
     - Band widths from each band's cell area at about 60% density,
       re-derived from the trial synthesis.
     - per-module area report at synthesis; floorplan check of each
       band's density after global placement
   * - R9
     - Upper surfel banks placed 84.000 um up put all pins 24 nm off the
       M4 tracks.
     - minor
     - Upper banks 84.024 um above the lower ones, later 84.120 (row L1).
     - floorplan check of every macro signal pin against its layer's
       tracks
   * - S1
     - A core reset with the point processor not reset left both sides
       waiting after ``surfel_last``, or shifted every surfel ID after a
       reset in mid-render.
     - major
     - Integration rule: the point processor resets its tile sequencing
       with ``rst_n`` and resends the tile from its first surfel.
     - ``core_reset``: resets in mid-render and between ``surfel_last``
       and ``pixel_first``, driver restarting its tile
   * - S2
     - The end-of-tile token issued to a free bank while surfels of a busy
       bank still waited, so ``map_ready`` rose before the image was
       complete.
     - major
     - Render ends only when the token has left the projection, the
       queue is empty and the lanes are idle.
     - ``token``: 16 surfels on pixel (0,0), then the last on (0,1), with
       pixels starting as ``map_ready`` rises
   * - S3
     - After a core reset the block and map fusion could leave reset a
       cycle apart, so every later record matched the wrong pixel.
     - major
     - Integration rule: no pixel is sent from the assertion of ``rst_n``
       until ``map_ready`` next rises.
     - ``core_reset``: record stream after the reset starts at the first
       pixel sent after ``map_ready``
   * - S4
     - A configuration reset of two cfg_clk cycles let the released clk
       side serve the old request after the registers were reset.
     - major
     - The cfg_clk side holds its synchronized reset for four more cycles
       and the clk copy comes from that held reset. The acknowledge rises
       only while the host still holds its request, so an access abandoned
       with the reset is not acknowledged to the next one.
     - ``cfg_reset``: 84 trials of ``cfg_rst_n`` from 0.3 cfg_clk cycles
       upward, at three edge positions, with a write in flight. Before the
       fix it failed two one-cycle trials (a retry acknowledged with the
       abandoned write's data); the bench of the run 10 sign-off passes it.
       ``core_reset`` sweeps ``rst_n`` alike.
   * - L1
     - In the first routed run the stacked surfel banks 84.024 um apart
       left a 24 nm gap, and IB1 to SB0 and IB2 to SB2 left 20 to 28 nm,
       against the 72 nm M4 spacing beside wide metal: six router markers.
     - major
     - Upper banks 84.120 um above the lower ones (two M4 pitches more,
       so the pins stay on track) and 0.2 um between back-to-back macros.
     - floorplan check of macro spacing and pin tracks; router DRC count
       of each routed run
   * - L2
     - Release 1.1 needed 5,796 hold buffers, 9% of its routed cells:
       4,198 sat on scan hops between flops under different clock gates,
       and the flow's final timing left 7 SRAM write data pins under
       10 ps of hold at FF (worst 3.4 ps) on SRAM views that are typical
       only.
     - major
     - Chains stitched again by clock gate after the last global
       placement; clock gates moved to their registers before the tree;
       each SRAM clock pin on a buffer of its own near the registers'
       median arrival; delay cells allowed to the hold repair; 12 ps more
       hold at the SRAM pins on the routed and extracted layout.
     - ``make hold-buffers``, ``make scan-hops`` and ``make sram-hold`` on
       the final layout: 2,165 hold buffers, 90 on chain hops, SRAM pins
       at +26.6 ps or more in run 16 (runs record 15); the 2,000 asked is
       missed, with the reason there
   * - E1
     - Free-running reject counters could not be matched to a tile. Tile
       N's inlier count is held through tile N+1 (32,768 cycles or more),
       while tile N+1's rejects start about 1,400 cycles after tile N's
       end, so every read mixed two tiles.
     - critical
     - Two 14-bit fields per tile, counted beside the inlier count and
       copied with it into the result registers at the tile's end.
     - ``backtoback``: a one-surfel tile whose hit fails both gates
       (counts 1 and 1), then a full tile during which the one-surfel tile's
       reject counts and inlier count are read twice, once the running
       tile has 16 rejects of each gate and again 1,200 pixels before its
       end
   * - E2
     - A 16-bit counter wraps only after 65,536 rejects, 64 tiles or more
       (2.16 million cycles), beyond the bench's time, so a mutant of its
       top bit could not be caught.
     - major
     - 14-bit fields per tile, which never wrap because a tile has at most
       1,024 hits.
     - ``sizes``: a tile of 1,024 surfels on pixels of their own whose
       hits all fail both gates, read as 1,024 in both fields with no
       inlier
   * - E3
     - Sign-off of the patched copy without coverage and mutants would let
       a field that no test reads land.
     - major
     - The release 1.3 configuration runs the same checks as release
       1.2's in CI (lock, design, bench, coverage and mutants).
     - coverage and mutants of the release 1.3 configuration on the
       patched copy
   * - E4
     - The mutant draw on the patched RTL takes the class of mutant 21
       again (``a4_hit`` stuck at 1 in the enable of the A5 data clock
       gate), which changes no output, so no test can catch it.
     - minor
     - None in the design. Its pending row stays, with its case, for both
       configurations.
     - pending list row of the A5 data clock gate
   * - E5
     - Editing the interface specification in place would leave release
       1.2, which the build still makes and signs off, without a valid
       specification, since its model and testbench check version 0x01.
     - major
     - The specification gives both builds: version 0x01 and 0 at 0xBA
       and 0xBB in release 1.2, version 0x02 and the reject counts in
       release 1.3.
     - release 1.2's bench, unchanged, reads version 0x01 at power-on in
       every run and 0 at 0xBA and 0xBB in ``registers``. Release 1.3's
       bench reads version 0x02 in every run and both fields in every
       results check.
   * - G1
     - A skipped pixel (spacing error or early) travels the pipeline
       beside the hits, so a count taken from the gate outputs without the
       associated qualifier adds it.
     - major
     - The counts take only associated pixels with a hit.
     - ``pixels``: gate class tile with a spacing error ahead of every
       third hit, some with ``pixel_first``, and three early pixels ahead
       of the tile's first pixel, each failing both gates against the
       surfel of the hit that follows
   * - G2
     - A count of hits that fail either gate counts a hit that fails
       both once in each field, a count of one gate alone misses the hits
       that fail both, and a count from the pass flags alone also counts
       the pixels without a hit, whose flags are 0.
     - major
     - Each field counts its own gate's failures, on hits only.
     - ``pixels``: gate class tile of 61 hits passing both gates, 37
       failing the normal gate alone, 29 the distance gate alone and 17
       both, so every wrong rule gives another count, among more than
       8,000 pixels without a hit, and the distance gate at DIST_SQ and
       DIST_SQ + 1
   * - G3
     - A count that treats a pixel with the framing flag as skipped drops
       its hit from both fields.
     - minor
     - Framing pixels count as any other associated pixel.
     - ``pixels``: hits of every class with ``pixel_first`` in the gate
       class tile
   * - G4
     - A core reset in mid-association that clears the result fields but
       not the running counts, or the reverse, gives the next tile the
       lost tile's rejects, or a read after the reset the old tile's.
     - major
     - The core reset clears both the running counts and the result
       fields.
     - ``core_reset``: reset at pixel 3,000 over a tile's nonzero reject
       results, both fields read from the first cfg_clk cycle after the
       release, and the resets at pixel 4,000 and in mid-render each
       followed by a full tile
   * - G5
     - A configuration reset that reaches the result fields through the
       register file's clk side clears tile N's counts inside the read
       window.
     - major
     - The running counts and result fields take the core reset only.
     - ``cfg_reset``: reset at pixel 3,000 of the first tile, after
       rejects of both gates, and that tile's counts at its end. Reset at
       pixel 3,000 of the last tile, with both fields read from the first
       cfg_clk cycle after the release as the first tile's counts
   * - L3
     - Release 1.2's flow repaired and judged hold with the scan enable
       free only. In the functional mode its final timing read +1.1 ps at
       FF (a full adder path into the A7 distance rows), so an ECO that
       kept that practice could leave a functional hold miss unseen until
       sign-off.
     - major
     - The ECO script repairs hold in the functional mode and with the
       scan enable free, each with the SRAM pins' margin, and reports
       both before and after.
     - ECO log of run 18 (runs record 17) and the sign-off's hold checks
       of the ECO configuration
   * - L4
     - The patch netlist is cut where a new net takes the same values as a
       routed net over random draws. A routed net that differs from the
       new one only on a rare term (a reset ORed with a decode of eleven
       inputs) passes that test, and the ECO layout then computes another
       function.
     - critical
     - A cut needs equal values, the same registers, macro outputs and
       ports read, no new register read and values that are not nearly
       constant. Equivalence proves every register of the ECO layout.
     - equivalence of the ECO configuration (runs 17 and 18)
   * - L5
     - New registers hung on the nearest clock leaf or scan enable net of
       the release layout add loads to buffers that the ECO must not
       resize: one leaf reached 52 loads and one enable pin 332 ps of
       slew.
     - major
     - A leaf or enable net takes new pins only under the 32-load limit,
       and the new registers of each enable net hang on a buffer of their
       own.
     - fanout and slew checks of the ECO configuration (run 18)
   * - F1
     - The locked bench runs ``cfg_clk`` at four periods of the first clock
       in the design description, and the power check runs the workload
       at the SDC's period within 1% and allows no clock faster than its
       SDC. A grade timed at 909 ps with ``cfg_clk`` left at 4.0 ns fails
       the power check either way: a design description at 0.909 ns runs
       ``cfg_clk`` at 3.636 ns, faster than the SDC, and one left at
       1.0 ns runs ``clk`` 10% off the SDC's period.
     - major
     - The grade's clocks are ``clk`` at 0.909 ns and ``cfg_clk`` at
       3.636 ns (275 MHz), in its design description and in its
       functional SDC alike. The SoC's 250 MHz is slower, so the
       constraint covers it.
     - power and bench checks of the grade's sign-off
   * - F2
     - The releases' synthesis margin of 520 ps, kept at 909 ps, holds the
       compute stages where they were while A0, which the fixed input
       budget sets, loses the 91 ps of the shorter period. The compute
       stages then end about 91 ps above A0, a spread of about 178 ps.
     - major
     - The margin follows the period: the ``clk`` period less the 400 ps
       west input budget and 80 ps, 429 ps at 909 ps.
     - stage table on the grade's placed and routed layouts (run 20)
   * - F3
     - The flow places the pins after global placement, so the grade's new
       netlist moves them and the sign-off's comparison of frozen pins
       fails. Copying them from release 1.2's final DEF at build time fails
       in CI, which builds no final DEF.
     - major
     - A pin assignment written once from release 1.2's final DEF
       (``make pin-assignment``) is committed as
       ``flow/pin_assignment.tsv``. The grade fixes every pin from it and
       skips the pin placement steps.
     - frozen ports, pins, pin order and outline in the grade's sign-off;
       the grade's placement and floorplan check in CI, which read the
       committed assignment
   * - F4
     - Turning off the flow's joint input switching term (row L6) in the
       shared stage scripts changes the hold repair of release 1.3's ECO,
       which placed 49 of its 68 hold buffers on that reading, so the
       release layout no longer comes out as recorded.
     - major
     - The term is turned off by stage hooks that test for the grade.
       Releases 1.2 and 1.3 keep their reading.
     - ``make release-checksums``
   * - F5
     - Checksums of the release layouts alone miss the shift SDC, the
       sign-off configurations and the design description, all of which
       the releases' sign-off reads. A ``--record`` run of the whole
       sign-off also rewrites the releases' committed rows of figures.
     - major
     - ``make check-release-inputs`` compares the RTL, bench, ECO, design
       description and both released sign-off configurations with release
       1.3's commit 039f4c8 (it fails against dd4c427, which lacks the
       ECO). ``make release-checksums`` compares the final DEF, netlist and
       hand-off SDC of each mode of both releases, and release 1.2's
       synthesized netlist, with a committed table (a one-byte change
       fails). ``make signoff`` records the grade's figures alone.
     - record checks of releases 1.2 and 1.3 in the release runs
   * - L6
     - The layout tool timed the inputs of a gate that carry one signal as
       switching together, and only while the scan enable is held at 0.
       On the full adder chains this sped early edges by up to 20 ps an
       arc at FF, so release 1.2's final functional hold read +1.1 ps in
       the flow and +10.1 ps in the sign-off. The scan-free timing of
       every hold repair has no such term and read +10.5 ps. A session
       with the FF corner alone reads the same, so loading both corners is
       not the cause.
     - major
     - The grade's stage hooks turn the term off from the clock tree stage
       on, so its repairs and reports no longer take it. Releases 1.2
       and 1.3 keep their reading (row F4).
     - runs record 20, section Flow and sign-off
   * - L7
     - A delay cell's SS delay is about 2.7 times its FF delay, against
       about 2 for a buffer, so at 1.1 GHz hold padding with delay cells
       costs setup. In round 1 of the grade, A0's input paths carried
       145 ps of delay cells at SS for 54 ps at FF, which held A0 at
       228.9 ps against A15 at 341.1 ps (spread 112.2 ps).
     - major
     - The grade's hold repairs use plain buffers alone. The spread came
       to 89.6 ps on the release layout (round 4), with 3,989 hold buffers
       against release 1.2's 2,165.
     - stage table of run 20
   * - B1
     - The scan stitch takes every scan flop in the block and runs again
       after the last global placement, so spares made before it join the
       chains, and spares made after it fail the floorplan check's count
       of flops on no chain.
     - major
     - The spare step follows the stitch by clock gate. The floorplan and
       scan check exempts only the flops of the spare list whose data,
       scan input and scan enable are tied and whose output is open.
     - ``make spares-check-floorplan`` on the placed spare build; check
       cases ``floorplan_unlisted_spare`` (a spare flop left off the list)
       and ``floorplan_unchained_flop`` (a functional flop cut from its
       chain)
   * - B2
     - A spare flop on the clock tree breaks a rule that every spare input
       is tied, and a tied clock pin fails the placement check on
       unclocked registers.
     - major
     - Every spare input but the clock is tied. The spare flops and clock
       gates are clocked, through a buffer of each cluster's own on the
       built tree (the plan, section Spare cells).
     - ``make spares-check-spares-place`` and ``make spares-check-spares``,
       and their check cases; check case ``place_check_unclocked`` (a
       functional register's clock pin left open)
   * - B3
     - The later metal-only ECO compares its base layers with this layout
       as a rebuild gives it, and nothing held that rebuild to the
       release.
     - major
     - Release 1.5's rows in the checksum table: synthesized netlist,
       final DEF with its fill, final netlist, hand-off SDC of each mode
       and the spare list.
     - ``make release-checksums``; check cases
       ``release_checksums_release_1_4`` and
       ``release_checksums_release_1_5``
   * - B4
     - The spares' cost is of the order of placement noise, and the
       render and hold changes share the layout.
     - minor
     - The same flow built with the spare step off (``SPARES=0``, ``make
       nospares-TARGET``), a switch of its own that the releases do not
       take.
     - runs record 22, the table of the spares' cost; release 1.4's
       checksums in ``make release-checksums``
   * - B5
     - ``make hold-buffers`` classed buffers by stage and by scan input,
       not by input port or SRAM pin, so the rise of the hold buffers
       could not be split by cause.
     - minor
     - Each buffer left in the layout is classed by the endpoint that its
       chain ends on: scan input or enable by hop class, input port
       register, SRAM pin, other register.
     - ``make fast-hold-buffers`` and ``make spares-hold-buffers``; check
       cases ``hold_split_hop`` and ``hold_split_open``
   * - G1
     - A flag on every accumulator, or a clamp in a tile's first hit or at
       the lower bound, cannot be tested: a tile has at most 1,024 hits,
       so H stays within 2^32 and b within 2^36, e (never negative) first
       clamps at its 512th hit, and nothing reaches -2^39.
     - major
     - The flag is defined on e's upper clamp, and the specification
       states the bounds. The cases are counted in hits.
     - ``+test=saturate``: the earliest clamp (hit 512), e exactly on
       2^39 - 1, the clamp by the tile's last update; the runs record's
       list of the clamps that no tile reaches
   * - G2
     - One flag gathered over seven lanes puts an OR tree across the
       accumulator, about 45 um of wire (about 100 ps by the spare plan's
       model), on the adder paths that were the grade's worst, against
       39.7 ps of setup slack.
     - major
     - The lane flag is a spare flop of cluster 19, 3 um from lane 6's
       adder, set by the lane's upper clamp; the result flag is the
       cluster's other flop, loaded a cycle later by the lane's clear.
       The structure was chosen from the spare places before the RTL
       patch (design plan, Saturation flag fix).
     - ``make sat-views``: the fix's timing at SS and FF with the worst
       path through each used spare, and the tapped nets' slack before
       and after
   * - G3
     - The bench has no room: 12 runs, the most allowed, and the patched
       runs already over the time aim.
     - minor
     - The new cases are tiles of the saturation run, and the flag is
       compared with the model at every tile's end in every run.
     - the patched bench's run times in the runs record
   * - G4
     - A new register left off the chains gives up full scan, and a used
       spare is no longer exempt from the floorplan and scan check.
     - major
     - Both flops join chain 5 by metal, the result flag's scan input
       through a spare buffer of cluster 12 for hold at FF.
     - ``make sat-checks``: the floorplan and scan check and the scan shift
       run on the fix's layout, with an unchained flop as bad case
   * - G5
     - The mask list's bad case needs two full GDS files, which only
       ``make signoff`` makes, so it cannot run in CI; and release 1.5's
       spare list is a checksum row.
     - minor
     - Small GDS pairs written by ``tests/cases/gds_pairs.py`` in CI, and
       a full-size copy with one cell moved in ``make signoff``. The fix
       writes a spare list of its own.
     - ``make mask-cases`` (CI) and ``make mask-case-full``; release 1.5's
       checksum rows
   * - G6
     - The release input comparison ran ``git diff`` with 039f4c8 over all
       of ``eco/``, so any new file there failed ``make signoff`` before a
       layout was judged.
     - major
     - ``eco/gate_counters/`` and release 1.3's other sources are compared
       with 039f4c8, and every input of releases 1.2 to 1.5 with 8cfa310.
     - ``make check-release-inputs`` on the release commit; its bad cases
       in ``scripts/test_checks.sh``
   * - P1
     - After a ``STATUS`` clear of core reset seen, a 20-cycle core reset,
       and a second clear raised 5 cycles into that reset, the access
       waited out the reset and the sweep and then cleared the bit:
       ``STATUS`` read 0x10 where the reset must win (0x14).
     - major
     - The clk side marks a request that is pending while the core reset
       or its sweep runs, until its level falls; a marked write does not
       clear the bit (interface specification, Where requests meet).
     - ``core_reset``: the clear raised 5, 17, 26, 1,044 and 2,049 cycles
       after ``rst_n`` falls must leave 0x14, a later clear must give
       0x10; on release 1.6's RTL the five raises fail
   * - P2
     - A configuration reset cleared the held address, direction and data
       at the cfg_clk edge that cleared the request level, while the clk
       synchronizer still showed the level, so a write waiting for the
       sweep's end could start and take a mix of old and cleared fields
       (with the crossing's delays inside its 1 ns bound, a ``STATUS``
       write of 0x4 that the host never made).
     - major
     - The held fields leave the configuration reset and load only while
       the request level is low and was low a cfg_clk cycle before
       (interface specification, Resets; design plan, crossing table).
     - an assertion in the register file's RTL that the fields hold at
       every clk edge at which the synchronized request stays high (the
       sign-off's bench rules keep the bench out of the design), and
       ``cfg_reset``: the reset placed one clk cycle apart from 16 before
       to 8 after the sweep's end, 25 placements, each checking the
       configuration words and ``STATUS`` afterwards; on release 1.6's
       RTL with the assertion added, the run stops on it
