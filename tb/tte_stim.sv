package tte_stim;

  import tte_pkg::*;
  import tte_frames::*;
  import tte_ref::*;

  class tunnel;
    logic [31:0] dst;
    logic [23:0] vni;
    logic [1:0]  ttype;
    logic [5:0]  tag;
    int          way;
    logic [7:0]  index;
  endclass

  class datagram;
    header_desc desc;
    bytes_t     payload;
    int         offsets[$];
    int         lengths[$];
    int         local_index;
  endclass

  class tte_stimulus extends frame_maker;
    tte_model model;
    tunnel    tunnels[$];
    int       next_ident;

    function new(prng generator, tte_model checker_model);
      super.new(generator);
      model = checker_model;
      next_ident = 1;
    endfunction

    function logic [7:0] index_of(input logic [31:0] dst, input logic [23:0] vni);
      return table_index(dst, vni);
    endfunction

    function logic [5:0] slot_for(input logic [31:0] src, input logic [15:0] ident, input int local_index);
      return slot_index(src, ident, local_index);
    endfunction

    function int slot_of(datagram g);
      return slot_index(g.desc.src, g.desc.ident, g.local_index);
    endfunction

    // a key whose row still has a free way
    function tunnel new_tunnel(input logic [31:0] dst, input logic [23:0] vni, input logic [1:0] ttype,
                               input int way);
      tunnel t;
      t = new();
      t.dst = dst;
      t.ttype = ttype;
      t.tag = 6'(rng.next());
      while (way < 0 && model.entries[0][table_index(dst, vni)][63] && model.entries[1][table_index(dst, vni)][63]) begin
        vni = vni + 24'd1;
      end
      t.vni = vni;
      t.index = table_index(dst, vni);
      t.way = way;
      if (way < 0) begin
        t.way = (model.entries[0][t.index][63] == 1'b0) ? 0 : 1;
      end
      return t;
    endfunction

    function int local_of(input logic [31:0] dst);
      for (int i = 0; i < 8; i++) begin
        if (model.local_valid[i] && model.local_ip[i] == dst) begin
          return i;
        end
      end
      return 0;
    endfunction

    function header_desc tunnel_desc(tunnel t);
      header_desc d;
      d = new();
      d.dst = t.dst;
      d.vni = t.vni;
      d.ttype = (t.ttype == TUNNEL_GENEVE) ? 2 : 1;
      d.udp_dst = (t.ttype == TUNNEL_GENEVE) ? 16'd6081 : 16'd4789;
      d.src = {8'd10, 8'd200, 8'(rng.range(0, 255)), 8'(rng.range(1, 254))};
      d.ident = 16'(rng.next());
      return d;
    endfunction

    function tunnel pick_tunnel(input bit local_only = 0);
      tunnel t;
      do begin
        t = tunnels[rng.range(0, tunnels.size() - 1)];
      end while (local_only && t.dst[31:24] != 8'd172);
      return t;
    endfunction

    function tunnel pick_tunnel_to(input logic [31:0] dst, input logic [1:0] ttype);
      foreach (tunnels[i]) begin
        if (tunnels[i].dst == dst && tunnels[i].ttype == ttype) begin
          return tunnels[i];
        end
      end
      return null;
    endfunction

    // tunneled packet of exactly 64 bytes
    function bytes_t small_packet(tunnel t);
      header_desc d;
      d = tunnel_desc(t);
      return tunnel_frame(d, 64 - d.strip_len());
    endfunction

    function datagram make_datagram(tunnel t, input int inner_len, input int local_index);
      datagram g;
      g = new();
      g.desc = tunnel_desc(t);
      g.desc.ident = 16'(next_ident);
      next_ident++;
      g.local_index = local_index;
      g.payload = tunnel_headers(g.desc, inner_len);
      g.payload = {g.payload, random_bytes(inner_len)};
      return g;
    endfunction

    function datagram new_datagram(tunnel t, input int inner_len);
      return make_datagram(t, inner_len, local_of(t.dst));
    endfunction

    // datagram with extra outer layers in front of its tunnel header
    function datagram layered_datagram(tunnel t, input int tags, input int ihl, input int options,
                                       input int inner_len);
      datagram g;
      g = new();
      g.desc = tunnel_desc(t);
      g.desc.ident = 16'(next_ident);
      next_ident++;
      g.desc.tags = tags;
      g.desc.ihl = ihl;
      if (t.ttype == TUNNEL_GENEVE) begin
        g.desc.geneve_opt_words = options;
      end
      g.local_index = local_of(t.dst);
      g.payload = tunnel_headers(g.desc, inner_len);
      g.payload = {g.payload, random_bytes(inner_len)};
      return g;
    endfunction

    // pieces of the given payload sizes, multiples of 8 but the last
    function void plan_sizes(datagram g, input int sizes[$]);
      int offset;
      offset = 0;
      g.offsets.delete();
      g.lengths.delete();
      foreach (sizes[i]) begin
        g.offsets.push_back(offset / 8);
        g.lengths.push_back(sizes[i]);
        offset += sizes[i];
      end
      if (offset != g.payload.size()) begin
        model.error($sformatf("stimulus: plan of %0d bytes for a payload of %0d", offset, g.payload.size()));
      end
    endfunction

    function void plan_even(datagram g, input int pieces);
      int sizes[$];
      int size;
      int left;
      size = ((g.payload.size() / pieces) / 8) * 8;
      if (size == 0) begin
        size = 8;
      end
      left = g.payload.size();
      for (int i = 0; i < pieces - 1 && left > size; i++) begin
        sizes.push_back(size);
        left -= size;
      end
      sizes.push_back(left);
      plan_sizes(g, sizes);
    endfunction

    function bytes_t piece(datagram g, input int i, input int trailer = 0);
      return fragment_frame(g.desc, g.payload, g.offsets[i], g.lengths[i], i != g.offsets.size() - 1, trailer);
    endfunction

    function int piece_chunks(datagram g, input int i);
      return (g.desc.l2_len() + 4 * g.desc.ihl + g.lengths[i] + 127) / 128;
    endfunction

    // fragment of arbitrary offset and length, random bytes past the payload
    function bytes_t custom_fragment(datagram g, input int offset, input int length, input bit mf,
                                     input int trailer = 0);
      bytes_t data;
      header_desc f;
      f = g.desc.copy();
      f.offset = offset;
      f.mf = mf;
      for (int i = 0; i < length; i++) begin
        data.push_back((8 * offset + i < g.payload.size()) ? g.payload[8 * offset + i] : rng.octet());
      end
      data = ip_frame(f, data);
      data = {data, random_bytes(trailer)};
      return data;
    endfunction

    function bytes_t cut(bytes_t data, input int length);
      bytes_t q;
      for (int i = 0; i < length && i < data.size(); i++) begin
        q.push_back(data[i]);
      end
      return q;
    endfunction

    // zero padding to the given frame length
    function bytes_t pad(bytes_t data, input int length);
      bytes_t q;
      q = data;
      while (q.size() < length) begin
        q.push_back(8'h00);
      end
      return q;
    endfunction

    // count payload bytes from first, to place behind a frame
    function bytes_t payload_bytes(datagram g, input int first, input int count);
      bytes_t q;
      for (int i = first; i < first + count && i < g.payload.size(); i++) begin
        q.push_back(g.payload[i]);
      end
      return q;
    endfunction

    // fragment of 32 payload bytes at offset 4 units in a frame cut to one beat; the cut
    // falls inside the destination, whose last two bytes then read as zero (192.168.0.0)
    function bytes_t cut_fragment(input logic [31:0] src, input logic [15:0] ident);
      header_desc d;
      d = new();
      d.dst = 32'hC0A8_0000;
      d.src = src;
      d.ident = ident;
      d.mf = 1;
      d.offset = 4;
      return cut(ip_frame(d, random_bytes(32)), 32);
    endfunction

    // an identification whose slot is free and not taken by this batch
    function void pick_slot(datagram g, ref bit busy[64]);
      while (busy[slot_of(g)] || model.slots[slot_of(g)] != null || model.slot_releasing(slot_of(g))) begin
        g.desc.ident = 16'(next_ident);
        next_ident++;
      end
      busy[slot_of(g)] = 1;
    endfunction

    function void order_of(datagram g, input int kind, output int order[$]);
      int count;
      int j;
      int swap;
      count = g.offsets.size();
      order.delete();
      for (int i = 0; i < count; i++) begin
        order.push_back((kind == 1) ? count - 1 - i : i);
      end
      if (kind == 2) begin
        for (int i = count - 1; i > 0; i--) begin
          j = rng.range(0, i);
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
      end
    endfunction

    function int datagram_chunks(datagram g);
      int total;
      total = 0;
      foreach (g.lengths[i]) begin
        total += piece_chunks(g, i);
      end
      return total;
    endfunction

    // header variants, most of them off the terminating path
    function bytes_t random_variant();
      header_desc d;
      bytes_t frame;
      int inner;
      d = tunnel_desc(pick_tunnel());
      d.tags = rng.range(0, 2);
      d.tpid[0] = rng.chance(50) ? 16'h8100 : 16'h88A8;
      d.tpid[1] = rng.chance(50) ? 16'h8100 : 16'h88A8;
      d.ihl = rng.chance(30) ? rng.range(6, 15) : 5;
      if (d.ttype == 2 && rng.chance(50)) begin
        d.geneve_opt_words = rng.range(1, 6);
      end
      case (rng.range(0, 19))
        0: d.vni = d.vni ^ 24'h00_0001;
        1: d.dst = d.dst ^ 32'h0000_0100;
        2: d.udp_dst = rng.chance(50) ? 16'd4790 : 16'd6080;
        3: d.protocol = rng.chance(50) ? 6 : 1;
        4: d.ether_type = rng.chance(50) ? 16'h86DD : 16'h0806;
        5: d.tags = 3;
        6: begin
          d.vxlan_flags = 8'hF7;
          d.geneve_version = rng.range(1, 3);
        end
        7: begin
          d.geneve_protocol = 16'h0800;
          d.ttype = 3 - d.ttype;
          d.udp_dst = (d.ttype == 2) ? 16'd6081 : 16'd4789;
        end
        8: begin
          d.ttype = 2;
          d.udp_dst = 16'd6081;
          d.geneve_opt_words = rng.range(20, 40);
        end
        9: begin
          d.mf = 1;
          d.offset = rng.range(0, 100);
          d.dst = d.dst ^ 32'h0001_0000;
        end
        10: d.version = 6;
        11: d.ihl = rng.range(0, 4);
        default: begin
        end
      endcase
      inner = rng.chance(10) ? rng.range(400, 1500) : rng.range(1, 120);
      frame = tunnel_frame(d, inner);
      if (rng.chance(5)) begin
        frame = cut(frame, rng.range(1, d.strip_len() + 1));
      end
      return frame;
    endfunction
  endclass

endpackage
