module tte_chunk (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic [17:0] bist_bus,

  input  logic        chunk_take_head,
  input  logic        chunk_take_tail,
  input  logic        chunk_take_inner,
  output logic [7:0]  chunk_first,
  output logic [7:0]  chunk_last,
  output logic        chunk_first_valid,
  output logic        chunk_last_valid,
  input  logic        chunk_return_head_en,
  input  logic [7:0]  chunk_return_head,
  input  logic        chunk_return_tail_en,
  input  logic [7:0]  chunk_return_tail,
  input  logic        chunk_return_inner_en,
  input  logic [7:0]  chunk_return_inner,
  input  logic        chunk_reserve_en,
  input  logic [8:0]  chunk_reserve_count,
  input  logic        chunk_unreserve_en,
  input  logic [8:0]  chunk_unreserve_count,
  input  logic        ro_release_en,
  input  logic [7:0]  ro_release_chunk,
  input  logic        scrub_release_en,
  input  logic [7:0]  scrub_release_chunk,
  output logic [8:0]  free_chunks,

  input  logic        link_left_en,
  input  logic [7:0]  link_left_row,
  input  logic [7:0]  link_left_next,
  input  logic        link_right_en,
  input  logic [7:0]  link_right_row,
  input  logic [7:0]  link_right_next,
  input  logic        link_chain_en,
  input  logic [7:0]  link_chain_row,
  input  logic [7:0]  link_chain_next,
  output logic        link_queue_room,

  input  logic        ro_link_req,
  input  logic [7:0]  ro_link_row,
  output logic        ro_link_grant,
  output logic        ro_link_valid,
  input  logic        scrub_link_req,
  input  logic [7:0]  scrub_link_row,
  output logic        scrub_link_grant,
  output logic        scrub_link_valid,
  output logic [7:0]  link_next,

  input  logic        job_valid,
  input  logic        job_marker,
  input  logic [5:0]  job_slot,
  input  logic [7:0]  job_head,
  input  logic [7:0]  job_last,
  input  logic        job_hit,
  input  logic [8:0]  job_entry,
  input  logic        job_discard,
  output logic        job_ready,
  output logic        ro_job_valid,
  output logic [7:0]  ro_job_head,
  output logic [7:0]  ro_job_last,
  output logic        ro_job_hit,
  output logic [8:0]  ro_job_entry,
  output logic        ro_job_discard,
  input  logic        ro_job_ready,
  output logic        release_arm,
  output logic [5:0]  release_arm_slot,

  output logic        chunk_sweep_done,
  output logic        chunk_bist_fail,
  output logic [7:0]  chunk_bist_fbit
);

  // the fourth bit is implied, callers only use the result when some bit is set
  function automatic logic [1:0] first_of_four(input logic [2:0] low_bits);
    if (low_bits[0]) begin
      return 2'd0;
    end else if (low_bits[1]) begin
      return 2'd1;
    end else if (low_bits[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // radix-4 tree, so the depth stays at four mux levels
  function automatic logic [7:0] lowest_index(input logic [255:0] bits);
    logic [63:0] any4;
    logic [1:0]  pick4 [64];
    logic [15:0] any16;
    logic [3:0]  pick16 [16];
    logic [2:0]  any64;
    logic [5:0]  pick64 [4];
    logic [1:0]  select;
    for (int g = 0; g < 64; g++) begin
      any4[g]  = |bits[4*g +: 4];
      pick4[g] = first_of_four(bits[4*g +: 3]);
    end
    for (int g = 0; g < 16; g++) begin
      any16[g]  = |any4[4*g +: 4];
      select    = first_of_four(any4[4*g +: 3]);
      pick16[g] = {select, pick4[4*g + int'(select)]};
    end
    for (int g = 0; g < 4; g++) begin
      if (g < 3) begin
        any64[g] = |any16[4*g +: 4];
      end
      select    = first_of_four(any16[4*g +: 3]);
      pick64[g] = {select, pick16[4*g + int'(select)]};
    end
    select = first_of_four(any64);
    return {select, pick64[select]};
  endfunction

  function automatic logic [255:0] reversed(input logic [255:0] bits);
    for (int i = 0; i < 256; i++) begin
      reversed[i] = bits[255 - i];
    end
  endfunction

  function automatic logic [255:0] onehot(input logic [7:0] index);
    onehot = '0;
    onehot[index] = 1'b1;
  endfunction

  // free bitmap and candidates
  logic [255:0] free_map;
  logic [255:0] take_mask;
  logic [255:0] set_mask;
  logic [255:0] free_map_next;
  logic [8:0]   free_count;

  always_comb begin
    take_mask = '0;
    if (chunk_take_head || chunk_take_inner) begin
      take_mask = take_mask | onehot(chunk_first);
    end
    if (chunk_take_tail) begin
      take_mask = take_mask | onehot(chunk_last);
    end
    set_mask = '0;
    if (chunk_return_head_en) begin
      set_mask = set_mask | onehot(chunk_return_head);
    end
    if (chunk_return_tail_en) begin
      set_mask = set_mask | onehot(chunk_return_tail);
    end
    if (chunk_return_inner_en) begin
      set_mask = set_mask | onehot(chunk_return_inner);
    end
    if (ro_release_en) begin
      set_mask = set_mask | onehot(ro_release_chunk);
    end
    if (scrub_release_en) begin
      set_mask = set_mask | onehot(scrub_release_chunk);
    end
    free_map_next = (free_map & ~take_mask) | set_mask;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      free_map          <= '1;
      chunk_first       <= 8'd0;
      chunk_last        <= 8'd255;
      chunk_first_valid <= 1'b0;
    end else begin
      free_map          <= free_map_next;
      chunk_first       <= lowest_index(free_map_next);
      chunk_last        <= ~lowest_index(reversed(free_map_next));
      chunk_first_valid <= |free_map_next;
    end
  end

  // the lowest and the highest free chunk exist together
  assign chunk_last_valid = chunk_first_valid;

  // unreserved count
  logic [8:0] count_up;
  logic [8:0] count_down;

  always_comb begin
    count_up = 9'(ro_release_en) + 9'(scrub_release_en);
    if (chunk_unreserve_en) begin
      count_up = count_up + chunk_unreserve_count;
    end
    count_down = chunk_reserve_en ? chunk_reserve_count : 9'd0;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      free_count <= 9'd256;
    end else begin
      free_count <= free_count + count_up - count_down;
    end
  end

  assign free_chunks = free_count;

  // initialization sweep
  logic       sweeping;
  logic [7:0] sweep_row;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sweeping  <= 1'b1;
      sweep_row <= 8'd0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign chunk_sweep_done = !sweeping;

  // link write queue
  logic [7:0] queue_row  [4];
  logic [7:0] queue_next [4];
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic       queue_pop;
  logic [1:0] push_count;
  logic [1:0] right_slot;
  logic [1:0] chain_slot;
  logic [1:0] write_base;

  assign queue_pop  = !sweeping && queue_count != 3'd0;
  assign write_base = queue_read + queue_count[1:0];
  assign right_slot = write_base + 2'(link_left_en);
  assign chain_slot = right_slot + 2'(link_right_en);
  assign push_count = 2'(link_left_en) + 2'(link_right_en) + 2'(link_chain_en);
  assign queue_count_next = queue_count + 3'(push_count) - 3'(queue_pop);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count_next;
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (link_left_en) begin
      queue_row[write_base]  <= link_left_row;
      queue_next[write_base] <= link_left_next;
    end
    if (link_right_en) begin
      queue_row[right_slot]  <= link_right_row;
      queue_next[right_slot] <= link_right_next;
    end
    if (link_chain_en) begin
      queue_row[chain_slot]  <= link_chain_row;
      queue_next[chain_slot] <= link_chain_next;
    end
  end

  // two header links and one chain link can arrive together, so the chain side waits above one entry
  assign link_queue_room = queue_count <= 3'd1;

  // link port arbitration
  logic        link_ce;
  logic        link_we;
  logic [7:0]  link_addr;
  logic [31:0] link_wdata;
  logic [31:0] link_rdata;
  logic        ro_read_q;
  logic        scrub_read_q;

  assign ro_link_grant    = !sweeping && queue_count == 3'd0 && ro_link_req;
  assign scrub_link_grant = !sweeping && queue_count == 3'd0 && !ro_link_req && scrub_link_req;

  always_comb begin
    link_ce    = 1'b0;
    link_we    = 1'b0;
    link_addr  = ro_link_row;
    link_wdata = '0;
    if (sweeping) begin
      link_ce   = 1'b1;
      link_we   = 1'b1;
      link_addr = sweep_row;
    end else if (queue_pop) begin
      link_ce    = 1'b1;
      link_we    = 1'b1;
      link_addr  = queue_row[queue_read];
      link_wdata = {24'd0, queue_next[queue_read]};
    end else if (ro_link_grant) begin
      link_ce = 1'b1;
    end else if (scrub_link_grant) begin
      link_ce   = 1'b1;
      link_addr = scrub_link_row;
    end
  end

  tte_sram_256x32 u_link (
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .bist_bus  (bist_bus),
    .ce        (link_ce),
    .we        (link_we),
    .addr      (link_addr),
    .wdata     (link_wdata),
    .rdata     (link_rdata),
    .bist_fail (chunk_bist_fail),
    .bist_fbit (chunk_bist_fbit)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ro_read_q        <= 1'b0;
      scrub_read_q     <= 1'b0;
      ro_link_valid    <= 1'b0;
      scrub_link_valid <= 1'b0;
    end else begin
      ro_read_q        <= ro_link_grant;
      scrub_read_q     <= scrub_link_grant;
      ro_link_valid    <= ro_read_q;
      scrub_link_valid <= scrub_read_q;
    end
  end

  logic [23:0] unused_link_bits;

  assign link_next        = link_rdata[7:0];
  assign unused_link_bits = link_rdata[31:8];

  // job hold until the links queued before it are written
  logic       job_full     [2];
  logic       job_kind     [2];
  logic [5:0] job_slots    [2];
  logic [7:0] job_heads    [2];
  logic [7:0] job_lasts    [2];
  logic       job_hits     [2];
  logic [8:0] job_entries  [2];
  logic       job_discards [2];
  logic [2:0] job_wait     [2];
  logic       job_read;
  logic       job_write;
  logic       job_leave;

  assign job_ready        = !(job_full[0] && job_full[1]);
  assign ro_job_valid     = job_full[job_read] && job_wait[job_read] == 3'd0 && !job_kind[job_read];
  assign release_arm      = job_full[job_read] && job_wait[job_read] == 3'd0 && job_kind[job_read];
  assign release_arm_slot = job_slots[job_read];
  assign ro_job_head      = job_heads[job_read];
  assign ro_job_last      = job_lasts[job_read];
  assign ro_job_hit       = job_hits[job_read];
  assign ro_job_entry     = job_entries[job_read];
  assign ro_job_discard   = job_discards[job_read];
  assign job_leave        = release_arm || (ro_job_valid && ro_job_ready);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      job_read  <= 1'b0;
      job_write <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        job_full[i] <= 1'b0;
        job_wait[i] <= 3'd0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (queue_pop && job_wait[i] != 3'd0) begin
          job_wait[i] <= job_wait[i] - 3'd1;
        end
      end
      if (job_leave) begin
        job_full[job_read] <= 1'b0;
        job_read           <= !job_read;
      end
      if (job_valid && job_ready) begin
        job_full[job_write] <= 1'b1;
        job_wait[job_write] <= queue_count_next;
        job_write           <= !job_write;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (job_valid && job_ready) begin
      job_kind[job_write]     <= job_marker;
      job_slots[job_write]    <= job_slot;
      job_heads[job_write]    <= job_head;
      job_lasts[job_write]    <= job_last;
      job_hits[job_write]     <= job_hit;
      job_entries[job_write]  <= job_entry;
      job_discards[job_write] <= job_discard;
    end
  end

endmodule
