Run 06: sign-off of the frozen RTL
==================================

The layout of commit e917407 (one SRAM clock pin per register leaf) was
built from a clean build folder with four threads (run 07 found that a
four-thread rebuild repeats it exactly, and that eight threads do not),
and the whole
sign-off ran on it in both modes at every corner, with ``--record``,
which wrote ``signoff.csv``. Verdict: SIGNOFF PASS. The stage balance
target, which the sign-off does not measure, stays open (run 05).

Flow figures, from the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Other
   * - placement
     - +20.2, TNS 0
     - design area 28,459 um2, 54%
   * - routing
     - +25.2, TNS 0
     - hold +11.1 ps, global-route overflow 0, router DRC 0, antenna 0,
       design area 29,447 um2, 56%
   * - ECO
     - +25.2
     - no violation found, nothing changed

Sign-off verdict lines:

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 46 s
  PASS  placement    4 of 4 items passed, 62 s
  PASS  design       14 of 14 items passed, 62 s
  PASS  structure    6 of 6 items passed, 74 s
  PASS  grid         7 of 7 items passed, 106 s
  PASS  bench        16 of 16 items passed, 164 s
  PASS  macros       11 of 11 items passed, 174 s
  PASS  coverage     3 of 3 items passed, 192 s
  PASS  crossings    7 of 7 items passed, 206 s
  PASS  parasitics   3 of 3 items passed, 324 s
  PASS  electrical   19 of 19 items passed, 327 s
  PASS  equiv        6 of 6 items passed, 335 s
  PASS  corners      11 of 11 items passed, 335 s
  PASS  slack        36 of 36 items passed, 336 s
  PASS  lvs          7 of 7 items passed, 455 s
  PASS  rtl          7 of 7 items passed, 859 s
  PASS  power        4 of 4 items passed, 1118 s
  PASS  gatesim      24 of 24 items passed, 1446 s
  PASS  ir           2 of 2 items passed, 1541 s
  PASS  exceptions   3 of 3 items passed, 1579 s
  PASS  constrained  19 of 19 items passed, 1580 s
  PASS  clocks       16 of 16 items passed, 1580 s
  PASS  sdc          23 of 23 items passed, 1581 s
  PASS  routing      6 of 6 items passed, 1595 s
  PASS  mutants      2 of 2 items passed, 1728 s
  PASS  drc          3 of 3 items passed, 1758 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS saluzzo_icp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of the sign-off report (report.json of the run):

::

  slack     setup/func/SS     0.041295 ns, index lane 0 test_id[2] to u_ram/we_in
  slack     hold/func/FF      0.010123 ns, a10_index[10] to a11_last/SI
  slack     output_setup/func/SS  0.2439 ns, a13_pair_data[23] to pair_data[23]
  slack     setup/shift/SS    0.78683 ns
  clocks    slew/func/TT      31.756 ps (at most 60), a2_read_bank[0]/CLK
  clocks    port_skew/func/SS/clk  0.028614 ns (at most 0.05), 304 port registers
  ir        drop/VDD          0.67829 % (at most 3), at surfel bank 2
  ir        drop/VSS          0.61886 % (at most 3), at surfel bank 2
  power     total             46.12 mW on the workload run, func, TT
  routing   opens / shorts / rules   0 / 0 / 0, 0 nets above M7
  coverage  lines             98.907 % (at least 90), 995 of 1006
  coverage  branches          98.851 % (at least 90), 258 of 261
  mutants   all               96.667 % (at least 85), 29 of 30 caught
  mutants   control           95 % (at least 70), 19 of 20 caught
  drc       deck              258 rules on 114 of 567 windows, 0 judged markers

Own checks on the same layout (``make own-checks``):

::

  stage  slack_ps
  A0       284.1      A7   176.3      A11  120.9
  A4       115.6      A8   134.2      A12  136.2
  A5       107.1      A9   127.3      A13  249.5
  A6        99.6      A10  107.6
  FAIL stage slack spread 184.5 ps over 100 ps
  SLVT share 0.0%, limit 35%
  fanout check passed
  outline check passed, die 260.928 x 209.520 um, aspect 1.245
  starting utilization 53.1%, utilization 53.6% after placement
  PASS reset_sim on the RTL, the synthesized and the final netlist
  PASS scan_sim 8 chains on the placed and the final netlist

Noted and not fixed: the two surviving mutants (27 in the result
registers, 96 in the render-done pulse) are equivalent at the ports by
reading of the RTL, which no tool confirmed; equivalence rests on random
simulation for 1,196 of 37,603 compare points; the SRAM paths and power
are estimates from typical-only views; the drc check judged only its
draw of windows.
