Perlite-ACL integration notes
=============================

Perlite-ACL is delivered as one flat hard block, ``perlite``, with a fixed L-shaped outline. The DPU uses two copies, one for
each 200G pipeline. The north-east quarter of the bounding box is left out of the block for the connection-tracking block, so
the outline has six corners. Keys arrive from the parser on the west edge, results leave for the action stage on the east edge
below the notch, and the AXI4-Lite port, the clocks and the scan ports are on the south edge. The block ships in two
revisions, the base at a 1,040 ps core clock and the timing ECO at 1,000 ps, with the same outline, pins, macros, power grid
and clock tree.

Unless a figure names another source, it comes from run route_8 (the base, ``6_final.odb``) or run eco_4 (the ECO,
``7_eco.odb``), both signed off at commit dea258f. Release 1.0 was built again from an empty folder at commit bfe620f
(runs route_9 and eco_5, signed off there); its final databases equal route_8's and eco_4's byte for byte, so every
figure here holds for the release. The hand-off views and their checks come from run handoff_3 on route_8's databases;
run handoff_4 wrote the release's folders from route_9's and eco_5's, with LEF and Liberty files equal to handoff_3's
byte for byte and every port-timing figure the same. Figures that involve the SRAMs rest on their typical-only views and
are estimates. The clock latencies and scan chain lengths belong to this base and change with any rebuild that changes
it.

Views
-----

``make handoff`` writes the base's views into ``handoff/`` of the build folder, and ``make eco-handoff`` writes the ECO's into
``handoff_eco/``. Both folders hold the same file names. Each target fails when a view is missing or empty, or when the LEF
check below fails.

================================= ========================================================================================
File                              Contents and origin
================================= ========================================================================================
``perlite.gds``                   layout, streamed by KLayout from the final DEF with the kit's cell layouts and fill. The
                                  SRAMs are references without layout, because the kit has none.
``perlite.lef``                   abstract from ``write_abstract_lef``, with its obstructions redrawn over the L by
                                  ``flow/handoff_lef.py`` (see Outline and notch)
``perlite_slow.lib``,             timing views from ``write_timing_model`` on the final database and its extracted wires,
``perlite_fast.lib``              each corner in an openroad session of its own (see Port timing)
``perlite.v``                     netlist from the final database, with tap and fill cells and without supply connections
``perlite_slow.spef``,            extracted wires of the routed block (OpenRCX). The kit's extraction rules hold one RC
``perlite_fast.spef``             corner, so both files come from the same extraction.
``perlite_func.sdc``,             each mode's constraints, read on the final database with the clock tree built and written
``perlite_shift.sdc``             by ``write_sdc``, so that they stand alone
``perlite.def``                   placement and routing
================================= ========================================================================================

Each Liberty view is written in a session that reads only its own corner. With both corners loaded, ``write_timing_model``
gave the fast view the slow corner's clock-to-output.

Clocks
------

=============== =================== ============ ============ =================================================
Port            SDC clock           Base period  ECO period   Source
=============== =================== ============ ============ =================================================
``clk``         ``clk``             1,040 ps     1,000 ps     core clock
``s_axi_aclk``  ``aclk``            2,080 ps     2,000 ps     the same source divided by two, rising edges
                                                              aligned with ``clk``
=============== =================== ============ ============ =================================================

Every path between the two clocks is timed as a synchronous path of one ``clk`` period, and no synchronizer is used. The two
clocks must therefore come from one divider with their rising edges aligned at the block's pins. The block was signed off with
both edges at time zero at its pins, so any skew between ``clk`` and ``s_axi_aclk`` at the pins is taken from the slack of the
crossing paths. The AXI4-Lite port is captured and launched by ``aclk`` registers only, so the top must time it on
``s_axi_aclk``, not on ``clk``. In scan shift both clocks run at 10 ns.

The Liberty views hold port arcs only, so a top timed with them does not see the crossings. The skew that a part allows at
its pins is the worst slack of the paths between the two clocks (from registers and from ports), read on its hand-off
netlist and functional SDC with the sign-off run's extraction, one corner a session (``make crossing-slack``). An
``s_axi_aclk`` edge that arrives later than the ``clk`` edge takes from the hold of paths from ``clk`` to ``aclk`` and from
the setup of paths from ``aclk`` to ``clk``, and an earlier one from the other two.

