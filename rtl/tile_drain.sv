module tile_drain (
    input  logic                clk,
    input  logic                reset_n,

    input  logic                drain_start,
    input  logic                drain_buffer,

    // bank requests, four banks of one layer
    output logic                drain_read_valid,
    output logic                drain_read_buffer,
    output logic                drain_read_layer,
    output logic [6:0]          drain_read_address,
    output logic                drain_zero_valid,
    output logic                drain_zero_buffer,
    output logic                drain_zero_layer,
    output logic [6:0]          drain_zero_address,
    input  logic [15:0][63:0]         bank_read_data,

    // tile stream
    output logic [255:0]        tile_tdata,
    output logic                tile_tvalid,
    output logic                tile_tlast,
    output logic                tile_tuser,
    input  logic                tile_tready,

    output logic                drain_finished,
    output logic                tile_sent,
    output logic                drain_busy
);

    // Beats held or on their way never exceed the output register and two
    // skid entries. Reads are counted from registers alone, so tile_tready
    // reaches no bank pin, at the price of one entry more than a skid buffer.
    localparam logic [1:0] CAPACITY = 2'd3;

    logic         reading;
    logic [1:0]   occupancy;
    logic         buffer;
    logic [7:0]   beat;
    logic         read_issue;

    logic         pending;
    logic         pending_buffer;
    logic [7:0]   pending_beat;
    logic [255:0] arriving_data;
    logic         arriving_last;

    logic [1:0][255:0] held_data;
    logic         held_last [2];
    logic         held_layer [2];
    logic [1:0]   held_count;
    logic         held_read;
    logic         held_write;

    logic         output_free;
    logic         take_held;
    logic         take_beat;
    logic         store_beat;
    logic [1:0]   held_count_next;
    logic         held_read_next;
    logic         held_write_next;
    logic         shown_next;

    // read sequence, chrome then quartz
    assign read_issue = reading && (occupancy != CAPACITY);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reading <= 1'b0;
        end else if (drain_start) begin
            reading <= 1'b1;
        end else if (read_issue && (beat == 8'd255)) begin
            reading <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (drain_start) begin
            buffer <= drain_buffer;
            beat   <= 8'd0;
        end else if (read_issue) begin
            beat <= beat + 8'd1;
        end
    end

    assign drain_read_valid   = read_issue;
    assign drain_read_buffer  = buffer;
    assign drain_read_layer   = beat[7];
    assign drain_read_address = beat[6:0];

    // zero write one cycle behind the read
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pending <= 1'b0;
        end else begin
            pending <= read_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (read_issue) begin
            pending_buffer <= buffer;
            pending_beat   <= beat;
        end
    end

    assign drain_zero_valid   = pending;
    assign drain_zero_buffer  = pending_buffer;
    assign drain_zero_layer   = pending_beat[7];
    assign drain_zero_address = pending_beat[6:0];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            drain_finished <= 1'b0;
        end else begin
            drain_finished <= pending && (pending_beat == 8'd255);
        end
    end

    assign arriving_last = (pending_beat[6:0] == 7'd127);

    // output register and skid entries
    // A beat that arrives always has a free skid entry, since the credit keeps
    // the output register full before the entries fill. Every beat is written
    // to the entry at the write pointer, and the read pointer steps past a beat
    // that goes straight on, so tile_tready steers only the output register,
    // the read pointer and the entry count.
    assign output_free     = !tile_tvalid || tile_tready;
    assign take_held       = output_free && (held_count != 2'd0);
    assign take_beat       = output_free && (held_count == 2'd0) && pending;
    assign store_beat      = pending && !take_beat;
    assign held_count_next = held_count + 2'(store_beat) - 2'(take_held);
    assign held_read_next  = held_read ^ (take_held || take_beat);
    assign held_write_next = held_write ^ pending;
    assign shown_next      = output_free ? (take_held || take_beat) : tile_tvalid;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tile_tvalid <= 1'b0;
            tile_tlast  <= 1'b0;
            tile_tuser  <= 1'b0;
        end else begin
            tile_tvalid <= shown_next;
            if (take_held) begin
                tile_tlast <= held_last[held_read];
                tile_tuser <= held_layer[held_read];
            end else if (take_beat) begin
                tile_tlast <= arriving_last;
                tile_tuser <= pending_beat[7];
            end
        end
    end

    // Each 64-bit word keeps its own copy of the selects, so that none drives
    // more than 64 bits, and each pixel its own copy of tile_tvalid for the load
    // enable. The output loads whenever it is free. The source select is zero
    // in a cycle without an arriving beat, so an idle output stays at zero
    // while the render reads the banks.
    for (genvar k = 0; k < 4; k++) begin : g_word
        logic [3:0]  source;
        logic [1:0]  store;
        logic        from_held;
        logic        held_select;
        logic [3:0]  shown;
        logic [63:0] next_word;

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                source      <= 4'b0000;
                store       <= 2'b00;
                from_held   <= 1'b0;
                held_select <= 1'b0;
                shown       <= 4'b0000;
            end else begin
                source      <= {4{read_issue}} & (4'b0001 << {buffer, beat[7]});
                store       <= {read_issue && held_write_next, read_issue && !held_write_next};
                from_held   <= (held_count_next != 2'd0);
                held_select <= held_read_next;
                shown       <= {4{shown_next}};
            end
        end

        // pixel 16*(address mod 4) + j is field j mod 4 of bank j div 4
        assign arriving_data[64*k +: 64] = ({64{source[0]}} & bank_read_data[k])
                                         | ({64{source[1]}} & bank_read_data[4 + k])
                                         | ({64{source[2]}} & bank_read_data[8 + k])
                                         | ({64{source[3]}} & bank_read_data[12 + k]);

        assign next_word = from_held ? held_data[held_select][64*k +: 64] : arriving_data[64*k +: 64];

        for (genvar f = 0; f < 4; f++) begin : g_pixel
            always_ff @(posedge clk) begin
                if (!shown[f] || tile_tready) begin
                    tile_tdata[64*k + 16*f +: 16] <= next_word[16*f +: 16];
                end
            end
        end

        for (genvar e = 0; e < 2; e++) begin : g_held
            always_ff @(posedge clk) begin
                if (store[e]) begin
                    held_data[e][64*k +: 64] <= arriving_data[64*k +: 64];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            held_count <= 2'd0;
            held_read  <= 1'b0;
            held_write <= 1'b0;
        end else begin
            held_count <= held_count_next;
            held_read  <= held_read_next;
            held_write <= held_write_next;
        end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
        always_ff @(posedge clk) begin
            if (pending && (held_write == e)) begin
                held_last[e]  <= arriving_last;
                held_layer[e] <= pending_beat[7];
            end
        end
    end

    // beats on their way, held or shown
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            occupancy <= 2'd0;
        end else begin
            occupancy <= occupancy + 2'(read_issue) - 2'(tile_tvalid && tile_tready);
        end
    end

    // last beat of the quartz tile accepted
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tile_sent <= 1'b0;
        end else begin
            tile_sent <= tile_tvalid && tile_tready && tile_tlast && tile_tuser;
        end
    end

    assign drain_busy = reading || pending || drain_finished || tile_tvalid || (held_count != 2'd0) || tile_sent;

    always_ff @(posedge clk) begin
        if (reset_n) begin
            assert (!(drain_start && reading))
                else $error("drain started while the previous drain still reads");
            assert (!(pending && (held_count == 2'd2)))
                else $error("beat arrived with both skid entries full");
            assert (occupancy == 2'(tile_tvalid) + held_count + 2'(pending))
                else $error("beat count %0d disagrees with the beats held", occupancy);
        end
    end

endmodule
