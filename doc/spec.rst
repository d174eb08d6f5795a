Perlite-ACL specification
=========================

Perlite-ACL is a priority tuple-space search classifier for the virtual-switch ACL offload of a DPU. It takes a 160-bit key from
the packet parser, searches up to 32 subtables in each of three probe lanes, and returns the best matching rule to the action
stage. Each subtable has one wildcard mask. A probe reads the subtable's descriptor, masks and hashes the key to a bucket, reads
the two ways of that bucket and compares them with the masked key. The block is one flat level, ``perlite``, in ASAP7. It is
signed off at a core clock period of 1,040 ps and then brought to 1,000 ps by a timing ECO on the routed database.

The ports and registers are listed in interface.rst. Integration figures are in integration.rst.

Parameters
----------

========================== =========================================================
Parameter                  Value
========================== =========================================================
``LANES``                  3, chosen at the first synthesis (see below)
Contexts                   8
Subtables per lane         32, with two descriptor copies
Buckets per lane           256, two ways each, so 512 rules per lane and 1,536 in all
Key, tag                   160 and 16 bits
Rule ID, priority          15 and 16 bits
Probes in flight           at most 2 for each context in each lane
========================== =========================================================

The requirements plan four lanes and accept three or four after the first synthesis, whichever comes nearer 48,000 placed
cells. The first synthesis gave 70,188 cells with four lanes and 54,731 with three, so ``LANES`` is 3. The lookup, the
throughput and every rule below are the same for either count, and the RTL and the reference model take ``LANES`` as a
parameter.

RTL freeze
~~~~~~~~~~

The RTL is frozen as it stands since commit fa677da. The first whole sign-off run on a routed database (run route_2) passed
every function and logic check, and its misses were all in the layout, so it called for no RTL change. From here on a change
to the RTL needs a reason from a report, a review or a failing test, and its run is recorded. Run route_4 then passed the
whole sign-off at 1,040 ps with the frozen RTL. The outline under Physical
design is fixed with the RTL. The ECO to 1,000 ps works on the routed database and leaves the RTL unchanged.

Planned size
~~~~~~~~~~~~

The locked limit of 96,000 cells is a ceiling at twice the requirements' estimate of about 48,000 placed cells, because
synthesis settings alone move the count by half. The planned size follows the frozen netlist instead. Synthesis gives
57,817 cells, 52,843 of them logic and flops, and the placed base of run route_8 holds 60,291 cells (taps and fill aside).
The placed count adds the clock trees, design repair and hold buffers to the synthesized netlist:

==================================== ======== ===========
Kind (route_8, ``make cell-report``) Cells    Area (um2)
==================================== ======== ===========
flops                                8,728    3,181.4
logic                                43,997   4,397.7
design repair buffers                4,342    388.9
hold buffers and delay cells         1,015    100.7
clock buffers and delay buffers      1,346    275.2
clock gates                          118      31.0
clock dummy loads                    745      87.2
total                                60,291   8,462.0
==================================== ======== ===========

By unit (route_8) the scheduler holds a third of the cells (20,535), each lane about 8,800 (its sorted list 4,054 to 4,163,
its front end 3,264 to 4,087 and its back end 1,308 to 1,415), the CSR block 4,575, the key store 2,060, the key ingress
1,559, the result egress 1,582, the AXI front end 709, and the clock trees 2,209 (runs/cells_3).

Lookup function
---------------

Tables
~~~~~~

Each lane holds a descriptor store and two ways of rules. The descriptor store has two copies of 32 descriptors. One copy is
active and serves lookups, and software writes the other. A commit makes the written copy active.

A descriptor is 256 bits:

============ ========== =====================================================================
Bits         Field      Meaning
============ ========== =====================================================================
159:0        mask       bits of the key that the subtable matches on
191:160      seed       hash seed
199:192      base       first bucket of the subtable
203:200      size       log2 of the subtable's bucket count (0 to 8; larger values act as 8)
219:204      max_prio   at least the priority of every valid rule in the subtable's bucket
                        range, or such a rule may be missed
220          valid      the subtable takes part in lookups after a commit
255:221      reserved   stored, not used
============ ========== =====================================================================

A rule occupies one way of one bucket. The way's key memory holds bits 127:0 of the masked key. The way's rest memory holds:

============ ========== =====================================================================
Bits         Field      Meaning
============ ========== =====================================================================
31:0         key_high   masked key bits 159:128
47:32        priority   rule priority, higher wins
62:48        rule       rule ID
63           valid      the entry holds a rule
============ ========== =====================================================================

Software must store a rule in the bucket range of the subtable whose mask it was built with, with its key already masked.
The hardware does not check either. SRAM contents are undefined after power-up and after a scan shift, so software must write
all 32 descriptors of a copy before the copy is first committed, and the valid bit of every way entry before keys are sent.

Hash and bucket index
~~~~~~~~~~~~~~~~~~~~~

For a key ``k`` and a descriptor ``d``, the bucket index is computed as follows, with ``^`` for exclusive OR and all values
unsigned:

