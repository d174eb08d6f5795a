Perlite-ACL design review
=========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it. A second
reading of the plan added the cases S1 to S6. Every case below held for the plan as written and has a fix in spec.rst.
The last column names the bench run (``+test=NAME``), flow run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A probe left the speculation window when its result returned, so a third probe issued before the second result was
       merged. Keys that need two probes took three slots per lane and the rate fell to one key per three cycles.
     - high
     - A probe is in flight from issue until its own stop decision.
     - ``workload``: three or more subtables per lane, keys hit the first or second, ``cycles_per_key`` at most 2.0,
       wasted-probe counters zero, two probes per key per lane
   * - R2
     - The way macros did not fit the arms with their pins facing each other.
     - high
     - Superseded by S1: unturned macros in columns, two key columns and one column of two stacked rest macros per lane.
     - floorplan check in CI, ``signoff run --early`` on the placed database, no global-route overflow (``runs/cts_3``)
   * - R3
     - A reset of one domain cleared only one end of a crossing toggle, so the other end saw a new request and repeated the
       last command.
     - high
     - Both ends of every crossing handshake are held clear while either reset is seen.
     - ``axi_reset``: AXI reset alone after a commit and after a rule write. ``core_reset``: core reset alone in the cycle after an acknowledge
   * - R4
     - A key with no eligible probe never reached the stop decision, so its context never retired and the block locked up.
     - high
     - The retire condition is evaluated for every live context in every cycle.
     - ``empty``: keys in the first cycle after a core reset and after committing a copy with no valid descriptor
   * - R5
     - Setup uncertainty was rounded down to 31 ps, ``aclk`` had none, and a ``clk`` register at an AXI output had no time
       left inside the block.
     - medium
     - 31.2 ps and 62.4 ps, kept in the ECO. AXI ports touch ``aclk`` registers only.
     - ``signoff run --early`` (sdc, port budgets) in both modes
   * - R6
     - The SRAM clock offset was stated only at the slow corner, and at the fast corner the SRAM inputs would miss hold.
     - medium
     - At least 55 ps at the fast corner after derates.
     - ``scripts/clock_report.tcl`` after the tree: every SRAM input meets hold at the fast corner, none has a hold buffer (``runs/cts_3``; on the final database, ``make final-clock-report``: 2,064 inputs, worst 65.8 ps, 0 hold buffers, ``runs/route_4``)
   * - R7
     - An oldest-first arbiter never gave a table write a slot under full load.
     - medium
     - A table write takes the lane's next slot ahead of any probe.
     - ``updates``: rule and descriptor writes under full traffic, each within its bound, lookups checked
   * - R8
     - A registered ready accepted a transfer at the first reset edge, and the AXI side learned of a core reset one cycle
       late.
     - medium
     - ``key_ready`` is gated by ``rst_n`` at the port. Transfers accepted before the AXI side sees the core reset and not
       acknowledged complete with SLVERR.
     - ``core_reset`` and ``axi_reset``: each reset with valid held high on every port
   * - R9
     - After a scan shift only the core was reset, and shifted AXI state sent unrequested responses.
     - medium
     - Both resets after every shift.
     - ``make scan-sim``: random chain contents, both resets, then no SRAM enabled, AXI valid outputs low, STATUS and LIST_COUNT zero
   * - R10
     - The unit flop estimates were miscounted.
     - low
     - The outline is sized from the first synthesis.
     - first synthesis counts in ``runs/lanes.rst``
   * - S1
     - The plan turned the way and descriptor macros by 90 degrees, which the bit cells of a FinFET process do not allow.
       Placement, DRC and LVS pass on the abstracts, so nothing in the flow would show it.
     - high
     - Only R0, MX, MY and R180. Each lane has two 84 um key columns and a column of its two 42 um rest macros.
     - floorplan check in CI (orientations)
   * - S2
     - A table write in one lane delayed that lane by a cycle. The other lanes' windows reopened one cycle before the lagging
       lane's result was merged, so they issued useless third probes, and the lanes drifted further apart.
     - high
     - A third or later probe in any lane waits until every lane has completed its first two probes for that context or
       needs no more.
     - ``skew``: table writes under full two-probe traffic, exactly two probes per key per lane, rate recovers to 2.0
   * - S3
     - A core reset of one ``clk`` cycle fell between two ``aclk`` edges, so the AXI side kept its request toggle and the core
       executed the last command again.
     - high
     - The core latches its reset in a hold flag that clears only after the AXI side has seen it.
     - ``core_reset``: one-cycle core reset at both phases of ``aclk``
   * - S4
     - A descriptor write issued after a commit's response, while the commit waited for contexts to drain, landed in the copy
       that was about to become active.
     - high
     - Table commands for a lane whose commit has not finished complete with SLVERR and have no effect. STATUS shows the busy
       lane.
     - ``axi``: descriptor write and commit while the lane's commit is busy
   * - S5
     - A core reset between a table write's acknowledge and its response, or between issue and the SRAM write, left the
       response and the SRAM contents in disagreement.
     - medium
     - A table write is acknowledged after its SRAM write. An SLVERR caused by a core reset leaves the entry old or new.
     - ``core_reset``: core reset swept across a rule write and a commit, then lookups accept old or new
   * - S6
     - The AXI port accepted a transfer at the first edge of its own reset, while the logic behind it was reset at the same
       edge.
     - medium
     - The ready and valid registers clear at the first edge, the rest of the front end one cycle later, and no command is
       sent from the first edge on.
     - ``axi_reset``: a handshake on the first ``aclk`` edge with ``s_axi_aresetn`` low is dropped

