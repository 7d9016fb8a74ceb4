Runs 17 to 19: release 1.3, the gate reject counters as an ECO
==============================================================

Release 1.3 adds two result fields per tile, the hits that the normal gate
and the distance gate turn away, and the version 0x02 in ``ID`` (interface
specification, sections Accumulate and Builds). It is a late functional
change, made as an ECO on the routed database of release 1.2. Release
1.2's RTL, bench, constraints, design description, sign-off configuration
and flow stay as they were, so ``make`` still rebuilds its database; the
change stands as patches in ``eco/gate_counters/`` that make applies to a
copy under ``build/gate_counters/src``.

How the ECO is built
--------------------

1. The patched copy is synthesized with the release's synthesis script:
   53,791 cells against 53,559, 14,739 registers against 14,681.
2. ``scripts/eco_patch.py`` simulates the routed netlist of release 1.2
   and the new synthesis on the same random values of their registers,
   macro outputs and input ports (16,384 draws). An endpoint whose value
   differs, or that only the new netlist has, gets the new synthesis' fan-in
   cone, cut at every net that a routed net equals. A cut needs the same
   values and the same registers, macro outputs and ports read, no read of
   a new register and values that are not nearly constant. The random
   values only place the cuts; equivalence is the proof.
3. ``eco/gate_counters/eco.tcl`` takes the routed database of release 1.2
   (its final stage), removes the fill, creates the patch cells (registers
   as their scan twins), connects them, places each at the middle of its
   placed neighbours and legalizes the new cells with every release cell
   locked. Registers take the leaf of the nearest release register under
   the same clock gate with room under 32 loads, a new clock gate the clock
   net of the nearest release gate on ``clk``, and each new gate drives its
   14 counter registers through a buffer of its own, as the tree builder
   gave the inlier count's gate. Each new register goes into the chain of
   its nearest ``clk`` scan flop, right behind it, in a chain at most 8
   flops longer than the shortest, and takes that flop's scan enable
   through a new buffer per enable net.
4. Repair with the release cells set dont_touch, so they keep size and
   place: electrical with the scan enable free, setup, then hold in the
   functional mode and with the scan enable free, each with the SRAM
   pins' 12 ps margin and the delay cells allowed. Then the wires of every
   net whose pins changed are removed, the route is run incrementally, and
   the fill is put back. ``flow/final.tcl`` writes the hand-off views of
   the ECO layout unchanged, with ``BUILD`` pointing at the ECO's folder.

The patch netlist holds 488 cells: 428 gates from the new synthesis (207
OA332x1, the read multiplexer of result word 29 with the old words as the
new synthesis built it, 44 INVx1, 35 AND2x2, 31 AND5x1, 25 AND4x1, 17
OA211x2, 16 NAND2x1, 14 NOR2x1 and 39 others), 58 registers (2 reject
flags, 2 x 14 counts, 2 x 14 result fields) and 2 clock gates. The changed
endpoints of the release layout are the 14 low bits of the read result
register, the two read group bits (the result window now ends at 0xBB) and
bits 8 and 9 of the misc read register (the version). The cells_added goal
of the ECO configuration was written in before the ECO layout was first
made, as 726, 1.5 times the patch netlist's 484 cells then (45be775). The
cut rules of cf6eb91 gave 488 cells, and the goal was set to 732, 1.5
times 488, in the same commit, before the third and fourth layouts; the
signed-off layout is the fourth's.

Run 17: trials on the working tree
-----------------------------------

On the release 1.2 build of run 16 (the same database a clean build
gives), at the commits named below. Each trial was judged by
``signoff run --only`` on its own output folder.

- First layout (45be775): the new counter registers hung straight on their
  new gates, and the repair added 152 hold buffers (100 in the functional
  hold step). The script's listing of the new cells was too slow and was
  stopped, so this layout was not judged.
- Second layout (working tree on 45be775, with a buffer under each new
  gate and the chains kept within 8 flops): 115 hold buffers. The sign-off
  failed fanout (one ``u_result_gate`` leaf drove 52 pins: all 28 result
  fields had gone to the nearest one) and equivalence: 14 registers
  differed. The cuts had matched nets of the new counters' carry chain,
  which is 1 once in 4,096 draws, to nets of the release. Cuts at nets that
  read a new register or are nearly constant were barred, and leaves take
  new pins only with room (cf6eb91).
