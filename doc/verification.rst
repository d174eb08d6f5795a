Perlite-ACL verification
========================

The block is verified by one self-checking top-level testbench, ``tb/perlite_tb.sv``, against a Python reference model,
``model/perlite_model.py``. Both were written from spec.rst and interface.rst. The generator ``model/gen_cases.py`` runs each
scenario through the model and writes an AXI4-Lite program and the keys with their expected results into ``tests/cases/``
(``make model``). ``make model-check`` regenerates the cases and fails if they differ from the committed ones. The file formats
are described in ``tests/cases/README.rst``.

The bench drives the AXI4-Lite program and the keys, and checks every result (tag, hit, rule ID, priority) against the model.
A key accepted before a table command's response may give the old or the new result, and a key accepted after it only the new
one. In every run the bench also checks the handshakes at every port, that every AXI transfer gets exactly one response of a
code that the specification allows, and the counters. Each run has a watchdog and ends with BENCH PASS or BENCH FAIL.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - Contents
     - Review case
   * - ``workload``
     - 800 keys, four subtables per lane, every key hits the first or second subtable, result port always ready. Prints ``FIGURE cycles_per_key``, which must be at most 2.0, and checks exactly two probes per key per lane and no wasted probe
     - R1
   * - ``basic``
     - random tables, ties on rule ID, a 32-subtable lane, an unaligned base that wraps, sizes above 8, both ways hitting, invalid entries, all eight contexts busy
     - 
   * - ``backpressure``
     - random and bursty ``res_ready`` with stalls of up to 300 cycles, result outputs held while not taken, 26 to 32 subtables in every lane
     - 
   * - ``updates``
     - rule writes colliding with probes of the same bucket, descriptor writes, loads and commits in mid-traffic, table writes under full traffic within their bound
     - R7
   * - ``core_reset``
     - core reset alone after a commit, after a rule write, swept across a rule write and a commit, one-cycle resets at both ``aclk`` phases, valid held high on every port at the reset edge, an access on each port in the first cycle afterwards
     - R3, R8, S3, S5
   * - ``axi_reset``
     - AXI reset alone after a commit and after a rule write, a handshake on the first reset edge dropped, valid held high on every port, staging read back
     - R3, R8, S6
   * - ``empty``
     - keys held through a core reset before any commit, and a committed copy with no valid descriptor, all misses with no probe, key latency with no probe
     - R4
   * - ``axi``
     - write address before and after data, read and write together, decode edges, strobes, undefined opcode, busy-lane SLVERR with the STATUS bit, two commits at once, counters read while counting, commands and counters of the missing lane
     - S4
   * - ``skew``
     - table writes in one lane under full two-probe traffic, keys that need up to six probes, exact probe counts, rate back to 2.0, key latency for one to four probes
     - R1, S2
   * - ``ranking``
     - priorities and rule IDs that differ in single bits, list order in six fill orders, full lists, one-cycle resets during list rebuilds
     - 

The ten runs take about 7 s of simulation together in Verilator.

Results
-------

The figures below are from ``signoff run signoff/perlite.toml --only design,bench``, ``--only coverage`` and ``--only
mutants`` on the three-lane RTL of commit 97a9668.

============================= ==========================================
Item                          Result
============================= ==========================================
bench                         all ten runs pass
``cycles_per_key``            2.000 (limit 2.0)
coverage                      100% of lines (440) and branches (155)
mutants, all modules          27 of 30 caught (bar 26)
mutants, control logic        18 of 20 caught (bar 14)
============================= ==========================================

The whole sign-off runs caught 28 of 30 and 19 of 20 in route_7, and 28 of 30 and 18 of 20 in route_8. Route_7's run set
the mutant of lane 0's way 0 SRAM enable aside by rule, and route_8's counted it a survivor (the first case below).

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

The surviving mutants of the default draw, and of a second draw with ``--seed 2``, were each worked through by hand. None of
them can be shown by a test of the ports. The second and the last case are proved for revision 1.2 (Mutant proofs, below),
and the others stay reasoned:

- A way SRAM's enable stuck at 1 adds reads in cycles when no probe uses the read data, since the hit is qualified by the probe
  stage. The descriptor SRAM's enable stuck at 1 is the same case in the second draw. signoff sets such mutants aside when its
  analysis finishes, which it did not on this design.
