module latency_checker #(
    parameter  int LANES       = 12,
    parameter  int LIMIT       = 15,  // Render engine specification, Pipeline
    localparam int GROUPS      = LANES / 4,
    localparam int COLUMN_BITS = $clog2((64 + LANES - 1) / LANES),
    localparam int SHOWN       = 20
) (
    input  logic                          clk,
    input  logic                          reset_n,

    input  logic                          issue_valid,
    input  logic                          issue_buffer,
    input  logic                          issue_layer,
    input  logic [4:0]                    issue_row,
    input  logic [COLUMN_BITS-1:0]        issue_column,

    input  logic [GROUPS-1:0]             write_valid,
    input  logic [GROUPS-1:0][3:0]        write_bank,
    input  logic [GROUPS-1:0][6:0]        write_address
);

    // {valid, bank, address} of each group
    typedef logic [GROUPS-1:0][11:0] words_t;

    typedef struct {
        words_t words;
        longint cycle;
    } segment_t;

    segment_t pending [$];
    longint   cycle;
    int       writes;
    int       largest;
    int       over;
    int       unmatched;
    int       unwritten;
    int       unknown;

    // group g of segment column s starts at pixel LANES*s + 4*g and writes nothing past pixel 63
    function automatic words_t words_of(input logic buffer, input logic layer, input logic [4:0] row,
                                        input logic [COLUMN_BITS-1:0] column);
        words_t words = '0;
        for (int group = 0; group < GROUPS; group++) begin
            int chunk = GROUPS * int'(column) + group;
            if (chunk < 16) begin
                words[group] = {1'b1, buffer, layer, 2'(chunk), row, 2'(chunk / 4)};
            end
        end
        return words;
    endfunction

    function automatic words_t words_written();
        words_t words = '0;
        for (int group = 0; group < GROUPS; group++) begin
            if (write_valid[group]) begin
                words[group] = {1'b1, write_bank[group], write_address[group]};
            end
        end
        return words;
    endfunction

    // Latency counts the clock edges from the one that loads the issue register to the one at which
    // the bank stores the word, both included, which gives 12 for the twelve stages of the pipeline.
    // Edges of the free-running clock are counted, and a root gate closed on a segment in flight
    // therefore adds to its latency.
    always @(posedge clk) begin
        words_t written;
        int     found [$];
        int     latency;

        cycle++;
        if (reset_n !== 1'b1) begin
            pending.delete();
        end else if ($isunknown({issue_valid, write_valid})) begin
            unknown++;
            if (unknown <= SHOWN) begin
                $error("latency check: unknown issue or write valid in cycle %0d", cycle);
            end
        end else begin
            // bank write
            if (|write_valid) begin
                written = words_written();
                found = pending.find_first_index(segment) with (segment.words == written);
                if (found.size() == 0) begin
                    unmatched++;
                    if (unmatched <= SHOWN) begin
                        $error("latency check: bank write %h in cycle %0d matches no issued segment", written, cycle);
                    end
                end else begin
                    // segments leave the pipeline in issue order, and any passed over were lost
                    for (int index = 0; index < found[0]; index++) begin
                        unwritten++;
                        if (unwritten <= SHOWN) begin
                            $error("latency check: segment %h issued in cycle %0d was never written",
                                   pending[0].words, pending[0].cycle);
                        end
                        void'(pending.pop_front());
                    end
                    latency = int'(cycle - pending[0].cycle) + 2;
                    writes++;
                    largest = latency > largest ? latency : largest;
                    if (latency > LIMIT) begin
                        over++;
                        if (over <= SHOWN) begin
                            $error("latency check: segment latency %0d cycles exceeds %0d (issued in cycle %0d)",
                                   latency, LIMIT, pending[0].cycle);
                        end
                    end
                    void'(pending.pop_front());
                end
            end

            // issue
            if (issue_valid) begin
                pending.push_back('{words: words_of(issue_buffer, issue_layer, issue_row, issue_column),
                                    cycle: cycle});
            end
        end
    end

    // end of run
    final begin
        foreach (pending[index]) begin
            unwritten++;
            if (unwritten <= SHOWN) begin
                $error("latency check: segment %h issued in cycle %0d was never written", pending[index].words,
                       pending[index].cycle);
            end
        end
        if (writes == 0) begin
            $error("latency check: no bank write was checked");
        end
        $display("latency: %0d writes, largest %0d cycles, limit %0d, %0d over, %0d unmatched, %0d unwritten, %0d unknown",
                 writes, largest, LIMIT, over, unmatched, unwritten, unknown);
    end

endmodule

bind render_engine latency_checker #(
    .LANES (LANES)
) u_latency_checker (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .issue_valid   (issue_valid),
    .issue_buffer  (issue_buffer),
    .issue_layer   (issue_layer),
    .issue_row     (issue_row),
    .issue_column  (issue_column),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address)
);
