// Shared sizes, defaults and bus types of gayal_dpc
package gayal_dpc_pkg;

  // FIR taps per slot, legal 2 to 4
  // Set from the first synthesis: 2 taps give 58.0k cells, 3 give 70.7k and 4 give 84.5k.
  localparam int TAPS = 2;
  localparam int CENTER_TAP = TAPS / 2;

  localparam int SLOTS = 24;
  localparam int PHASES = 4;
  localparam int CHANNELS = 4;

  // |x| <= 6144 and |C| <= 512 keep four products and the rounding constant within 25 bits
  localparam int SUM_BITS = 25;

  // defaults after core reset
  localparam logic [9:0] COEF_UNITY = 10'd256;

  // configuration commands
  localparam logic [7:0] COMMAND_TABLE = 8'h01;
  localparam logic [7:0] COMMAND_LEVEL = 8'h02;
  localparam logic [7:0] COMMAND_COEF = 8'h03;
  localparam logic [7:0] COMMAND_MUTE = 8'h04;
  localparam logic [7:0] COMMAND_CLEAR = 8'h05;

  // write request on its way to the channels
  typedef struct packed {
    logic        table_write;
    logic        level_write;
    logic        coef_write;
    logic [3:0]  phases;
    logic [7:0]  address;
    logic [31:0] entry;
  } write_bus_t;

  // product or partial tap sum in carry-save form, both words modulo 2^25
  typedef struct packed {
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] carry;
  } carry_save_t;

  // radix-4 Booth digits of a 10-bit coefficient, digit d weighing 4^d
  typedef struct packed {
    logic [4:0] one;
    logic [4:0] two;
    logic [4:0] negative;
  } booth_t;

  // channel write port in front of the table macros
  typedef struct packed {
    logic [6:0]  row;
    logic [31:0] entry;
  } table_port_t;

  // nominal level of symbol value 0 to 3 after reset: -1536, -512, 512, 1536
  function automatic logic [11:0] level_default(int symbol);
    return 12'(512 * (2 * symbol - 3));
  endfunction

  // Tap j of slot s contributes to output slot s - j + CENTER_TAP, so it holds that slot's coefficient.
  function automatic int coefficient_phase(int slot, int tap);
    return (slot + PHASES - tap + CENTER_TAP) % PHASES;
  endfunction

  function automatic booth_t booth_recode(logic [9:0] coefficient);
    logic [10:0] extended;
    logic [4:0] one;
    logic [4:0] two;
    logic [4:0] negative;
    extended = {coefficient, 1'b0};
    for (int d = 0; d < 5; d++) begin
      one[d] = extended[2*d+1] ^ extended[2*d];
      two[d] = (extended[2*d+2] & ~extended[2*d+1] & ~extended[2*d]) | (~extended[2*d+2] & extended[2*d+1] & extended[2*d]);
      negative[d] = extended[2*d+2];
    end
    return {one, two, negative};
  endfunction

  // Taps of an output that take slot 0 of the next word, which is ready one stage later. Only
  // the last slot has one, and always its highest tap.
  function automatic int late_taps(int slot);
    return (slot + TAPS - CENTER_TAP > SLOTS) ? slot + TAPS - CENTER_TAP - SLOTS : 0;
  endfunction

  // Products that feed slot 0 or 1 of the next word are held one cycle longer.
  function automatic bit boundary_tap(int slot, int tap);
    return tap < CENTER_TAP && slot >= SLOTS - CENTER_TAP + tap;
  endfunction

endpackage
