// ---------------------------------------------------------------------------
// dsp_segment.sv : DSP column segment, tiles above a control strip
// ---------------------------------------------------------------------------
// The slice count's default, 28, or the one that the level's design
// description defines (24 in the derivative segment)
`ifndef DSP_SLICES
`define DSP_SLICES 28
`endif

module dsp_segment #(
  parameter int SLICES = `DSP_SLICES
) (
  input  logic                 clk,
  input  logic                 cfg_clk,
  input  logic                 rst_n,

  input  logic                 s_axi_aresetn,
  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  output logic [1:0]           s_axi_bresp,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  input  logic [11:0]          s_axi_araddr,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,

  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,
  input  logic                 scan_cfg_in,
  output logic                 scan_cfg_out,

  input  logic [29:0]          south_a,
  input  logic [17:0]          south_b,
  input  logic [47:0]          south_p,

  output logic [29:0]          north_a,
  output logic [17:0]          north_b,
  output logic [47:0]          north_p,

  input  logic [30*SLICES-1:0] west_a,
  input  logic [18*SLICES-1:0] west_b,
  input  logic [48*SLICES-1:0] west_c,
  input  logic [27*SLICES-1:0] west_d,
  input  logic [6*SLICES-1:0]  west_opmode,
  input  logic [3*SLICES-1:0]  west_alumode,
  input  logic [2*SLICES-1:0]  west_inmode,
  input  logic [SLICES-1:0]    west_cea1,
  input  logic [SLICES-1:0]    west_cea2,
  input  logic [SLICES-1:0]    west_ceb,
  input  logic [SLICES-1:0]    west_cec,
  input  logic [SLICES-1:0]    west_ced,
  input  logic [SLICES-1:0]    west_cead,
  input  logic [SLICES-1:0]    west_cem,
  input  logic [SLICES-1:0]    west_cep,
  input  logic [SLICES-1:0]    west_cectrl,
  input  logic [SLICES-1:0]    west_rsta,
  input  logic [SLICES-1:0]    west_rstb,
  input  logic [SLICES-1:0]    west_rstc,
  input  logic [SLICES-1:0]    west_rstd,
  input  logic [SLICES-1:0]    west_rstad,
  input  logic [SLICES-1:0]    west_rstm,
  input  logic [SLICES-1:0]    west_rstp,
  input  logic [SLICES-1:0]    west_rstctrl,

  output logic [48*SLICES-1:0] east_p,
  output logic [SLICES-1:0]    east_pattern_detect,
  output logic [SLICES-1:0]    east_pattern_bdetect
);

  localparam int TILES = SLICES / 2;

  // ---------------------------------------------------------------------------
  // Links between levels
  // ---------------------------------------------------------------------------
  // Link k enters tile k from the south. Link 0 comes from the strip and link
  // TILES leaves the top tile.
  logic [TILES:0]        rst_n_link;
  logic [TILES:0]        cfg_valid_link;
  logic [TILES:0][1:0]   cfg_op_link;
  logic [TILES:0]        cfg_broadcast_link;
  logic [TILES:0][3:0]   cfg_hops_link;
  logic [TILES:0]        cfg_slice_link;
  logic [TILES:0][2:0]   cfg_word_link;
  logic [TILES:0][3:0]   cfg_strb_link;
  logic [TILES:0][31:0]  cfg_data_link;
  logic [TILES:0]        rdata_valid_link;
  logic [TILES:0][31:0]  rdata_link;
  logic [TILES:0][47:0]  debug_link;
  logic [TILES:0][29:0]  a_link;
  logic [TILES:0][17:0]  b_link;
  logic [TILES:0][47:0]  p_link;
  logic [TILES:0][7:0]   scan_link;

  assign rdata_valid_link[TILES] = 1'b0;
  assign rdata_link[TILES]       = '0;
  assign debug_link[TILES]       = '0;

  assign north_a  = a_link[TILES];
  assign north_b  = b_link[TILES];
  assign north_p  = p_link[TILES];
  assign scan_out = scan_link[TILES];

  // ---------------------------------------------------------------------------
  // Control strip
  // ---------------------------------------------------------------------------
  dsp_strip #(
    .SLICES (SLICES)
  ) u_strip (
    .clk                 (clk),
    .cfg_clk             (cfg_clk),
    .rst_n               (rst_n),
    .s_axi_aresetn       (s_axi_aresetn),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_link[0]),
    .scan_cfg_in         (scan_cfg_in),
    .scan_cfg_out        (scan_cfg_out),
    .south_a             (south_a),
    .south_b             (south_b),
    .south_p             (south_p),
    .west_cea1           (west_cea1[0]),
    .west_rsta           (west_rsta[0]),
    .west_ceb            (west_ceb[0]),
    .west_rstb           (west_rstb[0]),
    .west_cep            (west_cep[0]),
    .west_rstp           (west_rstp[0]),
    .north_a             (a_link[0]),
    .north_b             (b_link[0]),
    .north_p             (p_link[0]),
    .north_rst_n         (rst_n_link[0]),
    .north_cfg_valid     (cfg_valid_link[0]),
    .north_cfg_op        (cfg_op_link[0]),
    .north_cfg_broadcast (cfg_broadcast_link[0]),
    .north_cfg_hops      (cfg_hops_link[0]),
    .north_cfg_slice     (cfg_slice_link[0]),
    .north_cfg_word      (cfg_word_link[0]),
    .north_cfg_strb      (cfg_strb_link[0]),
    .north_cfg_data      (cfg_data_link[0]),
    .north_rdata_valid   (rdata_valid_link[0]),
    .north_rdata         (rdata_link[0]),
    .north_debug         (debug_link[0])
  );

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < TILES; k++) begin : g_tile
    dsp_tile u_tile (
      .clk                  (clk),
      .scan_en              (scan_en),
      .scan_in              (scan_link[k]),
      .scan_out             (scan_link[k+1]),
      .south_rst_n          (rst_n_link[k]),
      .north_rst_n          (rst_n_link[k+1]),
      .south_cfg_valid      (cfg_valid_link[k]),
      .south_cfg_op         (cfg_op_link[k]),
      .south_cfg_broadcast  (cfg_broadcast_link[k]),
      .south_cfg_hops       (cfg_hops_link[k]),
      .south_cfg_slice      (cfg_slice_link[k]),
      .south_cfg_word       (cfg_word_link[k]),
      .south_cfg_strb       (cfg_strb_link[k]),
      .south_cfg_data       (cfg_data_link[k]),
      .north_cfg_valid      (cfg_valid_link[k+1]),
      .north_cfg_op         (cfg_op_link[k+1]),
      .north_cfg_broadcast  (cfg_broadcast_link[k+1]),
      .north_cfg_hops       (cfg_hops_link[k+1]),
      .north_cfg_slice      (cfg_slice_link[k+1]),
      .north_cfg_word       (cfg_word_link[k+1]),
      .north_cfg_strb       (cfg_strb_link[k+1]),
      .north_cfg_data       (cfg_data_link[k+1]),
      .north_rdata_valid    (rdata_valid_link[k+1]),
      .north_rdata          (rdata_link[k+1]),
      .south_rdata_valid    (rdata_valid_link[k]),
      .south_rdata          (rdata_link[k]),
      .north_debug          (debug_link[k+1]),
      .south_debug          (debug_link[k]),
      .south_a              (a_link[k]),
      .south_b              (b_link[k]),
      .south_p              (p_link[k]),
      .north_a              (a_link[k+1]),
      .north_b              (b_link[k+1]),
      .north_p              (p_link[k+1]),
      .west_a               (west_a[60*k +: 60]),
      .west_b               (west_b[36*k +: 36]),
      .west_c               (west_c[96*k +: 96]),
      .west_d               (west_d[54*k +: 54]),
      .west_opmode          (west_opmode[12*k +: 12]),
      .west_alumode         (west_alumode[6*k +: 6]),
      .west_inmode          (west_inmode[4*k +: 4]),
      .west_cea1            (west_cea1[2*k +: 2]),
      .west_cea2            (west_cea2[2*k +: 2]),
      .west_ceb             (west_ceb[2*k +: 2]),
      .west_cec             (west_cec[2*k +: 2]),
      .west_ced             (west_ced[2*k +: 2]),
      .west_cead            (west_cead[2*k +: 2]),
      .west_cem             (west_cem[2*k +: 2]),
      .west_cep             (west_cep[2*k +: 2]),
      .west_cectrl          (west_cectrl[2*k +: 2]),
      .west_rsta            (west_rsta[2*k +: 2]),
      .west_rstb            (west_rstb[2*k +: 2]),
      .west_rstc            (west_rstc[2*k +: 2]),
      .west_rstd            (west_rstd[2*k +: 2]),
      .west_rstad           (west_rstad[2*k +: 2]),
      .west_rstm            (west_rstm[2*k +: 2]),
      .west_rstp            (west_rstp[2*k +: 2]),
      .west_rstctrl         (west_rstctrl[2*k +: 2]),
      .east_p               (east_p[96*k +: 96]),
      .east_pattern_detect  (east_pattern_detect[2*k +: 2]),
      .east_pattern_bdetect (east_pattern_bdetect[2*k +: 2])
    );
  end

endmodule
