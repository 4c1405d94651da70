module edge_checker #(
    parameter string PIN   = "rclk",
    parameter int    SHOWN = 5
) (
    input logic clk,
    input logic hold,
    input logic pin,
`ifdef BANK_EDGES_ROOT
    input logic root,
    input logic state,
`endif
    input logic enable
);

    timeunit 1ns;
    timeprecision 1ps;

    typedef struct {
        longint at_ps;
        logic   value;
        logic   hold;
    } edge_t;

    string  name;
    longint from_ps;
    longint to_ps;
    bit     windowed;

    // whole run
    int accesses;
    int edges;
    int held;
    int missed;
    int stray;
    int unknown;
    int cycles;
    int hold_cycles;

    // load window
    int window_cycles;
    int window_accesses;
    int window_edges;
    int window_hold_cycles;

`ifdef BANK_EDGES_ROOT
    // cycles by the state of the control bit, and the root gate's edges while it is set
    int set_cycles;
    int clear_cycles;
    int changing_cycles;
    int closed_set;
    int closed_clear;
    int root_edges;
    int passed;
    int blocked;
    int window_set;
    int window_clear;
    longint root_ps;
    logic   rise_state;
`endif

    // last rise of the core clock
    bit     risen;
    longint rise_ps;
    logic   rise_enable;
    logic   rise_hold;
    edge_t  pending [$];

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    function automatic string at(input longint time_ps);
        return $sformatf("%0d.%03d ns", time_ps / 1000, time_ps % 1000);
    endfunction

    function automatic void fault(inout int count, input string message);
        count++;
        if (count <= SHOWN) begin
            $error("bank edges: %s: %s", name, message);
        end
    endfunction

    initial begin
        string path;
        int    last;
        path = $sformatf("%m");
        last = path.len() - 1;
        while (last > 0 && path[last] != ".") begin
            last--;
        end
        name = {path.substr(0, last - 1), ".", PIN};
        windowed = $value$plusargs("bank_edges_from_ps=%d", from_ps) && $value$plusargs("bank_edges_to_ps=%d", to_ps);
    end

`ifdef BANK_EDGES_ROOT
    initial begin
        root_ps = -1;
    end

    always @(posedge root) begin
        root_ps = now_ps();
    end
`endif

    always @(posedge pin) begin
        pending.push_back('{at_ps: now_ps(), value: pin, hold: hold});
    end

    // Edges are matched to the core clock's rise in the same time step, as the cell models have no delay. The
    // match waits for the fall, when every edge of that step has been seen in whatever order the simulator ran them.
    function automatic void close_cycle();
        int at_rise;
        bit unknown_at_rise;
        bit in_window;

        at_rise = 0;
        unknown_at_rise = 1'b0;
        foreach (pending[index]) begin
            edges++;
            if (risen && pending[index].at_ps == rise_ps) begin
                at_rise++;
                unknown_at_rise |= pending[index].value !== 1'b1;
            end else if (pending[index].hold === 1'b1) begin
                held++;
            end else begin
                fault(stray, $sformatf("edge at %s away from a rise of the core clock", at(pending[index].at_ps)));
            end
        end
        pending.delete();
        if (!risen) begin
            return;
        end
        risen = 1'b0;

        cycles++;
        hold_cycles += int'(rise_hold === 1'b1);
        in_window = windowed && rise_ps >= from_ps && rise_ps < to_ps;
        if (in_window) begin
            window_cycles++;
            window_edges += int'(at_rise > 0);
            window_hold_cycles += int'(rise_hold === 1'b1);
        end
        if (at_rise > 1) begin
            fault(stray, $sformatf("%0d edges at %s", at_rise, at(rise_ps)));
        end

