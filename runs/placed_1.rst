placed_1: first placement of the RTL
====================================

The first synthesis of the full RTL (four lanes) was taken through the floorplan, macro and
pin placement, taps, grid, scan flop swap, timing-driven global placement, repair and
detailed placement with ``make ci-flow``. It decided the outline and showed that the
floorplan and the flow's checks hold at full size.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (Yosys, with 6,011 synthesis buffers)
     - 70,188
   * - Flip-flops
     - 10,552 (all DFFHQNx1, swapped for SDFHx1)
   * - Clock gates
     - 150 ICGx1
   * - Standard-cell area after the scan swap
     - 9,633 um2
   * - Macro area
     - 23,078 um2

The count is well above the plan's 41,000 synthesized cells. The flops alone are close to
the estimate of 10,300, so the excess is logic: the empty adder map and ``-noabc`` give ripple
counters and linear OR chains (the 32-bit counters and the way compare, see below).

Outline
-------

``flow/floorplan.tcl`` sized the L at 52% from these areas::

  floorplan: cells 9633.0 um2, macros 23078.2 um2, target core 62906.1 um2 at 0.52
  floorplan: box 330.210 x 253.800 um, notch 165.132 x 126.900 um, L 62852.0 um2, utilization 0.520

Each arm is 165 um wide, and the six way columns with three 16.2 um channels take 149 um.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds (8 threads)
     - WNS (ps)
   * - synthesis
     - 98
     -
   * - scan swap to power grid
     - 12
     -
   * - global placement
     - 199
     - +12.7
   * - repair
     - 57
     - +12.7
   * - detailed placement
     - 27
     - +10.7

Placed cells were 69,880 (taps and macros aside), with 8,358 taps, no SLVT cell and 920
RVT cells (port buffers and repair buffers). Utilization after placement was 52.6% of the L.
The flow check, ``scripts/check_floorplan.tcl`` and ``signoff run --early`` passed; the early
run judged 27,090 endpoints and noted the 10,552 unstitched scan inputs.

The worst path came in on ``rst_n`` (40% budget) and crossed a reset tree of seven buffers
to ``u_result_egress.head[0]`` (+10.7 ps). The worst register path was a 128-bit probe counter
in ``u_csr`` whose carry is a chain of 17 OR gates (+19.1 ps). ``rst_n`` to ``key_ready`` through
the port gate had +22.6 ps.
