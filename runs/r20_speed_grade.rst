Runs 20 and 21: release 1.4, the 1.1 GHz speed grade
=====================================================

Release 1.4 is release 1.3's function laid out anew for 1.1 GHz (clk at
909 ps at SS, 0.63 V, 100 C) in the same slot of the SoC. The RTL is
``rtl/`` with the gate counter ECO's patch, and the bench is ``tb/`` with
its bench patch, both applied to the copy under ``build/gate_counters/src``
as for release 1.3. Every stage of the flow runs again for the grade, in
``build/fast`` (``make fast-TARGET``, ``GRADE=fast``). The die, the ports,
the pin shapes and the pin order are release 1.2's. Every other target keeps
its figure, and the port skew window follows the period (5% of 909 ps is
45.5 ps in the sign-off's clocks check).

The grade's functional constraints are the 1.0 GHz ones with two periods
changed, clk at 909 ps and cfg_clk at 3,636 ps. ``scripts/grade_sdc.py``
writes them and CI compares. The locked bench runs ``cfg_clk`` at four clk
periods, and the power check allows no clock faster than its SDC, so the
grade's design description (``build/fast/design.json``, written by
``scripts/grade_design.py``) gives clk 0.909 ns and cfg_clk 3.636 ns. The
shift mode keeps its constraints.

Where the time went at 909 ps
-----------------------------

Release 1.3's routed layout, timed at 909 ps with the flow's extraction
(``scripts/failing_classes.tcl`` on its final netlist and SPEF), had 735
failing setup endpoints at SS. No association stage failed.

.. list-table::
   :header-rows: 1

   * - Start and end unit, kind
     - Endpoints
     - Worst (ps)
     - Sum (ps)
   * - render projection, register to register
     - 403
     - -50.9
     - -9,639
   * - accumulator, register to register
     - 321
     - -64.1
     - -6,261
   * - register file, register to register
     - 7
     - -32.8
     - -43.9
   * - index lanes 1 to 3, SRAM read to the same bank's pins
     - 3
     - -11.8
     - -19.0
   * - render issue, register to register
     - 1
     - -5.1
     - -5.1

These are the units that synthesis built to just meet 1.0 GHz. The first
lever was therefore synthesis at the grade's period, with the rest of the
flow unchanged.

Run 20: four rounds
-------------------

Each round ran the whole flow at eight threads from the working tree of
its time (rounds 1 to 3 before the commits that hold their changes), with release 1.2's pins fixed from ``flow/pin_assignment.tsv``
(written once from release 1.2's final DEF by
``scripts/pin_assignment.py``) and SLVT cells allowed to the layout's
repairs. Figures are the flow's own, at SS with its extraction.

