// ============================================================================
// cpmd_scan_tb.sv  -  scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module cpmd_scan_tb;

// ============================================================================
// Constants
// ============================================================================

localparam int  CHAINS       = 8;
localparam int  MAX_CYCLES   = 16384;
localparam int  MARGIN       = 64;

// Shift clock and tester strobes, in ns from the rising edge
localparam real PERIOD_NS    = 40.0;
localparam real DRIVE_NS     = 10.0;
localparam real STROBE_NS    = 35.0;

// ============================================================================
// Chip
// ============================================================================

// Shift mode, resets released
logic        rst_n     = 1'b1;
logic        trst_n    = 1'b1;
logic        scan_en   = 1'b1;
logic        test_mode = 1'b1;

`include "cpmd_netlist_bench.svh"

// ============================================================================
// Bench state
// ============================================================================

string       map_path;

// Chain map
int          flops       [CHAINS];
int          latches     [CHAINS];
int          falling     [CHAINS];
int          edge_turns  [CHAINS];
int          shift_cycles[CHAINS];
int          longest            = 0;

// Shift record
logic [7:0]  stimulus    [MAX_CYCLES];
logic [7:0]  response    [MAX_CYCLES];
int          flush_cycles       = 0;
int          random_cycles      = 0;
int          total_cycles       = 0;
logic [31:0] random_state       = 32'h2545_F491;

// ============================================================================
// Random pattern
// ============================================================================

function automatic logic random_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[0];
endfunction

// ============================================================================
// Chain map
// ============================================================================

// Rows are chain, position, instance, clock and edge. A lockup row carries
// the clock and edge of the flop before it, so a lockup whose row edge
// differs from the next flop's sits at a change of edge.
task automatic read_map();
    int    handle;
    string line;
    int    chain;
    int    position;
    string cell_name;
    string clock;
    string clock_edge;
    int    next_position [CHAINS];
    logic  lockup_open   [CHAINS];
    string lockup_edge   [CHAINS];
    int    rows;
    int    listed_flops;
    int    listed_cycles;
    logic  ordered;

    for (int k = 0; k < CHAINS; k++) begin
        flops[k]         = 0;
        latches[k]       = 0;
        falling[k]       = 0;
        edge_turns[k]    = 0;
        shift_cycles[k]  = -1;
        next_position[k] = 0;
        lockup_open[k]   = 1'b0;
    end
    rows    = 0;
    ordered = 1'b1;

    handle = $fopen(map_path, "r");
    if (handle == 0) begin
        report(1'b0, $sformatf("scan map %s could not be opened", map_path));
        return;
    end

    while ($fgets(line, handle) != 0) begin
        // The closing lines give each chain's shift length at the pins
        if ($sscanf(line, "# chain %d flops %d shift_cycles %d", chain, listed_flops, listed_cycles) == 3) begin
            if (chain >= 0 && chain < CHAINS)
                shift_cycles[chain] = listed_cycles;
            continue;
        end
        if (line.len() < 2 || line[0] == "#")
            continue;
        if ($sscanf(line, "%d %d %s %s %s", chain, position, cell_name, clock, clock_edge) != 5
            || chain < 0 || chain >= CHAINS) begin
            ordered = 1'b0;
            continue;
        end
        rows++;
        if (position != next_position[chain])
            ordered = 1'b0;
        next_position[chain] = position + 1;

        if (cell_name.len() > 12 && cell_name.substr(0, 11) == "scan_lockup_") begin
            latches[chain]++;
            lockup_open[chain] = 1'b1;
            lockup_edge[chain] = clock_edge;
        end
        else begin
            flops[chain]++;
            if (clock_edge == "fall")
                falling[chain]++;
            if (lockup_open[chain] && lockup_edge[chain] != clock_edge)
                edge_turns[chain]++;
            lockup_open[chain] = 1'b0;
        end
    end
    $fclose(handle);

    longest = 0;
    for (int k = 0; k < CHAINS; k++)
        if (flops[k] > longest)
            longest = flops[k];

    report(rows > 0 && ordered && longest > 0,
           $sformatf("scan map %s read, %0d rows, positions in order", map_path, rows));
    for (int k = 0; k < CHAINS; k++) begin
        report(shift_cycles[k] > 0, $sformatf("scan map gives chain %0d a shift length", k));
        if (shift_cycles[k] > longest)
            longest = shift_cycles[k];
        $display("      chain %0d  %5d flops (%0d on the falling edge), %0d lockup latches (%0d at a change of edge), %0d shift cycles",
                 k, flops[k], falling[k], latches[k], edge_turns[k], shift_cycles[k]);
    end
endtask

// ============================================================================
// Shift
// ============================================================================

function automatic logic [7:0] scan_out();
    return {llr_msb, llr_valid, llr_data};
endfunction

// One tester cycle on all three clocks: scan-in after the rising edge,
// scan-out strobed just before the next one
task automatic shift_cycle(input int cycle);
    clk      = 1'b1;
    ring_clk = 1'b1;
    tck      = 1'b1;
    #(DRIVE_NS);
    smp_data[7:0] = stimulus[cycle];
    #(PERIOD_NS / 2.0 - DRIVE_NS);
    clk      = 1'b0;
    ring_clk = 1'b0;
    tck      = 1'b0;
    #(STROBE_NS - PERIOD_NS / 2.0);
    response[cycle] = scan_out();
    #(PERIOD_NS - STROBE_NS);
endtask

// A flush pattern of 0011 fills every chain, then a random pattern follows,
// and the tail gives the random bits time to come out
task automatic build_stimulus();
    flush_cycles  = longest + MARGIN;
    random_cycles = longest + MARGIN;
    total_cycles  = flush_cycles + random_cycles + longest + 2 * MARGIN;
    for (int t = 0; t < total_cycles; t++)
        for (int k = 0; k < CHAINS; k++)
            stimulus[t][k] = (t < flush_cycles) ? logic'((t >> 1) & 1) : random_bit();
endtask

// ============================================================================
// Checks
// ============================================================================

function automatic int mismatches(input int k, input int length, input int first, input int count);
    int wrong;
    wrong = 0;
    for (int t = first; t < first + count; t++)
        if (response[t + length][k] !== stimulus[t][k])
            wrong++;
    return wrong;
endfunction

// Shortest delay at which the head of the random pattern comes back. The
// rest of the pattern is left for the check of the bits.
function automatic int measured_length(input int k);
    for (int length = 0; length <= longest + MARGIN; length++)
        if (mismatches(k, length, flush_cycles, 2 * MARGIN) == 0)
            return length;
    return -1;
endfunction

task automatic check_chain(input int k);
    int length;
    int judged;
    int wrong;

    length = measured_length(k);
    if (length < 0)
        report(1'b0, $sformatf("scan chain %0d length: the random pattern does not come back within %0d cycles, the map holds %0d flops",
                               k, longest + MARGIN, flops[k]));
    else
        report(length == shift_cycles[k], $sformatf("scan chain %0d length: %0d cycles at the pins, the map gives %0d for its %0d flops",
                                                    k, length, shift_cycles[k], flops[k]));

    // patterns judged at the measured length, else at the map's
    judged = (length < 0) ? flops[k] : length;
    wrong  = mismatches(k, judged, 0, flush_cycles);
    report(wrong == 0, $sformatf("scan chain %0d flush pattern 0011: %0d of %0d bits wrong", k, wrong, flush_cycles));
    wrong  = mismatches(k, judged, flush_cycles, random_cycles);
    report(wrong == 0, $sformatf("scan chain %0d random pattern: %0d of %0d bits wrong", k, wrong, random_cycles));
endtask

// ============================================================================
// Run
// ============================================================================

initial begin : main
    int seed;

    if (!$value$plusargs("map=%s", map_path))
        map_path = "build/flow/scan_chains.map";
    if ($value$plusargs("seed=%d", seed))
        random_state = random_state ^ 32'(seed);

    read_map();
    if (longest > 0 && 3 * longest + 4 * MARGIN <= MAX_CYCLES) begin
        build_stimulus();
        #(PERIOD_NS);
        for (int t = 0; t < total_cycles; t++)
            shift_cycle(t);
        $display("      %0d shift cycles at %0.1f ns on clk, ring_clk and tck", total_cycles, PERIOD_NS);
        for (int k = 0; k < CHAINS; k++)
            check_chain(k);
    end
    else if (longest > 0)
        report(1'b0, $sformatf("scan map: chain of %0d flops is longer than the bench allows", longest));

    $display("DONE  cpmd_scan_tb: %0d items, %0d failed", items, errors);
    $finish;
end

endmodule
