placed_3: placement after the lane front and back revision
==========================================================

The RTL of ``lane_front``, ``lane_back`` and the top changed again, and ``make ci-flow`` rebuilt
every stage from synthesis. This is the database that the figures below and
``runs/placed.png`` come from.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed_2
     - placed_3
   * - Synthesized cells
     - 72,817
     - 74,809
   * - Flip-flops
     - 10,616
     - 10,616
   * - Cell area after scan (um2)
     - 9,912
     - 10,122
   * - Box (um)
     - 331.6 x 254.9
     - 332.6 x 256.0
   * - Notch (um)
     - 165.8 x 127.4
     - 166.3 x 128.0
   * - Placed cells (taps and macros aside)
     - 72,446
     - 74,141
   * - SLVT / RVT cells
     - 2 / 1,023
     - 0 / 1,028
   * - WNS after detailed placement (ps)
     - +11.3
     - +13.7
   * - Worst register path (ps)
     - +52.1
     - +67.0
   * - ``rst_n`` to ``key_ready`` (ps)
     - +22.2
     - +23.7
   * - Area (um2)
     - 33,314
     - 33,508

Stage times (8 threads): synthesis 129 s, scan swap 3 s, floorplan to grid 9 s, global
placement 243 s, repair 67 s, detailed placement 30 s. The flow check, the floorplan check and
the early sign-off run then took about 3 minutes. Utilization was 52.0% at the floorplan and
52.5% after placement. The early run passed its five groups on 27,218 timed endpoints and
noted the 10,616 unstitched scan inputs.

The worst path is still ``rst_n`` into the counters of ``u_csr`` (+13.7 ps). The worst register
path is now the U6 merge of the scheduler, from ``u_scheduler.context_u6[10]`` through 16 gates
to ``u_scheduler.g_context[3].g_pair[3].first_prio[1]`` (+67.0 ps). The lane compare no longer
leads.
