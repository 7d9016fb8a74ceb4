Runs 13 and 14: release 1.1, the stage balance by a re-cut and a stage repair
=============================================================================

Release 1.0 (run 12) met every target but the stage balance, at 207.9 ps
against 100 ps. These runs close it with the clock tree as built: stage
clock delays stay off, the testbench and the bench runs stay as released,
and the function, the latency of 16, ``ASSOC_INTERVAL`` of 4, the ports,
the modes and the outline do not change. All tables are at SS, in ps, from
``scripts/stage_slack.tcl``: placed with ideal clocks and placement
parasitics (``make stage-table-place``), after the tree with propagated
clocks (``make stage-table-cts``), routed and trimmed with the flow's
extraction (``make stage-table-route``, ``make stage-table-trim``), and
final from the final netlist and its extraction (``make stage-slack``, the
own check). Every build used eight threads.

What the release tables showed
------------------------------

A clean rebuild of 9c874ff gave the release's tables again. Read per
register group (the worst slack of each register name in a stage):

- A4 was 179.5 ps placed and 31.0 ps after the tree. Its worst paths were
  the two negations, q - p and -n_p. Their low bits are short paths from
  the A3 registers, and the A4 data clock arrives about 90 ps after the A3
  registers' at FF (the tree balances gated branches coarsely), so the
  tree stage's hold repair put buffers on them: the worst A4 path after
  the tree carried ten hold buffers, about 325 ps at SS, three of them
  on the endpoint itself. Hold buffers inserted for FF cost about twice
  their FF delay at SS.
- A8 was 166.6 ps placed, set by the 24-bit carry of the distance sign.
- The placed table is a weak guide for this block: between placement and
  the tree, stages moved by -150 to +80 ps in these builds, because the
  tree stage's repairs (electrical, setup, and hold with the scan enable
  free) change the worst paths. Rounds were therefore judged after the
  tree, and routed to read the routed table.
- Hold buffers of the release build by the stage that inserted them
  (``make hold-buffers``): tree 160 functional and 7,697 with the scan
  enable free, route 27 and 2,414, trim 2,455, ECO 0; 12,753 in all and
  12,738 left in the final layout. The figure of 10,312 counted for
  release 1.0 leaves out the route stage's 2,441.

Trials not kept
---------------

A synthesis margin of 600 ps in place of 520 ps (synthesis then reported
the clock missed by 62 to 63 ps):

.. list-table::
   :header-rows: 1

   * - After the tree
     - margin 520
     - margin 600
   * - release RTL
     - 357.8 (A4 31.0 to A15 388.8)
     - 218.4 (A0 191.2 to A14 385.7)
   * - round 1 RTL
     - 157.9 (A5 221.4 to A11 379.4)
     - 234.6 (A2 73.2 outside the band; A5 155.2 to A10 389.8)

It lifted the release's A4 but dropped A0 and, on the round 1 RTL, A5
and A9 as well as the SRAM stage A2. The margin stays at 520 ps.

Run 13: round 1 of the re-cut
-----------------------------

Working tree on 9c874ff with these RTL changes, called for by the release
tables above:

- -n_p is formed in A3 (``a3_negated_normal``), where the pixel normal's
  registers have over 600 ps of slack, and passes through A4;
- the residual rows take the complement of d for negative Booth digits,
  with the completing ones in free bits of the next row and two bits of
  the constant row, so q - p is gone; -d for the distance rows is formed
  in A5 from d;
- A8 passes the carry of the low 12 bits of the distance rows, and A9
  finishes the 24-bit sign.

