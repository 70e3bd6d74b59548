// One symbol slot of the correction datapath.
//
// The slot forms a table index from its symbol and the three before it, reads its own
// table macro and adds the nominal level of its phase to the stored level and glitch
// terms. The FIR is transposed, so we multiply our own sample by every coefficient that
// it contributes to the outputs around us and register those products in carry-save form
// for the neighbours. One stage later each slot reduces the products that its own output
// needs to a carry-save tap sum, and the last stage adds, rounds and saturates it.
module slot
  import gayal_dpc_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic                    clk,
  input  logic                    write_clk,
  input  logic                    core_rst,
  input  logic [7:0]              index_next,
  input  write_bus_t              write_bus,
  input  table_port_t             table_port,
  output carry_save_t [TAPS-1:0]  product,
  output carry_save_t [TAPS-1:0]  product_held,
  input  carry_save_t [TAPS-1:0]  tap_product,
  output logic [7:0]              code,
  output logic                    parity_error
);

  localparam int PHASE = SLOT % PHASES;
  localparam int EARLY_TAPS = TAPS - late_taps(SLOT);

  // Booth rows are summed modulo 2^25, so this is minus 2^14 + 2^16 + ... + 2^22 modulo 2^25.
  localparam logic [SUM_BITS-1:0] BOOTH_SIGN_CORRECTION = 25'h1AAC000;

  // half of one DAC code step, for round half up
  localparam logic [SUM_BITS-1:0] ROUNDING = 25'd2048;

  // table write enable, write half and levels
  logic table_write;
  logic write_half;
  logic [3:0][11:0] level;

  always_ff @(posedge write_clk) begin
    if (core_rst) begin
      table_write <= 1'b0;
    end else begin
      table_write <= write_bus.table_write & write_bus.phases[PHASE];
    end
  end

  // The half select drives all 64 mask pins, and the macro takes them half a cycle later.
  // We keep one copy per slot beside its macro, because a copy shared by the channel's six
  // macros needed a deep buffer tree. The keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge write_clk) begin
    write_half <= write_bus.address[0];
  end

  always_ff @(posedge write_clk) begin
    for (int v = 0; v < 4; v++) begin
      if (core_rst) begin
        level[v] <= level_default(v);
      end else if (write_bus.level_write && write_bus.phases[PHASE] && write_bus.address[1:0] == 2'(v)) begin
        level[v] <= write_bus.entry[11:0];
      end
    end
  end

  // index and table read
  logic [7:0] index;
  logic [1:0] symbol_read;
  logic [63:0] row_data;

  always_ff @(posedge clk) begin
    index <= index_next;
    symbol_read <= index[1:0];
  end

  table_ram u_table (
    .read_clk     (clk),
    .read_row     (index[7:1]),
    .read_data    (row_data),
    .write_clk    (write_clk),
    .write_enable (table_write),
    .write_row    (table_port.row),
    .write_data   ({table_port.entry, table_port.entry}),
    .write_mask   ({{32{write_half}}, {32{~write_half}}})
  );

  // entry after half select
  logic [31:0] entry;
  logic [1:0] symbol_entry;

  always_ff @(posedge clk) begin
    entry <= symbol_read[0] ? row_data[63:32] : row_data[31:0];
    symbol_entry <= symbol_read;
  end

  // corrected sample and parity check
  logic [11:0] nominal_level;
  logic [13:0] nominal_term;
  logic [13:0] level_term;
  logic [13:0] glitch_term;
  logic [13:0] sample_sum;
  logic [13:0] sample_carry;
  logic [13:0] sample_next;
  logic [7:0] group_parity;
  logic [13:0] sample;

  assign nominal_level = level[symbol_entry];
  assign nominal_term = {{2{nominal_level[11]}}, nominal_level};
  assign level_term = {{2{entry[11]}}, entry[11:0]};
  assign glitch_term = {{2{entry[23]}}, entry[23:12]};
  assign sample_sum = nominal_term ^ level_term ^ glitch_term;
  assign sample_carry = ((nominal_term & level_term) | (nominal_term & glitch_term) | (level_term & glitch_term)) << 1;

  // Both adders below are Kogge-Stone networks. The levels are kept because synthesis
  // otherwise folds them into a ripple chain of full adders, which misses the cycle.
  (* keep *) logic [4:0][13:0] sample_generate;
  (* keep *) logic [3:0][13:0] sample_propagate;

  assign sample_generate[0] = sample_sum & sample_carry;
  assign sample_propagate[0] = sample_sum | sample_carry;

  for (genvar l = 1; l <= 4; l++) begin : sample_level
    for (genvar i = 0; i < 14; i++) begin : position
      if (i >= (1 << (l - 1))) begin : merge
        assign sample_generate[l][i] = sample_generate[l-1][i] | (sample_propagate[l-1][i] & sample_generate[l-1][i - (1 << (l - 1))]);
      end else begin : pass
        assign sample_generate[l][i] = sample_generate[l-1][i];
      end

      if (l < 4 && i >= (1 << (l - 1))) begin : merge_propagate
        assign sample_propagate[l][i] = sample_propagate[l-1][i] & sample_propagate[l-1][i - (1 << (l - 1))];
      end else if (l < 4) begin : pass_propagate
        assign sample_propagate[l][i] = sample_propagate[l-1][i];
      end
    end
  end

  assign sample_next = sample_sum ^ sample_carry ^ {sample_generate[4][12:0], 1'b0};

  for (genvar g = 0; g < 8; g++) begin : parity_group
    assign group_parity[g] = ^entry[3*g +: 3];
  end

  always_ff @(posedge clk) begin
    sample <= sample_next;
    parity_error <= |(group_parity ^ entry[31:24]);
  end

  // products of the sample, one per tap, in carry-save form
  for (genvar j = 0; j < TAPS; j++) begin : tap
    localparam int COEF_PHASE = coefficient_phase(SLOT, j);

    booth_t coefficient;
    logic [5:0][SUM_BITS-1:0] row;
    logic [SUM_BITS-1:0] sum_low;
    logic [SUM_BITS-1:0] carry_low;
    logic [SUM_BITS-1:0] sum_high;
    logic [SUM_BITS-1:0] carry_high;
    logic [SUM_BITS-1:0] sum_middle;
    logic [SUM_BITS-1:0] carry_middle;
    logic [SUM_BITS-1:0] sum_last;
    logic [SUM_BITS-1:0] carry_last;
    carry_save_t result;

    // The coefficient is stored as Booth digits, recoded on its way in and off the product path.
    always_ff @(posedge write_clk) begin
      if (core_rst) begin
        coefficient <= booth_recode((j == CENTER_TAP) ? COEF_UNITY : 10'd0);
      end else if (write_bus.coef_write && write_bus.phases[COEF_PHASE] && write_bus.address[1:0] == 2'(j)) begin
        coefficient <= booth_recode(write_bus.entry[9:0]);
      end
    end

    // radix-4 Booth rows
    for (genvar d = 0; d < 5; d++) begin : digit
      logic [14:0] magnitude;
      logic [14:0] partial;

      assign magnitude = ({15{coefficient.one[d]}} & {sample[13], sample}) | ({15{coefficient.two[d]}} & {sample, 1'b0});
      assign partial = magnitude ^ {15{coefficient.negative[d]}};
      assign row[d] = SUM_BITS'({~partial[14], partial[13:0]}) << (2 * d);
    end

    // The own tap also carries the rounding constant, in a bit that this row leaves free,
    // so every output gets it exactly once.
    if (j == CENTER_TAP) begin : rounded
      assign row[5] = BOOTH_SIGN_CORRECTION | ROUNDING | {16'd0, coefficient.negative[4], 1'b0, coefficient.negative[3], 1'b0, coefficient.negative[2], 1'b0, coefficient.negative[1], 1'b0, coefficient.negative[0]};
    end else begin : plain
      assign row[5] = BOOTH_SIGN_CORRECTION | {16'd0, coefficient.negative[4], 1'b0, coefficient.negative[3], 1'b0, coefficient.negative[2], 1'b0, coefficient.negative[1], 1'b0, coefficient.negative[0]};
    end

    // carry-save tree
    assign sum_low = row[0] ^ row[1] ^ row[2];
    assign carry_low = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    assign sum_high = row[3] ^ row[4] ^ row[5];
    assign carry_high = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    assign sum_middle = sum_low ^ carry_low ^ sum_high;
    assign carry_middle = ((sum_low & carry_low) | (sum_low & sum_high) | (carry_low & sum_high)) << 1;
    assign sum_last = sum_middle ^ carry_middle ^ carry_high;
    assign carry_last = ((sum_middle & carry_middle) | (sum_middle & carry_high) | (carry_middle & carry_high)) << 1;

    always_ff @(posedge clk) begin
      result <= {sum_last, carry_last};
    end

    assign product[j] = result;

    // held for slot 0 or 1 of the next word
    if (boundary_tap(SLOT, j)) begin : boundary
      carry_save_t held;

      always_ff @(posedge clk) begin
        held <= result;
      end

      assign product_held[j] = held;
    end else begin : inner
      assign product_held[j] = '0;
    end
  end

  // carry-save tap sum of the products ready in this word
  logic [2*EARLY_TAPS-1:0][SUM_BITS-1:0] early_operand;
  logic [2*EARLY_TAPS-1:1][SUM_BITS-1:0] early_sum;
  logic [2*EARLY_TAPS-1:1][SUM_BITS-1:0] early_carry;
  carry_save_t tap_sum;

  for (genvar j = 0; j < EARLY_TAPS; j++) begin : early_tap
    assign early_operand[2*j] = tap_product[j].sum;
    assign early_operand[2*j+1] = tap_product[j].carry;
  end

  assign early_sum[1] = early_operand[0];
  assign early_carry[1] = early_operand[1];

  for (genvar i = 2; i < 2 * EARLY_TAPS; i++) begin : early_reduce
    assign early_sum[i] = early_sum[i-1] ^ early_carry[i-1] ^ early_operand[i];
    assign early_carry[i] = ((early_sum[i-1] & early_carry[i-1]) | (early_sum[i-1] & early_operand[i]) | (early_carry[i-1] & early_operand[i])) << 1;
  end

  always_ff @(posedge clk) begin
    tap_sum <= {early_sum[2*EARLY_TAPS-1], early_carry[2*EARLY_TAPS-1]};
  end

  // product of slot 0 of the next word, in the last slot only
  localparam int FINAL_OPERANDS = 2 + 2 * (TAPS - EARLY_TAPS);

  logic [FINAL_OPERANDS-1:0][SUM_BITS-1:0] final_operand;
  logic [FINAL_OPERANDS-1:1][SUM_BITS-1:0] final_sum;
  logic [FINAL_OPERANDS-1:1][SUM_BITS-1:0] final_carry;

  assign final_operand[0] = tap_sum.sum;
  assign final_operand[1] = tap_sum.carry;

  for (genvar j = EARLY_TAPS; j < TAPS; j++) begin : late_tap
    assign final_operand[2*(j-EARLY_TAPS)+2] = tap_product[j].sum;
    assign final_operand[2*(j-EARLY_TAPS)+3] = tap_product[j].carry;
  end

  assign final_sum[1] = final_operand[0];
  assign final_carry[1] = final_operand[1];

  for (genvar i = 2; i < FINAL_OPERANDS; i++) begin : final_reduce
    assign final_sum[i] = final_sum[i-1] ^ final_carry[i-1] ^ final_operand[i];
    assign final_carry[i] = ((final_sum[i-1] & final_carry[i-1]) | (final_sum[i-1] & final_operand[i]) | (final_carry[i-1] & final_operand[i])) << 1;
  end

  // tap sum, rounding and saturation
  logic [SUM_BITS-1:0] addend;
  logic [SUM_BITS-1:0] augend;
  logic [SUM_BITS-1:0] total;
  logic in_range;
  logic [7:0] code_next;

  assign addend = final_sum[FINAL_OPERANDS-1];
  assign augend = final_carry[FINAL_OPERANDS-1];

  (* keep *) logic [5:0][SUM_BITS-1:0] total_generate;
  (* keep *) logic [4:0][SUM_BITS-1:0] total_propagate;

  assign total_generate[0] = addend & augend;
  assign total_propagate[0] = addend | augend;

  for (genvar l = 1; l <= 5; l++) begin : total_level
    for (genvar i = 0; i < SUM_BITS; i++) begin : position
      if (i >= (1 << (l - 1))) begin : merge
        assign total_generate[l][i] = total_generate[l-1][i] | (total_propagate[l-1][i] & total_generate[l-1][i - (1 << (l - 1))]);
      end else begin : pass
        assign total_generate[l][i] = total_generate[l-1][i];
      end

      if (l < 5 && i >= (1 << (l - 1))) begin : merge_propagate
        assign total_propagate[l][i] = total_propagate[l-1][i] & total_propagate[l-1][i - (1 << (l - 1))];
      end else if (l < 5) begin : pass_propagate
        assign total_propagate[l][i] = total_propagate[l-1][i];
      end
    end
  end

  assign total = addend ^ augend ^ {total_generate[5][SUM_BITS-2:0], 1'b0};
  assign in_range = total[SUM_BITS-1:19] == {(SUM_BITS - 19){total[SUM_BITS-1]}};
  assign code_next = in_range ? {~total[19], total[18:12]} : {8{~total[SUM_BITS-1]}};

  always_ff @(posedge clk) begin
    code <= code_next;
  end

endmodule
