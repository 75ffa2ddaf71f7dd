diff -ruN a/rtl/sbd_output_stage.sv b/rtl/sbd_output_stage.sv
--- a/rtl/sbd_output_stage.sv
+++ b/rtl/sbd_output_stage.sv
@@ -48,6 +48,7 @@
   logic [LINE_RECORDS-1:0][10:0] records;
 
   // read side
+  logic                         test_mode_held;
   logic                         read_clk;
   logic                         read_enable;
   logic [9:0]                   read_pointer;
@@ -193,13 +194,24 @@
     .gated_clk   (read_clk)
   );
 
+  // hold test_mode for the output stage
+  // The read decision feeds the credit counters, which leave no time for
+  // test_mode's 400 ps input budget, so the output stage acts on test_mode
+  // one cycle late. Its banks take the same copy, so a read is never issued
+  // to a bank that test_mode holds idle.
+  always_ff @(posedge clk) begin
+    test_mode_held <= test_mode;
+  end
+
   // decide a bank read
   // A word is sent only when its line's record is known or a later word of
-  // the same line is stored, because only then is its res_last known.
+  // the same line is stored, because only then is its res_last known. No read
+  // is issued while the banks are held idle, so every word waits in its bank
+  // until test_mode falls.
   assign stored = written_pointer - read_pointer;
   assign records_ready = (record_write_pointer != record_read_pointer);
   assign head_record = records[record_read_pointer[3:0]];
-  assign room = ~skid_valid & ~(res_valid & read_pending);
+  assign room = ~skid_valid & ~(res_valid & read_pending) & ~test_mode_held;
   assign conflict = bank_we & (bank_select == read_pointer[0]);
   assign can_read = (stored != 10'd0) & (records_ready | (stored[9:1] != 9'd0)) & room & ~conflict;
   assign read_last = records_ready & (read_pointer[8:0] == head_record[10:2]);
