module tte_mbist (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         mbist_start,
  input  logic [11:0]  mbist_mask,
  input  logic [7:0]   buffer_bist_fail,
  input  logic [63:0]  buffer_bist_fbit,
  input  logic [1:0]   lookup_bist_fail,
  input  logic [15:0]  lookup_bist_fbit,
  input  logic         frag_bist_fail,
  input  logic [7:0]   frag_bist_fbit,
  input  logic         chunk_bist_fail,
  input  logic [7:0]   chunk_bist_fbit,
  output logic [17:0]  bist_bus,
  output logic         bist_run,
  output logic         mbist_done,
  output logic         mbist_pass,
  output logic [287:0] mbist_records
);

  localparam int MACROS = 12;
  localparam logic [3:0] LAST_BACKGROUND = 4'd8;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // command from the tap
  logic [12:0] command;
  logic        start;
  logic [11:0] mask;

  tte_sync #(.WIDTH(13)) u_command_sync (
    .clk (core_clk),
    .d   ({mbist_mask, mbist_start}),
    .q   (command)
  );

  assign start = command[0];
  assign mask  = command[12:1];

  // march sequencer
  logic       run_q;
  logic       issue_q;
  logic [3:0] background_q;
  logic [2:0] element_q;
  logic [7:0] step_q;
  logic       phase_q;

  logic       single_op;
  logic       op_read;
  logic       op_wbit;
  logic       op_last;
  logic [7:0] op_addr;
  logic       element_end;
  logic       sequence_end;

  always_comb begin
    single_op = element_q == 3'd0 || element_q == LAST_ELEMENT;
    op_read   = element_q == LAST_ELEMENT || (!single_op && !phase_q);
    case (element_q)
      3'd1, 3'd3: op_wbit = phase_q;
      3'd2, 3'd4: op_wbit = !phase_q;
      default:    op_wbit = 1'b0;
    endcase
    op_last      = single_op || phase_q;
    op_addr      = (element_q == 3'd3 || element_q == 3'd4) ? ~step_q : step_q;
    element_end  = op_last && step_q == 8'hFF;
    sequence_end = element_end && element_q == LAST_ELEMENT && background_q == LAST_BACKGROUND;
  end

  // bus registers and result tracking
  logic [7:0] bus_addr_q;
  logic [3:0] bus_background_q;
  logic [2:0] bus_element_q;
  logic       bus_ce_q;
  logic       bus_we_q;
  logic       bus_wbit_q;
  logic       bus_cmp_q;

  // The tracking stages are packed, so that each is one register in synthesis:
  // the first background stage loads what every wrapper's compare register
  // loads, and synthesis keeps it as written (the list of kept registers).
  logic [2:0]      track_cmp_q;
  logic [2:0][7:0] track_addr_q;
  logic [2:0][3:0] track_background_q;
  logic [2:0][2:0] track_element_q;

  logic        done_q;
  logic        pass_q;

  logic [MACROS-1:0]   result_fail;
  logic [8*MACROS-1:0] result_fbit;
  logic [MACROS-1:0]   record_fail;
  logic                busy;
  logic                finish;
  logic                done_last_q;
  logic                result_load;

  assign result_fail = {chunk_bist_fail, frag_bist_fail, lookup_bist_fail, buffer_bist_fail};
  assign result_fbit = {chunk_bist_fbit, frag_bist_fbit, lookup_bist_fbit, buffer_bist_fbit};
  assign busy        = issue_q || bus_cmp_q || track_cmp_q != 3'd0;
  assign finish      = !core_reset && start && run_q && !issue_q && !done_q && !busy;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      run_q        <= 1'b0;
      issue_q      <= 1'b0;
      background_q <= 4'd0;
      element_q    <= 3'd0;
      step_q       <= 8'd0;
      phase_q      <= 1'b0;
      done_q       <= 1'b0;
    end else begin
      run_q <= start;

      if (start && !run_q) begin
        issue_q      <= 1'b1;
        background_q <= 4'd0;
        element_q    <= 3'd0;
        step_q       <= 8'd0;
        phase_q      <= 1'b0;
        done_q       <= 1'b0;
      end else if (!start) begin
        issue_q <= 1'b0;
      end else if (issue_q) begin
        phase_q <= !op_last;
        if (op_last) begin
          step_q <= step_q + 8'd1;
        end
        if (element_end) begin
          element_q <= (element_q == LAST_ELEMENT) ? 3'd0 : element_q + 3'd1;
          if (element_q == LAST_ELEMENT) begin
            background_q <= background_q + 4'd1;
          end
        end
        if (sequence_end) begin
          issue_q <= 1'b0;
        end
      end else if (finish) begin
        done_q <= 1'b1;
      end
    end
  end

  // result seen by the tap
  // The pass bit and the status copies of the records load only in the cycle
  // after done is set, long before the tap can see done. A core reset or a new
  // start clears done but not them, because the tap still sees done for two tck
  // edges after it falls. They have no reset, and the tap reads them only under
  // its synchronized done. The load follows done_q rather than finish, because
  // finish contains run_q, which func mode holds at 0, and a load enable held
  // at 0 would leave these registers without a clock there.
  assign result_load = done_q && !done_last_q;

  always_ff @(posedge core_clk) begin
    done_last_q <= done_q;
    if (result_load) begin
      pass_q <= (record_fail & mask) == '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || !start || !issue_q) begin
      bus_ce_q   <= 1'b0;
      bus_we_q   <= 1'b0;
      bus_wbit_q <= 1'b0;
      bus_cmp_q  <= 1'b0;
    end else begin
      bus_ce_q   <= 1'b1;
      bus_we_q   <= !op_read;
      bus_wbit_q <= op_wbit;
      bus_cmp_q  <= op_read;
    end
    bus_addr_q       <= op_addr;
    bus_background_q <= background_q;
    bus_element_q    <= element_q;
  end

  // a wrapper reports the compare of the op on the bus in cycle t during cycle t+3
  always_ff @(posedge core_clk) begin
    if (core_reset || !start) begin
      track_cmp_q <= 3'd0;
    end else begin
      track_cmp_q <= {track_cmp_q[1:0], bus_cmp_q};
    end
    track_addr_q[0]       <= bus_addr_q;
    track_background_q[0] <= bus_background_q;
    track_element_q[0]    <= bus_element_q;
    for (int s = 1; s < 3; s++) begin
      track_addr_q[s]       <= track_addr_q[s-1];
      track_background_q[s] <= track_background_q[s-1];
      track_element_q[s]    <= track_element_q[s-1];
    end
  end

  // first-fail records
  // A record is {element, background, failing bit, address, fail}. The failing
  // bit's index has as many bits as the macro's word needs (7 for the buffer
  // banks, 6 for the lookup ways, 8 for the context memory, 5 for the link
  // memory); a record holds those, and the bits above read 0.
  for (genvar m = 0; m < MACROS; m++) begin : g_record
    localparam int FBIT_BITS = m < 8 ? 7 : m < 10 ? 6 : m == 10 ? 8 : 5;

    logic [15+FBIT_BITS:0] record_q;
    logic [15+FBIT_BITS:0] status_q;

    always_ff @(posedge core_clk) begin
      if (core_reset || (start && !run_q)) begin
        record_q <= '0;
      end else if (track_cmp_q[2] && mask[m] && result_fail[m] && !record_q[0]) begin
        record_q <= {track_element_q[2], track_background_q[2], result_fbit[8*m +: FBIT_BITS],
                     track_addr_q[2], 1'b1};
      end
    end

    always_ff @(posedge core_clk) begin
      if (result_load) begin
        status_q <= record_q;
      end
    end

    assign record_fail[m]           = record_q[0];
    assign mbist_records[24*m +: 24] = {status_q[15+FBIT_BITS:9+FBIT_BITS], 8'(status_q[8+FBIT_BITS:9]),
                                        status_q[8:0]};
  end

  // outputs
  assign bist_bus   = {1'b0, run_q, bus_cmp_q, bus_wbit_q, bus_we_q, bus_ce_q, bus_background_q, bus_addr_q};
  assign bist_run   = run_q;
  assign mbist_done = done_q;
  assign mbist_pass = pass_q;

endmodule
