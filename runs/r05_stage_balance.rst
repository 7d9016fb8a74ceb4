Run 05: stage balance by synthesis margin and threshold voltage
===============================================================

The stage balance target asks that every association stage outside the
SRAM reads (A0 and A4 to A13) has a routed worst setup slack within
100 ps of the others. Run 04 spread them over 222.3 ps. A0 is the input
register, whose slack the 400 ps input budget fixes near 290 ps, and
A13, the pair output register, came out at the same level. The compute
stages A4 to A12 lay between 72 and 166 ps.

We read the worst path of each stage. The compute stages carry 650 to
750 ps of logic each (a 17 by 8 bit multiply takes about 717 ps, two
restoring divider steps 690 to 737 ps), and each stage pays about 176 ps
of overhead: clock to output, setup, the 30 ps uncertainty and the skew
of the gated clocks. To come within 100 ps of A0, a compute stage must
hold no more than about 630 ps of logic.

Two worktree runs from commit 48caafb tried to get there without an RTL
change:

.. list-table::
   :header-rows: 1

   * - Stage slack at SS, routed (ps)
     - Run 04 (300 ps margin, RVT and LVT)
     - A (500 ps margin)
     - B (500 ps margin, SLVT allowed)
   * - A0
     - 294.1
     - not kept
     - 272.4
   * - lowest compute stage
     - 72.4 (A5)
     - 50.4 (A5)
     - 114.9 (A4)
   * - A13
     - 294.7
     - 321.4
     - 376.5
   * - spread
     - 222.3
     - 271
     - 261.7

Run A raised the synthesis margin on the A4 to A13 data pins from 300 to
500 ps. Synthesis could not shorten the paths further and spent area
instead, and placed setup slack fell to -50.5 ps. Run B added the SLVT
library for those paths (6.0% of cells became SLVT). The compute stages
gained about 40 ps, while A13 gained more, so the spread stayed over
250 ps.

Decision: we kept the 300 ps margin with RVT and LVT. The spread is a
matter of how much logic each stage holds, and closing it needs the
association arithmetic re-cut so that no compute stage holds more than
about 630 ps. The miss stands in the pending list with its figure.
