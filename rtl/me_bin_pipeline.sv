// Binarizer pipeline
module me_bin_pipeline (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // strip row with its west word
  input  logic             nb_valid,
  input  logic             nb_ref,
  input  logic [5:0]       nb_row,
  input  logic [191:0]     nb_data,

  // current row
  input  logic             cur_take,
  input  logic [3:0]       cur_index,
  input  logic [127:0]     cur_data,

  // strip beat, one row slot of one reference
  output logic             strip_valid,
  output logic             strip_ref,
  output logic             l3_valid,
  output logic [5:0]       l3_row,
  output logic [15:0]      l3_bits,
  output logic             l2_valid,
  output logic [4:0]       l2_row,
  output logic [7:0]       l2_bits,
  output logic             l1_valid,
  output logic [3:0]       l1_row,
  output logic [3:0]       l1_bits,
  output logic             end_valid,

  // current block rows per level
  output logic             c3_valid,
  output logic [15:0]      c3_bits,
  output logic             c2_valid,
  output logic [7:0]       c2_bits,
  output logic             c1_valid,
  output logic [3:0]       c1_bits,
  output logic             c_done,

  output logic             busy
);

  // Row register
  // A strip row holds window columns 72 to 95 at positions 0 to 23. A
  // current row sits at positions 8 to 23, so that its half and quarter
  // pixels line up with those of a strip.
  logic              row_valid;
  logic              row_current;
  logic              row_ref;
  logic [5:0]        row_index;
  logic [23:0][7:0]  row_pixels;
  logic              gclk_row;

  me_clock_gate u_gate_row (
    .clk       (clk),
    .enable    (nb_valid | cur_take | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_row)
  );

  always_ff @(posedge gclk_row) begin
    row_pixels <= nb_valid ? nb_data : {cur_data, nb_data[63:0]};
  end

  // Flush after the last row of a strip or block
  // The beat of the last row needs no south row, so it takes its own slot
  // in the first stage. No row may arrive in that slot.
  // Decode the row's position as it loads, so that the history controls
  // leave from flops. They drive only the history, because their loads
  // would otherwise delay the beat logic behind the same buffers.
  logic row_load;
  logic last_row;
  logic row_update;
  logic row_first;
  logic flush_pending;
  logic flush_current;
  logic flush_ref;

  assign row_load = nb_valid || cur_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_row <= 1'b0;
      row_update <= 1'b0;
      row_first <= 1'b0;
    end else begin
      last_row <= row_load && (nb_valid ? (nb_row == 6'd63) : (cur_index == 4'd15));
      row_update <= row_load && !last_row;
      if (row_load)
        row_first <= nb_valid ? (nb_row == 6'd0) : (cur_index == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_current <= 1'b0;
      row_ref <= 1'b0;
      row_index <= 6'd0;
      flush_pending <= 1'b0;
      flush_current <= 1'b0;
      flush_ref <= 1'b0;
    end else begin
      row_valid <= row_load;
      if (row_load) begin
        row_current <= !nb_valid;
        row_ref <= nb_valid && nb_ref;
        row_index <= nb_valid ? nb_row : {2'b00, cur_index};
      end
      flush_pending <= last_row;
      if (row_valid) begin
        flush_current <= row_current;
        flush_ref <= row_ref;
      end
    end
  end

  // Full resolution, thresholds at positions 7 to 23
  logic              ref1;
  logic              current1;
  logic              flush1;
  logic              row1;
  logic [23:0][7:0]  newer3;
  logic [16:0][7:0]  older3;
  logic [18:0][7:0]  centre3;
  logic [16:0][7:0]  north3;
  logic [16:0][7:0]  south3;
  logic [16:0]       bits3;

  assign flush1 = flush_pending;
  assign row1 = row_valid && !flush_pending;

  // Select the flush or row token's flags a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref1 <= 1'b0;
      current1 <= 1'b0;
    end else if (last_row) begin
      ref1 <= row_valid ? row_ref : flush_ref;
      current1 <= row_valid ? row_current : flush_current;
    end else if (row_load) begin
      ref1 <= nb_valid && nb_ref;
      current1 <= !nb_valid;
    end else begin
      ref1 <= row_ref;
      current1 <= row_current;
    end
  end

  me_bin_history #(
    .NEWER (24),
    .OLDER (17)
  ) u_history3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .update     (row_update),
    .first      (row_first),
    .row        (row_pixels),
    .next_valid (last_row || nb_valid || cur_take),
    .next_ref   (last_row ? row_ref : (nb_valid && nb_ref)),
    .newer      (newer3),
    .older      (older3)
  );

  // Replicate the block border for a current row
  // The row register still holds the last row during a flush, so it serves
  // as the south row there too.
  assign centre3 = {newer3[23], newer3[23:8], current1 ? newer3[8] : newer3[7], newer3[6]};
  assign north3 = older3;
  assign south3 = row_pixels[23:7];

  me_bin_row #(
    .WIDTH (17)
  ) u_row3 (
    .centre (centre3),
    .north  (north3),
    .south  (south3),
    .bits   (bits3)
  );

  // Register the full-resolution beat
  logic        emit3;
  logic        beat3_valid;
  logic        beat3_current;
  logic [5:0]  beat3_row;
  logic [16:0] beat3_bits;

  assign emit3 = flush1 || (row1 && (row_index != 6'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat3_valid <= 1'b0;
      beat3_current <= 1'b0;
      beat3_row <= 6'd0;
    end else begin
      beat3_valid <= emit3;
      if (emit3) begin
        beat3_current <= current1;
        beat3_row <= flush1 ? 6'd63 : row_index - 6'd1;
      end
    end
  end

  logic gclk_beat3;

  me_clock_gate u_gate_beat3 (
    .clk       (clk),
    .enable    (emit3 | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_beat3)
  );

  always_ff @(posedge gclk_beat3) begin
    beat3_bits <= bits3;
  end

  assign c3_valid = beat3_valid && beat3_current;
  assign c3_bits = beat3_bits[16:1];

  // Form half-resolution rows at half positions 0 to 11
  logic [11:0][7:0] half_next;
  logic             half_form;

  assign half_form = row1 && row_index[0];

  me_bin_mean #(
    .WIDTH (12)
  ) u_mean2 (
    .upper (newer3),
    .lower (row_pixels),
    .mean  (half_next)
  );

  logic             stage2_valid;
  logic             stage2_current;
  logic             stage2_ref;
  logic             stage2_flush;
  logic [4:0]       stage2_index;
  logic [11:0][7:0] half_pixels;
  logic             gclk_half;

  me_clock_gate u_gate_half (
    .clk       (clk),
    .enable    (half_form | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_half)
  );

  always_ff @(posedge gclk_half) begin
    half_pixels <= half_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_current <= 1'b0;
      stage2_ref <= 1'b0;
      stage2_flush <= 1'b0;
      stage2_index <= 5'd0;
    end else begin
      stage2_valid <= flush1 || half_form;
      stage2_current <= current1;
      stage2_ref <= ref1;
      stage2_flush <= flush1;
      stage2_index <= row_index[5:1];
    end
  end

  // Half resolution, thresholds at half positions 3 to 11
  logic [11:0][7:0] newer2;
  logic [8:0][7:0]  older2;
  logic [10:0][7:0] centre2;
  logic [8:0][7:0]  north2;
  logic [8:0][7:0]  south2;
  logic [8:0]       bits2;
  logic             half2;
  logic             emit2;

  assign half2 = stage2_valid && !stage2_flush;

  me_bin_history #(
    .NEWER (12),
    .OLDER (9)
  ) u_history2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .update     (half2),
    .first      (stage2_index == 5'd0),
    .row        (half_pixels),
    .next_valid (flush1 || half_form),
    .next_ref   (ref1),
    .newer      (newer2),
    .older      (older2)
  );

  assign centre2 = {newer2[11], newer2[11:4], stage2_current ? newer2[4] : newer2[3], newer2[2]};
  assign north2 = older2;
  assign south2 = half_pixels[11:3];

  me_bin_row #(
    .WIDTH (9)
  ) u_row2 (
    .centre (centre2),
    .north  (north2),
    .south  (south2),
    .bits   (bits2)
  );

  // Register the half-resolution beat
  logic       beat2_valid;
  logic       beat2_current;
  logic [4:0] beat2_row;
  logic [8:0] beat2_bits;

  assign emit2 = stage2_valid && (stage2_flush || (stage2_index != 5'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat2_valid <= 1'b0;
      beat2_current <= 1'b0;
      beat2_row <= 5'd0;
    end else begin
      beat2_valid <= emit2;
      if (emit2) begin
        beat2_current <= stage2_current;
        beat2_row <= stage2_flush ? 5'd31 : stage2_index - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit2)
      beat2_bits <= bits2;
  end

  assign c2_valid = beat2_valid && beat2_current;
  assign c2_bits = beat2_bits[8:1];

  // Form quarter-resolution rows at quarter positions 0 to 5
  logic [5:0][7:0] quarter_next;
  logic            quarter_form;

  assign quarter_form = half2 && stage2_index[0];

  me_bin_mean #(
    .WIDTH (6)
  ) u_mean1 (
    .upper (newer2),
    .lower (half_pixels),
    .mean  (quarter_next)
  );

  logic            stage3_valid;
  logic            stage3_current;
  logic            stage3_ref;
  logic            stage3_flush;
  logic [3:0]      stage3_index;
  logic [5:0][7:0] quarter_pixels;
  logic            gclk_quarter;

  me_clock_gate u_gate_quarter (
    .clk       (clk),
    .enable    (quarter_form | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_quarter)
  );

  always_ff @(posedge gclk_quarter) begin
    quarter_pixels <= quarter_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_current <= 1'b0;
      stage3_ref <= 1'b0;
      stage3_flush <= 1'b0;
      stage3_index <= 4'd0;
    end else begin
      stage3_valid <= (stage2_valid && stage2_flush) || quarter_form;
      stage3_current <= stage2_current;
      stage3_ref <= stage2_ref;
      stage3_flush <= stage2_valid && stage2_flush;
      stage3_index <= stage2_index[4:1];
    end
  end

  // Quarter resolution, thresholds at quarter positions 1 to 5
  logic [5:0][7:0] newer1;
  logic [4:0][7:0] older1;
  logic [6:0][7:0] centre1;
  logic [4:0][7:0] north1;
  logic [4:0][7:0] south1;
  logic [4:0]      bits1;
  logic            quarter3;
  logic            emit1;

  assign quarter3 = stage3_valid && !stage3_flush;

  me_bin_history #(
    .NEWER (6),
    .OLDER (5)
  ) u_history1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .update     (quarter3),
    .first      (stage3_index == 4'd0),
    .row        (quarter_pixels),
    .next_valid ((stage2_valid && stage2_flush) || quarter_form),
    .next_ref   (stage2_ref),
    .newer      (newer1),
    .older      (older1)
  );

  assign centre1 = {newer1[5], newer1[5:2], stage3_current ? newer1[2] : newer1[1], newer1[0]};
  assign north1 = older1;
  assign south1 = quarter_pixels[5:1];

  me_bin_row #(
    .WIDTH (5)
  ) u_row1 (
    .centre (centre1),
    .north  (north1),
    .south  (south1),
    .bits   (bits1)
  );

  // Register the quarter-resolution beat and the end of the strip or block
  logic       beat1_valid;
  logic       beat1_current;
  logic       beat1_flush;
  logic [4:0] beat1_bits;

  assign emit1 = stage3_valid && (stage3_flush || (stage3_index != 4'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat1_valid <= 1'b0;
      beat1_current <= 1'b0;
      beat1_flush <= 1'b0;
      l1_row <= 4'd0;
    end else begin
      beat1_valid <= emit1;
      if (emit1) begin
        beat1_current <= stage3_current;
        beat1_flush <= stage3_flush;
        l1_row <= stage3_flush ? 4'd15 : stage3_index - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit1)
      beat1_bits <= bits1;
  end

  assign l1_valid = beat1_valid && !beat1_current;
  assign l1_bits = beat1_bits[3:0];
  assign c1_valid = beat1_valid && beat1_current;
  assign c1_bits = beat1_bits[4:1];
  assign end_valid = beat1_valid && beat1_flush && !beat1_current;
  assign c_done = beat1_valid && beat1_flush && beat1_current;

  // Align the levels of one row slot
  // A slot's full-resolution row leaves two cycles and its half-resolution
  // row one cycle before its quarter-resolution row. Both are delayed here,
  // so that every strip beat carries rows of a single reference whatever the
  // order of the strip rows.
  logic [1:0]       delay3_valid;
  logic [1:0][5:0]  delay3_row;
  logic [1:0][15:0] delay3_bits;
  logic             delay2_valid;
  logic [4:0]       delay2_row;
  logic [7:0]       delay2_bits;
  logic             slot_ref;
  logic [1:0]       gclk_delay3;
  logic             gclk_delay2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay3_valid <= 2'b00;
      delay2_valid <= 1'b0;
      slot_ref <= 1'b0;
    end else begin
      delay3_valid <= {delay3_valid[0], beat3_valid && !beat3_current};
      delay2_valid <= beat2_valid && !beat2_current;
      slot_ref <= stage3_ref;
    end
  end

  me_clock_gate u_gate_delay3_first (
    .clk       (clk),
    .enable    ((beat3_valid && !beat3_current) | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_delay3[0])
  );

  me_clock_gate u_gate_delay3_second (
    .clk       (clk),
    .enable    (delay3_valid[0] | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_delay3[1])
  );

  me_clock_gate u_gate_delay2 (
    .clk       (clk),
    .enable    ((beat2_valid && !beat2_current) | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_delay2)
  );

  always_ff @(posedge gclk_delay3[0]) begin
    delay3_row[0] <= beat3_row;
    delay3_bits[0] <= beat3_bits[15:0];
  end

  always_ff @(posedge gclk_delay3[1]) begin
    delay3_row[1] <= delay3_row[0];
    delay3_bits[1] <= delay3_bits[0];
  end

  always_ff @(posedge gclk_delay2) begin
    delay2_row <= beat2_row;
    delay2_bits <= beat2_bits[7:0];
  end

  assign l3_valid = delay3_valid[1];
  assign l3_row = delay3_row[1];
  assign l3_bits = delay3_bits[1];
  assign l2_valid = delay2_valid;
  assign l2_row = delay2_row;
  assign l2_bits = delay2_bits;
  assign strip_valid = l3_valid || l2_valid || l1_valid;
  assign strip_ref = slot_ref;

  assign busy = row_valid || flush_pending || stage2_valid || stage3_valid || beat3_valid || beat2_valid || beat1_valid ||
                (|delay3_valid) || delay2_valid;

endmodule
