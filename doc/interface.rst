Perlite-ACL interface
=====================

This document states what is seen at the ports and registers of ``perlite``. The lookup function, the scheduling rules and the
reset behaviour are defined in spec.rst. It serves release 1.0 and revisions 1.1 and 1.2. Revision 1.1 adds a command that
clears the counters, and revision 1.2 keeps it and drops the AXI ready outputs earlier in a core reset. Behaviour that not
every revision has is marked with the revision that brings it in, and holds for the later revisions as well. The four-lane part
``perlite4`` has revision 1.2's ports, registers and behaviour at ``LANES`` = 4, so its registers of lane 3 answer as those of
the other lanes.

Ports
-----

Key port
~~~~~~~~

=============== ===== ====== =================================================================
Port            Dir   Width  Meaning
=============== ===== ====== =================================================================
``key_valid``   in    1      a key is offered
``key_ready``   out   1      the block accepts a key; low while ``rst_n`` is low
``key_data``    in    160    the key
``key_tag``     in    16     returned unchanged with the key's result
=============== ===== ====== =================================================================

A key is accepted at a ``clk`` edge where ``key_valid`` and ``key_ready`` are both high. ``key_data`` and ``key_tag`` are sampled
at that edge. ``key_ready`` may fall while ``key_valid`` is high. It falls when all contexts and the two-entry ingress buffer are
in use, and while a commit is in progress.

Result port
~~~~~~~~~~~

=============== ===== ====== =================================================================
Port            Dir   Width  Meaning
=============== ===== ====== =================================================================
``res_valid``   out   1      a result is offered
``res_ready``   in    1      the action stage takes the result
``res_tag``     out   16     the key's tag
``res_hit``     out   1      a rule matched
``res_rule``    out   15     rule ID of the best match, 0 on a miss
``res_prio``    out   16     priority of the best match, 0 on a miss
=============== ===== ====== =================================================================

A result is delivered at a ``clk`` edge where ``res_valid`` and ``res_ready`` are both high. While ``res_valid`` is high and
``res_ready`` is low, the result outputs hold. Results leave in retirement order, which need not be the order of the keys, and
are matched to keys by tag. Tags are not checked for uniqueness.

AXI4-Lite port
~~~~~~~~~~~~~~

The port is an AXI4-Lite slave on ``s_axi_aclk`` with 16 address bits and 32 data bits. ``s_axi_awprot``, ``s_axi_arprot`` and
the two low address bits are ignored. It holds one write and one read at a time. ``s_axi_awready`` and ``s_axi_wready`` are
high while no write address or write data is held, and ``s_axi_arready`` while no read is held. A write address and write data
are held until the write's response handshake, and a read until its response handshake. A write is executed once both its
address and data have been accepted, in either order. When a complete write and a read are both waiting for the core, the write
is sent first. A read that is sent after a write therefore returns the value that the write left.

============ ========= =========================================================================
Response     Code      Cause
============ ========= =========================================================================
OKAY         ``2'b00`` the access was executed
SLVERR       ``2'b10`` a table command for a lane whose commit has not finished; a command
                       write with ``s_axi_wstrb`` other than ``4'hf``; opcode 3 in release 1.0;
                       a table command for a lane at or above ``LANES``; a transfer cut by a
                       core reset
DECERR       ``2'b11`` an address outside the register map; the access has no effect and a read
                       returns 0
============ ========= =========================================================================

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ====== ===============================================================
Port               Dir   Width  Meaning
================== ===== ====== ===============================================================
``clk``            in    1      core clock
``rst_n``          in    1      core reset, synchronous to ``clk``, active low
``s_axi_aclk``     in    1      AXI clock, half the rate of ``clk``, rising edges aligned
``s_axi_aresetn``  in    1      AXI reset, synchronous to ``s_axi_aclk``, active low
``scan_en``        in    1      scan shift enable, 0 in functional mode
``scan_in``        in    8      scan chain inputs
``scan_out``       out   8      scan chain outputs, tied low in the RTL
================== ===== ====== ===============================================================

Registers
---------

Every register is 32 bits at a word-aligned address. Byte strobes apply to the staging registers. Writes to read-only registers
are ignored and answered with OKAY. Reads of the command register return 0. All registers reset with the core reset.

============ ============== ===== ==================================================================
Address      Name           Type  Contents
============ ============== ===== ==================================================================
``0x0000``   ``ID``         RO    ``0x5041`` in bits 31:16, the revision in bits 15:8 (1 in release
                                  1.0, 2 in revisions 1.1 and 1.2) and ``LANES`` in bits 7:0, so
                                  ``0x5041_0103`` and ``0x5041_0203`` with three lanes, and
                                  ``0x5041_0204`` in the four-lane part
``0x0004``   ``STATUS``     RO    bits 3:0 commit busy per lane, bits 7:4 active copy per lane.
                                  Other bits read 0, including those of missing lanes.
``0x0008``   ``COMMAND``    WO    starts a table command, or a counter clear in revision 1.1; fields
                                  below
``0x000c``   ``LIST_COUNT`` RO    valid subtables in each lane's list, 6 bits per lane at bits
                                  ``8*lane + 5 : 8*lane``, not defined for a lane whose busy bit
                                  is set. Other bits read 0, including those of missing lanes.
