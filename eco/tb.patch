diff -ru a/tb/segment_tb.sv b/tb/segment_tb.sv
--- a/tb/segment_tb.sv	2026-12-24 05:40:59.954651103 +0000
+++ b/tb/segment_tb.sv	2026-12-24 05:49:23.283586322 +0000
@@ -17,6 +17,11 @@
   localparam int SETTLE = 2 * TILES + 12;
   localparam int HISTORY = 512;
 
+  // Registers from the rst_n pin to the strip's reset. With rst_n low from
+  // cycle c, the bridge enters reset at edge c + RESET_STAGES and the
+  // strip's clk registers are cleared at the edge after it.
+  localparam int RESET_STAGES = 3;
+
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -39,7 +44,8 @@
     ST_COUNT,
     ST_CHAIN,
     ST_COMPARE,
-    ST_REPLAY
+    ST_REPLAY,
+    ST_FIR_CHAIN
   } stim_e;
 
   // =========================================================================
@@ -278,6 +284,30 @@
   longint      chain_checked;
   longint      chain_differs;
 
+  // FIR tap in slice 0 fed across the boundary. Its ideal pipeline, from the
+  // A and P boundary banks to P, stalls and clears with the chain below.
+  typedef enum int {
+    OTHER_LOW,
+    OTHER_HIGH,
+    OTHER_STALLS
+  } other_e;
+
+  logic        tap_on;
+  logic        tap_check;
+  other_e      tap_other;
+  logic [1:0]  tap_areg;
+  logic [29:0] tap_bnd_a;
+  logic [47:0] tap_bnd_p;
+  logic [29:0] tap_a1;
+  logic [29:0] tap_a2;
+  logic [26:0] tap_ad;
+  logic [47:0] tap_m;
+  logic [47:0] tap_p;
+  longint      tap_checked;
+  longint      tap_differs;
+  longint      tap_model_differs;
+  string       tap_first_differs;
+
   // Vector replay
   logic [247:0] replay_line;
   logic [51:0]  replay_expect;
@@ -286,11 +316,12 @@
   logic         replay_active;
   longint       replay_checked;
 
-  // Strip or any tile in reset during the previous cycle
+  // rst_n low at the pin in the last cycle, or the reset chain, the strip or
+  // any tile in reset during the previous cycle
   function automatic logic core_reset_before();
     logic result;
     result = 1'b0;
-    for (int k = 1; k <= TILES + 1; k++) begin
+    for (int k = 0; k <= TILES + RESET_STAGES; k++) begin
       if (!rst_history[k]) result = 1'b1;
     end
     return result;
@@ -302,9 +333,14 @@
 
   task automatic model_step();
     logic strip_reset;
+    logic bank_a_enable;
+
+    // The A bank follows the enable of the slice 0 register that it feeds
+    bank_a_enable = (f_areg(model_attr[0]) >= 2) ? west_now[0].cea1 : west_now[0].cea2;
+
     for (int i = 0; i < SLICES; i++) begin
       logic tile_reset;
-      tile_reset = !rst_history[i / 2 + 1];
+      tile_reset = !rst_history[i / 2 + RESET_STAGES];
       mac_loaded[i] = !tile_reset && is_mac(model_state[i], west_now[i]) && comb_now[i].defined;
       model_state[i] = slice_next(model_state[i], comb_now[i], west_now[i], tile_reset);
       if (tile_reset) begin
@@ -312,7 +348,7 @@
       end
     end
 
-    strip_reset = !rst_history[0];
+    strip_reset = !rst_history[RESET_STAGES - 1];
     if (strip_reset) begin
       bnd_a = '0;
       bnd_b = '0;
@@ -321,7 +357,7 @@
     end else begin
       if (boundary_model[0]) bnd_a = south_a;
       else if (west_now[0].rsta) bnd_a = '0;
-      else if (west_now[0].cea1) bnd_a = south_a;
+      else if (bank_a_enable) bnd_a = south_a;
       if (boundary_model[1]) bnd_b = south_b;
       else if (west_now[0].rstb) bnd_b = '0;
       else if (west_now[0].ceb) bnd_b = south_b;
@@ -330,6 +366,30 @@
       else if (west_now[0].cep) bnd_p = south_p;
     end
 
