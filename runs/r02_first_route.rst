Run 02 and 03: first routed layouts
===================================

Two scratch runs took the first placed databases through the clock tree,
routing, the ECO stage and the final views with 4 threads. Figures are
the flow's own extraction at SS with 5% OCV; the SRAM paths rest on their
typical-only views and are estimates. Sign-off was not run on either.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Setup WNS / TNS at SS (ps)
     - -33.0 / -4,739
     - +2.1 / 0
   * - Setup WNS at FF (ps)
     - not taken
     - +306.6
   * - Hold WNS at SS / FF (ps)
     - +5.9 (both corners)
     - +26.5 / +8.0
   * - Global route overflow
     - 0
     - 0
   * - Router DRC markers
     - 6
     - 0
   * - Design area (um2, utilization)
     - 30,138, 56%
     - 30,092, 56%

Run 02. The six router markers sat between macros. The stacked surfel
banks 84.024 um apart left a 24 nm gap, and IB1 to SB0 and IB2 to SB2 left
28 and 20 nm, while M4 needs 72 nm beside wide metal. Run 03 placed the
upper banks 84.072 um up (one M4 pitch more, so every pin stays on its
track) and left 0.1 um between abutting macros, and routed with no marker.
The committed floorplan takes two pitches (84.120 um) and 0.2 um, which
the floorplan check holds to at least 72 nm.
The worst setup path of run 02 lay in the accumulator lanes and the ECO
could not mend it; run 03 came from a netlist with the interval of 4.

Run 03 failed the stage balance target (review R7). The per-stage worst
slack (``aK_`` registers, SS, extracted):

::

  A0   285.0   A4  15.9   A5  27.1   A6  61.8   A7 178.3
  A8    39.4   A9  37.0   A10 47.2   A11 232.7  A12 361.6   A13 234.5
  spread over A0, A4..A13: 345.7 ps, limit 100 ps

Synthesis and repair spend spare slack on area, so a stage's routed slack
shows how much logic it holds at small cell sizes. A4 to A6 and the first
divider stages held about 300 ps more logic than A11 to A13. The fix is in
the RTL: the stages were re-cut (see the next record). The fill-cell list
also gained the L flavour, without which the filler step stopped
(DPL-0050).
