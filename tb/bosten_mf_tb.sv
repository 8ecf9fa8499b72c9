`timescale 1ns/1ps

module bosten_mf_tb;

  import bosten_mf_model_pkg::*;

  // FIGURES FROM THE SPECIFICATION
  localparam int BUFFER_ROWS = 128;
  localparam int LATENCY = 14;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_FIRST_EDGE = 8;
  localparam int RING_TRANSIT = 16;
  localparam bit [15:0] IDENT_VALUE = 16'h4D46;

  // Allowances the specification leaves open
  localparam int FALL_EDGES = 4;        // edges from a reset seen low to its handshake outputs low
  localparam int CREDIT_LAG = 3;        // edges for a delivered row to return its credit
  localparam int INIT_LIMIT = 400;
  localparam int ANSWER_LIMIT = 400;    // ring edges from a command to its answer
  localparam int ERROR_LIMIT = 40;

  // Registers
  localparam bit [10:0] IDENT = 11'h000;
  localparam bit [10:0] STATUS = 11'h001;
  localparam bit [10:0] SCRATCH = 11'h002;
  localparam bit [10:0] FB_DROPPED = 11'h010;
  localparam bit [10:0] FB_UNMATCHED = 11'h011;
  localparam bit [10:0] CORRECTED = 11'h010;
  localparam bit [10:0] UNCORRECTABLE = 11'h011;
  localparam bit [10:0] INJ_MASK0 = 11'h020;
  localparam bit [10:0] INJ_CTRL = 11'h024;

  localparam bit [1:0] DONE = 2'd0;
  localparam bit [1:0] ERROR = 2'd1;
  localparam bit [1:0] BUSY = 2'd2;

  // CLOCKS, RESETS AND PORTS
  real  clk_period = 1.0;
  real  ring_period = 4.0;
  real  ring_phase = 0.37;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [31:0]  s_axis_tdata = '0;
  logic [3:0]   s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         fb_valid = 1'b0;
  logic         fb_ready;
  logic [31:0]  fb_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  bosten_mf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .fb_valid       (fb_valid),
    .fb_ready       (fb_ready),
    .fb_data        (fb_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN CONTROL
  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  real   watchdog_ns = 100000.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("MISMATCH at clk edge %0d, ring edge %0d (%0.3f ns): %s", clk_edge, ring_edge, $realtime, message);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches in %s", errors, test_name);
    end
    $finish;
  endtask

  // CORE STATE
  typedef enum {CORE_RESET, CORE_INIT, CORE_RUN} core_state_t;

  bosten_mf_model model = new();
  core_state_t    core_state = CORE_RESET;
  longint         clk_edge = 0;
  longint         reset_edge = 0;
  longint         release_edge = 0;
  longint         slot_zero_edge = -1;
  longint         last_not_running_edge = 0;
  longint         core_resets = 0;
  bit             powered = 1'b0;
  bit             fall_reported = 1'b0;
  int             fall_edges_seen = 0;
  bit             slot_zero_beat = 1'b0;
  bit             slot_zero_feedback = 1'b0;

  longint         accepted_beats = 0;
  longint         delivered_rows = 0;
  longint         delivered_before[64];
  bit             mready_history[64];
  longint         mready_low_edge = 0;
  bit             mready_held_high = 1'b0;
  longint         last_delivery_edge = -1000;
  bit             head_seen = 1'b0;
  bit             last_beat_accepted = 1'b0;
  bit             last_feedback_accepted = 1'b0;
  bit             previous_mvalid = 1'b0;
  bit             previous_mready = 1'b0;
  logic [127:0]   previous_mdata = '0;
  longint         most_outstanding = 0;
  longint         accepted_before_fall = -1;

  // Latency, in edges from the accepting edge to the row's first cycle on m_axis
  longint         exact_rows = 0;
  longint         late_rows = 0;
  int             latency_min = 1000;
  int             latency_max = 0;
  int             subbank_latency_min[SUBBANKS];
  int             subbank_latency_max[SUBBANKS];
  longint         subbank_rows[SUBBANKS];

  // Throughput window
  bit             measuring = 1'b0;
  longint         measure_first_edge = -1;
  longint         measure_last_edge = -1;
  longint         measure_bytes = 0;

  // Error injection
  bit             double_pending = 1'b0;
  bit [127:0]     double_flip = '0;
  longint         double_accept_edge = -1;
  longint         double_row_number = -1;
  bit [15:0]      corrected_expected = 0;
  bit [15:0]      uncorrectable_expected = 0;

  // Lane 3 results that the count cases expect, by slot
  bit [27:0]      expected_record[longint];
  string          expected_case[longint];

  // Register shadows
  bit [15:0]      scratch_shadow[5];
  bit [15:0]      mask_shadow[4];
  bit [15:0]      control_shadow = 0;

  function automatic void restart_core();
    model.reset();
    accepted_beats = 0;
    delivered_rows = 0;
    foreach (delivered_before[i]) begin
      delivered_before[i] = 0;
    end
    head_seen = 0;
    last_delivery_edge = -1000;
    previous_mvalid = 0;
    double_pending = 0;
    corrected_expected = 0;
    uncorrectable_expected = 0;
    foreach (scratch_shadow[i]) begin
      scratch_shadow[i] = 0;
    end
    foreach (mask_shadow[i]) begin
      mask_shadow[i] = 0;
    end
    control_shadow = 0;
    fall_reported = 0;
  endfunction

  function automatic string describe(bit [127:0] data);
    string text = "";
    for (int k = 0; k < 2; k++) begin
      bit [63:0] code = data[64*k +: 64];
      bit [56:0] payload = extract(code);
      text = {text, $sformatf(" cw%0d[last %0d lane%0d %0d/%0d lane%0d %0d/%0d syn %0d par %0d]", k, payload[56],
                              2*k, payload[13:0], payload[27:14], 2*k + 1, payload[41:28], payload[55:42],
                              syndrome(code), ^code)};
    end
    return text;
  endfunction

  function automatic void note_head();
    row_t   row;
    longint appear;
    int     latency;
    bit     exact;
    if (model.rows.size() == 0) begin
      fail("m_axis_tvalid high with no row expected");
      return;
    end
    if (head_seen) begin
      return;
    end
    head_seen = 1;
    row = model.rows[0];
    appear = clk_edge - 1;
    latency = int'(appear - row.accept_edge);
    if (latency < LATENCY) begin
      fail($sformatf("row accepted at edge %0d on m_axis from edge %0d, before edge a+%0d", row.accept_edge, appear, LATENCY));
    end
    exact = last_delivery_edge <= row.accept_edge + LATENCY;
    if (latency < 60) begin
      for (longint e = row.accept_edge + 1; e <= row.accept_edge + LATENCY; e++) begin
        exact &= mready_history[e % 64];
      end
    end else begin
      exact &= mready_low_edge <= row.accept_edge;
    end
    if (!exact) begin
      late_rows++;
      return;
    end
    if (latency != LATENCY) begin
      fail($sformatf("row accepted at edge %0d on an empty buffer first on m_axis at edge %0d, latency %0d, expected %0d",
                     row.accept_edge, appear, latency, LATENCY));
    end
    exact_rows++;
    latency_min = latency < latency_min ? latency : latency_min;
    latency_max = latency > latency_max ? latency : latency_max;
    for (int g = 0; g < SUBBANKS; g++) begin
      if (row.lookup_subbanks[g]) begin
        subbank_rows[g]++;
        subbank_latency_min[g] = latency < subbank_latency_min[g] ? latency : subbank_latency_min[g];
        subbank_latency_max[g] = latency > subbank_latency_max[g] ? latency : subbank_latency_max[g];
      end
    end
  endfunction

  function automatic void check_expected_record(longint n);
    bit [56:0] payload = extract(m_axis_tdata[127:64]);
    bit [27:0] expected = expected_record[n];
    if (payload[55:28] != expected) begin
      fail($sformatf("case %s: lookup in slot %0d returned dist0 %0d dist1 %0d, expected %0d and %0d", expected_case[n], n,
                     payload[41:28], payload[55:42], expected[13:0], expected[27:14]));
    end
    expected_record.delete(n);
    expected_case.delete(n);
  endfunction

  function automatic void check_row();
    row_t row;
    if (model.rows.size() == 0) begin
      fail($sformatf("row delivered with none expected: %h", m_axis_tdata));
      return;
    end
    row = model.rows.pop_front();
    head_seen = 0;
    delivered_rows++;
    last_delivery_edge = clk_edge;
    if (expected_record.exists(row.slot)) begin
      check_expected_record(row.slot);
    end
    if (m_axis_tdata === row.data) begin
      return;
    end
    if (double_pending && m_axis_tdata === (row.data ^ double_flip)) begin
      double_pending = 0;
      double_accept_edge = row.accept_edge;
      double_row_number = delivered_rows - 1;
      uncorrectable_expected = bosten_mf_model::saturating_increment(uncorrectable_expected);
      return;
    end
    fail($sformatf("row of slot %0d accepted at edge %0d\n    expected %h%s\n    seen     %h%s", row.slot, row.accept_edge,
                   row.data, describe(row.data), m_axis_tdata, describe(m_axis_tdata)));
  endfunction

  // CORE MONITOR
  // Samples at the rising edge of clk, before the design's registers take their new values.
  always @(posedge clk) core_monitor();

  function automatic void core_monitor();
    bit beat = s_axis_tvalid && s_axis_tready;
    bit feedback = fb_valid && fb_ready;
    bit delivered = m_axis_tvalid && m_axis_tready;

    clk_edge++;
    mready_history[clk_edge % 64] = m_axis_tready;
    if (!m_axis_tready) begin
      mready_low_edge = clk_edge;
    end
    delivered_before[clk_edge % 64] = delivered_rows;
    last_beat_accepted = beat;
    last_feedback_accepted = feedback;

    // Core reset
    if (!rst_n) begin
      if (core_state != CORE_RESET) begin
        core_state = CORE_RESET;
        reset_edge = clk_edge;
        core_resets++;
        fall_reported = 0;
      end
      last_not_running_edge = clk_edge;
      if (!fall_reported && !s_axis_tready && !fb_ready && !m_axis_tvalid) begin
        fall_reported = 1;
        fall_edges_seen = int'(clk_edge - reset_edge) > fall_edges_seen ? int'(clk_edge - reset_edge) : fall_edges_seen;
      end
      if (clk_edge >= reset_edge + FALL_EDGES && (s_axis_tready || fb_ready || m_axis_tvalid)) begin
        fail($sformatf("handshake output high %0d edges into the core reset (tready %0d fb_ready %0d tvalid %0d)",
                       clk_edge - reset_edge, s_axis_tready, fb_ready, m_axis_tvalid));
      end
      if (delivered) begin
        check_row();
      end
      previous_mvalid = 0;
      return;
    end

    if (core_state == CORE_RESET) begin
      core_state = CORE_INIT;
      release_edge = clk_edge;
      powered = 1;
      restart_core();
    end

    // Initialization
    if (core_state == CORE_INIT) begin
      last_not_running_edge = clk_edge;
      if (m_axis_tvalid) begin
        fail("m_axis_tvalid high before any beat after the core reset");
      end
      if (!s_axis_tready && !fb_ready) begin
        if (clk_edge == release_edge + INIT_LIMIT) begin
          fail($sformatf("s_axis_tready still low %0d edges after the core reset", INIT_LIMIT));
        end
        return;
      end
      if (!(s_axis_tready && fb_ready)) begin
        fail($sformatf("s_axis_tready %0d and fb_ready %0d do not rise together", s_axis_tready, fb_ready));
      end
      core_state = CORE_RUN;
      slot_zero_edge = clk_edge;
      slot_zero_beat = beat;
      slot_zero_feedback = feedback;
      mready_held_high = 1;
    end

    // Handshake outputs
    if (!fb_ready) begin
      fail("fb_ready low after initialization");
    end
    if (!m_axis_tready) begin
      mready_held_high = 0;
    end
    if (!s_axis_tready) begin
      longint outstanding = accepted_beats - delivered_before[(clk_edge - CREDIT_LAG) % 64];
      if (mready_held_high) begin
        fail("s_axis_tready low with m_axis_tready held high since initialization");
      end else if (clk_edge - slot_zero_edge > CREDIT_LAG && outstanding < BUFFER_ROWS) begin
        fail($sformatf("s_axis_tready low with %0d rows accepted and not yet delivered", accepted_beats - delivered_rows));
      end
      if (accepted_before_fall < 0) begin
        accepted_before_fall = accepted_beats - delivered_rows;
      end
    end
    if (previous_mvalid && !previous_mready && (!m_axis_tvalid || m_axis_tdata !== previous_mdata)) begin
      fail("m_axis_tdata or m_axis_tvalid changed while m_axis_tready was low");
    end
    previous_mvalid = m_axis_tvalid;
    previous_mready = m_axis_tready;
    previous_mdata = m_axis_tdata;

    // Rows out
    if (m_axis_tvalid) begin
      note_head();
    end
    if (delivered) begin
      check_row();
    end

    // Beats and feedback in
    if (beat) begin
      accepted_beats++;
      if (accepted_beats - delivered_rows > most_outstanding) begin
        most_outstanding = accepted_beats - delivered_rows;
      end
      if (measuring) begin
        if (measure_first_edge < 0) begin
          measure_first_edge = clk_edge;
        end
        measure_last_edge = clk_edge;
        measure_bytes += $countones(s_axis_tkeep);
      end
    end
    model.step(beat, s_axis_tdata, s_axis_tkeep, s_axis_tlast, feedback, fb_data, clk_edge);
  endfunction

  // STIMULUS
  typedef struct {
    bit [31:0] data;
    bit [3:0]  keep;
    bit        last;
  } beat_t;

  typedef enum {CRAFT_MIXED, CRAFT_RESERVED, CRAFT_ONE_SUBBANK, CRAFT_PLANNED} craft_t;

  beat_t     beats[$];
  bit [31:0] feedback_words[$];
  int        valid_percent = 100;
  int        ready_percent = 100;
  int        feedback_percent = 0;
  int        matched_percent = 50;
  int        feedback_subbank = -1;
  int        feedback_subbanks[$];
  int        feedback_reach = 256;
  int        craft_beats = 0;
  craft_t    craft_kind = CRAFT_MIXED;
  int        craft_subbank = 0;
  bit [31:0] planned[longint];
  bit [31:0] planned_feedback[longint];

  // Generated stream: every byte handed out, by its stream position
  bit [7:0]  stream_bytes[65536];
  longint    generated = 0;
  longint    frame_fill = 0;
  bit [7:0]  frame_history[3];
  bit [7:0]  open_frame[$];

  function automatic void note_byte(bit [7:0] value);
    stream_bytes[16'(generated)] = value;
    generated++;
    frame_history[0] = frame_history[1];
    frame_history[1] = frame_history[2];
    frame_history[2] = value;
    frame_fill++;
  endfunction

  function automatic void add_byte(bit [7:0] value);
    note_byte(value);
    open_frame.push_back(value);
  endfunction

  function automatic void add_random(int length);
    for (int i = 0; i < length; i++) begin
      add_byte(8'($urandom));
    end
  endfunction

  function automatic void add_copy(int distance, int length);
    for (int i = 0; i < length; i++) begin
      add_byte(stream_bytes[16'(generated - distance)]);
    end
  endfunction

  function automatic void add_run(bit [7:0] value, int length);
    for (int i = 0; i < length; i++) begin
      add_byte(value);
    end
  endfunction

  function automatic void add_pattern(int period, int length);
    bit [7:0] unit[$];
    for (int i = 0; i < period; i++) begin
      unit.push_back(8'($urandom));
    end
    for (int i = 0; i < length; i++) begin
      add_byte(unit[i % period]);
    end
  endfunction

  // Queues the whole beats of the open frame and keeps the frame open.
  function automatic void flush_beats();
    while (open_frame.size() >= 4) begin
      beat_t b;
      b.data = {open_frame[3], open_frame[2], open_frame[1], open_frame[0]};
      b.keep = 4'b1111;
      b.last = 1'b0;
      beats.push_back(b);
      repeat (4) begin
        void'(open_frame.pop_front());
      end
    end
  endfunction

  // Ends the open frame and queues its beats. An empty last beat follows when asked, or for an empty frame.
  function automatic void close_frame(bit empty_last = 0);
    int length = open_frame.size();
    for (int i = 0; i < length; i += 4) begin
      beat_t b;
      int    n = length - i < 4 ? length - i : 4;
      b.data = $urandom;
      for (int j = 0; j < n; j++) begin
        b.data[8*j +: 8] = open_frame[i + j];
      end
      b.keep = 4'((1 << n) - 1);
      b.last = i + 4 >= length && !empty_last;
      beats.push_back(b);
    end
    if (empty_last || length == 0) begin
      beats.push_back('{data: $urandom, keep: 4'b0000, last: 1'b1});
    end
    open_frame.delete();
    frame_fill = 0;
  endfunction

  function automatic int copy_distance();
    case ($urandom_range(0, 9))
      0, 1, 2: return $urandom_range(1, 64);
      3, 4, 5: return $urandom_range(65, 2048);
      6, 7:    return $urandom_range(2049, 16383);
      8:       return $urandom_range(16370, 16400);
      default: return int'(frame_fill) + $urandom_range(1, 600);
    endcase
  endfunction

  // A frame of literals, copies, runs and short periods, so that matches occur at every distance.
  function automatic void build_frame(int length, bit empty_last = 0, int run_percent = 12);
    while (open_frame.size() < length) begin
      int left = length - open_frame.size();
      int pick = $urandom_range(0, 99);
      int n;
      if (pick < run_percent) begin
        n = $urandom_range(8, 160);
        if (pick % 2 == 0) begin
          add_run($urandom_range(0, 3) == 0 ? 8'h00 : 8'($urandom), n < left ? n : left);
        end else begin
          add_pattern($urandom_range(2, 12), n < left ? n : left);
        end
      end else if (pick < run_percent + 30) begin
        n = $urandom_range(1, 24);
        add_random(n < left ? n : left);
      end else begin
        n = $urandom_range(4, 40);
        add_copy(copy_distance(), n < left ? n : left);
      end
    end
    close_frame(empty_last);
  endfunction

  function automatic bit [31:0] make_feedback();
    bit [10:0] bucket = 11'($urandom);
    bit [15:0] position = 16'($urandom);
    if ($urandom_range(0, 99) < matched_percent) begin
      insert_t recent = model.recent_insert(feedback_reach);
      bucket = recent.bucket;
      position = recent.position;
    end
    if (feedback_subbank >= 0) begin
      bucket[10:7] = 4'(feedback_subbank);
    end else if (feedback_subbanks.size() > 0) begin
      bucket[10:7] = 4'(feedback_subbanks[$urandom_range(0, feedback_subbanks.size() - 1)]);
    end
    return {2'($urandom), 3'($urandom), position, bucket};
  endfunction

  // Picks each new byte of a beat so that its lane's window lands on the wanted sub-bank.
  function automatic beat_t craft_beat(longint slot);
    beat_t b;
    int    target[4];
    int    g = $urandom_range(0, SUBBANKS - 1);
    int    h = $urandom_range(0, SUBBANKS - 1);
    int    reserved_subbank = slot >= 0 && slot % 4 == 0 ? int'((slot % RESERVED_PERIOD) / 4) : -1;
    int    choice = $urandom_range(0, 5);
    if (craft_kind == CRAFT_PLANNED) begin
      b.data = planned.exists(slot) ? planned[slot] : 32'd0;
      b.keep = 4'b1111;
      b.last = 1'b0;
      for (int j = 0; j < 4; j++) begin
        note_byte(b.data[8*j +: 8]);
      end
      return b;
    end else if (craft_kind == CRAFT_ONE_SUBBANK) begin
      target = '{craft_subbank, craft_subbank, craft_subbank, craft_subbank};
    end else if (reserved_subbank >= 0 && (craft_kind == CRAFT_RESERVED || choice < 3)) begin
      target = '{reserved_subbank, g, reserved_subbank, choice == 0 ? reserved_subbank : -1};
      if (choice == 1) begin
        target[0] = g;
      end
    end else begin
      case (choice)
        0, 1:    target = '{g, g, g, g};
        2:       target = '{g, g, h, h};
        3:       target = '{g, h, g, h};
        4:       target = '{-1, g, g, -1};
        default: target = '{-1, -1, -1, -1};
      endcase
    end
    b.keep = 4'b1111;
    b.last = 1'b0;
    for (int j = 0; j < 4; j++) begin
      int       start = $urandom_range(0, 255);
      bit [7:0] value = 8'(start);
      if (target[j] >= 0 && frame_fill >= 3) begin
        for (int k = 0; k < 256; k++) begin
          bit [7:0]  candidate = 8'(start + k);
          bit [10:0] bucket = bucket_of({candidate, frame_history[2], frame_history[1], frame_history[0]});
          if (int'(bucket[10:7]) == target[j]) begin
            value = candidate;
            break;
          end
        end
      end
      b.data[8*j +: 8] = value;
      note_byte(value);
    end
    return b;
  endfunction

  function automatic bit next_beat(longint upcoming, output beat_t b);
    if (beats.size() > 0) begin
      b = beats.pop_front();
      return 1;
    end
    if (craft_beats > 0) begin
      b = craft_beat(core_state == CORE_RUN ? upcoming - slot_zero_edge : -1);
      craft_beats--;
      if (craft_beats == 0) begin
        b.last = 1;
        frame_fill = 0;
      end
      return 1;
    end
    return 0;
  endfunction

  // CORE DRIVER
  // Drives at the falling edge of clk what the next rising edge will see.
  always @(negedge clk) core_driver();

  function automatic void core_driver();
    longint upcoming = clk_edge + 1;
    beat_t  b;

    // Nothing is offered before the power-up reset has acted on the handshake outputs.
    if (!powered && upcoming <= FALL_EDGES) begin
      s_axis_tvalid = 0;
      fb_valid = 0;
      m_axis_tready = 0;
      return;
    end

    if (!(s_axis_tvalid && !last_beat_accepted)) begin
      if ($urandom_range(0, 99) < valid_percent && next_beat(upcoming, b)) begin
        s_axis_tvalid = 1;
        s_axis_tdata = b.data;
        s_axis_tkeep = b.keep;
        s_axis_tlast = b.last;
      end else begin
        s_axis_tvalid = 0;
        s_axis_tdata = $urandom;
        s_axis_tkeep = 4'($urandom);
        s_axis_tlast = 1'($urandom);
      end
    end

    if (!(fb_valid && !last_feedback_accepted)) begin
      if (core_state == CORE_RUN && planned_feedback.exists(upcoming - slot_zero_edge)) begin
        fb_valid = 1;
        fb_data = planned_feedback[upcoming - slot_zero_edge];
        planned_feedback.delete(upcoming - slot_zero_edge);
      end else if (feedback_words.size() > 0) begin
        fb_valid = 1;
        fb_data = feedback_words.pop_front();
      end else if ($urandom_range(0, 99) < feedback_percent) begin
        fb_valid = 1;
        fb_data = make_feedback();
      end else begin
        fb_valid = 0;
        fb_data = $urandom;
      end
    end

    m_axis_tready = $urandom_range(0, 99) < ready_percent;
  endfunction

  // RING HOST
  typedef struct {
    int        node;
    bit        write;
    bit [10:0] address;
    bit [15:0] data;
    bit        sent;
    longint    sent_edge;
    longint    sent_clk_edge;
    bit        answered;
    bit        lost;
    bit [1:0]  status;
    bit [15:0] answer;
    longint    answer_edge;
    longint    answer_clk_edge;
  } command_t;

  typedef struct {
    bit        valid;
    bit [15:0] data;
    int        command;
    bit        passes;
    bit        optional;
  } ring_word_t;

  typedef struct {
    longint    edge_number;
    bit [15:0] data;
    bit        optional;
  } passing_t;

  command_t   commands[$];
  ring_word_t ring_words[$];
  passing_t   passing[$];
  int         waiting[8][$];
  longint     ring_edge = 0;
  longint     ring_send_from = 0;
  bit         ring_in_reset = 1'b1;
  longint     ring_reset_edge = 0;
  longint     ring_release_edge = 0;
  bit         ring_lost_done = 1'b0;
  bit         ring_send_in_reset = 1'b0;
  bit         have_header = 1'b0;
  bit [15:0]  header_word = '0;
  longint     responses = 0;
  longint     passed_words = 0;

  function automatic bit [15:0] command_header(int node, bit write, bit [10:0] address);
    return {1'b0, write, 3'(node), address};
  endfunction

  function automatic void queue_word(bit valid, bit [15:0] data, int command = -1, bit passes = 0, bit optional = 0);
    ring_words.push_back('{valid: valid, data: data, command: command, passes: passes, optional: optional});
  endfunction

  function automatic int queue_command(int node, bit write, bit [10:0] address, bit [15:0] data, int gap = 2, bit answered = 1);
    command_t c;
    int       id = commands.size();
    c.node = node;
    c.write = write;
    c.address = address;
    c.data = write ? data : 16'h0000;
    c.sent = 0;
    c.answered = 0;
    c.lost = !answered;
    commands.push_back(c);
    queue_word(1, command_header(node, write, address), answered ? id : -1);
    queue_word(1, c.data);
    repeat (gap) begin
      queue_word(0, 0);
    end
    return id;
  endfunction

  function automatic void lose_waiting();
    for (int n = 0; n < 8; n++) begin
      foreach (waiting[n][i]) begin
        commands[waiting[n][i]].lost = 1;
      end
      waiting[n].delete();
    end
    passing.delete();
    have_header = 0;
  endfunction

  always @(negedge ring_clk) ring_driver();

  function automatic void ring_driver();
    longint upcoming = ring_edge + 1;
    if (ring_words.size() > 0 && (ring_send_in_reset || ring_rst_n && !ring_in_reset && upcoming >= ring_send_from)) begin
      ring_word_t w = ring_words.pop_front();
      ring_in_valid = w.valid;
      ring_in_data = w.valid ? w.data : 16'($urandom);
      if (w.command >= 0) begin
        commands[w.command].sent = 1;
        commands[w.command].sent_edge = upcoming;
        commands[w.command].sent_clk_edge = clk_edge;
        waiting[commands[w.command].node].push_back(w.command);
      end
      if (w.valid && w.passes) begin
        passing.push_back('{edge_number: upcoming + RING_TRANSIT, data: w.data, optional: w.optional});
      end
    end else begin
      ring_in_valid = 0;
      ring_in_data = 16'($urandom);
    end
  endfunction

  function automatic void take_response(bit [15:0] header, bit [15:0] data);
    int node = int'(header[13:11]);
    int id;
    responses++;
    if (header[10:2] != 0 || header[1:0] == 2'd3) begin
      fail($sformatf("response header %h has a bad status field", header));
    end
    if (waiting[node].size() == 0) begin
      fail($sformatf("response %h %h from node %0d with no command waiting", header, data, node));
      return;
    end
    id = waiting[node].pop_front();
    commands[id].answered = 1;
    commands[id].status = header[1:0];
    commands[id].answer = data;
    commands[id].answer_edge = ring_edge;
    commands[id].answer_clk_edge = clk_edge;
    if (header[14] != commands[id].write) begin
      fail($sformatf("response %h to node %0d carries bit 14 = %0d for a command with %0d", header, node, header[14], commands[id].write));
    end
    if ((commands[id].write || header[1:0] != DONE) && data != 0) begin
      fail($sformatf("response %h of node %0d carries data %h where zero is due", header, node, data));
    end
  endfunction

  // RING MONITOR
  always @(posedge ring_clk) ring_monitor();

  function automatic void ring_monitor();
    ring_edge++;

    if (!ring_rst_n) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1;
        ring_reset_edge = ring_edge;
        ring_lost_done = 0;
        foreach (ring_words[i]) begin
          if (ring_words[i].command >= 0) begin
            commands[ring_words[i].command].lost = 1;
          end
        end
        ring_words.delete();
      end
      // Words still leaving complete normally, though a response may be cut. Before the first release the
      // outputs are not yet defined, so only answers to waiting commands are taken.
      if (ring_edge < ring_reset_edge + FALL_EDGES) begin
        if (ring_out_valid) begin
          if (passing.size() > 0 && passing[0].edge_number == ring_edge && passing[0].data == ring_out_data) begin
            void'(passing.pop_front());
          end else if (have_header) begin
            have_header = 0;
            if (waiting[header_word[13:11]].size() > 0) begin
              take_response(header_word, ring_out_data);
            end
          end else if (ring_out_data[15]) begin
            have_header = 1;
            header_word = ring_out_data;
          end
        end
        return;
      end
      if (!ring_lost_done) begin
        ring_lost_done = 1;
        lose_waiting();
      end
      if (ring_out_valid) begin
        fail($sformatf("ring_out_valid high %0d ring edges into the ring reset", ring_edge - ring_reset_edge));
      end
      return;
    end

    if (ring_in_reset) begin
      ring_in_reset = 0;
      ring_release_edge = ring_edge;
      ring_send_from = ring_edge + RING_FIRST_EDGE - 1;
      if (!ring_lost_done) begin
        ring_lost_done = 1;
        lose_waiting();
      end
    end

    // Words that pass every node
    while (passing.size() > 0 && passing[0].edge_number < ring_edge) begin
      if (!passing[0].optional) begin
        fail($sformatf("word %h due on ring_out at ring edge %0d did not come", passing[0].data, passing[0].edge_number));
      end
      void'(passing.pop_front());
    end
    if (passing.size() > 0 && passing[0].edge_number == ring_edge) begin
      if (ring_out_valid && ring_out_data == passing[0].data) begin
        void'(passing.pop_front());
        passed_words++;
        if (have_header) begin
          fail("a passing word came between the two words of a response");
          have_header = 0;
        end
        return;
      end
      if (!passing[0].optional) begin
        fail($sformatf("word %h due on ring_out at ring edge %0d, seen valid %0d data %h", passing[0].data, ring_edge,
                       ring_out_valid, ring_out_data));
      end
      void'(passing.pop_front());
    end

    // Responses
    if (ring_out_valid) begin
      if (have_header) begin
        have_header = 0;
        take_response(header_word, ring_out_data);
      end else begin
        header_word = ring_out_data;
        have_header = 1;
        if (!ring_out_data[15]) begin
          fail($sformatf("word %h on ring_out is neither a response nor a passing word", ring_out_data));
          have_header = 0;
        end
      end
    end else if (have_header) begin
      fail($sformatf("response header %h without its data word", header_word));
      have_header = 0;
    end

    // Commands that are never answered
    for (int n = 0; n < 8; n++) begin
      if (waiting[n].size() > 0 && ring_edge > commands[waiting[n][0]].sent_edge + ANSWER_LIMIT) begin
        int id = waiting[n].pop_front();
        commands[id].lost = 1;
        fail($sformatf("command %0d to node %0d (address %h) sent at ring edge %0d has no answer", id, n,
                       commands[id].address, commands[id].sent_edge));
      end
    end
  endfunction

  // WAITING
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  task automatic wait_ready();
    while (core_state != CORE_RUN) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_answer(int id);
    while (!commands[id].answered && !commands[id].lost) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic wait_ring_idle();
    while (ring_words.size() > 0) begin
      @(posedge ring_clk);
    end
    for (int n = 0; n < 8; n++) begin
      while (waiting[n].size() > 0) begin
        @(posedge ring_clk);
      end
    end
  endtask

  task automatic wait_stream_sent();
    while (beats.size() > 0 || craft_beats > 0 || (s_axis_tvalid && !last_beat_accepted)) begin
      @(posedge clk);
    end
  endtask

  // Every beat delivered and the feedback queues empty.
  task automatic wait_drained();
    int saved = ready_percent;
    wait_stream_sent();
    feedback_percent = 0;
    while (feedback_words.size() > 0 || (fb_valid && !last_feedback_accepted)) begin
      @(posedge clk);
    end
    if (ready_percent == 0) begin
      ready_percent = 100;
    end
    while (core_state != CORE_RUN || accepted_beats != delivered_rows || model.rows.size() > 0 || !model.queues_empty()) begin
      @(posedge clk);
    end
    cycles(24);
    ready_percent = saved;
  endtask

  // REGISTER ACCESS
  task automatic access(int node, bit write, bit [10:0] address, bit [15:0] data, output bit [1:0] status,
                        output bit [15:0] answer, output bit lost);
    int id = queue_command(node, write, address, data);
    wait_answer(id);
    status = commands[id].status;
    answer = commands[id].answer;
    lost = commands[id].lost;
  endtask

  task automatic expect_read(int node, bit [10:0] address, bit [1:0] status, bit [15:0] value, string what);
    bit [1:0]  seen_status;
    bit [15:0] seen;
    bit        lost;
    access(node, 0, address, 0, seen_status, seen, lost);
    if (lost) begin
      fail($sformatf("read of %s at node %0d got no answer", what, node));
    end else if (seen_status != status || seen != value) begin
      fail($sformatf("read of %s (address %h) at node %0d: status %0d data %h, expected status %0d data %h", what, address,
                     node, seen_status, seen, status, value));
    end
  endtask

  task automatic expect_write(int node, bit [10:0] address, bit [15:0] data, bit [1:0] status, string what);
    bit [1:0]  seen_status;
    bit [15:0] seen;
    bit        lost;
    access(node, 1, address, data, seen_status, seen, lost);
    if (lost) begin
      fail($sformatf("write of %s at node %0d got no answer", what, node));
    end else if (seen_status != status) begin
      fail($sformatf("write of %s (address %h) at node %0d: status %0d, expected %0d", what, address, node, seen_status, status));
    end
  endtask

  function automatic bit [15:0] status_value(int node);
    return node == 0 ? 16'h0001 : {5'd0, 3'(node), 1'b0, 3'(WAYS), 3'd0, 1'b1};
  endfunction

  task automatic write_scratch(int node, bit [15:0] value);
    expect_write(node, SCRATCH, value, DONE, "SCRATCH");
    scratch_shadow[node] = value;
  endtask

  task automatic write_mask(int word, bit [15:0] value);
    expect_write(0, INJ_MASK0 + 11'(word), value, DONE, "INJ_MASK");
    mask_shadow[word] = value;
  endtask

  // Counters are read while no event can reach them.
  task automatic check_counters(string when);
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_read(1 + p, FB_DROPPED, DONE, model.fb_dropped[p], {"FB_DROPPED ", when});
      expect_read(1 + p, FB_UNMATCHED, DONE, model.fb_unmatched[p], {"FB_UNMATCHED ", when});
    end
    expect_read(0, CORRECTED, DONE, corrected_expected, {"CORRECTED ", when});
    expect_read(0, UNCORRECTABLE, DONE, uncorrectable_expected, {"UNCORRECTABLE ", when});
  endtask

  task automatic clear_counters();
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_write(1 + p, FB_DROPPED, 16'($urandom), DONE, "FB_DROPPED");
      expect_write(1 + p, FB_UNMATCHED, 16'($urandom), DONE, "FB_UNMATCHED");
      model.fb_dropped[p] = 0;
      model.fb_unmatched[p] = 0;
    end
    expect_write(0, CORRECTED, 16'($urandom), DONE, "CORRECTED");
    expect_write(0, UNCORRECTABLE, 16'($urandom), DONE, "UNCORRECTABLE");
    corrected_expected = 0;
    uncorrectable_expected = 0;
  endtask

  task automatic check_reset_values(string when);
    for (int node = 0; node < 5; node++) begin
      expect_read(node, IDENT, DONE, IDENT_VALUE, {"IDENT ", when});
      expect_read(node, STATUS, DONE, status_value(node), {"STATUS ", when});
      expect_read(node, SCRATCH, DONE, 16'h0000, {"SCRATCH ", when});
    end
    for (int word = 0; word < 4; word++) begin
      expect_read(0, INJ_MASK0 + 11'(word), DONE, 16'h0000, {"INJ_MASK ", when});
    end
    expect_read(0, INJ_CTRL, DONE, 16'h0000, {"INJ_CTRL ", when});
    check_counters(when);
  endtask

  // RESETS
  task automatic core_reset_pulse(real fraction, int length = CORE_RESET_CYCLES);
    @(posedge clk);
    #(fraction * clk_period);
    rst_n = 0;
    #(length * clk_period);
    rst_n = 1;
  endtask

  task automatic ring_reset_pulse(real fraction, int length = RING_RESET_CYCLES);
    @(posedge ring_clk);
    #(fraction * ring_period);
    ring_rst_n = 0;
    #(length * ring_period);
    ring_rst_n = 1;
  endtask

  // Both resets from time zero, each at its minimum length, with both clocks running.
  task automatic power_up();
    feedback_words.push_back(make_feedback());
    if (beats.size() == 0) begin
      build_frame(64);
    end
    fork
      begin
        #(CORE_RESET_CYCLES * clk_period + 0.3 * clk_period);
        rst_n = 1;
      end
      begin
        #(ring_phase + RING_RESET_CYCLES * ring_period + 0.6 * ring_period);
        ring_rst_n = 1;
      end
    join
    wait_ready();
    check_first_transfers("after power-up");
    while (ring_edge < ring_send_from) begin
      @(posedge ring_clk);
    end
  endtask

  function automatic void check_first_transfers(string when);
    if (!slot_zero_beat) begin
      fail({"no beat accepted at the first edge with s_axis_tready high ", when});
    end
    if (!slot_zero_feedback) begin
      fail({"no feedback word accepted at the first edge with fb_ready high ", when});
    end
  endfunction

  function automatic void require(bit condition, string what);
    if (!condition) begin
      fail({"the run did not reach its case: ", what});
    end
  endfunction

  function automatic void print_coverage();
    $display("COVER lookups %0d candidates %0d second %0d collision literals %0d reserved literals %0d",
             model.lookups, model.candidates, model.second_candidates, model.collision_literals, model.reserved_literals);
    $display("COVER same row next slot %0d second slot %0d feedback applied %0d kept %0d unmatched %0d dropped %0d after lookup %0d",
             model.same_row_next_slot, model.same_row_second_slot, model.feedback_applied, model.feedback_kept,
             model.feedback_total_unmatched, model.feedback_total_dropped, model.feedback_after_lookup);
    $display("COVER scrubs %0d clears %0d near limit after scrub %0d full rows %0d rows %0d exact %0d late %0d responses %0d passed %0d",
             model.scrubs, model.scrub_clears, model.near_limit_after_scrub, model.victims_live, delivered_rows, exact_rows,
             late_rows, responses, passed_words);
    $display("COVER core resets %0d, outputs low %0d edges after a core reset, most outstanding %0d", core_resets, fall_edges_seen,
             most_outstanding);
  endfunction

  // BACKGROUND TRAFFIC
  bit streaming = 1'b0;
  int stream_length_min = 16;
  int stream_length_max = 2000;
  bit stream_partial = 1'b0;
  bit ring_chatter = 1'b0;

  task automatic start_streaming();
    streaming = 1;
    fork
      while (streaming) begin
        while (streaming && beats.size() < 64 && craft_beats == 0) begin
          int length = $urandom_range(stream_length_min, stream_length_max);
          build_frame(stream_partial ? length : length & ~3, stream_partial && $urandom_range(0, 7) == 0);
        end
        @(posedge clk);
      end
    join_none
  endtask

  // Reads of IDENT at every node. An access that meets a core reset may answer error.
  task automatic start_ring_chatter();
    ring_chatter = 1;
    fork
      while (ring_chatter) begin
        int node = $urandom_range(0, 4);
        int id = queue_command(node, 0, IDENT, 0, $urandom_range(2, 6));
        wait_answer(id);
        if (commands[id].answered) begin
          if (commands[id].status == DONE && commands[id].answer != IDENT_VALUE) begin
            fail($sformatf("IDENT of node %0d read %h", node, commands[id].answer));
          end else if (commands[id].status == ERROR && last_not_running_edge < commands[id].sent_clk_edge) begin
            fail($sformatf("IDENT of node %0d answered error with the core running", node));
          end else if (commands[id].status == BUSY) begin
            fail($sformatf("IDENT of node %0d answered busy with one command outstanding", node));
          end
        end
      end
    join_none
  endtask

  task automatic stop_ring_chatter();
    ring_chatter = 0;
    wait_ring_idle();
  endtask

  // Four bytes repeated: each lane then looks up one row in every slot. The unit is chosen so that the four
  // lanes land on the sub-banks 4k to 4k+3.
  function automatic bit [31:0] hammer_unit(int k);
    forever begin
      bit [31:0] unit = $urandom;
      bit [3:0]  hit = '0;
      for (int j = 0; j < 4; j++) begin
        bit [31:0] window = {unit, unit} >> (8 * (j + 1));
        bit [10:0] bucket = bucket_of(window);
        if (bucket[10:9] == 2'(k)) begin
          hit[bucket[8:7]] = 1;
        end
      end
      if (hit == 4'b1111) begin
        return unit;
      end
    end
  endfunction

  function automatic void add_unit(bit [31:0] unit, int repeats);
    repeat (repeats) begin
      for (int j = 0; j < 4; j++) begin
        add_byte(unit[8*j +: 8]);
      end
    end
  endfunction

  function automatic bit [63:0] random_double_mask();
    int first = $urandom_range(0, 63);
    int second = (first + $urandom_range(1, 63)) % 64;
    return (64'd1 << first) | (64'd1 << second);
  endfunction

  task automatic load_mask(bit [63:0] mask);
    for (int word = 0; word < 4; word++) begin
      if (mask_shadow[word] != mask[16*word +: 16]) begin
        write_mask(word, mask[16*word +: 16]);
      end
    end
  endtask

  // Arms a double error and checks that exactly one row carries it, written while the arming access was under way.
  task automatic inject_double(int select, bit [63:0] mask);
    longint start;
    longint answered;
    longint rows;
    load_mask(mask);
    double_flip = select ? {mask, 64'd0} : {64'd0, mask};
    double_pending = 1;
    start = clk_edge;
    expect_write(0, INJ_CTRL, 16'(2 * select + 1), DONE, "INJ_CTRL arm");
    answered = clk_edge;
    cycles(20);
    rows = accepted_beats;
    while (delivered_rows < rows && core_state == CORE_RUN) begin
      @(posedge clk);
    end
    if (double_pending) begin
      fail($sformatf("no row carried the double error armed at edge %0d", start));
      double_pending = 0;
    end else if (double_accept_edge < start - LATENCY || double_accept_edge > answered) begin
      fail($sformatf("double error in the row accepted at edge %0d, armed from edge %0d to %0d", double_accept_edge, start,
                     answered));
    end
    control_shadow = 16'(2 * select);
  endtask

  // WORKLOAD
  task automatic test_workload();
    watchdog_ns = 60000.0 * clk_period;
    power_up();
    feedback_percent = 40;
    matched_percent = 70;
    feedback_reach = 1024;
    while (beats.size() < 16000) begin
      build_frame(4 * $urandom_range(16, 1600));
    end
    measuring = 1;
    wait_drained();
    measuring = 0;
    check_counters("after the workload");
    require(late_rows == 0, "every row on an empty buffer");
    for (int g = 0; g < SUBBANKS; g++) begin
      require(subbank_rows[g] > 0, $sformatf("latency through sub-bank %0d", g));
    end
    $display("FIGURE bytes_per_cycle %0.3f", real'(measure_bytes) / real'(measure_last_edge - measure_first_edge + 1));
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    int pace[6] = '{20, 50, 80, 95, 35, 65};
    watchdog_ns = 80000.0 * clk_period;
    power_up();
    feedback_percent = 30;

    // Random handshakes, partial and empty last beats
    for (int phase = 0; phase < 6; phase++) begin
      valid_percent = phase % 3 == 0 ? 100 : $urandom_range(50, 95);
      ready_percent = pace[phase];
      repeat (60) begin
        build_frame($urandom_range(0, 260), $urandom_range(0, 5) == 0);
      end
      wait_stream_sent();
    end
    wait_drained();

    // Full buffer, then drain
    for (int round = 0; round < 2; round++) begin
      ready_percent = 0;
      valid_percent = 100;
      accepted_before_fall = -1;
      while (beats.size() < 400) begin
        build_frame($urandom_range(1, 400), $urandom_range(0, 3) == 0);
      end
      cycles(300);
      if (accepted_before_fall < 0) begin
        fail("s_axis_tready never fell with m_axis_tready low for 300 cycles");
      end else if (accepted_before_fall < BUFFER_ROWS) begin
        fail($sformatf("s_axis_tready fell after %0d beats from an empty block", accepted_before_fall));
      end
      $display("NOTE s_axis_tready fell after %0d beats", accepted_before_fall);
      ready_percent = round == 0 ? 100 : 45;
      wait_drained();
    end

    // Ready on about half the cycles at full input rate
    valid_percent = 100;
    ready_percent = 50;
    repeat (80) begin
      build_frame($urandom_range(0, 200), $urandom_range(0, 4) == 0);
    end
    wait_drained();
    check_counters("after backpressure");
  endtask

  // COLLISIONS
  task automatic test_collisions();
    longint dropped_before;
    watchdog_ns = 60000.0 * clk_period;
    power_up();
    feedback_percent = 50;
    matched_percent = 60;
    feedback_reach = 64;

    // Lanes on one sub-bank and on reserved sub-banks
    build_frame(16);
    craft_kind = CRAFT_MIXED;
    craft_beats = 3000;
    wait_stream_sent();
    build_frame(8);
    craft_kind = CRAFT_RESERVED;
    craft_beats = 1500;
    wait_stream_sent();
    for (int g = 0; g < SUBBANKS; g++) begin
      build_frame(8);
      craft_kind = CRAFT_ONE_SUBBANK;
      craft_subbank = g;
      craft_beats = 70;
      wait_stream_sent();
    end

    // One row in consecutive slots: runs and short periods
    for (int i = 0; i < 30; i++) begin
      add_random($urandom_range(3, 9));
      case (i % 6)
        0:       add_run(8'h00, $urandom_range(200, 600));
        1:       add_run(8'($urandom), $urandom_range(100, 300));
        2:       add_pattern(2, $urandom_range(100, 300));
        3:       add_pattern(8, $urandom_range(200, 500));
        4:       add_pattern(4, $urandom_range(100, 300));
        default: add_pattern(12, $urandom_range(200, 400));
      endcase
      add_random($urandom_range(0, 9));
      close_frame();
    end
    wait_stream_sent();

    // Feedback on a row hit in every slot
    dropped_before = model.feedback_total_dropped;
    feedback_subbank = 0;
    feedback_percent = 100;
    add_random(5);
    add_run(8'h00, 4000);
    close_frame();
    wait_stream_sent();
    feedback_subbank = -1;
    wait_drained();
    check_counters("after collisions");

    require(model.collision_literals > 3000, "lanes losing a sub-bank to a lower lane");
    require(model.reserved_literals > 300, "lanes on a reserved sub-bank");
    require(model.same_row_next_slot > 3000, "one row in consecutive slots");
    require(model.same_row_second_slot > 1000, "one row two slots apart");
    require(model.feedback_after_lookup > 200, "feedback right after a lookup of its row");
    require(model.feedback_total_dropped - dropped_before > 500, "feedback dropped on a sub-bank hit in every slot");
  endtask

  // Plans a zero-filled frame from slot start in which window W, seen in lane 3 of one beat, comes back 16,380
  // bytes later in the slot right after the reserved slot that scrubs its row. The scrub then judges the way at
  // about 16,377 bytes, just inside the limit.
  function automatic int plan_near_limit(longint start);
    localparam int SPAN = 16380 / 4;
    int count = 0;
    planned.delete();
    for (longint scrub = start + SPAN + 4; scrub < start + 2 * SPAN - 4; scrub++) begin
      int g = int'((scrub % RESERVED_PERIOD) / 4);
      int row;
      if (scrub % 4 != 0 || (scrub / RESERVED_PERIOD) % 2 != 0) begin
        continue;
      end
      row = model.scrub_row_at(g, scrub);
      for (int attempt = 0; attempt < 100000; attempt++) begin
        bit [31:0] window = $urandom;
        bit        clash = bucket_of(window) != 11'(g * ROWS + row) || window == 0;
        for (int j = 0; j < 3 && !clash; j++) begin
          bit [31:0] lane_window = window << (8 * (3 - j));
          clash = int'(bucket_of(lane_window) >> 7) == g;
        end
        if (!clash) begin
          planned[scrub + 1 - SPAN] = window;
          planned[scrub + 1] = window;
          count++;
          break;
        end
      end
    end
    return 2 * SPAN + 8;
  endfunction

  // FRAMES
  task automatic test_frames();
    watchdog_ns = 120000.0 * clk_period;
    power_up();
    feedback_percent = 60;
    matched_percent = 85;
    feedback_reach = 4096;

    // Back-to-back similar 4 KB frames
    build_frame(4096);
    for (int frame = 1; frame < 10; frame++) begin
      while (open_frame.size() < 4096) begin
        int pick = $urandom_range(0, 99);
        int left = 4096 - open_frame.size();
        int n = $urandom_range(4, 64);
        n = n < left ? n : left;
        if (pick < 4) begin
          add_random(n < 6 ? n : 6);
        end else if (pick < 20 && frame_fill > 80) begin
          add_copy($urandom_range(4, int'(frame_fill)), n);
        end else begin
          add_copy(4096 + (pick % 3) - 1, n);
        end
      end
      close_frame();
    end
    wait_stream_sent();

    // A candidate near distance 16,380 in the slot after its row's scrub
    wait_drained();
    craft_kind = CRAFT_PLANNED;
    craft_beats = plan_near_limit(clk_edge + 1 - slot_zero_edge);
    wait_stream_sent();

    // Candidates near distance 16,383 in a frame over 16,383 bytes
    feedback_percent = 20;
    for (int round = 0; round < 2; round++) begin
      add_random(1024);
      add_random(16380 - 1024);
      add_copy(16380, 1024);
      add_copy(16383, 512);
      add_copy(16384, 512);
      add_copy(16381, 512);
      add_copy(16382, 512);
      add_random(600);
      close_frame();
    end
    wait_stream_sent();

    // Short similar frames at every alignment, all starting with one window of sub-bank g. That window's
    // last insert, one frame back, must stay dead to the first beat of the next frame.
    feedback_percent = 30;
    for (int g = 0; g < SUBBANKS; g++) begin
      bit [31:0] start;
      int        previous = 0;
      do begin
        start = $urandom;
      end while (int'(bucket_of(start) >> 7) != g);
      for (int frame = 0; frame < 8; frame++) begin
        int length = $urandom_range(40, 160);
        for (int j = 0; j < 4; j++) begin
          add_byte(start[8*j +: 8]);
        end
        if (previous > 0) begin
          add_copy(previous, length - 4);
        end else begin
          add_random(length - 4);
        end
        previous = length;
        close_frame();
      end
    end

    // Short frames, partial and empty last beats
    repeat (120) begin
      build_frame($urandom_range(0, 40), $urandom_range(0, 3) == 0);
    end
    wait_drained();
    check_counters("after the frames");
    require(model.near_limit_after_scrub > 100, "a candidate near distance 16,383 just after a scrub of its row");
  endtask

  // FEEDBACK
  task automatic test_feedback();
    bit [7:0] block[$];
    longint   clears;
    watchdog_ns = 250000.0 * clk_period;
    power_up();

    // Storm: a word every cycle
    feedback_percent = 100;
    matched_percent = 50;
    feedback_reach = 256;
    while (beats.size() < 3000) begin
      build_frame($urandom_range(16, 3000));
    end
    wait_drained();
    check_counters("after a storm");

    // Bursts on one sub-bank at a time
    matched_percent = 30;
    for (int burst = 0; burst < 40; burst++) begin
      feedback_subbank = $urandom_range(0, SUBBANKS - 1);
      feedback_percent = 100;
      build_frame($urandom_range(100, 600));
      wait_stream_sent();
    end
    feedback_subbank = -1;
    wait_drained();
    check_counters("after bursts");

    // Unmatched words with no stream
    matched_percent = 0;
    feedback_percent = 100;
    cycles(1500);
    wait_drained();
    check_counters("after unmatched words");

    // Unmatched words on one partition until its counter saturates
    matched_percent = 0;
    feedback_subbank = 4 + $urandom_range(0, 3);
    feedback_percent = 100;
    cycles(67000);
    wait_drained();
    feedback_subbank = -1;
    require(model.fb_unmatched[1] == 16'hFFFF, "FB_UNMATCHED saturated");
    check_counters("with FB_UNMATCHED saturated");

    // Zero runs over 64 KB with feedback every cycle on their sub-bank, until FB_DROPPED saturates. The ways
    // written before them would come back to life at false distances if the scrub lost its reserved slots.
    for (int i = 0; i < 2048; i++) begin
      block.push_back(8'($urandom));
    end
    foreach (block[i]) begin
      add_byte(block[i]);
    end
    flush_beats();
    wait_stream_sent();
    clears = model.scrub_clears;
    feedback_subbank = 0;
    matched_percent = 50;
    feedback_reach = 8;
    feedback_percent = 100;
    add_run(8'h00, 4 * 65536 + 8192 - 2048);
    flush_beats();
    wait_stream_sent();
    feedback_percent = 0;
    feedback_subbank = -1;
    foreach (block[i]) begin
      add_byte(block[i]);
    end
    close_frame();
    wait_drained();
    require(model.fb_dropped[0] == 16'hFFFF, "FB_DROPPED saturated");
    check_counters("after the zero runs");
    require(model.scrub_clears - clears > 1500, "ways cleared by the scrub during the zero runs");
    clear_counters();
    check_counters("after clearing saturated counters");
  endtask

  // FEEDBACK COUNTS
  // A case is one frame of planned beats around one row. Its window is looked up in lane 3, every other lane keeps
  // off the case's sub-bank, and a word that is to be served in slot u is offered at edge u+1. Slots k count from
  // the case's start, and a lookup names the lookups that inserted the candidates it must return.
  string     case_name;
  int        case_subbank;
  bit [31:0] case_window;
  int        case_lookups[$];
  int        case_firsts[$];
  int        case_seconds[$];
  int        case_updates[$];
  int        case_targets[$];
  int        case_counts[$];
  longint    case_touches[$];
  bit        case_watching = 1'b0;
  int        unmatched_expected = 0;

  // A fresh window on an empty row, clear of the rows that the scrub reaches during the case
  function automatic void begin_case(string name);
    bit [31:0] window;
    bit [10:0] bucket;
    bit        used;
    case_name = name;
    case_lookups.delete();
    case_firsts.delete();
    case_seconds.delete();
    case_updates.delete();
    case_targets.delete();
    case_counts.delete();
    do begin
      window = $urandom;
      bucket = bucket_of(window);
      used = int'(bucket[10:7]) != case_subbank || (int'(bucket[6:0]) - model.scrub_row[case_subbank] + ROWS) % ROWS < 8;
      for (int w = 0; w < WAYS; w++) begin
        used |= model.ways[bucket][w].valid;
      end
    end while (used);
    case_window = window;
  endfunction

  function automatic void case_lookup(int k, int first, int second);
    case_lookups.push_back(k);
    case_firsts.push_back(first);
    case_seconds.push_back(second);
  endfunction

  function automatic void case_update(int k, int target, int count);
    case_updates.push_back(k);
    case_targets.push_back(target);
    case_counts.push_back(count);
  endfunction

  function automatic bit case_fits(longint start);
    foreach (case_lookups[i]) begin
      if (bosten_mf_model::reserved(start + case_lookups[i], case_subbank)) begin
        return 0;
      end
    end
    foreach (case_updates[i]) begin
      if (bosten_mf_model::reserved(start + case_updates[i], case_subbank)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Sub-bank of lane j of beat i of a frame, or -1 where the byte makes no lookup
  function automatic int lane_subbank(bit [31:0] data[$], int i, int j);
    bit [31:0] window;
    bit [10:0] bucket;
    if (4 * i + j < 3) begin
      return -1;
    end
    for (int b = 0; b < 4; b++) begin
      int q = 4 * i + j - 3 + b;
      window[8*b +: 8] = data[q / 4][8 * (q % 4) +: 8];
    end
    bucket = bucket_of(window);
    return int'(bucket[10:7]);
  endfunction

  function automatic bit keeps_off(bit [31:0] data[$], bit lookup_beat[$], int i);
    for (int j = 0; j < 4; j++) begin
      if (lane_subbank(data, i, j) == case_subbank) begin
        return 0;
      end
    end
    if (i + 1 < data.size() && lookup_beat[i + 1]) begin
      for (int j = 0; j < 3; j++) begin
        if (lane_subbank(data, i + 1, j) == case_subbank) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // Each edge acts on one slot, so a sample between edges sees every slot that touches the row.
  task automatic watch_row(bit [10:0] bucket);
    longint seen = model.last_touch[bucket];
    while (case_watching) begin
      @(negedge clk);
      if (model.last_touch[bucket] != seen) begin
        seen = model.last_touch[bucket];
        case_touches.push_back(seen);
      end
    end
  endtask

  function automatic string slot_list(longint slots[$]);
    string text = "";
    foreach (slots[i]) begin
      text = {text, $sformatf(" %0d", slots[i])};
    end
    return text;
  endfunction

  task automatic run_case(int unmatched, int kept);
    bit [10:0] bucket = bucket_of(case_window);
    bit [31:0] data[$];
    bit        lookup_beat[$];
    longint    planned_touches[$];
    longint    applied_before = model.feedback_applied;
    longint    kept_before = model.feedback_kept;
    int        length = 0;
    int        shift = 1;
    longint    first;
    longint    start;
    bit [15:0] base;
    bit        same;

    foreach (case_lookups[i]) begin
      length = case_lookups[i] + 1 > length ? case_lookups[i] + 1 : length;
      planned_touches.push_back(case_lookups[i]);
    end
    foreach (case_updates[i]) begin
      length = case_updates[i] + 2 > length ? case_updates[i] + 2 : length;
      planned_touches.push_back(case_updates[i]);
    end

    // Plan between the monitor and the driver, where the next slot is known
    @(posedge clk);
    #(0.25 * clk_period);
    first = clk_edge + 1 - slot_zero_edge;
    while (!case_fits(first + shift)) begin
      shift++;
    end
    start = first + shift;

    // Frame: the window in its lookup beats, filler around them
    for (int i = 0; i < shift + length; i++) begin
      data.push_back(case_window);
      lookup_beat.push_back(0);
    end
    foreach (case_lookups[i]) begin
      lookup_beat[shift + case_lookups[i]] = 1;
    end
    for (int i = 0; i < data.size(); i++) begin
      int attempts = 0;
      if (lookup_beat[i]) begin
        continue;
      end
      do begin
        data[i] = $urandom;
        attempts++;
      end while (!keeps_off(data, lookup_beat, i) && attempts < 10000);
    end
    for (int i = 0; i < data.size(); i++) begin
      for (int j = 0; j < 4; j++) begin
        if ((lane_subbank(data, i, j) == case_subbank) != (lookup_beat[i] && j == 3)) begin
          fail($sformatf("case %s: lane %0d of beat %0d is planned on the wrong sub-bank", case_name, j, i));
        end
      end
    end

    // Beats, feedback words and results, all in the case's own slots
    base = 16'(generated);
    planned.delete();
    foreach (data[i]) begin
      planned[first + i] = data[i];
    end
    foreach (case_updates[i]) begin
      bit [15:0] position = 16'(base + 4 * (shift + case_targets[i]) + 3);
      planned_feedback[start + case_updates[i] + 1] = {2'($urandom), 3'(case_counts[i]), position, bucket};
    end
    foreach (case_lookups[i]) begin
      int        k = case_lookups[i];
      bit [13:0] dist0 = case_firsts[i] < 0 ? 14'd0 : 14'(4 * (k - case_firsts[i]));
      bit [13:0] dist1 = case_seconds[i] < 0 ? 14'd0 : 14'(4 * (k - case_seconds[i]));
      expected_record[start + k] = {dist1, dist0};
      expected_case[start + k] = case_name;
    end
    foreach (planned_touches[i]) begin
      planned_touches[i] += start;
    end
    planned_touches.sort();
    $display("NOTE count case %s: sub-bank %0d row %0d, slots %0d to %0d", case_name, case_subbank, bucket[6:0], start,
             first + data.size() - 1);

    case_touches.delete();
    case_watching = 1;
    craft_kind = CRAFT_PLANNED;
    craft_beats = data.size();
    fork
      watch_row(bucket);
      begin
        wait_drained();
        case_watching = 0;
      end
    join

    // The row saw exactly the planned slots, every word and result came, and the counters agree
    same = case_touches.size() == planned_touches.size();
    foreach (planned_touches[i]) begin
      same &= i < case_touches.size() && case_touches[i] == planned_touches[i];
    end
    if (!same) begin
      fail($sformatf("case %s: row touched in slots%s, planned in slots%s", case_name, slot_list(case_touches),
                     slot_list(planned_touches)));
    end
    if (planned_feedback.size() != 0 || expected_record.size() != 0) begin
      fail($sformatf("case %s: %0d feedback words not offered, %0d results not delivered", case_name, planned_feedback.size(),
                     expected_record.size()));
    end
    if (model.feedback_applied - applied_before != case_updates.size() - unmatched || model.feedback_kept - kept_before != kept) begin
      fail($sformatf("case %s: the model matched %0d words and kept %0d rows, expected %0d and %0d", case_name,
                     model.feedback_applied - applied_before, model.feedback_kept - kept_before, case_updates.size() - unmatched,
                     kept));
    end
    unmatched_expected += unmatched;
    expect_read(1 + case_subbank / 4, FB_UNMATCHED, DONE, 16'(unmatched_expected), {"FB_UNMATCHED after case ", case_name});
    expect_read(1 + case_subbank / 4, FB_DROPPED, DONE, 16'h0000, {"FB_DROPPED after case ", case_name});
  endtask

  // Each case has its own row, so a count left wrong by one case cannot hide another's result.
  task automatic test_counts();
    watchdog_ns = 60000.0 * clk_period;
    power_up();
    clear_counters();
    case_subbank = $urandom_range(0, SUBBANKS - 1);

    // Larger count, then a smaller one. A at 5 ranks ahead of B at 4, but at 4 it would lose the tie to the newer B.
    // Slots on the row are three or more apart in cases a to d, so the loop reads the macro.
    begin_case("a, larger then smaller");
    case_lookup(0, -1, -1);
    case_lookup(4, 0, -1);
    case_update(7, 0, 5);
    case_update(10, 4, 4);
    case_update(13, 0, 4);
    case_lookup(16, 0, 4);
    run_case(0, 1);

    // Smaller count, then a larger one
    begin_case("b, smaller then larger");
    case_lookup(0, -1, -1);
    case_lookup(4, 0, -1);
    case_update(7, 0, 2);
    case_update(10, 4, 4);
    case_update(13, 0, 6);
    case_lookup(16, 0, 4);
    run_case(0, 0);

    // Equal counts, also at zero on the newest way
    begin_case("c, equal counts");
    case_lookup(0, -1, -1);
    case_lookup(4, 0, -1);
    case_update(7, 0, 3);
    case_update(10, 4, 3);
    case_update(13, 0, 3);
    case_lookup(16, 4, 0);
    case_update(19, 16, 0);
    case_lookup(22, 4, 0);
    run_case(0, 2);

    // Count 7, then smaller ones
    begin_case("d, count 7 then smaller");
    case_lookup(0, -1, -1);
    case_lookup(4, 0, -1);
    case_update(7, 0, 7);
    case_update(10, 4, 6);
    case_update(13, 0, 2);
    case_lookup(16, 0, 4);
    case_update(19, 4, 7);
    case_lookup(22, 4, 0);
    case_update(25, 4, 0);
    case_lookup(28, 4, 0);
    run_case(0, 2);

    // Rows from the forward registers: the updates in slots 15 and 31 read F1, those in 20 and 26 read F2.
    begin_case("e, forwarded rows");
    case_lookup(0, -1, -1);
    case_lookup(4, 0, -1);
    case_update(7, 0, 5);
    case_update(10, 4, 4);
    case_lookup(14, 0, 4);
    case_update(15, 0, 3);
    case_lookup(18, 0, 4);
    case_update(20, 14, 6);
    case_lookup(24, 14, 0);
    case_update(26, 0, 4);
    case_lookup(30, 14, 0);
    case_update(31, 4, 7);
    case_lookup(34, 4, 14);
    run_case(0, 2);

    // Victim choice in a full row. B at 2 is evicted in slot 20 while A keeps 4 over a later 1. F, raised to 1 in
    // the slot before the lookup of slot 28, is still the lowest and is evicted there. Words for B and F then match
    // nothing.
    begin_case("f, evicted ways");
    case_lookup(0, -1, -1);
    case_lookup(4, 0, -1);
    case_lookup(8, 4, 0);
    case_lookup(12, 8, 4);
    case_update(14, 0, 4);
    case_update(15, 4, 2);
    case_update(16, 8, 3);
    case_update(17, 12, 3);
    case_update(18, 0, 1);
    case_lookup(20, 0, 12);
    case_lookup(24, 0, 12);
    case_update(26, 4, 5);
    case_update(27, 24, 1);
    case_lookup(28, 0, 12);
    case_update(30, 24, 2);
    case_lookup(32, 0, 12);
    run_case(2, 1);

    check_counters("after the count cases");
  endtask

  // ECC
  task automatic test_ecc();
    bit [63:0] mask;
    longint    rows_before;
    watchdog_ns = 150000.0 * clk_period;
    power_up();
    stream_length_max = 3000;
    start_streaming();

    // Mask words written one at a time, rows passing between them, arm bit last
    mask = random_double_mask();
    for (int word = 0; word < 4; word++) begin
      write_mask(word, mask[16*word +: 16]);
      cycles(200);
    end
    expect_read(0, INJ_CTRL, DONE, 16'h0000, "INJ_CTRL before arming");
    inject_double(0, mask);
    expect_read(0, INJ_CTRL, DONE, 16'h0000, "INJ_CTRL after its row");

    // Single errors in every bit of both codewords
    for (int select = 0; select < 2; select++) begin
      for (int position = 0; position < 64; position++) begin
        load_mask(64'd1 << position);
        expect_write(0, INJ_CTRL, 16'(2 * select + 1), DONE, "INJ_CTRL arm");
        corrected_expected = bosten_mf_model::saturating_increment(corrected_expected);
      end
      cycles(40);
      expect_read(0, INJ_CTRL, DONE, 16'(2 * select), "INJ_CTRL after its row");
      expect_read(0, CORRECTED, DONE, corrected_expected, "CORRECTED");
    end

    // Double errors in both codewords, the overall parity bit among them
    for (int select = 0; select < 2; select++) begin
      for (int i = 0; i < 6; i++) begin
        mask = random_double_mask();
        if (i == 0) begin
          mask = (64'd1 << 63) | (64'd1 << $urandom_range(0, 62));
        end
        inject_double(select, mask);
      end
    end
    expect_read(0, UNCORRECTABLE, DONE, uncorrectable_expected, "UNCORRECTABLE");

    // Armed with no row passing: the next row written carries the error
    streaming = 0;
    wait_drained();
    mask = random_double_mask();
    load_mask(mask);
    expect_write(0, INJ_CTRL, 16'd3, DONE, "INJ_CTRL arm");
    cycles(100);
    expect_read(0, INJ_CTRL, DONE, 16'd3, "INJ_CTRL armed with no row");
    double_flip = {mask, 64'd0};
    double_pending = 1;
    rows_before = delivered_rows;
    build_frame(12);
    wait_drained();
    if (double_pending) begin
      fail("no row carried the double error armed on an idle stream");
      double_pending = 0;
    end else if (double_row_number != rows_before) begin
      fail($sformatf("double error armed on an idle stream in row %0d, not the next row %0d", double_row_number, rows_before));
    end
    expect_read(0, INJ_CTRL, DONE, 16'd2, "INJ_CTRL after its row");

    check_counters("after injection");
    expect_write(0, CORRECTED, 16'hFFFF, DONE, "CORRECTED");
    corrected_expected = 0;
    expect_read(0, CORRECTED, DONE, 16'h0000, "CORRECTED after a clearing write");
    check_counters("after clearing");
  endtask

  // RING
  task automatic test_ring();
    bit [10:0] top_unlisted[$] = '{11'h003, 11'h004, 11'h00F, 11'h012, 11'h01F, 11'h025, 11'h026, 11'h030, 11'h100, 11'h7FF};
    bit [10:0] partition_unlisted[$] = '{11'h003, 11'h00F, 11'h012, 11'h01F, 11'h020, 11'h021, 11'h024, 11'h025, 11'h100, 11'h7FF};
    int        ids[5];
    int        order[5];
    watchdog_ns = 100000.0 * clk_period;
    power_up();
    ready_percent = 80;
    feedback_percent = 20;
    start_streaming();

    // Every register of every node
    for (int node = 0; node < 5; node++) begin
      bit [15:0] value = 16'($urandom);
      expect_read(node, IDENT, DONE, IDENT_VALUE, "IDENT");
      expect_read(node, STATUS, DONE, status_value(node), "STATUS");
      expect_read(node, SCRATCH, DONE, 16'h0000, "SCRATCH");
      write_scratch(node, value);
      expect_read(node, SCRATCH, DONE, value, "SCRATCH");
      expect_write(node, IDENT, 16'($urandom), ERROR, "IDENT");
      expect_write(node, STATUS, 16'($urandom), ERROR, "STATUS");
      expect_read(node, IDENT, DONE, IDENT_VALUE, "IDENT after a write");
      expect_read(node, STATUS, DONE, status_value(node), "STATUS after a write");
    end
    for (int word = 0; word < 4; word++) begin
      bit [15:0] value = 16'($urandom);
      write_mask(word, value);
      expect_read(0, INJ_MASK0 + 11'(word), DONE, value, "INJ_MASK");
    end
    expect_write(0, INJ_CTRL, 16'd2, DONE, "INJ_CTRL select");
    expect_read(0, INJ_CTRL, DONE, 16'd2, "INJ_CTRL");
    expect_write(0, INJ_CTRL, 16'd0, DONE, "INJ_CTRL");

    // Addresses that are not listed
    for (int node = 0; node < 5; node++) begin
      bit [10:0] unlisted[$] = node == 0 ? top_unlisted : partition_unlisted;
      foreach (unlisted[i]) begin
        expect_read(node, unlisted[i], ERROR, 16'h0000, "an unlisted address");
        expect_write(node, unlisted[i], 16'($urandom), ERROR, "an unlisted address");
      end
      expect_read(node, SCRATCH, DONE, scratch_shadow[node], "SCRATCH after unlisted writes");
    end
    for (int word = 0; word < 4; word++) begin
      expect_read(0, INJ_MASK0 + 11'(word), DONE, mask_shadow[word], "INJ_MASK after unlisted writes");
    end

    // A busy node: three commands back to back
    for (int node = 0; node < 5; node++) begin
      bit [15:0] first = 16'($urandom);
      int        held = queue_command(node, 1, SCRATCH, first, 0);
      int        refused = queue_command(node, 1, SCRATCH, 16'($urandom), 0);
      void'(queue_command(node, 1, SCRATCH, 16'($urandom), 4, 0));
      wait_answer(held);
      wait_answer(refused);
      if (commands[held].status != DONE) begin
        fail($sformatf("held write at node %0d answered %0d", node, commands[held].status));
      end
      if (commands[refused].status != BUSY) begin
        fail($sformatf("write to busy node %0d answered %0d, not busy", node, commands[refused].status));
      end
      scratch_shadow[node] = first;
      ring_cycles(40);
      expect_read(node, SCRATCH, DONE, first, "SCRATCH after busy commands");
    end

    // Back-to-back commands to every node, in several orders
    for (int round = 0; round < 6; round++) begin
      order = '{0, 1, 2, 3, 4};
      order.shuffle();
      foreach (order[i]) begin
        bit write = round % 2 == 1;
        bit [15:0] value = 16'($urandom);
        ids[i] = queue_command(order[i], write, write ? SCRATCH : STATUS, value, i == 4 ? 12 : 0);
        if (write) begin
          scratch_shadow[order[i]] = value;
        end
      end
      foreach (order[i]) begin
        wait_answer(ids[i]);
        if (commands[ids[i]].status != DONE || (round % 2 == 0 && commands[ids[i]].answer != status_value(order[i]))) begin
          fail($sformatf("back-to-back command to node %0d answered %0d with %h", order[i], commands[ids[i]].status,
                         commands[ids[i]].answer));
        end
      end
    end

    // Two nodes answering at once
    for (int pair = 0; pair < 4; pair++) begin
      int nodes[4][2] = '{'{3, 1}, '{1, 3}, '{4, 2}, '{0, 2}};
      for (int spacing = 0; spacing < 8; spacing++) begin
        int a = queue_command(nodes[pair][0], 0, SCRATCH, 0, spacing);
        int b = queue_command(nodes[pair][1], 0, IDENT, 0, 2);
        wait_answer(a);
        wait_answer(b);
        if (commands[a].status != DONE || commands[a].answer != scratch_shadow[nodes[pair][0]]) begin
          fail($sformatf("node %0d answered %0d %h beside another answer", nodes[pair][0], commands[a].status, commands[a].answer));
        end
        if (commands[b].status != DONE || commands[b].answer != IDENT_VALUE) begin
          fail($sformatf("node %0d answered %0d %h beside another answer", nodes[pair][1], commands[b].status, commands[b].answer));
        end
      end
    end

    // Words that pass every node
    for (int i = 0; i < 24; i++) begin
      bit [15:0] data = 16'($urandom);
      case (i % 4)
        0: begin
          queue_word(1, {1'b0, 1'($urandom), 3'($urandom_range(5, 7)), 11'($urandom)}, -1, 1);
          queue_word(1, data, -1, 1);
        end
        1: begin
          queue_word(1, {1'b1, 1'($urandom), 3'($urandom_range(0, 7)), 9'd0, 2'($urandom)}, -1, 1);
          queue_word(1, data, -1, 1);
        end
        2: begin
          queue_word(1, {1'b0, 1'($urandom), 3'($urandom_range(5, 7)), 11'($urandom)}, -1, 1);
          queue_word(0, 0);
        end
        default: begin
          ids[0] = queue_command($urandom_range(0, 4), 0, IDENT, 0, 0);
        end
      endcase
      repeat ($urandom_range(0, 3)) begin
        queue_word(0, 0);
      end
    end
    wait_ring_idle();
    ring_cycles(RING_TRANSIT + 4);
    require(passed_words >= 30, "words passing every node");

    // A header of a node's own id with no data word behind it
    for (int node = 0; node < 5; node++) begin
      queue_word(1, command_header(node, 1, SCRATCH), -1, 1, 1);
      repeat (6) begin
        queue_word(0, 0);
      end
      ring_cycles(60);
      expect_read(node, SCRATCH, DONE, scratch_shadow[node], "SCRATCH after a broken frame");
    end

    streaming = 0;
    wait_drained();
    check_counters("after the ring run");
  endtask

  // RESETS
  task automatic test_resets();
    real fractions[5] = '{0.07, 0.31, 0.5, 0.69, 0.93};
    watchdog_ns = 200000.0 * clk_period;
    power_up();
    stream_partial = 1;
    stream_length_max = 600;
    start_streaming();

    // Core reset alone in mid-traffic
    foreach (fractions[i]) begin
      for (int node = 0; node < 5; node++) begin
        write_scratch(node, 16'($urandom) | 16'h0001);
      end
      write_mask(i % 4, 16'($urandom) | 16'h0001);
      expect_write(0, INJ_CTRL, 16'd2, DONE, "INJ_CTRL select");
      ready_percent = 70;
      valid_percent = 100;
      feedback_percent = 100;
      matched_percent = 50;
      start_ring_chatter();
      cycles($urandom_range(100, 400));
      core_reset_pulse(fractions[i]);
      feedback_percent = 0;
      wait_ready();
      check_first_transfers($sformatf("after a core reset falling at %0.2f of a cycle", fractions[i]));
      ring_cycles(10);
      stop_ring_chatter();
      cycles(30);
      check_reset_values("after a core reset");
    end

    // Ring reset alone in mid-traffic
    feedback_percent = 30;
    foreach (fractions[i]) begin
      bit [15:0] old_value[5];
      bit [15:0] new_value[5];
      int        id;
      for (int node = 0; node < 5; node++) begin
        old_value[node] = scratch_shadow[node];
        new_value[node] = 16'($urandom);
        void'(queue_command(node, 1, SCRATCH, new_value[node], $urandom_range(0, 3)));
      end
      ring_cycles($urandom_range(0, 24));
      ring_reset_pulse(fractions[i]);
      id = queue_command(i, 0, IDENT, 0);
      wait_answer(id);
      if (commands[id].sent_edge != ring_release_edge + RING_FIRST_EDGE - 1) begin
        fail($sformatf("first command after the ring reset sent at ring edge %0d, released at %0d", commands[id].sent_edge,
                       ring_release_edge));
      end
      if (!commands[id].answered || commands[id].status != DONE || commands[id].answer != IDENT_VALUE) begin
        fail("the first command after a ring reset was not answered done with IDENT");
      end
      for (int node = 0; node < 5; node++) begin
        bit [1:0]  status;
        bit [15:0] value;
        bit        lost;
        access(node, 0, SCRATCH, 0, status, value, lost);
        if (lost || status != DONE || (value != old_value[node] && value != new_value[node])) begin
          fail($sformatf("SCRATCH of node %0d after a ring reset: status %0d %h, expected %h or %h", node, status, value,
                         old_value[node], new_value[node]));
        end
        scratch_shadow[node] = value;
      end
    end

    // Writes to every node sent in the middle of a long ring reset are discarded
    fork
      ring_reset_pulse(0.5, 5 * RING_RESET_CYCLES);
      begin
        while (!ring_in_reset || ring_edge < ring_reset_edge + 2 * RING_RESET_CYCLES) begin
          @(posedge ring_clk);
        end
        ring_send_in_reset = 1;
        for (int node = 0; node < 5; node++) begin
          void'(queue_command(node, 1, SCRATCH, ~scratch_shadow[node], 2, 0));
        end
        while (ring_words.size() > 0) begin
          @(posedge ring_clk);
        end
        ring_send_in_reset = 0;
      end
    join
    while (ring_edge < ring_send_from) begin
      @(posedge ring_clk);
    end
    for (int node = 0; node < 5; node++) begin
      expect_read(node, SCRATCH, DONE, scratch_shadow[node], "SCRATCH after a write sent during a ring reset");
    end
    streaming = 0;
    wait_drained();
    check_counters("after ring resets");

    // Core reset while four rows of one partition are looked up in every slot and their feedback queues are full.
    // The same rows are hit again from the first slot after it.
    for (int k = 0; k < PARTITIONS; k++) begin
      bit [31:0] unit = hammer_unit(k);
      feedback_subbanks = '{4 * k, 4 * k + 1, 4 * k + 2, 4 * k + 3};
      feedback_percent = 100;
      matched_percent = 50;
      feedback_reach = 4;
      add_unit(unit, 600);
      close_frame();
      add_unit(unit, 100);
      close_frame();
      cycles(300);
      for (int g = 4 * k; g < 4 * k + 4; g++) begin
        require(model.queue[g].size() == QUEUE_DEPTH, "a full feedback queue at the core reset");
      end
      core_reset_pulse(0.1 + 0.2 * k);
      feedback_subbanks.delete();
      feedback_percent = 0;
      wait_ready();
      wait_drained();
      check_reset_values("after a core reset with feedback waiting");
    end

    // Both resets together from a random state
    for (int round = 0; round < 3; round++) begin
      ready_percent = $urandom_range(20, 100);
      valid_percent = $urandom_range(50, 100);
      feedback_percent = $urandom_range(20, 100);
      stream_partial = 1;
      start_streaming();
      craft_beats = $urandom_range(0, 200);
      start_ring_chatter();
      cycles($urandom_range(200, 600));
      fork
        core_reset_pulse($urandom_range(1, 99) / 100.0);
        begin
          #($urandom_range(0, 3000) / 1000.0);
          ring_reset_pulse($urandom_range(1, 99) / 100.0);
        end
      join
      ring_chatter = 0;
      feedback_percent = 0;
      wait_ready();
      check_first_transfers("after both resets");
      ring_cycles(12);
      stop_ring_chatter();
      streaming = 0;
      ready_percent = 100;
      wait_drained();
      check_reset_values("after both resets");
    end

    // Test mode with scan_en low, entered and left while both resets are asserted, since test_mode is static
    // in use. The resets then act directly, and the block works as in functional mode.
    for (int mode = 1; mode >= 0; mode--) begin
      rst_n = 0;
      ring_rst_n = 0;
      #(RING_RESET_CYCLES * ring_period);
      test_mode = 1'(mode);
      power_up();
      check_reset_values(mode ? "in test mode" : "after test mode");
      if (mode) begin
        for (int node = 0; node < 5; node++) begin
          write_scratch(node, 16'($urandom) | 16'h0001);
        end
        ready_percent = 80;
        feedback_percent = 60;
        start_streaming();
        start_ring_chatter();
        cycles($urandom_range(300, 600));
        core_reset_pulse(0.4);
        feedback_percent = 0;
        wait_ready();
        check_first_transfers("after a core reset in test mode");
        ring_chatter = 0;
        ring_reset_pulse(0.6);
        while (ring_edge < ring_send_from) begin
          @(posedge ring_clk);
        end
        stop_ring_chatter();
        streaming = 0;
        wait_drained();
        check_reset_values("after resets in test mode");
      end
    end
  endtask

  // RESETS DURING RING ACCESSES
  // A write to SCRATCH, timed in both clocks
  task automatic time_access(int node, output longint span, output longint ring_span);
    int id = queue_command(node, 1, SCRATCH, 16'h1234);
    wait_answer(id);
    scratch_shadow[node] = 16'h1234;
    span = commands[id].answer_clk_edge - commands[id].sent_clk_edge;
    ring_span = commands[id].answer_edge - commands[id].sent_edge;
    $display("NOTE an access to node %0d takes %0d clk edges, %0d ring edges with a clk period of %0.1f ns", node, span,
             ring_span, clk_period);
  endtask

  // Ring reset of minimum length starting in each ring cycle of a write
  task automatic ring_reset_sweep(int node, longint ring_span);
    for (int i = 0; i < ring_span + 4; i++) begin
      bit [15:0] old_value = scratch_shadow[node];
      bit [15:0] value = 16'($urandom);
      int        id;
      int        first;
      id = queue_command(node, 1, SCRATCH, value);
      while (!commands[id].sent) begin
        @(posedge ring_clk);
      end
      @(posedge ring_clk);
      #((i + $urandom_range(5, 95) / 100.0) * ring_period);
      ring_rst_n = 0;
      #(RING_RESET_CYCLES * ring_period);
      ring_rst_n = 1;
      first = queue_command(node, 0, SCRATCH, 0);
      wait_answer(first);
      if (commands[id].answered && commands[id].status != DONE) begin
        fail($sformatf("write answered %0d before a ring reset", commands[id].status));
      end
      if (!commands[first].answered || commands[first].status != DONE) begin
        fail($sformatf("first read after a ring reset %0d ring cycles into a write was not answered done", i));
      end else if (commands[first].answer != value && (commands[id].answered || commands[first].answer != old_value)) begin
        fail($sformatf("SCRATCH is %h after a ring reset %0d ring cycles into a write of %h over %h", commands[first].answer,
                       i, value, old_value));
      end
      scratch_shadow[node] = commands[first].answer;
    end
  endtask

  task automatic test_crossings();
    int  nodes[2] = '{0, 4};
    real nominal_period = clk_period;
    watchdog_ns = 400000.0 * clk_period;
    power_up();
    start_streaming();

    foreach (nodes[n]) begin
      int     node = nodes[n];
      int     id;
      longint span;
      longint ring_span;
      time_access(node, span, ring_span);

      // Core reset starting in each clk cycle of an access
      for (int i = 0; i < span + 8; i++) begin
        bit        write = i % 2 == 0;
        bit [15:0] value = 16'($urandom) | 16'h0001;
        bit [1:0]  status;
        bit [15:0] seen;
        bit        lost;
        feedback_percent = 100;
        id = queue_command(node, write, write ? SCRATCH : IDENT, value);
        while (!commands[id].sent) begin
          @(posedge ring_clk);
        end
        @(posedge ring_clk);
        #((i + $urandom_range(5, 95) / 100.0) * clk_period);
        rst_n = 0;
        #(CORE_RESET_CYCLES * clk_period);
        rst_n = 1;
        feedback_percent = 0;
        wait_answer(id);
        if (commands[id].lost) begin
          continue;
        end
        if (commands[id].status != DONE && commands[id].status != ERROR) begin
          fail($sformatf("access to node %0d met by a core reset %0d cycles in answered %0d", node, i, commands[id].status));
        end
        if (!write && commands[id].status == DONE && commands[id].answer != IDENT_VALUE) begin
          fail($sformatf("IDENT read met by a core reset %0d cycles in returned %h", i, commands[id].answer));
        end
        wait_ready();
        access(node, 0, SCRATCH, 0, status, seen, lost);
        if (lost || status != DONE) begin
          fail($sformatf("SCRATCH read after a core reset answered %0d", status));
        end else if (seen != 0 && !(write && commands[id].status == DONE && seen == value)) begin
          fail($sformatf("SCRATCH is %h after a write answered %0d met by a core reset %0d cycles in", seen,
                         commands[id].status, i));
        end
        scratch_shadow[node] = seen;
      end

      ring_reset_sweep(node, ring_span);
    end

    // Ring resets again, at every partition node, with clk ten times slower. An access then outlasts a ring
    // reset of minimum length, so a node whose ring side kept its state through the reset would answer it.
    clk_period = 10.0 * nominal_period;
    for (int node = 1; node < 5; node++) begin
      longint span;
      longint ring_span;
      time_access(node, span, ring_span);
      ring_reset_sweep(node, ring_span);
    end
    clk_period = nominal_period;

    streaming = 0;
    wait_drained();
    check_counters("after resets during accesses");
  endtask

  // MIXED
  task automatic test_mixed();
    watchdog_ns = 150000.0 * clk_period;
    power_up();
    stream_partial = 1;
    for (int phase = 0; phase < 24; phase++) begin
      int choice = $urandom_range(0, 9);
      $display("NOTE mixed phase %0d: case %0d at clk edge %0d", phase, choice, clk_edge);
      valid_percent = $urandom_range(40, 100);
      ready_percent = $urandom_range(0, 3) == 0 ? 100 : $urandom_range(10, 100);
      feedback_percent = $urandom_range(0, 100);
      matched_percent = $urandom_range(0, 100);
      feedback_reach = 1 << $urandom_range(2, 12);
      feedback_subbank = $urandom_range(0, 3) == 0 ? $urandom_range(0, 15) : -1;
      stream_length_min = 0;
      stream_length_max = 1 << $urandom_range(4, 12);
      start_streaming();
      if (choice < 2) begin
        craft_kind = CRAFT_MIXED;
        craft_beats = $urandom_range(50, 500);
      end
      start_ring_chatter();
      cycles($urandom_range(300, 1500));
      if (choice == 2) begin
        core_reset_pulse($urandom_range(1, 99) / 100.0);
        wait_ready();
        check_first_transfers("in the mixed run");
      end else if (choice == 3) begin
        ring_chatter = 0;
        ring_reset_pulse($urandom_range(1, 99) / 100.0);
      end else if (choice == 4) begin
        stop_ring_chatter();
        inject_double($urandom_range(0, 1), random_double_mask());
      end
      stop_ring_chatter();
      streaming = 0;
      feedback_subbank = -1;
      if (choice >= 5) begin
        wait_drained();
        check_counters($sformatf("in phase %0d of the mixed run", phase));
      end
    end
    wait_drained();
    check_counters("at the end of the mixed run");
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "collisions":   test_collisions();
      "frames":       test_frames();
      "feedback":     test_feedback();
      "counts":       test_counts();
      "ecc":          test_ecc();
      "ring":         test_ring();
      "resets":       test_resets();
      "crossings":    test_crossings();
      "mixed":        test_mixed();
      default: begin
        fail({"no test named ", test_name});
      end
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    ring_phase = 0.23 + 0.17 * (seed % 4);
    foreach (subbank_latency_min[g]) begin
      subbank_latency_min[g] = 1000;
      subbank_latency_max[g] = 0;
      subbank_rows[g] = 0;
    end
    restart_core();
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none
    run_test();
    print_coverage();
    finish_run();
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    print_coverage();
    finish_run();
  end

endmodule
