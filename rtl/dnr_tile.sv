// Top of the denoiser tile. Both resets are synchronized here, the datapath runs on the sequencer's
// gated clock, and the ingress, sequencer, ring crossing and egress stay on the free-running clock.
module dnr_tile
  import dnr_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic         in_valid,
  input  logic [671:0] in_data,
  output logic         in_ready,

  output logic         col_valid,
  output logic [63:0]  col_data,
  output logic         col_first,
  input  logic         col_ready,

  output logic         hist_valid,
  output logic [95:0]  hist_data,
  output logic         hist_first,
  input  logic         hist_ready,

  input  logic         ring_rx_valid,
  input  logic [7:0]   ring_rx_data,
  input  logic         ring_rx_first,
  input  logic         ring_rx_last,
  output logic         ring_rx_ready,

  output logic         ring_tx_valid,
  output logic [7:0]   ring_tx_data,
  output logic         ring_tx_first,
  output logic         ring_tx_last,
  input  logic         ring_tx_ready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // reset synchronizers
  logic core_rst_n;
  logic ring_side_rst_n;

  dnr_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_rst_n)
  );

  dnr_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_side_rst_n)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // ring node and settings
  logic       capture_start;
  logic       capture_busy;
  logic       capture_done;
  logic       change_pending;
  logic       core_busy;
  logic       tile_done;
  logic [7:0] sigma_l;
  logic [7:0] sigma_z;
  logic [7:0] sigma_n;
  logic [9:0] depth_tol;
  logic [9:0] normal_thr;

  dnr_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_side_rst_n (ring_side_rst_n),
    .ring_rx_valid   (ring_rx_valid),
    .ring_rx_data    (ring_rx_data),
    .ring_rx_first   (ring_rx_first),
    .ring_rx_last    (ring_rx_last),
    .ring_rx_ready   (ring_rx_ready),
    .ring_tx_valid   (ring_tx_valid),
    .ring_tx_data    (ring_tx_data),
    .ring_tx_first   (ring_tx_first),
    .ring_tx_last    (ring_tx_last),
    .ring_tx_ready   (ring_tx_ready),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .capture_start   (capture_start),
    .core_busy       (core_busy),
    .tile_done       (tile_done),
    .change_pending  (change_pending),
    .capture_busy    (capture_busy),
    .capture_done    (capture_done),
    .sigma_l         (sigma_l),
    .sigma_z         (sigma_z),
    .sigma_n         (sigma_n),
    .depth_tol       (depth_tol),
    .normal_thr      (normal_thr)
  );

  // sequencer and block clock gate
  logic                        clk_dp;
  logic                        front_enable;
  logic                        front_start;
  logic                        front_done;
  logic                        back_phase;
  logic                        pass_start;
  logic [1:0]                  pass_index;
  logic                        rd_valid;
  logic                        rd_prefilter;
  logic [1:0]                  rd_row;
  logic [4:0]                  rd_tap;
  logic                        rd_last;
  logic [5:0]                  rd_x;
  logic [5:0]                  rd_y;
  logic                        rd_moments;
  logic                        rd_source_b;
  logic                        res_done;
  logic [1:0]                  res_done_pass;
  logic [EGRESS_FREE_BITS-1:0] col_free;
  logic [EGRESS_FREE_BITS-1:0] hist_free;
  logic                        col_push;
  logic [63:0]                 col_push_data;
  logic                        col_push_first;
  logic                        hist_push;
  logic [95:0]                 hist_push_data;
  logic                        hist_push_first;

  dnr_sequencer u_sequencer (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .clk_dp         (clk_dp),
    .in_valid       (in_valid),
    .capture_start  (capture_start),
    .capture_busy   (capture_busy),
    .capture_done   (capture_done),
    .change_pending (change_pending),
    .core_busy      (core_busy),
    .tile_done      (tile_done),
    .front_enable   (front_enable),
    .front_start    (front_start),
    .front_done     (front_done),
    .back_phase     (back_phase),
    .pass_start     (pass_start),
    .pass_index     (pass_index),
    .rd_valid       (rd_valid),
    .rd_prefilter   (rd_prefilter),
    .rd_row         (rd_row),
    .rd_tap         (rd_tap),
    .rd_last        (rd_last),
    .rd_x           (rd_x),
    .rd_y           (rd_y),
    .rd_moments     (rd_moments),
    .rd_source_b    (rd_source_b),
    .res_done       (res_done),
    .res_done_pass  (res_done_pass),
    .col_free       (col_free),
    .hist_free      (hist_free),
    .col_push       (col_push),
    .hist_push      (hist_push)
  );

  // front end
  logic         pix_valid;
  logic [671:0] pix_data;
  logic [5:0]   pix_x;
  logic [5:0]   pix_y;
  logic         word_ready;
  logic [255:0] word_nd;
  logic [127:0] word_moments;
  logic [255:0] word_color;

  dnr_ingress u_ingress (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .front_enable (front_enable),
    .front_start  (front_start),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_x        (pix_x),
    .pix_y        (pix_y)
  );

  dnr_temporal u_temporal (
    .clk          (clk_dp),
    .core_rst_n   (core_rst_n),
    .depth_tol    (depth_tol),
    .normal_thr   (normal_thr),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_slot     (pix_x[1:0]),
    .word_ready   (word_ready),
    .word_nd      (word_nd),
    .word_moments (word_moments),
    .word_color   (word_color)
  );

  sram_req_t [MEMS-1:0]   front_req;
  sram_req_t [MEMS-1:0]   mem_req;
  logic [MEMS-1:0][255:0] mem_rdata;

  dnr_variance u_variance (
    .clk          (clk_dp),
    .core_rst_n   (core_rst_n),
    .word_ready   (word_ready),
    .word_nd      (word_nd),
    .word_moments (word_moments),
    .word_color   (word_color),
    .mem_rdata    (mem_rdata),
    .front_req    (front_req),
    .front_done   (front_done)
  );

  // buffer control
  logic                   tag_valid;
  logic                   tag_prefilter;
  logic [1:0]             tag_row;
  logic [4:0]             tag_tap;
  logic                   tag_last;
  logic [1:0]             tag_shift;
  logic                   tag_parity;
  logic                   tag_source_b;
  logic                   tag_moments;
  logic                   res_valid;
  logic [$clog2(LANES)-1:0] res_lane;
  logic [63:0]            res_data;
  logic                   side_valid;
  logic [LANES-1:0][39:0] side_data;

  dnr_buffer_ctrl u_buffer_ctrl (
    .clk             (clk_dp),
    .core_rst_n      (core_rst_n),
    .back_phase      (back_phase),
    .front_req       (front_req),
    .mem_req         (mem_req),
    .rd_valid        (rd_valid),
    .rd_prefilter    (rd_prefilter),
    .rd_row          (rd_row),
    .rd_tap          (rd_tap),
    .rd_last         (rd_last),
    .rd_x            (rd_x),
    .rd_y            (rd_y),
    .rd_moments      (rd_moments),
    .rd_source_b     (rd_source_b),
    .tag_valid       (tag_valid),
    .tag_prefilter   (tag_prefilter),
    .tag_row         (tag_row),
    .tag_tap         (tag_tap),
    .tag_last        (tag_last),
    .tag_shift       (tag_shift),
    .tag_parity      (tag_parity),
    .tag_source_b    (tag_source_b),
    .tag_moments     (tag_moments),
    .pass_start      (pass_start),
    .pass_index      (pass_index),
    .res_valid       (res_valid),
    .res_lane        (res_lane),
    .res_data        (res_data),
    .side_valid      (side_valid),
    .side_data       (side_data),
    .col_push        (col_push),
    .col_push_data   (col_push_data),
    .col_push_first  (col_push_first),
    .hist_push       (hist_push),
    .hist_push_data  (hist_push_data),
    .hist_push_first (hist_push_first),
    .res_done        (res_done),
    .res_done_pass   (res_done_pass)
  );

  // tile buffers
  logic [127:0] mom_even_rdata;
  logic [127:0] mom_odd_rdata;

  dnr_sram_256x128 u_mem_mom_even (
    .clk     (clk_dp),
    .scan_en (scan_en),
    .ce      (mem_req[MEM_MOM_EVEN].ce),
    .we      (mem_req[MEM_MOM_EVEN].we),
    .addr    (mem_req[MEM_MOM_EVEN].addr),
    .wdata   (mem_req[MEM_MOM_EVEN].wdata[127:0]),
    .rdata   (mom_even_rdata)
  );

  dnr_sram_256x128 u_mem_mom_odd (
    .clk     (clk_dp),
    .scan_en (scan_en),
    .ce      (mem_req[MEM_MOM_ODD].ce),
    .we      (mem_req[MEM_MOM_ODD].we),
    .addr    (mem_req[MEM_MOM_ODD].addr),
    .wdata   (mem_req[MEM_MOM_ODD].wdata[127:0]),
    .rdata   (mom_odd_rdata)
  );

  assign mem_rdata[MEM_MOM_EVEN] = {128'd0, mom_even_rdata};
  assign mem_rdata[MEM_MOM_ODD] = {128'd0, mom_odd_rdata};

  dnr_sram_256x256 u_mem_col_a_even (
    .clk     (clk_dp),
    .scan_en (scan_en),
    .ce      (mem_req[MEM_COL_A_EVEN].ce),
    .we      (mem_req[MEM_COL_A_EVEN].we),
    .addr    (mem_req[MEM_COL_A_EVEN].addr),
    .wdata   (mem_req[MEM_COL_A_EVEN].wdata),
    .rdata   (mem_rdata[MEM_COL_A_EVEN])
  );

  dnr_sram_256x256 u_mem_col_a_odd (
    .clk     (clk_dp),
    .scan_en (scan_en),
    .ce      (mem_req[MEM_COL_A_ODD].ce),
    .we      (mem_req[MEM_COL_A_ODD].we),
    .addr    (mem_req[MEM_COL_A_ODD].addr),
    .wdata   (mem_req[MEM_COL_A_ODD].wdata),
    .rdata   (mem_rdata[MEM_COL_A_ODD])
  );

  dnr_sram_256x256 u_mem_nd_even (
    .clk     (clk_dp),
    .scan_en (scan_en),
    .ce      (mem_req[MEM_ND_EVEN].ce),
    .we      (mem_req[MEM_ND_EVEN].we),
    .addr    (mem_req[MEM_ND_EVEN].addr),
    .wdata   (mem_req[MEM_ND_EVEN].wdata),
    .rdata   (mem_rdata[MEM_ND_EVEN])
  );

  dnr_sram_256x256 u_mem_nd_odd (
    .clk     (clk_dp),
    .scan_en (scan_en),
    .ce      (mem_req[MEM_ND_ODD].ce),
    .we      (mem_req[MEM_ND_ODD].we),
    .addr    (mem_req[MEM_ND_ODD].addr),
    .wdata   (mem_req[MEM_ND_ODD].wdata),
    .rdata   (mem_rdata[MEM_ND_ODD])
  );

  dnr_sram_256x256 u_mem_col_b_even (
    .clk     (clk_dp),
    .scan_en (scan_en),
    .ce      (mem_req[MEM_COL_B_EVEN].ce),
    .we      (mem_req[MEM_COL_B_EVEN].we),
    .addr    (mem_req[MEM_COL_B_EVEN].addr),
    .wdata   (mem_req[MEM_COL_B_EVEN].wdata),
    .rdata   (mem_rdata[MEM_COL_B_EVEN])
  );

  dnr_sram_256x256 u_mem_col_b_odd (
    .clk     (clk_dp),
    .scan_en (scan_en),
    .ce      (mem_req[MEM_COL_B_ODD].ce),
    .we      (mem_req[MEM_COL_B_ODD].we),
    .addr    (mem_req[MEM_COL_B_ODD].addr),
    .wdata   (mem_req[MEM_COL_B_ODD].wdata),
    .rdata   (mem_rdata[MEM_COL_B_ODD])
  );

  // window select
  logic                   pre_valid;
  logic [1:0]             pre_row;
  logic                   tap_valid;
  logic [4:0]             tap_index;
  logic                   tap_last;
  logic [LANES+1:0][63:0] win_color;
  logic [LANES+1:0][63:0] win_nd;

  dnr_window u_window (
    .clk           (clk_dp),
    .core_rst_n    (core_rst_n),
    .mem_rdata     (mem_rdata),
    .tag_valid     (tag_valid),
    .tag_prefilter (tag_prefilter),
    .tag_row       (tag_row),
    .tag_tap       (tag_tap),
    .tag_last      (tag_last),
    .tag_shift     (tag_shift),
    .tag_parity    (tag_parity),
    .tag_source_b  (tag_source_b),
    .tag_moments   (tag_moments),
    .pre_valid     (pre_valid),
    .pre_row       (pre_row),
    .tap_valid     (tap_valid),
    .tap_index     (tap_index),
    .tap_last      (tap_last),
    .win_color     (win_color),
    .win_nd        (win_nd),
    .side_valid    (side_valid),
    .side_data     (side_data)
  );

  // filter lanes
  logic [LANES-1:0]       sum_valid;
  logic [LANES-1:0][10:0] weight_sum;
  logic [LANES-1:0][27:0] acc_r;
  logic [LANES-1:0][27:0] acc_g;
  logic [LANES-1:0][27:0] acc_b;
  logic [LANES-1:0][27:0] acc_var;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    dnr_lane #(
      .INDEX (i)
    ) u_lane (
      .clk        (clk_dp),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .sigma_l    (sigma_l),
      .sigma_z    (sigma_z),
      .sigma_n    (sigma_n),
      .pre_valid  (pre_valid),
      .pre_row    (pre_row),
      .tap_valid  (tap_valid),
      .tap_index  (tap_index),
      .tap_last   (tap_last),
      .win_color  (win_color),
      .win_nd     (win_nd),
      .sum_valid  (sum_valid[i]),
      .weight_sum (weight_sum[i]),
      .acc_r      (acc_r[i]),
      .acc_g      (acc_g[i]),
      .acc_b      (acc_b[i]),
      .acc_var    (acc_var[i])
    );
  end

  dnr_normalize u_normalize (
    .clk        (clk_dp),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .sum_valid  (sum_valid[0]),
    .weight_sum (weight_sum),
    .acc_r      (acc_r),
    .acc_g      (acc_g),
    .acc_b      (acc_b),
    .acc_var    (acc_var),
    .res_valid  (res_valid),
    .res_lane   (res_lane),
    .res_data   (res_data)
  );

  // egress FIFOs, on the free-running clock so the ports drain while the block gate is closed
  dnr_egress #(
    .DEPTH (EGRESS_DEPTH)
  ) u_egress (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .col_push        (col_push),
    .col_push_data   (col_push_data),
    .col_push_first  (col_push_first),
    .col_free        (col_free),
    .hist_push       (hist_push),
    .hist_push_data  (hist_push_data),
    .hist_push_first (hist_push_first),
    .hist_free       (hist_free),
    .col_valid       (col_valid),
    .col_data        (col_data),
    .col_first       (col_first),
    .col_ready       (col_ready),
    .hist_valid      (hist_valid),
    .hist_data       (hist_data),
    .hist_first      (hist_first),
    .hist_ready      (hist_ready)
  );

endmodule
