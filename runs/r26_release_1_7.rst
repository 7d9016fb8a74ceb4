Runs 26 to 28: release 1.7, the register port fixes laid out anew
=================================================================

Release 1.7 is release 1.6's function with two fixes of the register port
(interface specification, Where requests meet and Resets; design review
P1 and P2), laid out anew as the 1.1 GHz grade with spare cells in release
1.2's slot. A metal-only fix on release 1.6 was not taken: the second fix
changes the reset and the load enable of the 41 held request registers,
which would have meant rewiring each of them, and a fix of the render
rate could have needed RTL as well. The RTL of releases 1.3 and 1.6, until
then patches applied to a copy, was merged into ``rtl/`` (0260c68), the
fixes followed (3f15735), and the build now makes one release: ``make``
runs the grade's flow with the spare step in ``build/`` (0dbf03e). The
flow, constraints, pin assignment, spare plan and crowded tiles are
release 1.5's; the constraints changed in a comment only.

The fixes
---------

- The clk side marks a request (``request_met_reset``) while its
  synchronized level meets the core reset or the sweep, and a marked
  ``STATUS`` write does not clear core reset seen. The mark ends when the
  level falls or with the configuration reset.
- The held address, direction and data leave the configuration reset and
  load only while the request level is low and was low a cfg_clk cycle
  before (``request_level_before``), so they hold from before the level
  rises until a cfg_clk cycle after it falls.
- An assertion in the register file (``request_fields_held``) checks that
  the fields hold at every clk edge at which the synchronized request
  stays high. It was first written in the bench, bound into the register
  file, which the sign-off's design check refused (the bench may not
  reach inside the design); in the RTL it changes no synthesized cell (the
  netlist is byte for byte the one without it).

Synthesis gave 55,021 cells and 14,743 registers, against 55,020 and
14,741 for release 1.6's RTL, so each fix adds one register.

Bench
-----

The bench patch of release 1.7 (``patches/release_1_7/bench.patch``) adds
the two directed tests and the render figure from the hardest tile. On
release 1.6's RTL (with the assertion added, run from a scratch
configuration):

::

  ERROR cycle 6541: reset seen, clear raised 5 cycles after rst_n fell (surfel_ready at 2071): STATUS 0x00000010, expected 0x00000014
  %Error: reg_file.sv:209: Assertion failed in saluzzo_icp_tb.dut.u_reg_file.request_fields_held: register request fields moved under a synchronized request

The clear fails at all five raises (5, 17, 26, 1,044 and 2,049 cycles
after ``rst_n`` falls). Before the assertion moved into the RTL, its
bench form fired in all 25 placements of the configuration reset. Every
other run on release 1.6's RTL failed only on the ``ID`` version. On
release 1.7's RTL the bench passes, and in run 27 the sign-off's bench
(16 of 16 items), coverage (99.4% of lines, 99.7% of branches), mutants
(30 of 30 and 20 of 20, one proved equivalent in each draw, mutant 21's
class set aside by rule and redrawn) and gate-level runs (24 of 24)
passed.

The workload run prints the spread tile (1,051 cycles), 1,024 surfels on
one pixel (2,070) and 1,024 on pixels of their own in one bank class
(2,070), and gives the render figure as the larger, 2,070. On release
1.6's RTL the three are the same. The render unit's RTL is the same file
in every release, so releases 1.2 to 1.6 miss the requirement in the same
way; their render goal read the spread tile.

Run 26: the layout
------------------

The flow ran at eight threads in the main build.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Result
   * - 1
     - the flow as for release 1.5, on release 1.7's RTL
     - flow setup +28.6 ps, hold +8.4 ps, stage spread 84.2 ps; a partial
       sign-off (every layout and timing check, the bench checks left for
       the bench patch) passed 19 checks and failed clocks: port skew at SS
       59.0 ps against 45.5 ps, one of 304 port registers
       (``u_pair_out.a16_pair_valid``)
   * - 2
     - the ECO stage moves a port register outside the window to a leaf
       near the mean; the usual hold repair afterwards
     - the moved register's scan hop into an accumulator lane register
       failed hold by 35.9 ps, and the whole-design hold repair inserted
       694 buffers for it (it pads ends that meet hold as well); not kept
   * - 3
     - the same move, with the moved register's scan hop padded by delay
       buffers of its own, one at a time to 5 ps at FF
     - 3 buffers on the hop, 8 nets routed again with no violation; flow
       setup +28.6 ps, hold +4.2 ps; the partial sign-off passed all 20
       checks it ran, port skew 34.9 ps