Round 1 synthesized at 909 ps with the stage margin taken from the period
(429 ps, see the plan's section on synthesis): 54,728 cells against
53,791, estimated 2 ps short of 909 ps. Every failing class of the
baseline closed in the layout; the flow's final setup read +20.4 ps.
What failed was the stage balance, at 135.8 ps: A0 lay at 209.1 ps and
A15 at 344.9 ps. The trim's stage repair and LVT twins lifted A0 to
264.4 ps, but its hold repair and incremental route took A0 back to
178.6 ps, and the second pass of twins reached only 206.6 ps. With SLVT
twins after LVT in the trim (delay cells keep theirs), the spread came to
112.2 ps, with A0 at 228.9 ps and A15 at 341.1 ps.

A0 has no logic: its worst path at SS ran from the ``pixel_vertex[28]``
port through four delay cells of the hold repair to the register.

::

    400.0  707.4 ^ input external delay
     36.1  744.8 ^ input8064/Y (HB1xp67_ASAP7_75t_R)
     48.7  793.5 ^ hold17316/Y (HB2xp67_ASAP7_75t_R)
     29.7  823.2 ^ hold17317/Y (HB1xp67_ASAP7_75t_R)
     30.4  853.6 ^ hold18867/Y (HB1xp67_ASAP7_75t_R)
    -66.7          capture clock against the mean arrival, with derates
    228.9          slack (MET)

At FF the same cells gave 54 ps, which the input hold needs, because
A0's registers are clocked 28.5 ps after the mean arrival there with
the derates. A delay cell's SS delay is about 2.7 times its FF delay,
against about 2 for a buffer, so at 909 ps the delay cells cost A0 more
setup than the hold they buy needs.

Round 2 tried a lower margin instead (384 ps), to bring the compute stages
down to A0. The routed stages came out higher, not lower: A16 at 403.6 ps,
A0 at 156.9 ps, spread 246.7 ps. The trim's floor follows the highest
stage, and A0 could not be lifted to it. The margin went back to the
derived 429 ps.

Round 3 kept round 1 and gave the grade's hold repairs plain buffers in
place of the delay cells. It also carried the stage hooks that turn off
the layout tool's joint input switching for the grade (see Flow and
sign-off below), which change only the functional setup repairs. The
spread came to 96.6 ps, with A0 at 264.8 ps and A15 at 351.1 ps.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Setup WNS (ps)
     - Hold WNS, FF (ps)
     - Stage spread (ps)
     - A0 / highest (ps)
     - Hold buffers
     - SLVT cells
   * - baseline
     - release 1.3's layout at 909 ps
     - -64.1
     - not taken
     - not taken
     - not taken
     - 2,233
     - 0
   * - 1
     - synthesis at 909 ps, margin 429 ps, SLVT twins in the trim
     - +11.4
     - +2.5 (with the joint input term)
     - 112.2
     - 228.9 / 341.1 (A15)
     - 3,697
     - 4,301 (6.7%)
   * - 2
     - margin 384 ps
     - +15.5
     - +8.2 (with the joint input term)
     - 246.7
     - 156.9 / 403.6 (A16)
     - 2,995
     - 3,891 (6.1%)
   * - 3
     - margin 429 ps, hold repair with buffers, stage hooks
     - +1.5
     - +9.9
     - 96.6
     - 264.8 / 351.1 (A15)
     - 3,951
     - 3,304 (5.2%)
   * - 4
     - port nets kept, flow scripts cleaned
     - +2.9
     - +9.8
     - 89.6
     - 255.2 / 340.5 (A15)
     - 3,989
     - 3,096 (4.8%)

Round 4 is round 3 with two changes. The first sign-off run of round 3's
layout (``--only timing,layout,frozen,goals``) failed one item, the port
buffers: the tree stage's setup repair had removed the buffer of
``surfel_valid``, which the sign-off requires. The grade therefore keeps
the net between each port and its buffer (376 nets) untouched after
placement. Round 4 also carries the flow scripts with the clock walk
written once, the repair wrappers written once and the gate balance step
dropped, which gave releases 1.2 and 1.3 byte for byte. The spread came to
89.6 ps, with A0 at 255.2 ps and A15 at 340.5 ps, setup +2.9 ps and hold
+9.8 ps by the flow. Round 4's layout is the release's.

The hold buffers rose by 1,824 against release 1.2's 2,165. Part of the
rise is that a buffer gives less delay than a delay cell; the rest was not
split by cause. No target bounds them.

SLVT and leakage
----------------

Synthesis leaves SLVT out. The layout's setup repairs and the trim's
twins put SLVT where a path needed it. On round 4's layout, by unit
(``scripts/leakage_by_vt.py``):

.. list-table::
   :header-rows: 1

   * - Unit
     - SLVT cells
   * - top level (clock tree, port and hold buffers, repair buffers)
     - 1,001
   * - render projection
     - 981
   * - accumulator
     - 762
   * - render issue
     - 168
   * - register file
     - 96
   * - association, index lanes and the rest
     - 88

Leakage at TT from the Liberty of each placed cell (fill, taps and SRAMs
left out), against release 1.3's layout:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3 cells
     - Release 1.3 (uW)
     - Grade cells
     - Grade (uW)
   * - RVT
     - 50,222
     - 8.16
     - 51,039
     - 8.42
   * - LVT
     - 11,824
     - 21.57
     - 10,050
     - 19.57
   * - SLVT
     - 0
     - 0.00
     - 3,096
     - 41.03
   * - all
     - 62,046
     - 29.73
     - 64,185
     - 69.02

