diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -22,8 +22,9 @@
 =====================  ===================================================
 Part                   Function
 =====================  ===================================================
-Reference              Requantizer and output pixel in ``dwc_reference_pkg``
-                       (static functions of the class ``reference``)
+Reference              Requantizer, output clamp and output pixel in
+                       ``dwc_reference_pkg`` (static functions of the class
+                       ``reference``)
 Frame model            Applies the frame rules of the specification,
                        section 7, to the accepted beats, keeps the sticky
                        status bits and builds the expected output frame
@@ -63,7 +64,10 @@
 
 A frame is configured by writing the staging registers that differ from what
 the ring already holds, writing COMMIT and reading COMMIT until the commit
-is no longer pending. Each frame carries the number of the configuration
+is no longer pending. ACTIVATION (0x2D) is one of these staging registers.
+A configuration without clamp bounds holds its defaults (0x0000_7F80),
+which a ring reset loads, so most runs never write 0x2D, as a host of
+release 1.1 would not. Each frame carries the number of the configuration
 that the run expects it to use, and a run changes the configuration only
 when the previous frame's first beat has been accepted, so that this number
 is never in doubt.
@@ -99,7 +103,10 @@
                                 description, section 2.1
 Register read-back              Staging registers read what was written,
                                 under the layout mask, and unlisted bits read
-                                zero
+                                zero. ACTIVATION reads 0x0000_7F80 after
+                                every ring reset, and a core reset leaves it
+                                unchanged
+IDENT                           0xDC33_02xx, xx the lane count
 STATUS at the end               Sticky bits equal to the frame model's
 ==============================  ==============================================
 
@@ -137,13 +144,13 @@
 ``modes``           Every stride and dilation at widths 1, 2, 3, 4, 5, 6, 7
                     and 512 with one to six rows, a commit before each
                     width, gaps at row starts at dilation 2, frames back to
-                    back
-``boundary``        Eight frames back to back for each stride, dilation and
-                    six widths from 1 to 21, the first beat of each frame
-                    held back by 0 to 6W + 9 cycles so that it meets every
-                    padding slot of the frame before, then four modes at
-                    width 40 with the next frame starting inside the
-                    padding rows
+                    back. Then the frames of ``boundary``
+``boundary``        Also selected alone. Eight frames back to back for each
+                    stride, dilation and six widths from 1 to 21, the first
+                    beat of each frame held back by 0 to 6W + 9 cycles so
+                    that it meets every padding slot of the frame before,
+                    then four modes at width 40 with the next frame starting
+                    inside the padding rows
 ``backpressure``    Stalls at output row ends, from a frame's last beat (also
                     at stride 2 and width 512), during short-row and
                     missing-row completion, and random stalls
@@ -152,6 +159,12 @@
                     first cycle after each. Either a commit made during the
                     reset is applied, or the beat must wait 60 cycles with
                     STATUS showing no configuration until a new commit.
+                    The two commits follow new MODE, GEOMETRY and bias
+                    words, and their resets end a quarter into the high
+                    phase and three quarters into the low phase with a
+                    tuser beat waiting. ``s_axis_tready`` must then rise at
+                    the eighth rising edge of ``core_clk`` after the
+                    release, by the rule of the specification, section 9.2.
                     Then three core resets in scan mode, each in a cycle in
                     which ``s_axis_tready`` or a stalled ``m_axis_tvalid``
                     is high, the last with the clock stopped, each followed
@@ -166,7 +179,15 @@
                     configuration. Three ring resets with STRAY_BEAT set
                     and STATUS read in every ring cycle across the
                     release, one in scan mode, checked by the rule of the
-                    interface description, section 2.2
+                    interface description, section 2.2. ACTIVATION
+                    written and a ring reset before the commit, with the
+                    stream running, then a commit without a new write of
+                    0x2D (defaults) and one with it (clamped). Twice a
+                    commit with ACTIVATION written, pending during a long
+                    frame and cancelled by a ring reset, then a commit
+                    without and with a new write of 0x2D. In the second
+                    round the long frames run clamped through the reset.
+                    0x2D is read in every ring cycle across these releases
 ``config``          A commit during a frame, applied at the next frame.
                     Writes to staging and COMMIT refused while it is
                     pending, reads answered, STATUS bits 8 and 9. A commit
@@ -176,17 +197,24 @@
                     CONFIG_VALID, commits again if it is 0 and checks a
                     frame. Commits pending at the end of short frames at
                     seven phases, with the next frame offered right after
-                    the last beat (see below)
+                    the last beat (see below). The configurations of those
+                    commits also change both clamp bounds
 ``framing``         Each row of the priority table of the specification,
                     section 7.3, and each error case, with STATUS read and
                     cleared after each
 ``ring``            Every address written and read back, hop counts 0 to 7
                     with every kind, four bursts of a packet in every ring
-                    cycle, IDENT, read-only and unmapped addresses
+                    cycle, IDENT, read-only and unmapped addresses. The
+                    last frame is clamped by the random word that was
+                    written to 0x2D
 ``cases``           Replay of the reference model's cases named by
                     ``+cases=NAME,NAME`` from ``tests/cases`` (or
                     ``+case_dir=DIR``), compared with the case files and the
-                    bench's reference, with STATUS checked after each
+                    bench's reference, with STATUS checked after each. Word
+                    0x2D of a case file is zero in the cases of release 1.1,
+                    which leave ACTIVATION at its defaults, and 0x8000_hhhh
+                    in a case that writes hhhh to it. Any other value fails
+                    the case
 ``corners``         A frame's last output row completed while the next frame
                     pauses after column 99, the next frame starting when the
                     padding row is at column 37, row ends at dilation 2
