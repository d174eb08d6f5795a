check_rotated: the floorplan check on a turned macro
====================================================

``scripts/check_floorplan.tcl`` was run once on a damaged copy of the placed_1 database, to see
it fail. The copy was made in an openroad session that read ``build/flow/3_3_placed.odb``, set
``g_lane[2].u_lane_back.u_way0_key.u_macro`` to R90 and wrote ``build/flow/bad_rotated.odb``::

  PLACED_DB=build/flow/bad_rotated.odb openroad -no_init -exit scripts/check_floorplan.tcl

The check exited with status 1::

  FAIL g_lane\[2\].u_lane_back.u_way0_key.u_macro is turned (R90); the bit cells must keep their poly direction
  FAIL g_lane\[3\].u_lane_front.u_desc.u_macro faces g_lane\[2\].u_lane_back.u_way0_key.u_macro with its pins
  FAIL place12971 lies in the halo of g_lane\[2\].u_lane_back.u_way0_key.u_macro
  ...
  Error: check_floorplan.tcl, 235 check_floorplan: 2088 failures

The turned macro swings about its origin onto the lane 3 descriptor's pin edge and over 2,086
placed cells, and each of these is reported. On the undamaged database the same script passes.