The tree builder clusters sinks by place. ``pair_valid``'s register sat
20 um from the ``pair_data`` registers but on ``clknet_leaf_67_clk`` with
18 registers of the accumulator lanes' control, 380.2 ps at SS by the
flow's timing against a mean of 320.9 ps (the sign-off: 355.7 against
296.7). ``flow/port_skew.tcl`` finds the registers that the ports reach
through logic, and those beyond 80% of the window (36.4 ps) move to the
nearest leaf of the same clock origin whose registers arrive within 30%
of it (13.6 ps):

::

  port skew: mean clk arrival 320.9 ps, 2 port registers beyond 36.4 ps
  port skew: u_pair_out.a16_pair_valid$_SDFF_PP0_ moved from clknet_leaf_67_clk (380.2 ps) to clknet_leaf_69_clk (leaf mean 314.2 ps, 20.7 um away)
  port skew: u_render_issue.outstanding\[0\]$_SDFF_PP0_ moved from clknet_leaf_51_clk (367.3 ps) to clknet_leaf_52_clk (leaf mean 330.0 ps, 20.5 um away)
  port skew: scan hop into u_accumulate.g_lane\[3\].acc_lane_step\[1\]$_SDFFE_PP0P_/SI, 3 delay buffers, hold slack 11.5 ps

The delay buffers are named ``port_hop_delay`` and are not among the hold
buffers that ``make hold-buffers`` counts, which are the repairs' own.
The trim stage, which sources the same script file, came out byte for
byte as in round 1.

The slot is compared with ``flow/slot.def``, the die, rows, pins and SRAM
places of release 1.2's final DEF, written by ``scripts/slot_def.py``
from release 1.2's layout rebuilt at 1d4cee2 (``make final`` in a
worktree, its final DEF byte for byte as its checksum row). A slot with
pins alone failed the frozen check, which reads the start as a netlist
and wants a cell in it; one without rows read the core as the die.

Run 27: the release build
-------------------------

Commit c709df9 in a clean clone with an empty build folder, ``make
signoff SIGNOFF_ARGS=--record`` at eight threads, 28.0 minutes. The flow
gave the synthesized netlist and the final DEF of run 26's round 3 byte
for byte (``tools/release_checksums.tsv``, release 1.7's rows). The
sign-off's lines, the lock line left out (the clone had no locked copies
beside it, so that check had nothing to compare):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 40 s
  PASS  size         2 of 2 items passed, 45 s
  PASS  structure    6 of 6 items passed, 51 s
  PASS  grid         7 of 7 items passed, 69 s
  PASS  crossings    8 of 8 items passed, 150 s
  PASS  design       14 of 14 items passed, 154 s
  PASS  macros       11 of 11 items passed, 155 s
  PASS  bench        16 of 16 items passed, 161 s
  PASS  equiv        6 of 6 items passed, 182 s
  PASS  frozen       4 of 4 items passed, 186 s
  PASS  electrical   19 of 19 items passed, 212 s
  PASS  parasitics   3 of 3 items passed, 214 s
  PASS  slack        36 of 36 items passed, 221 s
  PASS  corners      11 of 11 items passed, 221 s
  PASS  coverage     3 of 3 items passed, 222 s
  PASS  lvs          7 of 7 items passed, 372 s
  PASS  routing      6 of 6 items passed, 642 s
  PASS  power        4 of 4 items passed, 728 s
  PASS  exceptions   3 of 3 items passed, 769 s
  PASS  clocks       16 of 16 items passed, 769 s
  PASS  constrained  19 of 19 items passed, 769 s
  PASS  sdc          23 of 23 items passed, 770 s
  PASS  rtl          7 of 7 items passed, 868 s
  PASS  ir           2 of 2 items passed, 965 s
  PASS  drc          3 of 3 items passed, 1149 s
  PASS  mutants      2 of 2 items passed, 1225 s
  PASS  gatesim      24 of 24 items passed, 1241 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        7 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN saluzzo_icp (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

The own checks beside it all passed, and every bad case of
``make check-cases`` and ``make sim-cases`` failed as it must.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 25)
     - Release 1.7 (run 27)
   * - setup at SS / hold at FF, sign-off (ps)
     - +39.7 / +2.5
     - +34.0 / +3.8
   * - synthesized cells / registers
     - 55,020 / 14,741
     - 55,021 / 14,743
   * - cells routed without fill and taps
     - 63,038
     - 63,745
   * - spare cells / clusters
     - 1,786 / 94 (16 used)
     - 1,710 / 90
   * - hold buffers in the layout
     - 842, and one spare buffer
     - 1,538, and 3 hop delay buffers
   * - power / clock power at TT (mW)
     - 49.66 / 2.41
     - 49.28 / 2.20
   * - leakage RVT / LVT / SLVT (uW)
     - 7.89 / 22.55 / 45.09
     - 7.98 / 22.37 / 44.59
   * - SLVT share
     - 5.3%
     - 5.7%
   * - clock skew / slew at TT, port skew at SS (ps)
     - 119.9 / 31.9 / 25.7
     - 117.9 / 51.9 / 34.9
   * - stage spread at SS (ps)
     - 83.4
     - 84.2
   * - hold into the SRAM pins at FF, flow (ps)
     - 15.9
     - 14.9
   * - IR drop
     - 1.47%
     - 0.94%
   * - wire length (um)
     - not taken
     - 498,219
   * - render figure (cycles)
     - 1,051 (spread tile)
     - 2,070 (hardest tile), goal open

