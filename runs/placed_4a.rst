placed_4a: the four-lane part, first synthesis and placement
============================================================

The four-lane part was synthesized from revision 1.1's RTL at ``LANES`` = 4 with the top renamed ``perlite4``
(``perlite4/rtl.patch`` without its two later changes) and placed with release 1.0's flow (``make perlite4-place
THREADS=8``). This run fixed the outline: the cell area after scan plus the macro area, divided by 0.52, as a 1.3:1 box with
its north-east quarter notched out (doc/spec.rst, four-lane part).

.. list-table::
   :header-rows: 1

   * - Figure
     - placed_4a
   * - Synthesized cells
     - 72,065
   * - Cell area after scan (um2)
     - 9,818.1
   * - Macros (um2)
     - 20, 23,078.2
   * - Core box, notch (um)
     - 331.128 x 254.340, 165.564 x 127.440
   * - Utilization at the floorplan
     - 52.1%
   * - WNS after detailed placement (ps)
     - +15.3
   * - Hold WNS, ideal clocks (ps)
     - -10.9
   * - Area (um2)
     - 33,223

Stage times (8 threads): synthesis 99 s, scan swap 2 s, floorplan to grid 6 s, global placement 153 s, scan stitch 3 s,
repair 43 s, detailed placement 19 s.

The worst path is the scheduler's merge, as in run placed_3: from ``u_scheduler.probe_u6[3]`` through the decode of the
returning probe's context, the mux of its completed count, the 5-bit increment that forms the follow index, the sorted
list's 32-way select and back to ``g_context[6].g_pair[3].first_prio[9]`` (+15.3 ps, 16 gates, 82 um between the
registers)::

     25   24.8  157.1   84.9  339.2 ^ place13380/Y (BUFx2_ASAP7_75t_L)
      2    1.9   19.6   75.3  555.9 v _103858_/Y (XNOR2x2_ASAP7_75t_L)
     22   24.2   80.4   51.7  607.6 v place12817/Y (BUFx3_ASAP7_75t_L)
      8   13.7  156.7  119.2  859.8 v _104274_/Y (INVx1_ASAP7_75t_L)
                 16.6    0.0  969.9 v u_scheduler.g_context[6].g_pair[3].first_prio[9]$_DFFE_PP_/D

The next is a probe counter: ``u_scheduler.probe_d1[2]`` to ``u_csr.probe_count[94]`` (+48.4 ps, 144 um). Synthesis folds
the count event into the counter's 32-bit carry chain, so the event crosses 15 gates of OR3 to OR5 after its hop from the
scheduler at the L's inner corner to the register block in the south. Every other unit pair had at least +90 ps, the SRAM
reads of the lane backs first (+90.8 ps).

Both were fixed in the RTL (``perlite4/rtl.patch``): the follow index in run placed_4b, the counters in run placed_4c.
