module tte_header_room #(
  parameter int SPILL_DEPTH = 10
) (
  input logic       core_clk,
  input logic       core_reset,
  input logic       spill_push,
  input logic       spill_move,
  input logic [3:0] spill_count
);

  // flops power up at random, so the check starts after the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_seen <= reset_seen || core_reset;
  end

  // every header finds room
  always_ff @(posedge core_clk) begin
    if (reset_seen && !core_reset) begin
      header_room: assert (!(spill_push && !spill_move && spill_count == 4'(SPILL_DEPTH)));
    end
  end

endmodule

bind tte_frag tte_header_room #(.SPILL_DEPTH(SPILL_DEPTH)) u_header_room (
  .core_clk    (core_clk),
  .core_reset  (core_reset),
  .spill_push  (spill_push),
  .spill_move  (spill_move),
  .spill_count (spill_count)
);