#. ``m = k & d.mask`` (160 bits).
#. ``f = m[31:0] ^ m[63:32] ^ m[95:64] ^ m[127:96] ^ m[159:128]`` (32 bits).
#. ``r = rotate_left(f, d.seed[4:0]) ^ d.seed`` (32 bits).
#. ``h = r[7:0] ^ r[15:8] ^ r[23:16] ^ r[31:24]`` (8 bits).
#. ``s = min(d.size, 8)``, and ``index = (d.base + (h & (2^s - 1))) mod 256``.

A rotation by zero leaves ``f`` unchanged. Software normally aligns ``base`` to ``2^s`` so that subtables own disjoint bucket
ranges, but the addition is performed as stated for any ``base``.

Match and rank
~~~~~~~~~~~~~~

A way matches when its entry is valid and its stored 160 masked key bits equal ``m``. A match ``a`` outranks a match ``b`` when
``a.priority > b.priority``, or when the priorities are equal and ``a.rule < b.rule``. Any match outranks no match. The result of
a key is the match that outranks all other matches over every valid subtable of every lane in the active copies. With no match,
the result is a miss, reported with ``res_hit`` low and zero rule ID and priority. If both ways of a bucket hold the same rule
ID and priority, either may be taken, since the reported result is the same.

Scheduling
----------

Contexts
~~~~~~~~

A key is held in one of eight contexts from the cycle it is allocated until all of its probes have returned. A context is free,
live, or retired. A live context issues probes and collects results. A retired context has sent its result and only waits for
probes still in flight. A context becomes free again once every probe it issued has returned, so a late result never reaches a
later key. Contexts are allocated oldest key first, and their age order is the order of allocation. One waiting key is
allocated a context per cycle.

Each lane keeps a sorted list of the valid subtables of its active copy, in descending order of ``max_prio``, with equal
``max_prio`` in ascending subtable number. The list is rebuilt by a commit and emptied by a core reset. For each context and
lane the scheduler keeps the number of probes issued and the number completed. Probes of one lane are issued in list order,
and within a lane results return in issue order, so the first subtable not yet completed is the list entry at the completed
count.

Eligibility
~~~~~~~~~~~

The best match of a context is the highest-ranked match among its completed probes. A lane is finished for a context when the
context has completed every subtable of the lane's list, or when its best match has a priority strictly above the ``max_prio``
of the lane's first subtable not yet completed. A lane wants a probe when the context has issued fewer probes than the list
length and the next subtable's ``max_prio`` is not below the best match's priority (any subtable is wanted while there is no
match).

A probe of context ``c`` in lane ``l`` is eligible when all of these hold:

- ``c`` is live;
- lane ``l`` wants a probe for ``c``;
- ``c`` has fewer than two probes in flight in lane ``l``;
- for the third and later probes of ``c`` in lane ``l``, every lane is settled for ``c``. A lane is settled when ``c`` has
  completed at least two probes there, or has no probe in flight there and the lane does not want a probe, as registered at
  S7 from the probes in flight after that cycle's stop decisions and before that cycle's issue.

A probe is in flight from its issue until its own stop decision (stages I0 to S7 below). The window of two lets every lane issue
a key's first two probes back to back, before any result is known. The settle rule keeps a lane that is one or more cycles ahead
of another from issuing a third probe that the other lane's pending result would have ruled out, which would otherwise cost a
slot for every key and let the lanes drift further apart.

Issue
~~~~~

Each lane issues at most one command per cycle. A pending table write for the lane is issued first. Otherwise the oldest live
context with an eligible probe issues the probe to the next subtable of its list.

Retirement
~~~~~~~~~~

A live context may retire when every lane is finished for it. The condition is evaluated for every live context in every cycle,
so a key with nothing to probe (empty lists after a reset, or a copy with no valid descriptor) retires as a miss without any
probe. At most one context retires per cycle, the oldest first, and only while the result queue has room. Its result enters
the result queue, and results leave the result port in retirement order. The result queue holds four results behind the one
offered at the port, and a result taken at an edge makes room for a retirement from the next cycle.

A result whose context has retired when it reaches the merge stage is a wasted probe and is counted. A context has retired
from the edge that ends its retirement cycle, so a result that merges in that cycle is not wasted.

Pipeline
~~~~~~~~

====== ===================================================================================== ======
Stage  Work                                                                                  Where
====== ===================================================================================== ======
I0     arbitration per lane, winner's context and list slot registered                       hub
D1     descriptor read at ``{active copy, subtable}``, key store read registered              hub
H2     mask and hash, masked key, hash bits and base registered                               hub
B3     base added to the hash bits, bucket index to both ways' address pins, masked key      arm
       registered at the arm
C4     both ways compared, best way's hit, priority and rule registered                      arm
R5     lane result registered at the hub                                                     hub
U6     lane results merged into each context's best match                                    hub
S7     finished, settled and wants flags, retire condition registered                         hub
====== ===================================================================================== ======

