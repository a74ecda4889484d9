module brookite_bank_interface #(
    parameter Q_BANK = 0
) (
    input             clk,
    input             rst_n,
    input             stall,
    input             freeze,
    input             scan_en,

    input             tile_read,
    input      [7:0]  tile_read_address,
    input             tile_write,
    input      [7:0]  tile_write_address,
    input      [31:0] tile_write_data,
    output reg [31:0] read_data,

    input             top_read,
    input             top_write,
    input             top_read_enable,
    input      [7:0]  top_read_address,
    input             top_write_enable,
    input      [7:0]  top_write_address,
    input      [31:0] top_write_data,
    input             top_select,
    input      [31:0] top_chain_in,
    output     [31:0] top_chain_out,

    input             axi_access,
    input             axi_q,
    input             axi_write,
    input      [31:0] axi_chain_in,
    output     [31:0] axi_chain_out,

    output            a_enable,
    output            a_write,
    output            a_read,
    output     [7:0]  a_address,
    output     [31:0] a_write_data,
    input      [31:0] a_read_data,
    output            b_enable,
    output     [7:0]  b_address,
    input      [31:0] b_read_data
);

    // port b, array reads
    wire read = top_read ? top_read_enable : tile_read;

    assign b_enable = read & ~stall;
    assign b_address = top_read ? top_read_address : tile_read_address;

    // port a, array writes or the axi access in its frozen cycle
    wire axi_bank = axi_access & (axi_q == Q_BANK);
    wire write = top_write ? top_write_enable : tile_write;

    assign a_enable = axi_bank | (write & ~stall);
    assign a_write = ~axi_bank | axi_write;
    assign a_read = axi_bank & ~axi_write;
    // The top's port A word carries the AXI access in its frozen cycle and
    // the prepare write otherwise, so one address and data bus serves both.
    wire top_word = axi_bank | top_write;

    assign a_address = top_word ? top_write_address : tile_write_address;
    assign a_write_data = top_word ? top_write_data : tile_write_data;

    // read data registers beside the bank, frozen with the tile
    reg read_issued;
    reg axi_pending;
    reg axi_valid;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_issued <= 1'b0;
            axi_pending <= 1'b0;
            axi_valid <= 1'b0;
        end else begin
            if (~stall)
                read_issued <= read;
            axi_pending <= axi_bank & ~axi_write;
            axi_valid <= axi_pending;
        end

    wire read_clk;
    wire axi_clk;

    brookite_clock_gate u_gate_read (
        .clk(clk),
        .enable(read_issued & ~stall),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    brookite_clock_gate u_gate_axi (
        .clk(clk),
        .enable(axi_pending),
        .test_enable(scan_en),
        .gated_clk(axi_clk)
    );

    always @(posedge read_clk)
        read_data <= b_read_data;

    reg [31:0] axi_read_data;

    always @(posedge axi_clk)
        axi_read_data <= a_read_data;

    // The top reads one tile at a time and AXI one bank word, so each word
    // joins a chain along its channel, and only one word per channel leaves
    // the array. A top read's data follows it by two unfrozen cycles.
    reg top_select_1;
    reg top_select_2;

    always @(posedge clk)
        if (~freeze) begin
            top_select_1 <= top_select;
            top_select_2 <= top_select_1;
        end

    assign top_chain_out = top_chain_in | (read_data & {32{top_select_2}});
    assign axi_chain_out = axi_chain_in | (axi_read_data & {32{axi_valid}});

endmodule
