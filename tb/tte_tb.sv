module tte_tb;

  import tte_pkg::*;
  import tte_frames::*;
  import tte_ref::*;
  import tte_stim::*;

  logic         core_clk;
  logic         core_rst_n;
  logic         rx_valid;
  logic         rx_sop;
  logic         rx_eop;
  logic [4:0]   rx_bytes;
  logic [255:0] rx_data;
  wire          rx_ready;
  wire          tx_valid;
  wire          tx_sop;
  wire          tx_eop;
  wire  [4:0]   tx_bytes;
  wire  [255:0] tx_data;
  wire  [23:0]  tx_meta;
  logic         tx_ready;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  wire          tdo;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  tte dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .rx_valid  (rx_valid),
    .rx_sop    (rx_sop),
    .rx_eop    (rx_eop),
    .rx_bytes  (rx_bytes),
    .rx_data   (rx_data),
    .rx_ready  (rx_ready),
    .tx_valid  (tx_valid),
    .tx_sop    (tx_sop),
    .tx_eop    (tx_eop),
    .tx_bytes  (tx_bytes),
    .tx_data   (tx_data),
    .tx_meta   (tx_meta),
    .tx_ready  (tx_ready),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  localparam int LATENCY_LIMIT = 18;
  // a stall leaves a backlog that only idle input cycles remove, so a packet counts for the latency
  // only after this many idle cycles since the last stall
  localparam int CLEAN_IDLE = 24;
  localparam int SWEEP_CYCLES = 256;
  localparam int BIST_LIMIT = 30000;
  localparam logic [31:0] IDCODE = 32'h17E5_A0FB;

  string test_name;
  int    seed;
  real   period_ns;
  int    core_high_ps;
  int    core_low_ps;
  real   reg_period_ns;
  int    reg_high_ps = 2000;
  int    reg_low_ps = 2000;

  prng rng;
  prng junk_rng;
  prng ready_rng;
  tte_model model;
  tte_stimulus stim;

  int errors = 0;
  int case_errors = 0;
  int core_cycle = 0;
  int frame_serial = 0;
  bit checks_on = 0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    core_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    core_clk = 0;
    #(0.25ns);
    forever begin
      #(core_low_ps * 1ps) core_clk = 1;
      #(core_high_ps * 1ps) core_clk = 0;
    end
  end

  // A reg_clk period given by plusarg starts with the phase of core_clk, so that equal
  // periods share every edge, as the one tester clock of scan shift does.
  initial begin
    reg_clk = 0;
    if ($value$plusargs("reg_period_ns=%f", reg_period_ns)) begin
      reg_high_ps = $rtoi(reg_period_ns * 1000.0 + 0.5) / 2;
      reg_low_ps = $rtoi(reg_period_ns * 1000.0 + 0.5) - reg_high_ps;
      #(0.25ns);
      forever begin
        #(reg_low_ps * 1ps) reg_clk = 1;
        #(reg_high_ps * 1ps) reg_clk = 0;
      end
    end else begin
      #(1.37ns);
      forever begin
        #(2.0ns) reg_clk = ~reg_clk;
      end
    end
  end

  initial begin
    tck = 0;
    #(3.11ns);
    forever begin
      #(10.0ns) tck = ~tck;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR: [%0d] %s", core_cycle, text);
  endfunction

  function automatic void finish_bench();
    if (errors == 0 && model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d bench errors, %0d model errors", errors, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic int total_errors();
    return errors + model.errors;
  endfunction

  task automatic begin_case();
    case_errors = total_errors();
  endtask

  task automatic end_case(input string name);
    if (total_errors() == case_errors) begin
      $display("CHECK %s: pass", name);
    end else begin
      $display("CHECK %s: FAIL", name);
    end
  endtask

  // watchdog
  int watchdog_cycles = 400000;

  always @(posedge core_clk) begin
    if (errors + model.errors >= 12) begin
      $display("too many errors");
      finish_bench();
    end
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running", test_name));
      finish_bench();
    end
  end

  // reset state seen by the checks
  bit core_in_reset = 1;
  int core_reset_fall = 0;
  int core_reset_rise = 0;
  realtime core_reset_fall_time = 0;
  bit reg_in_reset = 1;
  bit bist_active = 0;

  always @(negedge core_rst_n) begin
    core_in_reset = 1;
    core_reset_fall = core_cycle;
    core_reset_fall_time = $realtime;
  end

  always @(posedge core_rst_n) begin
    core_in_reset = 0;
    core_reset_rise = core_cycle;
  end

  always @(negedge reg_rst_n) begin
    reg_in_reset = 1;
  end

  always @(posedge reg_rst_n) begin
    reg_in_reset = 0;
  end

  function automatic bit core_recovering();
    return core_in_reset || core_cycle < core_reset_rise + SWEEP_CYCLES + 64;
  endfunction

  // ingress driver
  class rx_job;
    tte_packet frame;
    int        gap;
    int        bubbles;
    bytes_t    beyond;
  endclass

  rx_job     rx_queue[$];
  rx_job     rx_active;
  tte_packet rx_expect;
  int        rx_beat = 0;
  int        rx_wait = 0;
  bit        rx_showing = 0;
  bit        rx_flush = 0;
  int        rx_last_accept = 0;

  int group_first[16];
  int group_last[16];
  int group_count[16];
  int group_sop[16];
  int last_sop_serial = 0;

  // latency bookkeeping
  int disturb_count = 0;
  int idle_credit = 0;
  int latency = -1;
  int latency_samples = 0;
  bit strict_ready = 0;
  int ready_from = 0;

  function automatic int beats_of(tte_packet p);
    return (p.data.size() + 31) / 32;
  endfunction

  function automatic void accept_beat();
    tte_packet f;
    f = rx_active.frame;
    if (rx_beat == 0) begin
      f.rx_cycle = core_cycle;
      rx_expect = model.receive(f);
      if (rx_expect != null) begin
        rx_expect.rx_cycle = core_cycle;
        rx_expect.consecutive = 1;
        rx_expect.clean = idle_credit >= CLEAN_IDLE;
        rx_expect.disturb_mark = disturb_count;
      end
      if (group_count[f.group] == 0) begin
        group_first[f.group] = core_cycle;
      end
      group_count[f.group]++;
      group_sop[f.group] = core_cycle;
      last_sop_serial = f.serial;
    end else if (core_cycle != rx_last_accept + 1 && rx_expect != null) begin
      rx_expect.consecutive = 0;
    end
    rx_last_accept = core_cycle;
    rx_beat++;
    if (rx_beat == beats_of(f)) begin
      group_last[f.group] = core_cycle;
      rx_active = null;
      rx_expect = null;
    end
  endfunction

  function automatic void drive_beat();
    tte_packet f;
    int length;
    logic [255:0] data;
    f = rx_active.frame;
    length = f.data.size();
    for (int i = 0; i < 32; i++) begin
      if (32 * rx_beat + i < length) begin
        data[8*i +: 8] = f.data[32 * rx_beat + i];
      end else if (32 * rx_beat + i - length < rx_active.beyond.size()) begin
        data[8*i +: 8] = rx_active.beyond[32 * rx_beat + i - length];
      end else begin
        data[8*i +: 8] = junk_rng.octet();
      end
    end
    rx_data <= data;
    rx_sop <= (rx_beat == 0);
    rx_eop <= (rx_beat == beats_of(f) - 1);
    rx_bytes <= (rx_beat == beats_of(f) - 1) ? 5'(length % 32) : 5'(junk_rng.next());
  endfunction

  always @(posedge core_clk) begin
    if (rx_flush) begin
      rx_queue.delete();
      rx_active = null;
      rx_expect = null;
      rx_showing = 0;
      rx_flush = 0;
    end else begin
      if (rx_showing && rx_ready === 1'b1) begin
        accept_beat();
        rx_showing = 0;
      end
      if (!rx_showing) begin
        if (rx_active == null && rx_queue.size() > 0) begin
          rx_active = rx_queue.pop_front();
          rx_beat = 0;
          rx_wait = rx_active.gap;
        end
        if (rx_active != null) begin
          if (rx_wait > 0) begin
            rx_wait--;
          end else if (rx_beat > 0 && rx_active.bubbles > 0 && junk_rng.chance(rx_active.bubbles)) begin
            rx_showing = 0;
          end else begin
            drive_beat();
            rx_showing = 1;
          end
        end
      end
      if (!rx_showing) begin
        rx_data <= {junk_rng.next(), junk_rng.next(), junk_rng.next(), junk_rng.next(),
                    junk_rng.next(), junk_rng.next(), junk_rng.next(), junk_rng.next()};
        rx_sop <= junk_rng.chance(50);
        rx_eop <= junk_rng.chance(50);
        rx_bytes <= 5'(junk_rng.next());
      end
    end
    rx_valid <= rx_showing;
  end

  function automatic tte_packet wrap(bytes_t data, input int group = 0);
    tte_packet p;
    p = new();
    frame_serial++;
    p.serial = frame_serial;
    p.group = group;
    p.data = data;
    return p;
  endfunction

  function automatic void send(bytes_t data, input int gap = 0, input int bubbles = 0, input int group = 0);
    rx_job job;
    job = new();
    job.frame = wrap(data, group);
    job.gap = gap;
    job.bubbles = bubbles;
    rx_queue.push_back(job);
  endfunction

  // the fragment sent next completes the datagram before this one's truncation is found
  function automatic void mark_late_truncation();
    rx_queue[$].frame.late_truncation = 1;
  endfunction

  // the last fragment sent lands in a slot that an abort just before it is still releasing
  function automatic void mark_release_unfinished();
    rx_queue[$].frame.release_unfinished = 1;
  endfunction

  // the last beat carries these bytes above rx_bytes in place of junk
  function automatic void send_beyond(bytes_t data, bytes_t beyond);
    send(data);
    rx_queue[$].beyond = beyond;
  endfunction

  task automatic wait_rx_idle();
    while (rx_queue.size() > 0 || rx_active != null) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // egress readiness
  int ready_low_percent = 0;
  int long_percent = 0;
  int long_min = 20;
  int long_max = 60;
  int long_left = 0;
  int hold_start = 0;
  int hold_end = 0;

  always @(posedge core_clk) begin
    bit ready;
    ready = 1;
    if (long_left > 0) begin
      long_left--;
      ready = 0;
    end else if (long_percent > 0 && ready_rng.range(0, 999) < long_percent) begin
      long_left = ready_rng.range(long_min, long_max);
      ready = 0;
    end
    if (ready_low_percent > 0 && ready_rng.chance(ready_low_percent)) begin
      ready = 0;
    end
    if (core_cycle + 1 >= hold_start && core_cycle + 1 < hold_end) begin
      ready = 0;
    end
    tx_ready <= ready;
  end

  function automatic void steady_ready();
    ready_low_percent = 0;
    long_percent = 0;
    long_left = 0;
    hold_end = 0;
  endfunction

  // egress monitor and scoreboard
  tte_packet tx_current;
  bit        tx_current_reasm = 0;
  bit        tx_current_failed = 0;
  bit        tx_skip = 0;
  int        tx_offset = 0;
  bit        tx_held = 0;
  logic [286:0] tx_held_value;
  int        tx_pass_seen = 0;
  int        tx_reasm_seen = 0;
  int        tx_packet_bytes = 0;
  bit        tx_packet_reasm = 0;
  int        tx_reasm_bytes = -1;
  int        tx_reasm_sent = 0;

  function automatic void check_latency(tte_packet p);
    int measured;
    measured = core_cycle - p.rx_cycle;
    if (!(p.clean && p.consecutive && p.disturb_mark == disturb_count)) begin
      return;
    end
    latency_samples++;
    if (latency < 0) begin
      latency = measured;
      $display("latency of packet %0d: %0d cycles", p.serial, measured);
      if (measured > LATENCY_LIMIT) begin
        fail($sformatf("latency %0d above %0d", measured, LATENCY_LIMIT));
      end
    end else if (measured != latency) begin
      fail($sformatf("packet %0d latency %0d, earlier packets %0d", p.serial, measured, latency));
    end
  endfunction

  // length on the wire, whatever the scoreboard expects
  function automatic void count_beat();
    if (tx_sop === 1'b1) begin
      tx_packet_bytes = 0;
      tx_packet_reasm = tx_meta[20];
    end
    tx_packet_bytes += (tx_eop === 1'b1 && tx_bytes != 0) ? int'(tx_bytes) : 32;
    if (tx_eop === 1'b1 && tx_packet_reasm) begin
      tx_reasm_bytes = tx_packet_bytes;
      tx_reasm_sent++;
    end
  endfunction

  // one error for each wrong packet, so that a wrong length does not flood the later ones
  function automatic void packet_fail(input string text);
    if (!tx_current_failed) begin
      fail(text);
    end
    tx_current_failed = 1;
  endfunction

  function automatic void take_beat();
    int remaining;
    int count;
    bit reasm;
    if (tx_current == null) begin
      if (tx_skip && tx_sop !== 1'b1) begin
        tx_skip = (tx_eop !== 1'b1);
        return;
      end
      if (tx_skip) begin
        fail("sop inside a packet whose length was wrong");
      end
      tx_skip = 0;
      if (!tx_sop) begin
        fail("tx beat without sop outside a packet");
        return;
      end
      reasm = tx_meta[20];
      if (reasm) begin
        if (model.reasm_queue.size() == 0) begin
          fail($sformatf("unexpected reassembled packet, meta %06h", tx_meta));
          tx_skip = (tx_eop !== 1'b1);
          return;
        end
        tx_current = model.reasm_queue.pop_front();
      end else begin
        if (model.pass_queue.size() == 0) begin
          fail($sformatf("unexpected packet, meta %06h", tx_meta));
          tx_skip = (tx_eop !== 1'b1);
          return;
        end
        tx_current = model.pass_queue.pop_front();
        check_latency(tx_current);
      end
      tx_current_reasm = reasm;
      tx_current_failed = 0;
      tx_offset = 0;
      if (tx_meta !== tx_current.meta) begin
        packet_fail($sformatf("packet %0d meta %06h, expected %06h", tx_current.serial, tx_meta, tx_current.meta));
      end
    end else begin
      if (tx_sop) begin
        packet_fail($sformatf("sop inside packet %0d", tx_current.serial));
      end
      if (tx_meta !== 24'h0) begin
        packet_fail($sformatf("packet %0d meta %06h on a beat without sop", tx_current.serial, tx_meta));
      end
    end

    remaining = tx_current.data.size() - tx_offset;
    count = (remaining < 32) ? remaining : 32;
    if (tx_eop !== (remaining <= 32)) begin
      packet_fail($sformatf("packet %0d eop %0b at byte %0d of %0d", tx_current.serial, tx_eop, tx_offset,
                            tx_current.data.size()));
    end
    if (tx_bytes !== ((remaining <= 32) ? 5'(remaining % 32) : 5'd0)) begin
      packet_fail($sformatf("packet %0d tx_bytes %0d at byte %0d of %0d", tx_current.serial, tx_bytes, tx_offset,
                            tx_current.data.size()));
    end
    for (int i = 0; i < count; i++) begin
      if (tx_data[8*i +: 8] !== tx_current.data[tx_offset + i]) begin
        packet_fail($sformatf("packet %0d byte %0d is %02h, expected %02h", tx_current.serial, tx_offset + i,
                              tx_data[8*i +: 8], tx_current.data[tx_offset + i]));
        break;
      end
    end

    // a packet ends at the expected eop or at its own, the beats after a missing eop are skipped
    tx_offset += 32;
    if (remaining <= 32 || tx_eop === 1'b1) begin
      if (tx_current_reasm) begin
        model.retire(tx_current);
        tx_reasm_seen++;
      end else begin
        tx_pass_seen++;
      end
      tx_current = null;
      tx_skip = (tx_eop !== 1'b1);
    end
  endfunction

  always @(posedge core_clk) begin
    bit reasm_beat;
    if (!checks_on) begin
      tx_held = 0;
    end else if (core_in_reset || core_cycle < core_reset_rise + 2) begin
      tx_current = null;
      tx_skip = 0;
      tx_held = 0;
      if (core_in_reset && core_cycle > core_reset_fall + 4) begin
        if (tx_valid !== 1'b0) begin
          fail("tx_valid high during core reset");
        end
        if (rx_ready !== 1'b0) begin
          fail("rx_ready high during core reset");
        end
      end
    end else begin
      if (core_cycle < core_reset_rise + SWEEP_CYCLES && rx_ready !== 1'b0) begin
        fail("rx_ready high before the initialization sweep can have finished");
      end

      // valid held until taken
      if (tx_held) begin
        if (tx_valid !== 1'b1) begin
          fail("tx_valid dropped while tx_ready was low");
        end else if ({tx_sop, tx_eop, tx_bytes, tx_meta, tx_data} !== tx_held_value) begin
          fail("tx beat changed while tx_ready was low");
        end
      end
      if (tx_valid === 1'b1 && tx_ready === 1'b0) begin
        tx_held = 1;
        tx_held_value = {tx_sop, tx_eop, tx_bytes, tx_meta, tx_data};
      end else begin
        tx_held = 0;
      end
      // tx_meta reads zero without sop, also in cycles without a beat
      if (tx_sop !== 1'b1 && tx_meta !== 24'h0) begin
        fail($sformatf("tx_meta %06h without sop, tx_valid %b", tx_meta, tx_valid));
      end
      if (tx_valid === 1'b1 && tx_eop === 1'b0 && tx_bytes !== 5'd0) begin
        fail($sformatf("tx_bytes %0d on a beat without eop", tx_bytes));
      end
      if (tx_valid !== 1'b0 && tx_valid !== 1'b1) begin
        fail("tx_valid unknown");
      end

      // disturbances of the constant latency
      reasm_beat = tx_valid && (tx_sop ? tx_meta[20] : (tx_current != null && tx_current_reasm));
      if (!tx_ready || reasm_beat || rx_ready !== 1'b1) begin
        disturb_count++;
        idle_credit = 0;
      end else if (!rx_valid) begin
        idle_credit++;
      end
      if (strict_ready && !bist_active && core_cycle >= ready_from && rx_ready !== 1'b1) begin
        fail("rx_ready low with nothing to hold it");
      end

      if (tx_valid === 1'b1 && tx_ready === 1'b1) begin
        count_beat();
        take_beat();
      end
    end
  end

  // register port master
  logic [31:0] wdata_hi_shadow = 0;
  int reg_timeout = 20000;
  bit reg_drive_now = 0;
  int reg_posted = 0;
  int reg_served = 0;
  bit          reg_request_we[int];
  logic [11:0] reg_request_addr[int];
  logic [31:0] reg_request_data[int];
  logic [31:0] reg_result[int];
  bit          reg_completed[int];

  function automatic int reg_post(input bit we, input logic [11:0] addr, input logic [31:0] data);
    reg_request_we[reg_posted] = we;
    reg_request_addr[reg_posted] = addr;
    reg_request_data[reg_posted] = data;
    reg_posted++;
    return reg_posted - 1;
  endfunction

  // pins change on the falling edge, so the design and the bench never race at a rising edge
  initial begin
    int ticket;
    int waited;
    forever begin
      wait (reg_served < reg_posted);
      ticket = reg_served;
      reg_completed[ticket] = 0;
      reg_result[ticket] = 0;
      if (!reg_drive_now) begin
        @(negedge reg_clk);
      end
      reg_drive_now = 0;
      reg_req = 1;
      reg_we = reg_request_we[ticket];
      reg_addr = reg_request_addr[ticket];
      reg_wdata = reg_request_data[ticket];
      waited = 0;
      while (reg_completed[ticket] == 0 && waited >= 0) begin
        @(posedge reg_clk);
        waited++;
        if (!reg_rst_n) begin
          @(negedge reg_clk);
          reg_req = 0;
          waited = -1;
        end else if (waited > reg_timeout) begin
          fail($sformatf("no acknowledge for register %03h", reg_request_addr[ticket]));
          reg_req = 0;
          waited = -1;
        end else if (reg_ack === 1'b1) begin
          reg_result[ticket] = reg_rdata;
          reg_completed[ticket] = 1;
        end
      end
      if (reg_completed[ticket]) begin
        @(negedge reg_clk);
        reg_req = 0;
        waited = 0;
        while (waited >= 0 && reg_ack !== 1'b0) begin
          @(posedge reg_clk);
          waited++;
          if (!reg_rst_n) begin
            reg_completed[ticket] = 0;
            waited = -1;
          end else if (waited > reg_timeout) begin
            fail($sformatf("acknowledge of register %03h stays high", reg_request_addr[ticket]));
            waited = -1;
          end
        end
        if (waited >= 0) begin
          @(negedge reg_clk);
          reg_we = 0;
        end
      end
      reg_served++;
    end
  end

  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done);
    int ticket;
    ticket = reg_post(we, addr, data);
    while (reg_served <= ticket) begin
      @(reg_served);
    end
    rdata = reg_result[ticket];
    done = reg_completed[ticket];
    reg_request_we.delete(ticket);
    reg_request_addr.delete(ticket);
    reg_request_data.delete(ticket);
    reg_result.delete(ticket);
    reg_completed.delete(ticket);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1, addr, data, unused, done);
    if (done) begin
      if ({addr[11:2], 2'b00} == ADDR_TBL_WDATA_HI) begin
        wdata_hi_shadow = data;
      end
      model.write_register(addr, data, wdata_hi_shadow);
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    reg_access(0, addr, 0, data, done);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string label);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", label, addr, data, expected));
    end
  endtask

  int reg_reset_cycles = 0;

  always @(posedge reg_clk) begin
    reg_reset_cycles = reg_in_reset ? reg_reset_cycles + 1 : 0;
    if (checks_on && reg_reset_cycles > 3 && reg_ack !== 1'b0) begin
      fail("reg_ack high during register reset");
    end
    if (checks_on && !reg_in_reset && reg_ack === 1'b1 && !core_in_reset &&
        core_cycle > core_reset_rise + 40 && core_cycle < core_reset_rise + SWEEP_CYCLES) begin
      fail("reg_ack high before the initialization sweep can have finished");
    end
  end

  task automatic table_write(input int way, input int index, input logic [63:0] entry);
    reg_write(ADDR_TBL_WDATA_HI, entry[63:32]);
    reg_write(table_addr(way, index), entry[31:0]);
  endtask

  task automatic table_read(input int way, input int index, output logic [63:0] entry);
    reg_read(table_addr(way, index), entry[31:0]);
    reg_read(ADDR_TBL_RDATA_HI, entry[63:32]);
  endtask

  task automatic check_counters(input string label);
    logic [31:0] value;
    logic [31:0] expected;
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(counter_addr(i), value);
      if (value !== model.counters[i]) begin
        fail($sformatf("%s: counter %s is %0d, expected %0d", label, counter_name(i), value, model.counters[i]));
      end
    end
    reg_read(ADDR_STATUS, value);
    expected = {8'h00, 7'(model.active_contexts()), 9'(model.free_max()), 6'h00, 1'b0, 1'b1};
    if (value !== expected) begin
      fail($sformatf("%s: STATUS %08h (free %0d, contexts %0d), expected %08h (free %0d, contexts %0d)", label,
                     value, value[16:8], value[23:17], expected, model.free_max(), model.active_contexts()));
    end
  endtask

  // counter steps of one case, read from the design
  logic [31:0] counter_mark[COUNTERS];

  task automatic mark_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(counter_addr(i), counter_mark[i]);
    end
  endtask

  task automatic expect_step(input string label, input counter_e index, input int step);
    logic [31:0] value;
    reg_read(counter_addr(index), value);
    if (value - counter_mark[index] !== 32'(step)) begin
      fail($sformatf("%s: %s rose by %0d, expected %0d", label, index.name(), value - counter_mark[index], step));
    end
  endtask

  task automatic expect_idle(input string label);
    reg_expect(ADDR_STATUS, 32'h0001_0001, label);
  endtask

  // traffic helpers
  int drain_quiet = 0;
  int drain_idle = 0;
  int drain_limit = 0;
  bit drain_armed = 0;

  always @(posedge core_clk) begin
    if (drain_armed) begin
      if (rx_queue.size() == 0 && rx_active == null && model.pass_queue.size() == 0 &&
          model.reasm_queue.size() == 0 && tx_current == null && tx_valid !== 1'b1) begin
        drain_idle++;
      end else begin
        drain_idle = 0;
      end
      drain_limit--;
      if (drain_idle >= drain_quiet) begin
        drain_armed = 0;
      end else if (drain_limit == 0) begin
        fail($sformatf("drain: %0d frames to send, %0d pass-through and %0d reassembled packets missing",
                       rx_queue.size(), model.pass_queue.size(), model.reasm_queue.size()));
        finish_bench();
      end
    end
  end

  task automatic drain(input int quiet = 48);
    drain_quiet = quiet;
    drain_idle = 0;
    drain_limit = 100000;
    drain_armed = 1;
    wait (!drain_armed);
  endtask

  task automatic settle();
    drain();
    wait_cycles(400);
    model.settle();
  endtask

  // power-up and per-domain resets
  task automatic init_pins();
    rx_valid = 0;
    rx_sop = 0;
    rx_eop = 0;
    rx_bytes = 0;
    rx_data = 0;
    tx_ready = 1;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    tms = 1;
    tdi = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    core_rst_n = 0;
    reg_rst_n = 0;
    trst_n = 0;
  endtask

  task automatic lose_traffic();
    rx_flush = 1;
    model.reset();
    wdata_hi_shadow = 0;
    tx_current = null;
    tx_skip = 0;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    lose_traffic();
    core_rst_n = 0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic reg_reset(input int cycles);
    @(negedge reg_clk);
    reg_rst_n = 0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1;
    reg_drive_now = 1;
  endtask

  task automatic wait_init();
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("STATUS %08h without INIT_DONE after the sweep", status));
    end
    while (core_cycle < core_reset_rise + SWEEP_CYCLES + 8) begin
      @(posedge core_clk);
    end
    disturb_count++;
    idle_credit = 0;
  endtask

  task automatic power_up();
    init_pins();
    repeat (40) @(posedge core_clk);
    @(negedge tck);
    trst_n = 1;
    @(negedge reg_clk);
    reg_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    checks_on = 1;
    tap_tms(0);
    wait_init();
  endtask

  logic [31:0] local_ips[8];

  task automatic add_tunnel(input logic [31:0] dst, input logic [23:0] vni, input logic [1:0] ttype,
                            input int way);
    tunnel t;
    t = stim.new_tunnel(dst, vni, ttype, way);
    table_write(t.way, t.index, make_entry(1, ttype, t.dst, t.vni, t.tag));
    stim.tunnels.push_back(t);
  endtask

  task automatic setup_tables(input int count, input int locals);
    stim.tunnels.delete();
    for (int i = 0; i < count; i++) begin
      add_tunnel({8'd10, 8'(rng.range(0, 255)), 8'(rng.range(0, 255)), 8'(rng.range(1, 254))},
                 24'(rng.next()), (i % 2 == 0) ? TUNNEL_VXLAN : TUNNEL_GENEVE, -1);
    end
    for (int i = 0; i < locals; i++) begin
      local_ips[i] = {8'd172, 8'd16, 8'(i), 8'd1};
      reg_write(ADDR_LOCAL_IP + 12'(4 * i), local_ips[i]);
      add_tunnel(local_ips[i], 24'(rng.next()), TUNNEL_VXLAN, -1);
      add_tunnel(local_ips[i], 24'(rng.next()), TUNNEL_GENEVE, -1);
    end
    reg_write(ADDR_LOCAL_VALID, 32'((1 << locals) - 1));
  endtask

  // 32-byte fragment with an empty payload, to 172.20.0.0 through its cut destination
  function automatic bytes_t one_beat_badlen(input int ident);
    header_desc d;
    d = new();
    d.dst = 32'hAC14_0000;
    d.src = 32'h0AC8_0101;
    d.ident = 16'(ident);
    d.mf = 1;
    d.offset = ident;
    d.total_len = 20;
    return stim.cut(stim.ip_frame(d, stim.random_bytes(12)), 32);
  endfunction

  function automatic void send_in_order(datagram g, input int order[$], input int gap = 0, input int trailer = 0,
                                        input int group = 0);
    foreach (order[i]) begin
      send(stim.piece(g, order[i], trailer), gap, 0, group);
    end
  endfunction

  // wait until the buffer certainly holds the next fragments
  task automatic wait_room(input int chunks);
    int limit;
    limit = 20000;
    while (model.free_min() < chunks && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    if (limit == 0) begin
      settle();
    end
  endtask

  // A case whose datagrams the design may lose waits a fixed time in place of a drain.
  // The packets that the model still expects then are forgotten, and missing counts them.
  task automatic wait_datagrams(input int cycles, output int missing);
    tte_packet p;
    wait_rx_idle();
    wait_cycles(cycles);
    missing = model.reasm_queue.size();
    while (model.reasm_queue.size() > 0) begin
      p = model.reasm_queue.pop_front();
      model.retire(p);
    end
    model.settle();
  endtask

  task automatic expect_no_datagram(input string label, input int cycles);
    int missing;
    wait_datagrams(cycles, missing);
    if (missing != 0) begin
      fail($sformatf("%s: %0d reassembled packets not sent", label, missing));
    end
  endtask

  // the reassembled packets on the wire since sent_before, -1 for none expected
  task automatic expect_datagram(input string label, input int sent_before, input int length);
    int sent;
    int missing;
    string result;
    wait_datagrams(800, missing);
    sent = tx_reasm_sent - sent_before;
    result = (sent == 0) ? "no reassembled packet sent" :
             $sformatf("%0d reassembled packets sent, the last of %0d bytes", sent, tx_reasm_bytes);
    if (length < 0 && sent != 0) begin
      fail($sformatf("%s: %s, expected none", label, result));
    end else if (length >= 0 && (sent != 1 || tx_reasm_bytes != length)) begin
      fail($sformatf("%s: %s, expected one of %0d bytes", label, result, length));
    end
  endtask

  int cut_count = 0;
  int cut_slot = -1;

  // cut fragment in a slot of its own, or in the slot of the cut fragment sent just before it
  function automatic void send_cut_fragment(ref bit busy[64], input bit same_slot);
    logic [31:0] src;
    logic [15:0] ident;
    int slot;
    cut_count++;
    src = {8'd10, 8'd201, 8'(cut_count >> 8), 8'(cut_count)};
    ident = 16'(cut_count);
    slot = stim.slot_for(src, ident, 7);
    if (same_slot) begin
      while (slot != cut_slot) begin
        ident = ident + 16'd1;
        slot = stim.slot_for(src, ident, 7);
      end
    end else begin
      while (busy[slot] || model.slots[slot] != null || model.slot_releasing(slot)) begin
        ident = ident + 16'd1;
        slot = stim.slot_for(src, ident, 7);
      end
    end
    busy[slot] = 1;
    cut_slot = slot;
    send(stim.cut_fragment(src, ident));
    if (same_slot) begin
      mark_release_unfinished();
    end
  endfunction

  // TAP master
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EX1_DR, PAUSE_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EX1_IR, PAUSE_IR, EX2_IR, UPD_IR
  } tap_state_e;

  tap_state_e tap_state = TLR;
  int tap_update_cycle = 0;
  int tap_capture_cycle = 0;
  realtime tap_capture_time = 0;
  bit tap_checks = 1;

  function automatic tap_state_e tap_next(input tap_state_e s, input bit m);
    case (s)
      TLR:      return m ? TLR : RTI;
      RTI:      return m ? SEL_DR : RTI;
      SEL_DR:   return m ? SEL_IR : CAP_DR;
      CAP_DR:   return m ? EX1_DR : SHIFT_DR;
      SHIFT_DR: return m ? EX1_DR : SHIFT_DR;
      EX1_DR:   return m ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return m ? EX2_DR : PAUSE_DR;
      EX2_DR:   return m ? UPD_DR : SHIFT_DR;
      UPD_DR:   return m ? SEL_DR : RTI;
      SEL_IR:   return m ? TLR : CAP_IR;
      CAP_IR:   return m ? EX1_IR : SHIFT_IR;
      SHIFT_IR: return m ? EX1_IR : SHIFT_IR;
      EX1_IR:   return m ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return m ? EX2_IR : PAUSE_IR;
      EX2_IR:   return m ? UPD_IR : SHIFT_IR;
      default:  return m ? SEL_DR : RTI;
    endcase
  endfunction

  bit tap_step_tms[int];
  bit tap_step_tdi[int];
  bit tap_step_tdo[int];
  int tap_posted = 0;
  int tap_done = 0;

  function automatic int tap_post(input bit m, input bit d);
    tap_step_tms[tap_posted] = m;
    tap_step_tdi[tap_posted] = d;
    tap_posted++;
    return tap_posted - 1;
  endfunction

  // tms and tdi change on the falling edge, tdo is sampled on the rising edge
  initial begin
    int step;
    forever begin
      wait (tap_done < tap_posted);
      step = tap_done;
      @(negedge tck);
      if (tap_state == UPD_DR) begin
        tap_update_cycle = core_cycle;
      end
      tms = tap_step_tms[step];
      tdi = tap_step_tdi[step];
      @(posedge tck);
      tap_step_tdo[step] = tdo;
      if (tap_checks && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
        fail($sformatf("tdo is %b in TAP state %s", tdo, tap_state.name()));
      end
      if (tap_state == CAP_DR) begin
        tap_capture_cycle = core_cycle;
        tap_capture_time = $realtime;
      end
      tap_state = tap_next(tap_state, tms);
      tap_done++;
    end
  end

  task automatic tap_wait(input int step);
    while (tap_done <= step) begin
      @(tap_done);
    end
  endtask

  task automatic tap_step(input bit m, input bit d, output bit o);
    int step;
    step = tap_post(m, d);
    tap_wait(step);
    o = tap_step_tdo[step];
  endtask

  task automatic tap_tms(input bit m);
    tap_wait(tap_post(m, 0));
  endtask

  task automatic tap_reset_by_tms();
    int step;
    for (int i = 0; i < 5; i++) begin
      step = tap_post(1, 0);
    end
    tap_wait(tap_post(0, 0));
  endtask

  task automatic tap_trst();
    wait (tap_done == tap_posted);
    @(negedge tck);
    trst_n = 0;
    @(posedge tck);
    @(negedge tck);
    trst_n = 1;
    tap_state = TLR;
  endtask

  // from Run-Test/Idle to Run-Test/Idle through Shift-IR
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    int first;
    int step;
    step = tap_post(1, 0);
    step = tap_post(1, 0);
    step = tap_post(0, 0);
    step = tap_post(0, 0);
    first = tap_posted;
    for (int i = 0; i < 4; i++) begin
      step = tap_post(i == 3, code[i]);
    end
    step = tap_post(1, 0);
    tap_wait(tap_post(0, 0));
    for (int i = 0; i < 4; i++) begin
      captured[i] = tap_step_tdo[first + i];
    end
  endtask

  task automatic tap_dr(input int width, input logic [319:0] data_in, output logic [319:0] data_out);
    int first;
    int step;
    data_out = 0;
    step = tap_post(1, 0);
    step = tap_post(0, 0);
    step = tap_post(0, 0);
    first = tap_posted;
    for (int i = 0; i < width; i++) begin
      step = tap_post(i == width - 1, data_in[i]);
    end
    step = tap_post(1, 0);
    tap_wait(tap_post(0, 0));
    for (int i = 0; i < width; i++) begin
      data_out[i] = tap_step_tdo[first + i];
    end
  endtask

  task automatic tap_select(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("IR capture %b, expected 0001", captured));
    end
  endtask

  // one datagram of random size and order, optionally with a duplicate
  bit traffic_stop = 0;

  task automatic random_datagram(input int gap_max, input bit duplicates);
    datagram g;
    tunnel t;
    int order[$];
    int pieces;
    int need;
    int dup;
    bit busy[64];
    t = stim.pick_tunnel(1);
    g = stim.new_datagram(t, rng.chance(30) ? 86 : rng.range(20, 2400));
    pieces = rng.range(2, 5);
    if (g.payload.size() < 8 * pieces + 8) begin
      pieces = 2;
    end
    stim.plan_even(g, pieces);
    foreach (busy[i]) begin
      busy[i] = 0;
    end
    stim.pick_slot(g, busy);
    need = 0;
    foreach (g.lengths[i]) begin
      need += stim.piece_chunks(g, i);
    end
    wait_room(need + 24);
    stim.order_of(g, rng.range(0, 2), order);
    dup = (duplicates && rng.chance(30)) ? rng.range(0, order.size() - 2) : -1;
    foreach (order[i]) begin
      send(stim.piece(g, order[i], rng.chance(10) ? rng.range(1, 20) : 0), rng.range(0, gap_max));
      if (i == dup) begin
        send(stim.piece(g, order[i]), rng.range(0, gap_max));
      end
      if (rng.chance(30)) begin
        send(stim.small_packet(stim.pick_tunnel()), rng.range(0, gap_max));
      end
    end
  endtask

  bit traffic_running = 0;
  bit traffic_request = 0;
  int traffic_cycles = 0;
  int traffic_frag = 0;
  int traffic_variant = 0;
  int traffic_gap = 0;

  initial begin
    int end_cycle;
    int roll;
    forever begin
      wait (traffic_request);
      traffic_request = 0;
      traffic_running = 1;
      end_cycle = core_cycle + traffic_cycles;
      while (core_cycle < end_cycle && !traffic_stop) begin
        while (rx_queue.size() > 3 && !traffic_stop) begin
          @(posedge core_clk);
        end
        if (!traffic_stop) begin
          roll = rng.range(0, 99);
          if (roll < traffic_frag) begin
            random_datagram(traffic_gap, 1);
          end else if (roll < traffic_frag + traffic_variant) begin
            send(stim.random_variant(), rng.range(0, traffic_gap), rng.chance(10) ? 20 : 0);
          end else begin
            send(stim.small_packet(stim.pick_tunnel()), rng.range(0, traffic_gap));
          end
        end
      end
      traffic_running = 0;
    end
  end

  task automatic traffic(input int cycles, input int frag_percent, input int variant_percent, input int gap_max);
    traffic_cycles = cycles;
    traffic_frag = frag_percent;
    traffic_variant = variant_percent;
    traffic_gap = gap_max;
    traffic_request = 1;
    wait (!traffic_request && !traffic_running);
  endtask

  // every register back to its reset value
  task automatic check_reset_values(input string label);
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    addresses = '{ADDR_ID, ADDR_STATUS, ADDR_MAX_DGRAM, ADDR_TIMEOUT, ADDR_LOCAL_VALID, ADDR_TBL_WDATA_HI,
                  ADDR_TBL_RDATA_HI};
    values = '{ID_VALUE, 32'h0001_0001, 32'(MAX_DGRAM_RESET), 32'(TIMEOUT_RESET), 0, 0, 0};
    for (int i = 0; i < 8; i++) begin
      addresses.push_back(ADDR_LOCAL_IP + 12'(4 * i));
      values.push_back(0);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      addresses.push_back(counter_addr(i));
      values.push_back(0);
    end
    foreach (addresses[i]) begin
      reg_expect(addresses[i], values[i], label);
    end
  endtask

  function automatic void print_figure(input string name, input real value);
    $display("FIGURE %s %0.2f", name, value);
  endfunction

  task automatic test_workload();
    datagram pair[2];
    int orders[2][$];
    int order[$];
    bit busy[64];
    real header_cycles;
    real fragment_cycles;
    int reasm_before;
    int roll;
    int end_cycle;
    watchdog_cycles = 80000;
    power_up();
    setup_tables(24, 2);
    ready_from = core_cycle + 4;

    // back-to-back 64-byte packets
    begin_case();
    strict_ready = 1;
    for (int i = 0; i < 240; i++) begin
      send(stim.small_packet(stim.pick_tunnel()), 0, 0, 1);
    end
    drain();
    strict_ready = 0;
    header_cycles = real'(group_last[1] - group_first[1] + 1) / real'(group_count[1]);
    if (header_cycles > 2.0) begin
      fail($sformatf("header rate %0.2f cycles per packet", header_cycles));
    end
    end_case("header rate and latency");

    // back-to-back minimum fragments while datagrams leave
    begin_case();
    reasm_before = tx_reasm_seen;
    for (int n = 0; n < 30; n++) begin
      foreach (busy[i]) begin
        busy[i] = 0;
      end
      for (int k = 0; k < 2; k++) begin
        pair[k] = stim.new_datagram(stim.pick_tunnel(1), 86);
        stim.plan_sizes(pair[k], '{24, 24, 24, 30});
        stim.pick_slot(pair[k], busy);
        stim.order_of(pair[k], (n + k) % 3, order);
        orders[k] = order;
      end
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 2; k++) begin
          send(stim.piece(pair[k], orders[k][i], (orders[k][i] < 3) ? 6 : 0), 0, 0, 2);
        end
      end
    end
    drain();
    fragment_cycles = real'(group_last[2] - group_first[2] + 1) / real'(group_count[2]);
    if (fragment_cycles > 2.0) begin
      fail($sformatf("fragment rate %0.2f cycles per fragment", fragment_cycles));
    end
    if (tx_reasm_seen - reasm_before != 60) begin
      fail($sformatf("%0d reassembled packets, expected 60", tx_reasm_seen - reasm_before));
    end
    end_case("R3 fragment rate while readout runs");

    // sustained mix for activity
    begin_case();
    end_cycle = core_cycle + 6000;
    while (core_cycle < end_cycle) begin
      while (rx_queue.size() > 3) begin
        @(posedge core_clk);
      end
      roll = rng.range(0, 99);
      if (roll < 20) begin
        pair[0] = stim.new_datagram(stim.pick_tunnel(1), 86);
        stim.plan_sizes(pair[0], '{24, 24, 24, 30});
        stim.order_of(pair[0], rng.range(0, 2), order);
        foreach (order[i]) begin
          send(stim.piece(pair[0], order[i], (order[i] < 3) ? 6 : 0));
          if (rng.chance(50)) begin
            send(stim.small_packet(stim.pick_tunnel()));
          end
        end
      end else if (roll < 25) begin
        random_datagram(0, 0);
      end else begin
        for (int i = rng.range(1, 8); i > 0; i--) begin
          send(stim.small_packet(stim.pick_tunnel()));
        end
      end
    end
    settle();
    check_counters("workload");
    end_case("sustained tunneled traffic with fragments");

    if (latency < 0) begin
      fail("no packet qualified for the latency measurement");
    end
    $display("FIGURE latency_cycles %0d", latency);
    print_figure("header_cycles", header_cycles);
    print_figure("fragment_cycles", fragment_cycles);
  endtask

  task automatic test_headers();
    header_desc d;
    tunnel t;
    bytes_t frame;
    int lengths[$];
    int mark;
    watchdog_cycles = 80000;
    power_up();
    setup_tables(24, 0);

    // way 1 behind a decoy, both ways with one key, type split over the ways, an invalid entry
    t = stim.tunnels[1];
    table_write(1 - t.way, t.index, make_entry(1, t.ttype, t.dst, t.vni, 6'h2A));
    t = stim.tunnels[2];
    table_write(0, t.index, make_entry(1, t.ttype, t.dst ^ 32'h1, t.vni, 6'h15));
    table_write(1, t.index, make_entry(1, t.ttype, t.dst, t.vni, t.tag));
    t = stim.tunnels[3];
    table_write(1, t.index, make_entry(1, (t.ttype == TUNNEL_VXLAN) ? TUNNEL_GENEVE : TUNNEL_VXLAN,
                                       t.dst, t.vni, 6'h3C));
    t = stim.tunnels[4];
    table_write(t.way, t.index, make_entry(0, t.ttype, t.dst, t.vni, t.tag));
    ready_from = core_cycle + 4;
    strict_ready = 1;

    // every layer combination that terminates
    begin_case();
    lengths = '{1, 14, 31, 32, 33, 63, 64, 65, 100};
    for (int tags = 0; tags < 3; tags++) begin
      foreach (lengths[i]) begin
        for (int kind = 1; kind <= 2; kind++) begin
          t = stim.tunnels[(kind == 1) ? 6 : 7];
          d = stim.tunnel_desc(t);
          d.tags = tags;
          d.tpid[0] = (i % 2 == 0) ? 16'h8100 : 16'h88A8;
          d.ihl = 5 + (3 * i + tags) % 11;
          if (kind == 2) begin
            d.geneve_opt_words = i % 7;
          end
          send(stim.tunnel_frame(d, lengths[i]), rng.range(0, 2));
        end
      end
    end
    for (int i = 1; i < 5; i++) begin
      d = stim.tunnel_desc(stim.tunnels[i]);
      send(stim.tunnel_frame(d, 50), 0);
      d.ttype = 3 - d.ttype;
      d.udp_dst = (d.ttype == 2) ? 16'd6081 : 16'd4789;
      send(stim.tunnel_frame(d, 50), 0);
    end
    drain();
    end_case("tags, options and tunnel types");

    // deepest parse on the latency path
    begin_case();
    mark = latency_samples;
    for (int i = 0; i < 6; i++) begin
      d = stim.tunnel_desc(stim.tunnels[6 + i % 2]);
      d.tags = 2;
      d.ihl = 15;
      send(stim.tunnel_frame(d, 40 + i), 12);
    end
    drain();
    if (latency_samples - mark < 6) begin
      fail("packets with two tags and options missed the latency measurement");
    end
    end_case("R7 constant latency with two tags and IPv4 options");

    // strip at the window edge and beyond
    begin_case();
    t = stim.tunnels[7];
    d = stim.tunnel_desc(t);
    d.tags = 2;
    d.ihl = 15;
    d.geneve_opt_words = 7;
    send(stim.tunnel_frame(d, 40), 0);
    d.geneve_opt_words = 8;
    send(stim.tunnel_frame(d, 40), 0);
    d.tags = 0;
    d.ihl = 5;
    d.geneve_opt_words = 63;
    send(stim.tunnel_frame(d, 40), 0);
    d.geneve_opt_words = 19;
    send(stim.tunnel_frame(d, 40), 0);
    d.geneve_opt_words = 18;
    send(stim.tunnel_frame(d, 40), 0);
    drain();
    end_case("too deep at the window edge");

    // not a tunnel
    begin_case();
    t = stim.tunnels[6];
    for (int kind = 0; kind < 14; kind++) begin
      d = stim.tunnel_desc(t);
      case (kind)
        0: d.ether_type = 16'h86DD;
        1: d.ether_type = 16'h0806;
        2: d.tags = 3;
        3: d.version = 6;
        4: d.ihl = 4;
        5: d.protocol = 6;
        6: d.udp_dst = 16'd4790;
        7: d.udp_dst = 16'd53;
        8: d.vxlan_flags = 8'hF7;
        9: begin
          d = stim.tunnel_desc(stim.tunnels[7]);
          d.geneve_version = 2;
        end
        10: begin
          d = stim.tunnel_desc(stim.tunnels[7]);
          d.geneve_protocol = 16'h0800;
        end
        11: begin
          d.tags = 2;
          d.tpid[1] = 16'h9100;
        end
        12: d.ether_type = 16'h8847;
        default: d.udp_dst = 16'd6081;
      endcase
      send(stim.tunnel_frame(d, 30 + kind), rng.range(0, 3));
    end
    drain();
    end_case("not a tunnel");

    // short packets, fields beyond eop read as zero
    begin_case();
    d = stim.tunnel_desc(stim.tunnels[6]);
    frame = stim.tunnel_frame(d, 0);
    send(frame, 1);
    send(stim.tunnel_frame(d, 1), 1);
    foreach (lengths[i]) begin
      send(stim.cut(stim.tunnel_frame(d, 20), lengths[i]), 1);
    end
    send(stim.cut(stim.tunnel_frame(d, 20), 13), 0);
    send(stim.cut(stim.tunnel_frame(d, 20), 14), 0);
    send(stim.cut(stim.tunnel_frame(d, 20), 49), 0);
    d = stim.tunnel_desc(stim.tunnels[7]);
    d.geneve_opt_words = 4;
    send(stim.tunnel_frame(d, 0), 0);
    send(stim.cut(stim.tunnel_frame(d, 20), d.strip_len() - 3), 0);
    drain();
    end_case("short packets");

    // lookup misses
    begin_case();
    for (int i = 0; i < 12; i++) begin
      d = stim.tunnel_desc(stim.tunnels[rng.range(0, stim.tunnels.size() - 1)]);
      case (i % 4)
        0: d.vni = d.vni + 24'd1;
        1: d.dst = d.dst ^ 32'h0000_8000;
        2: d.dst = {8'd11, d.dst[23:0]};
        default: d.vni = 24'(rng.next());
      endcase
      send(stim.tunnel_frame(d, 20 + i), 0);
    end
    drain();
    end_case("lookup miss");

    // fragments pass with no local endpoint
    begin_case();
    for (int i = 0; i < 8; i++) begin
      d = stim.tunnel_desc(stim.tunnels[i]);
      d.mf = (i % 2 == 0);
      d.offset = (i % 3 == 0) ? 0 : rng.range(1, 8191);
      if (!d.mf && d.offset == 0) begin
        d.offset = 7;
      end
      d.protocol = (i == 5) ? 6 : 17;
      send(stim.tunnel_frame(d, 40 + 13 * i), 0);
    end
    drain();
    end_case("fragments passed");

    // long packets and random variants back to back
    begin_case();
    d = stim.tunnel_desc(stim.tunnels[6]);
    send(stim.tunnel_frame(d, 1450), 0);
    d.udp_dst = 16'd80;
    send(stim.tunnel_frame(d, 3000), 0);
    d = stim.tunnel_desc(stim.tunnels[9]);
    d.tags = 2;
    d.ihl = 9;
    send(stim.tunnel_frame(d, 1500), 0);
    for (int i = 0; i < 300; i++) begin
      send(stim.random_variant(), rng.chance(60) ? 0 : rng.range(1, 4), rng.chance(10) ? 25 : 0);
    end
    drain();
    end_case("random header variants");

    strict_ready = 0;
    check_counters("headers");
    if (latency < 0) begin
      fail("no packet qualified for the latency measurement");
    end
    $display("latency %0d cycles over %0d packets", latency, latency_samples);
  endtask

  task automatic test_reasm();
    header_desc d;
    datagram g;
    datagram h;
    datagram fill[$];
    tunnel t;
    tunnel stranger;
    tunnel geneve;
    tunnel vxlan;
    bytes_t frame;
    int sent_before;
    int order[$];
    int sizes[$];
    bit busy[64];
    int slot;
    int reasm_before;
    watchdog_cycles = 250000;
    power_up();
    setup_tables(8, 4);

    // in order and out of order
    begin_case();
    for (int n = 0; n < 9; n++) begin
      g = stim.new_datagram(stim.pick_tunnel(1), rng.range(60, 2500));
      stim.plan_even(g, rng.range(2, 5));
      stim.order_of(g, n % 3, order);
      send_in_order(g, order, rng.range(0, 3));
    end
    settle();
    check_counters("order");
    end_case("datagrams in order and out of order");

    // multi-chunk fragments
    begin_case();
    for (int n = 0; n < 3; n++) begin
      g = stim.new_datagram(stim.pick_tunnel(1), 6200);
      stim.plan_sizes(g, '{1480, 1480, 1480, 1480, 296});
      stim.order_of(g, n, order);
      send_in_order(g, order);
    end
    settle();
    check_counters("multi-chunk");
    end_case("R4 multi-chunk fragments return every chunk");

    // the completing fragment is the longest
    begin_case();
    for (int n = 0; n < 2; n++) begin
      g = stim.new_datagram(stim.pick_tunnel(1), 4216);
      stim.plan_sizes(g, '{64, 64, 4000, 64, 40});
      send_in_order(g, (n == 0) ? '{0, 1, 3, 4, 2} : '{4, 3, 1, 0, 2});
    end
    settle();
    check_counters("longest last");
    end_case("R5 longest fragment completes the datagram");

    // duplicates and partial overlaps
    begin_case();
    g = stim.new_datagram(stim.pick_tunnel(1), 600);
    stim.plan_sizes(g, '{160, 160, 160, 136});
    send_in_order(g, '{0, 1, 1, 2, 0});
    send(stim.custom_fragment(g, 30, 80, 1));
    send(stim.custom_fragment(g, 59, 16, 1));
    send(stim.custom_fragment(g, 19, 8, 1));
    send(stim.piece(g, 3));
    settle();
    check_counters("overlap");
    end_case("duplicates and overlaps dropped");

    // a fifth hole aborts, the slot then serves again
    begin_case();
    g = stim.new_datagram(stim.pick_tunnel(1), 900);
    send(stim.custom_fragment(g, 10, 8, 1));
    send(stim.custom_fragment(g, 30, 8, 1));
    send(stim.custom_fragment(g, 50, 8, 1));
    send(stim.custom_fragment(g, 70, 8, 1));
    settle();
    stim.plan_even(g, 3);
    stim.order_of(g, 2, order);
    send_in_order(g, order);
    settle();
    check_counters("fifth hole");
    end_case("fifth hole aborts");

    // four holes, the last one filled exactly by the last fragment
    begin_case();
    reasm_before = tx_reasm_seen;
    g = stim.new_datagram(stim.pick_tunnel(1), 280);
    send(stim.custom_fragment(g, 10, 16, 1));
    send(stim.custom_fragment(g, 20, 16, 1));
    send(stim.custom_fragment(g, 30, 16, 1));
    send(stim.custom_fragment(g, 32, 40, 0));
    send(stim.custom_fragment(g, 0, 80, 1));
    send(stim.custom_fragment(g, 12, 64, 1));
    send(stim.custom_fragment(g, 22, 64, 1));
    settle();
    if (tx_reasm_seen - reasm_before != 1) begin
      fail("datagram with its fourth hole filled first not sent");
    end
    check_counters("fourth hole");
    end_case("fourth hole filled exactly");

    // payload not a multiple of 8 with MF set, empty payloads
    begin_case();
    g = stim.new_datagram(stim.pick_tunnel(1), 1500);
    send(stim.custom_fragment(g, 0, 1001, 1));
    send(stim.custom_fragment(g, 0, 0, 1));
    send(stim.custom_fragment(g, 125, 0, 0));
    stim.plan_sizes(g, '{1000, 516});
    send_in_order(g, '{1, 0});
    settle();
    check_counters("badlen");
    end_case("R9 fragment payload not a multiple of 8");

    // a total length below the IPv4 header counts as an empty payload
    begin_case();
    mark_counters();
    g = stim.new_datagram(stim.pick_tunnel(1), 300);
    for (int n = 0; n < 2; n++) begin
      d = g.desc.copy();
      d.offset = 10 * n;
      d.mf = (n == 0);
      d.total_len = 12 + 4 * n;
      send(stim.ip_frame(d, stim.random_bytes(40)));
    end
    settle();
    expect_step("short total length", FRAG_DROP_BADLEN, 2);
    check_counters("short total length");
    end_case("total length below the IPv4 header");

    // last fragment only inside the open-ended hole
    begin_case();
    g = stim.new_datagram(stim.pick_tunnel(1), 500);
    send(stim.custom_fragment(g, 20, 80, 1));
    send(stim.custom_fragment(g, 5, 40, 0));
    settle();
    g = stim.new_datagram(stim.pick_tunnel(1), 500);
    stim.plan_sizes(g, '{160, 160, 196});
    send(stim.piece(g, 2));
    send(stim.custom_fragment(g, 10, 0, 0));
    send(stim.piece(g, 1));
    send(stim.piece(g, 0));
    settle();
    check_counters("last fragment");
    end_case("second review case 4, MF clear outside the open hole");

    // oversize, at the limit and one byte over
    begin_case();
    reg_write(ADDR_MAX_DGRAM, 2000);
    g = stim.new_datagram(stim.pick_tunnel(1), 1984);
    stim.plan_sizes(g, '{800, 800, 400});
    send_in_order(g, '{2, 0, 1});
    settle();
    g = stim.new_datagram(stim.pick_tunnel(1), 1985);
    stim.plan_sizes(g, '{800, 800, 401});
    send_in_order(g, '{0, 1, 2});
    settle();
    g = stim.new_datagram(stim.pick_tunnel(1), 1000);
    stim.plan_even(g, 2);
    send(stim.piece(g, 0));
    send(stim.custom_fragment(g, 250, 8, 1));
    settle();
    reg_write(ADDR_MAX_DGRAM, 32'(MAX_DGRAM_RESET));
    check_counters("oversize");
    end_case("oversize datagram aborts");

    // offsets beyond 32 KiB with MAX_DGRAM at its largest value
    begin_case();
    mark_counters();
    reg_write(ADDR_MAX_DGRAM, 32'h0000_FFFF);
    g = stim.new_datagram(stim.pick_tunnel(1), 300);
    send(stim.custom_fragment(g, 4100, 8, 1), 4);
    send(stim.custom_fragment(g, 4096, 64, 1), 4);
    send(stim.custom_fragment(g, 5000, 16, 1), 4);
    send(stim.custom_fragment(g, 4098, 16, 1), 4);
    send(stim.custom_fragment(g, 10, 8, 0), 4);
    settle();
    reg_write(ADDR_MAX_DGRAM, 32'(MAX_DGRAM_RESET));
    expect_step("large offsets", FRAG_RX, 3);
    expect_step("large offsets", FRAG_DROP_OVERLAP, 1);
    expect_step("large offsets", REASM_ABORT, 1);
    check_counters("large offsets");
    end_case("fragment offsets beyond 32 KiB");

    // two keys in one slot
    begin_case();
    g = stim.new_datagram(stim.pick_tunnel(1), 900);
    stim.plan_sizes(g, '{304, 304, 308});
    h = stim.new_datagram(stim.pick_tunnel(1), 900);
    stim.plan_sizes(h, '{304, 304, 308});
    h.desc.src = g.desc.src;
    while (stim.slot_of(h) != stim.slot_of(g) || h.desc.ident == g.desc.ident) begin
      h.desc.ident = h.desc.ident + 16'd1;
    end
    send_in_order(g, '{0, 1});
    send_in_order(h, '{0, 2, 1});
    send(stim.piece(g, 2));
    send_in_order(h, '{2, 1, 0});
    settle();
    check_counters("collision");
    end_case("slot collision");

    // the lowest matching local address sets the key
    begin_case();
    reg_write(ADDR_LOCAL_IP + 12'(4 * 5), local_ips[2]);
    reg_write(ADDR_LOCAL_VALID, 32'(model.local_valid | 8'h20));
    t = stim.pick_tunnel(1);
    while (t.dst != local_ips[2]) begin
      t = stim.pick_tunnel(1);
    end
    g = stim.new_datagram(t, 700);
    stim.plan_even(g, 2);
    h = stim.new_datagram(t, 700);
    stim.plan_even(h, 2);
    while (stim.slot_for(h.desc.src, h.desc.ident, 2) != stim.slot_of(g) ||
           stim.slot_for(h.desc.src, h.desc.ident, 5) == stim.slot_of(g)) begin
      h.desc.ident = h.desc.ident + 16'd1;
    end
    send(stim.piece(g, 0));
    send(stim.piece(h, 0));
    send(stim.piece(g, 1));
    send_in_order(h, '{1, 0});
    settle();
    reg_write(ADDR_LOCAL_VALID, 32'(model.local_valid & 8'h0F));
    check_counters("local index");
    end_case("lowest local address index");

    // buffer exhaustion
    begin_case();
    foreach (busy[i]) begin
      busy[i] = 0;
    end
    fill.delete();
    for (int n = 0; n < 24; n++) begin
      g = stim.new_datagram(stim.pick_tunnel(1), 3000);
      stim.plan_sizes(g, '{1480, 1536});
      stim.pick_slot(g, busy);
      fill.push_back(g);
    end
    for (int n = 0; n < 21; n++) begin
      send(stim.piece(fill[n], 0));
    end
    send(stim.piece(fill[21], 0));
    send(stim.custom_fragment(fill[22], 0, 400, 1));
    send(stim.custom_fragment(fill[23], 0, 24, 1));
    drain();
    for (int n = 0; n < 23; n++) begin
      if (n != 21) begin
        send(stim.custom_fragment(fill[n], 1200, 8, 1));
      end
    end
    settle();
    check_counters("exhaustion");
    end_case("buffer exhaustion aborts and releases");

    // truncated fragments and trailers
    begin_case();
    g = stim.new_datagram(stim.pick_tunnel(1), 2000);
    stim.plan_sizes(g, '{800, 800, 416});
    send(stim.piece(g, 0));
    send(stim.cut(stim.piece(g, 1), 34 + 700));
    settle();
    g = stim.new_datagram(stim.pick_tunnel(1), 2000);
    stim.plan_sizes(g, '{800, 800, 416});
    send(stim.piece(g, 0));
    send(stim.piece(g, 2));
    send(stim.cut(stim.piece(g, 1), 34 + 799));
    settle();
    g = stim.new_datagram(stim.pick_tunnel(1), 2000);
    stim.plan_sizes(g, '{800, 800, 416});
    send(stim.piece(g, 2, 30));
    send(stim.piece(g, 0, 1));
    send(stim.piece(g, 1, 64));
    settle();
    check_counters("truncation");
    end_case("second review case 1, truncated fragments and trailers");

    // chunks released while new fragments arrive, egress throttled
    begin_case();
    ready_low_percent = 30;
    reasm_before = tx_reasm_seen;
    for (int n = 0; n < 6; n++) begin
      g = stim.new_datagram(stim.pick_tunnel(1), 3500);
      stim.plan_sizes(g, '{1480, 1480, 556});
      stim.order_of(g, n % 3, order);
      send_in_order(g, order);
    end
    settle();
    steady_ready();
    if (tx_reasm_seen - reasm_before != 6) begin
      fail("datagrams lost during readout");
    end
    check_counters("readout release");
    end_case("second review case 2, chunk release during readout");

    // first fragment missed the table or was no tunnel
    begin_case();
    stranger = new();
    stranger.dst = local_ips[1];
    stranger.vni = 24'h5A_5A5A;
    stranger.ttype = TUNNEL_VXLAN;
    g = stim.new_datagram(stranger, 700);
    stim.plan_even(g, 3);
    send_in_order(g, '{2, 0, 1});
    g = stim.new_datagram(stim.pick_tunnel(1), 700);
    g.payload[2] = 8'h00;
    g.payload[3] = 8'd53;
    stim.plan_even(g, 2);
    send_in_order(g, '{0, 1});
    t = stim.pick_tunnel(1);
    while (t.ttype != TUNNEL_GENEVE) begin
      t = stim.pick_tunnel(1);
    end
    g = stim.new_datagram(t, 700);
    g.payload[8] = 8'h40;
    stim.plan_even(g, 2);
    send_in_order(g, '{1, 0});
    settle();
    check_counters("drop at miss");
    end_case("datagram dropped when its first fragment missed");

    // first fragment headers deeper than the window, then at its edge
    begin_case();
    for (int n = 0; n < 2; n++) begin
      t = stim.pick_tunnel(1);
      while (t.ttype != TUNNEL_GENEVE) begin
        t = stim.pick_tunnel(1);
      end
      g = stim.layered_datagram(t, 2, 15, (n == 0) ? 8 : 7, 500);
      stim.plan_even(g, 3);
      send_in_order(g, '{1, 2, 0});
    end
    settle();
    check_counters("deep first fragment");
    end_case("first fragment beyond the header window");

    // fragments outside the local endpoints pass unchanged
    begin_case();
    g = stim.new_datagram(stim.pick_tunnel(1), 400);
    stim.plan_even(g, 2);
    g.desc.protocol = 6;
    send_in_order(g, '{0, 1});
    g = stim.new_datagram(stim.pick_tunnel(1), 400);
    stim.plan_even(g, 2);
    g.desc.dst = 32'hAC10_0909;
    send_in_order(g, '{1, 0});
    reg_write(ADDR_LOCAL_VALID, 32'(model.local_valid & 8'hFE));
    t = stim.pick_tunnel(1);
    while (t.dst != local_ips[0]) begin
      t = stim.pick_tunnel(1);
    end
    g = stim.make_datagram(t, 400, 0);
    stim.plan_even(g, 2);
    send_in_order(g, '{0, 1});
    drain();
    reg_write(ADDR_LOCAL_VALID, 32'(model.local_valid | 8'h01));
    settle();
    check_counters("fragment pass");
    end_case("fragments for other addresses pass");

    // interleaved datagrams with tags, options and trailers
    begin_case();
    foreach (busy[i]) begin
      busy[i] = 0;
    end
    for (int round = 0; round < 3; round++) begin
      int orders[4][$];
      datagram batch[4];
      for (int k = 0; k < 4; k++) begin
        t = stim.pick_tunnel(1);
        batch[k] = stim.layered_datagram(t, rng.range(0, 2), rng.range(5, 9), rng.range(0, 4), rng.range(100, 1200));
        stim.plan_even(batch[k], 4);
        stim.pick_slot(batch[k], busy);
        stim.order_of(batch[k], rng.range(0, 2), orders[k]);
      end
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 4; k++) begin
          send(stim.piece(batch[k], orders[k][i], rng.range(0, 9)), rng.range(0, 2));
        end
      end
      drain();
      foreach (busy[i]) begin
        busy[i] = 0;
      end
    end
    settle();
    check_counters("interleaved");
    end_case("interleaved datagrams");

    // F2, truncated first fragment with the completing fragment right behind it
    begin_case();
    mark_counters();
    reasm_before = tx_reasm_seen;
    g = stim.new_datagram(stim.pick_tunnel(1), 208);
    stim.plan_sizes(g, '{200, 24});
    send(stim.cut(stim.piece(g, 0), 34 + 120));
    mark_late_truncation();
    send(stim.piece(g, 1));
    settle();
    expect_step("F2", FRAG_RX, 2);
    expect_step("F2", REASM_ABORT, 1);
    expect_step("F2", REASM_DONE, 0);
    if (tx_reasm_seen != reasm_before) begin
      fail("F2: the truncated datagram was sent");
    end
    expect_idle("F2 free count");
    check_counters("F2");
    end_case("F2 truncation discards the completion made behind it");

    // F3, two fragments back to back with the longest one completing
    begin_case();
    reasm_before = tx_reasm_seen;
    g = stim.new_datagram(stim.pick_tunnel(1), 1488);
    stim.plan_sizes(g, '{24, 1480});
    send_in_order(g, '{0, 1});
    settle();
    if (tx_reasm_seen - reasm_before != 1) begin
      fail("F3: datagram not sent");
    end
    check_counters("F3");
    end_case("F3 two fragments back to back, the longest completes");

    // F4, first fragment of three chunks cut at the end of its first chunk and inside it
    begin_case();
    for (int n = 0; n < 2; n++) begin
      mark_counters();
      g = stim.new_datagram(stim.pick_tunnel(1), 600);
      stim.plan_sizes(g, '{304, 312});
      if (stim.piece_chunks(g, 0) != 3) begin
        fail("F4: first fragment is not three chunks");
      end
      send(stim.cut(stim.piece(g, 0), (n == 0) ? 128 : 100));
      settle();
      expect_step("F4", FRAG_RX, 1);
      expect_step("F4", REASM_ABORT, 1);
      expect_idle("F4 free count");
    end
    check_counters("F4");
    end_case("F4 truncated first fragment links its reserved tail");

    // F5, minimum fragment and its duplicate back to back, then two keys in one slot
    begin_case();
    mark_counters();
    reasm_before = tx_reasm_seen;
    g = stim.new_datagram(stim.pick_tunnel(1), 38);
    stim.plan_sizes(g, '{24, 30});
    send_in_order(g, '{0, 0, 1});
    settle();
    expect_step("F5 duplicate", FRAG_DROP_OVERLAP, 1);
    expect_step("F5 duplicate", REASM_DONE, 1);
    if (tx_reasm_seen - reasm_before != 1) begin
      fail("F5: datagram with a duplicate not sent");
    end
    g = stim.new_datagram(stim.pick_tunnel(1), 0);
    stim.plan_sizes(g, '{8, 8});
    send_in_order(g, '{0, 0, 1});
    settle();
    expect_step("F5 one-unit duplicate", FRAG_DROP_OVERLAP, 2);
    expect_step("F5 one-unit duplicate", REASM_DROP_MISS, 1);
    mark_counters();
    t = stim.pick_tunnel(1);
    g = stim.new_datagram(t, 38);
    stim.plan_sizes(g, '{24, 30});
    h = stim.new_datagram(t, 38);
    stim.plan_sizes(h, '{24, 30});
    h.desc.src = g.desc.src;
    while (stim.slot_of(h) != stim.slot_of(g) || h.desc.ident == g.desc.ident) begin
      h.desc.ident = h.desc.ident + 16'd1;
    end
    send(stim.piece(g, 0));
    send(stim.piece(h, 0));
    send(stim.piece(g, 1));
    settle();
    expect_step("F5 shared slot", FRAG_DROP_COLLISION, 1);
    expect_step("F5 shared slot", REASM_DONE, 1);
    send_in_order(h, '{0, 1});
    settle();
    expect_step("F5 shared slot, second key", REASM_DONE, 2);
    expect_idle("F5 free count");
    check_counters("F5");
    end_case("F5 forwarding of a context made by the previous update");

    // F6 and F7, oversize first fragment in the slot of a datagram just completed
    begin_case();
    t = stim.pick_tunnel(1);
    for (int gap = 0; gap < 4; gap++) begin
      mark_counters();
      g = stim.new_datagram(t, 300);
      stim.plan_even(g, 2);
      h = stim.new_datagram(t, 300);
      while (stim.slot_of(h) != stim.slot_of(g) || h.desc.ident == g.desc.ident) begin
        h.desc.ident = h.desc.ident + 16'd1;
      end
      send_in_order(g, '{0, 1});
      send(stim.custom_fragment(h, 1200, 8, 1), gap);
      settle();
      expect_step("F6", FRAG_RX, 2);
      expect_step("F6", REASM_DONE, 1);
      expect_step("F6", REASM_ABORT, 1);
      expect_idle("F6 free count");
    end
    mark_counters();
    slot = stim.slot_of(h);
    g = stim.new_datagram(t, 300);
    stim.plan_even(g, 2);
    while (stim.slot_of(g) != slot) begin
      g.desc.ident = g.desc.ident + 16'd1;
    end
    send_in_order(g, '{1, 0});
    settle();
    expect_step("F6 slot reused", REASM_DONE, 1);
    expect_idle("F6 free count after reuse");
    check_counters("F6");
    end_case("F6 and F7 aborted first fragment leaves no context");

    // one-beat fragments of bad length back to back, then a datagram.
    // The last two destination bytes lie beyond the 32-byte frame and read as zero,
    // so these fragments match LOCAL_IP[7] at 172.20.0.0.
    begin_case();
    reg_write(ADDR_LOCAL_IP + 12'h1C, 32'hAC14_0000);
    reg_write(ADDR_LOCAL_VALID, 32'(model.local_valid | 8'h80));
    for (int burst = 4; burst <= 16; burst += 4) begin
      mark_counters();
      reasm_before = tx_reasm_seen;
      for (int n = 0; n < burst; n++) begin
        d = new();
        d.dst = 32'hAC14_0000;
        d.src = 32'h0AC8_0101;
        d.ident = 16'(n);
        d.mf = 1;
        d.offset = n;
        d.total_len = 20;
        send(stim.cut(stim.ip_frame(d, stim.random_bytes(12)), 32));
      end
      g = stim.new_datagram(stim.pick_tunnel(1), 200);
      stim.plan_even(g, 2);
      send_in_order(g, '{0, 1});
      wait_rx_idle();
      wait_cycles(2000);
      expect_step($sformatf("burst of %0d", burst), FRAG_DROP_BADLEN, burst);
      expect_step($sformatf("burst of %0d", burst), FRAG_RX, 2);
      expect_step($sformatf("burst of %0d", burst), REASM_DONE, 1);
      if (tx_reasm_seen - reasm_before != 1) begin
        fail($sformatf("datagram behind a burst of %0d not sent", burst));
      end
      expect_idle($sformatf("free count after a burst of %0d", burst));

      // a lost datagram would shift every later comparison
      if (total_errors() != case_errors) begin
        break;
      end
    end
    settle();
    check_counters("one-beat fragments");
    end_case("one-beat fragments of bad length, then a datagram");

    // A one-beat fragment of good length inside such a burst is cut short by its frame.
    // Its truncation check and the release after it take even cycles from the headers,
    // and one queued header then stands for several dropped headers behind it.
    begin_case();
    for (int round = 0; round < 4; round++) begin
      mark_counters();
      reasm_before = tx_reasm_seen;
      foreach (busy[i]) begin
        busy[i] = 0;
      end
      g = stim.new_datagram(stim.pick_tunnel(1), 200);
      stim.plan_even(g, 2);
      stim.pick_slot(g, busy);
      d = new();
      d.dst = 32'hAC14_0000;
      d.src = 32'h0AC8_0202;
      d.ident = 16'(100 * round);
      slot = stim.slot_for(d.src, d.ident, 7);
      while (busy[slot] || model.slots[slot] != null || model.slot_releasing(slot)) begin
        d.ident = d.ident + 16'd1;
        slot = stim.slot_for(d.src, d.ident, 7);
      end
      for (int n = 0; n < 10 + round; n++) begin
        send(one_beat_badlen(n));
      end
      d.mf = 1;
      d.offset = 0;
      d.total_len = 28;
      send(stim.cut(stim.ip_frame(d, stim.random_bytes(8)), 32));
      for (int n = 0; n < 20; n++) begin
        send(one_beat_badlen(n));
      end
      send_in_order(g, '{0, 1});
      settle();
      expect_step($sformatf("cut fragment, round %0d", round), FRAG_DROP_BADLEN, 30 + round);
      expect_step($sformatf("cut fragment, round %0d", round), FRAG_RX, 3);
      expect_step($sformatf("cut fragment, round %0d", round), REASM_ABORT, 1);
      expect_step($sformatf("cut fragment, round %0d", round), REASM_DONE, 1);
      if (tx_reasm_seen - reasm_before != 1) begin
        fail($sformatf("datagram behind a cut one-beat fragment not sent in round %0d", round));
      end
      expect_idle($sformatf("free count after the cut fragment, round %0d", round));
      if (total_errors() != case_errors) begin
        break;
      end
    end
    check_counters("cut one-beat fragment");
    end_case("cut one-beat fragment inside a burst of bad lengths");

    // These cases come last and wait a fixed time for their datagrams, because the design and
    // the model may part from here on.

    // offset-0 payload of the udp and tunnel base headers
    begin_case();
    mark_counters();
    geneve = stim.pick_tunnel_to(local_ips[1], TUNNEL_GENEVE);
    vxlan = stim.pick_tunnel_to(local_ips[1], TUNNEL_VXLAN);
    g = stim.layered_datagram(geneve, 0, 5, 1, 80);
    stim.plan_sizes(g, '{16, 84});
    sent_before = tx_reasm_sent;
    send(stim.pad(stim.piece(g, 0), 60));
    send(stim.piece(g, 1));
    expect_datagram("GENEVE option in the second fragment", sent_before, 80);
    g = stim.new_datagram(vxlan, 100);
    stim.plan_sizes(g, '{16, 100});
    sent_before = tx_reasm_sent;
    send_in_order(g, '{0, 1});
    expect_datagram("VXLAN offset-0 frame as long as its strip", sent_before, 100);
    for (int n = 0; n < 2; n++) begin
      g = stim.layered_datagram(geneve, 0, 5, 5, 90);
      stim.plan_sizes(g, '{16, 8, 102});
      stim.order_of(g, n, order);
      sent_before = tx_reasm_sent;
      foreach (order[i]) begin
        send(stim.pad(stim.piece(g, order[i]), 60));
      end
      expect_datagram($sformatf("GENEVE options over a whole middle fragment, order %0d", n), sent_before, 90);
    end
    expect_step("split tunnel header", REASM_DONE, 4);
    expect_step("split tunnel header", REASM_DROP_MISS, 0);
    end_case("tunnel header split across fragments");

    // offset-0 payload of the udp header alone
    begin_case();
    mark_counters();
    for (int n = 0; n < 2; n++) begin
      g = stim.new_datagram(vxlan, 156);
      stim.plan_sizes(g, '{8, 164});
      frame = stim.piece(g, 0);
      if (n == 0) begin
        frame = {frame, stim.payload_bytes(g, 8, 24)};
      end
      sent_before = tx_reasm_sent;
      send_beyond(frame, stim.payload_bytes(g, frame.size() - 34, 32));
      send(stim.piece(g, 1));
      expect_datagram((n == 0) ? "tunnel header in the trailer" : "tunnel header above rx_bytes", sent_before, -1);
    end
    expect_step("udp header only", REASM_DROP_MISS, 2);
    expect_step("udp header only", REASM_DONE, 0);
    expect_step("udp header only", TX_PKTS, 0);
    end_case("offset-0 payload below 16 bytes misses");

    // datagrams with no inner frame or a one-byte one
    begin_case();
    mark_counters();
    for (int n = 0; n < 2; n++) begin
      g = stim.layered_datagram(geneve, 0, 5, 1, 0);
      stim.plan_sizes(g, '{16, 4});
      sent_before = tx_reasm_sent;
      send(stim.pad(stim.piece(g, n), 60));
      send(stim.pad(stim.piece(g, 1 - n), 60));
      expect_datagram($sformatf("inner frame empty, order %0d", n), sent_before, -1);
    end
    g = stim.layered_datagram(geneve, 0, 5, 1, 1);
    stim.plan_sizes(g, '{16, 5});
    sent_before = tx_reasm_sent;
    send(stim.pad(stim.piece(g, 0), 60));
    send(stim.pad(stim.piece(g, 1), 60));
    expect_datagram("one-byte inner frame", sent_before, 1);
    g = stim.layered_datagram(geneve, 0, 5, 5, 0);
    sent_before = tx_reasm_sent;
    send(stim.pad(stim.custom_fragment(g, 0, 16, 1), 60));
    send(stim.pad(stim.custom_fragment(g, 2, 8, 0), 60));
    expect_datagram("datagram ending inside the options", sent_before, -1);
    expect_step("empty inner frame", REASM_DROP_MISS, 3);
    expect_step("empty inner frame", REASM_DONE, 1);
    expect_step("empty inner frame", TX_PKTS, 1);
    expect_step("empty inner frame", TERMINATED, 1);
    expect_idle("free count after empty inner frames");
    check_counters("split tunnel header");
    end_case("datagram without an inner frame");
  endtask

  task automatic test_timeout();
    datagram g;
    datagram partial[$];
    tunnel t;
    bit busy[64];
    int last;
    int slot_a;
    int slot_b;
    logic [31:0] value;
    watchdog_cycles = 120000;
    power_up();
    setup_tables(8, 2);

    // F1, first fragment expiring while its beats wait behind a stalled packet
    begin_case();
    mark_counters();
    reg_write(ADDR_TIMEOUT, 1);
    g = stim.new_datagram(stim.pick_tunnel(1), 600);
    stim.plan_sizes(g, '{304, g.payload.size() - 304});
    hold_start = core_cycle + 2;
    hold_end = hold_start + 1500;
    for (int i = 0; i < 6; i++) begin
      send(stim.small_packet(stim.pick_tunnel()));
    end
    send(stim.piece(g, 0));
    wait_cycles(700);
    expect_step("F1 during the stall", FRAG_RX, 1);
    expect_step("F1 during the stall", REASM_TIMEOUT, 1);
    reg_read(ADDR_STATUS, value);
    if (value[16:8] !== 9'(256 - stim.piece_chunks(g, 0)) || value[23:17] !== 7'd0) begin
      fail($sformatf("F1: STATUS %08h during the stall, expected %0d free chunks and no context", value,
                     256 - stim.piece_chunks(g, 0)));
    end
    if (core_cycle >= hold_end) begin
      fail("F1: the stall ended before the check");
    end
    model.expire_slot(stim.slot_of(g));
    settle();
    hold_end = 0;
    reg_expect(counter_addr(REASM_TIMEOUT), 1, "F1 REASM_TIMEOUT");
    expect_idle("F1 free count");
    check_counters("F1");
    end_case("F1 release waits for the beats of an expired fragment");

    // partial datagrams expire and give back their chunks
    begin_case();
    reg_write(ADDR_TIMEOUT, 4);
    foreach (busy[i]) begin
      busy[i] = 0;
    end
    for (int n = 0; n < 5; n++) begin
      g = stim.new_datagram(stim.pick_tunnel(1), (n == 0) ? 4000 : rng.range(200, 1500));
      if (n == 0) begin
        stim.plan_sizes(g, '{1480, 1480, 1056});
      end else begin
        stim.plan_even(g, 3);
      end
      stim.pick_slot(g, busy);
      send_in_order(g, (n % 2 == 0) ? '{0, 2} : '{1});
      partial.push_back(g);
    end
    drain();
    last = core_cycle;
    check_counters("before timeout");
    while (core_cycle < last + 5 * 256 + 128) begin
      @(posedge core_clk);
    end
    model.expire_all();
    settle();
    check_counters("after timeout");
    end_case("timeout releases partial datagrams");

    // the missing pieces now open fresh contexts that complete
    begin_case();
    foreach (partial[n]) begin
      send(stim.piece(partial[n], 1));
      if (n % 2 == 0) begin
        send_in_order(partial[n], '{2, 0});
      end else begin
        send_in_order(partial[n], '{0, 2});
      end
    end
    settle();
    check_counters("retransmission");
    end_case("fragments after a timeout start a new datagram");

    // spread over less than the timeout
    begin_case();
    g = stim.new_datagram(stim.pick_tunnel(1), 1200);
    stim.plan_even(g, 3);
    send(stim.piece(g, 1));
    wait_cycles(300);
    send(stim.piece(g, 0));
    wait_cycles(300);
    send(stim.piece(g, 2));
    settle();
    check_counters("in time");
    end_case("datagram completes within its timeout");

    // zero never expires
    begin_case();
    reg_write(ADDR_TIMEOUT, 0);
    g = stim.new_datagram(stim.pick_tunnel(1), 800);
    stim.plan_even(g, 2);
    send(stim.piece(g, 1));
    drain();
    wait_cycles(3000);
    check_counters("timeout zero");
    send(stim.piece(g, 0));
    settle();
    check_counters("timeout zero, completed");
    end_case("timeout zero never expires");

    // expiry while other datagrams and packets flow
    begin_case();
    reg_write(ADDR_TIMEOUT, 3);
    foreach (busy[i]) begin
      busy[i] = 0;
    end
    partial.delete();
    for (int n = 0; n < 2; n++) begin
      g = stim.new_datagram(stim.pick_tunnel(1), 2000);
      stim.plan_sizes(g, '{1480, 536});
      stim.pick_slot(g, busy);
      send(stim.piece(g, 0));
      partial.push_back(g);
    end
    wait_rx_idle();
    last = core_cycle;
    slot_a = stim.slot_of(partial[0]);
    slot_b = stim.slot_of(partial[1]);
    while (core_cycle < last + 4 * 256 + 200) begin
      while (rx_queue.size() > 3) begin
        @(posedge core_clk);
      end
      if (rng.chance(30)) begin
        g = stim.new_datagram(stim.pick_tunnel(1), rng.range(50, 600));
        stim.plan_even(g, rng.range(2, 3));
        while (stim.slot_of(g) == slot_a || stim.slot_of(g) == slot_b) begin
          g.desc.ident = g.desc.ident + 16'd1;
        end
        send_in_order(g, '{1, 0});
        if (g.offsets.size() == 3) begin
          send(stim.piece(g, 2));
        end
      end else begin
        send(stim.small_packet(stim.pick_tunnel()));
      end
    end
    drain();
    model.expire_slot(slot_a);
    model.expire_slot(slot_b);
    settle();
    check_counters("timeout with traffic");
    end_case("timeout during traffic");
  endtask

  // reads and checks a table entry while traffic may run
  task automatic table_probe(input int way, input int index);
    logic [63:0] entry;
    logic [63:0] expected;
    expected = model.entries[way][index];
    table_read(way, index, entry);
    if (entry !== expected) begin
      fail($sformatf("table way %0d row %0d reads %016h, expected %016h", way, index, entry, expected));
    end
  endtask

  task automatic probe_at(input int group, input int offset, input int reg_delay);
    int seen;
    tunnel t;
    seen = group_count[group];
    while (group_count[group] == seen) begin
      @(posedge core_clk);
    end
    hold_start = group_sop[group] + offset;
    hold_end = hold_start + 1 + offset % 3;
    t = stim.tunnels[offset % stim.tunnels.size()];
    repeat (reg_delay) @(posedge reg_clk);
    table_probe(t.way, t.index);
  endtask

  task automatic test_backpressure();
    header_desc d;
    bit low_seen;
    bit busy[64];
    datagram g;
    int order[$];
    int reasm_before;
    int pass_before;
    int sent_before;
    watchdog_cycles = 150000;
    power_up();
    setup_tables(16, 2);

    // random single-cycle drops
    begin_case();
    ready_low_percent = 25;
    traffic(3000, 20, 15, 2);
    settle();
    steady_ready();
    check_counters("single drops");
    end_case("R1 random single-cycle tx_ready drops");

    // long drops
    begin_case();
    long_percent = 12;
    long_min = 20;
    long_max = 150;
    ready_low_percent = 5;
    traffic(4000, 20, 10, 1);
    settle();
    steady_ready();
    check_counters("long drops");
    end_case("R1 long tx_ready drops");

    // pass-through back to back while datagrams complete
    begin_case();
    reasm_before = tx_reasm_seen;
    pass_before = tx_pass_seen;
    for (int n = 0; n < 40; n++) begin
      while (rx_queue.size() > 6) begin
        @(posedge core_clk);
      end
      g = stim.new_datagram(stim.pick_tunnel(1), (n % 4 == 0) ? rng.range(300, 1200) : 86);
      if (n % 4 == 0) begin
        stim.plan_even(g, 3);
      end else begin
        stim.plan_sizes(g, '{24, 24, 24, 30});
      end
      stim.order_of(g, n % 3, order);
      foreach (order[i]) begin
        send(stim.piece(g, order[i], (g.offsets.size() == 4 && order[i] < 3) ? 6 : 0));
        for (int k = 0; k < 3; k++) begin
          send(stim.small_packet(stim.pick_tunnel()));
        end
      end
    end
    settle();
    if (tx_reasm_seen - reasm_before != 40) begin
      fail("reassembled packets missing");
    end
    $display("%0d pass-through and %0d reassembled packets", tx_pass_seen - pass_before,
             tx_reasm_seen - reasm_before);
    check_counters("pass-through with readout");
    end_case("R2 back-to-back pass-through while datagrams complete");

    // completions queue up behind a long tx_ready drop
    begin_case();
    reasm_before = tx_reasm_seen;
    low_seen = 0;
    hold_start = core_cycle + 2;
    hold_end = hold_start + 2500;
    for (int n = 0; n < 40; n++) begin
      g = stim.new_datagram(stim.pick_tunnel(1), 38);
      stim.plan_sizes(g, '{24, 30});
      send_in_order(g, '{0, 1});
    end
    while (core_cycle < hold_end) begin
      @(posedge core_clk);
      if (rx_ready === 1'b0 && (rx_queue.size() > 0 || rx_active != null)) begin
        low_seen = 1;
      end
    end
    hold_end = 0;
    settle();
    if (tx_reasm_seen - reasm_before != 40) begin
      fail($sformatf("%0d of 40 datagrams sent after the drop", tx_reasm_seen - reasm_before));
    end
    if (low_seen) begin
      $display("rx_ready fell while completions waited");
    end else begin
      $display("rx_ready stayed high while completions waited");
    end
    check_counters("completion backlog");
    end_case("completions queued behind a long tx_ready drop");

    // bad-length one-beat fragments behind a completion backlog, datagrams after it has drained.
    // The last two destination bytes lie beyond the 32-byte frame and read as zero,
    // so these fragments match LOCAL_IP[7] at 172.20.0.0.
    begin_case();
    mark_counters();
    reg_write(ADDR_LOCAL_IP + 12'h1C, 32'hAC14_0000);
    reg_write(ADDR_LOCAL_VALID, 32'(model.local_valid | 8'h80));
    reasm_before = tx_reasm_seen;
    hold_start = core_cycle + 2;
    hold_end = hold_start + 3000;
    for (int n = 0; n < 30; n++) begin
      g = stim.new_datagram(stim.pick_tunnel(1), 38);
      stim.plan_sizes(g, '{24, 30});
      send_in_order(g, '{0, 1});
    end
    for (int n = 0; n < 40; n++) begin
      d = new();
      d.dst = 32'hAC14_0000;
      d.src = 32'h0AC8_0101;
      d.ident = 16'(n);
      d.mf = 1;
      d.offset = n;
      d.total_len = 20;
      send(stim.cut(stim.ip_frame(d, stim.random_bytes(12)), 32));
    end
    while (core_cycle < hold_end) begin
      @(posedge core_clk);
    end
    hold_end = 0;
    drain();
    for (int n = 0; n < 2; n++) begin
      g = stim.new_datagram(stim.pick_tunnel(1), 400);
      stim.plan_even(g, 3);
      send_in_order(g, '{2, 0, 1});
    end
    settle();
    expect_step("bad-length burst", FRAG_DROP_BADLEN, 40);
    expect_step("bad-length burst", FRAG_RX, 66);
    expect_step("bad-length burst", REASM_DONE, 32);
    if (tx_reasm_seen - reasm_before != 32) begin
      fail($sformatf("%0d of 32 datagrams sent around a bad-length burst", tx_reasm_seen - reasm_before));
    end
    expect_idle("free count after a bad-length burst");
    check_counters("bad-length burst");
    end_case("one-beat fragments of bad length behind a completion backlog");

    // a tx_ready drop at every offset from a lookup, a context read and a readout
    begin_case();
    for (int offset = 1; offset <= 26; offset++) begin
      drain(24);
      send(stim.small_packet(stim.pick_tunnel()), 0, 0, 3);
      send(stim.tunnel_frame(stim.tunnel_desc(stim.pick_tunnel()), 100), 0, 0, 0);
      probe_at(3, offset, offset % 4);
      drain(24);
      g = stim.new_datagram(stim.pick_tunnel(1), 86);
      stim.plan_sizes(g, '{24, 24, 24, 30});
      send(stim.piece(g, 0, 6), 0, 0, 4);
      send(stim.piece(g, 1, 6), 0, 0, 0);
      send(stim.piece(g, 2, 6), 0, 0, 0);
      probe_at(4, offset, (offset + 1) % 4);
      send(stim.piece(g, 3), 0, 0, 5);
      send(stim.small_packet(stim.pick_tunnel()), 0, 0, 0);
      probe_at(5, offset, (offset + 2) % 4);
    end
    settle();
    hold_end = 0;
    check_counters("offsets");
    end_case("R6 tx_ready drop at every offset with register accesses");

    // These cases come last and wait a fixed time for their datagrams, because the design and
    // the model may part from here on. Each cut fragment opens a context and aborts it.

    // cut one-beat fragments back to back
    begin_case();
    reg_write(ADDR_LOCAL_IP + 12'h1C, 32'hC0A8_0000);
    reg_write(ADDR_LOCAL_VALID, 32'(model.local_valid | 8'h80));
    mark_counters();
    foreach (busy[i]) begin
      busy[i] = 0;
    end
    for (int n = 0; n < 12; n++) begin
      send_cut_fragment(busy, 0);
    end
    expect_no_datagram("twelve cut fragments", 800);
    expect_step("twelve cut fragments", FRAG_RX, 12);
    expect_step("twelve cut fragments", REASM_ABORT, 12);
    expect_step("twelve cut fragments", FRAG_DROP_BADLEN, 0);
    expect_idle("free count after twelve cut fragments");
    check_counters("twelve cut fragments");
    end_case("twelve cut one-beat fragments back to back");

    // every fifth in the slot of the one before
    begin_case();
    mark_counters();
    foreach (busy[i]) begin
      busy[i] = 0;
    end
    for (int n = 0; n < 40; n++) begin
      send_cut_fragment(busy, n % 5 == 4);
    end
    expect_no_datagram("forty cut fragments", 3000);
    expect_step("forty cut fragments", FRAG_RX, 32);
    expect_step("forty cut fragments", REASM_ABORT, 32);
    expect_step("forty cut fragments", FRAG_DROP_COLLISION, 8);
    expect_step("forty cut fragments", FRAG_DROP_BADLEN, 0);
    expect_idle("free count after forty cut fragments");
    check_counters("forty cut fragments");
    end_case("forty cut one-beat fragments back to back");

    // datagram fragments around a burst
    begin_case();
    for (int burst = 8; burst <= 12; burst += 2) begin
      mark_counters();
      foreach (busy[i]) begin
        busy[i] = 0;
      end
      g = stim.new_datagram(stim.pick_tunnel(1), 86);
      stim.plan_sizes(g, '{24, 24, 24, 30});
      stim.pick_slot(g, busy);
      sent_before = tx_reasm_sent;
      send(stim.piece(g, 0));
      for (int n = 0; n < burst; n++) begin
        send_cut_fragment(busy, 0);
      end
      send_in_order(g, '{1, 2, 3});
      expect_datagram($sformatf("datagram around %0d cut fragments", burst), sent_before, 86);
      wait_cycles(400);
      expect_step($sformatf("datagram around %0d cut fragments", burst), FRAG_RX, burst + 4);
      expect_step($sformatf("datagram around %0d cut fragments", burst), REASM_ABORT, burst);
      expect_step($sformatf("datagram around %0d cut fragments", burst), REASM_DONE, 1);
      expect_idle($sformatf("free count after the datagram around %0d cut fragments", burst));
      if (total_errors() != case_errors) begin
        break;
      end
    end
    reg_write(ADDR_LOCAL_VALID, 32'(model.local_valid & 8'h7F));
    check_counters("datagram around cut fragments");
    end_case("datagram around a burst of cut one-beat fragments");
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [63:0] entry;
    logic [63:0] expected;
    int unmapped[$];
    int way;
    int index;
    int mark;
    tunnel t;
    watchdog_cycles = 150000;
    power_up();

    // reset values, masks, read-only and unmapped addresses
    begin_case();
    check_reset_values("reset value");
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h07C, 12'h088, 12'h0FC, 12'h13C, 12'h140, 12'h200,
                 12'h400, 12'h7FC};
    foreach (unmapped[i]) begin
      reg_expect(12'(unmapped[i]), 0, "unmapped");
      reg_write(12'(unmapped[i]), 32'hFFFF_FFFF);
      reg_expect(12'(unmapped[i]), 0, "unmapped after write");
    end
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_TBL_RDATA_HI, 32'hFFFF_FFFF);
    for (int i = 0; i < COUNTERS; i++) begin
      reg_write(counter_addr(i), 32'h0000_00FF);
    end
    check_reset_values("read-only after write");
    reg_write(ADDR_MAX_DGRAM, 32'hFFFF_FFFF);
    reg_expect(ADDR_MAX_DGRAM, 32'h0000_FFFF, "MAX_DGRAM");
    reg_write(ADDR_TIMEOUT, 32'hFFFF_FFFF);
    reg_expect(ADDR_TIMEOUT, 32'h0000_FFFF, "TIMEOUT");
    reg_write(ADDR_LOCAL_VALID, 32'hFFFF_FFFF);
    reg_expect(ADDR_LOCAL_VALID, 32'h0000_00FF, "LOCAL_VALID");
    for (int i = 0; i < 8; i++) begin
      reg_write(ADDR_LOCAL_IP + 12'(4 * i), 32'h0101_0101 * (i + 1) ^ 32'hA5C3_3C5A);
    end
    for (int i = 0; i < 8; i++) begin
      reg_expect(ADDR_LOCAL_IP + 12'(4 * i), 32'h0101_0101 * (i + 1) ^ 32'hA5C3_3C5A, "LOCAL_IP");
    end
    reg_write(ADDR_TBL_WDATA_HI, 32'h5AA5_F00F);
    reg_expect(ADDR_TBL_WDATA_HI, 32'h5AA5_F00F, "TBL_WDATA_HI");
    reg_write(ADDR_MAX_DGRAM | 12'h3, 32'h0000_1234);
    reg_expect(ADDR_MAX_DGRAM | 12'h1, 32'h0000_1234, "MAX_DGRAM byte address");
    reg_expect(ADDR_ID | 12'h2, ID_VALUE, "ID byte address");
    reg_write(ADDR_MAX_DGRAM, 32'(MAX_DGRAM_RESET));
    reg_write(ADDR_TIMEOUT, 32'(TIMEOUT_RESET));
    reg_write(ADDR_LOCAL_VALID, 0);
    end_case("register values, masks and address decoding");

    // table rows
    begin_case();
    table_probe(0, 17);
    table_probe(1, 200);
    for (int n = 0; n < 40; n++) begin
      way = (n < 4) ? n / 2 : rng.range(0, 1);
      index = (n < 4) ? 255 * (n % 2) : rng.range(0, 255);
      entry = {rng.next(), rng.next()};
      table_write(way, index, entry);
      reg_expect(ADDR_TBL_WDATA_HI, entry[63:32], "TBL_WDATA_HI after a table write");
      table_probe(way, index);
    end
    for (int n = 0; n < 8; n++) begin
      table_probe(rng.range(0, 1), rng.range(0, 255));
    end
    end_case("table write and read");

    // table access against traffic
    begin_case();
    setup_tables(16, 0);
    fork
      traffic(5000, 0, 10, 1);
      begin
        for (int n = 0; n < 10; n++) begin
          t = stim.tunnels[rng.range(0, stim.tunnels.size() - 1)];
          table_probe(t.way, t.index);
          add_tunnel({8'd10, 8'd99, 8'(n), 8'd7}, 24'(rng.next()), (n % 2 == 0) ? TUNNEL_VXLAN : TUNNEL_GENEVE, -1);
          index = rng.range(0, stim.tunnels.size() - 1);
          t = stim.tunnels[index];
          stim.tunnels.delete(index);
          mark = frame_serial;
          while (last_sop_serial < mark) begin
            @(posedge core_clk);
          end
          table_write(t.way, t.index, 64'h0);
          send(stim.tunnel_frame(stim.tunnel_desc(t), 40));
          table_probe(rng.range(0, 1), rng.range(0, 255));
        end
      end
    join
    drain();
    check_counters("table against traffic");
    end_case("table access against traffic");

    // an access in the first cycle after each reset
    begin_case();
    fork
      core_reset(8);
      begin
        @(posedge core_rst_n);
        table_write(1, 201, 64'hC0DE_0001_2345_6789);
      end
    join
    table_probe(1, 201);
    reg_expect(ADDR_STATUS, 32'h0001_0001, "STATUS after core reset");
    reg_write(ADDR_LOCAL_IP + 12'h8, 32'h0A0B_0C0D);
    reg_reset(8);
    reg_expect(ADDR_ID, ID_VALUE, "first access after register reset");
    reg_expect(ADDR_LOCAL_IP + 12'h8, 32'h0A0B_0C0D, "configuration kept over register reset");
    table_probe(1, 201);
    tap_trst();
    begin
      logic [319:0] captured;
      tap_tms(0);
      tap_dr(32, 0, captured);
      if (captured[31:0] !== IDCODE) begin
        fail($sformatf("IDCODE %08h right after trst_n", captured[31:0]));
      end
    end
    end_case("R8 access in the first cycle after each reset");
  endtask

  // traffic that a reset may cut at any time
  task automatic background_traffic(input int cycles);
    traffic_stop = 0;
    traffic(cycles, 15, 10, 2);
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    while (traffic_running) begin
      @(posedge core_clk);
    end
  endtask

  task automatic after_core_reset(input string label);
    wait_init();
    check_reset_values(label);
    table_probe(0, stim.tunnels[0].index);
    table_probe(1, stim.tunnels[1].index);
  endtask

  task automatic restore_setup(input int count, input int locals);
    setup_tables(count, locals);
  endtask

  task automatic short_traffic_check(input string label);
    traffic_stop = 0;
    traffic(800, 15, 10, 1);
    settle();
    check_counters(label);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [319:0] captured;
    int start;
    int lengths[3];
    watchdog_cycles = 300000;
    reg_timeout = 4000;

    // power-up at the minimum lengths
    begin_case();
    init_pins();
    fork
      repeat (8) @(negedge core_clk);
      repeat (8) @(negedge reg_clk);
      begin
        @(negedge tck);
        @(negedge tck);
      end
    join
    trst_n = 1;
    @(negedge reg_clk);
    reg_rst_n = 1;
    @(negedge core_clk);
    checks_on = 1;
    core_rst_n = 1;
    wait_init();
    check_reset_values("power-up");
    tap_tms(0);
    tap_dr(32, 0, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE %08h after power-up", captured[31:0]));
    end
    restore_setup(12, 2);
    short_traffic_check("power-up");
    end_case("minimum-length resets at power-up");

    // core reset alone in mid-traffic
    begin_case();
    ready_low_percent = 10;
    fork
      background_traffic(4000);
      begin
        wait_cycles(rng.range(300, 900));
        stop_traffic();
        core_reset(8);
      end
    join
    steady_ready();
    after_core_reset("core reset");
    restore_setup(12, 2);
    short_traffic_check("after core reset");
    end_case("core reset alone in mid-traffic");

    // register reset alone, traffic untouched
    begin_case();
    fork
      background_traffic(2500);
      begin
        wait_cycles(rng.range(200, 800));
        reg_reset(8);
        reg_expect(ADDR_ID, ID_VALUE, "first access after register reset");
        reg_expect(ADDR_LOCAL_VALID, 32'h3, "LOCAL_VALID over register reset");
        reg_expect(ADDR_LOCAL_IP + 12'h4, local_ips[1], "LOCAL_IP over register reset");
      end
    join
    settle();
    check_counters("register reset");
    end_case("register reset alone in mid-traffic");

    // trst_n alone in mid-scan and mid-traffic
    begin_case();
    fork
      background_traffic(2500);
      begin
        tap_select(4'h8);
        tap_dr(16, 16'h0AAA, captured);
        tap_tms(1);
        tap_tms(0);
        tap_tms(0);
        repeat (5) tap_tms(0);
        tap_trst();
        tap_tms(0);
        tap_dr(32, 0, captured);
        if (captured[31:0] !== IDCODE) begin
          fail($sformatf("IDCODE %08h after trst_n in Shift-DR", captured[31:0]));
        end
        tap_select(4'h8);
        tap_dr(16, 0, captured);
        if (captured[15:0] !== 16'h0) begin
          fail($sformatf("MBIST_CTRL %04h after trst_n", captured[15:0]));
        end
      end
    join
    settle();
    check_counters("trst");
    end_case("trst_n alone in mid-traffic");

    // all three together at the minimum lengths, then staggered
    begin_case();
    for (int n = 0; n < 3; n++) begin
      ready_low_percent = 10;
      fork
        background_traffic(3000);
        begin
          wait_cycles(rng.range(200, 600));
          stop_traffic();
          start = rng.range(0, 12);
          fork
            core_reset(8 + ((n == 0) ? 0 : rng.range(0, 20)));
            begin
              if (n > 0) begin
                wait_cycles(start);
              end
              reg_reset(8 + ((n == 0) ? 0 : rng.range(0, 4)));
            end
            begin
              if (n > 0) begin
                wait_cycles(2 * start);
              end
              tap_trst();
            end
          join
        end
      join
      steady_ready();
      after_core_reset("all resets");
      tap_tms(0);
      tap_dr(32, 0, captured);
      if (captured[31:0] !== IDCODE) begin
        fail($sformatf("IDCODE %08h after all resets", captured[31:0]));
      end
      restore_setup(12, 2);
      short_traffic_check("after all resets");
    end
    end_case("all resets together and staggered");

    // core reset in every cycle of a register transfer
    begin_case();
    for (int k = 0; k < 30; k++) begin
      pattern = 32'hC001_0000 | 32'(k);
      fork
        reg_write(ADDR_TBL_WDATA_HI, pattern);
        begin
          @(posedge reg_req);
          wait_cycles(k);
          core_reset(8);
        end
      join
      reg_read(ADDR_TBL_WDATA_HI, value);
      if (value !== pattern && value !== 32'h0) begin
        fail($sformatf("TBL_WDATA_HI %08h after a core reset at cycle %0d of its write", value, k));
      end
      wdata_hi_shadow = value;
      reg_expect(ADDR_ID, ID_VALUE, "access after a core reset during a transfer");
      reg_expect(ADDR_STATUS, 32'h0001_0001, "STATUS after a core reset during a transfer");
    end
    end_case("core reset in each cycle of a register transfer");

    // register reset in every cycle of a register transfer
    begin_case();
    restore_setup(8, 2);
    for (int k = 0; k < 10; k++) begin
      pattern = 32'hBEEF_0000 | 32'(k);
      reg_read(ADDR_LOCAL_IP + 12'h1C, value);
      fork
        reg_write(ADDR_LOCAL_IP + 12'h1C, pattern);
        begin
          @(posedge reg_req);
          repeat (k) @(posedge reg_clk);
          reg_reset(8);
        end
      join
      begin
        logic [31:0] after;
        reg_read(ADDR_LOCAL_IP + 12'h1C, after);
        if (after !== pattern && after !== value) begin
          fail($sformatf("LOCAL_IP[7] %08h after a register reset at cycle %0d of its write", after, k));
        end
        model.local_ip[7] = after;
      end
      reg_expect(ADDR_ID, ID_VALUE, "access after a register reset during a transfer");
    end
    short_traffic_check("register resets during transfers");
    end_case("register reset in each cycle of a register transfer");

    // register reset in every cycle of a table write or read
    begin_case();
    for (int k = 0; k < 24; k++) begin
      logic [63:0] stored;
      logic [63:0] after;
      logic [63:0] entry;
      int index;
      index = 64 + k;
      stored = model.entries[k % 2][index];
      entry = {32'hC0DE_0000 | 32'(k), 32'hFACE_0000 | 32'(k)};
      reg_write(ADDR_TBL_WDATA_HI, entry[63:32]);
      fork
        begin
          if (k < 12) begin
            reg_write(table_addr(k % 2, index), entry[31:0]);
          end else begin
            reg_read(table_addr(k % 2, index), value);
          end
        end
        begin
          @(posedge reg_req);
          repeat (k % 12) @(posedge reg_clk);
          reg_reset(8);
        end
      join
      table_read(k % 2, index, after);
      if (after !== stored && !(k < 12 && after === entry)) begin
        fail($sformatf("table row %0d reads %016h after a register reset at cycle %0d of its access", index, after,
                       k % 12));
      end
      model.entries[k % 2][index] = after;
      reg_expect(ADDR_ID, ID_VALUE, "access after a register reset during a table access");
    end
    short_traffic_check("register resets during table accesses");
    end_case("register reset in each cycle of a table access");

    // resets from random states
    begin_case();
    for (int n = 0; n < 4; n++) begin
      ready_low_percent = rng.range(0, 30);
      lengths[0] = rng.range(8, 40);
      lengths[1] = rng.range(8, 12);
      fork
        background_traffic(3000);
        begin
          wait_cycles(rng.range(100, 1500));
          stop_traffic();
          fork
            core_reset(lengths[0]);
            if (rng.chance(50)) begin
              reg_reset(lengths[1]);
            end
          join
        end
      join
      steady_ready();
      after_core_reset("random reset");
      restore_setup(12, 2);
    end
    short_traffic_check("after random resets");
    end_case("resets from random states");

    // test_mode keeps the core reset synchronizer, so the reset takes hold
    // on the third edge, as in func mode
    begin_case();
    wait_cycles(50);
    @(negedge core_clk);
    if (rx_ready !== 1'b1) begin
      fail("rx_ready low before the reset in test_mode");
    end
    test_mode = 1;
    lose_traffic();
    core_rst_n = 0;
    repeat (2) @(negedge core_clk);
    if (rx_ready !== 1'b1) begin
      fail("rx_ready low two edges after core_rst_n fell in test_mode");
    end
    @(negedge core_clk);
    if (rx_ready !== 1'b0) begin
      fail("rx_ready high three edges after core_rst_n fell in test_mode");
    end
    repeat (6) @(negedge core_clk);
    test_mode = 0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1;
    after_core_reset("reset in test_mode");
    restore_setup(12, 2);
    short_traffic_check("after a reset in test_mode");
    end_case("test_mode keeps the core reset synchronizer");
  endtask

  task automatic test_tap();
    logic [319:0] captured;
    logic [3:0] ir;
    logic [15:0] control;
    tap_state_e target;
    int paths[16][$];
    watchdog_cycles = 150000;
    power_up();
    setup_tables(8, 1);

    fork
      begin
        traffic_stop = 0;
        traffic(30000, 10, 10, 3);
      end
      begin
        // identification and bypass
        begin_case();
        tap_trst();
        tap_tms(0);
        tap_dr(40, 40'h00_0000_00A5, captured);
        if (captured[31:0] !== IDCODE || captured[39:32] !== 8'hA5) begin
          fail($sformatf("IDCODE scan %010h", captured[39:0]));
        end
        tap_select(4'hF);
        tap_dr(16, 16'hB38E, captured);
        if (captured[15:0] !== 16'h671C) begin
          fail($sformatf("BYPASS scan %04h", captured[15:0]));
        end
        for (int code = 0; code < 16; code++) begin
          if (code == 1 || code == 8 || code == 9) begin
            continue;
          end
          tap_select(4'(code));
          tap_dr(9, 9'h1AB, captured);
          if (captured[8:0] !== {8'hAB, 1'b0}) begin
            fail($sformatf("instruction %h scans %03h, expected a one-bit bypass", code, captured[8:0]));
          end
        end
        end_case("IDCODE, BYPASS and unknown instructions");

        // pause states keep the scan
        begin_case();
        tap_select(4'h1);
        tap_tms(1);
        tap_tms(0);
        tap_tms(0);
        for (int i = 0; i < 10; i++) begin
          bit o;
          tap_step(i == 9, 0, o);
          captured[i] = o;
        end
        tap_tms(0);
        tap_tms(0);
        tap_tms(0);
        tap_tms(1);
        tap_tms(0);
        for (int i = 10; i < 32; i++) begin
          bit o;
          tap_step(i == 31, 0, o);
          captured[i] = o;
        end
        tap_tms(1);
        tap_tms(0);
        if (captured[31:0] !== IDCODE) begin
          fail($sformatf("IDCODE through Pause-DR %08h", captured[31:0]));
        end
        tap_tms(1);
        tap_tms(1);
        tap_tms(0);
        tap_tms(0);
        for (int i = 0; i < 4; i++) begin
          bit o;
          tap_step(i == 1 || i == 3, 1'b1, o);
          ir[i] = o;
          if (i == 1) begin
            tap_tms(0);
            tap_tms(0);
            tap_tms(1);
            tap_tms(0);
          end
        end
        tap_tms(1);
        tap_tms(0);
        if (ir !== 4'b0001) begin
          fail($sformatf("IR capture through Pause-IR %b", ir));
        end
        tap_dr(4, 4'b1010, captured);
        if (captured[3:0] !== 4'b0100) begin
          fail($sformatf("BYPASS loaded through Pause-IR scans %b", captured[3:0]));
        end
        end_case("Pause-DR and Pause-IR");

        // Test-Logic-Reset from every state
        begin_case();
        paths[RTI] = '{};
        paths[SEL_DR] = '{1};
        paths[CAP_DR] = '{1, 0};
        paths[SHIFT_DR] = '{1, 0, 0};
        paths[EX1_DR] = '{1, 0, 1};
        paths[PAUSE_DR] = '{1, 0, 1, 0};
        paths[EX2_DR] = '{1, 0, 1, 0, 1};
        paths[UPD_DR] = '{1, 0, 1, 1};
        paths[SEL_IR] = '{1, 1};
        paths[CAP_IR] = '{1, 1, 0};
        paths[SHIFT_IR] = '{1, 1, 0, 0};
        paths[EX1_IR] = '{1, 1, 0, 1};
        paths[PAUSE_IR] = '{1, 1, 0, 1, 0};
        paths[EX2_IR] = '{1, 1, 0, 1, 0, 1};
        paths[UPD_IR] = '{1, 1, 0, 1, 1};
        paths[TLR] = '{1, 1, 1};
        for (int s = 0; s < 16; s++) begin
          target = tap_state_e'(s);
          tap_select(4'hF);
          foreach (paths[s][i]) begin
            tap_tms(paths[s][i]);
          end
          if (tap_state != target) begin
            fail($sformatf("TAP path ends in %s", tap_state.name()));
          end
          tap_reset_by_tms();
          tap_dr(8, 0, captured);
          if (captured[7:0] !== IDCODE[7:0]) begin
            fail($sformatf("after Test-Logic-Reset from %s the scan gives %02h", target.name(), captured[7:0]));
          end
        end
        end_case("Test-Logic-Reset from every TAP state");

        // MBIST_CTRL write and read back, MBIST_STATUS after reset
        begin_case();
        tap_select(4'h8);
        tap_dr(16, 16'hFFFE, captured);
        tap_dr(16, 16'h0A5A, captured);
        if (captured[15:0] !== 16'h1FFE) begin
          fail($sformatf("MBIST_CTRL reads %04h, expected 1ffe", captured[15:0]));
        end
        tap_dr(16, 16'h0000, captured);
        if (captured[15:0] !== 16'h0A5A) begin
          fail($sformatf("MBIST_CTRL reads %04h, expected 0a5a", captured[15:0]));
        end
        tap_dr(16, 16'h0000, captured);
        if (captured[15:0] !== 16'h0000) begin
          fail($sformatf("MBIST_CTRL reads %04h, expected 0", captured[15:0]));
        end
        tap_select(4'h9);
        tap_dr(290, 0, captured);
        captured[1] = 1'b0;
        if (captured[289:0] !== 290'h0) begin
          fail($sformatf("MBIST_STATUS after reset %073h", captured[289:0]));
        end
        tap_trst();
        tap_tms(0);
        end_case("MBIST_CTRL and MBIST_STATUS registers");
        traffic_stop = 1;
      end
    join
    settle();
    check_counters("tap");
  endtask

  // first failing read of a march over one stuck bit
  function automatic void expected_record(input int width, input int bit_index, input int value,
                                          output int background, output int element);
    int backgrounds;
    int pattern;
    int expected;
    backgrounds = $clog2(width) + 1;
    for (int b = 0; b < backgrounds; b++) begin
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
  endfunction

  // macro paths, rows and widths from the BIST register map
  function automatic void macro_info(input int m, output string path, output int rows, output int width);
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
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  int bist_table_done = 0;

  task automatic run_bist(input logic [11:0] mask, output logic [289:0] status, output int cycles,
                          input bit keep_mask = 0);
    logic [319:0] captured;
    logic [31:0] value;
    int start;
    int stopped;
    bit done;
    bit o;

    tap_select(4'h8);
    tap_dr(16, {3'b000, mask, 1'b1}, captured);
    start = tap_update_cycle;
    bist_active = 1;
    tap_select(4'h9);
    bist_table_done = 0;
    stopped = 0;
    fork
      begin
        logic [63:0] entry;
        wait_cycles(200);
        reg_expect(ADDR_ID, ID_VALUE, "ID during BIST");
        reg_read(ADDR_STATUS, value);
        if (value[1] !== 1'b1) begin
          fail($sformatf("STATUS %08h without BIST running", value));
        end
        table_read(0, 3, entry);
        bist_table_done = core_cycle;
      end
    join_none

    // poll the done flag
    done = 0;
    tap_tms(1);
    while (!done) begin
      tap_tms(0);
      tap_tms(0);
      tap_step(1, 0, o);
      done = o;
      tap_tms(1);
      tap_tms(1);
      if (rx_ready !== 1'b0) begin
        fail("rx_ready high during BIST");
      end
      if (core_cycle - start > 2 * BIST_LIMIT) begin
        fail("BIST does not finish");
        break;
      end
    end
    cycles = tap_capture_cycle - start;
    tap_tms(0);
    tap_tms(1);
    tap_tms(1);
    tap_tms(0);

    // full status, then stop
    tap_dr(290, 0, captured);
    status = captured[289:0];
    if (bist_table_done != 0) begin
      fail("table access served while BIST was running");
    end
    tap_select(4'h8);
    tap_dr(16, {3'b000, keep_mask ? mask : 12'h000, 1'b0}, captured);
    if (captured[15:0] !== {3'b000, mask, 1'b1}) begin
      fail($sformatf("MBIST_CTRL %04h while running", captured[15:0]));
    end
    stopped = core_cycle;
    wait (bist_table_done != 0);
    bist_active = 0;
    reg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b0) begin
      fail($sformatf("STATUS %08h with BIST still running", value));
    end
  endtask

  // DR scan of MBIST_STATUS with core_rst_n falling about lead_ns before its capture edge
  task automatic status_across_reset(input int width, input real lead_ns, output logic [319:0] captured);
    wait (tap_done == tap_posted);
    @(posedge tck);

    // posted at a rising edge of tck, the scan captures on the third rising edge after it
    fork
      tap_dr(width, 0, captured);
      begin
        #((60.0 - lead_ns) * 1ns);
        core_reset(8);
      end
    join
    $display("MBIST_STATUS captured %0.1f ns after core_rst_n fell", tap_capture_time - core_reset_fall_time);
  endtask

  task automatic test_bist(input bit stuck);
    logic [319:0] captured;
    logic [31:0] value;
    logic [289:0] status;
    int cycles;
    string name;
    int stuck_addr;
    int stuck_bit;
    int stuck_val;
    string prefix;
    int matched;
    logic [11:0] faulty;
    logic [23:0] records[12];
    string path;
    int rows;
    int width;
    int background;
    int element;
    int start;
    bit restarted;
    bit reported;
    real since_reset;
    watchdog_cycles = 300000;
    reg_timeout = 40000;
    power_up();

    if (!stuck) begin
      begin_case();
      run_bist(12'hFFF, status, cycles);
      if (status[1:0] !== 2'b11) begin
        fail($sformatf("BIST done %b pass %b on good memories", status[0], status[1]));
      end
      for (int m = 0; m < 12; m++) begin
        if (status[2 + 24 * m] !== 1'b0) begin
          fail($sformatf("macro %0d record %06h on good memories", m, status[2 + 24 * m +: 24]));
        end
      end
      if (cycles >= BIST_LIMIT) begin
        fail($sformatf("BIST takes %0d cycles", cycles));
      end
      end_case("R13 BIST passes on good memories");
      $display("FIGURE bist_cycles %0d", cycles);

      // a table access held by the BIST, abandoned by a register reset
      begin_case();
      tap_select(4'h8);
      tap_dr(16, {3'b000, 12'hFFF, 1'b1}, captured);
      bist_active = 1;
      fork
        begin
          logic [31:0] unused;
          bit done;
          reg_access(1, table_addr(0, 9), 32'h1234_5678, unused, done);
          if (done) begin
            fail("table write acknowledged while the BIST owns the macros");
          end
        end
        begin
          wait_cycles(400);
          reg_reset(8);
        end
      join
      reg_read(ADDR_STATUS, value);
      if (value[1] !== 1'b1) begin
        fail($sformatf("STATUS %08h after a register reset with the BIST running", value));
      end
      reg_expect(ADDR_ID, ID_VALUE, "access after an abandoned table access");
      tap_dr(16, {3'b000, 12'hFFF, 1'b0}, captured);
      wait_cycles(20);
      bist_active = 0;
      reg_read(ADDR_STATUS, value);
      if (value[1] !== 1'b0) begin
        fail($sformatf("STATUS %08h after the BIST was stopped", value));
      end
      end_case("table access held by the BIST and abandoned by a register reset");

      // status capture just after a core reset
      begin_case();
      for (int n = 0; n < 3; n++) begin
        wait_init();
        run_bist(12'hFFF, status, cycles, 1);
        if (status[1:0] !== 2'b11) begin
          fail($sformatf("BIST done %b pass %b before the core reset", status[0], status[1]));
        end
        tap_select(4'h9);
        tap_dr(2, 0, captured);
        if (captured[1:0] !== 2'b11) begin
          fail($sformatf("BIST done %b pass %b after START was cleared", captured[0], captured[1]));
        end
        status_across_reset(290, 21.0 + 8.0 * n, captured);
        if (captured[289:0] !== 290'h3 && captured[289:0] !== 290'h0) begin
          fail($sformatf("MBIST_STATUS %073h captured %0.1f ns after core_rst_n fell", captured[289:0],
                         tap_capture_time - core_reset_fall_time));
        end
      end
      wait_init();
      tap_dr(290, 0, captured);
      if (captured[289:0] !== 290'h0) begin
        fail($sformatf("MBIST_STATUS %073h after a core reset", captured[289:0]));
      end
      end_case("MBIST_STATUS captured just after a core reset");

      // The same reset with START set restarts the run. Only a capture within the done
      // synchronizer delay of the reset may still show the old result.
      begin_case();
      tap_select(4'h8);
      tap_dr(16, {3'b000, 12'hFFF, 1'b1}, captured);
      start = tap_update_cycle;
      bist_active = 1;
      tap_select(4'h9);
      captured = 0;
      while (captured[0] !== 1'b1 && core_cycle - start < 2 * BIST_LIMIT) begin
        tap_dr(2, 0, captured);
      end
      if (captured[1:0] !== 2'b11) begin
        fail($sformatf("BIST done %b pass %b before the core reset", captured[0], captured[1]));
      end
      status_across_reset(2, 29.0, captured);
      restarted = 0;
      reported = 0;
      forever begin
        since_reset = tap_capture_time - core_reset_fall_time;
        if (captured[1:0] === 2'b00) begin
          restarted = 1;
        end else if (captured[1:0] === 2'b11 && restarted) begin
          break;
        end else if ((captured[1:0] !== 2'b11 || since_reset > 100.0) && !reported) begin
          fail($sformatf("MBIST_STATUS reads done %b pass %b %0.1f ns after the core reset", captured[0],
                         captured[1], since_reset));
          reported = 1;
        end
        if (core_cycle - core_reset_rise > 2 * BIST_LIMIT) begin
          fail("BIST does not finish after the core reset");
          break;
        end
        tap_dr(2, 0, captured);
      end
      tap_dr(290, 0, captured);
      if (captured[289:0] !== 290'h3) begin
        fail($sformatf("MBIST_STATUS %073h after the run that the core reset restarted", captured[289:0]));
      end
      tap_select(4'h8);
      tap_dr(16, {3'b000, 12'hFFF, 1'b0}, captured);
      bist_active = 0;
      end_case("MBIST_STATUS polled across a core reset with START set");
    end else begin
      begin_case();
      // The models plant each fault (plusargs stuck, stuck2 and stuck3) in every
      // macro whose path holds its name. A macro takes one fault at most, whose
      // record is then exact.
      faulty = '0;
      for (int f = 0; f < 3; f++) begin
        if (f == 0) begin
          prefix = "stuck";
        end else begin
          prefix = $sformatf("stuck%0d", f + 1);
        end
        if (!$value$plusargs({prefix, "=%s"}, name)) name = "";
        if (!$value$plusargs({prefix, "_addr=%d"}, stuck_addr)) stuck_addr = 0;
        if (!$value$plusargs({prefix, "_bit=%d"}, stuck_bit)) stuck_bit = 0;
        if (!$value$plusargs({prefix, "_val=%d"}, stuck_val)) stuck_val = 0;
        if (f == 0 && name.len() == 0) begin
          fail("no +stuck for the stuck-bit run");
        end
        matched = 0;
        for (int m = 0; m < 12; m++) begin
          macro_info(m, path, rows, width);
          if (name.len() > 0 && contains({"tte_tb.dut.", path}, name) && stuck_addr >= 0 && stuck_addr < rows &&
              stuck_bit >= 0 && stuck_bit < width) begin
            if (faulty[m]) begin
              fail($sformatf("macro %0d takes more than one planted fault", m));
            end
            faulty[m] = 1'b1;
            matched++;
            expected_record(width, stuck_bit, stuck_val, background, element);
            records[m] = {3'(element), 4'(background), 8'(stuck_bit), 8'(stuck_addr), 1'b1};
          end
        end
        if (name.len() > 0 && matched == 0) begin
          fail($sformatf("no macro for +%s=%s", prefix, name));
        end
      end

      // masked out, the fault goes unseen
      run_bist(12'hFFF & ~faulty, status, cycles);
      if (status[1:0] !== 2'b11) begin
        fail($sformatf("BIST done %b pass %b with the faulty macros masked", status[0], status[1]));
      end
      for (int m = 0; m < 12; m++) begin
        if (status[2 + 24 * m] !== 1'b0) begin
          fail($sformatf("macro %0d record %06h with the faulty macros masked", m, status[2 + 24 * m +: 24]));
        end
      end

      // tested, the fault is recorded exactly
      run_bist(12'hFFF, status, cycles);
      if (status[1:0] !== 2'b01) begin
        fail($sformatf("BIST done %b pass %b with a stuck bit", status[0], status[1]));
      end
      for (int m = 0; m < 12; m++) begin
        if (faulty[m]) begin
          if (status[2 + 24 * m +: 24] !== records[m]) begin
            fail($sformatf("macro %0d record %06h, expected %06h", m, status[2 + 24 * m +: 24], records[m]));
          end
          $display("macro %0d address %0d bit %0d background %0d element %0d", m, records[m][8:1],
                   records[m][16:9], records[m][20:17], records[m][23:21]);
        end else if (status[2 + 24 * m] !== 1'b0) begin
          fail($sformatf("macro %0d record %06h without a fault", m, status[2 + 24 * m +: 24]));
        end
      end
      end_case("R13 BIST reports the stuck bit");
    end

    // memories are undefined after BIST until a core reset
    begin_case();
    core_reset(8);
    wait_init();
    setup_tables(8, 2);
    short_traffic_check("after BIST");
    end_case("traffic after BIST and core reset");
  endtask

  task automatic test_random();
    int end_cycle;
    int roll;
    datagram g;
    watchdog_cycles = 200000;
    power_up();
    setup_tables(20, 4);
    begin_case();
    end_cycle = core_cycle + 16000;
    while (core_cycle < end_cycle) begin
      // egress pattern changes every few hundred cycles
      roll = rng.range(0, 3);
      ready_low_percent = (roll == 1) ? rng.range(5, 50) : 0;
      long_percent = (roll == 2) ? rng.range(2, 15) : 0;
      long_min = 5;
      long_max = rng.range(10, 120);
      traffic_stop = 0;
      fork
        traffic(rng.range(300, 1200), rng.range(0, 40), rng.range(0, 30), rng.range(0, 6));
        if (rng.chance(40)) begin
          table_probe(rng.range(0, 1), rng.range(0, 255));
          reg_expect(ADDR_LOCAL_VALID, 32'h0F, "LOCAL_VALID");
        end
      join
      if (rng.chance(15)) begin
        // abort episode, then let the release finish
        drain();
        g = stim.new_datagram(stim.pick_tunnel(1), rng.range(600, 1500));
        stim.plan_even(g, 2);
        send(stim.piece(g, 0));
        send(stim.custom_fragment(g, rng.range(1160, 1200), 8, 1));
        settle();
      end
    end
    steady_ready();
    settle();
    check_counters("random");
    end_case("random mix");
  endtask

  // scan shift
  localparam int CHAIN_LIMIT = 4000;
  localparam int SHIFT_CYCLES = 4 * CHAIN_LIMIT;

  logic [7:0] shift_sent[SHIFT_CYCLES];
  logic [7:0] shift_seen[SHIFT_CYCLES];
  realtime    core_rise_at = 0;
  realtime    reg_rise_at = 0;

  always @(posedge core_clk) begin
    core_rise_at = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_rise_at = $realtime;
  end

  // scan_out sampled at a falling edge shows the bit applied as many falling edges
  // earlier as the chain has flip-flops, inverted for an odd count of inversions
  function automatic int chain_length(input int chain, output bit inverted);
    bit same;
    for (int length = 1; length <= CHAIN_LIMIT; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        same = 1;
        for (int j = length; j < SHIFT_CYCLES && same; j++) begin
          same = shift_seen[j][chain] === (shift_sent[j - length][chain] ^ polarity[0]);
        end
        if (same) begin
          inverted = polarity[0];
          return length;
        end
      end
    end
    inverted = 0;
    return 0;
  endfunction

  task automatic test_shift();
    int start_cycle;
    int held;
    int length;
    bit low;
    bit inverted;
    bit apart;
    logic [319:0] captured;
    watchdog_cycles = SHIFT_CYCLES + 4000;

    // test mode, with the TAP held in Test-Logic-Reset
    begin_case();
    init_pins();
    repeat (8) @(negedge core_clk);
    test_mode = 1;
    scan_en = 1;
    repeat (8) @(negedge core_clk);

    // The resets are inactive during the shift, as ATPG holds them, so that the logic
    // between the chains toggles as it will on the tester.
    core_rst_n = 1;
    reg_rst_n = 1;
    $display("scan shift: core_clk %0d ps, reg_clk %0d ps, tck 20000 ps, %0d cycles", core_high_ps + core_low_ps,
             reg_high_ps + reg_low_ps, SHIFT_CYCLES);

    // random pattern into every chain
    start_cycle = core_cycle;
    apart = 0;
    for (int j = 0; j < SHIFT_CYCLES; j++) begin
      @(negedge core_clk);
      shift_seen[j] = scan_out;
      if (!apart && reg_rise_at != core_rise_at) begin
        apart = 1;
        fail($sformatf("reg_clk rose at %0.3f ns and core_clk at %0.3f ns, not from one tester clock", reg_rise_at,
                       core_rise_at));
      end
      if (tdo !== 1'b0) begin
        fail($sformatf("tdo is %b with the TAP held in reset", tdo));
      end
      shift_sent[j] = 8'(rng.next());
      scan_in = shift_sent[j];
    end
    @(negedge core_clk);
    scan_en = 0;
    scan_in = 0;
    $display("scan shift: cycles %0d to %0d", start_cycle, core_cycle);

    // The RTL ties scan_out low, so either every port stays low or every one is a chain.
    held = 0;
    for (int c = 0; c < 8; c++) begin
      low = 1;
      foreach (shift_seen[j]) begin
        low &= shift_seen[j][c] === 1'b0;
      end
      if (low) begin
        held++;
      end else begin
        length = chain_length(c, inverted);
        if (length == 0) begin
          fail($sformatf("scan_out[%0d] repeats scan_in[%0d] at no delay up to %0d cycles", c, c, CHAIN_LIMIT));
        end else begin
          $display("chain %0d: %0d flip-flops, inversion %0d, %0d bits compared", c, length, inverted,
                   SHIFT_CYCLES - length);
        end
      end
    end
    if (held == 8) begin
      $display("scan_out stays low on every port: no chains in this view");
    end else if (held > 0) begin
      fail($sformatf("scan_out stays low on %0d of 8 ports while the others shift", held));
    end
    end_case("scan shift into all eight chains");

    // mission mode after a full reset
    begin_case();
    test_mode = 0;
    power_up();
    reg_expect(ADDR_ID, ID_VALUE, "ID after scan shift");
    tap_select(4'h1);
    tap_dr(32, 0, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE %08h after scan shift", captured[31:0]));
    end
    end_case("reset into mission mode after scan shift");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = new(64'(seed));
    junk_rng = new(64'(seed) + 64'd1000);
    ready_rng = new(64'(seed) + 64'd2000);
    model = new();
    stim = new(rng, model);
    $display("test %s seed %0d core_clk period %0d ps", test_name, seed, core_high_ps + core_low_ps);
    case (test_name)
      "workload":     test_workload();
      "headers":      test_headers();
      "reasm":        test_reasm();
      "timeout":      test_timeout();
      "backpressure": test_backpressure();
      "regs":         test_regs();
      "resets":       test_resets();
      "tap":          test_tap();
      "bist":         test_bist(0);
      "bist_stuck":   test_bist(1);
      "random":       test_random();
      "shift":        test_shift();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
