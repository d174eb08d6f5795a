Perlite-ACL integration notes
=============================

Perlite-ACL is delivered as one flat hard block with a fixed L-shaped outline. The DPU uses two copies, one for each 200G
pipeline. The north-east quarter of the bounding box is left out of the block for the connection-tracking block, so the
outline has six corners. Keys arrive from the parser on the west edge, results leave for the action stage on the east edge
below the notch, and the AXI4-Lite port, the clocks and the scan ports are on the south edge.

Clocks
------

=============== =================== ============ ============ =================================================
Port            SDC clock           Base period  ECO period   Source
=============== =================== ============ ============ =================================================
``clk``         ``clk``             1,040 ps     1,000 ps     core clock
``s_axi_aclk``  ``aclk``            2,080 ps     2,000 ps     the same source divided by two, rising edges
                                                              aligned with ``clk``
=============== =================== ============ ============ =================================================

The two clocks must come from one divider with balanced insertion to the block's pins, because every path between them is
timed as a synchronous path of one ``clk`` period and no synchronizer is used. The skew between the two pins counts against
that budget. In scan shift both clocks run at 10 ns.

Resets
------

Both resets are synchronous and active low. ``rst_n`` is timed on ``clk`` and must arrive within 30% of the period after the
clock edge, because it fans out to every core register and also reaches ``key_ready`` through one gate. ``s_axi_aresetn`` is
timed on ``aclk`` with the AXI4-Lite budget. Either
reset may be applied alone at any time, and the effect of each is given in spec.rst. After a scan shift both resets must be
applied.

Port budgets
------------

The budgets are counted from the mean clock arrival at the block's registers. Input and output delays are fractions of the
period of the clock that times the port.

============== ================== =================== =================== ==========================
Ports          Clock              External share      Inside the block    Inside, ECO
============== ================== =================== =================== ==========================
``key_*``      ``clk``            45%                 572 ps              550 ps
``res_*``      ``clk``            40%                 624 ps              600 ps
``s_axi_*``    ``aclk``           50%                 1,040 ps            1,000 ps
============== ================== =================== =================== ==========================

Every input is driven by a ``BUFx2`` and every output drives 4 fF, and 10 fF on the AXI4-Lite port.

Pins and supplies
-----------------

============================================ ============================================
Pins                                         Edge
============================================ ============================================
``key_*``, ``rst_n``                         west, lower half
``res_*``                                    east, below the notch
``s_axi_*``, ``clk``, ``scan_*``             south, west half
``VDD``, ``VSS``                             M9 straps over the whole block
============================================ ============================================

Signals use M1 to M7. M8 and M9 are reserved for the power mesh, and the supply pins are on M9. The top level feeds the mesh
from its bumps. The static IR-drop limit of 3% per rail is the block's share, so any drop in the top level's grid adds to it.
