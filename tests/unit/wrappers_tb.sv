// SRAM and clock gate wrapper unit testbench

`timescale 1ns / 1ps

module wrappers_tb;

    logic clk = 1'b0;
    logic enable = 1'b0;
    logic write = 1'b0;
    logic [7:0] address = 8'd0;
    logic [63:0] narrow_write_data = 64'd0;
    logic [127:0] wide_write_data = 128'd0;
    logic gate_enable = 1'b0;
    logic test_enable = 1'b0;
    wire [63:0] narrow_read_data;
    wire [127:0] wide_read_data;
    wire gated_clk;
    int errors = 0;
    int gated_edges = 0;

    always #0.5555 clk = !clk;

    ive_sram_256x64 u_narrow (
        .clk(clk),
        .enable(enable),
        .write(write),
        .address(address),
        .write_data(narrow_write_data),
        .read_data(narrow_read_data)
    );

    ive_sram_256x128 u_wide (
        .clk(clk),
        .enable(enable),
        .write(write),
        .address(address),
        .write_data(wide_write_data),
        .read_data(wide_read_data)
    );

    ive_clock_gate u_gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(test_enable),
        .gated_clk(gated_clk)
    );

    always @(posedge gated_clk) begin
        gated_edges++;
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR at %0.3f ns: %s", $realtime, message);
    endtask

    // one access, driven after the falling edge
    task automatic cycle(input logic access, input logic store, input logic [7:0] where, input logic [127:0] value);
        @(negedge clk);
        enable = access;
        write = store;
        address = where;
        narrow_write_data = value[63:0];
        wide_write_data = value;
    endtask

    task automatic expect_read(input logic [127:0] value, input string what);
        @(negedge clk);
        if (narrow_read_data != value[63:0] || wide_read_data != value) begin
            fail($sformatf("%s: read %h and %h, expected %h", what, narrow_read_data, wide_read_data, value));
        end
    endtask

    // watchdog
    initial begin
        #200.0;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    initial begin
        int edges_before;
        logic [127:0] ones;
        logic [127:0] pattern;

        ones = '1;
        pattern = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;

        // write replaces the word
        $display("test: write replaces the word, read the cycle after");
        cycle(1, 1, 8'd7, ones);
        cycle(1, 1, 8'd7, pattern);
        cycle(1, 0, 8'd7, 128'd0);
        expect_read(pattern, "write over ones");

        // read during write
        $display("test: read during write returns the old word");
        cycle(1, 1, 8'd7, ~pattern);
        expect_read(pattern, "read during write");
        cycle(1, 0, 8'd7, 128'd0);
        expect_read(~pattern, "word after the write");

        // idle macro
        $display("test: read data holds while not enabled");
        cycle(0, 1, 8'd7, pattern);
        expect_read(~pattern, "idle cycle");
        cycle(0, 0, 8'd200, 128'd0);
        expect_read(~pattern, "second idle cycle");
        cycle(1, 0, 8'd7, 128'd0);
        expect_read(~pattern, "write while not enabled");
        cycle(1, 1, 8'd200, ones);
        cycle(1, 0, 8'd200, 128'd0);
        expect_read(ones, "other address");
        cycle(0, 0, 8'd0, 128'd0);

        // clock gate
        $display("test: clock gate");
        @(negedge clk);
        edges_before = gated_edges;
        repeat (4) @(negedge clk);
        if (gated_edges != edges_before) begin
            fail("gated clock ran while disabled");
        end
        gate_enable = 1'b1;
        repeat (4) @(negedge clk);
        if (gated_edges != edges_before + 4) begin
            fail("gated clock missed edges while enabled");
        end
        gate_enable = 1'b0;
        test_enable = 1'b1;
        edges_before = gated_edges;
        repeat (3) @(negedge clk);
        if (gated_edges != edges_before + 3) begin
            fail("test enable did not open the gate");
        end
        test_enable = 1'b0;
        @(posedge clk);
        #0.1;
        gate_enable = 1'b1;
        edges_before = gated_edges;
        @(negedge clk);
        if (gated_edges != edges_before || gated_clk) begin
            fail("enable raised while the clock is high reached the gated clock");
        end
        gate_enable = 1'b0;

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
