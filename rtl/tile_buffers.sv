module tile_buffers #(
    parameter int GROUPS = 2
) (
    input  logic                    clk,
    input  logic                    reset_n,

    // render read, stage 7
    input  logic [GROUPS-1:0]                   read_valid,
    input  logic [GROUPS-1:0][3:0]              read_bank,
    input  logic [GROUPS-1:0][6:0]              read_address,

    // render write, stage 10
    input  logic [GROUPS-1:0]                   write_valid,
    input  logic [GROUPS-1:0][3:0]              write_bank,
    input  logic [GROUPS-1:0][6:0]              write_address,
    input  logic [GROUPS-1:0][63:0]             write_data,

    // drain read and zero write, four banks of one layer
    input  logic                    drain_read_valid,
    input  logic                    drain_read_buffer,
    input  logic                    drain_read_layer,
    input  logic [6:0]              drain_read_address,
    input  logic                    drain_zero_valid,
    input  logic                    drain_zero_buffer,
    input  logic                    drain_zero_layer,
    input  logic [6:0]              drain_zero_address,

    output logic [15:0][63:0]           bank_read_data,
    output logic                    clear_busy
);

    // A lane group reaches bank k only if some segment column puts one of its
    // words there. Ports of the other groups are left out of the bank's selects.
    function automatic bit group_reaches(input int group, input int bank);
        for (int column = 0; column < (16 + GROUPS - 1) / GROUPS; column++) begin
            int chunk;
            chunk = column * GROUPS + group;
            if (chunk < 16 && chunk % 4 == bank) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic int reaching_groups(input int bank);
        int count;
        count = 0;
        for (int group = 0; group < GROUPS; group++) begin
            count += int'(group_reaches(group, bank));
        end
        return count;
    endfunction

    // clear after reset
    logic [6:0] clear_address;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            clear_busy    <= 1'b1;
            clear_address <= 7'd0;
        end else if (clear_busy) begin
            clear_address <= clear_address + 7'd1;
            if (clear_address == 7'd127) begin
                clear_busy <= 1'b0;
            end
        end
    end

    // Drain and clear write zero. They never share a bank with the render, so
    // their own registers steer the write port and the render hit only enables it.
    logic [6:0] zero_address;

    assign zero_address = clear_busy ? clear_address : drain_zero_address;

    for (genvar m = 0; m < 16; m++) begin : g_bank
        localparam int REACHING = reaching_groups(m % 4);

        logic [GROUPS-1:0] render_read;
        logic [GROUPS-1:0] render_write;
        logic [GROUPS-1:0] read_pick;
        logic [GROUPS-1:0] write_pick;
        logic              drain_read;
        logic              zero_write;
        logic [6:0]        render_read_address;
        logic [6:0]        render_write_address;
        logic [63:0]       render_write_data;
        logic              read_enable;
        logic [6:0]        bank_read_address;
        logic              write_enable;
        logic [6:0]        bank_write_address;
        logic [63:0]       bank_write_data;

        // port selection
        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            if (group_reaches(g, m % 4)) begin : g_reach
                assign render_read[g]  = read_valid[g] && (read_bank[g] == 4'(m));
                assign render_write[g] = write_valid[g] && (write_bank[g] == 4'(m));
                assign read_pick[g]    = (REACHING == 1) || render_read[g];
                assign write_pick[g]   = (REACHING == 1) || render_write[g];
            end else begin : g_apart
                assign render_read[g]  = 1'b0;
                assign render_write[g] = 1'b0;
                assign read_pick[g]    = 1'b0;
                assign write_pick[g]   = 1'b0;
            end
        end

        always_comb begin
            render_read_address  = '0;
            render_write_address = '0;
            render_write_data    = '0;
            for (int g = 0; g < GROUPS; g++) begin
                render_read_address  |= {7{read_pick[g]}} & read_address[g];
                render_write_address |= {7{write_pick[g]}} & write_address[g];
                render_write_data    |= {64{write_pick[g]}} & write_data[g];
            end
        end

        assign drain_read = drain_read_valid && ({drain_read_buffer, drain_read_layer} == 2'(m / 4));
        assign zero_write = clear_busy || (drain_zero_valid && ({drain_zero_buffer, drain_zero_layer} == 2'(m / 4)));

        assign read_enable       = (|render_read) || drain_read;
        assign bank_read_address = drain_read ? drain_read_address : render_read_address;

        assign write_enable       = (|render_write) || zero_write;
        assign bank_write_address = zero_write ? zero_address : render_write_address;
        assign bank_write_data    = {64{!zero_write}} & render_write_data;

        tile_bank u_bank (
            .clk           (clk),
            .read_enable   (read_enable),
            .read_address  (bank_read_address),
            .read_data     (bank_read_data[m]),
            .write_enable  (write_enable),
            .write_address (bank_write_address),
            .write_data    (bank_write_data)
        );

        // the render and the drain never share a buffer
        always_ff @(posedge clk) begin
            if (reset_n) begin
                assert (!((|render_read) && drain_read))
                    else $error("bank %0d: render and drain read in one cycle", m);
                assert (!((|render_write) && zero_write))
                    else $error("bank %0d: render write meets a drain or clear write", m);
                assert (!(drain_zero_valid && clear_busy))
                    else $error("bank %0d: drain write during the clear", m);
            end
        end
    end

endmodule
