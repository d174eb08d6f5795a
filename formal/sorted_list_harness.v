module sorted_list_harness (
  input         rst_n,
  input         rebuild_start,
  output        rebuild_read,
  output [4:0]  rebuild_index,
  input         descriptor_valid,
  input  [15:0] descriptor_prio,
  output        rebuild_done,
  output [5:0]  count,
  output [15:0] head_prio,
  output [15:0] second_prio,
  input  [4:0]  issue_slot,
  output [4:0]  issue_subtable,
  input  [4:0]  ahead_slot,
  output [15:0] ahead_prio,
  input  [4:0]  follow_slot,
  output [15:0] follow_prio
);

  // a formal step is half a clk period
  reg phase = 1'b0;

  always @($global_clock)
    phase <= ~phase;

  wire clk = phase;

  // reset held through the first clock edge, then free
  reg [1:0] start = 2'd0;

  always @($global_clock)
    if (start != 2'd2)
      start <= start + 2'd1;

  wire starting = start != 2'd2;

  sorted_list u_sorted_list (
    .clk              (clk),
    .rst_n            (rst_n & ~starting),
    .scan_en          (1'b0),
    .rebuild_start    (rebuild_start),
    .rebuild_read     (rebuild_read),
    .rebuild_index    (rebuild_index),
    .descriptor_valid (descriptor_valid),
    .descriptor_prio  (descriptor_prio),
    .rebuild_done     (rebuild_done),
    .count            (count),
    .head_prio        (head_prio),
    .second_prio      (second_prio),
    .issue_slot       (issue_slot),
    .issue_subtable   (issue_subtable),
    .ahead_slot       (ahead_slot),
    .ahead_prio       (ahead_prio),
    .follow_slot      (follow_slot),
    .follow_prio      (follow_prio)
  );

endmodule
