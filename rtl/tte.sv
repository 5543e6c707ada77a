module tte #(
  parameter int HDR_BEATS = 5
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // ingress stream
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [4:0]   rx_bytes,
  input  logic [255:0] rx_data,
  output logic         rx_ready,

  // egress stream
  output logic         tx_valid,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [4:0]   tx_bytes,
  output logic [255:0] tx_data,
  output logic [23:0]  tx_meta,
  input  logic         tx_ready,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // tap
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // unit interconnect
  // Strip lengths and payload starts carry bits 2 and up, and the metadata
  // tx_meta's bits 20:0 (19:0 from the lookup); the units that make them say why.
  logic [6:0] active_contexts;
  logic advance;
  logic [4:0] al_bytes;
  logic [255:0] al_data;
  logic al_eop;
  logic [20:0] al_meta;
  logic al_sop;
  logic al_valid;
  logic [17:0] bist_bus;
  logic bist_run;
  logic [7:0] buf_desc_chunk;
  logic [38:0] buf_desc_data;
  logic buf_desc_grant;
  logic buf_desc_req;
  logic [1:0] buf_read_beat;
  logic [7:0] buf_read_chunk;
  logic [255:0] buf_read_data;
  logic buf_read_grant;
  logic buf_read_req;
  logic buf_read_valid;
  logic [1:0] buf_write_beat;
  logic [7:0] buf_write_chunk;
  logic [255:0] buf_write_data;
  logic buf_write_en;
  logic [7:0] buffer_bist_fail;
  logic [63:0] buffer_bist_fbit;
  logic [255:0] cfg_local_ip;
  logic [7:0] cfg_local_valid;
  logic [15:0] cfg_max_dgram;
  logic [15:0] cfg_timeout;
  logic chunk_bist_fail;
  logic [7:0] chunk_bist_fbit;
  logic [7:0] chunk_first;
  logic chunk_first_valid;
  logic [7:0] chunk_last;
  logic chunk_last_valid;
  logic [8:0] chunk_reserve_count;
  logic chunk_reserve_en;
  logic [7:0] chunk_return_head;
  logic chunk_return_head_en;
  logic [7:0] chunk_return_inner;
  logic chunk_return_inner_en;
  logic [7:0] chunk_return_tail;
  logic chunk_return_tail_en;
  logic chunk_sweep_done;
  logic chunk_take_head;
  logic chunk_take_inner;
  logic chunk_take_tail;
  logic [8:0] chunk_unreserve_count;
  logic chunk_unreserve_en;
  logic core_reset;
  logic cross_ack;
  logic [11:2] cross_addr;
  logic [31:0] cross_rdata;
  logic cross_req;
  logic [31:0] cross_wdata;
  logic cross_we;
  logic [63:0] ctx_busy;
  logic ctx_complete;
  logic ctx_create;
  logic ctx_kill;
  logic [5:0] ctx_update_slot;
  logic [63:0] ctx_valid;
  logic [5:0] dl_count;
  logic [255:0] dl_data;
  logic dl_eop;
  logic [4:0] dl_lo;
  logic [20:0] dl_meta;
  logic dl_sop;
  logic dl_take;
  logic dl_valid;
  logic ev_frag_badlen;
  logic ev_frag_collision;
  logic ev_frag_overlap;
  logic ev_frag_pass;
  logic ev_frag_rx;
  logic ev_lookup_miss;
  logic ev_not_tunnel;
  logic ev_reasm_abort;
  logic ev_reasm_done;
  logic ev_reasm_drop_miss;
  logic ev_reasm_timeout;
  logic ev_rx_pkt;
  logic ev_terminated;
  logic ev_too_deep;
  logic ev_tx_pkt;
  logic [4:0] fb_bytes;
  logic [255:0] fb_data;
  logic fb_eop;
  logic fb_ready;
  logic fb_sop;
  logic fb_valid;
  logic [8:0] fh_entry;
  logic [7:2] fh_first_strip;
  logic fh_hit;
  logic [15:0] fh_ip_id;
  logic [2:0] fh_local_idx;
  logic fh_mf;
  logic [12:0] fh_offset;
  logic [15:0] fh_payload_len;
  logic [6:2] fh_payload_start;
  logic [31:0] fh_src_ip;
  logic [5:0] fh_tag;
  logic [1:0] fh_ttype;
  logic fh_valid;
  logic frag_bist_fail;
  logic [7:0] frag_bist_fbit;
  logic [8:0] free_chunks;
  logic header_hold;
  logic init_done;
  logic job_discard;
  logic [8:0] job_entry;
  logic [7:0] job_head;
  logic job_hit;
  logic [7:0] job_last;
  logic job_marker;
  logic job_ready;
  logic [5:0] job_slot;
  logic job_valid;
  logic link_chain_en;
  logic [7:0] link_chain_next;
  logic [7:0] link_chain_row;
  logic link_left_en;
  logic [7:0] link_left_next;
  logic [7:0] link_left_row;
  logic [7:0] link_next;
  logic link_queue_room;
  logic link_right_en;
  logic [7:0] link_right_next;
  logic [7:0] link_right_row;
  logic [1:0] lookup_bist_fail;
  logic [15:0] lookup_bist_fbit;
  logic lookup_sweep_done;
  logic mbist_done;
  logic [11:0] mbist_mask;
  logic mbist_pass;
  logic [287:0] mbist_records;
  logic mbist_start;
  logic [7:2] pr_first_strip;
  logic [15:0] pr_ip_id;
  logic [55:0] pr_key;
  logic [2:0] pr_local_idx;
  logic pr_lookup;
  logic pr_mf;
  logic [12:0] pr_offset;
  logic [15:0] pr_payload_len;
  logic [6:2] pr_payload_start;
  logic pr_reasm;
  logic [4:0] pr_sop_ptr;
  logic [31:0] pr_src_ip;
  logic [2:0] pr_status;
  logic [7:2] pr_strip;
  logic [1:0] pr_ttype;
  logic pr_valid;
  logic reg_reset;
  logic release_arm;
  logic [5:0] release_arm_slot;
  logic [255:0] release_word;
  logic release_word_valid;
  logic res_frag;
  logic [4:1] res_lo;
  logic [19:0] res_meta;
  logic [4:0] res_start_ptr;
  logic res_valid;
  logic ro_abort_event;
  logic [255:0] ro_data;
  logic ro_eop;
  logic [4:0] ro_hi;
  logic ro_job_discard;
  logic [8:0] ro_job_entry;
  logic [7:0] ro_job_head;
  logic ro_job_hit;
  logic [7:0] ro_job_last;
  logic ro_job_ready;
  logic ro_job_valid;
  logic ro_link_grant;
  logic ro_link_req;
  logic [7:0] ro_link_row;
  logic ro_link_valid;
  logic [4:0] ro_lo;
  logic [20:0] ro_meta;
  logic ro_ready;
  logic [7:0] ro_release_chunk;
  logic ro_release_en;
  logic ro_skip;
  logic ro_sop;
  logic ro_valid;
  logic [4:0] rxq_bytes;
  logic [255:0] rxq_data;
  logic rxq_eop;
  logic [4:0] rxq_ptr;
  logic rxq_sop;
  logic rxq_valid;
  logic scrub_expire_live;
  logic scrub_link_grant;
  logic scrub_link_req;
  logic [7:0] scrub_link_row;
  logic scrub_link_valid;
  logic scrub_op_accept;
  logic scrub_op_release;
  logic [5:0] scrub_op_slot;
  logic scrub_op_valid;
  logic [7:0] scrub_release_chunk;
  logic scrub_release_en;
  logic tbl_ack;
  logic [7:0] tbl_index;
  logic [63:0] tbl_rdata;
  logic tbl_req;
  logic tbl_way;
  logic [63:0] tbl_wdata;
  logic tbl_we;

  // reset synchronizers
  // They stay in the reset path in test mode too. Their flip-flops are on the
  // scan chains, so scan still controls every reset, and in capture the
  // reset ports stay off the at-speed paths.
  logic core_rst_n_sync;
  logic reg_rst_n_sync;

  tte_sync u_core_reset_sync (
    .clk(core_clk),
    .d  (core_rst_n),
    .q  (core_rst_n_sync)
  );

  tte_sync u_reg_reset_sync (
    .clk(reg_clk),
    .d  (reg_rst_n),
    .q  (reg_rst_n_sync)
  );

  assign core_reset = !core_rst_n_sync;
  assign reg_reset = !reg_rst_n_sync;

  // the chains are stitched after placement
  assign scan_out = 8'd0;

  // rx_ready and register accesses wait for both sweeps
  assign init_done = lookup_sweep_done && chunk_sweep_done;

  tte_ingress u_ingress (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .init_done(init_done),
    .bist_run(bist_run),
    .rx_valid(rx_valid),
    .rx_sop(rx_sop),
    .rx_eop(rx_eop),
    .rx_bytes(rx_bytes),
    .rx_data(rx_data),
    .rx_ready(rx_ready),
    .rxq_valid(rxq_valid),
    .rxq_sop(rxq_sop),
    .rxq_eop(rxq_eop),
    .rxq_bytes(rxq_bytes),
    .rxq_data(rxq_data),
    .rxq_ptr(rxq_ptr),
    .res_valid(res_valid),
    .res_frag(res_frag),
    .res_start_ptr(res_start_ptr),
    .res_lo(res_lo),
    .res_meta(res_meta),
    .dl_valid(dl_valid),
    .dl_sop(dl_sop),
    .dl_eop(dl_eop),
    .dl_lo(dl_lo),
    .dl_count(dl_count),
    .dl_data(dl_data),
    .dl_meta(dl_meta),
    .dl_take(dl_take),
    .fb_valid(fb_valid),
    .fb_sop(fb_sop),
    .fb_eop(fb_eop),
    .fb_bytes(fb_bytes),
    .fb_data(fb_data),
    .fb_ready(fb_ready),
    .header_hold(header_hold),
    .ev_rx_pkt(ev_rx_pkt)
  );

  tte_parse #(.HDR_BEATS(HDR_BEATS)) u_parse (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .rxq_valid(rxq_valid),
    .rxq_sop(rxq_sop),
    .rxq_eop(rxq_eop),
    .rxq_bytes(rxq_bytes),
    .rxq_data(rxq_data),
    .rxq_ptr(rxq_ptr),
    .cfg_local_ip(cfg_local_ip),
    .cfg_local_valid(cfg_local_valid),
    .pr_key(pr_key),
    .pr_valid(pr_valid),
    .pr_lookup(pr_lookup),
    .pr_reasm(pr_reasm),
    .pr_status(pr_status),
    .pr_ttype(pr_ttype),
    .pr_strip(pr_strip),
    .pr_first_strip(pr_first_strip),
    .pr_sop_ptr(pr_sop_ptr),
    .pr_src_ip(pr_src_ip),
    .pr_ip_id(pr_ip_id),
    .pr_local_idx(pr_local_idx),
    .pr_offset(pr_offset),
    .pr_mf(pr_mf),
    .pr_payload_start(pr_payload_start),
    .pr_payload_len(pr_payload_len)
  );

  tte_lookup u_lookup (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .test_mode(test_mode),
    .bist_bus(bist_bus),
    .bist_run(bist_run),
    .pr_key(pr_key),
    .pr_valid(pr_valid),
    .pr_lookup(pr_lookup),
    .pr_reasm(pr_reasm),
    .pr_status(pr_status),
    .pr_ttype(pr_ttype),
    .pr_strip(pr_strip),
    .pr_first_strip(pr_first_strip),
    .pr_sop_ptr(pr_sop_ptr),
    .pr_src_ip(pr_src_ip),
    .pr_ip_id(pr_ip_id),
    .pr_local_idx(pr_local_idx),
    .pr_offset(pr_offset),
    .pr_mf(pr_mf),
    .pr_payload_start(pr_payload_start),
    .pr_payload_len(pr_payload_len),
    .tbl_req(tbl_req),
    .tbl_we(tbl_we),
    .tbl_way(tbl_way),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .lookup_sweep_done(lookup_sweep_done),
    .lookup_bist_fail(lookup_bist_fail),
    .lookup_bist_fbit(lookup_bist_fbit),
    .res_valid(res_valid),
    .res_frag(res_frag),
    .res_start_ptr(res_start_ptr),
    .res_lo(res_lo),
    .res_meta(res_meta),
    .fh_valid(fh_valid),
    .fh_src_ip(fh_src_ip),
    .fh_ip_id(fh_ip_id),
    .fh_local_idx(fh_local_idx),
    .fh_offset(fh_offset),
    .fh_mf(fh_mf),
    .fh_payload_start(fh_payload_start),
    .fh_payload_len(fh_payload_len),
    .fh_hit(fh_hit),
    .fh_entry(fh_entry),
    .fh_ttype(fh_ttype),
    .fh_tag(fh_tag),
    .fh_first_strip(fh_first_strip)
  );

  tte_realign u_realign (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .dl_valid(dl_valid),
    .dl_sop(dl_sop),
    .dl_eop(dl_eop),
    .dl_lo(dl_lo),
    .dl_count(dl_count),
    .dl_data(dl_data),
    .dl_meta(dl_meta),
    .dl_take(dl_take),
    .ro_valid(ro_valid),
    .ro_sop(ro_sop),
    .ro_eop(ro_eop),
    .ro_data(ro_data),
    .ro_lo(ro_lo),
    .ro_hi(ro_hi),
    .ro_skip(ro_skip),
    .ro_meta(ro_meta),
    .ro_ready(ro_ready),
    .advance(advance),
    .al_valid(al_valid),
    .al_sop(al_sop),
    .al_eop(al_eop),
    .al_bytes(al_bytes),
    .al_data(al_data),
    .al_meta(al_meta)
  );

  tte_egress u_egress (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .al_valid(al_valid),
    .al_sop(al_sop),
    .al_eop(al_eop),
    .al_bytes(al_bytes),
    .al_data(al_data),
    .al_meta(al_meta),
    .advance(advance),
    .tx_valid(tx_valid),
    .tx_sop(tx_sop),
    .tx_eop(tx_eop),
    .tx_bytes(tx_bytes),
    .tx_data(tx_data),
    .tx_meta(tx_meta),
    .tx_ready(tx_ready),
    .ev_tx_pkt(ev_tx_pkt),
    .ev_terminated(ev_terminated),
    .ev_lookup_miss(ev_lookup_miss),
    .ev_not_tunnel(ev_not_tunnel),
    .ev_too_deep(ev_too_deep),
    .ev_frag_pass(ev_frag_pass)
  );

  tte_frag u_frag (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .test_mode(test_mode),
    .bist_bus(bist_bus),
    .cfg_max_dgram(cfg_max_dgram),
    .fh_valid(fh_valid),
    .fh_src_ip(fh_src_ip),
    .fh_ip_id(fh_ip_id),
    .fh_local_idx(fh_local_idx),
    .fh_offset(fh_offset),
    .fh_mf(fh_mf),
    .fh_payload_start(fh_payload_start),
    .fh_payload_len(fh_payload_len),
    .fh_hit(fh_hit),
    .fh_entry(fh_entry),
    .fh_ttype(fh_ttype),
    .fh_tag(fh_tag),
    .fh_first_strip(fh_first_strip),
    .fb_valid(fb_valid),
    .fb_sop(fb_sop),
    .fb_eop(fb_eop),
    .fb_bytes(fb_bytes),
    .fb_data(fb_data),
    .fb_ready(fb_ready),
    .header_hold(header_hold),
    .chunk_take_head(chunk_take_head),
    .chunk_take_tail(chunk_take_tail),
    .chunk_take_inner(chunk_take_inner),
    .chunk_first(chunk_first),
    .chunk_last(chunk_last),
    .chunk_first_valid(chunk_first_valid),
    .chunk_last_valid(chunk_last_valid),
    .chunk_return_head_en(chunk_return_head_en),
    .chunk_return_head(chunk_return_head),
    .chunk_return_tail_en(chunk_return_tail_en),
    .chunk_return_tail(chunk_return_tail),
    .chunk_return_inner_en(chunk_return_inner_en),
    .chunk_return_inner(chunk_return_inner),
    .chunk_reserve_en(chunk_reserve_en),
    .chunk_reserve_count(chunk_reserve_count),
    .chunk_unreserve_en(chunk_unreserve_en),
    .chunk_unreserve_count(chunk_unreserve_count),
    .free_chunks(free_chunks),
    .link_left_en(link_left_en),
    .link_left_row(link_left_row),
    .link_left_next(link_left_next),
    .link_right_en(link_right_en),
    .link_right_row(link_right_row),
    .link_right_next(link_right_next),
    .link_chain_en(link_chain_en),
    .link_chain_row(link_chain_row),
    .link_chain_next(link_chain_next),
    .link_queue_room(link_queue_room),
    .job_valid(job_valid),
    .job_marker(job_marker),
    .job_slot(job_slot),
    .job_head(job_head),
    .job_last(job_last),
    .job_hit(job_hit),
    .job_entry(job_entry),
    .job_discard(job_discard),
    .job_ready(job_ready),
    .buf_write_en(buf_write_en),
    .buf_write_chunk(buf_write_chunk),
    .buf_write_beat(buf_write_beat),
    .buf_write_data(buf_write_data),
    .ctx_valid(ctx_valid),
    .ctx_busy(ctx_busy),
    .ctx_create(ctx_create),
    .ctx_complete(ctx_complete),
    .ctx_kill(ctx_kill),
    .ctx_update_slot(ctx_update_slot),
    .scrub_op_valid(scrub_op_valid),
    .scrub_op_release(scrub_op_release),
    .scrub_op_slot(scrub_op_slot),
    .scrub_op_accept(scrub_op_accept),
    .scrub_expire_live(scrub_expire_live),
    .release_word_valid(release_word_valid),
    .release_word(release_word),
    .ro_abort_event(ro_abort_event),
    .ev_frag_rx(ev_frag_rx),
    .ev_frag_overlap(ev_frag_overlap),
    .ev_frag_badlen(ev_frag_badlen),
    .ev_frag_collision(ev_frag_collision),
    .ev_reasm_abort(ev_reasm_abort),
    .ev_reasm_timeout(ev_reasm_timeout),
    .frag_bist_fail(frag_bist_fail),
    .frag_bist_fbit(frag_bist_fbit)
  );

  tte_chunk u_chunk (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .test_mode(test_mode),
    .bist_bus(bist_bus),
    .chunk_take_head(chunk_take_head),
    .chunk_take_tail(chunk_take_tail),
    .chunk_take_inner(chunk_take_inner),
    .chunk_first(chunk_first),
    .chunk_last(chunk_last),
    .chunk_first_valid(chunk_first_valid),
    .chunk_last_valid(chunk_last_valid),
    .chunk_return_head_en(chunk_return_head_en),
    .chunk_return_head(chunk_return_head),
    .chunk_return_tail_en(chunk_return_tail_en),
    .chunk_return_tail(chunk_return_tail),
    .chunk_return_inner_en(chunk_return_inner_en),
    .chunk_return_inner(chunk_return_inner),
    .chunk_reserve_en(chunk_reserve_en),
    .chunk_reserve_count(chunk_reserve_count),
    .chunk_unreserve_en(chunk_unreserve_en),
    .chunk_unreserve_count(chunk_unreserve_count),
    .ro_release_en(ro_release_en),
    .ro_release_chunk(ro_release_chunk),
    .scrub_release_en(scrub_release_en),
    .scrub_release_chunk(scrub_release_chunk),
    .free_chunks(free_chunks),
    .link_left_en(link_left_en),
    .link_left_row(link_left_row),
    .link_left_next(link_left_next),
    .link_right_en(link_right_en),
    .link_right_row(link_right_row),
    .link_right_next(link_right_next),
    .link_chain_en(link_chain_en),
    .link_chain_row(link_chain_row),
    .link_chain_next(link_chain_next),
    .link_queue_room(link_queue_room),
    .ro_link_req(ro_link_req),
    .ro_link_row(ro_link_row),
    .ro_link_grant(ro_link_grant),
    .ro_link_valid(ro_link_valid),
    .scrub_link_req(scrub_link_req),
    .scrub_link_row(scrub_link_row),
    .scrub_link_grant(scrub_link_grant),
    .scrub_link_valid(scrub_link_valid),
    .link_next(link_next),
    .job_valid(job_valid),
    .job_marker(job_marker),
    .job_slot(job_slot),
    .job_head(job_head),
    .job_last(job_last),
    .job_hit(job_hit),
    .job_entry(job_entry),
    .job_discard(job_discard),
    .job_ready(job_ready),
    .ro_job_valid(ro_job_valid),
    .ro_job_head(ro_job_head),
    .ro_job_last(ro_job_last),
    .ro_job_hit(ro_job_hit),
    .ro_job_entry(ro_job_entry),
    .ro_job_discard(ro_job_discard),
    .ro_job_ready(ro_job_ready),
    .release_arm(release_arm),
    .release_arm_slot(release_arm_slot),
    .chunk_sweep_done(chunk_sweep_done),
    .chunk_bist_fail(chunk_bist_fail),
    .chunk_bist_fbit(chunk_bist_fbit)
  );

  tte_buffer u_buffer (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .test_mode(test_mode),
    .bist_bus(bist_bus),
    .buf_write_en(buf_write_en),
    .buf_write_chunk(buf_write_chunk),
    .buf_write_beat(buf_write_beat),
    .buf_write_data(buf_write_data),
    .buf_desc_req(buf_desc_req),
    .buf_desc_chunk(buf_desc_chunk),
    .buf_desc_grant(buf_desc_grant),
    .buf_desc_data(buf_desc_data),
    .buf_read_req(buf_read_req),
    .buf_read_chunk(buf_read_chunk),
    .buf_read_beat(buf_read_beat),
    .buf_read_grant(buf_read_grant),
    .buf_read_valid(buf_read_valid),
    .buf_read_data(buf_read_data),
    .buffer_bist_fail(buffer_bist_fail),
    .buffer_bist_fbit(buffer_bist_fbit)
  );

  tte_readout u_readout (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .ro_job_valid(ro_job_valid),
    .ro_job_head(ro_job_head),
    .ro_job_last(ro_job_last),
    .ro_job_hit(ro_job_hit),
    .ro_job_entry(ro_job_entry),
    .ro_job_discard(ro_job_discard),
    .ro_job_ready(ro_job_ready),
    .ro_link_req(ro_link_req),
    .ro_link_row(ro_link_row),
    .ro_link_grant(ro_link_grant),
    .ro_link_valid(ro_link_valid),
    .link_next(link_next),
    .buf_desc_req(buf_desc_req),
    .buf_desc_chunk(buf_desc_chunk),
    .buf_desc_grant(buf_desc_grant),
    .buf_desc_data(buf_desc_data),
    .buf_read_req(buf_read_req),
    .buf_read_chunk(buf_read_chunk),
    .buf_read_beat(buf_read_beat),
    .buf_read_grant(buf_read_grant),
    .buf_read_valid(buf_read_valid),
    .buf_read_data(buf_read_data),
    .ro_release_en(ro_release_en),
    .ro_release_chunk(ro_release_chunk),
    .ro_valid(ro_valid),
    .ro_sop(ro_sop),
    .ro_eop(ro_eop),
    .ro_data(ro_data),
    .ro_lo(ro_lo),
    .ro_hi(ro_hi),
    .ro_skip(ro_skip),
    .ro_meta(ro_meta),
    .ro_ready(ro_ready),
    .ev_reasm_done(ev_reasm_done),
    .ev_reasm_drop_miss(ev_reasm_drop_miss),
    .ro_abort_event(ro_abort_event)
  );

  tte_scrub u_scrub (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .cfg_timeout(cfg_timeout),
    .ctx_valid(ctx_valid),
    .ctx_busy(ctx_busy),
    .ctx_create(ctx_create),
    .ctx_complete(ctx_complete),
    .ctx_kill(ctx_kill),
    .ctx_update_slot(ctx_update_slot),
    .scrub_op_valid(scrub_op_valid),
    .scrub_op_release(scrub_op_release),
    .scrub_op_slot(scrub_op_slot),
    .scrub_op_accept(scrub_op_accept),
    .scrub_expire_live(scrub_expire_live),
    .release_word_valid(release_word_valid),
    .release_word(release_word),
    .release_arm(release_arm),
    .release_arm_slot(release_arm_slot),
    .scrub_link_req(scrub_link_req),
    .scrub_link_row(scrub_link_row),
    .scrub_link_grant(scrub_link_grant),
    .scrub_link_valid(scrub_link_valid),
    .link_next(link_next),
    .scrub_release_en(scrub_release_en),
    .scrub_release_chunk(scrub_release_chunk),
    .active_contexts(active_contexts)
  );

  tte_regs u_regs (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .init_done(init_done),
    .bist_run(bist_run),
    .cross_req(cross_req),
    .cross_we(cross_we),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata),
    .cfg_local_ip(cfg_local_ip),
    .cfg_local_valid(cfg_local_valid),
    .cfg_max_dgram(cfg_max_dgram),
    .cfg_timeout(cfg_timeout),
    .tbl_req(tbl_req),
    .tbl_we(tbl_we),
    .tbl_way(tbl_way),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .ev_rx_pkt(ev_rx_pkt),
    .ev_tx_pkt(ev_tx_pkt),
    .ev_terminated(ev_terminated),
    .ev_lookup_miss(ev_lookup_miss),
    .ev_not_tunnel(ev_not_tunnel),
    .ev_too_deep(ev_too_deep),
    .ev_frag_pass(ev_frag_pass),
    .ev_frag_rx(ev_frag_rx),
    .ev_reasm_done(ev_reasm_done),
    .ev_frag_overlap(ev_frag_overlap),
    .ev_frag_badlen(ev_frag_badlen),
    .ev_frag_collision(ev_frag_collision),
    .ev_reasm_abort(ev_reasm_abort),
    .ev_reasm_timeout(ev_reasm_timeout),
    .ev_reasm_drop_miss(ev_reasm_drop_miss),
    .free_chunks(free_chunks),
    .active_contexts(active_contexts)
  );

  tte_regport u_regport (
    .reg_clk(reg_clk),
    .reg_reset(reg_reset),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .cross_req(cross_req),
    .cross_we(cross_we),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata)
  );

  tte_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_start(mbist_start),
    .mbist_mask(mbist_mask),
    .mbist_done(mbist_done),
    .mbist_pass(mbist_pass),
    .mbist_records(mbist_records)
  );

  tte_mbist u_mbist (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .mbist_start(mbist_start),
    .mbist_mask(mbist_mask),
    .buffer_bist_fail(buffer_bist_fail),
    .buffer_bist_fbit(buffer_bist_fbit),
    .lookup_bist_fail(lookup_bist_fail),
    .lookup_bist_fbit(lookup_bist_fbit),
    .frag_bist_fail(frag_bist_fail),
    .frag_bist_fbit(frag_bist_fbit),
    .chunk_bist_fail(chunk_bist_fail),
    .chunk_bist_fbit(chunk_bist_fbit),
    .bist_bus(bist_bus),
    .bist_run(bist_run),
    .mbist_done(mbist_done),
    .mbist_pass(mbist_pass),
    .mbist_records(mbist_records)
  );
endmodule
