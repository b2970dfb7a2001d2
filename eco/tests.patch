# ==============================================================================
# tests.patch
# Lane buffer overflow cases for the bench and model
# ==============================================================================

diff -ruN a/model/lle_ref_pkg.sv b/model/lle_ref_pkg.sv
--- a/model/lle_ref_pkg.sv
+++ b/model/lle_ref_pkg.sv
@@ -322,6 +322,147 @@
   endfunction
 
   // --------------------------------------------------------------------------
+  // Lane buffer overflow
+  // --------------------------------------------------------------------------
+
+  // Lead of a lane over the latest lane at a set of marked words
+  localparam int LEAD_NEVER = 0;
+  localparam int LEAD_MAY   = 1;
+  localparam int LEAD_MUST  = 2;
+  localparam int LEAD_EARLY = 3;
+
+  // The pointer of a lane's (depth - 1)-th waiting word leaves (depth - 1)
+  // rx periods less the lead before the latest lane's mark pointer, and the
+  // core side acts on each at its next edge. The core clock's phase and the
+  // crossing delays move the two edges by up to one period and one delay,
+  // which gives the four classes. A fast rx clock adds its backlog over a
+  // SKP interval to the lead.
+  function automatic int lead_class(real lead, int depth, real rx_period, real core_period,
+                                    real crossing_delay, real backlog);
+    real margin = 0.05;
+    real spacing = (depth - 1) * rx_period;
+    if (lead >= spacing + core_period + crossing_delay + margin)
+      return LEAD_EARLY;
+    if (lead >= spacing + crossing_delay + margin)
+      return LEAD_MUST;
+    if (lead + backlog < spacing - core_period - crossing_delay - margin)
+      return LEAD_NEVER;
+    return LEAD_MAY;
+  endfunction
+
+  // Count ranges of the two states that the link can be in. Searching
+  // includes a link that has lost words since its last set.
+  typedef struct {
+    bit deskewed;
+    int deskewed_low;
+    int deskewed_high;
+    bit searching;
+    int searching_low;
+    int searching_high;
+  } overflow_model_t;
+
+  function automatic overflow_model_t overflow_model_start();
+    overflow_model_t model = '{1, 0, 0, 0, 0, 0};
+    return model;
+  endfunction
+
+  function automatic void join_range(inout bit possible, inout int low, inout int high, input int add_low, input int add_high);
+    if (!possible) begin
+      possible = 1;
+      low      = add_low;
+      high     = add_high;
+    end else begin
+      if (add_low < low)
+        low = add_low;
+      if (add_high > high)
+        high = add_high;
+    end
+  endfunction
+
+  // A set of marked words reaches the merge. A deskewed link reads the marks
+  // together. A search fails when a lane is down or overflows, and then every
+  // lane that is up overflows once: the early ones waiting for the latest
+  // mark, the rest holding theirs until the next set. A lane that overflows
+  // in the edge in which the latest mark is seen joins a deskew that then
+  // breaks, so only the lanes that overflowed are counted.
+  function automatic overflow_model_t overflow_model_set(overflow_model_t model, int lanes_up, int may, int must, int early);
+    overflow_model_t next = '{0, 0, 0, 0, 0, 0};
+
+    if (model.deskewed && lanes_up == 4)
+      join_range(next.deskewed, next.deskewed_low, next.deskewed_high, model.deskewed_low, model.deskewed_high);
+    else if (model.deskewed)
+      join_range(next.searching, next.searching_low, next.searching_high, model.deskewed_low + lanes_up, model.deskewed_high + lanes_up);
+
+    if (model.searching) begin
+      if (lanes_up < 4 || early > 0) begin
+        join_range(next.searching, next.searching_low, next.searching_high, model.searching_low + lanes_up, model.searching_high + lanes_up);
+      end else if (must > 0) begin
+        join_range(next.searching, next.searching_low, next.searching_high, model.searching_low + must, model.searching_high + lanes_up);
+      end else if (may > 0) begin
+        join_range(next.deskewed, next.deskewed_low, next.deskewed_high, model.searching_low, model.searching_high);
+        join_range(next.searching, next.searching_low, next.searching_high, model.searching_low + 1, model.searching_high + lanes_up);
+      end else begin
+        join_range(next.deskewed, next.deskewed_low, next.deskewed_high, model.searching_low, model.searching_high);
+      end
+    end
+    return next;
+  endfunction
+
+  // The lanes' leads change while deskewed: each lane whose lead must
+  // overflow does so at once, and a lane that may overflow can do so at any
+  // time until the next set
+  function automatic overflow_model_t overflow_model_shift(overflow_model_t model, int may, int must);
+    if (!model.deskewed)
+      return model;
+    if (must > 0) begin
+      join_range(model.searching, model.searching_low, model.searching_high, model.deskewed_low + must, model.deskewed_high + must + may);
+      model.deskewed = 0;
+    end else if (may > 0) begin
+      join_range(model.searching, model.searching_low, model.searching_high, model.deskewed_low + 1, model.deskewed_high + may);
+    end
+    return model;
+  endfunction
+
+  // A lane goes down: a deskewed link drops its alignment with no overflow
+  function automatic overflow_model_t overflow_model_down(overflow_model_t model);
+    if (model.deskewed) begin
+      join_range(model.searching, model.searching_low, model.searching_high, model.deskewed_low, model.deskewed_high);
+      model.deskewed = 0;
+    end
+    return model;
+  endfunction
+
+  // A count read from the port keeps only the states that allow it. On a
+  // mismatch both states take the count read, so that later steps are judged
+  // on their own.
+  function automatic bit overflow_model_observe(inout overflow_model_t model, input int count);
+    bit deskewed_fits  = model.deskewed && count >= model.deskewed_low && count <= model.deskewed_high;
+    bit searching_fits = model.searching && count >= model.searching_low && count <= model.searching_high;
+
+    if (deskewed_fits || searching_fits) begin
+      model.deskewed  = deskewed_fits;
+      model.searching = searching_fits;
+    end
+    model.deskewed_low   = count;
+    model.deskewed_high  = count;
+    model.searching_low  = count;
+    model.searching_high = count;
+    return deskewed_fits || searching_fits;
+  endfunction
+
+  function automatic int overflow_model_low(overflow_model_t model);
+    if (model.deskewed && (!model.searching || model.deskewed_low < model.searching_low))
+      return model.deskewed_low;
+    return model.searching_low;
+  endfunction
+
+  function automatic int overflow_model_high(overflow_model_t model);
+    if (model.deskewed && (!model.searching || model.deskewed_high > model.searching_high))
+      return model.deskewed_high;
+    return model.searching_high;
+  endfunction
+
+  // --------------------------------------------------------------------------
   // Known answers
   // --------------------------------------------------------------------------
 
