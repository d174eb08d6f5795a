module sorted_list (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             rebuild_start,
  output            rebuild_read,
  output     [4:0]  rebuild_index,
  input             descriptor_valid,
  input      [15:0] descriptor_prio,
  output reg        rebuild_done,

  output reg [5:0]  count,
  output     [15:0] head_prio,
  output     [15:0] second_prio,
  input      [4:0]  issue_slot,
  output     [4:0]  issue_subtable,
  input      [4:0]  ahead_slot,
  output     [15:0] ahead_prio,
  input      [4:0]  follow_slot,
  output     [15:0] follow_prio
);

  localparam ENTRIES = 32;

  // greater than, built as a tree so that mapping keeps it shallow
  function greater;
    input [31:0] a;
    input [31:0] b;
    reg   [31:0] above;
    reg   [31:0] same;
    integer      span;
    integer      i;
    begin
      above = a & ~b;
      same = ~(a ^ b);
      for (span = 1; span < 32; span = span * 2)
        for (i = 2 * span - 1; i < 32; i = i + 2 * span) begin
          above[i] = above[i] | (same[i] & above[i - span]);
          same[i] = same[i] & same[i - span];
        end
      greater = above[31];
    end
  endfunction

  reg        reading;
  reg [4:0]  read_index;
  reg        fetched;
  reg [4:0]  fetched_index;
  reg        filling;
  reg [4:0]  fill_subtable;
  reg        fill_valid;
  reg [15:0] fill_prio;

  wire [5*ENTRIES-1:0]  entry_subtable;
  wire [16*ENTRIES-1:0] entry_prio;
  wire [ENTRIES-1:0]    below;

  wire insert = filling & fill_valid;

  assign rebuild_read = reading;
  assign rebuild_index = read_index;

  // descriptor scan
  always @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      fetched <= 1'b0;
      filling <= 1'b0;
      rebuild_done <= 1'b0;
    end else begin
      if (rebuild_start)
        reading <= 1'b1;
      else if (read_index == 5'd31)
        reading <= 1'b0;
      fetched <= reading;
      filling <= fetched;
      rebuild_done <= filling & (fill_subtable == 5'd31);
    end
  end

  always @(posedge clk) begin
    if (rebuild_start)
      read_index <= 5'd0;
    else if (reading)
      read_index <= read_index + 5'd1;
    fetched_index <= read_index;
    fill_subtable <= fetched_index;
    fill_valid <= descriptor_valid;
    fill_prio <= descriptor_prio;
  end

  always @(posedge clk) begin
    if (!rst_n)
      count <= 6'd0;
    else if (rebuild_start)
      count <= 6'd0;
    else if (insert)
      count <= count + 6'd1;
  end

  // insertion, equal priorities keep ascending subtable order
  genvar i;
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
      wire       gated_clk;
      reg [4:0]  subtable;
      reg [15:0] prio;

      assign entry_subtable[5*i +: 5] = subtable;
      assign entry_prio[16*i +: 16] = prio;
      assign below[i] = (count <= i) | greater({16'd0, fill_prio}, {16'd0, prio});

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (insert & below[i]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      if (i == 0) begin : g_first
        always @(posedge gated_clk) begin
          subtable <= fill_subtable;
          prio <= fill_prio;
        end
      end else begin : g_rest
        always @(posedge gated_clk) begin
          subtable <= below[i-1] ? entry_subtable[5*(i-1) +: 5] : fill_subtable;
          prio <= below[i-1] ? entry_prio[16*(i-1) +: 16] : fill_prio;
        end
      end
    end
  endgenerate

  // read ports
  assign head_prio = entry_prio[15:0];
  assign second_prio = entry_prio[31:16];
  assign issue_subtable = entry_subtable[5*issue_slot +: 5];
  assign ahead_prio = entry_prio[16*ahead_slot +: 16];
  assign follow_prio = entry_prio[16*follow_slot +: 16];

endmodule
