Run 12: whole sign-off of the release
=====================================

The layout of commit 0172ea3 (stage clocks as the tree builds them,
threshold twins alone in the trim, scan chain ends off the association
stages) was built from an empty build folder with eight threads by
``make signoff SIGNOFF_ARGS=--record``. The sign-off ran on it in both
modes at every corner and wrote ``signoff.csv``; the own checks followed.
Verdict: SIGNOFF PASS. The own stage balance check fails at 207.9 ps and
stands in the pending list.

Flow figures, from the flow's own extraction: placement WNS +18.3 ps;
after the tree and repair, 7,857 hold buffers; routed, overflow on one
gcell edge and no router violation; the trim gave 16 to 83 cells in each
of nine stages their low-threshold twins and added 2,455 hold buffers;
the ECO found nothing to mend; final setup WNS +1.1 ps, hold +8.2 ps,
design area 30,568 um2 (58%).

Sign-off verdict lines. The lock check was not applicable in the clone,
which has no locked limits beside it, and its line is left out here; the
working copy's lock comparison passes.

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 74 s
  PASS  structure    6 of 6 items passed, 102 s
  PASS  placement    4 of 4 items passed, 103 s
  PASS  design       14 of 14 items passed, 112 s
  PASS  grid         7 of 7 items passed, 141 s
  PASS  bench        16 of 16 items passed, 194 s
  PASS  macros       11 of 11 items passed, 204 s
  PASS  crossings    8 of 8 items passed, 244 s
  PASS  equiv        6 of 6 items passed, 274 s
  PASS  coverage     3 of 3 items passed, 285 s
  PASS  parasitics   3 of 3 items passed, 487 s
  PASS  electrical   19 of 19 items passed, 488 s
  PASS  corners      11 of 11 items passed, 503 s
  PASS  slack        36 of 36 items passed, 505 s
  PASS  lvs          7 of 7 items passed, 620 s
  PASS  routing      6 of 6 items passed, 1135 s
  PASS  power        4 of 4 items passed, 1174 s
  PASS  rtl          7 of 7 items passed, 1395 s
  PASS  exceptions   3 of 3 items passed, 1524 s
  PASS  constrained  19 of 19 items passed, 1525 s
  PASS  clocks       16 of 16 items passed, 1526 s
  PASS  sdc          23 of 23 items passed, 1526 s
  PASS  gatesim      24 of 24 items passed, 1571 s
  PASS  ir           2 of 2 items passed, 1642 s
  PASS  drc          3 of 3 items passed, 1694 s
  PASS  mutants      2 of 2 items passed, 1705 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS saluzzo_icp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Excerpts of the sign-off report (report.json of the run):

::

  slack     setup/func/SS          0.01903 ns (at least 0), u_accumulate.acc_operand_weight[6][3]$_DFF_P_/QN to u_accumulate.acc_scaled_a[6][21]$_DFF_P_/D
  slack     output_setup/func/SS   0.24125 ns (at least 0), u_pair_out.a16_pair_valid$_SDFF_PP0_/QN to pair_valid
  slack     hold/func/FF           0.011739 ns (at least 0), reg_wdata[4] to u_reg_port.request_wdata[4]$_DFF_P_/D
  slack     setup/shift/SS         0.80432 ns (at least 0), u_reg_port.request_level$_DFF_P_/QN to u_reg_file.u_request_sync.stage1$_DFF_P_/D
  clocks    port_skew/func/SS/clk  0.033265 ns (at most 0.05), u_assoc_fetch.a0_valid$_SDFF_PP0_/CLK at 0.3833, mean 0.35; 0 of 304 port registers over
  clocks    slew/func/TT           47.569 ps (at most 60), u_assoc_geometry.dist_sq_local[7]$_DFF_P_/CLK; 0 of 14541 pins over
  clocks    port_skew/func/TT/clk  0.021419 ns (at most 0.05), u_assoc_fetch.a0_valid$_SDFF_PP0_/CLK at 0.2732, mean 0.2518; 0 of 304 port registers over
  clocks    port_skew/func/FF/clk  0.014083 ns (at most 0.05), u_assoc_fetch.a0_valid$_SDFF_PP0_/CLK at 0.2103, mean 0.1962; 0 of 304 port registers over
  ir        drop/VDD               0.894 % (at most 3), 6.26 mV at clkbuf_leaf_4_clk (23.544, 135.27)
  ir        drop/VSS               0.91486 % (at most 3), 6.4 mV at clkbuf_leaf_88_clk (114.264, 78.3)
  power     total                  46.36 mW on the run test=workload, mode func, corner TT
  routing   opens                  0 of 76653 signal nets open
  routing   rules                  0 violations
  routing   shorts                 0 shorts
  routing   top_layer              0 nets above M7
  coverage  lines                  99.394 % (at least 90), 1148 of 1155 covered; not rtl/accumulate.sv:261, rtl/accumulate.sv:262, rtl/render_issue.sv:133, rtl/render_issue.sv:134 and 3 more;
  coverage  branches               99.643 % (at least 90), 279 of 280 covered; not rtl/accumulate.sv:261 (if);
  mutants   all                    96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent);
  mutants   control                100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
  drc       gds/wires              0 wires, vias or pins of the database are missing from the GDS
  drc       gds/cells              0 cells differ between the GDS and the database
  drc       deck                   ran 258 rules; markers listed
  equiv     outputs                100 of 100 outputs proved equal to the synthesised netlist
  equiv     registers              14541 of 14541 registers' next states proved equal to the synthesised netlist
  equiv     macros                 768 of 768 macro inputs proved equal to the synthesised netlist

Own checks on the same layout (``make own-checks``), with the bad-input
case of each failing as it must:

::

  A0   305.0   A7   287.2   A11  355.0   A15  349.4
  A4   147.1   A8   168.8   A12  303.9   A16  320.1
  A5   217.4   A9   341.8   A13  347.3
  A6   245.3   A10  239.1   A14  347.2
  FAIL stage slack spread 207.9 ps over 100 ps
  floorplan check passed (band densities 16.8% to 49.9%)
  outline check passed, utilization 55.3%, starting utilization 54.7%
  registers: 14541, most loads on one register output: 30, limit 32
  SLVT share 0.0%, limit 35%
  views agree with the routed design within 10.0 ps, or are stricter on
  pulse width and period
  PASS reset_sim on the RTL, the synthesized and the final netlist
  PASS scan_sim 8 chains on the placed and the final netlist

Noted and not fixed: mutant 22 survives (the A5 data clock gate enabled
for pixels without a hit), which by reading of the RTL changes no port
and no tool proved; equivalence of the final netlist with the RTL rests
on random simulation for 721 of 44,707 compare points; SRAM timing,
power and IR drop are estimates from typical-only views and stated
figures; the drc check judged 114 of 567 windows, its own draw.

Release run
-----------

On the same build, at commit ecd47e8 (release 1.0, whose design and
flow inputs are those of 0172ea3), ``signoff run
signoff/saluzzo_icp.toml --release`` compared the record as well::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS saluzzo_icp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