@@ -254,7 +266,7 @@
 
     sbd_out_bank u_bank (
       .clk          (clk),
-      .test_mode    (test_mode),
+      .test_mode    (test_mode_held),
       .chip_enable  (bank_ce[b]),
       .write_enable (bank_write[b]),
       .address      (bank_port_addr[b]),
diff -ruN a/tb/skardu_sbd_tb.sv b/tb/skardu_sbd_tb.sv
--- a/tb/skardu_sbd_tb.sv
+++ b/tb/skardu_sbd_tb.sv
@@ -9,6 +9,7 @@
   localparam int READY_HIGH = 0;
   localparam int READY_LOW = 1;
   localparam int READY_RANDOM = 2;
+  localparam int READY_SCRIPT = 3;
 
   localparam int KERNEL_RANDOM = 0;
   localparam int KERNEL_VIRUS = 1;
@@ -24,6 +25,25 @@
   localparam logic [15:0] VECTOR_MAGIC = 16'h5BD0;
   localparam int HELD_LINE_SAMPLES = 2060;
   localparam int HELD_SHORT_LINES = 22;
+  localparam int TEST_MODE_LINES = 20;
+  localparam int TEST_MODE_WORDS = 2;
+
+  // test_mode timing
+  // The output stage registers test_mode, so its bank writes and reads follow the value
+  // of the cycle before. A word waiting in a bank is read in the cycle after test_mode
+  // falls and reaches res_valid two cycles later.
+  localparam int RESUME_DELAY = 3;
+
+  // test_mode windows
+  // A one-sample line taken at an idle block has its word written to the output bank
+  // 63 cycles after the cycle of its rf handshake. Lines 40 cycles apart find it idle.
+  // Windows open from T - 3, so that the output stage sees them open from T - 2.
+  localparam int WRITE_DELAY = 63;
+  localparam int WINDOW_LINE_GAP = 39;
+  localparam int WINDOW_FIRST = -3;
+  localparam int WINDOW_LAST = 6;
+  localparam int WINDOW_LENGTHS [3] = '{1, 2, 4};
+
   localparam int VIRUS_CYCLE_CAP = 20000;
   localparam int VIRUS_PACED_TAPS = 25;
   localparam int VIRUS_PACE = 39;
@@ -194,16 +214,14 @@
   int sb_open_words;
   word_t expected[$];
   logic [3:0] expected_care[$];
+  bit expected_defined[$];
   logic [3:0] sb_care;
   bit sb_dont_care;
   word_t vector_words[$];
   bit vector_mode;
   longint words_seen;
   longint results_made;
-  longint fifo_words;
-  longint unread_from;
-  longint unread_to;
-  logic [31:0] bank_data [2];
+  longint words_made;
 
   function automatic void sb_settings_reset();
     sb_mode = 1'b0;
@@ -222,9 +240,7 @@
     sb_open_words = 0;
     expected.delete();
     expected_care.delete();
-    fifo_words = 0;
-    unread_from = 0;
-    unread_to = 0;
+    expected_defined.delete();
   endfunction
 
   initial begin
@@ -243,7 +259,7 @@
     vector_mode = 1'b0;
     words_seen = 0;
     results_made = 0;
-    bank_data = '{32'h0, 32'h0};
+    words_made = 0;
     sb_core_reset();
   end
 
@@ -306,6 +322,8 @@
     word.keep = last ? 4'((1 << sb_count) - 1) : 4'hF;
     expected.push_back(word);
     expected_care.push_back(sb_care);
+    expected_defined.push_back(1'b1);
+    words_made++;
     sb_count = 0;
     sb_care = 4'h0;
     sb_first_word = 1'b0;
@@ -347,26 +365,29 @@
     return $sformatf("%08h first %0d last %0d keep %4b", word.data, word.first, word.last, word.keep);
   endfunction
 
+  // mark a word whose bank write was blocked, by its number counted from the start
+  function automatic void sb_lose_data(longint word);
+    longint position;
+    position = word - (words_made - expected.size());
+    if (position < 0 || position >= expected.size()) fail($sformatf("testbench fault: word %0d is not waiting", word));
+    else expected_defined[position] = 1'b0;
+  endfunction
+
   // Bytes whose result was made while the kernel was being written are compared only
   // where the word's flags are concerned, because either coefficient value is allowed.
-  // Word n of the output FIFO since the core reset sits in bank n[0]. A word read
-  // while test_mode was high (unread_from to unread_to) carries the data that its bank
-  // last returned.
+  // A word whose bank write was blocked keeps only its flags and its place.
   function automatic void sb_check(word_t seen);
     word_t wanted;
     logic [3:0] care;
     words_seen++;
     if (expected.size() == 0) begin
       fail($sformatf("unexpected result word %s", word_text(seen)));
-      fifo_words++;
     end else begin
       wanted = expected.pop_front();
       care = expected_care.pop_front();
       for (int i = 0; i < 4; i++)
         if (!care[i] && wanted.keep[i]) wanted.data[8 * i +: 8] = seen.data[8 * i +: 8];
-      if (fifo_words >= unread_from && fifo_words < unread_to) wanted.data = bank_data[fifo_words[0]];
-      else bank_data[fifo_words[0]] = wanted.data;
-      fifo_words++;
+      if (!expected_defined.pop_front()) wanted.data = seen.data;
       if (seen !== wanted)
         fail($sformatf("result word %0d: seen %s, expected %s", words_seen, word_text(seen), word_text(wanted)));
     end
@@ -396,6 +417,9 @@
   bit rf_taken;
   longint rf_count;
   realtime rf_time;
+  longint rf_cycle;
+  longint res_rise_cycle;
+  bit res_valid_before;
   bit release_seen;
   bit offered_at_release;
 
@@ -410,6 +434,9 @@
     rf_taken = 1'b0;
     rf_count = 0;
     rf_time = 0.0;
+    rf_cycle = 0;
+    res_rise_cycle = 0;
+    res_valid_before = 1'b0;
     release_seen = 1'b0;
     offered_at_release = 1'b0;
   end
@@ -455,6 +482,7 @@
       rf_taken = 1'b1;
       rf_count++;
       rf_time = $realtime + clk_period / 2.0;
+      rf_cycle = clk_cycles;
       // a sample offered from the first cycle after the release is taken at edge j+4
       if (offered_at_release && high_next != 5)
         fail($sformatf("first sample after the core reset taken at edge j+%0d, expected j+4", high_next - 1));
@@ -467,6 +495,8 @@
       else sb_check({res_data, res_first, res_last, res_keep});
       if (verbose) $display("%0.1f ns: word %s", $realtime + clk_period / 2.0, word_text({res_data, res_first, res_last, res_keep}));
     end
+    if (res_valid && !res_valid_before) res_rise_cycle = clk_cycles;
+    res_valid_before = res_valid;
     res_waiting = clk_armed && res_valid && !res_ready;
     res_held = {res_data, res_first, res_last, res_keep};
 
@@ -614,7 +644,7 @@
       if (random_inputs) res_ready = 1'($urandom);
       else if (res_mode == READY_HIGH) res_ready = 1'b1;
       else if (res_mode == READY_LOW) res_ready = 1'b0;
-      else res_ready = ($urandom_range(99) < res_percent);
+      else if (res_mode == READY_RANDOM) res_ready = ($urandom_range(99) < res_percent);
     end
   end
 
@@ -1231,13 +1261,25 @@
     res_mode = READY_HIGH;
     wait_drain(6000, "random lines");
 
+    // close a line that the random lines left open
+    // Its held words would take res_data and the skid register and cost the stall
+    // count up to three lines. A lone rf_last is discarded when no line is open.
+    queue_sample(random_data(1 << 15), 1'b0, 1'b1, 1, 0);
+    wait_drain(2000, "closing line");
+    reg_expect(ADDR_STATUS, 32'h3, "STATUS before the one-sample lines");
+
+    // Every line takes one of the 16 line records. The first two words are read into
+    // res_data and the skid register, which give their records back, so 18 lines pass
+    // the sequencer and 4 more samples wait in the input FIFO. The code change between
+    // lines costs no credit.
     say("600 one-sample lines against held results");
     res_mode = READY_LOW;
     start = rf_count;
     for (int n = 0; n < 600; n++) queue_line(1, 1 + n % 2, 1 << 15, 0, 1'b1);
     wait_input_stall(200, 3000);
     say($sformatf("%0d lines taken before the input stalled", rf_count - start));
-    if (rf_count - start < 17) fail($sformatf("only %0d one-sample lines taken while results were held", rf_count - start));
+    if (rf_count - start != HELD_SHORT_LINES)
+      fail($sformatf("%0d one-sample lines taken while results were held, %0d expected", rf_count - start, HELD_SHORT_LINES));
     while (rf_queue.size() > 0) begin
       res_mode = READY_HIGH;
       wait_clk(200 + $urandom_range(300));
@@ -1378,6 +1420,96 @@
     say($sformatf("%0d words checked", words_seen));
   endtask
 
+  // drive from a quarter cycle into a given clk cycle
+  task automatic at_cycle(input longint cycle);
+    if (clk_cycles >= cycle) fail($sformatf("testbench fault: cycle %0d has begun", cycle));
+    do begin
+      @(posedge clk);
+      #(clk_period / 4.0);
+    end while (clk_cycles < cycle);
+  endtask
+
+  // Lower test_mode in the current cycle. With res_valid low and words waiting, res_valid
+  // must rise exactly delay cycles later. A word whose read was issued in the cycle in
+  // which test_mode rose is not held, so after a one-cycle window it comes sooner.
+  task automatic lower_test_mode(input int delay = RESUME_DELAY);
+    longint fall;
+    bit waiting;
+    test_mode = 1'b0;
+    fall = clk_cycles;
+    waiting = !res_valid && expected.size() > 0;
+    if (verbose) say($sformatf("test_mode falls in cycle %0d, %s", fall,
+                               waiting ? $sformatf("res_valid due in %0d", fall + delay) : "no words waiting on res_valid"));
+    if (waiting) begin
+      for (int cycle = 1; cycle <= delay; cycle++) begin
+        at_cycle(fall + cycle);
+        if (cycle < delay && res_valid) begin
+          fail($sformatf("res_valid rose %0d cycles after test_mode fell, %0d expected", cycle, delay));
+          break;
+        end
+        if (cycle == delay && !res_valid)
+          fail($sformatf("res_valid low %0d cycles after test_mode fell with words waiting", delay));
+      end
+    end
+  endtask
+
+  // One test_mode window against five one-sample lines held by res_ready: the first on
+  // res_data, the second in the skid register, the rest in the banks. The window opens
+  // rise cycles after the last word's bank write (cycle T), and res_ready is high in
+  // T + 1 only, or from T + 1 on with drain set. Without test_mode the words are read in
+  // T + 2, and with drain also in T + 3 and T + 5, and each returns a cycle later.
+  task automatic test_mode_window(input int rise, input int length, input bit drain, output bit lost);
+    longint start;
+    longint first_cycle;
+    longint write_cycle;
+    bit in_flight;
+    res_mode = READY_SCRIPT;
+    at_cycle(clk_cycles + 1);
+    res_ready = 1'b0;
+    start = rf_count;
+    for (int line = 0; line < 5; line++)
+      queue_sample(random_data(1 << (9 + $urandom_range(6))), 1'b1, 1'b1, 2, line == 0 ? 0 : WINDOW_LINE_GAP);
+    wait (rf_count == start + 1);
+    first_cycle = rf_cycle;
+    wait (rf_count == start + 5);
+    write_cycle = rf_cycle + WRITE_DELAY;
+    if (res_rise_cycle != first_cycle + WRITE_DELAY + 3)
+      fail($sformatf("res_valid rose %0d cycles after the rf handshake of a line at an idle block, %0d expected",
+                     res_rise_cycle - first_cycle, WRITE_DELAY + 3));
+
+    // mark a blocked write
+    // The write in T is blocked when test_mode is 1 in T - 1, and made when test_mode
+    // rises in T or falls in T - 1.
+    lost = rise <= -1 && rise + length > -1;
+    if (lost) sb_lose_data(words_made - 1);
+
+    // find a read that test_mode lets through
+    // A read due in the cycle in which test_mode rises is still issued. After a
+    // one-cycle window its word reaches res_valid in the cycle after the fall.
+    in_flight = length == 1 && (rise == 2 || (drain && (rise == 3 || rise == 5)));
+
+    fork
+      begin
+        at_cycle(write_cycle + rise);
+        test_mode = 1'b1;
+        at_cycle(write_cycle + rise + length);
+        lower_test_mode(in_flight ? 1 : RESUME_DELAY);
+      end
+      begin
+        at_cycle(write_cycle + 1);
+        res_ready = 1'b1;
+        if (!drain) begin
+          at_cycle(write_cycle + 2);
+          res_ready = 1'b0;
+        end
+      end
+    join
+    if (verbose) say($sformatf("test_mode in cycles %0d to %0d, last write in cycle %0d, blocked %0d", write_cycle + rise,
+                              write_cycle + rise + length - 1, write_cycle, lost));
+    res_mode = READY_HIGH;
+    wait_drain(1000, "words after a test_mode window");
+  endtask
+
   // register map
   task automatic test_registers();
     logic [15:0] unmapped [$];
@@ -1385,7 +1517,13 @@
     logic [31:0] values [24];
     bit error;
     bit done;
+    bit lost;
     int n;
+    longint start;
+    longint start_seen;
+    longint first_word;
+    string pattern;
+    string lengths;
     random_start();
 
     say("reset values");
@@ -1495,31 +1633,86 @@
       for (int b = 0; b < BANDS; b++)
         reg_expect(kernel_address(2, b, k), kernel_word(2, b, k), "kernel word after a write with test_mode high");
 
-    // The output banks are held idle as well, so a word read from its bank while
-    // test_mode is high repeats the data that the bank last returned. Three words
-    // leave first, so that the last bank accesses before test_mode rises are reads.
-    say("words that leave the output FIFO while test_mode is high");
+    // hold a line in the output FIFO across test_mode
+    // From the cycle in which test_mode rises, the words on res_data, in the skid
+    // register and returning from a bank leave, and so does a word whose read is issued
+    // in that cycle, because the output stage still sees test_mode low then. That is
+    // never more than two words. The first window opens with res_data and the skid
+    // register full, the next three in each phase of a stream with res_ready high, which
+    // starts as res_valid rises after a fall: a word on res_data and one returning, then
+    // a word on res_data and one read, then one returning and one read.
+    say("a held line across test_mode");
     res_mode = READY_LOW;
-    queue_line(48, 2, 1 << 14, 0, 1'b1);
-    wait_clk(48 * STEPS + 300);
+    queue_line(63, 2, 1 << 14, 0, 1'b1);
+    wait_clk(63 * STEPS + 300);
     take_words(3);
     wait_clk(20);
-    @(posedge clk);
-    #(clk_period / 4.0);
-    test_mode = 1'b1;
-    unread_from = fifo_words + 2;
-    unread_to = 64'h7FFF_FFFF_FFFF_FFFF;
-    wait_clk(8);
-    take_words(4);
-    wait_clk(20);
-    unread_to = fifo_words + 2;
-    @(posedge clk);
-    #(clk_period / 4.0);
-    test_mode = 1'b0;
-    wait_clk(8);
-    say($sformatf("words %0d to %0d of the FIFO were read while test_mode was high", unread_from, unread_to - 1));
+    at_cycle(clk_cycles + 1);
+    res_mode = READY_SCRIPT;
+    for (int phase = -1; phase < 3; phase++) begin
+      if (phase > 0) at_cycle(clk_cycles + phase);
+      test_mode = 1'b1;
+      res_ready = 1'b1;
+      start = words_seen;
+      wait_clk(40);
+      if (words_seen - start != TEST_MODE_WORDS)
+        fail($sformatf("%0d words left while test_mode was high (%s), %0d expected", words_seen - start,
+                       phase < 0 ? "res_data and skid register full" : $sformatf("stream phase %0d", phase),
+                       TEST_MODE_WORDS));
+      at_cycle(clk_cycles + 1);
+      lower_test_mode();
+    end
+    res_mode = READY_HIGH;
+    wait_drain(1000, "held line after test_mode");
+
+    // sweep test_mode across a word's way out
+    // Unity gain and a mid offset spread the results of one-sample lines over most of
+    // the byte, so that a word read from an idle bank shows.
+    write_settings(1'b0, 'h40, 'h40, 'h40, 'h40, 'h20, 'h60);
+    lengths = "";
+    foreach (WINDOW_LENGTHS[i]) begin
+      if (i > 0) lengths = {lengths, i == $size(WINDOW_LENGTHS) - 1 ? " or " : ", "};
+      lengths = {lengths, $sformatf("%0d", WINDOW_LENGTHS[i])};
+    end
+    for (int drain = 0; drain < 2; drain++) begin
+      pattern = drain ? "from T+1 on" : "in T+1 only";
+      say($sformatf("test_mode rising at T%0d to T+%0d for %s cycles (T: fifth word's bank write), res_ready high %s",
+                    WINDOW_FIRST, WINDOW_LAST, lengths, pattern));
+      n = 0;
+      for (int rise = WINDOW_FIRST; rise <= WINDOW_LAST; rise++) begin
+        foreach (WINDOW_LENGTHS[i]) begin
+          test_mode_window(rise, WINDOW_LENGTHS[i], drain, lost);
+          n += lost;
+        end
+      end
+      say($sformatf("%0d windows, %0d last words with a blocked write", (WINDOW_LAST - WINDOW_FIRST + 1) * $size(WINDOW_LENGTHS), n));
+    end
     res_mode = READY_HIGH;
-    wait_drain(1000, "words after test_mode");
+
+    // fill the output FIFO under test_mode
+    // No word is read while test_mode is high, so res_data and the skid register stay
+    // empty and give no line record back: 16 lines pass and 4 samples wait in the input
+    // FIFO. The first word reaches its bank some 60 cycles after test_mode rises, long
+    // after the output stage has seen it, so the one-cycle delay changes nothing here.
+    // The 4 samples are computed and written after test_mode falls.
+    say("one-sample lines while test_mode is high");
+    at_cycle(clk_cycles + 1);
+    test_mode = 1'b1;
+    start = rf_count;
+    start_seen = words_seen;
+    first_word = words_made;
+    for (int line = 0; line < 30; line++) queue_line(1, 2, 1 << 15, 0, 1'b1);
+    wait_input_stall(200, 3000);
+    say($sformatf("%0d lines taken before the input stalled", rf_count - start));
+    if (rf_count - start != TEST_MODE_LINES)
+      fail($sformatf("%0d one-sample lines taken while test_mode was high, %0d expected", rf_count - start, TEST_MODE_LINES));
+    if (words_seen != start_seen) fail("a word left while test_mode was high and the output path was empty");
+    else begin
+      for (longint word = first_word; word < first_word + TEST_MODE_LINES - 4; word++) sb_lose_data(word);
+    end
+    at_cycle(clk_cycles + 1);
+    lower_test_mode();
+    wait_drain(3000, "lines after test_mode");
 
     say("unmapped addresses");
     unmapped = '{16'h0003, 16'h0010, 16'h0011, 16'h00FF, 16'h1000, 16'h1FFF, 16'h2060, 16'h207F,
