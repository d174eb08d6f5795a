placed_4: three lanes, the 30% reset budget and stitched chains
===============================================================

``LANES`` dropped from 4 to 3, the ``rst_n`` input delay from 40% to 30% of the period, and the
scan chains are now stitched by ``flow/scan_stitch.tcl`` between global placement and repair. The
content keys re-ran every stage from synthesis with ``make place``.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed_3 (four lanes)
     - placed_4 (three lanes)
   * - Synthesized cells
     - 74,809
     - 57,832
   * - Flip-flops
     - 10,616
     - 8,728
   * - Clock gates
     - 150
     - 118
   * - Cell area after scan (um2)
     - 10,122
     - 7,960
   * - Macros
     - 20
     - 15
   * - Box (um)
     - 332.6 x 256.0
     - 290.2 x 223.0
   * - Way channels (um)
     - 16.2
     - 14.85
   * - WNS after detailed placement (ps)
     - +13.7
     - +67.6
   * - Hold WNS, ideal clocks (ps)
     - -15.0
     - -10.1
   * - Area (um2)
     - 33,508
     - 25,477

The smaller outline leaves each arm 145.0 um, less than six way columns with 16.2 um channels
(149 um), so ``flow/macros.tcl`` now narrows the channels to what the narrower arm leaves, down
to a floor of 10.8 um, and places lane 2 alone in the east arm's outer three columns with its
rest column facing the hub. ``flow/check.tcl`` expects five macros for each lane it finds.

With the reset at 30% the worst path is no longer ``rst_n`` but a register path. Stage times (8
threads): synthesis about 2 minutes, global placement 174 s, scan stitch 3 s, repair 51 s and
detailed placement 28 s. The east edge keeps 50 result pins in 20.1 um between the lane 2 way
columns and the notch.
