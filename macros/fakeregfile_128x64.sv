module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        wclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [128];
    realtime     written_at [128];

    logic [63:0] read_word;
    logic [6:0]  read_address;
    logic        read_enabled;
    realtime     read_at;

    // write port
    always @(posedge wclk) begin
        if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
            memory[waddr_in]     <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            written_at[waddr_in] <= $realtime;
        end else if (wen_in !== 1'b0) begin
            for (int address = 0; address < 128; address++) begin
                memory[address] <= 'x;
            end
        end
    end

    // read port
    always @(posedge rclk) begin
        read_enabled <= ren_in;
        read_address <= raddr_in;
        read_at      <= $realtime;
        if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
            read_word <= memory[raddr_in];
        end else begin
            read_word <= 'x;
        end
    end

    // A read at the edge that writes the same word returns x, so that a missing
    // forward in the logic around the macro shows in simulation.
    assign rdata_out = (read_enabled === 1'b1 && written_at[read_address] == read_at) ? 'x : read_word;

endmodule
