--- a/model/bpu_model.sv
+++ b/model/bpu_model.sv
@@ -16,8 +16,8 @@
   localparam int BASE_TABLE = 6;
 
   // Register values of this release
-  localparam bit [31:0] RING_ID = 32'h4D42_5011;
-  localparam bit [31:0] IDCODE = 32'h2BD0_0A1F;
+  localparam bit [31:0] RING_ID = 32'h4D42_5012;
+  localparam bit [31:0] IDCODE = 32'h3BD0_0A1F;
   localparam bit [7:0] CTRL_RESET = 8'h07;
 
   typedef bit [38:1] addr_t;
@@ -310,7 +310,8 @@
       hold = 4'd8;
     endfunction
 
-    // CTRL bits 7:3 are stored and read back, and nothing reads them
+    // CTRL bit 3 disables allocation. Bits 7:4 are stored and read back,
+    // and nothing reads them.
     function void write_ctrl(bit [31:0] data);
       ctrl = data[7:0];
     endfunction
@@ -621,8 +622,9 @@
         else
           base_written[2 * offset +: 2] = step2(base_counter(base_raw, offset), taken);
 
-        // Allocation above a wrong provider
-        if (provider_taken != taken && provider < 6) begin
+        // Allocation above a wrong provider, or the useful decrement in its
+        // place, unless CTRL bit 3 disables both
+        if (provider_taken != taken && provider < 6 && !ctrl[3]) begin
           allocated = 0;
           for (int j = provider + 1; j <= 6; j++)
             if (allocated == 0 && entry_half(raw[j - 1], s)[1:0] == 2'd0)
--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -774,6 +774,18 @@
   bit     probe_armed = 0;
   probe_t probes[$];
 
+  // Metadata of the first ftq_ transfer of one block from a given F0 cycle on
+  typedef struct packed {
+    bit         armed;
+    bit         seen;
+    bit         thread;
+    addr_t      pc;
+    longint     after;
+    bit [375:0] meta;
+  } block_watch_t;
+
+  block_watch_t block_watch = '0;
+
   // Return-stack pointers on ftq_, and those a thread used while the other
   // thread's stack was full
   bit [3:0]  ftq_ras_pointer[2];
@@ -1222,6 +1234,12 @@
         probes[k].f0 = block.f0_cycle;
         probes[k].hit = ftq_hit;
       end
+    if (block_watch.armed && thread == block_watch.thread && block.pc == block_watch.pc
+        && block.f0_cycle >= block_watch.after) begin
+      block_watch.armed = 0;
+      block_watch.seen = 1;
+      block_watch.meta = ftq_meta;
+    end
 
     // Provider, alternate, final directions and next address
     ftq_checked++;
@@ -2109,8 +2127,18 @@
       fail("ring messages did not come back");
   endtask
 
-  // Configuration write that the core sees, after the stop is quiet
+  // Configuration write that the core sees, after the stop is quiet. A CTRL
+  // write first lets every update in flight return its credit and holds new
+  // ones back until the core has the value, because bit 3 changes what an
+  // update writes and which update sees it first is free.
   task automatic ring_write_config(bit [3:0] address, bit [31:0] data);
+    bit paused;
+    paused = update_pause;
+    if (address == 4'd1) begin
+      @(posedge clk);
+      update_pause = 1;
+      wait_updates_drained();
+    end
     ring_send(ring_message(2'd0, STOP_ID, address, data));
     ring_drain();
     cycles(12);
@@ -2118,6 +2146,7 @@
       m.write_ctrl(data);
     else if (address == 4'd2)
       m.hold = data[3:0];
+    update_pause = paused;
   endtask
 
   // CTRL write, then its value read back through the ring
@@ -2726,6 +2755,197 @@
     update_every = 1;
   endtask
 
+  // Metadata of a block's first lookup from the next cycle on
+  task automatic read_block(bit thread, addr_t pc, output bit [375:0] meta);
+    int guard;
+    @(posedge clk);
+    block_watch = '{armed: 1, seen: 0, thread: thread, pc: pc, after: cycle + 1, meta: '0};
+    guard = 0;
+    while (!block_watch.seen && guard < 200) begin
+      cycles(1);
+      guard++;
+    end
+    block_watch.armed = 0;
+    if (!block_watch.seen)
+      fail($sformatf("no lookup of block %h on ftq_ in 200 cycles", pc));
+    meta = block_watch.meta;
+  endtask
+
+  // One update of a block of thread 0's loop, as the program resolves it,
+  // with slot 0 not taken against a provider that said taken. It carries
+  // the raw entries of the block's last lookup, with slot 0 shaped: the
+  // provider (0 for the base) weakly taken, the alternate below it not
+  // taken, and every table above the provider missing. With free_above the
+  // second table above the provider has useful 0 and the first useful 1,
+  // so the second is allocated. Without it every table above has useful
+  // above 0, and each is decremented. The block's next lookup reads the rows
+  // back, and only the provider's row (or the base word) and the allocated
+  // or decremented rows may have changed.
+  task automatic allocation_case(int block_number, int provider, bit free_above);
+    addr_t      base;
+    update_t    u;
+    bit [375:0] meta;
+    bit [375:0] seen_meta;
+    bit [33:0]  prior[6];
+    bit [33:0]  shaped[6];
+    bit [33:0]  expected[6];
+    bit [33:0]  enabled[6];
+    bit [33:0]  seen;
+    bit [31:0]  base_prior;
+    bit [31:0]  base_shaped;
+    bit [31:0]  base_expected;
+    bit [16:0]  half;
+    bit [11:0]  tag;
+    bit [1:0]   useful;
+    bit [1:0]   counter;
+    bit         disabled;
+    bit         changed;
+    longint     round_trip;
+    string      label;
+
+    disabled = m.ctrl[3];
+    base = addr(64'h40000);
+    u = '0;
+    u.thread = 0;
+    u.pc = base + 38'(32 * block_number);
+    u.ft = u.pc + 38'd16;
+    u.br_valid = 2'b01;
+    u.br_target = 76'(u.pc + 38'h10_0000);
+    u.jmp_valid = 1;
+    u.jmp_offset = 4'd15;
+    u.jmp_kind = JMP_DIRECT;
+    u.jmp_target = (block_number == 7) ? base : u.pc + 38'd32;
+    if (disabled)
+      label = "CTRL bit 3 set";
+    else
+      label = "CTRL bit 3 clear";
+    if (provider == 0)
+      label = $sformatf("%s, block %h, provider base, ", label, u.pc);
+    else
+      label = $sformatf("%s, block %h, provider T%0d, ", label, u.pc, provider);
+    if (free_above)
+      label = {label, "a free table above"};
+    else
+      label = {label, "no free table above"};
+
+    read_block(0, u.pc, meta);
+    for (int i = 0; i < 6; i++) begin
+      prior[i] = meta_raw(meta, i);
+      shaped[i] = prior[i];
+    end
+    base_prior = meta_base_word(meta);
+    base_shaped = base_prior;
+
+    // Slot 0 of the provider, the alternate and the tables above
+    if (provider == 0) begin
+      counter = (base_counter(base_prior, 0) == 2'b11) ? 2'b01 : 2'b00;
+      base_shaped[1:0] = counter;
+    end
+    else begin
+      tag = meta_tag(meta, provider - 1);
+      half = (entry_half(prior[provider - 1], 0) == {tag, 3'b111, 2'b01}) ? {tag, 3'b001, 2'b11}
+                                                                            : {tag, 3'b000, 2'b10};
+      shaped[provider - 1][16:0] = half;
+      if (provider > 1)
+        shaped[provider - 2][16:0] = {meta_tag(meta, provider - 2), 3'b111, 2'b01};
+      else
+        base_shaped[1:0] = 2'b11;
+    end
+    for (int t = provider + 1; t <= 6; t++) begin
+      useful = (entry_half(prior[t - 1], 0)[1:0] == 2'b01) ? 2'b11 : 2'b10;
+      if (free_above)
+        useful = (t == provider + 2) ? 2'b00 : 2'b01;
+      shaped[t - 1][16:0] = {meta_tag(meta, t - 1) ^ 12'h001, entry_half(prior[t - 1], 0)[4:2], useful};
+    end
+    meta[363:332] = base_shaped;
+    for (int i = 0; i < 6; i++)
+      meta[54 * i + 20 +: 34] = shaped[i];
+    meta[366:364] = 3'(provider);
+    meta[369:367] = (provider == 0) ? 3'd0 : 3'(provider - 1);
+    meta[375:370] = '0;
+    u.meta = meta;
+
+    // Rows as the specification gives them: the provider steps, and the
+    // allocation or the decrement happens only with the bit clear. A row
+    // that either would leave as it was cannot tell the two apart.
+    for (int i = 0; i < 6; i++) begin
+      expected[i] = prior[i];
+      enabled[i] = prior[i];
+    end
+    base_expected = base_prior;
+    if (provider == 0)
+      base_expected[1:0] = counter - 2'd1;
+    else begin
+      half = shaped[provider - 1][16:0];
+      expected[provider - 1][16:0] = {half[16:5], half[4:2] - 3'd1, half[1:0] - 2'd1};
+    end
+    for (int t = provider + 1; t <= 6; t++) begin
+      half = shaped[t - 1][16:0];
+      if (free_above && t == provider + 2)
+        enabled[t - 1][16:0] = {meta_tag(meta, t - 1), 3'b111, 2'b00};
+      else if (!free_above)
+        enabled[t - 1][16:0] = {half[16:2], half[1:0] - 2'd1};
+      if ((!free_above || t == provider + 2) && enabled[t - 1] == prior[t - 1])
+        fail($sformatf("allocation case (%s): T%0d row %h would not change", label, t, prior[t - 1]));
+      if (!disabled)
+        expected[t - 1] = enabled[t - 1];
+    end
+
+    lone_round_trip(u, round_trip, changed);
+    if (round_trip < 0 || !changed)
+      fail($sformatf("allocation case (%s): the update returned no credit or changed no table", label));
+    read_block(0, u.pc, seen_meta);
+    for (int i = 0; i < 6; i++) begin
+      seen = meta_raw(seen_meta, i);
+      if (seen != expected[i])
+        fail($sformatf("allocation case (%s): T%0d row %h reads %h, expected %h (%h before the update)", label,
+                       i + 1, meta_index(seen_meta, i), seen, expected[i], prior[i]));
+    end
+    if (meta_base_word(seen_meta) != base_expected)
+      fail($sformatf("allocation case (%s): base row %h reads %h, expected %h (%h before the update)", label,
+                     meta_base_index(seen_meta), meta_base_word(seen_meta), base_expected, base_prior));
+  endtask
+
+  // CTRL bit 3, allocation disable. With the bit set a wrong provider
+  // allocates nothing and decrements nothing, while its counter and useful
+  // bits step. Once the bit is cleared, or reset by a ring reset, allocation
+  // and the decrement resume. Thread 0 streams its loop of eight blocks, and
+  // each case takes a block of its own.
+  task automatic allocation_disable_phase();
+    @(posedge clk);
+    update_every = 1 << 30;
+    update_pause = 1;
+    wait_updates_drained();
+    update_queue.delete();
+    update_pause = 0;
+    cycles(40);
+
+    ring_write_ctrl(32'h0000_000F);
+    allocation_case(0, 2, 1);
+    allocation_case(1, 3, 0);
+    allocation_case(2, 0, 1);
+
+    ring_write_ctrl(32'h0000_0007);
+    allocation_case(3, 2, 1);
+    allocation_case(4, 3, 0);
+    allocation_case(5, 0, 1);
+
+    // The read after the ring reset must give the reset value, 0x07
+    ring_write_ctrl(32'h0000_000F);
+    @(posedge ring_clk);
+    ring_reset_request = 1;
+    ring_cycles(4);
+    ring_reset_request = 0;
+    ring_send(ring_message(2'd1, STOP_ID, 4'd1, 32'h0));
+    ring_drain();
+    cycles(12);
+    m.reset_ring();
+    allocation_case(6, 4, 1);
+    allocation_case(7, 1, 0);
+    note("allocation disable: eight updates read back, three of them with CTRL bit 3 set");
+    update_every = 1;
+  endtask
+
   task automatic test_one_bank();
     setup_programs();
     program_of[0].generate_chain(addr(64'h40000), 8, 32, 1);
@@ -2740,6 +2960,7 @@
     one_bank_phase(8, 1, 300);
     bank_order_phase();
     useful_phase();
+    allocation_disable_phase();
     one_bank_phase(3, 16, 300);
     one_bank_phase(3, 1, 300);
     one_bank_phase(0, 1, 300);
@@ -3131,7 +3352,7 @@
   // Ring stop: registers, forwarding, credits both ways, and CTRL in the core
   task automatic test_ring();
     bit [44:0] message;
-    bit [31:0] reserved_writes[4] = '{32'hFFFF_FFFF, 32'h0000_00AF, 32'hA5A5_A557, 32'h0000_00FF};
+    bit [31:0] traffic_writes[4] = '{32'hFFFF_FFFF, 32'h0000_00AF, 32'hA5A5_A557, 32'h0000_00FF};
     longint    checked_before;
     random_programs(9, 4);
     resolve_delay = 4;
@@ -3140,6 +3361,10 @@
     start_thread(1, program_of[1].entry);
     cycles(100);
 
+    // Registers, with updates held back while CTRL bit 3 changes
+    @(posedge clk);
+    update_pause = 1;
+    wait_updates_drained();
     for (int a = 0; a < 16; a++)
       ring_send(ring_message(2'd1, STOP_ID, 4'(a), 32'hFFFF_FFFF));
     ring_send(ring_message(2'd0, STOP_ID, 4'd3, 32'hA5A5_5A5A));
@@ -3154,6 +3379,9 @@
     for (int a = 0; a < 16; a++)
       ring_send(ring_message(2'd1, STOP_ID, 4'(a), 32'h0));
     ring_drain();
+    cycles(12);
+    m.write_ctrl(32'hFFFF_FFFF);
+    update_pause = 0;
 
     // Other stops' messages and responses pass unchanged, in order
     for (int k = 0; k < 12; k++) begin
@@ -3201,7 +3429,8 @@
     resume();
     cycles(250);
 
-    // The same with reserved bits 7:3 set, which the model ignores
+    // The same with bits 7:3 set. The model disables allocation with bit 3
+    // and ignores the reserved bits 7:4.
     quiesce();
     ring_write_ctrl(32'h0000_00AE);
     resume();
@@ -3219,26 +3448,33 @@
     resume();
     cycles(150);
 
-    // Reserved bits written in mid-traffic hold, read back and change nothing
+    // Bits 7:3 written in mid-traffic hold and read back, and only bit 3
+    // changes what an update writes
     checked_before = ftq_checked;
-    foreach (reserved_writes[k]) begin
-      ring_write_ctrl(reserved_writes[k]);
+    foreach (traffic_writes[k]) begin
+      ring_write_ctrl(traffic_writes[k]);
       cycles(150);
     end
     if (ftq_checked - checked_before < 400)
-      fail($sformatf("%0d predictions checked with reserved CTRL bits set", ftq_checked - checked_before));
-    note($sformatf("%0d predictions checked with reserved CTRL bits set in mid-traffic",
+      fail($sformatf("%0d predictions checked with CTRL bits 7:3 written", ftq_checked - checked_before));
+    note($sformatf("%0d predictions checked with CTRL bits 7:3 written in mid-traffic",
                    ftq_checked - checked_before));
 
-    // A ring reset alone in mid-traffic clears them
+    // A ring reset alone in mid-traffic clears them. Bit 3 is set before
+    // it, so updates wait while the core takes the reset value.
+    @(posedge clk);
+    update_pause = 1;
+    wait_updates_drained();
     @(posedge ring_clk);
     ring_reset_request = 1;
     ring_cycles(4);
     ring_reset_request = 0;
-    m.reset_ring();
     ring_send(ring_message(2'd1, STOP_ID, 4'd1, 32'h0));
     ring_send(ring_message(2'd1, STOP_ID, 4'd0, 32'h0));
     ring_drain();
+    cycles(12);
+    m.reset_ring();
+    update_pause = 0;
     cycles(150);
   endtask
 