+    if (tap_on) begin
+      if (chain_clear) begin
+        tap_bnd_a = '0;
+        tap_bnd_p = '0;
+        tap_a1 = '0;
+        tap_a2 = '0;
+        tap_ad = '0;
+        tap_m = '0;
+        tap_p = '0;
+      end else if (chain_enable) begin
+        logic [29:0] a1_stage;
+        logic [29:0] a2_stage;
+        a1_stage = (tap_areg >= 2) ? tap_a1 : tap_bnd_a;
+        a2_stage = (tap_areg >= 1) ? tap_a2 : a1_stage;
+        tap_p = tap_bnd_p + tap_m;
+        tap_m = sign_extend_product(tap_ad, coefficient[0]);
+        tap_ad = a2_stage[26:0];
+        tap_a2 = a1_stage;
+        tap_a1 = tap_bnd_a;
+        tap_bnd_a = below_a;
+        tap_bnd_p = below_p;
+      end
+    end
+
     if (chain_on) begin
       if (chain_clear) begin
         ideal_p = '0;
@@ -435,6 +495,15 @@
       ST_REPLAY: begin
         w = west_from_vector(replay_line);
       end
+      ST_FIR_CHAIN: begin
+        w = west_fir(coefficient[i]);
+        {w.cea1, w.cea2, w.cec, w.ced, w.cead, w.cem, w.cep} = {7{chain_enable}};
+        {w.rsta, w.rstad, w.rstm, w.rstp} = {4{chain_clear}};
+        if (i == 0 && tap_other != OTHER_STALLS) begin
+          if (f_areg(model_attr[0]) >= 2) w.cea2 = (tap_other == OTHER_HIGH);
+          else w.cea1 = (tap_other == OTHER_HIGH);
+        end
+      end
       default: begin
         w = west_idle();
       end
@@ -506,6 +575,16 @@
     return sum;
   endfunction
 
+  // A FIR tap run reports its differences from the model once, at its end
+  task automatic model_differs(input string message);
+    if (tap_on) begin
+      if (tap_model_differs == 0) tap_first_differs = $sformatf("in cycle %0d %s", cycle, message);
+      tap_model_differs++;
+    end else begin
+      fail(message);
+    end
+  endtask
+
   task automatic check_cycle();
     for (int i = 0; i < SLICES; i++) begin
       p_history[cycle % HISTORY][i] = comb_now[i].ps;
@@ -526,8 +605,8 @@
       end
       checked_outputs++;
       if (p !== comb_now[i].ps || detect !== comb_now[i].detect || bdetect !== comb_now[i].bdetect) begin
-        fail($sformatf("slice %0d east_p %h detect %b bdetect %b, expected %h %b %b",
-                       i, p, detect, bdetect, comb_now[i].ps, comb_now[i].detect, comb_now[i].bdetect));
+        model_differs($sformatf("slice %0d east_p %h detect %b bdetect %b, expected %h %b %b",
+                                i, p, detect, bdetect, comb_now[i].ps, comb_now[i].detect, comb_now[i].bdetect));
       end else if (counting && mac_loaded[i] && f_preg(model_attr[i])) begin
         macs_checked++;
       end
@@ -535,11 +614,11 @@
 
     if (check_north) begin
       if (north_a !== comb_now[TOP].acout || north_b !== comb_now[TOP].bcout) begin
-        fail($sformatf("north_a %h north_b %h, expected %h %h",
-                       north_a, north_b, comb_now[TOP].acout, comb_now[TOP].bcout));
+        model_differs($sformatf("north_a %h north_b %h, expected %h %h",
+                                north_a, north_b, comb_now[TOP].acout, comb_now[TOP].bcout));
       end
       if (comb_now[TOP].p_defined && north_p !== comb_now[TOP].ps) begin
-        fail($sformatf("north_p %h, expected %h", north_p, comb_now[TOP].ps));
+        model_differs($sformatf("north_p %h, expected %h", north_p, comb_now[TOP].ps));
       end
     end
 
@@ -564,6 +643,11 @@
       end
     end
 
+    if (tap_check) begin
+      tap_checked++;
+      if (east_p[47:0] !== tap_p) tap_differs++;
+    end
+
     if (counting) begin
       window_cycles++;
     end
@@ -656,6 +740,7 @@
   longint      txn_accept_cycle [TXN_MAX];
   longint      txn_resp_cycle [TXN_MAX];
   longint      txn_valid_cycle [TXN_MAX];
+  longint      txn_present_cycle [TXN_MAX];
   int          txn_count;
   int          write_queue [$];
   int          read_queue [$];
@@ -694,6 +779,7 @@
     txn_dropped[id] = 1'b0;
     txn_resp[id] = 2'bxx;
     txn_valid_cycle[id] = -1;
