// Stride-8 trie walk of one address field over four levels, two cycles a level.
module pcl_trie_walk (
  input  logic        clk,
  input  logic [31:0] addr,            // edge 0
  input  logic [3:0]  write_enable,    // level n is written on the edge that would read it
  input  logic [31:0] write_address,   // level n at bits 8n+7:8n
  input  logic [63:0] write_data,
  output logic [11:0] label            // edge 8
);

  // MACROS

  logic [3:0][7:0]  read_address;
  logic [3:0][7:0]  macro_address;
  logic [3:0][63:0] word;

  for (genvar level = 0; level < 4; level++) begin : g_macro_address
    assign macro_address[level] = write_enable[level] ? write_address[8 * level +: 8] : read_address[level];
  end

  pcl_sram_256x64 u_level1 (
    .clk   (clk),
    .we    (write_enable[0]),
    .addr  (macro_address[0]),
    .wdata (write_data),
    .rdata (word[0])
  );

  pcl_sram_256x64 u_level2 (
    .clk   (clk),
    .we    (write_enable[1]),
    .addr  (macro_address[1]),
    .wdata (write_data),
    .rdata (word[1])
  );

  pcl_sram_256x64 u_level3 (
    .clk   (clk),
    .we    (write_enable[2]),
    .addr  (macro_address[2]),
    .wdata (write_data),
    .rdata (word[2])
  );

  pcl_sram_256x64 u_level4 (
    .clk   (clk),
    .we    (write_enable[3]),
    .addr  (macro_address[3]),
    .wdata (write_data),
    .rdata (word[3])
  );

  // NEXT BYTES

  logic [23:0] bytes_edge1;
  logic [15:0] bytes_edge2;
  logic [15:0] bytes_edge3;
  logic [7:0]  bytes_edge4;
  logic [7:0]  bytes_edge5;
  logic [2:0][7:0] next_byte;        // levels 1 to 3

  always_ff @(posedge clk) begin
    bytes_edge1 <= addr[23:0];
    bytes_edge2 <= bytes_edge1[15:0];
    bytes_edge3 <= bytes_edge2;
    bytes_edge4 <= bytes_edge3[7:0];
    bytes_edge5 <= bytes_edge4;
  end

  assign read_address[0] = addr[31:24];
  assign next_byte[0]    = bytes_edge1[23:16];
  assign next_byte[1]    = bytes_edge3[15:8];
  assign next_byte[2]    = bytes_edge5;

  // LEVEL STEPS

  // Walk state at each level read
  logic [3:0]       alive_in;
  logic [3:0][11:0] label_in;
  logic [3:0]       word_hit;
  logic [3:0][11:0] label_out;

  assign alive_in[0] = 1'b1;
  assign label_in[0] = '0;

  for (genvar level = 0; level < 4; level++) begin : g_label
    assign word_hit[level]  = alive_in[level] & word[level][63];
    assign label_out[level] = (word_hit[level] & word[level][62]) ? word[level][61:50] : label_in[level];
  end

  // Child span and fields
  logic [2:0]      alive_out;
  logic [2:0][7:0] child_base_out;
  logic [2:0][7:0] child_offset_out;

  for (genvar level = 0; level < 3; level++) begin : g_child
    logic [7:0] child_base;
    logic [7:0] child_lo;
    logic [7:0] child_hi;
    logic       in_span;
    logic       borrow_low;
    logic [3:0] offset_low;
    logic [3:0] offset_high;

    assign child_base       = word[level][48:41];
    assign child_lo         = word[level][40:33];
    assign child_hi         = word[level][32:25];
    assign in_span          = (next_byte[level] >= child_lo) & (next_byte[level] <= child_hi);
    assign alive_out[level] = word_hit[level] & word[level][49] & in_span;

    // The next byte less child_lo is taken by nibbles, and the low nibble's borrow is taken from
    // the base's high nibble instead, so that no carry runs through eight bits after the macro read.
    assign {borrow_low, offset_low} = {1'b0, next_byte[level][3:0]} - {1'b0, child_lo[3:0]};
    assign offset_high              = next_byte[level][7:4] - child_lo[7:4];
    assign child_offset_out[level]  = {offset_high, offset_low};
    assign child_base_out[level]    = borrow_low ? {child_base[7:4] - 4'd1, child_base[3:0]} : child_base;
  end

  // WALK REGISTERS

  logic [2:0]       alive_even;   // edges 2, 4, 6
  logic [2:0][11:0] label_even;
  logic [2:0][7:0]  child_base_even;
  logic [2:0][7:0]  child_offset_even;
  logic [2:0]       alive_odd;    // edges 3, 5, 7
  logic [2:0][11:0] label_odd;

  always_ff @(posedge clk) begin
    alive_even        <= alive_out;
    label_even        <= label_out[2:0];
    child_base_even   <= child_base_out;
    child_offset_even <= child_offset_out;
  end

  always_ff @(posedge clk) begin
    alive_odd <= alive_even;
    label_odd <= label_even;
  end

  // Child addresses, formed in the cycle of their read
  for (genvar level = 0; level < 3; level++) begin : g_child_address
    assign read_address[level + 1] = child_base_even[level] + child_offset_even[level];
  end

  assign alive_in[3:1] = alive_odd;
  assign label_in[3:1] = label_odd;

  always_ff @(posedge clk) begin
    label <= label_out[3];
  end

endmodule
