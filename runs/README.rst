Layout runs
===========

One row per run that decided something. Timing is at SS with 5% OCV and
30 ps setup uncertainty. Cell area is the flow's final design area less
the eight macros (19,165.8 um2). Flow figures come from the flow's own
extraction, sign-off figures from the whole ``signoff run``. Each record
names the commit its netlist and scripts came from.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Global-route overflow
     - Router DRC
     - Cell area without macros, flow (um2)
   * - 01, interval 4
     - before a1b5cac
     - placement
     - -10.6 / -37.2
     - not taken
     - not routed
     - not routed
     - not recorded
   * - 02
     - before a1b5cac
     - final views
     - -33.0 / -4,739
     - +5.9
     - 0
     - 6
     - 10,972
   * - 03
     - a1b5cac
     - final views
     - +2.1 / 0
     - +8.0 (FF)
     - 0
     - 0
     - 10,926
   * - 04
     - 48caafb
     - whole sign-off
     - +18.1 / 0 (sign-off)
     - +5.7 (sign-off)
     - 0
     - 0
     - not recorded (sign-off: 10,082)
   * - 05 A
     - 48caafb, 500 ps stage margin
     - final views
     - -50.5 at placement
     - not compared
     - 0
     - not compared
     - not compared
   * - 05 B
     - 48caafb, 500 ps margin and SLVT
     - final views
     - not compared
     - not compared
     - 0
     - not compared
     - not compared
   * - 06
     - e917407
     - whole sign-off
     - +41.3 / 0 (sign-off), +25.2 (flow)
     - +10.1 (sign-off), +11.1 (flow)
     - 0
     - 0
     - 10,281
   * - 07, rebuild of 06
     - e917407 flow inputs
     - final views
     - +25.2 (flow)
     - +11.1 (flow)
     - 0
     - 0
     - 10,281
   * - 08, 16-cycle cut, stage clocks at the tree
     - 79c61c8
     - final views
     - +25.7 (flow)
     - -4.3 at FF (flow)
     - 0
     - 0
     - 11,285
   * - 09, trim after routing
     - f2b32e6 and working tree
     - final views, sign-off slack and electrical only
     - +34.7 (flow), +44.7 (sign-off)
     - -0.4 (flow), +8.9 at FF (sign-off)
     - 0
     - 0
     - 11,796
   * - 10, trim as its own stage
     - 695b010
     - whole sign-off
     - +29.8 (flow), +43.7 (sign-off)
     - +8.0 (flow), +6.5 at FF (sign-off)
     - 0
     - 0
     - 11,784
   * - 11, scan chain ends off the stages
     - fa303a1, clean build
     - whole sign-off, port skew failed
     - +0.4 (flow); sign-off slack passed
     - -13.7 (flow report); sign-off slack passed
     - 0
     - 0
     - 12,241
   * - 12, release, stage clocks as built
     - 0172ea3, clean build
     - whole sign-off
     - +1.1 (flow), +19.0 (sign-off)
     - +8.2 (flow), +11.7 at FF (sign-off)
     - 1 track on 1 edge
     - 0
     - 11,402
   * - 13, re-cut round 1, stage repair in the trim
     - working tree on 9c874ff
     - final views, no sign-off
     - +2.0 (flow)
     - +3.8 (flow)
     - 0
     - 0
     - 10,966
   * - 14, release 1.1, re-cut round 2
     - 92a2f68, clean build
     - whole sign-off
     - +22.9 (flow), +31.7 (sign-off)
     - +3.4 (flow), +2.1 at FF (sign-off)
     - 0
     - 0
     - 10,885

   * - 15, hold buffer trials
     - working tree on b66e939
     - after the tree, some routed
     - see record
     - see record
     - 0
     - not compared
     - not compared
   * - 16, release 1.2
     - dd4c427, clean build
     - whole sign-off
     - +26.8 (flow), +32.3 (sign-off)
     - +1.1 (flow, functional mode), +10.1 at FF (sign-off)
     - 0
     - 0
     - 10,570

   * - 17, ECO trials
     - 45be775 to 71a6225, on run 16's database
     - ECO layout and its final views
     - +26.8 (flow, each trial)
     - +1.0 to +1.1 (flow, functional mode), +10.5 with the scan enable free
     - not routed globally anew (incremental)
     - 0
     - see record
   * - 18, release 1.3
     - bc4f3c5, clean build of release 1.2 and the ECO
     - whole sign-off of both
     - +26.8 (flow, both layouts), +32.3 (sign-off, both)
     - +10.1 at FF (sign-off, both); ECO flow +1.0 functional, +10.5 with the scan enable free
     - incremental, none reported
     - 0
     - 10,570 (release 1.2), 10,659 (ECO)
   * - 19, release 1.3 rebuilt
     - e1f21cd, clean build on a replaced machine
     - whole sign-off of both, release runs
     - as run 18 (both layouts)
     - as run 18 (both layouts)
     - incremental, none reported
     - 0
     - as run 18
   * - 20, 1.1 GHz grade, rounds 1 to 4
     - c16145b to 46a5b17, working tree, in ``build/fast``
     - final views; round 4 whole sign-off
     - +11.4, +15.5, +1.5, +2.9 (flow); round 4 +8.2 (sign-off)
     - +2.5 and +8.2 (flow, joint input term on), +9.9, +9.8 (flow);
       round 4 +9.4 at FF (sign-off)
     - 0 (round 4)
     - 0 (round 4)
     - 10,823 (round 4)
   * - 21, release 1.4
     - 5de3268, clean build of all three layouts
     - whole sign-off of all three, release runs
     - +2.9 (flow), +8.2 (sign-off), grade
     - +9.8 (flow), +9.4 at FF (sign-off), grade
     - 0
     - 0
     - 10,823 (grade)

   * - 22, spare cells, rounds 1 to 8
     - 4ac7b7d to 9bc26b0, working tree, in ``build/spares`` and
       ``build/nospares``
     - final views; rounds 6 and 8 whole sign-off
     - +19.7 to +32.2 (flow); round 8 +39.7 (sign-off)
     - +6.7 to +10.6 (flow); round 8 +2.6 at FF (sign-off)
     - 3 tracks on 3 gcell edges, none short (round 8)
     - 0 (round 8)
     - 10,601 (round 8, spares included)
   * - 23, release 1.5
     - 624d682, clean build of all four layouts
     - whole sign-off of all four, release runs
     - +32.2 (flow), +39.7 (sign-off), spare build
     - +6.7 (flow), +2.6 at FF (sign-off), spare build
     - 3 tracks on 3 gcell edges, none short (spare build)
     - 0
     - 10,601 (spare build)
   * - 24, saturation flag, rounds 1 to 3
     - fe302ab to 286f3a6, working tree, in ``build/saturation_flag``
     - final views; two whole sign-offs of the fix
     - +32.2 (flow); +39.7 (sign-off)
     - +8.9 (flow), -3.2 before the hold buffer; +2.5 at FF (sign-off)
     - not routed globally: the scratch route of the changed nets only
     - 0 in the scratch route; 55 dead ends of cut nets in the whole
       layout's check
     - 10,601 (the same cells as release 1.5)
   * - 25, release 1.6
     - 286f3a6 and 623d318, a build begun empty at 4cdeb50
     - whole sign-off of all five, release runs
     - +32.2 (flow), +39.7 (sign-off), fix
     - +8.9 (flow), +2.5 at FF (sign-off), fix
     - as run 24
     - as run 24
     - 10,601 (fix)
   * - 26, release 1.7, rounds 1 to 3
     - 0dbf03e and 0941e5e
     - whole flow, partial sign-offs
     - +28.6 / 0 (flow), +34.0 (sign-off, round 3)
     - +4.2 (flow), +3.8 at FF (sign-off, round 3)
     - 5 tracks on 5 gcell edges, none short
     - 0
     - 10,640 (sign-off)
   * - 27, release 1.7
     - c709df9, clean clone, empty build folder
     - whole sign-off with ``--record``, SIGNOFF OPEN (render goal)
     - +34.0 (sign-off)
     - +3.8 at FF (sign-off)
     - as run 26
     - 0
     - 10,640 (sign-off)
   * - 28, releases 1.2 to 1.6
     - 1d4cee2, worktree, empty build folder
     - final views of the five layouts, release checksums (36 rows equal)
     - as runs 19 to 25
     - as runs 19 to 25
     - as runs 19 to 25
     - as runs 19 to 25
     - as runs 19 to 25