``0x0040``   ``RULE_KEY0``  RW    masked key bits 31:0 of the staged rule
...          ...            RW    ``RULE_KEYn`` at ``0x0040 + 4*n`` holds bits ``32*n + 31 : 32*n``
``0x0050``   ``RULE_KEY4``  RW    masked key bits 159:128
``0x0054``   ``RULE_META``  RW    bits 15:0 priority, bits 30:16 rule ID, bit 31 valid
``0x0080``   ``DESC0``      RW    descriptor bits 31:0 of the staged descriptor
...          ...            RW    ``DESCn`` at ``0x0080 + 4*n`` holds bits ``32*n + 31 : 32*n``
``0x009c``   ``DESC7``      RW    descriptor bits 255:224
``0x0100``   ``KEYS``       RO    keys accepted at the key port
``0x0104``   ``HITS``       RO    results retired with a match
``0x0108``   ``MISSES``     RO    results retired without a match
``0x0110``   ``PROBES0``    RO    probes issued by lane 0; lane ``n`` at ``0x0110 + 8*n``
``0x0114``   ``WASTED0``    RO    wasted probes of lane 0; lane ``n`` at ``0x0114 + 8*n``
============ ============== ===== ==================================================================

Counters are 32 bits and wrap. They are cleared by the core reset, and in revision 1.1 also by the clear counters command.
``KEYS`` counts at the edge that accepts a key, ``HITS`` and ``MISSES`` when a context retires, ``PROBESn`` when a probe is
issued and ``WASTEDn`` when a wasted probe reaches the merge stage. A table write is not a probe. With ``LANES`` below 4, the
registers of the missing lanes answer DECERR.

Command register
~~~~~~~~~~~~~~~~

=========== ============ ==========================================================================
Bits        Field        Meaning
=========== ============ ==========================================================================
1:0         ``opcode``   0 write rule, 1 write descriptor, 2 commit, 3 clear counters (revision 1.1;
                         SLVERR in 1.0)
3:2         ``lane``     lane number
4           ``way``      way of a rule write
15:8        ``bucket``   bucket of a rule write
20:16       ``subtable`` subtable number of a descriptor write
=========== ============ ==========================================================================

A rule write stores ``RULE_KEY0`` to ``RULE_KEY3`` into the way's key memory and ``{RULE_META, RULE_KEY4}`` into its rest memory,
at the given bucket. A descriptor write stores ``DESC0`` to ``DESC7`` at the given subtable of the lane's inactive copy. A commit
starts the commit of the lane. The response of a rule or descriptor write comes after the memory write, and that of a commit once
the commit has started. Other fields are ignored.

In revision 1.1, clear counters sets ``KEYS``, ``HITS``, ``MISSES`` and every ``PROBESn`` and ``WASTEDn`` to 0 at the ``clk``
edge at which the core executes it, and is answered OKAY after that edge. Every field but the opcode is ignored, the lane field
included, so the command is never refused for a lane.

Where requests meet
-------------------

=================================================== ================================================================
Requests                                            Outcome
=================================================== ================================================================
a table write and a probe for one lane in one cycle the write takes the slot and the probe waits a cycle
a rule write and a probe of the same bucket         a probe issued before the write's slot sees the old rule, one
                                                    issued after sees the new; keys accepted after the write
                                                    response see the new rule
a descriptor write and lookups                      no effect on lookups until a commit, since the inactive copy is
                                                    written
a descriptor write or commit while the lane's       SLVERR and no effect
commit is in progress
a commit under result back-pressure                 response at once, busy until every context is free; key
                                                    admission stops and resumes when the commit finishes
commits of two lanes in progress together           both wait for the same free contexts and finish independently
keys around a commit                                a key accepted before the commit's response uses the old or the
                                                    new copy, a key accepted after it uses the new copy
an AXI read and write waiting together              the write is sent to the core first
an AXI write with address before data, or after     executed when both have been accepted
a read of a counter while it counts                 the value at the ``clk`` edge at which the core executed the read
a key in the first cycle after the core reset       accepted, and a miss until the next commit
an AXI transfer in the first cycle after either     accepted and executed
reset
a core reset during an AXI command                  SLVERR unless the core acknowledged before the reset; an addressed
                                                    SRAM entry holds the old or the new word
the AXI ready outputs in a core reset (1.2)         low from the first ``aclk`` edge at which ``rst_n`` is low or the
                                                    hold flag is set, until they rise after the reset (spec.rst,
                                                    Core reset)
an AXI transfer offered at the first ``aclk`` edge  accepted, because under the 50% output budget of the AXI port the
at or after the first ``clk`` edge of a core reset  ready for that edge is settled at the ``clk`` edge before it. It
                                                    completes with SLVERR and has no effect, except after a reset of
                                                    one ``clk`` cycle between two ``aclk`` edges, which has ended by
                                                    that edge, so the transfer is executed.
an AXI reset during an AXI command                  no response; a started table write or commit completes
a transfer whose handshake falls on the first       dropped, no response, no effect
``aclk`` edge with ``s_axi_aresetn`` low
a clear and a counter event in one cycle (1.1)      the event is counted after the clear, so the counter reads 1
a clear while a lane's commit is in progress (1.1)  OKAY, the counters are cleared and the commit goes on unchanged
a clear with ``s_axi_wstrb`` other than ``4'hf``    SLVERR and no effect
(1.1)
keys and probes in flight at a clear (1.1)          counted when they finish: a key accepted before the clear and
                                                    retired after it counts in ``HITS`` or ``MISSES`` but not in
                                                    ``KEYS``, and a probe issued before it and wasted after it counts
                                                    in ``WASTEDn`` but not in ``PROBESn``, so ``HITS`` plus
                                                    ``MISSES`` can exceed ``KEYS`` and ``WASTEDn`` can exceed
                                                    ``PROBESn``; a result retired before the clear and delivered after
                                                    it is not counted again
an AXI reset after the core has executed a clear    the clear is done, no response, as for a table command
(1.1)
a core reset around a clear (1.1)                   every counter is 0 when the reset ends, whether or not the clear
                                                    ran; a clear cut by the reset before the core acknowledged it
                                                    gets SLVERR, as other commands do
=================================================== ================================================================
