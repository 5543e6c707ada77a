module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [256];

  // planted stuck bits: up to three faults, given by the plusargs stuck, stuck2
  // and stuck3 (each with its _addr, _bit and _val), in every macro whose path
  // holds the name
  localparam int FAULTS = 3;
  string stuck_name;
  bit    stuck_here [FAULTS];
  int    stuck_addr [FAULTS];
  int    stuck_bit  [FAULTS];
  int    stuck_val  [FAULTS];

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  initial begin
    string prefix;
    int    number;
    for (int f = 0; f < FAULTS; f++) begin
      if (f == 0) begin
        prefix = "stuck";
      end else begin
        prefix = $sformatf("stuck%0d", f + 1);
      end
      stuck_here[f] = 0;
      if ($value$plusargs({prefix, "=%s"}, stuck_name) && stuck_name.len() > 0
          && contains($sformatf("%m"), stuck_name)) begin
        stuck_here[f] = 1;
        if (!$value$plusargs({prefix, "_addr=%d"}, number)) number = 0;
        stuck_addr[f] = number;
        if (!$value$plusargs({prefix, "_bit=%d"}, number)) number = 0;
        stuck_bit[f] = number;
        if (!$value$plusargs({prefix, "_val=%d"}, number)) number = 0;
        stuck_val[f] = number;
        $display("%m: bit %0d of row %0d stuck at %0d", stuck_bit[f], stuck_addr[f], stuck_val[f]);
      end
    end
  end

  function automatic logic [63:0] read_word(logic [7:0] row);
    logic [63:0] word;
    word = mem[row];
    for (int f = 0; f < FAULTS; f++) begin
      if (stuck_here[f] && int'(row) == stuck_addr[f] && stuck_bit[f] >= 0 && stuck_bit[f] < 64) begin
        word[stuck_bit[f]] = stuck_val[f][0];
      end
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= read_word(addr_in);
      end
    end
  end

endmodule
