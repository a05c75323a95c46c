`timescale 1ns/1ps

package alf_tb_pkg;

  typedef logic [191:0] word_t;

  localparam string CASE_ROOT = "tests/cases";

  // meta.hex words
  localparam int META_S = 0;
  localparam int META_STRIPE = 1;
  localparam int META_PICTURES = 2;
  localparam int META_LUMA = 3;
  localparam int META_CHROMA = 4;
  localparam int META_FS = 5;
  localparam int META_SAO = 6;
  localparam int META_PIX = 12;
  localparam int META_CFG = 13;
  localparam int META_HALO_W = 14;
  localparam int META_HALO_E = 15;
  localparam int META_HEIGHT = 16;
  localparam int META_LANES = 17;
  localparam int META_WORDS = 18;

  function automatic string case_name();
    string name;
    if (!$value$plusargs("case=%s", name)) name = "";
    return name;
  endfunction

  function automatic string case_file(string name);
    return {CASE_ROOT, "/", case_name(), "/", name, ".hex"};
  endfunction

  function automatic bit is_hex_digit(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
        || (character >= "A" && character <= "F");
  endfunction

  // Reads one value a line into values. Returns the count, or -1 with the reason in problem.
  // Every line must hold exactly digits hex digits, so a short or garbled line is never taken as data.
  function automatic int read_hex(input string path, input int digits, ref word_t values[$],
                                  output string problem);
    int fd;
    int number;
    string line;
    word_t value;

    values.delete();
    problem = "";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      problem = $sformatf("cannot open %s", path);
      return -1;
    end

    number = 0;
    while ($fgets(line, fd) != 0) begin
      number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      if (line.len() != digits) begin
        problem = $sformatf("%s line %0d holds %0d characters, not %0d hex digits", path, number,
                            line.len(), digits);
        break;
      end
      for (int i = 0; i < line.len(); i++)
        if (!is_hex_digit(line[i])) begin
          problem = $sformatf("%s line %0d is not hex: %s", path, number, line);
          break;
        end
      if (problem != "") break;
      void'($sscanf(line, "%h", value));
      values.push_back(value);
    end
    $fclose(fd);
    return problem == "" ? values.size() : -1;
  endfunction

  // xorshift32, so that a seed gives the same stimulus in every simulator
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned seed_of(int unsigned salt);
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed = seed * 32'h9e3779b1 ^ (salt * 32'h85ebca6b);
    return seed == 0 ? 32'h2545f491 : seed;
  endfunction

endpackage
