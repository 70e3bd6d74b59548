// Lane alignment and gearbox register
//
// While searching, we follow each lane's synchronized write pointer and read the newest word every
// time the pointer steps, looking for the marker bit. When all four lanes have shown a marker within
// a window of 24 cycles, the rotation starts so that lane N's marker word is read at cycle R + N, with
// R = max(t_N - N) + 5 and t_N the edge at which lane N's marker became visible. While locked, the
// occupancy of every lane, the marker positions and the lane resets are watched, and any fault
// drops lock, pulses lane_fault and restarts the search.

module lane_align (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic [3:0]       lane_rst_core,
  input  logic [3:0][3:0]  wr_gray_sync,
  output logic [3:0][2:0]  rd_addr,
  input  logic [3:0][49:0] rd_word,
  output logic [47:0]      gear_symbols,
  output logic [5:0]       gear_tail,
  output logic             gear_valid,
  output logic [1:0]       gear_lane,
  output logic [5:0]       gear_frame_pos,
  output logic             gear_cfg_bit,
  output logic             gear_frame,
  output logic             locked,
  output logic [3:0]       lane_fault
);

  localparam int SETTLE_CYCLES = 32;
  localparam int WINDOW_CYCLES = 24;
  localparam int MISSING_CYCLES = 288;

  logic [3:0]  found_now;
  logic [3:0]  found;
  logic [3:0]  ready;
  logic [3:0]  fault_now;
  logic        window_active;
  logic [6:0]  window_count;
  logic        expire;
  logic        start;
  logic        reading;
  logic        locked_next;
  logic [7:0]  read_position;
  logic [1:0]  read_lane;
  logic [49:0] read_word;
  logic        gear_marker;
  logic [3:0]  missing_lanes;

  assign reading = locked | start;
  assign read_lane = read_position[1:0];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [3:0] visible_count;
    logic [3:0] read_count;
    logic       outside;
    logic       last_cycle;
    logic       tracking;
    logic [5:0] settle_count;
    logic       eligible;
    logic       step;
    logic [1:0] found_age;
    logic       occupancy_fault;
    logic       marker_fault;
    logic [3:0] previous_count;
    logic       jump;
    logic [8:0] marker_wait;
    logic       missing;

    // Pointer decode
    for (genvar i = 0; i < 4; i++) begin : g_bit
      assign visible_count[i] = ^wr_gray_sync[lane][3:i];
    end

    // Settle time
    // The pointer of a lane that has just left reset can still jump back to zero, for example when
    // its clock stopped during the reset and the lane side applies it late. Any pointer change
    // other than one word restarts the settle count, and the lane is ignored until it has run out.
    always_ff @(posedge core_clk) begin
      previous_count <= visible_count;
    end

    assign jump = (visible_count != previous_count) & (visible_count != previous_count + 4'd1);

    always_ff @(posedge core_clk) begin
      if (lane_rst_core[lane] || jump) begin
        settle_count <= '0;
      end else if (core_rst) begin
        settle_count <= 6'(SETTLE_CYCLES);
      end else if (!settle_count[5]) begin
        settle_count <= settle_count + 6'd1;
      end
    end

    assign eligible = settle_count[5] & ~lane_rst_core[lane];

    // Marker search
    // rd_addr holds the previous pointer value, so in the cycle after a step it selects the word
    // that has just become visible.
    assign step = tracking & (visible_count != read_count);
    assign found_now[lane] = ~locked & ~expire & eligible & ~found[lane] & step & rd_word[lane][48];

    always_ff @(posedge core_clk) begin
      if (core_rst || locked_next || expire || !eligible) begin
        found[lane] <= 1'b0;
      end else if (found_now[lane]) begin
        found[lane] <= 1'b1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (found_now[lane]) begin
        found_age <= '0;
      end else if (found_age != 2'd3) begin
        found_age <= found_age + 2'd1;
      end
    end

    // Lane N is ready 4 - N cycles after its marker registered. The first round then starts at
    // R = max(t_N - N) + 5, with t_N the edge at which lane N's marker became visible.
    assign ready[lane] = found[lane] & (3'(found_age) + 3'(lane) >= 3'd3);

    // Read pointer
    // A marker found in the last cycle has already moved the pointer one word on, and is taken
    // back here.
    always_ff @(posedge core_clk) begin
      if (found[lane] && found_age == '0) begin
        read_count <= read_count - 4'd1;
      end else if (reading) begin
        read_count <= read_count + 4'(read_lane == 2'(lane));
      end else if (!found[lane]) begin
        read_count <= visible_count;
      end
    end

    always_ff @(posedge core_clk) begin
      tracking <= ~core_rst & ~reading & ~found[lane];
    end

    assign rd_addr[lane] = read_count[2:0];

    // Supervision
    // After word j is read at edge r, read_count is j + 1. An occupancy below 0 means word j was
    // not yet shown written. An occupancy of 8 means its overwrite, word j + 8, is shown written,
    // which is judged only up to the capture at r + 2: in the last cycle before the lane's next
    // read an occupancy of 8 is allowed, because a legal lane whose pointer path is shorter than
    // that of the lane that set the rotation can reach it there.
    assign last_cycle = reading & (read_lane == 2'(lane));
    assign outside = 4'(visible_count - read_count) > (last_cycle ? 4'd8 : 4'd7);

    always_ff @(posedge core_clk) begin
      occupancy_fault <= outside;
      marker_fault <= gear_valid & (gear_lane == 2'(lane)) & (gear_marker ^ (gear_frame_pos == '0));
    end

    assign fault_now[lane] = locked & (occupancy_fault | marker_fault | jump | lane_rst_core[lane]);

    // Missing lane
    // A lane counts as missing only after a full frame and the skew have passed without a marker,
    // so a search that starts between the lanes' markers blames nobody.
    always_ff @(posedge core_clk) begin
      if (core_rst || locked || !eligible || missing || (step && rd_word[lane][48])) begin
        marker_wait <= '0;
      end else begin
        marker_wait <= marker_wait + 9'd1;
      end
    end

    assign missing = marker_wait == 9'(MISSING_CYCLES - 1);
    assign missing_lanes[lane] = missing;
  end

  // Search window
  assign expire = window_active & (window_count == 7'(WINDOW_CYCLES - 1)) & ~(&found);

  always_ff @(posedge core_clk) begin
    if (core_rst || locked_next || expire) begin
      window_active <= 1'b0;
    end else if (|found_now) begin
      window_active <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!window_active) begin
      window_count <= '0;
    end else begin
      window_count <= window_count + 7'd1;
    end
  end

  // Lock state
  assign start = ~locked & (&ready);
  assign locked_next = start | (locked & ~(|fault_now));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      locked <= 1'b0;
      lane_fault <= '0;
    end else begin
      locked <= locked_next;
      lane_fault <= fault_now | missing_lanes;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || !locked_next) begin
      read_position <= '0;
    end else begin
      read_position <= read_position + 8'd1;
    end
  end

  // Gearbox register
  assign read_word = rd_word[read_lane];

  // The word register holds while searching, because lane 0's read address then points at the
  // entry that the lane writes next and the word may be changing.
  always_ff @(posedge core_clk) begin
    if (reading) begin
      gear_symbols <= read_word[47:0];
      gear_marker <= read_word[48];
      gear_cfg_bit <= read_word[49];
      gear_tail <= gear_symbols[47:42];
    end
  end

  always_ff @(posedge core_clk) begin
    gear_lane <= read_lane;
    gear_frame_pos <= read_position[7:2];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      gear_valid <= 1'b0;
      gear_frame <= 1'b0;
    end else begin
      gear_valid <= locked_next;
      gear_frame <= locked_next & (read_position == '0);
    end
  end

endmodule
