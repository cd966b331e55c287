// ============================================================================
// cpmd_sample_if.v  -  sample capture and symbol pairing
// ============================================================================

module cpmd_sample_if #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        det_rst_n,
    input  wire        div_clk,
    input  wire [5:0]  timer,

    // Sample port
    input  wire [15:0] smp_data,
    input  wire        smp_valid,

    // Configuration
    input  wire        pair_align,

    // Slot of the forward pass, I0 Q0 I1 Q1
    output reg  [31:0] samples,
    output reg         occupied,
    output reg         pair_ready
);

    localparam       HALF_PERIOD = (64 + LANES - 1) / LANES;
    localparam       PERIOD      = 2 * HALF_PERIOD;
    localparam       HIGH_CYCLES = (HALF_PERIOD + 1) / 2;

    // A sample is taken in the first clk cycle after the divided clock's
    // falling edge captured it. A ring load reaches pair_align and the
    // detector reset 3 and 4 cycles after its ring_clk edge, so a sample
    // captured before that edge is always taken under the old value.
    localparam [5:0] FIRST_TAKE  = HIGH_CYCLES[5:0];
    localparam [5:0] SECOND_TAKE = HALF_PERIOD[5:0] + HIGH_CYCLES[5:0];
    localparam [5:0] PERIOD_LAST = PERIOD[5:0] - 6'd1;

    // ========================================================================
    // Capture
    // ========================================================================

    reg [15:0] capture_data;
    reg        capture_valid;

    always @(negedge div_clk) begin
        capture_data  <= smp_data;
        capture_valid <= smp_valid;
    end

    // ========================================================================
    // Pairing
    // ========================================================================

    reg        pair_align_applied;
    reg        period_seen;
    reg [15:0] lone;
    reg        lone_valid;
    reg        drop_next;
    reg [31:0] pair;

    wire take       = period_seen & ((timer == FIRST_TAKE) | (timer == SECOND_TAKE));
    wire accept     = take & capture_valid;
    wire period_end = (timer == PERIOD_LAST);

    // Follows the ring even while the detector is held in reset, so a release
    // is never mistaken for an alignment change
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pair_align_applied <= 1'b0;
        end else begin
            pair_align_applied <= pair_align;
        end
    end

    // No take is made before the first period after reset starts, so a
    // capture register still holding its power-up value is never taken
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            period_seen <= 1'b0;
        end else if (period_end) begin
            period_seen <= 1'b1;
        end
    end

    // An alignment change discards the lone sample, or else the next one
    wire align_change = pair_align ^ pair_align_applied;
    wire lone_kept    = lone_valid & ~align_change;
    wire drop_armed   = drop_next | (align_change & ~lone_valid);

    always @(posedge clk or negedge det_rst_n) begin
        if (!det_rst_n) begin
            lone       <= 16'd0;
            lone_valid <= 1'b0;
            drop_next  <= 1'b0;
            pair       <= 32'd0;
            pair_ready <= 1'b0;
            samples    <= 32'd0;
            occupied   <= 1'b0;
        end else begin
            if (accept & drop_armed) begin
                lone_valid <= lone_kept;
                drop_next  <= 1'b0;
            end else if (accept & lone_kept) begin
                pair       <= {lone, capture_data};
                pair_ready <= 1'b1;
                lone_valid <= 1'b0;
                drop_next  <= 1'b0;
            end else if (accept) begin
                lone       <= capture_data;
                lone_valid <= 1'b1;
                drop_next  <= 1'b0;
            end else begin
                lone_valid <= lone_kept;
                drop_next  <= drop_armed;
            end

            // Hand-over to the forward pass
            if (period_end) begin
                samples    <= pair;
                occupied   <= pair_ready;
                pair_ready <= 1'b0;
            end
        end
    end

endmodule
