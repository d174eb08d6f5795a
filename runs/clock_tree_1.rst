clock_tree_1: where the insertion delay of route_4's clock trees goes
======================================================================

The core clock ``clk`` of run route_4 reaches its 8,598 registers 582.7 ps after the port on average at the slow
corner and 334.1 ps at the fast corner, on the parasitics extracted from the routed wires. This record shows where
that delay is spent. The figures come from ``scripts/clock_report.tcl`` as of commit c030b60, which traces each tree
from its clock's port. It was run at 4 threads on route_4's ``4_2_cts_repair`` (placement parasitics) and
``6_final`` (``6_final.spef`` read for both corners), both read unchanged. Every figure below is from ``6_final``
unless the table says otherwise. The SRAM clock arrivals and offsets rest on the SRAMs' typical-only views and are
estimates.

The figures that the report gave before this change (skew table, ``aclk`` against ``clk``, SRAM offsets, port
registers, SRAM input hold) came out the same as in the route_4 record, so the SPEF that the flow writes and the
report's former extraction agree.

Trees
-----

.. list-table:: Trees of route_4, ``6_final``
   :header-rows: 1

   * - Tree
     - Port, location (um)
     - Registers
     - SRAMs
     - Buffers
     - Clock gates
     - Dummy loads
     - Levels to registers
     - Routed wire (um)
   * - ``clk``
     - ``clk``, (22.1, 0.0)
     - 8,598
     - 15
     - 1,300
     - 118
     - 730
     - 15 to 19, mean 16.36
     - 26,850
   * - ``aclk``
     - ``s_axi_aclk``, (23.1, 0.0)
     - 130
     - 0
     - 44
     - 0
     - 15
     - 29
     - 423

A level is a cell that the clock passes on the way from the port to the sink, clock gates included. The dummy loads
are cells with an open output that the tree builder added for balance. They make up a third of the ``clk`` tree's
cells. The registers of ``clk`` are spread over five levels:

.. list-table:: ``clk`` registers by level, ``6_final``
   :header-rows: 1

   * - Level
     - 15
     - 16
     - 17
     - 18
     - 19
   * - Registers
     - 354
     - 6,032
     - 1,113
     - 939
     - 160

The ``clk`` wire lies on M2 (4,987 um), M3 (7,070 um), M4 (9,352 um), M5 (5,043 um), M6 (391 um) and M7 (6 um). The
flow gives clock nets M4 to M7 in global routing, yet 45% of the routed clock wire is on M2 and M3, and the
placement estimate assumes M5 for all of it. The cause was not looked into.

Insertion along the path to a register
--------------------------------------

The report splits each register's clock arrival into segments and averages them over all registers. A cell's share
is its own delay and the wire to the next cell. The root chain is the run of cells from the port that every
register passes. The trunk is the part between the root chain and a clock gate, so only gated registers have one.
The tree levels are the cells below the gate, or below the root chain for ungated registers.

.. list-table:: Mean ``clk`` insertion by segment, ps
   :header-rows: 1

   * - Segment
     - ``6_final``, slow
     - Share
     - ``6_final``, fast
     - ``4_2_cts_repair``, slow
     - ``4_2_cts_repair``, fast
     - Cells
     - Placed path (um)
   * - port and port wire
     - 20.1
     - 3.4%
     - 9.7
     - 34.4
     - 16.6
     - 0
     - 50.5
   * - root chain
     - 290.6
     - 49.9%
     - 159.4
     - 325.8
     - 176.7
     - 8
     - 130.9
   * - trunk above the gates
     - 83.5
     - 14.3%
     - 50.7
     - 84.3
     - 50.8
     - 2.45
     - 45.8
   * - clock gates
     - 9.5
     - 1.6%
     - 5.1
     - 9.7
     - 5.2
     - 0.45
     - 0.9
   * - tree levels
     - 178.2
     - 30.6%
     - 108.3
     - 182.9
     - 110.6
     - 5.46
     - 105.9
   * - leaf wire
     - 0.9
     - 0.1%
     - 0.9
     - 0.5
     - 0.6
     - 0
     - 4.1
   * - mean insertion
     - 582.7
     -
     - 334.1
     - 637.6
     - 360.5
     - 16.36
     - 338.1

The placement estimate reads 54.9 ps more at the slow corner than the extracted wires, and 14.3 ps of that is the
port wire alone.

The path to a typical register (the one nearest the mean) begins as follows, with the wire into each cell and the
cell's delay at the slow and the fast corner::

  clk root chain: 8 cells (6 BUFx4_ASAP7_75t_L, 1 BUFx12f_ASAP7_75t_L, 1 BUFx6f_ASAP7_75t_L) ending at (93.3, 57.1) um, where the registers split
  clk typical path: BUFx4_ASAP7_75t_L      wire  20.1   9.7 ps, cell  45.8  22.2 ps,   50.5 um (clk_root_delay_5)
  clk typical path: BUFx4_ASAP7_75t_L      wire   1.1   1.1 ps, cell  33.2  17.6 ps,    1.3 um (clk_root_delay_4)
  clk typical path: BUFx4_ASAP7_75t_L      wire   0.0   0.0 ps, cell  31.7  17.2 ps,    0.7 um (clk_root_delay_3)
  clk typical path: BUFx4_ASAP7_75t_L      wire   0.4   0.4 ps, cell  38.6  19.8 ps,    1.0 um (clk_root_delay_2)
  clk typical path: BUFx4_ASAP7_75t_L      wire   0.3   0.3 ps, cell  42.3  21.3 ps,    0.4 um (clk_root_delay_1)
  clk typical path: BUFx4_ASAP7_75t_L      wire   0.5   0.5 ps, cell  34.4  18.7 ps,    0.5 um (clk_root_delay_0)
  clk typical path: BUFx12f_ASAP7_75t_L    wire   0.2   0.2 ps, cell  19.3  10.5 ps,    0.6 um (wire12006)
  clk typical path: BUFx6f_ASAP7_75t_L     wire   7.9   7.7 ps, cell  27.7  14.5 ps,   77.5 um (wire12005)
  clk typical path: BUFx12_ASAP7_75t_L     wire   9.9   9.7 ps, cell  31.5  18.7 ps,   76.0 um (clkbuf_regs_0_clk)
  clk typical path: BUFx12_ASAP7_75t_L     wire   0.1   0.1 ps, cell  27.6  15.6 ps,    0.8 um (clkbuf_0_clk_regs)
  clk typical path: BUFx12_ASAP7_75t_L     wire   3.1   3.1 ps, cell  28.5  16.3 ps,   35.6 um (clkbuf_1_0_0_clk_regs)

