eco_1: first ECO round to 1,000 ps, threshold swaps on the routed base
======================================================================

The round ran on route_4's final database (``6_final.odb``, the base signed off at 1,040 ps) at 8 threads, with
``eco/perlite_func.sdc`` in place of the functional constraints. ``signoff run signoff/perlite_eco.toml`` then ran on the
result. Figures that involve the SRAMs rest on their typical-only views and are estimates.

Before the round
----------------

At 1,000 ps, on the finish stage's extraction (which equals a fresh extraction of ``6_final.odb`` to the byte)::

  eco: before the round
  worst slack max -21.94
  worst slack min 5.85
  tns max -99.06

Nine endpoints missed setup, all of them address inputs of the descriptor SRAMs (``fakeram7_64x256``) of the three lanes. The
worst starts at the scheduler's slot register, which drives the lane's descriptor address through three buffers (fanouts
26, 22 and 24) and six gates. The SRAM's clock arrives at 372.9 ps at the slow corner, against 605.4 ps at the launching
register, so the SRAM is clocked 232 ps ahead and its 50 ps setup time comes on top::

  605.4   u_scheduler.slot_d1[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  1340.0  g_lane[1].u_lane_front.u_desc.u_macro/addr_in[2] (fakeram7_64x256)
  1372.9  g_lane[1].u_lane_front.u_desc.u_macro/clk
  -21.9   slack (VIOLATED)

The offset is the one that meets the SRAMs' input hold without buffers (run cts_3), and the clock tree is frozen in the ECO,
so the data path has to be faster.

The round
---------

The resizer's setup repair ran with threshold swaps alone (``-sequence vt_swap``, ``-skip_last_gasp``) and a margin of
10 ps::

  [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
  [INFO RSZ-0094] Found 16 endpoints with setup violations.
      final |       0 |      32 |        0 |      0 |     0 |    +0.0% |   11.193 | ...
  [INFO RSZ-0051] Resized 32 instances: 0 up, 0 up match, 0 down, 32 VT

It swapped 31 LVT cells and one RVT inverter to SLVT: 11 buffers on the slot fanout trees and 21 gates of the address logic.

Two attempts failed on the way:

- Without an open global route, the first swap crashed the resizer::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

  With ``global_route -start_incremental`` ahead of the repair it ran.
- With the incremental route open, the resizer's swaps took up the wires of every net on a swapped cell. The written
  database had 93 nets without wires, which a DEF comparison with the base showed, and its extraction read setup +14.63 ps,
  3.4 ps better than the real wires, because those nets had no wire load.

Fix: the stage keeps the resizer's choice only as a list (``reports/eco_swaps.txt``) and applies it in a session of its own
to the untouched base database with a plain swap of masters, which keeps every wire::

  eco_apply: 32 threshold swaps, 71449 of 71449 routed nets keep their wires
  eco_apply: hold in mode shift 5.85 ps
  eco_apply: hold in mode func 5.85 ps
  eco_apply: after the round
  worst slack max 11.19
  worst slack min 5.85

Sign-off
--------

The first sign-off run of the ECO failed power and IR drop, because the workload ran at the bench's default period::

  fail period/clk: the workload test=workload runs clk at 1.04 ns, and the mode func signs it off at 1 ns; pass the bench that period in power.workload

``power.workload`` now passes ``+period_ns=1.0`` to the workload run, and the record had no row for the ECO yet. The run
with ``--record`` gave SIGNOFF PASS (29 checks passed; antenna, rebuilt, levels, faults and record not applicable). The frozen
check passed all 25 items: ports, logic, clock tree, placement, pins, pin order, outline, and every wire, via and fill shape
on M1 to M9.

===================================== ================= =================
Figure                                Before (base)     After the round
===================================== ================= =================
clock period                          1,040 ps          1,000 ps
setup slack, slow corner              +18.1 ps          +11.2 ps
hold slack, fast corner               +5.8 ps           +5.8 ps
cells changed                         --                32 of 70,119 (0.05%, limit 5%)
cell area added                       --                0.0 um2 (limit 91.45 um2)
SLVT cells                            18 (0.0%)         50 (0.1%, limit 35%)
power (workload, estimate)            91.1 mW           93.3 mW
rate of the sustained workload        2.000 cycles      2.000 cycles per key
===================================== ================= =================

The scan shift simulation, the four-state reset simulation and the SLVT share passed on the ECO's database as well. Not run
on it: the clock report, because the tree is frozen and the frozen check compared it. ``make eco-handoff`` wrote the
ECO's LEF and Liberty views; ``res_valid`` leaves 739 ps after the clock at the slow corner and 427 ps at the fast one, as in
the base.

``make signoff`` then ran from a clean checkout of commit e0ffdd8 on the same build folder, whose stage keys matched, so no
stage ran again. Both configurations gave SIGNOFF PASS with the figures above (the ECO's record check compared them with
``runs/signoff.csv`` and passed), and the project's own scripts passed on both databases.
