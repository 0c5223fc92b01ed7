package cmu_model_pkg;

  localparam int PORTS = 32;
  localparam int PARTS = 4;
  localparam int CLASSES = 8;
  localparam int QMAX = 8;
  localparam int SOURCES = 4096;
  localparam int WORDS = 128;

  // EVENT FIELDS
  function automatic bit [11:0] ev_source(bit [63:0] ev);
    return ev[11:0];
  endfunction

  function automatic bit [2:0] ev_class(bit [63:0] ev);
    return ev[14:12];
  endfunction

  function automatic bit [23:0] ev_latency(bit [63:0] ev);
    return ev[38:15];
  endfunction

  function automatic bit [19:0] ev_depth(bit [63:0] ev);
    return ev[58:39];
  endfunction

  function automatic bit [4:0] ev_ingress(bit [63:0] ev);
    return ev[63:59];
  endfunction

  function automatic bit [63:0] make_event(bit [11:0] source, bit [2:0] cls, bit [23:0] latency,
                                           bit [19:0] depth, bit [4:0] ingress);
    return {ingress, depth, latency, cls, source};
  endfunction

  function automatic int hist_bin(int unsigned latency);
    int bin = 0;
    while (bin < 15 && (latency >> bin) != 0)
      bin++;
    return bin;
  endfunction

  function automatic int hist_word(bit [63:0] ev);
    return {ev_class(ev), 4'(hist_bin(ev_latency(ev)))};
  endfunction

  // CONFIGURATION OF THE PACING PATH
  class pace_cfg;
    int        queues;
    bit [2:0]  qmap    [PARTS][CLASSES];
    bit [19:0] l1_on   [PARTS][QMAX];
    bit [19:0] l1_off  [PARTS][QMAX];
    bit [19:0] l2_on   [PARTS][QMAX];
    bit [19:0] l2_off  [PARTS][QMAX];
    bit [2:0]  weight  [PARTS][QMAX];
    bit [9:0]  rate    [PARTS][3][4];
    bit [8:0]  glb_on  [CLASSES][3];
    bit [8:0]  glb_off [CLASSES][3];

    function new(int queues);
      this.queues = queues;
      set_defaults();
    endfunction

    function void set_defaults();
      for (int p = 0; p < PARTS; p++) begin
        for (int c = 0; c < CLASSES; c++)
          qmap[p][c] = 3'((c < queues) ? c : queues - 1);
        for (int q = 0; q < QMAX; q++) begin
          l1_on[p][q] = 20'hFFFFF;
          l1_off[p][q] = 20'hFFFFF;
          l2_on[p][q] = 20'hFFFFF;
          l2_off[p][q] = 20'hFFFFF;
          weight[p][q] = 3'd4;
        end
        for (int v = 0; v < 3; v++)
          for (int g = 0; g < 4; g++)
            rate[p][v][g] = 10'h300;
      end
      for (int c = 0; c < CLASSES; c++)
        for (int n = 0; n < 3; n++) begin
          glb_on[c][n] = 9'h1FF;
          glb_off[c][n] = 9'h1FF;
        end
    endfunction

    function pace_cfg copy();
      pace_cfg other = new(queues);
      other.qmap = qmap;
      other.l1_on = l1_on;
      other.l1_off = l1_off;
      other.l2_on = l2_on;
      other.l2_off = l2_off;
      other.weight = weight;
      other.rate = rate;
      other.glb_on = glb_on;
      other.glb_off = glb_off;
      return other;
    endfunction

    function bit same(pace_cfg other);
      if (other == this)
        return 1;
      return qmap == other.qmap && l1_on == other.l1_on && l1_off == other.l1_off &&
             l2_on == other.l2_on && l2_off == other.l2_off && weight == other.weight &&
             rate == other.rate && glb_on == other.glb_on && glb_off == other.glb_off;
    endfunction

    function int queue_of(int p, int c);
      return (qmap[p][c] >= queues) ? queues - 1 : int'(qmap[p][c]);
    endfunction

    // Returns 1 when the address belongs to the pacing path.
    function bit write_part(int p, bit [11:0] a, bit [31:0] d);
      int q;
      if (a == 12'h001) begin
        for (int c = 0; c < CLASSES; c++)
          qmap[p][c] = d[3*c +: 3];
        return 1;
      end
      if (a >= 12'h010 && a < 12'h050) begin
        q = (a - 12'h010) >> 3;
        if (q >= queues)
          return 1;
        case (a[2:0])
          3'd0: l1_on[p][q] = d[19:0];
          3'd1: l1_off[p][q] = d[19:0];
          3'd2: l2_on[p][q] = d[19:0];
          3'd3: l2_off[p][q] = d[19:0];
          3'd4: weight[p][q] = d[2:0];
          default: return 0;
        endcase
        return 1;
      end
      if (a >= 12'h050 && a < 12'h05C) begin
        rate[p][(a - 12'h050) >> 2][a[1:0]] = d[9:0];
        return 1;
      end
      return 0;
    endfunction

    function bit write_top(bit [11:0] a, bit [31:0] d);
      if (a >= 12'h010 && a < 12'h028) begin
        glb_on[a[2:0]][(a - 12'h010) >> 3] = d[8:0];
        glb_off[a[2:0]][(a - 12'h010) >> 3] = d[24:16];
        return 1;
      end
      return 0;
    endfunction
  endclass

  typedef struct {
    int        port;
    bit [11:0] source;
    bit [2:0]  cls;
    bit [4:0]  ingress;
    bit [1:0]  level;
  } candidate_t;

  // ESTIMATORS, DETECTORS, SUMMARIES, GLOBAL LEVELS AND PACERS
  class pace_model;
    pace_cfg    cfg;
    // working copy of cfg, read by step
    int         queues;
    int         qsel       [PARTS][CLASSES];
    bit [19:0]  l1_on      [PARTS][QMAX];
    bit [19:0]  l1_off     [PARTS][QMAX];
    bit [19:0]  l2_on      [PARTS][QMAX];
    bit [19:0]  l2_off     [PARTS][QMAX];
    bit [2:0]   weight     [PARTS][QMAX];
    bit [9:0]   rate       [PARTS][3][4];
    bit [8:0]   glb_on     [CLASSES][3];
    bit [8:0]   glb_off    [CLASSES][3];
    bit         applied;              // the pending write is in force
    longint     applied_at;
    bit         in_reset;
    bit         ev_valid   [PORTS];
    bit [63:0]  ev_data    [PORTS];
    bit [26:0]  acc        [PORTS][QMAX];
    bit [19:0]  avg        [PORTS][QMAX];   // acc >> w as of the last sample
    bit [1:0]   level      [PORTS][QMAX];
    bit [6:0]   part_count [PARTS][CLASSES];
    bit [6:0]   top_count  [PARTS][CLASSES];
    bit [1:0]   glb        [CLASSES];
    bit [1:0]   glb_in     [PARTS][CLASSES];
    bit [9:0]   rate_q     [PORTS][QMAX];
    bit [7:0]   bucket     [PORTS][QMAX];
    bit [2:0]   pointer    [PORTS][QMAX];
    bit [15:0]  credit     [PORTS];
    candidate_t cands[$];

    function new(pace_cfg cfg);
      load(cfg);
      clear_state();
    endfunction

    function void load(pace_cfg c);
      cfg = c;
      queues = c.queues;
      for (int p = 0; p < PARTS; p++)
        for (int k = 0; k < CLASSES; k++)
          qsel[p][k] = c.queue_of(p, k);
      l1_on = c.l1_on;
      l1_off = c.l1_off;
      l2_on = c.l2_on;
      l2_off = c.l2_off;
      weight = c.weight;
      rate = c.rate;
      glb_on = c.glb_on;
      glb_off = c.glb_off;
    endfunction

    function void clear_state();
      for (int k = 0; k < PORTS; k++) begin
        ev_valid[k] = 0;
        ev_data[k] = '0;
        credit[k] = '0;
        for (int q = 0; q < QMAX; q++) begin
          acc[k][q] = '0;
          avg[k][q] = '0;
          level[k][q] = '0;
          rate_q[k][q] = '0;
          bucket[k][q] = '0;
          pointer[k][q] = '0;
        end
      end
      for (int p = 0; p < PARTS; p++)
        for (int c = 0; c < CLASSES; c++) begin
          part_count[p][c] = '0;
          top_count[p][c] = '0;
          glb_in[p][c] = '0;
        end
      for (int c = 0; c < CLASSES; c++)
        glb[c] = '0;
      cands.delete();
    endfunction

    function pace_model copy();
      pace_model other = new(cfg);
      other.applied = applied;
      other.applied_at = applied_at;
      other.in_reset = in_reset;
      other.ev_valid = ev_valid;
      other.ev_data = ev_data;
      other.acc = acc;
      other.avg = avg;
      other.level = level;
      other.part_count = part_count;
      other.top_count = top_count;
      other.glb = glb;
      other.glb_in = glb_in;
      other.rate_q = rate_q;
      other.bucket = bucket;
      other.pointer = pointer;
      other.credit = credit;
      return other;
    endfunction

    // Loops run to a variable bound so that the compiler does not unroll them into one expression.
    function bit same(pace_model other);
      int ports = PORTS;
      int parts = PARTS;
      int classes = CLASSES;
      if (applied != other.applied || in_reset != other.in_reset || !cfg.same(other.cfg))
        return 0;
      for (int k = 0; k < ports; k++) begin
        if (ev_valid[k] != other.ev_valid[k] || ev_data[k] != other.ev_data[k] ||
            credit[k] != other.credit[k])
          return 0;
        for (int q = 0; q < queues; q++)
          if (acc[k][q] != other.acc[k][q] || avg[k][q] != other.avg[k][q] || level[k][q] != other.level[k][q] ||
              rate_q[k][q] != other.rate_q[k][q] || bucket[k][q] != other.bucket[k][q] ||
              pointer[k][q] != other.pointer[k][q])
            return 0;
      end
      for (int p = 0; p < parts; p++)
        for (int c = 0; c < classes; c++)
          if (part_count[p][c] != other.part_count[p][c] || top_count[p][c] != other.top_count[p][c] ||
              glb_in[p][c] != other.glb_in[p][c])
            return 0;
      for (int c = 0; c < classes; c++)
        if (glb[c] != other.glb[c])
          return 0;
      return 1;
    endfunction

    function bit [19:0] average(int k, int q);
      return avg[k][q];
    endfunction

    static function bit [6:0] level_weight(bit [1:0] v);
      return (v == 2) ? 7'd8 : (v == 1) ? 7'd1 : 7'd0;
    endfunction

    // One clk_core edge with the pins' events.
    function void step(bit [31:0] valid, bit [2047:0] data);
      int        q;
      int        p;
      int        units;
      int        s;
      int        c;
      int        sum;
      bit [1:0]  gmax [PARTS][QMAX];
      bit [19:0] a;
      bit [1:0]  v;
      candidate_t cand;

      cands.delete();
      if (in_reset) begin
        clear_state();
        return;
      end

      // pacers and credit words
      for (int k = 0; k < PORTS; k++) begin
        p = k / 8;
        credit[k] = '0;
        for (q = 0; q < queues; q++) begin
          s = int'(bucket[k][q]) + int'(rate_q[k][q]);
          units = s >> 8;
          if (units > 3)
            units = 3;
          s = s - 256 * units;
          bucket[k][q] = 8'((s > 255) ? 255 : s);
          if (units > 0) begin
            for (int i = 0; i < CLASSES; i++) begin
              c = (int'(pointer[k][q]) + i) % CLASSES;
              if (qsel[p][c] == q) begin
                credit[k][2*c +: 2] = 2'(units);
                pointer[k][q] = 3'((c + 1) % CLASSES);
                break;
              end
            end
          end
        end
      end

      // rate choice from level and registered global level
      for (p = 0; p < PARTS; p++) begin
        for (q = 0; q < QMAX; q++)
          gmax[p][q] = 0;
        for (c = 0; c < CLASSES; c++) begin
          q = qsel[p][c];
          if (glb_in[p][c] > gmax[p][q])
            gmax[p][q] = glb_in[p][c];
        end
      end
      for (int k = 0; k < PORTS; k++)
        for (q = 0; q < queues; q++)
          rate_q[k][q] = rate[k / 8][level[k][q]][gmax[k / 8][q]];

      // global levels and the top's registered counts
      glb_in[0] = glb;
      glb_in[1] = glb;
      glb_in[2] = glb;
      glb_in[3] = glb;
      for (c = 0; c < CLASSES; c++) begin
        sum = 0;
        for (p = 0; p < PARTS; p++)
          sum += int'(top_count[p][c]);
        v = glb[c];
        if (sum >= int'(glb_on[c][2]) || (v == 3 && sum >= int'(glb_off[c][2])))
          glb[c] = 3;
        else if (sum >= int'(glb_on[c][1]) || (v >= 2 && sum >= int'(glb_off[c][1])))
          glb[c] = 2;
        else if (sum >= int'(glb_on[c][0]) || (v >= 1 && sum >= int'(glb_off[c][0])))
          glb[c] = 1;
        else
          glb[c] = 0;
      end
      top_count = part_count;

      // partition counts
      for (p = 0; p < PARTS; p++)
        for (c = 0; c < CLASSES; c++) begin
          q = qsel[p][c];
          part_count[p][c] = '0;
          for (int l = 0; l < 8; l++)
            part_count[p][c] += level_weight(level[8*p + l][q]);
        end

      // report candidates see the level before the sample is applied
      for (int k = 0; k < PORTS; k++)
        if (ev_valid[k]) begin
          q = qsel[k / 8][ev_class(ev_data[k])];
          if (level[k][q] != 0) begin
            cand.port = k;
            cand.source = ev_source(ev_data[k]);
            cand.cls = ev_class(ev_data[k]);
            cand.ingress = ev_ingress(ev_data[k]);
            cand.level = level[k][q];
            cands.push_back(cand);
          end
        end

      // detectors
      for (int k = 0; k < PORTS; k++) begin
        p = k / 8;
        for (q = 0; q < queues; q++) begin
          a = avg[k][q];
          v = level[k][q];
          if (a >= l2_on[p][q] || (v == 2 && a >= l2_off[p][q]))
            level[k][q] = 2;
          else if (a >= l1_on[p][q] || (v >= 1 && a >= l1_off[p][q]))
            level[k][q] = 1;
          else
            level[k][q] = 0;
        end
      end

      // averages
      for (int k = 0; k < PORTS; k++)
        if (ev_valid[k]) begin
          q = qsel[k / 8][ev_class(ev_data[k])];
          acc[k][q] = acc[k][q] + 27'(ev_depth(ev_data[k])) - (acc[k][q] >> weight[k / 8][q]);
          avg[k][q] = 20'(acc[k][q] >> weight[k / 8][q]);
        end

      // ingest
      for (int k = 0; k < PORTS; k++) begin
        ev_valid[k] = valid[k];
        ev_data[k] = data[64*k +: 64];
      end
    endfunction
  endclass

  // HISTOGRAMS
  // A word whose contents are uncertain after a clear or a release from reset keeps a range:
  // lo counts the events known to be in it, hi also those that the window lets through.
  typedef struct {
    longint    cyc;
    int        port;
    int        word;
    bit [23:0] latency;
    bit        in_lo;
  } hist_event_t;

  class hist_model;
    longint      lo_cnt [PORTS][WORDS];
    longint      lo_sum [PORTS][WORDS];
    longint      hi_cnt [PORTS][WORDS];
    longint      hi_sum [PORTS][WORDS];
    bit          open   [PORTS];
    bit          touched [PORTS][WORDS];
    hist_event_t recent[$];
    longint      events;

    function new();
      reset_all();
    endfunction

    function void reset_port(int k);
      for (int w = 0; w < WORDS; w++) begin
        lo_cnt[k][w] = 0;
        lo_sum[k][w] = 0;
        hi_cnt[k][w] = 0;
        hi_sum[k][w] = 0;
      end
    endfunction

    function void reset_all();
      for (int k = 0; k < PORTS; k++) begin
        reset_port(k);
        open[k] = 0;
      end
      recent.delete();
    endfunction

    // Events that arrive while the unit is held are kept only for a later window.
    function void add(longint cyc, int k, bit [63:0] ev, bit counted);
      hist_event_t h;
      h.cyc = cyc;
      h.port = k;
      h.word = hist_word(ev);
      h.latency = ev_latency(ev);
      h.in_lo = counted && !open[k];
      recent.push_back(h);
      while (recent.size() > 0 && recent[0].cyc < cyc - 48)
        void'(recent.pop_front());
      if (!counted)
        return;
      hi_cnt[k][h.word] += 1;
      hi_sum[k][h.word] += longint'(h.latency);
      if (h.in_lo) begin
        lo_cnt[k][h.word] += 1;
        lo_sum[k][h.word] += longint'(h.latency);
      end
      touched[k][h.word] = 1;
      events++;
    endfunction

    // Counting restarts at an unknown cycle at or after from_cyc.
    function void window_begin(int k, longint from_cyc);
      reset_port(k);
      open[k] = 1;
      foreach (recent[i])
        if (recent[i].port == k) begin
          recent[i].in_lo = 0;
          if (recent[i].cyc >= from_cyc) begin
            touched[k][recent[i].word] = 1;
            hi_cnt[k][recent[i].word] += 1;
            hi_sum[k][recent[i].word] += longint'(recent[i].latency);
          end
        end
    endfunction

    function void window_end(int k);
      open[k] = 0;
    endfunction

    // The lower bound as it stood at cycle cyc.
    function longint lo_at(int k, int w, bit half, longint cyc);
      longint value = half ? lo_sum[k][w] : lo_cnt[k][w];
      foreach (recent[i])
        if (recent[i].port == k && recent[i].word == w && recent[i].in_lo && recent[i].cyc > cyc)
          value -= half ? longint'(recent[i].latency) : 1;
      return value;
    endfunction

    function longint hi_now(int k, int w, bit half);
      return half ? hi_sum[k][w] : hi_cnt[k][w];
    endfunction

    function bit exact(int k, int w);
      return !open[k] && lo_cnt[k][w] == hi_cnt[k][w] && lo_sum[k][w] == hi_sum[k][w];
    endfunction
  endclass

  // SOURCE TABLE AND THROTTLE MESSAGES
  class table_model;
    bit [7:0]  rate      [SOURCES];
    bit [14:0] last_thr  [SOURCES];
    bit [14:0] last_rep  [SOURCES];
    bit        held      [SOURCES];
    bit [7:0]  seq;
    longint    throttles;
    longint    releases;
    longint    cand_cyc [bit [21:0]];    // {source, class, ingress, level} to its last cycle
    longint    first_cand [SOURCES];
    longint    first_msg  [SOURCES];
    int        raised     [SOURCES];     // release messages since initialization
    int        last_raised = -1;
    bit        check_reports = 1;

    function new();
      init();
    endfunction

    function void init();
      for (int s = 0; s < SOURCES; s++) begin
        rate[s] = 8'd255;
        last_thr[s] = '0;
        last_rep[s] = '0;
        held[s] = 0;
        first_cand[s] = -1;
        first_msg[s] = -1;
        raised[s] = 0;
      end
      seq = '0;
      cand_cyc.delete();
    endfunction

    function void candidate(candidate_t c, longint cyc);
      cand_cyc[{c.source, c.cls, c.ingress, c.level}] = cyc;
      if (first_cand[c.source] < 0)
        first_cand[c.source] = cyc;
    endfunction

    // Applies one delivered message in the order of the stream and returns what is wrong with it.
    // The report tick of a suppressed decision is not visible, so the quiet time is checked
    // against the model's tick, which can only be older.
    static function int lowered(bit [7:0] rate, bit [1:0] lvl, bit [23:0] rate_step);
      int value = int'(rate) - int'(lvl == 2 ? rate_step[15:8] : rate_step[7:0]);
      if (value < 0)
        value = 0;
      if (value < int'(rate_step[23:16]))
        value = int'(rate_step[23:16]);
      return value;
    endfunction

    // While a write to the top configuration may or may not be in force, the second set of
    // values (ending _alt) is also accepted.
    function string apply(bit [127:0] m, longint cyc, int now_tick, int holdoff, int quiet,
                          bit [23:0] rate_step, bit [7:0] rate_up, bit sweep_on,
                          int holdoff_alt, int quiet_alt, bit [23:0] rate_step_alt, bit [7:0] rate_up_alt,
                          bit sweep_alt);
      bit [11:0] s = m[11:0];
      bit [2:0]  cls = m[14:12];
      bit        release_kind = m[15];
      bit [7:0]  new_rate = m[23:16];
      bit [7:0]  old_rate = m[31:24];
      bit [1:0]  lvl = m[33:32];
      bit [4:0]  ingress = m[38:34];
      bit [14:0] tick = m[53:39];
      bit [7:0]  number = m[61:54];
      int        expect_rate;
      int        expect_alt;
      int        age;
      string     err = "";

      if (m[127:62] != '0)
        err = {err, " upper bits not zero"};
      if (number != seq)
        err = {err, $sformatf(" sequence %0d, expected %0d", number, seq)};
      seq = number + 8'd1;
      age = (now_tick - int'(tick)) & 16'h7FFF;
      if (age > 16'h4000 - 2)
        err = {err, $sformatf(" tick %0d is ahead of %0d", tick, now_tick)};
      if (old_rate != rate[s])
        err = {err, $sformatf(" previous rate %0d, table holds %0d", old_rate, rate[s])};

      if (!release_kind) begin
        if (lvl == 0 || lvl == 3)
          err = {err, $sformatf(" report level %0d", lvl)};
        else begin
          if (!check_reports)
            ;
          else if (!cand_cyc.exists({s, cls, ingress, lvl}))
            err = {err, " no event made this report"};
          else if (cand_cyc[{s, cls, ingress, lvl}] > cyc)
            err = {err, " report younger than message"};
          expect_rate = lowered(rate[s], lvl, rate_step);
          expect_alt = lowered(rate[s], lvl, rate_step_alt);
          if (int'(new_rate) != expect_rate && int'(new_rate) != expect_alt)
            err = {err, $sformatf(" new rate %0d, expected %0d", new_rate, expect_rate)};
          if (held[s] && ((int'(tick) - int'(last_thr[s])) & 16'h7FFF) < (holdoff < holdoff_alt ? holdoff : holdoff_alt))
            err = {err, $sformatf(" sent inside the hold-off (last %0d)", last_thr[s])};
        end
        rate[s] = new_rate;
        last_thr[s] = tick;
        last_rep[s] = tick;
        held[s] = 1;
        throttles++;
        if (first_msg[s] < 0)
          first_msg[s] = cyc;
      end else begin
        if (cls != 0 || lvl != 0 || ingress != 0)
          err = {err, " release with class, level or port set"};
        if (!sweep_on && !sweep_alt)
          err = {err, " release with the sweep off"};
        if (rate[s] == 8'd255)
          err = {err, " release of an unthrottled source"};
        expect_rate = int'(rate[s]) + int'(rate_up);
        if (expect_rate > 255)
          expect_rate = 255;
        expect_alt = int'(rate[s]) + int'(rate_up_alt);
        if (expect_alt > 255)
          expect_alt = 255;
        if (int'(new_rate) != expect_rate && int'(new_rate) != expect_alt)
          err = {err, $sformatf(" raised rate %0d, expected %0d", new_rate, expect_rate)};
        if (((int'(tick) - int'(last_rep[s])) & 16'h7FFF) < (quiet < quiet_alt ? quiet : quiet_alt))
          err = {err, $sformatf(" raised before the quiet time (last %0d)", last_rep[s])};
        rate[s] = new_rate;
        last_rep[s] = tick;
        releases++;
        raised[s]++;
        last_raised = s;
      end
      return err;
    endfunction
  endclass

endpackage
