Runs 22 and 23: release 1.5, spare cells in the 1.1 GHz grade
==============================================================

Release 1.5 is release 1.4 laid out again with spare cells spread through
its logic, so that a later fix can be made by changing metal and via
layers only. Function, bench, slot and clocks are release 1.4's. The
spare build runs in ``build/spares`` (``SPARES=1``, ``make
spares-TARGET``), and the same flow with the spare step off in
``build/nospares`` (``SPARES=0``, ``make nospares-TARGET``), which is what
the spares are measured against. The design plan, section Spare cells,
gives the plan. Its budget, mix, reach, cluster rule and tie rule
(``flow/spare_plan.tsv``) were written before round 1 and did not change.
Its paragraphs on the spare clocks and on the trim were rewritten after
rounds 1 to 8 below.

The plan against the layout
---------------------------

Figures of the release build (run 23), from the spare step's log, the
spare check (``make spares-check-spares``) and the sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Layout
   * - clusters
     - 85 by the budget, more where a register is out of reach
     - 94: 92 on ``clk`` (7 added for reach), 2 on ``cfg_clk`` (1 added)
   * - spare cells (16 spares and 3 ties a cluster)
     - 1,615 cells, 210.7 um2
     - 1,786 cells, 233.0 um2: 188 flops, 94 clock gates, 846 gates,
       376 buffers and inverters, 282 ties; 564 RVT, 1,222 LVT
   * - share of the standard-cell area
     - 2% of release 1.4's 10,594.6 um2
     - 2.20% of 10,600.7 um2 (spares included)
   * - reach, register to a cluster with a spare flop and clock gate of
       its clock
     - 20 um
     - farthest 19.5 um on ``clk``, 8.7 um on ``cfg_clk``
   * - tie load
     - at most 12 pins
     - 12 on every tie (36 tied pins, 3 ties a cluster)
   * - spare clocks
     - one buffer a cluster on its clock's ungated branch
     - 94 ``BUFx2``, 6.9 um2; branches up to 117.3 um away, arrival aim
       (register median at SS) missed by up to 28.3 ps
   * - crowded tiles (10% of 5.13 um tiles by release 1.4's global route
       demand, 209 tiles)
     - cluster centres outside them
     - every centre outside; 134 spare cells of 28 clusters spill into
       33 of them after legalization

Track usage around the spares, by ``scripts/track_usage.py`` on the final
DEF (M2 to M7, 5.13 um tiles): the 175 tiles that hold spare cells use
16.2% of their tracks on average and 33.4% at most, against a block mean
of 7.3% (9.0% over the tiles with any wire). In release 1.4's global
route the same tiles carried a demand of 0.361 against a mean of 0.150.
The clusters sit among the registers, where the wires are, so their tiles
are about twice as busy as the mean, and at least two thirds of the
tracks in every one of them are free.

Rounds
------

Run 22 was made from the working tree in ``build/spares`` and
``build/nospares``, at eight threads. Stage spread is the own stage
table at SS on the final layout; timing is the flow's.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Spread (ps)
     - Setup / hold (ps)
     - Hold buffers
   * - 1
     - spares as tree sinks, no recovery
     - 131.7 (A0 235.4, A15 367.1)
     - +19.7 / +8.0
     - 2,914
   * - 2
     - hold recovery before the stage trim
     - 134.0 (A0 224.9, A15 358.8)
     - +29.4 / +10.6
     - 1,869
   * - 3
     - recovery after the trim's hold repair; spare clocks on the
       nearest ungated leaf after the tree
     - stopped: leaves up to 145.5 um away; spare-off twin 107.4
     - spare-off +27.6 / +9.8
     - not counted; the spare-off ECO stage added 894
   * - 4
     - recovery for groups that feed timing ends alone; spares as tree
       sinks again
     - 129.5 (A0 236.0, A15 365.5); spare-off 89.1
     - +18.2 / +7.7
     - 1,248; spare-off 1,592
   * - 5
     - tree built without spares, one clock buffer a cluster
     - 163.1 (A5 200.5)
     - +30.8 / +7.2
     - 803
   * - 6
     - up to three trim rounds, twins taken back by failing hold path
     - 92.5; spare-off 86.4
     - +30.8 / +8.7
     - 824; spare-off 1,597
   * - 7
     - recovery leaves groups fed from a port's net
     - 92.5 (unchanged)
     - as round 6
     - as round 6
   * - 8
     - port nets behind lone buffers kept
     - 83.4; spare-off 86.4
     - +32.2 / +6.7
     - 842; spare-off 1,597

