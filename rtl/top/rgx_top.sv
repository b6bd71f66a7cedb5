// Oranmore-RGX top: eight search lanes, page dispatch, match merge, tables and APB.
module rgx_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // PAGE INPUT
  input  logic         page_valid,
  output logic [7:0]   page_ready,
  input  logic [2:0]   page_lane,
  input  logic [127:0] page_data,
  input  logic         page_last,

  // MATCH OUTPUT
  output logic         match_valid,
  input  logic         match_ready,
  output logic [63:0]  match_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // FEEDTHROUGH
  input  logic         ft_in_valid,
  input  logic [255:0] ft_in_data,
  output logic         ft_out_valid,
  output logic [255:0] ft_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

  // RESETS
  // The main reset is synchronised once in the west region and reaches the
  // lanes of column c after c + 1 pipeline stages.
  logic       rst_sync_n;
  logic [3:0] rst_column_n;
  logic       engine_live;
  logic       apb_side_rst_n;
  logic       bridge_rst_n;

  rgx_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_sync_n)
  );

  rgx_reset_stage u_reset_stage0 (
    .clk       (clk),
    .rst_in_n  (rst_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_column_n[0])
  );

  rgx_reset_stage u_reset_stage1 (
    .clk       (clk),
    .rst_in_n  (rst_column_n[0]),
    .test_mode (test_mode),
    .rst_out_n (rst_column_n[1])
  );

  rgx_reset_stage u_reset_stage2 (
    .clk       (clk),
    .rst_in_n  (rst_column_n[1]),
    .test_mode (test_mode),
    .rst_out_n (rst_column_n[2])
  );

  rgx_reset_stage u_reset_stage3 (
    .clk       (clk),
    .rst_in_n  (rst_column_n[2]),
    .test_mode (test_mode),
    .rst_out_n (rst_column_n[3])
  );

  assign engine_live = rst_sync_n & (&rst_column_n);

  rgx_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .rst_async_n (apb_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_side_rst_n)
  );

  rgx_reset_sync u_bridge_reset_sync (
    .clk         (clk),
    .rst_async_n (apb_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (bridge_rst_n)
  );

  // LANE SIGNALS
  logic [7:0]       lane_in_valid;
  logic [7:0]       lane_in_ready;
  logic [7:0][63:0] lane_in_data;
  logic [7:0]       lane_in_last;
  logic [7:0]       lane_out_valid;
  logic [7:0]       lane_out_ready;
  logic [7:0][63:0] lane_out_data;
  logic [7:0]       lane_idle;
  logic [7:0]       lane_page_done;
  logic [7:0]       lane_page_error;
  logic [7:0]       lane_credit;

  // TABLE BROADCAST
  logic             table_valid;
  logic [12:0]      table_addr;
  logic [31:0]      table_data;
  logic [3:0]       column_tbl_valid;
  logic [3:0][12:0] column_tbl_addr;
  logic [3:0][31:0] column_tbl_data;

  rgx_table_broadcast u_table_broadcast (
    .clk          (clk),
    .in_valid     (table_valid),
    .in_addr      (table_addr),
    .in_data      (table_data),
    .tbl_valid    (column_tbl_valid),
    .tbl_addr     (column_tbl_addr),
    .tbl_data     (column_tbl_data)
  );

  // DISPATCHER AND DROPS
  logic              ctrl_enable;
  logic [7:0]        west_credit;
  logic [7:0]        lane_quiet;
  logic [3:0]        bus_valid;
  logic [3:0][2:0]   bus_lane;
  logic [3:0][127:0] bus_data;
  logic [3:0]        bus_last;

  rgx_dispatcher u_dispatcher (
    .clk           (clk),
    .rst_n         (rst_column_n[0]),
    .engine_live   (engine_live),
    .page_valid    (page_valid),
    .page_ready    (page_ready),
    .page_lane     (page_lane),
    .page_data     (page_data),
    .page_last     (page_last),
    .enable        (ctrl_enable),
    .credit_return (west_credit),
    .lane_quiet    (lane_quiet),
    .bus_valid     (bus_valid),
    .bus_lane      (bus_lane),
    .bus_data      (bus_data),
    .bus_last      (bus_last)
  );

  for (genvar c = 0; c < 4; c++) begin : g_column
    rgx_lane_drop #(
      .COLUMN (c)
    ) u_drop (
      .clk        (clk),
      .rst_n      (rst_column_n[c]),
      .scan_en    (scan_en),
      .bus_valid  (bus_valid[c]),
      .bus_lane   (bus_lane[c]),
      .bus_data   (bus_data[c]),
      .bus_last   (bus_last[c]),
      .link_valid (lane_in_valid[2*c+1:2*c]),
      .link_ready (lane_in_ready[2*c+1:2*c]),
      .link_data  (lane_in_data[2*c+1:2*c]),
      .link_last  (lane_in_last[2*c+1:2*c]),
      .credit     (lane_credit[2*c+1:2*c])
    );
  end

  // CREDIT AND STATUS RETURN
  logic [7:0] west_idle;
  logic [7:0] west_page_done;
  logic [7:0] west_page_error;

  rgx_return_path u_return_path (
    .clk             (clk),
    .lane_credit     (lane_credit),
    .lane_idle       (lane_idle),
    .lane_page_done  (lane_page_done),
    .lane_page_error (lane_page_error),
    .west_credit     (west_credit),
    .west_idle       (west_idle),
    .west_page_done  (west_page_done),
    .west_page_error (west_page_error)
  );

  // MATCH LINKS
  // Record bits 61:41 are 0 when they leave a lane (the merger writes the
  // lane field), so a link carries the kind and bits 40:0 only.
  logic [7:0]       merge_valid;
  logic [7:0]       merge_ready;
  logic [7:0][42:0] merge_data;
  logic [7:0][20:0] unused_record_bits;

  for (genvar k = 0; k < 8; k++) begin : g_link
    localparam int COLUMN = k / 2;

    logic [COLUMN+1:0]       hop_valid;
    logic [COLUMN+1:0]       hop_ready;
    logic [COLUMN+1:0][42:0] hop_data;

    assign hop_valid[COLUMN+1]   = lane_out_valid[k];
    assign hop_data[COLUMN+1]    = {lane_out_data[k][63:62], lane_out_data[k][40:0]};
    assign lane_out_ready[k]     = hop_ready[COLUMN+1];
    assign unused_record_bits[k] = lane_out_data[k][61:41];

    // Relay c sits in column c and hands on towards the west region.
    for (genvar c = 0; c <= COLUMN; c++) begin : g_relay
      rgx_link_relay #(
        .WIDTH (43)
      ) u_relay (
        .clk       (clk),
        .rst_n     (rst_column_n[c]),
        .in_valid  (hop_valid[c+1]),
        .in_ready  (hop_ready[c+1]),
        .in_data   (hop_data[c+1]),
        .out_valid (hop_valid[c]),
        .out_ready (hop_ready[c]),
        .out_data  (hop_data[c])
      );
    end

    assign merge_valid[k] = hop_valid[0];
    assign hop_ready[0]   = merge_ready[k];
    assign merge_data[k]  = hop_data[0];
  end

  rgx_match_merger u_match_merger (
    .clk         (clk),
    .rst_n       (rst_column_n[0]),
    .scan_en     (scan_en),
    .in_valid    (merge_valid),
    .in_ready    (merge_ready),
    .in_data     (merge_data),
    .match_valid (match_valid),
    .match_ready (match_ready),
    .match_data  (match_data)
  );

  // REGISTERS AND APB
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;

  rgx_apb_bridge u_apb_bridge (
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_side_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .clk_rst_n    (bridge_rst_n),
    .engine_live  (engine_live),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  rgx_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_column_n[0]),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .ctrl_enable     (ctrl_enable),
    .lane_quiet      (lane_quiet),
    .lane_idle       (west_idle),
    .lane_page_done  (west_page_done),
    .lane_page_error (west_page_error),
    .tbl_valid       (table_valid),
    .tbl_addr        (table_addr),
    .tbl_data        (table_data)
  );

  // FEEDTHROUGH
  logic         ft_south_valid;
  logic [255:0] ft_south_data;
  logic         ft_spine_valid;
  logic [255:0] ft_spine_data;

  rgx_ft_station u_ft_station0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (ft_in_valid),
    .in_data   (ft_in_data),
    .out_valid (ft_south_valid),
    .out_data  (ft_south_data)
  );

  rgx_ft_station u_ft_station1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (ft_south_valid),
    .in_data   (ft_south_data),
    .out_valid (ft_spine_valid),
    .out_data  (ft_spine_data)
  );

  rgx_ft_station u_ft_station2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (ft_spine_valid),
    .in_data   (ft_spine_data),
    .out_valid (ft_out_valid),
    .out_data  (ft_out_data)
  );

  // SCAN
  // Chains 16 to 22 belong to the top's own registers and are stitched after
  // synthesis, so their pins stay unconnected here.
  logic [6:0] unused_scan_in;

  assign unused_scan_in  = scan_in[22:16];
  assign scan_out[22:16] = '0;

  // Each lane chain enters and leaves through a register beside its port pair,
  // so in functional mode the wire to a far lane takes a whole cycle. The
  // registers add one shift cycle at each end of the chain.
  logic [15:0] scan_in_stage;
  logic [15:0] scan_out_stage;
  logic [15:0] lane_scan_out;

  always_ff @(posedge clk) begin
    scan_in_stage  <= scan_in[15:0];
    scan_out_stage <= lane_scan_out;
  end

  assign scan_out[15:0] = scan_out_stage;

  // LANES
  rgx_lane u_lane0 (
    .clk            (clk),
    .rst_n          (rst_column_n[0]),
    .in_valid       (lane_in_valid[0]),
    .in_ready       (lane_in_ready[0]),
    .in_data        (lane_in_data[0]),
    .in_last        (lane_in_last[0]),
    .out_valid      (lane_out_valid[0]),
    .out_ready      (lane_out_ready[0]),
    .out_data       (lane_out_data[0]),
    .tbl_valid      (column_tbl_valid[0]),
    .tbl_addr       (column_tbl_addr[0]),
    .tbl_data       (column_tbl_data[0]),
    .sts_idle       (lane_idle[0]),
    .sts_page_done  (lane_page_done[0]),
    .sts_page_error (lane_page_error[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in_stage[1:0]),
    .scan_out       (lane_scan_out[1:0])
  );

  rgx_lane u_lane1 (
    .clk            (clk),
    .rst_n          (rst_column_n[0]),
    .in_valid       (lane_in_valid[1]),
    .in_ready       (lane_in_ready[1]),
    .in_data        (lane_in_data[1]),
    .in_last        (lane_in_last[1]),
    .out_valid      (lane_out_valid[1]),
    .out_ready      (lane_out_ready[1]),
    .out_data       (lane_out_data[1]),
    .tbl_valid      (column_tbl_valid[0]),
    .tbl_addr       (column_tbl_addr[0]),
    .tbl_data       (column_tbl_data[0]),
    .sts_idle       (lane_idle[1]),
    .sts_page_done  (lane_page_done[1]),
    .sts_page_error (lane_page_error[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in_stage[3:2]),
    .scan_out       (lane_scan_out[3:2])
  );

  rgx_lane u_lane2 (
    .clk            (clk),
    .rst_n          (rst_column_n[1]),
    .in_valid       (lane_in_valid[2]),
    .in_ready       (lane_in_ready[2]),
    .in_data        (lane_in_data[2]),
    .in_last        (lane_in_last[2]),
    .out_valid      (lane_out_valid[2]),
    .out_ready      (lane_out_ready[2]),
    .out_data       (lane_out_data[2]),
    .tbl_valid      (column_tbl_valid[1]),
    .tbl_addr       (column_tbl_addr[1]),
    .tbl_data       (column_tbl_data[1]),
    .sts_idle       (lane_idle[2]),
    .sts_page_done  (lane_page_done[2]),
    .sts_page_error (lane_page_error[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in_stage[5:4]),
    .scan_out       (lane_scan_out[5:4])
  );

  rgx_lane u_lane3 (
    .clk            (clk),
    .rst_n          (rst_column_n[1]),
    .in_valid       (lane_in_valid[3]),
    .in_ready       (lane_in_ready[3]),
    .in_data        (lane_in_data[3]),
    .in_last        (lane_in_last[3]),
    .out_valid      (lane_out_valid[3]),
    .out_ready      (lane_out_ready[3]),
    .out_data       (lane_out_data[3]),
    .tbl_valid      (column_tbl_valid[1]),
    .tbl_addr       (column_tbl_addr[1]),
    .tbl_data       (column_tbl_data[1]),
    .sts_idle       (lane_idle[3]),
    .sts_page_done  (lane_page_done[3]),
    .sts_page_error (lane_page_error[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in_stage[7:6]),
    .scan_out       (lane_scan_out[7:6])
  );

  rgx_lane u_lane4 (
    .clk            (clk),
    .rst_n          (rst_column_n[2]),
    .in_valid       (lane_in_valid[4]),
    .in_ready       (lane_in_ready[4]),
    .in_data        (lane_in_data[4]),
    .in_last        (lane_in_last[4]),
    .out_valid      (lane_out_valid[4]),
    .out_ready      (lane_out_ready[4]),
    .out_data       (lane_out_data[4]),
    .tbl_valid      (column_tbl_valid[2]),
    .tbl_addr       (column_tbl_addr[2]),
    .tbl_data       (column_tbl_data[2]),
    .sts_idle       (lane_idle[4]),
    .sts_page_done  (lane_page_done[4]),
    .sts_page_error (lane_page_error[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in_stage[9:8]),
    .scan_out       (lane_scan_out[9:8])
  );

  rgx_lane u_lane5 (
    .clk            (clk),
    .rst_n          (rst_column_n[2]),
    .in_valid       (lane_in_valid[5]),
    .in_ready       (lane_in_ready[5]),
    .in_data        (lane_in_data[5]),
    .in_last        (lane_in_last[5]),
    .out_valid      (lane_out_valid[5]),
    .out_ready      (lane_out_ready[5]),
    .out_data       (lane_out_data[5]),
    .tbl_valid      (column_tbl_valid[2]),
    .tbl_addr       (column_tbl_addr[2]),
    .tbl_data       (column_tbl_data[2]),
    .sts_idle       (lane_idle[5]),
    .sts_page_done  (lane_page_done[5]),
    .sts_page_error (lane_page_error[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in_stage[11:10]),
    .scan_out       (lane_scan_out[11:10])
  );

  rgx_lane u_lane6 (
    .clk            (clk),
    .rst_n          (rst_column_n[3]),
    .in_valid       (lane_in_valid[6]),
    .in_ready       (lane_in_ready[6]),
    .in_data        (lane_in_data[6]),
    .in_last        (lane_in_last[6]),
    .out_valid      (lane_out_valid[6]),
    .out_ready      (lane_out_ready[6]),
    .out_data       (lane_out_data[6]),
    .tbl_valid      (column_tbl_valid[3]),
    .tbl_addr       (column_tbl_addr[3]),
    .tbl_data       (column_tbl_data[3]),
    .sts_idle       (lane_idle[6]),
    .sts_page_done  (lane_page_done[6]),
    .sts_page_error (lane_page_error[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in_stage[13:12]),
    .scan_out       (lane_scan_out[13:12])
  );

  rgx_lane u_lane7 (
    .clk            (clk),
    .rst_n          (rst_column_n[3]),
    .in_valid       (lane_in_valid[7]),
    .in_ready       (lane_in_ready[7]),
    .in_data        (lane_in_data[7]),
    .in_last        (lane_in_last[7]),
    .out_valid      (lane_out_valid[7]),
    .out_ready      (lane_out_ready[7]),
    .out_data       (lane_out_data[7]),
    .tbl_valid      (column_tbl_valid[3]),
    .tbl_addr       (column_tbl_addr[3]),
    .tbl_data       (column_tbl_data[3]),
    .sts_idle       (lane_idle[7]),
    .sts_page_done  (lane_page_done[7]),
    .sts_page_error (lane_page_error[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in_stage[15:14]),
    .scan_out       (lane_scan_out[15:14])
  );

endmodule
