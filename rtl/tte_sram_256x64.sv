module tte_sram_256x64 (
  input  logic         core_clk,
  input  logic         test_mode,
  input  logic [17:0]  bist_bus,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,
  output logic         bist_fail,
  output logic [7:0]   bist_fbit
);

  localparam int WIDTH = 64;
  localparam logic [3:0] LAST_BACKGROUND = 4'd6;
  localparam int INDEX_BITS = $clog2(WIDTH);
  localparam int BYTES = WIDTH / 8;

  function automatic logic pattern_bit(input logic [3:0] background, input logic [7:0] bit_index);
    logic [2:0] select;
    select = 3'(background - 4'd1);
    pattern_bit = (background != 4'd0) && bit_index[select];
  endfunction

  function automatic logic [WIDTH-1:0] background_pattern(input logic [3:0] background);
    for (int i = 0; i < WIDTH; i++) begin
      background_pattern[i] = pattern_bit(background, 8'(i));
    end
  endfunction

  // A linear scan maps to a ripple chain of about WIDTH gates, far too long for
  // one core_clk cycle. Pairs of groups are merged instead, one index bit per level.
  function automatic logic [7:0] lowest_bit(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0]      any;
    logic [WIDTH-1:0][7:0] index;
    logic [WIDTH-1:0]      merged_any;
    logic [WIDTH-1:0][7:0] merged_index;
    any   = bits;
    index = '0;
    merged_any   = '0;
    merged_index = '0;

    for (int level = 0; level < INDEX_BITS; level++) begin
      for (int j = 0; j < WIDTH >> (level + 1); j++) begin
        merged_any[j]   = any[2*j] || any[2*j+1];
        merged_index[j] = any[2*j] ? index[2*j] : index[2*j+1] | 8'(any[2*j+1]) << level;
      end
      any   = merged_any;
      index = merged_index;
    end

    lowest_bit = index[0];
  endfunction

  // bist bus fields
  logic [7:0] bist_addr;
  logic [3:0] bist_background;
  logic       bist_ce;
  logic       bist_we;
  logic       bist_wbit;
  logic       bist_cmp;
  logic       bist_active;
  logic       unused_reserved;

  assign bist_addr       = bist_bus[7:0];
  assign bist_background = bist_bus[11:8];
  assign bist_ce         = bist_bus[12];
  assign bist_we         = bist_bus[13];
  assign bist_wbit       = bist_bus[14];
  assign bist_cmp        = bist_bus[15];
  assign bist_active     = bist_bus[16];
  assign unused_reserved = bist_bus[17];

  logic bist_enable;
  assign bist_enable = bist_ce && bist_background <= LAST_BACKGROUND;

  // pin multiplexers
  logic             select_ce;
  logic             select_we;
  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic [WIDTH-1:0] macro_rdata;

  assign select_ce   = bist_active ? bist_enable : ce;
  assign select_we   = bist_active ? bist_we : we;
  assign macro_ce    = select_ce && !test_mode;
  assign macro_we    = select_we && !test_mode;
  assign macro_addr  = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? background_pattern(bist_background) ^ {WIDTH{bist_wbit}} : wdata;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (core_clk),
    .ce_in   (macro_ce)
  );

  // functional capture
  logic read_q;

  always_ff @(posedge core_clk) begin
    read_q <= macro_ce && !macro_we;
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

  // bist compare pipeline
  logic             compare_q;
  logic [3:0]       compare_background_q;
  logic             compare_wbit_q;
  logic             check_q;
  logic [7:0]       check_bit_expected_q;
  logic [BYTES-1:1] check_byte_pattern_q;
  logic [WIDTH-1:0] capture_q;
  logic [9:0]       observe_q;
  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] mismatch;

  always_ff @(posedge core_clk) begin
    compare_q            <= bist_active && bist_cmp && macro_ce && !macro_we;
    compare_background_q <= bist_background;
    compare_wbit_q       <= bist_wbit;
    check_q              <= compare_q;
  end

  // Every background selects one bit of the bit index, so a pattern bit is set by
  // either its position in the byte or the byte number, never both. The expected
  // word is held as these two parts so that no register drives every compare bit.
  // The byte part of byte 0 is 0 in every background (its index bits 3 and up
  // are 0), so it is not stored.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 8; i++) begin
      check_bit_expected_q[i] <= pattern_bit(compare_background_q, 8'(i)) ^ compare_wbit_q;
    end
    for (int b = 1; b < BYTES; b++) begin
      check_byte_pattern_q[b] <= pattern_bit(compare_background_q, 8'(8 * b));
    end
  end

  // scan capture sees the write-data and control muxes through these two registers
  always_ff @(posedge core_clk) begin
    if (test_mode) begin
      capture_q <= macro_wdata;
    end else if (compare_q) begin
      capture_q <= macro_rdata;
    end
  end

  // The observe register loads in every cycle. With test_mode as its enable, its
  // clock gate would stop it in mission mode and leave the scan path through it
  // untimed there.
  always_ff @(posedge core_clk) begin
    observe_q <= {select_ce, select_we, macro_addr};
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      expected[i] = check_bit_expected_q[i];
    end
    for (int i = 8; i < WIDTH; i++) begin
      expected[i] = check_bit_expected_q[i % 8] ^ check_byte_pattern_q[i / 8];
    end
  end

  assign mismatch = (capture_q ^ expected) | (rdata ^ expected);

  // The index of the failing bit has INDEX_BITS bits, and only those are stored.
  logic [INDEX_BITS-1:0] fail_bit_q;

  assign bist_fbit = 8'(fail_bit_q);

  // in test mode the observe register drives bist_fail, otherwise synthesis removes it as unloaded
  always_ff @(posedge core_clk) begin
    bist_fail <= test_mode ? ^observe_q : check_q && mismatch != '0;
    if (check_q || test_mode) begin
      fail_bit_q <= INDEX_BITS'(lowest_bit(mismatch));
    end
  end

endmodule
