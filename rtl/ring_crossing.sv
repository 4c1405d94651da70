module ring_crossing (
    // ring half
    input  logic        ring_clk,
    input  logic        ring_reset_n,
    input  logic        launch,
    input  logic        launch_write,
    input  logic [5:0]  launch_address,
    input  logic [31:0] launch_data,
    output logic        crossing_quiet,
    output logic        core_ready_synced,
    output logic        reply_pending,
    input  logic        reply_taken,
    output logic        reply_write,
    output logic [5:0]  reply_address,
    output logic [1:0]  reply_status,
    output logic [31:0] reply_data,

    // core half
    input  logic        clk,
    input  logic        reset_n,
    input  logic        clear_busy,
    output logic        core_request,
    output logic        core_request_write,
    output logic [5:0]  core_request_address,
    output logic [31:0] core_request_data,
    input  logic        core_reply,
    input  logic [1:0]  core_reply_status,
    input  logic [31:0] core_reply_data
);

    localparam logic [1:0] STATUS_DONE    = 2'b00;
    localparam logic [1:0] STATUS_ABORTED = 2'b10;

    typedef enum logic [1:0] {
        IDLE,
        WAITING,
        CLOSING,
        SETTLING
    } ring_state_t;

    // ring half state
    ring_state_t state;
    logic        queued;
    logic [1:0]  settle_count;
    logic        request;
    logic        request_write;
    logic [5:0]  request_address;
    logic [31:0] request_data;
    logic [31:0] reply_read_data;
    logic        acknowledge_synced;
    logic        core_idle_synced;

    // core half state
    logic        request_synced;
    logic        request_seen;
    logic        request_stale;
    logic        executing;
    logic        acknowledge;
    logic        core_idle;
    logic        core_ready;
    logic [1:0]  response_status;
    logic [31:0] response_data;
    logic        executing_next;
    logic        acknowledge_next;

    // core to ring synchronizers
    bit_sync u_acknowledge_sync (
        .clk     (ring_clk),
        .reset_n (ring_reset_n),
        .d       (acknowledge),
        .q       (acknowledge_synced)
    );

    bit_sync u_core_idle_sync (
        .clk     (ring_clk),
        .reset_n (ring_reset_n),
        .d       (core_idle),
        .q       (core_idle_synced)
    );

    bit_sync u_core_ready_sync (
        .clk     (ring_clk),
        .reset_n (ring_reset_n),
        .d       (core_ready),
        .q       (core_ready_synced)
    );

    // held request
    always_ff @(posedge ring_clk) begin
        if (launch) begin
            request_write   <= launch_write;
            request_address <= launch_address;
            request_data    <= launch_data;
        end
    end

    // ring handshake
    // after a ring reset or an abort the core half may still be busy with the dropped request, so
    // the ring half waits two cycles for a fresh idle sample, then for idle and no acknowledge
    always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            state         <= SETTLING;
            settle_count  <= 2'd0;
            queued        <= 1'b0;
            request       <= 1'b0;
            reply_pending <= 1'b0;
        end else begin
            if (reply_taken) begin
                reply_pending <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (launch) begin
                        request <= 1'b1;
                        state   <= WAITING;
                    end
                end

                WAITING: begin
                    if (acknowledge_synced) begin
                        request       <= 1'b0;
                        reply_pending <= 1'b1;
                        state         <= CLOSING;
                    end else if (!core_ready_synced) begin
                        request       <= 1'b0;
                        reply_pending <= 1'b1;
                        settle_count  <= 2'd2;
                        state         <= SETTLING;
                    end
                end

                CLOSING: begin
                    if (!acknowledge_synced) begin
                        request <= queued || launch;
                        queued  <= 1'b0;
                        state   <= (queued || launch) ? WAITING : IDLE;
                    end else if (launch) begin
                        queued <= 1'b1;
                    end
                end

                default: begin
                    if (settle_count != 2'd0) begin
                        settle_count <= settle_count - 2'd1;
                    end else if (core_idle_synced && !acknowledge_synced) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // reply, taken from the core's held response once its acknowledge is seen
    always_ff @(posedge ring_clk) begin
        if (state == WAITING) begin
            if (acknowledge_synced) begin
                reply_status    <= response_status;
                reply_read_data <= response_data;
            end else if (!core_ready_synced) begin
                reply_status <= STATUS_ABORTED;
            end
        end
    end

    assign crossing_quiet = !reply_pending && (state == IDLE || (state == CLOSING && !queued));
    assign reply_write    = request_write;
    assign reply_address  = request_address;
    assign reply_data     = (request_write || reply_status != STATUS_DONE) ? request_data : reply_read_data;

    // ring to core synchronizer
    // no reset, so that a request still high across a core reset is seen as old rather than new
    bit_sync u_request_sync (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (request),
        .q       (request_synced)
    );

    // core handshake
    assign core_request         = request_synced && !request_seen && core_idle;
    assign core_request_write   = request_write;
    assign core_request_address = request_address;
    assign core_request_data    = request_data;

    always_comb begin
        executing_next   = executing;
        acknowledge_next = acknowledge;
        if (core_reply) begin
            executing_next   = 1'b0;
            acknowledge_next = 1'b1;
        end else begin
            if (core_request) begin
                executing_next = 1'b1;
            end
            if (acknowledge && !request_synced) begin
                acknowledge_next = 1'b0;
            end
        end
    end

    // a request still high after a core reset is never executed; core_ready stays low until the
    // ring half drops it, so the ring half answers it as aborted whatever the bank clear does
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            request_seen  <= 1'b1;
            request_stale <= 1'b1;
            executing     <= 1'b0;
            acknowledge   <= 1'b0;
            core_idle     <= 1'b1;
            core_ready    <= 1'b0;
        end else begin
            request_seen  <= request_synced;
            request_stale <= request_stale && request_synced;
            executing     <= executing_next;
            acknowledge   <= acknowledge_next;
            core_idle     <= !executing_next && !acknowledge_next;
            core_ready    <= !clear_busy && !(request_stale && request_synced);
        end
    end

    // held response
    always_ff @(posedge clk) begin
        if (core_reply) begin
            response_status <= core_reply_status;
            response_data   <= core_reply_data;
        end
    end

endmodule
