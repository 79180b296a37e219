// Packet parser
module me_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_mode,

  // pixel stream
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [127:0] pix_data,
  input  logic         pix_last,

  // boundary gate
  input  logic         bist_pending,
  input  logic         header_ok,

  // header checks
  input  logic         window_valid,
  input  logic [1:0]   row_mask,
  input  logic         row_mask_valid,

  // header to the sequencer
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [15:0]  hdr_tag,
  output logic         hdr_row_start,
  output logic [1:0]   hdr_mask,
  output logic [2:0]   hdr_errors,

  // steered word
  output logic [127:0] word_data,

  // current rows
  output logic         cur_row_valid,
  output logic [3:0]   cur_row_index,
  input  logic         cur_row_ready,

  // strip rows
  input  logic         strip_open,
  output logic         strip_pending,
  output logic         strip_valid,
  output logic         strip_ref,
  output logic [5:0]   strip_row,
  output logic         strip_last_row,
  input  logic         strip_ready,
  input  logic         store_idle,

  // packet events
  output logic         length_error,
  output logic         packet_end,
  output logic         ready_int,
  output logic         parser_idle
);

  // Reduce the reserved header bits in eight groups as a word arrives
  function automatic logic [7:0] reserved_groups(input logic [127:0] word);
    logic [111:0] bits;
    bits = {3'b000, word[127:19]};
    for (int g = 0; g < 8; g++)
      reserved_groups[g] = |bits[14 * g +: 14];
  endfunction

  // Check a header's direction mask as the word arrives
  // The row mask cannot change while a header waits, because the port is
  // closed until the sequencer has taken the header before it.
  function automatic logic mask_bad(input logic [127:0] word);
    mask_bad = (word[18:17] == 2'b00) || (!word[16] && row_mask_valid && (word[18:17] != row_mask));
  endfunction

  // Input queue of a head word and a spare word
  // The head loads from the spare whenever the spare holds a word, so the
  // data multiplexer is selected by a register and not by the pop.
  logic [127:0] head_data;
  logic [127:0] spare_data;
  logic         head_valid;
  logic         spare_valid;
  logic         head_last;
  logic         spare_last;
  logic         head_header;
  logic         spare_header;
  logic [7:0]   head_reserved;
  logic [7:0]   spare_reserved;
  logic         head_mask_bad;
  logic         spare_mask_bad;
  logic         push;
  logic         pop;
  logic         load_head;
  logic         load_spare;
  logic         boundary;
  logic         boundary_next;
  logic         header_held;
  logic [1:0]   count_next;

  assign pix_ready = ready_int & port_rst_n;
  assign push = pix_valid & pix_ready;
  assign word_data = head_data;
  assign load_head = (pop && (spare_valid || push)) || (push && !head_valid);
  assign load_spare = push && (pop ? spare_valid : head_valid);
  assign count_next = 2'(head_valid) + 2'(spare_valid) + 2'(push) - 2'(pop);

  logic gclk_head;
  logic gclk_spare;

  me_clock_gate u_gate_head (
    .clk       (clk),
    .enable    (load_head | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_head)
  );

  me_clock_gate u_gate_spare (
    .clk       (clk),
    .enable    (load_spare | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_spare)
  );

  always_ff @(posedge gclk_head) begin
    head_data <= spare_valid ? spare_data : pix_data;
  end

  always_ff @(posedge gclk_spare) begin
    spare_data <= pix_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      head_last <= 1'b0;
      spare_last <= 1'b0;
      head_header <= 1'b0;
      spare_header <= 1'b0;
      head_reserved <= 8'd0;
      spare_reserved <= 8'd0;
      head_mask_bad <= 1'b0;
      spare_mask_bad <= 1'b0;
      boundary <= 1'b1;
    end else begin
      if (load_head) begin
        head_last <= spare_valid ? spare_last : pix_last;
        head_header <= spare_valid ? spare_header : boundary;
        head_reserved <= spare_valid ? spare_reserved : reserved_groups(pix_data);
        head_mask_bad <= spare_valid ? spare_mask_bad : mask_bad(pix_data);
      end
      if (load_spare) begin
        spare_last <= pix_last;
        spare_header <= boundary;
        spare_reserved <= reserved_groups(pix_data);
        spare_mask_bad <= mask_bad(pix_data);
      end
      head_valid <= load_head || (head_valid && !pop);
      spare_valid <= load_spare || (spare_valid && !pop);
      if (push)
        boundary <= pix_last;
    end
  end

  // Gate the port at a packet boundary
  // A header still queued keeps the port closed, because the sequencer has
  // not yet counted it in header_ok.
  assign boundary_next = push ? pix_last : boundary;
  assign header_held = (head_header && head_valid) || (spare_header && spare_valid) || (push && boundary);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_int <= 1'b0;
    else
      ready_int <= (count_next != 2'd2) && !(boundary_next && (bist_pending || !header_ok || header_held));
  end

  // Packet state
  // The word count keeps its successor in a register, so that the pop only
  // selects and no carry chain follows it.
  typedef enum logic [1:0] {
    MODE_HEADER,
    MODE_DATA,
    MODE_COUNT,
    MODE_DROP
  } mode_t;

  mode_t      mode;
  logic [9:0] index;
  logic [9:0] index_next;
  logic [9:0] last_index;
  logic       both;
  logic       over;
  logic       ref_now;
  logic [5:0] row_now;

  // Decode the header word
  logic       header_word;
  logic       reserved_set;
  logic [1:0] word_mask;
  logic       word_row_start;
  logic       header_bad;
  logic       window_bad;

  assign header_word = head_valid && (mode == MODE_HEADER);
  assign word_mask = word_data[18:17];
  assign word_row_start = word_data[16];
  assign reserved_set = |head_reserved;
  assign header_bad = head_mask_bad || reserved_set;
  assign window_bad = !word_row_start && !window_valid;

  assign hdr_valid = header_word;
  assign hdr_tag = word_data[15:0];
  assign hdr_row_start = word_row_start;
  assign hdr_mask = word_mask;
  assign hdr_errors = {header_bad, 1'b0, window_bad};

  // Steer data words
  logic data_word;
  logic current_word;
  logic strip_word;

  assign data_word = head_valid && (mode == MODE_DATA) && !over;
  // Hold current rows until the last strip rows of the packet before have
  // left the pixel store, so that the two never meet in the binarizer.
  assign current_word = data_word && (index <= 10'd16) && store_idle;
  assign strip_word = data_word && (index > 10'd16);

  assign cur_row_valid = current_word;
  assign cur_row_index = 4'(index - 10'd1);

  assign strip_pending = strip_word;
  assign strip_valid = strip_word && strip_open;
  assign strip_ref = ref_now;
  assign strip_row = row_now;
  assign strip_last_row = (row_now == 6'd63) && (!both || ref_now);

  always_comb begin
    pop = 1'b0;
    if (head_valid) begin
      case (mode)
        MODE_HEADER: pop = hdr_ready;
        MODE_DATA:
          if (over)
            pop = 1'b1;
          else if (current_word)
            pop = cur_row_ready;
          else
            pop = strip_valid && strip_ready;
        default: pop = 1'b1;
      endcase
    end
  end

  // Count words and check the length
  logic at_last_index;
  logic counted;

  assign counted = (mode == MODE_DATA) || (mode == MODE_COUNT);
  assign at_last_index = index == last_index;
  assign packet_end = pop && head_last;

  always_comb begin
    length_error = 1'b0;
    if (pop && !over) begin
      if (mode == MODE_HEADER)
        length_error = head_last && !header_bad;
      else if (counted)
        length_error = head_last ? !at_last_index : at_last_index;
    end
  end

  // Expected last index is 16 + 64 D, or 16 + 384 D for a row start
  logic [9:0] header_last_index;

  always_comb begin
    case ({word_row_start, word_mask == 2'b11})
      2'b00: header_last_index = 10'd80;
      2'b01: header_last_index = 10'd144;
      2'b10: header_last_index = 10'd400;
      default: header_last_index = 10'd784;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_HEADER;
      index <= 10'd0;
      index_next <= 10'd1;
      last_index <= 10'd0;
      both <= 1'b0;
      over <= 1'b0;
      ref_now <= 1'b0;
      row_now <= 6'd0;
    end else if (pop) begin
      if (head_last) begin
        mode <= MODE_HEADER;
        over <= 1'b0;
      end else if (mode == MODE_HEADER) begin
        if (header_bad)
          mode <= MODE_DROP;
        else if (window_bad)
          mode <= MODE_COUNT;
        else
          mode <= MODE_DATA;
        index <= 10'd1;
        index_next <= 10'd2;
        last_index <= header_last_index;
        both <= word_mask == 2'b11;
        ref_now <= !word_mask[0];
        row_now <= 6'd0;
      end else begin
        index <= index_next;
        index_next <= index_next + 10'd1;
        if (counted && at_last_index)
          over <= 1'b1;

        // Advance the strip position
        if (strip_word) begin
          if (both && !ref_now) begin
            ref_now <= 1'b1;
          end else begin
            ref_now <= both ? 1'b0 : ref_now;
            row_now <= row_now + 6'd1;
          end
        end
      end
    end
  end

  assign parser_idle = (mode == MODE_HEADER) && !head_valid;

endmodule