The bench passed 16 of 16 at latency 16. Synthesis: 53,733 cells by the
synthesis count, 14,553 registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - placed
     - after the tree
     - routed
     - trimmed
     - final
   * - A0
     - 323.6
     - 223.5
     - 249.8
     - 288.4
     - 288.4
   * - A4
     - 267.6
     - 229.3
     - 292.8
     - 292.8
     - 292.8
   * - A5
     - 245.9
     - 221.4
     - 195.1
     - 287.6
     - 287.6
   * - A6
     - 323.2
     - 290.4
     - 279.6
     - 288.5
     - 288.5
   * - A7
     - 347.6
     - 310.1
     - 331.2
     - 331.2
     - 331.2
   * - A8
     - 351.7
     - 329.3
     - 331.3
     - 331.3
     - 331.3
   * - A9
     - 368.2
     - 337.1
     - 365.4
     - 365.4
     - 365.4
   * - A10
     - 378.9
     - 341.6
     - 358.6
     - 358.6
     - 358.6
   * - A11
     - 394.1
     - 379.4
     - 373.0
     - 373.0
     - 373.0
   * - A12
     - 321.0
     - 263.5
     - 290.5
     - 290.5
     - 290.5
   * - A13
     - 379.3
     - 329.4
     - 324.2
     - 324.2
     - 324.2
   * - A14
     - 379.6
     - 340.6
     - 311.3
     - 311.3
     - 311.3
   * - A15
     - 411.2
     - 344.3
     - 352.3
     - 352.3
     - 352.3
   * - A16
     - 266.7
     - 222.9
     - 250.3
     - 295.4
     - 295.4
   * - spread
     - 165.3
     - 157.9
     - 177.9
     - 85.4
     - 85.4

The release trim with its slowing step removed (threshold twins alone)
was tried first on this routed database: its twins lifted A5 to 245.0 and
A16 to 318.4 ps but A0 by only 1.7 ps, whose worst paths are the input
buffer and eight or nine hold buffers each, and the estimate before its
route was 122.3 ps. The trim's stage repair (committed in 6249e33; this
trial restored the pins' uncertainty by value, where the commit removes
it, to the same effect) then lifted A0, A5, A6 and A16 to the floor of 287.3 ps with 363 resized
cells (325 threshold twins, 12 up, 26 down), hold stayed met, 46 nets were
routed again, and the final table read 85.4 ps.

Worst paths, routed before the trim (``scripts/stage_paths.py``):

::

  stage launch capture clk-q  logic  wire levels slack  start -> end
  A5    388.2  324.5   99.2  587.3  10.3  11    195.1  a4_difference[0][1] -> a5_residual_rows[0][8]
  A11   375.2  323.4  103.0  433.2   4.4   9    373.0  a10_partial[16] -> a11_quotient[0]
  A0    port   352.2    0.0  270.9   4.1   9    249.8  pixel_vertex[8] -> a0_vertex[8]

A0's 270.9 ps of logic is one input buffer and eight hold buffers: its
registers' clock arrives 51 ps after the reference register at FF, and
the input's hold budget is 0. A5 carried three residual adder levels.

Hold buffers: tree 18 functional and 4,875 with the scan enable free,
route 27 and 2,134, trim 0 (hold met without repair), ECO 0; 7,054 in
all, 7,053 in the final layout.

Run 14: round 2, the release 1.1 cut
------------------------------------

Commit 694c537 (RTL) with the trim of 6249e33. Round 1's table called for
A5: its three residual adder levels were the lowest stage at 195.1 ps
routed. A5 now reduces the residual rows to nine, A6 to three, and A7
adds the last level before its sum. The bench passed 16 of 16.
Synthesis: 53,567 cells by the synthesis count (53,559 by the per-unit
count of the design plan, 9,640.2 um2), 14,681 registers.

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
     - 272.7
     - 280.3
     - 322.3
     - 322.3
   * - A4
     - 310.6
     - 285.3
     - 301.7
     - 332.8
     - 332.8
   * - A5
     - 321.8
     - 275.5
     - 284.2
     - 325.5
     - 325.5
   * - A6
     - 287.3
     - 248.8
     - 275.7
     - 322.4
     - 322.4
   * - A7
     - 320.9
     - 273.3
     - 298.8
     - 324.4
     - 324.4
   * - A8
     - 354.9
     - 306.5
     - 332.1
     - 332.1
     - 332.1
   * - A9
     - 339.4
     - 314.8
     - 337.8
     - 337.8
     - 337.8
   * - A10
     - 393.7
     - 374.0
     - 376.5
     - 376.5
     - 376.5
   * - A11
     - 323.3
     - 301.0
     - 335.3
     - 335.3
     - 335.3
   * - A12
     - 274.8
     - 256.3
     - 245.4
     - 323.5
     - 323.5
   * - A13
     - 277.6
     - 259.2
     - 294.1
     - 337.8
     - 337.8
   * - A14
     - 286.2
     - 221.9
     - 286.9
     - 332.0
     - 332.0
   * - A15
     - 418.3
     - 374.0
     - 407.5
     - 407.5
     - 407.5
   * - A16
     - 202.8
     - 281.2
     - 331.0
     - 331.0
     - 331.0
   * - spread
     - 215.5
     - 152.1
     - 162.1
     - 85.1
     - 85.1

