// Barite-ME motion estimation engine
module barite_me #(
  parameter int COLUMNS = 25
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // pixel stream
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [127:0] pix_data,
  input  logic         pix_last,

  // result stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         res_last,

  // register ring
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  input  logic [2:0]   ring_in_node,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Synchronize the resets
  logic main_reset_n;
  logic main_port_reset_n;
  logic ring_reset_n;
  logic ring_port_reset_n;
  logic main_sync_reset_n;
  logic ring_sync_reset_n;

  me_reset_sync u_main_reset (
    .clk        (clk),
    .arst_n     (rst_n),
    .rst_n      (main_reset_n),
    .port_rst_n (main_port_reset_n),
    .sync_rst_n (main_sync_reset_n)
  );

  me_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .arst_n     (ring_rst_n),
    .rst_n      (ring_reset_n),
    .port_rst_n (ring_port_reset_n),
    .sync_rst_n (ring_sync_reset_n)
  );

  // Tie off scan, which is inserted in the layout
  assign scan_out = 16'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = scan_en ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

  // Front to search
  logic                 bits_valid;
  logic                 bits_ready;
  logic                 bits_ref;
  logic                 bits_end;
  logic                 bits_l3_valid;
  logic [5:0]           bits_l3_row;
  logic [15:0]          bits_l3_data;
  logic                 bits_l2_valid;
  logic [4:0]           bits_l2_row;
  logic [7:0]           bits_l2_data;
  logic                 bits_l1_valid;
  logic [3:0]           bits_l1_row;
  logic [3:0]           bits_l1_data;
  logic                 cur_valid;
  logic                 cur_buf;
  logic [255:0]         cur_bits3;
  logic [63:0]          cur_bits2;
  logic [15:0]          cur_bits1;
  logic                 search_start;
  logic                 search_buf;
  logic [1:0]           search_mask;
  logic                 search_busy;
  logic                 search_done;

  // Search results
  logic [1:0][6:0]      mv_x;
  logic [1:0][5:0]      mv_y;
  logic [1:0][8:0]      cost;
  logic [1:0][3:0][6:0] q_mv_x;
  logic [1:0][3:0][5:0] q_mv_y;
  logic [1:0][3:0][6:0] q_cost;

  // Front to sub-pel
  logic                 sp_start;
  logic [1:0]           sp_mask;
  logic                 sp_buf;
  logic                 sp_busy;
  logic                 sp_done;
  logic [1:0]           sp_rd_req;
  logic [1:0][5:0]      sp_rd_row;
  logic [1:0][3:0]      sp_rd_col;
  logic [1:0][191:0]    sp_rd_data;
  logic [1:0][6:0]      sp_fence_row;

  // Sub-pel results
  logic [1:0][7:0]       hp_x;
  logic [1:0][7:0]       hp_y;
  logic [1:0][15:0]      sad;
  logic [1:0][3:0][7:0]  q_hp_x;
  logic [1:0][3:0][7:0]  q_hp_y;
  logic [1:0][3:0][15:0] q_sad;
  logic [1:0][6:0]       int_mv_x;
  logic [1:0][5:0]       int_mv_y;
  logic [1:0][8:0]       int_cost;
  logic [1:0][3:0][6:0]  int_q_mv_x;
  logic [1:0][3:0][5:0]  int_q_mv_y;
  logic [1:0][3:0][6:0]  int_q_cost;

  // Front to result
  logic                 fmt_valid;
  logic                 fmt_ready;
  logic [15:0]          fmt_tag;
  logic [1:0]           fmt_mask;
  logic                 fmt_row_start;
  logic [2:0]           fmt_errors;
  logic [15:0]          fmt_intra;
  logic [3:0][15:0]     fmt_q_intra;

  // Status and control
  logic                 window_valid;
  logic                 sequencer_idle;
  logic                 result_busy;
  logic                 engine_idle;
  logic                 sent;
  logic                 sent_error;
  logic [15:0]          bias;
  logic [15:0]          backward_bias;
  logic                 bist_request;
  logic                 bist_pending;
  logic                 bist_done;
  logic [10:0]          bist_fail;

  // Functional memory ports
  logic [5:0]           pix_mem_ce;
  logic [5:0]           pix_mem_we;
  logic [5:0][7:0]      pix_mem_addr;
  logic [5:0][63:0]     pix_mem_wd;
  logic [5:0][63:0]     pix_mem_rd;
  logic [1:0]           lv3_ce;
  logic [1:0]           lv3_we;
  logic [1:0][6:0]      lv3_addr;
  logic [1:0][63:0]     lv3_wd;
  logic [1:0][63:0]     lv3_rd;
  logic [1:0]           lv2_ce;
  logic [1:0]           lv2_we;
  logic [1:0][4:0]      lv2_addr;
  logic [1:0][45:0]     lv2_wd;
  logic [1:0][45:0]     lv2_rd;
  logic                 cur_mem_we;
  logic [5:0]           cur_mem_waddr;
  logic [63:0]          cur_mem_wd;
  logic                 cur_mem_re;
  logic [5:0]           cur_mem_raddr;
  logic [63:0]          cur_mem_rd;

  // BIST ports
  logic                 bist_en;
  logic [10:0]          bist_ce;
  logic                 bist_we;
  logic [7:0]           bist_addr;
  logic                 bist_wd;

  // Ring crossing
  logic                 take;
  logic                 take_write;
  logic [7:0]           take_address;
  logic [31:0]          take_data;
  logic                 response;
  logic                 response_write;
  logic [7:0]           response_address;
  logic [2:0]           response_status;
  logic [31:0]          response_data;
  logic                 access;
  logic                 access_write;
  logic [7:0]           access_address;
  logic [31:0]          access_data;
  logic [2:0]           access_status;
  logic [31:0]          access_read_data;

  // Engine units
  me_front u_front (
    .clk            (clk),
    .rst_n          (main_reset_n),
    .port_rst_n     (main_port_reset_n),
    .test_mode      (test_mode),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_last       (pix_last),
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
    .sp_rd_req      (sp_rd_req),
    .sp_rd_row      (sp_rd_row),
    .sp_rd_col      (sp_rd_col),
    .sp_rd_data     (sp_rd_data),
    .sp_fence_row   (sp_fence_row),
    .fmt_valid      (fmt_valid),
    .fmt_ready      (fmt_ready),
    .fmt_tag        (fmt_tag),
    .fmt_mask       (fmt_mask),
    .fmt_row_start  (fmt_row_start),
    .fmt_errors     (fmt_errors),
    .fmt_intra      (fmt_intra),
    .fmt_q_intra    (fmt_q_intra),
    .window_valid   (window_valid),
    .idle           (sequencer_idle),
    .bist_pending   (bist_pending),
    .bist_done      (bist_done),
    .pix_mem_ce     (pix_mem_ce),
    .pix_mem_we     (pix_mem_we),
    .pix_mem_addr   (pix_mem_addr),
    .pix_mem_wd     (pix_mem_wd),
    .pix_mem_rd     (pix_mem_rd),
    .cur_mem_we     (cur_mem_we),
    .cur_mem_waddr  (cur_mem_waddr),
    .cur_mem_wd     (cur_mem_wd)
  );

  me_search #(
    .COLUMNS (COLUMNS)
  ) u_search (
    .clk           (clk),
    .rst_n         (main_reset_n),
    .test_mode     (test_mode),
    .bits_valid    (bits_valid),
    .bits_ready    (bits_ready),
    .bits_ref      (bits_ref),
    .bits_end      (bits_end),
    .bits_l3_valid (bits_l3_valid),
    .bits_l3_row   (bits_l3_row),
    .bits_l3_data  (bits_l3_data),
    .bits_l2_valid (bits_l2_valid),
    .bits_l2_row   (bits_l2_row),
    .bits_l2_data  (bits_l2_data),
    .bits_l1_valid (bits_l1_valid),
    .bits_l1_row   (bits_l1_row),
    .bits_l1_data  (bits_l1_data),
    .cur_valid     (cur_valid),
    .cur_buf       (cur_buf),
    .cur_bits3     (cur_bits3),
    .cur_bits2     (cur_bits2),
    .cur_bits1     (cur_bits1),
    .start         (search_start),
    .start_buf     (search_buf),
    .start_mask    (search_mask),
    .busy          (search_busy),
    .done          (search_done),
    .mv_x          (mv_x),
    .mv_y          (mv_y),
    .cost          (cost),
    .q_mv_x        (q_mv_x),
    .q_mv_y        (q_mv_y),
    .q_cost        (q_cost),
    .lv3_ce        (lv3_ce),
    .lv3_we        (lv3_we),
    .lv3_addr      (lv3_addr),
    .lv3_wd        (lv3_wd),
    .lv3_rd        (lv3_rd),
    .lv2_ce        (lv2_ce),
    .lv2_we        (lv2_we),
    .lv2_addr      (lv2_addr),
    .lv2_wd        (lv2_wd),
    .lv2_rd        (lv2_rd)
  );

  // The sub-pel unit's copy of the mask is left open, because the result
  // unit takes the mask from the descriptor.
  me_subpel u_subpel (
    .clk        (clk),
    .rst_n      (main_reset_n),
    .test_mode  (test_mode),
    .start      (sp_start),
    .start_mask (sp_mask),
    .start_buf  (sp_buf),
    .in_mv_x    (mv_x),
    .in_mv_y    (mv_y),
    .in_cost    (cost),
    .in_q_mv_x  (q_mv_x),
    .in_q_mv_y  (q_mv_y),
    .in_q_cost  (q_cost),
    .busy       (sp_busy),
    .done       (sp_done),
    .rd_req     (sp_rd_req),
    .rd_row     (sp_rd_row),
    .rd_col     (sp_rd_col),
    .rd_data    (sp_rd_data),
    .fence_row  (sp_fence_row),
    .cur_ce     (cur_mem_re),
    .cur_addr   (cur_mem_raddr),
    .cur_rd     (cur_mem_rd),
    /* verilator lint_off PINCONNECTEMPTY */
    .mask       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .hp_x       (hp_x),
    .hp_y       (hp_y),
    .sad        (sad),
    .q_hp_x     (q_hp_x),
    .q_hp_y     (q_hp_y),
    .q_sad      (q_sad),
    .int_mv_x   (int_mv_x),
    .int_mv_y   (int_mv_y),
    .int_cost   (int_cost),
    .int_q_mv_x (int_q_mv_x),
    .int_q_mv_y (int_q_mv_y),
    .int_q_cost (int_q_cost)
  );

  me_result u_result (
    .clk           (clk),
    .rst_n         (main_reset_n),
    .port_rst_n    (main_port_reset_n),
    .test_mode     (test_mode),
    .fmt_valid     (fmt_valid),
    .fmt_ready     (fmt_ready),
    .fmt_tag       (fmt_tag),
    .fmt_mask      (fmt_mask),
    .fmt_row_start (fmt_row_start),
    .fmt_errors    (fmt_errors),
    .fmt_intra     (fmt_intra),
    .fmt_q_intra   (fmt_q_intra),
    .bias          (bias),
    .backward_bias (backward_bias),
    .sp_hp_x       (hp_x),
    .sp_hp_y       (hp_y),
    .sp_sad        (sad),
    .sp_q_hp_x     (q_hp_x),
    .sp_q_hp_y     (q_hp_y),
    .sp_q_sad      (q_sad),
    .sp_int_mv_x   (int_mv_x),
    .sp_int_mv_y   (int_mv_y),
    .sp_int_cost   (int_cost),
    .sp_int_q_mv_x (int_q_mv_x),
    .sp_int_q_mv_y (int_q_mv_y),
    .sp_int_q_cost (int_q_cost),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .sent          (sent),
    .sent_error    (sent_error),
    .busy          (result_busy)
  );

  // Combine the idle flags for STATUS and BIST
  assign engine_idle = sequencer_idle & ~result_busy;

  // Register ring
  me_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_sync_reset_n),
    .out_rst_n        (ring_reset_n),
    .port_rst_n       (ring_port_reset_n),
    .test_mode        (test_mode),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_in_node     (ring_in_node),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .take             (take),
    .take_write       (take_write),
    .take_address     (take_address),
    .take_data        (take_data),
    .response         (response),
    .response_write   (response_write),
    .response_address (response_address),
    .response_status  (response_status),
    .response_data    (response_data)
  );

  me_ring_cdc u_ring_cdc (
    .test_mode        (test_mode),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_sync_reset_n),
    .take             (take),
    .take_write       (take_write),
    .take_address     (take_address),
    .take_data        (take_data),
    .response         (response),
    .response_write   (response_write),
    .response_address (response_address),
    .response_status  (response_status),
    .response_data    (response_data),
    .clk              (clk),
    .rst_n            (main_sync_reset_n),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_status    (access_status),
    .access_read_data (access_read_data)
  );

  me_regs u_regs (
    .clk              (clk),
    .rst_n            (main_reset_n),
    .test_mode        (test_mode),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_status    (access_status),
    .access_read_data (access_read_data),
    .window_valid     (window_valid),
    .idle             (engine_idle),
    .sent             (sent),
    .sent_error       (sent_error),
    .bist_request     (bist_request),
    .bist_pending     (bist_pending),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bias             (bias),
    .backward_bias    (backward_bias)
  );

  me_bist u_bist (
    .clk        (clk),
    .rst_n      (main_reset_n),
    .test_mode  (test_mode),
    .request    (bist_request),
    .idle       (engine_idle),
    .pending    (bist_pending),
    .done       (bist_done),
    .fail       (bist_fail),
    .mem_en     (bist_en),
    .mem_ce     (bist_ce),
    .mem_we     (bist_we),
    .mem_addr   (bist_addr),
    .mem_wd     (bist_wd),
    .pixel_rd   (pix_mem_rd),
    .lv3_rd     (lv3_rd),
    .lv2_rd     (lv2_rd),
    .current_rd (cur_mem_rd)
  );

  // Pixel memories, BIST macros 0 to 5
  me_sram_256x64 u_pixel_0_0 (
    .clk       (clk),
    .ce        (pix_mem_ce[0]),
    .we        (pix_mem_we[0]),
    .addr      (pix_mem_addr[0]),
    .wd        (pix_mem_wd[0]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce[0]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   ({64{bist_wd}}),
    .rd        (pix_mem_rd[0])
  );

  me_sram_256x64 u_pixel_0_1 (
    .clk       (clk),
    .ce        (pix_mem_ce[1]),
    .we        (pix_mem_we[1]),
    .addr      (pix_mem_addr[1]),
    .wd        (pix_mem_wd[1]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce[1]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   ({64{bist_wd}}),
    .rd        (pix_mem_rd[1])
  );

  me_sram_256x64 u_pixel_0_2 (
    .clk       (clk),
    .ce        (pix_mem_ce[2]),
    .we        (pix_mem_we[2]),
    .addr      (pix_mem_addr[2]),
    .wd        (pix_mem_wd[2]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce[2]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   ({64{bist_wd}}),
    .rd        (pix_mem_rd[2])
  );

  me_sram_256x64 u_pixel_1_0 (
    .clk       (clk),
    .ce        (pix_mem_ce[3]),
    .we        (pix_mem_we[3]),
    .addr      (pix_mem_addr[3]),
    .wd        (pix_mem_wd[3]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce[3]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   ({64{bist_wd}}),
    .rd        (pix_mem_rd[3])
  );

  me_sram_256x64 u_pixel_1_1 (
    .clk       (clk),
    .ce        (pix_mem_ce[4]),
    .we        (pix_mem_we[4]),
    .addr      (pix_mem_addr[4]),
    .wd        (pix_mem_wd[4]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce[4]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   ({64{bist_wd}}),
    .rd        (pix_mem_rd[4])
  );

  me_sram_256x64 u_pixel_1_2 (
    .clk       (clk),
    .ce        (pix_mem_ce[5]),
    .we        (pix_mem_we[5]),
    .addr      (pix_mem_addr[5]),
    .wd        (pix_mem_wd[5]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce[5]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   ({64{bist_wd}}),
    .rd        (pix_mem_rd[5])
  );

  // Full-resolution bit memories, BIST macros 6 and 7
  me_sram_128x64 u_lv3_0 (
    .clk       (clk),
    .ce        (lv3_ce[0]),
    .we        (lv3_we[0]),
    .addr      (lv3_addr[0]),
    .wd        (lv3_wd[0]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce[6]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr[6:0]),
    .bist_wd   ({64{bist_wd}}),
    .rd        (lv3_rd[0])
  );

  me_sram_128x64 u_lv3_1 (
    .clk       (clk),
    .ce        (lv3_ce[1]),
    .we        (lv3_we[1]),
    .addr      (lv3_addr[1]),
    .wd        (lv3_wd[1]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce[7]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr[6:0]),
    .bist_wd   ({64{bist_wd}}),
    .rd        (lv3_rd[1])
  );

  // Half-resolution bit memories, BIST macros 8 and 9
  me_sram_32x46 u_lv2_0 (
    .clk       (clk),
    .ce        (lv2_ce[0]),
    .we        (lv2_we[0]),
    .addr      (lv2_addr[0]),
    .wd        (lv2_wd[0]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce[8]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr[4:0]),
    .bist_wd   ({46{bist_wd}}),
    .rd        (lv2_rd[0])
  );

  me_sram_32x46 u_lv2_1 (
    .clk       (clk),
    .ce        (lv2_ce[1]),
    .we        (lv2_we[1]),
    .addr      (lv2_addr[1]),
    .wd        (lv2_wd[1]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce[9]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr[4:0]),
    .bist_wd   ({46{bist_wd}}),
    .rd        (lv2_rd[1])
  );

  // Current-block memory, BIST macro 10
  // Written by the front and read by the sub-pel unit.
  me_regfile_64x64 u_current (
    .clk       (clk),
    .we        (cur_mem_we),
    .waddr     (cur_mem_waddr),
    .wd        (cur_mem_wd),
    .re        (cur_mem_re),
    .raddr     (cur_mem_raddr),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce[10]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr[5:0]),
    .bist_wd   ({64{bist_wd}}),
    .rd        (cur_mem_rd)
  );

endmodule