- Bit 4 of the subtable number written into slot 25 of a sorted list, stuck at 1. The list is rebuilt in ascending subtable
  order, so slot 25 only ever takes a subtable numbered 25 or above, whose bit 4 is already 1.
- The command address and write flag reloaded at every ``aclk`` edge, and the bucket of a rule write reloaded every cycle. The
  core takes a command in the cycle after it is launched and uses the bucket five cycles later, while new write data can be
  accepted no earlier than six cycles after an AXI reset, so the reloaded values never differ when they are used.
- The AXI side's copy of the core reset hold flag stuck at 1 (second draw only). By reasoning it gives the same hold behaviour at
  every ``aclk`` edge.

Gate-level runs
---------------

``signoff run signoff/perlite.toml --only gatesim`` runs every bench run on the synthesized netlist from three random starts and
from all ones. All ten runs pass on the three-lane netlist of ``make synth``, and in the whole sign-off run of route_4 on both
the synthesized and the final netlist (20 of 20 items).

Design-for-test simulations
---------------------------

Three scripts of the project's own check the scan chains and the reset on a netlist written from a database. They are
Icarus Verilog runs of the kit's cell models, with 10 ps on each register output, and each ends with a PASS or FAIL line:

- ``make scan-sim`` (``scripts/scan_shift_sim``): shifts a random pattern through all eight chains at once, compares every
  bit at ``scan_out`` and every flop's content against the chain order that the stitching stage wrote, then leaves random
  chain contents, applies both resets and checks review case R9: no SRAM enabled, the AXI valid outputs low, STATUS and
  LIST_COUNT zero.
- ``make reset-sim`` (``scripts/reset_xsim``): starts from every register unknown, applies both resets and fails on any
  unknown control output (``key_ready``, ``res_valid`` and the five AXI handshake outputs) in the cycles after them.
- ``make dft-selftest`` (``scripts/dft_selftest``): runs both on damaged copies of the netlist and passes only when each
  fails there on a simulated mismatch. The copies break chain 0 (its second flop reads the chain's input, so the first
  drops out) and unreset the ``s_axi_bvalid`` register (it loads its own output).

``make signoff-1.0`` runs all three on release 1.0's final database. In run route_4 (``runs/route_4.rst``) the scan shift and reset
simulations passed on the final netlist, and the self-test saw chain 0's ``scan_out`` wrong from the 1,229th shift on and
``s_axi_bvalid`` unknown after both resets, so it passed.


Timing ECO
----------

Each ECO round is signed off by ``signoff run signoff/perlite_eco.toml`` on its own database. That run proves the ECO's
netlist equivalent to the frozen RTL and to the synthesized netlist (equiv and rtl), runs every bench run on the final netlist
(gatesim), runs the sustained workload at 1,000 ps for power, and compares the layout with the base (frozen). In run eco_1
(``runs/eco_1.rst``) all of these passed, with the same 24 of 28,381 compare points resting on random cycles as in the base,
and ``make scan-sim``, ``make reset-sim`` and ``make slvt`` passed on the ECO's database. The design-for-test self-test was
not repeated on the ECO, because its scripts and the chains are the base's.

Revision 1.1
------------

The 1.1 bench is ``tb/perlite_tb.sv`` with ``eco/rev1_1_bench.patch``, which ``make rev1_1-sources`` applies to a copy in
``build/rev1_1/tb/``. It reads ``tests/cases/rev1_1/``, which ``python3 model/gen_cases.py --revision 1.1`` writes through
the model of revision 1.1. The runs are release 1.0's ten, in which ``ID`` reads ``0x5041_0203`` and the two opcode-3
writes of the ``axi`` run are answered OKAY and clear the counters, and the ``clear`` run. Release 1.0's bench and cases are
unchanged.

A clear can be executed at any ``clk`` edge between its handshake and its response, and the ports do not show which.
The 1.1 bench therefore keeps each key's acceptance, delivery, result and probe bounds, and checks the counters against
every edge from which they may count: the edge after the last core reset, or every edge after a clear's handshake and at
least one before its response is seen. A clear whose response is lost in an AXI reset before it is seen adds its edges to
the earlier ones, since it may not have been executed. The counters pass when one edge fits all of them:

