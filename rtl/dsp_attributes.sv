// ---------------------------------------------------------------------------
// dsp_attributes.sv : attribute words of one slice
// ---------------------------------------------------------------------------
module dsp_attributes (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        tile_rst,
  input  logic        write,
  input  logic [2:0]  word,
  input  logic [3:0]  strb,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic [1:0]  areg,
  output logic        breg,
  output logic        creg,
  output logic        dreg,
  output logic        adreg,
  output logic        mreg,
  output logic        preg,
  output logic        a_input,
  output logic        b_input,
  output logic [3:0]  acout_sel,
  output logic [1:0]  lanes,
  output logic        pat_source,
  output logic [47:0] pattern,
  output logic [47:0] mask
);

  // Rated configuration: AREG 2, every other depth 1
  localparam logic [13:0] CONFIG_RESET = 14'h00fe;

  logic [13:0] config_q;
  logic [47:0] pattern_q;
  logic [47:0] mask_q;

  function automatic logic [31:0] merge_word(
    input logic [31:0] current,
    input logic [31:0] data,
    input logic [3:0]  enable
  );
    for (int i = 0; i < 4; i++) begin
      merge_word[8*i +: 8] = enable[i] ? data[8*i +: 8] : current[8*i +: 8];
    end
  endfunction

  function automatic logic [15:0] merge_half(
    input logic [15:0] current,
    input logic [15:0] data,
    input logic [1:0]  enable
  );
    merge_half[7:0]  = enable[0] ? data[7:0] : current[7:0];
    merge_half[15:8] = enable[1] ? data[15:8] : current[15:8];
  endfunction

  // ---------------------------------------------------------------------------
  // Word enables and merged data
  // ---------------------------------------------------------------------------
  logic [4:0]  write_word;
  logic [13:0] config_next;
  logic [31:0] pattern_low_next;
  logic [15:0] pattern_high_next;
  logic [31:0] mask_low_next;
  logic [15:0] mask_high_next;

  always_comb begin
    for (int w = 0; w < 5; w++) begin
      write_word[w] = write && (word == 3'(w));
    end
  end

  assign config_next[7:0]  = strb[0] ? wdata[7:0] : config_q[7:0];
  assign config_next[13:8] = strb[1] ? wdata[13:8] : config_q[13:8];
  assign pattern_low_next  = merge_word(pattern_q[31:0], wdata, strb);
  assign pattern_high_next = merge_half(pattern_q[47:32], wdata[15:0], strb[1:0]);
  assign mask_low_next     = merge_word(mask_q[31:0], wdata, strb);
  assign mask_high_next    = merge_half(mask_q[47:32], wdata[15:0], strb[1:0]);

  // ---------------------------------------------------------------------------
  // Word 0, configuration
  // ---------------------------------------------------------------------------
  logic config_clk;

  clock_gate u_gate_config (
    .clk         (clk),
    .enable      (write_word[0] | tile_rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (tile_rst) begin
      config_q <= CONFIG_RESET;
    end else begin
      config_q <= config_next;
    end
  end

  // The ACOUT select drives all 30 cascade multiplexer bits, so four copies
  // of its bit each serve a quarter of them. Each copy is a module of its
  // own so that synthesis keeps it apart from the others.
  for (genvar copy = 0; copy < 4; copy++) begin : g_acout_sel
    dsp_attribute_copy #(
      .RESET (CONFIG_RESET[10])
    ) u_copy (
      .clk      (config_clk),
      .tile_rst (tile_rst),
      .d        (config_next[10]),
      .q        (acout_sel[copy])
    );
  end

  // ---------------------------------------------------------------------------
  // Words 1 and 2, pattern
  // ---------------------------------------------------------------------------
  logic pattern_low_clk;
  logic pattern_high_clk;

  clock_gate u_gate_pattern_low (
    .clk         (clk),
    .enable      (write_word[1] | tile_rst),
    .test_enable (scan_en),
    .gated_clk   (pattern_low_clk)
  );

  clock_gate u_gate_pattern_high (
    .clk         (clk),
    .enable      (write_word[2] | tile_rst),
    .test_enable (scan_en),
    .gated_clk   (pattern_high_clk)
  );

  always_ff @(posedge pattern_low_clk) begin
    if (tile_rst) begin
      pattern_q[31:0] <= '0;
    end else begin
      pattern_q[31:0] <= pattern_low_next;
    end
  end

  always_ff @(posedge pattern_high_clk) begin
    if (tile_rst) begin
      pattern_q[47:32] <= '0;
    end else begin
      pattern_q[47:32] <= pattern_high_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Words 3 and 4, mask
  // ---------------------------------------------------------------------------
  logic mask_low_clk;
  logic mask_high_clk;

  clock_gate u_gate_mask_low (
    .clk         (clk),
    .enable      (write_word[3] | tile_rst),
    .test_enable (scan_en),
    .gated_clk   (mask_low_clk)
  );

  clock_gate u_gate_mask_high (
    .clk         (clk),
    .enable      (write_word[4] | tile_rst),
    .test_enable (scan_en),
    .gated_clk   (mask_high_clk)
  );

  always_ff @(posedge mask_low_clk) begin
    if (tile_rst) begin
      mask_q[31:0] <= '0;
    end else begin
      mask_q[31:0] <= mask_low_next;
    end
  end

  always_ff @(posedge mask_high_clk) begin
    if (tile_rst) begin
      mask_q[47:32] <= '0;
    end else begin
      mask_q[47:32] <= mask_high_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------
  always_comb begin
    case (word)
      3'd0:    rdata = {18'b0, config_q};
      3'd1:    rdata = pattern_q[31:0];
      3'd2:    rdata = {16'b0, pattern_q[47:32]};
      3'd3:    rdata = mask_q[31:0];
      3'd4:    rdata = {16'b0, mask_q[47:32]};
      default: rdata = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Fields
  // ---------------------------------------------------------------------------
  assign areg       = config_q[1:0];
  assign breg       = config_q[2];
  assign creg       = config_q[3];
  assign dreg       = config_q[4];
  assign adreg      = config_q[5];
  assign mreg       = config_q[6];
  assign preg       = config_q[7];
  assign a_input    = config_q[8];
  assign b_input    = config_q[9];
  assign lanes      = config_q[12:11];
  assign pat_source = config_q[13];
  assign pattern    = pattern_q;
  assign mask       = mask_q;

endmodule

// ---------------------------------------------------------------------------
// Copy of one attribute bit
// ---------------------------------------------------------------------------
module dsp_attribute_copy #(
  parameter logic RESET = 1'b0
) (
  input  logic clk,
  input  logic tile_rst,
  input  logic d,
  output logic q
);

  logic copy_q;

  always_ff @(posedge clk) begin
    if (tile_rst) begin
      copy_q <= RESET;
    end else begin
      copy_q <= d;
    end
  end

  assign q = copy_q;

endmodule
