diff -ruN a/rtl/harbory_sre.sv b/rtl/harbory_sre.sv
--- a/rtl/harbory_sre.sv
+++ b/rtl/harbory_sre.sv
@@ -128,6 +128,7 @@
   logic [PORTS-1:0][6:0] skew_level;
   logic [PORTS-1:0] fill_hold;
   logic [PORTS-1:0] format_error;
+  logic [PORTS-1:0] format_error_clear;
   logic [PORTS-1:0] port_busy;
 
   sre_core_config u_core_config (
@@ -148,7 +149,8 @@
     .read_ptr     (read_ptr),
     .skew_level   (skew_level),
     .fill_hold    (fill_hold),
-    .format_error (format_error)
+    .format_error       (format_error),
+    .format_error_clear (format_error_clear)
   );
 
   // FILL WRITER
@@ -292,7 +294,8 @@
       .entry_hold   (entry_hold),
       .entry_vector (entry_vector),
       .entry_ready  (entry_ready),
-      .format_error (format_error[p])
+      .format_error (format_error[p]),
+      .format_error_clear (format_error_clear[p])
     );
 
     sre_skew_buffer u_skew_buffer (
diff -ruN a/rtl/sre_core_config.sv b/rtl/sre_core_config.sv
--- a/rtl/sre_core_config.sv
+++ b/rtl/sre_core_config.sv
@@ -17,7 +17,8 @@
   input  logic [7:0][9:0] read_ptr,
   input  logic [7:0][6:0] skew_level,
   input  logic [7:0]      fill_hold,
-  input  logic [7:0]      format_error
+  input  logic [7:0]      format_error,
+  output logic [7:0]      format_error_clear
 );
 
   localparam int PORTS = 8;
@@ -98,6 +99,10 @@
   assign write_group = cmd_valid && cmd_write && hit_group && group_allowed;
   assign write_ring_start = cmd_valid && cmd_write && hit_ring_start && ring_allowed;
 
+  // The clear goes straight to the flag of each port, which applies it in
+  // this cycle unless a delta-0 record is parsed there at the same time.
+  assign format_error_clear = {PORTS{cmd_valid && cmd_write && hit_format_error}} & cmd_wdata[7:0];
+
   // The restart pulse and pointer leave from flops one cycle after the write,
   // because they are broadcast to every port slice.
   always_ff @(posedge clk) begin
@@ -132,7 +137,8 @@
   // RESPONSE
   always_comb begin
     if (cmd_write) begin
-      cmd_ok = hit_start || hit_stop || (hit_group && group_allowed) || (hit_ring_start && ring_allowed);
+      cmd_ok = hit_start || hit_stop || (hit_group && group_allowed) || hit_format_error ||
+               (hit_ring_start && ring_allowed);
     end else begin
       cmd_ok = hit_run || hit_start || hit_stop || hit_group || hit_fill_hold ||
                hit_format_error || hit_ring_start || hit_ring_status;
diff -ruN a/rtl/sre_decompressor.sv b/rtl/sre_decompressor.sv
--- a/rtl/sre_decompressor.sv
+++ b/rtl/sre_decompressor.sv
@@ -11,7 +11,8 @@
   output logic [3:0]  entry_hold,
   output logic [63:0] entry_vector,
   input  logic        entry_ready,
-  output logic        format_error
+  output logic        format_error,
+  input  logic        format_error_clear
 );
 
   localparam int WINDOW_BYTES = 24;
@@ -156,6 +157,8 @@
       format_error <= 1'b0;
     end else if (parse && delta_zero) begin
       format_error <= 1'b1;
+    end else if (format_error_clear) begin
+      format_error <= 1'b0;
     end
   end
 
diff -ruN a/rtl/sre_regs.sv b/rtl/sre_regs.sv
--- a/rtl/sre_regs.sv
+++ b/rtl/sre_regs.sv
@@ -23,7 +23,7 @@
   input  logic [31:0] done_rdata
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5352_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h5352_0102;
 
   localparam logic [1:0] WORD_SCRATCH = 2'd1;
   localparam logic [1:0] WORD_LINK    = 2'd2;
diff -ruN a/tb/harbory_sre_tb.sv b/tb/harbory_sre_tb.sv
--- a/tb/harbory_sre_tb.sv
+++ b/tb/harbory_sre_tb.sv
@@ -128,6 +128,8 @@
   bit     ahb_idle_check = 1'b0;
   bit     ahb_busy = 1'b0;
   int     core_commands;      // core-side commands issued since the fabric reset
+  int     flag_open_bits = 0; // FORMAT_ERROR bits read while the model left them open
+  int     flag_open_set = 0;
 
   assign hready = ahb_other_phase ? ahb_other_ready : hreadyout;
 
