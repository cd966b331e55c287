// ============================================================================
// cpmd_tap.v  -  test access port with IDCODE, BYPASS and BIST
// ============================================================================

module cpmd_tap (
    input  wire       tck,
    input  wire       trst_n,
    input  wire       tms,
    input  wire       tdi,
    output reg        tdo,
    output reg        tdo_enable,

    input  wire       rst_n,
    input  wire       test_mode,

    input  wire       clk,
    input  wire       core_rst_n,
    output reg        bist_start,
    input  wire       bist_done,
    input  wire       bist_running,
    input  wire [9:0] bist_fail
);

    // ------------------------------------------------------------------------
    // Controller states and instructions
    // ------------------------------------------------------------------------

    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] SELECT_DR        = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR        = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hD;

    localparam [3:0]  IDCODE          = 4'b0001;
    localparam [3:0]  BIST            = 4'b0010;
    localparam [3:0]  IR_CAPTURE      = 4'b0101;
    localparam [31:0] IDCODE_VALUE    = 32'h1C3D_0001;

    // ------------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------------

    reg [3:0] state;
    reg [3:0] next_state;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET : next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE    : next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_DR        : next_state = tms ? SELECT_IR        : CAPTURE_DR;
            CAPTURE_DR       : next_state = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR         : next_state = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR         : next_state = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR         : next_state = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR         : next_state = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR        : next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_IR        : next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR       : next_state = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR         : next_state = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR         : next_state = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR         : next_state = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR         : next_state = tms ? UPDATE_IR        : SHIFT_IR;
            default          : next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // ------------------------------------------------------------------------
    // BIST status from the clk domain
    // ------------------------------------------------------------------------

    wire        done_sync;
    wire        running_sync;
    wire        taken_sync;
    reg         request;
    reg         taken;

    cpmd_sync u_done_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (bist_done),
        .q     (done_sync)
    );

    cpmd_sync u_running_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (bist_running),
        .q     (running_sync)
    );

    cpmd_sync u_taken_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (taken),
        .q     (taken_sync)
    );

    // A start in flight reads as running. Done stays hidden until running has
    // fallen, because the engine clears done and the fail bits on its start
    // edge while the two synchronizers may resolve a cycle apart.
    wire        running_view = running_sync | request;
    wire        done_view    = done_sync & ~running_view;
    wire [9:0]  fail_view    = done_view ? bist_fail : 10'd0;
    wire [11:0] bist_status  = {fail_view, running_view, done_view};

    // ------------------------------------------------------------------------
    // Instruction and data registers
    // ------------------------------------------------------------------------

    reg [3:0]  ir_shift;
    reg [3:0]  instruction;
    reg [31:0] dr_shift;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift    <= 4'd0;
            instruction <= IDCODE;
            dr_shift    <= 32'd0;
        end else begin
            case (state)
                TEST_LOGIC_RESET : instruction <= IDCODE;
                CAPTURE_IR       : ir_shift    <= IR_CAPTURE;
                SHIFT_IR         : ir_shift    <= {tdi, ir_shift[3:1]};
                UPDATE_IR        : instruction <= ir_shift;
                default          : ;
            endcase

            // IDCODE 32 bits, BIST 12 bits, BYPASS 1 bit, all through dr_shift[0]
            if (state == CAPTURE_DR) begin
                case (instruction)
                    IDCODE  : dr_shift        <= IDCODE_VALUE;
                    BIST    : dr_shift[11:0]  <= bist_status;
                    default : dr_shift[0]     <= 1'b0;
                endcase
            end else if (state == SHIFT_DR) begin
                case (instruction)
                    IDCODE  : dr_shift        <= {tdi, dr_shift[31:1]};
                    BIST    : dr_shift[11:0]  <= {tdi, dr_shift[11:1]};
                    default : dr_shift[0]     <= tdi;
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Start request
    // ------------------------------------------------------------------------

    // rst_n also clears a request that the engine has not taken yet, so that
    // no run starts by itself after the core reset ends. The release comes
    // through a synchronizer on tck.
    wire core_reset_sync;
    wire request_rst_n = trst_n & (test_mode ? rst_n : core_reset_sync);

    cpmd_sync u_core_reset_sync (
        .clk   (tck),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (core_reset_sync)
    );

    // Made on the falling edge in Update-DR, as IEEE 1149.1 updates there,
    // and held until the engine acknowledges the start. The acknowledge
    // stays up while the request does, so a run that begins and ends while
    // tck is stopped still clears it when tck runs again.
    always @(negedge tck or negedge request_rst_n) begin
        if (!request_rst_n) begin
            request <= 1'b0;
        end else if (state == UPDATE_DR && instruction == BIST && dr_shift[0] && !running_view) begin
            request <= 1'b1;
        end else if (taken_sync) begin
            request <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Test data output
    // ------------------------------------------------------------------------

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo        <= 1'b0;
            tdo_enable <= 1'b0;
        end else begin
            tdo        <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
            tdo_enable <= (state == SHIFT_IR) | (state == SHIFT_DR);
        end
    end

    // ------------------------------------------------------------------------
    // Start pulse in the clk domain
    // ------------------------------------------------------------------------

    // The request is a level that falls once the start is acknowledged, not
    // a toggle, so a reset of one side alone never fakes a start on the other
    wire request_sync;
    reg  request_seen;

    cpmd_sync u_request_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // The acknowledge rises one cycle after the engine raised bist_running
    // and cleared bist_done, so the TAP never sees it before that status
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_seen <= 1'b0;
            bist_start   <= 1'b0;
            taken        <= 1'b0;
        end else begin
            request_seen <= request_sync;
            bist_start   <= request_sync & ~request_seen;
            taken        <= request_sync & (taken | bist_running);
        end
    end

endmodule
