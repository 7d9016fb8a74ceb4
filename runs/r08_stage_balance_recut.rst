Runs 08 to 12: stage balance by a deeper cut, stage clocks and threshold twins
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
repair. The routed spread was 77.1 ps (A0 249.8, A5 248.4 to A16 325.5),
inside the target, with the trim's 5,638 hold buffers and the ECO left
with nothing to do. The whole sign-off failed three checks:

- crossings: the held configuration reset hid two reset paths from the
  crossing check's tracing (mended in the sign-off configuration);
- record: the figures of run 06 no longer hold (recorded again in run 11);
- clocks, port skew: the first flop of scan chain 3, an A13 register that
  the trim had delayed, arrived 110 ps after the mean at SS against the
  50 ps window, because a chain's ends sit on the scan ports' paths.

Run 11: the release layout
--------------------------

Commit fa303a1 stitches the scan chains so that no chain begins or ends
on a register of A3 or later. That moved the placement, and with it the
stage slacks. Before the trim the routed spread was 309.2 ps with A4 and
A9 lowest; the trim's window solve could not get under 144 ps, and after
its hold repair and route the spread was 341.2 ps. The trim left 8.0 ps of setup and 8.9 ps of hold miss, its threshold
twins cost another 30 ps of hold and were taken back, and the ECO mended
the rest with 2,418 hold buffers, leaving 0.4 ps of flow setup slack. A9
fell to 16.5 ps:
its worst path now carries ten hold buffers (about 290 ps), placed there
because the same endpoints also take short paths from the HUBER_K copy,
whose clock the trim does not delay while it delayed A9 by 95 ps.

A trial on a copy of this layout let the trim's hold repair keep setup
slack above the window's floor. The routed spread fell to 172.1 ps, but
the trim then left hold misses, which the ECO mended with 2,440 hold
buffers and 0.4 ps of flow setup slack to spare. It still missed, and it
was not kept. A second trial moved the threshold copies that feed one
stage alone (11 registers each into A5 and A6, 2 into A9) with that
stage's clock, at the tree and in the trim. The routed spread before the
trim fell from 309.2 to 281.0 ps and after the trim's route it was
245.4 ps; the threshold twins then took it to 146.9 ps but cost 48 ps of
hold and were taken back. It was not kept either.

.. list-table::
   :header-rows: 1

   * - Routed spread (ps)
     - Run
   * - 179.0
     - 07, 13-cycle cut
   * - 244.9
     - 08, 16-cycle cut, stage clocks at the tree
   * - 89.8
     - 09, trim after routing (working tree)
   * - 77.1
     - 10, trim as a stage
   * - 341.2
     - 11, release, chain ends off the stages
   * - 207.9
     - 12, release, stage clocks as built, threshold twins alone
   * - 172.1
     - trial on run 11, hold repair above the trim's floor, not kept
   * - 245.4
     - trial on run 11, threshold copies moved with their stage, after the
       trim's route and before the ECO, not kept

The whole sign-off of run 11 (recorded with ``--record``) failed one
check beyond the stage balance: port skew at SS, 60.1 ps against 50 ps,
with 144 of 304 port registers more than 50 ps before the mean. The
stage clock delays of the tree stage and the trim, up to about 300 ps on
some 4,300 registers, had moved the mean clock arrival to 378 ps, and the
port registers, which keep their clock, were left early. In run 10 the
delays were smaller and the mean stayed at 354 ps.

Run 12: stage clocks as built
-----------------------------

Commit 0172ea3 turns the stage clock delays off (``stage_clock_delays``
in the flow settings), at the tree and in the trim, which keeps only the
threshold twins. Before the trim the routed spread was 302.4 ps. The
twins (16 to 83 cells in each of nine stages) and the 2,455 hold buffers
that followed them brought it to 207.9 ps, from A4 at 147.1 ps to A11 at
355.0 ps, with A0 at 305.0 ps. The ECO had nothing to mend. This is the
release layout; its sign-off is recorded in the run 12 record.

What limits it: the cut leaves the stages within about 100 ps of each
other only before placement, and placement and routing scatter stages of
equal logic by as much again. Levelling by stage clocks works from the
extracted slacks, but each delay also moves the hold of every short path
into the stage from registers that keep their clock (threshold copies,
pass-through fields, scan shift), and the hold buffers that follow land
on setup paths. A layout that met the target (run 10) lost it when an
unrelated fix moved the placement. Closing it robustly would need the
side registers delayed with the stage they feed, or hold repair that
places its buffers on the short branch only. Neither was tried: the
target stays in the pending list with the release figure.