A probe issued in cycle ``t`` reaches its stop decision at the end of cycle ``t + 7``, and its result can change the issue
decisions of cycle ``t + 8``. The requirement bounds this at nine cycles, and the spare cycle is kept for one more register on a
long wire if placement needs it. The completed count and the best match change at U6. The per-lane wants flag is registered at
S7 so that no priority comparison sits on the issue path, which is why a result takes effect a cycle after it is merged.

Throughput
~~~~~~~~~~

When no key needs more than two probes in any lane, each lane issues every cycle and one key retires every two cycles. A
context lives about nine cycles from allocation to release, so at this rate about five of the eight contexts are in use. The rate is measured in the
workload run as the cycles between the first and the last result divided by the number of results less one, over a window with
no table writes and the result port always ready.

Key latency at an idle block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency of a key is counted in ``clk`` edges from the edge that accepts it to the edge at which ``res_valid`` rises with its
result. For a key whose probes meet no other probe, whose result finds the result queue empty and the result port ready, the
latency depends only on the largest number of probes that any lane needs for it:

=================================== === === === === === === ===
Probes in the busiest lane           0   1   2   3   4   5   6
=================================== === === === === === === ===
Latency (``clk`` edges)              3  10  11  19  20  27  28
=================================== === === === === === === ===

A third probe issues eight cycles after the second, because it waits for the stop decision of the first two, and the fifth and
every later probe issues eight cycles after the probe two places before it.

Table updates
-------------

Software assembles a rule or a descriptor in staging registers and then writes the command register (interface.rst). One
command is executed at a time.

A rule write or a descriptor write takes the lane's next issue slot ahead of any probe, so it waits at most one cycle and costs
the lane one probe slot. The slot falls between the command's last AXI handshake and its response. The write travels down the
lane's probe pipeline with the staging data, so no second wide bus crosses to the arms. A descriptor write stores the
descriptor at the D1 stage into the lane's inactive copy. A rule write stores both memories of the chosen way at the B3 stage.
The command's write response is sent after the memory write, so a key accepted after the response sees the new rule. A probe
issued before the write's slot sees the old rule, and one issued after it sees the new one.

A commit for a lane stops key allocation, waits until every context is free, makes the lane's inactive copy active, rebuilds the
lane's sorted list from the 32 descriptors of the new copy, and then lets allocation go on. The rebuild reads one descriptor per
cycle and takes 36 cycles from the ``clk`` edge at which the new copy becomes active. The lane's busy bit clears at the end of
the 36th cycle, and a waiting key can be allocated from the 37th cycle, unless the commit of another lane is still in progress.
The commit's write response is sent as soon as the commit has started, so that a lane that waits for back-pressured results does
not hold the AXI bus. Until the commit has finished, every further table command for that lane (rule write, descriptor write or
commit) completes with SLVERR and has no effect, and the lane's busy bit in the status register is set. Commands for other lanes
go on as usual. Without this rule a descriptor write issued after the commit's response would land in the copy that is about to
become active.

A key is looked up in the copies that are active when its context is allocated. A key that the port accepted before the commit's
write response may therefore be looked up in the old or the new copy, and a key accepted after that response is looked up in the
new copy.

Clocks and resets
-----------------

Clocks
~~~~~~

``clk`` is the core clock. ``s_axi_aclk`` (SDC clock ``aclk``) runs at half its rate from the same source, so every rising edge
of ``aclk`` coincides with a rising edge of ``clk``. Every signal between the two domains is timed as a synchronous path of one
``clk`` period, so no synchronizers are used. A request that crosses is held as a level until the other side acknowledges it,
because a one-cycle ``clk`` pulse can fall between two ``aclk`` edges and a one-cycle ``aclk`` pulse is seen on two ``clk``
edges. AXI4-Lite inputs are captured and its outputs launched by ``aclk`` registers only.

The crossing from the AXI front end to the core carries one command at a time as a toggle (``aclk`` side) and its
acknowledge toggle (``clk`` side). The command's address, data and strobes are held in ``aclk`` registers while the toggles
differ. The core answers with the read data and the response code, held until the next command.

Core reset
~~~~~~~~~~

``rst_n`` is synchronous to ``clk`` and active low. It clears the contexts, the pipelines, the key ingress buffer, the result
queue, the sorted lists (so every key misses until the next commit), the active-copy bits (copy 0 becomes active), the staging
registers, the commit state and the counters. It does not clear SRAM contents. Keys and results in flight are lost, and no result
is sent for them.

``key_ready`` is gated by ``rst_n`` at the port, so no key is accepted at a clock edge where ``rst_n`` is low. In the first cycle
with ``rst_n`` high, ``key_ready`` is high and a key can be accepted. ``res_valid`` is a plain register and is low from the first
edge with ``rst_n`` low. A result that is taken at that edge is delivered.

The core latches its reset for the crossing. A hold flag is set at every edge with ``rst_n`` low and is cleared only after the
AXI front end has shown, on an ``aclk`` edge, that it has seen the flag. While the flag is set, the core holds its acknowledge
toggle clear, and while the AXI front end sees it, the front end holds its request toggle clear. A reset of a single ``clk``
cycle that falls between two ``aclk`` edges is therefore still seen by the AXI side, and no command is executed twice.

