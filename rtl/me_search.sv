// Integer search
module me_search #(
  parameter int COLUMNS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // bit writes from the binarizer
  input  logic                 bits_valid,
  output logic                 bits_ready,
  input  logic                 bits_ref,
  input  logic                 bits_end,
  input  logic                 bits_l3_valid,
  input  logic [5:0]           bits_l3_row,
  input  logic [15:0]          bits_l3_data,
  input  logic                 bits_l2_valid,
  input  logic [4:0]           bits_l2_row,
  input  logic [7:0]           bits_l2_data,
  input  logic                 bits_l1_valid,
  input  logic [3:0]           bits_l1_row,
  input  logic [3:0]           bits_l1_data,
  input  logic                 cur_valid,
  input  logic                 cur_buf,
  input  logic [255:0]         cur_bits3,
  input  logic [63:0]          cur_bits2,
  input  logic [15:0]          cur_bits1,

  // command
  input  logic                 start,
  input  logic                 start_buf,
  input  logic [1:0]           start_mask,
  output logic                 busy,
  output logic                 done,

  // results, [reference] and [reference][quadrant]
  output logic [1:0][6:0]      mv_x,
  output logic [1:0][5:0]      mv_y,
  output logic [1:0][8:0]      cost,
  output logic [1:0][3:0][6:0] q_mv_x,
  output logic [1:0][3:0][5:0] q_mv_y,
  output logic [1:0][3:0][6:0] q_cost,

  // full-resolution bit memories
  output logic [1:0]           lv3_ce,
  output logic [1:0]           lv3_we,
  output logic [1:0][6:0]      lv3_addr,
  output logic [1:0][63:0]     lv3_wd,
  input  logic [1:0][63:0]     lv3_rd,

  // half-resolution bit memories
  output logic [1:0]           lv2_ce,
  output logic [1:0]           lv2_we,
  output logic [1:0][4:0]      lv2_addr,
  output logic [1:0][45:0]     lv2_wd,
  input  logic [1:0][45:0]     lv2_rd
);

  // Number the LV1 candidates along the raster of the 22-bit window rows
  // (283 positions). Positions 19 to 21 of a row are not candidates. Each
  // column takes a run of LV1_CYCLES positions, which may wrap into the
  // next row.
  localparam int LV1_LAST = 282;
  localparam int LV1_ROW = 22;
  localparam int LV1_COLUMNS = 19;
  localparam int REFINE_COLUMNS = 25;

  function automatic int lv1_cycles_for();
    int runs;
    int position;
    for (int cycles = 1; cycles < LV1_COLUMNS; cycles++) begin
      runs = 0;
      position = 0;
      while (position <= LV1_LAST) begin
        runs++;
        position += cycles;
        while (position <= LV1_LAST && position % LV1_ROW >= LV1_COLUMNS)
          position++;
      end
      if (runs <= COLUMNS)
        return cycles;
    end
    return LV1_COLUMNS;
  endfunction

  localparam int LV1_CYCLES = lv1_cycles_for();

  function automatic logic [COLUMNS*9-1:0] lv1_starts_for();
    logic [COLUMNS*9-1:0] starts;
    int                   position;
    starts = '1;
    position = 0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (position <= LV1_LAST) begin
        starts[column*9 +: 9] = 9'(position);
        position += LV1_CYCLES;
        while (position <= LV1_LAST && position % LV1_ROW >= LV1_COLUMNS)
          position++;
      end
    end
    return starts;
  endfunction

  localparam logic [COLUMNS*9-1:0] LV1_STARTS = lv1_starts_for();

  function automatic logic [COLUMNS*16-1:0] lv1_patterns_for();
    logic [COLUMNS*16-1:0] patterns;
    int                    first;
    patterns = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      first = int'(LV1_STARTS[column*9 +: 9]);
      for (int cycle = 0; cycle < LV1_CYCLES; cycle++) begin
        if (first + cycle <= LV1_LAST && (first + cycle) % LV1_ROW < LV1_COLUMNS)
          patterns[column*16 + cycle] = 1'b1;
      end
    end
    return patterns;
  endfunction

  localparam logic [COLUMNS*16-1:0] LV1_PATTERNS = lv1_patterns_for();

  // Place the steps, in cycles after start
  localparam int TREE_LEVELS = $clog2(COLUMNS);
  localparam int TREE_STAGES = (TREE_LEVELS + 1) / 2;
  localparam int STEP_LV1_TREE = 4;
  localparam int STEP_LV1_BEST = STEP_LV1_TREE + TREE_STAGES;
  localparam int STEP_LV2_READ = STEP_LV1_BEST + LV1_CYCLES;
  localparam int STEP_LV2_ROW = STEP_LV2_READ + 3;
  localparam int STEP_LV2_TREE = STEP_LV2_ROW + 14;
  localparam int STEP_LV2_BEST = STEP_LV2_TREE + TREE_STAGES;
  localparam int STEP_LV3_READ = STEP_LV2_BEST + 1;
  localparam int STEP_LV3_ROW = STEP_LV3_READ + 8;
  localparam int STEP_LV3_UPPER_TREE = STEP_LV3_ROW + 14;
  localparam int STEP_LV3_UPPER_RESULT = STEP_LV3_UPPER_TREE + TREE_STAGES;
  localparam int STEP_LV3_TREE = STEP_LV3_ROW + 22;
  localparam int STEP_RESULT = STEP_LV3_TREE + TREE_STAGES;
  localparam int STEP_DONE = STEP_RESULT + 1;

  // Count steps from start
  logic       running;
  logic [6:0] step;
  logic       next_running;
  logic [6:0] next_step;
  logic       search_buf;
  logic [1:0] search_mask;

  assign next_running = start | (running & (step != 7'(STEP_RESULT)));
  assign next_step = start ? 7'd1 : step + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 7'd0;
      done <= 1'b0;
    end else begin
      running <= next_running;
      step <= next_running ? next_step : 7'd0;
      done <= running & (step == 7'(STEP_RESULT));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_buf <= 1'b0;
      search_mask <= 2'b00;
    end else if (start) begin
      search_buf <= start_buf;
      search_mask <= start_mask;
    end
  end

  // Decode the step into registered controls
  logic       chain_shift;
  logic       lv1_mode;
  logic       lv1_lanes;
  logic       tap_shift;
  logic       clear;
  logic       lv1_tree;
  logic [3:0] lv1_tree_cycle;
  logic       best_update;
  logic       best_first;
  logic [3:0] best_cycle;
  logic       lv2_read;
  logic [3:0] lv2_offset;
  logic       lv2_capture;
  logic       lv2_load;
  logic       centre_load;
  logic       lv3_active;
  logic [4:0] lv3_time;
  logic       upper_load;
  logic [4:0] lower_select;
  logic       result_load;
  logic       row_lv2;
  logic       row_lv3;
  logic [3:0] row_index;

  function automatic logic between(logic [6:0] value, int first, int last);
    return int'(value) >= first && int'(value) <= last;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_shift <= 1'b0;
      lv1_mode <= 1'b0;
      lv1_lanes <= 1'b0;
      tap_shift <= 1'b0;
      clear <= 1'b0;
      lv1_tree <= 1'b0;
      best_update <= 1'b0;
      best_first <= 1'b0;
      lv2_read <= 1'b0;
      lv2_capture <= 1'b0;
      lv2_load <= 1'b0;
      centre_load <= 1'b0;
      lv3_active <= 1'b0;
      upper_load <= 1'b0;
      lower_select <= 5'b00000;
      result_load <= 1'b0;
      row_lv2 <= 1'b0;
      row_lv3 <= 1'b0;
    end else begin
      chain_shift <= next_running & between(next_step, 1, LV1_CYCLES - 1);
      lv1_mode <= next_running & between(next_step, 1, LV1_CYCLES);
      lv1_lanes <= next_running & between(next_step, 1, LV1_CYCLES + 2);
      tap_shift <= next_running & between(next_step, LV1_CYCLES, STEP_DONE);
      clear <= next_running & (between(next_step, 3, LV1_CYCLES + 2) |
                               (next_step == 7'(STEP_LV2_ROW + 2)) |
                               (next_step == 7'(STEP_LV3_ROW + 2)));
      lv1_tree <= next_running & between(next_step, STEP_LV1_TREE, STEP_LV1_TREE + LV1_CYCLES - 1);
      best_update <= next_running & between(next_step, STEP_LV1_BEST, STEP_LV1_BEST + LV1_CYCLES - 1);
      best_first <= next_running & (next_step == 7'(STEP_LV1_BEST));
      lv2_read <= next_running & between(next_step, STEP_LV2_READ, STEP_LV2_READ + 11);
      lv2_capture <= next_running & between(next_step, STEP_LV2_READ + 1, STEP_LV2_READ + 12);
      lv2_load <= next_running & between(next_step, STEP_LV2_READ + 2, STEP_LV2_READ + 13);
      centre_load <= next_running & (next_step == 7'(STEP_LV2_BEST));
      lv3_active <= next_running & between(next_step, STEP_LV3_READ, STEP_LV3_READ + 28);
      upper_load <= next_running & (next_step == 7'(STEP_LV3_UPPER_RESULT));
      for (int group = 0; group < 5; group++)
        lower_select[group] <= next_running & (next_step > 7'(STEP_LV3_UPPER_TREE + group));
      result_load <= next_running & (next_step == 7'(STEP_RESULT));
      row_lv2 <= next_running & between(next_step, STEP_LV2_ROW - 1, STEP_LV2_ROW + 6);
      row_lv3 <= next_running & between(next_step, STEP_LV3_ROW - 1, STEP_LV3_ROW + 14);
    end
  end

  always_ff @(posedge clk) begin
    lv1_tree_cycle <= 4'(next_step - 7'(STEP_LV1_TREE));
    best_cycle <= 4'(next_step - 7'(STEP_LV1_BEST));
    lv2_offset <= 4'(next_step - 7'(STEP_LV2_READ));
    lv3_time <= 5'(next_step - 7'(STEP_LV3_READ));
    row_index <= between(next_step, STEP_LV2_ROW - 1, STEP_LV2_ROW + 6)
                 ? 4'(next_step - 7'(STEP_LV2_ROW - 1))
                 : 4'(next_step - 7'(STEP_LV3_ROW - 1));
  end

  // Take strip bits
  // A beat is refused only while a search runs or while the old word of
  // its half-resolution row is not yet at hand.
  logic       beat;
  logic [1:0] lv2_hit;
  logic [1:0] write_pending;
  logic [1:0] lv1_write;
  logic [2:0] fill_slot [2];

  assign beat = bits_valid & bits_ready;
  assign bits_ready = ~running & ~start & (bits_end | ~bits_l2_valid | lv2_hit[bits_ref]);
  assign busy = running | (|write_pending);

  logic [1:0]       feed_lv3_ce;
  logic [1:0][6:0]  feed_lv3_addr;
  logic [1:0]       feed_lv2_ce;
  logic [1:0][4:0]  feed_lv2_addr;

  for (genvar reference = 0; reference < 2; reference++) begin : writer
    logic this_reference;
    logic taken;
    logic level3;
    logic level2;

    assign this_reference = bits_ref == 1'(reference);
    assign taken = beat & this_reference & ~bits_end;
    assign level3 = taken & bits_l3_valid;
    assign level2 = taken & bits_l2_valid;
    assign lv1_write[reference] = taken & bits_l1_valid;

    // Advance the slot at the end of each strip
    always_ff @(posedge clk) begin
      if (!rst_n)
        fill_slot[reference] <= 3'd0;
      else if (beat & this_reference & bits_end)
        fill_slot[reference] <= fill_slot[reference] + 3'd1;
    end

    // Collect four full-resolution rows per word
    logic [2:0][15:0] staged;

    for (genvar part = 0; part < 3; part++) begin : stage
      logic gclk;

      me_clock_gate u_gate (
        .clk       (clk),
        .enable    ((level3 & (bits_l3_row[1:0] == 2'(part))) | ~rst_n),
        .test_mode (test_mode),
        .gclk      (gclk)
      );

      logic [15:0] bits;

      always_ff @(posedge gclk) begin
        bits <= bits_l3_data;
      end

      assign staged[part] = bits;
    end

    logic level3_write;

    assign level3_write = level3 & (bits_l3_row[1:0] == 2'd3);

    assign lv3_ce[reference] = level3_write | feed_lv3_ce[reference];
    assign lv3_we[reference] = level3_write;
    assign lv3_addr[reference] = level3_write ? {fill_slot[reference], bits_l3_row[5:2]}
                                              : feed_lv3_addr[reference];
    assign lv3_wd[reference] = {bits_l3_data, staged[2], staged[1], staged[0]};

    // Shift half-resolution rows by read-modify-write
    // The old word of a row is either held from an earlier read or arrives
    // from a read in the cycle before. While a row is taken the next one is
    // read, and an idle port reads the row expected next, so that the first
    // row of the next strip is also at hand. A row written in one cycle can
    // be taken in the next from the read in flight, which lets the flush
    // beat follow the last full beat of a strip without a wait.
    logic        read_flight;
    logic [4:0]  flight_row;
    logic        held_valid;
    logic [4:0]  held_row;
    logic [37:0] held_word;
    logic [4:0]  expected_row;
    logic        waiting;
    logic        held_hit;
    logic        flight_hit;
    logic        expected_missing;
    logic        read;
    logic [4:0]  read_row;
    logic [4:0]  write_row;
    logic [45:0] write_word;

    assign waiting = bits_valid & this_reference & ~bits_end & bits_l2_valid;
    assign held_hit = held_valid & (held_row == bits_l2_row);
    assign flight_hit = read_flight & (flight_row == bits_l2_row);
    assign lv2_hit[reference] = held_hit | flight_hit;

    always_comb begin
      if (level2)
        read_row = bits_l2_row + 5'd1;
      else if (waiting & ~lv2_hit[reference])
        read_row = bits_l2_row;
      else
        read_row = expected_row;
    end

    assign expected_missing = ~(held_valid & (held_row == expected_row)) &
                              ~(read_flight & (flight_row == expected_row));
    assign read = ~running & ~start & ~write_pending[reference] &
                  (level2 | (waiting & ~lv2_hit[reference]) | expected_missing);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_flight <= 1'b0;
        held_valid <= 1'b0;
        expected_row <= 5'd0;
        write_pending[reference] <= 1'b0;
      end else begin
        read_flight <= read;
        if (read_flight)
          held_valid <= ~(level2 & flight_hit);
        else if (level2)
          held_valid <= 1'b0;
        if (level2)
          expected_row <= bits_l2_row + 5'd1;
        write_pending[reference] <= level2;
      end
    end

    always_ff @(posedge clk) begin
      if (read)
        flight_row <= read_row;
    end

    logic held_gclk;
    logic write_gclk;

    me_clock_gate u_gate_held (
      .clk       (clk),
      .enable    (read_flight | ~rst_n),
      .test_mode (test_mode),
      .gclk      (held_gclk)
    );

    always_ff @(posedge held_gclk) begin
      held_row <= flight_row;
      held_word <= lv2_rd[reference][45:8];
    end

    me_clock_gate u_gate_write (
      .clk       (clk),
      .enable    (level2 | ~rst_n),
      .test_mode (test_mode),
      .gclk      (write_gclk)
    );

    always_ff @(posedge write_gclk) begin
      write_row <= bits_l2_row;
      write_word <= {bits_l2_data, flight_hit ? lv2_rd[reference][45:8] : held_word};
    end

    assign lv2_ce[reference] = write_pending[reference] | read | feed_lv2_ce[reference];
    assign lv2_we[reference] = write_pending[reference];
    assign lv2_addr[reference] = write_pending[reference] ? write_row
                               : read                     ? read_row
                               :                            feed_lv2_addr[reference];
    assign lv2_wd[reference] = write_word;
  end

  // Hold the bits of two current blocks
  logic [1:0][255:0] current3;
  logic [1:0][63:0]  current2;
  logic [1:0][15:0]  current1;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : current_buffer
    logic gclk;
    logic [255:0] bits3;
    logic [63:0]  bits2;
    logic [15:0]  bits1;

    me_clock_gate u_gate (
      .clk       (clk),
      .enable    ((cur_valid & (cur_buf == 1'(buffer))) | ~rst_n),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    always_ff @(posedge gclk) begin
      bits3 <= cur_bits3;
      bits2 <= cur_bits2;
      bits1 <= cur_bits1;
    end

    assign current3[buffer] = bits3;
    assign current2[buffer] = bits2;
    assign current1[buffer] = bits1;
  end

  // Store and shift the LV1 window
  logic [1:0][351:0] lv1_window;

  me_lv1_window u_lv1_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .write      (lv1_write),
    .write_row  (bits_l1_row),
    .write_bits (bits_l1_data),
    .load       (start),
    .shift      (chain_shift),
    .window     (lv1_window)
  );

  // Delay current rows, one tap per vertical offset
  logic [4:0][15:0] tap_bits;
  logic [4:0][1:0]  tap_mask;
  logic [4:0][1:0]  tap_half;
  logic [4:0]       tap_first;
  logic [15:0]      next_bits;
  logic [1:0]       next_mask;
  logic [1:0]       next_half;
  logic [255:0]     search3;
  logic [63:0]      search2;

  assign search3 = search_buf ? current3[1] : current3[0];
  assign search2 = search_buf ? current2[1] : current2[0];
  logic             tap_gclk;

  always_comb begin
    next_bits = '0;
    next_mask = 2'b00;
    next_half = 2'b00;
    if (row_lv2) begin
      next_bits = {8'd0, search2[8*row_index[2:0] +: 8]};
      next_mask = 2'b01;
    end else if (row_lv3) begin
      next_bits = search3[16*row_index +: 16];
      next_mask = 2'b11;
      next_half = row_index[3] ? 2'b10 : 2'b01;
    end
  end

  me_clock_gate u_gate_tap (
    .clk       (clk),
    .enable    (start | tap_shift | ~rst_n),
    .test_mode (test_mode),
    .gclk      (tap_gclk)
  );

  always_ff @(posedge tap_gclk) begin
    if (start) begin
      for (int tap = 0; tap < 5; tap++) begin
        tap_bits[tap] <= start_buf ? current1[1] : current1[0];
        tap_mask[tap] <= 2'b11;
        tap_half[tap] <= 2'b00;
        tap_first[tap] <= 1'b0;
      end
    end else begin
      tap_bits <= {tap_bits[3:0], next_bits};
      tap_mask <= {tap_mask[3:0], next_mask};
      tap_half <= {tap_half[3:0], next_half};
      tap_first <= {tap_first[3:0], row_index[2:0] == 3'd0};
    end
  end

  // Feed window rows
  logic [1:0]              lane_enable;
  logic [1:0][19:0]        row_bits;
  logic signed [5:0]       lv2_centre_x [2];
  logic signed [4:0]       lv2_centre_y [2];
  logic signed [6:0]       lv3_centre_x [2];
  logic signed [5:0]       lv3_centre_y [2];

  assign lane_enable = {2{running}} & search_mask;

  for (genvar reference = 0; reference < 2; reference++) begin : feed
    me_search_feed u_feed (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .enable       (lane_enable[reference]),
      .fill_slot    (fill_slot[reference]),
      .lv2_centre_x (lv2_centre_x[reference]),
      .lv2_centre_y (lv2_centre_y[reference]),
      .lv2_read     (lv2_read),
      .lv2_offset   (lv2_offset),
      .lv2_capture  (lv2_capture),
      .lv2_load     (lv2_load),
      .lv2_ce       (feed_lv2_ce[reference]),
      .lv2_addr     (feed_lv2_addr[reference]),
      .lv2_rd       (lv2_rd[reference]),
      .lv3_centre_x (lv3_centre_x[reference]),
      .lv3_centre_y (lv3_centre_y[reference]),
      .lv3_active   (lv3_active),
      .lv3_time     (lv3_time),
      .lv3_ce       (feed_lv3_ce[reference]),
      .lv3_addr     (feed_lv3_addr[reference]),
      .lv3_rd       (lv3_rd[reference]),
      .row_bits     (row_bits[reference])
    );
  end

  // Compare in the column array
  logic [1:0][COLUMNS-1:0][8:0] block_cost;
  logic [1:0][3:0][24:0][6:0]   quadrant_cost;

  me_column_array #(
    .COLUMNS    (COLUMNS),
    .LV1_STARTS (LV1_STARTS)
  ) u_array (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .lane_enable     (lane_enable),
    .lv1_lane_enable ({2{lv1_lanes}} & search_mask),
    .lv1_mode        (lv1_mode),
    .lv1_window      (lv1_window),
    .row_bits        (row_bits),
    .current         (tap_bits),
    .current_mask    (tap_mask),
    .current_half    (tap_half),
    .current_first   (tap_first),
    .clear           (clear),
    .block_cost      (block_cost),
    .quadrant_cost   (quadrant_cost)
  );

  // Mark candidates of the block tree
  logic [COLUMNS-1:0] block_valid;

  for (genvar column = 0; column < COLUMNS; column++) begin : candidate
    localparam logic [15:0] PATTERN = LV1_PATTERNS[column*16 +: 16];

    assign block_valid[column] = lv1_tree ? PATTERN[lv1_tree_cycle] : (column < REFINE_COLUMNS);
  end

  // Decode a refinement column into (du + 2) and (dv + 2)
  function automatic logic [5:0] refine_offset(logic [TREE_LEVELS-1:0] index);
    return {3'(index / 5), 3'(index % 5)};
  endfunction

  // Choose the best candidates per reference
  for (genvar reference = 0; reference < 2; reference++) begin : lane
    logic                   block_best_valid;
    logic [8:0]             block_best_cost;
    logic [TREE_LEVELS-1:0] block_best_index;

    me_argmin #(
      .INPUTS (COLUMNS),
      .WIDTH  (9),
      .LEVELS (TREE_LEVELS)
    ) u_block_tree (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .enable     (lane_enable[reference]),
      .valid      (block_valid),
      .cost       (block_cost[reference]),
      .best_valid (block_best_valid),
      .best_cost  (block_best_cost),
      .best_index (block_best_index)
    );

    // Keep the LV1 best as LV2 centre
    me_search_lv1_best #(
      .COLUMNS     (COLUMNS),
      .INDEX_WIDTH (TREE_LEVELS),
      .LV1_STARTS  (LV1_STARTS)
    ) u_lv1_best (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .update          (best_update),
      .first           (best_first),
      .cycle           (best_cycle),
      .candidate_valid (block_best_valid),
      .candidate_cost  (block_best_cost),
      .candidate_index (block_best_index),
      .centre_x        (lv2_centre_x[reference]),
      .centre_y        (lv2_centre_y[reference])
    );

    // Turn the LV2 best into the LV3 centre
    logic [5:0]        lv2_offset_code;
    logic signed [6:0] lv2_x;
    logic signed [5:0] lv2_y;
    logic signed [6:0] next_centre_x;
    logic signed [5:0] next_centre_y;

    assign lv2_offset_code = refine_offset(block_best_index);
    assign lv2_x = 7'(lv2_centre_x[reference]) + 7'(lv2_offset_code[2:0]) - 7'sd2;
    assign lv2_y = 6'(lv2_centre_y[reference]) + 6'(lv2_offset_code[5:3]) - 6'sd2;

    always_comb begin
      if (lv2_x < -7'sd18)
        next_centre_x = -7'sd36;
      else if (lv2_x > 7'sd18)
        next_centre_x = 7'sd36;
      else
        next_centre_x = lv2_x <<< 1;

      if (lv2_y < -6'sd11)
        next_centre_y = -6'sd22;
      else if (lv2_y > 6'sd11)
        next_centre_y = 6'sd22;
      else
        next_centre_y = lv2_y <<< 1;
    end

    always_ff @(posedge clk) begin
      if (centre_load) begin
        lv3_centre_x[reference] <= next_centre_x;
        lv3_centre_y[reference] <= next_centre_y;
      end
    end

    // Share one tree between quadrants 0 and 2 and one between 1 and 3.
    // The upper quadrant sums are final eight rows before the lower ones,
    // so each tree takes its upper quadrant first and its lower one with
    // the block, and no cycle is added. The select is split into five
    // registers that switch one step apart, so that synthesis keeps them
    // apart and each drives only five columns.
    logic [1:0]                  quadrant_best_valid;
    logic [1:0][6:0]             quadrant_best_cost;
    logic [1:0][TREE_LEVELS-1:0] quadrant_best_index;

    for (genvar side = 0; side < 2; side++) begin : quadrant
      logic [REFINE_COLUMNS-1:0][6:0] side_cost;

      for (genvar column = 0; column < REFINE_COLUMNS; column++) begin : select
        assign side_cost[column] = lower_select[column / 5] ? quadrant_cost[reference][side + 2][column]
                                                            : quadrant_cost[reference][side][column];
      end

      me_argmin #(
        .INPUTS (REFINE_COLUMNS),
        .WIDTH  (7),
        .LEVELS (TREE_LEVELS)
      ) u_tree (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .enable     (lane_enable[reference]),
        .valid      ({REFINE_COLUMNS{1'b1}}),
        .cost       (side_cost),
        .best_valid (quadrant_best_valid[side]),
        .best_cost  (quadrant_best_cost[side]),
        .best_index (quadrant_best_index[side])
      );
    end

    // Hold the results until the next start
    logic result_gclk;
    logic upper_gclk;

    me_clock_gate u_gate_result (
      .clk       (clk),
      .enable    ((result_load & search_mask[reference]) | ~rst_n),
      .test_mode (test_mode),
      .gclk      (result_gclk)
    );

    me_clock_gate u_gate_upper (
      .clk       (clk),
      .enable    ((upper_load & search_mask[reference]) | ~rst_n),
      .test_mode (test_mode),
      .gclk      (upper_gclk)
    );

    logic [5:0]      block_code;
    logic [6:0]      block_x;
    logic [5:0]      block_y;
    logic [8:0]      block_cost_best;
    logic [3:0][6:0] quadrant_x;
    logic [3:0][5:0] quadrant_y;
    logic [3:0][6:0] quadrant_cost_best;

    assign block_code = refine_offset(block_best_index);

    always_ff @(posedge result_gclk) begin
      block_x <= lv3_centre_x[reference] + 7'(block_code[2:0]) - 7'd2;
      block_y <= lv3_centre_y[reference] + 6'(block_code[5:3]) - 6'd2;
      block_cost_best <= block_best_cost;
    end

    for (genvar side = 0; side < 2; side++) begin : quadrant_result
      logic [5:0] code;
      logic [6:0] next_x;
      logic [5:0] next_y;
      logic [6:0] upper_x;
      logic [5:0] upper_y;
      logic [6:0] upper_cost;
      logic [6:0] lower_x;
      logic [5:0] lower_y;
      logic [6:0] lower_cost;

      assign code = refine_offset(quadrant_best_index[side]);
      assign next_x = lv3_centre_x[reference] + 7'(code[2:0]) - 7'd2;
      assign next_y = lv3_centre_y[reference] + 6'(code[5:3]) - 6'd2;

      always_ff @(posedge upper_gclk) begin
        upper_x <= next_x;
        upper_y <= next_y;
        upper_cost <= quadrant_best_cost[side];
      end

      always_ff @(posedge result_gclk) begin
        lower_x <= next_x;
        lower_y <= next_y;
        lower_cost <= quadrant_best_cost[side];
      end

      assign quadrant_x[side] = upper_x;
      assign quadrant_y[side] = upper_y;
      assign quadrant_cost_best[side] = upper_cost;
      assign quadrant_x[side + 2] = lower_x;
      assign quadrant_y[side + 2] = lower_y;
      assign quadrant_cost_best[side + 2] = lower_cost;
    end

    assign mv_x[reference] = block_x;
    assign mv_y[reference] = block_y;
    assign cost[reference] = block_cost_best;
    assign q_mv_x[reference] = quadrant_x;
    assign q_mv_y[reference] = quadrant_y;
    assign q_cost[reference] = quadrant_cost_best;
  end

endmodule
