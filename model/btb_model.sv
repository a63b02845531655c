// Transaction-level reference model of the BTB at its ports
package btb_model;

  localparam int NEVER = 32'h3FFF_FFFF;

  // line after the scan: kept branches in word order
  typedef struct packed {
    bit [41:0]  addr;
    bit [3:0]   valid;
    bit [3:0]   same;
    bit [11:0]  cls;
    bit [15:0]  pos;
    bit [39:0]  off;
    bit [143:0] page;
  } line_t;

  // one bank write
  typedef struct packed {
    bit [1:0]   bank;
    bit [7:0]   set;
    bit [1:0]   way;
    bit [3:0]   entry;
    bit         rewrite;
    bit [41:0]  addr;
    bit [127:0] row;
  } delta_t;

  typedef enum int {DROPPED = 0, ISSUED = 1, MAYBE = 2} status_t;

  // a taken line and what is known of its timing
  typedef struct {
    int         cycle;
    bit [41:0]  addr;
    int         crossing;
    status_t    status;
    bit         has_delta;
    bit [1:0]   bank;
    bit         judged;
    bit         exact;
    int         t3;
    int         last_t3;
    bit         issue_known;
    int         issue;
    bit         single;
    int         exit_hi;
    int         event_index;
  } line_rec_t;

  typedef struct {
    delta_t     d;
    int         line;
    int         v_after;
  } pend_t;

  // one T3 cycle that allocated page-table entries
  typedef struct {
    int         line;
    int         step;
    int         count;
    bit [4:0]   entry0;
    bit [35:0]  page0;
    bit [4:0]   entry1;
    bit [35:0]  page1;
  } version_t;

  typedef struct {
    int         j;
    int         v;
  } point_t;

  typedef struct {
    bit [31:0]  value;
    int         lo;
    int         hi;
    int         tag;
    bit         sure;
  } setting_t;

  typedef struct {
    status_t    status;
    int         lo;
    int         hi;
  } count_event_t;

  typedef struct {
    int         start_lo;
    int         start_hi;
    int         end_lo;
    int         end_hi;
  } busy_t;

  typedef struct {
    int         t;
    bit         miss;
    bit         old_match;
  } deferred_t;

  // Decode
  function automatic bit decode_word(input bit [31:0] w, output bit [2:0] cls, output bit [45:0] imm);
    cls = 3'd0;
    imm = 46'd0;
    if ((w & 32'hFF00_0010) == 32'h5400_0000) begin
      cls = 3'd0;
      imm = {{27{w[23]}}, w[23:5]};
      return 1'b1;
    end
    if ((w & 32'h7E00_0000) == 32'h3400_0000) begin
      cls = 3'd1;
      imm = {{27{w[23]}}, w[23:5]};
      return 1'b1;
    end
    if ((w & 32'h7E00_0000) == 32'h3600_0000) begin
      cls = 3'd2;
      imm = {{32{w[18]}}, w[18:5]};
      return 1'b1;
    end
    if ((w & 32'hFC00_0000) == 32'h1400_0000) begin
      cls = 3'd3;
      imm = {{20{w[25]}}, w[25:0]};
      return 1'b1;
    end
    if ((w & 32'hFC00_0000) == 32'h9400_0000) begin
      cls = 3'd4;
      imm = {{20{w[25]}}, w[25:0]};
      return 1'b1;
    end
    if ((w & 32'hFFFF_FC1F) == 32'hD61F_0000 || (w & 32'hFFFF_F81F) == 32'hD61F_081F
        || (w & 32'hFFFF_F800) == 32'hD71F_0800) begin
      cls = 3'd5;
      return 1'b1;
    end
    if ((w & 32'hFFFF_FC1F) == 32'hD63F_0000 || (w & 32'hFFFF_F81F) == 32'hD63F_081F
        || (w & 32'hFFFF_F800) == 32'hD73F_0800) begin
      cls = 3'd6;
      return 1'b1;
    end
    if ((w & 32'hFFFF_FC1F) == 32'hD65F_0000 || (w & 32'hFFFF_FBFF) == 32'hD65F_0BFF) begin
      cls = 3'd7;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Scan: first four branches, targets and same-page test
  function automatic line_t scan_line(input bit [41:0] addr, input bit [511:0] data);
    line_t line;
    int kept;
    line = '0;
    line.addr = addr;
    kept = 0;
    for (int i = 0; i < 16; i++) begin
      bit [2:0] cls;
      bit [45:0] imm;
      bit [45:0] target;
      if (kept < 4 && decode_word(data[32*i +: 32], cls, imm)) begin
        target = {addr, 4'(i)} + imm;
        line.valid[kept] = 1'b1;
        line.cls[3*kept +: 3] = cls;
        line.pos[4*kept +: 4] = 4'(i);
        if (cls <= 3'd4) begin
          line.off[10*kept +: 10] = target[9:0];
          line.page[36*kept +: 36] = target[45:10];
          line.same[kept] = (target[45:10] == addr[41:6]);
        end else begin
          line.same[kept] = 1'b1;
        end
        kept++;
      end
    end
    return line;
  endfunction

  function automatic int cross_count(input line_t line);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      if (line.valid[i] && !line.same[i]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Row {valid, same_page, tag, slot3..slot0}
  function automatic bit [127:0] make_row(input line_t line, input bit [19:0] pointers);
    bit [127:0] row;
    row = '0;
    row[127:124] = line.valid;
    row[123:120] = line.same;
    row[119:88] = line.addr[41:10];
    for (int i = 0; i < 4; i++) begin
      if (line.valid[i]) begin
        row[22*i +: 22] = {line.cls[3*i +: 3], line.pos[4*i +: 4], line.off[10*i +: 10],
                           line.same[i] ? 5'd0 : pointers[5*i +: 5]};
      end
    end
    return row;
  endfunction

  // First valid slot at or after the word
  function automatic bit select_slot(input bit [127:0] row, input bit [3:0] word,
                                     output bit [21:0] slot, output bit same);
    slot = '0;
    same = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (row[124 + i] && row[22*i + 15 +: 4] >= word) begin
        slot = row[22*i +: 22];
        same = row[120 + i];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // L1 entries, FIFO pointers, L2 rows and round-robin counters of the four banks
  class bank_state;
    bit         l1_valid [4][16];
    bit [41:0]  l1_addr  [4][16];
    bit [127:0] l1_row   [4][16];
    bit [1:0]   l1_way   [4][16];
    bit [3:0]   fifo     [4];
    bit [127:0] l2       [4][256][4];
    bit [1:0]   rr       [4][256];

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < 4; b++) begin
        fifo[b] = 4'd0;
        for (int e = 0; e < 16; e++) begin
          l1_valid[b][e] = 1'b0;
          l1_addr[b][e] = '0;
          l1_row[b][e] = '0;
          l1_way[b][e] = 2'd0;
        end
        for (int s = 0; s < 256; s++) begin
          rr[b][s] = 2'd0;
          for (int w = 0; w < 4; w++) begin
            l2[b][s][w] = '0;
          end
        end
      end
    endfunction

    function int find_l1(bit [41:0] addr);
      for (int e = 0; e < 16; e++) begin
        if (l1_valid[addr[1:0]][e] && l1_addr[addr[1:0]][e] == addr) begin
          return e;
        end
      end
      return -1;
    endfunction

    // Replacement: rewrite in place, else FIFO entry and round-robin way
    function delta_t plan(bit [41:0] addr, bit [127:0] row);
      delta_t d;
      int hit;
      d.bank = addr[1:0];
      d.set = addr[9:2];
      d.addr = addr;
      d.row = row;
      hit = find_l1(addr);
      if (hit >= 0) begin
        d.rewrite = 1'b1;
        d.entry = 4'(hit);
        d.way = l1_way[d.bank][hit];
      end else begin
        d.rewrite = 1'b0;
        d.entry = fifo[d.bank];
        d.way = rr[d.bank][d.set];
      end
      return d;
    endfunction

    function void apply(delta_t d);
      l1_valid[d.bank][d.entry] = 1'b1;
      l1_addr[d.bank][d.entry] = d.addr;
      l1_row[d.bank][d.entry] = d.row;
      l1_way[d.bank][d.entry] = d.way;
      l2[d.bank][d.set][d.way] = d.row;
      if (!d.rewrite) begin
        fifo[d.bank] = fifo[d.bank] + 4'd1;
        rr[d.bank][d.set] = rr[d.bank][d.set] + 2'd1;
      end
    endfunction
  endclass

  // Page table with round-robin head and the pointers of the last four issued lines
  class page_table;
    bit         valid [32];
    bit [35:0]  page  [32];
    bit [4:0]   head;
    bit [31:0]  recent [4];

    function new();
      for (int e = 0; e < 32; e++) begin
        page[e] = '0;
      end
      clear();
    endfunction

    // An invalidate keeps the stale pages, which no slot can reach afterwards.
    function void clear();
      for (int e = 0; e < 32; e++) begin
        valid[e] = 1'b0;
      end
      head = 5'd0;
      for (int i = 0; i < 4; i++) begin
        recent[i] = '0;
      end
    endfunction

    function int find(bit [35:0] target);
      for (int e = 0; e < 32; e++) begin
        if (valid[e] && page[e] == target) begin
          return e;
        end
      end
      return -1;
    endfunction

    function bit recent_clear();
      return (recent[0] | recent[1] | recent[2] | recent[3]) == 32'd0;
    endfunction

    function void push_issued(bit [31:0] mask);
      recent[3] = recent[2];
      recent[2] = recent[1];
      recent[1] = recent[0];
      recent[0] = mask;
    endfunction
  endclass

  // Reference: state after each line, timing bounds and the checks at the ports
  class btb_ref;
    int             t3_delay;
    bank_state      base;
    bank_state      head;
    page_table      pages;
    bit [35:0]      base_page [32];

    line_rec_t      lines [$];
    int             line_first;
    pend_t          pend [$];
    int             base_n;
    version_t       versions [$];
    int             base_v;
    int             total_v;
    point_t         frontier [$];
    int             lookup_bank [int];

    setting_t       enable_events [$];
    setting_t       hit_events [$];
    setting_t       insert_settings [$];
    count_event_t   insert_events [$];
    int             hit_cycles [$];
    busy_t          busy_list [$];

    bit             invalidate_pending;
    int             invalidate_lo;
    deferred_t      deferred [$];
    int             sweep_lo;
    int             sweep_hi;
    bit             neutral;
    int             issued_since_sweep;
    string          last_expect;
    int             setting_tags;
    int             reset_tags [3];

    function new(int lanes);
      t3_delay = (lanes == 8) ? 4 : 3;
      base = new();
      head = new();
      pages = new();
      for (int e = 0; e < 32; e++) begin
        base_page[e] = '0;
      end
      line_first = 0;
      base_n = 0;
      base_v = 0;
      total_v = 0;
      invalidate_pending = 1'b0;
      invalidate_lo = 0;
      sweep_lo = NEVER;
      sweep_hi = -1;
      neutral = 1'b0;
      issued_since_sweep = 0;
      last_expect = "";
      setting_tags = 0;
      frontier.push_back('{j: 0, v: 0});
    endfunction

    // Empty state at the start of a sweep
    function void wipe(int now);
      for (int i = 0; i < lines.size(); i++) begin
        int ev;
        ev = lines[i].event_index;
        if (ev >= 0 && !(lines[i].issue_known && lines[i].issue < now)) begin
          if (insert_events[ev].status == ISSUED) begin
            insert_events[ev].status = MAYBE;
          end
          if (insert_events[ev].hi > now) begin
            insert_events[ev].hi = now;
          end
        end
      end
      line_first += lines.size();
      lines.delete();
      base_n += pend.size();
      pend.delete();
      base_v += versions.size();
      versions.delete();
      base.clear();
      head.clear();
      pages.clear();
      for (int e = 0; e < 32; e++) begin
        base_page[e] = pages.page[e];
      end
      total_v = base_v;
      frontier.delete();
      frontier.push_back('{j: base_n, v: base_v});
      issued_since_sweep = 0;
    endfunction

    // Timing bounds of a line's issue cycle
    function void issue_bounds(int li, output int lo, output int hi);
      line_rec_t r;
      r = lines[li - line_first];
      if (r.issue_known) begin
        lo = r.issue;
        hi = r.issue;
      end else begin
        lo = r.cycle + t3_delay;
        hi = r.cycle + 31;
      end
    endfunction

    // Bounds of the T3 cycle of one allocation step
    function void step_bounds(int li, int step, output int lo, output int hi);
      line_rec_t r;
      r = lines[li - line_first];
      if (r.judged && r.exact) begin
        lo = r.t3 + step;
        hi = r.t3 + step;
      end else begin
        lo = r.cycle + t3_delay + step;
        hi = r.cycle + 31;
      end
    endfunction

    function void record_lookup(int t, bit [47:0] addr);
      lookup_bank[t] = int'(addr[7:6]) + 1;
    endfunction

    function bit lookup_in_bank(int t, bit [1:0] bank);
      if (!lookup_bank.exists(t)) begin
        return 1'b0;
      end
      return lookup_bank[t] == int'(bank) + 1;
    endfunction

    // Register windows
    function void enable_possible(int n, output bit can0, output bit can1);
      can0 = 1'b0;
      can1 = 1'b0;
      for (int i = 0; i < enable_events.size(); i++) begin
        bit superseded;
        if (enable_events[i].lo > n) begin
          continue;
        end
        superseded = 1'b0;
        for (int k = 0; k < enable_events.size(); k++) begin
          if (k != i && enable_events[k].sure && enable_events[k].lo > enable_events[i].hi
              && enable_events[k].hi <= n) begin
            superseded = 1'b1;
          end
        end
        if (!superseded) begin
          if (enable_events[i].value[0]) begin
            can1 = 1'b1;
          end else begin
            can0 = 1'b1;
          end
        end
      end
      if (!can0 && !can1) begin
        can1 = 1'b1;
      end
    endfunction

    function bit enable_certain(int lo, int hi, output bit value);
      bit any0;
      bit any1;
      any0 = 1'b0;
      any1 = 1'b0;
      for (int n = lo; n <= hi; n++) begin
        bit c0;
        bit c1;
        enable_possible(n, c0, c1);
        any0 |= c0;
        any1 |= c1;
      end
      value = any1;
      return !(any0 && any1);
    endfunction

    // Settings of the enable bit (0) and the counters (1 hits, 2 inserts), each with its window
    function void get_settings(int which, output setting_t list [$]);
      case (which)
        0: list = enable_events;
        1: list = hit_events;
        default: list = insert_settings;
      endcase
    endfunction

    function void put_settings(int which, input setting_t list [$]);
      case (which)
        0: enable_events = list;
        1: hit_events = list;
        default: insert_settings = list;
      endcase
    endfunction

    // A certain setting replaces every one that surely came before it, except the
    // latest of those, which still holds until the new one's window opens.
    function void drop_before(ref setting_t list [$], input int lo, input int keep_tag);
      setting_t kept [$];
      int latest;
      latest = -1;
      foreach (list[i]) begin
        if (list[i].tag != keep_tag && list[i].hi < lo && (latest < 0 || list[i].hi > list[latest].hi)) begin
          latest = i;
        end
      end
      foreach (list[i]) begin
        if (list[i].tag == keep_tag || list[i].hi >= lo || i == latest) begin
          kept.push_back(list[i]);
        end
      end
      list = kept;
    endfunction

    function int add_setting(int which, bit [31:0] value, int lo, bit certain);
      setting_t list [$];
      setting_t s;
      get_settings(which, list);
      if (certain) begin
        drop_before(list, lo, -1);
      end
      setting_tags++;
      s.value = value;
      s.lo = lo;
      s.hi = NEVER;
      s.tag = setting_tags;
      s.sure = certain;
      list.push_back(s);
      put_settings(which, list);
      return s.tag;
    endfunction

    // Close a setting's window; a certain one drops the settings that surely came before it
    function void close_setting(int which, int tag, int lo, int hi, bit certain);
      setting_t list [$];
      setting_t kept [$];
      int mine;
      get_settings(which, list);
      mine = -1;
      foreach (list[i]) begin
        if (list[i].tag == tag) begin
          mine = i;
          if (list[i].lo < lo) begin
            list[i].lo = lo;
          end
          list[i].hi = hi;
          list[i].sure = list[i].sure || certain;
        end
      end
      if (mine >= 0 && certain) begin
        drop_before(list, list[mine].lo, tag);
      end
      put_settings(which, list);
    endfunction

    // Line taken at the fill port, processed in take order
    function string take_line(int c, bit [41:0] addr, bit [511:0] data);
      line_t line;
      line_rec_t r;
      bit en_known;
      bit en_value;
      bit [19:0] pointers;
      bit [31:0] mask;
      r.cycle = c;
      r.addr = addr;
      r.bank = addr[1:0];
      r.judged = 1'b0;
      r.exact = 1'b0;
      r.t3 = 0;
      r.last_t3 = 0;
      r.issue_known = 1'b0;
      r.issue = 0;
      r.single = 1'b0;
      r.exit_hi = c + 31;
      r.has_delta = 1'b0;
      r.event_index = -1;
      line = scan_line(addr, data);
      r.crossing = cross_count(line);
      en_known = enable_certain(c + t3_delay, c + 31, en_value);
      if (line.valid == 4'd0 || (en_known && !en_value && !neutral)) begin
        r.status = DROPPED;
      end else if (neutral || !en_known) begin
        string why;
        r.status = MAYBE;
        why = neutral_check(line);
        if (why != "") begin
          return $sformatf("stimulus: line %h taken in cycle %0d while the enable bit may change: %s", addr, c, why);
        end
      end else begin
        r.status = ISSUED;
      end
      if (invalidate_pending && r.status == ISSUED) begin
        r.status = MAYBE;
      end
      if (r.status != DROPPED) begin
        pend_t p;
        count_event_t ev;
        allocate(line, line_first + lines.size(), pointers, mask);
        pages.push_issued(mask);
        issued_since_sweep++;
        p.d = head.plan(addr, make_row(line, pointers));
        p.line = line_first + lines.size();
        p.v_after = total_v;
        head.apply(p.d);
        pend.push_back(p);
        r.has_delta = 1'b1;
        ev.status = r.status;
        ev.lo = c + t3_delay;
        ev.hi = c + 31;
        insert_events.push_back(ev);
        r.event_index = insert_events.size() - 1;
      end
      lines.push_back(r);
      return "";
    endfunction

    // A line whose insert may or may not happen must leave the state as it was.
    function string neutral_check(line_t line);
      int e;
      bit [127:0] row;
      if (cross_count(line) != 0) begin
        return "it has a cross-page target";
      end
      if (!pages.recent_clear()) begin
        return "a recent line holds a page pointer";
      end
      e = head.find_l1(line.addr);
      if (e < 0) begin
        return "it is not in L1";
      end
      row = make_row(line, 20'd0);
      if (head.l1_row[line.addr[1:0]][e] != row) begin
        return "its L1 entry differs";
      end
      if (head.l2[line.addr[1:0]][line.addr[9:2]][head.l1_way[line.addr[1:0]][e]] != row) begin
        return "its L2 way differs";
      end
      return "";
    endfunction

    // Page-table compare and allocate, two cross-page slots per T3 cycle
    function void allocate(line_t line, int li, output bit [19:0] pointers, output bit [31:0] line_mask);
      int slots [$];
      pointers = '0;
      line_mask = '0;
      for (int i = 0; i < 4; i++) begin
        if (line.valid[i] && !line.same[i]) begin
          slots.push_back(i);
        end
      end
      for (int step = 0; 2 * step < slots.size(); step++) begin
        int count;
        bit [35:0] target [2];
        int match [2];
        bit [31:0] protect;
        int from;
        int last_victim;
        int first_new;
        bit head_matched;
        version_t ver;
        count = (slots.size() - 2 * step >= 2) ? 2 : 1;
        protect = line_mask | pages.recent[0] | pages.recent[1] | pages.recent[2] | pages.recent[3];
        head_matched = 1'b0;
        for (int k = 0; k < count; k++) begin
          target[k] = line.page[36 * slots[2*step + k] +: 36];
          match[k] = pages.find(target[k]);
          if (match[k] >= 0) begin
            protect[match[k]] = 1'b1;
            if (match[k] == int'(pages.head)) begin
              head_matched = 1'b1;
            end
          end
        end
        from = int'(pages.head);
        last_victim = -1;
        first_new = -1;
        ver.line = li;
        ver.step = step;
        ver.count = 0;
        ver.entry0 = '0;
        ver.page0 = '0;
        ver.entry1 = '0;
        ver.page1 = '0;
        for (int k = 0; k < count; k++) begin
          int entry;
          if (match[k] >= 0) begin
            entry = match[k];
          end else if (k == 1 && first_new >= 0 && target[1] == target[0]) begin
            entry = first_new;
          end else begin
            entry = -1;
            for (int step_e = 0; step_e < 32; step_e++) begin
              int e;
              e = (from + step_e) % 32;
              if (!protect[e]) begin
                entry = e;
                break;
              end
            end
            pages.valid[entry] = 1'b1;
            pages.page[entry] = target[k];
            if (ver.count == 0) begin
              ver.entry0 = 5'(entry);
              ver.page0 = target[k];
            end else begin
              ver.entry1 = 5'(entry);
              ver.page1 = target[k];
            end
            ver.count++;
            last_victim = entry;
            from = (entry + 1) % 32;
            if (k == 0) begin
              first_new = entry;
            end
          end
          pointers[5 * slots[2*step + k] +: 5] = 5'(entry);
          line_mask[entry] = 1'b1;
        end
        if (last_victim >= 0) begin
          pages.head = 5'(last_victim + 1);
        end else if (head_matched) begin
          pages.head = pages.head + 5'd1;
        end
        if (ver.count > 0) begin
          versions.push_back(ver);
          total_v++;
        end
      end
    endfunction

    // Per-cycle timing: first T3 cycle and issue cycle of every line whose path was empty
    function void tick(int n);
      for (int i = 0; i < lines.size(); i++) begin
        if (!lines[i].judged && lines[i].cycle + t3_delay == n) begin
          bit exact;
          exact = 1'b1;
          for (int k = 0; k < i; k++) begin
            if (!(lines[k].exit_hi < lines[i].cycle || (lines[k].judged && lines[k].exact && lines[k].single))) begin
              exact = 1'b0;
            end
          end
          lines[i].judged = 1'b1;
          lines[i].exact = exact;
          if (exact) begin
            lines[i].t3 = n;
            if (lines[i].status == DROPPED) begin
              lines[i].single = 1'b1;
              lines[i].exit_hi = n;
              lines[i].last_t3 = n;
            end else begin
              lines[i].last_t3 = n + ((lines[i].crossing >= 3) ? 1 : 0);
              lines[i].exit_hi = lines[i].last_t3 + 1;
            end
          end
        end
        if (lines[i].judged && lines[i].exact && lines[i].status != DROPPED && !lines[i].issue_known
            && lines[i].last_t3 == n) begin
          int x;
          x = n + (lookup_in_bank(n, lines[i].bank) ? 1 : 0);
          lines[i].issue_known = 1'b1;
          lines[i].issue = x;
          lines[i].exit_hi = x;
          lines[i].single = (x == lines[i].t3);
          if (lines[i].event_index >= 0) begin
            insert_events[lines[i].event_index].lo = x;
            insert_events[lines[i].event_index].hi = x;
          end
        end
      end
      if (!invalidate_pending) begin
        commit(n - 5);
      end
      prune(n);
    endfunction

    function void prune(int n);
      while (lines.size() > 0 && lines[0].exit_hi < n - 40 && lines[0].judged
             && (pend.size() == 0 || pend[0].line > line_first)
             && (versions.size() == 0 || versions[0].line > line_first)) begin
        void'(lines.pop_front());
        line_first++;
      end
      if (lookup_bank.exists(n - 64)) begin
        lookup_bank.delete(n - 64);
      end
    endfunction

    // Lines and allocations that every lookup from t on must see
    function void commit(int t);
      while (pend.size() > 0) begin
        int lo;
        int hi;
        issue_bounds(pend[0].line, lo, hi);
        if (hi >= t) begin
          break;
        end
        base.apply(pend[0].d);
        void'(pend.pop_front());
        base_n++;
      end
      while (versions.size() > 0) begin
        int lo;
        int hi;
        step_bounds(versions[0].line, versions[0].step, lo, hi);
        if (hi > t + 3) begin
          break;
        end
        base_page[versions[0].entry0] = versions[0].page0;
        if (versions[0].count > 1) begin
          base_page[versions[0].entry1] = versions[0].page1;
        end
        void'(versions.pop_front());
        base_v++;
      end
    endfunction

    function bit [35:0] page_at(int entry, int v);
      bit [35:0] p;
      p = base_page[entry];
      for (int r = 0; r < versions.size() && base_v + r < v; r++) begin
        if (int'(versions[r].entry0) == entry) begin
          p = versions[r].page0;
        end
        if (versions[r].count > 1 && int'(versions[r].entry1) == entry) begin
          p = versions[r].page1;
        end
      end
      return p;
    endfunction

    // Candidate predictions for a lookup accepted in cycle t
    function bit evaluate(int t, bit [47:0] a, bit hit, bit [2:0] cls, bit [3:0] position, bit [47:0] target,
                          bit loose, bit update);
      bit [1:0] bank;
      bit [7:0] set;
      bit [41:0] laddr;
      bit view_valid [16];
      bit [41:0] view_addr [16];
      bit [127:0] view_row [16];
      bit [127:0] view_l2 [4];
      bit [1:0] view_rr;
      int jlo;
      int jhi;
      int vlo;
      int vhi;
      bit same_bank_before;
      point_t found [$];
      int best_v;
      string shown;
      bank = a[7:6];
      set = a[15:8];
      laddr = a[47:6];
      same_bank_before = lookup_in_bank(t - 1, bank);
      jlo = base_n;
      jhi = base_n + pend.size();
      for (int k = 0; k < pend.size(); k++) begin
        int lo;
        int hi;
        issue_bounds(pend[k].line, lo, hi);
        if (hi < t) begin
          jlo = base_n + k + 1;
        end
      end
      for (int k = 0; k < pend.size(); k++) begin
        int lo;
        int hi;
        issue_bounds(pend[k].line, lo, hi);
        if (lo >= t) begin
          jhi = base_n + k;
          break;
        end
      end
      vlo = base_v;
      vhi = base_v + versions.size();
      for (int r = 0; r < versions.size(); r++) begin
        int lo;
        int hi;
        step_bounds(versions[r].line, versions[r].step, lo, hi);
        if (hi <= t + 3) begin
          vlo = base_v + r + 1;
        end
      end
      for (int r = 0; r < versions.size(); r++) begin
        int lo;
        int hi;
        step_bounds(versions[r].line, versions[r].step, lo, hi);
        if (lo > t + 3) begin
          vhi = base_v + r;
          break;
        end
      end
      if (loose) begin
        jlo = base_n;
        jhi = base_n + pend.size();
        vlo = base_v;
        vhi = base_v + versions.size();
      end
      if (jlo > jhi) begin
        jlo = jhi;
      end
      if (vlo > vhi) begin
        vlo = vhi;
      end
      for (int e = 0; e < 16; e++) begin
        view_valid[e] = base.l1_valid[bank][e];
        view_addr[e] = base.l1_addr[bank][e];
        view_row[e] = base.l1_row[bank][e];
      end
      for (int w = 0; w < 4; w++) begin
        view_l2[w] = base.l2[bank][set][w];
      end
      view_rr = base.rr[bank][set];
      shown = "";
      for (int j = base_n; j <= jhi; j++) begin
        int k;
        k = j - base_n;
        if (j >= jlo) begin
          bit forced_exact;
          bit maskable;
          int vreq;
          int vafter;
          forced_exact = 1'b0;
          maskable = 1'b0;
          if (k < pend.size() && pend[k].d.bank == bank) begin
            line_rec_t r;
            int lo;
            int hi;
            r = lines[pend[k].line - line_first];
            issue_bounds(pend[k].line, lo, hi);
            if (r.issue_known) begin
              forced_exact = (r.issue == t) && r.status == ISSUED;
              maskable = (r.issue == t);
            end else begin
              maskable = (lo <= t && t <= hi && same_bank_before);
            end
          end
          if (loose) begin
            forced_exact = 1'b0;
          end
          vreq = NEVER;
          foreach (frontier[f]) begin
            if (frontier[f].j <= j && frontier[f].v < vreq) begin
              vreq = frontier[f].v;
            end
          end
          if (loose) begin
            vreq = base_v;
          end
          vafter = (k > 0) ? pend[k - 1].v_after : base_v;
          if (vafter < vlo) begin
            vafter = vlo;
          end
          if (vreq < vafter) begin
            vreq = vafter;
          end
          if (vreq <= vhi) begin
            for (int m = 0; m < 2; m++) begin
              bit use_mask;
              int v;
              use_mask = (m == 1);
              if ((!use_mask && forced_exact) || (use_mask && !maskable)) begin
                continue;
              end
              v = try_view(view_valid, view_addr, view_row, view_l2, view_rr, use_mask,
                           use_mask ? pend[k].d.way : 2'd0, a, hit, cls, position, target, vreq, vhi, shown);
              if (v >= 0) begin
                found.push_back('{j: j, v: v});
              end
            end
          end
        end
        if (k < pend.size() && pend[k].d.bank == bank) begin
          delta_t d;
          d = pend[k].d;
          view_valid[d.entry] = 1'b1;
          view_addr[d.entry] = d.addr;
          view_row[d.entry] = d.row;
          if (d.set == set) begin
            view_l2[d.way] = d.row;
            if (!d.rewrite) begin
              view_rr = view_rr + 2'd1;
            end
          end
        end
      end
      last_expect = shown;
      if (found.size() == 0) begin
        return 1'b0;
      end
      if (update) begin
        point_t next [$];
        best_v = NEVER;
        foreach (found[i]) begin
          if (found[i].v < best_v) begin
            next.push_back(found[i]);
            best_v = found[i].v;
          end
        end
        frontier = next;
      end
      return 1'b1;
    endfunction

    // Prediction of one view of the bank; returns the lowest page-table version that matches, else -1
    function int try_view(bit view_valid [16], bit [41:0] view_addr [16], bit [127:0] view_row [16],
                          bit [127:0] view_l2 [4], bit [1:0] view_rr, bit use_mask, bit [1:0] mask_way,
                          bit [47:0] a, bit hit, bit [2:0] cls, bit [3:0] position, bit [47:0] target,
                          int vmin, int vmax, ref string shown);
      bit [127:0] row;
      bit found;
      bit [21:0] slot;
      bit same;
      bit [47:0] expect_target;
      found = 1'b0;
      row = '0;
      for (int e = 0; e < 16; e++) begin
        if (!found && view_valid[e] && view_addr[e] == a[47:6]) begin
          row = view_row[e];
          found = 1'b1;
        end
      end
      if (!found) begin
        for (int step = 1; step <= 4; step++) begin
          bit [1:0] w;
          w = view_rr - 2'(step);
          if (!found && !(use_mask && w == mask_way) && view_l2[w][119:88] == a[47:16]
              && view_l2[w][127:124] != 4'd0) begin
            row = view_l2[w];
            found = 1'b1;
          end
        end
      end
      if (found) begin
        found = select_slot(row, a[5:2], slot, same);
      end
      if (!found) begin
        if (shown.len() < 200) begin
          shown = {shown, " miss;"};
        end
        if (!hit && cls == 3'd0 && position == 4'd0 && target == 48'd0) begin
          return vmin;
        end
        return -1;
      end
      if (slot[21:19] >= 3'd5) begin
        expect_target = 48'd0;
      end else if (same) begin
        expect_target = {a[47:12], slot[14:5], 2'b00};
      end else begin
        expect_target = {page_at(int'(slot[4:0]), vmin), slot[14:5], 2'b00};
      end
      if (shown.len() < 200) begin
        shown = {shown, $sformatf(" hit class %0d position %0d target %h%s;", slot[21:19], slot[18:15],
                 expect_target, (same || slot[21:19] >= 3'd5) ? "" : $sformatf(" (entry %0d)", slot[4:0]))};
      end
      if (!hit || cls != slot[21:19] || position != slot[18:15]) begin
        return -1;
      end
      if (slot[21:19] >= 3'd5 || same) begin
        return (target == expect_target) ? vmin : -1;
      end
      if (target[11:0] != {slot[14:5], 2'b00}) begin
        return -1;
      end
      for (int v = vmin; v <= vmax; v++) begin
        if (page_at(int'(slot[4:0]), v) == target[47:12]) begin
          return v;
        end
      end
      return -1;
    endfunction

    // Prediction for the lookup accepted in cycle t; returns an empty string when allowed
    function string check_prediction(int t, bit [47:0] a, bit hit, bit [2:0] cls, bit [3:0] position,
                                     bit [47:0] target);
      bit can0;
      bit can1;
      bit miss;
      miss = !hit && cls == 3'd0 && position == 4'd0 && target == 48'd0;
      if (hit) begin
        hit_cycles.push_back(t + 5);
      end
      if (t >= sweep_lo && t <= sweep_hi) begin
        return miss ? "" : "a lookup accepted during the sweep must miss";
      end
      if (invalidate_pending && t >= invalidate_lo) begin
        deferred_t d;
        d.t = t;
        d.miss = miss;
        d.old_match = miss ? 1'b1 : evaluate(t, a, hit, cls, position, target, 1'b1, 1'b0);
        deferred.push_back(d);
        return "";
      end
      commit(t);
      enable_possible(t, can0, can1);
      if (!can1) begin
        return miss ? "" : "the enable bit is clear, so the lookup must miss";
      end
      if (miss && can0) begin
        return "";
      end
      if (evaluate(t, a, hit, cls, position, target, 1'b0, 1'b1)) begin
        return "";
      end
      return $sformatf("allowed:%s", last_expect);
    endfunction

    // Invalidate: the write was sampled in cycle lo and acknowledged in cycle hi
    function void invalidate_start(int lo);
      invalidate_pending = 1'b1;
      invalidate_lo = lo - 1;
      busy_list.push_back('{start_lo: lo - 1, start_hi: NEVER, end_lo: NEVER, end_hi: NEVER});
      for (int i = 0; i < lines.size(); i++) begin
        int ev;
        ev = lines[i].event_index;
        if (ev >= 0 && insert_events[ev].status == ISSUED && insert_events[ev].hi >= lo - 1) begin
          insert_events[ev].status = MAYBE;
        end
      end
    endfunction

    function void invalidate_acknowledged(int hi);
      if (busy_list.size() > 0) begin
        busy_list[busy_list.size() - 1].start_hi = hi + 1;
      end
    endfunction

    // fill_ready rose in cycle rise: the sweep ran from rise-256 to rise-1
    function string invalidate_end(int rise);
      string message;
      message = "";
      foreach (deferred[i]) begin
        if (deferred[i].t >= rise - 256) begin
          if (!deferred[i].miss && message == "") begin
            message = $sformatf("the lookup accepted in cycle %0d fell in the sweep and must miss", deferred[i].t);
          end
        end else if (!deferred[i].old_match && message == "") begin
          message = $sformatf("the lookup accepted in cycle %0d neither missed nor matched the lines before the invalidate",
                              deferred[i].t);
        end
      end
      deferred.delete();
      invalidate_pending = 1'b0;
      sweep_lo = rise - 256;
      sweep_hi = rise - 1;
      if (busy_list.size() > 0) begin
        busy_list[busy_list.size() - 1].end_lo = rise - 1;
        busy_list[busy_list.size() - 1].end_hi = rise - 1;
      end
      wipe(rise);
      return message;
    endfunction

    // Core reset: internal reset from f+4, released at r+4, sweep r+4 to r+259
    function void core_reset_start(int f);
      wipe(f + 4);
      invalidate_pending = 1'b0;
      deferred.delete();
      for (int which = 0; which < 3; which++) begin
        reset_tags[which] = add_setting(which, (which == 0) ? 32'd1 : 32'd0, f + 4, 1'b1);
      end
      busy_list.push_back('{start_lo: f, start_hi: NEVER, end_lo: NEVER, end_hi: NEVER});
      sweep_lo = f + 4;
      sweep_hi = NEVER;
    endfunction

    function void core_reset_end(int r);
      for (int which = 0; which < 3; which++) begin
        close_setting(which, reset_tags[which], 0, r + 3, 1'b0);
      end
      busy_list[busy_list.size() - 1].start_hi = r + 4;
      busy_list[busy_list.size() - 1].end_lo = r + 259;
      busy_list[busy_list.size() - 1].end_hi = r + 259;
      sweep_hi = r + 259;
    endfunction

    // Register write sampled in cycle lo. It may or may not take effect until it is
    // acknowledged, so earlier settings stay candidates until then. Returns the setting's tag.
    function int write_start(bit [7:0] addr, bit [31:0] data, int lo);
      case (addr)
        8'h00: return add_setting(0, {31'd0, data[0]}, lo - 1, 1'b0);
        8'h04: begin
          if (data[0] && !busy_now(lo)) begin
            invalidate_start(lo);
          end
        end
        8'h08: return add_setting(1, data, lo - 1, 1'b0);
        8'h0C: return add_setting(2, data, lo - 1, 1'b0);
        default: ;
      endcase
      return -1;
    endfunction

    // Acknowledged: took effect between lo and hi
    function void write_done(bit [7:0] addr, int tag, int lo, int hi);
      case (addr)
        8'h00: close_setting(0, tag, lo - 1, hi + 1, 1'b1);
        8'h04: if (invalidate_pending) invalidate_acknowledged(hi);
        8'h08: close_setting(1, tag, lo - 1, hi + 1, 1'b1);
        8'h0C: close_setting(2, tag, lo - 1, hi + 1, 1'b1);
        default: ;
      endcase
    endfunction

    // Abandoned by a register reset: may have taken effect up to hi
    function void write_abandoned(bit [7:0] addr, int tag, int hi);
      case (addr)
        8'h00: close_setting(0, tag, 0, hi, 1'b0);
        8'h08: close_setting(1, tag, 0, hi, 1'b0);
        8'h0C: close_setting(2, tag, 0, hi, 1'b0);
        default: ;
      endcase
    endfunction

    // Busy may still be set in cycle n
    function bit busy_now(int n);
      foreach (busy_list[i]) begin
        if (n >= busy_list[i].start_lo && n <= busy_list[i].end_hi) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit busy_possible(int lo, int hi, bit value);
      for (int n = lo; n <= hi; n++) begin
        bit can_one;
        bit surely_one;
        can_one = 1'b0;
        surely_one = 1'b0;
        foreach (busy_list[i]) begin
          if (n >= busy_list[i].start_lo && n <= busy_list[i].end_hi) begin
            can_one = 1'b1;
          end
          if (n >= busy_list[i].start_hi && n <= busy_list[i].end_lo) begin
            surely_one = 1'b1;
          end
        end
        if (value && can_one) begin
          return 1'b1;
        end
        if (!value && !surely_one) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Counter value read between cycles lo and hi
    function bit counter_possible(int which, bit [31:0] value, int lo, int hi);
      setting_t list [$];
      setting_t kept [$];
      get_settings(which, list);
      foreach (list[i]) begin
        setting_t s;
        int sure;
        int can;
        bit [31:0] delta;
        s = list[i];
        sure = 0;
        can = 0;
        begin
          bit superseded;
          superseded = 1'b0;
          foreach (list[k]) begin
            if (k != i && list[k].sure && list[k].lo > s.hi && list[k].hi <= lo) begin
              superseded = 1'b1;
            end
          end
          if (superseded) begin
            continue;
          end
        end
        if (which == 1) begin
          foreach (hit_cycles[h]) begin
            if (hit_cycles[h] > s.hi && hit_cycles[h] <= lo - 1) begin
              sure++;
            end
            if (hit_cycles[h] > s.lo - 1 && hit_cycles[h] <= hi) begin
              can++;
            end
          end
        end else begin
          foreach (insert_events[e]) begin
            if (insert_events[e].status == ISSUED && insert_events[e].lo > s.hi && insert_events[e].hi <= lo - 2) begin
              sure++;
            end
            if (insert_events[e].status != DROPPED && insert_events[e].hi > s.lo - 1 && insert_events[e].lo <= hi) begin
              can++;
            end
          end
        end
        delta = value - s.value;
        if (delta >= 32'(sure) && delta <= 32'(can)) begin
          kept.push_back(s);
        end
      end
      if (kept.size() == 0) begin
        return 1'b0;
      end
      put_settings(which, kept);
      return 1'b1;
    endfunction

    // Read: value returned by an access sampled in cycle lo and acknowledged in cycle hi
    function string check_read(bit [7:0] addr, bit [31:0] value, int lo, int hi);
      lo = lo - 1;
      hi = hi + 1;
      case (addr)
        8'h00: begin
          bit ok;
          ok = 1'b0;
          for (int n = lo; n <= hi; n++) begin
            bit c0;
            bit c1;
            enable_possible(n, c0, c1);
            if ((value == 32'd0 && c0) || (value == 32'd1 && c1)) begin
              ok = 1'b1;
            end
          end
          return ok ? "" : "CTRL holds the enable bit in bit 0 only";
        end
        8'h04: begin
          if (value[31:1] != 31'd0 || !busy_possible(lo, hi, value[0])) begin
            return "INVALIDATE reads the busy bit in bit 0";
          end
          return "";
        end
        8'h08: return counter_possible(1, value, lo, hi) ? "" : "HITS differs from the count of hits";
        8'h0C: return counter_possible(2, value, lo, hi) ? "" : "INSERTS differs from the count of issued lines";
        default: return (value == 32'd0) ? "" : "an unused address reads 0";
      endcase
    endfunction
  endclass

endpackage
