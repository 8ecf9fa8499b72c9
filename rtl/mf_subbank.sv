// One sub-bank of the hash table, with its slot pipeline and read-modify-write loop.
module mf_subbank #(
  parameter int WAYS = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic        req_maint,
  input  logic [6:0]  req_row,
  input  logic [11:0] req_tag,
  input  logic [15:0] req_pos,
  input  logic [15:0] frame_pos,
  input  logic        frame_long,
  input  logic [15:0] stream_pos,

  input  logic        fb_push,
  input  logic [2:0]  fb_count,
  input  logic [15:0] fb_position,
  input  logic [6:0]  fb_row,

  output logic        rsp_valid,
  output logic [13:0] rsp_dist0,
  output logic [13:0] rsp_dist1,
  output logic        fb_dropped,
  output logic        fb_unmatched,
  output logic        init_done
);

  localparam int MACROS = (WAYS + 1) / 2;
  localparam logic [15:0] WINDOW = 16'd16383;
  localparam logic [15:0] SCRUB_WINDOW = 16'd16447;

  // INPUT REGISTERS (EDGE N+4)
  logic        in_lookup;
  logic        in_maint;
  logic [6:0]  in_row;
  logic [11:0] in_tag;
  logic [15:0] in_pos;
  logic [15:0] in_frame_pos;
  logic        in_frame_long;
  logic [15:0] in_stream_pos;
  logic        request_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_lookup <= 1'b0;
      in_maint <= 1'b0;
    end else begin
      in_lookup <= req_valid;
      in_maint <= req_maint;
    end
  end

  always_ff @(posedge clk) begin
    in_stream_pos <= stream_pos;
  end

  mf_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (req_valid || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    in_row <= req_row;
    in_tag <= req_tag;
    in_pos <= req_pos;
    in_frame_pos <= frame_pos;
    in_frame_long <= frame_long;
  end

  // FEEDBACK QUEUE
  logic        take_lookup;
  logic        take_scrub;
  logic        take_feedback;
  logic        take_any;
  logic        queue_pending;
  logic [2:0]  queue_count;
  logic [15:0] queue_position;
  logic [6:0]  queue_row;
  logic        queue_dropped;

  mf_feedback_queue u_queue (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .pop           (take_feedback),
    .push          (fb_push),
    .push_count    (fb_count),
    .push_position (fb_position),
    .push_row      (fb_row),
    .pending       (queue_pending),
    .head_count    (queue_count),
    .head_position (queue_position),
    .head_row      (queue_row),
    .dropped       (queue_dropped)
  );

  // SLOT SELECT
  assign take_lookup = in_lookup;
  assign take_scrub = !in_lookup && in_maint;
  assign take_feedback = !in_lookup && !in_maint && queue_pending;
  assign take_any = in_lookup || in_maint || queue_pending;

  logic [6:0] scrub_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scrub_row <= 7'd0;
    end else if (take_scrub) begin
      scrub_row <= scrub_row + 7'd1;
    end
  end

  logic [6:0] next_row;

  always_comb begin
    if (take_lookup) begin
      next_row = in_row;
    end else if (take_scrub) begin
      next_row = scrub_row;
    end else begin
      next_row = queue_row;
    end
  end

  // LIVENESS BOUNDS
  // The loop tests each way's position against the interval [low, high]. The
  // interval wraps through zero when wrap is set.
  logic [15:0] frame_offset;
  logic        frame_bound;
  logic [15:0] lookup_low;
  logic [15:0] lookup_high;
  logic        lookup_wrap;

  assign frame_offset = in_pos - in_frame_pos;
  assign frame_bound = !in_frame_long && frame_offset < WINDOW;
  assign lookup_low = frame_bound ? in_frame_pos : in_pos - WINDOW;
  assign lookup_high = in_pos - 16'd1;
  assign lookup_wrap = in_pos != 16'd0 && (frame_bound ? in_frame_pos >= in_pos : in_pos < WINDOW);

  // A scrub keeps the ways inside its window and clears the rest.
  logic [15:0] scrub_low;
  logic        scrub_wrap;

  assign scrub_low = in_stream_pos - SCRUB_WINDOW;
  assign scrub_wrap = in_stream_pos < SCRUB_WINDOW;

  // A feedback update matches its own position only. A dead position gets an
  // empty interval, so it matches no way.
  logic [15:0] feedback_distance;
  logic        feedback_live;

  assign feedback_distance = in_stream_pos - queue_position;
  assign feedback_live = feedback_distance != 16'd0 && feedback_distance <= WINDOW;

  logic [15:0] next_low;
  logic [15:0] next_high;
  logic        next_wrap;

  always_comb begin
    if (take_lookup) begin
      next_low = lookup_low;
      next_high = lookup_high;
      next_wrap = lookup_wrap;
    end else if (take_scrub) begin
      next_low = scrub_low;
      next_high = in_stream_pos;
      next_wrap = scrub_wrap;
    end else if (feedback_live) begin
      next_low = queue_position;
      next_high = queue_position;
      next_wrap = 1'b0;
    end else begin
      next_low = 16'hFFFF;
      next_high = 16'h0000;
      next_wrap = 1'b0;
    end
  end

  // New way of a lookup. An update carries its count in the count field.
  logic [31:0] next_way;

  assign next_way = {in_pos, in_tag, 1'b1, take_lookup ? 3'd0 : queue_count};

  // SAME-ROW FLAGS
  logic       sel_lookup;
  logic       sel_scrub;
  logic       sel_feedback;
  logic       sel_active;
  logic [6:0] sel_row;
  logic       loop_lookup;
  logic       loop_scrub;
  logic       loop_feedback;
  logic       loop_active;
  logic [6:0] loop_row;
  logic       next_from_f1;
  logic       next_from_f2;
  logic       next_from_macro;

  assign sel_active = sel_lookup || sel_scrub || sel_feedback;
  assign loop_active = loop_lookup || loop_scrub || loop_feedback;

  // The row source is one-hot with F1 first, so the forward mux in the loop is
  // a single AND-OR.
  assign next_from_f1 = sel_active && next_row == sel_row;
  assign next_from_f2 = !next_from_f1 && loop_active && next_row == loop_row;
  assign next_from_macro = !next_from_f1 && !next_from_f2;

  // SELECT REGISTERS (EDGE N+5)
  logic [15:0] sel_low;
  logic [15:0] sel_high;
  logic        sel_wrap;
  logic        sel_from_f1;
  logic        sel_from_f2;
  logic        sel_from_macro;
  logic [31:0] sel_way;
  logic        select_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sel_lookup <= 1'b0;
      sel_scrub <= 1'b0;
      sel_feedback <= 1'b0;
    end else begin
      sel_lookup <= take_lookup;
      sel_scrub <= take_scrub;
      sel_feedback <= take_feedback;
    end
  end

  mf_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (take_any || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    sel_row <= next_row;
    sel_low <= next_low;
    sel_high <= next_high;
    sel_wrap <= next_wrap;
    sel_from_f1 <= next_from_f1;
    sel_from_f2 <= next_from_f2;
    sel_from_macro <= next_from_macro;
    sel_way <= next_way;
  end

  // LOOP REGISTERS (EDGE N+6)
  logic [15:0] loop_low;
  logic [15:0] loop_high;
  logic        loop_wrap;
  logic        loop_from_f1;
  logic        loop_from_f2;
  logic        loop_from_macro;
  logic [31:0] loop_way;
  logic        loop_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loop_lookup <= 1'b0;
      loop_scrub <= 1'b0;
      loop_feedback <= 1'b0;
    end else begin
      loop_lookup <= sel_lookup;
      loop_scrub <= sel_scrub;
      loop_feedback <= sel_feedback;
    end
  end

  mf_clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (sel_active || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    loop_row <= sel_row;
    loop_low <= sel_low;
    loop_high <= sel_high;
    loop_wrap <= sel_wrap;
    loop_from_f1 <= sel_from_f1;
    loop_from_f2 <= sel_from_f2;
    loop_from_macro <= sel_from_macro;
    loop_way <= sel_way;
  end

  // MACROS
  logic                    clearing;
  logic [7:0]              clear_count;
  logic                    f1_active;
  logic [6:0]              f1_address;
  logic [WAYS-1:0][31:0]   f1_row;
  logic [WAYS-1:0][31:0]   f2_row;
  logic                    write_enable;
  logic [6:0]              write_address;
  logic [MACROS-1:0][63:0] write_data;
  logic [MACROS-1:0][63:0] read_data;
  logic [WAYS-1:0][31:0]   read_row;

  assign write_enable = clearing || f1_active;
  assign write_address = clearing ? clear_count[6:0] : f1_address;

  // Way w lives in macro w/2, in the low half for even w. With an odd WAYS the
  // high half of the last macro is written with zeros and never read.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    assign write_data[m][31:0] = clearing ? 32'd0 : f1_row[2 * m];

    if (2 * m + 1 < WAYS) begin : g_high
      assign write_data[m][63:32] = clearing ? 32'd0 : f1_row[2 * m + 1];
    end else begin : g_spare
      assign write_data[m][63:32] = 32'd0;
    end

    mf_sram_128x64 u_sram (
      .clk           (clk),
      .read_enable   (sel_active),
      .read_address  (sel_row),
      .read_data     (read_data[m]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[m])
    );
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_read_way
    assign read_row[w] = read_data[w / 2][32 * (w % 2) +: 32];
  end

  // READ-MODIFY-WRITE LOOP
  // The slot one behind has its row in F1 and has not written it yet. The slot
  // two behind writes at the edge of this read, which returns an undefined row,
  // so its row comes from F2.
  logic [WAYS-1:0][31:0] row;

  assign row = ({WAYS * 32{loop_from_macro}} & read_row)
             | ({WAYS * 32{loop_from_f1}} & f1_row)
             | ({WAYS * 32{loop_from_f2}} & f2_row);

  logic [WAYS-1:0]       in_range;
  logic [WAYS-1:0]       live;
  logic [WAYS-1:0]       expired;
  logic [WAYS-1:1]       lowest;
  logic [WAYS-1:0]       update_way;
  logic [WAYS-1:0][31:0] next_f1;
  logic [WAYS-1:0][13:0] row_position;
  logic [WAYS-1:0][11:0] row_tag;
  logic [WAYS-1:0][2:0]  row_count;

  for (genvar w = 0; w < WAYS; w++) begin : g_loop_way
    logic above_low;
    logic below_high;

    assign row_position[w] = row[w][29:16];
    assign row_tag[w] = row[w][15:4];
    assign row_count[w] = row[w][2:0];

    // Liveness
    assign above_low = row[w][31:16] >= loop_low;
    assign below_high = row[w][31:16] <= loop_high;
    assign in_range[w] = loop_wrap ? above_low || below_high : above_low && below_high;
    assign live[w] = row[w][3] && in_range[w];
    assign expired[w] = row[w][3] && !in_range[w];

    // Oldest way of the lowest count, from the counts alone. Way 0 is never
    // needed, because a victim at way 0 shifts nothing.
    if (w > 0) begin : g_lowest
      logic [WAYS-1:0] not_above;

      for (genvar j = 0; j < WAYS; j++) begin : g_other
        if (j < w) begin : g_newer
          assign not_above[j] = row[w][2:0] <= row[j][2:0];
        end else if (j > w) begin : g_older
          assign not_above[j] = row[w][2:0] < row[j][2:0];
        end else begin : g_self
          assign not_above[j] = 1'b1;
        end
      end

      assign lowest[w] = &not_above;
    end

    // Feedback match, lowest index
    if (w == 0) begin : g_first_update
      assign update_way[w] = live[w];
    end else begin : g_later_update
      assign update_way[w] = live[w] && !(|live[w-1:0]);
    end

    // Shift-insert, scrub and update. The victim is at w or later when every
    // way before w is live and either a dead way or the lowest-count way lies
    // at w or later. The selects are one-hot, so each bit is a single AND-OR.
    logic clear_way;
    logic set_count;
    logic take_same;

    assign clear_way = loop_scrub && expired[w];
    assign set_count = loop_feedback && update_way[w];

    if (w == 0) begin : g_first_way
      assign take_same = !loop_lookup && !clear_way;
      assign next_f1[w][31:3] = ({29{loop_lookup}} & loop_way[31:3]) | ({29{take_same}} & row[w][31:3]);
      assign next_f1[w][2:0] = ({3{loop_lookup || set_count}} & loop_way[2:0]) | ({3{take_same && !set_count}} & row[w][2:0]);
    end else begin : g_later_way
      logic live_before;
      logic victim_after;
      logic take_previous;

      assign live_before = &live[w-1:0];
      assign victim_after = !(&live[WAYS-1:w]) || |lowest[WAYS-1:w];
      assign take_previous = loop_lookup && live_before && victim_after;
      assign take_same = loop_lookup ? !(live_before && victim_after) : !clear_way;
      assign next_f1[w][31:3] = ({29{take_previous}} & row[w - 1][31:3]) | ({29{take_same}} & row[w][31:3]);
      assign next_f1[w][2:0] = ({3{take_previous}} & row[w - 1][2:0])
                             | ({3{take_same && !set_count}} & row[w][2:0])
                             | ({3{set_count}} & loop_way[2:0]);
    end
  end

  // KEPT COUNT
  // An update keeps the larger count. Where a feedback slot's row holds a larger count than the word, the
  // count bits of every way take the row's count in place of the loop's result, which for the matching way
  // is the word's count and for the others is the row's count already.
  logic [WAYS-1:0][31:0] next_kept;

  for (genvar w = 0; w < WAYS; w++) begin : g_keep_count
    assign next_kept[w][31:3] = next_f1[w][31:3];
    assign next_kept[w][2:0] = loop_feedback && row_count[w] > loop_way[2:0] ? row_count[w] : next_f1[w][2:0];
  end

  // FORWARD REGISTERS AND ROW COPY (EDGE N+7)
  logic                  f1_lookup;
  logic                  f1_feedback;
  logic [WAYS-1:0]       copy_live;
  logic [WAYS-1:0][13:0] copy_position;
  logic [WAYS-1:0][11:0] copy_tag;
  logic [WAYS-1:0][2:0]  copy_count;
  logic [13:0]           copy_key_position;
  logic [11:0]           copy_key_tag;
  logic                  forward_clk;
  logic                  second_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      f1_active <= 1'b0;
      f1_lookup <= 1'b0;
      f1_feedback <= 1'b0;
    end else begin
      f1_active <= loop_active;
      f1_lookup <= loop_lookup;
      f1_feedback <= loop_feedback;
    end
  end

  mf_clock_gate u_forward_gate (
    .clk       (clk),
    .enable    (loop_active || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    f1_row <= next_kept;
    f1_address <= loop_row;
    copy_live <= live;
    copy_position <= row_position;
    copy_tag <= row_tag;
    copy_count <= row_count;
    copy_key_position <= loop_way[29:16];
    copy_key_tag <= loop_way[15:4];
  end

  // F1 moves to F2 as the macro writes it.
  mf_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (f1_active || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    f2_row <= f1_row;
  end

  // BEST TWO AND RESULT REGISTERS (EDGE N+8)
  logic [13:0] best_dist0;
  logic [13:0] best_dist1;

  mf_best_two #(
    .WAYS (WAYS)
  ) u_best_two (
    .enable       (f1_lookup),
    .position     (copy_key_position),
    .tag          (copy_key_tag),
    .live         (copy_live),
    .way_position (copy_position),
    .way_tag      (copy_tag),
    .way_count    (copy_count),
    .dist0        (best_dist0),
    .dist1        (best_dist1)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
      fb_dropped <= 1'b0;
      fb_unmatched <= 1'b0;
    end else begin
      rsp_valid <= f1_lookup;
      fb_dropped <= queue_dropped;
      fb_unmatched <= f1_feedback && copy_live == '0;
    end
  end

  always_ff @(posedge clk) begin
    rsp_dist0 <= best_dist0;
    rsp_dist1 <= best_dist1;
  end

  // CLEAR AFTER RESET
  assign clearing = !clear_count[7];
  assign init_done = clear_count[7];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_count <= 8'd0;
    end else if (clearing) begin
      clear_count <= clear_count + 8'd1;
    end
  end

endmodule