- ``KEYS`` equals the keys accepted at or after the edge.
- ``HITS`` and ``MISSES`` count at retirement, which the ports do not show. Their sum lies between the results of keys
  accepted at or after the edge and the results delivered at or after it, and because results leave in retirement order,
  ``HITS`` equals the hits among that many last results.
- ``PROBESn`` lies between the least probes of the keys accepted at or after the edge and the most probes of those keys
  and of the keys still probing at it. ``WASTEDn`` is bounded as in release 1.0, plus the spare probes of the keys in flight
  at the edge, so it can exceed ``PROBESn``.

Without a clear the fitting edge is the one after the core reset, and the check is release 1.0's. The ``clear`` run holds:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Checked
   * - ``ID`` at the start and the end
     - ``0x5041_0203``
   * - clears at idle with lane fields 0 to 3 and random bits in the other fields
     - OKAY, every counter 0
   * - six partial strobe patterns after traffic
     - SLVERR, counters unchanged
   * - six clears in full two-probe traffic (a key every two cycles, every lane issuing in every cycle), and reads of
       ``KEYS`` while it counts after one
     - ``KEYS`` to one edge pair, ``WASTEDn`` 0, ``PROBESn`` equal in every lane and within the probes of the five or so
       keys in flight at the clear
   * - eight keys whose results wait at a result port held low, then a clear
     - ``HITS`` plus ``MISSES`` above ``KEYS``
   * - clears for the busy lane and another lane while a commit is held by back-pressure
     - OKAY, ``STATUS`` still busy, the commit finishes and later keys use the new copy
   * - an AXI reset while the clear's response is held, one swept over twelve delays after a clear's handshake, and a
       clear whose handshake falls on the first AXI reset edge
     - no response and the counters cleared; OKAY or no response; dropped and the counters kept
   * - a core reset with its first edge before and on a clear's handshake, swept over fourteen delays after it, and a clear
       as the first transfer after a core reset
     - SLVERR when cut, the counters counting from the reset
   * - clears with empty lists, so that keys are accepted and results sent in every cycle
     - ``KEYS`` to one edge
   * - a slow key that needs four probes in two long lanes, and a quick key decided in the short lane that starts eight or
       nine cycles later, when the slow key's third and fourth probes hold the long lanes; in two layouts, so that every
       lane is long once
     - at least one wasted probe in each long lane, from the pipeline timing in spec.rst
   * - the same pair in the first layout with the clear at nine delays for five offsets
     - ``WASTEDn`` above ``PROBESn`` where the clear falls between the quick key's last probes and their merge

The figures below are from ``signoff run signoff/perlite11.toml`` with ``--only design,bench``, ``--only coverage,mutants``
and ``--only mutants`` with ``--seed 2`` and ``--seed 3``, on the sources that ``make rev1_1-sources`` writes from
``eco/rev1_1_rtl.patch`` and ``eco/rev1_1_bench.patch``:

============================= ==========================================
Item                          Result
============================= ==========================================
bench                         all eleven runs pass, about 7 s together
``cycles_per_key``            2.000 (limit 2.0)
coverage                      100% of lines (447) and branches (156)
mutants, default draw         28 of 30 and 19 of 20 caught
mutants, ``--seed 2``         28 of 30 and 20 of 20 caught
mutants, ``--seed 3``         26 of 30 and 18 of 20 caught
============================= ==========================================

No draw placed a mutant in the clear's own logic. The survivors of the default and second draws are of the kinds listed for
release 1.0 above. The third draw adds four in the scheduler's priority comparisons and list-length test, which were not
worked through, and the top bit of ``KEYS``, which no run of this length reaches. Its mutant that stops the counting of wasted
probes survived a first version of the ``clear`` run, because the counter checks bounded ``WASTEDn`` only from above. The slow
and quick key pair now gives a lower bound, and the mutant is caught by the ``clear`` run.

The 1.1 bench fails on release 1.0's RTL in ten of its eleven runs, each on its first ``ID`` read, and the ``clear`` run also
on the SLVERR of every clear. Faults made by hand in a copy of the 1.1 RTL were run against the ``clear`` run as well. A clear
that leaves ``MISSES``, ``PROBESn`` or ``WASTEDn`` standing, that never takes effect, that is taken for every opcode, that is
refused for a busy lane or taken with partial strobes, or that sets ``KEYS`` to 1 without an event, fails it, and so does a
scheduler that never counts wasted probes, in every lane or in lane 2 alone.

