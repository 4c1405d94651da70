module ring_node (
    input  logic         clk,
    input  logic         reset_n,
    input  logic [2:0]   ring_node_id,

    input  logic         ring_in_valid,
    input  logic [47:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [47:0]  ring_out_data,

    // core-domain requests through the crossing
    output logic         launch,
    output logic         launch_write,
    output logic [5:0]   launch_address,
    output logic [31:0]  launch_data,
    input  logic         crossing_quiet,
    input  logic         core_ready_synced,
    input  logic         reply_pending,
    output logic         reply_taken,
    input  logic         reply_write,
    input  logic [5:0]   reply_address,
    input  logic [1:0]   reply_status,
    input  logic [31:0]  reply_data,

    output logic [511:0] table_stage_row
);

    localparam logic [1:0] STATUS_DONE    = 2'b00;
    localparam logic [1:0] STATUS_ABORTED = 2'b10;
    localparam logic [1:0] STATUS_BAD     = 2'b11;

    // ring word fields
    logic [2:0]  word_node;
    logic        word_response;
    logic [1:0]  word_op;
    logic [7:0]  word_address;
    logic [31:0] word_data;

    assign word_node     = ring_in_data[47:45];
    assign word_response = ring_in_data[44];
    assign word_op       = ring_in_data[43:42];
    assign word_address  = ring_in_data[39:32];
    assign word_data     = ring_in_data[31:0];

    logic        addressed;
    logic        forward;
    logic        stage_access;
    logic        core_access;
    logic        answer;
    logic [1:0]  answer_status;
    logic [31:0] answer_data;
    logic        stage_write;
    logic [31:0] stage_read_data;

    assign addressed    = ring_in_valid && !word_response && word_node == ring_node_id;
    assign forward      = ring_in_valid && !addressed;
    assign stage_access = word_address[7:4] == 4'h4;
    assign core_access  = word_address[7:6] == 2'b00;

    // request decode
    // ring-domain registers are refused too while the crossing is open, because a commit in
    // flight reads the staging registers
    always_comb begin
        answer        = 1'b0;
        answer_status = STATUS_DONE;
        answer_data   = word_data;
        stage_write   = 1'b0;
        launch        = 1'b0;
        if (addressed) begin
            if (!crossing_quiet) begin
                answer        = 1'b1;
                answer_status = STATUS_ABORTED;
            end else if (word_op[1]) begin
                answer        = 1'b1;
                answer_status = STATUS_BAD;
            end else if (stage_access) begin
                answer      = 1'b1;
                stage_write = word_op[0];
                if (!word_op[0]) begin
                    answer_data = stage_read_data;
                end
            end else if (core_access && core_ready_synced) begin
                launch = 1'b1;
            end else begin
                answer        = 1'b1;
                answer_status = core_access ? STATUS_ABORTED : STATUS_BAD;
            end
        end
    end

    assign launch_write   = word_op[0];
    assign launch_address = word_address[5:0];
    assign launch_data    = word_data;

    // table staging
    ring_table_stage u_stage (
        .clk        (clk),
        .write      (stage_write),
        .index      (word_address[3:0]),
        .write_data (word_data),
        .read_data  (stage_read_data),
        .row        (table_stage_row)
    );

    // output slot: forwarded word, then this node's answer, then a waiting reply
    assign reply_taken = reply_pending && !forward && !answer;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= forward || answer || reply_taken;
        end
    end

    always_ff @(posedge clk) begin
        if (forward) begin
            ring_out_data <= ring_in_data;
        end else if (answer) begin
            ring_out_data <= {ring_node_id, 1'b1, word_op, answer_status, word_address, answer_data};
        end else if (reply_taken) begin
            ring_out_data <= {ring_node_id, 1'b1, 1'b0, reply_write, reply_status, 2'b00, reply_address, reply_data};
        end
    end

endmodule