@@ -558,6 +560,10 @@
         restart_old_vector[port] = port_model[port].replay_vector;
         restart_relax[port] = 1'b1;
       end
+      REG_FORMAT_ERROR:
+        for (int member = 0; member < NUM_PORTS; member++)
+          if (transfer.wdata[member])
+            port_model[member].clear_begin();
       default: ;
     endcase
   endfunction
@@ -581,6 +587,10 @@
         restart_relax[port] = 1'b0;
         restart_relax_until[port] = cycle + 8;
       end
+      REG_FORMAT_ERROR:
+        for (int member = 0; member < NUM_PORTS; member++)
+          if (transfer.wdata[member])
+            port_model[member].clear_end();
       default: ;
     endcase
   endfunction
@@ -759,11 +769,22 @@
                        what, port, status_write_pointer(status), newest, taken_ns));
   endtask
 
+  // A bit that must be set is taken before the read starts, and a bit that
+  // may be set after it ends, because records move on while it crosses.
   task automatic expect_format_error(logic [7:0] ports, input string what);
-    logic [7:0] expected;
+    logic [7:0]  must;
+    logic [7:0]  may;
+    logic [31:0] value;
     for (int port = 0; port < NUM_PORTS; port++)
-      expected[port] = port_model[port].format_error_replayed;
-    reg_expect(ADDR_FORMAT_ERROR, {24'h0, expected}, what, {24'h0, ports});
+      must[port] = port_model[port].format_error_must;
+    reg_read(ADDR_FORMAT_ERROR, value, what);
+    for (int port = 0; port < NUM_PORTS; port++)
+      may[port] = port_model[port].format_error_may;
+    flag_open_bits += $countones(may & ~must & ports);
+    flag_open_set += $countones(may & ~must & ports & value[7:0]);
+    if ((must & ~value[7:0] & ports) != 8'h00 || (value[7:0] & ~may & ports) != 8'h00)
+      report($sformatf("%s: FORMAT_ERROR reads %02h, expected set %02h and at most %02h (ports %02h)",
+                       what, value[7:0], must & ports, may & ports, ports));
   endtask
 
   function automatic void reset_scoreboard();
