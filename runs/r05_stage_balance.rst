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

Decision: we kept the 300 ps margin with RVT and LVT. Margin and
threshold voltage do not shorten the compute stages, so the next attempt
was a re-cut of the association arithmetic (below). The miss stands in
the pending list with its figure.

Re-cut of the association arithmetic
------------------------------------

A later attempt on the frozen outline (after run 06) re-cut the
arithmetic in a scratch branch, with results bit-exact and the latency
kept at 13. Products were built from 4-bit digits over A4 to A7, the
cross product ran beside the geometry from A5, and the divider used a
radix-4 step against d, 2d and 3d, so that no stage was deeper than about
one adder. With the 300 ps margin, synthesis sized the re-cut stages back
down to the margin and they gained little, so the margin went to 450 ps.
The bench, coverage, mutants and equivalence checks passed on it. The
whole sign-off and the other own checks were not run.

.. list-table::
   :header-rows: 1

   * - Routed stage slack at SS (ps)
     - Run 06
     - Re-cut, 450 ps margin
   * - A0
     - 284.1
     - 299.7
   * - A4 to A7
     - 99.6 to 176.3
     - 127.5 to 185.1
   * - A8 to A12
     - 120.9 to 136.2
     - 210.0 to 324.1
   * - A13
     - 249.5
     - 335.5
   * - spread
     - 184.5
     - 208.0
   * - synthesized cells
     - 52,293
     - 57,437
   * - routed hold WNS, flow (ps)
     - +11.1
     - +2.7

Timed with ideal wires, the synthesized stages lay within 486 to 538 ps
of slack, so the cut itself was even. After the clock tree and routing,
stages with the same logic depth landed up to 90 ps apart, and between
the kept run and a side run that only added operand register copies and
a 510 ps margin, A0, whose logic is the same in both, moved by 63 ps and
A8 by 77 ps. The capture clocks of the geometry stages arrived 45 to 67 ps
before their launch clocks. The scatter that the clock tree and routing
add to each stage is close to the 100 ps window itself, so a finer cut
alone does not close the target. The re-cut was not kept: it cost 10%
more cells and 8 ps of hold slack for a wider spread, and it moved the
use of the thresholds one or two stages later, which the bench does not
test with the configuration changing during association.

Closing the target would need the stage registers' clock arrivals
balanced to within a few tens of picoseconds as well as an even cut,
for example by useful skew per stage after the tree. That was not tried.
