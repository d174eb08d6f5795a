rebuild_1: the flow again from committed files, with the net names fixed
========================================================================

The whole flow was run again from commit 0d20e10 in a scratch build folder, from synthesis through global route, after
``flow/cts.tcl`` had been changed to give its nets a ``_net`` suffix (preview_1). Every stage was redone, because the build
folder is part of the synthesis key. The figures equal those of cts_3 to the last digit::

  worst slack max 0.17
  worst slack min 9.63
  tns max 0.00
  tns min 0.00

sign-off's structure and crossings checks, which could not read the netlist of cts_3, then passed on this database (a scratch
copy of ``signoff/perlite.toml`` whose ``files.odb`` named it)::

  PASS  structure    7 of 7 items passed, 25 s
        note: unread inputs that are listed: 10
  PASS  crossings    2 of 2 items passed, 47 s
        note: declared related, and left to timing where the SDC times them together: clk, aclk

The project's scan shift simulation, with the return from shift of review case R9, passed on the database after the tree and
its repair (``make scan-sim``), where it had failed to compile on cts_3's netlist for the same naming fault.

Stage times at 8 threads, beside a detailed route of cts_3 at 8 threads: synthesis and placement about 7 minutes, clock tree
450 s, repair after the tree 232 s, global route with its repair 335 s.
