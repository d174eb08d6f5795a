module result_egress (
  input             clk,
  input             rst_n,

  input             push,
  input      [15:0] push_tag,
  input             push_hit,
  input      [14:0] push_rule,
  input      [15:0] push_prio,
  output reg        room,

  output reg        res_valid,
  input             res_ready,
  output reg [15:0] res_tag,
  output reg        res_hit,
  output reg [14:0] res_rule,
  output reg [15:0] res_prio
);

  localparam DEPTH = 4;

  reg [47:0] queue [0:DEPTH-1];
  reg [1:0]  head;
  reg [1:0]  tail;
  reg [2:0]  fill;

  wire [47:0] push_word = {push_tag, push_hit, push_rule, push_prio};
  wire [47:0] head_word = queue[head];

  // the output register takes the queue head, or a new result directly when the queue is empty
  wire take = ~res_valid | res_ready;
  wire queued = fill != 3'd0;
  wire pop = take & queued;
  wire enqueue = push & ~(take & ~queued);
  wire [2:0] fill_next = fill + {2'd0, enqueue} - {2'd0, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      fill <= 3'd0;
      room <= 1'b1;
      res_valid <= 1'b0;
    end else begin
      if (pop)
        head <= head + 2'd1;
      if (enqueue)
        tail <= tail + 2'd1;
      fill <= fill_next;
      room <= fill_next != DEPTH;
      if (take)
        res_valid <= queued | push;
    end
  end

  always @(posedge clk) begin
    if (enqueue)
      queue[tail] <= push_word;
    if (take)
      {res_tag, res_hit, res_rule, res_prio} <= queued ? head_word : push_word;
  end

endmodule