The AXI front end drops its ready outputs at the first ``aclk`` edge at which ``rst_n`` is low or the hold flag is set, and
raises them again within eight ``clk`` cycles after the reset ends. A transfer can still be taken at the first ``aclk`` edge at or
after the reset's first ``clk`` edge, because under the 50% output budget of the AXI port the ready for that edge is settled at
the ``clk`` edge before it. Such a transfer completes with SLVERR and has no effect. The exception is a reset of one ``clk``
cycle between two ``aclk`` edges, which has ended by that edge, so the transfer is taken in the first cycle after the reset and
is executed. The ready outputs drop as stated here in revision 1.2 and the four-lane part, and the integration notes
(integration.rst, Revision 1.2) give the edge at which they drop in release 1.0 and revision 1.1.

A transfer accepted at ``aclk`` edge ``a`` completes with SLVERR when ``rst_n`` is low at the ``clk`` edge ``a`` or at the
``clk`` edge after it, or when a core reset comes before the core has answered it. Otherwise it is executed. For a write,
``a`` is the earlier of its address and data handshakes. The hold flag clears only after ``rst_n`` has been high for two
``clk`` edges, so that a transfer accepted in the middle of a reset of one cycle is not executed. A transfer cut because
``rst_n`` is low at ``a`` or at the edge after it is never sent to the core and has no effect. Any other SLVERR caused by a
core reset means that the command may or may not have taken effect. A register write is undone by the reset in any case. An
SRAM entry addressed by a rule or descriptor write holds the old or the new word, and software must write it again.

AXI reset
~~~~~~~~~

``s_axi_aresetn`` is synchronous to ``aclk`` and active low. It clears only the AXI front end. The ready and valid registers of
the five channels are cleared at the first ``aclk`` edge with ``s_axi_aresetn`` low. The rest of the front end is cleared one
``aclk`` cycle later, and no command is sent to the core from the first such edge on. A transfer whose handshake falls on that
first edge is therefore dropped without a response. The core sees the AXI reset as a level, and while it is seen the core holds
its acknowledge toggle clear. A command that the core has already started (a table write in the lane pipeline, or a commit)
completes, and its response is lost. One that has not started is dropped.

After either reset ends, every port takes a transfer that is offered in the first cycle. The key port accepts it at the first
``clk`` edge with ``rst_n`` high. The AXI ready outputs rise at the first ``aclk`` edge with ``s_axi_aresetn`` high, so a
transfer offered from then on is taken at the next ``aclk`` edge. After a core reset they rise within eight ``clk`` cycles of
the first edge with ``rst_n`` high, as stated above. After a scan shift both resets must be applied, because chain 7 leaves the
AXI front end in an arbitrary state.

Scan and clock gating
---------------------

The design has full scan with eight chains of the kit's ``SDFH`` flops, swapped in and stitched after placement. Chains 0 to 6
hold the ``clk`` flops, balanced and ordered by location, and chain 7 holds the ``aclk`` flops, so no chain mixes clocks. In shift
mode both clocks run at 10 ns and ``scan_en`` is 1. The RTL declares ``scan_in`` and ``scan_out`` with ``scan_out`` tied low.

Clock gates are the kit's ``ICGx1`` behind the ``clock_gate`` wrapper, with the test enable on ``scan_en`` so that every gate
passes its clock in shift mode. They gate the key store entries, the staging registers and the sorted lists. Every reset is
synchronous, and SRAM contents are lost in a shift.

Physical design
---------------

Outline
~~~~~~~

The block is an L: a box of 1.3 to 1, wider than tall, with its north-east quarter notched out for the connection-tracking
block, so the L covers three quarters of the box. Its core area is the standard-cell area after scan plus the macro area of
the frozen netlist, divided by the starting utilization of 52%. The outline is fixed at RTL freeze, and the floorplan stage
draws the dimensions below. The floorplan check fails when the netlist no longer fills the L to 52% within one point.

=============================================== ======================================
Figure (frozen netlist, run route_2)            Value
=============================================== ======================================
standard cells after scan                       7,960 um2
macros (6 x 256x128, 6 x 256x64, 3 x 64x256)    17,308.6 um2
core area of the L at 52%                       48,593 um2 wanted, 48,500.5 um2 drawn
core box                                        290.196 x 223.020 um
notch                                           145.098 x 111.780 um
die, with a 1.08 um margin                      292.356 x 225.180 um, six corners
die area                                        49,613.7 um2 (bounding box 65,832.7 um2)
=============================================== ======================================

Widths are rounded to the 0.054 um site and heights to pairs of rows, so the drawn L is a little smaller than the wanted area.
The die is a polygon, and rows are cut only inside the L.

Regions and macros
~~~~~~~~~~~~~~~~~~

The south-west quarter is the hub. It holds the key ingress at the west edge, the key store, the scheduler and the sorted
lists in its middle, and the AXI front end and the CSRs at the south edge. The north arm holds the ways of lanes 0 and 1, and
the east arm the ways of lane 2 and the result egress at the east edge, below the notch.

