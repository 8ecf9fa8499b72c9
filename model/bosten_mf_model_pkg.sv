package bosten_mf_model_pkg;

  localparam int WAYS = 4;
  localparam int BUCKETS = 2048;
  localparam int SUBBANKS = 16;
  localparam int PARTITIONS = 4;
  localparam int ROWS = 128;
  localparam int LIVE_LIMIT = 16383;
  localparam int SCRUB_LIMIT = 16447;
  localparam int QUEUE_DEPTH = 2;
  localparam int RESERVED_PERIOD = 64;
  localparam int HISTORY = 8;
  localparam int RECENT_INSERTS = 4096;
  localparam bit [31:0] HASH_MULTIPLIER = 32'h9E37_79B1;

  typedef struct packed {
    bit [15:0] position;
    bit [11:0] tag;
    bit        valid;
    bit [2:0]  count;
  } way_t;

  typedef struct {
    bit        lookup;
    bit [15:0] position;
    bit [10:0] bucket;
    bit [11:0] tag;
    int        limit;
  } lane_t;

  typedef struct {
    bit        beat;
    bit        last;
    longint    accept_edge;
    bit [15:0] stream_position;
    lane_t     lanes[4];
  } slot_t;

  typedef struct {
    bit [127:0] data;
    bit [56:0]  payload[2];
    longint     accept_edge;
    longint     slot;
    bit [15:0]  lookup_subbanks;
  } row_t;

  typedef struct {
    bit [10:0] bucket;
    bit [15:0] position;
  } insert_t;

  // HASH AND CODE

  function automatic bit [31:0] hash(bit [31:0] window);
    return window * HASH_MULTIPLIER;
  endfunction

  function automatic bit [10:0] bucket_of(bit [31:0] window);
    bit [31:0] h = hash(window);
    return h[31:21];
  endfunction

  function automatic bit [11:0] tag_of(bit [31:0] window);
    bit [31:0] h = hash(window);
    return h[20:9];
  endfunction

  function automatic bit is_power_of_two(int k);
    return (k & (k - 1)) == 0;
  endfunction

  // Hamming positions 1 to 63 sit at c[63-k], data from d[56] upwards in position order.
  function automatic bit [63:0] encode(bit [56:0] data);
    bit [63:0] at_position;
    bit [63:0] code;
    int next = 56;
    at_position = '0;
    for (int k = 1; k < 64; k++) begin
      if (!is_power_of_two(k)) begin
        at_position[k] = data[next];
        next--;
      end
    end
    for (int m = 0; m < 6; m++) begin
      bit parity = 0;
      for (int k = 1; k < 64; k++) begin
        if (!is_power_of_two(k) && k[m]) begin
          parity ^= at_position[k];
        end
      end
      at_position[1 << m] = parity;
    end
    code = '0;
    for (int k = 1; k < 64; k++) begin
      code[63 - k] = at_position[k];
    end
    code[63] = ^code[62:0];
    return code;
  endfunction

  function automatic bit [5:0] syndrome(bit [63:0] code);
    bit [5:0] s = '0;
    for (int k = 1; k < 64; k++) begin
      if (code[63 - k]) begin
        s ^= 6'(k);
      end
    end
    return s;
  endfunction

  function automatic bit [56:0] extract(bit [63:0] code);
    bit [56:0] data;
    int next = 56;
    for (int k = 1; k < 64; k++) begin
      if (!is_power_of_two(k)) begin
        data[next] = code[63 - k];
        next--;
      end
    end
    return data;
  endfunction

  // MODEL

  class bosten_mf_model;

    way_t      ways[BUCKETS][WAYS];
    int        scrub_row[SUBBANKS];
    bit [31:0] queue[SUBBANKS][$];
    slot_t     slots[HISTORY];
    row_t      rows[$];

    bit [15:0] position;
    longint    frame_offset;
    bit [7:0]  history[3];
    longint    slot;

    bit [15:0] fb_dropped[PARTITIONS];
    bit [15:0] fb_unmatched[PARTITIONS];

    insert_t   recent[RECENT_INSERTS];
    int        recent_count;

    // Coverage of the cases on one resource
    longint    last_touch[BUCKETS];
    longint    last_scrub[BUCKETS];
    longint    lookups;
    longint    candidates;
    longint    second_candidates;
    longint    collision_literals;
    longint    reserved_literals;
    longint    same_row_next_slot;
    longint    same_row_second_slot;
    longint    feedback_applied;
    longint    feedback_kept;
    longint    feedback_total_unmatched;
    longint    feedback_total_dropped;
    longint    feedback_after_lookup;
    longint    scrubs;
    longint    scrub_clears;
    longint    near_limit_after_scrub;
    longint    victims_live;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (ways[b, w]) begin
        ways[b][w] = '0;
      end
      foreach (scrub_row[g]) begin
        scrub_row[g] = 0;
        queue[g].delete();
      end
      rows.delete();
      slots[slot_index(-1)].beat = 0;
      slots[slot_index(-1)].stream_position = 0;
      for (int j = 0; j < 4; j++) begin
        slots[slot_index(-1)].lanes[j].lookup = 0;
      end
      position = 0;
      frame_offset = 0;
      history = '{default: 0};
      slot = 0;
      foreach (fb_dropped[p]) begin
        fb_dropped[p] = 0;
        fb_unmatched[p] = 0;
      end
      foreach (last_touch[b]) begin
        last_touch[b] = -100;
        last_scrub[b] = -100000;
      end
      recent_count = 0;
    endfunction

    static function bit [15:0] saturating_increment(bit [15:0] value);
      return value == 16'hFFFF ? value : value + 16'd1;
    endfunction

    static function int slot_index(longint n);
      return int'(((n % HISTORY) + HISTORY) % HISTORY);
    endfunction

    // One edge from slot 0 on: the beat and the feedback word accepted there.
    // Slot n acts once the words of edge n+2 are known, since those join the queues after it. Slot -1, the
    // edge before slot 0, has no beat and is never reserved, so it serves the word accepted at edge 0.
    function void step(bit beat, bit [31:0] data, bit [3:0] keep, bit last,
                       bit feedback, bit [31:0] feedback_word, longint edge_number);
      slot_t s;
      s.beat = beat;
      s.last = last;
      s.accept_edge = edge_number;
      for (int j = 0; j < 4; j++) begin
        s.lanes[j].lookup = 0;
      end
      if (beat) begin
        take_beat(s, data, keep, last);
      end
      s.stream_position = position;
      slots[slot_index(slot)] = s;
      if (slot >= 1) begin
        do_slot(slot - 2);
      end
      if (feedback) begin
        push_feedback(feedback_word);
      end
      slot++;
    endfunction

    function void take_beat(ref slot_t s, input bit [31:0] data, input bit [3:0] keep, input bit last);
      for (int j = 0; j < 4; j++) begin
        if (keep[j]) begin
          bit [7:0] value = data[8*j +: 8];
          if (frame_offset >= 3) begin
            bit [31:0] window = {value, history[2], history[1], history[0]};
            s.lanes[j].lookup = 1;
            s.lanes[j].position = position;
            s.lanes[j].bucket = bucket_of(window);
            s.lanes[j].tag = tag_of(window);
            s.lanes[j].limit = frame_offset < LIVE_LIMIT ? int'(frame_offset) : LIVE_LIMIT;
          end
          history[0] = history[1];
          history[1] = history[2];
          history[2] = value;
          position++;
          frame_offset++;
        end
      end
      if (last) begin
        frame_offset = 0;
      end
    endfunction

    static function bit reserved(longint n, int g);
      return (n % RESERVED_PERIOD) == 4 * g;
    endfunction

    function void touch(bit [10:0] bucket, longint n);
      if (last_touch[bucket] == n - 1) begin
        same_row_next_slot++;
      end else if (last_touch[bucket] == n - 2) begin
        same_row_second_slot++;
      end
      last_touch[bucket] = n;
    endfunction

    function void do_slot(longint n);
      slot_t s = slots[slot_index(n)];
      bit [15:0] taken = '0;
      bit [27:0] record[4];
      row_t row;

      for (int j = 0; j < 4; j++) begin
        record[j] = '0;
        if (s.lanes[j].lookup) begin
          int g = int'(s.lanes[j].bucket[10:7]);
          if (reserved(n, g)) begin
            reserved_literals++;
          end else if (taken[g]) begin
            collision_literals++;
          end else begin
            taken[g] = 1;
            record[j] = lookup(s.lanes[j], n);
          end
        end
      end

      for (int g = 0; g < SUBBANKS; g++) begin
        if (!taken[g]) begin
          if (reserved(n, g)) begin
            scrub(g, s.stream_position, n);
          end else if (queue[g].size() > 0) begin
            update(queue[g].pop_front(), s.stream_position, n);
          end
        end
      end

      if (s.beat) begin
        row.payload[0] = {s.last, record[1], record[0]};
        row.payload[1] = {s.last, record[3], record[2]};
        row.data = {encode(row.payload[1]), encode(row.payload[0])};
        row.accept_edge = s.accept_edge;
        row.slot = n;
        row.lookup_subbanks = taken;
        rows.push_back(row);
      end
    endfunction

    static function bit [15:0] distance(bit [15:0] present, bit [15:0] stored);
      return present - stored;
    endfunction

    static function bit live(way_t way, bit [15:0] present, int limit);
      bit [15:0] d = distance(present, way.position);
      return way.valid && d >= 1 && int'(d) <= limit;
    endfunction

    function bit [27:0] lookup(lane_t lane, longint n);
      way_t row[WAYS] = ways[lane.bucket];
      int first = -1;
      int second = -1;
      int victim = -1;
      bit [13:0] dist0 = '0;
      bit [13:0] dist1 = '0;

      lookups++;
      touch(lane.bucket, n);

      // Best two by count, ties to the lower way index
      for (int w = 0; w < WAYS; w++) begin
        if (live(row[w], lane.position, lane.limit) && row[w].tag == lane.tag) begin
          if (first < 0 || row[w].count > row[first].count) begin
            second = first;
            first = w;
          end else if (second < 0 || row[w].count > row[second].count) begin
            second = w;
          end
        end
      end
      if (first >= 0) begin
        dist0 = 14'(distance(lane.position, row[first].position));
        candidates++;
        if (int'(dist0) >= LIVE_LIMIT - 19 && n - last_scrub[lane.bucket] <= 4) begin
          near_limit_after_scrub++;
        end
      end
      if (second >= 0) begin
        dist1 = 14'(distance(lane.position, row[second].position));
        second_candidates++;
      end

      // Victim: the first dead way, else the lowest count, ties to the oldest
      for (int w = 0; w < WAYS; w++) begin
        if (victim < 0 && !live(row[w], lane.position, lane.limit)) begin
          victim = w;
        end
      end
      if (victim < 0) begin
        victims_live++;
        victim = WAYS - 1;
        for (int w = WAYS - 2; w >= 0; w--) begin
          if (row[w].count < row[victim].count) begin
            victim = w;
          end
        end
      end
      for (int w = victim; w > 0; w--) begin
        row[w] = row[w - 1];
      end
      row[0] = '{position: lane.position, tag: lane.tag, valid: 1'b1, count: 3'd0};
      ways[lane.bucket] = row;

      recent[recent_count % RECENT_INSERTS] = '{bucket: lane.bucket, position: lane.position};
      recent_count++;
      return {dist1, dist0};
    endfunction

    function void scrub(int g, bit [15:0] present, longint n);
      bit [10:0] bucket = 11'(g * ROWS + scrub_row[g]);
      scrubs++;
      touch(bucket, n);
      last_scrub[bucket] = n;
      for (int w = 0; w < WAYS; w++) begin
        if (ways[bucket][w].valid && int'(distance(present, ways[bucket][w].position)) > SCRUB_LIMIT) begin
          ways[bucket][w] = '0;
          scrub_clears++;
        end
      end
      scrub_row[g] = (scrub_row[g] + 1) % ROWS;
    endfunction

    function void update(bit [31:0] word, bit [15:0] present, longint n);
      bit [10:0] bucket = word[10:0];
      bit [15:0] target = word[26:11];
      int p = int'(bucket[10:9]);
      if (last_touch[bucket] >= n - 2) begin
        feedback_after_lookup++;
      end
      touch(bucket, n);
      for (int w = 0; w < WAYS; w++) begin
        if (live(ways[bucket][w], present, LIVE_LIMIT) && ways[bucket][w].position == target) begin
          if (word[29:27] > ways[bucket][w].count) begin
            ways[bucket][w].count = word[29:27];
          end else begin
            feedback_kept++;
          end
          feedback_applied++;
          return;
        end
      end
      fb_unmatched[p] = saturating_increment(fb_unmatched[p]);
      feedback_total_unmatched++;
    endfunction

    function void push_feedback(bit [31:0] word);
      int g = int'(word[10:7]);
      if (queue[g].size() >= QUEUE_DEPTH) begin
        fb_dropped[g / 4] = saturating_increment(fb_dropped[g / 4]);
        feedback_total_dropped++;
      end else begin
        queue[g].push_back(word);
      end
    endfunction

    function bit queues_empty();
      foreach (queue[g]) begin
        if (queue[g].size() > 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // The row that sub-bank g scrubs in its reserved slot n, for a slot not yet acted on.
    function int scrub_row_at(int g, longint n);
      longint next = slot - 2;
      longint first = next + ((4 * g - next % RESERVED_PERIOD) + RESERVED_PERIOD) % RESERVED_PERIOD;
      return int'((scrub_row[g] + (n - first) / RESERVED_PERIOD) % ROWS);
    endfunction

    // A recent insert, for feedback that finds its way.
    function insert_t recent_insert(int reach);
      int span = recent_count < reach ? recent_count : reach;
      if (span == 0) begin
        return '{bucket: 11'($urandom), position: 16'($urandom)};
      end
      return recent[(recent_count - 1 - int'($urandom_range(0, span - 1))) % RECENT_INSERTS];
    endfunction

  endclass

endpackage
