ready_0: trial of revision 1.2's point edits
============================================

Revision 1.2's first stage (``flow/ready_edit.tcl``) was run by hand on a database that has the same AXI front end as
revision 1.1's routed base: release 1.0's global-route database (``make global_route THREADS=4`` from release 1.0's unchanged sources, in the
checkout's own build folder), with ``READY_EDIT_INPUT=../flow/5_1_global_route`` and a scratch flow folder. Revision 1.1's
counter clear does not touch the AXI front end, so the ready flops and the reset tree near them are found as on the 1.1
base. No detailed route, repair, timing or sign-off of revision 1.2 was run.

::

  ready_edit: rst_n taken from net11953, 10 um from the ready flops
  ready_edit: 3 new cells
  ready_edit: new cells placed at most 0.594 um from their first places
  ready_edit: 7 nets opened

The three AND2x2 gates stand beside their flops, at (87.966, 3.51), (93.204, 5.67) and (97.146, 2.43) um, near the south
edge where the AXI port's pins are; no start cell moved. The seven opened nets are the three new D nets, the three nets that
fed the D pins, and the buffered ``rst_n`` net.

The edit's logic was checked with the command's equivalence check alone, in a scratch configuration with the edited
database and a synthesis of release 1.0's RTL with ``eco/rev1_2_rtl.patch`` (``make synth-1.2`` with ``REV12_DIR`` and
``REV12_PATCHES`` set to that tree):

======================================== =====================================
Database                                 ``signoff run ... --only equiv``
======================================== =====================================
edited (``6_1_ready_edit.odb``)          PASS, 6 of 6 items, 48 s
unedited (``5_1_global_route.odb``)      FAIL
======================================== =====================================

What is not known from this trial: whether the held route of the seven nets finishes clean on the routed 1.1 base (the
clear's needed the whole block's route), the hold of the new ``rst_n`` branch at the fast corner, and the ECO's figures.
