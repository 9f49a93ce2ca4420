diff -ruN a/rtl/sre_core_config.sv b/rtl/sre_core_config.sv
--- a/rtl/sre_core_config.sv
+++ b/rtl/sre_core_config.sv
@@ -150,6 +150,6 @@
                      ({32{hit_fill_hold}} & {24'd0, fill_hold}) |
                      ({32{hit_format_error}} & {24'd0, format_error}) |
                      ({32{hit_ring_start}} & {23'd0, ring_start[port], 1'b0}) |
-                     ({32{hit_ring_status}} & {5'd0, skew_level[port], read_ptr[port], write_ptr[port]});
+                     ({32{hit_ring_status}} & {4'd0, format_error[port], skew_level[port], read_ptr[port], write_ptr[port]});
 
 endmodule
diff -ruN a/rtl/sre_regs.sv b/rtl/sre_regs.sv
--- a/rtl/sre_regs.sv
+++ b/rtl/sre_regs.sv
@@ -23,7 +23,7 @@
   input  logic [31:0] done_rdata
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5352_0102;
+  localparam logic [31:0] BLOCK_ID = 32'h5352_0103;
 
   localparam logic [1:0] WORD_SCRATCH = 2'd1;
   localparam logic [1:0] WORD_LINK    = 2'd2;
diff -ruN a/tb/harbory_sre_tb.sv b/tb/harbory_sre_tb.sv
--- a/tb/harbory_sre_tb.sv
+++ b/tb/harbory_sre_tb.sv
@@ -130,6 +130,8 @@
   int     core_commands;      // core-side commands issued since the fabric reset
   int     flag_open_bits = 0; // FORMAT_ERROR bits read while the model left them open
   int     flag_open_set = 0;
+  int     status_open_bits = 0; // RING_STATUS flags read while the model left them open
+  int     status_open_set = 0;
 
   assign hready = ahb_other_phase ? ahb_other_ready : hreadyout;
 
@@ -490,6 +492,9 @@
     logic [31:0] expect_value[$];
     register_e   kinds[$];
     bit          applied[$];
+    logic [7:0]  flag_must[$];
+    logic [7:0]  cleared;
+    cleared = 8'h00;
     foreach (transfers[index]) begin
       bit error;
       bit known;
@@ -502,6 +507,11 @@
       expect_value.push_back(value);
       kinds.push_back(kind);
       applied.push_back(apply);
+
+      // A clear earlier in the batch can lower the flag before this read.
+      flag_must.push_back(flags_must() & ~cleared);
+      if (apply && kind == REG_FORMAT_ERROR)
+        cleared |= transfers[index].wdata[7:0];
       if (apply)
         before_write(transfers[index], kind);
       if (kind != REG_NONE && sre_register_model::core_side(kind) && !error)
@@ -539,6 +549,8 @@
       if (expect_known[index] && !transfer.write && !expect_error[index] &&
           transfer.rdata !== expect_value[index])
         report($sformatf("AHB %s: read %08h, expected %08h", name, transfer.rdata, expect_value[index]));
+      if (kinds[index] == REG_RING_STATUS && !transfer.write && !transfer.resp)
+        check_status_flag(transfer, flag_must[index][transfer.addr[4:2]], name);
       if (applied[index])
         after_write(transfer, kinds[index]);
     end
@@ -548,6 +560,34 @@
     return error ? "ERROR" : "OKAY";
   endfunction
 
+  function automatic logic [7:0] flags_must();
+    logic [7:0] must;
+    for (int port = 0; port < NUM_PORTS; port++)
+      must[port] = port_model[port].format_error_must;
+    return must;
+  endfunction
+
+  // Bit 27 of RING_STATUS[p] is port p's FORMAT_ERROR flag, bounded as a
+  // FORMAT_ERROR read is: must from before the read, may from after it.
+  function automatic void check_status_flag(ahb_transfer_t transfer, bit must, string name);
+    int port;
+    bit may;
+    bit flag;
+    port = transfer.addr[4:2];
+    may = port_model[port].format_error_may;
+    flag = status_format_error(transfer.rdata);
+    if (may && !must) begin
+      status_open_bits++;
+      if (flag)
+        status_open_set++;
+    end
+    if (transfer.rdata[31:28] != 4'h0)
+      report($sformatf("AHB %s: RING_STATUS[%0d] %08h, bits 31:28 set", name, port, transfer.rdata));
+    if ((must && !flag) || (flag && !may))
+      report($sformatf("AHB %s: RING_STATUS[%0d] %08h, format error flag %0b, expected %s", name, port,
+                       transfer.rdata, flag, must ? "1" : "0"));
+  endfunction
+
   function automatic void before_write(ahb_transfer_t transfer, register_e kind);
     int port;
     port = transfer.addr[4:2];
@@ -733,7 +773,7 @@
       expected_pointer = pointer_after(ring_start_of[port], port_model[port].beats_received);
       reg_read(ADDR_RING_STATUS + 12'(4 * port), status, $sformatf("RING_STATUS[%0d]", port));
       if (status_write_pointer(status) != expected_pointer || status_read_pointer(status) != expected_pointer ||
-          status_entries(status) != 0 || status[31:27] != 0)
+          status_entries(status) != 0 || status[31:28] != 0)
         report($sformatf("%s: RING_STATUS[%0d] %08h, expected write and read pointer %03h and no entries",
                          what, port, status, expected_pointer));
       if (port_model[port].vectors_pending != 0)
@@ -1971,7 +2011,7 @@
     beat_t beats[$];
     ahb_transfer_t transfers[$];
 
-    reg_expect(ADDR_ID, 32'h5352_0102, "ID of release 1.2");
+    reg_expect(ADDR_ID, 32'h5352_0103, "ID of release 1.3");
 
     // Every port replays a delta-0 record, ports 0 to 3 two of them.
     foreach (logs[port]) begin
@@ -2159,6 +2199,183 @@
     expect_flags(8'h00, "after a clear behind every record");
   endtask
 
+  // RING_STATUS of a drained port, with a flag that the model must know
+  // exactly too.
+  task automatic expect_ring_status(int port, bit flag, input string what);
+    logic [9:0] pointer;
+    if (port_model[port].format_error_must != flag || port_model[port].format_error_may != flag)
+      report($sformatf("%s: the model leaves port %0d's FORMAT_ERROR bit open or at %0b", what, port, !flag));
+    pointer = 10'(pointer_after(ring_start_of[port], port_model[port].beats_received));
+    reg_expect(ADDR_RING_STATUS + 12'(4 * port), {4'h0, flag, 7'd0, pointer, pointer},
+               $sformatf("%s, RING_STATUS[%0d]", what, port));
+  endtask
+
+  task automatic expect_ring_flags(logic [7:0] flags, input string what, input bit descending = 1'b0);
+    for (int step = 0; step < NUM_PORTS; step++) begin
+      int port;
+      port = descending ? NUM_PORTS - 1 - step : step;
+      expect_ring_status(port, flags[port], what);
+    end
+  endtask
+
+  // Sends a log to each port of ports, with 1 to 3 delta-0 records in each
+  // port of flags, and waits for the replay and the drain.
+  task automatic send_flag_logs(logic [7:0] ports, logic [7:0] flags, input string what);
+    sre_log logs[NUM_PORTS];
+    beat_t beats[$];
+    foreach (logs[port])
+      if (ports[port])
+        logs[port] = delta_zero_log(flags[port] ? $urandom_range(3, 1) : 0, 240);
+    plan_logs(logs, ports);
+    order_round_robin(logs, ports, beats);
+    queue_beats(beats);
+    dma_enable = 1'b1;
+    wait_replayed(ports, 4000, what);
+    check_drained(ports, what);
+  endtask
+
+  task automatic run_ring_status_flag();
+    logic [2:0] groups[NUM_PORTS];
+
+    // Each port in its own group, every group running.
+    foreach (groups[port])
+      groups[port] = 3'(port);
+    set_groups(groups);
+    start_groups(8'hff);
+    expect_ring_flags(8'h00, "after reset");
+
+    // One port at a time: records without delta 0, a delta-0 record, the clear.
+    for (int port = 0; port < NUM_PORTS; port++) begin
+      logic [7:0] mask;
+      mask = 8'(1 << port);
+      send_flag_logs(mask, 8'h00, $sformatf("port %0d without delta 0", port));
+      expect_ring_status(port, 1'b0, $sformatf("port %0d without delta 0", port));
+      send_flag_logs(mask, mask, $sformatf("port %0d with delta 0", port));
+      expect_ring_flags(mask, $sformatf("after a delta-0 record of port %0d", port));
+      reg_write(ADDR_FORMAT_ERROR, {24'($urandom()), mask}, $sformatf("FORMAT_ERROR port %0d", port));
+      expect_ring_flags(8'h00, $sformatf("after the clear of port %0d", port));
+    end
+  endtask
+
+  task automatic run_ring_status_ports();
+    logic [7:0] flags;
+    logic [7:0] cleared;
+    logic [7:0] more;
+
+    // Every port in group 0. No pattern is all clear or all set, so each
+    // differs from itself turned by one port.
+    start_groups(8'h01);
+    flags = 8'($urandom_range(254, 1));
+    send_flag_logs(8'hff, flags, "first pattern");
+    expect_ring_flags(flags, "first pattern");
+    expect_flags(flags, "first pattern");
+
+    // A clear of some ports, flags set or not, with random upper bits.
+    cleared = 8'($urandom_range(254, 1));
+    reg_write(ADDR_FORMAT_ERROR, {24'($urandom()), cleared}, "FORMAT_ERROR of some ports");
+    flags &= ~cleared;
+    expect_ring_flags(flags, "after a clear of some ports", 1'b1);
+
+    // Records sent after the clear's OKAY set more flags.
+    more = 8'($urandom_range(254, 1));
+    send_flag_logs(8'hff, more, "second pattern");
+    flags |= more;
+    expect_ring_flags(flags, "second pattern");
+    expect_flags(flags, "second pattern");
+
+    // Alternate ports, then the other half.
+    reg_write(ADDR_FORMAT_ERROR, 32'h0000_00FF, "FORMAT_ERROR all ports");
+    send_flag_logs(8'hff, 8'h55, "even ports");
+    expect_ring_flags(8'h55, "even ports", 1'b1);
+    reg_write(ADDR_FORMAT_ERROR, 32'h0000_0055, "FORMAT_ERROR even ports");
+    send_flag_logs(8'hff, 8'hAA, "odd ports");
+    expect_ring_flags(8'hAA, "odd ports");
+  endtask
+
+  task automatic run_ring_status_in_flight();
+    sre_log logs[NUM_PORTS];
+    beat_t beats[$];
+    int zero_record[NUM_PORTS];
+    bit flag_before[NUM_PORTS];
+    bit flag_cleared[NUM_PORTS];
+    bit flag_replayed[NUM_PORTS];
+    logic [7:0] more;
+
+    // Group 0 stays stopped while the rings fill. An even port's delta-0
+    // record is parsed into its skew buffer, and a long last record brings
+    // its log to the group's length. An odd port's record waits in the ring
+    // behind a full skew buffer.
+    foreach (logs[port]) begin
+      logs[port] = new();
+      if (port % 2 == 0) begin
+        add_light_records(logs[port], $urandom_range(4, 1));
+        zero_record[port] = logs[port].record_offset.size();
+        logs[port].add_random_record(0, $urandom_range(8));
+        add_light_records(logs[port], 2);
+        logs[port].finish(260);
+      end
+      else begin
+        repeat (150)
+          logs[port].add_random_record(1, $urandom_range(2));
+        zero_record[port] = logs[port].record_offset.size();
+        logs[port].add_random_record(0, $urandom_range(8));
+        add_light_records(logs[port], 10);
+        logs[port].finish(260);
+      end
+    end
+    plan_logs(logs, 8'hff);
+    order_round_robin(logs, 8'hff, beats);
+    queue_beats(beats);
+    dma_enable = 1'b1;
+    while (dma_queue.size() > 0 || dma_offering)
+      wait_cycles(8);
+    wait_cycles(300);
+    for (int port = 0; port < NUM_PORTS; port++) begin
+      logic [31:0] status;
+      int words_read;
+      reg_read(ADDR_RING_STATUS + 12'(4 * port), status, "RING_STATUS before the clear");
+      flag_before[port] = status_format_error(status);
+      words_read = pointer_distance(status_read_pointer(status), ring_start_of[port]);
+      $display("INFO port %0d: %0d skew-buffer entries, %0d ring words read, delta-0 record at byte %0d",
+               port, status_entries(status), words_read, logs[port].record_offset[zero_record[port]]);
+      if (port % 2 == 0 && (status_read_pointer(status) != status_write_pointer(status) ||
+                            status_entries(status) == 0))
+        report($sformatf("port %0d: the log is not in the skew buffer (RING_STATUS %08h)", port, status));
+      if (port % 2 == 1 && logs[port].record_offset[zero_record[port]] < 8 * words_read)
+        report($sformatf("port %0d: the delta-0 record has left the ring (RING_STATUS %08h)", port, status));
+    end
+
+    // A clear and a read back to back for each port.
+    for (int port = 0; port < NUM_PORTS; port++) begin
+      ahb_transfer_t transfers[$];
+      transfers.push_back(ahb_write(ADDR_FORMAT_ERROR, {24'($urandom()), 8'(1 << port)}));
+      transfers.push_back(ahb_read(ADDR_RING_STATUS + 12'(4 * port)));
+      ahb_call(transfers, $sformatf("clear and RING_STATUS[%0d]", port));
+      flag_cleared[port] = status_format_error(transfers[1].rdata);
+    end
+    expect_format_error(8'hff, "after the clears");
+
+    // The records replay, each port's flag still open.
+    start_groups(8'h01);
+    wait_replayed(8'hff, 4000, "records in flight");
+    check_drained(8'hff, "records in flight");
+    for (int port = 0; port < NUM_PORTS; port++) begin
+      logic [31:0] status;
+      reg_read(ADDR_RING_STATUS + 12'(4 * port), status, "RING_STATUS after the replay");
+      flag_replayed[port] = status_format_error(status);
+      $display("INFO port %0d: flag %0b before the clear, %0b after it, %0b after the replay", port,
+               flag_before[port], flag_cleared[port], flag_replayed[port]);
+    end
+    $display("INFO %0d RING_STATUS flags read while open, %0d of them set", status_open_bits, status_open_set);
+
+    // A clear behind every record, then records sent after its OKAY.
+    reg_write(ADDR_FORMAT_ERROR, 32'h0000_00FF, "FORMAT_ERROR after the drain");
+    expect_ring_flags(8'h00, "after a clear behind every record");
+    more = 8'($urandom_range(254, 1));
+    send_flag_logs(8'hff, more, "delta-0 records after the clear");
+    expect_ring_flags(more, "delta-0 records after the clear");
+  endtask
+
   task automatic end_test();
     wait_cycles(20);
     $display("INFO %0d core cycles, %0d fill beats", cycle, fill_transfers);
@@ -2333,7 +2550,31 @@
 
   initial begin
     wait (test_go);
-    if (!(test_name inside {"workload", "incompressible", "latency", "adversarial_fill", "starved_port", "fill_hold", "ring_format", "ahb_config", "core_reset", "fabric_reset", "groups", "format_clear", "format_clear_running"})) begin
+    if (test_name == "ring_status_flag") begin
+      run_ring_status_flag();
+      end_test();
+    end
+  end
+
+  initial begin
+    wait (test_go);
+    if (test_name == "ring_status_ports") begin
+      run_ring_status_ports();
+      end_test();
+    end
+  end
+
+  initial begin
+    wait (test_go);
+    if (test_name == "ring_status_in_flight") begin
+      run_ring_status_in_flight();
+      end_test();
+    end
+  end
+
+  initial begin
+    wait (test_go);
+    if (!(test_name inside {"workload", "incompressible", "latency", "adversarial_fill", "starved_port", "fill_hold", "ring_format", "ahb_config", "core_reset", "fabric_reset", "groups", "format_clear", "format_clear_running", "ring_status_flag", "ring_status_ports", "ring_status_in_flight"})) begin
       report($sformatf("unknown test %s", test_name));
       finish_bench();
     end
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -19,6 +19,9 @@
   "+test=groups +seed=29"
   "+test=format_clear +seed=31"
   "+test=format_clear_running +seed=37"
+  "+test=ring_status_flag +seed=41"
+  "+test=ring_status_ports +seed=43"
+  "+test=ring_status_in_flight +seed=47"
 )
 
 # BUILD
diff -ruN a/tb/sre_ref_model.sv b/tb/sre_ref_model.sv
--- a/tb/sre_ref_model.sv
+++ b/tb/sre_ref_model.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] ADDR_FORMAT_ERROR = 12'h114;
   localparam logic [11:0] ADDR_RING_START = 12'h180;
   localparam logic [11:0] ADDR_RING_STATUS = 12'h1C0;
-  localparam logic [31:0] ID_VALUE = 32'h5352_0102;
+  localparam logic [31:0] ID_VALUE = 32'h5352_0103;
 
   localparam logic [1:0] HTRANS_IDLE = 2'b00;
   localparam logic [1:0] HTRANS_BUSY = 2'b01;
@@ -86,6 +86,10 @@
     return int'(status[26:20]);
   endfunction
 
+  function automatic bit status_format_error(logic [31:0] status);
+    return status[27];
+  endfunction
+
   // LOG WRITER
 
   class sre_log;
diff -ruN a/tb/sre_stimulus.sv b/tb/sre_stimulus.sv
--- a/tb/sre_stimulus.sv
+++ b/tb/sre_stimulus.sv
@@ -110,6 +110,20 @@
     return log;
   endfunction
 
+  // Light records with the given number of delta-0 records among them.
+  function automatic sre_log delta_zero_log(int errors, longint vectors);
+    sre_log log;
+    log = new();
+    for (int index = 0; index < errors; index++) begin
+      add_light_records(log, $urandom_range(8));
+      log.add_random_record(0, $urandom_range(8));
+    end
+    while (log.total_cycles < vectors - 40)
+      add_light_records(log, 1);
+    log.finish(vectors);
+    return log;
+  endfunction
+
   function automatic sre_log incompressible_log(int records);
     sre_log log;
     log = new();
diff -ruN a/tb/unit/sre_regs_tb.sv b/tb/unit/sre_regs_tb.sv
--- a/tb/unit/sre_regs_tb.sv
+++ b/tb/unit/sre_regs_tb.sv
@@ -36,7 +36,7 @@
   end
 
   // REGISTER MAP
-  localparam logic [31:0] BLOCK_ID = 32'h5352_0102;
+  localparam logic [31:0] BLOCK_ID = 32'h5352_0103;
 
   localparam logic [11:0] ADDR_ID           = 12'h000;
   localparam logic [11:0] ADDR_SCRATCH      = 12'h004;
@@ -263,7 +263,7 @@
       rdata[8:0] = {model_ring[port], 1'b0};
     end else if (word[7:3] == ADDR_RING_STATUS[9:5]) begin
       ok = !write;
-      rdata[26:0] = {skew_level[port], read_ptr[port], write_ptr[port]};
+      rdata[27:0] = {format_error[port], skew_level[port], read_ptr[port], write_ptr[port]};
     end
   endfunction
 
@@ -802,11 +802,11 @@
     read_reg(ADDR_FORMAT_ERROR, {24'd0, format_error});
     for (int p = 0; p < 8; p++) begin
       read_reg(ADDR_RING_START + 12'(4 * p), 32'd0);
-      read_reg(ADDR_RING_STATUS + 12'(4 * p), {5'd0, skew_level[p], read_ptr[p], write_ptr[p]});
+      read_reg(ADDR_RING_STATUS + 12'(4 * p), {4'd0, format_error[p], skew_level[p], read_ptr[p], write_ptr[p]});
     end
     set_status(5);
     read_reg(ADDR_FILL_HOLD, {24'd0, fill_hold});
-    read_reg(ADDR_RING_STATUS + 12'd28, {5'd0, skew_level[7], read_ptr[7], write_ptr[7]});
+    read_reg(ADDR_RING_STATUS + 12'd28, {4'd0, format_error[7], skew_level[7], read_ptr[7], write_ptr[7]});
   endtask
 
   task automatic test_bus_corners();