The placed table was wider than the routed one (A16 at 202.8 ps placed is
the reset's clear through the reset distribution as placement left it,
eleven cells and 98.5 ps of wire; after the tree stage's repairs it read
281.2 ps), and it would not have predicted a routed band within 100 ps; the round was
routed on its post-tree table and round 1's result. The trim's stage
repair lifted eight stages (A0, A4 to A7, A12 to A14) to the floor of
321.7 ps with 63 resized cells (48 threshold twins, 1 up, 14 down); hold
stayed met at 3.4 ps without repair, 14 nets were routed again, no second
pass of twins was needed, and the ECO found nothing to mend.

Worst paths of the final table:

::

  stage launch capture clk-q  logic  wire levels slack  start -> end
  A0    port   297.7    0.0  172.2   8.5   4    322.3  pixel_vertex[8] -> a0_vertex[8]
  A15   324.4  285.9  107.3  387.6   4.8   7    407.5  a14_divisor[4] -> a15_weight[0]

and routed before the trim:

::

  A12   329.2  283.2  118.0  527.8   8.7   7    245.4  a11_cross_vertex[0][0][5] -> a12_cross_rows[0][0][7]
  A15   324.4  285.9  107.3  387.6   4.8   7    407.5  a14_divisor[4] -> a15_weight[0]

A15, the weight select after the last divider step's sign, is the top of
the band and sets the trim's floor; the other stages end within 55 ps of
each other. The seven divider steps, one 17-bit add or subtract each,
ended 90 ps apart before the trim (A14 286.9, A10 376.5 ps): placement and
sizing scatter stages of equal logic by about the width of the window.

Hold buffers: tree 11 functional and 3,394 with the scan enable free,
route 48 and 2,343, trim 0 (``trim: hold repair not needed, worst hold
slack 3.4 ps``), ECO 0; 5,796 in all and in the final layout. The
functional ones fell from 187 to 59 with the negations gone from A4.

Flow figures: global routing without overflow on any layer, no router
violation, final setup WNS +22.9 ps and hold +3.4 ps by the flow's
extraction, design area 30,051 um2 (57%) with the macros.

Whole sign-off of run 14
------------------------

The layout of commit 92a2f68 (the re-cut of 694c537, the trim's stage
repair of 6249e33, and the electrical counts with the scan enable free of
92a2f68) was built from a clean checkout and an empty build folder with
eight threads, and ``make signoff SIGNOFF_ARGS=--record`` ran the flow,
the sign-off in both modes at every corner, and the own checks. Verdict:
SIGNOFF PASS, 28 checks passed, the lock check among them (the clone
stood beside the locked limits); the own checks passed, the stage balance
at 85.1 ps. The runs record's figures file ``signoff.csv`` was written by
this run. The same layout's earlier whole run (its build begun empty at
6249e33 and redone from the trim stage at 92a2f68) gave a byte-identical
final layout and the same figures file.

The first whole run of the re-cut, on commit 6249e33, failed one check:
electrical, slew at SS in both modes, the scan enable pin of the render
input clock gate at 351.2 ps and its driving inverter at 327.9 ps against
320 ps. The layout tool leaves a net that the functional mode holds
constant out of its slew and capacitance counts, and the trim and ECO
stages counted and repaired under that mode; 92a2f68 counts and repairs
the electrical limits with the scan enable free there, which put one
buffer on that net and rerouted 16 nets. The stage table did not move.

