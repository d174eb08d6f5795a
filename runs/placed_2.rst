placed_2: placement after the lane and scheduler revision
=========================================================

The RTL of ``lane_back``, ``lane_front``, ``scheduler`` and ``sorted_list`` changed, and the
content keys of the flow re-ran every stage from synthesis. The outline grew with the cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed_1
     - placed_2
   * - Synthesized cells
     - 70,188
     - 72,817
   * - Flip-flops
     - 10,552
     - 10,616
   * - Cell area after scan (um2)
     - 9,633
     - 9,912
   * - Box (um)
     - 330.2 x 253.8
     - 331.6 x 254.9
   * - Notch (um)
     - 165.1 x 126.9
     - 165.8 x 127.4
   * - Placed cells (taps and macros aside)
     - 69,880
     - 72,446
   * - SLVT / RVT cells
     - 0 / 920
     - 2 / 1,023
   * - WNS after detailed placement (ps)
     - +10.7
     - +11.3
   * - Worst register path (ps)
     - +19.1
     - +52.1
   * - Area (um2)
     - 33,042
     - 33,314

Stage times were 122 s for synthesis, 11 s from the scan swap to the grid, 213 s for global
placement, 57 s for repair and 25 s for detailed placement. The CI checks after placement
(flow check, floorplan check, early sign-off) took 2 min 43 s in placed_1.

The worst register path is now the C4 compare of lane 1: the way 1 rest macro's read
(239.8 ps, derated) and a 160-bit match reduced by a chain of eight OR4 and OR5 gates into
``result_rule`` (+52.1 ps). The worst path overall is still ``rst_n`` into the counters of
``u_csr`` (+11.3 ps).

Global route probe
------------------

A global route of this database, outside the flow (layers M2 to M7, 25% adjustment), showed
no overflow::

  Total          7090592       1262346           17.80%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 861633 um

With global-route parasitics the slack fell to -20.4 ps (TNS -1,023 ps), all of it on ``rst_n``
into ``u_csr`` counters::

  416.0  416.0 ^ input external delay
   32.4  454.8 ^ input179/Y (BUFx12_ASAP7_75t_R)
  ...      (five more buffers of the reset tree)
   54.2  999.7 ^ _100492_/Y (AND3x1_ASAP7_75t_L)
        -20.4   slack (VIOLATED)

The reset reaches 10,616 flops from a port that keeps 40% of the cycle for the outside, so
its buffer tree has 590 ps. That is within the 5% of the period that the plan allows at this
stage, but the tree will grow with the clock tree's skew. Registering the reset once inside
the block (``key_ready`` keeps the raw ``rst_n``) would give the tree a whole cycle.
