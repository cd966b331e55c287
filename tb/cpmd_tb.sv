// ============================================================================
// cpmd_tb.sv  -  self-checking top-level testbench of cpmd_chip
// ============================================================================

`timescale 1ns/1ps

module cpmd_tb;

// ============================================================================
// Bench constants
// ============================================================================

localparam int     MAX_LINES        = 65536;
localparam int     MAX_PAIRS        = 16384;
localparam int     ERROR_LIMIT      = 20;

// Case actions
localparam int     ACTION_LOAD      = 1;
localparam int     ACTION_RESET     = 2;
localparam int     ACTION_BIST      = 4;
localparam int     ACTION_TRST      = 8;
localparam int     ACTION_STATUS    = 9;

// Load whose ring_clk edge follows the capture edge of its line
localparam int     LATE_LOAD_BIT    = 12;

// BIST lines that stop tck low in Update-DR, or in Run-Test/Idle for the run
localparam int     BIST_STOP_UPDATE = 1;
localparam int     BIST_STOP_IDLE   = 2;

// Configuration word
localparam int     DET_RESET_BIT    = 10;
localparam int     PAIR_ALIGN_BIT   = 9;
localparam [10:0]  CONFIG_RESET     = 11'h04E;
localparam int     RING_BITS        = 55;

// TAP
localparam [3:0]   IR_IDCODE        = 4'b0001;
localparam [3:0]   IR_BIST          = 4'b0010;
localparam [3:0]   IR_BYPASS        = 4'b1111;
localparam [3:0]   IR_UNUSED        = 4'b0110;
localparam [3:0]   IR_CAPTURE       = 4'b0101;
localparam [31:0]  IDCODE           = 32'h1C3D_0001;
localparam int     BIST_BITS        = 12;

// Clocks and pin timing (ring and TAP times in ps)
localparam longint RING_PERIOD_PS   = 100_000;
localparam longint TCK_PERIOD_PS    = 100_000;
localparam longint RING_FIRST_PS    = 243_700;
localparam longint TCK_FIRST_PS     = 71_300;
localparam real    PIN_DRIVE_NS     = 31.3;
localparam real    TDO_STROBE_NS    = 20.0;
localparam real    SAMPLE_DRIVE_NS  = 2.0;
localparam real    RESET_ASSERT_NS  = 23.3;
localparam real    RESET_LOW_NS     = 52.9;
localparam real    TRST_ASSERT_NS   = 17.3;

// Ring loads land inside the first two core cycles of their line, and late
// loads inside the core cycle after its capture edge, at one of these
// fractions of a core cycle, so the synchronizers see several phases.
localparam real    LOAD_PHASE [4]   = '{0.387, 0.707, 1.187, 1.481};
localparam real    BIST_PHASE       = 0.547;

// tck stopped in Update-DR (lines) and in Run-Test/Idle (core cycles), and
// the core cycles from the Update-DR fall to a held detector
localparam int     STOP_LINES       = 16;
localparam int     STOP_CYCLES      = 28_000;
localparam int     HOLD_CYCLES      = 8;

// Scheduling margins, in lines
localparam int     TAP_START_LINES  = 30;
localparam int     TAP_POLL_LINES   = 100;
localparam int     TAP_SCAN_LINES   = 24;
localparam int     BIST_LIMIT_LINES = 2000;
localparam int     BIST_AGAIN_LINES = 600;
localparam int     LATENCY_LIMIT    = 400;
localparam int     OUTPUT_DELAY     = 262;
localparam int     RING_EARLY_LINES = 8;

// ============================================================================
// Chip
// ============================================================================

logic        clk       = 1'b0;
logic        rst_n     = 1'b1;
logic        ring_clk  = 1'b0;
logic        ring_din  = 1'b0;
logic        ring_load = 1'b0;
logic        tck       = 1'b0;
logic        tms       = 1'b1;
logic        tdi       = 1'b0;
logic        trst_n    = 1'b1;
logic        scan_en   = 1'b0;
logic        test_mode = 1'b0;
logic        smp_valid = 1'b0;
logic [15:0] smp_data  = 16'h0000;

wire         smp_clk;
wire         llr_clk;
wire  [5:0]  llr_data;
wire         llr_valid;
wire         llr_msb;
wire         ring_dout;
wire         tdo;

// tdo floats outside Shift-IR and Shift-DR
pullup (tdo);

cpmd_chip dut (
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_clk   (smp_clk),
    .llr_data  (llr_data),
    .llr_valid (llr_valid),
    .llr_msb   (llr_msb),
    .llr_clk   (llr_clk),
    .clk       (clk),
    .rst_n     (rst_n),
    .ring_clk  (ring_clk),
    .ring_din  (ring_din),
    .ring_load (ring_load),
    .ring_dout (ring_dout),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (trst_n),
    .tdo       (tdo),
    .scan_en   (scan_en),
    .test_mode (test_mode)
);

// ============================================================================
// Bench state
// ============================================================================

string       test_name;
string       case_folder;
real         period_ns        = 7.5;
longint      period_ps        = 7500;
longint      line_ps          = 0;

// Case files
logic [19:0] stim       [MAX_LINES];
logic [35:0] control    [MAX_LINES];
logic [39:0] expected   [MAX_PAIRS];
logic [3:0]  saturated  [MAX_PAIRS];
int          line_count       = 0;
int          expect_count     = 0;

// Derived from the case before the run
int          epoch_start      [MAX_LINES];
int          epoch_number     [MAX_LINES];
logic [10:0] config_before    [MAX_LINES];
int          symbol_count     [MAX_LINES];
int          window_count     [MAX_LINES];
int          sat_count        [MAX_LINES];
int          hold_since       [MAX_LINES];
logic        detector_held    [MAX_LINES];
logic        unjudged         [MAX_LINES];
logic        clears_pairs     [MAX_LINES];
int          taken_first      [MAX_LINES];

// Run progress
logic        running          = 1'b0;
int          line             = -1;
longint      line_start_ps    [MAX_LINES];
longint      last_line_ps     = 0;
int          reset_releases   = 0;
int          errors           = 0;
logic        finished         = 1'b0;

// Output checking
int          expect_index     = 0;
int          lsb_line         = -1;
logic [5:0]  lsb_value        = 6'd0;
int          pairs_seen       = 0;
int          pair_first_line  [$];
int          pair_take_line   [$];
int          latency_max      = -1;
longint      last_pair_ps     = -1;
int          last_pair_epoch  = -1;
int          interval_histogram [256];
longint      llr_rise_ps      = -1;

// Ring
longint      ring_next_ps     = RING_FIRST_PS;
longint      ring_rise_ps     = 0;
logic        ring_host_done   = 1'b0;
int          group_count      = 0;
logic [10:0] group_config     [1024];
longint      group_first_ps   [1024];
longint      group_last_ps    [1024];
logic        group_held       [1024];
logic        group_after_reset[1024];
int          group_epoch      [1024];
int          group_releases   [1024];
int          readout_group    = -1;
int          readout_bits     = 0;
int          readout_releases = 0;
logic [54:0] readout_word     = '0;
int          status_reads     = 0;

// TAP and BIST
longint      tck_next_ps      = TCK_FIRST_PS;
longint      tck_rise_ps      = 0;
longint      stop_fall_ps     = -1;
longint      stop_until_ps    = -1;
int          hold_line        = -1;
logic        hold_failed      = 1'b0;
logic        tap_host_done    = 1'b0;
logic [3:0]  tap_instruction  = IR_IDCODE;
logic        bist_active      = 1'b0;
logic        bist_again       = 1'b0;
int          bist_start_line  = 0;
int          bist_releases    = 0;
int          bist_runs_done   = 0;
int          bist_runs        = 0;
longint      run_start_ps     [16];
longint      run_done_ps      [16];
int          run_releases     [16];

// ============================================================================
// Helpers
// ============================================================================

function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
endfunction

function automatic real ps_to_ns(input longint value);
    return real'(value) / 1000.0;
endfunction

function automatic int action_of(input int at);
    return int'(control[at][31:28]);
endfunction

function automatic logic [10:0] value_of(input int at);
    return control[at][10:0];
endfunction

function automatic logic signed [5:0] llr_field(input logic [5:0] value);
    return $signed(value);
endfunction

task automatic note(input string text);
    $display("cpmd_tb: line %0d: %s", line, text);
endtask

task automatic fail(input string text);
    errors++;
    if (errors <= ERROR_LIMIT)
        $display("BENCH FAIL %s", text);
    if (errors == ERROR_LIMIT)
        finish_run();
endtask

// Predicted start of a line, from the last observed line of its epoch
function automatic longint line_time(input int at);
    int reference;
    reference = (line >= epoch_start[at]) ? line : epoch_start[at];
    return line_start_ps[reference] + longint'(at - reference) * line_ps;
endfunction

// Line that was current at a past time
function automatic int line_at(input longint time_ps);
    int at;
    at = (line < 0) ? 0 : line;
    while (at > 0 && line_start_ps[at] > time_ps)
        at--;
    return at;
endfunction

// ============================================================================
// Case files
// ============================================================================

function automatic string case_file(input string name);
    return $sformatf("%s/%s/%s.hex", case_folder, test_name, name);
endfunction

task automatic read_case();
    for (int i = 0; i < MAX_LINES; i++) begin
        stim[i]    = '1;
        control[i] = '1;
    end
    for (int i = 0; i < MAX_PAIRS; i++) begin
        expected[i]  = '1;
        saturated[i] = '1;
    end

    $readmemh(case_file("stim"), stim);
    $readmemh(case_file("ctrl"), control);
    $readmemh(case_file("expect"), expected);
    $readmemh(case_file("saturated"), saturated);

    while (line_count < MAX_LINES && stim[line_count] != '1)
        line_count++;
    while (expect_count < MAX_PAIRS && expected[expect_count] != '1)
        expect_count++;

    if (line_count == 0)
        fail($sformatf("no stimulus in %s", case_file("stim")));
    for (int k = 0; k < expect_count; k++)
        if (saturated[k] > 4'd3) begin
            fail($sformatf("%s has no flags for expected pair %0d", case_file("saturated"), k));
            break;
        end
    for (int i = 0; i < line_count; i++)
        if (control[i] == '1) begin
            fail($sformatf("%s is shorter than stim.hex (%0d lines)", case_file("ctrl"), i));
            break;
        end
endtask

// ============================================================================
// Case analysis
// ============================================================================

// Sample pairing, slot and status counts as the specification states them.
// The counts feed the status checks, the taken pairs the latency figure.
task automatic analyse_case();
    logic [10:0] config_word;
    logic        lone;
    int          lone_line;
    logic        drop_next;
    logic        held_by_bist;
    int          bist_line;
    int          count;
    int          windows;
    int          restart;
    int          take_line;
    int          take_first;
    int          sat;
    int          epoch;
    int          first;
    int          clamped [MAX_LINES];

    for (int i = 0; i < MAX_LINES; i++) begin
        clamped[i]      = 0;
        taken_first[i]  = -1;
        unjudged[i]     = 1'b0;
        clears_pairs[i] = 1'b0;
    end

    // Clamped LLRs sent, by line
    for (int k = 0; k < expect_count; k++) begin
        int at;
        at = int'(expected[k][35:12]);
        if (k > 0 && at <= int'(expected[k - 1][35:12]))
            fail($sformatf("expect.hex entry %0d is out of order", k));
        if (at + 1 >= line_count)
            fail($sformatf("expect.hex entry %0d lies past the last line", k));
        else begin
            clamped[at]     += int'(saturated[k][1]);
            clamped[at + 1] += int'(saturated[k][0]);
        end
    end

    config_word  = CONFIG_RESET;
    lone         = 1'b0;
    lone_line    = 0;
    drop_next    = 1'b0;
    held_by_bist = 1'b0;
    bist_line    = -1;
    count        = 0;
    windows      = 0;
    restart      = 0;
    take_line    = -1;
    take_first   = 0;
    sat          = 0;
    epoch        = 0;
    first        = 0;

    for (int at = 0; at < line_count; at++) begin
        int          action;
        int          phase;
        logic [10:0] value;
        logic        late;

        epoch_start[at]   = first;
        epoch_number[at]  = epoch;
        config_before[at] = config_word;
        phase             = at - first;
        action            = action_of(at);
        value             = value_of(at);
        late              = action == ACTION_LOAD && control[at][LATE_LOAD_BIT];

        // forward pass takes the pair completed in the last period
        if (take_line == at) begin
            count          = (count + 1) & 16'hFFFF;
            taken_first[at] = take_first;
            take_line      = -1;
        end

        // window starts
        if (phase % 2 == 0 && restart >= 0 && phase / 2 >= restart && (phase / 2 - restart) % 128 == 0)
            windows = (windows + 1) & 8'hFF;

        sat = (sat + clamped[at] > 255) ? 255 : sat + clamped[at];

        // a late load leaves the sample of its own line to the old value
        if (late)
            pair_sample(at, stim[at][16] && !config_word[DET_RESET_BIT] && !held_by_bist,
                        lone, lone_line, drop_next, take_line, take_first);

        // configuration loads
        if (action == ACTION_LOAD) begin
            if (phase % 2 != 0)
                fail($sformatf("line %0d: ring load on an odd line of its epoch", at));
            if (value[DET_RESET_BIT] && !config_word[DET_RESET_BIT]) begin
                mark_period(at, 1);
                clears_pairs[at] = 1'b1;
                lone      = 1'b0;
                drop_next = 1'b0;
                count     = 0;
                windows   = 0;
                sat       = 0;
                restart   = -1;
                take_line = -1;
                bist_line = -1;
            end
            if (!value[DET_RESET_BIT] && config_word[DET_RESET_BIT]) begin
                restart      = phase / 2 + 1;
                held_by_bist = 1'b0;
            end
            // a change acts only while the detector runs before and after the load
            if (value[PAIR_ALIGN_BIT] != config_word[PAIR_ALIGN_BIT] && !value[DET_RESET_BIT]
                && !config_word[DET_RESET_BIT] && !held_by_bist) begin
                if (lone)
                    lone = 1'b0;
                else
                    drop_next = 1'b1;
            end
            config_word = value;
        end

        // BIST start holds the detector
        if (action == ACTION_BIST) begin
            mark_period(at, (phase % 2 != 0) ? 2 : 1);
            clears_pairs[at] = 1'b1;
            held_by_bist = 1'b1;
            bist_line    = at;
            sat          = 0;
            lone         = 1'b0;
            drop_next    = 1'b0;
            restart      = -1;
            take_line    = -1;
        end

        // samples
        if (!late)
            pair_sample(at, action != ACTION_RESET && stim[at][16] && !config_word[DET_RESET_BIT] && !held_by_bist,
                        lone, lone_line, drop_next, take_line, take_first);

        symbol_count[at]    = count;
        window_count[at]    = windows;
        sat_count[at]       = sat;
        hold_since[at]      = bist_line;
        detector_held[at]   = config_word[DET_RESET_BIT] || held_by_bist;

        // rst_n pulse ends the epoch
        if (action == ACTION_RESET) begin
            mark_reset_line(at, first);
            clears_pairs[at] = 1'b1;
            config_word  = CONFIG_RESET;
            lone         = 1'b0;
            drop_next    = 1'b0;
            held_by_bist = 1'b0;
            bist_line    = -1;
            count        = 0;
            windows      = 0;
            sat          = 0;
            restart      = 0;
            take_line    = -1;
            first        = at + 1;
            epoch++;
        end
    end

    for (int k = 0; k < expect_count; k++) begin
        int at;
        at = int'(expected[k][35:12]);
        if (at < line_count && (at - epoch_start[at]) % 2 != 0)
            fail($sformatf("expect.hex entry %0d: line %0d is not the first line of a period", k, at));
    end
endtask

// Pairing of one line's sample, with the pair taken in the next period
task automatic pair_sample(input int at, input logic accepted, inout logic lone, inout int lone_line,
                           inout logic drop_next, inout int take_line, inout int take_first);
    if (!accepted)
        return;
    if (drop_next)
        drop_next = 1'b0;
    else if (lone) begin
        lone       = 1'b0;
        take_line  = at + (((at - epoch_start[at]) % 2 == 0) ? 2 : 1);
        take_first = lone_line;
    end
    else begin
        lone      = 1'b1;
        lone_line = at;
    end
endtask

// The period of a reset line, and the next periods if asked, are not judged
task automatic mark_period(input int at, input int periods);
    int start;
    start = at - ((at - epoch_start[at]) % 2);
    for (int i = start; i < start + 2 * periods && i < line_count; i++)
        unjudged[i] = 1'b1;
endtask

task automatic mark_reset_line(input int at, input int first);
    int start;
    start = at - ((at - first) % 2);
    for (int i = start; i <= at; i++)
        unjudged[i] = 1'b1;
endtask

// ============================================================================
// Clocks
// ============================================================================

initial begin : core_clock
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 7.5;
    period_ps = longint'(period_ns * 1000.0);
    half      = period_ns / 2.0;
    forever begin
        #(half);
        clk = ~clk;
    end
end

// A host may hold a ring or TAP clock low for a while to place its next edge,
// so both generators take their next rising edge from a variable.
initial begin : ring_clock
    forever begin
        while (now_ps() < ring_next_ps)
            #(ps_to_ns(ring_next_ps - now_ps()));
        ring_clk     = 1'b1;
        ring_rise_ps = ring_next_ps;
        ring_next_ps = ring_next_ps + RING_PERIOD_PS;
        #(ps_to_ns(RING_PERIOD_PS / 2));
        ring_clk     = 1'b0;
    end
end

initial begin : tap_clock
    forever begin
        while (now_ps() < tck_next_ps)
            #(ps_to_ns(tck_next_ps - now_ps()));
        tck         = 1'b1;
        tck_rise_ps = tck_next_ps;
        tck_next_ps = tck_next_ps + TCK_PERIOD_PS;
        #(ps_to_ns(TCK_PERIOD_PS / 2));
        tck         = 1'b0;
    end
end

// ============================================================================
// Run control
// ============================================================================

initial begin : main
    if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
        case_folder = "tests/cases";

    for (int i = 0; i < 256; i++)
        interval_histogram[i] = 0;

    read_case();
    analyse_case();
    $display("cpmd_tb: test %s, %0d lines, %0d output pairs expected", test_name, line_count, expect_count);

    // power-on reset of both domains
    #1;
    rst_n  = 1'b0;
    trst_n = 1'b0;
    #119.9;
    trst_n = 1'b1;
    #79.4;
    rst_n            = 1'b1;
    reset_releases   = 1;
    running          = 1'b1;
    last_line_ps     = now_ps();
end

// Watchdog
initial begin : watchdog
    forever begin
        #5000;
        if (running && !finished && now_ps() - last_line_ps > 20_000_000) begin
            fail($sformatf("watchdog: no smp_clk edge for 20 us after line %0d", line));
            finish_run();
        end
    end
end

task automatic finish_run();
    int median;
    int total;
    int seen;

    if (finished)
        return;
    finished = 1'b1;

    if (errors < ERROR_LIMIT) begin
        if (expect_index < expect_count)
            fail($sformatf("%0d of %0d expected output pairs seen; next expected at line %0d",
                           expect_index, expect_count, int'(expected[expect_index][35:12])));
        if (!ring_host_done)
            fail("ring actions left undone at the end of the case");
        if (!tap_host_done)
            fail("TAP actions left undone at the end of the case");
        if (bist_active)
            fail($sformatf("BIST started at line %0d never reported done", bist_start_line));
    end

    // throughput from the spacing of consecutive pairs
    if (test_name == "workload") begin
        total  = 0;
        median = -1;
        for (int i = 0; i < 256; i++)
            total += interval_histogram[i];
        seen = 0;
        for (int i = 0; i < 256 && median < 0; i++) begin
            seen += interval_histogram[i];
            if (2 * seen >= total && total > 0)
                median = i;
        end
        if (median >= 0)
            $display("FIGURE cycles_per_symbol %0d", median);
        else
            fail("workload gave no consecutive output pairs to time");
    end
    if (latency_max >= 0)
        $display("FIGURE latency_symbols %0d", latency_max);

    $display("cpmd_tb: %0d valid pairs seen, %0d ring status reads, %0d BIST runs done", pairs_seen, status_reads, bist_runs_done);
    if (errors == 0)
        $display("BENCH PASS");
    else
        $display("BENCH FAIL %0d errors", errors);
    $finish;
endtask

// ============================================================================
// Lines, samples and resets
// ============================================================================

always @(posedge smp_clk) begin
    longint now;
    if (running && !finished) begin
        now = now_ps();
        if (line >= 0) begin
            check_line(line);
            check_stopped_start(line);
        end
        line = line + 1;
        last_line_ps = now;
        if (line >= line_count)
            finish_run();
        else begin
            line_start_ps[line] = now;
            if (line > epoch_start[line]) begin
                if (line_ps == 0)
                    line_ps = now - line_start_ps[line - 1];
                else if (now - line_start_ps[line - 1] != line_ps)
                    fail($sformatf("line %0d: smp_clk period %0d ps, earlier %0d ps", line, now - line_start_ps[line - 1], line_ps));
            end

            // pairs in flight, for the latency figure
            if (taken_first[line] >= 0) begin
                pair_first_line.push_back(taken_first[line]);
                pair_take_line.push_back(line);
            end
            if (clears_pairs[line]) begin
                pair_first_line.delete();
                pair_take_line.delete();
            end
        end
    end
end

always @(posedge smp_clk) begin
    if (running && !finished) begin
        #(SAMPLE_DRIVE_NS);
        if (line >= 0 && line < line_count) begin
            smp_valid = stim[line][16];
            smp_data  = stim[line][15:0];
        end
        else begin
            smp_valid = 1'b0;
            smp_data  = 16'h0000;
        end
    end
end

always @(posedge smp_clk) begin
    longint release_ps;
    if (running && !finished) begin
        #(RESET_ASSERT_NS);
        if (line >= 0 && line < line_count && action_of(line) == ACTION_RESET) begin
            rst_n = 1'b0;
            note("rst_n pulse");
            #(RESET_LOW_NS);

            // keep the release clear of a ring_clk edge
            release_ps = now_ps();
            if (ring_next_ps - release_ps < 2000 && ring_next_ps - release_ps > -2000)
                #3.1;
            rst_n = 1'b1;
            reset_releases++;
        end
    end
end

// ============================================================================
// Output checks
// ============================================================================

task automatic check_line(input int at);
    int          phase;
    int          latency;
    int          delay;
    int          interval;
    logic        valid;
    logic        msb;
    logic [5:0]  data;
    logic [5:0]  msb_expected;
    string       seen;

    phase = at - epoch_start[at];
    valid = llr_valid;
    msb   = llr_msb;
    data  = llr_data;
    seen  = $sformatf("seen llr_valid=%0d llr_msb=%0d llr_data=%0d", valid, msb, llr_field(data));

    // framing
    if (valid && msb != (phase % 2 == 0))
        fail($sformatf("line %0d: llr_msb=%0d on the %s line of a period", at, msb, (phase % 2 == 0) ? "first" : "second"));

    if (lsb_line == at) begin
        if (!valid || msb || data != lsb_value)
            fail($sformatf("line %0d: expected LSB LLR %0d, %s", at, llr_field(lsb_value), seen));
        lsb_line = -1;
    end
    else if (expect_index < expect_count && int'(expected[expect_index][35:12]) == at) begin
        msb_expected = expected[expect_index][11:6];
        if (!valid || !msb || data != msb_expected)
            fail($sformatf("line %0d: expected MSB LLR %0d (pair %0d), %s", at, llr_field(msb_expected), expect_index, seen));
        lsb_line  = at + 1;
        lsb_value = expected[expect_index][5:0];
        expect_index++;
    end
    else if (!unjudged[at]) begin
        if (valid)
            fail($sformatf("line %0d: llr_valid %s; %s", at,
                           detector_held[at] ? "while the detector is held in reset" :
                           (expect_index == 0 || at < int'(expected[0][35:12])) ? "before the first data" : "with no pair expected", seen));
        else if (data != 6'd0)
            fail($sformatf("line %0d: llr_data=%0d while llr_valid is low", at, llr_field(data)));
    end

    // Latency and spacing of pairs. Every pair leaves OUTPUT_DELAY periods
    // after the period of its take, which also keeps llr_valid low for the
    // first OUTPUT_DELAY periods after a restart.
    if (valid && msb && phase % 2 == 0) begin
        pairs_seen++;
        if (pair_first_line.size() > 0) begin
            latency = (at - pair_first_line.pop_front() + 1) / 2;
            delay   = (at - pair_take_line.pop_front()) / 2;
            if (latency > latency_max)
                latency_max = latency;
            if (latency > LATENCY_LIMIT)
                fail($sformatf("line %0d: latency %0d symbol periods, above %0d", at, latency, LATENCY_LIMIT));
            if (delay != OUTPUT_DELAY && !unjudged[at])
                fail($sformatf("line %0d: pair sent %0d periods after its take, expected %0d", at, delay, OUTPUT_DELAY));
        end
        else if (!unjudged[at])
            fail($sformatf("line %0d: llr_valid with no pair taken since the last restart", at));
        if (last_pair_epoch == epoch_number[at] && last_pair_ps >= 0) begin
            interval = int'((line_start_ps[at] - last_pair_ps + period_ps / 2) / period_ps);
            interval_histogram[(interval > 255) ? 255 : interval]++;
        end
        last_pair_ps    = line_start_ps[at];
        last_pair_epoch = epoch_number[at];
    end
endtask

// A BIST start made while tck stops in Update-DR must hold the detector within
// HOLD_CYCLES of the falling edge, so every launch phase after that sends
// zeros with llr_msb low for as long as tck stays stopped.
task automatic check_stopped_start(input int at);
    longint launch_ps;

    if (hold_line < 0 || at < hold_line || stop_fall_ps < 0)
        return;
    launch_ps = line_start_ps[at] + period_ps;
    if (launch_ps >= stop_until_ps) begin
        if (!hold_failed)
            note("LLR outputs held at zero while tck stayed stopped in Update-DR");
        hold_line = -1;
    end
    else if (at == hold_line) begin
        if (launch_ps < stop_fall_ps && (at - epoch_start[at]) % 2 == 0 && !llr_msb)
            fail($sformatf("line %0d: llr_msb low before the BIST start, so the detector was not running", at));
    end
    else if (launch_ps >= stop_fall_ps + HOLD_CYCLES * period_ps && !hold_failed
             && (llr_msb || llr_valid || llr_data != 6'd0)) begin
        fail($sformatf("line %0d: llr_msb=%0d llr_valid=%0d llr_data=%0d launched %0d core cycles after the Update-DR fall of a BIST start with tck stopped, expected the detector held",
                       at, llr_msb, llr_valid, llr_field(llr_data), (launch_ps - stop_fall_ps) / period_ps));
        hold_failed = 1'b1;
    end
endtask

always @(posedge llr_clk)
    llr_rise_ps = now_ps();

// The timing exception on the LLR outputs holds only if they change exactly
// one core cycle after the llr_clk edge that frames them and at no other time.
always @(llr_data or llr_valid or llr_msb) begin
    if (running && rst_n && !finished)
        assert (llr_rise_ps >= 0 && now_ps() - llr_rise_ps == period_ps)
        else $error("LLR outputs changed %0d ps after the llr_clk edge, not one core cycle", now_ps() - llr_rise_ps);
end

always @(posedge clk) begin
    if (running && !rst_n && !finished && (llr_valid || llr_data != 6'd0))
        fail($sformatf("line %0d: LLR outputs active while rst_n is asserted", line));
end

// ============================================================================
// Ring host
// ============================================================================

task automatic ring_cycle(input logic data, input logic load);
    ring_din  = data;
    ring_load = load;
    @(posedge ring_clk);
    #(PIN_DRIVE_NS);
endtask

task automatic ring_shift(input logic [10:0] value);
    for (int i = 0; i < RING_BITS; i++)
        ring_cycle((i < 11) ? value[i] : 1'b0, 1'b0);
endtask

function automatic logic late_load(input int at);
    return action_of(at) == ACTION_LOAD && control[at][LATE_LOAD_BIT];
endfunction

// Core cycles from the start of a line to its capture edge, ceil(H/2)
function automatic int capture_cycles();
    int half;
    half = int'(line_ps / period_ps);
    return (half + 1) / 2;
endfunction

function automatic longint load_edge_ps(input int at, input int loads);
    if (late_load(at))
        return line_time(at) + longint'((real'(capture_cycles()) + LOAD_PHASE[loads % 2]) * real'(period_ps));
    return line_time(at) + longint'(LOAD_PHASE[loads % 4] * real'(period_ps));
endfunction

function automatic int next_ring_action(input int from);
    for (int at = from; at < line_count; at++)
        if (action_of(at) == ACTION_LOAD || action_of(at) == ACTION_STATUS)
            return at;
    return line_count;
endfunction

// Ring actions in case order. A load fills the ring with 55 shifts that end
// one ring period before its edge. A status read, or a load that follows
// another too closely for 55 shifts, keeps ring_load high for four more edges.
// The loads in between are ignored while the transfer is pending, so the ring
// keeps its configuration, and the last accepted load brings back the status
// taken after an earlier load of the group.
//
// After rst_n the ring ignores two ring_clk edges and may ignore the third,
// so shifting starts at the fourth. A status read in the first lines of an
// epoch is the first ring access after rst_n instead: ring_load is high from
// the third edge to the eighth, which gives two accepted loads whichever
// edge takes the first, and nothing shifts before them.
initial begin : ring_host
    int          at;
    int          next;
    int          action;
    int          group;
    logic [10:0] value;
    longint      load_ps;
    logic        after_reset;
    logic        first_access;
    int          loads;
    longint      edge_from;
    longint      edge_to;

    wait (running);
    at    = 0;
    loads = 0;
    at = next_ring_action(0);
    while (at < line_count) begin
        action = action_of(at);
        value = (action == ACTION_LOAD) ? value_of(at) : config_before[at];

        // first action of an epoch starts from the first ring cycle after reset
        after_reset  = (group_count == 0 || group_epoch[group_count - 1] != epoch_number[at]);
        first_access = after_reset && action == ACTION_STATUS && at - epoch_start[at] < RING_EARLY_LINES;
        if (first_access) begin
            wait (reset_releases > epoch_number[at]);
            @(posedge ring_clk);
            #(PIN_DRIVE_NS);
            ring_cycle(1'b0, 1'b0);
            load_ps = ring_next_ps;
        end
        else if (after_reset) begin
            wait (reset_releases > epoch_number[at]);
            @(posedge ring_clk);
            #(PIN_DRIVE_NS);
            ring_cycle(1'b0, 1'b0);
            ring_cycle(1'b0, 1'b0);
            ring_shift(value);
            wait (line >= epoch_start[at] && line_ps > 0);
            load_ps = load_edge_ps(at, loads);
            if (load_ps < ring_next_ps) begin
                fail($sformatf("line %0d: ring load comes too soon after reset for 55 shifts", at));
                break;
            end
        end
        else begin
            load_ps = load_edge_ps(at, loads);
            while (load_ps - ring_next_ps >= (RING_BITS + 1) * RING_PERIOD_PS)
                ring_cycle(1'b0, 1'b0);
            if (load_ps - ring_next_ps < RING_BITS * RING_PERIOD_PS) begin
                fail($sformatf("line %0d: ring load too close to the one before", at));
                break;
            end
            ring_next_ps = load_ps - RING_BITS * RING_PERIOD_PS;
            ring_shift(value);
        end
        ring_next_ps = load_ps;

        // group record for the readout
        group = group_count;
        group_config[group]      = value;
        group_first_ps[group]    = load_ps;
        group_after_reset[group] = after_reset;
        group_epoch[group]       = epoch_number[at];
        group_releases[group]    = reset_releases;
        group_held[group]        = (action == ACTION_STATUS);

        // close followers join the group
        next = next_ring_action(at + 1);
        while (next < line_count && epoch_number[next] == epoch_number[at]
               && line_time(next) - (load_ps + 4 * RING_PERIOD_PS) < (RING_BITS + 1) * RING_PERIOD_PS) begin
            if (action_of(next) == ACTION_LOAD && value_of(next) != value)
                fail($sformatf("lines %0d and %0d: ring loads too close for 55 shifts carry different values", at, next));
            group_held[group] = 1'b1;
            next = next_ring_action(next + 1);
        end
        group_count++;

        ring_cycle(1'b0, 1'b1);
        edge_from = late_load(at) ? capture_cycles() * period_ps : 0;
        edge_to   = late_load(at) ? edge_from + period_ps : 2 * period_ps;
        if (first_access)
            note("ring load from the third ring_clk edge after rst_n");
        else if (line != at || ring_rise_ps - line_start_ps[at] <= edge_from || ring_rise_ps - line_start_ps[at] >= edge_to)
            fail($sformatf("line %0d: ring load edge at %0.1f ns missed core cycles %0d to %0d of its line",
                           at, ps_to_ns(ring_rise_ps), edge_from / period_ps, edge_to / period_ps - 1));
        if (group_held[group])
            repeat (first_access ? 5 : 4)
                ring_cycle(1'b0, 1'b1);
        group_last_ps[group] = ring_rise_ps;
        ring_load = 1'b0;
        loads++;
        at = next;
    end
    ring_load      = 1'b0;
    ring_host_done = 1'b1;
end

// ============================================================================
// Ring readout
// ============================================================================

// After the last load edge of a group, ring_dout gives RING[0] and then one
// bit per shift, first the configuration just loaded and then the status.
always @(posedge ring_clk) begin
    if (running && ring_load && rst_n) begin
        readout_group    = group_count - 1;
        readout_bits     = 0;
        readout_releases = reset_releases;
    end
end

always @(negedge ring_clk) begin
    if (running && readout_group >= 0 && readout_bits < RING_BITS) begin
        if (readout_releases != reset_releases || !rst_n)
            readout_group = -1;
        else begin
            readout_word[readout_bits] = ring_dout;
            readout_bits++;
            if (readout_bits == RING_BITS) begin
                check_readout(readout_group, readout_word);
                readout_group = -1;
            end
        end
    end
end

task automatic check_readout(input int group, input logic [54:0] word);
    int     source;
    longint from_ps;
    longint until_ps;

    status_reads++;
    if (word[10:0] != group_config[group])
        fail($sformatf("ring load at %0.1f ns: configuration reads back %03h, loaded %03h",
                       ps_to_ns(group_first_ps[group]), word[10:0], group_config[group]));

    // snapshot of this group, of the one before, or the reset value
    if (group_held[group])
        source = group;
    else if (group_after_reset[group])
        source = -1;
    else
        source = group - 1;

    if (source < 0) begin
        if (word[54:11] != '0)
            fail($sformatf("ring load at %0.1f ns: status %011h after reset, expected zero",
                           ps_to_ns(group_first_ps[group]), word[54:11]));
    end
    else begin
        from_ps  = group_first_ps[source];
        until_ps = group_last_ps[source] + 6 * period_ps;
        check_status(word, group_releases[source], line_at(from_ps), line_at(until_ps), from_ps, until_ps);
    end
endtask

task automatic check_status(input logic [54:0] word, input int releases, input int first, input int last,
                            input longint from_ps, input longint until_ps);
    int   symbols;
    int   windows;
    int   saturated;
    logic done;
    logic busy;
    logic [9:0] failed;
    logic symbols_ok;
    logic windows_ok;
    logic saturated_ok;
    int   run;
    string where;

    symbols   = int'(word[26:11]);
    windows   = int'(word[34:27]);
    saturated = int'(word[42:35]);
    done      = word[43];
    busy      = word[44];
    failed    = word[54:45];
    where     = $sformatf("status of the ring load at line %0d", first);

    // Counts may be those of any line the snapshot can fall in. A BIST run
    // clears them, and its end restarts the window count.
    symbols_ok   = 1'b0;
    windows_ok   = 1'b0;
    saturated_ok = 1'b0;
    for (int at = (first - 2 < epoch_start[first]) ? epoch_start[first] : first - 2; at <= last; at++) begin
        if (symbols == symbol_count[at] || (hold_since[at] >= 0 && symbols == 0))
            symbols_ok = 1'b1;
        if (windows == window_count[at] || (hold_since[at] >= 0 && windows <= (at - hold_since[at]) / 256 + 1))
            windows_ok = 1'b1;
        if (saturated == sat_count[at])
            saturated_ok = 1'b1;
    end
    if (first - 2 < epoch_start[first]) begin
        symbols_ok   = symbols_ok || symbols == 0;
        windows_ok   = windows_ok || windows == 0;
        saturated_ok = saturated_ok || saturated == 0;
    end
    if (!symbols_ok)
        fail($sformatf("%s: symbol_count %0d, expected %0d (lines %0d to %0d)", where, symbols, symbol_count[last], first, last));
    if (!windows_ok)
        fail($sformatf("%s: window_count %0d, expected %0d (lines %0d to %0d)", where, windows, window_count[last], first, last));
    if (!saturated_ok)
        fail($sformatf("%s: sat_count %0d, expected %0d (lines %0d to %0d)", where, saturated, sat_count[last], first, last));

    // BIST fields
    if (failed != 10'd0)
        fail($sformatf("%s: bist_fail %03h", where, failed));
    if (done && busy)
        fail($sformatf("%s: bist_done and bist_running both set", where));
    // last BIST run of this reset epoch that can precede the snapshot
    run = -1;
    for (int k = 0; k < bist_runs; k++)
        if (run_releases[k] == releases && run_start_ps[k] <= until_ps)
            run = k;
    if (run < 0) begin
        if (done || busy)
            fail($sformatf("%s: BIST fields set with no BIST run since reset", where));
    end
    else if (run_start_ps[run] < from_ps && run_done_ps[run] >= 0 && run_done_ps[run] < from_ps && (!done || busy))
        fail($sformatf("%s: bist_done %0d bist_running %0d after the TAP saw the run end", where, done, busy));
endtask

// ============================================================================
// TAP host
// ============================================================================

// Every task is inlined into the process that calls it when the bench is
// built, so one engine process builds and runs the step programs that the TAP
// host asks for, and the host process stays small enough to compile. Each step drives TMS and TDI
// after a rising edge, strobes TDO before the next rising edge and returns
// after that edge. Outside a shift the strobe must see tdo floating.
typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR_SCAN, SELECT_IR_SCAN,
    CAPTURE_DR, CAPTURE_IR, SHIFT_DR, SHIFT_IR, EXIT1_DR, EXIT1_IR,
    PAUSE_DR, PAUSE_IR, EXIT2_DR, EXIT2_IR, UPDATE_DR, UPDATE_IR
} tap_state_t;

localparam int STEP_LIMIT = 512;

logic        step_tms      [STEP_LIMIT];
logic        step_tdi      [STEP_LIMIT];
tap_state_t  step_state    [STEP_LIMIT];
longint      step_stop_ps  [STEP_LIMIT];
int          step_count    = 0;
logic        shifted_out   [STEP_LIMIT];
int          shifted_count = 0;
longint      tap_point_ps  = -1;

// Requests to the engine
localparam int TAP_IDLE        = 0;
localparam int TAP_LEAVE_RESET = 1;
localparam int TAP_IR          = 2;
localparam int TAP_DR          = 3;
localparam int TAP_EMPTY_DR    = 4;
localparam int TAP_TMS_RESET   = 5;
localparam int TAP_EMPTY_IR    = 6;
localparam int TAP_DR_STOPPED  = 7;

int          request_kind   = TAP_IDLE;
logic [31:0] request_data   = '0;
int          request_bits   = 0;
int          request_split  = 0;
logic        request_pause  = 1'b0;
tap_state_t  request_stop   = UPDATE_DR;
longint      request_low_ps = 0;
logic        request_ready  = 1'b0;

function automatic void tap_clear();
    step_count = 0;
endfunction

function automatic void tap_add(input logic tms_value, input logic tdi_value, input tap_state_t state);
    if (step_count < STEP_LIMIT) begin
        step_tms[step_count]     = tms_value;
        step_tdi[step_count]     = tdi_value;
        step_state[step_count]   = state;
        step_stop_ps[step_count] = 0;
        step_count++;
    end
endfunction

function automatic void tap_add_idle(input int count);
    for (int i = 0; i < count; i++)
        tap_add(1'b0, 1'b0, RUN_TEST_IDLE);
endfunction

// Shift and update, with a pause after bit split (none if 0) and another
// before the update if asked
function automatic void tap_add_shift(input int bits, input logic [31:0] data, input int split,
                                      input logic pause_end, input logic ir);
    for (int i = 0; i < bits; i++) begin
        tap_add(i == bits - 1 || i == split - 1, data[i], ir ? SHIFT_IR : SHIFT_DR);
        if (i == split - 1 && i != bits - 1) begin
            tap_add(1'b0, 1'b0, ir ? EXIT1_IR : EXIT1_DR);
            tap_add(1'b0, 1'b0, ir ? PAUSE_IR : PAUSE_DR);
            tap_add(1'b1, 1'b0, ir ? PAUSE_IR : PAUSE_DR);
            tap_add(1'b0, 1'b0, ir ? EXIT2_IR : EXIT2_DR);
        end
    end
    if (pause_end) begin
        tap_add(1'b0, 1'b0, ir ? EXIT1_IR : EXIT1_DR);
        tap_add(1'b1, 1'b0, ir ? PAUSE_IR : PAUSE_DR);
        tap_add(1'b1, 1'b0, ir ? EXIT2_IR : EXIT2_DR);
    end
    else
        tap_add(1'b1, 1'b0, ir ? EXIT1_IR : EXIT1_DR);
    tap_add(1'b0, 1'b0, ir ? UPDATE_IR : UPDATE_DR);
endfunction

function automatic void tap_add_ir(input logic [3:0] code, input int split = 0, input logic pause_end = 1'b0);
    tap_add(1'b1, 1'b0, RUN_TEST_IDLE);
    tap_add(1'b1, 1'b0, SELECT_DR_SCAN);
    tap_add(1'b0, 1'b0, SELECT_IR_SCAN);
    tap_add(1'b0, 1'b0, CAPTURE_IR);
    tap_add_shift(4, {28'd0, code}, split, pause_end, 1'b1);
    tap_instruction = code;
endfunction

function automatic void tap_add_dr(input int bits, input logic [31:0] data, input int split = 0, input logic pause_end = 1'b0);
    tap_add(1'b1, 1'b0, RUN_TEST_IDLE);
    tap_add(1'b0, 1'b0, SELECT_DR_SCAN);
    tap_add(1'b0, 1'b0, CAPTURE_DR);
    tap_add_shift(bits, data, split, pause_end, 1'b0);
endfunction

// DR scan that stops tck low for low_ps after the falling edge in Update-DR,
// or after the rising edge that leaves Update-DR for Run-Test/Idle
function automatic void tap_add_dr_stopped(input int bits, input logic [31:0] data, input tap_state_t stop,
                                           input longint low_ps);
    tap_add_dr(bits, data);
    step_stop_ps[step_count - ((stop == UPDATE_DR) ? 2 : 1)] = low_ps;
endfunction

// Capture-DR straight to Exit1-DR, used with IDCODE and BYPASS only, because
// an update of the BIST register with its captured bit 0 could start a run
function automatic void tap_add_empty_dr();
    tap_add(1'b1, 1'b0, RUN_TEST_IDLE);
    tap_add(1'b0, 1'b0, SELECT_DR_SCAN);
    tap_add(1'b1, 1'b0, CAPTURE_DR);
    tap_add(1'b1, 1'b0, EXIT1_DR);
    tap_add(1'b0, 1'b0, UPDATE_DR);
endfunction

// Capture-IR straight to Exit1-IR, so the update takes the captured 0101,
// which is no instruction of the chip and selects BYPASS
function automatic void tap_add_empty_ir();
    tap_add(1'b1, 1'b0, RUN_TEST_IDLE);
    tap_add(1'b1, 1'b0, SELECT_DR_SCAN);
    tap_add(1'b0, 1'b0, SELECT_IR_SCAN);
    tap_add(1'b1, 1'b0, CAPTURE_IR);
    tap_add(1'b1, 1'b0, EXIT1_IR);
    tap_add(1'b0, 1'b0, UPDATE_IR);
    tap_instruction = IR_CAPTURE;
endfunction

// Five clocks with tms high reset the TAP as trst_n does
function automatic void tap_add_tms_reset();
    tap_add(1'b1, 1'b0, RUN_TEST_IDLE);
    tap_add(1'b1, 1'b0, SELECT_DR_SCAN);
    tap_add(1'b1, 1'b0, SELECT_IR_SCAN);
    tap_add(1'b1, 1'b0, TEST_LOGIC_RESET);
    tap_add(1'b1, 1'b0, TEST_LOGIC_RESET);
    tap_add(1'b0, 1'b0, TEST_LOGIC_RESET);
    tap_instruction = IR_IDCODE;
endfunction

function automatic logic [31:0] shifted(input int first, input int bits);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < bits; i++)
        value[i] = shifted_out[first + i];
    return value;
endfunction

task automatic tap_run();
    logic out;
    if (now_ps() != tap_point_ps) begin
        @(posedge tck);
        #(PIN_DRIVE_NS);
    end
    shifted_count = 0;
    for (int i = 0; i < step_count; i++) begin
        tms = step_tms[i];
        tdi = step_tdi[i];
        @(negedge tck);
        #(TDO_STROBE_NS);
        out = tdo;
        @(posedge tck);
        #(PIN_DRIVE_NS);
        if (step_stop_ps[i] > 0) begin
            stop_fall_ps  = tck_rise_ps + TCK_PERIOD_PS / 2;
            stop_until_ps = stop_fall_ps + step_stop_ps[i];
            tck_next_ps   = stop_until_ps;
        end
        if (step_state[i] == SHIFT_DR || step_state[i] == SHIFT_IR) begin
            shifted_out[shifted_count] = out;
            shifted_count++;
        end
        else if (out !== 1'b1)
            fail($sformatf("line %0d: tdo driven in %s", line, step_state[i].name()));
    end
    tap_point_ps = now_ps();
    tap_clear();
endtask

initial begin : tap_engine
    forever begin
        wait (request_ready);
        case (request_kind)
            TAP_IDLE:        tap_add_idle(request_bits);
            TAP_LEAVE_RESET: tap_add(1'b0, 1'b0, TEST_LOGIC_RESET);
            TAP_IR:          tap_add_ir(request_data[3:0], request_split, request_pause);
            TAP_DR:          tap_add_dr(request_bits, request_data, request_split, request_pause);
            TAP_EMPTY_DR:    tap_add_empty_dr();
            TAP_TMS_RESET:   tap_add_tms_reset();
            TAP_EMPTY_IR:    tap_add_empty_ir();
            TAP_DR_STOPPED:  tap_add_dr_stopped(request_bits, request_data, request_stop, request_low_ps);
            default:         tap_add_idle(1);
        endcase
        tap_run();
        request_ready = 1'b0;
    end
end

task automatic tap_do(input int kind, input logic [31:0] data = '0, input int bits = 0,
                      input int split = 0, input logic pause = 1'b0);
    request_kind  = kind;
    request_data  = data;
    request_bits  = bits;
    request_split = split;
    request_pause = pause;
    request_ready = 1'b1;
    wait (!request_ready);
endtask

task automatic tap_do_stopped(input logic [31:0] data, input int bits, input tap_state_t stop, input longint low_ps);
    request_stop   = stop;
    request_low_ps = low_ps;
    tap_do(TAP_DR_STOPPED, data, bits);
endtask

// ----------------------------------------------------------------------------
// Checks of the TAP registers
// ----------------------------------------------------------------------------

task automatic check_ir_capture(input int first);
    if (shifted(first, 4) != {28'd0, IR_CAPTURE})
        fail($sformatf("TAP Capture-IR gave %04b, expected %04b", shifted(first, 4), IR_CAPTURE));
endtask

task automatic check_idcode(input int first, input string when);
    if (shifted(first, 32) != IDCODE)
        fail($sformatf("IDCODE %08h %s, expected %08h", shifted(first, 32), when, IDCODE));
endtask

localparam [15:0] BYPASS_PATTERN = 16'hB38D;

task automatic check_bypass(input int first, input logic [3:0] code);
    if (shifted(first, 16) != {16'd0, BYPASS_PATTERN[14:0], 1'b0})
        fail($sformatf("instruction %04b: DR shifts out %04h for %04h, expected a one-bit bypass",
                       code, shifted(first, 16), BYPASS_PATTERN));
endtask

// ----------------------------------------------------------------------------
// BIST through the TAP
// ----------------------------------------------------------------------------

// BIST start with Update-DR entered early in its line, or in the middle of
// the rst_n pulse of its line. A BIST line may stop tck low after the fall in
// Update-DR, or after the next rise in Run-Test/Idle until the run is over,
// which is then read after three tck cycles in Run-Test/Idle.
task automatic tap_bist_start(input int at);
    longint      update_ps;
    longint      entered_ps;
    longint      first_ps;
    real         offset_ns;
    int          releases;
    int          variant;
    logic [11:0] status;

    // epoch of the request, also when an rst_n pulse follows it
    releases = reset_releases;
    if (tap_instruction != IR_BIST) begin
        tap_do(TAP_IR, IR_BIST);
        check_ir_capture(0);
    end
    if (line < epoch_start[at]) begin
        fail($sformatf("line %0d: BIST start too soon after rst_n", at));
        return;
    end
    offset_ns = bist_in_reset(at) ? RESET_ASSERT_NS + RESET_LOW_NS / 2.0 : BIST_PHASE * period_ns;
    update_ps = line_time(at) + longint'(offset_ns * 1000.0);
    first_ps  = update_ps - (3 + BIST_BITS) * TCK_PERIOD_PS;
    if (first_ps < tck_next_ps) begin
        fail($sformatf("line %0d: no time left to start BIST", at));
        return;
    end
    tck_next_ps = tck_next_ps + (first_ps - tck_next_ps) % TCK_PERIOD_PS;
    if (first_ps > tck_next_ps)
        tap_do(TAP_IDLE, '0, int'((first_ps - tck_next_ps) / TCK_PERIOD_PS));

    variant = (action_of(at) == ACTION_BIST) ? int'(value_of(at)) : 0;
    case (variant)
        BIST_STOP_UPDATE: begin
            hold_line    = at;
            hold_failed  = 1'b0;
            stop_fall_ps = -1;
            tap_do_stopped(32'h0000_0001, BIST_BITS, UPDATE_DR, STOP_LINES * line_ps);
            entered_ps = stop_fall_ps - TCK_PERIOD_PS / 2;
        end
        BIST_STOP_IDLE: begin
            tap_do_stopped(32'h0000_0001, BIST_BITS, RUN_TEST_IDLE, STOP_CYCLES * period_ps);
            entered_ps = tck_rise_ps - TCK_PERIOD_PS;
        end
        default: begin
            tap_do(TAP_DR, 32'h0000_0001, BIST_BITS);
            entered_ps = tck_rise_ps - TCK_PERIOD_PS;
        end
    endcase
    if (line_at(update_ps) != at || entered_ps != update_ps)
        fail($sformatf("line %0d: BIST start missed its line", at));
    if (shifted(0, BIST_BITS) & 32'h2)
        fail($sformatf("line %0d: BIST started while a run was going", at));
    if (bist_in_reset(at))
        note("BIST start requested while rst_n is low");
    else if (variant == BIST_STOP_UPDATE)
        note($sformatf("BIST started through the TAP, tck stopped in Update-DR for %0d lines", STOP_LINES));
    else
        note("BIST started through the TAP");

    bist_active     = 1'b1;
    bist_again      = 1'b0;
    bist_start_line = at;
    bist_releases   = releases;
    if (bist_runs < 16) begin
        run_start_ps[bist_runs] = update_ps;
        run_done_ps[bist_runs]  = -1;
        run_releases[bist_runs] = releases;
        bist_runs++;
    end

    // run over while tck was stopped
    if (variant == BIST_STOP_IDLE) begin
        tap_do(TAP_IDLE, '0, 3);
        tap_do(TAP_DR, '0, BIST_BITS);
        status      = shifted(0, BIST_BITS);
        bist_active = 1'b0;
        if (status != 12'h001)
            fail($sformatf("line %0d: BIST status %03h after tck stopped for %0d core cycles in Run-Test/Idle, expected 001",
                           line, status, STOP_CYCLES));
        else begin
            run_done_ps[bist_runs - 1] = now_ps();
            bist_runs_done++;
            note($sformatf("BIST done while tck was stopped for %0d core cycles, read 001 after it ran again", STOP_CYCLES));
        end
    end
endtask

// One poll well inside a run asks for a start again, which the engine must
// ignore. A restart would show as a run far longer than 26,000 cycles.
task automatic tap_bist_poll();
    logic [11:0] status;
    int          releases;
    logic        request;

    releases = reset_releases;
    request  = !bist_again && line - bist_start_line >= BIST_AGAIN_LINES && bist_releases == reset_releases;
    if (tap_instruction != IR_BIST) begin
        tap_do(TAP_IR, IR_BIST);
        check_ir_capture(0);
    end
    tap_do(TAP_DR, {31'd0, request}, BIST_BITS);
    status = shifted(0, BIST_BITS);

    if (request) begin
        bist_again = 1'b1;
        if (status[0])
            fail($sformatf("line %0d: BIST done %0d lines after its start, far short of its run", line, line - bist_start_line));
    end
    if (releases != reset_releases)
        return;
    if (status[11:2] != 10'd0)
        fail($sformatf("line %0d: bist_fail %03h", line, status[11:2]));

    // rst_n aborts the run and clears its results
    if (bist_releases != reset_releases) begin
        if (status != 12'd0)
            fail($sformatf("line %0d: BIST status %03h after rst_n, expected cleared and no run", line, status));
        else if (bist_in_reset(bist_start_line))
            note("BIST start request inside rst_n ignored");
        else
            note("BIST run aborted by rst_n, results cleared");
        bist_active = 1'b0;
    end
    else if (status[0]) begin
        if (status[1])
            fail($sformatf("line %0d: bist_done with bist_running", line));
        bist_active = 1'b0;
        if (bist_runs > 0)
            run_done_ps[bist_runs - 1] = now_ps();
        bist_runs_done++;
        note($sformatf("BIST done, no SRAM failed, seen %0d lines after its start", line - bist_start_line));
    end
    else if (!status[1])
        fail($sformatf("line %0d: BIST started at line %0d neither running nor done", line, bist_start_line));
    else if (line - bist_start_line > BIST_LIMIT_LINES) begin
        fail($sformatf("BIST started at line %0d still running at line %0d", bist_start_line, line));
        bist_active = 1'b0;
    end
endtask

// ----------------------------------------------------------------------------
// TAP sequence of the run
// ----------------------------------------------------------------------------

// An rst_n pulse with value 1 holds a BIST start request inside its low time
function automatic logic bist_in_reset(input int at);
    return action_of(at) == ACTION_RESET && value_of(at) == 11'd1;
endfunction

function automatic int next_tap_event(input int from);
    for (int at = from; at < line_count; at++)
        if (action_of(at) == ACTION_BIST || action_of(at) == ACTION_TRST || bist_in_reset(at))
            return at;
    return line_count;
endfunction

initial begin : tap_host
    int   event_line;
    int   last_poll;
    logic checks;

    wait (running);
    checks     = (test_name == "tap") || next_tap_event(0) < line_count;
    event_line = next_tap_event(0);
    @(posedge tck);
    #(PIN_DRIVE_NS);
    tap_point_ps = now_ps();
    tms          = 1'b0;

    // IDCODE after reset, IR capture, BYPASS with its own and an unused
    // code, an IR update without shift, pauses, the TMS reset, and cleared
    // BIST results
    if (checks) begin
        tap_do(TAP_LEAVE_RESET);
        tap_do(TAP_DR, '0, 32);
        check_idcode(0, "after reset");
        tap_do(TAP_IR, IR_BYPASS);
        check_ir_capture(0);
        tap_do(TAP_DR, {16'd0, BYPASS_PATTERN}, 16);
        check_bypass(0, IR_BYPASS);
        tap_do(TAP_EMPTY_DR);
        tap_do(TAP_IR, IR_UNUSED, 0, 2, 1'b1);
        check_ir_capture(0);
        tap_do(TAP_DR, {16'd0, BYPASS_PATTERN}, 16, 8, 1'b1);
        check_bypass(0, IR_UNUSED);
        tap_do(TAP_EMPTY_IR);
        tap_do(TAP_DR, {16'd0, BYPASS_PATTERN}, 16);
        check_bypass(0, IR_CAPTURE);
        tap_do(TAP_TMS_RESET);
        tap_do(TAP_DR, '0, 32);
        check_idcode(0, "after five clocks with tms high");
        tap_do(TAP_IR, IR_BIST);
        check_ir_capture(0);
        tap_do(TAP_DR, '0, BIST_BITS);
        if (shifted(0, BIST_BITS) != 32'd0)
            fail($sformatf("BIST status %03h after reset, expected zero", shifted(0, BIST_BITS)));
    end
    last_poll = line;

    while (event_line < line_count || bist_active) begin
        if (event_line < line_count && (action_of(event_line) == ACTION_BIST || bist_in_reset(event_line))
            && line >= event_line - TAP_START_LINES) begin
            tap_bist_start(event_line);
            last_poll  = line;
            event_line = next_tap_event(event_line + 1);
        end
        else if (event_line < line_count && action_of(event_line) == ACTION_TRST && line >= event_line) begin
            // trst_n pulse with a rising tck edge inside it, then IDCODE
            // from the first cycle after it
            #(TRST_ASSERT_NS);
            trst_n = 1'b0;
            @(posedge tck);
            #(TDO_STROBE_NS);
            trst_n = 1'b1;
            #(PIN_DRIVE_NS - TDO_STROBE_NS);
            tap_point_ps    = now_ps();
            tap_instruction = IR_IDCODE;
            tap_do(TAP_LEAVE_RESET);
            tap_do(TAP_DR, '0, 32);
            check_idcode(0, "after trst_n");
            note("trst_n pulse, IDCODE read from the first cycle after it");
            last_poll  = line;
            event_line = next_tap_event(event_line + 1);
        end
        else if (bist_active && (line - last_poll >= TAP_POLL_LINES || bist_releases != reset_releases)
                 && (event_line >= line_count || line + TAP_SCAN_LINES < event_line - TAP_START_LINES)) begin
            if (bist_releases != reset_releases)
                #500;
            tap_bist_poll();
            last_poll = line;
        end
        else if (event_line < line_count && line >= event_line) begin
            fail($sformatf("line %0d: TAP action came while the TAP was busy", event_line));
            event_line = next_tap_event(event_line + 1);
        end
        else
            tap_do(TAP_IDLE, '0, 1);
    end
    tap_host_done = 1'b1;
end

endmodule
