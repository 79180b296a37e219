// Block sequencer
module me_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // header from the parser
  input  logic             hdr_valid,
  output logic             hdr_ready,
  input  logic [15:0]      hdr_tag,
  input  logic             hdr_row_start,
  input  logic [1:0]       hdr_mask,
  input  logic [2:0]       hdr_errors,
  output logic             header_ok,

  // header checks
  output logic             window_valid,
  output logic [1:0]       row_mask,
  output logic             row_mask_valid,

  // packet events
  input  logic             length_error,
  input  logic             packet_end,

  // current rows
  input  logic             cur_row_valid,
  input  logic [3:0]       cur_row_index,
  input  logic [127:0]     word_data,
  output logic             cur_row_ready,
  output logic             cur_row_first,
  output logic             cur_buffer,
  output logic             cur_mem_we,
  output logic [5:0]       cur_mem_waddr,
  output logic [63:0]      cur_mem_wd,

  // intra costs
  input  logic             intra_valid,
  input  logic [15:0]      intra_block,
  input  logic [3:0][15:0] intra_quadrant,

  // strip phase
  input  logic             strip_pending,
  output logic             strip_open,
  input  logic             strip_idle,
  input  logic             binarizer_idle,
  input  logic             store_idle,
  input  logic             end_taken,

  // search control
  output logic             search_start,
  output logic             search_buf,
  output logic [1:0]       search_mask,
  input  logic             search_busy,
  input  logic             search_done,

  // sub-pel control
  output logic             sp_start,
  output logic [1:0]       sp_mask,
  output logic             sp_buf,
  input  logic             sp_busy,
  input  logic             sp_done,

  // result unit
  output logic             fmt_valid,
  input  logic             fmt_ready,
  output logic [15:0]      fmt_tag,
  output logic [1:0]       fmt_mask,
  output logic             fmt_row_start,
  output logic [2:0]       fmt_errors,
  output logic [15:0]      fmt_intra,
  output logic [3:0][15:0] fmt_q_intra,

  // engine state
  input  logic             parser_idle,
  input  logic             ready_int,
  output logic             idle,
  input  logic             bist_pending,
  input  logic             bist_done
);

  // Descriptor queue
  logic [1:0]             entry_valid;
  logic [15:0]            entry_tag [2];
  logic [1:0]             entry_mask [2];
  logic [1:0]             entry_row_start;
  logic [2:0]             entry_errors [2];
  logic [15:0]            entry_intra [2];
  logic [3:0][15:0]       entry_q_intra [2];
  logic [1:0]             entry_buf;
  logic [1:0]             entry_ended;
  logic [1:0]             entry_bits_done;
  logic [1:0]             entry_searched;
  logic [1:0]             entry_swept;
  logic [1:0]             entry_sp_started;

  logic       head;
  logic [1:0] count;
  logic       tail;
  logic       word_entry;
  logic       strip_entry;
  logic       search_entry;
  logic       intra_entry;
  logic       next_buf;
  logic [1:0] buf_busy;
  logic       search_active;
  logic       sp_active;

  assign tail = head ^ count[0];

  // Accept a header
  logic hdr_accept;
  logic hdr_clean;

  assign hdr_clean = hdr_errors == 3'b000;
  assign hdr_ready = (count != 2'd2) && (!hdr_clean || !buf_busy[next_buf]);
  assign hdr_accept = hdr_valid && hdr_ready;
  assign header_ok = (count == 2'd0) || ((count == 2'd1) && !buf_busy[next_buf]);

  // Packet events land on the entry being allocated when they come with the header
  logic event_entry;
  logic event_clean;
  logic fmt_take;

  assign event_entry = hdr_accept ? tail : word_entry;
  assign event_clean = (hdr_accept ? hdr_clean : (entry_errors[word_entry] == 3'b000)) && !length_error;
  assign fmt_take = fmt_valid && fmt_ready;

  // Write current rows, two memory words per row
  logic cur_phase;

  assign cur_row_first = cur_row_valid && !cur_phase;
  assign cur_row_ready = cur_phase;
  assign cur_mem_we = cur_row_valid;
  assign cur_mem_waddr = {cur_buffer, cur_row_index, cur_phase};
  assign cur_mem_wd = cur_phase ? word_data[127:64] : word_data[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      cur_phase <= 1'b0;
    else if (cur_row_valid)
      cur_phase <= !cur_phase;
  end

  // Open the strip once earlier blocks have left the bit memories
  // The other entry must be searched and its sweep started, because the
  // strip overwrites window columns that the sweep reads behind the fence.
  logic other;
  logic other_clear;
  logic strip_owned;
  logic [3:0] ends_count;
  logic [3:0] ends_target;

  assign other = !word_entry;
  assign other_clear = !entry_valid[other] || (entry_errors[other] != 3'b000) ||
                       (entry_searched[other] && entry_sp_started[other]);

  always_comb begin
    case ({entry_row_start[strip_entry], entry_mask[strip_entry] == 2'b11})
      2'b00: ends_target = 4'd1;
      2'b01: ends_target = 4'd2;
      2'b10: ends_target = 4'd6;
      default: ends_target = 4'd12;
    endcase
  end

  // Start the search when the last end beat is taken
  // The start and its buffer and mask leave from flops, because they fan
  // out across the whole search unit.
  logic search_ready;

  assign search_ready = !search_active && !search_busy && !search_start && entry_valid[strip_entry] &&
                        entry_bits_done[strip_entry] && !entry_searched[strip_entry] &&
                        (entry_errors[strip_entry] == 3'b000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_start <= 1'b0;
      search_buf <= 1'b0;
      search_mask <= 2'b00;
    end else begin
      search_start <= search_ready;
      search_buf <= entry_buf[strip_entry];
      search_mask <= entry_mask[strip_entry];
    end
  end

  // Start the sweep of the head block once the one before it is formatted
  assign sp_start = !sp_active && !sp_busy && entry_valid[head] && entry_searched[head] &&
                    !entry_sp_started[head];
  assign sp_buf = entry_buf[head];
  assign sp_mask = entry_mask[head];

  // Offer a block to the result unit in packet order
  assign fmt_valid = entry_valid[head] &&
                     (entry_errors[head] != 3'b000 ? entry_ended[head] : entry_swept[head]);
  assign fmt_tag = entry_tag[head];
  assign fmt_mask = entry_mask[head];
  assign fmt_row_start = entry_row_start[head];
  assign fmt_errors = entry_errors[head];
  assign fmt_intra = (entry_errors[head] == 3'b000) ? entry_intra[head] : 16'd0;
  assign fmt_q_intra = (entry_errors[head] == 3'b000) ? entry_q_intra[head] : '0;

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      entry_row_start <= 2'b00;
      entry_buf <= 2'b00;
      entry_ended <= 2'b00;
      entry_bits_done <= 2'b00;
      entry_searched <= 2'b00;
      entry_swept <= 2'b00;
      entry_sp_started <= 2'b00;
      entry_errors[0] <= 3'b000;
      entry_errors[1] <= 3'b000;
      entry_mask[0] <= 2'b00;
      entry_mask[1] <= 2'b00;
      head <= 1'b0;
      count <= 2'd0;
      word_entry <= 1'b0;
      strip_entry <= 1'b0;
      search_entry <= 1'b0;
      intra_entry <= 1'b0;
      next_buf <= 1'b0;
      buf_busy <= 2'b00;
      cur_buffer <= 1'b0;
      search_active <= 1'b0;
      sp_active <= 1'b0;
      strip_open <= 1'b0;
      strip_owned <= 1'b0;
      ends_count <= 4'd0;
      window_valid <= 1'b0;
      row_mask <= 2'b00;
      row_mask_valid <= 1'b0;
    end else begin

      // Allocate an entry
      if (hdr_accept) begin
        entry_valid[tail] <= 1'b1;
        entry_mask[tail] <= hdr_mask;
        entry_row_start[tail] <= hdr_row_start;
        entry_errors[tail] <= hdr_errors;
        entry_ended[tail] <= 1'b0;
        entry_bits_done[tail] <= 1'b0;
        entry_searched[tail] <= 1'b0;
        entry_swept[tail] <= 1'b0;
        entry_sp_started[tail] <= 1'b0;
        word_entry <= tail;
        if (hdr_clean) begin
          entry_buf[tail] <= next_buf;
          cur_buffer <= next_buf;
          buf_busy[next_buf] <= 1'b1;
          next_buf <= !next_buf;
        end
        if (hdr_row_start) begin
          row_mask <= hdr_mask;
          row_mask_valid <= 1'b1;
        end
      end

      // Flag a short or long packet and free its buffer
      if (length_error) begin
        entry_errors[event_entry][1] <= 1'b1;
        if (hdr_accept ? hdr_clean : (entry_errors[word_entry] == 3'b000))
          buf_busy[hdr_accept ? next_buf : entry_buf[word_entry]] <= 1'b0;
      end

      // Release the strip with its entry
      // The result of a packet with an error can leave while end beats of its
      // strip are still in the binarizer. They must not count for the next
      // packet that takes the entry.
      if (fmt_take && (head == strip_entry))
        strip_owned <= 1'b0;

      // Close the packet
      if (packet_end) begin
        entry_ended[event_entry] <= 1'b1;
        strip_open <= 1'b0;
      end else if (!strip_open && strip_pending && other_clear && strip_idle && store_idle) begin
        strip_open <= 1'b1;
        strip_owned <= 1'b1;
        strip_entry <= word_entry;
        ends_count <= 4'd0;
      end

      // Count end beats of the strips
      if (end_taken && strip_owned) begin
        ends_count <= ends_count + 4'd1;
        if (ends_count + 4'd1 == ends_target)
          entry_bits_done[strip_entry] <= 1'b1;
      end

      // Window-valid flag
      if ((hdr_accept && !hdr_clean) || length_error || bist_done)
        window_valid <= 1'b0;
      else if (packet_end && event_clean && (hdr_accept ? hdr_row_start : entry_row_start[word_entry]))
        window_valid <= 1'b1;

      // Search
      if (search_start) begin
        search_entry <= strip_entry;
        search_active <= 1'b1;
      end
      if (search_done && search_active) begin
        search_active <= 1'b0;
        entry_searched[search_entry] <= 1'b1;
      end

      // Sub-pel sweep
      if (sp_start) begin
        sp_active <= 1'b1;
        entry_sp_started[head] <= 1'b1;
      end
      if (sp_done && sp_active) begin
        sp_active <= 1'b0;
        entry_swept[head] <= 1'b1;
        buf_busy[entry_buf[head]] <= 1'b0;
      end

      // Hand the head block to the result unit
      if (fmt_take) begin
        entry_valid[head] <= 1'b0;
        head <= !head;
      end
      if (hdr_accept && !fmt_take)
        count <= count + 2'd1;
      else if (fmt_take && !hdr_accept)
        count <= count - 2'd1;

      // Remember which entry the intra costs belong to
      if (cur_row_valid && cur_phase && (cur_row_index == 4'd15))
        intra_entry <= word_entry;
    end
  end

  // Tag and intra costs
  logic [1:0] tag_load;
  logic [1:0] intra_load;
  logic [1:0] gclk_tag;
  logic [1:0] gclk_intra;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign tag_load[e] = hdr_accept && (tail == e);
    assign intra_load[e] = (hdr_accept && (tail == e)) || (intra_valid && (intra_entry == e));

    me_clock_gate u_gate_tag (
      .clk       (clk),
      .enable    (tag_load[e] | ~rst_n),
      .test_mode (test_mode),
      .gclk      (gclk_tag[e])
    );

    me_clock_gate u_gate_intra (
      .clk       (clk),
      .enable    (intra_load[e] | ~rst_n),
      .test_mode (test_mode),
      .gclk      (gclk_intra[e])
    );

    logic [15:0]      tag;
    logic [15:0]      intra;
    logic [3:0][15:0] q_intra;

    always_ff @(posedge gclk_tag[e]) begin
      tag <= hdr_tag;
    end

    // Clear the costs at allocation so that a block without them reads zero
    always_ff @(posedge gclk_intra[e]) begin
      if (intra_valid && (intra_entry == e)) begin
        intra <= intra_block;
        q_intra <= intra_quadrant;
      end else begin
        intra <= 16'd0;
        q_intra <= '0;
      end
    end

    assign entry_tag[e] = tag;
    assign entry_intra[e] = intra;
    assign entry_q_intra[e] = q_intra;
  end

  // Idle for the registers and BIST
  // While BIST is pending, idle also needs the port closed, so that no
  // header can be taken in the cycle in which BIST starts.
  assign idle = parser_idle && (count == 2'd0) && !search_active && !search_busy &&
                !sp_active && !sp_busy && binarizer_idle && store_idle &&
                !(bist_pending && ready_int);

endmodule
