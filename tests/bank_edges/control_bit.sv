// The workload's counter clear writes CONTROL with random data and bit 0 set, so it loads gates_open with a random
// bit. Each write of CONTROL by the bench is followed here by a write of the run's bit (+gates_open=0 or 1), sent
// through the bench's own ring tasks while its ring side is idle.
module control_bit;

    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [1:0] WRITE   = 2'b01;
    localparam logic [1:0] DONE    = 2'b00;
    localparam logic [7:0] CONTROL = 8'h01;

    int   wanted;
    bit   active;

    // what the register holds after the writes answered so far, x while a write that changes it is on its way
    logic state;
    logic settled;
    bit   asking;
    logic [47:0] asked;
    bit   asked_mine;
    longint since_ps;

    bit mine;
    int own_writes;
    int bench_writes;
    int answered;
    int aborted;

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    function automatic bit control_write(input logic [47:0] word);
        return word[44] === 1'b0 && word[47:45] === render_engine_tb.ring_node_id && word[43:42] === WRITE
            && word[39:32] === CONTROL;
    endfunction

    function automatic bit answers(input logic [47:0] word);
        return word[44] === 1'b1 && word[47:45] === asked[47:45] && word[43:42] === asked[43:42]
            && word[39:32] === asked[39:32];
    endfunction

    function automatic void settle(input logic value);
        if (state !== value) begin
            since_ps = now_ps();
        end
        state = value;
    endfunction

    initial begin
        active = $value$plusargs("gates_open=%d", wanted);
        if (!active || !(wanted inside {0, 1})) begin
            $fatal(1, "control bit: +gates_open=0 or +gates_open=1 is needed");
        end
        settled  = 1'b0;
        state    = 1'b0;
        asking   = 1'b0;
        since_ps = 0;
    end

    // Samples in the middle of the ring cycle, where the word the node takes next and its output are both steady.
    // A core reset clears the bit, a ring reset alone keeps it.
    always @(negedge render_engine_tb.ring_clk or negedge render_engine_tb.rst_n) begin
        if (render_engine_tb.rst_n !== 1'b1) begin
            settled = 1'b0;
            asking  = 1'b0;
            settle(1'b0);
        end else begin
            if (asking && render_engine_tb.ring_out_valid === 1'b1 && answers(render_engine_tb.ring_out_data)) begin
                asking = 1'b0;
                if (render_engine_tb.ring_out_data[41:40] === DONE) begin
                    settled = asked[1];
                    bench_writes += int'(!asked_mine);
                end else begin
                    aborted++;
                end
                settle(settled);
            end
            if (render_engine_tb.ring_in_valid === 1'b1 && control_write(render_engine_tb.ring_in_data)) begin
                asking     = 1'b1;
                asked      = render_engine_tb.ring_in_data;
                asked_mine = mine;
                if (asked[1] !== settled) begin
                    settle(1'bx);
                end
            end
        end
    end

    // Written once the bench has taken the answer to its own write, so that the answers stay in order.
    task automatic write_bit();
        logic [1:0]  status;
        logic [31:0] data;
        bit          lost;
        int          accesses;
        @(posedge render_engine_tb.ring_clk);
        #1;
        if (render_engine_tb.ring_request_pending || render_engine_tb.response_word.size() != 0) begin
            $error("control bit: the bench has a ring access open at %0d ps", now_ps());
        end
        accesses = render_engine_tb.ring_accesses;
        mine     = 1'b1;
        render_engine_tb.ring_access(WRITE, CONTROL, 32'(wanted) << 1, status, data, lost);
        mine     = 1'b0;
        if (lost || status !== DONE) begin
            $error("control bit: the write of CONTROL at %0d ps was answered %b, lost %b", now_ps(), status, lost);
        end
        if (render_engine_tb.ring_accesses != accesses + 1) begin
            $error("control bit: a ring access of the bench overlapped the write of CONTROL at %0d ps", now_ps());
        end
        own_writes++;
        $display("control bit: CONTROL written %h at %0d ps", 32'(wanted) << 1, now_ps());
    endtask

    initial begin
        forever begin
            @(negedge render_engine_tb.ring_clk);
            if (bench_writes != answered) begin
                answered = bench_writes;
                write_bit();
            end
        end
    end

    final begin
        $display("control bit: %0d own writes, %0d by the bench, %0d aborted, bit %b since %0d ps", own_writes,
                 bench_writes, aborted, state, since_ps);
    end

endmodule

bind render_engine_tb control_bit u_control_bit ();
