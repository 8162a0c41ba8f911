--- /dev/null
+++ b/tb/taps_tb.sv
@@ -0,0 +1,522 @@
+// ============================================================================
+// taps_tb.sv : beam words of bfn_top built at one TAPS
+// ============================================================================
+
+`timescale 1ns/1ps
+
+module taps_tb #(
+    parameter int TAPS = 8
+);
+
+    // ------------------------------------------------------------------------
+    // Constants
+    // ------------------------------------------------------------------------
+
+    localparam real CLK_PERIOD    = 7.233;
+    localparam real FCLK_PERIOD   = 8.138;
+    localparam real TCK_PERIOD    = 100.0;
+    localparam real TCK_PHASE     = 37.0;
+    localparam real EPSILON       = 0.002;
+    localparam int  SLOT          = 9;
+    localparam int  LATENCY       = 885;
+    localparam int  LANE_MIN      = 3;
+    localparam int  LANE_MAX      = 12;
+    localparam int  POWER_RESET   = 20;
+    localparam int  BIST_WAIT     = 2800;
+    localparam int  REQUEST_IDLE  = 8;
+    localparam int  ERROR_LIMIT   = 40;
+
+    localparam int  STIM_FIELDS   = 12;
+    localparam int  EXP_FIELDS    = 11;
+    localparam int  OP_FIELDS     = 5;
+    localparam int  STIM_MAX      = 4096;
+    localparam int  EXP_MAX       = 2048;
+    localparam int  OP_MAX        = 8;
+    localparam int  WORD_MAX      = 2048;
+
+    localparam int  OP_PARAM      = 'h01;
+    localparam int  OP_END        = 'h02;
+
+    localparam logic [31:0] NONE            = 32'hFFFF_FFFF;
+    localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
+    localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
+    localparam logic [15:0] MB_DONE_PASS    = 16'h0005;
+
+    // ------------------------------------------------------------------------
+    // Design under test
+    // ------------------------------------------------------------------------
+
+    logic         clk       = 1'b0;
+    logic         fclk      = 1'b0;
+    logic         tck       = 1'b0;
+    logic         rst_n     = 1'b1;
+    logic         frst_n    = 1'b1;
+    logic         trst_n    = 1'b1;
+    logic [191:0] col_data  = '0;
+    logic [7:0]   col_valid = '0;
+    logic [7:0]   col_ctrl  = '0;
+    logic         tms       = 1'b1;
+    logic         tdi       = 1'b0;
+    wire  [47:0]  beam_data;
+    wire  [5:0]   beam_idx;
+    wire  [1:0]   beam_valid;
+    wire          tdo;
+    wire          tdo_en;
+    wire  [10:0]  scan_out;
+
+    bfn_top #(
+        .TAPS (TAPS)
+    ) dut (
+        .clk        (clk),
+        .rst_n      (rst_n),
+        .fclk       (fclk),
+        .frst_n     (frst_n),
+        .col_data   (col_data),
+        .col_valid  (col_valid),
+        .col_ctrl   (col_ctrl),
+        .beam_data  (beam_data),
+        .beam_idx   (beam_idx),
+        .beam_valid (beam_valid),
+        .tck        (tck),
+        .trst_n     (trst_n),
+        .tms        (tms),
+        .tdi        (tdi),
+        .tdo        (tdo),
+        .tdo_en     (tdo_en),
+        .test_mode  (1'b0),
+        .scan_en    (1'b0),
+        .scan_in    (11'd0),
+        .scan_out   (scan_out)
+    );
+
+    // ------------------------------------------------------------------------
+    // Run state
+    // ------------------------------------------------------------------------
+
+    string       case_path;
+    bit          with_bist;
+    string       start_up;
+    real         fclk_phase;
+    real         rst_delay;
+    int          lock_cycle;
+    int          end_cycle   = -1;
+    int          case_taps   = -1;
+    bit          loaded      = 1'b0;
+    bit          checking    = 1'b0;
+    bit          replaying   = 1'b0;
+    int          error_count = 0;
+
+    logic [31:0] stim_mem [STIM_MAX * STIM_FIELDS];
+    logic [31:0] exp_mem  [EXP_MAX * EXP_FIELDS];
+    logic [31:0] op_mem   [OP_MAX * OP_FIELDS];
+    int          stim_count  = 0;
+    int          stim_next   = 0;
+
+    int          word_source [8][WORD_MAX];
+    logic [23:0] word_value  [8][WORD_MAX];
+    bit          word_must   [8][WORD_MAX];
+    int          word_count  [8];
+    int          word_next   [8];
+    int          matched     [8];
+    int          word_total   = 0;
+    int          match_total  = 0;
+    int          must_total   = 0;
+    int          must_seen    = 0;
+    int          nonzero_seen = 0;
+
+    // tick counts every clk edge from power-on, while the case file counts
+    // cycles from replay_base, the first edge after the start-up.
+    int          tick        = -1;
+    int          replay_base = 0;
+    int          cycle       = -1;
+    logic        rst_level   = 1'b1;
+
+    // ------------------------------------------------------------------------
+    // Reporting
+    // ------------------------------------------------------------------------
+
+    function automatic void fail(string message);
+        error_count++;
+        if (error_count <= ERROR_LIMIT) begin
+            $display("ERROR t=%0.3f ns cycle=%0d: %s", $realtime, cycle, message);
+        end
+        if (error_count == ERROR_LIMIT) $display("further errors are counted, not listed");
+    endfunction
+
+    function automatic string word_text(logic [23:0] value);
+        return $sformatf("%06h (I %0d, Q %0d)", value, $signed(value[23:12]), $signed(value[11:0]));
+    endfunction
+
+    function automatic real entry_time(int source, int beam);
+        return (replay_base + source + LATENCY + beam + 0.5) * CLK_PERIOD;
+    endfunction
+
+    function automatic int sample_of(int source);
+        return (source - lock_cycle) / SLOT;
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Case files
+    // ------------------------------------------------------------------------
+
+    function automatic int stim_field(int record, int field);
+        return int'(stim_mem[record * STIM_FIELDS + field]);
+    endfunction
+
+    task automatic load_case();
+        int          record;
+        logic [31:0] present;
+        logic [31:0] must;
+
+        foreach (stim_mem[i]) stim_mem[i] = NONE;
+        foreach (exp_mem[i])  exp_mem[i]  = NONE;
+        foreach (op_mem[i])   op_mem[i]   = NONE;
+        $readmemh({case_path, ".stim"}, stim_mem);
+        $readmemh({case_path, ".exp"},  exp_mem);
+        $readmemh({case_path, ".ops"},  op_mem);
+
+        foreach (word_count[beam]) begin
+            word_count[beam] = 0;
+            word_next[beam]  = 0;
+            matched[beam]    = 0;
+        end
+
+        while (stim_count < STIM_MAX && stim_mem[stim_count * STIM_FIELDS] != NONE) stim_count++;
+
+        record = 0;
+        while (record < EXP_MAX && exp_mem[record * EXP_FIELDS] != NONE) begin
+            present = exp_mem[record * EXP_FIELDS + 1];
+            must    = exp_mem[record * EXP_FIELDS + 2];
+            for (int beam = 0; beam < 8; beam++) begin
+                if (present[beam]) begin
+                    if (word_count[beam] >= WORD_MAX) $fatal(1, "FAIL: expected word table full");
+                    word_source[beam][word_count[beam]] = int'(exp_mem[record * EXP_FIELDS]);
+                    word_value[beam][word_count[beam]]  = exp_mem[record * EXP_FIELDS + 3 + beam][23:0];
+                    word_must[beam][word_count[beam]]   = must[beam];
+                    must_total += must[beam];
+                    word_total++;
+                    word_count[beam]++;
+                end
+            end
+            record++;
+        end
+
+        for (int index = 0; index < OP_MAX && op_mem[index * OP_FIELDS] != NONE; index++) begin
+            case (int'(op_mem[index * OP_FIELDS + 1]))
+                OP_PARAM : begin
+                    fclk_phase = int'(op_mem[index * OP_FIELDS + 2]) / 1000.0;
+                    lock_cycle = int'(op_mem[index * OP_FIELDS + 3]);
+                    rst_delay  = int'(op_mem[index * OP_FIELDS + 4]) / 1000.0;
+                end
+                OP_END : begin
+                    end_cycle = int'(op_mem[index * OP_FIELDS]);
+                    case_taps = int'(op_mem[index * OP_FIELDS + 2]);
+                end
+                default : ;
+            endcase
+        end
+
+        $display("case %s: %0d stimulus records, %0d expected words (%0d must), %0d cycles",
+                 case_path, stim_count, word_total, must_total, end_cycle);
+    endtask
+
+    initial begin
+        if (!$value$plusargs("case=%s", case_path)) $fatal(1, "FAIL: no +case=PATH given");
+        load_case();
+        if (end_cycle <= 0 || stim_count == 0 || must_total == 0) begin
+            $display("FAIL: case %s is missing or empty", case_path);
+            $finish;
+        end
+        if (case_taps != TAPS) begin
+            $display("FAIL: case written for TAPS %0d, bench built at TAPS %0d", case_taps, TAPS);
+            $finish;
+        end
+        with_bist = $test$plusargs("bist");
+        start_up  = with_bist ? "start after BIST" : "start from unknown SRAMs";
+        $display("bfn_top built at TAPS %0d, %s", TAPS, start_up);
+
+        #0.001;
+        rst_n  = 1'b0;
+        frst_n = 1'b0;
+        trst_n = 1'b0;
+        loaded = 1'b1;
+    end
+
+    // ------------------------------------------------------------------------
+    // Clocks
+    // ------------------------------------------------------------------------
+
+    longint clk_edges  = 0;
+    longint fclk_edges = 0;
+    longint tck_edges  = 0;
+
+    // Every edge is placed at its absolute time, so rounding never adds up.
+    initial begin
+        wait (loaded);
+        forever begin
+            clk_edges++;
+            #(clk_edges * CLK_PERIOD / 2.0 - $realtime);
+            clk = ~clk;
+        end
+    end
+
+    initial begin
+        wait (loaded);
+        forever begin
+            #(fclk_phase + fclk_edges * FCLK_PERIOD / 2.0 - $realtime);
+            fclk = ~fclk;
+            fclk_edges++;
+        end
+    end
+
+    initial begin
+        wait (loaded);
+        forever begin
+            #(TCK_PHASE + tck_edges * TCK_PERIOD / 2.0 - $realtime);
+            tck = ~tck;
+            tck_edges++;
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // Column lanes and core reset
+    // ------------------------------------------------------------------------
+
+    // Lanes without a beat carry random data, so a sample taken in the wrong
+    // cycle shows up as a wrong beam word.
+    always @(posedge clk) begin
+        int   number;
+        logic level;
+
+        tick++;
+        number = tick - replay_base;
+        if (replaying && stim_next < stim_count && stim_field(stim_next, 0) == number) begin
+            level = stim_mem[stim_next * STIM_FIELDS + 1][0];
+            col_valid <= stim_mem[stim_next * STIM_FIELDS + 2][7:0];
+            col_ctrl  <= stim_mem[stim_next * STIM_FIELDS + 3][7:0];
+            for (int lane = 0; lane < 8; lane++) begin
+                col_data[24 * lane +: 24] <= stim_mem[stim_next * STIM_FIELDS + 4 + lane][23:0];
+            end
+            if (level !== rst_level) begin
+                rst_level = level;
+                rst_n <= #(rst_delay) level;
+            end
+            stim_next++;
+        end else begin
+            col_valid <= 8'h00;
+            col_ctrl  <= 8'h00;
+            col_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
+        end
+        if (replaying) cycle <= number;
+    end
+
+    // ------------------------------------------------------------------------
+    // Beam lanes
+    // ------------------------------------------------------------------------
+
+    // Every word of a beam is matched in order against the model's words of
+    // that beam, within its launch window after the FIFO entry.
+    task automatic check_word(int lane, int beam, logic [23:0] value, real launch);
+        int index;
+
+        if (beam / 4 != lane) begin
+            fail($sformatf("lane %0d carries beam %0d, value %s", lane, beam, word_text(value)));
+            return;
+        end
+
+        index = word_next[beam];
+        while (index < word_count[beam] &&
+               launch > entry_time(word_source[beam][index], beam) + LANE_MAX * FCLK_PERIOD + EPSILON) begin
+            if (word_must[beam][index]) begin
+                fail($sformatf("beam %0d of sample %0d, %s, was not sent", beam,
+                               sample_of(word_source[beam][index]), word_text(word_value[beam][index])));
+            end
+            index++;
+        end
+        word_next[beam] = index;
+
+        if (!replaying || index >= word_count[beam] ||
+            launch < entry_time(word_source[beam][index], beam) + LANE_MIN * FCLK_PERIOD - EPSILON) begin
+            fail($sformatf("beam %0d word %s launched at %0.3f ns matches no expected word", beam,
+                           word_text(value), launch));
+            return;
+        end
+
+        if (value !== word_value[beam][index]) begin
+            fail($sformatf("beam %0d of sample %0d is %s, expected %s", beam,
+                           sample_of(word_source[beam][index]), word_text(value),
+                           word_text(word_value[beam][index])));
+        end else begin
+            matched[beam]++;
+            match_total++;
+            if (value != '0) nonzero_seen++;
+        end
+        if (word_must[beam][index]) must_seen++;
+        word_next[beam] = index + 1;
+    endtask
+
+    // Outputs are launched at the previous fclk edge and sampled here. The
+    // lane fields are copied first because Icarus 13 gives $isunknown of an
+    // indexed part-select as 1 even for known bits.
+    always @(posedge fclk) begin
+        real         launch;
+        logic [2:0]  beam_bits;
+        logic [23:0] data_bits;
+
+        launch = $realtime - FCLK_PERIOD;
+        if (checking) begin
+            if ($isunknown(beam_valid)) fail($sformatf("beam_valid is %b", beam_valid));
+            for (int lane = 0; lane < 2; lane++) begin
+                beam_bits = beam_idx[3 * lane +: 3];
+                data_bits = beam_data[24 * lane +: 24];
+                if (beam_valid[lane] === 1'b1) begin
+                    if ($isunknown(beam_bits)) begin
+                        fail($sformatf("lane %0d valid with beam_idx %b", lane, beam_bits));
+                    end else begin
+                        check_word(lane, int'(beam_bits), data_bits, launch);
+                    end
+                end
+            end
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // Test access port
+    // ------------------------------------------------------------------------
+
+    task automatic tap_step(bit mode, bit data_in, output bit data_out);
+        @(negedge tck);
+        tms = mode;
+        tdi = data_in;
+        @(posedge tck);
+        data_out = tdo;
+    endtask
+
+    task automatic tap_idle(int count);
+        bit unused;
+        repeat (count) tap_step(1'b0, 1'b0, unused);
+    endtask
+
+    // IR and DR scans from Run-Test/Idle back to Run-Test/Idle, LSB first
+    task automatic tap_ir(logic [3:0] code);
+        bit unused;
+
+        tap_step(1'b1, 1'b0, unused);
+        tap_step(1'b1, 1'b0, unused);
+        tap_step(1'b0, 1'b0, unused);
+        tap_step(1'b0, 1'b0, unused);
+        for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], unused);
+        tap_step(1'b1, 1'b0, unused);
+        tap_step(1'b0, 1'b0, unused);
+    endtask
+
+    task automatic tap_dr(int length, logic [15:0] data_in, output logic [15:0] data_out);
+        bit unused;
+        bit bit_out;
+
+        data_out = '0;
+        tap_step(1'b1, 1'b0, unused);
+        tap_step(1'b0, 1'b0, unused);
+        tap_step(1'b0, 1'b0, unused);
+        for (int i = 0; i < length; i++) begin
+            tap_step(i == length - 1, data_in[i], bit_out);
+            data_out[i] = bit_out;
+        end
+        tap_step(1'b1, 1'b0, unused);
+        tap_step(1'b0, 1'b0, unused);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Start-up, then the case
+    // ------------------------------------------------------------------------
+
+    task automatic run_bist();
+        logic [15:0] status;
+
+        tap_ir(IR_MBIST_CTRL);
+        tap_dr(2, 16'h0001, status);
+        repeat (BIST_WAIT) @(posedge clk);
+        tap_ir(IR_MBIST_STATUS);
+        tap_idle(REQUEST_IDLE);
+        tap_dr(16, 16'h0000, status);
+        if (status !== MB_DONE_PASS) begin
+            fail($sformatf("MBIST_STATUS %04h after the run, expected %04h", status, MB_DONE_PASS));
+        end else begin
+            $display("MBIST_STATUS %04h, BIST passed", status);
+        end
+    endtask
+
+    // With +bist, March C- leaves every SRAM word 0 before the case starts.
+    // Without it, every word the case has not written is unknown in the kit
+    // models, so a read of such a word turns the beam words unknown.
+    initial begin
+        bit unused;
+
+        wait (loaded);
+        fork
+            begin
+                repeat (POWER_RESET) @(posedge clk);
+                rst_n <= #(rst_delay) 1'b1;
+            end
+            begin
+                repeat (20) @(posedge fclk);
+                #(FCLK_PERIOD * 0.37);
+                frst_n   = 1'b1;
+                checking = 1'b1;
+            end
+            begin
+                #(TCK_PERIOD * 3.4);
+                trst_n = 1'b1;
+            end
+        join
+
+        repeat (3) tap_step(1'b1, 1'b0, unused);
+        tap_idle(1);
+        if (with_bist) run_bist();
+
+        @(negedge clk);
+        replay_base = tick + 1;
+        replaying   = 1'b1;
+        wait (cycle >= end_cycle);
+        final_checks();
+    end
+
+    // ------------------------------------------------------------------------
+    // End of run
+    // ------------------------------------------------------------------------
+
+    task automatic final_checks();
+        real now;
+
+        now = $realtime;
+        for (int beam = 0; beam < 8; beam++) begin
+            for (int index = word_next[beam]; index < word_count[beam]; index++) begin
+                if (word_must[beam][index]) begin
+                    fail($sformatf("beam %0d of sample %0d, %s, was not sent%s", beam,
+                                   sample_of(word_source[beam][index]), word_text(word_value[beam][index]),
+                                   entry_time(word_source[beam][index], beam) + LANE_MAX * FCLK_PERIOD < now
+                                   ? "" : " before the run ended"));
+                end
+            end
+            $display("beam %0d: %0d expected, %0d matched", beam, word_count[beam], matched[beam]);
+        end
+        $display("checked %0d of %0d must words, %0d nonzero words matched, %0d errors", must_seen,
+                 must_total, nonzero_seen, error_count);
+
+        if (error_count == 0 && must_seen == must_total) begin
+            $display("PASS: TAPS %0d, %s, %0d beam words equal the model", TAPS, start_up, match_total);
+        end else begin
+            $display("FAIL: TAPS %0d, %s, %0d errors in %0d expected words", TAPS, start_up,
+                     error_count, word_total);
+        end
+        $finish;
+    endtask
+
+    initial begin
+        wait (loaded);
+        #((end_cycle + POWER_RESET + BIST_WAIT + 2000) * CLK_PERIOD + 60 * TCK_PERIOD);
+        $display("FAIL: TAPS %0d, watchdog expired at case cycle %0d", TAPS, cycle);
+        $finish;
+    end
+
+endmodule
--- /dev/null
+++ b/tests/gen_taps.py
@@ -0,0 +1,231 @@
+#!/usr/bin/env python3
+# ============================================================================
+# gen_taps.py : tap impulse case for taps_tb at one TAPS
+# ============================================================================
+
+import argparse
+import pathlib
+import sys
+
+import numpy as np
+
+ROOT = pathlib.Path(__file__).resolve().parent.parent
+sys.path.insert(0, str(ROOT / "model"))
+
+import bfn_model as model  # noqa: E402
+
+# ============================================================================
+# Timing
+# ============================================================================
+
+CLK_PERIOD   = 7.233
+FCLK_PERIOD  = 8.138
+SLOT         = model.SLOT_CYCLES
+FRAME        = model.FRAME_CYCLES
+SUBBANDS     = model.SUBBANDS
+LATENCY      = model.LATENCY
+LANE_MAX     = 12
+START_RESET  = 20
+LOCK         = START_RESET + SLOT
+
+OP_PARAM     = 0x01
+OP_END       = 0x02
+
+IMPULSE      = 2047
+IMPULSE_GAP  = 2
+FULL_SCALE   = 32767
+LEAK_LIMIT   = 16
+
+
+class CaseError(RuntimeError):
+    pass
+
+
+def branch(tap):
+    """Polyphase branch whose only coefficient sits in tap."""
+    return (3 + 5 * tap) % SUBBANDS
+
+
+def slot_cycle(slot, offset=0):
+    return LOCK + SLOT * slot + offset
+
+
+def frame_of(cycle):
+    return (cycle - LOCK) // FRAME
+
+
+# ============================================================================
+# Stimulus
+# ============================================================================
+
+class TapsCase:
+
+    def __init__(self, taps, seed):
+        self.taps = taps
+        self.rng = np.random.default_rng(seed)
+        self.impulses = []
+        self.fclk_phase = round(float(self.rng.uniform(0.2, FCLK_PERIOD - 0.2)), 3)
+        self.rst_delay = round(float(self.rng.uniform(0.4, CLK_PERIOD - 0.4)), 3)
+
+        # tables
+        self.impulse_prototype = np.zeros(SUBBANDS * taps, dtype=np.int64)
+        for tap in range(taps):
+            self.impulse_prototype[SUBBANDS * tap + branch(tap)] = FULL_SCALE
+        base = model.design_prototype(taps)
+        self.random_prototype = np.clip(base + self.rng.integers(-40, 41, base.shape), -32768, 32767)
+
+        # schedule in pin frames
+        prototype_packet = model.packet_beats("prototype", self.impulse_prototype)
+        twiddle_packet = model.packet_beats("twiddle", model.twiddle_table("unity"))
+        twiddle_first = SUBBANDS * (frame_of(slot_cycle(len(prototype_packet) - 1)) + 2)
+        self.unmute = frame_of(slot_cycle(twiddle_first + len(twiddle_packet) - 1)) + 2
+        self.first_impulse = self.unmute + taps
+        self.last_impulse = self.first_impulse + IMPULSE_GAP * (taps - 1)
+
+        # The frame after the last impulse's output frame must still be
+        # zero, and synthesis takes the new page 6 frames before the swap.
+        self.noise_frame = self.last_impulse + taps + 1
+        self.reload_swap = self.noise_frame + 6
+        self.end_frame = self.reload_swap + 2 * taps + 1
+        self.cycles = slot_cycle(SUBBANDS * self.end_frame) + LATENCY + 2 * SLOT
+
+        self.pins = model.Stimulus(self.cycles, reset_cycles=START_RESET)
+        samples = (self.cycles - LOCK + SLOT - 1) // SLOT
+        zero = np.zeros((samples, model.COLUMNS), dtype=np.int64)
+        self.pins.samples(LOCK, (zero, zero))
+
+        # tables, then one impulse through each tap
+        self.send(prototype_packet, 0)
+        self.send(twiddle_packet, twiddle_first)
+        for tap in range(taps):
+            frame = self.first_impulse + IMPULSE_GAP * tap
+            slot = SUBBANDS * frame + SUBBANDS - 1 - branch(tap)
+            self.pins.samples(slot_cycle(slot), (np.full((1, model.COLUMNS), IMPULSE),
+                                                 np.zeros((1, model.COLUMNS), dtype=np.int64)))
+            self.impulses.append((tap, slot))
+
+        # random prototype under full-scale noise
+        reload_packet = model.packet_beats("prototype", self.random_prototype)
+        self.send(reload_packet, SUBBANDS * (self.reload_swap - 2) - len(reload_packet) + 1)
+        noise = SUBBANDS * self.noise_frame
+        count = samples - noise
+        self.pins.samples(slot_cycle(noise), (self.rng.integers(-2048, 2048, (count, model.COLUMNS)),
+                                              self.rng.integers(-2048, 2048, (count, model.COLUMNS))))
+
+    def send(self, words, slot):
+        for index, word in enumerate(words):
+            self.pins.config(slot_cycle(slot + index, int(self.rng.integers(1, SLOT))), word)
+
+    # ------------------------------------------------------------------------
+    # Expected words
+    # ------------------------------------------------------------------------
+
+    def expected(self):
+        result = model.simulate(self.pins, taps=self.taps)
+        end_time = (self.cycles - 0.5) * CLK_PERIOD
+        words = []
+        for word in result.words:
+            entry = (word.fifo_cycle + 0.5) * CLK_PERIOD
+            late = entry + (LANE_MAX + 1) * FCLK_PERIOD >= end_time
+            words.append(word._replace(flag="may" if late else word.flag))
+        status = result.status
+        swaps = len(result.locks[-1].timeline[model.PROTOTYPE])
+        errors = ("pending_drop", "format_error", "check_error", "lane_error", "beat_dropped")
+        if swaps != 2 or not status["twid_valid"] or any(status[name] for name in errors):
+            raise CaseError(f"tables not loaded cleanly, {swaps} prototype swaps, "
+                            f"status {model.status_word(status):04x}")
+        return words
+
+    def check_impulses(self, words):
+        """Each impulse must give 2047 + 0j on beam 0 of sample n + 16 (TAPS - 1).
+
+        Rounding in the two 16-point FFTs leaks a few LSB into the other
+        branches, and where such a branch holds another tap's coefficient
+        the leak reaches the beam. Those words must stay below LEAK_LIMIT."""
+        delay = SUBBANDS * (self.taps - 1)
+        lines = []
+        for tap, sample in self.impulses:
+            window = range(sample + delay - SUBBANDS, sample + delay + SUBBANDS + 1)
+            inside = [w for w in words if w.sample in window]
+            if len(inside) != model.BEAMS * len(window):
+                raise CaseError(f"tap {tap}: {len(inside)} words around sample {sample}, "
+                                f"{model.BEAMS * len(window)} expected")
+            large = [w for w in inside if max(abs(w.i), abs(w.q)) >= LEAK_LIMIT]
+            leaks = [w for w in inside if (w.i or w.q) and w not in large]
+            if len(large) != 1 or (large[0].beam, large[0].sample, large[0].i, large[0].q) \
+                    != (0, sample + delay, IMPULSE, 0):
+                raise CaseError(f"tap {tap}: model gives {large} for the impulse at sample {sample}")
+            lines.append(f"tap {tap}: branch {branch(tap):2d}, impulse at sample {sample}, "
+                         f"beam 0 of sample {sample + delay} is {IMPULSE} +0j, "
+                         f"{len(leaks)} rounding leaks in {len(inside)} words")
+        return lines
+
+    # ------------------------------------------------------------------------
+    # Files
+    # ------------------------------------------------------------------------
+
+    def write(self, directory, name, words):
+        header = f"// generated by tests/gen_taps.py, TAPS {self.taps}\n"
+        pins = self.pins
+
+        lines = [header]
+        for cycle in range(self.cycles):
+            change = cycle == 0 or pins.rst_n[cycle] != pins.rst_n[cycle - 1]
+            if not change and not pins.valid[cycle].any():
+                continue
+            valid = sum(int(v) << lane for lane, v in enumerate(pins.valid[cycle]))
+            ctrl = sum(int(v) << lane for lane, v in enumerate(pins.ctrl[cycle]))
+            data = " ".join(f"{model.iq_to_word(i, q):06x}"
+                            for i, q in zip(pins.data_i[cycle], pins.data_q[cycle]))
+            lines.append(f"{cycle:06x} {int(pins.rst_n[cycle])} {valid:02x} {ctrl:02x} {data}\n")
+        (directory / f"{name}.stim").write_text("".join(lines))
+
+        by_cycle = {}
+        for word in words:
+            by_cycle.setdefault(word.cycle, []).append(word)
+        lines = [header]
+        for cycle in sorted(by_cycle):
+            present = 0
+            must = 0
+            values = [0] * model.BEAMS
+            for word in by_cycle[cycle]:
+                present |= 1 << word.beam
+                must |= (word.flag == "must") << word.beam
+                values[word.beam] = word.value
+            lines.append(f"{cycle:06x} {present:02x} {must:02x} "
+                         + " ".join(f"{v:06x}" for v in values) + "\n")
+        (directory / f"{name}.exp").write_text("".join(lines))
+
+        # The parameter record holds the fclk phase, the lock cycle and the
+        # rst_n delay, and the end record the TAPS of the case.
+        ops = [(0, OP_PARAM, int(round(self.fclk_phase * 1000)), LOCK, int(round(self.rst_delay * 1000))),
+               (self.cycles, OP_END, self.taps, 0, 0)]
+        lines = [header] + [f"{cycle:06x} {code:02x} " + " ".join(f"{field:08x}" for field in fields) + "\n"
+                            for cycle, code, *fields in ops]
+        (directory / f"{name}.ops").write_text("".join(lines))
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Writes the case files of taps_tb for one TAPS.")
+    parser.add_argument("--taps", type=int, required=True, choices=model.TAPS_ACCEPTED)
+    parser.add_argument("--out", type=pathlib.Path, required=True)
+    parser.add_argument("--seed", type=int, default=601)
+    args = parser.parse_args()
+
+    case = TapsCase(args.taps, args.seed + args.taps)
+    words = case.expected()
+    for line in case.check_impulses(words):
+        print(line)
+    must = sum(word.flag == "must" for word in words)
+    reload_words = sum(word.sample >= SUBBANDS * (case.reload_swap + args.taps - 1) for word in words)
+    if must == 0 or reload_words == 0:
+        raise CaseError("no beam word to check after the reload")
+    args.out.mkdir(parents=True, exist_ok=True)
+    case.write(args.out, f"taps{args.taps}", words)
+    print(f"TAPS {args.taps}: {case.cycles} cycles, unmute at pin frame {case.unmute}, "
+          f"impulses in frames {case.first_impulse} to {case.last_impulse}, reload swap at frame "
+          f"{case.reload_swap}, {len(words)} words ({must} must, {reload_words} on the new prototype alone)")
+
+
+if __name__ == "__main__":
+    main()