- Third layout (cf6eb91): 12 result field registers still differed. Their
  cut took ``u_reg_file._03425_``, the register file's reset ORed with a
  NOR of eleven other signals, for the reset itself; the two differ once in
  2,048 draws, and no draw of the 16,384 hit it. The enable slew at SS also
  failed at one new pin (332 ps against 320): the enable nets of the
  release drive from buffers that the repair may not resize. The cut now
  needs equal supports, and new registers take the enable through buffers
  of their own (71a6225).
- Fourth layout (71a6225): ``equiv``, ``electrical`` and ``frozen`` passed,
  every register proved (14,739 of 14,739, no open point), 68 hold
  buffers.

Also failed on the way: the script's first read of the start cells kept
the fill cells, which the fill removal had destroyed (a crash), and its
first listing of the new cells searched a sorted list per cell and was
stopped after several minutes. Neither reached a layout.

Run 18: the whole sign-off of release 1.2 and release 1.3
----------------------------------------------------------

From a clean clone of bc4f3c5 and an empty build folder, eight threads:
``make signoff SIGNOFF_ARGS=--record`` (exit 0). Release 1.2's layout came
out byte for byte as in run 16: final DEF sha256 6091f442d51c...,
final netlist 5b471a992261..., synthesized netlist fc67c63186cf...
``make check-release-inputs`` found no input of release 1.2's layout
changed since dd4c427.

::

  SIGNOFF PASS saluzzo_icp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS saluzzo_icp_gate_counters: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  frozen       5 of 5 items passed  (ports, pins, pin_order, outline, placement: 0 changes)
  PASS  equiv        6 of 6 items passed  (14,739 of 14,739 registers proved, no open point)
  PASS  goals        9 of 9 items passed  (cells_moved 0 of 0, cells_added 662 of 732)

The own checks passed on both layouts (outline, fanout, threshold mix,
stage balance, views against the routed design, reset and scan
simulations, hold buffer count, scan hops, SRAM hold, and the bad-input
cases).

