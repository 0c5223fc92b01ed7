module genil_cmu_tb;
  import cmu_model_pkg::*;

  localparam int       Q = cmu_pkg::QUEUES_PER_PORT;
  localparam bit [5:0] NODE = 6'd5;
  localparam int       RING_BOUND = 40;         // clk_ring cycles from a request's head to its response
  localparam int       REPORT_BOUND = 160;      // core cycles from a source's first report to its message
  localparam int       MAX_HYPS = 128;

  // CLOCKS AND RESETS
  real  core_period = 0.709;
  logic clk_core = 0;
  logic clk_ring = 0;
  logic tck = 0;
  logic rst_core_n = 0;
  logic rst_ring_n = 0;
  logic trst_n = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.113;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.37;
    forever #2.0 clk_ring = ~clk_ring;
  end

  initial begin
    #3.11;
    forever #10.0 tck = ~tck;
  end

  // DESIGN
  logic [31:0]   port_evt_valid = '0;
  logic [2047:0] port_evt_data = '0;
  logic [511:0]  port_credit;
  logic          thr_valid;
  logic          thr_ready = 1'b1;
  logic [127:0]  thr_data;
  logic          ring_in_valid = 1'b0;
  logic          ring_in_head = 1'b0;
  logic [31:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic          ring_out_head;
  logic [31:0]   ring_out_data;
  logic          tap_tms = 1'b1;
  logic          tap_tdi = 1'b0;
  logic          tap_tdo;
  logic [71:0]   scan_out;

  genil_cmu dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .port_evt_valid (port_evt_valid),
    .port_evt_data  (port_evt_data),
    .port_credit    (port_credit),
    .thr_valid      (thr_valid),
    .thr_ready      (thr_ready),
    .thr_data       (thr_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_head   (ring_in_head),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_head  (ring_out_head),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_in        (72'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // PIN DRIVERS
  // Tests set these and module processes drive the pins. Verilator wakes neither the design's
  // combinational logic nor an @(signal) process for a write from a class task, so a TMS written
  // there reached the TAP's next-state logic one tck edge late.
  bit   rst_core_set = 0;
  bit   rst_ring_set = 0;
  bit   trst_set = 0;
  bit   tms_set = 1;
  bit   tdi_set = 0;
  event resets_changed;
  int   ring_awake = 0;                 // clk_ring rising edges since rst_ring_n rose

  always @(resets_changed) begin
    rst_core_n = rst_core_set;
    rst_ring_n = rst_ring_set;
    trst_n = trst_set;
  end

  always @(negedge tck) begin
    tap_tms = tms_set;
    tap_tdi = tdi_set;
  end

  always @(posedge clk_ring)
    ring_awake = rst_ring_n ? ring_awake + 1 : 0;

  // RESULTS
  string  test_name = "workload";
  int     errors = 0;
  longint cyc = 0;                      // clk_core rising edges
  longint rcyc = 0;                     // clk_ring rising edges

  always @(posedge clk_core)
    cyc++;

  always @(posedge clk_ring)
    rcyc++;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40)
      $display("ERROR [%s] cycle %0d: %s", test_name, cyc, msg);
  endfunction

  function automatic void note(string msg);
    $display("[%s] cycle %0d: %s", test_name, cyc, msg);
  endfunction

  // MODELS
  pace_cfg    cfg_now;
  hist_model  hist;
  table_model tbl;
  pace_model  hyps[$];

  localparam int PACE_OFF = 0;
  localparam int PACE_LIVE = 1;
  localparam int PACE_ZERO = 2;
  localparam int PACE_FIRST = 3;

  typedef struct {
    longint        cyc;
    bit [31:0]     valid;
    bit [2047:0]   data;
    bit [511:0]    credit;
  } pace_rec_t;

  int        pace_state = PACE_OFF;
  bit        pace_write = 0;            // a write to the pacing path is in flight
  pace_cfg   pace_write_cfg;
  int        zero_run = 0;
  longint    zero_start = 0;
  pace_rec_t pace_hist[$];
  longint    release_cyc = 0;           // first credit word after the last release
  int        releases_seen = 0;
  bit        release_is_bist = 0;
  longint    credit_checked = 0;
  int        max_hyps_seen = 1;
  bit        pace_failed = 0;           // report the first credit mismatch only

  // Top configuration as written, for the message checks.
  int        holdoff;
  int        quiet;
  bit        sweep_on;
  bit [23:0] rate_step;
  bit [7:0]  rate_up;
  bit [15:0] log_period [PARTS];
  longint    tick_base = 0;
  int        holdoff_alt;
  int        quiet_alt;
  bit        sweep_alt;
  bit [23:0] rate_step_alt;
  bit [7:0]  rate_up_alt;
  longint    alt_until = -1;

  function automatic void top_alt_clear();
    holdoff_alt = holdoff;
    quiet_alt = quiet;
    sweep_alt = sweep_on;
    rate_step_alt = rate_step;
    rate_up_alt = rate_up;
    alt_until = -1;
  endfunction

  function automatic void shadow_reset();
    cfg_now = new(Q);
    holdoff = 64;
    quiet = 1024;
    sweep_on = 1;
    rate_step = 24'h104020;
    rate_up = 8'h20;
    for (int p = 0; p < PARTS; p++)
      log_period[p] = '0;
    top_alt_clear();
  endfunction

  function automatic void pace_restart();
    pace_state = PACE_ZERO;
    tbl.check_reports = 0;
    zero_run = 0;
    pace_write = 0;
    hyps.delete();
    pace_hist.delete();
  endfunction

  function automatic void dedupe();
    pace_model kept[$];
    bit        dup;
    foreach (hyps[i]) begin
      dup = 0;
      foreach (kept[j])
        if (kept[j].same(hyps[i])) begin
          dup = 1;
          break;
        end
      if (!dup)
        kept.push_back(hyps[i]);
    end
    hyps = kept;
    if (hyps.size() > max_hyps_seen)
      max_hyps_seen = hyps.size();
  endfunction

  function automatic string credit_diff(pace_model h, bit [511:0] credit);
    for (int k = 0; k < PORTS; k++)
      if (h.credit[k] != credit[16*k +: 16])
        return $sformatf("port %0d credit %04h, model %04h", k, credit[16*k +: 16], h.credit[k]);
    return "";
  endfunction

  // Called at the release from reset or BIST, at the first credit word that is not zero.
  function automatic void on_release();
    for (int k = 0; k < PORTS; k++)
      hist.window_begin(k, release_cyc - 12);
    hist_ignore = 0;
    hist_close_at = release_cyc + 4;
    tbl.init();
    tbl.check_reports = !pace_failed;
    // The tick and the table walk start when BIST ends, and the first credit word can lag that
    // by a few cycles.
    if (bist_quiet) begin
      tick_base = release_cyc - 8;
      walk_end = release_cyc + 2040;
    end
    messages = 0;
    msg_throttles = 0;
    msg_releases = 0;
    releases_seen++;
  endfunction

  function automatic void pace_resync();
    pace_model h;
    bit        ok;
    for (longint r = cyc - 10; r <= cyc; r++) begin
      if (r < zero_start)
        continue;
      h = new(cfg_now);
      ok = 1;
      foreach (pace_hist[i])
        if (pace_hist[i].cyc >= r) begin
          h.step(pace_hist[i].valid, pace_hist[i].data);
          if (credit_diff(h, pace_hist[i].credit) != "") begin
            ok = 0;
            break;
          end
        end
      if (ok)
        hyps.push_back(h);
    end
    if (hyps.size() == 0) begin
      fail($sformatf("credit words after the release fit no release cycle (%s)",
                     credit_diff(h, pace_hist[pace_hist.size() - 1].credit)));
      pace_state = PACE_OFF;
      return;
    end
    dedupe();
    pace_state = PACE_LIVE;
    release_cyc = cyc;
    on_release();
  endfunction

  function automatic void pace_check(bit [31:0] valid, bit [2047:0] data, bit [511:0] credit);
    pace_rec_t r;
    pace_model kept[$];
    pace_model h;
    int        n;
    string     why;

    if (pace_state != PACE_LIVE) begin
      r.cyc = cyc;
      r.valid = valid;
      r.data = data;
      r.credit = credit;
      pace_hist.push_back(r);
      if (pace_hist.size() > 24)
        void'(pace_hist.pop_front());
      if (pace_state == PACE_ZERO) begin
        if (credit == '0) begin
          if (zero_run == 0)
            zero_start = cyc;
          zero_run++;
          if (zero_run >= 3)
            pace_state = PACE_FIRST;
        end else
          zero_run = 0;
      end else if (pace_state == PACE_FIRST && credit != '0)
        pace_resync();
      return;
    end

    // a write may take effect at this edge
    if (pace_write) begin
      n = hyps.size();
      for (int i = 0; i < n; i++)
        if (!hyps[i].applied) begin
          h = hyps[i].copy();
          h.load(pace_write_cfg);
          h.applied = 1;
          h.applied_at = cyc;
          hyps.push_back(h);
        end
    end

    foreach (hyps[i]) begin
      hyps[i].step(valid, data);
      if (credit_diff(hyps[i], credit) == "")
        kept.push_back(hyps[i]);
    end
    recent_credit.push_back(credit);
    if (recent_credit.size() > 12)
      void'(recent_credit.pop_front());
    if (kept.size() == 0) begin
      why = credit_diff(hyps[0], credit);
      if (!pace_failed) begin
        fail($sformatf("credit word differs from the model: %s", why));
        pace_dump(hyps[0], why);
      end
      pace_failed = 1;
      tbl.check_reports = 0;
      kept.push_back(hyps[0]);
    end
    hyps = kept;
    credit_checked++;
    if (hyps.size() > 1)
      dedupe();
    if (hyps.size() > MAX_HYPS)
      hyps = hyps[0:MAX_HYPS-1];
    foreach (hyps[i])
      foreach (hyps[i].cands[j])
        tbl.candidate(hyps[i].cands[j], cyc);
  endfunction

  bit [511:0] recent_credit[$];

  function automatic void pace_dump(pace_model h, string why);
    int k;
    void'($sscanf(why, "port %d", k));
    foreach (recent_credit[i])
      $display("  design credit of port %0d, %0d cycles back: %04h", k, recent_credit.size() - 1 - i,
               recent_credit[i][16*k +: 16]);
    for (int q = 0; q < Q; q++)
      $display("  model queue %0d: average %0d level %0d rate %03h bucket %0d pointer %0d", q, h.average(k, q),
               h.level[k][q], h.rate_q[k][q], h.bucket[k][q], h.pointer[k][q]);
  endfunction

  function automatic void pace_write_end(bit took);
    pace_model kept[$];
    if (pace_state != PACE_LIVE || !pace_write) begin
      pace_write = 0;
      return;
    end
    foreach (hyps[i])
      if (hyps[i].applied == took) begin
        hyps[i].applied = 0;
        kept.push_back(hyps[i]);
      end
    pace_write = 0;
    if (ring_trace)
      foreach (kept[i])
        $display("write window closed at %0d: hypothesis applied at %0d", cyc, kept[i].applied_at);
    if (kept.size() == 0) begin
      fail("no cycle of the register write fits the credit words");
      pace_state = PACE_OFF;
      return;
    end
    hyps = kept;
    dedupe();
  endfunction

  // TRAFFIC
  localparam int PAT_OFF = 0;
  localparam int PAT_RAND = 1;                  // any word of the port's set
  localparam int PAT_REPEAT = 2;                // runs on one word
  localparam int PAT_IL2 = 3;                   // two words in turn
  localparam int PAT_IL3 = 4;                   // three words in turn

  int        tr_kind    [PORTS];
  int        tr_pct     [PORTS];
  int        tr_nset    [PORTS];
  bit [2:0]  set_cls    [PORTS][6];
  int        set_bin    [PORTS][6];
  int        tr_index   [PORTS];
  int        tr_run     [PORTS];
  int        tr_gap     [PORTS];            // an idle cycle every tr_gap cycles, 0 for none
  int        depth_lo   [PORTS];
  int        depth_hi   [PORTS];
  int        depth_walk [PORTS];
  bit        depth_steady;                      // depth fixed per port and class
  int        steady     [PORTS][CLASSES];
  bit [11:0] src_lo     [PORTS];
  bit [11:0] src_hi     [PORTS];
  bit [63:0] tr_once    [PORTS][$];
  bit        tr_hold = 1;
  bit        hist_ignore = 1;
  longint    hist_close_at = -1;
  longint    events_sent = 0;
  longint    traffic_cycles = 0;
  bit        all_valid_run = 1;

  function automatic void traffic_defaults();
    for (int k = 0; k < PORTS; k++) begin
      tr_kind[k] = PAT_RAND;
      tr_pct[k] = 100;
      tr_nset[k] = 6;
      for (int i = 0; i < 6; i++) begin
        set_cls[k][i] = 3'((k + 3 * (i % 3)) % CLASSES);
        set_bin[k][i] = (i < 3) ? (1 + (k + i) % 8) : (8 + (k + 2 * i) % 8);
      end
      tr_index[k] = 0;
      tr_run[k] = 0;
      tr_gap[k] = 0;
      depth_lo[k] = 0;
      depth_hi[k] = 1000;
      depth_walk[k] = 0;
      src_lo[k] = 12'(64 * k);
      src_hi[k] = 12'(64 * k + 63);
      for (int c = 0; c < CLASSES; c++)
        steady[k][c] = 0;
    end
    depth_steady = 0;
  endfunction

  function automatic bit [23:0] latency_in_bin(int bin);
    if (bin == 0)
      return '0;
    if (bin == 15)
      return 24'(32'h4000 + $urandom_range(32'hFFBFFF));
    return 24'((1 << (bin - 1)) + $urandom_range((1 << (bin - 1)) - 1));
  endfunction

  function automatic bit gen_event(int k, output bit [63:0] ev);
    int        i;
    int        depth;
    bit [2:0]  cls;
    bit [11:0] source;
    ev = '0;
    if (tr_once[k].size() > 0) begin
      ev = tr_once[k].pop_front();
      return 1;
    end
    if (tr_hold || tr_kind[k] == PAT_OFF || (tr_gap[k] > 0 && cyc % tr_gap[k] == 0) ||
        $urandom_range(99) >= tr_pct[k])
      return 0;
    case (tr_kind[k])
      PAT_REPEAT: begin
        if (tr_run[k] == 0) begin
          tr_index[k] = $urandom_range(tr_nset[k] - 1);
          tr_run[k] = 1 + $urandom_range(7);
        end
        tr_run[k]--;
        i = tr_index[k];
      end
      PAT_IL2: begin
        tr_index[k] = (tr_index[k] + 1) % 2;
        i = tr_index[k];
      end
      PAT_IL3: begin
        tr_index[k] = (tr_index[k] + 1) % 3;
        i = tr_index[k];
      end
      default:
        i = $urandom_range(tr_nset[k] - 1);
    endcase
    cls = set_cls[k][i];
    if (depth_steady)
      depth = steady[k][cls];
    else if (depth_walk[k] > 0) begin
      depth = depth_lo[k] + depth_walk[k];
      depth_walk[k] += int'($urandom_range(8)) - 4;
      if (depth_walk[k] < 1)
        depth_walk[k] = 1;
      if (depth_lo[k] + depth_walk[k] > depth_hi[k])
        depth_walk[k] = depth_hi[k] - depth_lo[k];
    end else
      depth = depth_lo[k] + $urandom_range(depth_hi[k] - depth_lo[k]);
    source = 12'(src_lo[k] + $urandom_range(src_hi[k] - src_lo[k]));
    ev = make_event(source, cls, latency_in_bin(set_bin[k][i]), 20'(depth), 5'($urandom_range(31)));
    return 1;
  endfunction

  // CORE SIDE: CHECK AT THE FALLING EDGE, THEN DRIVE THE NEXT EDGE'S INPUTS
  int        thr_ready_pct = 100;
  bit        thr_prev_stall = 0;
  bit [127:0] thr_prev_data;
  bit        bist_quiet = 0;              // BIST is known to run
  bit        done_seen = 0;               // the test port has read BIST done
  longint    walk_end = -1;               // no message before this cycle
  bit        tick_tight = 0;              // messages must carry a tick at most two behind
  longint    core_reset_at = -1;
  longint    messages = 0;
  longint    msg_throttles = 0;
  longint    msg_releases = 0;
  longint    first_valid_cyc = -1;        // first cycle of thr_valid after arm_valid_watch
  bit        valid_watch = 0;
  int        credit_watch_port = -1;
  int        credit_watch_class = 0;
  int        credit_watch_value = 0;
  longint    credit_watch_cyc = -1;
  int        mark_port = -1;              // the next single event of this port is timed
  longint    mark_cyc = -1;               // the edge that sampled it

  function automatic int now_tick();
    return int'(((cyc - tick_base) / 16) & 32'h7FFF);
  endfunction

  function automatic void core_check();
    string err;
    bit    take;

    if (hist_close_at >= 0 && cyc >= hist_close_at) begin
      for (int k = 0; k < PORTS; k++)
        hist.window_end(k);
      hist_close_at = -1;
    end

    pace_check(port_evt_valid, port_evt_data, port_credit);

    // quiet outputs in reset and BIST
    if (!rst_core_n && core_reset_at >= 0 && cyc > core_reset_at + 8) begin
      if (port_credit != '0)
        fail("credit words not zero in core reset");
      if (thr_valid)
        fail("thr_valid high in core reset");
    end
    if (thr_valid && ((bist_quiet && pace_state == PACE_FIRST) || cyc < walk_end))
      fail("thr_valid high while BIST runs or the source table is initialized");

    if (credit_watch_port >= 0 && credit_watch_cyc < 0 &&
        port_credit[16*credit_watch_port + 2*credit_watch_class +: 2] == 2'(credit_watch_value))
      credit_watch_cyc = cyc;
    if (valid_watch && first_valid_cyc < 0 && thr_valid)
      first_valid_cyc = cyc;

    // throttle stream
    // rst_core_set rather than the pin, which its process may drive later in this time step
    if (thr_prev_stall && rst_core_set) begin
      if (!thr_valid)
        fail("thr_valid dropped before the message was taken");
      else if (thr_data != thr_prev_data)
        fail("thr_data changed while thr_ready was low");
    end
    thr_ready = ($urandom_range(99) < thr_ready_pct);
    take = thr_valid && thr_ready && rst_core_set;
    thr_prev_stall = thr_valid && !thr_ready && rst_core_set;
    thr_prev_data = thr_data;
    if (take) begin
      messages++;
      if (thr_data[15])
        msg_releases++;
      else
        msg_throttles++;
      if (msg_trace)
        $display("message %0d: source %0d kind %0d rate %0d to %0d level %0d tick %0d (now %0d) sequence %0d",
                 cyc, thr_data[11:0], thr_data[15], thr_data[31:24], thr_data[23:16], thr_data[33:32],
                 thr_data[53:39], now_tick(), thr_data[61:54]);
      if (alt_until >= 0 && cyc > alt_until)
        top_alt_clear();
      if (tick_tight && ((now_tick() - int'(thr_data[53:39])) & 16'h7FFF) > 2)
        fail($sformatf("message tick %0d, %0d now", thr_data[53:39], now_tick()));
      err = tbl.apply(thr_data, cyc, now_tick(), holdoff, quiet, rate_step, rate_up, sweep_on, holdoff_alt,
                      quiet_alt, rate_step_alt, rate_up_alt, sweep_alt);
      if (err != "")
        fail($sformatf("message %032h:%s", thr_data, err));
    end
  endfunction

  function automatic void core_drive();
    bit [31:0]   valid = '0;
    bit [2047:0] data = '0;
    bit [63:0]   ev;
    bit          once;
    for (int k = 0; k < PORTS; k++) begin
      once = tr_once[k].size() > 0;
      if (gen_event(k, ev)) begin
        if (once && k == mark_port) begin
          mark_cyc = cyc + 1;
          mark_port = -1;
        end
        valid[k] = 1;
        data[64*k +: 64] = ev;
        hist.add(cyc + 1, k, ev, !hist_ignore);
        events_sent++;
      end
    end
    if (!tr_hold) begin
      traffic_cycles++;
      if (valid != '1)
        all_valid_run = 0;
    end
    port_evt_valid = valid;
    port_evt_data = data;
  endfunction

  always @(negedge clk_core) begin
    core_check();
    core_drive();
  end

  // REGISTER RING
  typedef struct {
    bit        head;
    bit [31:0] data;
    longint    rcyc;
  } ring_word_t;

  typedef struct {
    bit        active;
    bit        sent;
    bit        write;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit [5:0]  tag;
    bit        done;
    bit [1:0]  status;
    bit [31:0] rdata;
    bit        returned;                  // came back unchanged because the node was busy
    bit        answered;                  // response or returned head seen
    bit        lost;
    longint    sent_rcyc;
    longint    sent_cyc;
    longint    done_rcyc;
  } ring_req_t;

  ring_req_t  slot [2];
  ring_word_t fwd_expect[$];
  ring_word_t tx_words[$];
  bit         tx_forward[$];
  int         rsp_slot = -1;              // slot whose data word is due
  bit         rsp_data_due = 0;
  bit         fwd_data_due = 0;
  bit [5:0]   next_tag = 0;
  bit         foreign_on = 0;
  int         foreign_gap = 1;
  int         idle_run = 0;
  longint     foreign_sent = 0;
  longint     foreign_seen = 0;
  longint     dropped_sent = 0;           // words sent while the node was in reset
  int         ring_max_delay = 0;
  int         ring_max_rsp = 0;
  bit         ring_trace = 0;
  bit         msg_trace = 0;

  function automatic bit [31:0] request_head(bit write, bit [15:0] addr, bit [5:0] tag);
    return {1'b0, NODE, write, 2'b00, tag, addr};
  endfunction

  function automatic bit two_words(bit [31:0] head);
    return head[31] != head[24];          // write request or read response
  endfunction

  function automatic void ring_monitor();
    ring_word_t w;
    int         delay;
    bit         matched;

    if (!rst_ring_n) begin
      if (ring_out_valid && rcyc > 1)
        fail("ring_out_valid high in ring reset");
      for (int s = 0; s < 2; s++)
        if (slot[s].active && slot[s].sent && !slot[s].done) begin
          slot[s].lost = 1;
          slot[s].done = 1;
        end
      fwd_expect.delete();
      rsp_data_due = 0;
      fwd_data_due = 0;
      return;
    end

    // the head is sampled at the rising edge after the one counted in sent_rcyc
    for (int s = 0; s < 2; s++)
      if (slot[s].active && slot[s].sent && !slot[s].done && !slot[s].answered &&
          rcyc - slot[s].sent_rcyc - 1 > RING_BOUND) begin
        fail($sformatf("no response to %s of %04h within %0d ring cycles",
                       slot[s].write ? "write" : "read", slot[s].addr, RING_BOUND));
        slot[s].lost = 1;
        slot[s].done = 1;
      end

    if (!ring_out_valid) begin
      if (rsp_data_due)
        fail("read response without its data word");
      if (fwd_data_due)
        fail("forwarded packet split");
      rsp_data_due = 0;
      fwd_data_due = 0;
      return;
    end

    w.head = ring_out_head;
    w.data = ring_out_data;
    if (ring_trace)
      $display("ring %0d out head=%0d %08h", rcyc, w.head, w.data);
    if (rsp_data_due) begin
      rsp_data_due = 0;
      if (w.head)
        fail("response split by another packet");
      else begin
        slot[rsp_slot].rdata = w.data;
        slot[rsp_slot].done = 1;
        slot[rsp_slot].done_rcyc = rcyc;
      end
      return;
    end

    if (fwd_expect.size() > 0 && fwd_expect[0].head == w.head && fwd_expect[0].data == w.data) begin
      if (fwd_data_due == w.head)
        fail("forwarded packet split");
      delay = int'(rcyc - fwd_expect[0].rcyc);
      if (delay > ring_max_delay)
        ring_max_delay = delay;
      if (delay < 1 || delay > 3)
        fail($sformatf("forwarded word %08h delayed %0d ring cycles", w.data, delay));
      void'(fwd_expect.pop_front());
      fwd_data_due = w.head && two_words(w.data);
      foreign_seen++;
      return;
    end
    if (fwd_data_due)
      fail("forwarded packet split");
    fwd_data_due = 0;

    matched = 0;
    if (w.head)
      for (int s = 0; s < 2; s++)
        if (slot[s].active && slot[s].sent && !slot[s].done && w.data[21:16] == slot[s].tag) begin
          if (w.data == request_head(slot[s].write, slot[s].addr, slot[s].tag)) begin
            matched = 1;
            slot[s].returned = 1;
            slot[s].answered = 1;
            if (slot[s].write) begin
              rsp_slot = s;
              rsp_data_due = 1;
            end else begin
              slot[s].done = 1;
              slot[s].done_rcyc = rcyc;
            end
          end else if (w.data[31] && w.data[30:25] == NODE) begin
            matched = 1;
            if (w.data[24] != slot[s].write || w.data[15:0] != slot[s].addr)
              fail($sformatf("response %08h does not copy its request", w.data));
            slot[s].status = w.data[23:22];
            slot[s].answered = 1;
            if (w.data[23:22] == 2'd3)
              fail($sformatf("response %08h with status 3", w.data));
            if (int'(rcyc - slot[s].sent_rcyc - 1) > ring_max_rsp)
              ring_max_rsp = int'(rcyc - slot[s].sent_rcyc - 1);
            if (!slot[s].write) begin
              rsp_slot = s;
              rsp_data_due = 1;
            end else begin
              slot[s].rdata = '0;
              slot[s].done = 1;
              slot[s].done_rcyc = rcyc;
            end
          end
          if (matched)
            break;
        end
    if (!matched)
      fail($sformatf("unexpected ring word head=%0d %08h", w.head, w.data));
  endfunction

  function automatic void foreign_packet();
    bit [31:0] head;
    bit [5:0]  node;
    int        kind = $urandom_range(3);
    node = 6'($urandom_range(63));
    if (node == NODE && kind < 2)
      node = NODE + 6'd1;
    head = {kind[1], node, kind[0], 2'($urandom_range(2)), 6'(48 + $urandom_range(15)), 16'($urandom)};
    tx_words.push_back('{1'b1, head, 0});
    tx_forward.push_back(1);
    if (two_words(head)) begin
      tx_words.push_back('{1'b0, $urandom, 0});
      tx_forward.push_back(1);
    end
    foreign_sent++;
  endfunction

  function automatic void ring_drive();
    ring_word_t w;
    bit         fwd;
    int         s;

    ring_in_valid = 0;
    ring_in_head = 0;
    ring_in_data = $urandom;

    // Until the third rising edge after the ring reset the node drops every word, so words for
    // the node and for others are sent here and must never come out.
    if (!rst_ring_n || ring_awake < 2) begin
      tx_words.delete();
      tx_forward.delete();
      ring_in_valid = $urandom_range(1);
      ring_in_head = $urandom_range(1);
      if ($urandom_range(1))
        ring_in_data[31:16] = {1'b0, NODE, 1'($urandom_range(1)), 2'b00, 6'(56 + $urandom_range(7))};
      if (ring_in_valid)
        dropped_sent++;
      return;
    end

    if (tx_words.size() == 0) begin
      s = -1;
      for (int i = 0; i < 2; i++)
        if (s < 0 && slot[i].active && !slot[i].sent)
          s = i;
      if (s >= 0) begin
        slot[s].sent = 1;
        slot[s].sent_rcyc = rcyc;
        slot[s].sent_cyc = cyc;
        tx_words.push_back('{1'b1, request_head(slot[s].write, slot[s].addr, slot[s].tag), 0});
        tx_forward.push_back(0);
        if (slot[s].write) begin
          tx_words.push_back('{1'b0, slot[s].wdata, 0});
          tx_forward.push_back(0);
        end
      end else if (foreign_on && idle_run >= foreign_gap)
        foreign_packet();
    end

    if (tx_words.size() == 0) begin
      idle_run++;
      return;
    end
    idle_run = 0;
    w = tx_words.pop_front();
    fwd = tx_forward.pop_front();
    w.rcyc = rcyc;
    ring_in_valid = 1;
    ring_in_head = w.head;
    ring_in_data = w.data;
    if (ring_trace)
      $display("ring %0d in  head=%0d %08h", rcyc, w.head, w.data);
    if (fwd)
      fwd_expect.push_back(w);
  endfunction

  always @(negedge clk_ring) begin
    ring_monitor();
    ring_drive();
  end

  // REGISTER MAP
  localparam int K_ERR = 0;
  localparam int K_RW = 1;
  localparam int K_RO = 2;
  localparam int K_WO = 3;
  localparam int K_ZERO = 4;                  // queue index above Q: reads 0, ignores writes

  function automatic bit [31:0] qmap_reset();
    bit [31:0] v = '0;
    for (int c = 0; c < CLASSES; c++)
      v[3*c +: 3] = 3'((c < Q) ? c : Q - 1);
    return v;
  endfunction

  function automatic int decode(bit [15:0] a, output bit [31:0] mask, output bit [31:0] rstv);
    bit [11:0] l = a[11:0];
    int        q;
    mask = '0;
    rstv = '0;
    if (a < 16'h1000) begin
      case (l)
        12'h000: begin rstv = {24'h434D01, 8'(Q)}; return K_RO; end
        12'h001: return K_RO;
        12'h002: begin mask = 32'h7FFF; rstv = 64; return K_RW; end
        12'h003: begin mask = 32'h7FFF; rstv = 1024; return K_RW; end
        12'h004: begin mask = 32'h1; rstv = 1; return K_RW; end
        12'h005: begin mask = 32'hFFFFFF; rstv = 32'h104020; return K_RW; end
        12'h006: begin mask = 32'hFF; rstv = 32'h20; return K_RW; end
        12'h030, 12'h040, 12'h041, 12'h042: return K_RO;
        default: begin
          if (l >= 12'h010 && l < 12'h028) begin
            mask = 32'h01FF01FF;
            rstv = 32'h01FF01FF;
            return K_RW;
          end
          if (l >= 12'h038 && l < 12'h040)
            return K_RO;
          return K_ERR;
        end
      endcase
    end
    if (a < 16'h5000) begin
      if (l == 12'h000 || l == 12'h004)
        return K_WO;
      if (l == 12'h001) begin
        mask = 32'hFFFFFF;
        rstv = qmap_reset();
        return K_RW;
      end
      if (l == 12'h002) begin
        mask = 32'hFFFF;
        return K_RW;
      end
      if (l == 12'h003 || l == 12'h005)
        return K_RO;
      if (l >= 12'h010 && l < 12'h050) begin
        q = (l - 12'h010) >> 3;
        if (l[2:0] >= 3'd5)
          return K_ERR;
        if (q >= Q)
          return K_ZERO;
        mask = (l[2:0] == 3'd4) ? 32'h7 : 32'hFFFFF;
        rstv = (l[2:0] == 3'd4) ? 32'h4 : 32'hFFFFF;
        return K_RW;
      end
      if (l >= 12'h050 && l < 12'h05C) begin
        mask = 32'h3FF;
        rstv = 32'h300;
        return K_RW;
      end
      if ((l >= 12'h070 && l < 12'h078) || (l >= 12'h080 && l < 12'h0C0) || l >= 12'h400)
        return K_RO;
      return K_ERR;
    end
    if (a >= 16'h8000 && a < 16'hA000)
      return K_RO;
    return K_ERR;
  endfunction

  function automatic bit [31:0] shadow(bit [15:0] a);
    bit [11:0] l = a[11:0];
    int        p = int'(a[15:12]) - 1;
    bit [31:0] v = '0;
    int        q;
    if (a < 16'h1000) begin
      case (l)
        12'h002: return 32'(holdoff);
        12'h003: return 32'(quiet);
        12'h004: return 32'(sweep_on);
        12'h005: return 32'(rate_step);
        12'h006: return 32'(rate_up);
        default: begin
          v[8:0] = cfg_now.glb_on[l[2:0]][(l - 12'h010) >> 3];
          v[24:16] = cfg_now.glb_off[l[2:0]][(l - 12'h010) >> 3];
          return v;
        end
      endcase
    end
    if (l == 12'h001) begin
      for (int c = 0; c < CLASSES; c++)
        v[3*c +: 3] = cfg_now.qmap[p][c];
      return v;
    end
    if (l == 12'h002)
      return 32'(log_period[p]);
    if (l >= 12'h050)
      return 32'(cfg_now.rate[p][(l - 12'h050) >> 2][l[1:0]]);
    q = (l - 12'h010) >> 3;
    case (l[2:0])
      3'd0: return 32'(cfg_now.l1_on[p][q]);
      3'd1: return 32'(cfg_now.l1_off[p][q]);
      3'd2: return 32'(cfg_now.l2_on[p][q]);
      3'd3: return 32'(cfg_now.l2_off[p][q]);
      default: return 32'(cfg_now.weight[p][q]);
    endcase
  endfunction

  function automatic void shadow_write(bit [15:0] a, bit [31:0] d);
    case (a)
      16'h0002: holdoff = int'(d[14:0]);
      16'h0003: quiet = int'(d[14:0]);
      16'h0004: sweep_on = d[0];
      16'h0005: rate_step = d[23:0];
      16'h0006: rate_up = d[7:0];
      default: if (a >= 16'h1000 && a < 16'h5000 && a[11:0] == 12'h002)
        log_period[a[15:12] - 1] = d[15:0];
    endcase
  endfunction

  function automatic bit pacing_address(bit [15:0] a);
    bit [11:0] l = a[11:0];
    if (a < 16'h1000)
      return l >= 12'h010 && l < 12'h028;
    if (a < 16'h5000)
      return l == 12'h001 || (l >= 12'h010 && l < 12'h05C);
    return 0;
  endfunction

  int retries = 0;

  function automatic bit [15:0] part_addr(int p, bit [11:0] l);
    return 16'(16'h1000 * (p + 1) + l);
  endfunction

  function automatic bit [15:0] hist_addr(int k, int w, bit half);
    return part_addr(k / 8, 12'(12'h800 + ((k % 8) << 8) + (w << 1) + half));
  endfunction

  // TEST SEQUENCES
  // Timed tasks are static methods so that each is compiled once and not inlined at every call.
  class bench;

    // CORE CLOCK
    static task core_cycles(int n);
      repeat (n) @(negedge clk_core);
    endtask

    // RING ACCESSES
    static task ring_start(int s, bit write, bit [15:0] addr, bit [31:0] wdata);
      slot[s] = '{default: 0};
      slot[s].write = write;
      slot[s].addr = addr;
      slot[s].wdata = wdata;
      slot[s].tag = next_tag;
      next_tag = (next_tag == 6'd47) ? 6'd0 : next_tag + 6'd1;
      slot[s].active = 1;
    endtask

    static task ring_wait(int s);
      while (!slot[s].done)
        @(negedge clk_ring);
      slot[s].active = 0;
    endtask

    // Raw access. Status 3 means the access was lost in a ring reset.
    static task reg_rw(bit write, bit [15:0] addr, bit [31:0] wdata,
                          output bit [1:0] status, output bit [31:0] rdata);
      ring_start(0, write, addr, wdata);
      ring_wait(0);
      status = slot[0].lost ? 2'd3 : slot[0].status;
      rdata = slot[0].rdata;
      if (slot[0].returned)
        fail($sformatf("request to %04h came back unanswered", addr));
    endtask

    static task reg_write(bit [15:0] addr, bit [31:0] data, int expect_status = 0);
      bit [1:0]  status;
      bit [31:0] rdata;
      pace_cfg   next;
      bit [31:0] mask;
      bit [31:0] rstv;
      int        kind = decode(addr, mask, rstv);
      bit        pacing = pacing_address(addr) && kind == K_RW;
      bit        clear;
      bit [62:0] old_top;

      if (pacing) begin
        next = cfg_now.copy();
        if (addr < 16'h1000)
          void'(next.write_top(addr[11:0], data & mask));
        else
          void'(next.write_part(int'(addr[15:12]) - 1, addr[11:0], data & mask));
        pace_write_cfg = next;
        pace_write = 1;
      end
      clear = addr >= 16'h1000 && addr < 16'h5000 && addr[11:0] == 12'h000;
      // the new value may be in force before the answer arrives, the old one for a while after
      if (addr >= 16'h0002 && addr <= 16'h0006 && kind == K_RW) begin
        old_top = {holdoff[14:0], quiet[14:0], sweep_on, rate_step, rate_up};
        shadow_write(addr, data & mask);
        top_alt_clear();
        {holdoff[14:0], quiet[14:0], sweep_on, rate_step, rate_up} = old_top;
        alt_until = cyc + 1000000;
      end
      if (clear)
        for (int l = 0; l < 8; l++)
          if (data[l])
            hist.window_begin(8 * (int'(addr[15:12]) - 1) + l, cyc - 8);
      reg_rw(1, addr, data, status, rdata);
      if (clear)
        for (int l = 0; l < 8; l++)
          if (data[l])
            hist.window_end(8 * (int'(addr[15:12]) - 1) + l);
      if (pacing) begin
        pace_write_end(status == 0);
        if (status == 0)
          cfg_now = next;
      end
      if (addr >= 16'h0002 && addr <= 16'h0006 && kind == K_RW) begin
        top_alt_clear();
        {holdoff_alt[14:0], quiet_alt[14:0], sweep_alt, rate_step_alt, rate_up_alt} = old_top;
        alt_until = cyc + 400;
      end
      if (status == 0 && kind == K_RW)
        shadow_write(addr, data & mask);
      if (int'(status) != expect_status)
        fail($sformatf("write %04h = %08h answered %0d, expected %0d", addr, data, status, expect_status));
    endtask

    static task reg_read(bit [15:0] addr, output bit [31:0] data, input int max_retry = 40,
                            output bit [1:0] status);
      bit [31:0] rdata;
      for (int i = 0; i <= max_retry; i++) begin
        reg_rw(0, addr, 0, status, rdata);
        data = rdata;
        if (status != 1)
          return;
        retries++;
      end
    endtask

    static task read_ok(bit [15:0] addr, output bit [31:0] data);
      bit [1:0] status;
      reg_read(addr, data, 40, status);
      if (status != 0)
        fail($sformatf("read %04h answered %0d", addr, status));
    endtask

    static task expect_read(bit [15:0] addr, bit [31:0] value, string what = "");
      bit [31:0] data;
      read_ok(addr, data);
      if (data != value)
        fail($sformatf("read %04h %s = %08h, expected %08h", addr, what, data, value));
    endtask

    // Reads one histogram half and checks it against the model's range.
    static task hist_read(int k, int w, bit half, output bit [31:0] value, output bit [1:0] status,
                             input int max_retry = 40);
      longint lo;
      longint hi;
      longint span;
      bit [31:0] rdata;
      bit [31:0] above;                 // modulo 2^32, as the word wraps
      for (int i = 0; i <= max_retry; i++) begin
        lo = hist.lo_at(k, w, half, cyc - 4);
        reg_rw(0, hist_addr(k, w, half), 0, status, rdata);
        if (status != 1)
          break;
        retries++;
      end
      value = rdata;
      if (status != 0)
        return;
      hi = hist.hi_now(k, w, half);
      span = hi - lo;
      above = rdata - 32'(lo);
      if (longint'(above) > span)
        fail($sformatf("port %0d word %0d %s = %0d, model range %0d to %0d", k, w,
                       half ? "sum" : "count", rdata, lo, hi));
    endtask

    // Reads every word that traffic touched and returns the summed counts.
    static task hist_final(int first_port, int last_port, bit sums, output longint total);
      bit [31:0] value;
      bit [1:0]  status;
      total = 0;
      for (int k = first_port; k <= last_port; k++)
        for (int w = 0; w < WORDS; w++)
          if (hist.touched[k][w]) begin
            hist_read(k, w, 0, value, status);
            if (status != 0)
              fail($sformatf("final read of port %0d word %0d answered %0d", k, w, status));
            total += value;
            if (sums) begin
              hist_read(k, w, 1, value, status);
              if (status != 0)
                fail($sformatf("final sum read of port %0d word %0d answered %0d", k, w, status));
            end
          end
    endtask

    // TEST PORT
    // The values are handed over while tck is high, and the falling edge drives them.
    static task tap_step(bit tms, bit tdi, output bit tdo);
      if (!tck)
        @(posedge tck);
      tms_set = tms;
      tdi_set = tdi;
      @(negedge tck);
      @(posedge tck);
      tdo = tap_tdo;
    endtask

    static task tap_idle(int n);
      bit tdo;
      repeat (n)
        tap_step(0, 0, tdo);
    endtask

    static task tap_logic_reset();
      bit tdo;
      repeat (5)
        tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
    endtask

    static task tap_ir(bit [3:0] code, output bit [3:0] captured);
      bit tdo;
      tap_step(1, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      for (int i = 0; i < 4; i++) begin
        tap_step(i == 3, code[i], tdo);
        captured[i] = tdo;
      end
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
    endtask

    static task tap_dr(int n, bit [63:0] din, output bit [63:0] dout);
      bit tdo;
      dout = '0;
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      for (int i = 0; i < n; i++) begin
        tap_step(i == n - 1, din[i], tdo);
        dout[i] = tdo;
      end
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
    endtask

    // Selects BIST_STATUS and returns done and the 43 fail flags.
    static task bist_status(output bit done, output bit [42:0] fails);
      bit [3:0]  cap;
      bit [63:0] dout;
      tap_ir(4'b1001, cap);
      tap_dr(44, 0, dout);
      done = dout[0];
      fails = dout[43:1];
    endtask

    // Waits for BIST done with one-bit scans of BIST_STATUS, each of which captures it afresh.
    static task bist_wait_done(longint started, output bit done);
      bit [3:0]  cap;
      bit [63:0] dout;
      tap_ir(4'b1001, cap);
      do
        tap_dr(1, 0, dout);
      while (!dout[0] && cyc - started < 40000);
      done = dout[0];
    endtask

    static task bist_level(bit level, output bit old_level);
      bit [3:0]  cap;
      bit [63:0] dout;
      tap_ir(4'b1000, cap);
      tap_dr(1, 64'(level), dout);
      old_level = dout[0];
    endtask

    // RESETS
    // Traffic stops hold_ns before the release when hold_ns is above zero.
    static task pulse_resets(bit core, bit ring, bit test, real hold_ns = 0.0);
      real length = test ? 40.0 : 16.0;
      if (core) begin
        rst_core_set = 0;
        core_reset_at = cyc;
        hist_ignore = 1;
        hist.reset_all();
        pace_restart();
        shadow_reset();
        tbl.init();
      end
      if (ring)
        rst_ring_set = 0;
      if (test)
        trst_set = 0;
      -> resets_changed;
      if (hold_ns > 0.0) begin
        #(length - hold_ns);
        tr_hold = 1;
        #(hold_ns);
      end else
        #(length);
      if (core) begin
        rst_core_set = 1;
        tick_base = cyc + 2;
      end
      if (ring)
        rst_ring_set = 1;
      if (test) begin
        trst_set = 1;
        tms_set = 1;
      end
      -> resets_changed;
    endtask

    static task wait_release();
      int n = releases_seen;
      for (int i = 0; i < 400 && releases_seen == n && pace_state != PACE_OFF; i++)
        @(negedge clk_core);
      if (releases_seen == n)
        fail("credit words never started after the release");
      // the ring side sees the core leave reset a few clk_ring cycles later
      repeat (6)
        @(negedge clk_ring);
    endtask

    static task wait_table_ready();
      bit [31:0] data;
      for (int i = 0; i < 200; i++) begin
        read_ok(16'h0001, data);
        if (data[0])
          return;
        core_cycles(100);
      end
      fail("source table never reported initialized");
    endtask

    static task start_up();
      tr_hold = 1;
      traffic_defaults();
      pulse_resets(1, 1, 1);
      wait_release();
    endtask

    static task traffic_stop();
      tr_hold = 1;
      core_cycles(20);
    endtask

    // The sweep is turned off first, since with a short quiet time it keeps the queue busy.
    static task wait_messages_drained(int limit = 4000);
      bit [31:0] data;
      if (sweep_on)
        reg_write(16'h0004, 0);
      for (int i = 0; i < limit / 50; i++) begin
        read_ok(16'h0001, data);
        if (data[11:3] == 9'd256 && !thr_valid)
          return;
        core_cycles(50);
      end
      fail("throttle queue never drained");
    endtask

    // Counters against the messages seen
    static task check_counters();
      bit [31:0] decisions;
      bit [31:0] sent;
      bit [31:0] suppressed;
      read_ok(16'h0040, decisions);
      read_ok(16'h0041, sent);
      read_ok(16'h0042, suppressed);
      if (sent != 32'(messages))
        fail($sformatf("MESSAGES reads %0d, %0d delivered", sent, messages));
      if (decisions != 32'(msg_throttles) + suppressed)
        fail($sformatf("DECISIONS %0d is not throttles %0d plus suppressed %0d", decisions, msg_throttles,
                       suppressed));
    endtask

    static task check_table_entry(int s);
      bit [31:0] low;
      bit [31:0] high;
      bit [38:0] e;
      int        rep_age;
      read_ok(16'(16'h8000 + 2 * s), low);
      read_ok(16'(16'h8000 + 2 * s + 1), high);
      e = {high[6:0], low};
      if (high[31:7] != '0)
        fail($sformatf("source %0d upper word %08h", s, high));
      if (e[7:0] != tbl.rate[s] || e[22:8] != tbl.last_thr[s] || e[38] != tbl.held[s])
        fail($sformatf("source %0d entry rate %0d thr %0d held %0d, model %0d %0d %0d", s, e[7:0], e[22:8],
                       e[38], tbl.rate[s], tbl.last_thr[s], tbl.held[s]));
      rep_age = (int'(e[37:23]) - int'(tbl.last_rep[s])) & 16'h7FFF;
      if (rep_age > ((now_tick() - int'(tbl.last_rep[s])) & 16'h7FFF))
        fail($sformatf("source %0d report tick %0d, model %0d", s, e[37:23], tbl.last_rep[s]));
    endtask

    static task write_all_parts(bit [11:0] l, bit [31:0] data);
      for (int p = 0; p < PARTS; p++)
        reg_write(part_addr(p, l), data);
    endtask

    // TEST TASKS
    static task send_event(int k, bit [11:0] source, bit [2:0] cls, bit [23:0] latency, bit [19:0] depth,
                              bit [4:0] ingress = 5'd3);
      tr_once[k].push_back(make_event(source, cls, latency, depth, ingress));
    endtask

    static task set_queue(int p, int q, int l1_on, int l1_off, int l2_on, int l2_off, int weight);
      reg_write(part_addr(p, 12'(12'h010 + 8 * q)), l1_on);
      reg_write(part_addr(p, 12'(12'h011 + 8 * q)), l1_off);
      reg_write(part_addr(p, 12'(12'h012 + 8 * q)), l2_on);
      reg_write(part_addr(p, 12'(12'h013 + 8 * q)), l2_off);
      reg_write(part_addr(p, 12'(12'h014 + 8 * q)), weight);
    endtask

    static task set_rate(int p, int v, int g, int value);
      reg_write(part_addr(p, 12'(12'h050 + 4 * v + g)), value);
    endtask

    static task set_glb(int c, int n, int on, int off);
      reg_write(16'(16'h0010 + 8 * n + c), {7'd0, 9'(off), 7'd0, 9'(on)});
    endtask

    static task figure_line(string name, string value);
      $display("FIGURE %s %s", name, value);
    endtask

    // WORKLOAD
    // Every port valid every cycle. Ports take turns at runs on one word, two and three words
    // interleaved and random words, and one source per partition is hot.
    static task test_workload();
      longint total;
      real    per_cycle;
      int     cycles = 10000;
      void'($value$plusargs("cycles=%d", cycles));
      start_up();
      wait_table_ready();
      for (int p = 0; p < PARTS; p++) begin
        set_queue(p, 0, 500, 400, 800, 700, 2);
        set_queue(p, 3, 450, 350, 900, 850, 1);
        set_rate(p, 1, 0, 10'h180);
        set_rate(p, 2, 0, 10'h0C0);
        set_rate(p, 1, 1, 10'h100);
      end
      set_glb(0, 0, 4, 2);
      set_glb(3, 0, 4, 2);
      reg_write(16'h0002, 4);
      reg_write(16'h0003, 6);

      for (int k = 0; k < PORTS; k++) begin
        tr_kind[k] = (k % 4 == 0) ? PAT_REPEAT : (k % 4 == 1) ? PAT_IL2 : (k % 4 == 2) ? PAT_IL3 : PAT_RAND;
        tr_pct[k] = 100;
        depth_lo[k] = 0;
        depth_hi[k] = 1000;
        depth_walk[k] = 200 + 20 * k;
        if (k % 8 == 0) begin
          src_lo[k] = 12'd7;
          src_hi[k] = 12'd7;
        end
      end
      // all-port phase
      // The ports are released at a rising edge, where no driver runs, so the phase is exactly the
      // given number of cycles whichever process wakes first at a falling edge.
      all_valid_run = 1;
      traffic_cycles = 0;
      hist.events = 0;
      @(posedge clk_core);
      tr_hold = 0;
      @(posedge clk_core);
      figure_line("traffic_start_ns", $sformatf("%0d", $time));
      repeat (cycles - 1)
        @(posedge clk_core);
      figure_line("traffic_end_ns", $sformatf("%0d", $time));
      tr_hold = 1;
      core_cycles(30);
      wait_messages_drained();
      check_counters();

      hist_final(0, PORTS - 1, 1, total);
      per_cycle = real'(total) / real'(traffic_cycles);
      note($sformatf("%0d events counted by the design over %0d cycles, model %0d, all ports valid %0d",
                     total, traffic_cycles, hist.events, all_valid_run));
      figure_line("events_per_cycle", $sformatf("%.3f", per_cycle));
      if (!all_valid_run)
        fail("workload had idle ports");
      if (traffic_cycles != cycles)
        fail($sformatf("all-port phase of %0d cycles, %0d asked for", traffic_cycles, cycles));
      if (total != hist.events || per_cycle < 32.0)
        fail($sformatf("events_per_cycle %.3f below 32", per_cycle));
    endtask

    // DEPTH TO CREDIT
    // Rate 1 at global level 0 and 3 at level 1, whatever the queue level, so only the global
    // path changes the word.
    static task measure_depth_to_credit(int k, int c, output int edges);
      int p = k / 8;
      edges = 99;
      reg_write(part_addr(p, 12'(12'h010 + 8 * c)), 1000);
      reg_write(part_addr(p, 12'(12'h011 + 8 * c)), 900);
      reg_write(part_addr(p, 12'(12'h014 + 8 * c)), 0);
      for (int v = 0; v < 3; v++) begin
        set_rate(p, v, 0, 10'h100);
        set_rate(p, v, 1, 10'h300);
      end
      set_glb(c, 0, 1, 1);
      core_cycles(20);
      credit_watch_port = k;
      credit_watch_class = c;
      credit_watch_value = 3;
      credit_watch_cyc = -1;
      mark_port = k;
      send_event(k, 12'd1, 3'(c), 24'd10, 20'd2000);
      core_cycles(30);
      credit_watch_port = -1;
      if (credit_watch_cyc < 0 || mark_cyc < 0)
        fail($sformatf("credit of port %0d class %0d never reached 3", k, c));
      else
        edges = int'(credit_watch_cyc - mark_cyc + 1);
      note($sformatf("port %0d class %0d: depth sample to credit word %0d edges", k, c, edges));
      send_event(k, 12'd1, 3'(c), 24'd10, 20'd0);
      core_cycles(20);
    endtask

    static task random_pacing_config(int p);
      bit [9:0] rates [8] = '{10'h000, 10'h040, 10'h0C0, 10'h100, 10'h180, 10'h2A0, 10'h300, 10'h3FF};
      bit [31:0] map = '0;
      for (int v = 0; v < 3; v++)
        for (int g = 0; g < 4; g++)
          if ($urandom_range(1))
            set_rate(p, v, g, rates[$urandom_range(7)]);
      for (int q = 0; q < 3; q++)
        set_queue(p, q, 200 + $urandom_range(200), 100 + $urandom_range(100), 600 + $urandom_range(200),
                  450 + $urandom_range(100), $urandom_range(7));
      if (p == 1) begin
        for (int c = 0; c < CLASSES; c++)
          map[3*c +: 3] = 3'($urandom_range(2));
        reg_write(part_addr(p, 12'h001), map);
      end
    endtask

    static task test_credit_latency();
      int       edges;
      int       worst = 0;
      bit [9:0] shared_rates [4] = '{10'h041, 10'h0C3, 10'h1A5, 10'h0FF};
      bit [9:0] pair_rates [4] = '{10'h0C3, 10'h041, 10'h0A5, 10'h063};
      int       shift = 0;
      start_up();
      for (int i = 0; i < 4; i++) begin
        measure_depth_to_credit(8 * i + 2 * i + 1, (3 * i + 1) % CLASSES, edges);
        if (edges > worst)
          worst = edges;
      end
      figure_line("depth_to_credit_cycles", $sformatf("%0d", worst));
      if (worst > 12)
        fail($sformatf("depth_to_credit_cycles %0d above 12", worst));

      // random rates, maps, weights and thresholds, with writes under traffic
      for (int p = 0; p < PARTS; p++)
        random_pacing_config(p);
      for (int c = 0; c < CLASSES; c++)
        set_glb(c, $urandom_range(2), 2 + $urandom_range(6), 1 + $urandom_range(1));
      for (int k = 0; k < PORTS; k++) begin
        tr_kind[k] = PAT_RAND;
        tr_pct[k] = 40 + $urandom_range(60);
        depth_lo[k] = 0;
        depth_hi[k] = 1000;
        depth_walk[k] = (k % 2) ? 300 : 0;
        for (int i = 0; i < 6; i++)
          set_cls[k][i] = 3'($urandom_range(7));
      end
      // Several classes share each of queues 0 to 3 on every partition, with fractional rates
      // at every global level, so the round-robin pointers move on every port. The rates are odd
      // so that the lowest fraction bit of the bucket carries. Class 4 of partition 3 has queue 6
      // to itself, where the low rates leave cycles without units. The writes come before any
      // traffic, since ambiguous write cycles under traffic leave many hypotheses.
      for (int p = 0; p < PARTS; p++) begin
        bit [31:0] map = '0;
        for (int c = 0; c < CLASSES; c++)
          map[3*c +: 3] = 3'((c + p + $urandom_range(1)) % 4);
        if (p == 2)
          map[18 +: 3] = 3'd3;
        if (p == 3)
          map[12 +: 3] = 3'd6;
        reg_write(part_addr(p, 12'h001), map);
        for (int g = 0; g < 4; g++)
          set_rate(p, 0, g, shared_rates[(p + g) % 4]);
      end
      // class 6 at global level 3, later 2, whatever its count, so that level reaches its queue
      set_glb(6, 1, 0, 0);
      set_glb(6, 2, 0, 300);
      set_glb(2, 0, 0, 0);
      tr_hold = 0;
      core_cycles(800);
      set_glb(6, 2, 9'h1FF, 9'h1FF);
      core_cycles(700);
      for (int i = 0; i < 6; i++) begin
        case (i % 3)
          0: set_rate($urandom_range(3), $urandom_range(2), 0, 10'h080 + $urandom_range(10'h200));
          1: reg_write(part_addr($urandom_range(3), 12'(12'h014 + 8 * $urandom_range(2))), $urandom_range(7));
          default: reg_write(part_addr($urandom_range(3), 12'(12'h010 + 8 * $urandom_range(2))),
                             150 + $urandom_range(300));
        endcase
        core_cycles(300);
      end

      tr_hold = 1;
      core_cycles(100);

      // one class per queue, at every distance from the queue's pointer
      // The core is reset first, so that every queue gets three units a cycle and its pointer rests
      // just past its own class. Each map turns the classes against the queues, so that the next
      // class of every queue lies d places past its pointer, for d = 0 to 6.
      pulse_resets(1, 0, 0);
      wait_release();
      for (int d = 0; d < CLASSES - 1; d++) begin
        bit [31:0] map = '0;
        shift = (shift + 2 * CLASSES - 1 - d) % CLASSES;
        for (int c = 0; c < CLASSES; c++)
          map[3*c +: 3] = 3'((c + shift) % CLASSES);
        for (int p = 0; p < PARTS; p++)
          reg_write(part_addr(p, 12'h001), map);
      end

      // two classes on each of queues 4 to 7, at rates below one unit
      for (int p = 0; p < PARTS; p++) begin
        bit [31:0] map = '0;
        for (int c = 0; c < CLASSES; c++)
          map[3*c +: 3] = 3'(4 + (c + p) % 4);
        set_rate(p, 0, 0, pair_rates[p]);
        reg_write(part_addr(p, 12'h001), map);
      end
      core_cycles(200);
    endtask

    // DECISION TO MESSAGE
    static task test_decision_latency();
      int        worst = 0;
      int        edges;
      int        k;
      int        c;
      bit [11:0] source;
      start_up();
      wait_table_ready();
      for (int i = 0; i < 8; i++) begin
        k = 8 * (i % 4) + (3 * i) % 8;
        c = (i + 2) % CLASSES;
        source = 12'(1000 + 7 * i);
        set_queue(k / 8, c, 100, 50, 20'hFFFFF, 20'hFFFFF, 0);
        // raise the level with a first event, which is not a report itself
        send_event(k, 12'd4000, 3'(c), 24'd5, 20'd500);
        core_cycles(40);
        valid_watch = 1;
        first_valid_cyc = -1;
        mark_port = k;
        send_event(k, source, 3'(c), 24'd5, 20'd500, 5'(i));
        core_cycles(40);
        valid_watch = 0;
        if (first_valid_cyc < 0 || tbl.first_msg[source] < 0)
          fail($sformatf("no message for source %0d", source));
        else begin
          edges = int'(first_valid_cyc - (mark_cyc + 2));
          note($sformatf("port %0d source %0d: report to message %0d edges", k, source, edges));
          if (edges > worst)
            worst = edges;
        end
        send_event(k, 12'd4000, 3'(c), 24'd5, 20'd0);
        core_cycles(20);
      end
      figure_line("decision_to_message_cycles", $sformatf("%0d", worst));
      if (worst > 16)
        fail($sformatf("decision_to_message_cycles %0d above 16", worst));
      check_counters();
    endtask

    // ESTIMATOR
    static task steady_phase(int k, int depth, int cycles);
      depth_steady = 1;
      for (int c = 0; c < CLASSES; c++)
        steady[k][c] = depth;
      tr_hold = 0;
      core_cycles(cycles);
    endtask

    static task expect_level(int k, int q, int level, string what);
      bit [31:0] data;
      read_ok(part_addr(k / 8, 12'(12'h070 + k % 8)), data);
      if (int'(data[2*q +: 2]) != level)
        fail($sformatf("%s: port %0d queue %0d level %0d, expected %0d", what, k, q, data[2*q +: 2], level));
      if (hyps.size() > 0 && int'(hyps[0].level[k][q]) != level)
        fail($sformatf("%s: model level %0d, expected %0d", what, hyps[0].level[k][q], level));
    endtask

    static task test_estimator();
      int        k = 10;
      bit [31:0] data;
      start_up();
      set_queue(1, 0, 100, 90, 200, 180, 7);
      set_rate(1, 1, 0, 10'h140);
      set_rate(1, 2, 0, 10'h0A0);
      for (int i = 0; i < PORTS; i++)
        tr_kind[i] = PAT_OFF;
      tr_kind[k] = PAT_RAND;
      tr_pct[k] = 100;
      tr_nset[k] = 1;
      set_cls[k][0] = 3'd0;

      // steady depth just above the on threshold at w = 7
      steady_phase(k, 101, 2400);
      expect_level(k, 0, 1, "steady 101 at w 7");
      read_ok(part_addr(1, 12'(12'h080 + 8 * (k % 8))), data);
      if (data != 32'd101)
        fail($sformatf("average %0d after a steady 101", data));

      // hysteresis at a shorter weight
      reg_write(part_addr(1, 12'h014), 2);
      steady_phase(k, 95, 200);
      expect_level(k, 0, 1, "95 inside the band");
      steady_phase(k, 85, 200);
      expect_level(k, 0, 0, "85 below off");
      steady_phase(k, 95, 200);
      expect_level(k, 0, 0, "95 from below");
      steady_phase(k, 250, 200);
      expect_level(k, 0, 2, "250 above L2 on");
      steady_phase(k, 190, 200);
      expect_level(k, 0, 2, "190 inside the L2 band");
      steady_phase(k, 170, 200);
      expect_level(k, 0, 1, "170 below L2 off");
      steady_phase(k, 60, 200);
      expect_level(k, 0, 0, "60 below everything");

      // a change of weight does not rescale the accumulator
      steady_phase(k, 150, 200);
      reg_write(part_addr(1, 12'h014), 5);
      core_cycles(400);
      tr_hold = 1;
      core_cycles(20);
      read_ok(part_addr(1, 12'(12'h080 + 8 * (k % 8))), data);
      if (hyps.size() > 0 && data[19:0] != hyps[0].average(k, 0))
        fail($sformatf("average %0d, model %0d", data, hyps[0].average(k, 0)));
      depth_steady = 0;
    endtask

    // REPORTS
    static task congest(int first, int count, int stride, bit [11:0] base, int cycles);
      for (int k = 0; k < PORTS; k++) begin
        tr_kind[k] = PAT_RAND;
        tr_nset[k] = 1;
        set_cls[k][0] = 3'd0;
        tr_pct[k] = 100;
        depth_lo[k] = 0;
        depth_hi[k] = 0;
        src_lo[k] = 12'(3000 + k);
        src_hi[k] = 12'(3000 + k);
      end
      for (int i = 0; i < count; i++) begin
        depth_lo[first + stride * i] = 300;
        depth_hi[first + stride * i] = 300;
        src_lo[first + stride * i] = 12'(base + i);
        src_hi[first + stride * i] = 12'(base + i);
      end
      tr_hold = 0;
      core_cycles(cycles);
      tr_hold = 1;
      core_cycles(40);
      for (int i = 0; i < count; i++) begin
        int s = base + i;
        if (tbl.first_msg[s] < 0)
          fail($sformatf("congested port %0d: source %0d never throttled", first + stride * i, s));
        else if (tbl.first_msg[s] - tbl.first_cand[s] > REPORT_BOUND)
          fail($sformatf("source %0d throttled %0d cycles after its first report", s,
                         tbl.first_msg[s] - tbl.first_cand[s]));
      end
    endtask

    static function bit untouched(int first, int last);
      for (int s = first; s <= last; s++)
        if (s < 0 || s >= SOURCES || tbl.rate[s] != 8'd255 || tbl.held[s] || tbl.first_cand[s] >= 0)
          return 0;
      return 1;
    endfunction

    static task test_reports();
      bit [11:0] s;
      int        waited;
      longint    released;
      int        base;
      int        raised;
      start_up();
      wait_table_ready();
      for (int p = 0; p < PARTS; p++)
        set_queue(p, 0, 100, 50, 20'hFFFFF, 20'hFFFFF, 0);
      congest(0, 2, 1, 12'd100, 400);
      // Ports 0 and 1 turn candidate in one cycle, and the round-robin starts at local port 0 after
      // reset, so source 100 must be throttled first.
      if (tbl.first_cand[100] != tbl.first_cand[101])
        fail($sformatf("first candidates of ports 0 and 1 in cycles %0d and %0d, not in one cycle",
                       tbl.first_cand[100], tbl.first_cand[101]));
      else if (tbl.first_msg[100] > tbl.first_msg[101])
        fail("port 1 was reported before port 0 after reset");
      congest(8, 4, 2, 12'd200, 400);
      congest(16, 8, 1, 12'd300, 600);
      congest(0, 32, 1, 12'd400, 1200);

      // hold-off off: back-to-back decisions on one source and on one bank at gaps of 2, 3 and 4
      reg_write(16'h0002, 0);
      for (int k = 0; k < PORTS; k++)
        tr_kind[k] = PAT_OFF;
      for (int i = 0; i < 4; i++)
        send_event(8 * i, 12'd4000, 3'd0, 24'd5, 20'd300);
      core_cycles(20);
      for (int n = 0; n < 40; n++) begin
        s = 12'(600 + 2 * (n % 3));
        for (int i = 0; i < 4; i++)
          send_event(8 * i, s, 3'd0, 24'd5, 20'd300);
        core_cycles(2 + n % 3);
      end
      for (int n = 0; n < 30; n++) begin
        send_event(8, 12'(620 + 2 * (n % 2)), 3'd0, 24'd5, 20'd300);
        core_cycles(2 + n % 3);
      end
      core_cycles(100);
      wait_messages_drained();
      for (int i = 0; i < 3; i++)
        check_table_entry(600 + 2 * i);
      check_table_entry(620);
      check_table_entry(622);
      check_table_entry(101);
      check_table_entry(3001);
      check_counters();

      // Sources every 256 entries are throttled and left quiet, so that the sweep meets one soon.
      for (int i = 0; i < 16; i++) begin
        send_event(0, 12'(256 * i + 180), 3'd0, 24'd5, 20'd300);
        core_cycles(3);
      end
      core_cycles(100);

      // sweep raises of quiet throttled sources, none before QUIET ticks
      reg_write(16'h0003, 3);
      reg_write(16'h0004, 1);
      released = tbl.releases;
      waited = 0;
      while (tbl.releases == released && waited < 3000) begin
        core_cycles(20);
        waited += 20;
      end
      if (tbl.releases == released) begin
        fail("no quiet throttled source raised by the sweep within 3,000 cycles");
        return;
      end

      // Decisions on 16 sources, both banks, some 300 entries ahead of the sweep meet its raises
      // at every visit, and their idle neighbours are read meanwhile.
      base = (tbl.last_raised + 300) & ~15;
      for (int n = 0; n < 64 && !untouched(base - 1, base + 17); n++)
        base += 16;
      if (!untouched(base - 1, base + 17) || base + 17 >= SOURCES)
        base = 1024;
      reg_write(16'h0003, 0);
      for (int k = 0; k < PORTS; k++) begin
        tr_kind[k] = (k % 8 == 0) ? PAT_RAND : PAT_OFF;
        tr_pct[k] = 5;
        depth_lo[k] = 300;
        depth_hi[k] = 300;
        src_lo[k] = 12'(base);
        src_hi[k] = 12'(base + 15);
      end
      tr_hold = 0;
      waited = 0;
      while (waited < 4000 && tbl.raised[base + 15] == 0) begin
        expect_read(16'(16'h8000 + 2 * (base + 16)), 32'hFF, "idle source beside decisions");
        expect_read(16'(16'h8000 + 2 * (base + 17) + 1), 32'h0, "idle source beside decisions");
        expect_read(16'(16'h8000 + 2 * (base - 1)), 32'hFF, "idle source beside decisions");
        waited += 300;
      end
      tr_hold = 1;
      raised = 0;
      for (int i = base; i < base + 16; i++)
        raised += tbl.raised[i];
      note($sformatf("%0d raises of sources %0d to %0d among their decisions", raised, base, base + 15));
      if (raised < 8)
        fail($sformatf("the sweep raised sources %0d to %0d only %0d times between their decisions", base,
                       base + 15, raised));
      core_cycles(40);
      wait_messages_drained();
      for (int i = 0; i < 16; i += 3)
        check_table_entry(base + i);
      check_table_entry(180);
      check_table_entry(256 * 15 + 180);
      check_counters();
    endtask

    // THROTTLE QUEUE FULL AND HOLD-OFF
    static task test_throttle_full();
      bit [31:0] data;
      bit [31:0] suppressed;
      int        waited;
      start_up();
      wait_table_ready();
      for (int p = 0; p < PARTS; p++)
        set_queue(p, 0, 100, 50, 200, 150, 0);
      reg_write(16'h0002, 0);
      reg_write(16'h0004, 0);

      // queue full with thr_ready low
      thr_ready_pct = 0;
      for (int k = 0; k < PORTS; k++) begin
        tr_kind[k] = PAT_RAND;
        tr_nset[k] = 1;
        set_cls[k][0] = 3'd0;
        depth_lo[k] = 120;
        depth_hi[k] = 260;
        src_lo[k] = 12'(2 * k);
        src_hi[k] = 12'(2 * k + 1);
      end
      tr_hold = 0;
      waited = 0;
      do begin
        core_cycles(100);
        read_ok(16'h0001, data);
        waited += 100;
      end while (data[11:3] != 0 && waited < 4000);
      if (data[11:3] != 0)
        fail($sformatf("throttle queue never filled, %0d free", data[11:3]));
      core_cycles(300);
      read_ok(16'h0001, data);
      if (data[11:3] != 0)
        fail($sformatf("free entries %0d with thr_ready low", data[11:3]));
      tr_hold = 1;
      core_cycles(20);
      thr_ready_pct = 60;
      wait_messages_drained(8000);
      thr_ready_pct = 100;
      if (messages < 256)
        fail($sformatf("only %0d messages after the queue was full", messages));
      for (int s = 0; s < 64; s++)
        check_table_entry(s);
      check_counters();

      // more than 256 decisions suppressed, then one that must be sent
      reg_write(16'h0002, 16'h7FFF);
      read_ok(16'h0042, suppressed);
      for (int k = 0; k < PORTS; k++) begin
        src_lo[k] = 12'd9;
        src_hi[k] = 12'd9;
      end
      tr_hold = 0;
      waited = 0;
      do begin
        core_cycles(200);
        read_ok(16'h0042, data);
        waited += 200;
      end while (data - suppressed < 300 && waited < 6000);
      if (data - suppressed < 300)
        fail($sformatf("only %0d decisions suppressed", data - suppressed));
      for (int k = 0; k < PORTS; k++) begin
        src_lo[k] = 12'd3333;
        src_hi[k] = 12'd3333;
      end
      core_cycles(200);
      tr_hold = 1;
      core_cycles(50);
      if (tbl.first_msg[3333] < 0)
        fail("decision after the suppressed run sent no message");
      wait_messages_drained();
      check_table_entry(9);
      check_table_entry(3333);
      check_counters();
    endtask

    // HISTOGRAM READOUT, CLEAR AND LOG
    static task test_hist_readout();
      bit [31:0] value;
      bit [1:0]  status;
      longint    total;
      int        answered;
      int        ok_reads;
      int        k;
      start_up();
      for (k = 0; k < PORTS; k++) begin
        tr_kind[k] = (k % 8 < 3) ? PAT_IL3 : (k % 8 < 6) ? PAT_IL2 : PAT_REPEAT;
        tr_pct[k] = 100;
        tr_nset[k] = 3;
        set_bin[k][0] = 3;
        set_bin[k][1] = 9;
        set_bin[k][2] = 15;
        set_cls[k][0] = 3'd1;
        set_cls[k][1] = 3'd4;
        set_cls[k][2] = 3'd6;
      end
      // one word hit every cycle on port 7 of each partition, in the top bin, and an idle cycle
      // every 40 on port 1
      for (int p = 0; p < PARTS; p++) begin
        tr_kind[8 * p + 7] = PAT_RAND;
        tr_nset[8 * p + 7] = 1;
        set_cls[8 * p + 7][0] = 3'd6;
        set_bin[8 * p + 7][0] = 15;
        tr_gap[8 * p + 1] = 40;
      end
      depth_steady = 1;
      for (k = 0; k < PORTS; k++)
        for (int c = 0; c < CLASSES; c++)
          steady[k][c] = 10 * k + c;
      reg_write(part_addr(0, 12'h014), 0);
      reg_write(part_addr(0, 12'h01C), 0);
      reg_write(part_addr(0, 12'h034), 0);
      set_queue(0, 1, 50, 40, 75, 70, 0);
      tr_hold = 0;
      core_cycles(200);

      // readout under full load: every access answered, values in range
      answered = 0;
      ok_reads = 0;
      for (k = 0; k < PORTS; k += 3) begin
        hist_read(k, {3'd4, 4'd9}, 0, value, status, 2);
        answered++;
        if (status == 0)
          ok_reads++;
        if (status > 1)
          fail($sformatf("histogram read of port %0d answered %0d", k, status));
        if (k % 8 >= 3 && k % 8 < 6 && status != 0)
          fail($sformatf("port %0d repeats words, yet its read answered %0d", k, status));
      end
      note($sformatf("%0d histogram reads under load, %0d with data", answered, ok_reads));

      // A read that finds no free cycle and answers RETRY, then at once a read on a port that
      // idles every 40 cycles, which must find its free cycle and answer OK.
      for (int i = 0; i < 8; i++) begin
        hist_read(8 * (i % 4), {3'd4, 4'd9}, 0, value, status, 0);
        hist_read(8 * (i % 4) + 1, {3'd4, 4'd9}, 0, value, status, 0);
        if (status != 0)
          fail($sformatf("port %0d idles every 40 cycles, yet its read after a RETRY answered %0d",
                         8 * (i % 4) + 1, status));
      end

      // clear during back-to-back hits on one bin, and on interleaved ports
      reg_write(part_addr(0, 12'h000), 32'h81);
      reg_write(part_addr(2, 12'h000), 32'hFF);
      core_cycles(100);
      hist_read(7, {3'd6, 4'd15}, 0, value, status, 40);
      hist_read(23, {3'd1, 4'd3}, 1, value, status, 40);

      // occupancy log under traffic
      reg_write(part_addr(0, 12'h002), 3);
      core_cycles(3 * 260 + 50);
      log_check(0, 3);
      reg_write(part_addr(0, 12'h002), 0);

      tr_hold = 1;
      core_cycles(40);
      for (int p = 0; p < PARTS; p++) begin
        hist_final(8 * p, 8 * p + 7, p == 0 || p == 2, total);
      end
    endtask

    // Bank 0 is full and frozen once 256 records are written. Records follow the queues round-robin.
    static task log_check(int p, int period);
      bit [31:0] status;
      bit [31:0] low;
      bit [31:0] high;
      bit [63:0] rec;
      bit [63:0] first;
      int        pos;
      int        first_pos;
      int        l;
      int        q;
      read_ok(part_addr(p, 12'h003), status);
      if (!status[0] || status[2] != 1'b1)
        fail($sformatf("LOG_STATUS %08h with bank 0 full", status));
      for (int r = 0; r < 256; r += 37) begin
        read_ok(part_addr(p, 12'(12'h400 + 2 * r)), low);
        read_ok(part_addr(p, 12'(12'h400 + 2 * r + 1)), high);
        rec = {high, low};
        l = rec[24:22];
        q = rec[27:25];
        pos = Q * l + q;
        if (r == 0) begin
          first = rec;
          first_pos = pos;
        end else begin
          if (pos != (first_pos + r) % (8 * Q))
            fail($sformatf("log record %0d is port %0d queue %0d, out of turn", r, l, q));
          if (rec[63:28] - first[63:28] != 36'(r * period))
            fail($sformatf("log record %0d time %0d, record 0 at %0d", r, rec[63:28], first[63:28]));
        end
        if (hyps.size() > 0 && (rec[19:0] != hyps[0].average(8 * p + l, q) ||
                                rec[21:20] != hyps[0].level[8 * p + l][q]))
          fail($sformatf("log record %0d average %0d level %0d, model %0d %0d", r, rec[19:0], rec[21:20],
                         hyps[0].average(8 * p + l, q), hyps[0].level[8 * p + l][q]));
      end
      read_ok(part_addr(p, 12'h005), low);
      reg_write(part_addr(p, 12'h004), 1);
      read_ok(part_addr(p, 12'h003), status);
      if (status[0])
        fail($sformatf("LOG_STATUS %08h after releasing bank 0", status));
    endtask

    // LOG ON EVERY PARTITION
    static task read_record(int p, int bank, int r, output bit [63:0] rec);
      bit [31:0] low;
      bit [31:0] high;
      read_ok(part_addr(p, 12'(12'h400 + 512 * bank + 2 * r)), low);
      read_ok(part_addr(p, 12'(12'h400 + 512 * bank + 2 * r + 1)), high);
      rec = {high, low};
    endtask

    // Record n of the run from the reference record, against the round-robin, the period and the
    // model's steady averages and levels.
    static task check_record(int p, bit [63:0] rec, bit [63:0] ref_rec, int n, int period, string what);
      int l = rec[24:22];
      int q = rec[27:25];
      int pos = Q * l + q;
      int ref_pos = Q * int'(ref_rec[24:22]) + int'(ref_rec[27:25]);
      if (q >= Q || pos != (ref_pos + n) % (8 * Q))
        fail($sformatf("partition %0d %s is port %0d queue %0d, out of turn", p, what, l, q));
      if (rec[63:28] - ref_rec[63:28] != 36'(n * period))
        fail($sformatf("partition %0d %s time %0d, %0d records after time %0d at period %0d", p, what,
                       rec[63:28], n, ref_rec[63:28], period));
      if (hyps.size() > 0 && q < Q && (rec[19:0] != hyps[0].average(8 * p + l, q) ||
                                       rec[21:20] != hyps[0].level[8 * p + l][q]))
        fail($sformatf("partition %0d %s average %0d level %0d, model %0d %0d", p, what, rec[19:0],
                       rec[21:20], hyps[0].average(8 * p + l, q), hyps[0].level[8 * p + l][q]));
    endtask

    static task expect_log_status(int p, bit [31:0] value, string what);
      expect_read(part_addr(p, 12'h003), value, $sformatf("LOG_STATUS of partition %0d %s", p, what));
    endtask

    static task test_log();
      int        periods [PARTS] = '{2, 1, 3, 1};
      int        picks [5][2] = '{'{0, 0}, '{0, 1}, '{0, 255}, '{1, 0}, '{1, 77}};
      bit [63:0] first [PARTS];
      bit [63:0] rec;
      bit [63:0] last;
      bit [31:0] data;
      bit [31:0] dropped;
      int        count;
      start_up();

      // level 1 from 500 down to 350, and 2 on queue 0 from 1000
      for (int p = 0; p < PARTS; p++) begin
        for (int q = 0; q < Q; q++) begin
          reg_write(part_addr(p, 12'(12'h010 + 8 * q)), 500);
          reg_write(part_addr(p, 12'(12'h011 + 8 * q)), 350);
        end
        reg_write(part_addr(p, 12'h012), 1000);
        set_rate(p, 1, 0, 10'h0A0);
        set_rate(p, 2, 0, 10'h040);
      end

      // steady depths on six classes of every port
      for (int k = 0; k < PORTS; k++) begin
        tr_kind[k] = PAT_RAND;
        tr_pct[k] = 100;
        tr_nset[k] = 6;
        for (int i = 0; i < 6; i++)
          set_cls[k][i] = 3'((k + i + k / 8) % CLASSES);
        for (int c = 0; c < CLASSES; c++)
          steady[k][c] = 200 + 37 * k + 61 * c;
      end
      depth_steady = 1;
      tr_hold = 0;
      core_cycles(800);

      // both banks of every partition fill, then records are dropped
      for (int p = 0; p < PARTS; p++)
        reg_write(part_addr(p, 12'h002), periods[p]);
      core_cycles(3 * 512 + 100);
      for (int p = 0; p < PARTS; p++) begin
        expect_log_status(p, {20'd0, 9'd256, 3'b111}, "with both banks full");
        read_ok(part_addr(p, 12'h005), dropped);
        if (dropped == 0)
          fail($sformatf("partition %0d dropped no record with both banks full", p));
        foreach (picks[i]) begin
          read_record(p, picks[i][0], picks[i][1], rec);
          if (i == 0)
            first[p] = rec;
          check_record(p, rec, first[p], 256 * picks[i][0] + picks[i][1], periods[p],
                       $sformatf("bank %0d record %0d", picks[i][0], picks[i][1]));
        end
        read_ok(part_addr(p, 12'h005), data);
        if (data - dropped < 32'(200 / periods[p]))
          fail($sformatf("partition %0d LOG_DROPPED went from %0d to %0d over ten reads", p, dropped, data));
      end

      // releases with the log stopped: a frozen bank empties, an unfrozen one is left alone
      for (int p = 0; p < PARTS; p++)
        reg_write(part_addr(p, 12'h002), 0);
      for (int p = 0; p < PARTS; p++) begin
        read_record(p, 0, 1, last);
        reg_write(part_addr(p, 12'h004), 2);
        expect_log_status(p, 32'h5, "after releasing bank 1 of two full ones");
        read_record(p, 1, 0, rec);
        if (rec != 0)
          fail($sformatf("partition %0d bank 1 record 0 reads %016h after its release", p, rec));
        read_record(p, 0, 1, rec);
        if (rec != last)
          fail($sformatf("partition %0d bank 0 record 1 changed to %016h when bank 1 was released", p, rec));
        reg_write(part_addr(p, 12'h004), 2);
        expect_log_status(p, 32'h5, "after releasing bank 1 again");
        reg_write(part_addr(p, 12'h004), 1);
        expect_log_status(p, 32'h4, "after releasing bank 0");
        reg_write(part_addr(p, 12'h004), 3);
        expect_log_status(p, 32'h4, "after releasing two empty banks");
      end

      // writing goes on in bank 1, then moves to bank 0
      for (int p = 0; p < PARTS; p++)
        reg_write(part_addr(p, 12'h002), 2);
      core_cycles(300);
      for (int p = 0; p < PARTS; p++)
        reg_write(part_addr(p, 12'h002), 0);
      for (int p = 0; p < PARTS; p++) begin
        read_ok(part_addr(p, 12'h003), data);
        count = data[11:3];
        if (data[2:0] != 3'b010 || count == 0 || count > 255 || data[31:12] != 0)
          fail($sformatf("partition %0d LOG_STATUS %08h after 300 cycles at period 2", p, data));
        else begin
          read_record(p, 1, 255, last);
          read_record(p, 0, 0, rec);
          check_record(p, rec, last, 1, 2, "bank 0 record 0 after a release");
          read_record(p, 0, count - 1, rec);
          check_record(p, rec, last, count, 2, "last record after a release");
          read_record(p, 0, count, rec);
          if (rec != 0)
            fail($sformatf("partition %0d bank 0 record %0d past the end reads %016h", p, count, rec));
        end
      end

      // bank 0 fills behind the full bank 1, and a release of bank 0 alone restarts it at record 0
      tr_hold = 1;
      for (int p = 0; p < PARTS; p++)
        reg_write(part_addr(p, 12'h002), 1);
      core_cycles(260);
      for (int p = 0; p < PARTS; p++)
        reg_write(part_addr(p, 12'h002), 0);
      for (int p = 0; p < PARTS; p++) begin
        expect_log_status(p, {20'd0, 9'd256, 3'b011}, "with bank 0 full behind bank 1");
        reg_write(part_addr(p, 12'h004), 1);
        expect_log_status(p, 32'h2, "after releasing bank 0 alone");
      end

      // weights of every queue index, odd and even, under random depths: levels change the credit
      // words at every port, and averages are read after the traffic stops
      depth_steady = 0;
      for (int k = 0; k < PORTS; k++) begin
        depth_lo[k] = 0;
        depth_hi[k] = 1000;
        depth_walk[k] = 0;
      end
      for (int round = 0; round < 2; round++) begin
        tr_hold = 1;
        core_cycles(20);
        for (int p = 0; p < PARTS; p++)
          for (int q = 0; q < Q; q++)
            reg_write(part_addr(p, 12'(12'h014 + 8 * q)), (p + q + round) % 8);
        tr_hold = 0;
        core_cycles(700);
      end
      tr_hold = 1;
      core_cycles(20);
      for (int k = 0; k < PORTS; k++) begin
        read_ok(part_addr(k / 8, 12'(12'h070 + k % 8)), data);
        for (int q = 0; q < Q; q++)
          if (hyps.size() > 0 && data[2*q +: 2] != hyps[0].level[k][q])
            fail($sformatf("port %0d queue %0d level %0d, model %0d", k, q, data[2*q +: 2], hyps[0].level[k][q]));
        if (k == 0 || k == 22)
          for (int q = 0; q < Q; q++) begin
            read_ok(part_addr(k / 8, 12'(12'h080 + 8 * (k % 8) + q)), data);
            if (hyps.size() > 0 && data != 32'(hyps[0].average(k, q)))
              fail($sformatf("port %0d queue %0d average %0d, model %0d", k, q, data, hyps[0].average(k, q)));
          end
      end
    endtask

    // REGISTERS
    static task check_register(bit [15:0] a);
      bit [31:0] mask;
      bit [31:0] rstv;
      bit [31:0] data;
      bit [1:0]  status;
      int        kind = decode(a, mask, rstv);
      reg_read(a, data, 0, status);
      case (kind)
        K_ERR: if (status != 2) fail($sformatf("read of unmapped %04h answered %0d", a, status));
        K_WO, K_ZERO: if (status != 0 || data != 0) fail($sformatf("read of %04h: %0d %08h", a, status, data));
        K_RW: if (status != 0 || data != shadow(a))
                fail($sformatf("read of %04h: %0d %08h, expected %08h", a, status, data, shadow(a)));
        default: if (status != 0) fail($sformatf("read of %04h answered %0d", a, status));
      endcase
    endtask

    static task test_regs();
      bit [31:0] mask;
      bit [31:0] rstv;
      bit [31:0] data;
      bit [31:0] value;
      bit [1:0]  status;
      int        kind;
      start_up();

      // reset values
      expect_read(16'h0000, {24'h434D01, 8'(Q)}, "ID");
      for (int a = 0; a < 16'h0048; a++) begin
        kind = decode(16'(a), mask, rstv);
        check_register(16'(a));
        if (kind == K_RW && shadow(16'(a)) != rstv)
          fail($sformatf("model reset value of %04h", a));
      end
      for (int a = 16'h0030; a < 16'h0043; a++)
        if (decode(16'(a), mask, rstv) == K_RO && a != 16'h0001)
          expect_read(16'(a), 0, "after reset");
      for (int p = 0; p < PARTS; p++)
        for (int l = 0; l < 12'h0C0; l++)
          if (p == 0 || l % 9 == p)
            check_register(part_addr(p, 12'(l)));
      expect_read(part_addr(3, 12'h003), 0, "LOG_STATUS");
      expect_read(part_addr(1, 12'h005), 0, "LOG_DROPPED");
      expect_read(part_addr(2, 12'h085), 0, "AVERAGE");

      // write and read back, with bits outside the fields
      for (int a = 2; a < 16'h0028; a++)
        if (decode(16'(a), mask, rstv) == K_RW) begin
          reg_write(16'(a), $urandom);
          check_register(16'(a));
        end
      for (int p = 0; p < PARTS; p++)
        for (int l = 1; l < 12'h05C; l++)
          if (decode(part_addr(p, 12'(l)), mask, rstv) == K_RW && (p == 0 || l % 5 == p)) begin
            value = $urandom;
            if (l >= 12'h050)
              value[9:8] = 2'b11;
            reg_write(part_addr(p, 12'(l)), value);
            check_register(part_addr(p, 12'(l)));
          end
      // map and log period of every partition, each written twice
      for (int p = 0; p < PARTS; p++)
        for (int i = 0; i < 2; i++) begin
          reg_write(part_addr(p, 12'h001), $urandom);
          check_register(part_addr(p, 12'h001));
          reg_write(part_addr(p, 12'h002), i ? 0 : 32'h1_0000 | $urandom_range(16'hFFFF, 16'h8000));
          check_register(part_addr(p, 12'h002));
        end

      // unmapped, read-only and write-only
      for (int i = 0; i < 12; i++) begin
        bit [15:0] bad [12] = '{16'h0007, 16'h000F, 16'h0028, 16'h0031, 16'h0037, 16'h0043, 16'h0FFF,
                                16'h5000, 16'h6ABC, 16'h7FFF, 16'hA000, 16'hFFFF};
        check_register(bad[i]);
        reg_write(bad[i], 32'h5A5A5A5A, 2);
      end
      for (int i = 0; i < 8; i++) begin
        bit [11:0] bad [8] = '{12'h006, 12'h00F, 12'h015, 12'h047, 12'h05C, 12'h078, 12'h0C0, 12'h3FF};
        check_register(part_addr(i % 4, bad[i]));
        reg_write(part_addr(i % 4, bad[i]), 32'h1, 2);
      end
      reg_write(16'h0000, 1, 2);
      reg_write(16'h0001, 1, 2);
      reg_write(16'h0030, 1, 2);
      reg_write(16'h0041, 1, 2);
      reg_write(part_addr(1, 12'h003), 1, 2);
      reg_write(part_addr(2, 12'h072), 1, 2);
      reg_write(part_addr(3, 12'h081), 1, 2);
      reg_write(part_addr(0, 12'h402), 1, 2);
      reg_write(part_addr(0, 12'h900), 1, 2);
      reg_write(16'h8002, 1, 2);
      reg_write(part_addr(0, 12'h000), 32'hFF);
      reg_write(part_addr(0, 12'h004), 32'h3);

      // source table after initialization, and during it
      wait_table_ready();
      for (int s = 0; s < 4096; s += 511) begin
        expect_read(16'(16'h8000 + 2 * s), 32'h000000FF, "table low word");
        expect_read(16'(16'h8000 + 2 * s + 1), 32'h0, "table high word");
      end
      // with the sweep on and nothing to raise it may hold up to three entries, with it off none
      for (int on = 1; on >= 0; on--) begin
        reg_write(16'h0004, on);
        core_cycles(20);
        read_ok(16'h0001, data);
        if (data[31:12] != '0 || data[2:0] != 3'b001 || data[11:3] > 9'd256 ||
            data[11:3] < (on ? 9'd253 : 9'd256))
          fail($sformatf("STATUS %08h when idle with the sweep %s", data, on ? "on" : "off"));
      end

      // a second request while the first is pending comes back unchanged
      ring_start(0, 0, 16'h0000, 0);
      while (!slot[0].sent)
        @(negedge clk_ring);
      ring_start(1, 0, 16'h0003, 0);
      ring_wait(0);
      ring_wait(1);
      if (slot[0].status != 0 || slot[0].rdata != {24'h434D01, 8'(Q)})
        fail("first of two requests answered wrongly");
      if (!slot[1].returned)
        fail("second request to a busy node was not forwarded unchanged");
      expect_read(16'h0003, 32'(quiet), "QUIET");
    endtask

    // BIST AND TEST PORT
    static task tap_checks();
      bit [3:0]  cap;
      bit [63:0] dout;
      bit [3:0]  unused [12] = '{4'b0000, 4'b0010, 4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1010,
                                 4'b1011, 4'b1100, 4'b1101, 4'b1110};
      tap_logic_reset();
      tap_dr(32, 0, dout);
      if (dout[31:0] != 32'h14A10001)
        fail($sformatf("IDCODE after Test-Logic-Reset %08h", dout[31:0]));
      tap_ir(4'b1111, cap);
      if (cap != 4'b0101)
        fail($sformatf("instruction capture %04b", cap));
      tap_dr(9, 64'h1A5, dout);
      if (dout[8:0] != 9'(64'h1A5 << 1))
        fail($sformatf("BYPASS shifted %09b", dout[8:0]));
      foreach (unused[i]) begin
        tap_ir(unused[i], cap);
        if (cap != 4'b0101)
          fail($sformatf("instruction capture %04b before code %04b", cap, unused[i]));
        tap_dr(6, 64'h2D, dout);
        if (dout[5:0] != 6'(64'h2D << 1))
          fail($sformatf("code %04b is not BYPASS: %06b", unused[i], dout[5:0]));
      end
      tap_ir(4'b0001, cap);
      tap_dr(32, 0, dout);
      if (dout[31:0] != 32'h14A10001)
        fail($sformatf("IDCODE %08h", dout[31:0]));
    endtask

    static task expect_zero(bit [15:0] addr, string what);
      bit [31:0] data;
      read_ok(addr, data);
      if (data != 0)
        fail($sformatf("%s reads %0d after BIST", what, data));
    endtask

    static task expect_counting(bit [15:0] addr, string what);
      bit [31:0] data;
      read_ok(addr, data);
      if (data == 0)
        fail($sformatf("%s still 0 before BIST, so its clear is not checked", what));
    endtask

    static task test_bist();
      bit        done;
      bit [42:0] fails;
      bit        old;
      bit [31:0] data;
      bit [1:0]  status;
      bit [3:0]  cap;
      bit [63:0] dout;
      longint    started;
      longint    run;
      longint    total;
      int        seen;
      bit [15:0] kept [10] = '{16'h0002, 16'h0005, 16'h0006, 16'h0019, 16'h1002, 16'h1010, 16'h2014, 16'h2055,
                               16'h3001, 16'h4011};
      start_up();
      tap_checks();
      bist_status(done, fails);
      if (done || fails != 0)
        fail("BIST status set before any run");

      // configuration for the run to keep, and status counters for it to clear
      // every log bank holds records when the run starts
      write_all_parts(12'h002, 1);
      wait_table_ready();
      for (int p = 0; p < PARTS; p++)
        set_queue(p, 0, 300, 200, 20'hFFFFF, 20'hFFFFF, 0);
      reg_write(16'h0002, 40);
      reg_write(16'h0005, 32'h0C1830);
      reg_write(16'h0006, 32'h11);
      set_glb(1, 1, 200, 150);
      set_rate(1, 1, 1, 10'h140);
      reg_write(part_addr(2, 12'h001), 32'h00FAC688);
      // six classes on every port, so that many histogram words hold counts at the core reset
      for (int k = 0; k < PORTS; k++) begin
        tr_pct[k] = 70;
        depth_hi[k] = 600;
        for (int i = 0; i < 6; i++)
          set_cls[k][i] = 3'(k + 5 * i);
      end
      tr_hold = 0;
      core_cycles(300);
      expect_counting(16'h0040, "DECISIONS");
      expect_counting(16'h0041, "MESSAGES");
      expect_counting(16'h0042, "SUPPRESSED");
      expect_counting(part_addr(0, 12'h005), "LOG_DROPPED");

      // start under traffic
      bist_level(1, old);
      started = cyc;
      figure_line("bist_start_ns", $sformatf("%0d", $time));
      if (old)
        fail("BIST start level read 1 before it was written");

      // all engines running
      // The window is counted in core cycles from the end of the start sequence. The start level
      // passes two synchronizer flops, the sequencer starts the engines on its rising edge and the
      // partitions register that once more, so 16 cycles cover every engine's start. The 128-word
      // engines end 1,280 cycles after they start, and the window closes 80 cycles before that.
      fork
        begin
          while (cyc < started + 16)
            @(negedge clk_core);
          figure_line("bist_all_start_ns", $sformatf("%0d", $time));
          while (cyc < started + 1200)
            @(negedge clk_core);
          figure_line("bist_all_end_ns", $sformatf("%0d", $time));
        end
      join_none

      // The status is polled on the test port while the register checks below go on over the ring,
      // so that the end figure marks the run and not those checks.
      done_seen = 0;
      fork
        begin
          bit polled_done;
          bist_wait_done(started, polled_done);
          if (polled_done)
            figure_line("bist_end_ns", $sformatf("%0d", $time));
          done_seen = 1;
        end
      join_none
      bist_quiet = 1;
      hist_ignore = 1;
      pace_restart();
      seen = releases_seen;
      core_cycles(100);
      reg_read(16'h0001, data, 0, status);
      if (status != 2) begin
        fail($sformatf("register read during BIST answered %0d, so BIST did not start", status));
        return;
      end

      // The credit words restart when the run ends, so the test port is read once, afterwards.
      while (releases_seen == seen && pace_state != PACE_OFF && cyc - started < 40000)
        core_cycles(16);
      if (releases_seen == seen) begin
        fail("functional units did not restart after BIST");
        return;
      end
      run = release_cyc - started;
      note($sformatf("BIST run of %0d core cycles from Update-DR to the first credit word", run));
      // allowance for the start level's synchronizer and the credit pipeline
      if (run > 24000 + 12)
        fail($sformatf("BIST took %0d core cycles", run));
      // March C- makes ten accesses to each word of the 2,048-word single-port macros
      if (run < 10 * 2048)
        fail($sformatf("BIST took only %0d core cycles, too few for March C- on 2,048 words", run));

      // status counters cleared and configuration kept, read before the walk ends
      expect_zero(part_addr(0, 12'h005), "LOG_DROPPED");
      expect_zero(16'h0040, "DECISIONS");
      expect_zero(16'h0041, "MESSAGES");
      expect_zero(16'h0042, "SUPPRESSED");
      read_ok(16'h0001, data);
      if (data[2:0] != 3'b100)
        fail($sformatf("STATUS %08h after BIST, during the table walk", data));
      foreach (kept[i])
        check_register(kept[i]);
      while (!done_seen)
        core_cycles(16);
      bist_status(done, fails);
      if (!done)
        fail("BIST done not set after the run");
      if (fails != 0)
        fail($sformatf("BIST fail flags %011h", fails));
      bist_quiet = 0;

      // decisions after the walk carry ticks counted from the end of the run
      tick_tight = 1;
      core_cycles(3000);
      tick_tight = 0;
      if (msg_throttles == 0)
        fail("no throttle message after BIST");
      // the top takes one report every two cycles, and all 32 ports may hold one
      tr_hold = 1;
      core_cycles(120);
      read_ok(16'h0001, data);
      if (data[2:0] != 3'b101 || data[11:3] < 9'd253 || data[11:3] > 9'd256)
        fail($sformatf("STATUS %08h after the walk", data));
      tr_hold = 0;
      core_cycles(300);

      // each reset alone with the start level still high: no second run
      pulse_resets(0, 1, 0);
      expect_read(16'h0000, {24'h434D01, 8'(Q)}, "ID after ring reset");
      core_cycles(50);
      tr_hold = 1;
      core_cycles(5);
      pulse_resets(1, 0, 0);
      wait_release();
      tr_hold = 0;
      core_cycles(200);
      read_ok(16'h0001, data);
      if (data[1] || data[2])
        fail($sformatf("STATUS %08h after core reset", data));
      bist_status(done, fails);
      if (done)
        fail("BIST done still set after core reset");
      seen = releases_seen;
      pulse_resets(0, 0, 1);
      tap_logic_reset();
      tap_ir(4'b1000, cap);
      tap_dr(1, 0, dout);
      if (dout[0])
        fail("BIST start level survived trst_n");
      core_cycles(500);
      reg_read(16'h0001, data, 0, status);
      if (status != 0 || data[1] || releases_seen != seen)
        fail($sformatf("STATUS read answered %0d, %08h after trst_n: BIST restarted", status, data));
      tr_hold = 1;
      core_cycles(40);
      hist_final(0, 7, 0, total);
      hist_final(20, 20, 0, total);
      hist_final(24, 31, 1, total);
    endtask

    // MEMORY FAULTS
    // The memory models take their faults from +ram_faults=M:KIND:WORD:BIT,... at time zero. A stuck
    // cell (stuck0, stuck1) or a corrupted read or write port (read, write) must set the fail flag of
    // macro M alone. An output that shows the word being written (through) and a cell that flips after
    // repeated reads of its word (disturb) are beyond March C- and leave the flags clear. A disturbed
    // log record is then read three times over the registers. A bank is read only for a log read, so
    // the cell must keep its value.
    static task test_bist_faults();
      string     list;
      string     field [4];
      int        n;
      bit [42:0] expected = '0;
      int        disturb_macro [$];
      int        disturb_word [$];
      int        disturb_bit [$];
      bit        done;
      bit [42:0] fails;
      bit        old;
      bit [31:0] first;
      bit [31:0] data;
      longint    started;
      int        seen;

      if (!$value$plusargs("ram_faults=%s", list))
        fail("no +ram_faults list");
      list = {list, ","};
      n = 0;
      field = '{"", "", "", ""};
      for (int i = 0; i < list.len(); i++) begin
        if (list.getc(i) == ":")
          n++;
        else if (list.getc(i) != ",") begin
          if (n < 4)
            field[n] = $sformatf("%s%c", field[n], list.getc(i));
        end else begin
          if (field[1] inside {"stuck0", "stuck1", "read", "write"})
            expected[field[0].atoi()] = 1;
          else if (field[1] == "disturb") begin
            disturb_macro.push_back(field[0].atoi());
            disturb_word.push_back(field[2].atoi());
            disturb_bit.push_back(field[3].atoi());
          end else if (field[1] != "through")
            fail($sformatf("fault kind '%s' unknown", field[1]));
          n = 0;
          field = '{"", "", "", ""};
        end
      end

      start_up();
      bist_status(done, fails);
      if (done || fails != 0)
        fail("BIST status set before any run");

      // run
      bist_level(1, old);
      started = cyc;
      bist_quiet = 1;
      hist_ignore = 1;
      pace_restart();
      seen = releases_seen;
      bist_wait_done(started, done);
      if (!done) begin
        fail("BIST done not set");
        return;
      end
      bist_status(done, fails);
      note($sformatf("BIST done seen after %0d core cycles, fail flags %011h", cyc - started, fails));
      if (fails != expected)
        fail($sformatf("BIST fail flags %011h, expected %011h", fails, expected));
      while (releases_seen == seen && cyc - started < 45000)
        core_cycles(16);
      if (releases_seen == seen)
        fail("functional units did not restart after BIST");
      bist_quiet = 0;

      // disturbed log records
      foreach (disturb_macro[i]) begin
        int p = disturb_macro[i] / 10;
        int b = disturb_macro[i] % 10 - 8;
        bit [15:0] addr = part_addr(p, 12'(12'h400 + 512 * b + 2 * disturb_word[i] + disturb_bit[i] / 32));
        if (b != 0) begin
          fail($sformatf("disturb fault in macro %0d, which is not log bank 0", disturb_macro[i]));
          continue;
        end
        reg_write(part_addr(p, 12'h002), 20);
        core_cycles(20 * (disturb_word[i] + 3));
        reg_write(part_addr(p, 12'h002), 0);
        read_ok(part_addr(p, 12'h003), data);
        if (data[2] != 0 || data[11:3] <= 9'(disturb_word[i]))
          fail($sformatf("partition %0d LOG_STATUS %08h, record %0d not written", p, data, disturb_word[i]));
        read_ok(addr, first);
        for (int r = 0; r < 2; r++) begin
          core_cycles(60);
          read_ok(addr, data);
          if (data != first)
            fail($sformatf("partition %0d log record %0d read %08h after %08h", p, disturb_word[i], data,
                           first));
        end
      end

      // the flags clear when the start level falls
      bist_level(0, old);
      if (!old)
        fail("BIST start level read 0 while BIST was done");
      tap_idle(4);
      bist_status(done, fails);
      if (done || fails != 0)
        fail($sformatf("BIST status done %0d, flags %011h after the start level fell", done, fails));
    endtask

    // RESETS AROUND RING TRANSFERS
    // Each reset alone and together, starting in every clk_ring cycle of a register access.
    static task test_ring_resets();
      bit [31:0] data;
      bit [1:0]  status;
      int        span;
      int        value;
      bit        write;
      bit [31:0] old_value;
      bit        a_lost;
      bit [1:0]  a_status;
      bit [31:0] a_data;
      longint    release_rcyc;
      start_up();
      reg_rw(0, 16'h0002, 0, status, data);
      span = int'(slot[0].done_rcyc - slot[0].sent_rcyc);
      note($sformatf("register read takes %0d ring cycles", span));
      value = 100;
      for (int kind = 0; kind < 3; kind++)
        for (int k = 0; k <= span + 1; k++) begin
          write = (k % 2) == 0;
          value++;
          old_value = 32'(holdoff);
          ring_start(0, write, write ? 16'h0002 : 16'h0003, value);
          while (!slot[0].sent)
            @(negedge clk_ring);
          repeat (k)
            @(negedge clk_ring);
          #(0.61 * (k % 6));
          if (ring_trace)
            $display("reset kind %0d at ring %0d offset %0d", kind, rcyc, k);
          pulse_resets(kind != 1, kind != 0, 0);
          release_rcyc = rcyc;

          // The next access goes at once. After a ring reset the driver holds it until its head
          // meets the third rising edge, and sends words that must be dropped before that.
          ring_start(1, 0, 16'h0000, 0);
          ring_wait(1);
          ring_wait(0);
          a_lost = slot[0].lost;
          a_status = slot[0].status;
          a_data = slot[0].rdata;
          if (kind != 0 && slot[1].sent_rcyc != release_rcyc + 2)
            fail($sformatf("first access after the ring reset sent at ring edge %0d, release after edge %0d",
                           slot[1].sent_rcyc + 1, release_rcyc));

          // the access that met the reset
          if (!a_lost && a_status == 0 && !write && kind == 1 && a_data != 32'(quiet))
            fail($sformatf("read cut by reset returned %08h", a_data));
          if (!a_lost && a_status == 1)
            fail("access cut by reset answered RETRY");
          if (kind == 1 && !a_lost && a_status == 2)
            fail("ring reset alone made the core answer ERROR");

          // the first access after the reset, answered exactly once
          if (kind != 0 && slot[1].returned)
            fail($sformatf("access at the third ring edge after reset kind %0d came back unanswered", kind));
          for (int i = 0; i < 4 && kind == 0 && slot[1].returned; i++) begin
            ring_start(1, 0, 16'h0000, 0);
            ring_wait(1);
          end
          if (slot[1].returned || slot[1].lost)
            fail($sformatf("first access after reset kind %0d was not answered", kind));
          else if (slot[1].status == 0 && slot[1].rdata != {24'h434D01, 8'(Q)})
            fail($sformatf("first read after the reset returned %08h", slot[1].rdata));
          else if (slot[1].status == 1)
            fail("first read after the reset answered RETRY");
          else if (kind == 1 && slot[1].status == 2)
            fail("first read after a ring reset alone answered ERROR");

          // write once and no replay
          for (int i = 0; i < 20; i++) begin
            reg_rw(0, 16'h0002, 0, status, data);
            if (status == 0)
              break;
            core_cycles(10);
          end
          if (status != 0)
            fail("HOLDOFF read never answered OK after the reset");
          else if (kind != 1 && data != 64)
            fail($sformatf("HOLDOFF %0d after core reset", data));
          else if (kind == 1 && write && !a_lost && a_status == 0 && data != 32'(value))
            fail($sformatf("HOLDOFF %0d, write of %0d was answered OK", data, value));
          else if (kind == 1 && data != old_value && data != 32'(value))
            fail($sformatf("HOLDOFF %0d is neither %0d nor %0d", data, old_value, value));
          holdoff = int'(data);
          reg_write(16'h0002, value + 1000);
          expect_read(16'h0003, 32'(quiet), "QUIET");
          expect_read(16'h0002, 32'(value + 1000), "HOLDOFF");
        end
      note($sformatf("%0d words sent to the ring node in reset, none came out", dropped_sent));

      // other nodes' packets with one idle slot between them
      foreign_on = 1;
      foreign_gap = 1;
      for (int i = 0; i < 30; i++) begin
        reg_write(16'h0003, 500 + i);
        expect_read(16'h0003, 500 + i, "QUIET under ring traffic");
        expect_read(16'h0000, {24'h434D01, 8'(Q)}, "ID under ring traffic");
      end
      foreign_on = 0;
      repeat (10)
        @(negedge clk_ring);
      if (fwd_expect.size() != 0)
        fail($sformatf("%0d forwarded words missing", fwd_expect.size()));
      note($sformatf("%0d packets of other nodes forwarded", foreign_sent));

      // A ring reset while a histogram read waits for a free cycle: three words in turn on the
      // port leave it none. The read ends in the core unanswered, and the next request is
      // answered once and correctly.
      for (int k = 0; k < PORTS; k++)
        tr_kind[k] = PAT_OFF;
      tr_kind[0] = PAT_IL3;
      tr_nset[0] = 3;
      tr_hold = 0;
      // The reset lasts 23 core cycles and the next request needs some 35 more, so only a reset
      // soon after the core has taken the read meets it still waiting.
      for (int k = 0; k < 12; k++) begin
        ring_start(0, 0, hist_addr(0, {3'd3, 4'd2}, 0), 0);
        while (!slot[0].sent)
          @(negedge clk_ring);
        repeat (2 + k / 3)
          @(negedge clk_ring);
        #(1.3 * (k % 3));
        pulse_resets(0, 1, 0);
        ring_start(1, 0, 16'h0000, 0);
        ring_wait(1);
        ring_wait(0);
        if (slot[1].returned || slot[1].lost || slot[1].status != 0 || slot[1].rdata != {24'h434D01, 8'(Q)})
          fail($sformatf("ID read after a ring reset that cut a histogram read: status %0d data %08h",
                         slot[1].status, slot[1].rdata));
        expect_read(16'h0003, 32'(quiet), "QUIET after a ring reset that cut a histogram read");
        expect_read(16'h0000, {24'h434D01, 8'(Q)}, "ID after a ring reset that cut a histogram read");
      end
      tr_hold = 1;
    endtask

    // RESETS IN MID-TRAFFIC
    static task test_reset_traffic();
      longint total;
      bit [31:0] data;
      bit [63:0] dout;
      bit [3:0]  cap;
      start_up();
      wait_table_ready();
      for (int round = 0; round < 4; round++) begin
        for (int p = 0; p < PARTS; p++)
          set_queue(p, $urandom_range(2), $urandom_range(400), $urandom_range(300), 500 + $urandom_range(300),
                    400 + $urandom_range(100), $urandom_range(7));
        set_rate($urandom_range(3), 1, 0, 10'h0C0);
        set_glb($urandom_range(7), 0, 2, 1);
        reg_write(16'h0002, $urandom_range(8));
        for (int k = 0; k < PORTS; k++) begin
          tr_kind[k] = $urandom_range(1, 4);
          tr_pct[k] = 50 + $urandom_range(50);
          depth_walk[k] = $urandom_range(1) ? 200 : 0;
          for (int i = 0; i < 6; i++)
            set_cls[k][i] = 3'($urandom_range(7));
        end
        tr_hold = 0;
        core_cycles(300 + $urandom_range(500));
        case (round)
          0: begin
            pulse_resets(0, 1, 0);
            expect_read(16'h0000, {24'h434D01, 8'(Q)}, "ID after ring reset");
          end
          1: begin
            pulse_resets(0, 0, 1);
            tap_logic_reset();
            tap_dr(32, 0, dout);
            if (dout[31:0] != 32'h14A10001)
              fail($sformatf("IDCODE %08h after trst_n", dout[31:0]));
          end
          default: begin
            // events keep coming in reset and stop just before the release
            pulse_resets(1, round == 3, round == 3, 2.0);
            wait_release();
            tr_hold = 0;
            wait_table_ready();
          end
        endcase
        core_cycles(400);
        tr_hold = 1;
        core_cycles(40);
        hist_final(8 * round, 8 * round + 7, round == 2, total);
        wait_messages_drained();
        check_counters();
      end
    endtask

    // TEST LIST
    static task run_test(string name);
      case (name)
        "workload": test_workload();
        "credit_latency": test_credit_latency();
        "decision_latency": test_decision_latency();
        "estimator": test_estimator();
        "reports": test_reports();
        "throttle_full": test_throttle_full();
        "hist_readout": begin
          test_hist_readout();
          test_log();
        end
        "regs": test_regs();
        "bist": test_bist();
        "bist_faults": test_bist_faults();
        "ring_resets": test_ring_resets();
        "reset_traffic": test_reset_traffic();
        default: fail($sformatf("no test %s", name));
      endcase
    endtask
  endclass

  // RUN
  function automatic void finish_run();
    tr_hold = 1;
    if (pace_state == PACE_LIVE)
      note($sformatf("credit words checked on %0d cycles, largest hypothesis set %0d", credit_checked,
                     max_hyps_seen));
    note($sformatf("events %0d, messages %0d (%0d throttle, %0d release), retries %0d, ring delay max %0d, response max %0d",
                   events_sent, messages, msg_throttles, msg_releases, retries, ring_max_delay, ring_max_rsp));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    int seed = 1;
    hist = new();
    tbl = new();
    shadow_reset();
    traffic_defaults();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    ring_trace = $test$plusargs("ring_trace");
    msg_trace = $test$plusargs("msg_trace");
    void'($urandom(seed));
    bench::run_test(test_name);
    finish_run();
  end

  initial begin
    real limit_us = 80.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog expired");
    finish_run();
  end

endmodule
