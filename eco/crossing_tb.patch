--- /dev/null
+++ b/tb/crossing_tb.sv
@@ -0,0 +1,612 @@
+// ============================================================================
+// crossing_tb.sv : qualified TAP crossings under trst_n and rst_n
+// ============================================================================
+
+// Femtosecond precision keeps every swept reset edge off the clock edges,
+// which all fall on whole or half picoseconds.
+`timescale 1ns/1fs
+
+module crossing_tb;
+
+    // ------------------------------------------------------------------------
+    // Constants
+    // ------------------------------------------------------------------------
+
+    localparam real CLK_PERIOD  = 7.233;
+    localparam real FCLK_PERIOD = 8.138;
+    localparam real FCLK_PHASE  = 1.311;
+    localparam real TCK_PHASE   = 17.9;
+    localparam real EDGE_SKEW   = 0.000123;
+
+    // minimum reset lengths of the interface, section 5.1, and longer ones
+    localparam int  CORE_RESET      = 16;
+    localparam int  CORE_RESET_LONG = 40;
+    localparam int  TAP_RESET       = 2;
+    localparam int  TAP_RESET_LONG  = 5;
+
+    localparam int  REQUEST_IDLE = 8;
+    localparam int  SETTLE_LIMIT = 40;
+    localparam int  MIN_ACTIVE   = 20;
+
+    localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
+    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
+    localparam logic [3:0] IR_CFG_STATUS   = 4'b1010;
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
+    logic         tms       = 1'b1;
+    logic         tdi       = 1'b0;
+    wire  [47:0]  beam_data;
+    wire  [5:0]   beam_idx;
+    wire  [1:0]   beam_valid;
+    wire          tdo;
+    wire          tdo_en;
+    wire  [10:0]  scan_out;
+
+    bfn_top dut (
+        .clk        (clk),
+        .rst_n      (rst_n),
+        .fclk       (fclk),
+        .frst_n     (frst_n),
+        .col_data   (192'd0),
+        .col_valid  (8'd0),
+        .col_ctrl   (8'd0),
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
+    // Clocks
+    // ------------------------------------------------------------------------
+
+    initial begin
+        longint edges;
+        edges = 0;
+        forever begin
+            edges++;
+            #(edges * CLK_PERIOD / 2.0 - $realtime);
+            clk = ~clk;
+        end
+    end
+
+    initial begin
+        longint edges;
+        edges = 0;
+        forever begin
+            #(FCLK_PHASE + edges * FCLK_PERIOD / 2.0 - $realtime);
+            fclk = ~fclk;
+            edges++;
+        end
+    end
+
+    // TCK runs at each period of the sweep in turn. A new period takes
+    // effect at a falling edge, from which the edges are counted again.
+    real tck_period = 100.0;
+
+    initial begin
+        longint edges;
+        real    base;
+        real    half;
+        edges = 0;
+        base  = TCK_PHASE;
+        half  = tck_period / 2.0;
+        forever begin
+            #(base + edges * half - $realtime);
+            tck = ~tck;
+            edges++;
+            if (!tck && half != tck_period / 2.0) begin
+                base  = $realtime;
+                half  = tck_period / 2.0;
+                edges = 1;
+            end
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // Sweep plan
+    // ------------------------------------------------------------------------
+
+    typedef enum int {RESET_TRST, RESET_RST} reset_t;
+    typedef enum int {KIND_RUN, KIND_RUN_INJECT, KIND_STATUS_IR, KIND_STATUS_DR} kind_t;
+
+    // TCK periods from the port table's 10 MHz down to 2.5 MHz
+    localparam int PERIODS = 4;
+    localparam int RESETS  = 2;
+    localparam int LENGTHS = 2;
+    localparam int KINDS   = 4;
+    localparam int CHECKS  = 3;
+    localparam int PHASES  = 10;
+
+    localparam int CHECK_RUN    = 0;
+    localparam int CHECK_INJECT = 1;
+    localparam int CHECK_HOLD   = 2;
+
+    string reset_name [RESETS]  = '{"trst_n", "rst_n"};
+    string kind_name  [KINDS]   = '{"run", "run+inject", "status at Update-IR", "status at Update-DR"};
+    string check_name [CHECKS]  = '{"req_run while core sees req", "req_inject while core sees req",
+                                    "hold while TAP sees ack"};
+    string phase_name [PHASES]  = '{"before request", "request raised", "core synchronizer",
+                                    "take and copy", "acknowledge raised", "TAP first stage",
+                                    "snapshot edge", "request fall", "acknowledge fall", "after handshake"};
+
+    // reset lengths in cycles of the reset's own clock
+    int  reset_cycles [RESETS][LENGTHS] = '{'{TAP_RESET, TAP_RESET_LONG}, '{CORE_RESET, CORE_RESET_LONG}};
+
+    // The fall of the reset is swept from before the request edge to past
+    // the end of the handshake, 5.6 TCK periods, in steps that move it by a
+    // quarter of a clk period against the clk edges from one point to the
+    // next. The step grows with the period, so that each sweep has a few
+    // hundred points.
+    real tck_periods [PERIODS] = '{100.0, 200.0, 300.0, 400.0};
+    real sweep_steps [PERIODS] = '{0.25 * CLK_PERIOD, 0.75 * CLK_PERIOD, 0.75 * CLK_PERIOD, 1.25 * CLK_PERIOD};
+    real sweep_first = -20.0;
+    real sweep_span  = 5.6;
+    real sweep_step  = 0.0;
+    int  only_reset  = -1;
+    int  only_period = -1;
+
+    function automatic real reset_length(int reset, int length);
+        if (reset == RESET_TRST) return reset_cycles[reset][length] * tck_period;
+        return reset_cycles[reset][length] * CLK_PERIOD;
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Crossing signals
+    // ------------------------------------------------------------------------
+
+    wire        request        = dut.u_tap.req_q;
+    wire        request_kind   = dut.u_tap.req_run;
+    wire        request_inject = dut.u_tap.req_inject;
+    wire [1:0]  request_sync   = dut.u_mbist.u_req_sync.sync_q;
+    wire        request_seen   = dut.u_mbist.req_seen;
+    wire        acknowledge    = dut.u_mbist.ack_q;
+    wire [31:0] hold           = dut.u_mbist.hold;
+    wire [1:0]  ack_sync       = dut.u_tap.u_ack_sync.sync_q;
+    wire        ack_seen       = dut.u_tap.ack_seen;
+
+    // The output stage follows the first stage one edge later, so the data
+    // must already be stable once the first stage has taken the qualifier.
+    wire request_visible = |request_sync;
+    wire ack_visible     = |ack_sync;
+
+    // ------------------------------------------------------------------------
+    // Bookkeeping
+    // ------------------------------------------------------------------------
+
+    int  points       [PERIODS][RESETS][LENGTHS];
+    int  active       [PERIODS][CHECKS][RESETS][LENGTHS];
+    int  active_seen  [PERIODS][CHECKS][RESETS][LENGTHS];
+    int  active_data  [PERIODS][CHECKS][RESETS][LENGTHS];
+    int  violations   [PERIODS][CHECKS][RESETS][LENGTHS];
+    int  phase_points [PERIODS][RESETS][LENGTHS][PHASES];
+    int  phase_fails  [PERIODS][RESETS][LENGTHS][PHASES];
+    int  stray        [CHECKS];
+    int  unsettled    = 0;
+    bit  checking     = 1'b0;
+
+    // context of the running sweep point
+    bit  sweeping     = 1'b0;
+    int  point_period;
+    int  point_reset;
+    int  point_length;
+    int  point_kind;
+    int  point_phase;
+    real point_offset;
+    real point_fall   = -1.0;
+    real request_edge = 0.0;
+    bit  point_failed;
+
+    function automatic int phase_now();
+        if (dut.u_mbist.handshake_q == 2'd0 && !request && !request_visible && !acknowledge && !ack_visible) begin
+            return (point_fall < request_edge) ? 0 : 9;
+        end
+        if (request && !request_visible && !acknowledge) return 1;
+        if (request && request_visible && !request_seen && !acknowledge) return 2;
+        if (request && !acknowledge) return 3;
+        if (request && !ack_visible) return 4;
+        if (request && !ack_seen) return 5;
+        if (request) return 6;
+        if (acknowledge) return 7;
+        return 8;
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Crossing assertions
+    // ------------------------------------------------------------------------
+
+    real kind_changed   = -1.0;
+    real inject_changed = -1.0;
+    real hold_changed   = -1.0;
+    real request_fell   = -1.0;
+    real ack_fell       = -1.0;
+
+    // The first two violations of each assertion, reset and length are
+    // printed.
+    task automatic violation(int check, string text);
+        bit print;
+
+        if (!checking) return;
+        if (sweeping) begin
+            violations[point_period][check][point_reset][point_length]++;
+            if (!point_failed) phase_fails[point_period][point_reset][point_length][point_phase]++;
+            point_failed = 1'b1;
+            print = violations[point_period][check][point_reset][point_length] <= 2;
+        end else begin
+            stray[check]++;
+            print = stray[check] <= 2;
+        end
+        if (print) begin
+            if (sweeping) begin
+                $display("ERROR %s: %s at %0.3f ns; TCK %0.0f ns, %s of %0.3f ns fell %0.3f ns earlier, %0.3f ns after the request edge (%s), %s request",
+                         check_name[check], text, $realtime, tck_period, reset_name[point_reset],
+                         reset_length(point_reset, point_length), $realtime - point_fall, point_offset,
+                         phase_name[point_phase], kind_name[point_kind]);
+            end else begin
+                $display("ERROR %s: %s at %0.3f ns, outside the sweep", check_name[check], text, $realtime);
+            end
+        end
+    endtask
+
+    // A change in the same time step as an edge of the qualifier counts as
+    // inside the window, whatever the order of the events in that step.
+    always @(request_kind) begin
+        if (request_visible || request_fell == $realtime) begin
+            violation(CHECK_RUN, $sformatf("req_run went to %b with the core synchronizer at %b", request_kind,
+                                           request_sync));
+        end
+        kind_changed = $realtime;
+    end
+
+    always @(request_inject) begin
+        if (request_visible || request_fell == $realtime) begin
+            violation(CHECK_INJECT, $sformatf("req_inject went to %b with the core synchronizer at %b",
+                                              request_inject, request_sync));
+        end
+        inject_changed = $realtime;
+    end
+
+    always @(hold) begin
+        if (ack_visible || ack_fell == $realtime) begin
+            violation(CHECK_HOLD, $sformatf("hold went to %h with the TAP synchronizer at %b", hold, ack_sync));
+        end
+        hold_changed = $realtime;
+    end
+
+    always @(posedge request_visible) begin
+        if (kind_changed == $realtime) violation(CHECK_RUN, "req_run changed as the core synchronizer took req");
+        if (inject_changed == $realtime) begin
+            violation(CHECK_INJECT, "req_inject changed as the core synchronizer took req");
+        end
+    end
+
+    always @(posedge ack_visible) begin
+        if (hold_changed == $realtime) violation(CHECK_HOLD, "hold changed as the TAP synchronizer took ack");
+    end
+
+    always @(negedge request_visible) request_fell = $realtime;
+    always @(negedge ack_visible) ack_fell = $realtime;
+
+    // ------------------------------------------------------------------------
+    // TAP sequences
+    // ------------------------------------------------------------------------
+
+    typedef enum int {
+        TEST_LOGIC_RESET, RUN_TEST_IDLE,
+        SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
+        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
+    } tap_state_t;
+
+    tap_state_t tap_state = TEST_LOGIC_RESET;
+    bit         armed     = 1'b0;
+    event       request_coming;
+
+    function automatic tap_state_t tap_next(tap_state_t state, bit mode);
+        case (state)
+            TEST_LOGIC_RESET : return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
+            RUN_TEST_IDLE    : return mode ? SELECT_DR : RUN_TEST_IDLE;
+            SELECT_DR        : return mode ? SELECT_IR : CAPTURE_DR;
+            CAPTURE_DR       : return mode ? EXIT1_DR : SHIFT_DR;
+            SHIFT_DR         : return mode ? EXIT1_DR : SHIFT_DR;
+            EXIT1_DR         : return mode ? UPDATE_DR : PAUSE_DR;
+            PAUSE_DR         : return mode ? EXIT2_DR : PAUSE_DR;
+            EXIT2_DR         : return mode ? UPDATE_DR : SHIFT_DR;
+            UPDATE_DR        : return mode ? SELECT_DR : RUN_TEST_IDLE;
+            SELECT_IR        : return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
+            CAPTURE_IR       : return mode ? EXIT1_IR : SHIFT_IR;
+            SHIFT_IR         : return mode ? EXIT1_IR : SHIFT_IR;
+            EXIT1_IR         : return mode ? UPDATE_IR : PAUSE_IR;
+            PAUSE_IR         : return mode ? EXIT2_IR : PAUSE_IR;
+            EXIT2_IR         : return mode ? UPDATE_IR : SHIFT_IR;
+            default          : return mode ? SELECT_DR : RUN_TEST_IDLE;
+        endcase
+    endfunction
+
+    // The controller leaves Update at the next rising edge, which is the
+    // edge that raises req, so an armed sweep point is started from here.
+    task automatic tap_step(bit mode, bit data_in);
+        @(negedge tck);
+        tms = mode;
+        tdi = data_in;
+        @(posedge tck);
+        tap_state = tap_next(tap_state, mode);
+        if (armed && (tap_state == UPDATE_DR || tap_state == UPDATE_IR)) begin
+            armed        = 1'b0;
+            request_edge = $realtime + tck_period;
+            -> request_coming;
+        end
+    endtask
+
+    task automatic tap_idle(int count);
+        repeat (count) tap_step(1'b0, 1'b0);
+    endtask
+
+    task automatic tap_ir(logic [3:0] code);
+        tap_step(1'b1, 1'b0);
+        tap_step(1'b1, 1'b0);
+        tap_step(1'b0, 1'b0);
+        tap_step(1'b0, 1'b0);
+        for (int i = 0; i < 4; i++) tap_step(i == 3, code[i]);
+        tap_step(1'b1, 1'b0);
+        tap_step(1'b0, 1'b0);
+    endtask
+
+    task automatic tap_dr(int length, logic [15:0] data_in);
+        tap_step(1'b1, 1'b0);
+        tap_step(1'b0, 1'b0);
+        tap_step(1'b0, 1'b0);
+        for (int i = 0; i < length; i++) tap_step(i == length - 1, data_in[i]);
+        tap_step(1'b1, 1'b0);
+        tap_step(1'b0, 1'b0);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Swept reset
+    // ------------------------------------------------------------------------
+
+    bit pulse_done = 1'b0;
+
+    task automatic note_active(int check, bit visible, bit seen, bit loaded);
+        if (visible) begin
+            active[point_period][check][point_reset][point_length]++;
+            if (seen)   active_seen[point_period][check][point_reset][point_length]++;
+            if (loaded) active_data[point_period][check][point_reset][point_length]++;
+        end
+    endtask
+
+    initial begin
+        forever begin
+            @(request_coming);
+            #(request_edge + point_offset + EDGE_SKEW - $realtime);
+            point_fall  = $realtime;
+            point_phase = phase_now();
+            phase_points[point_period][point_reset][point_length][point_phase]++;
+            note_active(CHECK_RUN,    request_visible, request_seen, request_kind === 1'b1);
+            note_active(CHECK_INJECT, request_visible, request_seen, request_inject === 1'b1);
+            note_active(CHECK_HOLD,   ack_visible,     ack_seen,     hold !== 32'd0);
+            if (point_reset == RESET_TRST) begin
+                trst_n = 1'b0;
+                #(reset_length(point_reset, point_length));
+                trst_n = 1'b1;
+            end else begin
+                rst_n = 1'b0;
+                #(reset_length(point_reset, point_length));
+                rst_n = 1'b1;
+            end
+            pulse_done = 1'b1;
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // Sweep point
+    // ------------------------------------------------------------------------
+
+    function automatic bit handshake_idle();
+        return !request && !request_visible && !acknowledge && !ack_visible
+            && dut.u_mbist.handshake_q == 2'd0 && trst_n && rst_n;
+    endfunction
+
+    // Both resets start every point from the same state and stop a BIST
+    // run of the point before.
+    task automatic clean_start();
+        @(negedge tck);
+        tms    = 1'b1;
+        rst_n  = 1'b0;
+        trst_n = 1'b0;
+        tap_state = TEST_LOGIC_RESET;
+        repeat (TAP_RESET + 1) @(posedge tck);
+        #(0.37 * tck_period);
+        rst_n  = 1'b1;
+        trst_n = 1'b1;
+        repeat (3) tap_step(1'b1, 1'b0);
+        tap_step(1'b0, 1'b0);
+    endtask
+
+    task automatic run_point(int period, int reset, int length, int kind, real offset);
+        int waited;
+
+        clean_start();
+        point_period = period;
+        point_reset  = reset;
+        point_length = length;
+        point_kind   = kind;
+        point_offset = offset;
+        point_failed = 1'b0;
+        pulse_done   = 1'b0;
+
+        // request up to the swept edge
+        case (kind)
+            KIND_RUN, KIND_RUN_INJECT : begin
+                tap_ir(IR_MBIST_CTRL);
+                sweeping = 1'b1;
+                armed    = 1'b1;
+                tap_dr(2, (kind == KIND_RUN_INJECT) ? 16'b11 : 16'b01);
+            end
+            KIND_STATUS_IR : begin
+                sweeping = 1'b1;
+                armed    = 1'b1;
+                tap_ir(IR_MBIST_STATUS);
+            end
+            default : begin
+                tap_ir(IR_CFG_STATUS);
+                tap_idle(REQUEST_IDLE);
+                sweeping = 1'b1;
+                armed    = 1'b1;
+                tap_dr(16, 16'd0);
+            end
+        endcase
+
+        // reset, then the handshake must come back to idle
+        waited = 0;
+        while (!(pulse_done && handshake_idle()) && waited < SETTLE_LIMIT + reset_cycles[reset][length]) begin
+            tap_idle(1);
+            waited++;
+        end
+        if (!pulse_done || !handshake_idle()) begin
+            unsettled++;
+            if (unsettled <= 2) begin
+                $display("ERROR handshake not idle %0d TCK cycles after %s fell %0.3f ns after the request edge, TCK %0.0f ns, %s request",
+                         waited, reset_name[reset], offset, tck_period, kind_name[kind]);
+            end
+        end
+        tap_idle(2);
+        sweeping = 1'b0;
+        points[period][reset][length]++;
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Sweep
+    // ------------------------------------------------------------------------
+
+    int  steps;
+    int  cycles_override;
+    real step;
+
+    initial begin
+        void'($value$plusargs("sweep_step=%f", sweep_step));
+        void'($value$plusargs("sweep_first=%f", sweep_first));
+        void'($value$plusargs("sweep_span=%f", sweep_span));
+        if ($value$plusargs("core_long=%d", cycles_override)) reset_cycles[RESET_RST][1] = cycles_override;
+        if ($value$plusargs("tap_long=%d", cycles_override)) reset_cycles[RESET_TRST][1] = cycles_override;
+        void'($value$plusargs("reset=%d", only_reset));
+        void'($value$plusargs("period=%d", only_period));
+
+        // power-on reset of all three domains
+        #1.0;
+        rst_n  = 1'b0;
+        frst_n = 1'b0;
+        trst_n = 1'b0;
+        #1.0;
+        checking = 1'b1;
+        repeat (20) @(posedge fclk);
+        frst_n = 1'b1;
+
+        for (int period = 0; period < PERIODS; period++) begin
+            if (only_period >= 0 && period != only_period) continue;
+            @(negedge tck);
+            tck_period = tck_periods[period];
+            repeat (2) @(negedge tck);
+            step  = (sweep_step > 0.0) ? sweep_step : sweep_steps[period];
+            steps = int'($floor((sweep_span * tck_period - sweep_first) / step)) + 1;
+            for (int reset = 0; reset < RESETS; reset++) begin
+                if (only_reset >= 0 && reset != only_reset) continue;
+                for (int length = 0; length < LENGTHS; length++) begin
+                    for (int kind = 0; kind < KINDS; kind++) begin
+                        for (int index = 0; index < steps; index++) begin
+                            run_point(period, reset, length, kind, sweep_first + index * step);
+                        end
+                    end
+                    $display("swept TCK %0.0f ns, %s %0d cycles: %0d points at %0.1f ns", tck_period,
+                             reset_name[reset], reset_cycles[reset][length], points[period][reset][length],
+                             $realtime);
+                end
+            end
+        end
+        finish_run();
+        $finish;
+    end
+
+    // ------------------------------------------------------------------------
+    // Report
+    // ------------------------------------------------------------------------
+
+    // One line a count, read by the run script. The name comes last
+    // because it holds spaces.
+    task automatic finish_run();
+        int total;
+        int thin;
+        int swept;
+        int outside;
+
+        total   = 0;
+        thin    = 0;
+        swept   = 0;
+        outside = 0;
+        for (int period = 0; period < PERIODS; period++) begin
+            if (only_period >= 0 && period != only_period) continue;
+            for (int check = 0; check < CHECKS; check++) begin
+                for (int reset = 0; reset < RESETS; reset++) begin
+                    if (only_reset >= 0 && reset != only_reset) continue;
+                    for (int length = 0; length < LENGTHS; length++) begin
+                        $display("COUNT %0.0f %0d %0d %0d %0d %0d %0d %s %s", tck_periods[period],
+                                 reset_cycles[reset][length], points[period][reset][length],
+                                 active[period][check][reset][length], active_seen[period][check][reset][length],
+                                 active_data[period][check][reset][length],
+                                 violations[period][check][reset][length], reset_name[reset], check_name[check]);
+                        total += violations[period][check][reset][length];
+                        if (check == 0) swept += points[period][reset][length];
+                        if (active_data[period][check][reset][length] < MIN_ACTIVE) thin++;
+                    end
+                end
+            end
+        end
+        for (int check = 0; check < CHECKS; check++) begin
+            total   += stray[check];
+            outside += stray[check];
+        end
+
+        for (int period = 0; period < PERIODS; period++) begin
+            if (only_period >= 0 && period != only_period) continue;
+            for (int reset = 0; reset < RESETS; reset++) begin
+                if (only_reset >= 0 && reset != only_reset) continue;
+                for (int length = 0; length < LENGTHS; length++) begin
+                    for (int phase = 0; phase < PHASES; phase++) begin
+                        $display("PHASE %0.0f %0d %0d %0d %s %s", tck_periods[period], reset_cycles[reset][length],
+                                 phase_points[period][reset][length][phase],
+                                 phase_fails[period][reset][length][phase], reset_name[reset], phase_name[phase]);
+                    end
+                end
+            end
+        end
+
+        $display("OUTSIDE %0d", outside);
+        $display("UNSETTLED %0d", unsettled);
+        if (total > 0 || unsettled > 0) begin
+            $display("FAIL: %0d crossing violations, %0d points not idle again", total, unsettled);
+        end else if (thin > 0) begin
+            $display("FAIL: %0d assertion, reset and period sets active with loaded data in fewer than %0d points",
+                     thin, MIN_ACTIVE);
+        end else begin
+            $display("PASS: 0 crossing violations in %0d points", swept);
+        end
+    endtask
+
+endmodule
