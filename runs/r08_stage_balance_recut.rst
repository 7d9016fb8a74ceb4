Runs 08 to 10: stage balance by a deeper cut, stage clocks and threshold twins
=============================================================================

Run 07 showed that the compute stages were set by their logic (578 to
709 ps), that every reg-to-reg stage paid a clock term of 50 to 75 ps,
that A0 was set by the input port and A13 by the reset, and that three
cycles of the latency bound were unused. These runs act on all of it in
one attempt and one follow-up. All tables are at SS; placed figures use
ideal clocks and placement parasitics, routed figures the flow's
extraction, from ``make stage-table-place``, ``make stage-table-cts`` and
``make stage-slack``.

Run 08: re-cut to 16 cycles, stage clocks at the tree
-----------------------------------------------------

Commit 79c61c8. The latency went from 13 to 16 cycles, so twelve compute
stages (A4 to A15) share the work of nine, and the output register
became A16. Products became radix-4 Booth rows summed in carry-save form,
at most three adder levels a stage; the divider takes one non-restoring
step a stage from A9 to A15; the cross product runs from A11 to A15. The
thresholds reach their comparators through local copies, which the
specification allows because software writes them between tiles. The
synthesis margin on the compute stages went from 300 to 520 ps, without
which synthesis sized every full-adder stage down to 96 to 134 ps of
placed slack. The bench passed bit-exact at latency 16 and the placed
netlist was proven equivalent to the RTL. Seven placement rounds of the
cut (four threads) ended at 240 to 430 ps placed, with A0 at 388 ps;
between rounds, a stage whose RTL had not changed moved by up to 160 ps.

After the tree, a script delayed whole stages (one buffer into each
stage's clock gates, about 35 ps at SS) to level the estimated slacks.
Routed, the spread was 244.9 ps, worse than run 07.

.. list-table::
   :header-rows: 1

   * - Routed slack (ps)
     - Run 07
     - Run 08
   * - A0
     - 278.4
     - 261.8
   * - lowest compute stage
     - 99.4 (A6)
     - 150.7 (A5)
   * - highest compute stage
     - 170.8 (A7)
     - 395.6 (A15)
   * - output stage
     - 249.8 (A13)
     - 304.9 (A16)
   * - spread
     - 179.0
     - 244.9

The tree-stage estimates were the cause. Between the tree and the routed
extraction, stages moved by -10 to +81 ps (A6 +75, A8 +81), so clock
delays chosen at the tree landed on the wrong stages. A15 and A16 are
set by the reset distribution (410 and 502 ps of buffers to their
synchronous clears), not by their data.

Run 09: trim after routing
--------------------------

Working tree after commit f2b32e6. The tree stage now only lifts the
lowest stages (A4 to A10 delayed by one to four buffers). Power recovery
down to a band above the lowest stage was tried there too; the repair
read every path under that band as a violation and took the recovery
back, so it was dropped. After routing, a trim step works from the
extracted slacks:

- stage clock delays solved over the chain A3 to A16 for the narrowest
  window that holds A0, with the output stage fixed and the stage that
  feeds the accumulator limited by the operand registers' slack;
- low-threshold twins on the worst paths of any stage left under the
  window's floor, which keep footprint and wires;
- hold repair, incremental route and extraction, then a second pass of
  twins alone on the extracted wires, taken back in full if they cost
  hold.

.. list-table::
   :header-rows: 1

   * - Slack at SS (ps)
     - placed
     - after the tree
     - routed, before the trim
     - routed, after the trim
   * - A0
     - 315.5
     - 238.0
     - 269.2
     - 232.8
   * - A4
     - 144.5
     - 184.3
     - 228.5
     - 261.9
   * - A5
     - 204.4
     - 174.2
     - 175.7
     - 237.7
   * - A6
     - 201.7
     - 183.1
     - 258.5
     - 250.5
   * - A7
     - 223.7
     - 213.4
     - 218.4
     - 247.2
   * - A8
     - 142.5
     - 123.7
     - 205.1
     - 264.8
   * - A9
     - 258.1
     - 212.6
     - 262.5
     - 286.4
   * - A10
     - 262.6
     - 197.4
     - 199.1
     - 267.4
   * - A11
     - 337.4
     - 270.8
     - 304.5
     - 269.2
   * - A12
     - 278.2
     - 271.8
     - 261.8
     - 281.3
   * - A13
     - 312.8
     - 288.2
     - 323.6
     - 281.8
   * - A14
     - 332.9
     - 294.7
     - 334.9
     - 312.4
   * - A15
     - 388.2
     - 342.1
     - 380.5
     - 316.8
   * - A16
     - 385.7
     - 289.0
     - 323.7
     - 322.6
   * - spread
     - 245.7
     - 218.4
     - 204.9
     - 89.8

The placed and post-tree tables were not within reach of the window, and
the layout was routed anyway: run 08 had shown that the tree's estimates
move by as much as the window, so the levelling was placed after
routing on purpose. The trim delayed A5 to A14 by two to four buffers
and gave 18 to 48 cells a stage their low-threshold twins; it added
5,580 hold buffers, most of them on scan shift paths between stages
whose clocks now differ, and routed 9,937 nets again. A0 fell from 269.2
to 232.8 ps because the stage delays moved the mean clock arrival, from
which the input budget counts, by about 36 ps later.

The sign-off's slack check passed on run 09 (36 of 36 items). Its
electrical check failed on one pin: the scan enable input of A4's data
clock gate at 321.4 ps of slew against 320 ps at SS, in both modes,
where the flow's own extraction read it under the limit.

Run 10: the trim as a stage of its own
--------------------------------------

Commit 695b010 moves the trim out of the ECO into a stage between
routing and the ECO, so that the ECO mends only the last violations, and
keeps 10% of every slew and capacitance limit in hand at the electrical
repair. Its figures follow in the sign-off run record.