======================== ======== ===================== ======================
Part and revision        Corner   ``aclk`` later by at  ``aclk`` earlier by at
                                  most (ps)             most (ps)
======================== ======== ===================== ======================
four-lane base           slow     37.6                  57.3
four-lane base           fast     32.4                  9.0
four-lane ECO            slow     23.1                  57.3
four-lane ECO            fast     32.4                  9.0
release 1.1 base         slow     32.8                  63.7
release 1.1 base         fast     31.1                  0.6
release 1.1 ECO          slow     32.8                  63.7
release 1.1 ECO          fast     31.1                  0.6
======================== ======== ===================== ======================

The four-lane figures are from run release_2_0, the base timed at 1,040 ps and the ECO at 1,000 ps. The base's are the
same on the hand-off SPEF. Release 1.1's are from run ready_2, on the hand-off folders of its databases built again
there (their final DEF files equal release 1.1's) with the hand-off SPEF, which is the flow's extraction; no sign-off run
of release 1.1 was made in that build. At the fast corner the hold of a path from ``aclk`` to ``clk`` registers leaves
0.6 ps, so a top that holds the 1.1 views must deliver the ``s_axi_aclk`` edge at most 0.6 ps before the ``clk`` edge
at the pins.

The block's own trees add the latencies below from each clock pin to the register clock pins (``make final-clock-report`` on
route_8). The ECO leaves the clock tree as it is, which its sign-off's frozen check confirmed, so they hold for eco_4 too.

====== ======== ====== ========= ======== ======== =========
Clock  Corner   Sinks  Mean (ps) Min (ps) Max (ps) Skew (ps)
====== ======== ====== ========= ======== ======== =========
clk    slow     8,598  470.5     431.8    513.5    81.7
clk    fast     8,598  284.4     255.8    328.6    72.8
aclk   slow     130    468.7     464.2    473.1    8.8
aclk   fast     130    262.4     257.9    266.3    8.5
====== ======== ====== ========= ======== ======== =========

The ``aclk`` tree is balanced to the ``clk`` tree at the crossing registers, and its mean arrival is 1.8 ps earlier (slow) and
21.9 ps earlier (fast) than that of ``clk``. The SRAM clock pins are clocked ahead of the registers, by 97.6 to 200.2 ps at the
slow corner and 66.9 to 104.1 ps at the fast corner, so that the SRAMs' input hold is met without hold buffers. Registers on
port paths are within 44.2 ps of the ``clk`` registers' mean at every corner (sign-off's port-skew figure).

Port timing
-----------

The block's SDC counts its port budgets from the mean clock arrival at its registers. In the written SDC each input and output
delay therefore names the clock pin of the register nearest that mean.

============== ================== =================== =================== ==========================
Ports          Clock              External share      Inside the block    Inside, ECO
============== ================== =================== =================== ==========================
``key_*``      ``clk``            45%                 572 ps              550 ps
``rst_n``      ``clk``            30%                 728 ps              700 ps
``res_*``      ``clk``            40%                 624 ps              600 ps
``s_axi_*``    ``aclk``           50%                 1,040 ps            1,000 ps
``scan_*``     ``clk``, ``aclk``  50%                 520 ps, 1,040 ps    500 ps, 1,000 ps
============== ================== =================== =================== ==========================

Every input is driven by a ``BUFx2`` and every output drives 4 fF, and 10 fF on the AXI4-Lite port. ``scan_in[7]`` and
``scan_out[7]`` belong to ``aclk``, the other scan ports to ``clk``.

The Liberty views count from the clock edge at the block's clock pins instead. Their arcs include the block's clock tree, so an
input needs a hold time of about 400 ps after the edge at ``clk`` at the slow corner, and an output changes about 740 ps after
it. Both are met when the top balances its clock tree to the block's registers, not to its clock pins. The insertion delay that
the top's clock tree must allow for is the ``max_clock_tree_path`` of each clock pin in the view.

=========================== ============================================= =========================================
Item                        In the Liberty views                          Left to the top
=========================== ============================================= =========================================
clock tree                  the block's propagated trees from ``clk`` and its own latency to the clock pins
                            ``s_axi_aclk`` inside every arc, and a
                            minimum and maximum clock tree path on each
                            clock pin
