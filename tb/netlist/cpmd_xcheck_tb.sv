// ============================================================================
// cpmd_xcheck_tb.sv  -  no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module cpmd_xcheck_tb;

// ============================================================================
// Constants
// ============================================================================

localparam int     CHECK_CYCLES   = 600;
localparam int     OUTPUTS        = 8;

// Pin timing, in ns
localparam real    PIN_DRIVE_NS   = 31.3;
localparam real    TRST_LOW_NS    = 119.9;
localparam real    RESET_LOW_NS   = 199.3;
localparam real    SAMPLE_NS      = 6.0;

// ============================================================================
// Chip
// ============================================================================

// Functional mode, trst_n asserted
logic        rst_n;
logic        trst_n    = 1'b0;
logic        scan_en   = 1'b0;
logic        test_mode = 1'b0;

`include "cpmd_netlist_bench.svh"

// The pad's own enable pin, so the check does not depend on a net name
wire         tdo_enable = dut.u_pad_tdo.c2p_en;

initial run_clocks();

// ============================================================================
// Resets
// ============================================================================

// +reset=never keeps rst_n high from power-up, the input on which this
// check must fail. rst_n has no initial value, because a low one for zero
// time would already reset every register.
logic        reset_never  = 1'b0;
logic        released     = 1'b0;

initial begin : resets
    string mode;
    if ($value$plusargs("reset=%s", mode))
        reset_never = (mode == "never");
    rst_n = reset_never;

    #(TRST_LOW_NS);
    trst_n = 1'b1;
    #(RESET_LOW_NS - TRST_LOW_NS);
    rst_n    = 1'b1;
    released = 1'b1;
end

// ============================================================================
// TAP activity
// ============================================================================

// An IR scan and a short IDCODE scan drive tdo inside the window
task automatic tap_step(input logic tms_value);
    tms = tms_value;
    @(posedge tck);
    #(PIN_DRIVE_NS);
endtask

initial begin : tap_host
    wait (released);
    @(posedge tck);
    #(PIN_DRIVE_NS);
    tap_step(1'b0);
    tap_step(1'b0);

    // IR scan of IDCODE
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    tdi = 1'b1;
    tap_step(1'b0);
    tdi = 1'b0;
    tap_step(1'b0);
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);

    // DR scan of eight IDCODE bits
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < 7; i++)
        tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    forever
        tap_step(1'b0);
end

// ============================================================================
// Check
// ============================================================================

int          unknown      [OUTPUTS];
real         first_ns     [OUTPUTS];
int          driven       = 0;

function automatic string output_name(input int i);
    case (i)
        0:       return "smp_clk";
        1:       return "llr_clk";
        2:       return "llr_valid";
        3:       return "llr_msb";
        4:       return "llr_data";
        5:       return "ring_dout";
        6:       return "tdo enable at the pad";
        default: return "tdo while enabled";
    endcase
endfunction

// X or Z in any bit shows as X in the reduction
function automatic logic known(input logic [5:0] value);
    return (^value) !== 1'bx;
endfunction

task automatic sample();
    logic [OUTPUTS-1:0] good;
    good[0] = known({5'd0, smp_clk});
    good[1] = known({5'd0, llr_clk});
    good[2] = known({5'd0, llr_valid});
    good[3] = known({5'd0, llr_msb});
    good[4] = known(llr_data);
    good[5] = known({5'd0, ring_dout});
    good[6] = known({5'd0, tdo_enable});
    good[7] = tdo_enable !== 1'b1 || known({5'd0, tdo});
    if (tdo_enable === 1'b1)
        driven++;
    for (int i = 0; i < OUTPUTS; i++)
        if (!good[i]) begin
            if (unknown[i] == 0)
                first_ns[i] = $realtime;
            unknown[i]++;
        end
endtask

initial begin : main
    for (int i = 0; i < OUTPUTS; i++) begin
        unknown[i]  = 0;
        first_ns[i] = 0.0;
    end

    // every core cycle from the release of rst_n
    wait (released);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
        @(posedge clk);
        #(SAMPLE_NS);
        sample();
    end

    if (reset_never)
        $display("      rst_n never asserted");
    for (int i = 0; i < OUTPUTS; i++)
        if (unknown[i] == 0)
            report(1'b1, $sformatf("xcheck %s known in all %0d core cycles after reset", output_name(i), CHECK_CYCLES));
        else
            report(1'b0, $sformatf("xcheck %s unknown in %0d of %0d core cycles after reset, first at %0.1f ns",
                                   output_name(i), unknown[i], CHECK_CYCLES, first_ns[i]));
    report(driven > 0, $sformatf("xcheck tdo driven in %0d of the checked core cycles", driven));

    $display("DONE  cpmd_xcheck_tb: %0d items, %0d failed", items, errors);
    $finish;
end

endmodule
