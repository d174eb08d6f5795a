route_8: the base rebuilt with the new hold repair, and its ECO (eco_4)
======================================================================

Run hold_1 took the hold buffers at global route from 2,348 to 1,003 by slowing cells on failing hold paths before
buffering and by allowing the kit's HB delay cells in the repair after the tree. This run rebuilt both revisions with
that change from a clean clone of commit 36a4860, with ``build`` linked to an empty folder, at 8 threads::

  make signoff THREADS=8 SIGNOFF_ARGS=--record

The command built every stage up to the repair after routing, and stopped in the clock trim (below). The trim was fixed
in two commits (e4bf4fc, whose first form swapped the whole trunk, and dea258f), the clone was moved to dea258f, whose
earlier stage keys are equal, and the same command went on from the clock trim. So the run is not one command of a
single commit: the stages up to the repair after routing are 36a4860's, the rest dea258f's.

Stages up to the detailed route
-------------------------------

The repair after the tree slowed 909 cells (559 failing endpoints in the functional mode and 448 in shift) and then
inserted 916 hold buffers where route_7 inserted 2,202; global routing's repair added 87 (146). Global routing had no
overflow, setup +7.96 ps and hold +10.06 ps on its estimate (route_7: +6.34 and +10.01 ps). The detailed route took
2,704 s in seven passes (17,725, 2,514, 1,596, 47, 1, 1, 0 markers), 28.5 GB at its peak. The HB cells routed like the
rest.

Repair after routing
--------------------

On the extracted wires the base missed setup by 34.1 ps on lane 2's descriptor address (route_7: 50.8 ps) and hold by
10.9 ps, again at the scan input of lane 0's ``key_c4[76]``, the head of a chain. Setup took 17 threshold swaps. Hold took
two swaps on that path, which left it 2.9 ps short::

  hold swap in mode func: no cell left to swap on the path to g_lane[0].u_lane_back.key_c4[76]$_DFF_P_/SI
  [INFO RSZ-0032] Inserted 3 hold buffers.
  route_repair: 10 changes beyond threshold swaps, the block is routed again

With the 5 ps margin 9 more buffers went in, and the whole block was routed again from its guides: 46 min 18 s, eight
passes to no marker (17,701 at the first), 29.1 GB at its peak. The second pass swapped two cells and changed no wire.
The stage took 3,166 s.

Clock trim
----------

The trim found 118 register clock pins more than 45 ps after the mean, all in lane 0's back end (``key_c4``), up to
+54.9 ps at the slow corner. Seven leaf buffers went to SLVT in the first round, and ``key_c4[99]`` was still +46.2 ps at
the fast corner behind an SLVT leaf, where the stage stopped::

  Error: clock_trim.tcl, 198 clock_trim: g_lane\[0\].u_lane_back.key_c4\[99\]$_DFF_P_/CLK is +46.2 ps from the mean at fast and its driver BUFx8_ASAP7_75t_SL has no threshold left

A leaf with no threshold left now passes the swap to the branch buffer above it. The first form of that change walked
further up in one round, once for each pin of the same leaf, and swapped the trunk to the root; it stopped with no
buffer left and its database was not kept. In the committed form each leaf is handled once a round and the swap goes
one level up at most::

  clock_trim: clkbuf_6_21__f_clk_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL for g_lane\[0\].u_lane_back.key_c4\[99\]$_DFF_P_/CLK, +46.2 ps at fast
  clock_trim: after, worst port register +44.3 ps from the mean (g_lane\[0\].u_lane_back.key_c4\[76\]$_DFF_P_/CLK at fast), 0 over 45 ps
  clock_trim: mode func, setup +3.56 ps, hold +5.08 ps

Why lane 0's back end came out later than in route_7 was not traced; the tree stage is the same, and the cells placed
around it differ by the hold buffers that were left out.

ECO (eco_4)
-----------

At 1,000 ps the base missed setup by 36.4 ps on lane 0's descriptor address (132 endpoints). The round swapped 54 cells
in place (51 LVT and 3 RVT to SLVT), and every routed net kept its wires: setup +10.06 ps, hold +5.08 ps in both modes on
the flow's extraction (runs/eco_4).

Sign-off
--------

Both sign-off runs of ``make signoff`` at dea258f passed, and so did the project's own checks on both final databases::

  SIGNOFF PASS perlite: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS perlite_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  signoff: every check passed

Items of the base's run, from its report: setup +3.6 ps and hold +5.1 ps in both modes at the slow, typical and fast
corners; the worst port register 44.2 ps from the mean (``key_c4[76]``, fast), 0 of 1,533 over the 52 ps bar; clock skew
81.7 ps, latency 470.5 ps, clock slew 32.2 ps; power 90.9 mW and IR drop 1.58% (estimates); mutants 28 of 30 and 18 of 20
caught (the way SRAM enable's mutant survived here, where route_7's run set it aside); DRC and LVS pass.

Cells (``make cell-report``, runs/cells_3): 60,291 placed, 8,462.0 um2, of which 1,015 hold buffers (92 scan, 622
register of which 473 on SRAM read paths, 301 port, 0 SRAM). The final clock report gives the SRAMs 66.9 to 104.1 ps ahead
of the registers at the fast corner and 97.6 to 200.2 ps at the slow one, with no hold buffer on an SRAM input.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_7 (route_6's flow)
     - route_8
   * - hold buffers (scan, register, port, SRAM)
     - 2,366 (113, 1,122, 1,131, 0)
     - 1,015 (92, 622, 301, 0)
   * - of them after the tree, at global route, after routing
     - 2,202, 146, 12
     - 916, 87, 12
   * - cells, cell area
     - 61,642, 8,533.8 um2
     - 60,291, 8,462.0 um2
   * - setup, hold at 1,040 ps (sign-off)
     - +3.6, +5.9 ps
     - +3.6, +5.1 ps
   * - clk latency, skew, slow (sign-off)
     - 472.4, 78.0 ps
     - 470.5, 81.7 ps
   * - worst port register (sign-off)
     - 44.6 ps
     - 44.2 ps
   * - SRAM offset, fast / slow
     - 64.6 to 91.5 / 95.2 to 182.4 ps
     - 66.9 to 104.1 / 97.6 to 200.2 ps
   * - power, IR drop (estimates)
     - 91.1 mW, 1.59%
     - 90.9 mW, 1.58%
   * - SLVT cells, base / ECO
     - 71 / 148
     - 70 / 124
   * - detailed route, second route
     - 2,393 s, 2,878 s
     - 2,704 s, 2,778 s
   * - repair after routing, clock trim
     - 3,236 s, 82 s
     - 3,166 s, 115 s

The ECO's goals in ``signoff/perlite_eco.toml`` were still route_5's in this run. They were recomputed from route_8's
counts afterwards (runs/eco_4). ``signoff run --release`` at commit 4aa5403 on the same build passed for both::

  SIGNOFF PASS perlite: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS perlite_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Not checked
-----------

The cause of the late leaves in lane 0's back end was not traced. The clock trim's search counts 8,598 registers on port
paths where sign-off counts 1,533, so it trims more than sign-off's bar needs.
The tree and the detailed route ran beside the end of route_7's sign-off and own checks.

