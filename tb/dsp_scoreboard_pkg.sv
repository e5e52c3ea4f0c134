// ---------------------------------------------------------------------------
// dsp_scoreboard_pkg.sv : cycle model of a slice for the benches
// ---------------------------------------------------------------------------
package dsp_scoreboard_pkg;

  // =========================================================================
  // Types
  // =========================================================================

  typedef struct packed {
    logic [29:0] a;
    logic [17:0] b;
    logic [47:0] c;
    logic [26:0] d;
    logic [5:0]  opmode;
    logic [2:0]  alumode;
    logic [1:0]  inmode;
    logic        cea1;
    logic        cea2;
    logic        ceb;
    logic        cec;
    logic        ced;
    logic        cead;
    logic        cem;
    logic        cep;
    logic        cectrl;
    logic        rsta;
    logic        rstb;
    logic        rstc;
    logic        rstd;
    logic        rstad;
    logic        rstm;
    logic        rstp;
    logic        rstctrl;
  } west_t;

  // Attribute words as stored: word 0 keeps bits 13:0, words 2 and 4 bits 15:0
  typedef struct packed {
    logic [13:0] config_word;
    logic [47:0] pattern;
    logic [47:0] mask;
  } attr_t;

  typedef struct packed {
    logic [29:0] a1;
    logic [29:0] a2;
    logic [17:0] b;
    logic [47:0] c;
    logic [26:0] d;
    logic [10:0] ctrl;
    logic [26:0] ad;
    logic [47:0] m;
    logic [47:0] p;
    logic        detect;
    logic        bdetect;
    logic        p_unknown;
  } state_t;

  typedef struct packed {
    logic [29:0] a_in;
    logic [17:0] b_in;
    logic [29:0] a1s;
    logic [29:0] a2s;
    logic [17:0] bs;
    logic [47:0] cs;
    logic [26:0] ds;
    logic [26:0] pre;
    logic [26:0] ads;
    logic [47:0] product;
    logic [47:0] ms;
    logic [47:0] r;
    logic        rdetect;
    logic        rbdetect;
    logic [47:0] ps;
    logic        detect;
    logic        bdetect;
    logic [29:0] acout;
    logic [17:0] bcout;
    logic        defined;
    logic        p_defined;
  } comb_t;

  localparam logic [13:0] CONFIG_RESET = 14'h00FE;

  // =========================================================================
  // Attribute fields
  // =========================================================================

  function automatic attr_t attr_reset();
    attr_t at;
    at.config_word = CONFIG_RESET;
    at.pattern = '0;
    at.mask = '0;
    return at;
  endfunction

  function automatic logic [1:0] f_areg(attr_t at);
    return at.config_word[1:0];
  endfunction

  function automatic logic f_breg(attr_t at);
    return at.config_word[2];
  endfunction

  function automatic logic f_creg(attr_t at);
    return at.config_word[3];
  endfunction

  function automatic logic f_dreg(attr_t at);
    return at.config_word[4];
  endfunction

  function automatic logic f_adreg(attr_t at);
    return at.config_word[5];
  endfunction

  function automatic logic f_mreg(attr_t at);
    return at.config_word[6];
  endfunction

  function automatic logic f_preg(attr_t at);
    return at.config_word[7];
  endfunction

  function automatic logic f_a_input(attr_t at);
    return at.config_word[8];
  endfunction

  function automatic logic f_b_input(attr_t at);
    return at.config_word[9];
  endfunction

  function automatic logic f_acout_sel(attr_t at);
    return at.config_word[10];
  endfunction

  function automatic logic [1:0] f_lanes(attr_t at);
    return at.config_word[12:11];
  endfunction

  function automatic logic f_pat_source(attr_t at);
    return at.config_word[13];
  endfunction

  // Read value of an attribute word, reserved bits zero
  function automatic logic [31:0] attr_read(attr_t at, int word);
    case (word)
      0:       return {18'd0, at.config_word};
      1:       return at.pattern[31:0];
      2:       return {16'd0, at.pattern[47:32]};
      3:       return at.mask[31:0];
      4:       return {16'd0, at.mask[47:32]};
      default: return 32'd0;
    endcase
  endfunction

  // Byte-strobed write of one attribute word
  function automatic attr_t attr_write(attr_t at, int word, logic [31:0] data, logic [3:0] strb);
    logic [31:0] merged;
    merged = attr_read(at, word);
    for (int i = 0; i < 4; i++) begin
      if (strb[i]) begin
        merged[8*i +: 8] = data[8*i +: 8];
      end
    end
    case (word)
      0:       at.config_word = merged[13:0];
      1:       at.pattern[31:0] = merged;
      2:       at.pattern[47:32] = merged[15:0];
      3:       at.mask[31:0] = merged;
      4:       at.mask[47:32] = merged[15:0];
      default: ;
    endcase
    return at;
  endfunction

  // =========================================================================
  // Datapath
  // =========================================================================

  function automatic logic [47:0] sign_extend_product(logic [26:0] ad, logic [17:0] b);
    logic signed [47:0] x;
    logic signed [47:0] y;
    x = 48'(signed'(ad));
    y = 48'(signed'(b));
    return 48'(x * y);
  endfunction

  function automatic logic [26:0] preadd(logic [1:0] inmode, logic [26:0] a, logic [26:0] d);
    case (inmode)
      2'b00:   return a;
      2'b01:   return d + a;
      2'b10:   return d - a;
      default: return d;
    endcase
  endfunction

  // Add or subtract split at lane edges; subtract is Z - (W + X)
  function automatic logic [47:0] lane_arith(logic [1:0] lanes, logic subtract,
                                             logic [47:0] z, logic [47:0] w, logic [47:0] x);
    logic [47:0] result;
    int width;
    width = (lanes == 2'b00) ? 48 : (lanes == 2'b01) ? 24 : 12;
    for (int lo = 0; lo < 48; lo += width) begin
      logic [47:0] zl;
      logic [47:0] wl;
      logic [47:0] xl;
      logic [47:0] sum;
      logic [47:0] keep;
      keep = (width == 48) ? {48{1'b1}} : ((48'd1 << width) - 48'd1);
      zl = (z >> lo) & keep;
      wl = (w >> lo) & keep;
      xl = (x >> lo) & keep;
      sum = subtract ? (zl - wl - xl) : (zl + wl + xl);
      for (int k = 0; k < width; k++) begin
        result[lo + k] = sum[k];
      end
    end
    return result;
  endfunction

  // Combinational view of one slice in one cycle. This function and
  // slice_next run for every slice in every cycle, so they are kept out of
  // line, where the simulator's build optimises them.
  function automatic comb_t slice_eval(state_t s, attr_t at, west_t w,
                                       logic [29:0] acin, logic [17:0] bcin, logic [47:0] pcin,
                                       logic pcin_known);
    /* verilator no_inline_task */
    comb_t cb;
    logic [1:0]  xsel;
    logic [1:0]  zsel;
    logic [1:0]  wsel;
    logic [2:0]  alumode;
    logic [1:0]  inmode;
    logic [47:0] xv;
    logic [47:0] zv;
    logic [47:0] wv;
    logic [47:0] feedback;
    logic [47:0] pat;
    logic [1:0]  lanes;

    xsel = s.ctrl[1:0];
    zsel = s.ctrl[3:2];
    wsel = s.ctrl[5:4];
    alumode = s.ctrl[8:6];
    inmode = s.ctrl[10:9];
    cb.defined = 1'b1;

    // Operand stages
    cb.a_in = f_a_input(at) ? acin : w.a;
    cb.b_in = f_b_input(at) ? bcin : w.b;
    cb.a1s = (f_areg(at) >= 2) ? s.a1 : cb.a_in;
    cb.a2s = (f_areg(at) >= 1) ? s.a2 : cb.a1s;
    cb.bs = f_breg(at) ? s.b : cb.b_in;
    cb.cs = f_creg(at) ? s.c : w.c;
    cb.ds = f_dreg(at) ? s.d : w.d;

    // Pre-adder and multiplier
    cb.pre = preadd(inmode, cb.a2s[26:0], cb.ds);
    cb.ads = f_adreg(at) ? s.ad : cb.pre;
    cb.product = sign_extend_product(cb.ads, cb.bs);
    cb.ms = f_mreg(at) ? s.m : cb.product;

    // ALU operands; feedback comes from the P register
    feedback = s.p;
    if ((zsel == 2'b10 || wsel == 2'b10) && (!f_preg(at) || s.p_unknown)) begin
      cb.defined = 1'b0;
    end
    if (zsel == 2'b11 && !pcin_known) begin
      cb.defined = 1'b0;
    end
    case (xsel)
      2'b01:   xv = cb.ms;
      2'b10:   xv = {cb.a1s, cb.bs};
      default: xv = '0;
    endcase
    case (zsel)
      2'b00:   zv = '0;
      2'b01:   zv = cb.cs;
      2'b10:   zv = feedback;
      default: zv = pcin;
    endcase
    case (wsel)
      2'b01:   wv = cb.cs;
      2'b10:   wv = feedback;
      default: wv = '0;
    endcase

    // ALU
    lanes = (xsel == 2'b10) ? f_lanes(at) : 2'b00;
    if (!alumode[2]) begin
      cb.r = lane_arith(lanes, alumode[0], zv, wv, xv);
    end else begin
      if (xsel == 2'b01) begin
        cb.defined = 1'b0;
      end
      case (alumode[1:0])
        2'b00:   cb.r = xv & zv;
        2'b01:   cb.r = xv | zv;
        2'b10:   cb.r = xv ^ zv;
        default: cb.r = ~(xv ^ zv);
      endcase
    end

    // Pattern detector
    pat = f_pat_source(at) ? cb.cs : at.pattern;
    cb.rdetect = (((cb.r ^ pat) & ~at.mask) == 48'd0);
    cb.rbdetect = (((cb.r ^ ~pat) & ~at.mask) == 48'd0);

    // Output stage and cascades
    cb.ps = f_preg(at) ? s.p : cb.r;
    cb.detect = f_preg(at) ? s.detect : cb.rdetect;
    cb.bdetect = f_preg(at) ? s.bdetect : cb.rbdetect;
    cb.p_defined = f_preg(at) ? !s.p_unknown : cb.defined;
    cb.acout = f_acout_sel(at) ? cb.a2s : cb.a1s;
    cb.bcout = cb.bs;
    return cb;
  endfunction

  // Register banks at the clock edge; reset wins over enable
  function automatic state_t slice_next(state_t s, comb_t cb, west_t w, logic tile_rst);
    /* verilator no_inline_task */
    state_t n;
    n = s;
    if (tile_rst) begin
      return '0;
    end
    if (w.rsta) begin
      n.a1 = '0;
      n.a2 = '0;
    end else begin
      if (w.cea1) n.a1 = cb.a_in;
      if (w.cea2) n.a2 = cb.a1s;
    end
    if (w.rstb) n.b = '0;
    else if (w.ceb) n.b = cb.b_in;
    if (w.rstc) n.c = '0;
    else if (w.cec) n.c = w.c;
    if (w.rstd) n.d = '0;
    else if (w.ced) n.d = w.d;
    if (w.rstctrl) n.ctrl = '0;
    else if (w.cectrl) n.ctrl = {w.inmode, w.alumode, w.opmode};
    if (w.rstad) n.ad = '0;
    else if (w.cead) n.ad = cb.pre;
    if (w.rstm) n.m = '0;
    else if (w.cem) n.m = cb.product;
    if (w.rstp) begin
      n.p = '0;
      n.detect = 1'b0;
      n.bdetect = 1'b0;
      n.p_unknown = 1'b0;
    end else if (w.cep) begin
      n.p = cb.r;
      n.detect = cb.rdetect;
      n.bdetect = cb.rbdetect;
      n.p_unknown = !cb.defined;
    end
    return n;
  endfunction

  // True when the edge loads P from a multiply-accumulate
  function automatic logic is_mac(state_t s, west_t w);
    return w.cep && !w.rstp && (s.ctrl[1:0] == 2'b01) && !s.ctrl[8];
  endfunction

  // =========================================================================
  // Stimulus helpers
  // =========================================================================

  function automatic logic [47:0] random48();
    return {$urandom(), $urandom()};
  endfunction

  function automatic west_t west_idle();
    return '0;
  endfunction

  // Random operands and modes; enables mostly high, resets rare
  function automatic west_t west_random(int ce_percent, int rst_percent, logic allow_feedback);
    west_t w;
    w.a = 30'($urandom());
    w.b = 18'($urandom());
    w.c = random48();
    w.d = 27'($urandom());
    w.opmode = 6'($urandom());
    w.alumode = 3'($urandom());
    w.inmode = 2'($urandom());
    if (w.opmode[1:0] == 2'b01) begin
      w.alumode[2] = 1'b0;
    end
    if (!allow_feedback) begin
      if (w.opmode[3:2] == 2'b10) w.opmode[3:2] = 2'b01;
      if (w.opmode[5:4] == 2'b10) w.opmode[5:4] = 2'b00;
    end
    w.cea1 = ($urandom_range(99) < ce_percent);
    w.cea2 = ($urandom_range(99) < ce_percent);
    w.ceb = ($urandom_range(99) < ce_percent);
    w.cec = ($urandom_range(99) < ce_percent);
    w.ced = ($urandom_range(99) < ce_percent);
    w.cead = ($urandom_range(99) < ce_percent);
    w.cem = ($urandom_range(99) < ce_percent);
    w.cep = ($urandom_range(99) < ce_percent);
    w.cectrl = ($urandom_range(99) < ce_percent);
    w.rsta = ($urandom_range(99) < rst_percent);
    w.rstb = ($urandom_range(99) < rst_percent);
    w.rstc = ($urandom_range(99) < rst_percent);
    w.rstd = ($urandom_range(99) < rst_percent);
    w.rstad = ($urandom_range(99) < rst_percent);
    w.rstm = ($urandom_range(99) < rst_percent);
    w.rstp = ($urandom_range(99) < rst_percent);
    w.rstctrl = ($urandom_range(99) < rst_percent);
    return w;
  endfunction

  function automatic logic [29:0] nonzero30();
    logic [29:0] value;
    value = 30'($urandom());
    value[26] = 1'b0;
    value[$urandom_range(20)] = 1'b1;
    return value;
  endfunction

  // Every bank enabled, no reset
  function automatic west_t west_run(logic [29:0] a, logic [17:0] b, logic [47:0] c, logic [26:0] d,
                                     logic [5:0] opmode, logic [2:0] alumode, logic [1:0] inmode);
    west_t w;
    w = '0;
    w.a = a;
    w.b = b;
    w.c = c;
    w.d = d;
    w.opmode = opmode;
    w.alumode = alumode;
    w.inmode = inmode;
    {w.cea1, w.cea2, w.ceb, w.cec, w.ced, w.cead, w.cem, w.cep, w.cectrl} = '1;
    return w;
  endfunction

  // =========================================================================
  // Sustained workload
  // =========================================================================

  localparam int WORKLOAD_TAPS     = 16;
  localparam int WORKLOAD_FILL     = 3 * WORKLOAD_TAPS + 8;
  localparam int WORKLOAD_WINDOW   = 1200;
  localparam int WORKLOAD_RECONFIG = 256;
  localparam int WORKLOAD_LANES    = 400;
  localparam int CLEAR_INTERVAL    = 16;

  // Lane configuration writes, one a slice from slice 0, by the cycle of
  // their address handshake counted from the start of the reconfiguration
  localparam int LANE_WRITE_FIRST   = 4;
  localparam int LANE_WRITE_SPACING = 8;

  localparam logic [13:0] CONFIG_FIR_FIRST = CONFIG_RESET | 14'h0400;
  localparam logic [13:0] CONFIG_FIR       = CONFIG_RESET | 14'h0500;
  localparam logic [13:0] CONFIG_LANE      = CONFIG_RESET | 14'h1000;

  // Tap coefficients come from an integer hash of the tap index rather
  // than $urandom, so both benches and every gate-level start use one set
  function automatic logic [17:0] fir_coefficient(int tap);
    logic [31:0] x;
    x = 32'(tap) * 32'h9E37_79B9 + 32'h2545_F491;
    x = (x ^ (x >> 16)) * 32'h7FEB_352D;
    x = (x ^ (x >> 15)) * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x[17:0];
  endfunction

  function automatic west_t west_fir(logic [17:0] coefficient);
    return west_run(30'($urandom()), coefficient, random48(), 27'($urandom()), 6'b001101, 3'b000, 2'b00);
  endfunction

  // A clear restarts the sum from the product (Z = 0)
  function automatic west_t west_accumulate(logic clear);
    return west_run(nonzero30(), 18'($urandom()) | 18'd1, random48(), 27'($urandom()),
                    clear ? 6'b000001 : 6'b001001, 3'b000, 2'b00);
  endfunction

  function automatic west_t west_lane();
    logic [1:0] wsel;
    wsel = $urandom_range(1) ? 2'b01 : 2'b00;
    return west_run(30'($urandom()), 18'($urandom()), random48(), 27'($urandom()),
                    {wsel, 2'b01, 2'b10}, {2'b00, 1'($urandom())}, 2'b00);
  endfunction

  // Vector line layout of the model's replay files (bits 246:0)
  function automatic west_t west_from_vector(logic [247:0] line);
    west_t w;
    w.a = line[29:0];
    w.b = line[47:30];
    w.c = line[95:48];
    w.d = line[122:96];
    w.opmode = line[128:123];
    w.alumode = line[131:129];
    w.inmode = line[133:132];
    w.cea1 = line[134];
    w.cea2 = line[135];
    w.ceb = line[136];
    w.cec = line[137];
    w.ced = line[138];
    w.cead = line[139];
    w.cem = line[140];
    w.cep = line[141];
    w.cectrl = line[142];
    w.rsta = line[143];
    w.rstb = line[144];
    w.rstc = line[145];
    w.rstd = line[146];
    w.rstad = line[147];
    w.rstm = line[148];
    w.rstp = line[149];
    w.rstctrl = line[150];
    return w;
  endfunction

endpackage
