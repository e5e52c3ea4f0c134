// ---------------------------------------------------------------------------
// dsp_slice.sv : one DSP slice datapath
// ---------------------------------------------------------------------------

module dsp_slice (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        tile_rst,
  input  logic [29:0] a,
  input  logic [17:0] b,
  input  logic [47:0] c,
  input  logic [26:0] d,
  input  logic [5:0]  opmode,
  input  logic [2:0]  alumode,
  input  logic [1:0]  inmode,
  input  logic        cea1,
  input  logic        cea2,
  input  logic        ceb,
  input  logic        cec,
  input  logic        ced,
  input  logic        cead,
  input  logic        cem,
  input  logic        cep,
  input  logic        cectrl,
  input  logic        rsta,
  input  logic        rstb,
  input  logic        rstc,
  input  logic        rstd,
  input  logic        rstad,
  input  logic        rstm,
  input  logic        rstp,
  input  logic        rstctrl,
  input  logic [29:0] acin,
  input  logic [17:0] bcin,
  input  logic [47:0] pcin,
  input  logic [1:0]  areg,
  input  logic        breg,
  input  logic        creg,
  input  logic        dreg,
  input  logic        adreg,
  input  logic        mreg,
  input  logic        preg,
  input  logic        a_input,
  input  logic        b_input,
  input  logic [3:0]  acout_sel,
  input  logic [1:0]  lanes,
  input  logic        pat_source,
  input  logic [47:0] pattern,
  input  logic [47:0] mask,
  output logic [29:0] acout,
  output logic [17:0] bcout,
  output logic [47:0] pcout,
  output logic [47:0] p,
  output logic        pattern_detect,
  output logic        pattern_bdetect
);

  // -------------------------------------------------------------------------
  // Bank resets and clock gates
  // -------------------------------------------------------------------------

  logic clear_a;
  logic clear_b;
  logic clear_c;
  logic clear_d;
  logic clear_ctrl;
  logic clear_ad;
  logic clear_m;
  logic clear_p;

  logic a1_clk;
  logic a2_clk;
  logic b_clk;
  logic c_clk;
  logic d_clk;
  logic ctrl_clk;
  logic ad_clk;
  logic m_clk;
  logic p_clk;
  logic ctrl_enable;

  assign clear_a = rsta | tile_rst;
  assign clear_b = rstb | tile_rst;
  assign clear_c = rstc | tile_rst;
  assign clear_d = rstd | tile_rst;
  assign clear_ctrl = rstctrl | tile_rst;
  assign clear_ad = rstad | tile_rst;
  assign clear_m = rstm | tile_rst;
  assign clear_p = rstp | tile_rst;

  clock_gate u_gate_a1 (
    .clk        (clk),
    .enable     (cea1 | clear_a),
    .test_enable(scan_en),
    .gated_clk  (a1_clk)
  );

  clock_gate u_gate_a2 (
    .clk        (clk),
    .enable     (cea2 | clear_a),
    .test_enable(scan_en),
    .gated_clk  (a2_clk)
  );

  clock_gate u_gate_b (
    .clk        (clk),
    .enable     (ceb | clear_b),
    .test_enable(scan_en),
    .gated_clk  (b_clk)
  );

  clock_gate u_gate_c (
    .clk        (clk),
    .enable     (cec | clear_c),
    .test_enable(scan_en),
    .gated_clk  (c_clk)
  );

  clock_gate u_gate_d (
    .clk        (clk),
    .enable     (ced | clear_d),
    .test_enable(scan_en),
    .gated_clk  (d_clk)
  );

  clock_gate u_gate_ctrl (
    .clk        (clk),
    .enable     (ctrl_enable),
    .test_enable(scan_en),
    .gated_clk  (ctrl_clk)
  );

  clock_gate u_gate_ad (
    .clk        (clk),
    .enable     (cead | clear_ad),
    .test_enable(scan_en),
    .gated_clk  (ad_clk)
  );

  clock_gate u_gate_m (
    .clk        (clk),
    .enable     (cem | clear_m),
    .test_enable(scan_en),
    .gated_clk  (m_clk)
  );

  clock_gate u_gate_p (
    .clk        (clk),
    .enable     (cep | clear_p),
    .test_enable(scan_en),
    .gated_clk  (p_clk)
  );

  // -------------------------------------------------------------------------
  // Input stage
  // -------------------------------------------------------------------------

  logic [29:0] a_in;
  logic [17:0] b_in;
  logic [29:0] a1_q;
  logic [29:0] a2_q;
  logic [17:0] b_q;
  logic [47:0] c_q;
  logic [26:0] d_q;
  logic [10:0] ctrl_pins;
  logic [10:0] ctrl_q;
  logic [29:0] a1_stage;
  logic [29:0] a2_stage;
  logic [17:0] b_stage;
  logic [47:0] c_stage;
  logic [26:0] d_stage;

  // Operand sources
  assign a_in = a_input ? acin : a;
  assign b_in = b_input ? bcin : b;

  // A registers
  always_ff @(posedge a1_clk) begin
    a1_q <= clear_a ? '0 : a_in;
  end

  assign a1_stage = areg[1] ? a1_q : a_in;

  always_ff @(posedge a2_clk) begin
    a2_q <= clear_a ? '0 : a1_stage;
  end

  assign a2_stage = areg != 2'd0 ? a2_q : a1_stage;

  // B, C and D registers
  always_ff @(posedge b_clk) begin
    b_q <= clear_b ? '0 : b_in;
  end

  always_ff @(posedge c_clk) begin
    c_q <= clear_c ? '0 : c;
  end

  always_ff @(posedge d_clk) begin
    d_q <= clear_d ? '0 : d;
  end

  assign b_stage = breg ? b_q : b_in;
  assign c_stage = creg ? c_q : c;
  assign d_stage = dreg ? d_q : d;

  // Mode register
  // CTRL is clocked only when a clear or a load would change its content,
  // since the modes stay fixed for long runs. The compare lies on the west
  // path to the gate enable.
  assign ctrl_pins = {inmode, alumode, opmode};
  assign ctrl_enable = clear_ctrl & (ctrl_q != '0) | cectrl & (ctrl_pins != ctrl_q);

  always_ff @(posedge ctrl_clk) begin
    ctrl_q <= clear_ctrl ? '0 : ctrl_pins;
  end

  // Cascades out
  always_comb begin
    for (int bit_index = 0; bit_index < 30; bit_index++) begin
      acout[bit_index] = acout_sel[bit_index / 8] ? a2_stage[bit_index] : a1_stage[bit_index];
    end
  end
  assign bcout = b_stage;

  // -------------------------------------------------------------------------
  // Pre-adder and multiplier
  // -------------------------------------------------------------------------

  logic [26:0] ad_next;
  logic [26:0] ad_q;
  logic [26:0] ad_stage;
  logic [47:0] m0_next;
  logic [47:0] m1_next;
  logic [47:0] m0_q;
  logic [47:0] m1_q;
  logic [47:0] m0_stage;
  logic [47:0] m1_stage;

  dsp_preadder u_preadder (
    .a     (a2_stage[26:0]),
    .d     (d_stage),
    .inmode(ctrl_q[10:9]),
    .result(ad_next)
  );

  always_ff @(posedge ad_clk) begin
    ad_q <= clear_ad ? '0 : ad_next;
  end

  assign ad_stage = adreg ? ad_q : ad_next;

  dsp_booth_multiplier u_multiplier (
    .multiplicand(ad_stage),
    .multiplier  (b_stage),
    .sum         (m0_next),
    .carry       (m1_next)
  );

  always_ff @(posedge m_clk) begin
    m0_q <= clear_m ? '0 : m0_next;
    m1_q <= clear_m ? '0 : m1_next;
  end

  assign m0_stage = mreg ? m0_q : m0_next;
  assign m1_stage = mreg ? m1_q : m1_next;

  // -------------------------------------------------------------------------
  // ALU, pattern detector and P
  // -------------------------------------------------------------------------

  logic [47:0] alu_result;
  logic [47:0] alu_base;
  logic [47:0] alu_carry;
  logic        detect_next;
  logic        bdetect_next;
  logic [47:0] p_q;
  logic        detect_q;
  logic        bdetect_q;
  logic [47:0] p_stage;

  // P feedback takes p_q rather than the bypassed stage, because with the
  // P register bypassed the feedback would close a combinational loop.
  dsp_alu u_alu (
    .product_sum  (m0_stage),
    .product_carry(m1_stage),
    .ab           ({a1_stage, b_stage}),
    .c            (c_stage),
    .p            (p_q),
    .pcin         (pcin),
    .opmode       (ctrl_q[5:0]),
    .alumode      (ctrl_q[8:6]),
    .lanes        (lanes),
    .result       (alu_result),
    .result_base  (alu_base),
    .result_carry (alu_carry)
  );

  dsp_pattern_detect u_pattern_detect (
    .result_base   (alu_base),
    .result_carry  (alu_carry),
    .pattern       (pattern),
    .c             (c_stage),
    .pattern_source(pat_source),
    .mask          (mask),
    .detect        (detect_next),
    .bdetect       (bdetect_next)
  );

  always_ff @(posedge p_clk) begin
    p_q <= clear_p ? '0 : alu_result;
    detect_q <= clear_p ? 1'b0 : detect_next;
    bdetect_q <= clear_p ? 1'b0 : bdetect_next;
  end

  assign p_stage = preg ? p_q : alu_result;

  // Outputs
  assign p = p_stage;
  assign pcout = p_stage;
  assign pattern_detect = preg ? detect_q : detect_next;
  assign pattern_bdetect = preg ? bdetect_q : bdetect_next;

endmodule
