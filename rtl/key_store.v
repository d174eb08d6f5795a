module key_store #(
  parameter LANES = 4
) (
  input                   clk,
  input                   scan_en,

  input  [7:0]            write_select,
  input  [159:0]          write_key,
  input  [15:0]           write_tag,

  input  [3*LANES-1:0]    read_context,
  output [160*LANES-1:0]  read_key,

  input  [7:0]            tag_select,
  output [15:0]           read_tag
);

  localparam CONTEXTS = 8;

  wire [160*CONTEXTS-1:0] entry_key;
  wire [16*CONTEXTS-1:0]  entry_tag;

  genvar c;
  genvar l;
  generate
    for (c = 0; c < CONTEXTS; c = c + 1) begin : g_entry
      wire        gated_clk;
      reg [159:0] key;
      reg [15:0]  tag;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write_select[c]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        key <= write_key;
        tag <= write_tag;
      end

      assign entry_key[160*c +: 160] = key;
      assign entry_tag[16*c +: 16] = tag;
    end

    // key read ports, one per lane
    for (l = 0; l < LANES; l = l + 1) begin : g_read
      assign read_key[160*l +: 160] = entry_key[160*read_context[3*l +: 3] +: 160];
    end
  endgenerate

  // tag read port for retirement
  reg [15:0] tag_value;
  integer    i;

  always @(*) begin
    tag_value = 16'd0;
    for (i = 0; i < CONTEXTS; i = i + 1)
      tag_value = tag_value | ({16{tag_select[i]}} & entry_tag[16*i +: 16]);
  end

  assign read_tag = tag_value;

endmodule