Macros keep the orientation of their bit cells (R0, MX, MY or R180, never a quarter turn), so each way macro stands as a column
84 um or 42 um tall with its pins on a long edge. A lane is three columns: its two key macros, and its two rest macros stacked
in a third column. In R0 the pins face west and in MY east, so columns are paired back to back and pin edges face each other
across channels that hold the lane's compare logic. The north arm has six columns, from west to east lane 0 key0 (MY), channel,
lane 0 key1 (R0), lane 0 rest (MY), channel, lane 1 rest (R0), lane 1 key0 (MY), channel, lane 1 key1 (R0). It stands flush
with the west and north core edges. Lane 2 takes the outer three columns of the east arm, flush with the south and east edges,
with its rest column facing the hub. The channels are as wide as the arm allows, 14.85 um at this outline.

The descriptor macros of lanes 0 and 1 face each other across a channel in line with the north arm's middle channel, below the
arm, so that each lane front sits between its descriptor and its ways. The descriptor of lane 2 stands against the east arm and
faces west into the hub. Every macro has a 1.08 um halo and a soft placement blockage 3.24 um deep in front of its pin edge for
pin access. Rows shorter than 10 um beside a macro are removed, since they would get no taps.

Pins
~~~~

=========================================== ====== ======== =====================================================
Pins                                        Count  Layer    Place
=========================================== ====== ======== =====================================================
``key_*``, ``rst_n``                        179    M4       west edge, below the notch height
``res_*``                                   50     M4       east edge, between the lane 2 columns and the notch
``s_axi_*``, ``clk``, ``scan_*``            140    M5       south edge, west of the descriptor macros
=========================================== ====== ======== =====================================================

Pins are spread evenly on the layer's tracks along their span, 5 um from its ends.

Power grid
~~~~~~~~~~

The rails run on M1 and M2 along the rows. Straps run on M5 and M6 at a 5.4 um pitch over the cells, and on M7, M8 and M9 at a
21.6 um pitch, with the supply pins on M9. The macros' supply pins are horizontal M4 stripes, which the vertical M5 straps cross
and join by M4 to M5 vias. Vias between M6 and M7 and between M8 and M9 use the cut pitches that the ASAP7 deck needs (0.078
and 0.114 um). Signals route on M1 to M7.

Clock tree
~~~~~~~~~~

The ``clk`` register trees are built by the tree builder from the clock port, with the SRAM clock pins taken off the net and
the levels balanced across the clock gates. Every register hangs on a leaf net: one that the tree builder leaves on a net
that also drives the next level's buffers, and so a buffer earlier than its neighbours, is moved to the leaf net of the
nearest buffer below it, and the tree stage fails if one is left. The SRAMs form six groups: the four way macros of each lane, and each lane's
descriptor macro. Each group has a trunk of its own from the clock port, with SLVT ``BUFx16f`` buffers at most 130 um apart,
and a buffer in front of each SRAM clock pin.

The SRAM clock pins are clocked ahead of the registers' mean early arrival, so that their 50 ps input hold (55 ps with the
10% derate) is met without hold buffers on their input pins. Every group ends 70 to 90 ps ahead at the fast corner, derates
in. A group further ahead takes RVT ``BUFx2`` delay buffers at its trunk's head. Only where a group cannot reach 70 ps
straight from the port are SLVT ``BUFx4`` buffers put in series at the register trees' root, after the trunks branch off.
The SRAMs' one view reads the same at every corner, while the trees slow down, so the offset is larger at the slow corner,
and the SRAMs' read paths lose that much hold margin. RVT delays grow more than the register trees from the fast to the
slow corner, and SLVT delays less, which keeps the slow-corner offset of the near groups close to 100 ps. The far way
groups of lanes 1 and 2, whose clock pins lie more than 300 um of wire from the port, have no delay of their own and reach
about 150 to 180 ps at the slow corner. The paths into the SRAMs lose the offset and the read paths gain it, which the D1
and B3 stages can afford.

The ``aclk`` tree is balanced to the ``clk`` tree by ``BUFx2`` buffers in series at its root. Clock wires are estimated and
routed on M4 to M7.

Every register on a port path must be clocked within 5% of the period of the ``clk`` registers' mean arrival at every
corner; the ECO's 1,000 ps gives the tighter bar, 50 ps, which the base's tree must meet because the ECO leaves it as it
is. After the repair after routing, a clock trim stage measures the registers on port paths on the extracted wires and
gives the clock driver of any register more than 45 ps from the mean the next faster threshold (late) or slower one
(early). A leaf buffer with no threshold left passes the swap to the branch buffer above it. The swap keeps the buffer's
outline, pins and wires. The stage fails if a register stays over 45 ps or if setup
or hold misses in either mode afterwards.

Scan and thresholds
~~~~~~~~~~~~~~~~~~~

