diff -ruN a/tb/Makefile b/tb/Makefile
--- a/tb/Makefile
+++ b/tb/Makefile
@@ -26,7 +26,7 @@
 FOUR_BINARY := $(BUILD)/four/arles_l2t_four_tb
 FOUR_BENCH := $(ROOT)/tb/arles_l2t_tb_pkg.sv $(ROOT)/tests/four_pipe/arles_l2t_four_tb.sv
 
-.PHONY: all build runs random-start four-pipe four-pipe-release clean $(RUNS)
+.PHONY: all build runs random-start four-pipe four-pipe-release status-mutants status-mutants-bad clean $(RUNS)
 
 all: runs
 
@@ -96,5 +96,22 @@
 	  echo "$$run $$result: $$(grep -E '^FIGURE (stale_lookups|lost_updates)' $$log | cut -d' ' -f2- | paste -sd' ')"; \
 	done; exit $$failed
 
+# every term of the STATUS error flags changed in turn, each of which some run must fail
+STATUS_MUTANTS := $(BUILD)/status_mutants
+STATUS_MUTANT_OPTIONS = --verilate '$(SIM_VERILATE)' --flags '$(VERILATE_FLAGS)' --seed $(SEED) --period-ns $(PERIOD_NS)
+
+status-mutants:
+	cd $(ROOT) && python3 tb/status_mutants.py --out $(STATUS_MUTANTS) $(STATUS_MUTANT_OPTIONS)
+
+# a change that no run can see must be reported as a survivor
+status-mutants-bad:
+	@mkdir -p $(BUILD)
+	@cd $(ROOT) && if python3 tb/status_mutants.py --out $(STATUS_MUTANTS)_bad $(STATUS_MUTANT_OPTIONS) \
+	    --equivalent --only mirror_set_equivalent > $(BUILD)/status_mutants_bad.log 2>&1; then \
+	  echo "status-mutants-bad FAIL: an unchanged design passed as a caught mutant"; exit 1; \
+	elif grep -q 'FAIL: mirror_set_equivalent survived' $(BUILD)/status_mutants_bad.log; then \
+	  echo "status-mutants-bad PASS: $$(grep 'SURVIVED' $(BUILD)/status_mutants_bad.log)"; \
+	else echo "status-mutants-bad FAIL: no survivor reported, see $(BUILD)/status_mutants_bad.log"; exit 1; fi
+
 clean:
 	rm -rf $(BUILD)
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -92,6 +92,14 @@
 equal the bench's count. ``STREAM_STALLS`` may exceed the count by the cycles around the end of
 the clear in which a stream was offered a word.
 
+The error flags of ``STATUS`` are judged against the bench's own counts. ``MIRROR_ERROR`` must be
+set exactly when a mirror error has been counted since the flag was last cleared or the core was
+reset, and ``STREAM_DROP`` likewise for stream drops. Bits 31:4 must read zero. The bench clears a
+flag only once the words before the write have been counted, except in the sweeps of the
+``registers`` run, which set their own expectation. Every run checks the flags with the counters
+at its end, and the ``core_reset`` and ``reg_reset`` runs check both flags set before each reset
+that follows traffic in which every counter has counted.
+
 Runs
 ----
 
@@ -188,7 +196,32 @@
        is judged as everywhere.
    * - ``registers``
      - Reset values, read during the clear. Field widths, unaligned addresses, unlisted addresses
-       and read-only registers. Learn requests held while ``LEARN_EN`` is clear.
+       and read-only registers. Learn requests held while ``LEARN_EN`` is clear. Then the error
+       flags of ``STATUS``, with lookups and traffic stopped, each case printing one line with its
+       result:
+
+       - causes: a mirror error in each bank (MOVE, AGE and DELETE of absent keys, LEARN and
+         STATIC_ADD to full buckets, each at least once), and a stream drop on each stream for each
+         of operation 0, 6 and 7 and another partition's key. Each must raise its counter by one and
+         set its own flag alone, read the same twice, stay set after a write with its bit at 0 and
+         every other bit at 1, and clear on a write with its bit at 1.
+       - clears: with both flags set, writes of 0 and of every bit but 3:2, a read that carries
+         write data of ones, and writes with bits 3:2 at 1 to the 14 addresses one bit away from
+         ``STATUS`` and to the two counters must leave both set. Each flag is then cleared alone,
+         once through an unaligned address, while the other is set.
+       - sweeps: a write that clears a flag is moved over 13 core edges against an event of that
+         flag, from 6 edges before the edge of the request to 6 after it. Each request rises at the
+         same phase of both clocks, so an offset puts the event and the write's edge in the same
+         relation every time. At each offset a read of the counter, timed as the write, tells
+         whether the count came before the edge of the access. The flag must be clear after the
+         write where it did, and set where it did not. The first offset at which the count did not
+         come before is the edge that count and clear share, and the run prints it. The run fails
+         unless the sweep holds that edge, the reads change once, and each word is transferred at
+         its planned edge. The three offsets around that edge then clear the other flag beside the
+         event: the other flag must clear and this one must stay set.
+       - resets: both flags stay set through reg reset alone, are zero in the clear after core
+         reset, and stay zero after writes of ones to ``STATUS`` during that clear. After the clear
+         both are set and cleared again.
 
 Figures
 -------
