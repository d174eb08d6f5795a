`timescale 1ns/10ps

module reset_xsim_tb;

  reg         clk = 1'b0;
  reg         s_axi_aclk = 1'b0;
  reg         rst_n = 1'b0;
  reg         s_axi_aresetn = 1'b0;
  wire        key_ready;
  wire        res_valid;
  wire [15:0] res_tag;
  wire        res_hit;
  wire [14:0] res_rule;
  wire [15:0] res_prio;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire [7:0]  scan_out;

  perlite dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .key_valid     (1'b0),
    .key_ready     (key_ready),
    .key_data      (160'd0),
    .key_tag       (16'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_tag       (res_tag),
    .res_hit       (res_hit),
    .res_rule      (res_rule),
    .res_prio      (res_prio),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // clk at 10 ns, aclk at half its rate with rising edges on every other clk edge
  always begin
    #5;
    clk = 1'b1;
    s_axi_aclk = ~s_axi_aclk;
    #5;
    clk = 1'b0;
  end

  wire [6:0] control = {key_ready, res_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
  integer errors = 0;
  integer cycle;

  initial begin
    repeat (8)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    for (cycle = 0; cycle < 32; cycle = cycle + 1) begin
      if (^control === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("FAIL %0d cycles after reset: key_ready %b res_valid %b awready %b wready %b arready %b bvalid %b rvalid %b",
            cycle, key_ready, res_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid);
      end
      @(negedge clk);
    end
    $display("NOTE 32 cycles after reset: key_ready %b res_valid %b awready %b wready %b arready %b bvalid %b rvalid %b",
      key_ready, res_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid);

    if (errors == 0)
      $display("RESULT PASS");
    else
      $display("FAIL %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