derates                     none                                          its own derates and the margins below
clock uncertainty           none                                          its own
early clock-to-output       the late arc stands for both                  the hold margin below
input transition            setup and hold at an ideal transition         the margins below
pin capacitance             the capacitance of each pin's net inside the  nothing, a timer adds it to the load
                            block
modes                       functional and shift paths, ``scan_en`` free  the case of ``scan_en`` in each mode
corners                     slow (SS, 0.63 V, 100 C) and fast (FF,
                            0.77 V, 0 C), with the SRAMs' typical view
                            at both
=========================== ============================================= =========================================

The clock tree paths give the insertion delay of each clock pin (rising edge, run handoff_3, as the views hold it without
derates). The minimum at ``clk`` is set
by the SRAM clock pins, which are clocked ahead of the registers.

============== ======== ========= =========
Pin            Corner   Min (ps)  Max (ps)
============== ======== ========= =========
``clk``        slow     169.8     470.2
``clk``        fast     127.3     311.0
``s_axi_aclk`` slow     417.7     444.1
``s_axi_aclk`` fast     240.9     257.7
============== ======== ========= =========

Run handoff_3 timed a small top around each view against the same top built from the netlist and SPEF with the block's
derates. With the top's own derate of 5% on the view, the view flattered the top by at most the figures below, in both
revisions alike. The top adds them as margin at the block's ports, or times the block's interfaces from the netlist, the SPEF
and the written SDC.

=============================== ========== ==========
Check at the block's ports      Slow (ps)  Fast (ps)
=============================== ========== ==========
input setup                     47.6       27.4
input hold                      46.7       24.6
output, late arrival            7.0        0.2
output, early arrival           55.7       30.6
=============================== ========== ==========

``make handoff-ports`` and ``make eco-handoff-ports`` repeat this comparison and read each mode's written SDC back on the
netlist and SPEF. The functional SDC gave +3.6 ps for setup and +5.1 ps for hold on route_8, and +10.1 ps and +5.1 ps on eco_4, as
sign-off did; the shift SDC gave +5.1 ps of hold on both.

Resets
------

====================== ============= ================================ ========================================
Port                   Clock         Active                           Clears
====================== ============= ================================ ========================================
``rst_n``              ``clk``       low, synchronous                 contexts, pipelines, sorted lists, staging
                                                                      and control registers and counters, not
                                                                      the SRAM contents
``s_axi_aresetn``      ``aclk``      low, synchronous                 the AXI front end only
====================== ============= ================================ ========================================

The block has no reset synchronizer, so the top must assert and release each reset synchronously to its own clock, inside the
budgets above. At power-up, and after every scan shift, both resets are asserted with both clocks running and are held for at
least eight ``clk`` cycles, as the four-state reset simulation does (``make reset-sim``, passed on both final databases). They
may be released in either order. Afterwards each reset may be applied alone at any time, with the effects given in spec.rst.
The AXI reset must last at least two ``aclk`` edges, because the front end clears its ready and valid registers at the first
edge and the rest at the second. The key port accepts a key at the first ``clk`` edge with ``rst_n`` high, and the AXI ready
outputs rise within eight ``clk`` cycles of it.

Scan
----

The block has full scan with eight chains of ``SDFHx1`` flops. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.
``scan_en`` selects shift for every chain and also holds every clock gate open. In shift both clocks run at 10 ns (100 MHz)
with ``scan_en`` at 1, and in functional operation ``scan_en`` must be held at 0. SRAM contents are lost in a shift, and both
resets must follow it. The chain lengths below come from the floorplan check on route_8's final database, and the ECO's chains
are the same.

====== ====== ====== ==========================
Chain  Clock  Flops  Data at ``scan_out``
====== ====== ====== ==========================
0, 1   clk    1,229  inverted
2 to 6 clk    1,228  as shifted in
7      aclk   130    as shifted in
====== ====== ====== ==========================

``SDFHx1`` has only an inverted output, so a chain of odd length inverts its data. A full load takes 1,229 shift cycles.

Supplies and power grid
-----------------------