.. list-table:: Release 1.2 and the ECO layout, from run 18
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO layout
   * - setup at SS, sign-off / flow
     - +32.3 / +26.8 ps
     - +32.3 / +26.8 ps
   * - hold at FF, sign-off
     - +10.1 ps
     - +10.1 ps
   * - hold at FF, flow, functional / scan enable free
     - +1.1 / +10.5 ps
     - +1.0 / +10.5 ps
   * - worst path through the new logic, flow
     - --
     - setup at SS +86.9 ps (``access_addr[4]`` to ``read_result[7]``
       through the new read multiplexer); hold at FF +15.1 ps (a result
       term into a new counter's scan input)
   * - synthesized cells / routed cells without fill and taps
     - 53,559 / 61,384
     - 53,791 / 62,046
   * - cells added, removed, resized, moved (sign-off)
     - --
     - 662, 0, 0, 0
   * - nets rerouted (sign-off / the script's count)
     - --
     - 1,646 / 1,522
   * - hold buffers in the layout
     - 2,165
     - 2,233 (68 from the ECO: 49 functional, 19 scan shift)
   * - stage balance, routed at SS
     - 86.8 ps
     - 86.9 ps
   * - SRAM pin hold at FF, flow (write data / address / enables)
     - 26.6 / 40.9 / 37.2 ps
     - 27.4 / 35.1 / 37.3 ps
   * - power at TT on the workload
     - 46.202 mW (clock 1.606)
     - 46.212 mW (clock 1.613), the patched bench's workload
   * - IR drop
     - 0.90% (6.28 mV)
     - 0.90% (6.28 mV)
   * - clock skew / clock slew at TT
     - 49.7 / 28.4 ps
     - 48.8 / 36.2 ps
   * - port skew
     - 35.6 ps
     - 34.9 ps
   * - threshold mix (SLVT / LVT / RVT)
     - 0 / 11,798 / 49,586
     - 0 / 11,824 / 50,222
   * - scan chains (clk chains)
     - 2,084 to 2,088
     - 2,086 to 2,095
   * - mutants
     - 29 of 30, mutant 21 survives
     - 30 of 30, mutant 21's class set aside by rule

The ECO's cells by kind (662): 207 OA332x1, 63 HB1xp67, 59 BUFx3, 58
SDFHx1, 45 INVx1, 44 BUFx2, 35 AND2x2, 31 AND5x1, 25 AND4x1, 17 OA211x2,
16 NAND2x1, 14 NOR2x1, 9 OR2x2, 9 OA22x2, 9 AND3x1, and 21 others (2
ICGx1, 2 BUFx16f under the new gates, 2 HB2xp67 among them). Of the 17
scan enable buffers that the script placed, the electrical repair removed
8 and resized some. The new registers hang on five leaves of
``u_result_gate`` (at most 8 pins each), the two reject flags on
``clknet_leaf_79_clk`` and the two new gates on ``clknet_leaf_43_clk``,
as the inlier count's gate.

.. image:: ../doc/layout_eco_cells.png
   :width: 600

The ECO's cells (black, drawn larger) stand in the register file and
accumulator region in the north-east; the hold buffers of the scan-free
repair spread along the channels. Release 1.2's functional-mode hold
reading of +1.1 ps is a full adder path into the A7 distance rows; the
sign-off reads it higher, and its worst hold at FF is +10.1 ps in both
layouts.


Release runs
------------

The record run's figures were committed in 039f4c8, the release commit.
On the same build at that commit, ``signoff run CONFIG --release -j 7``
for both configurations side by side, each with its own output folder::

  SIGNOFF PASS saluzzo_icp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS saluzzo_icp_gate_counters: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed   (each configuration)
  PASS  mutants      2 of 2 items passed     (each: mutant 21's class set aside by rule)

Run 19: the same build on another machine
-----------------------------------------

The build machine was replaced after run 18. From a clean clone of
e1f21cd (release 1.3's inputs with documents changed since) and an empty
build folder, eight threads, ``make signoff SIGNOFF_ARGS=--record`` gave
exit 0 in 46 minutes, for the first 10 of them beside the CI run below.
Release 1.2's final DEF (sha256 6091f442d51c...), final netlist
(5b471a992261...) and synthesized netlist (fc67c63186cf...) came out as
in runs 16 and 18, ``make check-release-inputs`` passed, and the record
run wrote ``runs/signoff.csv`` with no byte changed. The ECO layout's final
DEF has sha256 a8b071a64c66... and its final netlist 2cd3ef55d2bf...;
run 18 did not write these down, so they are given here for later
rebuilds to compare::

  SIGNOFF PASS saluzzo_icp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS saluzzo_icp_gate_counters: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed on both layouts, the bad-input cases failing as
they should. On the same build at e1f21cd, ``signoff run CONFIG --release
-j 7`` for both configurations side by side (38 and 41 minutes)::

  SIGNOFF PASS saluzzo_icp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS saluzzo_icp_gate_counters: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed   (each configuration)
  PASS  mutants      2 of 2 items passed     (each: mutant 21's class set aside by rule)

``.ci/run`` on a clean clone of e1f21cd with an empty home folder passed
in 9.9 minutes, beside the build.

What was not checked
--------------------

- The floorplan check of CI is not run on the ECO layout: it judges band
  fill on a placed layout without fill cells. The frozen table covers the
  outline, pins, pin order and every release cell's place.
- The ECO's count of 68 hold buffers rests on the repair's labelled lines;
  49 end on functional pins and 19 on scan inputs. Where each functional
  one sits was not traced in run 18. In the first trial about 50 of them
  sat on index bank write data pins that the functional mode, with the
  SRAM margin, judged short of hold, paths that release 1.2's scan-free
  repair had not judged.
- The sign-off's rtl check, the ECO's final netlist against the patched
  RTL, left 701 of 45,301 compare points to 20,000 random cycles (the
  accumulator's scaled operands, as in release 1.2's 704 of 45,127); the
  proof of every register is that of the final netlist against the
  patched synthesis (run 19's release run).
- The patch netlist's cuts rest on random values and supports. A cut that
  is wrong shows only at equivalence, as both wrong cuts above did; the
  script does not prove its cuts itself.
- The reject count bits 11 to 13 can never be 1 (a tile has at most
  1,024 hits), so a stuck-at-0 fault there cannot be seen by any test.
