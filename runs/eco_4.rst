eco_4: threshold swaps to 1,000 ps on route_8
=============================================

The ECO stage (``flow/eco.tcl`` and ``flow/eco_apply.tcl``, unchanged since commit 48badf9) ran on route_8's final
database (``6_final``, after the repair after routing, its full second route and the clock trim) at 8 threads, in the
clone at commit dea258f, as part of ``make signoff THREADS=8``. The stage took 191 s.

Goals
-----

Requirement 8 allows at most 5% of the instances changed and 1% of the cell area added, and SLVT at most 35% of the cells.
In ``make signoff`` the goals in ``signoff/perlite_eco.toml`` were still route_5's (3,081 of 61,638 cells
and 85.34 um2 of 8,534.05 um2), and their area figure counted from route_5's cell area, so it read -72.10 um2. Commit
4aa5403 recomputed them from route_8's counts (60,291 cells, 8,461.95 um2): at most 3,014 cells changed and 84.61 um2
added, counted from route_8's area, and the ECO's sign-off ran again with them. Clock buffers may only be resized, and the outline, pins, macros, grid and clock-tree structure are frozen.

Worst paths before the round
----------------------------

At 1,000 ps the base missed setup at the slow corner on its extracted wires, on the descriptor SRAM addresses and the
priority compare of the scheduler's pair stage (``first_prio``)::

  eco: before the round
  worst slack max -36.44
  worst slack min 5.08
  tns max -820.23

  g_lane[0].u_lane_front.u_desc.u_macro/addr_in[4]                  1207.67 1244.11  -36.44 (VIOLATED)
  g_lane[0].u_lane_front.u_desc.u_macro/addr_in[0]                  1207.67 1238.30  -30.63 (VIOLATED)
  u_scheduler.g_context[1].g_pair[1].first_prio[9]$_DFFE_PP_/D     1399.55 1428.80  -29.25 (VIOLATED)
  g_lane[1].u_lane_front.u_desc.u_macro/addr_in[2]                  1183.29 1211.54  -28.25 (VIOLATED)

The worst path runs from the scheduler's ``slot_d1[1]`` through 19 cells to lane 0's descriptor address. The descriptor
SRAM's clock runs through six RVT trunk delay buffers and three SLVT trunk buffers and arrives 288.9 ps after the edge
(early, derated) at the slow corner, ahead of the registers as the specification plans for the SRAMs' input hold, which takes that much from
the address paths' cycle.

Moves
-----

The resizer, limited to threshold swaps with a 10 ps setup margin, chose 54 swaps, and a session of its own applied them
to the untouched base, where every wire stands::

  eco: 54 threshold swaps
  eco: threshold swaps L to SL: 51
  eco: threshold swaps R to SL: 3
  eco_apply: 54 threshold swaps, 61613 of 61613 routed nets keep their wires
  eco_apply: hold in mode shift 5.08 ps
  eco_apply: hold in mode func 5.08 ps
  worst slack max 10.06
  tns max 0.00

By kind: 0 buffers added, 0 cells moved, 0 resized to another size, 54 threshold swaps (18 buffers, 7 OA211, 5 inverters,
3 each of AOI211, AOI21 and AO21, and 15 others; the three RVT cells were two INVx3 and a BUFx3). No clock cell was
changed.

.. list-table::
   :header-rows: 1

   * - Figure (flow's report, slow corner)
     - Base at 1,000 ps
     - eco_4
   * - setup WNS (ps)
     - -36.44
     - +10.06
   * - setup TNS (ps)
     - -820.23
     - 0
   * - hold WNS (ps)
     - +5.08
     - +5.08 (both modes)
   * - cells changed
     -
     - 54
   * - cell area added (um2)
     -
     - 0 (a threshold's twin has the same outline)
   * - nets rerouted
     -
     - 0

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit dea258f (run route_8) ran ``signoff run
signoff/perlite_eco.toml`` on ``7_eco`` with route_5's goals, and ``signoff run signoff/perlite_eco.toml --record`` at
commit 4aa5403 ran it again with route_8's, on the same build::

  SIGNOFF PASS perlite_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Items of the second run, from its report:

- goals: ``eco_changed_cells`` 54 (at most 3,014), ``eco_added_area_um2`` 0.005 (at most 84.61; the base's area in the
  goal is rounded to the hundredth), ``period_clk_ns`` 1, ``bench_cycles_per_key`` 2 (at most 2), die area 65,833 um2.
- frozen, against ``6_final``: 0 changes in ports, logic, clock tree, placement, pins, pin order, outline, and on every
  routing and cut layer.
- equiv, against the synthesized netlist: 91 of 91 outputs, 8,728 of 8,728 registers' next states, clocks and resets,
  2,079 of 2,079 macro inputs proved equal, with ``scan_en`` at 0; ``scan_out`` not compared.
- rtl, against the frozen RTL: 91 of 91 outputs, 8,713 of 8,737 registers' next states proved, 24 resting on 20,000
  random cycles (a note of the check, as in every earlier run).
- slack: setup +10.1 ps at 1,000 ps, hold +5.1 ps, both modes, slow, typical and fast corners.
- clocks: the worst port register 44.2 ps from the mean, under the 50 ps bar.
- bench: the sustained workload at 1,000 ps, 2.000 cycles per key.
- power 93.1 mW, IR drop 1.64% (estimates resting on the SRAMs' typical-only views).

The project's own checks passed on ``7_eco`` in ``make signoff``: scan shift simulation, four-state reset simulation, SLVT
share (124 cells, 0.2% of 60,291, at most 35%) and the floorplan and chain check.

``signoff run signoff/perlite_eco.toml --release`` at 4aa5403 on the same build, which compares with the record::

  SIGNOFF PASS perlite_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

