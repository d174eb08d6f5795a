`timescale 1ns/10ps

module scan_shift_tb;

  parameter SHIFTS = 16;
  parameter STRIDE = SHIFTS + 1;

  reg         clk = 1'b0;
  reg         s_axi_aclk = 1'b0;
  reg         functional = 1'b0;
  reg         rst_n = 1'b1;
  reg         s_axi_aresetn = 1'b1;
  reg         scan_en = 1'b1;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;

  reg         s_axi_arvalid = 1'b0;
  reg  [15:0] s_axi_araddr = 16'd0;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire [1:0]  s_axi_bresp;
  wire        key_ready;
  wire        res_valid;
  wire [15:0] res_tag;
  wire        res_hit;
  wire [14:0] res_rule;
  wire [15:0] res_prio;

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
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  // In shift both clocks run at 10 ns. In functional mode aclk toggles at every clk rising edge,
  // so its rising edges fall on every other clk edge.
  always begin
    #5;
    clk = 1'b1;
    s_axi_aclk = functional ? ~s_axi_aclk : 1'b1;
    #5;
    clk = 1'b0;
    if (!functional)
      s_axi_aclk = 1'b0;
  end

  integer errors = 0;
  integer wrong_flops [0:7];
  integer first_wrong [0:7];
  integer chain_length [0:7];
  reg     chain_inverted [0:7];
  reg     stream [0:8*STRIDE-1];

  task automatic report;
    input string message;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("FAIL %0s", message);
    end
  endtask

  // the QN of position i holds the bit shifted in i edges before the last, inverted at even positions
  task automatic check_flop;
    input integer chain;
    input integer position;
    input value;
    input string name;
    reg expected;
    begin
      expected = stream[chain * STRIDE + SHIFTS - 1 - position] ^ (position % 2 == 0);
      if (value !== expected) begin
        if (wrong_flops[chain] == 0 || position < first_wrong[chain])
          first_wrong[chain] = position;
        wrong_flops[chain] = wrong_flops[chain] + 1;
        report($sformatf("chain %0d position %0d (%0s) holds %b after the shift, %b expected", chain, position, name, value, expected));
      end
    end
  endtask

  // no macro is enabled after the first reset edge
  reg watch_macros = 1'b0;

  task automatic check_macro;
    input       enable;
    input       write;
    input string name;
    begin
      if (watch_macros && enable !== 1'b0)
        report($sformatf("%0s enabled after reset (ce_in %b, we_in %b) at %t", name, enable, write, $time));
    end
  endtask

  `include "scan_chains.vh"

  // no response or result while the resets and the idle cycles last
  reg watch_outputs = 1'b0;
  reg watch_read = 1'b0;

  always @(negedge clk) begin
    if (watch_outputs && s_axi_bvalid !== 1'b0)
      report($sformatf("s_axi_bvalid is %b at %t", s_axi_bvalid, $time));
    if (watch_outputs && res_valid !== 1'b0)
      report($sformatf("res_valid is %b at %t", res_valid, $time));
    if (watch_read && s_axi_rvalid !== 1'b0)
      report($sformatf("s_axi_rvalid is %b at %t", s_axi_rvalid, $time));
  end

  task axi_read;
    input  [15:0] address;
    output [31:0] data;
    output [1:0]  response;
    integer wait_cycles;
    begin
      @(negedge clk);
      s_axi_arvalid = 1'b1;
      s_axi_araddr = address;
      wait_cycles = 0;
      @(posedge s_axi_aclk);
      while (s_axi_arready !== 1'b1 && wait_cycles < 64) begin
        wait_cycles = wait_cycles + 1;
        @(posedge s_axi_aclk);
      end
      @(negedge clk);
      s_axi_arvalid = 1'b0;
      @(posedge s_axi_aclk);
      while (s_axi_rvalid !== 1'b1 && wait_cycles < 64) begin
        wait_cycles = wait_cycles + 1;
        @(posedge s_axi_aclk);
      end
      data = s_axi_rdata;
      response = s_axi_rresp;
      if (wait_cycles >= 64)
        report($sformatf("read of 0x%04h got no response", address));
    end
  endtask

  integer seed = 1;
  integer chain;
  integer t;
  reg [31:0] data;
  reg [1:0]  response;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    if ($value$plusargs("seed=%d", seed))
      $display("NOTE seed %0d", seed);
    for (t = 0; t < 8 * STRIDE; t = t + 1)
      stream[t] = $random(seed);

    // shift
    // Each chain is flushed with a random stream. From its own length on, scan_out shows the bit
    // shifted in that many edges earlier, inverted for a chain of odd length.
    for (t = 0; t <= SHIFTS; t = t + 1) begin
      @(negedge clk);
      for (chain = 0; chain < 8; chain = chain + 1) begin
        if (t >= chain_length[chain] && scan_out[chain] !== (stream[chain * STRIDE + t - chain_length[chain]] ^ chain_inverted[chain]))
          report($sformatf("chain %0d: scan_out is %b after %0d shifts, %b expected", chain, scan_out[chain], t,
            stream[chain * STRIDE + t - chain_length[chain]] ^ chain_inverted[chain]));
        if (t < SHIFTS)
          scan_in[chain] = stream[chain * STRIDE + t];
      end
    end
    for (chain = 0; chain < 8; chain = chain + 1) begin
      $display("NOTE chain %0d: %0d flops, %0d bits compared at scan_out", chain, chain_length[chain], SHIFTS + 1 - chain_length[chain]);
      wrong_flops[chain] = 0;
    end
    check_chain_contents;
    for (chain = 0; chain < 8; chain = chain + 1)
      if (wrong_flops[chain] > 0)
        $display("FAIL chain %0d: %0d flops hold a wrong bit, the first at position %0d", chain, wrong_flops[chain], first_wrong[chain]);
    $display("NOTE shift done with %0d failures", errors);

    // both resets after the shift, from the random chain contents
    // The first edge of the reset still sees the shifted state, so the checks start after it.
    scan_en = 1'b0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    functional = 1'b1;
    @(posedge clk);
    #1;
    watch_macros = 1'b1;
    watch_outputs = 1'b1;
    watch_read = 1'b1;
    repeat (8)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (64)
      @(posedge clk);

    // registers as after reset
    watch_read = 1'b0;
    axi_read(16'h0004, data, response);
    if (data !== 32'd0 || response !== 2'b00)
      report($sformatf("STATUS reads %h with response %b after the resets", data, response));
    axi_read(16'h000c, data, response);
    if (data !== 32'd0 || response !== 2'b00)
      report($sformatf("LIST_COUNT reads %h with response %b after the resets", data, response));
    repeat (4)
      @(posedge clk);
    $display("NOTE return from shift done");

    if (errors == 0)
      $display("RESULT PASS");
    else
      $display("FAIL %0d failures in all", errors);
    $finish;
  end

endmodule
