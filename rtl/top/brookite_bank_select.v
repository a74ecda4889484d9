module brookite_bank_select (
    input              bank_prepare,

    input              prepare_read_valid,
    input      [2:0]   prepare_read_tile,
    input      [7:0]   prepare_read_address,
    input              backsub_read_valid,
    input      [2:0]   backsub_read_tile,
    input      [7:0]   backsub_read_address,

    output     [5:0]   read_enable,
    output     [5:0]   read_select,
    output     [7:0]   read_address,
    input      [63:0]  row_read_data_i,
    input      [63:0]  row_read_data_q,
    output     [31:0]  read_data_i,
    output     [31:0]  read_data_q,

    input              write_valid,
    input      [2:0]   write_tile,
    output     [5:0]   write_enable
);

    wire       read_valid = bank_prepare ? prepare_read_valid : backsub_read_valid;
    wire [2:0] read_tile = bank_prepare ? prepare_read_tile : backsub_read_tile;

    assign read_address = bank_prepare ? prepare_read_address : backsub_read_address;

    genvar t;
    generate
        for (t = 0; t < 6; t = t + 1) begin : g_enable
            assign read_enable[t] = read_valid & (read_tile == t);
            assign write_enable[t] = write_valid & (write_tile == t);
        end
    endgenerate

    // a tile number past the array reads tile 0
    wire [2:0] select = (read_tile < 3'd6) ? read_tile : 3'd0;

    generate
        for (t = 0; t < 6; t = t + 1) begin : g_select
            assign read_select[t] = (select == t);
        end
    endgenerate

    // each row's chain carries the selected tile's word or zero
    assign read_data_i = row_read_data_i[31:0] | row_read_data_i[63:32];
    assign read_data_q = row_read_data_q[31:0] | row_read_data_q[63:32];

endmodule
