`timescale 1ns/1ps

module perlite_tb;

  localparam int LANES = 3;
  localparam int PROGRAM_SIZE = 16384;
  localparam int KEY_SIZE = 8192;
  localparam int COMMAND_SIZE = 4096;
  localparam int QUEUE_SIZE = 4;
  localparam int STAGING_COUNT = 14;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int NONE = 16'hffff;
  localparam logic [31:0] ID_VALUE = 32'h5041_0100 + LANES;

  // key latency at an idle block: clk edges from the edge that accepts a lone key to the edge at which
  // res_valid rises, with res_ready high, indexed by the probes that every lane needs
  localparam int KEY_LATENCY [5] = '{3, 10, 11, 19, 20};

  // program operations
  localparam int OP_END = 8'h00;
  localparam int OP_WRITE = 8'h01;
  localparam int OP_WAIT_WRITE = 8'h02;
  localparam int OP_WAIT_WRITE_ACCEPTED = 8'h03;
  localparam int OP_READ = 8'h04;
  localparam int OP_WAIT_READ = 8'h05;
  localparam int OP_KEYS = 8'h06;
  localparam int OP_WAIT_KEYS = 8'h07;
  localparam int OP_WAIT_IDLE = 8'h08;
  localparam int OP_RESULT_READY = 8'h09;
  localparam int OP_WAIT_CYCLES = 8'h0a;
  localparam int OP_CORE_RESET = 8'h0b;
  localparam int OP_AXI_RESET = 8'h0c;
  localparam int OP_CHECK_COUNTERS = 8'h0d;
  localparam int OP_MEASURE_START = 8'h0e;
  localparam int OP_MEASURE_STOP = 8'h0f;
  localparam int OP_WAIT_KEY_STALL = 8'h10;
  localparam int OP_FLOOD_START = 8'h11;
  localparam int OP_FLOOD_STOP = 8'h12;
  localparam int OP_FLOOD_READBACK = 8'h13;
  localparam int OP_WAIT_STATUS_IDLE = 8'h14;
  localparam int OP_WATCHDOG = 8'h15;
  localparam int OP_LONE_KEY = 8'h16;
  localparam int OP_HEADER = 8'ha5;
  localparam logic [31:0] MAGIC = 32'h5045_524c;

  // transfer outcomes, as bits of an allowed set
  localparam int OUT_OKAY = 1;
  localparam int OUT_SLVERR = 2;
  localparam int OUT_DECERR = 4;
  localparam int OUT_LOST = 8;
  localparam int OUT_DROPPED = 16;

  // read checks
  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_EITHER = 2;
  localparam int CHECK_TRACKER = 3;
  localparam int CHECK_KEYS_RANGE = 4;

  // key states
  localparam int KEY_WAITING = 0;
  localparam int KEY_ACCEPTED = 1;
  localparam int KEY_DELIVERED = 2;
  localparam int KEY_LOST = 3;

  // program transfer states
  localparam int XFER_IDLE = 0;
  localparam int XFER_REQUESTED = 1;
  localparam int XFER_PRESENTED = 2;
  localparam int XFER_ACCEPTED = 3;
  localparam int XFER_DONE = 4;

  // clocks, resets and ports
  logic         clk = 1'b0;
  logic         s_axi_aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         key_valid;
  wire          key_ready;
  logic [159:0] key_data;
  logic [15:0]  key_tag;
  wire          res_valid;
  logic         res_ready;
  wire  [15:0]  res_tag;
  wire          res_hit;
  wire  [14:0]  res_rule;
  wire  [15:0]  res_prio;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  wire  [7:0]   scan_out;

  perlite dut (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .s_axi_aresetn (s_axi_aresetn),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // aclk rises with every other clk edge; both change in one step so that neither samples the other late
  real period_ns;

  initial begin
    period_ns = 1.04;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      s_axi_aclk = ~s_axi_aclk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // program and keys
  logic [127:0] program_memory [PROGRAM_SIZE];
  logic [383:0] key_memory [KEY_SIZE];
  string        test_name;
  int           program_length;
  int           key_count;

  // bench state
  longint       cycle;
  longint       watchdog_limit;
  int           errors;
  bit           checks_enabled;
  bit           verbose;
  logic [31:0]  random_state;

  int           key_state [KEY_SIZE];
  int           tag_key [65536];
  longint       key_accept_cycle [KEY_SIZE];
  longint       command_start [COMMAND_SIZE];
  longint       command_response [COMMAND_SIZE];

  // key driver
  int           key_next;
  int           key_end;
  int           key_current;
  int           key_rate;
  int           keys_outstanding;

  // result port
  int           ready_mode;
  int           ready_parameter;
  int           burst_count;
  bit           burst_ready;
  bit           hold_pending;
  logic [47:0]  held_result;

  // tallies since the last core reset
  longint       tally_keys;
  longint       tally_hits;
  longint       tally_misses;
  longint       tally_low [LANES];
  longint       tally_high [LANES];
  longint       delivered_total;

  // core reset bookkeeping
  bit           previous_rst_n;
  bit           previous_aresetn;
  longint       core_reset_start;
  longint       core_reset_end;
  longint       core_reset_last;
  longint       axi_stop_edge;
  int           core_reset_count;
  int           reset_ident;

  // throughput measurement
  bit           measure_active;
  longint       measure_first;
  longint       measure_last;
  longint       measure_count;

  // lone key latency
  bit           lone_armed;
  int           lone_probes;
  bit           lone_check;
  bit           lone_behind;
  int           lone_key;
  longint       lone_accept;
  bit           previous_res_ready;
  longint       last_delivery;

  // key port stall watch
  bit           stall_armed;
  longint       stall_run;
  longint       stall_first_outstanding;

  // write channel
  bit           write_request;
  logic [15:0]  request_write_address;
  logic [31:0]  request_write_data;
  logic [3:0]   request_write_strobe;
  int           request_write_allowed;
  int           request_write_order;
  int           request_write_gap;
  int           request_write_ident;
  int           request_write_flags;
  int           write_status;
  int           write_outcome;

  bit           write_present;
  bit           write_flood;
  logic [15:0]  write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  int           write_allowed;
  int           write_order;
  int           write_gap;
  int           write_ident;
  int           write_flags;
  bit           write_address_done;
  bit           write_data_done;
  int           write_wait;

  logic [15:0]  wq_address [QUEUE_SIZE];
  logic [31:0]  wq_data [QUEUE_SIZE];
  logic [3:0]   wq_strobe [QUEUE_SIZE];
  bit           wq_flood [QUEUE_SIZE];
  int           wq_allowed [QUEUE_SIZE];
  int           wq_ident [QUEUE_SIZE];
  int           wq_flags [QUEUE_SIZE];
  longint       wq_accept [QUEUE_SIZE];
  longint       wq_first_response [QUEUE_SIZE];
  bit           wq_in_reset [QUEUE_SIZE];
  bit           wq_traffic [QUEUE_SIZE];
  int           wq_head;
  int           wq_count;
  int           bready_wait;

  // read channel
  bit           read_request;
  logic [15:0]  request_read_address;
  logic [31:0]  request_read_expected;
  logic [31:0]  request_read_alternative;
  int           request_read_check;
  int           request_read_allowed;
  int           request_read_flags;
  int           read_status;
  int           read_outcome;
  logic [31:0]  read_value;

  bit           read_present;
  bit           read_flood;
  logic [15:0]  read_address;
  logic [31:0]  read_expected;
  logic [31:0]  read_alternative;
  int           read_check;
  int           read_allowed;
  int           read_flags;

  logic [15:0]  rq_address [QUEUE_SIZE];
  logic [31:0]  rq_expected [QUEUE_SIZE];
  logic [31:0]  rq_alternative [QUEUE_SIZE];
  int           rq_check [QUEUE_SIZE];
  int           rq_allowed [QUEUE_SIZE];
  int           rq_flags [QUEUE_SIZE];
  bit           rq_flood [QUEUE_SIZE];
  longint       rq_accept [QUEUE_SIZE];
  longint       rq_keys_at_accept [QUEUE_SIZE];
  bit           rq_in_reset [QUEUE_SIZE];
  int           rq_head;
  int           rq_count;
  int           rready_wait;

  // AXI response stability and resets
  bit           previous_b_stalled;
  logic [1:0]   previous_bresp;
  bit           previous_r_stalled;
  logic [33:0]  previous_r;
  bit           axi_reset_seen;
  longint       axi_access_deadline;
  bit           axi_write_since;
  longint       axi_access_start;
  bit           axi_read_since;
  longint       axi_latency_reference [2];
  longint       axi_reset_end;
  bit           address_free;
  bit           data_free;
  bit           read_free;

  // flooding and staging register tracker
  bit           flood_writes;
  bit           flood_reads;
  int           flood_index;
  logic [31:0]  tracker_value [STAGING_COUNT];
  logic [31:0]  tracker_alternative [STAGING_COUNT];
  bit           tracker_alternative_valid [STAGING_COUNT];

  // statistics for the log
  int           seen_old_only;
  int           seen_new_only;
  int           seen_either_old;
  int           seen_either_new;
  int           outcome_count [5];
  int           latency_checks;
  longint       latency_worst;
  int           result_stalls;
  int           reset_edge_results;
  int           reset_edge_transfers;
  int           reset_edge_keys_refused;
  int           first_cycle_keys;
  longint       axi_resume_worst;

  // reports
  function automatic void finish_bench();
    $display("results: %0d; with a command in flight: %0d old only, %0d new only, %0d either (%0d old, %0d new)",
             delivered_total, seen_old_only, seen_new_only, seen_either_old + seen_either_new, seen_either_old,
             seen_either_new);
    $display("transfers: %0d OKAY, %0d SLVERR, %0d DECERR, %0d without response, %0d dropped", outcome_count[0],
             outcome_count[1], outcome_count[2], outcome_count[3], outcome_count[4]);
    $display("results held under back-pressure: %0d cycles; at first core reset edges: %0d results taken, %0d keys refused",
             result_stalls, reset_edge_results, reset_edge_keys_refused);
    $display("AXI handshakes at first reset edges: %0d; keys taken in the first cycle after a core reset: %0d",
             reset_edge_transfers, first_cycle_keys);
    if (axi_resume_worst > 0) begin
      $display("first AXI transfer after a reset ended: at most %0d cycles", axi_resume_worst);
    end
    if (latency_checks > 0) begin
      $display("table writes under traffic: %0d, longest %0d cycles", latency_checks, latency_worst);
    end
    if (errors == 0 && (lone_armed || lone_key >= 0)) begin
      errors++;
      $display("ERROR cycle %0d: the lone key was not timed", cycle);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 8) begin
      finish_bench();
    end
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // register map helpers
  function automatic int staging_index(logic [15:0] address);
    if (address >= 16'h0040 && address <= 16'h0054 && address[1:0] == 2'b00) begin
      return (address - 16'h0040) >> 2;
    end
    if (address >= 16'h0080 && address <= 16'h009c && address[1:0] == 2'b00) begin
      return 6 + ((address - 16'h0080) >> 2);
    end
    return -1;
  endfunction

  function automatic logic [15:0] staging_address(int index);
    if (index < 6) begin
      return 16'h0040 + 16'(4 * index);
    end
    return 16'h0080 + 16'(4 * (index - 6));
  endfunction

  function automatic logic [31:0] merge_strobe(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    logic [31:0] merged;
    merged = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        merged[8 * b +: 8] = new_value[8 * b +: 8];
      end
    end
    return merged;
  endfunction

  function automatic int response_outcome(logic [1:0] response);
    case (response)
      2'b00: return OUT_OKAY;
      2'b10: return OUT_SLVERR;
      2'b11: return OUT_DECERR;
      default: return 0;
    endcase
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      OUT_OKAY: return "OKAY";
      OUT_SLVERR: return "SLVERR";
      OUT_DECERR: return "DECERR";
      OUT_LOST: return "no response";
      OUT_DROPPED: return "dropped";
      default: return "EXOKAY";
    endcase
  endfunction

  function automatic string result_text(logic [31:0] result);
    return $sformatf("hit %0d rule %0d prio %0d", result[31], result[30:16], result[15:0]);
  endfunction

  // a command cut by a core reset: SLVERR is allowed when a reset began after, or just before, its acceptance
  function automatic bit reset_related(longint accepted, bit in_reset);
    return in_reset || (core_reset_count > 0 && core_reset_start >= accepted - 2);
  endfunction

  function automatic bit key_driver_busy();
    return key_next < key_end || key_valid;
  endfunction

  // keys
  function automatic void accept_key(int index);
    if (index < 0 || index >= key_count || key_state[index] != KEY_WAITING) begin
      fail($sformatf("key %0d accepted twice", index));
      return;
    end
    key_state[index] = KEY_ACCEPTED;
    key_accept_cycle[index] = cycle;
    if (lone_armed) begin
      if (!lone_behind && (keys_outstanding != 0 || !res_ready)) begin
        fail($sformatf("lone key %0d accepted with %0d keys outstanding, res_ready %0d", index, keys_outstanding,
                       res_ready));
      end

      // the keys ahead have finished their probes and wait for the result port, which opens now
      if (lone_behind) begin
        ready_mode = 0;
      end
      lone_armed = 1'b0;
      lone_key = index;
      lone_accept = cycle;
    end
    keys_outstanding++;
    tally_keys++;
  endfunction

  function automatic void time_lone_key(int index, logic [383:0] record);
    longint latency;
    int expected;

    for (int lane = 0; lane < LANES; lane++) begin
      if (int'(record[96 + 8 * lane +: 8]) != lone_probes || int'(record[64 + 8 * lane +: 8]) != lone_probes) begin
        fail($sformatf("lone key %0d does not need exactly %0d probes in lane %0d", index, lone_probes, lane));
      end
    end
    if (!previous_res_ready || last_delivery >= cycle - 1) begin
      fail($sformatf("timed key %0d was held by the result port", index));
    end
    latency = cycle - 1 - lone_accept;
    expected = lone_probes < 5 ? KEY_LATENCY[lone_probes] : -1;
    $display("key latency with %0d probes per lane, %0s: result valid %0d cycles after acceptance", lone_probes,
             lone_behind ? "behind waiting keys" : "alone", latency);
    if (lone_check && latency != longint'(expected)) begin
      fail($sformatf("key latency with %0d probes per lane %0d, expected %0d", lone_probes, latency, expected));
    end
    lone_key = -1;
  endfunction

  function automatic void deliver_result();
    int index;
    logic [383:0] record;
    int dependency;
    logic [31:0] result_a;
    logic [31:0] result_b;
    logic [31:0] observed;
    bit allow_a;
    bit allow_b;
    bit match_a;
    bit match_b;
    int low;
    int high;

    index = tag_key[res_tag];
    if (index < 0 || key_state[index] != KEY_ACCEPTED) begin
      fail($sformatf("result with tag %h has no accepted key waiting for it (state %0d)", res_tag,
                     index < 0 ? -1 : key_state[index]));
      return;
    end
    record = key_memory[index];
    if (index == lone_key) begin
      time_lone_key(index, record);
    end
    dependency = int'(record[207:192]);
    result_a = record[191:160];
    result_b = record[159:128];
    observed = {res_hit, res_rule, res_prio};
    allow_a = 1'b1;
    allow_b = 1'b0;
    if (dependency != NONE) begin
      allow_b = 1'b1;
      if (command_response[dependency] != NEVER && key_accept_cycle[index] >= command_response[dependency]) begin
        allow_a = 1'b0;
      end else if (command_start[dependency] == NEVER || cycle <= command_start[dependency]) begin
        allow_b = 1'b0;
      end
    end
    match_a = allow_a && observed == result_a;
    match_b = allow_b && observed == result_b;
    if (dependency != NONE) begin
      if (allow_a && allow_b) begin
        if (match_a) begin
          seen_either_old++;
        end else begin
          seen_either_new++;
        end
      end else if (allow_a) begin
        seen_old_only++;
      end else begin
        seen_new_only++;
      end
    end
    if (!match_a && !match_b) begin
      fail($sformatf("key %0d (accepted at %0d): got %s, expected %s%s", index, key_accept_cycle[index],
                     result_text(observed), allow_a ? result_text(result_a) : "",
                     allow_b ? {allow_a ? " or " : "", result_text(result_b), $sformatf(" (command %0d)", dependency)}
                             : ""));
    end
    if (!res_hit && (res_rule != 0 || res_prio != 0)) begin
      fail($sformatf("miss for key %0d with nonzero rule or priority", index));
    end
    if (verbose) begin
      $display("cycle %0d: result for key %0d accepted at %0d: %s", cycle, index, key_accept_cycle[index],
               result_text(observed));
    end
    key_state[index] = KEY_DELIVERED;
    keys_outstanding--;
    delivered_total++;
    if (res_hit) begin
      tally_hits++;
    end else begin
      tally_misses++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (match_a && match_b) begin
        low = int'(record[96 + 8 * lane +: 8]) < int'(record[32 + 8 * lane +: 8]) ? int'(record[96 + 8 * lane +: 8])
                                                                                  : int'(record[32 + 8 * lane +: 8]);
        high = int'(record[64 + 8 * lane +: 8]) > int'(record[8 * lane +: 8]) ? int'(record[64 + 8 * lane +: 8])
                                                                              : int'(record[8 * lane +: 8]);
      end else if (match_b) begin
        low = int'(record[32 + 8 * lane +: 8]);
        high = int'(record[8 * lane +: 8]);
      end else begin
        low = int'(record[96 + 8 * lane +: 8]);
        high = int'(record[64 + 8 * lane +: 8]);
      end
      tally_low[lane] += low;
      tally_high[lane] += high;
    end
    last_delivery = cycle;
    if (measure_active) begin
      if (measure_count == 0) begin
        measure_first = cycle;
      end
      measure_last = cycle;
      measure_count++;
    end
  endfunction

  function automatic void key_step();
    bit accepted;

    accepted = 1'b0;
    if (key_valid && key_ready) begin
      if (!rst_n) begin
        fail("key accepted while rst_n is low");
      end else begin
        accept_key(key_current);
        accepted = 1'b1;
      end
    end
    if (checks_enabled && !rst_n && key_ready) begin
      fail("key_ready high while rst_n is low");
    end
    if (checks_enabled && rst_n && !previous_rst_n && !key_ready) begin
      fail("key_ready low in the first cycle after a core reset");
    end
    if (checks_enabled && !rst_n && previous_rst_n && key_valid) begin
      reset_edge_keys_refused++;
    end
    if (checks_enabled && accepted && !previous_rst_n) begin
      first_cycle_keys++;
    end

    // stall watch
    if (stall_armed && key_valid && !key_ready && rst_n) begin
      if (stall_run == 0 && stall_first_outstanding < 0) begin
        stall_first_outstanding = keys_outstanding;
      end
      stall_run++;
    end else begin
      stall_run = 0;
    end

    // next key
    if (accepted || !key_valid) begin
      if (key_next < key_end && (key_rate >= 255 || int'(next_random() & 255) < key_rate)) begin
        key_current = key_next;
        key_next++;
        key_valid <= 1'b1;
        key_data <= key_memory[key_current][383:224];
        key_tag <= key_memory[key_current][223:208];
      end else begin
        key_valid <= 1'b0;
        key_data <= {5{next_random()}};
        key_tag <= 16'(next_random());
      end
    end
  endfunction

  function automatic void result_step();
    logic [47:0] current;

    current = {res_tag, res_hit, res_rule, res_prio};
    if (checks_enabled && hold_pending && (!res_valid || current != held_result)) begin
      fail($sformatf("result outputs changed under back-pressure (valid %0d, tag %0d was %0d)", res_valid, res_tag,
                     held_result[47:32]));
    end
    if (checks_enabled && !previous_rst_n && res_valid) begin
      fail("res_valid high after a core reset edge");
    end
    if (res_valid && res_ready) begin
      if (!rst_n && previous_rst_n) begin
        reset_edge_results++;
      end
      deliver_result();
    end
    if (res_valid && !res_ready) begin
      result_stalls++;
    end
    hold_pending = checks_enabled && res_valid && !res_ready && rst_n;
    held_result = current;
    previous_res_ready = res_ready;

    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= int'(next_random() & 255) < ready_parameter;
      2: begin
        if (burst_count <= 0) begin
          burst_ready = !burst_ready;
          burst_count = 1 + int'(next_random() % (burst_ready ? (ready_parameter / 3 + 1) : ready_parameter));
        end
        burst_count--;
        res_ready <= burst_ready;
      end
      default: res_ready <= 1'b0;
    endcase
  endfunction

  function automatic void reset_step();
    if (!rst_n) begin
      if (previous_rst_n) begin
        core_reset_start = cycle;
        core_reset_count++;
        if (verbose) begin
          $display("cycle %0d: core reset starts, aclk edge %0d", cycle, s_axi_aclk);
        end
        axi_stop_edge = cycle + (s_axi_aclk ? 2 : 1);
        if (reset_ident != NONE) begin
          command_start[reset_ident] = cycle;
          command_response[reset_ident] = cycle;
          reset_ident = NONE;
        end
        for (int k = 0; k < key_count; k++) begin
          if (key_state[k] == KEY_ACCEPTED) begin
            key_state[k] = KEY_LOST;
            keys_outstanding--;
          end
        end
        for (int r = 0; r < STAGING_COUNT; r++) begin
          tracker_value[r] = 32'h0;
          tracker_alternative_valid[r] = 1'b0;
        end
        hold_pending = 1'b0;
        checks_enabled = 1'b1;
      end
      core_reset_last = cycle;
      tally_keys = 0;
      tally_hits = 0;
      tally_misses = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        tally_low[lane] = 0;
        tally_high[lane] = 0;
      end
    end else if (!previous_rst_n) begin
      core_reset_end = cycle;
      if (flood_writes || flood_reads) begin
        axi_access_deadline = cycle + 8;
        axi_access_start = cycle;
        axi_write_since = !flood_writes;
        axi_read_since = !flood_reads;
      end
    end
  endfunction

  // write channel
  function automatic void push_write();
    int slot;

    if (wq_count >= QUEUE_SIZE) begin
      fail("write queue overflow");
      return;
    end
    slot = (wq_head + wq_count) % QUEUE_SIZE;
    wq_address[slot] = write_address;
    wq_data[slot] = write_data;
    wq_strobe[slot] = write_strobe;
    wq_flood[slot] = write_flood;
    wq_allowed[slot] = write_allowed;
    wq_ident[slot] = write_ident;
    wq_flags[slot] = write_flags;
    wq_accept[slot] = cycle;
    wq_first_response[slot] = NEVER;
    wq_in_reset[slot] = !rst_n;
    wq_traffic[slot] = key_driver_busy();
    wq_count++;
    if (write_ident != NONE) begin
      command_start[write_ident] = cycle;
    end
    if (!write_flood) begin
      write_status = XFER_ACCEPTED;
    end
    if (!axi_write_since && axi_access_deadline != NEVER) begin
      if (cycle - axi_access_start > axi_resume_worst) begin
        axi_resume_worst = cycle - axi_access_start;
      end
    end
    axi_write_since = 1'b1;
  endfunction

  function automatic void resolve_write(int slot, int outcome);
    int index;
    longint latency;

    outcome_count[$clog2(outcome)]++;
    if (!wq_flood[slot] && (wq_allowed[slot] & (wq_allowed[slot] - 1)) != 0) begin
      $display("cycle %0d: write of %h to %h accepted at %0d: %s", cycle, wq_data[slot], wq_address[slot],
               wq_accept[slot], outcome_name(outcome));
    end
    if (wq_in_reset[slot] && outcome == OUT_OKAY) begin
      fail($sformatf("write to %h accepted during a core reset answered OKAY", wq_address[slot]));
    end
    if (wq_flood[slot]) begin
      if (outcome == OUT_SLVERR && !reset_related(wq_accept[slot], wq_in_reset[slot])) begin
        fail($sformatf("flood write to %h answered SLVERR without a core reset", wq_address[slot]));
      end else if (outcome != OUT_OKAY && outcome != OUT_SLVERR && outcome != OUT_LOST) begin
        fail($sformatf("flood write to %h answered %s", wq_address[slot], outcome_name(outcome)));
      end
    end else begin
      if ((wq_allowed[slot] & outcome) == 0) begin
        fail($sformatf("write of %h to %h: %s, allowed set %b", wq_data[slot], wq_address[slot],
                       outcome_name(outcome), wq_allowed[slot][4:0]));
      end
      if (outcome == OUT_SLVERR && (wq_allowed[slot] & OUT_OKAY) != 0
          && !reset_related(wq_accept[slot], wq_in_reset[slot])) begin
        fail($sformatf("write to %h answered SLVERR without a core reset", wq_address[slot]));
      end
      write_status = XFER_DONE;
      write_outcome = outcome;
    end

    // staging tracker
    index = staging_index(wq_address[slot]);
    if (index >= 0) begin
      if (outcome == OUT_OKAY && !(core_reset_count > 0 && core_reset_start >= wq_accept[slot])) begin
        tracker_value[index] = merge_strobe(tracker_value[index], wq_data[slot], wq_strobe[slot]);
        tracker_alternative_valid[index] = 1'b0;
      end else if (outcome == OUT_LOST) begin
        tracker_alternative[index] = merge_strobe(tracker_value[index], wq_data[slot], wq_strobe[slot]);
        tracker_alternative_valid[index] = 1'b1;
      end
    end

    // write latency without and with traffic
    if (outcome == OUT_OKAY && (wq_flags[slot] & 32'h6) != 0) begin
      latency = wq_first_response[slot] - wq_accept[slot];
      if (wq_flags[slot] & 32'h2) begin
        axi_latency_reference[(wq_flags[slot] >> 3) & 1] = latency;
        $display("write latency without traffic, class %0d: %0d cycles", (wq_flags[slot] >> 3) & 1, latency);
      end else begin
        if (!wq_traffic[slot]) begin
          fail("a write latency check ran without key traffic");
        end
        latency_checks++;
        if (latency > latency_worst) begin
          latency_worst = latency;
        end
        if (latency > axi_latency_reference[(wq_flags[slot] >> 3) & 1] + 2) begin
          fail($sformatf("table write under traffic took %0d cycles against %0d without", latency,
                         axi_latency_reference[(wq_flags[slot] >> 3) & 1]));
        end
      end
    end
  endfunction

  function automatic void take_write_response();
    int outcome;

    if (wq_count == 0) begin
      fail("write response without a write");
      return;
    end
    outcome = response_outcome(s_axi_bresp);
    if (outcome == 0) begin
      fail("EXOKAY write response");
    end
    resolve_write(wq_head, outcome);
    wq_head = (wq_head + 1) % QUEUE_SIZE;
    wq_count--;
    bready_wait = 0;
  endfunction

  // read channel
  function automatic void push_read();
    int slot;

    if (rq_count >= QUEUE_SIZE) begin
      fail("read queue overflow");
      return;
    end
    slot = (rq_head + rq_count) % QUEUE_SIZE;
    rq_address[slot] = read_address;
    rq_expected[slot] = read_expected;
    rq_alternative[slot] = read_alternative;
    rq_check[slot] = read_check;
    rq_allowed[slot] = read_allowed;
    rq_flags[slot] = read_flags;
    rq_flood[slot] = read_flood;
    rq_accept[slot] = cycle;
    rq_keys_at_accept[slot] = tally_keys;
    rq_in_reset[slot] = !rst_n;
    rq_count++;
    if (!read_flood) begin
      read_status = XFER_ACCEPTED;
    end
    axi_read_since = 1'b1;
  endfunction

  function automatic void resolve_read(int slot, int outcome, logic [31:0] value);
    int index;

    outcome_count[$clog2(outcome)]++;
    if (rq_in_reset[slot] && outcome == OUT_OKAY) begin
      fail($sformatf("read of %h accepted during a core reset answered OKAY", rq_address[slot]));
    end
    if (outcome == OUT_SLVERR && !reset_related(rq_accept[slot], rq_in_reset[slot])) begin
      fail($sformatf("read of %h answered SLVERR without a core reset", rq_address[slot]));
    end
    if (rq_flood[slot]) begin
      if (outcome == OUT_OKAY && value != ID_VALUE) begin
        fail($sformatf("ID read %h", value));
      end
      return;
    end
    if ((rq_allowed[slot] & outcome) == 0) begin
      fail($sformatf("read of %h: %s, allowed set %b", rq_address[slot], outcome_name(outcome), rq_allowed[slot][4:0]));
    end
    read_status = XFER_DONE;
    read_outcome = outcome;
    read_value = value;
    if (outcome == OUT_DECERR && value != 0) begin
      fail($sformatf("DECERR read of %h returned %h", rq_address[slot], value));
    end
    if (outcome != OUT_OKAY) begin
      return;
    end
    case (rq_check[slot])
      CHECK_EXACT: begin
        if (value != rq_expected[slot]) begin
          fail($sformatf("read of %h returned %h, expected %h", rq_address[slot], value, rq_expected[slot]));
        end
      end
      CHECK_EITHER: begin
        if (value != rq_expected[slot] && value != rq_alternative[slot]) begin
          fail($sformatf("read of %h returned %h, expected %h or %h", rq_address[slot], value, rq_expected[slot],
                         rq_alternative[slot]));
        end
      end
      CHECK_TRACKER: begin
        index = staging_index(rq_address[slot]);
        if (value != tracker_value[index] && !(tracker_alternative_valid[index] && value == tracker_alternative[index]))
        begin
          fail($sformatf("staging register %h returned %h, expected %h%s", rq_address[slot], value,
                         tracker_value[index], tracker_alternative_valid[index] ?
                         $sformatf(" or %h", tracker_alternative[index]) : ""));
        end
      end
      CHECK_KEYS_RANGE: begin
        if (longint'(value) < rq_keys_at_accept[slot] || longint'(value) > tally_keys) begin
          fail($sformatf("KEYS read %0d outside %0d to %0d", value, rq_keys_at_accept[slot], tally_keys));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void take_read_response();
    int outcome;

    if (rq_count == 0) begin
      fail("read response without a read");
      return;
    end
    outcome = response_outcome(s_axi_rresp);
    if (outcome == 0) begin
      fail("EXOKAY read response");
    end
    resolve_read(rq_head, outcome, s_axi_rdata);
    rq_head = (rq_head + 1) % QUEUE_SIZE;
    rq_count--;
    rready_wait = 0;
  endfunction

  function automatic void lose_queues();
    while (wq_count > 0) begin
      resolve_write(wq_head, OUT_LOST);
      wq_head = (wq_head + 1) % QUEUE_SIZE;
      wq_count--;
    end
    while (rq_count > 0) begin
      if (!rq_flood[rq_head]) begin
        if ((rq_allowed[rq_head] & OUT_LOST) == 0) begin
          fail($sformatf("read of %h lost in an AXI reset", rq_address[rq_head]));
        end
        read_status = XFER_DONE;
        read_outcome = OUT_LOST;
        outcome_count[3]++;
      end
      rq_head = (rq_head + 1) % QUEUE_SIZE;
      rq_count--;
    end
  endfunction

  function automatic void drop_presented();
    if (write_present) begin
      if (!write_flood) begin
        if ((write_allowed & OUT_DROPPED) == 0) begin
          fail($sformatf("write to %h dropped by an AXI reset", write_address));
        end
        write_status = XFER_DONE;
        write_outcome = OUT_DROPPED;
        outcome_count[4]++;
        $display("cycle %0d: write of %h to %h dropped", cycle, write_data, write_address);
      end
      write_present = 1'b0;
    end
    if (read_present) begin
      if (!read_flood) begin
        if ((read_allowed & OUT_DROPPED) == 0) begin
          fail($sformatf("read of %h dropped by an AXI reset", read_address));
        end
        read_status = XFER_DONE;
        read_outcome = OUT_DROPPED;
      end
      read_present = 1'b0;
    end
  endfunction

  function automatic void start_write(bit flood);
    write_present = 1'b1;
    write_flood = flood;
    write_address_done = 1'b0;
    write_data_done = 1'b0;
    write_wait = 0;
    if (flood) begin
      write_address = staging_address(flood_index % STAGING_COUNT);
      write_data = next_random();
      write_strobe = 4'hf;
      write_allowed = OUT_OKAY;
      write_order = 0;
      write_gap = 0;
      write_ident = NONE;
      write_flags = 0;
      flood_index++;
    end else begin
      write_request = 1'b0;
      write_address = request_write_address;
      write_data = request_write_data;
      write_strobe = request_write_strobe;
      write_allowed = request_write_allowed;
      write_order = request_write_order;
      write_gap = request_write_gap;
      write_ident = request_write_ident;
      write_flags = request_write_flags;
      write_status = XFER_PRESENTED;
    end
  endfunction

  function automatic void start_read(bit flood);
    read_present = 1'b1;
    read_flood = flood;
    if (flood) begin
      read_address = 16'h0000;
      read_expected = ID_VALUE;
      read_alternative = 0;
      read_check = CHECK_NONE;
      read_allowed = OUT_OKAY;
      read_flags = 0;
    end else begin
      read_request = 1'b0;
      read_address = request_read_address;
      read_expected = request_read_expected;
      read_alternative = request_read_alternative;
      read_check = request_read_check;
      read_allowed = request_read_allowed;
      read_flags = request_read_flags;
      read_status = XFER_PRESENTED;
    end
  endfunction

  // flood transfers stay valid through a reset, program transfers wait for its end
  function automatic void start_transfers();
    if (!write_present) begin
      if (write_request && s_axi_aresetn) begin
        start_write(1'b0);
      end else if (flood_writes) begin
        start_write(1'b1);
      end
    end
    if (!read_present) begin
      if (read_request && s_axi_aresetn) begin
        start_read(1'b0);
      end else if (flood_reads) begin
        start_read(1'b1);
      end
    end
  endfunction

  function automatic void drive_axi();
    bit address_valid;
    bit data_valid;
    logic [31:0] idle_data;

    address_valid = write_present && !write_address_done;
    data_valid = write_present && !write_data_done;
    if (write_present && write_order == 1 && !write_address_done) begin
      data_valid = 1'b0;
    end
    if (write_present && write_order == 2 && !write_data_done) begin
      address_valid = 1'b0;
    end
    if (write_present && write_order != 0 && (write_address_done || write_data_done) && write_wait < write_gap) begin
      address_valid = address_valid && write_address_done;
      data_valid = data_valid && write_data_done;
      write_wait++;
    end
    s_axi_awvalid <= address_valid;
    s_axi_awaddr <= address_valid ? write_address : 16'(next_random());
    s_axi_awprot <= 3'(next_random());
    s_axi_wvalid <= data_valid;

    // idle write data is a valid commit of a present lane with every strobe set, so that a command run
    // without an accepted transfer shows
    idle_data = {next_random()[31:4], 2'(int'(next_random() & 255) % LANES), 2'b10};
    s_axi_wdata <= data_valid ? write_data : idle_data;
    s_axi_wstrb <= data_valid ? write_strobe : 4'hf;
    s_axi_arvalid <= read_present;
    s_axi_araddr <= read_present ? read_address : 16'(next_random());
    s_axi_arprot <= 3'(next_random());

    // held-back responses
    if (wq_count > 0 && (wq_flags[wq_head] & 32'h10) != 0 && bready_wait < 5) begin
      if (s_axi_bvalid) begin
        bready_wait++;
      end
      s_axi_bready <= 1'b0;
    end else begin
      s_axi_bready <= 1'b1;
    end
    if (rq_count > 0 && (rq_flags[rq_head] & 32'h10) != 0 && rready_wait < 5) begin
      if (s_axi_rvalid) begin
        rready_wait++;
      end
      s_axi_rready <= 1'b0;
    end else begin
      s_axi_rready <= 1'b1;
    end
  endfunction

  function automatic void axi_step();
    bit address_handshake;
    bit data_handshake;
    bit read_handshake;
    bit write_response;
    bit read_response;

    // first sight of a write response
    if (s_axi_bvalid && wq_count > 0 && wq_first_response[wq_head] == NEVER) begin
      wq_first_response[wq_head] = cycle;
      if (s_axi_bresp == 2'b00 && wq_ident[wq_head] != NONE) begin
        command_response[wq_ident[wq_head]] = cycle;
      end
    end
    if (!s_axi_aclk) begin
      return;
    end

    address_handshake = s_axi_awvalid && s_axi_awready;
    data_handshake = s_axi_wvalid && s_axi_wready;
    read_handshake = s_axi_arvalid && s_axi_arready;
    write_response = s_axi_bvalid && s_axi_bready;
    read_response = s_axi_rvalid && s_axi_rready;

    if (verbose && (address_handshake || data_handshake || read_handshake || write_response || read_response)) begin
      $display("cycle %0d: aw %0d w %0d ar %0d b %0d (%0d) r %0d (%0d) rst_n %0d aresetn %0d", cycle, address_handshake,
               data_handshake, read_handshake, write_response, s_axi_bresp, read_response, s_axi_rresp, rst_n,
               s_axi_aresetn);
    end
    if (checks_enabled && !rst_n && !previous_rst_n && cycle > axi_stop_edge && (address_handshake || data_handshake || read_handshake))
    begin
      fail("AXI transfer accepted while the core is in reset");
    end

    if (checks_enabled && ((!rst_n && previous_rst_n) || (!s_axi_aresetn && !axi_reset_seen))
        && (address_handshake || data_handshake || read_handshake)) begin
      reset_edge_transfers++;
    end
    if (!s_axi_aresetn) begin
      if (!axi_reset_seen) begin
        if (verbose) begin
          $display("cycle %0d: AXI reset starts", cycle);
        end
        if (write_response) begin
          take_write_response();
        end
        if (read_response) begin
          take_read_response();
        end
        drop_presented();
        lose_queues();
        axi_reset_seen = 1'b1;
      end else if (checks_enabled && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      begin
        fail("AXI ready or valid output high during an AXI reset");
      end
      previous_b_stalled = 1'b0;
      previous_r_stalled = 1'b0;
      address_free = 1'b0;
      data_free = 1'b0;
      read_free = 1'b0;
      start_transfers();
      drive_axi();
      previous_aresetn = 1'b0;
      return;
    end

    if (axi_reset_seen) begin
      axi_reset_seen = 1'b0;
      axi_reset_end = cycle;
      if (flood_writes || flood_reads) begin
        axi_access_deadline = cycle + 2;
        axi_access_start = cycle;
        axi_write_since = !flood_writes;
        axi_read_since = !flood_reads;
      end
    end

    // the slave is ready on every channel that holds nothing, away from resets
    if (checks_enabled && rst_n && cycle > core_reset_last + 16 && cycle > axi_reset_end + 4) begin
      if (address_free && !s_axi_awready) begin
        fail("awready low while no write address is held");
      end
      if (data_free && !s_axi_wready) begin
        fail("wready low while no write data is held");
      end
      if (read_free && !s_axi_arready) begin
        fail("arready low while no read is held");
      end
    end

    // response stability under back-pressure
    if (checks_enabled && previous_b_stalled && (!s_axi_bvalid || s_axi_bresp != previous_bresp)) begin
      fail("write response changed while bready was low");
    end
    if (checks_enabled && previous_r_stalled && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != previous_r)) begin
      fail("read response changed while rready was low");
    end
    previous_b_stalled = s_axi_bvalid && !s_axi_bready;
    previous_bresp = s_axi_bresp;
    previous_r_stalled = s_axi_rvalid && !s_axi_rready;
    previous_r = {s_axi_rresp, s_axi_rdata};

    if (write_response) begin
      take_write_response();
    end
    if (read_response) begin
      take_read_response();
    end
    if (write_present) begin
      if (address_handshake) begin
        write_address_done = 1'b1;
      end
      if (data_handshake) begin
        write_data_done = 1'b1;
      end
      if (write_address_done && write_data_done) begin
        push_write();
        write_present = 1'b0;
      end
    end else if (address_handshake || data_handshake) begin
      fail("write handshake without a write");
    end
    if (read_present && read_handshake) begin
      push_read();
      read_present = 1'b0;
    end

    // first access after a reset
    if (axi_access_deadline != NEVER && cycle >= axi_access_deadline) begin
      if (!axi_write_since || !axi_read_since) begin
        fail($sformatf("AXI %s not accepted within %0d cycles after a reset ended",
                       axi_write_since ? "read" : "write", 8));
      end
      axi_access_deadline = NEVER;
    end

    address_free = wq_count == 0 && !(write_present && write_address_done);
    data_free = wq_count == 0 && !(write_present && write_data_done);
    read_free = rq_count == 0;
    start_transfers();
    drive_axi();
    previous_aresetn = 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_limit) begin
      fail("watchdog expired");
      finish_bench();
    end
    axi_step();
    result_step();
    key_step();
    reset_step();
    previous_rst_n = rst_n;
  end

  // program thread; it acts between clk edges
  task automatic settle();
    @(negedge clk);
  endtask

  task automatic wait_cycles(longint count);
    repeat (count) settle();
  endtask

  task automatic wait_write(longint timeout, int target);
    longint limit;

    limit = cycle + timeout;
    while (write_status < target && write_status != XFER_IDLE) begin
      if (cycle > limit) begin
        fail($sformatf("write to %h did not %s", request_write_address,
                       target == XFER_DONE ? "complete" : "get accepted"));
        return;
      end
      settle();
    end
  endtask

  task automatic wait_read(longint timeout);
    longint limit;

    limit = cycle + timeout;
    while (read_status != XFER_DONE && read_status != XFER_IDLE) begin
      if (cycle > limit) begin
        fail($sformatf("read of %h did not complete", request_read_address));
        return;
      end
      settle();
    end
  endtask

  task automatic issue_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, int allowed, int order,
                             int gap, int ident, int flags);
    if (write_status != XFER_IDLE && write_status != XFER_DONE) begin
      wait_write(20000, XFER_DONE);
    end
    request_write_address = address;
    request_write_data = data;
    request_write_strobe = strobe;
    request_write_allowed = allowed;
    request_write_order = order;
    request_write_gap = gap;
    request_write_ident = ident;
    request_write_flags = flags;
    write_status = XFER_REQUESTED;
    write_request = 1'b1;
  endtask

  task automatic issue_read(logic [15:0] address, logic [31:0] expected, logic [31:0] alternative, int check,
                            int allowed, int flags);
    if (read_status != XFER_IDLE && read_status != XFER_DONE) begin
      wait_read(20000);
    end
    request_read_address = address;
    request_read_expected = expected;
    request_read_alternative = alternative;
    request_read_check = check;
    request_read_allowed = allowed;
    request_read_flags = flags;
    read_status = XFER_REQUESTED;
    read_request = 1'b1;
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    issue_read(address, 0, 0, CHECK_NONE, OUT_OKAY, 0);
    wait_read(20000);
    value = read_value;
  endtask

  task automatic wait_idle(longint timeout);
    longint limit;
    int shown;

    limit = cycle + timeout;
    while (key_driver_busy() || keys_outstanding > 0) begin
      if (cycle > limit) begin
        fail($sformatf("%0d keys without a result, %0d not yet sent", keys_outstanding, key_end - key_next));
        shown = 0;
        for (int k = 0; k < key_count && shown < 4; k++) begin
          if (key_state[k] == KEY_ACCEPTED) begin
            $display("  key %0d accepted at %0d has no result", k, key_accept_cycle[k]);
            shown++;
          end
        end
        return;
      end
      settle();
    end
    wait_cycles(24);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] probes;
    logic [31:0] wasted;

    read_register(16'h0100, value);
    if (longint'(value) != tally_keys) begin
      fail($sformatf("KEYS %0d, expected %0d", value, tally_keys));
    end
    read_register(16'h0104, value);
    if (longint'(value) != tally_hits) begin
      fail($sformatf("HITS %0d, expected %0d", value, tally_hits));
    end
    read_register(16'h0108, value);
    if (longint'(value) != tally_misses) begin
      fail($sformatf("MISSES %0d, expected %0d", value, tally_misses));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(16'h0110 + 16'(8 * lane), probes);
      read_register(16'h0114 + 16'(8 * lane), wasted);
      $display("lane %0d: %0d probes (%0d to %0d allowed), %0d wasted", lane, probes, tally_low[lane],
               tally_high[lane], wasted);
      if (longint'(probes) < tally_low[lane] || longint'(probes) > tally_high[lane]) begin
        fail($sformatf("PROBES%0d %0d outside %0d to %0d", lane, probes, tally_low[lane], tally_high[lane]));
      end
      if (longint'(wasted) > longint'(probes) - tally_low[lane]) begin
        fail($sformatf("WASTED%0d %0d with %0d probes, %0d of them needed", lane, wasted, probes, tally_low[lane]));
      end
    end
    $display("counters at cycle %0d: %0d keys, %0d hits, %0d misses", cycle, tally_keys, tally_hits, tally_misses);
  endtask

  task automatic wait_status_idle(longint timeout);
    logic [31:0] value;
    longint limit;

    limit = cycle + timeout;
    forever begin
      read_register(16'h0004, value);
      if (value[3:0] == 4'h0) begin
        return;
      end
      if (cycle > limit) begin
        fail($sformatf("commit still busy, STATUS %h", value));
        return;
      end
      wait_cycles(8);
    end
  endtask

  function automatic bit handshake_pending();
    return (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready);
  endfunction

  // align 1 puts the first reset edge on an aclk edge and 2 between them; 3 puts it on an AXI handshake,
  // and 4 on the clk edge before one, so that the handshake falls on the next, inside the reset
  task automatic core_reset(int cycles, int align, int ident);
    longint limit;

    limit = cycle + 4000;
    do begin
      settle();
      if (cycle > limit) begin
        fail("no AXI handshake to place a core reset on");
        break;
      end
    end while ((align == 1 && s_axi_aclk) || (align == 2 && !s_axi_aclk) || (align == 3 && (s_axi_aclk || !handshake_pending()))
               || (align == 4 && (!s_axi_aclk || !handshake_pending())));
    reset_ident = ident;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    settle();
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(int cycles, bit at_handshake);
    longint limit;

    limit = cycle + 2000;
    forever begin
      settle();
      if (!s_axi_aclk) begin
        if (!at_handshake) begin
          break;
        end
        if (handshake_pending()) begin
          break;
        end
      end
      if (cycle > limit) begin
        fail("no AXI handshake to place a reset on");
        break;
      end
    end
    s_axi_aresetn = 1'b0;
    repeat (cycles) @(posedge s_axi_aclk);
    settle();
    s_axi_aresetn = 1'b1;
  endtask

  task automatic flood_stop(longint timeout);
    longint limit;

    flood_writes = 1'b0;
    flood_reads = 1'b0;
    limit = cycle + timeout;
    while (write_present || read_present || wq_count > 0 || rq_count > 0) begin
      if (cycle > limit) begin
        fail("AXI transfers still open after the flood");
        return;
      end
      settle();
    end
  endtask

  task automatic measure_stop(int flags, int limit_milli);
    real rate;

    measure_active = 1'b0;
    if (measure_count < 2) begin
      fail("too few results to measure the rate");
      return;
    end
    rate = real'(measure_last - measure_first) / real'(measure_count - 1);
    if (flags & 1) begin
      $display("FIGURE cycles_per_key %0.3f", rate);
    end else begin
      $display("rate over %0d results: %0.3f cycles per key", measure_count, rate);
    end
    if (rate > real'(limit_milli) / 1000.0) begin
      fail($sformatf("%0.3f cycles per key, above %0.3f", rate, real'(limit_milli) / 1000.0));
    end
  endtask

  task automatic run_program();
    logic [127:0] op;
    int code;
    int flags;
    int ident;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    int pc;

    pc = 1;
    forever begin
      op = program_memory[pc];
      pc++;
      code = int'(op[127:120]);
      flags = int'(op[119:112]);
      ident = int'(op[111:96]);
      a = op[95:64];
      b = op[63:32];
      c = op[31:0];
      case (code)
        OP_END: begin
          wait_idle(20000);
          return;
        end
        OP_WATCHDOG: watchdog_limit = cycle + longint'(a);
        OP_LONE_KEY: begin
          lone_behind = flags[1];
          if (key_driver_busy() || lone_key >= 0 || write_present || read_present || wq_count > 0 || rq_count > 0
              || (lone_behind ? ready_mode != 3 : keys_outstanding > 0 || ready_mode != 0)) begin
            fail("timed key requested while the block is not idle or the result port not as needed");
          end
          lone_armed = 1'b1;
          lone_probes = int'(a);
          lone_check = flags[0];
        end
        OP_WRITE: begin
          issue_write(a[15:0], b, c[3:0], int'(c[8:4]), int'(c[10:9]), int'(c[19:12]), ident,
                      int'({c[24:21], 1'b0}));
          if (!c[20]) begin
            wait_write(20000, XFER_DONE);
          end
        end
        OP_WAIT_WRITE: wait_write(longint'(a), XFER_DONE);
        OP_WAIT_WRITE_ACCEPTED: wait_write(longint'(a), XFER_ACCEPTED);
        OP_READ: begin
          issue_read(a[15:0], b, c, flags & 7, ident & 31, (flags & 16));
          if (!(flags & 8)) begin
            wait_read(20000);
          end
        end
        OP_WAIT_READ: wait_read(longint'(a));
        OP_KEYS: begin
          while (key_driver_busy()) begin
            settle();
          end
          key_rate = int'(c);
          key_end = int'(a) + int'(b);
          key_next = int'(a);
        end
        OP_WAIT_KEYS: begin
          while (key_driver_busy()) begin
            settle();
          end
        end
        OP_WAIT_IDLE: wait_idle(longint'(a));
        OP_RESULT_READY: begin
          ready_mode = int'(a);
          ready_parameter = int'(b);
        end
        OP_WAIT_CYCLES: wait_cycles(longint'(a));
        OP_CORE_RESET: core_reset(int'(a), int'(b), ident);
        OP_AXI_RESET: axi_reset(int'(a), b[0]);
        OP_CHECK_COUNTERS: check_counters();
        OP_MEASURE_START: begin
          measure_active = 1'b1;
          measure_count = 0;
        end
        OP_MEASURE_STOP: measure_stop(flags, int'(a));
        OP_WAIT_KEY_STALL: begin
          stall_run = 0;
          stall_first_outstanding = -1;
          stall_armed = 1'b1;
          while (stall_run < longint'(a)) begin
            settle();
          end
          stall_armed = 1'b0;
          $display("key port stalled with %0d keys outstanding", stall_first_outstanding);
          if (stall_first_outstanding < longint'(b)) begin
            fail($sformatf("key_ready fell with only %0d keys outstanding", stall_first_outstanding));
          end
        end
        OP_FLOOD_START: begin
          flood_writes = a[0];
          flood_reads = a[1];
        end
        OP_FLOOD_STOP: flood_stop(longint'(a));
        OP_FLOOD_READBACK: begin
          for (int r = 0; r < STAGING_COUNT; r++) begin
            issue_read(staging_address(r), 0, 0, CHECK_TRACKER, OUT_OKAY, 0);
            wait_read(20000);
          end
        end
        OP_WAIT_STATUS_IDLE: wait_status_idle(longint'(a));
        default: begin
          fail($sformatf("unknown operation %h at %0d", code, pc - 1));
          return;
        end
      endcase
    end
  endtask

  initial begin
    cycle = 0;
    watchdog_limit = 200000;
    seen_old_only = 0;
    seen_new_only = 0;
    seen_either_old = 0;
    seen_either_new = 0;
    for (int i = 0; i < 5; i++) begin
      outcome_count[i] = 0;
    end
    latency_checks = 0;
    latency_worst = 0;
    result_stalls = 0;
    reset_edge_results = 0;
    reset_edge_transfers = 0;
    reset_edge_keys_refused = 0;
    first_cycle_keys = 0;
    axi_resume_worst = 0;
    axi_access_start = 0;
    axi_reset_end = 0;
    address_free = 1'b0;
    data_free = 1'b0;
    read_free = 1'b0;
    errors = 0;
    checks_enabled = 1'b0;
    random_state = 32'h1234_5678;
    key_next = 0;
    key_end = 0;
    key_current = 0;
    key_rate = 255;
    keys_outstanding = 0;
    ready_mode = 0;
    ready_parameter = 0;
    burst_count = 0;
    burst_ready = 1'b1;
    hold_pending = 1'b0;
    held_result = 0;
    tally_keys = 0;
    tally_hits = 0;
    tally_misses = 0;
    delivered_total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      tally_low[lane] = 0;
      tally_high[lane] = 0;
    end
    previous_rst_n = 1'b1;
    previous_aresetn = 1'b1;
    core_reset_start = 0;
    core_reset_end = 0;
    core_reset_last = 0;
    axi_stop_edge = NEVER;
    core_reset_count = 0;
    reset_ident = NONE;
    measure_active = 1'b0;
    measure_first = 0;
    measure_last = 0;
    measure_count = 0;
    lone_armed = 1'b0;
    lone_probes = 0;
    lone_check = 1'b0;
    lone_behind = 1'b0;
    lone_key = -1;
    lone_accept = 0;
    previous_res_ready = 1'b0;
    last_delivery = 0;
    stall_armed = 1'b0;
    stall_run = 0;
    stall_first_outstanding = -1;
    write_request = 1'b0;
    write_status = XFER_IDLE;
    write_outcome = 0;
    write_present = 1'b0;
    write_flood = 1'b0;
    wq_head = 0;
    wq_count = 0;
    bready_wait = 0;
    read_request = 1'b0;
    read_status = XFER_IDLE;
    read_outcome = 0;
    read_value = 0;
    read_present = 1'b0;
    read_flood = 1'b0;
    rq_head = 0;
    rq_count = 0;
    rready_wait = 0;
    previous_b_stalled = 1'b0;
    previous_bresp = 0;
    previous_r_stalled = 1'b0;
    previous_r = 0;
    axi_reset_seen = 1'b0;
    axi_access_deadline = NEVER;
    axi_write_since = 1'b0;
    axi_read_since = 1'b0;
    axi_latency_reference[0] = NEVER;
    axi_latency_reference[1] = NEVER;
    flood_writes = 1'b0;
    flood_reads = 1'b0;
    flood_index = 0;
    for (int r = 0; r < STAGING_COUNT; r++) begin
      tracker_value[r] = 0;
      tracker_alternative[r] = 0;
      tracker_alternative_valid[r] = 1'b0;
    end
    for (int k = 0; k < KEY_SIZE; k++) begin
      key_state[k] = KEY_WAITING;
      key_accept_cycle[k] = NEVER;
      key_memory[k] = 0;
    end
    for (int i = 0; i < COMMAND_SIZE; i++) begin
      command_start[i] = NEVER;
      command_response[i] = NEVER;
    end
    for (int i = 0; i < PROGRAM_SIZE; i++) begin
      program_memory[i] = 0;
    end
    key_valid = 1'b0;
    key_data = 0;
    key_tag = 0;
    res_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 0;
    s_axi_awprot = 0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 0;
    s_axi_arprot = 0;
    s_axi_rready = 1'b0;

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $readmemh({"tests/cases/", test_name, ".prog.hex"}, program_memory);
    $readmemh({"tests/cases/", test_name, ".keys.hex"}, key_memory);
    if (program_memory[0][127:120] != 8'(OP_HEADER) || program_memory[0][95:64] != MAGIC) begin
      $display("no program for test %s in tests/cases", test_name);
      errors++;
      finish_bench();
    end
    program_length = int'(program_memory[0][63:32]);
    key_count = int'(program_memory[0][31:0]);
    for (int i = 0; i < 65536; i++) begin
      tag_key[i] = -1;
    end
    for (int k = 0; k < key_count && k < KEY_SIZE; k++) begin
      if (tag_key[key_memory[k][223:208]] >= 0) begin
        $display("tag %h used twice in tests/cases", key_memory[k][223:208]);
        errors++;
      end
      tag_key[key_memory[k][223:208]] = k;
    end
    if (program_length >= PROGRAM_SIZE || key_count > KEY_SIZE) begin
      $display("program of %0d operations or %0d keys exceeds the bench", program_length, key_count);
      errors++;
      finish_bench();
    end
    $display("run %s: %0d operations, %0d keys, clk period %0.3f ns", test_name, program_length, key_count,
             period_ns);

    // both resets, released together
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (8) settle();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    settle();

    run_program();
    $display("run %s: %0d results at cycle %0d", test_name, delivered_total, cycle);
    finish_bench();
  end

endmodule
