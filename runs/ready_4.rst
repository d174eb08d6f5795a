ready_4: revision 1.2's build continued in run ready_3's folder
===============================================================

Run ready_3's build folder was still in place on the same machine, with release 1.0's stages up to the detailed route
done and their keys current. ``make build-1.2 THREADS=8`` was started again in it at commit 98d8906. Make took every stage
up to ``detail_route`` as built and began with ``route_repair``, whose database of run ready_3 had no stamp.

The machine ran at run ready_3's speed. Pass 1 of the repair after routing wrote ``5_3_repaired.odb`` 6 min 24 s after the
stage began, against about 6 minutes in run ready_3 (a Python loop of 20 million steps took 4.7 s in both runs).

Memory
------

The repair's whole-block route was killed by the kernel's out-of-memory handler 73 minutes in, in the 50% step of its
second iteration (28.5 GB resident), while a formal run beside it held 16 GB and a CI run about 3 GB::

  Out of memory: Killed process 10296 (openroad.bin) total-vm:29233336kB, anon-rss:28542148kB

The stage was started again at once, with every other process on the machine given the highest out-of-memory score, so
that the kernel takes one of them before the router. The router's process keeps the default score, which cannot be lowered
here. The detailed route needs about 29 GB, so on a machine of 48 GB the rest must stay under about 15 GB together.

Release 1.0's base
------------------

From ``build/flow/times.txt``, at 8 threads::

  stage                 release_1_1 (s)   ready_4 (s)   ratio
  route_repair              3,643           9,023         2.5
  clock_trim, finish          161             337         2.1

Pass 1 of the repair after routing made 2 threshold swaps for hold and 10 changes beyond them (31 cells new or changed,
24 nets), so the whole block was routed again: 17,701 markers after the first iteration, 3 after the seventh, none after
the eighth. Pass 2 made 2 threshold swaps and no other change, and all 61,613 routed nets kept their wires. The final DEF equals release 1.0's (``sha256sum --check runs/release_1_0.sha256`` in
``build/flow``: ``6_final.def: OK``). The ECO's ``7_eco.def`` was not built, since revision 1.2 starts from the base.

Revision 1.1's base
-------------------

``clear_edit`` took 65 s (27 s in run release_1_1). The clear's whole route (``make clear-route-whole``) started next and
was still running when this record was written. At run ready_3's ratio it takes about 6,300 s, and the chain after it
(the 1.1 repair and finish, the ready edit, its whole route of about 6,300 s, repair, finish, the ECO and both GDS files)
about 2 h 30 min more, before the sign-off runs. No figure of revision 1.2 comes from this run.

If the build folder is still in place, ``make build-1.2 THREADS=8`` goes on from the first stage whose database has no
stamp. Every stage's key is the content of its inputs, so a later commit that changes no stage input keeps the stages done.
