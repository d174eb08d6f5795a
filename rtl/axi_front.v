module axi_front (
  input             s_axi_aclk,
  input             s_axi_aresetn,

  input             s_axi_awvalid,
  output reg        s_axi_awready,
  input      [15:2] s_axi_awaddr,

  input             s_axi_wvalid,
  output reg        s_axi_wready,
  input      [31:0] s_axi_wdata,
  input      [3:0]  s_axi_wstrb,

  output reg        s_axi_bvalid,
  input             s_axi_bready,
  output reg [1:0]  s_axi_bresp,

  input             s_axi_arvalid,
  output reg        s_axi_arready,
  input      [15:2] s_axi_araddr,

  output reg        s_axi_rvalid,
  input             s_axi_rready,
  output reg [31:0] s_axi_rdata,
  output reg [1:0]  s_axi_rresp,

  output reg        request_toggle,
  output reg        request_write,
  output reg [15:2] request_address,
  output     [31:0] request_data,
  output     [3:0]  request_strobe,
  input             acknowledge_toggle,
  input      [31:0] response_data,
  input      [1:0]  response_code,

  output reg        axi_reset,
  input             core_reset_hold,
  output reg        core_reset_seen
);

  localparam [1:0] SLVERR = 2'b10;

  reg        write_address_full;
  reg [15:2] write_address;
  reg        write_data_full;
  reg [31:0] write_data;
  reg [3:0]  write_strobe;
  reg        write_sent;
  reg        write_cut;

  reg        read_full;
  reg [15:2] read_address;
  reg        read_sent;
  reg        read_cut;

  // handshakes
  wire write_address_accept = s_axi_awready & s_axi_awvalid;
  wire write_data_accept = s_axi_wready & s_axi_wvalid;
  wire read_accept = s_axi_arready & s_axi_arvalid;
  wire write_response_done = s_axi_bvalid & s_axi_bready;
  wire read_response_done = s_axi_rvalid & s_axi_rready;

  wire write_address_held = (write_address_full & ~write_response_done) | write_address_accept;
  wire write_data_held = (write_data_full & ~write_response_done) | write_data_accept;
  wire read_held = (read_full & ~read_response_done) | read_accept;

  // answers from the core
  // An acknowledge seen together with the core reset flag may come from the reset clearing the
  // toggle, so the flag wins and the transfer is cut.
  wire acknowledged = acknowledge_toggle == request_toggle;
  wire write_answer = write_sent & acknowledged & ~core_reset_hold;
  wire read_answer = read_sent & acknowledged & ~core_reset_hold;

  // cut transfers
  // A transfer is cut by the core reset flag only from the edge after its handshake, so one taken
  // in the first cycle after a reset shorter than an aclk cycle is still sent. The core keeps the
  // flag for that edge when the reset covered the handshake.
  wire write_cut_answer = write_cut & write_address_full & write_data_full & ~s_axi_bvalid;
  wire read_cut_answer = read_cut & read_full & ~s_axi_rvalid;

  // command launch
  wire launch_allowed = ~write_sent & ~read_sent;
  wire write_waiting = write_address_full & write_data_full & ~s_axi_bvalid & ~write_cut;
  wire read_waiting = read_full & ~s_axi_rvalid & ~read_cut;
  wire launch_write = launch_allowed & write_waiting;
  wire launch_read = launch_allowed & read_waiting & ~write_waiting;

  assign request_data = write_data;
  assign request_strobe = write_strobe;

  // reset level and core reset echo
  always @(posedge s_axi_aclk) begin
    axi_reset <= ~s_axi_aresetn;
    core_reset_seen <= core_reset_hold;
  end

  // ready and valid registers
  always @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_awready <= ~core_reset_hold & (axi_reset | ~write_address_held);
      s_axi_wready <= ~core_reset_hold & (axi_reset | ~write_data_held);
      s_axi_arready <= ~core_reset_hold & (axi_reset | ~read_held);
      s_axi_bvalid <= ~axi_reset & ((s_axi_bvalid & ~s_axi_bready) | write_answer | write_cut_answer);
      s_axi_rvalid <= ~axi_reset & ((s_axi_rvalid & ~s_axi_rready) | read_answer | read_cut_answer);
    end
  end

  // captured transfers
  always @(posedge s_axi_aclk) begin
    if (s_axi_awready)
      write_address <= s_axi_awaddr;
    if (s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (s_axi_arready)
      read_address <= s_axi_araddr;
  end

  // transfer state
  always @(posedge s_axi_aclk) begin
    if (axi_reset) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      write_sent <= 1'b0;
      write_cut <= 1'b0;
      read_full <= 1'b0;
      read_sent <= 1'b0;
      read_cut <= 1'b0;
    end else begin
      write_address_full <= write_address_held;
      write_data_full <= write_data_held;
      write_sent <= ~core_reset_hold & ((write_sent & ~acknowledged) | launch_write);
      write_cut <= (write_cut & ~write_response_done) | (core_reset_hold & ~s_axi_bvalid & (write_address_full | write_data_full));
      read_full <= read_held;
      read_sent <= ~core_reset_hold & ((read_sent & ~acknowledged) | launch_read);
      read_cut <= (read_cut & ~read_response_done) | (core_reset_hold & ~s_axi_rvalid & read_full);
    end
  end

  // request to the core
  // The raw reset stops the toggle so that nothing is sent from the first reset edge on. The
  // sent flags and captured fields may still load at that edge and are cleared one cycle later.
  always @(posedge s_axi_aclk) begin
    if (axi_reset | core_reset_hold)
      request_toggle <= 1'b0;
    else if (s_axi_aresetn & (launch_write | launch_read))
      request_toggle <= ~request_toggle;
  end

  always @(posedge s_axi_aclk) begin
    if (launch_write | launch_read) begin
      request_write <= launch_write;
      request_address <= launch_write ? write_address : read_address;
    end
  end

  // responses
  always @(posedge s_axi_aclk) begin
    if (write_answer)
      s_axi_bresp <= response_code;
    else if (write_cut_answer)
      s_axi_bresp <= SLVERR;
    if (read_answer) begin
      s_axi_rresp <= response_code;
      s_axi_rdata <= response_data;
    end else if (read_cut_answer) begin
      s_axi_rresp <= SLVERR;
      s_axi_rdata <= 32'd0;
    end
  end

endmodule
