module csr #(
  parameter LANES = 4
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,

  input                    request_toggle,
  input                    request_write,
  input      [15:2]        request_address,
  input      [31:0]        request_data,
  input      [3:0]         request_strobe,
  output reg               acknowledge_toggle,
  output reg [31:0]        response_data,
  output reg [1:0]         response_code,

  input                    axi_reset,
  output reg               core_reset_hold,
  input                    core_reset_seen,

  output reg [LANES-1:0]   table_start,
  output reg               table_kind,
  output reg               table_way,
  output reg [7:0]         table_bucket,
  output reg [4:0]         table_subtable,
  output     [159:0]       rule_key,
  output     [31:0]        rule_meta,
  output     [255:0]       desc_data,
  input      [LANES-1:0]   table_done,

  output reg               commit_stop,
  input                    core_idle,
  output reg [LANES-1:0]   active_copy,
  output reg [LANES-1:0]   rebuild_start,
  input      [LANES-1:0]   rebuild_done,
  input      [6*LANES-1:0] list_count,

  input                    count_key,
  input                    count_hit,
  input                    count_miss,
  input      [LANES-1:0]   count_probe,
  input      [LANES-1:0]   count_wasted
);

  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] SLVERR = 2'b10;
  localparam [1:0] DECERR = 2'b11;
  localparam [31:0] IDENTITY = 32'h5041_0100 | LANES;
  localparam [15:0] COUNTER_MAP = 16'h0007 | (((16'h0001 << (2 * LANES)) - 16'h0001) << 4);

  integer select_lane;
  integer read_lane;
  integer count_lane;

  reg               reset_previous;
  reg               table_running;
  reg               table_abandoned;
  reg [LANES-1:0]   commit_busy;
  reg [LANES-1:0]   commit_waiting;
  reg [31:0]        key_count;
  reg [31:0]        hit_count;
  reg [31:0]        miss_count;
  reg [32*LANES-1:0] probe_count;
  reg [32*LANES-1:0] wasted_count;

  wire [191:0] rule_words;
  wire [255:0] desc_words;

  // address decode
  wire [13:0] word = request_address;
  wire control_region = word[13:2] == 12'h000;
  wire rule_region = word[13:3] == 11'h002;
  wire desc_region = word[13:3] == 11'h004;
  wire counter_region = word[13:4] == 10'h004;
  wire rule_mapped = rule_region & ~(word[2] & word[1]);
  wire counter_mapped = counter_region & COUNTER_MAP[word[3:0]];
  wire mapped = control_region | rule_mapped | desc_region | counter_mapped;
  wire command_region = control_region & (word[1:0] == 2'd2);

  // command fields
  wire [1:0] opcode = request_data[1:0];
  wire [1:0] command_lane = request_data[3:2];

  reg [LANES-1:0] lane_select;
  always @(*) begin
    for (select_lane = 0; select_lane < LANES; select_lane = select_lane + 1)
      lane_select[select_lane] = command_lane == select_lane[1:0];
  end

  wire lane_free = |(lane_select & ~commit_busy);
  wire table_allowed = (request_strobe == 4'hf) & (opcode != 2'd3) & lane_free;

  // command start
  wire start = (request_toggle != acknowledge_toggle) & ~table_running & ~core_reset_hold & ~axi_reset;
  wire command_write = start & request_write & command_region;
  wire table_command = command_write & table_allowed & ~opcode[1];
  wire commit_command = command_write & table_allowed & opcode[1];
  wire [LANES-1:0] commit_begin = lane_select & {LANES{commit_command}};
  wire table_finish = table_running & (|table_done) & ~table_abandoned;
  wire acknowledge = (start & ~table_command) | table_finish;

  // response code
  reg [1:0] code;
  always @(*) begin
    if (!mapped)
      code = DECERR;
    else if (request_write & command_region & ~table_allowed)
      code = SLVERR;
    else
      code = OKAY;
  end

  // read data
  reg [31:0]  status_value;
  reg [31:0]  list_value;
  reg [511:0] counter_words;

  always @(*) begin
    status_value = 32'd0;
    list_value = 32'd0;
    counter_words = 512'd0;
    counter_words[31:0] = key_count;
    counter_words[63:32] = hit_count;
    counter_words[95:64] = miss_count;
    for (read_lane = 0; read_lane < LANES; read_lane = read_lane + 1) begin
      status_value[read_lane] = commit_busy[read_lane];
      status_value[4 + read_lane] = active_copy[read_lane];
      list_value[8 * read_lane +: 6] = list_count[6 * read_lane +: 6];
      counter_words[128 + 64 * read_lane +: 32] = probe_count[32 * read_lane +: 32];
      counter_words[160 + 64 * read_lane +: 32] = wasted_count[32 * read_lane +: 32];
    end
  end

  wire [127:0] control_words = {list_value, 32'd0, status_value, IDENTITY};
  wire [255:0] rule_table = {64'd0, rule_words};

  wire [31:0] read_value = ({32{control_region}} & control_words[32 * word[1:0] +: 32])
                         | ({32{rule_region}} & rule_table[32 * word[2:0] +: 32])
                         | ({32{desc_region}} & desc_words[32 * word[2:0] +: 32])
                         | ({32{counter_region}} & counter_words[32 * word[3:0] +: 32]);

  // core reset hold
  // The flag stays set until the AXI side has echoed it, so a reset shorter than an aclk cycle
  // is still seen there. It also stays for one more cycle after a reset edge, so that a transfer
  // taken on an aclk edge inside the reset is cut at the next one.
  always @(posedge clk) begin
    reset_previous <= ~rst_n;
    if (!rst_n)
      core_reset_hold <= 1'b1;
    else if (core_reset_seen & ~reset_previous)
      core_reset_hold <= 1'b0;
  end

  // acknowledge and response
  // The toggle needs no clear on the hold flag, since no command starts or finishes while it is set.
  always @(posedge clk) begin
    if (!rst_n | axi_reset)
      acknowledge_toggle <= 1'b0;
    else if (acknowledge)
      acknowledge_toggle <= ~acknowledge_toggle;
  end

  always @(posedge clk) begin
    if (start) begin
      response_data <= read_value;
      response_code <= code;
    end
  end

  // table command
  always @(posedge clk) begin
    if (!rst_n) begin
      table_running <= 1'b0;
      table_abandoned <= 1'b0;
      table_start <= {LANES{1'b0}};
    end else begin
      table_running <= table_command | (table_running & ~(|table_done));
      table_abandoned <= table_running & ~(|table_done) & (table_abandoned | axi_reset);
      table_start <= lane_select & {LANES{table_command}};
    end
  end

  always @(posedge clk) begin
    if (command_write) begin
      table_kind <= opcode[0];
      table_way <= request_data[4];
      table_bucket <= request_data[15:8];
      table_subtable <= request_data[20:16];
    end
  end

  // commit control
  always @(posedge clk) begin
    if (!rst_n) begin
      commit_busy <= {LANES{1'b0}};
      commit_waiting <= {LANES{1'b0}};
      active_copy <= {LANES{1'b0}};
      rebuild_start <= {LANES{1'b0}};
      commit_stop <= 1'b0;
    end else begin
      commit_busy <= commit_begin | (commit_busy & ~rebuild_done);
      commit_waiting <= commit_begin | (commit_waiting & ~{LANES{core_idle}});
      active_copy <= active_copy ^ (commit_waiting & {LANES{core_idle}});
      rebuild_start <= commit_waiting & {LANES{core_idle}};
      commit_stop <= |(commit_begin | (commit_busy & ~rebuild_done));
    end
  end

  // counters
  always @(posedge clk) begin
    if (!rst_n) begin
      key_count <= 32'd0;
      hit_count <= 32'd0;
      miss_count <= 32'd0;
      probe_count <= {32*LANES{1'b0}};
      wasted_count <= {32*LANES{1'b0}};
    end else begin
      if (count_key)
        key_count <= key_count + 32'd1;
      if (count_hit)
        hit_count <= hit_count + 32'd1;
      if (count_miss)
        miss_count <= miss_count + 32'd1;
      for (count_lane = 0; count_lane < LANES; count_lane = count_lane + 1) begin
        if (count_probe[count_lane])
          probe_count[32 * count_lane +: 32] <= probe_count[32 * count_lane +: 32] + 32'd1;
        if (count_wasted[count_lane])
          wasted_count[32 * count_lane +: 32] <= wasted_count[32 * count_lane +: 32] + 32'd1;
      end
    end
  end

  // staging registers
  // Each word has its own clock gate, opened by a write to it or by the core reset.
  wire register_write = start & request_write;

  genvar index;
  generate
    for (index = 0; index < 6; index = index + 1) begin : rule_stage
      localparam [2:0] SLOT = index;
      wire       gated_clk;
      reg [31:0] value;
      integer    part;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | (register_write & rule_region & (word[2:0] == SLOT))),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (!rst_n)
          value <= 32'd0;
        else
          for (part = 0; part < 4; part = part + 1)
            if (request_strobe[part])
              value[8 * part +: 8] <= request_data[8 * part +: 8];
      end

      assign rule_words[32 * index +: 32] = value;
    end

    for (index = 0; index < 8; index = index + 1) begin : desc_stage
      localparam [2:0] SLOT = index;
      wire       gated_clk;
      reg [31:0] value;
      integer    part;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | (register_write & desc_region & (word[2:0] == SLOT))),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (!rst_n)
          value <= 32'd0;
        else
          for (part = 0; part < 4; part = part + 1)
            if (request_strobe[part])
              value[8 * part +: 8] <= request_data[8 * part +: 8];
      end

      assign desc_words[32 * index +: 32] = value;
    end
  endgenerate

  assign rule_key = rule_words[159:0];
  assign rule_meta = rule_words[191:160];
  assign desc_data = desc_words;

endmodule
