`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int  CHAINS       = 16;
    localparam real PERIOD_NS    = 10.0;
    localparam int  RESET_CYCLES = 4;

    // ports
    logic               clk = 1'b0;
    logic               ring_clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               ring_rst_n = 1'b0;
    logic               scan_en = 1'b1;
    logic [CHAINS-1:0]  scan_in = '0;
    wire  [CHAINS-1:0]  scan_out;

    wire                edge_tready;
    wire  [255:0]       tile_tdata;
    wire                tile_tvalid;
    wire                tile_tlast;
    wire                tile_tuser;
    wire                ring_out_valid;
    wire  [47:0]        ring_out_data;

    render_engine dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .edge_tdata     (128'd0),
        .edge_tvalid    (1'b0),
        .edge_tlast     (1'b0),
        .edge_tready    (edge_tready),
        .tile_tdata     (tile_tdata),
        .tile_tvalid    (tile_tvalid),
        .tile_tlast     (tile_tlast),
        .tile_tuser     (tile_tuser),
        .tile_tready    (1'b0),
        .ring_in_valid  (1'b0),
        .ring_in_data   (48'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_node_id   (3'd0),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #(PERIOD_NS / 2) clk = ~clk;
    always #(PERIOD_NS / 2) ring_clk = ~ring_clk;

    // chains as traced in the netlist
    int length [CHAINS];
    int parity [CHAINS];
    int longest;

    // An alternating fill, then zeros with a single one half a chain in. The one pins the length
    // exactly, where the alternating bits would pass a chain two flops short.
    function automatic logic stream_bit(int chain, int index);
        if (index < length[chain]) begin
            return index[0];
        end
        return index == length[chain] + length[chain] / 2;
    endfunction

    // results
    int mismatches [CHAINS];
    int unknowns   [CHAINS];
    int first_miss [CHAINS];
    logic expected_at_miss [CHAINS];
    logic read_at_miss [CHAINS];

    initial begin
        int shifts;
        int failed;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
                    || !$value$plusargs($sformatf("chain_parity_%0d=%%d", chain), parity[chain])) begin
                $fatal(1, "scan shift: no length or parity for chain %0d", chain);
            end
            if (length[chain] < 1) begin
                $fatal(1, "scan shift: chain %0d has no flops", chain);
            end
            longest = length[chain] > longest ? length[chain] : longest;
            first_miss[chain] = -1;
        end
        shifts = 3 * longest;

        // reset with scan_en high, then release
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (RESET_CYCLES) @(negedge clk);

        // shift, reading each chain once its first bit can have come through
        for (int shift = 0; shift <= shifts; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                int index;
                logic expected;
                index = shift - length[chain];
                if (index >= 0) begin
                    expected = stream_bit(chain, index) ^ parity[chain][0];
                    if ($isunknown(scan_out[chain])) begin
                        unknowns[chain]++;
                    end
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0) begin
                            first_miss[chain] = shift;
                            expected_at_miss[chain] = expected;
                            read_at_miss[chain] = scan_out[chain];
                        end
                        mismatches[chain]++;
                    end
                end
                scan_in[chain] = stream_bit(chain, shift);
            end
            @(negedge clk);
        end

        // report
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0) begin
                $display("scan shift: chain %2d  %4d flops  parity %0d  %0d bits read  pass",
                         chain, length[chain], parity[chain], shifts - length[chain] + 1);
            end else begin
                failed++;
                $display("scan shift: chain %2d  %4d flops  parity %0d  FAIL  %0d of %0d bits wrong, %0d unknown, first after shift %0d (expected %b, read %b)",
                         chain, length[chain], parity[chain], mismatches[chain], shifts - length[chain] + 1,
                         unknowns[chain], first_miss[chain], expected_at_miss[chain], read_at_miss[chain]);
            end
        end
        if (failed != 0) begin
            $fatal(1, "scan shift: %0d of %0d chains fail", failed, CHAINS);
        end
        $display("scan shift: all %0d chains pass", CHAINS);
        $finish;
    end

endmodule
