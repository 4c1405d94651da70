module table_store (
    input  logic         clk,
    input  logic         reset_n,

    // head edge descriptor
    input  logic         desc_valid,
    input  logic         desc_empty,
    input  logic [5:0]   desc_angle,
    input  logic         desc_taken,
    output logic         row_ready,
    output logic [511:0] table_row,

    // row commit from the ring, held until done
    input  logic         engine_idle,
    input  logic         table_commit_valid,
    input  logic [5:0]   table_commit_angle,
    input  logic [511:0] table_commit_row,
    output logic         table_commit_done,
    output logic         table_commit_refused,

    output logic         table_busy
);

    logic         sram_enable;
    logic         sram_write;
    logic [7:0]   sram_address;
    logic [127:0] sram_write_data;
    logic [127:0] sram_read_data;

    logic         fetch_active;
    logic [1:0]   fetch_word;
    logic         head_fetched;
    logic [2:0]   words_sampled;
    logic         read_pending;
    logic [1:0]   read_word;

    logic         commit_active;
    logic [1:0]   commit_word;
    logic         commit_seen;
    logic         commit_accept;
    logic         commit_refuse;
    logic         fetch_start;
    logic [1:0]   commit_next_word;

    table_sram u_sram (
        .clk          (clk),
        .enable       (sram_enable),
        .write_enable (sram_write),
        .address      (sram_address),
        .write_data   (sram_write_data),
        .read_data    (sram_read_data)
    );

    // commit arbitration
    assign commit_accept = table_commit_valid && !commit_seen && engine_idle && !fetch_active && !read_pending;
    assign commit_refuse = table_commit_valid && !commit_seen && !commit_accept;

    // the next row is fetched once the head edge is known, back to back with the last word of the row before
    assign fetch_start = desc_valid && !desc_empty && !head_fetched && (!fetch_active || (fetch_word == 2'd3))
                      && !commit_active && !commit_accept;

    assign commit_next_word = commit_word + 2'd1;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sram_enable   <= 1'b0;
            sram_write    <= 1'b0;
            fetch_active  <= 1'b0;
            commit_active <= 1'b0;
        end else if (commit_accept) begin
            sram_enable   <= 1'b1;
            sram_write    <= 1'b1;
            commit_active <= 1'b1;
        end else if (commit_active) begin
            sram_enable   <= commit_word != 2'd3;
            sram_write    <= commit_word != 2'd3;
            commit_active <= commit_word != 2'd3;
        end else if (fetch_start) begin
            sram_enable  <= 1'b1;
            sram_write   <= 1'b0;
            fetch_active <= 1'b1;
        end else if (fetch_active) begin
            sram_enable  <= fetch_word != 2'd3;
            fetch_active <= fetch_word != 2'd3;
        end
    end

    always_ff @(posedge clk) begin
        if (commit_accept) begin
            commit_word     <= 2'd0;
            sram_address    <= {table_commit_angle, 2'd0};
            sram_write_data <= table_commit_row[127:0];
        end else if (commit_active) begin
            commit_word     <= commit_word + 2'd1;
            sram_address    <= {table_commit_angle, commit_next_word};
            sram_write_data <= table_commit_row[128*commit_next_word +: 128];
        end else if (fetch_start) begin
            fetch_word   <= 2'd0;
            sram_address <= {desc_angle, 2'd0};
        end else if (fetch_active) begin
            fetch_word   <= fetch_word + 2'd1;
            sram_address <= {sram_address[7:2], fetch_word + 2'd1};
        end
    end

    // commit answer, once for each request
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            commit_seen          <= 1'b0;
            table_commit_done    <= 1'b0;
            table_commit_refused <= 1'b0;
        end else begin
            table_commit_done    <= commit_refuse || (commit_active && (commit_word == 2'd3));
            table_commit_refused <= commit_refuse;
            if (!table_commit_valid) begin
                commit_seen <= 1'b0;
            end else if (commit_accept || commit_refuse) begin
                commit_seen <= 1'b1;
            end
        end
    end

    // progress of the head row; two sampled words are enough for its first segment to issue
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            head_fetched  <= 1'b0;
            words_sampled <= 3'd0;
        end else if (desc_taken) begin
            head_fetched  <= 1'b0;
            words_sampled <= 3'd0;
        end else begin
            if (fetch_start) begin
                head_fetched <= 1'b1;
            end
            if (head_fetched && sram_enable && !sram_write && (words_sampled != 3'd4)) begin
                words_sampled <= words_sampled + 3'd1;
            end
        end
    end

    assign row_ready = words_sampled >= 3'd2;

    // prefetch register
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= sram_enable && !sram_write;
        end
    end

    always_ff @(posedge clk) begin
        if (sram_enable && !sram_write) begin
            read_word <= sram_address[1:0];
        end
    end

    for (genvar word = 0; word < 4; word++) begin : g_prefetch
        always_ff @(posedge clk) begin
            if (read_pending && (read_word == word)) begin
                table_row[128*word +: 128] <= sram_read_data;
            end
        end
    end

    assign table_busy = fetch_active || read_pending || commit_active || sram_enable;

endmodule
