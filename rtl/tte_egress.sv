module tte_egress
  import tte_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset,

  // from the realigner
  input  logic         al_valid,
  input  logic         al_sop,
  input  logic         al_eop,
  input  logic [4:0]   al_bytes,
  input  logic [255:0] al_data,
  input  logic [20:0]  al_meta,
  output logic         advance,

  // egress port
  output logic         tx_valid,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [4:0]   tx_bytes,
  output logic [255:0] tx_data,
  output logic [23:0]  tx_meta,
  input  logic         tx_ready,

  output logic         ev_tx_pkt,
  output logic         ev_terminated,
  output logic         ev_lookup_miss,
  output logic         ev_not_tunnel,
  output logic         ev_too_deep,
  output logic         ev_frag_pass
);

  localparam int BEAT_BITS = 1 + 1 + 5 + 256 + 21;

  // skid buffer
  logic [BEAT_BITS-1:0] skid [2];
  logic [BEAT_BITS-1:0] incoming;
  logic [BEAT_BITS-1:0] next_beat;
  logic [1:0]           skid_count;
  logic                 skid_read;
  logic                 skid_write;
  logic                 push;
  logic                 fire;
  logic                 load;
  logic                 from_skid;
  logic                 to_skid;
  logic                 next_valid;

  assign incoming   = {al_sop, al_eop, al_bytes, al_data, al_meta};
  assign push       = advance && al_valid;
  assign fire       = tx_valid && tx_ready;
  assign load       = !tx_valid || fire;
  assign from_skid  = skid_count != 2'd0;
  assign to_skid    = push && (from_skid || !load);
  assign next_beat  = from_skid ? skid[skid_read] : incoming;
  assign next_valid = from_skid || push;

  // the stall is registered from the occupancy alone. the skid buffer has room for
  // the beat that arrives while the stall is on its way to the realigner.
  logic [2:0] held_next;

  assign held_next = 3'(tx_valid) + 3'(skid_count) + 3'(push);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      advance <= 1'b1;
    end else begin
      advance <= held_next <= 3'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      skid_count <= 2'd0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(to_skid) - 2'(load && from_skid);
      if (to_skid) begin
        skid_write <= !skid_write;
      end
      if (load && from_skid) begin
        skid_read <= !skid_read;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (to_skid) begin
      skid[skid_write] <= incoming;
    end
  end

  // port register
  // tx_meta's reserved bits 23:21 are 0 and are not stored
  logic [20:0] tx_result;

  assign tx_meta = {3'd0, tx_result};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tx_valid  <= 1'b0;
      tx_sop    <= 1'b0;
      tx_eop    <= 1'b0;
      tx_bytes  <= 5'd0;
      tx_result <= 21'd0;
    end else if (load) begin
      tx_valid  <= next_valid;
      tx_sop    <= next_valid && next_beat[BEAT_BITS-1];
      tx_eop    <= next_valid && next_beat[BEAT_BITS-2];
      tx_bytes  <= next_valid ? next_beat[BEAT_BITS-3 -: 5] : 5'd0;
      tx_result <= next_valid && next_beat[BEAT_BITS-1] ? next_beat[20:0] : 21'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      tx_data <= next_beat[21 +: 256];
    end
  end

  // counters count at the first beat taken
  logic taken_sop;

  assign taken_sop = fire && tx_sop;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ev_tx_pkt      <= 1'b0;
      ev_terminated  <= 1'b0;
      ev_lookup_miss <= 1'b0;
      ev_not_tunnel  <= 1'b0;
      ev_too_deep    <= 1'b0;
      ev_frag_pass   <= 1'b0;
    end else begin
      ev_tx_pkt      <= taken_sop;
      ev_terminated  <= taken_sop && tx_meta[2:0] == STATUS_TERMINATED;
      ev_lookup_miss <= taken_sop && tx_meta[2:0] == STATUS_LOOKUP_MISS;
      ev_not_tunnel  <= taken_sop && tx_meta[2:0] == STATUS_NOT_TUNNEL;
      ev_too_deep    <= taken_sop && tx_meta[2:0] == STATUS_TOO_DEEP;
      ev_frag_pass   <= taken_sop && tx_meta[2:0] == STATUS_FRAG_PASS;
    end
  end

endmodule
