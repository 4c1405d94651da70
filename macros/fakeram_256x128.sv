module fakeram_256x128 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0] wd_in,
    output logic [127:0] rd_out
);

    logic [127:0] memory [256];

    // Read data is defined only after a read cycle. A write cycle or an idle
    // cycle leaves it unknown.
    always @(posedge clk) begin
        rd_out <= 'x;
        if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
            rd_out <= memory[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
            memory[addr_in] <= wd_in;
        end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
            for (int address = 0; address < 256; address++) begin
                memory[address] <= 'x;
            end
        end
    end

endmodule
