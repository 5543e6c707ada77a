module tte_realign (
  input  logic         core_clk,
  input  logic         core_reset,

  // The metadata is tx_meta's bits 20:0 here and in both streams; the reserved
  // bits above are 0 and are added at the egress port.

  // delay line head
  input  logic         dl_valid,
  input  logic         dl_sop,
  input  logic         dl_eop,
  input  logic [4:0]   dl_lo,
  input  logic [5:0]   dl_count,
  input  logic [255:0] dl_data,
  input  logic [20:0]  dl_meta,
  output logic         dl_take,

  // reassembled stream
  input  logic         ro_valid,
  input  logic         ro_sop,
  input  logic         ro_eop,
  input  logic [255:0] ro_data,
  input  logic [4:0]   ro_lo,
  input  logic [4:0]   ro_hi,
  input  logic         ro_skip,
  input  logic [20:0]  ro_meta,
  output logic         ro_ready,

  // to the egress
  input  logic         advance,
  output logic         al_valid,
  output logic         al_sop,
  output logic         al_eop,
  output logic [4:0]   al_bytes,
  output logic [255:0] al_data,
  output logic [20:0]  al_meta
);

  function automatic logic [255:0] rotate_bytes(input logic [255:0] data, input logic [4:0] amount);
    for (int i = 0; i < 32; i++) begin
      rotate_bytes[8*i +: 8] = data[8*((i + int'(amount)) % 32) +: 8];
    end
  endfunction

  // arbitration at packet boundaries
  // after a delay line packet a waiting reassembled packet goes first, and after a
  // reassembled packet the delay line does. the choice leaves out dl_valid to keep the
  // fetch multiplexer select short, at the cost of an idle cycle when the delay line
  // has nothing after a reassembled packet.
  logic in_packet;
  logic from_ro;
  logic last_ro;
  logic select_ro;
  logic use_ro;
  logic ro_take;
  logic take;

  assign select_ro = in_packet ? from_ro : !last_ro;
  assign ro_ready  = advance && select_ro;
  assign use_ro    = select_ro && (in_packet || ro_valid);
  assign ro_take   = ro_ready && ro_valid;
  assign dl_take   = advance && dl_valid && !use_ro;
  assign take      = ro_take || dl_take;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_packet <= 1'b0;
      from_ro   <= 1'b0;
      last_ro   <= 1'b0;
    end else if (take) begin
      in_packet <= ro_take ? !ro_eop : !dl_eop;
      if (!in_packet) begin
        from_ro <= ro_take;
        last_ro <= ro_take;
      end
    end else if (!in_packet && !dl_valid) begin
      last_ro <= 1'b0;
    end
  end

  // fetch register
  logic         f_valid;
  logic         f_first;
  logic         f_eop;
  logic [4:0]   f_lo;
  logic [5:0]   f_count;
  logic [255:0] f_data;
  logic [20:0]  f_meta;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      f_valid <= 1'b0;
    end else if (advance) begin
      f_valid <= take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      if (use_ro) begin
        f_first <= ro_sop;
        f_eop   <= ro_eop;
        f_lo    <= ro_lo;
        f_count <= ro_skip ? 6'd0 : {1'b0, ro_hi} - {1'b0, ro_lo} + 6'd1;
        f_data  <= ro_data;
        f_meta  <= ro_meta;
      end else begin
        f_first <= dl_sop;
        f_eop   <= dl_eop;
        f_lo    <= dl_lo;
        f_count <= dl_count;
        f_data  <= dl_data;
        f_meta  <= dl_meta;
      end
    end
  end

  // packing control
  // held_data keeps the bytes not yet sent. a beat leaves when more than 32 bytes are
  // held, or at the last piece. the first piece of a packet never sends, even as a full
  // beat, so a delay line packet leaves one piece after its first piece whatever its
  // strip.
  logic [5:0]  held;
  logic        started;
  logic [20:0] meta_hold;
  logic [5:0]  held_before;
  logic        started_before;
  logic [20:0] meta;
  logic [6:0]  total;
  logic        over;
  logic        emit;
  logic        flush;
  logic [5:0]  held_after;
  logic [4:0]  rotation;
  logic [31:0] keep;

  assign held_before    = f_first ? 6'd0 : held;
  assign started_before = f_first ? 1'b0 : started;
  assign meta           = f_first ? f_meta : meta_hold;
  assign total          = {1'b0, held_before} + {1'b0, f_count};
  assign over           = total > 7'd32;
  assign emit           = over || (f_eop && !f_first);
  assign flush          = f_eop && (over || f_first);
  assign held_after     = over ? 6'(total - 7'd32) : total[5:0];
  assign rotation       = f_lo - held_before[4:0];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      keep[i] = 6'(i) < held_before;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      held    <= 6'd0;
      started <= 1'b0;
    end else if (advance && f_valid) begin
      held    <= held_after;
      started <= started_before || emit;
    end
  end

  // meta_hold loads with the stage 1 registers below, so it is also the
  // metadata of stage 1
  always_ff @(posedge core_clk) begin
    if (advance && f_valid) begin
      meta_hold <= meta;
    end
  end

  // stage 1: rotate in steps of eight bytes
  logic         s1_valid;
  logic [255:0] s1_data;
  logic [2:0]   s1_rotation;
  logic [31:0]  s1_keep;
  logic         s1_emit;
  logic         s1_emit_sop;
  logic         s1_emit_eop;
  logic [4:0]   s1_emit_bytes;
  logic         s1_flush;
  logic         s1_flush_sop;
  logic [4:0]   s1_flush_bytes;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s1_valid <= 1'b0;
      s1_emit  <= 1'b0;
      s1_flush <= 1'b0;
    end else if (advance) begin
      s1_valid <= f_valid;
      s1_emit  <= f_valid && emit;
      s1_flush <= f_valid && flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && f_valid) begin
      s1_data        <= rotate_bytes(f_data, {rotation[4:3], 3'd0});
      s1_rotation    <= rotation[2:0];
      s1_keep        <= keep;
      s1_emit_sop    <= !started_before;
      s1_emit_eop    <= f_eop && !over;
      s1_emit_bytes  <= over ? 5'd0 : total[4:0];
      s1_flush_sop   <= !(started_before || emit);
      s1_flush_bytes <= held_after[4:0];
    end
  end

  // stage 2: rotate by bytes, merge with the held bytes, send
  logic [255:0] rotated;
  logic [255:0] merged;
  logic [255:0] held_data;
  logic         flush_pending;
  logic         flush_sop;
  logic [4:0]   flush_bytes;
  logic [20:0]  flush_meta;

  assign rotated = rotate_bytes(s1_data, {2'b0, s1_rotation});

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      merged[8*i +: 8] = s1_keep[i] ? held_data[8*i +: 8] : rotated[8*i +: 8];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flush_pending <= 1'b0;
      al_valid      <= 1'b0;
      al_sop        <= 1'b0;
      al_eop        <= 1'b0;
      al_bytes      <= 5'd0;
    end else if (advance) begin
      flush_pending <= s1_valid && s1_flush;
      if (flush_pending) begin
        al_valid <= 1'b1;
        al_sop   <= flush_sop;
        al_eop   <= 1'b1;
        al_bytes <= flush_bytes;
      end else begin
        al_valid <= s1_valid && s1_emit;
        al_sop   <= s1_emit_sop;
        al_eop   <= s1_emit_eop;
        al_bytes <= s1_emit_eop ? s1_emit_bytes : 5'd0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      if (flush_pending) begin
        al_data <= held_data;
        al_meta <= flush_sop ? flush_meta : 21'd0;
      end else begin
        al_data <= merged;
        al_meta <= s1_emit_sop ? meta_hold : 21'd0;
      end

      if (s1_valid) begin
        held_data <= s1_emit ? rotated : merged;
        if (s1_flush) begin
          flush_sop   <= s1_flush_sop;
          flush_bytes <= s1_flush_bytes;
          flush_meta  <= meta_hold;
        end
      end
    end
  end

endmodule
