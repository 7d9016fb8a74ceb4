Runs 15 and 16: release 1.2, hold buffers at their causes
==========================================================

Release 1.1 (run 14) signed off with 5,796 hold buffers, 9% of its routed
cells. This record measures where they sat, gives the changes that the
measurement called for, and the whole sign-off of the layout that came of
them. The RTL stays that of 694c537 and the synthesis settings are
unchanged: synthesis gave the same 53,559 cells.

Step 1: where release 1.1's hold buffers sat
---------------------------------------------

``scripts/scan_hops.tcl`` on the final layout of run 14 (final DEF and the
flow's extraction, one corner a session). A hop runs from a flop's output
to the next flop's scan input; its buffers are traced back from the scan
input, and the hold repair's own (``holdN``) are counted apart. "Capture
minus launch" is the late clock arrival at the capturing flop less that at
the launching one.

.. list-table:: Chain hops of release 1.1 at FF
   :header-rows: 1

   * - Class
     - Hops
     - Hops with hold buffers
     - Hold buffers
     - Capture minus launch, mean / most (ps)
   * - same leaf
     - 4,780
     - 0
     - 0
     - 0.0 / 2.0
   * - same gate, other leaf
     - 1,913
     - 2
     - 8
     - 0.0 / 9.6
   * - across gates
     - 7,980
     - 3,672
     - 4,198
     - 0.0 / 17.1
   * - from the scan-in port
     - 8
     - 8
     - 29
     - --
   * - all
     - 14,681
     - 3,682
     - 4,235
     -

At SS the counts are the same and capture minus launch reached 28.6 ps
across gates. 3,960 of the 7,980 crossings had the later capture clock at
FF, half of them, as chance gives. The other 1,561 hold buffers ended on
functional pins: about 850 straight on register data inputs (pipeline
registers passed from one stage's gate to the next, through the inverter
that the QN-only flops need, and the input ports' first registers), several
dozen on SRAM inputs, the rest on logic in front of data inputs and on
buffers of longer hold chains.

.. list-table:: clk insertion by clock gate group, release 1.1 (ps; 193 groups, early least and late most over each group's registers)
   :header-rows: 1

   * - Corner
     - groups' least, from / to
     - groups' most, from / to
     - all registers
   * - FF
     - 155.1 / 172.1
     - 182.3 / 201.9
     - 155.1 to 201.9
   * - SS
     - 268.8 / 299.1
     - 317.0 / 351.6
     - 268.8 to 351.6

What the tables say. Capture clocks were not late: the crossings' capture
minus launch averaged 0.0 ps. A hop across gates pays the clock derates
(0.95 early, 1.05 late) on the two branches below the point where they
part, some 15 ps at FF on a tree of about 180 ps, plus the 8 ps hold
uncertainty, against a clock-to-output and a short wire; a hop under one
gate shares the gate's branch, and its pessimism nearly vanishes. Sharing a
gate was enough (8 buffers on 1,913 hops); sharing a leaf added nothing.
The groups' insertion at FF spread over 46.8 ps, derates included. The
record of release 1.1 named a 90 ps gap from A3 to the A4 data clock; that
figure was read on the tree stage's layout with placement estimates, and
the final layout does not show it between gate groups.

Two more causes showed only in the trials below: placement left many
clock gates far from their registers (24 over 80 um from the middle of
their registers, the farthest 244 um), and the SRAM clock pins, hung on
their nearest leaves, came out 110 to 170 ps after the registers' median
once the chain order changed the placement.

Trials, run 15
--------------

All on the working tree, judged after the tree (hold buffers of the tree
stage's setup and hold repairs) and, where named, routed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers after the tree
     - Read
   * - chains by gate at the first placement, gates moved to their
       registers, SRAMs on nearest leaves
     - 332 + 2,036 (shift 125)
     - shift hops down from about 2,400 to 125; SRAM write data 609 and
       logic 574 up, surfel banks clocked 437 to 465 ps at SS against a
       median of 378
   * - the same, gates left where placement put them
     - 256 + 2,064
     - the gate move is not what raised the functional count
   * - SRAMs on the leaf whose arrival lies nearest the median
     - 374 + 2,351
     - worse: a chosen leaf also drove a further branch, and the SRAM
       load slowed it, surfel banks at 516 to 525 ps
   * - SRAMs on buffers of their own, aim at the median
     - 13 + 1,123
     - SRAMs at 350 to 368 ps; SRAM write data 26 buffers
   * - the same, aim 30 ps before the median
     - 6 + 990
     - routed: route stage 71 + 1,257 more; but the routed stage spread
       was 269.4 ps, A5 233.7 and A12 206.8 ps
   * - the same, tree hold margin 0
     - 6 + 778
     - route stage 75 + 1,477: 2,336 in all against 2,324, no gain
   * - restitch (run 16), route hold margin 5 in place of 10
     - as run 16
     - route stage 1,455 against 1,495: 40 fewer, not kept

Stitched by gate before the timing-driven placement, the chains pulled
each gate's registers together: the placed table lost 75 ps on A5 (816
registers behind one gate) and 30 ps on A12 (615), and its spread was
251.6 ps. Run 16 therefore stitches by location while the placer runs,
as release 1.1 did, and stitches again by gate after the last global
placement; its placed spread is 116.3 ps.

The gated-subtree check (a gate whose registers' mean late arrival lies
over 15 ps before the registers' median gets buffers at its clock input)
found no such gate in any trial or in run 16, by the layout tool's own
timing after the tree, and added nothing. A first reading with
openroad's placement estimate of clock wires (without the M5 clock wire
setting) had shown the A5 to A7 data gates 50 to 60 ps early; that reading
was wrong and was mended in ``scripts/scan_hops.tcl`` before any table
here was taken.

Run 16: the release 1.2 layout
------------------------------

Commit dd4c427, clean clone beside the specification folder, empty build
folder, eight threads, ``make signoff SIGNOFF_ARGS=--record``. The working
build of the same inputs gave the same figures where compared (hold
buffers, stage tables, SRAM hold).

Changes, each at its stage:

- placement: chains by location while the placer runs, by gate after the
  last global placement (scan pins and port buffers kept);
- tree: clock gates moved to the middle of their registers; the gated
  subtrees checked against the median; each SRAM clock pin on a
  BUFx12f of its own, fed from the branch nearest 30 ps before the
  registers' median; the tree's electrical repair with the scan enable
  free;
- tree, route, trim and ECO: hold repair may use the regular-threshold
  delay cells (HB1xp67 to HB4xp67), barred otherwise; every repair step
  labelled by stage, mode and kind with the hold buffers it added,
  functional and scan shift apart;
- route: electrical repair with the scan enable free;
- trim and ECO: hold judged and repaired with no margin but 12 ps more at
  the SRAM clock pins; the trim reads the setup uncertainty from the
  constraints.

Hold buffers by the labelled repair lines (``make hold-buffers``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Functional
     - Scan shift
     - All
     - Release 1.1
   * - tree
     - 504
     - 71
     - 575
     - 3,405
   * - route
     - 1,436
     - 59
     - 1,495
     - 2,391
   * - trim (stage repair 23, SRAM margin 72)
     - 95
     - 0
     - 95
     - 0
   * - ECO
     - 0
     - 0
     - 0
     - 0
   * - all
     - 2,035
     - 130
     - 2,165
     - 5,796

Release 1.1's log lines told the repairs apart by mode only (functional
setup repair, and hold repair with the scan enable free, which also mends
functional paths); its split by where the buffers end is the step 1 table:
4,235 on chain hops and 1,561 functional. Scan shift in run 16 counts the
buffers that end on a scan input or scan enable.

.. list-table:: Chain hops of run 16 at FF
   :header-rows: 1

   * - Class
     - Hops
     - Hops with hold buffers
     - Hold buffers
     - Capture minus launch, mean / most (ps)
   * - same leaf
     - 10,525
     - 0
     - 0
     - 0.0 / 2.8
   * - same gate, other leaf
     - 3,819
     - 16
     - 18
     - 0.0 / 17.8
   * - across gates
     - 329
     - 52
     - 62
     - 0.2 / 32.4
   * - from the scan-in port
     - 8
     - 7
     - 10
     - --
   * - all
     - 14,681
     - 75
     - 90
     -

171 of the 329 crossings have the later capture clock: the order is set
before the tree, so where a crossing falls is not chosen by arrival. The
repair lines count 130 buffers as scan shift and the hop trace finds 90
on chain hops; the other 40 end on scan enable pins or were classed when
they were inserted on a path that a later repair changed. They were not
traced further.

.. list-table:: clk insertion by clock gate group, run 16 (ps)
   :header-rows: 1

   * - Corner
     - groups' least, from / to
     - groups' most, from / to
     - all registers
   * - FF
     - 161.3 / 181.2
     - 193.1 / 232.8
     - 161.3 to 232.8
   * - SS
     - 278.1 / 308.4
     - 329.9 / 373.2
     - 278.1 to 373.2

The gated groups end by 210.6 ps at FF (49.3 ps over all gated
registers, derates included, against 46.8 in release 1.1). The latest
group is the 301 registers under no gate: one branch of the tree builder's
runs late (232.8 ps at FF), so the spread over all registers grew from
46.8 to 71.5 ps at FF. This branch is the tree builder's own; no step of
this flow moves it, and it is listed open.

Stage tables (setup slack at SS in ps, ``make stage-table-*`` and
``make stage-slack``):

.. list-table::
   :header-rows: 1

   * - Stage
     - placed
     - after the tree
     - routed
     - trimmed
     - final
   * - A0
     - 322.0
     - 293.1
     - 271.0
     - 296.0
     - 296.0
   * - A4
     - 309.0
     - 280.1
     - 306.1
     - 306.1
     - 306.1
   * - A5
     - 337.9
     - 300.3
     - 291.3
     - 302.5
     - 302.5
   * - A6
     - 293.6
     - 277.2
     - 292.8
     - 323.6
     - 323.6
   * - A7
     - 321.1
     - 261.6
     - 288.2
     - 313.0
     - 313.0
   * - A8
     - 352.2
     - 312.8
     - 344.9
     - 344.9
     - 344.9
   * - A9
     - 351.1
     - 321.7
     - 346.4
     - 346.4
     - 346.4
   * - A10
     - 393.3
     - 378.4
     - 382.8
     - 382.8
     - 382.8
   * - A11
     - 317.6
     - 283.2
     - 317.0
     - 317.0
     - 317.0
   * - A12
     - 282.9
     - 260.8
     - 256.0
     - 320.0
     - 320.0
   * - A13
     - 277.0
     - 251.4
     - 290.1
     - 317.6
     - 317.6
   * - A14
     - 288.3
     - 232.5
     - 299.5
     - 307.1
     - 307.1
   * - A15
     - 377.7
     - 331.6
     - 378.3
     - 378.3
     - 378.3
   * - A16
     - 308.1
     - 258.9
     - 296.1
     - 357.8
     - 357.8
   * - spread
     - 116.3
     - 145.9
     - 126.8
     - 86.8
     - 86.8

The routed spread before the trim is 126.8 ps (release 1.1: 162.1). The
trim's stage repair lifted eight stages (A0, A5 to A7, A12 to A14, A16) to
the floor of 302.2 ps with 57 resized cells (20 up, 7 down, 28 threshold
twins, 2 by the repair's last pass) and 23 hold buffers, and its second
pass gave 28 A0 cells low threshold: 85 resized cells in all, against 63
in release 1.1, because A0 needed the second pass. The ECO found nothing
to do.

Hold into the SRAM pins at FF by the flow's final timing (``make
sram-hold``, final netlist and extraction, scan enable free):

.. list-table::
   :header-rows: 1

   * - Pin class
     - Pins (tied)
     - Worst hold (ps)
     - Worst pin and its start
   * - address
     - 76 (0)
     - 40.9
     - surfel bank 1 ``addr_in[0]`` from ``write_addr[0]``
   * - write data
     - 620 (48)
     - 26.6
     - index bank 3 ``wd_in[30]`` from ``test_id[1]``
   * - enables
     - 16 (0)
     - 37.2
     - index bank 1 ``we_in`` from ``test_key[15]``

Release 1.1 by the same script: write data 3.4 ps (7 pins under 10 ps),
address 25.2, enables 30.1.

Whole sign-off of run 16
------------------------

From the clean clone of dd4c427 with an empty build folder, ``make
signoff SIGNOFF_ARGS=--record``: the layout stages, the views, the
sign-off command and the own checks. Sign-off verdict line::

    SIGNOFF PASS saluzzo_icp: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every check passed in both modes at every corner: lock, design, bench
(16 of 16), coverage, mutants (29 of 30, survivor 21, the same clock gate
enable as release 1.1's; control 20 of 20), gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, goals.

The own checks of that run passed but for one bad-input case: the hold
buffer count's missing-log case gave it an unlabelled tree log, so the
count failed on the label and not on the missing log (its expected
message). The case was mended in 937c533, and ``make own-checks`` on the
same build at 937c533 failed the same case again, since the case folder
still held the label case's logs of the first run; 34cb03d gives each case
a fresh folder of its own, and ``make check-cases`` on the same build at
34cb03d passed all twelve cases. The other own checks (floorplan,
outline, fanout at 32 of 32, threshold mix with no SLVT, stage balance at
86.8 ps, views against the routed design, reset and scan simulations of
the placed and final netlists, hold buffer count, scan hops, SRAM hold)
passed in the record run.

.. list-table:: Against release 1.1 (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 14)
     - Release 1.2 (run 16)
   * - hold buffers in the layout
     - 5,796
     - 2,165 (functional 2,035, scan shift 130)
   * - routed cells without fill and taps
     - 64,705
     - 61,384 (3,321 fewer; the hold buffers saved 3,631, the SRAM
       clock buffers and repair took the rest)
   * - cell area without macros
     - 10,656.2 um2
     - 10,341.7 um2
   * - setup at SS
     - +31.7 ps
     - +32.3 ps
   * - hold at FF
     - +2.1 ps (surfel bank write data)
     - +10.1 ps
   * - hold into the SRAM pins at FF, flow final timing
     - +3.4 ps
     - +26.6 ps
   * - power at TT on the workload
     - 46.195 mW
     - 46.202 mW
   * - standard cells (total less the SRAMs' stated 42.599 mW)
     - 3.596 mW
     - 3.603 mW
   * - of which clock / combinational / sequential
     - 1.539 / 0.643 / 1.414 mW
     - 1.606 / 0.573 / 1.423 mW
   * - static IR drop
     - 1.04% (7.3 mV)
     - 0.90% (6.3 mV)
   * - clock slew at TT
     - 52.1 ps
     - 28.4 ps
   * - clock skew
     - 37.0 ps
     - 49.7 ps
   * - port skew at SS (limit 50)
     - 17.6 ps
     - 35.6 ps (``in_valid`` of the render input)
   * - wire length
     - 450,494 um
     - 465,564 um
   * - stage spread routed before the trim / final
     - 162.1 / 85.1 ps
     - 126.8 / 86.8 ps
   * - trim resized cells
     - 63
     - 85, and 23 hold buffers
   * - synthesized cells, line coverage
     - 53,559, 99.40%
     - 53,559, 99.40%
   * - global routing overflow (final congestion report)
     - none
     - none
   * - utilization, routed
     - 57.1%
     - 56.5%

Worse, and why:

- Power: 46.202 mW against 46.195 mW, 7 uW more, not under release 1.1
  as asked. The combinational power fell by 70 uW with the hold buffers,
  and the clock power rose by 67 uW: the eight SRAM clock buffers
  (BUFx12f) and the tree to the moved clock gates, which were not traced
  apart. On the sign-off's workload, removing 3,631 hold buffers was worth
  those 70 uW. Not recovered in this release.
- Clock skew 49.7 ps and port skew 35.6 ps, both within their limits:
  the registers under no clock gate (301, among them the render input's
  ``in_valid``) sit on a branch that the tree builder made late, up to
  232.8 ps at FF against 210.6 for the latest gated group. Listed open.
- Wire length 3.3% more: the chains stitched by gate after placement run
  longer scan nets than those stitched by location.
- Trim resized cells 85 against 63: A0 needed the trim's second pass of
  threshold twins (28 cells) on the extracted wires.
- Hold buffers 2,165 against the 2,000 asked: see below.

What limits the hold buffer count
---------------------------------

2,165 misses the 2,000 asked. Both causes that the step 1 tables named were
acted on: the chain hops hold 90 buffers (4,235 in release 1.1), and the
gated subtrees lie within the skew asked. What is left is functional:
2,035 buffers, 1,436 of them from the route stage's hold repair on global
routes, which pads every path under its 10 ps margin; a 5 ps margin saved
40, and a tree stage without margin saved none. They sit on register to
register hops between the association stages' gates (the vertex, normal
and field registers that each stage passes on through the inverter of its
QN-only flops) and on the input ports' first registers (``in_data``,
``a0_vertex``, ``a0_normal``), whose minimum input delay of 0 counts from
the registers' mean clock arrival. Cutting them further needs shared clock
branches for those functional hops (clock gate cloning at the leaves, or a
tree built with the gates at its leaves), or a port budget other than the
specification's, which this job left alone.

Release run
-----------

On the same build, at commit 1f0bb34 (release 1.2, whose design and flow
inputs are those of dd4c427; the commits between change the test script
and documents only), ``signoff run signoff/saluzzo_icp.toml --release``::

    SIGNOFF PASS saluzzo_icp: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The record check passed 20 of 20 against the record run's figures. Its
mutants check set mutant 21 aside by its rule (its note: "set aside by
rule, without proof, and redrawn: 21") and caught 30 of 30; the record run
caught 29 of 30 with 21 surviving, as in release 1.1. CI (``.ci/run`` from
a clean clone with an empty HOME) passed on 1f0bb34 in 14.9 minutes.
