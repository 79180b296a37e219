// Front end and sequencer
module me_front (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              test_mode,

  // pixel stream
  input  logic              pix_valid,
  output logic              pix_ready,
  input  logic [127:0]      pix_data,
  input  logic              pix_last,

  // bit writes to the search
  output logic              bits_valid,
  input  logic              bits_ready,
  output logic              bits_ref,
  output logic              bits_end,
  output logic              bits_l3_valid,
  output logic [5:0]        bits_l3_row,
  output logic [15:0]       bits_l3_data,
  output logic              bits_l2_valid,
  output logic [4:0]        bits_l2_row,
  output logic [7:0]        bits_l2_data,
  output logic              bits_l1_valid,
  output logic [3:0]        bits_l1_row,
  output logic [3:0]        bits_l1_data,
  output logic              cur_valid,
  output logic              cur_buf,
  output logic [255:0]      cur_bits3,
  output logic [63:0]       cur_bits2,
  output logic [15:0]       cur_bits1,

  // search control
  output logic              search_start,
  output logic              search_buf,
  output logic [1:0]        search_mask,
  input  logic              search_busy,
  input  logic              search_done,

  // sub-pel control, reads and fence
  output logic              sp_start,
  output logic [1:0]        sp_mask,
  output logic              sp_buf,
  input  logic              sp_busy,
  input  logic              sp_done,
  input  logic [1:0]        sp_rd_req,
  input  logic [1:0][5:0]   sp_rd_row,
  input  logic [1:0][3:0]   sp_rd_col,
  output logic [1:0][191:0] sp_rd_data,
  input  logic [1:0][6:0]   sp_fence_row,

  // result unit
  output logic              fmt_valid,
  input  logic              fmt_ready,
  output logic [15:0]       fmt_tag,
  output logic [1:0]        fmt_mask,
  output logic              fmt_row_start,
  output logic [2:0]        fmt_errors,
  output logic [15:0]       fmt_intra,
  output logic [3:0][15:0]  fmt_q_intra,

  // registers and BIST
  output logic              window_valid,
  output logic              idle,
  input  logic              bist_pending,
  input  logic              bist_done,

  // pixel memories, index 3r + m
  output logic [5:0]        pix_mem_ce,
  output logic [5:0]        pix_mem_we,
  output logic [5:0][7:0]   pix_mem_addr,
  output logic [5:0][63:0]  pix_mem_wd,
  input  logic [5:0][63:0]  pix_mem_rd,

  // current memory write port
  output logic              cur_mem_we,
  output logic [5:0]        cur_mem_waddr,
  output logic [63:0]       cur_mem_wd
);

  // Parser and sequencer handshakes
  logic             header_ok;
  logic             row_mask_valid;
  logic [1:0]       row_mask;
  logic             hdr_valid;
  logic             hdr_ready;
  logic [15:0]      hdr_tag;
  logic             hdr_row_start;
  logic [1:0]       hdr_mask;
  logic [2:0]       hdr_errors;
  logic [127:0]     word_data;
  logic             cur_row_valid;
  logic [3:0]       cur_row_index;
  logic             cur_row_ready;
  logic             cur_row_first;
  logic             cur_row_take;
  logic             cur_buffer;
  logic             strip_open;
  logic             strip_pending;
  logic             strip_valid;
  logic             strip_ref;
  logic [5:0]       strip_row;
  logic             strip_last_row;
  logic             strip_ready;
  logic             length_error;
  logic             packet_end;
  logic             ready_int;
  logic             parser_idle;

  // Strip path
  logic             row_ready;
  logic             row_issue;
  logic [5:0]       row_next;
  logic             nb_valid;
  logic             nb_ref;
  logic [5:0]       nb_row;
  logic [191:0]     nb_data;
  logic             store_idle;
  logic             end_taken;
  logic             strip_idle;
  logic             binarizer_idle;

  // Intra costs
  logic             intra_valid;
  logic [15:0]      intra_block;
  logic [3:0][15:0] intra_quadrant;

  assign cur_row_take = cur_row_valid && cur_row_ready;

  me_parser u_parser (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .test_mode      (test_mode),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_last       (pix_last),
    .bist_pending   (bist_pending),
    .header_ok      (header_ok),
    .window_valid   (window_valid),
    .row_mask       (row_mask),
    .row_mask_valid (row_mask_valid),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_tag        (hdr_tag),
    .hdr_row_start  (hdr_row_start),
    .hdr_mask       (hdr_mask),
    .hdr_errors     (hdr_errors),
    .word_data      (word_data),
    .cur_row_valid  (cur_row_valid),
    .cur_row_index  (cur_row_index),
    .cur_row_ready  (cur_row_ready),
    .strip_open     (strip_open),
    .strip_pending  (strip_pending),
    .strip_valid    (strip_valid),
    .strip_ref      (strip_ref),
    .strip_row      (strip_row),
    .strip_last_row (strip_last_row),
    .strip_ready    (strip_ready),
    .store_idle     (store_idle),
    .length_error   (length_error),
    .packet_end     (packet_end),
    .ready_int      (ready_int),
    .parser_idle    (parser_idle)
  );

  me_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_tag        (hdr_tag),
    .hdr_row_start  (hdr_row_start),
    .hdr_mask       (hdr_mask),
    .hdr_errors     (hdr_errors),
    .header_ok      (header_ok),
    .window_valid   (window_valid),
    .row_mask       (row_mask),
    .row_mask_valid (row_mask_valid),
    .length_error   (length_error),
    .packet_end     (packet_end),
    .cur_row_valid  (cur_row_valid),
    .cur_row_index  (cur_row_index),
    .word_data      (word_data),
    .cur_row_ready  (cur_row_ready),
    .cur_row_first  (cur_row_first),
    .cur_buffer     (cur_buffer),
    .cur_mem_we     (cur_mem_we),
    .cur_mem_waddr  (cur_mem_waddr),
    .cur_mem_wd     (cur_mem_wd),
    .intra_valid    (intra_valid),
    .intra_block    (intra_block),
    .intra_quadrant (intra_quadrant),
    .strip_pending  (strip_pending),
    .strip_open     (strip_open),
    .strip_idle     (strip_idle),
    .binarizer_idle (binarizer_idle),
    .store_idle     (store_idle),
    .end_taken      (end_taken),
    .search_start   (search_start),
    .search_buf     (search_buf),
    .search_mask    (search_mask),
    .search_busy    (search_busy),
    .search_done    (search_done),
    .sp_start       (sp_start),
    .sp_mask        (sp_mask),
    .sp_buf         (sp_buf),
    .sp_busy        (sp_busy),
    .sp_done        (sp_done),
    .fmt_valid      (fmt_valid),
    .fmt_ready      (fmt_ready),
    .fmt_tag        (fmt_tag),
    .fmt_mask       (fmt_mask),
    .fmt_row_start  (fmt_row_start),
    .fmt_errors     (fmt_errors),
    .fmt_intra      (fmt_intra),
    .fmt_q_intra    (fmt_q_intra),
    .parser_idle    (parser_idle),
    .ready_int      (ready_int),
    .idle           (idle),
    .bist_pending   (bist_pending),
    .bist_done      (bist_done)
  );

  me_pixel_store u_pixel_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .strip_valid  (strip_valid),
    .strip_ready  (strip_ready),
    .strip_ref    (strip_ref),
    .strip_row    (strip_row),
    .strip_data   (word_data),
    .strip_end    (strip_last_row),
    .bin_ready    (row_ready),
    .row_issue    (row_issue),
    .row_next     (row_next),
    .nb_valid     (nb_valid),
    .nb_ref       (nb_ref),
    .nb_row       (nb_row),
    .nb_data      (nb_data),
    .sp_rd_req    (sp_rd_req),
    .sp_rd_row    (sp_rd_row),
    .sp_rd_col    (sp_rd_col),
    .sp_rd_data   (sp_rd_data),
    .sp_fence_row (sp_fence_row),
    .mem_ce       (pix_mem_ce),
    .mem_we       (pix_mem_we),
    .mem_addr     (pix_mem_addr),
    .mem_wd       (pix_mem_wd),
    .mem_rd       (pix_mem_rd),
    .store_idle   (store_idle)
  );

  me_binarizer u_binarizer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .next_row       (row_next),
    .row_issue      (row_issue),
    .row_ready      (row_ready),
    .nb_valid       (nb_valid),
    .nb_ref         (nb_ref),
    .nb_row         (nb_row),
    .nb_data        (nb_data),
    .cur_row_take   (cur_row_take),
    .cur_row_index  (cur_row_index),
    .cur_row_data   (word_data),
    .cur_row_buffer (cur_buffer),
    .bits_valid     (bits_valid),
    .bits_ready     (bits_ready),
    .bits_ref       (bits_ref),
    .bits_end       (bits_end),
    .bits_l3_valid  (bits_l3_valid),
    .bits_l3_row    (bits_l3_row),
    .bits_l3_data   (bits_l3_data),
    .bits_l2_valid  (bits_l2_valid),
    .bits_l2_row    (bits_l2_row),
    .bits_l2_data   (bits_l2_data),
    .bits_l1_valid  (bits_l1_valid),
    .bits_l1_row    (bits_l1_row),
    .bits_l1_data   (bits_l1_data),
    .cur_valid      (cur_valid),
    .cur_buf        (cur_buf),
    .cur_bits3      (cur_bits3),
    .cur_bits2      (cur_bits2),
    .cur_bits1      (cur_bits1),
    .end_taken      (end_taken),
    .strip_idle     (strip_idle),
    .binarizer_idle (binarizer_idle)
  );

  me_intra u_intra (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .row_first      (cur_row_first),
    .row_index      (cur_row_index),
    .row_pixels     (word_data),
    .intra_valid    (intra_valid),
    .intra_block    (intra_block),
    .intra_quadrant (intra_quadrant)
  );

endmodule
