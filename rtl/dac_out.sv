// Mute state, valid tag and the DAC port register.
//
// The muted register stops the slot clocks and masks the port. A tag travels beside the
// slot pipeline on the ungated clock and collects, for each word, whether the word and its
// two neighbours were read while locked and whether muted stayed low from the edge before
// the word entered the gearbox until its port edge. Only a word whose tag survives shows its
// codes, its frame strobe and its parity error; every other word shows the mute code.
module dac_out
  import gayal_dpc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   mute_sampled,
  input  logic                   config_mute,
  input  logic                   locked,
  input  logic                   gear_valid,
  input  logic                   gear_frame,
  input  logic [SLOTS-1:0][7:0]  slot_code,
  input  logic [SLOTS-1:0]       slot_parity_error,
  output logic                   muted,
  output logic                   parity_event,
  output logic [8*SLOTS-1:0]     dac_code,
  output logic                   dac_frame
);

  // mute state
  logic muted_before;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      muted <= 1'b1;
    end else begin
      muted <= mute_sampled | config_mute | ~locked;
    end
  end

  always_ff @(posedge core_clk) begin
    muted_before <= muted;
  end

  // valid tag and frame, one stage per slot pipeline edge
  logic valid_before;
  logic [7:1] tag;
  logic [7:1] frame;
  logic show;

  always_ff @(posedge core_clk) begin
    valid_before <= gear_valid;
    tag[1] <= gear_valid & valid_before & ~muted & ~muted_before;
    tag[2] <= tag[1] & gear_valid & ~muted;
    for (int stage = 3; stage <= 7; stage++) begin
      tag[stage] <= tag[stage-1] & ~muted;
    end
  end

  always_ff @(posedge core_clk) begin
    frame[1] <= gear_frame;
    for (int stage = 2; stage <= 7; stage++) begin
      frame[stage] <= frame[stage-1];
    end
  end

  assign show = tag[7] & ~muted;

  // parity errors from the sample stage, delayed to the tap sum
  // A word shown at the port also uses the first samples of the next word and the last samples
  // of the previous one through the FIR taps, so their entries count for it too.
  localparam int LEFT = CENTER_TAP;
  localparam int RIGHT = TAPS - 1 - CENTER_TAP;

  logic parity_sample;
  logic parity_product;
  logic parity_held;
  logic first_sample;
  logic first_product;
  logic last_sample;
  logic last_product;
  logic last_held;
  logic last_previous;

  always_ff @(posedge core_clk) begin
    parity_sample <= |slot_parity_error;
    parity_product <= parity_sample;
    parity_held <= parity_product;
  end

  if (RIGHT > 0) begin : g_first
    always_ff @(posedge core_clk) begin
      first_sample <= |slot_parity_error[RIGHT-1:0];
      first_product <= first_sample;
    end
  end else begin : g_no_first
    assign first_sample = 1'b0;
    assign first_product = 1'b0;
  end

  always_ff @(posedge core_clk) begin
    last_sample <= |slot_parity_error[SLOTS-1:SLOTS-LEFT];
    last_product <= last_sample;
    last_held <= last_product;
    last_previous <= last_held;
  end

  // port register
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      dac_code[8*s +: 8] <= show ? slot_code[s] : 8'h80;
    end
    dac_frame <= show & frame[7];
    parity_event <= show & (parity_held | first_product | last_previous);
  end

endmodule
