`timescale 1ns/1ps

module tte_bist_tb;

  localparam int MACROS = 12;
  localparam int STATUS_BITS = 290;
  localparam int BIST_LIMIT = 30000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;

  logic         core_clk;
  logic         core_rst_n = 0;
  logic         rx_valid = 0;
  logic         rx_sop = 0;
  logic         rx_eop = 0;
  logic [4:0]   rx_bytes = 0;
  logic [255:0] rx_data = 0;
  wire          rx_ready;
  wire          tx_valid;
  wire          tx_sop;
  wire          tx_eop;
  wire  [4:0]   tx_bytes;
  wire  [255:0] tx_data;
  wire  [23:0]  tx_meta;
  logic         tx_ready = 1;
  logic         reg_clk;
  logic         reg_rst_n = 0;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [11:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         tck;
  logic         trst_n = 0;
  logic         tms = 1;
  logic         tdi = 0;
  wire          tdo;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  wire  [7:0]   scan_out;

  tte dut (.*);

  // the clocks of the bench on the RTL: 909 ps, 4 ns and 20 ns with unrelated phases
  initial begin
    core_clk = 0;
    #(0.25ns);
    forever begin
      #(455ps) core_clk = 1;
      #(454ps) core_clk = 0;
    end
  end

  initial begin
    reg_clk = 0;
    #(1.37ns);
    forever begin
      #(2.0ns) reg_clk = ~reg_clk;
    end
  end

  initial begin
    tck = 0;
    #(3.11ns);
    forever begin
      #(10.0ns) tck = ~tck;
    end
  end

  int core_cycle = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR: [%0d] %s", core_cycle, text);
  endfunction

  function automatic void finish_bench(input string summary);
    if (errors == 0) begin
      $display("BIST PASS: %s", summary);
    end else begin
      $display("BIST FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  // the whole run is bounded in core cycles, so a hung netlist ends with a failure
  always @(posedge core_clk) begin
    if (core_cycle > 4 * BIST_LIMIT) begin
      fail("watchdog: the run does not finish");
      finish_bench("");
    end
  end

  // TAP master: tms and tdi change on the falling edge, tdo is sampled on the rising edge
  int tap_fall_cycle = 0;
  int tap_rise_cycle = 0;

  task automatic tap_step(input bit m, input bit d, output logic o);
    @(negedge tck);
    tap_fall_cycle = core_cycle;
    tms = m;
    tdi = d;
    @(posedge tck);
    tap_rise_cycle = core_cycle;
    o = tdo;
  endtask

  task automatic tap_tms(input bit m);
    logic unused;
    tap_step(m, 0, unused);
  endtask

  // from Run-Test/Idle to Run-Test/Idle through Shift-IR
  // Each tdo bit goes through a variable, because Icarus leaves a bit select
  // with a variable index unwritten when it is passed as a task output.
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    tap_tms(1);
    tap_tms(1);
    tap_tms(0);
    tap_tms(0);
    for (int i = 0; i < 4; i++) begin
      logic o;
      tap_step(i == 3, code[i], o);
      captured[i] = o;
    end
    tap_tms(1);
    tap_tms(0);
  endtask

  // from Run-Test/Idle to Run-Test/Idle through Shift-DR
  task automatic tap_dr(input int width, input logic [STATUS_BITS-1:0] data_in,
                        output logic [STATUS_BITS-1:0] data_out);
    data_out = '0;
    tap_tms(1);
    tap_tms(0);
    tap_tms(0);
    for (int i = 0; i < width; i++) begin
      logic o;
      tap_step(i == width - 1, data_in[i], o);
      data_out[i] = o;
    end
    tap_tms(1);
    tap_tms(0);
  endtask

  task automatic tap_select(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("IR capture %b, expected 0001", captured));
    end
  endtask

  // register port read: request held until acknowledge, then released until the acknowledge falls
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int waited;
    data = 'x;
    @(negedge reg_clk);
    reg_req = 1;
    reg_we = 0;
    reg_addr = addr;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 2000);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for register %03h", addr));
    end else begin
      data = reg_rdata;
    end
    @(negedge reg_clk);
    reg_req = 0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 2000);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("acknowledge of register %03h stays high", addr));
    end
  endtask

  // first failing read of a march over one stuck bit (BIST register map, March test)
  task automatic expected_record(input int width, input int bit_index, input int value,
                                 output int background, output int element);
    int pattern;
    int expected;
    for (int b = 0; b <= $clog2(width); b++) begin
      pattern = (b == 0) ? 0 : ((bit_index >> (b - 1)) & 1);
      for (int e = 1; e <= 5; e++) begin
        expected = (e == 2 || e == 4) ? 1 - pattern : pattern;
        if (expected != value) begin
          background = b;
          element = e;
          return;
        end
      end
    end
    background = -1;
    element = -1;
  endtask

  // macro paths, rows and widths from the BIST register map, Macro index
  task automatic macro_info(input int m, output string path, output int rows, output int width);
    if (m < 8) begin
      path = $sformatf("u_buffer.u_bank%0d_%s.u_macro", m / 2, (m % 2 == 0) ? "lo" : "hi");
      rows = 256;
      width = 128;
    end else if (m < 10) begin
      path = $sformatf("u_lookup.u_way%0d.u_macro", m - 8);
      rows = 256;
      width = 64;
    end else if (m == 10) begin
      path = "u_frag.u_context.u_macro";
      rows = 64;
      width = 256;
    end else begin
      path = "u_chunk.u_link.u_macro";
      rows = 256;
      width = 32;
    end
  endtask

  // whether the model of macro m took the stuck bit, read from the flat netlist's macro instances
  function automatic bit planted(input int m);
    case (m)
      0:  return dut.\u_buffer.u_bank0_lo.u_macro .stuck_here[0];
      1:  return dut.\u_buffer.u_bank0_hi.u_macro .stuck_here[0];
      2:  return dut.\u_buffer.u_bank1_lo.u_macro .stuck_here[0];
      3:  return dut.\u_buffer.u_bank1_hi.u_macro .stuck_here[0];
      4:  return dut.\u_buffer.u_bank2_lo.u_macro .stuck_here[0];
      5:  return dut.\u_buffer.u_bank2_hi.u_macro .stuck_here[0];
      6:  return dut.\u_buffer.u_bank3_lo.u_macro .stuck_here[0];
      7:  return dut.\u_buffer.u_bank3_hi.u_macro .stuck_here[0];
      8:  return dut.\u_lookup.u_way0.u_macro .stuck_here[0];
      9:  return dut.\u_lookup.u_way1.u_macro .stuck_here[0];
      10: return dut.\u_frag.u_context.u_macro .stuck_here[0];
      default: return dut.\u_chunk.u_link.u_macro .stuck_here[0];
    endcase
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic power_up();
    logic [31:0] value;
    int released;
    repeat (40) @(posedge core_clk);
    @(negedge tck);
    trst_n = 1;
    @(negedge reg_clk);
    reg_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    released = core_cycle;
    tap_tms(0);
    // no access is acknowledged before the initialization sweep has finished
    reg_read(ADDR_STATUS, value);
    if (value !== 32'h0001_0001) begin
      fail($sformatf("STATUS %08h after reset, expected 00010001", value));
    end
    while (core_cycle < released + 256 + 8) begin
      @(posedge core_clk);
    end
  endtask

  // MBIST_CTRL with START and the mask, poll MBIST_STATUS until DONE, read it whole, clear START
  task automatic run_bist(input logic [11:0] mask, output logic [STATUS_BITS-1:0] status, output int cycles);
    logic [STATUS_BITS-1:0] captured;
    logic [31:0] value;
    logic o;
    int start;
    int polls;

    tap_select(4'h8);
    tap_dr(16, {3'b000, mask, 1'b1}, captured);
    // counted as the bench figure bist_cycles: from the Update-DR that sets
    // START to the Capture-DR that first reads DONE as 1
    start = tap_fall_cycle;
    $display("BIST started at core_clk cycle %0d with mask %03h", start, mask);
    $fflush;
    tap_select(4'h9);
    reg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1) begin
      fail($sformatf("STATUS %08h without BIST_RUNNING after START", value));
    end

    // Capture-DR and one Shift-DR step per poll, from Select-DR-Scan back to it
    tap_tms(1);
    polls = 0;
    o = 0;
    while (o !== 1'b1) begin
      tap_tms(0);
      tap_tms(0);
      cycles = tap_rise_cycle - start;
      tap_step(1, 0, o);
      tap_tms(1);
      tap_tms(1);
      polls++;
      // progress, for runs of many minutes
      if (o === 1'b0 && polls % 50 == 0) begin
        $display("DONE still 0 after %0d core_clk cycles", core_cycle - start);
        $fflush;
      end
      if (o !== 1'b0 && o !== 1'b1) begin
        fail($sformatf("DONE reads %b", o));
        break;
      end
      if (rx_ready !== 1'b0) begin
        fail($sformatf("rx_ready %b during BIST", rx_ready));
      end
      if (core_cycle - start > 2 * BIST_LIMIT) begin
        fail("BIST does not finish");
        break;
      end
    end
    tap_tms(0);
    tap_tms(1);
    tap_tms(1);
    tap_tms(0);

    tap_dr(STATUS_BITS, '0, status);
    tap_select(4'h8);
    tap_dr(16, '0, captured);
    if (captured[15:0] !== {3'b000, mask, 1'b1}) begin
      fail($sformatf("MBIST_CTRL %04h while running, expected %04h", captured[15:0], {3'b000, mask, 1'b1}));
    end
    repeat (16) @(posedge core_clk);
    reg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b0) begin
      fail($sformatf("STATUS %08h with BIST_RUNNING after START was cleared", value));
    end
    $display("BIST done after %0d core_clk cycles, %0d polls of DONE", cycles, polls);
  endtask

  initial begin
    string name;
    string path;
    int stuck_addr;
    int stuck_bit;
    int stuck_val;
    int rows;
    int width;
    int background;
    int element;
    int faults;
    int cycles;
    logic [11:0] faulty;
    logic [23:0] expected [MACROS];
    logic [23:0] record;
    logic [STATUS_BITS-1:0] status;

    if (!$value$plusargs("stuck=%s", name)) name = "";
    if (!$value$plusargs("stuck_addr=%d", stuck_addr)) stuck_addr = 0;
    if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = 0;
    if (!$value$plusargs("stuck_val=%d", stuck_val)) stuck_val = 0;

    // the expected records, from the same rule the models use to plant the bit
    faulty = '0;
    for (int m = 0; m < MACROS; m++) begin
      expected[m] = '0;
      macro_info(m, path, rows, width);
      if (name.len() > 0 && contains({"tte_bist_tb.dut.", path}, name) && stuck_addr >= 0 && stuck_addr < rows &&
          stuck_bit >= 0 && stuck_bit < width) begin
        faulty[m] = 1'b1;
        expected_record(width, stuck_bit, stuck_val, background, element);
        expected[m] = {3'(element), 4'(background), 8'(stuck_bit), 8'(stuck_addr), 1'b1};
      end
    end
    faults = $countones(faulty);
    if (name.len() > 0 && faults == 0) begin
      fail($sformatf("no macro for +stuck=%s", name));
    end
    #1;
    for (int m = 0; m < MACROS; m++) begin
      if (planted(m) !== faulty[m]) begin
        fail($sformatf("macro %0d: stuck bit planted %b in the model, expected %b", m, planted(m), faulty[m]));
      end
    end

    power_up();
    run_bist(12'hFFF, status, cycles);

    if (status[0] !== 1'b1) begin
      fail($sformatf("DONE %b", status[0]));
    end
    if (status[1] !== (faults == 0)) begin
      fail($sformatf("PASS %b with %0d faulty macros", status[1], faults));
    end
    for (int m = 0; m < MACROS; m++) begin
      record = status[2 + 24 * m +: 24];
      if (record !== expected[m]) begin
        fail($sformatf("macro %0d record %06h (fail %b address %0d bit %0d background %0d element %0d), expected %06h",
                       m, record, record[0], record[8:1], record[16:9], record[20:17], record[23:21], expected[m]));
      end else if (faulty[m]) begin
        $display("macro %0d record %06h: address %0d bit %0d background %0d element %0d", m, record, record[8:1],
                 record[16:9], record[20:17], record[23:21]);
      end
    end
    if (cycles >= BIST_LIMIT) begin
      fail($sformatf("BIST takes %0d cycles", cycles));
    end

    if (faults == 0) begin
      finish_bench($sformatf("good memories, DONE 1 PASS 1, no records, %0d core_clk cycles", cycles));
    end else begin
      finish_bench($sformatf("%0d faulty macros reported at address %0d bit %0d, PASS 0, %0d core_clk cycles", faults,
                             stuck_addr, stuck_bit, cycles));
    end
  end

endmodule
