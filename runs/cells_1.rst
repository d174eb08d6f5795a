cells_1: where route_4's cells go
=================================

The final database of run route_4 (``6_final``) holds 70,119 standard cells with 9,145 um2 of area, beside 6,335
taps, the fill and 15 SRAMs. This record splits those cells by kind and by unit, and the hold buffers by what they
protect. The figures come from ``scripts/cell_report.tcl`` as of commit 8ef50b1, run at 4 threads on ``6_final`` as
it stands, with ``6_final.spef`` read for both corners so that the hold paths can be followed. The run took about
95 s, most of it to read the SPEF. Counts of hold buffers that start at an SRAM output rest on the SRAMs'
typical-only views and are estimates.

Cells by kind
-------------

.. list-table:: Cells of route_4 by kind, ``6_final``, taps and fill aside
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Share of cell area
   * - flops
     - 8,728
     - 3,181.4
     - 34.8%
   * - logic
     - 43,997
     - 4,397.8
     - 48.1%
   * - design and timing repair buffers
     - 4,243
     - 377.0
     - 4.1%
   * - hold buffers
     - 10,944
     - 797.8
     - 8.7%
   * - clock root chains (delay buffers)
     - 36
     - 3.2
     - 0.0%
   * - other clock tree buffers
     - 1,308
     - 269.8
     - 3.0%
   * - clock gates
     - 118
     - 31.0
     - 0.3%
   * - clock dummy loads
     - 745
     - 87.2
     - 1.0%
   * - total
     - 70,119
     - 9,145.1
     - 100%

The clock tree cells are found by tracing each clock from its port, as the clock report does. The root chains are
the cells that every register of a tree passes (8 on ``clk``, 28 on ``aclk``). Dummy loads are tree cells whose
output is left open. Repair buffers are all other buffers outside the clock trees, the port buffers included.

A hold buffer is a cell named ``hold<n>``, which is how ``repair_timing -hold`` names the buffers it inserts. Every
hold repair of the flow (after the tree, at global route and after routing) runs with the LVT and SLVT cells set as
don't use, so each of these cells must be an RVT buffer, and the report fails on one that is not. The threshold
alone does not tell hold buffers apart, because 16 buffers of design repair (named ``wire``, ``rebuffer``,
``input``, ``load_slew`` and ``clone``) are RVT as well::

  RVT buffers outside the clock trees and not named as hold buffers: 16

Hold buffers by class
---------------------

Each hold buffer is classed by the hold path through it with the least slack. The report follows that path pin by
pin, always to the pin of least hold slack, forward to its end and back to its start. A path that ends on a scan
input (``SI``, or ``SE`` of a flop or clock gate) is scan, one that ends on an SRAM pin is SRAM, and one that ends on
an output port or starts on an input port is port. Every other path ends on a register's data pin and is register.
A hold buffer with no such path stops the report.

.. list-table:: Hold buffers of route_4 by class, ``6_final``
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Start at a register
     - Start at an SRAM
     - Start at an input port
   * - scan
     - 7,513
     - 547.7
     - 7,494
     - 0
     - 19
   * - register
     - 1,980
     - 144.3
     - 516
     - 1,464
     - 0
   * - port
     - 1,451
     - 105.8
     - 0
     - 0
     - 1,451
   * - SRAM
     - 0
     - 0
     - 0
     - 0
     - 0

Scan paths carry 69% of the hold buffers. A shift path runs from one flop's ``QN`` to the next flop's ``SI`` with no
logic, so it needs added delay wherever the capturing flop is clocked later than the launching one by more than the
launcher's clock-to-output delay less the hold time. Of the register class, 1,464 buffers are on paths that start at an SRAM output (an estimate). The
SRAMs are clocked 74 to 96 ps ahead of the registers at the fast corner (``clock_tree_1``) so that their inputs meet
hold without buffers, and their read data reach the capturing registers that much earlier in turn. The port class
is all on paths from input ports, whose minimum input delay is 0 ps from the registers' mean clock arrival. No hold
buffer protects an SRAM input, which agrees with the clock report.

Cells by unit
-------------