`ifdef BANK_EDGES_ROOT
        // With the bit set the pin follows the root gate's output, edge for edge. While a write changes the bit,
        // either rule holds, so an edge is taken only at an edge of the root gate.
        if (rise_state !== 1'b0) begin
            if (rise_state === 1'b1) begin
                set_cycles++;
                window_set += int'(in_window);
            end else begin
                changing_cycles++;
            end
            if (root_ps == rise_ps) begin
                if (rise_state === 1'b1) begin
                    root_edges++;
                    if (at_rise == 0) begin
                        fault(blocked, $sformatf("no edge at the root gate's edge at %s", at(rise_ps)));
                    end else begin
                        passed++;
                    end
                end
            end else begin
                closed_set += int'(rise_state === 1'b1);
                if (at_rise > 0) begin
                    fault(stray, $sformatf("edge at %s with the root gate closed", at(rise_ps)));
                end
            end
            if (rise_enable === 1'b1) begin
                accesses++;
                window_accesses += int'(in_window);
                if (at_rise == 0) begin
                    fault(missed, $sformatf("access without an edge at %s", at(rise_ps)));
                end else if (unknown_at_rise) begin
                    fault(unknown, $sformatf("access at %s with an unknown clock", at(rise_ps)));
                end
            end else if (at_rise > 0 && (rise_enable !== 1'b0 || unknown_at_rise)) begin
                fault(unknown, $sformatf("edge at %s with enable %b and clock %b", at(rise_ps), rise_enable,
                                         unknown_at_rise ? 1'bx : 1'b1));
            end
            return;
        end
        clear_cycles++;
        window_clear += int'(in_window);
        closed_clear += int'(root_ps != rise_ps);
`endif

        if (rise_enable === 1'b1) begin
            accesses++;
            window_accesses += int'(in_window);
            if (at_rise == 0) begin
                fault(missed, $sformatf("access without an edge at %s", at(rise_ps)));
            end else if (unknown_at_rise) begin
                fault(unknown, $sformatf("access at %s with an unknown clock", at(rise_ps)));
            end
        end else if (at_rise > 0) begin
            if (rise_enable === 1'b0 && rise_hold === 1'b1) begin
                held++;
            end else if (rise_enable === 1'b0 && rise_hold === 1'b0 && !unknown_at_rise) begin
                fault(stray, $sformatf("edge without an access at %s", at(rise_ps)));
            end else begin
                fault(unknown, $sformatf("edge at %s with enable %b, hold %b and clock %b", at(rise_ps), rise_enable,
                                         rise_hold, unknown_at_rise ? 1'bx : 1'b1));
            end
        end
    endfunction

    always @(posedge clk) begin
        risen       = 1'b1;
        rise_ps     = now_ps();
        rise_enable = enable;
        rise_hold   = hold;
`ifdef BANK_EDGES_ROOT
        rise_state  = state;
`endif
    end

    always @(negedge clk) begin
        close_cycle();
    end

    final begin
        string counts;
        close_cycle();
        counts = $sformatf("%0d accesses, %0d edges, %0d held, %0d missed, %0d stray, %0d unknown", accesses, edges,
                           held, missed, stray, unknown);
        $display("bank edges: %s: %s, %0d cycles, %0d on hold", name, counts, cycles, hold_cycles);
        if (windowed) begin
            counts = $sformatf("%0d cycles, %0d accesses, %0d edges, %0d on hold", window_cycles, window_accesses,
                               window_edges, window_hold_cycles);
            $display("bank edges window: %s: %s, from %0d ps to %0d ps", name, counts, from_ps, to_ps);
        end
`ifdef BANK_EDGES_ROOT
        counts = $sformatf("%0d set, %0d clear, %0d changing, %0d closed set, %0d closed clear", set_cycles,
                           clear_cycles, changing_cycles, closed_set, closed_clear);
        $display("bank edges bit: %s: cycles %s, %0d root edges, %0d passed, %0d blocked, window %0d set, %0d clear",
                 name, counts, root_edges, passed, blocked, window_set, window_clear);
`endif
    end

endmodule

// The run defines BANK_EDGES_HOLD, because the hold's nets differ between the RTL and each netlist. Runs with the
// control bit also define the root gate's output and the bit's state (BANK_EDGES_ROOT, BANK_EDGES_STATE).
bind fakeregfile_128x64 edge_checker #(
    .PIN ("rclk")
) u_read_edges (
    .clk    (render_engine.clk),
    .hold   (`BANK_EDGES_HOLD),
    .pin    (rclk),
`ifdef BANK_EDGES_ROOT
    .root   (`BANK_EDGES_ROOT),
    .state  (`BANK_EDGES_STATE),
`endif
    .enable (ren_in)
);

bind fakeregfile_128x64 edge_checker #(
    .PIN ("wclk")
) u_write_edges (
    .clk    (render_engine.clk),
    .hold   (`BANK_EDGES_HOLD),
    .pin    (wclk),
`ifdef BANK_EDGES_ROOT
    .root   (`BANK_EDGES_ROOT),
    .state  (`BANK_EDGES_STATE),
`endif
    .enable (wen_in)
);