Revision 1.1
------------

The counter clear of revision 1.1 was reviewed against the requirements and release 1.0 as built. Each row names the check or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - About 660 nets are opened around the new cells, where the route with every standing net held had settled only for 8
       nets and stopped at 47 markers on the 77 nets of the repair after routing.
     - high
     - One route with the standing nets held, of at most 30 minutes, then the whole block from its guides if markers remain.
       No target is set on standing wires, and the record gives the nets rerouted.
     - ``clear_route`` stage and run clear_1
   * - E2
     - Sign-off's frozen check has no kind for macros or the grid, and the 1.0 ECO's table, which freezes M1 to M9, fails on
       the first new wire.
     - high
     - Frozen against release 1.0: ports, pins, pin order, outline, clock tree, placement with fill excepted, and the grid
       layers M8, M9, V7 and V8. The grid below M8 is judged by the grid, IR-drop and LVS checks.
     - the ``frozen`` and ``goals`` checks of ``signoff/perlite11.toml``
   * - E3
     - Copying the changed registers' cones from a fresh synthesis, with the ID change and nine incrementers, adds and removes
       thousands of cells in the register block, far over the bound.
     - high
     - Point edits on release 1.0's database: one gate per counter bit (two for each counter's bit 0), a buffered clear decoded
       from the command start, and one term for each changed ID bit. 334 cells, counted before the targets were set.
     - ``flow/clear_edit.tcl`` and run clear_1
   * - E4
     - A committed gate-level change goes stale with any synthesis change, and the bench, gate-level and rtl checks would read
       the 1.0 RTL and bench, which expect SLVERR for opcode 3 and the old ID.
     - high
     - Release 1.0's RTL and scripts stay. The 1.1 RTL and bench changes are patches in ``eco/`` applied to a copy in the
       build, the gate-level change is made by a script in every build, and the 1.1 configurations name their own design file.
     - ``signoff/perlite11.toml`` (equiv against the synthesis of the patched RTL, rtl against the patched RTL)
   * - E5
     - The counters have no clock gate, so no gate needs the clear.
     - low
     - None needed.
     - the point edits touch only D pins
   * - E6
     - A fresh synthesis of the patched RTL might leave ``equiv`` with undecided points.
     - low
     - The 1.0 synthesized netlist with the same point edits is the fallback reference.
     - ``equiv`` proved every point against the fresh synthesis, so the fallback was not needed (run clear_1)
   * - E7
     - After a clear, keys and probes in flight make ``HITS`` plus ``MISSES`` exceed ``KEYS`` and ``WASTEDn`` exceed
       ``PROBESn``, and an AXI reset after an executed clear leaves it done with no response.
     - low
     - The interface states both outcomes.
     - 1.1 bench run ``clear``

Four-lane part
--------------

