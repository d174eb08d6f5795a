check_scan: the floorplan check on a broken chain
=================================================

``scripts/check_floorplan.tcl`` traces the eight scan chains in the placed database from each ``scan_in`` port through buffers,
each flop's QN to the next SI, to the matching ``scan_out`` port. It fails when a chain breaks, ends on another port, mixes
clocks, leaves a scan flop off the chains, feeds an SE pin from anything but ``scan_en``, or when the seven ``clk`` chains differ
in length by more than one.

On placed_4 as written by the flow it reads::

  scan chain 0: 1229 flops on clk
  scan chain 1: 1229 flops on clk
  scan chain 2: 1228 flops on clk
  ...
  scan chain 6: 1228 flops on clk
  scan chain 7: 130 flops on s_axi_aclk

In a copy of that database, the SI pin of the 5,000th scan flop (``u_key_ingress.entry1[65]``) was disconnected by a short
OpenROAD script. The check then failed with exit code 1::

  FAIL scan chain 1 breaks after 964 flops
  scan chain 1: 964 flops on clk
  FAIL 8463 of 8728 scan flops are on the chains

The same run also reported that lane 2's rest macros face its descriptor macro with their pins, which led to the channel in
front of them (run placed_5).
