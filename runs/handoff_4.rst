handoff_4: hand-off views of route_9 and eco_5
==============================================

The run used route_9's build folder after its ``make signoff``, in the clone at commit bfe620f, at 4 threads, beside
the release runs of the same build::

  make handoff eco-handoff handoff-ports eco-handoff-ports THREADS=4

The method is that of runs handoff_1 to handoff_3, with one change: the abstract LEF that ``write_abstract_lef`` writes
before it is redrawn over the L now goes to ``build/flow/abstract/`` (``flow/handoff.tcl``, commit bfe620f), so that a
later GDS stream of the stage does not read it beside the DEF. Each Liberty view was written in an openroad session with
only its own corner loaded (31 to 56 s a session). Figures that involve the SRAMs rest on their typical-only views and
are estimates.

Views
-----

Both folders hold every view, none empty, each of the same size as in handoff_3 (bytes: GDS 137,651,874 and
137,706,624, LEF 465,552 and 474,367, Liberty 263,741 / 263,337 and 263,740 / 263,336, netlist 37,123,270 and 37,123,324,
SPEF 123,436,181 and 123,436,353, SDC 172,324 and 164,276, DEF 135,087,648 and 135,087,702 for the base and the ECO).
``cmp`` finds the LEF and Liberty files equal to handoff_3's byte for byte; the SDC files differ only in the date line
that OpenSTA writes, and the GDS files in the stream's header, where KLayout writes the date.

LEF
---

The LEF check passed on both revisions::

  check_lef: notch 147.258 113.400 292.356 225.180, perlite 0.000 0.000 292.356 225.180
  check_lef: the notch is free on every layer and the L is obstructed on M1-M7

Port timing and SDC read-back
-----------------------------

Every figure of ``handoff-ports`` equals handoff_3's. The largest differences between the Liberty views and the netlist
with its SPEF, both derated, are 47.6 ps (setup), 46.7 ps (hold), 7.0 ps (late) and 55.7 ps (early) at the slow corner,
and 27.4, 24.6, 0.2 and 30.6 ps at the fast corner; doc/integration.rst says what the top must add for them. The written
SDC files read back against the netlist and SPEF give sign-off's slack: the base 3.6 ps setup and 5.1 ps hold in the
functional mode, the ECO 10.1 and 5.1 ps, and hold 5.1 ps in shift mode for both.
