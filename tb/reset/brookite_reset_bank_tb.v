`timescale 1ns / 1ps

module brookite_reset_bank_tb;

    localparam real PERIOD = 8.695;
    localparam BANK_WORDS = 256;

    localparam WRITE_ACCESS = 0;
    localparam READ_ACCESS = 1;
    localparam ARRAY_WRITE = 2;
    localparam PREPARE_WRITE = 3;

    reg clk = 1'b0;
    reg cfg_clk = 1'b0;
    reg rst_n = 1'b0;
    realtime edge_time = 0.0;

    // The edge time is noted before clk rises, so every flop output that
    // changes in the edge's time step is counted as changing at the edge.
    initial
        forever begin
            #(PERIOD / 2.0);
            edge_time = $realtime;
            clk = 1'b1;
            cfg_clk = ~cfg_clk;
            #(PERIOD / 2.0);
            clk = 1'b0;
        end

    reg         cap_valid = 1'b0;
    reg  [31:0] cap_obs = 32'd0;
    reg  [31:0] cap_pd = 32'd0;
    reg  [7:0]  awaddr = 8'd0;
    reg         awvalid = 1'b0;
    reg  [31:0] wdata = 32'd0;
    reg         wvalid = 1'b0;

    wire        cap_ready;
    wire        coef_valid;
    wire [4:0]  coef_index;
    wire [35:0] coef_data;
    wire        s_axi_awready;
    wire        s_axi_wready;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_bvalid;
    wire        s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        s_axi_rvalid;
    wire [7:0]  scan_out;

    brookite_dpd dut (
        .clk(clk),
        .cfg_clk(cfg_clk),
        .rst_n(rst_n),
        .cap_valid(cap_valid),
        .cap_ready(cap_ready),
        .cap_obs(cap_obs),
        .cap_pd(cap_pd),
        .coef_valid(coef_valid),
        .coef_ready(1'b1),
        .coef_index(coef_index),
        .coef_data(coef_data),
        .s_axi_awaddr(awaddr),
        .s_axi_awprot(3'd0),
        .s_axi_awvalid(awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata(wdata),
        .s_axi_wstrb(4'hf),
        .s_axi_wvalid(wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(1'b1),
        .s_axi_araddr(8'd0),
        .s_axi_arprot(3'd0),
        .s_axi_arvalid(1'b0),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(1'b1),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // every input pin of a bank macro but its clocks
`define BANK_PINS(bank) {dut.bank.u_sram.A_MEN, dut.bank.u_sram.A_WEN, dut.bank.u_sram.A_REN, \
        dut.bank.u_sram.A_ADDR, dut.bank.u_sram.A_DIN, dut.bank.u_sram.A_DLY, dut.bank.u_sram.A_BM, \
        dut.bank.u_sram.A_BIST_CLK, dut.bank.u_sram.A_BIST_EN, dut.bank.u_sram.A_BIST_MEN, \
        dut.bank.u_sram.A_BIST_WEN, dut.bank.u_sram.A_BIST_REN, dut.bank.u_sram.A_BIST_ADDR, \
        dut.bank.u_sram.A_BIST_DIN, dut.bank.u_sram.A_BIST_BM, \
        dut.bank.u_sram.B_MEN, dut.bank.u_sram.B_WEN, dut.bank.u_sram.B_REN, \
        dut.bank.u_sram.B_ADDR, dut.bank.u_sram.B_DIN, dut.bank.u_sram.B_DLY, dut.bank.u_sram.B_BM, \
        dut.bank.u_sram.B_BIST_CLK, dut.bank.u_sram.B_BIST_EN, dut.bank.u_sram.B_BIST_MEN, \
        dut.bank.u_sram.B_BIST_WEN, dut.bank.u_sram.B_BIST_REN, dut.bank.u_sram.B_BIST_ADDR, \
        dut.bank.u_sram.B_BIST_DIN, dut.bank.u_sram.B_BIST_BM}

    localparam PIN_BITS = 2 * (1 + 1 + 1 + 8 + 32 + 1 + 32 + 5 + 8 + 32 + 32);

    wire [12 * PIN_BITS - 1:0] bank_pins = {
        `BANK_PINS(u_bank_q_5), `BANK_PINS(u_bank_i_5), `BANK_PINS(u_bank_q_4), `BANK_PINS(u_bank_i_4),
        `BANK_PINS(u_bank_q_3), `BANK_PINS(u_bank_i_3), `BANK_PINS(u_bank_q_2), `BANK_PINS(u_bank_i_2),
        `BANK_PINS(u_bank_q_1), `BANK_PINS(u_bank_i_1), `BANK_PINS(u_bank_q_0), `BANK_PINS(u_bank_i_0)};

    // port A writes, I banks in even bits
