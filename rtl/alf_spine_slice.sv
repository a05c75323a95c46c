module alf_spine_slice #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // two entries in turn; out_ready moves only the head pointer and the flags, never the data,
  // so a late ready from a partition reaches few flops. in_ready is a register, low in reset,
  // so that a port slice drives its pin from a flop
  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]            held;
  logic                  head;
  logic                  tail;
  logic                  space_q;
  logic                  push;
  logic                  pop;
  logic [1:0]            held_next;

  assign in_ready = space_q;
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign out_valid = held[head];
  assign out_data = entry[head];

  always_comb begin
    held_next = held;
    if (pop) begin
      held_next[head] = 1'b0;
    end
    if (push) begin
      held_next[tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      head <= 1'b0;
      tail <= 1'b0;
      space_q <= 1'b0;
    end else begin
      held <= held_next;
      head <= head ^ pop;
      tail <= tail ^ push;
      space_q <= held_next != 2'b11;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && tail == 1'(index)) begin
        entry[index] <= in_data;
      end
    end
  end

endmodule
