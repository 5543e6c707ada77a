`timescale 1ns/1ps

module tte_capture_tb;

  localparam int CHAINS = 8;
  localparam int MOST_FLOPS = 4096;
  localparam int PATTERNS = 4;
  localparam int WRAPPERS = 12;
  localparam int WIDEST = 256;

  logic tester_clock = 0;
  logic reg_clock_on = 1;
  logic tck = 0;
  logic trst_n = 0;
  logic core_rst_n = 1;
  logic reg_rst_n = 1;
  logic rx_valid = 0;
  logic rx_sop = 0;
  logic rx_eop = 0;
  logic [4:0] rx_bytes = 0;
  logic [255:0] rx_data = 0;
  logic tx_ready = 0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic tms = 1;
  logic tdi = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [7:0] scan_in = 0;

  wire rx_ready;
  wire tx_valid;
  wire tx_sop;
  wire tx_eop;
  wire [4:0] tx_bytes;
  wire [255:0] tx_data;
  wire [23:0] tx_meta;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire tdo;
  wire [7:0] scan_out;

  // reg_clk follows the tester clock in shift and stays low in the capture cycle
  always #5.0 tester_clock = ~tester_clock;

  tte dut (
    .core_clk(tester_clock),
    .reg_clk(tester_clock & reg_clock_on),
    .*
  );

  // memory wrappers and their functional write data
  localparam int BUFFER = 0;
  localparam int LOOKUP = 1;
  localparam int CHUNK = 2;
  localparam int FRAG = 3;

  string wrapper_name [WRAPPERS] = '{
    "u_buffer.u_bank0_lo", "u_buffer.u_bank0_hi", "u_buffer.u_bank1_lo", "u_buffer.u_bank1_hi",
    "u_buffer.u_bank2_lo", "u_buffer.u_bank2_hi", "u_buffer.u_bank3_lo", "u_buffer.u_bank3_hi",
    "u_lookup.u_way0", "u_lookup.u_way1", "u_chunk.u_link", "u_frag.u_context"
  };
  int wrapper_width [WRAPPERS] = '{128, 128, 128, 128, 128, 128, 128, 128, 64, 64, 32, 256};
  int wrapper_source [WRAPPERS] = '{BUFFER, BUFFER, BUFFER, BUFFER, BUFFER, BUFFER, BUFFER, BUFFER,
                                    LOOKUP, LOOKUP, CHUNK, FRAG};
  int wrapper_offset [WRAPPERS] = '{0, 128, 0, 128, 0, 128, 0, 128, 0, 0, 0, 0};
  string capture_name [WRAPPERS];

  // chain description
  int length [CHAINS];
  int invert [CHAINS];
  int inversions [CHAINS];
  bit entry_inversion [CHAINS][MOST_FLOPS];
  bit traced [CHAINS];
  int listed [CHAINS];
  int longest;

  // chain places of the registers, chain * MOST_FLOPS + position, or -1
  int capture_at [WRAPPERS][WIDEST];
  int run_at;
  int wbit_at;
  int background_at [4];
  int pin_wdata_at [256];
  int sweep_done_at;
  int tbl_wdata_at [64];
  int sweeping_at;
  int queue_count_at [3];
  int queue_read_at [2];
  int queue_next_at [4][8];
  int w_word_at [256];
  int reset_sync_at [4];
  int duplicates;

  // values of one pattern
  logic run;
  logic [3:0] background;
  logic wbit;
  logic [255:0] pin_wdata;
  logic sweep_done;
  logic [63:0] tbl_wdata;
  logic sweeping;
  logic [2:0] queue_count;
  logic [1:0] queue_read;
  logic [7:0] queue_next [4];
  logic [255:0] w_word;

  logic load [CHAINS][MOST_FLOPS];
  logic unloaded [CHAINS][MOST_FLOPS];
  logic expected [PATTERNS][WRAPPERS][WIDEST];
  logic selected [PATTERNS];
  int seen [2][2][WRAPPERS][WIDEST];

  int seed;
  int misses;
  int checked;

  // bist side of the tte_sram_* write-data multiplexer
  function automatic logic pattern_bit(input logic [3:0] pattern_background, input logic [7:0] bit_index);
    logic [2:0] index_select;
    index_select = 3'(pattern_background - 4'd1);
    return (pattern_background != 4'd0) && bit_index[index_select];
  endfunction

  function automatic logic bist_data(input int bit_index);
    return pattern_bit(background, 8'(bit_index)) ^ wbit;
  endfunction

  // functional write data of each wrapper as the surrounding RTL forms it
  function automatic logic functional_data(input int wrapper, input int bit_index);
    case (wrapper_source[wrapper])
      BUFFER: return pin_wdata[wrapper_offset[wrapper] + bit_index];
      LOOKUP: return sweep_done && tbl_wdata[bit_index];
      CHUNK: return !sweeping && queue_count != 3'd0 && bit_index < 8 && queue_next[queue_read][bit_index];
      default: return w_word[bit_index];
    endcase
  endfunction

  function automatic logic multiplexer_output(input int wrapper, input int bit_index);
    return run ? bist_data(bit_index) : functional_data(wrapper, bit_index);
  endfunction

  task automatic place(input int at, input logic value);
    load[at / MOST_FLOPS][at % MOST_FLOPS] = value;
  endtask

  // name lookup
  string family;
  int indices [2];
  int index_count;
  bit well_formed;

  task automatic split_name(input string name);
    string base;
    string digits;
    int open;
    base = name;
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == "$") begin
        base = name.substr(0, i - 1);
        break;
      end
    end
    well_formed = 1;
    index_count = 0;
    family = base;
    while (index_count < 2 && family.len() > 2 && family[family.len() - 1] == "]") begin
      open = family.len() - 2;
      while (open > 0 && family[open] != "[") begin
        open--;
      end
      if (open == 0 || open == family.len() - 2) begin
        well_formed = 0;
        return;
      end
      for (int i = open + 1; i < family.len() - 1; i++) begin
        if (family[i] < "0" || family[i] > "9") begin
          well_formed = 0;
          return;
        end
      end
      indices[1] = indices[0];
      digits = family.substr(open + 1, family.len() - 2);
      indices[0] = digits.atoi();
      index_count++;
      family = family.substr(0, open - 1);
    end
  endtask

  function automatic int record_place(input int slot, input int at, input string name);
    if (slot >= 0) begin
      $display("duplicate register %s", name);
      duplicates++;
    end
    return at;
  endfunction

  task automatic classify(input string name, input int at);
    split_name(name);
    if (!well_formed) begin
      return;
    end
    if (index_count == 0) begin
      if (family == "u_mbist.bist_run") run_at = record_place(run_at, at, name);
      if (family == "u_mbist.bus_wbit_q") wbit_at = record_place(wbit_at, at, name);
      if (family == "u_lookup.lookup_sweep_done") sweep_done_at = record_place(sweep_done_at, at, name);
      if (family == "u_chunk.sweeping") sweeping_at = record_place(sweeping_at, at, name);
      if (family == "u_core_reset_sync.stage1_q") reset_sync_at[0] = record_place(reset_sync_at[0], at, name);
      if (family == "u_core_reset_sync.stage2_q" || family == "u_core_reset_sync.q") begin
        reset_sync_at[1] = record_place(reset_sync_at[1], at, name);
      end
      if (family == "u_reg_reset_sync.stage1_q") reset_sync_at[2] = record_place(reset_sync_at[2], at, name);
      if (family == "u_reg_reset_sync.stage2_q" || family == "u_reg_reset_sync.q") begin
        reset_sync_at[3] = record_place(reset_sync_at[3], at, name);
      end
    end else if (index_count == 1) begin
      int i;
      i = indices[0];
      for (int w = 0; w < WRAPPERS; w++) begin
        if (family == capture_name[w] && i < wrapper_width[w]) capture_at[w][i] = record_place(capture_at[w][i], at, name);
      end
      if (family == "u_mbist.bus_background_q" && i < 4) background_at[i] = record_place(background_at[i], at, name);
      if (family == "u_buffer.pin_wdata" && i < 256) pin_wdata_at[i] = record_place(pin_wdata_at[i], at, name);
      if (family == "u_regs.tbl_wdata" && i < 64) tbl_wdata_at[i] = record_place(tbl_wdata_at[i], at, name);
      if (family == "u_chunk.queue_count" && i < 3) queue_count_at[i] = record_place(queue_count_at[i], at, name);
      if (family == "u_chunk.queue_read" && i < 2) queue_read_at[i] = record_place(queue_read_at[i], at, name);
      if (family == "u_frag.w_word" && i < 256) w_word_at[i] = record_place(w_word_at[i], at, name);
    end else if (family == "u_chunk.queue_next" && indices[0] < 4 && indices[1] < 8) begin
      queue_next_at[indices[0]][indices[1]] = record_place(queue_next_at[indices[0]][indices[1]], at, name);
    end
  endtask

  task automatic fail(input string message);
    $display("CAPTURE FAIL: %s", message);
    $finish;
  endtask

  task automatic read_chains(input string path);
    int file;
    int fields;
    int chain;
    int position;
    int count;
    string kind;
    string name;
    int flops;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open chain list %s", path));
    end
    flops = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%s", kind);
      if (fields != 1) begin
        break;
      end
      if (kind == "flop") begin
        fields = $fscanf(file, "%d %d %d %s\n", chain, position, count, name);
        if (fields != 4 || chain < 0 || chain >= CHAINS || position != listed[chain] || position >= length[chain]) begin
          fail($sformatf("unreadable or misplaced flop line after %0d flops in %s", flops, path));
        end
        entry_inversion[chain][position] = count[0];
        classify(name, chain * MOST_FLOPS + position);
        listed[chain]++;
        flops++;
      end else if (kind == "chain") begin
        fields = $fscanf(file, "%d %d %d\n", chain, position, count);
        if (fields != 3 || chain < 0 || chain >= CHAINS || traced[chain]) begin
          fail($sformatf("unreadable chain line in %s", path));
        end
        if (position != length[chain] || listed[chain] != length[chain] || count % 2 != invert[chain]) begin
          fail($sformatf("chain %0d traced with %0d flops and %0d inversions, expected %0d and parity %0d", chain,
                         position, count, length[chain], invert[chain]));
        end
        traced[chain] = 1;
        inversions[chain] = count;
      end else begin
        fail($sformatf("unknown line '%s' in %s", kind, path));
      end
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (!traced[c]) begin
        fail($sformatf("chain %0d missing from %s", c, path));
      end
    end
    $display("chain list: %0d flip-flops", flops);
  endtask

  task automatic require(input int at, input string name);
    if (at < 0) begin
      fail($sformatf("register %s not found in the chains", name));
    end
  endtask

  task automatic check_places;
    if (duplicates > 0) begin
      fail($sformatf("%0d registers found more than once", duplicates));
    end
    require(run_at, "u_mbist.bist_run");
    require(wbit_at, "u_mbist.bus_wbit_q");
    require(sweep_done_at, "u_lookup.lookup_sweep_done");
    require(sweeping_at, "u_chunk.sweeping");
    require(reset_sync_at[0], "u_core_reset_sync.stage1_q");
    require(reset_sync_at[1], "u_core_reset_sync.q");
    require(reset_sync_at[2], "u_reg_reset_sync.stage1_q");
    require(reset_sync_at[3], "u_reg_reset_sync.q");
    for (int i = 0; i < 4; i++) require(background_at[i], $sformatf("u_mbist.bus_background_q[%0d]", i));
    for (int i = 0; i < 256; i++) require(pin_wdata_at[i], $sformatf("u_buffer.pin_wdata[%0d]", i));
    for (int i = 0; i < 64; i++) require(tbl_wdata_at[i], $sformatf("u_regs.tbl_wdata[%0d]", i));
    for (int i = 0; i < 3; i++) require(queue_count_at[i], $sformatf("u_chunk.queue_count[%0d]", i));
    for (int i = 0; i < 2; i++) require(queue_read_at[i], $sformatf("u_chunk.queue_read[%0d]", i));
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 8; i++) require(queue_next_at[r][i], $sformatf("u_chunk.queue_next[%0d][%0d]", r, i));
    end
    for (int i = 0; i < 256; i++) require(w_word_at[i], $sformatf("u_frag.w_word[%0d]", i));
    for (int w = 0; w < WRAPPERS; w++) begin
      for (int i = 0; i < wrapper_width[w]; i++) begin
        require(capture_at[w][i], $sformatf("%s.capture_q[%0d]", wrapper_name[w], i));
      end
    end
  endtask

  // patterns
  // Patterns 0 and 1 select the BIST data with complementary bist_wbit and put
  // the inverse on the functional side. Patterns 2 and 3 select random
  // functional data and its inverse. The capture registers are loaded with the
  // inverse of their expected value, so a register that does not capture is seen.
  // All four link queue entries get the same byte, because synthesis reads
  // queue_next through unnamed copies of queue_read that are not loaded here.
  task automatic make_pattern(input int pattern, input logic [3:0] bist_background);
    logic [7:0] queue_byte;
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < length[c]; p++) begin
        load[c][p] = entry_inversion[c][p];
      end
    end

    background = pattern < 2 ? bist_background : 4'($random(seed));
    wbit = pattern == 1 ? 1'b1 : pattern == 0 ? 1'b0 : 1'($random(seed));
    run = pattern < 2;
    sweep_done = 1;
    sweeping = 0;
    queue_count = 3'd1 + 3'($unsigned($random(seed)) % 7);
    queue_read = 2'($random(seed));

    if (pattern < 2) begin
      for (int i = 0; i < 256; i++) begin
        pin_wdata[i] = !bist_data(i % 128);
        w_word[i] = !bist_data(i);
      end
      for (int i = 0; i < 64; i++) begin
        tbl_wdata[i] = !bist_data(i);
      end
      for (int i = 0; i < 8; i++) begin
        queue_byte[i] = !bist_data(i);
      end
    end else if (pattern == 2) begin
      for (int i = 0; i < 256; i += 32) begin
        pin_wdata[i +: 32] = $random(seed);
        w_word[i +: 32] = $random(seed);
      end
      tbl_wdata = {$random(seed), $random(seed)};
      queue_byte = 8'($random(seed));
    end else begin
      pin_wdata = ~pin_wdata;
      w_word = ~w_word;
      tbl_wdata = ~tbl_wdata;
      queue_byte = ~queue_next[0];
    end
    for (int r = 0; r < 4; r++) begin
      queue_next[r] = queue_byte;
    end

    // the reset synchronizers hold their domains out of reset in the capture cycle
    for (int i = 0; i < 4; i++) place(reset_sync_at[i], 1'b1);
    place(run_at, run);
    place(wbit_at, wbit);
    place(sweep_done_at, sweep_done);
    place(sweeping_at, sweeping);
    for (int i = 0; i < 4; i++) place(background_at[i], background[i]);
    for (int i = 0; i < 256; i++) place(pin_wdata_at[i], pin_wdata[i]);
    for (int i = 0; i < 64; i++) place(tbl_wdata_at[i], tbl_wdata[i]);
    for (int i = 0; i < 3; i++) place(queue_count_at[i], queue_count[i]);
    for (int i = 0; i < 2; i++) place(queue_read_at[i], queue_read[i]);
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 8; i++) place(queue_next_at[r][i], queue_next[r][i]);
    end
    for (int i = 0; i < 256; i++) place(w_word_at[i], w_word[i]);

    selected[pattern] = run;
    for (int w = 0; w < WRAPPERS; w++) begin
      for (int i = 0; i < wrapper_width[w]; i++) begin
        expected[pattern][w][i] = multiplexer_output(w, i);
        place(capture_at[w][i], !expected[pattern][w][i]);
        seen[run][expected[pattern][w][i]][w][i]++;
      end
    end
    $display("pattern %0d: bist_active %0d, bist_background %0d, bist_wbit %0d, queue_count %0d, queue_read %0d",
             pattern, run, background, wbit, queue_count, queue_read);
  endtask

  // Bits are applied and sampled at the falling edge. After the longest chain
  // has shifted, position p holds the bit applied longest - 1 - p cycles after
  // the start, and while unloading scan_out shows position length - 1 - j.
  task automatic shift(input bit loading, input bit unloading);
    for (int j = 0; j < longest; j++) begin
      @(negedge tester_clock);
      scan_en = 1;
      reg_clock_on = 1;
      for (int c = 0; c < CHAINS; c++) begin
        int p;
        if (unloading && j < length[c]) begin
          p = length[c] - 1 - j;
          unloaded[c][p] = scan_out[c] ^ ((inversions[c] - entry_inversion[c][p]) % 2 == 1);
        end
        p = longest - 1 - j;
        scan_in[c] = loading && p < length[c] ? load[c][p] ^ entry_inversion[c][p] : 1'b0;
      end
    end
  endtask

  task automatic capture;
    @(negedge tester_clock);
    scan_en = 0;
    reg_clock_on = 0;
    @(posedge tester_clock);
  endtask

  task automatic compare(input int pattern);
    for (int w = 0; w < WRAPPERS; w++) begin
      for (int i = 0; i < wrapper_width[w]; i++) begin
        int at;
        logic got;
        at = capture_at[w][i];
        got = unloaded[at / MOST_FLOPS][at % MOST_FLOPS];
        checked++;
        if (got !== expected[pattern][w][i]) begin
          misses++;
          $display("miss: pattern %0d %s.capture_q[%0d] bist_active %0d expected %b got %b", pattern, wrapper_name[w],
                   i, selected[pattern], expected[pattern][w][i], got);
        end
      end
    end
  endtask

  initial begin
    int value;
    int bist_both;
    int functional_both;
    int bist_background;
    int bits;
    string chain_list;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("chains=%s", chain_list)) begin
      fail("no chain list (+chains=)");
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        fail($sformatf("no expected length for chain %0d", c));
      end
      if (value < 1 || value > MOST_FLOPS) begin
        fail($sformatf("chain %0d length %0d out of range", c, value));
      end
      length[c] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), value)) begin
        fail($sformatf("no expected inversion for chain %0d", c));
      end
      invert[c] = value;
      longest = length[c] > longest ? length[c] : longest;
    end

    // register places
    run_at = -1;
    wbit_at = -1;
    sweep_done_at = -1;
    sweeping_at = -1;
    for (int i = 0; i < 4; i++) reset_sync_at[i] = -1;
    for (int i = 0; i < 4; i++) background_at[i] = -1;
    for (int i = 0; i < 256; i++) pin_wdata_at[i] = -1;
    for (int i = 0; i < 64; i++) tbl_wdata_at[i] = -1;
    for (int i = 0; i < 3; i++) queue_count_at[i] = -1;
    for (int i = 0; i < 2; i++) queue_read_at[i] = -1;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 8; i++) queue_next_at[r][i] = -1;
    end
    for (int i = 0; i < 256; i++) w_word_at[i] = -1;
    for (int w = 0; w < WRAPPERS; w++) begin
      capture_name[w] = $sformatf("%s.capture_q", wrapper_name[w]);
      for (int i = 0; i < WIDEST; i++) capture_at[w][i] = -1;
    end
    duplicates = 0;
    read_chains(chain_list);
    check_places;

    // load, capture and unload, the unload of one pattern overlapping the load of the next
    bist_background = 1 + $unsigned($random(seed)) % 8;
    misses = 0;
    checked = 0;
    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      if (pattern < PATTERNS) begin
        make_pattern(pattern, 4'(bist_background));
      end
      shift(pattern < PATTERNS, pattern > 0);
      if (pattern > 0) begin
        compare(pattern - 1);
      end
      if (pattern < PATTERNS) begin
        capture;
      end
    end

    // polarities seen through each multiplexer input
    bits = 0;
    bist_both = 0;
    functional_both = 0;
    for (int w = 0; w < WRAPPERS; w++) begin
      bits += wrapper_width[w];
      for (int i = 0; i < wrapper_width[w]; i++) begin
        bist_both += seen[1][0][w][i] > 0 && seen[1][1][w][i] > 0;
        functional_both += seen[0][0][w][i] > 0 && seen[0][1][w][i] > 0;
      end
    end
    $display("bits seen at 0 and 1: %0d of %0d through the BIST input, %0d through the functional input", bist_both,
             bits, functional_both);
    if (checked != PATTERNS * bits || bist_both != bits) begin
      fail($sformatf("%0d capture bits checked of %0d, %0d with both BIST polarities", checked, PATTERNS * bits,
                     bist_both));
    end
    if (misses == 0) begin
      $display("CAPTURE PASS: %0d wrappers, %0d patterns, %0d capture bits checked", WRAPPERS, PATTERNS, checked);
    end else begin
      $display("CAPTURE FAIL: %0d of %0d capture bits wrong", misses, checked);
    end
    $finish;
  end

endmodule
