module key_ingress (
  input          clk,
  input          rst_n,

  input          key_valid,
  output         key_ready,
  input  [159:0] key_data,
  input  [15:0]  key_tag,

  input  [7:0]   context_free,
  input          commit_stop,
  output [7:0]   alloc_select,
  output [159:0] alloc_key,
  output [15:0]  alloc_tag,

  output reg     count_key
);

  reg         ready;
  reg [1:0]   fill;
  reg         write_pointer;
  reg         read_pointer;
  reg [175:0] entry0;
  reg [175:0] entry1;

  // the port is closed at an edge with the reset low, whatever the register holds
  assign key_ready = ready & rst_n;

  wire accept = key_valid & key_ready;
  wire waiting = fill != 2'd0;
  wire allocate = waiting & |context_free & ~commit_stop;
  wire [1:0] fill_next = fill + {1'b0, accept} - {1'b0, allocate};

  // lowest free context
  wire [7:0] lowest_free = context_free & (~context_free + 8'd1);

  assign alloc_select = lowest_free & {8{allocate}};
  assign {alloc_key, alloc_tag} = read_pointer ? entry1 : entry0;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
      fill <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count_key <= 1'b0;
    end else begin
      ready <= ~commit_stop & (fill_next != 2'd2);
      fill <= fill_next;
      if (accept)
        write_pointer <= ~write_pointer;
      if (allocate)
        read_pointer <= ~read_pointer;
      count_key <= accept;
    end
  end

  always @(posedge clk) begin
    if (accept & ~write_pointer)
      entry0 <= {key_data, key_tag};
    if (accept & write_pointer)
      entry1 <= {key_data, key_tag};
  end

endmodule