+    txn_present_cycle[id] = -1;
     txn_rdata[id] = 'x;
     if (write) write_queue.push_back(id);
     else read_queue.push_back(id);
@@ -836,6 +922,7 @@
     // Requests for this cycle
     if (wr_active < 0 && write_queue.size() > 0 && (eager || wr_pending < 0)) begin
       wr_active = write_queue.pop_front();
+      txn_present_cycle[wr_active] = cycle;
       aw_cycles = 0;
     end
     if (wr_active >= 0) begin
@@ -854,6 +941,7 @@
     end
     if (rd_active < 0 && read_queue.size() > 0 && (eager || rd_pending < 0)) begin
       rd_active = read_queue.pop_front();
+      txn_present_cycle[rd_active] = cycle;
     end
     if (rd_active >= 0) begin
       s_axi_arvalid = 1'b1;
@@ -875,7 +963,7 @@
     rdata_seen = rdata_now;
     core_reset_seen = core_reset_before();
     if ((awready_now || arready_now) && core_reset_seen) begin
-      fail($sformatf("AWREADY %b ARREADY %b while the core logic is in reset (rst_n of the last cycles %b, newest right)",
+      fail($sformatf("AWREADY %b ARREADY %b with rst_n low or the core logic in reset (rst_n of the last cycles %b, newest right)",
                      awready_now, arready_now, rst_history[15:0]));
     end
   endtask
@@ -2112,6 +2200,545 @@
   endtask
 
   // =========================================================================
+  // Test: reset_order
+  // =========================================================================
+
+  typedef enum int {
+    ACCESS_SLICE_WRITE,
+    ACCESS_SLICE_READ,
+    ACCESS_ID_READ,
+    ACCESS_BOUNDARY_WRITE
+  } access_e;
+
+  // Slice of the reads, in tile 0, and of the writes, in the top tile
+  localparam int READ_SLICE = 1;
+
+  longint order_quiet;
+  int     order_early;
+  int     order_killed;
+  int     order_late;
+
+  function automatic string access_name(input access_e kind);
+    case (kind)
+      ACCESS_SLICE_WRITE: return "slice write";
+      ACCESS_SLICE_READ:  return "slice read";
+      ACCESS_ID_READ:     return "ID read";
+      default:            return "BOUNDARY write";
+    endcase
+  endfunction
+
+  // Edges from the address handshake to BVALID or RVALID
+  function automatic int response_delay(input access_e kind);
+    case (kind)
+      ACCESS_SLICE_READ: return 6 + 2 * (READ_SLICE / 2);
+      ACCESS_ID_READ:    return 0;
+      default:           return 2;
+    endcase
+  endfunction
+
+  // cfg_clk rises with the odd clk edges
+  function automatic longint cfg_edge_from(input longint clk_edge);
+    return clk_edge | 1;
+  endfunction
+
+  function automatic int submit_access(input access_e kind, input logic [31:0] data);
+    case (kind)
+      ACCESS_SLICE_WRITE: return axi_submit(1'b1, slice_addr(TOP, 1), data, 4'hF);
+      ACCESS_SLICE_READ:  return axi_submit(1'b0, slice_addr(READ_SLICE, 1), '0, '0);
+      ACCESS_ID_READ:     return axi_submit(1'b0, ADDR_ID, '0, '0);
+      default:            return axi_submit(1'b1, ADDR_BOUNDARY, 32'd0, 4'hF);
+    endcase
+  endfunction
+
+  // Response of an access accepted at edge accepted, with the bridge in
+  // reset from edge bridge_reset. A remote access stands if its response
+  // would have risen by the edge after bridge_reset, and is otherwise
+  // answered with SLVERR and RDATA 0.
+  task automatic check_response(input access_e kind, input int id, input longint bridge_reset,
+                                input logic [31:0] data, input string label);
+    longint      accepted;
+    logic        killed;
+    logic [31:0] expected;
+    accepted = txn_accept_cycle[id];
+    killed = (kind != ACCESS_ID_READ) && (accepted < bridge_reset) &&
+             (accepted + response_delay(kind) > bridge_reset + 1);
+    expected = 32'd0;
+    if (kind == ACCESS_ID_READ) begin
+      expected = ID_VALUE;
+    end else if (kind == ACCESS_SLICE_READ && !killed && accepted < bridge_reset) begin
+      expected = data;
+    end
+    if (txn_dropped[id] || !txn_done[id]) begin
+      fail($sformatf("%s: %s: no response", test_name, label));
+    end else if (killed) begin
+      order_killed++;
+      if (txn_resp[id] !== SLVERR || (!txn_write[id] && txn_rdata[id] !== 32'd0)) begin
+        fail($sformatf("%s: %s: accepted at edge %0d gives %h %b, expected SLVERR",
+                       test_name, label, accepted, txn_rdata[id], txn_resp[id]));
+      end
+    end else if (txn_resp[id] !== OKAY || (!txn_write[id] && txn_rdata[id] !== expected)) begin
+      fail($sformatf("%s: %s: accepted at edge %0d gives %h %b, expected %h OKAY",
+                     test_name, label, accepted, txn_rdata[id], txn_resp[id], expected));
+    end else if (txn_valid_cycle[id] != accepted + response_delay(kind)) begin
+      fail($sformatf("%s: %s: accepted at edge %0d answered at edge %0d, expected %0d",
+                     test_name, label, accepted, txn_valid_cycle[id], accepted + response_delay(kind)));
+    end
+  endtask
+
+  // An access is accepted four edges after VALID if that comes before the
+  // bridge's reset, and otherwise at the first cfg_clk edge at least three
+  // edges after the bridge reports ready
+  task automatic check_accept(input int id, input longint bridge_reset, input longint bridge_ready,
+                              input string label);
+    longint accepted;
+    longint expected;
+    accepted = txn_accept_cycle[id];
+    expected = txn_present_cycle[id] + 4;
+    if (expected >= bridge_reset) begin
+      expected = cfg_edge_from((expected > bridge_ready + 3) ? expected : bridge_ready + 3);
+    end
+    if (accepted >= bridge_reset && accepted < bridge_ready + 3) begin
+      fail($sformatf("%s: %s: address handshake at edge %0d with the bridge in reset from edge %0d until it is ready at %0d",
+                     test_name, label, accepted, bridge_reset, bridge_ready));
+    end else if (accepted != expected) begin
+      fail($sformatf("%s: %s: address handshake at edge %0d, expected %0d",
+                     test_name, label, accepted, expected));
+    end
+    if (accepted < bridge_reset) order_early++;
+    else order_late++;
+  endtask
+
+  // One access presented in cycle present and an rst_n pulse from cycle
+  // present + offset
+  task automatic order_case(input access_e kind, input int pulse, input int offset);
+    int          id;
+    longint      present;
+    longint      start;
+    longint      bridge_reset;
+    longint      bridge_ready;
+    logic [31:0] data;
+    string       label;
+
+    while (cycle < order_quiet) tick();
+    data = $urandom();
+    if (kind == ACCESS_SLICE_READ) begin
+      write_attr(READ_SLICE, 1, data, 4'hF);
+    end
+
+    present = cfg_edge_from(cycle + pulse + 2);
+    start = present + offset;
+    id = -1;
+    while (cycle <= present || cycle <= start + pulse) begin
+      if (cycle == start) assert_rst_n();
+      if (cycle == start + pulse) rst_n = 1'b1;
+      if (cycle == present) id = submit_access(kind, data);
+      tick();
+    end
+    axi_wait(id);
+
+    bridge_reset = start + RESET_STAGES;
+    bridge_ready = start + pulse + RESET_STAGES + 2 * TILES + 4;
+    order_quiet = bridge_ready + 4;
+    label = $sformatf("%s presented in cycle %0d, rst_n low in cycles %0d to %0d",
+                      access_name(kind), txn_present_cycle[id], start, start + pulse - 1);
+    if (txn_present_cycle[id] != present) begin
+      fail($sformatf("%s: %s: VALID not presented in cycle %0d", test_name, label, present));
+    end
+    check_accept(id, bridge_reset, bridge_ready, label);
+    check_response(kind, id, bridge_reset, data, label);
+
+    // A write accepted ahead of the reset ends at the reset value
+    if (kind == ACCESS_SLICE_WRITE && txn_accept_cycle[id] >= bridge_reset) begin
+      shadow_attr[TOP] = attr_write(shadow_attr[TOP], 1, data, 4'hF);
+    end
+    if (kind == ACCESS_SLICE_WRITE) begin
+      read_expect(slice_addr(TOP, 1), attr_read(shadow_attr[TOP], 1), OKAY);
+    end
+  endtask
+
+  // A read in flight, both resets together, and an access in the first
+  // cycle after them
+  task automatic order_both(input access_e kind, input int pulse, input int phase);
+    int          first;
+    int          id;
+    longint      start;
+    longint      bridge_ready;
+    logic [31:0] data;
+    string       label;
+
+    while (cycle < order_quiet) tick();
+    first = axi_submit(1'b0, slice_addr(TOP, 1), '0, '0);
+    wait_accepted(first);
+    wait_cycles(2);
+    if (cycle % 2 != phase) tick();
+    start = cycle;
+    assert_rst_n();
+    s_axi_aresetn = 1'b0;
+    wait_cycles(pulse);
+    rst_n = 1'b1;
+    s_axi_aresetn = 1'b1;
+    data = $urandom();
+    id = submit_access(kind, data);
+    axi_wait(id);
+
+    bridge_ready = start + pulse + RESET_STAGES + 2 * TILES + 4;
+    order_quiet = bridge_ready + 4;
+    label = $sformatf("%s presented in cycle %0d, rst_n and s_axi_aresetn low in cycles %0d to %0d",
+                      access_name(kind), txn_present_cycle[id], start, start + pulse - 1);
+    if (!txn_dropped[first]) begin
+      fail($sformatf("reset_order: read in flight answered although both resets were asserted in cycles %0d to %0d",
+                     start, start + pulse - 1));
+    end
+    check_accept(id, start + RESET_STAGES, bridge_ready, label);
+    check_response(kind, id, start + RESET_STAGES, data, label);
+    if (kind == ACCESS_SLICE_WRITE) begin
+      shadow_attr[TOP] = attr_write(shadow_attr[TOP], 1, data, 4'hF);
+      read_expect(slice_addr(TOP, 1), data, OKAY);
+    end
+  endtask
+
+  task automatic test_reset_order();
+    access_e kinds [4];
+    kinds = '{ACCESS_SLICE_WRITE, ACCESS_SLICE_READ, ACCESS_ID_READ, ACCESS_BOUNDARY_WRITE};
+    order_quiet = 0;
+    order_early = 0;
+    order_killed = 0;
+    order_late = 0;
+
+    // The port alone is judged here, with the slices idle
+    quiesce();
+    batch_end();
+
+    // rst_n pulses of two to four cycles, from well after the handshake to
+    // before VALID, so that each phase of cfg_clk meets each case
+    foreach (kinds[k]) begin
+      for (int pulse = 2; pulse <= 4; pulse++) begin
+        for (int offset = 6; offset >= -(pulse + 1); offset--) begin
+          order_case(kinds[k], pulse, offset);
+        end
+      end
+    end
+
+    foreach (kinds[k]) begin
+      for (int pulse = 2; pulse <= 4; pulse++) begin
+        for (int phase = 0; phase < 2; phase++) begin
+          order_both(kinds[k], pulse, phase);
+        end
+      end
+    end
+
+    $display("reset_order: %0d accesses accepted before the bridge reset (%0d of them SLVERR), %0d after the drain",
+             order_early, order_killed, order_late);
+    quiesce();
+    commit();
+    traffic_on();
+    wait_cycles(40);
+  endtask
+
+  // =========================================================================
+  // Test: boundary_areg
+  // =========================================================================
+
+  localparam int TAP_CYCLES = 160;
+
+  // Slice 0 takes A from the boundary bank and passes a1_stage north
+  function automatic logic [13:0] tap_config(input logic [1:0] areg);
+    return (CONFIG_RESET & ~14'h0003) | 14'(areg) | 14'h0100;
+  endfunction
+
+  function automatic string other_name(input other_e other);
+    case (other)
+      OTHER_LOW:  return "held at 0";
+      OTHER_HIGH: return "held at 1";
+      default:    return "stalling with the chain";
+    endcase
+  endfunction
+
+  // Slice 0 as a FIR tap fed by the chain below, slice 1 the next tap
+  task automatic tap_start();
+    below_a = south_a;
+    below_b = south_b;
+    below_p = south_p;
+    chain_on = 1'b1;
+    chain_percent = 70;
+    rst_percent = 4;
+    ce_percent = 80;
+    coefficient[0] = fir_coefficient(0);
+    coefficient[1] = fir_coefficient(1);
+    mode[0] = ST_FIR_CHAIN;
+    mode[1] = ST_FIR_CHAIN;
+    for (int i = 2; i < SLICES; i++) begin
+      mode[i] = ST_CASCADE;
+    end
+    tap_on = 1'b1;
+  endtask
+
+  // Every slice is cleared at the next commit, so that each run starts
+  // from the model's state
+  task automatic tap_stop();
+    quiesce();
+    chain_on = 1'b0;
+    tap_on = 1'b0;
+    tap_check = 1'b0;
+    for (int i = 0; i < SLICES; i++) begin
+      check_slice[i] = 1'b0;
+    end
+  endtask
+
+  // One run under the attributes in force. The ideal pipeline applies while
+  // the other A enable drives no register on the path to P.
+  task automatic tap_run(input other_e other, input string label);
+    logic  ideal;
+    string note;
+    tap_other = other;
+    tap_areg = f_areg(model_attr[0]);
+    tap_model_differs = 0;
+    tap_first_differs = "";
+    wait_cycles(4);
+    tap_bnd_a = bnd_a;
+    tap_bnd_p = bnd_p;
+    tap_a1 = model_state[0].a1;
+    tap_a2 = model_state[0].a2;
+    tap_ad = model_state[0].ad;
+    tap_m = model_state[0].m;
+    tap_p = model_state[0].p;
+    tap_checked = 0;
+    tap_differs = 0;
+    tap_check = 1'b1;
+    wait_cycles(TAP_CYCLES);
+    tap_check = 1'b0;
+
+    ideal = (other == OTHER_STALLS) || (tap_areg < 2);
+    note = ideal ? "" : " (not compared)";
+    $display("boundary_areg: AREG %0d %s, other A enable %s: %0d cycles, %0d differ from the stalled FIR%s",
+             tap_areg, label, other_name(other), tap_checked, tap_differs, note);
+    if (tap_model_differs != 0) begin
+      fail($sformatf("boundary_areg: AREG %0d %s, other A enable %s: %0d outputs differ from the model, first %s",
+                     tap_areg, label, other_name(other), tap_model_differs, tap_first_differs));
+    end
+    if (ideal && tap_differs != 0) begin
+      fail($sformatf("boundary_areg: AREG %0d %s, other A enable %s: the FIR across the boundary skips or repeats a sample in %0d of %0d cycles",
+                     tap_areg, label, other_name(other), tap_differs, tap_checked));
+    end
+    if (tap_checked != TAP_CYCLES) begin
+      fail("boundary_areg: run incomplete");
+    end
+  endtask
+
+  // Word 0 of slice 0 with byte 0 alone written
+  task automatic write_areg(input logic [1:0] areg);
+    write_attr(0, 0, {24'($urandom()), 8'(tap_config(areg))}, 4'b0001);
+  endtask
+
+  // Word 0 of slice 0 written under strobes 1110, with AREG[1] flipped in
+  // the byte that the strobes leave alone
+  task automatic write_areg_unstrobed();
+    logic [31:0] word;
+    word = attr_read(shadow_attr[0], 0);
+    write_attr(0, 0, {16'($urandom()), word[15:8], word[7:0] ^ 8'h02}, 4'b1110);
+  endtask
+
+  // A write of AREG 0 accepted at edge start + late, with rst_n low from
+  // cycle start for two cycles
+  task automatic areg_write_at_reset(input int late);
+    int     id;
+    longint present;
+    longint start;
+    string  answer;
+    present = cfg_edge_from(cycle + 2);
+    start = present + 4 - late;
+    id = -1;
+    while (cycle <= present || cycle <= start + 2) begin
+      if (cycle == present) id = axi_submit(1'b1, slice_addr(0, 0), {18'd0, tap_config(0)}, 4'hF);
+      if (cycle == start) assert_rst_n();
+      if (cycle == start + 2) rst_n = 1'b1;
+      tick();
+    end
+    axi_wait(id);
+    answer = (txn_resp[id] === OKAY) ? "OKAY" : (txn_resp[id] === SLVERR) ? "SLVERR" : "neither OKAY nor SLVERR";
+    $display("boundary_areg: write of AREG 0 accepted at edge %0d, rst_n low from cycle %0d, answered %s",
+             txn_accept_cycle[id], start, answer);
+    if (txn_dropped[id] || (txn_resp[id] !== OKAY && txn_resp[id] !== SLVERR)) begin
+      fail("boundary_areg: write of AREG overtaken by rst_n got no valid response");
+    end
+    read_expect(slice_addr(0, 0), {18'd0, CONFIG_RESET}, OKAY);
+  endtask
+
+  task automatic test_boundary_areg();
+    // AREG 2 from a full write, then 3, 1 and 0 from writes of byte 0 alone
+    quiesce();
+    write_config(0, tap_config(2));
+    write_config(1, CONFIG_FIR);
+    commit();
+    tap_start();
+    tap_run(OTHER_STALLS, "from a full write");
+    tap_run(OTHER_LOW, "from a full write");
+    tap_run(OTHER_HIGH, "from a full write");
+    for (int areg = 3; areg >= 0; areg--) begin
+      if (areg == 2) continue;
+      tap_stop();
+      write_areg(2'(areg));
+      commit();
+      tap_start();
+      tap_run(OTHER_LOW, "from byte 0 alone");
+      tap_run(OTHER_HIGH, "from byte 0 alone");
+    end
+
+    // Strobe bit 0 clear keeps AREG and the bank's enable, both ways
+    tap_stop();
+    write_areg_unstrobed();
+    commit();
+    tap_start();
+    tap_run(OTHER_HIGH, "kept under strobes 1110");
+    tap_stop();
+    write_areg(2'd2);
+    write_areg_unstrobed();
+    commit();
+    tap_start();
+    tap_run(OTHER_HIGH, "kept under strobes 1110");
+
+    // AREG 1, then writes of AREG 2 answered with SLVERR
+    tap_stop();
+    write_areg(2'd1);
+    batch_end();
+    for (int word = 5; word < 8; word++) begin
+      write_expect(slice_addr(0, word), {18'd0, tap_config(2)}, 4'hF, SLVERR);
+    end
+    write_expect(slice_addr(SLICES, 0), {18'd0, tap_config(2)}, 4'hF, SLVERR);
+    write_expect(slice_addr(30, 0), {18'd0, tap_config(2)}, 4'hF, SLVERR);
+    commit();
+    tap_start();
+    tap_run(OTHER_HIGH, "after writes answered with SLVERR");
+
+    // AREG[1] = 1 written to the other slot of tile 0, to tile 1, to the
+    // other words of slice 0, and left in the stale data of a read of word 0
+    tap_stop();
+    write_attr(1, 0, {18'd0, CONFIG_FIR}, 4'hF);
+    write_attr(2, 0, {18'd0, CONFIG_RESET}, 4'hF);
+    for (int word = 1; word < 5; word++) begin
+      write_attr(0, word, $urandom() | 32'h2, 4'hF);
+    end
+    batch_end();
+    read_expect(slice_addr(0, 0), attr_read(shadow_attr[0], 0), OKAY);
+    commit();
+    tap_start();
+    tap_run(OTHER_HIGH, "after writes of other slices and words");
+
+    // A write of AREG 0 that rst_n overtakes leaves the reset value
+    for (int late = 1; late <= 2; late++) begin
+      tap_stop();
+      batch_end();
+      areg_write_at_reset(late);
+      write_attr(0, 0, 32'h0000_0100, 4'b0010);
+      write_config(1, CONFIG_FIR);
+      commit();
+      tap_start();
+      tap_run(OTHER_HIGH, "after a write of AREG 0 overtaken by rst_n");
+    end
+
+    tap_stop();
+    commit();
+  endtask
+
+  // =========================================================================
+  // Test: reset_regress
+  // =========================================================================
+
+  // Access presented in the first cycle after a long reset. The drain of
+  // the configuration bus sets the handshake, and the window holds for a
+  // reset chain of one to three stages.
+  task automatic long_reset(input logic both, input int phase, input access_e kind);
+    int          id;
+    longint      first_high;
+    logic [31:0] data;
+    quiesce();
+    batch_end();
+    if (cycle % 2 != phase) tick();
+    assert_rst_n();
+    if (both) s_axi_aresetn = 1'b0;
+    wait_cycles(3 * TILES);
+    rst_n = 1'b1;
+    s_axi_aresetn = 1'b1;
+    first_high = cycle + 1;
+    data = $urandom();
+    id = submit_access(kind, data);
+    axi_wait(id);
+    if (txn_accept_cycle[id] < first_high + 2 * TILES + 7 || txn_accept_cycle[id] > first_high + 2 * TILES + 10) begin
+      fail($sformatf("reset_regress: %s after %s accepted at edge %0d, %0d edges after rst_n was sampled high",
+                     access_name(kind), both ? "both resets" : "rst_n", txn_accept_cycle[id],
+                     txn_accept_cycle[id] - first_high));
+    end
+    check_response(kind, id, first_high - 1 + RESET_STAGES, data, access_name(kind));
+    if (kind == ACCESS_SLICE_WRITE) begin
+      shadow_attr[TOP] = attr_write(shadow_attr[TOP], 1, data, 4'hF);
+      read_expect(slice_addr(TOP, 1), data, OKAY);
+    end
+    commit();
+    traffic_on();
+    wait_cycles(20);
+  endtask
+
+  task automatic test_reset_regress();
+    int          id;
+    logic [31:0] data;
+
+    quiesce();
+    write_attr(TOP, 1, 32'h5A5A_0001, 4'hF);
+    commit();
+    traffic_on();
+    wait_cycles(20);
+
+    // s_axi_aresetn alone at both phases, slices computing and checked; the
+    // access in the first cycle after is taken as from idle
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int length = 2; length <= 5; length += 3) begin
+        if (cycle % 2 != phase) tick();
+        s_axi_aresetn = 1'b0;
+        wait_cycles(length);
+        s_axi_aresetn = 1'b1;
+        data = $urandom();
+        id = (length == 2) ? axi_submit(1'b0, slice_addr(TOP, 1), '0, '0)
+                           : axi_submit(1'b1, slice_addr(TOP, 1), data, 4'hF);
+        axi_wait(id);
+        if (txn_accept_cycle[id] != txn_present_cycle[id] + 4) begin
+          fail($sformatf("reset_regress: access presented in cycle %0d after s_axi_aresetn accepted at edge %0d",
+                         txn_present_cycle[id], txn_accept_cycle[id]));
+        end
+        if (txn_resp[id] !== OKAY || (!txn_write[id] && txn_rdata[id] !== attr_read(shadow_attr[TOP], 1))) begin
+          fail($sformatf("reset_regress: access after s_axi_aresetn gives %h %b", txn_rdata[id], txn_resp[id]));
+        end
+        if (txn_write[id]) begin
+          shadow_attr[TOP] = attr_write(shadow_attr[TOP], 1, data, 4'hF);
+        end
+        read_expect(slice_addr(TOP, 1), attr_read(shadow_attr[TOP], 1), OKAY);
+      end
+    end
+
+    // s_axi_aresetn alone with a write in flight: it lands, its response is lost
+    check_slice[TOP] = 1'b0;
+    data = $urandom();
+    id = axi_submit(1'b1, slice_addr(TOP, 1), data, 4'hF);
+    shadow_attr[TOP] = attr_write(shadow_attr[TOP], 1, data, 4'hF);
+    wait_accepted(id);
+    s_axi_aresetn = 1'b0;
+    repeat (2) wait_cfg_edge();
+    s_axi_aresetn = 1'b1;
+    if (!txn_dropped[id]) fail("reset_regress: write response survived s_axi_aresetn");
+    first_read(slice_addr(TOP, 1), data);
+    quiesce();
+    commit();
+    traffic_on();
+    wait_cycles(20);
+
+    // Long resets, one access in the first cycle after each
+    long_reset(1'b0, 0, ACCESS_ID_READ);
+    long_reset(1'b0, 1, ACCESS_SLICE_WRITE);
+    long_reset(1'b0, 0, ACCESS_SLICE_READ);
+    long_reset(1'b1, 1, ACCESS_ID_READ);
+    long_reset(1'b1, 0, ACCESS_SLICE_WRITE);
+  endtask
+
+  // =========================================================================
   // Main
   // =========================================================================
 
@@ -2140,6 +2767,14 @@
     chain_enable = 1'b0;
     chain_clear = 1'b0;
     chain_percent = 100;
+    tap_on = 1'b0;
+    tap_check = 1'b0;
+    tap_other = OTHER_STALLS;
+    tap_areg = 2'd2;
+    tap_checked = 0;
+    tap_differs = 0;
+    tap_model_differs = 0;
+    tap_first_differs = "";
     replay_active = 1'b0;
     replay_checked = 0;
     checked_outputs = 0;
@@ -2175,13 +2810,16 @@
 
     reset_all();
     case (test_name)
-      "workload":   test_workload();
-      "attributes": test_attributes();
-      "axi":        test_axi();
-      "debug":      test_debug();
-      "boundary":   test_boundary();
-      "resets":     test_resets();
-      default:      fail($sformatf("unknown test %s", test_name));
+      "workload":      test_workload();
+      "attributes":    test_attributes();
+      "axi":           test_axi();
+      "debug":         test_debug();
+      "boundary":      test_boundary();
+      "resets":        test_resets();
+      "reset_order":   test_reset_order();
+      "boundary_areg": test_boundary_areg();
+      "reset_regress": test_reset_regress();
+      default:         fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(8);
 
