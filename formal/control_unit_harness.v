module control_unit_harness (
  input            rst_n,
  input            s_axi_aresetn,
  input            s_axi_awvalid,
  output           s_axi_awready,
  input  [15:2]    s_axi_awaddr,
  input            s_axi_wvalid,
  output           s_axi_wready,
  input  [31:0]    s_axi_wdata,
  input  [3:0]     s_axi_wstrb,
  output           s_axi_bvalid,
  input            s_axi_bready,
  output [1:0]     s_axi_bresp,
  input            s_axi_arvalid,
  output           s_axi_arready,
  input  [15:2]    s_axi_araddr,
  output           s_axi_rvalid,
  input            s_axi_rready,
  output [31:0]    s_axi_rdata,
  output [1:0]     s_axi_rresp,
  output [2:0]     table_start,
  output           table_kind,
  output           table_way,
  output [7:0]     table_bucket,
  output [4:0]     table_subtable,
  output [159:0]   rule_key,
  output [31:0]    rule_meta,
  output [255:0]   desc_data,
  input  [2:0]     table_done,
  output           commit_stop,
  input            core_idle,
  output [2:0]     active_copy,
  output [2:0]     rebuild_start,
  input  [2:0]     rebuild_done,
  input  [17:0]    list_count,
  input            count_key,
  input            count_hit,
  input            count_miss,
  input  [2:0]     count_probe,
  input  [2:0]     count_wasted
);

  // A formal step is half a clk period. The AXI clock runs at half rate and rises with clk.
  reg [1:0] phase = 2'd0;

  always @($global_clock)
    phase <= phase + 2'd1;

  wire clk = phase[0];
  wire s_axi_aclk = phase[0] ^ phase[1];

  // both resets held through the first aclk period, then free
  reg [2:0] start = 3'd0;

  always @($global_clock)
    if (start != 3'd4)
      start <= start + 3'd1;

  wire starting = start != 3'd4;

  control_unit u_control_unit (
    .clk            (clk),
    .rst_n          (rst_n & ~starting),
    .scan_en        (1'b0),
    .s_axi_aclk     (s_axi_aclk),
    .s_axi_aresetn  (s_axi_aresetn & ~starting),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .table_start    (table_start),
    .table_kind     (table_kind),
    .table_way      (table_way),
    .table_bucket   (table_bucket),
    .table_subtable (table_subtable),
    .rule_key       (rule_key),
    .rule_meta      (rule_meta),
    .desc_data      (desc_data),
    .table_done     (table_done),
    .commit_stop    (commit_stop),
    .core_idle      (core_idle),
    .active_copy    (active_copy),
    .rebuild_start  (rebuild_start),
    .rebuild_done   (rebuild_done),
    .list_count     (list_count),
    .count_key      (count_key),
    .count_hit      (count_hit),
    .count_miss     (count_miss),
    .count_probe    (count_probe),
    .count_wasted   (count_wasted)
  );

endmodule