``VDD`` and ``VSS`` are pins on M9. Each has 14 straps, 1.6 um wide, at a 21.6 um pitch along the x axis (``VSS`` from
x = 2.28 um, ``VDD`` from x = 5.48 um). The seven straps of each net west of the notch run the full height of the block, and
the seven below the notch end at y = 112.4 um. Inside the block they feed straps on M7 and M8 at the same pitch, straps on M5
and M6 at 5.4 um over the cells, and the rails on M1 and M2. Signals use M1 to M7 only. The top level must connect its grid
to every strap.

The static IR-drop limit of 3% per rail is the block's share. Run route_8 took 1.58% (estimate) of it, with ideal supplies on
the M9 pins, at 90.9 mW (estimate) in the sustained workload. The ECO draws 93.1 mW and takes 1.64% (estimates). The drop in the top level's grid up to the M9 pins adds to the block's own.

Outline and notch
-----------------

The die is a polygon with six corners, and the notch is its north-east corner:

=============================== ==============================================
Item                            Block coordinates (um)
=============================== ==============================================
bounding box                    (0, 0) to (292.356, 225.180)
notch                           (147.258, 113.400) to (292.356, 225.180)
die corners                     (0, 0), (0, 225.180), (147.258, 225.180),
                                (147.258, 113.400), (292.356, 113.400),
                                (292.356, 0)
=============================== ==============================================

LEF gives a macro a rectangular size only, so ``SIZE`` is the bounding box. The kit's technology LEF leaves its ``OVERLAP`` layer
commented out, so no overlap outline can be given, and the L is described by obstructions alone. M1 to M7 are obstructed over
the whole L. M8, M9 and the implant and well layers keep the abstract's own shapes, cut to the L. No shape of the block,
obstruction or pin, lies in the notch, and no pin lies on the notch walls.

``scripts/check_lef.tcl`` reads the LEF back into OpenROAD with the kit's technology and cell LEFs and checks this. It fails on
any shape in the notch, on a ``BUFx2`` in the middle of the notch that overlaps a shape on M1 to M9, on any point of the L left
open on M1 to M7 (sampled every micron), and when two cells at opposite corners of the notch cannot be routed to each other.
Run handoff_3 gave the first column for both revisions; the second column is run handoff_1's, on the abstract as route_4's
hand-off had written it:

=============================================== ====================== ============================================
Check                                           LEF of this hand-off   abstract as written by ``write_abstract_lef``
=============================================== ====================== ============================================
layers with a shape in the notch                0                      20 (M1 to M9, Pad, implant and well layers)
cell in the notch overlaps the block            on no layer            on M1 to M9
points of the L open on M1 / M7                 0 / 0                  2,730 / 42,048 of 49,460
route between cells in the notch                routed, 0 violations   global route fails (GRT-0116)
=============================================== ====================== ============================================

The top can route across the notch on every layer and place the connection-tracking block there. Note that a placer or
placement check that takes the macro's size as its footprint sees the notch as taken. OpenROAD's ``check_placement`` reports a
cell in the notch as an overlap with ``perlite`` (DPL-0005), so the cells and the block placed in the notch must be fixed and
that overlap waived.

What is not modelled
--------------------

- The SRAMs have a typical view only, which stands in at both corners. Sign-off derates it by 10%, but the Liberty views of
  the block carry no derate, so every figure through an SRAM is an estimate.
- The extraction has one RC corner, and no crosstalk or noise analysis was run.
- The Liberty views hold timing only, with no power, leakage or pulse-width data.
- IR drop was analysed with ideal supplies at the block's M9 pins and the typical SRAM power figures.
- The kit has no antenna rules, so the LEF has no antenna data.

Revisions
---------

================================== ================================= =================================
Item                               Base                              ECO
================================== ================================= =================================
run and database                   route_8, ``6_final.odb``          eco_4, ``7_eco.odb``
``clk`` and ``aclk`` periods       1,040 and 2,080 ps                1,000 and 2,000 ps
shift clocks                       10 ns                             10 ns
make target and folder             ``make handoff``, ``handoff/``    ``make eco-handoff``, ``handoff_eco/``
Liberty library names              ``perlite_base_slow``,            ``perlite_eco_slow``,
                                   ``perlite_base_fast``             ``perlite_eco_fast``
SLVT cells                         70                                124
================================== ================================= =================================