@@ -396,6 +537,13 @@
       failures++;
     end
 
+    // Occupancy budget figures at depth 6 with the 600 ps crossing bound
+    if (lead_class(3.0, 6, 1.0, 1.0, 0.6, 0.0) != LEAD_NEVER || lead_class(3.5, 6, 1.0, 1.0, 0.6, 0.0) != LEAD_MAY ||
+        lead_class(5.7, 6, 1.0, 1.0, 0.6, 0.0) != LEAD_MUST || lead_class(6.7, 6, 1.0, 1.0, 0.6, 0.0) != LEAD_EARLY) begin
+      $display("ERROR model lead classes at the occupancy budget");
+      failures++;
+    end
+
     return failures;
   endfunction
 
diff -ruN a/tb/lle_port_tb.sv b/tb/lle_port_tb.sv
--- a/tb/lle_port_tb.sv
+++ b/tb/lle_port_tb.sv
@@ -26,6 +26,12 @@
   real   core_phase  = 0.0;
   bit    settings_ready = 0;
 
+  // Overflow runs: one case when a skew or kind is given, else the list for the ppm sign
+  int    overflow_skew_ps  = 0;
+  string overflow_kind     = "";
+  int    overflow_lane     = -1;
+  int    crossing_delay_ps = 0;
+
   // Must equal the design's default LANE_BUFFER_DEPTH; the tolerated skew is depth - 3 ns
   localparam int  LANE_BUFFER_DEPTH = 6;
   localparam real MAX_LANE_SKEW     = LANE_BUFFER_DEPTH - 3.0;