What failed on the way:

- Round 1: as sinks of the tree builder, the 282 spare clock pins changed
  the whole tree. A0's registers came about 20 ps earlier against the
  mean arrival that the port budgets count from, and A15 about 25 ps
  later, in rounds 1 and 4 alike. The spread opened to 130 ps.
- Round 2: the recovery removed 1,760 buffers before the stage trim, and
  the trim's own hold repair put 929 back, because the trim's twins then
  cost the hold slack that the removed buffers had held. A first version
  that timed the design again after every removal was stopped after
  five minutes of the trim stage; the recovery now judges each group once.
- Round 3: a dont_touch spare could not be rewired (the database refuses
  to disconnect a dont_touch instance's pin), which the tree stage now
  works round by lifting the flag for the rewiring alone. Ungated leaves
  lie far from clusters among gated registers (145.5 um), so the round
  was stopped. Its spare-off twin showed the recovery spending one path's
  slack twice, through a hold group in front of logic and another at the
  register: hold -17.6 ps, the trim's twins all taken back, and the ECO
  stage adding 894 buffers.
- Round 5: the tree was the spare-off one, but the stage repair of the
  trim lifted A5 only from 156.0 to 163.4 ps (the repair set A5's ends
  apart as far behind the others), the twins brought it to 200.4 ps, and
  the twins on the extracted wires were all taken back over one path at
  -0.2 ps. A probe that priced speed higher in the stage repair changed
  nothing; repeating the trim's repair and twins did, in two probes of
  the trim stage alone, and became the trim rounds.
- Round 6: the sign-off's electrical check failed on ``pixel_valid``, a
  port with no buffer before logic. The placement's repair had put
  ``rebuffer464`` behind the port, so the net was not kept by the port
  buffer's name, and the tree stage's setup repair joined a clock gate
  enable to it. Round 7 excluded the recovery wrongly; round 8 keeps
  every net between a port and a lone buffer in the spare flow.

Before round 1, the spare step was tried on release 1.4's placed database:
the sign-off's ``equiv`` and ``structure`` checks passed on the placed DEF
with 1,786 spares, and the equivalence check of the placed netlist with
the RTL passed, so spare flops with tied inputs and open outputs need no
waiver.

What the spares cost
--------------------

The same flow with the spare step off (run 22, round 8 of
``build/nospares``) against the spare build (run 23, the release build,
byte for byte round 8's). Timing and power of the spare build are the
sign-off's; for the spare-off build the power and clock figures come
from ``signoff run --only power,clocks`` on a copy of the grade's
configuration with its paths on ``build/nospares`` (not committed), and
its timing is the flow's. Release 1.4 is run 21's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Spare-off flow
     - Spare build
   * - setup at SS / hold at FF, sign-off (ps)
     - +8.2 / +9.4
     - not signed off (flow +27.5 / +7.8)
     - +39.7 / +2.6 (flow +32.2 / +6.7)
   * - stage spread at SS (ps)
     - 89.6
     - 86.4
     - 83.4
   * - cells, routed without fill and taps
     - 64,185
     - 61,793
     - 63,038 (1,786 spares, 94 spare clock buffers)
   * - standard-cell area (um2), fill of the rows clear of the SRAMs
     - 10,594.6, 31.9%
     - 10,398.8, 31.3%
     - 10,600.7, 31.9%
   * - hold buffers
     - 3,989
     - 1,597
     - 842
   * - power at TT (mW)
     - 48.81
     - 48.76
     - 49.66
   * - clock power at TT (mW)
     - 1.78
     - 1.78
     - 2.41
   * - leakage at TT by Liberty, RVT / LVT / SLVT (uW)
     - 8.42 / 19.57 / 41.03 (69.0)
     - 8.02 / 19.62 / 40.71 (68.4)
     - 7.89 / 22.55 / 45.09 (75.5)
   * - SLVT cells
     - 3,096 (4.8%)
     - 3,085
     - 3,347 (5.3%)
   * - clock skew / port skew, sign-off (ps)
     - 59.7 / 22.5
     - 58.7 / 22.6
     - 119.9 / 25.7
   * - clock slew at TT (ps)
     - 52.4
     - not taken
     - 31.9
   * - static IR drop
     - 1.02%
     - not taken
     - 1.47%

The spares cost 0.90 mW at TT, 0.62 mW of it in the clock (the plan
estimated 1.6 uW a cluster for pins and short wire alone, 0.15 mW for 94
clusters; the flops' own clock power, the 94 buffers and the long tap
wires make up the rest), and 7.2 uW of
leakage, 2.9 uW of it in the 1,222 LVT spares and 4.4 uW in 262 more SLVT
cells that the trim rounds used. The clock skew doubles: the spare flops
are the latest clock pins (276 to 284 ps at TT, against 260 ps for the
latest functional register), since their buffers aim at the SS median and
some hang on long tap wires, and the SRAM clock of surfel bank 0 is the
earliest (142 ps). No limit bounds the clock skew; the port skew stays
within its 45.5 ps. Fewer hold buffers and the trim rounds gave the spare
build more setup slack than the spare-off flow, and the hold at FF is
thinner (2.6 ps, at ``surfel_data[71]``). The difference in hold buffers
between the two (842 against 1,597) is of the order of the flow's noise:
the tree and route stages padded 2,662 in the spare build and 3,990 in
the spare-off one, on placements that differ only by the spares'
legalization.

Hold buffers by cause
---------------------

``make hold-buffers`` now classes every buffer left in the layout by the
endpoint that its chain ends on. The repairs pad ends that already meet
hold: in release 1.4's route stage the hold step found 139 failing ends
and inserted 2,127 buffers, and on the final layout 3,080 of the 3,989
sat on paths with over 30 ps of hold slack at FF. The recovery (the plan,
section Spare cells, Flow changes) took 1,820 back in the spare build and
2,393 in the spare-off flow, with setup at SS rising by 8 and 27 ps in
the flow's timing.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4
     - Spare-off flow
     - Release 1.5
   * - scan input, by hop class (same gate / across gates / scan-in port)
     - 16 / 151 / 27
     - 7 / 62 / 19
     - 13 / 48 / 16
   * - scan enable, all hop classes
     - 80
     - 8
     - 9
   * - input port register
     - 869
     - 491
     - 429
   * - other register
     - 1,799
     - 126
     - 125
   * - SRAM pin (address / write data / enables)
     - 20 / 540 / 0
     - 12 / 384 / 0
     - 0 / 17 / 0
   * - mixed and other (ending on logic, mostly before SRAM write data)
     - 487
     - 488
     - about 185
   * - all
     - 3,989
     - 1,597
     - 842

The recovery reaches the buffers whose cause is padding of ends that met
hold. The input port registers keep about two buffers an endpoint: their
minimum input delay of 0 counts from the mean clock arrival, and they
are clocked later than it at FF. The buffers in front of logic stay,
because two groups on one path would spend its slack twice. The SRAM
write data of release 1.4 needed real padding because the surfel banks'
clock taps arrived late; in the spare-off flow the same taps keep 384,
and in the spare build, whose tree placed the surfel bank taps early, 17.

Render placement
----------------

Release 1.2 kept the render unit on the west edge; releases 1.4 and 1.5
split it. Stage positions by register name, logic cells given the stage
of the register they feed, from the final DEFs (x and y in um):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.2 centre
     - Release 1.4 centre, where
     - Release 1.5 centre
   * - P0 to P4, input to sums
     - (21, 127), west band
     - (64, 141), west band and over the surfel banks
     - P2 (52, 142), P4 (96, 152)
   * - P5 to P8, divider steps 0 to 3
     - (18, 140), west
     - (115, 110), west and channel B
     - (114 to 117, 87 to 131)
   * - P9 to P13, divider steps 4 to 8
     - (22, 135), west
     - (195, 75), south-east under the accumulator
     - (161 to 206, 68 to 80)
   * - P15, ring compares
     - (217, 146), east band
     - (235, 159), east band
     - (235, 159)
   * - render issue queue
     - (58, 189), north over IB0 and IB1
     - (147, 193), north over the surfel banks and IB2, IB3
     - (147, 193)

By the data flow, the projection's inputs (``surfel_data[47:0]`` and its
handshake) enter at the west edge, and its last stage P15 reads all 1,344
bits of the ring table in the register file, which both releases place
in the east band. The issue queue writes the index banks through their
pins facing channels A and B. The projection thus runs about 230 um
between two anchors with a ten-step divider between them, whose buses are
about 100 bits wide. Release 1.2 kept the divider west and paid one long
60-bit hop to P15; releases 1.4 and 1.5 stretch the divider along the way
instead, down channel B and through the south-east that the accumulator
left.

What the split costs: about 21 mm more routed render wire than release
1.2 (127.5 mm against 106.7 mm in release 1.4, 127.5 mm in release 1.5),
half the design's rise. It costs no setup at the sign-off: every render
stage of release 1.4 meets at SS, the worst P7 at +3.0 ps with 3.8 ps of
its 736 ps in wire, and the long hops keep over 100 ps. The hold buffers
on render ends could not be tied to the split: a padded divider register
has its launching register 8.5 um away on average, in the same region in
473 of 489 cases.

Three placement guides were tried on release 1.4's floorplan database
(placement only, one seed each): a region holding P0 to P14 in the west
band, the same limited to its north half, and that plus a region for the
issue queue in the north strip. The first two left setup at placement
at -153.8 and -93.4 ps, because the repair stopped on scan enable ends
far from their pin. The third gave release 1.2's arrangement, but pushed
the association into channels B and C and tripled the congestion
estimate (0.91 to 3.17 of target in the top 1%). None did better than the
unguided placement, whose routed render paths meet, so the placement is
not guided. The extra wire stays, written in the README's open items.

Run 23: the release build
-------------------------

A clean checkout of 624d682 with an empty build folder ran ``make -j2
signoff SIGNOFF_ARGS=--record`` at eight threads in 79 minutes:

::

    sources of releases 1.2 and 1.3 unchanged since 039f4c8
    release layouts: release_1_2, release_1_3, release_1_4, 19 rows as in tools/release_checksums.tsv
    SIGNOFF PASS saluzzo_icp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS saluzzo_icp_gate_counters: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS saluzzo_icp_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS saluzzo_icp_spares: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The target itself ended with an error: two new check cases of the
floorplan and scan check missed, because they ran without the grade's
settings and the spare layout's SLVT cells did not load. 9c86f6f mends
the test script alone; ``make check-cases`` on the same build at 9c86f6f
then passed all 37 cases. Every other own check passed on the four
layouts, the spare check among them. The spare build's final DEF came out
byte for byte as round 8's, and its rows (synthesized netlist, final DEF
with fill, final netlist, both hand-off SDCs, spare list) were written
into the checksum table from this build (d72b74b).