After synthesis every flop is swapped for the kit's ``SDFHx1`` scan flop. After global placement the chains are stitched by
location, so that placement and repair see them. Once the clock trees stand they are stitched again from the trees' leaves.
The leaves of each clock are taken in a serpentine of their centres and cut into chains of balanced length, seven on
``clk`` and one (chain 7) on ``aclk``. Within a chain the leaves follow from the latest clock arrival at the fast corner to
the earliest, and the flops of a leaf follow each other, so every link between leaves launches no earlier than it captures
and shift needs no hold buffers. No chain ends on the first register of a crossing. The first register of each chain
takes its scan input from a port and sits on the latest leaf, so its input hold is the hardest of the port paths and its
clock is the latest of the port registers, which the clock trim above brings within the bar. ``SDFHx1`` has only an inverted output,
so a chain of odd length inverts its data. LVT is used for the flops, the clock tree and most logic. SLVT is used for the
SRAM clock trunks and the register trees' root delay, and otherwise only where repair needs it, and is kept at or below 25%
of cells in the base, leaving room under the specification's 35% for the ECO. RVT serves the hold buffers, the HB delay cells, the cells slowed for hold and the SRAM
trunks' delay buffers.

Routing and the repair after it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is first repaired once the tree stands, with ``scan_en`` at each mode's value. Each cell on a failing hold path,
flops and clock cells aside, takes the next slower threshold while its setup slack stays over 30 ps, and buffers mend what
is left. That repair may use the kit's HB delay cells (RVT), which the platform bars with the other ``*xp*`` cells, since
one gives the delay of several buffers. Later repairs use RVT buffers only, because an HB4xp67 takes about 115 ps at the
slow corner, which broke setup on ``rst_n``'s paths when global routing's repair could take it (runs/hold_1). The inputs'
minimum delay counts from a register near the mean clock arrival with no reconvergence credit, so the derates act on both
clock paths in full, and every input register clocked 20 ps or more after the mean needs hold delay.

Global routing repairs hold on its estimate, calibrated per layer against an extraction, with a 10 ps margin. After the
detailed route the wires are extracted and repaired: slew misses first by a faster threshold on the driver, then setup by
threshold swaps, then hold by slower thresholds on the path and only then by buffers. A repair of threshold swaps alone
is applied to the routed database in place and routes nothing. A repair that adds or moves cells adds 5 ps of hold margin,
and the whole block is then routed again from its guides with the main route's settings; a second repair on the new route
may only swap thresholds. A route of a few opened nets on the routed database, with every standing net held as a special
net and squares of metal on the held corners that the router does not keep corner spacing from (``make reroute-check``,
``flow/route_held.tcl``), passes the router and sign-off's routing and DRC checks for 8 nets of the final database, but
did not settle for the 77 nets that the repair after routing opens among its new cells (runs/reroute_3), so the flow
does not use it.

Timing budgets
~~~~~~~~~~~~~~

============================================ ============ ============
Item                                         Base         ECO
============================================ ============ ============
``clk`` period                               1,040 ps     1,000 ps
setup uncertainty, ``clk``                   31.2 ps      31.2 ps
setup uncertainty, ``aclk``                  62.4 ps      62.4 ps
hold uncertainty                             8 ps         8 ps
derates, cells and nets                      5%           5%
derates, SRAMs (typical view only)           10%          10%
SRAM read, derated                           240 ps       240 ps
key port inside the block                    572 ps       550 ps
result port inside the block                 624 ps       600 ps
AXI4-Lite port inside the block              1,040 ps     1,000 ps
``rst_n`` inside the block                   728 ps       700 ps
============================================ ============ ============

The ECO keeps the base's uncertainty because its configuration includes the base limits. Each pipeline stage is planned for at
most 700 ps of logic and wire at the slow corner, so the 1,000 ps ECO leaves about 230 ps for the register, the uncertainty
and the clock skew. A long hop is one full cycle for at most 300 um of buffered wire on M5 to M7, which covers the longest hop
of this outline, from the hub to the far end of the north arm.

Timing ECO
~~~~~~~~~~

The ECO raises the core clock to 1,000 ps (``aclk`` to 2,000 ps) on the routed base database, ``6_final.odb``. The RTL, the
flow's stages and the base constraints are unchanged, so ``make`` rebuilds the base exactly, and the ECO's constraints are
kept apart in ``eco/``. Only the functional mode's clocks move. Shift mode runs at the tester's rate as before.

A round may resize, swap the threshold of, buffer or move cells. The outline, pins, macros, power grid and clock-tree
structure are frozen, and a clock buffer may only be resized. At most 5% of the base's placed cells (3,014 of 60,291 in route_8) may
change, and at most 1% of its cell area (84.61 um2) may be added. The ECO's sign-off configuration,
``signoff/perlite_eco.toml``, holds the same limits as the base, the ECO's own goals for these two bounds and the period,
and a frozen table against the base database.

