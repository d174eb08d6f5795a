module lane_front (
  input              clk,
  input              rst_n,
  input              active_copy,

  input              probe_d1,
  input              rule_write_d1,
  input              descriptor_write_d1,
  input      [4:0]   subtable_d1,
  input      [159:0] key_d1,

  input              rebuild_read,
  input      [4:0]   rebuild_index,
  output             descriptor_valid,
  output     [15:0]  descriptor_prio,

  input      [4:0]   table_subtable,
  input      [255:0] desc_data,
  input      [159:0] rule_key,
  input      [7:0]   table_bucket,
  output             table_done,

  output reg         probe_b3,
  output reg         write_b3,
  output     [7:0]   bucket_b3,
  output reg [159:0] masked_key_b3
);

  reg         probe_h2;
  reg         write_h2;
  reg         descriptor_done;
  reg         rule_done;
  reg [159:0] key_h2;
  reg [7:0]   base_b3;
  reg [7:0]   offset_b3;

  // descriptor bits 255:221 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  wire [255:0] descriptor;
  /* verilator lint_on UNUSEDSIGNAL */

  // descriptor read or write
  wire       descriptor_enable = probe_d1 | descriptor_write_d1 | rebuild_read;
  wire [4:0] descriptor_subtable = descriptor_write_d1 ? table_subtable : rebuild_read ? rebuild_index : subtable_d1;

  sram_desc u_desc (
    .clk        (clk),
    .enable     (descriptor_enable),
    .write      (descriptor_write_d1),
    .address    ({active_copy ^ descriptor_write_d1, descriptor_subtable}),
    .write_data (desc_data),
    .read_data  (descriptor)
  );

  assign descriptor_valid = descriptor[220];
  assign descriptor_prio = descriptor[219:204];

  always @(posedge clk) begin
    key_h2 <= key_d1;
  end

  // mask and hash
  wire [159:0] mask = descriptor[159:0];
  wire [31:0]  seed = descriptor[191:160];
  wire [7:0]   base = descriptor[199:192];
  wire [3:0]   size = descriptor[203:200];
  wire [159:0] masked_key = key_h2 & mask;

  // Folding bytes commutes with the word rotation: folding the rotated word equals rotating the
  // folded byte by the low three bits of the seed. The hash is built that way to keep H2 short.
  wire [7:0] folded;

  genvar j;
  genvar k;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_fold
      wire [19:0] column;

      for (k = 0; k < 20; k = k + 1) begin : g_byte
        assign column[k] = masked_key[8*k + j];
      end

      assign folded[j] = ^column;
    end
  endgenerate

  wire [7:0]  rotated = (folded << seed[2:0]) | (folded >> (4'd8 - {1'b0, seed[2:0]}));
  wire [7:0]  seed_folded = seed[7:0] ^ seed[15:8] ^ seed[23:16] ^ seed[31:24];
  wire [7:0]  hash = rotated ^ seed_folded;
  wire [7:0]  bucket_mask = size[3] ? 8'hff : ~(8'hff << size[2:0]);
  wire [7:0]  offset = hash & bucket_mask;

  // pipeline
  always @(posedge clk) begin
    if (!rst_n) begin
      probe_h2 <= 1'b0;
      write_h2 <= 1'b0;
      probe_b3 <= 1'b0;
      write_b3 <= 1'b0;
      descriptor_done <= 1'b0;
      rule_done <= 1'b0;
    end else begin
      probe_h2 <= probe_d1;
      write_h2 <= rule_write_d1;
      probe_b3 <= probe_h2;
      write_b3 <= write_h2;
      descriptor_done <= descriptor_write_d1;
      rule_done <= write_b3;
    end
  end

  always @(posedge clk) begin
    masked_key_b3 <= write_h2 ? rule_key : masked_key;
    base_b3 <= base;
    offset_b3 <= offset;
  end

  // the base is added on the way to the arm, since H2 is filled by the read and the hash
  assign bucket_b3 = write_b3 ? table_bucket : base_b3 + offset_b3;

  // done in the cycle after the memory write, D1 for a descriptor and B3 for a rule
  assign table_done = descriptor_done | rule_done;

endmodule
