// ---------------------------------------------------------------------------
// tile_tb.sv : self-checking testbench of the two-slice tile
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

// Slice count of the segment whose workload the tile replays
`ifndef DSP_SLICES
`define DSP_SLICES 28
`endif

module tile_tb;
  import dsp_scoreboard_pkg::*;

  localparam logic [1:0] OP_WRITE = 2'b00;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_CAPTURE = 2'b10;
  localparam logic [1:0] OP_SHIFT = 2'b11;

  typedef struct packed {
    logic        valid;
    logic [1:0]  op;
    logic        broadcast;
    logic [3:0]  hops;
    logic        slice;
    logic [2:0]  word;
    logic [3:0]  strb;
    logic [31:0] data;
  } command_t;

  // =========================================================================
  // Clock and run control
  // =========================================================================

  logic clk;
  int period_ps;
  int offset_test;
  int offset_drive;
  int offset_check;
  string test_name;
  int unsigned seed;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_limit;

  initial begin
    real period_ns;
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    offset_test = period_ps / 8;
    offset_drive = period_ps / 4 - offset_test;
    offset_check = period_ps / 2 - period_ps / 4;
    clk = 1'b0;
    forever begin
      #(period_ps / 2);
      clk = 1'b1;
      #(period_ps - period_ps / 2);
      clk = 1'b0;
    end
  end

  initial begin
    watchdog_limit = 100000;
    wait (cycle >= watchdog_limit);
    $display("BENCH FAIL watchdog expired at cycle %0d in test %s", cycle, test_name);
    $finish;
  end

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

  task automatic tick();
    @(posedge clk);
    #(offset_test);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  // =========================================================================
  // Device under test
  // =========================================================================

  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        south_rst_n;
  logic        north_rst_n;
  command_t    south_cfg;
  command_t    north_cfg;
  logic        north_rdata_valid;
  logic [31:0] north_rdata;
  logic        south_rdata_valid;
  logic [31:0] south_rdata;
  logic [47:0] north_debug;
  logic [47:0] south_debug;
  logic [29:0] south_a;
  logic [17:0] south_b;
  logic [47:0] south_p;
  logic [29:0] north_a;
  logic [17:0] north_b;
  logic [47:0] north_p;

  logic [59:0] west_a;
  logic [35:0] west_b;
  logic [95:0] west_c;
  logic [53:0] west_d;
  logic [11:0] west_opmode;
  logic [5:0]  west_alumode;
  logic [3:0]  west_inmode;
  logic [1:0]  west_cea1;
  logic [1:0]  west_cea2;
  logic [1:0]  west_ceb;
  logic [1:0]  west_cec;
  logic [1:0]  west_ced;
  logic [1:0]  west_cead;
  logic [1:0]  west_cem;
  logic [1:0]  west_cep;
  logic [1:0]  west_cectrl;
  logic [1:0]  west_rsta;
  logic [1:0]  west_rstb;
  logic [1:0]  west_rstc;
  logic [1:0]  west_rstd;
  logic [1:0]  west_rstad;
  logic [1:0]  west_rstm;
  logic [1:0]  west_rstp;
  logic [1:0]  west_rstctrl;
  logic [95:0] east_p;
  logic [1:0]  east_pattern_detect;
  logic [1:0]  east_pattern_bdetect;

  dsp_tile dut (
    .clk                  (clk),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .south_rst_n          (south_rst_n),
    .north_rst_n          (north_rst_n),
    .south_cfg_valid      (south_cfg.valid),
    .south_cfg_op         (south_cfg.op),
    .south_cfg_broadcast  (south_cfg.broadcast),
    .south_cfg_hops       (south_cfg.hops),
    .south_cfg_slice      (south_cfg.slice),
    .south_cfg_word       (south_cfg.word),
    .south_cfg_strb       (south_cfg.strb),
    .south_cfg_data       (south_cfg.data),
    .north_cfg_valid      (north_cfg.valid),
    .north_cfg_op         (north_cfg.op),
    .north_cfg_broadcast  (north_cfg.broadcast),
    .north_cfg_hops       (north_cfg.hops),
    .north_cfg_slice      (north_cfg.slice),
    .north_cfg_word       (north_cfg.word),
    .north_cfg_strb       (north_cfg.strb),
    .north_cfg_data       (north_cfg.data),
    .north_rdata_valid    (north_rdata_valid),
    .north_rdata          (north_rdata),
    .south_rdata_valid    (south_rdata_valid),
    .south_rdata          (south_rdata),
    .north_debug          (north_debug),
    .south_debug          (south_debug),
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

  state_t   model_state [2];
  attr_t    model_attr [2];
  west_t    west_now [2];
  comb_t    comb_now [2];
  logic [47:0] debug_model [2];

  command_t stage;
  command_t stage_bank;
  logic     stage_known;
  logic     rdata_valid_model;
  logic [31:0] rdata_model;
  logic     rdata_known;
  logic     capture_pending;
  longint   capture_edge;
  logic     tile_reset;
  logic     rst_known;
  logic     rst_pin_last;

  // Stimulus controls
  typedef enum int {
    ST_IDLE,
    ST_RANDOM,
    ST_CASCADE,
    ST_COUNT,
    ST_REPLAY,
    ST_FIR,
    ST_ACC,
    ST_LANE
  } stim_e;

  stim_e    mode [2];
  int       ce_percent;
  int       rst_percent;
  logic     south_random;
  int       bus_percent;
  int       bus_act_percent;
  logic     bus_random;
  logic     rdata_random;
  logic     debug_random;
  logic     check_on;
  command_t command_queue [$];
  longint   checked_outputs;
  longint   commands_acted;
  longint   debug_loads;

  logic [247:0] replay_line;
  logic [247:0] replay_previous;
  logic [51:0]  replay_expect;
  int           replay_case;
  int           replay_index;
  logic         replay_active;
  longint       replay_checked;

  // Workload: tap coefficient and segment slice index of each slot
  logic [17:0]  slot_coefficient [2];
  int           slot_index [2];
  logic         bus_hold;
  logic         counting;
  logic         mac_loaded [2];
  longint       macs_checked;

  // Model of the segment's slices below the tile in the workload: FIR taps
  // 0 to 15 and one slice that runs as accumulator or lane add
  localparam int BELOW = WORKLOAD_TAPS + 1;
  localparam int BELOW_TOP = WORKLOAD_TAPS;

  state_t       below_state [BELOW];
  attr_t        below_attr [BELOW];
  west_t        below_west [BELOW];
  comb_t        below_comb [BELOW];
  stim_e        below_mode;
  int           below_index;
  int           below_source;
  logic         below_on;
  logic [29:0]  boundary_a;
  logic [17:0]  boundary_b;
  logic [47:0]  boundary_p;

  function automatic logic acts(command_t command);
    return command.valid && (command.broadcast || command.hops == 4'd0);
  endfunction

  function automatic command_t north_expected(command_t command);
    command_t result;
    result = command;
    if (!command.broadcast && command.hops == 4'd0) result.valid = 1'b0;
    if (command.hops != 4'd0) result.hops = command.hops - 4'd1;
    if (command.op == OP_CAPTURE) result.data[3:0] = command.data[3:0] - 4'd1;
    return result;
  endfunction

  // =========================================================================
  // Model step at the rising edge
  // =========================================================================

  task automatic model_step();
    logic        act;
    logic [47:0] debug_next [2];
    act = !tile_reset && acts(stage);

    // Debug registers
    debug_next = debug_model;
    if (act && stage.op == OP_SHIFT) begin
      debug_next[0] = debug_model[1];
      debug_next[1] = north_debug;
    end
    if (capture_pending && capture_edge == cycle) begin
      debug_next[0] = comb_now[0].ps;
      debug_next[1] = comb_now[1].ps;
      capture_pending = 1'b0;
      debug_loads++;
    end
    if (act && stage.op == OP_CAPTURE) begin
      if (stage.data[3:0] == 4'd0) begin
        debug_next[0] = comb_now[0].ps;
        debug_next[1] = comb_now[1].ps;
        debug_loads++;
      end else begin
        capture_pending = 1'b1;
        capture_edge = cycle + stage.data[3:0];
      end
    end
    debug_model = debug_next;

    // Read return register, which loads only with valid data
    if (act && stage.op == OP_READ) begin
      rdata_valid_model = 1'b1;
      rdata_model = attr_read(model_attr[stage.slice], int'(stage.word));
    end else begin
      rdata_valid_model = north_rdata_valid;
      if (north_rdata_valid) rdata_model = north_rdata;
    end
    rdata_known = 1'b1;

    // Slices; a write takes effect from the next cycle
    for (int i = 0; i < 2; i++) begin
      mac_loaded[i] = !tile_reset && is_mac(model_state[i], west_now[i]) && comb_now[i].defined;
      model_state[i] = slice_next(model_state[i], comb_now[i], west_now[i], tile_reset);
    end
    if (below_on) begin
      for (int j = 0; j < BELOW; j++) begin
        below_state[j] = slice_next(below_state[j], below_comb[j], below_west[j], 1'b0);
      end
    end
    if (act && stage.op == OP_WRITE && stage.word < 3'd5) begin
      model_attr[stage.slice] = attr_write(model_attr[stage.slice], int'(stage.word), stage.data, stage.strb);
    end
    if (act) commands_acted++;

    // Configuration stage; its fields load only with a valid command
    stage = south_cfg;
    if (south_cfg.valid) stage_bank = south_cfg;
    stage_known = 1'b1;

    if (tile_reset) begin
      for (int i = 0; i < 2; i++) begin
        model_attr[i] = attr_reset();
        debug_model[i] = '0;
      end
      stage.valid = 1'b0;
      stage_bank = '0;
      rdata_valid_model = 1'b0;
      rdata_model = '0;
      capture_pending = 1'b0;
    end

    // Reset stage
    tile_reset = !south_rst_n;
    rst_pin_last = south_rst_n;
    rst_known = 1'b1;
  endtask

  task automatic model_eval();
    comb_now[0] = slice_eval(model_state[0], model_attr[0], west_now[0], south_a, south_b, south_p, 1'b1);
    comb_now[1] = slice_eval(model_state[1], model_attr[1], west_now[1],
                             comb_now[0].acout, comb_now[0].bcout, comb_now[0].ps, comb_now[0].p_defined);
  endtask

  // =========================================================================
  // Stimulus
  // =========================================================================

  function automatic west_t stimulus(int i);
    west_t w;
    case (mode[i])
      ST_RANDOM: begin
        w = west_random(ce_percent, rst_percent, f_preg(model_attr[i]));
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
        w = west_run(30'($urandom()) | 30'd1, 18'($urandom()) | 18'd1, random48(), 27'($urandom()),
                     f_preg(model_attr[i]) ? 6'b001001 : 6'b000101, 3'b000, 2'b01);
      end
      ST_REPLAY: begin
        w = (i == 0) ? west_from_vector(replay_line) : west_idle();
      end
      ST_FIR: begin
        w = west_fir(slot_coefficient[i]);
      end
      ST_ACC: begin
        w = west_accumulate(((cycle + slot_index[i]) % CLEAR_INTERVAL) == 0);
      end
      ST_LANE: begin
        w = west_lane();
      end
      default: begin
        w = west_idle();
      end
    endcase
    return w;
  endfunction

  // Slices below the tile, their outputs registered in the rated setting
  task automatic below_cycle();
    boundary_a = 30'($urandom());
    boundary_b = 18'($urandom());
    boundary_p = random48();
    for (int j = 0; j < BELOW; j++) begin
      case (j < WORKLOAD_TAPS ? (below_mode == ST_IDLE ? ST_IDLE : ST_FIR) : below_mode)
        ST_FIR:  below_west[j] = west_fir(fir_coefficient(j));
        ST_ACC:  below_west[j] = west_accumulate(((cycle + below_index) % CLEAR_INTERVAL) == 0);
        ST_LANE: below_west[j] = west_lane();
        default: below_west[j] = west_idle();
      endcase
      if (j == 0) begin
        below_comb[j] = slice_eval(below_state[j], below_attr[j], below_west[j],
                                   boundary_a, boundary_b, boundary_p, 1'b1);
      end else begin
        below_comb[j] = slice_eval(below_state[j], below_attr[j], below_west[j],
                                   below_comb[j-1].acout, below_comb[j-1].bcout, below_comb[j-1].ps, 1'b1);
      end
    end
  endtask

  // Random command; one that acts here is kept well-formed
  function automatic command_t random_command();
    command_t command;
    command = command_t'({$urandom(), $urandom()});
    command.valid = 1'b1;
    if ($urandom_range(99) < bus_act_percent) begin
      if ($urandom_range(1)) command.hops = 4'd0;
      else command.broadcast = 1'b1;
    end else begin
      command.broadcast = 1'b0;
      if (command.hops == 4'd0) command.hops = 4'd1;
    end
    return command;
  endfunction

  // Captures and shifts wait for an open capture, and random writes keep
  // the depth attributes, which change only while a slice is idle
  function automatic command_t legalize(command_t command);
    if (acts(command) && (command.op == OP_CAPTURE || command.op == OP_SHIFT)) begin
      if (capture_pending || (acts(stage) && stage.op == OP_CAPTURE)) begin
        command.op = OP_WRITE;
      end
    end
    if (acts(command) && command.op == OP_WRITE && command.word == 3'd0) begin
      command.data[7:0] = model_attr[command.slice].config_word[7:0];
    end
    return command;
  endfunction

  task automatic drive_cycle();
    command_t command;
    for (int i = 0; i < 2; i++) begin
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

    // South cascade; a replay delays it by the boundary register's cycle
    if (mode[0] == ST_REPLAY) begin
      south_a = replay_previous[180:151];
      south_b = replay_previous[198:181];
      south_p = replay_previous[246:199];
    end else if (south_random) begin
      south_a = 30'($urandom());
      south_b = 18'($urandom());
      south_p = random48();
    end else if (below_on) begin
      below_cycle();
      if (below_source < 0) begin
        south_a = boundary_a;
        south_b = boundary_b;
        south_p = boundary_p;
      end else begin
        south_a = below_comb[below_source].acout;
        south_b = below_comb[below_source].bcout;
        south_p = below_comb[below_source].ps;
      end
    end

    // Configuration bus; a held bus keeps the last command's fields
    if (command_queue.size() > 0) begin
      command = command_queue.pop_front();
    end else if (bus_random && $urandom_range(99) < bus_percent) begin
      command = legalize(random_command());
    end else if (bus_hold) begin
      command = south_cfg;
      command.valid = 1'b0;
    end else begin
      command = command_t'({$urandom(), $urandom()});
      command.valid = 1'b0;
    end
    south_cfg = command;

    if (rdata_random) begin
      north_rdata_valid = $urandom_range(1);
      north_rdata = $urandom();
    end
    if (acts(stage) && stage.op == OP_READ) begin
      north_rdata_valid = 1'b0;
    end
    if (debug_random) begin
      north_debug = random48();
    end
  endtask

  // =========================================================================
  // Checks
  // =========================================================================

  task automatic check_cycle();
    command_t expected;
    if (!check_on) begin
      return;
    end

    for (int i = 0; i < 2; i++) begin
      if (!comb_now[i].p_defined) continue;
      checked_outputs++;
      if (east_p[48*i +: 48] !== comb_now[i].ps || east_pattern_detect[i] !== comb_now[i].detect ||
          east_pattern_bdetect[i] !== comb_now[i].bdetect) begin
        fail($sformatf("slice %0d east_p %h detect %b bdetect %b, expected %h %b %b", i,
                       east_p[48*i +: 48], east_pattern_detect[i], east_pattern_bdetect[i],
                       comb_now[i].ps, comb_now[i].detect, comb_now[i].bdetect));
      end else if (counting && mac_loaded[i] && f_preg(model_attr[i])) begin
        macs_checked++;
      end
    end
    if (north_a !== comb_now[1].acout || north_b !== comb_now[1].bcout) begin
      fail($sformatf("north_a %h north_b %h, expected %h %h", north_a, north_b, comb_now[1].acout, comb_now[1].bcout));
    end
    if (comb_now[1].p_defined && north_p !== comb_now[1].ps) begin
      fail($sformatf("north_p %h, expected %h", north_p, comb_now[1].ps));
    end

    if (rst_known && north_rst_n !== rst_pin_last) begin
      fail($sformatf("north_rst_n %b, expected %b", north_rst_n, rst_pin_last));
    end

    // Both stage registers are clock-gated, so between commands their
    // fields keep the last command and read data
    if (stage_known) begin
      expected = north_expected(stage_bank);
      expected.valid = north_expected(stage).valid;
      if (north_cfg !== expected) begin
        fail($sformatf("north_cfg %h, expected %h", north_cfg, expected));
      end
    end
    if (rdata_known) begin
      if (south_rdata_valid !== rdata_valid_model || south_rdata !== rdata_model) begin
        fail($sformatf("south_rdata %b %h, expected %b %h", south_rdata_valid, south_rdata,
                       rdata_valid_model, rdata_model));
      end
    end
    if (south_debug !== debug_model[0]) begin
      fail($sformatf("south_debug %h, expected %h", south_debug, debug_model[0]));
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

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      model_step();
      cycle++;
      #(offset_test + offset_drive);
      drive_cycle();
      model_eval();
      #(offset_check);
      check_cycle();
    end
  end

  // =========================================================================
  // Bus helpers
  // =========================================================================

  function automatic command_t make_command(logic [1:0] op, logic broadcast, logic [3:0] hops,
                                            logic slice, logic [2:0] word, logic [3:0] strb,
                                            logic [31:0] data);
    command_t command;
    command.valid = 1'b1;
    command.op = op;
    command.broadcast = broadcast;
    command.hops = hops;
    command.slice = slice;
    command.word = word;
    command.strb = strb;
    command.data = data;
    return command;
  endfunction

  task automatic bus_write(input logic slice, input int word, input logic [31:0] data);
    command_queue.push_back(make_command(OP_WRITE, 1'b0, 4'd0, slice, 3'(word), 4'hF, data));
  endtask

  task automatic bus_flush();
    while (command_queue.size() > 0) tick();
    wait_cycles(3);
  endtask

  // Depth fields change only while both slices are idle; the other
  // attributes may change while the slices compute
  task automatic write_random_attributes(input int round);
    stim_e saved [2];
    saved = mode;
    mode[0] = ST_IDLE;
    mode[1] = ST_IDLE;
    tick();
    for (int i = 0; i < 2; i++) begin
      logic [13:0] config_word;
      config_word = 14'($urandom());
      config_word[1:0] = 2'(round + i);
      bus_write(i, 0, {18'($urandom()), config_word});
    end
    bus_flush();
    mode = saved;
    for (int i = 0; i < 2; i++) begin
      logic [13:0] config_word;
      logic [47:0] care;
      config_word = model_attr[i].config_word;
      config_word[13:8] = 6'($urandom());
      bus_write(i, 0, {18'($urandom()), config_word});
      if ($urandom_range(1)) begin
        care = '0;
        for (int k = 0; k < 4; k++) care[$urandom_range(47)] = 1'b1;
        bus_write(i, 1, $urandom());
        bus_write(i, 2, $urandom());
        bus_write(i, 3, ~care[31:0]);
        bus_write(i, 4, {16'($urandom()), ~care[47:32]});
      end
    end
  endtask

  task automatic reset_tile(input int length);
    south_rst_n = 1'b0;
    wait_cycles(length);
    south_rst_n = 1'b1;
  endtask

  // =========================================================================
  // Test: datapath
  // =========================================================================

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
      if (cfg[0][2:0] !== 3'b111) begin
        fail($sformatf("vector case %0d needs BOUNDARY %h, the tile replays only a free-running boundary", n, cfg[0]));
        continue;
      end

      // Slice 0 from reset, configured with every input at zero
      mode[0] = ST_IDLE;
      mode[1] = ST_IDLE;
      south_random = 1'b0;
      south_a = '0;
      south_b = '0;
      south_p = '0;
      reset_tile(2);
      wait_cycles(2);
      for (int word = 0; word < 5; word++) begin
        bus_write(1'b0, word, cfg[word + 1]);
      end
      bus_flush();

      replay_previous = '0;
      replay_line = '0;
      mode[0] = ST_REPLAY;
      for (int k = 0; k < lines; k++) begin
        replay_previous = replay_line;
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
    $display("datapath: %0d vector cases, %0d cycles compared", case_count, replay_checked);
  endtask

  task automatic test_datapath();
    replay_vectors();
    mode[0] = ST_RANDOM;
    mode[1] = ST_RANDOM;
    south_random = 1'b1;
    ce_percent = 85;
    rst_percent = 3;
    for (int round = 0; round < 24; round++) begin
      write_random_attributes(round);
      wait_cycles(60);
    end
  endtask

  // =========================================================================
  // Test: cascade
  // =========================================================================

  task automatic test_cascade();
    mode[0] = ST_CASCADE;
    mode[1] = ST_CASCADE;
    south_random = 1'b1;
    for (int round = 0; round < 16; round++) begin
      mode[0] = ST_IDLE;
      mode[1] = ST_IDLE;
      tick();
      for (int i = 0; i < 2; i++) begin
        logic [13:0] config_word;
        config_word = CONFIG_RESET | 14'h0300;
        config_word[1:0] = 2'(round % 4);
        config_word[10] = round[2];
        config_word[2] = !(round == 5 || round == 12);
        config_word[7] = !(round == 9 || round == 14);
        bus_write(i, 0, {18'd0, config_word});
      end
      bus_flush();
      mode[0] = ST_CASCADE;
      mode[1] = ST_CASCADE;
      ce_percent = (round % 2 == 0) ? 100 : 70;
      rst_percent = (round % 2 == 0) ? 0 : 5;
      wait_cycles(80);
    end
  endtask

  // =========================================================================
  // Test: bus
  // =========================================================================

  task automatic test_bus();
    mode[0] = ST_RANDOM;
    mode[1] = ST_RANDOM;
    south_random = 1'b1;
    rdata_random = 1'b1;
    debug_random = 1'b1;
    ce_percent = 90;
    rst_percent = 2;

    // Every hop count, each operation
    for (int hops = 0; hops < 16; hops++) begin
      for (int op = 0; op < 4; op++) begin
        command_queue.push_back(legalize(make_command(2'(op), 1'b0, 4'(hops), 1'($urandom()),
                                                      3'($urandom()), 4'($urandom()), $urandom())));
        wait_cycles(20);
        command_queue.push_back(legalize(make_command(2'(op), 1'b1, 4'(hops), 1'($urandom()),
                                                      3'($urandom()), 4'($urandom()), $urandom())));
        wait_cycles(20);
      end
    end

    // Reads of every word, including the unmapped ones
    for (int i = 0; i < 2; i++) begin
      for (int word = 0; word < 8; word++) begin
        command_queue.push_back(make_command(OP_READ, 1'b0, 4'd0, 1'(i), 3'(word), 4'hF, $urandom()));
        wait_cycles(2);
      end
    end

    // Random traffic
    bus_random = 1'b1;
    bus_percent = 60;
    bus_act_percent = 50;
    wait_cycles(3000);
    bus_random = 1'b0;
  endtask

  // =========================================================================
  // Test: debug
  // =========================================================================

  task automatic test_debug();
    mode[0] = ST_COUNT;
    mode[1] = ST_COUNT;
    debug_random = 1'b1;
    rdata_random = 1'b1;
    for (int round = 0; round < 4; round++) begin
      mode[0] = ST_IDLE;
      mode[1] = ST_IDLE;
      tick();
      bus_write(round[0], 0, {18'd0, CONFIG_RESET & ~(round[1] ? 14'h0080 : 14'h0000)});
      bus_flush();
      mode[0] = ST_COUNT;
      mode[1] = ST_COUNT;
      for (int count = 0; count < 16; count++) begin
        command_queue.push_back(make_command(OP_CAPTURE, 1'($urandom()), 4'(count ^ round), 1'($urandom()),
                                             3'($urandom()), 4'($urandom()), {28'($urandom()), 4'(count)}));
        wait_cycles(count + 3);
        command_queue.push_back(make_command(OP_SHIFT, 1'b1, 4'($urandom()), 1'($urandom()), 3'($urandom()),
                                             4'($urandom()), $urandom()));
        wait_cycles($urandom_range(3));
        command_queue.push_back(make_command(OP_SHIFT, 1'b0, 4'd0, 1'($urandom()), 3'($urandom()),
                                             4'($urandom()), $urandom()));
        command_queue.push_back(make_command(OP_SHIFT, 1'b1, 4'd0, 1'($urandom()), 3'($urandom()),
                                             4'($urandom()), $urandom()));
        wait_cycles(4);
      end
    end
    $display("debug: %0d capture loads", debug_loads);
  endtask

  // =========================================================================
  // Test: reset
  // =========================================================================

  task automatic test_reset();
    mode[0] = ST_RANDOM;
    mode[1] = ST_RANDOM;
    south_random = 1'b1;
    rdata_random = 1'b1;
    debug_random = 1'b1;
    bus_random = 1'b1;
    bus_percent = 50;
    bus_act_percent = 60;
    ce_percent = 90;
    rst_percent = 2;
    for (int round = 0; round < 30; round++) begin
      wait_cycles($urandom_range(20, 60));
      reset_tile($urandom_range(1, 4));
    end
    bus_random = 1'b0;
    wait_cycles(20);
  endtask

  // =========================================================================
  // Test: workload
  // =========================================================================

  // One part for each tile position of the segment, FIR taps first
  localparam int PARTS = `DSP_SLICES / 2;
  localparam int FIR_PARTS = WORKLOAD_TAPS / 2;
  localparam int MIDDLE_TILE = PARTS / 2;

  // Part of the counted window that a slot runs in window cycle n
  function automatic int part_at(int n);
    int part;
    part = 0;
    for (int k = 1; k < PARTS; k++) begin
      if (n >= k * WORKLOAD_WINDOW / PARTS) part = k;
    end
    return part;
  endfunction

  function automatic logic [13:0] part_config(int part, int slot);
    if (part == 0 && slot == 0) return CONFIG_FIR_FIRST;
    if (part < FIR_PARTS) return CONFIG_FIR;
    return CONFIG_RESET;
  endfunction

  // Slot stimulus and the slices below it for one part
  task automatic enter_part(input int slot, input int part);
    if (part < FIR_PARTS) begin
      mode[slot] = ST_FIR;
      slot_coefficient[slot] = fir_coefficient(2 * part + slot);
    end else begin
      mode[slot] = ST_ACC;
      slot_index[slot] = 2 * part + slot;
    end
    if (slot == 0) begin
      below_source = (part == 0) ? -1 : (part <= FIR_PARTS) ? 2 * part - 1 : BELOW_TOP;
      below_index = 2 * part - 1;
    end
  endtask

  // Lane write of slice s at the middle tile's south pins. Writes for this
  // tile and those above arrive valid, those that the tile below takes
  // arrive with valid cleared, and lower ones never arrive.
  function automatic logic middle_tile_sees(int s, output command_t command);
    command = make_command(OP_WRITE, 1'b0, 4'd0, 1'(s % 2), 3'd0, 4'hF, {18'd0, CONFIG_LANE});
    if (s / 2 >= MIDDLE_TILE) begin
      command.hops = 4'(s / 2 - MIDDLE_TILE);
      return 1'b1;
    end
    command.valid = 1'b0;
    return (s / 2 == MIDDLE_TILE - 1);
  endfunction

  task automatic test_workload();
    int       part [2];
    int       next;
    longint   window_start;
    command_t command;

    // Tap of tile position 0, both slots
    for (int i = 0; i < 2; i++) begin
      bus_write(1'(i), 0, {18'd0, part_config(0, i)});
    end
    bus_flush();
    bus_hold = 1'b1;

    // Taps below the tile run from the start of the fill
    for (int j = 0; j < BELOW; j++) begin
      below_state[j] = '0;
      below_attr[j] = attr_reset();
      below_attr[j].config_word = (j == 0) ? CONFIG_FIR_FIRST : (j < WORKLOAD_TAPS) ? CONFIG_FIR : CONFIG_RESET;
    end
    below_mode = ST_ACC;
    below_on = 1'b1;
    enter_part(0, 0);
    enter_part(1, 0);
    wait_cycles(WORKLOAD_FILL);

    // Counted window in PARTS parts, so that the tile's activity is the
    // average of the segment's tiles. Slot 1 changes part one cycle after
    // slot 0, because the bus lands one attribute word an edge, and each
    // word lands at the edge that starts its slot's part.
    $display("FIGURE workload_start_ns %0.3f", $realtime / 1000.0);
    window_start = cycle;
    counting = 1'b1;
    macs_checked = 0;
    part = '{0, 0};
    for (int n = 0; n < WORKLOAD_WINDOW; n++) begin
      for (int i = 0; i < 2; i++) begin
        next = part_at(n - i);
        if (next != part[i]) begin
          part[i] = next;
          enter_part(i, next);
        end
        next = part_at(n + 2 - i);
        if (n + 2 - i < WORKLOAD_WINDOW && part_config(next, i) != part_config(part_at(n + 1 - i), i)) begin
          bus_write(1'(i), 0, {18'd0, part_config(next, i)});
        end
      end
      tick();
    end
    counting = 1'b0;
    $display("workload: %0d multiply-accumulates checked in %0d cycles", macs_checked, cycle - window_start);
    $display("workload: window in %0d parts, %0d of them FIR taps", PARTS, FIR_PARTS);
    if (macs_checked != 2 * WORKLOAD_WINDOW) begin
      fail($sformatf("%0d multiply-accumulates checked in the counted window, expected %0d",
                     macs_checked, 2 * WORKLOAD_WINDOW));
    end

    // Reconfiguration: slices idle, the segment's lane writes at the
    // middle tile, which sees each one cycle a tile after the strip sends it
    mode[0] = ST_IDLE;
    mode[1] = ST_IDLE;
    below_mode = ST_IDLE;
    below_attr[BELOW_TOP].config_word = CONFIG_LANE;
    for (int r = 0; r < WORKLOAD_RECONFIG; r++) begin
      for (int s = 0; s < 2 * PARTS; s++) begin
        if (r == LANE_WRITE_FIRST + LANE_WRITE_SPACING * s + 1 + MIDDLE_TILE && middle_tile_sees(s, command)) begin
          command_queue.push_back(command);
        end
      end
      tick();
    end
    for (int i = 0; i < 2; i++) begin
      if (model_attr[i].config_word !== CONFIG_LANE) begin
        fail($sformatf("slot %0d has word 0 %h after the reconfiguration, expected %h",
                       i, model_attr[i].config_word, CONFIG_LANE));
      end
    end

    // Four-lane add, with the slice below it
    mode[0] = ST_LANE;
    mode[1] = ST_LANE;
    below_mode = ST_LANE;
    below_source = BELOW_TOP;
    wait_cycles(WORKLOAD_LANES);
    $display("FIGURE workload_end_ns %0.3f", $realtime / 1000.0);
    below_on = 1'b0;
    mode[0] = ST_IDLE;
    mode[1] = ST_IDLE;
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    errors = 0;
    cycle = 0;
    south_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    south_cfg = '0;
    north_rdata_valid = 1'b0;
    north_rdata = '0;
    north_debug = '0;
    south_a = '0;
    south_b = '0;
    south_p = '0;
    check_on = 1'b0;
    stage = '0;
    stage_bank = '0;
    stage_known = 1'b0;
    rdata_known = 1'b0;
    rdata_valid_model = 1'b0;
    rdata_model = '0;
    capture_pending = 1'b0;
    capture_edge = 0;
    tile_reset = 1'b1;
    rst_known = 1'b0;
    rst_pin_last = 1'b0;
    south_random = 1'b0;
    bus_random = 1'b0;
    bus_percent = 0;
    bus_act_percent = 0;
    rdata_random = 1'b0;
    debug_random = 1'b0;
    ce_percent = 85;
    rst_percent = 3;
    replay_active = 1'b0;
    replay_checked = 0;
    bus_hold = 1'b0;
    counting = 1'b0;
    macs_checked = 0;
    below_on = 1'b0;
    below_mode = ST_IDLE;
    below_source = -1;
    below_index = 0;
    checked_outputs = 0;
    commands_acted = 0;
    debug_loads = 0;
    for (int i = 0; i < 2; i++) begin
      model_state[i] = '0;
      model_attr[i] = attr_reset();
      debug_model[i] = '0;
      west_now[i] = west_idle();
      mode[i] = ST_IDLE;
      mac_loaded[i] = 1'b0;
      slot_coefficient[i] = '0;
      slot_index[i] = 0;
    end

    // The workload run takes no plusarg but its name and the clock period
    test_name = "datapath";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    if (test_name != "workload" && $value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Checks start once the reset has reached every register
    wait_cycles(4);
    check_on = 1'b1;
    south_rst_n = 1'b1;
    wait_cycles(2);

    case (test_name)
      "datapath": test_datapath();
      "cascade":  test_cascade();
      "bus":      test_bus();
      "debug":    test_debug();
      "reset":    test_reset();
      "workload": test_workload();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    bus_flush();
    wait_cycles(8);

    $display("%s: %0d slice outputs checked, %0d commands acted on in %0d cycles",
             test_name, checked_outputs, commands_acted, cycle);
    if (checked_outputs == 0) fail("no output was checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