@@ -249,9 +282,10 @@
 discards every word it holds at core reset. Each instance gets its own ``PIPE_ID``, learn requests
 (95% for its own partition) and lookups. After the traffic has drained, every entry and 500
 removed keys are looked up in all four instances, and each result must equal the table that the
-owners' ``stream_out`` words describe, with no ``MIRROR_ERRORS``. The bench then holds one word of
-pipe 0 for instance 2 alone, applies core reset to all four, and fills that word's bucket with
-four new keys: the held key must miss everywhere and no mirror may count an error.
+owners' ``stream_out`` words describe, with no ``MIRROR_ERRORS`` and ``STATUS`` reading 1 (no
+error flag). The bench then holds one word of pipe 0 for instance 2 alone, applies core reset to
+all four, and fills that word's bucket with four new keys: the held key must miss everywhere and no
+mirror may count an error or set its flag.
 
 Each instance has its own ``core_rst_n`` in that bench. With ``+late_pipe=N`` the input of
 instance ``N`` rises just after the edge at which the others first sample theirs high, so it leaves
@@ -263,4 +297,16 @@
 turn, and fails if any run fails. ``+drop_word=N`` drops one word of pipe 0 for instance 1, a bad
 input on which the bench must fail.
 
+``make -C tb status-mutants`` changes each term of the error flags in ``l2t_registers`` in turn
+(``tb/status_mutants.py``): each set term stuck at 0 and at 1 and without each bit of its event
+vector, each clear term stuck at 0 and at 1, on the other write data bit and given priority over
+the set term, each hold term stuck at 0, the write qualifier and its address compare (each of its
+14 address bits inverted), the read select of bits 2 and 3, and each flag's reset. Each copy is
+built into the bench and runs ``registers``, ``core_reset``, ``reg_reset``, ``bad_words``,
+``full_bucket`` and then the other runs, until one fails or hangs. The target prints the run and
+first error that caught each mutant, and fails if a mutant survives, if the true RTL fails a run,
+or if a term is not found in the RTL. ``make -C tb status-mutants-bad`` gives it a change that no
+run can see (the set term written as a compare with zero) and passes only if that change is
+reported as a survivor. The copies and their logs are kept in ``build/tb/status_mutants``.
+
 Runs that fail on the design stay in the run list and are listed in ``tb/pending``.
diff -ruN a/tb/arles_l2t_tb.sv b/tb/arles_l2t_tb.sv
--- a/tb/arles_l2t_tb.sv
+++ b/tb/arles_l2t_tb.sv
@@ -218,6 +218,8 @@
   bit relax_active;
   int mirror_errors_expected;
   int stream_drops_expected;
+  bit mirror_flag_expected;
+  bit stream_flag_expected;
   int stream_stalls_expected;
   int stream_stalls_uncertain;
   int updates_total;
@@ -228,6 +230,7 @@
   // stream and learn sources
   logic [87:0] stream_source [4][$];
   bit stream_holding [4];
+  int stream_transfer_edge [4];
   int stream_valid_percent [4];
   int transfers_since_reset [4];
   int stream_out_ready_percent;
@@ -316,6 +319,7 @@
       plan_count[pipe] = 0;
       stream_source[pipe].delete();
       stream_holding[pipe] = 0;
+      stream_transfer_edge[pipe] = -1;
       transfers_since_reset[pipe] = 0;
     end
     own_keys.delete();
@@ -326,6 +330,8 @@
     command_word_seen = 0;
     mirror_errors_expected = 0;
     stream_drops_expected = 0;
+    mirror_flag_expected = 0;
+    stream_flag_expected = 0;
     stream_stalls_expected = 0;
     stream_stalls_uncertain = 0;
     learns_expected = 0;
