`timescale 1ns/1ps

module alf_tb_source #(
  parameter string FILE = "pix",
  parameter int INDEX = -1,
  parameter int WIDTH = 48,
  parameter int DIGITS = 12,
  parameter int SALT = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic restart,
  input  int gap_percent,
  input  int start_delay,
  input  int pause_every,
  input  int pause_at,
  input  int pause_cycles,
  input  int passes,
  output logic valid,
  output logic [WIDTH-1:0] data,
  input  logic ready,
  output int count,
  output int sent,
  output bit loaded,
  output bit broken
);

  import alf_tb_pkg::*;

  word_t beats[$];
  int unsigned state;
  int since_release;
  int pause_left;
  int pass;
  bit was_waiting;
  logic [WIDTH-1:0] waiting_data;

  initial begin
    string name;
    string problem;

    valid = 1'b0;
    data = '0;
    count = 0;
    sent = 0;
    loaded = 1'b0;
    broken = 1'b0;
    since_release = 0;
    pause_left = 0;
    pass = 0;
    was_waiting = 1'b0;
    waiting_data = '0;
    state = seed_of(SALT);

    name = INDEX < 0 ? FILE : $sformatf("%s%0d", FILE, INDEX);
    count = read_hex(case_file(name), DIGITS, beats, problem);
    if (count < 0) begin
      $display("ERROR %s", problem);
      broken = 1'b1;
      count = 0;
    end
    loaded = 1'b1;
  end

  function automatic bit may_send();
    if (sent >= count || since_release < start_delay || pause_left > 0) return 1'b0;
    return gap_percent <= 0 || (next_random(state) % 100) >= gap_percent;
  endfunction

  always @(posedge clk) begin
    bit transfer;

    transfer = valid && ready && rst_n;

    // own link rule, so that a stalled beat is never withdrawn or changed
    if (was_waiting && rst_n && !restart && (!valid || data !== waiting_data)) begin
      $display("ERROR %s: the bench withdrew or changed a waiting beat", FILE);
      broken = 1'b1;
    end

    if (transfer) begin
      sent = sent + 1;
      if ((pause_every > 0 && sent % pause_every == 0) || sent == pause_at) pause_left = pause_cycles;
    end else if (pause_left > 0) begin
      pause_left = pause_left - 1;
    end

    // the next pass of the case follows the last beat on the same link, without a reset
    if (sent == count && count > 0 && pass + 1 < passes) begin
      sent = 0;
      pass = pass + 1;
    end

    if (restart) begin
      sent = 0;
      pause_left = 0;
      pass = 0;
    end
    since_release = rst_n ? since_release + 1 : 0;

    // a reset ends the wait, so that the first beat can be shown during reset
    was_waiting = valid && !transfer && rst_n && !restart;
    if (was_waiting) begin
      waiting_data = data;
    end else if (!rst_n && sent < count && start_delay == 0) begin
      valid <= 1'b1;
      data <= beats[sent][WIDTH-1:0];
    end else if (may_send()) begin
      valid <= 1'b1;
      data <= beats[sent][WIDTH-1:0];
    end else begin
      valid <= 1'b0;
      data <= {(WIDTH + 31) / 32{next_random(state)}};
    end
  end

endmodule
