// Hand-computed checks of the reference model at TAPS = 2, 3 and 4
module model_selftest_tb;
  import gayal_dpc_model_pkg::*;

  int failures = 0;
  int checks = 0;

  // nonzero taps around the centre, by phase
  int left_coef[4] = '{-64, -32, -16, -8};
  int right_coef[4] = '{32, 16, 24, 40};
  int outer_coef[4] = '{12, -20, 28, -36};

  function automatic logic [49:0] word_of(int symbol);
    logic [49:0] word;
    word = '0;
    for (int k = 0; k < SLOTS; k++) word[2*k+:2] = 2'(symbol);
    return word;
  endfunction

  function automatic void put_word(dpc_model model, longint s, logic [49:0] word);
    model.present(int'(s & 3), s >>> 2, word, 1);
  endfunction

  function automatic void put_symbol(dpc_model model, longint s, int slot, int symbol);
    logic [49:0] word;
    void'(model.stream_word(s, word));
    word[2*slot+:2] = 2'(symbol);
    put_word(model, s, word);
  endfunction

  function automatic void send(dpc_model model, logic [7:0] command, logic [15:0] address,
                               logic [31:0] data);
    model.apply_packet(make_packet(command, address, data), -100);
  endfunction

  // Stream words 0 to 47 hold symbol 0. Every table entry is zero, L[p][0] is 0 and
  // L[p][3] is 1600 (100 DAC steps).
  function automatic dpc_model fresh_model(int taps);
    dpc_model model;
    longint edges[4];
    model = new(taps);
    edges = '{0, 0, 0, 0};
    model.lock(0, edges);
    for (longint s = -8; s < 48; s++) put_word(model, s, word_of(0));
    for (int index = 0; index < 256; index++) send(model, COMMAND_TABLE, 16'h0400 | 16'(index), 0);
    send(model, COMMAND_LEVEL, 16'h0010, 0);
    send(model, COMMAND_LEVEL, 16'h0013, 1600);
    return model;
  endfunction

  function automatic void set_fir(dpc_model model, int taps);
    for (int p = 0; p < 4; p++) begin
      if (taps == 2) begin
        send(model, COMMAND_COEF, 16'(4 * p + 0), 32'(left_coef[p]) & 32'h3FF);
      end else if (taps == 3) begin
        send(model, COMMAND_COEF, 16'(4 * p + 0), 32'(left_coef[p]) & 32'h3FF);
        send(model, COMMAND_COEF, 16'(4 * p + 2), 32'(right_coef[p]) & 32'h3FF);
      end else begin
        send(model, COMMAND_COEF, 16'(4 * p + 0), 32'(outer_coef[p]) & 32'h3FF);
        send(model, COMMAND_COEF, 16'(4 * p + 1), 32'(left_coef[p]) & 32'h3FF);
        send(model, COMMAND_COEF, 16'(4 * p + 3), 32'(right_coef[p]) & 32'h3FF);
      end
    end
  endfunction

  // entries after a symbol 3 that follows symbols 0
  function automatic void set_impulse_entries(dpc_model model);
    send(model, COMMAND_TABLE, 16'h0403, 32'h000040);
    send(model, COMMAND_TABLE, 16'h040C, 32'hFE0000);
    send(model, COMMAND_TABLE, 16'h0430, 32'h010000);
  endfunction

  function automatic void expect_code(string name, dpc_model model, longint s, int slot,
                                      logic [7:0] expected);
    logic [191:0] codes;
    bit known;
    bit parity_fail;
    model.word_codes(s, codes, known, parity_fail);
    checks++;
    if (!known || codes[8*slot+:8] !== expected) begin
      failures++;
      $display("FAIL %s TAPS=%0d word %0d slot %0d: expected %h, got %h (known %0d)", name,
               model.taps, s, slot, expected, codes[8*slot+:8], known);
    end
  endfunction

  function automatic void expect_flag(string name, bit got, bit expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("FAIL %s: expected %0d, got %0d", name, expected, got);
    end
  endfunction

  // isolated symbol 3 at slot 9 of word 5
  function automatic void impulse_case(int taps, logic [7:0] expected[7]);
    dpc_model model;
    model = fresh_model(taps);
    set_fir(model, taps);
    set_impulse_entries(model);
    put_symbol(model, 5, 9, 3);
    for (int k = 0; k < SLOTS; k++) begin
      expect_code("impulse", model, 5, k, (k >= 7 && k <= 13) ? expected[k-7] : 8'h80);
    end
  endfunction

  // symbol 3 at slot 23 of word 4, seen by slots 0 to 3 of word 5
  function automatic void left_neighbour_case(int taps, logic [7:0] expected[8]);
    dpc_model model;
    model = fresh_model(taps);
    set_fir(model, taps);
    set_impulse_entries(model);
    put_symbol(model, 4, 23, 3);
    for (int k = 0; k < 4; k++) expect_code("slot 0 left", model, 4, 20 + k, expected[k]);
    for (int k = 0; k < 4; k++) expect_code("slot 0 left", model, 5, k, expected[4+k]);
  endfunction

  // symbol 3 at slot 0 of word 9, seen by slot 23 of word 8
  function automatic void right_neighbour_case(int taps, logic [7:0] expected[8]);
    dpc_model model;
    model = fresh_model(taps);
    set_fir(model, taps);
    set_impulse_entries(model);
    put_symbol(model, 9, 0, 3);
    for (int k = 0; k < 4; k++) expect_code("slot 23 right", model, 8, 20 + k, expected[k]);
    for (int k = 0; k < 4; k++) expect_code("slot 23 right", model, 9, k, expected[4+k]);
  endfunction

  // x of 6141 and -6144 with every tap at 511
  function automatic void saturation_case(int taps);
    dpc_model model;
    model = fresh_model(taps);
    send(model, COMMAND_LEVEL, 16'h0013, 32'h7FF);
    send(model, COMMAND_LEVEL, 16'h0010, 32'h800);
    send(model, COMMAND_TABLE, 16'h04FF, 32'h7FF7FF);
    send(model, COMMAND_TABLE, 16'h0400, 32'h800800);
    for (int j = 0; j < taps; j++) send(model, COMMAND_COEF, 16'h0010 | 16'(j), 32'h1FF);
    for (longint s = 20; s < 24; s++) put_word(model, s, word_of(3));
    expect_code("saturation high", model, 21, 12, 8'hFF);
    expect_code("saturation high", model, 22, 0, 8'hFF);
    expect_code("saturation low", model, 10, 12, 8'h00);
    expect_code("saturation low", model, 10, 23, 8'h00);
  endfunction

  // x of 0.5, -0.5, 1.5 and -1.5 steps at unit gain
  function automatic void rounding_case(int taps);
    dpc_model model;
    model = fresh_model(taps);
    send(model, COMMAND_LEVEL, 16'h0010, 8);
    send(model, COMMAND_LEVEL, 16'h0011, 32'hFF8);
    send(model, COMMAND_LEVEL, 16'h0012, 24);
    send(model, COMMAND_LEVEL, 16'h0013, 32'hFE8);
    for (int v = 0; v < 4; v++) put_word(model, 20 + 2 * v, word_of(v));
    expect_code("round half up", model, 20, 12, 8'h81);
    expect_code("round half up", model, 22, 12, 8'h80);
    expect_code("round half up", model, 24, 12, 8'h82);
    expect_code("round half up", model, 26, 12, 8'h7F);
  endfunction

  // TABLE from e + 4, LEVEL from e + 2, COEF per product from e + 1, at TAPS = 3
  function automatic void effect_case();
    dpc_model model;
    model = fresh_model(3);
    send(model, COMMAND_LEVEL, 16'h0010, 160);
    model.apply_packet(make_packet(COMMAND_TABLE, 16'h0400, 32'h0000A0), 20);
    expect_code("table e+4", model, 23, 12, 8'h8A);
    expect_code("table e+4", model, 24, 12, 8'h94);
    model.apply_packet(make_packet(COMMAND_LEVEL, 16'h0010, 0), 30);
    expect_code("level e+2", model, 31, 12, 8'h94);
    expect_code("level e+2", model, 32, 12, 8'h8A);
    model.apply_packet(make_packet(COMMAND_COEF, 16'h000D, 128), 40);
    model.apply_packet(make_packet(COMMAND_COEF, 16'h000E, 64), 40);
    expect_code("coef e+1", model, 40, 22, 8'h8A);
    expect_code("coef e+1", model, 40, 23, 8'h8D);
    expect_code("coef e+1", model, 41, 23, 8'h88);
  endfunction

  function automatic void packet_case();
    logic [63:0] packet;
    checks++;
    if (crc8('0) !== 8'h44) begin
      failures++;
      $display("FAIL CRC of NOP: expected 44, got %h", crc8('0));
    end
    packet = make_packet(COMMAND_TABLE, 16'h0123, 32'h00ABCDEF);
    checks++;
    if (packet[7:0] !== 8'h53) begin
      failures++;
      $display("FAIL CRC of TABLE 0123 00ABCDEF: expected 53, got %h", packet[7:0]);
    end
  endfunction

  function automatic void parity_case();
    dpc_model model;
    logic [191:0] codes;
    bit known;
    bit parity_fail;
    checks++;
    if (entry_parity(24'hABCDEF) !== 8'h75) begin
      failures++;
      $display("FAIL parity of ABCDEF: expected 75, got %h", entry_parity(24'hABCDEF));
    end
    model = fresh_model(3);
    model.word_codes(6, codes, known, parity_fail);
    expect_flag("parity of a good entry", parity_fail, 0);
    model.apply_packet(make_packet(COMMAND_TABLE, 16'h8201, 32'h00ABCDEF), 10);
    model.word_codes(16, codes, known, parity_fail);
    expect_flag("parity with a bad entry that is not read", parity_fail, 0);
    model.apply_packet(make_packet(COMMAND_TABLE, 16'h8200, 32'h00ABCDEF), 20);
    model.word_codes(23, codes, known, parity_fail);
    expect_flag("parity before the write", parity_fail, 0);
    model.word_codes(24, codes, known, parity_fail);
    expect_flag("parity of an entry written with address bit 15", parity_fail, 1);
  endfunction

  // hand-computed codes
  localparam logic [7:0] IMPULSE2 [7] = '{8'h80, 8'h80, 8'hE8, 8'h78, 8'h81, 8'h80, 8'h80};
  localparam logic [7:0] IMPULSE3 [7] = '{8'h80, 8'h8D, 8'hE8, 8'h78, 8'h81, 8'h80, 8'h80};
  localparam logic [7:0] IMPULSE4 [7] = '{8'h80, 8'h8D, 8'hE8, 8'h78, 8'h72, 8'h80, 8'h80};
  localparam logic [7:0] LEFT2 [8] = '{8'h80, 8'h80, 8'h80, 8'hE8, 8'h64, 8'h81, 8'h80, 8'h80};
  localparam logic [7:0] LEFT3 [8] = '{8'h80, 8'h80, 8'h8A, 8'hE8, 8'h64, 8'h81, 8'h80, 8'h80};
  localparam logic [7:0] LEFT4 [8] = '{8'h80, 8'h80, 8'h8A, 8'hE8, 8'h64, 8'h79, 8'h80, 8'h80};
  localparam logic [7:0] RIGHT2 [8] = '{8'h80, 8'h80, 8'h80, 8'h80, 8'hE8, 8'h71, 8'h81, 8'h80};
  localparam logic [7:0] RIGHT3 [8] = '{8'h80, 8'h80, 8'h80, 8'h90, 8'hE8, 8'h71, 8'h81, 8'h80};
  localparam logic [7:0] RIGHT4 [8] = '{8'h80, 8'h80, 8'h80, 8'h90, 8'hE8, 8'h71, 8'h8D, 8'h80};

  initial begin
    impulse_case(2, IMPULSE2);
    impulse_case(3, IMPULSE3);
    impulse_case(4, IMPULSE4);
    left_neighbour_case(2, LEFT2);
    left_neighbour_case(3, LEFT3);
    left_neighbour_case(4, LEFT4);
    right_neighbour_case(2, RIGHT2);
    right_neighbour_case(3, RIGHT3);
    right_neighbour_case(4, RIGHT4);
    for (int taps = 2; taps <= 4; taps++) begin
      saturation_case(taps);
      rounding_case(taps);
    end
    effect_case();
    packet_case();
    parity_case();

    if (failures == 0) begin
      $display("MODEL SELFTEST PASS (%0d checks)", checks);
      $finish;
    end else begin
      $display("MODEL SELFTEST FAIL (%0d of %0d checks)", failures, checks);
      $fatal(1, "model self-test failed");
    end
  end

endmodule
