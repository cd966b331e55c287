// ============================================================================
// cpmd_netlist_bench.svh  -  chip, clocks and verdicts of the netlist benches
// ============================================================================

// rst_n, trst_n, scan_en and test_mode start from each bench's own values,
// so the bench declares them before it includes this file.

// Pins
logic        clk       = 1'b0;
logic        ring_clk  = 1'b0;
logic        ring_din  = 1'b0;
logic        ring_load = 1'b0;
logic        tck       = 1'b0;
logic        tms       = 1'b1;
logic        tdi       = 1'b0;
logic        smp_valid = 1'b0;
logic [15:0] smp_data  = 16'h0000;

wire         smp_clk;
wire         llr_clk;
wire  [5:0]  llr_data;
wire         llr_valid;
wire         llr_msb;
wire         ring_dout;
wire         tdo;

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

// Functional clocks, in ns
localparam real CLK_HALF_NS    = 3.75;
localparam real TCK_PERIOD_NS  = 100.0;
localparam real TCK_FIRST_NS   = 71.3;
localparam real RING_PERIOD_NS = 100.0;
localparam real RING_FIRST_NS  = 43.7;

// clk, then ring_clk and tck from their first rising edges. Clearing
// clocks_running ends the task within one tck period, with each clock
// left where its last edge put it.
logic        clocks_running = 1'b1;

task automatic run_clocks();
    fork
        while (clocks_running)
            #(CLK_HALF_NS) clk = ~clk;
        begin
            #(RING_FIRST_NS);
            ring_clk = 1'b1;
            while (clocks_running)
                #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
        end
        begin
            #(TCK_FIRST_NS);
            tck = 1'b1;
            while (clocks_running)
                #(TCK_PERIOD_NS / 2.0) tck = ~tck;
        end
    join
endtask

// Verdicts
int          errors    = 0;
int          items     = 0;

task automatic report(input logic passed, input string text);
    items++;
    if (passed)
        $display("PASS  %s", text);
    else begin
        errors++;
        $display("FAIL  %s", text);
    end
endtask

// ============================================================================
// TAP host
// ============================================================================

// Benches that drive the TAP define TAP_HOST before the include. The reset
// bench keeps its own shorter host.
`ifdef TAP_HOST

localparam [3:0]   IR_BIST        = 4'b0010;
localparam int     BIST_BITS      = 12;

// Pin timing, in ns
localparam real    PIN_DRIVE_NS   = 31.3;
localparam real    TDO_STROBE_NS  = 40.0;
localparam real    TRST_LOW_NS    = 119.9;
localparam real    RESET_LOW_NS   = 199.3;

// A run takes about 26,000 clk cycles, 1,950 tck cycles
localparam int     RUN_LIMIT_TCK  = 4000;
localparam int     START_WAIT_TCK = 4;

logic [31:0] shifted      = 32'd0;

// Each step drives tms and tdi after a rising edge of tck, strobes tdo
// after the falling edge and returns after the next rising edge
task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(negedge tck);
    #(TDO_STROBE_NS);
    tdo_value = tdo;
    @(posedge tck);
    #(PIN_DRIVE_NS);
endtask

task automatic tap_idle(input int count);
    logic unused;
    for (int i = 0; i < count; i++)
        tap_step(1'b0, 1'b0, unused);
endtask

// Shift from Shift-IR or Shift-DR, then Update and back to Run-Test/Idle
task automatic tap_shift(input int bits, input logic [31:0] data);
    logic out;
    shifted = 32'd0;
    for (int i = 0; i < bits; i++) begin
        tap_step(i == bits - 1, data[i], out);
        shifted[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
endtask

task automatic tap_ir(input logic [3:0] code);
    logic out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_shift(4, {28'd0, code});
endtask

task automatic tap_dr(input int bits, input logic [31:0] data);
    logic out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_shift(bits, data);
endtask

`endif