Where the 583 ps goes
---------------------

**Root delay buffers.** The six ``BUFx4`` delay buffers at the root take 226.0 ps of the typical path at the slow
corner (116.8 ps at the fast corner), 39% of the mean insertion. ``flow/cts.tcl`` adds them until the latest SRAM
group is clocked 70 ps ahead of the registers at the fast corner, so their number is set by the SRAM trunks and not
by the register tree. The first branch of ``clk`` is the output of the first delay buffer, where the trunks of the
lane 1 and lane 2 way SRAMs leave::

  clk first branch, slow: net clk_root_delay_5_net with 3 loads, after 1 cells, 65.9 ps
  clk sram path g_lane\[1\].u_lane_back.u_way1_rest.u_macro/clk: 7 cells, 1 of them on register paths, 500 um, late 373.5 ps slow, 235.4 ps fast
  clk sram path g_lane\[2\].u_lane_back.u_way1_rest.u_macro/clk: 8 cells, 1 of them on register paths, 505 um, late 384.3 ps slow, 239.0 ps fast
  sram clock offset, fast: 73.9 to 95.7 ps ahead of the registers' mean early arrival of 312.9 ps

**Trunk lengths.** The way SRAMs of lanes 1 and 2 lie 419 to 505 um from the port along their clock path, against
338 um for the mean register, and their clocks arrive 220.5 to 239.0 ps after the port at the fast corner. The
registers' early arrival must then be at least 309 ps at the fast corner. The register tree alone would reach them
about 117 ps sooner, which is what the six delay buffers make up. A shorter or faster trunk to the far way groups
lets the root chain shrink by about as much as the trunk gains at the fast corner.

**Clock port on the south edge.** The port stands at (22.1, 0.0) um, 50.5 um from the first delay buffer. The
registers split at the last cell of the root chain, at (93.3, 57.1) um, about 82 um further on, and the register
tree's first buffer is another 76.0 um away. The tree builder's clock net repair broke this root wire with a
``BUFx12f`` and a ``BUFx6f`` (both present in ``4_1_cts``). On the typical path the wire from the port to the
register tree costs 40.4 ps at the slow corner and the two repair buffers 47.0 ps. The register tree then starts
with two ``BUFx12`` in series 0.8 um apart (``clkbuf_regs_0_clk`` and ``clkbuf_0_clk_regs``), another 59.1 ps.

**Clock gates.** The 118 ``ICGx1`` gates drive 3,872 registers. The gate cells cost 9.5 ps of the mean, about
21 ps for each gated register. The tree builder builds the tree to the gates apart from the register tree and
balances the two with delay buffers of its own (18 ``BUFx12`` named ``delaybuf_*`` in ``6_final.v``). The two
groups meet within 6.5 ps in the mean, while the registers spread over five levels and the skew is 107.3 ps at the
slow corner::

  clk insertion, slow: 3872 gated at 586.3 ps and 16.81 cells, 4726 ungated at 579.8 ps and 16.00 cells
  clk    slow      8598      582.7      526.4      633.7      107.3

**Tree levels.** Below the split a register passes 5.5 tree cells on average (8 on the typical path), each
``BUFx12`` or ``BUFx8`` at 27.6 to 35.0 ps at the slow corner, 178.2 ps in all.

``aclk``
--------

``aclk`` has 130 registers behind 27 ``BUFx2`` delay buffers (17.7 to 19.8 ps each at the slow corner, 29.4 ps for the
first, which also drives the 87.4 um wire from the port). The root chain is 88.9% of its insertion of 627.5 ps. The
chain matches ``aclk`` to ``clk``, so any cut in the ``clk`` insertion removes about one ``BUFx2`` for every 18 ps.
On ``6_final`` ``aclk`` arrives 44.8 ps after ``clk`` at the slow corner (20.5 ps in the placement estimate) and
16.1 ps after it at the fast corner.

Checks and what was not run
---------------------------

The report stops with an error when a routed database has no SPEF beside it. In a build folder holding only a link
to ``6_final.odb`` it failed as intended::

  Error: clock_report.tcl, 26 clock report: 6_final is routed but .../6_final.spef is missing

It also fails when a clock has other than one source port, when a tree reaches no register, when a net is reached
twice, when a routed tree net has no wire or when a pin on a traced path has no clock arrival. None of these was
seen on a damaged database. The report was not run on ``4_1_cts``, ``5_1_global_route`` or the ECO database
``7_eco``. The segment split counts a register's trunk only when a gate is on its path, so the trunk and tree rows
mix gated and ungated registers.
