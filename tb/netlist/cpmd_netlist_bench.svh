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

// clk, then ring_clk and tck from their first rising edges
task automatic run_clocks();
    fork
        forever #(CLK_HALF_NS) clk = ~clk;
        begin
            #(RING_FIRST_NS);
            ring_clk = 1'b1;
            forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
        end
        begin
            #(TCK_FIRST_NS);
            tck = 1'b1;
            forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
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
