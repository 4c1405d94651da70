module core_registers (
    input  logic         clk,
    input  logic         reset_n,

    // requests from the ring crossing
    input  logic         core_request,
    input  logic         core_request_write,
    input  logic [5:0]   core_request_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  core_request_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         core_reply,
    output logic [1:0]   core_reply_status,
    output logic [31:0]  core_reply_data,
    output logic         ring_request_pending,

    // engine state and events
    input  logic         busy,
    input  logic         clear_busy,
    input  logic [1:0]   buffer0_state,
    input  logic [1:0]   buffer1_state,
    input  logic         segment_issued,
    input  logic         edge_accepted,
    input  logic         tile_sent,

    // table commit
    input  logic [511:0] table_stage_row,
    output logic         table_commit_valid,
    output logic [5:0]   table_commit_angle,
    output logic [511:0] table_commit_row,
    input  logic         table_commit_done,
    input  logic         table_commit_refused
);

    localparam logic [5:0] STATUS          = 6'h00;
    localparam logic [5:0] COUNTER_CONTROL = 6'h01;
    localparam logic [5:0] BUSY_CYCLES     = 6'h02;
    localparam logic [5:0] SEGMENTS        = 6'h03;
    localparam logic [5:0] EDGES           = 6'h04;
    localparam logic [5:0] TILES           = 6'h05;
    localparam logic [5:0] TABLE_COMMIT    = 6'h08;

    localparam logic [1:0] STATUS_DONE    = 2'b00;
    localparam logic [1:0] STATUS_REFUSED = 2'b01;
    localparam logic [1:0] STATUS_BAD     = 2'b11;

    logic [31:0] busy_cycle_count;
    logic [31:0] segment_count;
    logic [31:0] edge_count;
    logic [31:0] tile_count;
    logic        busy_event;
    logic        segment_event;
    logic        edge_event;
    logic        tile_event;

    logic        counter_clear;
    logic        clear_pending;
    logic        commit_start;
    logic        commit_finish;
    logic [1:0]  commit_step;
    logic [31:0] read_data;
    logic        bad_request;

    // address decode
    always_comb begin
        read_data   = 32'd0;
        bad_request = 1'b0;
        if (core_request_write) begin
            bad_request = core_request_address != COUNTER_CONTROL && core_request_address != TABLE_COMMIT;
        end else begin
            case (core_request_address)
                STATUS:          read_data = {26'd0, buffer1_state, buffer0_state, clear_busy, busy};
                COUNTER_CONTROL: read_data = 32'd0;
                BUSY_CYCLES:     read_data = busy_cycle_count;
                SEGMENTS:        read_data = segment_count;
                EDGES:           read_data = edge_count;
                TILES:           read_data = tile_count;
                TABLE_COMMIT:    read_data = 32'd0;
                default:         bad_request = 1'b1;
            endcase
        end
    end

    assign counter_clear = core_request && core_request_write && core_request_address == COUNTER_CONTROL
                        && core_request_data[0];
    assign commit_start  = core_request && core_request_write && core_request_address == TABLE_COMMIT;
    assign commit_finish = commit_step == 2'd3 && table_commit_done;

    // reply: at once, except for a commit, which waits for the table store
    assign core_reply        = (core_request && !commit_start) || commit_finish;
    assign core_reply_status = commit_finish ? (table_commit_refused ? STATUS_REFUSED : STATUS_DONE)
                             : (bad_request ? STATUS_BAD : STATUS_DONE);
    assign core_reply_data   = commit_finish ? 32'd0 : read_data;

    // counters
    // the events are registered first, because they come from units across the block
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            busy_event    <= 1'b0;
            segment_event <= 1'b0;
            edge_event    <= 1'b0;
            tile_event    <= 1'b0;
        end else begin
            busy_event    <= busy;
            segment_event <= segment_issued;
            edge_event    <= edge_accepted;
            tile_event    <= tile_sent;
        end
    end

    // the clear is registered to keep the held request data off the counters' reset logic
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            clear_pending <= 1'b0;
        end else begin
            clear_pending <= counter_clear;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n || clear_pending) begin
            busy_cycle_count <= 32'd0;
            segment_count    <= 32'd0;
            edge_count       <= 32'd0;
            tile_count       <= 32'd0;
        end else begin
            if (busy_event) begin
                busy_cycle_count <= busy_cycle_count + 32'd1;
            end
            if (segment_event) begin
                segment_count <= segment_count + 32'd1;
            end
            if (edge_event) begin
                edge_count <= edge_count + 32'd1;
            end
            if (tile_event) begin
                tile_count <= tile_count + 32'd1;
            end
        end
    end

    // table commit
    // the table store is behind the root clock gate, whose first edge comes two cycles after
    // ring_request_pending rises; the pulse is set at that edge, a cycle later than needed
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            commit_step          <= 2'd0;
            ring_request_pending <= 1'b0;
            table_commit_valid   <= 1'b0;
        end else begin
            table_commit_valid <= commit_step == 2'd2;
            case (commit_step)
                2'd0: begin
                    if (commit_start) begin
                        commit_step          <= 2'd1;
                        ring_request_pending <= 1'b1;
                    end
                end
                2'd3: begin
                    if (table_commit_done) begin
                        commit_step          <= 2'd0;
                        ring_request_pending <= 1'b0;
                    end
                end
                default: commit_step <= commit_step + 2'd1;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (commit_start) begin
            table_commit_angle <= core_request_data[5:0];
        end
    end

    assign table_commit_row = table_stage_row;

endmodule
