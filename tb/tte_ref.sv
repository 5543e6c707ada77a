package tte_ref;

  import tte_pkg::*;

  // must follow the default HDR_BEATS of tte
  localparam int HDR_BEATS = 5;
  localparam int WINDOW = 32 * HDR_BEATS;

  localparam int CHUNKS = 256;
  localparam int SLOTS = 64;
  localparam int HOLE_LAST = 8191;
  localparam int MAX_HOLES = 4;

  // registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_MAX_DGRAM = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h00C;
  localparam logic [11:0] ADDR_LOCAL_VALID = 12'h010;
  localparam logic [11:0] ADDR_LOCAL_IP = 12'h020;
  localparam logic [11:0] ADDR_TBL_WDATA_HI = 12'h080;
  localparam logic [11:0] ADDR_TBL_RDATA_HI = 12'h084;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;
  localparam logic [11:0] ADDR_TABLE = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h7E7E_0001;
  localparam logic [15:0] MAX_DGRAM_RESET = 16'd9216;
  localparam logic [15:0] TIMEOUT_RESET = 16'd4096;

  typedef enum int {
    RX_PKTS,
    TX_PKTS,
    TERMINATED,
    LOOKUP_MISS,
    NOT_TUNNEL,
    TOO_DEEP,
    FRAG_PASS,
    FRAG_RX,
    REASM_DONE,
    FRAG_DROP_OVERLAP,
    FRAG_DROP_BADLEN,
    FRAG_DROP_COLLISION,
    REASM_ABORT,
    REASM_TIMEOUT,
    REASM_DROP_MISS
  } counter_e;

  localparam int COUNTERS = 15;

  function automatic string counter_name(input int index);
    counter_e c;
    c = counter_e'(index);
    return c.name();
  endfunction

  function automatic logic [11:0] counter_addr(input int index);
    return ADDR_COUNTERS + 12'(4 * index);
  endfunction

  function automatic logic [11:0] table_addr(input int way, input int index);
    return ADDR_TABLE + 12'(4 * (256 * way + index));
  endfunction

  function automatic logic [63:0] make_entry(input bit valid, input logic [1:0] ttype,
                                             input logic [31:0] dst, input logic [23:0] vni,
                                             input logic [5:0] tag);
    return {valid, ttype == TUNNEL_GENEVE, dst, vni, tag};
  endfunction

  function automatic logic [7:0] table_index(input logic [31:0] dst, input logic [23:0] vni);
    logic [31:0] hash;
    hash = crc32_7bytes({vni[7:0], vni[15:8], vni[23:16], dst[7:0], dst[15:8], dst[23:16], dst[31:24]});
    return hash[7:0];
  endfunction

  function automatic logic [5:0] slot_index(input logic [31:0] src, input logic [15:0] ident,
                                            input int local_index);
    logic [31:0] hash;
    hash = crc32_7bytes({8'(local_index), ident[7:0], ident[15:8],
                         src[7:0], src[15:8], src[23:16], src[31:24]});
    return hash[5:0];
  endfunction

  function automatic logic [23:0] make_meta(input logic [2:0] status, input logic [1:0] ttype,
                                            input logic [8:0] entry, input logic [5:0] tag,
                                            input bit reassembled);
    return {3'b000, reassembled, tag, entry, ttype, status};
  endfunction

  class tte_packet;
    byte unsigned data[$];
    logic [23:0]  meta;
    int           serial;
    int           rx_cycle;
    bit           consecutive;
    bit           clean;
    int           disturb_mark;
    int           chunks;
    int           group;
    bit           late_truncation;
    bit           release_unfinished;

    function new();
      meta = 0;
      serial = 0;
      rx_cycle = 0;
      consecutive = 0;
      clean = 0;
      disturb_mark = 0;
      chunks = 0;
      group = 0;
      late_truncation = 0;
      release_unfinished = 0;
    endfunction
  endclass

  typedef enum int {
    KIND_NOT_TUNNEL,
    KIND_TOO_DEEP,
    KIND_FRAGMENT,
    KIND_LOOKUP
  } kind_e;

  class parsed_header;
    kind_e       kind;
    int          l2;
    int          ihl;
    int          total_len;
    int          protocol;
    bit          mf;
    int          offset;
    logic [31:0] src;
    logic [31:0] dst;
    logic [15:0] ident;
    bit          tunnel_ok;
    logic [1:0]  ttype;
    logic [23:0] vni;
    int          tunnel_len;
    int          strip;

    function new();
      kind = KIND_NOT_TUNNEL;
      l2 = 0;
      ihl = 0;
      total_len = 0;
      protocol = 0;
      mf = 0;
      offset = 0;
      src = 0;
      dst = 0;
      ident = 0;
      tunnel_ok = 0;
      ttype = TUNNEL_NONE;
      vni = 0;
      tunnel_len = 0;
      strip = 0;
    endfunction
  endclass

  class tte_context;
    logic [31:0]  src;
    logic [15:0]  ident;
    int           local_index;
    int           hole_first[$];
    int           hole_last[$];
    bit           hole_open[$];
    byte unsigned payload[int];
    int           length;
    int           chunks;
    bit           first_hit;
    logic [1:0]   first_ttype;
    logic [8:0]   first_entry;
    logic [5:0]   first_tag;
    int           first_strip;
    bit           truncated;

    function new(input logic [31:0] s, input logic [15:0] i, input int l);
      src = s;
      ident = i;
      local_index = l;
      hole_first.push_back(0);
      hole_last.push_back(HOLE_LAST);
      hole_open.push_back(1);
      length = 0;
      chunks = 0;
      first_hit = 0;
      first_ttype = TUNNEL_NONE;
      first_entry = 0;
      first_tag = 0;
      first_strip = 0;
      truncated = 0;
    endfunction
  endclass

  class tte_model;
    logic [31:0] local_ip[8];
    logic [7:0]  local_valid;
    logic [15:0] max_dgram;
    logic [15:0] timeout;
    logic [63:0] entries[2][256];

    int unsigned counters[COUNTERS];

    tte_packet   pass_queue[$];
    tte_packet   reasm_queue[$];

    tte_context  slots[SLOTS];
    bit          releasing[SLOTS];
    int          pending_chunks;

    int          errors;
    int          serial;
    string       last_event;

    byte unsigned head[256];
    int          frame_length;

    function new();
      errors = 0;
      serial = 0;
      reset();
    endfunction

    // core reset: configuration, counters, contexts and the swept table
    function void reset();
      foreach (local_ip[i]) begin
        local_ip[i] = 0;
      end
      local_valid = 0;
      max_dgram = MAX_DGRAM_RESET;
      timeout = TIMEOUT_RESET;
      for (int w = 0; w < 2; w++) begin
        for (int i = 0; i < 256; i++) begin
          entries[w][i] = 0;
        end
      end
      foreach (counters[i]) begin
        counters[i] = 0;
      end
      pass_queue.delete();
      reasm_queue.delete();
      foreach (slots[i]) begin
        slots[i] = null;
        releasing[i] = 0;
      end
      pending_chunks = 0;
    endfunction

    function void error(input string text);
      errors++;
      $display("ERROR: model: %s", text);
    endfunction

    // register writes as the core applies them
    function void write_register(input logic [11:0] addr, input logic [31:0] data,
                                 input logic [31:0] wdata_hi);
      logic [11:0] a;
      int index;
      a = {addr[11:2], 2'b00};
      if (a >= ADDR_TABLE) begin
        index = int'(a - ADDR_TABLE) / 4;
        entries[index / 256][index % 256] = {wdata_hi, data};
      end else if (a == ADDR_MAX_DGRAM) begin
        max_dgram = data[15:0];
      end else if (a == ADDR_TIMEOUT) begin
        timeout = data[15:0];
      end else if (a == ADDR_LOCAL_VALID) begin
        local_valid = data[7:0];
      end else if (a >= ADDR_LOCAL_IP && a < ADDR_LOCAL_IP + 12'h020) begin
        local_ip[int'(a - ADDR_LOCAL_IP) / 4] = data;
      end
    endfunction

    // chunk accounting
    function int open_chunks();
      int total;
      total = 0;
      foreach (slots[i]) begin
        if (slots[i] != null) begin
          total += slots[i].chunks;
        end
      end
      return total;
    endfunction

    function int free_max();
      return CHUNKS - open_chunks();
    endfunction

    function int free_min();
      return CHUNKS - open_chunks() - pending_chunks;
    endfunction

    function int active_contexts();
      int total;
      total = 0;
      foreach (slots[i]) begin
        if (slots[i] != null) begin
          total++;
        end
      end
      return total;
    endfunction

    function bit slot_releasing(input int slot);
      return releasing[slot];
    endfunction

    // after a quiet period every release and readout has finished
    function void settle();
      pending_chunks = 0;
      foreach (releasing[i]) begin
        releasing[i] = 0;
      end
    endfunction

    function void expire_slot(input int slot);
      if (slots[slot] == null) begin
        error($sformatf("no datagram to expire in slot %0d", slot));
        return;
      end
      counters[REASM_TIMEOUT]++;
      pending_chunks += slots[slot].chunks;
      slots[slot] = null;
      releasing[slot] = 1;
    endfunction

    // every open datagram has reached its timeout
    function void expire_all();
      foreach (slots[i]) begin
        if (slots[i] != null) begin
          expire_slot(i);
        end
      end
    endfunction

    // a reassembled packet has left, so its chunks are back
    function void retire(tte_packet p);
      pending_chunks -= p.chunks;
      if (pending_chunks < 0) begin
        pending_chunks = 0;
      end
    endfunction

    function void load_head(const ref byte unsigned data[$]);
      for (int i = 0; i < 256; i++) begin
        head[i] = (i < data.size()) ? data[i] : 8'h00;
      end
      frame_length = data.size();
    endfunction

    function int get16(input int i);
      return {head[i], head[i+1]};
    endfunction

    function logic [31:0] get32(input int i);
      return {head[i], head[i+1], head[i+2], head[i+3]};
    endfunction

    function bit is_tpid(input int value);
      return value == 16'h8100 || value == 16'h88A8;
    endfunction

    // udp port, tunnel flags, version and protocol, strip and length
    function void tunnel_check(parsed_header h);
      int udp;
      int tunnel;
      int port;
      udp = h.l2 + 4 * h.ihl;
      tunnel = udp + 8;
      port = get16(udp + 2);
      h.tunnel_ok = 0;
      if (port == 4789) begin
        if (head[tunnel][3] == 1'b0) begin
          return;
        end
        h.ttype = TUNNEL_VXLAN;
        h.tunnel_len = 8;
      end else if (port == 6081) begin
        if (head[tunnel][7:6] != 2'b00 || get16(tunnel + 2) != 16'h6558) begin
          return;
        end
        h.ttype = TUNNEL_GENEVE;
        h.tunnel_len = 8 + 4 * int'(head[tunnel][5:0]);
      end else begin
        return;
      end
      h.vni = {head[tunnel+4], head[tunnel+5], head[tunnel+6]};
      h.strip = udp + 8 + h.tunnel_len;
      h.tunnel_ok = 1;
    endfunction

    function parsed_header parse();
      parsed_header h;
      int ether_type;
      int ip;
      h = new();
      h.kind = KIND_NOT_TUNNEL;

      // ethernet and tags
      h.l2 = 14;
      ether_type = get16(12);
      if (is_tpid(ether_type)) begin
        h.l2 = 18;
        ether_type = get16(16);
        if (is_tpid(ether_type)) begin
          h.l2 = 22;
          ether_type = get16(20);
          if (is_tpid(ether_type)) begin
            return h;
          end
        end
      end

      // ipv4
      ip = h.l2;
      h.ihl = int'(head[ip][3:0]);
      if (ether_type != 16'h0800 || head[ip][7:4] != 4'd4 || h.ihl < 5) begin
        return h;
      end
      h.total_len = get16(ip + 2);
      h.ident = 16'(get16(ip + 4));
      h.mf = head[ip+6][5];
      h.offset = {head[ip+6][4:0], head[ip+7]};
      h.protocol = head[ip+9];
      h.src = get32(ip + 12);
      h.dst = get32(ip + 16);
      if (h.mf || h.offset != 0) begin
        h.kind = KIND_FRAGMENT;
        return h;
      end
      if (h.protocol != 17) begin
        return h;
      end

      // tunnel
      tunnel_check(h);
      if (!h.tunnel_ok) begin
        return h;
      end
      if (h.strip > WINDOW) begin
        h.kind = KIND_TOO_DEEP;
        return h;
      end
      if (frame_length <= h.strip) begin
        return h;
      end
      h.kind = KIND_LOOKUP;
      return h;
    endfunction

    function bit lookup(parsed_header h, output logic [8:0] entry, output logic [5:0] tag);
      logic [7:0] index;
      logic [63:0] e;
      index = table_index(h.dst, h.vni);
      entry = 0;
      tag = 0;
      for (int w = 0; w < 2; w++) begin
        e = entries[w][index];
        if (e[63] && e[62] == (h.ttype == TUNNEL_GENEVE) && e[61:30] == h.dst && e[29:6] == h.vni) begin
          entry = {1'(w), index};
          tag = e[5:0];
          return 1;
        end
      end
      return 0;
    endfunction

    function tte_packet expect_pass(tte_packet frame, input logic [23:0] meta, input int strip);
      tte_packet p;
      p = new();
      p.serial = frame.serial;
      p.group = frame.group;
      p.meta = meta;
      for (int i = strip; i < frame.data.size(); i++) begin
        p.data.push_back(frame.data[i]);
      end
      pass_queue.push_back(p);
      counters[TX_PKTS]++;
      return p;
    endfunction

    // expected pass-through output of an accepted packet, null on the reassembly path
    function tte_packet receive(tte_packet frame);
      parsed_header h;
      logic [8:0] entry;
      logic [5:0] tag;
      int local_index;

      counters[RX_PKTS]++;
      load_head(frame.data);
      h = parse();
      case (h.kind)
        KIND_NOT_TUNNEL: begin
          counters[NOT_TUNNEL]++;
          last_event = "not tunnel";
          return expect_pass(frame, make_meta(STATUS_NOT_TUNNEL, TUNNEL_NONE, 0, 0, 0), 0);
        end
        KIND_TOO_DEEP: begin
          counters[TOO_DEEP]++;
          last_event = "too deep";
          return expect_pass(frame, make_meta(STATUS_TOO_DEEP, TUNNEL_NONE, 0, 0, 0), 0);
        end
        KIND_LOOKUP: begin
          if (lookup(h, entry, tag)) begin
            counters[TERMINATED]++;
            last_event = "terminated";
            return expect_pass(frame, make_meta(STATUS_TERMINATED, h.ttype, entry, tag, 0), h.strip);
          end
          counters[LOOKUP_MISS]++;
          last_event = "lookup miss";
          return expect_pass(frame, make_meta(STATUS_LOOKUP_MISS, h.ttype, 0, 0, 0), 0);
        end
        default: begin
          local_index = -1;
          if (h.protocol == 17) begin
            for (int i = 7; i >= 0; i--) begin
              if (local_valid[i] && local_ip[i] == h.dst) begin
                local_index = i;
              end
            end
          end
          if (local_index < 0) begin
            counters[FRAG_PASS]++;
            last_event = "fragment passed";
            return expect_pass(frame, make_meta(STATUS_FRAG_PASS, TUNNEL_NONE, 0, 0, 0), 0);
          end
          fragment(frame, h, local_index);
          return null;
        end
      endcase
    endfunction

    function void abort_slot(input int slot);
      counters[REASM_ABORT]++;
      pending_chunks += slots[slot].chunks;
      slots[slot] = null;
      releasing[slot] = 1;
    endfunction

    // one fragment on the reassembly path, checks in their stated order
    function void fragment(tte_packet frame, parsed_header h, input int local_index);
      int payload_start;
      int p;
      int o;
      int e;
      int slot;
      int hole;
      int need;
      int first;
      int last;
      bit open;
      tte_context c;
      bit created;

      payload_start = h.l2 + 4 * h.ihl;
      p = (h.total_len >= 4 * h.ihl) ? h.total_len - 4 * h.ihl : 0;
      o = h.offset;
      e = o + (p + 7) / 8 - 1;

      if ((h.mf && (p == 0 || p % 8 != 0)) || (!h.mf && p == 0)) begin
        counters[FRAG_DROP_BADLEN]++;
        last_event = "badlen";
        return;
      end

      slot = slot_index(h.src, h.ident, local_index);

      // the outcome here hangs on release timing, so the stimulus must wait for the release
      // or mark a fragment that comes too soon after the abort for the release to have finished
      if (releasing[slot]) begin
        if (!frame.release_unfinished) begin
          error($sformatf("stimulus: fragment %0d reaches slot %0d while it is released", frame.serial, slot));
          return;
        end
        counters[FRAG_DROP_COLLISION]++;
        last_event = "collision with a release";
        return;
      end
      c = slots[slot];
      if (c != null && (c.src != h.src || c.ident != h.ident || c.local_index != local_index)) begin
        counters[FRAG_DROP_COLLISION]++;
        last_event = "collision";
        return;
      end
      created = 0;
      if (c == null) begin
        c = new(h.src, h.ident, local_index);
        slots[slot] = c;
        created = 1;
      end

      // hole search
      hole = -1;
      foreach (c.hole_first[i]) begin
        if (c.hole_first[i] <= o && e <= c.hole_last[i]) begin
          hole = i;
        end
      end
      if (hole < 0) begin
        if (created) begin
          error($sformatf("stimulus: fragment %0d makes a context it cannot use", frame.serial));
        end
        counters[FRAG_DROP_OVERLAP]++;
        last_event = "overlap";
        return;
      end
      first = c.hole_first[hole];
      last = c.hole_last[hole];
      open = c.hole_open[hole];
      if (!h.mf && !open) begin
        last_event = "abort: last fragment in a closed hole";
        abort_slot(slot);
        return;
      end
      if (8 * o + p > int'(max_dgram)) begin
        last_event = "abort: oversize";
        abort_slot(slot);
        return;
      end

      // hole split
      c.hole_first.delete(hole);
      c.hole_last.delete(hole);
      c.hole_open.delete(hole);
      if (o > first) begin
        c.hole_first.push_back(first);
        c.hole_last.push_back(o - 1);
        c.hole_open.push_back(0);
      end
      if (h.mf && e < last) begin
        c.hole_first.push_back(e + 1);
        c.hole_last.push_back(last);
        c.hole_open.push_back(open);
      end
      if (c.hole_first.size() > MAX_HOLES) begin
        last_event = "abort: fifth hole";
        abort_slot(slot);
        return;
      end

      // chunk reservation
      need = (payload_start + p + 127) / 128;
      if (need > free_max()) begin
        last_event = "abort: no chunks";
        abort_slot(slot);
        return;
      end
      if (need > free_min()) begin
        error($sformatf("stimulus: fragment %0d needs %0d chunks with %0d to %0d free", frame.serial, need,
                        free_min(), free_max()));
      end

      // accepted
      counters[FRAG_RX]++;
      last_event = "fragment stored";
      c.chunks += need;
      for (int i = 0; i < p; i++) begin
        c.payload[8 * o + i] = (payload_start + i < frame.data.size()) ? frame.data[payload_start + i] : 8'h00;
      end
      if (!h.mf) begin
        c.length = 8 * o + p;
      end
      // The frame length is not compared with the strip, because options and the inner frame
      // may continue in later fragments. The payload must hold the udp and tunnel base headers.
      if (o == 0) begin
        tunnel_check(h);
        c.first_hit = 0;
        if (h.tunnel_ok && h.strip <= WINDOW && p >= 16) begin
          c.first_hit = lookup(h, c.first_entry, c.first_tag);
          c.first_ttype = h.ttype;
          c.first_strip = 8 + h.tunnel_len;
        end
      end

      // truncated frame
      if (frame.data.size() < payload_start + p) begin
        if (c.hole_first.size() != 0) begin
          // the stimulus sends the completing fragment early enough to be applied first
          if (frame.late_truncation) begin
            last_event = "truncated fragment, datagram still open";
            c.truncated = 1;
            return;
          end
          last_event = "abort: truncated fragment";
          abort_slot(slot);
          return;
        end
        last_event = "discard: truncated last fragment";
        counters[REASM_ABORT]++;
        pending_chunks += c.chunks;
        slots[slot] = null;
        return;
      end

      if (c.hole_first.size() == 0) begin
        complete(slot);
      end
    endfunction

    function void complete(input int slot);
      tte_context c;
      tte_packet p;
      c = slots[slot];
      slots[slot] = null;
      if (c.truncated) begin
        counters[REASM_ABORT]++;
        pending_chunks += c.chunks;
        last_event = "truncated datagram discarded at readout";
        return;
      end
      if (!c.first_hit) begin
        counters[REASM_DROP_MISS]++;
        pending_chunks += c.chunks;
        last_event = "datagram dropped at readout";
        return;
      end
      if (c.length <= c.first_strip) begin
        counters[REASM_DROP_MISS]++;
        pending_chunks += c.chunks;
        last_event = "datagram without an inner frame dropped at readout";
        return;
      end
      p = new();
      serial++;
      p.serial = serial;
      p.meta = make_meta(STATUS_TERMINATED, c.first_ttype, c.first_entry, c.first_tag, 1);
      p.chunks = c.chunks;
      for (int i = c.first_strip; i < c.length; i++) begin
        p.data.push_back(c.payload[i]);
      end
      pending_chunks += c.chunks;
      reasm_queue.push_back(p);
      counters[REASM_DONE]++;
      counters[TX_PKTS]++;
      counters[TERMINATED]++;
      last_event = "datagram complete";
    endfunction

  endclass

endpackage
