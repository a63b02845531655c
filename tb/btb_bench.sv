// Stimulus and checking of the BTB testbench
package btb_bench;
  import btb_model::*;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef BTB_SCANNER_LANES
  localparam int LANES = `BTB_SCANNER_LANES;
`else
  localparam int LANES = 16;
`endif
  localparam int T3_DELAY = (LANES == 8) ? 4 : 3;
  localparam int MAX_CYCLES = 40000;
  localparam int RECENT = 48;

  class bench;
    virtual btb_tb_if vif;
    btb_ref model;
    // Run control
    string         test_name = "random";
    int            seed = 1;
    real           period_ns = 1.176;
    real           reg_phase = 1.0;
    int            half_ps = 588;
    int            errors = 0;
    int            trace_from = NEVER;
    int            checked = 0;
    int            checked_hits = 0;
    int            reg_latency_min = NEVER;
    int            reg_latency_max = 0;
    int            n = 0;
    int            budget = MAX_CYCLES;
    bit [63:0]     rng = 64'h9E37_79B9_7F4A_7C15;

    // Core-side history, indexed by cycle
    bit            hist_lookup [MAX_CYCLES + 8];
    bit            hist_predicted [MAX_CYCLES + 8];
    bit [47:0]     hist_addr [MAX_CYCLES + 8];
    bit            hist_taken [MAX_CYCLES + 8];
    bit            hist_rst [MAX_CYCLES + 8];
    bit [35:0]     direct_page [int];
    typedef struct {
      bit          hit;
      bit [2:0]    cls;
      bit [3:0]    position;
    } direct_t;
    direct_t       direct_slot [int];

    // Reset bookkeeping (cycle numbers)
    int            reset_f = 1;
    int            reset_r = NEVER;
    int            judge_from = 6;
    int            core_reset_left = 0;
    bit            core_rst_value = 1'b0;
    int            resets_done = 0;

    // Planned inputs
    bit [47:0]     lookup_plan [int];
    typedef struct {
      bit [41:0]   addr;
      bit [511:0]  data;
    } fill_item_t;
    fill_item_t    fill_queue [$];
    int            last_take = -1;
    int            take_count = 0;
    bit [41:0]     taken_addr [int];

    // Background traffic
    typedef enum int {FILL_OFF, FILL_RANDOM, FILL_WORKLOAD, FILL_NEUTRAL} fill_mode_t;
    typedef enum int {LOOK_OFF, LOOK_RANDOM, LOOK_WORKLOAD, LOOK_COLLIDE} look_mode_t;
    fill_mode_t    fill_mode = FILL_OFF;
    look_mode_t    look_mode = LOOK_OFF;
    int            fill_percent = 50;
    int            look_percent = 70;
    int            max_cross = 2;
    int            branch_max = 5;
    bit            same_page_only = 1'b0;
    bit [41:0]     recent [$];
    bit [41:0]     older [$];
    bit            used_addr [bit [41:0]];
    bit [511:0]    line_data [bit [41:0]];
    bit [35:0]     region = 36'h0_0040_0000;
    bit [35:0]     page_pool [$];
    int            new_page_count = 0;
    int            pool_percent = 70;
    int            bank_turn = 0;

    // Invalidate tracking
    bit            inv_active = 1'b0;
    int            inv_ack = NEVER;
    int            low_since = NEVER;
    int            invalidates_seen = 0;

    // Figures
    int            max_latency = 0;
    int            oldest_lookup [$];

    // Register master
    typedef struct {
      bit          write;
      bit [7:0]    addr;
      bit [31:0]   data;
      bit          hold;
      int          id;
    } reg_op_t;
    reg_op_t       reg_queue [$];
    int            reg_next_id = 0;
    int            reg_done_id = -1;
    bit [31:0]     reg_result [int];
    int            reg_m = 0;
    int            reg_reset_left = 5;
    int            reg_g = 1;
    int            reg_q = NEVER;
    int            reg_first_start [int];
    int            reg_ack_cycle [int];
    int            reg_gap = 0;
    bit            reg_eager = 1'b0;

    typedef enum int {IDLE, WAIT_ACK, ACKED, WAIT_LOW, HOLD} reg_state_t;

    // Failures
    function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d (%0t): %s", n, $realtime, message);
      if (errors >= 20) begin
        $display("BENCH FAIL %0d error(s) in test %s, stopped", errors, test_name);
        $finish;
      end
    endfunction

    // Random numbers (own generator, so stimulus depends only on the seed)
    function bit [63:0] rnd();
      rng ^= rng << 13;
      rng ^= rng >> 7;
      rng ^= rng << 17;
      return rng;
    endfunction

    function int urand(int lo, int hi);
      if (hi <= lo) begin
        return lo;
      end
      return lo + int'(rnd() % 64'(longint'(hi) - longint'(lo) + 1));
    endfunction

    function bit chance(int percent);
      return urand(0, 99) < percent;
    endfunction

    // Core cycle whose closing edge is the first one at or after time t
    function int core_cycle_at(realtime t);
      real edges;
      int k;
      edges = (t * 1000.0) / real'(half_ps);
      k = int'($ceil((edges - 1.0) / 2.0));
      return k;
    endfunction

    // Encoders
    function bit fits(int cls, bit [45:0] imm);
      case (cls)
        0, 1: return imm[45:18] == '0 || imm[45:18] == '1;
        2: return imm[45:13] == '0 || imm[45:13] == '1;
        3, 4: return imm[45:25] == '0 || imm[45:25] == '1;
        default: return 1'b1;
      endcase
    endfunction

    function bit [31:0] encode(int cls, bit [45:0] imm, int variant);
      bit [4:0] rn;
      bit [4:0] rm;
      bit [63:0] r;
      r = rnd();
      rn = r[4:0];
      rm = r[9:5];
      case (cls)
        0: return {8'h54, imm[18:0], 1'b0, r[13:10]};
        1: return {r[14], 6'b011010, r[15], imm[18:0], r[20:16]};
        2: return {r[14], 6'b011011, r[15], r[25:21], imm[13:0], r[20:16]};
        3: return {6'b000101, imm[25:0]};
        4: return {6'b100101, imm[25:0]};
        5, 6: begin
          bit [31:0] plain;
          bit [31:0] auth;
          plain = (cls == 5) ? 32'hD61F_0000 : 32'hD63F_0000;
          auth = (cls == 5) ? 32'hD71F_0000 : 32'hD73F_0000;
          case (variant % 5)
            0: return plain | {22'd0, rn, 5'd0};
            1: return plain | 32'h0000_081F | {22'd0, rn, 5'd0};
            2: return plain | 32'h0000_0C1F | {22'd0, rn, 5'd0};
            3: return auth | 32'h0000_0800 | {22'd0, rn, rm};
            default: return auth | 32'h0000_0C00 | {22'd0, rn, rm};
          endcase
        end
        default: begin
          case (variant % 3)
            0: return 32'hD65F_0000 | {22'd0, rn, 5'd0};
            1: return 32'hD65F_0BFF;
            default: return 32'hD65F_0FFF;
          endcase
        end
      endcase
    endfunction

    // Words that decode as no branch, some of them one bit away from a branch form
    function bit [31:0] filler();
      bit [31:0] w;
      bit [2:0] cls;
      bit [45:0] imm;
      if (chance(15)) begin
        case (urand(0, 11))
          0: w = 32'h5400_0010 | (32'(rnd()) & 32'h00FF_FFEF);
          1: w = 32'hD69F_03E0;
          2: w = 32'hD69F_0BFF;
          3: w = 32'hD6BF_03E0;
          4: w = 32'hD61F_0001 | (32'(urand(0, 30)) << 5);
          5: w = 32'hD61F_081E;
          6: w = 32'hD65F_0B1F;
          7: w = 32'hD73F_0000 | (32'(rnd()) & 32'h0000_07FF);
          8: w = 32'hD503_201F;
          9: w = 32'hD61F_0800;
          10: w = 32'hD65F_0400;
          default: w = 32'hD63F_0801;
        endcase
        if (!decode_word(w, cls, imm)) begin
          return w;
        end
      end
      do begin
        w = 32'(rnd());
      end while (decode_word(w, cls, imm));
      return w;
    endfunction

    // A branch word at word address wa to target word address target
    function bit [31:0] branch_to(bit [45:0] wa, bit [45:0] target, int prefer);
      bit [45:0] imm;
      int options [$];
      imm = target - wa;
      for (int c = 0; c < 5; c++) begin
        if (fits(c, imm)) begin
          options.push_back(c);
        end
      end
      if (prefer >= 0 && prefer < 5 && fits(prefer, imm)) begin
        return encode(prefer, imm, 0);
      end
      if (options.size() == 0) begin
        return encode(3, imm, 0);
      end
      return encode(options[urand(0, options.size() - 1)], imm, 0);
    endfunction

    function bit [35:0] cross_page(bit [35:0] own);
      bit [35:0] p;
      if (page_pool.size() > 0 && chance(pool_percent)) begin
        p = page_pool[urand(0, page_pool.size() - 1)];
      end else begin
        new_page_count++;
        p = region + 36'd4096 + 36'(new_page_count * 7 % 20000);
        if (page_pool.size() < 40) begin
          page_pool.push_back(p);
        end else begin
          page_pool[urand(0, page_pool.size() - 1)] = p;
        end
      end
      if (p == own) begin
        p = own + 36'd1;
      end
      return p;
    endfunction

    function bit contains(int values [$], int value);
      foreach (values[k]) begin
        if (values[k] == value) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // n different values from lo to hi, in the order drawn
    function void distinct(int lo, int hi, int n, output int values [$]);
      values.delete();
      while (values.size() < n) begin
        int v;
        v = urand(lo, hi);
        if (!contains(values, v)) begin
          values.push_back(v);
        end
      end
    endfunction

    // A line with the given number of branches, of which the first few kept ones leave the page
    function bit [511:0] gen_line(bit [41:0] addr, int branches, int crossing);
      bit [511:0] data;
      int positions [$];
      int kept;
      bit [35:0] own;
      own = addr[41:6];
      for (int i = 0; i < 16; i++) begin
        data[32*i +: 32] = filler();
      end
      distinct(0, 15, (branches < 16) ? branches : 16, positions);
      positions.sort();
      kept = 0;
      foreach (positions[k]) begin
        bit [45:0] wa;
        wa = {addr, 4'(positions[k])};
        if (kept < 4 && kept < crossing) begin
          data[32*positions[k] +: 32] = branch_to(wa, {cross_page(own), 10'(urand(0, 1023))}, -1);
        end else if (chance(20)) begin
          data[32*positions[k] +: 32] = encode(urand(5, 7), '0, urand(0, 4));
        end else begin
          data[32*positions[k] +: 32] = branch_to(wa, {own, 10'(urand(0, 1023))}, -1);
        end
        kept++;
      end
      return data;
    endfunction

    function bit [41:0] random_line_addr(int bank);
      bit [35:0] page;
      bit [5:0] index;
      page = region + 36'(urand(0, 63));
      index = 6'(urand(0, 63));
      if (bank >= 0) begin
        index[1:0] = 2'(bank);
      end
      return {page, index};
    endfunction

    // Neutral line: a rewrite of a same-page line in L1 with its own data
    function bit neutral_line(output bit [41:0] addr, output bit [511:0] data);
      for (int tries = 0; tries < 24; tries++) begin
        int b;
        int e;
        bit [41:0] a;
        b = urand(0, 3);
        e = urand(0, 15);
        if (!model.head.l1_valid[b][e]) begin
          continue;
        end
        a = model.head.l1_addr[b][e];
        if (!line_data.exists(a)) begin
          continue;
        end
        if (model.neutral_check(scan_line(a, line_data[a])) == "") begin
          addr = a;
          data = line_data[a];
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Background fill: one new line into the queue
    function void background_fill();
      bit [41:0] addr;
      bit [511:0] data;
      int branches;
      int crossing;
      if (fill_queue.size() > 0) begin
        return;
      end
      case (fill_mode)
        FILL_OFF: return;
        FILL_NEUTRAL: begin
          if (neutral_line(addr, data)) begin
            fill_queue.push_back('{addr: addr, data: data});
          end
          return;
        end
        FILL_WORKLOAD: begin
          addr = random_line_addr(bank_turn);
          bank_turn = (bank_turn + urand(1, 3)) % 4;
          branches = urand(1, branch_max);
        end
        default: begin
          if (!chance(fill_percent)) begin
            return;
          end
          addr = (recent.size() > 8 && chance(15)) ? recent[urand(0, recent.size() - 1)] : random_line_addr(-1);
          branches = chance(8) ? 0 : urand(1, branch_max);
        end
      endcase
      crossing = urand(0, max_cross);
      if (same_page_only || model.issued_since_sweep < 4) begin
        crossing = 0;
        if (branches == 0) begin
          branches = 1;
        end
      end
      data = gen_line(addr, branches, crossing);
      fill_queue.push_back('{addr: addr, data: data});
    endfunction

    // Background lookup for cycle n
    function bit background_lookup(output bit [47:0] a);
      bit [1:0] avoid;
      bit avoid_valid;
      bit [1:0] want;
      bit want_valid;
      a = '0;
      avoid_valid = 1'b0;
      want_valid = 1'b0;
      if (taken_addr.exists(n - T3_DELAY)) begin
        avoid = taken_addr[n - T3_DELAY][1:0];
        avoid_valid = (look_mode == LOOK_WORKLOAD);
        want = avoid;
        want_valid = (look_mode == LOOK_COLLIDE) && chance(60);
      end
      case (look_mode)
        LOOK_OFF: return 1'b0;
        LOOK_WORKLOAD: ;
        default: begin
          if (!chance(look_percent)) begin
            return 1'b0;
          end
        end
      endcase
      for (int tries = 0; tries < 12; tries++) begin
        bit [41:0] line;
        if (recent.size() > 0 && chance(65)) begin
          line = recent[urand(0, recent.size() - 1)];
        end else if (older.size() > 0 && chance(70)) begin
          line = older[urand(0, older.size() - 1)];
        end else begin
          line = random_line_addr(-1);
        end
        if (avoid_valid && line[1:0] == avoid) begin
          continue;
        end
        if (want_valid && line[1:0] != want) begin
          continue;
        end
        a = {line, 4'(urand(0, 15)), 2'(urand(0, 3))};
        if (line_data.exists(line) && chance(70)) begin
          line_t scanned;
          scanned = scan_line(line, line_data[line]);
          if (scanned.valid != 4'd0) begin
            int slot;
            int word;
            slot = urand(0, 3);
            while (!scanned.valid[slot]) begin
              slot--;
            end
            word = int'(scanned.pos[4*slot +: 4]) - urand(0, 2);
            a[5:2] = 4'((word < 0) ? 0 : word);
          end
        end
        return 1'b1;
      end
      a = {random_line_addr(avoid_valid ? int'(avoid + 2'd1) : -1), 4'(urand(0, 15)), 2'b00};
      return 1'b1;
    endfunction

    // Level of a reset pin in the next cycle, low while some of its length is left
    function bit reset_pin(inout int left);
      if (left > 0) begin
        left--;
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // One core cycle: outputs are sampled and inputs driven at the falling edge
    task cycle();
      bit o_pred_valid;
      bit o_pred_hit;
      bit [2:0] o_pred_class;
      bit [3:0] o_pred_position;
      bit [47:0] o_pred_target;
      bit o_fill_ready;
      bit c_lookup;
      bit [47:0] c_addr;
      bit c_fill;
      bit taken;
      @(negedge vif.clk);
      n++;
      if (n >= budget) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", budget));
        finish_run();
      end
      o_pred_valid = vif.pred_valid;
      o_pred_hit = vif.pred_hit;
      o_pred_class = vif.pred_class;
      o_pred_position = vif.pred_position;
      o_pred_target = vif.pred_target;
      o_fill_ready = vif.fill_ready;

      // Reset pin
      core_rst_value = reset_pin(core_reset_left);
      vif.rst_n = core_rst_value;
      hist_rst[n] = core_rst_value;
      if (!core_rst_value && n > 1 && hist_rst[n - 1]) begin
        reset_f = n;
        reset_r = NEVER;
      end
      if (core_rst_value && n > 1 && !hist_rst[n - 1]) begin
        reset_r = n;
        resets_done++;
      end

      // Lookup
      c_lookup = 1'b0;
      c_addr = '0;
      if (lookup_plan.exists(n)) begin
        c_lookup = 1'b1;
        c_addr = lookup_plan[n];
        lookup_plan.delete(n);
      end else begin
        c_lookup = background_lookup(c_addr);
      end
      vif.lookup_valid = c_lookup;
      vif.lookup_addr = c_lookup ? c_addr : 48'(rnd());

      // Fill
      background_fill();
      c_fill = fill_queue.size() > 0;
      vif.fill_valid = c_fill;
      if (c_fill) begin
        vif.fill_addr = fill_queue[0].addr;
        vif.fill_data = fill_queue[0].data;
      end else begin
        vif.fill_addr = 42'(rnd());
        vif.fill_data = {8{rnd()}};
      end

      #0.001;
      if (vif.fill_ready !== o_fill_ready && n >= judge_from) begin
        fail("fill_ready changed with the inputs of its own cycle");
      end
      observe(o_pred_valid, o_pred_hit, o_pred_class, o_pred_position, o_pred_target, o_fill_ready, c_lookup,
              c_addr, c_fill, taken);
      if (taken) begin
        void'(fill_queue.pop_front());
      end
    endtask

    // Bookkeeping and checks of cycle n
    task observe(bit o_pred_valid, bit o_pred_hit, bit [2:0] o_pred_class, bit [3:0] o_pred_position,
                           bit [47:0] o_pred_target, bit o_fill_ready, bit c_lookup, bit [47:0] c_addr, bit c_fill,
                           output bit taken);
      bit in_reset;
      bit accepted;
      string message;
      in_reset = n >= reset_f + 4 && (reset_r == NEVER || n <= reset_r + 3);
      accepted = c_lookup && !in_reset;
      hist_lookup[n] = accepted;
      hist_predicted[n] = accepted && !(n >= reset_f && n <= reset_f + 3);
      hist_addr[n] = c_addr;
      if (accepted) begin
        model.record_lookup(n, c_addr);
      end
      if (hist_predicted[n]) begin
        oldest_lookup.push_back(n);
      end

      // Invalidate: fill_ready low within two cycles, for at least 256 cycles
      if (!o_fill_ready) begin
        if (low_since == NEVER) begin
          low_since = n;
        end
      end else begin
        if (inv_active && inv_ack != NEVER && n > inv_ack + 3 && low_since != NEVER) begin
          invalidates_seen++;
          if (low_since > inv_ack + 3) begin
            fail("fill_ready must fall within two cycles of the invalidate");
          end else if (n - low_since < 256) begin
            fail($sformatf("fill_ready rose %0d cycles after the invalidate; the sweep takes 256", n - low_since));
          end
          message = model.invalidate_end(n);
          if (message != "") begin
            fail(message);
          end
          inv_active = 1'b0;
        end
        low_since = NEVER;
      end

      // Fill
      taken = c_fill && o_fill_ready && n >= judge_from - 1;
      hist_taken[n] = taken;
      if (taken) begin
        bit [41:0] a;
        a = fill_queue[0].addr;
        message = model.take_line(n, a, fill_queue[0].data);
        if (n >= trace_from) begin
          $display("trace %0d: take %h status %0d", n, a, model.lines[model.lines.size() - 1].status);
        end
        if (message != "") begin
          fail(message);
        end
        if (model.lines.size() > 0 && model.lines[model.lines.size() - 1].status != DROPPED) begin
          line_data[a] = fill_queue[0].data;
          recent.push_back(a);
          if (recent.size() > RECENT) begin
            older.push_back(recent.pop_front());
            if (older.size() > 400) begin
              older[urand(0, 399)] = older.pop_back();
            end
          end
        end
        taken_addr[n] = a;
        last_take = n;
        take_count++;
        if (LANES == 8 && n > 1 && hist_taken[n - 1]) begin
          fail("at 8 lanes a line is taken at most every second cycle");
        end
      end
      if (taken_addr.exists(n - 80)) begin
        taken_addr.delete(n - 80);
      end
      model.tick(n);

      // Prediction of the lookup five cycles back
      if (n >= judge_from) begin
        bit expect_valid;
        expect_valid = (n > 5) ? hist_predicted[n - 5] : 1'b0;
        if (o_pred_valid != expect_valid) begin
          fail($sformatf("pred_valid is %0d, expected %0d (lookup in cycle %0d: %0d)", o_pred_valid, expect_valid,
                         n - 5, hist_lookup[n - 5]));
        end
        if (!o_pred_valid) begin
          if (o_pred_hit || o_pred_class != 0 || o_pred_position != 0 || o_pred_target != 0) begin
            fail("prediction outputs must be 0 while pred_valid is low");
          end
        end else begin
          if (oldest_lookup.size() > 0) begin
            if (n - oldest_lookup[0] > max_latency) begin
              max_latency = n - oldest_lookup[0];
            end
            void'(oldest_lookup.pop_front());
          end
          if (o_pred_target[1:0] != 2'b00 || (o_pred_hit && o_pred_class >= 3'd5 && o_pred_target != 0)) begin
            fail("pred_target must be 0 for classes 5 to 7 and word aligned");
          end
          if (expect_valid) begin
            message = model.check_prediction(n - 5, hist_addr[n - 5], o_pred_hit, o_pred_class, o_pred_position,
                                             o_pred_target);
            checked++;
            if (o_pred_hit) begin
              checked_hits++;
            end
            if (n >= trace_from) begin
              $display("trace %0d: lookup %h of cycle %0d hit %0d class %0d position %0d target %h; %s", n,
                       hist_addr[n - 5], n - 5, o_pred_hit, o_pred_class, o_pred_position, o_pred_target,
                       model.last_expect);
            end
            if (message != "") begin
              fail($sformatf("lookup %h in cycle %0d predicted hit %0d class %0d position %0d target %h; %s",
                             hist_addr[n - 5], n - 5, o_pred_hit, o_pred_class, o_pred_position, o_pred_target,
                             message));
            end
            if (direct_slot.exists(n - 5)) begin
              if (o_pred_hit != direct_slot[n - 5].hit || o_pred_class != direct_slot[n - 5].cls
                  || o_pred_position != direct_slot[n - 5].position) begin
                fail($sformatf("lookup in cycle %0d must give hit %0d class %0d position %0d", n - 5,
                               direct_slot[n - 5].hit, direct_slot[n - 5].cls, direct_slot[n - 5].position));
              end
              direct_slot.delete(n - 5);
            end
            if (direct_page.exists(n - 5)) begin
              if (!o_pred_hit || o_pred_target[47:12] != direct_page[n - 5]) begin
                fail($sformatf("lookup in cycle %0d must predict page %h", n - 5, direct_page[n - 5]));
              end
              direct_page.delete(n - 5);
            end
          end
        end
      end
      while (oldest_lookup.size() > 0 && oldest_lookup[0] < n - 5) begin
        void'(oldest_lookup.pop_front());
      end

      // Core reset effects
      if (n == reset_f + 4) begin
        model.core_reset_start(reset_f);
        inv_active = 1'b0;
      end
      if (n == reset_r) begin
        model.core_reset_end(reset_r);
      end
      if (n >= judge_from - 1) begin
        if (n >= reset_f + 4 && (reset_r == NEVER || n <= reset_r + 259) && o_fill_ready) begin
          fail($sformatf("fill_ready must be low from cycle %0d to %0d of the core reset", reset_f + 4,
                         reset_r + 259));
        end
        if (reset_r != NEVER && n == reset_r + 260 && !o_fill_ready) begin
          fail("fill_ready must be high in cycle R+260 after a core reset");
        end
      end

      if (inv_active && inv_ack != NEVER && taken && n > inv_ack + 3) begin
        fail("a line was taken after the invalidate took effect");
      end
      if (inv_active && inv_ack != NEVER && n > inv_ack + 400) begin
        fail("fill_ready did not rise after the invalidate");
        inv_active = 1'b0;
      end
      if (!inv_active && low_since != NEVER && n - low_since > 80 && n > judge_from
          && !(n >= reset_f && (reset_r == NEVER || n <= reset_r + 270))) begin
        fail("fill_ready stayed low for 80 cycles with no reset or invalidate");
        low_since = n;
      end
    endtask

    task finish_run();
      $display("btb_tb: %0d predictions checked, %0d hits, %0d lines taken, %0d invalidates, %0d core resets",
               checked, checked_hits, take_count, invalidates_seen, resets_done);
      if (reg_latency_max > 0) begin
        $display("btb_tb: register acknowledge after %0d to %0d register cycles", reg_latency_min, reg_latency_max);
      end
      if (probes > 0) begin
        $display("btb_tb: %0d lines probed alone, %0d with a second T3 cycle, %0d waited; %0d targets on pages in the table",
                 probes, probes_second_cycle, probes_waited, known_pages);
      end
      $display("FIGURE cycles %0d", n);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d error(s) in test %s", errors, test_name);
      end
      $finish;
    endtask

    // Register master on reg_clk: inputs change at the falling edge
    task register_master();
      reg_state_t state;
      reg_op_t op;
      bit prev_ack;
      bit [31:0] held_rdata;
      int m0;
      int n0;
      int fall_wait;
      int wait_gap;
      int tag;
      bit pin;
      bit prev_pin;
      state = IDLE;
      prev_ack = 1'b0;
      held_rdata = '0;
      m0 = 0;
      n0 = 0;
      fall_wait = 0;
      wait_gap = 0;
      tag = -1;
      prev_pin = 1'b0;
      op = '{write: 1'b0, addr: 8'd0, data: 32'd0, hold: 1'b0, id: -1};
      forever begin
        bit s_ack;
        bit [31:0] s_rdata;
        @(negedge vif.reg_clk);
        reg_m++;
        s_ack = vif.reg_ack;
        s_rdata = vif.reg_rdata;

        // Reset pin
        pin = reset_pin(reg_reset_left);
        if (!pin && prev_pin) begin
          reg_g = reg_m;
          reg_q = NEVER;
          if (state == WAIT_ACK || state == ACKED || state == WAIT_LOW) begin
            if (state == WAIT_ACK && op.write) begin
              model.write_abandoned(op.addr, tag, core_cycle_at($realtime + 3 * 10.003) + 4);
            end
            if (op.hold && state == WAIT_ACK) begin
              state = HOLD;
            end else begin
              if (state == WAIT_ACK) begin
                reg_result[op.id] = '0;
                reg_done_id = op.id;
              end
              state = IDLE;
              vif.reg_req = 1'b0;
            end
          end
        end
        if (pin && !prev_pin) begin
          reg_q = reg_m;
        end
        vif.reg_rst_n = pin;

        // Outputs
        if (reg_m >= 4) begin
          bit quiet;
          quiet = reg_m >= reg_g + 3 && (reg_q == NEVER || reg_m <= reg_q + 2);
          if (quiet) begin
            if (s_ack || s_rdata != 0) begin
              fail($sformatf("reg_ack and reg_rdata must be 0 in register cycles G+3 to Q+2 (cycle %0d, G %0d)",
                             reg_m, reg_g));
            end
          end else if (!(reg_m >= reg_g && reg_m <= reg_g + 2)) begin
            if (!s_ack && s_rdata != 0) begin
              fail("reg_rdata must be 0 while reg_ack is low");
            end
            if (s_ack && !prev_ack && state != WAIT_ACK) begin
              fail("reg_ack rose with no request");
            end
            if (!s_ack && prev_ack && (state == WAIT_ACK || state == ACKED)) begin
              fail("reg_ack fell while reg_req was high");
            end
            if (s_ack && prev_ack && state != WAIT_ACK && s_rdata != held_rdata) begin
              fail("reg_rdata changed while reg_ack was high");
            end
          end
        end

        // Handshake
        case (state)
          IDLE: begin
            if (wait_gap > 0) begin
              wait_gap--;
            end else if (reg_queue.size() > 0 && pin && (reg_q == NEVER ? 1'b0 : reg_m >= reg_q + 2) && !s_ack) begin
              op = reg_queue.pop_front();
              vif.reg_req = 1'b1;
              vif.reg_write = op.write;
              vif.reg_addr = op.addr;
              vif.reg_wdata = op.data;
              m0 = reg_m;
              n0 = core_cycle_at($realtime + 5.002);
              reg_first_start[op.id] = n0;
              if (op.write) begin
                tag = model.write_start(op.addr, op.data, n0);
                if (op.addr == 8'h04 && model.invalidate_pending && !inv_active) begin
                  inv_active = 1'b1;
                  inv_ack = NEVER;
                end
              end
              state = WAIT_ACK;
              if (n >= trace_from) begin
                $display("trace %0d: register %s %h data %h sampled in cycle %0d", n, op.write ? "write" : "read",
                         op.addr, op.data, n0);
              end
            end
          end
          HOLD: begin
            if (reg_q != NEVER && reg_m >= reg_q + 2) begin
              m0 = reg_m;
              n0 = core_cycle_at($realtime + 5.002);
              if (op.write) begin
                tag = model.write_start(op.addr, op.data, n0);
              end
              state = WAIT_ACK;
            end
          end
          WAIT_ACK: begin
            if (s_ack) begin
              int n1;
              int lo;
              int limit_m;
              n1 = core_cycle_at($realtime - 5.001);
              lo = n0;
              if (n0 >= reset_f + 4 && (reset_r == NEVER || n0 <= reset_r + 3)) begin
                if (reset_r == NEVER || n1 < reset_r + 4) begin
                  fail("reg_ack rose while the core was in reset");
                end
                lo = reset_r + 5;
              end
              if (reg_m - m0 < 2 || (reg_m - m0 > 8 && !core_reset_near(n0, n1))) begin
                fail($sformatf("reg_ack rose %0d register cycles after the request; the limits are 2 and 8", reg_m - m0));
              end
              held_rdata = s_rdata;
              if (!core_reset_near(n0, n1)) begin
                if (reg_m - m0 < reg_latency_min) begin
                  reg_latency_min = reg_m - m0;
                end
                if (reg_m - m0 > reg_latency_max) begin
                  reg_latency_max = reg_m - m0;
                end
              end
              if (n >= trace_from) begin
                $display("trace %0d: register ack in cycle %0d, rdata %h", n, n1, s_rdata);
              end
              reg_result[op.id] = s_rdata;
              reg_ack_cycle[op.id] = n1;
              if (op.write) begin
                if (s_rdata != 0) begin
                  fail("reg_rdata must be 0 for a write");
                end
                model.write_done(op.addr, tag, lo, n1);
                if (op.addr == 8'h04 && inv_active && inv_ack == NEVER) begin
                  inv_ack = n1 + 1;
                end
              end else begin
                string message;
                message = model.check_read(op.addr, s_rdata, n0, n1);
                if (message != "") begin
                  fail($sformatf("read of %h returned %h: %s", op.addr, s_rdata, message));
                end
              end
              reg_done_id = op.id;
              state = reg_eager ? WAIT_LOW : ACKED;
              if (reg_eager) begin
                vif.reg_req = 1'b0;
              end
              fall_wait = 0;
            end else if (reg_m - m0 > 8 && !core_reset_near(n0, core_cycle_at($realtime))) begin
              fail("no reg_ack within 8 register cycles");
              m0 = reg_m;
            end
          end
          ACKED: begin
            vif.reg_req = 1'b0;
            state = WAIT_LOW;
            fall_wait = 0;
          end
          default: begin
            fall_wait++;
            if (!s_ack) begin
              state = IDLE;
              wait_gap = reg_gap;
            end else if (fall_wait > 12) begin
              fail("reg_ack stayed high after reg_req fell");
              fall_wait = 0;
            end
          end
        endcase
        if (state == IDLE || state == WAIT_LOW) begin
          if (!vif.reg_req) begin
            vif.reg_write = 1'(rnd());
            vif.reg_addr = 8'(rnd());
            vif.reg_wdata = 32'(rnd());
          end
        end
        prev_ack = s_ack && !(reg_m >= reg_g && reg_m <= reg_g + 2);
        prev_pin = pin;
      end
    endtask

    // A core reset overlapped the access, so its acknowledge may come later
    function bit core_reset_near(int from, int to);
      return reset_f + 4 <= to + 2 && (reset_r == NEVER || reset_r + 3 >= from - 2);
    endfunction

    // Test helpers
    task run(int cycles);
      repeat (cycles) begin
        cycle();
      end
    endtask

    function int reg_post(bit write, bit [7:0] addr, bit [31:0] data, bit hold = 1'b0);
      reg_op_t op;
      op.write = write;
      op.addr = addr;
      op.data = data;
      op.hold = hold;
      op.id = reg_next_id++;
      reg_queue.push_back(op);
      return op.id;
    endfunction

    task reg_wait(int id);
      while (reg_done_id < id) begin
        cycle();
      end
    endtask

    task reg_read(bit [7:0] addr, output bit [31:0] value);
      int id;
      id = reg_post(1'b0, addr, '0);
      reg_wait(id);
      value = reg_result[id];
    endtask

    task reg_write_wait(bit [7:0] addr, bit [31:0] value);
      int id;
      id = reg_post(1'b1, addr, value);
      reg_wait(id);
    endtask

    task read_counters();
      bit [31:0] value;
      reg_read(8'h08, value);
      reg_read(8'h0C, value);
    endtask

    // Counters read with no traffic, so the window holds no count
    task quiet_counters();
      quiet(45, 1'b1);
    endtask

    function void random_traffic(int fills, int lookups, int crossing);
      fill_mode = FILL_RANDOM;
      fill_percent = fills;
      look_mode = LOOK_RANDOM;
      look_percent = lookups;
      max_cross = crossing;
    endfunction

    task wait_fills_taken();
      while (fill_queue.size() > 0) begin
        cycle();
      end
    endtask

    task wait_invalidate_done();
      while (inv_active) begin
        cycle();
      end
    endtask

    // Core reset of the given length from the next cycle; returns when lines are taken again
    task core_reset(int length, bit wait_sweep = 1'b1);
      int f;
      core_reset_left = length;
      cycle();
      f = n;
      while (reset_r == NEVER || reset_f != f) begin
        cycle();
      end
      if (wait_sweep) begin
        wait_after_reset();
      end
    endtask

    // First lookup allowed at R+4 and first line at R+260
    task wait_after_reset();
      fill_mode_t saved_fill;
      saved_fill = fill_mode;
      fill_mode = FILL_OFF;
      if (n < reset_r + 4) begin
        lookup_plan[reset_r + 4] = {recent.size() > 0 ? recent[0] : random_line_addr(0), 6'd0};
      end
      while (n < reset_r + 258) begin
        cycle();
      end
      fill_queue.delete();
      fill_queue.push_back('{addr: random_line_addr(-1), data: '0});
      fill_queue[0].data = gen_line(fill_queue[0].addr, 2, 0);
      for (int k = 4; k < 10; k++) begin
        lookup_plan[reset_r + 260 + k] = {fill_queue[0].addr, 4'(k - 4), 2'b00};
      end
      while (n < reset_r + 260) begin
        cycle();
      end
      if (last_take != reset_r + 260) begin
        fail("the line offered in cycle R+260 was not taken");
      end
      fill_mode = saved_fill;
    endtask

    task reg_reset(int length);
      reg_reset_left = length;
    endtask

    task wait_reg_cycles(int count);
      int target;
      target = reg_m + count;
      while (reg_m < target) begin
        cycle();
      end
    endtask

    // Enable changes with lines in flight kept neutral around the write
    task set_enable(bit value);
      fill_mode_t saved_fill;
      saved_fill = fill_mode;
      same_page_only = 1'b1;
      run(40);
      model.neutral = 1'b1;
      if (saved_fill != FILL_OFF) begin
        fill_mode = FILL_NEUTRAL;
      end
      fill_queue.delete();
      run(36);
      reg_write_wait(8'h00, {31'd0, value});
      run(36);
      fill_queue.delete();
      model.neutral = 1'b0;
      same_page_only = 1'b0;
      fill_mode = saved_fill;
    endtask

    // Offer one line in an empty insert path; returns its take cycle
    task take_now(bit [41:0] addr, bit [511:0] data, output int c);
      fill_queue.delete();
      fill_queue.push_back('{addr: addr, data: data});
      wait_fills_taken();
      c = last_take;
    endtask

    // No fills or lookups for some cycles, optionally ending with a read of the counters
    task quiet(int cycles, bit counters = 1'b0);
      fill_mode_t saved_fill;
      look_mode_t saved_look;
      saved_fill = fill_mode;
      saved_look = look_mode;
      fill_mode = FILL_OFF;
      look_mode = LOOK_OFF;
      fill_queue.delete();
      run(cycles);
      if (counters) begin
        read_counters();
      end
      fill_mode = saved_fill;
      look_mode = saved_look;
    endtask

    // The line taken in cycle c met its lookup exactly as planned
    task expect_exact(int c, int issue);
      for (int i = 0; i < model.lines.size(); i++) begin
        if (model.lines[i].cycle == c) begin
          if (!model.lines[i].exact || !model.lines[i].issue_known || model.lines[i].issue != issue) begin
            fail($sformatf("bench: the line taken in cycle %0d was not issued in cycle %0d as planned", c, issue));
          end
          return;
        end
      end
      fail($sformatf("bench: no line taken in cycle %0d", c));
    endtask

    // Lookups of every word of a line from cycle `from`
    task plan_words(bit [41:0] addr, int from);
      for (int w = 0; w < 16; w++) begin
        lookup_plan[from + w] = {addr, 4'(w), 2'(w)};
      end
    endtask

    // Start: both resets from time zero, then the sweep
    task start_up();
      core_reset_left = 8;
      reset_f = 1;
      reset_r = NEVER;
      while (reset_r == NEVER) begin
        cycle();
      end
      while (n < reset_r + 260) begin
        cycle();
      end
    endtask

    function bit [41:0] make_addr(int bank, int set, bit [31:0] tag);
      return {tag, 8'(set), 2'(bank)};
    endfunction

    function bit [31:0] random_tag();
      return {4'd0, region[35:8]} + 32'(urand(0, 4000)) * 32'd16;
    endfunction

    // Expected slot of a lookup from the line's own data
    function direct_t slot_of(bit [41:0] addr, bit [511:0] data, int word);
      line_t line;
      direct_t d;
      line = scan_line(addr, data);
      d = '{hit: 1'b0, cls: 3'd0, position: 4'd0};
      for (int i = 0; i < 4; i++) begin
        if (!d.hit && line.valid[i] && int'(line.pos[4*i +: 4]) >= word) begin
          d.hit = 1'b1;
          d.cls = line.cls[3*i +: 3];
          d.position = line.pos[4*i +: 4];
        end
      end
      return d;
    endfunction

    function void expect_slot(int t, direct_t d);
      direct_slot[t] = d;
    endfunction

    // A line whose cross-page slots go to the given pages, in order, at words 1, 4, 7, 10
    function bit [511:0] line_to_pages(bit [41:0] addr, bit [35:0] targets [$]);
      bit [511:0] data;
      for (int i = 0; i < 16; i++) begin
        data[32*i +: 32] = filler();
      end
      foreach (targets[k]) begin
        int p;
        p = 1 + 3 * k;
        data[32*p +: 32] = branch_to({addr, 4'(p)}, {targets[k], 10'(urand(0, 1023))}, 3 + (k % 2));
      end
      return data;
    endfunction

    // Lookups of the slots of a line_to_pages line, one a cycle from cycle `from`, each expecting its page
    function void expect_pages(bit [41:0] addr, bit [35:0] targets [$], int from);
      foreach (targets[k]) begin
        direct_page[from + k] = targets[k];
        lookup_plan[from + k] = {addr, 4'(1 + 3 * k), 2'd0};
      end
    endfunction

    function bit [35:0] fresh_page();
      new_page_count++;
      return region + 36'd30000 + 36'(new_page_count * 3);
    endfunction

    // Lines with one new page each until the page-table head is at entry h
    task head_to(int h);
      bit [35:0] targets [$];
      bit [41:0] a;
      int c;
      for (int i = 0; i < 64 && int'(model.pages.head) != h; i++) begin
        targets.delete();
        targets.push_back(fresh_page());
        a = random_line_addr(-1);
        take_now(a, line_to_pages(a, targets), c);
      end
      if (int'(model.pages.head) != h) begin
        fail($sformatf("bench: could not bring the page-table head to %0d", h));
      end
    endtask

    // A line whose cross-page slots hit the given page-table entries, in slot order
    task point_to(int entries [$], output bit [41:0] a);
      bit [35:0] targets [$];
      int c;
      foreach (entries[k]) begin
        if (!model.pages.valid[entries[k]]) begin
          fail($sformatf("bench: page-table entry %0d is not valid", entries[k]));
        end
        targets.push_back(model.pages.page[entries[k]]);
      end
      a = random_line_addr(-1);
      take_now(a, line_to_pages(a, targets), c);
    endtask

    // Head at 28, a marker line to the given entries, then lines to entries 28 to 7
    task protect_round(int entries [$], output bit [41:0] marker);
      bit [41:0] a;
      head_to(28);
      point_to(entries, marker);
      point_to('{31, 30, 29, 28}, a);
      point_to('{0, 1, 2, 3}, a);
      point_to('{4, 5, 6, 7}, a);
    endtask

    // A line to two new pages, which must take the given entries, looked up in
    // its T3 cycle + 3 and again 40 cycles after it was taken
    task two_new_pages(int first, int second, output int c);
      bit [35:0] targets [$];
      bit [41:0] a;
      targets.push_back(fresh_page());
      targets.push_back(fresh_page());
      a = random_line_addr(-1);
      take_now(a, line_to_pages(a, targets), c);
      if (pointer_of(a, 0) != first || pointer_of(a, 1) != second || model.pages.head != 5'(second + 1)) begin
        fail($sformatf("model: two new pages must take entries %0d and %0d", first, second));
      end
      expect_pages(a, targets, c + T3_DELAY + 3);
      expect_pages(a, targets, c + 40);
    endtask

    // A line of three or four targets whose third hits the head in its second T3 cycle
    task third_hits_head(int count);
      bit [35:0] targets [$];
      bit [41:0] a;
      int c;
      int h;
      warm_up();
      h = model.pages.head;
      targets.push_back(fresh_page());
      targets.push_back(fresh_page());
      targets.push_back(model.pages.page[(h + 2) % 32]);
      if (count == 4) begin
        targets.push_back(fresh_page());
      end
      a = random_line_addr(-1);
      take_now(a, line_to_pages(a, targets), c);
      expect_pages(a, targets, c + T3_DELAY + 3);
      run(14);
    endtask

    // Page-table entry that slot k of a line in L1 points to, from the model
    function int pointer_of(bit [41:0] a, int k);
      int e;
      e = model.head.find_l1(a);
      if (e < 0) begin
        return -1;
      end
      return int'(model.head.l1_row[a[1:0]][e][22*k +: 5]);
    endfunction

    // Sixteen lines of a bank in the sets from first_set on, which push its older lines out of L1
    task push_out_of_l1(int bank, int first_set);
      bit [41:0] a;
      for (int i = 0; i < 16; i++) begin
        a = make_addr(bank, (first_set + i) % 256, random_tag());
        fill_queue.push_back('{addr: a, data: gen_line(a, 2, 0)});
      end
      wait_fills_taken();
    endtask

    // Four new lines in one set, tags offset from a random one
    task fill_set(int bank, int set, int offset);
      bit [41:0] a;
      for (int k = 0; k < 4; k++) begin
        a = make_addr(bank, set, random_tag() + 32'(offset + k));
        fill_queue.push_back('{addr: a, data: gen_line(a, 2, 0)});
      end
      wait_fills_taken();
    endtask

    // Every word of a line looked up once the insert path has settled
    task look_up_words(bit [41:0] addr);
      run(40);
      plan_words(addr, n + 1);
      run(20);
    endtask

    // A counter written close to its wrap, read under traffic, then written again
    task counter_wrap(bit [7:0] addr, bit [31:0] start, int cycles, bit [31:0] again);
      bit [31:0] value;
      reg_write_wait(addr, start);
      run(cycles);
      reg_read(addr, value);
      quiet_counters();
      reg_write_wait(addr, again);
      reg_read(addr, value);
    endtask

    // Four same-page lines, so the last four issued lines hold no page pointer
    task warm_up();
      for (int i = 0; i < 4; i++) begin
        bit [41:0] a;
        int c;
        a = random_line_addr(i);
        used_addr[a] = 1'b1;
        take_now(a, gen_line(a, urand(1, 4), 0), c);
      end
      run(8);
    endtask

    // Insert path: the line's halves and quarters, slot kinds, cross-page targets

    // A line built by the insert cases, with what a lookup of each kept slot must give
    typedef struct {
      bit [41:0]   addr;
      bit [511:0]  data;
      int          count;
      bit [15:0]   position;
      bit [143:0]  page;
      bit [3:0]    direct;
    } probe_line_t;

    probe_line_t   probed [$];
    int            spare_pages = 0;
    int            probe_lines = 0;
    int            known_pages = 0;
    int            probes = 0;
    int            probes_second_cycle = 0;
    int            probes_waited = 0;

    // A page below the bench's region that no valid entry holds. The odd step
    // scatters the pages over 16,384, so that pages ORed together by mistake
    // rarely give one of them back.
    function bit [35:0] spare_page();
      bit [35:0] p;
      for (int tries = 0; tries < 64; tries++) begin
        spare_pages++;
        p = region - 36'd64 - 36'((spare_pages * 40503) % 16384);
        if (model.pages.find(p) < 0) begin
          return p;
        end
      end
      return p;
    endfunction

    // Entry e holds a page other than the line's own that a B or BL of the line reaches
    function bit known_page(int e, bit [41:0] addr);
      longint distance;
      distance = longint'({28'd0, model.pages.page[e % 32]}) - longint'({28'd0, addr[41:6]});
      return model.pages.valid[e % 32] && distance != 0 && distance > -32000 && distance < 32000;
    endfunction

    // The page of a random entry that known_page allows, else a spare one
    function bit [35:0] table_page(bit [41:0] addr);
      for (int tries = 0; tries < 16; tries++) begin
        int e;
        e = urand(0, 31);
        if (known_page(e, addr)) begin
          known_pages++;
          return model.pages.page[e];
        end
      end
      return spare_page();
    endfunction

    // The page of entry e if known_page allows it, else a spare one
    function bit [35:0] entry_page(int e, bit [41:0] addr);
      if (known_page(e, addr)) begin
        known_pages++;
        return model.pages.page[e % 32];
      end
      return spare_page();
    endfunction

    // A line address in neither level of its bank
    function bit [41:0] probe_addr();
      bit [41:0] line;
      line = '0;
      for (int tries = 0; tries < 64; tries++) begin
        probe_lines++;
        line = {region + 36'd200 + 36'(probe_lines), 6'(urand(0, 63))};
        if (model.head.find_l1(line) < 0 && l2_copies(line) == 0) begin
          return line;
        end
      end
      return line;
    endfunction

    // Branch word at word p: kind 0 leaves the page for `page`, kind 1 stays in it,
    // kind 2 is an indirect branch or a return
    function bit [31:0] kind_word(bit [41:0] addr, int p, int kind, bit [35:0] page);
      case (kind)
        0: return branch_to({addr, 4'(p)}, {page, 10'(urand(0, 1023))}, -1);
        1: return branch_to({addr, 4'(p)}, {addr[41:6], 10'(urand(0, 1023))}, -1);
        default: return encode(urand(5, 7), '0, urand(0, 4));
      endcase
    endfunction

    // Branches at the given words of the given kinds. Cross-page branches take
    // their pages from `pages` in word order.
    function probe_line_t kind_line(bit [41:0] addr, int positions [$], int kinds [$], bit [35:0] pages [$]);
      probe_line_t s;
      int used;
      s.addr = addr;
      s.count = 0;
      s.position = '0;
      s.page = '0;
      s.direct = '0;
      used = 0;
      for (int i = 0; i < 16; i++) begin
        s.data[32*i +: 32] = filler();
      end
      foreach (positions[k]) begin
        bit [35:0] page;
        page = addr[41:6];
        if (kinds[k] == 0) begin
          page = pages[used];
          used++;
        end
        s.data[32*positions[k] +: 32] = kind_word(addr, positions[k], kinds[k], page);
        if (k < 4) begin
          s.position[4*k +: 4] = 4'(positions[k]);
          s.page[36*k +: 36] = page;
          s.direct[k] = kinds[k] != 2;
          s.count++;
        end
      end
      return s;
    endfunction

    // Words with quarters[q] branches in words 4q to 4q+3, then `extra` more after
    // the last of them, in word order
    function void spread(int quarters [4], int extra, output int positions [$]);
      int last;
      int picked [$];
      positions.delete();
      for (int q = 0; q < 4; q++) begin
        distinct(4 * q, 4 * q + 3, quarters[q], picked);
        picked.sort();
        foreach (picked[k]) begin
          positions.push_back(picked[k]);
        end
      end
      last = (positions.size() > 0) ? positions[positions.size() - 1] : -1;
      if (extra > 15 - last) begin
        extra = 15 - last;
      end
      distinct(last + 1, 15, extra, picked);
      picked.sort();
      foreach (picked[k]) begin
        positions.push_back(picked[k]);
      end
    endfunction

    // Four branches in random quarters
    function void random_quarters(output int quarters [4]);
      quarters = '{0, 0, 0, 0};
      for (int k = 0; k < 4; k++) begin
        quarters[urand(0, 3)]++;
      end
    endfunction

    // Lookup of a kept slot of the line
    function bit [47:0] own_lookup(probe_line_t s);
      int k;
      k = urand(0, s.count - 1);
      return {s.addr, s.position[4*k +: 4], 2'(urand(0, 3))};
    endfunction

    function bit [47:0] other_bank_lookup(bit [1:0] bank);
      return {make_addr(int'(bank + 2'(urand(1, 3))), urand(0, 255), random_tag()), 4'(urand(0, 15)), 2'b00};
    endfunction

    // Lookups of every kept slot of a line from cycle t, and of the word after the
    // last one, which must miss. Returns the cycle after them. A cross-page slot
    // whose entry the model has given to another page since is left to the model.
    function int expect_kept(probe_line_t s, int t);
      int last;
      for (int k = 0; k < s.count; k++) begin
        bit [2:0] cls;
        bit [45:0] imm;
        int p;
        int e;
        p = int'(s.position[4*k +: 4]);
        void'(decode_word(s.data[32*p +: 32], cls, imm));
        lookup_plan[t] = {s.addr, 4'(p), 2'(urand(0, 3))};
        expect_slot(t, '{hit: 1'b1, cls: cls, position: 4'(p)});
        e = pointer_of(s.addr, k);
        if (s.direct[k] && (s.page[36*k +: 36] == s.addr[41:6]
                            || (e >= 0 && model.pages.page[e] == s.page[36*k +: 36]))) begin
          direct_page[t] = s.page[36*k +: 36];
        end
        t++;
      end
      last = (s.count > 0) ? int'(s.position[4*(s.count - 1) +: 4]) : -1;
      if (last < 15) begin
        lookup_plan[t] = {s.addr, 4'(last + 1), 2'b00};
        expect_slot(t, '{hit: 1'b0, cls: 3'd0, position: 4'd0});
        t++;
      end
      return t;
    endfunction

    // One line in an empty insert path. Lookups of the line itself around its
    // issue show how many T3 cycles it took. With wait_last a same-bank lookup
    // meets its last T3 cycle, so it waits one cycle; with meet_first one meets its
    // first T3 cycle, which makes only a line without a second cycle wait. Two
    // earlier lines are looked up as well.
    task probe(probe_line_t s, bit wait_last, bit meet_first);
      line_t scanned;
      int c;
      int first;
      int last;
      int x;
      int t;
      while (model.lines.size() > 0 && (!model.lines[model.lines.size() - 1].judged
                                        || model.lines[model.lines.size() - 1].exit_hi >= n)) begin
        cycle();
      end
      take_now(s.addr, s.data, c);
      scanned = scan_line(s.addr, s.data);
      first = c + T3_DELAY;
      last = first + ((cross_count(scanned) >= 3) ? 1 : 0);
      for (t = first; t <= last; t++) begin
        if ((t == last && wait_last) || (t == first && meet_first)) begin
          lookup_plan[t] = own_lookup(s);
        end else begin
          lookup_plan[t] = other_bank_lookup(s.addr[1:0]);
        end
      end
      x = (wait_last || (meet_first && first == last)) ? last + 1 : last;
      probes++;
      probes_second_cycle += (last > first) ? 1 : 0;
      probes_waited += (x > last) ? 1 : 0;
      lookup_plan[last + 1] = own_lookup(s);
      lookup_plan[last + 2] = own_lookup(s);
      t = expect_kept(s, last + 3);
      for (int k = 0; k < 2 && probed.size() > 0; k++) begin
        lookup_plan[t] = own_lookup(probed[urand(0, probed.size() - 1)]);
        t++;
      end
      probed.push_back(s);
      if (probed.size() > 48) begin
        void'(probed.pop_front());
      end
      while (n < t + 5) begin
        cycle();
      end
      expect_exact(c, x);
    endtask

    // A line of the given branch words and kinds, its cross-page targets a third
    // of them already in the table and the rest new, probed in the given way
    task probe_kinds(int positions [$], int kinds [$], int way);
      bit [41:0] a;
      bit [35:0] pages [$];
      a = probe_addr();
      foreach (kinds[k]) begin
        pages.push_back((k < 4 && chance(33)) ? table_page(a) : spare_page());
      end
      probe(kind_line(a, positions, kinds, pages), way == 0, way == 1);
    endtask

    // Splits over the halves and quarters of the line: one to three branches in
    // every spread, four in every spread with more after them, then every order of
    // cross-page, same-page and indirect slots among the first four
    task insert_splits();
      int quarters [4];
      int positions [$];
      int kinds [$];
      int way;
      fill_mode = FILL_OFF;
      look_mode = LOOK_OFF;
      way = 0;
      for (int total = 1; total <= 4; total++) begin
        for (int q0 = 0; q0 <= total; q0++) begin
          for (int q1 = 0; q0 + q1 <= total; q1++) begin
            for (int q2 = 0; q0 + q1 + q2 <= total; q2++) begin
              quarters = '{q0, q1, q2, total - q0 - q1 - q2};
              spread(quarters, (total == 4) ? urand(1, 4) : 0, positions);
              kinds.delete();
              foreach (positions[k]) begin
                kinds.push_back(urand(0, 2));
              end
              probe_kinds(positions, kinds, way % 3);
              way++;
            end
          end
        end
      end
      for (int code = 0; code < 81; code++) begin
        random_quarters(quarters);
        spread(quarters, urand(0, 3), positions);
        kinds.delete();
        for (int k = 0, rest = code; k < positions.size(); k++, rest = rest / 3) begin
          kinds.push_back((k < 4) ? rest % 3 : urand(0, 2));
        end
        probe_kinds(positions, kinds, way % 3);
        way++;
      end
    endtask

    // Three and four cross-page targets in every pattern of equal pages, over two
    // entries already in the table (the first at the head, after it or anywhere)
    // and new pages. A line of three has a same-page or indirect slot among them.
    task insert_page_patterns();
      int quarters [4];
      int positions [$];
      int kinds [$];
      bit [35:0] pages [$];
      int way;
      fill_mode = FILL_OFF;
      look_mode = LOOK_OFF;
      way = 0;
      for (int length = 3; length <= 4; length++) begin
        for (int code = 0; code < ((length == 3) ? 216 : 1296); code++) begin
          int symbols [$];
          int known;
          int fresh;
          bit canonical;
          bit [41:0] a;
          bit [35:0] known_page [2];
          bit [35:0] fresh_page_of [4];
          int other;
          known = 0;
          fresh = 0;
          canonical = 1'b1;
          for (int k = 0, rest = code; k < length; k++, rest = rest / 6) begin
            int symbol;
            symbol = rest % 6;
            symbols.push_back(symbol);
            if (symbol < 2) begin
              if (symbol > known) begin
                canonical = 1'b0;
              end else if (symbol == known) begin
                known++;
              end
            end else begin
              if (symbol - 2 > fresh) begin
                canonical = 1'b0;
              end else if (symbol - 2 == fresh) begin
                fresh++;
              end
            end
          end
          if (!canonical) begin
            continue;
          end
          a = probe_addr();
          case (urand(0, 2))
            0: known_page[0] = entry_page(int'(model.pages.head), a);
            1: known_page[0] = entry_page(int'(model.pages.head) + 1, a);
            default: known_page[0] = table_page(a);
          endcase
          known_page[1] = table_page(a);
          if (known_page[1] == known_page[0]) begin
            known_page[1] = entry_page(int'(model.pages.head) + 2, a);
          end
          for (int k = 0; k < 4; k++) begin
            fresh_page_of[k] = spare_page();
          end
          random_quarters(quarters);
          spread(quarters, urand(0, 2), positions);
          other = (length == 3) ? urand(0, 3) : 4;
          kinds.delete();
          pages.delete();
          for (int k = 0, used = 0; k < positions.size(); k++) begin
            if (k == other) begin
              kinds.push_back(urand(1, 2));
            end else if (k < 4) begin
              kinds.push_back(0);
              pages.push_back((symbols[used] < 2) ? known_page[symbols[used]] : fresh_page_of[symbols[used] - 2]);
              used++;
            end else begin
              kinds.push_back(urand(0, 2));
              pages.push_back(spare_page());
            end
          end
          probe(kind_line(a, positions, kinds, pages), way % 3 == 0, way % 3 == 1);
          way++;
        end
      end
    endtask

    // Page-table pressure: the four lines issued last point to entries at and just
    // after the head, so the victims of a line of three or four targets, new or
    // known, must go past them and past the entries of the line's own first cycle.
    // Those four lines keep their pages.
    task insert_pressure(int rounds);
      fill_mode = FILL_OFF;
      look_mode = LOOK_OFF;
      for (int r = 0; r < rounds; r++) begin
        bit [41:0] guard [4];
        bit [35:0] guard_page [4][4];
        int guard_count [4];
        int entries [$];
        int quarters [4];
        int positions [$];
        int kinds [$];
        bit [35:0] pages [$];
        bit [35:0] targets [$];
        int other;
        int t;
        int h;
        int c;
        bit [41:0] a;
        h = int'(model.pages.head);
        for (int i = 0; i < 4; i++) begin
          guard[i] = probe_addr();
          entries.delete();
          for (int k = 0, want = urand(1, 4); k < 12 && entries.size() < want; k++) begin
            int e;
            e = (h + urand(0, 9)) % 32;
            if (known_page(e, guard[i]) && !contains(entries, e)) begin
              entries.push_back(e);
            end
          end
          guard_count[i] = entries.size();
          pages.delete();
          foreach (entries[k]) begin
            guard_page[i][k] = model.pages.page[entries[k]];
            pages.push_back(guard_page[i][k]);
          end
          take_now(guard[i], line_to_pages(guard[i], pages), c);
        end
        a = probe_addr();
        h = int'(model.pages.head);
        targets.delete();
        for (int k = 0, want = urand(3, 4); k < want; k++) begin
          case (urand(0, 4))
            0, 1: targets.push_back(spare_page());
            2: targets.push_back(entry_page(h + urand(0, 3), a));
            3: begin
              int i;
              int e;
              i = urand(0, 3);
              e = (guard_count[i] > 0) ? model.pages.find(guard_page[i][urand(0, guard_count[i] - 1)]) : -1;
              targets.push_back((e >= 0) ? entry_page(e, a) : spare_page());
            end
            default: targets.push_back((k > 0) ? targets[urand(0, k - 1)] : spare_page());
          endcase
        end
        random_quarters(quarters);
        spread(quarters, urand(0, 2), positions);
        other = (targets.size() == 3) ? urand(0, 3) : 4;
        kinds.delete();
        pages.delete();
        for (int k = 0, used = 0; k < positions.size(); k++) begin
          if (k == other) begin
            kinds.push_back(urand(1, 2));
          end else if (k < 4) begin
            kinds.push_back(0);
            pages.push_back(targets[used]);
            used++;
          end else begin
            kinds.push_back(urand(0, 2));
            pages.push_back(spare_page());
          end
        end
        probe(kind_line(a, positions, kinds, pages), r % 3 == 0, r % 3 == 1);

        // the guard lines' slots, at words 1, 4, 7 and 10
        t = n + 1;
        for (int i = 0; i < 4; i++) begin
          for (int k = 0; k < guard_count[i]; k++) begin
            lookup_plan[t] = {guard[i], 4'(1 + 3 * k), 2'd0};
            direct_page[t] = guard_page[i][k];
            t++;
          end
        end
        while (n < t + 5) begin
          cycle();
        end
      end
    endtask

    // Lines back to back over a few common pages, with lookups aimed at the bank
    // of the line in T3, so that lines wait and hold the ones behind them. Every
    // kept slot is looked up once all of them are written.
    task insert_group(int count);
      probe_line_t group [$];
      bit [35:0] common [$];
      int t;
      for (int k = 0; k < 3; k++) begin
        common.push_back(spare_page());
      end
      for (int i = 0; i < count; i++) begin
        int quarters [4];
        int positions [$];
        int kinds [$];
        bit [35:0] pages [$];
        bit [41:0] a;
        a = probe_addr();
        if (i == 0) begin
          common.push_back(table_page(a));
        end
        random_quarters(quarters);
        spread(quarters, urand(0, 3), positions);
        if (chance(25)) begin
          for (int keep = urand(1, 3); positions.size() > keep; ) begin
            void'(positions.pop_back());
          end
        end
        kinds.delete();
        pages.delete();
        foreach (positions[k]) begin
          bit [35:0] p;
          p = common[urand(0, common.size() - 1)];
          kinds.push_back((urand(0, 3) < 2) ? 0 : urand(1, 2));
          pages.push_back((p == a[41:6]) ? spare_page() : p);
        end
        group.push_back(kind_line(a, positions, kinds, pages));
        fill_queue.push_back('{addr: a, data: group[i].data});
      end
      look_mode = LOOK_COLLIDE;
      look_percent = 100;
      wait_fills_taken();
      run(T3_DELAY + 3);
      look_mode = LOOK_OFF;
      run(32);
      t = n + 1;
      foreach (group[i]) begin
        t = expect_kept(group[i], t);
      end
      while (n < t + 5) begin
        cycle();
      end
    endtask

    // Workload: back-to-back lines, lookups every cycle to the other banks
    task test_workload();
      int window;
      int first;
      int lines;
      int rate;
      budget = 4500;
      window = 2000;
      start_up();
      fill_mode = FILL_WORKLOAD;
      look_mode = LOOK_WORKLOAD;
      max_cross = 2;
      branch_max = 6;
      pool_percent = 75;
      run(200);
      first = take_count;
      run(window);
      lines = take_count - first;
      rate = lines * 1000 / window;
      fill_mode = FILL_OFF;
      fill_queue.delete();
      run(40);
      look_mode = LOOK_OFF;
      run(10);
      read_counters();
      $display("FIGURE lines_per_kcycle %0d", rate);
      $display("FIGURE lookup_latency_cycles %0d", max_latency);
      if (rate < ((LANES == 8) ? 500 : 1000)) begin
        fail($sformatf("the fill took %0d lines per 1000 cycles instead of %0d", rate, (LANES == 8) ? 500 : 1000));
      end
      if (max_latency != 5) begin
        fail($sformatf("lookup latency of %0d cycles instead of 5", max_latency));
      end
    endtask

    // One insert forced against a same-bank lookup: `first` meets its T3 cycle, `second` its B5 cycle
    task forced(bit [41:0] q, bit [511:0] data, bit [47:0] first, bit [47:0] second, direct_t expect_second,
                          bit check_second, output int c);
      quiet(40);
      take_now(q, data, c);
      lookup_plan[c + T3_DELAY] = first;
      lookup_plan[c + T3_DELAY + 1] = second;
      lookup_plan[c + T3_DELAY + 2] = second;
      lookup_plan[c + T3_DELAY + 3] = {q, 6'd0};
      if (check_second) begin
        expect_slot(c + T3_DELAY + 1, expect_second);
      end
      run(16);
      expect_exact(c, c + T3_DELAY + 1);
    endtask

    task collide_bank(int b);
      int set_a;
      int set_b;
      int sets [$];
      bit [41:0] a;
      bit [41:0] p;
      bit [41:0] q;
      bit [41:0] x;
      int c;
      int w;
      direct_t d;
      quiet(40);
      set_a = urand(0, 255);
      set_b = (set_a + 1) % 256;
      while (sets.size() < 16) begin
        int s;
        s = urand(0, 255);
        if (s != set_a && s != set_b && !contains(sets, s)) begin
          sets.push_back(s);
        end
      end

      // Two full sets, then sixteen lines that push them out of L1
      for (int i = 0; i < 8; i++) begin
        a = make_addr(b, (i < 4) ? set_a : set_b, random_tag() + 32'(i));
        fill_queue.push_back('{addr: a, data: gen_line(a, urand(1, 3), 0)});
      end
      for (int i = 0; i < 16; i++) begin
        a = make_addr(b, sets[i], random_tag());
        fill_queue.push_back('{addr: a, data: gen_line(a, urand(1, 3), urand(0, 1))});
      end
      wait_fills_taken();

      // The insert replaces the L1 entry that the forced lookup matches
      p = model.head.l1_addr[b][model.head.fifo[b]];
      q = make_addr(b, (set_a + 7) % 256, random_tag() + 32'd100);
      forced(q, gen_line(q, 3, 0), {p, 6'd0}, {p, 6'd0}, slot_of(p, line_data[p], 0), 1'b1, c);

      // The way being written reads as a miss in another set
      q = make_addr(b, (set_a + 9) % 256, random_tag() + 32'd101);
      w = model.head.rr[b][(set_a + 9) % 256];
      x = {model.head.l2[b][set_a][w][119:88], 8'(set_a), 2'(b)};
      if (model.head.find_l1(x) < 0) begin
        forced(q, gen_line(q, 2, 0), {p, 6'd0}, {x, 6'd0}, '{hit: 1'b0, cls: 3'd0, position: 4'd0}, 1'b1, c);
      end else begin
        fail("bench: collide setup left the L2 line in L1");
      end

      // ... and in its own set, where the written way is replaced
      w = model.head.rr[b][set_b];
      x = {model.head.l2[b][set_b][w][119:88], 8'(set_b), 2'(b)};
      q = make_addr(b, set_b, random_tag() + 32'd102);
      forced(q, gen_line(q, 2, 1), {x, 6'd0}, {x, 6'd0}, '{hit: 1'b0, cls: 3'd0, position: 4'd0}, 1'b1, c);

      // Other ways of the set read normally
      w = model.head.rr[b][set_b];
      x = {model.head.l2[b][set_b][(w + 1) % 4][119:88], 8'(set_b), 2'(b)};
      q = make_addr(b, set_b, random_tag() + 32'd103);
      d = (model.head.find_l1(x) < 0 && line_data.exists(x)) ? slot_of(x, line_data[x], 0) : '{hit: 1'b0, cls: 3'd0, position: 4'd0};
      forced(q, gen_line(q, 2, 0), {x, 6'd0}, {x, 6'd0}, d, line_data.exists(x) && model.head.find_l1(x) < 0, c);

      // Rewrite of a line in L1: the forced lookup still reads the old entry
      p = model.head.l1_addr[b][(model.head.fifo[b] + 15) % 16];
      d = slot_of(p, line_data[p], 0);
      forced(p, gen_line(p, urand(1, 4), 0), {p, 6'd0}, {p, 6'd0}, d, 1'b1, c);

      // No wait when the T3 lookup goes to another bank
      quiet(40);
      q = make_addr(b, (set_a + 11) % 256, random_tag() + 32'd104);
      take_now(q, gen_line(q, 2, 0), c);
      lookup_plan[c + T3_DELAY] = {make_addr((b + 1) % 4, set_a, random_tag()), 6'd0};
      lookup_plan[c + T3_DELAY + 1] = {q, 6'd0};
      run(12);
      expect_exact(c, c + T3_DELAY);

      // A wait, then the next lookup goes to another bank
      quiet(40);
      q = make_addr(b, (set_a + 13) % 256, random_tag() + 32'd105);
      take_now(q, gen_line(q, 2, 0), c);
      lookup_plan[c + T3_DELAY] = {q, 6'd0};
      lookup_plan[c + T3_DELAY + 1] = {make_addr((b + 2) % 4, set_a, random_tag()), 6'd0};
      lookup_plan[c + T3_DELAY + 2] = {q, 6'd0};
      run(12);
      expect_exact(c, c + T3_DELAY + 1);
    endtask

    task test_collide();
      budget = 16000;
      start_up();
      for (int b = 0; b < 4; b++) begin
        collide_bank(b);
      end
      quiet(20);
      insert_splits();
      for (int g = 0; g < 16; g++) begin
        insert_group(6);
      end
      random_traffic(45, 95, 3);
      look_mode = LOOK_COLLIDE;
      run(2000);
      quiet_counters();
      quiet(40);
    endtask

    // Page table
    task test_pages();
      bit [41:0] a;
      bit [511:0] data;
      bit [35:0] targets [$];
      int c;
      int h;
      bit [35:0] page_a;
      bit [35:0] page_b;
      bit [35:0] page_c;
      int e;
      bit [41:0] marker;
      bit [41:0] picked [2];
      bit [35:0] picked_page [2];
      budget = 16000;
      start_up();
      warm_up();

      // Lines with 0 to 4 cross-page targets, every word looked up
      for (int k = 0; k <= 4; k++) begin
        for (int rep = 0; rep < 3; rep++) begin
          a = random_line_addr(-1);
          pool_percent = (rep == 0) ? 0 : 60;
          data = gen_line(a, urand(k > 0 ? k : 1, 6), k);
          take_now(a, data, c);
          plan_words(a, c + T3_DELAY + 4);
          run(22);
        end
      end

      // Wrap: more than 32 new pages, then lookups of the early lines
      pool_percent = 0;
      random_traffic(100, 60, 2);
      run(80);
      fill_mode = FILL_OFF;
      fill_queue.delete();
      run(60);
      look_mode = LOOK_OFF;

      // One T3 cycle: the head entry hits while another target misses
      quiet(40);
      h = model.pages.head;
      if (!model.pages.valid[h]) begin
        fail("bench: page table not full");
      end
      targets.delete();
      targets.push_back(model.pages.page[h]);
      targets.push_back(fresh_page());
      a = random_line_addr(-1);
      data = line_to_pages(a, targets);
      take_now(a, data, c);
      direct_page[c + T3_DELAY + 3] = targets[0];
      direct_page[c + T3_DELAY + 4] = targets[1];
      lookup_plan[c + T3_DELAY + 3] = {a, 4'd1, 2'd0};
      lookup_plan[c + T3_DELAY + 4] = {a, 4'd2, 2'd0};
      run(12);

      // Consecutive lines: the first moves the head past its hit, the second hits the new head
      quiet(40);
      targets.delete();
      targets.push_back(model.pages.page[model.pages.head]);
      a = random_line_addr(0);
      fill_queue.push_back('{addr: a, data: line_to_pages(a, targets)});
      targets.delete();
      targets.push_back(model.pages.page[(model.pages.head + 5'd1) % 32]);
      targets.push_back(fresh_page());
      targets.push_back(fresh_page());
      a = random_line_addr(1);
      fill_queue.push_back('{addr: a, data: line_to_pages(a, targets)});
      targets.delete();
      targets.push_back(model.pages.page[(model.pages.head + 5'd4) % 32]);
      targets.push_back(fresh_page());
      a = random_line_addr(2);
      fill_queue.push_back('{addr: a, data: line_to_pages(a, targets)});
      wait_fills_taken();
      for (int i = 0; i < 3; i++) begin
        plan_words(taken_addr[last_take - 2 + i], last_take + 8 + 16 * i);
      end
      run(60);

      // Second T3 cycle of a four-target line hits the head
      quiet(40);
      third_hits_head(4);

      // Three targets, the third hits the head in the second cycle
      quiet(20);
      third_hits_head(3);

      // Head 4 and entry 5 holding page A: a line to A, B and C must leave entry 5 to A
      quiet(20);
      head_to(4);
      if (!model.pages.valid[5]) begin
        fail("bench: page-table entry 5 is not valid");
      end
      page_a = model.pages.page[5];
      page_b = fresh_page();
      page_c = fresh_page();
      targets.delete();
      targets.push_back(page_a);
      targets.push_back(page_b);
      targets.push_back(page_c);
      a = random_line_addr(-1);
      take_now(a, line_to_pages(a, targets), c);
      e = model.head.find_l1(a);
      if (model.head.l1_row[a[1:0]][e][4:0] != 5'd5 || model.head.l1_row[a[1:0]][e][48:44] == 5'd5) begin
        fail("model: page A must keep entry 5 and page C must not take it");
      end
      expect_pages(a, targets, c + T3_DELAY + 4);
      for (int k = 0; k < 4; k++) begin
        direct_page[c + 40 + k] = page_a;
        lookup_plan[c + 40 + k] = {a, 4'(k / 2), 2'd0};
      end
      run(50);

      // Two victims below the head: entries 28 to 31, 0 to 9, 13 and 14 are
      // protected, so the pick wraps round and takes entries 10 and 11. An older
      // line points to entry 15, which must keep its page.
      quiet(20);
      protect_round('{15, 12}, marker);
      page_a = model.pages.page[15];
      page_b = model.pages.page[12];
      point_to('{8, 9, 13, 14}, a);
      run(10);
      two_new_pages(10, 11, c);
      direct_page[c + 42] = page_a;
      lookup_plan[c + 42] = {marker, 4'd1, 2'd0};
      direct_page[c + 43] = page_b;
      lookup_plan[c + 43] = {marker, 4'd4, 2'd0};
      run(50);

      // One victim below the head (entry 11), then the next new page must take
      // entry 12, which an older line still points to
      quiet(20);
      protect_round('{12, 13}, marker);
      page_a = model.pages.page[13];
      point_to('{8, 9, 10}, a);
      for (int k = 0; k < 2; k++) begin
        targets.delete();
        targets.push_back(fresh_page());
        picked[k] = random_line_addr(-1);
        picked_page[k] = targets[0];
        take_now(picked[k], line_to_pages(picked[k], targets), c);
      end
      if (pointer_of(picked[0], 0) != 11 || pointer_of(picked[1], 0) != 12 || model.pages.head != 5'd13) begin
        fail("model: the page after a wrap to entry 11 must take entry 12");
      end
      quiet(40);
      lookup_plan[n + 1] = {marker, 4'd1, 2'd0};
      direct_page[n + 1] = picked_page[1];
      lookup_plan[n + 2] = {marker, 4'd4, 2'd0};
      direct_page[n + 2] = page_a;
      for (int k = 0; k < 2; k++) begin
        lookup_plan[n + 3 + k] = {picked[k], 4'd1, 2'd0};
        direct_page[n + 3 + k] = picked_page[k];
      end
      run(12);

      // Entries 28 to 31 and 0 to 8 are protected, so no entry is free from the
      // head up and two new pages take entries 9 and 10 after the wrap
      quiet(20);
      protect_round('{8}, marker);
      page_a = model.pages.page[8];
      run(10);
      two_new_pages(9, 10, c);
      direct_page[c + 42] = page_a;
      lookup_plan[c + 42] = {marker, 4'd1, 2'd0};
      run(50);

      // Three and four cross-page targets in every pattern, then under pressure
      quiet(20);
      insert_page_patterns();
      insert_pressure(30);

      // Mixed traffic with 0 to 4 cross-page targets over a small page pool
      random_traffic(70, 80, 4);
      pool_percent = 80;
      run(1600);
      quiet_counters();
      quiet(40);
    endtask

    // Every encoding class and form, each line at an address of its own
    task encoding_line(bit [41:0] addr, bit [31:0] words [$]);
      bit [511:0] data;
      int c;
      while (used_addr.exists(addr)) begin
        addr = {addr[41:6] + 36'd64, addr[5:0]};
      end
      used_addr[addr] = 1'b1;
      for (int i = 0; i < 16; i++) begin
        data[32*i +: 32] = filler();
      end
      foreach (words[k]) begin
        data[32*(15 - k) +: 32] = words[k];
      end
      take_now(addr, data, c);
      for (int w = 0; w < 16; w++) begin
        lookup_plan[c + T3_DELAY + 3 + w] = {addr, 4'(w), 2'(w)};
        expect_slot(c + T3_DELAY + 3 + w, slot_of(addr, data, w));
      end
      run(T3_DELAY + 20);
    endtask

    // Four direct branches of one line, at the given words, each looked up right
    // after the insert for its own slot and target page. A class of -1 takes any
    // class whose immediate fits.
    task target_line(bit [41:0] addr, int positions [$], bit [45:0] immediates [$], int cls);
      bit [511:0] data;
      int c;
      while (used_addr.exists(addr)) begin
        addr[41:22] = 20'(rnd());
      end
      used_addr[addr] = 1'b1;
      for (int i = 0; i < 16; i++) begin
        data[32*i +: 32] = filler();
      end
      foreach (positions[k]) begin
        int pick;
        int options [$];
        pick = cls;
        if (pick < 0) begin
          for (int f = 0; f < 5; f++) begin
            if (fits(f, immediates[k])) begin
              options.push_back(f);
            end
          end
          pick = options[urand(0, options.size() - 1)];
        end
        data[32*positions[k] +: 32] = encode(pick, immediates[k], 0);
      end
      take_now(addr, data, c);
      foreach (positions[k]) begin
        bit [45:0] target;
        target = {addr, 4'(positions[k])} + immediates[k];
        lookup_plan[c + T3_DELAY + 3 + k] = {addr, 4'(positions[k]), 2'd0};
        expect_slot(c + T3_DELAY + 3 + k, slot_of(addr, data, positions[k]));
        direct_page[c + T3_DELAY + 3 + k] = target[45:10];
      end
      run(T3_DELAY + 9);
    endtask

    // Signed immediate of the class, small or anywhere in its range
    function bit [45:0] class_immediate(int cls);
      int width;
      bit [45:0] imm;
      width = (cls == 2) ? 14 : (cls <= 1) ? 19 : 26;
      imm = 46'(rnd());
      if (chance(25)) begin
        imm[45:10] = {36{imm[9]}};
      end else begin
        for (int b = width; b < 46; b++) begin
          imm[b] = imm[width - 1];
        end
      end
      return imm;
    endfunction

    // Words one match bit away from a branch form, each in every word of a line.
    // The lines hold no branch, so none is inserted and every lookup of them misses.
    task near_miss_sweep();
      bit [31:0] forms [13][2] = '{
        '{32'h5400_0000, 32'hFF00_0010}, '{32'h3400_0000, 32'h7E00_0000}, '{32'h3600_0000, 32'h7E00_0000},
        '{32'h1400_0000, 32'hFC00_0000}, '{32'h9400_0000, 32'hFC00_0000},
        '{32'hD61F_0000, 32'hFFFF_FC1F}, '{32'hD61F_081F, 32'hFFFF_F81F}, '{32'hD71F_0800, 32'hFFFF_F800},
        '{32'hD63F_0000, 32'hFFFF_FC1F}, '{32'hD63F_081F, 32'hFFFF_F81F}, '{32'hD73F_0800, 32'hFFFF_F800},
        '{32'hD65F_0000, 32'hFFFF_FC1F}, '{32'hD65F_0BFF, 32'hFFFF_FBFF}};
      bit [31:0] misses [$];
      bit [41:0] lines [$];
      for (int f = 0; f < 13; f++) begin
        for (int b = 0; b < 32; b++) begin
          bit [31:0] w;
          bit [2:0] cls;
          bit [45:0] imm;
          w = (forms[f][0] | (32'(rnd()) & ~forms[f][1])) ^ (32'd1 << b);
          if (forms[f][1][b] && !decode_word(w, cls, imm)) begin
            misses.push_back(w);
          end
        end
      end
      for (int j = 0; j < misses.size(); j++) begin
        bit [511:0] data;
        bit [41:0] a;
        for (int w = 0; w < 16; w++) begin
          data[32*w +: 32] = misses[(j + w) % misses.size()];
        end
        a = probe_addr();
        lines.push_back(a);
        fill_queue.push_back('{addr: a, data: data});
      end
      wait_fills_taken();
      run(40);
      foreach (lines[j]) begin
        lookup_plan[n + 1 + j] = {lines[j], 4'd0, 2'd0};
        expect_slot(n + 1 + j, '{hit: 1'b0, cls: 3'd0, position: 4'd0});
      end
      run(lines.size() + 8);
    endtask

    task test_encodings();
      bit [31:0] words [$];
      bit [41:0] a;
      bit [45:0] wa;
      bit [45:0] limits [5][2];
      int positions [$];
      bit [45:0] immediates [$];
      budget = 14000;
      start_up();
      warm_up();
      limits[0][0] = 46'h0_0000_0003_FFFF;
      limits[0][1] = ~46'h0_0000_0003_FFFF;
      limits[1] = limits[0];
      limits[2][0] = 46'h0_0000_0000_1FFF;
      limits[2][1] = ~46'h0_0000_0000_1FFF;
      limits[3][0] = 46'h0_0000_01FF_FFFF;
      limits[3][1] = ~46'h0_0000_01FF_FFFF;
      limits[4] = limits[3];

      // Immediate forms: small, extreme and page-crossing, both signs
      for (int cls = 0; cls < 5; cls++) begin
        for (int rep = 0; rep < 3; rep++) begin
          words.delete();
          a = random_line_addr(-1);
          words.push_back(encode(cls, 46'd1, 0));
          words.push_back(encode(cls, '1, 0));
          words.push_back(encode(cls, limits[cls][0], 0));
          words.push_back(encode(cls, limits[cls][1], 0));
          words.push_back(encode(cls, 46'(urand(1, 900)), 0));
          words.push_back(encode(cls, -46'(urand(1, 900)), 0));
          encoding_line(a, words);
        end
      end

      // Indirect forms, with and without pointer authentication
      for (int cls = 5; cls < 8; cls++) begin
        for (int variant = 0; variant < 5; variant++) begin
          words.delete();
          a = random_line_addr(-1);
          words.push_back(encode(cls, '0, variant));
          words.push_back(encode(3, 46'(urand(1, 4000)), 0));
          words.push_back(encode(cls, '0, variant + 1));
          encoding_line(a, words);
        end
      end

      // Near misses: no branch at all
      for (int rep = 0; rep < 3; rep++) begin
        words.delete();
        a = random_line_addr(-1);
        words.push_back(32'h5400_0010 | (32'(rnd()) & 32'h00FF_FFE0));
        words.push_back(32'hD69F_03E0);
        words.push_back(32'hD61F_0001 | (32'(urand(0, 30)) << 5));
        words.push_back(32'hD65F_0B1F);
        words.push_back(32'hD73F_0000 | (32'(rnd()) & 32'h0000_07FF));
        words.push_back(32'hD61F_0800);
        words.push_back(32'hD63F_081E);
        words.push_back(32'hD503_201F);
        words.push_back(32'h3A00_0000 | (32'(rnd()) & 32'h01FF_FFFF));
        words.push_back(32'hD6BF_03E0);
        if (rep == 2) begin
          words.push_back(encode(7, '0, 0));
        end
        encoding_line(a, words);
      end
      near_miss_sweep();

      // More than four branches: only the first four are kept
      for (int rep = 0; rep < 4; rep++) begin
        words.delete();
        a = random_line_addr(-1);
        for (int k = 0; k < 7; k++) begin
          words.push_back(encode(urand(0, 7), 46'(urand(1, 300)), urand(0, 4)));
        end
        encoding_line(a, words);
      end

      // Page crossings and the wrap of the 46-bit word address
      words.delete();
      a = {36'd0, 6'(urand(0, 63))};
      wa = {a, 4'd15};
      words.push_back(encode(3, -46'd5000, 0));
      words.push_back(encode(0, -46'd2000, 0));
      words.push_back(encode(2, -46'd1500, 0));
      words.push_back(encode(4, 46'd70000, 0));
      encoding_line(a, words);
      words.delete();
      a = {36'hF_FFFF_FFFF, 6'(urand(0, 63))};
      words.push_back(encode(4, 46'd3000, 0));
      words.push_back(encode(1, 46'd1500, 0));
      words.push_back(encode(2, 46'd4000, 0));
      words.push_back(encode(3, -46'd100000, 0));
      encoding_line(a, words);
      for (int rep = 0; rep < 4; rep++) begin
        words.delete();
        a = random_line_addr(-1);
        words.push_back(encode(rep, (rep == 2) ? 46'd1100 : 46'd3000, 0));
        words.push_back(encode(rep, (rep == 2) ? -46'd1100 : -46'd3000, 0));
        words.push_back(encode(3, 46'd1024, 0));
        words.push_back(encode(4, -46'd1024, 0));
        encoding_line(a, words);
      end

      // Every class in every word, immediates anywhere in the class's range
      for (int cls = 0; cls < 5; cls++) begin
        for (int rep = 0; rep < 2; rep++) begin
          for (int first = 0; first < 16; first += 4) begin
            positions.delete();
            immediates.delete();
            for (int w = first; w < first + 4; w++) begin
              positions.push_back(w);
              immediates.push_back(class_immediate(cls));
            end
            target_line({10'(rnd()), 32'(rnd())}, positions, immediates, cls);
          end
        end
      end

      // Page moves in every word and class: lines at the bottom and the top of
      // an aligned 2^26-word block, with targets just outside it
      for (int cls = 0; cls < 5; cls++) begin
        for (int up = 0; up < 2; up++) begin
          for (int first = 0; first < 16; first += 4) begin
            int reach;
            reach = (cls == 2) ? 8192 : (cls <= 1) ? 262144 : 33554432;
            positions.delete();
            immediates.delete();
            a = {20'(rnd()), {22{up == 1}}};
            for (int w = first; w < first + 4; w++) begin
              int distance;
              distance = chance(50) ? urand(0, 1000) : urand(0, reach - 20);
              positions.push_back(w);
              immediates.push_back(up ? 46'(16 - w + distance) : -46'(w + 1 + distance));
            end
            target_line(a, positions, immediates, cls);
          end
        end
      end

      // Carries in the upper target adder (word address bits 25:14) of every
      // word. A carry starts at bit i, from the low bits when i is -1, runs
      // through bits i+1 to j-1 and stops at bit j, or moves the page when j
      // is 12. The bits outside the run are random.
      for (int i = -1; i < 12; i++) begin
        for (int j = i + 1; j <= 12; j++) begin
          for (int first = 0; first < 16; first += 4) begin
            bit [11:0] upper;
            upper = 12'(rnd());
            if (i >= 0) begin
              upper[i] = 1'b1;
            end
            a = {20'(rnd()), upper, 10'(rnd())};
            if (a[9:0] == 10'd0) begin
              a[2] = 1'b1;
            end
            positions.delete();
            immediates.delete();
            for (int w = first; w < first + 4; w++) begin
              bit [11:0] added;
              bit [13:0] low;
              bit [13:0] word_low;
              added = 12'(rnd());
              if (i >= 0) begin
                added[i] = 1'b1;
              end
              for (int k = i + 1; k < j; k++) begin
                added[k] = ~upper[k];
              end
              if (j < 12) begin
                added[j] = upper[j];
              end
              word_low = {a[9:0], 4'(w)};
              if (i < 0 || chance(50)) begin
                low = 14'(urand(16384 - int'(word_low), 16383));
              end else begin
                low = 14'(urand(0, 16383 - int'(word_low)));
              end
              positions.push_back(w);
              immediates.push_back({{20{added[11]}}, added, low});
            end
            target_line(a, positions, immediates, -1);
          end
        end
      end

      // A lookup of tag 0 where only swept rows are
      lookup_plan[n + 2] = {32'd0, 8'(urand(16, 255)), 2'd1, 4'd0, 2'd0};
      expect_slot(n + 2, '{hit: 1'b0, cls: 3'd0, position: 4'd0});
      run(10);
    endtask

    // Register map
    task test_registers();
      bit [31:0] value;
      bit [7:0] unknown [$];
      int ids [$];
      budget = 12000;
      start_up();
      random_traffic(30, 80, 2);
      run(100);
      for (int a = 0; a < 16; a += 4) begin
        reg_read(8'(a), value);
      end
      unknown = '{8'h10, 8'h01, 8'h02, 8'h03, 8'h05, 8'h0B, 8'h0D, 8'h14, 8'h40, 8'h80, 8'hFC, 8'hFF};
      foreach (unknown[i]) begin
        reg_read(unknown[i], value);
        reg_write_wait(unknown[i], 32'(rnd()));
      end
      for (int a = 0; a < 16; a += 4) begin
        reg_read(8'(a), value);
      end

      // Counters: written values and the wrap
      counter_wrap(8'h08, 32'hFFFF_FFF0, 120, 32'h0);
      counter_wrap(8'h0C, 32'hFFFF_FFFE, 150, 32'h1234_5678);
      look_percent = 100;
      reg_write_wait(8'h08, 32'h5A5A_0000);
      reg_read(8'h08, value);
      look_percent = 80;
      quiet_counters();

      // Invalidate: bit 0 only, busy, and a second write while one runs
      reg_write_wait(8'h04, 32'hFFFF_FFFE);
      reg_read(8'h04, value);
      if (inv_active) begin
        fail("a write without bit 0 started an invalidate");
      end
      reg_write_wait(8'h04, 32'hFFFF_FFFF);
      reg_read(8'h04, value);
      if (value != 32'd1) begin
        fail("INVALIDATE must read 1 while the invalidate runs");
      end
      reg_write_wait(8'h04, 32'h1);
      wait_invalidate_done();
      reg_read(8'h04, value);

      // Enable bit
      set_enable(1'b0);
      reg_read(8'h00, value);
      run(100);
      reg_write_wait(8'h00, 32'hFFFF_FFFE);
      reg_read(8'h00, value);
      set_enable(1'b1);
      reg_read(8'h00, value);

      // Back to back, with the request raised as soon as reg_ack is low
      reg_eager = 1'b1;
      reg_gap = 0;
      for (int i = 0; i < 12; i++) begin
        case (i % 4)
          0: ids.push_back(reg_post(1'b0, 8'h08, '0));
          1: ids.push_back(reg_post(1'b1, 8'h0C, 32'(rnd())));
          2: ids.push_back(reg_post(1'b0, 8'h0C, '0));
          default: ids.push_back(reg_post(1'b0, 8'(urand(0, 3) * 4), '0));
        endcase
      end
      reg_wait(ids[ids.size() - 1]);
      reg_eager = 1'b0;
      run(20);
      quiet(40);
      read_counters();
    endtask

    // Invalidate against back-to-back fills
    task test_invalidate();
      bit [31:0] value;
      int id;
      budget = 12000;
      start_up();
      random_traffic(100, 85, 3);
      run(60);
      for (int i = 0; i < 9; i++) begin
        run(urand(5, 30) + 3 * i);
        id = reg_post(1'b1, 8'h04, 32'd1);
        if (i % 3 == 1) begin
          void'(reg_post(1'b0, 8'h04, '0));
        end
        reg_wait(id);
        if (!inv_active && invalidates_seen == i) begin
          fail("the invalidate did not start");
        end
        wait_invalidate_done();
        run(urand(4, 20));
      end

      // Enable cleared and set again mid-traffic
      set_enable(1'b0);
      run(120);
      set_enable(1'b1);
      run(120);

      // An invalidate while the enable bit is clear
      set_enable(1'b0);
      reg_write_wait(8'h04, 32'd1);
      wait_invalidate_done();
      run(40);
      set_enable(1'b1);
      run(200);
      reg_read(8'h0C, value);
      quiet_counters();
    endtask

    // Core reset at many offsets
    task test_core_reset();
      bit [31:0] value;
      int id;
      budget = 14000;
      start_up();
      random_traffic(85, 85, 3);
      run(80);
      for (int i = 0; i < 9; i++) begin
        bit [41:0] a;
        int c;
        run(urand(20, 50));
        a = random_line_addr(-1);
        take_now(a, gen_line(a, urand(1, 4), urand(0, 3)), c);
        fill_mode = FILL_RANDOM;
        run(i);
        core_reset((i == 4) ? 4 : urand(4, 24));
      end

      // A read waiting during the reset completes after it
      core_reset_left = 40;
      run(12);
      id = reg_post(1'b0, 8'h00, '0);
      reg_wait(id);
      if (reset_r == NEVER || reg_ack_cycle[id] < reset_r + 4) begin
        fail("the register read completed during the core reset");
      end
      wait_after_reset();

      // A write waiting during the reset takes effect after it
      run(40);
      fill_mode = FILL_OFF;
      fill_queue.delete();
      run(40);
      core_reset_left = 40;
      run(12);
      id = reg_post(1'b1, 8'h00, 32'd0);
      run(60);
      id = reg_post(1'b1, 8'h04, 32'd1);
      void'(reg_post(1'b0, 8'h04, '0));
      reg_wait(id + 1);
      if (inv_active) begin
        fail("an invalidate written during the sweep must be ignored");
      end
      while (n < reset_r + 300) begin
        cycle();
      end
      reg_read(8'h00, value);
      if (value != 32'd0) begin
        fail("the write of CTRL waiting during the core reset was lost");
      end
      fill_mode = FILL_RANDOM;
      run(100);
      fill_mode = FILL_OFF;
      fill_queue.delete();
      set_enable(1'b1);
      fill_mode = FILL_RANDOM;
      run(150);
      reg_read(8'h0C, value);
      quiet_counters();
    endtask

    // Register reset in every cycle of a transfer
    task reg_reset_during(bit write, bit [7:0] addr, int offset, int length, bit hold);
      int id;
      id = reg_post(write, addr, 32'(rnd()), hold);
      while (!reg_first_start.exists(id)) begin
        cycle();
      end
      wait_reg_cycles(offset);
      reg_reset(length);
      wait_reg_cycles(length + 1);
      id = reg_post(1'b0, addr, '0);
      reg_wait(id);
      run(urand(0, 20));
    endtask

    task test_reg_reset();
      bit [31:0] value;
      budget = 14000;
      start_up();
      random_traffic(50, 70, 2);
      run(60);
      for (int k = 0; k < 10; k++) begin
        reg_reset_during(1'b0, 8'(4 * (k % 4)), k, urand(4, 6), 1'b0);
      end
      for (int k = 0; k < 10; k++) begin
        reg_reset_during(1'b1, (k % 2 == 1) ? 8'h08 : 8'h0C, k, urand(4, 6), 1'b0);
      end
      reg_reset_during(1'b1, 8'h08, 1, 5, 1'b1);
      reg_reset_during(1'b0, 8'h0C, 2, 4, 1'b1);

      // Both resets together
      for (int k = 0; k < 3; k++) begin
        run(urand(10, 40));
        reg_reset(urand(4, 6));
        core_reset(urand(4, 12), 1'b0);
        reg_read(8'h00, value);
        wait_after_reset();
        reg_read(8'h0C, value);
      end
      run(100);
      quiet_counters();
    endtask

    // Minimum reset lengths
    task test_reset_min();
      bit [31:0] value;
      int id;
      budget = 16000;
      start_up();
      random_traffic(80, 80, 4);
      run(300);
      core_reset(4);
      run(urand(20, 60));
      reg_reset(4);
      wait_reg_cycles(7);
      reg_read(8'h08, value);
      core_reset_left = 4;
      reg_reset(4);
      core_reset(4);
      reg_read(8'h0C, value);
      reg_reset(4);
      run(urand(1, 10));
      core_reset(4);
      for (int k = 0; k < 10; k++) begin
        reg_reset_during(k % 2 == 1, (k % 2 == 1) ? 8'h08 : 8'h00, k, 4, 1'b0);
      end

      // Core reset in each part of a transfer between the clocks
      for (int j = 0; j < 14; j++) begin
        id = reg_post(j % 2 == 1, (j % 2 == 1) ? 8'h08 : 8'h00, (j % 2 == 1) ? 32'(rnd()) : 32'd1);
        while (!reg_first_start.exists(id)) begin
          cycle();
        end
        run((j < 12) ? 2 * j : 12 * j - 110);
        core_reset(4, 1'b0);
        reg_wait(id);
        wait_after_reset();
        reg_read((j % 2 == 1) ? 8'h08 : 8'h00, value);
      end
      quiet_counters();
    endtask

    // L2 way of a line in L1, from the model
    function int way_of(bit [41:0] a);
      int e;
      e = model.head.find_l1(a);
      if (e < 0) begin
        return -1;
      end
      return int'(model.head.l1_way[a[1:0]][e]);
    endfunction

    // Ways of the line's set in the model that hold the line
    function int l2_copies(bit [41:0] a);
      int count;
      count = 0;
      for (int w = 0; w < 4; w++) begin
        bit [127:0] row;
        row = model.head.l2[a[1:0]][a[9:2]][w];
        if (row[127:124] != 4'd0 && row[119:88] == a[41:10]) begin
          count++;
        end
      end
      return count;
    endfunction

    // New content for a line whose lookup of word 0 gives another slot than the old content
    function bit [511:0] other_line(bit [41:0] addr, bit [511:0] old);
      direct_t old_slot;
      direct_t new_slot;
      bit [511:0] data;
      old_slot = slot_of(addr, old, 0);
      for (int tries = 0; tries < 64; tries++) begin
        data = gen_line(addr, urand(1, 4), 0);
        new_slot = slot_of(addr, data, 0);
        if (new_slot.cls != old_slot.cls || new_slot.position != old_slot.position) begin
          return data;
        end
      end
      fail("bench: no new content differs from the old one at word 0");
      return data;
    endfunction

    // Every word of a line looked up from cycle `from`, each expecting the slot of the given content
    function void expect_words(bit [41:0] addr, bit [511:0] data, int from);
      for (int w = 0; w < 16; w++) begin
        lookup_plan[from + w] = {addr, 4'(w), 2'd0};
        expect_slot(from + w, slot_of(addr, data, w));
      end
    endfunction

    // Lookups one line-address bit away from every L1 line of every bank, which
    // must miss. The second round writes each entry with the inverse of its first
    // line, so every bit of every entry is compared while it holds a 1 and a 0.
    task look_up_neighbours();
      bit [39:0] lines [4][16];
      int entry [4][16];
      bit [41:0] a;
      bit [41:0] neighbour;
      int t;
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 16; i++) begin
          for (int bank = 0; bank < 4; bank++) begin
            lines[bank][i] = (round == 0) ? 40'(rnd()) : ~lines[bank][i];
            a = {lines[bank][i], 2'(bank)};
            fill_queue.push_back('{addr: a, data: gen_line(a, 2, 0)});
          end
        end
        wait_fills_taken();
        run(40);

        // every line in its planned entry
        for (int bank = 0; bank < 4; bank++) begin
          for (int i = 0; i < 16; i++) begin
            int e;
            e = model.head.find_l1({lines[bank][i], 2'(bank)});
            if (e < 0 || (round == 1 && e != entry[bank][i])) begin
              fail($sformatf("bench: line %0d of bank %0d is not in the L1 entry planned for it", i, bank));
            end
            entry[bank][i] = e;
          end
        end

        t = n + 1;
        for (int bank = 0; bank < 4; bank++) begin
          for (int e = 0; e < 16; e++) begin
            for (int k = 0; k < 40; k++) begin
              neighbour = model.head.l1_addr[bank][e] ^ (42'd1 << (k + 2));
              lookup_plan[t] = {neighbour, 6'd0};
              if (model.head.find_l1(neighbour) < 0 && l2_copies(neighbour) == 0) begin
                expect_slot(t, '{hit: 1'b0, cls: 3'd0, position: 4'd0});
              end
              t++;
            end
          end
        end
        run(t - n + 8);
      end
    endtask

    // Two L2 copies of a line for every ordered pair of ways in every bank, the
    // older copy in way o and the newer one in way n, both out of L1, so that the
    // newer copy must answer. Each pair has a set of its own in sets 0 to 127, and
    // the lines that push L1 go to sets 128 to 255.
    task newest_copy_pairs();
      bit [41:0] line [4][12];
      bit [511:0] older [4][12];
      bit [511:0] newer [4][12];
      int sets [4][12];
      int tag;
      tag = 0;
      for (int bank = 0; bank < 4; bank++) begin
        int picked [$];
        distinct(0, 127, 12, picked);
        foreach (picked[p]) begin
          sets[bank][p] = picked[p];
        end
      end

      // older copies at their ways, then the counters up to the newer ways
      for (int phase = 0; phase < 2; phase++) begin
        for (int bank = 0; bank < 4; bank++) begin
          for (int p = 0; p < 12; p++) begin
            int newest;
            int oldest;
            int fillers;
            newest = p / 3;
            oldest = (newest + 1 + p % 3) % 4;
            fillers = ((phase == 0 ? oldest : newest) - int'(model.head.rr[bank][sets[bank][p]]) + 4) % 4;
            for (int k = 0; k < fillers; k++) begin
              bit [41:0] a;
              tag++;
              a = make_addr(bank, sets[bank][p], 32'hC000_0000 + 32'(tag));
              fill_queue.push_back('{addr: a, data: gen_line(a, 2, 0)});
            end
            if (phase == 0) begin
              tag++;
              line[bank][p] = make_addr(bank, sets[bank][p], 32'hC000_0000 + 32'(tag));
              older[bank][p] = gen_line(line[bank][p], urand(1, 4), 0);
              fill_queue.push_back('{addr: line[bank][p], data: older[bank][p]});
            end
          end
        end
        wait_fills_taken();
      end

      // newer copies once the older ones have left L1, then out of L1 themselves
      for (int bank = 0; bank < 4; bank++) begin
        push_out_of_l1(bank, 128 + urand(0, 100));
      end
      for (int bank = 0; bank < 4; bank++) begin
        for (int p = 0; p < 12; p++) begin
          newer[bank][p] = other_line(line[bank][p], older[bank][p]);
          fill_queue.push_back('{addr: line[bank][p], data: newer[bank][p]});
        end
      end
      wait_fills_taken();
      for (int bank = 0; bank < 4; bank++) begin
        for (int p = 0; p < 12; p++) begin
          if (way_of(line[bank][p]) != p / 3 || l2_copies(line[bank][p]) != 2) begin
            fail($sformatf("bench: line %h must be in way %0d and in L2 twice", line[bank][p], p / 3));
          end
        end
        push_out_of_l1(bank, 128 + urand(0, 100));
      end
      run(40);
      for (int bank = 0; bank < 4; bank++) begin
        for (int p = 0; p < 12; p++) begin
          int word;
          int t;
          word = urand(1, 15);
          t = n + 1 + 2 * (12 * bank + p);
          lookup_plan[t] = {line[bank][p], 6'd0};
          expect_slot(t, slot_of(line[bank][p], newer[bank][p], 0));
          lookup_plan[t + 1] = {line[bank][p], 4'(word), 2'd0};
          expect_slot(t + 1, slot_of(line[bank][p], newer[bank][p], word));
        end
      end
      run(2 * 48 + 8);
    endtask

    // Refill, FIFO eviction, round-robin replacement and rewrites
    task test_refill();
      int old_ways [8] = '{0, 1, 2, 0, 3, 2, 1, 3};
      int new_ways [8] = '{1, 3, 3, 3, 2, 1, 0, 0};
      bit [41:0] x;
      bit [41:0] y;
      bit [41:0] z;
      bit [41:0] a;
      bit [31:0] tag;
      bit [511:0] data;
      bit [511:0] old_data;
      int c;
      int set;
      int b;
      int first;
      bit [35:0] targets [$];
      bit [35:0] x_targets [$];
      budget = 16000;
      start_up();
      warm_up();

      // Two rounds a bank, the newer copy of a line in a higher way than the older
      // one and then in a lower way, so neither the lowest nor the highest hitting
      // way is right. In rounds 3 to 6 the older copy is in the way at the counter,
      // which is searched last.
      for (int round = 0; round < 8; round++) begin
        b = round % 4;
        set = urand(0, 255);
        tag = 32'h4000_0000 + 32'(16 * round);

        // Old copy in its way, then lines of the set up to the refill's way
        for (int k = 1; k <= 3 && int'(model.head.rr[b][set]) != old_ways[round]; k++) begin
          a = make_addr(b, set, tag + 32'(k));
          take_now(a, gen_line(a, 2, 0), c);
        end
        x = make_addr(b, set, tag);
        old_data = gen_line(x, urand(1, 4), 0);
        take_now(x, old_data, c);
        for (int k = 1; k <= 3 && int'(model.head.rr[b][set]) != new_ways[round]; k++) begin
          a = make_addr(b, set, tag + 32'(8 + k));
          take_now(a, gen_line(a, 2, 0), c);
        end
        if (way_of(x) != old_ways[round] || int'(model.head.rr[b][set]) != new_ways[round]) begin
          fail($sformatf("bench: line %h must be in way %0d with the counter at %0d", x, old_ways[round],
                         new_ways[round]));
        end

        // Out of L1, found in L2
        push_out_of_l1(b, set + 1);
        look_up_words(x);

        // Refill with new slots: two copies, the newer predicted in L1 and after it has left L1
        data = other_line(x, old_data);
        take_now(x, data, c);
        if (way_of(x) != new_ways[round] || l2_copies(x) != 2) begin
          fail($sformatf("bench: refilled line %h must be in way %0d and in L2 twice", x, new_ways[round]));
        end
        plan_words(x, c + T3_DELAY + 3);
        run(22);
        push_out_of_l1(b, set + 20);
        run(40);
        expect_words(x, data, n + 1);
        run(24);

        // Round-robin replacement: four more lines in the set push the old copies out
        fill_set(b, set, 50);
        look_up_words(x);

        // Rewrite of a line in L1
        y = model.head.l1_addr[b][(model.head.fifo[b] + 15) % 16];
        take_now(y, gen_line(y, urand(1, 4), 0), c);
        look_up_words(y);

        // Line y, still in L1, loses its L2 way to a newer line z and is rewritten.
        // New lines stop at z, so the counter is past that way. Once both have left
        // L1, y is found there with its new slots and z misses.
        y = model.head.l1_addr[b][(model.head.fifo[b] + 12) % 16];
        for (int k = 0; k < 4 && l2_copies(y) > 0; k++) begin
          z = make_addr(b, y[9:2], random_tag() + 32'(90 + k));
          take_now(z, gen_line(z, 2, 0), c);
        end
        if (way_of(y) < 0 || l2_copies(y) != 0 || model.head.find_l1(z) < 0
            || model.head.l2[b][y[9:2]][way_of(y)][119:88] != z[41:10]) begin
          fail($sformatf("bench: no new line of set %0d took the way of line %h", y[9:2], y));
        end
        data = gen_line(y, urand(1, 4), 0);
        take_now(y, data, c);
        run(40);
        expect_words(y, data, n + 1);
        plan_words(z, n + 17);
        run(40);
        push_out_of_l1(b, y[9:2] + 1);
        run(40);
        expect_words(y, data, n + 1);
        for (int w = 0; w < 16; w++) begin
          lookup_plan[n + 17 + w] = {z, 4'(w), 2'd0};
          expect_slot(n + 17 + w, '{hit: 1'b0, cls: 3'd0, position: 4'd0});
        end
        run(40);
      end

      // A line refilled after it has left L1 and its page-table entry was reused:
      // the older copy points to another page now, the newer one to a new entry
      quiet(20);
      warm_up();
      x = random_line_addr(2);
      x_targets.push_back(fresh_page());
      data = line_to_pages(x, x_targets);
      take_now(x, data, c);
      first = pointer_of(x, 0);
      push_out_of_l1(2, x[9:2] + 1);
      for (int i = 0; i < 40; i++) begin
        a = random_line_addr(i % 4 == 2 ? 3 : i % 4);
        targets.delete();
        targets.push_back(fresh_page());
        fill_queue.push_back('{addr: a, data: line_to_pages(a, targets)});
      end
      wait_fills_taken();
      take_now(x, data, c);
      if (l2_copies(x) != 2 || pointer_of(x, 0) == first || model.pages.page[first] == x_targets[0]) begin
        fail($sformatf("bench: line %h must be in L2 twice, its old page-table entry %0d reused", x, first));
      end
      push_out_of_l1(2, x[9:2] + 1);
      run(40);
      expect_pages(x, x_targets, n + 1);
      plan_words(x, n + 2);
      run(24);

      // Every L1 entry of every bank: four newer lines of its set take the L2 way
      // of a line that is still in L1, which must then be found in L1. Five lines a
      // bank each round move the FIFO pointer by five, so 16 rounds visit all entries.
      quiet(40);
      for (int round = 0; round < 16; round++) begin
        bit [41:0] kept [4];
        bit [511:0] kept_data [4];
        for (int bank = 0; bank < 4; bank++) begin
          set = urand(0, 255);
          kept[bank] = make_addr(bank, set, 32'h8000_0000 + 32'(64 * round + 16 * bank));
          kept_data[bank] = gen_line(kept[bank], urand(1, 4), 0);
          fill_queue.push_back('{addr: kept[bank], data: kept_data[bank]});
          for (int k = 1; k <= 4; k++) begin
            a = make_addr(bank, set, 32'h8000_0000 + 32'(64 * round + 16 * bank + k));
            fill_queue.push_back('{addr: a, data: gen_line(a, 2, 0)});
          end
        end
        wait_fills_taken();
        run(40);
        for (int bank = 0; bank < 4; bank++) begin
          if (model.head.find_l1(kept[bank]) < 0) begin
            fail("model: the kept line must still be in L1");
          end
          lookup_plan[n + 1 + bank] = {kept[bank], 6'd0};
          expect_slot(n + 1 + bank, slot_of(kept[bank], kept_data[bank], 0));
        end
        run(8);
      end
      look_up_neighbours();
      newest_copy_pairs();

      // Lines revisited from a small pool
      random_traffic(60, 85, 2);
      run(1500);
      quiet_counters();
      quiet(40);
    endtask

    // Mixed traffic with occasional register accesses, invalidates, enable changes and a reset
    task test_random();
      bit [31:0] value;
      int phases;
      budget = 12000;
      start_up();
      phases = 30;
      for (int p = 0; p < phases; p++) begin
        fill_mode = chance(85) ? FILL_RANDOM : FILL_OFF;
        fill_percent = urand(20, 100);
        look_mode = chance(30) ? LOOK_COLLIDE : LOOK_RANDOM;
        look_percent = urand(40, 100);
        max_cross = urand(0, 4);
        branch_max = urand(1, 7);
        pool_percent = urand(30, 90);
        run(urand(100, 250));
        case (urand(0, 9))
          0: begin
            reg_write_wait(8'h04, 32'd1);
            wait_invalidate_done();
          end
          1: set_enable(1'b0);
          2: set_enable(1'b1);
          3: reg_write_wait(8'h08, 32'(rnd()));
          4: reg_write_wait(8'h0C, 32'(rnd()));
          5: if (p == phases / 2) core_reset(urand(4, 16));
          default: reg_read(8'(4 * urand(0, 3)), value);
        endcase
      end
      set_enable(1'b1);
      read_counters();
      quiet_counters();
      quiet(40);
    endtask

    task run_test(string name);
      case (name)
        "workload": test_workload();
        "collide": test_collide();
        "pages": test_pages();
        "encodings": test_encodings();
        "registers": test_registers();
        "invalidate": test_invalidate();
        "core_reset": test_core_reset();
        "reg_reset": test_reg_reset();
        "reset_min": test_reset_min();
        "refill": test_refill();
        "random": test_random();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    function new(virtual btb_tb_if vif);
      this.vif = vif;
      model = new(LANES);
      for (int i = 0; i < MAX_CYCLES + 8; i++) begin
        hist_lookup[i] = 1'b0;
        hist_predicted[i] = 1'b0;
        hist_addr[i] = '0;
        hist_taken[i] = 1'b0;
        hist_rst[i] = 1'b0;
      end
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "random";
      end
      if (!$value$plusargs("trace=%d", trace_from)) begin
        trace_from = NEVER;
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      if ($value$plusargs("period_ns=%f", period_ns)) begin
        half_ps = int'(period_ns * 500.0);
      end
      rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
      for (int i = 0; i < 4; i++) begin
        void'(rnd());
      end
      reg_phase = 1.0 + real'(urand(0, 7000)) / 1000.0;
      region = 36'h0_0040_0000 + 36'(urand(0, 4095) * 64);
      for (int i = 0; i < 16; i++) begin
        page_pool.push_back(region + 36'd4096 + 36'(i * 37));
      end
    endfunction

    task main();
      $display("btb_tb: test %s seed %0d period %0d ps lanes %0d", test_name, seed, 2 * half_ps, LANES);
      run_test(test_name);
      finish_run();
    endtask
  endclass

endpackage
