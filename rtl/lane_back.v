module lane_back (
  input             clk,
  input             rst_n,

  input             probe_b3,
  input             write_b3,
  input      [7:0]  bucket_b3,
  input     [159:0] masked_key_b3,

  input             table_way,
  input      [31:0] rule_meta,

  output reg        result_hit,
  output reg [15:0] result_prio,
  output reg [14:0] result_rule
);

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

  reg         probe_c4;
  reg [159:0] key_c4;

  wire [127:0] way0_key;
  wire [127:0] way1_key;
  wire [63:0]  way0_rest;
  wire [63:0]  way1_rest;

  // way access
  wire       way0_write = write_b3 & ~table_way;
  wire       way1_write = write_b3 & table_way;
  wire       way0_enable = probe_b3 | way0_write;
  wire       way1_enable = probe_b3 | way1_write;
  wire [63:0] rest_data = {rule_meta, masked_key_b3[159:128]};

  sram_way_key u_way0_key (
    .clk        (clk),
    .enable     (way0_enable),
    .write      (way0_write),
    .address    (bucket_b3),
    .write_data (masked_key_b3[127:0]),
    .read_data  (way0_key)
  );

  sram_way_key u_way1_key (
    .clk        (clk),
    .enable     (way1_enable),
    .write      (way1_write),
    .address    (bucket_b3),
    .write_data (masked_key_b3[127:0]),
    .read_data  (way1_key)
  );

  sram_way_rest u_way0_rest (
    .clk        (clk),
    .enable     (way0_enable),
    .write      (way0_write),
    .address    (bucket_b3),
    .write_data (rest_data),
    .read_data  (way0_rest)
  );

  sram_way_rest u_way1_rest (
    .clk        (clk),
    .enable     (way1_enable),
    .write      (way1_write),
    .address    (bucket_b3),
    .write_data (rest_data),
    .read_data  (way1_rest)
  );

  always @(posedge clk) begin
    if (!rst_n)
      probe_c4 <= 1'b0;
    else
      probe_c4 <= probe_b3;
  end

  always @(posedge clk) begin
    key_c4 <= masked_key_b3;
  end

  // compare
  wire match0 = way0_rest[63] & (way0_key == key_c4[127:0]) & (way0_rest[31:0] == key_c4[159:128]);
  wire match1 = way1_rest[63] & (way1_key == key_c4[127:0]) & (way1_rest[31:0] == key_c4[159:128]);
  wire way1_over = greater({1'b0, way1_rest[47:32], ~way1_rest[62:48]}, {1'b0, way0_rest[47:32], ~way0_rest[62:48]});
  wire take_way1 = match1 & (~match0 | way1_over);

  always @(posedge clk) begin
    result_hit <= probe_c4 & (match0 | match1);
    result_prio <= take_way1 ? way1_rest[47:32] : way0_rest[47:32];
    result_rule <= take_way1 ? way1_rest[62:48] : way0_rest[62:48];
  end

endmodule
