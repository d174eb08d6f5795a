route_4a: the four-lane part's first full pass
==============================================

From run placed_4c's placement, ``make perlite4-gds THREADS=8`` built the clock tree, routed, repaired, trimmed the clock,
filled and wrote the GDS in ``build/flow4/``, and ``make perlite4-signoff`` ran ``signoff run signoff/perlite4.toml`` in
both modes at every corner, then the project's own checks. The pass was taken to sign-off as it came, and three stages
were changed on the way, each in ``perlite4/flow.patch`` and each rerunning only its own stage and those after it:

* The first repair after routing kept the part's 80 ps of setup margin, which would have called for cells beyond threshold
  swaps, a second route of the whole block and, on the second pass, the stage's own stop. It was stopped after its slew
  swaps, and the repair on the extracted wires now keeps no margin, as in the three-lane part.
* The clock trim stopped at a register whose gated-clock leaf had no slower threshold left. It now reports such registers
  and goes on, and sign-off's port skew check judges them.
* The first GDS lost its wires (sign-off's ``gds/wires``: 1,903,352 wires, vias or pins missing, and ``lvs`` failed):
  the KLayout technology file took its LEF paths from the tree's folder joined to the absolute flow folder. The tree's
  Makefile now passes the flow folder's absolute path. That sign-off run was stopped and run again on the new GDS.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
     - Result
   * - cts, scan_restitch
     - 252, 44
     - not measured
     - eight SRAM groups 79.8 to 89.1 ps ahead of the registers at the fast corner (120.3 to 191.3 at the slow one), 2
       delay buffers at the register trees' root; ``aclk`` +11.8 ps against ``clk`` at the slow corner
   * - cts_repair
     - 205
     - not measured
     - setup -82.2 ps after hold repair (``rst_n`` to ``u_csr.table_start[0]``, through two ``HB4xp67`` delay cells), hold
       +9.9 ps; 826 cells to slower thresholds
   * - global_route
     - 454
     - not measured
     - no overflow on any layer (M2 35.5%, M3 35.2%, M4 29.1%, M5 16.5%, M6 21.2%, M7 3.6% of resources); setup -30.3 ps
       before its repair, +39.0 ps after; hold +9.7 ps on the estimate
   * - detail_route
     - 3,381
     - 32.5 (sampled every 20 s)
     - 1 violation left after the last iteration; 15,478 after the first
   * - route_repair
     - 155
     - 3.8
     - extracted setup +24.0 ps, hold -2.2 ps; 3 threshold swaps for slew and 4 for hold, applied in place, no net routed
       again; hold +0.4 ps
   * - clock_trim
     - 125
     - 2.7
     - 8 leaf swaps; 71 port registers stay over the flow's 45 ps (worst -60.8 ps at the slow corner); setup +24.0 ps,
       hold +0.4 ps (func) and +1.3 ps (shift)
   * - finish, gds
     - 89, 14
     - 3.5, not measured
     - 78,182 cells, 53.9% of the L with taps and macros
   * - sign-off
     - 1,752
     - not measured
     - below

Memory was sampled from the detailed route on, and the stage times carry the peak from the repair after routing on. The
sign-off run took the machine alone after the continuous-integration run that went beside the routing had ended.

Sign-off
--------

::

  SIGNOFF FAIL perlite4 (not signed off): 26 passed; failed: routing, clocks, record; not applicable: frozen, antenna,
  rebuilt, levels, faults
  fail port_skew/func/SS/clk: 0.059984 ns (at most 0.052), g_lane[1].u_sorted_list.g_entry[2].prio[4]$_DFF_P_/CLK at
       0.4279, mean 0.4879; 1 of 1656 port registers over
  fail rules/Metal_Spacing/M4: 1 ..., g_lane[2].u_lane_front.descriptor[0] and inst:g_lane[3].u_lane_front.u_desc.u_macro
       at 149.922 47.928 um
  error run: runs/signoff.csv has no row for perlite4: run once with --record, and commit it

Each check's verdict::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 25 s
  PASS  structure    7 of 7 items passed, 27 s
  N/A   antenna      the kit has no antenna rules
  PASS  coverage     3 of 3 items passed, 73 s
  PASS  bench        15 of 15 items passed, 73 s
  PASS  design       14 of 14 items passed, 85 s
  PASS  crossings    2 of 2 items passed, 102 s
  PASS  equiv        6 of 6 items passed, 113 s
  PASS  placement    4 of 4 items passed, 196 s
  PASS  lvs          7 of 7 items passed, 330 s
  PASS  parasitics   3 of 3 items passed, 482 s
  PASS  electrical   13 of 13 items passed, 483 s
  PASS  slack        36 of 36 items passed, 484 s
  PASS  corners      11 of 11 items passed, 484 s
  PASS  power        4 of 4 items passed, 488 s
  PASS  gatesim      22 of 22 items passed, 494 s
  PASS  rtl          7 of 7 items passed, 506 s
  PASS  grid         7 of 7 items passed, 608 s
  PASS  exceptions   3 of 3 items passed, 953 s
  PASS  constrained  19 of 19 items passed, 953 s
  FAIL  clocks       15 of 16 items passed, 953 s
  PASS  sdc          21 of 21 items passed, 953 s
  PASS  macros       15 of 15 items passed, 986 s
  PASS  ir           2 of 2 items passed, 1219 s
  PASS  mutants      2 of 2 items passed, 1279 s
  PASS  drc          3 of 3 items passed, 1299 s
  FAIL  routing      5 of 6 items passed, 1752 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s

Timing passed in both modes at every corner (36 items): setup +25.6 ps at the slow corner (``rst_n`` to
``u_result_egress.fill[1]``), key outputs +44.9 ps (``rst_n`` to ``key_ready``), hold +0.5 ps at the fast corner
(``u_axi_front.write_data[24]`` to ``u_csr.rule_stage[2].value[24]``) and +2.8 ps at the slow corner on a scan input. The
slowest register-to-register paths are the reset's: with every reset register on a port path, the ``rst_n`` tree and
the delay cell that hold repair put at its port (``hold18878``, later sized up by the setup repair) lie on the critical
path. Static IR drop is 1.21% on VDD (8.44 mV at lane 0's way 0 rest SRAM) and 1.22% on VSS with all 20 macros at the
configuration's read power, and total power 119.7 mW on the workload at the typical corner (estimates, since the SRAMs'
views are typical only). Electrical, grid, DRC (the deck on 177 of 884 windows), LVS, equivalence, the RTL match (32 of
34,840 compare points by random cycles), gate-level simulation of every run on the synthesized and final netlists,
coverage and mutants (5 set aside by rule, 4 survivors) passed.

The port-skew miss comes from the sorted lists' gated clocks: their leaves sit 60 ps ahead of the registers' mean at the
slow corner, and their leaf buffers are already RVT. The M4 spacing marker is the one violation that the detailed route
left, between a lane 2 descriptor net and lane 3's descriptor macro where the two macros stand side by side. A second
whole run with ``--record`` on the same build wrote the part's row to ``runs/signoff.csv`` (13 figures, each equal to the
first run's) and gave 26 passed with routing and clocks failed, record not applicable in that run. Both runs started
before the misses were written to ``signoff/pending``, so each ended FAIL and not OPEN; the record check was not run again
against the committed row.

Clock tree (``make perlite4-own-checks``, final database)::

  clock  corner    sinks  mean (ps)   min (ps)   max (ps)  skew (ps)
  clk    slow     10517      487.9      427.2      522.8       95.7
  clk    fast     10517      295.9      256.0      332.8       76.8
  aclk   slow       130      478.3      472.3      482.4       10.1
  aclk   fast       130      267.4      260.6      271.8       11.2
  sram clock offset, fast: 76.3 to 113.9 ps ahead of the registers' mean early arrival of 275.3 ps
  clk tree from port clk at (22.5, 0.0) um: 2647 cells, 10517 registers, 20 srams

Hold buffers by kind (``scripts/cell_report.tcl``): 2,126 cells, 194.4 um2. 1,744 sit on register paths (971 of them on
paths from SRAM outputs, which are clocked ahead), 277 on port inputs and 105 on scan links. None is on an SRAM input.
SLVT is 0.1% of cells (98), RVT 5.3%.

Own checks: scan shift through all eight chains, the four-state reset simulation, their self-test on damaged netlists,
the SLVT share and the floorplan and chain check passed. The cell report failed on its own consistency checks:
``hold18878`` is named as a hold buffer but is now a ``BUFx4_ASAP7_75t_SL``, and so its kinds count one cell fewer than
its threshold count.

.. image:: perlite4_routed.png
