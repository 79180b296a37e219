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
  input  logic             bin_ready,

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

  // Physical column of window word column 0
  logic [3:0] base;

  always_ff @(posedge clk) begin
    if (!rst_n)
      base <= 4'd0;
    else if (strip_end)
      base <= (base == 4'd10) ? 4'd0 : base + 4'd2;
  end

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

  // Strip write columns and the neighbour column
  logic [3:0] low_column;
  logic [3:0] high_column;
  logic [3:0] west_column;

  assign low_column = base;
  assign high_column = base + 4'd1;
  assign west_column = column_wrap({1'b0, base} + 5'd11);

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

  // Issue a strip row when the fence, the sub-pel port and the binarizer allow
  logic issue;

  assign strip_ready = bin_ready && !sp_rd_req[strip_ref] && ({1'b0, strip_row} < fence[strip_ref]);
  assign issue = strip_valid && strip_ready;

  // Write data by memory, shared by both references
  logic [2:0][63:0] write_data;

  for (genvar m = 0; m < 3; m++) begin : g_write
    assign write_data[m] = (column_memory(high_column) == m) ? strip_data[127:64] : strip_data[63:0];
  end

  // Split the sub-pel column into memory and slot without a wide adder
  // Word w + i of a read lands in memory (m0 + i) mod 3, so a memory below
  // m0 holds the word that wrapped into the next slot.
  logic [1:0] base_memory;
  logic [1:0] base_slot;

  assign base_memory = column_memory(base);
  assign base_slot = column_slot(base);

  // Address the six memories
  logic [1:0][1:0] read_first;

  for (genvar r = 0; r < 2; r++) begin : g_reference
    logic [2:0] memory_sum;
    logic [1:0] first_slot;
    logic       strip_here;

    assign memory_sum = 3'(base_memory) + 3'(column_memory(sp_rd_col[r]));
    assign read_first[r] = (memory_sum >= 3'd3) ? 2'(memory_sum - 3'd3) : memory_sum[1:0];
    assign first_slot = base_slot + column_slot(sp_rd_col[r]) + 2'(memory_sum >= 3'd3);
    assign strip_here = issue && (strip_ref == r);

    for (genvar m = 0; m < 3; m++) begin : g_memory
      always_comb begin
        mem_ce[3 * r + m] = 1'b0;
        mem_we[3 * r + m] = 1'b0;
        mem_addr[3 * r + m] = 8'd0;
        mem_wd[3 * r + m] = write_data[m];

        // Sub-pel reads come first
        if (sp_rd_req[r]) begin
          mem_ce[3 * r + m] = 1'b1;
          mem_addr[3 * r + m] = {sp_rd_row[r], (2'(m) >= read_first[r]) ? first_slot : first_slot + 2'd1};
        end else if (strip_here) begin
          mem_ce[3 * r + m] = 1'b1;
          if (column_memory(low_column) == m) begin
            mem_we[3 * r + m] = 1'b1;
            mem_addr[3 * r + m] = {strip_row, column_slot(low_column)};
          end else if (column_memory(high_column) == m) begin
            mem_we[3 * r + m] = 1'b1;
            mem_addr[3 * r + m] = {strip_row, column_slot(high_column)};
          end else begin
            mem_addr[3 * r + m] = {strip_row, column_slot(west_column)};
          end
        end
      end
    end
  end

  // Return sub-pel words in window order
  logic [1:0][1:0] return_first;

  always_ff @(posedge clk) begin
    return_first <= read_first;
  end

  for (genvar r = 0; r < 2; r++) begin : g_return
    always_comb begin
      case (return_first[r])
        2'd0: sp_rd_data[r] = {mem_rd[3 * r + 2], mem_rd[3 * r + 1], mem_rd[3 * r]};
        2'd1: sp_rd_data[r] = {mem_rd[3 * r], mem_rd[3 * r + 2], mem_rd[3 * r + 1]};
        default: sp_rd_data[r] = {mem_rd[3 * r + 1], mem_rd[3 * r], mem_rd[3 * r + 2]};
      endcase
    end
  end

  // Hold the strip row for the neighbour cycle
  logic [127:0] held_row;
  logic [1:0]   west_memory;
  logic         gclk_row;

  me_clock_gate u_gate_row (
    .clk       (clk),
    .enable    (issue | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_row)
  );

  always_ff @(posedge gclk_row) begin
    held_row <= strip_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nb_valid <= 1'b0;
      nb_ref <= 1'b0;
      nb_row <= 6'd0;
      west_memory <= 2'd0;
    end else begin
      nb_valid <= issue;
      if (issue) begin
        nb_ref <= strip_ref;
        nb_row <= strip_row;
        west_memory <= column_memory(west_column);
      end
    end
  end

  assign nb_data = {held_row, mem_rd[3 * nb_ref + west_memory]};
  assign store_idle = !nb_valid;

endmodule
