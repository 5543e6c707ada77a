module tte_parse
  import tte_pkg::*;
#(
  parameter int HDR_BEATS = 4
) (
  input  logic         core_clk,
  input  logic         core_reset,

  // accepted beats from the ingress port register
  input  logic         rxq_valid,
  input  logic         rxq_sop,
  input  logic         rxq_eop,
  input  logic [4:0]   rxq_bytes,
  input  logic [255:0] rxq_data,
  input  logic [4:0]   rxq_ptr,

  input  logic [255:0] cfg_local_ip,
  input  logic [7:0]   cfg_local_valid,

  // lookup key, one cycle ahead of pr_valid
  output logic [55:0]  pr_key,

  // parse result
  output logic         pr_valid,
  output logic         pr_lookup,
  output logic         pr_reasm,
  output logic [2:0]   pr_status,
  output logic [1:0]   pr_ttype,
  output logic [7:2]   pr_strip,
  output logic [7:2]   pr_first_strip,
  output logic [4:0]   pr_sop_ptr,
  output logic [31:0]  pr_src_ip,
  output logic [15:0]  pr_ip_id,
  output logic [2:0]   pr_local_idx,
  output logic [12:0]  pr_offset,
  output logic         pr_mf,
  output logic [6:2]   pr_payload_start,
  output logic [15:0]  pr_payload_len
);

  localparam int WINDOW_BYTES = 32 * HDR_BEATS;

  function automatic logic [7:0] byte_of(input logic [255:0] beat, input int index);
    return beat[8*index +: 8];
  endfunction

  function automatic logic is_tpid(input logic [15:0] value);
    return value == 16'h8100 || value == 16'h88A8;
  endfunction

  // eop beat with bytes beyond the end zeroed
  logic [255:0] beat_mask;
  logic [255:0] beat;
  logic [5:0]   beat_length;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      beat_mask[8*i +: 8] = {8{!rxq_eop || rxq_bytes == 5'd0 || 5'(i) < rxq_bytes}};
    end
  end

  assign beat        = rxq_data & beat_mask;
  assign beat_length = (rxq_eop && rxq_bytes != 5'd0) ? {1'b0, rxq_bytes} : 6'd32;

  // record movement
  // a record in stage k has taken beats 0..k. only the youngest record can still be
  // waiting for a beat, and every record ahead of it has ended, so a stage is always
  // free when the record behind it moves.
  logic [3:0] stage_valid;
  logic [3:0] stage_ended;
  logic [3:0] feed;
  logic [3:0] move;
  logic       start;

  assign start = rxq_valid && rxq_sop;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      feed[k] = stage_valid[k] && !stage_ended[k] && rxq_valid && !rxq_sop;
      move[k] = stage_valid[k] && (stage_ended[k] || rxq_valid);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage_valid <= 4'b0;
      stage_ended <= 4'b0;
      pr_valid    <= 1'b0;
    end else begin
      stage_valid[0] <= start || (stage_valid[0] && !move[0]);
      for (int k = 1; k < 4; k++) begin
        stage_valid[k] <= move[k-1] || (stage_valid[k] && !move[k]);
      end
      pr_valid <= move[3];

      if (start) begin
        stage_ended[0] <= rxq_eop;
      end
      for (int k = 1; k < 4; k++) begin
        if (move[k-1]) begin
          stage_ended[k] <= !feed[k-1] || rxq_eop;
        end
      end
    end
  end

  // frame length over the first five beats
  // The length after one beat has the 6 bits of a beat length, after two beats 7.
  logic [5:0] length_0;
  logic [6:0] length_1;
  logic [7:0] length_2;
  logic [7:0] length_3;
  logic [7:0] stage_length [4];
  logic [7:0] length_next  [4];

  assign stage_length[0] = 8'(length_0);
  assign stage_length[1] = 8'(length_1);
  assign stage_length[2] = length_2;
  assign stage_length[3] = length_3;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      length_next[k] = stage_length[k] + (feed[k] ? {2'b0, beat_length} : 8'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      length_0 <= beat_length;
    end
    if (move[0]) begin
      length_1 <= length_next[0][6:0];
    end
    if (move[1]) begin
      length_2 <= length_next[1];
    end
    if (move[2]) begin
      length_3 <= length_next[2];
    end
  end

  // stage 0: ethernet and both vlan tags
  logic [15:0]  type0;
  logic [15:0]  type1;
  logic [15:0]  type2;
  logic         tag1;
  logic         tag2;
  logic [1:0]   l2_select;
  logic [15:0]  ether_type;
  logic [7:0]   version_ihl;

  assign type0 = {byte_of(beat, 12), byte_of(beat, 13)};
  assign type1 = {byte_of(beat, 16), byte_of(beat, 17)};
  assign type2 = {byte_of(beat, 20), byte_of(beat, 21)};
  assign tag1  = is_tpid(type0);
  assign tag2  = tag1 && is_tpid(type1);

  // a third tag leaves a tpid in ether_type, which fails the ipv4 check
  always_comb begin
    if (tag2) begin
      l2_select   = 2'd2;
      ether_type  = type2;
      version_ihl = byte_of(beat, 22);
    end else if (tag1) begin
      l2_select   = 2'd1;
      ether_type  = type1;
      version_ihl = byte_of(beat, 18);
    end else begin
      l2_select   = 2'd0;
      ether_type  = type0;
      version_ihl = byte_of(beat, 14);
    end
  end

  logic [1:0]   s0_l2_select;
  logic [15:0]  s0_ether_type;
  logic [7:0]   s0_version_ihl;
  logic [143:0] s0_bytes;
  logic [4:0]   s0_sop_ptr;

  always_ff @(posedge core_clk) begin
    if (start) begin
      s0_l2_select   <= l2_select;
      s0_ether_type  <= ether_type;
      s0_version_ihl <= version_ihl;
      s0_bytes       <= beat[255:112];
      s0_sop_ptr     <= rxq_ptr;
    end
  end

  // stage 1: ipv4 header
  logic [255:0] beat1;
  logic [223:0] ip_window;
  // verilator lint_off UNUSEDSIGNAL
  logic [159:0] ip_header;
  // verilator lint_on UNUSEDSIGNAL

  assign beat1     = feed[0] ? beat : 256'd0;
  assign ip_window = {beat1[79:0], s0_bytes};

  always_comb begin
    case (s0_l2_select)
      2'd2:    ip_header = ip_window[8*8 +: 160];
      2'd1:    ip_header = ip_window[4*8 +: 160];
      default: ip_header = ip_window[0 +: 160];
    endcase
  end

  logic         s1_ipv4;
  logic         s1_fragment;
  logic         s1_mf;
  logic [12:0]  s1_offset;
  logic         s1_udp;
  logic [31:0]  s1_src_ip;
  logic [31:0]  s1_dst_ip;
  logic [15:0]  s1_ip_id;
  logic [15:0]  s1_total_length;
  logic [3:0]   s1_ihl;
  logic [3:0]   s1_l4_slot;
  logic [239:0] s1_bytes;
  logic [4:0]   s1_sop_ptr;

  always_ff @(posedge core_clk) begin
    if (move[0]) begin
      s1_ipv4         <= s0_ether_type == 16'h0800 && s0_version_ihl[7:4] == 4'd4 && s0_version_ihl[3:0] >= 4'd5;
      s1_mf           <= ip_header[8*6+5];
      s1_offset       <= {ip_header[8*6 +: 5], ip_header[8*7 +: 8]};
      s1_fragment     <= ip_header[8*6+5] || {ip_header[8*6 +: 5], ip_header[8*7 +: 8]} != 13'd0;
      s1_udp          <= ip_header[8*9 +: 8] == 8'd17;
      s1_src_ip       <= {ip_header[8*12 +: 8], ip_header[8*13 +: 8], ip_header[8*14 +: 8], ip_header[8*15 +: 8]};
      s1_dst_ip       <= {ip_header[8*16 +: 8], ip_header[8*17 +: 8], ip_header[8*18 +: 8], ip_header[8*19 +: 8]};
      s1_ip_id        <= {ip_header[8*4 +: 8], ip_header[8*5 +: 8]};
      s1_total_length <= {ip_header[8*2 +: 8], ip_header[8*3 +: 8]};
      s1_ihl          <= s0_version_ihl[3:0];
      s1_l4_slot      <= 4'({2'b0, s0_l2_select} + s0_version_ihl[3:0] - 4'd5);
      s1_bytes        <= beat1[255:16];
      s1_sop_ptr      <= s0_sop_ptr;
    end
  end

  // stage 2: udp header and the first seven tunnel bytes
  // the udp header starts at byte 34 + 4 * s1_l4_slot (slot 0..12). tunnel byte 6 of
  // slot 12 is byte 96 and arrives with beat 3, so it is filled in one stage later.
  logic [255:0] beat2;
  logic [495:0] l4_window;
  logic [15:0]  udp_port;
  logic [7:0]   tunnel_flags;
  logic [39:0]  tunnel_fields;

  assign beat2     = feed[1] ? beat : 256'd0;
  assign l4_window = {beat2, s1_bytes};

  always_comb begin
    udp_port      = '0;
    tunnel_flags  = '0;
    tunnel_fields = '0;
    for (int m = 0; m < 13; m++) begin
      if (s1_l4_slot == 4'(m)) begin
        udp_port     = {l4_window[8*(4*m+2) +: 8], l4_window[8*(4*m+3) +: 8]};
        tunnel_flags = l4_window[8*(4*m+8) +: 8];
        if (m < 12) begin
          tunnel_fields = l4_window[8*(4*m+10) +: 40];
        end else begin
          tunnel_fields = {8'd0, l4_window[8*(4*m+10) +: 32]};
        end
      end
    end
  end

  logic [7:0]  header_length;
  logic [15:0] payload_length;
  logic        local_hit;
  logic [2:0]  local_index;

  assign header_length  = {2'b0, s1_ihl, 2'b0};
  assign payload_length = s1_total_length >= {8'd0, header_length} ? s1_total_length - {8'd0, header_length} : 16'd0;

  always_comb begin
    local_hit   = 1'b0;
    local_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (cfg_local_valid[i] && cfg_local_ip[32*i +: 32] == s1_dst_ip) begin
        local_hit   = 1'b1;
        local_index = 3'(i);
      end
    end
  end

  logic         s2_ipv4;
  logic         s2_fragment;
  logic         s2_mf;
  logic [12:0]  s2_offset;
  logic         s2_udp;
  logic [31:0]  s2_src_ip;
  logic [31:0]  s2_dst_ip;
  logic [15:0]  s2_ip_id;
  logic [15:0]  s2_payload_length;
  logic         s2_local_hit;
  logic [2:0]   s2_local_index;
  logic [3:0]   s2_l4_slot;
  logic [15:0]  s2_udp_port;
  logic [7:0]   s2_tunnel_flags;
  logic [15:0]  s2_tunnel_protocol;
  logic [23:0]  s2_vni;
  logic [4:0]   s2_sop_ptr;

  always_ff @(posedge core_clk) begin
    if (move[1]) begin
      s2_ipv4            <= s1_ipv4;
      s2_fragment        <= s1_fragment;
      s2_mf              <= s1_mf;
      s2_offset          <= s1_offset;
      s2_udp             <= s1_udp;
      s2_src_ip          <= s1_src_ip;
      s2_dst_ip          <= s1_dst_ip;
      s2_ip_id           <= s1_ip_id;
      s2_payload_length  <= payload_length;
      s2_local_hit       <= local_hit;
      s2_local_index     <= local_index;
      s2_l4_slot         <= s1_l4_slot;
      s2_udp_port        <= udp_port;
      s2_tunnel_flags    <= tunnel_flags;
      s2_tunnel_protocol <= {tunnel_fields[7:0], tunnel_fields[15:8]};
      s2_vni             <= {tunnel_fields[23:16], tunnel_fields[31:24], tunnel_fields[39:32]};
      s2_sop_ptr         <= s1_sop_ptr;
    end
  end

  // stage 3: tunnel header, strip length and key
  logic [7:0]   vni_low;
  logic         vxlan;
  logic         geneve;
  logic [8:0]   tunnel_length;
  logic [6:0]   payload_start;
  logic [9:0]   strip;

  assign vni_low = s2_l4_slot != 4'd12 ? s2_vni[7:0] : feed[2] ? beat[7:0] : 8'd0;

  assign vxlan  = s2_udp_port == 16'd4789 && s2_tunnel_flags[3];
  assign geneve = s2_udp_port == 16'd6081 && s2_tunnel_flags[7:6] == 2'd0 && s2_tunnel_protocol == 16'h6558;

  assign tunnel_length = vxlan ? 9'd8 : 9'd8 + {1'b0, s2_tunnel_flags[5:0], 2'b0};
  // The outer headers before the payload are 34 bytes and a multiple of 4 more,
  // and the tunnel headers a multiple of 4, so bits 1:0 of the payload start and
  // of the strip length are always 2'b10. They are not stored: the registers from
  // here on hold bits 6:2 and 9:2.
  assign payload_start = 7'd34 + {1'b0, s2_l4_slot, 2'b0};
  assign strip         = {3'b0, payload_start} + 10'd8 + {1'b0, tunnel_length};

  logic         s3_ipv4;
  logic         s3_fragment;
  logic         s3_mf;
  logic [12:0]  s3_offset;
  logic         s3_udp;
  logic [31:0]  s3_src_ip;
  logic [15:0]  s3_ip_id;
  logic [15:0]  s3_payload_length;
  logic         s3_local_hit;
  logic [2:0]   s3_local_index;
  logic [6:2]   s3_payload_start;
  logic         s3_tunnel;
  logic [1:0]   s3_ttype;
  logic [9:2]   s3_strip;
  logic [4:0]   s3_sop_ptr;

  always_ff @(posedge core_clk) begin
    if (move[2]) begin
      s3_ipv4           <= s2_ipv4;
      s3_fragment       <= s2_fragment;
      s3_mf             <= s2_mf;
      s3_offset         <= s2_offset;
      s3_udp            <= s2_udp;
      s3_src_ip         <= s2_src_ip;
      s3_ip_id          <= s2_ip_id;
      s3_payload_length <= s2_payload_length;
      s3_local_hit      <= s2_local_hit;
      s3_local_index    <= s2_local_index;
      s3_payload_start  <= payload_start[6:2];
      s3_tunnel         <= vxlan || geneve;
      s3_ttype          <= vxlan ? TUNNEL_VXLAN : geneve ? TUNNEL_GENEVE : TUNNEL_NONE;
      s3_strip          <= strip[9:2];
      s3_sop_ptr        <= s2_sop_ptr;
      pr_key            <= {vni_low, s2_vni[15:8], s2_vni[23:16],
                            s2_dst_ip[7:0], s2_dst_ip[15:8], s2_dst_ip[23:16], s2_dst_ip[31:24]};
    end
  end

  // stage 4: length check and status
  // beat 4 is taken only for the frame length, since a strip may reach 160 bytes.
  // a fragment is checked on its payload length instead, which must hold the udp
  // header and 8 tunnel bytes. its options and inner frame may follow in later
  // fragments, and its frame may carry padding or a trailer.
  logic       ended;
  logic [7:0] frame_length;
  logic       fits;
  logic       has_payload;
  logic       tunnel_checks;
  logic       reassemble;

  assign ended         = stage_ended[3] || (feed[3] && rxq_eop);
  assign frame_length  = length_next[3];
  assign fits          = {s3_strip, 2'b10} <= 10'(WINDOW_BYTES);
  assign has_payload   = s3_fragment ? s3_payload_length >= 16'd16
                                     : !ended || {2'b0, frame_length} > {s3_strip, 2'b10};
  assign tunnel_checks = s3_udp && s3_tunnel && fits && has_payload;
  assign reassemble    = s3_ipv4 && s3_fragment && s3_udp && s3_local_hit;

  always_ff @(posedge core_clk) begin
    if (move[3]) begin
      pr_reasm         <= reassemble;
      pr_lookup        <= s3_ipv4 && tunnel_checks && (s3_fragment ? reassemble && s3_offset == 13'd0 : 1'b1);
      pr_ttype         <= tunnel_checks ? s3_ttype : TUNNEL_NONE;
      pr_strip         <= s3_strip[7:2];
      pr_first_strip   <= s3_strip[7:2] - {1'b0, s3_payload_start};
      pr_sop_ptr       <= s3_sop_ptr;
      pr_src_ip        <= s3_src_ip;
      pr_ip_id         <= s3_ip_id;
      pr_local_idx     <= s3_local_index;
      pr_offset        <= s3_offset;
      pr_mf            <= s3_mf;
      pr_payload_start <= s3_payload_start;
      pr_payload_len   <= s3_payload_length;

      if (!s3_ipv4) begin
        pr_status <= STATUS_NOT_TUNNEL;
      end else if (s3_fragment) begin
        pr_status <= STATUS_FRAG_PASS;
      end else if (!s3_udp || !s3_tunnel) begin
        pr_status <= STATUS_NOT_TUNNEL;
      end else if (!fits) begin
        pr_status <= STATUS_TOO_DEEP;
      end else if (!has_payload) begin
        pr_status <= STATUS_NOT_TUNNEL;
      end else begin
        pr_status <= STATUS_LOOKUP_MISS;
      end
    end
  end

endmodule