@@ -194,10 +222,26 @@
                     frames, and the requantizer at shifts 39 to 63 with
                     zero points 0, 127 and -128
 ``random``          Sixteen configurations of random mode, width 1 to 512
-                    and one to seven rows, random gaps and stalls, seeded by
+                    and one to seven rows, random gaps and stalls, about one
+                    in three with random clamp bounds, seeded by
                     ``+seed=N``
+``clamp``           Defaults after reset and a frame that never writes 0x2D.
+                    ACTIVATION read back under its mask, a write forwarded
+                    past the engine, unmapped neighbours. ReLU and
+                    ReLU6-like bounds at nonzero zero points, ACT_MIN above
+                    and equal to ACT_MAX, saturation below the clamp, at
+                    every stride and dilation. Bounds alone changed between
+                    frames. A commit of new bounds during a frame with the
+                    next frame queued behind it, and a write of 0x2D
+                    refused while it is pending. Two core resets in
+                    mid-traffic with the clamp active, a beat offered from
+                    the first cycle after each, and the bounds committed
+                    again without a new write
 ==================  ==========================================================
 
+Every run also prints how many result bytes the reference raised to ACT_MIN
+and lowered to ACT_MAX. The ``clamp`` run fails if either count is zero.
+
 In scan mode the reset synchronizers are bypassed, so a reset falling with
 the clock stopped reaches the ports through their gates but no flop. The
 scan-mode resets therefore run the clock for a few cycles before the
@@ -212,9 +256,9 @@
 the core before that frame's tuser beat can be taken, so the frame uses the
 new configuration and the copy falls on the first cycle that the frame end
 allows. Each new configuration differs from the old one in every weight,
-bias, multiplier, shift and the zero point, with scales that keep the
-outputs clear of saturation, so a copy one cycle early changes the last
-output beat.
+bias, multiplier, shift, the zero point and both clamp bounds, with scales
+that keep the outputs clear of saturation, so a copy one cycle early changes
+the last output beat.
 
 5. Build and run
 ================
@@ -227,8 +271,10 @@
         tb/dwc_engine_tb.sv --top-module dwc_engine_tb -Mdir build/bench/obj
     build/bench/obj/Vdwc_engine_tb +test=workload +period_ns=0.943
 
-The kit's clock gate cell needs a simulation model in this build. The
-sign-off command brings its own. The last line of a passing run is
+For the clamp ECO the same build takes the patched copy of the design, and
+the ``cases`` run is given ``+case_dir`` of the patched cases. The kit's
+clock gate cell needs a simulation model in this build. The sign-off
+command brings its own. The last line of a passing run is
 ``BENCH PASS``. Any failed check prints a line starting with ``ERROR`` and
 the run ends with ``BENCH FAIL``. A watchdog ends a run after 2 ms of
 simulated time, and every wait has its own time-out.
diff -ruN a/tb/dwc_engine_tb.sv b/tb/dwc_engine_tb.sv
--- a/tb/dwc_engine_tb.sv
+++ b/tb/dwc_engine_tb.sv
@@ -769,6 +769,19 @@
     end
   end
 
+  // Core edges since the release at the first rise of s_axis_tready
+  int ready_rise_edge = -1;
+
+  always @(negedge core_rst_n) begin
+    ready_rise_edge = -1;
+  end
+
+  always @(posedge s_axis_tready) begin
+    if (core_rst_n === 1'b1 && s_axis_tready === 1'b1 && ready_rise_edge < 0) begin
+      ready_rise_edge = core_edges_since_release;
+    end
+  end
+
   // A time inside the core clock's low or high phase, never at an edge
   task automatic wait_random_phase();
     @(posedge core_clk);
@@ -801,6 +814,13 @@
   bit     ring_busy             = 1'b0;
   int     ring_lanes_seen       = 0;
 