The four-lane part was reviewed against the requirements, the locked limits and the project as released. Each row names the
check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A gate of 5% of the period at placement lets through a base that cannot close. The four-lane placement of run
       placed_3 had +67.0 ps on the scheduler's merge, and the three-lane base lost 81 ps from detailed placement to
       sign-off, so the base would end near -14 ps at 1,040 ps and -54 ps at 1,000 ps.
     - high
     - Placed slack of at least +80 ps at 1,040 ps with ideal clocks before the first detailed route, a short path fixed at
       its cause. The follow index and the counters were changed in the RTL, and every repair keeps 80 ps of margin.
     - runs placed_4a, placed_4b and placed_4c (+15.3, +9.5 and +90.0 ps)
   * - D2
     - Renaming only the LEF macro and the Liberty cell leaves the GDS top cell, netlist, DEF and SPEF named ``perlite``, so
       a top that holds both parts meets two cells of one name and its LVS fails.
     - high
     - The part's top module is ``perlite4`` in its RTL copy (``perlite4/rtl.patch``), and the flow names it so
       (``perlite4/flow.patch``).
     - run route_4a (netlist, DEF and GDS top cell ``perlite4``); the hand-off check follows with the part's release
   * - D3
     - Two sign-off runs side by side need 25 to 31 GB each at four lanes, and a 40 GB route leaves room for none.
     - high
     - One heavy run at a time: a detailed route or one sign-off run, and the two sign-off configurations one after the
       other.
     - run route_4a's record of peak memory by stage
   * - D4
     - The plan's cell estimate ignored the four-lane synthesis already measured (74,809 cells in run placed_3).
     - low
     - The plan quotes it. The part's own synthesis gave 72,065 cells, then 73,757 with its two RTL changes.
     - runs placed_4a and placed_4c
   * - D5
     - A new SDC in ``constraints/`` or ``eco/`` enters the keys of released stages, so the part would rebuild releases 1.0
       and 1.1.
     - low
     - The part's files are in ``perlite4/`` and its build in a tree of its own, and CI compares every stage key of both
       releases with committed values.
     - ``make release-keys`` and ``make release-keys-selftest`` in CI

Four-lane closure and release
-----------------------------

The plan for the part's closure, timing ECO, hand-off and release was reviewed against the requirements, the locked limits
and run route_4a. Each row names the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D6
     - A port register between 50 and 52 ps from the mean passes the base and fails the ECO, which cannot move a clock
       arrival. Run route_4a's trim left 71 port registers over 45 ps, and the part's flow patch turned the trim's stop
       into a message.
     - high
     - The tree stage gives early clock gates delay buffers in front of their clock pins, the trim's stop at 45 ps is
       back, and the trim climbs the tree to the nearest buffer with a threshold left.
     - the clock trim's stop and run route_4b's clock report (route_4b: every port register within 38.4 ps at sign-off, clk skew 74.4 ps against 95.7 ps; release_2_0: within 37.2 ps,
       no trim swap needed); the ECO's sign-off port-skew check (run release_2_0: 37.2 ps)
   * - D7
     - The reset loses 28 ps at 1,000 ps. Route_4a's worst path, +25.6 ps at 1,040 ps on ``rst_n``, would be -2.4 ps in
       the ECO, where only a swap on a shared reset buffer could mend it.
     - high
     - Hold repair leaves the ``rst_n`` tree alone, so no delay cell sits at the port, and the trim stops when an
       ``rst_n`` path is under +38 ps at 1,040 ps. The routed base is timed with the ECO's constraints before sign-off.
     - the clock trim's stop and ``make perlite4-eco-reach`` on run route_4b (route_4b: rst_n +83.4 ps at 1,040 ps, reset class +51.0 ps at 1,000 ps, no ECO swap on a reset tree in eco_4b;
       release_2_0: rst_n +139.9 ps at 1,040 ps, no ECO swap on the reset tree)
   * - D8
     - Hold of a few ps cannot come from a repair after routing at no margin, and one ECO swap moves a path by more.
     - medium
     - Hold repair keeps 18 ps before routing and 4 ps after it, by slower thresholds first, with the second whole route
       in the flow when buffers are needed. The trim stops under +3 ps.
     - sign-off of runs route_4b and eco_4b (route_4b: +4.9 ps at sign-off; release_2_0: +6.8 ps at sign-off in the base and in the ECO)
   * - D9
     - CI ran 20 min 50 s, over its 20-minute aim.
     - low
     - CI takes the part's flow to the scan stitch after global placement and runs the early sign-off and the floorplan
       check there.
     - the CI run's time in the README (20 min 17 s at 8 threads beside a detailed route; 32 min 53 s at 6 threads beside run release_2_0 once revision 1.2's
       bench, coverage and mutants joined it; 18 min 51 s in CI's own run of commit d097f46, with revision 1.2's bench)