@@ -741,6 +747,25 @@
   bit           lane_started [4];
   event         lane_skp_seen [4];
 
+  // Marked words at the pins, one entry for each SKP ordered set since the stream started
+  localparam int LANE_UP_WORDS = 24;
+
+  real          mark_time [4][$];
+  bit           mark_up [4][$];
+  bit           lane_after_skp [4] = '{0, 0, 0, 0};
+  real          lane_release_time [4] = '{0.0, 0.0, 0.0, 0.0};
+  bit           no_deskew = 0;
+  int           no_deskew_set = 0;
+  real          no_deskew_from = 0.0;
+
+  // A lane counts as up for a set when its reset was released well before the SKP ordered set
+  function automatic void mark_recorded(int lane);
+    mark_time[lane].push_back($realtime);
+    mark_up[lane].push_back(rx_rst_n[lane] === 1'b1 && $realtime - lane_release_time[lane] >= LANE_UP_WORDS * rx_period);
+    if (no_deskew && mark_time[lane].size() > no_deskew_set + 1)
+      no_deskew = 0;
+  endfunction
+
   function automatic void lane_set_offset(int lane, int offset);
     int delta = offset - lane_bit_count[lane];
     if (delta > 0) begin
@@ -807,8 +832,13 @@
           lane_bits[lane] = lane_bits[lane] >> 64;
           rx_valid[lane] <= 1'b1;
           rx_data[lane]  <= word;
-          if (item.skp_end)
+          if (item.skp_end) begin
             -> lane_skp_seen[lane];
+            lane_after_skp[lane] = 1;
+          end else if (lane_after_skp[lane]) begin
+            lane_after_skp[lane] = 0;
+            mark_recorded(lane);
+          end
           if (item.nak_id >= 0)
             nak_note_lane_done(item.nak_id);
         end
@@ -890,6 +920,10 @@
     while (sent_queue.size() > 0 && sent_queue[0].lossy && sent_queue[0].sent_at < $realtime - 3000.0 * root_period)
       void'(sent_queue.pop_front());
 
+    if (test_name == "overflow" && no_deskew && $realtime >= no_deskew_from)
+      fail($sformatf("flit type %0d seq %0d (flags %08b) captured while the lanes cannot deskew after set %0d",
+                     kind_of(data), seq_of(data), flags, no_deskew_set));
+
     limit = sent_queue.size();
     for (int i = 0; i < limit; i++)
       if (sent_queue[i].decoded.data == data) begin
@@ -897,6 +931,11 @@
         break;
       end
 
+    if (found < 0 && test_name == "overflow") begin
+      wrong_flit(data, flags);
+      return;
+    end
+
     // A corrupted capture is reported against the oldest flit with its header, which is then taken as delivered
     if (found < 0) begin
       int closest = -1;
@@ -930,8 +969,12 @@
     captures++;
 
     expected = model_receive(sent.decoded);
-    if (flags !== expected)
+    if (test_name == "overflow" && $realtime < loss_until && !expected[1] && flags === (expected | 8'h02)) begin
+      // A lane a word off in a run of idle flits leaves few bytes wrong, which the FEC corrects
+      model_corrected++;
+    end else if (flags !== expected) begin
       fail($sformatf("capture flags %08b, expected %08b (seq %0d)", flags, expected, seq_of(data)));
+    end
 
     if (window_start_cycle >= 0 && sent.sequenced &&
         first_cycle >= window_start_cycle && core_cycle <= window_end_cycle) begin
@@ -2177,6 +2220,382 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Lane buffer overflow
+  // --------------------------------------------------------------------------
+
+  // Each case takes one lane to the tolerated skew, beyond it (or down) for
+  // a few SKP intervals, back to the tolerated skew and back to its phase.
+  // Every step acts early in an interval and reads LANE_OVERFLOWS before the
+  // next set of marks, so that each count read belongs to a known set.
+  localparam int CASE_SKP_WORDS = 160;
+  localparam int CASE_SETS      = 3;
+  localparam int ACTION_WORDS   = 20;
+  localparam int READ_WORDS     = 25;
+
+  overflow_model_t overflow_model;
+  overflow_model_t overflow_predicted;
+  logic [31:0]     overflow_base;
+  int              sets_done = 0;
+  int              set_next = 0;
+  real             set_time [4];
+  real             lane_shift [4] = '{0.0, 0.0, 0.0, 0.0};
+  real             lane_position [4] = '{0.0, 0.0, 0.0, 0.0};
+  int              half_lane = 0;
+  int              aligned_may = 0;
+  real             overflow_backlog = 0.0;
+  int              wrong_flits = 0;
+  int              case_wrong_flits = 0;
+
+  function automatic int lead_class_of(real lead);
+    return lead_class(lead, LANE_BUFFER_DEPTH, rx_period, core_period, crossing_delay_ps / 1000.0, overflow_backlog);
+  endfunction
+
+  // A captured flit that matches no flit sent
+  function automatic void wrong_flit(flit_t data, logic [7:0] flags);
+    int    closest = -1;
+    string where = "no flit in flight has its header";
+
+    wrong_flits++;
+    case_wrong_flits++;
+    if (case_wrong_flits == 1) begin
+      for (int i = 0; i < sent_queue.size() && closest < 0; i++)
+        if (sent_queue[i].decoded.data[15:0] == data[15:0])
+          closest = i;
+      if (closest >= 0) begin
+        string lanes = "";
+        int    first_beat = -1;
+        for (int lane = 0; lane < 4; lane++)
+          for (int beat = 0; beat < 8; beat++)
+            if (lane_word(data, beat, lane) != lane_word(sent_queue[closest].decoded.data, beat, lane)) begin
+              if (first_beat < 0 || beat < first_beat)
+                first_beat = beat;
+              lanes = {lanes, $sformatf(" %0d", lane)};
+              break;
+            end
+        where = $sformatf("lanes%s differ from the flit sent at %0.1f ns from beat %0d", lanes,
+                          sent_queue[closest].sent_at, first_beat);
+      end
+      $display("overflow: first wrong flit of the case at %0.3f ns: type %0d seq %0d, flags %08b, %s",
+               $realtime, kind_of(data), seq_of(data), flags, where);
+    end
+
+    if (flags[0])
+      fail($sformatf("flit type %0d seq %0d flagged good (flags %08b) was never sent", kind_of(data), seq_of(data), flags));
+    else if ($realtime >= loss_until)
+      fail($sformatf("wrong flit type %0d seq %0d (flags %08b) outside a disturbance", kind_of(data), seq_of(data), flags));
+    if (!flags[0] && flags[6:3] != 0)
+      fail($sformatf("bad flit with sequence flags %08b", flags));
+
+    // The port takes it as a bad flit
+    if (flags[1])
+      model_corrected++;
+    if (flags[2])
+      model_uncorrectable++;
+    if (!flags[0]) begin
+      model_bad++;
+      if (!model_nak_state) begin
+        model_nak_state = 1;
+        port_nak_due();
+      end
+    end
+  endfunction
+
+  // Each set of marked words is judged once every lane has sent its mark
+  task automatic overflow_watch();
+    foreach (mark_time[lane])
+      if (mark_time[lane].size() > set_next)
+        set_next = mark_time[lane].size();
+
+    forever begin
+      int    set = set_next;
+      real   latest = -1.0e9;
+      int    lanes_up = 0;
+      int    may = 0;
+      int    must = 0;
+      int    early = 0;
+      string leads = "";
+
+      wait (mark_time[0].size() > set && mark_time[1].size() > set &&
+            mark_time[2].size() > set && mark_time[3].size() > set);
+
+      for (int lane = 0; lane < 4; lane++)
+        if (mark_up[lane][set]) begin
+          lanes_up++;
+          if (mark_time[lane][set] > latest)
+            latest = mark_time[lane][set];
+        end
+      for (int lane = 0; lane < 4; lane++) begin
+        if (mark_up[lane][set]) begin
+          real lead = latest - mark_time[lane][set];
+          case (lead_class_of(lead))
+            LEAD_MAY:   may++;
+            LEAD_MUST:  must++;
+            LEAD_EARLY: begin must++; early++; end
+            default: ;
+          endcase
+          leads = {leads, $sformatf(" %0.2f", lead)};
+        end else begin
+          leads = {leads, " down"};
+        end
+        set_time[lane]   = mark_time[lane][set];
+        lane_shift[lane] = 0.0;
+      end
+
+      overflow_model     = overflow_model_set(overflow_model, lanes_up, may, must, early);
+      overflow_predicted = overflow_model_set(overflow_predicted, lanes_up, may, must, early);
+
+      // A deskewed lane at a MAY lead can overflow at any time until the next set
+      aligned_may        = lanes_up == 4 ? may : 0;
+      overflow_model     = overflow_model_shift(overflow_model, aligned_may, 0);
+      overflow_predicted = overflow_model_shift(overflow_predicted, aligned_may, 0);
+
+      no_deskew      = !overflow_model.deskewed && (lanes_up < 4 || early > 0);
+      no_deskew_set  = set;
+      no_deskew_from = latest + 40.0;
+      $display("overflow: set %0d at %0.1f ns, leads%s ns, model +%0d to +%0d%s", set, latest, leads,
+               overflow_model_low(overflow_model), overflow_model_high(overflow_model),
+               no_deskew ? ", no deskew" : "");
+      set_next = set + 1;
+      sets_done++;
+    end
+  endtask
+
+  task automatic wait_sets(int count);
+    int target = sets_done + count;
+    wait (sets_done >= target);
+  endtask
+
+  task automatic next_step();
+    wait_sets(1);
+    #(ACTION_WORDS * rx_period);
+  endtask
+
+  // Delay some lanes by gap words (pipe_rx_valid low), and judge the new
+  // leads of a deskewed link
+  task automatic lanes_delay(logic [3:0] lanes, int words);
+    lane_item_t gap = '{1, 0, -1, 64'h0};
+    real        latest = -1.0e9;
+    int         may = 0;
+    int         must = 0;
+
+    for (int lane = 0; lane < 4; lane++)
+      if (lanes[lane]) begin
+        repeat (words)
+          lane_queue[lane].push_front(gap);
+        lane_position[lane] = lane_position[lane] + words * rx_period;
+        lane_shift[lane]    = lane_shift[lane] + words * rx_period;
+      end
+    if (rx_rst_n !== 4'hF)
+      return;
+
+    for (int lane = 0; lane < 4; lane++)
+      if (set_time[lane] + lane_shift[lane] > latest)
+        latest = set_time[lane] + lane_shift[lane];
+    for (int lane = 0; lane < 4; lane++)
+      case (lead_class_of(latest - set_time[lane] - lane_shift[lane]))
+        LEAD_MAY:              may++;
+        LEAD_MUST, LEAD_EARLY: must++;
+        default: ;
+      endcase
+    aligned_may        = may;
+    overflow_model     = overflow_model_shift(overflow_model, may, must);
+    overflow_predicted = overflow_model_shift(overflow_predicted, may, must);
+  endtask
+
+  // Lead of the earliest lane over the latest, from the lanes' delays so far
+  function automatic real lanes_lead(logic [3:0] lanes, int words);
+    real first = 1.0e9;
+    real last = -1.0e9;
+    for (int lane = 0; lane < 4; lane++) begin
+      real position = lane_position[lane] + (lanes[lane] ? words * rx_period : 0.0);
+      if (position < first)
+        first = position;
+      if (position > last)
+        last = position;
+    end
+    return last - first;
+  endfunction
+
+  // Gap words on the given lanes that bring the lead nearest to the target
+  function automatic int gap_words(logic [3:0] lanes, real lead);
+    int  best = 0;
+    real best_error = 1.0e9;
+    for (int words = 0; words < 16; words++) begin
+      real error = lanes_lead(lanes, words) - lead;
+      if (error < 0.0)
+        error = -error;
+      if (error < best_error - 0.01) begin
+        best = words;
+        best_error = error;
+      end
+    end
+    return best;
+  endfunction
+
+  task automatic overflow_check(string step);
+    logic [31:0] value;
+    int          count;
+    int          low = overflow_model_low(overflow_model);
+    int          high = overflow_model_high(overflow_model);
+    int          set = sets_done;
+
+    #(READ_WORDS * rx_period);
+    apb_read(REG_LANE_OVERFLOWS, value);
+    if (sets_done != set)
+      fail($sformatf("LANE_OVERFLOWS read %s ended after the next set, so it cannot be judged", step));
+    count = int'(value - overflow_base);
+    $display("overflow: LANE_OVERFLOWS +%0d %s", count, step);
+    if (!overflow_model_observe(overflow_model, count))
+      fail($sformatf("LANE_OVERFLOWS +%0d %s after set %0d, the model allows +%0d to +%0d",
+                     count, step, set_next - 1, low, high));
+    overflow_model = overflow_model_shift(overflow_model, aligned_may, 0);
+  endtask
+
+  // kind is late (the lane is delayed), early (the other lanes are) or down
+  task automatic overflow_case(string kind, int lane, real skew);
+    logic [3:0]  own = 4'(1 << lane);
+    logic [3:0]  delayed = kind == "early" ? ~own : own;
+    logic [3:0]  catching = ~delayed;
+    int          base_words = 0;
+    int          beyond_words;
+    real         base;
+    real         beyond;
+    logic [31:0] losses;
+    logic [31:0] value;
+    int          errors_before = errors;
+    string       name;
+
+    // The tolerated skew, or the largest lead below it that the lanes' phases allow
+    for (int words = 1; words < 16; words++)
+      if (lanes_lead(delayed, words) <= MAX_LANE_SKEW + 0.01)
+        base_words = words;
+    base = lanes_lead(delayed, base_words);
+    beyond_words = gap_words(delayed, skew);
+    beyond = lanes_lead(delayed, beyond_words);
+
+    if (kind == "down")
+      name = $sformatf("lane %0d down", lane);
+    else
+      name = $sformatf("lane %0d %s by %0.2f ns", lane, kind, beyond);
+    $display("overflow: case %s from %0.1f ns, %0.2f ns before and after", name, $realtime, base);
+    case_wrong_flits = 0;
+
+    // Deskewed at the lanes' own phases
+    next_step();
+    apb_read(REG_LANE_OVERFLOWS, overflow_base);
+    overflow_model     = overflow_model_start();
+    overflow_predicted = overflow_model_start();
+
+    // At the tolerated skew
+    next_step();
+    lanes_delay(delayed, base_words);
+    overflow_check("at the tolerated skew");
+    next_step();
+    overflow_check("at the tolerated skew");
+
+    // Beyond it, or one lane down
+    next_step();
+    loss_until = $realtime + 1.0e6;
+    foreach (sent_queue[i])
+      sent_queue[i].lossy = 1;
+    if (kind == "down") begin
+      rx_rst_n[lane]     = 1'b0;
+      overflow_model     = overflow_model_down(overflow_model);
+      overflow_predicted = overflow_model_down(overflow_predicted);
+    end else begin
+      lanes_delay(delayed, beyond_words - base_words);
+    end
+    overflow_check(kind == "down" ? "with the lane down" : "beyond the tolerated skew");
+    repeat (CASE_SETS) begin
+      next_step();
+      overflow_check(kind == "down" ? "with the lane down" : "beyond the tolerated skew");
+    end
+
+    // Back at the tolerated skew, deskewed at the next set
+    next_step();
+    if (kind == "down") begin
+      rx_rst_n[lane]          = 1'b1;
+      lane_release_time[lane] = $realtime;
+    end else begin
+      lanes_delay(catching, beyond_words - base_words);
+    end
+    overflow_check("on the return");
+    wait_sets(1);
+    if (!overflow_model.deskewed || overflow_model.searching)
+      fail($sformatf("model: lanes at %0.2f ns not deskewed after the return", base));
+    wait_captures(4, (CASE_SKP_WORDS - ACTION_WORDS) * rx_period, "no deskew at the first set after the return");
+    loss_until = $realtime;
+    apb_expect(REG_STATUS, 32'h1F, 32'h1F, "STATUS after the return");
+    apb_read(REG_ALIGN_LOSSES, losses);
+    next_step();
+    overflow_check("deskewed again");
+    apb_expect(REG_ALIGN_LOSSES, losses, 32'hFFFF_FFFF, "ALIGN_LOSSES deskewed again");
+
+    // Back at the lanes' own phases
+    next_step();
+    lanes_delay(catching, base_words);
+    overflow_check("back at the lanes' phases");
+
+    apb_read(REG_LANE_OVERFLOWS, value);
+    $display("OVERFLOW CASE %s at %0d ppm: LANE_OVERFLOWS +%0d, model +%0d to +%0d, %0d wrong flits, %0d errors",
+             name, rx_ppm, value - overflow_base, overflow_model_low(overflow_predicted),
+             overflow_model_high(overflow_predicted), case_wrong_flits, errors - errors_before);
+  endtask
+
+  // The half lane lags the others by half an rx period, so that it takes
+  // the skews with a half nanosecond and the other lanes the whole ones
+  task automatic run_overflow();
+    string kinds [$];
+    real   skews [$];
+    int    lanes [$];
+    int    whole = (half_lane + random_range(1, 3)) % 4;
+
+    // A given skew runs late and then early, or as the given kind alone
+    if (overflow_skew_ps > 0 || overflow_kind != "") begin
+      real skew = overflow_skew_ps > 0 ? overflow_skew_ps / 1000.0 : 6.0;
+      int  lane = overflow_lane >= 0 ? overflow_lane : skew - $floor(skew) > 0.25 ? half_lane : whole;
+      if (overflow_kind != "") begin
+        kinds.push_back(overflow_kind);
+        skews.push_back(skew);
+        lanes.push_back(overflow_kind == "down" && overflow_lane < 0 ? whole : lane);
+      end else begin
+        kinds = '{"late", "early"};
+        skews = '{skew, skew};
+        lanes = '{lane, lane};
+      end
+    end else if (rx_ppm >= 0) begin
+      kinds = '{"late", "late", "early", "early", "down"};
+      skews = '{3.5, 6.0, 6.5, 9.5, MAX_LANE_SKEW};
+      lanes = '{half_lane, whole, half_lane, half_lane, whole};
+    end else begin
+      kinds = '{"early", "late", "early", "late", "down"};
+      skews = '{3.5, 6.0, 6.5, 9.0, MAX_LANE_SKEW};
+      lanes = '{half_lane, whole, half_lane, whole, whole};
+    end
+
+    partner_traffic = 1;
+    script_load(0, script_word(.op(0), .slot_format(11), .repeat_count(255)));
+    script_load(1, script_word(.op(3), .target(0)));
+    script_start(0);
+    overflow_model     = overflow_model_start();
+    overflow_predicted = overflow_model_start();
+    fork
+      overflow_watch();
+    join_none
+    wait_captures(10, 2000.0, "before the overflow cases");
+    apb_expect(REG_LANE_OVERFLOWS, 0, 32'hFFFF_FFFF, "LANE_OVERFLOWS at the lanes' phases");
+    apb_expect(REG_ALIGN_LOSSES, 0, 32'hFFFF_FFFF, "ALIGN_LOSSES at the lanes' phases");
+
+    foreach (kinds[i])
+      overflow_case(kinds[i], lanes[i], skews[i]);
+
+    script_stop();
+    settle(6000.0);
+    check_registers(1);
+    $display("bench: %0d wrong flits in all overflow cases", wrong_flits);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
 
@@ -2203,7 +2622,8 @@
 
     case (test_name)
       "skew": begin
-        skp_words = 1024;
+        // Longest SKP interval supported at the tolerated skew
+        skp_words = 520;
         lane_phase[3] = lane_phase[0];
         lane_skew[0] = 0.0;
         lane_skew[3] = MAX_LANE_SKEW;
@@ -2235,9 +2655,27 @@
         void'($value$plusargs("skp_words=%d", skp_words));
       end
       "nak_replay": watchdog_ns = 60000.0;
+      "overflow": begin
+        skp_words = CASE_SKP_WORDS;
+        half_lane = random_range(0, 3);
+        for (int lane = 0; lane < 4; lane++) begin
+          lane_skew[lane]   = 0.0;
+          lane_phase[lane]  = lane_phase[0];
+          lane_offset[lane] = lane_offset[0];
+        end
+        lane_skew[half_lane]     = 0.5 * core_period;
+        lane_phase[half_lane]    = lane_phase[0] + 0.5 * core_period;
+        lane_position[half_lane] = 0.5 * core_period;
+        void'($value$plusargs("skew_ps=%d", overflow_skew_ps));
+        void'($value$plusargs("overflow_case=%s", overflow_kind));
+        void'($value$plusargs("overflow_lane=%d", overflow_lane));
+        void'($value$plusargs("crossing_delay_ps=%d", crossing_delay_ps));
+      end
       default: ;
     endcase
     rx_period = core_period * (1.0 - rx_ppm * 1.0e-6);
+    if (rx_ppm > 0)
+      overflow_backlog = (skp_words + 2) * rx_ppm * 1.0e-6;
     root_period = core_period;
 
     for (int lane = 0; lane < 4; lane++) begin
@@ -2278,6 +2716,7 @@
       "align":      run_align();
       "resets":     run_resets();
       "apb":        run_apb();
+      "overflow":   run_overflow();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tests/faults/good_flag_header_only.patch b/tests/faults/good_flag_header_only.patch
--- a/tests/faults/good_flag_header_only.patch
+++ b/tests/faults/good_flag_header_only.patch
@@ -0,0 +1,16 @@
+# ==============================================================================
+# good_flag_header_only.patch
+# Good flag from the header check alone
+# ==============================================================================
+
+--- a/rtl/flit_rx.sv
++++ b/rtl/flit_rx.sv
+@@ -301,7 +301,7 @@
+       verdict_valid <= 1'b0;
+     else
+       verdict_valid <= check_valid;
+-    verdict_good          <= ~any_uncorrectable & crc_match & header_legal;
++    verdict_good          <= header_legal;
+     verdict_type          <= header[1:0];
+     verdict_format        <= header[5:2];
+     verdict_seq           <= header[15:6];
