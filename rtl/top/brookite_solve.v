module brookite_solve #(
    parameter ROTATION_COUNT = 276,
    parameter ROTATION_PERIOD = 20,
    parameter DRAIN = 20
) (
    input              clk,
    input              rst_n,
    input              freeze,
    input              start,
    output reg         busy,
    output reg         done,

    output reg         prepare_start,
    input              prepare_done,
    output reg         bank_prepare,
    output reg         bank_backsub,

    output reg         ctl_solve,
    output reg         boundary_start,
    input      [1:0]   pv_valid,
    input      [95:0]  pv_data,
    output reg         pivot_valid,
    output reg [47:0]  pivot_data,
    input              rotation_valid,
    input      [53:0]  rotation_data,
    output reg         rb_valid,
    output reg [53:0]  rb_data,

    output reg         backsub_start,
    input              backsub_done,
    input              coef_taken,

    output reg [8:0]   rotations,
    output reg [7:0]   loop_max
);

    localparam IDLE = 3'd0;
    localparam PREPARE = 3'd1;
    localparam ROTATE = 3'd2;
    localparam SETTLE = 3'd3;
    localparam BACKSUB = 3'd4;

    localparam [8:0] ROTATION_LAST = ROTATION_COUNT - 1;
    localparam [4:0] DRAIN_LAST = DRAIN;
    localparam [4:0] PERIOD_READY = ROTATION_PERIOD - 1;

    reg [2:0] phase;
    reg [4:0] settle_count;
    reg [4:0] coef_count;
    reg       backsub_finished;

    // sequence
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            phase <= IDLE;
            busy <= 1'b0;
            done <= 1'b0;
            prepare_start <= 1'b0;
            bank_prepare <= 1'b0;
            bank_backsub <= 1'b0;
            ctl_solve <= 1'b0;
            boundary_start <= 1'b0;
            backsub_start <= 1'b0;
            settle_count <= 5'd0;
            backsub_finished <= 1'b0;
        end else if (start) begin
            phase <= PREPARE;
            busy <= 1'b1;
            done <= 1'b0;
            prepare_start <= 1'b1;
            bank_prepare <= 1'b1;
            bank_backsub <= 1'b0;
            backsub_finished <= 1'b0;
        end else if (freeze) begin
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            prepare_start <= 1'b0;
            ctl_solve <= 1'b0;
            boundary_start <= 1'b0;
            backsub_start <= 1'b0;
            case (phase)
                PREPARE:
                    if (prepare_done) begin
                        phase <= ROTATE;
                        bank_prepare <= 1'b0;
                        ctl_solve <= 1'b1;
                        boundary_start <= 1'b1;
                    end
                ROTATE:
                    if (rb_valid & (rotations == ROTATION_LAST)) begin
                        phase <= SETTLE;
                        settle_count <= 5'd0;
                    end
                // the tiles write back up to DRAIN cycles after a rotation
                SETTLE: begin
                    settle_count <= settle_count + 5'd1;
                    if (settle_count == DRAIN_LAST) begin
                        phase <= BACKSUB;
                        bank_backsub <= 1'b1;
                        backsub_start <= 1'b1;
                    end
                end
                BACKSUB: begin
                    if (backsub_done)
                        backsub_finished <= 1'b1;
                    if (backsub_finished & (coef_count == 5'd23)) begin
                        phase <= IDLE;
                        busy <= 1'b0;
                        done <= 1'b1;
                        bank_backsub <= 1'b0;
                    end
                end
                default: ;
            endcase
        end

    // coefficients taken at the port, frozen or not
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            coef_count <= 5'd0;
        else if (start)
            coef_count <= 5'd0;
        else if (coef_taken)
            coef_count <= coef_count + 5'd1;

    // pivot input register, fed by one chain per row of tiles
    wire [47:0] pivot_merge = pv_data[47:0] | pv_data[95:48];

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            pivot_valid <= 1'b0;
        else if (~freeze)
            pivot_valid <= |pv_valid;

    always @(posedge clk)
        if (~freeze & (|pv_valid))
            pivot_data <= pivot_merge;

    // rotation output register, never faster than the tiles accept
    reg       rotation_waiting;
    reg [4:0] rotation_spacing;

    wire period_ready = (rotation_spacing == PERIOD_READY);
    wire send_rotation = (rotation_waiting | rotation_valid) & period_ready;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rb_valid <= 1'b0;
            rotation_waiting <= 1'b0;
            rotation_spacing <= PERIOD_READY;
        end else if (start) begin
            rb_valid <= 1'b0;
            rotation_waiting <= 1'b0;
            rotation_spacing <= PERIOD_READY;
        end else if (~freeze) begin
            rb_valid <= send_rotation;
            rotation_waiting <= (rotation_waiting | rotation_valid) & ~period_ready;
            if (send_rotation)
                rotation_spacing <= 5'd0;
            else if (~period_ready)
                rotation_spacing <= rotation_spacing + 5'd1;
        end

    always @(posedge clk)
        if (~freeze & rotation_valid)
            rb_data <= rotation_data;

    // rotation count and longest period
    reg [7:0] gap;
    reg       rotation_seen;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rotations <= 9'd0;
            loop_max <= 8'd0;
            gap <= 8'd0;
            rotation_seen <= 1'b0;
        end else if (start) begin
            rotations <= 9'd0;
            loop_max <= 8'd0;
            gap <= 8'd0;
            rotation_seen <= 1'b0;
        end else if (~freeze) begin
            if (rb_valid) begin
                rotations <= rotations + 9'd1;
                rotation_seen <= 1'b1;
                gap <= 8'd1;
                if (rotation_seen & (gap > loop_max))
                    loop_max <= gap;
            end else if (rotation_seen & (gap != 8'hff)) begin
                gap <= gap + 8'd1;
            end
        end

endmodule
