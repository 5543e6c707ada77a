module tte_lookup
  import tte_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         test_mode,
  input  logic [17:0]  bist_bus,
  input  logic         bist_run,

  // parse result
  // Strip lengths and payload starts end in 2'b10 and carry only the bits above.
  input  logic [55:0]  pr_key,
  input  logic         pr_valid,
  input  logic         pr_lookup,
  input  logic         pr_reasm,
  input  logic [2:0]   pr_status,
  input  logic [1:0]   pr_ttype,
  input  logic [7:2]   pr_strip,
  input  logic [7:2]   pr_first_strip,
  input  logic [4:0]   pr_sop_ptr,
  input  logic [31:0]  pr_src_ip,
  input  logic [15:0]  pr_ip_id,
  input  logic [2:0]   pr_local_idx,
  input  logic [12:0]  pr_offset,
  input  logic         pr_mf,
  input  logic [6:2]   pr_payload_start,
  input  logic [15:0]  pr_payload_len,

  // register port table access
  input  logic         tbl_req,
  input  logic         tbl_we,
  input  logic         tbl_way,
  input  logic [7:0]   tbl_index,
  input  logic [63:0]  tbl_wdata,
  output logic         tbl_ack,
  output logic [63:0]  tbl_rdata,

  output logic         lookup_sweep_done,
  output logic [1:0]   lookup_bist_fail,
  output logic [15:0]  lookup_bist_fbit,

  // decision for the delay line head
  // res_lo is even (bit 0 is not carried), and res_meta is tx_meta's bits 19:0:
  // a packet of the delay line is not reassembled, and the reserved bits are 0.
  output logic         res_valid,
  output logic         res_frag,
  output logic [4:0]   res_start_ptr,
  output logic [4:1]   res_lo,
  output logic [19:0]  res_meta,

  // fragment header to the reassembly intake
  output logic         fh_valid,
  output logic [31:0]  fh_src_ip,
  output logic [15:0]  fh_ip_id,
  output logic [2:0]   fh_local_idx,
  output logic [12:0]  fh_offset,
  output logic         fh_mf,
  output logic [6:2]   fh_payload_start,
  output logic [15:0]  fh_payload_len,
  output logic         fh_hit,
  output logic [8:0]   fh_entry,
  output logic [1:0]   fh_ttype,
  output logic [5:0]   fh_tag,
  output logic [7:2]   fh_first_strip
);

  // hash, issued with pr_valid
  logic [7:0]  index_q;
  logic [55:0] key_q;

  always_ff @(posedge core_clk) begin
    index_q <= 8'(crc32_7bytes(pr_key));
    key_q   <= pr_key;
  end

  // initialization sweep
  logic [7:0] sweep_addr;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sweep_addr        <= 8'd0;
      lookup_sweep_done <= 1'b0;
    end else if (!lookup_sweep_done) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'd255) begin
        lookup_sweep_done <= 1'b1;
      end
    end
  end

  // way access: sweep, then lookups, then the register port in idle cycles
  logic        lookup_read;
  logic        table_issue;
  logic        table_wait;
  logic [1:0]  way_ce;
  logic        way_we;
  logic [7:0]  way_addr;
  logic [63:0] way_wdata;
  logic [63:0] way0_rdata;
  logic [63:0] way1_rdata;

  assign lookup_read = pr_valid && pr_lookup;
  assign table_issue = tbl_req && !table_wait && lookup_sweep_done && !bist_run && !lookup_read;

  always_comb begin
    if (!lookup_sweep_done) begin
      way_ce    = 2'b11;
      way_we    = 1'b1;
      way_addr  = sweep_addr;
      way_wdata = 64'd0;
    end else if (lookup_read) begin
      way_ce    = 2'b11;
      way_we    = 1'b0;
      way_addr  = index_q;
      way_wdata = tbl_wdata;
    end else begin
      way_ce    = {table_issue && tbl_way, table_issue && !tbl_way};
      way_we    = tbl_we;
      way_addr  = tbl_index;
      way_wdata = tbl_wdata;
    end
  end

  tte_sram_256x64 u_way0 (
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .bist_bus  (bist_bus),
    .ce        (way_ce[0]),
    .we        (way_we),
    .addr      (way_addr),
    .wdata     (way_wdata),
    .rdata     (way0_rdata),
    .bist_fail (lookup_bist_fail[0]),
    .bist_fbit (lookup_bist_fbit[7:0])
  );

  tte_sram_256x64 u_way1 (
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .bist_bus  (bist_bus),
    .ce        (way_ce[1]),
    .we        (way_we),
    .addr      (way_addr),
    .wdata     (way_wdata),
    .rdata     (way1_rdata),
    .bist_fail (lookup_bist_fail[1]),
    .bist_fbit (lookup_bist_fbit[15:8])
  );

  // register port handshake
  // the request stays high until the acknowledge has been seen, so a new access is
  // taken only after tbl_req has been low for a cycle.
  logic table_read_1;
  logic table_read_2;
  logic table_way_1;
  logic table_way_2;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      table_wait   <= 1'b0;
      table_read_1 <= 1'b0;
      table_read_2 <= 1'b0;
      tbl_ack      <= 1'b0;
    end else begin
      if (table_issue) begin
        table_wait <= 1'b1;
      end else if (!tbl_req) begin
        table_wait <= 1'b0;
      end
      table_read_1 <= table_issue && !tbl_we;
      table_read_2 <= table_read_1;
      tbl_ack      <= (table_issue && tbl_we) || table_read_2;
    end
  end

  always_ff @(posedge core_clk) begin
    table_way_1 <= tbl_way;
    table_way_2 <= table_way_1;
    if (table_read_2) begin
      tbl_rdata <= table_way_2 ? way1_rdata : way0_rdata;
    end
  end

  // two stages while the ways are read and captured
  logic        l1_valid;
  logic        l1_lookup;
  logic        l1_reasm;
  logic [2:0]  l1_status;
  logic [1:0]  l1_ttype;
  logic [7:2]  l1_strip;
  logic [7:2]  l1_first_strip;
  logic [4:0]  l1_sop_ptr;
  logic [31:0] l1_src_ip;
  logic [15:0] l1_ip_id;
  logic [2:0]  l1_local_idx;
  logic [12:0] l1_offset;
  logic        l1_mf;
  logic [6:2]  l1_payload_start;
  logic [15:0] l1_payload_len;
  logic [7:0]  l1_index;
  logic [55:0] l1_key;

  logic        l2_valid;
  logic        l2_lookup;
  logic        l2_reasm;
  logic [2:0]  l2_status;
  logic [1:0]  l2_ttype;
  logic [7:2]  l2_strip;
  logic [7:2]  l2_first_strip;
  logic [4:0]  l2_sop_ptr;
  logic [31:0] l2_src_ip;
  logic [15:0] l2_ip_id;
  logic [2:0]  l2_local_idx;
  logic [12:0] l2_offset;
  logic        l2_mf;
  logic [6:2]  l2_payload_start;
  logic [15:0] l2_payload_len;
  logic [7:0]  l2_index;
  logic [55:0] l2_key;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
    end else begin
      l1_valid <= pr_valid;
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    l1_lookup        <= pr_lookup;
    l1_reasm         <= pr_reasm;
    l1_status        <= pr_status;
    l1_ttype         <= pr_ttype;
    l1_strip         <= pr_strip;
    l1_first_strip   <= pr_first_strip;
    l1_sop_ptr       <= pr_sop_ptr;
    l1_src_ip        <= pr_src_ip;
    l1_ip_id         <= pr_ip_id;
    l1_local_idx     <= pr_local_idx;
    l1_offset        <= pr_offset;
    l1_mf            <= pr_mf;
    l1_payload_start <= pr_payload_start;
    l1_payload_len   <= pr_payload_len;
    l1_index         <= index_q;
    l1_key           <= key_q;

    l2_lookup        <= l1_lookup;
    l2_reasm         <= l1_reasm;
    l2_status        <= l1_status;
    l2_ttype         <= l1_ttype;
    l2_strip         <= l1_strip;
    l2_first_strip   <= l1_first_strip;
    l2_sop_ptr       <= l1_sop_ptr;
    l2_src_ip        <= l1_src_ip;
    l2_ip_id         <= l1_ip_id;
    l2_local_idx     <= l1_local_idx;
    l2_offset        <= l1_offset;
    l2_mf            <= l1_mf;
    l2_payload_start <= l1_payload_start;
    l2_payload_len   <= l1_payload_len;
    l2_index         <= l1_index;
    l2_key           <= l1_key;
  end

  // compare against both ways, way 0 first
  logic [31:0] key_dst;
  logic [23:0] key_vni;
  logic        geneve;
  logic        hit0;
  logic        hit1;
  logic        hit;
  logic [8:0]  entry;
  logic [5:0]  tag;
  logic        terminate;
  logic [2:0]  status;
  logic [1:0]  ttype;

  assign key_dst = {l2_key[7:0], l2_key[15:8], l2_key[23:16], l2_key[31:24]};
  assign key_vni = {l2_key[39:32], l2_key[47:40], l2_key[55:48]};
  assign geneve  = l2_ttype == TUNNEL_GENEVE;

  assign hit0 = way0_rdata[63] && way0_rdata[62] == geneve
             && way0_rdata[61:30] == key_dst && way0_rdata[29:6] == key_vni;
  assign hit1 = way1_rdata[63] && way1_rdata[62] == geneve
             && way1_rdata[61:30] == key_dst && way1_rdata[29:6] == key_vni;
  assign hit  = l2_lookup && (hit0 || hit1);

  assign entry = hit ? {!hit0, l2_index} : 9'd0;
  assign tag   = !hit ? 6'd0 : hit0 ? way0_rdata[5:0] : way1_rdata[5:0];

  assign terminate = hit && !l2_reasm;

  always_comb begin
    status = l2_status;
    ttype  = TUNNEL_NONE;
    if (l2_lookup && !l2_reasm) begin
      status = hit ? STATUS_TERMINATED : STATUS_LOOKUP_MISS;
      ttype  = l2_ttype;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      res_valid <= 1'b0;
      fh_valid  <= 1'b0;
    end else begin
      res_valid <= l2_valid;
      fh_valid  <= l2_valid && l2_reasm;
    end
  end

  always_ff @(posedge core_clk) begin
    res_frag      <= l2_reasm;
    res_start_ptr <= terminate ? l2_sop_ptr + {2'b0, l2_strip[7:5]} : l2_sop_ptr;
    res_lo        <= terminate ? {l2_strip[4:2], 1'b1} : 4'd0;
    res_meta      <= {terminate ? tag : 6'd0, terminate ? entry : 9'd0, ttype, status};

    fh_src_ip        <= l2_src_ip;
    fh_ip_id         <= l2_ip_id;
    fh_local_idx     <= l2_local_idx;
    fh_offset        <= l2_offset;
    fh_mf            <= l2_mf;
    fh_payload_start <= l2_payload_start;
    fh_payload_len   <= l2_payload_len;
    fh_hit           <= hit;
    fh_entry         <= entry;
    fh_ttype         <= l2_lookup ? l2_ttype : TUNNEL_NONE;
    fh_tag           <= tag;
    fh_first_strip   <= l2_lookup ? l2_first_strip : 6'd0;
  end

endmodule
