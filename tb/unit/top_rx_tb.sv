`timescale 1ns/1ps

module top_rx_tb;

  localparam int LANES = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // stream: two pictures, the first with a partial CTU row
  logic [47:0] stream[$];
  logic [71:0] expected_cfg[$];
  logic [47:0] expected_pix[$];
  logic [47:0] expected_west[$];
  logic [47:0] expected_east[$];
  int          seed = 7;
  bit          shuffle;

  function automatic logic [47:0] sample_beat(int ctu, int band, int position);
    logic [63:0] hash;
    hash = 64'(ctu * 1000003 + band * 7919 + position + 1) * 64'h9e3779b97f4a7c15;
    return {2'b00, position % 3 == 2, 5'b0, hash[63:24]};
  endfunction

  task automatic add_ctu(int picture, int width, int height, int row, int column, int ctu_index);
    int          halves[$];
    bit          arrived[128];
    logic [31:0] half_value[256];
    int          bands;
    int          rows;
    logic [47:0] beat;

    if (row == 0 && column == 0) begin
      stream.push_back({2'b01, 3'(picture), 4'(width), 13'(height), 26'b0});
    end
    stream.push_back({2'b10, 6'(row), 4'(column), 36'b0});
    expected_cfg.push_back({8'h80, 34'b0, 4'(column), 6'(row), 13'(height), 4'(width), 3'(picture)});

    // set words in ascending order of their index; +shuffle breaks the order to see the decoder's check fire
    for (int index = 0; index < 110; index++) begin
      halves.push_back(index);
    end
    for (int index = 0; index < 110; index++) begin
      halves.push_back(128 + index);
    end
    if (shuffle) halves.shuffle();
    foreach (halves[position]) begin
      int index;
      int word;
      index = halves[position];
      word = index / 2;
      half_value[index] = $urandom();
      stream.push_back({2'b11, 8'(index), 6'b0, half_value[index]});
      if (arrived[word]) begin
        expected_cfg.push_back({1'b0, 7'(word), half_value[2*word+1], half_value[2*word]});
      end
      arrived[word] = 1'b1;
    end

    // samples
    rows = height - 128 * row >= 128 ? 128 : height - 128 * row;
    bands = (rows + 3) / 4;
    for (int band = 0; band < bands; band++) begin
      for (int position = 0; position < 192; position++) begin
        beat = sample_beat(ctu_index, band, position);
        stream.push_back(beat);
        expected_pix.push_back(beat);
        beat[44] = band == 31;
        if (column == 0 && (position <= 3 || position == 5)) expected_west.push_back(beat);
        if (column == width - 1 && position >= 187) expected_east.push_back(beat);
      end
    end
  endtask

  // device under test, with a west and an east neighbour
  logic        in_valid;
  logic        in_ready;
  logic [47:0] in_data;
  logic        pix_valid;
  logic        pix_ready;
  logic [47:0] pix_data;
  logic        cfg_valid;
  logic        cfg_ready;
  logic [7:0]  cfg_addr;
  logic [63:0] cfg_data;
  logic        west_valid;
  logic        west_ready;
  logic [47:0] west_data;
  logic        east_valid;
  logic        east_ready;
  logic [47:0] east_data;
  logic [3:0]  head_row;

  alf_stream_rx #(
    .HAS_WEST(1'b1),
    .HAS_EAST(1'b1)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .west_valid(west_valid),
    .west_ready(west_ready),
    .west_data(west_data),
    .east_valid(east_valid),
    .east_ready(east_ready),
    .east_data(east_data),
    .head_row(head_row),
    .head_column(),
    .east_head_row(head_row + 4'd1),
    .east_head_column(4'd0)
  );

  // an edge stripe sees the same stream and must send no halo beat
  logic edge_in_valid;
  logic edge_in_ready;
  logic edge_west_valid;
  logic edge_east_valid;
  logic edge_pix_valid;
  logic edge_cfg_valid;
  int   edge_position = 0;
  int   edge_pix_count = 0;

  alf_stream_rx #(
    .HAS_WEST(1'b0),
    .HAS_EAST(1'b0)
  ) dut_edge (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(edge_in_valid),
    .in_ready(edge_in_ready),
    .in_data(stream[edge_position]),
    .pix_valid(edge_pix_valid),
    .pix_ready(1'b1),
    .pix_data(),
    .cfg_valid(edge_cfg_valid),
    .cfg_ready(1'b1),
    .cfg_addr(),
    .cfg_data(),
    .west_valid(edge_west_valid),
    .west_ready(1'b1),
    .west_data(),
    .east_valid(edge_east_valid),
    .east_ready(1'b1),
    .east_data(),
    .head_row(),
    .head_column(),
    .east_head_row(4'd0),
    .east_head_column(4'd0)
  );

  assign edge_in_valid = rst_n && edge_position < stream.size();

  always @(posedge clk) begin
    if (edge_in_valid && edge_in_ready) edge_position <= edge_position + 1;
    if (edge_pix_valid) edge_pix_count <= edge_pix_count + 1;
  end

  // source with gaps
  int position = 0;
  int errors = 0;
  int cfg_seen = 0;
  int pix_seen = 0;
  int west_seen = 0;
  int east_seen = 0;
  bit stalls;

  assign in_data = position < stream.size() ? stream[position] : '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) position = position + 1;
      in_valid <= position < stream.size() && (!stalls || $urandom_range(3) != 0);
      pix_ready <= !stalls || $urandom_range(4) != 0;
      cfg_ready <= !stalls || $urandom_range(2) != 0;
      west_ready <= !stalls || $urandom_range(5) != 0;
      east_ready <= !stalls || $urandom_range(5) != 0;
    end
  end

  // the source holds a beat until it is taken
  always @(posedge clk) begin
    if (in_valid && !in_ready && position >= stream.size()) begin
      $error("source ran past the stream");
    end
  end

  task automatic check(string link, logic [71:0] got, ref logic [71:0] queue[$], ref int seen);
    if (queue.size() == 0) begin
      $error("%s: unexpected beat %h", link, got);
      errors++;
    end else begin
      logic [71:0] want;
      want = queue.pop_front();
      if (got !== want) begin
        $error("%s beat %0d: got %h, expected %h", link, seen, got, want);
        errors++;
      end
    end
    seen++;
  endtask

  logic [71:0] pix_queue[$];
  logic [71:0] west_queue[$];
  logic [71:0] east_queue[$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (cfg_valid && cfg_ready) check("cfg", {cfg_addr, cfg_data}, expected_cfg, cfg_seen);
      if (pix_valid && pix_ready) check("pix", {24'b0, pix_data}, pix_queue, pix_seen);
      if (west_valid && west_ready) check("west", {24'b0, west_data}, west_queue, west_seen);
      if (east_valid && east_ready) check("east", {24'b0, east_data}, east_queue, east_seen);
      if (edge_west_valid || edge_east_valid) begin
        $error("an edge stripe sent a halo beat");
        errors++;
      end
    end
  end

  initial begin
    int cycles;

    stalls = !$test$plusargs("no_stalls");
    shuffle = $test$plusargs("shuffle");
    void'($urandom(seed));
    add_ctu(3, 2, 136, 0, 0, 0);
    add_ctu(3, 2, 136, 0, 1, 1);
    add_ctu(3, 2, 136, 1, 0, 2);
    add_ctu(3, 2, 136, 1, 1, 3);
    add_ctu(4, 3, 8, 0, 0, 4);
    add_ctu(4, 3, 8, 0, 1, 5);
    add_ctu(4, 3, 8, 0, 2, 6);
    foreach (expected_pix[index]) pix_queue.push_back({24'b0, expected_pix[index]});
    foreach (expected_west[index]) west_queue.push_back({24'b0, expected_west[index]});
    foreach (expected_east[index]) east_queue.push_back({24'b0, expected_east[index]});

    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    cycles = 0;
    while ((position < stream.size() || edge_position < stream.size()) && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);

    if (expected_cfg.size() != 0 || pix_queue.size() != 0 || west_queue.size() != 0 || east_queue.size() != 0) begin
      $error("missing beats: cfg %0d pix %0d west %0d east %0d", expected_cfg.size(), pix_queue.size(),
             west_queue.size(), east_queue.size());
      errors++;
    end
    if (edge_pix_count != expected_pix.size()) begin
      $error("edge stripe sent %0d pix beats of %0d", edge_pix_count, expected_pix.size());
      errors++;
    end
    $display("cfg %0d pix %0d west %0d east %0d beats in %0d cycles", cfg_seen, pix_seen, west_seen, east_seen,
             cycles);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
