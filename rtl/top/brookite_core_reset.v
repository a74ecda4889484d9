module brookite_core_reset (
    input        clk,
    input        rst_n,
    input        pin_rst_n,
    input        scan_mode,
    input        request,
    output [8:0] core_rst_n,
    output       in_reset,
    output       busy
);

    reg [3:0] count;
    reg       release_core;

    wire release_next = ~request & (count < 4'd2);

    // eight cycles of core reset from the cycle after the request
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            count <= 4'd0;
            release_core <= 1'b0;
        end else begin
            if (request)
                count <= 4'd8;
            else if (count != 4'd0)
                count <= count - 4'd1;
            release_core <= release_next;
        end

    // One release register per destination, placed beside it, so that the
    // release of each region meets recovery. The keep on each block stops
    // synthesis from merging the copies. The copies have no asynchronous
    // reset and assert at the first clk edge after rst_n falls, so the bank
    // SRAM inputs that their regions drive change only at clock edges.
    wire copy_next = release_next & rst_n;

    reg front_copy;
    reg basis_copy;
    reg loop_copy;
    reg tile_copy_0;
    reg tile_copy_1;
    reg tile_copy_2;
    reg tile_copy_3;
    reg tile_copy_4;
    reg tile_copy_5;

    (* keep *)
    always @(posedge clk)
        front_copy <= copy_next;

    (* keep *)
    always @(posedge clk)
        basis_copy <= copy_next;

    (* keep *)
    always @(posedge clk)
        loop_copy <= copy_next;

    (* keep *)
    always @(posedge clk)
        tile_copy_0 <= copy_next;

    (* keep *)
    always @(posedge clk)
        tile_copy_1 <= copy_next;

    (* keep *)
    always @(posedge clk)
        tile_copy_2 <= copy_next;

    (* keep *)
    always @(posedge clk)
        tile_copy_3 <= copy_next;

    (* keep *)
    always @(posedge clk)
        tile_copy_4 <= copy_next;

    (* keep *)
    always @(posedge clk)
        tile_copy_5 <= copy_next;

    wire [8:0] release_copies = {tile_copy_5, tile_copy_4, tile_copy_3, tile_copy_2,
                                 tile_copy_1, tile_copy_0, basis_copy, loop_copy, front_copy};

    // scan controls the reset straight from the pin
    assign core_rst_n = scan_mode ? {9{pin_rst_n}} : release_copies;
    assign in_reset = ~release_core;
    assign busy = request | (count != 4'd0) | ~release_core;

endmodule
