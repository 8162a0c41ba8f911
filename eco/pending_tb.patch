--- a/tb/bfn_tb.sv
+++ b/tb/bfn_tb.sv
@@ -24,7 +24,7 @@
     localparam int  STIM_FIELDS   = 12;
     localparam int  EXP_FIELDS    = 11;
     localparam int  OP_FIELDS     = 5;
-    localparam int  STIM_MAX      = 8192;
+    localparam int  STIM_MAX      = 16384;
     localparam int  EXP_MAX       = 4096;
     localparam int  OP_MAX        = 256;
     localparam int  WORD_MAX      = 4096;
@@ -224,18 +224,35 @@
         return int'(op_mem[record * OP_FIELDS + field]);
     endfunction
 
+    // The cases are read from the tests folder beside this file's tb folder,
+    // so a patched copy of the sources runs with its own regenerated cases.
+    function automatic string case_folder();
+        string path;
+        int    slashes;
+
+        path    = `__FILE__;
+        slashes = 0;
+        for (int index = path.len() - 1; index >= 0; index--) begin
+            if (path[index] == "/") slashes++;
+            if (slashes == 2) return {path.substr(0, index), "tests/cases/"};
+        end
+        return "tests/cases/";
+    endfunction
+
     task automatic load_case();
-        int   record;
-        int   beam;
+        string       folder;
+        int          record;
+        int          beam;
         logic [31:0] present;
         logic [31:0] must;
 
         foreach (stim_mem[i]) stim_mem[i] = NONE;
         foreach (exp_mem[i])  exp_mem[i]  = NONE;
         foreach (op_mem[i])   op_mem[i]   = NONE;
-        $readmemh({"tests/cases/", test_name, ".stim"}, stim_mem);
-        $readmemh({"tests/cases/", test_name, ".exp"},  exp_mem);
-        $readmemh({"tests/cases/", test_name, ".ops"},  op_mem);
+        folder = case_folder();
+        $readmemh({folder, test_name, ".stim"}, stim_mem);
+        $readmemh({folder, test_name, ".exp"},  exp_mem);
+        $readmemh({folder, test_name, ".ops"},  op_mem);
 
         stim_count = 0;
         while (stim_count < STIM_MAX && stim_mem[stim_count * STIM_FIELDS] != NONE) begin
@@ -288,8 +305,8 @@
         end
         if (end_cycle <= 0 || stim_count == 0) $fatal(1, "case %s is incomplete", test_name);
 
-        $display("run %s: %0d stimulus records, %0d expected words, %0d operations, %0d cycles",
-                 test_name, stim_count, word_count.sum(), op_count, end_cycle);
+        $display("run %s: %0d stimulus records, %0d expected words, %0d operations, %0d cycles from %s",
+                 test_name, stim_count, word_count.sum(), op_count, end_cycle, folder);
         $display("test_mode %b, scan_en %b", test_mode, scan_en);
     endtask
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -48,7 +48,7 @@
 MARCH_LATE    = 2470
 
 # table sizes of the bench
-STIM_RECORDS  = 8192
+STIM_RECORDS  = 16384
 EXP_RECORDS   = 4096
 BEAM_WORDS    = 4096
 OP_RECORDS    = 256
@@ -483,6 +483,27 @@
     case.pins.valid[cycle:] = 0
 
 
+def late_header(case, slot, offset, table, whole):
+    """Prototype swap pending from slot 14 of pin frame F, then a header in slot 15 of F + 1.
+
+    The header is at pin cycle offset of its slot and must be dropped with
+    the beats after it. Returns the pin frame of the last beat."""
+    rng = case.rng
+    words = model.packet_beats("prototype", prototype_variant(rng))
+    slot = case.ending_in(len(words), 14, slot)
+    cycles = case.send(words, slot)
+    frame = case.frame_of(cycles[-1])
+
+    values = prototype_variant(rng) if table == "prototype" else random_twiddle(rng)
+    words = model.packet_beats(table, values)
+    if not whole:
+        data = [word & 0xFFFF for word in words[1:3]]
+        words = words[:3] + [model.check_word(data)]
+    offsets = [offset] + [int(v) for v in rng.integers(1, SLOT, len(words) - 1)]
+    cycles = case.send(words, SUBBANDS_PER_FRAME * (frame + 1) + 15, offsets)
+    return case.frame_of(cycles[-1])
+
+
 # ============================================================================
 # Runs
 # ============================================================================
@@ -588,8 +609,8 @@
 
 
 def run_packets(directory):
-    """Bad, truncated and back-to-back packets; the error bits through the TAP."""
-    case = Case("packets", 105, 100)
+    """Bad, truncated and back-to-back packets, headers while a swap is pending; the error bits."""
+    case = Case("packets", 105, 392)
     rng = case.rng
     header_proto = model.header_word(model.PROTOTYPE)
     header_twid = model.header_word(model.TWIDDLE)
@@ -660,6 +681,38 @@
     boundary = case.frame_of(cycles[-1]) + 2
     case.status_read(case.frame_cycle(boundary) + 40, "cfg",
                      require={"beat_dropped": 1, "twid_page": 0, "lane_error": 0})
+
+    # header in slot 15 of frame F + 1 at each pin cycle
+    # pending_drop is sticky until rst_n, so every header position needs a
+    # reset and a new lock. Two data beats and a check beat over them follow,
+    # or the rest of a correct packet. The short check beat sets format_error
+    # if the header has started a packet.
+    headers = [(offset, ("prototype", "twiddle")[offset % 2], False) for offset in range(1, SLOT)]
+    headers += [(7, "prototype", False), (8, "twiddle", False),
+                (7, "prototype", True), (8, "twiddle", True)]
+    for offset, table, whole in headers:
+        case.core_reset(cycle_at(case.tap_free) + SLOT)
+        last = late_header(case, 0, offset, table, whole)
+        case.status_read_in(last + 3, "cfg",
+                            require={"pending_drop": 1, "format_error": 0, "check_error": 0,
+                                     "coef_valid": 1, "coef_page": 1, "twid_valid": 0,
+                                     "twid_page": 0, "beat_dropped": 0})
+
+    # cycles 7 and 8 again with beams flowing
+    # Such a header reaches the decoder after the swap at the pin frame
+    # boundary. The whole packet behind it must never reach the beam words.
+    case.core_reset(cycle_at(case.tap_free) + SLOT)
+    slot, _ = case.send_packet("twiddle", random_twiddle(rng), 0)
+    pages = {"coef_page": 0, "twid_page": 1}
+    for offset, table in ((7, "twiddle"), (8, "prototype")):
+        last = late_header(case, slot, offset, table, whole=True)
+        pages["coef_page"] ^= 1
+        read = case.status_read_in(last + 3, "cfg",
+                                   require=dict(pages, pending_drop=1, format_error=0, check_error=0,
+                                                coef_valid=1, twid_valid=1))
+        slot = case.slot_after(read)
+    if case.frame_cycle(last + 2) + LATENCY + 2 * FRAME > case.frame_cycle(case.frame_of(case.cycles) - 1):
+        raise ScheduleError("packets: the last dropped packet is not seen in the beam words")
     end_reset(case, 3)
     case.finish(directory)
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -27,6 +27,10 @@
 Cycle n starts with the n-th rising edge of ``clk``, at (n + 0.5) times the
 clock period. The bench drives the record of cycle n right after that edge.
 
+The bench reads the files from ``tests/cases`` beside its own ``tb`` folder.
+A patched copy of the sources therefore reads the cases that its own
+generator wrote into the copy.
+
 2 Stimulus
 ==========
 
@@ -108,7 +112,8 @@
 impulse        the same impulses on all eight columns
 tables         prototype and twiddle swaps while beams flow, check beats in
                cycles 7 and 8 of slot 15 of even and odd pin frames
-packets        bad, truncated and back-to-back packets, error bits
+packets        bad, truncated and back-to-back packets, error bits, headers
+               while a swap is pending
 lanes          sample beats early, late, missing or disagreeing
 resets         ``frst_n``, ``rst_n`` and ``trst_n`` alone at minimum length
 fifo           ``frst_n`` in each cycle of a FIFO transfer slot
@@ -130,6 +135,19 @@
 where a late swap shows the old page, and the beam words show the first data
 frame that uses the new page.
 
+In the packets run a prototype packet has its check beat in slot 14 of pin
+frame F, and a header follows in slot 15 of pin frame F + 1. The swap is
+still pending there, so the header must be dropped with ``pending_drop`` set,
+and the beats behind it are ignored up to the next header. The header is
+placed in each of the cycles 1 to 8 of the slot, and in cycles 7 and 8 with
+both tables. Headers in these two cycles reach the packet decoder only after
+the pin frame boundary. Because ``pending_drop`` is sticky, each header
+follows its own ``rst_n`` and lock. Two data beats and a check beat over
+them follow the header, or the rest of a correct packet, which must not be
+swapped in. The table status is read three frames later. At the end of the run both tables are valid and two more
+whole packets follow headers in cycles 7 and 8, so that a wrong swap also
+shows in the beam words.
+
 In the bist and handshake runs ``rst_n`` is pulled low for 16 cycles in the
 middle of a BIST run started through the TAP. In the bist run it falls in the
 first March element, with beams flowing before the run. In the handshake run
