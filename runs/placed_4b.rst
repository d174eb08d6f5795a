placed_4b: the follow index from a register
============================================

The scheduler now forms the index of the list entry that follows a returning probe one cycle ahead, from the context in
stage R5 and its completed count, with a result of the same context that returns in that cycle counted in, and holds it in
a register (``follow_u6``). The sorted list's select and the context's priority register then start from that register.
No stage is added, and every port behaves as before cycle for cycle: the four-lane bench (``make bench-4``) passed its
runs at 2.0 cycles per key on this RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed_4a
     - placed_4b
   * - Cell area after scan (um2)
     - 9,818.1
     - 10,058.7
   * - WNS after detailed placement (ps)
     - +15.3
     - +9.5
   * - Scheduler merge to ``first_prio`` (ps)
     - +15.3
     - above +90
   * - Probe counter (ps)
     - +48.4
     - +75.9
   * - Area (um2)
     - 33,223
     - 33,438

The merge no longer leads. The worst path is now ``u_scheduler.probe_d1[0]`` to ``g_context[4].g_pair[0].next_prio[0]``
(+9.5 ps, 39 um between the registers). The logic is short, but the repair, which stops at zero slack, buffered the
flop's net in series: its four loads lie in the scheduler, at lane 0's front and in the register block, and the branch to
the scheduler runs through buffers at the south edge and back (place16610 at 121,144 um, place16609 at 103,7 um, an RVT
``INVx2`` at 99,129 um with 252 ps of slew), so 500 ps of the path are wire and buffers::

      2   27.9   82.6   56.7  143.3 v place16610/Y (BUFx3_ASAP7_75t_L)
      2    7.1   43.0  131.4  274.6 v place16609/Y (BUFx2_ASAP7_75t_L)
      2   26.0   77.5   52.1  372.4 v place16607/Y (BUFx3_ASAP7_75t_L)
      4   29.7  252.4  214.7  587.2 ^ _097956_/Y (INVx2_ASAP7_75t_R)

The cause is the repair's zero margin: a path that meets timing is left as the first buffering placed it. The four-lane
settings (``perlite4/settings.tcl``) therefore set a setup margin of 80 ps for the part's repairs, the budget that the
three-lane base lost between placement and sign-off. The repair on the extracted wires was later set back to no margin in
the flow patch (run route_4a). The settings file's comment names this run as placed_4a, an
error that enters every stage key of the part and is left until its next rebuild.