The first round swaps thresholds only. A cell's LVT, SLVT and RVT twins share their outline and pin shapes and differ only in
the implant layers, so a swap in place leaves every wire and via valid and needs no routing. The swaps are chosen by the
resizer on the base's extracted wires, with a setup margin of 10 ps at the slow corner, and are applied to the untouched base
database in a session of their own. The stage then checks that every change is a swap in place, that every routed net keeps
its wires, and that hold is met in both modes at the fast corner, and stops otherwise. Because a swap to SLVT only speeds a
cell up, a hold miss is not repaired inside the round: it would call for buffers and a routed change.

Revision 1.1: counter clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 1.1 adds a clear of the statistics counters, so that software can clear them while the block classifies traffic.
Opcode 3 of ``COMMAND``, written with all four byte strobes, clears ``KEYS``, ``HITS``, ``MISSES`` and every ``PROBESn``
and ``WASTEDn`` at the ``clk`` edge at which the core executes it, and is answered OKAY. An event in that cycle is counted
after the clear, so the counter reads 1. The clear is decoded from the existing command start, so it adds no register,
port, SRAM, clock gate or crossing, and a commit in progress neither blocks it nor is affected by it. The ``ID`` register's
revision field (bits 15:8) reads 2. The interface gives the outcomes where a clear meets other requests.

Release 1.0's RTL, bench and flow stay as they are, so ``make`` still rebuilds its databases. The 1.1 changes to the RTL
and the bench are patches (``eco/rev1_1_rtl.patch``, ``eco/rev1_1_bench.patch``) that ``make rev1_1-sources`` applies to
copies in ``build/rev1_1/``, and ``eco/design_1_1.json`` lists the patched copies. The patched RTL is synthesized in the
build only as the reference of the equivalence check.

The layout of 1.1 is a functional ECO on release 1.0's final database. ``flow/clear_edit.tcl`` finds each object by its
name in that database and makes point edits:

* a gate at the D pin of each counter bit: an AND with the low-active clear for bits 1 to 31, and for bit 0 a XOR of D with
  the clear AND the bit, which gives the event, since D is the event XOR the bit;