A clear that drops the event of its own edge, in every counter or in ``KEYS`` or ``HITS`` alone, passes every run. From the
ports it looks the same as a clear executed one edge later, because the edge at which the core executes a command, and the
edges of retirements and probes, are not visible, and the interface bounds the command's edge only by its handshake and its
response. The row for a clear and a counter event in one cycle is therefore exercised, with keys and results in every cycle
across the clear, but not verified. ``PROBESn`` after a clear in full traffic is checked within the probes of the keys in
flight, not exactly. The figures above are from the bench runs on the patched RTL. The whole 1.1 sign-off then ran the 1.1 bench on both 1.1
final netlists (``gatesim``, 22 of 22 items in each configuration) and the coverage and mutant checks again, all passing,
in runs clear_1 and release_1_1.

Revision 1.2
------------

The 1.2 bench is the 1.1 bench with ``eco/rev1_2_bench.patch``, which ``make rev1_2-sources`` applies after the 1.1
patches in ``build/rev1_2/tb/``. It reads ``tests/cases/rev1_1/``, with one more run, ``reset_ready``, whose cases the
generator writes for revision 1.1's model. In every run the bench now checks that the three AXI readies are low at each
``aclk`` edge at which ``rst_n`` was also low at the ``aclk`` edge before, and it accepts a handshake during a core reset
only up to the first ``aclk`` edge at or after the reset's first ``clk`` edge.
It also checks that the readies are low at each ``aclk`` edge two or three ``clk`` edges after an edge with ``rst_n``
low, where the hold flag is set at the ``aclk`` edge before (Mutant proofs, below).

The ``reset_ready`` run holds five core resets with a write and a read offered from the reset's first ``aclk`` edge on: three
``clk`` cycles from an ``aclk`` edge (the readies low at the second ``aclk`` edge of the reset, both transfers taken after it,
the write answered OKAY and seen by a later read, the read answered OKAY with the value that the reset left), four and six
cycles from an ``aclk`` edge, four cycles from a ``clk`` edge between two ``aclk`` edges, and three cycles from an ``aclk``
edge again. Transfers still waiting when a reset ends must be taken within eight ``clk`` cycles.

``make reset-ready-selftest``, part of CI, runs ``reset_ready`` on revision 1.1's RTL with the 1.2 bench, where it must fail
on the readies at the reset's second ``aclk`` edge, and on revision 1.2's RTL, where it must pass. On revision 1.1's RTL the
run also takes both transfers in the reset, answers them SLVERR and then reads the staged value that the cut write left
unchanged. ``make bench-1.2`` passes all twelve runs, and so does ``make bench-4`` at four lanes.

In the CI run of commit 0b72877 (``make ci``), ``signoff run signoff/perlite12.toml --only design,bench,coverage,mutants``
passed all twelve runs with 100% of lines (447) and branches (156), and caught 27 of 30 and 18 of 20 mutants. The survivors
are of the kinds listed for release 1.0 above: lane 0's way 0 SRAM enable stuck at 1 (at the macro pin and on its wire), bit 4
of the subtable written into slot 25 of lane 2's list, the command address reloaded at every ``aclk`` edge, and the bucket of a
rule write reloaded every cycle. No mutant fell in the ready mend's own logic. In the same run the four-lane part, now with
the mend and ``reset_ready``, passed all twelve runs with 100% of lines (436) and branches (149), and caught 28 of 30 and 18
of 20 mutants, with survivors of the same kinds.

The three draws were run again on the same sources with ``signoff run signoff/perlite12.toml --only design,mutants`` and
``--seed 2`` and ``--seed 3``, each with its own ``--out``. They caught 27 of 30 and 18 of 20 (the default draw, with the five
survivors above), 28 of 30 and 19 of 20, and 26 of 30 and 17 of 20. The second draw's survivors are lane 0's descriptor SRAM
enable stuck at 1, the AXI side's copy of the hold flag stuck at 1, and the hold flag stuck at 0 in the term that sets
``s_axi_wready`` alone. The third draw's are lane 2's way 1 SRAM enable stuck at 1 (its probe term), the AXI copy of the hold
flag stuck at 1, the top bit of ``KEYS`` stuck at 0 on its increment, bit 0 of lane 2's list length stuck at 0 in context 4's
``has_after`` test, and three nodes of the scheduler's comparators between lane results and against a context's best match.
The last five were not worked through. The ``KEYS`` fault changes the count after 2\ :sup:`31` keys, so it is not
equivalent, and only a run of that length could catch it.