The hold at FF is the scan hop from ``u_render_issue.outstanding[0]``,
the second register that the port skew step moved, into
``u_assoc_geometry.dist_sq_local[17]``. The flow read +5.1 ps there, at
its 5 ps aim, and added no delay buffer. Release 1.5's layout had 842
hold buffers with the same flow; release 1.7's 1,538 are the tree's
1,617, the route's 1,960 and the trim's 166 less the 2,205 that the trim
took back, with the ECO stage adding none (``make hold-buffers``). No target bounds
them, and their cause was not looked into.

The release run, ``signoff run --release`` in the project's checkout on
the main build (whose layout is run 27's byte for byte) with run 27's
record in place, gave SIGNOFF FAIL: 29 checks passed, lock and record (20
of 20) among them, and goals failed on the render figure, which the
release bars do not allow to stand open:

::

  PASS  gatesim      24 of 24 items passed, 1368 s
  FAIL  goals        7 of 8 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL saluzzo_icp (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

``.ci/run`` on a clean clone of c709df9 with an empty home folder passed
in 10.0 minutes.

Run 28: releases 1.2 to 1.6 at 1d4cee2
--------------------------------------

The Makefile of this commit no longer builds releases 1.2 to 1.6, so
their builds were checked at 1d4cee2: in a worktree of that commit whose
build folder began empty (release 1.2's layout having been built there
first for the slot), ``make views eco-views fast-views spares-views
sat-views`` and ``make release-checksums`` at eight threads took 29.7
minutes and gave every row of the five releases:

::

  release layouts: release_1_2, release_1_3, release_1_4, release_1_5, release_1_6, 36 rows as in tools/release_checksums.tsv

Not run or left open
--------------------

- The render rate misses the requirement for tiles that crowd one bank
  class (2,070 cycles against 1,365 for the hardest tile); the goal stands
  in the pending list and the verdict is SIGNOFF OPEN.
- Hold at FF +3.8 ps on a moved register's scan hop, which the flow read
  at +5.1 ps and left unpadded.
- The hold buffers rose from 842 (release 1.5) to 1,538 with the same
  flow; the cause was not looked into.
- The port skew step's three hop delay buffers are outside the hold
  buffer count.
- The interface specification's new delay bounds were derived from the
  RTL and a scratch simulation; the bench checks none of them.
- A ``STATUS`` clear raised in the last cycles of a sweep, which the clk
  side sees only after it, clears the bit; the specification leaves that
  window to the design.
- The request field assertion lives in the RTL, so gate-level runs do not
  carry it.
- No gate-level run of the new tests on release 1.6's netlists; the
  failing cases were shown on its RTL only.
- Releases 1.2 to 1.6 were rebuilt at 1d4cee2 (run 28) but not signed
  off again there.
