package btb_model_pkg;

  localparam int L1_WAYS = 4;
  localparam int L1_SETS = 32;
  localparam int L2_SETS = 128;
  localparam int L2_WAYS = 8;
  localparam int ZBT_ENTRIES = 12;
  localparam int BANKS = 4;
  localparam int RECORDS = 64;

  // the bank sweep after reset writes set k at edge E + RESET_SWEEP_START + k,
  // where E is the first edge that samples rst_n high (top reset register,
  // one pipeline stage, bank reset register)
  localparam int RESET_SWEEP_START = 3;

  // a training's region write and bank work end within this many cycles
  // while the window stream is stopped
  localparam int TRAIN_SETTLE = 40;

  // The events of cycle t reach their counter at edge t + 2, and a load at
  // edge L loses those of cycle L - 2, as the Meander-BTB interface gives
  // them under "Control registers".
  localparam int COUNT_DELAY = 2;

  typedef bit [45:0] pc_t;

  typedef struct packed {
    bit        valid;
    bit [2:0]  offset;
    bit [2:0]  kind;
    bit [7:0]  region;
    bit [11:0] target_lo;
  } slot_t;

  typedef struct packed {
    bit [9:0] tag;
    slot_t    slot1;
    slot_t    slot0;
  } line_t;

  typedef struct packed {
    bit        taken;
    bit        slot;
    bit [2:0]  exit_offset;
    bit [7:0]  region;
    bit [11:0] target_lo;
  } descriptor_t;

  typedef struct packed {
    pc_t         start;
    descriptor_t a;
    pc_t         middle;
    descriptor_t b;
    pc_t         next;
  } window_t;

  typedef enum int {
    CNT_WINDOWS,
    CNT_ZBT_HITS,
    CNT_AGREED,
    CNT_REDIRECTS_L1,
    CNT_REDIRECTS_L2,
    CNT_TRAINED,
    CNT_TRAIN_DROPPED,
    CNT_REGION_WRITES,
    CNT_HINT_MISPREDICT,
    CNT_HINT_ZBT,
    CNT_HINT_L1,
    CNT_HINT_L2,
    COUNTERS
  } counter_t;

  // a counter reads modulo 2^32 anywhere from low to high events after its
  // last load
  function automatic bit counter_within(bit [31:0] value, longint low, longint high);
    bit [31:0] above;
    above = value - low[31:0];
    return longint'(above) <= high - low;
  endfunction

  // address fields

  function automatic bit [1:0] bank_of(pc_t pc);
    return pc[4:3];
  endfunction

  function automatic bit [4:0] l1_set_of(pc_t pc);
    return pc[9:5];
  endfunction

  function automatic bit [6:0] l2_set_of(pc_t pc);
    return pc[11:5];
  endfunction

  function automatic bit [9:0] l1_tag_of(pc_t pc);
    return pc[19:10] ^ pc[29:20] ^ pc[39:30] ^ {4'b0, pc[45:40]};
  endfunction

  function automatic bit [9:0] l2_tag_of(pc_t pc);
    return pc[21:12] ^ pc[31:22] ^ pc[41:32] ^ {6'b0, pc[45:42]};
  endfunction

  function automatic bit [7:0] region_pointer_of(pc_t target);
    return target[19:12] ^ target[27:20] ^ target[35:28] ^ target[43:36] ^ {6'b0, target[45:44]};
  endfunction

  function automatic pc_t next_block(pc_t pc);
    pc_t result;
    result = pc;
    result[45:3] = pc[45:3] + 43'd1;
    result[2:0] = 3'd0;
    return result;
  endfunction

  function automatic bit same_block(pc_t x, pc_t y);
    return x[45:3] == y[45:3];
  endfunction

  // block prediction

  function automatic descriptor_t fall_through();
    descriptor_t d;
    d = '0;
    d.exit_offset = 3'd7;
    return d;
  endfunction

  function automatic descriptor_t slot_descriptor(slot_t s, bit number);
    descriptor_t d;
    d.taken = 1'b1;
    d.slot = number;
    d.exit_offset = s.offset;
    d.region = s.region;
    d.target_lo = s.target_lo;
    return d;
  endfunction

  function automatic bit line_empty(line_t line);
    return !line.slot0.valid && !line.slot1.valid;
  endfunction

  function automatic descriptor_t predict(line_t line, bit [2:0] entry);
    descriptor_t d;
    d = fall_through();
    if (line.slot0.valid && line.slot0.offset >= entry)
      d = slot_descriptor(line.slot0, 1'b0);
    if (line.slot1.valid && line.slot1.offset >= entry)
      if (!d.taken || line.slot1.offset < d.exit_offset)
        d = slot_descriptor(line.slot1, 1'b1);
    return d;
  endfunction

  function automatic bit names_region(window_t w, bit [7:0] p);
    return (w.a.taken && w.a.region == p) || (w.b.taken && w.b.region == p);
  endfunction

  // a taken block whose target upper bits differ from the region value
  function automatic bit stale_region(window_t w, bit [7:0] p, bit [33:0] value);
    if (w.a.taken && w.a.region == p && w.middle[45:12] != value)
      return 1'b1;
    if (w.b.taken && w.b.region == p && w.next[45:12] != value)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic window_t sequential_window(pc_t start);
    window_t w;
    w.start = start;
    w.a = fall_through();
    w.middle = next_block(start);
    w.b = fall_through();
    w.next = next_block(w.middle);
    return w;
  endfunction

  function automatic string window_text(window_t w, bit zbt_hit);
    return $sformatf("pc %h a_end %0d mid %h b_end %0d next %h zbt %0d",
                     w.start, w.a.exit_offset, w.middle, w.b.exit_offset, w.next, zbt_hit);
  endfunction

  function automatic bit [111:0] training_request(pc_t pc, pc_t target, bit [2:0] kind, bit [1:0] op,
                                                 bit [3:0] hints);
    bit [111:0] data;
    data = '0;
    data[45:0] = pc;
    data[91:46] = target;
    data[94:92] = kind;
    data[96:95] = op;
    data[100:97] = hints;
    return data;
  endfunction

  // region table

  class btb_region_table;
    bit [33:0] value [256];
    bit        known [256];
    // either value or alternative, after a training that may or may not
    // have written the entry
    bit        maybe [256];
    // a rewrite at an unknown cycle: value is the old entry, alternative
    // the new one
    bit        pending [256];
    bit [33:0] alternative [256];

    function new();
      for (int i = 0; i < 256; i++) begin
        known[i] = 1'b0;
        maybe[i] = 1'b0;
        pending[i] = 1'b0;
        value[i] = '0;
        alternative[i] = '0;
      end
    endfunction

    function bit ambiguous(bit [7:0] p);
      return maybe[p] || pending[p];
    endfunction
  endclass

  // zero-bubble table: each entry holds up to two possibilities, each a
  // window or absent, where the table state is not fixed by the ports

  typedef struct {
    bit      used;
    pc_t     tag;
    int      count;
    bit      present [2];
    window_t window [2];
  } zbt_entry_t;

  class btb_zero_bubble_table;
    zbt_entry_t entry [ZBT_ENTRIES];
    int         pointer;
    bit         index_uncertain;
    bit         lost;
    string      lost_reason;

    function new();
      reset();
      lost = 1'b0;
    endfunction

    // a flush clears the entries and returns the round-robin pointer to 0,
    // as a reset does
    function void reset();
      for (int i = 0; i < ZBT_ENTRIES; i++)
        entry[i].used = 1'b0;
      index_uncertain = 1'b0;
      pointer = 0;
    endfunction

    function int find(pc_t tag);
      for (int i = 0; i < ZBT_ENTRIES; i++)
        if (entry[i].used && entry[i].tag == tag)
          return i;
      return -1;
    endfunction

    function bit uncertain(int i);
      return entry[i].count > 1;
    endfunction

    function void normalize(int i);
      bit any;
      if (entry[i].count == 2)
        if (entry[i].present[0] == entry[i].present[1])
          if (!entry[i].present[0] || entry[i].window[0] == entry[i].window[1])
            entry[i].count = 1;
      any = 1'b0;
      for (int k = 0; k < entry[i].count; k++)
        any |= entry[i].present[k];
      if (!any)
        entry[i].used = 1'b0;
    endfunction

    function void set_certain(int i, bit present, window_t w);
      entry[i].count = 1;
      entry[i].present[0] = present;
      entry[i].window[0] = w;
      normalize(i);
    endfunction

    // add a possibility next to the existing ones
    function void add_possibility(int i, bit present, window_t w);
      if (entry[i].count == 2) begin
        lost = 1'b1;
        lost_reason = $sformatf("a third possibility for entry %0d", i);
        return;
      end
      entry[i].present[1] = present;
      entry[i].window[1] = w;
      entry[i].count = 2;
      normalize(i);
    endfunction

    function int allocate(pc_t tag);
      int j;
      j = -1;
      for (int i = 0; i < ZBT_ENTRIES; i++)
        if (!entry[i].used && j < 0)
          j = i;
      for (int i = 0; i < ZBT_ENTRIES; i++)
        if (entry[i].used && uncertain(i))
          index_uncertain = 1'b1;
      if (j < 0) begin
        if (index_uncertain) begin
          lost = 1'b1;
          lost_reason = "replacement while the entry positions are not fixed";
        end
        j = pointer;
        pointer = (pointer + 1) % ZBT_ENTRIES;
      end
      entry[j].used = 1'b1;
      entry[j].tag = tag;
      entry[j].count = 1;
      entry[j].present[0] = 1'b0;
      return j;
    endfunction

    function void write(window_t w, bit unsure);
      int i;
      bit empty;
      empty = !w.a.taken && !w.b.taken;
      i = find(w.start);
      if (empty) begin
        if (i < 0)
          return;
        if (unsure)
          add_possibility(i, 1'b0, w);
        else
          set_certain(i, 1'b0, w);
        return;
      end
      if (i < 0) begin
        i = allocate(w.start);
        set_certain(i, 1'b1, w);
        if (unsure) begin
          entry[i].present[1] = 1'b0;
          entry[i].count = 2;
          index_uncertain = 1'b1;
        end
        return;
      end
      if (unsure)
        add_possibility(i, 1'b1, w);
      else
        set_certain(i, 1'b1, w);
    endfunction

    // the table as it stands when no flush has taken effect yet
    function void copy_from(btb_zero_bubble_table t);
      entry = t.entry;
      pointer = t.pointer;
      index_uncertain = t.index_uncertain;
    endfunction

    // while a flush is under way a write either landed in entry i, where it
    // stays until the flush clears the table, or came at or after F, which
    // drops it
    function void write_before_flush(window_t w, int i);
      if (i < 0)
        return;
      if (!w.a.taken && !w.b.taken) begin
        if (entry[i].used)
          set_certain(i, 1'b0, w);
        return;
      end
      entry[i].used = 1'b1;
      entry[i].tag = w.start;
      set_certain(i, 1'b1, w);
      entry[i].present[1] = 1'b0;
      entry[i].count = 2;
      index_uncertain = 1'b1;
    endfunction

    // a write into a table that no flush has cleared; gives the entry
    function int place(window_t w);
      int i;
      i = find(w.start);
      if (!w.a.taken && !w.b.taken) begin
        if (i >= 0)
          set_certain(i, 1'b0, w);
        return i;
      end
      if (i < 0)
        i = allocate(w.start);
      set_certain(i, 1'b1, w);
      return i;
    endfunction

    // clear every possibility whose taken block names p
    function void clear_region(bit [7:0] p, bit unsure);
      for (int i = 0; i < ZBT_ENTRIES; i++) begin
        if (!entry[i].used)
          continue;
        for (int k = 0; k < entry[i].count; k++) begin
          if (!entry[i].present[k] || !names_region(entry[i].window[k], p))
            continue;
          if (!unsure)
            entry[i].present[k] = 1'b0;
          else if (entry[i].count == 1)
            add_possibility(i, 1'b0, entry[i].window[k]);
          else begin
            lost = 1'b1;
            lost_reason = "a region clear of an entry with two possibilities";
          end
        end
        normalize(i);
      end
    endfunction

    // a rewrite of p has surely happened: windows with its old upper bits
    // were cleared
    function void settle_region(bit [7:0] p, bit [33:0] value);
      for (int i = 0; i < ZBT_ENTRIES; i++) begin
        if (!entry[i].used)
          continue;
        for (int k = 0; k < entry[i].count; k++)
          if (entry[i].present[k] && stale_region(entry[i].window[k], p, value))
            entry[i].present[k] = 1'b0;
        normalize(i);
      end
    endfunction

    // every entry may have been cleared
    function void all_uncertain();
      for (int i = 0; i < ZBT_ENTRIES; i++)
        if (entry[i].used) begin
          if (entry[i].count == 1)
            add_possibility(i, 1'b0, entry[i].window[0]);
          else if (entry[i].present[0] && entry[i].present[1]) begin
            lost = 1'b1;
            lost_reason = "a flush of an entry with two contents";
          end
        end
    endfunction

    function void resolve(int i, int k);
      set_certain(i, entry[i].present[k], entry[i].window[k]);
    endfunction

    function int valid_count();
      int n;
      n = 0;
      for (int i = 0; i < ZBT_ENTRIES; i++)
        if (entry[i].used)
          n++;
      return n;
    endfunction
  endclass

  // bank partition

  typedef struct {
    bit    l1_hit;
    int    l1_way;
    // the way was replaced at the edge after the read
    bit    l1_replaced;
    line_t l1_line;
    bit    l2_checked;
    bit    l2_hit;
    line_t l2_line;
    // a miss that may still see the line of a training in flight
    bit    l1_stale_hit;
    line_t l1_stale_line;
  } result_t;

  typedef struct {
    bit      valid;
    pc_t     pc;
    int      seq;
    int      block;
    result_t result;
  } request_t;

  typedef struct {
    int    read_edge;
    pc_t   pc;
    line_t line;
    bit    deferred;
    bit    chosen;
    bit    dropped;
    int    way;
  } fill_t;

  class btb_first_level;
    line_t line [L1_SETS][L1_WAYS];
    bit    valid [L1_SETS][L1_WAYS];
    bit    from_deferred [L1_SETS][L1_WAYS];
    int    pointer [L1_SETS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < L1_SETS; s++) begin
        pointer[s] = 0;
        for (int w = 0; w < L1_WAYS; w++) begin
          valid[s][w] = 1'b0;
          from_deferred[s][w] = 1'b0;
          line[s][w] = '0;
        end
      end
    endfunction

    function void clear_valid();
      for (int s = 0; s < L1_SETS; s++)
        for (int w = 0; w < L1_WAYS; w++)
          valid[s][w] = 1'b0;
    endfunction

    function int find(pc_t pc);
      bit [4:0] s;
      s = l1_set_of(pc);
      for (int w = 0; w < L1_WAYS; w++)
        if (valid[s][w] && line[s][w].tag == l1_tag_of(pc))
          return w;
      return -1;
    endfunction

    function int invalidate(pc_t pc);
      bit [4:0] s;
      int n;
      s = l1_set_of(pc);
      n = 0;
      for (int w = 0; w < L1_WAYS; w++)
        if (valid[s][w] && line[s][w].tag == l1_tag_of(pc)) begin
          valid[s][w] = 1'b0;
          n++;
        end
      return n;
    endfunction

    function int duplicates(int s);
      int n;
      n = 0;
      for (int w = 0; w < L1_WAYS; w++)
        for (int v = w + 1; v < L1_WAYS; v++)
          if (valid[s][w] && valid[s][v] && line[s][w].tag == line[s][v].tag)
            n++;
      return n;
    endfunction
  endclass

  class btb_second_level;
    line_t line [L2_SETS][L2_WAYS];
    int    pointer;

    function new();
      clear();
      pointer = 0;
    endfunction

    // a sweep empties the lines and keeps the round-robin pointer
    function void clear();
      for (int s = 0; s < L2_SETS; s++)
        for (int w = 0; w < L2_WAYS; w++)
          line[s][w] = '0;
    endfunction

    function int find(pc_t pc);
      bit [6:0] s;
      s = l2_set_of(pc);
      for (int w = 0; w < L2_WAYS; w++)
        if (!line_empty(line[s][w]) && line[s][w].tag == l2_tag_of(pc))
          return w;
      return -1;
    endfunction

    // returns 1 when a line was replaced under the round-robin pointer
    function bit update(pc_t pc, bit [2:0] kind, bit [7:0] region, bit [11:0] target_lo);
      bit [6:0] s;
      int w;
      slot_t branch;
      s = l2_set_of(pc);
      branch.valid = 1'b1;
      branch.offset = pc[2:0];
      branch.kind = kind;
      branch.region = region;
      branch.target_lo = target_lo;
      w = find(pc);
      if (w >= 0) begin
        if (line[s][w].slot0.valid && line[s][w].slot0.offset == pc[2:0])
          line[s][w].slot0 = branch;
        else if (line[s][w].slot1.valid && line[s][w].slot1.offset == pc[2:0])
          line[s][w].slot1 = branch;
        else if (!line[s][w].slot0.valid)
          line[s][w].slot0 = branch;
        else
          line[s][w].slot1 = branch;
        return 1'b0;
      end
      for (int v = 0; v < L2_WAYS; v++)
        if (w < 0 && line_empty(line[s][v]))
          w = v;
      if (w >= 0) begin
        line[s][w] = '0;
        line[s][w].tag = l2_tag_of(pc);
        line[s][w].slot0 = branch;
        return 1'b0;
      end
      w = pointer;
      pointer = (pointer + 1) % L2_WAYS;
      line[s][w] = '0;
      line[s][w].tag = l2_tag_of(pc);
      line[s][w].slot0 = branch;
      return 1'b1;
    endfunction

    function void remove(pc_t pc);
      bit [6:0] s;
      int w;
      s = l2_set_of(pc);
      w = find(pc);
      if (w < 0)
        return;
      if (line[s][w].slot0.valid && line[s][w].slot0.offset == pc[2:0])
        line[s][w].slot0.valid = 1'b0;
      else if (line[s][w].slot1.valid && line[s][w].slot1.offset == pc[2:0])
        line[s][w].slot1.valid = 1'b0;
    endfunction
  endclass

  class btb_bank_model;
    int              index;
    btb_first_level  first;
    btb_second_level second;
    int              sweep_first;
    int              sweep_last;
    request_t        now [2];
    request_t        old [2];
    bit              deferred_valid;
    pc_t             deferred_pc;
    fill_t           fills [$];
    string           errors [$];
    int              coverage [string];

    // a training invalidates the first level at an edge that the ports do
    // not show, so lookups until it settles may still hit the old line
    line_t           stale_line [L1_SETS][L1_WAYS];
    int              stale_until [L1_SETS][L1_WAYS];

    // from the cycle after edge F the bank holds the flush and then clears
    // its valid bits, so a fill chosen from then on takes no way and moves
    // no round-robin pointer
    int              flush_from;

    function new(int number);
      index = number;
      first = new();
      second = new();
      sweep_first = -1;
      sweep_last = -2;
      reset();
    endfunction

    function void count(string name);
      if (coverage.exists(name))
        coverage[name]++;
      else
        coverage[name] = 1;
    endfunction

    function void reset();
      first.clear();
      second.clear();
      second.pointer = 0;
      for (int i = 0; i < 2; i++) begin
        now[i] = '{default: 0};
        old[i] = '{default: 0};
      end
      deferred_valid = 1'b0;
      fills.delete();
      sweep_first = -1;
      sweep_last = -2;
      flush_from = -1;
      forget_stale();
    endfunction

    function void forget_stale();
      for (int s = 0; s < L1_SETS; s++)
        for (int w = 0; w < L1_WAYS; w++)
          stale_until[s][w] = -1;
    endfunction

    function void start_sweep(int first_edge);
      second.clear();
      sweep_first = first_edge;
      sweep_last = first_edge + L2_SETS - 1;
    endfunction

    function void flush(int edge_number);
      first.clear_valid();
      forget_stale();
      flush_from = -1;
      foreach (fills[i])
        fills[i].dropped = 1'b1;
      deferred_valid = 1'b0;
      start_sweep(edge_number);
    endfunction

    function bit sweeping_at(int x);
      return x >= sweep_first && x <= sweep_last;
    endfunction

    function void read_second(int x, pc_t pc, bit l1_hit, bit deferred, output bit hit, output line_t line);
      int w;
      fill_t f;
      w = second.find(pc);
      hit = w >= 0;
      line = hit ? second.line[l2_set_of(pc)][w] : '0;
      if (hit && !l1_hit) begin
        f.read_edge = x;
        f.pc = pc;
        f.line = line;
        f.deferred = deferred;
        f.chosen = 1'b0;
        f.dropped = 1'b0;
        f.way = -1;
        fills.push_back(f);
      end
    endfunction

    function void choose_fill(int x, int i);
      bit [4:0] s;
      bit [9:0] tag;
      int ahead_way;
      int way;
      s = l1_set_of(fills[i].pc);
      tag = l1_tag_of(fills[i].pc);
      ahead_way = -1;
      fills[i].chosen = 1'b1;
      if (flush_from >= 0 && x >= flush_from) begin
        fills[i].dropped = 1'b1;
        count("fill_dropped_flush");
        return;
      end
      foreach (fills[j])
        if (fills[j].read_edge == fills[i].read_edge - 1 && fills[j].chosen && !fills[j].dropped)
          if (l1_set_of(fills[j].pc) == s) begin
            if (l1_tag_of(fills[j].pc) == tag) begin
              fills[i].dropped = 1'b1;
              count("fill_dropped_ahead");
              return;
            end
            ahead_way = fills[j].way;
          end
      if (sweeping_at(x)) begin
        fills[i].dropped = 1'b1;
        return;
      end
      if (first.find(fills[i].pc) >= 0) begin
        fills[i].dropped = 1'b1;
        count("fill_dropped_present");
        return;
      end
      way = -1;
      for (int w = 0; w < L1_WAYS; w++)
        if (way < 0 && !first.valid[s][w] && w != ahead_way)
          way = w;
      if (way < 0) begin
        way = first.pointer[s];
        first.pointer[s] = (first.pointer[s] + 1) % L1_WAYS;
        count("fill_round_robin");
      end
      fills[i].way = way;
    endfunction

    // edge x: first-level writes, the SRAM cycle, the deferred register,
    // fill choices, then the request register takes the new lookups
    function void edge_step(int x, request_t in0, request_t in1, bit l2_enable);
      bit hit;
      line_t line;
      int i;

      i = 0;
      while (i < fills.size()) begin
        if (fills[i].read_edge + 5 == x && fills[i].chosen && !fills[i].dropped) begin
          bit [4:0] s;
          s = l1_set_of(fills[i].pc);
          for (int k = 0; k < 2; k++)
            if (first.valid[s][fills[i].way] && now[k].valid && now[k].result.l1_hit &&
                now[k].result.l1_way == fills[i].way && l1_set_of(now[k].pc) == s)
              now[k].result.l1_replaced = 1'b1;
          first.line[s][fills[i].way] = fills[i].line;
          first.line[s][fills[i].way].tag = l1_tag_of(fills[i].pc);
          first.valid[s][fills[i].way] = 1'b1;
          first.from_deferred[s][fills[i].way] = fills[i].deferred;
          count(fills[i].deferred ? "fill_deferred" : "fill");
          if (first.duplicates(s) != 0)
            errors.push_back($sformatf("bank %0d first-level set %0d holds a tag twice", index, s));
        end
        if (fills[i].read_edge + 5 <= x)
          fills.delete(i);
        else
          i++;
      end

      if (sweeping_at(x)) begin
        for (int w = 0; w < L2_WAYS; w++)
          second.line[x - sweep_first][w] = '0;
      end else if (l2_enable) begin
        if (deferred_valid) begin
          read_second(x, deferred_pc, 1'b0, 1'b1, hit, line);
          deferred_valid = 1'b0;
          count(hit ? "deferred_read_hit" : "deferred_read_miss");
        end else if (now[0].valid) begin
          read_second(x, now[0].pc, now[0].result.l1_hit, 1'b0, hit, line);
          now[0].result.l2_checked = 1'b1;
          now[0].result.l2_hit = hit;
          now[0].result.l2_line = line;
        end else if (now[1].valid) begin
          read_second(x, now[1].pc, now[1].result.l1_hit, 1'b0, hit, line);
          now[1].result.l2_checked = 1'b1;
          now[1].result.l2_hit = hit;
          now[1].result.l2_line = line;
        end
      end

      // the register takes a new entry at the edge at which it is read
      if (old[0].valid && old[1].valid && !old[1].result.l1_hit) begin
        if (!deferred_valid) begin
          deferred_valid = 1'b1;
          deferred_pc = old[1].pc;
          count("deferred_enter");
        end else
          count("deferred_dropped");
      end

      foreach (fills[j])
        if (fills[j].read_edge + 3 == x)
          choose_fill(x, j);

      old = now;
      now[0] = in0;
      now[1] = in1;
      for (int k = 0; k < 2; k++) begin
        now[k].result = '{default: 0};
        if (now[k].valid) begin
          int w;
          w = first.find(now[k].pc);
          now[k].result.l1_hit = w >= 0;
          now[k].result.l1_way = w;
          if (w < 0)
            for (int v = 0; v < L1_WAYS; v++)
              if (stale_until[l1_set_of(now[k].pc)][v] >= x &&
                  stale_line[l1_set_of(now[k].pc)][v].tag == l1_tag_of(now[k].pc)) begin
                now[k].result.l1_stale_hit = 1'b1;
                now[k].result.l1_stale_line = stale_line[l1_set_of(now[k].pc)][v];
              end
          if (w >= 0) begin
            now[k].result.l1_line = first.line[l1_set_of(now[k].pc)][w];
            if (first.from_deferred[l1_set_of(now[k].pc)][w])
              count("hit_on_deferred_fill");
          end
        end
      end
      if (now[0].valid && now[1].valid)
        count("same_bank_window");
    endfunction

    function void train(int x, bit remove, pc_t pc, bit [2:0] kind, bit [7:0] region, bit [11:0] target_lo);
      for (int w = 0; w < L1_WAYS; w++)
        if (first.valid[l1_set_of(pc)][w] && first.line[l1_set_of(pc)][w].tag == l1_tag_of(pc)) begin
          stale_line[l1_set_of(pc)][w] = first.line[l1_set_of(pc)][w];
          stale_until[l1_set_of(pc)][w] = x + TRAIN_SETTLE;
        end
      if (remove)
        second.remove(pc);
      else if (second.update(pc, kind, region, target_lo))
        count("second_level_round_robin");
      if (first.invalidate(pc) != 0)
        count("train_invalidated_first_level");
      foreach (fills[i])
        if (l1_set_of(fills[i].pc) == l1_set_of(pc) && !fills[i].dropped) begin
          fills[i].dropped = 1'b1;
          count("train_cancelled_fill");
        end
    endfunction
  endclass

  // top level

  typedef struct {
    int          seq;
    int          cycle;
    bit [2:0]    id;
    window_t     window;
    bit          zbt_hit;
    int          lookup_cycle;
    bit          predictor;
    bit          loose;
    bit          squashed;
    bit          reported;
    result_t     result [2];
  } window_record_t;

  typedef struct {
    window_t window;
    bit      zbt_hit;
    int      entry;
    int      possibility;
    int      region_choice;
    window_t table_window;
  } option_t;

  // the first-level read whose region pointer gave a corrected target
  typedef struct {
    bit       valid;
    int       bank;
    int       set;
    int       way;
    int       lookup;
    int       slot;
    bit [7:0] region;
  } region_read_t;

  typedef struct {
    bit           valid;
    int           count;
    option_t      option [2];
    int           chosen;
    int           lookup_cycle;
    bit           corrected;
    region_read_t source;
  } issue_t;

  typedef struct {
    bit          taken;
    int          level;
    bit          agree;
    descriptor_t bank;
  } block_decision_t;

  typedef struct {
    int              port;
    bit              redirect;
    bit              block;
    block_decision_t decision [2];
  } decision_t;

  // kind 0 no report, 1 the report given, 2 a window whose outcome is
  // free: agreeing on either port, or its outcome from the banks
  typedef struct {
    int        kind;
    int        seq;
    bit [2:0]  id;
    bit        redirect;
    bit        block;
    bit        mandatory;
    decision_t normal;
    bit        has_stale;
    decision_t stale;
  } report_t;

  typedef struct {
    bit      valid;
    int      cycle;
    int      seq;
    int      lookup_cycle;
    int      count;
    window_t table_window [2];
    int      chosen;
  } table_write_t;

  typedef struct {
    int first;
    int last;
    bit unsure;
  } region_write_t;

  typedef struct {
    int        cycle;
    bit        sent;
    bit        region_written;
    bit [7:0]  pointer;
    bit [33:0] previous;
    bit        previous_known;
  } training_log_t;

  typedef struct {
    counter_t counter;
    int       cycle;
    bit       surely;
  } counter_event_t;

  typedef struct {
    bit       win_valid;
    pc_t      win_pc;
    bit [2:0] win_a_end;
    pc_t      win_mid_pc;
    bit [2:0] win_b_end;
    pc_t      win_next_pc;
    bit       win_zbt_hit;
    bit [2:0] win_id;
    bit       chk_valid [2];
    bit [2:0] chk_id [2];
    bit       chk_redirect [2];
    bit       chk_block [2];
  } observed_t;

  class btb_model;
    btb_bank_model        bank [BANKS];
    btb_zero_bubble_table zbt;
    btb_zero_bubble_table zbt_before;
    btb_region_table      region;
    longint               low [COUNTERS];
    longint               high [COUNTERS];
    counter_event_t       recent [$];

    int                   cycle;
    bit                   in_reset;
    bit                   judged;
    int                   reset_release;
    bit                   ctl_predictor;
    bit                   ctl_zbt;
    bit                   ctl_l2;
    bit                   ctl_train;

    bit                   fe_redirect_previous;
    pc_t                  fe_pc_previous;

    issue_t               issue;
    issue_t               load_front;
    issue_t               load_next;
    window_record_t       record [RECORDS];
    int                   next_seq;
    int                   flight [$];
    bit [2:0]             next_id;

    // the empty value of each record type
    issue_t               no_issue;
    report_t              no_report;
    table_write_t         no_write;
    window_record_t       no_record;

    bit                   expect_valid;
    bit [2:0]             expect_id;
    report_t              expect_report [2];
    table_write_t         table_write;
    table_write_t         table_write_last;

    bit                   flush_pending;
    int                   flush_first;
    int                   flush_at;
    int                   loose_until;
    region_write_t        region_writes [$];
    training_log_t        trainings [$];

    int                   sweep_end;
    string                errors [$];
    int                   coverage [string];
    bit                   debug;

    // region bits of first-level reads that showed at the ports, by bank,
    // set, way, lookup and slot: the bits seen at 1 and the bits seen at 0
    bit [7:0]             region_ones [BANKS][L1_SETS][L1_WAYS][2][2];
    bit [7:0]             region_zeros [BANKS][L1_SETS][L1_WAYS][2][2];
    // block A decided at the first level by a line that a fill replaced at
    // the next edge, by bank, set and way
    int                   replaced_read [BANKS][L1_SETS][L1_WAYS];

    function new();
      for (int b = 0; b < BANKS; b++)
        bank[b] = new(b);
      zbt = new();
      zbt_before = new();
      region = new();
      cycle = 0;
      judged = 1'b0;
      in_reset = 1'b0;
      reset_release = -1000;
      loose_until = -1;
      make_empty();
      clear_state();
    endfunction

    function void make_empty();
      no_issue.valid = 1'b0;
      no_issue.count = 0;
      no_issue.chosen = 0;
      no_issue.lookup_cycle = 0;
      no_issue.corrected = 1'b0;
      no_issue.source = '{default: 0};
      for (int k = 0; k < 2; k++) begin
        no_issue.option[k].window = '0;
        no_issue.option[k].zbt_hit = 1'b0;
        no_issue.option[k].entry = -1;
        no_issue.option[k].possibility = 0;
        no_issue.option[k].region_choice = 0;
        no_issue.option[k].table_window = '0;
      end
      no_report.kind = 0;
      no_report.seq = 0;
      no_report.id = '0;
      no_report.redirect = 1'b0;
      no_report.block = 1'b0;
      no_report.mandatory = 1'b0;
      no_report.normal.port = 0;
      no_report.normal.redirect = 1'b0;
      no_report.normal.block = 1'b0;
      for (int k = 0; k < 2; k++) begin
        no_report.normal.decision[k].taken = 1'b0;
        no_report.normal.decision[k].level = 0;
        no_report.normal.decision[k].agree = 1'b0;
        no_report.normal.decision[k].bank = '0;
      end
      no_report.has_stale = 1'b0;
      no_report.stale = no_report.normal;
      no_write.valid = 1'b0;
      no_write.cycle = 0;
      no_write.seq = 0;
      no_write.lookup_cycle = 0;
      no_write.count = 0;
      no_write.chosen = 0;
      no_write.table_window[0] = '0;
      no_write.table_window[1] = '0;
      no_record.seq = -1;
      no_record.cycle = 0;
      no_record.id = '0;
      no_record.window = '0;
      no_record.zbt_hit = 1'b0;
      no_record.lookup_cycle = 0;
      no_record.predictor = 1'b0;
      no_record.loose = 1'b0;
      no_record.squashed = 1'b0;
      no_record.reported = 1'b0;
      for (int k = 0; k < 2; k++) begin
        no_record.result[k].l1_hit = 1'b0;
        no_record.result[k].l1_way = 0;
        no_record.result[k].l1_replaced = 1'b0;
        no_record.result[k].l1_line = '0;
        no_record.result[k].l2_checked = 1'b0;
        no_record.result[k].l2_hit = 1'b0;
        no_record.result[k].l2_line = '0;
      end
    endfunction

    function void count(string name);
      if (coverage.exists(name))
        coverage[name]++;
      else
        coverage[name] = 1;
    endfunction

    function int covered(string name);
      int n;
      n = coverage.exists(name) ? coverage[name] : 0;
      for (int b = 0; b < BANKS; b++)
        if (bank[b].coverage.exists(name))
          n += bank[b].coverage[name];
      return n;
    endfunction

    function void error(string text);
      errors.push_back($sformatf("cycle %0d: %s", cycle, text));
    endfunction

    // counters: low counts what surely happened, high what may have

    function void bump(counter_t c, bit surely);
      counter_event_t e;
      high[c]++;
      if (surely)
        low[c]++;
      e.counter = c;
      e.cycle = cycle;
      e.surely = surely;
      recent.push_back(e);
      while (recent.size() > 0 && recent[0].cycle < cycle - 40)
        void'(recent.pop_front());
    endfunction

    function void counter_clear(counter_t c);
      low[c] = 0;
      high[c] = 0;
    endfunction

    // A write loads its counter at an edge and loses the events that the
    // counter would add there, those of cycle load_edge - COUNT_DELAY. An
    // unsure edge may be one later, which loses the next cycle's too.
    function void counter_load(counter_t c, bit [31:0] value, int load_edge, bit unsure);
      int lost;
      lost = load_edge - COUNT_DELAY;
      low[c] = longint'(value);
      high[c] = longint'(value);
      foreach (recent[i]) begin
        if (recent[i].counter == c && recent[i].cycle > lost) begin
          high[c]++;
          if (recent[i].surely && !(unsure && recent[i].cycle == lost + 1))
            low[c]++;
        end
        if (recent[i].counter == c && recent[i].cycle == lost)
          count("counter_load_loses_event");
      end
      count("counter_load");
    endfunction

    function bit counter_match(counter_t c, bit [31:0] value);
      return counter_within(value, low[c], high[c]);
    endfunction

    function void clear_state();
      issue = no_issue;
      load_front = no_issue;
      load_next = no_issue;
      flight.delete();
      next_seq = 0;
      next_id = 3'd0;
      expect_valid = 1'b0;
      expect_report[0] = no_report;
      expect_report[1] = no_report;
      table_write = no_write;
      table_write_last = no_write;
      fe_redirect_previous = 1'b0;
      flush_pending = 1'b0;
      flush_at = -1;
      ctl_predictor = 1'b1;
      ctl_zbt = 1'b1;
      ctl_l2 = 1'b1;
      ctl_train = 1'b1;
      for (int c = 0; c < COUNTERS; c++)
        counter_clear(counter_t'(c));
      recent.delete();
      zbt.reset();
    endfunction

    // a training in flight may have written its region entry or not
    function void unsettle_trainings(int x);
      foreach (trainings[i])
        if (trainings[i].cycle > x - TRAIN_SETTLE) begin
          if (trainings[i].region_written) begin
            bit [7:0] p;
            p = trainings[i].pointer;
            if (trainings[i].previous_known) begin
              region.alternative[p] = region.value[p];
              region.value[p] = trainings[i].previous;
              region.maybe[p] = 1'b1;
            end else
              region.known[p] = 1'b0;
            low[CNT_REGION_WRITES]--;
          end
          if (trainings[i].sent)
            low[CNT_TRAINED]--;
          high[CNT_TRAIN_DROPPED]++;
          trainings[i].cycle = -1000;
        end
    endfunction

    function void core_reset(int x);
      if (!in_reset)
        unsettle_trainings(x);
      in_reset = 1'b1;
      judged = 1'b1;
      clear_state();
      for (int b = 0; b < BANKS; b++)
        bank[b].reset();
      sweep_end = x + 1000;
      loose_until = -1;
    endfunction

    function void ctrl_write(bit [3:0] value);
      ctl_predictor = value[0];
      ctl_zbt = value[1];
      ctl_l2 = value[2];
      ctl_train = value[3];
    endfunction

    function bit [3:0] ctrl_value();
      return {ctl_train, ctl_l2, ctl_zbt, ctl_predictor};
    endfunction

    function bit sweeping(int x);
      for (int b = 0; b < BANKS; b++)
        if (bank[b].sweeping_at(x))
          return 1'b1;
      return 1'b0;
    endfunction

    // flush: the write is under way from flush_begin until flush_end,
    // and takes effect at an edge between them
    function void flush_begin();
      flush_pending = 1'b1;
      flush_first = cycle;
      flush_at = -1;
      zbt_before.copy_from(zbt);
      foreach (flight[i])
        if (!record[flight[i] % RECORDS].squashed)
          record[flight[i] % RECORDS].loose = 1'b1;
      zbt.all_uncertain();
      unsettle_trainings(cycle);
      count("flush");
    endfunction

    // edge F as the bench follows it. Every window transferred in cycle F
    // or earlier and reported after cycle F agrees.
    function void flush_edge(int f);
      flush_at = f;
      for (int b = 0; b < BANKS; b++)
        bank[b].flush_from = f + 1;
    endfunction

    function bit forced(int r, int x);
      return flush_at >= 0 && x > flush_at && record[r].cycle <= flush_at;
    endfunction

    function void flush_end();
      flush_pending = 1'b0;
      zbt.reset();
      for (int b = 0; b < BANKS; b++)
        bank[b].flush(cycle + 1);
      sweep_end = cycle + L2_SETS;
    endfunction

    // region table

    function void region_interval(int first, int last, bit unsure);
      region_write_t w;
      w.first = first;
      w.last = last;
      w.unsure = unsure;
      region_writes.push_back(w);
      while (region_writes.size() > 32)
        void'(region_writes.pop_front());
    endfunction

    // 0 the table write stands, 1 dropped, 2 either
    function int region_drop(int looked_up, int written);
      int result;
      result = 0;
      foreach (region_writes[i]) begin
        if (region_writes[i].last <= looked_up || region_writes[i].first >= written)
          continue;
        if (region_writes[i].first > looked_up && region_writes[i].last < written && !region_writes[i].unsure)
          return 1;
        result = 2;
      end
      return result;
    endfunction

    function void region_settle(bit [7:0] p);
      if (!region.pending[p])
        return;
      region.pending[p] = 1'b0;
      region.value[p] = region.alternative[p];
      zbt.settle_region(p, region.value[p]);
      foreach (region_writes[i])
        if (region_writes[i].last > cycle + 100000)
          region_writes[i].last = cycle;
    endfunction

    function void settle_all();
      for (int p = 0; p < 256; p++)
        region_settle(p[7:0]);
    endfunction

    // training accepted at edge x; racy when the stream may look up what it changes
    function void train(bit [111:0] data, int x, bit racy);
      pc_t           pc;
      pc_t           target;
      bit [2:0]      kind;
      bit [1:0]      op;
      bit [3:0]      hints;
      training_log_t log;
      bit            surely;

      pc = data[45:0];
      target = data[91:46];
      kind = data[94:92];
      op = data[96:95];
      hints = data[100:97];
      surely = !flush_pending;
      log.cycle = x;
      log.sent = 1'b0;
      log.region_written = 1'b0;

      if (op[1] || data[111:101] != 0 || !ctl_train) begin
        bump(CNT_TRAIN_DROPPED, surely);
        for (int h = 0; h < 4; h++)
          if (hints[h])
            high[CNT_HINT_MISPREDICT + h]++;
        count("train_dropped");
        return;
      end

      for (int h = 0; h < 4; h++)
        if (hints[h])
          bump(counter_t'(CNT_HINT_MISPREDICT + h), 1'b1);
      bump(CNT_TRAINED, surely);
      log.sent = surely;

      if (debug)
        $display("model %0d: training %h racy %0d", x, data, racy);
      if (op == 2'd0) begin
        bit [7:0]  p;
        bit [33:0] bits;
        p = region_pointer_of(target);
        bits = target[45:12];
        log.pointer = p;
        log.previous = region.value[p];
        log.previous_known = region.known[p] && !region.ambiguous(p);
        if (region.pending[p])
          error("bench: two rewrites of one region pointer in flight");
        if (racy && (!region.known[p] || region.value[p] != bits || region.maybe[p])) begin
          region.alternative[p] = bits;
          region.pending[p] = region.known[p];
          if (!region.known[p])
            region.value[p] = bits;
          region.known[p] = 1'b1;
          region.maybe[p] = 1'b0;
          bump(CNT_REGION_WRITES, 1'b1);
          zbt.clear_region(p, 1'b1);
          region_interval(x, x + 1000000, 1'b0);
          count("region_write_racy");
        end else if (!region.known[p] || (region.maybe[p] ? (region.value[p] != bits && region.alternative[p] != bits)
                                                           : region.value[p] != bits)) begin
          region.value[p] = bits;
          region.known[p] = 1'b1;
          region.maybe[p] = 1'b0;
          bump(CNT_REGION_WRITES, surely);
          zbt.clear_region(p, 1'b0);
          region_interval(x, x + TRAIN_SETTLE, 1'b0);
          log.region_written = 1'b1;
          count("region_write");
        end else if (region.maybe[p]) begin
          region.value[p] = bits;
          region.maybe[p] = 1'b0;
          bump(CNT_REGION_WRITES, 1'b0);
          zbt.clear_region(p, 1'b1);
          region_interval(x, x + TRAIN_SETTLE, 1'b1);
        end else
          count("region_kept");
        bank[bank_of(pc)].train(x, 1'b0, pc, kind, p, target[11:0]);
        count("train_update");
      end else begin
        bank[bank_of(pc)].train(x, 1'b1, pc, kind, 8'd0, 12'd0);
        count("train_remove");
      end
      trainings.push_back(log);
      while (trainings.size() > 16)
        void'(trainings.pop_front());
    endfunction

    // windows

    function issue_t lookup(pc_t start, int at);
      issue_t r;
      int i;
      r = no_issue;
      r.valid = 1'b1;
      r.lookup_cycle = at;
      r.count = 1;
      r.option[0].window = sequential_window(start);
      r.option[0].entry = -1;
      if (!ctl_predictor || !ctl_zbt)
        return r;
      i = zbt.find(start);
      if (i < 0)
        return r;
      r.count = zbt.entry[i].count;
      for (int k = 0; k < zbt.entry[i].count; k++) begin
        r.option[k].entry = i;
        r.option[k].possibility = k;
        r.option[k].zbt_hit = zbt.entry[i].present[k];
        r.option[k].window = zbt.entry[i].present[k] ? zbt.entry[i].window[k] : sequential_window(start);
      end
      return r;
    endfunction

    function void expand(bit [7:0] p, bit [11:0] target_lo, output int choices, output pc_t first, output pc_t second);
      first = {region.value[p], target_lo};
      second = {region.alternative[p], target_lo};
      choices = region.ambiguous(p) ? 2 : 1;
      if (!region.known[p])
        error($sformatf("a bank line names region entry %0d, which no training wrote", p));
    endfunction

    function int find_alive(int c);
      foreach (flight[i]) begin
        int r;
        r = flight[i] % RECORDS;
        if (record[r].cycle == c && !record[r].squashed && !record[r].reported)
          return r;
      end
      return -1;
    endfunction

    function block_decision_t decide_block(result_t res, descriptor_t issued, bit [2:0] entry);
      block_decision_t d;
      d.taken = 1'b0;
      if (res.l1_hit) begin
        d.level = 1;
        d.bank = predict(res.l1_line, entry);
        d.agree = d.bank == issued;
      end else if (res.l2_checked) begin
        d.level = 2;
        d.bank = res.l2_hit ? predict(res.l2_line, entry) : fall_through();
        d.agree = d.bank == issued;
      end else begin
        d.level = 0;
        d.bank = issued;
        d.agree = 1'b1;
      end
      return d;
    endfunction

    function decision_t decide(int r);
      return decide_results(r, record[r].result[0], record[r].result[1]);
    endfunction

    function decision_t decide_results(int r, result_t result_a, result_t result_b);
      decision_t d;
      bit both_first;
      d.decision[0] = decide_block(result_a, record[r].window.a, record[r].window.start[2:0]);
      d.decision[1] = decide_block(result_b, record[r].window.b, record[r].window.middle[2:0]);
      both_first = d.decision[0].level == 1 && d.decision[1].level == 1;
      d.redirect = 1'b0;
      d.block = 1'b0;
      d.port = both_first ? 1 : 2;
      if (!d.decision[0].agree) begin
        d.redirect = 1'b1;
        d.port = d.decision[0].level == 1 ? 1 : 2;
      end else if (!d.decision[1].agree) begin
        d.redirect = 1'b1;
        d.block = 1'b1;
      end
      return d;
    endfunction

    function region_read_t region_read(int r, int k, block_decision_t bd);
      region_read_t x;
      pc_t          pc;
      pc = k == 0 ? record[r].window.start : record[r].window.middle;
      x.valid = 1'b1;
      x.bank = bank_of(pc);
      x.set = l1_set_of(pc);
      x.way = record[r].result[k].l1_way;
      x.lookup = k;
      x.slot = bd.bank.slot;
      x.region = bd.bank.region;
      return x;
    endfunction

    function void cover_region(region_read_t x);
      bit [7:0] ones;
      bit [7:0] zeros;
      ones = region_ones[x.bank][x.set][x.way][x.lookup][x.slot];
      zeros = region_zeros[x.bank][x.set][x.way][x.lookup][x.slot];
      region_ones[x.bank][x.set][x.way][x.lookup][x.slot] = ones | x.region;
      region_zeros[x.bank][x.set][x.way][x.lookup][x.slot] = zeros | ~x.region;
    endfunction

    function void cover_decision(int r, decision_t d);
      block_decision_t a;
      block_decision_t b;
      a = d.decision[0];
      b = d.decision[1];
      if (!d.redirect)
        count($sformatf("chk%0d_agree", d.port));
      else if (d.block)
        count($sformatf("chk%0d_redirect_b", d.port));
      else
        count($sformatf("chk%0d_redirect_a", d.port));
      if (d.redirect && !d.block && a.level == 1 && b.level == 2 && !record[r].result[1].l1_hit &&
          record[r].result[1].l2_hit)
        count("a_first_redirect_b_second_hit");
      if (d.redirect && !d.block && a.level == 2 && b.level == 1 && !b.agree)
        count("a_second_redirect_b_first_disagrees");
      if (a.level == 0 && b.level != 0)
        count("a_unchecked_b_decided");
      if (a.level == 0 || b.level == 0)
        count("unchecked_keeps_prediction");
      if (d.redirect && record[r].zbt_hit)
        count("redirect_of_table_window");

      if (!record[r].loose && d.decision[0].level == 1 && record[r].result[0].l1_replaced) begin
        pc_t pc;
        pc = record[r].window.start;
        replaced_read[bank_of(pc)][l1_set_of(pc)][record[r].result[0].l1_way]++;
        count("first_level_read_before_replacement");
      end

      // an agreement compares the region pointer of each taken block
      if (!record[r].loose && !d.redirect)
        for (int k = 0; k < 2; k++)
          if (d.decision[k].level == 1 && d.decision[k].bank.taken)
            cover_region(region_read(r, k, d.decision[k]));
    endfunction

    function void act(int r, decision_t d, int x);
      block_decision_t bd;
      pc_t             start;
      pc_t             target [2];
      int              n;
      issue_t          corrected;

      foreach (flight[i]) begin
        int k;
        k = flight[i] % RECORDS;
        if (record[k].cycle > record[r].cycle && !record[k].squashed && !record[k].reported) begin
          record[k].squashed = 1'b1;
          count("squashed_by_redirect");
        end
      end

      // the corrected window restarts at the window's start and is the
      // table entry that the redirect writes
      bd = d.decision[d.block];
      start = record[r].window.start;
      n = 1;
      target[0] = d.block ? next_block(record[r].window.middle) : next_block(start);
      target[1] = target[0];
      if (bd.bank.taken)
        expand(bd.bank.region, bd.bank.target_lo, n, target[0], target[1]);

      corrected = no_issue;
      corrected.valid = 1'b1;
      corrected.count = n;
      corrected.lookup_cycle = x;
      corrected.corrected = 1'b1;
      // the corrected target shows the redirecting line's region pointer
      if (!record[r].loose && bd.level == 1 && bd.bank.taken)
        corrected.source = region_read(r, d.block, bd);
      table_write = no_write;
      table_write.valid = 1'b1;
      table_write.cycle = x;
      table_write.seq = record[r].seq;
      table_write.lookup_cycle = record[r].lookup_cycle;
      table_write.count = n;
      table_write.chosen = n == 1 ? 0 : -1;
      for (int k = 0; k < n; k++) begin
        window_t w;
        w = record[r].window;
        if (d.block) begin
          w.b = bd.bank;
          w.next = target[k];
        end else begin
          w.a = bd.bank;
          w.middle = target[k];
          w.b = fall_through();
          w.next = next_block(target[k]);
        end
        corrected.option[k].window = w;
        corrected.option[k].entry = -1;
        corrected.option[k].region_choice = k;
        table_write.table_window[k] = w;
      end
      issue = corrected;
      if (debug && bd.bank.taken)
        $display("model %0d: redirect reads region %0d pending %0d maybe %0d choices %0d", x, bd.bank.region,
                 region.pending[bd.bank.region], region.maybe[bd.bank.region], n);
      cover_decision(r, d);
      if (n > 1)
        count("redirect_region_ambiguous");
    endfunction

    function void apply_table_write(bit front_end_same_cycle);
      table_write_t t;
      int           drop;
      bit           unsure;
      t = table_write_last;
      if (!t.valid)
        return;
      if (!ctl_zbt || sweeping(t.cycle) || t.cycle <= sweep_end) begin
        count("table_write_blocked");
        return;
      end
      drop = region_drop(t.lookup_cycle, t.cycle);
      if (drop == 1) begin
        count("table_write_dropped_region");
        return;
      end
      // a redirect reported in the cycle of a front-end redirect was reported
      // before it takes effect, so its table write stands
      unsure = drop == 2;
      if (front_end_same_cycle)
        count("table_write_front_end_same_cycle");
      if (t.chosen < 0) begin
        zbt.lost = 1'b1;
        zbt.lost_reason = "a table write from a region read that no transfer showed";
        t.chosen = 0;
      end
      // the entry that a write before F takes follows the table as it was
      // before the flush, whose pointer F then returns to 0
      if (flush_pending) begin
        if (zbt_before.valid_count() == ZBT_ENTRIES && zbt_before.find(t.table_window[t.chosen].start) < 0)
          count("table_replacement_before_flush");
        zbt.write_before_flush(t.table_window[t.chosen], zbt_before.place(t.table_window[t.chosen]));
        if (zbt_before.lost) begin
          zbt.lost = 1'b1;
          zbt.lost_reason = zbt_before.lost_reason;
          zbt_before.lost = 1'b0;
        end
      end else
        zbt.write(t.table_window[t.chosen], unsure);
      if (debug)
        $display("model %0d: table write %h a %0d/%0d b %0d/%0d unsure %0d entries %0d pointer %0d", cycle,
                 t.table_window[t.chosen].start, t.table_window[t.chosen].a.taken, t.table_window[t.chosen].a.exit_offset,
                 t.table_window[t.chosen].b.taken, t.table_window[t.chosen].b.exit_offset, unsure, zbt.valid_count(),
                 zbt.pointer);
      count("table_write");
    endfunction

    // a hit seen while a flush or a region rewrite is pending shows the
    // entry was there at the look-up, not that it stays
    function void keep_open(int i, int k);
      bit open;
      zbt.resolve(i, k);
      if (!zbt.entry[i].used)
        return;
      open = flush_pending;
      for (int p = 0; p < 256; p++)
        if (region.pending[p] && names_region(zbt.entry[i].window[0], p[7:0]))
          open = 1'b1;
      if (open)
        zbt.add_possibility(i, 1'b0, zbt.entry[i].window[0]);
    endfunction

    function void transfer(int c);
      window_record_t rec;
      option_t        o;
      request_t       unused;
      o = issue.option[issue.chosen];
      rec = no_record;
      rec.seq = next_seq;
      rec.cycle = c;
      rec.id = next_id;
      rec.window = o.window;
      rec.zbt_hit = o.zbt_hit;
      rec.lookup_cycle = issue.lookup_cycle;
      rec.predictor = ctl_predictor;
      rec.loose = flush_pending || c <= loose_until;
      record[next_seq % RECORDS] = rec;
      flight.push_back(next_seq);
      next_seq++;
      next_id++;
      bump(CNT_WINDOWS, 1'b1);
      if (o.zbt_hit)
        bump(CNT_ZBT_HITS, 1'b1);
      if (o.entry >= 0)
        keep_open(o.entry, o.possibility);
      if (issue.corrected && issue.source.valid)
        cover_region(issue.source);
      if (issue.corrected && table_write.valid && table_write.chosen < 0 && table_write.cycle == c)
        table_write.chosen = o.region_choice;
    endfunction

    function void lookups_of(int seq, int b, int block, output request_t q);
      q = '{default: 0};
      if (seq < 0)
        return;
      if (!record[seq % RECORDS].predictor)
        return;
      if (block == 0 && bank_of(record[seq % RECORDS].window.start) == b) begin
        q.valid = 1'b1;
        q.pc = record[seq % RECORDS].window.start;
      end
      if (block == 1 && bank_of(record[seq % RECORDS].window.middle) == b) begin
        q.valid = 1'b1;
        q.pc = record[seq % RECORDS].window.middle;
      end
      q.seq = seq;
      q.block = block;
    endfunction

    function void store_result(request_t q);
      if (q.valid && record[q.seq % RECORDS].seq == q.seq)
        record[q.seq % RECORDS].result[q.block] = q.result;
    endfunction

    function void check_report(int p, observed_t o);
      report_t e;
      e = expect_report[p];
      if (e.kind == 2 && record[e.seq % RECORDS].squashed)
        e.kind = 0;
      if (e.kind == 0 && o.chk_valid[p])
        error($sformatf("win_chk%0d reports id %0d, none expected", p + 1, o.chk_id[p]));
      if (e.kind == 1) begin
        if (!o.chk_valid[p])
          error($sformatf("win_chk%0d missing the report of id %0d", p + 1, e.id));
        else if (o.chk_id[p] != e.id || o.chk_redirect[p] != e.redirect || o.chk_block[p] != e.block)
          error($sformatf("win_chk%0d id %0d redirect %0d block %0d, expected id %0d redirect %0d block %0d",
                          p + 1, o.chk_id[p], o.chk_redirect[p], o.chk_block[p], e.id, e.redirect, e.block));
      end
      if (e.kind != 2)
        return;
      if (!o.chk_valid[p]) begin
        if (e.mandatory)
          error($sformatf("win_chk%0d missing the report of id %0d", p + 1, e.id));
        return;
      end
      if (o.chk_id[p] != e.id) begin
        error($sformatf("win_chk%0d reports id %0d, expected id %0d", p + 1, o.chk_id[p], e.id));
        return;
      end
      record[e.seq % RECORDS].reported = 1'b1;
      if (!o.chk_redirect[p]) begin
        if (o.chk_block[p])
          error($sformatf("win_chk%0d agrees with block 1", p + 1));
        bump(CNT_AGREED, 1'b1);
        count(p == 0 ? "loose_agree_first" : "loose_agree_second");
      end else if (e.normal.redirect && e.normal.block == o.chk_block[p]) begin
        // the level that decides may differ while the first level races a
        // training or a flush
        bump(p == 0 ? CNT_REDIRECTS_L1 : CNT_REDIRECTS_L2, 1'b1);
        count("loose_redirect");
        act(e.seq % RECORDS, e.normal, cycle);
      end else if (e.has_stale && e.stale.redirect && e.stale.block == o.chk_block[p]) begin
        // the lookup hit the line that a training in flight invalidates later
        bump(p == 0 ? CNT_REDIRECTS_L1 : CNT_REDIRECTS_L2, 1'b1);
        count("loose_redirect_stale_line");
        act(e.seq % RECORDS, e.stale, cycle);
      end else
        error($sformatf("win_chk%0d redirects id %0d at block %0d, expected agreement%s", p + 1, e.id,
                        o.chk_block[p], e.normal.redirect ? $sformatf(" or block %0d on win_chk%0d", e.normal.block,
                        e.normal.port) : ""));
    endfunction

    // compare the outputs of the cycle that ended with what was expected of it
    function void check(observed_t o, bit judge);
      if (!judged || !judge)
        return;
      check_report(1, o);
      check_report(0, o);
      if (o.chk_valid[0] && o.chk_valid[1])
        count("both_ports_one_cycle");
      if (o.win_valid != expect_valid)
        error($sformatf("win_valid %0d, expected %0d", o.win_valid, expect_valid));
      if (expect_valid && o.win_valid) begin
        int match;
        match = -1;
        for (int k = 0; k < issue.count; k++)
          if (match < 0 && o.win_pc == issue.option[k].window.start &&
              o.win_a_end == issue.option[k].window.a.exit_offset &&
              o.win_mid_pc == issue.option[k].window.middle &&
              o.win_b_end == issue.option[k].window.b.exit_offset &&
              o.win_next_pc == issue.option[k].window.next &&
              o.win_zbt_hit == issue.option[k].zbt_hit)
            match = k;
        if (match < 0) begin
          error($sformatf("window id %0d: pc %h a_end %0d mid %h b_end %0d next %h zbt %0d", o.win_id, o.win_pc,
                          o.win_a_end, o.win_mid_pc, o.win_b_end, o.win_next_pc, o.win_zbt_hit));
          error($sformatf("  expected %s", window_text(issue.option[0].window, issue.option[0].zbt_hit)));
          if (issue.count > 1)
            error($sformatf("  or %s", window_text(issue.option[1].window, issue.option[1].zbt_hit)));
          match = 0;
        end else if (issue.count > 1)
          count("window_adopted");
        issue.chosen = match;
        if (o.win_id != expect_id)
          error($sformatf("win_id %0d, expected %0d", o.win_id, expect_id));
      end
      if (zbt.lost) begin
        error($sformatf("model: the zero-bubble table can no longer be followed (%s)", zbt.lost_reason));
        zbt.lost = 1'b0;
      end
      for (int b = 0; b < BANKS; b++) begin
        foreach (bank[b].errors[i])
          error(bank[b].errors[i]);
        bank[b].errors.delete();
      end
    endfunction

    function report_t definite(int r, bit redirect, bit block);
      report_t e;
      e.kind = 1;
      e.seq = record[r].seq;
      e.id = record[r].id;
      e.redirect = redirect;
      e.block = block;
      record[r].reported = 1'b1;
      return e;
    endfunction

    function report_t loose(int r, bit mandatory);
      report_t e;
      e = no_report;
      e.kind = 2;
      e.seq = record[r].seq;
      e.id = record[r].id;
      e.mandatory = mandatory;
      if (record[r].predictor) begin
        result_t results [2];
        e.normal = decide(r);
        results = record[r].result;
        for (int k = 0; k < 2; k++)
          if (results[k].l1_stale_hit) begin
            results[k].l1_hit = 1'b1;
            results[k].l1_line = results[k].l1_stale_line;
            e.has_stale = 1'b1;
          end
        if (e.has_stale)
          e.stale = decide_results(r, results[0], results[1]);
      end else
        e.normal.port = 1;
      return e;
    endfunction

    function void reports(int x);
      int        r7;
      int        r6;
      decision_t d;
      expect_report[0] = no_report;
      expect_report[1] = no_report;
      table_write = no_write;

      r7 = find_alive(x - 7);
      if (r7 >= 0) begin
        if (forced(r7, x)) begin
          expect_report[1] = definite(r7, 1'b0, 1'b0);
          bump(CNT_AGREED, 1'b1);
          count("flush_agrees_second");
        end else if (record[r7].loose) begin
          expect_report[1] = loose(r7, 1'b1);
          count("loose_on_second");
        end else if (record[r7].predictor) begin
          d = decide(r7);
          if (d.port == 2) begin
            expect_report[1] = definite(r7, d.redirect, d.block);
            if (d.redirect) begin
              bump(CNT_REDIRECTS_L2, 1'b1);
              if (find_alive(x - 6) >= 0)
                count("second_redirect_squashes_first");
              act(r7, d, x);
            end else begin
              bump(CNT_AGREED, 1'b1);
              cover_decision(r7, d);
            end
          end
        end
      end

      r6 = find_alive(x - 6);
      if (r6 >= 0) begin
        if (forced(r6, x)) begin
          expect_report[0] = definite(r6, 1'b0, 1'b0);
          bump(CNT_AGREED, 1'b1);
          d = decide(r6);
          count(record[r6].predictor && d.redirect ? "flush_agrees_instead_of_redirect" : "flush_agrees_first");
        end else if (record[r6].loose)
          expect_report[0] = loose(r6, 1'b0);
        else if (!record[r6].predictor) begin
          expect_report[0] = definite(r6, 1'b0, 1'b0);
          bump(CNT_AGREED, 1'b1);
          count("predictor_off_report");
        end else begin
          d = decide(r6);
          if (d.port == 1) begin
            expect_report[0] = definite(r6, d.redirect, d.block);
            if (expect_report[1].kind != 0)
              count(d.redirect ? "second_agrees_first_redirects" : "both_agree_one_cycle");
            if (d.redirect) begin
              bump(CNT_REDIRECTS_L1, 1'b1);
              act(r6, d, x);
            end else begin
              bump(CNT_AGREED, 1'b1);
              cover_decision(r6, d);
            end
          end
        end
      end

      while (flight.size() > 0 && record[flight[0] % RECORDS].cycle < x - 8)
        void'(flight.pop_front());
    endfunction

    // advance to edge x = cycle + 1 with the inputs of the cycle that ended
    function void advance(bit rst_n, bit fe_ready, bit fe_redirect, pc_t fe_pc, bit trn_fire, bit [111:0] trn_data,
                          bit trn_racy);
      int x;
      bit transferred;
      bit redirect_in;
      int seq;

      x = cycle + 1;
      transferred = expect_valid && !in_reset;
      redirect_in = fe_redirect;

      if (!in_reset) begin
        if (transferred)
          transfer(cycle);
        load_front.valid = 1'b0;
        load_next.valid = 1'b0;
        if (fe_redirect_previous)
          load_front = lookup(fe_pc_previous, cycle);
        if (transferred)
          load_next = lookup(record[(next_seq - 1) % RECORDS].window.next, cycle);
        table_write_last = table_write;
        apply_table_write(fe_redirect);
        if (trn_fire)
          train(trn_data, x, trn_racy);
      end

      cycle = x;
      if (!rst_n) begin
        core_reset(x);
        return;
      end

      // pins sampled while in reset are not acted on
      if (in_reset) begin
        in_reset = 1'b0;
        reset_release = x;
        for (int b = 0; b < BANKS; b++)
          bank[b].start_sweep(x + RESET_SWEEP_START);
        sweep_end = x + RESET_SWEEP_START + L2_SETS - 1;
        fe_redirect_previous = 1'b0;
        redirect_in = 1'b0;
      end

      if (redirect_in)
        foreach (flight[i])
          if (!record[flight[i] % RECORDS].reported && !record[flight[i] % RECORDS].squashed) begin
            record[flight[i] % RECORDS].squashed = 1'b1;
            count("squashed_by_front_end");
          end

      seq = transferred ? next_seq - 1 : -1;
      for (int b = 0; b < BANKS; b++) begin
        request_t q0;
        request_t q1;
        lookups_of(seq, b, 0, q0);
        lookups_of(seq, b, 1, q1);
        bank[b].edge_step(x, q0, q1, ctl_l2);
        for (int k = 0; k < 2; k++) begin
          store_result(bank[b].old[k]);
          store_result(bank[b].now[k]);
        end
      end

      reports(x);

      if (fe_redirect_previous)
        issue = load_front;
      else if (table_write.valid)
        count("redirect_loaded");
      else if (transferred)
        issue = load_next;
      issue.chosen = 0;

      expect_valid = issue.valid && fe_ready && !redirect_in;
      expect_id = next_id;
      if (expect_valid && table_write.valid)
        count("corrected_window_same_cycle");
      fe_redirect_previous = redirect_in;
      fe_pc_previous = fe_pc;
    endfunction
  endclass

endpackage
