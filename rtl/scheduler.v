module scheduler #(
  parameter LANES = 4
) (
  input                  clk,
  input                  rst_n,

  input  [7:0]           alloc_select,
  output [7:0]           context_free,
  output                 core_idle,

  input  [6*LANES-1:0]   list_count,
  input  [16*LANES-1:0]  head_prio,
  input  [16*LANES-1:0]  second_prio,
  output [5*LANES-1:0]   issue_slot,
  output [5*LANES-1:0]   ahead_slot,
  input  [16*LANES-1:0]  ahead_prio,
  output [5*LANES-1:0]   follow_slot,
  input  [16*LANES-1:0]  follow_prio,

  input  [LANES-1:0]     table_start,
  input                  table_kind,
  output reg [LANES-1:0] probe_d1,
  output reg [LANES-1:0] rule_write_d1,
  output reg [LANES-1:0] descriptor_write_d1,
  output reg [3*LANES-1:0] context_d1,

  input  [LANES-1:0]     lane_hit,
  input  [16*LANES-1:0]  lane_prio,
  input  [15*LANES-1:0]  lane_rule,

  input                  result_room,
  output                 result_push,
  output [7:0]           retire_select,
  output                 result_hit,
  output [14:0]          result_rule,
  output [15:0]          result_prio,

  output [LANES-1:0]     count_probe,
  output reg [LANES-1:0] count_wasted,
  output reg             count_hit,
  output reg             count_miss
);

  localparam CONTEXTS = 8;
  localparam PAIRS = CONTEXTS * LANES;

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

  genvar c;
  genvar l;
  genvar m;

  // context table
  reg  [CONTEXTS-1:0] busy;
  reg  [CONTEXTS-1:0] live;
  reg  [CONTEXTS-1:0] ready;
  reg  [CONTEXTS-1:0] settled;

  // older[8*c + j] is set when context j was allocated before context c
  wire [CONTEXTS*CONTEXTS-1:0] older;

  wire [CONTEXTS-1:0]    best_hit;
  wire [16*CONTEXTS-1:0] best_prio;
  wire [15*CONTEXTS-1:0] best_rule;
  wire [CONTEXTS-1:0]    freed;

  // per context and lane, index LANES*c + l
  wire [PAIRS-1:0]   eligible;
  wire [PAIRS-1:0]   grant;
  wire [PAIRS-1:0]   wants;
  wire [PAIRS-1:0]   finished;
  wire [PAIRS-1:0]   lane_settled;
  wire [PAIRS-1:0]   drained;
  wire [PAIRS-1:0]   follows;
  wire [PAIRS-1:0]   returning;
  wire [PAIRS-1:0]   leaving;
  wire [PAIRS-1:0]   candidate;
  wire [PAIRS-1:0]   selected;
  wire [6*PAIRS-1:0] issued_all;
  wire [6*PAIRS-1:0] completed_all;

  // lane pipeline tags
  reg [LANES-1:0]   write_pending;
  reg [5*LANES-1:0] slot_d1;
  reg [LANES-1:0]   probe_h2;
  reg [LANES-1:0]   probe_b3;
  reg [LANES-1:0]   probe_c4;
  reg [LANES-1:0]   probe_r5;
  reg [LANES-1:0]   probe_u6;
  reg [LANES-1:0]   probe_s7;
  reg [3*LANES-1:0] context_h2;
  reg [3*LANES-1:0] context_b3;
  reg [3*LANES-1:0] context_c4;
  reg [3*LANES-1:0] context_r5;
  reg [3*LANES-1:0] context_u6;
  reg [3*LANES-1:0] context_s7;

  // lane results at the hub
  reg [LANES-1:0]    hit_u6;
  reg [16*LANES-1:0] prio_u6;
  reg [15*LANES-1:0] rule_u6;

  // lane over other lane, index LANES*l + m
  wire [LANES*LANES-1:0] lane_over;

  assign context_free = ~busy;
  assign core_idle = ~|busy & ~|alloc_select;

  // age order
  generate
    for (c = 0; c < CONTEXTS; c = c + 1) begin : g_age_row
      for (m = 0; m < CONTEXTS; m = m + 1) begin : g_age_column
        if (m < c) begin : g_before
          reg earlier;

          assign older[CONTEXTS*c + m] = earlier;
          assign older[CONTEXTS*m + c] = ~earlier;

          always @(posedge clk) begin
            if (alloc_select[m])
              earlier <= 1'b0;
            else if (alloc_select[c])
              earlier <= 1'b1;
          end
        end else if (m == c) begin : g_self
          assign older[CONTEXTS*c + m] = 1'b0;
        end
      end
    end
  endgenerate

  // issue arbitration and lane pipeline
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      wire [CONTEXTS-1:0] lane_eligible;
      wire [CONTEXTS-1:0] lane_grant;
      wire [CONTEXTS-1:0] lane_returning;
      reg  [4:0]          winner_slot;
      reg  [5:0]          returning_completed;
      integer             i;

      for (c = 0; c < CONTEXTS; c = c + 1) begin : g_pick
        assign lane_eligible[c] = eligible[LANES*c + l];
        assign lane_grant[c] = lane_eligible[c] & ~write_pending[l] & ~|(lane_eligible & older[CONTEXTS*c +: CONTEXTS]);
        assign grant[LANES*c + l] = lane_grant[c];
        assign follows[LANES*c + l] = probe_d1[l] & (context_d1[3*l +: 3] == c);
        assign lane_returning[c] = probe_u6[l] & (context_u6[3*l +: 3] == c);
        assign returning[LANES*c + l] = lane_returning[c];
        assign leaving[LANES*c + l] = probe_s7[l] & (context_s7[3*l +: 3] == c);
      end

      always @(*) begin
        winner_slot = 5'd0;
        returning_completed = 6'd0;
        for (i = 0; i < CONTEXTS; i = i + 1) begin
          winner_slot = winner_slot | ({5{lane_grant[i]}} & issued_all[6*(LANES*i + l) +: 5]);
          returning_completed = returning_completed | ({6{lane_returning[i]}} & completed_all[6*(LANES*i + l) +: 6]);
        end
      end

      assign issue_slot[5*l +: 5] = slot_d1[5*l +: 5];
      assign ahead_slot[5*l +: 5] = slot_d1[5*l +: 5] + 5'd2;
      assign follow_slot[5*l +: 5] = returning_completed[4:0] + 5'd1;

      // a table write is issued in the cycle after its start, ahead of every probe
      always @(posedge clk) begin
        if (!rst_n) begin
          write_pending[l] <= 1'b0;
          probe_d1[l] <= 1'b0;
          rule_write_d1[l] <= 1'b0;
          descriptor_write_d1[l] <= 1'b0;
          probe_h2[l] <= 1'b0;
          probe_b3[l] <= 1'b0;
          probe_c4[l] <= 1'b0;
          probe_r5[l] <= 1'b0;
          probe_u6[l] <= 1'b0;
          probe_s7[l] <= 1'b0;
        end else begin
          write_pending[l] <= table_start[l];
          probe_d1[l] <= |lane_grant;
          rule_write_d1[l] <= write_pending[l] & ~table_kind;
          descriptor_write_d1[l] <= write_pending[l] & table_kind;
          probe_h2[l] <= probe_d1[l];
          probe_b3[l] <= probe_h2[l];
          probe_c4[l] <= probe_b3[l];
          probe_r5[l] <= probe_c4[l];
          probe_u6[l] <= probe_r5[l];
          probe_s7[l] <= probe_u6[l];
        end
      end

      always @(posedge clk) begin
        context_d1[3*l +: 3] <= {|(lane_grant & 8'hf0), |(lane_grant & 8'hcc), |(lane_grant & 8'haa)};
        slot_d1[5*l +: 5] <= winner_slot;
        context_h2[3*l +: 3] <= context_d1[3*l +: 3];
        context_b3[3*l +: 3] <= context_h2[3*l +: 3];
        context_c4[3*l +: 3] <= context_b3[3*l +: 3];
        context_r5[3*l +: 3] <= context_c4[3*l +: 3];
        context_u6[3*l +: 3] <= context_r5[3*l +: 3];
        context_s7[3*l +: 3] <= context_u6[3*l +: 3];
        hit_u6[l] <= lane_hit[l];
        prio_u6[16*l +: 16] <= lane_prio[16*l +: 16];
        rule_u6[15*l +: 15] <= lane_rule[15*l +: 15];
      end

      // wasted probes
      always @(posedge clk) begin
        if (!rst_n)
          count_wasted[l] <= 1'b0;
        else
          count_wasted[l] <= probe_u6[l] & ~|(lane_returning & live);
      end

      // rank order between lane results, lower lane first on a tie
      for (m = 0; m < LANES; m = m + 1) begin : g_order
        if (m < l) begin : g_higher
          assign lane_over[LANES*l + m] = greater({1'b0, prio_u6[16*l +: 16], ~rule_u6[15*l +: 15]}, {1'b0, prio_u6[16*m +: 16], ~rule_u6[15*m +: 15]});
        end else if (m > l) begin : g_lower
          assign lane_over[LANES*l + m] = ~greater({1'b0, prio_u6[16*m +: 16], ~rule_u6[15*m +: 15]}, {1'b0, prio_u6[16*l +: 16], ~rule_u6[15*l +: 15]});
        end else begin : g_same
          assign lane_over[LANES*l + m] = 1'b1;
        end
      end
    end
  endgenerate

  assign count_probe = probe_d1;

  // per context state
  generate
    for (c = 0; c < CONTEXTS; c = c + 1) begin : g_context
      reg        hit;
      reg [15:0] prio;
      reg [14:0] rule;

      wire [LANES-1:0] context_selected = selected[LANES*c +: LANES];
      reg  [15:0]      merged_prio;
      reg  [14:0]      merged_rule;
      integer          k;

      assign best_hit[c] = hit;
      assign best_prio[16*c +: 16] = prio;
      assign best_rule[15*c +: 15] = rule;

      for (l = 0; l < LANES; l = l + 1) begin : g_pair
        localparam integer P = LANES*c + l;

        reg [5:0]  issued;
        reg [5:0]  completed;
        reg [1:0]  inflight;
        reg        wanted;
        reg [15:0] next_prio;
        reg [15:0] after_prio;
        reg [15:0] first_prio;

        wire [5:0] count = list_count[6*l +: 6];
        wire       has_next = issued < count;
        wire       has_after = issued + 6'd1 < count;
        wire       beats_best = greater({1'b0, prio_u6[16*l +: 16], ~rule_u6[15*l +: 15]}, {1'b0, prio, ~rule});

        assign issued_all[6*P +: 6] = issued;
        assign completed_all[6*P +: 6] = completed;

        // eligibility
        assign wants[P] = has_next & (~hit | ~greater({16'd0, prio}, {16'd0, next_prio}));
        assign eligible[P] = live[c] & wanted & ~inflight[1] & ((issued[5:1] == 5'd0) | settled[c]);

        // stop conditions
        assign finished[P] = (completed == count) | (hit & greater({16'd0, prio}, {16'd0, first_prio}));
        assign drained[P] = (inflight == 2'd0) | ((inflight == 2'd1) & leaving[P]);
        assign lane_settled[P] = (completed[5:1] != 5'd0) | (drained[P] & ~wants[P]);

        // merge candidates
        assign candidate[P] = returning[P] & hit_u6[l] & live[c];
        assign selected[P] = candidate[P] & (~hit | beats_best) & &(~candidate[LANES*c +: LANES] | lane_over[LANES*l +: LANES]);

        always @(posedge clk) begin
          if (!rst_n)
            inflight <= 2'd0;
          else
            inflight <= inflight + {1'b0, grant[P]} - {1'b0, leaving[P]};
        end

        // The want flag is registered, so a result reaches it one cycle after the merge, as it
        // reaches the settle flag. After a back-to-back grant the flag is left unused for a cycle,
        // because the window of two blocks the pair then.
        always @(posedge clk) begin
          if (alloc_select[c])
            wanted <= count != 6'd0;
          else if (grant[P])
            wanted <= has_after & (~hit | ~greater({16'd0, prio}, {16'd0, after_prio}));
          else
            wanted <= wants[P];
        end

        // After a grant the following entry moves up at once. The entry after that comes from
        // the lane's list one cycle later, so a back-to-back grant takes it straight from there.
        always @(posedge clk) begin
          if (alloc_select[c]) begin
            issued <= 6'd0;
            completed <= 6'd0;
            next_prio <= head_prio[16*l +: 16];
            after_prio <= second_prio[16*l +: 16];
            first_prio <= head_prio[16*l +: 16];
          end else begin
            if (grant[P]) begin
              issued <= issued + 6'd1;
              next_prio <= follows[P] ? ahead_prio[16*l +: 16] : after_prio;
            end
            if (follows[P])
              after_prio <= ahead_prio[16*l +: 16];
            if (returning[P]) begin
              completed <= completed + 6'd1;
              first_prio <= follow_prio[16*l +: 16];
            end
          end
        end
      end

      // merge
      always @(*) begin
        merged_prio = 16'd0;
        merged_rule = 15'd0;
        for (k = 0; k < LANES; k = k + 1) begin
          merged_prio = merged_prio | ({16{context_selected[k]}} & prio_u6[16*k +: 16]);
          merged_rule = merged_rule | ({15{context_selected[k]}} & rule_u6[15*k +: 15]);
        end
      end

      always @(posedge clk) begin
        if (alloc_select[c]) begin
          hit <= 1'b0;
          prio <= 16'd0;
          rule <= 15'd0;
        end else if (|context_selected) begin
          hit <= 1'b1;
          prio <= merged_prio;
          rule <= merged_rule;
        end
      end

      assign freed[c] = busy[c] & (~live[c] | retire_select[c]) & &drained[LANES*c +: LANES];

      // context state
      always @(posedge clk) begin
        if (!rst_n) begin
          busy[c] <= 1'b0;
          live[c] <= 1'b0;
          ready[c] <= 1'b0;
          settled[c] <= 1'b0;
        end else begin
          if (alloc_select[c])
            busy[c] <= 1'b1;
          else if (freed[c])
            busy[c] <= 1'b0;
          if (alloc_select[c])
            live[c] <= 1'b1;
          else if (retire_select[c])
            live[c] <= 1'b0;
          ready[c] <= live[c] & &finished[LANES*c +: LANES];
          settled[c] <= &lane_settled[LANES*c +: LANES];
        end
      end
    end
  endgenerate

  // retirement, oldest first
  wire [CONTEXTS-1:0] retire_candidate = live & ready;
  wire [CONTEXTS-1:0] retire_oldest;

  generate
    for (c = 0; c < CONTEXTS; c = c + 1) begin : g_retire
      assign retire_oldest[c] = retire_candidate[c] & ~|(retire_candidate & older[CONTEXTS*c +: CONTEXTS]);
    end
  endgenerate

  assign retire_select = retire_oldest & {CONTEXTS{result_room}};
  assign result_push = |retire_select;

  reg        retire_hit;
  reg [15:0] retire_prio;
  reg [14:0] retire_rule;
  integer    r;

  always @(*) begin
    retire_hit = 1'b0;
    retire_prio = 16'd0;
    retire_rule = 15'd0;
    for (r = 0; r < CONTEXTS; r = r + 1) begin
      retire_hit = retire_hit | (retire_select[r] & best_hit[r]);
      retire_prio = retire_prio | ({16{retire_select[r]}} & best_prio[16*r +: 16]);
      retire_rule = retire_rule | ({15{retire_select[r]}} & best_rule[15*r +: 15]);
    end
  end

  assign result_hit = retire_hit;
  assign result_prio = retire_prio;
  assign result_rule = retire_rule;

  always @(posedge clk) begin
    if (!rst_n) begin
      count_hit <= 1'b0;
      count_miss <= 1'b0;
    end else begin
      count_hit <= result_push & retire_hit;
      count_miss <= result_push & ~retire_hit;
    end
  end

endmodule
