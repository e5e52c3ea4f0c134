// ---------------------------------------------------------------------------
// dsp_tile.sv : two-slice tile with attributes and debug chain
// ---------------------------------------------------------------------------
module dsp_tile (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        south_rst_n,
  output logic        north_rst_n,

  input  logic        south_cfg_valid,
  input  logic [1:0]  south_cfg_op,
  input  logic        south_cfg_broadcast,
  input  logic [3:0]  south_cfg_hops,
  input  logic        south_cfg_slice,
  input  logic [2:0]  south_cfg_word,
  input  logic [3:0]  south_cfg_strb,
  input  logic [31:0] south_cfg_data,

  output logic        north_cfg_valid,
  output logic [1:0]  north_cfg_op,
  output logic        north_cfg_broadcast,
  output logic [3:0]  north_cfg_hops,
  output logic        north_cfg_slice,
  output logic [2:0]  north_cfg_word,
  output logic [3:0]  north_cfg_strb,
  output logic [31:0] north_cfg_data,

  input  logic        north_rdata_valid,
  input  logic [31:0] north_rdata,
  output logic        south_rdata_valid,
  output logic [31:0] south_rdata,

  input  logic [47:0] north_debug,
  output logic [47:0] south_debug,

  input  logic [29:0] south_a,
  input  logic [17:0] south_b,
  input  logic [47:0] south_p,

  output logic [29:0] north_a,
  output logic [17:0] north_b,
  output logic [47:0] north_p,

  input  logic [59:0] west_a,
  input  logic [35:0] west_b,
  input  logic [95:0] west_c,
  input  logic [53:0] west_d,
  input  logic [11:0] west_opmode,
  input  logic [5:0]  west_alumode,
  input  logic [3:0]  west_inmode,
  input  logic [1:0]  west_cea1,
  input  logic [1:0]  west_cea2,
  input  logic [1:0]  west_ceb,
  input  logic [1:0]  west_cec,
  input  logic [1:0]  west_ced,
  input  logic [1:0]  west_cead,
  input  logic [1:0]  west_cem,
  input  logic [1:0]  west_cep,
  input  logic [1:0]  west_cectrl,
  input  logic [1:0]  west_rsta,
  input  logic [1:0]  west_rstb,
  input  logic [1:0]  west_rstc,
  input  logic [1:0]  west_rstd,
  input  logic [1:0]  west_rstad,
  input  logic [1:0]  west_rstm,
  input  logic [1:0]  west_rstp,
  input  logic [1:0]  west_rstctrl,

  output logic [95:0] east_p,
  output logic [1:0]  east_pattern_detect,
  output logic [1:0]  east_pattern_bdetect
);

  // ---------------------------------------------------------------------------
  // Reset stage
  // ---------------------------------------------------------------------------
  logic rst_stage_q;
  logic tile_rst;

  always_ff @(posedge clk) begin
    rst_stage_q <= south_rst_n;
  end

  assign tile_rst    = !rst_stage_q;
  assign north_rst_n = rst_stage_q;

  // ---------------------------------------------------------------------------
  // Configuration bus and read return
  // ---------------------------------------------------------------------------
  logic [1:0]        write_slice;
  logic [2:0]        word;
  logic [3:0]        strb;
  logic [31:0]       wdata;
  logic [1:0][31:0]  attribute_rdata;
  logic              capture;
  logic              shift;

  dsp_config_stage u_config_stage (
    .clk                 (clk),
    .scan_en             (scan_en),
    .tile_rst            (tile_rst),
    .south_cfg_valid     (south_cfg_valid),
    .south_cfg_op        (south_cfg_op),
    .south_cfg_broadcast (south_cfg_broadcast),
    .south_cfg_hops      (south_cfg_hops),
    .south_cfg_slice     (south_cfg_slice),
    .south_cfg_word      (south_cfg_word),
    .south_cfg_strb      (south_cfg_strb),
    .south_cfg_data      (south_cfg_data),
    .north_cfg_valid     (north_cfg_valid),
    .north_cfg_op        (north_cfg_op),
    .north_cfg_broadcast (north_cfg_broadcast),
    .north_cfg_hops      (north_cfg_hops),
    .north_cfg_slice     (north_cfg_slice),
    .north_cfg_word      (north_cfg_word),
    .north_cfg_strb      (north_cfg_strb),
    .north_cfg_data      (north_cfg_data),
    .north_rdata_valid   (north_rdata_valid),
    .north_rdata         (north_rdata),
    .south_rdata_valid   (south_rdata_valid),
    .south_rdata         (south_rdata),
    .write_slice         (write_slice),
    .word                (word),
    .strb                (strb),
    .wdata               (wdata),
    .slice0_rdata        (attribute_rdata[0]),
    .slice1_rdata        (attribute_rdata[1]),
    .capture             (capture),
    .shift               (shift)
  );

  // ---------------------------------------------------------------------------
  // Attributes
  // ---------------------------------------------------------------------------
  logic [1:0][1:0]   areg;
  logic [1:0]        breg;
  logic [1:0]        creg;
  logic [1:0]        dreg;
  logic [1:0]        adreg;
  logic [1:0]        mreg;
  logic [1:0]        preg;
  logic [1:0]        a_input;
  logic [1:0]        b_input;
  logic [1:0][3:0]   acout_sel;
  logic [1:0][1:0]   lanes;
  logic [1:0]        pat_source;
  logic [1:0][47:0]  pattern;
  logic [1:0][47:0]  mask;

  dsp_attributes u_attributes0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .tile_rst   (tile_rst),
    .write      (write_slice[0]),
    .word       (word),
    .strb       (strb),
    .wdata      (wdata),
    .rdata      (attribute_rdata[0]),
    .areg       (areg[0]),
    .breg       (breg[0]),
    .creg       (creg[0]),
    .dreg       (dreg[0]),
    .adreg      (adreg[0]),
    .mreg       (mreg[0]),
    .preg       (preg[0]),
    .a_input    (a_input[0]),
    .b_input    (b_input[0]),
    .acout_sel  (acout_sel[0]),
    .lanes      (lanes[0]),
    .pat_source (pat_source[0]),
    .pattern    (pattern[0]),
    .mask       (mask[0])
  );

  dsp_attributes u_attributes1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .tile_rst   (tile_rst),
    .write      (write_slice[1]),
    .word       (word),
    .strb       (strb),
    .wdata      (wdata),
    .rdata      (attribute_rdata[1]),
    .areg       (areg[1]),
    .breg       (breg[1]),
    .creg       (creg[1]),
    .dreg       (dreg[1]),
    .adreg      (adreg[1]),
    .mreg       (mreg[1]),
    .preg       (preg[1]),
    .a_input    (a_input[1]),
    .b_input    (b_input[1]),
    .acout_sel  (acout_sel[1]),
    .lanes      (lanes[1]),
    .pat_source (pat_source[1]),
    .pattern    (pattern[1]),
    .mask       (mask[1])
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  logic [29:0] acout0;
  logic [17:0] bcout0;
  logic [47:0] pcout0;

  dsp_slice u_slice0 (
    .clk             (clk),
    .scan_en         (scan_en),
    .tile_rst        (tile_rst),
    .a               (west_a[0 +: 30]),
    .b               (west_b[0 +: 18]),
    .c               (west_c[0 +: 48]),
    .d               (west_d[0 +: 27]),
    .opmode          (west_opmode[0 +: 6]),
    .alumode         (west_alumode[0 +: 3]),
    .inmode          (west_inmode[0 +: 2]),
    .cea1            (west_cea1[0]),
    .cea2            (west_cea2[0]),
    .ceb             (west_ceb[0]),
    .cec             (west_cec[0]),
    .ced             (west_ced[0]),
    .cead            (west_cead[0]),
    .cem             (west_cem[0]),
    .cep             (west_cep[0]),
    .cectrl          (west_cectrl[0]),
    .rsta            (west_rsta[0]),
    .rstb            (west_rstb[0]),
    .rstc            (west_rstc[0]),
    .rstd            (west_rstd[0]),
    .rstad           (west_rstad[0]),
    .rstm            (west_rstm[0]),
    .rstp            (west_rstp[0]),
    .rstctrl         (west_rstctrl[0]),
    .acin            (south_a),
    .bcin            (south_b),
    .pcin            (south_p),
    .areg            (areg[0]),
    .breg            (breg[0]),
    .creg            (creg[0]),
    .dreg            (dreg[0]),
    .adreg           (adreg[0]),
    .mreg            (mreg[0]),
    .preg            (preg[0]),
    .a_input         (a_input[0]),
    .b_input         (b_input[0]),
    .acout_sel       (acout_sel[0]),
    .lanes           (lanes[0]),
    .pat_source      (pat_source[0]),
    .pattern         (pattern[0]),
    .mask            (mask[0]),
    .acout           (acout0),
    .bcout           (bcout0),
    .pcout           (pcout0),
    .p               (east_p[0 +: 48]),
    .pattern_detect  (east_pattern_detect[0]),
    .pattern_bdetect (east_pattern_bdetect[0])
  );

  dsp_slice u_slice1 (
    .clk             (clk),
    .scan_en         (scan_en),
    .tile_rst        (tile_rst),
    .a               (west_a[30 +: 30]),
    .b               (west_b[18 +: 18]),
    .c               (west_c[48 +: 48]),
    .d               (west_d[27 +: 27]),
    .opmode          (west_opmode[6 +: 6]),
    .alumode         (west_alumode[3 +: 3]),
    .inmode          (west_inmode[2 +: 2]),
    .cea1            (west_cea1[1]),
    .cea2            (west_cea2[1]),
    .ceb             (west_ceb[1]),
    .cec             (west_cec[1]),
    .ced             (west_ced[1]),
    .cead            (west_cead[1]),
    .cem             (west_cem[1]),
    .cep             (west_cep[1]),
    .cectrl          (west_cectrl[1]),
    .rsta            (west_rsta[1]),
    .rstb            (west_rstb[1]),
    .rstc            (west_rstc[1]),
    .rstd            (west_rstd[1]),
    .rstad           (west_rstad[1]),
    .rstm            (west_rstm[1]),
    .rstp            (west_rstp[1]),
    .rstctrl         (west_rstctrl[1]),
    .acin            (acout0),
    .bcin            (bcout0),
    .pcin            (pcout0),
    .areg            (areg[1]),
    .breg            (breg[1]),
    .creg            (creg[1]),
    .dreg            (dreg[1]),
    .adreg           (adreg[1]),
    .mreg            (mreg[1]),
    .preg            (preg[1]),
    .a_input         (a_input[1]),
    .b_input         (b_input[1]),
    .acout_sel       (acout_sel[1]),
    .lanes           (lanes[1]),
    .pat_source      (pat_source[1]),
    .pattern         (pattern[1]),
    .mask            (mask[1]),
    .acout           (north_a),
    .bcout           (north_b),
    .pcout           (north_p),
    .p               (east_p[48 +: 48]),
    .pattern_detect  (east_pattern_detect[1]),
    .pattern_bdetect (east_pattern_bdetect[1])
  );

  // ---------------------------------------------------------------------------
  // Debug chain
  // ---------------------------------------------------------------------------
  logic [47:0] debug1;

  dsp_debug_register u_debug1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .tile_rst (tile_rst),
    .capture  (capture),
    .shift    (shift),
    .p        (east_p[48 +: 48]),
    .shift_in (north_debug),
    .debug    (debug1)
  );

  dsp_debug_register u_debug0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .tile_rst (tile_rst),
    .capture  (capture),
    .shift    (shift),
    .p        (east_p[0 +: 48]),
    .shift_in (debug1),
    .debug    (south_debug)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched after synthesis, so the RTL leaves scan_out low.
  assign scan_out = '0;

endmodule