A flat instance name keeps the RTL hierarchy as its prefix, and cells are grouped at its first level, or at the
first two below a generate array (``g_lane[1].u_lane_back``). Only the flops, clock gates and some buffers keep the
hierarchy in their names, since synthesis named the mapped logic ``_<n>_`` and repair names its buffers by the
command. Each cell without a hierarchical name is given the unit that most of its loads have, or failing that the
unit of its driver. None was left over. The clock trees are a group of their own.

.. list-table:: Cells of route_4 by unit, ``6_final``
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Flops
     - Logic
     - Repair buffers
     - Hold buffers
   * - ``u_scheduler``
     - 21,575
     - 2,721.9
     - 2,028
     - 17,268
     - 1,228
     - 1,051
   * - ``u_csr``
     - 5,179
     - 700.4
     - 806
     - 2,918
     - 812
     - 643
   * - ``u_key_store``
     - 4,111
     - 714.6
     - 1,408
     - 528
     - 57
     - 2,118
   * - ``u_key_ingress``
     - 2,735
     - 316.4
     - 358
     - 731
     - 228
     - 1,418
   * - ``u_result_egress``
     - 1,763
     - 237.8
     - 251
     - 1,176
     - 144
     - 192
   * - ``u_axi_front``
     - 1,127
     - 126.7
     - 130
     - 332
     - 128
     - 537
   * - ``g_lane[0].u_sorted_list``
     - 4,771
     - 640.1
     - 714
     - 3,216
     - 167
     - 674
   * - ``g_lane[1].u_sorted_list``
     - 4,723
     - 648.3
     - 714
     - 3,143
     - 151
     - 715
   * - ``g_lane[2].u_sorted_list``
     - 4,764
     - 642.0
     - 714
     - 3,176
     - 145
     - 729
   * - ``g_lane[0].u_lane_front``
     - 4,839
     - 508.8
     - 342
     - 3,353
     - 164
     - 980
   * - ``g_lane[1].u_lane_front``
     - 3,987
     - 460.9
     - 342
     - 2,882
     - 148
     - 615
   * - ``g_lane[2].u_lane_front``
     - 3,735
     - 444.5
     - 342
     - 2,774
     - 141
     - 478
   * - ``g_lane[0].u_lane_back``
     - 1,522
     - 197.8
     - 193
     - 834
     - 192
     - 303
   * - ``g_lane[1].u_lane_back``
     - 1,576
     - 200.7
     - 193
     - 837
     - 236
     - 310
   * - ``g_lane[2].u_lane_back``
     - 1,505
     - 193.0
     - 193
     - 829
     - 302
     - 181
   * - clock trees
     - 2,207
     - 391.1
     - 0
     - 0
     - 0
     - 0

The scheduler holds 31% of the cells. In the key store and the key ingress, hold buffers are about half of the
unit's cells (2,118 of 4,111 and 1,418 of 2,735). The class of each unit's hold buffers was not tabulated.

Checks and what was not run
---------------------------

The report stops with an error when the database is missing::

  Error: cell_report.tcl, 6 cell report: .../6_missing.odb is missing

A copy of ``6_final`` was written in a scratch folder with one hold buffer swapped to ``BUFx2_ASAP7_75t_L`` and the
output of another disconnected. The report failed on it with these lines, where the three hold buffers after the
second one in its chain lost their hold paths as well::

  FAIL hold17467 is named as a hold buffer but is a BUFx2_ASAP7_75t_L
  FAIL hold buffer hold12012 has no hold path to class it by
  FAIL hold buffer hold17302 has no hold path to class it by
  FAIL hold buffer hold17303 has no hold path to class it by
  FAIL hold buffer hold20885 has no hold path to class it by
  FAIL kinds hold 70118 cells, the threshold count 70119
  Error: cell_report.tcl, 568 cell report: 6 failures

The report was not run on the ECO database ``7_eco`` or on any earlier stage. The hold paths are those of the
flow's constraints, in which ``scan_en`` is left free, not those of the sign-off modes. A buffer that serves several
paths is counted once, by its worst one. The scan class relies on the kit's scan pin names ``SI`` and ``SE``. The
unit of a cell without a hierarchical name follows the majority of its loads, so logic shared between two units is
counted in one of them.
