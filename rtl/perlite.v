module perlite #(
  parameter LANES = 3
) (
  input          clk,
  input          rst_n,

  input          key_valid,
  output         key_ready,
  input  [159:0] key_data,
  input  [15:0]  key_tag,

  output         res_valid,
  input          res_ready,
  output [15:0]  res_tag,
  output         res_hit,
  output [14:0]  res_rule,
  output [15:0]  res_prio,

  input          s_axi_aclk,
  input          s_axi_aresetn,
  input          s_axi_awvalid,
  output         s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0]  s_axi_awaddr,
  input  [2:0]   s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input          s_axi_wvalid,
  output         s_axi_wready,
  input  [31:0]  s_axi_wdata,
  input  [3:0]   s_axi_wstrb,
  output         s_axi_bvalid,
  input          s_axi_bready,
  output [1:0]   s_axi_bresp,
  input          s_axi_arvalid,
  output         s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0]  s_axi_araddr,
  input  [2:0]   s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output         s_axi_rvalid,
  input          s_axi_rready,
  output [31:0]  s_axi_rdata,
  output [1:0]   s_axi_rresp,

  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]   scan_out
);

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // AXI front end to registers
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

  // registers to core
  wire [LANES-1:0]   table_start;
  wire               table_kind;
  wire               table_way;
  wire [7:0]         table_bucket;
  wire [4:0]         table_subtable;
  wire [159:0]       rule_key;
  wire [31:0]        rule_meta;
  wire [255:0]       desc_data;
  wire [LANES-1:0]   table_done;
  wire               commit_stop;
  wire               core_idle;
  wire [LANES-1:0]   active_copy;
  wire [LANES-1:0]   rebuild_start;
  wire [LANES-1:0]   rebuild_done;
  wire [6*LANES-1:0] list_count;
  wire               count_key;
  wire               count_hit;
  wire               count_miss;
  wire [LANES-1:0]   count_probe;
  wire [LANES-1:0]   count_wasted;

  // key path
  wire [7:0]           context_free;
  wire [7:0]           alloc_select;
  wire [159:0]         alloc_key;
  wire [15:0]          alloc_tag;
  wire [160*LANES-1:0] lane_key;

  // scheduler to lanes
  wire [16*LANES-1:0] head_prio;
  wire [16*LANES-1:0] second_prio;
  wire [5*LANES-1:0]  issue_slot;
  wire [5*LANES-1:0]  ahead_slot;
  wire [16*LANES-1:0] ahead_prio;
  wire [5*LANES-1:0]  follow_slot;
  wire [16*LANES-1:0] follow_prio;
  wire [LANES-1:0]    probe_d1;
  wire [LANES-1:0]    rule_write_d1;
  wire [LANES-1:0]    descriptor_write_d1;
  wire [3*LANES-1:0]  context_d1;
  wire [LANES-1:0]    lane_hit;
  wire [16*LANES-1:0] lane_prio;
  wire [15*LANES-1:0] lane_rule;

  // results
  wire        result_room;
  wire        result_push;
  wire [7:0]  retire_select;
  wire        result_hit;
  wire [14:0] result_rule;
  wire [15:0] result_prio;
  wire [15:0] result_tag;

  axi_front u_axi_front (
    .s_axi_aclk         (s_axi_aclk),
    .s_axi_aresetn      (s_axi_aresetn),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr[15:2]),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr[15:2]),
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
    .core_reset_hold    (core_reset_hold),
    .core_reset_seen    (core_reset_seen)
  );

  csr #(
    .LANES (LANES)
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

  key_ingress u_key_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .key_valid    (key_valid),
    .key_ready    (key_ready),
    .key_data     (key_data),
    .key_tag      (key_tag),
    .context_free (context_free),
    .commit_stop  (commit_stop),
    .alloc_select (alloc_select),
    .alloc_key    (alloc_key),
    .alloc_tag    (alloc_tag),
    .count_key    (count_key)
  );

  key_store #(
    .LANES (LANES)
  ) u_key_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_select (alloc_select),
    .write_key    (alloc_key),
    .write_tag    (alloc_tag),
    .read_context (context_d1),
    .read_key     (lane_key),
    .tag_select   (retire_select),
    .read_tag     (result_tag)
  );

  scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                 (clk),
    .rst_n               (rst_n),
    .alloc_select        (alloc_select),
    .context_free        (context_free),
    .core_idle           (core_idle),
    .list_count          (list_count),
    .head_prio           (head_prio),
    .second_prio         (second_prio),
    .issue_slot          (issue_slot),
    .ahead_slot          (ahead_slot),
    .ahead_prio          (ahead_prio),
    .follow_slot         (follow_slot),
    .follow_prio         (follow_prio),
    .table_start         (table_start),
    .table_kind          (table_kind),
    .probe_d1            (probe_d1),
    .rule_write_d1       (rule_write_d1),
    .descriptor_write_d1 (descriptor_write_d1),
    .context_d1          (context_d1),
    .lane_hit            (lane_hit),
    .lane_prio           (lane_prio),
    .lane_rule           (lane_rule),
    .result_room         (result_room),
    .result_push         (result_push),
    .retire_select       (retire_select),
    .result_hit          (result_hit),
    .result_rule         (result_rule),
    .result_prio         (result_prio),
    .count_probe         (count_probe),
    .count_wasted        (count_wasted),
    .count_hit           (count_hit),
    .count_miss          (count_miss)
  );

  result_egress u_result_egress (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (result_push),
    .push_tag  (result_tag),
    .push_hit  (result_hit),
    .push_rule (result_rule),
    .push_prio (result_prio),
    .room      (result_room),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_tag   (res_tag),
    .res_hit   (res_hit),
    .res_rule  (res_rule),
    .res_prio  (res_prio)
  );

  // probe lanes
  genvar n;
  generate
    for (n = 0; n < LANES; n = n + 1) begin : g_lane
      wire         rebuild_read;
      wire [4:0]   rebuild_index;
      wire         descriptor_valid;
      wire [15:0]  descriptor_prio;
      wire [4:0]   subtable_d1;
      wire         probe_b3;
      wire         write_b3;
      wire [7:0]   bucket_b3;
      wire [159:0] masked_key_b3;

      sorted_list u_sorted_list (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .rebuild_start    (rebuild_start[n]),
        .rebuild_read     (rebuild_read),
        .rebuild_index    (rebuild_index),
        .descriptor_valid (descriptor_valid),
        .descriptor_prio  (descriptor_prio),
        .rebuild_done     (rebuild_done[n]),
        .count            (list_count[6*n +: 6]),
        .head_prio        (head_prio[16*n +: 16]),
        .second_prio      (second_prio[16*n +: 16]),
        .issue_slot       (issue_slot[5*n +: 5]),
        .issue_subtable   (subtable_d1),
        .ahead_slot       (ahead_slot[5*n +: 5]),
        .ahead_prio       (ahead_prio[16*n +: 16]),
        .follow_slot      (follow_slot[5*n +: 5]),
        .follow_prio      (follow_prio[16*n +: 16])
      );

      lane_front u_lane_front (
        .clk                 (clk),
        .rst_n               (rst_n),
        .active_copy         (active_copy[n]),
        .probe_d1            (probe_d1[n]),
        .rule_write_d1       (rule_write_d1[n]),
        .descriptor_write_d1 (descriptor_write_d1[n]),
        .subtable_d1         (subtable_d1),
        .key_d1              (lane_key[160*n +: 160]),
        .rebuild_read        (rebuild_read),
        .rebuild_index       (rebuild_index),
        .descriptor_valid    (descriptor_valid),
        .descriptor_prio     (descriptor_prio),
        .table_subtable      (table_subtable),
        .desc_data           (desc_data),
        .rule_key            (rule_key),
        .table_bucket        (table_bucket),
        .table_done          (table_done[n]),
        .probe_b3            (probe_b3),
        .write_b3            (write_b3),
        .bucket_b3           (bucket_b3),
        .masked_key_b3       (masked_key_b3)
      );

      lane_back u_lane_back (
        .clk           (clk),
        .rst_n         (rst_n),
        .probe_b3      (probe_b3),
        .write_b3      (write_b3),
        .bucket_b3     (bucket_b3),
        .masked_key_b3 (masked_key_b3),
        .table_way     (table_way),
        .rule_meta     (rule_meta),
        .result_hit    (lane_hit[n]),
        .result_prio   (lane_prio[16*n +: 16]),
        .result_rule   (lane_rule[15*n +: 15])
      );
    end
  endgenerate

endmodule
