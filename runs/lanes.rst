lanes: choosing LANES from the first synthesis
==============================================

The requirements plan four probe lanes and accept three or four after the first synthesis, whichever comes nearer 48,000
placed cells. The first full RTL was synthesized with the flow's settings (ORFS synthesis at the slow corner, LVT, empty adder
map, ``-noabc``) once with the default of four lanes (run placed_1) and once with the top's ``LANES`` default set to 3 in a
run-time copy of the RTL outside the repository.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Four lanes
     - Three lanes
   * - First RTL, synthesized cells
     - 70,188
     - 54,731
   * - First RTL, chip area (um2, macros included)
     - 31,445
     - 23,931
   * - Current RTL (placed_3 and placed_4), synthesized cells
     - 74,809
     - 57,832
   * - Current RTL, flip-flops
     - 10,616
     - 8,728

Placement adds taps, tie cells and repair buffers and removes the synthesis buffers, so the placed count stays close to the
synthesized one (placed_1: 69,880 standard cells before taps). Both counts lie above 48,000, and three lanes lie nearer, so
``LANES`` is 3. The flop count at four lanes matches the plan's estimate of about 10,300, while the logic is about 1.7 times
the plan's estimate of 41,000 synthesized cells. Most of the difference is in the sorted lists (about 19,800 cells at four
lanes), the scheduler (16,000) and the key store (8,800). Three lanes keep the rate of one key per two cycles and hold 1,536
rules.

What was not tried: mapping with ABC's delay script or an area script, which would give fewer and larger cells for the same
logic. The lane count was taken from the flow's own synthesis settings, as the requirements ask.