Records
-------

- ``r01_sizing.rst``: association interval sizing.
- ``r02_first_route.rst``: runs 02 and 03, the first routed layouts.
- ``r04_first_signoff.rst``: the first whole sign-off and its clock slew
  miss.
- ``r05_stage_balance.rst``: two attempts at the stage balance target by
  synthesis margin and threshold voltage.
- ``r06_signoff.rst``: the sign-off run of the frozen RTL.
- ``r07_stage_diagnosis.rst``: the worst path of every association stage,
  broken into clock arrivals, logic and wire, and what sets each.
- ``r08_stage_balance_recut.rst``: runs 08 to 12, the 16-cycle cut, the
  stage clocks and the trim after routing.
- ``r12_release.rst``: the whole sign-off of the release, with its verdict
  lines and the own checks.
- ``r13_release_1_1.rst``: runs 13 and 14, the second re-cut of the
  association stages, the trim's stage repair, the stage tables of each
  round and the whole sign-off of release 1.1.
- ``r15_release_1_2.rst``: runs 15 and 16, where release 1.1's hold
  buffers sat, the trials, the chain order by clock gate, the SRAM clock
  buffers and the whole sign-off of release 1.2.
- ``r17_release_1_3.rst``: runs 17 to 19, the gate reject counters as an
  ECO on release 1.2's routed database, the trials, the whole sign-off
  of both configurations and its repeat on a replaced machine.
- ``r20_speed_grade.rst``: runs 20 and 21, release 1.3's function at
  1.1 GHz in release 1.2's slot, the failing classes at 909 ps, the four
  rounds, the flow's timing against the sign-off's and the whole sign-off
  of the three layouts.
- ``r22_spare_cells.rst``: runs 22 and 23, the spare plan against the
  layout, the eight rounds, what the spares cost against the same flow
  without them, the hold buffers by cause, the render placement and the
  whole sign-off of the four layouts.
- ``r24_saturation_flag.rst``: runs 24 and 25, the saturation flag as a
  metal-only fix on release 1.5: how the changed nets are routed with the
  other wires held, the rounds, what changed, the mask list, the fix's
  timing before and after, the spares left, the bench cases and the whole
  sign-off of the five layouts.
- ``r26_release_1_7.rst``: runs 26 to 28, release 1.7 laid out anew with
  the register port fixes: the fixes and their failing cases, the port
  skew step of the ECO stage, the slot, the whole sign-off of the clean
  build, and the rebuild of releases 1.2 to 1.6 at 1d4cee2.
- ``signoff.csv``: figures of the last run made with ``--record`` for each
  configuration, written by the sign-off command. Only the rows of
  ``saluzzo_icp`` (release 1.7, run 27) belong to a configuration of this
  commit; the others are those of releases 1.4 to 1.6 at 1d4cee2.
