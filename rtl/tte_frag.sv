module tte_frag #(
  parameter int DECISION_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         test_mode,
  input  logic [17:0]  bist_bus,
  input  logic [15:0]  cfg_max_dgram,

  input  logic         fh_valid,
  input  logic [31:0]  fh_src_ip,
  input  logic [15:0]  fh_ip_id,
  input  logic [2:0]   fh_local_idx,
  input  logic [12:0]  fh_offset,
  input  logic         fh_mf,
  input  logic [6:2]   fh_payload_start,
  input  logic [15:0]  fh_payload_len,
  input  logic         fh_hit,
  input  logic [8:0]   fh_entry,
  input  logic [1:0]   fh_ttype,
  input  logic [5:0]   fh_tag,
  input  logic [7:2]   fh_first_strip,

  input  logic         fb_valid,
  input  logic         fb_sop,
  input  logic         fb_eop,
  input  logic [4:0]   fb_bytes,
  input  logic [255:0] fb_data,
  output logic         fb_ready,
  output logic         header_hold,

  output logic         chunk_take_head,
  output logic         chunk_take_tail,
  output logic         chunk_take_inner,
  input  logic [7:0]   chunk_first,
  input  logic [7:0]   chunk_last,
  input  logic         chunk_first_valid,
  input  logic         chunk_last_valid,
  output logic         chunk_return_head_en,
  output logic [7:0]   chunk_return_head,
  output logic         chunk_return_tail_en,
  output logic [7:0]   chunk_return_tail,
  output logic         chunk_return_inner_en,
  output logic [7:0]   chunk_return_inner,
  output logic         chunk_reserve_en,
  output logic [8:0]   chunk_reserve_count,
  output logic         chunk_unreserve_en,
  output logic [8:0]   chunk_unreserve_count,
  input  logic [8:0]   free_chunks,

  output logic         link_left_en,
  output logic [7:0]   link_left_row,
  output logic [7:0]   link_left_next,
  output logic         link_right_en,
  output logic [7:0]   link_right_row,
  output logic [7:0]   link_right_next,
  output logic         link_chain_en,
  output logic [7:0]   link_chain_row,
  output logic [7:0]   link_chain_next,
  input  logic         link_queue_room,

  output logic         job_valid,
  output logic         job_marker,
  output logic [5:0]   job_slot,
  output logic [7:0]   job_head,
  output logic [7:0]   job_last,
  output logic         job_hit,
  output logic [8:0]   job_entry,
  output logic         job_discard,
  input  logic         job_ready,

  output logic         buf_write_en,
  output logic [7:0]   buf_write_chunk,
  output logic [1:0]   buf_write_beat,
  output logic [255:0] buf_write_data,

  input  logic [63:0]  ctx_valid,
  input  logic [63:0]  ctx_busy,
  output logic         ctx_create,
  output logic         ctx_complete,
  output logic         ctx_kill,
  output logic [5:0]   ctx_update_slot,
  input  logic         scrub_op_valid,
  input  logic         scrub_op_release,
  input  logic [5:0]   scrub_op_slot,
  output logic         scrub_op_accept,
  input  logic         scrub_expire_live,
  output logic         release_word_valid,
  output logic [255:0] release_word,

  input  logic         ro_abort_event,

  output logic         ev_frag_rx,
  output logic         ev_frag_overlap,
  output logic         ev_frag_badlen,
  output logic         ev_frag_collision,
  output logic         ev_reasm_abort,
  output logic         ev_reasm_timeout,

  output logic         frag_bist_fail,
  output logic [7:0]   frag_bist_fbit
);

  localparam logic [12:0] OPEN_END = 13'd8191;

  localparam logic [1:0] OP_FRAG    = 2'd0;
  localparam logic [1:0] OP_EXPIRE  = 2'd1;
  localparam logic [1:0] OP_RELEASE = 2'd2;
  localparam logic [1:0] OP_TRUNC   = 2'd3;

  localparam int HEADER_DEPTH  = 4;
  localparam int SPILL_DEPTH   = 10;
  localparam int HOLD_LEVEL    = 5;
  localparam int BEAT_DEPTH    = 4;
  localparam int DECISION_BITS = $clog2(DECISION_DEPTH);

  typedef struct packed {
    logic [12:0] last;
    logic [12:0] first;
  } hole_t;

  typedef struct packed {
    logic [7:0] right_head;
    logic [7:0] left_tail;
  } hole_link_t;

  typedef struct packed {
    logic [7:0]             serial;
    logic [2:0]             hole_count;
    logic [8:0]             entry;
    logic                   hit;
    logic [7:0]             last_tail;
    logic [7:0]             head;
    hole_link_t [3:0]       links;
    hole_t [3:0]            holes;
    logic [50:0]            key;
  } context_t;

  // The descriptor that the first beat of a fragment carries in the buffer, as
  // its registers hold it. The payload start and the strip end in 2'b10, so the
  // first strip (their difference) ends in 2'b00, and those bits are not held;
  // descriptor_word gives the 40 bits that the buffer stores.
  typedef struct packed {
    logic        mf;
    logic [5:0]  tag;
    logic [1:0]  ttype;
    logic [7:2]  first_strip;
    logic [15:0] payload_len;
    logic [6:2]  payload_start;
  } descriptor_t;

  function automatic logic [39:0] descriptor_word(input descriptor_t descriptor);
    descriptor_word = {descriptor.mf, descriptor.tag, descriptor.ttype, descriptor.first_strip, 2'b00,
                       descriptor.payload_len, descriptor.payload_start, 2'b10};
  endfunction

  // The tail byte count's bit 0 is bit 0 of the payload length, since the
  // payload start is even, and only bits 4:1 are held; the more-fragments flag
  // is the descriptor's.
  typedef struct packed {
    logic [50:0] key;
    logic [5:0]  slot;
    logic [12:0] offset;
    logic [13:0] end_unit;
    logic [12:0] offset_before;
    logic [13:0] end_after;
    logic        badlen;
    logic        oversize;
    logic        fits_open;
    logic        ends_open;
    logic [9:0]  chunks;
    logic [11:0] beats;
    logic [4:1]  tail_bytes;
    logic        hit;
    logic [8:0]  entry;
    descriptor_t descriptor;
  } header_t;

  typedef struct packed {
    logic        has_beats;
    logic        store;
    logic        marker;
    logic        complete;
    logic [4:0]  skip;
    logic [5:0]  slot;
    logic [7:0]  serial;
    logic [7:0]  head;
    logic [7:0]  tail;
    logic [8:0]  chunks;
    logic [4:1]  tail_bytes;
    descriptor_t descriptor;
    logic [7:0]  done_head;
    logic [7:0]  done_last;
    logic        done_hit;
    logic [8:0]  done_entry;
  } decision_t;

  // a fragment header as the lookup delivers it
  typedef struct packed {
    logic [31:0] src_ip;
    logic [15:0] ip_id;
    logic [2:0]  local_idx;
    logic [12:0] offset;
    logic        mf;
    logic [6:2]  payload_start;
    logic [15:0] payload_len;
    logic        hit;
    logic [8:0]  entry;
    logic [1:0]  ttype;
    logic [5:0]  tag;
    logic [7:2]  first_strip;
  } raw_header_t;

  // header queue
  // The context pipeline serves one header every other cycle, one-beat frames can
  // bring one every cycle, and the service stops while the decision queue is full.
  // header_hold compares the count of the next cycle with HOLD_LEVEL, and rx_ready
  // is low from the cycle after it rises. When it rises, at most four headers
  // wait, and at most ten more can still come: the one arriving, those in l2, l1
  // and pr of the lookup, the four parse stages, rxq and the beat taken at the
  // port in that cycle. The queue therefore has 14 entries. The four that the
  // context pipeline reads hold header_t. The other ten keep the header as the
  // lookup delivers it, which takes fewer bits, and pass it up one a cycle when
  // there is room.
  // A header of bad length is dropped whenever a waiting entry that is not being
  // issued can count it, so that the writer skips its beats after that entry's.
  // Such a drop takes no entry and never raises the hold.
  raw_header_t arriving;
  raw_header_t source;
  logic        arriving_badlen;

  assign arriving = '{src_ip: fh_src_ip, ip_id: fh_ip_id, local_idx: fh_local_idx, offset: fh_offset,
                      mf: fh_mf, payload_start: fh_payload_start, payload_len: fh_payload_len, hit: fh_hit,
                      entry: fh_entry, ttype: fh_ttype, tag: fh_tag, first_strip: fh_first_strip};
  assign arriving_badlen = fh_payload_len == 16'd0 || (fh_mf && fh_payload_len[2:0] != 3'd0);

  raw_header_t spill_mem  [SPILL_DEPTH];
  logic [4:0]  spill_skip [SPILL_DEPTH];
  logic [3:0]  spill_write;
  logic [3:0]  spill_newest;
  logic [3:0]  spill_count;
  logic        spill_empty;
  logic        spill_push;
  logic        spill_move;
  logic        spill_last;
  logic [4:0]  move_skip;

  header_t    header_mem  [HEADER_DEPTH];
  logic [4:0] header_skip [HEADER_DEPTH];
  logic [1:0] header_read;
  logic [1:0] header_write;
  logic [1:0] header_newest;
  logic [2:0] header_count;
  logic       header_room;
  logic       header_direct;
  logic       header_push;
  logic       header_drop;
  logic       header_pop;
  logic       header_carrier;
  logic [4:0] header_waiting;

  header_t     header_in;
  logic [16:0] frame_bytes;
  logic [13:0] units;
  logic [16:0] datagram_bytes;
  logic        first_piece;

  assign spill_empty    = spill_count == 4'd0;
  assign spill_last     = spill_count == 4'd1;
  assign spill_write    = spill_move ? spill_count - 4'd1 : spill_count;
  assign spill_newest   = spill_write - 4'd1;
  assign header_room    = header_count != 3'(HEADER_DEPTH);
  assign header_newest  = header_write - 2'd1;
  assign header_carrier = !spill_empty || header_count >= 3'd2 || (header_count == 3'd1 && !header_pop);
  assign header_drop    = fh_valid && arriving_badlen && header_carrier;
  assign header_direct  = fh_valid && !header_drop && spill_empty && header_room;
  assign spill_push     = fh_valid && !header_drop && !(spill_empty && header_room);
  assign spill_move     = !spill_empty && header_room;
  assign header_push    = header_direct || spill_move;
  assign source         = spill_empty ? arriving : spill_mem[0];

  // a drop that lands on the entry moving up goes with it
  assign move_skip = spill_skip[0] + 5'(header_drop && spill_last);

  assign header_waiting = 5'(header_count) + 5'(spill_count);
  assign header_hold    = header_waiting + 5'(fh_valid) >= 5'(HOLD_LEVEL) + 5'(header_pop);

  // header fields and slot hash
  always_comb begin
    frame_bytes    = 17'({source.payload_start, 2'b10}) + 17'(source.payload_len);
    units          = 14'((17'(source.payload_len) + 17'd7) >> 3);
    datagram_bytes = {1'b0, source.offset, 3'd0} + 17'(source.payload_len);
    first_piece    = source.offset == 13'd0;

    header_in.key           = {source.local_idx, source.ip_id, source.src_ip};
    header_in.slot          = 6'(tte_pkg::crc32_7bytes({5'd0, source.local_idx, source.ip_id[7:0],
                                                    source.ip_id[15:8], source.src_ip[7:0], source.src_ip[15:8],
                                                    source.src_ip[23:16], source.src_ip[31:24]}));
    header_in.offset        = source.offset;
    header_in.end_unit      = 14'(source.offset) + units - 14'd1;
    header_in.offset_before = source.offset - 13'd1;
    header_in.end_after     = 14'(source.offset) + units;
    header_in.badlen        = source.payload_len == 16'd0 || (source.mf && source.payload_len[2:0] != 3'd0);
    header_in.oversize      = datagram_bytes > 17'(cfg_max_dgram);
    header_in.fits_open     = header_in.end_unit <= 14'(OPEN_END);
    header_in.ends_open     = header_in.end_unit == 14'(OPEN_END);
    header_in.chunks        = 10'((frame_bytes + 17'd127) >> 7);
    header_in.beats         = 12'((frame_bytes + 17'd31) >> 5);
    header_in.tail_bytes    = frame_bytes[4:1];
    header_in.hit           = source.hit;
    header_in.entry         = source.entry;
    header_in.descriptor    = {source.mf,
                               first_piece ? source.tag : 6'd0,
                               first_piece ? source.ttype : 2'd0,
                               first_piece ? source.first_strip : 6'd0,
                               source.payload_len,
                               source.payload_start};
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      spill_count  <= 4'd0;
      header_read  <= 2'd0;
      header_write <= 2'd0;
      header_count <= 3'd0;
    end else begin
      spill_count <= spill_count + 4'(spill_push) - 4'(spill_move);

      if (header_push) begin
        header_write <= header_write + 2'd1;
      end
      if (header_pop) begin
        header_read <= header_read + 2'd1;
      end
      header_count <= header_count + 3'(header_push) - 3'(header_pop);
    end
  end

  // the spill shifts towards entry 0 as its head moves up, so the head needs no read mux.
  // spill_write and spill_newest are positions after the shift.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < SPILL_DEPTH; i++) begin
      if (spill_move && i < SPILL_DEPTH - 1) begin
        spill_mem[i]  <= spill_mem[i+1];
        spill_skip[i] <= spill_skip[i+1];
      end
      if (header_drop && !spill_empty && !(spill_last && spill_move) && spill_newest == 4'(i)) begin
        spill_skip[i] <= (spill_move && i < SPILL_DEPTH - 1 ? spill_skip[i+1] : spill_skip[i]) + 5'd1;
      end
      if (spill_push && spill_write == 4'(i)) begin
        spill_mem[i]  <= arriving;
        spill_skip[i] <= 5'd0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (header_push) begin
      header_mem[header_write]  <= header_in;
      header_skip[header_write] <= spill_move ? move_skip : 5'd0;
    end
    if (header_drop && spill_empty) begin
      header_skip[header_newest] <= header_skip[header_newest] + 5'd1;
    end
  end

  // every header finds room
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(spill_push && !spill_move && spill_count == 4'(SPILL_DEPTH)));
    end
  end

  // decision queue load, counted with the ops still in the pipeline and a truncation
  // op still to be issued
  logic                   r1_valid;
  logic [1:0]             r1_kind;
  logic                   r2_valid;
  logic [1:0]             r2_kind;
  logic [DECISION_BITS:0] decision_count;
  logic [DECISION_BITS:0] decision_load;
  logic                   trunc_pending;
  logic                   frag_room;
  logic                   expire_room;

  assign decision_load = decision_count + (DECISION_BITS+1)'(r1_valid && r1_kind != OP_RELEASE)
                         + (DECISION_BITS+1)'(r2_valid && r2_kind != OP_RELEASE) + (DECISION_BITS+1)'(trunc_pending);

  // The writer waits for a truncation op, so one entry is kept free for a
  // truncation seen in the same cycle as an issue, and the entry of a pending one
  // is counted. Expiry ops are held to a few entries so that they never crowd out
  // fragment decisions.
  assign frag_room   = decision_load < (DECISION_BITS+1)'(DECISION_DEPTH - 1);
  assign expire_room = decision_load < (DECISION_BITS+1)'(3);

  // context slot arbitration
  logic       phase_odd;
  logic [5:0] trunc_op_slot;
  logic [7:0] trunc_op_serial;
  logic [4:0] scrub_wait;
  logic       scrub_starved;
  logic       scrub_room;
  logic       header_ready;
  logic       issue_trunc;
  logic       issue_frag;
  logic       issue_scrub;
  logic       issue_any;
  logic [1:0] issue_kind;
  logic [5:0] issue_slot;
  header_t    header_head;

  assign header_head   = header_mem[header_read];
  assign header_ready  = header_count != 3'd0 && frag_room;
  assign scrub_starved = scrub_wait == 5'd16;
  assign scrub_room    = scrub_op_release || expire_room;
  assign issue_trunc   = !phase_odd && trunc_pending && !(header_ready && header_count >= 3'd3);
  assign issue_frag    = !phase_odd && !issue_trunc && header_ready
                         && !(scrub_op_valid && scrub_room && scrub_starved && header_count < 3'd3);
  assign issue_scrub   = !phase_odd && !issue_trunc && !issue_frag && scrub_op_valid && scrub_room;
  assign issue_any     = issue_trunc || issue_frag || issue_scrub;
  assign header_pop    = issue_frag;
  assign scrub_op_accept = issue_scrub;

  always_comb begin
    issue_kind = OP_FRAG;
    issue_slot = header_head.slot;
    if (issue_trunc) begin
      issue_kind = OP_TRUNC;
      issue_slot = trunc_op_slot;
    end else if (issue_scrub) begin
      issue_kind = scrub_op_release ? OP_RELEASE : OP_EXPIRE;
      issue_slot = scrub_op_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      phase_odd  <= 1'b0;
      scrub_wait <= 5'd0;
    end else begin
      phase_odd <= !phase_odd;
      if (issue_scrub || !scrub_op_valid) begin
        scrub_wait <= 5'd0;
      end else if (!phase_odd && !scrub_starved) begin
        scrub_wait <= scrub_wait + 5'd1;
      end
    end
  end
  // context pipeline registers
  logic [7:0] r1_serial;
  logic [4:0] r1_skip;
  header_t    r1_header;
  logic [7:0] r2_serial;
  logic [4:0] r2_skip;
  header_t    r2_header;
  logic       r2_short;
  logic       r2_slot_valid;
  logic       r2_slot_busy;
  logic       r2_bypass;
  logic       w_write;
  logic       w_create;
  logic       w_complete;
  logic       w_kill;
  logic [5:0] w_slot;
  context_t   w_word;
  logic [5:0] r1_slot;
  logic [5:0] r2_slot;

  assign r1_slot = r1_header.slot;
  assign r2_slot = r2_header.slot;

  // the chunk check counts the reservation the previous op makes in this cycle and
  // ignores chunks freed in it, so it can only err towards abort by one cycle
  logic [10:0] chunks_needed;

  assign chunks_needed = 11'(r1_header.chunks) + (chunk_reserve_en ? 11'(chunk_reserve_count) : 11'd0);

  // hole compare against the forwarded word, a cycle ahead of the update
  logic [3:0] r2_fits_forward;
  logic [3:0] r2_first_forward;
  logic [3:0] r2_last_forward;
  logic [3:0] r2_open_forward;
  logic       r2_key_forward;
  logic       r2_serial_forward;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      r1_valid <= issue_any;
      r2_valid <= r1_valid;
    end
    r1_kind       <= issue_kind;
    r1_serial     <= trunc_op_serial;
    r1_skip       <= issue_frag ? header_skip[header_read] : 5'd0;
    r1_header     <= header_head;
    r1_header.slot <= issue_slot;
    r2_kind       <= r1_kind;
    r2_serial     <= r1_serial;
    r2_skip       <= r1_skip;
    r2_short      <= chunks_needed > 11'(free_chunks);
    r2_header     <= r1_header;
    r2_slot_valid <= w_slot == r1_slot && (w_create || w_complete || w_kill) ? w_create : ctx_valid[r1_slot];
    r2_slot_busy  <= (w_slot == r1_slot && w_kill) || ctx_busy[r1_slot];
    r2_bypass     <= w_write && w_slot == r1_slot;
    for (int i = 0; i < 4; i++) begin
      r2_fits_forward[i]  <= 3'(i) < w_word.hole_count && w_word.holes[i].first <= r1_header.offset
                             && r1_header.end_unit <= 14'(w_word.holes[i].last);
      r2_first_forward[i] <= w_word.holes[i].first == r1_header.offset;
      r2_last_forward[i]  <= 14'(w_word.holes[i].last) == r1_header.end_unit;
      r2_open_forward[i]  <= w_word.holes[i].last == OPEN_END;
    end
    r2_key_forward    <= w_word.key == r1_header.key;
    r2_serial_forward <= w_word.serial == r1_serial;
  end

  // context memory: reads at even cycles, write-back at odd cycles
  logic         context_ce;
  logic         context_we;
  logic [5:0]   context_addr;
  logic [255:0] context_rdata;

  always_comb begin
    context_ce   = issue_any;
    context_we   = 1'b0;
    context_addr = issue_slot;
    if (phase_odd) begin
      context_ce   = w_write;
      context_we   = 1'b1;
      context_addr = w_slot;
    end
  end

  tte_sram_64x256 u_context (
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .bist_bus  (bist_bus),
    .ce        (context_ce),
    .we        (context_we),
    .addr      (context_addr),
    .wdata     (w_word),
    .rdata     (context_rdata),
    .bist_fail (frag_bist_fail),
    .bist_fbit (frag_bist_fbit)
  );

  // hole update
  context_t   read_word;
  context_t   word;
  logic [3:0] fits_read;
  logic [3:0] first_read;
  logic [3:0] last_read;
  logic [3:0] open_read;
  logic       fifth_hole;
  logic       is_frag;
  logic       existing;
  logic       same_key;
  hole_t      holes [4];
  hole_link_t links [4];
  logic [2:0] hole_count;
  logic [3:0] fits;
  logic [3:0] after_fit;
  logic [3:0] at_first;
  logic [3:0] at_last;
  logic [3:0] open_end;
  hole_t      hole;
  hole_link_t hole_link;
  logic       left_part;
  logic       right_part;
  logic       closed_hole;
  logic [2:0] new_count;
  logic [7:0] head_chunk;
  logic [7:0] tail_chunk;
  logic       multi_chunk;
  logic       tail_distinct;
  logic       drop_badlen;
  logic       drop_collision;
  logic       drop_overlap;
  logic       abort;
  logic       accept;
  logic       complete;
  logic       kill;
  logic       timeout_kill;
  logic       trunc_kill;
  context_t   new_word;
  hole_t      left_hole;
  hole_t      right_hole;
  hole_link_t left_link;
  hole_link_t right_link;
  logic [7:0] serial_count;

  assign read_word     = context_t'(context_rdata);
  assign word          = r2_bypass ? w_word : read_word;
  assign is_frag       = r2_valid && r2_kind == OP_FRAG;
  assign existing      = r2_slot_valid;
  assign same_key      = r2_bypass ? r2_key_forward : read_word.key == r2_header.key;
  assign multi_chunk   = r2_header.chunks >= 10'd2;
  assign tail_distinct = chunk_last_valid && chunk_last != chunk_first;
  assign head_chunk    = chunk_first;
  assign tail_chunk    = multi_chunk ? chunk_last : chunk_first;

  // a fragment op takes its head and tail at once and gives them back next cycle if it is not stored
  assign chunk_take_head = is_frag && chunk_first_valid;
  assign chunk_take_tail = is_frag && multi_chunk && tail_distinct;

  // holes are sorted and disjoint, so at most one fits and the selects below are one-hot
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      holes[i] = existing ? word.holes[i] : '0;
      links[i] = existing ? word.links[i] : '0;
    end
    hole_count = existing ? word.hole_count : 3'd1;
    if (!existing) begin
      holes[0].last = OPEN_END;
    end

    for (int i = 0; i < 4; i++) begin
      fits_read[i]  = 3'(i) < read_word.hole_count && read_word.holes[i].first <= r2_header.offset
                      && r2_header.end_unit <= 14'(read_word.holes[i].last);
      first_read[i] = read_word.holes[i].first == r2_header.offset;
      last_read[i]  = 14'(read_word.holes[i].last) == r2_header.end_unit;
      open_read[i]  = read_word.holes[i].last == OPEN_END;
    end
    if (!existing) begin
      fits     = {3'd0, r2_header.fits_open};
      at_first = {3'd0, r2_header.offset == 13'd0};
      at_last  = {3'd0, r2_header.ends_open};
      open_end = 4'b0001;
    end else if (r2_bypass) begin
      fits     = r2_fits_forward;
      at_first = r2_first_forward;
      at_last  = r2_last_forward;
      open_end = r2_open_forward;
    end else begin
      fits     = fits_read;
      at_first = first_read;
      at_last  = last_read;
      open_end = open_read;
    end

    hole      = '0;
    hole_link = '0;
    for (int i = 0; i < 4; i++) begin
      if (fits[i]) begin
        hole      = hole | holes[i];
        hole_link = hole_link | links[i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      after_fit[i] = i > 0 && fits[0];
      for (int j = 1; j < 4; j++) begin
        if (j < i && fits[j]) begin
          after_fit[i] = 1'b1;
        end
      end
    end

    left_part   = (fits & ~at_first) != 4'd0;
    right_part  = r2_header.descriptor.mf && (fits & ~at_last) != 4'd0;
    closed_hole = (fits & ~open_end) != 4'd0;
    new_count   = hole_count - 3'd1 + 3'(left_part) + 3'(right_part);
    fifth_hole  = hole_count == 3'd4 && left_part && right_part;

    drop_badlen    = r2_header.badlen;
    drop_collision = !drop_badlen && ((existing && !same_key) || (!existing && r2_slot_busy));
    drop_overlap   = !drop_badlen && !drop_collision && fits == 4'd0;
    abort          = !drop_badlen && !drop_collision && !drop_overlap
                     && ((!r2_header.descriptor.mf && closed_hole)
                         || r2_header.oversize
                         || fifth_hole
                         || r2_short);
    accept         = is_frag && !drop_badlen && !drop_collision && !drop_overlap && !abort;
    complete       = hole_count == 3'd1 && !left_part && !right_part;

    timeout_kill = r2_valid && r2_kind == OP_EXPIRE && r2_slot_valid && scrub_expire_live;
    trunc_kill   = r2_valid && r2_kind == OP_TRUNC && r2_slot_valid
                   && (r2_bypass ? r2_serial_forward : read_word.serial == r2_serial);
    kill         = (is_frag && abort && existing) || timeout_kill || trunc_kill;

    // sorted hole list after the split
    left_hole  = hole_t'({r2_header.offset_before, hole.first});
    left_link  = hole_link_t'({head_chunk, hole_link.left_tail});
    right_hole = hole_t'({hole.last, r2_header.end_after[12:0]});
    right_link = hole_link_t'({hole_link.right_head, tail_chunk});

    new_word            = word;
    new_word.key        = r2_header.key;
    new_word.hole_count = new_count;
    for (int p = 0; p < 4; p++) begin
      new_word.holes[p] = '0;
      new_word.links[p] = '0;
      if (!after_fit[p] && !fits[p]) begin
        new_word.holes[p] = holes[p];
        new_word.links[p] = links[p];
      end else if (fits[p]) begin
        if (left_part) begin
          new_word.holes[p] = left_hole;
          new_word.links[p] = left_link;
        end else if (right_part) begin
          new_word.holes[p] = right_hole;
          new_word.links[p] = right_link;
        end else if (p < 3) begin
          new_word.holes[p] = holes[p + 1];
          new_word.links[p] = links[p + 1];
        end
      end else if (p > 0 && fits[p - 1] && left_part && right_part) begin
        new_word.holes[p] = right_hole;
        new_word.links[p] = right_link;
      end else if (left_part && right_part) begin
        if (p > 0) begin
          new_word.holes[p] = holes[p - 1];
          new_word.links[p] = links[p - 1];
        end
      end else if (left_part || right_part) begin
        new_word.holes[p] = holes[p];
        new_word.links[p] = links[p];
      end else if (p < 3) begin
        new_word.holes[p] = holes[p + 1];
        new_word.links[p] = links[p + 1];
      end
    end
    if (!existing) begin
      new_word.serial    = serial_count;
      new_word.head      = 8'd0;
      new_word.last_tail = 8'd0;
      new_word.hit       = 1'b0;
      new_word.entry     = 9'd0;
    end
    if (r2_header.offset == 13'd0) begin
      new_word.head  = head_chunk;
      new_word.hit   = r2_header.hit;
      new_word.entry = r2_header.entry;
    end
    if (!r2_header.descriptor.mf || r2_header.end_unit == 14'(OPEN_END)) begin
      new_word.last_tail = tail_chunk;
    end
  end

  // context flag updates leave from registers, and the next op sees them through its query
  assign ctx_create      = w_create;
  assign ctx_complete    = w_complete;
  assign ctx_kill        = w_kill;
  assign ctx_update_slot = w_slot;

  assign release_word_valid = r2_valid && r2_kind == OP_RELEASE;
  assign release_word       = word;

  // decision for the beat writer, queued in the update cycle so that it leads the beats.
  // expire and truncation ops always queue an entry, which carries no marker when nothing was killed
  decision_t decision_in;
  logic      decision_push;

  assign decision_push = r2_valid && r2_kind != OP_RELEASE;

  always_comb begin
    decision_in.has_beats  = is_frag;
    decision_in.store      = accept;
    decision_in.marker     = kill;
    decision_in.complete   = complete;
    decision_in.skip       = r2_skip;
    decision_in.slot       = r2_slot;
    decision_in.serial     = new_word.serial;
    decision_in.head       = head_chunk;
    decision_in.tail       = tail_chunk;
    decision_in.chunks     = r2_header.chunks[8:0];
    decision_in.tail_bytes = r2_header.tail_bytes;
    decision_in.descriptor = r2_header.descriptor;
    decision_in.done_head  = new_word.head;
    decision_in.done_last  = new_word.last_tail;
    decision_in.done_hit   = new_word.hit;
    decision_in.done_entry = new_word.entry;
  end

  // write-back stage
  logic      w_return_head;
  logic      w_return_tail;
  logic [7:0] w_head;
  logic [7:0] w_tail;
  logic [8:0] w_chunks;
  logic      w_left;
  logic [7:0] w_left_row;
  logic      w_right;
  logic [7:0] w_right_next;
  logic      w_ev_rx;
  logic      w_ev_overlap;
  logic      w_ev_badlen;
  logic      w_ev_collision;
  logic      w_ev_abort;
  logic      w_ev_timeout;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      w_write          <= 1'b0;
      w_create         <= 1'b0;
      w_complete       <= 1'b0;
      w_kill           <= 1'b0;
      w_return_head    <= 1'b0;
      w_return_tail    <= 1'b0;
      w_left           <= 1'b0;
      w_right          <= 1'b0;
      w_ev_rx          <= 1'b0;
      w_ev_overlap     <= 1'b0;
      w_ev_badlen      <= 1'b0;
      w_ev_collision   <= 1'b0;
      w_ev_abort       <= 1'b0;
      w_ev_timeout     <= 1'b0;
      serial_count     <= 8'd0;
    end else begin
      w_write          <= accept && !complete;
      w_create         <= accept && !existing && !complete;
      w_complete       <= accept && existing && complete;
      w_kill           <= kill;
      w_return_head    <= chunk_take_head && !accept;
      w_return_tail    <= chunk_take_tail && !accept;
      w_left           <= accept && !left_part && hole.first != 13'd0;
      w_right          <= accept && r2_header.descriptor.mf && !right_part && hole.last != OPEN_END;
      w_ev_rx          <= accept;
      w_ev_overlap     <= is_frag && drop_overlap;
      w_ev_badlen      <= is_frag && drop_badlen;
      w_ev_collision   <= is_frag && drop_collision;
      w_ev_abort       <= (is_frag && abort) || trunc_kill;
      w_ev_timeout     <= timeout_kill;
      if (accept && !existing) begin
        serial_count <= serial_count + 8'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (r2_valid) begin
      w_slot <= r2_slot;
      w_word <= new_word;
    end
    w_head       <= head_chunk;
    w_tail       <= tail_chunk;
    w_chunks     <= r2_header.chunks[8:0];
    w_left_row   <= hole_link.left_tail;
    w_right_next <= hole_link.right_head;

  end

  // an accepted fragment both reserves its chunks and counts as received, so
  // one register gives both
  assign chunk_return_head_en = w_return_head;
  assign chunk_return_head    = w_head;
  assign chunk_return_tail_en = w_return_tail;
  assign chunk_return_tail    = w_tail;
  assign chunk_reserve_en     = w_ev_rx;
  assign chunk_reserve_count  = w_chunks;
  assign link_left_en         = w_left;
  assign link_left_row        = w_left_row;
  assign link_left_next       = w_head;
  assign link_right_en        = w_right;
  assign link_right_row       = w_tail;
  assign link_right_next      = w_right_next;


  // decision queue
  decision_t                 decision_mem [DECISION_DEPTH];
  logic [10:0]               decision_beats [DECISION_DEPTH];
  logic [DECISION_DEPTH-1:0] decision_discard;
  logic [DECISION_BITS-1:0]  decision_read;
  logic [DECISION_BITS-1:0]  decision_write;
  logic                      decision_pop;
  logic                      decision_bypass;
  logic                      queue_write;
  decision_t                 decision_head;

  assign decision_head = decision_mem[decision_read];
  assign queue_write   = decision_push && !decision_bypass;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      decision_read  <= '0;
      decision_write <= '0;
      decision_count <= '0;
    end else begin
      if (queue_write) begin
        decision_write <= decision_write + 1'b1;
      end
      if (decision_pop) begin
        decision_read <= decision_read + 1'b1;
      end
      decision_count <= decision_count + (DECISION_BITS+1)'(queue_write)
                        - (DECISION_BITS+1)'(decision_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_write) begin
      decision_mem[decision_write]   <= decision_in;
      decision_beats[decision_write] <= r2_header.beats[10:0];
    end
  end

  // fragment beats wait here for their decision, so the datapath can send them
  // as soon as the header has passed
  logic [255:0] beat_data_mem  [BEAT_DEPTH];
  logic [4:0]   beat_bytes_mem [BEAT_DEPTH];
  logic         beat_sop_mem   [BEAT_DEPTH];
  logic         beat_eop_mem   [BEAT_DEPTH];
  logic [1:0]   beat_read;
  logic [1:0]   beat_write;
  logic [2:0]   beat_count;
  logic [2:0]   beat_count_next;
  logic         beat_push;
  logic         beat_valid;
  logic         beat_sop;
  logic         beat_eop;
  logic [4:0]   beat_bytes;
  logic [255:0] beat_data;
  logic         beat_fire;

  assign beat_push       = fb_valid && fb_ready;
  assign beat_valid      = beat_count != 3'd0;
  assign beat_sop        = beat_sop_mem[beat_read];
  assign beat_eop        = beat_eop_mem[beat_read];
  assign beat_bytes      = beat_bytes_mem[beat_read];
  assign beat_data       = beat_data_mem[beat_read];
  assign beat_count_next = beat_count + 3'(beat_push) - 3'(beat_fire);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_read  <= 2'd0;
      beat_write <= 2'd0;
      beat_count <= 3'd0;
      fb_ready   <= 1'b0;
    end else begin
      if (beat_push) begin
        beat_write <= beat_write + 2'd1;
      end
      if (beat_fire) begin
        beat_read <= beat_read + 2'd1;
      end
      beat_count <= beat_count_next;
      fb_ready   <= beat_count_next != 3'(BEAT_DEPTH);
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_push) begin
      beat_data_mem[beat_write]  <= fb_data;
      beat_bytes_mem[beat_write] <= fb_bytes;
      beat_sop_mem[beat_write]   <= fb_sop;
      beat_eop_mem[beat_write]   <= fb_eop;
    end
  end

  // beat writer state
  logic        loaded;
  logic        active;
  decision_t   current;
  logic        current_discard;
  logic [10:0] beats_left;
  logic [8:0]  chunks_left;
  logic [1:0]  chunk_beat;
  logic [7:0]  current_chunk;
  logic [7:0]  next_inner;
  logic        next_inner_valid;
  logic [8:0]  inner_left;
  logic        skipping;
  logic        job_hold;
  logic        repair_pending;
  logic [7:0]  repair_row;
  logic [7:0]  repair_next;
  logic        trunc_mark;

  // stall conditions from registered state only
  logic boundary_ahead;
  logic boundary_blocked;
  logic writer_ready;

  assign boundary_ahead   = active && current.store && !skipping && chunk_beat == 2'd0 && beats_left != 11'd0;
  assign boundary_blocked = boundary_ahead && (!link_queue_room || (chunks_left != 9'd1 && !next_inner_valid));
  assign writer_ready     = loaded && current.has_beats && !boundary_blocked
                            && !(job_hold && !job_ready) && !repair_pending && !trunc_mark;

  // current beat
  logic       in_range;
  logic       boundary;
  logic       to_tail;
  logic [7:0] new_chunk;
  logic [7:0] chunk_now;
  logic       last_beat;
  logic       packet_last;
  logic [5:0] eop_bytes;
  logic [5:0] needed_bytes;
  logic [4:0] tail_bytes;
  logic       short_frame;
  logic       write_beat;
  logic       finish_beat;
  logic [7:0] last_written;
  logic       marker_done;
  logic       slot_free;
  logic       job_set;

  assign beat_fire    = beat_valid && writer_ready;
  assign in_range     = current.store && !skipping && beats_left != 11'd0;
  assign boundary     = active && chunk_beat == 2'd0;
  assign to_tail      = chunks_left == 9'd1;
  assign new_chunk    = to_tail ? current.tail : next_inner;
  assign last_beat    = beats_left == 11'd1;
  assign packet_last  = skipping ? current.skip == 5'd1 : current.skip == 5'd0;
  assign eop_bytes    = beat_bytes == 5'd0 ? 6'd32 : 6'(beat_bytes);
  assign tail_bytes   = {current.tail_bytes, current.descriptor.payload_len[0]};
  assign needed_bytes = tail_bytes == 5'd0 ? 6'd32 : 6'(tail_bytes);
  assign short_frame  = beat_eop && in_range && (!last_beat || eop_bytes < needed_bytes);
  assign write_beat   = in_range && !short_frame;
  assign finish_beat  = in_range && (last_beat || short_frame);
  assign last_written = active ? current_chunk : current.head;

  always_comb begin
    if (!active) begin
      chunk_now = current.head;
    end else if (boundary) begin
      chunk_now = new_chunk;
    end else begin
      chunk_now = current_chunk;
    end
  end

  // buffer writes leave from registers, a cycle after the beat is taken.
  // the descriptor replaces the outer destination mac of the first beat
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      buf_write_en <= 1'b0;
    end else begin
      buf_write_en <= beat_fire && write_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_fire) begin
      buf_write_chunk <= chunk_now;
      buf_write_beat  <= chunk_beat;
      buf_write_data  <= active ? beat_data : {beat_data[255:48], 8'd0, descriptor_word(current.descriptor)};
    end
  end

  assign link_chain_en   = (beat_fire && write_beat && boundary) || (repair_pending && link_queue_room);
  assign link_chain_row  = repair_pending ? repair_row : current_chunk;
  assign link_chain_next = repair_pending ? repair_next : new_chunk;

  assign chunk_take_inner = phase_odd && chunk_first_valid && active && current.store
                            && inner_left != 9'd0 && !next_inner_valid;

  // next decision, straight from the update stage when the queue is empty
  assign marker_done     = loaded && !current.has_beats && (!job_hold || job_ready) && !repair_pending
                           && !trunc_mark;
  assign slot_free       = !loaded || marker_done || (beat_fire && beat_eop && packet_last);
  assign decision_pop    = slot_free && decision_count != '0;
  assign decision_bypass = slot_free && decision_count == '0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      loaded           <= 1'b0;
      active           <= 1'b0;
      skipping         <= 1'b0;
      next_inner_valid <= 1'b0;
      inner_left       <= 9'd0;
      repair_pending   <= 1'b0;
      trunc_pending    <= 1'b0;
      trunc_mark       <= 1'b0;
    end else begin
      if (slot_free) begin
        loaded   <= decision_count != '0 || decision_push;
        skipping <= 1'b0;
      end else if (beat_fire && beat_eop) begin
        skipping <= 1'b1;
      end
      if (chunk_take_inner) begin
        next_inner_valid <= 1'b1;
        inner_left       <= inner_left - 9'd1;
      end
      if (repair_pending && link_queue_room) begin
        repair_pending <= 1'b0;
      end
      if (issue_trunc) begin
        trunc_pending <= 1'b0;
      end
      if (r2_valid && r2_kind == OP_TRUNC) begin
        trunc_mark <= 1'b0;
      end

      if (beat_fire) begin
        active <= !beat_eop;
        if (beat_sop) begin
          inner_left <= in_range && current.chunks >= 9'd3 ? current.chunks - 9'd2 : 9'd0;
        end
        if (write_beat && boundary && !to_tail) begin
          next_inner_valid <= 1'b0;
        end
        if (short_frame) begin
          next_inner_valid <= 1'b0;
          inner_left       <= 9'd0;
          if (last_written != current.tail) begin
            repair_pending <= 1'b1;
          end
          if (!current.complete) begin
            trunc_pending <= 1'b1;
            trunc_mark    <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (decision_pop) begin
      current     <= decision_head;
      beats_left  <= decision_beats[decision_read];
      chunks_left <= decision_head.chunks - 9'd1;
    end else if (decision_bypass && decision_push) begin
      current     <= decision_in;
      beats_left  <= r2_header.beats[10:0];
      chunks_left <= r2_header.chunks[8:0] - 9'd1;
    end else if (beat_fire) begin
      if (in_range) begin
        beats_left <= beats_left - 11'd1;
      end
      if (write_beat && boundary) begin
        chunks_left <= chunks_left - 9'd1;
      end
      if (beat_eop && skipping) begin
        current.skip <= current.skip - 5'd1;
      end
    end
    if (slot_free) begin
      chunk_beat <= 2'd0;
    end else if (beat_fire) begin
      chunk_beat <= chunk_beat + 2'd1;
    end
    if (beat_fire && write_beat) begin
      current_chunk <= chunk_now;
    end
    if (chunk_take_inner) begin
      next_inner <= chunk_first;
    end
    if (beat_fire && short_frame) begin
      repair_row      <= last_written;
      repair_next     <= current.tail;
      trunc_op_slot   <= current.slot;
      trunc_op_serial <= current.serial;
    end
  end

  // A fragment that ends early may belong to a datagram that a later header has
  // already completed. Until its truncation op has passed the hole update, every
  // queued completion of that context is marked for discard at readout.
  logic [DECISION_DEPTH-1:0] mark_hit;
  logic                      current_hit;

  always_comb begin
    for (int e = 0; e < DECISION_DEPTH; e++) begin
      mark_hit[e] = trunc_mark && decision_mem[e].complete && decision_mem[e].slot == trunc_op_slot
                    && decision_mem[e].serial == trunc_op_serial;
    end
    current_hit = trunc_mark && current.complete && current.slot == trunc_op_slot
                  && current.serial == trunc_op_serial;
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < DECISION_DEPTH; e++) begin
      if (queue_write && decision_write == DECISION_BITS'(e)) begin
        decision_discard[e] <= 1'b0;
      end else if (mark_hit[e]) begin
        decision_discard[e] <= 1'b1;
      end
    end
    if (decision_pop) begin
      current_discard <= decision_discard[decision_read] || mark_hit[decision_read];
    end else if (decision_bypass && decision_push) begin
      current_discard <= 1'b0;
    end else if (current_hit) begin
      current_discard <= 1'b1;
    end
  end

  // truncation returns what the fragment reserved and did not link
  logic       unreserve_pending;
  logic [8:0] unreserve_left;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      unreserve_pending     <= 1'b0;
      chunk_unreserve_en    <= 1'b0;
      chunk_return_inner_en <= 1'b0;
    end else begin
      unreserve_pending     <= beat_fire && short_frame;
      chunk_unreserve_en    <= unreserve_pending;
      chunk_return_inner_en <= beat_fire && short_frame && (next_inner_valid || chunk_take_inner);
    end
    if (beat_fire && short_frame) begin
      unreserve_left <= chunks_left;
    end
    chunk_unreserve_count <= unreserve_left == 9'd0 ? 9'd0 : unreserve_left - 9'd1;
    chunk_return_inner    <= next_inner_valid ? next_inner : chunk_first;
  end

  // completion and release jobs
  assign job_set = (marker_done && current.marker)
                   || (beat_fire && finish_beat && current.complete)
                   || (beat_fire && beat_eop && !skipping && !current.store && current.marker);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      job_hold <= 1'b0;
    end else begin
      if (job_hold && job_ready) begin
        job_hold <= 1'b0;
      end
      if (job_set) begin
        job_hold <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (job_set) begin
      job_marker  <= current.marker;
      job_slot    <= current.slot;
      job_head    <= current.done_head;
      job_last    <= current.done_last;
      job_hit     <= current.done_hit;
      job_entry   <= current.done_entry;
      job_discard <= short_frame || current_discard || current_hit;
    end
  end

  assign job_valid = job_hold;

  // events, with a count of pulses owed where two sources meet in one cycle
  logic [1:0] abort_owed;
  logic [1:0] abort_sum;
  logic [4:0] badlen_owed;
  logic [4:0] badlen_sum;

  assign abort_sum  = abort_owed + 2'(w_ev_abort) + 2'(ro_abort_event);
  assign badlen_sum = badlen_owed + 5'(w_ev_badlen) + 5'(header_drop);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      abort_owed     <= 2'd0;
      badlen_owed    <= 5'd0;
      ev_reasm_abort <= 1'b0;
      ev_frag_badlen <= 1'b0;
    end else begin
      ev_reasm_abort <= abort_sum != 2'd0;
      abort_owed     <= abort_sum == 2'd0 ? 2'd0 : abort_sum - 2'd1;
      ev_frag_badlen <= badlen_sum != 5'd0;
      badlen_owed    <= badlen_sum == 5'd0 ? 5'd0 : badlen_sum - 5'd1;
    end
  end

  assign ev_frag_rx        = w_ev_rx;
  assign ev_frag_overlap   = w_ev_overlap;
  assign ev_frag_collision = w_ev_collision;
  assign ev_reasm_timeout  = w_ev_timeout;

endmodule