``signoff run signoff/NAME.toml --release`` for each configuration, on
the same build at the release commit 8cfa310, two side by side at a time:

::

    SIGNOFF PASS saluzzo_icp_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS saluzzo_icp_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS saluzzo_icp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS saluzzo_icp_gate_counters: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check passed 20 of 20 in each, and mutant 21's class was set
aside by rule in each. The rtl check took 1,113 s for the spare build
with two runs side by side (785 s in the record run). A first set of the
four release runs, started all side by side, was stopped with the
session before it ended; the rtl check had already failed in two of them
(release 1.4 and the spare build), the read of the patched RTL not
having finished within 15 minutes on the loaded machine.

Not checked
-----------

- The spare-off flow was not signed off as a whole; its timing is the
  flow's.
- A metal-only fix was not tried on the release layout; it is outside
  this release.
- The spare clock buffers are not ``dont_touch``; the guard after the
  tree checks only that each spare clock pin is on its cluster's net
  ``clknet_spare_cNN``. The final spare check
  traces every spare clock pin through its buffer to the clock port, so
  a removed buffer fails it; a resized one would not be seen.
- The spare clock buffers aim at the SS median; their arrival against the
  neighbouring registers at FF is not bounded by any check, and the spare
  flops are up to 24 ps later than the latest functional register at TT.
- The noise between placements of this flow was not measured by seeds;
  rounds 1 to 8 show stage spreads from 83 to 163 ps for small changes.
