ready_3: revision 1.2's build on a slower machine
=================================================

In the checkout's build folder, empty at the start, the build of revision 1.2 was started at commit 783a69d at 8 threads:
``make clear_edit``, then the clear's whole route by ``flow/clear_route_block.tcl`` (now ``make clear-route-whole``), then
``make base-1.2 eco-1.2``. The stage times below are from ``build/flow/times.txt``. Nothing else ran on the machine up to
the global route. CI (``.ci/run`` at 6 threads, 57 min 8 s) ran beside the first hour of the detailed route.

Each stage took 2.3 to 3.0 times as long as in run release_1_1, at the same thread count::

  stage                 release_1_1 (s)   ready_3 (s)   ratio
  synth                        82            242          2.9
  global_place                141            352          2.5
  scan_stitch, repair          48            124          2.6
  detail_place                 19             47          2.5
  cts, scan_restitch          249            730          2.9
  cts_repair                  144            335          2.3
  global_route                183            463          2.5
  detail_route              3,146          9,337          3.0

The detailed route ended with no violation after its 6th iteration. At that rate release 1.0's stages alone take about
23,000 s (6 h 25 min), and the chain to revision 1.2's final databases, with two more whole-block routes of about 7,000 s
each (the clear and the ready mend), 10 to 11 hours. Run ready_2's build folder was gone before this run started, so every stage ran again from synthesis, and the machine
was not available for that long. The build was in release 1.0's repair after routing when this record was written and was
left running unrecorded. No figure of revision 1.2 comes from this run.

What changed for the next build
-------------------------------

- ``ready_route`` routes the whole block at once (``ready_route_rounds`` 0). Run ready_2 had spent 22 minutes in eight held
  rounds on the 1.1 base that did not settle.
- ``make clear-route-whole`` runs the clear's whole-block route into the stage's own database, where the stage would first
  try a held route that ends with held corners too close (661 s in run release_1_1). Run ready_2 did the same by hand and
  gave the released 1.1 databases byte for byte.
- ``make build-1.2`` chains release 1.0's base, the 1.1 base and both 1.2 revisions, and ``make record-1.2`` runs the two
  sign-off runs with ``--record`` one after the other.

On a machine of run release_1_1's speed the chain is then about 3 h 50 min (an estimate) to the 1.2 ECO's GDS (release 1.0's stages
8,273 s, the clear and the ready mend's routes about 2,500 s each, the rest under 10 minutes), before the sign-off runs.