@@ -387,12 +393,14 @@
     op = word[2:0];
     if (op == 3'd0 || op > OP_DELETE || partition_of(hashed) != stream) begin
       stream_drops_expected++;
+      stream_flag_expected = 1;
       return;
     end
     bucket = bucket_of(hashed);
     mirror_now[bucket] = apply_update(mirror_now[bucket], op, hashed[59:11], word[27:19], missed);
     if (missed) begin
       mirror_errors_expected++;
+      mirror_flag_expected = 1;
       unspecified_until[hashed] = edge_number + 4 * VISIBILITY;
     end
     if (probe_state.exists(hashed) && probe_from[hashed] == 0) begin
@@ -1015,6 +1023,7 @@
       if (stream_in_ready[stream] && ready_forbidden)
         fail($sformatf("stream_in%0d_ready high during reset or the clear", stream));
       if (taking && stream_in_valid[stream] && stream_in_ready[stream]) begin
+        stream_transfer_edge[stream] = edge_now;
         mirror_accept(stream, stream_in_data[stream], edge_now);
         void'(stream_source[stream].pop_front());
         stream_holding[stream] = 0;
@@ -1147,6 +1156,15 @@
       fail($sformatf("register %s reads %h, expected %h", name, value, expected));
   endtask
 
+  // the error flags of STATUS against the counts since their last clear, and the other bits zero
+  task automatic expect_flags(input string name);
+    logic [31:0] value;
+    read_reg(REG_STATUS, value);
+    if (value[31:2] !== {28'd0, stream_flag_expected, mirror_flag_expected})
+      fail($sformatf("%s: STATUS reads %h, expected STREAM_DROP %0d and MIRROR_ERROR %0d", name, value,
+                     stream_flag_expected, mirror_flag_expected));
+  endtask
+
   task automatic write_control(input int pipe, input bit learn_enable, input bit aging_enable);
     if (learn_enable)
       learn_enable_may = 1;
@@ -1357,9 +1375,11 @@
     if (stalls_read < stream_stalls_expected || stalls_read > stream_stalls_expected + stream_stalls_uncertain)
       fail($sformatf("STREAM_STALLS reads %0d, expected %0d to %0d", stalls_read, stream_stalls_expected,
                      stream_stalls_expected + stream_stalls_uncertain));
+    expect_flags("STATUS at the end of the run");
     $display("counters: lookups %0d hits %0d learns %0d moves %0d ages %0d learn drops %0d mirror errors %0d stream drops %0d stalls %0d",
              results_total, hits_total, learns_expected, moves_expected, ages_expected, learn_drops_expected,
              mirror_errors_expected, stream_drops_expected, stalls_read);
+    $display("error flags: mirror error %0d stream drop %0d", mirror_flag_expected, stream_flag_expected);
   endtask
 
   // table commands
@@ -2536,6 +2556,9 @@
       if (value == 0)
         fail($sformatf("counter at %h still zero before the reset that should clear it", counter_addresses[index]));
     end
+    if (!mirror_flag_expected || !stream_flag_expected)
+      fail("the traffic before the reset left an error flag unset in the model");
+    expect_flags("STATUS before the reset that should clear it");
   endtask
 
   task automatic run_core_reset();
@@ -2844,6 +2867,357 @@
       fail("the word on stream 0 stamped as W was seen after W, so W won the tie");
   endtask
 
+  // error flags of STATUS
+  localparam logic [31:0] MIRROR_ERROR = 32'h4;
+  localparam logic [31:0] STREAM_DROP = 32'h8;
+  localparam int SWEEP_LOW = -6;
+  localparam int SWEEP_HIGH = 6;
+
+  string status_case;
+  int status_case_errors;
+  longint clock_repeat_ps;
+  int coincidence_offset [2];
+
+  task automatic status_case_open(input string name);
+    status_case = name;
+    status_case_errors = errors;
+  endtask
+
+  task automatic status_case_close();
+    $display("status case %s: %s", status_case, errors == status_case_errors ? "passed" :
+             $sformatf("failed, %0d errors", errors - status_case_errors));
+  endtask
+
+  task automatic expect_status_flags(input string step);
+    expect_flags($sformatf("status case %s, %s", status_case, step));
+  endtask
+
+  // a write of STATUS once every event before it has been counted
+  task automatic clear_flags(input logic [31:0] data);
+    write_reg(REG_STATUS, data);
+    if (data[2])
+      mirror_flag_expected = 0;
+    if (data[3])
+      stream_flag_expected = 0;
+  endtask
+
+  task automatic settle_words();
+    int waited;
+    waited = 0;
+    while (!sources_empty() && waited < 2000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (waited >= 2000)
+      fail($sformatf("status case %s: stream words not taken", status_case));
+    wait_cycles(32);
+  endtask
+
+  // a word that the receiver of its stream drops: operation 0, 6 or 7, or another partition's key
+  function automatic logic [87:0] dropped_word(int stream, int cause);
+    logic [59:0] hashed;
+    hashed = hash_key(key_at(random_below(BANKS), 4 * random_below(64) + (cause == 3 ? (stream + 1) % 4 : stream)));
+    case (cause)
+      0: return make_word(hashed, random_port(), timestamp_at(edge_now), 3'd0);
+      1: return make_word(hashed, random_port(), timestamp_at(edge_now), 3'd6);
+      2: return make_word(hashed, random_port(), timestamp_at(edge_now), 3'd7);
+      default: return make_word(hashed, random_port(), timestamp_at(edge_now), OP_LEARN);
+    endcase
+  endfunction
+
+  // a word of another pipe that finds no way in a bucket of the given bank; LEARN and STATIC_ADD
+  // need the bucket full, so it is filled first
+  task automatic mirror_error_word(input int bank, input logic [2:0] op, output int stream,
+                                   output logic [87:0] word);
+    logic [87:0] fill;
+    int bucket;
+    stream = (pipe_id + 1 + bank % 3) % 4;
+    bucket = bucket_at(bank, 4 * random_below(64) + stream);
+    if (op == OP_LEARN || op == OP_STATIC_ADD) begin
+      while (free_way(plan_table[bucket]) >= 0)
+        if (plan_change(stream, bucket, OP_LEARN, fill))
+          push_word(stream, fill);
+      settle_words();
+    end
+    word = make_word(hashed_at(bucket, random_remainder()), random_port(), timestamp_at(edge_now), op);
+    if (find_way(mirror_now[bucket], word[87:39]) >= 0)
+      fail("the error word's key is in its bucket");
+  endtask
+
+  task automatic set_flags(input bit mirror, input bit stream);
+    logic [87:0] word;
+    int source;
+    if (mirror) begin
+      mirror_error_word(random_below(BANKS), OP_MOVE, source, word);
+      push_word(source, word);
+    end
+    if (stream) begin
+      source = random_below(4);
+      push_word(source, dropped_word(source, 2));
+    end
+    settle_words();
+  endtask
+
+  // the time after which both clocks' edges fall as they did at time zero
+  function automatic longint repeat_ps();
+    longint period_ps;
+    period_ps = longint'(period_ns * 1000.0);
+    for (longint reg_cycles = 1; reg_cycles <= 1000; reg_cycles++)
+      if (reg_cycles * 4000 % period_ps == 0)
+        return reg_cycles * 4000;
+    return 0;
+  endfunction
+
+  // a register access whose request rises at the same phase of both clocks each time, beside a word
+  // transferred the given number of core edges after the last core edge before the request, so equal
+  // offsets put the access and the event in the same relation in every call
+  task automatic timed_access(input bit write, input logic [15:0] address, input logic [31:0] data,
+                              input int stream, input logic [87:0] word, input int offset,
+                              output logic [31:0] read_data);
+    longint now_ps;
+    longint start_ps;
+    longint period_ps;
+    int start_edge;
+    period_ps = longint'(period_ns * 1000.0);
+    if (clock_repeat_ps == 0) begin
+      fail($sformatf("status case %s: the clocks never line up again at a period of %0.3f ns", status_case,
+                     period_ns));
+      return;
+    end
+    do begin
+      @(negedge reg_clk);
+      now_ps = longint'($realtime * 1000.0);
+    end while ((now_ps + 3 * 4000) % clock_repeat_ps != 0);
+    start_ps = now_ps + 3 * 4000;
+    start_edge = int'((start_ps - period_ps / 2) / period_ps);
+    stream_transfer_edge[stream] = -1;
+    fork
+      begin
+        repeat (2) @(negedge reg_clk);
+        reg_access(write, address, data, read_data);
+      end
+      begin
+        wait_edge(start_edge + offset - 1);
+        stream_source[stream].push_back(word);
+      end
+    join
+    settle_words();
+    if (stream_transfer_edge[stream] != start_edge + offset)
+      fail($sformatf("status case %s: word transferred at edge %0d, not at %0d", status_case,
+                     stream_transfer_edge[stream], start_edge + offset));
+  endtask
+
+  // each flag set by each cause of its counter, read twice, kept by a 0 and cleared by a 1
+  task automatic status_causes();
+    logic [2:0] ops [5] = '{OP_MOVE, OP_AGE, OP_DELETE, OP_LEARN, OP_STATIC_ADD};
+    string op_names [5] = '{"MOVE", "AGE", "DELETE", "LEARN", "STATIC_ADD"};
+    string drop_names [4] = '{"operation 0", "operation 6", "operation 7", "another partition"};
+    logic [87:0] word;
+    int stream;
+    string step;
+
+    status_case_open("mirror error causes");
+    for (int bank = 0; bank < BANKS; bank++) begin
+      step = $sformatf("%s in bank %0d", op_names[bank % 5], bank);
+      mirror_error_word(bank, ops[bank % 5], stream, word);
+      push_word(stream, word);
+      settle_words();
+      expect_reg(REG_MIRROR_ERRORS, mirror_errors_expected, "MIRROR_ERRORS");
+      expect_status_flags({step, ", set"});
+      expect_status_flags({step, ", read again"});
+      clear_flags(~MIRROR_ERROR);
+      expect_status_flags({step, ", written with bit 2 at 0"});
+      clear_flags(MIRROR_ERROR);
+      expect_status_flags({step, ", cleared"});
+    end
+    status_case_close();
+
+    status_case_open("stream drop causes");
+    for (stream = 0; stream < 4; stream++) begin
+      for (int cause = 0; cause < 4; cause++) begin
+        step = $sformatf("%s on stream %0d", drop_names[cause], stream);
+        push_word(stream, dropped_word(stream, cause));
+        settle_words();
+        expect_reg(REG_STREAM_DROPS, stream_drops_expected, "STREAM_DROPS");
+        expect_status_flags({step, ", set"});
+        expect_status_flags({step, ", read again"});
+        clear_flags(~STREAM_DROP);
+        expect_status_flags({step, ", written with bit 3 at 0"});
+        clear_flags(STREAM_DROP);
+        expect_status_flags({step, ", cleared"});
+      end
+    end
+    status_case_close();
+  endtask
+
+  // writes that must leave both flags set, then each flag cleared alone
+  task automatic status_clears();
+    logic [31:0] value;
+    logic [15:0] address;
+    status_case_open("clears");
+    set_flags(1, 1);
+    expect_status_flags("both set");
+    clear_flags(32'h0);
+    expect_status_flags("written with 0");
+    clear_flags(32'hFFFF_FFF3);
+    expect_reg(REG_STATUS, 32'h0000_000D, "STATUS written with every bit but 3:2");
+    reg_access(0, REG_STATUS, 32'hFFFF_FFFF, value);
+    expect_status_flags("read with write data of ones");
+
+    // the addresses one bit away from STATUS, and the counters behind the flags
+    for (int bit_index = 0; bit_index < 14; bit_index++) begin
+      address = {REG_STATUS[15:2] ^ 14'(1 << bit_index), 2'b00};
+      read_reg(address, value);
+      write_reg(address, value | 32'h0000_000C);
+    end
+    write_reg(REG_MIRROR_ERRORS, 32'hFFFF_FFFF);
+    write_reg(REG_STREAM_DROPS, 32'hFFFF_FFFF);
+    expect_status_flags("after writes of other addresses");
+    expect_reg(REG_CONTROL, 32'h0000_0012, "CONTROL after the writes beside STATUS");
+
+    write_reg(REG_STATUS | 16'h2, MIRROR_ERROR);
+    mirror_flag_expected = 0;
+    expect_status_flags("bit 2 written through an unaligned address");
+    set_flags(1, 0);
+    clear_flags(STREAM_DROP);
+    expect_status_flags("bit 3 cleared alone");
+    set_flags(0, 1);
+    clear_flags(MIRROR_ERROR | STREAM_DROP);
+    expect_status_flags("both cleared");
+    expect_reg(REG_MIRROR_ERRORS, mirror_errors_expected, "MIRROR_ERRORS after the clears");
+    expect_reg(REG_STREAM_DROPS, stream_drops_expected, "STREAM_DROPS after the clears");
+    status_case_close();
+  endtask
+
+  // a clear swept across the edge at which an event is counted. At each offset a read of the counter,
+  // timed as the write, shows whether the count came before the edge of the access; the first offset
+  // at which it did not is the edge that count and clear share, where the flag must stay set.
+  task automatic status_sweep(input int kind);
+    logic [87:0] word;
+    logic [31:0] value;
+    logic [31:0] own;
+    logic [31:0] other;
+    logic [15:0] counter;
+    int stream;
+    int count_before;
+    bit counted [SWEEP_HIGH - SWEEP_LOW + 1];
+    int boundary;
+    string name;
+    own = kind == 0 ? MIRROR_ERROR : STREAM_DROP;
+    other = kind == 0 ? STREAM_DROP : MIRROR_ERROR;
+    counter = kind == 0 ? REG_MIRROR_ERRORS : REG_STREAM_DROPS;
+    name = kind == 0 ? "mirror error" : "stream drop";
+
+    status_case_open($sformatf("clear at the edge of a %s", name));
+    boundary = SWEEP_HIGH + 1;
+    for (int offset = SWEEP_LOW; offset <= SWEEP_HIGH; offset++) begin
+      if (kind == 0)
+        mirror_error_word(offset & 7, OP_AGE, stream, word);
+      else begin
+        stream = (offset + 16) % 4;
+        word = dropped_word(stream, (offset + 16) % 4);
+      end
+      count_before = kind == 0 ? mirror_errors_expected : stream_drops_expected;
+      timed_access(0, counter, 32'h0, stream, word, offset, value);
+      counted[offset - SWEEP_LOW] = int'(value) == count_before + 1;
+      if (int'(value) != count_before && int'(value) != count_before + 1)
+        fail($sformatf("status case %s: %s counter reads %0d around one event, expected %0d or %0d",
+                       status_case, name, value, count_before, count_before + 1));
+      if (!counted[offset - SWEEP_LOW] && boundary > SWEEP_HIGH)
+        boundary = offset;
+      else if (counted[offset - SWEEP_LOW] && boundary <= SWEEP_HIGH)
+        fail($sformatf("status case %s: the event at offset %0d was counted before the access, the one at %0d not",
+                       status_case, offset, boundary));
+      clear_flags(MIRROR_ERROR | STREAM_DROP);
+
+      if (kind == 0)
+        mirror_error_word(offset & 7, OP_AGE, stream, word);
+      else
+        word = dropped_word(stream, (offset + 16) % 4);
+      timed_access(1, REG_STATUS, own, stream, word, offset, value);
+      if (kind == 0)
+        mirror_flag_expected = !counted[offset - SWEEP_LOW];
+      else
+        stream_flag_expected = !counted[offset - SWEEP_LOW];
+      expect_status_flags($sformatf("offset %0d, event %s the access", offset,
+                                    counted[offset - SWEEP_LOW] ? "counted before" : "not counted before"));
+      clear_flags(MIRROR_ERROR | STREAM_DROP);
+    end
+    if (boundary <= SWEEP_LOW || boundary > SWEEP_HIGH)
+      fail($sformatf("status case %s: the sweep from offset %0d to %0d does not hold the edge of the count",
+                     status_case, SWEEP_LOW, SWEEP_HIGH));
+    else
+      $display("status case %s: count and clear share an edge at offset %0d", status_case, boundary);
+    coincidence_offset[kind] = boundary;
+    status_case_close();
+
+    status_case_open($sformatf("clear of the other flag at the edge of a %s", name));
+    for (int offset = boundary - 1; offset <= boundary + 1 && boundary <= SWEEP_HIGH; offset++) begin
+      set_flags(kind != 0, kind == 0);
+      if (kind == 0)
+        mirror_error_word(offset & 7, OP_AGE, stream, word);
+      else
+        word = dropped_word(stream, (offset + 16) % 4);
+      timed_access(1, REG_STATUS, other, stream, word, offset, value);
+      if (kind == 0)
+        stream_flag_expected = 0;
+      else
+        mirror_flag_expected = 0;
+      expect_status_flags($sformatf("offset %0d", offset));
+      clear_flags(MIRROR_ERROR | STREAM_DROP);
+    end
+    status_case_close();
+  endtask
+
+  // both flags through reg reset alone, then core reset, and writes of STATUS during the clear
+  task automatic status_resets();
+    logic [31:0] value;
+    status_case_open("reg reset alone");
+    set_flags(1, 1);
+    expect_status_flags("both set");
+    reg_reset(4);
+    expect_status_flags("after reg reset");
+    status_case_close();
+
+    status_case_open("core reset");
+    core_reset(8);
+    if (mirror_flag_expected || stream_flag_expected)
+      fail("the model keeps an error flag through core reset");
+    read_reg(REG_STATUS, value);
+    if (value !== 32'h0)
+      fail($sformatf("status case %s: STATUS reads %h in the clear after core reset, expected 0", status_case, value));
+    status_case_close();
+
+    status_case_open("writes during the clear");
+    write_reg(REG_STATUS, 32'hFFFF_FFFF);
+    read_reg(REG_STATUS, value);
+    if (value !== 32'h0)
+      fail($sformatf("status case %s: STATUS reads %h after a write of ones in the clear, expected 0", status_case,
+                     value));
+    if (edge_now >= release_edge + CLEAR_CYCLES)
+      fail($sformatf("status case %s: the writes ran past the clear", status_case));
+    write_control(2, 1, 0);
+    wait_clear();
+    expect_reg(REG_STATUS, 32'h0000_0001, "STATUS after the clear");
+    set_flags(1, 1);
+    expect_status_flags("both set after the clear");
+    clear_flags(MIRROR_ERROR | STREAM_DROP);
+    expect_status_flags("both cleared after the clear");
+    status_case_close();
+  endtask
+
+  task automatic run_status_flags();
+    drain();
+    lookup_mode = LOOKUP_NONE;
+    clock_repeat_ps = repeat_ps();
+    status_causes();
+    status_clears();
+    status_sweep(0);
+    status_sweep(1);
+    status_resets();
+    lookup_mode = LOOKUP_RANDOM;
+  endtask
+
   task automatic run_registers();
     logic [31:0] value;
     logic [59:0] key;
@@ -2857,6 +3231,8 @@
     read_reg(REG_STATUS, value);
     if (value[0])
       fail("STATUS.CLEAR_DONE set during the clear");
+    if (value[31:1] !== 31'd0)
+      fail($sformatf("STATUS reads %h during the clear after the first core reset, expected 0", value));
     expect_reg(REG_CONTROL, 32'h0, "CONTROL");
     expect_reg(REG_AGING, 32'h00FF_0400, "AGING");
     expect_reg(REG_CMD_KEY_LO, 32'h0, "CMD_KEY_LO");
@@ -2928,6 +3304,10 @@
     if (learn_transfers_total != learns_before)
       fail("learn requests taken after LEARN_EN was cleared");
     write_control(2, 1, 0);
+
+    run_status_flags();
+    traffic(1, 4, 1, 4);
+    wait_cycles(1000);
     final_check(200);
     print_figures(0);
   endtask
diff -ruN a/tb/status_mutants.py b/tb/status_mutants.py
--- a/tb/status_mutants.py	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/status_mutants.py
@@ -0,0 +1,200 @@
+#!/usr/bin/env python3
+"""Mutants of the STATUS error flags in l2t_registers, each built into the testbench and run."""
+import argparse
+import json
+import shlex
+import subprocess
+import sys
+import time
+from pathlib import Path
+
+ROOT = Path(__file__).resolve().parents[1]
+REGISTERS = "rtl/l2t_registers.sv"
+MODELS = ["sim/fakeram_256x128.v", "sim/fakeram7_256x32.v", "sim/ICGx2_ASAP7_75t_L.sv"]
+BENCH = ["tb/arles_l2t_tb_pkg.sv", "tb/arles_l2t_tb.sv"]
+FIRST_RUNS = ["registers", "core_reset", "reg_reset", "bad_words", "full_bucket"]
+RUN_SECONDS = 120
+
+MIRROR_NEXT = "mirror_error <= (|mirror_error_event) | (mirror_error & !(status_write & bridge_wdata[2]));"
+STREAM_NEXT = "stream_drop <= (|stream_drop_event) | (stream_drop & !(status_write & bridge_wdata[3]));"
+STATUS_WRITE = "assign status_write = write & (word_address == ADDRESS_STATUS);"
+STATUS_READ = "ADDRESS_STATUS: read_value = {28'd0, stream_drop, mirror_error, cmd_busy, clear_done};"
+MIRROR_RESET = "mirror_error <= 1'b0;"
+STREAM_RESET = "stream_drop <= 1'b0;"
+
+
+def mutants():
+    """(name, term, text, replacement); the text must stand exactly once in the RTL."""
+    table = []
+
+    def add(name, term, text, replacement):
+        table.append((name, term, text, replacement))
+
+    # set terms
+    for flag, line, event, width in (("mirror", MIRROR_NEXT, "mirror_error_event", 8),
+                                     ("stream", STREAM_NEXT, "stream_drop_event", 4)):
+        add(f"{flag}_set_0", f"{flag} set term stuck at 0", line, line.replace(f"(|{event})", "1'b0"))
+        add(f"{flag}_set_1", f"{flag} set term stuck at 1", line, line.replace(f"(|{event})", "1'b1"))
+        for index in range(width):
+            mask = ((1 << width) - 1) & ~(1 << index)
+            add(f"{flag}_set_without_{index}", f"{flag} set term without {event}[{index}]", line,
+                line.replace(f"(|{event})", f"(|({event} & {width}'h{mask:x}))"))
+
+    # clear terms
+    for flag, line, bit, other in (("mirror", MIRROR_NEXT, 2, 3), ("stream", STREAM_NEXT, 3, 2)):
+        clear = f"(status_write & bridge_wdata[{bit}])"
+        register = "mirror_error" if flag == "mirror" else "stream_drop"
+        event = "mirror_error_event" if flag == "mirror" else "stream_drop_event"
+        add(f"{flag}_clear_0", f"{flag} clear term stuck at 0", line, line.replace(clear, "1'b0"))
+        add(f"{flag}_clear_1", f"{flag} clear term stuck at 1", line, line.replace(clear, "1'b1"))
+        add(f"{flag}_clear_bit_{other}", f"{flag} clear term on write data bit {other}", line,
+            line.replace(f"bridge_wdata[{bit}]", f"bridge_wdata[{other}]"))
+        add(f"{flag}_clear_wins", f"{flag} clear term over the set term at one edge", line,
+            f"{register} <= ((|{event}) | {register}) & !{clear};")
+        add(f"{flag}_hold_0", f"{flag} hold term stuck at 0", line, line.replace(f"({register} & ", "(1'b0 & "))
+
+    # write qualifier and address
+    add("status_write_any_address", "address qualifier stuck at 1", STATUS_WRITE,
+        "assign status_write = write;")
+    add("status_write_not_status", "address compare inverted", STATUS_WRITE,
+        STATUS_WRITE.replace("==", "!="))
+    add("status_write_on_read", "write qualifier taken from any access", STATUS_WRITE,
+        STATUS_WRITE.replace("write &", "access &"))
+    add("status_write_0", "write qualifier stuck at 0", STATUS_WRITE, "assign status_write = 1'b0;")
+    for index in range(14):
+        add(f"status_address_bit_{index}", f"address compare with word address bit {index} inverted", STATUS_WRITE,
+            STATUS_WRITE.replace("ADDRESS_STATUS", f"(ADDRESS_STATUS ^ 14'h{1 << index:x})"))
+
+    # read select
+    for bit, register in ((2, "mirror_error"), (3, "stream_drop")):
+        for value in (0, 1):
+            add(f"read_bit_{bit}_{value}", f"read select of bit {bit} stuck at {value}", STATUS_READ,
+                STATUS_READ.replace(f" {register},", f" 1'b{value},"))
+        add(f"read_bit_{bit}_inverted", f"read select of bit {bit} inverted", STATUS_READ,
+            STATUS_READ.replace(f" {register},", f" !{register},"))
+    add("read_bits_swapped", "read select of bits 3 and 2 swapped", STATUS_READ,
+        STATUS_READ.replace("stream_drop, mirror_error", "mirror_error, stream_drop"))
+
+    # resets
+    for flag, line in (("mirror", MIRROR_RESET), ("stream", STREAM_RESET)):
+        register = line.split()[0]
+        add(f"{flag}_reset_lost", f"{flag} reset lost", line, f"{register} <= {register};")
+        add(f"{flag}_reset_1", f"{flag} reset value 1", line, line.replace("1'b0", "1'b1"))
+    return table
+
+
+# a change that no bench can see, so the check must report it as a survivor
+EQUIVALENT = ("mirror_set_equivalent", "mirror set term written as a compare", MIRROR_NEXT,
+              MIRROR_NEXT.replace("(|mirror_error_event)", "(mirror_error_event != 8'd0)"))
+
+
+def design_runs():
+    design = json.loads((ROOT / "design.json").read_text())
+    runs = [argument[len("+test="):] for argument in design["bench"]["plusargs"] if argument.startswith("+test=")]
+    return design["files"], FIRST_RUNS + [run for run in runs if run not in FIRST_RUNS]
+
+
+def build(verilate, flags, folder, rtl_files):
+    folder.mkdir(parents=True, exist_ok=True)
+    command = (shlex.split(verilate) + shlex.split(flags) + ["--Mdir", str(folder / "obj"), "-o", "arles_l2t_tb"]
+               + [str(ROOT / name) for name in MODELS] + rtl_files + [str(ROOT / name) for name in BENCH])
+    with open(folder / "build.log", "w") as log:
+        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
+    binary = folder / "obj" / "arles_l2t_tb"
+    if status != 0 or not binary.exists():
+        raise RuntimeError(f"build failed in {folder}, see {folder / 'build.log'}")
+    return binary
+
+
+def run(binary, name, folder, seed, period):
+    """None when the run passes, else what caught it."""
+    log_path = folder / f"{name}.log"
+    try:
+        with open(log_path, "w") as log:
+            status = subprocess.run([str(binary), f"+test={name}", f"+seed={seed}", f"+period_ns={period}"], cwd=ROOT,
+                                    stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
+    except subprocess.TimeoutExpired:
+        return f"{name}: no end after {RUN_SECONDS} s"
+    lines = log_path.read_text(errors="replace").splitlines()
+    if "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines) and status == 0:
+        return None
+    first = next((line for line in lines if line.startswith("BENCH ERROR")), None)
+    first = first or next((line for line in lines if "BENCH FAIL" in line), f"exit {status}")
+    return f"{name}: {first}"
+
+
+def judge(binary, runs, folder, seed, period):
+    for name in runs:
+        caught = run(binary, name, folder, seed, period)
+        if caught:
+            return caught
+    return None
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--out", required=True)
+    parser.add_argument("--verilate", required=True, help="the simulator's build command")
+    parser.add_argument("--flags", required=True, help="its options, as the testbench is built")
+    parser.add_argument("--seed", default="1")
+    parser.add_argument("--period-ns", default="0.84")
+    parser.add_argument("--only", nargs="*", help="mutant names")
+    parser.add_argument("--equivalent", action="store_true", help="add a mutant that changes nothing")
+    arguments = parser.parse_args()
+
+    out = Path(arguments.out)
+    source = (ROOT / REGISTERS).read_text()
+    files, runs = design_runs()
+    if REGISTERS not in files:
+        print(f"status mutants: {REGISTERS} is not in design.json")
+        return 1
+    table = mutants() + ([EQUIVALENT] if arguments.equivalent else [])
+    if arguments.only:
+        table = [entry for entry in table if entry[0] in arguments.only]
+    missing = [name for name, _, text, _ in table if source.count(text) != 1]
+    if missing:
+        print(f"status mutants: the RTL does not hold the text of {' '.join(missing)} exactly once")
+        return 1
+
+    start = time.time()
+    try:
+        true_binary = build(arguments.verilate, arguments.flags, out / "true", [str(ROOT / name) for name in files])
+    except RuntimeError as error:
+        print(f"status mutants: {error}")
+        return 1
+    failed = [name for name in runs if run(true_binary, name, out / "true", arguments.seed, arguments.period_ns)]
+    if failed:
+        print(f"status mutants: the true RTL fails {' '.join(failed)}, see {out / 'true'}")
+        return 1
+    print(f"true RTL: {len(runs)} runs passed")
+
+    survivors = []
+    for name, term, text, replacement in table:
+        folder = out / name
+        folder.mkdir(parents=True, exist_ok=True)
+        mutated = folder / "l2t_registers.sv"
+        mutated.write_text(source.replace(text, replacement))
+        rtl = [str(mutated) if file == REGISTERS else str(ROOT / file) for file in files]
+        try:
+            binary = build(arguments.verilate, arguments.flags, folder, rtl)
+        except RuntimeError as error:
+            print(f"status mutants: {error}")
+            return 1
+        caught = judge(binary, runs, folder, arguments.seed, arguments.period_ns)
+        if caught:
+            print(f"{name:28s} {term:58s} caught by {caught[:200]}")
+        else:
+            survivors.append(name)
+            print(f"{name:28s} {term:58s} SURVIVED all {len(runs)} runs")
+
+    caught_count = len(table) - len(survivors)
+    print(f"status mutants: {caught_count} of {len(table)} caught in {time.time() - start:.0f} s")
+    if survivors:
+        print(f"status mutants FAIL: {' '.join(survivors)} survived")
+        return 1
+    print("status mutants PASS")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
