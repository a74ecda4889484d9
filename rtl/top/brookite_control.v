module brookite_control (
    input              clk,
    input              rst_n,
    input              core_rst_n,

    output reg         core_reset_request,
    input              core_busy,
    input              core_in_reset,

    input              write_request,
    input      [1:0]   write_kind,
    input      [31:0]  write_payload,
    input      [11:0]  bank_address,
    output reg         write_done,
    output reg         write_error,
    input              read_request,
    input      [3:0]   read_select,
    output reg         read_done,
    output reg [31:0]  snapshot,
    output reg [31:0]  bank_read_data,
    output     [8:0]   status,

    output reg         arm_start,
    output reg         fold_start,
    output reg         fold_new_acc,
    output reg         solve_start,
    input              capture_armed,
    input              fold_busy,
    input              solve_busy,

    output reg         bank_request,
    output reg         bank_access,
    output reg         bank_write,
    output reg         bank_q,
    output reg [2:0]   bank_tile,
    output reg [7:0]   bank_word,
    output reg [31:0]  bank_write_data,
    input      [127:0] bank_axi_read_data,

    input              stall,
    input              fold_done,
    input              solve_done,
    input              singular,
    input              saturated,
    input      [8:0]   rotations,
    input      [7:0]   loop_max
);

    localparam KIND_COMMAND = 2'd0;
    localparam KIND_CLEAR = 2'd1;
    localparam KIND_BANK_WRITE = 2'd3;

    reg write_seen;
    reg reset_waiting;
    reg bank_capture;
    reg bank_finish;

    wire core_ready = ~core_busy;
    wire access_busy = bank_request | bank_access | bank_capture | bank_finish;
    wire write_event = (write_request != write_seen) & ~reset_waiting & ~access_busy;

    wire is_command = (write_kind == KIND_COMMAND);
    wire is_clear = (write_kind == KIND_CLEAR);
    wire is_bank = write_kind[1];
    wire is_bank_write = (write_kind == KIND_BANK_WRITE);
    // A done flag is set one edge after its pulse, so a fold or solve counts
    // as running through the pulse. It then always reads as busy or done,
    // and commands and bank writes are judged on the same bits.
    wire fold_running = fold_busy | fold_done;
    wire solve_running = solve_busy | solve_done;
    wire refuse_write = fold_running | solve_running;

    wire take_reset = write_event & is_command & write_payload[4];
    wire take_command = write_event & is_command & ~write_payload[4] & core_ready;
    wire take_clear = write_event & is_clear;
    wire take_bank = write_event & is_bank & core_ready;
    wire refuse_bank = take_bank & is_bank_write & refuse_write;
    wire start_bank = take_bank & ~refuse_bank;

    // commands act after any core reset of the same write
    wire apply = take_command | (reset_waiting & ~core_reset_request & core_ready);
    wire arm_ok = write_payload[0] & ~capture_armed;
    wire fold_ok = write_payload[1] & ~fold_running & ~solve_running;
    wire solve_ok = write_payload[2] & ~write_payload[1] & ~fold_running & ~solve_running;
    wire command_error = (write_payload[0] & ~arm_ok) | (write_payload[1] & ~fold_ok) | (write_payload[2] & ~solve_ok);

    wire write_complete = apply | take_clear | refuse_bank | (bank_access & bank_write) | bank_finish;

    // register file requests
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_seen <= 1'b0;
            write_done <= 1'b0;
            write_error <= 1'b0;
            read_done <= 1'b0;
            reset_waiting <= 1'b0;
            core_reset_request <= 1'b0;
            arm_start <= 1'b0;
            fold_start <= 1'b0;
            fold_new_acc <= 1'b0;
            solve_start <= 1'b0;
            bank_request <= 1'b0;
            bank_capture <= 1'b0;
            bank_finish <= 1'b0;
        end else begin
            if (take_reset | take_command | take_clear | take_bank)
                write_seen <= write_request;

            core_reset_request <= take_reset;
            if (take_reset)
                reset_waiting <= 1'b1;
            else if (apply)
                reset_waiting <= 1'b0;

            arm_start <= apply & arm_ok;
            fold_start <= apply & fold_ok;
            solve_start <= apply & solve_ok;
            if (apply & fold_ok)
                fold_new_acc <= write_payload[3];

            bank_request <= start_bank;
            bank_capture <= bank_access & ~bank_write;
            bank_finish <= bank_capture;

            if (write_complete) begin
                write_done <= write_request;
                write_error <= refuse_bank;
            end

            if ((read_request != read_done) & core_ready)
                read_done <= read_request;
        end

    // The access register has no asynchronous reset and clears at the first
    // clk edge after rst_n falls, with bank_request already low. It selects
    // the bank SRAM inputs, which must change only at clock edges.
    always @(posedge clk)
        bank_access <= bank_request;

    // bank access target
    always @(posedge clk)
        if (start_bank) begin
            bank_write <= is_bank_write;
            bank_q <= bank_address[11];
            bank_tile <= bank_address[10:8];
            bank_word <= bank_address[7:0];
            bank_write_data <= write_payload;
        end

    // each channel's chain carries the accessed word or zero
    wire [31:0] bank_read_word = bank_axi_read_data[31:0] | bank_axi_read_data[63:32] | bank_axi_read_data[95:64] | bank_axi_read_data[127:96];

    always @(posedge clk)
        if (bank_finish)
            bank_read_data <= (bank_tile < 3'd6) ? bank_read_word : 32'd0;

    // sticky status
    reg fold_done_flag;
    reg solve_done_flag;
    reg saturation_flag;
    reg singular_flag;
    reg command_error_flag;

    wire [4:0] clear_mask = take_clear ? write_payload[7:3] : 5'd0;

    always @(posedge clk or negedge core_rst_n)
        if (!core_rst_n) begin
            fold_done_flag <= 1'b0;
            solve_done_flag <= 1'b0;
            saturation_flag <= 1'b0;
            singular_flag <= 1'b0;
            command_error_flag <= 1'b0;
        end else begin
            fold_done_flag <= fold_done | (fold_done_flag & ~clear_mask[0]);
            solve_done_flag <= solve_done | (solve_done_flag & ~clear_mask[1]);
            saturation_flag <= saturated | (saturation_flag & ~clear_mask[2]);
            singular_flag <= (solve_done & singular) | (singular_flag & ~clear_mask[3]);
            command_error_flag <= (apply & command_error) | (command_error_flag & ~clear_mask[4]);
        end

    assign status = {core_in_reset, command_error_flag, singular_flag, saturation_flag,
                     solve_done_flag, fold_done_flag, solve_running, fold_running, capture_armed};

    // counters
    reg [31:0] fold_cycles;
    reg [31:0] solve_cycles;
    reg [31:0] stall_cycles;

    always @(posedge clk or negedge core_rst_n)
        if (!core_rst_n) begin
            fold_cycles <= 32'd0;
            solve_cycles <= 32'd0;
            stall_cycles <= 32'd0;
        end else begin
            if (fold_start)
                fold_cycles <= 32'd0;
            else if (fold_busy)
                fold_cycles <= fold_cycles + 32'd1;

            if (solve_start)
                solve_cycles <= 32'd0;
            else if (solve_busy)
                solve_cycles <= solve_cycles + 32'd1;

            if (fold_start | solve_start)
                stall_cycles <= 32'd0;
            else if (stall)
                stall_cycles <= stall_cycles + 32'd1;
        end

    // snapshot for the register file
    always @(posedge clk)
        if ((read_request != read_done) & core_ready)
            case (read_select)
                4'd4: snapshot <= fold_cycles;
                4'd5: snapshot <= solve_cycles;
                4'd6: snapshot <= stall_cycles;
                4'd7: snapshot <= {24'd0, loop_max};
                default: snapshot <= {23'd0, rotations};
            endcase

endmodule