+  // A ring reset loads the clamp defaults into staging ACTIVATION and keeps
+  // every other staging register
+  always @(negedge ring_rst_n) begin
+    ring_model[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
+    ring_known[ADDRESS_ACTIVATION] = 1'b1;
+  end
+
   function automatic void check_ring_output(ring_packet_t request, ring_packet_t seen,
                                             bit droppable);
     ring_packet_t want;
@@ -858,7 +878,7 @@
     if (request.kind == KIND_WRITE) begin
       if (seen.data !== request.data) report_error({text, ": write answered with other data"});
       if (request.address == ADDRESS_STATUS) model_status = 4'b0000;
-      if (request.address < STAGING_WORDS) begin
+      if (reference::is_staging(request.address)) begin
         ring_model[request.address] = request.data & reference::readable_mask(request.address);
         ring_known[request.address] = 1'b1;
       end
@@ -876,7 +896,7 @@
       ring_lanes_seen = seen.data[7:0];
     end else if ((seen.data & ~mask) !== 32'd0) begin
       report_error($sformatf("%s: bits outside the register read %h", text, seen.data));
-    end else if (request.address < STAGING_WORDS && ring_known[request.address]
+    end else if (reference::is_staging(request.address) && ring_known[request.address]
                  && seen.data !== ring_model[request.address]) begin
       report_error($sformatf("%s: staging register reads %h, written %h", text, seen.data,
                              ring_model[request.address]));
@@ -1034,7 +1054,8 @@
 
   // Staging writes of the words that differ from what the ring holds
   task automatic serve_load_config(config_words_t words);
-    for (int address = 0; address < STAGING_WORDS; address++) begin
+    for (int address = 0; address < CONFIG_WORDS; address++) begin
+      if (!reference::is_staging(address)) continue;
       if (!ring_known[address] || ring_model[address] !== words[address]) begin
         write_expect(address, words[address], KIND_RESPONSE);
       end
@@ -1197,6 +1218,8 @@
       ring_known[address] = 1'b0;
       ring_model[address] = 32'd0;
     end
+    ring_model[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
+    ring_known[ADDRESS_ACTIVATION] = 1'b1;
     wait_ring_cycles(1);
     wait_cycles(3);
     checks_enabled = 1'b1;
@@ -1234,6 +1257,8 @@
     end
     $display("%0d output beats compared, %0d inputs, %0d windows measured for latency",
              matched_total, inputs_total, latency_count);
+    $display("clamp: %0d result bytes raised to ACT_MIN, %0d lowered to ACT_MAX",
+             reference::clamped_up, reference::clamped_down);
     $display("FIGURE lanes %0d", lanes);
     $display("FIGURE latency_cycles %0d", latency_max);
     $display("FIGURE padding_latency_cycles %0d", padding_latency_max);
@@ -1417,10 +1442,31 @@
     wait_idle();
   endtask
 
+  // A commit pending across a core reset is copied at a fixed time, and
+  // s_axis_tready rises at this core edge after the release
+  localparam int COMMIT_READY_EDGE = 8;
+
+  task automatic check_commit_ready(longint reset_cycles, int offset_ps);
+    repeat (COMMIT_READY_EDGE + 8) @(posedge core_clk);
+    $display("core_reset: commit pending through a reset of %0d core cycles, released %0d ps after a rising edge, s_axis_tready rose at edge %0d",
+             reset_cycles, offset_ps, ready_rise_edge);
+    if (ready_rise_edge < 0) begin
+      report_error($sformatf("s_axis_tready still low %0d core edges after a reset with a commit pending, expected its rise at edge %0d",
+                             COMMIT_READY_EDGE + 8, COMMIT_READY_EDGE));
+    end else if (ready_rise_edge != COMMIT_READY_EDGE) begin
+      report_error($sformatf("s_axis_tready rose at core edge %0d after a reset with a commit pending, expected edge %0d",
+                             ready_rise_edge, COMMIT_READY_EDGE));
+    end
+  endtask
+
   task automatic test_core_reset();
     int tag;
+    int offset_ps;
+    longint reset_cycle;
+    config_words_t words;
     logic [31:0] status;
-    use_config(reference::random_config(1, 2, 24, 6), tag);
+    words = reference::random_config(1, 2, 24, 6);
+    use_config(words, tag);
     ready_burst_percent = 2;
     ready_burst_max     = 12;
 
@@ -1437,14 +1483,44 @@
         #7ns core_rst_n = 1'b1;
         push_frame(tag, GAPS_NONE);
         #4ns core_clock_run = 1'b1;
-      end else begin
+      end else if (round % 3 == 1) begin
         core_reset_assert();
         wait_cycles(reference::random_range(2, 20));
-        if (round % 3 == 0) write_expect(ADDRESS_COMMIT, 32'd1, KIND_RESPONSE);
 
         // A frame offered from the first cycle after the reset
         push_frame(tag, GAPS_NONE);
         core_reset_release();
+      end else begin
+        // New mode, geometry, zero point and biases, committed in the reset
+        core_reset_assert();
+        reset_cycle = core_cycle;
+        wait_cycles((round == 0) ? 3 : 17);
+        words = reference::with_mode(words, (round == 0) ? 2 : 1, (round == 0) ? 1 : 2,
+                                     reference::random_range(-128, 127));
+        words = reference::with_geometry(words, (round == 0) ? 21 : 24, (round == 0) ? 5 : 6);
+        words = reference::with_bias(words, 1 + round, reference::random_range(-131072, 131071));
+        words = reference::with_bias(words, 4 + round, reference::random_range(-131072, 131071));
+        tag = add_config(words);
+        load_config(words);
+        write_expect(ADDRESS_COMMIT, 32'd1, KIND_RESPONSE);
+
+        // The frame's tuser beat is waiting at the release, once early in
+        // the high phase and once late in the low phase
+        push_frame(tag, GAPS_NONE);
+        wait_cycles(2);
+        if (round == 0) begin
+          offset_ps = core_high_ps / 4;
+          #(core_high_ps / 4 * 1ps);
+        end else begin
+          offset_ps = core_high_ps + core_low_ps * 3 / 4;
+          @(negedge core_clk);
+          #(core_low_ps * 3 / 4 * 1ps);
+        end
+        core_rst_n = 1'b1;
+        if (s_axis_tvalid !== 1'b1 || s_axis_tuser !== 1'b1) begin
+          report_error("bench: no tuser beat offered at the release of the core reset");
+        end
+        check_commit_ready(core_cycle - reset_cycle, offset_ps);
       end
 
       if (round % 3 == 0) begin
@@ -1478,11 +1554,17 @@
 
   bit ring_traffic_run = 1'b0;
 
+  // Staging register number n, with ACTIVATION after GEOMETRY
+  function automatic int staging_address(int number);
+    return (number < STAGING_WORDS) ? number : ADDRESS_ACTIVATION;
+  endfunction
+
   task automatic ring_background();
     ring_packet_t response;
     while (ring_traffic_run) begin
       case (reference::random_range(0, 3))
-        0: ring_transfer(KIND_READ, 3'd0, 6'(reference::random_range(0, STAGING_WORDS - 1)), 32'd0, response);
+        0: ring_transfer(KIND_READ, 3'd0, 6'(staging_address(reference::random_range(0, STAGING_WORDS))),
+                         32'd0, response);
         1: ring_transfer(KIND_READ, 3'(reference::random_range(1, 7)), 6'(reference::random_range(0, 63)),
                          reference::random_word(), response);
         2: ring_transfer(KIND_RESPONSE, 3'(reference::random_range(0, 7)), 6'(reference::random_range(0, 63)),
@@ -1493,10 +1575,10 @@
   endtask
 
   // The reset falls at a random time, whatever the ring carries, or with a
-  // packet leaving when asked. Reads of IDENT then go in every ring cycle
-  // across the release, the first ones while the packet stage is still held
-  // in reset.
-  task automatic ring_reset_pulse(bit packet_out = 1'b0);
+  // packet leaving when asked. Reads of IDENT, or of the register given, then
+  // go in every ring cycle across the release, the first ones while the
+  // packet stage is still held in reset.
+  task automatic ring_reset_pulse(bit packet_out = 1'b0, int address = ADDRESS_IDENT);
     if (packet_out) begin
       ring_lock();
       repeat (2) begin
@@ -1504,7 +1586,7 @@
         ring_in_valid <= 1'b1;
         ring_in_kind  <= KIND_READ;
         ring_in_hop   <= 3'd0;
-        ring_in_addr  <= 6'(ADDRESS_IDENT);
+        ring_in_addr  <= 6'(address);
         ring_in_data  <= reference::random_word();
       end
     end
@@ -1522,7 +1604,7 @@
       ring_in_valid <= 1'b1;
       ring_in_kind  <= KIND_READ;
       ring_in_hop   <= 3'd0;
-      ring_in_addr  <= 6'(ADDRESS_IDENT);
+      ring_in_addr  <= 6'(address);
       ring_in_data  <= reference::random_word();
     end
     #(reference::random_range(100, 4800) * 1ps);
@@ -1532,7 +1614,7 @@
       ring_in_valid <= 1'b1;
       ring_in_kind  <= KIND_READ;
       ring_in_hop   <= 3'(cycle % 2);
-      ring_in_addr  <= 6'(ADDRESS_IDENT);
+      ring_in_addr  <= 6'(address);
       ring_in_data  <= reference::random_word();
     end
     @(negedge ring_clk);
@@ -1543,8 +1625,8 @@
 
   task automatic check_staging_kept();
     logic [31:0] data;
-    for (int address = 0; address < STAGING_WORDS; address++) begin
-      ring_read(address, data);
+    for (int address = 0; address < CONFIG_WORDS; address++) begin
+      if (reference::is_staging(address)) ring_read(address, data);
     end
     read_expect(ADDRESS_COMMIT, 32'h1, 32'h0);
     read_expect(ADDRESS_STATUS, 32'h300, 32'h100);
@@ -1608,6 +1690,9 @@
     int long_tag;
     int other;
     int closed_before;
+    config_words_t relu;
+    config_words_t relu6;
+    config_words_t words;
     use_config(reference::random_config(1, 1, 48, 5), tag);
 
     // Random resets with the stream running and packets on the ring
@@ -1678,6 +1763,74 @@
     scan_mode = 1'b0;
     wait_ring_cycles(2);
     status_across_ring_reset();
+
+    // ACTIVATION written, then a ring reset before the commit, with the stream
+    // running. The reset loads the clamp defaults and keeps every other
+    // staging register, so a commit without a new write of 0x2D takes the
+    // defaults with the new words.
+    tag  = config_table.size() - 1;
+    relu = reference::random_config(1, 1, 40, 5);
+    relu = reference::with_activation(reference::with_mode(relu, 1, 1, -10), -10, 127);
+    for (int frame = 0; frame < 5; frame++) push_frame(tag, GAPS_RANDOM);
+    load_config(relu);
+    read_expect(ADDRESS_ACTIVATION, 32'hFFFF_FFFF, relu[ADDRESS_ACTIVATION]);
+    ring_reset_pulse(1'b0, ADDRESS_ACTIVATION);
+    wait_ring_cycles(8);
+    check_staging_kept();
+    read_expect(ADDRESS_ACTIVATION, 32'hFFFF_FFFF, ACTIVATION_DEFAULT);
+    wait_idle();
+    words = relu;
+    words[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
+    config_table.push_back(words);
+    commit_config();
+    push_frame(config_table.size() - 1, GAPS_NONE, 0, PIXELS_EXTREME);
+    wait_idle();
+
+    // Second commit after 0x2D is written again
+    use_config(relu, tag);
+    push_frame(tag, GAPS_RANDOM);
+    push_frame(tag, GAPS_NONE, 0, PIXELS_EXTREME);
+    wait_idle();
+
+    // A commit with ACTIVATION written, pending during a long frame, cancelled
+    // by a ring reset. The long frames run unclamped in the first round and
+    // clamped in the second, which the reset must leave alone. The host then
+    // commits without writing 0x2D again, and with it.
+    relu6 = reference::random_config(2, 1, 33, 5);
+    relu6 = reference::with_activation(reference::with_mode(relu6, 2, 1, 12), 12, 70);
+    for (int round = 0; round < 2; round++) begin
+      words = reference::reshape(relu, 1, 1, 512, 6);
+      if (round == 0) words[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
+      use_config(words, long_tag);
+      push_frame(long_tag, GAPS_NONE, 60 + round);
+      push_frame(long_tag, GAPS_NONE);
+      wait_mark(60 + round);
+      closed_before = frames_closed;
+      load_config(relu6);
+      write_expect(ADDRESS_COMMIT, 32'd1, KIND_RESPONSE);
+      read_expect(ADDRESS_COMMIT, 32'h1, 32'h1);
+      ring_reset_pulse(1'b0, ADDRESS_ACTIVATION);
+      commit_outstanding = 1'b0;
+      wait_ring_cycles(8);
+      read_expect(ADDRESS_COMMIT, 32'h1, 32'h0);
+      if (frames_closed != closed_before) begin
+        report_error("bench: the frame ended before the ring reset, so the cancelled commit was not tested");
+      end
+      check_staging_kept();
+      wait_idle();
+
+      words = relu6;
+      if (round == 0) begin
+        words[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
+      end else begin
+        write_expect(ADDRESS_ACTIVATION, relu6[ADDRESS_ACTIVATION], KIND_RESPONSE);
+      end
+      config_table.push_back(words);
+      commit_config();
+      push_frame(config_table.size() - 1, GAPS_RANDOM);
+      push_frame(config_table.size() - 1, GAPS_NONE, 0, PIXELS_EXTREME);
+      wait_idle();
+    end
   endtask
 
   // ==========================================================================
@@ -1981,6 +2134,7 @@
 
   task automatic test_ring();
     ring_packet_t response;
+    config_words_t words;
     logic [31:0] data;
     logic [1:0]  want;
     int tag;
@@ -1997,7 +2151,7 @@
       if (!response.valid || response.kind != (reference::is_mapped(address) ? KIND_RESPONSE : KIND_ERROR)) begin
         report_error($sformatf("read of %h answered with %h", address, response));
       end
-      if (address < STAGING_WORDS && response.data !== (data & reference::readable_mask(address))) begin
+      if (reference::is_staging(address) && response.data !== (data & reference::readable_mask(address))) begin
         report_error($sformatf("register %h reads %h after writing %h", address, response.data,
                                data));
       end
@@ -2044,8 +2198,12 @@
     write_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, KIND_RESPONSE);
     read_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h0);
 
-    // A frame after all that
-    use_config(reference::random_config(2, 1, 17, 5), tag);
+    // A frame after all that, clamped by the random word left in ACTIVATION
+    words = reference::random_config(2, 1, 17, 5);
+    words[ADDRESS_ACTIVATION] = ring_model[ADDRESS_ACTIVATION];
+    $display("ring: frame with ACT_MIN %0d and ACT_MAX %0d", reference::activation_min_of(words),
+             reference::activation_max_of(words));
+    use_config(words, tag);
     push_frame(tag, GAPS_NONE);
     wait_idle();
   endtask
@@ -2082,13 +2240,27 @@
     end
     foreach (case_config[index]) case_config[index] = 'x;
     $readmemh({path, ".cfg.hex"}, case_config);
-    for (int address = 0; address < STAGING_WORDS; address++) begin
+    words = '0;
+    for (int address = 0; address < CONFIG_WORDS; address++) begin
+      if (!reference::is_staging(address)) continue;
       if ($isunknown(case_config[address])) begin
         report_error($sformatf("case %s: configuration word %h unreadable", name, address));
         return;
       end
       words[address] = case_config[address];
     end
+
+    // Word 0x2D is zero in the cases of release 1.1, which leave the clamp
+    // at its defaults, and 0x8000_hhhh where hhhh is written to ACTIVATION
+    if (words[ADDRESS_ACTIVATION] == 32'd0) begin
+      words[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
+    end else if (words[ADDRESS_ACTIVATION][31:16] == 16'h8000) begin
+      words[ADDRESS_ACTIVATION] = {16'h0000, words[ADDRESS_ACTIVATION][15:0]};
+    end else begin
+      report_error($sformatf("case %s: word 2d reads %h, neither zero nor 8000_hhhh", name,
+                             words[ADDRESS_ACTIVATION]));
+      return;
+    end
     use_config(words, tag);
 
     // Expected beats of the reference model
@@ -2215,6 +2387,7 @@
 
     // Requantizer at large shifts
     words = '0;
+    words[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
     for (int channel = 0; channel < 8; channel++) begin
       for (int tap = 0; tap < 9; tap++) begin
         words = reference::with_weight(words, channel, tap, (channel % 6 < 3) ? -128 : 127);
@@ -2294,6 +2467,8 @@
     int width;
     int rows;
     int pick;
+    int minimum;
+    int maximum;
     config_words_t words;
     words = reference::random_config(1, 1, 1, 1);
     for (int round = 0; round < 16; round++) begin
@@ -2308,6 +2483,13 @@
       for (int address = 0; address < STAGING_WORDS; address++) begin
         words[address] &= reference::readable_mask(address);
       end
+      if (reference::random_chance(35)) begin
+        minimum = reference::random_range(-128, 60);
+        maximum = reference::random_range(minimum - 8, minimum + 90);
+        words = reference::with_activation(words, minimum, (maximum > 127) ? 127 : maximum);
+      end else begin
+        words[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
+      end
       use_config(words, tag);
       ready_percent       = reference::random_chance(50) ? 100 : reference::random_range(50, 100);
       ready_burst_percent = reference::random_chance(30) ? 3 : 0;
@@ -2324,6 +2506,141 @@
   endtask
 
   // ==========================================================================
+  // Run: output activation clamp
+  // ==========================================================================
+
+  task automatic test_clamp();
+    // Stride, dilation, width, rows, zero point, ACT_MIN, ACT_MAX
+    int shapes [10][7] = '{'{1, 1, 20, 5, -10, -10, 127},
+                           '{2, 1, 19, 6, 23, 23, 127},
+                           '{1, 2, 17, 6, -10, -10, 50},
+                           '{2, 2, 23, 7, 5, 5, 100},
+                           '{1, 1, 16, 4, -128, -128, -60},
+                           '{1, 2, 9, 5, 0, -128, 0},
+                           '{1, 1, 30, 4, 100, -128, 90},
+                           '{1, 1, 12, 4, 0, 40, -20},
+                           '{2, 1, 7, 3, 60, 127, -128},
+                           '{1, 1, 5, 3, -30, 7, 7}};
+    config_words_t base;
+    config_words_t words;
+    config_words_t next;
+    ring_packet_t response;
+    logic [31:0] data;
+    logic [31:0] status;
+    int tag;
+    int second;
+    int closed_before;
+
+    // Defaults after reset, and a host that never writes 0x2D
+    read_expect(ADDRESS_ACTIVATION, 32'hFFFF_FFFF, ACTIVATION_DEFAULT);
+    base = reference::random_config(1, 1, 24, 6);
+    use_config(base, tag);
+    push_frame(tag, GAPS_RANDOM);
+    push_frame(tag, GAPS_NONE, 0, PIXELS_EXTREME);
+    wait_idle();
+    if (reference::clamped_up != 0 || reference::clamped_down != 0) begin
+      report_error("bench: the reference clamped a result at the default bounds");
+    end
+
+    // Register read-back under its mask, and a write forwarded past the engine
+    for (int index = 0; index < 6; index++) begin
+      data = reference::random_word();
+      write_expect(ADDRESS_ACTIVATION, data, KIND_RESPONSE);
+      read_expect(ADDRESS_ACTIVATION, 32'hFFFF_FFFF, data & 32'h0000_FFFF);
+    end
+    write_expect(ADDRESS_ACTIVATION, 32'hFFFF_FFFF, KIND_RESPONSE);
+    ring_transfer(KIND_WRITE, 3'd3, 6'(ADDRESS_ACTIVATION), 32'h0000_0102, response);
+    read_expect(ADDRESS_ACTIVATION, 32'hFFFF_FFFF, 32'h0000_FFFF);
+    for (int address = ADDRESS_ACTIVATION + 1; address < 64; address += 9) begin
+      write_expect(address, reference::random_word(), KIND_ERROR);
+      ring_transfer(KIND_READ, 3'd0, 6'(address), 32'd0, response);
+      if (!response.valid || response.kind != KIND_ERROR) begin
+        report_error($sformatf("read of unmapped register %h answered with %h", address, response));
+      end
+    end
+    write_expect(ADDRESS_ACTIVATION, ACTIVATION_DEFAULT, KIND_RESPONSE);
+
+    // ReLU and ReLU6-like bounds at nonzero zero points, ACT_MIN above
+    // ACT_MAX and ACT_MIN equal to ACT_MAX, with saturation below the clamp
+    foreach (shapes[shape]) begin
+      words = reference::reshape(base, shapes[shape][0], shapes[shape][1], shapes[shape][2],
+                                 shapes[shape][3]);
+      words = reference::with_mode(words, shapes[shape][0], shapes[shape][1], shapes[shape][4]);
+      words = reference::with_activation(words, shapes[shape][5], shapes[shape][6]);
+      use_config(words, tag);
+      push_frame(tag, (shape % 2 == 1) ? GAPS_ROW_START : GAPS_RANDOM);
+      push_frame(tag, GAPS_NONE, 0, PIXELS_EXTREME);
+    end
+    wait_idle();
+
+    // Only the bounds change between frames
+    words = reference::with_mode(reference::reshape(base, 1, 1, 32, 4), 1, 1, 3);
+    for (int step = 0; step < 6; step++) begin
+      next = reference::with_activation(words, reference::random_range(-128, 40),
+                                        reference::random_range(-40, 127));
+      use_config(next, tag);
+      push_frame(tag, GAPS_NONE);
+    end
+    wait_idle();
+
+    // Commit during a frame, with the next frame queued right behind it. The
+    // running frame keeps its bounds and the next one takes the new ones.
+    // Writes of 0x2D are refused while the commit is pending.
+    words = reference::with_activation(reference::reshape(words, 1, 1, 128, 8), -10, 127);
+    use_config(words, tag);
+    next   = reference::with_activation(words, 50, -50);
+    second = add_config(next);
+    closed_before = frames_closed;
+    push_frame(tag, GAPS_NONE, 70);
+    push_frame(second, GAPS_NONE);
+    wait_mark(70);
+    write_expect(ADDRESS_ACTIVATION, next[ADDRESS_ACTIVATION], KIND_RESPONSE);
+    write_expect(ADDRESS_COMMIT, 32'd1, KIND_RESPONSE);
+    write_expect(ADDRESS_ACTIVATION, 32'h0000_1234, KIND_ERROR);
+    read_expect(ADDRESS_ACTIVATION, 32'hFFFF_FFFF, next[ADDRESS_ACTIVATION]);
+    read_expect(ADDRESS_COMMIT, 32'h1, 32'h1);
+    if (frames_closed != closed_before) begin
+      report_error("bench: the frame ended before the pending-commit checks");
+    end
+    wait_commit_done();
+    wait_idle();
+
+    // Core reset in mid-traffic with the clamp active. Staging ACTIVATION
+    // keeps its value, so a commit without a new write brings the bounds back.
+    words = reference::with_mode(reference::reshape(base, 1, 2, 24, 6), 1, 2, -20);
+    words = reference::with_activation(words, -20, 60);
+    use_config(words, tag);
+    for (int round = 0; round < 2; round++) begin
+      for (int frame = 0; frame < 3; frame++) push_frame(tag, GAPS_RANDOM);
+      wait_cycles(reference::random_range(150, 900));
+      core_reset_assert();
+      wait_cycles(reference::random_range(2, 20));
+      if (round == 1) write_expect(ADDRESS_COMMIT, 32'd1, KIND_RESPONSE);
+
+      // A frame offered from the first cycle after the reset
+      push_frame(tag, GAPS_NONE);
+      core_reset_release();
+      read_expect(ADDRESS_ACTIVATION, 32'hFFFF_FFFF, words[ADDRESS_ACTIVATION]);
+      if (round == 1) begin
+        wait_commit_done();
+      end else begin
+        wait_cycles(60);
+        wait_ring_cycles(4);
+        ring_read(ADDRESS_STATUS, status);
+        if (status[STATUS_CONFIG_VALID]) begin
+          report_error($sformatf("STATUS reads %h after a core reset", status));
+        end
+        commit_config();
+      end
+      wait_idle();
+    end
+
+    if (reference::clamped_up == 0 || reference::clamped_down == 0) begin
+      report_error("bench: the clamp run raised or lowered no result byte");
+    end
+  endtask
+
+  // ==========================================================================
   // Main sequence and watchdog
   // ==========================================================================
 
@@ -2341,7 +2658,10 @@
 
     case (test_name)
       "workload":     test_workload();
-      "modes":        test_modes();
+      "modes": begin
+        test_modes();
+        test_boundary();
+      end
       "boundary":     test_boundary();
       "backpressure": test_backpressure();
       "core_reset":   test_core_reset();
@@ -2352,6 +2672,7 @@
       "cases":        test_cases();
       "corners":      test_corners();
       "random":       test_random();
+      "clamp":        test_clamp();
       default:        report_error({"unknown run ", test_name});
     endcase
 
diff -ruN a/tb/dwc_reference_pkg.sv b/tb/dwc_reference_pkg.sv
--- a/tb/dwc_reference_pkg.sv
+++ b/tb/dwc_reference_pkg.sv
@@ -9,14 +9,16 @@
   // Register map
   // ==========================================================================
 
-  localparam int STAGING_WORDS    = 42;
-  localparam int ADDRESS_BIAS     = 6'h18;
-  localparam int ADDRESS_SCALE    = 6'h20;
-  localparam int ADDRESS_MODE     = 6'h28;
-  localparam int ADDRESS_GEOMETRY = 6'h29;
-  localparam int ADDRESS_COMMIT   = 6'h2A;
-  localparam int ADDRESS_STATUS   = 6'h2B;
-  localparam int ADDRESS_IDENT    = 6'h2C;
+  localparam int STAGING_WORDS      = 42;
+  localparam int CONFIG_WORDS       = 46;
+  localparam int ADDRESS_BIAS       = 6'h18;
+  localparam int ADDRESS_SCALE      = 6'h20;
+  localparam int ADDRESS_MODE       = 6'h28;
+  localparam int ADDRESS_GEOMETRY   = 6'h29;
+  localparam int ADDRESS_COMMIT     = 6'h2A;
+  localparam int ADDRESS_STATUS     = 6'h2B;
+  localparam int ADDRESS_IDENT      = 6'h2C;
+  localparam int ADDRESS_ACTIVATION = 6'h2D;
 
   localparam logic [1:0] KIND_READ     = 2'd0;
   localparam logic [1:0] KIND_WRITE    = 2'd1;
@@ -30,7 +32,10 @@
   localparam int STATUS_CONFIG_VALID = 8;
   localparam int STATUS_PENDING      = 9;
 
-  localparam logic [23:0] IDENT_UPPER = 24'hDC3301;
+  localparam logic [23:0] IDENT_UPPER = 24'hDC3302;
+
+  // ACT_MIN -128 in bits 7..0, ACT_MAX 127 in bits 15..8
+  localparam logic [31:0] ACTIVATION_DEFAULT = 32'h0000_7F80;
 
   // Answered ring cycles after a ring reset in which STATUS shows no status
   localparam int STATUS_RESTART_CYCLES = 2;
@@ -44,8 +49,9 @@
   localparam int PIXELS_RANDOM  = 0;
   localparam int PIXELS_EXTREME = 1;
 
-  // One configuration as the staging words 0x00 to 0x29
-  typedef logic [STAGING_WORDS-1:0][31:0] config_words_t;
+  // One configuration as the register words 0x00 to 0x2D. Words 0x2A to
+  // 0x2C are not staging registers and stay zero.
+  typedef logic [CONFIG_WORDS-1:0][31:0] config_words_t;
 
   // Static functions, so that every call site shares one compiled copy
   class reference;
@@ -59,17 +65,23 @@
       if (address < ADDRESS_BIAS) begin
         return (address % 3 == 2) ? 32'h0000_00FF : 32'hFFFF_FFFF;
       end
-      if (address < ADDRESS_SCALE)     return 32'h00FF_FFFF;
-      if (address < ADDRESS_MODE)      return 32'h003F_FFFF;
-      if (address == ADDRESS_MODE)     return 32'h0000_FF03;
-      if (address == ADDRESS_GEOMETRY) return 32'hFFFF_01FF;
-      if (address == ADDRESS_COMMIT)   return 32'h0000_0001;
-      if (address == ADDRESS_STATUS)   return 32'h0000_030F;
+      if (address < ADDRESS_SCALE)       return 32'h00FF_FFFF;
+      if (address < ADDRESS_MODE)        return 32'h003F_FFFF;
+      if (address == ADDRESS_MODE)       return 32'h0000_FF03;
+      if (address == ADDRESS_GEOMETRY)   return 32'hFFFF_01FF;
+      if (address == ADDRESS_COMMIT)     return 32'h0000_0001;
+      if (address == ADDRESS_STATUS)     return 32'h0000_030F;
+      if (address == ADDRESS_ACTIVATION) return 32'h0000_FFFF;
       return 32'hFFFF_FFFF;
     endfunction
 
     static function automatic bit is_mapped(int address);
-      return address <= ADDRESS_IDENT;
+      return address <= ADDRESS_ACTIVATION;
+    endfunction
+
+    // Registers that a commit copies
+    static function automatic bit is_staging(int address);
+      return address < STAGING_WORDS || address == ADDRESS_ACTIVATION;
     endfunction
 
     // ========================================================================
@@ -114,6 +126,14 @@
       return int'(words[ADDRESS_GEOMETRY][31:16]) + 1;
     endfunction
 
+    static function automatic int activation_min_of(config_words_t words);
+      return int'($signed(words[ADDRESS_ACTIVATION][7:0]));
+    endfunction
+
+    static function automatic int activation_max_of(config_words_t words);
+      return int'($signed(words[ADDRESS_ACTIVATION][15:8]));
+    endfunction
+
     // ========================================================================
     // Field update
     // ========================================================================
@@ -152,6 +172,12 @@
       return words;
     endfunction
 
+    static function automatic config_words_t with_activation(config_words_t words,
+                                                             int minimum, int maximum);
+      words[ADDRESS_ACTIVATION] = {16'h0000, maximum[7:0], minimum[7:0]};
+      return words;
+    endfunction
+
     // Same coefficients, other mode and geometry
     static function automatic config_words_t reshape(config_words_t words, int stride,
                                                      int dilation, int width, int rows);
@@ -163,9 +189,14 @@
     // Arithmetic
     // ========================================================================
 
-    // Round to nearest with ties away from zero, then add Z and saturate
+    // Bytes that the clamp has changed, for the clamp run's own coverage
+    static longint clamped_up   = 0;
+    static longint clamped_down = 0;
+
+    // Round to nearest with ties away from zero, add Z, saturate, then clamp
     static function automatic logic [7:0] requantize(longint sum, int multiplier, int shift,
-                                                     int zero_point);
+                                                     int zero_point, int minimum = -128,
+                                                     int maximum = 127);
       longint product;
       longint magnitude;
       longint scaled;
@@ -181,6 +212,16 @@
       result = scaled + longint'(zero_point);
       if (result > 127)  result = 127;
       if (result < -128) result = -128;
+
+      // With the minimum above the maximum every result is the maximum
+      if (result < longint'(minimum)) begin
+        result = longint'(minimum);
+        clamped_up++;
+      end
+      if (result > longint'(maximum)) begin
+        result = longint'(maximum);
+        clamped_down++;
+      end
       return result[7:0];
     endfunction
 
@@ -196,7 +237,9 @@
                * longint'($signed(taps[tap][8 * channel +: 8]));
         end
         pixel[8 * channel +: 8] = requantize(sum, multiplier_of(words, channel),
-                                             shift_of(words, channel), zero_point_of(words));
+                                             shift_of(words, channel), zero_point_of(words),
+                                             activation_min_of(words),
+                                             activation_max_of(words));
       end
       return pixel;
     endfunction
@@ -271,13 +314,15 @@
         words = with_scale(words, channel, random_range(0, 65535), shift);
       end
       words = with_mode(words, stride, dilation, random_range(-128, 127));
+      words[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
       return with_geometry(words, width, rows);
     endfunction
 
     // Scales of 2.4e-4 to 4.8e-4 and small biases keep outputs clear of
     // saturation, so that a zero point or coefficient taken from the wrong
-    // configuration changes every byte. Every coefficient and the zero point
-    // differ from the previous configuration.
+    // configuration changes every byte. Every coefficient, the zero point and
+    // both clamp bounds differ from the previous configuration. The bounds lie
+    // 4 to 30 from the zero point, so that the clamp acts on some bytes.
     static function automatic config_words_t moderate_config(config_words_t previous, int stride,
                                                              int dilation, int width, int rows);
       config_words_t words;
@@ -286,6 +331,8 @@
       int shift;
       int multiplier;
       int zero_point;
+      int minimum;
+      int maximum;
       words = '0;
       for (int channel = 0; channel < 8; channel++) begin
         for (int tap = 0; tap < 9; tap++) begin
@@ -303,6 +350,11 @@
       end
       zero_point = (zero_point_of(previous) >= 0) ? random_range(-40, -24) : random_range(24, 40);
       words = with_mode(words, stride, dilation, zero_point);
+      do minimum = zero_point - random_range(4, 30);
+      while (minimum == activation_min_of(previous));
+      do maximum = zero_point + random_range(4, 30);
+      while (maximum == activation_max_of(previous));
+      words = with_activation(words, minimum, maximum);
       return with_geometry(words, width, rows);
     endfunction
 
