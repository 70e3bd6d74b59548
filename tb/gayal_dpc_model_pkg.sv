// Transaction-level reference model of gayal_dpc, used as the testbench scoreboard
package gayal_dpc_model_pkg;

  // packet commands
  localparam logic [7:0] COMMAND_NOP = 8'h00;
  localparam logic [7:0] COMMAND_TABLE = 8'h01;
  localparam logic [7:0] COMMAND_LEVEL = 8'h02;
  localparam logic [7:0] COMMAND_COEF = 8'h03;
  localparam logic [7:0] COMMAND_MUTE = 8'h04;
  localparam logic [7:0] COMMAND_CLEAR = 8'h05;

  // effect of a packet, in stream words after e or core edges after G(e)
  localparam int TABLE_DELAY = 4;
  localparam int LEVEL_DELAY = 2;
  localparam int COEF_DELAY = 1;
  localparam int MUTE_EDGE_DELAY = 3;
  localparam int CLEAR_EDGE_DELAY = 3;

  // codes of word s leave the port register at edge G(s) + 8
  localparam int PORT_DELAY = 8;

  localparam int FRAME_WORDS = 64;
  localparam int SLOTS = 24;
  localparam logic [191:0] MUTE_WORD = {SLOTS{8'h80}};

  typedef enum int {
    FRAME_IDLE,
    FRAME_CRC_ERROR,
    FRAME_GOOD
  } frame_kind_t;

  typedef struct {
    frame_kind_t kind;
    logic [63:0] packet;
    longint last_word;
  } frame_result_t;

  typedef struct {
    longint key;
    logic [23:0] entry;
    logic [7:0] parity;
  } entry_record_t;

  typedef struct {
    longint key;
    int value;
  } value_record_t;

  // A mute bit change holds after a known core edge once the episode is aligned.
  typedef struct {
    int episode;
    bit timed;
    longint clock_edge;
    longint word;
    bit value;
  } mute_record_t;

  function automatic logic [7:0] crc8(logic [55:0] body);
    logic [7:0] crc;
    logic feedback;
    crc = 8'hFF;
    for (int i = 55; i >= 0; i--) begin
      feedback = crc[7] ^ body[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [63:0] make_packet(logic [7:0] command, logic [15:0] address,
                                              logic [31:0] data);
    logic [55:0] body;
    body = {command, address, data};
    return {body, crc8(body)};
  endfunction

  function automatic logic [7:0] entry_parity(logic [23:0] entry);
    logic [7:0] parity;
    for (int g = 0; g < 8; g++) parity[g] = ^entry[3*g+:3];
    return parity;
  endfunction

  function automatic int signed12(logic [11:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int signed10(logic [9:0] value);
    return int'(signed'(value));
  endfunction

  // round half up, saturate, offset binary
  function automatic logic [7:0] output_code(longint y);
    longint v;
    v = (y + 2048) >>> 12;
    if (v > 127) v = 127;
    if (v < -128) v = -128;
    return 8'(v + 128);
  endfunction

  function automatic int default_coef(int taps, int tap);
    return (tap == taps / 2) ? 256 : 0;
  endfunction

  function automatic int default_level(int symbol);
    return 1024 * symbol - 1536;
  endfunction

  class sample_block;
    int x[SLOTS];
    bit known[SLOTS];
    bit parity_fail[SLOTS];
  endclass

  class dpc_model;
    int taps;
    int half;

    // Lane words by (sample << 2 | lane), where a lane's samples are its words counted from
    // the first, so a stopped clock takes no place. Bit 50 marks a word that was written.
    logic [50:0] presented[longint];

    // lock episode
    int episode;
    longint lock_frame;
    longint lock_sample[4];
    bit aligned;
    longint g_origin;

    // register history, keyed by (episode, stream word)
    entry_record_t table_history[1024][$];
    value_record_t level_history[16][$];
    value_record_t coef_history[16][$];
    mute_record_t mute_history[$];

    // mute pin as sampled at each core edge
    bit pin_history[longint];

    sample_block cache[longint];

    function new(int taps_value);
      value_record_t record;
      mute_record_t mute_record;
      taps = taps_value;
      half = taps / 2;
      episode = 0;
      lock_frame = 0;
      aligned = 0;
      g_origin = 0;
      for (int n = 0; n < 4; n++) lock_sample[n] = 0;
      record.key = -(longint'(1) << 62);
      for (int p = 0; p < 4; p++) begin
        for (int v = 0; v < 4; v++) begin
          record.value = default_level(v);
          level_history[4*p+v].push_back(record);
          record.value = default_coef(taps, v);
          coef_history[4*p+v].push_back(record);
        end
      end
      mute_record.episode = 0;
      mute_record.timed = 1;
      mute_record.clock_edge = -(longint'(1) << 62);
      mute_record.word = 0;
      mute_record.value = 1;
      mute_history.push_back(mute_record);
    endfunction

    function longint key(int episode_number, longint word);
      return (longint'(episode_number) <<< 40) + word;
    endfunction

    // lane words and stream mapping

    function void present(int lane, longint sample, logic [49:0] word, bit known);
      presented[(sample <<< 2) | longint'(lane)] = {known, word};
    endfunction

    function bit lane_word(int lane, longint sample, output logic [49:0] word);
      longint index;
      index = (sample <<< 2) | longint'(lane);
      word = '0;
      if (!presented.exists(index)) return 0;
      word = presented[index][49:0];
      return presented[index][50];
    endfunction

    // stream word 4f + N is word f of lane N after its marker at lock
    function bit stream_word(longint s, output logic [49:0] word);
      int lane;
      longint offset;
      lane = int'(s & 3);
      offset = (s >>> 2) - FRAME_WORDS * lock_frame;
      return lane_word(lane, lock_sample[lane] + offset, word);
    endfunction

    // marker samples of the four lanes at lock, and the frame of lane 0's marker
    function void lock(longint frame, longint samples[4]);
      episode++;
      lock_frame = frame;
      for (int n = 0; n < 4; n++) lock_sample[n] = samples[n];
      aligned = 0;
      cache.delete();
    endfunction

    // G(s) = origin + s for the rest of the episode
    function void align(longint origin);
      aligned = 1;
      g_origin = origin;
      foreach (mute_history[i]) begin
        if (!mute_history[i].timed && mute_history[i].episode == episode) begin
          mute_history[i].timed = 1;
          mute_history[i].clock_edge = origin + mute_history[i].word + MUTE_EDGE_DELAY;
        end
      end
    endfunction

    // Mute changes of an episode that never aligned are placed at its end.
    function void unlock(longint clock_edge);
      foreach (mute_history[i]) begin
        if (!mute_history[i].timed) begin
          mute_history[i].timed = 1;
          mute_history[i].clock_edge = clock_edge;
        end
      end
      aligned = 0;
    endfunction

    function void core_reset(longint clock_edge);
      value_record_t record;
      mute_record_t mute_record;
      unlock(clock_edge);
      record.key = key(episode + 1, -(longint'(1) << 38));
      for (int p = 0; p < 4; p++) begin
        for (int v = 0; v < 4; v++) begin
          record.value = default_level(v);
          level_history[4*p+v].push_back(record);
          record.value = default_coef(taps, v);
          coef_history[4*p+v].push_back(record);
        end
      end
      mute_record.episode = episode;
      mute_record.timed = 1;
      mute_record.clock_edge = clock_edge;
      mute_record.word = 0;
      mute_record.value = 1;
      mute_history.push_back(mute_record);
      cache.delete();
    endfunction

    // configuration

    function frame_result_t frame_end(longint frame);
      frame_result_t result;
      logic [49:0] word;
      logic [63:0] packet;
      bit known;
      known = 1;
      for (int i = 0; i < FRAME_WORDS; i++) begin
        if (!stream_word(4 * (FRAME_WORDS * frame + i), word)) known = 0;
        packet[63-i] = word[49];
      end
      result.packet = packet;
      result.last_word = 4 * (FRAME_WORDS * frame + FRAME_WORDS - 1);
      if (!known) begin
        $error("model: frame %0d holds words that were never written", frame);
        result.kind = FRAME_IDLE;
      end else if (packet == '0) begin
        result.kind = FRAME_IDLE;
      end else if (crc8(packet[63:8]) != packet[7:0]) begin
        result.kind = FRAME_CRC_ERROR;
      end else begin
        result.kind = FRAME_GOOD;
        apply_packet(packet, result.last_word);
      end
      return result;
    endfunction

    // packet with a good CRC whose last bit is in stream word e
    function void apply_packet(logic [63:0] packet, longint e);
      logic [7:0] command;
      logic [15:0] address;
      logic [31:0] data;
      entry_record_t entry_record;
      value_record_t record;
      mute_record_t mute_record;
      int first_phase;
      int last_phase;
      command = packet[63:56];
      address = packet[55:40];
      data = packet[39:8];
      cache.delete();
      case (command)
        COMMAND_TABLE: begin
          entry_record.key = key(episode, e + TABLE_DELAY);
          entry_record.entry = data[23:0];
          entry_record.parity = entry_parity(data[23:0]);
          if (address[15]) entry_record.parity[0] = ~entry_record.parity[0];
          first_phase = address[10] ? 0 : int'(address[9:8]);
          last_phase = address[10] ? 3 : int'(address[9:8]);
          for (int p = first_phase; p <= last_phase; p++) begin
            table_history[256*p+int'(address[7:0])].push_back(entry_record);
          end
        end
        COMMAND_LEVEL: begin
          record.key = key(episode, e + LEVEL_DELAY);
          record.value = signed12(data[11:0]);
          first_phase = address[4] ? 0 : int'(address[3:2]);
          last_phase = address[4] ? 3 : int'(address[3:2]);
          for (int p = first_phase; p <= last_phase; p++) begin
            level_history[4*p+int'(address[1:0])].push_back(record);
          end
        end
        COMMAND_COEF: begin
          if (int'(address[1:0]) < taps) begin
            record.key = key(episode, e + COEF_DELAY);
            record.value = signed10(data[9:0]);
            first_phase = address[4] ? 0 : int'(address[3:2]);
            last_phase = address[4] ? 3 : int'(address[3:2]);
            for (int p = first_phase; p <= last_phase; p++) begin
              coef_history[4*p+int'(address[1:0])].push_back(record);
            end
          end
        end
        COMMAND_MUTE: begin
          mute_record.episode = episode;
          mute_record.word = e;
          mute_record.value = data[0];
          mute_record.timed = aligned;
          mute_record.clock_edge = g_origin + e + MUTE_EDGE_DELAY;
          mute_history.push_back(mute_record);
        end
        default: ;
      endcase
    endfunction

    function int level_at(int phase, int symbol, longint word);
      longint query;
      query = key(episode, word);
      for (int i = level_history[4*phase+symbol].size() - 1; i >= 0; i--) begin
        if (level_history[4*phase+symbol][i].key <= query) begin
          return level_history[4*phase+symbol][i].value;
        end
      end
      return 0;
    endfunction

    function int coef_at(int phase, int tap, longint word);
      longint query;
      query = key(episode, word);
      for (int i = coef_history[4*phase+tap].size() - 1; i >= 0; i--) begin
        if (coef_history[4*phase+tap][i].key <= query) return coef_history[4*phase+tap][i].value;
      end
      return 0;
    endfunction

    function bit entry_at(int phase, int index, longint word, output logic [23:0] entry,
                          output logic [7:0] parity);
      longint query;
      query = key(episode, word);
      entry = '0;
      parity = '0;
      for (int i = table_history[256*phase+index].size() - 1; i >= 0; i--) begin
        if (table_history[256*phase+index][i].key <= query) begin
          entry = table_history[256*phase+index][i].entry;
          parity = table_history[256*phase+index][i].parity;
          return 1;
        end
      end
      return 0;
    endfunction

    // corrected samples x of one word
    function sample_block samples(longint s);
      sample_block block;
      logic [49:0] word;
      logic [49:0] previous;
      logic [1:0] symbols[-3:SLOTS-1];
      logic [7:0] index;
      logic [23:0] entry;
      logic [7:0] parity;
      bit word_known;
      bit previous_known;
      bit entry_known;
      int phase;
      if (cache.exists(s)) return cache[s];
      block = new;
      word_known = stream_word(s, word);
      previous_known = stream_word(s - 1, previous);
      for (int k = -3; k < 0; k++) symbols[k] = previous[2*(SLOTS+k)+:2];
      for (int k = 0; k < SLOTS; k++) symbols[k] = word[2*k+:2];
      for (int k = 0; k < SLOTS; k++) begin
        phase = k % 4;
        index = {symbols[k-3], symbols[k-2], symbols[k-1], symbols[k]};
        entry_known = entry_at(phase, int'(index), s, entry, parity);
        block.x[k] = level_at(phase, int'(symbols[k]), s) + signed12(entry[11:0])
                     + signed12(entry[23:12]);
        block.known[k] = word_known && (k >= 3 || previous_known) && entry_known;
        block.parity_fail[k] = entry_known && (entry_parity(entry) != parity);
      end
      // blocks with unknown samples may become known once their words arrive
      if (block.known.and() == 1'b1) cache[s] = block;
      return block;
    endfunction

    // expected codes of stream word s
    function void word_codes(longint s, output logic [191:0] codes, output bit known,
                             output bit parity_fail);
      sample_block blocks[3];
      longint sample;
      longint y;
      longint word;
      int slot;
      known = 1;
      parity_fail = 0;
      codes = '0;
      for (int w = 0; w < 3; w++) blocks[w] = samples(s + w - 1);
      for (int k = 0; k < SLOTS; k++) begin
        y = 0;
        for (int j = 0; j < taps; j++) begin
          sample = longint'(k + j - half);
          word = s;
          slot = int'(sample);
          if (sample < 0) begin
            word = s - 1;
            slot = int'(sample) + SLOTS;
          end else if (sample >= SLOTS) begin
            word = s + 1;
            slot = int'(sample) - SLOTS;
          end
          if (!blocks[int'(word-s)+1].known[slot]) known = 0;
          y += longint'(coef_at(k % 4, j, word)) * longint'(blocks[int'(word-s)+1].x[slot]);
        end
        codes[8*k+:8] = output_code(y);
        if (blocks[1].parity_fail[k]) parity_fail = 1;
      end
    endfunction

    // mute pin and mute bit

    function void pin(longint clock_edge, bit value);
      pin_history[clock_edge] = value;
    endfunction

    // 1, 0, or 2 when the change edge is not known yet
    function int mute_bit_after(longint clock_edge);
      for (int i = mute_history.size() - 1; i >= 0; i--) begin
        if (!mute_history[i].timed) return 2;
        if (mute_history[i].clock_edge <= clock_edge) return int'(mute_history[i].value);
      end
      return 1;
    endfunction

    // The pin or the mute bit holds muted high after edge t + 1
    function bit mute_cause(longint clock_edge);
      if (pin_history.exists(clock_edge) && pin_history[clock_edge]) return 1;
      return mute_bit_after(clock_edge) == 1;
    endfunction

    // Word s reaches the port with codes only if words s-1, s and s+1 were read while locked
    // and muted was low before edges G(s) to G(s)+8. Returns 2 where a mute change is not
    // placed yet.
    function int word_shown(longint s, longint first_locked, longint last_locked);
      if (s - 1 < first_locked || s + 1 > last_locked) return 0;
      return mute_clear(g_origin + s + PORT_DELAY);
    endfunction

    // The port edge T shows corrected codes only if muted was low before edges T-8 to T,
    // so the pin at edges T-10 to T-2 and the mute bit after them must be low.
    function int mute_clear(longint port_edge);
      int result;
      int bit_value;
      result = 1;
      for (longint t = port_edge - PORT_DELAY - 2; t <= port_edge - 2; t++) begin
        if (pin_history.exists(t) && pin_history[t]) return 0;
        bit_value = mute_bit_after(t);
        if (bit_value == 1) return 0;
        if (bit_value == 2) result = 2;
      end
      return result;
    endfunction

  endclass

endpackage