* the clear, decoded from the flops behind the command start (request and acknowledge toggles, the table, reset and AXI
  reset flags, the request's address, write flag, strobes and opcode), gated by ``rst_n`` so that the core reset keeps
  priority, and buffered through three branch and 18 leaf buffers, each leaf for 16 counter bits;
* a gate at the D pin of the response code's upper bit, so that the clear is answered OKAY;
* one term for each ``ID`` bit that changes: bit 8 falls and bit 9 rises on a read of word 0.

These are 334 cells. Each is placed where its flop stands and legalized with every other cell locked, into room taken out
of the fill over the register block (76 to 122 um by 1 to 28 um). The nets on the new cells are routed with every standing
net held (``flow/route_held.tcl``) in one route of at most 30 minutes, and the whole block is routed again from its guides
where markers remain. Timing is then repaired by threshold swaps alone, the fill is put back, and the timing ECO of release
1.0 (``flow/eco.tcl``) runs again on the result for 1.1 at 1,000 ps. Sign-off holds the 1.1 base to release 1.0's ports,
pins, outline, clock tree, placement (fill aside) and grid layers M8, M9, V7 and V8, with at most 1,205 cells changed and
84.6 um2 of cell area added (``signoff/perlite11.toml``), and the 1.1 ECO to the 1.1 base as the 1.0 ECO is held to its base
(``signoff/perlite11_eco.toml``).

Four-lane part
--------------

The four-lane part ``perlite4`` holds 2,048 rules in 20 SRAMs, the memory plan of the requirements, for pipelines with
larger rule sets. It has revision 1.2's function, ports, clocks, modes and targets at ``LANES`` = 4, so ``ID`` reads
``0x5041_0204``, and it ships as the three-lane part does: a base at 1,040 ps and a timing ECO at 1,000 ps within the ECO
limits. Its top module is ``perlite4``, so that the netlist, DEF, SPEF, GDS top cell, LEF macro and Liberty cell carry one
name and a top can hold both parts.

Source
~~~~~~

The part is built from revision 1.2's sources with the patches in ``perlite4/``: ``rtl.patch`` renames the top and sets
four lanes, and changes two units where the larger block would not meet its placement budget (below); ``bench.patch`` runs
the 1.1 bench at four lanes on the cases in ``tests/cases/perlite4/``; ``flow.patch`` names the top in the flow;
``settings.tcl`` holds the outline and the repair margins, and the flow patch carries the part's closure (below);
``handoff.patch`` names every hand-off view ``perlite4`` and ``eco.patch`` holds the clock tree in the timing ECO.
``make perlite4-sources`` writes the patched tree to
``build/perlite4/``, where the released Makefile and flow run it into ``build/flow4/``. Releases 1.0 and 1.1 are built from
their own files, which the part does not change, and ``make release-keys`` in CI compares every stage key of both releases
with ``runs/release_keys.txt``.

The two RTL changes keep every port's behaviour cycle for cycle:

* The scheduler reads the list entry that follows a returning probe through an index register. The index is formed one cycle
  ahead, from the context in stage R5 and its count of completed probes, with a result of the same context returning in
  that cycle counted in. Before, the index was decoded from the returning probe in U6, so the decode, the list's 32-way
  select and the context's priority register lay in one cycle across the hub (+15.3 ps at placement, run placed_4a).
* Each statistics counter steps in two 16-bit halves, and a registered flag tells that the low half is about to wrap, so a
  count event from the scheduler crosses a 16-bit increment instead of a 32-bit one (+48.4 ps at placement, run placed_4a).

No stage is added, so a probe still takes at most nine cycles from issue to the stop decision and the sustained workload
keeps its rate.

Size and outline
~~~~~~~~~~~~~~~~

=============================================== ======================================
Figure (four-lane netlist, run placed_4a)       Value
=============================================== ======================================
synthesized cells                               72,065
standard cells after scan                       9,818.1 um2
macros (8 x 256x128, 8 x 256x64, 4 x 64x256)    23,078.2 um2
core area of the L at 52%                       63,262 um2 wanted, 63,119.6 um2 drawn
core box                                        331.128 x 254.340 um
notch                                           165.564 x 127.440 um
die, with a 1.08 um margin                      333.288 x 256.500 um, six corners
die area                                        64,388.9 um2 (bounding box 85,488.4 um2)
=============================================== ======================================

The box is 1.3 to 1, its height rounded down to pairs of rows and its width to the site, and the notch is half of each.
With the two RTL changes the netlist after scan holds 9,963.2 um2 of cells (run placed_4c), which fills the L to 52.3%, and
the floorplan check holds it to 52% within one point.

Floorplan
~~~~~~~~~

The floorplan is the three-lane part's at four lanes, as the macro script places it from the lanes it finds. The north
arm holds lanes 0 and 1 in six columns, flush with the west and north core edges. The east arm holds lanes 2 and 3 in six
columns, flush with the south and east edges, and the result egress stands at the east edge below the notch. The
descriptor macros of lanes 0 and 1 face each other below the north arm, and those of lanes 2 and 3 stand against the east
arm, facing the hub, one above the other and 0.288 um (six M4 tracks) apart as the stacked rest macros are, because the
upper macro's lowest pin lies 0.048 um above its edge. Channels between facing pin edges are 16.2 um wide. Halos, pin-access blockages, the grid pattern
with supply pins on M9 and the eight scan chains (seven of about 1,500 ``clk`` flops and one of the ``aclk`` flops) carry
over. Pins keep their edges, layers and order, spread over their spans: 179 on the west edge in 119.1 um, 50 on the east
edge in 35.7 um and 140 on the south edge in 139.9 um.

Clock plan and budgets
~~~~~~~~~~~~~~~~~~~~~~

The clock tree follows the three-lane part's plan with eight SRAM groups, the ways of each lane and each lane's
descriptor, each with its own trunk from the clock port and the same offset ahead of the registers, so that no SRAM input
takes a hold buffer. Every SRAM must sit 70 to 90 ps ahead of the registers' mean early arrival at the fast corner on the
final wires. The tree stage sets each group's offset on its estimate, and the clock trim after routing brings each SRAM into
the window by threshold swaps of its own leaf buffer and then of the buffers above it.

The ECO cannot move a clock arrival, and its port-skew bar is 50 ps, so every register on a port path must already sit
within 45 ps of the registers' mean arrival at the slow and at the fast corner in the base. The tree builder balances the
clock gates' branches only coarsely, so the tree stage gives a gate whose registers sit more than 20 ps ahead of the mean at
the slow corner, or 12 ps at the fast corner, a delay buffer in front of its clock pin, one a round, until none is early.
The clock trim after routing then swaps the threshold of the leaf buffer of any register still over 45 ps, and the flow
stops when one is left over it.

Timing budgets are the three-lane part's (above). Because the three-lane base lost 81 ps between detailed placement and
sign-off, placed timing at the slow corner, with scan flops, clock gates, derates and uncertainty in and ideal clocks, must
show at least +80 ps at 1,040 ps before the first detailed route. Every repair before routing keeps 80 ps of setup
margin for the estimates' error. The repair on the extracted wires keeps none, as in the three-lane part, because a repair
there that goes beyond threshold swaps costs a second route of the whole block.

The base keeps two margins for the ECO, whose round swaps thresholds only:

============================================== ============ ==================================================
Margin in the base at 1,040 ps                 Value        Reason
============================================== ============ ==================================================
hold, both modes, fast corner                  +3 ps        a swap moves hold, and the round has no hold repair
setup of every ``rst_n`` path, slow corner     +38 ps       the 30% input delay takes 28 ps at 1,000 ps, and
                                                            the round adds 10 ps of margin
============================================== ============ ==================================================

Hold repair before routing keeps 18 ps of margin, because hold fell by 12 ps from the global route's estimate to the
extracted wires in the first pass, and the repair after routing keeps 4 ps, slower thresholds first. Hold repair leaves the
``rst_n`` buffer tree alone and mends reset hold at the registers, since a delay on the tree falls on all 10,000 reset
paths. The flow stops after the clock trim when either margin is not met.
