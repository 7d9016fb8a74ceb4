Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone. Each
finding below was shown with a failing case. The fix went into the plan and
the interface specification, and each row names the test or run that
covers it. Bench runs are named by their ``+test`` argument.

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
       of 32 entries, credit counts the surfel taken this cycle. A cluster
       on one pixel stays bounded at 0.5 per cycle, as specified.
     - ``render_cases``: one-column tiles in random, near-to-far and
       far-to-near order, pole and wall runs, 75% in one column, each
       holding ``render_cycles`` to 1,365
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