@@ -1935,6 +1956,209 @@
     check_drained(8'hff, "groups");
   endtask
 
+  // Holds FORMAT_ERROR to a value that the model must know exactly too.
+  task automatic expect_flags(logic [7:0] expected, input string what);
+    for (int port = 0; port < NUM_PORTS; port++)
+      if (port_model[port].format_error_must != expected[port] ||
+          port_model[port].format_error_may != expected[port])
+        report($sformatf("%s: the model leaves port %0d's FORMAT_ERROR bit open or at %0b", what, port,
+                         !expected[port]));
+    reg_expect(ADDR_FORMAT_ERROR, {24'h0, expected}, what, 32'h0000_00ff);
+  endtask
+
+  task automatic run_format_clear();
+    sre_log logs[NUM_PORTS];
+    beat_t beats[$];
+    ahb_transfer_t transfers[$];
+
+    reg_expect(ADDR_ID, 32'h5352_0102, "ID of release 1.2");
+
+    // Every port replays a delta-0 record, ports 0 to 3 two of them.
+    foreach (logs[port]) begin
+      logs[port] = new();
+      add_light_records(logs[port], $urandom_range(12, 2));
+      logs[port].add_random_record(0, $urandom_range(3));
+      if (port < 4) begin
+        add_light_records(logs[port], 3);
+        logs[port].add_record(0, 8'h00, '0);
+      end
+      while (logs[port].total_cycles < 100)
+        add_light_records(logs[port], 1);
+      logs[port].finish(120);
+    end
+    plan_logs(logs, 8'hff);
+    order_round_robin(logs, 8'hff, beats);
+    queue_beats(beats);
+    dma_enable = 1'b1;
+    start_groups(8'h01);
+    wait_replayed(8'hff, 3000, "delta-0 records");
+    check_drained(8'hff, "delta-0 records");
+    expect_flags(8'hff, "after delta-0 records");
+
+    // Bits written as 0 and bits 31:8 leave the flags alone.
+    reg_write(ADDR_FORMAT_ERROR, 32'hFFFF_FF00, "FORMAT_ERROR bits 31:8");
+    expect_flags(8'hff, "after a write of bits 31:8");
+    reg_write(ADDR_FORMAT_ERROR, 32'h0000_0081, "FORMAT_ERROR ports 0 and 7");
+    expect_flags(8'h7e, "after a clear of ports 0 and 7");
+    reg_write(ADDR_FORMAT_ERROR, {24'($urandom()), 8'h14}, "FORMAT_ERROR ports 2 and 4");
+    expect_flags(8'h6a, "after a clear of ports 2 and 4");
+
+    // A clear and a read back to back, then a clear of a flag already clear.
+    transfers.push_back(ahb_write(ADDR_FORMAT_ERROR, 32'h0000_0002));
+    transfers.push_back(ahb_read(ADDR_FORMAT_ERROR));
+    ahb_call(transfers, "FORMAT_ERROR clear and read");
+    if (transfers[1].rdata[7:0] !== 8'h68)
+      report($sformatf("FORMAT_ERROR reads %02h right after a clear of port 1, expected 68",
+                       transfers[1].rdata[7:0]));
+    reg_write(ADDR_FORMAT_ERROR, 32'h0000_0001, "FORMAT_ERROR port 0 again");
+    expect_flags(8'h68, "after a clear of a clear flag");
+
+    // A restart clears its port's flag and no other.
+    stop_groups(8'h01);
+    restart_port(5, 64);
+    restart_port(0, 128);
+    expect_flags(8'h48, "after restarts of ports 5 and 0");
+
+    // Records whose beats follow the OKAY set the flags again. No other
+    // command comes between the clear and the read.
+    start_groups(8'h01);
+    reg_write(ADDR_FORMAT_ERROR, 32'h0000_00FF, "FORMAT_ERROR all ports");
+    foreach (logs[port]) begin
+      logs[port] = new();
+      add_light_records(logs[port], $urandom_range(10, 1));
+      if (port inside {0, 2, 5})
+        logs[port].add_random_record(0, $urandom_range(8));
+      while (logs[port].total_cycles < 80)
+        add_light_records(logs[port], 1);
+      logs[port].finish(100);
+    end
+    plan_logs(logs, 8'hff);
+    beats.delete();
+    order_round_robin(logs, 8'hff, beats);
+    queue_beats(beats);
+    wait_replayed(8'hff, 3000, "delta-0 records after the clear");
+    expect_flags(8'h25, "after delta-0 records sent after the clear");
+    check_drained(8'hff, "delta-0 records after the clear");
+
+    // A core reset clears every flag, and a clear in reset is refused.
+    ahb_idle_wait();
+    dma_enable = 1'b0;
+    @(posedge core_clk);
+    #(period_ns * 0.4 * 1ns);
+    core_rst_n = 1'b0;
+    register_model.core_ready = 1'b0;
+    wait_cycles(24);
+    reg_write(ADDR_FORMAT_ERROR, 32'h0000_00FF, "FORMAT_ERROR in core reset");
+    @(posedge core_clk);
+    #(period_ns * 0.4 * 1ns);
+    core_rst_n = 1'b1;
+    reset_scoreboard();
+    wait_core_ready();
+    expect_flags(8'h00, "after a core reset");
+  endtask
+
+  task automatic run_format_clear_running();
+    sre_log logs[NUM_PORTS];
+    beat_t beats[$];
+    logic [2:0] groups[NUM_PORTS];
+    longint start[NUM_PORTS];
+    longint deadline;
+    longint moved;
+
+    // Two groups of four, one delta-0 record early in each log.
+    foreach (groups[port])
+      groups[port] = (port < 4) ? 3'd0 : 3'd1;
+    set_groups(groups);
+    foreach (logs[port]) begin
+      logs[port] = new();
+      add_light_records(logs[port], $urandom_range(6, 1));
+      logs[port].add_random_record(0, $urandom_range(2));
+      while (logs[port].total_cycles < 1400)
+        add_light_records(logs[port], 1);
+      logs[port].finish(1500);
+      start[port] = 0;
+    end
+    plan_logs(logs, 8'hff);
+    order_need(logs, 8'hff, start, beats);
+    queue_beats(beats);
+    for (int port = 0; port < NUM_PORTS; port++)
+      ready_percent[port] = 90;
+    ready_force = 8'h00;
+    dma_enable = 1'b1;
+    start_groups(8'h03);
+
+    // A record replayed before the write starts is cleared while its group
+    // runs, and replay goes on through the write.
+    deadline = cycle + 4000;
+    forever begin
+      bit all_set;
+      all_set = 1'b1;
+      for (int port = 0; port < NUM_PORTS; port++)
+        if (!port_model[port].format_error_must)
+          all_set = 1'b0;
+      if (all_set)
+        break;
+      if (cycle > deadline) begin
+        report("running groups: the delta-0 records were not replayed");
+        finish_bench();
+      end
+      wait_cycles(4);
+    end
+    moved = 0;
+    for (int port = 0; port < NUM_PORTS; port++)
+      moved -= port_model[port].vectors_replayed;
+    reg_write(ADDR_FORMAT_ERROR, {24'($urandom()), 8'hFF}, "FORMAT_ERROR while running");
+    for (int port = 0; port < NUM_PORTS; port++)
+      moved += port_model[port].vectors_replayed;
+    $display("INFO %0d vectors replayed during the clear", moved);
+    if (moved == 0)
+      report("running groups: no vector replayed during the clear");
+    expect_flags(8'h00, "after a clear while running");
+    reg_expect(ADDR_RUN, 32'h0000_0003, "RUN after a clear");
+
+    // Beats sent after the OKAY set the flags again while the groups run. No
+    // other command comes between the clear and the read.
+    reg_write(ADDR_FORMAT_ERROR, 32'h0000_00FF, "FORMAT_ERROR of clear flags");
+    foreach (logs[port]) begin
+      logs[port] = new();
+      add_light_records(logs[port], $urandom_range(30, 1));
+      if (port inside {1, 2, 4, 7})
+        logs[port].add_random_record(0, $urandom_range(2));
+      while (logs[port].total_cycles < 300)
+        add_light_records(logs[port], 1);
+      logs[port].finish(400);
+    end
+    plan_logs(logs, 8'hff);
+    beats.delete();
+    order_need(logs, 8'hff, start, beats);
+    queue_beats(beats);
+    wait_replayed(8'hff, 8000, "delta-0 records after a clear while running");
+    expect_flags(8'h96, "after delta-0 records sent after a clear while running");
+
+    // Clears with records in the ring and the skew buffer: the model leaves
+    // the bits of those records open.
+    foreach (logs[port])
+      logs[port] = format_error_log(1500, 6);
+    plan_logs(logs, 8'hff);
+    beats.delete();
+    order_need(logs, 8'hff, start, beats);
+    queue_beats(beats);
+    repeat (10) begin
+      wait_cycles($urandom_range(120, 10));
+      reg_write(ADDR_FORMAT_ERROR, $urandom(), "FORMAT_ERROR with records in flight");
+      expect_format_error(8'hff, "FORMAT_ERROR with records in flight");
+    end
+    wait_replayed(8'hff, 12000, "records in flight");
+    ready_force = 8'hff;
+    check_drained(8'hff, "records in flight");
+    expect_format_error(8'hff, "after records in flight");
+    $display("INFO %0d FORMAT_ERROR bits read while open, %0d of them set", flag_open_bits, flag_open_set);
+
+    // Every record was replayed before this write.
+    reg_write(ADDR_FORMAT_ERROR, 32'h0000_00FF, "FORMAT_ERROR after the drain");
+    expect_flags(8'h00, "after a clear behind every record");
+  endtask
+
   task automatic end_test();
     wait_cycles(20);
     $display("INFO %0d core cycles, %0d fill beats", cycle, fill_transfers);
@@ -2093,7 +2317,23 @@
 
   initial begin
     wait (test_go);
-    if (!(test_name inside {"workload", "incompressible", "latency", "adversarial_fill", "starved_port", "fill_hold", "ring_format", "ahb_config", "core_reset", "fabric_reset", "groups"})) begin
+    if (test_name == "format_clear") begin
+      run_format_clear();
+      end_test();
+    end
+  end
+
+  initial begin
+    wait (test_go);
+    if (test_name == "format_clear_running") begin
+      run_format_clear_running();
+      end_test();
+    end
+  end
+
+  initial begin
+    wait (test_go);
+    if (!(test_name inside {"workload", "incompressible", "latency", "adversarial_fill", "starved_port", "fill_hold", "ring_format", "ahb_config", "core_reset", "fabric_reset", "groups", "format_clear", "format_clear_running"})) begin
       report($sformatf("unknown test %s", test_name));
       finish_bench();
     end
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -17,6 +17,8 @@
   "+test=core_reset +writes=even +seed=19"
   "+test=fabric_reset +seed=23"
   "+test=groups +seed=29"
+  "+test=format_clear +seed=31"
+  "+test=format_clear_running +seed=37"
 )
 
 # BUILD
diff -ruN a/tb/sre_ref_model.sv b/tb/sre_ref_model.sv
--- a/tb/sre_ref_model.sv
+++ b/tb/sre_ref_model.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] ADDR_FORMAT_ERROR = 12'h114;
   localparam logic [11:0] ADDR_RING_START = 12'h180;
   localparam logic [11:0] ADDR_RING_STATUS = 12'h1C0;
-  localparam logic [31:0] ID_VALUE = 32'h5352_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5352_0102;
 
   localparam logic [1:0] HTRANS_IDLE = 2'b00;
   localparam logic [1:0] HTRANS_BUSY = 2'b01;
@@ -187,11 +187,17 @@
 
   // RECORD DECODING
 
+  // The FORMAT_ERROR bit of a port is known only within bounds. A delta-0
+  // record is parsed at some time between its last beat and its replay, and a
+  // clear lands somewhere inside its AHB write, so each record is judged by
+  // the clears that started after its first beat arrived.
   class sre_port_model;
     byte unsigned stream[$];          // bytes received, not yet parsed
+    int unsigned  stream_epoch[$];    // clears completed before each byte arrived
     int unsigned  record_wait[$];
     logic [63:0]  record_vector[$];
     bit           record_error[$];
+    int unsigned  record_epoch[$];    // clears completed before the record's first byte
     logic [63:0]  parse_vector;
     logic [63:0]  replay_vector;
     bit           record_active;
@@ -200,8 +206,11 @@
     longint       vectors_pending;    // from complete records, not yet replayed
     longint       vectors_replayed;
     longint       beats_received;
-    bit           format_error_parsed;
-    bit           format_error_replayed;
+    bit           format_error_must;  // the bit reads 1
+    bit           format_error_may;   // the bit may read 1
+    int unsigned  clears_started;
+    int unsigned  clears_done;
+    bit           replayed_in_clear;  // a delta-0 record replayed while a clear was open
 
     function new();
       restart();
@@ -209,9 +218,11 @@
 
     function void restart();
       stream.delete();
+      stream_epoch.delete();
       record_wait.delete();
       record_vector.delete();
       record_error.delete();
+      record_epoch.delete();
       parse_vector = '0;
       replay_vector = '0;
       record_active = 1'b0;
@@ -220,13 +231,18 @@
       vectors_pending = 0;
       vectors_replayed = 0;
       beats_received = 0;
-      format_error_parsed = 1'b0;
-      format_error_replayed = 1'b0;
+      format_error_must = 1'b0;
+      format_error_may = 1'b0;
+      clears_started = 0;
+      clears_done = 0;
+      replayed_in_clear = 1'b0;
     endfunction
 
     function void push_beat(logic [127:0] beat);
-      for (int position = 0; position < BEAT_BYTES; position++)
+      for (int position = 0; position < BEAT_BYTES; position++) begin
         stream.push_back(beat[8*position +: 8]);
+        stream_epoch.push_back(clears_done);
+      end
       beats_received++;
       parse();
     endfunction
@@ -252,13 +268,16 @@
             vector[8*lane +: 8] = stream[position];
             position++;
           end
-        for (int count = 0; count < length; count++)
+        record_epoch.push_back(stream_epoch[0]);
+        for (int count = 0; count < length; count++) begin
           void'(stream.pop_front());
+          void'(stream_epoch.pop_front());
+        end
         record_wait.push_back((delta == 0) ? 0 : delta - 1);
         record_vector.push_back(vector);
         record_error.push_back(delta == 0);
         if (delta == 0)
-          format_error_parsed = 1'b1;
+          format_error_may = 1'b1;
         vectors_pending += (delta == 0) ? 1 : delta;
         parse_vector = vector;
       end
@@ -266,14 +285,21 @@
 
     function bit next_vector(output logic [63:0] vector);
       if (!record_active) begin
+        int unsigned epoch;
         if (record_wait.size() == 0) begin
           vector = replay_vector;
           return 1'b0;
         end
         wait_left = record_wait.pop_front();
         active_vector = record_vector.pop_front();
-        if (record_error.pop_front())
-          format_error_replayed = 1'b1;
+        epoch = record_epoch.pop_front();
+        if (record_error.pop_front()) begin
+          format_error_may = 1'b1;
+          if (epoch == clears_started)
+            format_error_must = 1'b1;
+          if (clears_started != clears_done)
+            replayed_in_clear = 1'b1;
+        end
         record_active = 1'b1;
       end
       if (wait_left > 0)
@@ -287,6 +313,27 @@
       vectors_replayed++;
       return 1'b1;
     endfunction
+
+    // FORMAT_ERROR write with this port's bit at 1, from before the transfer
+    // starts to after its OKAY.
+    function void clear_begin();
+      if (clears_started == clears_done)
+        replayed_in_clear = 1'b0;
+      clears_started++;
+    endfunction
+
+    // Records replayed before the write started are cleared. A record still in
+    // the ring or the skew buffer, or replayed during the write, may have been
+    // parsed on either side of the clear.
+    function void clear_end();
+      if (clears_done != clears_started)
+        clears_done++;
+      format_error_must = 1'b0;
+      format_error_may = replayed_in_clear;
+      foreach (record_error[index])
+        if (record_error[index])
+          format_error_may = 1'b1;
+    endfunction
   endclass
 
   // GROUP RELEASE
@@ -406,7 +453,7 @@
     endfunction
 
     static function bit read_only(register_e kind);
-      return kind inside {REG_ID, REG_LINK, REG_RUN, REG_FILL_HOLD, REG_FORMAT_ERROR, REG_RING_STATUS};
+      return kind inside {REG_ID, REG_LINK, REG_RUN, REG_FILL_HOLD, REG_RING_STATUS};
     endfunction
 
     // Outcome of one transfer. A write that is applied changes the model.
@@ -471,6 +518,8 @@
               applied = 1'b1;
             end
           end
+          REG_FORMAT_ERROR:
+            applied = 1'b1;
           default: ;
         endcase
         return;
diff -ruN a/tb/sre_stimulus.sv b/tb/sre_stimulus.sv
--- a/tb/sre_stimulus.sv
+++ b/tb/sre_stimulus.sv
@@ -96,6 +96,20 @@
     return log;
   endfunction
 
+  // Light records, with a delta-0 record in place of about percent of them.
+  function automatic sre_log format_error_log(longint vectors, int percent);
+    sre_log log;
+    log = new();
+    while (log.total_cycles < vectors - 40) begin
+      if (int'($urandom_range(99)) < percent)
+        log.add_random_record(0, $urandom_range(2));
+      else
+        add_light_records(log, 1);
+    end
+    log.finish(vectors);
+    return log;
+  endfunction
+
   function automatic sre_log incompressible_log(int records);
     sre_log log;
     log = new();
diff -ruN a/tb/unit/run_unit.sh b/tb/unit/run_unit.sh
--- a/tb/unit/run_unit.sh
+++ b/tb/unit/run_unit.sh
@@ -0,0 +1,44 @@
+#!/bin/bash
+set -u
+cd "$(dirname "$0")/../.."
+
+rtl=${UNIT_RTL:-rtl}
+build=${UNIT_BUILD:-/var/cache/harbory_sre/unit}
+cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
+benches=("$@")
+if [ ${#benches[@]} -eq 0 ]; then
+  benches=(sre_decompressor_tb sre_port_tb sre_regs_tb sre_xbar_tb)
+fi
+
+failed=()
+for bench in "${benches[@]}"; do
+  mkdir -p "$build/$bench"
+  log="$build/$bench/run.log"
+
+  # BUILD
+  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module "$bench" --Mdir "$build/$bench/obj" -o "$bench" \
+      "$rtl"/*.sv tb/models/*.sv -v "$cells" "tb/unit/$bench.sv" > "$build/$bench/build.log" 2>&1; then
+    grep -E '%Error' "$build/$bench/build.log" | head -n 10
+    echo "$bench: build failed, see $build/$bench/build.log"
+    failed+=("$bench")
+    continue
+  fi
+
+  # RUN
+  timeout 600 "$build/$bench/obj/$bench" > "$log" 2>&1
+  status=$?
+  if [ $status -eq 0 ] && grep -q '^UNIT PASS' "$log" && ! grep -qE '%Error|UNIT FAIL' "$log"; then
+    echo "$bench: pass"
+  else
+    grep -E '%Error|UNIT FAIL' "$log" | head -n 5
+    echo "$bench: fail (exit $status), see $log"
+    failed+=("$bench")
+  fi
+done
+
+if [ ${#failed[@]} -eq 0 ]; then
+  echo "UNIT PASS ${#benches[@]} of ${#benches[@]} benches"
+else
+  echo "UNIT FAIL ${failed[*]}"
+  exit 1
+fi
diff -ruN a/tb/unit/sre_decompressor_tb.sv b/tb/unit/sre_decompressor_tb.sv
--- a/tb/unit/sre_decompressor_tb.sv
+++ b/tb/unit/sre_decompressor_tb.sv
@@ -23,6 +23,7 @@
   logic [63:0] entry_vector;
   logic        entry_ready = 1'b0;
   logic        format_error;
+  logic        format_error_clear = 1'b0;
 
   sre_decompressor dut (
     .clk          (clk),
@@ -36,7 +37,8 @@
     .entry_hold   (entry_hold),
     .entry_vector (entry_vector),
     .entry_ready  (entry_ready),
-    .format_error (format_error)
+    .format_error       (format_error),
+    .format_error_clear (format_error_clear)
   );
 
   // RECORD MODEL
@@ -63,6 +65,7 @@
   longint      bytes_popped = 0;
   longint      zero_delta_end = -1;  // stream offset after the first delta-0 record
   bit          zero_delta_pushed = 1'b0;
+  bit          clear_driven = 1'b0;  // the flag no longer follows the records alone
 
   longint      delta_hits [5];       // deltas 0, 1, 16, 17, 65535
   bit          mask_hits [256];
@@ -155,6 +158,7 @@
     bytes_popped      = 0;
     zero_delta_end    = -1;
     zero_delta_pushed = 1'b0;
+    clear_driven      = 1'b0;
   endfunction
 
   // CYCLE DRIVER AND CHECKS
@@ -169,6 +173,10 @@
   longint      entries_taken = 0;
   longint      replay_cycles = 0;
 
+  bit          clear_at [longint];   // cycles that drive format_error_clear
+  bit          restart_at [longint];
+  bit          flag_seen [longint];  // format_error in each cycle
+
   bit          reset_done = 1'b0;  // outputs are defined after the first reset edge
   bit          last_stall = 1'b0;
   bit          last_clear = 1'b0;
@@ -211,7 +219,7 @@
     if (want.due >= 0 && cycle != want.due) begin
       fail($sformatf("entry taken in cycle %0d, due in cycle %0d", cycle, want.due));
     end
-    if (want.error_flag && format_error !== 1'b1) begin
+    if (want.error_flag && !clear_driven && format_error !== 1'b1) begin
       fail("format_error low at the entry of a delta-0 record");
     end
     replay(shown_vector, longint'(entry_hold));
@@ -246,8 +254,10 @@
 
     @(negedge clk);
     rst          = rst_next;
-    restart      = restart_next;
+    restart      = restart_next || restart_at.exists(cycle);
     restart_next = 1'b0;
+    format_error_clear = clear_at.exists(cycle);
+    if (format_error_clear) clear_driven = 1'b1;
     offer        = !rst && words.size() > 0 && $urandom_range(99) < valid_percent;
     rb_valid     = offer;
     rb_data      = offer ? words[0] : random_values();
@@ -255,6 +265,7 @@
 
     #440;
     if (reset_done) check_outputs();
+    flag_seen[cycle] = format_error;
 
     if (rb_valid && rb_pop) begin
       void'(words.pop_front());
@@ -421,6 +432,101 @@
     close_case();
   endtask
 
+  // FORMAT ERROR CLEAR
+  // Each case starts in the first cycle after a restart, so its delta-0 record
+  // is parsed in the same cycle of every case. Offsets count from that start.
+  task automatic flag_records();
+    open_case();
+    add_timed(16'd1, 8'h03);
+    add_timed(16'd0, 8'h81);
+    add_timed(16'd2, 8'h10);
+    add_timed(16'd1, 8'h00);
+  endtask
+
+  task automatic flag_case(input int clears[$], output longint base);
+    base = cycle + 1;
+    foreach (clears[index]) clear_at[base + clears[index]] = 1'b1;
+    restart_next = 1'b1;
+    run_cycle();
+    flag_records();
+    close_case();
+  endtask
+
+  // The flag is high from offset high_from up to offset low_from, and low
+  // elsewhere up to the current cycle; -1 stands for never.
+  task automatic expect_flag(longint base, int high_from, int low_from, string what);
+    for (longint at = base; at < cycle; at++) begin
+      bit high;
+      high = high_from >= 0 && at - base >= high_from && (low_from < 0 || at - base < low_from);
+      if (flag_seen[at] !== high) begin
+        fail($sformatf("%s: format_error %b at offset %0d, expected %b", what, flag_seen[at], at - base,
+                       high));
+        return;
+      end
+    end
+  endtask
+
+  task automatic clear_cases();
+    int     none[$];
+    int     clears[$];
+    longint base;
+    int     rise;
+
+    valid_percent = 100;
+    ready_percent = 100;
+
+    // no clear: the offset at which the parse has set the flag
+    flag_case(none, base);
+    rise = -1;
+    for (longint at = cycle - 1; at >= base; at--) begin
+      if (flag_seen[at]) rise = int'(at - base);
+    end
+    if (rise < 1) begin
+      fail("the delta-0 record did not set format_error");
+      return;
+    end
+    expect_flag(base, rise, -1, "no clear");
+    $display("format_error rises %0d cycles into the flag case", rise);
+
+    // the clear in the parse cycle: set wins
+    flag_case('{rise - 1}, base);
+    expect_flag(base, rise, -1, "clear in the parse cycle");
+    flag_case('{rise - 3, rise - 2, rise - 1}, base);
+    expect_flag(base, rise, -1, "clear up to the parse cycle");
+
+    // a clear after the parse, and a clear of a clear flag
+    flag_case('{rise + 2}, base);
+    expect_flag(base, rise, rise + 3, "clear after the parse");
+    flag_case('{rise, rise + 4, rise + 6}, base);
+    expect_flag(base, rise, rise + 1, "clear in the cycle after the parse");
+
+    // clears with no flag set, in every cycle before the parse
+    clears.delete();
+    for (int offset = 0; offset < rise - 1; offset++) clears.push_back(offset);
+    flag_case(clears, base);
+    expect_flag(base, rise, -1, "clears before the parse");
+
+    // a clear in the cycle of the restart that opens the case, with the flag set
+    if (flag_seen[cycle - 1] !== 1'b1) fail("format_error low before the restart with a clear");
+    flag_case('{-1}, base);
+    expect_flag(base, rise, -1, "clear with a restart");
+
+    // a restart in the parse cycle wins over the set
+    restart_next = 1'b1;
+    run_cycle();
+    base = cycle;
+    restart_at[base + rise - 1] = 1'b1;
+    flag_records();
+    repeat (rise + 4) run_cycle();
+    drain(100);
+    expect_flag(base, -1, -1, "restart in the parse cycle");
+
+    restart_next = 1'b1;
+    run_cycle();
+    clear_at.delete();
+    restart_at.delete();
+  endtask
+
   // THROUGHPUT
   task automatic incompressible_rate();
     int records;
@@ -485,6 +591,7 @@
     repeat (2) run_cycle();
 
     timing_cases();
+    clear_cases();
     incompressible_rate();
     record_rate();
 
diff -ruN a/tb/unit/sre_regs_tb.sv b/tb/unit/sre_regs_tb.sv
--- a/tb/unit/sre_regs_tb.sv
+++ b/tb/unit/sre_regs_tb.sv
@@ -36,7 +36,7 @@
   end
 
   // REGISTER MAP
-  localparam logic [31:0] BLOCK_ID = 32'h5352_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h5352_0102;
 
   localparam logic [11:0] ADDR_ID           = 12'h000;
   localparam logic [11:0] ADDR_SCRATCH      = 12'h004;
@@ -154,6 +154,7 @@
   logic [7:0][6:0] skew_level;
   logic [7:0]      fill_hold;
   logic [7:0]      format_error;
+  logic [7:0]      format_error_clear;
 
   sre_core_config u_core_config (
     .clk          (core_clk),
@@ -172,8 +173,9 @@
     .write_ptr    (write_ptr),
     .read_ptr     (read_ptr),
     .skew_level   (skew_level),
-    .fill_hold    (fill_hold),
-    .format_error (format_error)
+    .fill_hold          (fill_hold),
+    .format_error       (format_error),
+    .format_error_clear (format_error_clear)
   );
 
   // PORT STATUS STAND-INS
@@ -224,6 +226,8 @@
   logic [7:0]      restart_due = '0;
   logic [9:0]      restart_ptr_due = '0;
   int              restart_count = 0;
+  logic [7:0]      clear_due;
+  int              clears_seen = 0;
 
   function automatic void model_response(input logic write, input logic [7:0] word,
                                          input logic [31:0] wdata,
@@ -252,7 +256,7 @@
       ok = !write;
       rdata[7:0] = fill_hold;
     end else if (word == ADDR_FORMAT_ERROR[9:2]) begin
-      ok = !write;
+      ok = 1'b1;
       rdata[7:0] = format_error;
     end else if (word[7:3] == ADDR_RING_START[9:5]) begin
       ok = !write || (!model_run[model_group[port]] && !port_busy[port] && !restart[port]);
@@ -336,6 +340,14 @@
     if (core_reset_seen && $isunknown({cmd_valid, group_run, port_group, restart})) begin
       fail("core-side control output unknown after reset");
     end
+    clear_due = '0;
+    if (core_reset_seen && !core_rst && cmd_valid && cmd_write && cmd_addr == ADDR_FORMAT_ERROR[9:2]) begin
+      clear_due = cmd_wdata[7:0];
+      clears_seen++;
+    end
+    if (core_reset_seen && format_error_clear !== clear_due) begin
+      fail($sformatf("format_error_clear is %h, expected %h", format_error_clear, clear_due));
+    end
     core_reset_seen = core_reset_seen || core_rst === 1'b1;
     restart_due = '0;
 
@@ -972,7 +984,6 @@
     // read-only registers refuse writes, unmapped core-side words answer ERROR
     write_reg(ADDR_RUN, 32'h0000_00FF, ERROR);
     write_reg(ADDR_FILL_HOLD, 32'h0000_00FF, ERROR);
-    write_reg(ADDR_FORMAT_ERROR, 32'h0000_00FF, ERROR);
     write_reg(ADDR_RING_STATUS + 12'd12, 32'h0000_00FF, ERROR);
     read_reg(ADDR_RUN, 32'd0);
     check_access(access(1'b0, 12'h118, '0, ERROR));
@@ -982,6 +993,15 @@
     check_access(access(1'b1, 12'h1BC, 32'h1, ERROR));
     check_access(access(1'b0, 12'h1E0, '0, ERROR));
     check_access(access(1'b0, 12'h1FC, '0, ERROR));
+
+    // FORMAT_ERROR takes writes, and bits 31:8 reach no flag
+    write_reg(ADDR_FORMAT_ERROR, 32'h0000_00FF, OKAY);
+    write_reg(ADDR_FORMAT_ERROR, 32'hA5A5_A55A, OKAY);
+    write_reg(ADDR_FORMAT_ERROR, 32'hFFFF_FF00, OKAY);
+    read_reg(ADDR_FORMAT_ERROR, {24'd0, format_error});
+    if (clears_seen != 3) begin
+      fail($sformatf("%0d FORMAT_ERROR clears seen, expected 3", clears_seen));
+    end
     if (restart_count != 5) begin
       fail($sformatf("%0d restarts seen, expected 5", restart_count));
     end
