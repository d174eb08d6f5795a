eco_2: threshold swaps to 1,000 ps on the rebuilt base
=====================================================

The ECO stage (``flow/eco.tcl`` and ``flow/eco_apply.tcl``) ran unchanged on route_5's final database at 8 threads. Its
goals were recomputed from route_5's counts: at most 3,081 of 61,638 cells changed and 85.34 um2 of 8,534.05 um2 added.

At 1,000 ps the base missed setup at the slow corner on its extracted wires::

  eco: before the round
  worst slack max -32.34
  worst slack min 1.06
  tns max -925.11

The resizer, limited to threshold swaps with a 10 ps setup margin, chose 47 swaps, and the session of its own applied them
to the untouched base::

  eco_apply: 47 threshold swaps, 62960 of 62960 routed nets keep their wires
  eco_apply: hold in mode shift 1.06 ps
  eco_apply: hold in mode func 1.06 ps
  worst slack max 10.33
  tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (route_5, 1,000 ps)
     - eco_2
   * - setup WNS, slow (ps)
     - -32.34
     - +10.33
   * - hold WNS (ps)
     - +1.06
     - +1.06
   * - cells changed
     - 
     - 47 (0.08%)
   * - cell area added (um2)
     - 
     - 0
   * - routed nets rerouted
     - 
     - 0

The stage took 278 s. The figures above are the flow's own; the sign-off of eco_2 is given in the README.
