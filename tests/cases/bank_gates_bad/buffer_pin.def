VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN render_engine ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 48 ;
    - u_buffers.g_bank\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 0 0 ) N ;
    - u_buffers.g_bank\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 10000 0 ) N ;
    - u_buffers.g_bank\[2\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 20000 0 ) N ;
    - u_buffers.g_bank\[3\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 30000 0 ) N ;
    - u_buffers.g_bank\[4\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 40000 0 ) N ;
    - u_buffers.g_bank\[5\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 50000 0 ) N ;
    - u_buffers.g_bank\[6\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 60000 0 ) N ;
    - u_buffers.g_bank\[7\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 70000 0 ) N ;
    - u_buffers.g_bank\[8\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 80000 0 ) N ;
    - u_buffers.g_bank\[9\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 90000 0 ) N ;
    - u_buffers.g_bank\[10\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 100000 0 ) N ;
    - u_buffers.g_bank\[11\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 110000 0 ) N ;
    - u_buffers.g_bank\[12\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 120000 0 ) N ;
    - u_buffers.g_bank\[13\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 130000 0 ) N ;
    - u_buffers.g_bank\[14\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 140000 0 ) N ;
    - u_buffers.g_bank\[15\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 150000 0 ) N ;
    - u_buffers.g_bank\[0\].u_bank.u_read_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 0 50000 ) N ;
    - u_buffers.g_bank\[0\].u_bank.u_write_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 0 50000 ) N ;
    - u_buffers.g_bank\[1\].u_bank.u_read_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 10000 50000 ) N ;
    - u_buffers.g_bank\[1\].u_bank.u_write_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 10000 50000 ) N ;
    - u_buffers.g_bank\[2\].u_bank.u_read_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 20000 50000 ) N ;
    - u_buffers.g_bank\[2\].u_bank.u_write_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 20000 50000 ) N ;
    - u_buffers.g_bank\[3\].u_bank.u_read_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 30000 50000 ) N ;
    - u_buffers.g_bank\[3\].u_bank.u_write_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 30000 50000 ) N ;
    - u_buffers.g_bank\[4\].u_bank.u_read_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 40000 50000 ) N ;
    - u_buffers.g_bank\[4\].u_bank.u_write_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 40000 50000 ) N ;
    - u_buffers.g_bank\[5\].u_bank.u_read_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;
    - u_buffers.g_bank\[5\].u_bank.u_write_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;
    - u_buffers.g_bank\[6\].u_bank.u_read_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 60000 50000 ) N ;
    - u_buffers.g_bank\[6\].u_bank.u_write_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 60000 50000 ) N ;
    - u_buffers.g_bank\[7\].u_bank.u_read_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 70000 50000 ) N ;
    - u_buffers.g_bank\[7\].u_bank.write_clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 70000 50000 ) N ;
    - u_buffers.g_bank\[8\].u_bank.u_read_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 80000 50000 ) N ;
    - u_buffers.g_bank\[8\].u_bank.u_write_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 80000 50000 ) N ;
    - u_buffers.g_bank\[9\].u_bank.u_read_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 90000 50000 ) N ;
    - u_buffers.g_bank\[9\].u_bank.u_write_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 90000 50000 ) N ;
    - u_buffers.g_bank\[10\].u_bank.u_read_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 100000 50000 ) N ;
    - u_buffers.g_bank\[10\].u_bank.u_write_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 100000 50000 ) N ;
    - u_buffers.g_bank\[11\].u_bank.u_read_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 110000 50000 ) N ;
    - u_buffers.g_bank\[11\].u_bank.u_write_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 110000 50000 ) N ;
    - u_buffers.g_bank\[12\].u_bank.u_read_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 120000 50000 ) N ;
    - u_buffers.g_bank\[12\].u_bank.u_write_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 120000 50000 ) N ;
    - u_buffers.g_bank\[13\].u_bank.u_read_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 130000 50000 ) N ;
    - u_buffers.g_bank\[13\].u_bank.u_write_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 130000 50000 ) N ;
    - u_buffers.g_bank\[14\].u_bank.u_read_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 140000 50000 ) N ;
    - u_buffers.g_bank\[14\].u_bank.u_write_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 140000 50000 ) N ;
    - u_buffers.g_bank\[15\].u_bank.u_read_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 150000 50000 ) N ;
    - u_buffers.g_bank\[15\].u_bank.u_write_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 150000 50000 ) N ;
