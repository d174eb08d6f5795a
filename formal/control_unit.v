module control_unit (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          s_axi_aclk,
  input          s_axi_aresetn,
  input          s_axi_awvalid,
  output         s_axi_awready,
  input  [15:2]  s_axi_awaddr,
  input          s_axi_wvalid,
  output         s_axi_wready,
  input  [31:0]  s_axi_wdata,
  input  [3:0]   s_axi_wstrb,
  output         s_axi_bvalid,
  input          s_axi_bready,
  output [1:0]   s_axi_bresp,
  input          s_axi_arvalid,
  output         s_axi_arready,
  input  [15:2]  s_axi_araddr,
  output         s_axi_rvalid,
  input          s_axi_rready,
  output [31:0]  s_axi_rdata,
  output [1:0]   s_axi_rresp,

  output [2:0]   table_start,
  output         table_kind,
  output         table_way,
  output [7:0]   table_bucket,
  output [4:0]   table_subtable,
  output [159:0] rule_key,
  output [31:0]  rule_meta,
  output [255:0] desc_data,
  input  [2:0]   table_done,
  output         commit_stop,
  input          core_idle,
  output [2:0]   active_copy,
  output [2:0]   rebuild_start,
  input  [2:0]   rebuild_done,
  input  [17:0]  list_count,
  input          count_key,
  input          count_hit,
  input          count_miss,
  input  [2:0]   count_probe,
  input  [2:0]   count_wasted
);

  wire        request_toggle;
  wire        request_write;
  wire [15:2] request_address;
  wire [31:0] request_data;
  wire [3:0]  request_strobe;
  wire        acknowledge_toggle;
  wire [31:0] response_data;
  wire [1:0]  response_code;
  wire        axi_reset;
  wire        core_reset_hold;
  wire        core_reset_seen;

  axi_front u_axi_front (
    .s_axi_aclk         (s_axi_aclk),
    .s_axi_aresetn      (s_axi_aresetn),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_code      (response_code),
    .axi_reset          (axi_reset),
    .rst_n              (rst_n),
    .core_reset_hold    (core_reset_hold),
    .core_reset_seen    (core_reset_seen)
  );

  csr #(
    .LANES (3)
  ) u_csr (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_code      (response_code),
    .axi_reset          (axi_reset),
    .core_reset_hold    (core_reset_hold),
    .core_reset_seen    (core_reset_seen),
    .table_start        (table_start),
    .table_kind         (table_kind),
    .table_way          (table_way),
    .table_bucket       (table_bucket),
    .table_subtable     (table_subtable),
    .rule_key           (rule_key),
    .rule_meta          (rule_meta),
    .desc_data          (desc_data),
    .table_done         (table_done),
    .commit_stop        (commit_stop),
    .core_idle          (core_idle),
    .active_copy        (active_copy),
    .rebuild_start      (rebuild_start),
    .rebuild_done       (rebuild_done),
    .list_count         (list_count),
    .count_key          (count_key),
    .count_hit          (count_hit),
    .count_miss         (count_miss),
    .count_probe        (count_probe),
    .count_wasted       (count_wasted)
  );

endmodule
