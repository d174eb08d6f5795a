module perlite_harness (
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

  input          s_axi_aresetn,
  input          s_axi_awvalid,
  output         s_axi_awready,
  input  [15:0]  s_axi_awaddr,
  input  [2:0]   s_axi_awprot,
  input          s_axi_wvalid,
  output         s_axi_wready,
  input  [31:0]  s_axi_wdata,
  input  [3:0]   s_axi_wstrb,
  output         s_axi_bvalid,
  input          s_axi_bready,
  output [1:0]   s_axi_bresp,
  input          s_axi_arvalid,
  output         s_axi_arready,
  input  [15:0]  s_axi_araddr,
  input  [2:0]   s_axi_arprot,
  output         s_axi_rvalid,
  input          s_axi_rready,
  output [31:0]  s_axi_rdata,
  output [1:0]   s_axi_rresp,

  input  [7:0]   scan_in,
  output [7:0]   scan_out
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

  // scan shift is not modelled in the RTL, so the scan enable stays low
  perlite u_perlite (
    .clk           (clk),
    .rst_n         (rst_n & ~starting),
    .key_valid     (key_valid),
    .key_ready     (key_ready),
    .key_data      (key_data),
    .key_tag       (key_tag),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_tag       (res_tag),
    .res_hit       (res_hit),
    .res_rule      (res_rule),
    .res_prio      (res_prio),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn & ~starting),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