The ECO swaps 54 cells to SLVT in place and leaves the outline, pins, macros, grid, clock tree and every wire as they are. Its
views differ from the base's in the netlist, the DEF, the GDS and the implant shapes of the LEF, and in the clock periods of the
functional SDC. Its Liberty views differ from the base's only in the library name and in one value each, the setup constraint of
``rst_n``'s falling edge (139.7 against 154.9 ps slow, 38.9 against 45.2 ps fast, run handoff_3), since the swaps sped up
``rst_n``'s paths. The library name and the ``create_clock`` period in ``perlite_func.sdc`` are therefore
the plain way to tell the two revisions apart.

Revision 1.1
------------

Revision 1.1 adds the counter clear, opcode 3 of ``COMMAND`` (doc/interface.rst). It is a functional ECO on release 1.0's
routed base, so its outline, pins, pin order, macros, grid layers M8 and M9 and clock tree are release 1.0's, and its LEF is
meant to equal 1.0's. Its own timing ECO at 1,000 ps is made on the 1.1 base as release 1.0's is made on the 1.0 base. Four
revisions therefore exist:

============ ============ ================================ ======================================================
Revision     ``clk``      ``ID`` register                  Folder and database
============ ============ ================================ ======================================================
1.0 base     1,040 ps     ``0x5041_0103``                  ``build/flow/6_final.odb``, ``make handoff``
1.0 ECO      1,000 ps     ``0x5041_0103``                  ``build/flow/7_eco.odb``, ``make eco-handoff``
1.1 base     1,040 ps     ``0x5041_0203``                  ``build/flow11/6_final.odb``, ``make handoff-1.1``
1.1 ECO      1,000 ps     ``0x5041_0203``                  ``build/flow11/7_eco.odb``, ``make eco-handoff-1.1``
============ ============ ================================ ======================================================

Software tells 1.1 from 1.0 by the revision field of ``ID`` (bits 15:8), and the base from the ECO by the clock that the
chip gives the block, as the views' functional SDC does. The views tell them apart by the Liberty library name:
``perlite_base_*`` and ``perlite_eco_*`` for release 1.0, ``perlite_rev11_base_*`` and ``perlite_rev11_eco_*`` for 1.1.
For software, the only change is that opcode 3 clears the counters and is answered OKAY, where 1.0 answers it SLVERR with
no effect. After a clear, keys and probes that were in flight are counted when they finish, so ``HITS`` plus ``MISSES`` can
exceed ``KEYS`` and ``WASTEDn`` can exceed ``PROBESn``.

Views of revision 1.1
~~~~~~~~~~~~~~~~~~~~~

Both 1.1 hand-off folders hold every view of release 1.0's (LEF, Liberty at both corners, netlist, DEF, GDS, SPEF at both
corners, SDC of both modes) and pass the LEF check above. Figures of this part are from run release_1_1.

The LEF (``make check-lef-1.1``, ``scripts/lef_compare.py``) must equal release 1.0's of the same revision in what a top
reads and what is frozen: class, origin, size, symmetry and site, every pin's name, direction, use, layer and shapes, the pin
order, and the obstructions on the routing layers M1 to M9 and on every other layer but the threshold implants. In run
release_1_1 both 1.1 files are equal to 1.0's in all of these, including all 371 pins.

The obstructions on the implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP) are reported with their shape counts and
are not compared. The abstract writer draws each cell's implant under the block as an obstruction, so any change that adds,
removes or swaps a cell changes these shapes from revision to revision. In the base, 19 shapes on LVTN and LVTP are only in
1.0's file and 25 only in 1.1's, 15 and 16 on RVTN and RVTP, and 1 and 7 on SLVTN and SLVTP; in the ECO, 64 and 63, 17 and
18, and 22 and 23. Release 1.0's own ECO LEF differs from its base LEF in the same way. A top must therefore keep its own
cells out of the whole L, whatever the implant layers of a given revision hold, and use the notch as described above.

Port timing (``make handoff-ports-1.1``): each 1.1 Liberty view against its own netlist and SPEF gives the same bounds as
release 1.0's views (at the slow corner the view is optimistic by at most 49.0 ps in setup, 48.7 ps in hold, 41.5 ps in late
and 93.9 ps in early output arrival, as in the section above), and the written SDC of each mode, read back on the netlist
and SPEF, gives the base +6.1 ps setup and +0.6 ps hold in the functional mode, and the ECO +10.3 ps and +0.6 ps. Each 1.1 view
against release 1.0's view of the same revision, port by port, with the same small top:

================================ ================================ ================================
Largest change, 1.1 against 1.0  base, slow / fast (ps)           ECO, slow / fast (ps)
================================ ================================ ================================
input setup slack, worse         4.3 / 4.1                        4.3 / 4.1
input hold slack, worse          5.2 / 2.0                        15.1 / 3.7 (``rst_n``)
output late arrival, later       4.1 / 2.8                        4.1 / 2.8
output early arrival, earlier    14.7 / 10.7 (``res_tag[7]``)     14.7 / 10.7 (``res_tag[7]``)
================================ ================================ ================================

In the base, the worst port of each group moved by at most 2.9 ps at the slow corner and 4.1 ps at the fast one (``scan_en``
setup); ``res_tag[7]``, routed anew like every net in the whole block's route of the clear, is not its group's worst. In the
1.1 ECO the hold check of ``rst_n`` at the top is 15.1 ps tighter than with release 1.0's ECO view (-379.5 against -364.4 ps at the slow corner) and its setup 17.5 ps looser, since the 1.1 round
swapped other cells on the reset's paths. A top closed on release 1.0's views should time again with the 1.1 views rather than
take these margins for granted.

Revision 1.2
------------

Revision 1.2 is revision 1.1 with one change in the AXI front end (``eco/rev1_2_rtl.patch``, which
``make rev1_2-sources`` applies to copies in ``build/rev1_2/``). The four-lane part is built from revision 1.2's sources.
The change concerns the ready outputs ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` in a core reset:

==================================== ===========================================================================
Revisions                            The ready outputs in a core reset
==================================== ===========================================================================
release 1.0, revision 1.1            drop at the first ``aclk`` edge at which the hold flag is set. A reset that
                                     starts on an ``aclk`` edge sets the flag at that edge, so the readies stay
                                     high one ``aclk`` cycle into the reset.
revision 1.2, four-lane part         drop at the first ``aclk`` edge at which ``rst_n`` is low or the hold flag
                                     is set
==================================== ===========================================================================

In every revision a transfer can be taken at the first ``aclk`` edge at or after the reset's first ``clk`` edge. In release
1.0 and revision 1.1, when the reset starts on an ``aclk`` edge, a transfer can also be taken at the following ``aclk`` edge.
Each transfer has the outcome given in spec.rst (Core reset). The ``ID`` register reads the same in revisions 1.1 and 1.2, so
software cannot tell them apart by it.

Four-lane part
--------------

``perlite4`` is a second part with revision 1.2's function, ports, clocks, modes and port budgets at four lanes. It holds
2,048 rules in 20 SRAMs, and its ``ID`` register reads ``0x5041_0204``: revision 2 in bits 15:8 and four lanes in bits
7:0. It is a new block and not a drop-in for release 1.x. Its outline, its pin positions, its cell name and its SRAM count
differ, so a top that holds both parts places, connects and times each on its own. Software uses the same register map,
in which lane 3's counters and descriptors answer at the addresses that the three-lane part answers with DECERR. Every
view carries the one name ``perlite4``: the netlist's top module, the DEF and SPEF design, the GDS top cell, the LEF macro
and the Liberty cell, and ``perlite4/check_names.py`` fails on a view that names another top.

Figures in this section come from run release_2_0, the build of commit 530ea41 from an empty folder (the base
``build/flow4/6_final.odb``, the ECO ``7_eco.odb`` and both hand-off folders). Figures that involve the SRAMs rest on their
typical-only views and are estimates.

================================ ====================================== ======================================
Item                             Three-lane part (release 1.x)          Four-lane part
================================ ====================================== ======================================
cell name                        ``perlite``                            ``perlite4``
lanes, rules                     3, 1,536                               4, 2,048
SRAMs                            15 (6 x 256x128, 6 x 256x64,           20 (8 x 256x128, 8 x 256x64,
                                 3 x 64x256)                            4 x 64x256)
``ID``                           ``0x5041_0103``, ``0x5041_0203``       ``0x5041_0204``
die bounding box                 292.356 x 225.180 um                   333.288 x 256.500 um
notch                            (147.258, 113.400) to                  (167.724, 129.060) to
                                 (292.356, 225.180)                     (333.288, 256.500)
``key_*``, ``rst_n`` (west, M4)  179 pins, y = 5.292 to 108.108 um      179 pins, y = 5.340 to 123.708 um
``res_*`` (east, M4)             50 pins, y = 88.524 to 108.204 um      50 pins, y = 88.716 to 123.708 um
south edge (M5)                  140 pins, x = 5.484 to 141.756 um      140 pins, x = 5.484 to 144.396 um
power, sustained workload        90.9 mW (1.1 base)                     119.9 mW (base)
static IR drop, VDD and VSS      1.58% (release 1.0 base)               1.21% and 1.21% (base)
================================ ====================================== ======================================

Pins keep their edges, layers and order and are spread evenly over their spans, so every pin moves against the
three-lane part's. The grid follows the same pattern (straps on M5 to M9, supply pins on M9 at a 21.6 um pitch) over the
larger L, and the static IR-drop limit of 3% per rail remains the block's share. The LEF obstructs M1 to M7 over the whole
L and leaves the notch free on every layer, which ``scripts/check_lef.tcl`` checks as for the three-lane part.

Both revisions are made as the three-lane part's are. The base closes at 1,040 ps, and the timing ECO at 1,000 ps swaps
thresholds in place and leaves the outline, pins, macros, grid, clock tree and every wire as they are. The ECO's LEF equals
the base's in every part that ``scripts/lef_compare.py`` compares (``make perlite4-check-lef``). The Liberty libraries are
``perlite4_base_slow``, ``perlite4_base_fast``, ``perlite4_eco_slow`` and ``perlite4_eco_fast``, and the hand-off folders
are ``handoff/`` and ``handoff_eco/`` of ``build/flow4/`` (``make perlite4-handoff``, ``make perlite4-eco-handoff``).

The block's own trees add the latencies below from each clock pin to the register clock pins (``make
perlite4-own-checks`` and sign-off, run release_2_0). The ECO leaves the tree as it is. Registers on port paths are within
37.2 ps of the ``clk`` registers' mean at every corner, and the SRAM clock pins are 71.7 to 89.6 ps ahead of the registers'
mean early arrival at the fast corner.

====== ======== ====== ========= ======== ======== =========
Clock  Corner   Sinks  Mean (ps) Min (ps) Max (ps) Skew (ps)
====== ======== ====== ========= ======== ======== =========
clk    slow     10,517 494.8                       69.3
aclk   slow     130    487.6
====== ======== ====== ========= ======== ======== =========

The ``clk`` figures are sign-off's (mean arrival and skew at the slow corner); the own clock report gives them by corner
and by unit.

The clock tree paths of the Liberty views, which a top's tree must allow for, are (rising edge, without derates):

============== ======== ========= =========
Pin            Corner   Min (ps)  Max (ps)
============== ======== ========= =========
``clk``        slow     216.9     490.4
``clk``        fast     146.2     314.6
``s_axi_aclk`` slow     438.6     463.2
``s_axi_aclk`` fast     251.9     267.3
============== ======== ========= =========

The block has full scan with eight chains of ``SDFHx1`` flops, shifted as in the three-lane part. A full load takes
1,503 shift cycles.

====== ====== ====== ==========================
Chain  Clock  Flops  Data at ``scan_out``
====== ====== ====== ==========================
0 to 2 clk    1,503  inverted
3 to 6 clk    1,502  as shifted in
7      aclk   130    as shifted in
====== ====== ====== ==========================

Port timing of the Liberty views against the netlist and SPEF follows the three-lane part's pattern: with the top's 5%
derate on the view, the view is optimistic by at most 44.4 ps in input setup, 47.4 ps in input hold, 5.1 ps in late and
56.2 ps in early output arrival (``s_axi_wready``) at the slow corner, in both revisions. The functional SDC read back on the
netlist and SPEF gives the base +41.3 ps of setup and +6.8 ps of hold, and the ECO +12.1 ps and +6.8 ps.

What is not modelled is the three-lane part's list above. The four-lane part's power and IR drop rest on 20 SRAMs'
typical views, and the SRAMs draw most of the power, so both figures are estimates as a whole.
