module tte_ingress (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         init_done,
  input  logic         bist_run,

  // ingress port
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [4:0]   rx_bytes,
  input  logic [255:0] rx_data,
  output logic         rx_ready,

  // accepted beats to the parse walker
  output logic         rxq_valid,
  output logic         rxq_sop,
  output logic         rxq_eop,
  output logic [4:0]   rxq_bytes,
  output logic [255:0] rxq_data,
  output logic [4:0]   rxq_ptr,

  // decisions from the lookup, one for each packet in order
  // res_lo is even and res_meta is tx_meta's bits 19:0 (the lookup says why)
  input  logic         res_valid,
  input  logic         res_frag,
  input  logic [4:0]   res_start_ptr,
  input  logic [4:1]   res_lo,
  input  logic [19:0]  res_meta,

  // delay line head to the realigner
  // dl_meta is tx_meta's bits 20:0; the reserved bits above are 0
  output logic         dl_valid,
  output logic         dl_sop,
  output logic         dl_eop,
  output logic [4:0]   dl_lo,
  output logic [5:0]   dl_count,
  output logic [255:0] dl_data,
  output logic [20:0]  dl_meta,
  input  logic         dl_take,

  // fragment beats to the reassembly intake
  output logic         fb_valid,
  output logic         fb_sop,
  output logic         fb_eop,
  output logic [4:0]   fb_bytes,
  output logic [255:0] fb_data,
  input  logic         fb_ready,
  input  logic         header_hold,

  output logic         ev_rx_pkt
);

  localparam int DEPTH = 16;

  // rx_ready leaves room for the beat in the port register, the beat that can be
  // accepted while the new value is on its way out, and one spare
  localparam logic [4:0] READY_LIMIT = 5'(DEPTH - 3);

  // port register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rxq_valid <= 1'b0;
      rxq_sop   <= 1'b0;
      rxq_eop   <= 1'b0;
      ev_rx_pkt <= 1'b0;
    end else begin
      rxq_valid <= rx_valid && rx_ready;
      rxq_sop   <= rx_sop;
      rxq_eop   <= rx_eop;
      ev_rx_pkt <= rxq_valid && rxq_sop;
    end
  end

  always_ff @(posedge core_clk) begin
    rxq_bytes <= rx_bytes;
    rxq_data  <= rx_data;
  end

  // delay line
  // pointers carry one wrap bit. a terminated packet starts reading at its first
  // payload beat, which frees the header beats in front of it at once.
  logic [255:0] line_data  [DEPTH];
  logic         line_eop   [DEPTH];
  logic [5:0]   line_length [DEPTH];
  logic [4:0]   write_ptr;
  logic [4:0]   read_ptr;
  logic [4:0]   occupancy;

  assign rxq_ptr   = write_ptr;
  assign occupancy = write_ptr - read_ptr;

  always_ff @(posedge core_clk) begin
    if (rxq_valid) begin
      line_data[write_ptr[3:0]]   <= rxq_data;
      line_eop[write_ptr[3:0]]    <= rxq_eop;
      line_length[write_ptr[3:0]] <= (rxq_eop && rxq_bytes != 5'd0) ? {1'b0, rxq_bytes} : 6'd32;
    end
  end

  // a fragment beat held by the intake also stalls the packets queued behind it.
  // dropping rx_ready for as many cycles gives the lost head cycles back, so the
  // delay line returns to its steady position instead of keeping the extra delay.
  // header_hold comes unregistered from the fragment header queue, so that rx_ready
  // falls in the cycle after the queue reaches its hold level.
  logic fb_held;

  assign fb_held = fb_valid && !fb_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= init_done && !bist_run && !fb_held && !header_hold && occupancy <= READY_LIMIT;
    end
  end

  // decision queue
  logic        decision_frag  [DEPTH];
  logic [4:0]  decision_start [DEPTH];
  logic [4:1]  decision_lo    [DEPTH];
  logic [19:0] decision_meta  [DEPTH];
  logic [4:0]  decision_write;
  logic [4:0]  decision_read;
  logic        decision_ready;
  logic        head_frag;
  logic [4:0]  head_start;
  logic [4:0]  head_lo;
  logic [19:0] head_meta;

  always_ff @(posedge core_clk) begin
    if (res_valid) begin
      decision_frag[decision_write[3:0]]  <= res_frag;
      decision_start[decision_write[3:0]] <= res_start_ptr;
      decision_lo[decision_write[3:0]]    <= res_lo;
      decision_meta[decision_write[3:0]]  <= res_meta;
    end
  end

  assign decision_ready = decision_write != decision_read;
  assign head_frag      = decision_frag[decision_read[3:0]];
  assign head_start     = decision_start[decision_read[3:0]];
  assign head_lo        = {decision_lo[decision_read[3:0]], 1'b0};
  assign head_meta      = decision_meta[decision_read[3:0]];

  // head of the delay line
  // read_addr (in_packet ? read_ptr : head_start) is registered, with a one-hot copy
  // that steers the beat multiplexer, to keep the decision queue read off the 256-bit
  // select. next_addr passes a decision written in the same cycle straight through.
  logic         in_packet;
  logic         packet_frag;
  logic [19:0]  packet_meta;
  logic [4:0]   read_addr;
  logic [DEPTH-1:0] read_select;
  logic [4:0]   read_distance;
  logic         written;
  logic         beat_eop;
  logic [5:0]   beat_length;
  logic [255:0] beat_data;
  logic         to_fragment;
  logic         to_realign;
  logic         fb_free;
  logic         fb_take;
  logic         take;

  // read_addr never lies behind read_ptr, so it holds a written beat exactly when
  // write_ptr is 1 to DEPTH entries ahead of it
  assign read_distance = write_ptr - read_addr - 5'd1;
  assign written       = read_distance < 5'(DEPTH);

  always_comb begin
    beat_eop    = 1'b0;
    beat_length = 6'd0;
    beat_data   = 256'd0;
    for (int i = 0; i < DEPTH; i++) begin
      beat_eop    |= read_select[i] && line_eop[i];
      beat_length |= {6{read_select[i]}} & line_length[i];
      beat_data   |= {256{read_select[i]}} & line_data[i];
    end
  end

  assign to_fragment = in_packet ? packet_frag : decision_ready && head_frag;
  assign to_realign  = in_packet ? !packet_frag : decision_ready && !head_frag;

  assign fb_free = !fb_valid || fb_ready;
  assign fb_take = to_fragment && written && fb_free;
  assign take    = fb_take || dl_take;

  assign dl_valid = to_realign && written;
  assign dl_sop   = !in_packet;
  assign dl_eop   = beat_eop;
  assign dl_lo    = in_packet ? 5'd0 : head_lo;
  assign dl_count = beat_length - {1'b0, dl_lo};
  assign dl_data  = beat_data;
  assign dl_meta  = {1'b0, in_packet ? packet_meta : head_meta};

  // next read address
  logic [4:0] decision_following;
  logic [4:0] head_start_next;
  logic [4:0] following_start;
  logic [4:0] next_addr;

  assign decision_following = decision_read + 5'd1;
  assign head_start_next    = (res_valid && decision_write[3:0] == decision_read[3:0])
                              ? res_start_ptr : head_start;
  assign following_start    = (res_valid && decision_write[3:0] == decision_following[3:0])
                              ? res_start_ptr : decision_start[decision_following[3:0]];

  always_comb begin
    if (take && !beat_eop) begin
      next_addr = read_addr + 5'd1;
    end else if (take && !in_packet) begin
      next_addr = following_start;
    end else if (take || !in_packet) begin
      next_addr = head_start_next;
    end else begin
      next_addr = read_addr;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_addr   <= 5'd0;
      read_select <= DEPTH'(1);
    end else begin
      read_addr   <= next_addr;
      read_select <= DEPTH'(1) << next_addr[3:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_ptr      <= 5'd0;
      read_ptr       <= 5'd0;
      decision_write <= 5'd0;
      decision_read  <= 5'd0;
      in_packet      <= 1'b0;
      packet_frag    <= 1'b0;
    end else begin
      if (rxq_valid) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (res_valid) begin
        decision_write <= decision_write + 5'd1;
      end
      if (take) begin
        read_ptr  <= read_addr + 5'd1;
        in_packet <= !beat_eop;
        if (!in_packet) begin
          decision_read <= decision_following;
          packet_frag   <= head_frag;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take && !in_packet) begin
      packet_meta <= head_meta;
    end
  end

  // fragment beat register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fb_valid <= 1'b0;
      fb_sop   <= 1'b0;
      fb_eop   <= 1'b0;
    end else if (fb_free) begin
      fb_valid <= fb_take;
      fb_sop   <= fb_take && !in_packet;
      fb_eop   <= fb_take && beat_eop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fb_take) begin
      fb_bytes <= beat_eop ? beat_length[4:0] : 5'd0;
      fb_data  <= dl_data;
    end
  end

endmodule
