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
  localparam int TREE_STAGES = TREE_LEVELS;
  localparam int STEP_LV1_TREE = 4;
  localparam int STEP_LV1_BEST = STEP_LV1_TREE + TREE_STAGES;
  localparam int STEP_LV2_READ = STEP_LV1_BEST + LV1_CYCLES + 1;
  localparam int STEP_LV2_ROW = STEP_LV2_READ + 3;
  localparam int STEP_LV2_TREE = STEP_LV2_ROW + 14;
  localparam int STEP_LV2_BEST = STEP_LV2_TREE + TREE_STAGES;
  localparam int STEP_LV3_READ = STEP_LV2_BEST + 3;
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
  // Only the controls that are set in the first step take start. The others
  // are decoded from the step alone, because start comes only while
  // running is low.
  logic       continuing;
  logic [6:0] following_step;

  assign continuing = running & (step != 7'(STEP_RESULT));
  assign following_step = step + 7'd1;

  logic       lv1_lanes;
  logic       tap_shift;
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
  logic       result_load;
  logic       row_lv2;
  logic       row_lv3;
  logic [3:0] row_index;

  function automatic logic between(logic [6:0] value, int first, int last);
    return int'(value) >= first && int'(value) <= last;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lv1_lanes <= 1'b0;
      tap_shift <= 1'b0;
      best_update <= 1'b0;
      best_first <= 1'b0;
      lv2_read <= 1'b0;
      lv2_capture <= 1'b0;
      lv2_load <= 1'b0;
      centre_load <= 1'b0;
      lv3_active <= 1'b0;
      upper_load <= 1'b0;
      result_load <= 1'b0;
      row_lv2 <= 1'b0;
      row_lv3 <= 1'b0;
    end else begin
      lv1_lanes <= start | (continuing & between(following_step, 1, LV1_CYCLES + 2));
      tap_shift <= continuing & between(following_step, LV1_CYCLES, STEP_DONE);
      best_update <= continuing & between(following_step, STEP_LV1_BEST, STEP_LV1_BEST + LV1_CYCLES - 1);
      best_first <= continuing & (following_step == 7'(STEP_LV1_BEST));
      lv2_read <= continuing & between(following_step, STEP_LV2_READ, STEP_LV2_READ + 11);
      lv2_capture <= continuing & between(following_step, STEP_LV2_READ + 1, STEP_LV2_READ + 12);
      lv2_load <= continuing & between(following_step, STEP_LV2_READ + 2, STEP_LV2_READ + 13);
      centre_load <= continuing & (following_step == 7'(STEP_LV2_BEST));
      lv3_active <= continuing & between(following_step, STEP_LV3_READ, STEP_LV3_READ + 28);
      upper_load <= continuing & (following_step == 7'(STEP_LV3_UPPER_RESULT));
      result_load <= continuing & (following_step == 7'(STEP_RESULT));
      row_lv2 <= continuing & between(following_step, STEP_LV2_ROW - 1, STEP_LV2_ROW + 6);
      row_lv3 <= continuing & between(following_step, STEP_LV3_ROW - 1, STEP_LV3_ROW + 14);
    end
  end

  always_ff @(posedge clk) begin
    best_cycle <= 4'(following_step - 7'(STEP_LV1_BEST));
    lv2_offset <= 4'(following_step - 7'(STEP_LV2_READ));
    lv3_time <= 5'(following_step - 7'(STEP_LV3_READ));
    row_index <= between(following_step, STEP_LV2_ROW - 1, STEP_LV2_ROW + 6)
                 ? 4'(following_step - 7'(STEP_LV2_ROW - 1))
                 : 4'(following_step - 7'(STEP_LV3_ROW - 1));
  end

  // Copy high-fanout controls per slice
  // Each copy is kept, so that synthesis does not merge the copies back
  // into one flop with hundreds of loads.
  logic                           next_shift;
  logic                           next_lv1_mode;
  logic                           next_clear;
  logic [4:0]                     next_lower;
  logic [1:0][15:0]               chain_shift;
  logic [COLUMNS-1:0]             lv1_mode;
  logic [COLUMNS-1:0]             clear;
  logic [1:0][REFINE_COLUMNS-1:0] lower_select;

  // Decode the LV1 shift and mode one step early as well. Only the first
  // step comes from start directly.
  logic early_shift;
  logic early_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_shift <= 1'b0;
      early_mode <= 1'b0;
    end else begin
      early_shift <= start | (running & between(step + 7'd2, 2, LV1_CYCLES - 1));
      early_mode <= start | (running & between(step + 7'd2, 2, LV1_CYCLES));
    end
  end

  assign next_shift = start | early_shift;
  assign next_lv1_mode = start | early_mode;

  // Decode the clear and the quadrant selects one step early, so that
  // their copies load from a flop. Neither is set before step 3.
  logic [6:0] later_step;
  logic       early_clear;
  logic [4:0] early_lower;

  assign later_step = step + 7'd2;
  assign next_clear = running & (between(later_step, 3, LV1_CYCLES + 2) |
                                 (later_step == 7'(STEP_LV2_ROW + 2)) |
                                 (later_step == 7'(STEP_LV3_ROW + 2)));

  for (genvar group = 0; group < 5; group++) begin : lower_next
    assign next_lower[group] = running & (later_step > 7'(STEP_LV3_UPPER_TREE + group)) &
                               (later_step <= 7'(STEP_RESULT));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_clear <= 1'b0;
      early_lower <= 5'b00000;
    end else begin
      early_clear <= next_clear;
      early_lower <= next_lower;
    end
  end

  for (genvar index = 0; index < 32; index++) begin : shift_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        chain_shift[index / 16][index % 16] <= 1'b0;
      else
        chain_shift[index / 16][index % 16] <= next_shift;
    end
  end

  // Copy the clear and the selects without a reset of their own. They
  // follow reset flops, so they are clear one cycle into reset, and the
  // reset tree stays off their inputs.
  // Columns past the refinement set use neither the clear nor the mode.
  for (genvar column = 0; column < COLUMNS; column++) begin : column_copy
    if (column < REFINE_COLUMNS) begin : refine
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n)
          lv1_mode[column] <= 1'b0;
        else
          lv1_mode[column] <= next_lv1_mode;
      end

      (* keep *)
      always_ff @(posedge clk) begin
        clear[column] <= early_clear;
      end
    end else begin : unused
      assign lv1_mode[column] = 1'b0;
      assign clear[column] = 1'b0;
    end
  end

  for (genvar index = 0; index < 2 * REFINE_COLUMNS; index++) begin : lower_copy
    localparam int REFERENCE = index / REFINE_COLUMNS;
    localparam int COLUMN = index % REFINE_COLUMNS;

    (* keep *)
    always_ff @(posedge clk) begin
      lower_select[REFERENCE][COLUMN] <= early_lower[COLUMN / 5];
    end
  end

  // Select current rows as one-hot buffer and row
  logic [1:0][15:0] select3;
  logic [1:0][7:0]  select2;

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int row = 0; row < 16; row++) begin
        select3[buffer][row] <= continuing & (following_step == 7'(STEP_LV3_ROW - 1 + row)) &
                                (search_buf == 1'(buffer));
      end
      for (int row = 0; row < 8; row++) begin
        select2[buffer][row] <= continuing & (following_step == 7'(STEP_LV2_ROW - 1 + row)) &
                                (search_buf == 1'(buffer));
      end
    end
  end

  // Register the bit beats
  // bits_ready is a flop of its own. A beat that arrives while the held
  // beat waits is kept in a spare register.
  typedef struct packed {
    logic        reference_index;
    logic        last;
    logic        l3_valid;
    logic [5:0]  l3_row;
    logic [15:0] l3_data;
    logic [4:0]  l2_row;
    logic [4:0]  l2_next;
    logic [7:0]  l2_data;
    logic [3:0]  l1_data;
    logic [1:0]  owner;
    logic [1:0]  l2_owner;
    logic [1:0]  l1_owner;
    logic [15:0] l1_select;
  } beat_t;

  // Decode the reference and the LV1 row of a row beat ahead of the register
  logic [1:0] row_owner;

  assign row_owner = bits_end ? 2'b00 : bits_ref ? 2'b10 : 2'b01;

  beat_t      arriving;
  beat_t      hold;
  beat_t      spare;
  logic       hold_valid;
  logic       spare_valid;
  logic       arrive;
  logic       take;
  logic       hold_load;
  logic       next_spare_valid;
  logic [1:0] lv2_hit;
  logic [1:0] write_pending;
  logic       lv1_pending;
  logic [2:0] fill_slot [2];

  assign arriving = '{
    reference_index: bits_ref,
    last:            bits_end,
    l3_valid:        bits_l3_valid,
    l3_row:          bits_l3_row,
    l3_data:         bits_l3_data,
    l2_row:          bits_l2_row,
    l2_next:         bits_l2_row + 5'd1,
    l2_data:         bits_l2_data,
    l1_data:         bits_l1_data,
    owner:           row_owner,
    l2_owner:        row_owner & {2{bits_l2_valid}},
    l1_owner:        row_owner & {2{bits_l1_valid}},
    l1_select:       16'(1) << bits_l1_row
  };

  assign arrive = bits_valid & bits_ready;
  assign hold_load = ~hold_valid | take;
  assign next_spare_valid = (spare_valid | arrive) & ~hold_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      spare_valid <= 1'b0;
      bits_ready <= 1'b0;
    end else begin
      if (hold_load)
        hold_valid <= spare_valid | arrive;
      spare_valid <= next_spare_valid;
      bits_ready <= ~next_spare_valid;
    end
  end

  logic hold_gclk;
  logic spare_gclk;

  me_clock_gate u_gate_hold (
    .clk       (clk),
    .enable    (hold_load | ~rst_n),
    .test_mode (test_mode),
    .gclk      (hold_gclk)
  );

  me_clock_gate u_gate_spare (
    .clk       (clk),
    .enable    (~spare_valid | ~rst_n),
    .test_mode (test_mode),
    .gclk      (spare_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold <= spare_valid ? spare : arriving;
  end

  always_ff @(posedge spare_gclk) begin
    spare <= arriving;
  end

  // Give the writers the half row that the held beat is about to carry
  logic [4:0] next_hold_row;

  assign next_hold_row = !hold_load  ? hold.l2_row
                       : spare_valid ? spare.l2_row
                       :               bits_l2_row;

  // Take the held beat
  // The sequencer starts a search only while busy is low, so no beat is
  // held when a search starts and none arrives while it runs.
  assign take = hold_valid & ~running & ~(|(hold.l2_owner & ~lv2_hit));
  assign busy = running | hold_valid | spare_valid | (|write_pending) | lv1_pending;

  // Register LV1 row writes
  // The row and reference are captured every cycle and only the take is
  // registered alone, so that take drives one flop here.
  logic             lv1_taken;
  logic [1:0]       lv1_owner;
  logic [15:0]      lv1_select;
  logic [1:0][15:0] lv1_write;
  logic [3:0]       lv1_bits;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lv1_taken <= 1'b0;
    else
      lv1_taken <= take;
  end

  always_ff @(posedge clk) begin
    lv1_owner <= hold.l1_owner;
    lv1_select <= hold.l1_select;
    lv1_bits <= hold.l1_data;
  end

  assign lv1_pending = lv1_taken & (|lv1_owner);

  for (genvar reference = 0; reference < 2; reference++) begin : lv1_row_write
    assign lv1_write[reference] = {16{lv1_taken & lv1_owner[reference]}} & lv1_select;
  end

  logic [1:0]       feed_lv3_ce;
  logic [1:0][6:0]  feed_lv3_addr;
  logic [1:0]       feed_lv2_ce;
  logic [1:0][4:0]  feed_lv2_addr;

  for (genvar reference = 0; reference < 2; reference++) begin : writer
    logic present;
    logic level2;

    assign present = hold_valid & hold.owner[reference];

    // Advance the slot at the end of each strip
    always_ff @(posedge clk) begin
      if (!rst_n)
        fill_slot[reference] <= 3'd0;
      else if (take & (hold.reference_index == 1'(reference)) & hold.last)
        fill_slot[reference] <= fill_slot[reference] + 3'd1;
    end

    // Collect four full-resolution rows per word
    // The staged rows and the memory write do not wait for the beat to be
    // taken. A held beat repeats them with the same data, which is harmless.
    logic [2:0][15:0] staged;

    for (genvar part = 0; part < 3; part++) begin : stage
      logic gclk;

      me_clock_gate u_gate (
        .clk       (clk),
        .enable    ((present & hold.l3_valid & (hold.l3_row[1:0] == 2'(part))) | ~rst_n),
        .test_mode (test_mode),
        .gclk      (gclk)
      );

      logic [15:0] bits;

      always_ff @(posedge gclk) begin
        bits <= hold.l3_data;
      end

      assign staged[part] = bits;
    end

    logic level3_write;

    assign level3_write = present & ~running & hold.l3_valid & (hold.l3_row[1:0] == 2'd3);

    assign lv3_ce[reference] = level3_write | feed_lv3_ce[reference];
    assign lv3_we[reference] = level3_write;
    assign lv3_addr[reference] = level3_write ? {fill_slot[reference], hold.l3_row[5:2]}
                                              : feed_lv3_addr[reference];
    assign lv3_wd[reference] = {hold.l3_data, staged[2], staged[1], staged[0]};

    // Shift half-resolution rows by read-modify-write
    // The old word of a row is either held from an earlier read or arrives
    // from a read in the cycle before. While a row is taken the next one is
    // read, and an idle port reads the row expected next, so that the first
    // row of the next strip is also at hand. A row written in one cycle can
    // be taken in the next from the read in flight, which lets the flush
    // beat follow the last full beat of a strip without a wait.
    // Both hits are compared a cycle ahead, on the values that the held
    // beat and the read registers are about to take, so that the memory
    // address does not wait for a compare.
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
    logic        next_held_valid;
    logic [4:0]  next_held_row;
    logic [4:0]  next_flight_row;

    assign waiting = hold_valid & hold.l2_owner[reference];
    assign lv2_hit[reference] = held_hit | flight_hit;
    assign level2 = waiting & lv2_hit[reference] & ~running;

    always_comb begin
      if (!waiting)
        read_row = expected_row;
      else if (lv2_hit[reference])
        read_row = hold.l2_next;
      else
        read_row = hold.l2_row;
    end

    assign expected_missing = ~(held_valid & (held_row == expected_row)) &
                              ~(read_flight & (flight_row == expected_row));
    assign read = ~running & ~write_pending[reference] & (waiting | expected_missing);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_flight <= 1'b0;
        held_valid <= 1'b0;
        expected_row <= 5'd0;
        write_pending[reference] <= 1'b0;
      end else begin
        read_flight <= read;
        held_valid <= next_held_valid;
        if (level2)
          expected_row <= hold.l2_next;
        write_pending[reference] <= level2;
      end
    end

    always_ff @(posedge clk) begin
      if (read)
        flight_row <= read_row;
    end

    always_comb begin
      if (read_flight)
        next_held_valid = ~(level2 & flight_hit);
      else if (level2)
        next_held_valid = 1'b0;
      else
        next_held_valid = held_valid;
    end

    assign next_held_row = read_flight ? flight_row : held_row;
    assign next_flight_row = read ? read_row : flight_row;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_hit <= 1'b0;
        flight_hit <= 1'b0;
      end else begin
        held_hit <= next_held_valid & (next_held_row == next_hold_row);
        flight_hit <= read & (next_flight_row == next_hold_row);
      end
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
      write_row <= hold.l2_row;
      write_word <= {hold.l2_data, flight_hit ? lv2_rd[reference][45:8] : held_word};
    end

    assign lv2_ce[reference] = write_pending[reference] | read | feed_lv2_ce[reference];
    assign lv2_we[reference] = write_pending[reference];
    // Put the row hit last in the address select. The address is free
    // whenever the port is idle, because ce is then low.
    logic [4:0] base_row;
    logic       next_row;

    assign base_row = write_pending[reference] ? write_row
                    : running                  ? feed_lv2_addr[reference]
                    : waiting                  ? hold.l2_row
                    :                            expected_row;
    assign next_row = waiting & lv2_hit[reference] & ~running & ~write_pending[reference];

    assign lv2_addr[reference] = next_row ? hold.l2_next : base_row;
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
  // The search copy is reloaded from the store whenever it is stale and
  // the unit is not busy. That is always so when start arrives, so the
  // reload does not wait for start and its gate enable comes from flops.
  logic [1:0][351:0] lv1_window;
  logic              lv1_stale;
  logic              lv1_load;

  assign lv1_load = lv1_stale & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lv1_stale <= 1'b1;
    else
      lv1_stale <= lv1_pending | running | (lv1_stale & busy);
  end

  me_lv1_window u_lv1_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .write      (lv1_write),
    .write_bits (lv1_bits),
    .load       (lv1_load),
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
  logic             tap_gclk;

  always_comb begin
    next_bits = '0;
    next_mask = 2'b00;
    next_half = 2'b00;
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int row = 0; row < 16; row++)
        next_bits = next_bits | ({16{select3[buffer][row]}} & current3[buffer][16*row +: 16]);
      for (int row = 0; row < 8; row++)
        next_bits[7:0] = next_bits[7:0] | ({8{select2[buffer][row]}} & current2[buffer][8*row +: 8]);
    end
    if (row_lv2) begin
      next_mask = 2'b01;
    end else if (row_lv3) begin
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
  logic               lv1_candidates;
  logic [3:0]         lv1_cycle;
  logic [COLUMNS-1:0] block_valid;

  assign lv1_candidates = continuing & between(following_step, STEP_LV1_TREE, STEP_LV1_TREE + LV1_CYCLES - 1);
  assign lv1_cycle = 4'(following_step - 7'(STEP_LV1_TREE));

  for (genvar column = 0; column < COLUMNS; column++) begin : candidate
    localparam logic [15:0] PATTERN = LV1_PATTERNS[column*16 +: 16];

    always_ff @(posedge clk) begin
      block_valid[column] <= lv1_candidates ? PATTERN[lv1_cycle] : (column < REFINE_COLUMNS);
    end
  end

  // Decode a refinement column into (du + 2) and (dv + 2) from a table
  localparam int TREE_LEAVES = 1 << TREE_LEVELS;

  function automatic logic [TREE_LEAVES*6-1:0] refine_codes();
    logic [TREE_LEAVES*6-1:0] codes;
    codes = '0;
    for (int index = 0; index < TREE_LEAVES; index++)
      codes[index*6 +: 6] = {3'(index / 5), 3'(index % 5)};
    return codes;
  endfunction

  localparam logic [TREE_LEAVES*6-1:0] REFINE_CODES = refine_codes();

  function automatic logic [5:0] refine_offset(logic [TREE_LEVELS-1:0] index);
    return REFINE_CODES[index*6 +: 6];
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
    // The LV2 vector is registered before the clamp, and the centre follows
    // it one cycle later.
    logic [5:0]        lv2_offset_code;
    logic signed [6:0] lv2_x;
    logic signed [5:0] lv2_y;
    logic signed [6:0] next_centre_x;
    logic signed [5:0] next_centre_y;

    assign lv2_offset_code = refine_offset(block_best_index);

    always_ff @(posedge clk) begin
      if (centre_load) begin
        lv2_x <= 7'(lv2_centre_x[reference]) + 7'(lv2_offset_code[2:0]) - 7'sd2;
        lv2_y <= 6'(lv2_centre_y[reference]) + 6'(lv2_offset_code[5:3]) - 6'sd2;
      end
    end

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
      lv3_centre_x[reference] <= next_centre_x;
      lv3_centre_y[reference] <= next_centre_y;
    end

    // Share one tree between quadrants 0 and 2 and one between 1 and 3.
    // The upper quadrant sums are final eight rows before the lower ones,
    // so each tree takes its upper quadrant first and its lower one with
    // the block, and no cycle is added. Each column has its own select.
    logic [1:0]                  quadrant_best_valid;
    logic [1:0][6:0]             quadrant_best_cost;
    logic [1:0][TREE_LEVELS-1:0] quadrant_best_index;

    for (genvar side = 0; side < 2; side++) begin : quadrant
      logic [REFINE_COLUMNS-1:0][6:0] side_cost;

      for (genvar column = 0; column < REFINE_COLUMNS; column++) begin : select
        assign side_cost[column] = lower_select[reference][column] ? quadrant_cost[reference][side + 2][column]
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
