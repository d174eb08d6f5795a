cts_2: first clock tree of the three-lane placement
===================================================

``flow/cts.tcl`` as described in cts_1 ran on placed_4. The stage's own figures, taken before
the new buffers were legalized, put every SRAM group 70 to 113 ps ahead at the fast corner,
with six delay buffers at the register root. ``scripts/clock_report.tcl`` on the written
database read otherwise::

  clk    slow      8598      644.5      613.0      698.0       85.0
  clk    fast      8598      365.0      347.1      417.5       70.4
  aclk mean arrival against clk, slow: -13.2 ps
  aclk mean arrival against clk, fast: -17.6 ps
  sram clock offset, slow: 141.9 to 260.5 ps ahead of the registers' mean early arrival of 602.5 ps
  sram clock offset, fast: 35.6 to 128.3 ps ahead of the registers' mean early arrival of 342.0 ps
  FAIL sram clock offset 35.6 ps at fast, below 55 ps

Repair after the tree started from -118.7 ps (TNS -17,755 ps), on the address pins of the
lane 1 way SRAMs, which lose the whole offset at the slow corner::

  0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -118.687 | -17754.8 | -1029.4 | 27 | g_lane\[1\].u_lane_back.u_way0_key.u_macro/addr_in[7]

Two causes were found. Each group buffer stood at the middle of its group's clock pins, which
for a lane's ways lies on a macro, and trunk buffers on the straight route fell on macros too.
Legalization moved them after the offsets had been measured. The group buffer now stands in
the channel in front of the clock pin nearest the group's middle, and the trunks and the tree
are legalized before anything is measured.

A rerun with that fix (cts_3 below, first attempt) needed eleven delay buffers at the root and
ended with the way groups 111 to 122 ps ahead, although the loop had stopped them at 81 to 92.
The desc groups' trunks had moved onto the root's ``BUFx4`` delay chain and slowed the register
trees by about 30 ps. The feed loop now looks at every group again after each round of moves.
The ``aclk`` delay chain overshot by 169 ps at the slow corner, because one measurement of two
adjacent buffers set the size of the next batch. Each batch is now half of what the last
measurement asks for.

That rerun's repair brought setup from -199.2 ps to -59.0 ps, still on the address pins of the
lane 1 way SRAMs, and then stopped at its report (``report_worst_slack -corner`` is no longer
an option of the timer: ``[ERROR STA-0562]``), so no database was written. The reports now name
no corner, and the fast-corner paths are reported with ``-scenes fast``.

``scripts/clock_report.tcl`` on that tree read the SRAM offsets at the fast corner as 84.6 to
177.7 ps, although each group's latest SRAM was 84 to 97 ps ahead. A group buffer drove four
SRAM clock pins of 25 fF each over up to 130 um of wire, so the SRAM next to it was clocked
about 90 ps before the farthest. Each SRAM now has its own buffer in front of its clock pin. In
a scratch run on placed_4 that needed six root delay buffers instead of eleven, and left each
group's latest SRAM 77.5 to 115.4 ps ahead at the fast corner, with ``aclk`` +24.8 ps against
``clk`` at the slow corner and +3.7 ps at the fast one.

The lane 2 descriptor SRAM stood against the pin edge of lane 2's rest column in placed_4.
It now keeps a channel clear in front of those pins, and every stage from the macros on is
rebuilt.