END COMPONENTS
NETS 32 ;
    - u_buffers.g_bank\[0\].u_bank.u_read_gate.gated_clk ( u_buffers.g_bank\[0\].u_bank.u_read_gate.u_icg GCLK ) ( u_buffers.g_bank\[0\].u_bank.u_macro rclk ) + USE CLOCK ;
    - u_buffers.g_bank\[0\].u_bank.u_write_gate.gated_clk ( u_buffers.g_bank\[0\].u_bank.u_write_gate.u_icg GCLK ) ( u_buffers.g_bank\[0\].u_bank.u_macro wclk ) + USE CLOCK ;
    - u_buffers.g_bank\[1\].u_bank.u_read_gate.gated_clk ( u_buffers.g_bank\[1\].u_bank.u_read_gate.u_icg GCLK ) ( u_buffers.g_bank\[1\].u_bank.u_macro rclk ) + USE CLOCK ;
    - u_buffers.g_bank\[1\].u_bank.u_write_gate.gated_clk ( u_buffers.g_bank\[1\].u_bank.u_write_gate.u_icg GCLK ) ( u_buffers.g_bank\[1\].u_bank.u_macro wclk ) + USE CLOCK ;
    - u_buffers.g_bank\[2\].u_bank.u_read_gate.gated_clk ( u_buffers.g_bank\[2\].u_bank.u_read_gate.u_icg GCLK ) ( u_buffers.g_bank\[2\].u_bank.u_macro rclk ) + USE CLOCK ;
    - u_buffers.g_bank\[2\].u_bank.u_write_gate.gated_clk ( u_buffers.g_bank\[2\].u_bank.u_write_gate.u_icg GCLK ) ( u_buffers.g_bank\[2\].u_bank.u_macro wclk ) + USE CLOCK ;
    - u_buffers.g_bank\[3\].u_bank.u_read_gate.gated_clk ( u_buffers.g_bank\[3\].u_bank.u_read_gate.u_icg GCLK ) ( u_buffers.g_bank\[3\].u_bank.u_macro rclk ) + USE CLOCK ;
    - u_buffers.g_bank\[3\].u_bank.u_write_gate.gated_clk ( u_buffers.g_bank\[3\].u_bank.u_write_gate.u_icg GCLK ) ( u_buffers.g_bank\[3\].u_bank.u_macro wclk ) + USE CLOCK ;
    - u_buffers.g_bank\[4\].u_bank.u_read_gate.gated_clk ( u_buffers.g_bank\[4\].u_bank.u_read_gate.u_icg GCLK ) ( u_buffers.g_bank\[4\].u_bank.u_macro rclk ) + USE CLOCK ;
    - u_buffers.g_bank\[4\].u_bank.u_write_gate.gated_clk ( u_buffers.g_bank\[4\].u_bank.u_write_gate.u_icg GCLK ) ( u_buffers.g_bank\[4\].u_bank.u_macro wclk ) + USE CLOCK ;
    - u_buffers.g_bank\[5\].u_bank.u_read_gate.gated_clk ( u_buffers.g_bank\[5\].u_bank.u_read_gate.u_icg GCLK ) ( u_buffers.g_bank\[5\].u_bank.u_macro rclk ) + USE CLOCK ;
    - u_buffers.g_bank\[5\].u_bank.u_write_gate.gated_clk ( u_buffers.g_bank\[5\].u_bank.u_write_gate.u_icg GCLK ) ( u_buffers.g_bank\[5\].u_bank.u_macro wclk ) + USE CLOCK ;
    - u_buffers.g_bank\[6\].u_bank.u_read_gate.gated_clk ( u_buffers.g_bank\[6\].u_bank.u_read_gate.u_icg GCLK ) ( u_buffers.g_bank\[6\].u_bank.u_macro rclk ) + USE CLOCK ;
    - u_buffers.g_bank\[6\].u_bank.u_write_gate.gated_clk ( u_buffers.g_bank\[6\].u_bank.u_write_gate.u_icg GCLK ) ( u_buffers.g_bank\[6\].u_bank.u_macro wclk ) + USE CLOCK ;
    - u_buffers.g_bank\[7\].u_bank.u_read_gate.gated_clk ( u_buffers.g_bank\[7\].u_bank.u_read_gate.u_icg GCLK ) ( u_buffers.g_bank\[7\].u_bank.u_macro rclk ) + USE CLOCK ;
    - u_buffers.g_bank\[7\].u_bank.write_clock ( u_buffers.g_bank\[7\].u_bank.write_clock_buffer Y ) ( u_buffers.g_bank\[7\].u_bank.u_macro wclk ) + USE CLOCK ;
    - u_buffers.g_bank\[8\].u_bank.u_read_gate.gated_clk ( u_buffers.g_bank\[8\].u_bank.u_read_gate.u_icg GCLK ) ( u_buffers.g_bank\[8\].u_bank.u_macro rclk ) + USE CLOCK ;
    - u_buffers.g_bank\[8\].u_bank.u_write_gate.gated_clk ( u_buffers.g_bank\[8\].u_bank.u_write_gate.u_icg GCLK ) ( u_buffers.g_bank\[8\].u_bank.u_macro wclk ) + USE CLOCK ;
    - u_buffers.g_bank\[9\].u_bank.u_read_gate.gated_clk ( u_buffers.g_bank\[9\].u_bank.u_read_gate.u_icg GCLK ) ( u_buffers.g_bank\[9\].u_bank.u_macro rclk ) + USE CLOCK ;
    - u_buffers.g_bank\[9\].u_bank.u_write_gate.gated_clk ( u_buffers.g_bank\[9\].u_bank.u_write_gate.u_icg GCLK ) ( u_buffers.g_bank\[9\].u_bank.u_macro wclk ) + USE CLOCK ;
    - u_buffers.g_bank\[10\].u_bank.u_read_gate.gated_clk ( u_buffers.g_bank\[10\].u_bank.u_read_gate.u_icg GCLK ) ( u_buffers.g_bank\[10\].u_bank.u_macro rclk ) + USE CLOCK ;
    - u_buffers.g_bank\[10\].u_bank.u_write_gate.gated_clk ( u_buffers.g_bank\[10\].u_bank.u_write_gate.u_icg GCLK ) ( u_buffers.g_bank\[10\].u_bank.u_macro wclk ) + USE CLOCK ;
    - u_buffers.g_bank\[11\].u_bank.u_read_gate.gated_clk ( u_buffers.g_bank\[11\].u_bank.u_read_gate.u_icg GCLK ) ( u_buffers.g_bank\[11\].u_bank.u_macro rclk ) + USE CLOCK ;
    - u_buffers.g_bank\[11\].u_bank.u_write_gate.gated_clk ( u_buffers.g_bank\[11\].u_bank.u_write_gate.u_icg GCLK ) ( u_buffers.g_bank\[11\].u_bank.u_macro wclk ) + USE CLOCK ;
    - u_buffers.g_bank\[12\].u_bank.u_read_gate.gated_clk ( u_buffers.g_bank\[12\].u_bank.u_read_gate.u_icg GCLK ) ( u_buffers.g_bank\[12\].u_bank.u_macro rclk ) + USE CLOCK ;
    - u_buffers.g_bank\[12\].u_bank.u_write_gate.gated_clk ( u_buffers.g_bank\[12\].u_bank.u_write_gate.u_icg GCLK ) ( u_buffers.g_bank\[12\].u_bank.u_macro wclk ) + USE CLOCK ;
    - u_buffers.g_bank\[13\].u_bank.u_read_gate.gated_clk ( u_buffers.g_bank\[13\].u_bank.u_read_gate.u_icg GCLK ) ( u_buffers.g_bank\[13\].u_bank.u_macro rclk ) + USE CLOCK ;
    - u_buffers.g_bank\[13\].u_bank.u_write_gate.gated_clk ( u_buffers.g_bank\[13\].u_bank.u_write_gate.u_icg GCLK ) ( u_buffers.g_bank\[13\].u_bank.u_macro wclk ) + USE CLOCK ;
    - u_buffers.g_bank\[14\].u_bank.u_read_gate.gated_clk ( u_buffers.g_bank\[14\].u_bank.u_read_gate.u_icg GCLK ) ( u_buffers.g_bank\[14\].u_bank.u_macro rclk ) + USE CLOCK ;
    - u_buffers.g_bank\[14\].u_bank.u_write_gate.gated_clk ( u_buffers.g_bank\[14\].u_bank.u_write_gate.u_icg GCLK ) ( u_buffers.g_bank\[14\].u_bank.u_macro wclk ) + USE CLOCK ;
    - u_buffers.g_bank\[15\].u_bank.u_read_gate.gated_clk ( u_buffers.g_bank\[15\].u_bank.u_read_gate.u_icg GCLK ) ( u_buffers.g_bank\[15\].u_bank.u_macro rclk ) + USE CLOCK ;
    - u_buffers.g_bank\[15\].u_bank.u_write_gate.gated_clk ( u_buffers.g_bank\[15\].u_bank.u_write_gate.u_icg GCLK ) ( u_buffers.g_bank\[15\].u_bank.u_macro wclk ) + USE CLOCK ;
END NETS
END DESIGN
