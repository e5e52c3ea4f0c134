// ---------------------------------------------------------------------------
// segment_tb.sv : self-checking testbench of the DSP column segment
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

// Slice count, from the define that also sets the design's default
`ifndef DSP_SLICES
`define DSP_SLICES 28
`endif

module segment_tb;
  import dsp_scoreboard_pkg::*;

  localparam int SLICES = `DSP_SLICES;
  localparam int TILES = SLICES / 2;
  localparam int TOP = SLICES - 1;
  localparam int SETTLE = 2 * TILES + 12;
  localparam int HISTORY = 512;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ADDR_ID = 12'h800;
  localparam logic [11:0] ADDR_SIZE = 12'h804;
  localparam logic [11:0] ADDR_DEBUG_CTRL = 12'h808;
  localparam logic [11:0] ADDR_BOUNDARY = 12'h80C;
  localparam logic [11:0] ADDR_CHAIN_LO = 12'h810;
  localparam logic [11:0] ADDR_CHAIN_HI = 12'h814;
  localparam logic [31:0] ID_VALUE = 32'h4453_5001;

  // Operating modes of a slice's west stimulus
  typedef enum int {
    ST_IDLE,
    ST_RANDOM,
    ST_FIR,
    ST_ACC,
    ST_LANE,
    ST_CASCADE,
    ST_COUNT,
    ST_CHAIN,
    ST_COMPARE,
    ST_REPLAY
  } stim_e;

  // =========================================================================
  // Clocks and run control
  // =========================================================================

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic s_axi_aresetn;

  int period_ps;
  string test_name;
  int unsigned seed;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_limit;
  event test_step;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    if (errors >= 200) begin
      $display("BENCH FAIL too many errors in test %s", test_name);
      $finish;
    end
  endtask

  // Test thread step, from one falling edge of clk to the next. The drive
  // of the cycle follows each step, so the step's settings apply at once.
  task automatic tick();
    -> test_step;
    #(period_ps);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  task automatic wait_cfg_edge();
    do begin
      tick();
    end while (!cfg_clk);
  endtask

  // =========================================================================
  // Device under test
  // =========================================================================

  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        scan_cfg_in;
  logic        scan_cfg_out;

  logic [29:0] south_a;
  logic [17:0] south_b;
  logic [47:0] south_p;
  logic [29:0] north_a;
  logic [17:0] north_b;
  logic [47:0] north_p;

  logic [30*SLICES-1:0] west_a;
  logic [18*SLICES-1:0] west_b;
  logic [48*SLICES-1:0] west_c;
  logic [27*SLICES-1:0] west_d;
  logic [6*SLICES-1:0]  west_opmode;
  logic [3*SLICES-1:0]  west_alumode;
  logic [2*SLICES-1:0]  west_inmode;
  logic [SLICES-1:0]    west_cea1;
  logic [SLICES-1:0]    west_cea2;
  logic [SLICES-1:0]    west_ceb;
  logic [SLICES-1:0]    west_cec;
  logic [SLICES-1:0]    west_ced;
  logic [SLICES-1:0]    west_cead;
  logic [SLICES-1:0]    west_cem;
  logic [SLICES-1:0]    west_cep;
  logic [SLICES-1:0]    west_cectrl;
  logic [SLICES-1:0]    west_rsta;
  logic [SLICES-1:0]    west_rstb;
  logic [SLICES-1:0]    west_rstc;
  logic [SLICES-1:0]    west_rstd;
  logic [SLICES-1:0]    west_rstad;
  logic [SLICES-1:0]    west_rstm;
  logic [SLICES-1:0]    west_rstp;
  logic [SLICES-1:0]    west_rstctrl;

  logic [48*SLICES-1:0] east_p;
  logic [SLICES-1:0]    east_pattern_detect;
  logic [SLICES-1:0]    east_pattern_bdetect;

  dsp_segment dut (
    .clk                  (clk),
    .cfg_clk              (cfg_clk),
    .rst_n                (rst_n),
    .s_axi_aresetn        (s_axi_aresetn),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .scan_cfg_in          (scan_cfg_in),
    .scan_cfg_out         (scan_cfg_out),
    .south_a              (south_a),
    .south_b              (south_b),
    .south_p              (south_p),
    .north_a              (north_a),
    .north_b              (north_b),
    .north_p              (north_p),
    .west_a               (west_a),
    .west_b               (west_b),
    .west_c               (west_c),
    .west_d               (west_d),
    .west_opmode          (west_opmode),
    .west_alumode         (west_alumode),
    .west_inmode          (west_inmode),
    .west_cea1            (west_cea1),
    .west_cea2            (west_cea2),
    .west_ceb             (west_ceb),
    .west_cec             (west_cec),
    .west_ced             (west_ced),
    .west_cead            (west_cead),
    .west_cem             (west_cem),
    .west_cep             (west_cep),
    .west_cectrl          (west_cectrl),
    .west_rsta            (west_rsta),
    .west_rstb            (west_rstb),
    .west_rstc            (west_rstc),
    .west_rstd            (west_rstd),
    .west_rstad           (west_rstad),
    .west_rstm            (west_rstm),
    .west_rstp            (west_rstp),
    .west_rstctrl         (west_rstctrl),
    .east_p               (east_p),
    .east_pattern_detect  (east_pattern_detect),
    .east_pattern_bdetect (east_pattern_bdetect)
  );

  // =========================================================================
  // Scoreboard state
  // =========================================================================

  state_t model_state [SLICES];
  attr_t  model_attr [SLICES];
  attr_t  shadow_attr [SLICES];
  west_t  west_now [SLICES];
  comb_t  comb_now [SLICES];
  logic   mac_loaded [SLICES];

  logic [29:0] bnd_a;
  logic [17:0] bnd_b;
  logic [47:0] bnd_p;
  logic [2:0]  boundary_model;
  logic [2:0]  boundary_shadow;

  // rst_n pin value of the last cycles, bit 0 the cycle that just ended
  logic [63:0] rst_history;

  stim_e       mode [SLICES];
  logic        check_slice [SLICES];
  logic        flush_slice [SLICES];
  logic        check_on;
  logic        check_north;
  int          ce_percent;
  int          rst_percent;
  logic        south_random;
  logic [17:0] coefficient [SLICES];
  logic [47:0] increment [SLICES];
  int          clear_interval;

  // Counted window
  logic        counting;
  longint      macs_checked;
  longint      window_cycles;
  longint      checked_outputs;

  // Golden FIR history of slice 0's samples and the boundary's sums
  logic [29:0] sample_history [HISTORY];
  logic [47:0] south_p_history [HISTORY];
  logic [47:0] p_history [HISTORY][SLICES];
  int          fir_taps;
  logic        fir_check;
  longint      fir_checked;

  // Ideal chain across the boundary: the segment below, the boundary and
  // slice 0 stall and clear together
  logic        chain_on;
  logic        chain_check;
  logic        chain_enable;
  logic        chain_clear;
  int          chain_percent;
  logic [29:0] below_a;
  logic [17:0] below_b;
  logic [47:0] below_p;
  logic [29:0] ideal_bnd_a;
  logic [17:0] ideal_bnd_b;
  logic [47:0] ideal_bnd_p;
  logic [29:0] ideal_a1;
  logic [17:0] ideal_b;
  logic [47:0] ideal_p;
  longint      chain_checked;
  longint      chain_differs;

  // Vector replay
  logic [247:0] replay_line;
  logic [51:0]  replay_expect;
  int           replay_case;
  int           replay_index;
  logic         replay_active;
  longint       replay_checked;

  // Strip or any tile in reset during the previous cycle
  function automatic logic core_reset_before();
    logic result;
    result = 1'b0;
    for (int k = 1; k <= TILES + 1; k++) begin
      if (!rst_history[k]) result = 1'b1;
    end
    return result;
  endfunction

  // =========================================================================
  // Model step at the rising edge of clk
  // =========================================================================

  task automatic model_step();
    logic strip_reset;
    for (int i = 0; i < SLICES; i++) begin
      logic tile_reset;
      tile_reset = !rst_history[i / 2 + 1];
      mac_loaded[i] = !tile_reset && is_mac(model_state[i], west_now[i]) && comb_now[i].defined;
      model_state[i] = slice_next(model_state[i], comb_now[i], west_now[i], tile_reset);
      if (tile_reset) begin
        model_attr[i] = attr_reset();
      end
    end

    strip_reset = !rst_history[0];
    if (strip_reset) begin
      bnd_a = '0;
      bnd_b = '0;
      bnd_p = '0;
      boundary_model = '0;
    end else begin
      if (boundary_model[0]) bnd_a = south_a;
      else if (west_now[0].rsta) bnd_a = '0;
      else if (west_now[0].cea1) bnd_a = south_a;
      if (boundary_model[1]) bnd_b = south_b;
      else if (west_now[0].rstb) bnd_b = '0;
      else if (west_now[0].ceb) bnd_b = south_b;
      if (boundary_model[2]) bnd_p = south_p;
      else if (west_now[0].rstp) bnd_p = '0;
      else if (west_now[0].cep) bnd_p = south_p;
    end

    if (chain_on) begin
      if (chain_clear) begin
        ideal_p = '0;
        ideal_a1 = '0;
        ideal_b = '0;
        ideal_bnd_a = '0;
        ideal_bnd_b = '0;
        ideal_bnd_p = '0;
        below_a = '0;
        below_b = '0;
        below_p = '0;
      end else if (chain_enable) begin
        ideal_p = ideal_bnd_p + {ideal_a1, ideal_b};
        ideal_a1 = ideal_bnd_a;
        ideal_b = ideal_bnd_b;
        ideal_bnd_a = below_a;
        ideal_bnd_b = below_b;
        ideal_bnd_p = below_p;
        below_a = 30'($urandom());
        below_b = 18'($urandom());
        below_p = random48();
      end
    end

    rst_history = {rst_history[62:0], rst_n};
  endtask

  // Combinational view of every slice for the cycle just driven
  task automatic model_eval();
    for (int i = 0; i < SLICES; i++) begin
      if (i == 0) begin
        comb_now[i] = slice_eval(model_state[i], model_attr[i], west_now[i], bnd_a, bnd_b, bnd_p, 1'b1);
      end else begin
        comb_now[i] = slice_eval(model_state[i], model_attr[i], west_now[i],
                                 comb_now[i-1].acout, comb_now[i-1].bcout, comb_now[i-1].ps,
                                 comb_now[i-1].p_defined);
      end
    end
  endtask

  // =========================================================================
  // West and south stimulus
  // =========================================================================

  function automatic west_t stimulus(int i);
    west_t w;
    if (flush_slice[i]) begin
      w = west_idle();
      {w.rsta, w.rstb, w.rstc, w.rstd, w.rstad, w.rstm, w.rstp, w.rstctrl} = '1;
      return w;
    end
    case (mode[i])
      ST_RANDOM: begin
        w = west_random(ce_percent, rst_percent, f_preg(model_attr[i]));
      end
      ST_FIR: begin
        w = west_fir(coefficient[i]);
      end
      ST_ACC: begin
        w = west_accumulate(((cycle + i) % clear_interval) == 0);
      end
      ST_LANE: begin
        w = west_lane();
      end
      ST_CASCADE: begin
        w = west_run(30'($urandom()), 18'($urandom()), random48(), 27'($urandom()),
                     6'b001101, {2'b00, 1'($urandom())}, 2'($urandom()));
        w.cea1 = ($urandom_range(99) < ce_percent);
        w.cea2 = ($urandom_range(99) < ce_percent);
        w.ceb = ($urandom_range(99) < ce_percent);
        w.cep = ($urandom_range(99) < ce_percent);
        w.rsta = ($urandom_range(99) < rst_percent);
        w.rstb = ($urandom_range(99) < rst_percent);
        w.rstp = ($urandom_range(99) < rst_percent);
      end
      ST_COUNT: begin
        if (f_preg(model_attr[i])) begin
          w = west_run(30'(increment[i]), 18'd1, random48(), 27'd0, 6'b001001, 3'b000, 2'b00);
        end else begin
          w = west_run(nonzero30(), 18'($urandom()) | 18'd1, random48(), 27'd0, 6'b000101, 3'b000, 2'b00);
        end
      end
      ST_CHAIN: begin
        w = west_run(30'($urandom()), 18'($urandom()), random48(), 27'($urandom()),
                     6'b001110, 3'b000, 2'b00);
        {w.cea1, w.cea2, w.ceb, w.cec, w.ced, w.cead, w.cem, w.cep} = {8{chain_enable}};
        {w.rsta, w.rstb, w.rstp} = {3{chain_clear}};
      end
      ST_COMPARE: begin
        logic [47:0] operand;
        logic [47:0] flip;
        operand = random48();
        flip = 48'd1 << ((cycle / 4 + i) % 48);
        case (cycle % 4)
          0:       flip = '0;
          2:       flip = '1;
          3:       flip = ~flip;
          default: ;
        endcase
        w = west_run(operand[47:18], operand[17:0], operand ^ flip, 27'($urandom()),
                     6'b000010, 3'b000, 2'($urandom()));
      end
      ST_REPLAY: begin
        w = west_from_vector(replay_line);
      end
      default: begin
        w = west_idle();
      end
    endcase
    return w;
  endfunction

  task automatic drive_cycle();
    chain_enable = ($urandom_range(99) < chain_percent);
    chain_clear = ($urandom_range(99) < rst_percent);
    for (int i = 0; i < SLICES; i++) begin
      west_t w;
      w = stimulus(i);
      west_now[i] = w;
      west_a[30*i +: 30] = w.a;
      west_b[18*i +: 18] = w.b;
      west_c[48*i +: 48] = w.c;
      west_d[27*i +: 27] = w.d;
      west_opmode[6*i +: 6] = w.opmode;
      west_alumode[3*i +: 3] = w.alumode;
      west_inmode[2*i +: 2] = w.inmode;
      west_cea1[i] = w.cea1;
      west_cea2[i] = w.cea2;
      west_ceb[i] = w.ceb;
      west_cec[i] = w.cec;
      west_ced[i] = w.ced;
      west_cead[i] = w.cead;
      west_cem[i] = w.cem;
      west_cep[i] = w.cep;
      west_cectrl[i] = w.cectrl;
      west_rsta[i] = w.rsta;
      west_rstb[i] = w.rstb;
      west_rstc[i] = w.rstc;
      west_rstd[i] = w.rstd;
      west_rstad[i] = w.rstad;
      west_rstm[i] = w.rstm;
      west_rstp[i] = w.rstp;
      west_rstctrl[i] = w.rstctrl;
    end
    if (mode[0] == ST_REPLAY) begin
      south_a = replay_line[180:151];
      south_b = replay_line[198:181];
      south_p = replay_line[246:199];
    end else if (chain_on) begin
      south_a = below_a;
      south_b = below_b;
      south_p = below_p;
    end else if (south_random) begin
      south_a = 30'($urandom());
      south_b = 18'($urandom());
      south_p = random48();
    end
    sample_history[cycle % HISTORY] = west_a[29:0];
    south_p_history[cycle % HISTORY] = south_p;
  endtask

  // =========================================================================
  // Output checks at the falling edge of clk
  // =========================================================================

  function automatic logic [47:0] fir_expected(longint n);
    logic [47:0] sum;
    sum = south_p_history[(n - fir_taps - 1) % HISTORY];
    for (int k = 0; k < fir_taps; k++) begin
      logic [29:0] x;
      x = sample_history[(n - 4 - fir_taps - k) % HISTORY];
      sum = sum + sign_extend_product(x[26:0], coefficient[k]);
    end
    return sum;
  endfunction

  task automatic check_cycle();
    for (int i = 0; i < SLICES; i++) begin
      p_history[cycle % HISTORY][i] = comb_now[i].ps;
    end
    if (!check_on) begin
      return;
    end

    for (int i = 0; i < SLICES; i++) begin
      logic [47:0] p;
      logic detect;
      logic bdetect;
      p = east_p[48*i +: 48];
      detect = east_pattern_detect[i];
      bdetect = east_pattern_bdetect[i];
      if (!check_slice[i] || !comb_now[i].p_defined) begin
        continue;
      end
      checked_outputs++;
      if (p !== comb_now[i].ps || detect !== comb_now[i].detect || bdetect !== comb_now[i].bdetect) begin
        fail($sformatf("slice %0d east_p %h detect %b bdetect %b, expected %h %b %b",
                       i, p, detect, bdetect, comb_now[i].ps, comb_now[i].detect, comb_now[i].bdetect));
      end else if (counting && mac_loaded[i] && f_preg(model_attr[i])) begin
        macs_checked++;
      end
    end

    if (check_north) begin
      if (north_a !== comb_now[TOP].acout || north_b !== comb_now[TOP].bcout) begin
        fail($sformatf("north_a %h north_b %h, expected %h %h",
                       north_a, north_b, comb_now[TOP].acout, comb_now[TOP].bcout));
      end
      if (comb_now[TOP].p_defined && north_p !== comb_now[TOP].ps) begin
        fail($sformatf("north_p %h, expected %h", north_p, comb_now[TOP].ps));
      end
    end

    if (fir_check) begin
      logic [47:0] expected;
      expected = fir_expected(cycle);
      fir_checked++;
      if (east_p[48*(fir_taps-1) +: 48] !== expected) begin
        fail($sformatf("FIR output of slice %0d is %h, convolution gives %h",
                       fir_taps - 1, east_p[48*(fir_taps-1) +: 48], expected));
      end
    end

    if (chain_check) begin
      chain_checked++;
      if (east_p[47:0] !== ideal_p) begin
        chain_differs++;
        if (boundary_model == 3'b000) begin
          fail($sformatf("chain across the boundary: slice 0 gives %h, the stalled chain gives %h",
                         east_p[47:0], ideal_p));
        end
      end
    end

    if (counting) begin
      window_cycles++;
    end

    if (replay_active) begin
      logic [51:0] seen;
      logic [51:0] predicted;
      seen = {2'b00, east_pattern_bdetect[0], east_pattern_detect[0], east_p[47:0]};
      predicted = {2'b00, comb_now[0].bdetect, comb_now[0].detect, comb_now[0].ps};
      replay_checked++;
      if (seen !== replay_expect) begin
        fail($sformatf("vector replay case %0d line %0d: slice 0 gives %h, vector expects %h", replay_case, replay_index, seen, replay_expect));
      end
      if (comb_now[0].p_defined && predicted !== replay_expect) begin
        fail($sformatf("vector replay case %0d line %0d: scoreboard predicts %h, vector expects %h", replay_case, replay_index, predicted, replay_expect));
      end
    end
  endtask

  // Outputs are sampled at the rising edge, before any register loads. The
  // edge check, the test thread and the drive share the two clock edges,
  // because each further point in a cycle costs a whole evaluation of the
  // design.
  task automatic edge_step();
    check_cycle();
    if (cycle % 2 == 0) begin
      aresetn_at_edge = s_axi_aresetn;
    end
    model_step();
    cycle++;
    if (cycle >= watchdog_limit) begin
      $display("BENCH FAIL watchdog expired at cycle %0d in test %s", cycle, test_name);
      $finish;
    end
  endtask

  task automatic start_clocks();
    real period_ns;
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    watchdog_limit = 200000;
    clk = 1'b0;
    cfg_clk = 1'b0;
    fork
      forever begin
        #(period_ps / 2);
        clk = 1'b1;
        cfg_clk = !cfg_clk;
        #(period_ps - period_ps / 2);
        clk = 1'b0;
      end
      begin
        #(period_ps / 2);
        forever begin
          edge_step();
          #(period_ps);
        end
      end
      // Cycle 0 stays undriven, whether or not this process waits before
      // the test thread's first step
      forever begin
        @(test_step);
        if (cycle > 0) begin
          drive_cycle();
          model_eval();
          if (cfg_clk) begin
            master_tick();
          end
        end
      end
    join_none
  endtask

  // =========================================================================
  // AXI4-Lite master
  // =========================================================================

  localparam int TXN_MAX = 2048;

  logic        txn_write [TXN_MAX];
  logic [11:0] txn_addr [TXN_MAX];
  logic [31:0] txn_data [TXN_MAX];
  logic [3:0]  txn_strb [TXN_MAX];
  int          txn_w_delay [TXN_MAX];
  logic [1:0]  txn_resp [TXN_MAX];
  logic [31:0] txn_rdata [TXN_MAX];
  logic        txn_done [TXN_MAX];
  logic        txn_dropped [TXN_MAX];
  longint      txn_accept_cycle [TXN_MAX];
  longint      txn_resp_cycle [TXN_MAX];
  longint      txn_valid_cycle [TXN_MAX];
  int          txn_count;
  int          write_queue [$];
  int          read_queue [$];

  int          wr_active;
  int          wr_pending;
  int          rd_active;
  int          rd_pending;
  int          aw_cycles;
  logic        eager;
  logic        bready_stall;
  logic        rready_stall;
  logic        awready_seen;
  logic        wready_seen;
  logic        arready_seen;
  logic        bvalid_seen;
  logic        rvalid_seen;
  logic [1:0]  bresp_seen;
  logic [1:0]  rresp_seen;
  logic [31:0] rdata_seen;
  logic        aresetn_at_edge;
  logic        core_reset_seen;
  longint      last_accept_cycle;

  function automatic int axi_submit(input logic write, input logic [11:0] addr,
                                    input logic [31:0] data, input logic [3:0] strb);
    int id;
    id = txn_count % TXN_MAX;
    txn_count++;
    txn_write[id] = write;
    txn_addr[id] = addr;
    txn_data[id] = data;
    txn_strb[id] = strb;
    txn_w_delay[id] = 0;
    txn_done[id] = 1'b0;
    txn_dropped[id] = 1'b0;
    txn_resp[id] = 2'bxx;
    txn_valid_cycle[id] = -1;
    txn_rdata[id] = 'x;
    if (write) write_queue.push_back(id);
    else read_queue.push_back(id);
    return id;
  endfunction

  task automatic master_tick();
    logic        awready_now;
    logic        wready_now;
    logic        arready_now;
    logic        bvalid_now;
    logic        rvalid_now;
    logic [1:0]  bresp_now;
    logic [1:0]  rresp_now;
    logic [31:0] rdata_now;

    // Reset of the configuration domain drops every transaction
    if (!aresetn_at_edge) begin
      if (wr_active >= 0) begin
        txn_dropped[wr_active] = 1'b1;
        txn_done[wr_active] = 1'b1;
      end
      if (wr_pending >= 0) begin
        txn_dropped[wr_pending] = 1'b1;
        txn_done[wr_pending] = 1'b1;
      end
      if (rd_active >= 0) begin
        txn_dropped[rd_active] = 1'b1;
        txn_done[rd_active] = 1'b1;
      end
      if (rd_pending >= 0) begin
        txn_dropped[rd_pending] = 1'b1;
        txn_done[rd_pending] = 1'b1;
      end
      wr_active = -1;
      wr_pending = -1;
      rd_active = -1;
      rd_pending = -1;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("AXI outputs active in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      awready_seen = 1'b0;
      wready_seen = 1'b0;
      arready_seen = 1'b0;
      bvalid_seen = 1'b0;
      rvalid_seen = 1'b0;
      return;
    end

    // Handshakes at the edge just passed
    if (wr_active >= 0 && s_axi_awvalid && awready_seen) begin
      if (!s_axi_wvalid || !wready_seen) begin
        fail("AWREADY accepted an address without its data");
      end
      if (wr_pending >= 0 || rd_pending >= 0) begin
        fail("write accepted while another transaction is outstanding");
      end
      wr_pending = wr_active;
      wr_active = -1;
      txn_accept_cycle[wr_pending] = cycle;
      last_accept_cycle = cycle;
    end else if (wr_active >= 0 && (awready_seen || wready_seen)) begin
      fail("AWREADY or WREADY high before both valids");
    end
    if (rd_active >= 0 && s_axi_arvalid && arready_seen) begin
      if (wr_pending >= 0 || rd_pending >= 0) begin
        fail("read accepted while another transaction is outstanding");
      end
      rd_pending = rd_active;
      rd_active = -1;
      txn_accept_cycle[rd_pending] = cycle;
      last_accept_cycle = cycle;
    end
    if (bvalid_seen && s_axi_bready) begin
      if (wr_pending < 0) begin
        fail("write response with no write outstanding");
      end else begin
        txn_resp[wr_pending] = bresp_seen;
        txn_resp_cycle[wr_pending] = cycle;
        txn_done[wr_pending] = 1'b1;
        wr_pending = -1;
      end
    end
    if (rvalid_seen && s_axi_rready) begin
      if (rd_pending < 0) begin
        fail("read response with no read outstanding");
      end else begin
        txn_resp[rd_pending] = rresp_seen;
        txn_rdata[rd_pending] = s_axi_rdata;
        txn_resp_cycle[rd_pending] = cycle;
        txn_done[rd_pending] = 1'b1;
        rd_pending = -1;
      end
    end

    // Outputs during this cycle
    awready_now = s_axi_awready;
    wready_now = s_axi_wready;
    arready_now = s_axi_arready;
    bvalid_now = s_axi_bvalid;
    rvalid_now = s_axi_rvalid;
    bresp_now = s_axi_bresp;
    rresp_now = s_axi_rresp;
    rdata_now = s_axi_rdata;
    if (awready_now !== wready_now) begin
      fail($sformatf("AWREADY %b and WREADY %b differ", awready_now, wready_now));
    end
    if (bvalid_seen && !s_axi_bready && (!bvalid_now || bresp_now !== bresp_seen)) begin
      fail("BVALID or BRESP changed before BREADY");
    end
    if (rvalid_seen && !s_axi_rready && (!rvalid_now || rresp_now !== rresp_seen || rdata_now !== rdata_seen)) begin
      fail("RVALID, RRESP or RDATA changed before RREADY");
    end
    if (bvalid_now && wr_pending >= 0 && txn_valid_cycle[wr_pending] < 0) begin
      txn_valid_cycle[wr_pending] = cycle;
    end
    if (rvalid_now && rd_pending >= 0 && txn_valid_cycle[rd_pending] < 0) begin
      txn_valid_cycle[rd_pending] = cycle;
    end
    if (bvalid_now && wr_pending < 0) begin
      fail("BVALID with no write outstanding");
    end
    if (rvalid_now && rd_pending < 0) begin
      fail("RVALID with no read outstanding");
    end
    if (rvalid_now && rresp_now == SLVERR && rdata_now !== 32'd0) begin
      fail($sformatf("RDATA %h with SLVERR", rdata_now));
    end
    if (bvalid_now && bresp_now !== OKAY && bresp_now !== SLVERR) begin
      fail($sformatf("BRESP %b is neither OKAY nor SLVERR", bresp_now));
    end
    if (rvalid_now && rresp_now !== OKAY && rresp_now !== SLVERR) begin
      fail($sformatf("RRESP %b is neither OKAY nor SLVERR", rresp_now));
    end

    // Requests for this cycle
    if (wr_active < 0 && write_queue.size() > 0 && (eager || wr_pending < 0)) begin
      wr_active = write_queue.pop_front();
      aw_cycles = 0;
    end
    if (wr_active >= 0) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = txn_addr[wr_active];
      s_axi_wvalid = (aw_cycles >= txn_w_delay[wr_active]);
      s_axi_wdata = txn_data[wr_active];
      s_axi_wstrb = txn_strb[wr_active];
      aw_cycles++;
    end else begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_awaddr = 12'($urandom());
      s_axi_wdata = $urandom();
      s_axi_wstrb = 4'($urandom());
    end
    if (rd_active < 0 && read_queue.size() > 0 && (eager || rd_pending < 0)) begin
      rd_active = read_queue.pop_front();
    end
    if (rd_active >= 0) begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = txn_addr[rd_active];
    end else begin
      s_axi_arvalid = 1'b0;
      s_axi_araddr = 12'($urandom());
    end
    s_axi_bready = !bready_stall;
    s_axi_rready = !rready_stall;

    awready_seen = awready_now;
    wready_seen = wready_now;
    arready_seen = arready_now;
    bvalid_seen = bvalid_now;
    rvalid_seen = rvalid_now;
    bresp_seen = bresp_now;
    rresp_seen = rresp_now;
    rdata_seen = rdata_now;
    core_reset_seen = core_reset_before();
    if ((awready_now || arready_now) && core_reset_seen) begin
      fail($sformatf("AWREADY %b ARREADY %b while the core logic is in reset (rst_n of the last cycles %b, newest right)",
                     awready_now, arready_now, rst_history[15:0]));
    end
  endtask

  initial begin
    wr_active = -1;
    wr_pending = -1;
    rd_active = -1;
    rd_pending = -1;
    eager = 1'b0;
    bready_stall = 1'b0;
    rready_stall = 1'b0;
    awready_seen = 1'b0;
    wready_seen = 1'b0;
    arready_seen = 1'b0;
    bvalid_seen = 1'b0;
    rvalid_seen = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
  end

  task automatic axi_wait(input int id);
    int waited;
    waited = 0;
    while (!txn_done[id]) begin
      tick();
      waited++;
      if (waited > 4000) begin
        fail($sformatf("AXI %s of %h timed out", txn_write[id] ? "write" : "read", txn_addr[id]));
        $display("BENCH FAIL transaction timeout in test %s", test_name);
        $finish;
      end
    end
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, output logic [1:0] resp);
    int id;
    id = axi_submit(1'b1, addr, data, strb);
    axi_wait(id);
    resp = txn_resp[id];
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int id;
    id = axi_submit(1'b0, addr, '0, '0);
    axi_wait(id);
    data = txn_rdata[id];
    resp = txn_resp[id];
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, input logic [1:0] expected);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== expected) begin
      fail($sformatf("write %h to %h gives BRESP %b, expected %b", data, addr, resp, expected));
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp !== expected || data !== expected_data) begin
      fail($sformatf("read of %h gives %h %b, expected %h %b", addr, data, resp, expected_data, expected));
    end
  endtask

  function automatic logic [11:0] slice_addr(int s, int word);
    return 12'((s << 5) | (word << 2));
  endfunction

  // Writes inside a batch go back to back and are checked at its end
  logic batching;
  int   batch_ids [$];

  task automatic batch_begin();
    batching = 1'b1;
    eager = 1'b1;
  endtask

  task automatic batch_end();
    while (batch_ids.size() > 0) begin
      int id;
      id = batch_ids.pop_front();
      axi_wait(id);
      if (txn_resp[id] !== OKAY) begin
        fail($sformatf("write %h to %h gives BRESP %b", txn_data[id], txn_addr[id], txn_resp[id]));
      end
    end
    batching = 1'b0;
    eager = 1'b0;
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    if (batching) begin
      batch_ids.push_back(axi_submit(1'b1, addr, data, strb));
    end else begin
      write_expect(addr, data, strb, OKAY);
    end
  endtask

  // Attribute write; the scoreboard takes it at the next commit
  task automatic write_attr(input int s, input int word, input logic [31:0] data, input logic [3:0] strb);
    write_okay(slice_addr(s, word), data, strb);
    shadow_attr[s] = attr_write(shadow_attr[s], word, data, strb);
  endtask

  task automatic write_config(input int s, input logic [13:0] config_word);
    write_attr(s, 0, {18'd0, config_word}, 4'hF);
  endtask

  task automatic write_boundary(input logic [2:0] value);
    write_okay(ADDR_BOUNDARY, {29'd0, value}, 4'hF);
    boundary_shadow = value;
  endtask

  // =========================================================================
  // Phases
  // =========================================================================

  task automatic set_mode_all(input stim_e value);
    for (int i = 0; i < SLICES; i++) begin
      mode[i] = value;
    end
  endtask

  // Quiet window: every bank holds, so attribute writes may land in any cycle
  task automatic quiesce();
    set_mode_all(ST_IDLE);
    south_random = 1'b0;
    check_on = 1'b0;
    tick();
    batch_begin();
  endtask

  // A slice left unchecked ran under attributes that landed in an unknown
  // cycle, so its registers are cleared once before checks resume
  task automatic commit();
    batch_end();
    wait_cycles(SETTLE);
    for (int i = 0; i < SLICES; i++) begin
      flush_slice[i] = !check_slice[i];
    end
    tick();
    for (int i = 0; i < SLICES; i++) begin
      flush_slice[i] = 1'b0;
      model_attr[i] = shadow_attr[i];
    end
    if (boundary_model[0] || boundary_shadow[0]) bnd_a = south_a;
    if (boundary_model[1] || boundary_shadow[1]) bnd_b = south_b;
    if (boundary_model[2] || boundary_shadow[2]) bnd_p = south_p;
    boundary_model = boundary_shadow;
    for (int i = 0; i < SLICES; i++) begin
      check_slice[i] = 1'b1;
    end
    check_on = 1'b1;
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_cycles(TILES + 8);
    for (int i = 0; i < SLICES; i++) begin
      shadow_attr[i] = attr_reset();
    end
    boundary_shadow = '0;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    check_on = 1'b1;
    check_north = 1'b1;
    wait_cycles(SETTLE);
  endtask

  // =========================================================================
  // Test: workload
  // =========================================================================

  task automatic test_workload();
    int     ids [SLICES];
    longint reconfig_start;
    longint write_cycle;

    quiesce();
    for (int i = 0; i < WORKLOAD_TAPS; i++) begin
      write_config(i, (i > 0) ? CONFIG_FIR : CONFIG_FIR_FIRST);
      coefficient[i] = fir_coefficient(i);
    end
    commit();

    // FIR taps on slices 0..15, clearable accumulators above
    for (int i = 0; i < SLICES; i++) begin
      mode[i] = (i < WORKLOAD_TAPS) ? ST_FIR : ST_ACC;
    end
    clear_interval = CLEAR_INTERVAL;
    south_random = 1'b1;
    fir_taps = WORKLOAD_TAPS;
    wait_cycles(WORKLOAD_FILL);
    fir_check = 1'b1;

    // Counted window
    $display("FIGURE workload_start_ns %0.3f", $realtime / 1000.0);
    counting = 1'b1;
    macs_checked = 0;
    window_cycles = 0;
    wait_cycles(WORKLOAD_WINDOW);
    counting = 1'b0;
    fir_check = 1'b0;
    $display("FIGURE macs_per_cycle %0.2f", real'(macs_checked) / real'(window_cycles));
    $display("workload: %0d multiply-accumulates checked in %0d cycles, %0d FIR outputs checked",
             macs_checked, window_cycles, fir_checked);
    if (window_cycles != WORKLOAD_WINDOW || fir_checked == 0) begin
      fail("counted window incomplete");
    end
    if (macs_checked != SLICES * WORKLOAD_WINDOW) begin
      fail($sformatf("%0d multiply-accumulates checked in the counted window, expected %0d",
                     macs_checked, SLICES * WORKLOAD_WINDOW));
    end

    // Reconfiguration, slices idle and checked, writes back to back
    set_mode_all(ST_IDLE);
    south_random = 1'b0;
    reconfig_start = cycle;
    eager = 1'b1;
    for (int i = 0; i < SLICES; i++) begin
      ids[i] = axi_submit(1'b1, slice_addr(i, 0), {18'd0, CONFIG_LANE}, 4'hF);
      shadow_attr[i] = attr_write(shadow_attr[i], 0, {18'd0, CONFIG_LANE}, 4'hF);
    end
    wait_cycles(WORKLOAD_RECONFIG);
    eager = 1'b0;

    // Every write answered, on the schedule that the tile testbench
    // replays, and landed inside the phase
    for (int i = 0; i < SLICES; i++) begin
      write_cycle = txn_accept_cycle[ids[i]] - reconfig_start;
      if (!txn_done[ids[i]] || txn_resp[ids[i]] !== OKAY) begin
        fail($sformatf("lane configuration write %0d not answered OKAY within %0d cycles", i, WORKLOAD_RECONFIG));
      end else if (write_cycle != LANE_WRITE_FIRST + LANE_WRITE_SPACING * i) begin
        fail($sformatf("lane configuration write %0d accepted in cycle %0d of the reconfiguration, expected %0d",
                       i, write_cycle, LANE_WRITE_FIRST + LANE_WRITE_SPACING * i));
      end else if (write_cycle + 3 + i / 2 >= WORKLOAD_RECONFIG) begin
        fail($sformatf("lane configuration write %0d lands after the reconfiguration", i));
      end
    end
    $display("workload: last lane configuration write lands in cycle %0d of %0d", write_cycle + 3 + TOP / 2,
             WORKLOAD_RECONFIG);
    for (int i = 0; i < SLICES; i++) begin
      model_attr[i] = shadow_attr[i];
    end

    // Four-lane add, checked but not counted
    set_mode_all(ST_LANE);
    wait_cycles(WORKLOAD_LANES);
    $display("FIGURE workload_end_ns %0.3f", $realtime / 1000.0);
  endtask

  // =========================================================================
  // Test: attributes
  // =========================================================================

  function automatic logic [47:0] sparse_mask();
    logic [47:0] care;
    care = '0;
    for (int k = 0; k < 4; k++) begin
      care[$urandom_range(47)] = 1'b1;
    end
    return ~care;
  endfunction

  task automatic random_attributes(int round);
    logic [13:0] config_word;
    for (int i = 0; i < SLICES; i++) begin
      config_word = 14'($urandom());
      config_word[1:0] = 2'((i + round) % 4);
      write_config(i, config_word);
      if ($urandom_range(1)) begin
        logic [47:0] pattern;
        logic [47:0] mask;
        pattern = random48();
        mask = ($urandom_range(3) == 0) ? random48() : sparse_mask();
        write_attr(i, 1, pattern[31:0], 4'hF);
        write_attr(i, 2, {16'($urandom()), pattern[47:32]}, 4'hF);
        write_attr(i, 3, mask[31:0], 4'hF);
        write_attr(i, 4, {16'($urandom()), mask[47:32]}, 4'hF);
      end
    end
    write_boundary(3'($urandom()));
  endtask

  task automatic replay_vectors();
    logic [31:0]  counts [2];
    logic [31:0]  cfg [6];
    logic [247:0] inputs [4096];
    logic [51:0]  outputs [4096];
    int           case_count;
    int           lines;

    counts[0] = '1;
    counts[1] = '1;
    $readmemh("tests/cases/vectors/cases.txt", counts);
    case_count = int'(counts[0]);
    lines = int'(counts[1]);
    if (case_count <= 0 || case_count > 99 || lines <= 0 || lines > 4096) begin
      fail("case and cycle counts missing from tests/cases/vectors/cases.txt");
      return;
    end

    for (int n = 0; n < case_count; n++) begin
      for (int k = 0; k < 4096; k++) begin
        inputs[k] = {248{1'b1}};
        outputs[k] = {52{1'b1}};
      end
      $readmemh($sformatf("tests/cases/vectors/case%02d_cfg.hex", n), cfg);
      $readmemh($sformatf("tests/cases/vectors/case%02d_in.hex", n), inputs);
      $readmemh($sformatf("tests/cases/vectors/case%02d_out.hex", n), outputs);
      if (inputs[lines - 1][247] !== 1'b0 || inputs[lines][247] !== 1'b1 || outputs[lines - 1][51:50] !== 2'b00) begin
        fail($sformatf("vector case %0d does not hold %0d cycles", n, lines));
        continue;
      end

      // Slice 0 and the boundary from a cleared start
      quiesce();
      south_a = '0;
      south_b = '0;
      south_p = '0;
      write_boundary(cfg[0][2:0]);
      for (int word = 0; word < 5; word++) begin
        write_attr(0, word, cfg[word + 1], 4'hF);
      end
      commit();
      replay_line = {1'b0, 48'd0, 18'd0, 30'd0, 8'hFF, 9'd0, 2'd0, 3'd0, 6'd0, 27'd0, 48'd0, 18'd0, 30'd0};
      mode[0] = ST_REPLAY;
      tick();
      replay_line = '0;
      tick();

      for (int k = 0; k < lines; k++) begin
        replay_line = inputs[k];
        replay_expect = outputs[k];
        replay_case = n;
        replay_index = k;
        replay_active = 1'b1;
        tick();
      end
      replay_active = 1'b0;
      mode[0] = ST_IDLE;
    end
    $display("attributes: %0d vector cases, %0d cycles compared", case_count, replay_checked);
  endtask

  task automatic test_attributes();
    int rounds;
    int replay;
    rounds = 5;
    replay = 1;
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("replay=%d", replay));

    // Every bit of both comparisons, with C one bit away from the result
    quiesce();
    for (int i = 0; i < SLICES; i++) begin
      write_config(i, CONFIG_RESET | 14'h2000);
    end
    commit();
    set_mode_all(ST_COMPARE);
    wait_cycles(200);

    if (replay != 0) begin
      replay_vectors();
    end

    ce_percent = 85;
    rst_percent = 3;
    for (int round = 0; round < rounds; round++) begin
      quiesce();
      random_attributes(round);
      commit();
      set_mode_all(ST_RANDOM);
      south_random = 1'b1;
      wait_cycles(400);
    end

    // Lane modes with every bank in use
    for (int lanes = 0; lanes < 4; lanes++) begin
      quiesce();
      for (int i = 0; i < SLICES; i++) begin
        write_config(i, CONFIG_RESET | 14'(lanes << 11) | 14'($urandom_range(1) << 13));
      end
      commit();
      set_mode_all(ST_LANE);
      wait_cycles(100);
    end
  endtask

  // =========================================================================
  // Test: axi
  // =========================================================================

  // Batches run back to back; reads and writes are never mixed in one batch,
  // because a waiting write goes ahead of a waiting read
  task automatic write_all_words(input logic [3:0] strb);
    int ids [SLICES*5];
    eager = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      for (int word = 0; word < 5; word++) begin
        logic [31:0] data;
        data = $urandom();
        ids[5 * s + word] = axi_submit(1'b1, slice_addr(s, word), data, strb);
        shadow_attr[s] = attr_write(shadow_attr[s], word, data, strb);
      end
    end
    foreach (ids[k]) begin
      axi_wait(ids[k]);
      if (txn_resp[ids[k]] !== OKAY) begin
        fail($sformatf("write to %h under strobes %b gives %b", txn_addr[ids[k]], strb, txn_resp[ids[k]]));
      end
    end
    eager = 1'b0;
  endtask

  task automatic read_all_words();
    int ids [SLICES*5];
    logic [31:0] expected [SLICES*5];
    eager = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      for (int word = 0; word < 5; word++) begin
        ids[5 * s + word] = axi_submit(1'b0, slice_addr(s, word), '0, '0);
        expected[5 * s + word] = attr_read(shadow_attr[s], word);
      end
    end
    foreach (ids[k]) begin
      axi_wait(ids[k]);
      if (txn_resp[ids[k]] !== OKAY || txn_rdata[ids[k]] !== expected[k]) begin
        fail($sformatf("read of %h gives %h %b, expected %h", txn_addr[ids[k]], txn_rdata[ids[k]],
                       txn_resp[ids[k]], expected[k]));
      end
    end
    eager = 1'b0;
  endtask

  task automatic report_latency(input logic write, input logic [11:0] addr, input logic [31:0] data,
                                input string label);
    int id;
    id = axi_submit(write, addr, data, 4'hF);
    axi_wait(id);
    $display("axi: %s answered after %0d cfg_clk cycles", label,
             int'(txn_valid_cycle[id] - txn_accept_cycle[id]) / 2 + 1);
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [1:0]  resp;
    int          id_write;
    int          id_read;

    // Outputs follow attributes that land in unknown cycles, so they are checked only after commit
    quiesce();
    batch_end();

    // Identity and size
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    read_expect(ADDR_SIZE, {16'd0, 8'(TILES), 8'(SLICES)}, OKAY);
    read_expect(ADDR_BOUNDARY, 32'd0, OKAY);
    read_expect(ADDR_DEBUG_CTRL, 32'd0, OKAY);

    // Reset values of every slice
    read_all_words();

    // One slice written, the others untouched
    write_attr(TILES / 2 * 2 + 1, 1, 32'hA5A5_0F0F, 4'hF);
    for (int s = 0; s < SLICES; s++) begin
      read_expect(slice_addr(s, 1), attr_read(shadow_attr[s], 1), OKAY);
    end

    // Every word of every slice, reserved bits included, then every byte
    // of every word kept once and written once under partial strobes
    write_all_words(4'hF);
    write_all_words(4'b0101);
    write_all_words(4'b1010);
    write_all_words(4'b0000);
    read_all_words();
    for (int strb = 0; strb < 16; strb++) begin
      int s;
      int word;
      s = $urandom_range(SLICES - 1);
      word = $urandom_range(4);
      write_attr(s, word, $urandom(), 4'(strb));
      read_expect(slice_addr(s, word), attr_read(shadow_attr[s], word), OKAY);
    end

    // Errors: slices beyond SLICES, words 5..7, unmapped and read-only
    for (int s = SLICES; s < 32; s++) begin
      write_expect(slice_addr(s, $urandom_range(4)), $urandom(), 4'hF, SLVERR);
      read_expect(slice_addr(s, $urandom_range(4)), 32'd0, SLVERR);
    end
    for (int word = 5; word < 8; word++) begin
      write_expect(slice_addr(0, word), $urandom(), 4'hF, SLVERR);
      read_expect(slice_addr(0, word), 32'd0, SLVERR);
      write_expect(slice_addr(TOP, word), $urandom(), 4'hF, SLVERR);
      read_expect(slice_addr(TOP, word), 32'd0, SLVERR);
    end
    begin
      logic [11:0] unmapped [6];
      unmapped = '{12'h400, 12'h7FC, 12'h818, 12'h81C, 12'hA00, 12'hFFC};
      foreach (unmapped[k]) begin
        write_expect(unmapped[k], $urandom(), 4'hF, SLVERR);
        read_expect(unmapped[k], 32'd0, SLVERR);
      end
    end
    write_expect(ADDR_ID, $urandom(), 4'hF, SLVERR);
    write_expect(ADDR_SIZE, $urandom(), 4'hF, SLVERR);
    write_expect(ADDR_CHAIN_LO, $urandom(), 4'hF, SLVERR);
    write_expect(ADDR_CHAIN_HI, $urandom(), 4'hF, SLVERR);
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    read_expect(ADDR_SIZE, {16'd0, 8'(TILES), 8'(SLICES)}, OKAY);

    // Boundary register
    write_boundary(3'b101);
    read_expect(ADDR_BOUNDARY, 32'd5, OKAY);
    write_expect(ADDR_BOUNDARY, 32'hFFFF_FFF2, 4'hF, OKAY);
    boundary_shadow = 3'b010;
    read_expect(ADDR_BOUNDARY, 32'd2, OKAY);
    write_expect(ADDR_BOUNDARY, 32'h0000_0007, 4'hE, OKAY);
    read_expect(ADDR_BOUNDARY, 32'd2, OKAY);
    write_boundary(3'b000);

    // Address bits 1:0 are ignored
    write_expect(slice_addr(2, 1) | 12'h3, 32'h1234_5678, 4'hF, OKAY);
    shadow_attr[2] = attr_write(shadow_attr[2], 1, 32'h1234_5678, 4'hF);
    read_expect(slice_addr(2, 1) | 12'h2, 32'h1234_5678, OKAY);

    // Write and read of one attribute in the same cycle: the write goes first
    for (int k = 0; k < 4; k++) begin
      int s;
      logic [31:0] data;
      s = $urandom_range(SLICES - 1);
      data = $urandom();
      tick();
      id_write = axi_submit(1'b1, slice_addr(s, 3), data, 4'hF);
      id_read = axi_submit(1'b0, slice_addr(s, 3), '0, '0);
      axi_wait(id_write);
      axi_wait(id_read);
      shadow_attr[s] = attr_write(shadow_attr[s], 3, data, 4'hF);
      if (txn_resp[id_write] !== OKAY || txn_resp[id_read] !== OKAY || txn_rdata[id_read] !== data) begin
        fail($sformatf("same-cycle write %h and read of slice %0d give %b, %h %b",
                       data, s, txn_resp[id_write], txn_rdata[id_read], txn_resp[id_read]));
      end
      if (txn_accept_cycle[id_read] <= txn_resp_cycle[id_write]) begin
        fail("same-cycle read was accepted before the write's response");
      end
    end

    // Read accepted before a write to the same attribute returns the old value
    begin
      logic [31:0] old_value;
      logic [31:0] data;
      old_value = attr_read(shadow_attr[9], 3);
      data = ~old_value;
      tick();
      id_read = axi_submit(1'b0, slice_addr(9, 3), '0, '0);
      while (rd_active != id_read && rd_pending != id_read) tick();
      id_write = axi_submit(1'b1, slice_addr(9, 3), data, 4'hF);
      axi_wait(id_read);
      axi_wait(id_write);
      shadow_attr[9] = attr_write(shadow_attr[9], 3, data, 4'hF);
      if (txn_rdata[id_read] !== old_value || txn_resp[id_write] !== OKAY) begin
        fail($sformatf("read ahead of a write gives %h, expected the old value %h", txn_rdata[id_read], old_value));
      end
      read_expect(slice_addr(9, 3), data, OKAY);
    end

    // Response latencies; a slice read takes one cfg_clk cycle more a tile
    begin
      int latency [TILES];
      for (int k = 0; k < TILES; k++) begin
        int id;
        id = axi_submit(1'b0, slice_addr(2 * k + (k % 2), 4), '0, '0);
        axi_wait(id);
        latency[k] = int'(txn_valid_cycle[id] - txn_accept_cycle[id]) / 2 + 1;
        if (k > 0 && latency[k] != latency[0] + k) begin
          fail($sformatf("read of tile %0d answers after %0d cfg_clk cycles, tile 0 after %0d",
                         k, latency[k], latency[0]));
        end
      end
      $display("axi: slice read of tile k answered after %0d + k cfg_clk cycles", latency[0]);
      report_latency(1'b1, slice_addr(0, 1), 32'h0, "slice write, tile 0");
      report_latency(1'b1, slice_addr(TOP, 1), 32'h0, "slice write, top tile");
      report_latency(1'b0, ADDR_ID, 32'h0, "strip register read");
      report_latency(1'b1, ADDR_BOUNDARY, 32'h0, "BOUNDARY write");
      report_latency(1'b1, ADDR_DEBUG_CTRL, 32'h2, "DEBUG_CTRL shift");
      report_latency(1'b1, ADDR_DEBUG_CTRL, 32'h1, "DEBUG_CTRL capture");
      report_latency(1'b0, 12'h400, 32'h0, "unmapped read");
      shadow_attr[0] = attr_write(shadow_attr[0], 1, 32'h0, 4'hF);
      shadow_attr[TOP] = attr_write(shadow_attr[TOP], 1, 32'h0, 4'hF);
      boundary_shadow = '0;
    end

    // Address before data
    begin
      int id;
      id = axi_submit(1'b1, slice_addr(7, 1), 32'hCAFE_F00D, 4'hF);
      txn_w_delay[id] = 3;
      axi_wait(id);
      shadow_attr[7] = attr_write(shadow_attr[7], 1, 32'hCAFE_F00D, 4'hF);
      if (txn_resp[id] !== OKAY) fail("write with late WVALID failed");
      read_expect(slice_addr(7, 1), 32'hCAFE_F00D, OKAY);
    end

    // Back-to-back accesses with responses stalled and released; each slice
    // is written once, so the order between the channels does not matter
    eager = 1'b1;
    begin
      int ids [2*SLICES];
      logic [31:0] data [2*SLICES];
      for (int k = 0; k < 2 * SLICES; k++) begin
        int s;
        s = k / 2;
        data[k] = $urandom();
        if (k % 2 == 0) begin
          ids[k] = axi_submit(1'b1, slice_addr(s, 1), data[k], 4'hF);
          shadow_attr[s] = attr_write(shadow_attr[s], 1, data[k], 4'hF);
        end else begin
          ids[k] = axi_submit(1'b0, slice_addr(s, 1), '0, '0);
          data[k] = attr_read(shadow_attr[s], 1);
        end
      end
      for (int k = 0; k < 2 * SLICES; k++) begin
        if (k == 10) begin
          bready_stall = 1'b1;
          rready_stall = 1'b1;
          wait_cycles(12);
          bready_stall = 1'b0;
          rready_stall = 1'b0;
        end
        axi_wait(ids[k]);
        if (txn_resp[ids[k]] !== OKAY || (!txn_write[ids[k]] && txn_rdata[ids[k]] !== data[k])) begin
          fail($sformatf("back-to-back access %0d gives %h %b, expected %h",
                         k, txn_rdata[ids[k]], txn_resp[ids[k]], data[k]));
        end
      end
    end
    eager = 1'b0;

    // Final read-back of every slice, then traffic under those attributes
    read_all_words();
    commit();
    set_mode_all(ST_RANDOM);
    south_random = 1'b1;
    wait_cycles(200);

    // Size and the slice numbers beyond it, with every slice checked
    read_expect(ADDR_SIZE, {16'd0, 8'(TILES), 8'(SLICES)}, OKAY);
    $display("axi: SIZE reads %h at %0d slices", {16'd0, 8'(TILES), 8'(SLICES)}, SLICES);
    missing_slices();
    read_all_words();
  endtask

  // Word value that would change the stored word of every slice
  function automatic logic [31:0] foreign_value(input int word);
    logic [31:0] value;
    logic        clash;
    do begin
      value = $urandom();
      clash = 1'b0;
      for (int i = 0; i < SLICES; i++) begin
        if (attr_read(attr_write(shadow_attr[i], word, value, 4'hF), word) === attr_read(shadow_attr[i], word)) begin
          clash = 1'b1;
        end
      end
    end while (clash);
    return value;
  endfunction

  // A slice access at or above SLICES must be refused by the strip alone,
  // answered in the cycle after its handshake, as an unmapped one is. The
  // data written would change whichever slice it reached, and every slice
  // keeps computing under check meanwhile.
  task automatic missing_slices();
    int refused;
    refused = 0;
    for (int s = SLICES; s < 32; s++) begin
      for (int word = 0; word < 5; word++) begin
        int ids [2];
        ids[0] = axi_submit(1'b1, slice_addr(s, word), foreign_value(word), 4'hF);
        axi_wait(ids[0]);
        ids[1] = axi_submit(1'b0, slice_addr(s, word), '0, '0);
        axi_wait(ids[1]);
        foreach (ids[k]) begin
          int latency;
          latency = int'(txn_valid_cycle[ids[k]] - txn_accept_cycle[ids[k]]) / 2 + 1;
          if (txn_resp[ids[k]] !== SLVERR || (k == 1 && txn_rdata[ids[k]] !== 32'd0)) begin
            fail($sformatf("%s of slice %0d word %0d gives %h %b, expected SLVERR",
                           k == 0 ? "write" : "read", s, word, txn_rdata[ids[k]], txn_resp[ids[k]]));
          end else if (latency != 1) begin
            fail($sformatf("%s of slice %0d word %0d answered after %0d cfg_clk cycles, expected 1",
                           k == 0 ? "write" : "read", s, word, latency));
          end else begin
            refused++;
          end
        end
      end
    end
    $display("axi: %0d accesses to slices %0d to 31 refused", refused, SLICES);
  endtask

  // =========================================================================
  // Test: debug
  // =========================================================================

  localparam int SNAPSHOT_SPAN = 128;

  logic [47:0] snapshot_rows [SNAPSHOT_SPAN][SLICES];
  longint      snapshot_first;
  longint      snapshot_last;

  // P values of every cycle the capture may have taken
  task automatic save_window(input int id);
    if (txn_resp[id] !== OKAY) begin
      fail($sformatf("capture write gives %b", txn_resp[id]));
    end
    save_cycles(txn_accept_cycle[id], txn_resp_cycle[id]);
  endtask

  task automatic save_cycles(input longint first, input longint last);
    snapshot_first = first;
    snapshot_last = last;
    if (snapshot_last - snapshot_first >= SNAPSHOT_SPAN) begin
      fail("capture took too long to answer");
      snapshot_last = snapshot_first + SNAPSHOT_SPAN - 1;
    end
    for (longint c = snapshot_first; c <= snapshot_last; c++) begin
      for (int i = 0; i < SLICES; i++) begin
        snapshot_rows[c - snapshot_first][i] = p_history[c % HISTORY][i];
      end
    end
  endtask

  task automatic read_chain(output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  resp;
    axi_read(ADDR_CHAIN_LO, low, resp);
    if (resp !== OKAY) fail("CHAIN_LO read failed");
    axi_read(ADDR_CHAIN_HI, high, resp);
    if (resp !== OKAY || high[31:16] !== 16'd0) begin
      fail($sformatf("CHAIN_HI read gives %h %b", high, resp));
    end
    value = {high[15:0], low};
  endtask

  // Shifts the chain past its end; the value beyond the top slice must be 0
  task automatic shift_out(inout logic [47:0] values [SLICES], input int first_slice);
    logic [47:0] extra;
    for (int i = first_slice; i <= SLICES; i++) begin
      write_expect(ADDR_DEBUG_CTRL, 32'd2, 4'h1, OKAY);
      if (i < SLICES) read_chain(values[i]);
      else read_chain(extra);
    end
    if (extra !== 48'd0) begin
      fail($sformatf("shift past the top slice gives %h, expected 0", extra));
    end
  endtask

  // The captured values must equal P of exactly one cycle
  task automatic match_snapshot(input logic [47:0] values [SLICES], input string label);
    int match_count;
    longint found;
    match_count = 0;
    found = -1;
    for (longint c = snapshot_first; c <= snapshot_last; c++) begin
      logic all;
      all = 1'b1;
      for (int i = 0; i < SLICES; i++) begin
        if (values[i] !== snapshot_rows[c - snapshot_first][i]) all = 1'b0;
      end
      if (all) begin
        match_count++;
        found = c;
      end
    end
    if (match_count != 1) begin
      fail($sformatf("%s: captured values match %0d cycles between %0d and %0d",
                     label, match_count, snapshot_first, snapshot_last));
      for (int i = 0; i < SLICES; i++) begin
        $display("  slice %2d captured %h, P in cycle %0d %h, in cycle %0d %h", i, values[i],
                 snapshot_first, snapshot_rows[0][i],
                 snapshot_last, snapshot_rows[snapshot_last - snapshot_first][i]);
      end
    end else begin
      $display("%s: snapshot of cycle %0d, capture accepted in %0d and answered in %0d",
               label, found, snapshot_first, snapshot_last);
    end
  endtask

  task automatic test_debug();
    logic [47:0] values [SLICES];
    int          id;

    // Accumulators stepping every cycle, the top four without the P register
    quiesce();
    for (int i = SLICES - 4; i < SLICES; i++) begin
      write_config(i, CONFIG_RESET & ~14'h0080);
    end
    commit();
    for (int i = 0; i < SLICES; i++) begin
      increment[i] = 48'(i * 7 + 3);
    end
    set_mode_all(ST_COUNT);
    wait_cycles(40);

    // Capture, and a shift presented while the capture is still open
    eager = 1'b1;
    id = axi_submit(1'b1, ADDR_DEBUG_CTRL, 32'd1, 4'h1);
    void'(axi_submit(1'b1, ADDR_DEBUG_CTRL, 32'd2, 4'h1));
    axi_wait(id);
    save_window(id);
    axi_wait((id + 1) % TXN_MAX);
    if (txn_resp[(id + 1) % TXN_MAX] !== OKAY) fail("shift after capture failed");
    eager = 1'b0;
    read_chain(values[0]);
    shift_out(values, 1);
    match_snapshot(values, "capture then shift");

    // Capture needs strobe 0, and data 0 does nothing
    id = axi_submit(1'b1, ADDR_DEBUG_CTRL, 32'd1, 4'h1);
    axi_wait(id);
    save_window(id);
    wait_cycles(10);
    write_expect(ADDR_DEBUG_CTRL, 32'd1, 4'hE, OKAY);
    write_expect(ADDR_DEBUG_CTRL, 32'd0, 4'hF, OKAY);
    write_expect(ADDR_DEBUG_CTRL, 32'hFFFF_FFFC, 4'hF, OKAY);
    wait_cycles(10);
    shift_out(values, 0);
    match_snapshot(values, "capture kept through ignored commands");

    // A shift needs strobe 0 too, and a second capture overwrites the first
    id = axi_submit(1'b1, ADDR_DEBUG_CTRL, 32'd1, 4'h1);
    axi_wait(id);
    write_expect(ADDR_DEBUG_CTRL, 32'd2, 4'hE, OKAY);
    wait_cycles(7);
    id = axi_submit(1'b1, ADDR_DEBUG_CTRL, 32'd1, 4'hF);
    axi_wait(id);
    save_window(id);
    shift_out(values, 0);
    match_snapshot(values, "second capture");

    // Capture presented while shifts still move north; bit 0 wins over bit 1
    id = axi_submit(1'b1, ADDR_DEBUG_CTRL, 32'd1, 4'h1);
    axi_wait(id);
    eager = 1'b1;
    for (int i = 0; i < TILES; i++) begin
      void'(axi_submit(1'b1, ADDR_DEBUG_CTRL, 32'd2, 4'h1));
    end
    id = axi_submit(1'b1, ADDR_DEBUG_CTRL, 32'd3, 4'hF);
    axi_wait(id);
    eager = 1'b0;
    save_window(id);
    for (int k = 1; k <= TILES; k++) begin
      if (txn_resp[(id + TXN_MAX - k) % TXN_MAX] !== OKAY) fail("shift before the capture failed");
    end
    shift_out(values, 0);
    match_snapshot(values, "capture over moving shifts");
  endtask

  // =========================================================================
  // Test: boundary
  // =========================================================================

  // Slice 0 adds PCIN to A:B, both from the chain below, which stalls and
  // clears with it
  task automatic chain_phase(input logic [2:0] boundary);
    quiesce();
    write_boundary(boundary);
    write_config(0, CONFIG_RESET | 14'h0300);
    commit();
    below_a = south_a;
    below_b = south_b;
    below_p = south_p;
    chain_on = 1'b1;
    chain_percent = 70;
    rst_percent = 4;
    ce_percent = 80;
    mode[0] = ST_CHAIN;
    for (int i = 1; i < SLICES; i++) begin
      mode[i] = ST_CASCADE;
    end
    wait_cycles(4);
    ideal_bnd_a = bnd_a;
    ideal_bnd_b = bnd_b;
    ideal_bnd_p = bnd_p;
    ideal_a1 = model_state[0].a1;
    ideal_b = model_state[0].b;
    ideal_p = model_state[0].p;
    chain_checked = 0;
    chain_differs = 0;
    chain_check = 1'b1;
    wait_cycles(300);
    chain_check = 1'b0;
    quiesce();
    chain_on = 1'b0;
    $display("boundary %b: %0d cycles against the stalled chain, %0d differ", boundary, chain_checked, chain_differs);
    if (boundary == 3'b111 && chain_differs == 0) begin
      fail("free-running boundary banks never broke the stalled chain");
    end
  endtask

  task automatic test_boundary();
    logic [2:0] settings [4];
    settings = '{3'b000, 3'b111, 3'b101, 3'b010};

    chain_phase(3'b000);
    chain_phase(3'b111);

    // Every slice takes A, B and P from below
    quiesce();
    for (int i = 0; i < SLICES; i++) begin
      write_config(i, CONFIG_RESET | 14'h0300 | 14'($urandom_range(1) << 10));
    end
    commit();

    foreach (settings[k]) begin
      quiesce();
      write_boundary(settings[k]);
      commit();

      // Chain flowing: the boundary adds exactly one cycle
      set_mode_all(ST_CASCADE);
      south_random = 1'b1;
      ce_percent = 100;
      rst_percent = 0;
      wait_cycles(80);

      // Every slice stalled and cleared on its own
      ce_percent = 60;
      rst_percent = 6;
      wait_cycles(300);
    end
  endtask

  // =========================================================================
  // Test: resets
  // =========================================================================

  task automatic assert_rst_n();
    rst_n = 1'b0;
    for (int i = 0; i < SLICES; i++) begin
      shadow_attr[i] = attr_reset();
    end
    boundary_shadow = '0;
  endtask

  // Write presented in the first cycle after a reset ends, then read back.
  // The slice's outputs go unchecked until the next commit.
  task automatic first_access(input int s, input logic [31:0] data);
    int id;
    check_slice[s] = 1'b0;
    id = axi_submit(1'b1, slice_addr(s, 1), data, 4'hF);
    shadow_attr[s] = attr_write(shadow_attr[s], 1, data, 4'hF);
    axi_wait(id);
    if (txn_resp[id] !== OKAY) fail($sformatf("first write after reset gives %b", txn_resp[id]));
    read_expect(slice_addr(s, 1), data, OKAY);
  endtask

  task automatic first_read(input logic [11:0] addr, input logic [31:0] expected);
    int id;
    id = axi_submit(1'b0, addr, '0, '0);
    axi_wait(id);
    if (txn_resp[id] !== OKAY || txn_rdata[id] !== expected) begin
      fail($sformatf("first read of %h after reset gives %h %b, expected %h",
                     addr, txn_rdata[id], txn_resp[id], expected));
    end
  endtask

  task automatic traffic_on();
    set_mode_all(ST_RANDOM);
    ce_percent = 90;
    rst_percent = 2;
    south_random = 1'b1;
  endtask

  task automatic wait_accepted(input int id);
    int waited;
    waited = 0;
    while ((txn_write[id] ? wr_pending : rd_pending) != id) begin
      tick();
      waited++;
      if (waited > 2000 || txn_done[id]) begin
        fail("transaction was never accepted");
        return;
      end
    end
  endtask

  // Cycle of the address handshake that AWREADY or ARREADY, seen now, will make
  function automatic longint handshake_cycle();
    return cfg_clk ? cycle + 2 : cycle + 1;
  endfunction

  // rst_n pulse placed relative to the handshake of one access
  task automatic kill_by_rst_n(input logic write, input int offset, input logic [31:0] data);
    int id;
    longint handshake;
    logic seen;
    check_slice[TOP] = 1'b0;
    id = axi_submit(write, slice_addr(TOP, 1), data, 4'hF);
    seen = 1'b0;
    while (!seen) begin
      tick();
      seen = write ? (s_axi_awvalid && s_axi_awready) : (s_axi_arvalid && s_axi_arready);
    end
    handshake = handshake_cycle();
    while (cycle < handshake + offset) tick();
    assert_rst_n();
    wait_cycles(3);
    rst_n = 1'b1;
    axi_wait(id);
    $display("resets: %s with rst_n from handshake %0d gives %s", write ? "write" : "read", offset,
             txn_resp[id] == OKAY ? "OKAY" : txn_resp[id] == SLVERR ? "SLVERR" : "no response");
    if (txn_dropped[id]) begin
      fail("transaction killed by rst_n got no response");
    end else if (!write && (txn_resp[id] !== SLVERR || txn_rdata[id] !== 32'd0)) begin
      fail($sformatf("read killed by rst_n gives %h %b, expected SLVERR", txn_rdata[id], txn_resp[id]));
    end else if (write && txn_resp[id] !== OKAY && txn_resp[id] !== SLVERR) begin
      fail($sformatf("write killed by rst_n gives %b", txn_resp[id]));
    end
    read_expect(slice_addr(TOP, 1), 32'd0, OKAY);
    read_expect(slice_addr(TOP, 0), 32'h0000_00FE, OKAY);
  endtask

  task automatic test_resets();
    int id;
    longint released;
    logic [47:0] values [SLICES];

    quiesce();
    write_attr(0, 1, 32'h1111_0000, 4'hF);
    write_attr(TOP, 1, 32'h2323_0000, 4'hF);
    write_boundary(3'b010);
    commit();
    traffic_on();
    wait_cycles(30);

    // rst_n alone with a read in flight, then a read in the first cycle after
    id = axi_submit(1'b0, slice_addr(TOP, 1), '0, '0);
    wait_accepted(id);
    wait_cycles(3);
    assert_rst_n();
    wait_cycles(6);
    rst_n = 1'b1;
    released = cycle;
    id = axi_submit(1'b0, slice_addr(TOP, 1), '0, '0);
    axi_wait(id);
    $display("resets: rst_n rising to the next address handshake: %0d cycles", txn_accept_cycle[id] - released);
    if (txn_accept_cycle[id] - released < 2 * TILES + 4) begin
      fail("access accepted before the drain after rst_n");
    end
    if (txn_resp[id] !== OKAY || txn_rdata[id] !== 32'd0) begin
      fail($sformatf("first read after rst_n gives %h %b", txn_rdata[id], txn_resp[id]));
    end
    if (txn_resp[(id + TXN_MAX - 1) % TXN_MAX] !== SLVERR || txn_rdata[(id + TXN_MAX - 1) % TXN_MAX] !== 32'd0) begin
      fail("read cut by rst_n did not end with SLVERR");
    end
    read_expect(ADDR_BOUNDARY, 32'd0, OKAY);
    read_expect(slice_addr(0, 1), 32'd0, OKAY);

    // rst_n alone with a capture in flight, then a write in the first cycle after
    wait_cycles(20);
    id = axi_submit(1'b1, ADDR_DEBUG_CTRL, 32'd1, 4'h1);
    wait_accepted(id);
    wait_cycles(2);
    assert_rst_n();
    wait_cycles(4);
    rst_n = 1'b1;
    first_access(TOP, 32'h7777_0002);
    if (txn_dropped[id] || txn_resp[id] !== SLVERR) begin
      fail($sformatf("capture cut by rst_n gives %b, expected SLVERR", txn_resp[id]));
    end
    write_expect(ADDR_DEBUG_CTRL, 32'd2, 4'h1, OKAY);
    read_expect(ADDR_CHAIN_LO, 32'd0, OKAY);
    read_expect(ADDR_CHAIN_HI, 32'd0, OKAY);
    read_expect(slice_addr(TOP, 0), 32'h0000_00FE, OKAY);
    quiesce();
    commit();
    traffic_on();

    // rst_n around the handshake of a slice write and of a slice read
    for (int offset = -1; offset <= 4; offset++) begin
      kill_by_rst_n(1'b1, offset, 32'h6060_0000 | offset);
    end
    kill_by_rst_n(1'b0, -1, '0);
    kill_by_rst_n(1'b0, 2, '0);
    quiesce();
    commit();
    traffic_on();

    // rst_n alone with a write response waiting for BREADY
    bready_stall = 1'b1;
    check_slice[3] = 1'b0;
    id = axi_submit(1'b1, slice_addr(3, 1), 32'h0303_0303, 4'hF);
    while (!bvalid_seen) tick();
    wait_cycles(2);
    assert_rst_n();
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);
    bready_stall = 1'b0;
    axi_wait(id);
    if (txn_dropped[id] || txn_resp[id] !== OKAY) begin
      fail($sformatf("write response held over rst_n gives %b", txn_resp[id]));
    end
    read_expect(slice_addr(3, 1), 32'd0, OKAY);

    // s_axi_aresetn alone with a write in flight: it lands, its response is lost
    quiesce();
    write_boundary(3'b101);
    commit();
    traffic_on();
    check_slice[TOP] = 1'b0;
    id = axi_submit(1'b1, slice_addr(TOP, 1), 32'h3C3C_0003, 4'hF);
    shadow_attr[TOP] = attr_write(shadow_attr[TOP], 1, 32'h3C3C_0003, 4'hF);
    wait_accepted(id);
    s_axi_aresetn = 1'b0;
    repeat (3) wait_cfg_edge();
    s_axi_aresetn = 1'b1;
    released = cycle;
    if (!txn_dropped[id]) fail("write response survived s_axi_aresetn");
    id = axi_submit(1'b0, slice_addr(TOP, 1), '0, '0);
    axi_wait(id);
    $display("resets: s_axi_aresetn rising to the next address handshake: %0d cycles",
             txn_accept_cycle[id] - released);
    if (txn_resp[id] !== OKAY || txn_rdata[id] !== 32'h3C3C_0003) begin
      fail($sformatf("first read after s_axi_aresetn gives %h %b, expected the landed write",
                     txn_rdata[id], txn_resp[id]));
    end
    read_expect(ADDR_BOUNDARY, 32'd5, OKAY);
    quiesce();
    commit();
    traffic_on();

    // s_axi_aresetn alone with a read in flight: the next read gets its own data
    id = axi_submit(1'b0, slice_addr(TOP, 1), '0, '0);
    wait_accepted(id);
    wait_cycles(2);
    s_axi_aresetn = 1'b0;
    repeat (2) wait_cfg_edge();
    s_axi_aresetn = 1'b1;
    if (!txn_dropped[id]) fail("read response survived s_axi_aresetn");
    first_read(slice_addr(0, 1), attr_read(shadow_attr[0], 1));
    read_expect(slice_addr(TOP, 1), 32'h3C3C_0003, OKAY);

    // s_axi_aresetn alone with a read response waiting for RREADY
    rready_stall = 1'b1;
    id = axi_submit(1'b0, slice_addr(0, 1), '0, '0);
    while (!rvalid_seen) tick();
    wait_cycles(3);
    s_axi_aresetn = 1'b0;
    repeat (2) wait_cfg_edge();
    s_axi_aresetn = 1'b1;
    rready_stall = 1'b0;
    if (!txn_dropped[id]) fail("read response survived s_axi_aresetn");
    first_read(ADDR_ID, ID_VALUE);

    // s_axi_aresetn alone with a capture in flight: every tile still loads
    id = axi_submit(1'b1, ADDR_DEBUG_CTRL, 32'd1, 4'h1);
    wait_accepted(id);
    s_axi_aresetn = 1'b0;
    repeat (2) wait_cfg_edge();
    s_axi_aresetn = 1'b1;
    wait_cycles(2 * TILES + 8);
    save_cycles(txn_accept_cycle[id], cycle);
    if (!txn_dropped[id]) fail("capture response survived s_axi_aresetn");
    shift_out(values, 0);
    match_snapshot(values, "capture under s_axi_aresetn");

    // The chain-end register and BOUNDARY keep their values through s_axi_aresetn
    write_expect(ADDR_DEBUG_CTRL, 32'd1, 4'h1, OKAY);
    write_expect(ADDR_DEBUG_CTRL, 32'd2, 4'h1, OKAY);
    begin
      logic [47:0] chain_before;
      logic [47:0] chain_after;
      read_chain(chain_before);
      wait_cfg_edge();
      s_axi_aresetn = 1'b0;
      repeat (2) wait_cfg_edge();
      s_axi_aresetn = 1'b1;
      read_chain(chain_after);
      if (chain_after !== chain_before) begin
        fail($sformatf("chain-end register %h changed to %h over s_axi_aresetn", chain_before, chain_after));
      end
      read_expect(ADDR_BOUNDARY, 32'd5, OKAY);
    end

    // A read presented while rst_n is low waits for the reset and the drain
    wait_cfg_edge();
    assert_rst_n();
    released = cycle;
    id = axi_submit(1'b0, ADDR_ID, '0, '0);
    wait_cycles(10);
    if (txn_done[id]) begin
      fail($sformatf("read of ID presented with rst_n low from cycle %0d was accepted at edge %0d and answered %h %b in cycle %0d, before rst_n rose in cycle %0d",
                     released, txn_accept_cycle[id], txn_rdata[id], txn_resp[id], txn_resp_cycle[id], cycle));
    end
    rst_n = 1'b1;
    axi_wait(id);
    if (txn_resp[id] !== OKAY || txn_rdata[id] !== ID_VALUE) begin
      fail($sformatf("read held over rst_n gives %h %b", txn_rdata[id], txn_resp[id]));
    end
    read_expect(ADDR_BOUNDARY, 32'd0, OKAY);
    read_expect(ADDR_CHAIN_LO, 32'd0, OKAY);

    // Both resets with a read in flight: no response, reset state
    write_boundary(3'b011);
    id = axi_submit(1'b0, slice_addr(TOP, 0), '0, '0);
    wait_accepted(id);
    wait_cycles(2);
    wait_cfg_edge();
    assert_rst_n();
    s_axi_aresetn = 1'b0;
    repeat (3) wait_cfg_edge();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    if (!txn_dropped[id]) fail("read answered although both resets were asserted");
    first_read(ADDR_BOUNDARY, 32'd0);
    wait_cycles(20);
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    errors = 0;
    cycle = 0;
    start_clocks();
    txn_count = 0;
    batching = 1'b0;
    rst_history = '0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    scan_cfg_in = 1'b0;
    south_a = '0;
    south_b = '0;
    south_p = '0;
    check_on = 1'b0;
    check_north = 1'b0;
    counting = 1'b0;
    fir_check = 1'b0;
    fir_checked = 0;
    chain_on = 1'b0;
    chain_check = 1'b0;
    chain_enable = 1'b0;
    chain_clear = 1'b0;
    chain_percent = 100;
    replay_active = 1'b0;
    replay_checked = 0;
    checked_outputs = 0;
    south_random = 1'b0;
    ce_percent = 85;
    rst_percent = 3;
    clear_interval = 16;
    bnd_a = '0;
    bnd_b = '0;
    bnd_p = '0;
    boundary_model = '0;
    boundary_shadow = '0;
    for (int i = 0; i < SLICES; i++) begin
      model_state[i] = '0;
      model_attr[i] = attr_reset();
      shadow_attr[i] = attr_reset();
      west_now[i] = west_idle();
      mode[i] = ST_IDLE;
      check_slice[i] = 1'b1;
      flush_slice[i] = 1'b0;
      coefficient[i] = '0;
      increment[i] = '0;
      mac_loaded[i] = 1'b0;
    end

    // The workload run takes no plusarg but its name and the clock period
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    if (test_name != "workload" && $value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    reset_all();
    case (test_name)
      "workload":   test_workload();
      "attributes": test_attributes();
      "axi":        test_axi();
      "debug":      test_debug();
      "boundary":   test_boundary();
      "resets":     test_resets();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(8);

    $display("%s: %0d slice outputs checked in %0d cycles", test_name, checked_outputs, cycle);
    if (checked_outputs == 0) fail("no output was checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
