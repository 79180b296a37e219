// Pixel memory store
module me_pixel_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // strip rows from the parser
  input  logic             strip_valid,
  output logic             strip_ready,
  input  logic             strip_ref,
  input  logic [5:0]       strip_row,
  input  logic [127:0]     strip_data,
  input  logic             strip_end,

  // write slot to the binarizer
  input  logic             bin_ready,
  output logic             row_issue,
  output logic [5:0]       row_next,

  // neighbour words to the binarizer
  output logic             nb_valid,
  output logic             nb_ref,
  output logic [5:0]       nb_row,
  output logic [191:0]     nb_data,

  // sub-pel reads and fence
  input  logic [1:0]       sp_rd_req,
  input  logic [1:0][5:0]  sp_rd_row,
  input  logic [1:0][3:0]  sp_rd_col,
  output logic [1:0][191:0] sp_rd_data,
  input  logic [1:0][6:0]  sp_fence_row,

  // pixel memories, index 3r + m
  output logic [5:0]       mem_ce,
  output logic [5:0]       mem_we,
  output logic [5:0][7:0]  mem_addr,
  output logic [5:0][63:0] mem_wd,
  input  logic [5:0][63:0] mem_rd,

  output logic             store_idle
);

  // Memory and word address of a physical column
  function automatic logic [1:0] column_memory(input logic [3:0] column);
    column_memory = 2'(column % 4'd3);
  endfunction

  function automatic logic [1:0] column_slot(input logic [3:0] column);
    column_slot = 2'(column / 4'd3);
  endfunction

  function automatic logic [3:0] column_wrap(input logic [4:0] column);
    column_wrap = (column >= 5'd12) ? 4'(column - 5'd12) : column[3:0];
  endfunction

  // Compare with the fence of the previous cycle
  // The fence only rises during a sweep. It drops at the start of a sweep,
  // but the sequencer opens no strip until the cycle after the start.
  logic [1:0][6:0] fence;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fence <= '0;
    else
      fence <= sp_fence_row;
  end

  // Queue strip rows in a head and a spare entry
  // The parser sees only the spare's state, so neither the sub-pel port nor
  // the fence reaches the parser. A row is written from the head entry.
  logic         head_valid;
  logic         head_ref;
  logic [5:0]   head_row;
  logic         head_end;
  logic [127:0] head_data;
  logic         spare_valid;
  logic         spare_ref;
  logic [5:0]   spare_row;
  logic         spare_end;
  logic [127:0] spare_data;
  logic         accept;
  logic         issue;
  logic         load_head;
  logic         load_spare;
  logic         advance;

  assign strip_ready = !spare_valid;
  assign accept = strip_valid && !spare_valid;
  assign load_head = (issue && (spare_valid || accept)) || (accept && !head_valid);
  assign load_spare = accept && head_valid && !issue;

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
    head_data <= spare_valid ? spare_data : strip_data;
    head_ref <= spare_valid ? spare_ref : strip_ref;
    head_row <= spare_valid ? spare_row : strip_row;
    head_end <= spare_valid ? spare_end : strip_end;
  end

  always_ff @(posedge gclk_spare) begin
    spare_data <= strip_data;
    spare_ref <= strip_ref;
    spare_row <= strip_row;
    spare_end <= strip_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= load_head || (head_valid && !issue);
      spare_valid <= load_spare || (spare_valid && !issue);
    end
  end

  // Write the head row when the fence, the sub-pel port and the binarizer allow
  logic head_allowed;

  assign row_issue = issue;
  assign row_next = head_row;
  assign head_allowed = head_valid && bin_ready && ({1'b0, head_row} < fence[head_ref]);
  assign issue = head_allowed && !sp_rd_req[head_ref];
  assign advance = issue && head_end;

  // Advance the physical column of window word column 0 after a strip
  logic [3:0] base;
  logic [3:0] base_next;

  assign base_next = (base == 4'd10) ? 4'd0 : base + 4'd2;

  always_ff @(posedge clk) begin
    if (!rst_n)
      base <= 4'd0;
    else if (advance)
      base <= base_next;
  end

  // Neighbour column of the strip
  logic [3:0] west_column;

  assign west_column = column_wrap({1'b0, base} + 5'd11);

  // Decode the write columns of each memory with base
  // Registering the decode keeps base off the write data and address pins.
  logic [2:0]      high_here;
  logic [2:0]      write_here;
  logic [2:0][1:0] write_slot;
  logic [3:0]      decode_base;
  logic            gclk_decode;

  assign decode_base = rst_n ? base_next : 4'd0;

  me_clock_gate u_gate_decode (
    .clk       (clk),
    .enable    (advance | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_decode)
  );

  always_ff @(posedge gclk_decode) begin
    for (int m = 0; m < 3; m++) begin
      high_here[m] <= column_memory(decode_base + 4'd1) == 2'(m);
      write_here[m] <= (column_memory(decode_base) == 2'(m)) || (column_memory(decode_base + 4'd1) == 2'(m));
      if (column_memory(decode_base) == 2'(m))
        write_slot[m] <= column_slot(decode_base);
      else if (column_memory(decode_base + 4'd1) == 2'(m))
        write_slot[m] <= column_slot(decode_base + 4'd1);
      else
        write_slot[m] <= column_slot(column_wrap({1'b0, decode_base} + 5'd11));
    end
  end

  // Write data by memory, shared by both references
  logic [2:0][63:0] write_data;

  for (genvar m = 0; m < 3; m++) begin : g_write
    assign write_data[m] = high_here[m] ? head_data[127:64] : head_data[63:0];
  end

  // Look up the sub-pel slot of each memory by first column
  // The tables follow base, so a read needs one small multiplexer per
  // memory between the sub-pel flops and the address pins.
  function automatic logic [1:0] read_order(input logic [3:0] origin, input logic [3:0] column);
    logic [4:0] first;
    first = {1'b0, origin} + {1'b0, column};
    read_order = 2'(first % 5'd3);
  endfunction

  function automatic logic [1:0] read_slot(input logic [3:0] origin, input logic [3:0] column, input logic [1:0] memory);
    logic [4:0] first;
    logic [1:0] order;
    logic [1:0] offset;
    first = {1'b0, origin} + {1'b0, column};
    order = read_order(origin, column);
    offset = (memory >= order) ? memory - order : memory + 2'd3 - order;
    read_slot = 2'(column_wrap(first + 5'(offset)) / 4'd3);
  endfunction

  logic [2:0][9:0][1:0] slot_table;
  logic [9:0][1:0]      first_table;

  always_ff @(posedge gclk_decode) begin
    for (int c = 0; c < 10; c++) begin
      first_table[c] <= read_order(decode_base, 4'(c));
      for (int m = 0; m < 3; m++)
        slot_table[m][c] <= read_slot(decode_base, 4'(c), 2'(m));
    end
  end

  // Address the six memories
  // Sub-pel reads come first and use every memory of their reference.
  logic [1:0][1:0] read_first;

  for (genvar r = 0; r < 2; r++) begin : g_reference
    logic strip_here;

    assign read_first[r] = first_table[sp_rd_col[r]];
    assign strip_here = head_allowed && (head_ref == r);

    for (genvar m = 0; m < 3; m++) begin : g_memory
      assign mem_ce[3 * r + m] = sp_rd_req[r] || strip_here;
      assign mem_we[3 * r + m] = !sp_rd_req[r] && strip_here && write_here[m];
      assign mem_addr[3 * r + m] = sp_rd_req[r] ? {sp_rd_row[r], slot_table[m][sp_rd_col[r]]} : {head_row, write_slot[m]};
      assign mem_wd[3 * r + m] = write_data[m];
    end
  end

  // Return sub-pel words in window order
  // Every returned word has its own one-hot select behind its own gate, so
  // that no select flop drives more than one word of multiplexers.
  for (genvar r = 0; r < 2; r++) begin : g_return
    for (genvar w = 0; w < 3; w++) begin : g_word
      logic [2:0] source;
      logic       gclk_source;

      me_clock_gate u_gate_source (
        .clk       (clk),
        .enable    (sp_rd_req[r] | ~rst_n),
        .test_mode (test_mode),
        .gclk      (gclk_source)
      );

      always_ff @(posedge gclk_source) begin
        for (int m = 0; m < 3; m++)
          source[m] <= (int'(read_first[r]) + w) % 3 == m;
      end

      always_comb begin
        sp_rd_data[r][64 * w +: 64] = 64'd0;
        for (int m = 0; m < 3; m++)
          if (source[m])
            sp_rd_data[r][64 * w +: 64] = sp_rd_data[r][64 * w +: 64] | mem_rd[3 * r + m];
      end
    end
  end

  // Hold the strip row for the neighbour cycle
  // A one-hot select keeps the reference out of the memory output multiplexer.
  logic [127:0] held_row;
  logic [5:0]   west_select;
  logic         gclk_row;

  me_clock_gate u_gate_row (
    .clk       (clk),
    .enable    (issue | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_row)
  );

  always_ff @(posedge gclk_row) begin
    held_row <= head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nb_valid <= 1'b0;
      nb_ref <= 1'b0;
      nb_row <= 6'd0;
      west_select <= 6'd0;
    end else begin
      nb_valid <= issue;
      if (issue) begin
        nb_ref <= head_ref;
        nb_row <= head_row;
        for (int k = 0; k < 6; k++)
          west_select[k] <= (k == 3 * int'(head_ref) + int'(column_memory(west_column)));
      end
    end
  end

  always_comb begin
    nb_data = {held_row, 64'd0};
    for (int k = 0; k < 6; k++)
      if (west_select[k])
        nb_data[63:0] = nb_data[63:0] | mem_rd[k];
  end

  assign store_idle = !nb_valid && !head_valid && !spare_valid;

endmodule