Sign-off verdict lines:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 54 s
  PASS  placement    4 of 4 items passed, 60 s
  PASS  structure    6 of 6 items passed, 69 s
  PASS  design       14 of 14 items passed, 74 s
  PASS  grid         7 of 7 items passed, 128 s
  PASS  bench        16 of 16 items passed, 186 s
  PASS  macros       11 of 11 items passed, 197 s
  PASS  crossings    8 of 8 items passed, 229 s
  PASS  coverage     3 of 3 items passed, 265 s
  PASS  equiv        6 of 6 items passed, 330 s
  PASS  parasitics   3 of 3 items passed, 378 s
  PASS  electrical   19 of 19 items passed, 379 s
  PASS  slack        36 of 36 items passed, 393 s
  PASS  corners      11 of 11 items passed, 394 s
  PASS  lvs          7 of 7 items passed, 531 s
  PASS  rtl          7 of 7 items passed, 1037 s
  PASS  power        4 of 4 items passed, 1201 s
  PASS  routing      6 of 6 items passed, 1263 s
  PASS  ir           2 of 2 items passed, 1498 s
  PASS  gatesim      24 of 24 items passed, 1549 s
  PASS  constrained  19 of 19 items passed, 1615 s
  PASS  exceptions   3 of 3 items passed, 1615 s
  PASS  clocks       16 of 16 items passed, 1615 s
  PASS  sdc          23 of 23 items passed, 1616 s
  PASS  mutants      2 of 2 items passed, 1658 s
  PASS  drc          3 of 3 items passed, 1663 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS saluzzo_icp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of the sign-off report (report.json of the run):

::

  slack     setup/func/SS          0.031729 ns (at least 0), u_render_project.g_step[6].g_carry.d[1]$_DFF_P_/QN to u_render_project.g_step[7].g_carry.remainder[3]$_DFF_P_/D
  slack     output_setup/func/SS   0.1923 ns (at least 0), u_pair_out.a16_pair_data[21]$_SDFF_PP0_/QN to pair_data[21]
  slack     hold/func/FF           0.002137 ns (at least 0), u_surfel_store.write_data[75]$_DFF_P_/QN to u_surfel_store.g_bank[0].u_bank.u_ram/wd_in[75]
  slack     setup/shift/SS         0.77786 ns (at least 0), u_reg_port.request_level$_DFF_P_/QN to u_reg_file.u_request_sync.stage1$_DFF_P_/D
  clocks    port_skew/func/SS/clk  0.017629 ns (at most 0.05), u_assoc_fetch.a0_vertex[19]$_DFF_P_/CLK at 0.3246, mean 0.3069; 0 of 304 port registers over
  clocks    slew/func/TT           52.134 ps (at most 60), u_render_project.g_step[1].valid$_SDFF_PP0_/CLK; 0 of 14681 pins over
  clocks    port_skew/func/TT/clk  0.012977 ns (at most 0.05), u_assoc_fetch.a0_vertex[19]$_DFF_P_/CLK at 0.2371, mean 0.2242; 0 of 304 port registers over
  clocks    port_skew/func/FF/clk  0.010663 ns (at most 0.05), u_assoc_fetch.a0_vertex[19]$_DFF_P_/CLK at 0.1882, mean 0.1776; 0 of 304 port registers over
  electrical slew/func/SS           0 pins over; worst hold17013/A 0.2142 ns (at most 0.32)
  ir        drop/VDD               1.0413 % (at most 3), 7.29 mV at clkbuf_leaf_6_clk (55.89, 163.89)
  ir        drop/VSS               0.97014 % (at most 3), 6.79 mV at clkbuf_leaf_2_clk (55.782, 89.64)
  power     total                  46.19 mW on the run test=workload, mode func, corner TT
  routing   opens                  0 of 70004 signal nets open
  routing   rules                  0 violations
  routing   shorts                 0 shorts
  coverage  lines                  99.401 % (at least 90), 1161 of 1168 covered; not rtl/accumulate.sv:261, rtl/accumulate.sv:262, rtl/render_issue.sv:133, rtl/render_issue.sv:134 and 3 more
  coverage  branches               99.645 % (at least 90), 281 of 282 covered; not rtl/accumulate.sv:261 (if)
  mutants   all                    96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  mutants   control                100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
  equiv     outputs                100 of 100 outputs proved equal to the synthesised netlist
  equiv     registers              14681 of 14681 registers' next states proved equal to the synthesised netlist
  rtl       registers              14229 of 14933 registers' next states proved equal to the RTL
  rtl       random                 0 differences from the RTL in 64 random runs of 20000 cycles

Own checks on the same layout (``make own-checks``), with the bad-input
case of each failing as it must:

::

  A0   322.3   A7   324.4   A11  335.3   A15  407.5
  A4   332.8   A8   332.1   A12  323.5   A16  331.0
  A5   325.5   A9   337.8   A13  337.8
  A6   322.4   A10  376.5   A14  332.0
  spread 85.1 ps, limit 100 ps; stage balance check passed
  floorplan check passed (band densities 20.1% to 38.9%)
  outline check passed, utilization 55.3%, starting utilization 54.7%
  registers: 14681, most loads on one register output: 32, limit 32
  SLVT share 0.0%, limit 35% (LVT 11,844, RVT 52,861 of 64,705 cells)
  views agree with the routed design within 10.0 ps, or are stricter on
  pulse width and period (port figures within 3.8 ps, insertion 2.9 ps)
  PASS reset_sim on the RTL, the synthesized and the final netlist
  PASS scan_sim 8 chains on the placed and the final netlist
  hold buffers: tree 11 + 3,394, route 48 + 2,343, trim 0, ECO 0;
  5,796 in all and in the layout
  bad-input cases: each fails with its message, the new hold buffer
  count's on a missing log

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 12)
     - Release 1.1 (run 14)
   * - stage spread, routed at SS, own check
     - 207.9 ps
     - 85.1 ps
   * - synthesized cells (per-unit count)
     - 53,670
     - 53,559
   * - routed cells without fill and taps
     - 71,404
     - 64,705
   * - hold buffers in all, by the stage logs
     - 12,753 (10,312 without the route stage's 2,441)
     - 5,796
   * - setup slack at SS, sign-off
     - +19.0 ps
     - +31.7 ps
   * - hold slack at FF, sign-off
     - +11.7 ps
     - +2.1 ps
   * - power at TT on the workload
     - 46.4 mW
     - 46.2 mW
   * - line coverage
     - 99.39%
     - 99.40%
   * - mutants caught
     - 29 of 30 (survivor 22)
     - 29 of 30 (survivor 21, the same clock gate enable)
   * - global-route overflow
     - one track on one edge
     - none
   * - static IR drop, worst rail
     - 0.91%
     - 1.04%
   * - clock slew at TT
     - 47.6 ps
     - 52.1 ps
   * - most loads on one register
     - 30
     - 32 (limit 32)

Every figure that release 1.1 was asked not to make worse is better or
equal. The mutant draw of the new RTL holds one survivor, mutant 21: the
hit flag stuck at 1 in the enable of the A5 data clock gate, the class of
release 1.0's survivor 22. By reading the RTL, the A5 data registers of a
pixel without a hit are read only by A6 data registers that load on a
hit, so it changes no port; no tool proved it. The earlier whole run of
this layout set the same mutant aside by rule and caught 30 of 30. The
bench is frozen for this release, so it stands in the pending list with
its case. Four other figures are worse and stay within their limits:

- Hold at FF, +2.1 ps, is on the write data of a surfel bank
  (``u_surfel_store.write_data[75]`` to the SRAM's ``wd_in[75]``). The
  flow repairs hold with a 10 ps margin on its own estimates, and its
  final extraction read the worst hold at +3.4 ps; this path was not
  compared between the two extractions. The re-cut does not touch the
  surfel store's write path, which moved with the placement.
- The register with the most loads is ``a5_negated`` (-d for the distance
  rows), now formed in A5: each of its bits feeds nine Booth rows twice.
  It holds the limit of 32.
- IR drop and clock slew moved with the placement and tree; neither is
  near its limit (3% and 60 ps).

What stays open of the stage balance: the band holds with 14.9 ps to
spare, the top is one light stage (A15), and stages of equal logic still
scatter by about 90 ps before the trim, so the trim's repair does the last
part of the levelling. It lifted eight stages by 20.7 to 76.8 ps with 63
resized cells and no hold buffer.

Release run
-----------

On the same build, at commit 976d4ea (release 1.1, whose design and flow
inputs are those of 92a2f68), ``signoff run signoff/saluzzo_icp.toml
--release`` compared the record as well::

  PASS  record       20 of 20 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 2082 s
  SIGNOFF PASS saluzzo_icp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutants check set mutant 21 aside by its rule (its note: "set aside
by rule, without proof, and redrawn: 21. Each changes only a RAM's idle
pins, unused reads or order of words, or scan mode") and caught 30 of
30, where
the record run and the CI run of the same commit's sources counted it as
a survivor; the mutant stays in the pending list. CI (``.ci/run`` on a
clean clone with an empty HOME) passed on 976d4ea in 15 minutes.