The SLVT cells are 4.8% of the logic cells and give 59% of the cells'
leakage. The SRAMs are not in this sum.

Flow and sign-off
-----------------

The flow's final timing read +1.1 ps of functional hold at FF on release
1.2's layout and +1.0 ps on release 1.3's, where the sign-off read
+10.1 ps on both, and +10.5 ps with the scan enable free. We timed release 1.2's layout both ways and compared the worst
flow path arc by arc. The clock paths agreed within 1.3 ps. Three
full-adder arcs did not: the layout tool gave CI to SN of ``_13784_``
-7.3 ps where the sign-off timer gives 12.3 ps, and its delay report names
the cause.

::

    CI ^ -> SN v ... Table value = 10.3759  Delay = 10.3759
    Inputs that switch together: delay -17.2946, slew -2.8836

The layout tool times the inputs of a gate that carry one signal as
switching together, and applies it only while the scan enable is held at 0.
Every hold repair of the flow runs with the scan enable free, so no stage
saw the +1.0 ps, and the scan-free reading is the higher one. Loading both
corners in one session was ruled out: a session of FF alone reads the
same. For the grade, stage hooks turn the term off in the tree, route,
trim, ECO and final stages (``tools/README.rst``). The releases keep it,
because the gate counter ECO placed 49 of its 68 hold buffers on that
reading and its layout must stay as recorded. On release 1.2's layout the
final stage then reads +10.5 ps against the sign-off's +10.1 ps.

On the grade's layout (round 4), the flow's final timing against the
sign-off's:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Flow (ps)
     - Sign-off (ps)
     - Why they differ
   * - functional, SS, setup
     - +2.9
     - +8.2
     - extraction
   * - functional, SS, hold
     - +27.3
     - +24.8
     - extraction
   * - functional, FF, setup
     - +236.9 (``pair_data[14]``)
     - +256.1
     - output reference pin
   * - functional, FF, hold
     - +9.8
     - +9.4
     -
   * - functional, TT; shift mode
     - not timed by the flow
     - setup +195.5 at TT; shift +781.1 / +9.4
     -

Two differences remain, and the record of them is the reason the table
is not closer. The flow's SS setup reads about 5 ps lower than the
sign-off's, because the layout tool's extraction gives more capacitance
than the sign-off's (on release 1.2's layout, 75.0 pF against 68.4 pF;
the sign-off timer on an extraction of the open tools read +32.2 ps where
the flow's own read +26.8 ps). Output port paths read 8 to 21 ps
pessimistic in the flow, because the layout tool counts an output delay's
reference pin from its early arrival with a reconvergence credit, where the
sign-off timer takes the late arrival. The flow's final stage times the
functional mode at SS and FF alone; TT and the shift mode are timed by the
sign-off only.

The clock tree
--------------

In releases 1.2 and 1.3 the 301 registers under no clock gate sat on a
branch that the tree builder made late, 232.8 ps at FF against 210.6 ps for
the latest gated group. On the grade's layout this group (303 registers)
ends at 195.3 ps at FF against 193.6 ps for the latest gated group
(``make fast-scan-hops``), 1.7 ps past the gated groups' range, where the
releases had 22.2 ps. The tree builder made it so at the new netlist; the
grade's tree got no change for it, and the 1.7 ps stand as a miss of the
aim. The clock skew, which the gated groups now set, is 59.7 ps (releases
1.2 and 1.3: 49.7 and 48.8 ps), and the port skew 22.5 ps of 45.5 ps
(35.6 and 34.9 ps of 50 ps).

Run 21: the release build
-------------------------