Mutant proofs
~~~~~~~~~~~~~

``make mutant-proofs`` proves that a surviving mutant changes no output, and runs a fault of the same kind that changes one,
which must fail its proof. Each proof is a miter of one unit of revision 1.2's RTL (``build/rev1_2/rtl``) without and with
the fault, built by ``formal/mutant_miter.tcl``. Yosys reads the RTL with ``read_slang`` and applies the fault with its own
``mutate`` pass at the cell, port and bit that the mutation check reports. Every output of the unit is compared at every
formal step, and the unit's inputs are free and shared. The rest of the block is the same in both designs, so equal unit
outputs under any inputs give equal block outputs. ABC's signal correspondence (``&scorr``) merges the registers that
agree, and its ``pdr`` proves the rest or gives a trace within a time limit (600 s for the sorted list, 1,500 s for the
AXI and CSR unit). An undecided result, or a miter that cannot be built,
fails the target.

The miter models the clocks of the specification. A formal step is half a ``clk`` period, and ``s_axi_aclk`` rises with every
other ``clk`` edge (Yosys's ``clk2fflogic``). Clock gates are a latch open while the clock is low and an AND gate
(``formal/icg_model.v``). ``scan_en`` is held low, since the RTL has no scan chains. Both resets are held low through the
first ``aclk`` period and are free afterwards. Every register starts at zero, as in the mutation check's own proofs. For the
whole block, the SRAM models of ``tb/models`` are read with their arrays cut out. The read word is a free input shared by
both designs, and the write enable, address and data become compared outputs, so the two designs read the same word only
as long as they have written the same words.

================================================== =============== =============================================
Fault                                              Unit            Result
================================================== =============== =============================================
slot 25's subtable bit 4 stuck at 1 (default)      ``sorted_list`` proved in 198 s
the same bit stuck at 0 (self-test)                ``sorted_list`` outputs differ at step 69, in 59 s
AXI copy of the hold flag stuck at 1 (2, 3)        AXI and CSR     proved in 917 s
the same flag stuck at 0 (self-test)               AXI and CSR     outputs differ at step 9, in 21 s
hold flag stuck at 0 for ``s_axi_wready`` (2)      AXI and CSR     differ at step 5, now caught by the bench
command address reloaded (default)                 AXI and CSR     trace at step 49, not decided for the block
bucket of a rule write reloaded (default)          whole block     undecided after 600 s
================================================== =============== =============================================

The draw of each survivor is in parentheses, the default one or ``--seed 2`` and ``--seed 3``. The first four rows are
from ``make mutant-proofs`` on commit 3e4b20a (19 min 56 s in all, and the same four verdicts in 24 min 35 s on commit
6cd3d77 beside a detailed route and a CI run), and the others from the same miter and ABC steps run one at a time. The
AXI and CSR unit is ``formal/control_unit.v``, which joins ``axi_front`` and ``csr`` with the core's side free.

The ``s_axi_wready`` fault showed a weakness of the bench. After a core reset the hold flag stays set until the AXI side
has seen it, and the RTL keeps all three readies low at that ``aclk`` edge, while the fault raises ``s_axi_wready`` alone.
The trace ends both resets together and differs at the first ``aclk`` edge after them, which no run checked. The 1.2 bench
now also checks that the three readies are low at every ``aclk`` edge two or three ``clk`` edges after an edge with
``rst_n`` low, since the hold flag is then set at the ``aclk`` edge before. With that check ``make bench-1.2`` passes all
twelve runs (1.2 RTL) and ``signoff run signoff/perlite4.toml --only design,bench`` all twelve (four-lane RTL), and
``--only design,mutants --seed 2`` on ``signoff/perlite12.toml`` catches the fault, 28 of 30 and 20 of 20 caught, with the
descriptor SRAM enable and the AXI copy of the hold flag stuck at 1 left, as above.

In the command address trace, ``table_done`` reports a rule write done one ``clk`` cycle after the command starts, and an
AXI reset and a second command follow. The unit leaves ``table_done`` free, while the block raises it six cycles after the
command, so the trace does not show a fault of the block. The bucket fault needs the lane pipeline, and the whole-block
miter (39,510 registers after ``clk2fflogic``) is too large. ``&scorr`` merged 275 of its registers, and ``pdr`` reached
frame 12 without a result. Its stuck-at-0 fault was not decided either, so the SRAM enables, which need the scheduler as
well, were not tried on it.

The proofs cover a start from zeros, not every power-up state. ``MUTANT_PROOF_START=any`` starts both designs in the same
free state. Slot 25's proof then fails at the first reset edge, because a power-up state with an insert under way opens
the slot's clock gate while the reset is low, and the unit's free ``issue_slot`` reads the slot. In the block the scheduler
issues only slots below the list's count, and the slot is written again before the count passes it, so the reasoning above
still covers that start. The hold flag's proof was not run from a free start.

Four-lane part
--------------

The four-lane part runs revision 1.2's bench and model at four lanes. ``make perlite4-sources`` writes the bench to
``build/perlite4/tb/`` with ``eco/rev1_1_bench.patch``, ``eco/rev1_2_bench.patch`` and then ``perlite4/bench.patch``, which sets the bench's lane count to
four, instantiates ``perlite4``, reads ``tests/cases/perlite4/`` and adds the operation that times a stream of keys
(below). ``python3 model/gen_cases.py --revision 1.1 --lanes 4``
writes those cases through the model at four lanes, and ``make model-check`` compares them with the committed ones. The runs
are revision 1.2's twelve, in which ``ID`` reads ``0x5041_0204``.

Every run builds its tables for the lane count it is given. At four lanes the ``basic`` run keeps its lane without
subtables. The ``axi`` run, which addresses a lane that the three-lane part lacks, reads lane 3's counters and those past the
last lane (DECERR), writes rules into every other lane at the way and bucket of a live entry, and lists a descriptor in lane 3
alone for 40 keys. Five runs end with parts that only the four-lane cases hold, so that the three-lane cases stay as released.
Where a part compares two results, each pair of rules differs in one bit of ``{prio, rule ID}`` or wins at one bit and loses
at the next lower one, for every bit, and each side holds the better rule in turn.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Run
     - Part
     - Checked
   * - ``basic``
     - both ways of a bucket matching, in every lane, and two lanes matching in the subtables that they probe in one cycle,
       for every pair of lanes
     - every result
   * - ``backpressure``
     - a second match in a lane against the best match from the subtable before it, in every lane, each key eight times back
       to back from an idle block so that every context takes it
     - every result
   * - ``ranking``
     - 31 subtables of one ``max_prio`` with a rule each, and a last subtable filled above them that differs from them in one
       even bit, for each even bit, so that the comparator of every list slot decides at that bit
     - a key for each of the 31, which misses if its subtable drops out of the list
   * - ``clear``
     - 2,048 keys that miss after one probe per listed subtable, bringing ``PROBES0`` to 65,535 and ``PROBES1`` to 65,536,
       then a clear with lane 0 at 65,535
     - ``PROBESn`` exactly, before and after the clear
   * - ``skew``
     - four timed streams of 300 to 400 keys offered back to back from an idle block, with lists of 5, 1, 15 and 3,
       of 5, 2, 3 and 1, of 7, 2, 13 and 1, and of 6, 1, 11 and 2 subtables in lanes 0 to 3. A key misses or matches
       in up to three subtables, so that its probe counts differ between lanes, the lanes contend and contexts retire
       with probes in flight
     - the edge of every acceptance and of every result, counted from the acceptance of the stream's first key

The expected cycles of a timed stream come from ``stream_timing`` in ``model/gen_cases.py``, a cycle model of the
scheduling rules in spec.rst. It takes the contexts, the two-entry ingress buffer of interface.rst, eligibility, issue and
retirement oldest first, and the pipeline stages, in which a probe issued in cycle ``t`` is merged at the end of cycle
``t + 6`` and makes its stop decision at the end of cycle ``t + 7``. The flags registered in a cycle take the completed
counts and best match that the cycle starts with and the probes still in flight after its stop decisions, and the wants
flag counts the cycle's grant. A key waiting in the buffer is allocated in the cycle after it is accepted, a retired
context is free from the cycle after the stop decision of its last probe, and ``key_ready`` is low in a cycle that starts
with both buffer entries in use. These timings follow from the latency table of spec.rst, which the model reproduces for
zero to four probes. The probe results of each key come from the reference model's tables.

The specification states two rules that a timed stream can depend on. The settle flag registered in a cycle leaves out a
probe issued in that same cycle, which matters when the probe was issued on a wants flag that a result merged in the cycle
before has just cleared. One waiting key is allocated per cycle. ``stream_timing`` also gives a stream's cycles under the
other reading of each rule, in which such a probe is counted, or two waiting keys are allocated in one cycle. The streams
of the ``skew`` run are drawn again until every reading gives the same cycles, so they check neither rule. Those of
``tests/cases/rules/`` are drawn until the readings differ (Settle and allocation rules, below).

The bench's operation ``18`` records a key's expected acceptance and result edges, and its first flag marks the
stream's first key, which must meet an idle block with the result port always ready. The bench checks each edge as it
comes, and fails at the end of the run if any timed acceptance or result was not seen.

The figures below are from ``signoff run signoff/perlite4.toml`` with ``--only design,bench,coverage,mutants``, and with
``--only mutants`` and ``--seed 2`` and ``--seed 3``, each with its own ``--out``, on the sources that ``make
perlite4-sources`` writes with the timed streams in place. The gate-level rows are from ``--only gatesim`` on the netlist
that ``make perlite4-synth`` writes to ``build/flow4/1_synth.v`` and from the whole sign-off run of run route_4a, both on
the cases before the timed streams, and were not repeated:

============================= ==========================================
Item                          Result
============================= ==========================================
bench                         all eleven runs pass, 14.2 s of simulation together
timed streams                 1,500 keys, 3,000 acceptances and results on their edges
``cycles_per_key``            2.000 (goal 2.0)
coverage                      100% of lines (436) and branches (149)
mutants, default draw         28 of 30 and 18 of 20 caught
mutants, ``--seed 2``         28 of 30 and 20 of 20 caught
mutants, ``--seed 3``         29 of 30 and 19 of 20 caught
gate level, synthesized       every run passes from three random starts and from all ones
gate level, final netlist     every run passes (run route_4a, in the whole sign-off run)
============================= ==========================================

The runs took 3 min 19 s (design, bench, coverage and mutants), 3 min 0 s (``--seed 2``) and 4 min 1 s (``--seed 3``).
The default draw's survivors are of the kinds listed for release 1.0 above: lane 0's way 0 SRAM enable stuck at 1, at the
macro pin and on its wire (which one run set aside and another counted a survivor), bit 4 of the subtable written into slot
25 of lane 2's list, and the bucket of a rule write reloaded every cycle.

On the cases before the comparator parts, the second and third draws left five survivors each among all modules. Five of
them were comparator faults: lane 3's way comparator, a node of lane 3's list comparator, two nodes of the comparator
between lane results, and a node of the comparator between a returning result and a context's best match. The parts of
the ``basic``, ``backpressure`` and ``ranking`` runs above were written for them, and each of the five now fails its run.

Two further survivors of those draws only shifted a probe or the freeing of a context by one cycle, and the timed streams
of the ``skew`` run were written for them. Mutant 0 of the second draw holds bit 0 of lane 0's in-flight count in
context 7 at 0 where the count is compared with 1, so that a probe counts as in flight for a cycle after its stop
decision. It frees context 7 a cycle late after a retirement with a lane 0 probe still in flight, and the next key is
then accepted a cycle late (``key_ready`` rises late). Mutant 0 of the third draw holds bit 0 of lane 2's list length at
0 in the test that sets context 4's wants flag after a grant, so that an odd length is taken as one shorter. When the
second to last probe of the list is granted with no other probe of the context in flight in that lane, the last probe
is then issued a cycle late. Both now fail the ``skew`` run on acceptance and result edges, and both draws report them
caught. Before the streams, the second draw caught 27 of 30 and 20 of 20 and the third 28 of 30 and 18 of 20 (``--only
mutants`` with each seed on the same sources).

The second draw's survivors are now a descriptor SRAM enable stuck at 1 (reads that no probe uses) and the AXI side's copy
of the core reset hold flag stuck at 1 (above). The third draw's are the same kinds, in lane 3's descriptor SRAM and in
control logic. Its lane 2 way 1 SRAM enable stuck at 1 was counted a survivor in the run before the streams and set aside
by rule in the run after them, so its control figure rises by that mutant and not by the streams.

The four-lane RTL steps each counter in two 16-bit halves. Three faults made by hand in a copy of its ``csr.v`` fail the
``clear`` run: a high half that never steps, one that steps an event early, and a clear that leaves the carry flag set. Only
``PROBESn`` reaches the high half in any run. ``KEYS``, ``HITS``, ``MISSES`` and ``WASTEDn`` stay below 65,536, because a run
holds at most 8,192 keys, so their high halves are not checked.

Settle and allocation rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 model/gen_cases.py --revision 1.1 --lanes 4 --rules``, which ``make model`` runs, writes the runs of
``tests/cases/rules/``, and ``make model-check`` compares them with the committed ones. They are four-lane runs only,
because the three-lane bench has no timed operation.

Each ``settleN`` run loads its own tables and offers one timed stream of 100 keys from an idle block. Lane ``N`` lists ten
subtables below every rule. The next lane lists four, of which the third lies above every rule, and 60% of the keys match
a rule in its second subtable, while the rest miss. The other two lanes list one or two subtables below every rule. A key
whose first probe in the crowded lane ``N`` is granted in the cycle after its match is merged has that probe left out of
the settle flag, so it can issue its third probe in the next lane at once. When the probe is counted, the third probe
waits for the probe's stop decision. The stream is drawn again until the two settle readings give different cycles and the
two allocation readings the same ones. Each ``settleN_other`` run is the same run timed by the other settle reading.

The ``allocation`` run offers one stream of 300 keys. 60% of them match in the first subtable of lane 0, above every other
subtable, and retire with probes of the other lanes still in flight, and the rest miss in four subtables in every lane. The
stream is drawn until at least 30 of its cycles start with two free contexts and two keys waiting, and 45 do.

``make rules-check``, which ``make ci`` runs, builds the four-lane sources and runs the bench on them with a design file
of its own for each set of runs, ``signoff run ... --only bench`` into ``build/signoff-rules/``. Every run timed by the
stated rules must end with BENCH PASS and every timed edge seen. Every ``settleN_other`` run must end with BENCH FAIL, and
its first error must be a timed edge. A missing case, log or verdict fails the target. The generator prints the keys and
edges that the other readings move, and the results are from ``make rules-check`` on commit ab2e4b3, which took 55 s:

============== ===== ============================== ============= ==============================================
Run            Keys  Moved by the other reading     Stated rules  Other reading, first error
============== ===== ============================== ============= ==============================================
``settle0``    100   68 keys, 103 of 200 edges      pass          key 21's result at 106 cycles, 114 expected
``settle1``    100   19 keys, 23 edges              pass          key 16's result at 76 cycles, 84 expected
``settle2``    100   12 keys, 13 edges              pass          key 30's result at 139 cycles, 147 expected
``settle3``    100   11 keys, 12 edges              pass          key 40's result at 190 cycles, 198 expected
``allocation`` 300   none                           pass          no run
============== ===== ============================== ============= ==============================================

Every stated run saw all its timed edges on time, 1,400 in all. In each ``settleN_other`` run the RTL delivered the first
moved result eight cycles before the other reading expects it, counted from the acceptance of the stream's first key.

The RTL therefore keeps the stated settle rule on these streams. The other allocation reading moves no edge of any of
these runs, and by the following reasoning, not proved, it cannot move one in any stream. In the cycle after two keys are allocated together, the older is
eligible in every lane that has a list and wins it, so the younger issues no probe before it would have under the stated
rule, and its flags are then the same. ``key_ready`` is the same too, because at most one ingress entry is in use at
the start of that cycle in either reading. The ``allocation`` run exercises the rule in 45 cycles but does not check it,
and a scheduler that allocated two keys in a cycle would pass every run. There is therefore no ``allocation_other`` run.

The command allows a bench twelve runs, and ``signoff/perlite4.toml`` has twelve, so these runs are not among them, and
coverage, mutants and the gate-level runs leave them out. The settle rule of the three-lane part is not checked by a timed
stream.
