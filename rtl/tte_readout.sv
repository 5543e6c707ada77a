module tte_readout (
  input  logic         core_clk,
  input  logic         core_reset,

  input  logic         ro_job_valid,
  input  logic [7:0]   ro_job_head,
  input  logic [7:0]   ro_job_last,
  input  logic         ro_job_hit,
  input  logic [8:0]   ro_job_entry,
  input  logic         ro_job_discard,
  output logic         ro_job_ready,

  output logic         ro_link_req,
  output logic [7:0]   ro_link_row,
  input  logic         ro_link_grant,
  input  logic         ro_link_valid,
  input  logic [7:0]   link_next,

  output logic         buf_desc_req,
  output logic [7:0]   buf_desc_chunk,
  input  logic         buf_desc_grant,
  input  logic [38:0]  buf_desc_data,

  output logic         buf_read_req,
  output logic [7:0]   buf_read_chunk,
  output logic [1:0]   buf_read_beat,
  input  logic         buf_read_grant,
  input  logic         buf_read_valid,
  input  logic [255:0] buf_read_data,

  output logic         ro_release_en,
  output logic [7:0]   ro_release_chunk,

  output logic         ro_valid,
  output logic         ro_sop,
  output logic         ro_eop,
  output logic [255:0] ro_data,
  output logic [4:0]   ro_lo,
  output logic [4:0]   ro_hi,
  output logic         ro_skip,
  output logic [20:0]  ro_meta,
  input  logic         ro_ready,

  output logic         ev_reasm_done,
  output logic         ev_reasm_drop_miss,
  output logic         ro_abort_event
);

  // completion queue
  logic [7:0] queue_head    [8];
  logic [7:0] queue_last    [8];
  logic       queue_hit     [8];
  logic [8:0] queue_entry   [8];
  logic       queue_discard [8];
  logic [2:0] queue_read;
  logic [2:0] queue_write;
  logic [3:0] queue_count;
  logic       queue_take;

  assign ro_job_ready = queue_count != 4'd8;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      queue_read  <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (ro_job_valid && ro_job_ready) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_take) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + 4'(ro_job_valid && ro_job_ready) - 4'(queue_take);
    end
  end

  always_ff @(posedge core_clk) begin
    if (ro_job_valid && ro_job_ready) begin
      queue_head[queue_write]    <= ro_job_head;
      queue_last[queue_write]    <= ro_job_last;
      queue_hit[queue_write]     <= ro_job_hit;
      queue_entry[queue_write]   <= ro_job_entry;
      queue_discard[queue_write] <= ro_job_discard;
    end
  end

  // events
  // a hit job counts when its last beat is read, any other job when it is taken.
  // a miss is not taken in the cycle in which a fully stripped hit job counts its
  // own miss, so that the two do not share one drop_miss pulse.
  logic job_done;
  logic job_void;
  logic queue_miss;

  assign queue_miss = !queue_discard[queue_read] && !queue_hit[queue_read];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ev_reasm_done      <= 1'b0;
      ev_reasm_drop_miss <= 1'b0;
      ro_abort_event     <= 1'b0;
    end else begin
      ev_reasm_done      <= job_done;
      ev_reasm_drop_miss <= job_void || (queue_take && queue_miss);
      ro_abort_event     <= queue_take && queue_discard[queue_read];
    end
  end

  // chain walkers
  // jobs alternate between two walkers so that one walker's link read overlaps the
  // other's. each walker fills its own lane, and the lanes are drained in job order.
  // a returned link is used straight from the link capture register, so a walker
  // moves one chunk every two cycles.
  logic       dispatch;
  logic       walk_busy    [2];
  logic       walk_ready   [2];
  logic       walk_head    [2];
  logic       walk_drop    [2];
  logic [7:0] walk_chunk   [2];
  logic [7:0] walk_last    [2];
  logic [8:0] walk_entry   [2];
  logic       walk_return  [2];
  logic       walk_have    [2];
  logic [7:0] walk_current [2];
  logic       walk_final   [2];
  logic       walk_room    [2];
  logic       walk_want    [2];
  logic       walk_step    [2];
  logic       walk_free    [2];
  logic       link_pick;
  logic       link_prefer;
  logic       link_owner_q;
  logic       link_owner_qq;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      walk_return[w]  = ro_link_valid && link_owner_qq == 1'(w);
      walk_have[w]    = walk_ready[w] || walk_return[w];
      walk_current[w] = walk_return[w] ? link_next : walk_chunk[w];
      walk_final[w]   = walk_current[w] == walk_last[w];
      walk_want[w]    = walk_have[w] && !walk_final[w] && walk_room[w];
      walk_free[w]    = !walk_busy[w] || (walk_have[w] && walk_final[w] && walk_room[w]);
    end
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      walk_step[w] = walk_have[w] && walk_room[w]
                     && (walk_final[w] || (ro_link_grant && link_pick == 1'(w)));
    end
  end

  assign queue_take  = queue_count != 4'd0 && walk_free[dispatch] && !(job_void && queue_miss);
  assign link_pick   = walk_want[link_prefer] ? link_prefer : !link_prefer;
  assign ro_link_req = walk_want[0] || walk_want[1];
  assign ro_link_row = walk_current[link_pick];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      dispatch      <= 1'b0;
      link_prefer   <= 1'b0;
      link_owner_q  <= 1'b0;
      link_owner_qq <= 1'b0;
    end else begin
      if (queue_take) begin
        dispatch <= !dispatch;
      end
      if (ro_link_grant) begin
        link_prefer <= !link_pick;
      end
      link_owner_q  <= link_pick;
      link_owner_qq <= link_owner_q;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int w = 0; w < 2; w++) begin
      if (core_reset) begin
        walk_busy[w]  <= 1'b0;
        walk_ready[w] <= 1'b0;
      end else begin
        if (walk_return[w]) begin
          walk_ready[w] <= 1'b1;
        end
        if (walk_step[w]) begin
          walk_ready[w] <= 1'b0;
          if (walk_final[w]) begin
            walk_busy[w] <= 1'b0;
          end
        end
        if (queue_take && dispatch == 1'(w)) begin
          walk_busy[w]  <= 1'b1;
          walk_ready[w] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int w = 0; w < 2; w++) begin
      if (walk_step[w]) begin
        walk_head[w] <= 1'b0;
      end
      if (walk_return[w]) begin
        walk_chunk[w] <= link_next;
      end
      if (queue_take && dispatch == 1'(w)) begin
        walk_head[w]  <= 1'b1;
        walk_drop[w]  <= queue_discard[queue_read] || !queue_hit[queue_read];
        walk_chunk[w] <= queue_head[queue_read];
        walk_last[w]  <= queue_last[queue_read];
        walk_entry[w] <= queue_entry[queue_read];
      end
    end
  end

  // walker lanes, four chunks each, lane w in slots 4w to 4w+3
  logic [7:0] lane_chunk [8];
  logic       lane_last  [8];
  logic       lane_head  [8];
  logic       lane_drop  [8];
  logic [8:0] lane_entry [8];
  logic [1:0] lane_write [2];
  logic [1:0] lane_read  [2];
  logic [2:0] lane_count [2];
  logic       turn;
  logic [2:0] front;
  logic       front_valid;
  logic       desc_take;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      walk_room[w] = lane_count[w] != 3'd4;
    end
  end

  assign front       = {turn, lane_read[turn]};
  assign front_valid = lane_count[turn] != 3'd0;

  always_ff @(posedge core_clk) begin
    for (int w = 0; w < 2; w++) begin
      if (core_reset) begin
        lane_write[w] <= 2'd0;
        lane_read[w]  <= 2'd0;
        lane_count[w] <= 3'd0;
      end else begin
        if (walk_step[w]) begin
          lane_write[w] <= lane_write[w] + 2'd1;
        end
        if (desc_take && turn == 1'(w)) begin
          lane_read[w] <= lane_read[w] + 2'd1;
        end
        lane_count[w] <= lane_count[w] + 3'(walk_step[w]) - 3'(desc_take && turn == 1'(w));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int w = 0; w < 2; w++) begin
      if (walk_step[w]) begin
        lane_chunk[{1'(w), lane_write[w]}] <= walk_current[w];
        lane_last[{1'(w), lane_write[w]}]  <= walk_final[w];
        lane_head[{1'(w), lane_write[w]}]  <= walk_head[w];
        lane_drop[{1'(w), lane_write[w]}]  <= walk_drop[w];
        lane_entry[{1'(w), lane_write[w]}] <= walk_entry[w];
      end
    end
  end

  // descriptor reads
  // beat 0 of every chunk is read on the descriptor port, also where the chunk turns out
  // to continue a fragment. a chunk enters its lane in the cycle its link read is
  // granted, and these stages outlast the link read, so the link is captured before the
  // chunk can be freed.
  logic [2:0]  header_count;
  logic        header_credit;
  logic        desc_q;
  logic        desc_qq;
  logic        desc_qqq;
  logic [7:0]  desc_chunk_q;
  logic [7:0]  desc_chunk_qq;
  logic [7:0]  desc_chunk_qqq;
  logic        desc_last_q;
  logic        desc_last_qq;
  logic        desc_last_qqq;
  logic        desc_head_q;
  logic        desc_head_qq;
  logic        desc_head_qqq;
  logic        desc_drop_q;
  logic        desc_drop_qq;
  logic        desc_drop_qqq;
  logic [8:0]  desc_entry_q;
  logic [8:0]  desc_entry_qq;
  logic [8:0]  desc_entry_qqq;

  assign header_credit  = header_count + 3'(desc_q) + 3'(desc_qq) + 3'(desc_qqq) < 3'd4;
  assign buf_desc_req   = front_valid && header_credit && !lane_drop[front];
  assign buf_desc_chunk = lane_chunk[front];
  assign desc_take      = front_valid && header_credit && (lane_drop[front] || buf_desc_grant);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      turn     <= 1'b0;
      desc_q   <= 1'b0;
      desc_qq  <= 1'b0;
      desc_qqq <= 1'b0;
    end else begin
      if (desc_take && lane_last[front]) begin
        turn <= !turn;
      end
      desc_q   <= desc_take;
      desc_qq  <= desc_q;
      desc_qqq <= desc_qq;
    end
    desc_chunk_q   <= lane_chunk[front];
    desc_last_q    <= lane_last[front];
    desc_head_q    <= lane_head[front];
    desc_drop_q    <= lane_drop[front];
    desc_entry_q   <= lane_entry[front];
    desc_chunk_qq  <= desc_chunk_q;
    desc_last_qq   <= desc_last_q;
    desc_head_qq   <= desc_head_q;
    desc_drop_qq   <= desc_drop_q;
    desc_entry_qq  <= desc_entry_q;
    desc_chunk_qqq <= desc_chunk_qq;
    desc_last_qqq  <= desc_last_qq;
    desc_head_qqq  <= desc_head_qq;
    desc_drop_qqq  <= desc_drop_qq;
    desc_entry_qqq <= desc_entry_qq;
  end

  // descriptor fields of beat 0
  logic [6:0]  desc_start;
  logic [15:0] desc_length;
  logic [7:0]  desc_strip;
  logic [16:0] frame_end_in;
  logic [11:0] frame_beats_in;
  logic [8:0]  strip_in;
  logic [7:0]  pass_in;

  assign desc_start     = buf_desc_data[6:0];
  assign desc_length    = buf_desc_data[22:7];
  assign desc_strip     = buf_desc_data[30:23];
  assign frame_end_in   = 17'(desc_start) + 17'(desc_length);
  assign frame_beats_in = 12'((18'(frame_end_in) + 18'd31) >> 5);
  assign strip_in       = 9'(desc_start) + (desc_head_qqq ? 9'(desc_strip) : 9'd0);

  // for the head, the strip left over beyond its payload. for a later fragment,
  // its payload length, saturated above any strip.
  always_comb begin
    if (desc_head_qqq) begin
      pass_in = 16'(desc_strip) > desc_length ? desc_strip - desc_length[7:0] : 8'd0;
    end else begin
      pass_in = desc_length > 16'd255 ? 8'd255 : desc_length[7:0];
    end
  end

  // header queue
  logic [7:0]  header_chunk     [4];
  logic        header_last      [4];
  logic        header_head      [4];
  logic        header_drop      [4];
  logic [8:0]  header_entry     [4];
  logic [8:0]  header_strip     [4];
  logic [7:0]  header_pass      [4];
  logic [16:0] header_frame_end [4];
  logic [11:0] header_beats     [4];
  logic [1:0]  header_ttype     [4];
  logic [5:0]  header_tag       [4];
  logic [1:0]  header_read;
  logic [1:0]  header_write;
  logic        header_pop;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      header_read  <= 2'd0;
      header_write <= 2'd0;
      header_count <= 3'd0;
    end else begin
      if (desc_qqq) begin
        header_write <= header_write + 2'd1;
      end
      if (header_pop) begin
        header_read <= header_read + 2'd1;
      end
      header_count <= header_count + 3'(desc_qqq) - 3'(header_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (desc_qqq) begin
      header_chunk[header_write]     <= desc_chunk_qqq;
      header_last[header_write]      <= desc_last_qqq;
      header_head[header_write]      <= desc_head_qqq;
      header_drop[header_write]      <= desc_drop_qqq;
      header_entry[header_write]     <= desc_entry_qqq;
      header_strip[header_write]     <= strip_in;
      header_pass[header_write]      <= pass_in;
      header_frame_end[header_write] <= frame_end_in;
      header_beats[header_write]     <= frame_beats_in;
      header_ttype[header_write]     <= buf_desc_data[32:31];
      header_tag[header_write]       <= buf_desc_data[38:33];
    end
  end

  // chunk being read
  logic        part_valid;
  logic [7:0]  part_chunk;
  logic [1:0]  part_beat;
  logic [1:0]  part_end;
  logic        part_reads;
  logic        part_final;
  logic [11:2] part_base;
  logic        part_done;

  // fragment and job being read
  logic [11:0] beats_left;
  logic [8:0]  strip;
  logic [7:0]  strip_left;
  logic [16:0] frame_end;
  logic [1:0]  meta_ttype;
  logic [5:0]  meta_tag;
  logic [8:0]  meta_entry;
  logic        started;

  // next chunk from the header queue
  // beat 0 of a fragment lies inside the outer headers, so only the descriptor port reads it
  logic        next_fresh;
  logic [11:0] next_span;

  assign next_fresh = header_head[header_read] || beats_left == 12'd0;
  assign next_span  = next_fresh ? header_beats[header_read] : beats_left;
  assign header_pop = header_count != 3'd0 && (!part_valid || part_done);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      part_valid <= 1'b0;
      beats_left <= 12'd0;
    end else begin
      if (part_done) begin
        part_valid <= 1'b0;
      end
      if (header_pop) begin
        part_valid <= 1'b1;
        if (header_drop[header_read] || next_span <= 12'd4) begin
          beats_left <= 12'd0;
        end else begin
          beats_left <= next_span - 12'd4;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (buf_read_grant) begin
      part_beat <= part_beat + 2'd1;
    end
    if (header_pop) begin
      part_chunk <= header_chunk[header_read];
      part_beat  <= next_fresh ? 2'd1 : 2'd0;
      part_end   <= next_span >= 12'd4 ? 2'd3 : 2'(next_span - 12'd1);
      part_reads <= !header_drop[header_read] && next_span > (next_fresh ? 12'd1 : 12'd0);
      part_final <= header_last[header_read];
      part_base  <= next_fresh ? 10'd0 : part_base + 10'd1;
      if (next_fresh) begin
        frame_end <= header_frame_end[header_read];
      end

      // strip carried across fragments
      if (header_head[header_read]) begin
        strip      <= header_strip[header_read];
        strip_left <= header_pass[header_read];
      end else if (next_fresh) begin
        strip      <= header_strip[header_read] + 9'(strip_left);
        strip_left <= strip_left > header_pass[header_read] ? strip_left - header_pass[header_read] : 8'd0;
      end

      if (header_head[header_read]) begin
        meta_ttype <= header_ttype[header_read];
        meta_tag   <= header_tag[header_read];
        meta_entry <= header_entry[header_read];
      end
    end
  end

  // byte range of a beat, set when its read is issued
  logic [16:0] beat_base;
  logic [16:0] beat_top;
  logic        range_empty;
  logic [4:0]  range_lo;
  logic [4:0]  range_hi;
  logic        range_eop;

  always_comb begin
    beat_base   = {part_base, part_beat, 5'd0};
    beat_top    = beat_base + 17'd31;
    range_empty = 17'(strip) > beat_top || 17'(strip) >= frame_end;
    range_lo    = 17'(strip) > beat_base ? 5'(17'(strip) - beat_base) : 5'd0;
    range_hi    = frame_end - 17'd1 >= beat_top ? 5'd31 : 5'(frame_end - 17'd1 - beat_base);
    range_eop   = part_final && frame_end <= beat_top + 17'd1;
  end

  // beat reads, one credit for each output slot
  // Five slots cover the three cycles of buffer read latency and the beat being
  // sent, so reads can be issued every cycle while the egress takes them.
  localparam int OUT_DEPTH = 5;

  logic [2:0] fifo_count;
  logic       read_q;
  logic       read_qq;
  logic       read_qqq;
  logic       credit_ok;

  assign credit_ok      = fifo_count + 3'(read_q) + 3'(read_qq) + 3'(read_qqq) < 3'(OUT_DEPTH);
  assign buf_read_req   = part_valid && part_reads && credit_ok;
  assign buf_read_chunk = part_chunk;
  assign buf_read_beat  = part_beat;
  assign part_done      = part_valid && (!part_reads || (buf_read_grant && part_beat == part_end));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      started       <= 1'b0;
      ro_release_en <= 1'b0;
      job_done      <= 1'b0;
      job_void      <= 1'b0;
    end else begin
      if (buf_read_grant && !range_empty) begin
        started <= !range_eop;
      end
      ro_release_en <= part_done;
      job_done      <= buf_read_grant && range_eop && !range_empty;
      job_void      <= buf_read_grant && range_eop && range_empty;
    end
    ro_release_chunk <= part_chunk;
  end

  // read tags aligned with the buffer return
  logic        tag_push_q;
  logic        tag_push_qq;
  logic        tag_push_qqq;
  logic        tag_sop_q;
  logic        tag_sop_qq;
  logic        tag_sop_qqq;
  logic        tag_eop_q;
  logic        tag_eop_qq;
  logic        tag_eop_qqq;
  logic [4:0]  tag_lo_q;
  logic [4:0]  tag_lo_qq;
  logic [4:0]  tag_lo_qqq;
  logic [4:0]  tag_hi_q;
  logic [4:0]  tag_hi_qq;
  logic [4:0]  tag_hi_qqq;
  logic [16:0] tag_meta_q;
  logic [16:0] tag_meta_qq;
  logic [16:0] tag_meta_qqq;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_q   <= 1'b0;
      read_qq  <= 1'b0;
      read_qqq <= 1'b0;
    end else begin
      read_q   <= buf_read_grant;
      read_qq  <= read_q;
      read_qqq <= read_qq;
    end
    tag_push_q   <= !range_empty;
    tag_sop_q    <= !started;
    tag_eop_q    <= range_eop;
    tag_lo_q     <= range_lo;
    tag_hi_q     <= range_hi;
    tag_meta_q   <= {meta_tag, meta_entry, meta_ttype};
    tag_push_qq  <= tag_push_q;
    tag_sop_qq   <= tag_sop_q;
    tag_eop_qq   <= tag_eop_q;
    tag_lo_qq    <= tag_lo_q;
    tag_hi_qq    <= tag_hi_q;
    tag_meta_qq  <= tag_meta_q;
    tag_push_qqq <= tag_push_qq;
    tag_sop_qqq  <= tag_sop_qq;
    tag_eop_qqq  <= tag_eop_qq;
    tag_lo_qqq   <= tag_lo_qq;
    tag_hi_qqq   <= tag_hi_qq;
    tag_meta_qqq <= tag_meta_qq;
  end

  // output queue
  logic [255:0] out_data [OUT_DEPTH];
  logic [4:0]   out_lo   [OUT_DEPTH];
  logic [4:0]   out_hi   [OUT_DEPTH];
  logic         out_sop  [OUT_DEPTH];
  logic         out_eop  [OUT_DEPTH];
  logic [16:0]  out_meta [OUT_DEPTH];
  logic [2:0]   out_read;
  logic [2:0]   out_write;
  logic         push;
  logic         out_pop;

  assign push    = buf_read_valid && tag_push_qqq;
  assign out_pop = ro_valid && ro_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_read   <= 3'd0;
      out_write  <= 3'd0;
      fifo_count <= 3'd0;
    end else begin
      if (push) begin
        out_write <= out_write == 3'(OUT_DEPTH - 1) ? 3'd0 : out_write + 3'd1;
      end
      if (out_pop) begin
        out_read <= out_read == 3'(OUT_DEPTH - 1) ? 3'd0 : out_read + 3'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(out_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      out_data[out_write] <= buf_read_data;
      out_lo[out_write]   <= tag_lo_qqq;
      out_hi[out_write]   <= tag_hi_qqq;
      out_sop[out_write]  <= tag_sop_qqq;
      out_eop[out_write]  <= tag_eop_qqq;
      out_meta[out_write] <= tag_meta_qqq;
    end
  end

  assign ro_valid = fifo_count != 3'd0;
  assign ro_sop   = out_sop[out_read];
  assign ro_eop   = out_eop[out_read];
  assign ro_data  = out_data[out_read];
  assign ro_lo    = out_lo[out_read];
  assign ro_hi    = out_hi[out_read];
  assign ro_skip  = 1'b0;
  // Only tag, entry and tunnel type are queued: every packet of the reassembly
  // buffer is terminated and reassembled, and the reserved bits are 0.
  assign ro_meta  = out_sop[out_read] ? {1'b1, out_meta[out_read], tte_pkg::STATUS_TERMINATED} : 21'd0;

endmodule
