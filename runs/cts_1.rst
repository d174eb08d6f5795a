cts_1: where the SRAM clock comes from
======================================

The first clock trees were built on the four-lane placement (placed_3) in a scratch folder, to
decide how the SRAM clock pins are clocked ahead of the registers. The target is at least 55 ps
at the fast corner, counted from the registers' mean early arrival to each SRAM's late
arrival, so that the 5% derates and the SRAMs' 10% are in it.

Register tree
-------------

With the SRAM clock pins disconnected, ``clock_tree_synthesis`` with LVT ``BUFx4``, ``BUFx8``
and ``BUFx12`` and the clock wire on M5 built::

  clock  corner    sinks  mean (ps)   min (ps)   max (ps)  skew (ps)
  clk    slow     10486      422.3      379.1      455.0       75.9
  clk    fast     10486      257.6      228.5      290.6       62.1
  aclk   slow       130      184.7      181.6      187.5        6.0
  aclk   fast       130       99.8       97.0      102.5        5.6

Its own wire repair took SLVT ``BUFx6f`` for the root wire, so SLVT is now barred while the tree
is built.

SRAM clock
----------

Four ways were tried, each judged by the offset at the fast corner.

.. list-table::
   :header-rows: 1

   * - Way
     - Result
   * - SRAM pins on the nearest register tree net early enough
     - no tree net lies within 60 um of the north arm's far SRAMs; the nearest is a leaf at 316 ps
   * - one buffer in front of the SRAMs, built by the tree builder with the registers
     - balanced like a clock gate: 123 delay buffers, registers at 493 ps mean, SRAMs up to 499 ps late
   * - a second ``clock_tree_synthesis -clk_nets`` for the SRAM net
     - stops with ``[ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023``
   * - one SRAM net from the port, long wires buffered by ``repair_clock_nets``
     - SRAMs -74 to +140 ps ahead; the east arm is 330 ps from the port
   * - a trunk of ``BUFx12`` every 80 um to each group, fed from the port
     - way groups only 2 to 33 ps ahead, desc groups about 100 ps

The far way groups lie about 400 um of wire from the clock port, as far as the farthest
registers, and a buffered M5 wire costs about 0.35 ps/um at the fast corner, so no trunk gets
there ahead of the registers' mean. The flow therefore adds delay buffers at the register
trees' root, after the SRAM trunks branch off, until the latest group is ahead by the wanted
offset, and then moves each group's feed down the register tree while it stays ahead. The
``aclk`` tree gets delay buffers at its root until its mean meets the ``clk`` tree's.