`define BANK_WRITE(bank) (dut.bank.u_sram.A_MEN & dut.bank.u_sram.A_WEN)

    wire [11:0] bank_writes = {
        `BANK_WRITE(u_bank_q_5), `BANK_WRITE(u_bank_i_5), `BANK_WRITE(u_bank_q_4), `BANK_WRITE(u_bank_i_4),
        `BANK_WRITE(u_bank_q_3), `BANK_WRITE(u_bank_i_3), `BANK_WRITE(u_bank_q_2), `BANK_WRITE(u_bank_i_2),
        `BANK_WRITE(u_bank_q_1), `BANK_WRITE(u_bank_i_1), `BANK_WRITE(u_bank_q_0), `BANK_WRITE(u_bank_i_0)};

    wire bank_access = dut.u_control.bank_access;
    wire bank_write = dut.u_control.bank_write;
    wire bank_prepare = dut.bank_prepare;
    wire solve_busy = dut.solve_busy;
    wire fold_busy = dut.fold_busy;

    integer failures = 0;
    integer changes = 0;
    integer reported = 0;
    integer resets = 0;
    reg checking = 1'b0;
    reg [12 * PIN_BITS - 1:0] pins_before;
    integer bank;
    integer first_bank;
    realtime first_delay;

    // no bank macro input may change between rising clk edges
    always @(bank_pins) begin
        if (checking && $realtime != edge_time) begin
            if (changes == reported) begin
                first_bank = 0;
                for (bank = 11; bank >= 0; bank = bank - 1)
                    if (bank_pins[bank * PIN_BITS +: PIN_BITS] !== pins_before[bank * PIN_BITS +: PIN_BITS])
                        first_bank = bank;
                first_delay = $realtime - edge_time;
            end
            changes = changes + 1;
        end
        pins_before = bank_pins;
    end

    task fail;
        input [8 * 60 - 1:0] message;
        begin
            failures = failures + 1;
            $display("BANK RESET FAIL: %0s", message);
        end
    endtask

    task report_changes;
        input [8 * 60 - 1:0] what;
        begin
            if (changes != reported) begin
                failures = failures + 1;
                $display("BANK RESET FAIL: %0s: %0d bank input changes between clk edges, the first at u_bank_%s_%0d %0.3f ns after an edge",
                         what, changes - reported, first_bank % 2 ? "q" : "i", first_bank / 2, first_delay);
                reported = changes;
            end
        end
    endtask

    // bank contents, 256 words per bank
    reg [31:0] saved [0:12 * BANK_WORDS - 1];
    reg [31:0] current [0:12 * BANK_WORDS - 1];
    integer word;

`define COPY_BANK(target, bank, index) \
    for (word = 0; word < BANK_WORDS; word = word + 1) \
        target[(index) * BANK_WORDS + word] = dut.bank.u_sram.memory[word];

    task read_banks;
        begin
            `COPY_BANK(current, u_bank_i_0, 0)
            `COPY_BANK(current, u_bank_q_0, 1)
            `COPY_BANK(current, u_bank_i_1, 2)
            `COPY_BANK(current, u_bank_q_1, 3)
            `COPY_BANK(current, u_bank_i_2, 4)
            `COPY_BANK(current, u_bank_q_2, 5)
            `COPY_BANK(current, u_bank_i_3, 6)
            `COPY_BANK(current, u_bank_q_3, 7)
            `COPY_BANK(current, u_bank_i_4, 8)
            `COPY_BANK(current, u_bank_q_4, 9)
            `COPY_BANK(current, u_bank_i_5, 10)
            `COPY_BANK(current, u_bank_q_5, 11)
        end
    endtask

    task save_banks;
        begin
            read_banks;
            for (word = 0; word < 12 * BANK_WORDS; word = word + 1)
                saved[word] = current[word];
        end
    endtask

    // Words first_word to last_word of every bank must be as saved, except
    // the one that a cut BANK_WDATA write names, which is either as saved or
    // holds the written value whole.
    task expect_banks;
        input [8 * 40 - 1:0] what;
        input integer first_word;
        input integer last_word;
        input integer target;
        input [31:0] written;
        integer index;
        integer wrong;
        begin
            read_banks;
            wrong = 0;
            for (index = 0; index < 12 * BANK_WORDS; index = index + 1)
                if (index % BANK_WORDS >= first_word && index % BANK_WORDS <= last_word && current[index] !== saved[index] &&
                    !(index == target && current[index] === written)) begin
                    wrong = wrong + 1;
                    if (wrong <= 4)
                        $display("BANK RESET FAIL: %0s: u_bank_%s_%0d word %0d is 0x%08h, was 0x%08h",
                                 what, (index / BANK_WORDS) % 2 ? "q" : "i", index / BANK_WORDS / 2,
                                 index % BANK_WORDS, current[index], saved[index]);
                end
            if (wrong != 0)
                fail({what, ": bank words changed"});
        end
    endtask

    // axi4-lite write, left without its response when rst_n cuts it
    task axi_write;
        input [7:0] address;
        input [31:0] data;
        begin
            @(posedge cfg_clk);
            #1;
            awaddr = address;
            wdata = data;
            awvalid = 1'b1;
            wvalid = 1'b1;
            @(posedge cfg_clk);
            while (!s_axi_awready && rst_n)
                @(posedge cfg_clk);
            #1;
            awvalid = 1'b0;
            wvalid = 1'b0;
            while (!s_axi_bvalid && rst_n)
                @(posedge cfg_clk);
        end
    endtask

    // a sample pair in every cycle that the capture takes one
    integer sample = 0;

    always @(posedge clk)
        if (cap_valid && cap_ready) begin
            sample = sample + 1;
            #1;
            cap_obs = (((sample * 37) & 32'h0fff) << 16) | ((sample * 91) & 32'h0fff);
            cap_pd = (((sample * 53) & 32'h0fff) << 16) | ((sample * 29) & 32'h0fff);
        end

    // Region 0 holds a Hermitian matrix with a strong diagonal, so that a
    // solve runs on ordinary values, and region 1 a marker.
    integer fill_word;

`define FILL_BANK(bank, tile, q_bank) \
    for (fill_word = 0; fill_word < BANK_WORDS; fill_word = fill_word + 1) \
        dut.bank.u_sram.memory[fill_word] = fill_value(tile, q_bank, fill_word);

    function [31:0] fill_value;
        input integer tile;
        input integer q_bank;
        input integer address;
        integer row;
        integer column;
        begin
            row = address % 32;
            case ((address / 32) % 4)
                0: column = tile;
                1: column = 11 - tile;
                2: column = 12 + tile;
                default: column = 23 - tile;
            endcase
            if (address >= 128)
                fill_value = 32'h5a00_0000 | (tile << 12) | (q_bank << 8) | address;
            else if (row > 22 || row > column)
                fill_value = 32'd0;
            else if (row == column)
                fill_value = q_bank ? 32'd0 : 32'h0010_0000;
            else
                fill_value = ((row * 7 + column * 13 + q_bank * 5) % 61) << 10;
        end
    endfunction

    task fill_banks;
        begin
            `FILL_BANK(u_bank_i_0, 0, 0)
            `FILL_BANK(u_bank_q_0, 0, 1)
            `FILL_BANK(u_bank_i_1, 1, 0)
            `FILL_BANK(u_bank_q_1, 1, 1)
            `FILL_BANK(u_bank_i_2, 2, 0)
            `FILL_BANK(u_bank_q_2, 2, 1)
            `FILL_BANK(u_bank_i_3, 3, 0)
            `FILL_BANK(u_bank_q_3, 3, 1)
            `FILL_BANK(u_bank_i_4, 4, 0)
            `FILL_BANK(u_bank_q_4, 4, 1)
            `FILL_BANK(u_bank_i_5, 5, 0)
            `FILL_BANK(u_bank_q_5, 5, 1)
        end
    endtask

    reg [8 * 60 - 1:0] label;
    real offset;

    // rst_n low from offset ns into the current cycle, for the minimum of 8
    // clk cycles
    task reset_at;
        input [8 * 40 - 1:0] what;
        begin
            report_changes("between resets");
            #(edge_time + offset - $realtime);
            rst_n = 1'b0;
            resets = resets + 1;
            cap_valid = 1'b0;
            repeat (8) @(posedge clk);
            #1;
            rst_n = 1'b1;
            repeat (10) @(posedge clk);
            #1;
            $sformat(label, "%0s, rst_n low %0.1f ns into the cycle", what, offset);
            report_changes(label);
        end
    endtask

    // returns 0.5 ns into the next cycle of the given kind
    task wait_cycle;
        input integer kind;
        begin
            @(posedge clk);
            #0.5;
            while (!cycle_ready(kind)) begin
                @(posedge clk);
                #0.5;
            end
        end
    endtask

    function cycle_ready;
        input integer kind;
        begin
            case (kind)
                WRITE_ACCESS: cycle_ready = bank_access & bank_write;
                READ_ACCESS: cycle_ready = bank_access & ~bank_write;
                ARRAY_WRITE: cycle_ready = ~bank_access & ~bank_prepare & (|bank_writes);
                default: cycle_ready = bank_prepare & (|bank_writes);
            endcase
        end
    endfunction

    // scenarios

    // rst_n in the first cycle of the given kind, with a BANK_ADDR or
    // BANK_WDATA write presented beside it for the accesses
    task cut;
        input integer kind;
        input [7:0] address;
        input [31:0] data;
        input [8 * 40 - 1:0] what;
        begin
            if (kind == WRITE_ACCESS || kind == READ_ACCESS)
                fork
                    axi_write(address, data);
                    begin
                        wait_cycle(kind);
                        reset_at(what);
                    end
                join
            else begin
                wait_cycle(kind);
                reset_at(what);
            end
        end
    endtask

    task cut_bank_write;
        input [11:0] address;
        input integer target;
        begin
            axi_write(8'h20, {20'd0, address});
            save_banks;
            cut(WRITE_ACCESS, 8'h24, 32'h1234_5678 ^ target, "BANK_WDATA write");
            expect_banks("BANK_WDATA write", 0, 255, target, 32'h1234_5678 ^ target);
        end
    endtask

    task cut_idle_read;
        begin
            save_banks;
            cut(READ_ACCESS, 8'h20, 32'h0000_0a47, "BANK_ADDR read while idle");
            expect_banks("BANK_ADDR read while idle", 0, 255, -1, 32'd0);
        end
    endtask

    // a fold follows its capture and leaves region 1 alone
    task cut_fold;
        input integer kind;
        input [8 * 40 - 1:0] what;
        begin
            fill_banks;
            save_banks;
            axi_write(8'h00, 32'h0000_000b);
            cap_valid = 1'b1;
            wait_cycle(ARRAY_WRITE);
            repeat (40) @(posedge clk);
            if (!fold_busy)
                fail({what, ": no fold before rst_n"});
            cut(kind, 8'h20, 32'h0000_0312, what);
            expect_banks(what, 128, 255, -1, 32'd0);
        end
    endtask

    // a solve leaves region 0 alone
    task cut_solve;
        input integer kind;
        input [8 * 40 - 1:0] what;
        begin
            fill_banks;
            save_banks;
            axi_write(8'h00, 32'h0000_0004);
            if (kind != PREPARE_WRITE) begin
                while (bank_prepare)
                    @(posedge clk);
                repeat (200) @(posedge clk);
            end
            if (!solve_busy)
                fail({what, ": no solve before rst_n"});
            cut(kind, 8'h20, 32'h0000_0845, what);
            expect_banks(what, 0, 127, -1, 32'd0);
        end
    endtask

    // A plusarg moves one macro input between edges, to show that the
    // check fails.
    initial
        if ($test$plusargs("inject_glitch")) begin
            #(25.75 * PERIOD);
            force dut.u_bank_q_3.u_sram.B_ADDR = 8'ha5;
            #(PERIOD / 2.0);
            release dut.u_bank_q_3.u_sram.B_ADDR;
        end

    initial begin
        #(20000 * PERIOD);
        $display("BANK RESET FAIL: watchdog expired after 20000 clk cycles");
        $finish_and_return(1);
    end

    integer pass;

    initial begin
        // t2_index has no reset, and a shift by an unknown amount is unknown
        // in four-state simulation even for a zero operand. It would leave
        // slot_valid unknown and stop every fold, so it starts at zero here.
        dut.u_basis.t2_index = 5'd0;
        fill_banks;
        repeat (8) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (10) @(posedge clk);
        #1 checking = 1'b1;

        // 0.1 ns before the edge that ends the cycle, then mid-period
        for (pass = 0; pass < 2; pass = pass + 1) begin
            offset = pass == 0 ? PERIOD - 0.1 : PERIOD / 2.0;
            cut_bank_write(12'h105, 2 * BANK_WORDS + 8'h05);
            cut_bank_write(12'hcc3, 9 * BANK_WORDS + 8'hc3);
            cut_idle_read;
            cut_fold(READ_ACCESS, "BANK_ADDR read in a fold");
            cut_fold(ARRAY_WRITE, "fold write");
            cut_solve(PREPARE_WRITE, "prepare write");
            cut_solve(READ_ACCESS, "BANK_ADDR read in a solve");
            cut_solve(ARRAY_WRITE, "rotation write");
        end
        report_changes("outside the resets");
        checking = 1'b0;

        if (resets != 16 || failures != 0) begin
            $display("BANK RESET FAIL: %0d resets, %0d failed checks", resets, failures);
            $finish_and_return(1);
        end
        $display("BANK RESET PASS: %0d resets in mid-cycle, bank inputs changed only at clk edges", resets);
        $finish;
    end

endmodule
