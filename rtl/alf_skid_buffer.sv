module alf_skid_buffer #(
  parameter int WIDTH = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic in_ready,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_ready
);

  logic [WIDTH-1:0] entry [2];
  logic [1:0] valid;
  logic head;
  logic tail;
  logic push;
  logic pop;
  logic [1:0] count;
  logic [1:0] count_next;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign out_valid = valid[head];
  assign out_data = entry[head];
  assign count = {1'b0, valid[0]} + {1'b0, valid[1]};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      head <= 1'b0;
      tail <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        valid[tail] <= 1'b1;
        tail <= !tail;
      end
      if (pop) begin
        valid[head] <= 1'b0;
        head <= !head;
      end
      in_ready <= count_next != 2'd2;
    end
  end

endmodule
