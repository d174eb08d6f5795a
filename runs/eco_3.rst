eco_3: threshold swaps to 1,000 ps on route_6
=============================================

The ECO stage (``flow/eco.tcl`` and ``flow/eco_apply.tcl``, unchanged since commit 48badf9) ran on route_6's final
database (``6_final``, after the repair after routing, its full second route and the clock trim) at 8 threads, in the
clone at commit 9c376b6, as part of ``make signoff THREADS=8``. The stage took 260 s.

Goals
-----

Requirement 8 allows at most 5% of the instances changed and 1% of the cell area added, and SLVT at most 35% of the cells.
The goals in ``signoff/perlite_eco.toml`` were computed from route_5's counts (at most 3,081 of 61,638 cells changed and
85.34 um2 of 8,534.05 um2 added). From route_6's counts (61,642 cells, 8,533.79 um2) they would be 3,082 cells and
85.34 um2, so the goals as they stand are one cell tighter and were not changed. Clock buffers may only be resized, and the outline, pins, macros, grid and clock-tree structure are frozen.

Worst paths before the round
----------------------------

At 1,000 ps the base missed setup at the slow corner on its extracted wires, on two kinds of path: the priority compare
of the scheduler's pair stage (``first_prio``) and the descriptor SRAM addresses of the three lanes::

  eco: before the round
  worst slack max -36.40
  worst slack min 5.73
  tns max -1173.76

  u_scheduler.g_context[1].g_pair[1].first_prio[9]$_DFFE_PP_/D   1398.02 1434.42  -36.40 (VIOLATED)
  g_lane[1].u_lane_front.u_desc.u_macro/addr_in[0]                1184.66 1220.65  -35.99 (VIOLATED)
  g_lane[0].u_lane_front.u_desc.u_macro/addr_in[4]                1209.42 1244.73  -35.31 (VIOLATED)
  g_lane[2].u_lane_front.u_desc.u_macro/addr_in[4]                1207.88 1243.12  -35.24 (VIOLATED)
  g_lane[2].u_lane_front.u_desc.u_macro/addr_in[0]                1207.88 1241.99  -34.11 (VIOLATED)
  u_scheduler.g_context[0].g_pair[1].first_prio[9]$_DFFE_PP_/D   1398.29 1431.77  -33.48 (VIOLATED)

The worst path runs from ``u_scheduler.context_u6[5]`` (clock at 514.5 ps) through 15 cells (a BUFx2, an OR2, an OAI21,
an AO221, an OA211, an OR2, an XOR2, a BUFx3, an OA211, an AOI211, an AO31, an OAI21, a BUFx2, an OA211 and an AOI21) to
``first_prio[9]``, 919.9 ps of data path. The SRAMs are clocked 95.2 to 182.4 ps ahead of the registers' mean at the slow corner
(``make final-clock-report`` on route_6), by design for their input hold, which takes that much from the address
paths' cycle.

The stage's "worst path" report prints the worst path of each clock group, aclk first; the aclk group's worst path met by
441.2 ps, and the clk group's is the one described above.

Moves
-----

The resizer, limited to threshold swaps with a 10 ps setup margin, chose 77 swaps, and a session of its own applied them
to the untouched base, where every wire stands::

  eco: 77 threshold swaps
  eco: threshold swaps L to SL: 74
  eco: threshold swaps R to SL: 3
  eco_apply: 77 threshold swaps, 62964 of 62964 routed nets keep their wires
  eco_apply: hold in mode shift 5.85 ps
  eco_apply: hold in mode func 5.73 ps
  worst slack max 10.04
  tns max 0.00

By kind: 0 buffers added, 0 cells moved, 0 resized to another size, 77 threshold swaps (13 OA211, 5 each of BUFx2, BUFx3 and
OR2, 4 each of AND2, AO21, AOI211, AOI21, BUFx5 and OAI21, 3 each of AND3, NAND2, OR4 and INVx3 (the three RVT cells), and
13 others). No clock cell was changed.

.. list-table::
   :header-rows: 1

   * - Figure (flow's report, slow corner)
     - Base at 1,000 ps
     - eco_3
   * - setup WNS (ps)
     - -36.40
     - +10.04
   * - setup TNS (ps)
     - -1,173.76
     - 0
   * - hold WNS (ps)
     - +5.73
     - +5.73 (func), +5.85 (shift)
   * - cells changed
     -
     - 77
   * - cell area added (um2)
     -
     - 0 (a threshold's twin has the same outline)
   * - nets rerouted
     -
     - 0

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit 610c668 (run route_6) ran ``signoff run
signoff/perlite_eco.toml`` on ``7_eco``::

  SIGNOFF PASS perlite_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Items of that run, from its report:

- goals: ``eco_changed_cells`` 77 (at most 3,081), ``eco_added_area_um2`` -0.26 (at most 85.34), ``period_clk_ns`` 1,
  ``bench_cycles_per_key`` 2 (at most 2), die area 65,833 um2.
- frozen, against ``6_final``: 0 changes in ports, logic, clock tree, placement, pins, pin order, outline, and on every
  routing and cut layer.
- equiv, against the synthesized netlist: 91 of 91 outputs, 8,728 of 8,728 registers' next states, clocks and resets,
  2,079 of 2,079 macro inputs proved equal, with ``scan_en`` at 0; ``scan_out`` not compared.
- rtl, against the frozen RTL: 91 of 91 outputs, 8,713 of 8,737 registers' next states proved, 24 resting on 20,000
  random cycles (a note of the check, as in every earlier run).
- slack: setup +10.0 ps at 1,000 ps, hold +5.9 ps, both modes, slow, typical and fast corners.
- clocks: the worst port register 44.6 ps from the mean, under the 50 ps bar.
- bench: the sustained workload at 1,000 ps, 2.000 cycles per key.
- power 93.3 mW, IR drop 1.65% (estimates resting on the SRAMs' typical-only views).

The project's own checks passed on ``7_eco``: scan shift simulation, four-state reset simulation, SLVT share (148 cells,
0.2% of 61,642, at most 35%) and the floorplan and chain check.