From a clean checkout of 5de3268 and an empty build folder, ``make
signoff SIGNOFF_ARGS=--record`` ran for 90 minutes at eight threads. The
sources of releases 1.2 and 1.3 were those of 039f4c8, and both layouts
came out as ``tools/release_checksums.tsv`` gives them (12 of 12 rows).
Their sign-off runs were not recorded and passed their record checks. The
grade's layout came out byte for byte as round 4 (final DEF sha256
2542fe82df84...), and its figures were written to ``runs/signoff.csv``.
Every own check passed on the three layouts.

::

    SIGNOFF PASS saluzzo_icp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS saluzzo_icp_gate_counters: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS saluzzo_icp_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock is not applicable in a checkout without the locked files beside
it; the working tree's runs compare it and pass. In all three runs the
mutant draw took mutant 21's class again and set it aside by rule.

.. list-table::
   :header-rows: 1

   * - Figure of the grade (sign-off)
     - Value
   * - setup, functional: SS / TT / FF
     - +8.2 / +195.5 / +256.1 ps
   * - hold, functional and shift: SS / TT / FF
     - +24.8 / +13.8 / +9.4 ps
   * - setup, shift: SS / FF
     - +781.1 / +897.6 ps
   * - clock skew / clock slew at TT / port skew
     - 59.7 / 52.4 / 22.5 ps
   * - static IR drop
     - 1.02% (7.1 mV)
   * - power at TT on the workload, 909 ps
     - 48.81 mW: SRAMs 44.73, clock 1.78, leakage 1.09 (release 1.3:
       46.21 mW at 1.0 GHz)
   * - cells: synthesized / routed without fill and taps
     - 54,720 / 64,185
   * - equivalence with the grade's synthesis; frozen slot; goals
     - 6 of 6 proved; 4 of 4 unchanged; 8 of 8, period 0.909 ns
   * - bench, coverage, gate simulation, mutants
     - 16 of 16; 99.41% of lines; 24 of 24; 2 of 2

Own checks on the grade's layout: stage spread 89.6 ps, fanout at most 32,
SLVT 4.8%, hold into the SRAM pins at FF 18.1 ps (write data), 34.7 ps
(address) and 33.8 ps (enables), the views within 1.5 ps of the routed
design, reset and scan simulations passed, 3,989 hold buffers.

The release runs followed on the same build, at the release commit
7d32014 (the record of run 21, with ``runs/signoff.csv``), the three side
by side with five cores each, in about 55 minutes.

::

    SIGNOFF PASS saluzzo_icp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS saluzzo_icp_gate_counters: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS saluzzo_icp_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Each record check compared 20 of 20 figures, the releases' with their
committed rows and the grade's with the row that run 21 wrote. Each
mutant draw took mutant 21's class and set it aside by rule.

What failed or was not checked
------------------------------

- Round 1's first layout, with LVT twins alone in the trim, left the
  stage spread at 135.8 ps.
- Round 2's margin made the stage balance worse and was taken back.
- Round 3's sign-off run failed the port buffer item (``surfel_valid``),
  mended in round 4.
- The first run of round 1 ran once at four threads by mistake; its
  stamps made every stage run again at eight, and only the eight-thread
  figures are given.
- The ungated registers end 1.7 ps past the latest gated group at FF,
  where the aim was inside the range.
- The port skew is the sign-off's clocks check, which takes 5% of the
  period on ASAP7 (45.5 ps at 909 ps); the project has no port skew check
  of its own.
- The flow's final stage does not time TT or the shift mode.
- The grade's final netlist against the patched RTL (the sign-off's rtl
  check) rests on random cycles for 722 of 45,301 compare points in the
  accumulator's scaled operands, which the solver left undecided, as
  release 1.3's does for 701. Equivalence with the grade's synthesis is
  proved at every point.
- The leakage by threshold class is summed from the Liberty of each cell,
  state-independent, not from the sign-off's power run (1.090 mW of
  leakage in all for the grade against 1.057 mW for release 1.3, SRAMs
  included).
- The shared clock walk of the flow passes buffers and inverters alone; a
  clock mux would stop the scan stitch with an error. No clock network of
  the three layouts holds one.
