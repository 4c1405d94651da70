module ring_table_stage (
    input  logic         clk,
    input  logic         write,
    input  logic [3:0]   index,
    input  logic [31:0]  write_data,
    output logic [31:0]  read_data,
    output logic [511:0] row
);

    // no reset: a commit already in the core domain can still be writing this row into the
    // table across a ring reset, and clearing it would leave the row half old
    logic [15:0][31:0] entries;

    always_ff @(posedge clk) begin
        if (write) begin
            entries[index] <= write_data;
        end
    end

    assign read_data = entries[index];
    assign row       = entries;

endmodule
